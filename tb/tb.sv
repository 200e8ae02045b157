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

  function automatic void send(logic [SLOTS-1:0] valid, logic [SLOTS-1:0][LINE_W-1:0] lines,
                               logic [SLOTS-1:0][CHUNK_W-1:0] chunks);
    logic [QUAD_W-1:0] quad;
    quad = next_quad(valid, lines, chunks);
    // slots that are not valid carry junk
    for (int s = 0; s < SLOTS; s++) begin
      if (!valid[s]) quad[SLOT_W*s +: SLOT_W-1] = (SLOT_W-1)'({random_below(32'hffff_ffff), random_below(32'hffff_ffff)});
    end
    u_au.push(quad);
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

    // one hit quad in an idle cache
    repeat (20) @(posedge clk);
    latency_tag = next_tag;
    latency_armed = 1;
    permutation(order);
    random_chunks(chunks);
    for (int s = 0; s < SLOTS; s++) lines[s] = hot_line(order[s]);
    send(4'b1111, lines, chunks);
    wait_idle(2000, "latency quad");
    if (!latency_done) fail("the latency quad was not returned");

    $display("FIGURE hit_quads_per_kcycle %0d", rate_count);
    $display("FIGURE hit_latency_cycles %0d", latency_cycles);
    if (rate_count < 1000) fail($sformatf("%0d quads returned in 1,000 cycles of hits in distinct banks, expected 1,000", rate_count));
    if (latency_cycles > CONTRACT_LATENCY || latency_cycles < 1) begin
      fail($sformatf("hit latency %0d cycles, at most %0d allowed", latency_cycles, CONTRACT_LATENCY));
    end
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

  // directed cases: slots meeting in one bank, set or line, victim order, locked sets, idle-set aliasing
  task automatic run_directed();
    logic [SLOTS-1:0][LINE_W-1:0] lines;
    logic [SLOTS-1:0][CHUNK_W-1:0] chunks;
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] set_lines [8];
    logic [3:0] ways;
    logic [47:0] count;
    int order [SLOTS];
    int distances [12];
    min_transfers = 1500;
    start_run();
    set_filter(100, 0, 0);
    set_l2(3, 1, 0, 0, 2);

    // four lines of one set in the first cycle after a reset
    for (int s = 0; s < SLOTS; s++) lines[s] = fresh_line(0, 3);
    random_chunks(chunks);
    u_au.push_after_reset(next_quad(4'b1111, lines, chunks));
    core_reset(2);
    wait_idle(2000, "four lines in one set after reset");
    ways = 4'b0;
    foreach (u_ref.request_log[r]) ways[u_ref.request_log[r][46:45]] = 1'b1;
    if (u_ref.request_log.size() != 4 || ways != 4'b1111) begin
      fail($sformatf("four misses in one set after reset made %0d requests to ways %04b, expected one to each way",
                     u_ref.request_log.size(), ways));
    end

    // the same lines again, then slots meeting in one line or bank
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

    // one line four times in the first cycle after a reset
    line = fresh_line(2, 20);
    u_au.push_after_reset(next_quad(4'b1111, {line, line, line, line}, {3'd3, 3'd3, 3'd6, 3'd0}));
    core_reset(2);
    wait_idle(2000, "one line four times after reset");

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

    // a set left alone for more than 128 quads, then missed by the head quad
    set_l2(3, 1, 0, 0, 2);
    build_hot(8, 1);
    warm_hot();
    wait_idle(4000, "hot lines");
    distances = '{127, 128, 129, 130, 191, 192, 193, 255, 256, 257, 300, 64};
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
    check_counters("directed");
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
      "directed": begin max_cycles = 40000; run_directed(); end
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
