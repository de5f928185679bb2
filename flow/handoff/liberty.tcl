# Timing view of mesh (one mode) or xp at one corner, and the top's SDC resolved beside it

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set views $::env(VIEW_DIR)
sta::set_thread_count 1

# One corner per session, because with several loaded every view gets the
# slow corner's clock-to-output.
source scripts/asap7_corner.tcl
if {$level eq "mesh"} {
  set mode $::env(VIEW_MODE)
  read_liberty -max $views/xp/xp_$corner.lib
  read_liberty -min $views/xp/xp_${corner}_early.lib
  read_verilog $views/mesh.v
  link_design mesh
  read_spef $views/mesh.spef
  set sdc flow/mesh/$mode.sdc
  set name mesh_${mode}_$corner
  set output $views/lib/$name.lib
} else {
  read_verilog $views/xp/xp.v
  link_design xp
  read_spef $views/xp/xp.spef
  set sdc flow/xp/flow.sdc
  set name xp_$corner
  set output $views/xp/$name.lib
}
report_parasitic_annotation

# Constraints as the block was closed against them
# The SDC's port drivers and loads are kept aside. A driver's own delay
# would be counted into every setup and hold value of the view (25 ps on
# clk), and a load into every clock-to-output delay, while the chip times
# its own drivers and loads against the view's pins.
set ::clock_tree_built 1
set kept_aside {}
foreach command {set_driving_cell set_load} {
  rename $command ${command}_sdc
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::kept_aside COMMAND [lrange $args 0 end-1] [lmap port [get_ports [lindex $args end]] {get_full_name $port}]
  }]
}
read_sdc $sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_sdc $command
}
set_propagated_clock [all_clocks]

# Resolved SDC of the top, with the drivers and loads put back in writing
if {$level eq "mesh"} {
  file mkdir $views/sdc
  set resolved $views/sdc/$name.sdc
  write_sdc $resolved
  set channel [open $resolved a]
  puts $channel "# Port drivers and loads"
  foreach {command options ports} $kept_aside {
    puts $channel "$command $options \[get_ports {$ports}\]"
  }
  close $channel
}

# One view for each data input slew, which flow/handoff/slew_table.py turns
# into setup and hold tables over that slew. The values are scalar in each
# view, and a partition pin sees 0 to 260 ps of slew at SS in the top. The
# clock ports have no driver and switch ideally.
file mkdir $views/work
foreach slew $::env(VIEW_INPUT_SLEWS) {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name $name -cell_name $level $views/work/${name}_slew$slew.lib
}
puts "View: $name at data input slews $::env(VIEW_INPUT_SLEWS) ps"

# Early clock-to-output
# The view's clock-to-output arcs carry the late arrival only. The spread
# between late and early arrival at each output (27 ps at SS on the memory
# links, from the coupling capacitance that the timer reads differently for
# early and late paths) is written beside the view, and
# flow/handoff/early.py takes it off a copy that is read for hold.
# The derates that the SDC brought back are left out, as in the view.
set spread [file rootname $output]_spread.txt
file mkdir [file dirname $spread]
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set channel [open $spread w]
puts $channel "# $name: output, clock, rise or fall, late minus early arrival (ps)"
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $port_name] vertices] 0]
  set arrivals {}
  foreach min_max {min max} {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [$path arrival]]
        set key [list $clock $rf $min_max]
        if {![dict exists $arrivals $key]} {
          dict set arrivals $key $time
        } else {
          dict set arrivals $key [expr {$min_max eq "max" ? max($time, [dict get $arrivals $key]) : min($time, [dict get $arrivals $key])}]
        }
      }
      $paths finish
    }
  }
  dict for {key late} $arrivals {
    lassign $key clock rf min_max
    if {$min_max ne "max" || ![dict exists $arrivals [list $clock $rf min]]} continue
    puts $channel [format "%s %s %s %.3f" $port_name $clock $rf [expr {$late - [dict get $arrivals [list $clock $rf min]]}]]
  }
}
close $channel
