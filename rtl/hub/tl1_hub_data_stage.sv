module tl1_hub_data_stage
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // head quad's window entry
  input  logic                          head_valid,
  input  logic [QTAG_W-1:0]             head_tag,
  input  logic [SLOTS-1:0]              head_slot_valid,
  input  logic [SLOTS*BANKS-1:0]        head_slot_select,

  // return fifo fronts
  input  logic [BANKS-1:0]              front_valid,
  input  logic [BANKS*CHUNK_BITS-1:0]   front_data,
  output logic [BANKS-1:0]              front_pop,

  // retired quad, to the output register
  output logic                          retire,
  input  logic                          retire_ready,
  output logic [SLOTS*CHUNK_BITS-1:0]   quad_data,
  output logic [QTAG_W-1:0]             quad_tag
);

  logic [SLOTS-1:0]      arrived_q;
  logic [SLOTS-1:0]      waiting;
  logic [SLOTS-1:0]      target [BANKS];
  logic [SLOTS-1:0]      arriving;
  logic                  complete;
  logic [CHUNK_BITS-1:0] slot_front [SLOTS];
  logic [CHUNK_BITS-1:0] assembled_q [SLOTS];

  // each bank's front goes to the lowest waiting slot of the head quad in that bank
  assign waiting = head_slot_valid & ~arrived_q & {SLOTS{head_valid}};

  always_comb begin
    arriving = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < SLOTS; n++) begin
        target[b][n] = waiting[n] & head_slot_select[BANKS*n + b];
      end
      target[b] = target[b] & (~target[b] + SLOTS'(1));
      front_pop[b] = front_valid[b] & |target[b];
      if (front_valid[b]) begin
        arriving = arriving | target[b];
      end
    end
  end

  // retire in the cycle the last slot arrives
  assign complete = head_valid & ((waiting & ~arriving) == '0);
  assign retire = complete & retire_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived_q <= '0;
    end
    else if (retire) begin
      arrived_q <= '0;
    end
    else begin
      arrived_q <= arrived_q | arriving;
    end
  end

  // slot data
  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    always_comb begin
      slot_front[n] = '0;
      for (int b = 0; b < BANKS; b++) begin
        slot_front[n] = slot_front[n] | (front_data[CHUNK_BITS*b +: CHUNK_BITS] & {CHUNK_BITS{head_slot_select[BANKS*n + b]}});
      end
    end

    tl1_hub_gated_register #(
      .WIDTH (CHUNK_BITS)
    ) u_assembly (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (arriving[n]),
      .d       (slot_front[n]),
      .q       (assembled_q[n])
    );

    assign quad_data[CHUNK_BITS*n +: CHUNK_BITS] = !head_slot_valid[n] ? '0 :
                                                   arrived_q[n] ? assembled_q[n] : slot_front[n];
  end

  assign quad_tag = head_tag;

endmodule
