#!/usr/bin/env tclsh
# tclsh scripts/pin_alignment.tcl TILE.lef|TILE.def

array set pitch {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
if {[llength $argv] != 1} {
  puts stderr "usage: pin_alignment.tcl TILE.lef|TILE.def"
  exit 2
}
set path [lindex $argv 0]
set file [open $path]
set text [read $file]
close $file

# pins as name -> {layer x_min y_min x_max y_max} in um
set pins [dict create]
if {[string match *.lef $path]} {
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    puts "$path: no size"
    exit 1
  }
  set name ""
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set layer ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$name ne "" && ![dict exists $pins $name] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      dict set pins $name [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
      set name ""
    }
  }
} else {
  regexp {UNITS DISTANCE MICRONS\s+(\d+)} $text -> dbu
  regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> die_x1 die_y1 die_x2 die_y2
  set width [expr {double($die_x2 - $die_x1) / $dbu}]
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  set entries {}
  foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^\s*-\s} $line]} {
      lappend entries $line
    } elseif {[llength $entries]} {
      lset entries end "[lindex $entries end] $line"
    }
  }
  foreach entry $entries {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x1 y1 x2 y2]} continue
    if {![regexp {(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> status x y]} continue
    dict set pins $name [list $layer [expr {double($x + $x1) / $dbu}] [expr {double($y + $y1) / $dbu}] \
      [expr {double($x + $x2) / $dbu}] [expr {double($y + $y2) / $dbu}]]
  }
}

# every west feedthrough pin has its east partner on the same layer, within one track
set checked 0
set failed 0
foreach name [lsort -dictionary [dict keys $pins]] {
  if {![string match sin_* $name] && ![string match scan_in* $name]} continue
  set partner [string map {sin_ sout_ scan_in scan_out} $name]
  incr checked
  if {![dict exists $pins $partner]} {
    puts "$name: no partner $partner"
    incr failed
    continue
  }
  lassign [dict get $pins $name] west_layer wx1 wy1 wx2 wy2
  lassign [dict get $pins $partner] east_layer ex1 ey1 ex2 ey2
  set offset [expr {abs(($wy1 + $wy2) / 2.0 - ($ey1 + $ey2) / 2.0)}]
  set problems {}
  if {$west_layer ne $east_layer} {
    lappend problems "layers $west_layer and $east_layer"
  } elseif {![info exists pitch($west_layer)] || $offset > $pitch($west_layer) + 1e-6} {
    lappend problems [format "offset %.3f um on %s" $offset $west_layer]
  }
  if {$wx1 > 1e-6} {
    lappend problems "west pin off the west edge"
  }
  if {abs($ex2 - $width) > 1e-6} {
    lappend problems "east pin off the east edge"
  }
  if {[llength $problems]} {
    puts "$name / $partner: [join $problems {, }]"
    incr failed
  }
}
if {$checked == 0} {
  puts "$path: no feedthrough pins"
  exit 1
}
puts "$path: $checked feedthrough pairs, $failed misaligned"
exit [expr {$failed > 0}]
