Top run 21: the register tree routed first
==========================================

Run 21 took the top from synthesis to its global route with the committed files of commit 136a9d1
(``make moosomin_dq-place moosomin_dq-cts``, then ``make moosomin_dq-grt``), on tile run 9's ECO
views, at 12 threads. The RTL is that of commit 57abbf3. Timing is at SS for setup and FF for hold,
on the flow's own estimates unless sign-off is named.

Up to the tree
--------------

Placement and the tree gave top run 17's figures (``moosomin_dq_4_cts_timing.txt``)::

   stage 3_place: cells 21727, utilization 79.4%
   slow: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 20.5 ps (after the tree)
   core registers: 1867, clock arrival 459.7 to 555.7 ps, mean 509.9 ps
   tile clock pins: 201.7 to 202.5 ps

Global route
------------

- Run 21a, the committed layer adjustments (0.25 on M2 to M4, 0.1 on M5 to M7) with the tree
  routed first: overflow after 30 rounds, then a restart with the spacing rule of
  ``clk_trunk_centre_net8955`` dropped (GRT-0273). Run 17's tree had converged after 28 rounds
  with the same settings; on this machine's installed router it did not. Stopped in its second
  round, 23 minutes in.
- Run 21b, the same tree with the adjustments of top run 20e (0.15 on M4 and 0.0 on M6, the rest
  as committed, set through an option of ``grt.tcl`` that was not committed; these values are now
  ``grt.tcl``'s defaults, which give the same per-layer settings) and the tree routed first: no overflow after 11 rounds, about 4 minutes, 510,789
  um. The 62 tree nets routed alone in about a second, and their guides replaced the flow's.

Run 21b on its global routes (``moosomin_dq_5_1_grt_timing.txt``), against top run 18b's global
route of run 17's tree with the committed settings::

                                run 18b                 run 21b
   slow setup WNS               -272.5 ps               -81.2 ps
   slow setup TNS               -79,145.2 ps            -1,738.6 ps
   fast hold WNS                -97.6 ps                -6.8 ps
   setup violations             744                     118

Run 21b's core registers are clocked at 481.2 to 578.2 ps on the global routes (mean 528.2 ps,
against 509.9 ps after the tree); in run 18b S1's ready bit 3 was clocked at 708.8 ps.

The worst endpoints are now S1's ready bits (6, -81.2 ps), S2's ready bits (6, -56.2 ps), the skid
buffer (40, -41.6 ps) and S1's micro-op register (66, -23.1 ps): unrepaired wire, since the flow
leaves all repair to the routed database's ECO.

Detailed route
--------------

Run 21b's global route was detail-routed at 12 threads (``make moosomin_dq-final``)::

   violations after iteration  1: 22,435   2: 8,170   3: 7,931   4: 1,840   5: 972   6: 650
                               7: 462
                               8: 380   9: 299   10: 289   11: 169   12: 103   13: 48
                              14: 45   15: 43   16: 23   17: 15   18: 15   19: 15   20: 3
                              21: 3    22: 0

Run 18b's route had converged after 13 iterations (6,500, 6,148 and 795 after the first three).
Here the first iterations left three times as many violations, and from the tenth iteration on
they stood in one spot: at iteration 10, 153 of 169 lay at x = 105 to 125 um, y = 70 to 80 um in
the spine, most on M2 to M4 (end-of-line keep-out, shorts and spacing), between signal nets. The
first buffers of the free and the gated trees stand there (``clkbuf_1_0_0_clk_regs`` at x = 108
um, ``clkbuf_1_0_0_block_clk`` at 98 um), and the tree's straight guides now pass through it on
M4 and M6. Iterations 14 and 15 took 10 to 15 minutes each. The route ended with no violation
after 22 iterations, in 1 h 58 min (460,327 um of wire), and the finish stages followed. The flow's
report on the routed database (its own extraction, no ECO)::

   slow: setup WNS -76.5 ps, TNS -6624.1 ps, hold WNS 8.3 ps
   fast: setup WNS 161.5 ps, hold WNS -6.5 ps, TNS -36.2 ps
   setup violations 299, hold violations 12
     u_steering.s1_ready           8 endpoints, worst -76.5 ps
     u_input_stage.skid_uop      212 endpoints, worst -74.8 ps
     u_crossbar.s2_ready           6 endpoints, worst -66.8 ps
     u_steering.s1_uop            70 endpoints, worst -48.5 ps
   core registers: 1867, clock arrival 456.2 to 567.2 ps, mean 515.2 ps
   tile clock pins: 187.5 to 192.5 ps

