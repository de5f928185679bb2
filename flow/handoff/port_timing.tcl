# Worst setup and hold slack at every port of mesh, flat or through its timing view, at one mode and corner

set level $::env(PORT_LEVEL)
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set input_slew $::env(PORT_INPUT_SLEW)

# Both levels read the mode's SDC without its driving cells and with plain
# port delays from the clock's edge at the clk pin. The flat run then sees
# the same port arrival as the view: no driver delay, the data slew below,
# and an ideal edge on the clock ports.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}

if {$level eq "flat"} {
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_CLOCKS) ideal
  set ::env(FLAT_REQUIRE_SPEF) 1
  set ::env(FLAT_REPORT) $::env(PORT_REPORT)
  source scripts/flat_design.tcl
  if {[llength $problems]} {
    finish
  }
} else {
  set report_path $::env(PORT_REPORT)
  source scripts/report_lines.tcl
  sta::set_thread_count 1
  # The view for late paths and its early copy for early ones
  read_liberty -max $::env(PORT_LIB)
  read_liberty -min $::env(PORT_EARLY_LIB)
  read_verilog $::env(PORT_WRAPPER)
  link_design chip

  # Every port of the wrapper must meet a pin of the view with its direction
  set missing 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_pins -quiet u_mesh/$name]
    if {![llength $pin]} {
      lappend problems "the view has no pin $name"
      incr missing
    } elseif {[get_property $pin direction] ne [get_property $port direction]} {
      lappend problems "pin $name is [get_property $pin direction] in the view and [get_property $port direction] in the netlist"
    }
  }
  set view_pins [llength [get_pins u_mesh/*]]
  if {$view_pins != [llength [get_ports *]]} {
    lappend problems "the view has $view_pins pins and the netlist [llength [get_ports *]] ports"
  }
  if {[llength $problems]} {
    finish
  }
  read_sdc flow/mesh/$mode.sdc
}
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell
set_propagated_clock [all_clocks]
set_input_transition $input_slew [all_inputs -no_clocks]

# Port slacks, first with the SDC's derates, then without
# get_property gives slack in the session's unit, ps here
proc slack_ps {object property} {
  set value [get_property $object $property]
  if {$value eq "" || abs($value) > 1e20} {
    return -
  }
  return [format %.2f $value]
}

proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    dict set slacks [get_full_name $port] [list [slack_ps $port slack_max] [slack_ps $port slack_min]]
  }
  return $slacks
}

set derated [port_slacks]
unset_timing_derate
set nominal [port_slacks]

set channel [open $::env(PORT_TABLE) w]
puts $channel "# $level $mode $corner: port, direction, setup and hold slack with derates, setup and hold slack without (ps)"
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $channel [format "%s %s %s %s" $name [get_property $port direction] \
                   [join [dict get $derated $name]] [join [dict get $nominal $name]]]
}
close $channel
say "$level $mode $corner: [llength [get_ports *]] ports written to $::env(PORT_TABLE)"
finish
