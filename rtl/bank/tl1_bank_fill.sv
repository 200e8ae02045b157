module tl1_bank_fill
  import tl1_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fill_valid,
  input  logic [SET_W-1:0]      fill_set,
  input  logic [WAY_W-1:0]      fill_way,
  input  logic [1:0]            fill_sector,
  input  logic [BEAT_BITS-1:0]  fill_data,

  output logic                  beat_valid,
  output logic [SET_W-1:0]      beat_set,
  output logic [WAY_W-1:0]      beat_way,
  output logic [1:0]            beat_sector,
  output logic [BEAT_BITS-1:0]  beat_data
);

  logic beat_clk;

  // fill register
  tl1_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_set <= fill_set;
    beat_way <= fill_way;
    beat_sector <= fill_sector;
    beat_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

endmodule
