# mesh global route, repair on its parasitics, and fill

source [file join [file dirname [info script]] setup.tcl]

read_db $build/cts.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# M2 holds the cells' pins and the rails' vias, so it keeps a larger share
# back than the upper layers. global_route stops on any overflow that its
# congestion iterations leave, after writing the congestion report.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25
file mkdir $build/reports
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# Repair on global-route parasitics
# The SDC comes after the parasitics, as in sign-off, so that the port
# budgets count from the register nearest the mean arrival with wires. Read
# before them, it picked another register, and the link inputs' hold read
# 16 ps better here than at sign-off in the third layout.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc flow/mesh/flow.sdc
set_propagated_clock [all_clocks]
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/grt_setup_before.txt
# Nets that cross the die in the horizontal channel (scan joins between the
# margins, scan outputs of the east partitions) get repeaters at most 80 um
# apart, which their global routes on M2 to M4 need.
repair_design -max_wire_length 80
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -setup_margin 0

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_post.rpt
check_placement

# Fill
# Decap and filler cells go in before detailed routing, so that the router
# sees the decaps' M1 and keeps its spacing to them.
# Every threshold flavour gets its own fill, since a row's implant follows its cells.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Reports at both corners
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/grt_hold.txt
report_tns > $build/reports/grt_summary.txt
report_wns >> $build/reports/grt_summary.txt
report_worst_slack -max >> $build/reports/grt_summary.txt
report_worst_slack -min >> $build/reports/grt_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/grt_summary.txt
report_design_area >> $build/reports/grt_summary.txt
puts [exec cat $build/reports/grt_summary.txt]

write_db $build/grt.odb
