# clock arrival at each tile position: the tap, the tile's clock pin, the band's registers and the macros
# Arrivals are late ones at the first corner, in ps. The tile's own insertion comes on top of its pin.
proc spine_report {file} {
  global block tap_x
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    lappend pins $pin
  }
  foreach pattern {*/clk */rclk */wclk} {
    foreach pin [get_pins -hierarchical $pattern] {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    set kind register
    if {$master eq "npml_tile"} {
      set kind tile
    } elseif {$master eq "fakeregfile_128x64"} {
      set kind macro
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {![string match *DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || "clk" ni [lmap clock [get_property $pin clocks] { get_property $clock name }]} continue
    set x [ord::dbu_to_microns [lindex [center $inst] 0]]
    set nearest 0
    for {set index 1} {$index < [llength $tap_x]} {incr index} {
      if {abs($x - [lindex $tap_x $index]) < abs($x - [lindex $tap_x $nearest])} {
        set nearest $index
      }
    }
    dict lappend groups "$nearest $kind" $arrival
  }
  set out [open $file w]
  puts $out [format "%-8s %-9s %6s %8s %8s %8s" position kind count min mean max]
  for {set index 0} {$index < [llength $tap_x]} {incr index} {
    foreach kind {tile register gate macro} {
      if {![dict exists $groups "$index $kind"]} continue
      set values [dict get $groups "$index $kind"]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      puts $out [format "%-8d %-9s %6d %8.1f %8.1f %8.1f" $index $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
  }
  close $out
}
