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
# The chain 19 flops on pclk are reached through the clk to pclk bound of
# common.sdc, which leaves them 1066.7 ps less the same 400 ps. Note that the
# partition's views, written with flow/xp/flow.sdc, carry only a hold arc from
# scan_en, so setup is timed here to the top's own scan flops and not into
# the partitions, whose shift mode assumes 5 ns at their pin.
set_input_delay {*}$core -max 400 [get_ports scan_en]
