module tl1_port_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic ctrl_enable,
  input  logic ctrl_invalidate,

  // address unit
  input  logic au_valid,
  output logic au_ready,
  output logic hub_au_valid,
  input  logic hub_au_ready,

  // filter
  input  logic hub_flt_valid,
  output logic flt_valid,
  input  logic flt_ready,

  // events
  output logic quad_accept,
  output logic filter_stall
);

  logic rst_q;
  logic accept_open;

  // registered reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // The hub leaves reset one cycle after rst_n rises, so rst_q keeps au_ready low for that
  // cycle. The hub sees au_valid only while the port is open, so that it takes exactly the
  // quads transferred at the port.
  assign accept_open = rst_n & rst_q & ctrl_enable & ~ctrl_invalidate;
  assign au_ready = hub_au_ready & accept_open;
  assign hub_au_valid = au_valid & accept_open;
  assign quad_accept = au_valid & au_ready;

  assign flt_valid = hub_flt_valid & rst_n;
  assign filter_stall = flt_valid & ~flt_ready;

endmodule
