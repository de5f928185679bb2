# The VC register of a crosspoint's data output loses its reset
# file: rtl/xp/xp_output_port.sv
# expect: XSIM FAIL: unknown control outputs
/line_vc <= 1'b0;/d
