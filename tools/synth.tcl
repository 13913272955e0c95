set top [lindex $argv 0]
set out [lindex $argv 1]
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner, three threshold flavours
source flow/liberty.tcl
foreach file [kit_liberty $::env(FLOW_HOME)/platforms/asap7 SS] {
  read_liberty $file
}

# macros last, since the first library sets the units
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DHL* DLL* DFFASRHQN*_L DFFASRHQN*_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# registers keep their RTL names for the equivalence and crossing checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}
foreach define $::env(SYNTH_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/$top.v

report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
