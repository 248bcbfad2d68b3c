# LIBRARIES BY CORNER
# Sequential cells are read in LVT alone, so flops, latches and clock gates stay LVT. The SRAM views
# are typical only and serve both corners.
proc read_corner_libraries {} {
  global corners platform_dir
  set lib_dir $platform_dir/lib/NLDM
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach vt {LVT RVT SLVT} {
      foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
      }
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
    foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# CLOCK ARRIVALS
# Arrivals are taken midway between early and late, as the port budgets take them.
proc pin_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc sram_clock_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The register clock pins of clk, without clock gates and SRAMs.
proc register_clock_pins {} {
  set srams {}
  foreach pin [sram_clock_pins] {
    dict set srams [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![dict exists $srams [get_full_name $pin]] && ![get_property [$pin instance] is_clock_gate]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The register clock pins of apb_pclk, without clock gates.
proc apb_clock_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock apb_pclk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_clock_gate]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean arrival of apb_pclk at its registers, at one corner.
proc apb_clock_mean {corner} {
  set times [lmap pin [apb_clock_pins] {pin_arrival $pin $corner apb_pclk}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# {corner {mean earliest latest}} of the register clock, at every corner or the ones named.
proc register_clock {{names {}}} {
  global corners
  if {![llength $names]} {
    set names [dict keys $corners]
  }
  set pins [register_clock_pins]
  set found {}
  foreach corner $names {
    set times [lmap pin $pins {pin_arrival $pin $corner}]
    dict set found $corner [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $found
}

# {lead earliest latest} of the SRAM clock pins at one corner. The lead counts from the latest.
proc sram_clock_lead {corner} {
  set times [lmap pin [sram_clock_pins] {pin_arrival $pin $corner}]
  set mean [lindex [dict get [register_clock $corner] $corner] 0]
  set latest [tcl::mathfunc::max {*}$times]
  list [expr {$mean - $latest}] [tcl::mathfunc::min {*}$times] $latest
}

# CLOCK TREE PINS
# Each clock is followed from its port through buffers, inverters and clock gates. The result pairs
# every input pin on the way with its kind: register (registers and macros) or tree.
proc clock_tree_pins {} {
  set found {}
  set seen {}
  foreach clock [all_clocks] {
    set pending [get_nets -of_objects [get_property $clock sources]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]
            || ([get_property $pin is_register_clock] && ![get_property $cell is_clock_gate])} {
          lappend found $pin register
          continue
        }
        # A clock that reaches a register's data pin ends there.
        if {[dict exists $seen [get_full_name $cell]] || (![get_property $cell is_clock_gate]
            && [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]])} {
          continue
        }
        dict set seen [get_full_name $cell] 1
        lappend found $pin tree
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return $found
}

# SLVT SHARE
# Counted as the project's own check counts it: macros are cells, taps, fill and decap are not.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / $cells}
}

# STAGE FIGURES
# Each line begins with the stage's name and, where a stage reports more than once, the step.
proc report_stage {stage {step ""}} {
  global corners
  if {$step ne ""} {
    set stage "$stage: $step,"
  } else {
    set stage "$stage:"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {![$master isBlock]} {
      incr cells
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s %d cells, utilization %.1f%% (cells and macros over the core, no fill)" \
    $stage $cells [expr {100.0 * $area / $core_area}]]

  set register [register_clock]
  foreach corner [dict keys $corners] {
    lassign [dict get $register $corner] mean earliest latest
    lassign [sram_clock_lead $corner] lead sram_earliest sram_latest
    puts [format "%s %s corner, register clock %.1f ps mean, %.1f to %.1f ps (skew %.1f ps), SRAM clock %.1f to %.1f ps, SRAM lead %.1f ps" \
      $stage $corner $mean $earliest $latest [expr {$latest - $earliest}] $sram_earliest $sram_latest $lead]
  }
  set slews {register 0.0 tree 0.0}
  foreach {pin kind} [clock_tree_pins] {
    dict set slews $kind [expr {max([dict get $slews $kind], [get_property $pin slew_max])}]
  }
  puts [format "%s largest clock pin slew %.1f ps at registers and macros, %.1f ps at tree cells and gates, at the slow corner" \
    $stage [dict get $slews register] [dict get $slews tree]]
  puts [format "%s %.2f%% of the cells SLVT (taps, fill and decap left out)" $stage [slvt_share]]
  puts [format "%s setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
    $stage [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  puts [format "%s hold WNS %.1f ps, TNS %.1f ps at the fast corner" \
    $stage [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
}

proc write_timing_report {file} {
  report_design_area > $file
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} >> $file
  report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
