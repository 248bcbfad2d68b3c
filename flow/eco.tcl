source flow/settings.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
source flow/timing.tcl
read_corner_libraries
read_db $build_dir/route/fno_tile.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/eco

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database in memory, so the database is written
# only from a session that has not extracted, or that routed after it. This session starts from the
# SPEF that the route stage extracted after writing its database.
proc extract {name} {
  global build_dir extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/eco/$name.spef
  read_spef $build_dir/eco/$name.spef
}
define_process_corner -ext_model_index 0 X
read_spef $build_dir/route/fno_tile.spef
report_stage eco "before"

# THRESHOLD RECOVERY
# SLVT cells go back to LVT, those with the most setup slack at the slow corner first, until the
# SLVT share is down to its target. The two flavours share footprint and pins, so the wires stay.
# After each round a cell whose paths fell under the margin, or whose output slew rose over its
# ceiling, takes SLVT again and is left alone.
proc output_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}
proc output_slew {inst} {
  set slew 0.0
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}
proc swap_flavour {inst from to} {
  set master [[ord::get_db] findMaster [regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to"]]
  $inst swapMaster $master
}
set refused {}
set recovered 0
while 1 {
  set cells 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    incr slvt
    if {![$inst isDoNotTouch] && ![dict exists $refused [$inst getName]]} {
      lappend candidates [list $inst [output_slack $inst]]
    }
  }
  set excess [expr {$slvt - int(floor($slvt_target / 100.0 * $cells))}]
  set batch {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {[llength $batch] >= $excess || [lindex $candidate 1] < $vt_recovery_margin} {
      break
    }
    lappend batch [lindex $candidate 0]
  }
  if {![llength $batch]} {
    break
  }
  foreach inst $batch {
    swap_flavour $inst SL L
  }
  set kept 0
  set tight {}
  foreach inst $batch {
    if {[output_slack $inst] < $vt_recovery_margin || [output_slew $inst] > $vt_recovery_slew} {
      lappend tight $inst
    } else {
      incr kept
    }
  }
  foreach inst $tight {
    swap_flavour $inst L SL
    dict set refused [$inst getName] 1
  }
  incr recovered $kept
  puts "eco: threshold recovery round, $kept cells to LVT, [llength $tight] kept SLVT"
  if {!$kept} {
    break
  }
}
puts [format "eco: %d SLVT cells to LVT, %.2f%% of the cells SLVT, target %.1f%%" $recovered [slvt_share] $slvt_target]
report_stage eco "recovered"

set setup_slack [worst_slack -max -scene slow]
set hold_slack [worst_slack -min -scene fast]

# TEST INPUT TREES
# Held constant by case analysis, the scan_en and test_mode trees have no slew in timing, so
# neither the count nor the repair sees them, while sign-off holds their pins to the slew limit in
# every mode. The case is lifted while the limits are counted and repaired, and set again for timing.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: %d slew, capacitance and fanout violations, the test input trees included" $limits]

if {$setup_slack >= 0 && $hold_slack >= 0 && $limits == 0} {
  puts "eco: nothing to repair"
  set_case_analysis 0 $test_inputs
  global_connect
  write_db $build_dir/eco/fno_tile.odb
  write_def $build_dir/eco/fno_tile.def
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
    repair_design
  }
  set_case_analysis 0 $test_inputs
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }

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
  # Every net of a new, resized or moved cell, and every net whose pins changed, loses its wires
  # and is routed again.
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
  puts "eco: [dict size $touched] nets routed again"

  # ROUTING
  global_route -end_incremental
  set violations $build_dir/eco/drc.rpt
  detailed_route -output_drc $violations -verbose 1
  set markers 0
  if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: $markers router DRC violations"
  global_connect
  write_db $build_dir/eco/fno_tile.odb
  write_def $build_dir/eco/fno_tile.def
  extract after
  report_stage eco "after"
  unset_case_analysis $test_inputs
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "eco: after, %d slew, capacitance and fanout violations, the test input trees included" $limits]
  set_case_analysis 0 $test_inputs
}
write_timing_report $build_dir/eco/timing.rpt
