# mesh clock trees: partition trunk, top register trees and the pclk tree

source [file join [file dirname [info script]] setup.tcl]

read_db $build/place.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# Clock wires get the RC fitted to the second layout's extraction
# (flow/mesh/setup.tcl).
set_clock_wire_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set apb_net [[$block findBTerm pclk] getNet]

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_segment 90.0
set delay_buffer BUFx4_ASAP7_75t_L
set delay_trims {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# A buffer centred on (x, y) um that drives a new clock net
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] \
    [expr {round($y * $dbu) - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# A row of buffers from (x1, y) to (x2, y), at most trunk_segment apart,
# ending on a buffer at x2. Returns the output nets from west to east.
proc clock_line {name input x1 x2 y} {
  set count [expr {max(1, int(ceil(abs($x2 - $x1) / $::trunk_segment)))}]
  set nets {}
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set net [clock_buffer ${name}_$index $::trunk_buffer $net \
      [expr {$x1 + $index * ($x2 - $x1) / $count}] $y]
    lappend nets $net
  }
  return $nets
}

# One more buffer at the end of a delay chain, between net and its loads
proc delay_add {name chain net loads x y} {
  set index [llength $chain]
  set input [expr {$index ? [[[lindex $chain end] findITerm Y] getNet] : $net}]
  set output [clock_buffer ${name}_$index $::delay_buffer $input \
    [expr {$x + ($index % 4) * 1.5}] [expr {$y + 0.54 * ($index / 4)}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return [concat $chain [list [[ord::get_db_block] findInst ${name}_$index]]]
}

proc delay_drop {chain loads} {
  set inst [lindex $chain end]
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [lrange $chain 0 end-1]
}

# Buffers between a net and some of its loads, added until the script in
# measure, which gives the delay still missing in ps, comes nearest zero.
# One buffer gives the step, the bulk goes in at once, and single buffers
# then settle on the smallest error. With trim, the last buffer is sized to
# take up the remainder.
proc delay_chain {name net loads x y measure {trim 0}} {
  set error [uplevel #0 $measure]
  if {$error <= 0} {
    return [list 0 $error]
  }
  set chain [delay_add $name {} $net $loads $x $y]
  set next [uplevel #0 $measure]
  set step [expr {$error - $next}]
  if {$step <= 0} {
    error "a delay buffer in $name did not delay its loads"
  }
  for {set count [expr {int(floor($next / $step))}]} {$count > 0} {incr count -1} {
    set chain [delay_add $name $chain $net $loads $x $y]
  }
  set error [uplevel #0 $measure]
  while {$error > 0} {
    set chain [delay_add $name $chain $net $loads $x $y]
    set next [uplevel #0 $measure]
    if {abs($next) >= abs($error)} {
      set chain [delay_drop $chain $loads]
      break
    }
    set error $next
  }
  while {$error < 0 && [llength $chain]} {
    set chain [delay_drop $chain $loads]
    set next [uplevel #0 $measure]
    if {abs($next) >= abs($error)} {
      set chain [delay_add $name $chain $net $loads $x $y]
      break
    }
    set error $next
  }
  if {$trim && [llength $chain]} {
    set last [lindex $chain end]
    set best [[$last getMaster] getName]
    foreach master $::delay_trims {
      $last swapMaster [[ord::get_db] findMaster $master]
      set next [uplevel #0 $measure]
      if {abs($next) < abs($error)} {
        set error $next
        set best $master
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best]
  }
  return [list [llength $chain] $error]
}

source [file join [file dirname [info script]] clock.tcl]

# Gated clock nets
# The tree builder takes its nets by name, so the nets behind clock gates get
# plain names first.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  $net rename clk_gated_[llength $gated_nets]
  lappend gated_nets [$net getName]
}
read_sdc flow/mesh/flow.sdc

# Partition clock pins off the tree
# The tree builder would hang the partitions on a macro tree of their own.
# They get the trunk below instead.
foreach node {0 1 2 3 4 5 6 7} {
  [[$block findInst u_xp$node] findITerm clk] disconnect
}

# Common feed
# The partition trunk and the register spine both start in the middle of the
# horizontal channel, halfway along the four columns, so that they share the
# feed from the clk port and the register spine runs the same wire and
# buffers to the west and east margins.
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set feed_start [expr {$port_x + 8.0}]
set feed [clock_buffer clk_feed_0 $trunk_buffer $port_net $feed_start $channel_y]
set centre_net [lindex [clock_line clk_feed $feed $feed_start $root_x $channel_y] end]
puts [format "Clock: feed from the clk port to (%.3f, %.3f) um" $root_x $channel_y]

# Register taps
# The top's own sinks lie in the west and east margins and, fewer, in the
# channels. Each group gets a tap at its centroid and a tree of its own, so
# that no leaf wire crosses a partition. The channel sinks go to the nearest
# partition column.
foreach name $regions {
  set sinks($name) {}
  set xs($name) {}
  set ys($name) {}
}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_feed_0"} continue
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master] && ![string match ICG* $master]} {
    error "clk drives [$inst getName] ($master) ahead of the tree"
  }
  set name [region $inst]
  lappend sinks($name) $iterm
  lassign [centre [$inst getBBox]] x y
  lappend xs($name) $x
  lappend ys($name) $y
}
set regions [lmap name $regions {expr {[llength $sinks($name)] ? $name : [continue]}}]
set spine_y [expr {$channel_y - 1.08}]
set spine_root [clock_buffer clk_spine_root $trunk_buffer $centre_net $root_x $spine_y]
set spine(west) [clock_line clk_spine_west $spine_root $root_x [mean $xs(west)] $spine_y]
set spine(east) [clock_line clk_spine_east $spine_root $root_x [mean $xs(east)] $spine_y]
set tap_nets {}
foreach name $regions {
  set tap_x($name) [mean $xs($name)]
  set tap_y($name) [mean $ys($name)]
  if {$name in {west east}} {
    set feed [lindex $spine($name) end]
  } else {
    # the spine buffer at or just beyond the column, seen from the root
    set side [expr {$tap_x($name) < $root_x ? "west" : "east"}]
    set end_x [mean $xs($side)]
    set count [llength $spine($side)]
    set index [expr {int(ceil(abs($tap_x($name) - $root_x) / (abs($end_x - $root_x) / $count)))}]
    set feed [expr {$index ? [lindex $spine($side) [expr {min($index, $count) - 1}]] : $spine_root}]
  }
  set net [clock_buffer clk_tap_$name $clock_root_buffer $feed $tap_x($name) $tap_y($name)]
  foreach iterm $sinks($name) {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "Clock: %s tap at (%.1f, %.1f) um, %d sinks" $name $tap_x($name) $tap_y($name) [llength $sinks($name)]]
}

# Register trees of clk and pclk
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join [concat $tap_nets [$apb_net getName] $gated_nets] " "] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Stray sinks
# The tree builder fills a cluster with stray sinks: in the second layout a
# BUFx8 in the 3 um east margin drove 21 flops over 160 um of it, and its
# far pins read 99.9 ps of slew at TT (limit 60). A sink more than
# stray_distance from its leaf buffer moves to the nearest leaf buffer of
# the same tree, if that one is at most half as far.
set stray_distance 40.0
proc leaf_tree {name} {
  return [expr {[regexp {^clknet_leaf_[0-9]+_(.*)$} $name -> tree] ? $tree : ""}]
}
set leaves {}
foreach net [$block getNets] {
  set tree [leaf_tree [$net getName]]
  if {$tree eq ""} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net $tree {*}[centre [[$iterm getInst] getBBox]]]
    }
  }
}
set moved 0
foreach leaf $leaves {
  lassign $leaf net tree x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    lassign [centre [$inst getBBox]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $stray_distance} continue
    set best ""
    set best_distance [expr {$distance / 2}]
    foreach other $leaves {
      lassign $other other_net other_tree ox oy
      if {$other_tree ne $tree || $other_net eq $net} continue
      set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
      if {$d < $best_distance} {
        set best $other_net
        set best_distance $d
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "Clock: %s moved from %s (%.1f um) to %s (%.1f um)" \
        [$inst getName] [$net getName] $distance [$best getName] $best_distance]
    }
  }
}
puts "Clock: $moved stray sinks moved to a nearer leaf buffer"
# A leaf buffer that the moves left without a register drives nothing: in
# the third layout clkbuf_leaf_11_clk_tap_west_net was one, and only the
# parasitics checks named it (runs/mesh_route.rst). It goes, with any dummy
# loads that the tree builder hung on its net.
set emptied 0
foreach leaf $leaves {
  set net [lindex $leaf 0]
  set driver ""
  set dummies {}
  set sink_count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      incr sink_count
    }
  }
  if {$sink_count > 0 || $driver eq ""} continue
  puts "Clock: [$driver getName] left without sinks, removed with [llength $dummies] dummy loads"
  foreach inst $dummies {
    odb::dbInst_destroy $inst
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr emptied
}
puts "Clock: $emptied emptied leaf buffers removed"
sample_registers

