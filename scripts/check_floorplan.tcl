source flow/settings.tcl
source flow/clock_source.tcl
source scripts/spare_list.tcl
set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc is_tap {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP} || [$master getName] eq $::tap_cell}
}

# LIBRARY
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}

# PLACED DESIGN
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION AT THE FLOORPLAN
# Cells and macros of the synthesized netlist, as the floorplan's DEF lists them before taps, scan
# and repair, over the core, which placement leaves as it was.
set db [ord::get_db]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set floorplan [open $floorplan_def]
set in_components 0
while {[gets $floorplan line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {![is_tap $master]} {
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $floorplan
set utilization [expr {$used / $core_area}]
verdict utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
  [format "%.1f%% of a %.0f um2 core at the floorplan, target %.0f%%" [expr {100 * $utilization}] $core_area [expr {100 * $core_utilization}]]

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
verdict outline [expr {abs($aspect / $die_aspect - 1) <= 0.01 && $width > $height}] \
  [format "die %.2f x %.2f um, %.3f:1, long side south" $width $height $aspect]

# MACROS
# Pins of the SRAM views are all on one vertical edge. A macro faces east or west by its
# orientation. That face must open onto free core, not onto another macro or the core edge, and
# more of the cells wired to the macro must stand on that side than behind it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros"

proc pin_face {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set west_in_master [expr {$sum / $count < [$master getWidth] / 2.0}]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  expr {$west_in_master != $mirrored ? "west" : "east"}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_tap $master]} {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach inst $macros {
  set name [$inst getName]
  lassign [dict get $boxes $inst] x0 y0 x1 y1

  # place
  set inside [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
  set on_grid [expr {($x0 - [$core xMin]) % $site == 0 && ($y0 - [$core yMin]) % $row_height == 0}]
  set clear 1
  foreach other $macros {
    if {$other ne $inst && [overlaps [dict get $boxes $inst] [dict get $boxes $other]]} {
      set clear 0
    }
  }
  verdict macro_place [expr {$inside && $on_grid && $clear && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name at [microns $x0] [microns $y0] [$inst getOrient], [$inst getPlacementStatus]"

  # halo
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set intruders 0
  foreach cell $cell_boxes {
    if {[overlaps $keep_out $cell]} {
      incr intruders
    }
  }
  verdict macro_halo [expr {$intruders == 0}] "$name, $intruders cells within $macro_halo um"

  # pin face open onto the core
  set face [pin_face $inst]
  set depth [expr {round($macro_pin_channel * [$block getDbUnitsPerMicron])}]
  if {$face eq "west"} {
    set front [list [expr {$x0 - $depth}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $depth}] $y1]
  }
  set open [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [dict get $boxes $other]]} {
      set open 0
    }
  }

  # logic on the pin side
  # A macro that is written from one side and read from the other faces the side that it serves
  # alone: the drivers of its inputs or the loads of its outputs must stand mostly on its pin side.
  set centre [expr {($x0 + $x1) / 2.0}]
  set side {INPUT,near 0 INPUT,far 0 OUTPUT,near 0 OUTPUT,far 0}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} {
        continue
      }
      if {($direction eq "INPUT") != [$other isOutputSignal]} {
        continue
      }
      set x [expr {([[$cell getBBox] xMin] + [[$cell getBBox] xMax]) / 2.0}]
      set where [expr {($face eq "west") == ($x < $centre) ? "near" : "far"}]
      dict incr side $direction,$where
    }
  }
  set drivers_near [expr {[dict get $side INPUT,near] > [dict get $side INPUT,far]}]
  set loads_near [expr {[dict get $side OUTPUT,near] > [dict get $side OUTPUT,far]}]
  verdict macro_face [expr {$open && ($drivers_near || $loads_near)}] \
    [format "%s pins face %s, %s; drivers %d on that side and %d behind, loads %d and %d" \
      $name $face [expr {$open ? "open" : "blocked"}] [dict get $side INPUT,near] [dict get $side INPUT,far] \
      [dict get $side OUTPUT,near] [dict get $side OUTPUT,far]]
}

