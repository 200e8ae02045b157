module tl1_bank_tb;
  import tl1_pkg::*;

  localparam bit SECTORED = tl1_rev_pkg::SECTORED;
  localparam int MAX_CYCLES = 400000;
  localparam int CHUNKS = 1 << CHUNK_W;
  localparam int IDLE_SPELLS [4] = '{1, 3, 12, 80};

  typedef struct packed {
    logic [SET_W-1:0]   set;
    logic [TAG_W-1:0]   tag;
    logic [CHUNK_W-1:0] chunk;
    logic [SEQ_W-1:0]   seq;
    logic [7:0]         version;
  } lookup_t;

  typedef struct packed {
    logic [SET_W-1:0]   set;
    logic [TAG_W-1:0]   tag;
    logic [WAY_W-1:0]   way;
    logic [SECTORS-1:0] mask;
  } request_t;

  typedef struct packed {
    logic [SET_W-1:0]   set;
    logic [TAG_W-1:0]   tag;
    logic [WAY_W-1:0]   way;
    logic [1:0]         sector;
    int unsigned        due;
  } beat_t;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   lk_valid = 1'b0;
  logic [SET_W-1:0]       lk_set = '0;
  logic [TAG_W-1:0]       lk_tag = '0;
  logic [CHUNK_W-1:0]     lk_chunk = '0;
  logic [SEQ_W-1:0]       lk_seq = '0;
  logic                   lk_credit;
  logic [SEQ_W-1:0]       head_seq = '0;
  logic                   ret_valid;
  logic [CHUNK_BITS-1:0]  ret_data;
  logic                   ret_credit = 1'b0;
  logic                   req_valid;
  logic [SET_W-1:0]       req_set;
  logic [TAG_W-1:0]       req_tag;
  logic [WAY_W-1:0]       req_way;
  logic [SECTORS-1:0]     req_sector_mask;
  logic                   req_credit = 1'b0;
  logic                   fill_valid = 1'b0;
  logic [SET_W-1:0]       fill_set = '0;
  logic [WAY_W-1:0]       fill_way = '0;
  logic [1:0]             fill_sector = '0;
  logic [BEAT_BITS-1:0]   fill_data = '0;
  logic                   invalidate = 1'b0;
  logic                   ev_hit;
  logic                   ev_miss;
  logic                   ev_sector_miss;
  logic                   ev_stall_lock;
  logic                   ev_stall_queue;
  logic [3:0]             scan_out;

  tl1_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .lk_valid        (lk_valid),
    .lk_set          (lk_set),
    .lk_tag          (lk_tag),
    .lk_chunk        (lk_chunk),
    .lk_seq          (lk_seq),
    .lk_credit       (lk_credit),
    .head_seq        (head_seq),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_credit      (ret_credit),
    .req_valid       (req_valid),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_way         (req_way),
    .req_sector_mask (req_sector_mask),
    .req_credit      (req_credit),
    .fill_valid      (fill_valid),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_sector     (fill_sector),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_sector_miss  (ev_sector_miss),
    .ev_stall_lock   (ev_stall_lock),
    .ev_stall_queue  (ev_stall_queue)
  );

  always #0.588 clk = ~clk;

  // knobs of the hub and L2 models, in percent per cycle and in cycles
  int          link_percent = 100;
  int          pop_percent = 100;
  int          delay_min = 1;
  int          delay_max = 8;
  bit          head_stop = 1'b0;
  logic [6:0]  head_stop_seq = '0;
  logic [7:0]  version = '0;
  int          held_set = -1;
  int          held_sector = 0;
  bit          partners_free = 1'b0;
  bit          partners_quiet = 1'b0;

  // model state
  int unsigned cycle = 0;
  int          errors = 0;
  logic        hub_rst_q = 1'b0;
  int          lk_credits = 0;
  lookup_t     send_queue[$];
  lookup_t     expect_queue[$];
  logic [6:0]  return_fifo[$];
  request_t    request_buffer[$];
  request_t    request_log[$];
  beat_t       beats[$];
  int          due_beats[$];
  bit          outstanding[SETS][WAYS][SECTORS];
  int          quad_left[128];
  bit          quad_closed[128];
  logic [6:0]  head = '0;
  logic [6:0]  next_seq = '0;
  logic [6:0]  quad_seq = '0;
  int          lookups_sent = 0;
  int          decided = 0;
  int          returns = 0;
  int          hits = 0;
  int          misses = 0;
  int          sector_misses = 0;
  int          stall_lock_cycles = 0;
  int          stall_queue_cycles = 0;
  int          ret_fifo_peak = 0;
  int unsigned sent_cycles[$];
  int unsigned last_latency = 0;
  int unsigned first_return = 0;
  int unsigned last_return = 0;

  function automatic logic [CHUNK_BITS-1:0] content(logic [TAG_W-1:0] tag, logic [SET_W-1:0] set,
                                                     logic [CHUNK_W-1:0] chunk, logic [7:0] ver);
    logic [63:0] low;
    logic [63:0] high;
    low = ({30'b0, tag} * 64'h9E37_79B9_7F4A_7C15) ^ ({59'b0, set} << 40) ^ ({61'b0, chunk} << 57) ^ ({56'b0, ver} << 16);
    high = low * 64'hC2B2_AE3D_27D4_EB4F + 64'h1656_67B1_9E37_79F9;
    return {high, low ^ 64'h0123_4567_89AB_CDEF};
  endfunction

  function automatic int percent();
    return int'($urandom_range(99, 0));
  endfunction

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [BEAT_BITS-1:0] noise();
    for (int i = 0; i < BEAT_BITS / 32; i++) noise[32 * i +: 32] = $urandom;
  endfunction

  // hub and L2 model, acting as registers on the bank's ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    hub_rst_q <= rst_n;
    if (partners_free) begin
      // in shift mode the hub and the L2 shift with the bank, so their outputs are free
      lk_valid <= !partners_quiet && percent() < 50;
      lk_set <= SET_W'($urandom);
      lk_tag <= TAG_W'(noise());
      lk_chunk <= CHUNK_W'($urandom);
      lk_seq <= SEQ_W'($urandom);
      head_seq <= SEQ_W'($urandom);
      ret_credit <= !partners_quiet && percent() < 50;
      req_credit <= !partners_quiet && percent() < 50;
      fill_valid <= !partners_quiet && percent() < 50;
      fill_set <= SET_W'($urandom);
      fill_way <= WAY_W'($urandom);
      fill_sector <= 2'($urandom);
      fill_data <= noise();
      invalidate <= !partners_quiet && percent() < 50;
    end else if (!hub_rst_q) begin
      lk_valid <= 1'b0;
      ret_credit <= 1'b0;
      req_credit <= 1'b0;
      fill_valid <= 1'b0;
      invalidate <= 1'b0;
      head_seq <= '0;
      lk_credits = IN_FIFO_DEPTH;
    end else begin
      // lookups on credits
      if (lk_credit) begin
        lk_credits++;
        if (lk_credits > IN_FIFO_DEPTH) fail("more lookup credits than the input fifo holds");
      end
      lk_valid <= 1'b0;
      if (lk_credits > 0 && send_queue.size() > 0) begin
        lookup_t l;
        l = send_queue.pop_front();
        l.version = version;
        lk_valid <= 1'b1;
        lk_set <= l.set;
        lk_tag <= l.tag;
        lk_chunk <= l.chunk;
        lk_seq <= l.seq;
        lk_credits--;
        expect_queue.push_back(l);
        sent_cycles.push_back(cycle);
        lookups_sent++;
      end

      // returns, in lookup order
      if (ret_valid) begin
        if (expect_queue.size() == 0) begin
          fail("a return with no lookup waiting");
        end else begin
          lookup_t e;
          e = expect_queue.pop_front();
          last_latency = cycle - sent_cycles.pop_front() - 1;
          if (returns == 0) first_return = cycle;
          last_return = cycle;
          if (ret_data !== content(e.tag, e.set, e.chunk, e.version)) begin
            fail($sformatf("set %0d tag %h chunk %0d seq %0d returned wrong data", e.set, e.tag, e.chunk, e.seq));
          end
          return_fifo.push_back(e.seq);
          returns++;
          if (return_fifo.size() > ret_fifo_peak) ret_fifo_peak = return_fifo.size();
          if (return_fifo.size() > RET_FIFO_DEPTH) fail("return fifo overflow");
        end
      end

      // data stage: takes the head quad's returns, in the cycle they arrive when it can, and retires it
      ret_credit <= 1'b0;
      if (return_fifo.size() > 0 && return_fifo[0] == head && percent() < pop_percent) begin
        void'(return_fifo.pop_front());
        quad_left[head]--;
        ret_credit <= 1'b1;
      end
      if (head != next_seq && quad_closed[head] && quad_left[head] == 0 && !(head_stop && head == head_stop_seq)) begin
        head = head + 1'b1;
      end
      head_seq <= head;

      // miss requests into the link buffer
      if (req_valid) begin
        request_t r;
        r = '{set: req_set, tag: req_tag, way: req_way, mask: req_sector_mask};
        if (SECTORED ? !$onehot(req_sector_mask) : req_sector_mask != 4'b1111) begin
          fail($sformatf("sector mask %b", req_sector_mask));
        end
        for (int k = 0; k < SECTORS; k++) begin
          if (req_sector_mask[k]) begin
            if (outstanding[req_set][req_way][k]) begin
              fail($sformatf("second request for set %0d way %0d sector %0d", req_set, req_way, k));
            end
            outstanding[req_set][req_way][k] = 1'b1;
          end
        end
        request_buffer.push_back(r);
        request_log.push_back(r);
        if (request_buffer.size() > REQ_BUF_DEPTH) fail("request buffer overflow");
      end

      // link: one request a cycle to the L2, which answers each sector after its own delay
      req_credit <= 1'b0;
      if (request_buffer.size() > 0 && percent() < link_percent) begin
        request_t r;
        r = request_buffer.pop_front();
        req_credit <= 1'b1;
        for (int k = 0; k < SECTORS; k++) begin
          if (r.mask[k]) begin
            beats.push_back('{set: r.set, tag: r.tag, way: r.way, sector: 2'(k),
                              due: cycle + 32'($urandom_range(delay_max, delay_min))});
          end
        end
      end

      // at most one beat a cycle, any due beat, so beats come in any order
      fill_valid <= 1'b0;
      due_beats.delete();
      for (int i = 0; i < beats.size(); i++) begin
        if (beats[i].due <= cycle && !(int'(beats[i].set) == held_set && int'(beats[i].sector) == held_sector)) begin
          due_beats.push_back(i);
        end
      end
      if (due_beats.size() > 0) begin
        int pick;
        beat_t b;
        pick = due_beats[$urandom_range(due_beats.size() - 1, 0)];
        b = beats[pick];
        beats.delete(pick);
        fill_valid <= 1'b1;
        fill_set <= b.set;
        fill_way <= b.way;
        fill_sector <= b.sector;
        fill_data <= {content(b.tag, b.set, {b.sector, 1'b1}, version), content(b.tag, b.set, {b.sector, 1'b0}, version)};
        outstanding[b.set][b.way][b.sector] = 1'b0;
      end

      // events
      if (ev_hit) hits++;
      if (ev_miss) misses++;
      if (ev_sector_miss) sector_misses++;
      if (ev_stall_lock) stall_lock_cycles++;
      if (ev_stall_queue) stall_queue_cycles++;
      decided += int'(ev_hit) + int'(ev_miss) + int'(ev_sector_miss);
      if ((ev_stall_lock || ev_stall_queue) && decided >= lookups_sent) fail("a stall counted with no lookup waiting");
      if (ev_hit + ev_miss + ev_sector_miss > 1) fail("two lookup events in one cycle");
      if (ev_sector_miss && !SECTORED) fail("sector miss in the base revision");
    end
  end

  // test steps run on the falling edge, away from the model above
  task automatic step(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic reset_all();
    step();
    reset_now();
  endtask

  // rst_n low for four cycles from this falling edge, its minimum
  task automatic reset_now();
    rst_n = 1'b0;
    step(2);
    partners_free = 1'b0;
    send_queue.delete();
    expect_queue.delete();
    sent_cycles.delete();
    return_fifo.delete();
    request_buffer.delete();
    request_log.delete();
    beats.delete();
    foreach (outstanding[s, w, k]) outstanding[s][w][k] = 1'b0;
    foreach (quad_left[i]) quad_left[i] = 0;
    foreach (quad_closed[i]) quad_closed[i] = 1'b0;
    head = '0;
    next_seq = '0;
    lookups_sent = 0;
    decided = 0;
    returns = 0;
    hits = 0;
    misses = 0;
    sector_misses = 0;
    stall_lock_cycles = 0;
    stall_queue_cycles = 0;
    head_stop = 1'b0;
    held_set = -1;
    step(2);
    rst_n = 1'b1;
  endtask

  task automatic quad_begin();
    int guard;
    guard = 0;
    while (7'(next_seq - head) >= 7'(WINDOW_DEPTH)) begin
      step();
      guard++;
      if (guard > 20000) begin
        fail("window never drained");
        break;
      end
    end
    quad_seq = next_seq;
    quad_left[quad_seq] = 0;
    quad_closed[quad_seq] = 1'b0;
    next_seq = next_seq + 1'b1;
  endtask

  task automatic quad_add(input int set, input longint tag, input int chunk);
    lookup_t l;
    l = '{set: SET_W'(set), tag: TAG_W'(tag), chunk: CHUNK_W'(chunk), seq: quad_seq, version: '0};
    quad_left[quad_seq]++;
    send_queue.push_back(l);
  endtask

  task automatic quad_end();
    quad_closed[quad_seq] = 1'b1;
  endtask

  task automatic lookup(input int set, input longint tag, input int chunk);
    quad_begin();
    quad_add(set, tag, chunk);
    quad_end();
  endtask

  task automatic wait_idle(input string what);
    int guard;
    guard = 0;
    while (send_queue.size() > 0 || expect_queue.size() > 0 || head != next_seq || beats.size() > 0
           || request_buffer.size() > 0) begin
      step();
      guard++;
      if (guard > 50000) begin
        fail({what, ": the bank did not go idle"});
        break;
      end
    end
    step(6);
  endtask

  task automatic expect_count(input string what, input int actual, input int wanted);
    if (actual != wanted) fail($sformatf("%s: %0d, expected %0d", what, actual, wanted));
  endtask

  task automatic expect_request(input int index, input int set, input longint tag, input int way, input logic [3:0] mask);
    if (index >= request_log.size()) begin
      fail($sformatf("request %0d was not sent", index));
    end else if (request_log[index].set != SET_W'(set) || request_log[index].tag != TAG_W'(tag)
                 || request_log[index].way != WAY_W'(way) || request_log[index].mask != mask) begin
      fail($sformatf("request %0d: set %0d tag %h way %0d mask %b, expected set %0d tag %h way %0d mask %b", index,
                     request_log[index].set, request_log[index].tag, request_log[index].way, request_log[index].mask,
                     set, tag, way, mask));
    end
  endtask

  function automatic logic [3:0] line_mask(input int sector);
    return SECTORED ? 4'(1 << sector) : 4'b1111;
  endfunction

  // misses after reset take ways 0 to 3, and the lines then hit
  task automatic test_fill_and_hit();
    reset_all();
    delay_min = 3;
    delay_max = 30;
    for (int t = 0; t < WAYS; t++) lookup(5, 64'h100 + t, 2 * t);
    wait_idle("fill");
    expect_count("fill: misses", misses, 4);
    expect_count("fill: hits", hits, 0);
    expect_count("fill: requests", request_log.size(), 4);
    for (int t = 0; t < WAYS; t++) expect_request(t, 5, 64'h100 + t, t, line_mask(t));
    for (int t = 0; t < WAYS; t++) lookup(5, 64'h100 + t, 2 * t + 1);
    wait_idle("hit");
    expect_count("hit: misses", misses, 4);
    expect_count("hit: hits", hits, 4);
    expect_count("hit: requests", request_log.size(), 4);
  endtask

  // the least recently used way is replaced
  task automatic test_lru_order();
    reset_all();
    delay_min = 1;
    delay_max = 12;
    for (int t = 0; t < WAYS; t++) begin
      quad_begin();
      for (int c = 0; c < 8; c += 2) quad_add(9, 64'hA0 + t, c);
      quad_end();
    end
    wait_idle("lru fill");
    lookup(9, 64'hA0, 1);
    wait_idle("lru touch");
    lookup(9, 64'hB0, 0);
    wait_idle("lru first victim");
    lookup(9, 64'hB1, 0);
    wait_idle("lru second victim");
    lookup(9, 64'hA1, 0);
    wait_idle("lru third victim");
    lookup(9, 64'hA0, 3);
    wait_idle("lru survivor");
    expect_count("lru: requests", request_log.size(), SECTORED ? 19 : 7);
    if (SECTORED) begin
      for (int t = 0; t < WAYS; t++) begin
        for (int k = 0; k < SECTORS; k++) expect_request(4 * t + k, 9, 64'hA0 + t, t, line_mask(k));
      end
      expect_request(16, 9, 64'hB0, 1, line_mask(0));
      expect_request(17, 9, 64'hB1, 2, line_mask(0));
      expect_request(18, 9, 64'hA1, 3, line_mask(0));
    end else begin
      for (int t = 0; t < WAYS; t++) expect_request(t, 9, 64'hA0 + t, t, line_mask(0));
      expect_request(4, 9, 64'hB0, 1, line_mask(0));
      expect_request(5, 9, 64'hB1, 2, line_mask(0));
      expect_request(6, 9, 64'hA1, 3, line_mask(0));
    end
    expect_count("lru: misses", misses, 7);
    expect_count("lru: sector misses", sector_misses, SECTORED ? 12 : 0);
    expect_count("lru: hits", hits, SECTORED ? 2 : 14);
  endtask

  // hits stream at one a cycle, with the bank's own latency
  task automatic test_hit_rate();
    reset_all();
    delay_min = 1;
    delay_max = 4;
    for (int t = 0; t < WAYS; t++) begin
      quad_begin();
      for (int c = 0; c < 8; c += 2) quad_add(6, 64'hF0 + t, c);
      quad_end();
    end
    wait_idle("rate fill");
    lookup(6, 64'hF1, 3);
    wait_idle("rate latency");
    expect_count("rate: hit latency in cycles", last_latency, 7);
    returns = 0;
    for (int i = 0; i < 64; i++) lookup(6, 64'hF0 + i % WAYS, i % 8);
    wait_idle("rate");
    expect_count("rate: returns", returns, 64);
    expect_count("rate: cycles from the first return to the last", last_return - first_return, 63);
  endtask

  // a miss waits while every way is locked, and takes the way that the head releases
  task automatic test_lock_wait();
    int stalled_before;
    reset_all();
    delay_min = 1;
    delay_max = 6;
    head_stop = 1'b1;
    head_stop_seq = 7'd0;
    for (int t = 0; t < WAYS; t++) lookup(7, 64'hC0 + t, 0);
    step(60);
    expect_count("lock: misses", misses, 4);
    lookup(7, 64'hC2, 1);
    step(20);
    expect_count("lock: hit on a locked line", hits, 1);
    lookup(7, 64'hC8, 0);
    lookup(8, 64'hC9, 0);
    step(80);
    expect_count("lock: requests while locked", request_log.size(), 4);
    if (stall_lock_cycles < 70) fail($sformatf("lock: %0d stalled cycles", stall_lock_cycles));
    stalled_before = stall_lock_cycles;
    head_stop_seq = 7'd1;
    step(30);
    expect_count("lock: requests after the first release", request_log.size(), 6);
    expect_request(4, 7, 64'hC8, 0, line_mask(0));
    expect_request(5, 8, 64'hC9, 0, line_mask(0));
    lookup(7, 64'hCA, 0);
    step(40);
    expect_count("lock: requests before the second release", request_log.size(), 6);
    if (stall_lock_cycles < stalled_before + 30) fail("lock: no stall on the second wait");
    head_stop_seq = 7'd2;
    step(30);
    expect_request(6, 7, 64'hCA, 1, line_mask(0));
    head_stop = 1'b0;
    wait_idle("lock");
    expect_count("lock: requests", request_log.size(), 7);
    expect_count("lock: misses at the end", misses, 7);
  endtask

  // lines of quads far ahead of the head stay locked
  task automatic test_lock_window();
    reset_all();
    delay_min = 1;
    delay_max = 6;
    head_stop = 1'b1;
    head_stop_seq = 7'd0;
    for (int q = 0; q < 28; q++) lookup(20, 64'hD00, q % 8);
    for (int t = 0; t < WAYS; t++) lookup(13, 64'hD10 + t, 0);
    lookup(13, 64'hD20, 0);
    step(150);
    expect_count("window: requests while the head waits", request_log.size(), SECTORED ? SECTORS + WAYS : 1 + WAYS);
    if (stall_lock_cycles < 100) fail($sformatf("window: %0d stalled cycles", stall_lock_cycles));
    head_stop = 1'b0;
    wait_idle("window");
    expect_count("window: requests", request_log.size(), SECTORED ? SECTORS + WAYS + 1 : 2 + WAYS);
    expect_request(request_log.size() - 1, 13, 64'hD20, 0, line_mask(0));
  endtask

  // the L2 answers late, in any order, interleaving lines and sectors
  task automatic test_fill_order();
    reset_all();
    delay_min = 1;
    delay_max = 120;
    for (int s = 0; s < 6; s++) begin
      for (int half = 0; half < 2; half++) begin
        quad_begin();
        for (int c = 0; c < 4; c++) quad_add(s, 64'h3_0000_0000 + s, 4 * half + c);
        quad_end();
      end
    end
    for (int s = 0; s < 6; s++) begin
      quad_begin();
      for (int c = 7; c >= 0; c -= 3) quad_add(s, 64'h3_0000_0000 + s, c);
      quad_end();
    end
    wait_idle("fill order");
    expect_count("fill order: requests", request_log.size(), SECTORED ? 24 : 6);
    expect_count("fill order: lookups", hits + misses + sector_misses, 66);
  endtask

  // one sector missed back to back, with long and varied delays before the L2 answers
  task automatic test_sector_miss();
    reset_all();
    delay_min = 40;
    delay_max = 200;
    lookup(3, 64'h55, 0);
    for (int i = 0; i < 4; i++) lookup(3, 64'h55, 6 + (i % 2));
    quad_begin();
    quad_add(3, 64'h55, 4);
    quad_add(3, 64'h55, 5);
    quad_add(3, 64'h55, 4);
    quad_end();
    step(3);
    lookup(3, 64'h55, 7);
    step(7);
    lookup(3, 64'h55, 5);
    wait_idle("sector");
    if (SECTORED) begin
      expect_count("sector: requests", request_log.size(), 3);
      expect_request(0, 3, 64'h55, 0, 4'b0001);
      expect_request(1, 3, 64'h55, 0, 4'b1000);
      expect_request(2, 3, 64'h55, 0, 4'b0100);
      expect_count("sector: misses", misses, 1);
      expect_count("sector: sector misses", sector_misses, 2);
      expect_count("sector: hits", hits, 7);
    end else begin
      expect_count("sector: requests", request_log.size(), 1);
      expect_request(0, 3, 64'h55, 0, 4'b1111);
      expect_count("sector: misses", misses, 1);
      expect_count("sector: hits", hits, 9);
    end
    lookup(3, 64'h55, 2);
    wait_idle("sector present");
    expect_count("sector: requests for the last sector", request_log.size(), SECTORED ? 4 : 1);
    for (int i = 0; i < 8; i++) lookup(3, 64'h55, i);
    wait_idle("sector all present");
    expect_count("sector: requests at the end", request_log.size(), SECTORED ? 4 : 1);
  endtask

  // a miss followed closely by lookups of the same tag in other sets, and five lines cycling in one set
  task automatic test_tag_hazards();
    reset_all();
    delay_min = 20;
    delay_max = 45;
    lookup(1, 64'hEE, 0);
    lookup(2, 64'hEE, 0);
    lookup(3, 64'hEE, 0);
    lookup(1, 64'hEE, 1);
    lookup(2, 64'hEE, 1);
    wait_idle("same tag");
    expect_count("same tag: misses", misses, 3);
    expect_count("same tag: hits", hits, 2);
    for (int i = 0; i < 60; i++) begin
      quad_begin();
      quad_add(11, 64'h700 + (i % 5), 0);
      if (i % 3 == 0) quad_add(11, 64'h700 + ((i + 2) % 5), 0);
      quad_end();
    end
    wait_idle("cycling set");
  endtask

  // full miss and retire queues stall the bank
  task automatic test_queue_stall();
    reset_all();
    delay_min = 1;
    delay_max = 10;
    link_percent = 0;
    for (int i = 0; i < 40; i++) lookup(i % SETS, 64'h900 + i, 0);
    step(200);
    expect_count("queue: requests with the link stopped", request_log.size(), REQ_BUF_DEPTH);
    if (stall_queue_cycles < 100) fail("queue: the miss queue did not stall");
    link_percent = 100;
    wait_idle("miss queue");
    expect_count("queue: misses", misses, 40);
    pop_percent = 0;
    stall_queue_cycles = 0;
    ret_fifo_peak = 0;
    for (int i = 0; i < 50; i++) lookup(i % SETS, 64'h900 + i % 40, 0);
    step(200);
    if (stall_queue_cycles < 100) fail("queue: the retire queue did not stall");
    if (ret_fifo_peak != RET_FIFO_DEPTH) fail("queue: the return credits were not used up");
    pop_percent = 100;
    wait_idle("retire queue");
    expect_count("queue: lookups", hits + misses + sector_misses, 90);
  endtask

  // the retire queue and the return fifo filled exactly, with no lookup behind them
  task automatic test_queue_full_idle();
    int lookups_before;
    reset_all();
    delay_min = 1;
    delay_max = 4;
    for (int t = 0; t < WAYS; t++) lookup(17, 64'hB00 + t, 0);
    wait_idle("full queue warm-up");
    pop_percent = 0;
    lookups_before = lookups_sent;
    for (int i = 0; i < RET_FIFO_DEPTH + RETIRE_QUEUE_DEPTH; i++) lookup(17, 64'hB00 + i % WAYS, i % 2);
    step(150);
    expect_count("full queue: lookups decided", decided - lookups_before, RET_FIFO_DEPTH + RETIRE_QUEUE_DEPTH);
    expect_count("full queue: returns taken", return_fifo.size(), RET_FIFO_DEPTH);
    pop_percent = 100;
    wait_idle("full queue");
  endtask

  // a line one set bit away from a filled line still waits for its own sector
  task automatic test_fill_isolation();
    for (int b = 0; b < SET_W; b++) begin
      for (int s = 0; s < SETS; s++) begin
        int partner;
        if ((s >> b) % 2 == 1) continue;
        partner = s + (1 << b);
        reset_all();
        delay_min = 1;
        delay_max = 4;
        // misses after reset take ways 0 to 3 in turn, so each way meets each sector once
        for (int r = 0; r < WAYS * SECTORS; r++) begin
          int returns_before;
          int guard;
          longint tag;
          tag = 64'h7_0000 + 64 * (SETS * b + s) + 2 * r;
          held_set = partner;
          held_sector = r / WAYS;
          returns_before = returns;
          lookup(s, tag, 2 * held_sector);
          lookup(partner, tag + 1, 2 * held_sector);
          guard = 0;
          while (returns == returns_before && guard < 200) begin
            step();
            guard++;
          end
          step(16);
          expect_count($sformatf("isolation: returns while set %0d sector %0d is held", partner, held_sector), returns,
                       returns_before + 1);
          held_set = -1;
          wait_idle("isolation");
        end
        expect_count("isolation: misses", misses, 2 * WAYS * SECTORS);
      end
    end
  endtask

  // reads right after cycles in which the bank was idle: a line is allocated and filled, then each
  // of its chunks is looked up after an idle spell, and a new line of the set takes the next way
  task automatic test_idle_reads();
    reset_all();
    delay_min = 1;
    delay_max = 4;
    foreach (IDLE_SPELLS[k]) begin
      int     set;
      longint tag;
      int     hits_before;
      int     misses_before;
      int     sector_misses_before;
      int     requests_before;
      set = 12 + k;
      tag = 64'h5_0000 + 16 * k;
      hits_before = hits;
      misses_before = misses;
      sector_misses_before = sector_misses;
      quad_begin();
      for (int c = 0; c < CHUNKS; c += 2) quad_add(set, tag, c);
      quad_end();
      wait_idle("idle reads: fill");
      for (int c = 0; c < CHUNKS; c++) begin
        step(IDLE_SPELLS[k]);
        lookup(set, tag, c);
        step();
      end
      wait_idle("idle reads: lookups");
      expect_count($sformatf("idle reads after %0d cycles: misses", IDLE_SPELLS[k]), misses - misses_before, 1);
      expect_count($sformatf("idle reads after %0d cycles: sector misses", IDLE_SPELLS[k]),
                   sector_misses - sector_misses_before, SECTORED ? SECTORS - 1 : 0);
      expect_count($sformatf("idle reads after %0d cycles: hits", IDLE_SPELLS[k]), hits - hits_before,
                   CHUNKS + (SECTORED ? 0 : SECTORS - 1));
      requests_before = request_log.size();
      step(IDLE_SPELLS[k]);
      lookup(set, tag + 1, 3);
      wait_idle("idle reads: second line");
      expect_request(requests_before, set, tag + 1, 1, line_mask(1));
      step(IDLE_SPELLS[k]);
      lookup(set, tag + 1, 2);
      step(IDLE_SPELLS[k]);
      lookup(set, tag, 5);
      wait_idle("idle reads: both lines");
      expect_count($sformatf("idle reads after %0d cycles: misses at the end", IDLE_SPELLS[k]), misses - misses_before, 2);
      expect_count($sformatf("idle reads after %0d cycles: hits at the end", IDLE_SPELLS[k]), hits - hits_before,
                   CHUNKS + 2 + (SECTORED ? 0 : SECTORS - 1));
    end
  endtask

  // invalidation clears every line, and the L2 may then change
  task automatic test_invalidate();
    reset_all();
    delay_min = 2;
    delay_max = 20;
    for (int t = 0; t < 8; t++) lookup(t, 64'h40 + t, 1);
    wait_idle("before invalidate");
    for (int t = 0; t < 8; t++) lookup(t, 64'h40 + t, 0);
    wait_idle("hits before invalidate");
    expect_count("invalidate: hits before", hits, 8);
    @(posedge clk);
    invalidate <= 1'b1;
    @(posedge clk);
    invalidate <= 1'b0;
    version = version + 1'b1;
    step(4);
    misses = 0;
    hits = 0;
    sector_misses = 0;
    for (int t = 0; t < 8; t++) lookup(t, 64'h40 + t, 1);
    wait_idle("after invalidate");
    expect_count("invalidate: misses after", misses, 8);
    expect_count("invalidate: hits after", hits, 0);
    expect_count("invalidate: ways after", request_log[$].way, 1);
  endtask

  // a reset in mid traffic leaves no line, lock, request or order behind
  task automatic test_reset_in_traffic();
    reset_all();
    delay_min = 10;
    delay_max = 60;
    head_stop = 1'b1;
    head_stop_seq = 7'd2;
    for (int i = 0; i < 40; i++) lookup(i % 3, 64'h600 + i % 7, i % 8);
    step(45);
    if (request_log.size() == 0 || beats.size() == 0) fail("reset: no traffic in flight");
    test_fill_and_hit();
  endtask

  // quads with random slots over four sets and lines
  task automatic random_quads(input int quads);
    for (int q = 0; q < quads; q++) begin
      int slots;
      slots = int'($urandom_range(4, 0));
      quad_begin();
      for (int i = 0; i < slots; i++) quad_add(8 * int'($urandom_range(3, 0)), 64'h8_0000 + $urandom_range(6, 0), int'($urandom_range(7, 0)));
      quad_end();
    end
  endtask

  // shift mode entered in mid traffic with the partners' outputs at random or quiet, a few cycles
  // of functional mode, then the reset at its minimum length and traffic again
  task automatic test_shift();
    reset_all();
    delay_min = 10;
    delay_max = 40;
    for (int round = 0; round < 8; round++) begin
      random_quads(40);
      step(int'($urandom_range(90, 30)));
      while (beats.size() == 0 && send_queue.size() > 0) step();
      if (expect_queue.size() == 0 || beats.size() == 0) fail("shift: no lookup or beat in flight");
      partners_quiet = round % 2 == 1;
      partners_free = 1'b1;
      scan_en = 1'b1;
      step(400);
      scan_en = 1'b0;
      step(int'($urandom_range(3, 1)));
      reset_now();
      random_quads(60);
      wait_idle("after shift");
      expect_count($sformatf("shift %0d: lookups", round), hits + misses + sector_misses, lookups_sent);
      expect_count($sformatf("shift %0d: returns", round), returns, lookups_sent);
    end
  endtask

  // random quads over a few sets and lines, checked by data
  task automatic test_random(input int quads);
    reset_all();
    delay_min = 1;
    delay_max = 50;
    for (int q = 0; q < quads; q++) begin
      int slots;
      if (q % 200 == 0) begin
        link_percent = int'($urandom_range(100, 30));
        pop_percent = int'($urandom_range(100, 30));
      end
      slots = int'($urandom_range(4, 0));
      quad_begin();
      for (int i = 0; i < slots; i++) begin
        int set;
        set = int'($urandom_range(3, 0)) * 8 + int'($urandom_range(1, 0));
        quad_add(set, 64'h2_0000 + $urandom_range(6, 0), int'($urandom_range(7, 0)));
      end
      quad_end();
      if ($urandom_range(3, 0) == 0) step();
    end
    link_percent = 100;
    pop_percent = 100;
    wait_idle("random");
    expect_count("random: lookups", hits + misses + sector_misses, lookups_sent);
    expect_count("random: returns", returns, lookups_sent);
    $display("random: %0d lookups, %0d hits, %0d misses, %0d sector misses, %0d lock stalls, %0d queue stalls",
             lookups_sent, hits, misses, sector_misses, stall_lock_cycles, stall_queue_cycles);
  endtask

  initial begin
    int seed;
    string test;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "all";
    void'($urandom(seed));
    if (test == "all" || test == "fill") test_fill_and_hit();
    if (test == "all" || test == "lru") test_lru_order();
    if (test == "all" || test == "rate") test_hit_rate();
    if (test == "all" || test == "lock") test_lock_wait();
    if (test == "all" || test == "window") test_lock_window();
    if (test == "all" || test == "order") test_fill_order();
    if (test == "all" || test == "sector") test_sector_miss();
    if (test == "all" || test == "hazard") test_tag_hazards();
    if (test == "all" || test == "queue") test_queue_stall();
    if (test == "all" || test == "full") test_queue_full_idle();
    if (test == "all" || test == "isolation") test_fill_isolation();
    if (test == "all" || test == "idle") test_idle_reads();
    if (test == "all" || test == "invalidate") test_invalidate();
    if (test == "all" || test == "reset") test_reset_in_traffic();
    if (test == "all" || test == "random") test_random(3000);
    if (test == "all" || test == "shift") test_shift();
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL: watchdog");
      $fatal(1, "watchdog at cycle %0d", cycle);
    end
  end

endmodule
