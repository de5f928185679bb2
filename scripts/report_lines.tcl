# Report lines, figures and verdict of the report scripts

set report_lines {}
set figures {}
set problems {}

proc say {{line ""}} {
  lappend ::report_lines $line
  puts $line
}

# Writes the report to report_path, ending in FIGURE lines, FAIL lines and the verdict, and exits
proc finish {} {
  set path $::report_path
  file mkdir [file dirname $path]
  set channel [open $path w]
  foreach line $::report_lines {
    puts $channel $line
  }
  set tail {}
  foreach {name value} $::figures {
    lappend tail "FIGURE $name $value"
  }
  foreach problem $::problems {
    lappend tail "FAIL $problem"
  }
  lappend tail [expr {[llength $::problems] ? "FAIL" : "PASS"}]
  foreach line $tail {
    puts $channel $line
    puts $line
  }
  close $channel
  exit [expr {[llength $::problems] ? 1 : 0}]
}

# A run that can't go on fails with what it has
proc give_up {problem} {
  lappend ::problems $problem
  finish
}
