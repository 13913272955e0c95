# LEVEL=tile|lane openroad -no_splash -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set design [expr {$level eq "tile" ? "npml_tile" : "npml_lane"}]
set def $::env(BUILD)/$level/3_placed.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/lefs.tcl
read_def $def

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc um {value} {
  ord::dbu_to_microns $value
}

set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set logic_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  lappend logic $inst
}

# routing layers against the locked limits
set limits [read [open signoff/${config}_$level.limits.toml]]
regexp {top_layer\s*=\s*"(\S+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\S+)"} $limits -> top_supply_layer
set signal_layers [expr {$level eq "tile" ? $tile_signal_layers : $lane_signal_layers}]
if {[lindex [split $signal_layers -] end] ne $top_layer} {
  fail "signal layers $signal_layers end below or above $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
      if {$supply && $level eq "tile" && [$layer getName] ne $top_supply_layer} {
        fail "supply pin [$bterm getName] on [$layer getName], not $top_supply_layer"
      }
    }
  }
}

# pin sides
proc side {bterm} {
  global die_w die_h
  set box [$bterm getBBox]
  if {[$box xMin] == 0} { return west }
  if {[um [$box xMax]] == $die_w} { return east }
  if {[um [$box yMax]] == $die_h} { return north }
  if {[$box yMin] == 0} { return south }
  return inside
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$level eq "tile"} {
    set wanted north
    if {[string match sin_* $name] || [string match scan_in* $name]} { set wanted west }
    if {[string match sout_* $name] || [string match scan_out* $name]} { set wanted east }
  } else {
    set wanted east
    foreach pattern {clk rst_n in_sample* in_valid scan_in*} {
      if {[string match $pattern $name]} { set wanted west }
    }
  }
  if {[side $bterm] ne $wanted} {
    fail "pin $name on the [side $bterm] edge, wanted $wanted"
  }
}

# scan: every flop outside the synchronizers is a scan flop on exactly one chain
set scan_flops {}
foreach inst $logic {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp $scan_flop_pattern $master]} {
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {!$excluded} {
      fail "flop [$inst getName] is not a scan flop"
    }
  }
}
# the next element of a chain, through buffers and inverters that repair put on its wire
proc next_sink {net chain} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || $pin eq "scan_in\[$chain\]"} {
        return [list inst [$iterm getInst]]
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return [list port $bterm]
      }
    }
  }
  return ""
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npml_tile"} {
    lappend tiles [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set tiles [lmap entry [lsort -real -index 0 $tiles] { lindex $entry 1 }]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
set expected [expr {$level eq "tile" ? 8 : 9}]
if {$chains != $expected} {
  fail "$chains scan inputs, wanted $expected"
}
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set passed {}
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $k is cut after $length flops"
      break
    }
    set sink [next_sink $net $k]
    if {$sink eq ""} {
      fail "chain $k is cut after $length flops"
      break
    }
    lassign $sink kind inst
    if {$kind eq "port"} {
      break
    }
    if {[[$inst getMaster] getName] eq "npml_tile"} {
      lappend passed $inst
      set net [[$inst findITerm "scan_out\[$k\]"] getNet]
      continue
    }
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $k reaches $name twice or off the chain"
      break
    }
    dict set scan_flops $name [expr {$k + 1}]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$level eq "lane" && $k < 8 && $passed ne $tiles} {
    fail "chain $k passes [llength $passed] tiles, not all eight from west to east"
  }
  puts "chain $k: $length flops"
}
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    fail "scan flop $name is on no chain"
  }
}