The core registers are clocked as the tree step estimated (459.7 to 555.7 ps, mean 509.9 ps).

Sign-off before any ECO
-----------------------

The whole ``signoff run`` on run 21b's finished database (``-D variant=run21b -D tile=eco``, 8
threads, 22 minutes)::

   PASS  lock, design, placement, grid, size, structure, equiv, crossings, macros, bench,
         parasitics, corners, lvs, rtl, routing, coverage, power, ir, gatesim, exceptions,
         constrained, sdc, drc, mutants, levels, goals (26)
   OPEN  slack        setup/func/SS: -0.058936 ns, rename_scoreboard[252] to
                      u_steering.s1_ready[5]; 191 of 5244 endpoints miss
                      hold/func/FF: -0.006421 ns, u_input_stage.skid_uop[147] to
                      u_steering.s1_uop[146]/SI; 10 of 5191 endpoints miss
                      hold/shift/SS: -0.048759 ns, scan_en to u_input_stage.skid_uop[488]/SE
                      (36 endpoints); TT -0.050191 ns (56); FF -0.047069 ns (81)
   OPEN  electrical   slew/func/SS: 160 pins over; worst _21549_/B2 0.5451 ns (at most 0.32)
                      capacitance/func/SS: 1 pin over; _20233_/Y 47.32 fF (at most 46.08)
   FAIL  clocks       13 of 14 items passed: every clock item passes, and the pending row
                      moosomin_dq:clocks had nothing left to hold ("remove the row")
   FAIL  record       setup, power (27.509 against 28.925 mW) and excepted endpoints off the
                      recorded top run 9
   SIGNOFF FAIL moosomin_dq (not signed off): 26 passed; failed: clocks, record;
   open: slack, electrical

Against run 18b's sign-off before its ECO: setup -278.4 to -58.9 ps (1,051 to 191 endpoints), hold
-125.1 ps (SS) to -6.4 ps (FF), slew 485 to 160 pins, port skew 135 ps to passing. The pending row
``moosomin_dq:clocks`` is removed.

The ECO
-------

``make moosomin_dq-eco moosomin_dq_routed=run21b`` started after the route. Before any edit, on
sign-off's extraction, the session read setup -61.90 ps and hold -6.42 ps, 3 ps from sign-off's
setup. It split 5 clock loads, dropped the spacing rule of 37 nets, and repaired (352 setup
endpoints, 1,125 and then 28 hold endpoints; 141 and 25 hold buffers) to, on its own estimates::

   worst slack max 11.74
   worst slack min 20.00

No endpoint was left for the blind hold buffers in either mode (0 in round 0). It held 23,545
unchanged cells in place and unrouted 11,781 nets. Its incremental global route ended without a
restart (no GRT-0273). The session that was running when the last record was committed stopped
with it; the ECO ran again from its start, repeated the same repair to the digit, and its
detailed route (12 threads, 1 h 44 min) went::

   violations after iteration  1: 27,832   2: 5,273   3: 3,934   4: 778   5: 324   6: 200
                               7: 124     8: 82      9: 64    10: 64   11: 56   12: 55
                              13: 55     14: 14     15: 10   16: 5    17: 3    18: 3
                              19: 1      20: 1      21: 1    22: 0

From iteration 9 on, the remaining violations were mostly shorts and end-of-line spacing on M2 and
M3, and each iteration's CPU time equalled its elapsed time (one worker busy), 5 to 24 minutes
each. Where they stood was not written out.

