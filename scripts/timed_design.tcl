# CORNER
# Setup is judged at the slow corner and hold at the fast one.
switch $corner {
  slow {
    set process SS
    set check setup
    set path_delay max
  }
  fast {
    set process FF
    set check hold
    set path_delay min
  }
  default {
    error "$check_name: CORNER is $corner, not slow or fast"
  }
}

# LIBRARIES
# The SRAM views are in nanoseconds, so they come last and the cells set the time unit.
foreach vt {LVT RVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
if {[string match *.def $netlist]} {
  if {[info commands read_def] eq ""} {
    error "$check_name: $netlist is a layout, which only OpenROAD reads"
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $netlist
} else {
  read_verilog $netlist
  link_design fno_tile
}

# Taps, fill and decaps are the only cells without timing.
set unlinked {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] in {"" NULL} && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend unlinked $master
  }
}
if {[llength $unlinked]} {
  error "$check_name: [llength $unlinked] cells have no timing view: [lrange [lsort -unique $unlinked] 0 9]"
}

# PARASITICS
# A layout without SPEF is extracted when it is routed, and estimated from placement when not.
# Extracted wires are read before the constraints, because the port budgets take their reference
# register from the clock arrivals at the time the constraints are read.
proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wire_state "extracted from $::env(SPEF)"
} elseif {[string match *.def $netlist] && [routed]} {
  # The platform's via resistances are set before extraction, because the extraction reads them
  # from the technology and the technology LEF gives the cut layers none. The flow does the same.
  source $platform_dir/setRC.tcl
  # Parasitics extracted in the session reach the timer only by way of a SPEF file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file rootname $report_file].spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set wire_state "extracted from the routed layout with the platform's via resistances"
} elseif {[string match *.def $netlist]} {
  set wire_state "estimated from placement"
} else {
  set wire_state "none"
}

# CLOCKS
# After the tree is built the clock port drives a few root buffers, before it every register. The
# port budgets of the constraints then refer to a register near the mean clock arrival, which
# they look for only when ::clock_tree_built is set.
set clock_loads [llength [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
set ::clock_tree_built [expr {$clock_loads <= 8}]
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clock_state "propagated through the tree"
} else {
  set clock_state "ideal, no tree"
}

# Placement estimates follow the constraints, because they find the clock nets by the clocks.
if {$wire_state eq "estimated from placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
