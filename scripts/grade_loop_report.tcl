set netlist $::env(NETLIST)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set sdc_file constraints/release_2.0/fno_tile_func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc_file $::env(SDC)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set check_name "grade loop report"
source scripts/timed_design.tcl

# LOOP REGISTERS
# Each lane's accumulator is acc_re and acc_im in mix_lane, 32 bits each. The registers that drive
# every lane may stand once or as copies, one for each lane or lane pair: the broadcast register in
# u_mode_buffer, and the valid and first bits in u_mix_ctrl. Copies are found by name and told
# apart by the lanes that they reach. A stall is raised when the weight bank of the next issue is
# not full (weight_full), and reaches the lanes through the valid pipeline of u_mix_ctrl, whose
# registers enable the lanes' clock gates.
proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}
set lane_pattern {^gen_lane\[([0-9]+)\]\.u_mix_lane\.(acc_re|acc_im)\[([0-9]+)\]}
set control_pattern {^u_mix_ctrl\.(acc_valid|acc_first)(\[[0-9]+\])*(\$|$)}
set broadcast_pattern {^u_mode_buffer\.broadcast_mode[A-Za-z0-9_]*(\[[0-9]+\])+(\$|$)}
set full_pattern {^u_weight_stage\.weight_full\[[0-9]+\]}
set valid_pattern {^u_mix_ctrl\.[a-z]+_valid(\[[0-9]+\])*(\$|$)}
set lanes {}
set control_registers {valid {} first {}}
set broadcast_registers {}
set full_registers {}
set stall_registers {}
foreach cell [all_registers -cells] {
  set name [plain_name $cell]
  if {[regexp $lane_pattern $name -> lane]} {
    dict lappend lanes $lane $cell
  } elseif {[regexp $control_pattern $name -> control]} {
    dict lappend control_registers [string range $control 4 end] $cell
  } elseif {[regexp $broadcast_pattern $name]} {
    lappend broadcast_registers $cell
  } elseif {[regexp $full_pattern $name]} {
    lappend full_registers $cell
  }
  if {[regexp $valid_pattern $name]} {
    lappend stall_registers $cell
  }
}
set lane_count [dict size $lanes]
if {$lane_count ni {2 4 8}} {
  error "grade loop report: accumulators found in $lane_count lanes, not 2, 4 or 8"
}
dict for {lane cells} $lanes {
  if {[llength $cells] != 64} {
    error "grade loop report: lane $lane has [llength $cells] accumulator registers, not 64"
  }
}
dict for {kind cells} $control_registers {
  if {![llength $cells]} {
    error "grade loop report: no acc_$kind register in u_mix_ctrl"
  }
}
set broadcast_copies [expr {[llength $broadcast_registers] / 32}]
if {[llength $broadcast_registers] % 32 || $broadcast_copies < 1 || $broadcast_copies > $lane_count} {
  error "grade loop report: [llength $broadcast_registers] broadcast_mode registers in u_mode_buffer,\
    not 32 for each of 1 to $lane_count copies"
}
if {![llength $full_registers]} {
  error "grade loop report: no weight_full register in u_weight_stage"
}
if {![llength $stall_registers]} {
  error "grade loop report: no valid register in u_mix_ctrl"
}

# LANE CLOCK GATES
# The accumulator's clock is followed back through the tree's buffers to the gate that holds it.
proc clock_gate_of {register} {
  set pin [get_pins -of_objects $register -filter "is_register_clock"]
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "grade loop report: the clock of [get_full_name $register] has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell liberty_cell]
    if {[string match ICG* [get_property $master name]]} {
      return $cell
    }
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      error "grade loop report: the clock of [get_full_name $register] comes from [get_full_name $cell], which is no clock gate"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set gate_enables {}
dict for {lane cells} $lanes {
  set gates {}
  foreach cell $cells {
    set gate [clock_gate_of $cell]
    dict set gates [get_full_name $gate] $gate
  }
  if {[dict size $gates] != 1} {
    error "grade loop report: lane $lane accumulator is clocked by [dict size $gates] gates"
  }
  dict set gate_enables $lane [get_pins -of_objects [dict values $gates] -filter "name == ENA"]
}

# Every clock gate of a lane holds its stage during a stall.
set lane_enables {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  if {[regexp {^gen_lane\[([0-9]+)\]\.u_mix_lane\.} [plain_name $cell] -> lane]} {
    dict lappend lane_enables $lane [get_pins -of_objects $cell -filter "name == ENA"]
  }
}

# REACH OF EACH COPY
# The lanes that each register reaches in one step, at D pins and gate enables only, because
# functional mode holds the scan inputs off.
proc data_endpoints {registers} {
  set outputs [get_pins -of_objects $registers -filter "direction == output"]
  return [lmap pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ni {D ENA}} {
      continue
    }
    set pin
  }]
}
proc lane_of {pin} {
  if {[regexp {^gen_lane\[([0-9]+)\]\.u_mix_lane\.} [plain_name $pin] -> lane]} {
    return $lane
  }
  return ""
}

