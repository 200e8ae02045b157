module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] mem [0:31];

  // an unknown control corrupts the array, as the kit's model does
  always_ff @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx))) begin
      for (int row = 0; row < 32; row++) begin
        mem[row] <= 'x;
      end
      rd_out <= 'x;
      $display("fakeram_32x46 %m: unknown control at %0t", $time);
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
