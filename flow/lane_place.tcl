set design npml_lane
source flow/place.tcl
