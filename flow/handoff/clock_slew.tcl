# The clock at the partitions' clock pins in the routed top, at one corner
#
# The partition's timing view is written with its clock port at the slew
# that the top's clock tree gives it, and with the clock pin's load made
# effective for the top's buffer that drives it (flow/handoff/liberty.tcl and
# boundary.py). This session reads the top with the partition views that its
# flow closed against (build/mesh/views), in func mode with the drivers and
# loads of the SDC kept out as in the views, and writes:
#   slew S            mean rising slew at the eight xp clock pins (ps)
#   reference CELL    the library cell that drives most of those pins
#   reference_slew R  mean rising slew at the input of those drivers (ps)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
sta::set_thread_count 1

source scripts/asap7_corner.tcl
read_liberty $::env(VIEW_XP_LIB)
read_verilog $::env(VIEW_MESH_NETLIST)
link_design mesh
read_spef $::env(VIEW_MESH_SPEF)

set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command ${command}_sdc
  proc $command {args} {}
}
read_sdc flow/mesh/func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_sdc $command
}
set_propagated_clock [all_clocks]
unset_timing_derate
sta::worst_slack_cmd max

set pins [get_pins u_xp*/clk]
if {[llength $pins] != 8} {
  error "expected 8 partition clock pins, found [llength $pins]"
}
set slews {}
set cells {}
set driver_slews {}
foreach pin $pins {
  lappend slews [get_property $pin slew_max_rise]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "[get_full_name $pin]: [llength $drivers] drivers on its net"
  }
  set driver [lindex $drivers 0]
  dict incr cells [get_property [get_cells -of_objects $driver] ref_name]
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "[get_full_name $driver]: the driver has [llength $inputs] inputs"
  }
  lappend driver_slews [get_property [lindex $inputs 0] slew_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set reference ""
set most 0
dict for {cell count} $cells {
  if {$count > $most} {
    set reference $cell
    set most $count
  }
}
set channel [open $::env(VIEW_CLOCK_FILE) w]
puts $channel [format "slew %.2f" [mean $slews]]
puts $channel "reference $reference"
puts $channel [format "reference_slew %.2f" [mean $driver_slews]]
close $channel
puts "Partition clock pins at $corner: slew [format %.2f [mean $slews]] ps (from [format %.2f [tcl::mathfunc::min {*}$slews]] to [format %.2f [tcl::mathfunc::max {*}$slews]]), driven by $cells"
