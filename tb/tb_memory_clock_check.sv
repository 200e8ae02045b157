module tb_memory_clock_check (
  input logic port_clock,
  input logic port_enable
);

  import tb_pkg::*;

  // Every memory port is clocked by clk (Naartjie-TL1 specification, Memories), and the window
  // write and the bank memories' accesses fall at numbered clk edges (same, Pipeline), which are
  // rising edges (Naartjie-TL1 interface, opening section). An access must take effect exactly
  // at a rising clk edge, whose time the bench records before it raises clk.
  always @(posedge port_clock) begin
    if (port_enable === 1'b1) begin
      memory_clock_checks++;
      if ($realtime != clock_rise_time) begin
        memory_clock_faults++;
        $display("BENCH FAIL: memory access at %0.3f ns, not at a rising clk edge, which rose at %0.3f ns (%m)",
                 $realtime, clock_rise_time);
      end
    end
  end

endmodule
