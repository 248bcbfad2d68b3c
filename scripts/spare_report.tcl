source scripts/spare_list.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set script_file [info script]

# WIRE DELAY
# A second session of this script times a BUFx2 driving an INVx1 at the slow corner, once without
# a wire and once with the two pins the given length apart, with the wire estimated from placement
# with the platform's signal wire values. The main session starts it and reads its last line.
if {[info exists ::env(SPARE_WIRE_UM)]} {
  set length $::env(SPARE_WIRE_UM)
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  set netlist $::env(SPARE_WIRE_NETLIST)
  set file [open $netlist w]
  puts $file "module spare_wire (input source, output sink);"
  puts $file "  wire route;"
  puts $file "  BUFx2_ASAP7_75t_R u_driver (.A(source), .Y(route));"
  puts $file "  INVx1_ASAP7_75t_R u_load (.A(route), .Y(sink));"
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design spare_wire
  file delete $netlist
  create_clock -name virtual -period 1000
  set_input_delay 0 -clock virtual [get_ports source]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports source]

  # Arrivals at the four pins, for each transition at the driver's input. The load inverts it.
  proc arrivals {} {
    find_timing_paths -unconstrained -group_path_count 1
    set times {}
    foreach {edge inverted} {rise fall fall rise} {
      dict set times $edge [list [get_property [get_pins u_driver/A] arrival_max_$edge] \
        [get_property [get_pins u_driver/Y] arrival_max_$edge] [get_property [get_pins u_load/A] arrival_max_$edge] \
        [get_property [get_pins u_load/Y] arrival_max_$inverted]]
    }
    return $times
  }
  set bare [arrivals]

  # The driver stands at the origin, so the source port's own wire has no length. The load is
  # placed so that the two pins are the given length apart.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [$block findInst u_driver]
  set load [$block findInst u_load]
  foreach inst [list $driver $load] {
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
  }
  lassign [[$driver findITerm Y] getAvgXY] -> driver_x driver_y
  lassign [[$load findITerm A] getAvgXY] -> load_x load_y
  set offset [expr {round($length * $dbu) - abs($load_y - $driver_y) + $driver_x - $load_x}]
  $load setLocation $offset 0
  lassign [[$load findITerm A] getAvgXY] -> load_x load_y
  set span [expr {double(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu}]
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wired [arrivals]

  # The transition that the wire slows most is reported, split into the driver's, the wire's and
  # the load's part.
  set added {}
  foreach edge {rise fall} {
    lassign [dict get $bare $edge] bare_a bare_y bare_load_a bare_load_y
    lassign [dict get $wired $edge] wired_a wired_y wired_load_a wired_load_y
    set parts [list [expr {($wired_y - $wired_a) - ($bare_y - $bare_a)}] \
      [expr {($wired_load_a - $wired_y) - ($bare_load_a - $bare_y)}] \
      [expr {($wired_load_y - $wired_load_a) - ($bare_load_y - $bare_load_a)}]]
    lappend added [list [tcl::mathop::+ {*}$parts] $edge {*}$parts]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $added] 0] total edge driver wire load
  puts [format "wire delay: %.2f um adds %.1f ps at SS (%s at the driver input): driver %+.1f ps, wire %+.1f ps, load %+.1f ps" \
    $span $total $edge $driver $wire $load]
  exit
}

set layout $::env(LAYOUT)
set report_file $::env(REPORT)
set failures {}
proc fail {rule detail} {
  global failures
  puts "FAIL $rule: $detail"
  lappend failures $rule
}

