# Moosomin-DQ

Moosomin-DQ is the dispatch queue and steering block of one core of a 96-core server processor
with eight execution clusters. It accepts up to four renamed 72-bit micro-ops a cycle, steers each
one by the status of its source operands to a cluster, holds it in that cluster's 26-entry queue
tile until its sources are ready, and drains up to two micro-ops a cycle from each tile. It is
built in ASAP7 at 800 MHz as two levels: the queue tile `dq_tile`, hardened once and placed eight
times, and the top `moosomin_dq` with the input stage, steering, the distribution crossbar and an
AHB-Lite control slave.

![Placed top: eight tiles in two rows, top logic in the west channel, spine and strips](runs/moosomin_dq_placed.png)

The design is **not signed off**. Both levels are routed to GDS. The tile (tile run 7) passes 24
checks of its whole `signoff run` and leaves electrical open (scan enable slew at SE pins); its
mutant draw now passes with the bench's tile phases, and its figures are in runs/signoff.csv. The
top (top run 8) routes with no violation. Its whole `signoff run` fails on timing, port skew, slew,
supply pins of late-added clock buffers and a netlist that yosys can't read. The ECO of run 8 ("top
ECO") routed clean and made the netlist readable. A partial sign-off run on it still misses timing,
and it shows scan, crossing and unread-input entries that the configuration lacks. The tile's ECO
did not finish. The RTL is frozen as of commit 5da759c (runs/rtl_freeze.rst).

![Routed top: M7 north over the tiles, M6 along the strips and the spine](runs/moosomin_dq_routed.png)

## Targets and results

Figures are from the flow at commit 9a9edce (tile run 7, top runs 6 to 8 and the top ECO) and
the runs named in the last column; runs/ holds the records and runs/runs.rst the table of runs.
"Flat 1" is the flat timing script on top run 8 with tile run 7.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV | slack not negative at sign-off | tile +30.5 ps; **top -57.1 ps** (235 endpoints, S1 ready flops), **-85.6 ps after its ECO** (383); flat -94.1 ps | tile 7, top 8, top ECO, flat 1 |
| Hold | slack not negative | tile +4.0 ps; **top -167.0 ps** (func, FF) and **-438.8 ps** (shift, SS, scan hops into the fabric domain); after the ECO **-71.4 ps** and **-430.0 ps**; flat -167.0 ps (FF) | tile 7, top 8, top ECO, flat 1 |
| Micro-ops accepted per cycle | 4 | 4.0 (`accept_rate`) | bench, `workload` |
| Drained per tile per cycle | 2 | 2.0 (`drain_rate_per_tile`) | bench, `drain_burst` |
| Ready micro-op, port to drain | at most 8 cycles | 7 (`ready_latency_cycles`) | bench, `latency` |
| Tile utilization at placement | 62% | 62.1% with taps (flow report); 69.2% after routing (sign-off) | tile 7 |
| Top channels | at most 10 um | west 9.936, spine 9.990, strips 9.990 um; gaps 5.184 um | top 6 |
| Top outline | about 2:1 | 295.056 x 147.150 um, 2.01 | top 6 |
| SLVT share | at most 35% of cells | tile 7.3% routed; top 18.9% at placement | tile 7, top 6 |
| Routing | no overflow, no violation | tile 0 and 0; top 0 overflow, 0 violations after 9 iterations, and 0 after its ECO | tile 7, top 8, top ECO |
| Idle power | at most 18% of full load | 12.3% (estimate, synthesized netlists) | power 1 |
| Two clusters at full rate | at most 40% of full load | **69.2%, missed** (estimate) | power 1 |
| Static IR drop at 1.25x full load | at most 3% per rail (0.8% tile, 1.6% top) | tile 0.18% (1.29 mV), map in runs/dq_tile_ir_VDD.png; **top not measured** (its activity needs the netlist that yosys rejects) | tile 7 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top draw 29 of 30 and 16 of 20; tile draw 29 of 30 and 14 of 20 | top 8, `--only mutants` |
| Coverage | 90% of lines and branches | top 100% of lines, 98.0% of branches; tile instance 98.5% and 91.5% with the test clock arm excluded | top 8, tile 7 |
| Clocks | skew and port skew from sign-off | tile skew 41 ps, port registers 29 ps; **top port skew 197 ps** against 62.5 (94 of 899 port registers), **125 ps after the ECO** | tile 7, top 8, top ECO |
| Cells | planned 23,000 a tile, 15,000 top, 199,000 placed | 15,402 a tile and 21,316 top placed (taps included), 144,532 in all | tile 7, top 6 |
| Sign-off | SIGNOFF PASS at both levels | tile: 24 checks pass, electrical open; top: 7 pass, 10 more pass but fail on pending rows written before the run, 14 open; top ECO (timing, grid and logic only): corners, parasitics, sdc, constrained and exceptions pass | tile 7, top 8, top ECO |

## Open

