# mesh scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# The tester holds test mode on for the whole of shift
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Scan enable
# scan_en switches between shift and capture at the 10 ns shift rate, so it
# is timed from the pin, 400 ps after a rising shift edge as scan_in is, and
# counted like every port budget from the registers' mean clk arrival. The
# minimum stays at 0 from common.sdc. The chain 19 flops on pclk are reached
# through the clk to pclk bound of common.sdc. Against the mean arrival,
# about 0.6 ns at SS, that bound leaves the network nothing, while from the
# shift edge at the clk pin, where the tester moves scan_en, it leaves
# 666.7 ps. The flow times scan_en from the pin (flow.sdc), and the sign-off
# item stays open until the locked limits can time it so (signoff/pending).
# Note that the partition's views, written with flow/xp/flow.sdc, carry only
# a hold arc from scan_en, so setup is timed here to the top's own scan flops
# and not into the partitions, whose shift mode assumes 5 ns at their pin.
set_input_delay {*}$core -max 400 [get_ports scan_en]
