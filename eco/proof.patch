diff -ruN a/tests/premises/formal/fno_tile_formal.sv b/tests/premises/formal/fno_tile_formal.sv
--- a/tests/premises/formal/fno_tile_formal.sv
+++ b/tests/premises/formal/fno_tile_formal.sv
@@ -25,7 +25,9 @@
 
   input  logic         scan_en,
   input  logic         test_mode,
-  input  logic [15:0]  scan_in
+  input  logic [15:0]  scan_in,
+
+  input  logic [3:0]   sync_late
 );
 
   logic         act_tready;
@@ -77,6 +79,49 @@
     .scan_out    (scan_out)
   );
 
+  // SYNCHRONIZER LATENCY
+  // The first stages of the handshake synchronizers are cut from the design and follow these models,
+  // so that each crossing takes two or three edges and the four crossings can differ.
+  logic acknowledge_meta;
+  logic busy_meta;
+  logic ready_meta;
+  logic request_meta;
+
+  sync_stage_model u_acknowledge_stage (
+    .clk  (apb_pclk),
+    .d    (u_tile.u_apb_regs.u_sync_acknowledge.d),
+    .late (sync_late[0]),
+    .meta (acknowledge_meta)
+  );
+
+  sync_stage_model u_busy_stage (
+    .clk  (apb_pclk),
+    .d    (u_tile.u_apb_regs.u_sync_busy.d),
+    .late (sync_late[1]),
+    .meta (busy_meta)
+  );
+
+  sync_stage_model u_ready_stage (
+    .clk  (apb_pclk),
+    .d    (u_tile.u_apb_regs.u_sync_ready.d),
+    .late (sync_late[2]),
+    .meta (ready_meta)
+  );
+
+  sync_stage_model u_request_stage (
+    .clk  (clk),
+    .d    (u_tile.u_tile_ctrl.u_sync_request.d),
+    .late (sync_late[3]),
+    .meta (request_meta)
+  );
+
+  always_comb begin
+    acknowledge_stage: assume (u_tile.u_apb_regs.u_sync_acknowledge.meta == acknowledge_meta);
+    busy_stage:        assume (u_tile.u_apb_regs.u_sync_busy.meta == busy_meta);
+    ready_stage:       assume (u_tile.u_apb_regs.u_sync_ready.meta == ready_meta);
+    request_stage:     assume (u_tile.u_tile_ctrl.u_sync_request.meta == request_meta);
+  end
+
   // PREMISE
   logic       core_rst_n;
   logic       run_start;
@@ -89,6 +134,7 @@
   assign mixw_set   = u_tile.mixw_set;
 
 `ifndef HANDSHAKE_CHECK
+`ifndef SETTINGS_CHECK
   always_comb begin
     if (core_rst_n && run_start) begin
 `ifdef PLANTED
@@ -100,6 +146,7 @@
     end
   end
 `endif
+`endif
 
   // HANDSHAKE LEMMA
   // The core takes a start request only while it is idle.
@@ -125,16 +172,19 @@
     end
   end
 `elsif HELPERS
-  // Proved by the handshake task with out_done left free, so assuming it here drops no trace of the
-  // design.
+  // Proved by the handshake and settings tasks with out_done left free, so assuming them here drops no
+  // trace of the design.
   always_comb begin
     if (core_clean && core_rst_n && take) begin
-      take_when_idle: assume (!busy_core);
+      take_when_idle:  assume (!busy_core);
+      batches_at_take: assume (u_tile.u_tile_ctrl.reg_batches != 8'd0);
     end
   end
 `endif
 
-`ifdef HELPERS
+`ifdef SETTINGS_CHECK
+`include "fno_tile_settings.svh"
+`elsif HELPERS
 `include "fno_tile_invariants.svh"
 `endif
 
diff -ruN a/tests/premises/formal/fno_tile_invariants.svh b/tests/premises/formal/fno_tile_invariants.svh
--- a/tests/premises/formal/fno_tile_invariants.svh
+++ b/tests/premises/formal/fno_tile_invariants.svh
@@ -294,6 +294,9 @@
         && rows_fetched == '0 && pairs_written == '0 && pairs_released == '0 && mixed_writes == '0
         && sets_applied == '0 && clears_applied == '0));
       batches_copy:       assert (!run_seen || run_start || u_tile.run_batches == run_batches);
+      batches_at_start:   assert (!run_start || u_tile.run_batches != 8'd0);
+      run_nonzero:        assert (!run_seen || run_batches != 8'd0);
+      busy_in_run:        assert (!busy_core || run_seen || run_start);
 
       // mixer
       mix_results:      assert (results_issued == mixed_writes + mix_in_flight);
@@ -306,8 +309,6 @@
       mix_batch_bank:   assert (`MIX.batch_bank == `MIX.batch_count[0]);
       mix_running:      assert (!run_seen || run_batches == 8'd0
         || (`MIX.running == (`MIX.batch_count < run_batches) && `MIX.batch_count <= run_batches));
