kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 25900
