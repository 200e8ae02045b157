module tb;

  import tl1_pkg::*;
  import tb_pkg::*;

  // clocks: aclk toggles at every rising clk edge, so each rising aclk edge is a rising clk edge
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic aclk = 1'b0;

  // each reset follows its plan one edge later, so the partners know the coming cycle's reset
  logic rst_n_plan = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn_plan = 1'b0;
  logic aresetn = 1'b0;

  logic [31:0] cycle = 32'd0;
  logic [63:0] seed = 64'd1;
  logic [7:0] epoch = 8'd0;
  logic sectored = 1'b0;
  string test_name = "workload";

  // ports
  logic au_valid;
  logic au_ready;
  logic [QUAD_W-1:0] au_quad;
  logic flt_valid;
  logic flt_ready;
  logic [SLOTS*CHUNK_BITS-1:0] flt_data;
  logic [QTAG_W-1:0] flt_tag;
  logic l2_req_valid;
  logic [63:0] l2_req_data;
  logic l2_req_credit;
  logic l2_fill_valid;
  logic [FILL_ID_W-1:0] l2_fill_id;
  logic [1:0] l2_fill_sector;
  logic [BEAT_BITS-1:0] l2_fill_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [25:0] scan_out;

  naartjie_tl1 dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (26'b0),
    .scan_out       (scan_out),
    .au_valid       (au_valid),
    .au_ready       (au_ready),
    .au_quad        (au_quad),
    .flt_valid      (flt_valid),
    .flt_ready      (flt_ready),
    .flt_data       (flt_data),
    .flt_tag        (flt_tag),
    .l2_req_valid   (l2_req_valid),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_sector (l2_fill_sector),
    .l2_fill_data   (l2_fill_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  tb_au_driver u_au (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_plan (rst_n_plan),
    .seed       (seed),
    .au_valid   (au_valid),
    .au_ready   (au_ready),
    .au_quad    (au_quad)
  );

  tb_flt_monitor u_flt (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_plan (rst_n_plan),
    .seed       (seed),
    .flt_valid  (flt_valid),
    .flt_ready  (flt_ready),
    .flt_data   (flt_data),
    .flt_tag    (flt_tag)
  );

  tb_l2_model u_l2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_plan     (rst_n_plan),
    .cycle          (cycle),
    .seed           (seed),
    .epoch          (epoch),
    .sectored       (sectored),
    .l2_req_valid   (l2_req_valid),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_sector (l2_fill_sector),
    .l2_fill_data   (l2_fill_data)
  );

  tb_ref_model u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_plan   (rst_n_plan),
    .cycle        (cycle),
    .epoch        (epoch),
    .sectored     (sectored),
    .au_valid     (au_valid),
    .au_ready     (au_ready),
    .au_quad      (au_quad),
    .flt_valid    (flt_valid),
    .flt_ready    (flt_ready),
    .flt_data     (flt_data),
    .flt_tag      (flt_tag),
    .l2_req_valid (l2_req_valid),
    .l2_req_data  (l2_req_data)
  );

  tb_axi_master u_axi (
    .clk          (clk),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .aresetn_plan (aresetn_plan),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .seed         (seed),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp)
  );

  // bench state
  int errors = 0;
  int max_cycles = 40000;
  int min_transfers = 100;
  bit counters_loaded = 0;
  bit expect_enabled = 1;
  logic [QTAG_W-1:0] next_tag = '0;
  longint line_serial = 1;
  logic [63:0] rng_state = 64'h0;
  logic [31:0] config_value = 32'h0;
  int miss_queue_depth = 0;

  // line pools
  logic [LINE_W-1:0] hot [BANKS][64];
  int hot_count [BANKS];
  logic [LINE_W-1:0] conflict [8][8];
  logic [LINE_W-1:0] sweep [BANKS][SETS][6];
  int conflict_groups = 0;
  int conflict_size = 0;

  // reset edges, as cycle numbers
  logic [31:0] core_reset_cycle = 0;
  logic [31:0] core_release_cycle = 0;

  // shortest reset seen, in clk cycles
  int core_low = 0;
  int core_shortest = 0;
  int axi_low = 0;
  int axi_shortest = 0;

  // acceptance monitor
  logic [31:0] last_accept_cycle = 0;
  int core_release_age = 99;
  bit au_ready_seen = 0;

  // throughput and latency
  bit rate_armed = 0;
  bit rate_started = 0;
  logic [QTAG_W-1:0] rate_tag;
  logic [31:0] rate_start_cycle;
  int rate_count = 0;
  bit latency_armed = 0;
  bit latency_accepted = 0;
  bit latency_done = 0;
  logic [QTAG_W-1:0] latency_tag;
  logic [31:0] latency_accept_cycle;
  int latency_cycles = -1;

  bit traffic_on = 0;
  bit traffic_stop = 0;
  string named_test = "";
  int named_errors = 0;
  logic [47:0] counter_base [COUNTERS];
  bit axi_background_on = 0;
  bit axi_background_stop = 0;

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] value;
    rng_state = rng_state + 64'h9e3779b97f4a7c15;
    value = mix64(rng_state);
    return int'(value % 64'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low) return low;
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s: %s (cycle %0d)", test_name, message, cycle);
  endfunction

  function automatic int total_errors();
    return errors + u_au.errors + u_flt.errors + u_l2.errors + u_ref.errors + u_axi.errors;
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      aclk = ~aclk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 32'd1;
    rst_n <= rst_n_plan;
    if (rst_n_plan !== rst_n && aclk !== 1'b1) fail("bench error: rst_n planned to change between aclk edges");
  end

  always @(posedge aclk) begin
    aresetn <= aresetn_plan;
  end

  always @(posedge clk) begin
    if (!rst_n) core_low++;
    else if (core_low > 0) begin
      if (core_shortest == 0 || core_low < core_shortest) core_shortest = core_low;
      core_low = 0;
    end
    if (!aresetn) axi_low++;
    else if (axi_low > 0) begin
      if (axi_shortest == 0 || axi_low < axi_shortest) axi_shortest = axi_low;
      axi_low = 0;
    end
  end

  // core reset edges and au_ready after the release
  always @(posedge clk) begin
    if (rst_n_plan !== rst_n) begin
      if (!rst_n_plan) core_reset_cycle = cycle;
      else core_release_cycle = cycle;
    end
    if (!rst_n) begin
      core_release_age = 0;
      au_ready_seen = 0;
    end else begin
      if (au_valid && au_ready) last_accept_cycle = cycle;
      // risen by the fourth clk edge after the release, so seen high by the fifth
      if (core_release_age < 6) begin
        core_release_age++;
        if (au_ready) au_ready_seen = 1;
        if (core_release_age == 5 && !au_ready_seen && expect_enabled) begin
          fail("au_ready did not rise within four clk cycles of rst_n rising");
        end
      end
    end
  end

  // throughput window and hit latency
  always @(posedge clk) begin
    if (rst_n) begin
      if (rate_armed && !rate_started && flt_valid && flt_ready && flt_tag == rate_tag) begin
        rate_started = 1;
        rate_start_cycle = cycle;
      end
      if (rate_started && cycle - rate_start_cycle < 1000 && flt_valid && flt_ready) rate_count++;
      if (latency_armed && latency_accepted && !latency_done && flt_valid) begin
        latency_done = 1;
        latency_cycles = int'(cycle - latency_accept_cycle) - 1;
        if (flt_tag != latency_tag) fail($sformatf("latency quad: flt_tag %03h, expected %03h", flt_tag, latency_tag));
      end
      if (latency_armed && !latency_accepted && au_valid && au_ready && quad_tag(au_quad) == latency_tag) begin
        latency_accepted = 1;
        latency_accept_cycle = cycle;
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (int'(cycle) > max_cycles) begin
      fail($sformatf("watchdog: run did not finish in %0d cycles", max_cycles));
      finish_run();
    end
    if (total_errors() > 20) begin
      $display("BENCH FAIL: %s: stopping after %0d errors", test_name, total_errors());
      finish_run();
    end
  end

  function automatic string revision();
    if (sectored) return "final";
    return "base";
  endfunction

  function automatic void finish_run();
    int total;
    total = total_errors();
    $display("run %s seed %0d: %0d cycles, %0d quads checked, %0d L2 requests, %0d fill beats, %0d AXI4-Lite accesses, %s revision",
             test_name, seed, cycle, u_ref.transfers_checked, u_l2.requests_total, u_l2.beats_total,
             u_axi.reads + u_axi.writes, revision());
    $display("shortest resets: rst_n %0d clk cycles, aresetn %0d clk cycles; %0d lookups checked against the victim order",
             core_shortest, axi_shortest, u_ref.order_checked);
    if ((core_shortest != 0 && core_shortest < 4) || (axi_shortest != 0 && axi_shortest < 4)) begin
      $display("BENCH FAIL: %s: bench error: a reset shorter than two aclk cycles", test_name);
      total++;
    end
    if (u_ref.transfers_checked < min_transfers) begin
      $display("BENCH FAIL: %s: only %0d quads returned, at least %0d expected", test_name, u_ref.transfers_checked,
               min_transfers);
      total++;
    end
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s: %0d errors", test_name, total);
    $finish;
  endfunction

  // resets: a plan changes only between clk edges, and a core reset plan only before a rising aclk edge
  task automatic core_reset_assert();
    @(negedge clk);
    while (aclk !== 1'b0) @(negedge clk);
    rst_n_plan = 1'b0;
    epoch = epoch + 8'd1;
    @(posedge clk);
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    while (aclk !== 1'b0) @(negedge clk);
    rst_n_plan = 1'b1;
    @(posedge clk);
  endtask

  task automatic core_reset(int aclk_cycles);
    core_reset_assert();
    repeat (2 * aclk_cycles - 2) @(posedge clk);
    core_reset_release();
  endtask

  task automatic axi_reset_assert();
    @(negedge clk);
    aresetn_plan = 1'b0;
    @(posedge aclk);
  endtask

  task automatic axi_reset_release();
    @(negedge clk);
    aresetn_plan = 1'b1;
    @(posedge aclk);
  endtask

  // changes the L2 content; only while the cache holds no line
  task automatic new_epoch();
    @(negedge clk);
    epoch = epoch + 8'd1;
    u_ref.invalidated();
  endtask

  // AXI4-Lite accesses
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] want_resp);
    axi_result_t result;
    u_axi.write(address, data, strobe, result);
    if (!result.ok) fail($sformatf("write of %03h was dropped", address));
    else if (result.resp !== want_resp) fail($sformatf("write of %03h: bresp %02b, expected %02b", address, result.resp, want_resp));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] want_resp);
    axi_result_t result;
    u_axi.read(address, result);
    data = result.data;
    if (!result.ok) fail($sformatf("read of %03h was dropped", address));
    else if (result.resp !== want_resp) fail($sformatf("read of %03h: rresp %02b, expected %02b", address, result.resp, want_resp));
  endtask

  task automatic axi_expect(logic [11:0] address, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    axi_read(address, data, RESP_OKAY);
    if ((data & mask) !== (want & mask)) fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, want, mask));
  endtask

  task automatic read_counter(int k, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    axi_read(ADDR_COUNT + 12'(8 * k), low, RESP_OKAY);
    axi_read(ADDR_COUNT + 12'(8 * k + 4), high, RESP_OKAY);
    if (high[31:16] != 16'b0) fail($sformatf("COUNT%0d_HI bits 31 to 16 read %04h", k, high[31:16]));
    value = {high[15:0], low};
  endtask

  task automatic load_counter(int k, logic [47:0] value);
    axi_write(ADDR_COUNT + 12'(8 * k + 4), {16'b0, value[47:32]}, 4'b1111, RESP_OKAY);
    axi_write(ADDR_COUNT + 12'(8 * k), value[31:0], 4'b1111, RESP_OKAY);
    counters_loaded = 1;
  endtask

  task automatic clear_counters();
    axi_write(ADDR_CTRL, (expect_enabled ? CTRL_ENABLE : 32'h0) | CTRL_CLEAR, 4'b0001, RESP_OKAY);
    @(negedge clk);
    u_ref.clear_tallies();
    u_l2.clear_counts();
    u_flt.clear_counts();
    counters_loaded = 0;
  endtask

  function automatic void expect_count(string where, string name, logic [47:0] seen, longint want);
    if (seen !== 48'(want)) fail($sformatf("%s: counter %s is %0d, expected %0d", where, name, seen, want));
  endfunction

  // waits until nothing is in flight, then lets events reach the counters
  task automatic wait_idle(int timeout, string where);
    wait_drained(timeout, where, 2 * CONTRACT_EVENT_DELAY);
  endtask

  task automatic wait_drained(int timeout, string where, int tail);
    int waited;
    waited = 0;
    while (u_au.backlog() > 0 || u_ref.in_flight() > 0 || !u_l2.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d quads waiting, %0d in flight, %0d fill ids outstanding, %0d beats queued)",
                       where, timeout, u_au.backlog(), u_ref.in_flight(), u_l2.outstanding, u_l2.beat_id.size()));
        return;
      end
    end
    repeat (tail) @(posedge clk);
  endtask

  task automatic wait_backlog(int timeout);
    int waited;
    waited = 0;
    while (u_au.backlog() > 0 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (u_au.backlog() > 0) fail($sformatf("%0d quads still waiting for the address-unit port after %0d cycles", u_au.backlog(), timeout));
  endtask

  task automatic check_counters(string where);
    logic [47:0] count [COUNTERS];
    logic [31:0] status;
    for (int k = 0; k < COUNTERS; k++) read_counter(k, count[k]);
    axi_read(ADDR_STATUS, status, RESP_OKAY);
    if (status[8:0] !== 9'h100) fail($sformatf("%s: STATUS reads %08h while idle, expected IDLE and no quad in flight", where, status));
    if (counters_loaded) return;
    expect_count(where, "QUADS", count[CNT_QUADS], u_ref.quads);
    expect_count(where, "LOOKUPS", count[CNT_LOOKUPS], u_ref.lookups);
    expect_count(where, "FILL_BEATS", count[CNT_FILL_BEATS], u_l2.beats_sent);
    expect_count(where, "STALL_FILTER", count[CNT_STALL_FILTER], u_flt.stall_cycles);
    expect_count(where, "HITS + MISSES + SECTOR_MISSES", count[CNT_HITS] + count[CNT_MISSES] + count[CNT_SECTOR_MISSES],
                 u_ref.lookups);
    if (!sectored) expect_count(where, "SECTOR_MISSES", count[CNT_SECTOR_MISSES], 0);
    if (u_ref.counts_exact()) begin
      expect_count(where, "HITS", count[CNT_HITS], u_ref.predicted_hits);
      expect_count(where, "MISSES", count[CNT_MISSES], u_ref.predicted_misses);
      expect_count(where, "SECTOR_MISSES", count[CNT_SECTOR_MISSES], u_ref.predicted_sector_misses);
      expect_count(where, "STALL_LOCK", count[CNT_STALL_LOCK], 0);
      if (u_ref.requests != u_ref.predicted_requests) begin
        fail($sformatf("%s: %0d L2 requests, expected %0d (one for each line%s fetched)", where, u_ref.requests,
                       u_ref.predicted_requests, sectored ? " and sector" : ""));
      end
    end
    $display("%s: counters QUADS %0d LOOKUPS %0d HITS %0d MISSES %0d SECTOR_MISSES %0d FILL_BEATS %0d", where,
             count[CNT_QUADS], count[CNT_LOOKUPS], count[CNT_HITS], count[CNT_MISSES], count[CNT_SECTOR_MISSES],
             count[CNT_FILL_BEATS]);
    $display("%s: stalls WINDOW %0d BANK %0d LOCK %0d QUEUE %0d CREDIT %0d FILTER %0d", where, count[CNT_STALL_WINDOW],
             count[CNT_STALL_BANK], count[CNT_STALL_LOCK], count[CNT_STALL_QUEUE], count[CNT_STALL_CREDIT],
             count[CNT_STALL_FILTER]);
  endtask

  // named tests, each with its own verdict line
  task automatic named_start(string name);
    named_test = name;
    named_errors = total_errors();
  endtask

  task automatic named_end();
    string verdict;
    verdict = total_errors() == named_errors ? "PASS" : "FAIL";
    $display("directed: %s: %s", named_test, verdict);
    named_test = "";
  endtask

  // counters against a snapshot taken with the cache idle
  task automatic snapshot_counters();
    for (int k = 0; k < COUNTERS; k++) read_counter(k, counter_base[k]);
  endtask

  task automatic counter_rise(int k, output longint rise);
    logic [47:0] value;
    read_counter(k, value);
    rise = longint'(48'(value - counter_base[k]));
  endtask

  task automatic expect_outcomes(string where, longint hits, longint misses, longint sector_misses);
    longint rise;
    counter_rise(CNT_HITS, rise);
    if (rise != hits) fail($sformatf("%s: HITS rose by %0d, expected %0d", where, rise, hits));
    counter_rise(CNT_MISSES, rise);
    if (rise != misses) fail($sformatf("%s: MISSES rose by %0d, expected %0d", where, rise, misses));
    counter_rise(CNT_SECTOR_MISSES, rise);
    if (rise != sector_misses) fail($sformatf("%s: SECTOR_MISSES rose by %0d, expected %0d", where, rise, sector_misses));
  endtask

  // requests for a line since entry first of the request log, and the way and cycle of the last one
  function automatic int requests_for(logic [LINE_W-1:0] line, int first, logic [3:0] mask = 4'b1111);
    int count;
    count = 0;
    for (int r = first; r < u_ref.request_log.size(); r++) begin
      if (u_ref.request_log[r][40:0] == line && (u_ref.request_log[r][44:41] & mask) != 4'b0) count++;
    end
    return count;
  endfunction

  function automatic int request_way(logic [LINE_W-1:0] line, int first);
    int way;
    way = -1;
    for (int r = first; r < u_ref.request_log.size(); r++) begin
      if (u_ref.request_log[r][40:0] == line) way = int'(u_ref.request_log[r][46:45]);
    end
    return way;
  endfunction

  function automatic longint request_cycle(logic [LINE_W-1:0] line, int first);
    longint when;
    when = -1;
    for (int r = first; r < u_ref.request_log.size(); r++) begin
      if (u_ref.request_log[r][40:0] == line) when = u_ref.request_cycle_log[r];
    end
    return when;
  endfunction

  function automatic void expect_requests(string where, logic [LINE_W-1:0] line, int first, int want,
                                          logic [3:0] mask = 4'b1111);
    int seen;
    seen = requests_for(line, first, mask);
    if (seen != want) fail($sformatf("%s: %0d requests for line %011h mask %04b, expected %0d", where, seen, line, mask, want));
  endfunction

  // the split takes each quad in the cycle after its acceptance at the earliest and spends split_cycles
  // on it; from a first quad that finds the split idle, every later one must be accepted while the
  // split is still busy with those ahead, so that the lookups reach the banks as the quads space them
  function automatic void expect_no_gap(logic [QTAG_W-1:0] first, logic [QTAG_W-1:0] last, string where);
    logic [QTAG_W-1:0] tag;
    longint split_free;
    tag = first;
    split_free = longint'(u_ref.accept_cycle_of[tag]) + 1 + split_cycles(u_ref.quad_of[tag]);
    while (tag != last) begin
      tag++;
      if (longint'(u_ref.accept_cycle_of[tag]) + 1 > split_free) begin
        fail($sformatf("bench error: %s: quad %03h accepted at cycle %0d, after the split had finished the quads ahead at %0d",
                       where, tag, u_ref.accept_cycle_of[tag], split_free));
      end
      split_free = split_free + split_cycles(u_ref.quad_of[tag]);
    end
  endfunction

  // both resets from time zero, then the revision from CONFIG
  task automatic start_run();
    logic [31:0] value;
    repeat (8) @(posedge clk);
    fork
      core_reset_release();
      axi_reset_release();
    join
    axi_read(ADDR_CONFIG, config_value, RESP_OKAY);
    sectored = config_value[16];
    miss_queue_depth = int'(config_value[5:0]);
    if (miss_queue_depth < 8 || miss_queue_depth > 32) fail($sformatf("CONFIG miss-queue depth %0d outside 8 to 32", miss_queue_depth));
    if (config_value[12:8] != 5'(CONTRACT_CREDITS)) fail($sformatf("CONFIG L2 request credits %0d, expected %0d", config_value[12:8], CONTRACT_CREDITS));
    $display("CONFIG %08h: miss-queue depth %0d, %0d L2 credits, %s revision", config_value, miss_queue_depth,
             config_value[12:8], revision());
    axi_expect(ADDR_CTRL, CTRL_ENABLE, 32'hffff_ffff, "CTRL after reset");
    axi_expect(ADDR_STATUS, STATUS_IDLE, 32'h1ff, "STATUS after reset");
  endtask

  // lines
  function automatic logic [LINE_W-1:0] fresh_line(int bank, int set);
    logic [TAG_W-1:0] tag;
    tag = TAG_W'(line_serial) * 34'h2_9e37_79b9;
    line_serial++;
    return make_line(bank, set, tag);
  endfunction

  function automatic logic [QUAD_W-1:0] next_quad(logic [SLOTS-1:0] valid, logic [SLOTS-1:0][LINE_W-1:0] lines,
                                                  logic [SLOTS-1:0][CHUNK_W-1:0] chunks);
    logic [QUAD_W-1:0] quad;
    quad = make_quad(valid, lines, chunks, next_tag);
    next_tag++;
    return quad;
  endfunction

  function automatic logic [QUAD_W-1:0] junk_quad(logic [SLOTS-1:0] valid, logic [SLOTS-1:0][LINE_W-1:0] lines,
                                                  logic [SLOTS-1:0][CHUNK_W-1:0] chunks);
    logic [QUAD_W-1:0] quad;
    quad = next_quad(valid, lines, chunks);
    // slots that are not valid carry junk
    for (int s = 0; s < SLOTS; s++) begin
      if (!valid[s]) quad[SLOT_W*s +: SLOT_W-1] = (SLOT_W-1)'({random_below(32'hffff_ffff), random_below(32'hffff_ffff)});
    end
    return quad;
  endfunction

  function automatic void send(logic [SLOTS-1:0] valid, logic [SLOTS-1:0][LINE_W-1:0] lines,
                               logic [SLOTS-1:0][CHUNK_W-1:0] chunks);
    u_au.push(junk_quad(valid, lines, chunks));
  endfunction

  function automatic void send_empty(int count);
    for (int q = 0; q < count; q++) send(4'b0000, '0, '0);
  endfunction

  function automatic void send_one(logic [LINE_W-1:0] line, logic [2:0] chunk);
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    int slot;
    slot = random_below(SLOTS);
    lines = '0;
    chunks = '0;
    lines[slot] = line;
    chunks[slot] = chunk;
    send(4'b1 << slot, lines, chunks);
  endfunction

  function automatic void random_chunks(output logic [SLOTS-1:0][CHUNK_W-1:0] chunks);
    for (int s = 0; s < SLOTS; s++) chunks[s] = 3'(random_below(8));
  endfunction

  function automatic void permutation(output int order [SLOTS]);
    int swap_with;
    int keep;
    for (int s = 0; s < SLOTS; s++) order[s] = s;
    for (int s = SLOTS - 1; s > 0; s--) begin
      swap_with = random_below(s + 1);
      keep = order[s];
      order[s] = order[swap_with];
      order[swap_with] = keep;
    end
  endfunction

  // hot lines: each bank gets lines_per_bank lines, at most per_set in a set
  function automatic void build_hot(int lines_per_bank, int per_set);
    for (int b = 0; b < BANKS; b++) begin
      hot_count[b] = lines_per_bank;
      for (int i = 0; i < lines_per_bank; i++) hot[b][i] = fresh_line(b, (i / per_set) % SETS);
    end
  endfunction

  function automatic void build_conflict(int groups, int size);
    int bank;
    int set;
    conflict_groups = groups;
    conflict_size = size;
    for (int g = 0; g < groups; g++) begin
      bank = g % BANKS;
      set = 16 + random_below(16);
      for (int i = 0; i < size; i++) conflict[g][i] = fresh_line(bank, set);
    end
  endfunction

  function automatic logic [LINE_W-1:0] hot_line(int bank);
    return hot[bank][random_below(hot_count[bank])];
  endfunction

  // the kinds of quad in random traffic
  function automatic void send_random(int kind);
    logic [SLOTS-1:0] valid;
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    int order [SLOTS];
    int bank;
    int group;
    int count;
    logic [LINE_W-1:0] line;
    random_chunks(chunks);
    permutation(order);
    lines = '0;
    case (kind)
      // lines in distinct banks
      0: begin
        valid = 4'b1111;
        for (int s = 0; s < SLOTS; s++) lines[s] = hot_line(order[s]);
      end
      // two to four slots in one bank
      1: begin
        bank = random_below(BANKS);
        count = random_between(2, 4);
        valid = 4'b0;
        for (int s = 0; s < count; s++) begin
          valid[order[s]] = 1'b1;
          lines[order[s]] = random_below(4) == 0 ? fresh_line(bank, random_below(SETS)) : hot_line(bank);
        end
      end
      // two to four slots on one line, often on one chunk
      2: begin
        line = random_below(3) == 0 ? fresh_line(random_below(BANKS), random_below(SETS)) : hot_line(random_below(BANKS));
        count = random_between(2, 4);
        valid = 4'b0;
        for (int s = 0; s < count; s++) begin
          valid[order[s]] = 1'b1;
          lines[order[s]] = line;
          if (random_below(2) == 0) chunks[order[s]] = chunks[order[0]];
        end
      end
      // more lines than ways in one set
      3: begin
        group = random_below(conflict_groups);
        valid = 4'(random_between(1, 15));
        for (int s = 0; s < SLOTS; s++) lines[s] = conflict[group][random_below(conflict_size)];
      end
      // any mask, including none
      4: begin
        valid = 4'(random_below(16));
        for (int s = 0; s < SLOTS; s++) lines[s] = random_below(2) == 0 ? hot_line(s) : hot_line(random_below(BANKS));
      end
      // new lines in distinct banks
      default: begin
        valid = 4'b1111;
        for (int s = 0; s < SLOTS; s++) lines[s] = fresh_line(order[s], random_below(SETS));
      end
    endcase
    send(valid, lines, chunks);
  endfunction

  function automatic int random_kind(int weights [6]);
    int total;
    int pick;
    total = 0;
    for (int k = 0; k < 6; k++) total += weights[k];
    pick = random_below(total);
    for (int k = 0; k < 6; k++) begin
      if (pick < weights[k]) return k;
      pick -= weights[k];
    end
    return 0;
  endfunction

  // traffic conditions
  function automatic void set_filter(int ready_percent, int burst_permille, int burst_max);
    u_flt.ready_percent = ready_percent;
    u_flt.burst_permille = burst_permille;
    u_flt.burst_max = burst_max;
  endfunction

  function automatic void set_l2(int beat_max, bit reorder, int late_percent, int late_max, int credit_max);
    u_l2.beat_delay_min = 0;
    u_l2.beat_delay_max = beat_max;
    u_l2.reorder = reorder;
    u_l2.late_percent = late_percent;
    u_l2.late_delay_max = late_max;
    u_l2.credit_delay_min = 0;
    u_l2.credit_delay_max = credit_max;
  endfunction

  function automatic void random_conditions();
    case (random_below(4))
      0: set_filter(100, 0, 0);
      1: set_filter(90, 5, 20);
      2: set_filter(60, 10, 80);
      default: set_filter(30, 2, 200);
    endcase
    case (random_below(4))
      0: set_l2(2, 0, 0, 0, 1);
      1: set_l2(16, 1, 0, 0, 12);
      2: set_l2(60, 1, 10, 300, 80);
      default: set_l2(8, 1, 20, 150, 200);
    endcase
    u_au.gap_percent = random_below(3) * 25;
  endfunction

  // sends quads while keeping the address unit's queue short
  task automatic traffic(int quads, int weights [6]);
    for (int q = 0; q < quads; q++) begin
      while (u_au.backlog() > 6) @(posedge clk);
      send_random(random_kind(weights));
    end
  endtask

  task automatic background_traffic(int weights [6]);
    traffic_on = 1;
    while (!traffic_stop) begin
      while (u_au.backlog() > 6 && !traffic_stop) @(posedge clk);
      if (!traffic_stop) send_random(random_kind(weights));
    end
    traffic_on = 0;
  endtask

  // warms every hot line, all sectors
  task automatic warm_hot();
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    int order [SLOTS];
    for (int i = 0; i < hot_count[0]; i++) begin
      for (int k = 0; k < SECTORS; k++) begin
        permutation(order);
        for (int s = 0; s < SLOTS; s++) begin
          lines[s] = hot[order[s]][i];
          chunks[s] = 3'(2 * k + random_below(2));
        end
        while (u_au.backlog() > 6) @(posedge clk);
        send(4'b1111, lines, chunks);
      end
    end
  endtask

  // sustained hits in distinct banks, the hit latency, and the figures
  task automatic run_workload();
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    int order [SLOTS];
    int weights [6];
    min_transfers = 1300;
    start_run();
    set_filter(100, 0, 0);
    set_l2(3, 1, 0, 0, 2);
    u_au.gap_percent = 0;

    // two lines in every set of every bank
    build_hot(2 * SETS, 2);
    warm_hot();
    wait_idle(20000, "warm-up");

    // 1,000 cycles measured from the first quad of the stream
    named_start("B3 D5 hits in distinct banks at one quad a cycle");
    rate_tag = next_tag;
    rate_armed = 1;
    for (int q = 0; q < 1100; q++) begin
      permutation(order);
      random_chunks(chunks);
      for (int s = 0; s < SLOTS; s++) lines[s] = hot_line(order[s]);
      while (u_au.backlog() > 16) @(posedge clk);
      send(4'b1111, lines, chunks);
    end
    wait_idle(20000, "sustained hits");
    if (!rate_started) fail("the measured stream never reached the filter");
    $display("FIGURE hit_quads_per_kcycle %0d", rate_count);
    if (rate_count < 1000) fail($sformatf("%0d quads returned in 1,000 cycles of hits in distinct banks, expected 1,000", rate_count));
    named_end();

    // one hit quad in an idle cache
    named_start("O4 D4 D8 hit latency at most 14 cycles");
    repeat (20) @(posedge clk);
    latency_tag = next_tag;
    latency_armed = 1;
    permutation(order);
    random_chunks(chunks);
    for (int s = 0; s < SLOTS; s++) lines[s] = hot_line(order[s]);
    send(4'b1111, lines, chunks);
    wait_idle(2000, "latency quad");
    if (!latency_done) fail("the latency quad was not returned");

    $display("FIGURE hit_latency_cycles %0d", latency_cycles);
    if (latency_cycles > CONTRACT_LATENCY || latency_cycles < 1) begin
      fail($sformatf("hit latency %0d cycles, at most %0d allowed", latency_cycles, CONTRACT_LATENCY));
    end
    named_end();
    check_counters("workload");
  endtask

  // random traffic under changing conditions
  task automatic run_random();
    int weights [6];
    min_transfers = 2000;
    start_run();
    build_hot(24, 1);
    build_conflict(4, 6);
    for (int phase = 0; phase < 6; phase++) begin
      random_conditions();
      for (int k = 0; k < 6; k++) weights[k] = random_between(1, 6);
      $display("phase %0d: filter ready %0d%%, bursts %0d/1000, beats up to %0d cycles (reorder %0d, late %0d%%), credits up to %0d, gaps %0d%%",
               phase, u_flt.ready_percent, u_flt.burst_permille, u_l2.beat_delay_max, u_l2.reorder, u_l2.late_percent,
               u_l2.credit_delay_max, u_au.gap_percent);
      traffic(random_between(350, 500), weights);
    end
    wait_idle(30000, "random traffic");
    check_counters("random traffic");
  endtask

  // beats held back until every request of the lines is out, then sent interleaved in consecutive cycles
  task automatic interleaved_fill(int requests, int log_start, string where);
    int waited;
    int have;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      have = u_ref.request_log.size() - log_start;
    end while (have < requests && waited < 2000);
    if (have != requests) fail($sformatf("%s: %0d requests with the beats held back, expected %0d", where, have, requests));
    repeat (10) @(posedge clk);
    u_l2.start_interleave();
    u_l2.hold_fills = 0;
    wait_idle(4000, where);
    u_l2.interleave = 0;
  endtask

  // C2 and D3: beats of several lines of one bank and of every bank, interleaved beat by beat
  task automatic directed_interleaved_beats();
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][LINE_W-1:0] more;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    int log_start;
    int beat_start;
    int beats;
    bit same_bus;
    bit other_bus;
    logic [3:0] banks_seen;
    int bank;
    int previous;
    string where;
    set_filter(100, 0, 0);
    set_l2(0, 0, 0, 0, 2);

    named_start("C2 beats of two lines of one bank interleaved");
    for (int trial = 0; trial < 4; trial++) begin
      where = $sformatf("C2 bank %0d", trial);
      lines = '0;
      lines[0] = fresh_line(trial, 6);
      lines[1] = fresh_line(trial, trial % 2 == 0 ? 6 : 7);
      log_start = u_ref.request_log.size();
      beat_start = u_l2.beat_log_id.size();
      u_l2.hold_fills = 1;
      send(4'b1111, {lines[1], lines[0], lines[1], lines[0]}, {3'd4, 3'd5, 3'd6, 3'd7});
      send(4'b1111, {lines[0], lines[1], lines[0], lines[1]}, {3'd2, 3'd3, 3'd1, 3'd0});
      interleaved_fill(sectored ? 8 : 2, log_start, where);
      beats = u_l2.beat_log_id.size() - beat_start;
      if (beats != 8) fail($sformatf("%s: %0d beats, expected 8", where, beats));
      for (int i = beat_start + 1; i < u_l2.beat_log_id.size(); i++) begin
        if (u_l2.beat_log_id[i] == u_l2.beat_log_id[i-1] || u_l2.beat_log_cycle[i] != u_l2.beat_log_cycle[i-1] + 1) begin
          fail($sformatf("bench error: %s: beats %0d and %0d not interleaved in consecutive cycles", where, i - 1, i));
        end
      end
    end
    named_end();

    named_start("D3 beats for every bank in consecutive cycles");
    for (int trial = 0; trial < 2; trial++) begin
      where = $sformatf("D3 trial %0d", trial);
      for (int b = 0; b < BANKS; b++) begin
        lines[b] = fresh_line(b, random_below(SETS));
        more[b] = fresh_line(b, random_below(SETS));
      end
      random_chunks(chunks);
      log_start = u_ref.request_log.size();
      beat_start = u_l2.beat_log_id.size();
      u_l2.hold_fills = 1;
      send(4'b1111, lines, chunks);
      send(4'b1111, more, chunks);
      interleaved_fill(2 * BANKS, log_start, where);
      same_bus = 0;
      other_bus = 0;
      banks_seen = 4'b0;
      previous = -1;
      for (int i = beat_start; i < u_l2.beat_log_id.size(); i++) begin
        bank = u_l2.beat_log_id[i] >> 7;
        banks_seen[bank] = 1'b1;
        if (i > beat_start && u_l2.beat_log_cycle[i] == u_l2.beat_log_cycle[i-1] + 1) begin
          if (bank != previous && bank / 2 == previous / 2) same_bus = 1;
          if (bank / 2 != previous / 2) other_bus = 1;
        end
        previous = bank;
      end
      if (banks_seen != 4'b1111 || !same_bus || !other_bus) begin
        fail($sformatf("bench error: %s: beats reached banks %04b, consecutive on one bus %0d, across buses %0d", where,
                       banks_seen, same_bus, other_bus));
      end
    end
    named_end();
  endtask

  // full window, queues and credits
  task automatic run_limits();
    int weights [6];
    logic [47:0] count;
    logic [31:0] status;
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    int blocked;
    longint requests_before;
    int credits_held;
    min_transfers = 600;
    start_run();
    build_hot(16, 1);
    build_conflict(4, 6);
    weights = '{4, 2, 2, 1, 1, 1};
    set_filter(100, 0, 0);
    set_l2(4, 1, 0, 0, 4);
    warm_hot();
    traffic(150, weights);
    wait_idle(20000, "warm-up");
    directed_interleaved_beats();

    // the filter stops while quads of one lookup or none keep coming: the window fills
    u_flt.force_low = 1;
    for (int q = 0; q < 100; q++) begin
      lines = '0;
      random_chunks(chunks);
      lines[q % SLOTS] = hot_line(q % BANKS);
      send(q % 3 == 2 ? 4'b0000 : 4'b1 << (q % SLOTS), lines, chunks);
    end
    repeat (400) @(posedge clk);
    blocked = u_au.backlog();
    $display("window: %0d quads in flight, %0d waiting", u_ref.in_flight(), blocked);
    if (u_ref.in_flight() < CONTRACT_WINDOW) fail($sformatf("only %0d quads of one lookup or none in flight with the filter stopped, the window holds %0d", u_ref.in_flight(), CONTRACT_WINDOW));
    if (blocked == 0) fail("every quad was accepted with the filter stopped");
    axi_read(ADDR_STATUS, status, RESP_OKAY);
    if (status[7:0] != 8'(u_ref.in_flight()) || status[8]) fail($sformatf("STATUS reads %08h with %0d quads in flight", status, u_ref.in_flight()));
    read_counter(CNT_STALL_WINDOW, count);
    if (u_ref.in_flight() > CONTRACT_WINDOW && count == 0) fail("STALL_WINDOW is zero with the window full and a quad waiting");
    u_flt.force_low = 0;
    wait_idle(20000, "full window");

    // the filter stops while full quads keep coming: the return paths fill
    u_flt.force_low = 1;
    for (int q = 0; q < 100; q++) send_random(0);
    repeat (400) @(posedge clk);
    $display("return paths: %0d quads in flight, %0d waiting", u_ref.in_flight(), u_au.backlog());
    if (u_au.backlog() == 0) fail("every quad was accepted with the filter stopped");
    axi_read(ADDR_STATUS, status, RESP_OKAY);
    if (status[7:0] != 8'(u_ref.in_flight()) || status[8]) fail($sformatf("STATUS reads %08h with %0d quads in flight", status, u_ref.in_flight()));
    u_flt.force_low = 0;
    wait_idle(20000, "return paths full");

    // no credits and no fills: the miss queues and the credits run out
    u_l2.hold_credits = 1;
    u_l2.hold_fills = 1;
    requests_before = u_l2.requests;
    credits_held = u_l2.cache_credits;
    for (int q = 0; q < 24; q++) begin
      for (int s = 0; s < SLOTS; s++) lines[s] = fresh_line(0, (4 * q + s) % SETS);
      random_chunks(chunks);
      send(4'b1111, lines, chunks);
    end
    repeat (500) @(posedge clk);
    if (u_l2.requests - requests_before != credits_held) begin
      fail($sformatf("%0d requests sent with credits held back, expected %0d", u_l2.requests - requests_before, credits_held));
    end
    read_counter(CNT_STALL_CREDIT, count);
    if (count == 0) fail("STALL_CREDIT is zero with requests waiting for credits");
    read_counter(CNT_STALL_QUEUE, count);
    if (count == 0) fail("STALL_QUEUE is zero with 96 misses in one bank and no request leaving");
    read_counter(CNT_STALL_BANK, count);
    if (count == 0) fail("STALL_BANK is zero with one bank stalled and lookups waiting for it");

    // credits come back late, then the fills
    set_l2(4, 1, 0, 0, 60);
    u_l2.credit_delay_min = 20;
    u_l2.hold_credits = 0;
    repeat (600) @(posedge clk);
    set_l2(30, 1, 0, 0, 60);
    u_l2.hold_fills = 0;
    wait_idle(30000, "queues and credits");

    // window around a wrap of the sequence numbers, with late credits and a stalling filter
    set_filter(20, 20, 300);
    set_l2(40, 1, 10, 200, 150);
    traffic(300, weights);
    wait_idle(40000, "stalled traffic");
    check_counters("limits");
  endtask

  // single lookups in one set with the cache idle: the victim is the least recently used way
  task automatic victim_order(int bank, int set, int lookups);
    logic [LINE_W-1:0] lines [6];
    for (int i = 0; i < 6; i++) lines[i] = fresh_line(bank, set);
    for (int n = 0; n < lookups; n++) begin
      send_one(lines[n < 4 ? n : random_below(6)], 3'(random_below(8)));
      wait_idle(2000, "victim order");
    end
  endtask

  // every set of every bank: one lookup per bank in each quad, each in its own set, the cache idle in between
  task automatic victim_sweep(int rounds);
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    int set;
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < SETS; t++) begin
        for (int i = 0; i < 6; i++) sweep[b][t][i] = fresh_line(b, t);
      end
    end
    for (int r = 0; r < rounds; r++) begin
      for (int t = 0; t < SETS; t++) begin
        for (int b = 0; b < BANKS; b++) begin
          set = (t + 5 * b) % SETS;
          lines[b] = sweep[b][set][r < 4 ? r : random_below(6)];
          chunks[b] = 3'(random_below(8));
        end
        send(4'b1111, lines, chunks);
        wait_drained(2000, "victim sweep", CONTRACT_EVENT_DELAY);
      end
    end
  endtask

  task automatic invalidate_idle();
    logic [31:0] value;
    int polls;
    axi_write(ADDR_CTRL, CTRL_ENABLE | CTRL_INVALIDATE, 4'b0001, RESP_OKAY);
    polls = 0;
    do begin
      axi_read(ADDR_CTRL, value, RESP_OKAY);
      polls++;
    end while (value[1] && polls < 200);
    if (value[1]) fail("CTRL.INVALIDATE still reads 1 with the cache idle");
    new_epoch();
  endtask

  // O1: after a reset, lookups one to four cycles behind a miss at the bank's input, of the same
  // line and of a line with the same tag in another set, with every fill held back
  task automatic directed_tag_write();
    logic [SLOTS-1:0][LINE_W-1:0] first;
    logic [SLOTS-1:0][LINE_W-1:0] same_tag;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    logic [QTAG_W-1:0] first_tag;
    string where;
    named_start("O1 lookups next to a tag write");
    set_l2(25, 1, 0, 0, 2);
    u_l2.beat_delay_min = 20;
    for (int gap = 1; gap <= 4; gap++) begin
      where = $sformatf("O1 lookups %0d cycles behind a miss", gap);
      for (int b = 0; b < BANKS; b++) begin
        first[b] = fresh_line(b, (5 + 7 * gap + 3 * b) % SETS);
        same_tag[b] = make_line(b, (line_set(first[b]) + 4) % SETS, first[b][40:7]);
        chunks[b] = 3'(random_below(8));
      end
      first_tag = next_tag;
      u_au.push_after_reset(junk_quad(4'b1111, first, chunks));
      for (int q = 1; q < gap; q++) u_au.push_after_reset(junk_quad(4'b0000, '0, '0));
      // banks 0 and 2 see the same line first, banks 1 and 3 the other set first
      u_au.push_after_reset(junk_quad(4'b1111, {same_tag[3], first[2], same_tag[1], first[0]}, chunks));
      u_au.push_after_reset(junk_quad(4'b1111, {first[3], same_tag[2], first[1], same_tag[0]}, chunks));
      core_reset(2);
      wait_idle(2000, where);
      expect_no_gap(first_tag, QTAG_W'(next_tag - 1), where);
      for (int b = 0; b < BANKS; b++) begin
        expect_requests(where, first[b], 0, 1);
        expect_requests(where, same_tag[b], 0, 1);
        if (request_way(first[b], 0) != 0 || request_way(same_tag[b], 0) != 0) begin
          fail($sformatf("%s: bank %0d allocated ways %0d and %0d after a reset, expected way 0 in both sets", where, b,
                         request_way(first[b], 0), request_way(same_tag[b], 0)));
        end
      end
      for (int k = 0; k < COUNTERS; k++) counter_base[k] = '0;
      expect_outcomes(where, 4, 8, 0);
    end
    named_end();
  endtask

  // O2: X is present and least recently used, the set's other three ways are locked by fills held
  // back, and Y evicts X one to four cycles ahead of X's own lookup, which must miss, wait for a
  // way and fetch X again
  task automatic directed_waiting_correction();
    logic [LINE_W-1:0] x;
    logic [LINE_W-1:0] y;
    logic [SLOTS-1:0][LINE_W-1:0] locking;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    logic [2:0] chunk_x;
    logic [2:0] chunk_y;
    logic [QTAG_W-1:0] first_tag;
    int log_start;
    int first_way;
    int set;
    longint stalled;
    string where;
    named_start("O2 waiting lookup keeps its tag correction");
    for (int form = 0; form <= 4; form++) begin
      for (int b = 0; b < BANKS; b++) begin
        where = form == 0 ? $sformatf("O2 bank %0d, Y and X in one quad", b)
                          : $sformatf("O2 bank %0d, X %0d cycles behind Y", b, form);
        set = (11 * form + 7 * b + 1) % SETS;
        x = fresh_line(b, set);
        y = fresh_line(b, set);
        locking = '0;
        for (int i = 0; i < 3; i++) locking[i] = fresh_line(b, set);
        random_chunks(chunks);
        chunk_x = 3'(random_below(8));
        chunk_y = 3'(random_below(8));

        // X alone, then the cache idle
        set_l2(3, 1, 0, 0, 2);
        send_one(x, chunk_x);
        wait_idle(2000, where);
        first_way = request_way(x, 0);
        snapshot_counters();
        log_start = u_ref.request_log.size();

        // three ways locked for 30 cycles or more, then Y and X
        set_l2(40, 1, 0, 0, 4);
        u_l2.beat_delay_min = 30;
        first_tag = next_tag;
        send(4'b0111, locking, chunks);
        if (form == 0) begin
          send(4'b0011, {82'b0, x, y}, {6'b0, chunk_x, chunk_y});
        end else begin
          send_one(y, chunk_y);
          send_empty(form - 1);
          send_one(x, chunk_x);
        end
        wait_idle(4000, where);

        expect_no_gap(first_tag, QTAG_W'(next_tag - 1), where);
        expect_requests(where, y, log_start, 1);
        expect_requests(where, x, log_start, 1);
        if (request_way(y, log_start) != first_way) begin
          fail($sformatf("%s: Y took way %0d, expected X's way %0d, the only one unlocked", where, request_way(y, log_start), first_way));
        end
        expect_outcomes(where, 0, 5, 0);
        counter_rise(CNT_STALL_LOCK, stalled);
        if (stalled == 0) fail($sformatf("%s: X never waited for a way", where));
      end
    end
    named_end();
  endtask

  // H: a lookup waits in B2 for a way for 30 cycles or more while lookups reach the bank in each of
  // the next cycles, hits on the locked lines and misses in another set; the fifth line takes the
  // first line's way, so the hits name the other three
  task automatic directed_hold_stage();
    logic [SLOTS-1:0][LINE_W-1:0] locking;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    logic [LINE_W-1:0] z;
    logic [LINE_W-1:0] others [3];
    logic [QTAG_W-1:0] first_tag;
    int log_start;
    int set;
    longint stalled;
    string where;
    named_start("H lookups arriving behind a waiting lookup");
    for (int b = 0; b < BANKS; b++) begin
      where = $sformatf("H bank %0d", b);
      set = (3 + 9 * b) % SETS;
      for (int i = 0; i < SLOTS; i++) locking[i] = fresh_line(b, set);
      z = fresh_line(b, set);
      for (int i = 0; i < 3; i++) others[i] = fresh_line(b, (set + 16) % SETS);
      random_chunks(chunks);
      set_l2(45, 1, 0, 0, 4);
      u_l2.beat_delay_min = 30;
      snapshot_counters();
      log_start = u_ref.request_log.size();

      // the quad that locks the set, and room for the lookup credits to come back
      first_tag = next_tag;
      send(4'b1111, locking, chunks);
      send_empty(6);
      send(4'b0011, {82'b0, locking[1], z}, {6'b0, chunks[1], 3'(random_below(8))});
      send_one(others[0], 3'(random_below(8)));
      send_one(locking[2], chunks[2]);
      send_one(others[1], 3'(random_below(8)));
      send_one(locking[3], chunks[3]);
      send_one(others[2], 3'(random_below(8)));
      wait_idle(4000, where);

      expect_no_gap(first_tag, QTAG_W'(next_tag - 1), where);
      expect_requests(where, z, log_start, 1);
      for (int i = 0; i < SLOTS; i++) expect_requests(where, locking[i], log_start, 1);
      expect_outcomes(where, 3, 8, 0);
      counter_rise(CNT_STALL_LOCK, stalled);
      if (stalled < 20) fail($sformatf("%s: the fifth line waited %0d cycles, at least 20 intended", where, stalled));
    end
    named_end();
  endtask

  // quads for a full window, with no lookup in one bank
  function automatic void send_filler(int bank, int count);
    for (int q = 0; q < count; q++) begin
      if (q % 4 == 3) send_one(hot_line((bank + 1 + (q / 4) % 3) % BANKS), 3'(random_below(8)));
      else send_empty(1);
    end
  endfunction

  // a quad that misses enters a full window while the head advances every cycle, and its set's
  // other ways are taken at once, so a lock cleared too early would give its way to a fifth line
  // while its fill is in flight
  task automatic directed_head_race();
    logic [LINE_W-1:0] x;
    logic [LINE_W-1:0] fifth;
    logic [SLOTS-1:0][LINE_W-1:0] others;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    logic [QTAG_W-1:0] miss_tag;
    int log_start;
    int bank;
    int set;
    int fill_id;
    int beats;
    longint stalled;
    string where;
    named_start("lookup into a full window ahead of the head broadcast");
    for (int trial = 0; trial < 8; trial++) begin
      bank = trial % BANKS;
      set = (2 + 5 * trial) % SETS;
      where = $sformatf("full window, bank %0d set %0d", bank, set);
      x = fresh_line(bank, set);
      fifth = fresh_line(bank, set);
      others = '0;
      for (int i = 0; i < 3; i++) others[i] = fresh_line(bank, set);
      random_chunks(chunks);
      set_l2(25, 1, 0, 0, 2);
      u_l2.beat_delay_min = 20;
      set_filter(100, 0, 0);
      snapshot_counters();
      log_start = u_ref.request_log.size();

      // the window fills while the filter is stopped
      u_flt.force_low = 1;
      send_filler(bank, 72 + trial);
      repeat (300) @(posedge clk);
      miss_tag = next_tag;
      send_one(x, chunks[3]);
      send(4'b0111, others, chunks);
      send_one(fifth, 3'(random_below(8)));
      send_filler(bank, 8);
      u_flt.force_low = 0;
      wait_idle(4000, where);

      if (u_ref.ahead_of[miss_tag] < CONTRACT_WINDOW) begin
        fail($sformatf("bench error: %s: %0d quads ahead of the missing quad, a full window intended", where, u_ref.ahead_of[miss_tag]));
      end
      expect_requests(where, x, log_start, 1);
      expect_requests(where, fifth, log_start, 1);
      if (request_cycle(fifth, log_start) <= longint'(u_ref.return_cycle_of[miss_tag])) begin
        fail($sformatf("%s: fifth line requested at cycle %0d, before the quad that missed was returned at %0d", where,
                       request_cycle(fifth, log_start), u_ref.return_cycle_of[miss_tag]));
      end
      others[3] = x;
      foreach (others[i]) begin
        if (request_way(others[i], log_start) != request_way(fifth, log_start)) continue;
        fill_id = int'({2'(bank), 5'(set), 2'(request_way(fifth, log_start))});
        beats = u_l2.beats_between(fill_id, request_cycle(others[i], log_start), request_cycle(fifth, log_start));
        if (beats != (sectored ? 1 : SECTORS)) begin
          fail($sformatf("%s: fifth line given the way of line %011h at cycle %0d, after %0d of its beats", where,
                         others[i], request_cycle(fifth, log_start), beats));
        end
      end
      counter_rise(CNT_STALL_LOCK, stalled);
      if (stalled == 0) fail($sformatf("%s: the fifth line never waited for a way", where));
    end
    named_end();
  endtask

  // directed cases: slots meeting in one bank, set or line, victim order, locked sets, idle-set aliasing
  task automatic run_directed();
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] set_lines [8];
    logic [SLOTS-1:0][LINE_W-1:0] reset_lines [BANKS];
    logic [47:0] count;
    int order [SLOTS];
    int distances[$];
    min_transfers = 1500;
    start_run();
    set_filter(100, 0, 0);
    set_l2(3, 1, 0, 0, 2);

    // L3: four lines of one set in the first cycle after a reset, in every bank
    named_start("L3 four lines of one set after a reset, every bank");
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) reset_lines[b][s] = fresh_line(b, 3 + 8 * b);
      random_chunks(chunks);
      u_au.push_after_reset(next_quad(4'b1111, reset_lines[b], chunks));
    end
    core_reset(2);
    wait_idle(2000, "four lines in one set after reset");
    if (u_ref.request_log.size() != BANKS * WAYS) begin
      fail($sformatf("four misses in one set of each bank after reset made %0d requests, expected %0d",
                     u_ref.request_log.size(), BANKS * WAYS));
    end
    for (int b = 0; b < BANKS; b++) begin
      int slot;
      slot = 0;
      foreach (u_ref.request_log[r]) begin
        if (int'(u_ref.request_log[r][53:52]) != b) continue;
        if (slot < SLOTS && (u_ref.request_log[r][40:0] != reset_lines[b][slot] || int'(u_ref.request_log[r][46:45]) != slot)) begin
          fail($sformatf("after reset, bank %0d request %0d is line %011h way %0d, expected line %011h way %0d", b, slot,
                         u_ref.request_log[r][40:0], u_ref.request_log[r][46:45], reset_lines[b][slot], slot));
        end
        slot++;
      end
    end
    named_end();

    // L2: slots of one quad in one bank or one line, after a reset, alone and back to back
    named_start("L2 slots of one quad in one bank or one line");
    lines = reset_lines[0];
    send(4'b1111, lines, chunks);
    line = fresh_line(1, 9);
    send(4'b1111, {line, line, line, line}, {3'd5, 3'd5, 3'd5, 3'd5});
    line = fresh_line(2, 10);
    send(4'b1111, {line, line, line, line}, {3'd7, 3'd4, 3'd2, 3'd1});
    send(4'b0111, {41'b0, fresh_line(3, 1), fresh_line(3, 2), fresh_line(3, 3)}, {3'd0, 3'd1, 3'd2, 3'd3});
    send(4'b1010, {fresh_line(1, 4), 41'b0, fresh_line(1, 4), 41'b0}, {3'd6, 3'd0, 3'd6, 3'd0});
    send(4'b0000, '0, '0);
    send(4'b1001, {line, 41'b0, 41'b0, line}, {3'd7, 3'd0, 3'd0, 3'd0});
    wait_idle(4000, "slots in one bank or line");
    for (int count = 2; count <= SLOTS; count++) begin
      logic [SLOTS-1:0] valid;
      valid = 4'((1 << count) - 1);
      line = fresh_line(count - 2, 20);
      u_au.push_after_reset(next_quad(valid, {line, line, line, line}, {3'd3, 3'd3, 3'd6, 3'd0}));
      core_reset(2);
      wait_idle(2000, $sformatf("one line %0d times after reset", count));
      for (int s = 0; s < SLOTS; s++) lines[s] = fresh_line(count - 1, 21 + s);
      u_au.push_after_reset(next_quad(valid, lines, {3'd1, 3'd2, 3'd5, 3'd7}));
      core_reset(2);
      wait_idle(2000, $sformatf("%0d lines of one bank after reset", count));
      line = fresh_line(count % BANKS, 25);
      send(valid, {line, line, line, line}, {3'd6, 3'd1, 3'd6, 3'd4});
      wait_idle(2000, $sformatf("one line %0d times alone", count));
      for (int s = 0; s < SLOTS; s++) lines[s] = fresh_line((count + 1) % BANKS, 26 + s);
      send(valid, lines, {3'd0, 3'd3, 3'd4, 3'd7});
      wait_idle(2000, $sformatf("%0d lines of one bank alone", count));
    end
    named_end();

    directed_tag_write();

    // back-to-back lookups to one set while its fills are in flight
    set_l2(60, 1, 0, 0, 10);
    u_l2.beat_delay_min = 30;
    for (int i = 0; i < 4; i++) set_lines[i] = fresh_line(3, 17);
    send_one(set_lines[0], 3'd0);
    send_one(set_lines[0], 3'd7);
    send(4'b0011, {82'b0, set_lines[1], set_lines[0]}, {6'b0, 3'd2, 3'd4});
    send_one(set_lines[1], 3'd3);
    send(4'b1111, {set_lines[2], set_lines[0], set_lines[3], set_lines[2]}, {3'd1, 3'd1, 3'd5, 3'd6});
    send(4'b1111, {set_lines[3], set_lines[2], set_lines[1], set_lines[0]}, {3'd0, 3'd2, 3'd4, 3'd6});
    wait_idle(4000, "back-to-back lookups to one set");
    check_counters("slots meeting");

    // victim order from reset, across an invalidation
    set_l2(3, 1, 0, 0, 2);
    core_reset(2);
    u_ref.order_mode = 1;
    victim_order(1, 7, 16);
    victim_order(2, 30, 10);
    victim_sweep(6);
    invalidate_idle();
    victim_order(1, 7, 8);
    u_ref.order_mode = 0;
    if (u_ref.order_checked < 500 || u_ref.order_requests.size() != 0) begin
      fail($sformatf("victim order: %0d requests checked, %0d predicted requests not seen", u_ref.order_checked,
                     u_ref.order_requests.size()));
    end

    // a fifth line waits for a way of a set whose four lines are locked
    clear_counters();
    set_l2(120, 1, 0, 0, 4);
    u_l2.beat_delay_min = 80;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 5; i++) set_lines[i] = fresh_line(b, 11 + b);
      if (b % 2 == 0) begin
        send(4'b1111, {set_lines[3], set_lines[2], set_lines[1], set_lines[0]}, {3'd0, 3'd3, 3'd5, 3'd7});
      end else begin
        for (int i = 0; i < 4; i++) send_one(set_lines[i], 3'(2 * i));
      end
      send_one(set_lines[4], 3'd2);
      send(4'b0011, {82'b0, set_lines[0], set_lines[4]}, {6'b0, 3'd0, 3'd2});
    end
    wait_idle(4000, "locked set");

    // the same in every set of every bank, while the quad holding the four lines is the oldest
    set_l2(20, 1, 0, 0, 4);
    u_l2.beat_delay_min = 12;
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < SETS; t++) begin
        for (int i = 0; i < 5; i++) set_lines[i] = fresh_line(b, t);
        send(4'b1111, {set_lines[3], set_lines[2], set_lines[1], set_lines[0]}, {3'd1, 3'd2, 3'd4, 3'd6});
        send_one(set_lines[4], 3'(random_below(8)));
        wait_drained(2000, "locked sets", CONTRACT_EVENT_DELAY);
      end
    end
    read_counter(CNT_STALL_LOCK, count);
    if (count == 0) fail("STALL_LOCK is zero after a fifth line waited on a locked set");
    check_counters("locked set");

    directed_waiting_correction();
    directed_hold_stage();

    // a set left alone for 64 to 130 quads and more, then missed by the head quad
    named_start("lock aliasing, a set left alone for 64 to 130 quads");
    set_l2(3, 1, 0, 0, 2);
    build_hot(8, 1);
    warm_hot();
    wait_idle(4000, "hot lines");
    for (int n = 64; n <= 130; n++) distances.push_back(n);
    distances = {distances, 191, 192, 255, 256, 257, 300};
    for (int i = 0; i < 4; i++) set_lines[i] = fresh_line(3, 9);
    send(4'b1111, {set_lines[3], set_lines[2], set_lines[1], set_lines[0]}, {3'd0, 3'd2, 3'd4, 3'd6});
    wait_idle(2000, "idle set");
    foreach (distances[d]) begin
      for (int q = 0; q < distances[d]; q++) begin
        permutation(order);
        random_chunks(chunks);
        for (int s = 0; s < SLOTS; s++) lines[s] = hot[order[s] % 3][random_below(8)];
        while (u_au.backlog() > 8) @(posedge clk);
        send(4'b0111, lines, chunks);
      end
      wait_idle(4000, "quads elsewhere");
      if (d % 3 == 2) begin
        for (int s = 0; s < SLOTS; s++) lines[s] = fresh_line(3, 9);
        send(4'b1111, lines, {3'd1, 3'd3, 3'd5, 3'd7});
      end else begin
        send_one(fresh_line(3, 9), 3'(random_below(8)));
      end
      wait_idle(4000, $sformatf("head quad missing a set left alone for %0d quads", distances[d]));
    end
    named_end();

    directed_head_race();
    check_counters("directed");
  endtask

  // O3: two to four sectors of one missing line, in one quad and in consecutive quads, between
  // misses of other lines, with beats late, reordered and interleaved with other ids
  task automatic directed_line_sectors();
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    logic [LINE_W-1:0] together [SLOTS+1];
    logic [LINE_W-1:0] apart [SLOTS+1];
    logic [3:0] wanted [SLOTS+1];
    int order [SLOTS];
    int log_start;
    longint hits;
    longint misses;
    longint sector_misses;
    named_start("O3 one request for each sector of a missing line");
    set_l2(40, 1, 30, 300, 50);
    set_filter(100, 0, 0);
    snapshot_counters();
    log_start = u_ref.request_log.size();
    hits = 0;
    misses = 0;
    sector_misses = 0;
    for (int n = 2; n <= SLOTS; n++) begin
      together[n] = fresh_line(random_below(BANKS), random_below(SETS));
      apart[n] = fresh_line(random_below(BANKS), random_below(SETS));
      permutation(order);
      wanted[n] = 4'b0;
      for (int s = 0; s < n; s++) wanted[n][order[s]] = 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        lines[s] = together[n];
        chunks[s] = 3'(2 * order[s] + int'(random_below(2)));
      end
      send(4'((1 << n) - 1), lines, chunks);
      for (int s = 0; s < n; s++) send_one(apart[n], 3'(2 * order[s] + int'(random_below(2))));
      for (int s = 0; s < SLOTS; s++) lines[s] = fresh_line(s, random_below(SETS));
      random_chunks(chunks);
      send(4'b1111, lines, chunks);
      misses += 2 + SLOTS;
      if (sectored) sector_misses += 2 * (n - 1);
      else hits += 2 * (n - 1);
    end
    wait_idle(20000, "O3 sectors of one line");
    for (int n = 2; n <= SLOTS; n++) begin
      for (int k = 0; k < SECTORS; k++) begin
        if (sectored) begin
          expect_requests("O3 one quad", together[n], log_start, int'(wanted[n][k]), 4'b1 << k);
          expect_requests("O3 consecutive quads", apart[n], log_start, int'(wanted[n][k]), 4'b1 << k);
        end
      end
      expect_requests("O3 one quad", together[n], log_start, sectored ? n : 1);
      expect_requests("O3 consecutive quads", apart[n], log_start, sectored ? n : 1);
    end
    expect_outcomes("O3 sectors of one line", hits, misses, sector_misses);
    named_end();
  endtask

  // C1: two lookups of one absent sector one to three cycles apart at the bank's input, of a
  // missing line and of a present line, with the beats held back
  task automatic directed_sector_twice();
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] present;
    logic [SLOTS-1:0][CHUNK_W-1:0] first;
    logic [SLOTS-1:0][CHUNK_W-1:0] second;
    logic [QTAG_W-1:0] first_tag;
    logic [1:0] sector;
    int log_start;
    string where;
    named_start("C1 second lookup of an absent sector");
    set_filter(100, 0, 0);
    for (int gap = 1; gap <= 3; gap++) begin
      for (int kind = 0; kind < 2; kind++) begin
        where = $sformatf("C1 %s line, second lookup %0d cycles behind", kind == 0 ? "missing" : "present", gap);
        for (int b = 0; b < BANKS; b++) begin
          lines[b] = fresh_line(b, random_below(SETS));
          sector = 2'(random_below(SECTORS));
          present[b] = {sector + 2'd1, 1'(random_below(2))};
          first[b] = {sector, 1'(random_below(2))};
          second[b] = {sector, 1'(random_below(2))};
        end
        if (kind == 1) begin
          set_l2(3, 1, 0, 0, 2);
          send(4'b1111, lines, present);
          wait_idle(2000, where);
        end
        snapshot_counters();
        log_start = u_ref.request_log.size();
        set_l2(30, 1, 0, 0, 4);
        u_l2.beat_delay_min = 20;
        first_tag = next_tag;
        send(4'b1111, lines, first);
        send_empty(gap - 1);
        send(4'b1111, lines, second);
        wait_idle(2000, where);
        expect_no_gap(first_tag, QTAG_W'(next_tag - 1), where);
        for (int b = 0; b < BANKS; b++) begin
          expect_requests(where, lines[b], log_start, kind == 1 && !sectored ? 0 : 1);
        end
        if (kind == 0) expect_outcomes(where, 4, 4, 0);
        else if (sectored) expect_outcomes(where, 4, 0, 4);
        else expect_outcomes(where, 8, 0, 0);
      end
    end
    named_end();
  endtask

  // sectors returned late and out of order, on a set-conflict stream
  task automatic run_sector();
    int weights [6];
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    logic [LINE_W-1:0] line;
    min_transfers = 1200;
    start_run();
    build_hot(12, 1);
    build_conflict(8, 6);
    weights = '{1, 2, 3, 6, 1, 1};
    set_filter(85, 5, 40);
    set_l2(40, 1, 30, 300, 50);
    named_start("O3 C1 sectors of one line on a set-conflict stream");
    traffic(900, weights);

    // one line's sectors asked for one after another while earlier sectors are still in flight
    for (int n = 0; n < 40; n++) begin
      line = fresh_line(random_below(BANKS), random_below(SETS));
      for (int k = 0; k < 4; k++) begin
        chunks = {3'(2 * ((k + 1) % 4)), 3'(2 * k + 1), 3'(2 * k), 3'(2 * ((k + 3) % 4) + 1)};
        send(4'(random_between(1, 15)), {line, line, line, line}, chunks);
      end
    end
    traffic(300, weights);
    wait_idle(40000, "late sectors");
    named_end();

    directed_line_sectors();
    directed_sector_twice();
    check_counters("late sectors");
  endtask

  // invalidations in mid-traffic, with new L2 content afterwards
  task automatic run_invalidate();
    int weights [6];
    logic [31:0] value;
    logic [31:0] status;
    axi_result_t result;
    int polls;
    int variant;
    min_transfers = 1200;
    start_run();
    build_hot(24, 1);
    weights = '{6, 2, 2, 0, 1, 0};
    for (int round = 0; round < 8; round++) begin
      random_conditions();
      if (u_flt.ready_percent < 60) set_filter(90, 5, 20);
      traffic(random_between(150, 250), weights);
      variant = round % 4;

      if (variant == 0) begin
        // disabled and invalidated with a quad presented all the time
        while (u_au.backlog() < 4) begin
          send_random(random_kind(weights));
        end
        u_axi.write(ADDR_CTRL, CTRL_INVALIDATE, 4'b0001, result);
        if (!result.ok || result.resp != RESP_OKAY) fail("write of CTRL.INVALIDATE failed");
        for (int q = 0; q < 4; q++) send_random(random_kind(weights));
        polls = 0;
        do begin
          axi_read(ADDR_CTRL, value, RESP_OKAY);
          polls++;
        end while (value[1] && polls < 500);
        if (value[1]) fail("CTRL.INVALIDATE still reads 1 long after the write");
        if (value[0]) fail("CTRL.ENABLE reads 1 after a write of 0");
        if (u_ref.in_flight() != 0) fail($sformatf("invalidation completed with %0d quads in flight", u_ref.in_flight()));
        if (!u_l2.idle()) fail("invalidation completed with fills outstanding");
        if (last_accept_cycle > result.done_cycle) fail($sformatf("quad accepted at cycle %0d after the write of CTRL (response at %0d)", last_accept_cycle, result.done_cycle));
        repeat (40) @(posedge clk);
        if (last_accept_cycle > result.done_cycle) fail("quad accepted while CTRL.ENABLE is 0");
        new_epoch();
        axi_write(ADDR_CTRL, CTRL_ENABLE, 4'b0001, RESP_OKAY);
      end else if (variant == 1) begin
        // invalidated with quads held in the cache by the filter
        wait_backlog(4000);
        polls = 0;
        while (u_ref.in_flight() > 32 && polls < 4000) begin
          @(posedge clk);
          polls++;
        end
        u_flt.force_low = 1;
        send_random(0);
        send_random(0);
        wait_backlog(4000);
        repeat (30) @(posedge clk);
        axi_write(ADDR_CTRL, CTRL_ENABLE | CTRL_INVALIDATE, 4'b0001, RESP_OKAY);
        axi_expect(ADDR_CTRL, CTRL_ENABLE | CTRL_INVALIDATE, 32'hffff_ffff, "CTRL while quads are held");
        axi_write(ADDR_CTRL, CTRL_ENABLE | CTRL_INVALIDATE, 4'b1111, RESP_OKAY);
        axi_read(ADDR_STATUS, status, RESP_OKAY);
        if (u_ref.in_flight() == 0) fail("no quad held in the cache by the filter");
        if (status[7:0] != 8'(u_ref.in_flight()) || status[8]) fail($sformatf("STATUS reads %08h with %0d quads held", status, u_ref.in_flight()));
        u_flt.force_low = 0;
        polls = 0;
        do begin
          axi_read(ADDR_CTRL, value, RESP_OKAY);
          polls++;
        end while (value[1] && polls < 500);
        if (value[1]) fail("CTRL.INVALIDATE still reads 1 long after the filter resumed");
        if (u_ref.in_flight() != 0) fail($sformatf("invalidation completed with %0d quads in flight", u_ref.in_flight()));
        new_epoch();
      end else if (variant == 2) begin
        // disabled alone
        while (u_au.backlog() < 4) send_random(random_kind(weights));
        u_axi.write(ADDR_CTRL, 32'h0, 4'b0001, result);
        if (!result.ok || result.resp != RESP_OKAY) fail("write of CTRL failed");
        for (int q = 0; q < 4; q++) send_random(random_kind(weights));
        repeat (100) @(posedge clk);
        if (last_accept_cycle > result.done_cycle) fail($sformatf("quad accepted at cycle %0d with CTRL.ENABLE 0 since cycle %0d", last_accept_cycle, result.done_cycle));
        axi_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL after disabling");
        axi_write(ADDR_CTRL, CTRL_ENABLE, 4'b0001, RESP_OKAY);
        polls = 0;
        while (last_accept_cycle <= result.done_cycle && polls < 4000) begin
          @(posedge clk);
          polls++;
        end
        if (last_accept_cycle <= result.done_cycle) fail("no quad accepted after CTRL.ENABLE was set again");
      end else begin
        // invalidated while quads keep coming; the first one accepted afterwards finds the cache empty
        while (u_au.backlog() < 4) send_random(random_kind(weights));
        u_flt.force_low = 1;
        u_axi.write(ADDR_CTRL, CTRL_ENABLE | CTRL_INVALIDATE, 4'b0001, result);
        if (!result.ok || result.resp != RESP_OKAY) fail("write of CTRL.INVALIDATE failed");
        if (u_ref.in_flight() == 0) fail("no quad held in the cache by the filter");
        @(negedge clk);
        u_ref.invalidate_pending = 1;
        u_flt.force_low = 0;
        for (int q = 0; q < 4; q++) send_random(random_kind(weights));
        polls = 0;
        while (u_ref.invalidate_pending && polls < 4000) begin
          @(posedge clk);
          polls++;
        end
        if (u_ref.invalidate_pending) fail("no quad accepted after the invalidation");
      end
    end
    wait_idle(30000, "invalidate");
    check_counters("invalidate");
  endtask

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // registers, byte enables, errors, counter loads and tearing
  task automatic run_axi();
    int weights [6];
    logic [31:0] value;
    logic [47:0] count;
    logic [47:0] previous;
    logic [47:0] loaded;
    logic [15:0] high;
    logic [31:0] low;
    logic [3:0] strobe;
    logic [11:0] address;
    logic [11:0] unmapped [10];
    axi_result_t write_result;
    axi_result_t read_result;
    axi_result_t low_result;
    longint lower;
    longint upper;
    longint history_low;
    longint history_high;
    int delay;
    min_transfers = 800;
    start_run();

    // reset values
    axi_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff, "CTRL reset value");
    axi_expect(ADDR_STATUS, 32'h100, 32'h1ff, "STATUS reset value");
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, count);
      if (count != 48'b0) fail($sformatf("counter %0d is %0d after reset", k, count));
    end

    // addresses outside the table
    unmapped = '{12'h00c, 12'h010, 12'h0fc, 12'h160, 12'h164, 12'h1fc, 12'h200, 12'h804, 12'hffc, 12'h0f8};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, RESP_SLVERR);
      if (value != 32'b0) fail($sformatf("read of unmapped %03h returned %08h", unmapped[i], value));
      axi_write(unmapped[i], 32'hffff_ffff, 4'b1111, RESP_SLVERR);
    end
    axi_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff, "CTRL after writes to unmapped addresses");
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, count);
      if (count != 48'b0) fail($sformatf("counter %0d is %0d after writes to unmapped addresses", k, count));
    end

    // read-only registers
    axi_write(ADDR_STATUS, 32'hffff_ffff, 4'b1111, RESP_OKAY);
    axi_write(ADDR_CONFIG, 32'h0, 4'b1111, RESP_OKAY);
    axi_expect(ADDR_STATUS, 32'h100, 32'h1ff, "STATUS after a write");
    axi_expect(ADDR_CONFIG, config_value, 32'hffff_ffff, "CONFIG after a write");

    // CTRL bits and byte enables
    axi_write(ADDR_CTRL, 32'hffff_fff8, 4'b1111, RESP_OKAY);
    axi_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL after writing 0 to ENABLE and 1 to the other bits");
    axi_write(ADDR_CTRL, 32'h1, 4'b0000, RESP_OKAY);
    axi_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL after a write with no byte enabled");
    axi_write(ADDR_CTRL, 32'hffff_ff01, 4'b1110, RESP_OKAY);
    axi_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL after a write without byte 0");
    axi_write(ADDR_CTRL, 32'h0000_0001, 4'b0001, RESP_OKAY);
    axi_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff, "CTRL after setting ENABLE");

    // every counter through its two words, with byte enables on the low word
    high = 16'h0;
    for (int k = 0; k < COUNTERS; k++) begin
      logic [15:0] written;
      logic [3:0] high_strobe;
      logic [31:0] high_mask;
      written = 16'(random_below(65536));
      high_strobe = k < 2 ? 4'b1111 : 4'(random_below(16));
      high_mask = strobe_mask(high_strobe);
      high = (high & ~high_mask[15:0]) | (written & high_mask[15:0]);
      low = random_below(32'hffff_ffff);
      strobe = k < 4 ? 4'b1111 : 4'(random_between(1, 15));
      axi_write(ADDR_COUNT + 12'(8 * k + 4), {16'(random_below(65536)), written}, high_strobe, RESP_OKAY);
      axi_write(ADDR_COUNT + 12'(8 * k), low, strobe, RESP_OKAY);
      read_counter(k, count);
      if (count != {high, low & strobe_mask(strobe)}) begin
        fail($sformatf("counter %0d loaded with write holding %04h and low word %08h (strobes %04b) reads %012h", k, high,
                       low, strobe, count));
      end
    end
    counters_loaded = 1;

    // one holding register for reads and one for writes, shared by every counter
    load_counter(3, 48'h1234_0000_0001);
    load_counter(9, 48'h0abc_0000_0002);
    axi_read(ADDR_COUNT + 12'(8 * 3), value, RESP_OKAY);
    axi_expect(ADDR_COUNT + 12'(8 * 9 + 4), 32'h1234, 32'hffff_ffff, "COUNT9_HI after a read of COUNT3_LO");
    axi_write(ADDR_COUNT + 12'(8 * 5 + 4), 32'h0000_5a5a, 4'b1111, RESP_OKAY);
    axi_write(ADDR_COUNT + 12'(8 * 7), 32'h0000_0007, 4'b1111, RESP_OKAY);
    read_counter(7, count);
    if (count != 48'h5a5a_0000_0007) fail($sformatf("COUNT7 after COUNT5_HI and COUNT7_LO writes reads %012h", count));

    // CLEAR
    clear_counters();
    axi_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff, "CTRL after CLEAR");
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, count);
      if (count != 48'b0) fail($sformatf("counter %0d is %0d after CLEAR", k, count));
    end

    // a read and a write of one register at once
    for (int trial = 0; trial < 6; trial++) begin
      load_counter(11, 48'h0000_1111_0000 + 48'(trial));
      u_axi.max_delay = trial % 3;
      fork
        u_axi.write(ADDR_COUNT + 12'(8 * 11), 32'habcd_0000 + 32'(trial), 4'b1111, write_result);
        u_axi.read(ADDR_COUNT + 12'(8 * 11), read_result);
      join
      if (read_result.data != 32'h1111_0000 + 32'(trial) && read_result.data != 32'habcd_0000 + 32'(trial)) begin
        fail($sformatf("read of COUNT11_LO during its write returned %08h", read_result.data));
      end
      if (read_result.valid_cycle < write_result.addr_cycle && read_result.data != 32'h1111_0000 + 32'(trial)) begin
        fail("read answered before the write was accepted returned the new value");
      end
      axi_expect(ADDR_COUNT + 12'(8 * 11), 32'habcd_0000 + 32'(trial), 32'hffff_ffff, "COUNT11_LO after the write");
    end
    u_axi.max_delay = 2;

    // counters loaded near a carry, read under traffic
    named_start("L4 counters read across a carry under traffic");
    build_hot(16, 1);
    set_filter(100, 0, 0);
    set_l2(3, 1, 0, 0, 2);
    warm_hot();
    wait_idle(10000, "warm-up");
    weights = '{1, 0, 0, 0, 0, 0};
    traffic_stop = 0;
    fork
      background_traffic(weights);
    join_none
    repeat (50) @(posedge clk);
    for (int round = 0; round < 6; round++) begin
      int k;
      k = round % 2 == 0 ? CNT_QUADS : CNT_LOOKUPS;
      case (round)
        0, 1: loaded = 48'h0000_ffff_fff0;
        2, 3: loaded = 48'hffff_ffff_fff0;
        4: loaded = 48'h0000_ffff_ffc0;
        default: loaded = 48'h0002_ffff_ff60;
      endcase
      axi_write(ADDR_COUNT + 12'(8 * k + 4), {16'b0, loaded[47:32]}, 4'b1111, RESP_OKAY);
      u_axi.write(ADDR_COUNT + 12'(8 * k), loaded[31:0], 4'b1111, write_result);
      previous = loaded;
      for (int r = 0; r < 24; r++) begin
        u_axi.max_delay = r % 4;
        u_axi.read(ADDR_COUNT + 12'(8 * k), low_result);
        axi_read(ADDR_COUNT + 12'(8 * k + 4), value, RESP_OKAY);
        count = {value[15:0], low_result.data};
        history_low = k == CNT_QUADS ? u_ref.quads_history[low_result.addr_cycle - CONTRACT_EVENT_DELAY]
                                     : u_ref.lookups_history[low_result.addr_cycle - CONTRACT_EVENT_DELAY];
        history_high = k == CNT_QUADS ? u_ref.quads_history[write_result.data_cycle - CONTRACT_EVENT_DELAY]
                                      : u_ref.lookups_history[write_result.data_cycle - CONTRACT_EVENT_DELAY];
        lower = (k == CNT_QUADS ? u_ref.quads_history[write_result.done_cycle] : u_ref.lookups_history[write_result.done_cycle]);
        lower = history_low - lower;
        if (lower < 0) lower = 0;
        upper = (k == CNT_QUADS ? u_ref.quads_history[low_result.done_cycle] : u_ref.lookups_history[low_result.done_cycle]);
        upper = upper - history_high;
        if (48'(count - loaded) < 48'(lower) || 48'(count - loaded) > 48'(upper)) begin
          fail($sformatf("counter %0d loaded with %012h read %012h under traffic, expected %012h to %012h (torn read)", k,
                         loaded, count, loaded + 48'(lower), loaded + 48'(upper)));
        end
        if (48'(count - previous) > 48'h0000_8000_0000) fail($sformatf("counter %0d went back from %012h to %012h", k, previous, count));
        previous = count;
      end
      $display("counter %0d loaded with %012h read %012h after 24 reads", k, loaded, previous);
      if (48'(previous - loaded) < 48'd32) fail($sformatf("counter %0d moved only %0d under traffic", k, 48'(previous - loaded)));
    end
    u_axi.max_delay = 2;

    // STATUS under traffic stays within what the window allows
    for (int r = 0; r < 8; r++) begin
      axi_read(ADDR_STATUS, value, RESP_OKAY);
      if (value[7:0] > 8'(u_ref.max_in_flight + 2)) fail($sformatf("STATUS IN_FLIGHT %0d under traffic, at most %0d seen", value[7:0], u_ref.max_in_flight));
    end
    traffic_stop = 1;
    while (traffic_on) @(posedge clk);
    wait_idle(10000, "traffic under counter reads");
    named_end();

    // every counter counts on from a loaded value, across carries into its upper bits
    build_conflict(4, 6);
    for (int round = 0; round < 2; round++) begin
      logic [47:0] start_value [COUNTERS];
      logic [47:0] delta;
      logic [47:0] counts [COUNTERS];
      longint start_cycle;
      longint bound;
      start_cycle = cycle;
      for (int k = 0; k < COUNTERS; k++) begin
        start_value[k] = {16'(random_below(65536)), 32'hffff_ffff - 32'(random_below(3000))};
        load_counter(k, start_value[k]);
      end
      @(negedge clk);
      u_ref.clear_tallies();
      u_l2.clear_counts();
      u_flt.clear_counts();
      set_filter(40, 10, 60);
      set_l2(30, 1, 10, 200, 100);
      traffic(300, '{2, 2, 2, 3, 1, 2});
      wait_idle(20000, "counters counting on");
      for (int k = 0; k < COUNTERS; k++) read_counter(k, counts[k]);
      bound = 4 * (longint'(cycle) - start_cycle);
      expect_count("loaded counters", "QUADS", counts[CNT_QUADS] - start_value[CNT_QUADS], u_ref.quads);
      expect_count("loaded counters", "LOOKUPS", counts[CNT_LOOKUPS] - start_value[CNT_LOOKUPS], u_ref.lookups);
      expect_count("loaded counters", "FILL_BEATS", counts[CNT_FILL_BEATS] - start_value[CNT_FILL_BEATS], u_l2.beats_sent);
      expect_count("loaded counters", "STALL_FILTER", counts[CNT_STALL_FILTER] - start_value[CNT_STALL_FILTER], u_flt.stall_cycles);
      expect_count("loaded counters", "HITS + MISSES + SECTOR_MISSES",
                   counts[CNT_HITS] - start_value[CNT_HITS] + counts[CNT_MISSES] - start_value[CNT_MISSES]
                   + counts[CNT_SECTOR_MISSES] - start_value[CNT_SECTOR_MISSES], u_ref.lookups);
      for (int k = 0; k < COUNTERS; k++) begin
        delta = counts[k] - start_value[k];
        if (longint'(delta) > bound) fail($sformatf("counter %0d loaded with %012h reads %012h after %0d cycles", k, start_value[k], counts[k], longint'(cycle) - start_cycle));
      end
      $display("loaded counters: stalls WINDOW +%0d BANK +%0d LOCK +%0d QUEUE +%0d CREDIT +%0d FILTER +%0d",
               48'(counts[CNT_STALL_WINDOW] - start_value[CNT_STALL_WINDOW]), 48'(counts[CNT_STALL_BANK] - start_value[CNT_STALL_BANK]),
               48'(counts[CNT_STALL_LOCK] - start_value[CNT_STALL_LOCK]), 48'(counts[CNT_STALL_QUEUE] - start_value[CNT_STALL_QUEUE]),
               48'(counts[CNT_STALL_CREDIT] - start_value[CNT_STALL_CREDIT]), 48'(counts[CNT_STALL_FILTER] - start_value[CNT_STALL_FILTER]));
    end
    set_filter(100, 0, 0);
    set_l2(3, 1, 0, 0, 2);
    clear_counters();
    traffic(200, '{2, 2, 2, 0, 1, 1});
    wait_idle(10000, "traffic after CLEAR");
    check_counters("axi");
  endtask

  // core resets in mid-traffic, each against an AXI4-Lite access in a different phase
  task automatic run_reset_core();
    int weights [6];
    logic [31:0] value;
    logic [47:0] count;
    logic [15:0] holding;
    logic [15:0] expected_high;
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    axi_result_t probe;
    axi_result_t other;
    int offset;
    int length;
    bit read_probe;
    bit other_start;
    min_transfers = 600;
    start_run();
    build_hot(16, 1);
    build_conflict(4, 6);
    weights = '{3, 2, 2, 2, 1, 1};
    named_start("L1 core resets of minimum length against AXI4-Lite accesses");
    for (int i = 0; i < 20; i++) begin
      random_conditions();
      traffic(random_between(20, 120), weights);
      repeat (random_below(100)) @(posedge clk);

      // the probe: a read or a write of the holding registers, which the core reset clears
      read_probe = i % 2 == 0;
      offset = (i / 2) % 10 - 2;
      length = i % 3 == 0 ? 2 : random_between(2, 6);
      holding = 16'(random_between(1, 65535));
      if (read_probe) begin
        load_counter(CNT_STALL_WINDOW, {holding, 32'h0});
        axi_read(ADDR_COUNT + 12'(8 * CNT_STALL_WINDOW), value, RESP_OKAY);
      end

      // first quads after the release, on every slot
      for (int s = 0; s < SLOTS; s++) lines[s] = random_below(2) == 0 ? hot_line(s) : fresh_line(s, random_below(SETS));
      random_chunks(chunks);
      u_au.push_after_reset(next_quad(4'b1111, lines, chunks));
      u_au.push_after_reset(next_quad(4'b1111, {lines[0], lines[0], lines[0], lines[0]}, chunks));
      other_start = 0;
      fork
        begin
          if (offset < 0) repeat (-offset) @(posedge aclk);
          if (read_probe) u_axi.read(ADDR_COUNT + 12'(8 * CNT_STALL_WINDOW + 4), probe);
          else u_axi.write(ADDR_COUNT + 12'(8 * CNT_STALL_WINDOW + 4), {16'b0, holding}, 4'b0011, probe);
        end
        begin
          if (offset > 0) repeat (offset) @(posedge aclk);
          core_reset_assert();
          repeat (2 * length - 2) @(posedge clk);
          other_start = 1;
          core_reset_release();
        end
        // an access on the other channel, presented during the reset
        begin
          wait (other_start);
          if (read_probe) u_axi.write(ADDR_CTRL, CTRL_ENABLE, 4'b0001, other);
          else u_axi.read(ADDR_CONFIG, other);
        end
      join
      if (!probe.ok || probe.resp != RESP_OKAY) fail($sformatf("probe %0d failed across a core reset", i));
      if (!other.ok || other.resp != RESP_OKAY) fail($sformatf("access %0d during a core reset failed", i));
      if (!read_probe && other.data != config_value) fail($sformatf("CONFIG read during a core reset returned %08h", other.data));
      if (other.addr_cycle <= core_release_cycle) fail($sformatf("access accepted at cycle %0d, before the core reset ended at %0d", other.addr_cycle, core_release_cycle));

      // before the reset: the holding register was cleared; after it: performed on the reset values
      if (probe.valid_cycle <= core_release_cycle + 2) expected_high = read_probe ? holding : 16'h0;
      else expected_high = read_probe ? 16'h0 : holding;
      if (read_probe) begin
        if (probe.data[15:0] != expected_high) begin
          fail($sformatf("COUNT6_HI read with reset at offset %0d (rvalid at %0d, reset %0d to %0d) returned %04h, expected %04h",
                         offset, probe.valid_cycle, core_reset_cycle, core_release_cycle, probe.data[15:0], expected_high));
        end
      end else begin
        axi_write(ADDR_COUNT + 12'(8 * CNT_STALL_WINDOW), 32'h0, 4'b1111, RESP_OKAY);
        read_counter(CNT_STALL_WINDOW, count);
        if (count[47:32] != expected_high) begin
          fail($sformatf("COUNT6_HI write with reset at offset %0d (bvalid at %0d, reset %0d to %0d) left %04h, expected %04h",
                         offset, probe.valid_cycle, core_reset_cycle, core_release_cycle, count[47:32], expected_high));
        end
      end
      counters_loaded = 0;
      axi_expect(ADDR_CTRL, CTRL_ENABLE, 32'hffff_ffff, "CTRL after a core reset");
      traffic(random_between(20, 80), weights);
      wait_idle(30000, "after a core reset");
      check_counters($sformatf("core reset %0d", i));
    end
    named_end();
  endtask

  // AXI4-Lite resets in mid-traffic; the cache goes on
  task automatic run_reset_axi();
    int weights [6];
    logic [31:0] value;
    logic [47:0] count;
    logic [15:0] old_holding;
    logic [15:0] new_holding;
    logic [15:0] expected_high;
    axi_result_t probe;
    axi_result_t first;
    int offset;
    int length;
    bit first_start;
    bit probe_finished;
    min_transfers = 300;
    start_run();
    build_hot(16, 1);
    build_conflict(4, 6);
    weights = '{3, 2, 2, 2, 1, 1};
    set_filter(90, 5, 20);
    set_l2(16, 1, 0, 0, 12);
    traffic_stop = 0;
    fork
      background_traffic(weights);
    join_none
    named_start("D7 write completed before an AXI4-Lite reset");
    for (int i = 0; i < 24; i++) begin
      if (i % 6 == 0) random_conditions();
      repeat (random_between(20, 120)) @(posedge clk);
      old_holding = 16'(random_between(1, 65535));
      new_holding = ~old_holding;
      axi_write(ADDR_COUNT + 12'(8 * CNT_STALL_WINDOW + 4), {16'b0, old_holding}, 4'b1111, RESP_OKAY);
      offset = i % 8 - 1;
      length = i % 4 == 0 ? random_between(2, 5) : 2;
      u_axi.max_delay = i % 3;
      first_start = 0;
      probe_finished = 0;
      fork
        begin
          if (offset < 0) repeat (-offset) @(posedge aclk);
          if (i % 4 == 3) u_axi.read(ADDR_CONFIG, probe);
          else u_axi.write(ADDR_COUNT + 12'(8 * CNT_STALL_WINDOW + 4), {16'b0, new_holding}, 4'b1111, probe);
          probe_finished = 1;
        end
        begin
          if (offset > 0) repeat (offset) @(posedge aclk);
          axi_reset_assert();
          repeat (length - 1) @(posedge aclk);
          first_start = 1;
          axi_reset_release();
        end
        // a read presented in the first aclk cycle after the release
        begin
          wait (first_start);
          if (i % 4 == 3) wait (probe_finished);
          u_axi.prompt_read = 1;
          u_axi.read(ADDR_CONFIG, first);
        end
      join
      if (!first.ok || first.data != config_value) fail($sformatf("read of CONFIG in the first cycle after aresetn returned %08h", first.data));
      if (first.addr_cycle > first.start_cycle + 6) fail($sformatf("AR transfer %0d cycles after aresetn rose", first.addr_cycle - first.start_cycle));
      if (i % 4 != 3) begin
        // the write took effect exactly when both of its transfers completed before the reset
        expected_high = probe.addr_done && probe.data_done ? new_holding : old_holding;
        axi_write(ADDR_COUNT + 12'(8 * CNT_STALL_WINDOW), 32'h0, 4'b1111, RESP_OKAY);
        read_counter(CNT_STALL_WINDOW, count);
        if (count[47:32] != expected_high) begin
          fail($sformatf("write of COUNT6_HI with aresetn at offset %0d (aw %0d, w %0d, response %0d) left %04h, expected %04h",
                         offset, probe.addr_done, probe.data_done, probe.ok, count[47:32], expected_high));
        end
      end
    end
    u_axi.max_delay = 2;
    traffic_stop = 1;
    while (traffic_on) @(posedge clk);
    wait_idle(30000, "AXI4-Lite resets");
    named_end();
    check_counters("AXI4-Lite resets");
  endtask

  task automatic axi_background();
    logic [31:0] value;
    axi_result_t result;
    axi_background_on = 1;
    while (!axi_background_stop) begin
      case (random_below(3))
        0: begin
          u_axi.read(ADDR_CONFIG, result);
          if (result.ok && (result.resp != RESP_OKAY || result.data != config_value)) fail($sformatf("CONFIG read returned %08h", result.data));
          if (!result.ok) u_axi.prompt_read = 1;
        end
        1: begin
          u_axi.read(ADDR_CTRL, result);
          if (result.ok && (result.resp != RESP_OKAY || result.data != CTRL_ENABLE)) fail($sformatf("CTRL read returned %08h", result.data));
        end
        default: begin
          u_axi.write(ADDR_CTRL, CTRL_ENABLE, 4'b1111, result);
          if (result.ok && result.resp != RESP_OKAY) fail("write of CTRL failed");
          if (!result.ok) u_axi.prompt_write = 1;
        end
      endcase
    end
    axi_background_on = 0;
  endtask

  // both resets, overlapping in every order, from random traffic
  task automatic run_reset_both();
    int weights [6];
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    int pattern;
    int core_length;
    int axi_length;
    int core_start;
    int axi_start;
    min_transfers = 500;
    start_run();
    build_hot(16, 1);
    build_conflict(4, 6);
    weights = '{3, 2, 2, 2, 1, 1};
    named_start("L1 both resets in every overlap under AXI4-Lite traffic");
    for (int i = 0; i < 18; i++) begin
      random_conditions();
      traffic(random_between(20, 150), weights);
      axi_background_stop = 0;
      fork
        axi_background();
      join_none
      repeat (random_below(120)) @(posedge clk);
      pattern = i % 6;
      core_length = pattern == 0 || pattern == 5 ? 2 : random_between(2, 6);
      axi_length = pattern == 0 || pattern == 5 ? 2 : random_between(2, 6);
      case (pattern)
        0: begin core_start = 0; axi_start = 0; end
        1: begin core_start = 0; axi_start = 1; core_length = axi_length + 2; end
        2: begin axi_start = 0; core_start = 1; axi_length = core_length + 2; end
        3: begin core_start = 0; axi_start = core_length - 1; end
        4: begin axi_start = 0; core_start = axi_length - 1; end
        default: begin core_start = i % 2; axi_start = 1 - i % 2; end
      endcase
      for (int s = 0; s < SLOTS; s++) lines[s] = random_below(2) == 0 ? hot_line(s) : fresh_line(s, random_below(SETS));
      random_chunks(chunks);
      u_au.push_after_reset(next_quad(4'b1111, lines, chunks));
      fork
        begin
          repeat (core_start) @(posedge aclk);
          core_reset(core_length);
        end
        begin
          repeat (axi_start) @(posedge aclk);
          axi_reset_assert();
          repeat (axi_length - 1) @(posedge aclk);
          axi_reset_release();
        end
      join
      traffic(random_between(20, 80), weights);
      axi_background_stop = 1;
      while (axi_background_on) @(posedge clk);
      wait_idle(30000, "after both resets");
      check_counters($sformatf("both resets %0d", i));
    end
    named_end();
  endtask

  // run selection
  initial begin
    logic [63:0] seed_value;
    if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    rng_state = seed ^ 64'h7b00_0000_0000_0005;
    for (int b = 0; b < BANKS; b++) hot_count[b] = 0;
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": begin max_cycles = 12000; run_workload(); end
      "random": begin max_cycles = 40000; run_random(); end
      "limits": begin max_cycles = 40000; run_limits(); end
      "directed": begin max_cycles = 80000; run_directed(); end
      "sector": begin max_cycles = 40000; run_sector(); end
      "invalidate": begin max_cycles = 40000; run_invalidate(); end
      "axi": begin max_cycles = 40000; run_axi(); end
      "reset_core": begin max_cycles = 40000; run_reset_core(); end
      "reset_axi": begin max_cycles = 40000; run_reset_axi(); end
      "reset_both": begin max_cycles = 40000; run_reset_both(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
