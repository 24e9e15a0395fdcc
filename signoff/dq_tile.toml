include = "signoff/dq_tile.limits.toml"
design = "designs/dq_tile.json"

[vars]
variant = "eco"

[files]
synth = "build/dq_tile/results/asap7/dq_tile/base/1_2_yosys.v"
odb = "build/dq_tile/results/asap7/dq_tile/$variant/6_final.odb"
gds = "build/dq_tile/results/asap7/dq_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dq_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# port budgets of the tile, derived from the top's in the tile budget notes
[[timing.port]]
name = ["wr_valid"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["wr_wakeup", "wr_ready", "wr_payload"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["enable", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["result_valid", "result_tag"]
modes = ["func"]
input_ns = [0.0, 0.725]

[[timing.port]]
name = ["drain_valid", "drain_uop"]
modes = ["func"]
output_ns = [0.0, 0.66]

[[timing.port]]
name = ["credit_return"]
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["warm"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# the tile's own bench, for the tag history across a reset of a cold tile
[[extra_bench]]
top = "dq_tile_tb"
files = ["tb/dq_tile_tb.sv"]
plusargs = ["+test=reset_history"]

[[coverage.exclude]]
module = "dq_clock_mux"
text = ["select ? clk1 : clk0"]
reason = "the test clock is selected only in scan test, which the scan shift simulation runs and the functional bench does not"
