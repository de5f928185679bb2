# Crosspoint partition clock tree and post-tree repair

set build_dir [expr {[info exists ::env(XP_BUILD_DIR)] ? $::env(XP_BUILD_DIR) : "build/xp"}]

read_db $build_dir/3_place.odb
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/xp/settings.tcl
read_sdc flow/xp/flow.sdc

set block [ord::get_db_block]

# Parasitics
# Clock wires are estimated on M5, the layer the tree mostly routes on,
# instead of the platform's average of 51 ohm/um.
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The builder would put the four SRAMs on a macro tree of their own and
# clock them far from the registers. They are taken off here and hung on
# the register tree afterwards, about 60 ps ahead of the register leaves.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}
puts "CTS: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Tree
# About 240 clock gates each drive a few flops. Levels are balanced across
# them, because the gated branches otherwise come out one or two buffers
# later than the free ones, which costs setup and fills the chains with
# hold buffers.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

# Leaf nets that span the partition are split (flow/xp/clock_split.tcl)
source flow/xp/clock_split.tcl
set split_nets [clock_split_leaves $block $clock_leaf_max_span $clock_leaf_group_span]
puts "CTS: [llength $split_nets] clock leaf nets split"

set_placement_padding -global -left 0 -right 0
detailed_placement

# Chains in clock order
set removed [scan_reorder $block $build_dir/scan_chains.txt $build_dir/scan_chains_cts.txt]
puts "Scan: chains reordered by clock net, $removed dangling buffers removed"

set ::clock_tree_built 1
read_sdc flow/xp/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register leaf arrival
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
set register_mean [expr {$sum / $count}]
puts [format "CTS: %d register clock pins, mean arrival %.1f ps at SS" $count $register_mean]

# SRAM clock taps
# Each SRAM gets its own buffer beside its clock pin. The tree nets nearest
# the target by estimate are tried in turn, and the one whose measured
# arrival at the SRAM comes closest to the target is kept.
set target [expr {$register_mean - $sram_clock_lead}]
set tap_master [[ord::get_db] findMaster $sram_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $sram_clock_pins {
  set inst [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Candidates from the free tree of clk, not the gated branches
  set candidates {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_[0-9a-z_]*_clk(_regs)?$} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lassign [$driver_inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $sram_clock_reach} continue
    # About 0.8 ps a micron of clock wire at SS
    set estimate [expr {abs($arrival + $sram_clock_tap_delay + 0.8 * $distance - $target)}]
    lappend candidates [list $estimate $net]
  }
  if {[llength $candidates] == 0} {
    error "no clock tree net within reach of [$inst getName]"
  }

  set buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
  set tap_net [odb::dbNet_create $block sram_clock_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $pin connect $tap_net
  $buffer setLocation [expr {$pin_x - [$tap_master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED

  set best ""
  set best_error 1e30
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_clock_tries - 1}]] {
    set net [lindex $candidate 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  puts "CTS: [$inst getName] clock from [$best getName]"
  incr index
}
detailed_placement
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb

# Clock arrival after the taps
foreach pin $sram_clock_pins {
  set inst [$pin getInst]
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts [format "CTS: %s clock at %.1f ps, %.1f ps ahead of the register mean" \
    [$inst getName] $arrival [expr {$register_mean - $arrival}]]
}

# Timing repair
# The SDC is read again, so that the port budgets count from the mean
# register arrival of the built tree.
read_sdc flow/xp/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
# Hold buffers crowd the SRAMs' data pins. With the default reach the
# legaliser found no site for one of them (DPL-0036), so it may look further:
# 1,500 sites and 300 rows.
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# Reports at both corners
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_skew > $build_dir/reports/4_cts_skew.txt
# Worst clock slew at register clock pins, at the flow's slow corner and by
# the placement estimate: sign-off's limit is 60 ps at TT.
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "CTS: worst register clock pin slews (ps, SS, placement estimate)"
foreach entry [lrange $slews 0 4] {
  puts [format "  %6.1f %s" [lindex $entry 0] [lindex $entry 1]]
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/reports/4_cts_hold.txt

write_db $build_dir/4_cts.odb
