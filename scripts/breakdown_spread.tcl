set stage $::env(STAGE)
set mode $::env(MODE)
set layout_dir $::env(LAYOUT_DIR)
set sdc_file $::env(SDC)
set report_file $::env(REPORT)
set check_name breakdown
set_thread_count $::env(THREADS)

proc need_file {path what} {
  if {![file exists $path]} {
    error "breakdown: missing $what $path"
  }
}
need_file $sdc_file constraints

# SIGN-OFF SESSION
# The final layout with the sign-off's parasitics, one corner a session, as the gap list times it.
if {$stage eq "signoff"} {
  set netlist $layout_dir/final/fno_tile.def
  set corner $::env(CORNER)
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform_dir/lib/NLDM
  need_file $netlist "final layout"
  if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
    error "breakdown: the sign-off session needs SPEF"
  }
  need_file $::env(SPEF) "sign-off parasitics"
  source scripts/timed_design.tcl
  set setup_scene ""
  set hold_scene ""
  set setting "$corner corner, $netlist, wires $wire_state, clocks $clock_state"
} else {
  # FLOW SESSION
  # Set up as the stage scripts set up their own sessions: both corners, the platform's wire
  # values and the tree's propagated clocks.
  need_file $::env(SETTINGS) "flow settings"
  need_file $::env(TIMING) "flow timing procedures"
  source $::env(SETTINGS)
  source $::env(TIMING)
  read_corner_libraries

  # A routed stage may also be timed by the router itself from the same DEF and SPEF, because its
  # hold slack differs from openroad's on the same wires and the flow's repairs take the router's.
  set layout_stage [string map {-router {}} $stage]
  switch $layout_stage {
    cts {
      set database $layout_dir/cts/fno_tile.odb
    }
    global {
      set database $layout_dir/route/global.odb
    }
    routed {
      set design $layout_dir/route/fno_tile.def
      set parasitics $layout_dir/route/fno_tile.spef
    }
    eco {
      set design $layout_dir/eco/fno_tile.def
      set parasitics $layout_dir/eco/fno_tile.spef
    }
    default {
      error "breakdown: STAGE is $stage, not signoff, cts, global, routed, eco, routed-router or eco-router"
    }
  }

  if {[info exists database]} {
    need_file $database "stage database"
    if {[info commands read_db] eq "" || [catch {read_db $database} message]} {
      error "breakdown: $database did not load: $message"
    }
  } else {
    need_file $design "stage layout"
    need_file $parasitics "stage parasitics"
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
      read_lef $platform_dir/lef/$macro.lef
    }
    read_def $design
  }

  set unlinked {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell liberty_cell] in {"" NULL} && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend unlinked $master
    }
  }
  if {[llength $unlinked]} {
    error "breakdown: [llength $unlinked] cells have no timing view: [lrange [lsort -unique $unlinked] 0 9]"
  }

  set ::clock_tree_built 1
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  switch $layout_stage {
    cts {
      # Clock wires on M5, as the tree stage estimates them. The constraints are read once more
      # after the first estimate, as the stage does, because the port budgets take their reference
      # register from the clock arrivals of the moment.
      set_wire_rc -clock -layer M5
      read_sdc $sdc_file
      set_propagated_clock [all_clocks]
      estimate_parasitics -placement
      read_sdc $sdc_file
      set_propagated_clock [all_clocks]
      estimate_parasitics -placement
      set wire_state "estimated from placement, clock wires on M5"
    }
    global {
      read_sdc $sdc_file
      set_propagated_clock [all_clocks]
      set guided 0
      set routable 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
          continue
        }
        incr routable
        if {[llength [$net getGuides]]} {
          incr guided
        }
      }
      if {$guided == 0} {
        # No guides came with the database, so the routes are made again with the stage's own
        # layer adjustments before they are read.
        foreach {layers share} $route_adjustment {
          set_global_routing_layer_adjustment $layers $share
        }
        global_route
        set wire_state "estimated from global routes made again in this session, $database held none"
        puts "breakdown: $database holds no global routes, global_route ran in the session"
      } else {
        set wire_state "estimated from the global routes of $database ($guided of $routable nets)"
      }
      estimate_parasitics -global_routing
    }
    default {
      # Extracted wires before the constraints, as the ECO stage reads them.
      read_spef $parasitics
      read_sdc $sdc_file
      set_propagated_clock [all_clocks]
      set wire_state "extracted by the flow, $parasitics"
    }
  }
  set setup_scene slow
  set hold_scene fast
  set setting "[file tail $layout_dir] $stage stage, timed by [file rootname [file tail [info nameofexecutable]]], wires $wire_state"
}

# ENDPOINTS
# Each endpoint once, with its worst path: setup at the slow corner and hold at the fast one in a
# flow session, both at the session's corner in a sign-off session.
proc point_name {pin} {
  string map {\\ {}} [get_full_name $pin]
}

set group_count [expr {[llength [sta::endpoints]] + 2000}]
set out [open $report_file w]
puts $out "# breakdown: $mode mode, $setting, constraints $sdc_file"
puts $out "check\tpin\tslack_ps\tstartpoint"
foreach {check path_delay scene} [list setup max $setup_scene hold min $hold_scene] {
  set options [list -path_delay $path_delay -group_path_count $group_count -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {$scene ne ""} {
    lappend options -scenes $scene
  }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    set end [point_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [point_name [get_property $path startpoint]]]
    }
  }
  dict for {end found} $worst {
    puts $out [format "%s\t%s\t%.3f\t%s" $check $end {*}$found]
  }
  puts [format "breakdown: %s %s %s, %d endpoints" $stage $mode $check [dict size $worst]]
}

# CHAIN ENDS
# The pins where hold buffer chains end, with the worst hold slack of any path to or through them.
if {[info exists ::env(PINS)] && $::env(PINS) ne ""} {
  need_file $::env(PINS) "pin list"
  set handle [open $::env(PINS)]
  set missing {}
  set count 0
  foreach name [split [string trim [read $handle]] \n] {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $pattern]
    }
    if {[llength $pin] != 1} {
      lappend missing $name
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack nan
    }
    puts $out [format "pin_hold\t%s\t%s\t-" $name $slack]
    incr count
  }
  close $handle
  if {[llength $missing]} {
    error "breakdown: [llength $missing] listed pins are not in the layout: [lrange $missing 0 4]"
  }
  puts "breakdown: $stage $mode, hold slack of $count chain ends"
}
close $out
puts "breakdown: $stage $mode written to $report_file"
