# mesh scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# The tester holds test mode on for the whole of shift
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Scan enable
# scan_en switches between shift and capture at the 10 ns shift rate, so it
# is timed from the pin. The tester changes it 400 ps after a rising shift
# clock edge, as it does scan_in, and the rest of the cycle is the network's.
# The minimum stays at 0 from common.sdc, so hold counts from the clock edge.
# Note that the partition's views, written with flow/xp/flow.sdc, carry only
# a hold arc from scan_en, so setup is timed here to the top's own scan flops
# and not into the partitions, whose shift mode assumes 5 ns at their pin.
set_input_delay {*}$core -max 400 [get_ports scan_en]

# scan_en also reaches chain 19's flops on pclk. The tester moves it at the
# shift rate on both clocks, so those paths get the shift period, less the
# same 400 ps, in place of the core period that bounds the functional clk to
# pclk crossings of common.sdc.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
