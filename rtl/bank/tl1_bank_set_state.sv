module tl1_bank_set_state
  import tl1_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     checks_n,
  input  logic                                     scan_en,

  // lookup in B2
  input  logic                                     b2_valid,
  input  logic [SET_W-1:0]                         b2_set,
  input  logic [SETS-1:0]                          b2_set_onehot,
  input  logic [TAG_W-1:0]                         b2_tag,
  input  logic [CHUNK_W-1:0]                       b2_chunk,
  input  logic [SEQ_W-1:0]                         b2_seq,
  input  logic [WAYS-1:0][TAG_W-1:0]               b2_tags,
  output logic                                     decide,

  // queue room and requests already waiting
  input  logic                                     retire_room,
  input  logic                                     miss_room,
  input  logic [WAYS-1:0]                          retire_pending,

  // sector arrivals, lock clears and invalidation
  input  logic                                     fill_valid,
  input  logic [SET_W-1:0]                         fill_set,
  input  logic [WAY_W-1:0]                         fill_way,
  input  logic [1:0]                               fill_sector,
  input  logic [SETS-1:0][WAYS-1:0]                unlock,
  input  logic                                     invalidate,

  // line state for the data stage and the lock clear
  output logic [SETS-1:0][WAYS-1:0][SECTORS-1:0]   line_sector,
  output logic [SETS-1:0][WAYS-1:0][SEQ_W-1:0]     line_seq,

  // stage B3
  output logic                                     b3_valid,
  output logic                                     b3_allocate,
  output logic                                     b3_request,
  output logic [SET_W-1:0]                         b3_set,
  output logic [WAY_W-1:0]                         b3_way,
  output logic [TAG_W-1:0]                         b3_tag,
  output logic [CHUNK_W-1:0]                       b3_chunk,

  // events
  output logic                                     ev_hit,
  output logic                                     ev_miss,
  output logic                                     ev_sector_miss,
  output logic                                     ev_stall_lock,
  output logic                                     ev_stall_queue
);

  localparam logic [WAYS-1:0][WAY_W-1:0] RESET_STACK = {2'd0, 2'd1, 2'd2, 2'd3};

  logic [SETS-1:0][WAYS-1:0]               line_valid;
  logic [SETS-1:0][WAYS-1:0]               line_lock;
  logic [SETS-1:0][WAYS-1:0][WAY_W-1:0]    lru;
  logic                                    invalidate_q;
  logic                                    b3_clk;

  logic [WAYS-1:0]                         way_valid;
  logic [WAYS-1:0]                         way_lock;
  logic [WAYS-1:0][SECTORS-1:0]            way_sector;
  logic [WAYS-1:0][WAY_W-1:0]              stack;
  logic [WAYS-1:0][WAY_W-1:0]              stack_next;

  logic                                    b3_tag_equal;
  logic [WAYS-1:0]                         replaced;
  logic [WAYS-1:0]                         tag_equal;
  logic [WAYS-1:0]                         way_hit;
  logic [WAY_W-1:0]                        hit_way;
  logic [WAYS-1:0]                         hit_position;
  logic [1:0]                              sector;
  logic [WAYS-1:0]                         way_present;
  logic [WAYS-1:0]                         way_pending;
  logic                                    sector_ready;
  logic                                    line_hit;
  logic                                    lookup_hit;
  logic                                    lookup_miss;
  logic                                    sector_miss;
  logic                                    need_request;

  logic [WAYS-1:0]                         position_lock;
  logic                                    locked_above;
  logic                                    moved;
  logic [WAYS-1:0]                         victim_position;
  logic [WAYS-1:0]                         victim_onehot;
  logic [WAY_W-1:0]                        victim_way;
  logic [WAYS-1:0]                         touch_position;
  logic [WAYS-1:0]                         touch_onehot;
  logic [WAY_W-1:0]                        touch_way;

  logic                                    stall_lock;
  logic                                    stall_queue;
  logic [SETS-1:0][WAYS-1:0]               write_line;
  logic [SETS-1:0][WAYS-1:0][SECTORS-1:0]  fill_line;
  logic [WAYS-1:0][TAG_W-1:0]              current_tags;

  // read the set
  always_comb begin
    way_valid = '0;
    way_lock = '0;
    way_sector = '0;
    stack = '0;
    for (int s = 0; s < SETS; s++) begin
      way_valid |= line_valid[s] & {WAYS{b2_set_onehot[s]}};
      way_lock |= line_lock[s] & {WAYS{b2_set_onehot[s]}};
      way_sector |= line_sector[s] & {(WAYS * SECTORS){b2_set_onehot[s]}};
      stack |= lru[s] & {(WAYS * WAY_W){b2_set_onehot[s]}};
    end
  end

  // tag compare, with the tag that B3 writes in this cycle
  assign b3_tag_equal = (b3_tag == b2_tag);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      replaced[w] = b3_allocate && b3_set == b2_set && b3_way == WAY_W'(w);
      tag_equal[w] = replaced[w] ? b3_tag_equal : (b2_tags[w] == b2_tag);
      way_hit[w] = way_valid[w] && tag_equal[w];
    end
  end

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way |= {WAY_W{way_hit[w]}} & WAY_W'(w);
    end
  end

  // sector present, or requested by a lookup in B3 or in the retire queue
  assign sector = b2_chunk[CHUNK_W-1:1];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_present[w] = way_sector[w][sector];
      way_pending[w] = retire_pending[w]
                       || (b3_valid && b3_set == b2_set && b3_way == WAY_W'(w) && b3_chunk[CHUNK_W-1:1] == sector);
    end
  end

  assign sector_ready = |(way_hit & (way_present | way_pending));
  assign line_hit = |way_hit;
  assign lookup_miss = !line_hit;
  assign lookup_hit = line_hit && (sector_ready || !tl1_rev_pkg::SECTORED);
  assign sector_miss = tl1_rev_pkg::SECTORED && line_hit && !sector_ready;
  assign need_request = lookup_miss || sector_miss;

  // victim: the least recently used unlocked way
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      position_lock[i] = way_lock[stack[i]];
      hit_position[i] = way_hit[stack[i]];
    end
    locked_above = 1'b1;
    for (int i = WAYS - 1; i >= 0; i--) begin
      victim_position[i] = locked_above && !position_lock[i];
      locked_above = locked_above && position_lock[i];
    end
  end

  always_comb begin
    victim_way = '0;
    victim_onehot = '0;
    for (int i = 0; i < WAYS; i++) begin
      victim_way |= {WAY_W{victim_position[i]}} & stack[i];
      for (int w = 0; w < WAYS; w++) begin
        victim_onehot[w] |= victim_position[i] && stack[i] == WAY_W'(w);
      end
    end
  end

  // stall decision
  assign stall_lock = lookup_miss && (&position_lock);
  assign stall_queue = !stall_lock && (!retire_room || (need_request && !miss_room));
  assign decide = b2_valid && !stall_lock && !stall_queue;

  // new order: the touched way becomes the most recently used
  assign touch_position = lookup_miss ? victim_position : hit_position;
  assign touch_onehot = lookup_miss ? victim_onehot : way_hit;
  assign touch_way = lookup_miss ? victim_way : hit_way;

  always_comb begin
    stack_next[0] = touch_way;
    moved = 1'b0;
    for (int i = WAYS - 1; i > 0; i--) begin
      moved = moved || touch_position[i];
      stack_next[i] = moved ? stack[i-1] : stack[i];
    end
  end

  // line writes
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        write_line[s][w] = decide && b2_set_onehot[s] && touch_onehot[w];
        for (int k = 0; k < SECTORS; k++) begin
          fill_line[s][w][k] = fill_valid && fill_set == SET_W'(s) && fill_way == WAY_W'(w) && fill_sector == 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= invalidate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_lock <= '0;
      line_sector <= '0;
      for (int s = 0; s < SETS; s++) begin
        lru[s] <= RESET_STACK;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (invalidate_q) begin
            line_valid[s][w] <= 1'b0;
            line_lock[s][w] <= 1'b0;
            line_sector[s][w] <= '0;
          end else if (write_line[s][w]) begin
            line_valid[s][w] <= 1'b1;
            line_lock[s][w] <= 1'b1;
            line_sector[s][w] <= lookup_miss ? '0 : (line_sector[s][w] | fill_line[s][w]);
          end else begin
            line_lock[s][w] <= line_lock[s][w] && !unlock[s][w];
            line_sector[s][w] <= line_sector[s][w] | fill_line[s][w];
          end
        end
        if (decide && b2_set_onehot[s]) begin
          lru[s] <= stack_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (write_line[s][w]) begin
          line_seq[s][w] <= b2_seq;
        end
      end
    end
  end

  // stage B3
  tl1_clock_gate u_b3_gate (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (scan_en),
    .gated_clk   (b3_clk)
  );

  always_ff @(posedge b3_clk) begin
    b3_set <= b2_set;
    b3_tag <= b2_tag;
    b3_chunk <= b2_chunk;
    b3_way <= touch_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_valid <= 1'b0;
      b3_allocate <= 1'b0;
      b3_request <= 1'b0;
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_sector_miss <= 1'b0;
      ev_stall_lock <= 1'b0;
      ev_stall_queue <= 1'b0;
    end else begin
      b3_valid <= decide;
      b3_allocate <= decide && lookup_miss;
      b3_request <= decide && need_request;
      ev_hit <= decide && lookup_hit;
      ev_miss <= decide && lookup_miss;
      ev_sector_miss <= decide && sector_miss;
      ev_stall_lock <= b2_valid && stall_lock;
      ev_stall_queue <= b2_valid && stall_queue;
    end
  end

  // checks
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      current_tags[w] = replaced[w] ? b3_tag : b2_tags[w];
    end
  end

  // every stack is a permutation, and no set holds one tag in two valid ways
  always_ff @(posedge clk) begin
    if (checks_n) begin
      for (int s = 0; s < SETS; s++) begin
        for (int a = 0; a < WAYS; a++) begin
          for (int b = a + 1; b < WAYS; b++) begin
            assert (lru[s][a] != lru[s][b]);
          end
        end
      end
      for (int a = 0; a < WAYS; a++) begin
        for (int b = a + 1; b < WAYS; b++) begin
          assert (!(b2_valid && way_valid[a] && way_valid[b] && current_tags[a] == current_tags[b]));
        end
      end
    end
  end

  // a fill beat lands only in a locked line that waits for that sector
  fill_awaited: assert property (@(posedge clk) disable iff (!checks_n)
    !fill_valid || (line_valid[fill_set][fill_way] && line_lock[fill_set][fill_way] && !line_sector[fill_set][fill_way][fill_sector]));

endmodule
