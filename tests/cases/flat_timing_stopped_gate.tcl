# every copy of one tile's survivor-term gates passes no clock, as a gate with its test enable held does in OpenSTA
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[string match "u_tile3/g_engine\\\[0\\\].u_engine/u_branch.u_gate_survivor_term*" [get_full_name $gate]]} {
    set_disable_timing -from CLK -to GCLK $gate
  }
}
