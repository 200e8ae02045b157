diff -ruN a/tb/tb.sv b/tb/tb.sv
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -19,6 +19,7 @@
   logic [7:0] epoch = 8'd0;
   logic sectored = 1'b0;
   string test_name = "workload";
+  int metal_revision = 0;
 
   // ports
   logic au_valid;
@@ -53,6 +54,7 @@
   logic [31:0] axi_rdata;
   logic [1:0] axi_rresp;
   logic [25:0] scan_out;
+  logic counters_frozen;
 
   naartjie_tl1 dut (
     .clk            (clk),
@@ -141,6 +143,7 @@
     .cycle        (cycle),
     .epoch        (epoch),
     .sectored     (sectored),
+    .counters_frozen (counters_frozen),
     .au_valid     (au_valid),
     .au_ready     (au_ready),
     .au_quad      (au_quad),
@@ -152,6 +155,27 @@
     .l2_req_data  (l2_req_data)
   );
 
+  tb_freeze_model u_freeze (
+    .clk           (clk),
+    .aclk          (aclk),
+    .rst_n         (rst_n),
+    .implemented   (metal_revision >= 1),
+    .axi_awvalid   (axi_awvalid),
+    .axi_awready   (axi_awready),
+    .axi_awaddr    (axi_awaddr),
+    .axi_wvalid    (axi_wvalid),
+    .axi_wready    (axi_wready),
+    .axi_wdata     (axi_wdata),
+    .axi_wstrb     (axi_wstrb),
+    .au_valid      (au_valid),
+    .au_ready      (au_ready),
+    .au_quad       (au_quad),
+    .flt_valid     (flt_valid),
+    .flt_ready     (flt_ready),
+    .l2_fill_valid (l2_fill_valid),
+    .frozen        (counters_frozen)
+  );
+
   tb_axi_master u_axi (
     .clk          (clk),
     .aclk         (aclk),
@@ -627,6 +651,7 @@
     miss_queue_depth = int'(config_value[5:0]);
     if (miss_queue_depth < 8 || miss_queue_depth > 32) fail($sformatf("CONFIG miss-queue depth %0d outside 8 to 32", miss_queue_depth));
     if (config_value[12:8] != 5'(CONTRACT_CREDITS)) fail($sformatf("CONFIG L2 request credits %0d, expected %0d", config_value[12:8], CONTRACT_CREDITS));
+    if (config_value[23:20] != 4'(metal_revision)) fail($sformatf("CONFIG metal revision %0d, expected %0d", config_value[23:20], metal_revision));
     $display("CONFIG %08h: miss-queue depth %0d, %0d L2 credits, %s revision", config_value, miss_queue_depth,
              config_value[12:8], revision());
     axi_expect(ADDR_CTRL, CTRL_ENABLE, 32'hffff_ffff, "CTRL after reset");
@@ -1869,11 +1894,11 @@
 
     // CTRL bits and byte enables
     axi_write(ADDR_CTRL, 32'hffff_fff8, 4'b1111, RESP_OKAY);
-    axi_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL after writing 0 to ENABLE and 1 to the other bits");
+    axi_expect(ADDR_CTRL, ctrl_freeze(), 32'hffff_ffff, "CTRL after writing 0 to ENABLE and 1 to the other bits");
     axi_write(ADDR_CTRL, 32'h1, 4'b0000, RESP_OKAY);
-    axi_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL after a write with no byte enabled");
+    axi_expect(ADDR_CTRL, ctrl_freeze(), 32'hffff_ffff, "CTRL after a write with no byte enabled");
     axi_write(ADDR_CTRL, 32'hffff_ff01, 4'b1110, RESP_OKAY);
-    axi_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL after a write without byte 0");
+    axi_expect(ADDR_CTRL, ctrl_freeze(), 32'hffff_ffff, "CTRL after a write without byte 0");
     axi_write(ADDR_CTRL, 32'h0000_0001, 4'b0001, RESP_OKAY);
     axi_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff, "CTRL after setting ENABLE");
 
@@ -2299,11 +2324,14 @@
     named_end();
   endtask
 
+  `include "tb_freeze.svh"
+
   // run selection
   initial begin
     logic [63:0] seed_value;
     if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("metal_revision=%d", metal_revision)) metal_revision = 0;
     rng_state = seed ^ 64'h7b00_0000_0000_0005;
     for (int b = 0; b < BANKS; b++) hot_count[b] = 0;
     $display("run %s, seed %0d", test_name, seed);
@@ -2318,6 +2346,7 @@
       "reset_core": begin max_cycles = 40000; run_reset_core(); end
       "reset_axi": begin max_cycles = 40000; run_reset_axi(); end
       "reset_both": begin max_cycles = 40000; run_reset_both(); end
+      "freeze": begin max_cycles = 40000; run_freeze(); end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/tb_freeze.svh b/tb/tb_freeze.svh
--- a/tb/tb_freeze.svh
+++ b/tb/tb_freeze.svh
@@ -0,0 +1,237 @@
+  localparam logic [31:0] CTRL_FREEZE = 32'h8;
+
+  // CTRL bit 3 after a write of 1
+  function automatic logic [31:0] ctrl_freeze();
+    return metal_revision >= 1 ? CTRL_FREEZE : 32'h0;
+  endfunction
+
+  task automatic ctrl_write(logic [31:0] data, logic [3:0] strobe, output axi_result_t result);
+    u_axi.write(ADDR_CTRL, data, strobe, result);
+    if (!result.ok || result.resp != RESP_OKAY) fail($sformatf("write of CTRL %08h (strobes %04b) failed", data, strobe));
+  endtask
+
+  // the clk edge at which the front end posted the write
+  function automatic longint posted_cycle(axi_result_t result);
+    return longint'(result.addr_cycle > result.data_cycle ? result.addr_cycle : result.data_cycle);
+  endfunction
+
+  // upper bytes of a CTRL write carry junk
+  function automatic logic [31:0] ctrl_junk(logic [3:0] bits);
+    return {28'(random_below(32'hffff_ffff)), bits};
+  endfunction
+
+  // only while the counters stand still: frozen, or idle
+  task automatic expect_port_counts(string where);
+    logic [47:0] value;
+    read_counter(CNT_QUADS, value);
+    expect_count(where, "QUADS", value, u_freeze.quads);
+    read_counter(CNT_LOOKUPS, value);
+    expect_count(where, "LOOKUPS", value, u_freeze.lookups);
+    read_counter(CNT_FILL_BEATS, value);
+    expect_count(where, "FILL_BEATS", value, u_freeze.fill_beats);
+    read_counter(CNT_STALL_FILTER, value);
+    expect_count(where, "STALL_FILTER", value, u_freeze.filter_stalls);
+  endtask
+
+  task automatic expect_standing(string where);
+    longint rise;
+    for (int k = 0; k < COUNTERS; k++) begin
+      counter_rise(k, rise);
+      if (rise != 0) fail($sformatf("%s: counter %0d moved by %0d while frozen", where, k, rise));
+    end
+  endtask
+
+  task automatic expect_cleared(string where);
+    logic [47:0] value;
+    for (int k = 0; k < COUNTERS; k++) begin
+      read_counter(k, value);
+      if (value != 48'b0) fail($sformatf("%s: counter %0d is %0d", where, k, value));
+    end
+  endtask
+
+  // a CTRL write without byte 0 changes nothing, frozen or not
+  task automatic ctrl_without_byte0(logic [31:0] ctrl, string where);
+    axi_result_t result;
+    logic [47:0] earlier;
+    logic [47:0] later;
+    read_counter(CNT_QUADS, earlier);
+    ctrl_write(ctrl_junk(~ctrl[3:0] | 4'b0110), 4'b1110, result);
+    axi_expect(ADDR_CTRL, ctrl, 32'hffff_ffff, where);
+    repeat (40) @(posedge clk);
+    read_counter(CNT_QUADS, later);
+    if (ctrl[3] && later != earlier) fail($sformatf("%s: QUADS went from %0d to %0d", where, earlier, later));
+    if (!ctrl[3] && later < earlier) fail($sformatf("%s: QUADS went from %0d to %0d under traffic", where, earlier, later));
+  endtask
+
+  task automatic stop_traffic();
+    traffic_stop = 1;
+    while (traffic_on) @(posedge clk);
+  endtask
+
+  task automatic start_traffic(int weights [6]);
+    traffic_stop = 0;
+    fork
+      background_traffic(weights);
+    join_none
+  endtask
+
+  // counts between a write that clears FREEZE and one that sets it, of counters that count in every cycle
+  task automatic held_stalls(int held_counter, string where);
+    axi_result_t result;
+    axi_result_t opened;
+    logic [47:0] value;
+    longint span;
+    int waited;
+    int held;
+    u_flt.force_low = 1;
+    waited = 0;
+    held = 0;
+    while (held < 60 && waited < 4000) begin
+      @(posedge clk);
+      waited++;
+      held = au_valid && !au_ready ? held + 1 : 0;
+    end
+    if (held < 60) fail($sformatf("bench error: %s: the address-unit port was never held for 60 cycles", where));
+    ctrl_write(ctrl_junk(4'b1101), 4'b0001, result);
+    for (int trial = 0; trial < 4; trial++) begin
+      u_axi.max_delay = trial;
+      ctrl_write(ctrl_junk(4'b0001), 4'b0001, opened);
+      repeat (random_between(10, 50)) @(posedge clk);
+      ctrl_write(ctrl_junk(4'b1001), 4'b0001, result);
+      span = posted_cycle(result) - posted_cycle(opened);
+      expect_port_counts($sformatf("%s %0d", where, trial));
+      read_counter(CNT_STALL_FILTER, value);
+      expect_count($sformatf("%s %0d", where, trial), "STALL_FILTER", value, span);
+      read_counter(held_counter, value);
+      expect_count($sformatf("%s %0d", where, trial), $sformatf("%0d", held_counter), value, span);
+      ctrl_write(ctrl_junk(4'b1101), 4'b0001, result);
+      expect_cleared($sformatf("%s %0d, CLEAR", where, trial));
+    end
+    u_axi.max_delay = 2;
+    ctrl_write(CTRL_ENABLE, 4'b0001, result);
+    u_flt.force_low = 0;
+  endtask
+
+  // FREEZE, and METAL_REVISION through start_run
+  task automatic run_freeze();
+    int weights [6];
+    axi_result_t result;
+    logic [47:0] value;
+    logic [47:0] loaded [COUNTERS];
+    longint rise;
+    bit moved [COUNTERS];
+    min_transfers = 600;
+    start_run();
+    build_hot(16, 1);
+    build_conflict(4, 6);
+    weights = '{3, 2, 2, 2, 1, 2};
+    set_filter(60, 10, 40);
+    set_l2(16, 1, 0, 0, 12);
+    u_au.gap_percent = 0;
+
+    if (metal_revision < 1) begin
+      min_transfers = 200;
+      named_start("CTRL bit 3 before eco1");
+      start_traffic(weights);
+      ctrl_write(ctrl_junk(4'b1001), 4'b0001, result);
+      axi_expect(ADDR_CTRL, CTRL_ENABLE, 32'hffff_ffff, "CTRL after a write of 1 to bit 3");
+      repeat (100) @(posedge clk);
+      ctrl_without_byte0(CTRL_ENABLE, "CTRL after a write without byte 0");
+      repeat (1500) @(posedge clk);
+      stop_traffic();
+      wait_idle(20000, "bit 3 written");
+      expect_port_counts("bit 3 written");
+      check_counters("bit 3 written");
+      named_end();
+      return;
+    end
+
+    named_start("FREEZE set and cleared under traffic");
+    start_traffic(weights);
+    for (int k = 0; k < COUNTERS; k++) moved[k] = 0;
+    for (int trial = 0; trial < 12; trial++) begin
+      u_axi.max_delay = trial % 4;
+      repeat (random_between(10, 60)) @(posedge clk);
+      ctrl_write(ctrl_junk(4'b1001), {3'(random_below(8)), 1'b1}, result);
+      snapshot_counters();
+      expect_port_counts($sformatf("frozen %0d", trial));
+      repeat (random_between(20, 80)) @(posedge clk);
+      expect_standing($sformatf("frozen %0d", trial));
+      axi_expect(ADDR_CTRL, CTRL_ENABLE | CTRL_FREEZE, 32'hffff_ffff, "CTRL while frozen");
+      ctrl_write(ctrl_junk(4'b0001), {3'(random_below(8)), 1'b1}, result);
+      repeat (random_between(40, 120)) @(posedge clk);
+      for (int k = 0; k < COUNTERS; k++) begin
+        counter_rise(k, rise);
+        if (rise != 0) moved[k] = 1;
+      end
+    end
+    u_axi.max_delay = 2;
+    for (int k = 0; k < COUNTERS; k++) begin
+      $display("counter %0d %s after FREEZE was cleared", k, moved[k] ? "moved" : "did not move");
+      if (!moved[k] && k != CNT_STALL_WINDOW) fail($sformatf("counter %0d never moved after FREEZE was cleared", k));
+    end
+    named_end();
+
+    named_start("CLEAR and COUNTk_LO writes under FREEZE");
+    ctrl_write(ctrl_junk(4'b1101), 4'b0001, result);
+    expect_cleared("FREEZE and CLEAR in one write");
+    repeat (50) @(posedge clk);
+    expect_cleared("FREEZE and CLEAR in one write, later");
+    expect_port_counts("FREEZE and CLEAR in one write");
+    ctrl_write(CTRL_ENABLE, 4'b0001, result);
+    repeat (random_between(60, 200)) @(posedge clk);
+    ctrl_write(CTRL_ENABLE | CTRL_FREEZE, 4'b0001, result);
+    expect_port_counts("counted between two FREEZE writes");
+    ctrl_write(ctrl_junk(4'b1101), 4'b1111, result);
+    expect_cleared("CLEAR while frozen");
+    expect_port_counts("CLEAR while frozen");
+    for (int k = 0; k < COUNTERS; k++) begin
+      loaded[k] = {16'(random_below(65536)), random_below(32'hffff_ffff)};
+      load_counter(k, loaded[k]);
+    end
+    repeat (40) @(posedge clk);
+    for (int k = 0; k < COUNTERS; k++) begin
+      read_counter(k, value);
+      if (value != loaded[k]) fail($sformatf("counter %0d loaded with %012h while frozen reads %012h", k, loaded[k], value));
+    end
+    ctrl_without_byte0(CTRL_ENABLE | CTRL_FREEZE, "CTRL while frozen after a write without byte 0");
+    for (int k = 0; k < COUNTERS; k++) begin
+      read_counter(k, value);
+      if (value != loaded[k]) fail($sformatf("counter %0d loaded with %012h reads %012h after a CTRL write without byte 0", k, loaded[k], value));
+    end
+    ctrl_write(CTRL_ENABLE, 4'b0001, result);
+    repeat (200) @(posedge clk);
+    read_counter(CNT_LOOKUPS, value);
+    if (value - loaded[CNT_LOOKUPS] == 48'b0 || value - loaded[CNT_LOOKUPS] > 48'd1000) begin
+      fail($sformatf("LOOKUPS loaded with %012h reads %012h 200 cycles after FREEZE was cleared", loaded[CNT_LOOKUPS], value));
+    end
+    ctrl_write(CTRL_ENABLE | CTRL_CLEAR, 4'b0001, result);
+    repeat (50) @(posedge clk);
+    ctrl_without_byte0(CTRL_ENABLE, "CTRL after a write without byte 0");
+    ctrl_write(CTRL_ENABLE | CTRL_FREEZE, 4'b0001, result);
+    expect_port_counts("after a CTRL write without byte 0");
+    ctrl_write(CTRL_ENABLE, 4'b0001, result);
+    named_end();
+
+    // the filter held, so that STALL_FILTER counts in every cycle, and STALL_BANK behind the
+    // lookups or STALL_WINDOW behind quads without a lookup
+    named_start("FREEZE edges against stalls in every cycle");
+    held_stalls(CNT_STALL_BANK, "held filter");
+    stop_traffic();
+    wait_idle(30000, "held filter");
+    send_empty(CONTRACT_WINDOW + 8);
+    held_stalls(CNT_STALL_WINDOW, "full window");
+    wait_idle(30000, "full window");
+    named_end();
+
+    named_start("FREEZE after a core reset");
+    ctrl_write(CTRL_ENABLE | CTRL_FREEZE, 4'b0001, result);
+    core_reset(2);
+    counters_loaded = 0;
+    axi_expect(ADDR_CTRL, CTRL_ENABLE, 32'hffff_ffff, "CTRL after a core reset with FREEZE set");
+    traffic(200, weights);
+    wait_idle(20000, "after a core reset with FREEZE set");
+    expect_port_counts("after a core reset with FREEZE set");
+    check_counters("after a core reset with FREEZE set");
+    named_end();
+  endtask
diff -ruN a/tb/tb_freeze_model.sv b/tb/tb_freeze_model.sv
--- a/tb/tb_freeze_model.sv
+++ b/tb/tb_freeze_model.sv
@@ -0,0 +1,128 @@
+module tb_freeze_model
+  import tl1_pkg::*;
+  import tb_pkg::*;
+(
+  input  logic               clk,
+  input  logic               aclk,
+  input  logic               rst_n,
+  input  logic               implemented,
+
+  input  logic               axi_awvalid,
+  input  logic               axi_awready,
+  input  logic [11:0]        axi_awaddr,
+  input  logic               axi_wvalid,
+  input  logic               axi_wready,
+  input  logic [31:0]        axi_wdata,
+  input  logic [3:0]         axi_wstrb,
+
+  input  logic               au_valid,
+  input  logic               au_ready,
+  input  logic [QUAD_W-1:0]  au_quad,
+  input  logic               flt_valid,
+  input  logic               flt_ready,
+  input  logic               l2_fill_valid,
+
+  // FREEZE as the counters see it in the cycle after this edge
+  output logic               frozen
+);
+
+  // CTRL as the register file holds it
+  logic freeze_q = 1'b0;
+  logic clear_q = 1'b0;
+
+  // the write in the front end's holding registers
+  bit address_held = 0;
+  bit data_held = 0;
+  logic [11:0] address;
+  logic [31:0] data;
+  logic [3:0] strobe;
+
+  // port events on their way to the counters: quads, lookups and filter stalls are two registers
+  // from the counter's gate, a fill beat three
+  int quad_delay = 0;
+  int lookup_delay = 0;
+  int stall_delay = 0;
+  int beat_delay [2] = '{0, 0};
+
+  // counts since the last core reset or CLEAR, as the counters hold them
+  longint quads = 0;
+  longint lookups = 0;
+  longint filter_stalls = 0;
+  longint fill_beats = 0;
+
+  // writes of CTRL seen
+  int freeze_writes = 0;
+  int clear_writes = 0;
+
+  assign frozen = freeze_q;
+
+  always @(posedge clk) begin
+    bit aw_now;
+    bit w_now;
+    if (!rst_n) begin
+      freeze_q <= 1'b0;
+      clear_q <= 1'b0;
+      address_held = 0;
+      data_held = 0;
+      quad_delay = 0;
+      lookup_delay = 0;
+      stall_delay = 0;
+      beat_delay = '{0, 0};
+      quads = 0;
+      lookups = 0;
+      filter_stalls = 0;
+      fill_beats = 0;
+    end else begin
+      // the events that reach the counters' gates now, judged by the write posted at the last edge or earlier
+      if (clear_q) begin
+        quads = 0;
+        lookups = 0;
+        filter_stalls = 0;
+        fill_beats = 0;
+        clear_q <= 1'b0;
+      end
+      if (!freeze_q) begin
+        quads += quad_delay;
+        lookups += lookup_delay;
+        filter_stalls += stall_delay;
+        fill_beats += beat_delay[1];
+      end
+      beat_delay[1] = beat_delay[0];
+      beat_delay[0] = l2_fill_valid ? 1 : 0;
+      quad_delay = au_valid && au_ready ? 1 : 0;
+      lookup_delay = au_valid && au_ready ? quad_lookups(au_quad) : 0;
+      stall_delay = flt_valid && !flt_ready ? 1 : 0;
+
+      // the front end posts a write at the aclk edge of its later AW or W transfer, and the
+      // register file performs it in the clk cycle after
+      if (aclk) begin
+        aw_now = axi_awvalid && axi_awready;
+        w_now = axi_wvalid && axi_wready;
+        if (aw_now) begin
+          address = axi_awaddr;
+          address_held = 1;
+        end
+        if (w_now) begin
+          data = axi_wdata;
+          strobe = axi_wstrb;
+          data_held = 1;
+        end
+        if ((aw_now || w_now) && address_held && data_held) begin
+          address_held = 0;
+          data_held = 0;
+          if (address == ADDR_CTRL && strobe[0]) begin
+            if (implemented) begin
+              freeze_q <= data[3];
+              if (data[3] != freeze_q) freeze_writes++;
+            end
+            if (data[2]) begin
+              clear_q <= 1'b1;
+              clear_writes++;
+            end
+          end
+        end
+      end
+    end
+  end
+
+endmodule
diff -ruN a/tb/tb_ref_model.sv b/tb/tb_ref_model.sv
--- a/tb/tb_ref_model.sv
+++ b/tb/tb_ref_model.sv
@@ -8,6 +8,7 @@
   input  logic [31:0]                  cycle,
   input  logic [7:0]                   epoch,
   input  logic                         sectored,
+  input  logic                         counters_frozen,
 
   input  logic                         au_valid,
   input  logic                         au_ready,
@@ -31,6 +32,10 @@
   longint returned = 0;
   longint requests = 0;
 
+  // a quad reaches the counters' gates one cycle after the edge that accepted it
+  longint quads_staged = 0;
+  longint lookups_staged = 0;
+
   // lookup outcomes, exact while no set has held more than four lines since the last invalidation
   longint predicted_hits = 0;
   longint predicted_misses = 0;
@@ -86,6 +91,8 @@
     lookups = 0;
     returned = 0;
     requests = 0;
+    quads_staged = 0;
+    lookups_staged = 0;
     predicted_hits = 0;
     predicted_misses = 0;
     predicted_sector_misses = 0;
@@ -300,6 +307,14 @@
   always @(posedge clk) begin
     expected_t entry;
     if (rst_n) begin
+      if (counters_frozen) begin
+        inexact = 1;
+      end else begin
+        quads += quads_staged;
+        lookups += lookups_staged;
+      end
+      quads_staged = 0;
+      lookups_staged = 0;
       if (flt_valid && flt_ready) check_transfer();
       if (au_valid && au_ready) begin
         if (invalidate_pending) begin
@@ -314,9 +329,9 @@
         entry.epoch = epoch;
         entry.accept_cycle = cycle;
         expected.push_back(entry);
-        quads++;
+        quads_staged = 1;
         quads_total++;
-        lookups += quad_lookups(au_quad);
+        lookups_staged = quad_lookups(au_quad);
         lookups_total += quad_lookups(au_quad);
         predict_outcomes(au_quad);
         if (order_mode) predict_order(au_quad);
