module tb_l2_model
  import tl1_pkg::*;
  import tb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_n_plan,
  input  logic [31:0]            cycle,
  input  logic [63:0]            seed,
  input  logic [7:0]             epoch,
  input  logic                   sectored,

  input  logic                   l2_req_valid,
  input  logic [63:0]            l2_req_data,
  output logic                   l2_req_credit,
  output logic                   l2_fill_valid,
  output logic [FILL_ID_W-1:0]   l2_fill_id,
  output logic [1:0]             l2_fill_sector,
  output logic [BEAT_BITS-1:0]   l2_fill_data
);

  localparam int IDS = 1 << FILL_ID_W;

  // delays in cycles, drawn uniformly between the bounds
  // a delay of 0 puts the beat or credit in the cycle after the request
  int beat_delay_min = 0;
  int beat_delay_max = 4;
  int late_percent = 0;
  int late_delay_max = 0;
  int credit_delay_min = 0;
  int credit_delay_max = 4;
  bit reorder = 0;
  bit interleave = 0;
  bit hold_credits = 0;
  bit hold_fills = 0;

  // credits the cache holds, as seen from here
  int cache_credits = CONTRACT_CREDITS;
  int buffered = 0;
  longint requests = 0;
  longint beats_sent = 0;
  longint requests_total = 0;
  longint beats_total = 0;
  int max_outstanding = 0;
  int errors = 0;

  // requests taken, waiting for their credit pulse
  longint credit_due[$];

  // beats to send
  int beat_id[$];
  logic [1:0] beat_sector[$];
  longint beat_due[$];

  // outstanding sectors by fill id and by line
  logic [LINE_W-1:0] id_line [IDS];
  logic [3:0] id_remaining [IDS];
  logic [3:0] line_remaining [logic [LINE_W-1:0]];
  int outstanding = 0;

  // the beat on the port in this cycle
  bit driving = 0;
  int driving_id;
  logic [1:0] driving_sector;
  longint id_served [IDS];

  // beats as the cache received them
  int beat_log_id[$];
  longint beat_log_cycle[$];

  logic [63:0] rng_state = 64'h0;
  bit rng_seeded = 0;

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] value;
    if (!rng_seeded) begin
      rng_state = seed ^ 64'h12c0_0000_0000_0003;
      rng_seeded = 1;
    end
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
    $display("BENCH FAIL: L2 model: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic bit idle();
    return outstanding == 0 && beat_id.size() == 0 && !driving;
  endfunction

  function automatic void clear_counts();
    requests = 0;
    beats_sent = 0;
  endfunction

  // beats from here on alternate between requests, oldest request first
  function automatic void start_interleave();
    for (int i = 0; i < IDS; i++) id_served[i] = -1;
    interleave = 1;
  endfunction

  function automatic int beats_between(int id, longint from, longint to);
    int count;
    count = 0;
    foreach (beat_log_id[b]) begin
      if (beat_log_id[b] == id && beat_log_cycle[b] > from && beat_log_cycle[b] < to) count++;
    end
    return count;
  endfunction

  function automatic void forget_all();
    credit_due.delete();
    beat_id.delete();
    beat_sector.delete();
    beat_due.delete();
    line_remaining.delete();
    for (int i = 0; i < IDS; i++) begin
      id_remaining[i] = 4'b0;
      id_line[i] = '0;
      id_served[i] = -1;
    end
    outstanding = 0;
    driving = 0;
    cache_credits = CONTRACT_CREDITS;
    buffered = 0;
    clear_counts();
  endfunction

  function automatic void take_request();
    logic [LINE_W-1:0] line;
    logic [3:0] mask;
    int id;
    int order[$];
    line = l2_req_data[40:0];
    mask = l2_req_data[44:41];
    id = int'(l2_req_data[53:45]);
    requests++;
    requests_total++;

    // format
    if (l2_req_data[63:54] != 10'b0) fail($sformatf("request %016h: bits 63 to 54 are not zero", l2_req_data));
    if (l2_req_data[53:52] != line[1:0] || l2_req_data[51:47] != line[6:2]) begin
      fail($sformatf("request %016h: fill id bank %0d set %0d does not match line %011h (bank %0d set %0d)",
                     l2_req_data, l2_req_data[53:52], l2_req_data[51:47], line, line[1:0], line[6:2]));
    end
    if (!sectored && mask != 4'b1111) fail($sformatf("request %016h: base revision mask %04b, expected 1111", l2_req_data, mask));
    if (sectored && !(mask inside {4'b0001, 4'b0010, 4'b0100, 4'b1000})) begin
      fail($sformatf("request %016h: final revision mask %04b is not one sector", l2_req_data, mask));
    end

    // credits
    if (cache_credits <= 0) begin
      fail($sformatf("request %016h sent without a credit", l2_req_data));
    end else begin
      cache_credits--;
    end
    buffered++;
    credit_due.push_back(longint'(cycle) + random_between(credit_delay_min, credit_delay_max));

    // one request in flight for each fill id and sector, and for each line and sector
    if ((id_remaining[id] & mask) != 4'b0) begin
      fail($sformatf("request %016h: fill id %03h sector mask %04b still outstanding", l2_req_data, id, id_remaining[id]));
    end
    if (id_remaining[id] != 4'b0 && id_line[id] != line) begin
      fail($sformatf("request %016h: fill id %03h reused for line %011h while line %011h has beats outstanding",
                     l2_req_data, id, line, id_line[id]));
    end
    if (line_remaining.exists(line) && (line_remaining[line] & mask) != 4'b0) begin
      fail($sformatf("request %016h: line %011h sector mask %04b already requested and in flight", l2_req_data, line,
                     line_remaining[line]));
    end

    if (id_remaining[id] == 4'b0) outstanding++;
    id_line[id] = line;
    id_remaining[id] |= mask;
    if (!line_remaining.exists(line)) line_remaining[line] = 4'b0;
    line_remaining[line] |= mask;
    if (outstanding > max_outstanding) max_outstanding = outstanding;

    // beats, shuffled when reordering
    for (int k = 0; k < SECTORS; k++) begin
      if (mask[k]) order.push_back(k);
    end
    if (reorder) order.shuffle();
    foreach (order[k]) begin
      beat_id.push_back(id);
      beat_sector.push_back(2'(order[k]));
      if (late_percent > 0 && random_below(100) < late_percent) begin
        beat_due.push_back(longint'(cycle) + random_between(beat_delay_min, late_delay_max));
      end else begin
        beat_due.push_back(longint'(cycle) + random_between(beat_delay_min, beat_delay_max));
      end
    end
  endfunction

  function automatic void beat_arrived();
    logic [LINE_W-1:0] line;
    line = id_line[driving_id];
    beats_sent++;
    beats_total++;
    beat_log_id.push_back(driving_id);
    beat_log_cycle.push_back(longint'(cycle));
    id_remaining[driving_id][driving_sector] = 1'b0;
    if (id_remaining[driving_id] == 4'b0) outstanding--;
    if (line_remaining.exists(line)) begin
      line_remaining[line][driving_sector] = 1'b0;
      if (line_remaining[line] == 4'b0) line_remaining.delete(line);
    end
    driving = 0;
  endfunction

  // interleaving sends the due beat of the id served longest ago, so beats of different
  // requests alternate in consecutive cycles
  function automatic int pick_beat();
    int ready[$];
    int pick;
    foreach (beat_due[b]) begin
      if (beat_due[b] <= longint'(cycle)) begin
        ready.push_back(b);
        if (!reorder && !interleave) break;
      end
    end
    if (ready.size() == 0) return -1;
    if (!interleave) return ready[random_below(ready.size())];
    pick = ready[0];
    foreach (ready[r]) begin
      if (id_served[beat_id[ready[r]]] < id_served[beat_id[pick]]) pick = ready[r];
    end
    return pick;
  endfunction

  initial begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_sector = '0;
    l2_fill_data = '0;
    forget_all();
  end

  always @(posedge clk) begin
    int pick;
    logic [BEAT_BITS-1:0] junk;

    // what the cache saw at this edge
    if (rst_n) begin
      if (l2_req_valid) take_request();
      if (driving) beat_arrived();
      if (l2_req_credit) cache_credits++;
      if (cache_credits > CONTRACT_CREDITS) fail($sformatf("cache holds %0d credits", cache_credits));
    end else begin
      if (l2_req_valid) fail("l2_req_valid high while rst_n is low");
    end

    // the partner is reset with the core and drives junk while the core is in reset
    if (!rst_n_plan) begin
      forget_all();
      for (int w = 0; w < BEAT_BITS; w += 32) junk[w +: 32] = random_below(32'hffff_ffff);
      l2_req_credit <= random_below(2) == 1;
      l2_fill_valid <= random_below(2) == 1;
      l2_fill_id <= FILL_ID_W'(random_below(IDS));
      l2_fill_sector <= 2'(random_below(4));
      l2_fill_data <= junk;
    end else begin
      if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= longint'(cycle)) begin
        void'(credit_due.pop_front());
        buffered--;
        l2_req_credit <= 1'b1;
      end else begin
        l2_req_credit <= 1'b0;
      end

      pick = hold_fills ? -1 : pick_beat();
      if (pick >= 0) begin
        driving = 1;
        driving_id = beat_id[pick];
        driving_sector = beat_sector[pick];
        id_served[driving_id] = longint'(cycle);
        beat_id.delete(pick);
        beat_sector.delete(pick);
        beat_due.delete(pick);
        l2_fill_valid <= 1'b1;
        l2_fill_id <= FILL_ID_W'(driving_id);
        l2_fill_sector <= driving_sector;
        l2_fill_data <= sector_data(id_line[driving_id], driving_sector, epoch);
      end else begin
        for (int w = 0; w < BEAT_BITS; w += 32) junk[w +: 32] = random_below(32'hffff_ffff);
        l2_fill_valid <= 1'b0;
        l2_fill_id <= FILL_ID_W'(random_below(IDS));
        l2_fill_sector <= 2'(random_below(4));
        l2_fill_data <= junk;
      end
    end
  end

endmodule
