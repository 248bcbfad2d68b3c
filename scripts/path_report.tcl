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

set check_name "path report"
source scripts/timed_design.tcl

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
