add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions from the tile
# pdngen lays VSS first in each pair, and an offset gives the first strap's centre.
# M8 runs over the tile's M6 pin pairs, with its gap centred between the VSS and the VDD pin,
# so that each pin reaches its M8 strap through a short M7 stub. The first pair would reach
# below the die and is laid narrower.
set tile_pin_middle [expr {$tile_row_y + $tile_m6_offset + ($tile_m6_width + $tile_m6_spacing) / 2}]
set m8_pitch $tile_m6_pitch
set m8_first [expr {$tile_pin_middle - ($lane_m8_spacing + $lane_m8_width) / 2}]
set m8_edge_width [expr {$m8_first + $lane_m8_width / 2}]
set m8_edge_spacing [expr {$m8_first + $lane_m8_width + $lane_m8_spacing - 1.5 * $m8_edge_width}]
# M9 VDD straps stand over each tile's middle, where the tile's current reaches its pins in
# sign-off's model, and the bumps stand on them.
set tile_middle [expr {$west_end + $tile_w / 2}]
set m9_pitch [expr {($tile_w + $channel) / $lane_m9_straps_per_tile}]
set m9_width [expr {floor(($m9_pitch / 2 - $lane_m9_spacing) / 0.008) * 0.008}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_first [expr {fmod($tile_middle - $m9_pitch / 2, $m9_pitch) + $m9_pitch}]
# over each tile one M7 pair stands on the tile's middle
set tile_m7_first [expr {fmod($tile_w / 2 - ($lane_m7_width + $lane_m7_spacing) / 2, $lane_m7_pitch)}]

# rows of the ends and the band, up to the M9 mesh
define_pdn_grid -name lane -voltage_domains CORE -pins M9
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $lane_m5_width -spacing $lane_m5_spacing -pitch $lane_m5_pitch -offset 1.08
add_pdn_stripe -grid lane -layer M6 -width $lane_m6_width -spacing $lane_m6_spacing -pitch $lane_m6_pitch -offset 2.16
add_pdn_stripe -grid lane -layer M7 -width $lane_m7_width -spacing $lane_m7_spacing -pitch $lane_m7_pitch -offset 5.4
add_pdn_stripe -grid lane -layer M8 -width $m8_edge_width -spacing $m8_edge_spacing -pitch $m8_pitch \
  -offset [expr {$m8_edge_width / 2}] -number_of_straps 1
add_pdn_stripe -grid lane -layer M8 -width $lane_m8_width -spacing $lane_m8_spacing -pitch $m8_pitch \
  -offset [expr {$m8_first + $m8_pitch}]
add_pdn_stripe -grid lane -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_first
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
# pdngen's own cut pitch breaks the V6 and V8 spacing rules
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid lane -layers {M7 M8}
add_pdn_connect -grid lane -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# macros stand, so their M4 rails cross M5 straps; M6 and M7 over each macro take them up to M8
# The grid stays inside each macro, so that no crossing with the rows' straps gets two via arrays.
# Its M5 straps continue the tile's M5 straps, which the tile's north pins keep clear of, so that
# no pin rises into the end of a strap. Each macro of a tile has its own offset, the same at
# every position.
set tile_m5_first [expr {$core_margin + $tile_m5_offset}]
set band_offsets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  regexp {\.(u_\w+\.u_macro)$} [$inst getName] -> unit
  set macro_x [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set position [expr {int(floor(($macro_x - $west_end) / ($tile_w + $channel)))}]
  set from_tile [expr {$macro_x - $west_end - $position * ($tile_w + $channel)}]
  set offset [format %.3f [expr {fmod($tile_m5_first - $from_tile + 100 * $tile_m5_pitch, $tile_m5_pitch)}]]
  if {[dict exists $band_offsets $unit] && [dict get $band_offsets $unit] ne $offset} {
    error "macro [$inst getName] stands at another offset than its unit at other positions"
  }
  dict set band_offsets $unit $offset
}
dict for {unit offset} $band_offsets {
  set grid band_[lindex [split $unit .] 0]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "\\.[string map {. \\.} $unit]\$"] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid $grid -layer M5 -width $lane_m5_width -spacing $lane_m5_spacing -pitch $tile_m5_pitch -offset $offset
  add_pdn_stripe -grid $grid -layer M6 -width $lane_m6_width -spacing $lane_m6_spacing -pitch $lane_m6_pitch -offset 2.16
  add_pdn_stripe -grid $grid -layer M7 -width $lane_m7_width -spacing $lane_m7_spacing -pitch $lane_band_m7_pitch -offset 1.6
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# tiles bring their supply out on M6
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells npml_tile -grid_over_boundary
add_pdn_stripe -grid tiles -layer M7 -width $lane_m7_width -spacing $lane_m7_spacing -pitch $lane_m7_pitch \
  -offset $tile_m7_first
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
