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

# control clock
set control_period 10000
create_clock -name pclk -period $control_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# crossings between clk and pclk go through synchronizer wrappers. Data is held while its
# request crosses, so one core period bounds every path and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $period
# held data between the clocks is stable when it is sampled
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the tap snapshot is held until the control side has taken it
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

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

if {$mode eq "flow"} {
  # scan_en switches only while the clocks stand between shift and capture, so the flow repairs its hold alone
  set_false_path -setup -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macro has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# The hand-off views are written without a driving cell, which would count into every arc.
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set control [at_mean_arrival pclk]

# resets are asynchronous at the pins and reach only the reset synchronizers
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $period
# removal at the synchronizers does not apply to an asynchronous pin
set_false_path -hold -from [get_ports {rst_n presetn}]

if {$mode ne "shift"} {
  # samples from the FFE
  set_input_delay {*}$core -max 360 [get_ports {in_sample* in_valid}]
  set_input_delay {*}$core -min 0 [get_ports {in_sample* in_valid}]

  # decisions to the PCS
  set_output_delay {*}$core -max 405 [get_ports {out_decision* out_valid}]
  set_output_delay {*}$core -min 0 [get_ports {out_decision* out_valid}]

  # control port
  set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
  set apb_outputs [get_ports {prdata* pready pslverr}]
  set_input_delay {*}$control -max 5000 $apb_inputs
  set_input_delay {*}$control -min 0 $apb_inputs
  set_output_delay {*}$control -max 5000 $apb_outputs
  set_output_delay {*}$control -min 0 $apb_outputs

  # scan ports and scan enable, 40% of their clock
  set_input_delay {*}$core -max 362 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
  set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
  set_output_delay {*}$core -max 362 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_input_delay {*}$control -max 4000 [get_ports {scan_in[8]}]
  set_input_delay {*}$control -min 0 [get_ports {scan_in[8]}]
  set_output_delay {*}$control -max 4000 [get_ports {scan_out[8]}]
  set_output_delay {*}$control -min 0 [get_ports {scan_out[8]}]
} else {
  # scan shift, 30% of the 10 ns period on every port
  set core_inputs [get_ports {in_sample* in_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
  set core_outputs [get_ports {out_decision* out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set control_inputs [get_ports {paddr* psel penable pwrite pwdata* scan_in[8]}]
  set control_outputs [get_ports {prdata* pready pslverr scan_out[8]}]
  set_input_delay {*}$core -max 3000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 3000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$control -max 3000 $control_inputs
  set_input_delay {*}$control -min 0 $control_inputs
  set_output_delay {*}$control -max 3000 $control_outputs
  set_output_delay {*}$control -min 0 $control_outputs
}
