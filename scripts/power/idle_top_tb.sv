`timescale 1ns/1ps

module idle_top_tb;

  localparam realtime PERIOD = 1.176;
  // both resets low for four aclk cycles
  localparam int RESET_CYCLES = 8;

  int settle_cycles;
  int window_cycles;
  string vcd;

  logic           clk;
  logic           aclk;
  logic           rst_n;
  logic           aresetn;
  wire            au_ready;
  wire            flt_valid;
  wire  [511:0]   flt_data;
  wire  [11:0]    flt_tag;
  wire            l2_req_valid;
  wire  [63:0]    l2_req_data;
  wire            axi_awready;
  wire            axi_wready;
  wire            axi_bvalid;
  wire  [1:0]     axi_bresp;
  wire            axi_arready;
  wire            axi_rvalid;
  wire  [31:0]    axi_rdata;
  wire  [1:0]     axi_rresp;
  wire  [25:0]    scan_out;

  // every input at its idle value: no quad, the filter ready, no L2 credit or fill, AXI4-Lite
  // idle with both response readies high
  naartjie_tl1 u_top (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (26'b0),
    .scan_out       (scan_out),
    .au_valid       (1'b0),
    .au_ready       (au_ready),
    .au_quad        (192'b0),
    .flt_valid      (flt_valid),
    .flt_ready      (1'b1),
    .flt_data       (flt_data),
    .flt_tag        (flt_tag),
    .l2_req_valid   (l2_req_valid),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     (9'b0),
    .l2_fill_sector (2'b0),
    .l2_fill_data   (256'b0),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     (12'b0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'b0),
    .axi_wstrb      (4'b0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     (12'b0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // aclk is clk divided by two, every rising aclk edge on a rising clk edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      aclk = ~aclk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // outputs of an idle, enabled cache
  task automatic check_idle(string when);
    if ({flt_valid, l2_req_valid, axi_bvalid, axi_rvalid} !== '0
        || {au_ready, axi_awready, axi_wready, axi_arready} !== 4'b1111) begin
      $fatal(1, "idle_power: top not idle %s: au_ready %b flt_valid %b l2_req_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
             when, au_ready, flt_valid, l2_req_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
    end
  endtask

  initial begin
    if (!$value$plusargs("settle=%d", settle_cycles)) settle_cycles = 200;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 400;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "idle.vcd";

    // both resets, released together just after a rising edge of both clocks
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge aclk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // settle, then record whole aclk cycles from a falling clk edge
    repeat (settle_cycles) @(negedge clk);
    check_idle("after the settling cycles");
    $dumpfile(vcd);
    $dumpvars(0, u_top);
    repeat (window_cycles) @(negedge clk);
    $dumpflush;
    check_idle("at the end of the window");
    $display("idle_power: PASS, %0d cycles recorded from %0t", window_cycles,
             $realtime - window_cycles * PERIOD);
    $finish;
  end

endmodule
