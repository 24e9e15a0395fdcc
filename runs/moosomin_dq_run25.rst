Top run 25: the build of make signoff from an empty build folder, and the closing round
=====================================================================================

A clean checkout of commit 3500eb5, built by ``make signoff`` on two other machines, failed the
top's sign-off on setup: -19.74 ps from ``rename_scoreboard[242]`` into
``u_steering.s1_ready[6]``, 2 of 5,248 endpoints. That commit's third ECO round had given +1.1 ps
on top run 24a and +0.006 ps when run again, and its detailed route does not repeat, so a clean
build can end either side of zero.

Commit 3347130 adds a closing round (``make moosomin_dq-eco-vt``, ``flow/common/eco_vt.tcl``), and
commit 906d7c2 completes it: on sign-off's own extraction of the third round, the slowest stage
that is not yet SLVT on each path under 5 ps of setup slack moves one flavour faster, and a clock
buffer that drives one register only may move one flavour slower. No cell moves and no net is
routed again, so the slack that the session reads after the swaps is the slack of the database
that it writes. Commit a137fea runs the checks of ``make signoff`` side by side.

This run is the build of ``make signoff`` (its two ``signoff-build`` lines) with the files of
commit a137fea, from an empty build folder on a new machine, and then ``make -j 4 signoff-checks
SIGNOFF_FLAGS=--record`` as one command. The flow scripts of every stage up to the third round
are those of commit 3500eb5 (commit 3347130 moved the ECO session's opening lines into a file of
their own without changing them).

Tile run 25
-----------

``make dq_tile-place dq_tile-cts dq_tile-grt dq_tile-final dq_tile-views`` (8 threads, 1 h 32 min)
repeated tile run 24 to the last digit: the whole ``signoff run`` gives **SIGNOFF PASS dq_tile**
(28 checks) with setup +0.013837 ns, hold +0.009826 ns, 2.3094 mW and 94,563 um of wire, the
figures of tile run 24.

Top run 25 to the second ECO round
----------------------------------

The top's stages (7 threads, 8 for the detailed route) repeated top run 24a at every report that
was compared:

- global route: setup -31.4 ps, TNS -1,954.2 ps, fast hold -5.3 ps, as run 24a;
- detailed route: the same violation counts at each of 13 iterations (19,286, 6,410, 6,038, 865,
  324, 90, 39, 15, 11, 11, 8, 8, 0), 446,479 um, setup -38.4 ps on the flow's extraction, in
  1 h 13 min;
- first ECO round: setup -9.1 ps, TNS -13.4 ps, hold +13.4 ps on the flow's report, as run 24a;
- second round: the session read -9.09 ps and +3.52 ps before its edits, and the flow's report
  gave setup -6.5 ps, TNS -6.7 ps after the route, as run 24a (whose second round had been run by
  hand under another variant name).

Third and closing rounds
------------------------

The third round (``make moosomin_dq-eco-skew``) read setup -13.87 ps before its edits, made the
edits of run 24a's third round (53 slew buffers, 43 barred buffers swapped, 18 useful skew
buffers at 17 registers, 7 hold buffers, 871 nets rerouted) and read +10.73 ps on its estimates.
Its detailed route took 7 iterations (8,261, 986, 643, 48, 15, 15, 0) in 23 min 42 s, against 4 on
run 24a and 5 on its repeat, and left 453,808 um of wire. The flow's report read setup 0.0 ps.
Three runs of this round on the same input have now given three routes.

The closing round (``make moosomin_dq-eco-vt``) read setup +0.01 ps and hold +17.89 ps on
sign-off's extraction of the third round, and made one swap::

   eco_vt: _22180_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, stage 95.6 ps, setup 0.01 to 27.11 ps,
           hold 114.06 ps (endpoint u_steering.s1_uop[17]$_DFFE_PP_/D)
   eco_vt: after the swaps, setup 13.65 ps, hold 17.89 ps

The flow's report on the written database: setup +13.6 ps, TNS 0, hold +32.1 ps slow and +13.2 ps
fast; 25,315 cells, SLVT 16.9%. The whole round, with its extraction and GDS, took about
10 minutes.

Sign-off
--------

The whole ``signoff run`` of the top, with ``--record`` (12 threads, 14 minutes), after the
tile's::

   figures: setup_slack_ns=0.013647 hold_slack_ns=0.016455 power_mw=27.531 cell_area_um2=3102.6
            wire_length_um=4.5381e+05
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moosomin_dq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's setup slack, +13.647 ps, is the closing session's +13.65 ps. The tile's whole run gave
**SIGNOFF PASS dq_tile** with the figures of tile run 24, except its power, 2.3094 mW against the
2.31097 mW that runs/signoff.csv held; the record now holds this run's figures for both levels.

Project checks
--------------

From the same ``make -j 4 signoff-checks`` (build/signoff/summary.txt):

- passed: both sign-off runs, scan shift of the tile (2 chains of 1,330 flops) and of the top
  (8 chains, 2,895 to 2,908 flops), the four-state reset simulation, the floorplan checks (top
  SLVT 16.9% of 25,307 cells, channels within 10 um; the tile placed and routed), the IR maps
  (top 3.99 mV, 0.57%, on VDD and 4.02 mV, 0.57%, on VSS; tile 0.18% and 0.16%), and the hand-off
  with its read-back (the top's slow functional constraints on the hand-off netlist and
  parasitics: setup +13.6 ps; fast: hold +16.5 ps);
- failed, as listed in signoff/pending: flat timing ("flat 10": setup -33.1 ps at 22 endpoints,
  S2's target into tile 4's allocation pointer through the tile's input hold buffer; hold -7.3 ps
  at 5 endpoints, ``scan_in[5]`` into ``u_steering.s1_uop[239]`` and ``rename_uop`` inputs into
  skid registers) and power ("power 9": full load 35.442 mW, two clusters 24.649 mW, 69.5%,
  missed; idle 5.148 mW, 14.5%, met).

The checks took 31 minutes side by side, and the target failed at its end on these two steps.
They ran again on the same databases with the bench of commit f5ce9e7 ("checks 26",
runs/bench_reset_holds.rst), and every figure repeated.
The flat hold figure is 2 ps worse than flat 9 on run 24a's third round; the third round's new
route is the only difference between the two databases apart from the one swap, whose output
has 114 ps of hold slack, and the path was not compared further.

Not run or not checked
----------------------

- ``make signoff`` did not run as one command: its build lines ran as two make commands (the
  tile's, then the top's, the latter started by a script once the former had ended), and the
  checks as ``make -j 4 signoff-checks SIGNOFF_FLAGS=--record``, which is what ``make signoff``
  runs after the build. The tile's whole sign-off and scan shift had also run once by hand on the
  same tile before the checks.
- The closing round was not run on the failing database of the two other machines, which is not
  here: on this build it had 0.01 ps to take up, not -19.74 ps. Its swaps would meet a stage limit
  where every stage of a short path is already SLVT; the round then lists the endpoint
  ("has no stage left to swap") and sign-off fails on it.
- The third round's router difference was not traced.
