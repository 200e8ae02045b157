module tl1_hub_status
  import tl1_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             accepted,
  input  logic             delivered,
  input  logic             link_quiet,

  input  logic             cfg_invalidate,
  output logic             inv_done,
  output logic [BANKS-1:0] bk_invalidate,

  output logic [7:0]       status_in_flight,
  output logic             status_idle
);

  logic requested_q;
  logic sent_q;
  logic quiet;
  logic running;
  logic fire;

  // An invalidation waits until no quad is in flight and the link is quiet, then clears every bank once.
  assign quiet = (status_in_flight == '0) & ~accepted & link_quiet;
  assign running = requested_q & ~sent_q;
  assign fire = running & quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requested_q <= 1'b0;
      sent_q <= 1'b0;
      inv_done <= 1'b0;
      bk_invalidate <= '0;
      status_in_flight <= '0;
      status_idle <= 1'b1;
    end
    else begin
      requested_q <= cfg_invalidate;
      sent_q <= requested_q & (sent_q | fire);
      inv_done <= fire;
      bk_invalidate <= {BANKS{fire}};
      status_in_flight <= status_in_flight + 8'(accepted) - 8'(delivered);
      status_idle <= quiet & ~running;
    end
  end

endmodule
