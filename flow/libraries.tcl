set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# the macro has a typical view only
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {$design eq "npml_lane"} {
  read_liberty build/tile_route/views/npml_tile_[string tolower $corner].lib
}

if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
