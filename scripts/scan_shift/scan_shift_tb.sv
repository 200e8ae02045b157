`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LENGTH [CHAINS] = `SCAN_LENGTHS;
  localparam bit INVERTED [CHAINS] = `SCAN_INVERSIONS;
  // bits compared at each chain's output once the first one has come through
  localparam int CHECKED_BITS = 256;
  localparam int CYCLES = `SCAN_MAX_LENGTH + CHECKED_BITS;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs are left open: in shift mode every flip-flop takes its scan input
  `SCAN_LEVEL u_level (
`ifdef SCAN_PORT_TEST_MODE
    .test_mode (test_mode),
`endif
`ifdef SCAN_PORT_ACLK
    .aclk      (1'b0),
`endif
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // pseudo-random pattern, one generator a chain
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int cycle;

  // each chain's output before edge n is the bit sent before edge n - length
  always @(posedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain] && cycle < CYCLES) begin
        compared[chain]++;
        if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $error("scan_shift: chain %0d gives %b before edge %0d, expected %b", chain, scan_out[chain],
                   cycle, sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]);
          end
        end
      end
    end
  end

  initial begin
    int failed;

    test_mode = 1'b1;
    scan_en = 1'b1;
    cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // new bits between the edges, compared just before each edge
    while (cycle < CYCLES) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge clk);
      #1;
      cycle++;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flip-flops, %s, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "not inverted", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains do not shift", failed, CHAINS);
    end
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
