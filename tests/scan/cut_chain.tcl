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

# CUT
# Chain 5 is cut 400 flops back from its output: the scan input of that flop is tied low.
set chain 5
set depth 400
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set flops 0
while 1 {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "cut chain: chain $chain ends at [$net getName] after $flops flops"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
    if {$flops == $depth} {
      break
    }
    set net [[$inst findITerm SI] getNet]
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$inst findITerm A] getNet]
  } elseif {[string match DLL* $master]} {
    set net [[$inst findITerm D] getNet]
  } else {
    error "cut chain: chain $chain reaches [$inst getName] ($master) after $flops flops"
  }
}

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_cut_tie]
set tied [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L] connect $tied
$tie setLocation {*}[$inst getLocation]
$tie setPlacementStatus PLACED
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect $tied
puts "cut chain: scan input of [$inst getName], flop $depth back from scan_out\[$chain\], tied low"

write_def $::env(BAD_LAYOUT)