-      mix_zero_run:     assert (!run_seen || run_batches != 8'd0
-        || (`MIX.running && `MIX.batch_count <= 8'd2));
       mix_admitted:     assert (clears_applied + 24'd2 >= batches_admitted);
 
       // mixed buffer
@@ -392,6 +393,12 @@
       out_done_empty:   assert (!(`OUT.out_done || u_tile.u_tile_ctrl.finish_held)
           || (!`OUT.port_valid && !`OUT.skid_valid && !`OUT.beat_valid));
       out_done_once:    assert (!u_tile.u_tile_ctrl.finish_held || !`OUT.out_done);
+
+      // run end
+      // Once the last beat has issued, the end of the run is on its way to busy.
+      run_end_ahead:    assert (!busy_core || run_start || `OUT.beats_left != 20'd0
+        || (`OUT.beat_valid && `OUT.beat_final) || (`OUT.skid_valid && `OUT.skid_final)
+        || (`OUT.port_valid && `OUT.port_final) || `OUT.out_done || u_tile.u_tile_ctrl.finish_held);
     end
   end
 
diff -ruN a/tests/premises/formal/fno_tile_premise.sby b/tests/premises/formal/fno_tile_premise.sby
--- a/tests/premises/formal/fno_tile_premise.sby
+++ b/tests/premises/formal/fno_tile_premise.sby
@@ -1,13 +1,21 @@
 [tasks]
-handshake
+handshake free_done
+settings free_done
+settings_reach free_done
 induction
 planted
 pdr
 
 [options]
 handshake: mode prove
+handshake: timeout 600
+settings: mode prove
+settings: timeout 1200
+settings_reach: mode prove
+settings_reach: timeout 600
 induction: mode prove
 induction: depth 3
+induction: timeout 1800
 planted: mode prove
 pdr: mode prove
 pdr: timeout 2400
@@ -16,21 +24,27 @@
 
 [engines]
 handshake: abc pdr
+settings: abc --keep-going pdr
+settings_reach: abc --keep-going pdr
 induction: smtbmc z3
 planted: abc pdr
 pdr: abc pdr
 
 [script]
-handshake: read_slang --top fno_tile_formal -D HANDSHAKE_CHECK sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv fno_tile_formal.sv
-induction: read_slang --top fno_tile_formal -D HELPERS sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv fno_tile_formal.sv
-planted: read_slang --top fno_tile_formal -D PLANTED sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv fno_tile_formal.sv
-pdr: read_slang --top fno_tile_formal sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv fno_tile_formal.sv
+handshake: read_slang --top fno_tile_formal -D HANDSHAKE_CHECK sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv sync_stage_model.sv fno_tile_formal.sv
+settings: read_slang --top fno_tile_formal -D SETTINGS_CHECK sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv sync_stage_model.sv fno_tile_formal.sv
+settings_reach: read_slang --top fno_tile_formal -D SETTINGS_CHECK -D SETTINGS_REACH sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv sync_stage_model.sv fno_tile_formal.sv
+induction: read_slang --top fno_tile_formal -D HELPERS sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv sync_stage_model.sv fno_tile_formal.sv
+planted: read_slang --top fno_tile_formal -D PLANTED sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv sync_stage_model.sv fno_tile_formal.sv
+pdr: read_slang --top fno_tile_formal sram_blackbox.sv ICGx1_ASAP7_75t_L.sv rtl/*.sv sync_stage_model.sv fno_tile_formal.sv
 read_verilog -formal tile_environment.v
 hierarchy -top tile_environment
 proc
 cutpoint -blackbox
 flatten
-handshake: cutpoint w:u_harness.u_tile.out_done
+cutpoint w:u_harness.u_tile.u_apb_regs.u_sync_acknowledge.meta w:u_harness.u_tile.u_apb_regs.u_sync_busy.meta
+cutpoint w:u_harness.u_tile.u_apb_regs.u_sync_ready.meta w:u_harness.u_tile.u_tile_ctrl.u_sync_request.meta
+free_done: cutpoint w:u_harness.u_tile.out_done
 ~pdr: cutpoint w:u_harness.u_tile.u_fwd_engine.core_out_re w:u_harness.u_tile.u_fwd_engine.core_out_im
 prep -top tile_environment
 ~pdr: memory_map
@@ -40,6 +54,8 @@
 sram_blackbox.sv
 fno_tile_formal.sv
 fno_tile_invariants.svh
+fno_tile_settings.svh
+sync_stage_model.sv
 tile_environment.v
 ../../../models/ICGx1_ASAP7_75t_L.sv
 rtl ../../../rtl
diff -ruN a/tests/premises/formal/fno_tile_settings.svh b/tests/premises/formal/fno_tile_settings.svh
--- /dev/null
+++ b/tests/premises/formal/fno_tile_settings.svh
@@ -0,0 +1,141 @@
+// Checks on the settings of an accepted start, included into the harness body.
+
+`define APB  u_tile.u_apb_regs
+`define CTRL u_tile.u_tile_ctrl
+
+  // ACCEPTED SETTINGS
+  // Ghost copies of the APB registers, taken at every accepted start. An accept in the first edge of an
+  // APB reset sets nothing and raises no request, so it is not counted.
+  logic start_accepted;
+
+  assign start_accepted = `APB.start_accept && `APB.apb_rst_n;
+
+  logic [7:0] accepted_batches;
+  logic [4:0] accepted_fwd_row_shift;
+  logic [4:0] accepted_fwd_col_shift;
+  logic [4:0] accepted_inv_col_shift;
+  logic [4:0] accepted_inv_row_shift;
+  logic [4:0] accepted_mix_shift;
+  logic [4:0] accepted_out_shift;
+
+  always_ff @(posedge apb_pclk) begin
+    if (start_accepted) begin
+      accepted_batches       <= `APB.reg_batches;
+      accepted_fwd_row_shift <= `APB.reg_fwd_row_shift;
+      accepted_fwd_col_shift <= `APB.reg_fwd_col_shift;
+      accepted_inv_col_shift <= `APB.reg_inv_col_shift;
+      accepted_inv_row_shift <= `APB.reg_inv_row_shift;
+      accepted_mix_shift     <= `APB.reg_mix_shift;
+      accepted_out_shift     <= `APB.reg_out_shift;
+    end
+  end
+
+  // OPEN START
+  // A start is open from its accept until the core takes it, or until no request is left on either
+  // side, after a reset dropped it or the core refused it. It is open while the two phases differ.
+  logic accept_phase = 1'b0;
+  logic close_phase  = 1'b0;
+  logic request_quiet;
+  logic start_open;
+
+  assign request_quiet = !`APB.launch && !`APB.start_request
+    && !`CTRL.u_sync_request.meta && !`CTRL.request_sync;
+  assign start_open    = accept_phase != close_phase;
+
+  always_ff @(posedge apb_pclk) begin
+    if (start_accepted) begin
+      accept_phase <= !accept_phase;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if ((core_rst_n && take) || request_quiet) begin
+      close_phase <= accept_phase;
+    end
+  end
+
+  // A second accept is recorded at the APB edge that makes it.
+  logic accept_while_open = 1'b0;
+
+  always_ff @(posedge apb_pclk) begin
+    if (start_accepted && start_open) begin
+      accept_while_open <= 1'b1;
+    end
+  end
+
+  // PROPERTIES
+  logic settings_match;
+  logic copies_match;
+
+  assign settings_match = `CTRL.reg_batches == accepted_batches
+    && `CTRL.reg_fwd_row_shift == accepted_fwd_row_shift && `CTRL.reg_fwd_col_shift == accepted_fwd_col_shift
+    && `CTRL.reg_inv_col_shift == accepted_inv_col_shift && `CTRL.reg_inv_row_shift == accepted_inv_row_shift
+    && `CTRL.reg_mix_shift == accepted_mix_shift && `CTRL.reg_out_shift == accepted_out_shift;
+
+  assign copies_match = `CTRL.run_batches == accepted_batches
+    && `CTRL.cfg_fwd_row_shift == accepted_fwd_row_shift && `CTRL.cfg_fwd_col_shift == accepted_fwd_col_shift
+    && `CTRL.cfg_inv_col_shift == accepted_inv_col_shift && `CTRL.cfg_inv_row_shift == accepted_inv_row_shift
+    && `CTRL.cfg_mix_shift == accepted_mix_shift && `CTRL.cfg_out_shift == accepted_out_shift;
+
+`ifndef SETTINGS_REACH
+  always_comb begin
+    single_open_start: assert (!accept_while_open);
+    settings_held:     assert (!start_open || settings_match);
+    if (core_clean && core_rst_n && take) begin
+      take_of_open_start: assert (start_open);
+      batches_at_take:    assert (`CTRL.reg_batches != 8'd0);
+    end
+    if (core_clean && core_rst_n && run_start) begin
+      settings_copied: assert (copies_match);
+    end
+  end
+`endif
+
+`ifdef SETTINGS_REACH
+  // WRITES WHILE OPEN
+  // Each check below must fail, which shows that the core can take a start after that write was made
+  // while the start was open. The records clear at the next accept.
+  logic write_batches_zero;
+  logic write_fwd_shift;
+  logic write_inv_shift;
+  logic write_out_shift;
+  logic batches_zero_open   = 1'b0;
+  logic batches_zero_launch = 1'b0;
+  logic fwd_shift_open      = 1'b0;
+  logic inv_shift_open      = 1'b0;
+  logic out_shift_open      = 1'b0;
+
+  assign write_batches_zero = `APB.write && apb_paddr == 12'h008 && apb_pstrb[0] && apb_pwdata[7:0] == 8'd0;
+  assign write_fwd_shift    = `APB.write && apb_paddr == 12'h00C && apb_pstrb[1:0] != 2'b00;
+  assign write_inv_shift    = `APB.write && apb_paddr == 12'h010 && apb_pstrb[1:0] != 2'b00;
+  assign write_out_shift    = `APB.write && apb_paddr == 12'h014 && apb_pstrb[1:0] != 2'b00;
+
+  always_ff @(posedge apb_pclk) begin
+    if (start_accepted) begin
+      batches_zero_open   <= 1'b0;
+      batches_zero_launch <= 1'b0;
+      fwd_shift_open      <= 1'b0;
+      inv_shift_open      <= 1'b0;
+      out_shift_open      <= 1'b0;
+    end else if (start_open && `APB.apb_rst_n) begin
+      batches_zero_open   <= batches_zero_open || write_batches_zero;
+      batches_zero_launch <= batches_zero_launch || (write_batches_zero && `APB.launch);
+      fwd_shift_open      <= fwd_shift_open || write_fwd_shift;
+      inv_shift_open      <= inv_shift_open || write_inv_shift;
+      out_shift_open      <= out_shift_open || write_out_shift;
+    end
+  end
+
+  always_comb begin
+    if (core_clean && core_rst_n && take) begin
+      reach_batches_zero:   assert (!batches_zero_open);
+      reach_zero_in_launch: assert (!batches_zero_launch);
+      reach_fwd_shift:      assert (!fwd_shift_open);
+      reach_inv_shift:      assert (!inv_shift_open);
+      reach_out_shift:      assert (!out_shift_open);
+    end
+  end
+`endif
+
+`undef APB
+`undef CTRL
diff -ruN a/tests/premises/formal/sync_stage_model.sv b/tests/premises/formal/sync_stage_model.sv
--- /dev/null
+++ b/tests/premises/formal/sync_stage_model.sv
@@ -0,0 +1,21 @@
+// First stage of a two-flop synchronizer that can take a change of its input one edge late.
+module sync_stage_model (
+  input  logic clk,
+  input  logic d,
+  input  logic late,   // keep the old value at this edge
+  output logic meta
+);
+
+  // A change is held back for one edge at most, as after metastability that resolved to the old value.
+  logic held_back;
+
+  always_ff @(posedge clk) begin
+    if (late && !held_back) begin
+      held_back <= d != meta;
+    end else begin
+      meta      <= d;
+      held_back <= 1'b0;
+    end
+  end
+
+endmodule
diff -ruN a/tests/premises/formal/tile_environment.v b/tests/premises/formal/tile_environment.v
--- a/tests/premises/formal/tile_environment.v
+++ b/tests/premises/formal/tile_environment.v
@@ -25,7 +25,9 @@
 
   input         scan_en,
   input         test_mode,
-  input [15:0]  scan_in
+  input [15:0]  scan_in,
+
+  input [3:0]   sync_late
 );
 
   fno_tile_formal u_harness (
@@ -51,7 +53,8 @@
     .apb_pstrb   (apb_pstrb),
     .scan_en     (scan_en),
     .test_mode   (test_mode),
-    .scan_in     (scan_in)
+    .scan_in     (scan_in),
+    .sync_late   (sync_late)
   );
 
   // CLOCKS
