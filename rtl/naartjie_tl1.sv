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
  input  logic [23:0]                   scan_in,
  output logic [23:0]                   scan_out,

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

endmodule
