source flow/settings.tcl
source flow/libraries.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
read_def $build_dir/eco/fno_tile.def
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# The rules do not pass through DEF, and the final stage connects its fill cells by them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DO-NOT-TOUCH
set file [open $build_dir/spare/dont_touch.txt]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_load: no cell $name"
  }
  $inst setDoNotTouch 1
}
puts "spare_load: [llength $names] cells held do-not-touch"

# TIE NETS
set tie_nets 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    if {[$net getWire] eq "NULL"} {
      error "spare_load: tie net [$net getName] has no wire"
    }
    incr tie_nets
  }
}
puts "spare_load: [llength [$block getInsts]] cells, $tie_nets routed tie nets"
check_placement

# ROUTE CHECK
# The router's rules over every wire, then each net's wiring for opens, dead ends and rings. The
# layout tool's own commands do both, in the hook that ROUTE_CHECK names.
source $::env(ROUTE_CHECK)
set violations $build_dir/eco/drc.rpt
lassign [route_check $violations] markers faults
puts "spare_load: $markers router DRC violations"
if {$markers > 0} {
  error "spare_load: $markers router DRC violations, listed in $violations"
}
puts "spare_load: $faults wiring faults"
if {$faults > 0} {
  error "spare_load: $faults opens, dead ends or rings in the wiring"
}
write_db $build_dir/eco/fno_tile.odb
