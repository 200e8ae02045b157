module tl1_register_file
  import tl1_pkg::*;
  import tl1_rev_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // accesses from the AXI4-Lite front end
  input  logic                  front_reset_n,
  input  logic                  write_request,
  input  logic [11:0]           write_address,
  input  logic [31:0]           write_data,
  input  logic [3:0]            write_strobe,
  output logic                  write_acknowledge,
  output logic                  write_error,
  input  logic                  read_request,
  input  logic [11:0]           read_address,
  output logic                  read_acknowledge,
  output logic [31:0]           read_data,
  output logic                  read_error,

  // events, counter k in bits [3k +: 3]
  input  logic [35:0]           counter_increment,

  // hub status and control
  input  logic [7:0]            status_in_flight,
  input  logic                  status_idle,
  input  logic                  inv_done,
  output logic                  ctrl_enable,
  output logic                  ctrl_invalidate
);

  localparam int COUNTERS = 12;
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
  localparam logic [3:0]  COUNTER_PAGE = 4'h1;

  localparam logic [31:0] CONFIG_VALUE = {15'd0, SECTORED, 3'd0, 5'(L2_REQ_CREDITS), 2'd0, 6'(MISS_QUEUE_DEPTH)};

  logic                 rst_q;
  logic                 write_acknowledge_q;
  logic                 read_acknowledge_q;
  logic                 write_error_q;
  logic                 read_error_q;
  logic [31:0]          read_data_q;
  logic                 enable_q;
  logic                 invalidate_q;
  logic [15:0]          read_hold_q;
  logic [15:0]          write_hold_q;
  logic [7:0]           in_flight_q;
  logic                 idle_q;

  logic                 core_running;
  logic                 write_perform;
  logic                 counter_write;
  logic                 read_perform;
  logic                 write_ctrl;
  logic                 write_counter;
  logic                 write_known;
  logic [3:0]           write_index;
  logic                 write_high;
  logic                 read_ctrl;
  logic                 read_status;
  logic                 read_config;
  logic                 read_counter;
  logic                 read_known;
  logic [3:0]           read_index;
  logic                 read_high;
  logic                 ctrl_written;
  logic                 clear_counters;
  logic                 hold_written;
  logic [COUNTERS-1:0]  counter_load;
  logic [31:0]          byte_mask;
  logic [COUNTER_W-1:0] load_value;
  logic [COUNTER_W-1:0] count [COUNTERS];
  logic [COUNTER_W-1:0] read_count;
  logic [31:0]          read_value;

  // registered reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // access handshake
  // An access is performed only while neither the core nor the front end is in reset. The raw
  // rst_n holds off an access in the first cycle of a core reset, before rst_q has fallen.
  assign core_running = rst_n & rst_q & front_reset_n;
  assign write_perform = (write_request ^ write_acknowledge_q) & core_running;

  // A counter write leaves out the raw rst_n, which reached every counter's clock gate through the
  // write decode and missed setup at 950 MHz. A counter written in the first cycle of a core reset is
  // cleared by rst_q in the next, before any read can see it, and the access is not acknowledged, so
  // it is performed again once the reset ends, as in the final revision.
  assign counter_write = (write_request ^ write_acknowledge_q) & rst_q & front_reset_n;
  assign read_perform = (read_request ^ read_acknowledge_q) & core_running;

  // The acknowledge toggles belong to the front end and follow its reset, not the core's, so
  // that an access posted before a core reset is still performed after it.
  always_ff @(posedge clk) begin
    if (!front_reset_n) begin
      write_acknowledge_q <= 1'b0;
      read_acknowledge_q <= 1'b0;
    end else begin
      write_acknowledge_q <= write_acknowledge_q ^ write_perform;
      read_acknowledge_q <= read_acknowledge_q ^ read_perform;
    end
  end

  // write decode
  assign write_counter = (write_address[11:8] == COUNTER_PAGE) && (write_address[7:3] < 5'(COUNTERS)) && (write_address[1:0] == 2'b00);
  assign write_ctrl = (write_address == ADDRESS_CTRL);
  assign write_known = write_ctrl || (write_address == ADDRESS_STATUS) || (write_address == ADDRESS_CONFIG) || write_counter;
  assign write_index = write_address[6:3];
  assign write_high = write_address[2];

  assign ctrl_written = write_perform & write_ctrl & write_strobe[0];
  assign clear_counters = counter_write & write_ctrl & write_strobe[0] & write_data[2];
  assign hold_written = write_perform & write_counter & write_high;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      counter_load[k] = counter_write && write_counter && !write_high && (write_index == 4'(k));
    end
  end

  // bytes without their enable load as zero
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{write_strobe[b]}};
    end
  end

  assign load_value = {write_hold_q, write_data & byte_mask};

  // control and holding registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      enable_q <= 1'b1;
      invalidate_q <= 1'b0;
      write_hold_q <= '0;
      read_hold_q <= '0;
      in_flight_q <= '0;
      idle_q <= 1'b1;
    end else begin
      if (ctrl_written) begin
        enable_q <= write_data[0];
      end

      // a write of 1 during an invalidation, even in its last cycle, adds nothing
      if (invalidate_q) begin
        invalidate_q <= ~inv_done;
      end else if (ctrl_written) begin
        invalidate_q <= write_data[1];
      end

      if (hold_written && write_strobe[0]) begin
        write_hold_q[7:0] <= write_data[7:0];
      end
      if (hold_written && write_strobe[1]) begin
        write_hold_q[15:8] <= write_data[15:8];
      end

      if (read_perform && read_counter && !read_high) begin
        read_hold_q <= read_count[47:32];
      end

      in_flight_q <= status_in_flight;
      idle_q <= status_idle;
    end
  end

  // counters
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    tl1_counter u_counter (
      .clk        (clk),
      .reset_n    (rst_q),
      .scan_en    (scan_en),
      .increment  (counter_increment[3*k +: 3]),
      .clear      (clear_counters),
      .load       (counter_load[k]),
      .load_value (load_value),
      .count      (count[k])
    );
  end

  // read decode
  assign read_counter = (read_address[11:8] == COUNTER_PAGE) && (read_address[7:3] < 5'(COUNTERS)) && (read_address[1:0] == 2'b00);
  assign read_ctrl = (read_address == ADDRESS_CTRL);
  assign read_status = (read_address == ADDRESS_STATUS);
  assign read_config = (read_address == ADDRESS_CONFIG);
  assign read_known = read_ctrl || read_status || read_config || read_counter;
  assign read_index = read_address[6:3];
  assign read_high = read_address[2];

  always_comb begin
    read_count = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (read_index == 4'(k)) begin
        read_count = count[k];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (read_ctrl) begin
      read_value = {29'd0, 1'b0, invalidate_q, enable_q};
    end
    if (read_status) begin
      read_value = {23'd0, idle_q & ~invalidate_q, in_flight_q};
    end
    if (read_config) begin
      read_value = CONFIG_VALUE;
    end
    if (read_counter) begin
      read_value = read_high ? {16'd0, read_hold_q} : read_count[31:0];
    end
  end

  // read and response registers
  always_ff @(posedge clk) begin
    if (write_perform) begin
      write_error_q <= ~write_known;
    end
    if (read_perform) begin
      read_data_q <= read_value;
      read_error_q <= ~read_known;
    end
  end

  assign write_acknowledge = write_acknowledge_q;
  assign read_acknowledge = read_acknowledge_q;
  assign write_error = write_error_q;
  assign read_error = read_error_q;
  assign read_data = read_data_q;
  assign ctrl_enable = enable_q;
  assign ctrl_invalidate = invalidate_q;

endmodule
