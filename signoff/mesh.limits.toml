kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.8

[timing]
max_delay_ns = 1.0667

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

[[timing.port]]
name = "agent*"
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem*"
modes = ["func", "bist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_stream_rate_pct"
min = 99

[[goal]]
figure = "die_area_um2"
max = 245510
