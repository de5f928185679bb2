# mesh constraints for synthesis and layout (ps, fF)

create_clock -name clk -period 1066.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join [file dirname [info script]] common.sdc]

# test_mode and scan_en stay free here, so that repair sees the shift paths
# between scan flops beside the functional ones. Paths from both pins are
# dropped, so that their fan-out is only repaired for slew and load, because
# test_mode is static and scan_en switches only at the 10 ns shift rate, where
# shift.sdc times it.
set_false_path -from [get_ports {test_mode scan_en}]
