# LEVEL=tile|lane DATABASE=build/LEVEL/STAGE.odb, run by the layout tool

set level $::env(LEVEL)
set design [expr {$level eq "tile" ? "npml_tile" : "npml_lane"}]
source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# every constraint must match, so reading the SDC prints nothing
with_output_to_variable messages { read_sdc flow/$design.sdc }
foreach line [split [string trim $messages] \n] {
  if {$line ne ""} {
    fail "constraints: $line"
  }
}
source $platform/setRC.tcl

# every endpoint timed and every register clocked
with_output_to_variable messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split [string trim $messages] \n] {
  if {$line ne ""} {
    fail "check_setup: $line"
  }
}

# ports need a delay, except the asynchronous resets, which set_max_delay bounds
with_output_to_variable messages { check_setup -verbose -no_input_delay -no_output_delay }
foreach line [split [string trim $messages] \n] {
  set name [string trim $line]
  if {$name eq "" || $name in {rst_n presetn} || [string match "*missing set_*" $line]} continue
  fail "port without delay: $name"
}

# macros and tiles: placed, inside the die, on the grid, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set allowed [expr {[[$macro getMaster] getName] eq "npml_tile" ? {R0} : {R0 MY}}]
  if {[$macro getOrient] ni $allowed} {
    fail "macro $name is [$macro getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# legal placement of every cell
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# both supplies joined
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

# A row "flow_wns_npml_tile  -12 ps ..." in signoff/pending lets setup miss by up to its
# figure, and a row that no longer covers a miss fails, so that it is removed.
estimate_parasitics -placement
set slack [expr {round([sta::worst_slack -max])}]
set allowed 0
set key flow_wns_$design
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] \n] {
    if {[regexp {^(\S+)\s.*?(-?[0-9]+) ps} $line -> row figure] && $row eq $key} {
      set allowed $figure
    }
  }
}
puts "setup slack $slack ps, allowed $allowed ps"
if {$slack < $allowed} {
  fail "setup slack $slack ps is below $allowed ps"
}
if {$allowed < 0 && $slack >= 0} {
  fail "$key is listed in signoff/pending but setup is met"
}
puts "hold slack [expr {round([sta::worst_slack -min])}] ps with ideal clocks, repaired after the clock tree"

if {$failures} {
  puts "stage check of $level: $failures failures"
  exit 1
}
puts "stage check of $level: pass"
