module tl1_bank_input_fifo
  import tl1_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               checks_n,
  input  logic               scan_en,

  input  logic               lk_valid,
  input  logic [SET_W-1:0]   lk_set,
  input  logic [TAG_W-1:0]   lk_tag,
  input  logic [CHUNK_W-1:0] lk_chunk,
  input  logic [SEQ_W-1:0]   lk_seq,

  output logic               head_valid,
  output logic [SET_W-1:0]   head_set,
  output logic [TAG_W-1:0]   head_tag,
  output logic [CHUNK_W-1:0] head_chunk,
  output logic [SEQ_W-1:0]   head_seq,
  input  logic               pop
);

  localparam int LOOKUP_W = SET_W + TAG_W + CHUNK_W + SEQ_W;
  localparam int PTR_W = $clog2(IN_FIFO_DEPTH);
  localparam int COUNT_W = $clog2(IN_FIFO_DEPTH + 1);

  logic                               input_valid;
  logic [LOOKUP_W-1:0]                input_lookup;
  logic                               input_clk;
  logic [IN_FIFO_DEPTH-1:0][LOOKUP_W-1:0] entry;
  logic [IN_FIFO_DEPTH-1:0]           entry_clk;
  logic [PTR_W-1:0]                   write_ptr;
  logic [PTR_W-1:0]                   read_ptr;
  logic [COUNT_W-1:0]                 count;
  logic                               empty;
  logic                               push;
  logic                               fifo_pop;
  logic [LOOKUP_W-1:0]                head;
  logic [LOOKUP_W-1:0]                entry_at_read;

  // input register
  tl1_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (lk_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_lookup <= {lk_seq, lk_chunk, lk_tag, lk_set};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lk_valid;
    end
  end

  // the fifo is bypassed while it is empty
  assign empty = (count == '0);
  assign head_valid = input_valid | !empty;
  assign head = empty ? input_lookup : entry_at_read;
  assign push = input_valid & !(empty & pop);
  assign fifo_pop = pop & !empty;

  assign {head_seq, head_chunk, head_tag, head_set} = head;

  // five entries leave pointer codes 5 to 7 unused, so the read mux names only real entries
  always_comb begin
    entry_at_read = '0;
    for (int i = 0; i < IN_FIFO_DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        entry_at_read = entry[i];
      end
    end
  end

  // entries
  for (genvar i = 0; i < IN_FIFO_DEPTH; i++) begin : g_entry
    tl1_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [LOOKUP_W-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= input_lookup;
    end

    assign entry[i] = value;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(IN_FIFO_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (fifo_pop) begin
        read_ptr <= (read_ptr == PTR_W'(IN_FIFO_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(fifo_pop);
    end
  end

  // the hub holds one credit for each lookup not yet read
  fifo_overflow: assert property (@(posedge clk) disable iff (!checks_n) !(push && !fifo_pop && count == COUNT_W'(IN_FIFO_DEPTH)));

endmodule
