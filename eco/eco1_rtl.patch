diff -ruN a/rtl/gather_gen.sv b/rtl/gather_gen.sv
--- a/rtl/gather_gen.sv	2026-12-23 22:17:02.513755797 +0000
+++ b/rtl/gather_gen.sv	2026-12-23 22:17:55.224069288 +0000
@@ -17,6 +17,9 @@
   output logic        room,           // a command can be accepted in the next cycle
   output logic        empty,
   output logic        checking,       // check_legal belongs to a unit accepted in the previous cycle
+  output logic [3:0]  held_cols,      // held unit's fields, for the illegal-unit capture
+  output logic [3:0]  held_rows,
+  output logic [2:0]  held_components,
 
   output logic        g_valid,
   input  logic        g_ready,
@@ -112,6 +115,10 @@
   assign empty    = !g_valid;
   assign checking = held_fresh;
 
+  assign held_cols       = held_last_col;
+  assign held_rows       = held_last_row;
+  assign held_components = held_mask;
+
   // HELD REGISTERS
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/hailsham_ibc.sv b/rtl/hailsham_ibc.sv
--- a/rtl/hailsham_ibc.sv	2026-12-23 22:17:02.513865062 +0000
+++ b/rtl/hailsham_ibc.sv	2026-12-23 22:17:55.224747889 +0000
@@ -150,6 +150,14 @@
   logic [3:0]           lane_held;
   logic [7:0]           sync_sent;
   logic [7:0]           sync_echoed;
+  logic                 illegal_captured;
+  logic [2:0]           illegal_mask;
+  logic [4:0]           illegal_width;
+  logic [4:0]           illegal_height;
+  logic [12:0]          illegal_x;
+  logic [12:0]          illegal_y;
+  logic [13:0]          illegal_vector_x;
+  logic [13:0]          illegal_vector_y;
 
   // INTAKE
   intake u_intake (
@@ -174,7 +182,16 @@
     .tag_clear_req   (tag_clear_req),
     .picture_hold    (picture_hold),
     .cnt_illegal_inc (cnt_illegal_inc),
-    .cnt_badcmd_inc  (cnt_badcmd_inc)
+    .cnt_badcmd_inc  (cnt_badcmd_inc),
+    .cnt_clear        (cnt_clear),
+    .illegal_captured (illegal_captured),
+    .illegal_mask     (illegal_mask),
+    .illegal_width    (illegal_width),
+    .illegal_height   (illegal_height),
+    .illegal_x        (illegal_x),
+    .illegal_y        (illegal_y),
+    .illegal_vector_x (illegal_vector_x),
+    .illegal_vector_y (illegal_vector_y)
   );
 
   // TAGS, SCOREBOARD, GATHER QUEUE, STORE PATH
@@ -364,6 +381,14 @@
     .lane_held       (lane_held),
     .sync_sent       (sync_sent),
     .sync_echoed     (sync_echoed),
+    .illegal_captured (illegal_captured),
+    .illegal_mask     (illegal_mask),
+    .illegal_width    (illegal_width),
+    .illegal_height   (illegal_height),
+    .illegal_x        (illegal_x),
+    .illegal_y        (illegal_y),
+    .illegal_vector_x (illegal_vector_x),
+    .illegal_vector_y (illegal_vector_y),
     .pic_w           (pic_w),
     .pic_h           (pic_h),
     .link_enable     (link_enable),
