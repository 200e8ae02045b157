module tl1_hub_window
  import tl1_pkg::*;
#(
  parameter int ENTRY_W = 24
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                  checks_n,

  // tail, from the split
  input  logic                   write_enable,
  input  logic [ENTRY_W-1:0]     write_entry,
  input  logic [SEQ_W-1:0]       tail_seq,

  // head, to the data stage
  output logic                   head_valid,
  output logic [QTAG_W-1:0]      head_tag,
  output logic [SLOTS-1:0]       head_slot_valid,
  output logic [SLOTS*BANKS-1:0] head_slot_select,
  output logic [SEQ_W-1:0]       head_seq,
  input  logic                   retire,

  output logic [BANKS*SEQ_W-1:0] bk_head_seq
);

  localparam int RAM_W = 128;
  localparam int HALF_W = RAM_W / 2;
  localparam int LOW_W = ENTRY_W / 2;

  logic [RAM_W-1:0]   write_data;
  logic [RAM_W-1:0]   read_data;
  logic               read_enable;
  logic [SEQ_W-1:0]   read_seq_q;
  logic               pending_q;
  logic               next_valid_q;
  logic [ENTRY_W-1:0] next_entry_q;
  logic [ENTRY_W-1:0] incoming;
  logic               keep_head;
  logic [1:0]         held;
  logic [ENTRY_W-1:0] head_next;

  // the entry is split between the two register files, its low half in the first and its high half
  // in the second, so that both hold live data
  assign write_data = {HALF_W'(write_entry[ENTRY_W-1:LOW_W]), HALF_W'(write_entry[LOW_W-1:0])};

  tl1_window_ram u_ram (
    .clk           (clk),
    .checks_n      (checks_n),
    .write_enable  (write_enable),
    .write_address (tail_seq[SEQ_W-2:0]),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_seq_q[SEQ_W-2:0]),
    .read_data     (read_data)
  );

  // prefetch queue: head entry, next entry, and the read in flight
  // A read is issued only when at most one entry stays held, so the queue never overflows.
  assign incoming = {read_data[HALF_W +: ENTRY_W - LOW_W], read_data[LOW_W-1:0]};
  assign keep_head = head_valid & ~retire;
  assign held = 2'(keep_head) + 2'(next_valid_q) + 2'(pending_q);
  assign read_enable = (read_seq_q != tail_seq) & (held <= 2'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_seq_q <= '0;
      pending_q <= 1'b0;
      head_valid <= 1'b0;
      next_valid_q <= 1'b0;
      head_seq <= '0;
      bk_head_seq <= '0;
    end
    else begin
      if (read_enable) begin
        read_seq_q <= read_seq_q + SEQ_W'(1);
      end
      pending_q <= read_enable;
      if (keep_head) begin
        next_valid_q <= next_valid_q | pending_q;
      end
      else begin
        head_valid <= next_valid_q | pending_q;
        next_valid_q <= next_valid_q & pending_q;
      end
      if (retire) begin
        head_seq <= head_seq + SEQ_W'(1);
      end
      bk_head_seq <= {BANKS{head_seq}};
    end
  end

  // The head's slot banks are held decoded, one bit per slot and bank, because they select
  // 512 bits of return data in the data stage.
  assign head_next = next_valid_q ? next_entry_q : incoming;

  always_ff @(posedge clk) begin
    if (!keep_head) begin
      head_tag <= head_next[ENTRY_W-1 -: QTAG_W];
      head_slot_valid <= head_next[2*SLOTS +: SLOTS];
      for (int n = 0; n < SLOTS; n++) begin
        head_slot_select[BANKS*n +: BANKS] <= BANKS'(1) << head_next[2*n +: 2];
      end
    end
    if (keep_head ? ~next_valid_q : next_valid_q) begin
      next_entry_q <= incoming;
    end
  end

  retire_only_head : assert property (
    @(posedge clk) disable iff (!checks_n) !(retire && !head_valid)
  );

endmodule
