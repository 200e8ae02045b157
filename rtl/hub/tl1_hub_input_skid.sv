module tl1_hub_input_skid
  import tl1_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic             checks_n,
  input  logic              scan_en,

  // address unit
  input  logic              au_valid,
  output logic              au_ready,
  input  logic [QUAD_W-1:0] au_quad,

  // oldest quad, to the split
  output logic              quad_valid,
  output logic [QUAD_W-1:0] quad,
  input  logic              quad_pop,

  output logic              accepted
);

  logic              spare_valid_q;
  logic [QUAD_W-1:0] spare_q;
  logic              head_from_spare;
  logic              head_open;
  logic              spare_open;
  logic              head_valid_if_push;
  logic              head_valid_if_hold;
  logic              spare_valid_if_push;
  logic              spare_valid_if_hold;

  // The split works on the head register directly. A new quad goes to the head when it is
  // empty or leaving with no spare behind it, else to the spare entry.
  assign head_from_spare = quad_pop & spare_valid_q;
  assign head_open = au_ready & (~quad_valid | (quad_pop & ~spare_valid_q));
  assign spare_open = au_ready & quad_valid & ~quad_pop;

  tl1_hub_gated_register #(
    .WIDTH (QUAD_W)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_from_spare | (au_valid & head_open)),
    .d       (spare_valid_q ? spare_q : au_quad),
    .q       (quad)
  );

  tl1_hub_gated_register #(
    .WIDTH (QUAD_W)
  ) u_spare (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (au_valid & spare_open),
    .d       (au_quad),
    .q       (spare_q)
  );

  // occupancy and ready
  // au_valid selects between two precomputed next states, so it meets only one gate level.
  assign head_valid_if_hold = quad_valid & (~quad_pop | spare_valid_q);
  assign head_valid_if_push = head_valid_if_hold | head_open;
  assign spare_valid_if_hold = spare_valid_q & ~quad_pop;
  assign spare_valid_if_push = spare_valid_if_hold | spare_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quad_valid <= 1'b0;
      spare_valid_q <= 1'b0;
      au_ready <= 1'b0;
      accepted <= 1'b0;
    end
    else begin
      if (au_valid) begin
        quad_valid <= head_valid_if_push;
        spare_valid_q <= spare_valid_if_push;
        au_ready <= ~(head_valid_if_push & spare_valid_if_push);
      end
      else begin
        quad_valid <= head_valid_if_hold;
        spare_valid_q <= spare_valid_if_hold;
        au_ready <= ~(head_valid_if_hold & spare_valid_if_hold);
      end
      accepted <= au_valid & au_ready;
    end
  end

  no_pop_when_empty : assert property (
    @(posedge clk) disable iff (!checks_n) !(quad_pop && !quad_valid)
  );

endmodule
