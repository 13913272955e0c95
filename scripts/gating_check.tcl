#!/usr/bin/env tclsh
# tclsh scripts/gating_check.tcl ENGINES tile|lane NETLIST RECORD SPECIFICATION

set usage "usage: gating_check.tcl ENGINES tile|lane NETLIST RECORD SPECIFICATION"
if {[llength $argv] != 5} {
  puts stderr $usage
  exit 2
}
lassign $argv engines level netlist record specification
if {![string is digit -strict $engines] || $level ni {tile lane}} {
  puts stderr $usage
  exit 2
}
set module npml_$level
set judged "$level at $engines engines"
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

# block comments are blanked, not removed, so that line numbers hold
foreach span [lreverse [regexp -all -inline -indices {/\*.*?\*/} $text]] {
  lassign $span first last
  regsub -all {[^\n]} [string range $text $first $last] " " blank
  set text [string replace $text $first $last $blank]
}

# statements by module
set modules {}
set current ""
set offset 0
foreach statement [split $text ";"] {
  set start $offset
  incr offset [expr {[string length $statement] + 1}]
  set statement [string trim $statement]
  while {[string match endmodule* $statement]} {
    set statement [string trim [string range $statement 9 end]]
    set current ""
  }
  if {$statement eq ""} continue
  set word [string range $statement 0 [string wordend $statement 0]-1]

  if {$word eq "module"} {
    if {![regexp {^module\s+([^\s(]+)} $statement -> current]} {
      input_error $netlist [line_of $text $start] "cannot read module header"
      set current ""
      continue
    }
    if {$current in $modules} {
      input_error $netlist [line_of $text $start] "module $current defined twice"
    }
    lappend modules $current
    set items($current) {}
    set scalar_ports($current) {}
    continue
  }
  if {$current eq ""} {
    input_error $netlist [line_of $text $start] "statement outside a module: [string range $statement 0 60]"
    continue
  }
  if {$word in {input output inout}} {
    if {![regexp {^\w+\s*(\[[^]]*\])?\s*(.*)$} $statement -> range names]} {
      input_error $netlist [line_of $text $start] "cannot read port declaration"
      continue
    }
    if {$range eq ""} {
      foreach name [split $names ,] {
        lappend scalar_ports($current) [string map {\\ ""} [string trim $name]]
      }
    }
    continue
  }
  if {$word in {wire supply0 supply1 tri}} continue
  if {$word eq "assign" && [regexp {^assign\s+([^=]+?)\s*=\s*(.+)$} $statement -> target source]} {
    set target [string map {\\ ""} [regsub -all {\s} $target ""]]
    set source [string map {\\ ""} [regsub -all {\s} $source ""]]
    lappend items($current) [list assign $target {} [dict create A $source Y $target]]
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
    set net [string map {" " "" "\n" "" "\t" "" \\ ""} $net]
    dict set pins [string range $pin 1 end] $net
  }
  if {!$readable} {
    input_error $netlist [line_of $text $start] "cannot read the connections of $name"
    continue
  }
  lappend items($current) [list cell $name $cell $pins $start]
}

# the top is the one module that no other instantiates
set instantiated {}
foreach parent $modules {
  foreach item $items($parent) {
    if {[lindex $item 0] eq "cell" && [lindex $item 2] in $modules} {
      lappend instantiated [lindex $item 2]
    }
  }
}
set tops {}
foreach candidate $modules {
  if {$candidate ni $instantiated} {
    lappend tops $candidate
  }
}
if {$text ne "" && $tops ne $module} {
  input_error $netlist 0 "has top modules [join $tops {, }], expected $module alone"
}

