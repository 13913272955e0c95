#!/usr/bin/env tclsh
# tclsh scripts/slvt_share.tcl DEF..

set limit 25.0
set status 0
if {[llength $argv] == 0} {
  puts stderr "usage: slvt_share.tcl DEF.."
  exit 2
}

foreach path $argv {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    puts "$path: no components"
    set status 1
    continue
  }

  # logic cells only: taps, fill and macros do not count
  set cells 0
  set slvt 0
  foreach {match master} [regexp -all -inline -- {\n\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
    if {![string match *_ASAP7_75t_* $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    puts "$path: no logic cells"
    set status 1
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
  puts [format "%s: %d of %d cells SLVT, %.1f%% (limit %.0f%%) %s" $path $slvt $cells $share $limit $verdict]
  if {$share > $limit} {
    set status 1
  }
}
exit $status
