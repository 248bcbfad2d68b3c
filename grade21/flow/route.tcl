source grade21/flow/settings.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
source grade/flow/timing.tcl
read_corner_libraries
read_db $build_dir/cts/fno_tile.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
file mkdir $build_dir/route

# GLOBAL ROUTE
foreach {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
# The router writes its congestion report only where there is some, so an earlier one is deleted.
proc report_overflow {step} {
  global congestion
  set overflow 0
  set edges 0
  if {[file exists $congestion]} {
    set file [open $congestion]
    foreach {line tracks} [regexp -all -inline {congestion:([0-9]+)} [read $file]] {
      incr overflow $tracks
      incr edges
    }
    close $file
  }
  puts "route: $step, overflow $overflow tracks over the adjusted capacity on $edges gcell edges"
  return $overflow
}
set congestion $build_dir/route/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion
report_overflow "global route"

# The floorplan put each macro's pin edge just inside a gcell of the settings' size, counted from
# the die's origin, so the router's own grid must be that one.
set gcell_grid [[ord::get_db_block] getGCellGrid]
set dbu [[ord::get_db_block] getDefUnits]
foreach axis {X Y} {
  set lines [$gcell_grid getGrid$axis]
  set origin [expr {double([lindex $lines 0]) / $dbu}]
  set step [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
  if {abs($origin) > 1e-6 || abs($step - $gcell_size) > 1e-6} {
    error "route: the router's $axis gcells start at $origin um with a step of $step um, the floorplan took $gcell_size um from 0"
  }
}
estimate_parasitics -global_routing
report_stage route "global route"

# TIMING REPAIR ON GLOBAL ROUTES
global_route -start_incremental
slvt_gate
repair_timing -setup -setup_margin $route_setup_margin
slvt_recover "route: setup repair,"
repair_timing -hold -hold_margin $route_hold_margin {*}$::env(HOLD_OPTIONS)
detailed_placement
check_placement
file delete $congestion
global_route -end_incremental
set overflow [report_overflow "repaired on global routes"]
estimate_parasitics -global_routing
report_stage route "repaired on global routes"
write_db $build_dir/route/global.odb

# Detailed routing starts only from a global route without overflow and with setup nearly met.
if {$overflow > 0} {
  error "route: $overflow tracks of overflow after repair, detailed routing not started"
}
set global_slack [worst_slack -max -scene slow]
if {$global_slack < $route_setup_floor} {
  error [format "route: setup %.1f ps at the slow corner after repair on global routes, detailed routing not started" $global_slack]
}

# DETAILED ROUTE
set violations $build_dir/route/drc.rpt
detailed_route -output_drc $violations -verbose 1
set markers 0
if {[file exists $violations]} {
  set file [open $violations]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $markers router DRC violations"

global_connect
write_db $build_dir/route/fno_tile.odb
write_def $build_dir/route/fno_tile.def

# EXTRACTED TIMING
# Extraction comes after the database is written, because it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route/fno_tile.spef
read_spef $build_dir/route/fno_tile.spef
report_stage route "extracted"
write_timing_report $build_dir/route/timing.rpt
