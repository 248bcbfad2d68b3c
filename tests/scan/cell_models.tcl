set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set models $::env(MODELS)

# LVT AND SLVT FROM LIBERTY
# The kit's simulation models cover RVT only. The other two flavours get models made from the
# functions in their Liberty files, which are the same cells with other transistors.
set clock_gates {}
foreach vt {LVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
  }
  set seq $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  yosys read_liberty -ignore_miss_func $seq
  set file [open $seq]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(ICG[A-Za-z0-9_]+)} [read $file]] {
    lappend clock_gates $name
  }
  close $file
}
yosys write_verilog -noattr $models

# CLOCK GATES
# Liberty describes the clock gates by a table that read_liberty leaves out, so they are written here.
if {![llength $clock_gates]} {
  error "cell models: no clock gate cells in the Liberty files"
}
set file [open $models a]
foreach name $clock_gates {
  puts $file "module $name (GCLK, ENA, SE, CLK);"
  puts $file "  output GCLK;"
  puts $file "  input ENA;"
  puts $file "  input SE;"
  puts $file "  input CLK;"
  puts $file "  reg enabled;"
  puts $file "  always @(CLK or ENA or SE)"
  puts $file "    if (!CLK) enabled = ENA | SE;"
  puts $file "  assign GCLK = CLK & enabled;"
  puts $file "endmodule"
}
close $file
