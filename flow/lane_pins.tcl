set block [ord::get_db_block]
set pin_length 0.096
set pin_width 0.024
set track_pitch 0.048
set track_offset 0.012

# samples and clock on the die-edge end, decisions and control on the core end
proc place_edge {names x} {
  global die_h edge_margin pin_layer_horizontal pin_length pin_width track_pitch track_offset
  set tracks [expr {int(($die_h - 2 * $edge_margin) / $track_pitch)}]
  set step [expr {$tracks / [llength $names]}]
  set first [expr {int(ceil(($edge_margin - $track_offset) / $track_pitch)) + $step / 2}]
  set index 0
  foreach name $names {
    set y [expr {$track_offset + ($first + $index * $step) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    incr index
  }
}

# samples and scan on the die-edge end, the rest on the core end
set west [concat [ports_like $block {in_sample*}] in_valid [ports_like $block {scan_in*}] rst_n]
set east {}
foreach name [ports_like $block {*}] {
  if {$name ni $west && $name ne "clk"} {
    lappend east $name
  }
}
place_edge $west 0
place_edge $east $die_w

# the clock enters in the middle of the spine corridor
set spine_track [expr {round(($spine_y + $spine_height / 2 - $track_offset) / $track_pitch)}]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [expr {$track_offset + $spine_track * $track_pitch}]] \
  -pin_size [list $pin_length $pin_width] -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
