# Crosspoint partition, constraints for synthesis and layout

create_clock -name clk -period 1066.7 [get_ports clk]

# Test mode and scan enable stay free, so that timing repair sees the paths
# of every mode at once, the scan shift paths among them.
source flow/xp/common.sdc

# Setup from scan_en and test_mode is dropped, because at the core period it
# would only size the clock gates' test-enable paths: test_mode is static in
# every mode, and scan_en switches at the 10 ns shift rate, where sign-off's
# shift mode times it against its own budget (flow/xp/shift.sdc). Their hold
# is still repaired here.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Fanout bound for the layout's electrical repair. In the fourth run one
# placement buffer (a BUFx10) drove 124 AO21 inputs, and sign-off read
# 341 ps of slew at SS on that net (limit 320), which flavour swaps on the
# routed database could not repair. This is a layout bound, not a sign-off one.
set_max_fanout 32 [current_design]
