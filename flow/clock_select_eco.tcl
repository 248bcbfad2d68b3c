source flow/settings.tcl
set build_dir $::env(BUILD)
set release_dir $::env(RELEASE_BUILD)
set_thread_count $::env(THREADS)
source flow/timing.tcl
read_corner_libraries
read_db $release_dir/final/fno_tile.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/route

# FILL
# The released fill comes out, and the final stage fills the rows again.
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "select: $fill fill cells taken out"

# RELEASED STATE
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# ROOT NETS
# Each clock port drives the first cells of its released tree directly, and test_mode drives its
# input buffer alone.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "select: no port $name"
  }
  return [$bterm getNet]
}
set clk_net [port_net clk]
set apb_net [port_net apb_pclk]
set apb_roots [lmap iterm [$apb_net getITerms] {list [$iterm getInst] [$iterm getMTerm]}]
if {[llength $apb_roots] != 1} {
  error "select: the apb_pclk port drives [llength $apb_roots] cells, not the first cell of its tree alone"
}
set test_loads [[port_net test_mode] getITerms]
if {[llength $test_loads] != 1 || ![string match BUF* [[[[lindex $test_loads 0] getInst] getMaster] getName]]} {
  error "select: test_mode does not drive its input buffer alone"
}
set test_net [[[[lindex $test_loads 0] getInst] findITerm Y] getNet]

# SELECT
# Two gated clocks into a NAND, which ORs them: clk gated by test_mode at the clk pin, so that
# nothing behind the pin toggles in the functional mode, and apb_pclk gated by its inverse.
set prefix u_apb_clock_select
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "select: net $name exists"
  }
  return $net
}
proc new_cell {name master pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "select: cell $name exists"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}
set test_clock_n [new_net $prefix.test_clock_n]
set test_mode_n [new_net $prefix.test_mode_n]
set func_clock_n [new_net $prefix.func_clock_n]
set apb_clock [new_net $prefix.apb_clock]
# The clock nets take the rule of the released tree's nets.
set clock_rule [$clk_net getNonDefaultRule]
foreach net [list $test_clock_n $func_clock_n $apb_clock] {
  $net setSigType CLOCK
  $net setNonDefaultRule $clock_rule
}
# The released delay buffers and clock nets are held as do-not-touch, which also refuses new pins.
# The hold is lifted for the connections below and set again.
set held {}
foreach object [list [lindex $apb_roots 0 0] $clk_net $apb_net $test_net] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}
foreach {root mterm} [lindex $apb_roots 0] {
  [$root findITerm [$mterm getName]] disconnect
  [$root findITerm [$mterm getName]] connect $apb_clock
}
set added [list \
  [new_cell $prefix.u_test_clock NAND2x2_ASAP7_75t_L [dict create A $clk_net B $test_net Y $test_clock_n]] \
  [new_cell $prefix.u_mode_n INVx1_ASAP7_75t_L [dict create A $test_net Y $test_mode_n]] \
  [new_cell $prefix.u_func_clock NAND2x2_ASAP7_75t_L [dict create A $apb_net B $test_mode_n Y $func_clock_n]] \
  [new_cell $prefix.u_select NAND2x2_ASAP7_75t_L [dict create A $test_clock_n B $func_clock_n Y $apb_clock]]]
foreach object $held {
  $object setDoNotTouch 1
}
puts "select: do-not-touch lifted and set again on [join [lmap object $held {$object getName}] {, }]"

# PLACEMENT
# Each gate starts beside the pin or cell that it serves, and the legalizer then moves only the new
# cells, into the free sites nearest that point.
proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc cell_point {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin]
}
set core [$block getCoreArea]
set starts [list \
  [port_point clk] [port_point test_mode] [port_point apb_pclk] [cell_point [lindex $apb_roots 0 0]]]
foreach inst $added point $starts {
  lassign $point x y
  $inst setLocation [expr {max($x, [$core xMin])}] $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "select: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# TOUCHED NETS
# Only the nets of the new cells are routed again. Other wires stay.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "select: released cell $name changed"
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
puts "select: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"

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
puts "select: $markers router DRC violations"
global_connect
write_db $build_dir/route/fno_tile.odb
write_def $build_dir/route/fno_tile.def

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route/fno_tile.spef
