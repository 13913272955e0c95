set block [ord::get_db_block]

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# flops split into bands by height, each band in order from west to east
proc bands {insts count} {
  set sorted [sort_by 1 $insts]
  set size [llength $sorted]
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $size / $count}]
    set last [expr {($k + 1) * $size / $count - 1}]
    lappend result [sort_by 0 [lrange $sorted $first $last]]
  }
  return $result
}

proc link {driver sink} {
  global block
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_link_[incr ::scan_links]]
    $driver connect $net
  }
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
}

proc stitch {start flops end} {
  set driver $start
  foreach flop $flops {
    link $driver [$flop findITerm SI]
    set driver [$flop findITerm QN]
  }
  link $driver $end
  return [llength $flops]
}

set scan_links 0
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npml_tile"} {
    lappend tiles $inst
  }
}
set tiles [sort_by 0 $tiles]

if {[llength $tiles] == 0} {
  set chains [llength [ports_like $block {scan_in*}]]
  set index 0
  foreach band [bands [dict get $domains clk] $chains] {
    set length [stitch [$block findBTerm "scan_in\[$index\]"] $band [$block findBTerm "scan_out\[$index\]"]]
    puts "chain $index: $length flops"
    incr index
  }
} else {
  set tile_chains [llength [lsearch -all -glob [lmap iterm [[lindex $tiles 0] getITerms] { [$iterm getMTerm] getName }] scan_in*]]

  # top flops go between the tiles by position: those west of a tile's centre come before it
  set centers [lmap tile $tiles { lindex [center $tile] 0 }]
  set groups [lrepeat [expr {[llength $tiles] + 1}] {}]
  foreach flop [dict get $domains clk] {
    set x [lindex [center $flop] 0]
    set group 0
    while {$group < [llength $centers] && $x >= [lindex $centers $group]} {
      incr group
    }
    lset groups $group [concat [lindex $groups $group] [list $flop]]
  }
  set group_bands [lmap group $groups { bands $group $tile_chains }]

  for {set k 0} {$k < $tile_chains} {incr k} {
    set driver [$block findBTerm "scan_in\[$k\]"]
    set length 0
    set index 0
    foreach tile [concat $tiles [list {}]] {
      foreach flop [lindex $group_bands $index $k] {
        link $driver [$flop findITerm SI]
        set driver [$flop findITerm QN]
        incr length
      }
      if {$tile ne ""} {
        link $driver [$tile findITerm "scan_in\[$k\]"]
        set driver [$tile findITerm "scan_out\[$k\]"]
      }
      incr index
    }
    link $driver [$block findBTerm "scan_out\[$k\]"]
    puts "chain $k: $length top flops and [llength $tiles] tiles"
  }
  set length [stitch [$block findBTerm "scan_in\[$tile_chains\]"] [sort_by 0 [dict get $domains pclk]] \
    [$block findBTerm "scan_out\[$tile_chains\]"]]
  puts "chain $tile_chains: $length flops"
}

# Placement buffered the nets from the RTL's tied or passed-through scan outputs before the
# chains existed. Ties and buffers that now drive nothing go, and each port's net takes the
# port's name, since a net left with that name reads as the port's own in the DEF.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set stale [$block findNet $name]
  if {$stale ne "NULL"} {
    $stale rename scan_unstitched_[incr scan_links]
  }
  $net rename $name
}
