module tl1_hub_tb_bank
  import tl1_pkg::*;
  import tl1_hub_tb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // lookups from the hub
  input  logic                  lk_valid,
  input  logic [SET_W-1:0]      lk_set,
  input  logic [TAG_W-1:0]      lk_tag,
  input  logic [CHUNK_W-1:0]    lk_chunk,
  input  logic [SEQ_W-1:0]      lk_seq,
  output logic                  lk_credit,

  // returns to the hub
  output logic                  ret_valid,
  output logic [CHUNK_BITS-1:0] ret_data,
  input  logic                  ret_credit,

  // miss requests to the hub
  output logic                  req_valid,
  output logic [SET_W-1:0]      req_set,
  output logic [TAG_W-1:0]      req_tag,
  output logic [WAY_W-1:0]      req_way,
  output logic [SECTORS-1:0]    req_sector_mask,
  input  logic                  req_credit,

  // fill beats from the hub
  input  logic                  fill_valid,
  input  logic [SET_W-1:0]      fill_set,
  input  logic [WAY_W-1:0]      fill_way,
  input  logic [1:0]            fill_sector,
  input  logic [BEAT_BITS-1:0]  fill_data,

  input  logic                  invalidate,

  // test controls
  input  logic                  hold_reads,
  input  int                    tag_stall_percent,
  input  int                    read_stall_percent,
  input  int                    hit_latency,
  output logic                  idle,
  output int                    misses,
  output int                    errors
);

  typedef struct packed {
    logic [SET_W-1:0]   set;
    logic [TAG_W-1:0]   tag;
    logic [CHUNK_W-1:0] chunk;
  } lookup_t;

  typedef struct packed {
    logic [SET_W-1:0]   set;
    logic [WAY_W-1:0]   way;
    logic [CHUNK_W-1:0] chunk;
    int                 ready_cycle;
  } retire_t;

  typedef struct packed {
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [WAY_W-1:0] way;
  } miss_t;

  logic                  reset_n;
  lookup_t               input_queue [$];
  retire_t               retire_queue [$];
  miss_t                 miss_queue [$];
  logic                  line_valid [SETS][WAYS];
  logic [TAG_W-1:0]      line_tag [SETS][WAYS];
  logic [SECTORS-1:0]    line_sectors [SETS][WAYS];
  int                    line_waiters [SETS][WAYS];
  logic [CHUNK_BITS-1:0] line_data [SETS][WAYS][8];
  logic [WAY_W-1:0]      victim_next [SETS];
  int                    cycle;
  int                    return_credits;
  int                    request_credits;
  logic                  return_credit_q;
  logic                  request_credit_q;
  logic                  read_pending;
  logic [CHUNK_BITS-1:0] read_value;
  logic                  fill_pending;
  logic [SET_W-1:0]      fill_set_q;
  logic [WAY_W-1:0]      fill_way_q;
  logic [1:0]            fill_sector_q;
  logic [BEAT_BITS-1:0]  fill_data_q;

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic all_quiet();
    logic quiet;
    quiet = input_queue.size() == 0 && retire_queue.size() == 0 && miss_queue.size() == 0 && !read_pending && !fill_pending;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (line_valid[s][w] && line_sectors[s][w] != '1) begin
          quiet = 1'b0;
        end
      end
    end
    return quiet;
  endfunction

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (reset_n !== 1'b1) begin
      input_queue.delete();
      retire_queue.delete();
      miss_queue.delete();
      for (int s = 0; s < SETS; s++) begin
        victim_next[s] = '0;
        for (int w = 0; w < WAYS; w++) begin
          line_valid[s][w] = 1'b0;
          line_waiters[s][w] = 0;
          line_sectors[s][w] = '0;
        end
      end
      return_credits = RET_FIFO_DEPTH;
      request_credits = REQ_BUF_DEPTH;
      return_credit_q = 1'b0;
      request_credit_q = 1'b0;
      read_pending = 1'b0;
      fill_pending = 1'b0;
      lk_credit <= 1'b0;
      ret_valid <= 1'b0;
      req_valid <= 1'b0;
      idle <= 1'b1;
    end
    else begin
      cycle++;
      lk_credit <= 1'b0;
      ret_valid <= 1'b0;
      req_valid <= 1'b0;

      // fill write, one cycle after the beat
      if (fill_pending) begin
        fill_pending = 1'b0;
        if (!line_valid[fill_set_q][fill_way_q] || line_sectors[fill_set_q][fill_way_q][fill_sector_q]) begin
          $error("bank %0d: beat for set %0d way %0d sector %0d that was not requested", BANK, fill_set_q, fill_way_q, fill_sector_q);
          errors++;
        end
        else if (fill_data_q != sector_value(make_line(BANK[1:0], fill_set_q, line_tag[fill_set_q][fill_way_q]), fill_sector_q)) begin
          $error("bank %0d: beat data wrong for set %0d way %0d sector %0d", BANK, fill_set_q, fill_way_q, fill_sector_q);
          errors++;
        end
        else begin
          line_sectors[fill_set_q][fill_way_q][fill_sector_q] = 1'b1;
          line_data[fill_set_q][fill_way_q][2*fill_sector_q] = fill_data_q[CHUNK_BITS-1:0];
          line_data[fill_set_q][fill_way_q][2*fill_sector_q+1] = fill_data_q[BEAT_BITS-1:CHUNK_BITS];
        end
      end
      if (fill_valid) begin
        fill_pending = 1'b1;
        fill_set_q = fill_set;
        fill_way_q = fill_way;
        fill_sector_q = fill_sector;
        fill_data_q = fill_data;
      end

      // return register, one cycle after the data read
      if (read_pending) begin
        ret_valid <= 1'b1;
        ret_data <= read_value;
        read_pending = 1'b0;
      end

      // data read of the oldest lookup
      if (!hold_reads && retire_queue.size() != 0 && cycle >= retire_queue[0].ready_cycle &&
          line_sectors[retire_queue[0].set][retire_queue[0].way] == '1 &&
          (return_credits != 0 || return_credit_q) && !chance(read_stall_percent)) begin
        read_pending = 1'b1;
        read_value = line_data[retire_queue[0].set][retire_queue[0].way][retire_queue[0].chunk];
        line_waiters[retire_queue[0].set][retire_queue[0].way]--;
        void'(retire_queue.pop_front());
        return_credits = return_credits + int'(return_credit_q) - 1;
      end
      else begin
        return_credits = return_credits + int'(return_credit_q);
      end
      return_credit_q = ret_credit;
      if (return_credits > RET_FIFO_DEPTH) begin
        $error("bank %0d: more return credits than fifo entries", BANK);
        errors++;
      end

      // miss request
      if (miss_queue.size() != 0 && (request_credits != 0 || request_credit_q)) begin
        req_valid <= 1'b1;
        req_set <= miss_queue[0].set;
        req_tag <= miss_queue[0].tag;
        req_way <= miss_queue[0].way;
        req_sector_mask <= '1;
        void'(miss_queue.pop_front());
        request_credits = request_credits + int'(request_credit_q) - 1;
      end
      else begin
        request_credits = request_credits + int'(request_credit_q);
      end
      request_credit_q = req_credit;

      // tag read and lookup
      if (input_queue.size() != 0 && !chance(tag_stall_percent)) begin
        lookup_t lookup;
        int      way;
        lookup = input_queue[0];
        way = -1;
        for (int w = 0; w < WAYS; w++) begin
          if (line_valid[lookup.set][w] && line_tag[lookup.set][w] == lookup.tag) begin
            way = w;
          end
        end
        if (way < 0 && miss_queue.size() < MISS_QUEUE_DEPTH) begin
          for (int k = 0; k < WAYS; k++) begin
            int w;
            w = (int'(victim_next[lookup.set]) + k) % WAYS;
            if (way < 0 && line_waiters[lookup.set][w] == 0 && (!line_valid[lookup.set][w] || line_sectors[lookup.set][w] == '1)) begin
              way = w;
            end
          end
          if (way >= 0) begin
            victim_next[lookup.set] = WAY_W'(way + 1);
            line_valid[lookup.set][way] = 1'b1;
            line_tag[lookup.set][way] = lookup.tag;
            line_sectors[lookup.set][way] = '0;
            miss_queue.push_back('{set: lookup.set, tag: lookup.tag, way: WAY_W'(way)});
            misses++;
          end
        end
        if (way >= 0) begin
          line_waiters[lookup.set][way]++;
          retire_queue.push_back('{set: lookup.set, way: WAY_W'(way), chunk: lookup.chunk, ready_cycle: cycle + hit_latency});
          void'(input_queue.pop_front());
          lk_credit <= 1'b1;
        end
      end

      // lookup input register
      if (lk_valid) begin
        input_queue.push_back('{set: lk_set, tag: lk_tag, chunk: lk_chunk});
        if (input_queue.size() > IN_FIFO_DEPTH) begin
          $error("bank %0d: lookup sent without a credit", BANK);
          errors++;
        end
      end

      // invalidate-all
      if (invalidate) begin
        if (!all_quiet()) begin
          $error("bank %0d: invalidated while lookups or fills are in flight", BANK);
          errors++;
        end
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            line_valid[s][w] = 1'b0;
          end
        end
      end

      idle <= all_quiet();
    end
  end

endmodule
