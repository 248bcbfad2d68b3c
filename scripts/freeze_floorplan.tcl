source flow/settings.tcl
set floorplan_def $::env(FLOORPLAN_DEF)
set outline_file flow/outline.tcl
set pin_file flow/pins.csv

# LIBRARY
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}

# FLOORPLAN
read_def $floorplan_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# DIE AND CORE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# AREA BY STRIP
# The die is cut into strips from west to east along the data flow. Units that have no strip of
# their own (resets, control, the top's port gates) stay with the APB pins in the west strip.
# Taps are left out, so the areas are those of the synthesized netlist.
# The lanes stand in the centre, but their cells are counted with the west strip. When the outline
# was frozen, their escaped names (gen_lane\[0\]) matched no unit and fell to the west strip, and
# the frozen strips keep that count.
set strip_units {
  west {u_act_ingress u_fwd_engine u_apb_regs u_tile_ctrl u_core_reset_sync u_apb_reset_sync gen_lane}
  centre {u_mode_buffer u_weight_stage u_mix_ctrl}
  east {u_mixed_buffer u_inv_engine u_out_egress}
}
set strip_area {west 0.0 centre 0.0 east 0.0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regsub {[.\\[].*$} [$inst getName] {} unit
  set strip west
  dict for {name units} $strip_units {
    if {$unit in $units} {
      set strip $name
    }
  }
  dict set strip_area $strip [expr {[dict get $strip_area $strip] + $area}]
}
puts [format "freeze: cells %.1f um2 (west %.1f, centre %.1f, east %.1f), macros %.1f um2, %.1f%% of the core" \
  $cell_area [dict get $strip_area west] [dict get $strip_area centre] [dict get $strip_area east] $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# STRIP WIDTHS
# The two 2x2 blocks of 256x256 macros have a fixed width. The rest of the core width is shared
# so that each strip's free area, after its own macros, is in proportion to its cells. A strip is
# never narrower than its macros and the free channel in front of their pins.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}
lassign [master_size fakeram7_256x256] big_width big_height
lassign [master_size fakeram7_256x32] small_width small_height
lassign [master_size fakeram7_128x64] weight_width weight_height
# A column of macros moves by up to a gcell and a site to put its pin edge on the global routing
# grid, and two columns side by side keep the macro gap between them.
set column_slack [expr {$gcell_size + $site_width}]
set block_width [expr {2 * $big_width + $macro_gap + 2 * $column_slack}]
set strip_macro [dict create \
  west [expr {2 * $small_width * $small_height}] \
  centre [expr {4 * $weight_width * $weight_height}] \
  east [expr {2 * $small_width * $small_height}]]
set strip_least [dict create \
  west [expr {$small_width + $column_slack + $macro_pin_channel + 2 * $site_width}] \
  centre [expr {2 * $weight_width + $macro_gap + 2 * $column_slack + 2 * $macro_pin_channel + 4 * $site_width}] \
  east [expr {$small_width + $column_slack + $macro_pin_channel + 2 * $site_width}]]
set strip_total [expr {$core_width - 2 * $block_width}]
set open_strips {west centre east}
set open_total $strip_total
while {[llength $open_strips]} {
  set macros 0.0
  set cells 0.0
  foreach strip $open_strips {
    set macros [expr {$macros + [dict get $strip_macro $strip]}]
    set cells [expr {$cells + [dict get $strip_area $strip]}]
  }
  set free_total [expr {$open_total * $core_height - $macros}]
  set narrow {}
  foreach strip $open_strips {
    set free [expr {$free_total * [dict get $strip_area $strip] / max($cells, 1.0)}]
    dict set strip_width $strip [expr {($free + [dict get $strip_macro $strip]) / $core_height}]
    if {[dict get $strip_width $strip] < [dict get $strip_least $strip]} {
      lappend narrow $strip
    }
  }
  if {![llength $narrow]} {
    break
  }
  foreach strip $narrow {
    dict set strip_width $strip [dict get $strip_least $strip]
    set open_total [expr {$open_total - [dict get $strip_least $strip]}]
    set open_strips [lsearch -all -inline -not -exact $open_strips $strip]
  }
}
foreach strip {west centre east} {
  puts [format "freeze: %s strip %.4f um before rounding, %.4f sites" $strip [dict get $strip_width $strip] \
    [expr {[dict get $strip_width $strip] / $site_width}]]
  dict set strip_width $strip [expr {round([dict get $strip_width $strip] / $site_width) * $site_width}]
}
set west_x1 [expr {$core_x0 + [dict get $strip_width west]}]
set mode_x1 [expr {$west_x1 + $block_width}]
set centre_x1 [expr {$mode_x1 + [dict get $strip_width centre]}]
set mixed_x1 [expr {$centre_x1 + $block_width}]

# OUTLINE
set out [open $outline_file w]
puts $out "# Generated by scripts/freeze_floorplan.tcl from the floorplan DEF of the frozen netlist."
puts $out "# Run that script again rather than editing these values."
puts $out ""
puts $out "# DIE AND CORE"
puts $out [format "set die_box {%.3f %.3f %.3f %.3f}" {*}$die_box]
puts $out [format "set core_box {%.3f %.3f %.3f %.3f}" {*}$core_box]
puts $out ""
puts $out "# STRIP EDGES"
puts $out [format "set west_x1 %.3f ;# west strip, east edge" $west_x1]
puts $out [format "set mode_x1 %.3f ;# mode buffer block, east edge" $mode_x1]
puts $out [format "set centre_x1 %.3f ;# centre strip, east edge" $centre_x1]
puts $out [format "set mixed_x1 %.3f ;# mixed buffer block, east edge" $mixed_x1]
close $out

# PIN TABLE
# One row for each signal port, south edge from west to east and then west edge from south to
# north, which is the order in which the ports were spread.
proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
set rows {south {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "freeze: [$bterm getName] has not exactly one pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [pin_edge $box]
  if {$edge ni {south west}} {
    error "freeze: [$bterm getName] is on neither the south nor the west edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict lappend rows $edge [list [$bterm getName] $edge [[$box getTechLayer] getName] [microns $x] [microns $y]]
}
set out [open $pin_file w]
puts $out "port,edge,layer,x,y"
set count 0
foreach {edge index} {south 3 west 4} {
  foreach row [lsort -real -index $index [dict get $rows $edge]] {
    puts $out [format "%s,%s,%s,%.3f,%.3f" {*}$row]
    incr count
  }
}
close $out

puts [format "freeze: die %.3f x %.3f um, strips west %.3f, centre %.3f, east %.3f um wide" \
  [lindex $die_box 2] [lindex $die_box 3] [dict get $strip_width west] [dict get $strip_width centre] \
  [expr {$core_x1 - $mixed_x1}]]
puts "freeze: $count pins written to $pin_file, outline to $outline_file"
