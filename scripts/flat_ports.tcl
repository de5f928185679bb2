# Flat hold of each agent input at one mode and corner, for the top's hold ECO
#
# Reads the flat design as scripts/flat_timing.tcl does (both netlists, the
# top's SPEF and the partition's on each copy, the mode's SDC with
# propagated clocks) and writes one line per agent input with a hold path:
# the port, the path's endpoint and its slack in ps. FLAT_PORTS names the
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
set path_ends [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 \
                 -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach path_end $path_ends {
  set port [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 1]} {
    dict set worst $port [list [get_full_name [get_property $path_end endpoint]] $slack]
  }
}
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
