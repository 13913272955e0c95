proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sort_by {axis insts} {
  set keyed [lmap inst $insts { list [lindex [center $inst] $axis] [$inst getName] $inst }]
  lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }
}

