# configuration, as the sign-off levels name it
set engines $::env(ENGINES)
set config [expr {$engines == 12 ? "npml12" : "npml"}]

# floorplan
set site asap7sc7p5t
set row_height 0.270
# tile outline of each configuration, from its synthesized area at 68% utilization
if {$engines == 12} {
  set tile_width 108.0
  set tile_height 159.84
} else {
  set tile_width 90.72
  set tile_height 136.08
}
set tile_utilization 0.68
set channel 9.504
set west_end 25.92
set east_end 54.0
set band_depth 42.48
set band_gap 0.096
set edge_margin 2.16
set core_margin 0.432
set macro_halo 1.08
set alley 12.0
set spine_layers M6-M7
set spine_height 2.16

# routing
set eco_setup_margin 5
set eco_hold_margin 3
set tile_signal_layers M2-M6
set lane_signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# placement
set tap_distance 25
set tile_density 0.72
set lane_density 0.60
set tie_share 8
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_excluded {*sync_stage* *reset_stage* *reset_hold*}

# north band, as shares of the tile width from its west edge
set window_alley_at 0.20
set survivor_alley_at 0.55
set traceback_pins_at 0.80
# The 12-engine tile takes its clock in the gap between the survivor and traceback pins, nearer
# the spine's tap over its middle, which shortens the tap's wire and the tile's own tree. In the
# gap west of the survivor pins its trunk overflowed the window pins' M5 escapes.
if {$engines == 12} {
  set clock_pins_at 0.70
} else {
  set clock_pins_at 0.92
}

# power grid
set rail_width 0.018
set tile_m5_width 0.12
set tile_m5_spacing 0.072
set tile_m5_pitch 2.7
set tile_m5_offset 1.08
set tile_m6_width 0.288
set tile_m6_spacing 0.096
set tile_m6_pitch 8.64
set tile_m6_offset 2.16
if {$engines == 12} {
  set tile_m6_north_offset 159.072
} else {
  set tile_m6_north_offset 135.312
}
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*DC_ASAP7* DHL* DLL*}

# clock tree
# The 12-engine strip is 140 um longer. Its spine runs on wires of 0.16 um, the first wide
# width of M6 and M7, with repeaters 200 um apart on the feed.
if {$engines == 12} {
  set spine_width 0.16
  set feed_step 200.0
} else {
  set spine_width *2
  set feed_step 160.0
}
# A register gate drives no more flops than a leaf buffer of the tree, with a drive for its load.
set gate_most_sinks 24
# At the top a gate's flops also stay within 60 um (half perimeter). The tracebacks' held words
# spread along the band at 12 engines, and one gate's 16 flops over 106 um broke the clock slew
# limit at TT.
set lane_gate_widest 60
set gate_sizes {8 ICGx2_ASAP7_75t_SL 16 ICGx3_ASAP7_75t_SL 24 ICGx4_ASAP7_75t_SL}
set tile_row_y 0.0
set grid_step 2.16
set lane_m5_width 0.12
set lane_m5_spacing 0.072
set lane_m5_pitch 5.4
set lane_m6_width 0.288
set lane_m6_spacing 0.096
set lane_m6_pitch 8.64
set lane_m7_width 0.544
set lane_m7_spacing 0.256
set lane_m7_pitch 10.8
set lane_band_m7_pitch 4.18
set lane_m8_width 2.0
set lane_m8_spacing 1.0
set lane_m9_spacing 1.0
set lane_m9_straps_per_tile 18
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
