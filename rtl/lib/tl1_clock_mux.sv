module tl1_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // test_mode is static in each mode, so its inverse is not on a clock path
  assign functional_select = ~test_mode;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (functional_clk),
    .B2 (functional_select),
    .Y  (clk_out)
  );

endmodule
