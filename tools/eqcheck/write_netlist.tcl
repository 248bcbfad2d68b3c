read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Fill, decap and tap cells have no function, so every master of such a class is left out.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_classes} {
      lappend physical_cells [$master getName]
    }
  }
}

set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_cells} {
    incr physical_count
  }
}
puts "netlist: [llength [$block getInsts]] instances, $physical_count physical-only left out"

# NETLIST
write_verilog -remove_cells $physical_cells $::env(NETLIST)

# COPY WITHOUT SCAN OUTPUTS
# The RTL ties scan_out low and the chains drive it in the layout, so the copy for the check drops
# these ports. The database is not written back.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "netlist: $removed scan outputs removed from the copy"
write_verilog -remove_cells $physical_cells $::env(CHECK_NETLIST)
