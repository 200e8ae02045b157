`timescale 1ns/1ps

module idle_bank_tb;

  localparam realtime PERIOD = 1.176;
  localparam int RESET_CYCLES = 8;

  int settle_cycles;
  int window_cycles;
  string vcd;

  logic           clk;
  logic           rst_n;
  wire            lk_credit;
  wire            ret_valid;
  wire  [127:0]   ret_data;
  wire            req_valid;
  wire  [4:0]     req_set;
  wire  [33:0]    req_tag;
  wire  [1:0]     req_way;
  wire  [3:0]     req_sector_mask;
  wire  [3:0]     scan_out;
  wire  [4:0]     events;

  // every input at its idle value: no lookup, fill, credit or invalidation, window head at its
  // reset value
  tl1_bank u_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .lk_valid        (1'b0),
    .lk_set          (5'b0),
    .lk_tag          (34'b0),
    .lk_chunk        (3'b0),
    .lk_seq          (7'b0),
    .lk_credit       (lk_credit),
    .head_seq        (7'b0),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_credit      (1'b0),
    .req_valid       (req_valid),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_way         (req_way),
    .req_sector_mask (req_sector_mask),
    .req_credit      (1'b0),
    .fill_valid      (1'b0),
    .fill_set        (5'b0),
    .fill_way        (2'b0),
    .fill_sector     (2'b0),
    .fill_data       (256'b0),
    .invalidate      (1'b0),
    .ev_hit          (events[0]),
    .ev_miss         (events[1]),
    .ev_sector_miss  (events[2]),
    .ev_stall_lock   (events[3]),
    .ev_stall_queue  (events[4])
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // outputs of an idle bank
  task automatic check_idle(string when);
    if ({lk_credit, ret_valid, req_valid, events} !== '0) begin
      $fatal(1, "idle_power: bank not idle %s: lk_credit %b ret_valid %b req_valid %b events %b", when,
             lk_credit, ret_valid, req_valid, events);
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
    $dumpvars(0, u_bank);
    repeat (window_cycles) @(negedge clk);
    $dumpflush;
    check_idle("at the end of the window");
    $display("idle_power: PASS, %0d cycles recorded from %0t", window_cycles,
             $realtime - window_cycles * PERIOD);
    $finish;
  end

endmodule
