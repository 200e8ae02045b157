module tl1_hub
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // scan
  input  logic                          scan_en,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,

  // address unit
  input  logic                          au_valid,
  output logic                          au_ready,
  input  logic [QUAD_W-1:0]             au_quad,

  // filter
  output logic                          flt_valid,
  input  logic                          flt_ready,
  output logic [SLOTS*CHUNK_BITS-1:0]   flt_data,
  output logic [QTAG_W-1:0]             flt_tag,

  // lookups to the banks, bank b in bits [b*W +: W]
  output logic [BANKS-1:0]              bk_lk_valid,
  output logic [BANKS*SET_W-1:0]        bk_lk_set,
  output logic [BANKS*TAG_W-1:0]        bk_lk_tag,
  output logic [BANKS*CHUNK_W-1:0]      bk_lk_chunk,
  output logic [BANKS*SEQ_W-1:0]        bk_lk_seq,
  input  logic [BANKS-1:0]              bk_lk_credit,

  // data stage head, one copy a bank
  output logic [BANKS*SEQ_W-1:0]        bk_head_seq,

  // returns from the banks
  input  logic [BANKS-1:0]              bk_ret_valid,
  input  logic [BANKS*CHUNK_BITS-1:0]   bk_ret_data,
  output logic [BANKS-1:0]              bk_ret_credit,

  // miss requests from the banks
  input  logic [BANKS-1:0]              bk_req_valid,
  input  logic [BANKS*SET_W-1:0]        bk_req_set,
  input  logic [BANKS*TAG_W-1:0]        bk_req_tag,
  input  logic [BANKS*WAY_W-1:0]        bk_req_way,
  input  logic [BANKS*SECTORS-1:0]      bk_req_sector_mask,
  output logic [BANKS-1:0]              bk_req_credit,

  // fill beats to the banks: the west bus feeds banks 0 and 1, the east bus banks 2 and 3
  output logic [BANKS-1:0]              bk_fill_valid,
  output logic [SET_W-1:0]              fill_w_set,
  output logic [WAY_W-1:0]              fill_w_way,
  output logic [1:0]                    fill_w_sector,
  output logic [BEAT_BITS-1:0]          fill_w_data,
  output logic [SET_W-1:0]              fill_e_set,
  output logic [WAY_W-1:0]              fill_e_way,
  output logic [1:0]                    fill_e_sector,
  output logic [BEAT_BITS-1:0]          fill_e_data,

  // invalidate-all, one pulse a bank
  output logic [BANKS-1:0]              bk_invalidate,

  // L2 link, through the top's pipeline registers
  output logic                          l2_req_valid,
  output logic [63:0]                   l2_req_data,
  input  logic                          l2_req_credit,
  input  logic                          l2_fill_valid,
  input  logic [FILL_ID_W-1:0]          l2_fill_id,
  input  logic [1:0]                    l2_fill_sector,
  input  logic [BEAT_BITS-1:0]          l2_fill_data,

  // configuration and status
  input  logic                          cfg_invalidate,
  output logic                          inv_done,
  output logic [7:0]                    status_in_flight,
  output logic                          status_idle,

  // events for the counters
  output logic                          ev_stall_window,
  output logic                          ev_stall_bank,
  output logic                          ev_stall_credit
);

endmodule
