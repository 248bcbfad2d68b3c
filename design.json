{
 "top": "fno_tile",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x256.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_128x64.sv",
  "rtl/act_ingress.sv",
  "rtl/apb_regs.sv",
  "rtl/fft_core.sv",
  "rtl/fft_stage.sv",
  "rtl/fft_twiddle_mult.sv",
  "rtl/fft_twiddle_rom.sv",
  "rtl/fwd_column_gather.sv",
  "rtl/fwd_engine.sv",
  "rtl/fwd_round_sat.sv",
  "rtl/fwd_row_split.sv",
  "rtl/fwd_scheduler.sv",
  "rtl/inv_column_fetch.sv",
  "rtl/inv_engine.sv",
  "rtl/inv_row_fetch.sv",
  "rtl/mix_ctrl.sv",
  "rtl/mix_lane.sv",
  "rtl/mixed_buffer.sv",
  "rtl/mode_buffer.sv",
  "rtl/out_egress.sv",
  "rtl/out_pair_buffer.sv",
  "rtl/out_residual.sv",
  "rtl/tile_ctrl.sv",
  "rtl/weight_stage.sv",
  "rtl/fno_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "apb_pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fno_tile_tb",
  "files": [
   "tb/fno_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "seconds": 20,
  "plusargs": [
   "+test=workload +case=workload +batches=2 +seed=1",
   "+test=stress +case=stress +seed=2 +amp=1 +wamp=3",
   "+test=starve +case=starve +batches=3 +seed=3 +fwd_shift=0x0B15 +inv_shift=0x1311 +out_shift=0x0607",
   "+test=reset_core +case=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
   "+test=reset_apb +case=reset_apb +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset_both +case=reset_both +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
   "+test=apb +case=apb +seed=7",
   "+test=tlast +case=tlast +seed=8",
   "+test=withhold +case=withhold +batches=2 +seed=9",
   "+test=rows +case=rows +pattern=rows +fwd_shift=0x0F1F +inv_shift=0x0000 +out_shift=0x0B00"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/fno_ref.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_256x32",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/fno_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_plane_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}