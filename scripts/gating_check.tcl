#!/usr/bin/env tclsh
# tclsh scripts/gating_check.tcl tile|lane NETLIST RECORD SPECIFICATION

if {[llength $argv] != 4} {
  puts stderr "usage: gating_check.tcl tile|lane NETLIST RECORD SPECIFICATION"
  exit 2
}
lassign $argv level netlist record specification
if {$level ni {tile lane}} {
  puts stderr "usage: gating_check.tcl tile|lane NETLIST RECORD SPECIFICATION"
  exit 2
}
set module npml_$level
set input_errors 0

proc input_error {path number message} {
  global input_errors
  incr input_errors
  if {$input_errors <= 20 && $number == 0} {
    puts "$path: $message"
  } elseif {$input_errors <= 20} {
    puts "$path:$number: $message"
  }
}

proc read_input {path} {
  if {![file isfile $path] || ![file readable $path]} {
    input_error $path 0 "missing"
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[string trim $text] eq ""} {
    input_error $path 0 "empty"
  }
  return $text
}

proc line_of {text offset} {
  global input_errors
  if {$input_errors >= 20} {
    return ?
  }
  return [expr {[regexp -all {\n} [string range $text 0 $offset]] + 1}]
}

proc fold {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# netlist

proc cell_role {cell} {
  if {[regexp {^ICG} $cell]} {
    return gate
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
    return flop
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    return buffer
  }
  if {[string match npml_* $cell]} {
    return block
  }
  if {![string match *_ASAP7_75t_* $cell]} {
    return macro
  }
  return other
}

set text [read_input $netlist]
regsub -all {//[^\n]*} $text "" text
set modules {}
set offset 0
foreach statement [split $text ";"] {
  set start $offset
  incr offset [expr {[string length $statement] + 1}]
  set statement [string trim $statement]
  while {[string match endmodule* $statement]} {
    set statement [string trim [string range $statement 9 end]]
  }
  if {$statement eq ""} continue
  set word [string range $statement 0 [string wordend $statement 0]-1]

  if {$word eq "module"} {
    regexp {^module\s+([^\s(]+)} $statement -> name
    lappend modules $name
    continue
  }
  if {$word in {input output inout wire supply0 supply1 tri}} continue
  if {$word eq "assign" && [regexp {^assign\s+([^=]+?)\s*=\s*(.+)$} $statement -> target source]} {
    regsub -all {\s} $target "" target
    regsub -all {\s} $source "" source
    lappend loads($source) [list buffer $target]
    continue
  }

  # connections come as .PIN(net) with no parentheses inside a net, so splitting
  # on parentheses leaves pin and net in turn and a blank after the last
  set open [string first ( $statement]
  set pieces [split "[string range $statement $open+1 end-1] " ()]
  set pins [dict create]
  set head [lsearch -all -inline -not -exact [split [string range $statement 0 $open-1] " \t\n"] {}]
  set readable 1
  if {$open < 0 || [string index $statement end] ne ")" || [llength $pieces] % 2 != 1 || [string trim [lindex $pieces end]] ne ""
      || [llength $head] != 2 || ![string is wordchar -strict [lindex $head 0]]} {
    input_error $netlist [line_of $text $start] "cannot read statement: [string range $statement 0 60]"
    continue
  }
  set cell [lindex $head 0]
  set name [string map {\\ ""} [lindex $head 1]]
  foreach {pin net} [lrange $pieces 0 end-1] {
    set pin [string trimleft $pin " \t\n,"]
    if {[string index $pin 0] ne "." || ![string is wordchar -strict [string range $pin 1 end]]} {
      set readable 0
      break
    }
    set net [string map {" " "" "\n" "" "\t" ""} $net]
    dict set pins [string range $pin 1 end] $net
  }
  if {!$readable} {
    input_error $netlist [line_of $text $start] "cannot read the connections of $name"
    continue
  }

  if {![info exists role($cell)]} {
    set role($cell) [cell_role $cell]
  }
  switch $role($cell) {
    flop {
      if {![dict exists $pins CLK]} {
        input_error $netlist [line_of $text $start] "flop $name has no clock pin"
        continue
      }
      set flops($name) $cell
      lappend loads([dict get $pins CLK]) [list flop $name]
    }
    gate {
      if {![dict exists $pins CLK] || ![dict exists $pins GCLK]} {
        input_error $netlist [line_of $text $start] "clock gate $name lacks CLK or GCLK"
        continue
      }
      set gates($name) [dict get $pins GCLK]
      lappend loads([dict get $pins CLK]) [list gate $name]
    }
    buffer {
      if {![dict exists $pins A] || ![dict exists $pins Y]} {
        input_error $netlist [line_of $text $start] "buffer $name lacks A or Y"
        continue
      }
      lappend loads([dict get $pins A]) [list buffer [dict get $pins Y]]
    }
    block -
    macro {
      dict for {pin net} $pins {
        lappend loads($net) [list $role($cell) $name]
      }
    }
  }
}
if {$text ne "" && $modules ne $module} {
  input_error $netlist 0 "holds module [join $modules {, }], expected $module alone"
}
if {$text ne "" && [array size flops] == 0} {
  input_error $netlist 0 "no flops"
}

# record

set text [read_input $record]
set header 0
set designs {}
set number 0
foreach line [split $text \n] {
  incr number
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[string index $line 0] eq "#"} {
    if {[regexp {^#\s*source$} [lindex $fields 0]]} {
      if {[llength $fields] != 6 || [lindex $fields 1] ne "fate" || [lindex $fields 2] ne "instance"} {
        input_error $record $number "unexpected columns"
      }
      set header 1
    }
    continue
  }
  if {[lindex $fields 0] in {stage array} && [llength $fields] == 4} {
    if {[lindex $fields 0] eq "stage"} {
      lappend designs [lindex $fields 3]
    }
    continue
  }
  if {[llength $fields] != 6 || !$header} {
    input_error $record $number "cannot read line"
    continue
  }
  lassign $fields source fate instance
  if {$fate eq "removed"} continue
  if {$fate ne "kept" || ![regexp {^.+\$_([A-Z]+)_[A-Z0-9]+_$} $instance -> type]} {
    input_error $record $number "cannot read register $source"
    continue
  }
  if {$type in {DFFE SDFFE SDFFCE DFFSRE ALDFFE}} {
    set enable 1
  } elseif {$type in {DFF SDFF DFFSR ALDFF}} {
    set enable 0
  } else {
    input_error $record $number "unknown register type $type of $source"
    continue
  }
  if {[info exists registers($instance)]} {
    input_error $record $number "register $instance listed twice"
    continue
  }
  set registers($instance) [list $source $enable]
}
if {$text ne ""} {
  if {!$header} {
    input_error $record 0 "no column header"
  }
  if {[llength [lsort -unique $designs]] > 1 || ($designs ne "" && [lindex $designs 0] ne $module)} {
    input_error $record 0 "record of [join [lsort -unique $designs] {, }], expected $module"
  }
  if {[array size registers] == 0} {
    input_error $record 0 "no registers"
  }
}

# specification table

set text [read_input $specification]
set lines [split $text \n]
set title "Ungated load-enable registers"
set section -1
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
  if {[string trim [lindex $lines $index]] eq $title && [regexp {^([-=~^"'`#*+:.])\1*$} [lindex $lines $index+1]]} {
    set section [expr {$index + 2}]
    break
  }
}
set rows {}
if {$text ne "" && $section < 0} {
  input_error $specification 0 "no section '$title'"
}
if {$section >= 0} {

  # the section ends at the next title
  set end [llength $lines]
  for {set index $section} {$index < [llength $lines] - 1} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines $index+1]
    if {[regexp {^\S} $line] && [regexp {^([-=~^"'`#*+:.])\1*$} $next] && [string length $next] >= [string length [string trimright $line]]} {
      set end $index
      break
    }
  }
  set borders {}
  for {set index $section} {$index < $end} {incr index} {
    if {[regexp {^=+( +=+)+\s*$} [lindex $lines $index]]} {
      lappend borders $index
      if {[llength $borders] == 3} break
    }
  }
  if {[llength $borders] < 3} {
    input_error $specification [expr {$section - 1}] "no complete table in section '$title'"
  } else {
    lassign $borders top middle bottom
    set spans {}
    foreach span [regexp -all -inline -indices {=+} [lindex $lines $top]] {
      lappend spans [lindex $span 0]
    }
    set header {}
    if {[llength $spans] == 4} {
      lassign $spans first second third fourth
      set line [string tolower [lindex $lines $top+1]]
      set header [list \
        [string trim [string range $line 0 $second-1]] \
        [string trim [string range $line $second $third-1]] \
        [string trim [string range $line $third $fourth-1]] \
        [string trim [string range $line $fourth end]]]
    }
    if {$header ne {{register group} level flops reason}} {
      input_error $specification [expr {$top + 2}] "table columns are not Register group, Level, Flops, Reason"
    } else {
      for {set index [expr {$middle + 1}]} {$index < $bottom} {incr index} {
        set line [lindex $lines $index]
        if {[string trim $line] eq ""} continue
        set cells [list \
          [string trim [string range $line 0 $second-1]] \
          [string trim [string range $line $second $third-1]] \
          [string trim [string range $line $third $fourth-1]] \
          [string trim [string range $line $fourth end]]]
        if {[lindex $cells 0] ne ""} {
          lappend rows [list [expr {$index + 1}] {*}$cells]
        } elseif {[llength $rows] == 0} {
          input_error $specification [expr {$index + 1}] "continuation line without a row"
        } else {
          set row [lindex $rows end]
          for {set column 1} {$column < 4} {incr column} {
            set cell [lindex $cells $column]
            if {$cell ne ""} {
              lset row [expr {$column + 1}] [string trim "[lindex $row [expr {$column + 1}]] $cell"]
            }
          }
          lset rows end $row
        }
      }
    }
  }
}

set listed {}
foreach row $rows {
  lassign $row number pattern row_level count reason
  regexp {^``(.*)``$} $pattern -> pattern
  set count [string map {, ""} $count]
  if {[regexp {\s} $pattern] || $row_level ni {tile lane} || ![string is digit -strict $count] || $count == 0 || $reason eq ""} {
    input_error $specification $number "cannot read row $pattern"
    continue
  }
  if {$row_level ne $level} continue
  if {[info exists row_flops($pattern)]} {
    input_error $specification $number "group $pattern listed twice"
    continue
  }

  # a row with a fixed index needs a match of its own, the others compare folded names
  if {[fold $pattern] eq $pattern} {
    lappend folded_rows($pattern) $pattern
  } else {
    set quoted [regsub -all {[][\\.*+?(){}|^$]} $pattern {\\&}]
    set indexed_rows($pattern) "^[string map {{\[\*\]} {\[[0-9]+\]}} $quoted]\$"
  }
  set row_flops($pattern) $count
  set row_number($pattern) $number
  lappend listed $pattern
}

if {$input_errors > 0} {
  if {$input_errors > 20} {
    puts "[expr {$input_errors - 20}] more input errors"
  }
  puts "gating check failed: $level, $input_errors input errors"
  exit 1
}

# clock fanout of every gate, through buffers and inverters only
array set gate_kinds {flop 0 macro 0 block 0 none 0}
foreach gate [lsort [array names gates]] {
  set queue [list $gates($gate)]
  set seen [dict create]
  set reached [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || ![info exists loads($net)]} continue
    dict set seen $net 1
    foreach load $loads($net) {
      lassign $load kind target
      if {$kind eq "buffer"} {
        lappend queue $target
      } elseif {$kind ne "gate"} {
        dict set reached $kind 1
        if {$kind eq "flop"} {
          set behind($target) $gate
        }
      }
    }
  }
  set kind none
  foreach candidate {flop block macro} {
    if {[dict exists $reached $candidate]} {
      set kind $candidate
      break
    }
  }
  incr gate_kinds($kind)
}
set register_gates $gate_kinds(flop)
set gated [array size behind]
set free [expr {[array size flops] - $gated}]

# record against netlist and table
set offences 0
set hold_flops 0
set groups [dict create]
set unlisted [dict create]
set matched [dict create]
foreach instance [lsort -dictionary [array names registers]] {
  lassign $registers($instance) source enable
  set group [fold $source]
  if {![info exists flops($instance)]} {
    lappend missing($group) $instance
  }
  if {!$enable} continue
  incr hold_flops
  dict incr groups $group
  if {[info exists behind($instance)]} {
    lappend inconsistent($group) "$instance behind $behind($instance)"
  }
  set matches {}
  if {[info exists folded_rows($group)]} {
    set matches $folded_rows($group)
  }
  foreach {pattern expression} [array get indexed_rows] {
    if {[regexp $expression $source]} {
      lappend matches $pattern
    }
  }
  if {[llength $matches] == 0} {
    dict incr unlisted $group
  }
  if {[llength $matches] > 1} {
    lappend overlapping([join $matches " and "]) $source
  }
  foreach pattern $matches {
    dict incr matched $pattern
  }
}
set unmatched 0
foreach instance [array names flops] {
  if {![info exists registers($instance)]} {
    incr unmatched
  }
}

puts "$level: [array size flops] flops, $gated behind $register_gates register gates, $free on the free clock"
if {$gate_kinds(macro) > 0} {
  puts "$level: $gate_kinds(macro) macro gates, which reach no flop"
}
if {$gate_kinds(block) > 0} {
  puts "$level: $gate_kinds(block) gates drive a block's pins and no flop"
}
if {$gate_kinds(none) > 0} {
  puts "$level: $gate_kinds(none) gates reach no flop, macro or block"
}
if {$unmatched > 0} {
  puts "$level: $unmatched flops of the netlist have no row in the record"
}
puts "$level: [dict size $groups] load-enable groups on a hold mux, $hold_flops flops"
foreach group [lsort -dictionary [dict keys $groups]] {
  set state listed
  if {[dict exists $unlisted $group]} {
    set state unlisted
  }
  puts [format "  %6d  %-10s %s" [dict get $groups $group] $state $group]
}

foreach group [lsort -dictionary [dict keys $unlisted]] {
  puts "FAIL: group $group is on a hold mux ([dict get $unlisted $group] flops) and not listed in $specification"
  incr offences
}
foreach pattern $listed {
  if {![dict exists $matched $pattern]} {
    puts "FAIL: row $pattern at $specification:$row_number($pattern) matches no register on a hold mux"
    incr offences
  } elseif {[dict get $matched $pattern] != $row_flops($pattern)} {
    puts "FAIL: row $pattern at $specification:$row_number($pattern) gives $row_flops($pattern) flops, the record has [dict get $matched $pattern]"
    incr offences
  }
}
foreach rows [lsort [array names overlapping]] {
  puts "FAIL: rows $rows both match [llength $overlapping($rows)] registers, [lindex $overlapping($rows) 0] first"
  incr offences
}
foreach group [lsort -dictionary [array names missing]] {
  puts "FAIL: group $group has registers that are not flops in the netlist ([llength $missing($group)], [lindex $missing($group) 0] first)"
  incr offences
}
# a group behind a gate that keeps a select of its own still needs its row
foreach group [lsort -dictionary [array names inconsistent]] {
  puts "$level: group $group keeps a select behind a register gate ([llength $inconsistent($group)] flops, [lindex $inconsistent($group) 0] first)"
}

set counts "$gated flops behind $register_gates register gates, $free on the free clock, $hold_flops on a hold mux in [dict size $groups] groups"
if {$offences > 0} {
  puts "gating check failed: $level, $offences offences, $counts"
  exit 1
}
puts "gating check passed: $level, $counts"
