module tl1_hub_input_skid
  import tl1_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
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

  logic              write_pointer_q;
  logic              read_pointer_q;
  logic [1:0]        entry_valid_q;
  logic [QUAD_W-1:0] entry_q [2];
  logic              push;
  logic [1:0]        push_select;
  logic [1:0]        pop_select;
  logic [1:0]        valid_if_push;
  logic [1:0]        valid_if_hold;

  assign push = au_valid & au_ready;
  assign push_select = write_pointer_q ? 2'b10 : 2'b01;
  assign pop_select = read_pointer_q ? 2'b10 : 2'b01;

  // entries
  for (genvar k = 0; k < 2; k++) begin : g_entry
    tl1_hub_gated_register #(
      .WIDTH (QUAD_W)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push & push_select[k]),
      .d       (au_quad),
      .q       (entry_q[k])
    );
  end

  // occupancy and ready
  // au_valid selects between two precomputed next states, so it meets only one gate level.
  assign valid_if_hold = entry_valid_q & ~(pop_select & {2{quad_pop}});
  assign valid_if_push = valid_if_hold | (push_select & {2{au_ready}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      entry_valid_q <= 2'b00;
      au_ready <= 1'b0;
      accepted <= 1'b0;
    end
    else begin
      if (au_valid) begin
        write_pointer_q <= write_pointer_q ^ au_ready;
        entry_valid_q <= valid_if_push;
        au_ready <= ~&valid_if_push;
      end
      else begin
        entry_valid_q <= valid_if_hold;
        au_ready <= ~&valid_if_hold;
      end
      if (quad_pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
      accepted <= push;
    end
  end

  // oldest quad
  assign quad_valid = |entry_valid_q;
  assign quad = read_pointer_q ? entry_q[1] : entry_q[0];

  no_pop_when_empty : assert property (
    @(posedge clk) disable iff (!reset_n) !(quad_pop && !quad_valid)
  );

endmodule
