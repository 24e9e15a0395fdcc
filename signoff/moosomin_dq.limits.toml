kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25

# clocks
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

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# rename
[[timing.port]]
name = ["rename_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# control
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

# clusters
[[timing.port]]
name = ["c*_result_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["c*_drain_*"]
modes = ["func"]
output_ns = [0.0, 0.56]

# scan ports in functional mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# bench
[[goal]]
figure = "bench_min_accept_rate"
min = 4.0

[[goal]]
figure = "bench_min_drain_rate_per_tile"
min = 2.0

[[goal]]
figure = "bench_max_ready_latency_cycles"
max = 8.0

# outline at RTL freeze, 295.056 x 147.150 um with channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 43418.0
