Result-overflow ECO: the sticky bit in the register block, set by the result buffer's res_overflow pulses

diff -ruN src_orig/rtl/top/hde_regs.sv src/rtl/top/hde_regs.sv
--- src_orig/rtl/top/hde_regs.sv
+++ src/rtl/top/hde_regs.sv
@@ -3,6 +3,7 @@
 module hde_regs
   import hde_pkg::*;
 (
+  input  logic        clk,
   input  logic        reg_clk,
   input  logic        rst_n,
   input  logic        core_rst_n,
@@ -34,6 +35,7 @@
   input  logic        framing_error,
   input  logic        mbist_active,
   input  logic [9:0]  site_cycles,
+  input  logic        res_overflow,
   output logic        framing_error_clear
 );
 
@@ -154,11 +156,9 @@
 
   assign run = run_q;
 
-  // STATUS write strobe, a hook of the overflow ECO
+  // STATUS write strobe
   (* keep *) logic status_write_strobe;
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic status_write_bit2;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic status_write_bit1;
 
   always_ff @(posedge reg_clk or negedge rst_n) begin
@@ -177,6 +177,22 @@
 
   assign framing_error_clear = status_write_strobe && status_write_bit1;
 
+  // STATUS.res_overflow, sticky on clk: set by each dropped result, cleared by a write of 1 and by the register
+  // reset. A set wins over the clear in the same core cycle; the clear lasts the strobe's register cycle, two core
+  // cycles, as framing_error's does.
+  logic overflow_clear;
+  logic overflow_q;
+
+  assign overflow_clear = status_write_strobe && status_write_bit2;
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
@@ -349,24 +365,18 @@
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
--- src_orig/rtl/top/hde_top.sv
+++ src/rtl/top/hde_top.sv
@@ -224,9 +224,7 @@
   assign scan_out[9:8] = 2'd0;
 
   // result buffer
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic res_overflow;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [9:0]  site_cycles;
   logic        bank_memory_enable;
   logic        bank_write_enable;
@@ -264,6 +262,7 @@
   logic mbist_active;
 
   hde_regs u_regs (
+    .clk(clk),
     .reg_clk(reg_clk),
     .rst_n(register_rst_n),
     .core_rst_n(core_rst_n),
@@ -292,6 +291,7 @@
     .framing_error(framing_error),
     .mbist_active(mbist_active),
     .site_cycles(site_cycles),
+    .res_overflow(res_overflow),
     .framing_error_clear(framing_error_clear)
   );
 
