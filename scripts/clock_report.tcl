set layout $::env(LAYOUT)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set sdc_file constraints/fno_tile_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
set shift_sdc_file constraints/fno_tile_shift.sdc
if {[info exists ::env(SHIFT_SDC)]} {
  set shift_sdc_file $::env(SHIFT_SDC)
}
set mode functional
if {[info exists ::env(CLOCK_REPORT_MODE)]} {
  set mode $::env(CLOCK_REPORT_MODE)
}
set script_file [info script]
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

# SHIFT MODE
# The shift section is timed in a second session of this script, which the functional report starts
# at its end with its parasitics and its mean clk register arrival. A session keeps every
# constraint that it reads, so the shift constraints can't follow the functional ones.
if {$mode eq "shift"} {
  set spef_file ""
  if {[info exists ::env(SPEF)]} {
    set spef_file $::env(SPEF)
  }
  # Parasitics come before the constraints, because the port budgets take their reference register
  # from the clock arrivals at the time the constraints are read.
  if {$spef_file ne ""} {
    read_spef $spef_file
  }
  set ::clock_tree_built 1
  read_sdc $shift_sdc_file
  set_propagated_clock [all_clocks]
  if {$spef_file eq ""} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set register_mean $::env(CLK_REGISTER_MEAN)

  # APB REGISTERS
  # The APB registers are those behind the apb_pclk port, or behind the test clock select where one
  # stands at the root of the APB tree. The walk passes every cell whatever the mode, because in
  # shift mode the select passes clk in place of apb_pclk.
  set select [get_cells -quiet u_apb_clock_select.u_select]
  if {$select ne ""} {
    set apb_root [get_nets -quiet -of_objects [get_pins -of_objects $select -filter "direction == output"]]
    set apb_source "the output of u_apb_clock_select.u_select"
  } else {
    set apb_root [get_nets -quiet [[[$block findBTerm apb_pclk] getNet] getName]]
    set apb_source "the apb_pclk port"
  }
  if {$apb_root eq ""} {
    error "clock report: no net at $apb_source"
  }
  set apb_registers {}
  set apb_pins {}
  set pending [list [list $apb_root 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [string map {\\ {}} [get_full_name $cell]]
      if {[dict exists $seen $name] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
      }
      set gate [get_property $cell is_clock_gate]
      if {[get_property $pin is_register_clock] && !$gate} {
        dict set apb_registers $name $cell
        lappend apb_pins [list $pin $parity]
        continue
      }
      if {!$gate && [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
        continue
      }
      dict set seen $name 1
      set output_parity [expr {[get_property $cell is_inverter] ? 1 - $parity : $parity}]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend pending [list $output_net $output_parity]
        }
      }
    }
  }
  if {![dict size $apb_registers]} {
    error "clock report: no register behind $apb_source"
  }

  # Every register of the APB units must be among them, and the others are named.
  set outside {}
  foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^u_apb_(regs|reset_sync)\.} $name] && ![dict exists $apb_registers $name]} {
      lappend outside $name
    }
  }
  if {[llength $outside]} {
    error "clock report: [llength $outside] registers of u_apb_regs and u_apb_reset_sync are not behind\
      $apb_source, [lindex $outside 0] among them"
  }
  set others [lsearch -all -inline -not -regexp [dict keys $apb_registers] {^u_apb_(regs|reset_sync)\.}]

  # LEAD
  # The mean is taken over the APB flip-flops, against the mean of every clk register from the
  # functional session. In shift mode the registers behind clock gates have no arrival.
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flops [get_full_name $pin] 1
  }
  set apb_times {}
  set apb_clocks {}
  foreach entry $apb_pins {
    lassign $entry pin parity
    foreach clock [get_property $pin clocks] {
      dict set apb_clocks [get_name $clock] 1
    }
    if {[dict exists $flops [get_full_name $pin]]} {
      lappend apb_times [pin_arrival $pin $parity]
    }
  }
  if {![llength $apb_times]} {
    error "clock report: no flip-flop behind $apb_source"
  }
  lassign [statistics $apb_times] apb_mean apb_earliest apb_latest
  set apb_lead [expr {$register_mean - $apb_mean}]

  # MARGINS
  # The early margin is the worst hold from the APB registers into the others, which is how much
  # earlier the APB clock could come. The late margin is the worst hold into the APB registers
  # from the others and from the ports timed against clk, which is how much later it could come.
  # Each port in the fan-in is searched alone, because a search keeps one path per endpoint, and
  # that path could come from a port timed against apb_pclk.
  proc hold_paths {args} {
    set limit 100000
    set ends [find_timing_paths {*}$args -path_delay min -group_path_count $limit \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] >= $limit} {
      error "clock report: a hold search reached $limit paths"
    }
    set paths {}
    foreach path_end $ends {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set clock [get_property $path_end startpoint_clock]
      lappend paths [list [get_property $path_end slack] [get_property $path_end startpoint] \
        [get_property $path_end endpoint] [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]]
    }
    return $paths
  }

  proc point_name {point} {
    string map {\\ {}} [get_full_name $point]
  }

  set apb_cells [dict values $apb_registers]
  set other_cells {}
  foreach cell [all_registers -cells] {
    if {![dict exists $apb_registers [string map {\\ {}} [get_full_name $cell]]]} {
      lappend other_cells $cell
    }
  }
  set apb_ends {}
  foreach pin [all_registers -data_pins] {
    if {[dict exists $apb_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
      lappend apb_ends $pin
    }
  }

  set early {}
  foreach path [hold_paths -from $apb_cells] {
    set end [lindex $path 2]
    if {![get_property $end is_port]
        && ![dict exists $apb_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $end]]]]} {
      lappend early $path
    }
  }
  set late_registers [hold_paths -from $other_cells -to $apb_ends]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set port_ends {}
  foreach point [get_fanin -to $apb_ends -startpoints_only] {
    if {![get_property $point is_port] || [get_full_name $point] in $clock_ports} {
      continue
    }
    foreach path [hold_paths -from $point -to $apb_ends] {
      set end [get_full_name [lindex $path 2]]
      if {[lindex $path 3] eq "clk"
          && (![dict exists $port_ends $end] || [lindex $path 0] < [lindex [dict get $port_ends $end] 0])} {
        dict set port_ends $end $path
      }
    }
  }
  set late_ports [dict values $port_ends]
  set early [lsort -real -index 0 $early]
  set late [lsort -real -index 0 [concat $late_registers $late_ports]]
  foreach {side paths} [list early $early late $late] {
    if {![llength $paths]} {
      error "clock report: no hold path for the $side margin in shift mode"
    }
  }
  set late_parts {}
  foreach {kind paths} [list registers $late_registers "clk ports" $late_ports] {
    if {[llength $paths]} {
      set worst [tcl::mathfunc::min {*}[lmap path $paths {lindex $path 0}]]
      lappend late_parts [format "from %s %.1f ps at %d endpoints" $kind $worst [llength $paths]]
    } else {
      lappend late_parts "none from $kind"
    }
  }
  set early_margin [lindex $early 0 0]
  set late_margin [lindex $late 0 0]

  # SECTION
  set report [open $report_file w]
  puts $report "Shift mode"
  puts $report "constraints $shift_sdc_file"
  puts $report [format "APB registers      %6d clock pins behind %s, clocked by %s in this mode" \
    [dict size $apb_registers] $apb_source [join [lsort [dict keys $apb_clocks]] { and }]]
  if {[llength $others]} {
    puts $report "                          outside u_apb_regs and u_apb_reset_sync: [join [lsort $others] {, }]"
  }
  puts $report [format "APB clock          %6.1f ps mean over %d flip-flops, %.1f to %.1f ps" \
    $apb_mean [llength $apb_times] $apb_earliest $apb_latest]
  puts $report [format "APB lead           %6.1f ps ahead of the mean clk register clock" $apb_lead]
  puts $report [format "early margin       %6.1f ps, worst hold from the APB registers into others, %d endpoints" \
    $early_margin [llength $early]]
  puts $report [format "late margin        %6.1f ps, worst hold into the APB registers, %s" \
    $late_margin [join $late_parts {, }]]
  foreach {side path} [list early [lindex $early 0] late [lindex $late 0]] {
    lassign $path slack start end
    puts $report [format "  %-5s %7.1f ps  %s -> %s" $side $slack [point_name $start] [point_name $end]]
  }
  foreach {side path} [list early [lindex $early 0] late [lindex $late 0]] {
    lassign $path slack start end
    if {![get_property $start is_port]} {
      set start [get_cells -of_objects $start]
    }
    puts $report "\nWorst $side path in shift mode, slack [format %.1f $slack] ps"
    close $report
    report_checks -from $start -to $end -path_delay min -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $report_file
    set report [open $report_file a]
  }
  close $report
  puts [format "shift section: APB lead %.1f ps, early margin %.1f ps, late margin %.1f ps" \
    $apb_lead $early_margin $late_margin]
  exit
}

