set platform $::env(FLOW_HOME)/platforms/asap7
source flow/liberty.tcl
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

# every corner in one session, for repair
# Views are written with one corner a session, because with several the fast view gets the slow clock-to-output.
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_liberty $platform $corner] {
    read_liberty -corner $corner $file
  }
  if {$design eq "npml_lane"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $::env(BUILD)/tile_route/views/npml_tile_[string tolower $corner].lib
  }
}

if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# slack, tree and limits at each corner, and the worst paths
proc report_stage {stem} {
  global corners
  set summary $stem.txt
  report_design_area > $summary
  report_worst_slack -max >> $summary
  report_tns -max >> $summary
  report_worst_slack -min >> $summary
  report_tns -min >> $summary
  foreach corner $corners {
    report_clock_latency -corner $corner >> $summary
    report_clock_skew -corner $corner >> $summary
    report_checks -path_delay max -corner $corner -format slack_only >> $summary
    report_checks -path_delay min -corner $corner -format slack_only >> $summary
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {slew cap fanout} > ${stem}_hold_$corner.txt
  }
  report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 20 -fields {slew cap fanout} > ${stem}_setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.txt
  report_cell_usage -verbose > ${stem}_cells.txt
  puts [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" [file tail $stem] \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
