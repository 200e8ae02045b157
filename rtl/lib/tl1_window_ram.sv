module tl1_window_ram (
  input  logic         clk,
  input  logic         checks_n,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  fakeregfile_64x64 u_low (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_64x64 u_high (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64])
  );

  // a read of the row written at the same edge returns unknown data; checks_n only qualifies the check
  no_read_of_written_row : assert property (
    @(posedge clk) disable iff (!checks_n) !(write_enable && read_enable && write_address == read_address)
  );

endmodule