# PORTS
proc stream_pins {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "${name}_tdata\[$bit\]"
  }
  lappend pins ${name}_tlast ${name}_tvalid ${name}_tready
}
proc pin_box {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set south_order [concat [stream_pins act 64] [stream_pins wgt 256] [stream_pins res 64] [stream_pins out 64]]
set misplaced {}
set last -1
set order_ok 1
foreach port $south_order {
  set box [pin_box $port]
  if {$box eq "" || [lindex $box 1] > [$die yMin]} {
    lappend misplaced $port
    continue
  }
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {$x <= $last} {
    set order_ok 0
    lappend misplaced "$port out of order"
  }
  set last $x
}
verdict south_pins [expr {![llength $misplaced]}] "[llength $south_order] stream pins on the south edge in the stream router's order[expr {[llength $misplaced] ? ", not so: [lrange $misplaced 0 5]" : ""}]"

set west_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $south_order} {
    lappend west_ports [$bterm getName]
  }
}
set misplaced {}
foreach port $west_ports {
  set box [pin_box $port]
  if {[lindex $box 0] > [$die xMin]} {
    lappend misplaced $port
  }
}
verdict west_pins [expr {![llength $misplaced]}] "[llength $west_ports] APB, status, clock, reset and test pins on the west edge[expr {[llength $misplaced] ? ", not so: [lrange $misplaced 0 5]" : ""}]"

# PIN TABLE
# Every port stands where the pin table puts it, on the same edge and layer and with its centre
# within one database unit of the table's position, and the table has a row for every port.
proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  lassign $box x0 y0 x1 y1
  if {$y0 == [$die yMin]} {
    return south
  } elseif {$x0 == [$die xMin]} {
    return west
  } elseif {$y1 == [$die yMax]} {
    return north
  } elseif {$x1 == [$die xMax]} {
    return east
  }
  return inside
}
set pin_table flow/pins.csv
set table_rows {}
set table_faults {}
if {[catch {open $pin_table} table]} {
  lappend table_faults "cannot read $pin_table"
} else {
  if {[gets $table] ne "port,edge,layer,x,y"} {
    lappend table_faults "no header in $pin_table"
  }
  while {[gets $table line] >= 0} {
    set fields [split $line ,]
    lassign $fields port edge layer x y
    if {[llength $fields] != 5 || ![string is double -strict $x] || ![string is double -strict $y]} {
      lappend table_faults "unread row '$line'"
      continue
    }
    dict set table_rows $port [list $edge $layer $x $y]
  }
  close $table
}
set dbu [$block getDbUnitsPerMicron]
set table_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr table_ports
  set port [$bterm getName]
  set box [pin_box $port]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
    lappend table_faults "$port has no pin"
    continue
  }
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set placed [format "%s %s %.3f %.3f" [pin_edge $box] $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
  if {![dict exists $table_rows $port]} {
    lappend table_faults "$port at $placed has no row"
    continue
  }
  lassign [dict get $table_rows $port] row_edge row_layer row_x row_y
  dict unset table_rows $port
  if {[pin_edge $box] ne $row_edge || $layer ne $row_layer
      || abs($x - $row_x * $dbu) > 1.001 || abs($y - $row_y * $dbu) > 1.001} {
    lappend table_faults [format "%s at %s, table %s %s %.3f %.3f" $port $placed $row_edge $row_layer $row_x $row_y]
  }
}
foreach port [dict keys $table_rows] {
  lappend table_faults "row $port has no port"
}
verdict pin_table [expr {![llength $table_faults] && $table_ports > 0}] \
  "$table_ports ports against $pin_table[expr {[llength $table_faults] ? ", [llength $table_faults] differ: [join [lrange $table_faults 0 7] {; }]" : ""}]"

