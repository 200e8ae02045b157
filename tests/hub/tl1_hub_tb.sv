
module tl1_hub_tb;

  import tl1_pkg::*;
  import tl1_hub_tb_pkg::*;

  typedef struct packed {
    logic [SET_W-1:0]   set;
    logic [TAG_W-1:0]   tag;
    logic [CHUNK_W-1:0] chunk;
    logic [SEQ_W-1:0]   seq;
  } lookup_t;

  localparam int IDLE_SPELLS [4] = '{1, 3, 12, 80};

  // clock and reset
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_next = 1'b0;
  logic scan_en = 1'b0;
  logic rst_q1;
  logic rst_q2;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= rst_n_next;
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
  end

  // hub ports
  logic                        au_valid;
  logic                        au_ready;
  logic [QUAD_W-1:0]           au_quad;
  logic                        flt_valid;
  logic                        flt_ready;
  logic [SLOTS*CHUNK_BITS-1:0] flt_data;
  logic [QTAG_W-1:0]           flt_tag;
  logic [BANKS-1:0]            bk_lk_valid;
  logic [BANKS*SET_W-1:0]      bk_lk_set;
  logic [BANKS*TAG_W-1:0]      bk_lk_tag;
  logic [BANKS*CHUNK_W-1:0]    bk_lk_chunk;
  logic [BANKS*SEQ_W-1:0]      bk_lk_seq;
  logic [BANKS-1:0]            bk_lk_credit;
  logic [BANKS*SEQ_W-1:0]      bk_head_seq;
  logic [BANKS-1:0]            bk_ret_valid;
  logic [BANKS*CHUNK_BITS-1:0] bk_ret_data;
  logic [BANKS-1:0]            bk_ret_credit;
  logic [BANKS-1:0]            bk_req_valid;
  logic [BANKS*SET_W-1:0]      bk_req_set;
  logic [BANKS*TAG_W-1:0]      bk_req_tag;
  logic [BANKS*WAY_W-1:0]      bk_req_way;
  logic [BANKS*SECTORS-1:0]    bk_req_sector_mask;
  logic [BANKS-1:0]            bk_req_credit;
  logic [BANKS-1:0]            bk_fill_valid;
  logic [SET_W-1:0]            fill_w_set;
  logic [WAY_W-1:0]            fill_w_way;
  logic [1:0]                  fill_w_sector;
  logic [BEAT_BITS-1:0]        fill_w_data;
  logic [SET_W-1:0]            fill_e_set;
  logic [WAY_W-1:0]            fill_e_way;
  logic [1:0]                  fill_e_sector;
  logic [BEAT_BITS-1:0]        fill_e_data;
  logic [BANKS-1:0]            bk_invalidate;
  logic                        l2_req_valid;
  logic [63:0]                 l2_req_data;
  logic                        l2_req_credit;
  logic                        l2_fill_valid;
  logic [FILL_ID_W-1:0]        l2_fill_id;
  logic [1:0]                  l2_fill_sector;
  logic [BEAT_BITS-1:0]        l2_fill_data;
  logic                        cfg_invalidate;
  logic                        inv_done;
  logic [7:0]                  status_in_flight;
  logic                        status_idle;
  logic                        ev_stall_window;
  logic                        ev_stall_bank;
  logic                        ev_stall_credit;
  logic [5:0]                  scan_out;

  // in shift mode the partners shift with the hub, so their outputs are free, and their models
  // are held in reset
  logic                        partners_free = 1'b0;
  logic                        partners_quiet = 1'b0;
  logic                        model_rst_n;
  logic                        free_au_valid = '0;
  logic [QUAD_W-1:0]           free_au_quad = '0;
  logic [BANKS-1:0]            free_lk_credit = '0;
  logic [BANKS-1:0]            free_ret_valid = '0;
  logic [BANKS*CHUNK_BITS-1:0] free_ret_data = '0;
  logic [BANKS-1:0]            free_req_valid = '0;
  logic [BANKS*SET_W-1:0]      free_req_set = '0;
  logic [BANKS*TAG_W-1:0]      free_req_tag = '0;
  logic [BANKS*WAY_W-1:0]      free_req_way = '0;
  logic [BANKS*SECTORS-1:0]    free_req_sector_mask = '0;
  logic                        free_req_credit = '0;
  logic                        free_fill_valid = '0;
  logic [FILL_ID_W-1:0]        free_fill_id = '0;
  logic [1:0]                  free_fill_sector = '0;
  logic [BEAT_BITS-1:0]        free_fill_data = '0;
  logic                        free_invalidate = '0;

  assign model_rst_n = rst_n & ~partners_free;

  function automatic logic [BANKS*CHUNK_BITS-1:0] noise();
    for (int i = 0; i < BANKS * CHUNK_BITS / 32; i++) begin
      noise[32*i +: 32] = $urandom;
    end
  endfunction

  always @(posedge clk) begin
    if (partners_free) begin
      free_au_valid <= !partners_quiet && $urandom_range(1) == 1;
      free_au_quad <= QUAD_W'(noise());
      free_lk_credit <= partners_quiet ? '0 : BANKS'($urandom);
      free_ret_valid <= partners_quiet ? '0 : BANKS'($urandom);
      free_ret_data <= noise();
      free_req_valid <= partners_quiet ? '0 : BANKS'($urandom);
      free_req_set <= (BANKS*SET_W)'($urandom);
      free_req_tag <= (BANKS*TAG_W)'(noise());
      free_req_way <= (BANKS*WAY_W)'($urandom);
      free_req_sector_mask <= (BANKS*SECTORS)'($urandom);
      free_req_credit <= !partners_quiet && $urandom_range(1) == 1;
      free_fill_valid <= !partners_quiet && $urandom_range(1) == 1;
      free_fill_id <= FILL_ID_W'($urandom);
      free_fill_sector <= 2'($urandom);
      free_fill_data <= BEAT_BITS'(noise());
      free_invalidate <= !partners_quiet && $urandom_range(1) == 1;
    end
  end

  tl1_hub dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (6'b0),
    .scan_out           (scan_out),
    .au_valid           (au_valid),
    .au_ready           (au_ready),
    .au_quad            (au_quad),
    .flt_valid          (flt_valid),
    .flt_ready          (flt_ready),
    .flt_data           (flt_data),
    .flt_tag            (flt_tag),
    .bk_lk_valid        (bk_lk_valid),
    .bk_lk_set          (bk_lk_set),
    .bk_lk_tag          (bk_lk_tag),
    .bk_lk_chunk        (bk_lk_chunk),
    .bk_lk_seq          (bk_lk_seq),
    .bk_lk_credit       (partners_free ? free_lk_credit : bk_lk_credit),
    .bk_head_seq        (bk_head_seq),
    .bk_ret_valid       (partners_free ? free_ret_valid : bk_ret_valid),
    .bk_ret_data        (partners_free ? free_ret_data : bk_ret_data),
    .bk_ret_credit      (bk_ret_credit),
    .bk_req_valid       (partners_free ? free_req_valid : bk_req_valid),
    .bk_req_set         (partners_free ? free_req_set : bk_req_set),
    .bk_req_tag         (partners_free ? free_req_tag : bk_req_tag),
    .bk_req_way         (partners_free ? free_req_way : bk_req_way),
    .bk_req_sector_mask (partners_free ? free_req_sector_mask : bk_req_sector_mask),
    .bk_req_credit      (bk_req_credit),
    .bk_fill_valid      (bk_fill_valid),
    .fill_w_set         (fill_w_set),
    .fill_w_way         (fill_w_way),
    .fill_w_sector      (fill_w_sector),
    .fill_w_data        (fill_w_data),
    .fill_e_set         (fill_e_set),
    .fill_e_way         (fill_e_way),
    .fill_e_sector      (fill_e_sector),
    .fill_e_data        (fill_e_data),
    .bk_invalidate      (bk_invalidate),
    .l2_req_valid       (l2_req_valid),
    .l2_req_data        (l2_req_data),
    .l2_req_credit      (partners_free ? free_req_credit : l2_req_credit),
    .l2_fill_valid      (partners_free ? free_fill_valid : l2_fill_valid),
    .l2_fill_id         (partners_free ? free_fill_id : l2_fill_id),
    .l2_fill_sector     (partners_free ? free_fill_sector : l2_fill_sector),
    .l2_fill_data       (partners_free ? free_fill_data : l2_fill_data),
    .cfg_invalidate     (partners_free ? free_invalidate : cfg_invalidate),
    .inv_done           (inv_done),
    .status_in_flight   (status_in_flight),
    .status_idle        (status_idle),
    .ev_stall_window    (ev_stall_window),
    .ev_stall_bank      (ev_stall_bank),
    .ev_stall_credit    (ev_stall_credit)
  );

  // test controls
  logic hold_reads = 1'b0;
  int   tag_stall_percent = 0;
  int   read_stall_percent = 0;
  int   hit_latency = 3;
  int   filter_stall_percent = 0;
  logic hold_credits = 1'b0;
  int   fill_delay = 20;
  logic invalidate_request = 1'b0;
  logic [BANKS-1:0] bank_idle;
  int   bank_misses [BANKS];
  int   bank_errors [BANKS];
  int   l2_beats;
  int   l2_errors;
  int   errors = 0;

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tl1_hub_tb_bank #(
      .BANK (b)
    ) u_bank (
      .clk                (clk),
      .rst_n              (model_rst_n),
      .lk_valid           (bk_lk_valid[b]),
      .lk_set             (bk_lk_set[SET_W*b +: SET_W]),
      .lk_tag             (bk_lk_tag[TAG_W*b +: TAG_W]),
      .lk_chunk           (bk_lk_chunk[CHUNK_W*b +: CHUNK_W]),
      .lk_seq             (bk_lk_seq[SEQ_W*b +: SEQ_W]),
      .lk_credit          (bk_lk_credit[b]),
      .ret_valid          (bk_ret_valid[b]),
      .ret_data           (bk_ret_data[CHUNK_BITS*b +: CHUNK_BITS]),
      .ret_credit         (bk_ret_credit[b]),
      .req_valid          (bk_req_valid[b]),
      .req_set            (bk_req_set[SET_W*b +: SET_W]),
      .req_tag            (bk_req_tag[TAG_W*b +: TAG_W]),
      .req_way            (bk_req_way[WAY_W*b +: WAY_W]),
      .req_sector_mask    (bk_req_sector_mask[SECTORS*b +: SECTORS]),
      .req_credit         (bk_req_credit[b]),
      .fill_valid         (bk_fill_valid[b]),
      .fill_set           (b < 2 ? fill_w_set : fill_e_set),
      .fill_way           (b < 2 ? fill_w_way : fill_e_way),
      .fill_sector        (b < 2 ? fill_w_sector : fill_e_sector),
      .fill_data          (b < 2 ? fill_w_data : fill_e_data),
      .invalidate         (bk_invalidate[b]),
      .hold_reads         (hold_reads),
      .tag_stall_percent  (tag_stall_percent),
      .read_stall_percent (read_stall_percent),
      .hit_latency        (hit_latency),
      .idle               (bank_idle[b]),
      .misses             (bank_misses[b]),
      .errors             (bank_errors[b])
    );
  end

  // top-level stand-in: port gating and the L2 link's pipeline registers
  logic                 drive_valid;
  logic [QUAD_W-1:0]    drive_quad;
  logic                 port_au_ready;
  logic                 port_flt_valid;
  logic                 port_req_valid;
  logic [63:0]          port_req_data;
  logic                 port_req_credit;
  logic                 port_fill_valid;
  logic [FILL_ID_W-1:0] port_fill_id;
  logic [1:0]           port_fill_sector;
  logic [BEAT_BITS-1:0] port_fill_data;

  assign au_valid = partners_free ? free_au_valid : drive_valid & rst_n & ~cfg_invalidate;
  assign au_quad = partners_free ? free_au_quad : drive_quad;
  assign port_au_ready = au_ready & rst_n & ~cfg_invalidate;
  assign port_flt_valid = flt_valid & rst_n;

  always @(posedge clk) begin
    port_req_valid <= l2_req_valid & rst_n;
    port_req_data <= l2_req_data;
    l2_req_credit <= port_req_credit & rst_n;
    l2_fill_valid <= port_fill_valid & rst_n & rst_q1;
    l2_fill_id <= port_fill_id;
    l2_fill_sector <= port_fill_sector;
    l2_fill_data <= port_fill_data;
    if (!rst_n) begin
      cfg_invalidate <= 1'b0;
    end
    else if (inv_done) begin
      cfg_invalidate <= 1'b0;
    end
    else if (invalidate_request) begin
      cfg_invalidate <= 1'b1;
    end
  end

  tl1_hub_tb_l2 u_l2 (
    .clk               (clk),
    .rst_n             (model_rst_n),
    .req_valid         (port_req_valid),
    .req_data          (port_req_data),
    .req_credit        (port_req_credit),
    .fill_valid        (port_fill_valid),
    .fill_id           (port_fill_id),
    .fill_sector       (port_fill_sector),
    .fill_data         (port_fill_data),
    .hold_credits      (hold_credits),
    .max_delay         (fill_delay),
    .beats_outstanding (l2_beats),
    .errors            (l2_errors)
  );

  // address unit: presents queued quads, holding each until it is taken
  logic [QUAD_W-1:0] send_queue [$];

  always @(posedge clk) begin
    if (!rst_n_next || partners_free) begin
      drive_valid <= 1'b0;
    end
    else if (!drive_valid || port_au_ready) begin
      if (send_queue.size() != 0) begin
        drive_valid <= 1'b1;
        drive_quad <= send_queue.pop_front();
      end
      else begin
        drive_valid <= 1'b0;
      end
    end
  end

  // filter
  always @(posedge clk) begin
    flt_ready <= partners_free ? partners_quiet || $urandom_range(1) == 1 : $urandom_range(99) >= filter_stall_percent;
  end

  // scoreboard
  logic [QUAD_W-1:0] expected [$];
  lookup_t           expected_lookups [BANKS][$];
  int                accepted_count = 0;
  int                delivered_count = 0;
  int                in_flight_now = 0;
  int                in_flight_1 = 0;
  int                in_flight_2 = 0;
  int                in_flight_max = 0;
  int                lookups_seen = 0;
  int                first_lookup = 0;
  int                last_lookup = 0;
  int                stall_window_cycles = 0;
  int                stall_bank_cycles = 0;
  int                stall_credit_cycles = 0;
  int                requests_taken = 0;
  int                requests_sent = 0;
  int                invalidations = 0;
  int                busy_while_invalidating = 0;
  int                first_delivery = 0;
  int                last_delivery = 0;
  int                last_accept = 0;
  int                idle_run = 0;
  logic              record_requests = 1'b0;
  logic [1:0]        request_banks [$];
  logic              held_valid = 1'b0;
  logic [SLOTS*CHUNK_BITS-1:0] held_data;
  logic [QTAG_W-1:0] held_tag;

  // control outputs are known from the first reset on, and again from the first after shift mode
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && $isunknown({au_ready, flt_valid, bk_lk_valid, bk_head_seq, bk_ret_credit, bk_req_credit, bk_fill_valid,
                                  bk_invalidate, l2_req_valid, inv_done, status_in_flight, status_idle, ev_stall_window,
                                  ev_stall_bank, ev_stall_credit, scan_out})) begin
      $error("cycle %0d: a control output is unknown", cycle);
      errors++;
    end
    reset_seen <= (reset_seen & ~partners_free) | (rst_q1 === 1'b0);
  end

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  always @(posedge clk) begin
    if (!model_rst_n) begin
      expected.delete();
      for (int b = 0; b < BANKS; b++) begin
        expected_lookups[b].delete();
      end
      accepted_count = 0;
      in_flight_now = 0;
      in_flight_1 = 0;
      in_flight_2 = 0;
      held_valid = 1'b0;
      idle_run = 0;
      requests_taken = 0;
      requests_sent = 0;
    end
    else begin
      // outputs held at their reset values while the hub is in reset
      if (!rst_q2) begin
        if (au_ready || flt_valid || bk_lk_valid != 0 || bk_ret_credit != 0 || bk_req_credit != 0 || bk_fill_valid != 0 ||
            bk_invalidate != 0 || l2_req_valid || inv_done || status_in_flight != 0 || !status_idle || ev_stall_window ||
            ev_stall_bank || ev_stall_credit) begin
          fail("an output is active while the hub is in reset");
        end
      end

      // in-flight count, two cycles behind the ports
      if (status_in_flight != 8'(in_flight_2)) begin
        fail($sformatf("status_in_flight %0d, expected %0d", status_in_flight, in_flight_2));
      end

      // accepted quads
      if (au_valid && au_ready) begin
        expected.push_back(au_quad);
        for (int n = 0; n < SLOTS; n++) begin
          logic [SLOT_W-1:0] slot;
          slot = au_quad[SLOT_W*n +: SLOT_W];
          if (slot[SLOT_W-1]) begin
            expected_lookups[slot[CHUNK_W +: 2]].push_back('{set: slot[CHUNK_W+2 +: SET_W], tag: slot[CHUNK_W+2+SET_W +: TAG_W],
                                                            chunk: slot[CHUNK_W-1:0], seq: SEQ_W'(accepted_count)});
          end
        end
        accepted_count++;
        in_flight_now++;
        last_accept = cycle;
      end

      // lookups, in quad and slot order for each bank
      for (int b = 0; b < BANKS; b++) begin
        if (bk_lk_valid[b]) begin
          lookup_t seen;
          seen = '{set: bk_lk_set[SET_W*b +: SET_W], tag: bk_lk_tag[TAG_W*b +: TAG_W], chunk: bk_lk_chunk[CHUNK_W*b +: CHUNK_W],
                   seq: bk_lk_seq[SEQ_W*b +: SEQ_W]};
          lookups_seen++;
          if (first_lookup == 0) begin
            first_lookup = cycle;
          end
          last_lookup = cycle;
          if (expected_lookups[b].size() == 0) begin
            fail($sformatf("bank %0d: unexpected lookup", b));
          end
          else if (expected_lookups[b].pop_front() != seen) begin
            fail($sformatf("bank %0d: lookup out of order or wrong (seq %0d)", b, seen.seq));
          end
        end
      end

      // returned quads
      if (held_valid && (!port_flt_valid || flt_data != held_data || flt_tag != held_tag)) begin
        fail("flt_valid, flt_data or flt_tag changed while stalled");
      end
      held_valid = port_flt_valid && !flt_ready;
      held_data = flt_data;
      held_tag = flt_tag;
      if (port_flt_valid && flt_ready) begin
        if (expected.size() == 0) begin
          fail("unexpected quad on the filter port");
        end
        else begin
          logic [QUAD_W-1:0] quad;
          quad = expected.pop_front();
          if (flt_tag != quad[QUAD_W-1 -: QTAG_W]) begin
            fail($sformatf("quad tag %h, expected %h", flt_tag, quad[QUAD_W-1 -: QTAG_W]));
          end
          for (int n = 0; n < SLOTS; n++) begin
            logic [SLOT_W-1:0]     slot;
            logic [CHUNK_BITS-1:0] want;
            slot = quad[SLOT_W*n +: SLOT_W];
            want = slot[SLOT_W-1] ? chunk_value(slot[CHUNK_W +: LINE_W], slot[CHUNK_W-1:0]) : '0;
            if (flt_data[CHUNK_BITS*n +: CHUNK_BITS] != want) begin
              fail($sformatf("quad tag %h slot %0d: wrong data", flt_tag, n));
            end
          end
        end
        delivered_count++;
        in_flight_now--;
        if (first_delivery == 0) begin
          first_delivery = cycle;
        end
        last_delivery = cycle;
      end
      in_flight_2 = in_flight_1;
      in_flight_1 = in_flight_now;
      if (int'(status_in_flight) > in_flight_max) begin
        in_flight_max = int'(status_in_flight);
      end

      // head number, once everything has drained
      idle_run = (status_idle && expected.size() == 0) ? idle_run + 1 : 0;
      if (idle_run > 4) begin
        for (int b = 0; b < BANKS; b++) begin
          if (bk_head_seq[SEQ_W*b +: SEQ_W] != SEQ_W'(accepted_count)) begin
            fail($sformatf("bank %0d head %0d, expected %0d", b, bk_head_seq[SEQ_W*b +: SEQ_W], SEQ_W'(accepted_count)));
          end
        end
      end

      // a credit stall needs a request waiting in the link
      if (ev_stall_credit && requests_sent + int'(l2_req_valid) >= requests_taken) begin
        fail("a credit stall counted with no request waiting");
      end
      requests_taken += $countones(bk_req_valid);
      requests_sent += int'(l2_req_valid);

      // requests, fills and invalidation
      if (l2_req_valid && record_requests) begin
        request_banks.push_back(l2_req_data[53:52]);
      end
      if ($countones(bk_fill_valid) > 1) begin
        fail("one beat sent to two banks");
      end
      if (bk_invalidate != 0 || inv_done) begin
        if (bk_invalidate != '1 || !inv_done || !cfg_invalidate) begin
          fail("invalidate pulses disagree");
        end
        if (expected.size() != 0 || bank_idle != '1 || l2_beats != 0) begin
          fail("invalidated while quads or fills are in flight");
        end
        invalidations++;
      end
      if (cfg_invalidate && !status_idle) begin
        busy_while_invalidating++;
      end
      stall_window_cycles += int'(ev_stall_window);
      stall_bank_cycles += int'(ev_stall_bank);
      stall_credit_cycles += int'(ev_stall_credit);
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle - (last_delivery > last_accept ? last_delivery : last_accept) > 4000) begin
      $error("no progress for 4000 cycles");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // quads
  function automatic logic [QUAD_W-1:0] make_quad(logic [SLOT_W-1:0] slot0, logic [SLOT_W-1:0] slot1,
                                                   logic [SLOT_W-1:0] slot2, logic [SLOT_W-1:0] slot3);
    return {QTAG_W'($urandom), slot3, slot2, slot1, slot0};
  endfunction

  function automatic logic [LINE_W-1:0] hit_line(int bank, int index);
    return make_line(2'(bank), SET_W'(index), TAG_W'(34'h100 + index));
  endfunction

  function automatic logic [LINE_W-1:0] random_line(int bank);
    return make_line(2'(bank), SET_W'($urandom_range(7)), TAG_W'(34'h2000 + $urandom_range(5)));
  endfunction

  function automatic logic [QUAD_W-1:0] distinct_quad(int used);
    logic [SLOT_W-1:0] slot [SLOTS];
    int order [SLOTS];
    order = '{0, 1, 2, 3};
    order.shuffle();
    for (int n = 0; n < SLOTS; n++) begin
      slot[n] = make_slot(n < used, hit_line(order[n], $urandom_range(15)), CHUNK_W'($urandom));
    end
    return make_quad(slot[0], slot[1], slot[2], slot[3]);
  endfunction

  function automatic logic [QUAD_W-1:0] random_quad();
    logic [SLOT_W-1:0] slot [SLOTS];
    for (int n = 0; n < SLOTS; n++) begin
      slot[n] = make_slot($urandom_range(3) != 0, random_line($urandom_range(3)), CHUNK_W'($urandom));
    end
    return make_quad(slot[0], slot[1], slot[2], slot[3]);
  endfunction

  // k slots in one bank, on one line or on several
  function automatic logic [QUAD_W-1:0] one_bank_quad(int count, logic same_line);
    logic [SLOT_W-1:0] slot [SLOTS];
    logic [SLOTS-1:0]  used;
    int                bank;
    logic [LINE_W-1:0] line;
    bank = $urandom_range(3);
    line = hit_line(bank, $urandom_range(15));
    used = '0;
    while ($countones(used) < count) begin
      used[$urandom_range(3)] = 1'b1;
    end
    for (int n = 0; n < SLOTS; n++) begin
      slot[n] = make_slot(used[n], same_line ? line : hit_line(bank, $urandom_range(15)), CHUNK_W'($urandom));
    end
    return make_quad(slot[0], slot[1], slot[2], slot[3]);
  endfunction

  // scenario steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int start;
    start = cycle;
    while (send_queue.size() != 0 || drive_valid || expected.size() != 0 || bank_idle != '1 || !status_idle || idle_run < 6) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("traffic did not drain");
        return;
      end
    end
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n_next = 1'b0;
    wait_cycles(length);
    rst_n_next = 1'b1;
  endtask

  task automatic check(logic condition, string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  initial begin
    int start;
    int rate;
    int figure_latency;
    int misses_before;
    int lookups_before;
    int return_loop_rate;
    int stalls_before;
    int sent_before;

    // quads with several slots in one bank, in the first cycle after reset
    return_loop_rate = RET_FIFO_DEPTH >= 5 ? 1000 : 200 * RET_FIFO_DEPTH;
    rst_n_next = 1'b0;
    wait_cycles(6);
    for (int k = 4; k >= 2; k--) begin
      logic [LINE_W-1:0] line;
      line = hit_line(k - 2, 3);
      send_queue.push_back(make_quad(make_slot(1'b1, line, 3'd0), make_slot(1'b1, line, 3'd5),
                                     make_slot(k > 2, line, 3'd2), make_slot(k > 3, line, 3'd7)));
    end
    send_queue.push_back(make_quad('0, '0, '0, '0));
    rst_n_next = 1'b1;
    drain();
    $display("step reset-start: %0d quads returned", delivered_count);

    // several slots in one bank, hits and misses
    for (int count = 1; count <= 4; count++) begin
      repeat (40) begin
        send_queue.push_back(one_bank_quad(count, $urandom_range(1)));
      end
    end
    drain();
    $display("step one-bank: %0d quads returned", delivered_count);

    // warm every hit line, then stream distinct-bank hits
    // A return fifo entry is refilled five cycles after it is freed, so each bank returns at most
    // RET_FIFO_DEPTH chunks in five cycles.
    for (int index = 0; index < 16; index++) begin
      send_queue.push_back(make_quad(make_slot(1'b1, hit_line(0, index), 3'd0), make_slot(1'b1, hit_line(1, index), 3'd1),
                                     make_slot(1'b1, hit_line(2, index), 3'd2), make_slot(1'b1, hit_line(3, index), 3'd3)));
    end
    drain();
    for (int used = 4; used >= 3; used--) begin
      first_delivery = 0;
      repeat (1000) begin
        send_queue.push_back(distinct_quad(used));
      end
      drain();
      rate = 1000 * 1000 / (last_delivery - first_delivery + 1);
      $display("FIGURE hit_quads_per_kcycle_%0d_slots %0d", used, rate);
      check(rate >= return_loop_rate - 5, $sformatf("%0d distinct-bank hits per 1000 cycles, below %0d", rate, return_loop_rate));
    end

    // latency of one hit quad in an idle cache
    wait_cycles(10);
    first_delivery = 0;
    send_queue.push_back(distinct_quad(4));
    @(negedge clk);
    start = cycle;
    drain();
    figure_latency = first_delivery - start;
    $display("FIGURE hub_hit_latency_cycles %0d", figure_latency);

    // window filled exactly while the banks hold their data, with no quad waiting until one more comes
    hold_reads = 1'b1;
    stalls_before = stall_window_cycles;
    repeat (WINDOW_DEPTH) begin
      send_queue.push_back(distinct_quad(4));
    end
    wait_cycles(300);
    check(status_in_flight == 8'(WINDOW_DEPTH), $sformatf("window filled: %0d quads in flight", status_in_flight));
    check(stall_window_cycles == stalls_before, $sformatf("window filled: %0d window stalls with no quad waiting",
                                                          stall_window_cycles - stalls_before));
    send_queue.push_back(distinct_quad(4));
    wait_cycles(100);
    check(stall_window_cycles - stalls_before > 90, $sformatf("window filled: %0d window stalls with a quad waiting",
                                                              stall_window_cycles - stalls_before));
    hold_reads = 1'b0;
    drain();

    // window fills to 64 quads while the banks hold their data, with lookups at full rate
    hold_reads = 1'b1;
    lookups_before = lookups_seen;
    first_lookup = 0;
    repeat (80) begin
      send_queue.push_back(distinct_quad(4));
    end
    wait_cycles(300);
    check(status_in_flight == 8'd66, $sformatf("window full: %0d quads in flight, expected 66", status_in_flight));
    check(lookups_seen - lookups_before == SLOTS * WINDOW_DEPTH, $sformatf("window full: %0d lookups issued", lookups_seen - lookups_before));
    check(last_lookup - first_lookup < WINDOW_DEPTH + 2, $sformatf("window full: lookups took %0d cycles", last_lookup - first_lookup + 1));
    check(!au_ready && stall_window_cycles > 200, "window full: au_ready high or no window stall counted");
    hold_reads = 1'b0;
    drain();

    // window and output full while the filter stalls
    filter_stall_percent = 100;
    repeat (80) begin
      send_queue.push_back(distinct_quad($urandom_range(4)));
    end
    wait_cycles(300);
    check(status_in_flight == 8'd68, $sformatf("filter stalled: %0d quads in flight, expected 68", status_in_flight));
    filter_stall_percent = 0;
    drain();
    $display("step window: %0d quads returned, at most %0d in flight", delivered_count, in_flight_max);

    // filter and bank stalls under mixed traffic with misses
    filter_stall_percent = 40;
    tag_stall_percent = 20;
    read_stall_percent = 20;
    repeat (600) begin
      send_queue.push_back(random_quad());
    end
    drain();
    filter_stall_percent = 0;
    tag_stall_percent = 0;
    read_stall_percent = 0;
    check(stall_bank_cycles > 0, "no bank stall counted");
    $display("step stalls: %0d quads returned", delivered_count);

    // round robin once the L2 credits run out
    hold_credits = 1'b1;
    for (int index = 0; index < 12; index++) begin
      send_queue.push_back(make_quad(make_slot(1'b1, make_line(2'd0, SET_W'(index), 34'h3000), 3'd0),
                                     make_slot(1'b1, make_line(2'd1, SET_W'(index), 34'h3000), 3'd0),
                                     make_slot(1'b1, make_line(2'd2, SET_W'(index), 34'h3000), 3'd0),
                                     make_slot(1'b1, make_line(2'd3, SET_W'(index), 34'h3000), 3'd0)));
    end
    wait_cycles(200);
    check(stall_credit_cycles > 100, "no credit stall counted");
    record_requests = 1'b1;
    hold_credits = 1'b0;
    drain();
    record_requests = 1'b0;
    check(request_banks.size() == 32, $sformatf("%0d requests after the credits returned", request_banks.size()));
    for (int k = 1; k < 16 && k < request_banks.size(); k++) begin
      check(request_banks[k] == request_banks[k-1] + 2'd1, $sformatf("request %0d went to bank %0d after bank %0d", k, request_banks[k], request_banks[k-1]));
    end
    $display("step round-robin: %0d quads returned", delivered_count);

    // the L2 credits used up exactly, with no request left waiting
    hold_credits = 1'b1;
    stalls_before = stall_credit_cycles;
    sent_before = requests_sent;
    for (int index = 0; index < L2_REQ_CREDITS / BANKS; index++) begin
      send_queue.push_back(make_quad(make_slot(1'b1, make_line(2'd0, SET_W'(16 + index), 34'h3100), 3'd0),
                                     make_slot(1'b1, make_line(2'd1, SET_W'(16 + index), 34'h3100), 3'd0),
                                     make_slot(1'b1, make_line(2'd2, SET_W'(16 + index), 34'h3100), 3'd0),
                                     make_slot(1'b1, make_line(2'd3, SET_W'(16 + index), 34'h3100), 3'd0)));
    end
    wait_cycles(200);
    check(requests_sent - sent_before == L2_REQ_CREDITS, $sformatf("credits used up: %0d requests sent", requests_sent - sent_before));
    check(stall_credit_cycles == stalls_before, $sformatf("credits used up: %0d credit stalls with no request waiting",
                                                          stall_credit_cycles - stalls_before));
    hold_credits = 1'b0;
    drain();

    // invalidation when idle, then under traffic
    invalidate_request = 1'b1;
    @(negedge clk);
    invalidate_request = 1'b0;
    wait_cycles(8);
    check(invalidations == 1 && !cfg_invalidate, "idle invalidation did not complete");
    check(busy_while_invalidating > 0, "status_idle stayed high during the invalidation");
    repeat (100) begin
      send_queue.push_back(random_quad());
    end
    wait_cycles(40);
    invalidate_request = 1'b1;
    @(negedge clk);
    invalidate_request = 1'b0;
    wait_cycles(3);
    check(!au_ready || !au_valid, "quad accepted during invalidation");
    drain();
    check(invalidations == 2, "invalidation under traffic did not complete");
    misses_before = bank_misses[0] + bank_misses[1] + bank_misses[2] + bank_misses[3];
    for (int index = 0; index < 16; index++) begin
      send_queue.push_back(make_quad(make_slot(1'b1, hit_line(0, index), 3'd0), make_slot(1'b1, hit_line(1, index), 3'd1),
                                     make_slot(1'b1, hit_line(2, index), 3'd2), make_slot(1'b1, hit_line(3, index), 3'd3)));
    end
    drain();
    check(bank_misses[0] + bank_misses[1] + bank_misses[2] + bank_misses[3] - misses_before == 64, "lines survived the invalidation");
    $display("step invalidate: %0d quads returned", delivered_count);

    // window reads after idle spells: quads written one at a time after the window was idle, then
    // entries that wait behind a held head and are read only once the banks release their data
    foreach (IDLE_SPELLS[k]) begin
      sent_before = delivered_count;
      for (int n = 0; n < 4; n++) begin
        wait_cycles(IDLE_SPELLS[k]);
        send_queue.push_back(distinct_quad(n + 1));
        wait_cycles(1);
      end
      drain();
      check(delivered_count - sent_before == 4, $sformatf("window after %0d idle cycles: %0d quads returned",
                                                          IDLE_SPELLS[k], delivered_count - sent_before));
      hold_reads = 1'b1;
      repeat (6) begin
        send_queue.push_back(distinct_quad(4));
      end
      wait_cycles(IDLE_SPELLS[k] + 40);
      check(status_in_flight == 8'd6, $sformatf("window held for %0d cycles: %0d quads in flight", IDLE_SPELLS[k],
                                                status_in_flight));
      hold_reads = 1'b0;
      drain();
      check(delivered_count - sent_before == 10, $sformatf("window held for %0d cycles: %0d quads returned",
                                                           IDLE_SPELLS[k], delivered_count - sent_before));
    end
    $display("step window idle: %0d quads returned", delivered_count);

    // reset in mid-traffic, with a quad presented in the first cycle after it
    filter_stall_percent = 20;
    tag_stall_percent = 10;
    repeat (300) begin
      send_queue.push_back(random_quad());
    end
    wait_cycles(150);
    send_queue.delete();
    @(negedge clk);
    rst_n_next = 1'b0;
    wait_cycles(4);
    send_queue.push_back(one_bank_quad(4, 1'b1));
    rst_n_next = 1'b1;
    start = cycle;
    while (!(au_valid && au_ready)) begin
      @(negedge clk);
    end
    check(cycle - start <= 4, $sformatf("au_ready rose %0d cycles after reset", cycle - start));
    repeat (300) begin
      send_queue.push_back(random_quad());
    end
    drain();
    $display("step reset: %0d quads returned", delivered_count);

    // shift mode entered in mid traffic with the partners' outputs at random or quiet, a few
    // cycles of functional mode, then the reset at its minimum length and traffic again
    fill_delay = 40;
    for (int round = 0; round < 8; round++) begin
      repeat (40) begin
        send_queue.push_back(random_quad());
      end
      wait_cycles($urandom_range(90, 30));
      while (l2_beats == 0 && send_queue.size() != 0) begin
        @(negedge clk);
      end
      check(expected.size() != 0 && l2_beats != 0, "shift: no quad or beat in flight");
      send_queue.delete();
      partners_quiet = round % 2 == 1;
      partners_free = 1'b1;
      scan_en = 1'b1;
      wait_cycles(400);
      scan_en = 1'b0;
      wait_cycles($urandom_range(3, 1));
      rst_n_next = 1'b0;
      @(negedge clk);
      partners_free = 1'b0;
      wait_cycles(3);
      rst_n_next = 1'b1;
      sent_before = delivered_count;
      repeat (60) begin
        send_queue.push_back(random_quad());
      end
      drain();
      check(delivered_count - sent_before == 60, $sformatf("shift %0d: %0d quads returned after the reset", round,
                                                           delivered_count - sent_before));
    end
    $display("step shift: %0d quads returned", delivered_count);

    errors += l2_errors;
    for (int b = 0; b < BANKS; b++) begin
      errors += bank_errors[b];
    end
    $display("%0d quads accepted after the last reset, %0d lookups, %0d invalidations, %0d errors", accepted_count, lookups_seen, invalidations, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
