set design npml_tile
source flow/settings.tcl
source flow/corners.tcl
set reports $::env(BUILD)/tile_route/reports

read_db $::env(BUILD)/tile_route/5_3_eco.odb
set ::clock_tree_built 1
read_sdc flow/npml_tile.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# antennas
# The kit's LEF states no antenna rules and no diode cell, so the check must come out empty.
check_antennas -report_file $reports/6_antenna.txt

# fill every gap in the rows, in the threshold flavour of its neighbours
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# final database, written before extraction, which drops the router's patches
write_db $::env(BUILD)/tile_route/6_final.odb
write_def $::env(BUILD)/tile_route/6_final.def
write_verilog $::env(BUILD)/tile_route/6_final.v

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/tile_route/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/tile_route/6_final.spef
}
report_stage $reports/6_final
