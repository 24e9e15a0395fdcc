Top run 9: steering on the warm copies, fabric test clock retapped
==================================================================

Run 9 took ``moosomin_dq`` from synthesis to GDS after the RTL change of commit d889b24, in which
steering reads a copy of each tile's warm flop kept beside it. The tile views are those of the
signed-off tile ECO, kept as the variant ``eco_signed`` (``TILE_DIR`` on make's command line),
because a new tile ECO ran at the same time. The flow scripts are those of commit 9f75a71:
synchronizer pairs kept together in the scan chains, the fabric clock mux's test input moved
along the tree, and a shift-mode hold pass after the functional one.

Placement
---------

With ideal clocks the placed top misses setup by 57.7 ps (TNS -1,800 ps, 106 endpoints), against
-133.8 ps in run 6. No path from a tile's ``warm`` output remains. The failing endpoints by start
and end group::

   rename_uop -> u_steering.s1_ready                   6  -57.7
   u_steering.s1_uop -> u_crossbar.s2_payload_north   33  -48.9
   u_steering.s1_uop -> u_input_stage.skid_uop        50  -25.3
   u_steering.s1_uop -> u_steering.hold_strobe         1  -10.5
   u_steering.s1_uop -> u_steering.s1_uop             14   -9.0
   u_steering.s1_uop -> u_crossbar.s2_wakeup           2   -2.4

The scan chains hold 240 to 245 flops each, and every synchronizer's first stage is followed by
its own second stage.

Clock tree
----------

The first attempt stopped at the end of the stage: the shift-mode pass had added input delays on
the AHB inputs against the core clock, and an input delay given from a reference pin can be
neither replaced nor unset in OpenROAD. The pass now times the scan hops only. The second
attempt::

   trunk: 0 delay buffers, 2 root delays on 3 roots, tile clock pins at 223.3 ps, registers' mean 531.6 ps
   fabric clock in test mode: registers' mean 987.7 ps against the core's 531.6 ps, 30 taps, moved back 19
   fabric clock in test mode: registers' mean 541.2 ps
   port registers: 898, 1 delay buffers, clock arrival 515.1 to 572.8 ps, registers' mean 531.2 ps

The tree builder had again put the mux's test input behind a chain of delay buffers, and the
retap took 19 of them out. Hold repair added 930 buffers in the functional pass and 187 in the
shift pass (scan hops into and out of the fabric registers, -56.6 ps before it). After the tree::

   slow: setup WNS -0.1 ps, TNS -0.1 ps, hold WNS 10.8 ps, TNS 0.0 ps
   fast: setup WNS 229.4 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps

against -84.3 ps of setup after the tree in run 7.

Global route
------------

The global route ended with no overflow (M2 45.9%, M4 46.5% of their resources). Repair on the
global routes began at -126 ps and ended at -49.5 ps with 11 endpoints left. Timed afresh from
the global routes with the functional constraints, the database misses setup by 129.6 ps at SS
(1,081 endpoints) and hold by 34.0 ps::

   u_steering.s1_uop -> u_input_stage.skid_uop      569  -129.6
   u_steering.s1_uop -> u_credits.credits            40  -106.1
   u_steering.s1_uop -> u_crossbar.s2_port            2   -92.2
   u_steering.s1_uop -> u_crossbar.s2_payload_south  99   -81.4
   u_steering.s1_uop -> u_steering.s1_uop           212   -75.6

The worst path launches from an S1 register on the gated block clock at 619.4 ps and is captured
by a skid register at 506.6 ps. The block gate (ICGx1) drives its tree's first root delay buffer
over a long wire (24.9 fF, 317.7 ps of slew, 135 ps through the gate and 80 ps through the
buffer), which the placement estimates of the tree step did not show. The clock script now makes
the block gate an ICGx4 and puts each root delay beside the driver of its net. Those changes
apply from the next tree build; run 9 went on to detailed routing with the clock tree it had,
since a new tree and global route would not have finished routing within the session.

The first attempt at the last stages rebuilt the top from synthesis, because the functional SDC
and the RTL had changed on disk after the global route (a guard for the views and the warm-copy
assertion). It was stopped in placement, and the routing, fill and final steps ran by the flow's
``do-`` targets on the global route of run 9 as it stood.

Detailed routing and GDS
------------------------

On 12 threads the detailed route converged in 2 h 2 min (20,515, 6,284, 5,481, 821, 326, 151,
81, 34, 19, 19, 12, 4, 4, 0 violations). The GDS merges the signed-off tile ECO's layout. The
routed top has 24,886 cells besides the tiles, 24.5% of them SLVT, and its channels are those of
the floorplan.

Sign-off
--------

The whole ``signoff run`` (``-D variant=base -D tile=eco_signed``, recorded, 24 minutes on 12
threads)::

   SIGNOFF FAIL moosomin_dq (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - top ECO 2
     - top run 9
   * - setup, func, SS
     - -122.4 ps (784 endpoints)
     - -125.3 ps (1,043 endpoints)
   * - hold, func
     - -25.0 ps SS, -15.2 ps FF
     - met at SS, -16.2 ps TT, -26.4 ps FF (74 endpoints)
   * - hold, shift
     - -366.1 ps SS (53 endpoints, AHB inputs)
     - -47.4 ps SS (96), -34.5 ps FF (133), scan hops between core and fabric registers
   * - slew over 0.32 ns
     - 57 pins
     - 224 pins at SS (0.734 ns at worst)
   * - port skew
     - 67.5 ps at 1 register
     - 85.5 ps at 19 of 900 registers
   * - clock slew over 60 ps
     - 60.065 ps at 1 pin (TT)
     - 243.2 ps at 2 pins (TT), the hold counters
   * - IR drop
     - 0.60% VDD, 0.79% VSS
     - 0.54% VDD, 0.67% VSS (``make ir-map``)

drc, lvs, equivalence, the RTL proof, gatesim, crossings, mutants, grid and power pass. ``levels``
fails because the tile's sign-off that it finds for ``eco_signed`` predates the top's RTL change;
the tile ECO 3 sign-off passed after it, but run 9 was built on the older tile views.

Run 9 had no ECO, so its slew, skew and hold figures are those of the flow alone, where top ECO 2
had two rounds behind it. The shift-mode AHB inputs no longer miss: the fabric registers are
clocked beside the core registers in test mode, and what is left in shift mode are scan hops
between the two domains (47.4 ps at most), which the hold pass after the tree had repaired on
placement estimates.

Flat timing of run 9 with the signed-off tile (``scripts/flat_timing.tcl``, "flat 3")::

   flat slow: setup WNS -125.3 ps, TNS -44176.9 ps, hold WNS -29.2 ps, TNS -240.5 ps
   flat fast: setup WNS 246.4 ps, TNS 0.0 ps, hold WNS -53.2 ps, TNS -4246.3 ps
   clock top     1933 registers, insertion 314.3 to 648.1 ps, mean 547.3 ps, spread 333.8 ps
   clock tile0   2660 registers, insertion 506.4 to 547.6 ps, mean 520.7 ps, spread 41.2 ps

The worst setup path is the one sign-off names, and its cause is the clock, not the logic. The
S1 register launches on the gated block clock at 571.7 ps, and the crossbar's payload register
captures on the register tree at 446.5 ps, so 125 ps of the cycle go to skew. Three hold buffers
from the repair after the tree and at the global route (137, 43 and 51 ps) stand on the same
path. The block gate drives its tree's first buffer over a long wire as an ICGx1, which the tree
step timed on placement estimates. The clock script's changes (an ICGx4 block gate, root delays
beside their driver) address it from the next tree build, and hold repair against that tree
would then not need the buffers on these paths. The worst hold paths at FF run from
``rename_uop`` into skid registers clocked 90 ps after the mean arrival.

Scan shift of both netlists (``make scan-shift-moosomin_dq`` with run 9's top) flushes every
chain, and the chain trace finds every synchronizer's first stage followed by its own second
stage::

   scan shift passed: 8 chains, flops 2903 2901 2901 2901 2901 2905 2901 2900, inverted 1 1 1 1 1 1 1 0, at least 128 bits compared on each

A trial tree build with the clock script's new block gate and root delay placement ran on run 9's
placement (variant ``run10``, tile ECO 3's views). Its first attempt stopped with EST-0104 at the
first root delay, since the gate's resize left the parasitics stale; the script now estimates
them again. The second attempt::

   trunk: 0 delay buffers, 5 root delays on 3 roots, tile clock pins at 223.3 ps, registers' mean 521.8 ps
   fabric clock in test mode: registers' mean 1037.8 ps against the core's 521.8 ps, 33 taps, moved back 22
   port registers: 898, 33 delay buffers, clock arrival 500.3 to 608.6 ps, registers' mean 525.3 ps

Setup repair ended at -10.3 ps (one endpoint) against run 9's -0.1 ps, and hold repair inserted
2,524 buffers in the functional pass and 204 in the shift pass, against 930 and 187. On placement
estimates the change is therefore not better, and it must be judged at the global route, where
run 9 lost its 125 ps, before a route is started on it.

Not run or not checked
----------------------

- No ECO ran on run 9, and the trial tree build above stopped at the tree; it was not routed.
- Power of the three workloads was not measured on run 9's routed netlist (power 2 stands).
- The hand-off was not rebuilt from run 9, since its ECO variant is still top ECO 2.
