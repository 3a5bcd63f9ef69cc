Result-overflow ECO: the sticky bit in the register block, set by the result buffer's res_overflow pulses

diff -ruN src_orig/rtl/top/hde_regs.sv src/rtl/top/hde_regs.sv
--- src_orig/rtl/top/hde_regs.sv	2026-12-27 10:40:37.666989172 +0000
+++ src/rtl/top/hde_regs.sv	2026-12-27 10:40:37.863319445 +0000
@@ -36,6 +36,7 @@
   input  logic        framing_error,
   input  logic        mbist_active,
   input  logic [9:0]  site_cycles,
+  input  logic        res_overflow,
   output logic        framing_error_clear
 );
 
@@ -176,9 +177,7 @@
   // STATUS write toggle and data bits
   logic status_write_toggle_q;
   logic status_write_bit1;
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic status_write_bit2;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge reg_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -192,7 +191,7 @@
     end
   end
 
-  // STATUS clear pulse, a hook of the overflow ECO
+  // STATUS clear pulse
   // The pulse lasts the first core cycle of the write's register cycle only, so that a set in the second core
   // cycle is not cleared. It follows a toggle rather than the write strobe, so that back-to-back writes each clear.
   logic status_write_seen_q;
@@ -209,6 +208,21 @@
   assign status_clear_pulse = status_write_toggle_q != status_write_seen_q;
   assign framing_error_clear = status_clear_pulse && status_write_bit1;
 
+  // STATUS.res_overflow, sticky on clk: set by each dropped result, cleared by a write of 1 and by the register
+  // reset. A set wins over the one-cycle clear, as for framing_error.
+  logic overflow_clear;
+  logic overflow_q;
+
+  assign overflow_clear = status_clear_pulse && status_write_bit2;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overflow_q <= 1'b0;
+    end else begin
+      overflow_q <= res_overflow || (overflow_q && !overflow_clear);
+    end
+  end
+
   // table shadows, one clock gate per entry
   logic [OFFSET_BITS-1:0]     geometry_row_q [GEOMETRY_ENTRIES];
   logic [OFFSET_BITS-1:0]     geometry_column_q [GEOMETRY_ENTRIES];
@@ -388,24 +402,18 @@
     end
   end
 
-  // Reserved STATUS bit 2 has its own read-data register on a tie net, which the overflow ECO rewires.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // STATUS bit 2 has its own read-data register, which takes res_overflow while STATUS is read. The base's tie cell
+  // stays in the layout with no load.
   (* keep *) logic status_read_select;
-  /* verilator lint_on UNUSEDSIGNAL */
-  (* keep *) logic status_reserved_tie;
   (* keep *) logic status_reserved_rdata_q;
 
   assign status_read_select = ar_address_q == ADDRESS_STATUS;
 
-  hde_tie_low u_status_reserved_tie (
-    .tie(status_reserved_tie)
-  );
-
   always_ff @(posedge reg_clk or negedge rst_n) begin
     if (!rst_n) begin
       status_reserved_rdata_q <= 1'b0;
     end else if (ar_full_q) begin
-      status_reserved_rdata_q <= status_reserved_tie;
+      status_reserved_rdata_q <= overflow_q && status_read_select;
     end
   end
 
diff -ruN src_orig/rtl/top/hde_top.sv src/rtl/top/hde_top.sv
--- src_orig/rtl/top/hde_top.sv	2026-12-27 10:40:37.667239327 +0000
+++ src/rtl/top/hde_top.sv	2026-12-27 10:40:37.676130921 +0000
@@ -315,9 +315,7 @@
   assign scan_out[9:8] = 2'd0;
 
   // result buffer
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic res_overflow;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [9:0]  site_cycles;
   logic        bank_memory_enable;
   logic        bank_write_enable;
@@ -385,6 +383,7 @@
     .framing_error(framing_error),
     .mbist_active(mbist_active),
     .site_cycles(site_cycles),
+    .res_overflow(res_overflow),
     .framing_error_clear(framing_error_clear)
   );
 
