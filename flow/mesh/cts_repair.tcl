# mesh timing repair after the clock trees

source [file join [file dirname [info script]] setup.tcl]

read_db $build/cts_tree.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set_clock_wire_rc
set setup_margin 5
set hold_margin 5

# Post-tree timing
# The SDC is read again, so that the port budgets count from the registers'
# mean arrival in the built tree.
set ::clock_tree_built 1
read_sdc flow/mesh/flow.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock.tcl]
sample_registers
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/cts_hold_before.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/cts_setup_before.txt

# Long scan joins: repeaters at most 60 um apart along lanes in the
# horizontal channel (flow/mesh/scan_repeaters.tcl). With BUFx12f every
# 100 um the scan_out ports still missed by up to 95 ps at global route,
# with 80 ps a stage, a last stage of 123 um and the partitions' weak
# scan_out driving a BUFx12f; a stage's optimum length is about 60 um.
source [file join [file dirname [info script]] scan_repeaters.tcl]
insert_scan_repeaters 250 60 BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

repair_design -max_wire_length 80
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 60
detailed_placement
check_placement
# No optimize_mirroring here: after the repairs it turned hold buffers in
# the die's last site column differently from run to run, while two runs
# without it give byte-identical databases (runs/clean_run.rst). Placement
# keeps its own optimize_mirroring, which repeats exactly.

# Clock report
estimate_parasitics -placement
clock_report $build/reports/cts_clock.txt

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/cts_hold.txt
report_tns > $build/reports/cts_summary.txt
report_wns >> $build/reports/cts_summary.txt
report_worst_slack -max >> $build/reports/cts_summary.txt
report_worst_slack -min >> $build/reports/cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/cts_summary.txt
report_design_area >> $build/reports/cts_summary.txt
puts [exec cat $build/reports/cts_summary.txt]

write_db $build/cts.odb
