lassign $argv good_netlist bad_netlist

set file [open $good_netlist]
set text [read $file]
close $file

# FIRST LANE XOR
# The XOR gates of lane 0 sit in its multipliers and adders. The first by name becomes an XNOR of
# the same drive and threshold voltage, which inverts its output.
set pattern {\n *XOR2x[0-9]+_ASAP7_75t_[A-Z]+ (\\gen_lane\[0\]\.u_mix_lane\.\S+) }
set gates {}
foreach {match name} [regexp -all -inline $pattern $text] {
  lappend gates $name
}
if {[llength $gates] == 0} {
  error "no XOR gate in lane 0"
}
set gate [lindex [lsort -dictionary $gates] 0]

set start [string first " $gate " $text]
set line_start [expr {[string last "\n" $text $start] + 1}]
regexp -start $line_start -indices {XOR2x} $text position
set text [string replace $text [lindex $position 0] [lindex $position 1] XNOR2x]

set file [open $bad_netlist w]
puts -nonewline $file $text
close $file
puts "changed [string trimleft $gate \\] from XOR2 to XNOR2"
