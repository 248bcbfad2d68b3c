set netlist $::env(NETLIST)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)
set sdc_file constraints/fno_tile_$mode.sdc
if {![file exists $sdc_file]} {
  error "path report: MODE is $mode, and there is no $sdc_file"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# CORNER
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
    error "path report: CORNER is $corner, not slow or fast"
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
    error "path report: $netlist is a layout, which only OpenROAD reads"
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

set unlinked {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] in {"" NULL} && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend unlinked $master
  }
}
if {[llength $unlinked]} {
  error "path report: [llength $unlinked] cells have no timing view: [lrange [lsort -unique $unlinked] 0 9]"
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

# PARASITICS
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
  # Parasitics extracted in the session reach the timer only by way of a SPEF file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file rootname $report_file].spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set wire_state "extracted from the routed layout"
} elseif {[string match *.def $netlist]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wire_state "estimated from placement"
} else {
  set wire_state "none"
}

# REGISTERS AND SRAMS
# The SRAM macros are registers to the timer, so they are split off by their views.
set srams {}
set registers {clk {} apb_pclk {}}
foreach clock {clk apb_pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match fakeram7_* [get_property $cell ref_name]]} {
      lappend srams $cell
    } else {
      dict lappend registers $clock $cell
    }
  }
}
if {![llength $srams]} {
  error "path report: no SRAM macro found"
}

proc sram_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Register endpoints are the data pins of flip-flops and latches and the enables of clock gates.
set sram_inputs {}
set register_ends [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
foreach pin [all_registers -data_pins] {
  if {[sram_pin $pin]} {
    lappend sram_inputs $pin
  } else {
    lappend register_ends $pin
  }
}

# PORTS
# Every signal port falls into one group by its name. Clock and supply ports are left out.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set ports {stream_in {} stream_out {} apb_in {} apb_out {} scan_in {} scan_out {} other_in {} other_out {}}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set suffix [expr {$direction eq "input" ? "in" : "out"}]
  if {[regexp {^(act|wgt|res|out)_t} $name]} {
    dict lappend ports stream_$suffix $port
  } elseif {[regexp {^apb_} $name]} {
    dict lappend ports apb_$suffix $port
  } elseif {[regexp {^scan_(in|out)\[} $name]} {
    dict lappend ports scan_$suffix $port
  } else {
    dict lappend ports other_$suffix $port
  }
}
dict for {kind list} $ports {
  if {![llength $list]} {
    error "path report: no $kind port"
  }
}

# PATH SEARCH
# The worst path into each endpoint of a search, sorted into groups.
set path_limit 100000
set groups {}
set group_names {}

proc add_group {name checks} {
  global groups group_names
  lappend group_names $name
  dict set groups $name [dict create count 0 negative 0 worst {} checks $checks]
}

proc search {args} {
  global path_delay path_limit
  set ends [find_timing_paths {*}$args -path_delay $path_delay \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] >= $path_limit} {
    error "path report: a search reached $path_limit paths, so its endpoints are not all counted"
  }
  return [lmap path_end $ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set path_end
  }]
}

# Path ends live only until the next search, so each keeps its slack and its two pins.
proc record {name path_end} {
  global groups
  set entry [dict get $groups $name]
  set slack [get_property $path_end slack]
  dict incr entry count
  if {$slack < 0} {
    dict incr entry negative
  }
  set worst [dict get $entry worst]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    dict set entry worst [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  dict set groups $name $entry
}

# GROUPS
# A group must have a timed path at the checks listed. Functional mode has no hold check between
# the clocks, so the crossings must have paths only at setup.
foreach {name checks} {
  "clk registers" {setup hold}
  "apb_pclk registers" {setup hold}
  "clock crossings" {setup}
  "into SRAM pins" {setup hold}
  "out of SRAM pins" {setup hold}
  "stream inputs" {setup hold}
  "stream outputs" {setup hold}
  "APB ports" {setup hold}
  "scan ports" {setup hold}
  "other ports" {setup hold}
} {
  add_group $name $checks
}

# A search from the registers of one clock feeds two groups, split by the capturing clock.
foreach clock {clk apb_pclk} {
  foreach path_end [search -from [dict get $registers $clock] -to $register_ends] {
    set group "$clock registers"
    if {[get_name [get_property $path_end endpoint_clock]] ne $clock} {
      set group "clock crossings"
    }
    record $group $path_end
  }
}
foreach path_end [search -to $sram_inputs] {
  record "into SRAM pins" $path_end
}
foreach path_end [search -from $srams] {
  record "out of SRAM pins" $path_end
}
foreach path_end [search -from [dict get $ports stream_in]] {
  record "stream inputs" $path_end
}
foreach path_end [search -to [dict get $ports stream_out]] {
  record "stream outputs" $path_end
}
foreach {group kind} {"APB ports" apb "scan ports" scan "other ports" other} {
  foreach path_end [search -from [dict get $ports ${kind}_in]] {
    record $group $path_end
  }
  foreach path_end [search -to [dict get $ports ${kind}_out]] {
    record $group $path_end
  }
}

# UNCONSTRAINED ENDPOINTS
# They are counted for the whole design and listed beside the report, because a path search
# returns unconstrained paths only where it finds no constrained one.
set unconstrained_file [file rootname $report_file].unconstrained
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set channel [open $unconstrained_file]
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} [read $channel] -> unconstrained
close $channel

# SUMMARY
proc point_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

set report [open $report_file w]
puts $report "Worst paths by group, $check at the $corner corner, $mode mode"
puts $report "netlist $netlist"
puts $report "constraints $sdc_file"
puts $report "clocks $clock_state, wires $wire_state"
puts $report "Paths that start or end at an SRAM pin rest on the SRAM models and are estimates."
puts $report "$unconstrained unconstrained endpoints, listed in $unconstrained_file\n"
puts $report [format "%-20s %10s %9s %9s  %-9s %s" group slack_ps endpoints negative note "worst path"]

set empty {}
set lines {}
foreach name $group_names {
  set entry [dict get $groups $name]
  set worst [dict get $entry worst]
  if {$worst eq ""} {
    if {$check in [dict get $entry checks]} {
      lappend empty $name
    }
    set line [format "%-20s %10s %9d %9d  %-9s" $name - 0 0 "no path"]
  } else {
    lassign $worst slack start end
    set note [expr {[sram_pin $start] || [sram_pin $end] ? "estimate" : ""}]
    set line [format "%-20s %10.1f %9d %9d  %-9s %s -> %s" $name $slack [dict get $entry count] \
      [dict get $entry negative] $note [point_name $start] [point_name $end]]
  }
  puts $report $line
  lappend lines $line
}

# WORST PATHS
# The path is found again between the same start and end, which gives the same worst slack.
dict for {name entry} $groups {
  set worst [dict get $entry worst]
  if {$worst eq ""} {
    continue
  }
  lassign $worst slack start end
  if {![get_property $start is_port]} {
    set start [get_cells -of_objects $start]
  }
  puts $report "\nWorst path of $name, slack [format %.1f $slack] ps"
  close $report
  report_checks -from $start -to $end -path_delay $path_delay \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report_file
  set report [open $report_file a]
}
close $report

# VERDICT
# The report is informational, so negative slack does not fail it, but a group without a timed
# path does.
foreach line $lines {
  puts "path report: $line"
}
puts "path report: $unconstrained unconstrained endpoints"
if {[llength $empty]} {
  puts "path report: FAIL $check $corner $mode, no path in [join $empty {, }]"
  exit 1
}
puts "path report: PASS $check $corner $mode, [llength $group_names] groups"
