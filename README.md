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
a whole `signoff run` (27 checks, recorded in runs/signoff.csv). After the first full layout the
RTL changed once for a
reason from sign-off (runs/rtl_freeze.rst): steering now reads a copy of each tile's `warm` flop
kept beside it, which took the tiles' late `warm` output out of steering's cycle. The top was
rebuilt on it ("top run 9") to GDS and through a whole `signoff run`: 25 checks pass (drc, lvs,
equivalence, gatesim, crossings and mutants among them), the shift-mode hold miss at the AHB
inputs is gone, and setup still misses by 125 ps, now through clock skew between the gated block
clock and the register tree. Run 9 has had no ECO yet, so its slew, skew and hold misses are those
of the flow alone. Two trial builds of the top to the global route (runs 10 and 11) since then
read -28.2 and -53.8 ps there, and traced the rest of the miss to a rename-input path and to
register-tree nets that route far longer than the tree step estimates.

![Routed top (top run 9): M7 north over the tiles, M6 along the strips and the spine](runs/moosomin_dq_routed.png)

## Targets and results

Each figure names its run in the last column; runs/ holds the records and runs/runs.rst the
table of runs. Tile run 8 ran the scripts of commit 460de31 and its ECO (tile ECO 4) those of
commit 369cd39. Top run 9 ran those of commit 9f75a71 through its global route, on the RTL of
commit d889b24 (the later assertion changes no logic). Top runs 10 and 11 ran those of commits
369cd39 and 20ae44d. "Top ECO 2" is the second ECO round on top run 8, made before the RTL change, "flat 3"
the flat timing script on top run 9 with the signed-off tile, "power 2" the power script on the
routed netlists of the first tile ECO and the first top ECO round, and "power attempts" three
RTL changes measured on the synthesized netlists.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV | slack not negative at sign-off | tile +13.8 ps; **top -125.3 ps** (1,043 endpoints, gated block clock launching 125 ps after the capturing registers); flat -125.3 ps | tile ECO 4, top run 9, flat 3 |
| Hold | slack not negative | tile +9.8 ps; **top -26.4 ps** (func, FF, 74 endpoints) and **-47.4 ps** (shift, SS, 96 endpoints, scan hops between core and fabric registers; -366.1 ps in top ECO 2); flat -29.2 ps (SS), -53.2 ps (FF) | tile ECO 4, top run 9, flat 3 |
| Micro-ops accepted per cycle | 4 | 4.0 (`accept_rate`) | bench, `workload` |
| Drained per tile per cycle | 2 | 2.0 (`drain_rate_per_tile`) | bench, `drain_burst` |
| Ready micro-op, port to drain | at most 8 cycles | 7 (`ready_latency_cycles`) | bench, `latency` |
| Tile utilization at placement | 62% | 62.1% with taps (flow report); 70.7% after the ECO (cell area 2,698.0 of 3,813.6 um2) | tile 7, tile ECO 4 |
| Top channels | at most 10 um | west 9.936, spine 9.990, strips 9.990 um; gaps 5.184 um | top 6 |
| Tile outline (`die_area_um2` goal) | 67.392 x 58.590 um for 62% utilization, at most 3,949.0 um2 | 67.392 x 58.590 um, 3,948.5 um2 | tile 7 |
| Top outline (`die_area_um2` goal) | 295.056 x 147.150 um, channels of at most 10 um, at most 43,418.0 um2 | 295.056 x 147.150 um (2.01:1), 43,417.5 um2 | top 6 |
| SLVT share | at most 35% of cells | tile 7.0% of 19,069, top 24.5% of 24,886 (floorplan check on the routed databases) | tile ECO 4, top run 9 |
| Routing | no overflow, no violation | tile 0 and 0 (7,207 nets rerouted, seven iterations); top 0 overflow, 0 violations after 14 iterations | tile ECO 4, top run 9 |
| Idle power | at most 18% of full load | 14.7% (routed netlists), 12.3% (synthesized) | power 2, power 1 |
| Two clusters at full rate | at most 40% of full load | **70.0%, missed** (routed netlists); 69.2 to 72.5% in three attempts (synthesized); 48.0% would remain with no rate-proportional energy at all | power 2, power attempts |
| Static IR drop at 1.25x full load | at most 3% per rail (0.8% tile, 1.6% top) | tile 0.18% VDD, 0.16% VSS; top 0.54% VDD, 0.67% VSS (`make ir-map`), maps in runs/ | tile ECO 4, top run 9 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top draw 29 of 30 and 16 of 20; tile draw 30 of 30 and 15 of 20 with the tile's own bench, 29 and 14 without it (a release counts only the latter) | top 8, tile ECO, tile bench |
| Coverage | 90% of lines and branches | top 100% of lines, 98.0% of branches; tile instance 98.5% and 91.5% with the test clock arm excluded | top 8, tile 7 |
| Clocks | skew and port skew from sign-off | tile passes; **top port skew 85.5 ps** against 62.5 at 19 of 900 port registers, clock slew 243 ps against 60 at two pins (TT) | tile ECO 4, top run 9 |
| Cells | planned 23,000 a tile, 15,000 top, 199,000 placed | 15,402 a tile and 21,479 top at placement (taps included), 144,695 in all; after routing and the ECOs 19,069 a tile and 24,886 top, 177,438 in all | tile 7, top run 9, tile ECO 4 |
| Sign-off | SIGNOFF PASS at both levels | **tile: SIGNOFF PASS** (27 checks); **top: SIGNOFF FAIL**, 25 checks pass, slack, clocks and electrical open, levels failed (both recorded) | tile ECO 4, top run 9 |

