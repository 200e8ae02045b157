module tl1_data_sram
  import tl1_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  read,
  input  logic                  write,
  input  logic [7:0]            address,
  input  logic [CHUNK_BITS-1:0] write_data,
  output logic [CHUNK_BITS-1:0] read_data
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // a fill write takes the macro for its cycle; rst_n only qualifies the check
  read_in_write_cycle: assert property (@(posedge clk) disable iff (!rst_n) !(read && write));

endmodule
