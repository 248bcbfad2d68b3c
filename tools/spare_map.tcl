lassign $argv out_file fragment masters_file
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# The spare logic cells are all RVT.
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}

# CELL CHOICE
# Every cell is barred but the spare masters. Outputs that carry the same net are joined by an
# assignment, since a port buffer would be a cell that no cluster holds.
set file [open $masters_file]
set masters [split [string trim [read $file]] "\n"]
close $file
if {[llength $masters] == 0} {
  error "no spare masters in $masters_file"
}
set_dont_use *
unset_dont_use $masters
set_port_buffer -none

# FRAGMENT
# No clock is given, so the fragment is built for area, with the fewest spares.
read_rtl -top spare_fragment $fragment
link_design spare_fragment
synthesize
write_netlist -flat $out_file
report_cell_usage
