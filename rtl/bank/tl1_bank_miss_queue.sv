module tl1_bank_miss_queue
  import tl1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                checks_n,
  input  logic                scan_en,

  // push from B3
  input  logic                push,
  input  logic [SET_W-1:0]    push_set,
  input  logic [TAG_W-1:0]    push_tag,
  input  logic [WAY_W-1:0]    push_way,
  input  logic [1:0]          push_sector,
  output logic                room,

  // requests to the hub
  output logic                req_valid,
  output logic [SET_W-1:0]    req_set,
  output logic [TAG_W-1:0]    req_tag,
  output logic [WAY_W-1:0]    req_way,
  output logic [SECTORS-1:0]  req_sector_mask,
  input  logic                req_credit
);

  localparam int ENTRY_W = SET_W + TAG_W + WAY_W + 2;
  localparam int DEPTH = MISS_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(REQ_BUF_DEPTH + 1);

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [DEPTH-1:0]              entry_clk;
  logic [PTR_W-1:0]              write_ptr;
  logic [PTR_W-1:0]              read_ptr;
  logic [COUNT_W-1:0]            count;
  logic                          credit_q;
  logic [CREDIT_W-1:0]           credits;
  logic                          send;
  logic                          req_clk;
  logic [SET_W-1:0]              head_set;
  logic [TAG_W-1:0]              head_tag;
  logic [WAY_W-1:0]              head_way;
  logic [1:0]                    head_sector;

  // room for one more request behind the one in B3
  assign room = (count + COUNT_W'(push)) < COUNT_W'(DEPTH);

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
      value <= {push_sector, push_way, push_tag, push_set};
    end

    assign entry[i] = value;
  end

  assign {head_sector, head_way, head_tag, head_set} = entry[read_ptr];

  // a request leaves when the hub has room for it, counting a credit returned in this cycle
  assign send = (count != '0) && (credits != '0 || credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit_q <= 1'b0;
      credits <= CREDIT_W'(REQ_BUF_DEPTH);
      req_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (send) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(send);
      credit_q <= req_credit;
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_q);
      req_valid <= send;
    end
  end

  // request register
  tl1_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  // the base revision always fetches the whole line
  always_ff @(posedge req_clk) begin
    req_set <= head_set;
    req_tag <= head_tag;
    req_way <= head_way;
    req_sector_mask <= tl1_rev_pkg::SECTORED ? SECTORS'(1) << head_sector : '1;
  end

  queue_overflow: assert property (@(posedge clk) disable iff (!checks_n) !(push && !send && count == COUNT_W'(DEPTH)));
  credit_overflow: assert property (@(posedge clk) disable iff (!checks_n) !(credit_q && !send && credits == CREDIT_W'(REQ_BUF_DEPTH)));

endmodule
