# Crosspoint partition timing ECO on the routed database

set build_dir [expr {[info exists ::env(XP_BUILD_DIR)] ? $::env(XP_BUILD_DIR) : "build/xp"}]

read_db $build_dir/5_3_fill.odb
source flow/common/platform.tcl
source flow/xp/settings.tcl
# Sign-off read input port paths up to 17 ps worse than this stage's own
# extraction in the partition's fourth run (w_rx_req_flit[3]: -19.6 ps
# against -2.7 ps), so setup paths within 30 ps go to SLVT, in place of the
# settings' 12 ps.
set eco_setup_margin 30

set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics of the routed wires, extracted by the fill stage. Extraction
# in this session would drop the router's patches from the database.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_fill.spef
}
report_parasitic_annotation

# The SDC comes after the parasitics, as in sign-off, so that the port
# budgets count from the register nearest the extracted mean arrival.
set ::clock_tree_built 1
read_sdc flow/xp/flow.sdc
set_propagated_clock [all_clocks]
puts "ECO: before"
report_worst_slack -max
report_worst_slack -min

# Cells are only swapped between threshold flavours, which share one
# footprint and pin shapes, so no wire moves. Rerouting nets on this
# database did not converge (runs/xp_route.rst).
proc swap_flavour {inst flavour} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem old]} {
    return 0
  }
  if {$old eq $flavour} {
    return 0
  }
  set new [[ord::get_db] findMaster $stem$flavour]
  if {$new eq "NULL"} {
    return 0
  }
  $inst swapMaster $new
  puts "ECO: [$inst getName] [$master getName] -> [$new getName]"
  return 1
}

proc path_insts {path} {
  set insts {}
  foreach pin [get_property $path points] {
    set pin [get_property $pin pin]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Slew: the driver of each net with a pin over its limit goes to SLVT,
# the fastest flavour
set swapped 0
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "ECO: no pin $name from the slew report"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL" && [lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
}
foreach inst $drivers {
  incr swapped [swap_flavour $inst SL]
}
puts "ECO: [llength $drivers] drivers of nets over the slew limit"

# Setup: the cells of each failing path go to SLVT
for {set round 0} {$round < 3} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
    -group_path_count 50 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  foreach path $paths {
    foreach inst [path_insts $path] {
      incr swapped [swap_flavour $inst SL]
    }
  }
}

# Hold: the cells of each path under the limit go to RVT, the slowest
# flavour, the launching flop first, until the path reaches the limit. A
# cell stays SLVT or LVT where a setup path through it would drop below
# the setup margin.
proc hold_slack {endpoint} {
  set paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}
