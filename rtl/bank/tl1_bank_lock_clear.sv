module tl1_bank_lock_clear
  import tl1_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [SEQ_W-1:0]                      head_seq,
  input  logic [SETS-1:0][WAYS-1:0][SEQ_W-1:0]  line_seq,
  output logic [SETS-1:0][WAYS-1:0]             unlock
);

  logic [SEQ_W-1:0] head_q;
  logic [SETS-1:0][WAYS-1:0][SEQ_W-1:0] distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= head_seq;
    end
  end

  // a line is released once the head has passed its youngest reference
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        distance[s][w] = head_q - line_seq[s][w];
        unlock[s][w] = distance[s][w] != '0 && distance[s][w] <= SEQ_W'(WINDOW_DEPTH);
      end
    end
  end

endmodule
