Result-overflow ECO: bench tests of the sticky bit in the backpressure run

diff -ruN src_orig/tb/hde_tb.sv src/tb/hde_tb.sv
--- src_orig/tb/hde_tb.sv
+++ src/tb/hde_tb.sv
@@ -59,6 +59,8 @@
   int next_frame_id = 0;
   real watchdog_us = 4000.0;
   hde_tables register_tables;
+  // STATUS.res_overflow as the bench expects it: 0, 1, or -1 while results may be dropped
+  int overflow_expected = 0;
   upset_t frame_upsets [$];
 
   // lane SRAM reads expected since the count began
@@ -401,8 +403,8 @@
     start = clk_cycle;
     forever begin
       read_register(ADDR_STATUS, status);
-      if (status[2] !== 1'b0) begin
-        fail($sformatf("%s: STATUS bit 2 reads 1", what));
+      if (overflow_expected >= 0 && status[2] !== 1'(overflow_expected)) begin
+        fail($sformatf("%s: STATUS.res_overflow reads %b, expected %0d", what, status[2], overflow_expected));
       end
       if (status[0] === 1'b0) begin
         return;
@@ -995,10 +997,55 @@
 
   // result overflow
 
+  // Clear STATUS.res_overflow while a frame's results are dropped: once the first drop has set it, write one to it
+  // and read it back, pair after pair. Drops keep setting it again, so some reads find it set and some clear; a
+  // drop in the cycle of a clear must leave it set.
+  localparam int OVERFLOW_CLEAR_PAIRS = 300;
+
+  task automatic clear_overflow_during_drops(input string what);
+    logic [31:0] value;
+    longint start;
+    int found_set;
+    int found_clear;
+    start = clk_cycle;
+    value = 32'd0;
+    while (value[2] !== 1'b1) begin
+      read_register(ADDR_STATUS, value);
+      if (clk_cycle - start > 400000) begin
+        fail($sformatf("%s: STATUS.res_overflow never rose", what));
+        return;
+      end
+    end
+    note($sformatf("%s: STATUS.res_overflow set after %0d cycles", what, clk_cycle - start));
+    found_set = 0;
+    found_clear = 0;
+    for (int pair = 0; pair < OVERFLOW_CLEAR_PAIRS; pair++) begin
+      write_register(ADDR_STATUS, 32'h4);
+      read_register(ADDR_STATUS, value);
+      if (value[2] === 1'b1) begin
+        found_set++;
+      end else if (value[2] === 1'b0) begin
+        found_clear++;
+      end else begin
+        fail($sformatf("%s: STATUS.res_overflow reads %b", what, value[2]));
+      end
+    end
+    note($sformatf("%s: %0d clears, then %0d reads found res_overflow set again and %0d clear", what,
+                   OVERFLOW_CLEAR_PAIRS, found_set, found_clear));
+    if (found_set == 0 || found_clear == 0) begin
+      fail($sformatf("%s: clears and drops did not meet (%0d reads set, %0d clear)", what, found_set, found_clear));
+    end
+
+    // the frame's later drops set it again
+    if (value[0] !== 1'b1) begin
+      fail($sformatf("%s: the frame ended while its results were being cleared", what));
+    end
+  endtask
+
   task automatic test_backpressure();
     hde_tables tables;
     logic [31:0] status;
-    watchdog_us = 3000.0;
+    watchdog_us = 3500.0;
     tables = new();
     tables.footprint(128, 1'b1);
     tables.disc_with_tiles(16);
@@ -1013,6 +1060,8 @@
     send_frame(new_terrain("kept 0"), tables, 1'b1, 0.0);
     send_frame(new_terrain("kept 1"), tables, 1'b1, 0.0);
     send_frame(new_terrain("dropped 2"), tables, 1'b0, 0.0);
+    overflow_expected = -1;
+    clear_overflow_during_drops("frame 2");
     wait_source(200000, "backpressure");
     wait_not_busy(100000, "backpressure");
     if (u_sink.words_received != 0 || u_sink.held_cycles == 0) begin
@@ -1020,14 +1069,42 @@
                      u_sink.words_received, u_sink.held_cycles));
     end
     note($sformatf("m_res_tvalid waited %0d cycles", u_sink.held_cycles));
-    read_register(ADDR_STATUS, status);
-    if (status[2] !== 1'b0) begin
-      fail("STATUS bit 2 reads 1");
-    end
 
-    // drain with random ready, then a kept frame after the dropped one
+    // the drops after the last clear leave the bit set, and writes of 0 to it leave it so
+    check_register_bits(ADDR_STATUS, 32'h4, 32'h4, "res_overflow after frame 2");
+    overflow_expected = 1;
+    write_register(ADDR_STATUS, 32'h0);
+    check_register_bits(ADDR_STATUS, 32'h4, 32'h4, "res_overflow after a write of 0");
+    write_register(ADDR_STATUS, 32'h2);
+    check_register_bits(ADDR_STATUS, 32'h4, 32'h4, "res_overflow after a framing error clear");
+
+    // the register reset alone clears it
+    pulse_resets(1'b0, 1'b1, 1'b0, 8);
+    overflow_expected = 0;
+    check_register_bits(ADDR_STATUS, 32'h4, 32'h0, "res_overflow after reg_rst_n");
+
+    // drop a short frame, cut short by a frame that is not evaluated; it takes the cleared tables, whose empty disc
+    // keeps its sites short
+    set_run(1'b1);
+    send_frame(new_terrain("dropped short"), tables, 1'b0, 0.0, 0, 0, 64);
+    wait_accepted(next_frame_id - 1, 64);
+    set_run(1'b0);
+    send_frame(new_terrain("not evaluated"), tables, 1'b0, 0.0, 0, 0, 32);
+    overflow_expected = -1;
+    wait_source(20000, "short frame");
+    wait_not_busy(100000, "short frame");
+    check_register_bits(ADDR_STATUS, 32'h4, 32'h4, "res_overflow after the short frame");
+    overflow_expected = 1;
+    load_tables(tables);
+    set_run(1'b1);
+
+    // drain with random ready, then a kept frame after the dropped ones; the bit stays set through their results
     u_sink.ready_percent = 40;
     u_sink.hold = 1'b0;
+    while (u_sink.frames_received < 2) begin
+      check_register_bits(ADDR_STATUS, 32'h4, 32'h4, "res_overflow while frames 0 and 1 leave");
+      wait_cycles(2000);
+    end
     wait_results(20000, "backpressure drain");
     send_frame(new_terrain("kept 3"), tables, 1'b1, 0.0);
     wait_source(200000, "backpressure");
@@ -1035,6 +1112,14 @@
     if (u_sink.frames_received != 3) begin
       fail($sformatf("%0d frames received, expected 3", u_sink.frames_received));
     end
+    check_register_bits(ADDR_STATUS, 32'h4, 32'h4, "res_overflow after frame 3");
+
+    // a write of 1 clears it
+    write_register(ADDR_STATUS, 32'h4);
+    overflow_expected = 0;
+    check_register_bits(ADDR_STATUS, 32'h4, 32'h0, "res_overflow after a write of 1");
+    write_register(ADDR_STATUS, 32'h4);
+    check_register_bits(ADDR_STATUS, 32'h4, 32'h0, "res_overflow after a second write of 1");
   endtask
 
   // band pace
