include = "signoff/xp.limits.toml"
design = "designs/xp.json"
patience = 2

[files]
synth = "build/xp/synth.v"
odb = "build/xp/final.odb"
gds = "build/xp/final.gds"

# The SRAM is read from a run-time copy of the kit's Liberty without its
# power tables (make sram-lib), and counts exactly 3 mW under [power].
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib = { slow = "build/lib/fakeram7_64x256_nopower.lib", typical = "build/lib/fakeram7_64x256_nopower.lib", fast = "build/lib/fakeram7_64x256_nopower.lib" }

[power]
macro_mw.fakeram7_64x256 = 3.0
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["flow/xp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xp/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/xp/bist.sdc"]

# Partition ports: flop to flop with a neighbour, the agent or the top, with
# 640 ps outside and about 395 ps inside.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement; scan_out is tied low in the RTL"
