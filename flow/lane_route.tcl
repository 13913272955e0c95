set design npml_lane
source flow/settings.tcl
source flow/corners.tcl
set reports $::env(BUILD)/lane_route/reports

read_db $::env(BUILD)/lane_route/4_even.odb
set ::clock_tree_built 1
read_sdc flow/npml_lane.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $layout_dont_use

# global route
# Tiles route on M1 to M6 under their own blockages, so over a tile only M7 is free and the
# band carries the top's wiring east and west. Over the macros M6 is its only horizontal layer.
set_routing_layers -signal $lane_signal_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M7 0.05
# M6 keeps every track, since over a macro it meets no pin and no cell, and one track less left
# 18 gcells over the macros one wire over
set_global_routing_layer_adjustment M6 0.0
file delete $reports/5_1_congestion.rpt $reports/5_1_congestion_repaired.rpt
global_route -verbose -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage $reports/5_1_global

# repair on the global routes
# Electrical repair runs only where a limit is broken. Unasked, it buffered 7,519 nets against
# the coupling of long wires over the tiles, and the band overflowed.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design
}
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose
# A few gcells one track over, in single columns over the window macros, are left to the
# detailed router, which sees the exact tracks. The first route's markers went before repair.
set overflow 0
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  set overflow [$markers getMarkerCount]
}
if {$overflow > 10} {
  error "global route overflows in $overflow gcells, see $reports/5_1_congestion_repaired.rpt; detailed routing is not started"
}

estimate_parasitics -global_routing
report_stage $reports/5_1_repaired
write_db $::env(BUILD)/lane_route/5_1_grt.odb

# detailed routing only with timing nearly met
set period 903
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < -0.02 * $period || $hold < 0} {
  error "global route: setup $setup ps, hold $hold ps; detailed routing is not started"
}

# detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(BUILD)/lane_route/5_2_route.odb
