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
  set sdc flow/xp/views.sdc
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

# The partition's clock port switches at the slew that the top's clock tree
# gives the partitions' clock pins (flow/handoff/clock_slew.tcl): 39 ps at SS
# on the last layout, which makes the partition's first clock buffer 7 to 10
# ps slower than an ideal edge would. The top's own clock ports switch
# ideally.
if {$level eq "xp"} {
  set clock_context {}
  set channel [open $::env(VIEW_CLOCK_FILE)]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 2} {
      error "$::env(VIEW_CLOCK_FILE): unreadable line '$line'"
    }
    dict set clock_context {*}$line
  }
  close $channel
  foreach key {slew reference reference_slew} {
    if {![dict exists $clock_context $key]} {
      error "$::env(VIEW_CLOCK_FILE): no $key"
    }
  }
  foreach key {slew reference_slew} {
    if {![string is double -strict [dict get $clock_context $key]] || [dict get $clock_context $key] <= 0} {
      error "$::env(VIEW_CLOCK_FILE): $key is not a positive number"
    }
  }
  set_input_transition [dict get $clock_context slew] [get_ports clk]
  puts "Clock port: [dict get $clock_context slew] ps, driven in the top by [dict get $clock_context reference]"
}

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

# Boundary nets of the partition
# write_timing_model models an output as its driver's gate at the net's
# whole capacitance (the pin's capacitance is the partition's side of the
# net), with the delay to the pin but the driver's own slew, and an input as
# a lumped capacitance. On outputs the slew degradation over the
# partition's wire is lost (4.5 ps at SS on a flit output), and on inputs the
# shielding of that wire: the top's driver sees the whole capacitance at
# once (the top's BUFx2 on an agent input takes 53.6 ps into the lumped pin
# at SS and 48.7 ps in flat timing). For each output, the wire delay and
# slew change from driver to pin are written here; for each input, the delay
# of a reference driver into the routed net: the top's input buffer at the
# slew that the top's ports get for data inputs, and the top's clock buffer
# at the slew at its input for the clock. flow/handoff/boundary.py puts the
# slew change and an effective input capacitance into the view.
if {$level eq "xp"} {
  set boundary [file rootname $output]_boundary.txt
  set reference BUFx2_ASAP7_75t_R
  set reference_slew $::env(VIEW_REFERENCE_SLEW)
  set_input_transition $reference_slew [all_inputs -no_clocks]
  sta::worst_slack_cmd max

  # Worst late arrival at a pin by transition (ps), or nothing
  proc late_arrivals {name} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set arrivals {}
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arrivals $rf] || $time > [dict get $arrivals $rf]} {
          dict set arrivals $rf $time
        }
      }
      $paths finish
    }
    return $arrivals
  }

  set channel [open $boundary w]
  puts $channel "# $name: output PORT DRIVER_PIN rise|fall WIRE_DELAY SLEW_CHANGE (ps)"
  puts $channel "# $name: input PORT REFERENCE_CELL rise|fall DRIVE_DELAY REFERENCE_INPUT_SLEW (ps)"
  set outputs 0
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    set net [get_nets -quiet $port_name]
    if {![llength $net]} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver [get_full_name [lindex $drivers 0]]
    set at_port [late_arrivals $port_name]
    set at_driver [late_arrivals $driver]
    foreach rf {rise fall} {
      if {![dict exists $at_port $rf] || ![dict exists $at_driver $rf]} continue
      set slew_change [expr {[get_property $port slew_max_$rf] - [get_property [lindex $drivers 0] slew_max_$rf]}]
      puts $channel [format "output %s %s %s %.3f %.3f" $port_name $driver $rf \
                       [expr {[dict get $at_port $rf] - [dict get $at_driver $rf]}] $slew_change]
    }
    incr outputs
  }

  # Inputs: arrival at the net's loads with the reference driver less
  # arrival without it. The timer puts a driving cell's delay on the port's
  # net, so the port itself keeps its input delay, and counts the delay less
  # the cell's delay at no load.
  proc load_arrivals {port_name} {
    set arrivals {}
    set net [get_nets -quiet $port_name]
    if {![llength $net]} {
      return {}
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      dict for {rf time} [late_arrivals [get_full_name $load]] {
        if {![dict exists $arrivals $rf] || $time > [dict get $arrivals $rf]} {
          dict set arrivals $rf $time
        }
      }
    }
    return $arrivals
  }
  set data_inputs [all_inputs -no_clocks]
  set measured [concat [lmap port $data_inputs {get_full_name $port}] clk]
  set plain {}
  foreach port_name $measured {
    dict set plain $port_name [load_arrivals $port_name]
  }
  set_driving_cell -lib_cell $reference -pin Y -input_transition_rise $reference_slew \
    -input_transition_fall $reference_slew $data_inputs
  set clock_reference [dict get $clock_context reference]
  set clock_reference_slew [dict get $clock_context reference_slew]
  set_driving_cell -lib_cell $clock_reference -pin Y -input_transition_rise $clock_reference_slew \
    -input_transition_fall $clock_reference_slew [get_ports clk]
  sta::worst_slack_cmd max
  set inputs 0
  foreach port_name $measured {
    set driven [load_arrivals $port_name]
    set cell [expr {$port_name eq "clk" ? $clock_reference : $reference}]
    set slew [expr {$port_name eq "clk" ? $clock_reference_slew : $reference_slew}]
    set written 0
    foreach rf {rise fall} {
      if {![dict exists $driven $rf] || ![dict exists [dict get $plain $port_name] $rf]} continue
      puts $channel [format "input %s %s %s %.3f %g" $port_name $cell $rf \
                       [expr {[dict get $driven $rf] - [dict get [dict get $plain $port_name] $rf]}] $slew]
      set written 1
    }
    incr inputs $written
  }
  close $channel
  puts "Boundary: $outputs outputs and $inputs inputs written to $boundary"
}
