source scripts/spare_list.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [read_spare_list $::env(SPARE_LIST)]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# CLUSTERS
# Spare flip-flops and the points of the full clusters, by cluster, as the spare report finds them.
set members {}
set spare_cells {}
set flops {}
dict for {name row} $rows {
  lassign $row master kind cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "drop cluster: $name is not in the layout"
  }
  dict lappend members $cluster $inst
  if {$kind eq "spare"} {
    dict lappend spare_cells $cluster $inst
    if {$master eq $spare_flop_master} {
      dict lappend flops $cluster [centre $inst]
    }
  }
}
set points {}
dict for {cluster insts} $spare_cells {
  set masters [lmap inst $insts {[$inst getMaster] getName}]
  set full 1
  foreach master $spare_base_masters {
    if {$master ni $masters} {
      set full 0
    }
  }
  if {!$full} {
    continue
  }
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  dict set points $cluster [list [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}

# WORST CLUSTER
# For each register the nearest and second nearest cluster by each measure. Without cluster c, a
# register whose nearest was c falls back to its second, and every other keeps its nearest.
proc nearest_two {x y groups} {
  set first {"" ""}
  set second ""
  dict for {cluster group} $groups {
    set best ""
    foreach point $group {
      lassign $point px py
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {[lindex $first 0] eq "" || $best < [lindex $first 0]} {
      set second [lindex $first 0]
      set first [list $best $cluster]
    } elseif {$second eq "" || $best < $second} {
      set second $best
    }
  }
  list {*}$first $second
}

set kept_worst {}
set fallback_worst {}
foreach inst [$block getInsts] {
  if {![regexp $register_masters [[$inst getMaster] getName]] || [dict exists $rows [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  foreach {kind groups} [list flop $flops cluster $points] {
    lassign [nearest_two $x $y $groups] first cluster second
    if {![dict exists $kept_worst $kind,$cluster] || $first > [dict get $kept_worst $kind,$cluster]} {
      dict set kept_worst $kind,$cluster $first
    }
    if {![dict exists $fallback_worst $kind,$cluster] || $second > [dict get $fallback_worst $kind,$cluster]} {
      dict set fallback_worst $kind,$cluster $second
    }
  }
}

set choice ""
dict for {cluster insts} $members {
  set reach 0.0
  dict for {key distance} $kept_worst {
    if {[lindex [split $key ,] 1] ne $cluster} {
      set reach [expr {max($reach, $distance)}]
    }
  }
  dict for {key distance} $fallback_worst {
    if {[lindex [split $key ,] 1] eq $cluster} {
      set reach [expr {max($reach, $distance)}]
    }
  }
  if {$choice eq "" || $reach > [lindex $choice 1]} {
    set choice [list $cluster $reach]
  }
}
lassign $choice cluster reach
puts [format "drop cluster: %s, worst reach without it %.2f um" $cluster $reach]

# COPY
# The cluster's cells go, with the tie nets that only they use, and so do their rows of the list.
set cells [dict get $members $cluster]
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
set dropped_nets 0
dict for {name net} $nets {
  set outside [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ni $cells} {
      incr outside
    }
  }
  if {!$outside} {
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
write_def $::env(BAD_LAYOUT)

set input [open $::env(SPARE_LIST)]
set output [open $::env(BAD_LIST) w]
while {[gets $input line] >= 0} {
  if {[lindex [split $line ,] 3] ne $cluster} {
    puts $output $line
  }
}
close $input
close $output
puts "drop cluster: [llength $cells] cells and $dropped_nets nets of $cluster taken out"
