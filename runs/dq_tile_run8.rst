Tile run 8: rebuilt from a clean checkout
=========================================

Run 8 took ``dq_tile`` from synthesis to GDS on a new machine, from an empty build folder, with
``make dq_tile-place dq_tile-cts dq_tile-grt dq_tile-final`` and then ``make dq_tile-views``
(the ECO, its GDS and the views). The scripts are those of commit 460de31, in which the tile's
stages run on 8 threads instead of 4, and the ECO those of commit 369cd39, whose route is
incremental. Timing is at SS for setup and FF for hold, as in the other tile records.

Up to the global route
----------------------

Synthesis to the global route took 25 minutes. Placement, the clock tree and the global route
give the figures of run 7 to the last digit, so the stages before the detailed route repeat
across the change from 4 to 8 threads::

   stage 3_place: cells 15402, utilization 62.1%, slow setup WNS 57.2 ps, fast hold WNS -2.5 ps (ideal clocks)
   clock insertion: flops 2660, 305.9 to 347.0 ps, mean 320.3 ps
   slow: setup WNS 36.8 ps, TNS 0.0 ps, hold WNS 14.9 ps (propagated clocks)
   fast: setup WNS 115.9 ps, TNS 0.0 ps, hold WNS 5.4 ps (propagated clocks)
   stage 5_1_grt: slow setup WNS 31.3 ps, hold WNS 16.5 ps, fast hold WNS 5.9 ps, 0 overflow

Detailed route
--------------

On 8 threads the detailed route converged in five iterations (4,580, 741, 476, 9, 0 violations)
and 1 h 17 min, against 2 h 34 min on 4 threads in run 7, with 93,507 um of wire. The flow's
report on the routed database::

   slow: setup WNS 30.9 ps, TNS 0.0 ps, hold WNS 20.3 ps (propagated clocks)
   fast: setup WNS 111.4 ps, TNS 0.0 ps, hold WNS -1.4 ps (propagated clocks)
   clock insertion: flops 2660, 293.6 to 335.3 ps, mean 307.6 ps

Run 7 had +30.5 ps of setup and +4.0 ps of hold at this point. The routed clock insertion is
22 ps below the 329.9 ps that the global route estimated, which matters to the top's trunk (top
run 10).

ECO
---

The ECO read sign-off's extraction of run 8 and repaired to the same figures as tile ECO 3::

   worst slack max 5.36      (after repair)
   worst slack min 12.00

It held the 18,296 unchanged cells in place and unrouted the nets of the new cells and of their
neighbours within 2 um, 7,207 nets in all, among them the two nets whose wires the route had cut
inside a pin of their own (the cause of the DRT-1231 stops in the first tile ECO)::

   eco: net2639 cut at (33.06 12.375) inside queue\[8\].slot.valid$_SDFF_PN0_/SE
   eco: net3822 cut at (53.01 51.417) inside queue\[7\].slot.uop\[34\]$_DFF_P_/SI
   eco: 7207 nets unrouted for rerouting

The incremental route's first iteration took 24.5 minutes and left 6,437 violations, more than
the 4,767 of tile ECO 3's full reroute, because the rerouted nets, two fifths of the tile, had to
find room among the wires that stayed.
The route then converged in seven iterations (6,437, 639, 318, 14, 2, 2, 0 violations) in 1 h 47
min on 8 threads, which is no shorter than tile ECO 3's reroute of every net (1 h 40 min to
1 h 59 min). With this many touched nets the incremental route saves nothing, but it no longer
stops on DRT-1231. The flow's report on the ECO's result::

   cells 19069, cell area 2698.0 um2, utilization 71.2%, SLVT 7.0%
   slow: setup WNS 13.7 ps, TNS 0.0 ps, hold WNS 22.5 ps (propagated clocks)
   fast: setup WNS 111.0 ps, TNS 0.0 ps, hold WNS 6.6 ps (propagated clocks)
   clock insertion: flops 2660, 293.8 to 334.5 ps, mean 308.9 ps

Sign-off
--------

The whole ``signoff run`` on the ECO's result (``--record``, 8 threads, 24 minutes) passes, and
runs/signoff.csv now holds its figures::

   SIGNOFF PASS dq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_accept_rate=4 synth_cells=15963 die_area_um2=3948.5 core_area_um2=3813.6 cell_area_um2=2698 wire_length_um=94563 power_mw=2.387 period_ns=1.25 setup_slack_ns=0.013837 hold_slack_ns=0.009826 timed_endpoints=13666 exceptions=2 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Figure
     - tile ECO 3 (on run 7)
     - tile ECO 4 (on run 8)
   * - setup slack at sign-off
     - +17.2 ps
     - +13.8 ps
   * - hold slack at sign-off
     - +10.4 ps
     - +9.8 ps
   * - ECO session after repair, setup and hold
     - +5.4 and +12.0 ps
     - +5.4 and +12.0 ps
   * - cell area
     - 2,698.0 um2
     - 2,698.0 um2
   * - wire
     - 94,782 um
     - 94,563 um
   * - power (sign-off's estimate)
     - 2.387 mW
     - 2.387 mW

The ECO session read setup 8.5 ps below sign-off and hold 2.2 ps above it. The IR map from this
run's analysis (``make ir-map``) reads a worst drop of 1.28 mV on VDD and 1.15 mV on VSS (0.18%
and 0.16%), in runs/dq_tile_ir_VDD.png and runs/dq_tile_ir_VSS.png. Scan shift of the ECO's
netlist (``make scan-shift-dq_tile``) passes::

   scan shift passed: 2 chains, flops 1330 1330, inverted 0 0, at least 128 bits compared on each

Not run or not checked
----------------------

- Flat timing, power of the three workloads and the hand-off need a routed top, and none was
  built on this machine.
- ``make signoff`` as one command was not run. Its tile half ran as the separate targets above.
