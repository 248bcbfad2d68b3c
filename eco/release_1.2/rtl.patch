diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -30,6 +30,7 @@
   "rtl/out_residual.sv",
   "rtl/tile_ctrl.sv",
   "rtl/weight_stage.sv",
+  "rtl/apb_clock_select.sv",
   "rtl/fno_tile.sv"
  ],
  "inc": [],
@@ -93,7 +94,7 @@
  "flow": {
   "config": "flow/settings.tcl",
   "sdc": [
-   "constraints/fno_tile_func.sdc"
+   "constraints/release_1.2/fno_tile_func.sdc"
   ]
  },
  "goal": {
diff -ruN a/models/INVx1_ASAP7_75t_L.sv b/models/INVx1_ASAP7_75t_L.sv
--- /dev/null
+++ b/models/INVx1_ASAP7_75t_L.sv
@@ -0,0 +1,9 @@
+// Simulation model of the inverter cell for the project's own runs.
+module INVx1_ASAP7_75t_L (
+  input  logic A,
+  output logic Y
+);
+
+  assign Y = !A;
+
+endmodule
diff -ruN a/models/NAND2x2_ASAP7_75t_L.sv b/models/NAND2x2_ASAP7_75t_L.sv
--- /dev/null
+++ b/models/NAND2x2_ASAP7_75t_L.sv
@@ -0,0 +1,10 @@
+// Simulation model of the two-input NAND cell for the project's own runs.
+module NAND2x2_ASAP7_75t_L (
+  input  logic A,
+  input  logic B,
+  output logic Y
+);
+
+  assign Y = !(A & B);
+
+endmodule
diff -ruN a/rtl/apb_clock_select.sv b/rtl/apb_clock_select.sv
--- /dev/null
+++ b/rtl/apb_clock_select.sv
@@ -0,0 +1,39 @@
+// Clock of the APB registers, taken from clk in test mode.
+module apb_clock_select (
+  input  logic clk,
+  input  logic apb_pclk,
+  input  logic test_mode,
+  output logic apb_clock
+);
+
+  logic test_clock_n;
+  logic test_mode_n;
+  logic func_clock_n;
+
+  // Two gated clocks into a NAND, which ORs them. The select is plain logic and can glitch, so
+  // test_mode must change only while both clocks are low or while apb_presetn is asserted.
+  // clk is gated right at its pin, so that nothing behind it toggles in the functional mode.
+  NAND2x2_ASAP7_75t_L u_test_clock (
+    .A (clk),
+    .B (test_mode),
+    .Y (test_clock_n)
+  );
+
+  INVx1_ASAP7_75t_L u_mode_n (
+    .A (test_mode),
+    .Y (test_mode_n)
+  );
+
+  NAND2x2_ASAP7_75t_L u_func_clock (
+    .A (apb_pclk),
+    .B (test_mode_n),
+    .Y (func_clock_n)
+  );
+
+  NAND2x2_ASAP7_75t_L u_select (
+    .A (test_clock_n),
+    .B (func_clock_n),
+    .Y (apb_clock)
+  );
+
+endmodule
diff -ruN a/rtl/fno_tile.sv b/rtl/fno_tile.sv
--- a/rtl/fno_tile.sv
+++ b/rtl/fno_tile.sv
@@ -53,6 +53,15 @@
   logic core_rst_n;
   logic apb_rst_n;
   logic cg_test;
+  logic apb_clock;        // apb_pclk, or clk in test mode
+
+  // The APB side runs on clk in test mode, so scan shift needs no second clock.
+  apb_clock_select u_apb_clock_select (
+    .clk       (clk),
+    .apb_pclk  (apb_pclk),
+    .test_mode (test_mode),
+    .apb_clock (apb_clock)
+  );
 
   reset_sync u_core_reset_sync (
     .clk       (clk),
@@ -62,7 +71,7 @@
   );
 
   reset_sync u_apb_reset_sync (
-    .clk       (apb_pclk),
+    .clk       (apb_clock),
     .rst_in_n  (apb_presetn),
     .test_mode (test_mode),
     .rst_out_n (apb_rst_n)
@@ -105,7 +114,7 @@
   apb_regs #(
     .LANES (LANES)
   ) u_apb_regs (
-    .apb_pclk             (apb_pclk),
+    .apb_pclk             (apb_clock),
     .apb_rst_n            (apb_rst_n),
     .apb_paddr            (apb_paddr),
     .apb_psel             (apb_psel),
