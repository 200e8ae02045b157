module tl1_counter
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [2:0]           increment,
  input  logic                 clear,
  input  logic                 load,
  input  logic [COUNTER_W-1:0] load_value,
  output logic [COUNTER_W-1:0] count
);

  logic [2:0]           increment_q;
  logic                 update;
  logic                 gated_clk;
  logic [COUNTER_W-1:0] count_q;

  // the events arrive from across the die, so they are registered beside the counter first
  always_ff @(posedge clk) begin
    increment_q <= increment;
  end

  assign update = ~reset_n | clear | load | (increment_q != 3'd0);

  tl1_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // a write or a clear wins over the event of its cycle
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= '0;
    end else if (load) begin
      count_q <= load_value;
    end else begin
      count_q <= count_q + COUNTER_W'(increment_q);
    end
  end

  assign count = count_q;

endmodule
