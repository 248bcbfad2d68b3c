set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLANTED FAULTS
# One for each of six rules of the floorplan check, which must fail on every one of them.

# mirrored macro: the lane side of the mode buffer turned to face its neighbour
set macro [$block findInst u_mode_buffer.u_sram_b0_m1.u_macro]
set box [$macro getBBox]
set corner [list [$box xMin] [$box yMin]]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$corner
$macro setPlacementStatus FIRM

# two stream pins swapped
proc pin_shape {port} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc set_pin_shape {bpin layer x0 y0 x1 y1} {
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
}
set first [pin_shape "act_tdata\[0\]"]
set second [pin_shape "act_tdata\[1\]"]
set_pin_shape [lindex $first 0] [lindex $first 1] {*}[lrange $second 2 end]
set_pin_shape [lindex $second 0] [lindex $second 1] {*}[lrange $first 2 end]

# west pin moved to the north edge
lassign [pin_shape busy] busy_pin busy_layer x0 y0 x1 y1
set die [$block getDieArea]
set x [expr {[$die xMax] / 2}]
set_pin_shape $busy_pin [[[ord::get_db] getTech] findLayer M5] $x [expr {[$die yMax] - 48}] [expr {$x + 24}] [$die yMax]

# stream pin three M5 tracks east of its row in the pin table, still in order
lassign [pin_shape "act_tdata\[40\]"] moved_pin moved_layer x0 y0 x1 y1
set_pin_shape $moved_pin $moved_layer [expr {$x0 + 3 * 48}] $y0 [expr {$x1 + 3 * 48}] $y1

# cell inside a macro's halo
set target [[$block findInst u_mixed_buffer.u_sram_b1_m0.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[string match u_out_egress.* [$inst getName]]} {
    $inst setLocation [expr {[$target xMin] - $dbu}] [expr {[$target yMin] + 10 * $dbu}]
    break
  }
}

# chain 3 cut after its scan input, behind the port buffer
set nets [list [[$block findBTerm "scan_in\[3\]"] getNet]]
set cut 0
while {[llength $nets] && !$cut} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      $iterm disconnect
      set cut 1
    } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {!$cut} {
  error "make_bad_floorplan: no scan input behind scan_in\[3\]"
}

write_def $::env(BAD_DEF)
