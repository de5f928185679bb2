# The registers of u_xp1 clocked 150 ps late, as if the top's tree left out the partition's insertion delay
# expect: link endpoints fail hold
set late 150
set pins {}
foreach pin $partition_registers {
  if {[string match u_xp1/* [get_full_name $pin]]} {
    lappend pins $pin
  }
}

# Ideal clocks take the latency on the pins. With propagated clocks, the
# first buffers of the partition's tree are slowed instead.
if {!$propagated} {
  set_clock_latency $late $pins
} else {
  set slowed 0
  foreach pin [get_pins -of_objects [get_nets u_xp1/clk]] {
    set cell [$pin instance]
    if {![regexp {^(BUF|INV|CLKBUF|HB)} [get_property $cell ref_name]]} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set_assigned_delay -cell -from $pin -to $output $late
      incr slowed
    }
  }
  if {!$slowed} {
    error "no clock buffer on the port net of u_xp1"
  }
}
