# Crosspoint partition in shift mode with scan_en held, a planted case for
# make scan-en-timing, which must then fail

create_clock -name clk -period 10000 [get_ports clk]

# Planted: scan_en held by case analysis beside test_mode, so that no path
# leaves the pin
set_case_analysis 1 [get_ports {test_mode scan_en}]

source flow/xp/common.sdc
