Result-overflow ECO: bench tests of the sticky bit in the backpressure run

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
@@ -424,8 +426,8 @@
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
@@ -1195,10 +1197,115 @@
 
   // result overflow
 
+  // Clear STATUS.res_overflow while a frame's results are dropped, and read it back one or two register cycles after
+  // the clear's response. A clear acts in the first core cycle of the register cycle that begins where s_axil_bvalid
+  // rises, and a read returns the bits as they stood just before the edge where s_axil_rvalid rises. The first read
+  // therefore shows the bit in the clear's second core cycle, set only by a drop in its first, which wins over the
+  // clear there. The second shows it two core cycles after the clear, set only by a drop in the clear's second core
+  // cycle or in the one after it. The gaps between pairs take thirteen lengths, so that the clears meet the drops at
+  // every offset.
+  //
+  // A drop in the clear's first core cycle must stay set: the second core cycle has no clear. So whenever the first
+  // read finds the bit set, a read started right after it, with no clear between, must find it set too. A clear
+  // that lasted both core cycles would have cleared it there.
+  localparam int OVERFLOW_CLEAR_PAIRS = 800;
+
+  task automatic clear_overflow_during_drops(input string what);
+    logic [31:0] value;
+    longint start;
+    int found_set [1:2];
+    int held_after_first;
+    logic [31:0] again;
+    int found_clear [1:2];
+    int response_delay;
+    realtime reg_period;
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
+
+    // clear and read back, pair after pair, the read one or two register cycles after the clear
+    response_delay = u_axil.response_delay;
+    u_axil.response_delay = 0;
+    reg_period = 2.0 * clk_period_ns * 1ns;
+    found_set = '{0, 0};
+    held_after_first = 0;
+    found_clear = '{0, 0};
+    for (int pair = 0; pair < OVERFLOW_CLEAR_PAIRS; pair++) begin
+      int lag;
+      int read_lag;
+      read_lag = 1 + pair % 2;
+      repeat (1 + pair % 13) begin
+        @(posedge reg_clk);
+      end
+      #(1ns);
+      fork
+        write_register(ADDR_STATUS, 32'h4);
+        begin
+          repeat (read_lag + 1) begin
+            @(posedge reg_clk);
+          end
+          read_register(ADDR_STATUS, value);
+        end
+      join
+      lag = int'((u_axil.read_response_time - u_axil.write_response_time) / reg_period);
+      if (lag != read_lag) begin
+        fail($sformatf("%s: a read meant for %0d register cycles after a clear came %0d after it", what, read_lag,
+                       lag));
+        break;
+      end
+      if (value[2] === 1'b1) begin
+        found_set[read_lag]++;
+
+        // read a drop in the clear's first core cycle again, with no clear between
+        if (read_lag == 1) begin
+          read_register(ADDR_STATUS, again);
+          if (again[2] !== 1'b1) begin
+            fail($sformatf("%s: res_overflow set by a drop in a clear's first core cycle reads %b at the next read",
+                           what, again[2]));
+          end else begin
+            held_after_first++;
+          end
+        end
+      end else if (value[2] === 1'b0) begin
+        found_clear[read_lag]++;
+      end else begin
+        fail($sformatf("%s: STATUS.res_overflow reads %b", what, value[2]));
+      end
+    end
+    u_axil.response_delay = response_delay;
+    note($sformatf("%s: %0d clears; read in their second core cycle, %0d set and %0d clear", what,
+                   OVERFLOW_CLEAR_PAIRS, found_set[1], found_clear[1]));
+    note($sformatf("%s: read two core cycles after them, %0d set and %0d clear", what, found_set[2],
+                   found_clear[2]));
+    note($sformatf("%s: %0d drops in a clear's first core cycle read set again at the next read", what,
+                   held_after_first));
+    if (found_set[1] == 0) begin
+      fail($sformatf("%s: no read in a clear's second core cycle found res_overflow set by a drop in its first", what));
+    end
+    if (held_after_first == 0) begin
+      fail($sformatf("%s: no drop in a clear's first core cycle was read again after it", what));
+    end
+    if (found_set[2] == 0 || found_clear[1] == 0 || found_clear[2] == 0) begin
+      fail($sformatf("%s: clears and drops did not meet at every outcome", what));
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
@@ -1213,6 +1320,8 @@
     send_frame(new_terrain("kept 0"), tables, 1'b1, 0.0);
     send_frame(new_terrain("kept 1"), tables, 1'b1, 0.0);
     send_frame(new_terrain("dropped 2"), tables, 1'b0, 0.0);
+    overflow_expected = -1;
+    clear_overflow_during_drops("frame 2");
     wait_source(200000, "backpressure");
     wait_not_busy(100000, "backpressure");
     if (u_sink.words_received != 0 || u_sink.held_cycles == 0) begin
@@ -1220,14 +1329,42 @@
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
@@ -1235,6 +1372,14 @@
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
