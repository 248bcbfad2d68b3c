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

# SRAM CLOCK ON A REGISTER LEAF
# The SRAM clock pins move onto the leaf net of a register, which takes their lead away.
set leaf NULL
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
if {$leaf eq "NULL"} {
  error "bad clock: no register"
}
# Here and below, the wires of the nets whose pins change are taken out, so that a routed layout
# stays fit for extraction.
set touched [list $leaf]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend touched [$pin getNet]
  $pin disconnect
  $pin connect $leaf
  incr moved
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "bad clock: $moved SRAM clock pins moved onto [$leaf getName]"

# WEAK CLOCK BUFFER
# The tree's buffer with the most loads becomes the weakest buffer of the library.
set widest NULL
set widest_loads 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $widest_loads} {
    set widest $inst
    set widest_loads $loads
  }
}
if {$widest eq "NULL"} {
  error "bad clock: no clock buffer"
}
$widest swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
foreach pin {A Y} {
  set net [[$widest findITerm $pin] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "bad clock: [$widest getName] with $widest_loads loads is now HB1xp67_ASAP7_75t_L"

write_def $::env(BAD_LAYOUT)
