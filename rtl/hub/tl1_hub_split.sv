module tl1_hub_split
  import tl1_pkg::*;
#(
  parameter int ENTRY_W = 24
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // oldest quad from the input skid
  input  logic                     quad_valid,
  input  logic [QUAD_W-1:0]        quad,
  output logic                     quad_pop,

  // window tail and head
  input  logic [SEQ_W-1:0]         head_seq,
  output logic [SEQ_W-1:0]         tail_seq,
  output logic                     window_write,
  output logic [ENTRY_W-1:0]       window_entry,

  // lookups to the banks
  output logic [BANKS-1:0]         bk_lk_valid,
  output logic [BANKS*SET_W-1:0]   bk_lk_set,
  output logic [BANKS*TAG_W-1:0]   bk_lk_tag,
  output logic [BANKS*CHUNK_W-1:0] bk_lk_chunk,
  output logic [BANKS*SEQ_W-1:0]   bk_lk_seq,
  input  logic [BANKS-1:0]         bk_lk_credit,

  // events
  output logic                     ev_stall_window,
  output logic                     ev_stall_bank
);

  localparam int LOOKUP_W = SET_W + TAG_W + CHUNK_W;
  localparam int CREDIT_W = $clog2(IN_FIFO_DEPTH + 1);

  logic [SLOTS-1:0]       slot_valid;
  logic [1:0]             slot_bank [SLOTS];
  logic [LOOKUP_W-1:0]    slot_lookup [SLOTS];
  logic [2*SLOTS-1:0]     slot_banks;
  logic [QTAG_W-1:0]      quad_tag;

  logic [SLOTS-1:0]       issued_q;
  logic                   entered_q;
  logic [BANKS-1:0]       credit_return_q;
  logic [CREDIT_W-1:0]    credit_count_q [BANKS];

  logic                   window_full;
  logic                   active;
  logic [SLOTS-1:0]       remaining;
  logic [SLOTS-1:0]       candidate [BANKS];
  logic [SLOTS-1:0]       pick [BANKS];
  logic [BANKS-1:0]       has_credit;
  logic [BANKS-1:0]       wanted;
  logic [BANKS-1:0]       issue;
  logic [SLOTS-1:0]       issued_now;
  logic                   done;
  logic [LOOKUP_W-1:0]    lookup [BANKS];

  // slot fields
  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    assign slot_valid[n] = quad[SLOT_W*n + SLOT_W - 1];
    assign slot_bank[n] = quad[SLOT_W*n + CHUNK_W +: 2];
    assign slot_lookup[n] = {quad[SLOT_W*n + CHUNK_W + 2 +: SET_W],
                             quad[SLOT_W*n + CHUNK_W + 2 + SET_W +: TAG_W],
                             quad[SLOT_W*n +: CHUNK_W]};
    assign slot_banks[2*n +: 2] = slot_bank[n];
  end

  assign quad_tag = quad[QUAD_W-1 -: QTAG_W];

  // window room
  assign window_full = (tail_seq[SEQ_W-2:0] == head_seq[SEQ_W-2:0]) & (tail_seq[SEQ_W-1] != head_seq[SEQ_W-1]);
  assign active = quad_valid & (entered_q | ~window_full);
  assign window_write = quad_valid & ~entered_q & ~window_full;
  assign window_entry = {quad_tag, slot_valid, slot_banks};

  // lowest remaining slot for each bank
  assign remaining = slot_valid & ~issued_q;

  always_comb begin
    issued_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < SLOTS; n++) begin
        candidate[b][n] = remaining[n] & (slot_bank[n] == b[1:0]);
      end
      pick[b] = candidate[b] & (~candidate[b] + SLOTS'(1));
      has_credit[b] = (credit_count_q[b] != '0) | credit_return_q[b];
      wanted[b] = active & |candidate[b];
      issue[b] = wanted[b] & has_credit[b];
      if (issue[b]) begin
        issued_now = issued_now | pick[b];
      end
    end
  end

  assign done = active & ((remaining & ~issued_now) == '0);
  assign quad_pop = done;

  // selected slot for each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup[b] = '0;
      for (int n = 0; n < SLOTS; n++) begin
        lookup[b] = lookup[b] | (slot_lookup[n] & {LOOKUP_W{pick[b][n]}});
      end
    end
  end

  // quad progress, tail and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_q <= '0;
      entered_q <= 1'b0;
      tail_seq <= '0;
      credit_return_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credit_count_q[b] <= CREDIT_W'(IN_FIFO_DEPTH);
      end
      bk_lk_valid <= '0;
      ev_stall_window <= 1'b0;
      ev_stall_bank <= 1'b0;
    end
    else begin
      if (done) begin
        issued_q <= '0;
        entered_q <= 1'b0;
        tail_seq <= tail_seq + SEQ_W'(1);
      end
      else begin
        issued_q <= issued_q | issued_now;
        entered_q <= entered_q | window_write;
      end
      credit_return_q <= bk_lk_credit;
      for (int b = 0; b < BANKS; b++) begin
        credit_count_q[b] <= credit_count_q[b] + CREDIT_W'(credit_return_q[b]) - CREDIT_W'(issue[b]);
      end
      bk_lk_valid <= issue;
      ev_stall_window <= quad_valid & ~entered_q & window_full;
      ev_stall_bank <= |(wanted & ~has_credit);
    end
  end

  // lookup registers
  for (genvar b = 0; b < BANKS; b++) begin : g_lookup
    tl1_hub_gated_register #(
      .WIDTH (LOOKUP_W + SEQ_W)
    ) u_lookup (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (issue[b]),
      .d       ({lookup[b], tail_seq}),
      .q       ({bk_lk_set[SET_W*b +: SET_W], bk_lk_tag[TAG_W*b +: TAG_W], bk_lk_chunk[CHUNK_W*b +: CHUNK_W], bk_lk_seq[SEQ_W*b +: SEQ_W]})
    );
  end

endmodule
