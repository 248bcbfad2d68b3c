source grade21/flow/settings.tcl
set_thread_count $::env(THREADS)
source grade/flow/timing.tcl
read_corner_libraries
set input $::env(INPUT)
set output $::env(OUTPUT)
set setup_guard $recover_setup_guard
set hold_guard $recover_hold_guard

read_db $input.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

# MODES
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [lmap library [get_libs {*_SS_* fakeram7_*}] {get_name $library}]
define_scene shift_fast -mode shift -liberty [lmap library [get_libs {*_FF_* fakeram7_*}] {get_name $library}]
define_process_corner -ext_model_index 0 X
read_spef $input.spef
read_sdc -mode func $flow_sdc
read_sdc -mode shift $shift_sdc
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# SRAM INPUTS
# Their setup keeps the guard plus the class's own spread, or stays where it is if that is less.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*" *] -filter "direction == input && name != clk"]
proc sram_setup {} {
  global sram_inputs
  set path [find_timing_paths -to $sram_inputs -path_delay max -group_path_count 1 -sort_by_slack]
  if {$path eq ""} { return 1e9 }
  get_property [lindex $path 0] slack
}

proc worst_setup {} { worst_slack -max -scene slow }
proc worst_hold {} {
  set w 1e9
  foreach scene {fast slow shift_fast shift_slow} { set w [expr {min($w, [worst_slack -min -scene $scene])}] }
  return $w
}
set setup_floor [expr {min($setup_guard, [worst_setup])}]
set sram_floor [expr {min($setup_guard + $sram_extra, [sram_setup])}]
puts [format "recover: SRAM inputs %.1f ps, floor %.1f ps" [sram_setup] $sram_floor]
set hold_floor [expr {min($hold_guard, [worst_hold])}]
puts [format "recover: before, setup %.1f ps, hold %.1f ps, floors %.1f and %.1f" [worst_setup] [worst_hold] $setup_floor $hold_floor]

proc kept {inst} {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} { return 1 }
  foreach pattern {clkbuf_* sram_clock* u_apb_clock_select.* clock_delay* sram_clock_delay* test_clock_delay* input[0-9]* output[0-9]* spare_* scan_lockup_* scan_en_buffer test_mode_buffer} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc output_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set s [get_property $pin slack_max]
    if {[string is double -strict $s]} { set slack [expr {min($slack, $s)}] }
  }
  return $slack
}

# Trial of a group of {inst master} changes. It is kept if every changed cell's paths keep the setup
# guard, and the worst setup and hold and the SRAM inputs stay on their floors, else it is split.
proc try_group {changes} {
  global db setup_guard setup_floor hold_floor sram_floor
  set undo {}
  foreach change $changes {
    lassign $change inst master
    lappend undo [list $inst [[$inst getMaster] getName]]
    $inst swapMaster [$db findMaster $master]
  }
  set kept [expr {[worst_setup] >= $setup_floor && [sram_setup] >= $sram_floor && [worst_hold] >= $hold_floor}]
  foreach change $changes {
    if {!$kept} {
      break
    }
    set kept [expr {[output_slack [lindex $change 0]] >= $setup_guard}]
  }
  if {$kept} {
    return [llength $changes]
  }
  foreach change $undo {
    lassign $change inst master
    $inst swapMaster [$db findMaster $master]
  }
  if {[llength $changes] == 1} { return 0 }
  set half [expr {[llength $changes] / 2}]
  expr {[try_group [lrange $changes 0 [expr {$half - 1}]]] + [try_group [lrange $changes $half end]]}
}

# THRESHOLD VOLTAGE
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [kept $inst]} continue
  set lvt [regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L]
  if {[$db findMaster $lvt] eq "NULL"} continue
  set slack [output_slack $inst]
  if {$slack >= $setup_guard && $slack < 1e9} {
    lappend candidates [list $inst $lvt $slack]
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]
set swapped 0
for {set i 0} {$i < [llength $candidates]} {incr i $group_size} {
  incr swapped [try_group [lrange $candidates $i [expr {$i + $group_size - 1}]]]
}
puts [format "recover: %d of %d SLVT cells to LVT, setup %.1f ps, hold %.1f ps, %.2f%% SLVT" $swapped [llength $candidates] [worst_setup] [worst_hold] [slvt_share]]

# FLIP-FLOP SIZES
set sized {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx([2-9])_ASAP7_75t_(\w+)$} $master -> size flavour] || [kept $inst]
      || [output_slack $inst] < $setup_guard} continue
  for {set smaller 1} {$smaller < $size} {incr smaller} {
    if {[try_group [list [list $inst SDFHx${smaller}_ASAP7_75t_$flavour]]]} {
      lappend sized $inst
      incr flops
      break
    }
  }
}
puts [format "recover: %d flip-flops downsized, setup %.1f ps, hold %.1f ps" $flops [worst_setup] [worst_hold]]

# ROUTES
# A downsized flip-flop keeps its origin, so it stays legal, but its pins move and its nets are
# routed again.
global_route -start_incremental
set touched {}
foreach inst $sized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $output.drc.rpt -verbose 0
set markers 0
if {[file exists $output.drc.rpt]} {
  set file [open $output.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$markers} {
  error "recover: $markers router DRC violations, no database written"
}
global_connect
write_db $output.odb
write_def $output.def
extract_parasitics -ext_model_file $extraction_rules
write_spef $output.spef
read_spef $output.spef
puts [format "recover: %d nets routed again, extracted setup %.1f ps, hold %.1f ps" [dict size $touched] [worst_setup] [worst_hold]]
report_stage recover after