- **Top timing.** Run 8 misses setup by 57.1 ps at SS on the path from `rename_uop` and
  `rename_scoreboard` through the scoreboard look-up into the S1 ready flops, and hold by 167 ps
  at FF on scan inputs and by 439 ps in shift mode at scan hops from the core into the fabric
  domain, which the functional constraints leave as crossings. The ECO reached setup -26.4 ps and
  hold +10 ps in both modes on its own estimate before routing, but after its detailed route
  sign-off reads setup -85.6 ps, hold -71.4 ps (func) and -430 ps (shift). Its second hold pass
  under the functional constraints with `test_mode` high does not see the shift-mode hops as
  sign-off does.
- **Top layout faults.** In run 8, inserted buffers and their nets shared names, so yosys could
  not read the netlist; the ECO renamed 11 nets, and the netlist checks now run. 40 supply pins
  of the trunk and delay buffers are on no net in run 8, and still after the ECO's global
  connection, for a reason not yet found. Slew at SS fell from 180 pins (0.543 ns) to 93
  (0.475 ns) with the ECO, and two drivers now carry 27.5 fF against 23.04.
- **Top port skew** is 197 ps against 62.5 ps in run 8: the input skid registers hang on a 129 um
  register-tree leaf net, whose leaf buffer takes 231 ps at SS, so they are clocked about 200 ps
  after the mean, and their input paths carry up to 25 hold buffers in series. The ECO split the
  net, and port skew fell to 125 ps (skid registers at 682 ps against a mean of 557 ps at SS).
- **Top configuration gaps** found once the netlist could be read: the tiles' scan inputs differ
  from the RTL because the chains are stitched after synthesis (equiv, rtl), 174 crossings need
  `[[crossing]]` entries (the reset synchronizer, the mask and read handshakes), and 38 AHB inputs
  that the slave never reads need `[[allow]]` entries with their reasons (structure).
- **Tile electrical**: slew over 0.32 ns at 48 (SS) to 109 (FF) scan enable pins on long
  resistive nets, which repair only sees through their global routes. The ECO splits those nets
  (32 buffers), but its detailed route stopped twice on DRT-1231 at the same flop's SI pin, and
  its retry, a full route, did not finish before this stop.
- **Two-cluster power is 69.2% of full load** against 40% (power 1, an estimate from the
  synthesized netlists with ideal clocks). The part that scales with the micro-op rate is 52.4%
  of full load, well above the 20% budget. Clock gates on the skid buffer's data and on the
  disabled tiles' allocation flops, and isolation of the write multiplexers and tag compares, lower
  both figures in about the same proportion and are not expected to reach 40%. Idle power (12.3%)
  meets its target. `make power-final` repeats the measurement on the routed netlists.
- Not run on routed netlists: `make power-final`, `make scan-shift-moosomin_dq` and
  `make handoff`, which take each level's netlist after its ECO. The top's IR map is not made.
  The top ECO's sign-off run covered only timing, grid and the logic checks.
- The ECO's detailed route redoes most of the first iteration (3,925 violations on the tile,
  22,416 on the top) and takes about as long as the full route (2 hours on the top).
- Mutant survivors: in the tile draw, the history's valid bits and reset, the history and tile
  gates held open, and the allocation pointer, which only picks among equivalent free entries; in
  the top draw, the tile history gate's enable terms and the history valid bits. The tile's control
  score stands exactly at its bar.
- The bench never raises `test_mode`, so the test clock and reset bypass are covered only by the
  scan shift simulation.
- Cell count: 144,532 placed against the planned 199,000, with `ENTRIES` at 26, the largest
  accepted value. No logic is added to reach a size. The specification's locked `cells` figures
  (46,000 for the tile, 30,000 for the top) are twice the requirements' estimates.
- The hand-off SDC files source the sign-off installation's `at_mean_arrival` procedure for their
  port budgets (see the integration notes).

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA, Yosys with read_slang,
Verilator, Icarus Verilog and KLayout, as installed on the chip-design machine image.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench, coverage, mutants, the tile through global placement with its checks, `signoff run --early` on both levels, the floorplan check |
| `make dq_tile-views` | the tile from RTL to GDS, its ECO, and its timing views and abstract from the ECO's database |
| `make moosomin_dq-place`, `moosomin_dq-cts`, `moosomin_dq-grt`, `moosomin_dq-final` | the top through placement, clock tree, global route and GDS |
| `make dq_tile-eco`, `make moosomin_dq-eco` | ECO on a routed database (`dq_tile_routed=` or `moosomin_dq_routed=` names its variant, base by default), written as the variant `eco`, which sign-off, hand-off and the netlist scripts read |
| `make moosomin_dq-routed-picture` | the flow's routing view of the top, made small for runs/ |
| `make handoff` | GDS, abstract, Liberty at three corners, netlist, SPEF and SDC of both levels in build/handoff |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat in sta, with clock insertion and skew at the registers |
| `make reset-sim` | four-state Icarus simulation: no control output unknown after reset |
| `make scan-shift-dq_tile`, `make scan-shift-moosomin_dq` | every scan chain of a netlist flushed in simulation |
| `make power-synth`, `make power-final` | power of the three workloads on the synthesized or the routed netlists |

build/ may be a link to a folder outside the checkout. The documents are in doc/:
the specification, the interface, the design review table, the floorplan, the tile budgets and
the integration notes.