## Open

- **Top setup: -125.3 ps at SS** (1,043 endpoints, top run 9). With the warm copies the tiles'
  `warm` no longer appears in any failing path. The worst paths now launch from the S1 registers
  on the gated block clock at 571.7 ps and are captured on the register tree at 446.5 ps, so
  125 ps of the cycle go to skew, and hold buffers from the repairs after the tree and at the
  global route stand on some of them. The block gate (an ICGx1) drives the gated tree's first
  buffer over a long wire that the tree step timed from placement estimates. Top ECO 2, on the
  RTL before the change, had -122.4 ps. Trial runs 10 and 11 (runs/moosomin_dq_run10.rst) moved
  the block gate to the centre of its loads and then put the root delays in one chain common to
  the gated and free trees, and read -28.2 and -53.8 ps at the global route. What is left there
  has two causes. The rename-input path into the `s1_ready` registers misses by 65.7 ps at
  placement with ideal clocks, so it needs pipelining in the RTL. And nets of the register tree
  in the spine route at up to 2.5 times the capacitance that the tree step estimates (137 ps more
  clock delay at some `u_steering` registers), so the tree is balanced on figures that the route
  does not keep. The stage timing report read about 150 ps short on the clock before the second
  cause was found (it read the global routes back from a guide file), and run 9's -129.6 ps at
  the global route came from that state.
- **Top hold.** In the functional mode 74 endpoints miss at FF by up to 26.4 ps (rename inputs
  into skid registers clocked 90 ps after the mean). In shift mode the AHB inputs now hold (the
  fabric clock's test input is taken where the fabric registers are clocked at 541 ps against the
  core's 532 ps mean, where top ECO 2 had 988 ps and -366.1 ps), and 96 scan hops between the core
  and fabric registers miss by up to 47.4 ps. A shift-mode hold pass now runs on the global
  routes, and in runs 10 and 11 it took such hops from -110.0 and -157.4 ps to +10.0 ps.
- **Top slew, capacitance and clocks.** Slew is over 0.32 ns at 224 pins at SS (0.734 ns at
  worst) and one pin is 0.3 fF over its capacitance limit, port skew is 85.5 ps against 62.5 at
  19 registers, and clock slew is 243 ps against 60 at two hold counter flops. Run 9 has not had
  the ECO that took top ECO 2 to 57 pins and one register. The repairs now keep a fifth of each
  slew and capacitance limit in hand. Runs 10 and 11 show a clock-pin slew of over 90 ps at
  `u_crossbar.s2_valid[3]`, where a third-level tree buffer drives registers directly.
- **Top `levels`** failed in run 9's sign-off: run 9 was built on the previously signed tile
  views, whose sign-off predates the top's RTL change. Tile ECO 4, rebuilt and signed off after
  it, is what the next top build reads. No top has been routed on it.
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
  separate targets on this machine (tile run 8 and tile ECO 4); no top has been routed here, so
  flat timing, power of the routed netlists, the top's scan shift and the hand-off could not run.
- The router cut two tile nets and 24 top nets inside their own pins, which made the ECO's
  incremental route stop with DRT-1231. The ECO now reroutes those nets, and the tile's ECO route
  is incremental: on tile run 8 it rerouted 7,207 nets without a stop, in 1 h 47 min, no faster
  than the earlier reroute of every net.
- Mutant survivors: in the tile draw, the history and tile gates held open and three changes to
  the allocation pointer, which only picks among equivalent free entries; in the top draw, the tile
  history gate's enable terms, the tile gate held open and the history valid bits. None changes a
  port of the top under its interface rules (runs/dq_tile_route.rst gives the reasons). The tile's
  own bench catches the history's valid bits and reset, so the tile's control score stands one
  above its bar, but a release counts the top's bench alone and leaves it at the bar.
- Weaknesses that no check judges. Hold repair may place a buffer between a synchronizer's two
  stages, which the chain trace does not look for. Capture with `test_mode` high is timed by
  neither sign-off mode. The handshakes' behaviour under a reset in mid-transfer is left to the
  bench's `core_reset`, `fabric_reset` and `mask_changes` tests.
- The bench never raises `test_mode`, so the test clock and reset bypass are covered only by the
  scan shift simulation.
- The hand-off (`make handoff`) reads the ECO variants. The last top ECO (top ECO 2) was built
  on the RTL before the warm copies, and the present build machine holds no top ECO, so the
  hand-off has not been rebuilt.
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
