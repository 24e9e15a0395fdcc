# Moosomin-DQ

Moosomin-DQ is the dispatch queue and steering block of one core of a 96-core server processor
with eight execution clusters. It accepts up to four renamed 72-bit micro-ops a cycle, steers each
one by the status of its source operands to a cluster, holds it in that cluster's 26-entry queue
tile until its sources are ready, and drains up to two micro-ops a cycle from each tile. It is
built in ASAP7 at 800 MHz as two levels: the queue tile `dq_tile`, hardened once and placed eight
times, and the top `moosomin_dq` with the input stage, steering, the distribution crossbar and an
AHB-Lite control slave.

Both levels give **SIGNOFF PASS** in a whole `signoff run`, but the design is **not signed off**:
the project's flat timing and two-cluster power scripts fail. Top run 25 is the build of `make
signoff` from an empty build folder (commit a137fea's files; its two build lines ran as two make
commands), and its checks ran as one `make -j 4 signoff-checks SIGNOFF_FLAGS=--record`
(runs/moosomin_dq_run25.rst). The tile (tile run 25) repeats tile run 24 and gives **SIGNOFF PASS
dq_tile** (28 checks). The top repeats top run 24a through its second ECO round; its third round's
detailed route does not repeat (setup +1.1 ps, +0.006 ps and now +0.01 ps on the same input, and
-19.7 ps on a build elsewhere), so a closing round of threshold voltage swaps on sign-off's own
extraction, which moves no cell and reroutes no net, now takes every path to 5 ps. After it the
top gives **SIGNOFF PASS moosomin_dq** (29 checks, setup +13.6 ps, hold +16.5 ps, recorded in
runs/signoff.csv). Flat timing of both levels reads -33.1 ps of setup at 22 endpoints, where a top
buffer drives a tile input whose wire and hold buffer the tile's Liberty view does not carry, and
-7.3 ps of hold at five input ports. Two clusters at full rate draw 69.5% of full load against 40%.
The same checks ran again on the same databases with the files of commit f5ce9e7 ("checks 26",
runs/bench_reset_holds.rst), whose bench counts holds behind the first lane that stops, resets
the core with the block gate shut and runs `core_reset` from random starts. Every figure
repeated, and both levels again gave SIGNOFF PASS.

![Routed top (top run 25 after its closing ECO round, the signed-off hand-off): M7 north over the tiles, M6 along the strips and the spine](runs/moosomin_dq_routed.png)

## Targets and results

Each figure names its run in the last column; runs/ holds the records and runs/runs.rst the
table of runs. Tile run 25 and top run 25 ran the files of commit a137fea from an empty build
folder (the flow stages to the top's third ECO round are those of commit 3500eb5), and "flat 10"
and "power 9" are the flat timing and power steps of that run's `make -j 4 signoff-checks`.
"Checks 26" is the same target with the files of commit f5ce9e7 on the same databases, and it
gave the same figures as flat 10 and power 9. Tile run 24 ran the files of commit 3585cdd from an empty build folder (the tile's
flow is unchanged since). Top run 24a ran the RTL of commit 0d79c70 and the flow of commit 904691d
(its stages to the route are those of commit 88513d2, the same there), its two ECO rounds by hand
with the command lines of `make moosomin_dq-eco` and `make moosomin_dq-eco-again` of that commit,
and its sign-off, flat timing ("flat 8"), scan shift, floorplan check, IR maps, hand-off and
power script ("power 7") the files of commit 4b515d0, which records it (runs/moosomin_dq_run24.rst). Its third ECO round ran the ECO of commit c512661 with the settings of `make moosomin_dq-eco-skew` as commit 5d1aca9 names them, and its sign-off, flat timing ("flat 9"), scan shift, floorplan check, IR maps, hand-off and power script ("power 8") the files of commit eb143ed, which records it. Tile run 8 ran the scripts of commit 460de31 and its ECO (tile ECO 4) those of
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
| Core clock 800 MHz, setup at SS with 5% OCV | slack not negative at sign-off | tile +13.8 ps; top **+13.6 ps** on run 25 after its closing round (+0.01 ps after its third round, read by the closing round on sign-off's extraction); **flat -33.1 ps** on run 25 (22 endpoints, the same path as flat 9); top +1.1 ps on run 24a after its third ECO round (-14.0 ps after its second, -17.1 ps after its first); run 23a -71.7 ps before any ECO; **flat -32.9 ps** on run 24a's third round (21 endpoints, S2's target into a tile's allocation pointer through the tile's input hold buffer; -67.7 ps on the second round) | tile ECO 4, tile runs 9, 24 and 25, top runs 25, 24a and 23a, flat 10, flat 9, flat 8 |
| Hold | slack not negative | tile +9.8 ps; top +16.5 ps on run 25 after its closing round, at every corner in both modes (sign-off); **flat -7.3 ps** at 5 endpoints (flat 10); top +16.6 ps on run 24a's third round; flat -5.3 ps at the fast corner at 4 endpoints (input ports into S1 and skid registers, against the flat session's reference clock arrival), +12.3 ps at slow | tile ECO 4, tile runs 9, 24 and 25, top runs 25 and 24a, flat 10, flat 9 |
| Micro-ops accepted per cycle | 4 | 4.0 (`accept_rate`) | bench, `workload` |
| Drained per tile per cycle | 2 | 2.0 (`drain_rate_per_tile`) | bench, `drain_burst` |
| Ready micro-op, port to drain | at most 8 cycles | 7 in every case (`ready_latency_cycles`; 6 with an open block gate before commit 57abbf3) | bench, `latency` |
| Tile utilization at placement | 62% | 62.1% with taps (flow report); 70.7% after the ECO (cell area 2,698.0 of 3,813.6 um2) | tile 7, tile ECO 4 |
| Top channels | at most 10 um | west 9.936, spine 9.990, strips 9.990 um; gaps 5.184 um | top 6 |
| Tile outline (`die_area_um2` goal) | 67.392 x 58.590 um for 62% utilization, at most 3,949.0 um2 | 67.392 x 58.590 um, 3,948.5 um2 | tile 7 |
| Top outline (`die_area_um2` goal) | 295.056 x 147.150 um, channels of at most 10 um, at most 43,418.0 um2 | 295.056 x 147.150 um (2.01:1), 43,417.5 um2 | top 6 |
| SLVT share | at most 35% of cells | tile 7.0% of 19,069, top 16.9% of 25,307 (floorplan check on the routed databases; the closing round swapped one RVT cell to LVT) | tile ECO 4, top run 25 |
| Routing | no overflow, no violation | tile 0 and 0 (7,207 nets rerouted, seven iterations); top run 24a 0 overflow after 8 extra rounds, 0 violations after 13 iterations, its ECO rounds after 9 (9,601 nets rerouted), 10 (2,067 nets) and 4 (871 nets); top run 25 the same to its second round, its third after 7 (871 nets), its closing round rerouting none; top run 22a 0 and 0 after 17 iterations; **top run 12 stopped at the global route with 134 overflow**, **top run 22f with overflow after 30 rounds** (records in runs/) | tile ECO 4 and tile runs 9, 24 and 25, top runs 25, 24a, 22a, 22f, 12 |
| Idle power | at most 18% of full load | 14.5% (routed netlists with their parasitics, top run 25 after its closing round: 5.148 of 35.442 mW); 14.5% on run 24a's third and second rounds, 14.6% on run 22a's ECO; 12.6% (synthesized, before and after the slot load change) | power 9, power 8, power 7, power 6, power 5 |
| Two clusters at full rate | at most 40% of full load | **69.5%, missed** (routed netlists with their parasitics, top run 25 after its closing round: 24.649 of 35.442 mW); 69.5% on run 24a's third and second rounds, 69.6% on run 22a's ECO; 69.2 to 72.5% in three attempts, 68.6% synthesized; 48.0% would remain with no rate-proportional energy at all | power 9, power 8, power 7, power 6, power attempts, power 5 |
| Static IR drop at 1.25x full load | at most 3% per rail (0.8% tile, 1.6% top) | at full-load power, tile 0.18% VDD, 0.16% VSS and top 0.57% VDD, 0.57% VSS (`make ir-map` on sign-off's analyses); at 1.25 times, by linear scaling, tile 0.23% and 0.20%, top 0.71% and 0.72%; maps in runs/ | tile run 25, top run 25 (the same figures on tile run 24 and top run 24a's third round) |
| Mutants | 26 of 30, and 14 of 20 in control logic | top draw 29 of 30 and 15 of 20 (the draw of the RTL of commit 0d79c70, unchanged since, with the bench of commit f5ce9e7 in checks 26, as with earlier benches in run 24a's whole sign-off); tile draw 30 of 30 and 15 of 20 with the tile's own bench, 29 and 14 without it (a release counts only the latter) | checks 26, top 24a, tile ECO, tile bench |
| Coverage | 90% of lines and branches | top 100% of lines, 98.7% of branches (commit f5ce9e7's bench on the RTL of commit 0d79c70); tile instance 98.5% and 91.5% with the test clock arm excluded | checks 26, top 24a, tile 7 |
| Clocks | skew and port skew from sign-off | tile passes; top run 25 after its closing round passes every clock item, with 18 useful skew buffers ahead of register clock pins (as run 24a's third round) (run 23a before any ECO had 161.5 ps of clock pin slew at a hold counter strobe) | tile ECO 4, top runs 25 and 24a |
| Cells | planned 23,000 a tile, 15,000 top, 199,000 placed | 15,402 a tile and 21,479 top at placement (taps included), 144,695 in all; after routing and the ECOs 19,069 a tile and 25,315 top (run 25 after its closing round, as run 24a's third round), 177,867 in all | tile 7, top run 9, tile ECO 4, top runs 25 and 24a |
| Sign-off | SIGNOFF PASS at both levels | **tile: SIGNOFF PASS** (28 checks, tile run 25, the rebuilt tile ECO 4); **top: SIGNOFF PASS** (29 checks, run 25 after its closing round, with `--record`), both in one `make -j 4 signoff-checks` on the build of `make signoff`, whose flat timing and power steps fail; both again in checks 26 with commit f5ce9e7's bench (tile 27 checks and the record written) | tile run 25, top run 25, checks 26 |

## Open

- **Flat timing: -33.1 ps of setup** at 22 endpoints (flat 10, the flow's extraction of both
  levels, on top run 25 after its closing round; -32.9 ps at 21 in flat 9 on run 24a's third
  round): S2's target into a tile's allocation pointer, where a top
  BUFx3 drives 30.5 fF of top and tile wire into the tile's input hold buffer (HB4xp67), which then
  takes 224.6 ps. The tile's Liberty view does not carry that load, so the top's sign-off passes
  the same path. The third round's slew buffers on 50 crossbar nets into tile inputs took this
  figure from -67.7 ps (flat 8); a fix at its cause needs the tile's input hold buffers moved
  behind its input buffers, and so a new tile and top layout, which was not run. Hold misses
  flat by 7.3 ps at the fast corner at 5 endpoints (`scan_in[5]` and `rename_uop` inputs,
  against the flat session's own reference clock arrival; 5.3 ps at 4 in flat 9).
- **The third ECO round's route does not repeat.** Run three times on the same second-round
  database with the same command line and 7 threads, the round made the same edits each time,
  but its detailed route took 4, 5 and 7 iterations, and setup read +1.1 and +0.006 ps at
  sign-off (top run 24a) and +0.01 ps in the closing round's session on sign-off's extraction
  (top run 25); a clean build of commit 3500eb5 elsewhere read -19.74 ps into
  `u_steering.s1_ready[6]`. The cause inside the router was not traced. The closing round
  (`make moosomin_dq-eco-vt`) now takes whatever the route left to 5 ps by threshold voltage
  swaps on sign-off's own extraction, without moving a cell or rerouting a net, and on top run 25
  one swap took sign-off's setup to +13.6 ps. It has not been run on a database as far short as
  -19.7 ps; where every stage of a short path is already SLVT it lists the endpoint and leaves it,
  and sign-off then fails.
- **ECO options.** The ECO unroutes the nets of every changed cell and of every cell within 2 um
  of one, except nets on paths under 75 ps of setup slack (`DQ_ECO_KEEP_CRITICAL=75`). Reading
  the constraints after the extraction (`DQ_ECO_SDC_LATE=1`) gives the session sign-off's
  reference clock arrival, and is set for the third round only, so that the signed tile ECO and
  the top's first two rounds are repeated as they were made.
- Top run 18b's whole sign-off had failed `equiv` and `gatesim` against a stale synthesized
  netlist of the `base` variant (top run 11's); with `base` synthesized again both passed, and on
  run 21b, whose build synthesized `base` itself, both pass in the whole run.
- **Two-cluster power is 69.5% of full load** against 40% on the routed netlists with their
  parasitics (power 8 on top run 24a's third ECO round, power 7 on its second; 69.8% in power 4, runs/power_routed.rst; 70.0% in power 2). The energy per accepted micro-op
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
  ECO's repaired estimates, the difference being the rerouted nets' routes.
- `make signoff` has not run as one command. For top run 25 its build ran from an empty build
  folder as its two make lines (the top's started by a script once the tile's had ended), and its
  checks as one `make -j 4 signoff-checks SIGNOFF_FLAGS=--record`, which fails on flat timing and
  two-cluster power only (runs/moosomin_dq_run25.rst). Release 1.0 is not made, since the design
  is not signed off. In tile run 9 the
  installed openroad ended with signal 11 as it exited after the ECO script had written both of
  its results; the ECO step stands in that case only when the script printed its last line
  (`eco: done`), and the cause inside openroad was not traced.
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
  The draw of commit 0d79c70's RTL adds one control survivor, `mask_dirty` reset to 0: the
  fabric then starts the mask transfer from the core's leaving reset instead of from its own, which
  sends the same value within the same bounds and differs at the ports only in `STATUS[1]` while
  `STATUS[0]` is 1, where the interface leaves it free, so no port test can catch it.
- Weaknesses that no check judges. Hold repair may place a buffer between a synchronizer's two
  stages, which the chain trace does not look for. Capture with `test_mode` high is timed by
  neither sign-off mode. The handshakes' behaviour under a reset in mid-transfer is left to the
  bench's `core_reset`, `fabric_reset` and `mask_changes` tests and, for the core side's read
  data, to `make formal-control`. The two cycles that `late_ack_guard` holds new requests back
  after an abandoned one cover a late acknowledge at the nominal clock rates only, by the
  reasoning in its comment, which no check times.
- The bench never raises `test_mode`, so the test clock and reset bypass are covered only by the
  scan shift simulation.
- In `core_reset`, the check that flushed entries do not wake on their tags has not been seen to
  fail on its own. A lost reset of an entry's valid bit fails the earlier mid-traffic reset first.
  Of the eight random starts of `make bench-random-start`, two (seeds 1 and 5) find the block gate
  shut at the first reset, as a lost reset of the gate's enable register shows.
- The hand-off (`make handoff`) is built from the ECO variants: tile ECO 4 (rebuilt in tile run
  25) and top run 25 after its closing round, both of which give SIGNOFF PASS.
- Cell count: 144,695 placed (177,784 after routing and the ECOs) against the planned 199,000, with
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
| `make ci` | bench, coverage, mutants, the tile through global placement with its checks, `signoff run --early` on both levels, the floorplan check, the read data proof, the `core_reset` runs from random starts |
| `make signoff` | both levels from RTL to GDS with their ECOs and views, the whole `signoff run` of each (`SIGNOFF_FLAGS=--record` to record), then flat timing, scan shift, reset, the `core_reset` runs from random starts, power of the three workloads with its targets, SLVT share, utilization, channels, IR maps and the hand-off, failing at the end if any step failed or could not run (summary in build/signoff/summary.txt); the build's stages run one at a time, and the checks `SIGNOFF_JOBS` (4) at a time, each a target `signoff-check-NAME` of its own |
| `make dq_tile-views` | the tile from RTL to GDS, its ECO, and its timing views and abstract from the ECO's database |
| `make moosomin_dq-place`, `moosomin_dq-cts`, `moosomin_dq-grt`, `moosomin_dq-final` | the top through placement, clock tree, global route and GDS |
| `make dq_tile-eco`, `make moosomin_dq-eco` | ECO on a routed database (`dq_tile_routed=` or `moosomin_dq_routed=` names its variant, base by default), repaired against sign-off's own extraction of it and written as the variant `eco`, which sign-off, hand-off and the netlist scripts read |
| `make moosomin_dq-eco-again` | a second ECO round on the first (kept as the variant `eco1`), repaired against sign-off's extraction of the first; `moosomin_dq_again_edits=` may name a script of edits made ahead of repair |
| `make moosomin_dq-eco-skew` | a third round on the second (kept as `eco2`): constraints read after sign-off's extraction, clock delay buffers at registers under 10 ps of setup slack whose launched paths have room, midway buffers on nets over 300 ps of slew, and no setup repair |
| `make moosomin_dq-eco-vt` | a closing round on the third (kept as `eco3`): on sign-off's extraction of it, threshold voltage swaps on the paths under 5 ps of setup slack (`moosomin_dq_vt_target=`), and slower flavours of clock buffers that drive one register only, with hold room checked in both modes; no cell moves and no net is rerouted, so its slack is sign-off's and it repeats exactly on its input |
| `make moosomin_dq-routed-picture`, `make dq_tile-routed-picture` | the flow's routing view of a level's ECO, made small for runs/ |
| `make ir-map IR_RUN=... IR_PNG=...` | the drop at every cell supply pin from a sign-off run's analysis, as a picture and a figure |
| `make handoff` | GDS, abstract, Liberty at three corners, netlist, SPEF and the SDC of each mode and corner of both levels in build/handoff, from the ECO databases without running a flow stage, then read back in KLayout, OpenROAD and sta (`make handoff-check` reads back alone) |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat in sta, with clock insertion and skew at the registers |
| `make formal-control` | proof by k-induction (SymbiYosys with Yices) that the control core's `read_data` changes only on the core edge that raises `read_ack`, with every input free and the core reset included; `FORMAL_CORE_RTL=` names another copy of dq_control_core.sv to check, and a failed or undecided proof fails the target |
| `make reset-sim` | four-state Icarus simulation: no control output unknown after reset |
| `make bench-random-start` | the bench's `core_reset` run in Verilator with every variable started at random values (`RANDOM_START_SEEDS`, eight seeds) and at all ones, so that the first core reset may begin with the block gate shut and S1, S2 and the hold counters away from reset; `RANDOM_START_ROOT=` names another tree to check, and any run without BENCH PASS fails the target |
| `make scan-shift-dq_tile`, `make scan-shift-moosomin_dq` | every scan chain of a netlist flushed in simulation |
| `make power-synth`, `make power-final` | power of the three workloads on the synthesized or the routed netlists |

build/ may be a link to a folder outside the checkout. The documents are in doc/:
the specification, the interface, the design review table, the floorplan, the tile budgets and
the integration notes.
