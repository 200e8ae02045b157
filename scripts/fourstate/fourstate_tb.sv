`timescale 1ns/1ps

module fourstate_tb;

  import tl1_pkg::*;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 2;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic                        clk;
  logic                        aclk;
  logic                        rst_n;
  logic                        aresetn;
  logic                        test_mode;
  logic                        scan_en;
  logic [25:0]                 scan_in;
  logic [25:0]                 scan_out;
  logic                        au_valid;
  logic                        au_ready;
  logic [QUAD_W-1:0]           au_quad;
  logic                        flt_valid;
  logic                        flt_ready;
  logic [SLOTS*CHUNK_BITS-1:0] flt_data;
  logic [QTAG_W-1:0]           flt_tag;
  logic                        l2_req_valid;
  logic [63:0]                 l2_req_data;
  logic                        l2_req_credit;
  logic                        l2_fill_valid;
  logic [FILL_ID_W-1:0]        l2_fill_id;
  logic [1:0]                  l2_fill_sector;
  logic [BEAT_BITS-1:0]        l2_fill_data;
  logic                        axi_awvalid;
  logic                        axi_awready;
  logic [11:0]                 axi_awaddr;
  logic                        axi_wvalid;
  logic                        axi_wready;
  logic [31:0]                 axi_wdata;
  logic [3:0]                  axi_wstrb;
  logic                        axi_bvalid;
  logic                        axi_bready;
  logic [1:0]                  axi_bresp;
  logic                        axi_arvalid;
  logic                        axi_arready;
  logic [11:0]                 axi_araddr;
  logic                        axi_rvalid;
  logic                        axi_rready;
  logic [31:0]                 axi_rdata;
  logic [1:0]                  axi_rresp;

  naartjie_tl1 u_dut (.*);

  // clocks, rising together
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    aclk = 1'b0;
    #5;
    forever begin
      aclk = ~aclk;
      #10;
    end
  end

  // functional mode throughout
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
  end

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // unknown control outputs
  bit checking = 1'b0;
  int unsigned edges_checked = 0;
  int unsigned unknowns = 0;

  task automatic check_known(string name, logic [1:0] value, int bits = 1);
    logic [1:0] used = (bits == 1) ? 2'b01 : 2'b11;
    if ($isunknown(value & used)) begin
      unknowns++;
      $error("fourstate: %s is %s at %0t", name, bits == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value),
             $time);
      if (unknowns >= 20) begin
        $fatal(1, "fourstate: FAIL, %0d unknown control outputs after reset", unknowns);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      edges_checked++;
      check_known("au_ready", au_ready);
      check_known("flt_valid", flt_valid);
      check_known("l2_req_valid", l2_req_valid);
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_arready", axi_arready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_rvalid", axi_rvalid);
      if (axi_bvalid === 1'b1) begin
        check_known("axi_bresp", axi_bresp, 2);
      end
      if (axi_rvalid === 1'b1) begin
        check_known("axi_rresp", axi_rresp, 2);
      end
    end
  end

  // partners of the core reset
  // The address unit, filter and L2 are reset with the core, so their valids are low
  // while rst_n is low and their data are left unknown whenever they are not valid.
  function automatic void address_unit_idle();
    au_valid = 1'b0;
    au_quad = 'x;
  endfunction

  function automatic void axi_idle();
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b0;
  endfunction

  // L2 responder: a beat per sector of each request and the credit back, a few cycles later
  int unsigned beat_id[$];
  logic [1:0] beat_sector[$];
  int unsigned beat_due[$];
  int unsigned credit_due[$];
  int unsigned requests = 0;
  int unsigned beats = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      beat_id.delete();
      beat_sector.delete();
      beat_due.delete();
      credit_due.delete();
    end else if (l2_req_valid === 1'b1) begin
      requests++;
      credit_due.push_back(cycle + 3);
      for (int sector = 0; sector < SECTORS; sector++) begin
        if (l2_req_data[41 + sector]) begin
          beat_id.push_back(l2_req_data[53:45]);
          beat_sector.push_back(2'(sector));
          beat_due.push_back(cycle + 2 + 2 * sector);
        end
      end
    end
  end

  always @(negedge clk) begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = 'x;
    l2_fill_sector = 'x;
    l2_fill_data = 'x;
    if (rst_n === 1'b1) begin
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        l2_req_credit = 1'b1;
      end
      if (beat_due.size() > 0 && beat_due[0] <= cycle) begin
        l2_fill_valid = 1'b1;
        l2_fill_id = FILL_ID_W'(beat_id.pop_front());
        l2_fill_sector = beat_sector.pop_front();
        l2_fill_data = {8{32'(beats)}};
        void'(beat_due.pop_front());
        beats++;
      end
    end
  end

  // filter: takes two cycles of three
  int unsigned returned = 0;

  always @(negedge clk) begin
    flt_ready = (rst_n === 1'b1) && (cycle % 3 != 0);
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && flt_valid === 1'b1 && flt_ready === 1'b1) begin
      returned++;
    end
  end

  // address unit
  function automatic logic [SLOT_W-1:0] slot(logic [LINE_W-1:0] line, logic [CHUNK_W-1:0] chunk);
    return {1'b1, line, chunk};
  endfunction

  function automatic logic [LINE_W-1:0] line_of(int bank, int set, int tag);
    return {34'(tag), 5'(set), 2'(bank)};
  endfunction

  int unsigned quads_sent = 0;

  task automatic send_quad(logic [QUAD_W-1:0] quad);
    int waited = 0;
    @(negedge clk);
    au_valid = 1'b1;
    au_quad = quad;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "fourstate: au_ready stayed low for %0d cycles", waited);
      end
    end while (au_ready !== 1'b1);
    quads_sent++;
    @(negedge clk);
    address_unit_idle();
  endtask

  task automatic wait_returned();
    int waited = 0;
    while (returned < quads_sent) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "fourstate: %0d of %0d quads returned", returned, quads_sent);
      end
    end
  endtask

  // AXI4-Lite master, driving just after the edges at which it samples
  int unsigned responses = 0;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected);
    bit aw_open = 1'b1;
    bit w_open = 1'b1;
    int waited = 0;
    @(posedge aclk);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    while (aw_open || w_open) begin
      @(posedge aclk);
      if (axi_awvalid && axi_awready === 1'b1) aw_open = 1'b0;
      if (axi_wvalid && axi_wready === 1'b1) w_open = 1'b0;
      #1;
      if (!aw_open) begin
        axi_awvalid = 1'b0;
        axi_awaddr = 'x;
      end
      if (!w_open) begin
        axi_wvalid = 1'b0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) $fatal(1, "fourstate: write of %h not taken", address);
    end
    axi_bready = 1'b1;
    do begin
      @(posedge aclk);
      waited++;
      if (waited > TIMEOUT_CYCLES) $fatal(1, "fourstate: no response to the write of %h", address);
    end while (axi_bvalid !== 1'b1);
    if (axi_bresp !== expected) begin
      $error("fourstate: write of %h answered %b, not %b", address, axi_bresp, expected);
    end
    responses++;
    #1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, logic [1:0] expected);
    int waited = 0;
    @(posedge aclk);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge aclk);
      waited++;
      if (waited > TIMEOUT_CYCLES) $fatal(1, "fourstate: read of %h not taken", address);
    end while (axi_arready !== 1'b1);
    #1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;
    do begin
      @(posedge aclk);
      waited++;
      if (waited > TIMEOUT_CYCLES) $fatal(1, "fourstate: no response to the read of %h", address);
    end while (axi_rvalid !== 1'b1);
    if (axi_rresp !== expected) begin
      $error("fourstate: read of %h answered %b, not %b", address, axi_rresp, expected);
    end
    if ($isunknown(axi_rdata)) begin
      $error("fourstate: read of %h returned %h", address, axi_rdata);
    end
    responses++;
    #1;
    axi_rready = 1'b0;
  endtask

  // resets, asserted and released at edges where both clocks rise
  task automatic core_reset(int cycles);
    @(posedge aclk);
    #1;
    rst_n = 1'b0;
    address_unit_idle();
    quads_sent = 0;
    returned = 0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles);
    @(posedge aclk);
    #1;
    aresetn = 1'b0;
    repeat (cycles) @(posedge aclk);
    #1;
    aresetn = 1'b1;
  endtask

  int unsigned requests_before;

  initial begin
    repeat (20 * TIMEOUT_CYCLES) @(posedge clk);
    $fatal(1, "fourstate: the run did not end within %0d cycles", 20 * TIMEOUT_CYCLES);
  end

  initial begin
    // The design's own assertions hold from its reset on, so they wait for it.
    $assertoff(0, u_dut);

    // everything but the mode pins unknown for a few cycles
    repeat (3) @(posedge aclk);

    // both resets together, for their shortest length
    @(posedge aclk);
    #1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    address_unit_idle();
    axi_idle();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    checking = 1'b1;
    $asserton(0, u_dut);

    // registers
    axi_read(12'h008, RESP_OKAY);
    axi_read(12'h004, RESP_OKAY);
    axi_write(12'h000, 32'h1, RESP_OKAY);
    axi_write(12'h100, 32'h5, RESP_OKAY);
    axi_read(12'h100, RESP_OKAY);
    axi_read(12'h104, RESP_OKAY);
    axi_read(12'hffc, RESP_SLVERR);
    axi_write(12'h0f0, 32'h0, RESP_SLVERR);

    // quads: misses in every bank, hits on lines in flight, one bank twice, no slot, one chunk twice
    send_quad({12'h001, slot(line_of(3, 4, 9), 3'd1), slot(line_of(2, 3, 9), 3'd0),
               slot(line_of(1, 2, 9), 3'd7), slot(line_of(0, 1, 9), 3'd2)});
    send_quad({12'h002, slot(line_of(0, 1, 9), 3'd5), slot(line_of(1, 2, 9), 3'd3),
               slot(line_of(2, 3, 9), 3'd6), slot(line_of(3, 4, 9), 3'd4)});
    send_quad({12'h003, {SLOT_W{1'b0}}, {SLOT_W{1'b0}},
               slot(line_of(2, 7, 5), 3'd0), slot(line_of(2, 8, 5), 3'd1)});
    send_quad({12'h004, {4 * SLOT_W{1'b0}}});
    send_quad({12'h005, slot(line_of(1, 2, 9), 3'd3), slot(line_of(1, 2, 9), 3'd3),
               {SLOT_W{1'b0}}, slot(line_of(0, 30, 2), 3'd0)});
    wait_returned();
    axi_read(12'h100, RESP_OKAY);

    // the core reset alone, with misses in flight
    requests_before = requests;
    send_quad({12'h006, slot(line_of(3, 11, 4), 3'd0), slot(line_of(2, 11, 4), 3'd0),
               slot(line_of(1, 11, 4), 3'd0), slot(line_of(0, 11, 4), 3'd0)});
    wait (requests > requests_before);
    core_reset(CORE_RESET_CYCLES);
    send_quad({12'h007, slot(line_of(0, 11, 4), 3'd1), {SLOT_W{1'b0}},
               slot(line_of(2, 5, 6), 3'd2), {SLOT_W{1'b0}}});
    axi_read(12'h004, RESP_OKAY);
    wait_returned();

    // the AXI4-Lite reset alone, with a quad in flight
    send_quad({12'h008, slot(line_of(1, 9, 8), 3'd6), {SLOT_W{1'b0}},
               {SLOT_W{1'b0}}, slot(line_of(3, 9, 8), 3'd2)});
    axi_reset(AXI_RESET_CYCLES);
    axi_read(12'h000, RESP_OKAY);
    axi_write(12'h000, 32'h1, RESP_OKAY);
    wait_returned();
    repeat (8) @(posedge clk);

    $display("fourstate: %0d edges checked, %0d requests, %0d beats, %0d AXI4-Lite responses, %0d unknown outputs",
             edges_checked, requests, beats, responses, unknowns);
    if (unknowns > 0) begin
      $fatal(1, "fourstate: FAIL, %0d unknown control outputs after reset", unknowns);
    end
    $display("fourstate: PASS");
    $finish;
  end

endmodule