# Region balance
# The regions' trees differ in depth and wire, so the earlier taps get a
# delay chain ahead of them up to the latest region's mean, taken halfway
# between the corners.
set means [region_means both]
dict unset means all
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach name $regions {
  set tap [[$block findInst clk_tap_$name] findITerm A]
  lassign [delay_chain clk_delay_$name [$tap getNet] [list $tap] $tap_x($name) [expr {$tap_y($name) + 1.08}] \
    "expr {$latest - \[dict get \[region_means both\] $name\]}"] count left
  lappend chains [format "%s tap: %d buffers, %.1f ps left" $name $count $left]
}
dict for {name value} [region_means both] {
  puts [format "Clock: %s registers at %.1f ps (mean of both corners, sampled)" $name $value]
}

# Trunk
# A balanced tree from the centre: two branches at the column pairs, and a
# buffer at each column that drives the partition pins above and below it.
# Every segment longer than trunk_segment has repeaters at the same places on
# both sides, so every pin sees the same wire and buffer chain.
set trunk_y [expr {$channel_y + 1.08}]
set trunk_root [clock_buffer clk_trunk_root $trunk_buffer $centre_net $root_x $trunk_y]
foreach side {west east} columns {{0 1} {2 3}} {
  set branch_x [expr {($column_x([lindex $columns 0]) + $column_x([lindex $columns 1])) / 2}]
  set branch [lindex [clock_line clk_trunk_$side $trunk_root $root_x $branch_x $trunk_y] end]
  foreach column $columns {
    set pins [lindex [clock_line clk_trunk_column_$column $branch $branch_x $column_x($column) $trunk_y] end]
    foreach node [list $column [expr {$column + 4}]] {
      [[$block findInst u_xp$node] findITerm clk] connect $pins
    }
  }
}
puts [format "Clock: trunk at y %.3f um, columns at %.3f %.3f %.3f %.3f um" \
  $trunk_y $column_x(0) $column_x(1) $column_x(2) $column_x(3)]

