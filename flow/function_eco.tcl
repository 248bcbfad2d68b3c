source flow/settings.tcl
set build_dir $::env(BUILD)
set release_dir $::env(RELEASE_BUILD)
set netlist_patch $::env(NETLIST_PATCH)
set_thread_count $::env(THREADS)
source flow/timing.tcl
source flow/scan.tcl
read_corner_libraries
read_db $release_dir/final/fno_tile.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/route

# FILL
# The released fill comes out, and the final stage fills the rows again. A row's fill is named by
# its row and site, so the rows that take no new cell get the same fill back.
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "patch: $fill fill cells taken out"

# RELEASED STATE
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# NETLIST PATCH
# A port's logic hangs on the output of its input buffer, so that the port keeps one load.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "patch: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no cell $inst_name in the released layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  return $iterm
}

# A source given as "at CELL/PIN" is the net that the released layout has on that input pin, read
# before any pin is connected anew.
set released_inputs {}
set file [open $netlist_patch]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "connect" && [lindex $line 3] eq "at"} {
    set source [lindex $line 4]
    set slash [string last / $source]
    set net [[find_iterm [string range $source 0 [expr {$slash - 1}]] [string range $source [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "patch: $source has no net"
    }
    dict set released_inputs $source [$net getName]
  }
}
close $file

set added {}
set clock_pins {}
set old_nets {}
set removed 0
set rewired 0
set file [open $netlist_patch]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    add_cell {
      lassign $line -> name master_name
      # brackets in a name are escaped, as in the released cells' names
      regsub -all {([][])} $name {\\\1} name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "patch: no master $master_name"
      }
      odb::dbInst_create $block $master $name
      dict set added $name 1
    }
    connect {
      lassign $line -> name pin kind source
      set iterm [find_iterm $name $pin]
      switch $kind {
        net {
          set net [$block findNet $source]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $source]
          }
        }
        pin {
          set slash [string last / $source]
          set net [[find_iterm [string range $source 0 [expr {$slash - 1}]] [string range $source [expr {$slash + 1}] end]] getNet]
          if {$net eq "NULL"} {
            error "patch: $source drives no net"
          }
        }
        port {
          set net [port_net $source]
        }
        at {
          set net [$block findNet [dict get $released_inputs $source]]
        }
        clock {
          # held on the clock's port net until the cell is placed and given a leaf
          lappend clock_pins $name $pin $source
          set net [[$block findBTerm $source] getNet]
        }
        default {
          error "patch: unknown source $kind in: $line"
        }
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        $iterm disconnect
        incr rewired
      }
      $iterm connect $net
    }
    remove_cell {
      set inst [$block findInst [lindex $line 1]]
      if {$inst eq "NULL"} {
        error "patch: no cell [lindex $line 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend old_nets [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "patch: unknown line: $line"
    }
  }
}
close $file
puts "patch: [dict size $added] cells added, $removed removed, $rewired released pins connected anew"

# DEAD CELLS
# A released buffer or gate whose loads were all moved to the new logic drives nothing now, and is
# removed with whatever drove only it.
set swept {}
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAP)} [$master getName]] || [$master isBlock] || [dict exists $added [$inst getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
      lappend old_nets [$input getName]
    }
  }
  lappend swept "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "patch: [llength $swept] released cells left without loads and removed: [join $swept {, }]"

# SCAN FLOPS
# The new flip-flops become scan flip-flops, as the flow's scan stage makes every other.
swap_scan_flops
set new_flops {}
dict for {name -} $added {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $name
  }
}

