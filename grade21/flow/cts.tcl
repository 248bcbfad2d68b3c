source grade21/flow/settings.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
source grade/flow/timing.tcl
source grade/flow/scan.tcl
source grade21/flow/restitch.tcl
read_corner_libraries
read_db $::env(START)
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
# Clock wires are estimated on M5, which has 19 ohm/um against the platform's 51 for clocks.
set_wire_rc -clock -layer M5
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/cts

# SRAM CLOCK PINS
# The macros' clock pins leave the register tree and get a branch of their own after it.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
  $iterm connect $sram_clock
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the register tree"

# TEST CLOCK INPUT
# The select's clk input leaves the clk net too, so that the register tree neither drives nor
# balances it. It is joined to a net of the register tree once the trees stand.
proc find_select_cell {name} {
  global select_prefix
  set inst [[ord::get_db_block] findInst $select_prefix.$name]
  if {$inst eq "NULL"} {
    error "cts: no $select_prefix.$name"
  }
  return $inst
}
set test_clock [find_select_cell u_test_clock]
set select [find_select_cell u_select]
set test_input [$test_clock findITerm A]
if {[$test_input getNet] ne $clock_net} {
  error "cts: [$test_clock getName]/A is not on the clk net"
}
$test_input disconnect
set test_clock_net [odb::dbNet_create $block test_clock_root]
$test_clock_net setSigType CLOCK
$test_input connect $test_clock_net

# CLOCK PIN SLEW
set_max_transition $clock_slew -clock_path [all_clocks]

# REGISTER TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(REGISTER_TREE_OPTIONS)
set ::clock_tree_built 1

# APB TREE
# The first call builds the tree behind the select too. Where it leaves the sinks on the select's
# output net, that net gets a tree of its own.
set apb_clock [[$select findITerm Y] getNet]
set apb_direct [llength [$apb_clock getITerms]]
if {$apb_direct > 8} {
  clock_tree_synthesis -clk_nets [list [$apb_clock getName]] -buf_list $clock_buffers {*}$::env(REGISTER_TREE_OPTIONS)
}
puts "cts: the select's output drove $apb_direct pins after the register tree, [llength [$apb_clock getITerms]] now"

# SRAM BRANCH
set register_root [lmap iterm [$clock_net getITerms] {$iterm getInst}]
if {[llength $register_root] != 1} {
  error "cts: the clock port drives [llength $register_root] cells after the register tree, not its root alone"
}
set port_box [$clock_port getBBox]
set root_location [list [expr {double([$port_box xMax]) / $dbu + $core_margin}] \
  [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]]
set sram_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] sram_clock_root]
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm Y] connect $sram_clock
$sram_root setLocation {*}[lmap value $root_location {expr {round($value * $dbu)}}]
$sram_root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets sram_clock -buf_list $clock_buffers {*}$::env(SRAM_TREE_OPTIONS)
estimate_parasitics -placement

# SRAM LEAD
# As in the 1.40 GHz flow: delay buffers in front of the register tree while the lead is short of
# its target, then in front of the SRAM branch while it stays over it.
proc lead_fast {} {
  lindex [sram_clock_lead fast] 0
}
proc delay_in_front {inst name cell} {
  global root_location
  insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$inst getName]/A]] \
    -location $root_location -buffer_name $name -net_name ${name}_net
}
proc try_cell {buffer cell} {
  global db block
  [$block findInst [get_full_name $buffer]] swapMaster [$db findMaster $cell]
  estimate_parasitics -placement
  lead_fast
}
set register_delays {}
set sram_delays {}
set lead [lead_fast]
puts [format "cts: SRAM lead %.1f ps at the fast corner from the trees alone" $lead]
while {$lead < $sram_lead_fast} {
  set buffer [delay_in_front $register_root clock_delay [lindex $clock_delay_cells 0]]
  foreach cell $clock_delay_cells {
    set lead [try_cell $buffer $cell]
    if {$lead >= $sram_lead_fast} {
      break
    }
  }
  lappend register_delays $cell
}
while 1 {
  set buffer [delay_in_front $sram_root sram_clock_delay [lindex $clock_delay_cells end]]
  set trial 0
  foreach cell [lreverse $clock_delay_cells] {
    set trial [try_cell $buffer $cell]
    if {$trial >= $sram_lead_fast} {
      break
    }
  }
  if {$trial < $sram_lead_fast} {
    remove_buffers [list $buffer]
    estimate_parasitics -placement
    break
  }
  lappend sram_delays $cell
  set lead $trial
}
puts [format "cts: SRAM lead %.1f ps at the fast corner; delay buffers ahead of the register tree {%s}, ahead of the SRAM branch {%s}" \
  $lead [join $register_delays] [join $sram_delays]]

# APB SINKS
set apb_pins {}
foreach inst [apb_sinks] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend apb_pins [get_pins [$inst getName]/CLK]
  }
}

