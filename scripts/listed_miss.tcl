# a check that did not pass is open only where signoff/pending lists it under its key, with a reason
lassign $argv key pending what
set reason ""
if {[file readable $pending]} {
  set file [open $pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(\S.*)$} $line -> first rest] && $first eq $key} {
      set reason $rest
    }
  }
  close $file
}
if {$reason eq ""} {
  puts "FAIL: $what, and $pending lists nothing under $key"
  exit 1
}
puts "OPEN: $what, listed under $key in $pending: $reason"
