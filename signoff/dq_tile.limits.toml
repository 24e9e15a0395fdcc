kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# outline at RTL freeze, 67.392 x 58.590 um for 62% utilization
[[goal]]
figure = "die_area_um2"
max = 3949.0
