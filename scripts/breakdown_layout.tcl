set layout $::env(LAYOUT_DEF)
set out_dir $::env(OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

if {![file exists $layout]} {
  error "breakdown: missing final layout $layout"
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

# CELLS
# Every instance with its master, area and centre. Fill, decaps and taps are kept here and left
# out of the counts later.
set cells [open $out_dir/cells.tsv w]
puts $cells "instance\tmaster\tarea_um2\tx_um\ty_um\tmacro"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $cells [format "%s\t%s\t%.6f\t%.3f\t%.3f\t%d" [plain [$inst getName]] [$master getName] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [$master isBlock]]
}
close $cells

# HOLD BUFFER CHAINS
# Each hold buffer's output is followed through further hold buffers to the first loads that are
# no hold buffer. A buffer whose net fans out ends at several pins, each listed.
proc hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

set chains [open $out_dir/hold_chains.tsv w]
puts $chains "hold_buffer\tdepth\tend_instance\tend_pin\tend_master"
set ends {}
set buffers 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  incr buffers
  set pending [list [list $inst 0]]
  set found 0
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item buffer depth
    set net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      error "breakdown: hold buffer [$buffer getName] drives no net"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[hold_buffer $load]} {
        lappend pending [list $load [expr {$depth + 1}]]
        continue
      }
      set pin [plain [$load getName]]/[[$iterm getMTerm] getName]
      puts $chains [format "%s\t%d\t%s\t%s\t%s" [$inst getName] $depth [plain [$load getName]] \
        [[$iterm getMTerm] getName] [[$load getMaster] getName]]
      dict set ends $pin 1
      incr found
    }
    foreach bterm [$net getBTerms] {
      puts $chains [format "%s\t%d\t%s\t%s\tPORT" [$inst getName] $depth [$bterm getName] [$bterm getName]]
      dict set ends [$bterm getName] 1
      incr found
    }
  }
  if {!$found} {
    error "breakdown: hold buffer [$inst getName] reaches no load"
  }
}
close $chains

set pins [open $out_dir/chain_pins.txt w]
puts $pins [join [dict keys $ends] \n]
close $pins
puts "breakdown: layout, [llength [$block getInsts]] instances, $buffers hold buffers ending at [dict size $ends] pins"