set broadcast_ends {}
set broadcast_reach {}
foreach register $broadcast_registers {
  foreach pin [data_endpoints $register] {
    set lane [lane_of $pin]
    if {$lane ne ""} {
      dict set broadcast_ends $lane [get_full_name $pin] $pin
      dict set broadcast_reach $lane [plain_name $register] $register
    }
  }
}
set control_reach {}
dict for {kind cells} $control_registers {
  foreach register $cells {
    foreach pin [data_endpoints $register] {
      set lane [lane_of $pin]
      if {$lane ne ""} {
        dict set control_reach $lane $kind [plain_name $register] $register
      }
    }
  }
}
dict for {lane cells} $lanes {
  if {![dict exists $broadcast_reach $lane]} {
    error "grade loop report: no broadcast register reaches lane $lane"
  }
  set bits [dict size [dict get $broadcast_reach $lane]]
  if {$bits != 32} {
    error "grade loop report: $bits broadcast registers reach lane $lane, not the 32 bits of one copy"
  }
  foreach kind {valid first} {
    if {![dict exists $control_reach $lane $kind]} {
      error "grade loop report: no acc_$kind register reaches lane $lane"
    }
  }
  if {![dict exists $lane_enables $lane]} {
    error "grade loop report: lane $lane has no clock gate"
  }
}

