set platform $::env(FLOW_HOME)/platforms/asap7
source flow/liberty.tcl
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

foreach file [kit_liberty $platform $corner] {
  read_liberty $file
}

# the macro has a typical view only
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {$design eq "npml_lane"} {
  read_liberty $::env(BUILD)/tile_route/views/npml_tile_[string tolower $corner].lib
}

if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
