# Moosomin-DQ

Moosomin-DQ is the dispatch queue and steering block of one core of a 96-core server processor
with eight execution clusters. It accepts up to four renamed 72-bit micro-ops a cycle, steers each
one by the status of its source operands to a cluster, holds it in that cluster's 26-entry queue
tile until its sources are ready, and drains up to two micro-ops a cycle from each tile. It is
built in ASAP7 at 800 MHz as two levels: the queue tile `dq_tile`, hardened once and placed eight
times, and the top `moosomin_dq` with the input stage, steering, the distribution crossbar and an
AHB-Lite control slave.

The design is **not signed off**. The tile is signed off: rebuilt from an empty build folder by
the committed scripts (tile run 8 and its ECO, "tile ECO 4"), it gives **SIGNOFF PASS dq_tile** in
a whole `signoff run` (27 checks, recorded in runs/signoff.csv). The latest routed top, top run 11
on tile ECO 4, misses setup by 84.4 ps at 38 endpoints in a whole `signoff run` with no ECO yet,
against 125.3 ps at 1,043 in top run 9. Its remaining misses are hold in shift mode at the reset
synchronizer, slew on long nets from the crossbar to the far tiles, port skew and one clock pin's
slew (runs/moosomin_dq_run12.rst). Since run 11 the input stage has changed (commit 57abbf3): every
transferred group now passes the skid buffer, which took the rename inputs out of S1's cycle and
makes the ready latency 7 cycles in every case. Its first build (top run 12) met setup after the
clock tree but stopped at the global route with 134 overflow. The cause was the west channel's
vertical tracks, which carry the west edge pins' wires past the tile rows. With soft placement
blockages that keep cells out of the channel beside the tile rows (top run 14) the global route
converges with no overflow, but placement then moved the scoreboard's look-ups, the ready bits and
steering east, and setup on the global routes misses by 99.9 ps, so the changed top has no routed
database yet (runs/moosomin_dq_run14.rst).

![Routed top (top run 11): M7 north over the tiles, M6 along the strips and the spine](runs/moosomin_dq_routed.png)

## Targets and results

