set design npml_tile
source flow/place.tcl
