source flow/settings.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
read_db $build_dir/eco/fno_tile.odb
set block [ord::get_db_block]
file mkdir $build_dir/final

# FILL
filler_placement $fill_cells
global_connect
check_placement
set fill 0
set decap 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DECAP* $name]} {
    incr decap
  } elseif {[string match FILLER* $name]} {
    incr fill
  }
}
puts "final: $decap decap and $fill filler cells"

# ROUTE CHECK
# The router runs once more on the filled rows. It keeps the routed wires, and mends and counts
# whatever the new cells broke.
set violations $build_dir/final/drc.rpt
detailed_route -output_drc $violations -verbose 1
set markers 0
if {[file exists $violations]} {
  set file [open $violations]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "final: $markers router DRC violations"

write_db $build_dir/final/fno_tile.odb
write_def $build_dir/final/fno_tile.def
