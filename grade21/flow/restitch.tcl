# SCAN ORDER ON THE TREE
# The chains are stitched again once the clock tree stands. Each chain keeps its scan input, its
# apb_pclk head with the lockup latch, and its scan output buffer. The clk flops are dealt to the
# chains as whole leaves, from south to north, and each chain runs through its leaves in the order
# of the tree: the leaves of one clock gate or branch follow each other, and the branches follow a
# path east along the band's southern half and back west along its northern half. A link inside a
# leaf then has almost no skew at either corner.

proc scan_inst_of {iterm} {
  set inst [$iterm getInst]
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : "NULL"}
}

# The scan input that a net reaches directly or through the repair's buffers and inverter pairs.
proc scan_load {net} {
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        if {$inverted} {
          error "scan order: [$inst getName] takes its scan input inverted"
        }
        return $iterm
      }
      if {$pin eq "A" && [regexp {^(BUF|INV)} $master] && ![$inst isDoNotTouch]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  return NULL
}

# A net and the nets above it through buffers and inverter pairs, which the repair may have put in
# front of a scan output's own buffer.
proc upstream_nets {net} {
  set nets [dict create $net 1]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[[$driver getInst] findITerm A] getNet]
    if {!$inverted} {
      dict set nets $net 1
    }
  }
  return $nets
}

# Buffers and inverters left without a load once the old links are gone.
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc latch_load {net lockup_cell} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $lockup_cell && [[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_buffer {block port} {
  set net [[$block findBTerm $port] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan order: $port is not driven by a buffer"
  }
  [$driver getInst] findITerm A
}

# Clock nets from a pin's net up to the port, the port's net first.
proc clock_path {net} {
  set path [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [lreverse $path]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend path $net
  }
  error "scan order: no clock port above [[lindex $path 0] getName]"
}

proc restitch_scan_chains {chain_count lockup_cell link_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set apb {}
  foreach inst [apb_sinks] {
    dict set apb [$inst getName] 1
  }

  # PRESENT CHAINS
  set heads {}
  set tails {}
  set apb_counts {}
  set chained {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm Y] getNet]
    }
    set tail [output_buffer $block "scan_out\[$chain\]"]
    set tail_nets [upstream_nets [$tail getNet]]
    set apb_count 0
    set head ""
    while 1 {
      set si [scan_load $net]
      if {$si ne "NULL"} {
        set inst [$si getInst]
        if {[dict exists $apb [$inst getName]] && $head eq ""} {
          incr apb_count
        } elseif {$head eq ""} {
          set head $net
        }
        if {$head ne ""} {
          if {[dict exists $chained [$inst getName]]} {
            error "scan order: [$inst getName] is on two chains"
          }
          dict set chained [$inst getName] $inst
        }
        if {[dict exists $tail_nets $net]} {
          error "scan order: chain $chain feeds its scan output and [$inst getName] from one net"
        }
        set net [[$inst findITerm QN] getNet]
        continue
      }
      set latch [latch_load $net $lockup_cell]
      if {$latch ne "NULL" && $head eq ""} {
        set net [[$latch findITerm Q] getNet]
        continue
      }
      break
    }
    if {![dict exists $tail_nets $net]} {
      error "scan order: chain $chain stops at [$net getName] short of its scan output"
    }
    if {$head eq ""} {
      error "scan order: chain $chain has no clk flop"
    }
    lappend heads $head
    lappend tails $tail
    lappend apb_counts $apb_count
  }

  # Every scan flop that is not a spare and not on apb_pclk must be on a chain.
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
        && ![dict exists $apb [$inst getName]] && ![dict exists $chained [$inst getName]]} {
      incr loose
    }
  }
  if {$loose} {
    error "scan order: $loose scan flops are on no chain"
  }

  # LEAVES
  set leaves {}
  dict for {name inst} $chained {
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend leaves [$leaf getName] [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set leaf_list {}
  dict for {name members} $leaves {
    set ys [lmap member $members {lindex $member 2}]
    lappend leaf_list [list $name [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
  }
  set leaf_list [lsort -real -index 1 $leaf_list]

  # CHAINS BY LEAVES
  # Chain lengths count the apb_pclk head, and each chain takes leaves while its length is under
  # its share of the running total.
  set total [expr {[dict size $chained] + [tcl::mathop::+ {*}$apb_counts]}]
  set core [$block getCoreArea]
  set east [expr {double([$core xMax]) / $dbu}]
  set members_of {}
  set filled 0
  set chain 0
  set taken [lindex $apb_counts 0]
  foreach leaf $leaf_list {
    set size [llength [lindex $leaf 2]]
    set share [expr {double($total) * ($chain + 1) / $chain_count}]
    if {$chain < $chain_count - 1 && $filled + $taken + $size / 2.0 > $share} {
      incr filled $taken
      incr chain
      set taken [lindex $apb_counts $chain]
    }
    dict lappend members_of $chain {*}[lindex $leaf 2]
    incr taken $size
  }

  # ORDER AND LINKS
  set link_lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [dict get $members_of $chain]
    set ys [lsort -real [lmap member $members {lindex $member 2}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]

    # position along the chain's path, east on the south half and west on the north half
    set keyed {}
    set sums {}
    foreach member $members {
      lassign $member inst x y
      set position [expr {$y < $middle ? $x : 2 * $east - $x}]
      set path [clock_path [[$inst findITerm CLK] getNet]]
      lappend keyed [list $inst $position $path]
      foreach net $path {
        dict incr counts $net
        dict set sums $net [expr {([dict exists $sums $net] ? [dict get $sums $net] : 0.0) + $position}]
      }
    }
    set sort_keys {}
    foreach item $keyed {
      lassign $item inst position path
      set key {}
      foreach net $path {
        lappend key [format %012.3f [expr {[dict get $sums $net] / [dict get $counts $net]}]] [$net getName]
      }
      lappend key [format %012.3f $position]
      lappend sort_keys [list $inst $key]
    }
    unset counts
    set order [lmap item [lsort -command compare_scan_keys $sort_keys] {lindex $item 0}]

    set previous [lindex $heads $chain]
    set previous_inst ""
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      if {$previous_inst ne ""} {
        lassign [$previous_inst getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        lappend link_lengths [list [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}] [$previous_inst getName] [$inst getName]]
      }
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
    puts "scan order: chain $chain has [expr {[llength $order] + [lindex $apb_counts $chain]}] flops, [lindex $apb_counts $chain] on apb_pclk"
  }

  puts "scan order: [remove_idle_buffers] buffers of the old links removed"

  set lengths [lsort -real -decreasing -index 0 $link_lengths]
  set over 0
  foreach link $lengths {
    if {[lindex $link 0] > $link_report} {
      incr over
      puts [format "scan order: link of %.1f um from %s to %s" {*}$link]
    }
  }
  set sum [tcl::mathop::+ {*}[lmap link $lengths {lindex $link 0}]]
  puts [format "scan order: %d links, %.0f um in all, longest %.1f um, %d over %.0f um" \
    [llength $lengths] $sum [lindex $lengths 0 0] $over $link_report]
}

proc compare_scan_keys {a b} {
  set first [lindex $a 1]
  set second [lindex $b 1]
  foreach x $first y $second {
    if {$x eq $y} {
      continue
    }
    if {$x eq ""} {
      return -1
    }
    if {$y eq ""} {
      return 1
    }
    return [string compare $x $y]
  }
  return 0
}
