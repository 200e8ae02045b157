module tl1_l2_link
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // hub side
  input  logic                 hub_req_valid,
  input  logic [63:0]          hub_req_data,
  output logic                 hub_req_credit,
  output logic                 hub_fill_valid,
  output logic [FILL_ID_W-1:0] hub_fill_id,
  output logic [1:0]           hub_fill_sector,
  output logic [BEAT_BITS-1:0] hub_fill_data,

  // L2 side
  output logic                 l2_req_valid,
  output logic [63:0]          l2_req_data,
  input  logic                 l2_req_credit,
  input  logic                 l2_fill_valid,
  input  logic [FILL_ID_W-1:0] l2_fill_id,
  input  logic [1:0]           l2_fill_sector,
  input  logic [BEAT_BITS-1:0] l2_fill_data
);

  logic                 rst_q;
  logic                 req_valid_q;
  logic [63:0]          req_data_q;
  logic                 credit_q;
  logic                 fill_valid_q;
  logic [FILL_ID_W-1:0] fill_id_q;
  logic [1:0]           fill_sector_q;
  logic [BEAT_BITS-1:0] fill_data_q;
  logic                 req_clk;
  logic                 fill_clk;

  // registered reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // request out
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= hub_req_valid;
    end
  end

  tl1_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (hub_req_valid),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_data_q <= hub_req_data;
  end

  assign l2_req_valid = req_valid_q & rst_n;
  assign l2_req_data = req_data_q;

  // credit and fill in
  // Credits and beats are dropped in every cycle in which rst_n is low at the port.
  always_ff @(posedge clk) begin
    credit_q <= l2_req_credit & rst_n;
    fill_valid_q <= l2_fill_valid & rst_n;
  end

  tl1_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (l2_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_id_q <= l2_fill_id;
    fill_sector_q <= l2_fill_sector;
    fill_data_q <= l2_fill_data;
  end

  assign hub_req_credit = credit_q;
  assign hub_fill_valid = fill_valid_q;
  assign hub_fill_id = fill_id_q;
  assign hub_fill_sector = fill_sector_q;
  assign hub_fill_data = fill_data_q;

endmodule
