set block [ord::get_db_block]

# tiles in one row, u_tile0 at the west end
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npml_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set index 0
foreach name $tiles {
  set x [expr {$west_end + $index * $tile_pitch}]
  place_macro -macro_name $name -location [list $x $tile_row_y] -orientation R0
  incr index
}

# the tile pin that a macro pin listens to, through buffers
proc tile_pin {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[[$inst getMaster] getName] eq "npml_tile"} {
        return [list [$inst getName] [[$other getMTerm] getName]]
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return {}
}

# four macros over each tile, in two pairs whose pin edges face across an alley
set macro_y $band_y
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $macro_master} continue
  set source [tile_pin [$inst findITerm wen_in]]
  if {$source eq ""} {
    error "macro [$inst getName] is written by no tile"
  }
  lassign $source tile pin
  set tile_x [expr {$west_end + [lsearch -exact $tiles $tile] * $tile_pitch}]
  set window_alley [expr {$tile_x + $window_alley_at * $tile_w}]
  set survivor_alley [expr {$tile_x + $survivor_alley_at * $tile_w}]
  switch -glob $pin {
    swin0_* { set x [expr {$window_alley - $alley / 2 - $macro_w}]; set orient MY }
    swin1_* { set x [expr {$window_alley + $alley / 2}]; set orient R0 }
    surv0_* { set x [expr {$survivor_alley - $alley / 2 - $macro_w}]; set orient MY }
    surv1_* { set x [expr {$survivor_alley + $alley / 2}]; set orient R0 }
  }
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# keep-outs: channels carry only the stream, scan and power
proc keep_out {x1 y1 x2 y2} {
  global block
  set box [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  odb::dbBlockage_create $block {*}$box
}
set row_west $west_end
set row_east [expr {$west_end + 8 * $tile_w + 7 * $channel}]
if {$tile_row_y > 0} {
  keep_out $row_west 0 $row_east $tile_row_y
}
if {$band_y > $tile_row_y + $tile_h} {
  keep_out $row_west [expr {$tile_row_y + $tile_h}] $row_east $band_y
  # no M6 in the gap under the macros, since a wire on its one track reaches into the tile's
  # blockage; tile pins rise through it on M5 and the macros' lowest pins are reached on M4
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M6] \
    [ord::microns_to_dbu $row_west] [ord::microns_to_dbu [expr {$tile_row_y + $tile_h}]] \
    [ord::microns_to_dbu $row_east] [ord::microns_to_dbu $band_y]
}
for {set index 0} {$index < 7} {incr index} {
  set x [expr {$west_end + $index * $tile_pitch + $tile_w}]
  keep_out $x $tile_row_y [expr {$x + $channel}] [expr {$tile_row_y + $tile_h}]
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $macro_master} continue
  set box [$inst getBBox]
  keep_out [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
}
