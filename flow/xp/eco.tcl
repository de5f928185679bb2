# Crosspoint partition timing ECO on the routed database

set build_dir [expr {[info exists ::env(XP_BUILD_DIR)] ? $::env(XP_BUILD_DIR) : "build/xp"}]

read_db $build_dir/5_3_fill.odb
source flow/common/platform.tcl
source flow/xp/settings.tcl
set_thread_count $routing_threads
set ::clock_tree_built 1
read_sdc flow/xp/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer

# Parasitics of the routed wires
# The extractor annotates nothing in the timer by itself, so its SPEF is
# read back for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fill.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_fill.spef
}
report_parasitic_annotation
puts "ECO: before"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Nothing to repair
# A detailed route of the whole block takes longer than the rest of the
# stage, so the database passes unchanged when timing is already met.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
if {$setup_slack >= 0 && $hold_slack >= $eco_hold_margin * 1e-12 && $slew_misses == 0} {
  puts "ECO: nothing to repair"
  write_db $build_dir/5_4_eco.odb
  exit
}

# Pin positions of every signal net, to find the nets that the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
detailed_placement

# Wires of the nets whose pins changed or moved are taken out, and the
# router puts them back.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets rerouted"
# Global routing restored from the old guides stopped with GRT-0116 in the
# first ECO run. The detailed router settles what is left, and the routing
# check judges the result.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/5_4_congestion.rpt

# Every net keeps its guides from the first global route, and the detailed
# router reroutes any net that has guides. Only the rerouted nets keep them.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
detailed_route \
  -output_drc $build_dir/reports/5_4_eco_drc.rpt \
  -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# Parasitics after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_4_eco.spef
}
report_parasitic_annotation
puts "ECO: after"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db $build_dir/5_4_eco.odb
