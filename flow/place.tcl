source flow/settings.tcl
source flow/libraries.tcl
source flow/queries.tcl
set level [expr {$design eq "npml_tile" ? "tile" : "lane"}]
set density [expr {$design eq "npml_tile" ? $tile_density : $lane_density}]
file mkdir $::env(BUILD)/$level/reports

read_db $::env(BUILD)/$level/1_floorplan.odb
read_sdc flow/$design.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use

# global placement
# The window writer's staged rows pack into the tile's middle, where the vertical tracks run
# short by one or two in a few gcells, so each of its cells keeps a site free beside it.
if {$design eq "npml_tile"} {
  set_placement_padding -left 1 -instances [get_cells u_window_writer/*]
}
global_placement -timing_driven -density $density
write_db $::env(BUILD)/$level/2_global.odb

# chains follow the placement
source flow/scan_stitch.tcl
write_db $::env(BUILD)/$level/2_stitched.odb

# a buffer between every port and the logic, which the port check of sign-off asks for
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
if {$design eq "npml_lane"} {
  source flow/lane_ties.tcl
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max > $::env(BUILD)/$level/reports/legal_wns.txt
report_tns >> $::env(BUILD)/$level/reports/legal_wns.txt

# setup repair on the legal placement
repair_timing -setup
detailed_placement
check_placement -verbose
write_db $::env(BUILD)/$level/3_placed.odb
write_def $::env(BUILD)/$level/3_placed.def
write_verilog $::env(BUILD)/$level/3_placed.v

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $::env(BUILD)/$level/reports/placed_wns.txt
report_tns >> $::env(BUILD)/$level/reports/placed_wns.txt
report_worst_slack -min >> $::env(BUILD)/$level/reports/placed_wns.txt
report_design_area >> $::env(BUILD)/$level/reports/placed_wns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $::env(BUILD)/$level/reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/$level/reports/placed_electrical.txt
report_cell_usage -verbose > $::env(BUILD)/$level/reports/placed_cells.txt
