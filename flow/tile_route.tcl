set design npml_tile
source flow/settings.tcl
source flow/corners.tcl
set reports $::env(BUILD)/tile_route/reports

read_db $::env(BUILD)/tile_route/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/npml_tile.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $layout_dont_use

# global route
# Clock trunks stay on M4 to M6, as priced when the tree was built.
file delete $reports/5_1_congestion.rpt $reports/5_1_congestion_repaired.rpt
set_routing_layers -signal $tile_signal_layers -clock M4-M6
set_global_routing_layer_adjustment $tile_signal_layers 0.25
global_route -verbose -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage $reports/5_1_global

# repair on the global routes
# The first route's overflow markers go, so that the repaired route is judged on its own.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose
# any overflow left after repair stops the run
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  error "global route overflows in [$markers getMarkerCount] gcells, see $reports/5_1_congestion_repaired.rpt; detailed routing is not started"
}

estimate_parasitics -global_routing
report_stage $reports/5_1_repaired
write_db $::env(BUILD)/tile_route/5_1_grt.odb

# detailed routing only with timing nearly met
# Up to 2% of the period is left to the router and extraction, which read about 10 ps better than this estimate.
# Hold misses of a few ps, where a hold buffer would cost setup that repair can't win back, are
# left to the ECO stage on the routed tile, which times them on extracted wires.
set period 903
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < -0.02 * $period || $hold < -5} {
  error "global route: setup $setup ps, hold $hold ps; detailed routing is not started"
}

# detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
write_db $::env(BUILD)/tile_route/5_2_route.odb
