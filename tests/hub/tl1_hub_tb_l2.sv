module tl1_hub_tb_l2
  import tl1_pkg::*;
  import tl1_hub_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 req_valid,
  input  logic [63:0]          req_data,
  output logic                 req_credit,

  output logic                 fill_valid,
  output logic [FILL_ID_W-1:0] fill_id,
  output logic [1:0]           fill_sector,
  output logic [BEAT_BITS-1:0] fill_data,

  // test controls
  input  logic                 hold_credits,
  input  int                   max_delay,
  output int                   beats_outstanding,
  output int                   errors
);

  typedef struct packed {
    logic [FILL_ID_W-1:0] id;
    logic [1:0]           sector;
    logic [LINE_W-1:0]    line;
    int                   due;
  } beat_t;

  beat_t pending [$];
  int    credits_due [$];
  int    requests;
  int    credits_returned;
  int    cycle;

  always @(posedge clk) begin
    fill_valid <= 1'b0;
    req_credit <= 1'b0;
    if (!rst_n) begin
      pending.delete();
      credits_due.delete();
      requests = 0;
      credits_returned = 0;
      beats_outstanding <= 0;
    end
    else begin
      cycle++;

      // requests
      if (req_valid) begin
        logic [LINE_W-1:0]    line;
        logic [SECTORS-1:0]   mask;
        logic [FILL_ID_W-1:0] id;
        line = req_data[LINE_W-1:0];
        mask = req_data[LINE_W +: SECTORS];
        id = req_data[LINE_W + SECTORS +: FILL_ID_W];
        requests++;
        if (requests - credits_returned > L2_REQ_CREDITS) begin
          $error("l2: request %0d sent without a credit", requests);
          errors++;
        end
        if (req_data[63:54] != '0 || id[8:7] != line[1:0] || id[6:2] != line[6:2] || mask != 4'b1111) begin
          $error("l2: malformed request %h", req_data);
          errors++;
        end
        for (int k = 0; k < SECTORS; k++) begin
          if (mask[k]) begin
            pending.push_back('{id: id, sector: 2'(k), line: line, due: cycle + 1 + $urandom_range(max_delay)});
          end
        end
        credits_due.push_back(cycle + $urandom_range(3));
      end

      // one credit a cycle
      if (!hold_credits && credits_due.size() != 0 && cycle >= credits_due[0]) begin
        req_credit <= 1'b1;
        credits_returned++;
        void'(credits_due.pop_front());
      end

      // one beat a cycle, any that is due, in random order
      begin
        int ready [$];
        ready.delete();
        for (int k = 0; k < pending.size(); k++) begin
          if (cycle >= pending[k].due) begin
            ready.push_back(k);
          end
        end
        if (ready.size() != 0) begin
          int pick;
          pick = ready[$urandom_range(ready.size() - 1)];
          fill_valid <= 1'b1;
          fill_id <= pending[pick].id;
          fill_sector <= pending[pick].sector;
          fill_data <= sector_value(pending[pick].line, pending[pick].sector);
          pending.delete(pick);
        end
      end
      beats_outstanding <= pending.size();
    end
  end

endmodule
