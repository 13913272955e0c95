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
set text $result

proc pins {body} {
  set result {}
  foreach {whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set result $pin $net
  }
  return $result
}

# buffers and inverters, output to input
set driver {}
foreach {whole type name body} [regexp -all -inline {\n\s*((?:BUF|HB|INV)x\w+)\s+(\\\S+ |\S+)\s*\(([^;]*)\);} $text] {
  set connections [pins $body]
  dict set driver [string trim [dict get $connections Y]] [list [string trim [dict get $connections A]] [string match INV* $type]]
}

proc source_net {net} {
  global driver
  set net [string trim $net]
  set inverted 0
  while {[dict exists $driver $net]} {
    lassign [dict get $driver $net] net inverter
    set inverted [expr {$inverted ^ $inverter}]
  }
  return [list $net $inverted]
}

# The layout copies each register clock gate until no copy drives more than 24 flops, and the
# prover pairs no register behind a copy with the reference. Each copy (NAME_N beside NAME) is
# merged back into its gate, which is sound only where enable, test enable and clock come from
# the same nets through buffers and inverters of the same parity, so any other copy stops the run.
set gates {}
foreach {whole type name body} [regexp -all -inline {\n\s*(ICGx\w+)\s+(\\\S+ |\S+)\s*\(([^;]*)\);} $text] {
  set connections [pins $body]
  set inputs [lmap pin {ENA SE CLK} { source_net [dict get $connections $pin] }]
  dict set gates [string trim $name] [list $whole $inputs [dict get $connections GCLK]]
}
set edits {}
set copies 0
dict for {name gate} $gates {
  if {![regexp {^(.*)_\d+$} $name -> original] || ![dict exists $gates $original]} {
    continue
  }
  lassign $gate whole inputs output
  lassign [dict get $gates $original] - original_inputs original_output
  if {$inputs ne $original_inputs} {
    puts stderr "gate copy $name has other inputs than $original: $inputs against $original_inputs"
    exit 1
  }
  dict set edits $whole "\n"
  dict set edits "($output)" "($original_output)"
  incr copies
}
set text [string map $edits $text]
puts "clock gates: [dict size $gates], of which $copies copies merged into their gate"

set file [open $target w]
puts -nonewline $file $text
close $file
