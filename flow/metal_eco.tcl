source flow/settings.tcl
set build_dir $::env(BUILD)
set release_dir $::env(RELEASE_BUILD)
set netlist_patch $::env(NETLIST_PATCH)
set spare_list $::env(SPARE_LIST)
set sdc_dir $::env(SDC_DIR)
set_thread_count $::env(THREADS)
source flow/timing.tcl
source flow/scan.tcl
source flow/clock_source.tcl
read_corner_libraries
read_db $release_dir/final/fno_tile.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc point_text {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "(%.2f, %.2f)" [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]
}

proc tie_value {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match TIEHI* $master]} {
    return 1
  } elseif {[string match TIELO* $master]} {
    return 0
  }
  return ""
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no cell $inst_name in the released layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc split_pin {text} {
  set slash [string last / $text]
  list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]
}

# A port's logic hangs on the output of its input buffer, so that the port keeps one load.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "metal_eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# RELEASED STATE
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SPARE LIST
# A listed spare is free while each input is on a tie net and its outputs drive nothing.
set columns {name master kind cluster x_um y_um}
set file [open $spare_list]
set header [split [string trim [gets $file]] ,]
if {$header ne $columns} {
  error "metal_eco: $spare_list has the header '[join $header ,]', not '[join $columns ,]'"
}
set spare_rows {}
set free {}
set clusters {}
set tie_pattern {}
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set row [split [string trim $line] ,]
  if {[llength $row] != [llength $columns]} {
    error "metal_eco: unreadable line in $spare_list: $line"
  }
  lassign $row name master kind cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "metal_eco: $name of the spare list is no $master in the layout"
  }
  dict set spare_rows $name $row
  switch $kind {
    spare {
      foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          set busy [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
        } else {
          set busy [expr {$net eq "NULL" || [tie_value $net] eq ""}]
        }
        if {$busy} {
          error "metal_eco: listed spare $name is in use at [pin_name $iterm]"
        }
        if {![$iterm isOutputSignal]} {
          dict set tie_pattern $master [[$iterm getMTerm] getName] [tie_value $net]
        }
      }
      dict lappend free $master $name
    }
    tie {
      foreach iterm [signal_iterms $inst] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set clusters $cluster [tie_value [$iterm getNet]] [[$iterm getNet] getName]
        }
      }
      dict set clusters $cluster point [centre $inst]
    }
    default {
      error "metal_eco: unknown kind $kind of $name in $spare_list"
    }
  }
}
close $file
proc free_count {{master ""}} {
  set count 0
  dict for {name spares} $::free {
    if {$master eq "" || $name eq $master} {
      incr count [llength $spares]
    }
  }
  return $count
}
puts "metal_eco: [free_count] free spares of [dict size $free] masters in [dict size $clusters] clusters"

# NETLIST PATCH
# Lines: add_cell NAME MASTER, connect CELL PIN KIND SOURCE, remove_cell NAME.
set patch_cells {}
set connects {}
set removals {}
set file [open $netlist_patch]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set line [regexp -all -inline {\S+} $line]
  switch [lindex $line 0] {
    add_cell {
      lassign $line -> name master
      if {[llength $line] != 3 || [dict exists $patch_cells $name] || [$block findInst $name] ne "NULL"} {
        error "metal_eco: bad or repeated cell in: $line"
      }
      dict set patch_cells $name $master
    }
    connect {
      if {[llength $line] != 5 || [lindex $line 3] ni {clock pin port net at}} {
        error "metal_eco: unreadable line: $line"
      }
      lappend connects [lrange $line 1 end]
    }
    remove_cell {
      lappend removals [lindex $line 1]
    }
    default {
      error "metal_eco: unknown line: $line"
    }
  }
}
close $file

