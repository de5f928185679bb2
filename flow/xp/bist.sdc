# Crosspoint partition, memory BIST mode

create_clock -name clk -period 1066.7 [get_ports clk]

# Memory BIST runs with test mode and scan enable low, as the top holds
# them in this mode. Scan enable only switches at the 100 MHz shift rate.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source flow/xp/common.sdc