# REACH BOUND
# The pitch must be one of the spare plan's, and the bound follows from it.
set pitch ""
if {[info exists ::env(SPARE_PITCH)]} {
  set pitch $::env(SPARE_PITCH)
}
if {![string is double -strict $pitch] || [lsearch -exact -real {21.6 24.3 27.0 29.7 32.4} $pitch] < 0} {
  fail pitch "SPARE_PITCH is '$pitch', not one of 21.6, 24.3, 27.0, 29.7 and 32.4 um"
  set bound ""
} else {
  set bound [expr {$pitch / sqrt(2.0) + 2.7}]
}

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SPARE LIST
# Every row must name a cell of the layout with its master and corner, and every cell named
# spare_ must be listed.
set list_file ""
if {[info exists ::env(SPARE_LIST)]} {
  set list_file $::env(SPARE_LIST)
}
set rows {}
if {$list_file eq ""} {
  fail spare_list "no spare list given"
} elseif {[catch {read_spare_list $list_file} rows]} {
  fail spare_list $rows
  set rows {}
}
set missing {}
set changed {}
set moved {}
set spares {}
dict for {name row} $rows {
  lassign $row master kind cluster x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set location [$inst getLocation]
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed "$name is [[$inst getMaster] getName], listed $master"
  } elseif {abs([lindex $location 0] - $x * $dbu) > 1 || abs([lindex $location 1] - $y * $dbu) > 1} {
    lappend moved [format "%s at %.3f %.3f, listed %.3f %.3f" $name \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $x $y]
  } elseif {$kind eq "spare"} {
    dict set spares $name [list $inst $master $cluster]
  }
}
if {[llength $missing]} {
  fail list_layout "[llength $missing] listed cells are not in the layout: [lrange $missing 0 3]"
}
if {[llength $changed]} {
  fail list_layout "[llength $changed] listed cells have another master: [join [lrange $changed 0 3] {; }]"
}
if {[llength $moved]} {
  fail list_layout "[llength $moved] listed cells stand elsewhere: [join [lrange $moved 0 3] {; }]"
}
set unlisted {}
set named 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr named
    if {![dict exists $rows [$inst getName]]} {
      lappend unlisted [$inst getName]
    }
  }
}
if {[llength $unlisted]} {
  fail list_layout "[llength $unlisted] spare cells of the layout are not listed: [lrange $unlisted 0 3]"
}
if {$named == 0} {
  fail layout "no spare cell in $layout"
}

# CLUSTERS
# A cluster is full when it holds every base type, and its point is the mean of its spares' centres.
set types {}
set clusters {}
set flop_points {}
dict for {name entry} $spares {
  lassign $entry inst master cluster
  dict incr types $master
  dict lappend clusters $cluster $inst
  if {$master eq $spare_flop_master} {
    lappend flop_points [centre $inst]
  }
}
set cluster_points {}
set full_count 0
dict for {cluster insts} $clusters {
  set masters [lmap inst $insts {[$inst getMaster] getName}]
  set full 1
  foreach master $spare_base_masters {
    if {$master ni $masters} {
      set full 0
    }
  }
  if {!$full} {
    continue
  }
  incr full_count
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  lappend cluster_points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# UNITS
# The units of the layout picture. Registers outside them belong to the top.
set units {
  act_ingress {^u_act_ingress\.}
  fwd_engine {^u_fwd_engine\.}
  mode_buffer {^u_mode_buffer\.}
  weight_stage {^u_weight_stage\.}
  mix_ctrl {^u_mix_ctrl\.}
  {mix_lane 0 to 7} {^gen_lane\[[0-9]+\]\.}
  mixed_buffer {^u_mixed_buffer\.}
  inv_engine {^u_inv_engine\.}
  out_egress {^u_out_egress\.}
  {apb_regs, tile_ctrl} {^u_(apb_regs|tile_ctrl|core_reset_sync|apb_reset_sync|apb_clock_select)\.}
}

# REACH
# Each released flip-flop and latch is measured from its centre to the nearest spare flip-flop's
# centre and to the nearest full cluster's point.
proc nearest {x y points} {
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  expr {$best eq "" ? "" : sqrt($best)}
}

set reach {}
foreach unit [concat [dict keys $units] top] {
  dict set reach $unit {registers 0 flop {} flop_register {} cluster {} cluster_register {}}
}
set beyond {flop {} cluster {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $register_masters [[$inst getMaster] getName]] || [dict exists $spares $name]} {
    continue
  }
  set unit top
  dict for {label pattern} $units {
    if {[regexp $pattern [string map {\\ {}} $name]]} {
      set unit $label
      break
    }
  }
  lassign [centre $inst] x y
  set entry [dict get $reach $unit]
  dict incr entry registers
  foreach {kind points} [list flop $flop_points cluster $cluster_points] {
    set distance [nearest $x $y $points]
    if {$distance eq ""} {
      continue
    }
    if {[dict get $entry $kind] eq "" || $distance > [dict get $entry $kind]} {
      dict set entry $kind $distance
      dict set entry ${kind}_register $name
    }
    if {$bound ne "" && $distance > $bound} {
      dict lappend beyond $kind [list $distance $name $unit]
    }
  }
  dict set reach $unit $entry
}

