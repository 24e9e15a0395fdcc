# Moosomin-DQ

Moosomin-DQ is the dispatch queue and steering block of one core of a 96-core server processor
with eight execution clusters. It accepts up to four renamed 72-bit micro-ops a cycle, steers each
one by the status of its source operands to a cluster, holds it in that cluster's 26-entry queue
tile until its sources are ready, and drains up to two micro-ops a cycle from each tile. It is
built in ASAP7 at 800 MHz as two levels: the queue tile `dq_tile`, hardened once and placed eight
times, and the top `moosomin_dq` with the input stage, steering, the distribution crossbar and an
AHB-Lite control slave.

The design is **not signed off**. The tile is signed off: rebuilt from an empty build folder by
the committed scripts (tile run 9, which repeats tile run 8 and its ECO, "tile ECO 4", to the last
digit), it gives **SIGNOFF PASS dq_tile** in a whole `signoff run` (28 checks, repeated after the
tile bench's change of commit c38ce64). The top is not. Its latest signed run is top run 23a before
any ECO, on the RTL of commit a47e501, which keeps the skid buffer's read selection apart from
S1's load multiplexer in synthesis (runs/moosomin_dq_run23.rst). Its whole `signoff run` gives
**SIGNOFF FAIL** with 26 checks passing (drc, lvs, routing, ir, power, equiv, gatesim, levels,
bench and mutants among them): setup at SS misses by 71.7 ps at 53 endpoints (the scoreboard
look-ups into the ready bits; run 22a had 304 endpoints at -129.2 ps before its ECO), hold by
33.3 ps at FF and by 75.2 ps in shift mode, slew at 138 pins, clock slew at one hold counter
register, and `record` fails because the recorded top is run 9. S1's load enable, which held
every top miss of run 22a, no longer misses. Every ECO round so far has lost 100 to 160 ps of
setup in the reroute of about 10,000 nets around its edits; run 23a's first round read +11.1 ps
on its estimates and -149.2 ps after its route, so it was not signed off, and its later rounds
have no routed result yet. The last top that went through an ECO and its scripts is run 22a
(setup -74.3 ps after its ECO), which the hand-off and the picture below come from.

![Routed top (top run 22a after its ECO, the latest hand-off): M7 north over the tiles, M6 along the strips and the spine](runs/moosomin_dq_routed.png)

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
and 18b those of commit 968d364 itself, on the same RTL; run 18b's detailed route and its whole `signoff run` (before any ECO) ran the files of commit a71256c, to which commit 221d200 adds only an option of the global route that is off by default. Top runs 19a to 19c ran that global route with the option set. Tile run 9 ran the files of commit ede04e7; top run 20 ran copies of those scripts on early tile views, and top run 21 the files of commit 136a9d1 (run 21b with the M4 and M6 adjustments that are now grt.tcl's defaults, set then through an option since removed). Run 21b's first ECO round ran the ECO of commit c39e3ad, and its second round, made with `make moosomin_dq-eco moosomin_dq_routed=eco1` on the first round's database, the files of commit 01e441e. Top run 22a ran the files of commit 318e694 through its ECO (its placement with a block of trial code in the placement script, switched off), on the variant `v0` of the build, and its sign-off those of commit 07d4d8a, which changes only the flat timing script; its trial runs 22b to 22g ran copies of the scripts and RTL described in runs/moosomin_dq_run22.rst. Top run 23a ran the RTL and flow of commit a47e501 through its detailed route, in a scratch checkout of that commit with its own build folder, and its sign-off and ECO rounds those of commits c38ce64 and later (runs/moosomin_dq_run23.rst). "Flat 7" is the flat timing script of commit 07d4d8a on run 22a's ECO with tile ECO 4, and "power 5" `make power-synth` on run 22a's synthesized netlists, and "power 6" the power script on the routed netlists of tile ECO 4 and run 22a's ECO. "Flat 5" is the flat timing script on run 21b's second round with tile ECO 4, and "power 4" the power script on the routed netlists of tile ECO 4 and that second round. "Flat 4" is the flat timing script on top run 11 with tile ECO 4. "Top ECO 2" is the second ECO round on top run 8, made before the RTL change, "flat 3"
the flat timing script on top run 9 with the signed-off tile, "power 3" `make power-synth` on the
synthesized netlists of top runs 11 and 12 (before and after the input stage's change), "power 2"
the power script on the
routed netlists of the first tile ECO and the first top ECO round, and "power attempts" three
RTL changes measured on the synthesized netlists.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV | slack not negative at sign-off | tile +13.8 ps; **top -71.7 ps** on run 23a before any ECO (53 endpoints, the scoreboard look-ups into the ready bits and the credit counters; commit a47e501), the best figure on the present RTL; run 22a -129.2 ps before its ECO and -74.3 ps after it; run 21b -58.9 ps before any ECO on the older RTL; run 23a's first ECO round -149.2 ps on the flow's extraction after its route (not signed off); flat -74.3 ps on run 22a's ECO | tile ECO 4 and tile run 9, top runs 23a, 22a and 21b, flat 7 |
| Hold | slack not negative | tile +9.8 ps; top run 23a before any ECO **-33.3 ps** at FF (29 endpoints, hold counter strobes) and **-75.2 ps** in shift mode (scan_en), both kinds mended by each ECO round so far; run 22a after its ECO: functional hold passes at every corner, **-14.2 ps** in shift mode at hwdata[7]; flat on run 22a's ECO +2.7 ps at slow and **-5.7 ps** at fast (39 endpoints, rename inputs into the skid buffer against the flat session's own reference clock arrival) | tile ECO 4 and tile run 9, top runs 23a and 22a, flat 7 |
| Micro-ops accepted per cycle | 4 | 4.0 (`accept_rate`) | bench, `workload` |
| Drained per tile per cycle | 2 | 2.0 (`drain_rate_per_tile`) | bench, `drain_burst` |
| Ready micro-op, port to drain | at most 8 cycles | 7 in every case (`ready_latency_cycles`; 6 with an open block gate before commit 57abbf3) | bench, `latency` |
| Tile utilization at placement | 62% | 62.1% with taps (flow report); 70.7% after the ECO (cell area 2,698.0 of 3,813.6 um2) | tile 7, tile ECO 4 |
| Top channels | at most 10 um | west 9.936, spine 9.990, strips 9.990 um; gaps 5.184 um | top 6 |
| Tile outline (`die_area_um2` goal) | 67.392 x 58.590 um for 62% utilization, at most 3,949.0 um2 | 67.392 x 58.590 um, 3,948.5 um2 | tile 7 |
| Top outline (`die_area_um2` goal) | 295.056 x 147.150 um, channels of at most 10 um, at most 43,418.0 um2 | 295.056 x 147.150 um (2.01:1), 43,417.5 um2 | top 6 |
| SLVT share | at most 35% of cells | tile 7.0% of 19,069, top 15.8% of 24,804 (floorplan check on the routed databases) | tile ECO 4, top run 22a's ECO |
| Routing | no overflow, no violation | tile 0 and 0 (7,207 nets rerouted, seven iterations); top run 22a 0 overflow, 0 violations after 17 iterations and its ECO after 10 (10,618 nets rerouted); top run 21b 0 overflow after 11 rounds with M4 and M6 given more tracks, 0 violations after 22 iterations, its ECO rounds after 22 and 14; **top run 12 stopped at the global route with 134 overflow**, **top run 22f with overflow after 30 rounds**; runs 11, 14, 17 and 18b routed without overflow (records in runs/) | tile ECO 4 and tile run 9, top runs 22a, 22f, 21b, 12 |
| Idle power | at most 18% of full load | 14.6% (routed netlists with their parasitics, top run 22a's ECO); 14.5% on run 21b's second round; 12.6% (synthesized, before and after the slot load change) | power 6, power 4, power 5 |
| Two clusters at full rate | at most 40% of full load | **69.6%, missed** (routed netlists with their parasitics: 24.501 of 35.180 mW); 69.8% on run 21b's second round; 69.2 to 72.5% in three attempts, 68.6% synthesized; 48.0% would remain with no rate-proportional energy at all | power 6, power 4, power attempts, power 5 |
| Static IR drop at 1.25x full load | at most 3% per rail (0.8% tile, 1.6% top) | at full-load power, tile 0.18% VDD, 0.16% VSS and top 0.58% VDD, 0.63% VSS (`make ir-map` on sign-off's analyses); at 1.25 times, by linear scaling, tile 0.23% and 0.21%, top 0.73% and 0.79%; maps in runs/ | tile ECO 4, top run 22a's ECO |
| Mutants | 26 of 30, and 14 of 20 in control logic | top draw 29 of 30 and 16 of 20 (run 22a's sign-off, the draw of the changed RTL); tile draw 30 of 30 and 15 of 20 with the tile's own bench, 29 and 14 without it (a release counts only the latter) | top 22a, tile ECO, tile bench |
| Coverage | 90% of lines and branches | top 100% of lines, 98.0% of branches; tile instance 98.5% and 91.5% with the test clock arm excluded | top 8, tile 7 |
| Clocks | skew and port skew from sign-off | tile passes; top run 23a before any ECO: **clock pin slew 161.5 ps at TT against 60** at `u_steering.hold_strobe[0]`, which the tree hung on a trunk net, every other clock item passes; run 22a after its ECO 77.2 ps at 6 fabric clock pins | tile ECO 4, top runs 23a and 22a |
| Cells | planned 23,000 a tile, 15,000 top, 199,000 placed | 15,402 a tile and 21,479 top at placement (taps included), 144,695 in all; after routing and the ECOs 19,069 a tile and 24,804 top, 177,356 in all | tile 7, top run 9, tile ECO 4, top run 22a's ECO |
| Sign-off | SIGNOFF PASS at both levels | **tile: SIGNOFF PASS** (28 checks, on tile ECO 4 with the bench of commit c38ce64); **top: SIGNOFF FAIL** on run 23a before any ECO, 26 checks pass (drc, lvs, routing, ir, power, equiv, gatesim, levels and mutants among them), slack, electrical and clocks open, `record` off the recorded run 9 | tile ECO 4, top run 23a |

## Open

- **Top setup: -71.7 ps at SS** on top run 23a before any ECO (53 endpoints). Top run 22a's
  misses (S1's load enable, 304 endpoints at -129.2 ps before its ECO) came from synthesis
  merging the skid buffer's read selection with S1's load, so that the late enable reached 576
  pins and ran from steering west to the skid buffer and back. Commit a47e501 keeps `next_uop` a
  net of its own, and S1's flops dropped out of the misses (runs/moosomin_dq_run23.rst). The
  paths left are the scoreboard look-ups from `rename_scoreboard`, which arrives late at the west
  edge, into S1's and S2's ready bits, and the credit counters. Attempts recorded: three ECO rounds
  on run 21b, the skid slot enable (run 22a), steering registers fixed in the spine (runs 22b,
  22f, 22g), a third skid slot (22e), S1's load multiplexer (23a) and a steering copy of S1's
  source fields (23b, worse on the global routes).
- **ECO reroute.** Every ECO round so far has lost 100 to 160 ps of setup between its repaired
  estimates and its routed result, because it unroutes the nets of every changed cell and of
  every cell within 2 um of one, about 10,000 nets. Run 23a's first round read +11.1 ps on its
  estimates and -149.2 ps routed, so it was not signed off. Two changes are in the ECO script: a
  cell that only changed its threshold voltage keeps its wires (the kit's flavours share their pin
  shapes), and, with `DQ_ECO_KEEP_CRITICAL`, a net on a path within that slack keeps its wires as
  a neighbour. The second round (the first change) was stopped in its detailed route at 16
  violations; the third (both) had not finished routing at this landing, and the option is not
  set in the committed top ECO.
- **Top hold**: on run 23a before any ECO, -33.3 ps at FF (29 endpoints, `has_credit` into the
  hold counter strobes) and -75.2 ps in shift mode (scan_en into the skid buffer). Each earlier ECO
  round mended both kinds. The ECO's shift pass now gives every input sign-off's shift-mode
  budget, which times the AHB-Lite inputs into the fabric registers (run 22a's -14.2 ps at
  `hwdata[7]`), and has no signed-off result yet.
- **Top slew** on run 23a before any ECO: over 0.32 ns at 138 pins at SS (0.436 ns at worst);
  run 22a after its ECO 7 pins. Capacitance passes.
- **Top clock slew**: 161.5 ps at TT at `u_steering.hold_strobe[0]`, which clock tree synthesis
  hung on a trunk net of the block clock (run 23a). The ECO now splits register clock pins over
  50 ps at the slow corner off their net behind a buffer beside them; run 22a's fabric leaf (77.2
  ps) was of the same kind.
- In run 22a's whole sign-off the tile's sign-off ran at the same time, so `levels` found no tile
  report (it passes on its own afterwards) and the power check counted the tiles as 0 mW (the
  run's power figure, 8.89 mW, leaves them out). The power and IR items were run again on their
  own once the tile's report stood (see runs/moosomin_dq_run22.rst).
- `record` fails on run 22a because runs/signoff.csv records top run 9; no top since has been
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
  and the cause inside openroad was not traced. On top run 22a's ECO the scripts of `make signoff`
  ran one by one: the whole sign-off runs of both levels, flat timing (flat 7: -74.3 ps setup at
  slow, -5.7 ps hold at fast), the top's scan shift (passed, 8 chains of 2,900 to 2,907 flops),
  the floorplan check (SLVT 15.8%, channels within 10 um), the hand-off, the IR maps and power of
  the three workloads, and the four-state reset simulation on the changed RTL (passed), each with
  its result in runs/moosomin_dq_run22.rst. The tile's scan shift and floorplan checks were not run
  again, since the tile's database did not change.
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
SymbiYosys with Yices, Verilator, Icarus Verilog and KLayout, as installed on the chip-design
machine image.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make -j 2 --output-sync=target ci` |
| `make ci` | bench, coverage, mutants, the tile through global placement with its checks, `signoff run --early` on both levels, the floorplan check, the read data proof |
| `make signoff` | both levels from RTL to GDS with their ECOs and views, the whole `signoff run` of each (`SIGNOFF_FLAGS=--record` to record), then flat timing, scan shift, reset, power of the three workloads with its targets, SLVT share, utilization, channels, IR maps and the hand-off, failing at the end if any step failed or could not run (summary in build/signoff/summary.txt) |
| `make dq_tile-views` | the tile from RTL to GDS, its ECO, and its timing views and abstract from the ECO's database |
| `make moosomin_dq-place`, `moosomin_dq-cts`, `moosomin_dq-grt`, `moosomin_dq-final` | the top through placement, clock tree, global route and GDS |
| `make dq_tile-eco`, `make moosomin_dq-eco` | ECO on a routed database (`dq_tile_routed=` or `moosomin_dq_routed=` names its variant, base by default), repaired against sign-off's own extraction of it and written as the variant `eco`, which sign-off, hand-off and the netlist scripts read |
| `make moosomin_dq-eco-again` | a second ECO round on the first (kept as the variant `eco1`), repaired against sign-off's extraction of the first; `moosomin_dq_again_edits=` may name a script of edits made ahead of repair |
| `make moosomin_dq-routed-picture`, `make dq_tile-routed-picture` | the flow's routing view of a level's ECO, made small for runs/ |
| `make ir-map IR_RUN=... IR_PNG=...` | the drop at every cell supply pin from a sign-off run's analysis, as a picture and a figure |
| `make handoff` | GDS, abstract, Liberty at three corners, netlist, SPEF and the SDC of each mode and corner of both levels in build/handoff, from the ECO databases without running a flow stage, then read back in KLayout, OpenROAD and sta (`make handoff-check` reads back alone) |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat in sta, with clock insertion and skew at the registers |
| `make formal-control` | proof by k-induction (SymbiYosys with Yices) that the control core's `read_data` changes only on the core edge that raises `read_ack`, with every input free and the core reset included; `FORMAL_CORE_RTL=` names another copy of dq_control_core.sv to check, and a failed or undecided proof fails the target |
| `make reset-sim` | four-state Icarus simulation: no control output unknown after reset |
| `make scan-shift-dq_tile`, `make scan-shift-moosomin_dq` | every scan chain of a netlist flushed in simulation |
| `make power-synth`, `make power-final` | power of the three workloads on the synthesized or the routed netlists |

build/ may be a link to a folder outside the checkout. The documents are in doc/:
the specification, the interface, the design review table, the floorplan, the tile budgets and
the integration notes.
