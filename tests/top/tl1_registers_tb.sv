module tl1_registers_tb;

  import tl1_pkg::*;
  import tl1_rev_pkg::*;

  localparam int COUNTERS = 12;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] CONFIG_EXPECTED = (32'(SECTORED) << 16) | (32'(L2_REQ_CREDITS) << 8) | 32'(MISS_QUEUE_DEPTH);
  localparam int TIMEOUT = 200;

  // clocks: every rising aclk edge is a rising clk edge
  logic clk;
  logic aclk;
  logic aclk_int;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      aclk = ~aclk;
      #5;
      clk = 1'b0;
    end
  end

  logic        rst_n;
  logic        aresetn;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        front_reset_n;
  logic        write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_acknowledge;
  logic        write_error;
  logic        read_request;
  logic [11:0] read_address;
  logic        read_acknowledge;
  logic [31:0] read_data;
  logic        read_error;

  logic [7:0]  status_in_flight;
  logic        status_idle;
  logic        inv_done;
  logic        ctrl_enable;
  logic        ctrl_invalidate;
  logic [35:0] counter_increment;

  logic        quad_accept;
  logic [3:0]  quad_slot_valid;
  logic        fill_beat;
  logic        filter_stall;
  logic        hub_stall_window;
  logic        hub_stall_bank;
  logic        hub_stall_credit;
  logic [3:0]  bank_hit;
  logic [3:0]  bank_miss;
  logic [3:0]  bank_sector_miss;
  logic [3:0]  bank_stall_lock;
  logic [3:0]  bank_stall_queue;

  logic        au_valid;
  logic        au_ready;
  logic        hub_au_valid;
  logic        flt_valid;
  logic        gate_quad_accept;
  logic        gate_filter_stall;

  // units under test
  tl1_clock_mux u_aclk_mux (
    .functional_clk (aclk),
    .test_clk       (clk),
    .test_mode      (1'b0),
    .clk_out        (aclk_int)
  );

  tl1_axi_frontend u_frontend (
    .aclk              (aclk_int),
    .aresetn           (aresetn),
    .rst_n             (rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .front_reset_n     (front_reset_n),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_acknowledge (write_acknowledge),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_acknowledge  (read_acknowledge),
    .read_data         (read_data),
    .read_error        (read_error)
  );

  tl1_register_file u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .front_reset_n     (front_reset_n),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_acknowledge (write_acknowledge),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_acknowledge  (read_acknowledge),
    .read_data         (read_data),
    .read_error        (read_error),
    .counter_increment (counter_increment),
    .status_in_flight  (status_in_flight),
    .status_idle       (status_idle),
    .inv_done          (inv_done),
    .ctrl_enable       (ctrl_enable),
    .ctrl_invalidate   (ctrl_invalidate)
  );

  tl1_event_capture u_events (
    .clk               (clk),
    .rst_n             (rst_n),
    .quad_accept       (quad_accept),
    .quad_slot_valid   (quad_slot_valid),
    .fill_beat         (fill_beat),
    .filter_stall      (filter_stall),
    .hub_stall_window  (hub_stall_window),
    .hub_stall_bank    (hub_stall_bank),
    .hub_stall_credit  (hub_stall_credit),
    .bank_hit          (bank_hit),
    .bank_miss         (bank_miss),
    .bank_sector_miss  (bank_sector_miss),
    .bank_stall_lock   (bank_stall_lock),
    .bank_stall_queue  (bank_stall_queue),
    .counter_increment (counter_increment)
  );

  tl1_port_gate u_port_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctrl_enable     (ctrl_enable),
    .ctrl_invalidate (ctrl_invalidate),
    .au_valid        (au_valid),
    .au_ready        (au_ready),
    .hub_au_valid    (hub_au_valid),
    .hub_au_ready    (1'b1),
    .hub_flt_valid   (1'b1),
    .flt_valid       (flt_valid),
    .flt_ready       (1'b0),
    .quad_accept     (gate_quad_accept),
    .filter_stall    (gate_filter_stall)
  );

  // checks
  int errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // clk edge numbers and what the register file did at each edge
  int clk_edge;
  int write_performs;
  int read_performs;
  int last_write_edge;
  int last_read_edge;
  int first_reset_edge;
  int last_reset_edge;
  logic rst_n_previous;
  logic aresetn_previous;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    rst_n_previous <= rst_n;
    aresetn_previous <= aresetn;
    if (u_registers.write_perform) begin
      write_performs <= write_performs + 1;
      last_write_edge <= clk_edge;
    end
    if (u_registers.read_perform) begin
      read_performs <= read_performs + 1;
      last_read_edge <= clk_edge;
    end
    if (!rst_n && first_reset_edge < 0) begin
      first_reset_edge <= clk_edge;
    end
    if (!u_registers.rst_q) begin
      last_reset_edge <= clk_edge;
    end
  end

  // port rules, checked at every edge
  int aw_count;
  int w_count;
  int ar_count;
  int b_count;
  int r_count;

  always @(posedge aclk) begin
    if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)) begin
      check(rst_n && rst_n_previous && aresetn && aresetn_previous, "an AW, W or AR transfer completed in an aclk cycle with a reset low");
    end
    if (!aresetn) begin
      aw_count <= 0;
      w_count <= 0;
      ar_count <= 0;
      b_count <= 0;
      r_count <= 0;
    end else begin
      if (axi_bvalid) begin
        check(aw_count > b_count && w_count > b_count, "bvalid without a complete write");
      end
      if (axi_rvalid) begin
        check(ar_count > r_count, "rvalid without a read");
      end
      aw_count <= aw_count + int'(axi_awvalid && axi_awready);
      w_count <= w_count + int'(axi_wvalid && axi_wready);
      ar_count <= ar_count + int'(axi_arvalid && axi_arready);
      b_count <= b_count + int'(axi_bvalid && axi_bready);
      r_count <= r_count + int'(axi_rvalid && axi_rready);
    end
  end

  always @(posedge clk) begin
    if (!aresetn) begin
      check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid, "an AXI4-Lite ready or valid is high in AXI4-Lite reset");
    end
    if (!rst_n) begin
      check(!axi_awready && !axi_wready && !axi_arready, "an AXI4-Lite ready is high in core reset");
      check(!au_ready && !flt_valid, "au_ready or flt_valid is high in core reset");
    end
    if (!rst_n_previous) begin
      check(!au_ready, "au_ready is high in the first cycle after a core reset, while the hub is still in reset");
    end
    check(hub_au_valid == (au_valid && au_ready) && gate_quad_accept == hub_au_valid, "the hub sees a quad that the port did not take");
    check(gate_filter_stall == flt_valid, "a filter stall is not counted");
    if (u_registers.write_perform || u_registers.read_perform) begin
      check(rst_n && u_registers.rst_q && front_reset_n, "an access was performed in reset");
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic wait_aclk(input int cycles);
    repeat (cycles) begin
      @(posedge aclk);
      #1;
    end
  endtask

  // AXI4-Lite manager
  // The bench samples at a rising edge and drives one time unit after it, so that no input
  // changes at an edge of clk or of the derived aclk_int.
  task automatic send_aw(input logic [11:0] address);
    int waited;
    bit taken;
    waited = 0;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    do begin
      @(posedge aclk);
      taken = axi_awvalid && axi_awready;
      #1;
      waited++;
    end while (!taken && waited < TIMEOUT);
    check(taken, "AW timed out");
    axi_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    bit taken;
    waited = 0;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    do begin
      @(posedge aclk);
      taken = axi_wvalid && axi_wready;
      #1;
      waited++;
    end while (!taken && waited < TIMEOUT);
    check(taken, "W timed out");
    axi_wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] address);
    int waited;
    bit taken;
    waited = 0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge aclk);
      taken = axi_arvalid && axi_arready;
      #1;
      waited++;
    end while (!taken && waited < TIMEOUT);
    check(taken, "AR timed out");
    axi_arvalid = 1'b0;
  endtask

  task automatic take_b(output logic [1:0] response);
    int waited;
    bit taken;
    waited = 0;
    axi_bready = 1'b1;
    do begin
      @(posedge aclk);
      taken = axi_bvalid && axi_bready;
      response = axi_bresp;
      #1;
      waited++;
    end while (!taken && waited < TIMEOUT);
    check(taken, "B timed out");
    axi_bready = 1'b0;
  endtask

  task automatic take_r(output logic [31:0] data, output logic [1:0] response);
    int waited;
    bit taken;
    waited = 0;
    axi_rready = 1'b1;
    do begin
      @(posedge aclk);
      taken = axi_rvalid && axi_rready;
      data = axi_rdata;
      response = axi_rresp;
      #1;
      waited++;
    end while (!taken && waited < TIMEOUT);
    check(taken, "R timed out");
    axi_rready = 1'b0;
  endtask

  // aw_delay and w_delay order the two transfers of a write
  task automatic write_ordered(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int aw_delay, input int w_delay, output logic [1:0] response);
    fork
      begin
        wait_aclk(aw_delay);
        send_aw(address);
      end
      begin
        wait_aclk(w_delay);
        send_w(data, strobe);
      end
    join
    take_b(response);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    write_ordered(address, data, 4'hf, 0, 0, response);
    check(response == expected, $sformatf("write of 0x%03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    write_ordered(address, data, strobe, 0, 0, response);
    check(response == OKAY, $sformatf("strobed write of 0x%03h answered %0d", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    send_ar(address);
    take_r(data, response);
    check(response == expected, $sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check(data == expected, $sformatf("0x%03h read 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  function automatic logic [11:0] counter_low(input int k);
    counter_low = 12'h100 + 12'(8 * k);
  endfunction

  function automatic logic [11:0] counter_high(input int k);
    counter_high = 12'h104 + 12'(8 * k);
  endfunction

  task automatic load_counter(input int k, input logic [47:0] value);
    write_register(counter_high(k), {16'd0, value[47:32]});
    write_register(counter_low(k), value[31:0]);
  endtask

  // reads the low word, then the high word; edge is the edge at which the low word was read
  task automatic read_counter(input int k, output logic [47:0] value, output int edge_number);
    logic [31:0] low;
    logic [31:0] high;
    read_register(counter_low(k), low);
    edge_number = last_read_edge;
    read_register(counter_high(k), high);
    check(high[31:16] == 16'd0, "COUNT_HI bits 31 to 16 are not zero");
    value = {high[15:0], low};
  endtask

  function automatic logic [47:0] counter_state(input int k);
    case (k)
      0: counter_state = u_registers.g_counter[0].u_counter.count_q;
      1: counter_state = u_registers.g_counter[1].u_counter.count_q;
      2: counter_state = u_registers.g_counter[2].u_counter.count_q;
      3: counter_state = u_registers.g_counter[3].u_counter.count_q;
      4: counter_state = u_registers.g_counter[4].u_counter.count_q;
      5: counter_state = u_registers.g_counter[5].u_counter.count_q;
      6: counter_state = u_registers.g_counter[6].u_counter.count_q;
      7: counter_state = u_registers.g_counter[7].u_counter.count_q;
      8: counter_state = u_registers.g_counter[8].u_counter.count_q;
      9: counter_state = u_registers.g_counter[9].u_counter.count_q;
      10: counter_state = u_registers.g_counter[10].u_counter.count_q;
      default: counter_state = u_registers.g_counter[11].u_counter.count_q;
    endcase
  endfunction

  // events
  task automatic events_off();
    quad_accept = 1'b0;
    quad_slot_valid = 4'b0000;
    fill_beat = 1'b0;
    filter_stall = 1'b0;
    hub_stall_window = 1'b0;
    hub_stall_bank = 1'b0;
    hub_stall_credit = 1'b0;
    bank_hit = 4'b0000;
    bank_miss = 4'b0000;
    bank_sector_miss = 4'b0000;
    bank_stall_lock = 4'b0000;
    bank_stall_queue = 4'b0000;
  endtask

  task automatic events_on();
    quad_accept = 1'b1;
    quad_slot_valid = 4'b1111;
    fill_beat = 1'b1;
    filter_stall = 1'b1;
    hub_stall_window = 1'b1;
    hub_stall_bank = 1'b1;
    hub_stall_credit = 1'b1;
    bank_hit = 4'b1111;
    bank_miss = 4'b1111;
    bank_sector_miss = 4'b1111;
    bank_stall_lock = 4'b1111;
    bank_stall_queue = 4'b1111;
  endtask

  // increments per cycle with every event on
  function automatic int full_rate(input int k);
    case (k)
      1, 2, 3, 4, 8, 9: full_rate = 4;
      default: full_rate = 1;
    endcase
  endfunction

  task automatic reset_both();
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_aclk(2);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_aclk(2);
  endtask

  // reset values
  task automatic test_reset_values();
    logic [47:0] value;
    int edge_number;
    expect_register(CTRL, 32'h1);
    expect_register(STATUS, 32'h100);
    expect_register(CONFIG, CONFIG_EXPECTED);
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, value, edge_number);
      check(value == 48'd0, $sformatf("counter %0d is 0x%012h after reset", k, value));
    end
  endtask

  // every register
  task automatic test_registers();
    logic [47:0] value;
    logic [47:0] loaded;
    int edge_number;

    write_register(CONFIG, 32'hffff_ffff);
    expect_register(CONFIG, CONFIG_EXPECTED);

    status_in_flight = 8'h5a;
    status_idle = 1'b0;
    wait_clk(3);
    expect_register(STATUS, 32'h05a);
    write_register(STATUS, 32'hffff_ffff);
    status_in_flight = 8'h00;
    status_idle = 1'b1;
    wait_clk(3);
    expect_register(STATUS, 32'h100);

    // enable, with au_ready following from the next cycle
    write_register(CTRL, 32'h0);
    expect_register(CTRL, 32'h0);
    check(!ctrl_enable && !au_ready, "ENABLE 0 does not close au_ready");
    write_register(CTRL, 32'hffff_fff9);
    expect_register(CTRL, 32'h1);
    check(ctrl_enable && au_ready, "ENABLE 1 does not open au_ready");

    // invalidate until done, writes of 0 ignored, idle low while it runs
    write_register(CTRL, 32'h2);
    expect_register(CTRL, 32'h2);
    check(ctrl_invalidate && !au_ready, "INVALIDATE does not close au_ready");
    expect_register(STATUS, 32'h000);
    write_register(CTRL, 32'h0);
    expect_register(CTRL, 32'h2);
    wait_clk(1);
    inv_done = 1'b1;
    wait_clk(1);
    inv_done = 1'b0;
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'h100);

    // a write of 1 in the cycle of done adds no second invalidation
    write_register(CTRL, 32'h3);
    expect_register(CTRL, 32'h3);
    fork
      write_register(CTRL, 32'h3);
      begin
        do begin
          @(posedge clk);
          #1;
        end while (!u_registers.write_perform);
        inv_done = 1'b1;
        wait_clk(1);
        inv_done = 1'b0;
      end
    join
    expect_register(CTRL, 32'h1);
    check(au_ready, "au_ready closed after the invalidation");

    // clear reads 0
    load_counter(7, 48'h0000_0000_0077);
    write_register(CTRL, 32'h5);
    expect_register(CTRL, 32'h1);
    read_counter(7, value, edge_number);
    check(value == 48'd0, "CLEAR did not clear counter 7");

    // each counter loads all 48 bits and reads them back
    for (int k = 0; k < COUNTERS; k++) begin
      loaded = {16'h1000 + 16'(k * 16'h111), 32'ha500_0000 + 32'(k * 32'h0101_0101)};
      load_counter(k, loaded);
      check(counter_state(k) == loaded, $sformatf("counter %0d holds 0x%012h after its load", k, counter_state(k)));
    end
    for (int k = 0; k < COUNTERS; k++) begin
      loaded = {16'h1000 + 16'(k * 16'h111), 32'ha500_0000 + 32'(k * 32'h0101_0101)};
      read_counter(k, value, edge_number);
      check(value == loaded, $sformatf("counter %0d read 0x%012h, expected 0x%012h", k, value, loaded));
    end
    write_register(CTRL, 32'h5);
  endtask

  // byte enables
  task automatic test_byte_enables();
    logic [47:0] value;
    int edge_number;

    write_strobed(CTRL, 32'h0, 4'b1110);
    expect_register(CTRL, 32'h1);
    write_strobed(CTRL, 32'h0, 4'b0001);
    expect_register(CTRL, 32'h0);
    write_strobed(CTRL, 32'h1, 4'b0001);

    write_strobed(counter_high(3), 32'h0000_1234, 4'b1111);
    write_strobed(counter_high(3), 32'h0000_ab99, 4'b0010);
    write_strobed(counter_low(3), 32'h1122_3344, 4'b0101);
    read_counter(3, value, edge_number);
    check(value == 48'hab34_0022_0044, $sformatf("strobed counter write gave 0x%012h", value));

    write_strobed(counter_high(3), 32'h0000_5566, 4'b0001);
    write_strobed(counter_low(3), 32'h1122_3344, 4'b1010);
    read_counter(3, value, edge_number);
    check(value == 48'hab66_1100_3300, $sformatf("strobed counter write gave 0x%012h", value));

    write_strobed(counter_low(3), 32'hffff_ffff, 4'b0000);
    read_counter(3, value, edge_number);
    check(value == 48'hab66_0000_0000, $sformatf("counter write without enables gave 0x%012h", value));
    write_register(CTRL, 32'h5);
  endtask

  // addresses outside the table
  task automatic test_slverr();
    logic [11:0] addresses [11];
    logic [31:0] data;
    logic [47:0] saved [COUNTERS];

    addresses = '{12'h00c, 12'h010, 12'h0fc, 12'h160, 12'h164, 12'h1fc, 12'h200, 12'h001, 12'h102, 12'h107, 12'hffc};
    write_register(CTRL, 32'h1);
    for (int k = 0; k < COUNTERS; k++) begin
      load_counter(k, 48'h0abc_0000_0000 + 48'(k));
      saved[k] = counter_state(k);
    end
    foreach (addresses[i]) begin
      read_register(addresses[i], data, SLVERR);
      check(data == 32'd0, $sformatf("read of 0x%03h returned 0x%08h", addresses[i], data));
      write_register(addresses[i], 32'h0000_0006, SLVERR);
    end
    expect_register(CTRL, 32'h1);
    for (int k = 0; k < COUNTERS; k++) begin
      check(counter_state(k) == saved[k], $sformatf("an unmapped write changed counter %0d", k));
    end
    write_register(counter_high(0), 32'h0);
    write_register(CTRL, 32'h5);
  endtask

  // a counter that crosses 2^32 between the two reads
  task automatic test_tearing();
    logic [47:0] value;
    logic [47:0] expected;
    int edge_number;
    int load_edge;
    int crossings;
    int elapsed;

    crossings = 0;
    events_on();
    for (int n = 0; n <= 80; n += 4) begin
      load_counter(2, 48'h1_0000_0000 - 48'(n));
      load_edge = last_write_edge;
      read_counter(2, value, edge_number);
      elapsed = edge_number - load_edge - 1;
      expected = 48'h1_0000_0000 - 48'(n) + 48'(4 * elapsed);
      check(value == expected, $sformatf("counter read 0x%012h, expected 0x%012h", value, expected));
      if (expected[32] == 1'b0 && counter_state(2) >= 48'h1_0000_0000) begin
        crossings++;
      end
    end
    events_off();
    check(crossings > 0, "no case crossed 2^32 between the low and high reads");
    write_register(CTRL, 32'h5);
  endtask

  // a clear or a load wins over the event of its cycle
  task automatic test_clear_against_events();
    logic [47:0] value;
    logic [47:0] expected;
    int edge_number;
    int clear_edge;
    int elapsed;

    events_on();
    wait_clk(4);
    write_register(CTRL, 32'h5);
    clear_edge = last_write_edge;
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, value, edge_number);
      elapsed = edge_number - clear_edge - 1;
      expected = 48'(full_rate(k) * elapsed);
      check(value == expected, $sformatf("counter %0d read %0d after CLEAR, expected %0d", k, value, expected));
    end

    load_counter(5, 48'h7_0000_0000);
    clear_edge = last_write_edge;
    read_counter(5, value, edge_number);
    elapsed = edge_number - clear_edge - 1;
    expected = 48'h7_0000_0000 + 48'(elapsed);
    check(value == expected, $sformatf("counter 5 read 0x%012h after its load, expected 0x%012h", value, expected));
    events_off();
    wait_clk(4);
    write_register(CTRL, 32'h5);
  endtask

  // a read and a write of one register performed at one edge
  task automatic test_read_with_write();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [47:0] value;
    int edge_number;

    fork
      write_ordered(CTRL, 32'h0, 4'hf, 0, 0, write_response);
      begin
        send_ar(CTRL);
        take_r(data, read_response);
      end
    join
    check(last_read_edge == last_write_edge, "the read and the write of CTRL were not performed together");
    check(data == 32'h1, $sformatf("CTRL read 0x%08h with its write, expected the old value", data));
    expect_register(CTRL, 32'h0);
    write_register(CTRL, 32'h1);

    load_counter(9, 48'h1111_2222_3333);
    write_register(counter_high(9), 32'h0000_4444);
    fork
      write_ordered(counter_low(9), 32'h5555_6666, 4'hf, 0, 0, write_response);
      begin
        send_ar(counter_low(9));
        take_r(data, read_response);
      end
    join
    check(last_read_edge == last_write_edge, "the read and the write of COUNT9_LO were not performed together");
    check(data == 32'h2222_3333, $sformatf("COUNT9_LO read 0x%08h with its write", data));
    expect_register(counter_high(9), 32'h0000_1111);
    read_counter(9, value, edge_number);
    check(value == 48'h4444_5555_6666, $sformatf("counter 9 holds 0x%012h", value));
    write_register(CTRL, 32'h5);
  endtask

  // AW and W in either order
  task automatic test_write_order();
    logic [1:0] response;
    logic [47:0] value;
    int edge_number;
    int performs;

    performs = write_performs;
    fork
      write_ordered(counter_high(1), 32'h0000_00a1, 4'hf, 0, 5, response);
      begin
        wait_aclk(4);
        check(!axi_bvalid && write_performs == performs, "a write was answered or performed before its W transfer");
      end
    join
    check(write_performs == performs + 1, "AW before W was not performed once");

    performs = write_performs;
    fork
      write_ordered(counter_low(1), 32'h0000_00b2, 4'hf, 5, 0, response);
      begin
        wait_aclk(4);
        check(!axi_bvalid && write_performs == performs, "a write was answered or performed before its AW transfer");
      end
    join
    check(write_performs == performs + 1, "W before AW was not performed once");
    read_counter(1, value, edge_number);
    check(value == 48'h00a1_0000_00b2, $sformatf("ordered writes gave 0x%012h", value));

    write_ordered(counter_low(1), 32'h0000_00c3, 4'hf, 1, 1, response);
    read_counter(1, value, edge_number);
    check(value == 48'h00a1_0000_00c3, $sformatf("delayed write gave 0x%012h", value));
    write_register(CTRL, 32'h5);
  endtask

  // a core reset of minimum length, started at each clk edge around a run of accesses
  // Odd offsets start and end the reset between aclk edges, which the specification rules
  // out; they are kept because the front end is built to tolerate them.
  task automatic test_core_reset_sweep();
    logic [31:0] data;
    logic [31:0] second_read;
    logic [1:0] response;
    logic [47:0] value;
    int edge_number;
    int ctrl_write_edge;
    int low_read_edge;
    int hold_write_edge;
    bit performed_before;

    for (int offset = 0; offset < 24; offset++) begin
      load_counter(4, 48'h0000_0000_0000);
      load_counter(3, 48'h0000_1234_5678);
      write_register(CTRL, 32'h1);
      first_reset_edge = -1;
      last_reset_edge = -1;
      ctrl_write_edge = -1;
      low_read_edge = -1;
      hold_write_edge = -1;

      fork
        begin
          wait_clk(offset);
          rst_n = 1'b0;
          wait_clk(4);
          rst_n = 1'b1;
        end
        begin
          write_ordered(CTRL, 32'h0, 4'hf, 0, 0, response);
          check(response == OKAY, "CTRL write answered an error around a core reset");
          ctrl_write_edge = last_write_edge;
          write_ordered(counter_high(4), 32'h0000_beef, 4'hf, 0, 0, response);
          check(response == OKAY, "COUNT4_HI write answered an error around a core reset");
          hold_write_edge = last_write_edge;
        end
        begin
          send_ar(counter_low(3));
          take_r(data, response);
          check(response == OKAY, "COUNT3_LO read answered an error around a core reset");
          low_read_edge = last_read_edge;
        end
      join
      wait_aclk(4);

      // no access is performed while the core is in reset
      check(ctrl_write_edge < first_reset_edge || ctrl_write_edge > last_reset_edge, "CTRL write performed in reset");
      check(low_read_edge < first_reset_edge || low_read_edge > last_reset_edge, "COUNT3_LO read performed in reset");
      check(hold_write_edge < first_reset_edge || hold_write_edge > last_reset_edge, "COUNT4_HI write performed in reset");

      // an access performed after the reset acts on the reset values
      performed_before = ctrl_write_edge < first_reset_edge;
      read_register(CTRL, second_read);
      check(second_read == (performed_before ? 32'h1 : 32'h0), $sformatf("offset %0d: CTRL read 0x%08h", offset, second_read));
      performed_before = low_read_edge < first_reset_edge;
      check(data == (performed_before ? 32'h1234_5678 : 32'h0), $sformatf("offset %0d: COUNT3_LO read 0x%08h", offset, data));
      performed_before = hold_write_edge < first_reset_edge;
      write_register(counter_low(4), 32'h0);
      read_counter(4, value, edge_number);
      check(value == (performed_before ? 48'd0 : 48'hbeef_0000_0000), $sformatf("offset %0d: counter 4 holds 0x%012h", offset, value));
      write_register(CTRL, 32'h5);
    end
  endtask

  // an access taken at the edge where a core reset starts waits for its end
  task automatic test_access_before_reset();
    logic [31:0] data;
    logic [1:0] response;

    load_counter(6, 48'h0000_0000_0066);
    write_register(CTRL, 32'h1);
    fork
      write_ordered(CTRL, 32'h0, 4'hf, 0, 0, response);
      begin
        send_ar(counter_low(6));
        rst_n = 1'b0;
        wait_aclk(2);
        rst_n = 1'b1;
        take_r(data, response);
      end
    join
    check(data == 32'h0, $sformatf("a read taken before a core reset returned 0x%08h, not the reset value", data));
    expect_register(CTRL, 32'h0);

    // a response waiting before a core reset is taken during it
    write_register(CTRL, 32'h1);
    send_ar(CTRL);
    wait_aclk(3);
    check(axi_rvalid, "no read response waiting");
    rst_n = 1'b0;
    take_r(data, response);
    check(data == 32'h1 && response == OKAY, "a waiting response was not taken in core reset");
    wait_aclk(1);
    rst_n = 1'b1;

    // an access in the first cycle after a core reset
    write_register(CTRL, 32'h0);
    expect_register(CTRL, 32'h0);
    write_register(CTRL, 32'h5);
  endtask

  // the AXI4-Lite reset alone
  task automatic test_aresetn_alone();
    logic [47:0] value;
    int edge_number;
    int performs;
    int waited;
    bit ready;

    // a complete write takes effect, and its response is dropped
    write_register(CTRL, 32'h1);
    fork
      send_aw(CTRL);
      send_w(32'h0, 4'hf);
    join
    aresetn = 1'b0;
    wait_aclk(2);
    aresetn = 1'b1;
    check(!ctrl_enable, "a complete write did not take effect across an AXI4-Lite reset");

    // readies rise within two aclk cycles: they are high in the third cycle at the latest
    waited = 0;
    do begin
      @(posedge aclk);
      ready = axi_awready && axi_wready && axi_arready;
      #1;
      waited++;
    end while (!ready && waited < 6);
    check(waited <= 3, $sformatf("readies rose %0d aclk cycles after the AXI4-Lite reset", waited - 1));
    check(!axi_bvalid, "a response survived the AXI4-Lite reset");

    // a lone AW and a read in flight are dropped
    events_on();
    performs = write_performs;
    send_aw(CTRL);
    send_ar(STATUS);
    aresetn = 1'b0;
    wait_aclk(2);
    aresetn = 1'b1;
    wait_aclk(3);
    check(!axi_rvalid && !axi_bvalid, "a dropped access was answered");
    check(write_performs == performs, "a lone AW was performed");
    expect_register(CTRL, 32'h0);

    // the counters kept counting
    read_counter(0, value, edge_number);
    check(value != 48'd0, "counters stopped in an AXI4-Lite reset");
    events_off();

    // both resets together from a running state
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_aclk(2);
    rst_n = 1'b1;
    aresetn = 1'b1;
    test_reset_values();

    // an access presented in the first cycle after the AXI4-Lite reset
    aresetn = 1'b0;
    wait_aclk(2);
    aresetn = 1'b1;
    write_register(CTRL, 32'h0);
    expect_register(CTRL, 32'h0);
    write_register(CTRL, 32'h1);
  endtask

  initial begin
    errors = 0;
    clk_edge = 0;
    write_performs = 0;
    read_performs = 0;
    last_write_edge = -1;
    last_read_edge = -1;
    first_reset_edge = -1;
    last_reset_edge = -1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    status_in_flight = 8'h00;
    status_idle = 1'b1;
    inv_done = 1'b0;
    au_valid = 1'b1;
    events_off();

    wait_aclk(1);
    reset_both();
    test_reset_values();
    $display("reset values done");
    test_registers();
    $display("registers done");
    test_byte_enables();
    $display("byte enables done");
    test_slverr();
    $display("SLVERR done");
    test_tearing();
    $display("tearing-free read done");
    test_clear_against_events();
    $display("clear and load against events done");
    test_read_with_write();
    $display("read with write done");
    test_write_order();
    $display("AW and W order done");
    test_core_reset_sweep();
    $display("core reset sweep done");
    test_access_before_reset();
    $display("access before core reset done");
    test_aresetn_alone();
    $display("AXI4-Lite reset alone done");

    if (errors == 0) begin
      $display("PASS tl1_registers_tb");
    end else begin
      $display("FAIL tl1_registers_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("the bench timed out");
    $finish;
  end

endmodule
