source flow/settings.tcl
source flow/outline.tcl
source flow/libraries.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)

read_verilog $build_dir/synth/fno_tile.v
link_design fno_tile
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE AND CORE
# The outline, the strip edges and the pins are frozen in flow/outline.tcl and flow/pins.csv, and
# no longer follow the netlist's cell area.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * $utilization}]]
set row_height 0.27
set site_width 0.054
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]
# The die is cut into strips from west to east along the data flow: the west strip, the mode
# buffer's 2x2 block, the centre strip, the mixed buffer's block and the east strip.
puts [format "floorplan: strips west %.2f, centre %.2f, east %.2f um wide" \
  [expr {$west_x1 - $core_x0}] [expr {$centre_x1 - $mode_x1}] [expr {$core_x1 - $mixed_x1}]]

# MACRO QUERY
proc find_macro {path master} {
  set inst [[ord::get_db_block] findInst $path]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "floorplan: no $master at $path"
  }
  return $inst
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# MACRO SIZES
set big [find_macro u_mode_buffer.u_sram_b0_m0.u_macro fakeram7_256x256]
set big_width [lindex [macro_size $big] 0]
set small [find_macro u_fwd_engine.u_rowbin_b0.u_macro fakeram7_256x32]
set small_width [lindex [macro_size $small] 0]
set weight [find_macro u_weight_stage.u_sram_b0_m0.u_macro fakeram7_128x64]
set weight_width [lindex [macro_size $weight] 0]
# A column of macros moves by up to a gcell and a site to put its pin edge on the global routing
# grid (see MACRO PLACEMENT).
set column_slack [expr {$gcell_size + $site_width}]

# MACRO PLACEMENT
# Every macro sits flush with the north edge of the core, so the south band stays whole for the
# stream logic. Pins are on the macro's west edge in R0 and on its east edge in MY. In a 2x2 block
# the two columns stand back to back, each facing the logic that uses it.
proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}
# A macro's M4 pins lie on the M4 tracks (0.048 um pitch) only if its y is a multiple of 2.16 um
# from the core's edge, eight rows, which is also on the row grid. Columns go down from the north
# edge on that grid.
set macro_y_step [expr {8 * $row_height}]
proc place_column {paths master x orient {gap ""}} {
  global core_y0 core_y1 macro_y_step macro_gap dbu
  if {$gap eq ""} {
    set gap $macro_gap
  }
  set top [expr {$core_y1 + $gap}]
  foreach path $paths {
    set inst [find_macro $path $master]
    lassign [macro_size $inst] width height
    set y [snap [expr {$top - $gap - $height}] $core_y0 $macro_y_step]
    place_macro -macro_name $path -location [list $x $y] -orientation $orient -exact
    set top $y
  }
}
# The global router takes a gcell that a macro's outline enters as closed on M2 and M4, the
# horizontal layers that reach the pins. Each macro's pin edge therefore stands just inside a gcell
# of its own, up to one site past a gcell line, and the gcell in front of the pins stays whole.
# Where the outline cut into that gcell, the pin face went over its capacity on global routes.
proc pin_edge_on_gcell {x width orient direction} {
  global gcell_size site_width
  for {set step 0} {$step <= ceil($gcell_size / $site_width)} {incr step} {
    set trial [expr {$x + $direction * $step * $site_width}]
    if {$orient eq "R0"} {
      set inside [expr {$trial - floor($trial / $gcell_size + 1e-9) * $gcell_size}]
    } else {
      set edge [expr {$trial + $width}]
      set inside [expr {ceil($edge / $gcell_size - 1e-9) * $gcell_size - $edge}]
    }
    if {$inside < $site_width - 1e-6} {
      return $trial
    }
  }
  error "floorplan: no place on the gcell grid for a macro near x $x"
}
# The mode block stands against the east side of its room and the mixed block against the west
# side of its own, so that the pin channels on both sides of the centre strip keep their width.
set x_small_west [pin_edge_on_gcell $core_x0 $small_width MY 1]
set x_small_east [pin_edge_on_gcell [snap [expr {$core_x1 - $small_width}] $core_x0 $site_width] $small_width R0 -1]
set x_mode_east [pin_edge_on_gcell [snap [expr {$mode_x1 - $big_width}] $core_x0 $site_width] $big_width MY -1]
set x_mode [pin_edge_on_gcell [snap [expr {$x_mode_east - $macro_gap - $big_width}] $core_x0 $site_width] $big_width R0 -1]
set centre_mid [expr {($mode_x1 + $centre_x1) / 2.0}]
set weight_start [expr {$centre_mid - $weight_width - $macro_gap / 2.0 - $column_slack}]
set x_weight [pin_edge_on_gcell [snap_up $weight_start $core_x0 $site_width] $weight_width R0 1]
set x_weight_east [pin_edge_on_gcell [snap_up [expr {$x_weight + $weight_width + $macro_gap}] $core_x0 $site_width] $weight_width MY 1]
set x_mixed [pin_edge_on_gcell [snap_up $centre_x1 $core_x0 $site_width] $big_width R0 1]
set x_mixed_east [pin_edge_on_gcell [snap_up [expr {$x_mixed + $big_width + $macro_gap}] $core_x0 $site_width] $big_width MY 1]

