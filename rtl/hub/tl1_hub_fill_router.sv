module tl1_hub_fill_router
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // L2 fill beats
  input  logic                 l2_fill_valid,
  input  logic [FILL_ID_W-1:0] l2_fill_id,
  input  logic [1:0]           l2_fill_sector,
  input  logic [BEAT_BITS-1:0] l2_fill_data,

  // fill buses to the banks
  output logic [BANKS-1:0]     bk_fill_valid,
  output logic [SET_W-1:0]     fill_w_set,
  output logic [WAY_W-1:0]     fill_w_way,
  output logic [1:0]           fill_w_sector,
  output logic [BEAT_BITS-1:0] fill_w_data,
  output logic [SET_W-1:0]     fill_e_set,
  output logic [WAY_W-1:0]     fill_e_way,
  output logic [1:0]           fill_e_sector,
  output logic [BEAT_BITS-1:0] fill_e_data,

  output logic                 fill_beat
);

  localparam int BEAT_W = FILL_ID_W + 2 + BEAT_BITS;

  logic [FILL_ID_W-1:0] id_q;
  logic [1:0]           sector_q;
  logic [BEAT_BITS-1:0] data_q;
  logic [1:0]           bank;

  // input register
  tl1_hub_gated_register #(
    .WIDTH (BEAT_W)
  ) u_input (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (l2_fill_valid),
    .d       ({l2_fill_id, l2_fill_sector, l2_fill_data}),
    .q       ({id_q, sector_q, data_q})
  );

  assign bank = id_q[FILL_ID_W-1 -: 2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_beat <= 1'b0;
      bk_fill_valid <= '0;
    end
    else begin
      fill_beat <= l2_fill_valid;
      for (int b = 0; b < BANKS; b++) begin
        bk_fill_valid[b] <= fill_beat & (bank == b[1:0]);
      end
    end
  end

  // west bus for banks 0 and 1, east bus for banks 2 and 3
  tl1_hub_gated_register #(
    .WIDTH (SET_W + WAY_W + 2 + BEAT_BITS)
  ) u_west (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fill_beat & ~bank[1]),
    .d       ({id_q[WAY_W +: SET_W], id_q[WAY_W-1:0], sector_q, data_q}),
    .q       ({fill_w_set, fill_w_way, fill_w_sector, fill_w_data})
  );

  tl1_hub_gated_register #(
    .WIDTH (SET_W + WAY_W + 2 + BEAT_BITS)
  ) u_east (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fill_beat & bank[1]),
    .d       ({id_q[WAY_W +: SET_W], id_q[WAY_W-1:0], sector_q, data_q}),
    .q       ({fill_e_set, fill_e_way, fill_e_sector, fill_e_data})
  );

endmodule
