source grade/flow/settings.tcl
source flow/libraries.tcl
source grade/flow/scan.tcl
source grade/flow/timing.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build_dir/floorplan/fno_tile.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

file mkdir $build_dir/place
proc write_stage {name} {
  global build_dir
  write_db $build_dir/place/$name.odb
  write_def $build_dir/place/$name.def
}

# SCAN FLOPS
swap_scan_flops
write_stage scan

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $scan_chain_count $lockup_cell
write_stage global

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so the two test inputs get theirs by hand.
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[ord::get_db_block] findBTerm $port] getNet] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# DESIGN REPAIR
estimate_parasitics -placement
slvt_gate
repair_design
slvt_recover "place: design repair,"
detailed_placement
write_stage repair
report_placed "place: design repaired,"

# TIMING REPAIR
estimate_parasitics -placement
slvt_gate
repair_timing -setup
slvt_recover "place: timing repair,"
detailed_placement
check_placement
global_connect
write_stage fno_tile

# REPORTS
estimate_parasitics -placement
report_placed "place:"
set report $build_dir/place/timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} >> $report
