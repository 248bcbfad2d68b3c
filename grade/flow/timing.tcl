source flow/timing.tcl

# APB REGISTERS
# The registers and latches behind the test clock select, followed through buffers and inverters.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc apb_sinks {} {
  global select_prefix
  set select [[ord::get_db_block] findInst $select_prefix.u_select]
  if {$select eq "NULL"} {
    error "no $select_prefix.u_select"
  }
  tree_sinks [[$select findITerm Y] getNet]
}

# The timer counts the APB registers as clk's too, through the select's test input, even where
# test_mode holds it shut. The register clock of the reports is clk's own tree.
proc register_clock_pins {} {
  set apb {}
  foreach inst [apb_sinks] {
    dict set apb [string map {\\ {}} [$inst getName]] 1
  }
  set srams {}
  foreach pin [sram_clock_pins] {
    dict set srams [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![dict exists $srams [get_full_name $pin]] && ![get_property $cell is_clock_gate]
        && ![dict exists $apb [string map {\\ {}} [get_full_name $cell]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# SLVT CEILING
# A repair may pick SLVT cells only while the share is under the ceiling. Above it, SLVT cells with
# the most setup slack go back to LVT, a batch at a time, until the share is at the ceiling. A cell
# whose paths then fall under the margin takes SLVT again and is left alone. The two flavours share
# footprint and pins, so nothing moves.
proc slvt_gate {} {
  global slvt_ceiling slvt_cells dont_use_cells
  unset_dont_use $slvt_cells
  if {[slvt_share] >= $slvt_ceiling} {
    set_dont_use $slvt_cells
  }
  set_dont_use $dont_use_cells
}

proc setup_slack_at {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}

proc swap_flavour {inst from to} {
  set master [[ord::get_db] findMaster [regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to"]]
  $inst swapMaster $master
}

proc slvt_recover {step {margin 10}} {
  global slvt_ceiling
  set block [ord::get_db_block]
  set before [slvt_share]
  set refused {}
  set recovered 0
  while 1 {
    set cells 0
    set slvt 0
    set candidates {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
      }
      incr cells
      if {![string match *_ASAP7_75t_SL $name]} {
        continue
      }
      incr slvt
      if {![$inst isDoNotTouch] && ![dict exists $refused [$inst getName]]} {
        lappend candidates [list $inst [setup_slack_at $inst]]
      }
    }
    set excess [expr {$slvt - int(floor($slvt_ceiling / 100.0 * $cells))}]
    if {$excess <= 0} {
      break
    }
    set batch {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      if {[llength $batch] >= $excess || [lindex $candidate 1] < $margin} {
        break
      }
      lappend batch [lindex $candidate 0]
    }
    if {![llength $batch]} {
      break
    }
    foreach inst $batch {
      swap_flavour $inst SL L
    }
    set kept 0
    foreach inst $batch {
      if {[setup_slack_at $inst] < $margin} {
        swap_flavour $inst L SL
        dict set refused [$inst getName] 1
      } else {
        incr kept
      }
    }
    incr recovered $kept
    if {!$kept} {
      break
    }
  }
  puts [format "%s SLVT %.2f%% after the repair, %d cells back to LVT, %.2f%% now, ceiling %.1f%%" \
    $step $before $recovered [slvt_share] $slvt_ceiling]
}

# PLACED FIGURES
# Cells (taps included, macros not), utilization of cells and macros over the core, the SLVT share
# and setup at the one corner that the placement stages read.
proc report_placed {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr cells
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s %d cells, utilization %.1f%%, %.2f%% SLVT, setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
    $stage $cells [expr {100.0 * $area / $core_area}] [slvt_share] [worst_slack -max] [total_negative_slack -max]]
}
