set design npml_tile
source flow/settings.tcl
source flow/corners.tcl
set reports $::env(BUILD)/tile_route/reports

read_db $::env(BUILD)/tile_route/5_2_route.odb
set ::clock_tree_built 1
read_sdc flow/npml_tile.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $layout_dont_use
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/tile_route/5_2_route.spef
}
report_stage $reports/5_3_before
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [$inst getPlacementStatus]
}

# last setup misses by threshold swaps, which keep the routed wires
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $eco_setup_margin

# last hold misses by delay cells, placed and routed around the rest
repair_timing -hold -hold_margin $eco_hold_margin
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    lappend added $inst
  }
}
puts "cells added: [llength $added]"
if {[llength $added] > 0} {
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $cells [$inst getName]]
    }
  }
  check_placement -verbose
  # the nets of the new cells lose their old wires and are routed again
  global_route -start_incremental
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
} else {
  file copy -force $reports/5_2_route_drc.rpt $reports/5_3_eco_drc.rpt
}
report_stage $reports/5_3_after
write_db $::env(BUILD)/tile_route/5_3_eco.odb
