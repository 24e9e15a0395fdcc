# Moosomin-DQ

Moosomin-DQ is the dispatch queue and steering block of one core of a 96-core server processor
with eight execution clusters. It accepts up to four renamed 72-bit micro-ops a cycle, steers each
one by the status of its source operands to a cluster, holds it in that cluster's 26-entry queue
tile until its sources are ready, and drains up to two micro-ops a cycle from each tile. It is
built in ASAP7 at 800 MHz as two levels: the queue tile `dq_tile`, hardened once and placed eight
times, and the top `moosomin_dq` with the input stage, steering, the distribution crossbar and an
AHB-Lite control slave.

The design is **not signed off**. The tile is signed off: rebuilt from an empty build folder by
the committed scripts, on a new machine as before (tile run 9, which repeats tile run 8 and its
ECO, "tile ECO 4", to the last digit), it gives **SIGNOFF PASS dq_tile** in a whole `signoff run`
(27 checks, recorded in runs/signoff.csv with the installed sign-off tool's power figure). The top
is not. Its input stage changed after top run 11 (commit 57abbf3): every transferred group now
passes the skid buffer, which took the rename inputs out of S1's cycle and makes the ready latency
7 cycles in every case. Its latest routed database is top run 21b after two ECO rounds, made by
the flow as now committed, with two changes that took the register tree's detour away: the
tree's non-leaf nets are routed alone first and keep those guides, and M4 and M6 give the global
route more of their tracks (runs/moosomin_dq_run20.rst and runs/moosomin_dq_run21.rst). Its
whole `signoff run` gives **SIGNOFF FAIL** with 27 checks passing (drc, lvs, routing, clocks, ir,
equiv, gatesim, rtl and mutants among them): setup at SS misses by 121.6 ps (82 endpoints; TT
and FF pass), shift-mode hold by 36.7 ps at one reset input, slew is over its limit at 34 pins,
and `record` fails because the recorded top is run 9; functional hold passes at every corner.
Before any ECO the same database missed setup by 58.9 ps, functional hold by 6.4 ps and
shift-mode hold by 50.2 ps. The ECO rounds mend most endpoints and make the worst setup path
worse, because the rename scoreboard's look-up trees run 100 to 130 um along the 10 um spine and
their routes climb over the tiles at two to three times their placement estimate, which the
ECO's repair cannot see; the next step for setup is in the placement or the RTL, not another
ECO round. Top run 18b, whose tree the global router had rerouted around the spine, missed setup
by 278.4 ps before any ECO.

![Routed top (top run 21b after its second ECO round): M7 north over the tiles, M6 along the strips and the spine](runs/moosomin_dq_routed.png)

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
and 18b those of commit 968d364 itself, on the same RTL; run 18b's detailed route and its whole `signoff run` (before any ECO) ran the files of commit a71256c, to which commit 221d200 adds only an option of the global route that is off by default. Top runs 19a to 19c ran that global route with the option set. Tile run 9 ran the files of commit ede04e7; top run 20 ran copies of those scripts on early tile views, and top run 21 the files of commit 136a9d1 (run 21b with the M4 and M6 adjustments that are now grt.tcl's defaults, set then through an option since removed). Run 21b's first ECO round ran the ECO of commit c39e3ad, and its second round, made with `make moosomin_dq-eco moosomin_dq_routed=eco1` on the first round's database, the files of commit 01e441e. "Flat 5" is the flat timing script on that second round with tile ECO 4, and "power 4" the power script on the routed netlists of tile ECO 4 and that second round. "Flat 4" is the flat timing script on top run 11 with tile ECO 4. "Top ECO 2" is the second ECO round on top run 8, made before the RTL change, "flat 3"
the flat timing script on top run 9 with the signed-off tile, "power 3" `make power-synth` on the
synthesized netlists of top runs 11 and 12 (before and after the input stage's change), "power 2"
the power script on the
routed netlists of the first tile ECO and the first top ECO round, and "power attempts" three
RTL changes measured on the synthesized netlists.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV | slack not negative at sign-off | tile +13.8 ps; **top -121.6 ps** on run 21b after its second ECO round (82 endpoints, the rename scoreboard's look-ups into S1's ready bits; TT +44.9 ps, FF +132.8 ps), -119.6 ps after the first round (40 endpoints) and -58.9 ps before any ECO (191 endpoints), the best figure; -278.4 ps on run 18b (1,051 endpoints, no ECO, S1's ready bits clocked late by the tree's detour); before the input stage's change -84.4 ps (run 11, 38 endpoints, no ECO); flat -84.5 ps on run 21b's second round with the flow's extraction | tile ECO 4 and tile run 9, top runs 21b, 18b and 11, flat 5 |
| Hold | slack not negative | tile +9.8 ps; top functional hold passes at every corner after run 21b's second ECO round (+13.4 ps at FF); **-36.7 ps** in shift mode at TT (rst_n into the reset synchronizer's first stage, 1 to 3 endpoints); before any ECO -6.4 ps (func, FF) and -50.2 ps (shift, scan_en); run 18b -125.1 ps (func, SS), no ECO; flat on run 21b's second round **-5.9 ps** at slow and **-12.7 ps** at fast (237 endpoints, rename inputs into the skid buffer against the flat session's own reference clock arrival) | tile ECO 4 and tile run 9, top runs 21b and 18b, flat 5 |
| Micro-ops accepted per cycle | 4 | 4.0 (`accept_rate`) | bench, `workload` |
| Drained per tile per cycle | 2 | 2.0 (`drain_rate_per_tile`) | bench, `drain_burst` |
| Ready micro-op, port to drain | at most 8 cycles | 7 in every case (`ready_latency_cycles`; 6 with an open block gate before commit 57abbf3) | bench, `latency` |
| Tile utilization at placement | 62% | 62.1% with taps (flow report); 70.7% after the ECO (cell area 2,698.0 of 3,813.6 um2) | tile 7, tile ECO 4 |
| Top channels | at most 10 um | west 9.936, spine 9.990, strips 9.990 um; gaps 5.184 um | top 6 |
| Tile outline (`die_area_um2` goal) | 67.392 x 58.590 um for 62% utilization, at most 3,949.0 um2 | 67.392 x 58.590 um, 3,948.5 um2 | tile 7 |
| Top outline (`die_area_um2` goal) | 295.056 x 147.150 um, channels of at most 10 um, at most 43,418.0 um2 | 295.056 x 147.150 um (2.01:1), 43,417.5 um2 | top 6 |
| SLVT share | at most 35% of cells | tile 7.0% of 19,069, top 18.9% of 25,473 (floorplan check on the routed databases) | tile ECO 4, top run 21b's second ECO round |
| Routing | no overflow, no violation | tile 0 and 0 (7,207 nets rerouted, seven iterations); top 0 overflow, 0 violations after 14 iterations (run 11) and after 13 iterations (run 18b, the changed top); **top run 12 stopped at the global route with 134 overflow**; top run 14 (west channel blocked beside the tile rows) 0 overflow after 23 iterations; top run 17 (pins held, ready bits fixed) 0 overflow after 28 iterations, which run 18b repeats and detail-routes; on this machine's router the same tree no longer converges with those settings (top run 21a), and with M4 and M6 given more tracks it converges after 11 rounds (top run 21b), and detail-routes with no violation after 22 iterations, its ECO rounds after 22 and 14 | tile ECO 4 and tile run 9, top runs 11, 12, 14, 17, 18b, 21a and 21b |
| Idle power | at most 18% of full load | 14.5% (routed netlists with their parasitics, runs/power_routed.rst); 14.7% (routed, before the RTL change); 12.6% (synthesized, with and without the input stage's change) | power 4, power 2, power 3 |
| Two clusters at full rate | at most 40% of full load | **69.8%, missed** (routed netlists with their parasitics: 24.857 of 35.615 mW); 70.0% before the RTL change (routed); 69.2 to 72.5% in three attempts, 68.6% with the input stage's change (synthesized); 48.0% would remain with no rate-proportional energy at all | power 4, power 2, power attempts, power 3 |
| Static IR drop at 1.25x full load | at most 3% per rail (0.8% tile, 1.6% top) | at full-load power, tile 0.18% VDD, 0.16% VSS and top 0.51% VDD, 0.59% VSS (`make ir-map` on the sign-off runs' analyses); at 1.25 times, by linear scaling, tile 0.23% and 0.21%, top 0.64% and 0.74%; maps in runs/ | tile ECO 4, top run 21b's second ECO round |
| Mutants | 26 of 30, and 14 of 20 in control logic | top draw 29 of 30 and 16 of 20; tile draw 30 of 30 and 15 of 20 with the tile's own bench, 29 and 14 without it (a release counts only the latter) | top 8, tile ECO, tile bench |
| Coverage | 90% of lines and branches | top 100% of lines, 98.0% of branches; tile instance 98.5% and 91.5% with the test clock arm excluded | top 8, tile 7 |
| Clocks | skew and port skew from sign-off | tile passes; top passes on run 21b before and after its ECO rounds (port skew 22.7 ps at SS against 62.5, clock slew 22.8 ps against 60), the tree routed first; run 18b had port skew 135.0 ps against 62.5 at 42 of 609 port registers at SS | tile ECO 4, top runs 21b and 18b |
| Cells | planned 23,000 a tile, 15,000 top, 199,000 placed | 15,402 a tile and 21,479 top at placement (taps included), 144,695 in all; after routing and the ECOs 19,069 a tile and 25,473 top, 178,025 in all | tile 7, top run 9, tile ECO 4, top run 21b's second ECO round |
| Sign-off | SIGNOFF PASS at both levels | **tile: SIGNOFF PASS** (27 checks, recorded again on tile run 9 with the installed tool's power figure, 2.311 mW against 2.387 mW); **top: SIGNOFF FAIL** on run 21b after its second ECO round, 27 checks pass (drc, lvs, rtl, routing, crossings, clocks, ir, power, equiv, gatesim and mutants among them); slack and electrical open, `record` off the recorded run 9 (not recorded) | tile run 9, top run 21b |

## Open

- **Top setup: -121.6 ps at SS** on top run 21b after its second ECO round (82 endpoints, the
  rename scoreboard's look-ups into S1's and S2's ready bits; TT and FF pass), -119.6 ps after its
  first round (40 endpoints) and -58.9 ps before any ECO (191 endpoints), which stays the best
  figure. Three attempts at it by ECO are recorded (runs/moosomin_dq_run21.rst): the two rounds,
  and a trial that scaled the wire estimates by the ratio measured between extraction and
  estimate (1.26 to 1.45 at the median in the channels), whose repair read -124.9 ps and was not
  routed. The cause: the look-up trees run 100 to 130 um along the 10 um spine, and their routes
  climb over the tiles on M6 and M7 (`_03567_`: 10.8 fF estimated, 24.9 fF extracted), so a net
  that repair changes is re-estimated from its placement, read as mended, and routed the long way
  again; the ECO read +11.7 and +2.5 ps after its two repairs. The two worst ready bits' fan-in joins all 256
  scoreboard ports at the west edge with per-tile state (ranks, credits, warm) spread along the
  spine to the last tile (1,227 and 2,144 cells from x = 0 to 276 um). The next step is in the
  placement of the look-ups against the scoreboard's west-edge ports, or in the RTL (a pipeline stage in the
  look-ups, which costs a cycle of ready latency, 7 of the 8 allowed today), not another ECO
  round. Before that, top run 18b missed by 278.4 ps because the global router rerouted the
  register tree's upper nets over the tile rows (runs/moosomin_dq_run19.rst); the flow now routes
  the tree's 62 non-leaf nets alone first and keeps those guides (`TOP_CLOCK_FIRST`), and gives
  M4 and M6 more of their tracks, without which this machine's router no longer converged on the
  tree (top run 21a). Run 21b's core registers are clocked as the tree step estimated, and every
  clock item of sign-off passes on it. Its detailed route needed 22 iterations (1 h 58 min), most
  of the late ones in one spot of the spine at x = 105 to 125 um, where the trees' first buffers
  stand.
- **Top hold**: functional hold passes at every corner after the second ECO round (+13.4 ps at
  FF). Shift-mode hold misses by **36.7 ps at TT** at `rst_n` into the reset synchronizer's first
  stage (1 to 3 endpoints): the functional constraints except that path from hold, and the ECO's
  shift pass reads them with test_mode high, so it does not repair it. The second round mended
  scan_en's shift-mode hold (-58.1 ps after the first round) by giving scan_en sign-off's
  shift-mode budget in that pass (`DQ_ECO_SCAN_EN_BUDGET`). Reading sign-off's shift-mode
  constraints in the ECO's shift pass would cover both, and was not done.
- **Top slew** after the second ECO round: over 0.32 ns at 34 pins at SS (0.573 ns at worst,
  _21549_/B2), the far loads of the same look-up trees and of single crossbar nets of 90 to 130 um;
  capacitance passes. Before any ECO 160 pins and one capacitance pin; run 18b had 485 and 10.
- `record` fails on run 21b because runs/signoff.csv records top run 9; no top since has been
  recorded, since none is signed off.
- Top run 18b's whole sign-off had failed `equiv` and `gatesim` against a stale synthesized
  netlist of the `base` variant (top run 11's); with `base` synthesized again both passed, and on
  run 21b, whose build synthesized `base` itself, both pass in the whole run.
- **Two-cluster power is 69.8% of full load** against 40% on the routed netlists with their
  parasitics (power 4, runs/power_routed.rst; 70.0% in power 2). The energy per accepted micro-op
  by unit (runs/power_breakdown.rst) shows that with no rate-proportional energy at all the ratio
  would still be 48.0%: the top's idle power and the six disabled tiles weigh against a busy
  tile's fixed part, which both workloads share at four micro-ops a cycle. Three attempts
  (runs/power_attempts.rst) left the ratio at 69.4%, 72.5% and 69.2%. The first, entry-write
  multiplexers qualified by the write, saves 10% at every load but is not in the RTL, and tile
  run 8 was built without it; the others were taken out. Idle power (14.5%) meets its target.
- The ECO sessions repair against sign-off's own extraction. On the tile the session read setup
  8.5 ps below and hold 2.2 ps above sign-off after the route (tile ECO 4). On top run 21b, before
  any edit, the first round read setup 3 ps from sign-off (-61.9 against -58.9 ps) and the second
  10 ps (-130.0 against -119.6 ps); after their routes sign-off read 131 ps and 124 ps below the
  ECO's repaired estimates, the difference being the rerouted nets' routes (see Top setup).
- `make signoff` has not yet run from a clean checkout as one command. Its tile half ran as
  separate targets (tile run 8 and tile ECO 4, and again tile run 9). In tile run 9 the installed
  openroad ended with signal 11 as it exited after the ECO script had written both of its results;
  the ECO step now stands in that case only when the script printed its last line (`eco: done`),
  and the cause inside openroad was not traced. On top run 21b's second ECO round, the scripts of
  `make signoff` ran one by one: the whole sign-off run, flat timing (failed: -84.5 ps setup and
  -5.9 ps hold at slow, +162.1 ps setup and -12.7 ps hold at fast), the top's scan shift (passed, 8
  chains), power of the three workloads (two-cluster target missed), the floorplan check (SLVT
  18.9%, channels within 10 um), the IR maps and the hand-off (built and read back), all recorded
  in runs/moosomin_dq_run21.rst and runs/power_routed.rst. The tile's scan shift on tile ECO 4
  (2 chains of 1,330 flops), the four-state reset simulation (on the RTL) and the tile's floorplan
  checks (placed: 61.6% utilization, SLVT 7.7%; routed: SLVT 7.0%) passed beside them.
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
- The hand-off (`make handoff`) is built from the ECO variants: tile ECO 4 and top run 21b's
  second ECO round, which is not signed off.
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
| `make moosomin_dq-eco-again` | a second ECO round on the first (kept as the variant `eco1`), repaired against sign-off's extraction of the first; `moosomin_dq_again_edits=` may name a script of edits made ahead of repair |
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
