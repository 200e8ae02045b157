module tl1_event_capture
  import tl1_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // port events
  input  logic               quad_accept,
  input  logic [SLOTS-1:0]   quad_slot_valid,
  input  logic               fill_beat,
  input  logic               filter_stall,

  // hub events
  input  logic               hub_stall_window,
  input  logic               hub_stall_bank,
  input  logic               hub_stall_credit,

  // bank events, bank b in bit b
  input  logic [BANKS-1:0]   bank_hit,
  input  logic [BANKS-1:0]   bank_miss,
  input  logic [BANKS-1:0]   bank_sector_miss,
  input  logic [BANKS-1:0]   bank_stall_lock,
  input  logic [BANKS-1:0]   bank_stall_queue,

  // counter k in bits [3k +: 3]
  output logic [35:0]        counter_increment
);

  logic               rst_q;
  logic               quad_q;
  logic [SLOTS-1:0]   lookup_q;
  logic               fill_q;
  logic               filter_stall_q;
  logic               stall_window_q;
  logic               stall_bank_q;
  logic               stall_credit_q;
  logic [BANKS-1:0]   hit_q;
  logic [BANKS-1:0]   miss_q;
  logic [BANKS-1:0]   sector_miss_q;
  logic [BANKS-1:0]   stall_lock_q;
  logic [BANKS-1:0]   stall_queue_q;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // registered reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      quad_q <= 1'b0;
      lookup_q <= '0;
      fill_q <= 1'b0;
      filter_stall_q <= 1'b0;
      stall_window_q <= 1'b0;
      stall_bank_q <= 1'b0;
      stall_credit_q <= 1'b0;
      hit_q <= '0;
      miss_q <= '0;
      sector_miss_q <= '0;
      stall_lock_q <= '0;
      stall_queue_q <= '0;
    end else begin
      quad_q <= quad_accept;
      lookup_q <= quad_slot_valid & {SLOTS{quad_accept}};
      fill_q <= fill_beat;
      filter_stall_q <= filter_stall;
      stall_window_q <= hub_stall_window;
      stall_bank_q <= hub_stall_bank;
      stall_credit_q <= hub_stall_credit;
      hit_q <= bank_hit;
      miss_q <= bank_miss;
      sector_miss_q <= bank_sector_miss;
      stall_lock_q <= bank_stall_lock;
      stall_queue_q <= bank_stall_queue;
    end
  end

  // increments in counter order
  assign counter_increment[2:0] = 3'(quad_q);
  assign counter_increment[5:3] = count_ones(lookup_q);
  assign counter_increment[8:6] = count_ones(hit_q);
  assign counter_increment[11:9] = count_ones(miss_q);
  assign counter_increment[14:12] = count_ones(sector_miss_q);
  assign counter_increment[17:15] = 3'(fill_q);
  assign counter_increment[20:18] = 3'(stall_window_q);
  assign counter_increment[23:21] = 3'(stall_bank_q);
  assign counter_increment[26:24] = count_ones(stall_lock_q);
  assign counter_increment[29:27] = count_ones(stall_queue_q);
  assign counter_increment[32:30] = 3'(stall_credit_q);
  assign counter_increment[35:33] = 3'(filter_stall_q);

endmodule
