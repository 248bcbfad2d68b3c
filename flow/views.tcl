source flow/settings.tcl
set build_dir $::env(BUILD)
set view $::env(VIEW)
set_thread_count $::env(THREADS)
set view_dir $build_dir/views
file mkdir $view_dir

# ONE CORNER A SESSION
# Each timing view is written from a session that has read only its own corner, so that no view can
# take another corner's delays.
source flow/timing.tcl
set view_corner [expr {$view eq "fast" ? "fast" : "slow"}]
set corners [dict create $view_corner [dict get $corners $view_corner]]
read_corner_libraries
read_db $build_dir/final/fno_tile.odb
set block [ord::get_db_block]

# LAYOUT VIEWS
# The netlist leaves out taps, end caps, decaps and fillers, which have no logic pins.
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/fno_tile.lef
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[llength [lsearch -all -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]] == 0} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $view_dir/fno_tile.v
  puts "views: [dict size $physical] physical cell types left out of the netlist"
  # The technology LEF gives the cut layers no resistance, so the platform's via values are set
  # before extraction, as in the flow's stages and the sign-off.
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $view_dir/fno_tile.spef
  exit
}

# CONSTRAINTS
# Each mode's constraints are written out with the port budgets resolved at the slow corner.
set ::clock_tree_built 1
# The wires are read first, because the port budgets take their reference register from the clock
# arrivals at the time the constraints are read.
if {$view in {func shift}} {
  read_spef $view_dir/fno_tile.spef
  read_sdc constraints/fno_tile_$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $view_dir/fno_tile_$view.sdc
  puts "views: $view constraints written"
  exit
}

# TIMING MODELS
# The model's SDC has no driving cells, because the model would count an input port's driver into
# every arc from that port.
read_spef $view_dir/fno_tile.spef
read_sdc $view_dir/model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name fno_tile_$view $view_dir/fno_tile_$view.lib
puts "views: $view timing model written"
