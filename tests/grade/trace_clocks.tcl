set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tracer_file $::env(TRACER_FILE)
set tracer_proc $::env(TRACER_PROC)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]

# FLOPS
# The APB flip-flops are those of u_apb_regs. The core flip-flops of u_tile_ctrl show that each
# tracer still reads clk where no select stands in the way.
set groups {apb {} core {}}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_apb_regs.* $name]} {
    dict lappend groups apb $inst
  } elseif {[string match u_tile_ctrl.* $name]} {
    dict lappend groups core $inst
  }
}
dict for {group insts} $groups {
  puts "trace clocks: [llength $insts] $group flip-flops"
  if {![llength $insts]} {
    error "trace clocks: no $group flip-flop in $::env(LAYOUT)"
  }
}

# Answers of one tracer, counted by port. Where the tracer stops with an error, the answer is
# "no port" and the first such error is printed.
proc trace {tracer} {
  global groups
  set answers {}
  set stopped 0
  dict for {group insts} $groups {
    set counts {}
    foreach inst $insts {
      if {[catch {$tracer $inst} port]} {
        if {!$stopped} {
          puts "trace clocks: $tracer stops at [$inst getName]: $port"
        }
        incr stopped
        set port "no port"
      }
      dict incr counts $port
    }
    dict set answers $group $counts
  }
  return $answers
}

# OLD TRACER
# flow/scan.tcl follows a gate's CLK or A input, which at the select's NAND cells is the test
# clock side.
source flow/scan.tcl
set old [trace clock_port]

# GRADE TRACER
source $tracer_file
set new [trace $tracer_proc]

# VERDICT
set failures {}
foreach {label answers} [list "old tracer clock_port" $old "grade tracer $tracer_proc" $new] {
  dict for {group counts} $answers {
    puts "trace clocks: $label reads the $group flip-flops as [join [lmap {port count} $counts {format "%s %d" $port $count}] {, }]"
  }
}
if {[dict get $old apb] eq [dict get $new apb]} {
  lappend failures "both tracers give the same answer for the APB flip-flops"
}
if {[dict exists $old apb apb_pclk]} {
  lappend failures "the old tracer reads [dict get $old apb apb_pclk] APB flip-flops as apb_pclk"
}
if {[dict exists $old apb "no port"]} {
  lappend failures "the old tracer stops at [dict get $old apb "no port"] APB flip-flops"
}
if {[dict keys [dict get $new apb]] ne "apb_pclk"} {
  lappend failures "the grade tracer reads the APB flip-flops as [join [dict keys [dict get $new apb]] {, }], not apb_pclk alone"
}
foreach {label answers} [list old $old grade $new] {
  if {[dict keys [dict get $answers core]] ne "clk"} {
    lappend failures "the $label tracer reads the core flip-flops as [join [dict keys [dict get $answers core]] {, }], not clk alone"
  }
}
if {[llength $failures]} {
  puts "trace clocks: FAIL [join $failures {; }]"
  exit 1
}
puts "trace clocks: PASS the old tracer misreads [llength [dict get $groups apb]] APB flip-flops as\
  [join [dict keys [dict get $old apb]] {, }], the grade tracer reads them as apb_pclk"
