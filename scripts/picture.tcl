# LEVEL=tile|lane DEF=FILE [STAGE=routed] QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl

set level $::env(LEVEL)
set design [expr {$level eq "tile" ? "npml_tile" : "npml_lane"}]
source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/lefs.tcl
read_def $::env(DEF)

# cells and macros without wires, so that the floorplan reads at a small size
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set options {}
if {$stage ne "routed"} {
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
}
# at the top the tiles' pins and obstructions would hide the floorplan, and the M8 and M9
# supply mesh the band
if {$level eq "lane"} {
  if {$stage eq "routed"} {
    foreach layer {M8 M9 V7 V8} {
      lappend options -display_option [list "Layers/$layer" false]
    }
  }
  lappend options -display_option [list "Misc/Instances/Pins" false]
  lappend options -display_option [list "Misc/Instances/Blockages" false]
}
# The viewer leaves out cells below a few pixels, so the tile's picture scales with its outline.
set width [expr {$level eq "tile" ? round(4.5 * $tile_width) : 900}]
save_image {*}$options -width $width runs/${config}_${level}_${stage}.png
