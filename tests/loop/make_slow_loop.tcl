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

# SLOW PIN
# One pin of each loop group: the top accumulator bit of lane 0 (add, and control through the
# same D pin), a product register of lane 3 (broadcast) and the weight clock gate of lane 5 (stall).
switch $::env(FAULT) {
  add {
    set cell_pattern {^gen_lane\[0\]\.u_mix_lane\.acc_re\[31\]}
    set pin_name D
  }
  broadcast {
    set cell_pattern {^gen_lane\[3\]\.u_mix_lane\.high_rr\[15\]}
    set pin_name D
  }
  stall {
    set cell_pattern {^gen_lane\[5\]\.u_mix_lane\.u_gate_weight\.}
    set pin_name ENA
  }
  default {
    error "slow loop: FAULT is $::env(FAULT), not add, broadcast or stall"
  }
}

set target ""
foreach cell [get_cells *] {
  if {[regexp $cell_pattern [string map {\\ {}} [get_full_name $cell]]]} {
    set target $cell
  }
}
if {$target eq ""} {
  error "slow loop: no cell matches $cell_pattern"
}
set data [get_pins -of_objects $target -filter "lib_pin_name == $pin_name"]
if {[llength $data] != 1} {
  error "slow loop: [get_full_name $target] has no pin $pin_name"
}

# SLOW PATH
# Forty buffers in front of the pin put about a nanosecond more into its paths at the slow corner.
set net [get_nets -of_objects $data]
disconnect_pin $net $data
for {set stage 0} {$stage < 40} {incr stage} {
  set buffer [make_instance slow_loop_buffer_$stage [get_lib_cells */BUFx2_ASAP7_75t_R]]
  set next [make_net slow_loop_net_$stage]
  connect_pin $net [get_pins -of_objects $buffer -filter "lib_pin_name == A"]
  connect_pin $next [get_pins -of_objects $buffer -filter "lib_pin_name == Y"]
  set net $next
}
connect_pin $net $data
puts "slow loop: 40 buffers in front of [get_full_name $data]"

write_verilog $::env(BAD_NETLIST)
