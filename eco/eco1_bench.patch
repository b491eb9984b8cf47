diff -ruN a/model/hibc_model_pkg.sv b/model/hibc_model_pkg.sv
--- a/model/hibc_model_pkg.sv	2026-12-23 22:24:32.122677559 +0000
+++ b/model/hibc_model_pkg.sv	2026-12-23 22:44:11.953082790 +0000
@@ -39,10 +39,14 @@
   localparam logic [11:0] REG_CNT_REPLAY  = 12'h038;
   localparam logic [11:0] REG_CNT_BADCMD  = 12'h03C;
   localparam logic [11:0] REG_CNT_DROP    = 12'h040;
+  localparam logic [11:0] REG_ILLEGAL_PU  = 12'h044;
+  localparam logic [11:0] REG_ILLEGAL_POS = 12'h048;
+  localparam logic [11:0] REG_ILLEGAL_BV  = 12'h04C;
 
   localparam logic [31:0] ID_VALUE        = 32'h4942_4331;
   localparam int          RESET_PIC_W     = 7680;
   localparam int          RESET_PIC_H     = 4320;
+  localparam int          ILLEGAL_DELAY   = 2;      // edges from acceptance to the count of an illegal unit
 
   // PICTURE, SEGMENT AND CODING UNIT SEEN BY A COMMAND
   typedef struct {
@@ -71,6 +75,18 @@
     longint       command;   // index of the prediction-unit command
   } expect_t;
 