# CONSTRAINTS
# The trees are timed in the functional mode alone. In shift mode the test enable holds every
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

set shift_spef ""
set extracted_spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wire_state "extracted from $::env(SPEF)"
  set shift_spef $::env(SPEF)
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
  set shift_spef $spef_file
  set extracted_spef $spef_file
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
        # A select that the mode holds at a constant, such as a test clock select in the functional
        # mode, passes no clock, so its branch ends at the output.
        if {$kind eq "logic" && [sta::pin_sim_logic_value $output] in {0 1}} {
          continue
        }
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

# SHIFT SECTION
# The margins are reported and not judged, because the sign-off judges hold. A section that can't
# be computed fails the report.
set shift_report [file rootname $report_file]_shift.rpt
set shift_log [file rootname $report_file]_shift.log
file delete $shift_report
set ::env(CLOCK_REPORT_MODE) shift
set ::env(REPORT) $shift_report
set ::env(SHIFT_SDC) $shift_sdc_file
set ::env(SPEF) $shift_spef
set ::env(CLK_REGISTER_MEAN) $register_mean
set shift_status [catch {exec openroad -no_init -exit $script_file >& $shift_log}]
if {$extracted_spef ne ""} {
  file delete $extracted_spef
}
set handle [open $shift_log]
set shift_output [read $handle]
close $handle
set shift_summary ""
if {!$shift_status && [regexp -line {^shift section: (.*)$} $shift_output -> shift_summary]
    && [file exists $shift_report]} {
  set handle [open $shift_report]
  set section [read $handle]
  close $handle
  file delete $shift_report
  set report [open $report_file a]
  puts $report "\n$section"
  close $report
} else {
  set cause [lindex [regexp -all -inline -line {clock report: .*$} $shift_output] end]
  if {$cause eq ""} {
    set cause [lindex [split [string trim $shift_output] "\n"] end]
  }
  regsub {^clock report: } $cause {} cause
  lappend failures "no shift section ($cause, see $shift_log)"
  set shift_summary "not computed"
}

# VERDICT
set summary [format "skew %.1f ps, insertion %.1f ps, SRAM lead %.1f ps, worst slew %.1f ps; shift %s" \
  $skew $register_mean $lead [lindex [lsort -real -decreasing -index 0 $slowest] 0 0] $shift_summary]
if {[llength $failures]} {
  puts "clock report: FAIL $corner, [join $failures {, }]; $summary"
  exit 1
}
puts "clock report: PASS $corner, $summary"
