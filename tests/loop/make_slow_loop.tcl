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

# SLOW LOOP
# Forty buffers go in front of the D pin of the top accumulator bit of lane 0, which puts about
# a nanosecond more into that loop at the slow corner.
set register ""
foreach cell [all_registers -cells] {
  if {[regexp {^gen_lane\[0\]\.u_mix_lane\.acc_re\[31\]} [get_full_name $cell]]} {
    set register $cell
  }
}
if {$register eq ""} {
  error "slow loop: no acc_re\[31\] register in lane 0"
}
set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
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
