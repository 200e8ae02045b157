module tl1_bank_tag_stage
  import tl1_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           checks_n,
  input  logic                           scan_en,

  // lookups from the input fifo
  input  logic                           head_valid,
  input  logic [SET_W-1:0]               head_set,
  input  logic [TAG_W-1:0]               head_tag,
  input  logic [CHUNK_W-1:0]             head_chunk,
  input  logic [SEQ_W-1:0]               head_seq,
  output logic                           pop,
  output logic                           lk_credit,

  // tag write of the allocation in B3
  input  logic                           write,
  input  logic [SET_W-1:0]               write_set,
  input  logic [WAY_W-1:0]               write_way,
  input  logic [TAG_W-1:0]               write_tag,

  // lookup in B2
  input  logic                           decide,
  output logic                           b2_valid,
  output logic [SET_W-1:0]               b2_set,
  output logic [SETS-1:0]                b2_set_onehot,
  output logic [TAG_W-1:0]               b2_tag,
  output logic [CHUNK_W-1:0]             b2_chunk,
  output logic [SEQ_W-1:0]               b2_seq,
  output logic [WAYS-1:0][TAG_W-1:0]     b2_tags
);

  localparam int LOOKUP_W = SET_W + TAG_W + CHUNK_W + SEQ_W;
  localparam int HOLD = 2;

  logic                                  issue;
  logic                                  r_valid;
  logic [LOOKUP_W-1:0]                   r_lookup;
  logic                                  r_clk;
  logic [SET_W-1:0]                      r_set;
  logic [WAYS-1:0][TAG_W-1:0]            r_tags_read;
  logic [WAYS-1:0][TAG_W-1:0]            r_tags_fixed;

  logic [HOLD-1:0]                       hold_valid;
  logic [HOLD-1:0][LOOKUP_W-1:0]         hold_lookup;
  logic [HOLD-1:0][WAYS-1:0][TAG_W-1:0]  hold_tags;
  logic [HOLD-1:0][WAYS-1:0][TAG_W-1:0]  hold_tags_fixed;
  logic [HOLD-1:0]                       hold_load;
  logic [HOLD-1:0]                       hold_replaced;
  logic [HOLD-1:0]                       hold_lookup_clk;
  logic [HOLD-1:0]                       hold_tags_clk;
  logic [HOLD-1:0][LOOKUP_W-1:0]         hold_lookup_next;
  logic [HOLD-1:0][WAYS-1:0][TAG_W-1:0]  hold_tags_next;

  logic                                  b2_open;
  logic                                  b2_load;
  logic                                  b2_replaced;
  logic                                  b2_lookup_clk;
  logic                                  b2_tags_clk;
  logic [LOOKUP_W-1:0]                   b2_lookup;
  logic [WAYS-1:0][TAG_W-1:0]            b2_tags_fixed;
  logic [LOOKUP_W-1:0]                   source_lookup;
  logic [WAYS-1:0][TAG_W-1:0]            source_tags;
  logic [SET_W-1:0]                      source_set;

  logic                                  take_hold;
  logic                                  park;
  logic [1:0]                            hold_count;
  logic [1:0]                            hold_count_next;

  // tag read, issued only while H and R hold at most one lookup between them, so that a read
  // issued as B2 starts to wait still finds an entry of H when it arrives
  assign issue = head_valid && !write && !hold_valid[1] && !(hold_valid[0] && r_valid);
  assign pop = issue;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tl1_tag_sram u_tag (
      .clk       (clk),
      .rst_n     (checks_n),
      .read      (issue),
      .write     (write && write_way == WAY_W'(w)),
      .address   (write ? write_set : head_set),
      .write_tag (write_tag),
      .read_tag  (r_tags_read[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_credit <= 1'b0;
    end else begin
      lk_credit <= issue;
    end
  end

  // stage R
  tl1_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_lookup <= {head_seq, head_chunk, head_tag, head_set};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue;
    end
  end

  assign r_set = r_lookup[SET_W-1:0];

  // correction by the allocation in B3, whose tag is written in this cycle; every held copy
  // takes it, and B2 applies it to its own register in the compare
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      r_tags_fixed[w] = (write && write_set == r_set && write_way == WAY_W'(w)) ? write_tag : r_tags_read[w];
      b2_tags_fixed[w] = (write && write_set == b2_set && write_way == WAY_W'(w)) ? write_tag : b2_tags[w];
      for (int h = 0; h < HOLD; h++) begin
        hold_tags_fixed[h][w] = (write && write_set == hold_lookup[h][SET_W-1:0] && write_way == WAY_W'(w))
                                ? write_tag : hold_tags[h][w];
      end
    end
  end

  // movement between R, H and B2
  assign b2_open = !b2_valid || decide;
  assign b2_load = b2_open && (hold_valid[0] || r_valid);
  assign take_hold = b2_load && hold_valid[0];
  assign park = r_valid && !(b2_load && !hold_valid[0]);

  assign hold_count = {1'b0, hold_valid[0]} + {1'b0, hold_valid[1]};
  assign hold_count_next = hold_count - {1'b0, take_hold} + {1'b0, park};

  assign hold_load[0] = take_hold ? (hold_valid[1] || park) : (park && !hold_valid[0]);
  assign hold_load[1] = take_hold ? (hold_valid[1] && park) : (park && hold_valid[0]);
  assign hold_lookup_next[0] = (take_hold && hold_valid[1]) ? hold_lookup[1] : r_lookup;
  assign hold_tags_next[0] = (take_hold && hold_valid[1]) ? hold_tags_fixed[1] : r_tags_fixed;
  assign hold_lookup_next[1] = r_lookup;
  assign hold_tags_next[1] = r_tags_fixed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid[0] <= (hold_count_next != 2'd0);
      hold_valid[1] <= (hold_count_next == 2'd2);
    end
  end

  // stage H, two entries
  for (genvar h = 0; h < HOLD; h++) begin : g_hold
    assign hold_replaced[h] = write && write_set == hold_lookup[h][SET_W-1:0];

    tl1_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      (hold_load[h]),
      .test_enable (scan_en),
      .gated_clk   (hold_lookup_clk[h])
    );

    tl1_clock_gate u_tags_gate (
      .clk         (clk),
      .enable      (hold_load[h] || hold_replaced[h]),
      .test_enable (scan_en),
      .gated_clk   (hold_tags_clk[h])
    );

    logic [LOOKUP_W-1:0]        lookup;
    logic [WAYS-1:0][TAG_W-1:0] tags;

    always_ff @(posedge hold_lookup_clk[h]) begin
      lookup <= hold_lookup_next[h];
    end

    always_ff @(posedge hold_tags_clk[h]) begin
      tags <= hold_load[h] ? hold_tags_next[h] : hold_tags_fixed[h];
    end

    assign hold_lookup[h] = lookup;
    assign hold_tags[h] = tags;
  end

  // stage B2 register
  assign source_lookup = hold_valid[0] ? hold_lookup[0] : r_lookup;
  assign source_tags = hold_valid[0] ? hold_tags_fixed[0] : r_tags_fixed;
  assign source_set = source_lookup[SET_W-1:0];
  assign b2_replaced = write && write_set == b2_set;

  tl1_clock_gate u_b2_lookup_gate (
    .clk         (clk),
    .enable      (b2_load),
    .test_enable (scan_en),
    .gated_clk   (b2_lookup_clk)
  );

  tl1_clock_gate u_b2_tags_gate (
    .clk         (clk),
    .enable      (b2_load || b2_replaced),
    .test_enable (scan_en),
    .gated_clk   (b2_tags_clk)
  );

  always_ff @(posedge b2_lookup_clk) begin
    b2_lookup <= source_lookup;
    b2_set_onehot <= SETS'(1) << source_set;
  end

  always_ff @(posedge b2_tags_clk) begin
    b2_tags <= b2_load ? source_tags : b2_tags_fixed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b2_load || (b2_valid && !decide);
    end
  end

  assign {b2_seq, b2_chunk, b2_tag, b2_set} = b2_lookup;

  hold_order: assert property (@(posedge clk) disable iff (!checks_n) !(hold_valid[1] && !hold_valid[0]));
  hold_overflow: assert property (@(posedge clk) disable iff (!checks_n) !(hold_valid[1] && park && !take_hold));

endmodule
