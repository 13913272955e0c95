set design npml_tile
source flow/settings.tcl
source flow/corners.tcl

# parasitics of the routed tile for its repair; extraction drops the router's patches, so this
# session writes no database
read_db $::env(BUILD)/tile_route/5_2_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/tile_route/5_2_route.spef
