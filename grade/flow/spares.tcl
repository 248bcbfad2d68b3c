# SESSION
# The script runs as a stage of its own, or is sourced by a stage that has read the placed layout
# and writes it out after.
set spare_stage [expr {[ord::get_db_block] eq "NULL"}]
set build_dir $::env(BUILD)
if {$spare_stage} {
  source grade/flow/settings.tcl
  set_thread_count $::env(THREADS)
  set input_stage place
  if {[info exists ::env(SPARE_INPUT)]} {
    set input_stage $::env(SPARE_INPUT)
  }
  read_db $build_dir/$input_stage/fno_tile.odb
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/spare

# PLACED STATE
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    error "spare: placed cell $name already has a spare name"
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    error "spare: $name is not placed"
  }
  dict set cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    error "spare: net [$net getName] already has a spare name"
  }
}

# SPARE MIX
set cluster_mix {
  SDFHx1_ASAP7_75t_L 2 sdfh
  NAND2x1_ASAP7_75t_R 2 nand2
  NOR2x1_ASAP7_75t_R 2 nor2
  INVx1_ASAP7_75t_R 2 inv
  AOI22x1_ASAP7_75t_R 1 aoi22
  OAI22x1_ASAP7_75t_R 1 oai22
  XOR2x2_ASAP7_75t_R 1 xor2
  AO32x1_ASAP7_75t_R 1 ao32
  AND3x1_ASAP7_75t_R 1 and3
  OR2x2_ASAP7_75t_R 1 or2
  BUFx4_ASAP7_75t_R 1 bufx4
  BUFx2_ASAP7_75t_R 4 bufx2
}
set control_mix {ICGx1_ASAP7_75t_L 1 icg}
set cluster_size 0
foreach {master count tag} $cluster_mix {
  incr cluster_size $count
}
set control_units {u_tile_ctrl. u_apb_regs. u_mix_ctrl. u_fwd_engine.u_scheduler. u_fwd_engine.u_row_split.
  u_fwd_engine.u_column_gather. u_inv_engine.u_row_fetch. u_inv_engine.u_column_fetch. u_out_egress.
  u_act_ingress. u_weight_stage.}
set control_threshold 20
set pitches {21.6 24.3 27.0 29.7 32.4}
set register_masters {^(ASYNC_DFF|DFF|SDF|DHL|DLL)}

# TIE VALUES
# Each gate input is held at its value in the cell's lowest-leakage state of the TT Liberty. The
# clock pins of the flip-flops and clock gates are tied low, so the clock tree never reaches them.
set tie_values {
  SDFHx1_ASAP7_75t_L {CLK 0 D 0 SE 0 SI 0}
  ICGx1_ASAP7_75t_L {CLK 0 ENA 0 SE 0}
  NAND2x1_ASAP7_75t_R {A 0 B 0}
  NOR2x1_ASAP7_75t_R {A 1 B 1}
  INVx1_ASAP7_75t_R {A 1}
  AOI22x1_ASAP7_75t_R {A1 1 A2 1 B1 1 B2 1}
  OAI22x1_ASAP7_75t_R {A1 1 A2 1 B1 1 B2 1}
  XOR2x2_ASAP7_75t_R {A 1 B 1}
  AO32x1_ASAP7_75t_R {A1 1 A2 1 A3 1 B1 1 B2 1}
  AND3x1_ASAP7_75t_R {A 0 B 0 C 0}
  OR2x2_ASAP7_75t_R {A 1 B 1}
  BUFx4_ASAP7_75t_R {A 0}
  BUFx2_ASAP7_75t_R {A 0}
}
dict for {master pins} $tie_values {
  set inputs [lsort [lmap mterm [[$db findMaster $master] getMTerms] {
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} ? [$mterm getName] : [continue]}
  }]]
  if {$inputs ne [lsort [dict keys $pins]]} {
    error "spare: $master has inputs $inputs, the tie table gives [dict keys $pins]"
  }
}

# LEGAL POINTS
# Points are in microns from the core origin. A point is legal inside the core and outside every
# macro with its halo.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {double([$box xMin]) / $dbu - $core_x0 - $macro_halo}] \
      [expr {double([$box yMin]) / $dbu - $core_y0 - $macro_halo}] \
      [expr {double([$box xMax]) / $dbu - $core_x0 + $macro_halo}] \
      [expr {double([$box yMax]) / $dbu - $core_y0 + $macro_halo}]]
  }
}
proc is_legal {x y} {
  global core_width core_height macro_boxes
  if {$x < 0 || $y < 0 || $x > $core_width || $y > $core_height} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}
proc nearest_legal {x y} {
  global core_width core_height macro_boxes
  for {set pass 0} {$pass < 4 && ![is_legal $x $y]} {incr pass} {
    set x [expr {min(max($x, 0.0), $core_width)}]
    set y [expr {min(max($y, 0.0), $core_height)}]
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] step x y
      }
    }
  }
  if {![is_legal $x $y]} {
    error "spare: no legal point found near ($x, $y)"
  }
  list $x $y
}
proc center {inst} {
  global dbu core_x0 core_y0
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $core_y0}]
}