# PLACEMENT
# Each new cell starts at the centre of the released cells that it connects to, and the legalizer
# then moves only new cells, into the free sites nearest that point.
proc centre_of_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    # Port nets leave out the clock and scan enable, which the new flip-flops hold on their ports
    # until they are placed.
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 || [llength [$net getBTerms]]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set unplaced [dict keys $added]
for {set pass 0} {$pass < 4 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set centre [centre_of_neighbours $inst]
    if {![llength $centre]} {
      lappend waiting $name
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "patch: no released neighbour places [join $unplaced {, }]"
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moves {}
dict for {name -} $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lappend moves [format "%s (%.2f, %.2f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "patch: placed [join $moves {; }]"

# CLOCK AND SCAN ENABLE
# A new flip-flop takes its clock and scan enable from the leaf nets of a nearby released flip-flop
# of the same clock, so the trees change only at those leaves.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set released_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $added [$inst getName]]} {
    lappend released_flops [list $inst [clock_port $inst]]
  }
}
# A chain's head takes its scan input from the port, straight or through the port's buffer.
proc chain_head {flop} {
  set net [[$flop findITerm SI] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  expr {[llength [[[[$driver getInst] findITerm A] getNet] getBTerms]] > 0}
}
proc nearest_flop {inst clock {heads 1}} {
  global released_flops
  set nearest NULL
  foreach entry $released_flops {
    lassign $entry flop flop_clock
    if {$flop_clock ne $clock} {
      continue
    }
    if {!$heads && [chain_head $flop]} {
      continue
    }
    if {$nearest eq "NULL" || [distance $flop $inst] < [distance $nearest $inst]} {
      set nearest $flop
    }
  }
  if {$nearest eq "NULL"} {
    error "patch: no released flip-flop on $clock near [$inst getName]"
  }
  return $nearest
}
# A leaf takes new sinks up to 24 pins, seven over the largest released leaf of apb_pclk, and the
# leaves that clock a chain's head take none, since the head's hold from its scan input port is short.
set leaf_sink_limit 24
set leaf_sinks {}
set head_leaves {}
foreach entry $released_flops {
  set leaf [[[lindex $entry 0] findITerm CLK] getNet]
  dict set leaf_sinks [$leaf getName] [llength [$leaf getITerms]]
  if {[chain_head [lindex $entry 0]]} {
    dict set head_leaves [$leaf getName] 1
  }
}
foreach {name pin clock} $clock_pins {
  set inst [$block findInst $name]
  set nearest NULL
  foreach entry $released_flops {
    lassign $entry flop flop_clock
    set leaf [[$flop findITerm CLK] getNet]
    if {$flop_clock ne $clock || [dict exists $head_leaves [$leaf getName]]
        || [dict get $leaf_sinks [$leaf getName]] >= $leaf_sink_limit} {
      continue
    }
    if {$nearest eq "NULL" || [distance $flop $inst] < [distance $nearest $inst]} {
      set nearest $flop
    }
  }
  if {$nearest eq "NULL"} {
    error "patch: no leaf of $clock has room for $name"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $leaf
  dict incr leaf_sinks [$leaf getName]
  set enable [$inst findITerm SE]
  if {$enable ne "NULL"} {
    $enable disconnect
    $enable connect [[$nearest findITerm SE] getNet]
  }
  puts "patch: $name clocked from [$leaf getName] and enabled as [$nearest getName]"
}

# SCAN CHAINS
# A new flip-flop goes into the chain ahead of the nearest released apb_pclk flip-flop that is not a
# chain's head, so the chain's APB part stays ahead of its lockup latch and the heads stay by the pins.
set scan_links 0
foreach flop $new_flops {
  set flop [$block findInst $flop]
  set nearest [nearest_flop $flop apb_pclk 0]
  set link [$nearest findITerm SI]
  set previous [$link getNet]
  $link disconnect
  [$flop findITerm SI] connect $previous
  $link connect [[$flop findITerm QN] getNet]
  incr scan_links
  puts "patch: [$flop getName] in the scan chain ahead of [$nearest getName]"
}
puts "patch: $scan_links flip-flops put in scan chains"

# TOUCHED NETS
# Every net of a new or moved cell, and every net whose pins changed, loses its wires and is routed
# again. Other wires stay.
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
    if {![$net isSpecial]} {
      dict set touched $name $net
    }
  }
}
global_connect
foreach {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"

# ROUTING
global_route -end_incremental
set violations $build_dir/route/drc.rpt
detailed_route -output_drc $violations -verbose 1
set markers 0
if {[file exists $violations]} {
  set file [open $violations]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "patch: $markers router DRC violations"
global_connect
write_db $build_dir/route/fno_tile.odb
write_def $build_dir/route/fno_tile.def

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route/fno_tile.spef
read_spef $build_dir/route/fno_tile.spef
report_stage patch "routed"
write_timing_report $build_dir/route/timing.rpt
