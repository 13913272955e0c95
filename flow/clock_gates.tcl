# register clock gates as leaf drivers
# A gate from the RTL serves its whole load-enable group, up to a few hundred flops spread over
# an engine or a traceback position. Each gate is copied here, on its own enable, until no copy
# drives more flops than a leaf buffer of the tree, and each copy stands at the middle of its
# flops. The tree then clocks the gates' clock pins as sinks, earlier by the gates' own delay.

proc register_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set drives_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_block 1
      }
    }
    if {!$drives_block} {
      lappend gates $inst
    }
  }
  return $gates
}

proc sink_center {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $sinks]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# halves along the longer side until every part fits, in its count and, where a widest span
# is given, in the half perimeter of its flops
proc sink_parts {sinks most {widest 0}} {
  set count [llength $sinks]
  set xs [lmap iterm $sinks { lindex [center [$iterm getInst]] 0 }]
  set ys [lmap iterm $sinks { lindex [center [$iterm getInst]] 1 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$widest > 0 && $count > 1 && [ord::dbu_to_microns [expr {$span_x + $span_y}]] > $widest}]
  if {$count <= $most && !$wide} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed [lmap iterm $sinks { list [lindex [center [$iterm getInst]] $axis] [[$iterm getInst] getName] $iterm }]
  set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set parts [expr {max(($count + $most - 1) / $most, 2)}]
  set first [expr {($count * (($parts + 1) / 2) + $parts - 1) / $parts}]
  concat [sink_parts [lrange $sorted 0 [expr {$first - 1}]] $most $widest] [sink_parts [lrange $sorted $first end] $most $widest]
}

proc gate_master {count sizes} {
  foreach {most name} $sizes {
    if {$count <= $most} {
      return $name
    }
  }
  return [lindex $sizes end]
}

proc split_register_gates {block most sizes {widest 0}} {
  set db [ord::get_db]
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  set added {}
  set gates [lsort -dictionary -index 0 [lmap gate [register_gates $block] { list [$gate getName] $gate }]]
  foreach entry $gates {
    set gate [lindex $entry 1]
    set name [$gate getName]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} continue
    set parts [sink_parts $sinks $most $widest]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set index 0
    foreach part $parts {
      set master [$db findMaster [gate_master [llength $part] $sizes]]
      if {$index == 0} {
        set copy $gate
        $copy swapMaster $master
      } else {
        set copy [odb::dbInst_create $block $master ${name}_$index]
        [$copy findITerm CLK] connect $clock
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test
        [$copy findITerm VDD] connect $power
        [$copy findITerm VSS] connect $ground
        set net [odb::dbNet_create $block [$gated getName]_$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $part {
          $iterm disconnect
          $iterm connect $net
        }
        lappend added $copy
      }
      lassign [sink_center $part] x y
      $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  return [list [llength $gates] [llength $added]]
}
