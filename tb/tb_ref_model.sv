module tb_ref_model
  import tl1_pkg::*;
  import tb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_n_plan,
  input  logic [31:0]                  cycle,
  input  logic [7:0]                   epoch,
  input  logic                         sectored,

  input  logic                         au_valid,
  input  logic                         au_ready,
  input  logic [QUAD_W-1:0]            au_quad,

  input  logic                         flt_valid,
  input  logic                         flt_ready,
  input  logic [SLOTS*CHUNK_BITS-1:0]  flt_data,
  input  logic [QTAG_W-1:0]            flt_tag,

  input  logic                         l2_req_valid,
  input  logic [63:0]                  l2_req_data
);

  // quads accepted and not yet returned, oldest first
  expected_t expected[$];

  // tallies since the last core reset or counter clear
  longint quads = 0;
  longint lookups = 0;
  longint returned = 0;
  longint requests = 0;

  // lookup outcomes, exact while no set has held more than four lines since the last invalidation
  longint predicted_hits = 0;
  longint predicted_misses = 0;
  longint predicted_sector_misses = 0;
  longint predicted_requests = 0;
  bit evicting = 0;
  bit inexact = 0;
  logic [3:0] seen_sectors [logic [LINE_W-1:0]];
  int set_lines [int];
  logic [3:0] requested_sectors [logic [LINE_W-1:0]];

  // victim order, tracked only while quads are sent one at a time with the cache idle
  bit order_mode = 0;
  logic [1:0] stack [BANKS*SETS][WAYS];
  logic [TAG_W-1:0] way_tag [BANKS*SETS][WAYS];
  logic way_valid [BANKS*SETS][WAYS];
  logic [3:0] way_sectors [BANKS*SETS][WAYS];
  logic [63:0] order_requests[$];
  longint order_checked = 0;

  // cumulative quads and lookups accepted, by cycle since the run started
  longint quads_total = 0;
  longint lookups_total = 0;
  longint quads_history[$];
  longint lookups_history[$];

  // requests since the last core reset, and an invalidation whose completion the next accepted quad proves
  logic [63:0] request_log[$];
  longint request_cycle_log[$];
  bit invalidate_pending = 0;

  // acceptance of each quad tag: its cycle, the quad, and the quads in flight ahead of it
  logic [31:0] accept_cycle_of [1 << QTAG_W];
  logic [QUAD_W-1:0] quad_of [1 << QTAG_W];
  int ahead_of [1 << QTAG_W];
  logic [31:0] return_cycle_of [1 << QTAG_W];

  longint transfers_checked = 0;
  int max_in_flight = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: reference model: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic int in_flight();
    return expected.size();
  endfunction

  function automatic void clear_tallies();
    quads = 0;
    lookups = 0;
    returned = 0;
    requests = 0;
    predicted_hits = 0;
    predicted_misses = 0;
    predicted_sector_misses = 0;
    predicted_requests = 0;
    inexact = evicting;
  endfunction

  // every line is invalid again
  function automatic void invalidated();
    seen_sectors.delete();
    set_lines.delete();
    requested_sectors.delete();
    evicting = 0;
    for (int s = 0; s < BANKS * SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        way_valid[s][w] = 1'b0;
        way_sectors[s][w] = 4'b0;
      end
    end
  endfunction

  function automatic void reset_order();
    for (int s = 0; s < BANKS * SETS; s++) begin
      for (int e = 0; e < WAYS; e++) begin
        stack[s][e] = 2'(WAYS - 1 - e);
      end
    end
  endfunction

  // since the last clear or core reset
  function automatic bit counts_exact();
    return !inexact;
  endfunction

  // lookup outcome counts, in acceptance order
  function automatic void predict_outcomes(logic [QUAD_W-1:0] quad);
    logic [LINE_W-1:0] line;
    logic [3:0] sector_bit;
    int set_key;
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_valid(quad, s)) continue;
      line = slot_line(quad, s);
      sector_bit = 4'b1 << chunk_sector(slot_chunk(quad, s));
      set_key = int'(line[6:0]);
      if (!seen_sectors.exists(line)) begin
        seen_sectors[line] = sectored ? sector_bit : 4'b1111;
        predicted_misses++;
        predicted_requests++;
        if (!set_lines.exists(set_key)) set_lines[set_key] = 0;
        set_lines[set_key]++;
        if (set_lines[set_key] > WAYS) begin
          evicting = 1;
          inexact = 1;
        end
      end else if ((seen_sectors[line] & sector_bit) == 4'b0) begin
        seen_sectors[line] |= sector_bit;
        predicted_sector_misses++;
        predicted_requests++;
      end else begin
        predicted_hits++;
      end
    end
  endfunction

  // victim choice of single lookups made with every way unlocked
  function automatic void predict_order(logic [QUAD_W-1:0] quad);
    logic [LINE_W-1:0] line;
    logic [1:0] sector;
    int set_index;
    int hit_way;
    int position;
    logic [1:0] way;
    logic [63:0] request;
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_valid(quad, s)) continue;
      line = slot_line(quad, s);
      sector = chunk_sector(slot_chunk(quad, s));
      set_index = int'(line[6:0]);
      hit_way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (way_valid[set_index][w] && way_tag[set_index][w] == line[40:7]) hit_way = w;
      end
      if (hit_way < 0) begin
        way = stack[set_index][WAYS-1];
        way_valid[set_index][way] = 1'b1;
        way_tag[set_index][way] = line[40:7];
        way_sectors[set_index][way] = sectored ? (4'b1 << sector) : 4'b1111;
        request = {10'b0, line[1:0], line[6:2], way, (sectored ? (4'b1 << sector) : 4'b1111), line};
        order_requests.push_back(request);
      end else begin
        way = 2'(hit_way);
        if (sectored && !way_sectors[set_index][way][sector]) begin
          way_sectors[set_index][way][sector] = 1'b1;
          request = {10'b0, line[1:0], line[6:2], way, 4'b1 << sector, line};
          order_requests.push_back(request);
        end
      end
      position = 0;
      for (int e = 0; e < WAYS; e++) begin
        if (stack[set_index][e] == way) position = e;
      end
      for (int e = position; e > 0; e--) begin
        stack[set_index][e] = stack[set_index][e-1];
      end
      stack[set_index][0] = way;
    end
  endfunction

  function automatic string describe_slot(logic [CHUNK_BITS-1:0] seen, expected_t entry, int slot);
    logic [LINE_W-1:0] line;
    logic [2:0] chunk;
    string note;
    line = slot_line(entry.quad, slot);
    chunk = slot_chunk(entry.quad, slot);
    note = "";
    if (seen == '0) note = ", seen data is zero";
    for (int e = 1; e <= 4; e++) begin
      if (seen == chunk_data(line, chunk, entry.epoch - 8'(e))) note = $sformatf(", seen data is epoch %0d (stale)", entry.epoch - 8'(e));
    end
    for (int c = 0; c < 8; c++) begin
      if (c != int'(chunk) && seen == chunk_data(line, 3'(c), entry.epoch)) note = $sformatf(", seen data is chunk %0d of the line", c);
    end
    for (int o = 0; o < SLOTS; o++) begin
      if (o != slot && slot_valid(entry.quad, o) && slot_line(entry.quad, o) != line
          && seen == chunk_data(slot_line(entry.quad, o), slot_chunk(entry.quad, o), entry.epoch)) begin
        note = $sformatf(", seen data is slot %0d's chunk", o);
      end
    end
    return $sformatf("slot %0d line %011h chunk %0d: expected %032h seen %032h%s", slot, line, chunk,
                     chunk_data(line, chunk, entry.epoch), seen, note);
  endfunction

  function automatic void check_transfer();
    expected_t entry;
    logic [SLOTS*CHUNK_BITS-1:0] want;
    if (expected.size() == 0) begin
      fail($sformatf("flt transfer with tag %03h but no quad is in flight", flt_tag));
      return;
    end
    entry = expected.pop_front();
    return_cycle_of[quad_tag(entry.quad)] = cycle;
    want = quad_data(entry.quad, entry.epoch);
    transfers_checked++;
    returned++;
    if (flt_tag !== quad_tag(entry.quad)) begin
      fail($sformatf("flt transfer %0d: tag %03h, expected %03h (quad accepted at cycle %0d)", transfers_checked,
                     flt_tag, quad_tag(entry.quad), entry.accept_cycle));
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (flt_data[CHUNK_BITS*s +: CHUNK_BITS] !== want[CHUNK_BITS*s +: CHUNK_BITS]) begin
        if (slot_valid(entry.quad, s)) begin
          fail($sformatf("flt transfer %0d, tag %03h, accepted at cycle %0d: %s", transfers_checked, flt_tag,
                         entry.accept_cycle, describe_slot(flt_data[CHUNK_BITS*s +: CHUNK_BITS], entry, s)));
        end else begin
          fail($sformatf("flt transfer %0d, tag %03h: invalid slot %0d is %032h, expected zero", transfers_checked,
                         flt_tag, s, flt_data[CHUNK_BITS*s +: CHUNK_BITS]));
        end
      end
    end
  endfunction

  // a request must serve a lookup still in flight
  function automatic void check_request();
    logic [LINE_W-1:0] line;
    logic [3:0] mask;
    bit wanted;
    int found;
    line = l2_req_data[40:0];
    mask = l2_req_data[44:41];
    requests++;
    request_log.push_back(l2_req_data);
    request_cycle_log.push_back(longint'(cycle));
    wanted = 0;
    foreach (expected[q]) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid(expected[q].quad, s) && slot_line(expected[q].quad, s) == line) begin
          if (!sectored || mask == (4'b1 << chunk_sector(slot_chunk(expected[q].quad, s)))) wanted = 1;
        end
      end
    end
    if (!wanted) begin
      fail($sformatf("request for line %011h mask %04b that no quad in flight needs", line, mask));
    end
    if (!evicting) begin
      if (requested_sectors.exists(line) && (requested_sectors[line] & mask) != 4'b0) begin
        fail($sformatf("second request for line %011h mask %04b although no line of its set was replaced", line, mask));
      end
      if (!requested_sectors.exists(line)) requested_sectors[line] = 4'b0;
      requested_sectors[line] |= mask;
    end
    if (order_mode) begin
      found = -1;
      foreach (order_requests[r]) begin
        if (order_requests[r] == l2_req_data) found = r;
      end
      if (found < 0) begin
        fail($sformatf("request %016h (line %011h way %0d) does not match the least recently used way; expected one of %0d",
                       l2_req_data, line, l2_req_data[46:45], order_requests.size()));
        foreach (order_requests[r]) $display("  expected request %016h way %0d", order_requests[r], order_requests[r][46:45]);
      end else begin
        order_requests.delete(found);
        order_checked++;
      end
    end
  endfunction

  initial begin
    reset_order();
    invalidated();
  end

  always @(posedge clk) begin
    expected_t entry;
    if (rst_n) begin
      if (flt_valid && flt_ready) check_transfer();
      if (au_valid && au_ready) begin
        if (invalidate_pending) begin
          if (expected.size() != 0) fail($sformatf("quad accepted during an invalidation, with %0d quads in flight", expected.size()));
          invalidated();
          invalidate_pending = 0;
        end
        accept_cycle_of[quad_tag(au_quad)] = cycle;
        quad_of[quad_tag(au_quad)] = au_quad;
        ahead_of[quad_tag(au_quad)] = expected.size();
        entry.quad = au_quad;
        entry.epoch = epoch;
        entry.accept_cycle = cycle;
        expected.push_back(entry);
        quads++;
        quads_total++;
        lookups += quad_lookups(au_quad);
        lookups_total += quad_lookups(au_quad);
        predict_outcomes(au_quad);
        if (order_mode) predict_order(au_quad);
      end
      if (l2_req_valid) check_request();
      if (expected.size() > max_in_flight) max_in_flight = expected.size();
    end
    quads_history.push_back(quads_total);
    lookups_history.push_back(lookups_total);
    if (!rst_n_plan) begin
      expected.delete();
      order_requests.delete();
      request_log.delete();
      request_cycle_log.delete();
      invalidate_pending = 0;
      invalidated();
      clear_tallies();
      reset_order();
    end
  end

endmodule
