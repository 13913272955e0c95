set level $::env(LEVEL)
if {$level ni {tile lane}} {
  puts "read_views: LEVEL must be tile or lane"
  exit 1
}
set design npml_$level
set layouts $::env(BUILD)
if {[info exists ::env(LAYOUTS)]} {
  set layouts $::env(LAYOUTS)
}
set route $layouts/${level}_route
set views $route/views
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/liberty.tcl
set corners {SS FF TT}
set modes {func shift}

proc fail {reason} {
  puts "read-back of $::design: FAIL ($reason)"
  exit 1
}

proc present {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  return $file
}

# Runs one read and returns what it printed. A read that raises an error fails the check.
proc read_view {command args} {
  set file [present [lindex $args end]]
  if {[catch {with_output_to_variable messages {$command {*}$args}} error]} {
    fail "$command $file: $error"
  }
  return $messages
}

proc layer_names {boxes} {
  set names {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend names [$layer getName]
    }
  }
  return $names
}

proc worst_slack {side corner} {
  with_output_to_variable table { report_checks -path_delay $side -corner $corner -format slack_only }
  set slacks [regexp -all -inline -line {^\S.*?\s+(-?[0-9]+\.[0-9]+)$} $table]
  if {![llength $slacks]} {
    fail "no $side path at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
}

# every view of the level, before anything is read
foreach file [list $views/$design.lef $route/6_final.v $route/6_final.spef $route/6_final.def] {
  present $file
}
foreach corner $corners {
  present $views/${design}_[string tolower $corner].lib
}
foreach mode $modes {
  present $views/${design}_$mode.sdc
}

if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# abstract
# The technology and cell LEFs come first, as a placer reads them. The top also needs the
# tile's abstract and the macro's, for the netlist below.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "lane"} {
  read_view read_lef $platform/lef/fakeregfile_128x64.lef
  read_view read_lef $layouts/tile_route/views/npml_tile.lef
}
read_view read_lef $views/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$views/$design.lef holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  fail "$design is of class [$master getType], not BLOCK"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# outline against the routed DEF
set file [open $route/6_final.def]
set die ""
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x1 y1 x2 y2]} {
    set die [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    break
  }
}
close $file
if {$die eq ""} {
  fail "no DIEAREA in $route/6_final.def"
}
if {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
  fail "abstract is $width x $height um, the DEF's die [join $die { x }] um"
}