Sign-off of the first ECO round
-------------------------------

The whole ``signoff run`` on the ECO's database (variant ``eco``, tile ``eco``, 12 threads, 15
minutes)::

   PASS  27 checks, among them drc, lvs, routing, equiv, gatesim, clocks, ir, mutants
   OPEN  slack        setup/func/SS: -0.11962 ns, rename_scoreboard[142] to
                      u_crossbar.s2_ready[0]; 40 of 5244 endpoints miss
                      hold/func at SS, TT and FF: pass
                      hold/shift/SS: -0.058127 ns, scan_en to u_input_stage.skid_uop[488]/SE
                      (41 endpoints); TT -0.054609 ns (52); FF -0.050474 ns (61)
   OPEN  electrical   slew/func/SS: 24 pins over; worst _21549_/B2 0.5497 ns (at most 0.32)
                      capacitance: pass
   FAIL  record       cell area, excepted endpoints, power (27.649 against 28.925 mW) and wire
                      length off the recorded top run 9
   SIGNOFF FAIL moosomin_dq (not signed off): 27 passed; failed: record;
   open: slack, electrical

The flow's own report of the finished database reads the same worst setup (-119.53 ps). Against
sign-off before the ECO: functional hold went from -6.4 ps to passing, capacitance to passing, slew
from 160 to 24 pins, and setup from -58.9 to -119.6 ps (191 to 40 endpoints), which is 131 ps
below what the ECO read after its repair (+11.7 ps). Two causes were read from the paths:

- Setup. The worst paths run from the rename scoreboard's ports on the north-west corner through
  one buffer tree into the ready look-ups along the spine. The net ``net11030`` (driver
  ``wire11031`` at x = 6 um, y = 103 um) reaches twelve loads from x = 18 to 113 um at y = 76 um;
  after the route its far loads see 0.44 ns of slew and 0.24 ns of wire delay, and the look-up's
  last gate at x = 136 um drives the ready register at x = 76 um over 60 um (36 ps of wire,
  0.149 ns of slew). The ECO had estimated such rerouted nets from their placement; their
  loads stand in the spine, the most congested part of the global route outside the tiles, around
  the place where run 21b's own route had converged slowly (x = 105 to 125 um). How far each
  route strayed from its estimate was not measured net by net.
- Slew. The pins over the limit are the far loads of such nets along the spine: three of the
  scoreboard's buffer trees (``net8102``, ten loads from x = 7 to 131 um, 0.55 ns; ``net11030``
  and ``net11025``, 0.44 and 0.36 ns) and single crossbar nets of 90 to 145 um (0.32 to 0.36
  ns), which repair had judged on the same estimates.
- Shift-mode hold. The functional constraints hold scan_en at 0 and give it no input delay, so
  once the ECO took its case analysis off for the shift pass, scan_en was an input of no clock and
  no hold path from it was timed there: the ECO read +20.0 ps of hold, and sign-off's shift mode,
  which gives scan_en a minimum delay of 0 at the registers' mean clock arrival, read -58.1 ps at
  the skid buffer's SE pins (their leaf clock 88 ps later than the reference register's).

The flat timing script on this database (``make flat-timing``) failed at the slow corner, as
sign-off's setup figure says it must. The top's scan shift simulation (``make
scan-shift-moosomin_dq``) passed.

Second ECO round
----------------

The ECO now sets scan_en's shift-mode budget in its shift pass as sign-off's shift mode does
(``DQ_ECO_SCAN_EN_BUDGET``, set by the top's rule), and ``make moosomin_dq-eco-again`` runs a
second round on the first round's database (kept as ``eco1``) with sign-off's extraction of it.

Before any edit, the second round read setup -129.98 ps on sign-off's extraction (sign-off:
-119.62 ps, 10 ps apart) and, with scan_en's budget set, shift-mode hold -58.20 ps (sign-off:
-58.13 ps). Its repair ended at, on its own estimates::

   worst slack max 2.49       (setup margin 25 ps not reached at 9 endpoints)
   worst slack min 20.00      (64 functional and 13 shift-mode hold buffers)

