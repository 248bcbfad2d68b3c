lassign $argv out_dir lanes threads
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# The netlist is the same at any thread count.
set_thread_count $threads

# LIBRARIES
# LVT comes first and alone carries the sequential cells, so flops and clock gates are LVT.
# The SRAM views come last because the first file sets the time unit.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  if {$vt eq "LVT"} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops are put in after the floorplan.
# The platform's weak xp and x1p cells stay out to ease routing.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# REGISTERS
# Registers keep their names and polarity so that the RTL checks and the scan stitch can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The units of the top keep their borders, so that every cell's name begins with its unit. The
# floorplan sizes its strips by these names, and the cell counts are kept by unit.
set_keep_hierarchy {act_ingress fwd_engine mode_buffer weight_stage mix_ctrl mix_lane mixed_buffer
  inv_engine out_egress apb_regs tile_ctrl}

# DESIGN
read_rtl -top fno_tile -parameter LANES=$lanes $rtl_files
link_design fno_tile
read_sdc -read_dir /opt/signoff constraints/release_2.0/fno_tile_func.sdc

# SLVT PRICE
# At the stock price the 625 ps netlist came out 24% SLVT, which leaves no room under the 25% cap
# for the repairs of layout. Priced higher, SLVT stays near 14% at synthesis.
set_layout_estimate -figures {leak_price 0.15}

# The stages guide eqcheck from the RTL to the netlist, and leave the netlist as it is.
synthesize -stages $out_dir/stages
report_choices > $out_dir/choices.txt

# NETLIST
write_netlist -flat -paths $out_dir/fno_tile.v
report_results
report_estimate -path_count 5

# CELL COUNTS
# Counted from the flat netlist as written, by the unit that begins each cell's name. Cells that
# synthesis made at the top itself count as top.
array set counts {}
set units {}
set netlist [open $out_dir/fno_tile.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^  ([A-Za-z][A-Za-z0-9_]*) \\?(\S+) +\($} $line -> master name]} {
    continue
  }
  set unit top
  regexp {^([^.]+)\.} $name -> unit
  if {[string match fakeram7_* $master]} {
    set kind macros
  } elseif {[string match ICG* $master]} {
    set kind gates
  } elseif {[regexp {^(DFF|SDF|DH|DL)} $master]} {
    set kind flops
  } else {
    set kind logic
  }
  if {$unit ni $units} {
    lappend units $unit
  }
  foreach key [list $unit total] {
    incr counts($key,cells)
    incr counts($key,$kind)
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr counts(total,slvt)
  }
}
close $netlist

set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-24s %8s %8s %8s %8s %8s" unit cells logic flops gates macros]
foreach unit [concat total [lsort -dictionary $units]] {
  set row [list $unit]
  foreach kind {cells logic flops gates macros} {
    lappend row [expr {[info exists counts($unit,$kind)] ? $counts($unit,$kind) : 0}]
  }
  puts $report [format "%-24s %8d %8d %8d %8d %8d" {*}$row]
}
set slvt [expr {[info exists counts(total,slvt)] ? $counts(total,slvt) : 0}]
puts $report [format "\nSLVT cells %d of %d (%.1f%%)" $slvt $counts(total,cells) [expr {100.0 * $slvt / $counts(total,cells)}]]
close $report
