# mesh clock measurements: partition pins, insertion delay and the top's registers by region

proc centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival of a rising edge at a pin, midway between early and late, in ps
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    error "no propagated clk arrival at $pin at the $corner corner"
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# The partition's insertion delay at one corner: its registers' mean clock
# arrival, measured where the views are written, else the latest clock tree
# path of the view
proc view_insertion {corner} {
  set base $::views/[dict get {slow xp_slow fast xp_fast} $corner]
  set measured $::build/views/[dict get {slow xp_slow fast xp_fast} $corner].arrival
  if {[file exists $measured] && [file mtime $measured] >= [file mtime $base.lib]} {
    set file [open $measured]
    set value [string trim [read $file]]
    close $file
    set ::insertion_source($corner) "registers' mean arrival"
    return $value
  }
  set file [open $base.lib]
  set text [read $file]
  close $file
  set pattern {pin\s*\(\s*"?clk"?\s*\)\s*\{.*?timing_type\s*:\s*max_clock_tree_path\s*;.*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)}
  if {![regexp $pattern $text -> value]} {
    error "the $corner view of xp has no max_clock_tree_path on clk"
  }
  set ::insertion_source($corner) "max_clock_tree_path"
  return $value
}

# Region of an instance: the west or east margin, or the channels nearest
# one partition column
proc region {inst} {
  set x [expr {[lindex [centre [$inst getBBox]] 0]}]
  if {$x < $::west_edge} {
    return west
  } elseif {$x > $::east_edge} {
    return east
  }
  set nearest column0
  foreach column {1 2 3} {
    if {abs($x - $::column_x($column)) < abs($x - $::column_x([string index $nearest end]))} {
      set nearest column$column
    }
  }
  return $nearest
}

# Register clock pins of clk by region, every eighth one. A full pass over
# all of them takes seconds, and the balancing below measures many times.
proc sample_registers {} {
  set ::samples [dict create]
  foreach name $::regions {
    dict set ::samples $name {}
    set seen($name) 0
  }
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set name [region $inst]
    if {[info exists seen($name)] && [incr seen($name)] % 8 == 1} {
      dict lappend ::samples $name $pin
    }
  }
}

# Mean clk arrival of the sampled registers, by region and over all, in ps,
# at one corner or halfway between the two (both)
proc region_means {corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  set all {}
  dict for {name pins} $::samples {
    set times {}
    foreach pin $pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {$corner eq "both" && [dict exists $arrival clk slow] && [dict exists $arrival clk fast]} {
        lappend times [expr {([dict get $arrival clk slow] + [dict get $arrival clk fast]) * 0.5e12}]
      } elseif {[dict exists $arrival clk $corner]} {
        lappend times [expr {[dict get $arrival clk $corner] * 1e12}]
      }
    }
    if {[llength $times]} {
      dict set means $name [mean $times]
      lappend all {*}$times
    }
  }
  dict set means all [mean $all]
  return $means
}

# Clock report: partition pins, the partitions' register arrival and the
# top's own registers at both corners
proc clock_report {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    set arrivals [lmap pin $::partition_pins {arrival $pin $corner}]
    set pins [mean $arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set registers [mean_clock_arrival clk $corner]
    puts $report "$corner corner (ps)"
    foreach pin $::partition_pins time $arrivals {
      puts $report [format "  %-12s %7.1f" $pin $time]
    }
    puts $report [format "  partition pins: mean %.1f, spread %.1f" $pins $spread]
    puts $report [format "  partition insertion delay: %.1f (%s)" $::insertion($corner) $::insertion_source($corner)]
    puts $report [format "  partition register arrival: %.1f" [expr {$pins + $::insertion($corner)}]]
    puts $report [format "  top register mean arrival: %.1f (clk), %.1f (pclk)" $registers [mean_clock_arrival pclk $corner]]
    dict for {name value} [region_means $corner] {
      puts $report [format "    %-7s %.1f" $name $value]
    }
    puts $report [format "  top minus partition registers: %+.1f" [expr {$registers - $pins - $::insertion($corner)}]]
  }
  foreach line $::chains {
    puts $report "delay chain $line"
  }
  close $report
  report_clock_skew -setup >> $path
  report_clock_skew -hold >> $path
  puts [exec cat $path]
}

# Geometry and targets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_edge [expr {[[[$block findInst u_xp0] getBBox] xMin] / double($dbu)}]
set east_edge [expr {[[[$block findInst u_xp3] getBBox] xMax] / double($dbu)}]
set channel_y [expr {([[[$block findInst u_xp0] getBBox] yMax] + [[[$block findInst u_xp4] getBBox] yMin]) / 2.0 / $dbu}]
foreach column {0 1 2 3} {
  lassign [centre [[[$block findInst u_xp$column] findITerm clk] getBBox]] column_x($column)
}
set root_x [expr {($column_x(1) + $column_x(2)) / 2}]
set regions {west column0 column1 column2 column3 east}
set chains {}

set partition_pins {}
foreach node {0 1 2 3 4 5 6 7} {
  lappend partition_pins u_xp$node/clk
}
foreach corner {slow fast} {
  set insertion($corner) [view_insertion $corner]
}
puts [format "Clock: partition insertion delay %.1f ps slow, %.1f ps fast (%s)" \
  $insertion(slow) $insertion(fast) $insertion_source(slow)]

