set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design fno_tile

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}
proc cells_matching {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[regexp $pattern [plain_name $cell]]} {
      lappend found $cell
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [plain_name $a] [plain_name $b]}}} $found]
}

# SLOW PIN
# One pin of each loop group: the top accumulator bit of lane 0 (add), the output of the acc_first
# register that reaches lane 6 (control), the first product register of lane 3 that a broadcast
# register reaches (broadcast) and the first clock gate of lane 5 (stall). The chain goes in front
# of an input pin, or behind an output pin before all of its loads.
switch $::env(FAULT) {
  add {
    set target [lindex [cells_matching {^gen_lane\[0\]\.u_mix_lane\.acc_re\[31\]}] 0]
    set pin_name D
  }
  first {
    set target ""
    foreach cell [cells_matching {^u_mix_ctrl\.acc_first(\[[0-9]+\])*(\$|$)}] {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      foreach pin [get_fanout -from $output -endpoints_only -flat] {
        if {[string match {gen_lane\[6\].*} [plain_name $pin]]} {
          set target $cell
        }
      }
    }
    set pin_name [expr {$target eq "" ? "" : [get_property [get_pins -of_objects $target -filter "direction == output"] lib_pin_name]}]
  }
  broadcast {
    set target ""
    set broadcast [cells_matching {^u_mode_buffer\.broadcast_mode[A-Za-z0-9_]*(\[[0-9]+\])+(\$|$)}]
    set ends [get_fanout -from [get_pins -of_objects $broadcast -filter "direction == output"] -endpoints_only -flat]
    foreach pin [lsort -dictionary [lmap pin $ends {plain_name $pin}]] {
      if {[string match {gen_lane\[3\].*/D} $pin]} {
        set target [get_cells -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]
        break
      }
    }
    set pin_name D
  }
  stall {
    set target [lindex [cells_matching {^gen_lane\[5\]\.u_mix_lane\.u_gate_weight\.}] 0]
    if {$target eq ""} {
      set target [lindex [get_cells -filter "ref_name =~ ICG*" {gen_lane\[5\].*}] 0]
    }
    set pin_name ENA
  }
  source {
    # Not a slow path: the last acc_first copy loads from the D net of the first acc_valid copy,
    # so the copies no longer share a source.
    set copies [cells_matching {^u_mix_ctrl\.acc_first(\[[0-9]+\])*(\$|$)}]
    if {[llength $copies] < 2} {
      error "slow loop: the netlist has [llength $copies] acc_first register, no copies"
    }
    set data [get_pins -of_objects [lindex $copies end] -filter "lib_pin_name == D"]
    set valid [lindex [cells_matching {^u_mix_ctrl\.acc_valid(\[[0-9]+\])*(\$|$)}] 0]
    set other [get_nets -of_objects [get_pins -of_objects $valid -filter "lib_pin_name == D"]]
    disconnect_pin [get_nets -of_objects $data] $data
    connect_pin $other $data
    puts "slow loop: [get_full_name $data] moved to [get_full_name $other]"
    write_verilog $::env(BAD_NETLIST)
    exit
  }
  default {
    error "slow loop: FAULT is $::env(FAULT), not add, first, broadcast, stall or source"
  }
}
if {$target eq ""} {
  error "slow loop: no cell found for the $::env(FAULT) fault"
}
set pin [get_pins -of_objects $target -filter "lib_pin_name == $pin_name"]
if {[llength $pin] != 1} {
  error "slow loop: [get_full_name $target] has no pin $pin_name"
}

# SLOW PATH
# Forty buffers put about a nanosecond more into the paths through the pin at the slow corner.
set net [get_nets -of_objects $pin]
disconnect_pin $net $pin
if {[get_property $pin direction] eq "output"} {
  set start [make_net slow_loop_source]
  connect_pin $start $pin
  set end $net
} else {
  set start $net
  set end ""
}
set chain $start
for {set stage 0} {$stage < 40} {incr stage} {
  set buffer [make_instance slow_loop_buffer_$stage [get_lib_cells */BUFx2_ASAP7_75t_R]]
  connect_pin $chain [get_pins -of_objects $buffer -filter "lib_pin_name == A"]
  if {$stage == 39 && $end ne ""} {
    set next $end
  } else {
    set next [make_net slow_loop_net_$stage]
  }
  connect_pin $next [get_pins -of_objects $buffer -filter "lib_pin_name == Y"]
  set chain $next
}
if {$end eq ""} {
  connect_pin $chain $pin
}
puts "slow loop: 40 buffers at [get_full_name $pin]"

write_verilog $::env(BAD_NETLIST)
