set design npml_tile
source flow/settings.tcl
source flow/corners.tcl
set corner [lindex $corners 0]
set name npml_tile_[string tolower $corner]
set views $::env(BUILD)/tile_route/views
file mkdir $views

read_db $::env(BUILD)/tile_route/6_final.odb
# views take no driving cell, which would count the slow library into every arc
set ::env(VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc flow/npml_tile.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/tile_route/6_final.spef

write_timing_model -library_name $name $views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/npml_tile.lef

  # The blockages reach 0.023 um past the north edge, over the M5 pins, and the top's router
  # then has no way onto them. Signal layers hold nothing past the outline, so their blockages
  # end at it. The rails of M1 and M2 do reach past it and keep theirs.
  set file [open $views/npml_tile.lef]
  set text [read $file]
  close $file
  set outline_y [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set layer ""
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {$layer in {M3 M4 M5 M6} && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x1 y1 x2 y2]} {
      set line "$head$x1 [expr {max($y1, 0)}] $x2 [expr {min($y2, $outline_y)}] ;"
    }
    lappend lines $line
  }
  set file [open $views/npml_tile.lef w]
  puts -nonewline $file [join $lines "\n"]
  close $file
}
