add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows of the ends and the band, up to the M9 mesh
define_pdn_grid -name lane -voltage_domains CORE
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $lane_m5_width -spacing $lane_m5_spacing -pitch $lane_m5_pitch -offset 1.08
add_pdn_stripe -grid lane -layer M6 -width $lane_m6_width -spacing $lane_m6_spacing -pitch $lane_m6_pitch -offset 2.16
add_pdn_stripe -grid lane -layer M7 -width $lane_m7_width -spacing $lane_m7_spacing -pitch $lane_m7_pitch -offset 5.4
add_pdn_stripe -grid lane -layer M8 -width $lane_m8_width -spacing $lane_m8_spacing -pitch $lane_m8_pitch -offset 4.32
add_pdn_stripe -grid lane -layer M9 -width $lane_m9_width -spacing $lane_m9_spacing -pitch $lane_m9_pitch -offset 10.0
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
# pdngen's own cut pitch breaks the V6 and V8 spacing rules
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid lane -layers {M7 M8}
add_pdn_connect -grid lane -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# macros stand, so their M4 rails cross M5 straps, and M6 takes them up to M7
define_pdn_grid -name band -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid band -layer M5 -width $lane_m5_width -spacing $lane_m5_spacing -pitch 2.7 -offset 1.0
add_pdn_stripe -grid band -layer M6 -width $lane_m6_width -spacing $lane_m6_spacing -pitch $lane_m6_pitch -offset 2.16
add_pdn_connect -grid band -layers {M4 M5}
add_pdn_connect -grid band -layers {M5 M6}
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

# tiles bring their supply out on M6
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells npml_tile -grid_over_boundary
add_pdn_stripe -grid tiles -layer M7 -width $lane_m7_width -spacing $lane_m7_spacing -pitch $lane_m7_pitch -offset 5.4
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
