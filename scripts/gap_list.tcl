# GAP LIST
# Every endpoint that fails its check in one mode at one corner, with the worst path into it: the
# slow corner is timed for setup and the fast one for hold. The 1.60 GHz grade's gap list times the
# release 1.3 layout with the grade's constraints and the sign-off's parasitics, so that it shows what
# the period of 625 ps takes from each path class.
set netlist $::env(NETLIST)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)
set sdc_file $::env(SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set check_name "gap list"
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
  error "gap list: SPEF names no file; the list is timed with the sign-off's parasitics"
}
source scripts/timed_design.tcl

# Each failing endpoint once, with its worst path. A group of paths per clock pair is searched as far
# as there are endpoints. MARGIN (ps) lists the endpoints within that much of failing as well, to see
# what a layout closed only narrowly.
set margin 0.0
if {[info exists ::env(MARGIN)]} {
  set margin $::env(MARGIN)
}
set endpoints [llength [all_registers -data_pins]]
set paths [find_timing_paths -path_delay $path_delay -slack_max $margin -sort_by_slack \
  -group_path_count [expr {$endpoints + 2000}] -endpoint_path_count 1 -unique_paths_to_endpoint]

proc point_name {pin} {
  string map {\\ {}} [get_full_name $pin]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

set out [open $report_file w]
puts $out "# gap list: $check at the $corner corner in $mode mode, $netlist, wires $wire_state, constraints $sdc_file"
puts $out "check\tmode\tcorner\tslack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock"
set count 0
set total 0.0
set worst 0.0
set first 1
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= $margin} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $out [format "%s\t%s\t%s\t%.1f\t%s\t%s\t%s\t%s" $check $mode $corner $slack [point_name $start] \
    [point_name $end] [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]]]
  incr count
  set total [expr {$total + $slack}]
  set worst [expr {$first ? $slack : min($worst, $slack)}]
  set first 0
}
close $out
puts [format "gap list: %s %s %s, %d endpoints under %.1f ps, worst %.1f ps, total %.1f ps, in %s" \
  $check $mode $corner $count $margin $worst $total $report_file]
