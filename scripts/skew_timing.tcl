set netlist $::env(LAYOUT)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set report_file $::env(REPORT)
set skew $::env(SKEW_PS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

if {![string is double -strict $skew]} {
  puts "skew timing: FAIL $corner, SKEW_PS is '$skew', not a number of picoseconds"
  exit 1
}
if {$skew < 0} {
  set setting [format "apb_pclk %g ps ahead of clk" [expr {-$skew}]]
} elseif {$skew > 0} {
  set setting [format "apb_pclk %g ps behind clk" $skew]
} else {
  set setting "apb_pclk with clk"
}

proc fail {message} {
  global corner setting
  puts "skew timing: FAIL $corner, $setting, $message"
  exit 1
}

# DESIGN
foreach file [list $netlist $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# The skew replaces the source latency of apb_pclk, so constraints that set their own can't be used.
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
if {[regexp {set_clock_latency[^\n]*-source} $sdc_text]} {
  fail "$sdc_file sets a source latency, which the skew would replace"
}

set check_name "skew timing"
if {[catch {source scripts/timed_design.tcl} message]} {
  regsub {^skew timing: } $message {} message
  fail $message
}
if {!$::clock_tree_built} {
  fail "$netlist has no clock tree, so the clock pins can't be skewed against it"
}
set apb_clock [get_clocks -quiet apb_pclk]
if {$apb_clock eq ""} {
  fail "$sdc_file has no clock apb_pclk"
}

# SKEW
# The apb_pclk pin N ps ahead of clk is a source latency of -N ps on apb_pclk. It moves every
# apb_pclk edge before the tree, so the arrival at each register that apb_pclk clocks moves with it,
# and so do the port budgets that refer to one of those registers. clk, its registers and the
# budgets that refer to clk stay where the sign-off times them. A network latency would be
# dropped, because the clocks are propagated.
set_clock_latency -source $skew $apb_clock

# Registers that apb_pclk reaches in this mode. A select held by the mode stops it, which
# all_registers -clock does not see.
set apb_sinks 0
foreach pin [all_registers -clock_pins] {
  if {"apb_pclk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    incr apb_sinks
  }
}

# PATH SEARCH
set path_limit 100000

proc point_name {point} {
  string map {\\ {}} [get_full_name $point]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  get_name $clock
}

# Path ends live only until the next search, so each becomes {slack start end launch capture kind}.
proc search {delay count args} {
  global path_limit
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] >= $path_limit} {
    fail "a search reached $path_limit paths, so its endpoints are not all counted"
  }
  set paths {}
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set start [get_property $path_end startpoint]
    lappend paths [list [get_property $path_end slack] $start [get_property $path_end endpoint] \
      [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
      [expr {[get_property $start is_port] ? "ports" : "registers"}]]
  }
  lsort -real -index 0 $paths
}

# WORST AND FAILING PATHS
set worst {}
set failing {}
foreach delay {max min} {
  set paths [search $delay 1]
  if {![llength $paths]} {
    fail "no constrained [expr {$delay eq "max" ? "setup" : "hold"}] path"
  }
  dict set worst $delay [lindex $paths 0]
  set misses {}
  foreach path [search $delay $path_limit -slack_max 0] {
    if {[lindex $path 0] < 0} {
      lappend misses $path
    }
  }
  dict set failing $delay $misses
}

# Misses are grouped by where they start and which clock captures them. The paths come worst first.
proc miss_classes {paths} {
  set counts {}
  set worst {}
  foreach path $paths {
    lassign $path slack start end launch capture kind
    set class "from $launch $kind to $capture"
    dict incr counts $class
    if {![dict exists $worst $class]} {
      dict set worst $class $slack
    }
  }
  lmap {class count} $counts {
    format "%s, %d endpoints, worst %.1f ps" $class $count [dict get $worst $class]
  }
}

# REPORT
set report [open $report_file w]
puts $report "Shift timing with skewed clock pins at the $corner corner"
puts $report "layout $netlist"
puts $report "constraints $sdc_file"
puts $report "clocks $clock_state, wires $wire_state"
puts $report "setting $setting, source latency [format %+g $skew] ps on apb_pclk"
puts $report "apb_pclk clocks $apb_sinks register pins in this mode\n"

set check_names {max setup min hold}
foreach delay {max min} {
  lassign [dict get $worst $delay] slack start end
  puts $report [format "worst %-5s slack %8.1f ps  %s -> %s" [dict get $check_names $delay] $slack \
    [point_name $start] [point_name $end]]
}
foreach delay {max min} {
  puts $report [format "failing %-5s endpoints %d" [dict get $check_names $delay] [llength [dict get $failing $delay]]]
}

set class_lines {}
foreach delay {max min} {
  foreach line [miss_classes [dict get $failing $delay]] {
    lappend class_lines "[dict get $check_names $delay] misses $line"
  }
}
if {[llength $class_lines]} {
  puts $report "\nMisses by start and capturing clock"
  foreach line $class_lines {
    puts $report "  $line"
  }
}

# Every failing hold endpoint is listed, and the first failing setup endpoints.
set list_limits {min 100000 max 20}
foreach delay {min max} {
  set misses [dict get $failing $delay]
  if {![llength $misses]} {
    continue
  }
  set shown [lrange $misses 0 [dict get $list_limits $delay]-1]
  puts $report "\nFailing [dict get $check_names $delay] paths, [llength $shown] of [llength $misses], worst first"
  puts $report [format "  %8s  %-9s %-9s %s" slack_ps launch capture "startpoint -> endpoint"]
  foreach path $shown {
    lassign $path slack start end launch capture
    puts $report [format "  %8.1f  %-9s %-9s %s -> %s" $slack $launch $capture [point_name $start] [point_name $end]]
  }
}

# The worst hold path in full. It is found again between the same points.
lassign [dict get $worst min] slack start end
if {![get_property $start is_port]} {
  set start [get_cells -of_objects $start]
}
puts $report "\nWorst hold path, slack [format %.1f $slack] ps"
close $report
report_checks -from $start -to $end -path_delay min -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file

# VERDICT
foreach line $class_lines {
  puts "skew timing: $line"
}
set hold [lindex [dict get $worst min] 0]
set setup [lindex [dict get $worst max] 0]
set figures [format "hold %+.1f ps, setup %+.1f ps, %d failing hold endpoints, %d failing setup endpoints" \
  $hold $setup [llength [dict get $failing min]] [llength [dict get $failing max]]]
if {$hold < 0 || $setup < 0} {
  puts "skew timing: FAIL $corner, $setting, $figures"
  exit 1
}
puts "skew timing: PASS $corner, $setting, $figures"
