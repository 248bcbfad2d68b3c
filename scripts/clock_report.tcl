set layout $::env(LAYOUT)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set sdc_file constraints/fno_tile_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LIMITS
# The SRAM clock must lead the mean register clock by 45 ps at the fast corner. ASAP7's clock pin
# slew limit of 60 ps holds at the typical corner, and the SDC's own clock limit, if any, at every corner.
set sram_lead_limit 45.0
set typical_slew_limit 60.0

switch $corner {
  slow {
    set process SS
  }
  typical {
    set process TT
  }
  fast {
    set process FF
  }
  default {
    error "clock report: CORNER is $corner, not slow, typical or fast"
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

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $layout
set block [ord::get_db_block]

# CONSTRAINTS
# The clocks are timed in the functional mode alone. In shift mode the test enable holds every
# clock gate open, and OpenSTA passes no edge through a gate held so, which leaves the gated
# registers without an arrival. A clock pin's slew does not depend on the mode, so the slews
# measured here are held to the tightest clock limit that any mode's SDC sets.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A limit counts for the clock pins when it is set with -clock_path or without a path type.
set sdc_slew_limits {}
foreach file [lsort -unique [concat $sdc_file [glob -nocomplain constraints/*.sdc]]] {
  set handle [open $file]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]} {
      continue
    }
    set words [regexp -all -inline {\S+} $arguments]
    if {"-data_path" in $words} {
      continue
    }
    set value [lindex [lsearch -all -inline -not -glob $words -*] 0]
    if {![string is double -strict $value]} {
      error "clock report: cannot read the limit of '[string trim $line]' in $file"
    }
    lappend sdc_slew_limits [list $value $file]
  }
}
if {[llength $sdc_slew_limits]} {
  lassign [lindex [lsort -real -index 0 $sdc_slew_limits] 0] sdc_slew_limit sdc_slew_file
} else {
  set sdc_slew_limit ""
}

# PARASITICS
# A layout without SPEF is extracted when it is routed, and estimated from placement when not.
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
} elseif {[routed]} {
  # The technology LEF gives the cut layers no resistance, so the platform's via values are set
  # before extraction, as the flow's stages and the sign-off set them.
  source $platform_dir/setRC.tcl
  # Parasitics extracted in the session reach the timer only by way of a SPEF file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file rootname $report_file].spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set wire_state "extracted from the routed layout with the platform's via resistances"
} else {
  source $platform_dir/setRC.tcl
  # The tree stage estimates its wires on M5, and so does this report.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wire_state "estimated from placement, clock wires on M5"
}

# TREE
# Each clock is followed from its port through buffers, inverters, clock gates and any other
# logic to the clock pins of registers and macros. Parity counts the inversions on the way.
proc trace_tree {clock} {
  set port [lindex [get_property $clock sources] 0]
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock report: clock [get_name $clock] has no net at its port"
  }
  set tree {}
  set pending [list [list [get_nets [[$bterm getNet] getName]] 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        lappend tree [list $pin macro $parity]
        continue
      }
      if {[get_property $pin is_register_clock] && ![get_property $cell is_clock_gate]} {
        lappend tree [list $pin register $parity]
        continue
      }
      # A clock that reaches a register's data pin ends there.
      if {![get_property $cell is_clock_gate]
          && [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
        lappend tree [list $pin data $parity]
        continue
      }
      dict set seen $name 1
      if {[get_property $cell is_clock_gate]} {
        set kind gate
      } elseif {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } else {
        set kind logic
      }
      lappend tree [list $pin $kind $parity]
      set output_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend tree [list $output $kind $output_parity]
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend pending [list $output_net $output_parity]
        }
      }
    }
  }
  return $tree
}

# ARRIVALS
# A pin's arrival is taken midway between its early and late arrival of the clock's rising edge,
# which is a fall where the tree inverts.
proc pin_arrival {pin parity} {
  set edge [expr {$parity ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set report [open $report_file w]
puts $report "Clock tree at the $corner corner"
puts $report "layout $layout"
puts $report "constraints $sdc_file"
puts $report "wires $wire_state"
puts $report ""

set failures {}
set trees {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  dict set trees [get_name $clock] [trace_tree $clock]
}
if {![dict exists $trees clk]} {
  error "clock report: the constraints have no clock clk"
}

# REGISTER CLOCK
set register_times {}
set sram_times {}
set sram_pins {}
foreach entry [dict get $trees clk] {
  lassign $entry pin kind parity
  if {$kind eq "register"} {
    lappend register_times [pin_arrival $pin $parity]
  } elseif {$kind eq "macro"} {
    lappend sram_times [pin_arrival $pin $parity]
    lappend sram_pins $pin
  }
}
set tree_cells [llength [lsearch -all -index 1 [dict get $trees clk] buffer]]
if {[llength $register_times] < 2} {
  error "clock report: clk reaches [llength $register_times] register clock pins"
}
if {$tree_cells == 0} {
  error "clock report: clk has no tree, only [llength $register_times] registers on its port"
}
if {![llength $sram_times]} {
  error "clock report: clk reaches no SRAM clock pin"
}
lassign [statistics $register_times] register_mean register_earliest register_latest
lassign [statistics $sram_times] sram_mean sram_earliest sram_latest
set skew [expr {$register_latest - $register_earliest}]
set lead [expr {$register_mean - $sram_latest}]

puts $report "clk registers      [format %6d [llength $register_times]] clock pins"
puts $report "insertion delay    [format %6.1f $register_mean] ps mean, [format %.1f $register_earliest] to [format %.1f $register_latest] ps"
puts $report "skew               [format %6.1f $skew] ps"
puts $report "SRAM clock pins    [format %6d [llength $sram_times]], [format %.1f $sram_earliest] to [format %.1f $sram_latest] ps"
puts $report "SRAM lead          [format %6.1f $lead] ps over the mean register clock, from the latest SRAM pin"
foreach pin $sram_pins time $sram_times {
  puts $report [format "  %-56s %7.1f ps, lead %6.1f ps" [get_full_name $pin] $time [expr {$register_mean - $time}]]
}
puts $report ""
if {$corner eq "fast" && $lead < $sram_lead_limit} {
  lappend failures [format "SRAM lead %.1f ps under %.0f ps" $lead $sram_lead_limit]
}

# SLEW
set limits {}
if {$sdc_slew_limit ne ""} {
  lappend limits $sdc_slew_limit
}
if {$corner eq "typical"} {
  lappend limits $typical_slew_limit
}
if {[llength $limits]} {
  set slew_limit [tcl::mathfunc::min {*}$limits]
  puts $report "clock slew limit [format %.1f $slew_limit] ps[expr {$sdc_slew_limit eq "" ? "" : ", SDC's from $sdc_slew_file"}]"
} else {
  set slew_limit ""
  puts $report "clock slew limit none at the $corner corner"
}
puts $report [format "%-9s %-9s %6s %10s %6s" clock pin_kind pins worst_ps over]
set over {}
set slowest {}
dict for {name tree} $trees {
  set worst {}
  foreach entry $tree {
    lassign $entry pin kind parity
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock report: no slew at [get_full_name $pin]"
    }
    dict incr worst $kind,count
    if {![dict exists $worst $kind,slew] || $slew > [dict get $worst $kind,slew]} {
      dict set worst $kind,slew $slew
    }
    lappend slowest [list $slew $name $kind [get_full_name $pin]]
    if {$slew_limit ne "" && $slew > $slew_limit} {
      dict incr worst $kind,over
      lappend over [list $slew $name $kind [get_full_name $pin]]
    }
  }
  foreach kind {buffer inverter gate logic register macro data} {
    if {[dict exists $worst $kind,count]} {
      set kind_over [expr {[dict exists $worst $kind,over] ? [dict get $worst $kind,over] : 0}]
      puts $report [format "%-9s %-9s %6d %10.1f %6d" $name $kind [dict get $worst $kind,count] \
        [dict get $worst $kind,slew] $kind_over]
    }
  }
}
puts $report "\nSlowest clock pins"
foreach entry [lrange [lsort -real -decreasing -index 0 $slowest] 0 19] {
  lassign $entry slew name kind pin
  puts $report [format "  %7.1f ps  %-9s %-9s %s" $slew $name $kind $pin]
}
if {[llength $over]} {
  puts $report "\nClock pins over the limit"
  foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry slew name kind pin
    puts $report [format "  %7.1f ps  %-9s %-9s %s" $slew $name $kind $pin]
  }
  lappend failures "[llength $over] clock pins over [format %.1f $slew_limit] ps"
}
close $report

# VERDICT
set summary [format "skew %.1f ps, insertion %.1f ps, SRAM lead %.1f ps, worst slew %.1f ps" \
  $skew $register_mean $lead [lindex [lsort -real -decreasing -index 0 $slowest] 0 0]]
if {[llength $failures]} {
  puts "clock report: FAIL $corner, [join $failures {, }]; $summary"
  exit 1
}
puts "clock report: PASS $corner, $summary"