# APB TAP
# In shift mode the select passes clk. Its clk input is tapped from the register tree at the latest
# net that arrives early enough for the select and the APB tree to bring the APB registers the set
# lead ahead of the clk registers at the fast corner. The two trees then share the path up to the
# tap, which the timer takes out of the hold pessimism of the paths between them.
proc apb_shift_mean {} {
  global apb_pins
  set_case_analysis 1 [get_ports test_mode]
  set times [lmap pin $apb_pins {pin_arrival $pin fast clk}]
  set_case_analysis 0 [get_ports test_mode]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc apb_gap {} {
  global register_mean apb_lead_fast
  expr {$register_mean - [apb_shift_mean] - $apb_lead_fast}
}
$test_input disconnect
$test_input connect $clock_net
odb::dbNet_destroy $test_clock_net
estimate_parasitics -placement
set register_mean [lindex [dict get [register_clock fast] fast] 0]
set test_pin [get_pins [$test_clock getName]/A]
set apb_part [expr {[apb_shift_mean] - [pin_arrival $test_pin fast]}]
set tap_target [expr {$register_mean - $apb_lead_fast - $apb_part}]

# Tree nets from the register root down, through buffers alone, by their arrival at the fast corner.
set candidates {}
set nets [list [[$register_root findITerm Y] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set buffers [lmap inst $loads {expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {[llength $buffers] != [llength $loads]} {
    continue
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set arrival [pin_arrival [get_pins [$driver getName]/Y] fast]
  if {$arrival <= $tap_target} {
    lappend candidates [list $net $arrival]
  }
  foreach inst $buffers {
    lappend nets [[$inst findITerm Y] getNet]
  }
}
set tap_net $clock_net
foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 5] {
  lassign $candidate net arrival
  $test_input disconnect
  $test_input connect $net
  estimate_parasitics -placement
  if {[apb_gap] >= 0} {
    set tap_net $net
    break
  }
}
$test_input disconnect
$test_input connect $tap_net
estimate_parasitics -placement
puts [format "cts: shift mode, select and APB tree %.1f ps at the fast corner, select tapped at %s" \
  $apb_part [$tap_net getName]]

# APB BALANCE
# Delay buffers in front of the select's clk input bring the APB registers' mean arrival nearest to
# the set lead. The functional mode does not pass them.
set test_box [$test_clock getBBox]
set test_location [list [expr {double([$test_box xMin]) / $dbu}] [expr {double([$test_box yMin]) / $dbu}]]
set gap [apb_gap]
puts [format "cts: shift mode, APB registers %.1f ps ahead of the clk registers at the fast corner at the tap" \
  [expr {$gap + $apb_lead_fast}]]
set apb_front $test_clock
set apb_delays {}
while {$gap > 0} {
  set buffer [insert_buffer -buffer_cell [lindex $clock_delay_cells end] \
    -load_pins [list [get_pins [$apb_front getName]/A]] -location $test_location \
    -buffer_name test_clock_delay -net_name test_clock_delay_net]
  set best_cell ""
  set best_gap $gap
  foreach cell [lreverse $clock_delay_cells] {
    [$block findInst [get_full_name $buffer]] swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set trial [apb_gap]
    if {abs($trial) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $trial
    }
  }
  if {$best_cell eq ""} {
    remove_buffers [list $buffer]
    estimate_parasitics -placement
    break
  }
  [$block findInst [get_full_name $buffer]] swapMaster [$db findMaster $best_cell]
  estimate_parasitics -placement
  lappend apb_delays $best_cell
  set apb_front [$block findInst [get_full_name $buffer]]
  set gap $best_gap
  if {[llength $apb_delays] > 40} {
    error "cts: APB registers still [format %.1f $gap] ps early after 40 delay buffers"
  }
}
puts [format "cts: shift mode, APB registers %.1f ps ahead of the clk registers at the fast corner (set lead %.1f ps), after %d delay buffers {%s}" \
  [expr {$gap + $apb_lead_fast}] $apb_lead_fast [llength $apb_delays] [join $apb_delays]]

# HELD CELLS
# The repairs below must not resize, move or take out the SRAM branch, the select and the delay
# chains.
set kept {}
set nets [list $sram_clock]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
      lappend kept $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach {root stop} [list $sram_root $clock_net $register_root $clock_net $apb_front $tap_net] {
  lappend kept $root
  set net [[$root findITerm A] getNet]
  while {$net ne $stop} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lappend kept $driver
    set net [[$driver findITerm A] getNet]
  }
}
foreach name $select_cells {
  lappend kept [find_select_cell $name]
}
set_dont_touch [lmap inst [lsort -unique $kept] {$inst getName}]
puts "cts: [llength [lsort -unique $kept]] cells of the SRAM branch, the select and the delay chains held"

# SCAN ORDER
# The lockup latches keep their cell, which the scan checks look for, when their links are repaired.
restitch_scan_chains $scan_chain_count $lockup_cell $scan_link_report
set_dont_touch [lmap inst [$block getInsts] {expr {[string match scan_lockup_* [$inst getName]] ? [$inst getName] : [continue]}}]
write_db $build_dir/cts/tree.odb

# PORT BUDGETS
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
slvt_gate
repair_timing -setup -setup_margin $tree_setup_margin
slvt_recover "cts: setup repair,"
repair_timing -hold -hold_margin $tree_hold_margin {*}$::env(HOLD_OPTIONS)
detailed_placement
check_placement
global_connect
write_db $build_dir/cts/fno_tile.odb
write_def $build_dir/cts/fno_tile.def

# REPORTS
estimate_parasitics -placement
report_stage cts
puts [format "cts: shift mode, APB registers %.1f ps ahead of the clk registers at the fast corner" \
  [expr {[lindex [dict get [register_clock fast] fast] 0] - [apb_shift_mean]}]]
write_timing_report $build_dir/cts/timing.rpt
