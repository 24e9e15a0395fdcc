Top runs 11 and 12: run 11 routed, the input stage without its bypass
======================================================================

Run 11 (the clock tree and global route of ``moosomin_dq_run10.rst``) was detail-routed and read
by the whole ``signoff run``, the flat timing script and the scan shift simulation, so that the
top has a routed database on the signed tile (tile ECO 4) again. Run 12 is the first build of the
input stage without its bypass (commit 57abbf3) and of the clock step's new fabric clock driver
and stronger register clock drivers (commit 821681f). The tile views of both are tile ECO 4's,
with its routed insertion of 308.9 ps given to the trunk (run 11's tree had 307.6 ps, from the
routed tile before its ECO). The stages after placement ran by the flow's ``do-`` targets in flow
variants of their own (``run11``, ``run12``), because the top's flow settings changed on disk
between the stages.

Run 11 routed
-------------

The detailed route ran on 8 threads and took 2 h 46 min. The violations fell from 16,403 after
the first pass to 889 after the fourth and to none at the 14th::

   Total wire length = 436248 um.
   Total number of vias = 384022.
   [INFO DRT-0198] Complete detail routing.

The whole ``signoff run`` on the routed database (``-D variant=run11 -D tile=eco``, not recorded)
read the layout as follows. It had been started after the working tree held the input stage's
change, so its ``rtl`` and ``gatesim`` checks compared run 11's netlist (bypass in place) with
the changed RTL and bench, and failed as they must (889 registers' next states differ, and the
bench fails every run whose first micro-op drains 6 cycles after its transfer). Those two checks
say nothing about run 11 itself.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 11 at sign-off
     - Top run 9 at sign-off
   * - setup, func, SS
     - -84.4 ps, 38 endpoints, TNS -717 ps
     - -125.3 ps, 1,043 endpoints
   * - hold, func, FF
     - -2.8 ps, 2 endpoints
     - -26.4 ps, 74 endpoints
   * - hold, shift, SS
     - -58.3 ps, 53 endpoints (``rst_n`` into the reset synchronizer's first stage)
     - -47.4 ps, 96 endpoints
   * - slew over 0.32 ns, SS
     - 140 pins, worst 0.567 ns at ``_25623_/A1``
     - 224 pins, worst 0.734 ns
   * - clock slew, TT
     - 62.6 ps against 60 at ``u_crossbar.s2_valid[3]``
     - 243 ps at two hold counter flops
   * - port skew, SS
     - 94.9 ps against 62.5, 20 of 900 port registers (``u_input_stage.skid_uop[348]`` late)
     - 85.5 ps, 19 of 900
   * - equivalence, crossings, placement, grid, routing, LVS, IR, power, corners, SDC
     - pass
     - pass

Scan shift through all eight chains of run 11's netlist with tile ECO 4's passed, and the IR maps
from the run's analysis (``make ir-map``, now runs/moosomin_dq_ir_VDD.png and
runs/moosomin_dq_ir_VSS.png) read a worst drop of 4.04 mV on VDD and 5.17 mV on VSS (0.58% and
0.74% of 0.7 V, against 1.6%)::

   scan shift passed: 8 chains, flops 2903 2901 2901 2901 2901 2905 2901 2900, inverted 1 1 1 1 1 1 1 0, at least 128 bits compared on each

The 38 failing setup endpoints at SS fall into these groups (start and end registers, bit
indices dropped):

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Worst (ps)
   * - ``u_crossbar.s2_port`` to a tile's ``wr_valid``
     - 1
     - -84.4
   * - ``rename_uop`` to ``u_steering.s1_ready``
     - 6
     - -83.1
   * - ``rename_scoreboard`` to ``u_crossbar.s2_ready``
     - 5
     - -50.5
   * - ``rename_scoreboard`` to ``u_steering.s1_ready``
     - 2
     - -47.3
   * - ``u_crossbar.s2_valid`` and ``s2_target`` to a tile's ``wr_valid``
     - 2
     - -28.0
   * - ``u_steering.rank`` to ``u_crossbar.s2_payload_north``
     - 3
     - -26.8
   * - ``u_steering.s1_uop`` to the skid buffer (the bypass decision)
     - 18
     - -9.9
   * - ``rename_valid`` to ``u_steering.s1_uop``
     - 1
     - -0.2

The input stage's change removes the rename-input paths into S1 and the skid buffer's dependence
on the bypass decision (25 endpoints). The scoreboard's paths into the ready bits of S1 and S2
stay, as the fourth review warned (row 2), and so do the crossbar's nets into the far tiles.

The worst setup path runs from the crossbar's ``s2_port[3]`` register to tile 7's ``wr_valid[0]``.
Flat timing on the flow's own extraction (``make flat-timing`` with run 11's netlist, which reported
2,174 drivers without parasitics) reads the same path at -296.6 ps and 190 endpoints at SS, with
hold met there (+21.2 ps). At FF it meets setup (+204.9 ps) and misses hold by 22.4 ps at 135
endpoints, the rename inputs into the skid registers that sign-off finds late in its port skew. An OR3x1 at the top drives 33.7 fF to tile 7's edge with 530.7 ps of slew, and
the tile's own hold buffer at that input then takes 305.4 ps::

   750.8 ps   _20258_/Y (OR3x4), 35.4 fF, fanout 10
   1058.9 ps  _34680_/Y (OR3x1), 33.7 fF, slew 530.7 ps
   1364.3 ps  g_tile[7].u_tile/hold5401/Y (HB4xp67)
   1937.1 ps  g_tile[7].u_tile/alloc.pointer_q[1]/D, required 1640.5 ps, slack -296.6 ps

