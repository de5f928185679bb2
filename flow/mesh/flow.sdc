# mesh constraints for synthesis and layout (ps, fF)

create_clock -name clk -period 1066.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join [file dirname [info script]] common.sdc]

# test_mode stays free here, so that repair sees the shift paths between
# scan flops beside the functional ones. It is static, so paths from it are
# dropped and its fan-out is only repaired for slew and load.
set_false_path -from [get_ports test_mode]

# scan_en carries its shift budget, so that design and hold repair build its
# network. The tester changes it 400 ps after a clock edge.
set_input_delay {*}$core -max 400 [get_ports scan_en]

# Each mode counts port budgets from its own register nearest the mean clk
# arrival, and shift mode's read 9 ps earlier at FF than this SDC's after
# the clock trees, so hold repair works from 15 ps before the edge.
set_input_delay {*}$core -min -15 [get_ports scan_en]

# scan_en switches only at the 10 ns shift rate and is held at 0 in func and
# bist, so its paths to the registers of both clocks get the shift period,
# as shift.sdc gives them in sign-off.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
