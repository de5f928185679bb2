# Clock arrival figures at pins, in ps

# Late arrival of the rising clock edge, source latency and tree included
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# min, mean and max of the arrivals at a list of pins
proc arrivals {pins} {
  if {![llength $pins]} {
    return {}
  }
  set low ""
  set high ""
  set sum 0.0
  foreach pin $pins {
    set value [arrival $pin]
    set sum [expr {$sum + $value}]
    set low [expr {$low eq "" ? $value : min($low, $value)}]
    set high [expr {$high eq "" ? $value : max($high, $value)}]
  }
  return [list $low [expr {$sum / [llength $pins]}] $high]
}

proc say_arrivals {label pins} {
  lassign [arrivals $pins] low mean high
  say [format "  %-34s %6d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
         $label [llength $pins] $low $mean $high [expr {$high - $low}]]
  return [list $low $mean $high]
}

proc sram_clock_pins {} {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_64x256" *]
  if {![llength $cells]} {
    return {}
  }
  return [get_pins -of_objects $cells -filter "name == clk"]
}
