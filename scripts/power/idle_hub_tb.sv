`timescale 1ns/1ps

module idle_hub_tb;

  localparam realtime PERIOD = 1.176;
  localparam int RESET_CYCLES = 8;

  int settle_cycles;
  int window_cycles;
  string vcd;

  logic           clk;
  logic           rst_n;
  wire            au_ready;
  wire            flt_valid;
  wire  [511:0]   flt_data;
  wire  [11:0]    flt_tag;
  wire  [3:0]     bk_lk_valid;
  wire  [19:0]    bk_lk_set;
  wire  [135:0]   bk_lk_tag;
  wire  [11:0]    bk_lk_chunk;
  wire  [27:0]    bk_lk_seq;
  wire  [27:0]    bk_head_seq;
  wire  [3:0]     bk_ret_credit;
  wire  [3:0]     bk_req_credit;
  wire  [3:0]     bk_fill_valid;
  wire  [4:0]     fill_w_set;
  wire  [1:0]     fill_w_way;
  wire  [1:0]     fill_w_sector;
  wire  [255:0]   fill_w_data;
  wire  [4:0]     fill_e_set;
  wire  [1:0]     fill_e_way;
  wire  [1:0]     fill_e_sector;
  wire  [255:0]   fill_e_data;
  wire  [3:0]     bk_invalidate;
  wire            l2_req_valid;
  wire  [63:0]    l2_req_data;
  wire            inv_done;
  wire  [7:0]     status_in_flight;
  wire            status_idle;
  wire  [2:0]     events;
  wire  [5:0]     scan_out;

  // every input at its idle value: no quad, the filter ready, no bank traffic or credit, no L2
  // credit or fill, no invalidation
  tl1_hub u_hub (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (6'b0),
    .scan_out           (scan_out),
    .au_valid           (1'b0),
    .au_ready           (au_ready),
    .au_quad            (192'b0),
    .flt_valid          (flt_valid),
    .flt_ready          (1'b1),
    .flt_data           (flt_data),
    .flt_tag            (flt_tag),
    .bk_lk_valid        (bk_lk_valid),
    .bk_lk_set          (bk_lk_set),
    .bk_lk_tag          (bk_lk_tag),
    .bk_lk_chunk        (bk_lk_chunk),
    .bk_lk_seq          (bk_lk_seq),
    .bk_lk_credit       (4'b0),
    .bk_head_seq        (bk_head_seq),
    .bk_ret_valid       (4'b0),
    .bk_ret_data        (512'b0),
    .bk_ret_credit      (bk_ret_credit),
    .bk_req_valid       (4'b0),
    .bk_req_set         (20'b0),
    .bk_req_tag         (136'b0),
    .bk_req_way         (8'b0),
    .bk_req_sector_mask (16'b0),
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
    .l2_req_valid       (l2_req_valid),
    .l2_req_data        (l2_req_data),
    .l2_req_credit      (1'b0),
    .l2_fill_valid      (1'b0),
    .l2_fill_id         (9'b0),
    .l2_fill_sector     (2'b0),
    .l2_fill_data       (256'b0),
    .cfg_invalidate     (1'b0),
    .inv_done           (inv_done),
    .status_in_flight   (status_in_flight),
    .status_idle        (status_idle),
    .ev_stall_window    (events[0]),
    .ev_stall_bank      (events[1]),
    .ev_stall_credit    (events[2])
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // outputs of an idle hub that takes quads
  task automatic check_idle(string when);
    if ({flt_valid, bk_lk_valid, bk_ret_credit, bk_req_credit, bk_fill_valid, bk_invalidate, l2_req_valid,
         inv_done, status_in_flight, events} !== '0 || {au_ready, status_idle} !== 2'b11) begin
      $fatal(1, "idle_power: hub not idle %s: au_ready %b status_idle %b in flight %h flt_valid %b lookups %b l2_req_valid %b events %b",
             when, au_ready, status_idle, status_in_flight, flt_valid, bk_lk_valid, l2_req_valid, events);
    end
  endtask

  initial begin
    if (!$value$plusargs("settle=%d", settle_cycles)) settle_cycles = 200;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 400;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "idle.vcd";

    // reset, released just after a rising edge
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;

    // settle, then record whole cycles from a falling edge
    repeat (settle_cycles) @(negedge clk);
    check_idle("after the settling cycles");
    $dumpfile(vcd);
    $dumpvars(0, u_hub);
    repeat (window_cycles) @(negedge clk);
    $dumpflush;
    check_idle("at the end of the window");
    $display("idle_power: PASS, %0d cycles recorded from %0t", window_cycles,
             $realtime - window_cycles * PERIOD);
    $finish;
  end

endmodule
