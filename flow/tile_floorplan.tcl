set design npml_tile
source flow/settings.tcl
source flow/libraries.tcl
source flow/queries.tcl
source flow/lefs.tcl

read_verilog $::env(BUILD)/synth/npml_tile/npml_tile.v
link_design npml_tile
read_sdc flow/npml_tile.sdc
source $platform/setRC.tcl

# outline and rows
# rows stop short of the west and east edges, so that no rail becomes a pin there
initialize_floorplan -site $site \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_margin 0 [expr {$tile_width - $core_margin}] $tile_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $tile_signal_layers -clock $tile_signal_layers

# scan flops take their place before anything is sized
source flow/scan_swap.tcl

source flow/tile_pins.tcl

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source flow/tile_grid.tcl

report_design_area
write_db $::env(BUILD)/tile/1_floorplan.odb
