#!/usr/bin/env tclsh
# tclsh scripts/hold_area.tcl DEF..

set limit 7.0
set status 0
if {[llength $argv] == 0} {
  puts stderr "usage: hold_area.tcl DEF.."
  exit 2
}

# cell sizes from the kit's LEF
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
  set file [open $lef]
  set name ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} continue
    if {$name ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set area($name) [expr {$width * $height}]
    }
  }
  close $file
}

# repair names its hold buffers hold*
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
  set total 0.0
  set hold 0.0
  set count 0
  foreach {match name master} [regexp -all -inline -- {\n\s*-\s+(\S+)\s+(\S+)} [string range $text $start $end]] {
    if {![info exists area($master)]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set total [expr {$total + $area($master)}]
    if {[string match hold* $name]} {
      set hold [expr {$hold + $area($master)}]
      incr count
    }
  }
  if {$total == 0} {
    puts "$path: no cells of the kit"
    set status 1
    continue
  }
  set share [expr {100.0 * $hold / $total}]
  set verdict [expr {$share < $limit ? "pass" : "FAIL"}]
  puts [format "%s: %d hold buffers, %.1f of %.1f um2, %.2f%% (limit %.0f%%) %s" $path $count $hold $total $share $limit $verdict]
  if {$share >= $limit} {
    set status 1
  }
}
exit $status