proc mend_hold {limit} {
  global eco_setup_margin
  set swaps 0
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $limit -group_path_count 50 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    # A later search frees these paths, so their pins and cells are read first.
    set work {}
    foreach path $paths {
      lappend work [list [get_property $path endpoint] [path_insts $path]]
    }
    foreach item $work {
      lassign $item endpoint insts
      foreach inst $insts {
        if {[hold_slack $endpoint] >= $limit} break
        if {[string match *_R [[$inst getMaster] getName]]} continue
        set old [[$inst getMaster] getName]
        set hold_before [sta::worst_slack_cmd min]
        if {![swap_flavour $inst R]} continue
        incr swaps
        set through [find_timing_paths -path_delay max -through [get_pins [$inst getName]/*] -group_path_count 1]
        set setup_through [expr {[llength $through] ? [get_property [lindex $through 0] slack] : 1e30}]
        set hold_after [sta::worst_slack_cmd min]
        if {$setup_through < $eco_setup_margin} {
          $inst swapMaster [[ord::get_db] findMaster $old]
          puts "ECO: [$inst getName] back to $old, setup through it would drop below the margin"
          incr swaps -1
        } elseif {$hold_after < $hold_before && $hold_after < $limit * 1e-12} {
          # An RVT flop also needs more hold time where it captures.
          $inst swapMaster [[ord::get_db] findMaster $old]
          puts "ECO: [$inst getName] back to $old, hold elsewhere would drop to [format %.2f [expr {$hold_after * 1e12}]] ps"
          incr swaps -1
        }
      }
    }
  }
  return $swaps
}
incr swapped [mend_hold $eco_hold_margin]

# Setup misses that remain once their paths are SLVT: link inputs into the
# FIFO heads, whose ungated register branch arrives about 50 ps before the
# registers' mean arrival from which the port budgets count (fifth run,
# runs/xp_route.rst). A clock buffer on the capturing register's branch, up
# to four levels above it, goes to RVT, which has the same footprint and
# delays that branch by about 10 ps a level; no wire moves. A swap stays
# only if the setup shortfall below eco_skew_margin shrinks, the worst
# setup slack falls by no more than 0.5 ps, and no hold check fails once
# the hold paths that it broke are mended. Paths that the swaps bring
# within the hold margin are mended again afterwards.
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}
# The port budgets count from the register nearest the mean clock arrival.
# Sign-off picks it at each corner alone, and again on the swapped tree,
# while this session keeps the one that it picked for both corners at the
# start, so the step aims at a setup slack of eco_skew_margin.
set eco_skew_margin 5
proc setup_shortfall {} {
  global eco_skew_margin
  set total 0.0
  foreach path [find_timing_paths -path_delay max -slack_max $eco_skew_margin -group_path_count 200 -endpoint_path_count 1] {
    set total [expr {$total + $eco_skew_margin - [get_property $path slack]}]
  }
  return $total
}
set skew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $eco_skew_margin -group_path_count 50 -endpoint_path_count 1]
  set candidates {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set flop [get_cells -of_objects $endpoint]
    set pin [get_pins -quiet [get_full_name $flop]/CLK]
    for {set level 0} {$level < 4 && $pin ne ""} {incr level} {
      set cell [clock_driver $pin]
      if {$cell eq "" || ![string match clkbuf_* [get_full_name $cell]]} break
      set name [get_full_name $cell]
      if {[lsearch -exact $candidates $name] < 0} {
        lappend candidates $name
      }
      set pin [get_pins -quiet $name/A]
    }
  }
  set kept 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set setup_before [sta::worst_slack_cmd max]
    set shortfall_before [setup_shortfall]
    set hold_before [sta::worst_slack_cmd min]
    set old [[$inst getMaster] getName]
    if {![swap_flavour $inst R]} continue
    set setup_after [sta::worst_slack_cmd max]
    set shortfall_after [setup_shortfall]
    set hold_after [sta::worst_slack_cmd min]
    if {$hold_after < 0} {
      incr swapped [mend_hold 0]
      set setup_after [sta::worst_slack_cmd max]
      set shortfall_after [setup_shortfall]
      set hold_after [sta::worst_slack_cmd min]
    }
    if {$shortfall_after < $shortfall_before - 0.1 && $setup_after >= $setup_before - 0.5e-12 && $hold_after >= 0} {
      incr skew_swaps
      incr swapped
      incr kept
    } else {
      $inst swapMaster [$db findMaster $old]
        puts "ECO: $name back to $old (setup [format %.2f [expr {$setup_after * 1e12}]] ps, shortfall [format %.2f $shortfall_after] ps from [format %.2f $shortfall_before] ps, hold [format %.2f [expr {$hold_after * 1e12}]] ps from [format %.2f [expr {$hold_before * 1e12}]] ps)"
    }
  }
  if {$kept == 0} break
}
puts "ECO: $skew_swaps clock buffers to RVT on the branches of setup misses"
incr swapped [mend_hold $eco_hold_margin]

puts "ECO: $swapped cells swapped"

# Fill next to a swapped cell must match its implant, so fill is placed
# again around the new flavours.
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

puts "ECO: after"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db $build_dir/5_4_eco.odb
