diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -23,14 +23,14 @@ module apb_regs #(
   input  logic        core_wgt_tlast_error,
   input  logic        core_res_tlast_error,
 
-  // settings held for the core
-  output logic [7:0]  reg_batches,
-  output logic [4:0]  reg_fwd_row_shift,
-  output logic [4:0]  reg_fwd_col_shift,
-  output logic [4:0]  reg_inv_col_shift,
-  output logic [4:0]  reg_inv_row_shift,
-  output logic [4:0]  reg_mix_shift,
-  output logic [4:0]  reg_out_shift
+  // settings of the accepted start, held for the core
+  output logic [7:0]  held_batches,
+  output logic [4:0]  held_fwd_row_shift,
+  output logic [4:0]  held_fwd_col_shift,
+  output logic [4:0]  held_inv_col_shift,
+  output logic [4:0]  held_inv_row_shift,
+  output logic [4:0]  held_mix_shift,
+  output logic [4:0]  held_out_shift
 );
 
   localparam logic [11:0] ADDR_CTRL      = 12'h000;
@@ -41,6 +41,14 @@ module apb_regs #(
   localparam logic [11:0] ADDR_OUT_SHIFT = 12'h014;
   localparam logic [11:0] ADDR_INFO      = 12'h018;
 
+  logic [7:0]  reg_batches;
+  logic [4:0]  reg_fwd_row_shift;
+  logic [4:0]  reg_fwd_col_shift;
+  logic [4:0]  reg_inv_col_shift;
+  logic [4:0]  reg_inv_row_shift;
+  logic [4:0]  reg_mix_shift;
+  logic [4:0]  reg_out_shift;
+
   logic        acknowledge_sync;
   logic        busy_sync;
   logic        ready_sync;
@@ -250,6 +258,23 @@ module apb_regs #(
     end
   end
 
+  // ACCEPTED SETTINGS
+  // The settings are copied here when a start is accepted, and the core copies them from here when it
+  // takes the request. No start is accepted again until that handshake has ended, so this copy holds
+  // still until the core has its own, and a write after the start changes only the next run. It has no
+  // reset because the core reads it only after an accepted start.
+  always_ff @(posedge apb_pclk) begin
+    if (start_accept) begin
+      held_batches       <= reg_batches;
+      held_fwd_row_shift <= reg_fwd_row_shift;
+      held_fwd_col_shift <= reg_fwd_col_shift;
+      held_inv_col_shift <= reg_inv_col_shift;
+      held_inv_row_shift <= reg_inv_row_shift;
+      held_mix_shift     <= reg_mix_shift;
+      held_out_shift     <= reg_out_shift;
+    end
+  end
+
   // DROPPED
   // A new drop wins over a clear written in the same cycle.
   assign dropped_clear = write && apb_paddr == ADDR_STATUS && apb_pstrb[0] && apb_pwdata[2];
diff --git a/rtl/fno_tile.sv b/rtl/fno_tile.sv
--- a/rtl/fno_tile.sv
+++ b/rtl/fno_tile.sv
@@ -78,13 +78,13 @@ module fno_tile #(
   logic         start_request;
   logic         start_acknowledge;
   logic         core_ready;
-  logic [7:0]   reg_batches;
-  logic [4:0]   reg_fwd_row_shift;
-  logic [4:0]   reg_fwd_col_shift;
-  logic [4:0]   reg_inv_col_shift;
-  logic [4:0]   reg_inv_row_shift;
-  logic [4:0]   reg_mix_shift;
-  logic [4:0]   reg_out_shift;
+  logic [7:0]   held_batches;
+  logic [4:0]   held_fwd_row_shift;
+  logic [4:0]   held_fwd_col_shift;
+  logic [4:0]   held_inv_col_shift;
+  logic [4:0]   held_inv_row_shift;
+  logic [4:0]   held_mix_shift;
+  logic [4:0]   held_out_shift;
   logic         act_tlast_error;
   logic         wgt_tlast_error;
   logic         res_tlast_error;
@@ -123,13 +123,13 @@ module fno_tile #(
     .core_act_tlast_error (act_tlast_error),
     .core_wgt_tlast_error (wgt_tlast_error),
     .core_res_tlast_error (res_tlast_error),
-    .reg_batches          (reg_batches),
-    .reg_fwd_row_shift    (reg_fwd_row_shift),
-    .reg_fwd_col_shift    (reg_fwd_col_shift),
-    .reg_inv_col_shift    (reg_inv_col_shift),
-    .reg_inv_row_shift    (reg_inv_row_shift),
-    .reg_mix_shift        (reg_mix_shift),
-    .reg_out_shift        (reg_out_shift)
+    .held_batches         (held_batches),
+    .held_fwd_row_shift   (held_fwd_row_shift),
+    .held_fwd_col_shift   (held_fwd_col_shift),
+    .held_inv_col_shift   (held_inv_col_shift),
+    .held_inv_row_shift   (held_inv_row_shift),
+    .held_mix_shift       (held_mix_shift),
+    .held_out_shift       (held_out_shift)
   );
 
   tile_ctrl u_tile_ctrl (
@@ -138,13 +138,13 @@ module fno_tile #(
     .start_request     (start_request),
     .start_acknowledge (start_acknowledge),
     .core_ready        (core_ready),
-    .reg_batches       (reg_batches),
-    .reg_fwd_row_shift (reg_fwd_row_shift),
-    .reg_fwd_col_shift (reg_fwd_col_shift),
-    .reg_inv_col_shift (reg_inv_col_shift),
-    .reg_inv_row_shift (reg_inv_row_shift),
-    .reg_mix_shift     (reg_mix_shift),
-    .reg_out_shift     (reg_out_shift),
+    .reg_batches       (held_batches),
+    .reg_fwd_row_shift (held_fwd_row_shift),
+    .reg_fwd_col_shift (held_fwd_col_shift),
+    .reg_inv_col_shift (held_inv_col_shift),
+    .reg_inv_row_shift (held_inv_row_shift),
+    .reg_mix_shift     (held_mix_shift),
+    .reg_out_shift     (held_out_shift),
     .run_start         (run_start),
     .run_batches       (run_batches),
     .cfg_fwd_row_shift (cfg_fwd_row_shift),
