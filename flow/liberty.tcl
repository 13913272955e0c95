# kit Liberty files by group, named by date stamp
# At FF the RVT SIMPLE file of 211120 is a link to one of 250407; the list names it once.
set liberty_stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc kit_liberty {platform corner} {
  global liberty_stamps
  set files {}
  foreach vt {RVT LVT SLVT} {
    dict for {group stamp} $liberty_stamps {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib
      if {$group ne "SEQ"} {
        append file .gz
      }
      if {![file exists $file]} {
        error "no Liberty file $file"
      }
      lappend files $file
    }
  }
  return $files
}

# run as a script, it lists one corner's files for make
if {[info exists argv0] && [file tail $argv0] eq "liberty.tcl"} {
  puts [kit_liberty [lindex $argv 0] [lindex $argv 1]]
}
