module tl1_bank
  import tl1_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // scan
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  // lookups from the hub
  input  logic                      lk_valid,
  input  logic [SET_W-1:0]          lk_set,
  input  logic [TAG_W-1:0]          lk_tag,
  input  logic [CHUNK_W-1:0]        lk_chunk,
  input  logic [SEQ_W-1:0]          lk_seq,
  output logic                      lk_credit,

  // data stage head
  input  logic [SEQ_W-1:0]          head_seq,

  // returns to the hub
  output logic                      ret_valid,
  output logic [CHUNK_BITS-1:0]     ret_data,
  input  logic                      ret_credit,

  // miss requests to the hub
  output logic                      req_valid,
  output logic [SET_W-1:0]          req_set,
  output logic [TAG_W-1:0]          req_tag,
  output logic [WAY_W-1:0]          req_way,
  output logic [SECTORS-1:0]        req_sector_mask,
  input  logic                      req_credit,

  // fill beats from the hub
  input  logic                      fill_valid,
  input  logic [SET_W-1:0]          fill_set,
  input  logic [WAY_W-1:0]          fill_way,
  input  logic [1:0]                fill_sector,
  input  logic [BEAT_BITS-1:0]      fill_data,

  // invalidate-all
  input  logic                      invalidate,

  // events for the counters
  output logic                      ev_hit,
  output logic                      ev_miss,
  output logic                      ev_sector_miss,
  output logic                      ev_stall_lock,
  output logic                      ev_stall_queue
);

  logic                                    rst_q;
  logic                                    shifted;
  logic                                    checks_n;

  logic                                    fifo_valid;
  logic [SET_W-1:0]                        fifo_set;
  logic [TAG_W-1:0]                        fifo_tag;
  logic [CHUNK_W-1:0]                      fifo_chunk;
  logic [SEQ_W-1:0]                        fifo_seq;
  logic                                    fifo_pop;

  logic                                    b2_valid;
  logic [SET_W-1:0]                        b2_set;
  logic [SETS-1:0]                         b2_set_onehot;
  logic [TAG_W-1:0]                        b2_tag;
  logic [CHUNK_W-1:0]                      b2_chunk;
  logic [SEQ_W-1:0]                        b2_seq;
  logic [WAYS-1:0][TAG_W-1:0]              b2_tags;
  logic                                    decide;

  logic                                    b3_valid;
  logic                                    b3_allocate;
  logic                                    b3_request;
  logic [SET_W-1:0]                        b3_set;
  logic [WAY_W-1:0]                        b3_way;
  logic [TAG_W-1:0]                        b3_tag;
  logic [CHUNK_W-1:0]                      b3_chunk;

  logic                                    retire_room;
  logic                                    miss_room;
  logic [WAYS-1:0]                         retire_pending;
  logic                                    retire_valid;
  logic [SET_W-1:0]                        retire_set;
  logic [WAY_W-1:0]                        retire_way;
  logic [CHUNK_W-1:0]                      retire_chunk;
  logic                                    retire_pop;

  logic                                    beat_valid;
  logic [SET_W-1:0]                        beat_set;
  logic [WAY_W-1:0]                        beat_way;
  logic [1:0]                              beat_sector;
  logic [BEAT_BITS-1:0]                    beat_data;

  logic [SETS-1:0][WAYS-1:0][SECTORS-1:0]  line_sector;
  logic [SETS-1:0][WAYS-1:0][SEQ_W-1:0]    line_seq;
  logic [SETS-1:0][WAYS-1:0]               unlock;

  // registered reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // shift mode leaves every register in an arbitrary state, so the checks stay off from then until a core reset
  always_ff @(posedge clk) begin
    shifted <= scan_en | (shifted & rst_n);
  end

  // checks wait for the port's reset too, because rst_q itself holds no known value before the first edge
  assign checks_n = rst_n & rst_q & ~scan_en & ~shifted;

  // the chains are stitched after synthesis
  assign scan_out = '0;

  // input register and fifo
  tl1_bank_input_fifo u_input (
    .clk        (clk),
    .rst_n      (rst_q),
    .checks_n   (checks_n),
    .scan_en    (scan_en),
    .lk_valid   (lk_valid),
    .lk_set     (lk_set),
    .lk_tag     (lk_tag),
    .lk_chunk   (lk_chunk),
    .lk_seq     (lk_seq),
    .head_valid (fifo_valid),
    .head_set   (fifo_set),
    .head_tag   (fifo_tag),
    .head_chunk (fifo_chunk),
    .head_seq   (fifo_seq),
    .pop        (fifo_pop)
  );

  // B1, tag read and correction
  tl1_bank_tag_stage u_tag (
    .clk           (clk),
    .rst_n         (rst_q),
    .checks_n      (checks_n),
    .scan_en       (scan_en),
    .head_valid    (fifo_valid),
    .head_set      (fifo_set),
    .head_tag      (fifo_tag),
    .head_chunk    (fifo_chunk),
    .head_seq      (fifo_seq),
    .pop           (fifo_pop),
    .lk_credit     (lk_credit),
    .write         (b3_allocate),
    .write_set     (b3_set),
    .write_way     (b3_way),
    .write_tag     (b3_tag),
    .decide        (decide),
    .b2_valid      (b2_valid),
    .b2_set        (b2_set),
    .b2_set_onehot (b2_set_onehot),
    .b2_tag        (b2_tag),
    .b2_chunk      (b2_chunk),
    .b2_seq        (b2_seq),
    .b2_tags       (b2_tags)
  );

  // B2, replacement loop and set state
  tl1_bank_set_state u_set_state (
    .clk            (clk),
    .rst_n          (rst_q),
    .checks_n       (checks_n),
    .scan_en        (scan_en),
    .b2_valid       (b2_valid),
    .b2_set         (b2_set),
    .b2_set_onehot  (b2_set_onehot),
    .b2_tag         (b2_tag),
    .b2_chunk       (b2_chunk),
    .b2_seq         (b2_seq),
    .b2_tags        (b2_tags),
    .decide         (decide),
    .retire_room    (retire_room),
    .miss_room      (miss_room),
    .retire_pending (retire_pending),
    .fill_valid     (beat_valid),
    .fill_set       (beat_set),
    .fill_way       (beat_way),
    .fill_sector    (beat_sector),
    .unlock         (unlock),
    .invalidate     (invalidate),
    .line_sector    (line_sector),
    .line_seq       (line_seq),
    .b3_valid       (b3_valid),
    .b3_allocate    (b3_allocate),
    .b3_request     (b3_request),
    .b3_set         (b3_set),
    .b3_way         (b3_way),
    .b3_tag         (b3_tag),
    .b3_chunk       (b3_chunk),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_sector_miss (ev_sector_miss),
    .ev_stall_lock  (ev_stall_lock),
    .ev_stall_queue (ev_stall_queue)
  );

  // lock release behind the data stage's head
  tl1_bank_lock_clear u_lock_clear (
    .clk      (clk),
    .rst_n    (rst_q),
    .head_seq (head_seq),
    .line_seq (line_seq),
    .unlock   (unlock)
  );

  // retire queue
  tl1_bank_retire_queue u_retire (
    .clk           (clk),
    .rst_n         (rst_q),
    .checks_n      (checks_n),
    .scan_en       (scan_en),
    .push          (b3_valid),
    .push_allocate (b3_allocate),
    .push_set      (b3_set),
    .push_way      (b3_way),
    .push_chunk    (b3_chunk),
    .room          (retire_room),
    .head_valid    (retire_valid),
    .head_set      (retire_set),
    .head_way      (retire_way),
    .head_chunk    (retire_chunk),
    .pop           (retire_pop),
    .search_set    (b2_set),
    .search_sector (b2_chunk[CHUNK_W-1:1]),
    .pending       (retire_pending)
  );

  // miss queue and requests
  tl1_bank_miss_queue u_miss (
    .clk             (clk),
    .rst_n           (rst_q),
    .checks_n        (checks_n),
    .scan_en         (scan_en),
    .push            (b3_request),
    .push_set        (b3_set),
    .push_tag        (b3_tag),
    .push_way        (b3_way),
    .push_sector     (b3_chunk[CHUNK_W-1:1]),
    .room            (miss_room),
    .req_valid       (req_valid),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_way         (req_way),
    .req_sector_mask (req_sector_mask),
    .req_credit      (req_credit)
  );

  // fill register
  tl1_bank_fill u_fill (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_set    (fill_set),
    .fill_way    (fill_way),
    .fill_sector (fill_sector),
    .fill_data   (fill_data),
    .beat_valid  (beat_valid),
    .beat_set    (beat_set),
    .beat_way    (beat_way),
    .beat_sector (beat_sector),
    .beat_data   (beat_data)
  );

  // data read, fill write and return
  tl1_bank_data_stage u_data (
    .clk         (clk),
    .rst_n       (rst_q),
    .checks_n    (checks_n),
    .scan_en     (scan_en),
    .head_valid  (retire_valid),
    .head_set    (retire_set),
    .head_way    (retire_way),
    .head_chunk  (retire_chunk),
    .pop         (retire_pop),
    .line_sector (line_sector),
    .beat_valid  (beat_valid),
    .beat_set    (beat_set),
    .beat_way    (beat_way),
    .beat_sector (beat_sector),
    .beat_data   (beat_data),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .ret_credit  (ret_credit)
  );

endmodule
