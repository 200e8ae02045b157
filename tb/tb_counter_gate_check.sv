module tb_counter_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  import tb_pkg::*;

  bit counter_gate = 0;
  int counter = -1;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  // The checker is bound to every gate cell and acts only on the counters' gates, found by
  // instance name, which the cells keep when the design is flattened.
  initial begin
    string path;
    int start;
    path = $sformatf("%m");
    start = find(path, "g_counter[");
    if (start >= 0 && find(path, "u_counter.u_clock_gate") > start) begin
      counter = 0;
      for (int i = start + 10; i < path.len() && path[i] >= "0" && path[i] <= "9"; i++) begin
        counter = 10 * counter + int'(path[i] - "0");
      end
      counter_gate = 1;
      counter_gates_found++;
    end
  end

  // A counter is a wide register group that loads under an enable, so it sits behind a clock gate
  // (Naartjie-TL1 specification, Scan and clock gating), and it loads only when it counts, is
  // written, is cleared or is reset (same, AXI4-Lite front end and registers). With no event due,
  // no write and no reset, its gate must stay closed. The enable is sampled as the cell latches it.
  always @(posedge clk) begin
    if (counter_gate && counters_quiet) begin
      counter_gate_checks++;
      if ((enable | test_enable) !== 1'b0) begin
        counter_gate_faults++;
        $display("BENCH FAIL: clock gate of counter %0d open in a cycle with no event, write or reset due (%m)", counter);
      end
    end
  end

endmodule