# STREAMS UNDER THEIR UNITS
# The middle of each stream's pins lies within the span of its unit's cells, east to west, less
# the outer 2% of them on each side.
proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
foreach {stream unit} {act u_act_ingress wgt u_weight_stage res u_out_egress out u_out_egress} {
  set xs {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
  set pins {}
  foreach port [stream_pins $stream [expr {$stream eq "wgt" ? 256 : 64}]] {
    set box [pin_box $port]
    lappend pins [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  }
  if {![llength $xs]} {
    verdict stream_unit 0 "$stream: no cells of $unit"
    continue
  }
  set middle [percentile $pins 0.5]
  set low [percentile $xs 0.02]
  set high [percentile $xs 0.98]
  verdict stream_unit [expr {$middle >= $low && $middle <= $high}] \
    [format "%s pins centred at %.1f um, %s cells from %.1f to %.1f um" $stream [microns $middle] $unit [microns $low] [microns $high]]
}

# ROUTING LAYERS
# The flow's signal range must lie within M1 to M7, and nothing of a signal net may go higher.
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] low_layer high_layer
set top_level [[$tech findLayer M7] getRoutingLevel]
set layers_ok [expr {[[$tech findLayer $low_layer] getRoutingLevel] >= 1 && [[$tech findLayer $high_layer] getRoutingLevel] <= $top_level}]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
# Signal wires are read from the NETS section of the DEF, which takes seconds on a routed layout
# where decoding every wire in the database ran for over 25 minutes.
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_level} {
    lappend high_layers [$layer getName]
  }
}
set high_wire [format {(ROUTED|NEW|FIXED|COVER) (%s) } [join $high_layers |]]
set file [open $placed_def]
set in_nets 0
set net ""
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  regexp {^\s*- (\S+)} $line -> net
  if {[regexp $high_wire $line] && [lindex $high end] ne $net} {
    lappend high $net
  }
}
close $file
verdict routing_layers [expr {$layers_ok && ![llength $high]}] "signal layers $signal_layers[expr {[llength $high] ? ", above M7: [lrange $high 0 5]" : ""}]"

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers and inverters to the scan inputs
# of the next flop or lockup latch, until it reaches its scan_out port.
proc chain_sinks {net} {
  set found {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $visited} {
      continue
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $cell]
      } elseif {$master eq $::lockup_cell && $pin eq "D"} {
        lappend found [list latch $cell]
      }
    }
  }
  return $found
}

# SPARE CELLS
# Spare flip-flops of a spare list stay out of the scan rules until a chain takes one in. A list
# that can't be read, or that does not match the layout, leaves every flop in.
set spares {}
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  if {[catch {listed_spares $::env(SPARE_LIST)} result]} {
    verdict spare_list 0 $result
  } else {
    set spares $result
    verdict spare_list 1 "[dict size $spares] spares in $::env(SPARE_LIST)"
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    verdict scan_chain 0 "no port $port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set problems {}
  set clock ""
  set last_flop NULL
  set latched 0
  set unclocked 0
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      lappend problems "[llength $sinks] chain loads after [expr {$last_flop eq "NULL" ? $port : [$last_flop getName]}]"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend problems "ends at $object"
      }
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {$object in $chained} {
      lappend problems "loops back at [$object getName]"
      break
    }
    lappend chained $object
    incr length
    set next_clock [clock_source $object]
    if {$next_clock eq "unknown" && !$unclocked} {
      lappend problems "unknown clock at [$object getName]"
      set unclocked 1
    }
    if {$clock ne "" && $next_clock ne $clock} {
      if {!($clock eq "apb_pclk" && $next_clock eq "clk" && $latched)} {
        lappend problems "crosses from $clock to $next_clock at [$object getName] [expr {$latched ? "" : "without a lockup latch"}]"
      }
    } elseif {$latched} {
      lappend problems "lockup latch inside one clock at [$object getName]"
    }
    set latched 0
    set clock $next_clock
    set last_flop $object
    set net [[$object findITerm QN] getNet]
  }
  if {$last_flop ne "NULL" && [regexp {(^|\.)meta(\[[0-9]+\])?(\$|$)} [$last_flop getName]]} {
    lappend problems "ends on a synchronizer's first stage"
  }
  lappend lengths $length
  verdict scan_chain [expr {![llength $problems] && $length > 0}] "chain $chain, $length flops[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
}
set released {}
set spare_flops 0
foreach inst $scan_flops {
  if {[dict exists $spares [$inst getName]] && $inst ni $chained} {
    incr spare_flops
  } else {
    lappend released $inst
  }
}
set scan_flops $released
set unchained [expr {[llength $scan_flops] - [llength $chained]}]
verdict scan_cover [expr {$unchained == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $unchained in no chain[expr {[dict size $spares] ? ", $spare_flops spare flops left out" : ""}]"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict scan_balance [expr {$shortest > 0 && $longest <= (1 + $scan_balance) * $shortest}] \
    "$scan_chain_count chains of $shortest to $longest flops"
}

# VERDICT
if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
