# the router's own markers on a level: none, or no more than signoff/pending lists under the key
lassign $argv report key pending
if {![file readable $report]} {
  puts "FAIL: no router report $report"
  exit 1
}
set file [open $report]
set count [regexp -all -line {^violation type:} [read $file]]
close $file
if {$count == 0} {
  puts "PASS: no router markers in $report"
  exit 0
}

# a listed miss gives its count of markers as the first number of its reason
set listed ""
if {[file readable $pending]} {
  set file [open $pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)} $line -> first] && $first eq $key} {
      regexp {([0-9][0-9,]*) router markers} $line -> listed
      set listed [string map {, ""} $listed]
    }
  }
  close $file
}
if {$listed eq ""} {
  puts "FAIL: $count router markers in $report, and $pending lists none under $key"
  exit 1
}
if {$count > $listed} {
  puts "FAIL: $count router markers in $report, more than the $listed that $pending lists under $key"
  exit 1
}
puts "OPEN: $count router markers in $report, listed under $key in $pending"
