# ROUTE CHECK
# laypnr checks a loaded layout without routing it: its router's rules over every wire, then each
# net's wiring for opens, dead ends and rings. Returns the marker and fault counts.
proc route_check {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  list $markers [check_wiring]
}