# forward row bins on the west edge, facing the forward engine
place_column {u_fwd_engine.u_rowbin_b0.u_macro u_fwd_engine.u_rowbin_b1.u_macro} fakeram7_256x32 $x_small_west MY
# mode buffer: writer side west, gather side east
place_column {u_mode_buffer.u_sram_b0_m0.u_macro u_mode_buffer.u_sram_b1_m0.u_macro} fakeram7_256x256 $x_mode R0 $block_channel
place_column {u_mode_buffer.u_sram_b0_m1.u_macro u_mode_buffer.u_sram_b1_m1.u_macro} fakeram7_256x256 $x_mode_east MY $block_channel
# weight staging: lanes 0 to 3 west, lanes 4 to 7 east
place_column {u_weight_stage.u_sram_b0_m0.u_macro u_weight_stage.u_sram_b1_m0.u_macro} fakeram7_128x64 $x_weight R0
place_column {u_weight_stage.u_sram_b0_m1.u_macro u_weight_stage.u_sram_b1_m1.u_macro} fakeram7_128x64 $x_weight_east MY
# mixed buffer: lane side west, inverse engine side east
place_column {u_mixed_buffer.u_sram_b0_m0.u_macro u_mixed_buffer.u_sram_b1_m0.u_macro} fakeram7_256x256 $x_mixed R0 $block_channel
place_column {u_mixed_buffer.u_sram_b0_m1.u_macro u_mixed_buffer.u_sram_b1_m1.u_macro} fakeram7_256x256 $x_mixed_east MY $block_channel
# inverse corner turn on the east edge, facing the inverse engine
place_column {u_inv_engine.u_turn_b0.u_macro u_inv_engine.u_turn_b1.u_macro} fakeram7_256x32 $x_small_east R0

# MACRO FIT
# Every macro must lie in the core, keep the macro gap to the others and see no other macro in the
# pin channel in front of its pins. A strip that has become too narrow for its macros fails here.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "floorplan: macro [$inst getName] was not placed"
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict set macros [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set core [$block getCoreArea]
set gap [expr {round($macro_gap * $dbu)}]
set depth [expr {round($macro_pin_channel * $dbu)}]
dict for {name macro} $macros {
  lassign $macro x0 y0 x1 y1 orient
  if {$orient eq "R0"} {
    set front [list [expr {$x0 - $depth}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $depth}] $y1]
  }
  foreach box [list [lrange $macro 0 3] $front] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < [$core xMin] || $by0 < [$core yMin] || $bx1 > [$core xMax] || $by1 > [$core yMax]} {
      error "floorplan: $name or its pin channel reaches out of the core"
    }
  }
  set near [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
  dict for {other box} $macros {
    if {$other ne $name && ([overlaps $near [lrange $box 0 3]] || [overlaps $front [lrange $box 0 3]])} {
      error "floorplan: $other stands within the macro gap or the pin channel of $name"
    }
  }
}

# PINS
# Every signal port is placed at its row of the pin table, because the stream router abuts the
# same pins in all 16 tiles. The table was written from the frozen floorplan, with the streams
# spread under their strips in the router's order and the west pins below the row-bin macros.
set pin_table flow/pins.csv
set table [open $pin_table]
if {[gets $table] ne "port,edge,layer,x,y"} {
  error "floorplan: $pin_table does not start with the header port,edge,layer,x,y"
}
set pins {}
while {[gets $table line] >= 0} {
  lassign [split $line ,] port edge layer x y
  dict set pins $port [list $edge $layer $x $y]
}
close $table
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set unlisted {}
foreach port $ports {
  if {![dict exists $pins $port]} {
    lappend unlisted $port
  }
}
set unknown {}
foreach port [dict keys $pins] {
  if {$port ni $ports} {
    lappend unknown $port
  }
}
if {[llength $unlisted] || [llength $unknown]} {
  error "floorplan: ports without a row in $pin_table: $unlisted; rows without a port: $unknown"
}
set edge_layers [dict create south $south_pin_layer west $west_pin_layer]
dict for {port pin} $pins {
  lassign $pin edge layer x y
  if {![dict exists $edge_layers $edge] || [dict get $edge_layers $edge] ne $layer} {
    error "floorplan: $port is on $edge $layer, which flow/settings.tcl does not give"
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y]
}

# The pin placer takes a position as it is given. Each pin must still touch its edge of the die
# and stand on a track of its layer, so that the router can reach it.
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set tracks {}
foreach {edge layer axis} [list south $south_pin_layer X west $west_pin_layer Y] {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  foreach position [$grid getGrid$axis] {
    dict set tracks $edge $position 1
  }
}
set misplaced {}
dict for {port pin} $pins {
  lassign $pin edge layer x y
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  if {$edge eq "south"} {
    set ok [expr {[$box yMin] == [$die yMin] && [dict exists $tracks south [expr {round($x * $dbu)}]]}]
  } else {
    set ok [expr {[$box xMin] == [$die xMin] && [dict exists $tracks west [expr {round($y * $dbu)}]]}]
  }
  if {!$ok} {
    lappend misplaced $port
  }
}
if {[llength $misplaced]} {
  error "floorplan: pins off their edge or off the tracks: [lrange $misplaced 0 9]"
}
puts "floorplan: [dict size $pins] pins placed from $pin_table"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ROOM FOR THE CELLS
# Scan flops, port buffers and repair made the cells 15% larger by the end of placement in run
# 009, and global placement fills the free rows to at most the placement density. A netlist whose
# cells, grown by as much, would fill them further no longer fits the frozen core.
set placement_growth 1.15
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    set free_area [expr {$free_area - double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization_limit [expr {($macro_area + $place_density * $free_area / $placement_growth) / $core_area}]
puts [format "floorplan: %.0f um2 of free rows, starting utilization at most %.1f%%" $free_area [expr {100 * $utilization_limit}]]
if {$utilization > $utilization_limit} {
  error [format "floorplan: starting utilization %.1f%% is over the %.1f%% that the frozen core holds" \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# POWER GRID
source flow/pdn.tcl

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/fno_tile.odb
write_def $build_dir/floorplan/fno_tile.def
