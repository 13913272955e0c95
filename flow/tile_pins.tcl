set block [ord::get_db_block]
set pin_length 0.096
set pin_width 0.024
set track_pitch 0.048
set track_offset 0.012

# feedthrough pins, west and east on the same track
set stream [ports_like $block {sin_*}]
set scan [ports_like $block {scan_in*}]
set west {}
set count [expr {[llength $stream] + [llength $scan]}]
set next 0
foreach name $stream {
  lappend west $name
  if {$next < [llength $scan] && [llength $west] >= round(($next + 0.5) * $count / [llength $scan])} {
    lappend west [lindex $scan $next]
    incr next
  }
}
while {$next < [llength $scan]} {
  lappend west [lindex $scan $next]
  incr next
}

set tracks [expr {int(($tile_height - 2 * $edge_margin) / $track_pitch)}]
set step [expr {$tracks / [llength $west]}]
set first [expr {int(ceil(($edge_margin - $track_offset) / $track_pitch)) + $step / 2}]
set index 0
foreach name $west {
  set partner [string map {sin_ sout_ scan_in scan_out} $name]
  if {[$block findBTerm $partner] eq "NULL"} {
    error "no east partner for $name"
  }
  set y [expr {$track_offset + ($first + $index * $step) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  place_pin -pin_name $partner -layer $pin_layer_horizontal -location [list $tile_width $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}

# north pins, each group under the band position of its macro or unit
# M5 tracks under the supply straps, and one track either side, are skipped, so that the
# straps reach the top row's rail
proc under_strap {x} {
  global tile_m5_width tile_m5_spacing tile_m5_pitch tile_m5_offset core_margin pin_width track_pitch
  set pair [expr {2 * $tile_m5_width + $tile_m5_spacing}]
  set first [expr {$core_margin + $tile_m5_offset - $tile_m5_width / 2}]
  set from [expr {fmod($x - $first + 100 * $tile_m5_pitch, $tile_m5_pitch)}]
  set clear [expr {2.5 * $track_pitch + $pin_width / 2}]
  return [expr {$from < $pair + $clear || $from > $tile_m5_pitch - $clear}]
}

proc place_north {names start} {
  global tile_height pin_layer_vertical pin_length pin_width track_pitch track_offset
  set track [expr {int(ceil(($start - $track_offset) / $track_pitch))}]
  foreach name $names {
    set x [expr {$track_offset + $track * $track_pitch}]
    while {[under_strap $x]} {
      incr track 2
      set x [expr {$track_offset + $track * $track_pitch}]
    }
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $tile_height] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr track 2
  }
  return [expr {$track_offset + $track * $track_pitch}]
}

# each macro's pins lie on its side of the alley above
set spread [expr {2.2 * $track_pitch}]
set window0 [ports_like $block {swin0_*}]
set survivor0 [ports_like $block {surv0_*}]
set x [expr {$window_alley_at * $tile_width - [llength $window0] * $spread}]
set x [place_north $window0 $x]
place_north [ports_like $block {swin1_*}] $x
set x [expr {$survivor_alley_at * $tile_width - [llength $survivor0] * $spread}]
set x [place_north $survivor0 $x]
place_north [ports_like $block {surv1_*}] $x
set traceback [ports_like $block {tb_*}]
place_north $traceback [expr {$traceback_pins_at * $tile_width - [llength $traceback] * $spread / 2}]
place_north [ports_like $block {clk scan_en tile_id*}] [expr {$clock_pins_at * $tile_width}]

# every port must have found a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
