# FIRST STAGES
# The first stage of every synchronizer stays a plain flop, so that the foreign signal is its only
# input. The synchronizer wrappers name it meta.
proc is_first_stage {inst} {
  regexp {(^|\.)meta(\[[0-9]+\])?(\$|$)} [$inst getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK OF A FLOP
# Follows the clock pin's net back through buffers, inverters and clock gates to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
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
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    set net [$input getNet]
  }
}

# SWAP
# ASAP7's scan flop SDFH has only QN, so a chain inverts at every stage. Flops with an
# asynchronous reset have no scan twin and stay out of the chains, as do the SRAMs.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} {
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> size vt] || [is_first_stage $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

    # new cell under the old name, same pins and place
    set pins {}
    foreach pin {CLK D QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept: $kept"
}

# STITCH
# Chains are cut by location after the first global placement. The flops are sorted south to north
# and cut into bands of equal count, one for each chain. Each band runs east along its southern half
# and back west along its northern half, so both ends of every chain lie by the west edge with the
# scan ports. Within a chain the apb_pclk flops come first, and a lockup latch on apb_pclk holds
# the last of them for half a cycle before the chain goes on in the clk flops.
# A chain that begins at an apb_pclk flop has only about 50 ps from its scan input to that flop in
# functional mode. The port's input delay counts from the core clock's insertion delay, and the
# crossing's bound to apb_pclk ignores the latency. That flop is moved beside the pin, which costs
# its APB paths nothing of their 5 ns.
proc stitch_scan_chains {chain_count lockup_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y [clock_port $inst]]
    }
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set total [llength $flops]

  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set band [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # serpentine
    set half [expr {$length / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set order [concat [lsearch -all -inline -index 3 $order apb_pclk] [lsearch -all -inline -not -index 3 $order apb_pclk]]

    # head
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    lassign [lindex $order 0] head
    if {[lindex $order 0 3] eq "apb_pclk"} {
      set pin [$scan_in getBBox]
      $head setLocation [[$block getCoreArea] xMin] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }

    # links
    set previous [$scan_in getNet]
    set previous_clock ""
    set previous_inst NULL
    foreach flop $order {
      lassign $flop inst x y clock
      if {$previous_clock eq "apb_pclk" && $clock ne "apb_pclk"} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
        set latched [odb::dbNet_create $block "scan_lockup_q_$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latched
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        set previous $latched
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_clock $clock
      set previous_inst $inst
    }
    connect_scan_out $block "scan_out\[$chain\]" $previous
    puts "scan: chain $chain has $length flops"
  }
}

# SCAN OUTPUTS
# Synthesis ties the unused scan outputs low, behind a port buffer or straight from a tie cell.
# The chain's last QN takes over the buffer's input, or gets a buffer of its own.
proc connect_scan_out {block port net} {
  set port_net [[$block findBTerm $port] getNet]
  set driver [net_driver $port_net]
  set cell [$driver getInst]
  if {[string match BUF* [[$cell getMaster] getName]]} {
    set tie [[$cell findITerm A] getNet]
    [$cell findITerm A] connect $net
  } else {
    set tie $port_net
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${port}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$cell getLocation]
    $buffer setPlacementStatus PLACED
  }

  # unloaded tie cells
  set tie_driver [net_driver $tie]
  if {$tie_driver ne "NULL" && [string match TIE* [[[$tie_driver getInst] getMaster] getName]]
      && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [$tie_driver getInst]
    odb::dbNet_destroy $tie
  }
}
