# Crosspoint partition, constraints for its timing views

create_clock -name clk -period 1066.7 [get_ports clk]

source flow/xp/common.sdc

# As flow.sdc, except that scan_en keeps its setup check. The view then
# carries the setup of the scan enable network inside the partition, and
# the top's shift mode times scan_en from its pin to every partition's
# registers. test_mode is static in every mode.
set_false_path -setup -from [get_ports test_mode]
