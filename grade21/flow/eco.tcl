source grade21/flow/settings.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
source grade/flow/timing.tcl
read_corner_libraries

# MODE
# The functional pass reads the recovered layout and writes eco/func. The shift pass then reads that
# and repairs hold in shift mode, where the select clocks the APB registers from clk, and writes
# eco/fno_tile.
set mode $::env(ECO_MODE)
switch $mode {
  func {
    set input $build_dir/recover/fno_tile
    set output $build_dir/eco/func
    set sdc $flow_sdc
    set test_case 0
  }
  shift {
    set input $build_dir/eco/func
    set output $build_dir/eco/fno_tile
    set sdc $shift_sdc
    set test_case 1
  }
  default {
    error "eco: ECO_MODE is $mode, not func or shift"
  }
}
set mode_hold_margin [expr {$mode eq "shift" ? $eco_shift_hold_margin : $eco_hold_margin}]
read_db $input.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/eco

# EXTRACTED PARASITICS
# The wires are read ahead of the constraints, whose port budgets refer to the clock arrivals.
define_process_corner -ext_model_index 0 X
read_spef $input.spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# SRAM INPUTS
# The paths into the SRAMs' inputs read better in the flow than in the sign-off, by up to 9.0 ps on
# release 2.0 and 11.6 ps on a trial of release 2.1 (run 025), so in functional mode their setup
# is repaired against that much more uncertainty.
if {$mode eq "func"} {
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*" *] -filter "name == clk"]
  set_clock_uncertainty -setup [expr {21 + 11.6}] $sram_clock_pins
}
report_stage eco "$mode, before"

# LIMITS
# Held constant by case analysis, the scan_en and test_mode trees have no slew in timing, while
# sign-off holds their pins to the slew limit in every mode. The case is lifted while the limits are
# counted and repaired.
set test_inputs [get_ports {scan_en test_mode}]
proc limit_violations {} {
  global test_inputs test_case
  unset_case_analysis $test_inputs
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  set_case_analysis $test_case $test_inputs
  return $count
}
set limits [limit_violations]
puts "eco: $mode, $limits slew, capacitance and fanout violations, the test input trees included"

# Shift runs at 10 ns, so only hold is repaired there.
set setup_slack [expr {$mode eq "func" ? [worst_slack -max -scene slow] : $eco_setup_margin}]
set hold_slack [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
if {$mode eq "shift" && [worst_slack -max -scene slow] < 0} {
  error [format "eco: shift setup slack %.1f ps at the slow corner" [worst_slack -max -scene slow]]
}

if {$setup_slack >= $eco_setup_margin && $hold_slack >= $mode_hold_margin && $limits == 0} {
  puts "eco: $mode, nothing to repair"
  global_connect
  write_db $output.odb
  write_def $output.def
  file copy -force $input.spef $output.spef
} else {
  # CELLS BEFORE
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pin_counts {}
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }

  # REPAIR
  global_route -start_incremental
  if {$limits > 0} {
    unset_case_analysis $test_inputs
    repair_design
    set_case_analysis $test_case $test_inputs
  }
  if {$setup_slack < $eco_setup_margin} {
    # The repair weighs area against slack and stopped at 2.2 ps on a trial of release 2.1 (run 025).
    # A few ps at the end of the flow are worth more area than it assumes, so the router's own
    # setting for that weight comes from the make include.
    eval $::env(ECO_SETUP_CONFIG)
    slvt_gate
    repair_timing -setup -setup_margin $eco_setup_margin
    slvt_recover "eco: $mode, setup repair,"
  }
  if {$hold_slack < $mode_hold_margin} {
    repair_timing -hold -hold_margin $mode_hold_margin {*}$::env(HOLD_OPTIONS)
  }
  set added [expr {[llength [$block getInsts]] - [dict size $cells]}]
  puts "eco: $mode, $added cells added by the repair"

  # PLACEMENT
  # Cells that the repair left alone are locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # TOUCHED NETS
  # Every net of a new, resized or moved cell, and every net whose pins changed, is routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $mode, [dict size $touched] nets routed again"

  # ROUTING
  global_route -end_incremental
  set violations $output.drc.rpt
  detailed_route -output_drc $violations -verbose 1
  set markers 0
  if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: $mode, $markers router DRC violations"
  global_connect
  write_db $output.odb
  write_def $output.def
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $output.spef
  read_spef $output.spef
  report_stage eco "$mode, after"
  puts "eco: $mode, after, [limit_violations] slew, capacitance and fanout violations, the test input trees included"
}
write_timing_report $output.rpt
