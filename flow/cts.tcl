source flow/settings.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
source flow/timing.tcl
read_corner_libraries
read_db $build_dir/place/fno_tile.odb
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

# CLOCK PIN SLEW
# The tree builder's own slew aim holds only at register clock pins, and left clock gates and trunk
# buffers with inputs near 100 ps at the slow corner. A limit on every clock pin has it buffer those
# wires too.
set_max_transition $clock_slew -clock_path [all_clocks]

# REGISTER TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(REGISTER_TREE_OPTIONS)
set ::clock_tree_built 1

# SRAM BRANCH
# The branch leaves the clock port beside the register tree's root, and its tree is built as fast
# as it can be, without waiting for the register tree.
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

# LEAD
# Delay buffers set the lead at the fast corner. They go in front of the register tree while the
# lead is short of its target, then in front of the SRAM branch while it stays over the target.
# Each new buffer takes the cell of the list that brings the lead nearest to the target from above.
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

# APB CLOCK
# In shift mode the tester drives clk and apb_pclk from one timing set, so the crossings between
# them, the lockup latches included, are timed as synchronous paths. Delay buffers in front of the
# apb_pclk tree bring its registers' mean arrival to the lead of the settings ahead of the clk
# registers at the fast corner. The functional mode keeps the clocks asynchronous and does not see
# this latency.
set apb_port [$block findBTerm apb_pclk]
set apb_net [$apb_port getNet]
set apb_root [lmap iterm [$apb_net getITerms] {$iterm getInst}]
if {[llength $apb_root] != 1} {
  error "cts: the apb_pclk port drives [llength $apb_root] cells after its tree, not its root alone"
}
set apb_front [lindex $apb_root 0]
set apb_box [$apb_port getBBox]
set apb_location [list [expr {double([$apb_box xMax]) / $dbu + $core_margin}] \
  [expr {double([$apb_box yMin] + [$apb_box yMax]) / 2 / $dbu}]]
set register_mean [lindex [dict get [register_clock fast] fast] 0]
proc apb_gap {} {
  global register_mean apb_lead_fast
  expr {$register_mean - [apb_clock_mean fast] - $apb_lead_fast}
}
set gap [apb_gap]
puts [format "cts: apb_pclk registers %.1f ps before the clk registers at the fast corner from the trees alone" \
  [expr {$gap + $apb_lead_fast}]]
set apb_delays {}
set count 0
while {$gap > 0} {
  set buffer [insert_buffer -buffer_cell [lindex $clock_delay_cells end] \
    -load_pins [list [get_pins [$apb_front getName]/A]] -location $apb_location \
    -buffer_name apb_clock_delay -net_name apb_clock_delay_net]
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
  incr count
  if {$count > 40} {
    error "cts: apb_pclk still [format %.1f $gap] ps early after 40 delay buffers"
  }
}
puts [format "cts: apb_pclk registers %.1f ps before the clk registers at the fast corner, after %d delay buffers {%s}" \
  [expr {$gap + $apb_lead_fast}] [llength $apb_delays] [join $apb_delays]]

# The repairs below must not resize, move or take out the SRAM branch and the delay buffers.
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
foreach {root port_net} [list $sram_root $clock_net $register_root $clock_net [lindex $apb_root 0] $apb_net] {
  lappend kept $root
  set net [[$root findITerm A] getNet]
  while {$net ne $port_net} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lappend kept $driver
    set net [[$driver findITerm A] getNet]
  }
}
set_dont_touch [lmap inst $kept {$inst getName}]
puts "cts: [llength $kept] buffers of the SRAM branch and the delay chains held"

# PORT BUDGETS
# The port delays count from the mean register clock arrival, which exists only now.
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
write_db $build_dir/cts/fno_tile.odb
write_def $build_dir/cts/fno_tile.def

# REPORTS
estimate_parasitics -placement
report_stage cts
write_timing_report $build_dir/cts/timing.rpt

# GATED BRANCHES
# A net's loads are followed through buffers and inverters. The result holds the pins reached, the
# buffers passed and the most loads on one net.
proc loads_through_buffers {net} {
  set pins {}
  set buffers 0
  set widest 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set cell [get_cells [$inst getName]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  dict create pins $pins buffers $buffers widest $widest
}
# Names are compared without the escapes that the database keeps in them.
set gated {}
foreach inst [$block getInsts] {
  if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
    foreach name [dict get [loads_through_buffers [[$inst findITerm GCLK] getNet]] pins] {
      dict set gated [string map {\\ {}} $name] 1
    }
  }
}
set groups {gated {} free {}}
foreach pin [register_clock_pins] {
  dict lappend groups [expr {[dict exists $gated [get_full_name $pin]] ? "gated" : "free"}] $pin
}
foreach corner [dict keys $corners] {
  set line "cts: $corner corner"
  dict for {group pins} $groups {
    set times [lmap pin $pins {pin_arrival $pin $corner}]
    append line [format ", %d %s registers at %.1f ps mean" [llength $times] $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  puts $line
}

# SCAN ENABLE
set tree [loads_through_buffers [[$block findBTerm scan_en] getNet]]
puts "cts: scan_en reaches [llength [dict get $tree pins]] pins through [dict get $tree buffers] buffers and inverters, at most [dict get $tree widest] loads on a net"