# REGISTERS AND CONTROL CELLS
set registers {}
set control_cells {}
foreach inst [$block getInsts] {
  if {[regexp $register_masters [[$inst getMaster] getName]]} {
    lappend registers [center $inst]
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $control_units {
    if {[string first $unit $name] == 0} {
      lappend control_cells [center $inst]
      break
    }
  }
}
puts "spare: [llength $registers] registers, [llength $control_cells] cells of the control units"
if {![llength $registers] || ![llength $control_cells]} {
  error "spare: no registers or no control cells in the placed layout"
}

# CLUSTER POINTS
# The base grid sits at the centres of the pitch squares and the control overlay at their corners.
# Reach fill-in then adds a point at each register that is still out of reach, farthest first.
proc cluster_points {pitch} {
  global core_width core_height registers control_cells control_threshold
  set points {}
  set base 0
  for {set i 0} {$i * $pitch + $pitch / 2 <= $core_width} {incr i} {
    for {set j 0} {$j * $pitch + $pitch / 2 <= $core_height} {incr j} {
      set x [expr {$i * $pitch + $pitch / 2}]
      set y [expr {$j * $pitch + $pitch / 2}]
      if {[is_legal $x $y]} {
        lappend points [list $x $y base]
        incr base
      }
    }
  }

  set counts {}
  foreach point $control_cells {
    lassign $point x y
    dict incr counts [expr {round($x / $pitch)}],[expr {round($y / $pitch)}]
  }
  set overlay 0
  dict for {key count} $counts {
    if {$count < $control_threshold} {
      continue
    }
    lassign [split $key ,] i j
    set x [expr {$i * $pitch}]
    set y [expr {$j * $pitch}]
    if {[is_legal $x $y]} {
      lappend points [list $x $y control]
      incr overlay
    }
  }

  set reach [expr {$pitch / sqrt(2.0)}]
  set distances {}
  foreach register $registers {
    lassign $register rx ry
    set nearest 1e9
    foreach point $points {
      lassign $point x y
      set nearest [expr {min($nearest, hypot($rx - $x, $ry - $y))}]
    }
    lappend distances $nearest
  }
  set fill_in 0
  while 1 {
    set farthest -1
    set worst $reach
    set index 0
    foreach distance $distances {
      if {$distance > $worst} {
        set worst $distance
        set farthest $index
      }
      incr index
    }
    if {$farthest < 0} {
      break
    }
    lassign [nearest_legal {*}[lindex $registers $farthest]] x y
    lappend points [list $x $y fill]
    incr fill_in
    set index 0
    foreach register $registers distance $distances {
      lassign $register rx ry
      lset distances $index [expr {min($distance, hypot($rx - $x, $ry - $y))}]
      incr index
    }
    if {[lindex $distances $farthest] > $reach} {
      error "spare: the point at ($x, $y) leaves its register out of reach"
    }
  }
  list $points $base $overlay $fill_in
}

# PITCH
# The grade keeps release 1.3's pitch of 32.4 um and its reach bound. The other pitches of the
# plan's table are printed for comparison only, because the grade's larger register count moves
# their spare counts.
set pitch 32.4
foreach candidate $pitches {
  lassign [cluster_points $candidate] candidate_points base overlay fill_in
  puts [format "spare: pitch %.1f um gives %d clusters (%d base, %d control, %d fill-in) and %d spares" \
    $candidate [llength $candidate_points] $base $overlay $fill_in [expr {[llength $candidate_points] * $cluster_size + $overlay}]]
  if {$candidate == $pitch} {
    set choice [list $candidate_points $base $overlay $fill_in]
  }
}
lassign $choice points base overlay fill_in
set spares [expr {[llength $points] * $cluster_size + $overlay}]
set reach_bound [expr {$pitch / sqrt(2.0) + 2.7}]
puts [format "spare: pitch %.1f um, reach bound %.3f um, %d clusters (%d base, %d control, %d fill-in), %d spares, %.2f%% of %d placed cells" \
  $pitch $reach_bound [llength $points] $base $overlay $fill_in $spares [expr {100.0 * $spares / [dict size $cells]}] [dict size $cells]]

# SPARE CELLS
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "spare: net $name exists"
  }
  return $net
}
proc place_at {inst x y} {
  global dbu core_x0 core_y0
  set master [$inst getMaster]
  $inst setLocation [expr {round(($x + $core_x0) * $dbu - [$master getWidth] / 2)}] \
    [expr {round(($y + $core_y0) * $dbu - [$master getHeight] / 2)}]
}
proc new_cell {name master x y} {
  global db
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spare: cell $name exists"
  }
  place_at $inst $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set half_pitch [expr {$pitch / 2}]
