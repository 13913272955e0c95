# u_tile3's clock reaches its root buffer 60 ps late, twice the local budget
foreach root [get_pins -of_objects [get_nets u_tile3/clk] -filter "direction == input"] {
  set output [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == output"]
  foreach edge [get_timing_edges -from $root -to $output] {
    foreach side {max min} {
      foreach transition {rise fall} {
        set delay [get_property $edge delay_${side}_$transition]
        set_assigned_delay -cell -$side -$transition -from $root -to $output [expr {$delay + 60}]
      }
    }
  }
}
