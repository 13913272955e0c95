set design npml_lane
source flow/settings.tcl
source flow/corners.tcl
set corner [lindex $corners 0]
set name npml_lane_[string tolower $corner]
set views $::env(BUILD)/lane_route/views
file mkdir $views

read_db $::env(BUILD)/lane_route/6_final.odb
# views take no driving cell, which would count the slow library into every arc
set ::env(VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc flow/npml_lane.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/lane_route/6_final.spef

write_timing_model -library_name $name $views/$name.lib

# arcs through the macros rest on their typical-only Liberty, so the model is marked an estimate
set file [open $views/$name.lib]
set model [read $file]
close $file
set file [open $views/$name.lib w]
puts $file "/* estimate: arcs through fakeregfile_128x64 rest on its typical-only Liberty, derated at $corner */"
puts -nonewline $file $model
close $file
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/npml_lane.lef
}
