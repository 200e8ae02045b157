module tl1_gated_sram_tb;

  import tl1_pkg::*;

  localparam int DATA_ROWS = 256;
  localparam int TAG_ROWS = 32;
  localparam int WINDOW_ROWS = 64;
  localparam int PINS = 6;
  localparam int RANDOM_CYCLES = 4000;
  localparam int SPELLS [5] = '{1, 2, 3, 9, 60};

  localparam string PIN_NAMES [PINS] = '{"data SRAM clk", "tag SRAM clk", "low register file wclk", "low register file rclk",
                                         "high register file wclk", "high register file rclk"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #0.588 clk = ~clk;

  // data SRAM
  logic                  data_read = 1'b0;
  logic                  data_write = 1'b0;
  logic [7:0]            data_address = '0;
  logic [CHUNK_BITS-1:0] data_write_data = '0;
  logic [CHUNK_BITS-1:0] data_read_data;

  tl1_data_sram u_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (data_read),
    .write      (data_write),
    .address    (data_address),
    .write_data (data_write_data),
    .read_data  (data_read_data)
  );

  // tag SRAM
  logic             tag_read = 1'b0;
  logic             tag_write = 1'b0;
  logic [SET_W-1:0] tag_address = '0;
  logic [TAG_W-1:0] tag_write_tag = '0;
  logic [TAG_W-1:0] tag_read_tag;

  tl1_tag_sram u_tag (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read      (tag_read),
    .write     (tag_write),
    .address   (tag_address),
    .write_tag (tag_write_tag),
    .read_tag  (tag_read_tag)
  );

  // window register files
  logic         window_write = 1'b0;
  logic [5:0]   window_write_address = '0;
  logic [127:0] window_write_data = '0;
  logic         window_read = 1'b0;
  logic [5:0]   window_read_address = '0;
  logic [127:0] window_read_data;

  tl1_window_ram u_window (
    .clk           (clk),
    .checks_n      (rst_n),
    .scan_en       (scan_en),
    .write_enable  (window_write),
    .write_address (window_write_address),
    .write_data    (window_write_data),
    .read_enable   (window_read),
    .read_address  (window_read_address),
    .read_data     (window_read_data)
  );

  // the macros' clock pins, through the wrappers
  logic [PINS-1:0] pins;

  assign pins = {u_window.u_high.rclk, u_window.u_high.wclk, u_window.u_low.rclk, u_window.u_low.wclk, u_tag.u_ram.clk,
                 u_data.u_ram.clk};

  int  edges [PINS] = '{default: 0};
  int  stopped [PINS] = '{default: 0};
  int  clocked [PINS] = '{default: 0};
  bit  checking = 1'b0;

  for (genvar p = 0; p < PINS; p++) begin : g_pin
    always @(posedge pins[p]) begin
      edges[p]++;
    end

    always @(pins[p]) begin
      if (checking && $isunknown(pins[p])) begin
        fail($sformatf("%s is unknown", PIN_NAMES[p]));
      end
    end
  end

  // what the arrays should hold
  logic [CHUNK_BITS-1:0] data_rows [DATA_ROWS];
  logic [TAG_W-1:0]      tag_rows [TAG_ROWS];
  logic [127:0]          window_rows [WINDOW_ROWS];

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // one clk cycle with the inputs as they stand: a pin gets one rising edge in a cycle that uses
  // its macro, or in shift mode, and none in any other
  task automatic tick();
    logic [PINS-1:0] used;
    int              earlier [PINS];
    used = {window_read, window_write, window_read, window_write, tag_read | tag_write, data_read | data_write};
    used = used | {PINS{scan_en}};
    earlier = edges;
    @(posedge clk);
    @(negedge clk);
    cycle++;
    if (checking) begin
      for (int p = 0; p < PINS; p++) begin
        if (edges[p] - earlier[p] != int'(used[p])) begin
          fail($sformatf("%s: %0d edges in a cycle %s", PIN_NAMES[p], edges[p] - earlier[p],
                         used[p] ? "that uses it" : "that leaves it idle"));
        end
        if (used[p]) begin
          clocked[p]++;
        end
        else begin
          stopped[p]++;
        end
      end
    end
  endtask

  task automatic idle(int count);
    data_read = 1'b0;
    data_write = 1'b0;
    tag_read = 1'b0;
    tag_write = 1'b0;
    window_read = 1'b0;
    window_write = 1'b0;
    repeat (count) begin
      tick();
    end
  endtask

  // accesses, each for one cycle, with the other macros idle
  task automatic data_write_row(int row, logic [CHUNK_BITS-1:0] value);
    idle(0);
    data_write = 1'b1;
    data_address = 8'(row);
    data_write_data = value;
    data_rows[row] = value;
    tick();
    data_write = 1'b0;
  endtask

  task automatic data_read_row(int row, string where);
    idle(0);
    data_read = 1'b1;
    data_address = 8'(row);
    tick();
    data_read = 1'b0;
    if (data_read_data !== data_rows[row]) begin
      fail($sformatf("%s: data SRAM row %0d reads %h, written %h", where, row, data_read_data, data_rows[row]));
    end
  endtask

  task automatic tag_write_row(int row, logic [TAG_W-1:0] value);
    idle(0);
    tag_write = 1'b1;
    tag_address = SET_W'(row);
    tag_write_tag = value;
    tag_rows[row] = value;
    tick();
    tag_write = 1'b0;
  endtask

  task automatic tag_read_row(int row, string where);
    idle(0);
    tag_read = 1'b1;
    tag_address = SET_W'(row);
    tick();
    tag_read = 1'b0;
    if (tag_read_tag !== tag_rows[row]) begin
      fail($sformatf("%s: tag SRAM row %0d reads %h, written %h", where, row, tag_read_tag, tag_rows[row]));
    end
  endtask

  task automatic window_write_row(int row, logic [127:0] value);
    idle(0);
    window_write = 1'b1;
    window_write_address = 6'(row);
    window_write_data = value;
    window_rows[row] = value;
    tick();
    window_write = 1'b0;
  endtask

  task automatic window_read_row(int row, string where);
    idle(0);
    window_read = 1'b1;
    window_read_address = 6'(row);
    tick();
    window_read = 1'b0;
    if (window_read_data !== window_rows[row]) begin
      fail($sformatf("%s: window row %0d reads %h, written %h", where, row, window_read_data, window_rows[row]));
    end
  endtask

  // random accesses with idle spells, each read checked at the falling edge after it
  task automatic random_traffic(int count);
    int data_row;
    int tag_row;
    int window_row;
    bit data_check;
    bit tag_check;
    bit window_check;
    data_check = 1'b0;
    tag_check = 1'b0;
    window_check = 1'b0;
    repeat (count) begin
      case ($urandom_range(3))
        0: begin
          data_read = 1'b0;
          data_write = 1'b1;
          data_address = 8'($urandom_range(DATA_ROWS - 1));
          data_write_data = random_word();
          data_rows[data_address] = data_write_data;
        end
        1: begin
          data_read = 1'b1;
          data_write = 1'b0;
          data_address = 8'($urandom_range(DATA_ROWS - 1));
        end
        default: begin
          data_read = 1'b0;
          data_write = 1'b0;
        end
      endcase
      case ($urandom_range(3))
        0: begin
          tag_read = 1'b0;
          tag_write = 1'b1;
          tag_address = SET_W'($urandom_range(TAG_ROWS - 1));
          tag_write_tag = TAG_W'(random_word());
          tag_rows[tag_address] = tag_write_tag;
        end
        1: begin
          tag_read = 1'b1;
          tag_write = 1'b0;
          tag_address = SET_W'($urandom_range(TAG_ROWS - 1));
        end
        default: begin
          tag_read = 1'b0;
          tag_write = 1'b0;
        end
      endcase
      window_write = $urandom_range(1);
      window_read = $urandom_range(1);
      window_write_address = 6'($urandom_range(WINDOW_ROWS - 1));
      window_read_address = 6'($urandom_range(WINDOW_ROWS - 1));
      if (window_read && window_write && window_read_address == window_write_address) begin
        window_read_address = window_read_address + 6'd1;
      end
      window_write_data = random_word();
      data_row = data_address;
      tag_row = tag_address;
      window_row = window_read_address;
      data_check = data_read;
      tag_check = tag_read;
      window_check = window_read;
      tick();
      if (window_write) begin
        window_rows[window_write_address] = window_write_data;
      end
      if (data_check && data_read_data !== data_rows[data_row]) begin
        fail($sformatf("random: data SRAM row %0d reads %h, written %h", data_row, data_read_data, data_rows[data_row]));
      end
      if (tag_check && tag_read_tag !== tag_rows[tag_row]) begin
        fail($sformatf("random: tag SRAM row %0d reads %h, written %h", tag_row, tag_read_tag, tag_rows[tag_row]));
      end
      if (window_check && window_read_data !== window_rows[window_row]) begin
        fail($sformatf("random: window row %0d reads %h, written %h", window_row, window_read_data, window_rows[window_row]));
      end
      if ($urandom_range(7) == 0) begin
        idle($urandom_range(12, 1));
      end
    end
    idle(1);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // every row known, then the checks start
    idle(2);
    rst_n = 1'b1;
    for (int row = 0; row < DATA_ROWS; row++) data_write_row(row, random_word());
    for (int row = 0; row < TAG_ROWS; row++) tag_write_row(row, TAG_W'(random_word()));
    for (int row = 0; row < WINDOW_ROWS; row++) window_write_row(row, random_word());
    idle(1);
    checking = 1'b1;

    // a write, an idle spell, and a read of the row; then a second read after another spell
    foreach (SPELLS[k]) begin
      data_write_row(7 * k, random_word());
      idle(SPELLS[k]);
      data_read_row(7 * k, $sformatf("fill then lookup after %0d idle cycles", SPELLS[k]));
      idle(SPELLS[k]);
      data_read_row(7 * k, $sformatf("second lookup after %0d idle cycles", SPELLS[k]));

      tag_write_row(3 * k, TAG_W'(random_word()));
      idle(SPELLS[k]);
      tag_read_row(3 * k, $sformatf("tag write then lookup after %0d idle cycles", SPELLS[k]));

      window_write_row(5 * k, random_word());
      idle(SPELLS[k]);
      window_read_row(5 * k, $sformatf("window read after %0d idle cycles", SPELLS[k]));
    end

    // accesses at random with idle spells between them
    random_traffic(RANDOM_CYCLES);

    // shift mode clocks every macro in every cycle, and no idle macro changes
    scan_en = 1'b1;
    idle(20);
    scan_en = 1'b0;
    idle(3);
    data_read_row(0, "lookup after shift mode");
    tag_read_row(0, "tag lookup after shift mode");
    window_read_row(0, "window read after shift mode");
    idle(2);

    // every pin must have been both stopped and clocked
    for (int p = 0; p < PINS; p++) begin
      $display("gated_sram: %s clocked in %0d cycles, stopped in %0d", PIN_NAMES[p], clocked[p], stopped[p]);
      if (clocked[p] == 0 || stopped[p] == 0) begin
        fail($sformatf("%s was never %s", PIN_NAMES[p], clocked[p] == 0 ? "clocked" : "stopped"));
      end
    end
    if (errors == 0) begin
      $display("gated_sram: PASS, %0d cycles", cycle);
      $display("BENCH PASS");
    end
    else begin
      $display("gated_sram: FAIL, %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
