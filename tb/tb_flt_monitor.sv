module tb_flt_monitor
  import tl1_pkg::*;
  import tb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_n_plan,
  input  logic [63:0]                  seed,
  input  logic                         flt_valid,
  output logic                         flt_ready,
  input  logic [SLOTS*CHUNK_BITS-1:0]  flt_data,
  input  logic [QTAG_W-1:0]            flt_tag
);

  int ready_percent = 100;
  int burst_permille = 0;
  int burst_max = 0;
  bit force_low = 0;
  longint stall_cycles = 0;
  longint transfers = 0;
  int errors = 0;

  int burst_left = 0;
  bit waiting = 0;
  logic [SLOTS*CHUNK_BITS-1:0] waiting_data;
  logic [QTAG_W-1:0] waiting_tag;
  logic [63:0] rng_state = 64'h0;
  bit rng_seeded = 0;

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] value;
    if (!rng_seeded) begin
      rng_state = seed ^ 64'h0f17_0000_0000_0002;
      rng_seeded = 1;
    end
    rng_state = rng_state + 64'h9e3779b97f4a7c15;
    value = mix64(rng_state);
    return int'(value % 64'(limit));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: filter: %s (time %0t)", message, $realtime);
  endfunction

  function automatic void clear_counts();
    stall_cycles = 0;
  endfunction

  initial begin
    flt_ready = 1'b0;
  end

  // protocol and stall count
  always @(posedge clk) begin
    if (!rst_n) begin
      if (flt_valid) fail("flt_valid high while rst_n is low");
      waiting = 0;
      stall_cycles = 0;
    end else begin
      if (waiting) begin
        if (!flt_valid) fail("flt_valid fell before its transfer");
        else if (flt_data !== waiting_data || flt_tag !== waiting_tag) begin
          fail($sformatf("flt_data or flt_tag changed while stalled (tag %03h, was %03h)", flt_tag, waiting_tag));
        end
      end
      if (flt_valid && flt_ready) transfers++;
      if (flt_valid && !flt_ready) begin
        stall_cycles++;
        waiting = 1;
        waiting_data = flt_data;
        waiting_tag = flt_tag;
      end else begin
        waiting = 0;
      end
    end
  end

  // ready pattern
  always @(posedge clk) begin
    if (!rst_n_plan) begin
      burst_left = 0;
      flt_ready <= random_below(2) == 1;
    end else if (!rst_n) begin
      flt_ready <= 1'b1;
    end else if (force_low) begin
      flt_ready <= 1'b0;
    end else if (burst_left > 0) begin
      burst_left--;
      flt_ready <= 1'b0;
    end else if (burst_permille > 0 && random_below(1000) < burst_permille) begin
      burst_left = 1 + random_below(burst_max);
      flt_ready <= 1'b0;
    end else begin
      flt_ready <= random_below(100) < ready_percent;
    end
  end

endmodule
