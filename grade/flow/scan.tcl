# The swap and the stitch are those of the 1.40 GHz flow. Only the clock tracer differs: the APB
# registers take their clock through the test clock select, whose first input leads back to clk,
# and the stitch must see them on apb_pclk to put them at the head of a chain ahead of a lockup
# latch.
source flow/scan.tcl

# FUNCTIONAL VALUE
# The value that a net keeps in the functional mode, where test_mode and scan_en are 0, or an empty
# string where it toggles. Ports, tie cells, buffers, inverters and plain AND, NAND, OR and NOR
# gates are followed, and any other cell is taken to toggle.
proc functional_value {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [expr {[$bterm getName] in {test_mode scan_en} ? 0 : ""}]
    }
  }
  set driver [net_driver $net]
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
  set controlling [expr {$gate eq "AND" ? 0 : 1}]
  set value [expr {1 - $controlling}]
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [functional_value [$iterm getNet] [expr {$depth + 1}]]
    if {$input eq $controlling} {
      set value $controlling
      break
    } elseif {$input eq ""} {
      set value ""
    }
  }
  if {$value eq ""} {
    return ""
  }
  expr {$inverted eq "N" ? 1 - $value : $value}
}

# CLOCK OF A FLOP
# Follows the clock pin's net back to its port: through a clock gate by its CLK pin, through a
# buffer or inverter, and through any other gate by the one input that toggles in the functional
# mode. A gate with no such input or with several stops the stage.
proc functional_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan: no clock source for [$inst getName]"
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set live {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [functional_value [$iterm getNet]] eq ""} {
        lappend live [$iterm getNet]
      }
    }
    if {[llength $live] != 1} {
      error "scan: the clock of [$inst getName] passes [$cell getName] by [llength $live] toggling inputs"
    }
    set net [lindex $live 0]
  }
  error "scan: the clock of [$inst getName] was not traced to a port"
}

proc clock_port {inst} {
  functional_clock_port $inst
}
