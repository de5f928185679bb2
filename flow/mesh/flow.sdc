# mesh constraints for synthesis and layout (ps, fF)

create_clock -name clk -period 1066.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join [file dirname [info script]] common.sdc]

# test_mode stays free here, so that repair sees the shift paths between
# scan flops beside the functional ones. It is static, so paths from it are
# dropped and its fan-out is only repaired for slew and load.
set_false_path -from [get_ports test_mode]

# scan_en is timed as the tester drives it, 400 ps after the shift edge at
# the clk pin, so that design and hold repair build its network for that.
# shift.sdc counts the same 400 ps from the registers' mean arrival, as the
# locked limits ask of every port. Hold is repaired from 15 ps before the
# tester's edge.
set_input_delay -clock clk -max 400 [get_ports scan_en]
set_input_delay -clock clk -min 385 [get_ports scan_en]

# scan_en switches only at the 10 ns shift rate and is held at 0 in func and
# bist, so its paths to clk registers get the shift period, as shift.sdc
# gives them in sign-off. Paths to the pclk flops of chain 19 keep the clk
# to pclk bound of common.sdc.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk]
