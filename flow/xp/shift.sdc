# Crosspoint partition, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# The tester holds test mode high for the whole shift, which opens every
# clock gate.
set_case_analysis 1 [get_ports test_mode]

source flow/xp/common.sdc

# Scan enable
# scan_en switches between shift and capture with the clock running at 10 ns,
# so it is timed here as an input. The top's pin sees it 400 ps after a shift
# clock edge (flow/mesh/shift.sdc), and we give the first half of the cycle to
# that and the top's route across the die, so this pin has 5 ns outside and
# the partition's own tree the rest. The minimum stays at 0 from common.sdc,
# so hold counts from the clock edge.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