# Every name in the patch must be found before anything changes.
proc patch_pin_exists {cell pin} {
  global patch_cells
  if {[dict exists $patch_cells $cell]} {
    set master [[ord::get_db] findMaster [dict get $patch_cells $cell]]
    return [expr {$master eq "NULL" || [$master findMTerm $pin] ne "NULL"}]
  }
  find_iterm $cell $pin
  return 1
}
foreach connect $connects {
  lassign $connect cell pin kind source
  if {![patch_pin_exists $cell $pin]} {
    error "metal_eco: [dict get $patch_cells $cell] has no pin $pin"
  }
  switch $kind {
    clock - port {
      if {[$block findBTerm $source] eq "NULL"} {
        error "metal_eco: no port $source"
      }
    }
    pin - at {
      lassign [split_pin $source] source_cell source_pin
      if {![patch_pin_exists $source_cell $source_pin]} {
        error "metal_eco: [dict get $patch_cells $source_cell] has no pin $source_pin"
      }
      if {$kind eq "at" && [[find_iterm $source_cell $source_pin] getNet] eq "NULL"} {
        error "metal_eco: $source has no net"
      }
    }
  }
}
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $spare_rows $name]} {
    error "metal_eco: no released cell $name to remove"
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
    error "metal_eco: $name is a register or clock gate, and stays"
  }
}

# SPARES FOR THE PATCH
# Each master of the patch must have a free spare for every cell. Otherwise the stage stops here,
# before any change, with the whole shortfall.
set needed {}
dict for {name master} $patch_cells {
  dict incr needed $master
}
set short 0
dict for {master count} $needed {
  set have [free_count $master]
  if {$count > $have} {
    puts "metal_eco: missing [expr {$count - $have}] of $master, $count in the patch and $have free"
    incr short [expr {$count - $have}]
  }
}
if {$short} {
  error "metal_eco: stopped before any change, $short patch cells have no free spare"
}
puts "metal_eco: [dict size $patch_cells] patch cells, [llength $connects] connections and [llength $removals] removals"

# SPARE CHOICE
# Each patch cell takes the free spare of its master that lies nearest the centre of the cells its
# connections reach: released cells, the input buffers of ports, and patch cells that already have
# their spare.
set net_cells {}
foreach connect $connects {
  lassign $connect cell pin kind source
  if {$kind eq "net"} {
    dict lappend net_cells $source $cell
  }
}
set neighbours {}
proc add_neighbour {cell other} {
  global neighbours patch_cells
  if {[dict exists $patch_cells $cell] && $other ne $cell} {
    dict lappend neighbours $cell $other
  }
}
foreach connect $connects {
  lassign $connect cell pin kind source
  switch $kind {
    pin - at {
      set other [lindex [split_pin $source] 0]
      add_neighbour $cell $other
      add_neighbour $other $cell
    }
    port {
      add_neighbour $cell "port $source"
    }
    net {
      foreach other [dict get $net_cells $source] {
        add_neighbour $cell $other
      }
    }
  }
}

