module tl1_hub
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // scan
  input  logic                          scan_en,
  input  logic [5:0]                    scan_in,
  output logic [5:0]                    scan_out,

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

  localparam int ENTRY_W = QTAG_W + SLOTS + 2 * SLOTS;

  logic                        reset_n;
  logic                        shifted;
  logic                        checks_n;
  logic                        quad_valid;
  logic [QUAD_W-1:0]           quad;
  logic                        quad_pop;
  logic                        accepted;
  logic [SEQ_W-1:0]            tail_seq;
  logic [SEQ_W-1:0]            head_seq;
  logic                        window_write;
  logic [ENTRY_W-1:0]          window_entry;
  logic                        head_valid;
  logic [QTAG_W-1:0]           head_tag;
  logic [SLOTS-1:0]            head_slot_valid;
  logic [SLOTS*BANKS-1:0]      head_slot_select;
  logic [BANKS-1:0]            front_valid;
  logic [BANKS*CHUNK_BITS-1:0] front_data;
  logic [BANKS-1:0]            front_pop;
  logic                        retire;
  logic                        retire_ready;
  logic [SLOTS*CHUNK_BITS-1:0] quad_data;
  logic [QTAG_W-1:0]           quad_tag;
  logic                        delivered;
  logic                        fill_beat;
  logic                        link_quiet;

  // registered reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // shift mode leaves every register in an arbitrary state, so the checks stay off from then until a core reset
  always_ff @(posedge clk) begin
    shifted <= scan_en | (shifted & rst_n);
  end

  // checks wait for the port's reset too, because reset_n itself holds no known value before the first edge
  assign checks_n = rst_n & reset_n & ~scan_en & ~shifted;

  assign scan_out = '0;

  // quad input
  tl1_hub_input_skid u_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .checks_n   (checks_n),
    .scan_en    (scan_en),
    .au_valid   (au_valid),
    .au_ready   (au_ready),
    .au_quad    (au_quad),
    .quad_valid (quad_valid),
    .quad       (quad),
    .quad_pop   (quad_pop),
    .accepted   (accepted)
  );

  // split into lookups
  tl1_hub_split #(
    .ENTRY_W (ENTRY_W)
  ) u_split (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .quad_valid      (quad_valid),
    .quad            (quad),
    .quad_pop        (quad_pop),
    .head_seq        (head_seq),
    .tail_seq        (tail_seq),
    .window_write    (window_write),
    .window_entry    (window_entry),
    .bk_lk_valid     (bk_lk_valid),
    .bk_lk_set       (bk_lk_set),
    .bk_lk_tag       (bk_lk_tag),
    .bk_lk_chunk     (bk_lk_chunk),
    .bk_lk_seq       (bk_lk_seq),
    .bk_lk_credit    (bk_lk_credit),
    .ev_stall_window (ev_stall_window),
    .ev_stall_bank   (ev_stall_bank)
  );

  // window of quads in flight
  tl1_hub_window #(
    .ENTRY_W (ENTRY_W)
  ) u_window (
    .clk              (clk),
    .reset_n          (reset_n),
    .checks_n         (checks_n),
    .write_enable     (window_write),
    .write_entry      (window_entry),
    .tail_seq         (tail_seq),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .head_slot_valid  (head_slot_valid),
    .head_slot_select (head_slot_select),
    .head_seq         (head_seq),
    .retire           (retire),
    .bk_head_seq      (bk_head_seq)
  );

  // return fifos
  for (genvar b = 0; b < BANKS; b++) begin : g_return
    tl1_hub_credit_fifo #(
      .WIDTH (CHUNK_BITS),
      .DEPTH (RET_FIFO_DEPTH)
    ) u_return (
      .clk         (clk),
      .reset_n     (reset_n),
      .checks_n    (checks_n),
      .scan_en     (scan_en),
      .write_valid (bk_ret_valid[b]),
      .write_data  (bk_ret_data[CHUNK_BITS*b +: CHUNK_BITS]),
      .front_valid (front_valid[b]),
      .front_data  (front_data[CHUNK_BITS*b +: CHUNK_BITS]),
      .pop         (front_pop[b]),
      .credit      (bk_ret_credit[b])
    );
  end

  // assembly and retirement
  tl1_hub_data_stage u_data (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .head_slot_valid  (head_slot_valid),
    .head_slot_select (head_slot_select),
    .front_valid      (front_valid),
    .front_data       (front_data),
    .front_pop        (front_pop),
    .retire           (retire),
    .retire_ready     (retire_ready),
    .quad_data        (quad_data),
    .quad_tag         (quad_tag)
  );

  // filter output
  tl1_hub_output_skid u_output (
    .clk       (clk),
    .reset_n   (reset_n),
    .checks_n  (checks_n),
    .scan_en   (scan_en),
    .in_valid  (retire),
    .in_ready  (retire_ready),
    .in_data   (quad_data),
    .in_tag    (quad_tag),
    .flt_valid (flt_valid),
    .flt_ready (flt_ready),
    .flt_data  (flt_data),
    .flt_tag   (flt_tag),
    .delivered (delivered)
  );

  // L2 requests
  tl1_hub_link u_link (
    .clk                (clk),
    .reset_n            (reset_n),
    .checks_n           (checks_n),
    .scan_en            (scan_en),
    .bk_req_valid       (bk_req_valid),
    .bk_req_set         (bk_req_set),
    .bk_req_tag         (bk_req_tag),
    .bk_req_way         (bk_req_way),
    .bk_req_sector_mask (bk_req_sector_mask),
    .bk_req_credit      (bk_req_credit),
    .l2_req_valid       (l2_req_valid),
    .l2_req_data        (l2_req_data),
    .l2_req_credit      (l2_req_credit),
    .fill_beat          (fill_beat),
    .quiet              (link_quiet),
    .ev_stall_credit    (ev_stall_credit)
  );

  // L2 fills
  tl1_hub_fill_router u_fill (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_sector (l2_fill_sector),
    .l2_fill_data   (l2_fill_data),
    .bk_fill_valid  (bk_fill_valid),
    .fill_w_set     (fill_w_set),
    .fill_w_way     (fill_w_way),
    .fill_w_sector  (fill_w_sector),
    .fill_w_data    (fill_w_data),
    .fill_e_set     (fill_e_set),
    .fill_e_way     (fill_e_way),
    .fill_e_sector  (fill_e_sector),
    .fill_e_data    (fill_e_data),
    .fill_beat      (fill_beat)
  );

  // status and invalidation
  tl1_hub_status u_status (
    .clk              (clk),
    .reset_n          (reset_n),
    .accepted         (accepted),
    .delivered        (delivered),
    .link_quiet       (link_quiet),
    .cfg_invalidate   (cfg_invalidate),
    .inv_done         (inv_done),
    .bk_invalidate    (bk_invalidate),
    .status_in_flight (status_in_flight),
    .status_idle      (status_idle)
  );

endmodule
