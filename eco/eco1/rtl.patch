diff -ruN a/rtl/top/tl1_counter.sv b/rtl/top/tl1_counter.sv
--- a/rtl/top/tl1_counter.sv
+++ b/rtl/top/tl1_counter.sv
@@ -5,6 +5,7 @@
   input  logic                 reset_n,
   input  logic                 scan_en,
   input  logic [2:0]           increment,
+  input  logic                 freeze,
   input  logic                 clear,
   input  logic                 load,
   input  logic [COUNTER_W-1:0] load_value,
@@ -21,7 +22,7 @@
     increment_q <= increment;
   end
 
-  assign update = ~reset_n | clear | load | (increment_q != 3'd0);
+  assign update = ~reset_n | clear | load | ((increment_q != 3'd0) & ~freeze);
 
   tl1_clock_gate u_clock_gate (
     .clk         (clk),
diff -ruN a/rtl/top/tl1_register_file.sv b/rtl/top/tl1_register_file.sv
--- a/rtl/top/tl1_register_file.sv
+++ b/rtl/top/tl1_register_file.sv
@@ -37,7 +37,7 @@
   localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
   localparam logic [3:0]  COUNTER_PAGE = 4'h1;
 
-  localparam logic [31:0] CONFIG_VALUE = {15'd0, SECTORED, 3'd0, 5'(L2_REQ_CREDITS), 2'd0, 6'(MISS_QUEUE_DEPTH)};
+  localparam logic [31:0] CONFIG_VALUE = {8'd0, 4'd1, 3'd0, SECTORED, 3'd0, 5'(L2_REQ_CREDITS), 2'd0, 6'(MISS_QUEUE_DEPTH)};
 
   logic                 rst_q;
   logic                 write_acknowledge_q;
@@ -47,6 +47,7 @@
   logic [31:0]          read_data_q;
   logic                 enable_q;
   logic                 invalidate_q;
+  logic                 freeze_q;
   logic [15:0]          read_hold_q;
   logic [15:0]          write_hold_q;
   logic [7:0]           in_flight_q;
@@ -132,6 +133,7 @@
     if (!rst_q) begin
       enable_q <= 1'b1;
       invalidate_q <= 1'b0;
+      freeze_q <= 1'b0;
       write_hold_q <= '0;
       read_hold_q <= '0;
       in_flight_q <= '0;
@@ -139,6 +141,7 @@
     end else begin
       if (ctrl_written) begin
         enable_q <= write_data[0];
+        freeze_q <= write_data[3];
       end
 
       // a write of 1 during an invalidation, even in its last cycle, adds nothing
@@ -171,6 +174,7 @@
       .reset_n    (rst_q),
       .scan_en    (scan_en),
       .increment  (counter_increment[3*k +: 3]),
+      .freeze     (freeze_q),
       .clear      (clear_counters),
       .load       (counter_load[k]),
       .load_value (load_value),
@@ -199,7 +203,7 @@
   always_comb begin
     read_value = '0;
     if (read_ctrl) begin
-      read_value = {29'd0, 1'b0, invalidate_q, enable_q};
+      read_value = {28'd0, freeze_q, 1'b0, invalidate_q, enable_q};
     end
     if (read_status) begin
       read_value = {23'd0, idle_q & ~invalidate_q, in_flight_q};
