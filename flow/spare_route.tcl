source flow/settings.tcl
source flow/libraries.tcl
set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)
read_def $build_dir/spare/fno_tile.def
set block [ord::get_db_block]
file mkdir $build_dir/eco

# HELD WIRING
# Every released net becomes special, with its routed shapes copied as special wires, so the router
# takes them as fixed and routes only the tie nets around them. The router moves regular wires that
# are in its way, and a fixed wire type does not stop it. The path iterator leaves out the small
# patches (RECT) of the released wires, which the check of the loaded layout covers.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shape_iterator [odb::dbWirePathItr]
set held 0
set boxes 0
set tie_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[string match spare_* [$net getName]]} {
    lappend tie_nets $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator getNextPath $path]} {
      while {[$shape_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "spare_route: $held released nets held with $boxes shapes, [llength $tie_nets] tie nets to route"

# ROUTING
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route
set violations $build_dir/eco/tie_drc.rpt
detailed_route -output_drc $violations -verbose 1

# TIE NET VIOLATIONS
# The copied shapes break rules that the same wires meet as regular wires (minimum area and corner
# spacing of the pieces of one path), so the report counts here only where a tie net or a spare
# cell is involved. The loaded layout is checked whole in the next step.
set file [open $violations]
set report [read $file]
close $file
set markers 0
foreach source [regexp -all -inline -line {^\s*srcs:.*$} $report] {
  if {[string match *:spare_* $source]} {
    incr markers
  }
}
puts "spare_route: $markers router DRC violations on the tie nets and spares, [regexp -all -line {^\s*violation type:} $report] in all"
write_def $build_dir/eco/tie_routes.def
if {$markers > 0} {
  error "spare_route: $markers router DRC violations on the tie nets and spares, listed in $violations"
}

# ROUTED TIE NETS
set unrouted {}
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "spare_route: tie nets without wire: [join $unrouted {, }]"
}
