include = ["signoff/moosomin_dq.limits.toml", "flow/moosomin_dq/bumps.toml"]
design = "design.json"
patience = 4

[vars]
variant = "eco"
tile = "eco"

[files]
synth = "build/moosomin_dq/results/asap7/moosomin_dq/base/1_2_yosys.v"
odb = "build/moosomin_dq/results/asap7/moosomin_dq/$variant/6_final.odb"
gds = "build/moosomin_dq/results/asap7/moosomin_dq/$variant/6_final.gds"

[[macro]]
name = "dq_tile"
lef = "build/dq_tile/results/asap7/dq_tile/$tile/dq_tile.lef"
gds = "build/dq_tile/results/asap7/dq_tile/$tile/6_final.gds"
lib = { slow = "build/dq_tile/results/asap7/dq_tile/$tile/dq_tile_slow.lib", fast = "build/dq_tile/results/asap7/dq_tile/$tile/dq_tile_fast.lib", typical = "build/dq_tile/results/asap7/dq_tile/$tile/dq_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/moosomin_dq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moosomin_dq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

[[coverage.exclude]]
module = "dq_clock_mux"
text = ["select ? clk1 : clk0"]
reason = "the test clock is selected only in scan test, which the scan shift simulation runs and the functional bench does not"