The flow's repair had left that net within its slew limit on global routes. The long nets from
the crossbar to the far tiles are the class that the routed ECO (``flow/common/eco.tcl``) repairs
on sign-off's extraction, and no ECO ran on run 11.

Run 12: the input stage without its bypass
------------------------------------------

Synthesis and placement ran from the changed RTL. With ideal clocks the placed top misses setup
by 58.4 ps at 163 endpoints (TNS -4,193.6 ps), against 65.7 ps at 6 in run 10. The rename-input
paths into ``s1_ready`` are gone. The failing endpoints are now S1's micro-op registers, whose load
enable comes from the in-order stop: the enable mask, the lanes' decisions, ``s1_clears`` and
``s1_load``, which one BUFx10 drives to 63 loads before the load multiplexer at the far end of a
32.6 fF wire::

   897.1 ps   place5295/Y (BUFx6f), s1_clears into s1_load
   979.0 ps   place5275/Y (BUFx10), fanout 63
   1244.2 ps  u_steering.s1_uop[257]/D, required 1185.8 ps, slack -58.4 ps

The port registers fell from 898 to 606, since ``rename_uop`` now ends at the skid buffer.

The tree step met setup after its repair::

   clock drivers made stronger: 4
   trunk: 0 delay buffers, 9 root delays on 1 roots, tile clock pins at 201.7 ps, registers' mean 512.2 ps
   port registers: 606, 13 delay buffers, clock arrival 489.7 to 548.0 ps, registers' mean 512.6 ps, 84 late by over 25 ps
   slow: setup WNS 13.8 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   fast: setup WNS 284.0 ps, TNS 0.0 ps, hold WNS 2.6 ps, TNS 0.0 ps

The global route did not converge. After its 30 extra iterations it stopped with 134 overflow
(69 on M6) and 528,227 um of wire, against 487,819 um and no overflow after 15 iterations in
run 11, so the flow stopped there (GRT-0116)::

   M6              471276        127864           27.13%             2 /  0 / 69
   Total          2822749        800232           28.35%             5 /  3 / 134

The overflowing gcells lie at the spine's mouth (x 2 to 12 um, y 66 to 80 um), where the west
channel's vertical routes turn into the spine, and at the north strip's west end. A single pass
of the router with overflow allowed (``flow/moosomin_dq/congestion.tcl`` on run 12's tree
database) gives the map below and, before any repair, setup -47.4 ps (TNS -563.7 ps) and hold
-0.1 ps at SS and -12.5 ps at FF. A second attempt with overflow allowed in the first route
stopped at the flow's next incremental route (recover power), which allows none.

.. image:: moosomin_dq_run12_congestion.png

(top: horizontal demand against supply, bottom: vertical; white below a quarter, red at full use)

The placement moved the skid buffer's registers out of the west channel: it holds 25 flip-flops in
run 12 against 166 in run 11, and the skid registers' mean position moved east from x = 42.2 to
63.7 um, while S1's micro-op registers moved west from 113.7 to 104.7 um. Without the bypass the
skid registers start the next-group look-up into S1's ready bits, which timing-driven placement
pulls towards steering, so the 288 rename inputs now run from the west edge into the strips and
the spine before they reach a register. That fits the 8% more wire and the crowding at the west
ends. A trial placement (variant ``run12f``, from run 12's floorplan) held the 588 skid registers
in an inclusive region over the west channel (a copy of ``flow/moosomin_dq/place.tcl`` with the
region added, not committed). Global placement then ended with 370,188 um of wire against 350,361 um
at the same overflow in run 12, and detailed placement could not place 13 cells (DPL-0036),
so the west channel has no room for the skid buffer beside what it already holds. The cause of
run 12's congestion is therefore not shown either way.

Power of the change ("power 3")
-------------------------------

``make power-synth`` on the synthesized netlists of run 11 (bypass in place) and run 12 (without),
each with the tile's synthesized netlist and the bench of its own RTL, in power folders of their
own. At full rate the skid buffer already held a group in nearly every cycle, so the bypass was
seldom taken, and dropping its multiplexer and look-up inputs lowered the top's power:

.. list-table::
   :header-rows: 1

   * - Synthesized netlists
     - run 11
     - run 12
   * - full load, whole (top)
     - 18.09 mW (4.82)
     - 17.84 mW (4.57)
   * - two clusters / full load
     - 69.0%
     - 68.6%
   * - idle / full load
     - 12.6%
     - 12.6%
   * - rate-proportional part R / full load
     - 52.1%
     - 51.4%

Clock correction on the global routes, tried and taken out
----------------------------------------------------------

A trial (variant ``flowtest``, run 11's placement with the new clock step) moved the flow's repair
on the global routes into the post-route hook, behind a correction of the clock on the global
routes' parasitics: stronger drivers for register clock pins over 60 ps and a new round of delay
buffers for early port registers. On the global routes 57 port registers were over 25 ps early,
and 6 delay buffers brought that to none. The first attempt stopped when an incremental route
ended with 4 gcells one track over at the west channel's edge (GRT-0116). With overflow allowed,
repair on the global routes then started from -474.1 ps at 1,451 endpoints (run 11 on the same
placement: -216.1 ps at 1,191) and swung between -128 and -296 ps for over 1,000 moves at the skid
buffer's registers, and the run was stopped. The cause of the -474.1 ps was not found (a probe that
reran the steps one by one did not get past the delay rounds in time), so the hook went back to
the committed version and the change is not in the flow.

Not run or not checked
----------------------

- No ECO ran on run 11, and its sign-off was not recorded.
- Run 12 was not routed. Its timing at the global route after repair is not known.
- Run 12's sign-off and flat timing were not run.
