source grade/flow/settings.tcl
source flow/libraries.tcl
source grade/flow/timing.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
read_db $build_dir/place/fno_tile.odb
file mkdir $build_dir/spare

# SPARE CLUSTERS
# The spare plan of release 1.3 goes into the repaired placement, ahead of the clock tree, so that
# its tie nets are routed with every other net.
source grade/flow/spares.tcl

puts [format "spare: %d instances, %.2f%% of the cells SLVT (taps, fill and decap left out)" \
  [llength [[ord::get_db_block] getInsts]] [slvt_share]]
write_db $build_dir/spare/fno_tile.odb
write_def $build_dir/spare/fno_tile.def
