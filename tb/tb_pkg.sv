package tb_pkg;

  import tl1_pkg::*;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_COUNT = 12'h100;
  localparam int COUNTERS = 12;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_INVALIDATE = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] STATUS_IDLE = 32'h100;

  // counter numbers
  localparam int CNT_QUADS = 0;
  localparam int CNT_LOOKUPS = 1;
  localparam int CNT_HITS = 2;
  localparam int CNT_MISSES = 3;
  localparam int CNT_SECTOR_MISSES = 4;
  localparam int CNT_FILL_BEATS = 5;
  localparam int CNT_STALL_WINDOW = 6;
  localparam int CNT_STALL_BANK = 7;
  localparam int CNT_STALL_LOCK = 8;
  localparam int CNT_STALL_QUEUE = 9;
  localparam int CNT_STALL_CREDIT = 10;
  localparam int CNT_STALL_FILTER = 11;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // limits from the port contract
  localparam int CONTRACT_CREDITS = 16;
  localparam int CONTRACT_WINDOW = 64;
  localparam int CONTRACT_LATENCY = 14;
  localparam int CONTRACT_EVENT_DELAY = 8;

  typedef struct packed {
    logic [QUAD_W-1:0] quad;
    logic [7:0] epoch;
    logic [31:0] accept_cycle;
  } expected_t;

  typedef struct packed {
    logic ok;
    logic addr_done;
    logic data_done;
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] start_cycle;
    logic [31:0] addr_cycle;
    logic [31:0] data_cycle;
    logic [31:0] valid_cycle;
    logic [31:0] done_cycle;
  } axi_result_t;

  // splitmix64 finalizer, the mixing step of every random stream here
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] mixed;
    mixed = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [LINE_W-1:0] make_line(int bank, int set, logic [TAG_W-1:0] tag);
    logic [LINE_W-1:0] line;
    line = {tag, set[SET_W-1:0], bank[1:0]};
    return line;
  endfunction

  function automatic int line_bank(logic [LINE_W-1:0] line);
    return int'(line[1:0]);
  endfunction

  function automatic int line_set(logic [LINE_W-1:0] line);
    return int'(line[6:2]);
  endfunction

  // L2 content: every 32-bit word of a line is a hash of line, word and epoch
  function automatic logic [31:0] content_word(logic [LINE_W-1:0] line, int word, logic [7:0] epoch);
    logic [63:0] key;
    logic [63:0] hash;
    key = {line, word[4:0], epoch, 10'h2a5};
    hash = mix64(key);
    return hash[31:0];
  endfunction

  function automatic logic [CHUNK_BITS-1:0] chunk_data(logic [LINE_W-1:0] line, logic [2:0] chunk,
                                                        logic [7:0] epoch);
    logic [CHUNK_BITS-1:0] data;
    for (int w = 0; w < 4; w++) begin
      data[32*w +: 32] = content_word(line, 4 * int'(chunk) + w, epoch);
    end
    return data;
  endfunction

  function automatic logic [BEAT_BITS-1:0] sector_data(logic [LINE_W-1:0] line, logic [1:0] sector,
                                                        logic [7:0] epoch);
    logic [2:0] low_chunk;
    logic [2:0] high_chunk;
    low_chunk = {sector, 1'b0};
    high_chunk = {sector, 1'b1};
    return {chunk_data(line, high_chunk, epoch), chunk_data(line, low_chunk, epoch)};
  endfunction

  // quad fields
  function automatic logic slot_valid(logic [QUAD_W-1:0] quad, int slot);
    return quad[SLOT_W*slot + SLOT_W - 1];
  endfunction

  function automatic logic [LINE_W-1:0] slot_line(logic [QUAD_W-1:0] quad, int slot);
    return quad[SLOT_W*slot + CHUNK_W +: LINE_W];
  endfunction

  function automatic logic [2:0] slot_chunk(logic [QUAD_W-1:0] quad, int slot);
    return quad[SLOT_W*slot +: CHUNK_W];
  endfunction

  function automatic logic [1:0] chunk_sector(logic [2:0] chunk);
    return chunk[2:1];
  endfunction

  function automatic logic [QTAG_W-1:0] quad_tag(logic [QUAD_W-1:0] quad);
    return quad[QUAD_W-1 -: QTAG_W];
  endfunction

  function automatic int quad_lookups(logic [QUAD_W-1:0] quad);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid(quad, s)) count++;
    end
    return count;
  endfunction

  function automatic logic [QUAD_W-1:0] make_quad(logic [SLOTS-1:0] valid,
                                                  logic [SLOTS-1:0][LINE_W-1:0] lines,
                                                  logic [SLOTS-1:0][CHUNK_W-1:0] chunks,
                                                  logic [QTAG_W-1:0] tag);
    logic [QUAD_W-1:0] quad;
    quad = '0;
    for (int s = 0; s < SLOTS; s++) begin
      quad[SLOT_W*s +: SLOT_W] = {valid[s], lines[s], chunks[s]};
    end
    quad[QUAD_W-1 -: QTAG_W] = tag;
    return quad;
  endfunction

  // cycles that the split spends on a quad: one for each of its lookups in its busiest bank, at least one
  function automatic int split_cycles(logic [QUAD_W-1:0] quad);
    int per_bank [BANKS];
    int most;
    most = 1;
    for (int b = 0; b < BANKS; b++) per_bank[b] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid(quad, s)) per_bank[line_bank(slot_line(quad, s))]++;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (per_bank[b] > most) most = per_bank[b];
    end
    return most;
  endfunction

  // expected filter data of a quad
  function automatic logic [SLOTS*CHUNK_BITS-1:0] quad_data(logic [QUAD_W-1:0] quad, logic [7:0] epoch);
    logic [SLOTS*CHUNK_BITS-1:0] data;
    data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid(quad, s)) begin
        data[CHUNK_BITS*s +: CHUNK_BITS] = chunk_data(slot_line(quad, s), slot_chunk(quad, s), epoch);
      end
    end
    return data;
  endfunction

endpackage
