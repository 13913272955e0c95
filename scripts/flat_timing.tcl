# CORNER=SS|FF SIGNOFF_MODE=func|shift FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF=FILE|none, run by the layout tool

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set report_file $::env(BUILD)/flat/${corner}_$mode.txt
if {[info exists ::env(FLAT_REPORT)]} {
  set report_file $::env(FLAT_REPORT)
}
file mkdir [file dirname $report_file]
set report {}
set reasons {}

proc note {{text ""}} {
  lappend ::report $text
  puts $text
}

proc finish {} {
  global corner mode reasons report_file
  if {[llength $reasons]} {
    note "flat timing $corner $mode: FAIL ([join $reasons {, }])"
  } else {
    note "flat timing $corner $mode: PASS"
  }
  set channel [open $report_file w]
  puts $channel [join $::report \n]
  close $channel
  exit [expr {[llength $reasons] > 0}]
}

proc stop {reason} {
  lappend ::reasons $reason
  finish
}

proc read_input {command args} {
  set file [lindex $args end]
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  if {[catch {$command {*}$args} message]} {
    puts $message
    stop "cannot read $file"
  }
}

proc ps {value} {
  format %.1f $value
}

note "Flat timing of npml_lane at $corner in mode $mode"
note

# inputs
foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
}
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
note "Tile netlist: $tile_netlist"
note "Tile parasitics: $tile_spef, on every tile copy"
note "Top netlist: $lane_netlist"
if {$lane_spef eq "none"} {
  note "Top parasitics: none. The top's wires are unannotated and count as zero wire, so every path and clock figure that crosses the top is an estimate."
} else {
  note "Top parasitics: $lane_spef"
}

# libraries of one corner
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/liberty.tcl
foreach file [kit_liberty $platform $corner] {
  read_input read_liberty $file
}
read_input read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# both levels as netlists
read_input read_verilog $tile_netlist
read_input read_verilog $lane_netlist
if {[catch {link_design npml_lane} linked] || !$linked} {
  stop "cannot link npml_lane"
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == npml_tile" *] { get_full_name $cell }]]
if {![llength $tiles]} {
  stop "no tile in $lane_netlist"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    stop "$tile is not linked as a netlist"
  }
}

