# tclsh tools/equivalence_netlist.tcl IN.v OUT.v
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# scan outputs leave the port list, as they leave the reference, and their nets stay
regsub -all {\n\s*scan_out,} $text {} text
regsub -all {,\s*\n\s*scan_out\);} $text {);} text
regsub -all {\n(\s*)output(\s+\[\d+:0\]\s+scan_out;)} $text "\n\\1wire\\2" text

# The layout threads the chains through top-level flops between the tiles. With scan_en held
# low a tile never reads scan_in, which the tile's own proof shows, so each tile gets the
# chain input that the RTL gives it and the box pins compare alike.
set instances [regexp -all -inline -indices {npml_tile\s+u_tile(\d+)\s*\(} $text]
set scan_outs {}
foreach {whole index} $instances {
  set tile [string range $text {*}$index]
  set body [string range $text [lindex $whole 1] [string first ";" $text [lindex $whole 1]]]
  regexp {\.scan_out\(\{([^\}]*)\}\)} $body -> nets
  dict set scan_outs $tile [string map {\n { }} $nets]
}
set result ""
set done 0
foreach {whole index} $instances {
  set tile [string range $text {*}$index]
  set end [string first ";" $text [lindex $whole 1]]
  set body [string range $text [lindex $whole 0] $end]
  if {$tile == 0} {
    set chain [join [lmap bit {7 6 5 4 3 2 1 0} { string cat "scan_in\[$bit\]" }] ", "]
  } else {
    set chain [dict get $scan_outs [expr {$tile - 1}]]
  }
  regsub {\.scan_in\(\{[^\}]*\}\)} $body ".scan_in(\{$chain\})" body
  append result [string range $text $done [expr {[lindex $whole 0] - 1}]] $body
  set done [expr {$end + 1}]
}
append result [string range $text $done end]

set file [open $target w]
puts -nonewline $file $result
close $file