set assigned {}
proc neighbour_point {other} {
  global assigned patch_cells
  set block [ord::get_db_block]
  if {[string match "port *" $other]} {
    set name [string range $other 5 end]
    set driver [net_driver [port_net $name]]
    if {$driver ne "NULL"} {
      return [centre [$driver getInst]]
    }
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  if {[dict exists $assigned $other]} {
    return [centre [$block findInst [dict get $assigned $other]]]
  }
  if {[dict exists $patch_cells $other]} {
    return {}
  }
  centre [$block findInst $other]
}

proc take_spare {master point} {
  global free
  set block [ord::get_db_block]
  set best ""
  foreach name [dict get $free $master] {
    set gap [distance [centre [$block findInst $name]] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

set waiting [lsort [dict keys $patch_cells]]
while {[llength $waiting]} {
  set next {}
  foreach cell $waiting {
    set points {}
    if {[dict exists $neighbours $cell]} {
      foreach other [dict get $neighbours $cell] {
        set point [neighbour_point $other]
        if {[llength $point]} {
          lappend points $point
        }
      }
    }
    if {![llength $points]} {
      lappend next $cell
      continue
    }
    set point [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set spare [take_spare [dict get $patch_cells $cell] $point]
    dict set assigned $cell $spare
    puts [format "metal_eco: %s on %s, %.1f um from the centre of its %d connections at %s" $cell $spare \
      [expr {[distance [centre [$block findInst $spare]] $point] / $dbu}] [llength $points] [point_text $point]]
  }
  if {[llength $next] == [llength $waiting]} {
    error "metal_eco: no released cell or port places [join $next {, }]"
  }
  set waiting $next
}

# EDITS
# Cells and nets under do-not-touch are freed while their pins move, and held again before the
# database is written. Every net that gains or loses a pin is routed again, and every pin that moves
# counts as changed in timing.
set lifted {}
set touched {}
set changed_pins {}
set set_pins {}
proc editable {object} {
  global lifted
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend lifted $object
  }
}
proc move_pin {iterm net} {
  global touched changed_pins set_pins
  editable [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    editable $old
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    editable $net
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  dict set changed_pins [pin_name $iterm] $iterm
  dict set set_pins [pin_name $iterm] 1
}

proc patch_iterm {cell pin} {
  global assigned
  if {[dict exists $assigned $cell]} {
    return [[[ord::get_db_block] findInst [dict get $assigned $cell]] findITerm $pin]
  }
  find_iterm $cell $pin
}

# A patch net is always a new net. The patch names its nets from eco_net_1 on, as release 1.1's patch
# did, so a name that the layout has taken gets the stage's prefix.
set patch_nets {}
proc patch_net {name} {
  global patch_nets
  set block [ord::get_db_block]
  if {![dict exists $patch_nets $name]} {
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} {
      set net_name metal_eco_$name
    }
    if {[$block findNet $net_name] ne "NULL"} {
      error "metal_eco: the net names $name and $net_name are both taken"
    }
    dict set patch_nets $name [odb::dbNet_create $block $net_name]
  }
  dict get $patch_nets $name
}

# A source given as "at CELL/PIN" is the net that the released layout has on that input pin.
set released_inputs {}
foreach connect $connects {
  lassign $connect cell pin kind source
  if {$kind eq "at"} {
    dict set released_inputs $source [[find_iterm {*}[split_pin $source]] getNet]
  }
}

# CLOCK ROOTS
# A clock net's root is the input port whose clock reaches it in the functional mode, or the clock
# gate in the way. It is followed back through buffers and inverters, and through the one live input
# of any other gate, such as the APB clock select.
set roots {}
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root unknown
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne "unknown"} {
      break
    }
    set driver [signal_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[string match ICG* [$master getName]]} {
      set root [$cell getName]
      break
    }
    if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]} {
      break
    }
    set live [lsearch -all -inline -not -exact [lmap input [signal_inputs $cell] {
      expr {[functional_constant [$input getNet]] eq "" ? [$input getNet] : ""}
    }] ""]
    if {[llength $live] != 1} {
      break
    }
    set net [lindex $live 0]
  }
  dict set roots $name $root
  return $root
}

# The clock pins of patch cells that the patch puts on a port or a released net are held for a leaf
# of the same root. A clock pin on a patch net stays there, behind its new clock gate.
global_route -start_incremental
set clock_pins {}
foreach connect $connects {
  lassign $connect cell pin kind source
  set iterm [patch_iterm $cell $pin]
  if {[dict exists $assigned $cell] && [[$iterm getMTerm] getSigType] eq "CLOCK" && $kind ne "net"} {
    switch $kind {
      clock - port {
        set root $source
      }
      pin {
        set root [clock_root [[patch_iterm {*}[split_pin $source]] getNet]]
      }
      at {
        set root [clock_root [dict get $released_inputs $source]]
      }
    }
    if {$root eq "unknown"} {
      error "metal_eco: no clock port or clock gate reaches $cell/$pin from $source"
    }
    lappend clock_pins $cell $pin $root
    continue
  }
  switch $kind {
    net {
      set net [patch_net $source]
    }
    pin {
      set net [[patch_iterm {*}[split_pin $source]] getNet]
      if {$net eq "NULL"} {
        error "metal_eco: $source drives no net"
      }
    }
    port {
      set net [port_net $source]
    }
    at {
      set net [dict get $released_inputs $source]
    }
    clock {
      error "metal_eco: the clock of $cell/$pin goes to a pin that takes no clock"
    }
  }
  move_pin $iterm $net
}
puts "metal_eco: [dict size $changed_pins] pins connected as the patch says, [dict size $patch_nets] new nets"

