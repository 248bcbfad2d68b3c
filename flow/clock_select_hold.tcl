source flow/settings.tcl
set build_dir $::env(BUILD)
set sdc_dir $::env(SDC_DIR)
set_thread_count $::env(THREADS)
source flow/timing.tcl
read_corner_libraries

# MODE
# The functional pass reads the routed layout of the select stage and writes eco/func. The shift
# pass then reads that and writes eco/fno_tile.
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
    error "select_hold: ECO_MODE is $mode, not func or shift"
  }
}
read_db $input.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/eco

# TIMING
# The wires are read ahead of the constraints, whose port budgets refer to the clock arrivals.
define_process_corner -ext_model_index 0 X
read_spef $input.spef
read_sdc $sdc_dir/fno_tile_$mode.sdc
set_propagated_clock [all_clocks]
# The stage report of the flow counts every register of all_registers as clk's, which the select
# leaves out of clk's reach in the functional mode, so the slacks are printed here.
proc report_slacks {step} {
  global mode
  puts [format "select_hold: %s, %s, setup WNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast and %.1f ps at the slow corner" \
    $mode $step [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
}
report_slacks before

# APB REGISTERS
# The sinks of the tree behind the select: the APB flip-flops and the chains' lockup latches. The
# select adds about 16 ps to their clock at the fast corner. In shift mode they now share clk with
# every other register, about 20 ps ahead of the clk registers at the fast corner, so the paths into
# them from clk have lost hold. In the functional mode the APB ports lose some too, since their
# budgets count from a register behind the select, whose longer clock takes more of the derates.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict set sinks [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $sinks
}
set apb_sinks [tree_sinks [[[$block findInst u_apb_clock_select.u_select] findITerm Y] getNet]]
puts "select_hold: [dict size $apb_sinks] sinks behind the select"

# HOLD
# A path that starts or ends at an APB register and is short of the hold margin at either corner
# takes a delay buffer at its endpoint, each round, until none is short. A miss on any other path
# is a fault of the select stage, and stops the stage. The extracted wires stay in use: estimates
# from global routing missed one of the two short endpoints, and a net that a buffer splits keeps
# only its pin loads until it is routed.
# In shift mode the paths into the APB registers from clk and its ports keep the 17 ps that
# release 1.1 allowed apb_pclk behind clk, so that the select takes no hold margin from them.
set late_margin [expr {$mode eq "shift" ? 17.0 : $hold_margin}]
proc apb_shortfall {} {
  global hold_margin late_margin apb_sinks
  set shortfall {}
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {max($hold_margin, $late_margin)}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set slack [get_property $path slack]
      # Names are compared without the escapes that the timer puts before brackets.
      set ends_apb [dict exists $apb_sinks [string map {\\ {}} [get_full_name [$end instance]]]]
      set starts_apb [expr {![$start is_top_level_port] && [dict exists $apb_sinks [string map {\\ {}} [get_full_name [$start instance]]]]}]
      if {!$ends_apb && !$starts_apb} {
        if {$slack < 0} {
          error "select_hold: hold miss of [format %.1f $slack] ps from [get_full_name $start] to [get_full_name $end] at $scene, outside the APB registers"
        }
        continue
      }
      set margin [expr {$ends_apb && !$starts_apb ? $late_margin : $hold_margin}]
      if {$slack >= $margin} {
        continue
      }
      set name [get_full_name $end]
      set missing [expr {$margin - $slack}]
      if {![dict exists $shortfall $name] || [dict get $shortfall $name] < $missing} {
        dict set shortfall $name $missing
      }
    }
  }
  return $shortfall
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set added 0
for {set round 1} {1} {incr round} {
  set shortfall [apb_shortfall]
  if {![dict size $shortfall]} {
    break
  }
  if {$round > 10} {
    error "select_hold: [dict size $shortfall] endpoints still short of the hold margin after 10 rounds"
  }
  puts [format "select_hold: $mode, round %d, %d endpoints short of the hold margin, by up to %.1f ps: %s" $round \
    [dict size $shortfall] [tcl::mathfunc::max {*}[dict values $shortfall]] [join [dict keys $shortfall] {, }]]
  foreach name [dict keys $shortfall] {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    insert_buffer -buffer_cell $crossing_delay_cell -load_pins [list $pin] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name select_hold -net_name select_hold_net
    incr added
  }
}
puts "select_hold: $mode, $added delay buffers"

if {!$added} {
  puts "select_hold: $mode, nothing to repair"
  global_connect
  write_db $output.odb
  write_def $output.def
  file copy -force $input.spef $output.spef
} else {
  # PLACEMENT
  # Cells that were there before are locked, so only the new buffers move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      error "select_hold: cell $name changed"
    }
  }

  # ROUTING
  # Every net of a new buffer is routed again.
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "select_hold: $mode, [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"
  global_route -end_incremental
  set violations $output.drc.rpt
  detailed_route -output_drc $violations -verbose 1
  set markers 0
  if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "select_hold: $mode, $markers router DRC violations"
  global_connect
  write_db $output.odb
  write_def $output.def
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $output.spef
  read_spef $output.spef
  report_slacks after
}

set short [apb_shortfall]
puts [format "select_hold: %s, after, %d endpoints short of their margin%s" $mode [dict size $short] \
  [expr {[dict size $short] ? [format ", by up to %.1f ps" [tcl::mathfunc::max {*}[dict values $short]]] : ""}]]

# LIMITS
# The test input trees are held constant by case analysis, which hides their slew, so the case is
# lifted while the limits are counted.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set_case_analysis $test_case $test_inputs
puts "select_hold: $mode, $limits slew, capacitance and fanout violations, the test input trees included"
set hold [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
if {$hold < 0 || $limits > 0} {
  error [format "select_hold: %s hold %.1f ps and %d limit violations after the repair" $mode $hold $limits]
}
write_timing_report $output.rpt
