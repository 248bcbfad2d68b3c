set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design fno_tile

# BUSY REGISTER
# The register behind the busy port, past any port buffers, loses its reset: its data input is
# tied back to its own inverted output, so an unknown start value is never cleared.
set net [get_nets busy]
while 1 {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "unreset busy: [get_full_name $net] has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
    break
  }
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    error "unreset busy: busy comes from [get_full_name $cell], which is no register or buffer"
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}

set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
disconnect_pin [get_nets -of_objects $data] $data
connect_pin [get_nets -of_objects $driver] $data
puts "unreset busy: [get_full_name $cell] now takes its own inverted output"

write_verilog $::env(BAD_NETLIST)