# CLOCK LEAVES
# A new clock pin takes the leaf net of the nearest released flip-flop whose leaf has the same root,
# so the tree changes only at that leaf. A leaf takes new sinks up to 24 pins, as release 1.1
# allowed, and the leaves that clock a chain's head take none, since the head's hold from its scan
# input port is short. The clock port that a flip-flop's clock comes from, through clock gates too,
# is its domain in the scan chains.
set leaf_sink_limit 24
set leaf_clocks {}
proc leaf_clock {inst} {
  global leaf_clocks
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    return unknown
  }
  if {![dict exists $leaf_clocks [$leaf getName]]} {
    dict set leaf_clocks [$leaf getName] [clock_source $inst]
  }
  dict get $leaf_clocks [$leaf getName]
}

# A chain's head takes its scan input from the port, straight or through buffers: the port's own and
# the hold delay that release 1.2 put ahead of the APB heads.
proc chain_head {flop} {
  set net [[$flop findITerm SI] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set released_flops {}
set leaf_sinks {}
set head_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $spare_rows [$inst getName]]
      || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  set head [chain_head $inst]
  set leaf [[$inst findITerm CLK] getNet]
  lappend released_flops [list $inst [leaf_clock $inst] [clock_root $leaf] $head]
  dict set leaf_sinks [$leaf getName] [llength [$leaf getITerms]]
  if {$head} {
    dict set head_leaves [$leaf getName] 1
  }
}

# A flip-flop near the cell, of the given clock domain, or with room on a leaf of the given root.
proc nearest_flop {inst clock {room 0}} {
  global released_flops leaf_sinks head_leaves leaf_sink_limit
  set point [centre $inst]
  set nearest NULL
  foreach entry $released_flops {
    lassign $entry flop flop_clock flop_root head
    if {($room ? $flop_root : $flop_clock) ne $clock || $head} {
      continue
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$room && ([dict exists $head_leaves $leaf] || [dict get $leaf_sinks $leaf] >= $leaf_sink_limit)} {
      continue
    }
    set gap [distance [centre $flop] $point]
    if {$nearest eq "NULL" || $gap < $nearest_gap} {
      set nearest $flop
      set nearest_gap $gap
    }
  }
  if {$nearest eq "NULL"} {
    error "metal_eco: no released flip-flop of $clock [expr {$room ? "with room on its leaf " : ""}]near [$inst getName]"
  }
  return $nearest
}

foreach {cell pin root} $clock_pins {
  set inst [[patch_iterm $cell $pin] getInst]
  set nearest [nearest_flop $inst $root 1]
  set leaf [[$nearest findITerm CLK] getNet]
  move_pin [$inst findITerm $pin] $leaf
  dict incr leaf_sinks [$leaf getName]
  puts "metal_eco: $cell clocked from [$leaf getName] of $root, now [dict get $leaf_sinks [$leaf getName]] pins"
}