diff -ruN a/rtl/illegal_capture.sv b/rtl/illegal_capture.sv
--- a/rtl/illegal_capture.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/illegal_capture.sv	2026-12-23 22:17:19.598243474 +0000
@@ -0,0 +1,71 @@
+// First illegal prediction unit since the last clear, as read at ILLEGAL_PU, ILLEGAL_POS and ILLEGAL_BV.
+module illegal_capture (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        clear,
+
+  // command word, sampled in every cycle
+  input  logic [3:0]  offset_x,      // in 4-sample blocks
+  input  logic [3:0]  offset_y,
+  input  logic [13:0] vector_x,      // signed samples
+  input  logic [13:0] vector_y,
+
+  // unit under check and its coding unit
+  input  logic        checking,      // a unit accepted in the previous cycle is judged now
+  input  logic        counted,       // the unit judged in the previous cycle was illegal
+  input  logic [3:0]  last_col,
+  input  logic [3:0]  last_row,
+  input  logic [2:0]  mask,
+  input  logic [12:0] cu_x,
+  input  logic [12:0] cu_y,
+
+  output logic        captured,
+  output logic [2:0]  unit_mask,
+  output logic [4:0]  unit_width,    // in 4-sample blocks
+  output logic [4:0]  unit_height,
+  output logic [12:0] unit_x,        // in samples
+  output logic [12:0] unit_y,
+  output logic [13:0] unit_vector_x,
+  output logic [13:0] unit_vector_y
+);
+
+  // COMMAND FIELDS
+  // Held for the check cycle, in which the command port already shows the next command.
+  logic [3:0]  pending_offset_x;
+  logic [3:0]  pending_offset_y;
+  logic [13:0] pending_vector_x;
+  logic [13:0] pending_vector_y;
+
+  always_ff @(posedge clk) begin
+    pending_offset_x <= offset_x;
+    pending_offset_y <= offset_y;
+    pending_vector_x <= vector_x;
+    pending_vector_y <= vector_y;
+  end
+
+  // CAPTURED FLAG
+  // Set in the cycle in which CNT_ILLEGAL counts the unit, and cleared like the counters.
+  logic captured_next;
+
+  assign captured_next = !rst && !clear && (captured || counted);
+
+  always_ff @(posedge clk) begin
+    captured <= captured_next;
+  end
+
+  // UNIT FIELDS
+  // The unit under check is written unless the flag will be set at the end of this cycle. A unit
+  // judged illegal is counted in the next cycle, in which the flag is set and the fields are held.
+  always_ff @(posedge clk) begin
+    if (checking && !captured_next) begin
+      unit_mask     <= mask;
+      unit_width    <= {1'b0, last_col} + 5'd1;
+      unit_height   <= {1'b0, last_row} + 5'd1;
+      unit_x        <= cu_x + {7'd0, pending_offset_x, 2'b00};
+      unit_y        <= cu_y + {7'd0, pending_offset_y, 2'b00};
+      unit_vector_x <= pending_vector_x;
+      unit_vector_y <= pending_vector_y;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/intake.sv b/rtl/intake.sv
--- a/rtl/intake.sv	2026-12-23 22:17:02.514016275 +0000
+++ b/rtl/intake.sv	2026-12-23 22:17:55.224376143 +0000
@@ -25,7 +25,17 @@
   output logic        picture_hold,
 
   output logic        cnt_illegal_inc,
-  output logic        cnt_badcmd_inc
+  output logic        cnt_badcmd_inc,
+
+  input  logic        cnt_clear,
+  output logic        illegal_captured,
+  output logic [2:0]  illegal_mask,
+  output logic [4:0]  illegal_width,
+  output logic [4:0]  illegal_height,
+  output logic [12:0] illegal_x,
+  output logic [12:0] illegal_y,
+  output logic [13:0] illegal_vector_x,
+  output logic [13:0] illegal_vector_y
 );
 
   // DECODE
@@ -127,9 +137,12 @@
   );
 
   // GATHERS