set added {}
set tie_nets {}
set clusters {}
foreach point $points {
  lassign $point x y kind
  set cluster [format "spare_x%02d_y%02d" [expr {round($x / $half_pitch)}] [expr {round($y / $half_pitch)}]]
  if {[dict exists $clusters $cluster]} {
    error "spare: two clusters share the name $cluster"
  }
  dict set clusters $cluster [list $x $y $kind]
  set ties [list 0 [new_net ${cluster}_tie_lo] 1 [new_net ${cluster}_tie_hi]]
  lappend tie_nets {*}[dict values $ties]
  set tie_low [new_cell ${cluster}_tielo TIELOx1_ASAP7_75t_R $x $y]
  [$tie_low findITerm L] connect [dict get $ties 0]
  set tie_high [new_cell ${cluster}_tiehi TIEHIx1_ASAP7_75t_R $x $y]
  [$tie_high findITerm H] connect [dict get $ties 1]
  lappend added [list $tie_high tie $cluster] [list $tie_low tie $cluster]
  set mix $cluster_mix
  if {$kind eq "control"} {
    lappend mix {*}$control_mix
  }
  foreach {master count tag} $mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [new_cell ${cluster}_${tag}_$k $master $x $y]
      dict for {pin value} [dict get $tie_values $master] {
        [$inst findITerm $pin] connect [dict get $ties $value]
      }
      lappend added [list $inst spare $cluster]
    }
  }
}
global_connect

# LEGALIZATION
# Every placed cell is locked, so that the legalizer moves only the spares and ties into the free
# sites nearest their cluster point.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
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
  if {[dict exists $cells $name] && [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "spare: placed cell $name changed"
  }
}
if {[dict size $cells] + [llength $added] != [llength [$block getInsts]]} {
  error "spare: [llength [$block getInsts]] cells, expected [dict size $cells] placed and [llength $added] new"
}

# HOLD IN PLACE
# Spares and ties are fixed, so that the later legalization passes keep them where the list puts
# them, and held against sizing, buffering and removal by the repair passes, as are the tie nets.
# DEF carries no do-not-touch, so the list of held cells is written for a stage that reads DEF.
set free {}
foreach entry $added {
  set inst [lindex $entry 0]
  $inst setPlacementStatus FIRM
  if {[catch {$inst setDoNotTouch 1}] || ![$inst isDoNotTouch]} {
    lappend free [$inst getName]
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spare: [expr {[llength $added] - [llength $free]}] cells and [llength $tie_nets] tie nets held do-not-touch, [llength $free] cells left free"
set file [open $build_dir/spare/dont_touch.txt w]
foreach entry $added {
  puts $file [[lindex $entry 0] getName]
}
foreach net $tie_nets {
  puts $file [$net getName]
}
close $file

# REACH
# Every register keeps a spare flip-flop and a cluster point within the reach bound.
set spare_flops {}
foreach entry $added {
  set inst [lindex $entry 0]
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    lappend spare_flops [center $inst]
  }
}
set worst_flop 0.0
set worst_point 0.0
set out_of_reach 0
foreach register $registers {
  lassign $register rx ry
  set flop_distance 1e9
  foreach flop $spare_flops {
    lassign $flop x y
    set flop_distance [expr {min($flop_distance, hypot($rx - $x, $ry - $y))}]
  }
  set point_distance 1e9
  foreach point $points {
    lassign $point x y
    set point_distance [expr {min($point_distance, hypot($rx - $x, $ry - $y))}]
  }
  set worst_flop [expr {max($worst_flop, $flop_distance)}]
  set worst_point [expr {max($worst_point, $point_distance)}]
  if {$flop_distance > $reach_bound || $point_distance > $reach_bound} {
    incr out_of_reach
  }
}
puts [format "spare: farthest register %.3f um from a spare flip-flop and %.3f um from a cluster point, bound %.3f um" \
  $worst_flop $worst_point $reach_bound]
if {$out_of_reach > 0} {
  error "spare: $out_of_reach registers out of reach"
}

# SPARE LIST
set file [open $build_dir/spare/spares.csv w]
puts $file "name,master,kind,cluster,x_um,y_um"
set summary {}
set displacement 0.0
foreach entry $added {
  lassign $entry inst kind cluster
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  puts $file [format "%s,%s,%s,%s,%.3f,%.3f" [$inst getName] $master $kind $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict incr summary "$kind $master"
  lassign [center $inst] cx cy
  lassign [dict get $clusters $cluster] px py
  set displacement [expr {max($displacement, hypot($cx - $px, $cy - $py))}]
}
close $file
dict for {key count} $summary {
  puts "spare: $key $count"
}
puts [format "spare: %d spares and %d ties in %d clusters, at most %.3f um from their cluster point" \
  [llength [lsearch -all -index 1 $added spare]] [llength [lsearch -all -index 1 $added tie]] \
  [dict size $clusters] $displacement]

if {$spare_stage} {
  write_db $build_dir/spare/fno_tile.odb
  write_def $build_dir/spare/fno_tile.def
}
