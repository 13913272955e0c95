set design npml_tile
source flow/settings.tcl
source flow/corners.tcl
set reports $::env(BUILD)/tile_route/reports
file mkdir $reports

read_db $::env(BUILD)/tile_route/3_placed.odb
read_sdc flow/npml_tile.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use

# clock wires are priced on M5, where the trunks run, and not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# register gates among their flops
source flow/queries.tcl
source flow/clock_gates.tcl
set block [ord::get_db_block]
lassign [split_register_gates $block $gate_most_sinks $gate_sizes] gate_count copy_count
puts "register gates: $gate_count, copies: $copy_count"
detailed_placement

# tree
# SLVT buffers keep the insertion near 200 ps at SS, well inside the tile's 280 ps.
# The skew limit leaves a third of the 30 ps local budget for routing. The tree is built on the
# port's net alone, so that each register gate stays the only driver of its flops.
set clock_net [[$block findBTerm clk] getNet]
set port_loads [$clock_net getITerms]
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getInst] findITerm Y] ne "NULL"} {
  set clock_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set tree_skew 20
set tree_options {}
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -clk_nets [list [$clock_net getName]] {*}$tree_options
report_cts -out_file $reports/4_cts_buffers.txt

# port budgets count from the mean register arrival once the tree is built
set ::clock_tree_built 1
read_sdc flow/npml_tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $reports/4_cts_tree

# repair at both corners
# scan_en is free in this SDC, so the shift paths are repaired for hold as well
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $reports/4_cts
write_db $::env(BUILD)/tile_route/4_cts.odb
