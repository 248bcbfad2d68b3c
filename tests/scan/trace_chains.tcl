source scripts/spare_list.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]

# SPARE CELLS
# Spare flip-flops of a spare list are left out of the count, unless a chain reaches them.
set spares {}
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  if {[catch {listed_spares $::env(SPARE_LIST)} spares]} {
    error "scan chains: $spares"
  }
}

# NETLIST
# Taps and fill have no function and stay out of the simulation.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CHAINS
# Each chain is followed back from its scan output to its scan input. A scan flop adds one shift
# cycle and, through QN, one inversion. A lockup latch adds neither, since it is open in the half
# cycle before the next flop samples. A chain that ends anywhere but at its own scan input is
# broken: its length then counts the flops between the break and the output.
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan chains: the design has no scan outputs"
}

set lengths {}
set inversions {}
set traced {}
set reached {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set latches 0
  set parity 0
  set complete 0
  set stop ""
  set visited {}
  while 1 {
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      set complete [expr {$source eq "scan_in\[$chain\]"}]
      set stop "port $source"
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set stop "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[dict exists $visited [$inst getName]]} {
      set stop "a loop through [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    if {[string match SDF* $master] && $pin eq "QN"} {
      incr flops
      dict set reached [$inst getName] 1
      set parity [expr {1 - $parity}]
      set input SI
    } elseif {[string match DLL* $master]} {
      incr latches
      set input D
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
    } elseif {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
      set input A
    } else {
      set stop "[$inst getName] ($master)"
      break
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      set stop "[$inst getName] with $input unconnected"
      break
    }
  }
  lappend lengths $flops
  lappend inversions $parity
  lappend traced $complete
  incr chained $flops
  if {$complete} {
    puts [format "scan chain %2d: %5d flops, lockup latches %d, %s" $chain $flops $latches \
      [expr {$parity ? "inverted" : "not inverted"}]]
  } else {
    puts [format "scan chain %2d: BROKEN, %5d flops back from scan_out\[%d\] to %s" $chain $flops $chain $stop]
  }
}

# FLOPS OUTSIDE THE CHAINS
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[dict exists $spares [$inst getName]] && ![dict exists $reached [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
puts "scan chains: $chained of $scan_flops scan flops reached from the scan outputs"
if {[dict size $spares]} {
  puts "scan chains: $spare_flops spare flops of $::env(SPARE_LIST) on no chain, left out"
}

# BENCH PARAMETERS
set file [open $::env(CHAINS) w]
puts $file "localparam int CHAIN_COUNT = $chain_count;"
puts $file "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
puts $file "localparam bit CHAIN_TRACED \[CHAIN_COUNT\] = '{[join $traced {, }]};"
puts $file "localparam int SCAN_FLOPS = $scan_flops;"
close $file