set signal_pins {}
set supply_pins {}
set pin_layers {}
set edges [dict create west 0 east 0 north 0 south 0 inside 0]
foreach term [$master getMTerms] {
  set name [$term getName]
  set boxes {}
  foreach pin [$term getMPins] {
    lappend boxes {*}[$pin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    continue
  }
  lappend signal_pins $name
  foreach layer [layer_names $boxes] {
    dict incr pin_layers $layer
  }
  set box [lindex $boxes 0]
  set edge inside
  if {[$box xMin] <= 0} {
    set edge west
  } elseif {[$box xMax] >= [$master getWidth]} {
    set edge east
  } elseif {[$box yMax] >= [$master getHeight]} {
    set edge north
  } elseif {[$box yMin] <= 0} {
    set edge south
  }
  dict incr edges $edge
}
set blocked [lsort -unique [layer_names [$master getObstructions]]]

# The tile must leave M7 free above it for the top's clock spine and wires.
set routing_layers {M1 M2 M3 M4 M5 M6}
set free_layers {M7 M8 M9}
if {$level eq "lane"} {
  set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set free_layers {}
}
foreach layer $routing_layers {
  if {$layer ni $blocked} {
    fail "abstract has no blockage on $layer"
  }
}
foreach layer $free_layers {
  if {$layer in $blocked} {
    fail "abstract blocks $layer, which the level above routes on"
  }
}

puts "LEF $views/$design.lef"
puts "  class BLOCK, $width x $height um, as the DEF's die"
puts "  [llength $signal_pins] signal pins, [llength $supply_pins] supply pins ([join [lsort $supply_pins] {, }])"
puts "  signal pins by layer: [join [lmap {layer count} [lsort -stride 2 $pin_layers] { list $layer $count }] {, }]"
puts "  signal pins by edge: [join [lmap {edge count} $edges { list $edge $count }] {, }]"
puts "  blockages on [join $blocked { }]"
puts ""

# timing models, one corner each
define_corners {*}$corners
foreach corner $corners {
  set name ${design}_[string tolower $corner]
  read_view read_liberty -corner $corner $views/$name.lib
  set library [sta::find_liberty $name]
  if {$library eq "NULL"} {
    fail "$views/$name.lib holds no library $name"
  }
  set cell [$library find_liberty_cell $design]
  if {$cell eq "NULL"} {
    fail "library $name holds no cell $design"
  }
  set ports [lsort [lmap pin [get_lib_pins $name/$design/*] { get_name $pin }]]
  if {$ports ne [lsort $signal_pins]} {
    fail "pins of $name differ from the abstract's signal pins"
  }
  set roles {}
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    dict set timed [[$arcs from] name] 1
    dict set timed [[$arcs to] name] 1
  }
  set untimed [lmap port $ports { expr {[dict exists $timed $port] ? [continue] : $port} }]
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fail "$name has no $role arc"
    }
  }
  puts "Liberty $views/$name.lib"
  puts "  cell $design, [llength $ports] pins, arcs: [join [lmap {role count} $roles { list $role $count }] {, }]"
  if {[llength $untimed]} {
    puts "  [llength $untimed] pins without an arc: [join $untimed { }]"
  }
}
puts ""

# kit libraries for the netlist, and the tile's models at the top
foreach corner $corners {
  foreach file [kit_liberty $platform $corner] {
    read_liberty -corner $corner $file
  }
  if {$level eq "lane"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_view read_liberty -corner $corner $layouts/tile_route/views/npml_tile_[string tolower $corner].lib
  }
}

# netlist, parasitics and constraints, one mode a link
read_view read_verilog $route/6_final.v
foreach mode $modes {
  # linking again drops the previous mode's constraints and parasitics
  if {[catch {link_design $design} error]} {
    fail "link_design $design: $error"
  }
  if {$mode eq [lindex $modes 0]} {
    set ports [lsort [lmap port [get_ports *] { get_name $port }]]
    if {$ports ne [lsort $signal_pins]} {
      fail "ports of $route/6_final.v differ from the abstract's signal pins"
    }
    puts "Verilog $route/6_final.v: [llength $ports] ports, [llength [get_cells *]] instances, as the abstract"
  }

  read_view read_spef $route/6_final.spef
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read report_parasitic_annotation"
  }
  set drivers [expr {[llength [get_pins -of_objects [get_cells *] -filter "direction == output"]] + [llength [all_inputs]]}]
  if {$unannotated > 0.01 * $drivers} {
    fail "$route/6_final.spef leaves $unannotated of $drivers drivers unannotated"
  }

  set sdc $views/${design}_$mode.sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s.*$} $text line]} {
    fail "$sdc sources another file: $line"
  }
  set messages [read_view read_sdc $sdc]
  set complaints [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $messages]
  if {[llength $complaints]} {
    puts [join $complaints \n]
    fail "$sdc reads with [llength $complaints] warnings"
  }
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {$clocks ne [expr {$level eq "lane" ? {clk pclk} : {clk}}]} {
    fail "$sdc gives the clocks {$clocks}"
  }

  # The layout tool counts an input that drives nothing as an unconstrained endpoint once its
  # delay has a reference pin, where OpenSTA does not. Such inputs are listed and not counted.
  with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints }
  set unconstrained {}
  set unloaded {}
  foreach line [split $setup \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]} {
      lappend unloaded $name
    } else {
      lappend unconstrained $name
    }
  }
  if {[regexp {There (?:is|are) (\d+) unconstrained} $setup -> count] && $count != [llength $unconstrained] + [llength $unloaded]} {
    puts $setup
    fail "cannot read the list of unconstrained endpoints"
  }
  if {[llength $unconstrained]} {
    puts $setup
    fail "[llength $unconstrained] unconstrained endpoints in mode $mode, the first [lindex $unconstrained 0]"
  }

  puts "Mode $mode: $sdc"
  puts "  SPEF $route/6_final.spef, $unannotated of $drivers drivers unannotated"
  puts "  no warning on reading, no unconstrained endpoint"
  if {[llength $unloaded]} {
    puts "  [llength $unloaded] inputs drive nothing: [join $unloaded { }]"
  }
  foreach corner $corners {
    puts "  $corner: worst setup slack [worst_slack max $corner] ps, worst hold slack [worst_slack min $corner] ps"
  }
  report_tns -max
  report_tns -min
  report_checks -path_delay max -corner SS -format end -group_path_count 3
  report_checks -path_delay min -corner FF -format end -group_path_count 3
  puts ""
}

puts "read-back of $design: PASS"
