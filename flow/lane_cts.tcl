set design npml_lane
source flow/settings.tcl
source flow/corners.tcl
source flow/queries.tcl
set reports $::env(BUILD)/lane_route/reports
file mkdir $reports

read_db $::env(BUILD)/lane_route/3_placed.odb
read_sdc flow/npml_lane.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# spine
# The spine is a buffered binary tree along the top of the band with one tap at each tile
# position, so neighbouring positions share all but the last two levels and every tap sits at
# the same wire length from the middle. The feed from the west pin is common to all taps.
set spine_cell BUFx24_ASAP7_75t_SL
set spine_master [$db findMaster $spine_cell]
set die_h [ord::dbu_to_microns [[$block getDieArea] yMax]]
set spine_row_y [expr {$die_h - $edge_margin - $spine_height / 2}]

proc spine_buffer {name x} {
  global block spine_master spine_row_y
  set inst [odb::dbInst_create $block $spine_master $name]
  $inst setLocation [ord::microns_to_dbu [expr {round($x / 0.054) * 0.054}]] [ord::microns_to_dbu [expr {round($spine_row_y / 0.27) * 0.27}]]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spine_net {name driver loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    [$load findITerm A] connect $net
  }
  return $net
}

# taps over each tile's middle
# A tap over the tile's clock pin, near its east edge, was nearer to the window macros of the
# next position east than their own tap was, so that a tile and its macros hung on different
# taps. Over the middle, every cell of the band above a tile is nearest to that tile's tap, and
# the wire to the tile's pin is the same at every position.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npml_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set tap_x {}
foreach name $tiles {
  set box [[$block findInst $name] getBBox]
  lappend tap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# levels from the taps up to the middle
set levels [list $tap_x]
while {[llength [lindex $levels end]] > 1} {
  set upper {}
  foreach {left right} [lindex $levels end] {
    lappend upper [expr {($left + $right) / 2.0}]
  }
  lappend levels $upper
}
set depth [expr {[llength $levels] - 1}]
set spine_nets {}
set spine_insts {}
set buffers {}
for {set level $depth} {$level >= 0} {incr level -1} {
  set row {}
  set index 0
  foreach x [lindex $levels $level] {
    set inst [spine_buffer spine_${level}_$index $x]
    lappend row $inst
    lappend spine_insts $inst
    incr index
  }
  if {$level < $depth} {
    set index 0
    foreach parent $buffers {
      set net [spine_net spine_net_${level}_$index $parent [lrange $row [expr {2 * $index}] [expr {2 * $index + 1}]]]
      lappend spine_nets $net
      incr index
    }
  }
  set buffers $row
}
set taps $buffers
set middle [lindex $spine_insts 0]

# feed from the clock pin to the middle, repeated
# The sinks sit on the port's net, or behind the port's buffer if it has one.
set clock_net [[$block findBTerm clk] getNet]
set port_loads [$clock_net getITerms]
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getInst] findITerm Y] ne "NULL"} {
  set clock_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set middle_x [lindex $levels end 0]
set steps [expr {int(ceil($middle_x / $feed_step))}]
set previous ""
set feeds {}
for {set step 0} {$step < $steps} {incr step} {
  set inst [spine_buffer spine_feed_$step [expr {$edge_margin + $step * $middle_x / $steps}]]
  lappend feeds $inst
  lappend spine_insts $inst
  if {$previous ne ""} {
    lappend spine_nets [spine_net spine_feed_net_$step $previous [list $inst]]
  }
  set previous $inst
}
lappend spine_nets [spine_net spine_feed_net_$steps $previous [list $middle]]

# macro clock gates
# Placement pulls a gate towards its enable logic, up to 30 um from its macro at position 7,
# and an x1 gate then breaks the slew limit at the macro's clock pin. Each gate stands beside
# its pin, outside the macro's halo, and legalization takes it from there.
set gate_width 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set macro_box [$inst getBBox]
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - [ord::microns_to_dbu [expr {$macro_halo + $gate_width}]]}]
    } else {
      set x [expr {[$macro_box xMax] + [ord::microns_to_dbu $macro_halo]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}

# register gates among their flops, before their clock pins go to the taps
source flow/clock_gates.tcl
lassign [split_register_gates $block $gate_most_sinks $gate_sizes $lane_gate_widest] gate_count copy_count
puts "register gates: $gate_count, copies: $copy_count"

# every sink of the port net moves to the tap nearest to it, each tile to its own
set tap_nets {}
set index 0
foreach tap $taps {
  set net [odb::dbNet_create $block clk_tap_$index]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  lappend tap_nets $net
  incr index
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set nearest [lsearch -exact $tiles [$inst getName]]
  if {$nearest < 0} {
    set x [ord::dbu_to_microns [lindex [center $inst] 0]]
    set nearest 0
    for {set index 1} {$index < [llength $tap_x]} {incr index} {
      if {abs($x - [lindex $tap_x $index]) < abs($x - [lindex $tap_x $nearest])} {
        set nearest $index
      }
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $nearest]
}
[[lindex $feeds 0] findITerm A] connect $clock_net
foreach inst $spine_insts {
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}
detailed_placement
foreach inst $spine_insts {
  $inst setPlacementStatus FIRM
}

# the spine keeps its cells and runs on the upper layers at double width and spacing
foreach inst $spine_insts {
  set_dont_touch [get_cells [$inst getName]]
}
create_ndr -name spine -width $spine_width -spacing *2
foreach net $spine_nets {
  assign_ndr -ndr spine -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
set_net_routing -layers $spine_layers [lmap net $spine_nets { $net getName }]

# trees below the taps, and the control clock's own
# The tile's clock pin carries the tile's insertion in its timing view, so each tap's tree
# clocks the band's registers and clock gates that much later than the tile's pin.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer
set control_net [[$block findBTerm pclk] getNet]

# The top's limit is half the tile's. Trees built that even leave the evening step rounds
# that it can keep without a hold loss, so the macro gates of every tap stay with their tile.
set tree_skew 10
set tree_options {}
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -clk_nets [concat [lmap net $tap_nets { $net getName }] [$control_net getName]] {*}$tree_options
report_cts -out_file $reports/4_cts_buffers.txt

# port budgets count from the mean register arrival once the tree is built
set ::clock_tree_built 1
read_sdc flow/npml_lane.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $reports/4_cts_tree
source flow/lane_spine_report.tcl
spine_report $reports/4_cts_tree_spine.txt

# repair at both corners
# scan_en is free in this SDC, so the shift paths are repaired for hold as well
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $reports/4_cts
spine_report $reports/4_cts_spine.txt
write_db $::env(BUILD)/lane_route/4_cts.odb
