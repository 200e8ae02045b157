module tb_au_driver
  import tl1_pkg::*;
  import tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_plan,
  input  logic [63:0]       seed,
  output logic              au_valid,
  input  logic              au_ready,
  output logic [QUAD_W-1:0] au_quad
);

  logic [QUAD_W-1:0] pending[$];
  logic [QUAD_W-1:0] after_reset[$];
  int gap_percent = 0;
  bit hold = 0;
  int accepted = 0;
  int errors = 0;
  logic [63:0] rng_state = 64'h0;
  bit rng_seeded = 0;

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] value;
    if (!rng_seeded) begin
      rng_state = seed ^ 64'h5a17_0000_0000_0001;
      rng_seeded = 1;
    end
    rng_state = rng_state + 64'h9e3779b97f4a7c15;
    value = mix64(rng_state);
    return int'(value % 64'(limit));
  endfunction

  function automatic void push(logic [QUAD_W-1:0] quad);
    pending.push_back(quad);
  endfunction

  // quads presented from the first cycle after the next core reset
  function automatic void push_after_reset(logic [QUAD_W-1:0] quad);
    after_reset.push_back(quad);
  endfunction

  function automatic int backlog();
    return after_reset.size() + pending.size() + (au_valid && rst_n ? 1 : 0);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: address unit: %s (time %0t)", message, $realtime);
  endfunction

  function automatic logic [QUAD_W-1:0] junk_quad();
    logic [QUAD_W-1:0] quad;
    for (int w = 0; w < QUAD_W; w += 32) begin
      quad[w +: 32] = random_below(32'hffff_ffff);
    end
    return quad;
  endfunction

  initial begin
    au_valid = 1'b0;
    au_quad = '0;
  end

  // the partner is reset with the core and presents junk while the core is in reset
  always @(posedge clk) begin
    if (rst_n && au_valid && au_ready) begin
      accepted++;
    end
    if (!rst_n && au_valid && au_ready) begin
      fail("au_ready high while rst_n is low");
    end

    if (!rst_n_plan) begin
      pending.delete();
      au_valid <= random_below(2) == 1;
      au_quad <= junk_quad();
    end else if (!rst_n || !au_valid || au_ready) begin
      if (!rst_n) begin
        while (after_reset.size() > 0) pending.push_back(after_reset.pop_front());
      end
      if ((!hold || !rst_n) && pending.size() > 0 && (gap_percent == 0 || !rst_n || random_below(100) >= gap_percent)) begin
        au_valid <= 1'b1;
        au_quad <= pending.pop_front();
      end else begin
        au_valid <= 1'b0;
        au_quad <= junk_quad();
      end
    end
  end

endmodule