if {$level eq "tile"} {
  # outline of this configuration's tile
  puts [format "outline %.3f x %.3f um" $die_w $die_h]
  if {abs($die_w - $tile_width) > 0.001 || abs($die_h - $tile_height) > 0.001} {
    fail [format "outline %.3f x %.3f um, the %s tile is %.3f x %.3f um" $die_w $die_h $config $tile_width $tile_height]
  }

  # utilization of the tile
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$logic_area / $core_area}]
  puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
  if {abs($utilization - $tile_utilization) > 0.05} {
    fail [format "utilization %.1f%%, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $tile_utilization}]]
  }
} else {
  # strip and tile row
  set aspect [expr {$die_w / $die_h}]
  puts [format "die %.1f x %.1f um, %.2f:1" $die_w $die_h $aspect]
  if {$aspect < 4.5 || $aspect > 5.5} {
    fail [format "aspect %.2f:1, planned about 5:1" $aspect]
  }
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] tiles, wanted 8"
  }
  set previous ""
  set index 0
  foreach tile $tiles {
    if {[$tile getName] ne [lindex [lsort -dictionary [lmap t $tiles { $t getName }]] $index]} {
      fail "[$tile getName] is tile $index from the west"
    }
    if {[$tile getOrient] ne "R0"} {
      fail "[$tile getName] is [$tile getOrient], not R0"
    }
    if {$previous ne ""} {
      set gap [expr {[um [[$tile getBBox] xMin]] - [um [[$previous getBBox] xMax]]}]
      if {$gap <= 0 || $gap > 10.0} {
        fail [format "channel of %.3f um west of %s" $gap [$tile getName]]
      }
      if {[[$tile getBBox] yMin] != [[$previous getBBox] yMin]} {
        fail "[$tile getName] is out of the row"
      }
      set channel_box [list [[$previous getBBox] xMax] [[$tile getBBox] yMin] [[$tile getBBox] xMin] [[$tile getBBox] yMax]]
      foreach inst $logic {
        set box [$inst getBBox]
        if {[$box xMax] > [lindex $channel_box 0] && [$box xMin] < [lindex $channel_box 2] &&
            [$box yMax] > [lindex $channel_box 1] && [$box yMin] < [lindex $channel_box 3]} {
          fail "cell [$inst getName] in the channel west of [$tile getName]"
        }
      }
    }
    set previous $tile
    incr index
  }

  # macros: four standing over each tile, R0 and MY, pin edges facing across an alley
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 32} {
    fail "[llength $macros] macros, wanted 32"
  }
  set tile_top [[[lindex $tiles 0] getBBox] yMax]

  # the clock enters above the macros, where the spine runs
  set macro_top 0
  foreach macro $macros {
    set macro_top [expr {max($macro_top, [[$macro getBBox] yMax])}]
  }
  if {[[[$block findBTerm clk] getBBox] yMin] < $macro_top} {
    fail "clk enters below the top of the macros"
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
      fail "[$macro getName] is $orient"
    }
    if {[$box yMin] < $tile_top} {
      fail "[$macro getName] is below the band"
    }
    set facing 0
    foreach other $macros {
      set other_box [$other getBBox]
      if {$orient eq "MY" && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax] &&
          [um [$other_box xMin]] - [um [$box xMax]] <= $alley + 0.1 && [$other_box yMin] == [$box yMin]} {
        set facing 1
      }
      if {$orient eq "R0" && [$other getOrient] eq "MY" && [$other_box xMax] < [$box xMin] &&
          [um [$box xMin]] - [um [$other_box xMax]] <= $alley + 0.1 && [$other_box yMin] == [$box yMin]} {
        set facing 1
      }
    }
    if {!$facing} {
      fail "[$macro getName] faces no partner across an alley"
    }
    set halo [ord::microns_to_dbu $macro_halo]
    foreach inst $logic {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        fail "cell [$inst getName] in the keep-out of [$macro getName]"
      }
    }
  }
  foreach tile $tiles {
    set span_min [[$tile getBBox] xMin]
    set span_max [expr {[[$tile getBBox] xMax] + [ord::microns_to_dbu $channel]}]
    set count 0
    foreach macro $macros {
      set x [[$macro getBBox] xMin]
      if {$x >= $span_min && $x < $span_max} { incr count }
    }
    if {$count != 4} {
      fail "$count macros over [$tile getName]"
    }
  }
}

if {$failures} {
  puts "floorplan check of $level: $failures failures"
  exit 1
}
puts "floorplan check of $level: pass"
