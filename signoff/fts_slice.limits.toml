kind = "block"
kit = "asap7"
cells = 44000

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_picks_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 10320.0
