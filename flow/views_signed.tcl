# The views script reads the constraints of release 1.0 by name. A later release reads its own,
# from SDC_DIR, in their place.
rename read_sdc read_named_sdc
proc read_sdc {args} {
  set file [lindex $args end]
  if {[string match constraints/fno_tile_*.sdc $file]} {
    set file $::env(SDC_DIR)/[file tail $file]
  }
  puts "views: constraints from $file"
  read_named_sdc {*}[lrange $args 0 end-1] $file
}
source flow/views.tcl
