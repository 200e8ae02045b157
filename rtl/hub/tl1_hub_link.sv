module tl1_hub_link
  import tl1_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                      checks_n,
  input  logic                       scan_en,

  // miss requests from the banks
  input  logic [BANKS-1:0]           bk_req_valid,
  input  logic [BANKS*SET_W-1:0]     bk_req_set,
  input  logic [BANKS*TAG_W-1:0]     bk_req_tag,
  input  logic [BANKS*WAY_W-1:0]     bk_req_way,
  input  logic [BANKS*SECTORS-1:0]   bk_req_sector_mask,
  output logic [BANKS-1:0]           bk_req_credit,

  // L2 requests
  output logic                       l2_req_valid,
  output logic [63:0]                l2_req_data,
  input  logic                       l2_req_credit,

  // fill beats received, for the outstanding count
  input  logic                       fill_beat,

  output logic                       quiet,
  output logic                       ev_stall_credit
);

  localparam int REQUEST_W = SET_W + TAG_W + WAY_W + SECTORS;
  localparam int CREDIT_W = $clog2(L2_REQ_CREDITS + 1);
  localparam int BEATS_W = $clog2(BANKS * SETS * WAYS * SECTORS + 1);

  logic [BANKS-1:0]     buffered;
  logic [REQUEST_W-1:0] request [BANKS];
  logic [BANKS-1:0]     grant;
  logic [1:0]           grant_bank;
  logic [1:0]           priority_q;
  logic                 send;
  logic                 credit_return_q;
  logic [CREDIT_W-1:0]  credit_count_q;
  logic [BEATS_W-1:0]   beats_q;
  logic [SET_W-1:0]     send_set;
  logic [TAG_W-1:0]     send_tag;
  logic [WAY_W-1:0]     send_way;
  logic [SECTORS-1:0]   send_mask;
  logic [SECTORS-1:0]   sent_mask;
  logic [2:0]           sent_beats;

  // request buffer per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    tl1_hub_credit_fifo #(
      .WIDTH (REQUEST_W),
      .DEPTH (REQ_BUF_DEPTH)
    ) u_buffer (
      .clk         (clk),
      .reset_n     (reset_n),
      .checks_n    (checks_n),
      .scan_en     (scan_en),
      .write_valid (bk_req_valid[b]),
      .write_data  ({bk_req_set[SET_W*b +: SET_W], bk_req_tag[TAG_W*b +: TAG_W], bk_req_way[WAY_W*b +: WAY_W], bk_req_sector_mask[SECTORS*b +: SECTORS]}),
      .front_valid (buffered[b]),
      .front_data  (request[b]),
      .pop         (grant[b]),
      .credit      (bk_req_credit[b])
    );
  end

  // round robin from the bank after the last one sent
  always_comb begin
    grant_bank = priority_q;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (buffered[2'(priority_q + 2'(offset))]) begin
        grant_bank = 2'(priority_q + 2'(offset));
      end
    end
  end

  assign send = |buffered & (credit_count_q != '0);
  assign grant = send ? BANKS'(1) << grant_bank : '0;
  assign {send_set, send_tag, send_way, send_mask} = request[grant_bank];

  // beats are counted from the request register, a cycle after the send
  assign sent_mask = l2_req_data[LINE_W +: SECTORS];
  assign sent_beats = 3'(sent_mask[0]) + 3'(sent_mask[1]) + 3'(sent_mask[2]) + 3'(sent_mask[3]);

  // credits and outstanding beats
  // A returned credit is counted one cycle after its registered pulse, which only delays a send.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_q <= '0;
      credit_return_q <= 1'b0;
      credit_count_q <= CREDIT_W'(L2_REQ_CREDITS);
      beats_q <= '0;
      l2_req_valid <= 1'b0;
      quiet <= 1'b1;
      ev_stall_credit <= 1'b0;
    end
    else begin
      if (send) begin
        priority_q <= grant_bank + 2'd1;
      end
      credit_return_q <= l2_req_credit;
      credit_count_q <= credit_count_q + CREDIT_W'(credit_return_q) - CREDIT_W'(send);
      beats_q <= beats_q + (l2_req_valid ? BEATS_W'(sent_beats) : '0) - BEATS_W'(fill_beat);
      l2_req_valid <= send;
      quiet <= ~|buffered & ~l2_req_valid & (beats_q == '0);
      ev_stall_credit <= |buffered & (credit_count_q == '0);
    end
  end

  // request register: line address, sector mask, fill id {bank, set, way}
  tl1_hub_gated_register #(
    .WIDTH (64)
  ) u_request (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (send),
    .d       ({10'b0, grant_bank, send_set, send_way, send_mask, send_tag, send_set, grant_bank}),
    .q       (l2_req_data)
  );

  beats_never_negative : assert property (
    @(posedge clk) disable iff (!checks_n) !(fill_beat && beats_q == '0)
  );

endmodule