# Cells without Liberty become empty boxes. Fillers, decaps and taps have no pins and may,
# but any other would silently drop its paths.
foreach cell [concat [get_cells *] [get_cells [lindex $tiles 0]/*]] {
  if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical] && [llength [get_pins -of_objects $cell]]} {
    stop "no Liberty for [get_property $cell ref_name] ([get_full_name $cell])"
  }
}

# parasitics
foreach tile $tiles {
  read_input read_spef -path $tile $tile_spef
}
if {$lane_spef ne "none"} {
  read_input read_spef $lane_spef
}

# constraints with propagated clocks
set ::clock_tree_built 1
if {[catch {read_sdc flow/npml_lane.sdc} message]} {
  puts $message
  stop "cannot read flow/npml_lane.sdc"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  note "Extra constraints: $::env(FLAT_EXTRA)"
  read_input source $::env(FLAT_EXTRA)
}
note

# annotation
# A net that leaves a tile shows as unannotated in the copy read last, though every copy
# times it alike, so it is not counted. Tie cells leave a few drivers unannotated.
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set missing [dict create top 0]
foreach tile $tiles {
  dict set missing $tile 0
}
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[regexp {^(u_tile[0-9]+)/} $name -> tile] && [dict exists $missing $tile]} {
    set net [get_nets -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet [string map {[ \\[ ] \\]} [get_full_name $net]]]]} continue
    dict incr missing $tile
  } else {
    dict incr missing top
  }
}
if {![regexp {Found ([0-9]+) unannotated drivers} $unannotated -> total_missing]} {
  stop "cannot parse report_parasitic_annotation"
}
set tile_drivers [llength [get_pins -of_objects [get_cells [lindex $tiles 0]/*] -filter "direction == output"]]
set top_drivers [expr {[llength [get_pins -of_objects [get_cells *] -filter "direction == output"]] + [llength [all_inputs]]}]
note "Unannotated drivers: [dict get $missing top] of $top_drivers at the top, [join [lmap tile $tiles { dict get $missing $tile }] {, }] of $tile_drivers in $tiles"
foreach tile $tiles {
  if {[dict get $missing $tile] > 0.01 * $tile_drivers} {
    lappend reasons "$tile parasitics cover too few drivers"
  }
}
if {$lane_spef ne "none" && [dict get $missing top] > 0.01 * $top_drivers} {
  lappend reasons "top parasitics cover too few drivers"
}
note

# levels
# The macro side of a position holds each SRAM and its port clock gates, which the wrapper
# around the macro contains.
set wrappers {}
set macro_clocks {}
foreach macro [get_cells -filter "is_memory == 1" *] {
  set name [get_full_name $macro]
  if {![regexp {\[([0-9]+)\]} $name -> position] || "u_tile$position" ni $tiles} {
    stop "no tile for macro $name"
  }
  lappend wrappers [string map {[ \\[ ] \\] . \\.} [string range $name 0 [string last . $name]]]
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    dict lappend macro_clocks u_tile$position $pin
  }
}
if {![llength $wrappers]} {
  stop "no macro in $lane_netlist"
}
set macro_side "^([join $wrappers |])"

set macros {}
set top {}
foreach cell [get_cells -filter "ref_name != npml_tile" *] {
  set name [get_full_name $cell]
  if {[regexp $macro_side $name]} {
    lappend macros $cell
  } else {
    lappend top $cell
  }
}
set all_tiles {}
foreach tile $tiles {
  set cells($tile) [get_cells $tile/*]
  lappend all_tiles {*}$cells($tile)
}

proc side {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile[0-9]+)/} $name -> tile]} {
    return $tile
  }
  if {[string first / $name] > 0 && [regexp $::macro_side $name]} {
    return macro
  }
  return top
}

proc path_class {path} {
  set from [side [get_property $path startpoint]]
  set to [side [get_property $path endpoint]]
  if {[string match u_tile* $from] && [string match u_tile* $to]} {
    return [expr {$from eq $to ? "rest" : "tile to tile"}]
  }
  if {[string match u_tile* $from]} {
    return [expr {$to eq "macro" ? "tile to macro" : "tile to top"}]
  }
  if {[string match u_tile* $to]} {
    return [expr {$from eq "macro" ? "macro to tile" : "top to tile"}]
  }
  return rest
}

# one path group per class, so that a worse path of one class hides none of another
foreach tile $tiles {
  set others {}
  foreach other $tiles {
    if {$other ne $tile} {
      lappend others {*}$cells($other)
    }
  }
  group_path -name tile_to_tile -from $cells($tile) -to $others
}
group_path -name tile_to_macro -from $all_tiles -to $macros
group_path -name macro_to_tile -from $macros -to $all_tiles
group_path -name tile_to_top -from $all_tiles -to [concat $top [all_outputs]]
group_path -name top_to_tile -from [concat $top [all_inputs -no_clocks]] -to $all_tiles

# slack by class
set classes {"tile to tile" "tile to macro" "macro to tile" "tile to top" "top to tile" rest}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![info exists worst($side,$class)] || $slack < $worst($side,$class)} {
      set worst($side,$class) $slack
      set worst_path($side,$class) "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  foreach class $classes {
    set failing($side,$class) {}
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] < 0} {
      dict set failing($side,[path_class $path]) [get_full_name [get_property $path endpoint]] 1
    }
  }
}

note "Slack by path class (ps)"
note
note [format "%-15s %12s %8s %12s %8s" Class Setup Failing Hold Failing]
foreach class $classes {
  set row [format %-15s $class]
  foreach side {max min} {
    if {[info exists worst($side,$class)]} {
      append row [format " %12s %8d" [ps $worst($side,$class)] [dict size $failing($side,$class)]]
    } else {
      append row [format " %12s %8s" none -]
    }
  }
  note $row
}
note
note "Worst paths"
note
foreach class $classes {
  foreach side {max min} check {setup hold} {
    if {[info exists worst($side,$class)]} {
      note "$class, $check: [ps $worst($side,$class)] ps, $worst_path($side,$class)"
    }
  }
}
note

foreach class $classes {
  if {![info exists worst(max,$class)] && ![info exists worst(min,$class)]} {
    lappend reasons "no $class path timed"
  }
  foreach side {max min} check {setup hold} {
    if {[info exists worst($side,$class)] && $worst($side,$class) < 0} {
      lappend reasons "$check $class [ps $worst($side,$class)] ps at [dict size $failing($side,$class)] endpoints"
    }
  }
}

# every register clocked
# A register whose clock stops in the timer, as behind a clock gate whose test enable is held at
# 1 in OpenSTA, drops out of every check unseen. The registers that a clock reaches must be all of them.
set flops {}
foreach cell [get_cells -hierarchical -filter "is_sequential == 1"] {
  if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
  dict set flops [get_full_name $cell] 1
}
set clocked 0
foreach cell [all_registers -cells -edge_triggered -clock [all_clocks]] {
  if {[dict exists $flops [get_full_name $cell]]} {
    incr clocked
  }
}
note "Registers: [dict size $flops], reached by a clock: $clocked"
note
if {[dict size $flops] == 0} {
  stop "no register found"
}
if {$clocked != [dict size $flops]} {
  lappend reasons "[expr {[dict size $flops] - $clocked}] registers without a clock"
}

# clock insertion
# Each sink counts midway between its early and late arrival of the rising edge, as the port
# budgets do. The largest insertion is the late arrival.
set skew_limit 120.0
set insertion_limit 650.0
set local_limit 30.0
set sinks [all_registers -clock clk -clock_pins]
foreach pins [dict values $macro_clocks] {
  lappend sinks {*}$pins
}
set seen {}
set arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    stop "no clock arrival at $name"
  }
  set arrival [expr {($early + $late) / 2}]
  dict lappend arrivals [side $pin] $arrival
  if {![info exists lowest] || $arrival < $lowest} {
    set lowest $arrival
    set lowest_pin $name
    set lowest_object $pin
  }
  if {![info exists highest] || $arrival > $highest} {
    set highest $arrival
    set highest_pin $name
  }
  if {![info exists largest] || $late > $largest} {
    set largest $late
    set largest_pin $name
    set largest_object $pin
  }
}
set skew [expr {$highest - $lowest}]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

note "Clock insertion of clk (ps)"
note
note [format "%-16s %7s %9s %9s %9s" Sinks Count Minimum Mean Maximum]
foreach group [concat $tiles top macro] {
  if {![dict exists $arrivals $group]} {
    stop "no clock sink of clk in $group"
  }
  set values [dict get $arrivals $group]
  set label [string map {top "top registers" macro "macro pins"} $group]
  note [format "%-16s %7d %9s %9s %9s" $label [llength $values] \
    [ps [tcl::mathfunc::min {*}$values]] [ps [mean $values]] [ps [tcl::mathfunc::max {*}$values]]]
}
note
note "Earliest sink: [ps $lowest] ps at $lowest_pin"
note "Latest sink: [ps $highest] ps at $highest_pin"
note "Skew over [dict size $seen] sinks: [ps $skew] ps (at most [ps $skew_limit])"
note "Largest insertion: [ps $largest] ps at $largest_pin (at most [ps $insertion_limit])"
note "The clk port's net has [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]] pins."
note
if {$skew > $skew_limit} {
  lappend reasons "skew [ps $skew] ps"
}
if {$largest > $insertion_limit} {
  lappend reasons "insertion [ps $largest] ps"
}

# insertion by segment
# Stages are told apart by the names that the top's clock script gives: the feed's repeaters
# spine_feed_*, the branch buffers spine_<level>_<index> and the tap nets clk_tap_<n>. Every top
# cell and net below a tap belongs to that tap, and the wire into a tile counts to the tap up to
# the input of the tile's first cell, because the timer puts the tile pin's arrival at its driver.
proc clock_path {sink} {
  set pin $sink
  set transition rise
  set path [list [list $pin $transition]]
  while {![get_property $pin is_port]} {
    if {[llength $path] > 200} {
      error "no clock port within 200 stages"
    }
    set from ""
    foreach edge [get_timing_edges -to $pin] {
      set source [get_property $edge from_pin]
      if {$source eq $pin || [get_property $edge sense] ni {positive_unate negative_unate}} continue
      if {"clk" ni [lmap clock [get_property $source clocks] { get_property $clock name }]} continue
      set from $source
      set sense [get_property $edge sense]
    }
    if {$from eq ""} {
      error "no clock reaches [get_full_name $pin]"
    }
    if {$sense eq "negative_unate"} {
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
    set pin $from
    set path [linsert $path 0 [list $pin $transition]]
  }
  if {[get_full_name $pin] ne "clk"} {
    error "the path starts at [get_full_name $pin], not at the clk port"
  }
  return $path
}

proc split_insertion {sink} {
  global tiles
  set path [clock_path $sink]
  set port_net [get_full_name [get_nets -of_objects [get_ports clk]]]
  set order {feed branches tap tile}
  set stages {}
  set class ""
  set tap ""
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path $index-1] from from_transition
    lassign [lindex $path $index] to to_transition
    set kind net
    set name [get_full_name [get_nets -of_objects $from]]
    if {![get_property $from is_port] && [get_property $from direction] eq "input"} {
      set kind cell
      set name [get_full_name [get_cells -of_objects $from]]
    }
    set previous $class
    set class ""
    if {[regexp {^([^/]+)/} $name -> instance] && $instance in $tiles} {
      if {$tap eq "" || [lindex $tiles $tap] ne $instance} {
        error "$name is fed from [expr {$tap eq "" ? "no tap" : "clk_tap_$tap"}]"
      }
      set class tile
    } elseif {$kind eq "cell" && [regexp {^spine_feed_[0-9]+$} $name]} {
      set class feed
    } elseif {$kind eq "net" && ($name eq $port_net || [regexp {^spine_feed_net_[0-9]+$} $name])} {
      set class feed
    } elseif {$kind eq "cell" && $previous eq "feed" && [get_full_name [get_nets -of_objects $from]] eq $port_net} {
      set class feed
    } elseif {[regexp {^spine_([0-9]+_[0-9]+|net_[0-9]+_[0-9]+)$} $name]} {
      set class branches
    } elseif {$kind eq "net" && [regexp {^clk_tap_([0-9]+)$} $name -> tap]} {
      set class tap
    } elseif {$previous eq "tap" && [string first / $name] < 0} {
      set class tap
    }
    if {$class eq ""} {
      error "cannot classify the $kind $name"
    }
    if {$previous ne "" && [lsearch $order $class] < [lsearch $order $previous]} {
      error "the $kind $name ($class) follows the $previous"
    }
    lappend stages [list $from $from_transition $to $to_transition $kind $class]
  }
  foreach needed {feed branches tap} {
    if {[lsearch -index 5 $stages $needed] < 0} {
      error "no $needed stage"
    }
  }
  return [list $tap $stages]
}

proc arrival {pin transition side} {
  if {$side eq "midway"} {
    return [expr {([get_property $pin arrival_max_$transition] + [get_property $pin arrival_min_$transition]) / 2}]
  }
  get_property $pin arrival_${side}_$transition
}

# cells and delay by segment, with the port's own arrival in the feed
proc segments {stages side} {
  lassign [lindex $stages 0] port transition
  set result [dict create feed [list 0 [arrival $port $transition $side]]]
  set top_sink [expr {[lsearch -index 5 $stages tile] < 0}]
  foreach stage $stages {
    lassign $stage from from_transition to to_transition kind class
    if {$class eq "tap" && $top_sink} {
      set class top
    }
    lassign [expr {[dict exists $result $class] ? [dict get $result $class] : {0 0.0}}] cells delay
    set delay [expr {$delay + [arrival $to $to_transition $side] - [arrival $from $from_transition $side]}]
    if {$kind eq "cell"} {
      incr cells
    }
    dict set result $class [list $cells $delay]
  }
  return $result
}

set split_sinks [list latest $largest_object earliest $lowest_object]
foreach {label sink} $split_sinks {
  if {[catch {split_insertion $sink} result]} {
    lappend reasons "no insertion split at [get_full_name $sink] ($result)"
  } else {
    lassign $result tap($label) stages($label)
  }
}
if {[info exists stages(latest)] && [info exists stages(earliest)]} {
  set columns [list [segments $stages(latest) max] [segments $stages(earliest) max] [segments $stages(earliest) midway]]
  note "Insertion by segment (ps)"
  note
  note "Latest: $largest_pin on clk_tap_$tap(latest), the largest insertion, late arrivals"
  note "Earliest: $lowest_pin on clk_tap_$tap(earliest), late and midway arrivals"
  note
  note [format "%-16s %6s %9s %6s %9s %9s" Segment Cells Latest Cells Earliest Midway]
  foreach segment {feed branches tap tile top total} label {Feed Branches "Tap to tile pin" "Tile tree" "Top tree" Total} {
    set row [format %-16s $label]
    foreach column $columns with_cells {1 1 0} {
      set cell_count -
      set delay -
      if {$segment eq "total"} {
        set cell_count [tcl::mathop::+ {*}[lmap value [dict values $column] { lindex $value 0 }]]
        set delay [ps [tcl::mathop::+ {*}[lmap value [dict values $column] { lindex $value 1 }]]]
      } elseif {[dict exists $column $segment]} {
        lassign [dict get $column $segment] cell_count delay
        set delay [ps $delay]
      }
      if {$with_cells} {
        append row [format " %6s %9s" $cell_count $delay]
      } else {
        append row [format " %9s" $delay]
      }
    }
    note $row
  }
  note
  foreach label {latest earliest} side {max midway} {
    note "Clock path to the $label sink ($side arrivals, ps)"
    note
    lassign [lindex $stages($label) 0] port transition
    note [format "  %-72s %-9s %8s" [get_full_name $port] feed [ps [arrival $port $transition $side]]]
    foreach stage $stages($label) {
      lassign $stage from from_transition to to_transition kind class
      set delay [expr {[arrival $to $to_transition $side] - [arrival $from $from_transition $side]}]
      note [format "  %-72s %-9s %8s %7s" [get_full_name $to] $class [ps [arrival $to $to_transition $side]] [ps $delay]]
    }
    note
  }
}

# local skew
note "Local skew by position (ps, tile mean less the other)"
note
note [format "%-8s %9s %9s %9s %9s %9s" Tile Mean West East "Macro min" "Macro max"]
set late_neighbours {}
set late_macros {}
set worst_neighbours 0
set worst_macros 0
for {set index 0} {$index < [llength $tiles]} {incr index} {
  set tile [lindex $tiles $index]
  set own [mean [dict get $arrivals $tile]]
  set row [format "%-8s %9s" $tile [ps $own]]
  set offsets {}
  foreach neighbour [list [lindex $tiles $index-1] [lindex $tiles $index+1]] {
    if {$neighbour eq ""} {
      append row [format " %9s" -]
      continue
    }
    set offset [expr {$own - [mean [dict get $arrivals $neighbour]]}]
    lappend offsets [expr {abs($offset)}]
    append row [format " %9s" [ps $offset]]
  }
  if {![dict exists $macro_clocks $tile]} {
    stop "no macro clock pin for $tile"
  }
  set macro_offsets {}
  foreach pin [dict get $macro_clocks $tile] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend macro_offsets [expr {$own - ($early + $late) / 2}]
  }
  set low [tcl::mathfunc::min {*}$macro_offsets]
  set high [tcl::mathfunc::max {*}$macro_offsets]
  append row [format " %9s %9s" [ps $low] [ps $high]]
  note $row

  set neighbour_offset [tcl::mathfunc::max 0 {*}$offsets]
  set macro_offset [expr {max(abs($low), abs($high))}]
  set worst_neighbours [expr {max($worst_neighbours, $neighbour_offset)}]
  set worst_macros [expr {max($worst_macros, $macro_offset)}]
  if {$neighbour_offset > $local_limit} {
    lappend late_neighbours $tile
  }
  if {$macro_offset > $local_limit} {
    lappend late_macros $tile
  }
}
note
note "Worst local skew: [ps $worst_neighbours] ps to a neighbour, [ps $worst_macros] ps to an own macro pin (at most [ps $local_limit])"
note
if {[llength $late_neighbours]} {
  lappend reasons "local skew to neighbours at [join $late_neighbours { }] (worst [ps $worst_neighbours] ps)"
}
if {[llength $late_macros]} {
  lappend reasons "local skew to own macros at [join $late_macros { }] (worst [ps $worst_macros] ps)"
}

if {$lane_spef eq "none"} {
  note "The top's wires are unannotated, because no top SPEF was given."
}
finish
