proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# FUNCTIONAL CONSTANTS
# The value that a net holds in the functional mode, where test_mode and scan_en are 0, or an empty
# string where it is not held. Tie cells, buffers, inverters and simple AND, NAND, OR and NOR gates
# are followed. Every other cell counts as live.
proc functional_constant {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [expr {[$bterm getName] in {test_mode scan_en} ? 0 : ""}]
    }
  }
  set driver [signal_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[string match TIEHI* $master]} {
    return 1
  } elseif {[string match TIELO* $master]} {
    return 0
  } elseif {[regexp {^(BUF|HB)} $master]} {
    lassign {"" AND} inverted gate
  } elseif {[string match INV* $master]} {
    lassign {N AND} inverted gate
  } elseif {![regexp {^(N?)(AND|OR)[2-5]x} $master -> inverted gate]} {
    return ""
  }

  # A buffer or inverter is taken as a gate of one input.
  set controlling [expr {$gate eq "AND" ? 0 : 1}]
  set inputs [signal_inputs $cell]
  set value [expr {[llength $inputs] ? 1 - $controlling : ""}]
  foreach input $inputs {
    set input_value [functional_constant [$input getNet] [expr {$depth + 1}]]
    if {$input_value eq $controlling} {
      set value $controlling
      break
    } elseif {$input_value eq ""} {
      set value ""
    }
  }
  if {$value eq ""} {
    return ""
  }
  expr {$inverted eq "N" ? 1 - $value : $value}
}

# CLOCK SOURCE
# The input port whose clock reaches a register's or latch's CLK pin in the functional mode. The
# path runs back through buffers and inverters, through a clock gate's CLK pin, and through any
# other gate by the one input that is not held constant. Where no single port can be named, the
# answer is "unknown": a constant clock net, a register or macro on the path, or a gate with no
# live input or with several.
proc clock_source {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return unknown
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[functional_constant $net] eq "" ? [$bterm getName] : "unknown"}]
      }
    }
    set driver [signal_driver $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    set inputs [signal_inputs $cell]
    if {[string match ICG* [$master getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [$master getName]]} {
      return unknown
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      if {[functional_constant $net] ne ""} {
        return unknown
      }
      set live {}
      foreach input $inputs {
        if {[functional_constant [$input getNet]] eq ""} {
          lappend live [$input getNet]
        }
      }
      if {[llength $live] != 1} {
        return unknown
      }
      set net [lindex $live 0]
    }
  }
  return unknown
}