-  logic room;
-  logic empty;
-  logic checking;
+  logic       room;
+  logic       empty;
+  logic       checking;
+  logic [3:0] held_cols;
+  logic [3:0] held_rows;
+  logic [2:0] held_components;
 
   gather_gen u_gather (
     .clk           (clk),
@@ -146,6 +159,9 @@
     .room          (room),
     .empty         (empty),
     .checking      (checking),
+    .held_cols     (held_cols),
+    .held_rows     (held_rows),
+    .held_components (held_components),
     .g_valid       (g_valid),
     .g_ready       (g_ready),
     .g_ref_x       (g_ref_x),
@@ -199,4 +215,30 @@
     end
   end
 
+  // FIRST ILLEGAL UNIT
+  illegal_capture u_capture (
+    .clk           (clk),
+    .rst           (rst),
+    .clear         (cnt_clear),
+    .offset_x      (cmd_data[61:58]),
+    .offset_y      (cmd_data[57:54]),
+    .vector_x      (cmd_data[45:32]),
+    .vector_y      (cmd_data[31:18]),
+    .checking      (checking),
+    .counted       (cnt_illegal_inc),
+    .last_col      (held_cols),
+    .last_row      (held_rows),
+    .mask          (held_components),
+    .cu_x          (cu_x),
+    .cu_y          (cu_y),
+    .captured      (illegal_captured),
+    .unit_mask     (illegal_mask),
+    .unit_width    (illegal_width),
+    .unit_height   (illegal_height),
+    .unit_x        (illegal_x),
+    .unit_y        (illegal_y),
+    .unit_vector_x (illegal_vector_x),
+    .unit_vector_y (illegal_vector_y)
+  );
+
 endmodule
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv	2026-12-23 22:17:02.514516551 +0000
+++ b/rtl/regs.sv	2026-12-23 22:17:55.224544257 +0000
@@ -29,6 +29,15 @@
   input  logic [7:0]  sync_sent,
   input  logic [7:0]  sync_echoed,
 
+  input  logic        illegal_captured,
+  input  logic [2:0]  illegal_mask,
+  input  logic [4:0]  illegal_width,     // in 4-sample blocks
+  input  logic [4:0]  illegal_height,
+  input  logic [12:0] illegal_x,
+  input  logic [12:0] illegal_y,
+  input  logic [13:0] illegal_vector_x,
+  input  logic [13:0] illegal_vector_y,
+
   output logic [12:0] pic_w,
   output logic [12:0] pic_h,
   output logic        link_enable,
@@ -50,6 +59,9 @@
   localparam logic [11:0] ADDR_CNT_REPLAY  = 12'h038;
   localparam logic [11:0] ADDR_CNT_BADCMD  = 12'h03C;
   localparam logic [11:0] ADDR_CNT_DROP    = 12'h040;
+  localparam logic [11:0] ADDR_ILLEGAL_PU  = 12'h044;
+  localparam logic [11:0] ADDR_ILLEGAL_POS = 12'h048;
+  localparam logic [11:0] ADDR_ILLEGAL_BV  = 12'h04C;
 
   localparam logic [31:0] BLOCK_ID = 32'h4942_4331;
 
@@ -102,6 +114,18 @@
     end
   end
 
+  // FIRST ILLEGAL UNIT
+  // All three registers read 0 until a unit is captured.
+  logic [31:0] illegal_unit;
+  logic [31:0] illegal_position;
+  logic [31:0] illegal_vector;
+
+  assign illegal_unit     = illegal_captured ? {9'd0, illegal_height, 3'd0, illegal_width, 3'd0, illegal_mask,
+                                                3'd0, 1'b1} : 32'd0;
+  assign illegal_position = illegal_captured ? {3'd0, illegal_y, 3'd0, illegal_x} : 32'd0;
+  assign illegal_vector   = illegal_captured ? {{2{illegal_vector_y[13]}}, illegal_vector_y,
+                                                {2{illegal_vector_x[13]}}, illegal_vector_x} : 32'd0;
+
   // READ DATA
   // STATUS bit 1 reads 0: a read is refused for as long as the clear runs.
   logic [31:0] read_value;
@@ -123,6 +147,9 @@
       ADDR_CNT_REPLAY:  read_value = counter[6];
       ADDR_CNT_BADCMD:  read_value = counter[7];
       ADDR_CNT_DROP:    read_value = counter[8];
+      ADDR_ILLEGAL_PU:  read_value = illegal_unit;
+      ADDR_ILLEGAL_POS: read_value = illegal_position;
+      ADDR_ILLEGAL_BV:  read_value = illegal_vector;
       default:          read_value = 32'd0;
     endcase
   end
