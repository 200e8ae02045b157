module tl1_bank_retire_queue
  import tl1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                checks_n,
  input  logic                scan_en,

  // push from B3
  input  logic                push,
  input  logic                push_allocate,
  input  logic [SET_W-1:0]    push_set,
  input  logic [WAY_W-1:0]    push_way,
  input  logic [CHUNK_W-1:0]  push_chunk,
  output logic                room,

  // oldest entry, to the data stage
  output logic                head_valid,
  output logic [SET_W-1:0]    head_set,
  output logic [WAY_W-1:0]    head_way,
  output logic [CHUNK_W-1:0]  head_chunk,
  input  logic                pop,

  // entries waiting on the sector of the lookup in B2, by way
  input  logic [SET_W-1:0]    search_set,
  input  logic [1:0]          search_sector,
  output logic [WAYS-1:0]     pending
);

  localparam int ENTRY_W = SET_W + WAY_W + CHUNK_W;
  localparam int DEPTH = RETIRE_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0]              entry_clk;
  logic [PTR_W-1:0]              write_ptr;
  logic [PTR_W-1:0]              read_ptr;
  logic [COUNT_W-1:0]            count;
  logic [PTR_W-1:0]              read_next;
  logic [PTR_W-1:0]              read_after;
  logic [ENTRY_W-1:0]            push_entry;
  logic [ENTRY_W-1:0]            head;
  logic [ENTRY_W-1:0]            head_next;

  // room for one more lookup behind the one in B3
  assign room = (count + COUNT_W'(push)) < COUNT_W'(DEPTH);

  assign push_entry = {push_chunk, push_way, push_set};
  assign read_next = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  // the oldest entry is kept in a register, so that the data read starts from a flip-flop
  assign read_after = pop ? read_next : read_ptr;
  assign head_next = (push && write_ptr == read_after) ? push_entry : (pop ? entry[read_next] : entry[read_ptr]);

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  assign head_valid = (count != '0);
  assign {head_chunk, head_way, head_set} = head;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tl1_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_entry;
    end

    assign entry[i] = value;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      read_ptr <= read_after;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_ptr == PTR_W'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_ptr == PTR_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // search for a request in flight
  if (tl1_rev_pkg::SECTORED) begin : g_search
    always_comb begin
      pending = '0;
      for (int i = 0; i < DEPTH; i++) begin
        for (int w = 0; w < WAYS; w++) begin
          pending[w] |= entry_valid[i]
                        && entry[i][SET_W-1:0] == search_set
                        && entry[i][SET_W+WAY_W-1:SET_W] == WAY_W'(w)
                        && entry[i][ENTRY_W-1:ENTRY_W-2] == search_sector;
        end
      end
    end
  end else begin : g_no_search
    assign pending = '0;
  end

  // checks
  queue_overflow: assert property (@(posedge clk) disable iff (!checks_n) !(push && !pop && count == COUNT_W'(DEPTH)));
  queue_underflow: assert property (@(posedge clk) disable iff (!checks_n) !(pop && count == '0));

  // no lookup still waits on a line that is being replaced
  always_ff @(posedge clk) begin
    if (checks_n && push && push_allocate) begin
      for (int i = 0; i < DEPTH; i++) begin
        assert (!(entry_valid[i] && entry[i][SET_W+WAY_W-1:0] == {push_way, push_set}));
      end
    end
  end

endmodule