+  // ONE ILLEGAL PREDICTION UNIT
+  typedef struct {
+    longint     counted;     // edge at which CNT_ILLEGAL counts it
+    logic [2:0] mask;
+    int         width;
+    int         height;
+    int         px;
+    int         py;
+    int         bv_x;
+    int         bv_y;
+  } illegal_unit_t;
+
   // KEYS
   function automatic int block_key(int comp, int block_x, int block_y);
     return (comp << 22) | ((block_y & 11'h7ff) << 11) | (block_x & 11'h7ff);
@@ -295,7 +311,8 @@
     static longint       commands;
     static longint       predictions;
     static longint       recons;
-    static longint       illegal_pus;
+    static illegal_unit_t illegal_units[$];  // since the last core reset
+    static longint       clear_edges[$];     // counter clears taken since then
     static longint       bad_commands;
     static longint       legal_gathers;
     static longint       error_gathers;
@@ -340,14 +357,15 @@
       geometry = '{RESET_PIC_W, RESET_PIC_H, 0, 127, 0, 127, 0, 0, 0};
       predictions = 0;
       recons = 0;
-      illegal_pus = 0;
+      illegal_units.delete();
+      clear_edges.delete();
       bad_commands = 0;
     endfunction
 
+    // CNT_ILLEGAL and the capture are cleared at the write's own edge, by counter_clear.
     static function void clear_counts();
       predictions = 0;
       recons = 0;
-      illegal_pus = 0;
       bad_commands = 0;
     endfunction
 
@@ -530,7 +548,7 @@
         return;
       end
       if (rule != 0) begin
-        illegal_pus++;
+        illegal_units.push_back('{cycle + ILLEGAL_DELAY, mask, width, height, px, py, bv_x, bv_y});
       end
       total = $countones(mask) * (width / 4) * (height / 4);
       count = 0;
@@ -565,6 +583,62 @@
       end
     endfunction
 
+    // ILLEGAL UNITS AT THE REGISTER PORT
+    // A write of 1 to CTRL[0] taken at this edge, which wins over a count at the same edge.
+    static function void counter_clear(longint taken);
+      clear_edges.push_back(taken);
+    endfunction
+
+    static function bit follows_illegal(logic [11:0] address);
+      return address inside {REG_CNT_ILLEGAL, REG_ILLEGAL_PU, REG_ILLEGAL_POS, REG_ILLEGAL_BV};
+    endfunction
+
+    // Units counted before a read taken at this edge and after the latest clear before it.
+    static function int illegal_seen(longint taken, output illegal_unit_t first);
+      longint since;
+      int     count;
+      since = -1;
+      foreach (clear_edges[i]) begin
+        if (clear_edges[i] < taken && clear_edges[i] > since) begin
+          since = clear_edges[i];
+        end
+      end
+      count = 0;
+      first = '{-1, 3'b000, 0, 0, 0, 0, 0, 0};
+      foreach (illegal_units[i]) begin
+        if (illegal_units[i].counted > since && illegal_units[i].counted < taken) begin
+          if (count == 0) begin
+            first = illegal_units[i];
+          end
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    static function bit captured(longint taken);
+      illegal_unit_t first;
+      return illegal_seen(taken, first) != 0;
+    endfunction
+
+    // What a read taken at this edge returns from CNT_ILLEGAL or a capture register.
+    static function logic [31:0] illegal_register(logic [11:0] address, longint taken);
+      illegal_unit_t first;
+      int            count;
+      count = illegal_seen(taken, first);
+      if (address == REG_CNT_ILLEGAL) begin
+        return 32'(count);
+      end
+      if (count == 0) begin
+        return 32'h0;
+      end
+      case (address)
+        REG_ILLEGAL_PU:  return {9'h0, 7'(first.height), 1'b0, 7'(first.width), 1'b0, first.mask, 3'b000, 1'b1};
+        REG_ILLEGAL_POS: return {3'b000, 13'(first.py), 3'b000, 13'(first.px)};
+        default:         return {16'(first.bv_y), 16'(first.bv_x)};
+      endcase
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/hibc_decoder.sv b/tb/hibc_decoder.sv
--- a/tb/hibc_decoder.sv	2026-12-23 22:24:32.121710729 +0000
+++ b/tb/hibc_decoder.sv	2026-12-23 22:29:57.797868549 +0000
@@ -20,6 +20,7 @@
   int  recon_credit_cap = 1;
   int  recon_idle_pct   = 0;
   bit  enabled          = 1;
+  bit  idle_noise       = 0;     // random cmd_data while cmd_valid is low
 
   // STATE
   longint cycle = 0;
@@ -117,6 +118,9 @@
       end
       else begin
         next_valid = 1'b0;
+        if (idle_noise) begin
+          next_word = {$urandom, $urandom};
+        end
       end
     end
     cmd_valid <= next_valid;
diff -ruN a/tb/hibc_reg_port.sv b/tb/hibc_reg_port.sv
--- a/tb/hibc_reg_port.sv	2026-12-23 22:24:32.122027262 +0000
+++ b/tb/hibc_reg_port.sv	2026-12-23 22:44:11.951896660 +0000
@@ -22,6 +22,7 @@
   bit          answer_optional = 0;
   access_t     in_flight;
   access_t     answering;
+  longint      answering_edge = 0;   // edge at which the design took it
   longint      acks = 0;
   longint      answered = 0;
   longint      unanswered = 0;
@@ -66,6 +67,7 @@
     // the request the design took at this edge
     answer_due      = presented;
     answering       = in_flight;
+    answering_edge  = cycle;
     answer_optional = ack_optional && !in_flight.must_ack;
 
     // next request
@@ -86,21 +88,33 @@
     end
   end
 
+  // CNT_ILLEGAL and the capture registers are always judged by the model, at the edge that took the read.
   task automatic check_answer();
+    logic [31:0] expected;
+    logic [31:0] mask;
     acks++;
     if (answering.write) begin
       if (reg_rdata !== 32'h0) begin
         hibc_model::fail($sformatf("write to %h answered with reg_rdata %h", answering.address, reg_rdata));
       end
+      if (answering.address == REG_CTRL && answering.data[0]) begin
+        hibc_model::counter_clear(answering_edge);
+      end
     end
     else begin
       last_read = reg_rdata;
+      expected = answering.expected;
+      mask = answering.mask;
+      if (hibc_model::follows_illegal(answering.address)) begin
+        expected = hibc_model::illegal_register(answering.address, answering_edge);
+        mask = 32'hffff_ffff;
+      end
       if ($isunknown(reg_rdata)) begin
         hibc_model::fail($sformatf("read of %h returned unknown bits %h", answering.address, reg_rdata));
       end
-      else if ((reg_rdata & answering.mask) !== (answering.expected & answering.mask)) begin
-        hibc_model::fail($sformatf("read of %h returned %h, expected %h (mask %h)", answering.address, reg_rdata,
-                                   answering.expected, answering.mask));
+      else if ((reg_rdata & mask) !== (expected & mask)) begin
+        hibc_model::fail($sformatf("read of %h taken at edge %0d returned %h, expected %h (mask %h)",
+                                   answering.address, answering_edge, reg_rdata, expected, mask));
       end
     end
   endtask
@@ -122,6 +136,11 @@
     finish();
   endtask
 
+  task automatic expect_model(logic [11:0] address);
+    hibc_stimulus::post(0, address, 32'h0, 32'h0, 32'h0);
+    finish();
+  endtask
+
   task automatic read(logic [11:0] address, output logic [31:0] value);
     hibc_stimulus::post(0, address, 32'h0, 32'h0, 32'h0);
     finish();
diff -ruN a/tb/hibc_tb.sv b/tb/hibc_tb.sv
--- a/tb/hibc_tb.sv	2026-12-23 22:24:32.122254077 +0000
+++ b/tb/hibc_tb.sv	2026-12-23 22:44:11.952500631 +0000
@@ -558,7 +558,7 @@
   task automatic check_counters(longint hits = -1, longint misses = -1, longint replays = -1);
     u_regs.expect_read(REG_CNT_PRED, 32'(hibc_model::predictions));
     u_regs.expect_read(REG_CNT_RCN, 32'(hibc_model::recons));
-    u_regs.expect_read(REG_CNT_ILLEGAL, 32'(hibc_model::illegal_pus));
+    u_regs.expect_model(REG_CNT_ILLEGAL);
     u_regs.expect_read(REG_CNT_BADCMD, 32'(hibc_model::bad_commands));
     u_regs.expect_read(REG_CNT_DROP, 32'(stray_beats));
     u_regs.expect_read(REG_CNT_TXBEAT, 32'(u_frame_store.nonidle_beats));
@@ -571,6 +571,29 @@
     if (replays >= 0) begin
       u_regs.expect_read(REG_CNT_REPLAY, 32'(replays));
     end
+    check_capture();
+  endtask
+
+  task automatic check_capture();
+    stim::post(0, REG_ILLEGAL_PU, 32'h0, 32'h0, 32'h0);
+    stim::post(0, REG_ILLEGAL_POS, 32'h0, 32'h0, 32'h0);
+    stim::post(0, REG_ILLEGAL_BV, 32'h0, 32'h0, 32'h0);
+    u_regs.finish();
+  endtask
+
+  // Waits until the model has an illegal unit counted, then reads the capture.
+  task automatic wait_capture(int limit = 20000);
+    int waited;
+    waited = 0;
+    while (!hibc_model::captured(cycle - 1)) begin
+      cycles(1);
+      waited++;
+      if (waited > limit) begin
+        hibc_model::fail("bench case not reached: no illegal unit counted");
+        finish_now();
+      end
+    end
+    check_capture();
   endtask
 
   task automatic read_counter(logic [11:0] address, output longint value);
diff -ruN a/tb/hibc_tests.svh b/tb/hibc_tests.svh
--- a/tb/hibc_tests.svh	2026-12-23 22:24:32.122369723 +0000
+++ b/tb/hibc_tests.svh	2026-12-24 00:20:25.481488843 +0000
@@ -1,7 +1,8 @@
   // TEST STATE
   bit          mixed_running = 0;
   bit          background_running = 0;
-  logic [11:0] unmapped[6] = '{12'h014, 12'h018, 12'h01C, 12'h044, 12'h100, 12'hFFC};
+  logic [11:0] unmapped[6] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h100, 12'hFFC};
+  logic [11:0] capture_registers[3] = '{REG_ILLEGAL_PU, REG_ILLEGAL_POS, REG_ILLEGAL_BV};
 
   // WORKLOAD
   // The mixed window runs along CTU row 1 from CTU 2 for MIXED_CYCLES after MIXED_WARMUP, at one recon
@@ -441,6 +442,7 @@
     expect_legality(64, 64, 8, 8, 1);
     expect_legality(56, 64, 8, 8, 0);
     wait_idle();
+    check_capture();
 
     // a new full-size picture with its coding unit below sample row 2048
     write_picture_size(RESET_PIC_W, RESET_PIC_H);
@@ -458,9 +460,132 @@
     stim::segment(0, 0, 119, 0, 67, 16 * 120 + 2);
     expect_legality(4, 2052, 8, 8, 1);
     expect_legality(64, 1024, 8, 8, 0);
+    wait_idle();
+    capture_cases();
     final_checks();
   endtask
 
+  // CAPTURE OF THE FIRST ILLEGAL UNIT
+  task automatic illegal_unit(int offset_x, int offset_y, int width, int height, int bv_x, int bv_y,
+                              logic [2:0] mask);
+    if (check_rules(stim::plan, stim::plan.cu_x + offset_x, stim::plan.cu_y + offset_y, width, height, bv_x,
+                    bv_y) == 0) begin
+      hibc_model::fail($sformatf("bench case at offset (%0d,%0d) with vector (%0d,%0d) is legal by the rules",
+                                 offset_x, offset_y, bv_x, bv_y));
+    end
+    stim::prediction(offset_x, offset_y, width, height, bv_x, bv_y, mask);
+  endtask
+
+  task automatic capture_cases();
+    rect_t area[$];
+    int    units;
+
+    u_decoder.idle_noise = 1;
+    stim::segment(0, 0, 119, 0, 67, 0);
+    stim::recon_rect(3'b111, 0, 2048, 128, 32);
+    stim::coding_unit(128, 2048, 64);
+    area.push_back('{0, 2048, 128, 32});
+    wait_idle();
+    clear_counters();
+    check_capture();
+
+    // legal units only, read while they pass
+    units = hibc_model::illegal_units.size();
+    stim::random_predictions(area, 16, 4, 32, 3'b111);
+    while (!u_decoder.idle() || hibc_model::expected.size() != 0) begin
+      check_capture();
+      cycles(stim::pick(1, 6));
+    end
+    check_capture();
+    u_regs.expect_model(REG_CNT_ILLEGAL);
+    if (hibc_model::illegal_units.size() != units) begin
+      hibc_model::fail("bench case not reached: a unit of the legal run is illegal by the rules");
+    end
+
+    // An illegal unit with an empty mask gives no gather and is not counted, so it is not captured either.
+    illegal_unit(12, 36, 12, 28, -8192, 20, 3'b000);
+    wait_idle();
+    check_capture();
+    u_regs.expect_model(REG_CNT_ILLEGAL);
+
+    // first illegal unit, right behind a legal one and ahead of another
+    expect_legality(4, 2052, 8, 8, 1);
+    illegal_unit(12, 36, 12, 28, -8192, 20, 3'b110);
+    expect_legality(8, 2056, 16, 4, 1, 3'b011);
+    wait_predictions();
+    check_capture();
+    u_regs.expect_model(REG_CNT_ILLEGAL);
+
+    // later illegal units leave it in place
+    illegal_unit(4, 0, 20, 8, 100, -3000, 3'b101);
+    illegal_unit(0, 60, 64, 4, 8191, 0, 3'b111);
+    wait_predictions();
+    check_capture();
+    u_regs.expect_model(REG_CNT_ILLEGAL);
+
+    // after a clear, a unit whose px passes 8191
+    clear_counters();
+    check_capture();
+    u_regs.expect_model(REG_CNT_ILLEGAL);
+    stim::coding_unit(8160, 0, 64);
+    illegal_unit(60, 44, 4, 64, 8191, -8192, 3'b011);
+    wait_predictions();
+    check_capture();
+    u_regs.expect_model(REG_CNT_ILLEGAL);
+
+    // and one in the last CTU of the picture
+    clear_counters();
+    stim::coding_unit(7616, 4224, 64);
+    illegal_unit(60, 60, 4, 4, 8, 0, 3'b111);
+    wait_predictions();
+    check_capture();
+    stim::coding_unit(128, 2048, 64);
+
+    // clear one edge before, at and one edge after the count
+    for (int delta = -1; delta <= 1; delta++) begin
+      clear_race(delta);
+    end
+    wait_idle();
+    clear_counters();
+    u_decoder.idle_noise = 0;
+  endtask
+
+  // The unit is offered at the next edge and taken at the one after, with the first read. The clear then
+  // follows ILLEGAL_DELAY + delta edges behind it.
+  task automatic clear_race(int delta);
+    logic [11:0] ahead[3] = '{REG_ILLEGAL_PU, REG_CNT_ILLEGAL, REG_ILLEGAL_PU};
+    longint      apart;
+
+    wait_idle();
+    clear_counters();
+    @(negedge core_clk);
+    illegal_unit(8, 4, 16, 12, -40 - 8 * delta, 700, 3'b010);
+    for (int n = 0; n < ILLEGAL_DELAY + delta; n++) begin
+      stim::post(0, ahead[n], 32'h0, 32'h0, 32'h0);
+    end
+    stim::post(1, REG_CTRL, 32'h3, 32'h0, 32'h0);
+    stim::post(0, REG_CNT_ILLEGAL, 32'h0, 32'h0, 32'h0);
+    foreach (capture_registers[a]) begin
+      stim::post(0, capture_registers[a], 32'h0, 32'h0, 32'h0);
+    end
+    u_regs.finish();
+    apart = hibc_model::clear_edges[$] - hibc_model::illegal_units[$].counted;
+    $display("INFO counter clear taken %0d edges after the count of an illegal unit", apart);
+    if (apart != delta) begin
+      hibc_model::fail($sformatf("bench case not reached: clear %0d edges after the count, %0d wanted", apart,
+                                 delta));
+    end
+    wait_predictions();
+    check_capture();
+    u_regs.expect_model(REG_CNT_ILLEGAL);
+
+    // the next illegal unit
+    illegal_unit(0, 16, 64, 8, 24 + delta, -2100, 3'b100);
+    wait_predictions();
+    check_capture();
+    u_regs.expect_model(REG_CNT_ILLEGAL);
+  endtask
+
   // CORE RESET
   task automatic test_core_reset();
     rect_t  areas[$];
@@ -471,10 +596,12 @@
     power_up();
     u_frame_store.set_latency(10, 120, 10, 120);
     build_tenants();
+    illegal_unit(20, 8, 12, 20, -200, 72, 3'b011);
     areas.push_back(area_old);
     areas.push_back(area_mid);
     areas.push_back(area_new);
     stim::random_predictions(areas, 20, 4, 32, 3'b001);
+    wait_capture();
 
     // reset inside a full-tile store
     waited = 0;
@@ -487,23 +614,26 @@
       end
     end
     #0.3;
-    reset_with_traffic(12);
+    reset_with_traffic(12, REG_ILLEGAL_PU);
     check_after_reset();
 
-    // reset in mid-traffic with refills outstanding, as a short pulse
+    // reset in mid-traffic with refills outstanding and a unit captured, as a short pulse
     u_frame_store.set_latency(100, 300, 100, 300);
     build_tenants();
     wait_predictions();
+    illegal_unit(4, 28, 8, 36, 300, -150, 3'b101);
     stim::random_predictions(areas, 10, 8, 32, 3'b001);
-    cycles(150);
+    wait_capture();
+    cycles(140);
     #0.5;
     core_rst_n = 1'b0;
     u_decoder.flush();
     #(period_ns);
     core_rst_n = 1'b1;
     cycles(6);
-    queue_first_transfers();
+    queue_first_transfers(REG_ILLEGAL_POS);
     wait_link_up(4000);
+    check_after_reset();
     u_frame_store.set_latency(10, 60, 10, 60);
     build_tenants(0);
     stim::random_predictions(areas, 10, 4, 16, 3'b001);
@@ -536,9 +666,13 @@
     end
     $display("INFO echo of the old SYNC 1 back at cycle %0d, release edge %0d", u_frame_store.stale_echo_cycle,
              u_frame_store.release_edges);
+    // SYNC reads 0 until SYNC 1 leaves, 1,028 edges after the release, and a read posted near that edge may
+    // be taken after it. Reads expecting 0 stop 64 edges short of it.
     while (u_frame_store.sync_messages == syncs) begin
-      u_regs.expect_read(REG_STATUS, 32'h0, 32'h0000_0001);
-      u_regs.expect_read(REG_SYNC, 32'h0);
+      if (u_frame_store.release_edges < 3 + 1024 + 1 - 64) begin
+        u_regs.expect_read(REG_STATUS, 32'h0, 32'h0000_0001);
+        u_regs.expect_read(REG_SYNC, 32'h0);
+      end
       cycles(stim::pick(4, 40));
     end
     wait_link_up(4000);
@@ -548,26 +682,34 @@
     u_frame_store.set_latency(10, 60, 10, 60);
     build_tenants();
     stim::random_predictions(areas, 10, 4, 16, 3'b001);
+
+    // a unit captured once more, then a reset in the traffic behind it
+    illegal_unit(0, 0, 4, 4, -8192, -8192, 3'b100);
+    stim::random_predictions(areas, 10, 4, 16, 3'b001);
+    wait_capture();
+    cycles(30);
+    reset_with_traffic(8, REG_ILLEGAL_BV);
+    check_after_reset();
     final_checks();
   endtask
 
   // Everything queued here is offered while the core is still in reset, so it is taken in the first cycle
-  // that each port opens.
-  task automatic queue_first_transfers();
+  // that each port opens. Every read is of one address, so that address is the first one answered.
+  task automatic queue_first_transfers(logic [11:0] first_read);
     stim::segment(1, 0, 119, 0, 67, 0);
     stim::recon_rect(3'b111, 0, 0, 8, 8);
     stim::coding_unit(64, 0, 64);
     stim::reference(0, 0, 8, 8, 3'b111);
     for (int n = 0; n < 150; n++) begin
-      stim::post(0, REG_ID, 32'h0, ID_VALUE, 32'hffff_ffff, 0);
+      stim::post(0, first_read, 32'h0, 32'h0, 32'h0, 0);
     end
   endtask
 
-  task automatic reset_with_traffic(int length);
+  task automatic reset_with_traffic(int length, logic [11:0] first_read);
     core_rst_n = 1'b0;
     u_decoder.flush();
     cycles(length);
-    queue_first_transfers();
+    queue_first_transfers(first_read);
     #0.2;
     core_rst_n = 1'b1;
     wait_link_up(4000);
@@ -586,6 +728,7 @@
     end
     u_regs.expect_read(REG_PIC_SIZE, 32'h10E0_1E00);
     u_regs.expect_read(REG_CTRL, 32'h2);
+    check_capture();
   endtask
 
   // LANE RESETS
@@ -938,6 +1081,10 @@
       stim::post(1, unmapped[a], 32'hffff_ffff, 32'h0, 32'h0);
       stim::post(0, unmapped[a], 32'h0, 32'h0, 32'hffff_ffff);
     end
+    foreach (capture_registers[a]) begin
+      stim::post(1, capture_registers[a], 32'hffff_ffff, 32'h0, 32'h0);
+      stim::post(0, capture_registers[a], 32'h0, 32'h0, 32'h0);
+    end
     u_regs.finish();
 
     // counters over a little traffic: hits, an illegal unit, a reserved command
@@ -952,6 +1099,14 @@
     wait_idle();
     check_counters(hibc_model::legal_gathers, 0, -1);
 
+    // the capture holds the illegal unit through writes to its addresses
+    foreach (capture_registers[a]) begin
+      stim::post(1, capture_registers[a], 32'h0, 32'h0, 32'h0);
+      stim::post(0, capture_registers[a], 32'h0, 32'h0, 32'h0);
+      stim::post(1, capture_registers[a], 32'hffff_ffff, 32'h0, 32'h0);
+    end
+    check_capture();
+
     // counter clear, and CTRL reads back with bit 0 clear
     clear_counters();
     u_regs.expect_read(REG_CTRL, 32'h2);
@@ -1553,6 +1708,7 @@
     areas.push_back(area_mid);
     areas.push_back(area_new);
     stim::accepted_only = 1;
+    u_decoder.idle_noise = 1;
     next_chunk = 0;
     for (int step = 0; step < 160; step++) begin
       case ($urandom % 10)
@@ -1587,6 +1743,10 @@
           end
           stim::post(0, REG_ID, 32'h0, ID_VALUE, 32'hffff_ffff);
           stim::post(0, REG_PIC_SIZE, 32'h0, 32'h10E0_1E00, 32'hffff_ffff);
+          stim::post(0, REG_CNT_ILLEGAL, 32'h0, 32'h0, 32'h0);
+          foreach (capture_registers[a]) begin
+            stim::post(0, capture_registers[a], 32'h0, 32'h0, 32'h0);
+          end
         end
         default: begin
           if (step == 80) begin