# Register delay
# The top's registers must see the partition pins' arrival plus the
# partition's insertion delay. A chain after the centre makes up the
# difference, halfway between the corners because the chain and the
# partition's tree scale differently from slow to fast, ahead of the spine if the registers are
# early and ahead of the trunk if they are late.
proc balance_error {corner} {
  set registers [dict get [region_means $corner] all]
  set corners [expr {$corner eq "both" ? {slow fast} : [list $corner]}]
  set pins [mean [lmap pin $::partition_pins {mean [lmap each $corners {arrival $pin $each}]}]]
  set insertion [mean [lmap each $corners {set ::insertion($each)}]]
  return [expr {$pins + $insertion - $registers}]
}
set error [balance_error both]
puts [format "Clock: registers %.1f ps early against the partitions before the delay chain" $error]
set spine_input [[$block findInst clk_spine_root] findITerm A]
set trunk_input [[$block findInst clk_trunk_root] findITerm A]
if {$error >= 0} {
  lassign [delay_chain clk_delay_registers $centre_net [list $spine_input] $root_x [expr {$spine_y - 1.08}] \
    {balance_error both} 1] count left
  lappend chains [format "registers: %d buffers, %.1f ps left" $count $left]
} else {
  lassign [delay_chain clk_delay_trunk $centre_net [list $trunk_input] $root_x [expr {$trunk_y + 1.08}] \
    {expr {-[balance_error both]}} 1] count left
  lappend chains [format "trunk: %d buffers, %.1f ps left" $count [expr {-$left}]]
}
puts "Clock: [join $chains {; }]"

# Trunk wires
# The feed, trunk, register spine, taps and delay chains run long straight
# wires on M4 to M7, and get twice the spacing there. In the second layout
# the west trunk's M4 wires had signal wires beside them and the east
# trunk's did not: 0.18 against 0.09 fF/um extracted on equal lengths, which
# put the west partitions' clock pins 26 ps (FF) to 37 ps (SS) after the
# east ones. With the spacing, every trunk wire sees the same empty tracks.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_(feed|trunk|spine|delay|tap)_} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
    incr trunk_nets
  }
}
assign_ndr -ndr clock_trunk -net [$port_net getName]
puts "Clock: double spacing on M4 to M7 for [expr {$trunk_nets + 1}] trunk nets"

# Legalisation
detailed_placement
check_placement
estimate_parasitics -placement
file mkdir $build/reports
clock_report $build/reports/cts_tree.txt
write_db $build/cts_tree.odb