set worst {flop {} cluster {}}
set register_count 0
dict for {unit entry} $reach {
  incr register_count [dict get $entry registers]
  foreach kind {flop cluster} {
    set distance [dict get $entry $kind]
    if {$distance ne "" && ([dict get $worst $kind] eq "" || $distance > [lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $distance [dict get $entry ${kind}_register] $unit]
    }
  }
}
if {$register_count == 0} {
  fail registers "no flip-flop or latch in $layout"
}
foreach {kind target points} [list flop "spare flip-flop" $flop_points cluster "full cluster" $cluster_points] {
  if {![llength $points]} {
    fail reach "no $target in the layout"
  } elseif {[llength [dict get $beyond $kind]]} {
    lassign [lindex [lsort -real -decreasing -index 0 [dict get $beyond $kind]] 0] distance name unit
    fail reach [format "%d registers farther than %.2f um from a %s, worst %.2f um at %s (%s)" \
      [llength [dict get $beyond $kind]] $bound $target $distance $name $unit]
  }
}

# WIRE DELAY
# A route between two points R apart takes up to sqrt(2) R of wire.
set wire_summary ""
if {$bound ne ""} {
  set wire_log [file rootname $report_file]_wire.log
  set ::env(SPARE_WIRE_UM) [format %.3f [expr {sqrt(2.0) * $bound}]]
  set ::env(SPARE_WIRE_NETLIST) [file rootname $report_file]_wire.v
  set status [catch {exec openroad -no_init -exit $script_file >& $wire_log}]
  set handle [open $wire_log]
  set wire_output [read $handle]
  close $handle
  if {$status || ![regexp -line {^wire delay: (.*)$} $wire_output -> wire_summary]} {
    fail wire_delay "the timing session ended without a figure, see $wire_log"
    set wire_summary ""
  }
}

# REPORT
set report [open $report_file w]
puts $report "Spare cells"
puts $report "layout $layout"
puts $report "spare list $list_file"
if {$bound ne ""} {
  puts $report [format "pitch %.1f um, reach bound %.2f um" $pitch $bound]
}
puts $report ""
puts $report [format "%-22s %6s" master spares]
foreach master $spare_masters {
  puts $report [format "%-22s %6d" $master [expr {[dict exists $types $master] ? [dict get $types $master] : 0}]]
}
puts $report [format "%-22s %6d" total [dict size $spares]]
puts $report "[dict size $clusters] clusters, $full_count of them full"
puts $report ""
puts $report [format "%-22s %9s %13s %16s" unit registers flop_reach_um cluster_reach_um]
dict for {unit entry} $reach {
  set figures {}
  foreach kind {flop cluster} {
    if {[dict get $entry $kind] eq ""} {
      lappend figures -
    } else {
      lappend figures [format %.2f [dict get $entry $kind]]
    }
  }
  puts $report [format "%-22s %9d %13s %16s" $unit [dict get $entry registers] {*}$figures]
}
puts $report ""
foreach {kind target} {flop "spare flip-flop" cluster "full cluster"} {
  if {[dict get $worst $kind] ne ""} {
    lassign [dict get $worst $kind] distance name unit
    puts $report [format "worst reach to a %-15s %6.2f um at %s (%s)" $target $distance $name $unit]
  }
}
if {$wire_summary ne ""} {
  puts $report "\nwire delay: $wire_summary"
}
close $report

# VERDICT
set summary [format "%d spares in %d clusters, %d full" [dict size $spares] [dict size $clusters] $full_count]
if {[dict get $worst flop] ne "" && [dict get $worst cluster] ne "" && $bound ne ""} {
  append summary [format ", worst reach %.2f um to a spare flip-flop and %.2f um to a full cluster, bound %.2f um" \
    [lindex [dict get $worst flop] 0] [lindex [dict get $worst cluster] 0] $bound]
}
if {$wire_summary ne ""} {
  append summary "; $wire_summary"
}
if {[llength $failures]} {
  puts "spare report: FAIL [join [lsort -unique $failures] {, }]; $summary"
  exit 1
}
puts "spare report: PASS $summary"