Each figure names its run in the last column; runs/ holds the records and runs/runs.rst the
table of runs. Tile run 8 ran the scripts of commit 460de31 and its ECO (tile ECO 4) those of
commit 369cd39. Top run 9 ran those of commit 9f75a71 through its global route, on the RTL of
commit d889b24 (the later assertion changes no logic). Top runs 10 and 11 ran those of commits
369cd39 and 20ae44d through the global route, on the RTL of commit 17c050f. Run 11's route ran
the flow of commit 17c050f, and its sign-off read the RTL and bench of commit 57abbf3. Top run 12 ran the scripts of commit 821681f on
the RTL of commit 57abbf3, and top run 14 those of commit e0f3418 on the same RTL (runs 12a, 13, 14b and
15 to 16 were trials on copies of these scripts, runs/moosomin_dq_run14.rst). Top runs 17 and 18a
ran copies of the scripts that commit 968d364 put in the flow (pin map, ready bits), and runs 18
and 18b those of commit 968d364 itself, on the same RTL. "Flat 4" is the flat timing script on top run 11 with tile ECO 4. "Top ECO 2" is the second ECO round on top run 8, made before the RTL change, "flat 3"
the flat timing script on top run 9 with the signed-off tile, "power 3" `make power-synth` on the
synthesized netlists of top runs 11 and 12 (before and after the input stage's change), "power 2"
the power script on the
routed netlists of the first tile ECO and the first top ECO round, and "power attempts" three
RTL changes measured on the synthesized netlists.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV | slack not negative at sign-off | tile +13.8 ps; **top -84.4 ps** (38 endpoints, no ECO, the crossbar's port register to tile 7's `wr_valid`; -125.3 ps at 1,043 in run 9); flat -296.6 ps on the flow's extraction (190 endpoints, an OR3x1 driving 33.7 fF to tile 7) | tile ECO 4, top run 11, flat 4 |
| Hold | slack not negative | tile +9.8 ps; **top -2.8 ps** (func, FF, 2 endpoints) and **-58.3 ps** (shift, SS, 53 endpoints, `rst_n` into the reset synchronizer); flat +21.2 ps (SS), **-22.4 ps (FF**, 135 endpoints, rename inputs into the late skid registers) | tile ECO 4, top run 11, flat 4 |
| Micro-ops accepted per cycle | 4 | 4.0 (`accept_rate`) | bench, `workload` |
| Drained per tile per cycle | 2 | 2.0 (`drain_rate_per_tile`) | bench, `drain_burst` |
| Ready micro-op, port to drain | at most 8 cycles | 7 in every case (`ready_latency_cycles`; 6 with an open block gate before commit 57abbf3) | bench, `latency` |
| Tile utilization at placement | 62% | 62.1% with taps (flow report); 70.7% after the ECO (cell area 2,698.0 of 3,813.6 um2) | tile 7, tile ECO 4 |
| Top channels | at most 10 um | west 9.936, spine 9.990, strips 9.990 um; gaps 5.184 um | top 6 |
| Tile outline (`die_area_um2` goal) | 67.392 x 58.590 um for 62% utilization, at most 3,949.0 um2 | 67.392 x 58.590 um, 3,948.5 um2 | tile 7 |
| Top outline (`die_area_um2` goal) | 295.056 x 147.150 um, channels of at most 10 um, at most 43,418.0 um2 | 295.056 x 147.150 um (2.01:1), 43,417.5 um2 | top 6 |
| SLVT share | at most 35% of cells | tile 7.0% of 19,069, top 24.5% of 24,886 (floorplan check on the routed databases) | tile ECO 4, top run 9 |
| Routing | no overflow, no violation | tile 0 and 0 (7,207 nets rerouted, seven iterations); top 0 overflow, 0 violations after 14 iterations (run 11); **top run 12 stopped at the global route with 134 overflow**; top run 14 (west channel blocked beside the tile rows) 0 overflow after 23 iterations; top run 17 (pins held, ready bits fixed) 0 overflow after 28 iterations; neither detail-routed | tile ECO 4, top runs 11, 12, 14 and 17 |
| Idle power | at most 18% of full load | 14.7% (routed netlists); 12.6% (synthesized, with and without the input stage's change) | power 2, power 3 |
| Two clusters at full rate | at most 40% of full load | **70.0%, missed** (routed netlists); 69.2 to 72.5% in three attempts, 68.6% with the input stage's change (synthesized); 48.0% would remain with no rate-proportional energy at all | power 2, power attempts, power 3 |
| Static IR drop at 1.25x full load | at most 3% per rail (0.8% tile, 1.6% top) | tile 0.18% VDD, 0.16% VSS; top 0.58% VDD, 0.74% VSS (`make ir-map`), maps in runs/ | tile ECO 4, top run 11 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top draw 29 of 30 and 16 of 20; tile draw 30 of 30 and 15 of 20 with the tile's own bench, 29 and 14 without it (a release counts only the latter) | top 8, tile ECO, tile bench |
| Coverage | 90% of lines and branches | top 100% of lines, 98.0% of branches; tile instance 98.5% and 91.5% with the test clock arm excluded | top 8, tile 7 |
| Clocks | skew and port skew from sign-off | tile passes; **top port skew 94.9 ps** against 62.5 at 20 of 900 port registers (skid registers late), clock slew 62.6 ps against 60 at one pin (TT) | tile ECO 4, top run 11 |
| Cells | planned 23,000 a tile, 15,000 top, 199,000 placed | 15,402 a tile and 21,479 top at placement (taps included), 144,695 in all; after routing and the ECOs 19,069 a tile and 24,886 top, 177,438 in all | tile 7, top run 9, tile ECO 4 |
| Sign-off | SIGNOFF PASS at both levels | **tile: SIGNOFF PASS** (27 checks, recorded; 28 on the changed RTL); **top: SIGNOFF FAIL**, 23 checks pass (drc, lvs, equivalence, crossings, IR and mutants among them), slack, clocks and electrical open, levels open until the tile's sign-off ran again, `rtl` and `gatesim` failed against the RTL changed after the run, `record` off the recorded run 9 (not recorded) | tile ECO 4, top run 11 |

## Open

- **Top setup: -84.4 ps at SS** (38 endpoints, top run 11, routed with no ECO). The worst paths
  run from the crossbar's port registers to the far tiles' write valids, where an OR3x1 drives
  33.7 fF to tile 7 with 530.7 ps of slew on the flow's extraction (flat timing: -296.6 ps at 190
  endpoints). These long nets are the class that the routed ECO repairs, and none ran on run 11.
  Run 11 also still carries the rename-input paths into `s1_ready` (-83.1 ps) and the skid
  buffer's dependence on the bypass decision, 25 of its 38 failing endpoints, while the scoreboard's
  paths into the ready bits of S1 and S2 (-50.5 ps) and `rank` into the north lane registers
  (-26.8 ps) stay. The input stage's change (every group through the skid buffer, commit 57abbf3)
  removes the first two: top run 12 placed at -58.4 ps
  with ideal clocks (now on S1's load enable from the in-order stop, 163 endpoints) and met setup
  after the clock tree (+13.8 ps), but its global route ended with 134 overflow at the spine's
  mouth and the north strip's west end, and 8% more wire than run 11 (runs/moosomin_dq_run12.rst).
  The west channel's vertical tracks were the limit. Soft blockages beside the tile rows (top run
  14) let the global route converge, but the scoreboard's look-ups and the ready bits then moved
  east and setup on the global routes misses by 99.9 ps (404 endpoints: the scoreboard into S1's
  ready bits, the skid buffer's and S1's load enables). Holding the ready bits at the west end
  (top run 15d) met setup after the tree within 6.7 ps but moved the overflow onto tile 0's rows
  and the strips, and with them fixed over the gap between tiles 0 and 1 and the rename pins held
  by constraint (top run 16) setup after the tree was -2.0 ps and the global route still ended
  near 100 overflow along the channels, because the pin placer ordered the rename pins afresh in
  each run. With every pin held where run 14 put it (a pin map, commit 968d364) and the ready bits
  fixed over the gap between tiles 0 and 1 (top run 17), setup after the tree is +1.6 ps and the
  global route ends with no overflow after 28 iterations. The flow's repair on those global routes
  then stalled: the incremental route after its 290 buffers, and in run 18a after the shift-mode
  hold pass's buffers, had not ended within an hour and eight minutes respectively, since the
  buffers stand in channels that the route had only just cleared. The flow now skips repair on
  the global routes and leaves setup, slew and hold in both modes to the ECO on the routed
  database (runs/moosomin_dq_run14.rst). That global route (top run 18b, no overflow) misses setup
  by 272.5 ps unrepaired, mostly through the register tree: its upper nets route with three times
  the load that the tree step estimated, so the ready bits are clocked 213 ps later than after the
  tree. The changed top still has no routed database, and run 18b is not routed since its timing is
  far from met. Next: route the register tree on M6 and M7 (`set_routing_layers -clock`) or ahead
  of the signal nets, read the clock arrivals on the global routes, then route, ECO and sign-off.
  The register tree's nets still route longer than the tree step estimates; a correction of
  the port registers' clocks on the global routes was tried and taken out, since repair behind it
  started 258 ps worse than without it for a reason not found.
- **Top hold.** Run 11 misses by 2.8 ps at 2 endpoints in the functional mode at FF, and by 58.3 ps
  at 53 endpoints in shift mode, where `rst_n` enters the reset synchronizer. Flat timing at FF
  misses by 22.4 ps at 135 endpoints, the rename inputs into skid registers that the tree clocks
  late (sign-off's port skew).
- **Top slew, capacitance and clocks.** Run 11: slew over 0.32 ns at 140 pins at SS (0.567 ns at
  worst), port skew 94.9 ps against 62.5 at 20 registers, and clock slew 62.6 ps against 60 at
  `u_crossbar.s2_valid[3]` (TT). The tree step now makes the drivers of slow register clock pins
  stronger and buffers the fabric clock mux's output (537.8 ps of slew on run 11's global routes),
  which no routed top has yet.
- **Top run 11's sign-off** (not recorded) fails `rtl` and `gatesim` because it compared run 11's
  netlist, built before the input stage's change, with the changed RTL and bench; they say nothing
  about run 11. `levels` was open because the tile's sign-off report predated that change, which
  touches no tile file. The tile's whole sign-off, run again on tile ECO 4's layout with the
  changed RTL, gives SIGNOFF PASS dq_tile (28 checks, not recorded again).
- **Two-cluster power is 70.0% of full load** against 40% (power 2). The energy per accepted
  micro-op by unit (runs/power_breakdown.rst) shows that with no rate-proportional energy at all
  the ratio would still be 48.0%: the top's idle power and the six disabled tiles weigh against a
  busy tile's fixed part, which both workloads share at four micro-ops a cycle. Three attempts
  (runs/power_attempts.rst) left the ratio at 69.4%, 72.5% and 69.2%. The first, entry-write
  multiplexers qualified by the write, saves 10% at every load but is not in the RTL, and tile
  run 8 was built without it; the others were taken out. Idle power (14.7%) meets its target.
- The ECO sessions now repair against sign-off's own extraction. On the tile the session read
  setup 8.5 ps below and hold 2.2 ps above sign-off after the route (tile ECO 4); the top's
  correlation has not been measured, since run 9 had no ECO.
- `make signoff` has not yet run from a clean checkout as one command. Its tile half ran as
  separate targets (tile run 8 and tile ECO 4). On top run 11, flat timing, the top's scan shift
  (8 chains passed) and the IR maps ran; power of the routed netlists and the hand-off need a
  top ECO database, which no top has on this machine.
- The router cut two tile nets and 24 top nets inside their own pins, which made the ECO's
  incremental route stop with DRT-1231. The ECO now reroutes those nets, and the tile's ECO route
  is incremental: on tile run 8 it rerouted 7,207 nets without a stop, in 1 h 47 min, no faster
  than the earlier reroute of every net.
- Mutant survivors: in the tile draw, the history and tile gates held open and three changes to
  the allocation pointer, which only picks among equivalent free entries; in the top draw, the tile
  history gate's enable terms, the tile gate held open and the history valid bits. None changes a
  port of the top under its interface rules (runs/dq_tile_route.rst gives the reasons). The tile's
  own bench catches the history's valid bits and reset, so the tile's control score stands one
  above its bar, but a release counts the top's bench alone and leaves it at the bar, which the
  requirement to stand above it does not meet. Assertions on the gate enables and on the
  allocation rule (first free entry at or after the half's pointer) would catch them, but the
  design's own bench may not reach inside the design (sign-off's `bench/inside` item), and the
  mutant netlists are flattened with renamed nets, so such a reference would not build there. The
  bench now writes pairs into one half of tile 0 at every adjacent position and requires each pair
  to drain in write order, which catches a wrong age-matrix update on a write (seen to fail on two
  such faults) but kills no drawn survivor. Three reset faults of the control slave outside the
  draw (`core_active_last` reset to 1 or never reset, `mask_request` never reset) pass every run.
- Weaknesses that no check judges. Hold repair may place a buffer between a synchronizer's two
  stages, which the chain trace does not look for. Capture with `test_mode` high is timed by
  neither sign-off mode. The handshakes' behaviour under a reset in mid-transfer is left to the
  bench's `core_reset`, `fabric_reset` and `mask_changes` tests.
- The bench never raises `test_mode`, so the test clock and reset bypass are covered only by the
  scan shift simulation.
- The hand-off (`make handoff`) reads the ECO variants, and no top ECO has been built since the
  warm copies, so the hand-off has not been rebuilt.
- Cell count: 144,695 placed (177,438 after routing and the ECOs) against the planned 199,000, with
  `ENTRIES` at 26, the largest accepted value. No logic is added to reach a size. The
  specification's `cells` limits (32,000 for the tile, 38,000 for the top) are about twice each
  level's own synthesized count.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA, Yosys with read_slang,
Verilator, Icarus Verilog and KLayout, as installed on the chip-design machine image.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make -j 2 --output-sync=target ci` |
| `make ci` | bench, coverage, mutants, the tile through global placement with its checks, `signoff run --early` on both levels, the floorplan check |
| `make signoff` | both levels from RTL to GDS with their ECOs and views, the whole `signoff run` of each (`SIGNOFF_FLAGS=--record` to record), then flat timing, scan shift, reset, power of the three workloads with its targets, SLVT share, utilization, channels, IR maps and the hand-off, failing at the end if any step failed or could not run (summary in build/signoff/summary.txt) |
| `make dq_tile-views` | the tile from RTL to GDS, its ECO, and its timing views and abstract from the ECO's database |
| `make moosomin_dq-place`, `moosomin_dq-cts`, `moosomin_dq-grt`, `moosomin_dq-final` | the top through placement, clock tree, global route and GDS |
| `make dq_tile-eco`, `make moosomin_dq-eco` | ECO on a routed database (`dq_tile_routed=` or `moosomin_dq_routed=` names its variant, base by default), repaired against sign-off's own extraction of it and written as the variant `eco`, which sign-off, hand-off and the netlist scripts read |
| `make moosomin_dq-eco-again` | a second ECO round on the first (kept as the variant `eco1`), with the top's clock edits in flow/moosomin_dq/eco_clock.tcl |
| `make moosomin_dq-routed-picture`, `make dq_tile-routed-picture` | the flow's routing view of a level's ECO, made small for runs/ |
| `make ir-map IR_RUN=... IR_PNG=...` | the drop at every cell supply pin from a sign-off run's analysis, as a picture and a figure |
| `make handoff` | GDS, abstract, Liberty at three corners, netlist, SPEF and the SDC of each mode and corner of both levels in build/handoff, from the ECO databases without running a flow stage, then read back in KLayout, OpenROAD and sta (`make handoff-check` reads back alone) |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat in sta, with clock insertion and skew at the registers |
| `make reset-sim` | four-state Icarus simulation: no control output unknown after reset |
| `make scan-shift-dq_tile`, `make scan-shift-moosomin_dq` | every scan chain of a netlist flushed in simulation |
| `make power-synth`, `make power-final` | power of the three workloads on the synthesized or the routed netlists |

build/ may be a link to a folder outside the checkout. The documents are in doc/:
the specification, the interface, the design review table, the floorplan, the tile budgets and
the integration notes.
