module tl1_bank_data_stage
  import tl1_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    checks_n,
  input  logic                                    scan_en,

  // oldest retire-queue entry
  input  logic                                    head_valid,
  input  logic [SET_W-1:0]                        head_set,
  input  logic [WAY_W-1:0]                        head_way,
  input  logic [CHUNK_W-1:0]                      head_chunk,
  output logic                                    pop,
  input  logic [SETS-1:0][WAYS-1:0][SECTORS-1:0]  line_sector,

  // fill beat
  input  logic                                    beat_valid,
  input  logic [SET_W-1:0]                        beat_set,
  input  logic [WAY_W-1:0]                        beat_way,
  input  logic [1:0]                              beat_sector,
  input  logic [BEAT_BITS-1:0]                    beat_data,

  // returns to the hub
  output logic                                    ret_valid,
  output logic [CHUNK_BITS-1:0]                   ret_data,
  input  logic                                    ret_credit
);

  localparam int MEMORIES = 4;
  localparam int CREDIT_W = $clog2(RET_FIFO_DEPTH + 1);

  logic [SECTORS-1:0]                    head_sectors;
  logic                                  present;
  logic                                  fill_busy;
  logic                                  read;
  logic [MEMORIES-1:0]                   memory_read;
  logic [MEMORIES-1:0]                   memory_write;
  logic [MEMORIES-1:0][7:0]              memory_address;
  logic [MEMORIES-1:0][CHUNK_BITS-1:0]   memory_data;
  logic                                  read_pending;
  logic [1:0]                            read_memory;
  logic                                  credit_q;
  logic [CREDIT_W-1:0]                   credits;
  logic                                  ret_clk;

  // data present: the whole line in the base revision, the chunk's sector in the final one
  assign head_sectors = line_sector[head_set][head_way];
  assign present = tl1_rev_pkg::SECTORED ? head_sectors[head_chunk[CHUNK_W-1:1]] : &head_sectors;

  // a fill beat writes a pair of memories and wins over the read
  assign fill_busy = beat_valid && beat_sector[0] == head_chunk[1];
  // a credit returned in this cycle can be spent at once, to keep the return loop short
  assign read = head_valid && present && (credits != '0 || credit_q) && !fill_busy;
  assign pop = read;

  // chunk c of a line is in memory c mod 4
  for (genvar i = 0; i < MEMORIES; i++) begin : g_memory
    assign memory_write[i] = beat_valid && beat_sector[0] == 1'(i / 2);
    assign memory_read[i] = read && head_chunk[1:0] == 2'(i);
    assign memory_address[i] = memory_write[i] ? {beat_set, beat_way, beat_sector[1]}
                                               : {head_set, head_way, head_chunk[2]};

    tl1_data_sram u_data (
      .clk        (clk),
      .rst_n      (checks_n),
      .read       (memory_read[i]),
      .write      (memory_write[i]),
      .address    (memory_address[i]),
      .write_data (beat_data[(i % 2) * CHUNK_BITS +: CHUNK_BITS]),
      .read_data  (memory_data[i])
    );
  end

  // return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      ret_valid <= 1'b0;
      credit_q <= 1'b0;
      credits <= CREDIT_W'(RET_FIFO_DEPTH);
    end else begin
      read_pending <= read;
      ret_valid <= read_pending;
      credit_q <= ret_credit;
      credits <= credits - CREDIT_W'(read) + CREDIT_W'(credit_q);
    end
  end

  always_ff @(posedge clk) begin
    read_memory <= head_chunk[1:0];
  end

  tl1_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data <= memory_data[read_memory];
  end

  credit_overflow: assert property (@(posedge clk) disable iff (!checks_n) !(credit_q && !read && credits == CREDIT_W'(RET_FIFO_DEPTH)));

endmodule
