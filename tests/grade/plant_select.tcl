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

proc pin {cell name} {
  set inst [[ord::get_db_block] findInst u_apb_clock_select.$cell]
  if {$inst eq "NULL"} {
    error "plant select: no cell u_apb_clock_select.$cell"
  }
  return [$inst findITerm $name]
}

# FAULTS
# func_side: the select's first input takes the apb_pclk side, so that the old tracer's CLK-or-A
# walk reaches apb_pclk. dead_func: the apb_pclk gate takes test_mode for its inverse, which holds
# the apb_pclk side at 1 in the functional mode, so no clock passes the select there.
switch $::env(FAULT) {
  func_side {
    set target [pin u_select A]
    set net [[pin u_func_clock Y] getNet]
  }
  dead_func {
    set target [pin u_func_clock B]
    set net [[pin u_mode_n A] getNet]
  }
  default {
    error "plant select: FAULT is $::env(FAULT), not func_side or dead_func"
  }
}
set old_net [$target getNet]
$target disconnect
$target connect $net
puts "plant select: $::env(FAULT), [[$target getInst] getName]/[[$target getMTerm] getName] moved from [$old_net getName] to [$net getName]"
write_def $::env(BAD_LAYOUT)