# SCAN CHAINS
# A new flip-flop goes into the chain ahead of the nearest released flip-flop of its own clock that
# is not a chain's head, and takes that flip-flop's scan enable. So an apb_pclk flip-flop joins the
# APB part of its chain ahead of the lockup latch, a clk one a clk part, and no new flip-flop ends a
# chain.
set scan_links 0
dict for {cell spare} $assigned {
  set flop [$block findInst $spare]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  if {[regexp {(^|\.)meta(\[[0-9]+\])?(\$|$)} $cell]} {
    error "metal_eco: $cell is a synchronizer's first stage, which needs a plain flip-flop and no spare has one"
  }
  set clock [leaf_clock $flop]
  if {$clock eq "unknown"} {
    error "metal_eco: no clock port reaches $cell on $spare"
  }
  set nearest [nearest_flop $flop $clock]
  move_pin [$flop findITerm SE] [[$nearest findITerm SE] getNet]
  set link [$nearest findITerm SI]
  set previous [$link getNet]
  move_pin [$flop findITerm SI] $previous
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block metal_eco_scan_$scan_links]
    move_pin [$flop findITerm QN] $output
  }
  move_pin $link $output
  incr scan_links
  puts "metal_eco: $cell on $spare ($clock) enabled as [$nearest getName] and in its chain ahead of it, after [[[net_driver $previous] getInst] getName]"
}
puts "metal_eco: $scan_links flip-flops put in scan chains"

# REMOVED CELLS
# A released cell that the patch removes stays where it is: its inputs go to the tie nets of the
# nearest cluster and its outputs are left open. Each input takes the tie value that the spares of
# the same master have on that pin, or low where no spare has the master.
set left_open {}
foreach name $removals {
  set inst [$block findInst $name]
  set point [centre $inst]
  set nearest ""
  dict for {cluster ties} $clusters {
    if {![dict exists $ties 0] || ![dict exists $ties 1]} {
      continue
    }
    set gap [distance [dict get $ties point] $point]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $cluster
      set nearest_gap $gap
    }
  }
  if {$nearest eq ""} {
    error "metal_eco: no cluster with both tie nets for the removal of $name"
  }
  set master [[$inst getMaster] getName]
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      lappend left_open $iterm
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set value [expr {[dict exists $tie_pattern $master $pin] ? [dict get $tie_pattern $master $pin] : 0}]
    move_pin $iterm [$block findNet [dict get $clusters $nearest $value]]
  }
  puts "metal_eco: $name ($master) left in place, inputs tied in $nearest"
}
foreach iterm $left_open {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    error "metal_eco: [pin_name $iterm] that the patch removes still drives [$net getName]"
  }
  move_pin $iterm NULL
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# Every input of a spare in use must have been connected by the patch or above.
dict for {cell spare} $assigned {
  foreach iterm [signal_iterms [$block findInst $spare]] {
    if {![$iterm isOutputSignal] && ![dict exists $set_pins [pin_name $iterm]]} {
      error "metal_eco: the patch leaves $cell/[[$iterm getMTerm] getName] on $spare tied"
    }
  }
}

# Released cells whose every load moved away stay in place and drive nothing.
set idle {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [tie_value $net] eq ""} {
    lappend idle [pin_name $driver]
  }
}
if {[llength $idle]} {
  puts "metal_eco: [llength $idle] released outputs drive nothing now: [join $idle {, }]"
}

# ROUTING
# Only the nets that gained or lost a pin lose their wires and are routed again. A pin that the
# router finds no way into stops it (DRT-1231), also on nets that the change did not touch. Those
# nets lose their wires too, and the route runs once more.
proc route_touched {round} {
  global touched work_dir
  set block [ord::get_db_block]
  set names [lsort [dict keys $touched]]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "metal_eco: round $round, [llength $names] nets routed again: [join $names {, }]"
  global_route -end_incremental
  set violations $work_dir/drc_$round.rpt
  if {[catch {detailed_route -output_drc $violations -verbose 1} message]} {
    set again {}
    foreach {- pin} [regexp -all -inline {access point for (\S+)} $message] {
      set pin [string trimright $pin .]
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend again [$iterm getNet]
      }
    }
    if {![llength $again]} {
      error $message
    }
    puts "metal_eco: round $round, no access to pins of [llength $again] nets, routed again: [join [lmap net $again {$net getName}] {, }]"
    global_route -start_incremental
    foreach net $again {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $violations -verbose 1
  }
  set markers 0
  if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "metal_eco: round $round, $markers router DRC violations"
  set touched {}
  return $markers
}

