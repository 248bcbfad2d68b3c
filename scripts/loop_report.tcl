set netlist $::env(NETLIST)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set sdc_file constraints/fno_tile_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set check_name "loop report"
source scripts/timed_design.tcl

# LOOP REGISTERS
# Each lane's accumulator is acc_re and acc_im in mix_lane, 32 bits each. The gather's broadcast
# register feeds every lane. A stall is raised when the weight bank of the next issue is not full
# (weight_full), and reaches the lanes as a cleared bit of the mixer's valid pipeline, whose
# registers enable the lanes' clock gates.
set lane_pattern {^gen_lane\[([0-9]+)\]\.u_mix_lane\.(acc_re|acc_im)\[([0-9]+)\]}
set control_pattern {^u_mix_ctrl\.(acc_valid|acc_first)(\$|$)}
set broadcast_pattern {^u_mode_buffer\.broadcast_mode\[[0-9]+\]}
set full_pattern {^u_weight_stage\.weight_full\[[0-9]+\]}
set valid_pattern {^u_mix_ctrl\.(read|gather|product|acc|round|result)_valid(\$|$)}
set lanes {}
set valid_registers {}
set first_registers {}
set broadcast_registers {}
set full_registers {}
set stall_registers {}
foreach cell [all_registers -cells] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp $lane_pattern $name -> lane]} {
    dict lappend lanes $lane $cell
  } elseif {[regexp $control_pattern $name -> control]} {
    if {$control eq "acc_valid"} {
      lappend valid_registers $cell
    } else {
      lappend first_registers $cell
    }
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
  error "loop report: accumulators found in $lane_count lanes, not 2, 4 or 8"
}
dict for {lane cells} $lanes {
  if {[llength $cells] != 64} {
    error "loop report: lane $lane has [llength $cells] accumulator registers, not 64"
  }
}
if {![llength $valid_registers] || ![llength $first_registers]} {
  error "loop report: no acc_valid or acc_first register in u_mix_ctrl"
}
if {[llength $broadcast_registers] != 32} {
  error "loop report: [llength $broadcast_registers] broadcast_mode registers in u_mode_buffer, not 32"
}
if {![llength $full_registers]} {
  error "loop report: no weight_full register in u_weight_stage"
}
if {![llength $stall_registers]} {
  error "loop report: no valid register in u_mix_ctrl"
}

# LANE CLOCK GATES
# The accumulator's clock is followed back through the tree's buffers to the gate that holds it.
proc clock_gate_of {register} {
  set pin [get_pins -of_objects $register -filter "is_register_clock"]
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "loop report: the clock of [get_full_name $register] has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell liberty_cell]
    if {[string match ICG* [get_property $master name]]} {
      return $cell
    }
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      error "loop report: the clock of [get_full_name $register] comes from [get_full_name $cell], which is no clock gate"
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
    error "loop report: lane $lane accumulator is clocked by [dict size $gates] gates"
  }
  dict set gate_enables $lane [get_pins -of_objects [dict values $gates] -filter "name == ENA"]
}

# Every clock gate of a lane holds its stage during a stall.
set lane_enables {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  if {[regexp {^gen_lane\[([0-9]+)\]\.u_mix_lane\.} [string map {\\ {}} [get_full_name $cell]] -> lane]} {
    dict lappend lane_enables $lane [get_pins -of_objects $cell -filter "name == ENA"]
  }
}

# BROADCAST AND STALL ENDPOINTS
# Every bit of the broadcast register must reach every lane. Only D pins count, because functional
# mode holds the scan inputs off. The weight_full flags end in the issue stage of u_mix_ctrl.
proc data_endpoints {registers} {
  set outputs [get_pins -of_objects $registers -filter "direction == output"]
  return [lmap pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ni {D ENA}} {
      continue
    }
    set pin
  }]
}

set broadcast_ends {}
set broadcast_reach {}
foreach register $broadcast_registers {
  foreach pin [data_endpoints $register] {
    if {[regexp {^gen_lane\[([0-9]+)\]\.u_mix_lane\.} [string map {\\ {}} [get_full_name $pin]] -> lane]} {
      dict set broadcast_ends $lane [get_full_name $pin] $pin
      dict set broadcast_reach $lane [get_full_name $register] 1
    }
  }
}
dict for {lane cells} $lanes {
  if {![dict exists $broadcast_reach $lane]} {
    error "loop report: the broadcast register reaches no register of lane $lane"
  }
  set bits [dict size [dict get $broadcast_reach $lane]]
  if {$bits != 32} {
    error "loop report: $bits of the 32 broadcast bits reach lane $lane"
  }
  if {![dict exists $lane_enables $lane]} {
    error "loop report: lane $lane has no clock gate"
  }
}

set raise_ends [lmap pin [data_endpoints $full_registers] {
  if {![string match u_mix_ctrl.* [string map {\\ {}} [get_full_name $pin]]]} {
    continue
  }
  set pin
}]
if {![llength $raise_ends]} {
  error "loop report: weight_full reaches no register of u_mix_ctrl"
}

# PATHS
# The worst path into each endpoint, for each way the loop closes: from the accumulator through
# the add and the first-channel select back to its D pins, from the valid and first registers
# to the same D pins, and from them to the enable of the lane's accumulator clock gate. The
# broadcast paths end at the lane's product registers. The stall is raised from weight_full into
# the issue stage, once for all lanes, and reaches each lane from the valid pipeline.
set report [open $report_file w]
puts $report "Accumulate loop, $check at the $corner corner"
puts $report "netlist $netlist"
puts $report "clocks $clock_state, wires $wire_state"
if {[string match extracted* $wire_state]} {
  puts $report "Timing is set up as in the sign-off: the kit's libraries at this corner, the constraints with"
  puts $report "their derates, and wires extracted with the kit's rules and via resistances. The wires are read"
  puts $report "before the constraints, so the port budgets refer to the register that the sign-off picks near"
  puts $report "the mean clock arrival. The integration notes compare this timing with the sign-off's."
}
puts $report "$lane_count lanes, 64 accumulator registers each"
puts $report "Paths that start or end at an SRAM pin rest on the SRAM models and are estimates."
puts $report "The broadcast register is loaded from the mode SRAMs, whose read paths are such estimates.\n"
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
    error "loop report: lane $lane has no timed $loop path"
  }
  if {$found != $expected} {
    error "loop report: lane $lane has $found timed $loop paths, not $expected"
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
    error "loop report: lane $lane has [llength $data_pins] accumulator D pins, not 64"
  }
  set controls [concat $valid_registers $first_registers]
  set enables [dict get $lane_enables $lane]
  set broadcast_pins [dict values [dict get $broadcast_ends $lane]]
  report_loop $lane add $cells $data_pins 64
  report_loop $lane control $controls $data_pins 64
  report_loop $lane gate $controls [dict get $gate_enables $lane] 1
  report_loop $lane broadcast $broadcast_registers $broadcast_pins [llength $broadcast_pins]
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
set summary [join [lmap {loop entry} $worst {format "%s %.1f ps" $loop [lindex $entry 0]}] ", "]
if {$sram_paths} {
  append summary "; $sram_paths paths at SRAM pins are estimates"
}
if {[dict size $negative]} {
  set count [tcl::mathop::+ {*}[dict values $negative]]
  set failing [join [dict keys $negative] ", "]
  puts "loop report: FAIL $check $corner, $count of $path_count paths below zero slack in $failing; worst $summary"
  exit 1
}
puts "loop report: PASS $check $corner, $path_count paths; worst $summary"
