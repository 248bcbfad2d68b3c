source flow/settings.tcl
source flow/clock_source.tcl
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set planted $::env(PLANTED)
file mkdir $planted

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "select layout: no port $name"
  }
  return [$bterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "select layout: net $name exists"
  }
  return $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# The tracer's reading of every scan flop and lockup latch, by clock.
proc write_layout {name} {
  global block planted lockup_cell
  set flops {}
  set latches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict incr flops [clock_source $inst]
    } elseif {$master eq $lockup_cell} {
      lappend latches "[$inst getName] [clock_source $inst]"
    }
  }
  set counts [lmap clock [lsort [dict keys $flops]] {format "%s %d" $clock [dict get $flops $clock]}]
  puts "select layout: $name, scan flops by clock: [join $counts {, }]; lockup latches: [join $latches {, }]"
  write_def $planted/$name.def
}

# TEST CLOCK SELECT
# The four cells go in at the root of the apb_pclk tree, as the release 1.2 ECO puts them, and the
# port then drives the select's functional input alone. The routed wire of the port's net no longer
# fits its pins and is dropped.
set clk_net [port_net clk]
set apb_net [port_net apb_pclk]
set test_net [port_net test_mode]
set apb_loads [$apb_net getITerms]
if {![llength $apb_loads]} {
  error "select layout: apb_pclk drives no cell"
}
if {[$apb_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$apb_net getWire]
}

set prefix u_apb_clock_select
set apb_clock [new_net $prefix.apb_clock]
set test_clock_n [new_net $prefix.test_clock_n]
set test_mode_n [new_net $prefix.test_mode_n]
set func_clock_n [new_net $prefix.func_clock_n]
foreach iterm $apb_loads {
  reconnect [$iterm getInst] [[$iterm getMTerm] getName] $apb_clock
}

set db [ord::get_db]
set cells {}
foreach {name master pins} [list \
  u_test_clock NAND2x2_ASAP7_75t_L [list A $clk_net B $test_net Y $test_clock_n] \
  u_mode_n INVx1_ASAP7_75t_L [list A $test_net Y $test_mode_n] \
  u_func_clock NAND2x2_ASAP7_75t_L [list A $apb_net B $test_mode_n Y $func_clock_n] \
  u_select NAND2x2_ASAP7_75t_L [list A $test_clock_n B $func_clock_n Y $apb_clock]] {
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix.$name]
  if {$inst eq "NULL"} {
    error "select layout: cell $prefix.$name exists"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  dict set cells $name $inst
}

# PLACEMENT
# The cells stand at the core's west edge level with the apb_pclk pin. Overlaps are left, since no
# rule that this layout serves reads them.
set pin [[$block findBTerm apb_pclk] getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set y [expr {[$core yMin] + (([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height * $row_height}]
dict for {name inst} $cells {
  $inst setLocation [$core xMin] $y
  $inst setPlacementStatus PLACED
}

if {[llength [$apb_net getITerms]] != 1} {
  error "select layout: apb_pclk drives [llength [$apb_net getITerms]] cells after the select went in"
}
write_layout select

# NO LIVE INPUT
# The functional gate's apb_pclk input moves to the clk branch, which is held high in the functional
# mode, so the gate and the select are constant and no clock reaches the APB flip-flops.
reconnect [dict get $cells u_func_clock] A $test_clock_n
write_layout select_no_live

# TWO LIVE INPUTS
# The functional gate takes apb_pclk again, and the select's clk input bypasses its gate, so two
# clocks reach the select.
reconnect [dict get $cells u_func_clock] A $apb_net
reconnect [dict get $cells u_select] A $clk_net
write_layout select_two_live
