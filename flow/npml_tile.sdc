source /opt/signoff/sdc.tcl

# the flow runs with no mode and times func with scan_en free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set period 903
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is held in the sign-off modes only, so that the flow repairs shift hold
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# shift mode: every scan flop takes its scan input
# The enable is held at the scan flops' own pins and left free at the clock gates, because a gate
# whose test enable is held at 1 passes no clock in the timer and would leave its flops untimed.
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# stream hop between neighbour tiles
# A hop is register to register across one channel. Each tile may spend 250 ps on its own side,
# and the tiles' clocks differ by up to 30 ps, so an input arrives no earlier than 20 - 30 ps.
set hop_share 250
set hop_hold_share 20
set local_skew 30
set stream_inputs [get_ports {sin_* scan_in* tile_id*}]
set stream_outputs [get_ports {sout_* scan_out* tb_*}]
set_input_delay {*}$outside -max [expr {$period - $hop_share}] $stream_inputs
set_input_delay {*}$outside -min [expr {$hop_hold_share - $local_skew}] $stream_inputs
set_output_delay {*}$outside -max [expr {$period - $hop_share}] $stream_outputs
set_output_delay {*}$outside -min [expr {$hop_hold_share - $local_skew}] $stream_outputs

# scan enable, quasi-static and spread over every scan flop
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# macro ports, with the macros placed beside the tile at the top
# Setup and hold at the macro pins are 50 ps, raised by the 10% derate on a typical-only view.
# The tile delivers its outputs at least 40 ps after the edge, and the top pads the rest of the hold.
set macro_setup 55
set macro_clock_to_output 240
set macro_wire 40
set macro_requests [get_ports {swin*_waddr* swin*_wen swin*_wdata* swin*_raddr* swin*_ren surv*}]
set macro_data [get_ports {swin*_rdata*}]
set_output_delay {*}$outside -max [expr {$macro_setup + $local_skew + $macro_wire}] $macro_requests
set_output_delay {*}$outside -min -32 $macro_requests
set_input_delay {*}$outside -max [expr {$macro_clock_to_output + $local_skew + $macro_wire}] $macro_data
set_input_delay {*}$outside -min [expr {196 - $local_skew}] $macro_data