# SAME SOURCE
# Copies of one bit must load from the same registers, so that every lane takes the same mode, stall
# and clear in the same cycle. The registers behind each copy's D pin are compared, bit by bit for
# the broadcast register.
proc sources {register} {
  set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
  lsort -unique [lmap pin [get_fanin -to $data -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      get_full_name $pin
    } else {
      plain_name [get_cells -of_objects $pin]
    }
  }]
}
set copy_groups {}
dict for {kind cells} $control_registers {
  dict set copy_groups acc_$kind $cells
}
foreach register $broadcast_registers {
  regexp {\[([0-9]+)\][^\[]*$} [plain_name $register] -> index
  dict lappend copy_groups "broadcast bit [expr {$index % 32}]" $register
}
set source_faults {}
dict for {group cells} $copy_groups {
  if {[llength $cells] < 2} {
    continue
  }
  set first [sources [lindex $cells 0]]
  foreach cell [lrange $cells 1 end] {
    if {[sources $cell] ne $first} {
      lappend source_faults "[plain_name $cell] loads from other registers than [plain_name [lindex $cells 0]]"
    }
  }
}
if {[llength $source_faults]} {
  error "grade loop report: copies that do not share a source: [join [lrange $source_faults 0 3] {; }]"
}

# Copy names by lane, as a range of bits where a copy is a bus.
proc name_range {names} {
  set names [lsort -dictionary $names]
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  return "[lindex $names 0] to [lindex $names end]"
}

set raise_ends [lmap pin [data_endpoints $full_registers] {
  if {![string match u_mix_ctrl.* [plain_name $pin]]} {
    continue
  }
  set pin
}]
if {![llength $raise_ends]} {
  error "grade loop report: weight_full reaches no register of u_mix_ctrl"
}

# PATHS
# The worst path into each endpoint, for each way the loop closes: from the accumulator through
# the add and the first-channel select back to its D pins, from the lane's valid and first copies
# to the same D pins, and from them to the enable of the lane's accumulator clock gate. The
# broadcast paths run from the lane's copy to the lane's product registers. The stall is raised
# from weight_full into the issue stage, once for all lanes, and reaches each lane from the valid
# pipeline.
set report [open $report_file w]
puts $report "Accumulate loop of the grade, $check at the $corner corner"
puts $report "netlist $netlist"
puts $report "constraints $sdc_file"
puts $report "clocks $clock_state, wires $wire_state"
puts $report "$lane_count lanes, 64 accumulator registers each"
puts $report "Paths that start or end at an SRAM pin rest on the SRAM models and are estimates."
puts $report "The broadcast registers are loaded from the mode SRAMs, whose read paths are such estimates.\n"
puts $report [format "Registers that drive every lane: broadcast_mode %d x 32 bits, acc_valid %d, acc_first %d" \
  $broadcast_copies [llength [dict get $control_registers valid]] [llength [dict get $control_registers first]]]
puts $report [format "%-6s %-80s %-34s %s" lane broadcast valid first]
foreach lane [lsort -integer [dict keys $lanes]] {
  puts $report [format "%-6s %-80s %-34s %s" $lane [name_range [dict keys [dict get $broadcast_reach $lane]]] \
    [name_range [dict keys [dict get $control_reach $lane valid]]] [name_range [dict keys [dict get $control_reach $lane first]]]]
}
puts $report ""
puts $report [format "%-6s %-10s %10s  %-48s %s" lane loop slack_ps startpoint endpoint]

proc sram_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc report_loop {lane loop from to expected} {
  global report worst negative path_count sram_paths path_delay
  set ends [find_timing_paths -from $from -to $to -path_delay $path_delay \
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set found 0
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set note ""
    if {[sram_pin $start] || [sram_pin $end]} {
      set note "  estimate"
      incr sram_paths
    }
    puts $report [format "%-6s %-10s %10.1f  %-48s %s%s" $lane $loop $slack [get_full_name $start] [get_full_name $end] $note]
    incr found
    if {$slack < 0} {
      dict incr negative $loop
    }
    if {![dict exists $worst $loop] || $slack < [lindex [dict get $worst $loop] 0]} {
      dict set worst $loop [list $slack $from $end]
    }
  }
  if {$found == 0} {
    error "grade loop report: lane $lane has no timed $loop path"
  }
  if {$found != $expected} {
    error "grade loop report: lane $lane has $found timed $loop paths, not $expected"
  }
  incr path_count $found
}

set worst {}
set negative {}
set path_count 0
set sram_paths 0
dict for {lane cells} $lanes {
  set data_pins [get_pins -of_objects $cells -filter "direction == input && name == D"]
  if {[llength $data_pins] != 64} {
    error "grade loop report: lane $lane has [llength $data_pins] accumulator D pins, not 64"
  }
  set controls [concat {*}[lmap kind {valid first} {dict values [dict get $control_reach $lane $kind]}]]
  set enables [dict get $lane_enables $lane]
  set broadcast_pins [dict values [dict get $broadcast_ends $lane]]
  report_loop $lane add $cells $data_pins 64
  report_loop $lane control $controls $data_pins 64
  report_loop $lane gate $controls [dict get $gate_enables $lane] 1
  report_loop $lane broadcast [dict values [dict get $broadcast_reach $lane]] $broadcast_pins [llength $broadcast_pins]
  report_loop $lane stall $stall_registers $enables [llength $enables]
}
report_loop all stall $full_registers $raise_ends [llength $raise_ends]

# WORST PATHS
puts $report ""
dict for {loop entry} $worst {
  lassign $entry slack from end
  puts $report "Worst $loop path, slack [format %.1f $slack] ps"
  close $report
  report_checks -from $from -to $end -path_delay $path_delay -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
  set report [open $report_file a]
}
close $report

# VERDICT
set copies [format "broadcast_mode %d x 32, acc_valid %d, acc_first %d" $broadcast_copies \
  [llength [dict get $control_registers valid]] [llength [dict get $control_registers first]]]
set summary [join [lmap {loop entry} $worst {format "%s %.1f ps" $loop [lindex $entry 0]}] ", "]
if {$sram_paths} {
  append summary "; $sram_paths paths at SRAM pins are estimates"
}
if {[dict size $negative]} {
  set count [tcl::mathop::+ {*}[dict values $negative]]
  set failing [join [dict keys $negative] ", "]
  puts "grade loop report: FAIL $check $corner, $count of $path_count paths below zero slack in $failing; $copies; worst $summary"
  exit 1
}
puts "grade loop report: PASS $check $corner, $path_count paths; $copies; worst $summary"
