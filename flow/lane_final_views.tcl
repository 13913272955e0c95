set design npml_lane
source flow/settings.tcl
source flow/corners.tcl
set corner [lindex $corners 0]
set name npml_lane_[string tolower $corner]
set views build/lane_route/views
file mkdir $views

read_db build/lane_route/6_final.odb
# views take no driving cell, which would count the slow library into every arc
set ::env(VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc flow/npml_lane.sdc
set_propagated_clock [all_clocks]
read_spef build/lane_route/6_final.spef

write_timing_model -library_name $name $views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/npml_lane.lef
}
