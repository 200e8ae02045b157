module tb_axi_master
  import tb_pkg::*;
(
  input  logic         clk,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         aresetn_plan,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  input  logic [63:0]  seed,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [11:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [31:0]  axi_wdata,
  output logic [3:0]   axi_wstrb,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [11:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [31:0]  axi_rdata,
  input  logic [1:0]   axi_rresp
);

  localparam int TIMEOUT = 4000;

  int max_delay = 2;
  int errors = 0;
  longint writes = 0;
  longint reads = 0;
  bit prompt_write = 0;
  bit prompt_read = 0;

  // responses owed by the subordinate, from the transfers seen on the port
  int writes_owed = 0;
  int addresses_seen = 0;
  int data_seen = 0;
  int reads_owed = 0;
  bit b_stalled = 0;
  logic [1:0] b_stalled_resp;
  bit r_stalled = 0;
  logic [1:0] r_stalled_resp;
  logic [31:0] r_stalled_data;
  int since_release = 0;
  bit core_low_since_release = 0;
  logic [2:0] ready_seen;

  logic [63:0] rng_state = 64'h0;
  bit rng_seeded = 0;

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] value;
    if (!rng_seeded) begin
      rng_state = seed ^ 64'haa11_0000_0000_0004;
      rng_seeded = 1;
    end
    rng_state = rng_state + 64'h9e3779b97f4a7c15;
    value = mix64(rng_state);
    return int'(value % 64'(limit));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: AXI4-Lite: %s (cycle %0d)", message, cycle);
  endfunction

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  // requests from the tasks, carried out by the channel process below on aclk edges
  bit write_pending = 0;
  bit write_active = 0;
  bit write_finished = 0;
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0] write_strobe;
  axi_result_t write_result;
  int address_wait;
  int data_wait;
  int response_wait;
  int write_waited;
  bit address_on = 0;
  bit data_on = 0;
  bit response_on = 0;

  bit read_pending = 0;
  bit read_active = 0;
  bit read_finished = 0;
  logic [11:0] read_address;
  axi_result_t read_result;
  int read_address_wait;
  int read_response_wait;
  int read_waited;
  bit read_address_on = 0;
  bit read_response_on = 0;

  // the tasks change nothing at a rising clk edge, so every port signal is driven from the process below
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output axi_result_t result);
    @(negedge clk);
    if (write_pending || write_active) fail("bench error: a second write started while one is in progress");
    write_address = address;
    write_value = data;
    write_strobe = strobe;
    write_finished = 0;
    write_pending = 1;
    while (!write_finished) @(negedge clk);
    write_finished = 0;
    result = write_result;
  endtask

  task automatic read(input logic [11:0] address, output axi_result_t result);
    @(negedge clk);
    if (read_pending || read_active) fail("bench error: a second read started while one is in progress");
    read_address = address;
    read_finished = 0;
    read_pending = 1;
    while (!read_finished) @(negedge clk);
    read_finished = 0;
    result = read_result;
  endtask

  always @(posedge aclk) begin
    // transfers at this edge
    if (write_active) begin
      if (address_on && axi_awready) begin
        write_result.addr_done = 1;
        write_result.addr_cycle = cycle;
        address_on = 0;
        axi_awvalid <= 1'b0;
        axi_awaddr <= 12'(random_below(4096));
      end
      if (data_on && axi_wready) begin
        write_result.data_done = 1;
        write_result.data_cycle = cycle;
        data_on = 0;
        axi_wvalid <= 1'b0;
        axi_wdata <= random_below(32'hffff_ffff);
        axi_wstrb <= 4'(random_below(16));
      end
      if (axi_bvalid && write_result.valid_cycle == 0) write_result.valid_cycle = cycle;
      if (response_on && axi_bvalid) begin
        write_result.ok = 1;
        write_result.resp = axi_bresp;
        write_result.done_cycle = cycle;
        response_on = 0;
        axi_bready <= 1'b0;
        write_active = 0;
        write_finished = 1;
        writes++;
      end
    end
    if (read_active) begin
      if (read_address_on && axi_arready) begin
        read_result.addr_done = 1;
        read_result.addr_cycle = cycle;
        read_address_on = 0;
        axi_arvalid <= 1'b0;
        axi_araddr <= 12'(random_below(4096));
      end
      if (axi_rvalid && read_result.valid_cycle == 0) read_result.valid_cycle = cycle;
      if (read_response_on && axi_rvalid) begin
        read_result.ok = 1;
        read_result.resp = axi_rresp;
        read_result.data = axi_rdata;
        read_result.done_cycle = cycle;
        read_response_on = 0;
        axi_rready <= 1'b0;
        read_active = 0;
        read_finished = 1;
        reads++;
      end
    end

    // the master is reset with the front end, and drops what it holds
    if (!aresetn_plan) begin
      if (write_active) begin
        write_active = 0;
        write_finished = 1;
      end
      if (read_active) begin
        read_active = 0;
        read_finished = 1;
      end
      address_on = 0;
      data_on = 0;
      response_on = 0;
      read_address_on = 0;
      read_response_on = 0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      // new accesses
      if (write_pending && !write_active) begin
        write_pending = 0;
        write_active = 1;
        write_result = '0;
        write_result.start_cycle = cycle;
        address_wait = prompt_write ? 0 : random_below(max_delay + 1);
        data_wait = prompt_write ? 0 : random_below(max_delay + 1);
        response_wait = prompt_write ? 0 : random_below(max_delay + 1);
        prompt_write = 0;
        write_waited = 0;
      end
      if (read_pending && !read_active) begin
        read_pending = 0;
        read_active = 1;
        read_result = '0;
        read_result.start_cycle = cycle;
        read_address_wait = prompt_read ? 0 : random_below(max_delay + 1);
        read_response_wait = prompt_read ? 0 : random_below(max_delay + 1);
        prompt_read = 0;
        read_waited = 0;
      end

      // channels
      if (write_active) begin
        if (!write_result.addr_done && !address_on) begin
          if (address_wait == 0) begin
            axi_awvalid <= 1'b1;
            axi_awaddr <= write_address;
            address_on = 1;
          end else begin
            address_wait--;
          end
        end
        if (!write_result.data_done && !data_on) begin
          if (data_wait == 0) begin
            axi_wvalid <= 1'b1;
            axi_wdata <= write_value;
            axi_wstrb <= write_strobe;
            data_on = 1;
          end else begin
            data_wait--;
          end
        end
        if (write_result.addr_done && write_result.data_done && !response_on) begin
          if (response_wait == 0) begin
            axi_bready <= 1'b1;
            response_on = 1;
          end else begin
            response_wait--;
          end
        end
        write_waited++;
        if (write_waited > TIMEOUT) begin
          fail($sformatf("write of %03h did not complete (aw %0d, w %0d)", write_address, write_result.addr_done,
                         write_result.data_done));
          address_on = 0;
          data_on = 0;
          response_on = 0;
          axi_awvalid <= 1'b0;
          axi_wvalid <= 1'b0;
          axi_bready <= 1'b0;
          write_active = 0;
          write_finished = 1;
        end
      end
      if (read_active) begin
        if (!read_result.addr_done && !read_address_on) begin
          if (read_address_wait == 0) begin
            axi_arvalid <= 1'b1;
            axi_araddr <= read_address;
            read_address_on = 1;
          end else begin
            read_address_wait--;
          end
        end
        if (read_result.addr_done && !read_response_on) begin
          if (read_response_wait == 0) begin
            axi_rready <= 1'b1;
            read_response_on = 1;
          end else begin
            read_response_wait--;
          end
        end
        read_waited++;
        if (read_waited > TIMEOUT) begin
          fail($sformatf("read of %03h did not complete (ar %0d)", read_address, read_result.addr_done));
          read_address_on = 0;
          read_response_on = 0;
          axi_arvalid <= 1'b0;
          axi_rready <= 1'b0;
          read_active = 0;
          read_finished = 1;
        end
      end
    end
  end

  // port rules, from the transfers seen at each aclk edge
  always @(posedge aclk) begin
    if ((!rst_n || !aresetn) && axi_awvalid && axi_awready) fail("AW transfer while a reset is low");
    if ((!rst_n || !aresetn) && axi_wvalid && axi_wready) fail("W transfer while a reset is low");
    if ((!rst_n || !aresetn) && axi_arvalid && axi_arready) fail("AR transfer while a reset is low");

    if (!aresetn) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail($sformatf("ready or valid high while aresetn is low (aw %0d w %0d ar %0d b %0d r %0d)", axi_awready,
                       axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      writes_owed = 0;
      addresses_seen = 0;
      data_seen = 0;
      reads_owed = 0;
      b_stalled = 0;
      r_stalled = 0;
      since_release = 0;
      core_low_since_release = !rst_n;
      ready_seen = 3'b0;
    end else begin
      // responses only for transfers already made, held until taken
      if (axi_bvalid && writes_owed == 0) fail("bvalid without a write whose AW and W transfers completed");
      if (axi_rvalid && reads_owed == 0) fail("rvalid without a read whose AR transfer completed");
      if (b_stalled && (!axi_bvalid || axi_bresp !== b_stalled_resp)) fail("bvalid or bresp changed before the B transfer");
      if (r_stalled && (!axi_rvalid || axi_rresp !== r_stalled_resp || axi_rdata !== r_stalled_data)) begin
        fail("rvalid, rresp or rdata changed before the R transfer");
      end
      b_stalled = axi_bvalid && !axi_bready;
      b_stalled_resp = axi_bresp;
      r_stalled = axi_rvalid && !axi_rready;
      r_stalled_resp = axi_rresp;
      r_stalled_data = axi_rdata;
      if (axi_bvalid && axi_bready) writes_owed--;
      if (axi_rvalid && axi_rready) reads_owed--;
      if (axi_awvalid && axi_awready) addresses_seen++;
      if (axi_wvalid && axi_wready) data_seen++;
      while (addresses_seen > 0 && data_seen > 0) begin
        addresses_seen--;
        data_seen--;
        writes_owed++;
      end
      if (axi_arvalid && axi_arready) reads_owed++;

      // readies risen by the second aclk edge after the release, so seen high by the third
      if (since_release < 4) since_release++;
      if (since_release <= 3) begin
        ready_seen |= {axi_arready, axi_wready, axi_awready};
        if (!rst_n) core_low_since_release = 1;
      end
      if (since_release == 3 && !core_low_since_release && ready_seen != 3'b111) begin
        fail($sformatf("readies not all high within two aclk cycles of aresetn rising (ar, w, aw seen %03b)", ready_seen));
      end
    end
  end

endmodule
