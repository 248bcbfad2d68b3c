lassign $argv name netlist reference scan threads budget
set libraries [lrange $argv 6 end]

proc quoted_list {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

# DESIGNS
# Every input lies in inputs/ below the folder that the check runs in. The macros and the clock
# gates are library cells in both designs, so they are compared at their pins.
puts {input_paths:}
puts "  - [quoted_list [list inputs/$reference inputs/$reference.boxes]]"
puts "  - [quoted_list [list inputs/$netlist inputs/$reference.boxes]]"
puts {verilog_design1_top: 'fno_tile'}
puts {verilog_design2_top: 'fno_tile'}
puts "liberty_files: [quoted_list $libraries]"
puts {coarse_cells: true}
puts {hints: ['inputs/stages']}

# CLAIM
puts {mode: replace}
puts {golden_x: free}

# CLOCKS
# Two clocks need the pulse rule off, so glitches on clocks and resets, and the crossings between
# clk and apb_pclk, go unchecked here.
puts {clock: ['clk', 'apb_pclk']}
puts {control_rule: off}

# SCAN
# After the scan stitch the chains are compared in functional mode alone.
if {$scan} {
  puts {constants: {scan_en: 0}}
}

# RUN
puts "threads: $threads"
puts "budget_wall_s: $budget"
puts "report_json: '$name.json'"
puts "log_file: '$name.log'"
puts "trace_vcd: '$name.vcd'"
