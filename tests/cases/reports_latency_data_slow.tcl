# The latency run's data hop figure raised to 7 cycles per crosspoint (tclsh)
# expect: FAIL data hop, first beat in to first beat out (cycles per crosspoint) is 7.00
set input [open $::env(CASE_INPUT)]
set text [read $input]
close $input
if {![regsub -line {^FIGURE latency_data_per_xp .*$} $text {FIGURE latency_data_per_xp 7.00} text]} {
  error "no data hop figure in $::env(CASE_INPUT)"
}
set output [open $::env(CASE_OUTPUT) w]
puts -nonewline $output $text
close $output
