set design npml_lane
source flow/settings.tcl
source flow/libraries.tcl
source flow/queries.tcl
source flow/lefs.tcl

read_verilog $::env(BUILD)/synth/npml_lane/npml_lane.v
link_design npml_lane
read_sdc flow/npml_lane.sdc
source $platform/setRC.tcl

# outline from the tile's own size
set db [ord::get_db]
set tile_master [$db findMaster npml_tile]
set macro_master [$db findMaster fakeregfile_128x64]
set tile_w [ord::dbu_to_microns [$tile_master getWidth]]
set tile_h [ord::dbu_to_microns [$tile_master getHeight]]
set macro_w [ord::dbu_to_microns [$macro_master getWidth]]
set macro_h [ord::dbu_to_microns [$macro_master getHeight]]
set tile_pitch [expr {$tile_w + $channel}]
set band_y [expr {$tile_row_y + $tile_h + $band_gap}]
set die_w [expr {$west_end + 8 * $tile_w + 7 * $channel + $east_end}]
set die_h [expr {ceil(($band_y + $band_depth) / $grid_step) * $grid_step}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $lane_signal_layers -clock $lane_signal_layers

# The clock spine runs east along the top of the band, above the macros, where the clock
# pin enters.
set spine_y [expr {$die_h - $edge_margin - $spine_height}]

source flow/lane_macros.tcl

source flow/scan_swap.tcl

source flow/lane_pins.tcl

# rows in the channels are narrower than the least piece, so none is left there
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$channel + 0.5}]

source flow/lane_grid.tcl

report_design_area
write_db $::env(BUILD)/lane/1_floorplan.odb
