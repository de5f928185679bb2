# Clock arrivals across the hierarchy: partition registers against the top's own

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

# The top's registers are meant to be clocked at the partitions' register
# arrival. We hold the two means to the trunk's own 10 ps balance.
set mean_limit 10.0

say "Clock clk across the hierarchy at $corner ($kit), flat in sta"
say "top netlist $::env(FLAT_MESH_NETLIST)"
say "partition netlist $::env(FLAT_XP_NETLIST)"
if {$spef_read} {
  say "SPEF $::env(FLAT_MESH_SPEF), and $::env(FLAT_XP_SPEF) on u_xp0 to u_xp7"
} else {
  say "no SPEF read: no wire parasitics, so these are stand-in figures only"
}
if {!$propagated} {
  give_up "clock arrivals need propagated clocks"
}
say ""

set top {}
set inside {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[regexp {^(u_xp[0-7])/} [get_full_name $pin] -> inst]} {
    dict lappend inside $inst $pin
  } else {
    lappend top $pin
  }
}
if {![llength $top] || [dict size $inside] != 8} {
  give_up "expected clk registers in the top and in all eight partitions"
}

lassign [say_arrivals "top registers" $top] top_low top_mean top_high
set all_inside {}
dict for {inst pins} $inside {
  say_arrivals "$inst registers" $pins
  lappend all_inside {*}$pins
}
lassign [say_arrivals "partition registers" $all_inside] low mean high
say ""

foreach pin [sram_clock_pins] {
  regexp {^(u_xp[0-7])/} [get_full_name $pin] -> inst
  lassign [arrivals [dict get $inside $inst]] - own_mean -
  say [format "  %-52s %+7.1f ps from its partition's register mean" [get_full_name $pin] \
         [expr {[arrival $pin] - $own_mean}]]
}
say ""

set difference [expr {$mean - $top_mean}]
say [format "partition register mean - top register mean = %.1f ps" $difference]
say ""
lappend figures flat_${corner}_top_mean_ps [format %.1f $top_mean]
lappend figures flat_${corner}_partition_mean_ps [format %.1f $mean]
lappend figures flat_${corner}_mean_difference_ps [format %.1f $difference]
lappend figures flat_${corner}_skew_ps [format %.1f [expr {max($high, $top_high) - min($low, $top_low)}]]
if {abs($difference) > $mean_limit} {
  lappend problems [format "partition registers are clocked %.1f ps from the top's, over %.0f ps" $difference $mean_limit]
}

finish
