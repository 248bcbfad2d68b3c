set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT)
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# FLOP
# Chain 5 is followed back from its output to the first flop, 400 or more flops back, whose scan
# input comes straight from the previous flop's output. That previous flop is taken out.
set chain 5
set depth 400
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set flops 0
while 1 {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "skip flop: chain $chain ends at [$net getName] after $flops flops"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
    set net [[$inst findITerm SI] getNet]
    set previous [driver_of $net]
    if {$flops >= $depth && $previous ne "NULL" && [string match SDF* [[[$previous getInst] getMaster] getName]]} {
      break
    }
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$inst findITerm A] getNet]
  } elseif {[string match DLL* $master]} {
    set net [[$inst findITerm D] getNet]
  } else {
    error "skip flop: chain $chain reaches [$inst getName] ($master) after $flops flops"
  }
}
set next $inst
set taken [$previous getInst]
if {[string match spare_* [$taken getName]]} {
  error "skip flop: [$taken getName] is a spare"
}

# BYPASS
# The next flop takes its scan input from whatever fed the flop taken out, whose own scan input is
# tied low.
set feed [[$taken findITerm SI] getNet]
set next_input [$next findITerm SI]
$next_input disconnect
$next_input connect $feed
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_skip_tie]
set tied [odb::dbNet_create $block scan_skip_low]
[$tie findITerm L] connect $tied
$tie setLocation {*}[$taken getLocation]
$tie setPlacementStatus PLACED
set taken_input [$taken findITerm SI]
$taken_input disconnect
$taken_input connect $tied
puts "skip flop: [$taken getName], flop [expr {$flops + 1}] back from scan_out\[$chain\], taken out of chain $chain;\
  [$next getName] now takes [$feed getName]"

write_def $::env(BAD_LAYOUT)