and it unrouted 4,545 nets. That run was stopped in its detailed route for the trial below, and
then run again from its start with the same settings.

Trial: estimates scaled by the measured ratio. The placement estimate of wire capacitance was
compared with sign-off's extraction on the first round's routed database, for a random eighth of
the signal nets with a half-perimeter over 10 um (761 nets, a scratch script, not committed)::

   half-perimeter   spine: median  p90      strips: median  p90
   10 to 30 um             1.26    1.47             1.25    1.43
   30 to 60 um             1.39    1.60             1.31    1.48
   60 to 100 um            1.45    1.62             1.31    1.53
   over 100 um             1.15    1.48             1.41    1.56

The nets of the worst setup paths stood at 2.3 to 3.0 (``_03567_``: 10.8 fF estimated, 24.9 fF
extracted; its route climbs from the spine at y = 72 um to M6 and M7 at y = 112 um over the
tiles and back). The second round was run with the signal wire estimates scaled by 1.4. Repair
then read -154.9 ps during its moves and ended at -124.9 ps at 704 endpoints (221 at its start):
every net that repair touches loses its extracted values for an estimate, and a scaled estimate
is worse than the extraction it replaces on most such nets. The trial was stopped before its
route and the option was not kept.

The second round, run again from its start with the committed settings, repeated its first
repair to the digit (+2.49 ps and +20.00 ps, 4,545 nets unrouted). Its detailed route (12
threads, about 40 minutes) went::

   violations after iteration  1: 20,005   2: 4,030   3: 2,738   4: 689   5: 305   6: 252
                               7: 146     8: 98      9: 38    10: 33   11: 7    12: 2
                              13: 2      14: 0

The whole ``signoff run`` on its database (variant ``eco``, 12 threads, 15 minutes)::

   PASS  27 checks, among them drc, lvs, routing, equiv, gatesim, clocks, ir, power, mutants
   OPEN  slack        setup/func/SS: -0.12164 ns, rename_scoreboard[139] to
                      u_steering.s1_ready[7]; 82 of 5244 endpoints miss
                      setup at TT +44.9 ps and at FF +132.8 ps; hold/func: +28.9 ps (SS),
                      +22.8 ps (TT), +13.4 ps (FF)
                      hold/shift: -0.035951 ns (SS), -0.036718 ns (TT), -0.035156 ns (FF),
                      rst_n to u_reset_sync.stage[0][0]/D (1, 1 and 3 endpoints)
   OPEN  electrical   slew/func/SS: 34 pins over; worst _21549_/B2 0.5725 ns (at most 0.32)
                      capacitance: pass
   FAIL  record       cell area (3,103.6 um2), excepted endpoints, power (27.688 against
                      28.925 mW) and wire length (467,882 um) off the recorded top run 9
   SIGNOFF FAIL moosomin_dq (not signed off): 27 passed; failed: record;
   open: slack, electrical

Against the first round: scan_en's shift-mode hold is mended (its budget now set in the ECO), and
the one shift-mode miss left is ``rst_n`` into the reset synchronizer's first stage, a path that
the functional constraints take out of timing (the reset enters asynchronously), so that the ECO's
shift pass, which uses the functional constraints with test_mode high, does not see it either. Setup
stays where it was (-121.6 against -119.6 ps) and slew is over at 34 pins (24): the worst path
again crosses one rebuffered scoreboard net (``rebuffer12165``, six loads, 57.9 fF) with 0.207 ns
of wire delay into the same look-up gate (``_34260_``) as in the first round, and ``net8102``
still reaches its far load at 0.57 ns. Repair resizes or splits such a net, re-estimates it from
its placement, reads its slew and delay as mended, and the route again takes the long way.

