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

[[inserted]]
hold = { "dq_tile/scan_in*" = 0 }
stage = "layout"
reason = "the RTL ties the tiles' scan inputs low, and stitching joins them to the top's chain segment and the tile's first chain after placement. With scan_en low the tile ignores them, so they are compared at 0"

# ahb inputs the slave ignores
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "every register is a 32-bit word selected by haddr[11:2], so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone separates NONSEQ and SEQ from IDLE and BUSY, and a SEQ beat is served like a NONSEQ one"

[[allow]]
what = "unread_input"
names = ["hsize", "hburst"]
reason = "every access is taken as a single 32-bit word access, and each beat of a burst is decoded as a transfer of its own"

[[allow]]
what = "unread_input"
names = ["hprot", "hmastlock"]
reason = "the registers have no protected or locked accesses, so the slave ignores the protection and lock qualifiers"

[[allow]]
what = "unread_input"
names = [
  "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]",
  "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
  "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "CLUSTER_ENABLE is the only writable register and takes one bit per tile from hwdata[7:0]"

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "rst_n may fall at any time and reaches the core flops only through the two stages of u_reset_sync, whose output acts as a synchronous reset. In shift mode test_mode bypasses the synchronizer and rst_n is timed against scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage[0][1]"]
to = ["u_control.u_core_active_sync.stage"]
reason = "the synchronized core reset is a level that the fabric samples through a two-stage dq_sync of its own. It gives STATUS[0], the ERROR response to core register accesses and the new mask transfer when the core leaves reset"

# mask and read handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_control.mask_request", "u_control_core.mask_ack"]
reason = "four-phase handshake that carries the mask register to the core copy. Each control is a flop that passes through a two-stage dq_sync, and a side starts a new transfer only after the other side's control has returned low. After a fabric reset the fabric also waits two cycles, by which an acknowledge of an abandoned transfer has left its synchronizer at the nominal rates"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.read_request", "u_control_core.read_ack"]
reason = "four-phase handshake for a read of a core register. Each control is a flop that passes through a two-stage dq_sync, and a new request waits until both controls are low. After a fabric reset, or an ERROR that drops a request when the core enters reset, the fabric also waits two cycles, by which an acknowledge of the abandoned request has left its synchronizer at the nominal rates"

[[crossing]]
scheme = "qualified"
from = ["u_control.mask_data"]
to = ["u_control_core.mask"]
reason = "mask_data is loaded on the hclk edge that raises mask_request and changes only while mask_request and the synchronized mask_ack are both low. The core copy loads it only while its synchronized request is high and mask_ack is still low"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_select"]
to = ["u_control_core.read_data"]
reason = "read_select is written at the end of the address phase of a core register read, on the edge at which read_request rises or earlier, and hreadyout stays low until the data returns, so no other transfer rewrites it while that request is served. The core loads read_data only out of reset, on the core edge that raises read_ack, when its synchronized request is high and read_ack is still low, so read_select has been stable for at least the two core cycles of the request's synchronizer. A read that follows a request abandoned at a fabric reset or an ERROR can rewrite read_select while the core's synchronized copy of the abandoned request is still high, so a load for the abandoned request can catch read_select changing. That value is never taken: hrdata takes read_data only while read_request and the synchronized read_ack are both high, the next request rises only after late_ack_guard has run out and the synchronized read_ack is low, by when the acknowledge of the abandoned request has returned low at the nominal rates, and the core loads read_data again on the edge that raises the acknowledge of the next request. After an ERROR at a core reset the core is still in reset and loads nothing"

[[crossing]]
scheme = "qualified"
from = ["u_control_core.read_data"]
to = ["u_control.hrdata"]
reason = "read_data is loaded only on the core edge that raises read_ack, which the core reset holds low, and not again before the next request, which waits for the acknowledge to return low. hrdata takes it only while the synchronized read_ack and read_request are both high"
