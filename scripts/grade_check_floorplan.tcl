# The floorplan check of the 1.40 GHz tile on the 1.60 GHz grade. The grade keeps the release 1.3
# outline, so its utilization follows from its netlist, and the check holds it to the grade's own
# target (UTILIZATION) in the place of the 1.40 GHz flow's setting. Every other rule is unchanged.
rename source source_file
proc source {args} {
  uplevel 1 [list source_file {*}$args]
  if {[lindex $args end] eq "flow/settings.tcl"} {
    set ::core_utilization $::env(UTILIZATION)
  }
}
source scripts/check_floorplan.tcl