# A synthesized netlist keeps its modules, so it is flattened from the top with
# instance names joined by / as in the record. Only scalar ports are bound. A gated
# clock on a bus port would leave its flops behind no gate, and the gated total fails.
proc expand {name prefix binding depth} {
  global items modules scalar_ports role flops gates loads netlist netlist_text
  if {$depth > 16} {
    input_error $netlist 0 "module $name nested too deep"
    return
  }
  foreach item $items($name) {
    lassign $item kind instance cell pins start
    set nets [dict create]
    dict for {pin net} $pins {
      if {[dict exists $binding $net]} {
        dict set nets $pin [dict get $binding $net]
      } elseif {[regexp {^[0-9]+'} $net]} {
        dict set nets $pin $net
      } else {
        dict set nets $pin $prefix$net
      }
    }
    if {$kind eq "assign"} {
      lappend loads([dict get $nets A]) [list buffer [dict get $nets Y]]
      continue
    }
    set instance $prefix$instance
    if {$cell in $modules} {
      set inner [dict create]
      dict for {pin net} $nets {
        if {$pin in $scalar_ports($cell)} {
          dict set inner $pin $net
        }
      }
      expand $cell $instance/ $inner [expr {$depth + 1}]
      continue
    }
    if {![info exists role($cell)]} {
      set role($cell) [cell_role $cell]
    }
    switch $role($cell) {
      flop {
        if {![dict exists $nets CLK]} {
          input_error $netlist [line_of $netlist_text $start] "flop $instance has no clock pin"
          continue
        }
        set flops($instance) $cell
        lappend loads([dict get $nets CLK]) [list flop $instance]
      }
      gate {
        if {![dict exists $nets CLK] || ![dict exists $nets GCLK]} {
          input_error $netlist [line_of $netlist_text $start] "clock gate $instance lacks CLK or GCLK"
          continue
        }
        set gates($instance) [dict get $nets GCLK]
        lappend loads([dict get $nets CLK]) [list gate $instance]
      }
      buffer {
        if {![dict exists $nets A] || ![dict exists $nets Y]} {
          input_error $netlist [line_of $netlist_text $start] "buffer $instance lacks A or Y"
          continue
        }
        lappend loads([dict get $nets A]) [list buffer [dict get $nets Y]]
      }
      block -
      macro {
        dict for {pin net} $nets {
          lappend loads($net) [list $role($cell) $instance]
        }
      }
    }
  }
}
set netlist_text $text
if {$module in $tops} {
  expand $module "" [dict create] 0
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

# specification tables

set text [read_input $specification]
set lines [split $text \n]

proc title_at {index} {
  global lines
  set line [lindex $lines $index]
  set next [lindex $lines $index+1]
  return [expr {[regexp {^\S} $line] && [regexp {^([-=~^"'`#*+:.])\1*$} $next]
    && [string length $next] >= [string length [string trimright $line]]}]
}

# body of a section
proc section {title} {
  global lines text specification
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[string trim [lindex $lines $index]] eq $title && [title_at $index]} {
      set end [llength $lines]
      for {set next [expr {$index + 2}]} {$next < [llength $lines] - 1} {incr next} {
        if {[title_at $next]} {
          set end $next
          break
        }
      }
      return [list [expr {$index + 2}] $end]
    }
  }
  if {$text ne ""} {
    input_error $specification 0 "no section '$title'"
  }
  return {}
}

# simple table, continuation lines joined to their row
proc read_table {first end} {
  global lines specification
  set borders {}
  for {set index $first} {$index < $end} {incr index} {
    if {[regexp {^\s*=+( +=+)+\s*$} [lindex $lines $index]]} {
      lappend borders $index
      if {[llength $borders] == 3} break
    }
  }
  if {[llength $borders] < 3} {
    input_error $specification [expr {$first + 1}] "no complete table"
    return {}
  }
  lassign $borders top middle bottom
  set spans {}
  foreach span [regexp -all -inline -indices {=+} [lindex $lines $top]] {
    lappend spans [lindex $span 0]
  }
  set starts [lrange $spans 1 end]
  set cut {}
  foreach from $spans to $starts {
    if {$to eq ""} {
      lappend cut [list $from end]
    } else {
      lappend cut [list $from [expr {$to - 1}]]
    }
  }
  set header {}
  foreach range $cut {
    lappend header [string tolower [string trim [string range [lindex $lines $top+1] {*}$range]]]
  }
  if {$middle != $top + 2} {
    input_error $specification [expr {$top + 2}] "table header is not one line"
  }
  set rows {}
  for {set index [expr {$middle + 1}]} {$index < $bottom} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} continue
    if {[string trim [string range $line 0 [lindex $spans 0]-1]] ne ""} {
      input_error $specification [expr {$index + 1}] "text left of the table"
    }
    set cells {}
    foreach range $cut {
      lappend cells [string trim [string range $line {*}$range]]
    }
    if {[lindex $cells 0] ne ""} {
      lappend rows [list [expr {$index + 1}] {*}$cells]
    } elseif {[llength $rows] == 0} {
      input_error $specification [expr {$index + 1}] "continuation line without a row"
    } else {
      set row [lindex $rows end]
      for {set column 1} {$column < [llength $cells]} {incr column} {
        set cell [lindex $cells $column]
        if {$cell ne ""} {
          lset row [expr {$column + 1}] [string trim "[lindex $row [expr {$column + 1}]] $cell"]
        }
      }
      lset rows end $row
    }
  }
  return [list $header $rows]
}

# column of each name
proc columns {header names table line} {
  global specification
  set found {}
  foreach name $names {
    set column [lsearch -exact $header $name]
    if {$column < 0} {
      input_error $specification $line "table '$table' has no column '$name'"
      return {}
    }
    lappend found $column
  }
  return $found
}

proc count_of {cell} {
  set count [string map {, ""} $cell]
  if {![string is digit -strict $count]} {
    return ""
  }
  return [scan $count %d]
}

# gated groups, summed over the level's table
set gated_title [dict get {tile "Gated groups of the tile" lane "Gated groups of the top"} $level]
set table_flops ""
set bounds [section "Register clock gating"]
if {$bounds ne ""} {
  lassign $bounds first end
  set directive -1
  for {set index $first} {$index < $end} {incr index} {
    if {[regexp {^\.\. table:: (.*)$} [lindex $lines $index] -> caption] && [string match "$gated_title*" $caption]} {
      set directive $index
      break
    }
  }
  if {$directive < 0} {
    input_error $specification [expr {$first - 1}] "no table '$gated_title'"
  } else {
    set table [read_table $directive $end]
    if {$table ne ""} {
      lassign $table header rows
      set found [columns $header [list unit "flops at $engines"] $gated_title [expr {$directive + 1}]]
      if {$found ne ""} {
        set table_flops 0
        foreach row $rows {
          set count [count_of [lindex $row [lindex $found 1]+1]]
          if {$count eq ""} {
            input_error $specification [lindex $row 0] "cannot read the flops of [lindex $row 1]"
            continue
          }
          incr table_flops $count
        }
      }
    }
  }
}

# ungated groups, the rows of the level
set listed {}
set bounds [section "Ungated load-enable registers"]
if {$bounds ne ""} {
  set table [read_table {*}$bounds]
  if {$table ne ""} {
    lassign $table header rows
    set title "Ungated load-enable registers"
    set found [columns $header [list "register group" level "flops at $engines" reason] $title [expr {[lindex $bounds 0] + 1}]]
    if {$found ne ""} {
      lassign $found pattern_column level_column count_column reason_column
      foreach row $rows {
        set number [lindex $row 0]
        set pattern [lindex $row $pattern_column+1]
        set row_level [lindex $row $level_column+1]
        set count [count_of [lindex $row $count_column+1]]
        set reason [lindex $row $reason_column+1]
        regexp {^``(.*)``$} $pattern -> pattern
        if {[regexp {\s} $pattern] || $row_level ni {tile lane} || $count eq "" || $reason eq ""} {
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
    }
  }
}

if {$input_errors > 0} {
  if {$input_errors > 20} {
    puts "[expr {$input_errors - 20}] more input errors"
  }
  puts "gating check failed: $judged, $input_errors input errors"
  exit 1
}

# clock fanout of every gate, through buffers and inverters only
array set gate_kinds {flop 0 macro 0 block 0 none 0}
set gate_groups [dict create]
foreach gate [lsort [array names gates]] {
  set queue [list $gates($gate)]
  set seen [dict create]
  set reached [dict create]
  set behind_gate 0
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
        if {$kind eq "flop" && ![info exists behind($target)]} {
          set behind($target) $gate
          incr behind_gate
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

  # the layout's copies (NAME_N beside NAME) count with their gate
  if {$kind eq "flop"} {
    set group [fold $gate]
    if {[regexp {^(.*)_[0-9]+$} $gate -> original] && [info exists gates($original)]} {
      set group [fold $original]
    }
    regsub {\.u_icg$} $group "" group
    dict incr gate_groups $group $behind_gate
  }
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
puts "$level: gated flops by gate"
foreach group [lsort -dictionary [dict keys $gate_groups]] {
  puts [format "  %6d  %s" [dict get $gate_groups $group] $group]
}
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

if {$table_flops != $gated} {
  puts "FAIL: table '$gated_title' gives $table_flops flops at $engines engines, the netlist has $gated behind register gates"
  incr offences
}
foreach group [lsort -dictionary [dict keys $unlisted]] {
  puts "FAIL: group $group is on a hold mux ([dict get $unlisted $group] flops) and not listed in $specification"
  incr offences
}
foreach pattern $listed {
  if {![dict exists $matched $pattern]} {
    if {$row_flops($pattern) > 0} {
      puts "FAIL: row $pattern at $specification:$row_number($pattern) matches no register on a hold mux"
      incr offences
    }
  } elseif {[dict get $matched $pattern] != $row_flops($pattern)} {
    puts "FAIL: row $pattern at $specification:$row_number($pattern) gives $row_flops($pattern) flops at $engines engines, the record has [dict get $matched $pattern]"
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
  puts "gating check failed: $judged, $offences offences, $counts"
  exit 1
}
puts "gating check passed: $judged, $counts"
