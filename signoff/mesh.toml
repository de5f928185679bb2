include = ["signoff/mesh.limits.toml", "signoff/mesh.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mesh/synth.v"
odb = "build/mesh/final.odb"
gds = "build/mesh/final.gds"

# Bump feed points are in signoff/mesh.power.toml, written by flow/mesh/bumps.tcl.
# The SRAMs sit inside the partitions; each partition counts with its own
# run's power, in which each SRAM is exactly 3 mW (signoff/xp.toml).

# Power is averaged over the workload's saturated window only.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["flow/mesh/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mesh/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/mesh/bist.sdc"]

# Shift mode: the locked budgets cover func and bist only, and the tester
# keeps the same outside delays on the link pins.
[[timing.port]]
name = "agent*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Test pins: chains and BIST results are registered at the top.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mbist_done"
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mbist_fail"
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Resets, mode pins and mbist_en are asynchronous or static and are bounded
# by set_max_delay in the SDC.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib = "build/lib/fakeram7_64x256_nopower.lib"

# The partition, by its abstract and timing views
[[macro]]
name = "xp"
lef = "build/mesh/views/xp.lef"
lib = { slow = "build/mesh/views/xp_slow.lib", typical = "build/mesh/views/xp_typical.lib", fast = "build/mesh/views/xp_fast.lib" }
gds = "build/xp/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into chains 16 to 19 after placement"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "APB4 protection and the byte address bits apb_paddr[1:0] are ignored by the register block (doc/interface.rst, APB registers)"

# Clock and reset crossings of the top (doc/spec.rst, "Reset and test" and
# "Memory BIST"; doc/interface.rst, "APB registers")

# Shift mode holds test_mode at 1, which bypasses both reset synchronisers,
# so the raw resets reach the reset trees directly there.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode at 1 the reset synchronisers are bypassed, so rst_n and presetn drive the reset trees directly and the tester holds them steady while it shifts (doc/spec.rst, Reset tree)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through mesh_reset's 2-flop synchroniser on clk, which drives the top's reset tree (doc/spec.rst, mesh_reset)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage1", "u_reset.u_apb_sync.stage2"]
modes = ["func", "bist"]
reason = "presetn is asserted asynchronously and released through a 2-flop synchroniser on pclk (doc/spec.rst, mesh_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist.u_enable_sync.stage1"]
modes = ["func", "shift"]
reason = "the mbist_en pin is asynchronous; BIST starts on the rising edge of its synchronised copy (doc/spec.rst, memory BIST); in bist mode it is held by case analysis"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.adaptive", "u_apb.clear_ack", "u_apb.clear_req", "u_apb.g_result_sync[*].u_sync.in", "u_apb.start_ack", "u_apb.start_req", "u_errors.flags", "u_apb.status_staged", "u_mbist.result"]
modes = ["func", "bist", "shift"]
reason = "pclk and clk are asynchronous: the APB start and clear requests and their acknowledges are 2-flop handshakes, and BIST_STATUS (staged on clk one bit at a time), BIST_RESULT and ERROR are core-side levels read through 2-flop synchronisers (doc/interface.rst, APB registers)"
