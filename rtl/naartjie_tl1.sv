module naartjie_tl1
  import tl1_pkg::*;
(
  // clocks and resets
  input  logic                          clk,
  input  logic                          aclk,
  input  logic                          rst_n,
  input  logic                          aresetn,

  // test
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [25:0]                   scan_in,
  output logic [25:0]                   scan_out,

  // address unit
  input  logic                          au_valid,
  output logic                          au_ready,
  input  logic [QUAD_W-1:0]             au_quad,

  // filter
  output logic                          flt_valid,
  input  logic                          flt_ready,
  output logic [SLOTS*CHUNK_BITS-1:0]   flt_data,
  output logic [QTAG_W-1:0]             flt_tag,

  // L2 link
  output logic                          l2_req_valid,
  output logic [63:0]                   l2_req_data,
  input  logic                          l2_req_credit,
  input  logic                          l2_fill_valid,
  input  logic [FILL_ID_W-1:0]          l2_fill_id,
  input  logic [1:0]                    l2_fill_sector,
  input  logic [BEAT_BITS-1:0]          l2_fill_data,

  // AXI4-Lite, on aclk
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [11:0]                   axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [11:0]                   axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp
);

  logic                          aclk_int;

  // hub and bank wiring
  logic                          hub_au_valid;
  logic                          hub_au_ready;
  logic                          hub_flt_valid;
  logic [BANKS-1:0]              bk_lk_valid;
  logic [BANKS*SET_W-1:0]        bk_lk_set;
  logic [BANKS*TAG_W-1:0]        bk_lk_tag;
  logic [BANKS*CHUNK_W-1:0]      bk_lk_chunk;
  logic [BANKS*SEQ_W-1:0]        bk_lk_seq;
  logic [BANKS-1:0]              bk_lk_credit;
  logic [BANKS*SEQ_W-1:0]        bk_head_seq;
  logic [BANKS-1:0]              bk_ret_valid;
  logic [BANKS*CHUNK_BITS-1:0]   bk_ret_data;
  logic [BANKS-1:0]              bk_ret_credit;
  logic [BANKS-1:0]              bk_req_valid;
  logic [BANKS*SET_W-1:0]        bk_req_set;
  logic [BANKS*TAG_W-1:0]        bk_req_tag;
  logic [BANKS*WAY_W-1:0]        bk_req_way;
  logic [BANKS*SECTORS-1:0]      bk_req_sector_mask;
  logic [BANKS-1:0]              bk_req_credit;
  logic [BANKS-1:0]              bk_fill_valid;
  logic [SET_W-1:0]              fill_w_set;
  logic [WAY_W-1:0]              fill_w_way;
  logic [1:0]                    fill_w_sector;
  logic [BEAT_BITS-1:0]          fill_w_data;
  logic [SET_W-1:0]              fill_e_set;
  logic [WAY_W-1:0]              fill_e_way;
  logic [1:0]                    fill_e_sector;
  logic [BEAT_BITS-1:0]          fill_e_data;
  logic [BANKS-1:0]              bk_invalidate;
  logic [BANKS-1:0]              bank_hit;
  logic [BANKS-1:0]              bank_miss;
  logic [BANKS-1:0]              bank_sector_miss;
  logic [BANKS-1:0]              bank_stall_lock;
  logic [BANKS-1:0]              bank_stall_queue;

  // L2 link wiring
  logic                          hub_req_valid;
  logic [63:0]                   hub_req_data;
  logic                          hub_req_credit;
  logic                          hub_fill_valid;
  logic [FILL_ID_W-1:0]          hub_fill_id;
  logic [1:0]                    hub_fill_sector;
  logic [BEAT_BITS-1:0]          hub_fill_data;

  // registers and events
  logic                          ctrl_enable;
  logic                          ctrl_invalidate;
  logic                          inv_done;
  logic [7:0]                    status_in_flight;
  logic                          status_idle;
  logic                          hub_stall_window;
  logic                          hub_stall_bank;
  logic                          hub_stall_credit;
  logic                          quad_accept;
  logic                          filter_stall;
  logic [35:0]                   counter_increment;

  // front end to register file
  logic                          front_reset_n;
  logic                          write_request;
  logic [11:0]                   write_address;
  logic [31:0]                   write_data;
  logic [3:0]                    write_strobe;
  logic                          write_acknowledge;
  logic                          write_error;
  logic                          read_request;
  logic [11:0]                   read_address;
  logic                          read_acknowledge;
  logic [31:0]                   read_data;
  logic                          read_error;

  // top scan chains are stitched after synthesis
  assign scan_out[25:22] = 4'b0000;

  // hub
  tl1_hub u_hub (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:0]),
    .scan_out           (scan_out[5:0]),
    .au_valid           (hub_au_valid),
    .au_ready           (hub_au_ready),
    .au_quad            (au_quad),
    .flt_valid          (hub_flt_valid),
    .flt_ready          (flt_ready),
    .flt_data           (flt_data),
    .flt_tag            (flt_tag),
    .bk_lk_valid        (bk_lk_valid),
    .bk_lk_set          (bk_lk_set),
    .bk_lk_tag          (bk_lk_tag),
    .bk_lk_chunk        (bk_lk_chunk),
    .bk_lk_seq          (bk_lk_seq),
    .bk_lk_credit       (bk_lk_credit),
    .bk_head_seq        (bk_head_seq),
    .bk_ret_valid       (bk_ret_valid),
    .bk_ret_data        (bk_ret_data),
    .bk_ret_credit      (bk_ret_credit),
    .bk_req_valid       (bk_req_valid),
    .bk_req_set         (bk_req_set),
    .bk_req_tag         (bk_req_tag),
    .bk_req_way         (bk_req_way),
    .bk_req_sector_mask (bk_req_sector_mask),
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
    .l2_req_valid       (hub_req_valid),
    .l2_req_data        (hub_req_data),
    .l2_req_credit      (hub_req_credit),
    .l2_fill_valid      (hub_fill_valid),
    .l2_fill_id         (hub_fill_id),
    .l2_fill_sector     (hub_fill_sector),
    .l2_fill_data       (hub_fill_data),
    .cfg_invalidate     (ctrl_invalidate),
    .inv_done           (inv_done),
    .status_in_flight   (status_in_flight),
    .status_idle        (status_idle),
    .ev_stall_window    (hub_stall_window),
    .ev_stall_bank      (hub_stall_bank),
    .ev_stall_credit    (hub_stall_credit)
  );

  // banks 0 and 1 take the west fill bus, banks 2 and 3 the east one
  tl1_bank u_bank0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:6]),
    .scan_out        (scan_out[9:6]),
    .lk_valid        (bk_lk_valid[0]),
    .lk_set          (bk_lk_set[0*SET_W +: SET_W]),
    .lk_tag          (bk_lk_tag[0*TAG_W +: TAG_W]),
    .lk_chunk        (bk_lk_chunk[0*CHUNK_W +: CHUNK_W]),
    .lk_seq          (bk_lk_seq[0*SEQ_W +: SEQ_W]),
    .lk_credit       (bk_lk_credit[0]),
    .head_seq        (bk_head_seq[0*SEQ_W +: SEQ_W]),
    .ret_valid       (bk_ret_valid[0]),
    .ret_data        (bk_ret_data[0*CHUNK_BITS +: CHUNK_BITS]),
    .ret_credit      (bk_ret_credit[0]),
    .req_valid       (bk_req_valid[0]),
    .req_set         (bk_req_set[0*SET_W +: SET_W]),
    .req_tag         (bk_req_tag[0*TAG_W +: TAG_W]),
    .req_way         (bk_req_way[0*WAY_W +: WAY_W]),
    .req_sector_mask (bk_req_sector_mask[0*SECTORS +: SECTORS]),
    .req_credit      (bk_req_credit[0]),
    .fill_valid      (bk_fill_valid[0]),
    .fill_set        (fill_w_set),
    .fill_way        (fill_w_way),
    .fill_sector     (fill_w_sector),
    .fill_data       (fill_w_data),
    .invalidate      (bk_invalidate[0]),
    .ev_hit          (bank_hit[0]),
    .ev_miss         (bank_miss[0]),
    .ev_sector_miss  (bank_sector_miss[0]),
    .ev_stall_lock   (bank_stall_lock[0]),
    .ev_stall_queue  (bank_stall_queue[0])
  );

  tl1_bank u_bank1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:10]),
    .scan_out        (scan_out[13:10]),
    .lk_valid        (bk_lk_valid[1]),
    .lk_set          (bk_lk_set[1*SET_W +: SET_W]),
    .lk_tag          (bk_lk_tag[1*TAG_W +: TAG_W]),
    .lk_chunk        (bk_lk_chunk[1*CHUNK_W +: CHUNK_W]),
    .lk_seq          (bk_lk_seq[1*SEQ_W +: SEQ_W]),
    .lk_credit       (bk_lk_credit[1]),
    .head_seq        (bk_head_seq[1*SEQ_W +: SEQ_W]),
    .ret_valid       (bk_ret_valid[1]),
    .ret_data        (bk_ret_data[1*CHUNK_BITS +: CHUNK_BITS]),
    .ret_credit      (bk_ret_credit[1]),
    .req_valid       (bk_req_valid[1]),
    .req_set         (bk_req_set[1*SET_W +: SET_W]),
    .req_tag         (bk_req_tag[1*TAG_W +: TAG_W]),
    .req_way         (bk_req_way[1*WAY_W +: WAY_W]),
    .req_sector_mask (bk_req_sector_mask[1*SECTORS +: SECTORS]),
    .req_credit      (bk_req_credit[1]),
    .fill_valid      (bk_fill_valid[1]),
    .fill_set        (fill_w_set),
    .fill_way        (fill_w_way),
    .fill_sector     (fill_w_sector),
    .fill_data       (fill_w_data),
    .invalidate      (bk_invalidate[1]),
    .ev_hit          (bank_hit[1]),
    .ev_miss         (bank_miss[1]),
    .ev_sector_miss  (bank_sector_miss[1]),
    .ev_stall_lock   (bank_stall_lock[1]),
    .ev_stall_queue  (bank_stall_queue[1])
  );

  tl1_bank u_bank2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:14]),
    .scan_out        (scan_out[17:14]),
    .lk_valid        (bk_lk_valid[2]),
    .lk_set          (bk_lk_set[2*SET_W +: SET_W]),
    .lk_tag          (bk_lk_tag[2*TAG_W +: TAG_W]),
    .lk_chunk        (bk_lk_chunk[2*CHUNK_W +: CHUNK_W]),
    .lk_seq          (bk_lk_seq[2*SEQ_W +: SEQ_W]),
    .lk_credit       (bk_lk_credit[2]),
    .head_seq        (bk_head_seq[2*SEQ_W +: SEQ_W]),
    .ret_valid       (bk_ret_valid[2]),
    .ret_data        (bk_ret_data[2*CHUNK_BITS +: CHUNK_BITS]),
    .ret_credit      (bk_ret_credit[2]),
    .req_valid       (bk_req_valid[2]),
    .req_set         (bk_req_set[2*SET_W +: SET_W]),
    .req_tag         (bk_req_tag[2*TAG_W +: TAG_W]),
    .req_way         (bk_req_way[2*WAY_W +: WAY_W]),
    .req_sector_mask (bk_req_sector_mask[2*SECTORS +: SECTORS]),
    .req_credit      (bk_req_credit[2]),
    .fill_valid      (bk_fill_valid[2]),
    .fill_set        (fill_e_set),
    .fill_way        (fill_e_way),
    .fill_sector     (fill_e_sector),
    .fill_data       (fill_e_data),
    .invalidate      (bk_invalidate[2]),
    .ev_hit          (bank_hit[2]),
    .ev_miss         (bank_miss[2]),
    .ev_sector_miss  (bank_sector_miss[2]),
    .ev_stall_lock   (bank_stall_lock[2]),
    .ev_stall_queue  (bank_stall_queue[2])
  );

  tl1_bank u_bank3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[21:18]),
    .scan_out        (scan_out[21:18]),
    .lk_valid        (bk_lk_valid[3]),
    .lk_set          (bk_lk_set[3*SET_W +: SET_W]),
    .lk_tag          (bk_lk_tag[3*TAG_W +: TAG_W]),
    .lk_chunk        (bk_lk_chunk[3*CHUNK_W +: CHUNK_W]),
    .lk_seq          (bk_lk_seq[3*SEQ_W +: SEQ_W]),
    .lk_credit       (bk_lk_credit[3]),
    .head_seq        (bk_head_seq[3*SEQ_W +: SEQ_W]),
    .ret_valid       (bk_ret_valid[3]),
    .ret_data        (bk_ret_data[3*CHUNK_BITS +: CHUNK_BITS]),
    .ret_credit      (bk_ret_credit[3]),
    .req_valid       (bk_req_valid[3]),
    .req_set         (bk_req_set[3*SET_W +: SET_W]),
    .req_tag         (bk_req_tag[3*TAG_W +: TAG_W]),
    .req_way         (bk_req_way[3*WAY_W +: WAY_W]),
    .req_sector_mask (bk_req_sector_mask[3*SECTORS +: SECTORS]),
    .req_credit      (bk_req_credit[3]),
    .fill_valid      (bk_fill_valid[3]),
    .fill_set        (fill_e_set),
    .fill_way        (fill_e_way),
    .fill_sector     (fill_e_sector),
    .fill_data       (fill_e_data),
    .invalidate      (bk_invalidate[3]),
    .ev_hit          (bank_hit[3]),
    .ev_miss         (bank_miss[3]),
    .ev_sector_miss  (bank_sector_miss[3]),
    .ev_stall_lock   (bank_stall_lock[3]),
    .ev_stall_queue  (bank_stall_queue[3])
  );

  // address-unit and filter ports
  tl1_port_gate u_port_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctrl_enable     (ctrl_enable),
    .ctrl_invalidate (ctrl_invalidate),
    .au_valid        (au_valid),
    .au_ready        (au_ready),
    .hub_au_valid    (hub_au_valid),
    .hub_au_ready    (hub_au_ready),
    .hub_flt_valid   (hub_flt_valid),
    .flt_valid       (flt_valid),
    .flt_ready       (flt_ready),
    .quad_accept     (quad_accept),
    .filter_stall    (filter_stall)
  );

  // L2 link registers
  tl1_l2_link u_l2_link (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hub_req_valid   (hub_req_valid),
    .hub_req_data    (hub_req_data),
    .hub_req_credit  (hub_req_credit),
    .hub_fill_valid  (hub_fill_valid),
    .hub_fill_id     (hub_fill_id),
    .hub_fill_sector (hub_fill_sector),
    .hub_fill_data   (hub_fill_data),
    .l2_req_valid    (l2_req_valid),
    .l2_req_data     (l2_req_data),
    .l2_req_credit   (l2_req_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_sector  (l2_fill_sector),
    .l2_fill_data    (l2_fill_data)
  );

  // event counters
  tl1_event_capture u_event_capture (
    .clk               (clk),
    .rst_n             (rst_n),
    .quad_accept       (quad_accept),
    .quad_slot_valid   ({au_quad[4*SLOT_W-1], au_quad[3*SLOT_W-1], au_quad[2*SLOT_W-1], au_quad[SLOT_W-1]}),
    .fill_beat         (hub_fill_valid),
    .filter_stall      (filter_stall),
    .hub_stall_window  (hub_stall_window),
    .hub_stall_bank    (hub_stall_bank),
    .hub_stall_credit  (hub_stall_credit),
    .bank_hit          (bank_hit),
    .bank_miss         (bank_miss),
    .bank_sector_miss  (bank_sector_miss),
    .bank_stall_lock   (bank_stall_lock),
    .bank_stall_queue  (bank_stall_queue),
    .counter_increment (counter_increment)
  );

  // AXI4-Lite clock, replaced by clk in shift mode
  tl1_clock_mux u_aclk_mux (
    .functional_clk (aclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (aclk_int)
  );

  // AXI4-Lite front end
  tl1_axi_frontend u_axi_frontend (
    .aclk              (aclk_int),
    .aresetn           (aresetn),
    .rst_n             (rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .front_reset_n     (front_reset_n),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_acknowledge (write_acknowledge),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_acknowledge  (read_acknowledge),
    .read_data         (read_data),
    .read_error        (read_error)
  );

  // registers and counters
  tl1_register_file u_register_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .front_reset_n     (front_reset_n),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_acknowledge (write_acknowledge),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_acknowledge  (read_acknowledge),
    .read_data         (read_data),
    .read_error        (read_error),
    .counter_increment (counter_increment),
    .status_in_flight  (status_in_flight),
    .status_idle       (status_idle),
    .inv_done          (inv_done),
    .ctrl_enable       (ctrl_enable),
    .ctrl_invalidate   (ctrl_invalidate)
  );

endmodule
