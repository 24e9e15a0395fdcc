Top run 23: S1's load multiplexer
=================================

Top run 22a after its ECO missed setup at SS by 74.3 ps at 124 endpoints (sign-off), all of them
S1's micro-op flops behind S1's load enable. A probe of the routed database before the ECO
(``6_final.odb`` of variant v0, the flow's extraction, a scratch script that is not committed)
traced the worst path, ``u_steering.s1_ready[2]`` into ``u_steering.s1_uop[57]`` at -129.2 ps::

    arrival (ps)  point                        place (um)
       649.0      s1_ready[2] clock-to-output  (ready bit near the look-ups)
       830.7      first steering gate          (197.6, 72.1)
      1298.3      load enable driver           (205.8, 74.5)
      1644.5      load term of bit 57          (22.2, 141.2)
      1742.5      buffer                       (58.1, 140.9)
      1822.7      D of s1_uop[57]              (109.3, 140.4)

Synthesis had merged the skid buffer's read selection with S1's load: each S1 bit's D input was
an AO21 beside its flop, fed by a load term (the enable ANDed with the skid buffer's selected bit)
that sat beside the skid buffer's flops. S1's load enable therefore reached 576 gate pins, half of
them by the skid buffer at the west end of the strips, and the path above ran from steering at
x = 206 um west to x = 22 um and back east to the flop at x = 109 um: 524 ps from the enable's
driver to the D pin.

Run 23 took the top from synthesis to its global route in two variants, side by side on 7 threads
each, in scratch checkouts with their own build folders and the signed-off tile's views (tile run
9's ECO). Timing is the flow's, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Global route
   * - 22a
     - (commit 318e694's RTL)
     - +8.5 ps
     - -61.5 ps, 119 endpoints, hold -18.7 ps; 503,572 um, no overflow after 12 extra rounds
   * - 23a
     - ``next_uop`` kept as a net of its own through synthesis (``(* keep *)``), so that S1's load
       enable meets it only at each S1 flop's load multiplexer
     - +15.1 ps
     - -32.5 ps, 5 endpoints (TNS -46.9 ps), hold -43.9 ps (51); 505,998 um, no overflow after 10
       extra rounds; 23,972 cells, 1,933 flops, SLVT 18.5%
   * - 23b
     - 23a with steering's own copy of S1's source fields (72 flops: each source's cluster
       one-hot and an unused flag, stored so that synthesis does not merge them with S1's flops)
     - +3.5 ps
     - -228.9 ps, 78 endpoints (TNS -3,575 ps); 600,903 um after 27 extra rounds; 2,005 flops

Run 23a's change is a synthesis attribute and leaves every cycle as it was; the bench, coverage
and mutants were run on it (below). S1's micro-op flops left the list of misses on the global
routes. Run 23b's 72 extra flops, which steering reads and placement puts in the spine, took 19%
more wire and missed by 228.9 ps (the ready bits, S2's ready bits and the tiles' write ports), as
the fixed steering registers of runs 22b, 22f and 22g did, so the copy was not kept (it passed the
bench and coverage).

Detailed route
--------------

Run 23a's global route was detail-routed at 8 threads (``make moosomin_dq-final
moosomin_dq_CORES=8``, the count that commit a47e501 pins for that stage) in 2 h 6 min, beside the
tile's sign-off and the bench runs, to no violation after 17 iterations (21,740, 8,370, 8,046,
1,895 and 890 after the first five; run 22a: 17 iterations in 1 h 21 min). The flow's report on
its own extraction::

   Total wire length = 458724 um.
   slow: setup WNS -67.1 ps, TNS -810.3 ps, hold WNS 9.4 ps, TNS 0.0 ps
   fast: setup WNS 243.1 ps, TNS 0.0 ps, hold WNS -28.8 ps, TNS -524.5 ps
   setup violations 51, hold violations 37
     u_crossbar.s2_ready                          5 endpoints, worst   -67.1 ps
     u_steering.s1_ready                          6 endpoints, worst   -45.0 ps
     u_credits.credits                           24 endpoints, worst   -39.2 ps
     u_crossbar.s2_wakeup                         2 endpoints, worst   -29.0 ps
     u_credits.has_credit                         2 endpoints, worst   -28.9 ps
     u_credits.has_two_credits                    5 endpoints, worst   -17.8 ps
     u_steering.s1_uop                            7 endpoints, worst    -6.2 ps

Run 22a read -129.2 ps with a TNS of -13,390 ps here, 246 of its endpoints S1's micro-op flops.
On run 23a S1's load enable misses by 6.2 ps at 7 endpoints, and the worst paths are the
scoreboard look-ups into S1's and S2's ready bits and the credit counters, all within reach of
an ECO round.

First ECO round
---------------

``make moosomin_dq-eco moosomin_dq_routed=base`` on run 23a's routed database, with two additions
to the ECO (both set for the top only): every input gets sign-off's shift-mode hold budget in the
shift pass (a minimum delay of 0 at the core clock's mean register arrival), and register clock
pins over 50 ps of slew at the slow corner are split off their clock net behind a buffer of
their own. Before any edit, on sign-off's extraction, the session read setup -66.86 ps (the
flow had read -67.1 ps on its own) and hold -33.33 ps. The clock rule split six register pins
off five nets (four AHB-Lite read selection flops, a hold counter strobe on a trunk net that the
global route had put at 216 ps, and one credit register). Repair resized 212 cells (142 of them
threshold-voltage swaps), added 12 buffers and 165 hold buffers, and ended at +11.1 ps of setup
and +20.0 ps of hold on its estimates. The ECO then unrouted 10,732 nets, those of every changed
cell and of every cell within 2 um of one in its row, and rerouted them to no violation after 10
iterations. The flow's report on the result::

   slow: setup WNS -149.2 ps, TNS -4300.3 ps, hold WNS 11.5 ps, TNS 0.0 ps
   fast: setup WNS 134.5 ps, TNS 0.0 ps, hold WNS -13.7 ps, TNS -25.9 ps
   setup violations 185, hold violations 3
     u_crossbar.s2_ready                          8 endpoints, worst  -149.2 ps
     u_steering.s1_ready                          8 endpoints, worst  -146.0 ps
   clock pin slew 106.2 ps at u_control.read_select[1]$_DFFE_PP_/CLK

The reroute lost 160 ps against the repair's estimates, as the rounds on runs 21b and 22a lost
100 to 131 ps: the look-up trees into S1's and S2's ready bits, which met the estimates, came
back longer from the router. The split buffers, placed halfway between the leaf buffer and their
flops, drove 32 to 43 um of wire each and left the read selection flops at 74 to 106 ps. This
round was not signed off. Two changes followed: a cell that only changed its threshold voltage
keeps the wires of its nets (the kit's flavours have the same pin shapes), and a split buffer
stands beside its group.

Sign-off before any ECO
-----------------------

The whole ``signoff run`` on run 23a's routed database (``-D variant=base -D tile=eco``, 3
threads beside the ECO rounds), after the tile's own whole run had passed again (below)::

   OPEN  slack        setup/func/SS: -0.071669 ns, rename_scoreboard[38] to
                      u_crossbar.s2_ready[1]; 53 of 5244 endpoints miss, 0.868 ns in all
                      hold/func/FF: -0.033335 ns (29 endpoints), TT -0.008347 ns (3),
                      u_credits.has_credit into u_steering.hold_strobe
                      hold/shift/SS: -0.075216 ns, scan_en to u_input_stage.skid_uop[62]/SE
   OPEN  electrical   slew/func/SS: 138 pins over; worst place6921/A 0.4364 ns
   OPEN  clocks       slew/func/TT: 161.46 ps (at most 60), u_steering.hold_strobe[0]/CLK,
                      2 of 1933 pins
   FAIL  record       setup, hold, power, cells, wire length, excepted endpoints off top run 9
   PASS  the other 26, drc, lvs, routing, equiv, gatesim, bench, coverage, mutants, ir, power
         and levels among them

Setup at SS is -71.7 ps against run 22a's -129.2 ps before its ECO and -74.3 ps after it, and the
total over the misses falls from 13.4 ns to 0.87 ns. S1's load enable no longer leads: the
worst paths are the scoreboard look-ups from ``rename_scoreboard`` at the west edge into S1's
and S2's ready bits, and the credit counters. The hold misses are the kind that every ECO round
has mended (the hold counter strobes at FF, scan_en in shift mode). The clock slew miss is the
hold counter strobe that clock tree synthesis hung on a trunk net of the block clock.

Second and third ECO rounds
---------------------------

The second round (the threshold-voltage rule and the split buffers beside their groups) made the
same repair as the first, kept 125 swapped cells' wires, and unrouted 9,725 nets. Its detailed
route stood at 16 violations for four iterations beside the third round and was stopped, so it
has no result.

The third round is the second with ``DQ_ECO_KEEP_CRITICAL=75`` (a scratch command line, 8
threads, variant ``eco3``): the 970 nets on paths under 75 ps of setup slack after repair keep
their wires as neighbours, and 9,480 nets were unrouted. Its detailed route was still running at
65 violations when this record was written, and it has no result here. Neither option is set in
the committed top ECO yet, since neither has a routed result.

Tile
----

The tile's bench gained a short-reset pass (commit c38ce64), so the tile's whole ``signoff run``
was repeated on the same tile ECO 4 database: **SIGNOFF PASS dq_tile**, 28 checks, setup
+13.8 ps and hold +9.8 ps.

Not run
-------

Flat timing, the scan shift simulations, the floorplan check, power, IR maps and the hand-off
were not run on run 23a, since it has no ECO result. Their latest figures are those of run 22a's
ECO (runs/moosomin_dq_run22.rst), which the hand-off still reads.
