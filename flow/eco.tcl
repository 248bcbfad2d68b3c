source flow/settings.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
source flow/timing.tcl
read_corner_libraries

# MODE
# The functional pass reads the routed layout and writes eco/func. The shift pass then reads that,
# repairs hold in shift mode alone, where the two clocks are synchronous, and writes eco/fno_tile.
set mode $::env(ECO_MODE)
switch $mode {
  func {
    set input $build_dir/route/fno_tile
    set output $build_dir/eco/func
    set test_case 0
  }
  shift {
    set input $build_dir/eco/func
    set output $build_dir/eco/fno_tile
    set test_case 1
  }
  default {
    error "eco: ECO_MODE is $mode, not func or shift"
  }
}
read_db $input.odb
set ::clock_tree_built 1
read_sdc constraints/fno_tile_$mode.sdc
set_propagated_clock [all_clocks]
# Hold within one clock is the same in both modes, and the functional pass repaired it with its
# margin, so the shift pass looks only at the paths between the two clocks. Repaired to the margin
# as well, the paths within a clock that sat just above zero took 2,851 buffers.
if {$mode eq "shift"} {
  foreach clock {clk apb_pclk} {
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/eco

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database in memory, so the database is written
# only from a session that has not extracted, or that routed after it. This session starts from the
# SPEF that the route stage extracted after writing its database.
define_process_corner -ext_model_index 0 X
read_spef $input.spef
report_stage eco "$mode, before"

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

# The shift pass leaves the thresholds as the functional pass set them.
if {$mode eq "func"} {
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
  report_stage eco "func, recovered"
}

# CROSSING DELAY
# In the shift pass, hold across the two clocks is repaired at the launching APB flip-flop. The
# resizer put its buffers at the clk flip-flops' D pins, which also take the core reset, and that
# cost the functional mode 60 ps of setup at SS. At the APB side the delay only reaches paths that
# have a core period (to clk) or an APB period in the functional mode. Each round gives every
# launching flip-flop still short of the margin one more delay buffer at its output.
# Paths launched by a port or by clk keep the ordinary margin, and the pass stops if one misses it.
proc crossing_shortfall {} {
  global hold_margin shift_hold_margin
  set shortfall {}
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $shift_hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set clock [get_property $path startpoint_clock]
      if {[$start is_top_level_port] || $clock eq "" || [get_full_name $clock] ne "apb_pclk"} {
        if {[get_property $path slack] >= $hold_margin} {
          continue
        }
        error "eco: shift hold miss from [get_full_name $start] to [get_full_name [get_property $path endpoint]], not launched by an apb_pclk flip-flop"
      }
      set inst [get_full_name [$start instance]]
      set missing [expr {$shift_hold_margin - [get_property $path slack]}]
      if {![dict exists $shortfall $inst] || [dict get $shortfall $inst] < $missing} {
        dict set shortfall $inst $missing
      }
    }
  }
  return $shortfall
}
proc add_crossing_delay {} {
  global crossing_delay_cell
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set round 1} {$round <= 20} {incr round} {
    estimate_parasitics -global_routing
    set shortfall [crossing_shortfall]
    if {![dict size $shortfall]} {
      puts "eco: shift, $added crossing delay buffers after [expr {$round - 1}] rounds"
      return
    }
    puts [format "eco: shift, round %d, %d flip-flops short of the hold margin, by up to %.1f ps" \
      $round [dict size $shortfall] [tcl::mathfunc::max {*}[dict values $shortfall]]]
    foreach name [dict keys $shortfall] {
      set inst [get_cells $name]
      set box [[sta::sta_to_db_inst $inst] getBBox]
      set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
          continue
        }
        insert_buffer -buffer_cell $crossing_delay_cell -load_pins [get_pins -of_objects $net -filter "direction == input"] \
          -location $location -buffer_name crossing_delay -net_name crossing_delay_net
        incr added
      }
    }
  }
  error "eco: shift hold still short after 20 rounds of crossing delay"
}

set setup_slack [worst_slack -max -scene slow]
set hold_slack [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
# The shift pass repairs the crossings up to their own margin, which is the skew that the two clock
# pins may have.
if {$mode eq "shift"} {
  set hold_slack [expr {$hold_slack - $shift_hold_margin}]
}

# TEST INPUT TREES
# Held constant by case analysis, the scan_en and test_mode trees have no slew in timing, so
# neither the count nor the repair sees them, while sign-off holds their pins to the slew limit in
# every mode. The case is lifted while the limits are counted and repaired, and set again for timing.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: %s, %d slew, capacitance and fanout violations, the test input trees included" $mode $limits]
# Shift runs at 10 ns, so a setup miss there is a fault to find, not a path to repair.
if {$mode eq "shift" && $setup_slack < 0} {
  set_case_analysis $test_case $test_inputs
  report_checks -path_delay max -scenes slow
  error [format "eco: shift setup slack %.1f ps at the slow corner" $setup_slack]
}

if {$setup_slack >= 0 && $hold_slack >= 0 && $limits == 0} {
  puts "eco: $mode, nothing to repair"
  set_case_analysis $test_case $test_inputs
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
    repair_design
  }
  set_case_analysis $test_case $test_inputs
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  if {$hold_slack < 0 && $mode eq "func"} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {$hold_slack < 0 && $mode eq "shift"} {
    add_crossing_delay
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
  if {$mode eq "shift" && min([worst_slack -min -scene fast], [worst_slack -min -scene slow]) < 0} {
    error "eco: shift hold across the clocks still misses after the crossing delay"
  }
  unset_case_analysis $test_inputs
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "eco: %s, after, %d slew, capacitance and fanout violations, the test input trees included" $mode $limits]
  set_case_analysis $test_case $test_inputs
}
write_timing_report $output.rpt
