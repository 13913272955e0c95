# HOLD_DATABASE=LEVEL.odb|LEVEL.def [HOLD_LEFS=FILE..] [HOLD_REPORT=FILE], run by the layout tool

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(HOLD_DATABASE)
set report_file $::env(BUILD)/hold_classes.txt
if {[info exists ::env(HOLD_REPORT)]} {
  set report_file $::env(HOLD_REPORT)
}
file mkdir [file dirname $report_file]
set report {}

proc note {{text ""}} {
  lappend ::report $text
  puts $text
}

proc finish {status} {
  set channel [open $::report_file w]
  puts $channel [join $::report \n]
  close $channel
  exit $status
}

# layout and libraries
if {![file readable $database]} {
  note "hold classes: FAIL (cannot read $database)"
  finish 1
}
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists ::env(HOLD_LEFS)]} {
    foreach lef $::env(HOLD_LEFS) {
      read_lef $lef
    }
  }
  read_def $database
}
source flow/liberty.tcl
foreach file [kit_liberty $platform SS] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
set block [ord::get_db_block]

# kind of each master: register, macro, block (a hardened partition), logic or constant
proc master_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
  if {[$master isBlock] && ($cell eq "" || ![get_property $cell is_memory])} {
    set kind block
  } elseif {$cell ne "" && [get_property $cell is_memory]} {
    set kind macro
  } elseif {$cell ne "" && [get_property $cell is_sequential]} {
    set kind register
  } else {
    set kind logic
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs == 0} {
      set kind constant
    }
  }
  set ::kinds($name) $kind
  return $kind
}

# A scan pin is SI or SE of a register, or a port of the top or of a partition named scan_*,
# and any path that touches one counts as a shift path.
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set kind [master_kind $inst]
  if {$kind eq "register" && $pin in {SI SE}} {
    return scan
  }
  if {$kind eq "block" && [string match scan_* $pin]} {
    return scan
  }
  return [dict get {register register macro macro block tile} $kind]
}

proc port_kind {bterm} {
  expr {[string match scan_* [$bterm getName]] ? "scan" : "port"}
}

# start kinds of a net, through logic back to registers, macros, partitions and ports
proc starts {net} {
  set key [$net getName]
  if {[info exists ::start_memo($key)]} {
    return $::start_memo($key)
  }
  set ::start_memo($key) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend kinds [port_kind $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [master_kind $inst]
    if {$kind eq "logic"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend kinds {*}[starts [$input getNet]]
        }
      }
    } elseif {$kind ne "constant"} {
      lappend kinds [pin_kind $iterm]
    }
  }
  set ::start_memo($key) [lsort -unique $kinds]
}

# end kinds of a net, through logic on to registers, macros, partitions and ports
proc ends {net} {
  set key [$net getName]
  if {[info exists ::end_memo($key)]} {
    return $::end_memo($key)
  }
  set ::end_memo($key) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds [port_kind $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[master_kind $inst] eq "logic"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend kinds {*}[ends [$output getNet]]
        }
      }
    } else {
      lappend kinds [pin_kind $iterm]
    }
  }
  set ::end_memo($key) [lsort -unique $kinds]
}

proc path_classes {starts ends} {
  set all [concat $starts $ends]
  set classes {}
  if {"scan" in $all} {
    lappend classes scan
  }
  if {"port" in $all} {
    lappend classes port
  }
  foreach {class from to} {
    "tile to tile" tile tile
    "tile to macro" tile macro
    "macro to tile" macro tile
    "top register and tile" register tile
    "top register and tile" tile register
  } {
    if {$from in $starts && $to in $ends} {
      lappend classes $class
    }
  }
  if {[llength $starts] && [llength $ends] && ![llength $classes]} {
    set inside 1
    foreach kind $all {
      if {$kind ni {register macro}} {
        set inside 0
      }
    }
    if {$inside} {
      lappend classes "top internal"
    }
  }
  lsort -unique $classes
}

# hold buffers and cell area, as scripts/hold_area.tcl counts them
set total 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set total [expr {$total + $area}]
  if {[string match hold* [$inst getName]]} {
    lappend buffers [list $inst $area]
  }
}
if {$total == 0} {
  note "hold classes: FAIL (no cells of the kit in $database)"
  finish 1
}

# class of each buffer, in this order where it sits on several
set order {scan port "tile to tile" "tile to macro" "macro to tile" "top register and tile" "top internal"}
foreach class $order {
  set count($class) 0
  set class_area($class) 0.0
}
set hold_area 0.0
set several 0
set unclassified {}
foreach buffer $buffers {
  lassign $buffer inst area
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set classes {}
  if {$input ne "" && $output ne ""} {
    set classes [path_classes [starts $input] [ends $output]]
  }
  set hold_area [expr {$hold_area + $area}]
  if {![llength $classes]} {
    lappend unclassified [$inst getName]
    continue
  }
  if {[llength $classes] > 1} {
    incr several
  }
  foreach class $order {
    if {$class in $classes} break
  }
  incr count($class)
  set class_area($class) [expr {$class_area($class) + $area}]
}

note "Hold buffers of [$block getName] by path class"
note
note "Layout: $database"
note
note [format "%-22s %8s %10s %9s %9s" Class Buffers "Area um2" "Of hold" "Of cells"]
foreach class [concat $order unclassified] {
  if {$class eq "unclassified"} {
    set buffers_here [llength $unclassified]
    set area_here 0.0
    foreach name $unclassified {
      set master [[$block findInst $name] getMaster]
      set area_here [expr {$area_here + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    if {!$buffers_here} continue
  } else {
    set buffers_here $count($class)
    set area_here $class_area($class)
  }
  set of_hold [expr {$hold_area > 0 ? 100.0 * $area_here / $hold_area : 0.0}]
  note [format "%-22s %8d %10.1f %8.1f%% %8.2f%%" $class $buffers_here $area_here $of_hold [expr {100.0 * $area_here / $total}]]
}
note [format "%-22s %8d %10.1f %8.1f%% %8.2f%%" all [llength $buffers] $hold_area 100.0 [expr {100.0 * $hold_area / $total}]]
note
note "Cell area: [format %.1f $total] um2. Buffers on more than one class: $several, each counted once in the first class of the table."
note
if {[llength $unclassified]} {
  note "Not on any path: [join [lrange $unclassified 0 9] {, }]"
  note "hold classes: FAIL ([llength $unclassified] of [llength $buffers] hold buffers on no path class)"
  finish 1
}
note "hold classes: PASS"
finish 0
