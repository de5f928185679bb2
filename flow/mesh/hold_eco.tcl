# mesh hold ECO on the routed top: a delay buffer on the agent inputs with
# the least hold at FF
#
# The top's flow and sign-off time each partition through its timing view.
# Flat timing across the hierarchy (make flat-timing: both netlists, each
# copy's SPEF) reads the agent inputs into the partitions' port registers 7
# to 11 ps worse at FF than the view does at the partition pin: after the
# trunk ECO, agent1_rx_dat_flit[112] held +1.5 ps at the pin here and -5.8
# ps flat, agent1_rx_dat_flit[118] +7.2 and -3.4 (runs/mesh_route.rst). The
# top's hold repair worked to a 10 ps margin on global-route estimates,
# which the routed parasitics took down to +1.5 ps.
#
# This stage reads the routed top's own extraction at both corners and puts
# one BUFx2 (RVT, about 12 ps at FF) between the driver and the partition
# pin of every agent input whose hold at FF is under 14 ps at the pin, so
# that the worst flat reading comes to about +3 ps. An input whose setup at
# SS is under 60 ps is refused, since the buffer costs about 30 ps there.
# Only the new buffers move; fill is taken out for them and put back. The
# global route follows the edits incrementally, and the detailed router then
# routes the top again from the guides, as the route stage does. The grid
# trim runs again on its markers (make's route_hold_trim.odb), and the flat
# timing and the sign-off judge the result.

source [file join [file dirname [info script]] setup.tcl]

read_db $build/route_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set_routing_layers -signal M2-M7 -clock M4-M7

set hold_threshold 14.0
set setup_floor 60.0
set buffer_cell BUFx2_ASAP7_75t_R

# Parasitics of the routed top, one extraction read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/reports
write_spef $build/hold_eco.spef
read_spef -corner slow $build/hold_eco.spef
read_spef -corner fast $build/hold_eco.spef

# The flow's SDC leaves test_mode and scan_en free, so that the paths of
# every sign-off mode are timed at once.
set ::clock_tree_built 1
read_sdc flow/mesh/flow.sdc
set_propagated_clock [all_clocks]
puts "Before the ECO:"
report_worst_slack -min
report_worst_slack -max

# Agent inputs under the threshold, with their partition pin
set ports [get_ports -filter "direction == input" agent*]
set ends [find_timing_paths -from $ports -path_delay min -corner fast \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_threshold]
set chosen {}
foreach path_end $ends {
  set port [get_full_name [get_property $path_end startpoint]]
  set pin [get_full_name [get_property $path_end endpoint]]
  set hold [get_property $path_end slack]
  if {![regexp {^u_xp[0-7]/} $pin]} {
    puts "Skipped: $port ends at $pin, not at a partition pin"
    continue
  }
  dict set chosen $pin [list $port $hold]
}
if {![dict size $chosen]} {
  error "hold_eco: no agent input under $hold_threshold ps at FF"
}

# Fill comes out first, and the global router then follows every edit.
remove_fillers
global_route -start_incremental

set list_file [open $build/reports/hold_eco.txt w]
puts $list_file "# agent inputs given a $buffer_cell: port, partition pin, hold at FF and setup at SS before (ps)"
set refused 0
set index 0
set touched {}
dict for {pin entry} $chosen {
  lassign $entry port hold
  set setup_paths [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow -group_path_count 1]
  set setup [get_property [lindex $setup_paths 0] slack]
  puts $list_file [format "%-28s %-28s %6.2f %7.2f" $port $pin $hold $setup]
  if {$setup < $setup_floor} {
    puts "Refused: $port has $setup ps of setup at SS"
    incr refused
    continue
  }
  # Placed at the net's driver, which legalisation moves to the nearest free site
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "hold_eco: no pin $pin"
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "hold_eco: net [$net getName] has no driving cell"
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  lappend touched [$net getName]
  incr index
}
close $list_file
if {$refused} {
  error "hold_eco: $refused inputs refused for their setup (list in $build/reports/hold_eco.txt)"
}
puts "Hold ECO: $index agent inputs buffered"

# Legalisation of the new buffers alone: every other cell is locked, and
# the fill goes back after.
set unlocked {}
foreach inst [$block getInsts] {
  if {[string match hold_eco_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -congestion_report_file $build/reports/hold_eco_congestion.rpt

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# A fresh session of the detailed router on a routed database counted
# 210,000 markers a tenth into its first pass on this top, with every net's
# guides and with only the split and new nets' guides alike, so the
# incremental route is not used. Every signal wire goes, the global route's
# guides stay (the incremental global route has given the split and new
# nets theirs), and the detailed router routes the whole top again with the
# route stage's settings.
set missing 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr missing
  }
}
if {$missing} {
  error "hold_eco: $missing nets with pins have no global route"
}
write_db $build/hold_eco_placed.odb

detailed_route \
  -droute_end_iter 8 \
  -output_drc $build/reports/hold_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set violations 0
if {[file exists $build/reports/hold_eco_drc.rpt]} {
  set report [open $build/reports/hold_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "Router violations after the hold ECO: $violations"

write_db $build/route_hold.odb
