# run-time copy of the macro's abstract for the top's layout, with its supply rails and M4
# blockage pulled back from the pin edge
# The kit's abstract starts the M4 rails 0.024 um inside the 0.024 um signal pins, so no wire
# can land on a pin within the end-of-line rules, and the router leaves shorts that stop
# extraction. The model has no layout, so the rails exist only in the abstract.
lassign $argv source target
set clearance 0.300
set file [open $source]
set lines [split [read $file] "\n"]
close $file
set pin ""
set moved 0
set out {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*OBS\b} $line]} {
    set pin OBS
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set current_layer $layer
  }
  if {$pin in {VDD VSS OBS} && [info exists current_layer] && $current_layer eq "M4" &&
      [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;.*)$} $line -> head x1 tail] && $x1 < $clearance} {
    set line "$head[format %.3f $clearance]$tail"
    incr moved
  }
  lappend out $line
}
if {$moved == 0} {
  puts stderr "no M4 rail or blockage found in $source"
  exit 1
}
set file [open $target w]
puts -nonewline $file [join $out "\n"]
close $file
puts "$target: $moved shapes start at x = $clearance"
