set design npml_lane
source flow/settings.tcl
source flow/corners.tcl
set reports $::env(BUILD)/lane_route/reports

read_db $::env(BUILD)/lane_route/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/npml_lane.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# trees evened out
# The taps that also clock the east end's register gates, and their copies, leave their macro
# gates up to 45 ps ahead of their tile, against the 30 ps local budget. The trees are evened out
# once more on the repaired timing, in a session of their own, and hold is repaired again.
set tree_skew 10
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
even_out_trees
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $reports/4_even
write_db $::env(BUILD)/lane_route/4_even.odb
