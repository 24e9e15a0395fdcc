# Moosomin-DQ

Moosomin-DQ is the dispatch queue and steering block of one core of a 96-core server processor
with eight execution clusters. It accepts up to four renamed 72-bit micro-ops a cycle, steers each
one by the status of its source operands to a cluster, holds it in that cluster's 26-entry queue
tile until its sources are ready, and drains up to two micro-ops a cycle from each tile. It is
built in ASAP7 at 800 MHz as two levels: the queue tile `dq_tile`, hardened once and placed eight
times, and the top `moosomin_dq` with the input stage, steering, the distribution crossbar and an
AHB-Lite control slave.

![Placed top: eight tiles in two rows, top logic in the west channel, spine and strips](runs/moosomin_dq_placed.png)

The design is **not signed off**. The tile is signed off: its ECO (tile ECO, on tile run 7) gives
**SIGNOFF PASS dq_tile** in a whole `signoff run`, recorded in runs/signoff.csv. The top is routed
to GDS with the tile's ECO merged, and a second ECO round on it ("top ECO 2") fixed the supply pins,
the scan hops of shift mode and nearly all of the port skew. Its whole `signoff run` passes 26
checks (drc, lvs, ir, gatesim, equivalence and crossings among them) and still misses setup by 122
ps (skid registers behind the tiles' `warm` output), hold by 25 ps in the functional mode and by 366
ps in shift mode (AHB inputs into the fabric registers), and slew at 57 pins. The RTL is frozen as
of commit 5da759c (runs/rtl_freeze.rst).

![Routed top: M7 north over the tiles, M6 along the strips and the spine](runs/moosomin_dq_routed.png)

![Routed tile after its ECO](runs/dq_tile_routed.png)

## Targets and results

Figures are from the flow at commit f1795c3 (top ECO 2, flat 2, power 2; the tile ECO ran with the
earlier script that runs/dq_tile_route.rst describes) unless the last column names an earlier run;
runs/ holds the records and runs/runs.rst the table of runs. "Top ECO 2" is the second ECO round,
made on the first round's result for top run 8, "flat 2" the flat timing script on top ECO 2 with
the tile ECO, and "power 2" the power script on the routed netlists of the tile ECO and the first
top ECO round.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV | slack not negative at sign-off | tile +31.0 ps; **top -122.4 ps** (784 endpoints, skid registers behind the tiles' `warm`); flat -159.6 ps | tile ECO, top ECO 2, flat 2 |
| Hold | slack not negative | tile +4.2 ps; **top -25.0 ps** (func, SS, 4 endpoints) and **-366.1 ps** (shift, SS, 53 endpoints, AHB inputs); flat -25.0 ps (SS), -25.2 ps (FF) | tile ECO, top ECO 2, flat 2 |
| Micro-ops accepted per cycle | 4 | 4.0 (`accept_rate`) | bench, `workload` |
| Drained per tile per cycle | 2 | 2.0 (`drain_rate_per_tile`) | bench, `drain_burst` |
| Ready micro-op, port to drain | at most 8 cycles | 7 (`ready_latency_cycles`) | bench, `latency` |
| Tile utilization at placement | 62% | 62.1% with taps (flow report); 68.9% after the ECO (cell area 2627.1 of 3813.6 um2, sign-off) | tile 7, tile ECO |
| Top channels | at most 10 um | west 9.936, spine 9.990, strips 9.990 um; gaps 5.184 um | top 6 |
| Tile outline (`die_area_um2` goal) | 67.392 x 58.590 um for 62% utilization, at most 3,949.0 um2 | 67.392 x 58.590 um, 3,948.5 um2 | tile 7 |
| Top outline (`die_area_um2` goal) | 295.056 x 147.150 um, channels of at most 10 um, at most 43,418.0 um2 | 295.056 x 147.150 um (2.01:1), 43,417.5 um2 | top 6 |
| SLVT share | at most 35% of cells | tile 7.2%, top 27.0% (flow report of each ECO) | tile ECO, top ECO 2 |
| Routing | no overflow, no violation | tile 0 and 0 (ECO rerouted every net); top 0 overflow, 0 violations after ten iterations | tile ECO, top ECO 2 |
| Idle power | at most 18% of full load | 14.7% (routed netlists), 12.3% (synthesized) | power 2, power 1 |
| Two clusters at full rate | at most 40% of full load | **70.0%, missed** (routed netlists); 69.2% (synthesized) | power 2, power 1 |
| Static IR drop at 1.25x full load | at most 3% per rail (0.8% tile, 1.6% top) | tile 0.18% (1.27 mV); top 0.60% VDD, 0.79% VSS (`make ir-map`), maps in runs/ | tile ECO, top ECO 2 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top draw 29 of 30 and 16 of 20; tile draw 30 of 30 and 15 of 20 with the tile's own bench, 29 and 14 without it (a release counts only the latter) | top 8, tile ECO, tile bench |
| Coverage | 90% of lines and branches | top 100% of lines, 98.0% of branches; tile instance 98.5% and 91.5% with the test clock arm excluded | top 8, tile 7 |
| Clocks | skew and port skew from sign-off | tile port registers 28.7 ps; **top port skew 67.5 ps** against 62.5 (1 of 899 port registers; 125 ps at 94 after the first ECO round), clock slew 60.065 ps against 60 at one pin (TT) | tile ECO, top ECO 2 |
| Cells | planned 23,000 a tile, 15,000 top, 199,000 placed | 15,402 a tile and 21,316 top at placement (taps included), 144,532 in all; after routing and the ECOs 18,374 a tile and 26,853 top, 173,845 in all | tile 7, top 6, tile ECO, top ECO 2 |
| Sign-off | SIGNOFF PASS at both levels | **tile: SIGNOFF PASS** (26 checks); **top: SIGNOFF OPEN**, 26 checks pass, slack, clocks and electrical open (both recorded) | tile ECO, top ECO 2 |

## Open

- **Top setup: -122.4 ps at SS** (784 endpoints, top ECO 2). The skid registers' enables come from
  the tiles' `warm` output, whose arrival is 513.6 ps after the tile's clock pin in the ECO tile's
  view (491.6 ps in run 7's). The second ECO round estimated -27.8 ps before its route against run 7's
  tile views. The routed result lost 95 ps, 22 ps of it to the new tile view and much of the rest
  to its own repair buffers, which sit behind long wires after legalization. Hold buffers that the
  first round placed on the skid registers' D inputs, now with 40 to 67 ps of hold to spare, cost
  further setup. The first round had -85.6 ps and run 8 -57.1 ps. At 133 failing endpoints one or two hold buffers could go with 10 ps of hold
  kept, but 615 have none, so the `warm` path itself must become faster. Each ECO round of the
  top takes about 2.5 hours of detailed routing, and a third round was not started.
- **Top hold.** In the functional mode 4 endpoints miss by up to 25.0 ps (SS). In shift mode the
  scan hops now hold, and 53 AHB inputs into the fabric registers miss by up to 366.1 ps: with
  `test_mode` high the fabric domain's clock comes from the core clock after its 25 delay buffers,
  about 490 ps after the block gate's, and the functional constraints that the ECO repairs under
  time those inputs against the fabric clock, which `test_mode` stops.
- **Top slew and clocks.** Slew is over 0.32 ns at 57 pins at SS (0.400 ns at worst). Port skew
  is 67.5 ps against 62.5 at one register (`u_steering.s1_ready[0]`), and clock slew is 60.065 ps
  against 60 at one synchronizer flop (TT). The second round's upsized skid branch took port skew
  from 125 ps (94 registers) to this.
- **Two-cluster power is 70.0% of full load** against 40% (power 2, routed netlists; 69.2% on the
  synthesized ones). The part that scales with the micro-op rate is 52.1% of full load, well above
  the 20% budget. Clock gates on the skid buffer's data and on the disabled tiles' allocation
  flops, and isolation of the write multiplexers and tag compares, lower both figures in about
  the same proportion and are not expected to reach 40%. Idle power (14.7%) meets its target.
- The tile's ECO ran with an earlier copy of the ECO script (runs/dq_tile_route.rst names the
  differences), so `make dq_tile-eco` need not give the signed-off database.
- The ECO's session read setup 60 ps (first round) and 95 ps (second round, with edited nets
  estimated from their global routes) better than sign-off did after the route.
- Mutant survivors: in the tile draw, the history and tile gates held open and three changes to
  the allocation pointer, which only picks among equivalent free entries; in the top draw, the tile
  history gate's enable terms, the tile gate held open and the history valid bits. None changes a
  port of the top under its interface rules (runs/dq_tile_route.rst gives the reasons). The tile's
  own bench catches the history's valid bits and reset, so the tile's control score stands one
  above its bar, but a release counts the top's bench alone and leaves it at the bar.
- Weaknesses that no check judges. Every synchronizer's first stage also drives the SI pin of the
  next flop in its scan chain, which loads the node that may go metastable. The control slave
  writes `read_select` on any core register read and relies on the interconnect holding `hready`
  low while it stalls. The handshakes' behaviour under a reset in mid-transfer is left to the
  bench's `core_reset`, `fabric_reset` and `mask_changes` tests.
- The bench never raises `test_mode`, so the test clock and reset bypass are covered only by the
  scan shift simulation.
- Cell count: 144,532 placed (173,845 after routing and the ECOs) against the planned 199,000, with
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
| `make dq_tile-views` | the tile from RTL to GDS, its ECO, and its timing views and abstract from the ECO's database |
| `make moosomin_dq-place`, `moosomin_dq-cts`, `moosomin_dq-grt`, `moosomin_dq-final` | the top through placement, clock tree, global route and GDS |
| `make dq_tile-eco`, `make moosomin_dq-eco` | ECO on a routed database (`dq_tile_routed=` or `moosomin_dq_routed=` names its variant, base by default), written as the variant `eco`, which sign-off, hand-off and the netlist scripts read |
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
