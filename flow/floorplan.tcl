source flow/settings.tcl
source flow/libraries.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)

read_verilog $build_dir/synth/fno_tile.v
link_design fno_tile
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA BY STRIP
# The die is cut into strips from west to east along the data flow. Units that have no strip of
# their own (resets, control, the top's port gates) stay with the APB pins in the west strip.
set strip_units {
  west {u_act_ingress u_fwd_engine u_apb_regs u_tile_ctrl u_core_reset_sync u_apb_reset_sync}
  centre {u_mode_buffer u_weight_stage u_mix_ctrl gen_lane}
  east {u_mixed_buffer u_inv_engine u_out_egress}
}
set strip_area {west 0.0 centre 0.0 east 0.0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regsub {[.\[].*$} [$inst getName] {} unit
  set strip west
  dict for {name units} $strip_units {
    if {$unit in $units} {
      set strip $name
    }
  }
  dict set strip_area $strip [expr {[dict get $strip_area $strip] + $area}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# DIE AND CORE
# The core holds cells and macros at the target utilization, and the die keeps the 1.4:1 outline
# with its long side south. With the core margin g on every side, width w and height h of the
# core solve w h = A and w + 2g = 1.4 (h + 2g), a quadratic in h.
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set gap_term [expr {2.0 * ($die_aspect - 1.0) * $core_margin}]
set height [expr {(-$gap_term + sqrt($gap_term ** 2 + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
set rows [expr {round($height / $row_height)}]
set sites [expr {round($core_target / ($rows * $row_height) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]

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

# STRIP WIDTHS
# The two 2x2 blocks of 256x256 macros have a fixed width. The rest of the core width is shared
# so that each strip's free area, after its own macros, is in proportion to its cells. A strip is
# never narrower than its macros and the free channel in front of their pins.
set big [find_macro u_mode_buffer.u_sram_b0_m0.u_macro fakeram7_256x256]
lassign [macro_size $big] big_width big_height
set small [find_macro u_fwd_engine.u_rowbin_b0.u_macro fakeram7_256x32]
lassign [macro_size $small] small_width small_height
set weight [find_macro u_weight_stage.u_sram_b0_m0.u_macro fakeram7_128x64]
lassign [macro_size $weight] weight_width weight_height
# A column of macros moves by up to a gcell and a site to put its pin edge on the global routing
# grid (see MACRO PLACEMENT), and two columns side by side keep the macro gap between them.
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
  dict set strip_width $strip [expr {round([dict get $strip_width $strip] / $site_width) * $site_width}]
}
set west_x1 [expr {$core_x0 + [dict get $strip_width west]}]
set mode_x1 [expr {$west_x1 + $block_width}]
set centre_x1 [expr {$mode_x1 + [dict get $strip_width centre]}]
set mixed_x1 [expr {$centre_x1 + $block_width}]
puts [format "floorplan: strips west %.2f, centre %.2f, east %.2f um wide" \
  [dict get $strip_width west] [dict get $strip_width centre] [expr {$core_x1 - $mixed_x1}]]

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

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "floorplan: macro [$inst getName] was not placed"
    }
    $inst setPlacementStatus FIRM
  }
}

# SOUTH PINS
# Streams leave by the south edge in the stream router's order. Each stream is spread under the
# strip of the unit that serves it, tdata from bit 0, then tlast, tvalid and tready.
proc stream_pins {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "${name}_tdata\[$bit\]"
  }
  lappend pins ${name}_tlast ${name}_tvalid ${name}_tready
}
proc spread_pins {pins layer edge low high} {
  set step [expr {($high - $low) / [llength $pins]}]
  set position [expr {$low + $step / 2.0}]
  foreach pin $pins {
    if {$edge eq "south"} {
      set location [list $position 0]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
set east_mid [expr {($mixed_x1 + $core_x1) / 2.0}]
spread_pins [stream_pins act 64] $south_pin_layer south $core_x0 $west_x1
spread_pins [stream_pins wgt 256] $south_pin_layer south $mode_x1 $centre_x1
spread_pins [stream_pins res 64] $south_pin_layer south $mixed_x1 $east_mid
spread_pins [stream_pins out 64] $south_pin_layer south $east_mid $core_x1

# WEST PINS
# APB, status, clocks, resets and test pins share the west edge below the row-bin macros, from
# south to north. Each chain's scan_in and scan_out stand together, chain 0 southmost, as the
# chains are cut in bands from south to north.
set west_pins {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend west_pins "apb_paddr\[$bit\]"
}
lappend west_pins apb_psel apb_penable apb_pwrite
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west_pins "apb_pwdata\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend west_pins "apb_pstrb\[$bit\]"
}
lappend west_pins apb_pready
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west_pins "apb_prdata\[$bit\]"
}
lappend west_pins apb_pslverr apb_pclk apb_presetn busy rst_n clk scan_en test_mode
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set rowbin_y0 [[[find_macro u_fwd_engine.u_rowbin_b1.u_macro fakeram7_256x32] getBBox] yMin]
set west_top [expr {double($rowbin_y0) / $dbu - $macro_halo}]
spread_pins $west_pins $west_pin_layer west $core_y0 $west_top

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pdn.tcl

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/fno_tile.odb
write_def $build_dir/floorplan/fno_tile.def
