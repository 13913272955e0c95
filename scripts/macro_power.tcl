# every SRAM macro must count with at least 2 mW in sign-off's power, as the grid is sized for
set table [lindex $argv 0]
set least 0.002
set expected 32
if {![file readable $table]} {
  puts "FAIL: no power table $table"
  exit 1
}
set file [open $table]
set header [split [gets $file] "\t"]
set cell_column [lsearch -exact $header cell]
set total_column [lsearch -exact $header total_w]
if {$cell_column < 0 || $total_column < 0} {
  puts "FAIL: $table has no cell or total_w column"
  exit 1
}
set count 0
set low 0
set smallest ""
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields $cell_column] ne "fakeregfile_128x64"} continue
  set power [lindex $fields $total_column]
  if {![string is double -strict $power]} {
    puts "FAIL: unreadable power on line: $line"
    exit 1
  }
  incr count
  if {$smallest eq "" || $power < $smallest} {
    set smallest $power
  }
  if {$power < $least} {
    puts "macro [lindex $fields 0]: [format %.3f [expr {$power * 1000}]] mW"
    incr low
  }
}
close $file
if {$count != $expected} {
  puts "FAIL: $count macros in $table, wanted $expected"
  exit 1
}
if {$low > 0} {
  puts "FAIL: $low of $count macros count with less than 2 mW"
  exit 1
}
puts [format "PASS: %d macros, least %.3f mW" $count [expr {$smallest * 1000}]]
