set design npml_tile
source flow/settings.tcl
source flow/libraries.tcl
file mkdir build/tile/views

read_db build/tile/3_placed.odb
# views take no driving cell, which would count the slow library into every arc
set ::env(VIEW_SDC) 1
read_sdc flow/npml_tile.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name npml_tile_[string tolower $corner] build/tile/views/npml_tile_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef build/tile/views/npml_tile.lef
}
