module tl1_hub_output_skid
  import tl1_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                       checks_n,
  input  logic                        scan_en,

  // retired quads
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [SLOTS*CHUNK_BITS-1:0] in_data,
  input  logic [QTAG_W-1:0]           in_tag,

  // filter
  output logic                        flt_valid,
  input  logic                        flt_ready,
  output logic [SLOTS*CHUNK_BITS-1:0] flt_data,
  output logic [QTAG_W-1:0]           flt_tag,

  output logic                        delivered
);

  localparam int OUT_W = SLOTS * CHUNK_BITS + QTAG_W;

  logic             skid_valid_q;
  logic [OUT_W-1:0] skid_q;
  logic             offered;
  logic             main_enable;
  logic             skid_enable;

  // flt_ready meets one gate before each enable and valid flag
  assign offered = skid_valid_q | in_valid;
  assign main_enable = (flt_ready | ~flt_valid) & offered;
  assign skid_enable = in_valid & flt_valid & ~flt_ready;
  assign in_ready = ~skid_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flt_valid <= 1'b0;
      skid_valid_q <= 1'b0;
      delivered <= 1'b0;
    end
    else begin
      if (flt_ready) begin
        flt_valid <= offered;
        skid_valid_q <= 1'b0;
      end
      else begin
        flt_valid <= flt_valid | offered;
        skid_valid_q <= flt_valid & offered;
      end
      delivered <= flt_valid & flt_ready;
    end
  end

  // output register, fed from the skid entry first
  for (genvar n = 0; n < SLOTS; n++) begin : g_main
    tl1_hub_gated_register #(
      .WIDTH (CHUNK_BITS)
    ) u_main (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (main_enable),
      .d       (skid_valid_q ? skid_q[CHUNK_BITS*n +: CHUNK_BITS] : in_data[CHUNK_BITS*n +: CHUNK_BITS]),
      .q       (flt_data[CHUNK_BITS*n +: CHUNK_BITS])
    );
  end

  tl1_hub_gated_register #(
    .WIDTH (QTAG_W)
  ) u_main_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (main_enable),
    .d       (skid_valid_q ? skid_q[OUT_W-1 -: QTAG_W] : in_tag),
    .q       (flt_tag)
  );

  // skid entry
  tl1_hub_gated_register #(
    .WIDTH (OUT_W)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_enable),
    .d       ({in_tag, in_data}),
    .q       (skid_q)
  );

  no_input_when_full : assert property (
    @(posedge clk) disable iff (!checks_n) !(in_valid && skid_valid_q)
  );

endmodule