A probe of the second round's database (a scratch script, not committed) walked the fan-in of
the two worst ready registers back to ports and registers, at most 14 cells deep::

   u_crossbar.s2_ready[0] at x = 76.0 um: 1,227 cells from x = 0.1 to 276.0 um, median 90.5 um;
     starts: 256 rename_scoreboard ports, steering's rank_tile (44) and rank (21) registers,
     S1's micro-op (13), warm (7), credits' has_credit (5), mask (5) and others
   u_steering.s1_ready[7] at x = 91.1 um: 2,144 cells from x = 0.1 to 256.9 um, median 79.7 um;
     starts: 255 rename_scoreboard ports, the skid buffer's micro-op registers (72), S1's
     micro-op (13), rank (9) and others

Each ready bit's cone joins the whole scoreboard, entering at the west edge, with per-tile state
(ranks, credits, warm) that stands along the spine as far east as the last tile, so placement
spreads the look-up between the two.

Three ECO attempts at top setup are now recorded: the first round (-119.6 ps), the second round
(-121.6 ps) and the scaled-estimate trial (-124.9 ps on its estimates, not routed). Before any ECO
the routed run 21b read -58.9 ps: the ECO rounds mend most endpoints (191 to 40 and 82) and make
the worst worse. The limit is the spine: the scoreboard's look-up trees run 100 to 130 um along a
channel of 10 um whose routes climb over the tiles, which no estimate from placement sees.

The flat timing script on the second round (both levels' netlists with the flow's extraction)::

   flat slow: setup WNS -84.5 ps, TNS -2492.8 ps, hold WNS -5.9 ps, TNS -10.8 ps
   setup violations 91, hold violations 4
   clock port registers 1998, insertion 143.7 to 576.5 ps

It stopped after the slow corner, as ``make flat-timing`` does on a failing corner. The fast
corner, run after it on its own (``make flat-timing-fast``)::

   flat fast: setup WNS 162.1 ps, TNS 0.0 ps, hold WNS -12.7 ps, TNS -1164.7 ps
   setup violations 0, hold violations 237

Its worst hold paths run from the rename inputs into the skid buffer (``rename_uop[48]`` to
``skid_uop[48]``), whose input budget the flat session counts from a reference register clocked
at 280.4 ps against 359.6 ps at the capture register; sign-off reads this mode's hold at FF as
+13.4 ps, with the reference at the port registers' mean (328.0 ps). Why the flat session's
reference stands 48 ps below that mean was not traced.

Hand-off and scripts on the second round
----------------------------------------

On the second round's database, with tile ECO 4:

- ``make scan-shift-moosomin_dq``: passed, 8 chains of 2,900 to 2,905 flops, at least 128 bits
  compared on each (the first round had passed too).
- ``make handoff``: built and read back every view of both levels (GDS in KLayout, LEF in
  OpenROAD, Liberty and SDC in sta). The top's netlist with its SPEF and the hand-off SDC read the
  same worst slacks as sign-off in the functional mode (setup -121.6, +44.9 and +132.8 ps and
  hold +28.9, +22.8 and +13.4 ps at slow, typical and fast) and -36.0, -36.7 and -35.2 ps of
  shift-mode hold; its Liberty model read setup -61.0 ps and hold +62.6 ps at slow inside the
  read-back's wrapper. The shift-mode setup at typical (2,992.8 ps) differs from sign-off's
  (5,783.7 ps); that difference was not traced.
- ``make ir-map`` and ``make power-final``: runs/power_routed.rst.

Not run or not checked
----------------------

- Run 21a was stopped in its second round; whether it would have converged later is not known.
- The ECO's shift pass still uses the functional constraints with test_mode high; sign-off's
  shift-mode constraints were not read there, so paths that the functional mode excepts (the
  reset synchronizer's input) get no shift-mode hold repair.
- The flat timing script's fast corner was not run on the first ECO round, and the cause of its
  hold misses on the second round was not traced.
- Whether the spot at x = 105 to 125 um comes from the tree's guides, from the M4 and M6
  adjustments, or from both was not separated.
