module tl1_hub_credit_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic            checks_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             front_valid,
  output logic [WIDTH-1:0] front_data,
  input  logic             pop,

  output logic             credit
);

  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [DEPTH-1:0] entry_valid_q;
  logic [WIDTH-1:0] entry_q [DEPTH];

  // entries, written straight from the port
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    tl1_hub_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write_valid & write_select_q[k]),
      .d       (write_data),
      .q       (entry_q[k])
    );
  end

  // pointers and valid flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      entry_valid_q <= '0;
      credit <= 1'b0;
    end
    else begin
      if (write_valid) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      entry_valid_q <= (entry_valid_q & ~(read_select_q & {DEPTH{pop}})) | (write_select_q & {DEPTH{write_valid}});
      credit <= pop;
    end
  end

  // front entry
  always_comb begin
    front_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      front_data = front_data | (entry_q[k] & {WIDTH{read_select_q[k]}});
    end
  end

  assign front_valid = |entry_valid_q;

  no_write_to_full_entry : assert property (
    @(posedge clk) disable iff (!checks_n) !(write_valid && |(write_select_q & entry_valid_q))
  );

  no_pop_when_empty : assert property (
    @(posedge clk) disable iff (!checks_n) !(pop && !front_valid)
  );

endmodule
