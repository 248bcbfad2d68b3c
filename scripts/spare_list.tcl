# SPARE TYPES
# Every cluster holds each base type. Control clusters add a clock gate, and each cluster has one
# tie cell of each value.
set spare_base_masters {
  SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AO32x1_ASAP7_75t_R AND3x1_ASAP7_75t_R OR2x2_ASAP7_75t_R
  BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
set spare_masters [concat $spare_base_masters ICGx1_ASAP7_75t_L]
set spare_flop_master SDFHx1_ASAP7_75t_L
set tie_masters {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set register_masters {^(ASYNC_DFF|DFF|SDF|DHL|DLL)}

# LIST
# Rows are name, master, kind, cluster and the lower-left corner in um. Only names that start with
# spare_ are accepted, because no released cell has one, so a wrong row can never hide a released
# cell from a check.
proc read_spare_list {path} {
  if {[catch {open $path} file]} {
    error "cannot read $path: $file"
  }
  set header [gets $file]
  if {$header ne "name,master,kind,cluster,x_um,y_um"} {
    close $file
    error "$path has no header name,master,kind,cluster,x_um,y_um"
  }
  set rows {}
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line ,]
    lassign $fields name master kind cluster x y
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]} {
      close $file
      error "$path line $number is unreadable: '$line'"
    }
    if {![string match spare_* $name] || ![string match "${cluster}_*" $name]} {
      close $file
      error "$path line $number: $name is no spare name of cluster $cluster"
    }
    if {[dict exists $rows $name]} {
      close $file
      error "$path line $number: $name is listed twice"
    }
    if {$kind ni {spare tie} || $master ni [set ::${kind}_masters]} {
      close $file
      error "$path line $number: $name is a $kind of master $master, which the spare plan has not"
    }
    dict set rows $name [list $master $kind $cluster $x $y]
  }
  close $file
  if {![llength [dict filter $rows script {name row} {expr {[lindex $row 1] eq "spare"}}]]} {
    error "$path lists no spare"
  }
  return $rows
}

# LAYOUT
# The listed spares of the loaded layout, as a dictionary of instances by name. Every row must
# name a cell of the layout with the listed master.
proc listed_spares {path} {
  set block [ord::get_db_block]
  set spares {}
  set missing {}
  set changed {}
  dict for {name row} [read_spare_list $path] {
    lassign $row master kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend changed "$name is [[$inst getMaster] getName], listed $master"
    } elseif {$kind eq "spare"} {
      dict set spares $name $inst
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] cells of $path are not in the layout: [lrange $missing 0 3]"
  }
  if {[llength $changed]} {
    error "[llength $changed] cells of $path have another master: [join [lrange $changed 0 3] {; }]"
  }
  return $spares
}