# TIMING MODES
# Both modes are timed in this session. The functional mode has the scenes of the corners, and shift
# mode two scenes of its own. The parasitics reach only the scenes that exist when they are read,
# and the constraints are read after them, since their port budgets refer to the clock arrivals.
proc corner_library_files {process} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}
set scenes {func {slow fast} shift {shift_slow shift_fast}}
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [corner_library_files [dict get $corners slow]]
define_scene shift_fast -mode shift -liberty [corner_library_files [dict get $corners fast]]
define_process_corner -ext_model_index 0 X

proc report_slacks {step} {
  global scenes
  set text {}
  dict for {mode names} $scenes {
    set_mode $mode
    lassign $names slow fast
    lappend text [format "%s setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $mode \
      [worst_slack -max -scene $slow] [worst_slack -min -scene $fast] [worst_slack -min -scene $slow]]
  }
  puts "metal_eco: $step, worst slack: [join $text {; }]"
}

# HOLD
# A path through a changed pin that is short of the hold margin at the fast corner, in either mode,
# takes a spare delay cell ahead of its endpoint each round: a BUFx2, or a pair of inverters once
# those run out. Paths that the change does not reach are left as released.
proc hold_shortfall {} {
  global scenes hold_margin changed_pins
  set pins {}
  dict for {name iterm} $changed_pins {
    set inst [sta::db_inst_to_sta [$iterm getInst]]
    set pin [$inst find_pin [[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  set shortfall {}
  dict for {mode names} $scenes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -through $pins -scenes [lindex $names 1] -slack_max $hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set missing [expr {$hold_margin - [get_property $path slack]}]
      set name [get_full_name $end]
      if {![dict exists $shortfall $name] || [lindex [dict get $shortfall $name] 1] < $missing} {
        dict set shortfall $name [list $end $missing]
      }
    }
  }
  return $shortfall
}

proc add_delay {end} {
  global free crossing_delay_cell hold_cells
  set block [ord::get_db_block]
  if {[$end is_top_level_port]} {
    error "metal_eco: hold short at the port [get_full_name $end], which takes no delay cell here"
  }
  set iterm [sta::sta_to_db_pin $end]
  set point [centre [$iterm getInst]]
  if {[free_count $crossing_delay_cell]} {
    set chain [list [take_spare $crossing_delay_cell $point]]
  } elseif {[free_count INVx1_ASAP7_75t_R] >= 2} {
    set chain [list [take_spare INVx1_ASAP7_75t_R $point] [take_spare INVx1_ASAP7_75t_R $point]]
  } else {
    return 0
  }
  set net [$iterm getNet]
  foreach spare $chain {
    set cell [$block findInst $spare]
    set output [odb::dbNet_create $block metal_eco_hold_[dict size $hold_cells]]
    move_pin [$cell findITerm A] $net
    move_pin [$cell findITerm Y] $output
    set net $output
    dict set hold_cells $spare [get_full_name $end]
  }
  move_pin $iterm $net
  puts "metal_eco: hold delay [join $chain { and }] ahead of [get_full_name $end]"
  return 1
}

set work_dir $build_dir/metal_eco
file mkdir $work_dir
set hold_cells {}
set round 1
while 1 {
  set markers [route_touched $round]
  foreach object $lifted {
    $object setDoNotTouch 1
  }
  set lifted {}
  write_db $work_dir/fno_tile.odb
  write_def $work_dir/fno_tile.def

  # Extraction drops the router's patches from the database in memory, so the database is written
  # before it in each round.
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $work_dir/fno_tile.spef
  read_spef $work_dir/fno_tile.spef
  if {$round == 1} {
    dict for {mode names} $scenes {
      set_mode $mode
      read_sdc $sdc_dir/fno_tile_$mode.sdc
      set_propagated_clock [all_clocks]
    }
  }
  report_slacks "round $round"

  set shortfall [hold_shortfall]
  if {![dict size $shortfall]} {
    break
  }
  set worst [tcl::mathfunc::max {*}[lmap {name entry} $shortfall {lindex $entry 1}]]
  puts [format "metal_eco: round %d, %d endpoints short of the hold margin, by up to %.1f ps: %s" $round \
    [dict size $shortfall] $worst [join [dict keys $shortfall] {, }]]
  if {$round == 10} {
    error [format "metal_eco: %d endpoints still short of the hold margin after 10 rounds, by up to %.1f ps" [dict size $shortfall] $worst]
  }
  global_route -start_incremental
  set unrepaired 0
  dict for {name entry} $shortfall {
    if {![add_delay [lindex $entry 0]]} {
      incr unrepaired
    }
  }
  if {$unrepaired} {
    error [format "metal_eco: the spare BUFx2 and inverter pairs ran out with %d endpoints short of the hold margin, by up to %.1f ps" $unrepaired $worst]
  }
  incr round
}

# CHECKS
# No cell may have been added, removed, resized, moved or turned.
set altered {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend altered $name
  }
}
if {[llength $altered] || [llength [$block getInsts]] != [dict size $cells]} {
  error "metal_eco: cells differ from the released layout: [join [lrange $altered 0 9] {, }]"
}

# The test input trees are held constant by case analysis, which hides their slew, so the case is
# lifted while the limits are counted.
set failures {}
set test_inputs {scan_en test_mode}
dict for {mode names} $scenes {
  set_mode $mode
  lassign $names slow fast
  foreach {side scene} [list max $slow min $fast min $slow] {
    set slack [worst_slack -$side -scene $scene]
    if {$slack < 0} {
      report_checks -path_delay $side -scenes $scene -fields {slew capacitance fanout}
      lappend failures [format "%s %s slack %.1f ps in %s" $mode [expr {$side eq "max" ? "setup" : "hold"}] $slack $scene]
    }
  }
  set case [expr {$mode eq "shift"}]
  unset_case_analysis [get_ports $test_inputs]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  set_case_analysis $case [get_ports $test_inputs]
  puts "metal_eco: $mode, $limits slew, capacitance and fanout violations, the test input trees included"
  if {$limits} {
    lappend failures "$limits limit violations in $mode"
  }
}
if {[llength $failures]} {
  error "metal_eco: [join $failures {, }]"
}

# RESULTS
set final_dir $build_dir/final
file mkdir $final_dir
foreach suffix {odb def spef} {
  file rename -force $work_dir/fno_tile.$suffix $final_dir/fno_tile.$suffix
}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[llength [lsearch -all -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]] == 0} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $final_dir/fno_tile.v
set_mode func
write_timing_report $final_dir/timing.rpt

# The spares in use, with the patch cell or hold endpoint that each serves, and the list of those
# still free, with the header of the input list.
set uses {}
dict for {cell spare} $assigned {
  dict set uses $spare $cell
}
dict for {spare end} $hold_cells {
  dict set uses $spare "hold delay ahead of $end"
}
set file [open $final_dir/used_spares.csv w]
puts $file [join [concat $columns use] ,]
foreach spare [lsort [dict keys $uses]] {
  puts $file [join [concat [dict get $spare_rows $spare] [list [dict get $uses $spare]]] ,]
}
close $file
set file [open $final_dir/spares.csv w]
puts $file [join $columns ,]
dict for {name row} $spare_rows {
  if {![dict exists $uses $name]} {
    puts $file [join $row ,]
  }
}
close $file

set counts {}
dict for {spare -} $uses {
  dict incr counts [lindex [dict get $spare_rows $spare] 1]
}
puts "metal_eco: [dict size $uses] spares used, [dict size $hold_cells] of them as hold delay: [join [lmap {master count} $counts {format "%d %s" $count $master}] {, }]"
puts "metal_eco: [free_count] spares left free, $markers router DRC violations"
