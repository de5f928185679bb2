# Flat hold of each agent input at one mode and corner, for the top's hold ECO
#
# Reads the flat design as scripts/flat_timing.tcl does (both netlists, the
# top's SPEF and the partition's on each copy, the mode's SDC with
# propagated clocks) and writes one line per agent input with a hold path:
# the port, its worst path's endpoint and its slack in ps. Each input is
# searched on its own (scripts/port_hold.tcl): an input whose register also
# takes a worse input was missing from the list before. FLAT_PORTS names the
# list. The report (FLAT_REPORT) fails as flat_timing's does when the
# design can't be read whole.

source [file join [file dirname [info script]] flat_design.tcl]

if {[llength $problems]} {
  finish
}

set ports [get_ports -filter "direction == input" agent*]
if {![llength $ports]} {
  give_up "no agent inputs"
}
source [file join [file dirname [info script]] port_hold.tcl]
set worst [port_worst_hold $ports]
if {![dict size $worst]} {
  give_up "no hold paths from agent inputs"
}

set channel [open $::env(FLAT_PORTS) w]
puts $channel "# flat hold at $corner ($kit), mode $mode: agent input, endpoint, slack (ps)"
dict for {port entry} $worst {
  lassign $entry endpoint slack
  puts $channel [format "%s %s %.2f" $port $endpoint $slack]
}
close $channel
say "Flat hold of [dict size $worst] of [llength $ports] agent inputs written to $::env(FLAT_PORTS)"
finish
