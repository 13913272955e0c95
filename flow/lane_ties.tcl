# write masks: each tie high serves a group of a macro's mask pins
# Placement gives every tied pin a tie of its own, about 2,000 cells at the macros. The group's
# pin load stays within the least output load limit of the kit's x1 cells.
set block [ord::get_db_block]
set removed 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set named {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match {wmask_in*} $name]} {
      dict set named $name $iterm
    }
  }
  set pins [lmap name [lsort -dictionary [dict keys $named]] { dict get $named $name }]
  for {set first 0} {$first < [llength $pins]} {incr first $tie_share} {
    set keep [[lindex $pins $first] getNet]
    foreach iterm [lrange $pins [expr {$first + 1}] [expr {$first + $tie_share - 1}]] {
      set net [$iterm getNet]
      if {$net eq $keep} continue
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      if {[llength $drivers] != 1 || ![string match TIEHI* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        error "mask pin [$inst getName]/[[$iterm getMTerm] getName] is not tied high"
      }
      $iterm disconnect
      $iterm connect $keep
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}
puts "write-mask ties removed: $removed"
