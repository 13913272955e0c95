set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  puts "model_vs_flat: CORNER must be SS or FF"
  exit 1
}
set layouts build
if {[info exists ::env(LAYOUTS)]} {
  set layouts $::env(LAYOUTS)
}
set work $::env(BUILD)/handoff/model_vs_flat
if {[info exists ::env(WORK)]} {
  set work $::env(WORK)
}
file mkdir $work
set model_file $layouts/lane_route/views/npml_lane_[string tolower $corner].lib
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/liberty.tcl
set period 903
set control_period 10000

proc fail {reason} {
  puts "model against flat timing at $::corner: FAIL ($reason)"
  exit 1
}

proc read_input {command args} {
  set file [lindex $args end]
  if {![file readable $file]} {
    fail "missing $file"
  }
  if {[catch {$command {*}$args} error]} {
    fail "$command $file: $error"
  }
}

# port groups: name, clock, ports, and whether they are inputs
set groups {
  in_sample    clk  {in_sample*}                        input
  in_valid     clk  {in_valid}                          input
  out_decision clk  {out_decision*}                     output
  out_valid    clk  {out_valid}                         output
  {APB inputs} pclk {paddr* psel penable pwrite pwdata*} input
  {APB outputs} pclk {prdata* pready pslverr}           output
}

# The same surroundings on both sides: clocks at the pins, ports timed from and to the clock
# edge at the pin, one input slew, one load and the 5% derate of cell and net delays that a chip
# would set. The figures then read as the setup and hold times of each input, or as the
# clock-to-output of each output.
# The derate leaves checks alone. The model's setup and hold arcs carry the block's derate
# inside them, and its clock-to-output arcs are underated delays, so this derate completes them.
proc surroundings {} {
  global groups period control_period
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  create_clock -name clk -period $period [get_ports clk]
  create_clock -name pclk -period $control_period [get_ports pclk]
  set_propagated_clock [all_clocks]
  # each port is compared within its own clock, so the crossings stay out
  set_false_path -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -to [get_clocks clk]
  set_input_transition 20 [all_inputs]
  set_load 5 [all_outputs]
  foreach {name clock patterns direction} $groups {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $patterns]
    } else {
      set_output_delay 0 -clock $clock [get_ports $patterns]
    }
  }
}

# {group {check {port figure}}} in ps. Inputs give their setup and hold times at the pins (a
# negative setup time allows data after the edge), outputs the late and early clock-to-output.
proc measure {} {
  global groups period control_period
  set figures {}
  foreach {name clock patterns direction} $groups {
    set length [expr {$clock eq "clk" ? $period : $control_period}]
    foreach port [get_ports $patterns] {
      set late [get_property $port slack_max]
      set early [get_property $port slack_min]
      # a port with no path has an infinite slack
      if {![string is double -strict $late] || ![string is double -strict $early]
          || abs($late) > 1e6 || abs($early) > 1e6} continue
      set port_name [get_full_name $port]
      if {$direction eq "input"} {
        dict set figures $name setup $port_name [expr {$length - $late}]
        dict set figures $name hold $port_name [expr {-$early}]
      } else {
        dict set figures $name late $port_name [expr {$length - $late}]
        dict set figures $name early $port_name $early
      }
    }
  }
  return $figures
}

# model, placed alone in a top of its own
read_input read_liberty $model_file
set library [sta::find_liberty npml_lane_[string tolower $corner]]
if {$library eq "NULL" || [$library find_liberty_cell npml_lane] eq "NULL"} {
  fail "$model_file holds no cell npml_lane"
}
set widths {}
foreach pin [get_lib_pins [$library name]/npml_lane/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    if {![dict exists $widths $base] || $index > [lindex [dict get $widths $base] 1]} {
      dict set widths $base [list $direction $index]
    }
  } elseif {![dict exists $widths $name]} {
    dict set widths $name [list $direction ""]
  }
}
set declarations {}
set connections {}
dict for {name shape} $widths {
  lassign $shape direction high
  set range [expr {$high eq "" ? "" : "\[$high:0\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $work/model_top.v
set file [open $wrapper w]
puts $file "module model_top ([join [dict keys $widths] {, }]);"
puts $file [join $declarations \n]
puts $file "  npml_lane u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_input read_verilog $wrapper
if {[catch {link_design model_top} error]} {
  fail "link_design model_top: $error"
}
surroundings
set model [measure]

# flat, both levels as netlists with their own parasitics
foreach file [kit_liberty $platform $corner] {
  read_input read_liberty $file
}
read_input read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_input read_verilog $layouts/tile_route/6_final.v
read_input read_verilog $layouts/lane_route/6_final.v
if {[catch {link_design npml_lane} error]} {
  fail "link_design npml_lane: $error"
}
set tiles [lmap cell [get_cells -filter "ref_name == npml_tile" *] { get_full_name $cell }]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tiles linked as netlists, not 8"
}
foreach tile $tiles {
  read_input read_spef -path $tile $layouts/tile_route/6_final.spef
}
read_input read_spef $layouts/lane_route/6_final.spef
surroundings

# the macro's own derate, as the block's constraints give it
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set flat [measure]

# table
set lines {}
lappend lines "Timing model $model_file against flat timing of $layouts/lane_route and $layouts/tile_route at $corner"
lappend lines "Figures in ps at the pins, with 20 ps input slew, 5 fF load and 5% derate. Difference is model less flat."
lappend lines ""
lappend lines [format "%-13s %-23s %6s %9s %9s %10s  %s" Group Check Ports Model Flat Difference "Largest at one port"]
set labels {setup "setup time" hold "hold time" late "clock to output, late" early "clock to output, early"}
set largest 0.0
foreach {name clock patterns direction} $groups {
  if {![dict exists $model $name]} {
    fail "the model times no port of $name"
  }
  if {![dict exists $flat $name]} {
    fail "flat timing times no port of $name"
  }
  foreach check [expr {$direction eq "input" ? {setup hold} : {late early}}] {
    set model_ports [dict get $model $name $check]
    set flat_ports [dict get $flat $name $check]
    if {[lsort [dict keys $model_ports]] ne [lsort [dict keys $flat_ports]]} {
      fail "$name $check: the model and flat timing time different ports"
    }
    # the binding figure of a group is its largest, except the early clock-to-output
    set pick [expr {$check eq "early" ? "min" : "max"}]
    set model_figure [tcl::mathfunc::$pick {*}[dict values $model_ports]]
    set flat_figure [tcl::mathfunc::$pick {*}[dict values $flat_ports]]
    set worst_bit 0.0
    set worst_port [lindex [dict keys $model_ports] 0]
    dict for {port figure} $model_ports {
      set difference [expr {$figure - [dict get $flat_ports $port]}]
      if {abs($difference) > abs($worst_bit)} {
        set worst_bit $difference
        set worst_port $port
      }
    }
    set largest [expr {max($largest, abs($worst_bit))}]
    lappend lines [format "%-13s %-23s %6d %9.1f %9.1f %10.1f  %.1f (%s)" $name [dict get $labels $check] \
      [dict size $model_ports] $model_figure $flat_figure [expr {$model_figure - $flat_figure}] $worst_bit $worst_port]
  }
}
lappend lines ""
lappend lines [format "largest difference at one port: %.1f ps" $largest]
set report $work/$corner.txt
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
