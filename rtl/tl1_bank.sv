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

endmodule
