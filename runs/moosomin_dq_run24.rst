Top run 24: the control slave's mend
=====================================

Commit 0d79c70 mends four faults of the AHB-Lite control slave (``dq_control`` and
``dq_control_core``): ``STATUS[1]`` in the data phase of a mask write and in the cycle the core
leaves reset, a new read request or mask transfer taking the late acknowledge of one abandoned by
a fabric reset or by an ERROR at a core reset, and the read data reloading during a core reset.
The change adds two flops (``late_ack_guard``) and a few gates in the fabric domain, none of them
on a path among the misses below, and is laid out once as top run 24a, from an empty build folder
on a new machine.

The tile was rebuilt first (tile run 24) with the committed scripts (``make dq_tile-place dq_tile-cts
dq_tile-grt``, ``make dq_tile-final``, ``make dq_tile-views``, 8 threads) and repeated tile run 9
and its ECO to the last digit (6_final: setup 30.9 ps, hold 20.3 ps, fast hold -1.4 ps; ECO result
19,069 cells, clock insertion mean 308.9 ps). Its whole ``signoff run`` gives **SIGNOFF PASS
dq_tile** (28 checks, setup +13.8 ps, hold +9.8 ps, 2.309 mW).

Global route
------------

``make moosomin_dq-place moosomin_dq-cts moosomin_dq-grt`` (7 threads, the scripts of commit
904691d, which are those of commit 88513d2 for these stages, and the tile views of its ECO) took 16 minutes. The flow's report::

   cells 23702, flops 1935, clock gates 1, buffers and inverters 8853, taps 1675
   Vt share: LVT 30.2%, RVT 51.4%, SLVT 18.4%
   slow: setup WNS -31.4 ps, TNS -1954.2 ps, hold WNS 7.9 ps, TNS 0.0 ps
   fast: setup WNS 268.2 ps, TNS 0.0 ps, hold WNS -5.3 ps, TNS -79.2 ps
   setup violations 143, hold violations 30
     u_crossbar.s2_payload_north                 27 endpoints, worst   -31.4 ps
     u_steering.s1_uop                          111 endpoints, worst   -30.9 ps
   Total wirelength: 492737 um (no overflow after 8 extra rounds)

Run 23a read -32.5 ps at 5 endpoints here with 505,998 um of wire. The netlists differ only in
the control slave, and placement came out differently: S1's micro-op flops are back among the
misses (111 endpoints, -30.9 ps), where run 23a had them at -6.2 ps after its route.

Detailed route
--------------

``make moosomin_dq-final`` (8 threads) routed to no violation after 13 iterations in 1 h 3 min
(19,286, 6,410, 6,038, 865 and 324 after the first five; run 23a 17 iterations in 2 h 6 min).
The flow's report on its own extraction::

   Total wire length = 446479 um.
   slow: setup WNS -38.4 ps, TNS -1748.2 ps, hold WNS 1.8 ps, TNS 0.0 ps
   fast: setup WNS 262.9 ps, TNS 0.0 ps, hold WNS -15.9 ps, TNS -283.8 ps
   setup violations 142, hold violations 61
     u_credits.has_credit                         1 endpoints, worst   -38.4 ps
     u_credits.has_two_credits                    1 endpoints, worst   -34.9 ps
     u_crossbar.s2_payload_south                  7 endpoints, worst   -33.5 ps
     u_steering.s1_uop                          110 endpoints, worst   -33.4 ps
     u_crossbar.s2_payload_north                 15 endpoints, worst   -31.8 ps
     u_credits.credits                            1 endpoints, worst   -31.7 ps
     u_crossbar.s2_port                           2 endpoints, worst   -23.5 ps
     u_steering.s1_ready                          4 endpoints, worst   -20.6 ps
   clock pin slew 46.4 ps at u_crossbar.s2_wakeup[77]$_DFFE_PP_/CLK

Run 23a read -67.1 ps (51 endpoints) and 458,724 um here. The look-ups into S2's ready bits,
run 23a's worst, are at -1.2 ps, and the misses are spread over the credit counters, S1's
micro-op flops and the crossbar's payload registers, each within 40 ps.

ECO
---

Two ECO rounds ran side by side on the routed database, 7 threads each, after one extraction by
sign-off (``signoff run --only parasitics -D variant=base``). Both had every setting of the
committed top ECO, including ``DQ_ECO_KEEP_CRITICAL=75``, so that nets on paths under 75 ps of
setup slack keep their wires as neighbours of changed cells. The first (variant ``eco``, the
command line of ``make moosomin_dq-eco``) repairs setup, and the second (``eco_hold``) had
``DQ_ECO_SETUP=0`` and repaired only slew, hold and clock pins, to see how much of the earlier
rounds' loss came from rerouting repaired setup paths. Before any edit, on sign-off's
extraction, both sessions read setup -38.44 ps and hold -17.67 ps.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Estimated after repair
     - Rerouted
     - Flow's report after the route
   * - ``eco``
     - 183 cells resized and 51 buffers for slew, 79 resized (48 of them threshold-voltage swaps)
       and 4 buffers for setup, 100 hold buffers
     - setup +19.6 ps, hold +11.8 ps
     - 9,601 nets (1,227 critical nets kept, 40 swapped cells kept their wires), 0 violations
       after 9 iterations in 43 minutes
     - setup -9.1 ps at 3 endpoints (TNS -13.4 ps), hold +13.4 ps slow and +3.0 ps fast,
       450,148 um, 25,035 cells, SLVT 17.0%
   * - ``eco_hold``
     - the same slew and hold edits, no setup repair
     - setup -38.4 ps, hold +11.8 ps
     - 8,965 nets (1,850 critical nets kept), 0 violations after 8 iterations
     - setup -38.6 ps at 182 endpoints (TNS -2,394.5 ps), hold +18.1 ps slow and +5.2 ps fast

The round with setup repair lost 29 ps between its estimates and its route, where run 23a's first
round, which rerouted every neighbour, lost 160 ps. The round without setup repair kept the
routed database's setup to 0.2 ps. Keeping the critical nets' wires is what held the route, and
the setup repair itself is worth keeping, so ``eco`` is the round signed off below and
``eco_hold`` was not kept.

Sign-off of the first round
---------------------------

The whole ``signoff run`` on ``eco`` (8 threads, beside the second round below), after the tile's
own whole run::

   OPEN  slack        setup/func/SS: -0.017053 ns, rename_scoreboard[255] to
                      u_steering.s1_ready[5]; 5 of 5248 endpoints miss, 0.05549 ns in all
                      hold/shift/FF: -0.002255 ns, rst_n to u_reset_sync.stage[0][0];
                      1 of 7182 endpoints
   OPEN  electrical   slew/func/SS: 3 pins over; worst input531/A 0.412 ns, hold11101/Y 0.4099 ns
   FAIL  clocks       nothing fails under the pending row moosomin_dq:clocks: remove the row
   FAIL  record       setup, hold, power, cells, wire length, excepted endpoints off top run 9
   PASS  the other 26, drc, lvs, routing, equiv, gatesim, crossings, bench, coverage, mutants,
         power (27.46 mW), ir (0.57% on each rail) and levels among them

Every functional hold item passes, the clock items pass (run 23a had 161.5 ps of clock pin slew),
and setup misses by 17.1 ps at 5 endpoints, the scoreboard look-ups into S1's ready bits. The
session of the second round read -9.09 ps of setup on the same extraction, so sign-off's figure
is 8 ps below the ECO's own reading of it.

Second round
------------

The second round ran on the first round's database with the committed settings (the command
line of ``make moosomin_dq-eco-again``, by hand as variant ``eco2`` so that the first stayed
readable for its sign-off, 7 threads; its variants were then renamed ``eco1`` and ``eco`` as that
target names them). On sign-off's extraction of the first round the session read setup
-9.09 ps and hold +3.52 ps. It split 10 heavy nets, swapped 31 barred hold buffers, repaired 110
slew violations (7 cells resized, 7 buffers), resized 53 cells (29 of them threshold-voltage
swaps) and added 9 buffers for setup, added 40 hold buffers and 4 in the shift pass, and read
+10.9 ps of setup and +13.5 ps of hold on its estimates. It rerouted 2,067 nets (1,151 critical
nets kept, 27 swapped cells kept their wires), to no violation after 10 iterations. The flow's
report::

   slow: setup WNS -6.5 ps, TNS -6.7 ps, hold WNS 19.6 ps, TNS 0.0 ps
   fast: setup WNS 274.9 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps
   setup violations 2, hold violations 0
   cells 25232, Vt share: LVT 28.4%, RVT 54.6%, SLVT 16.9%, 451,407 um of wire

Sign-off of the second round
----------------------------

The whole ``signoff run`` on the second round (variant ``eco``, 10 threads, after the tile's)::

   OPEN  slack        setup/func/SS: -0.014048 ns, rename_scoreboard[242] to
                      u_steering.s1_ready[6]; 3 of 5248 endpoints miss, 0.02351 ns in all
   OPEN  electrical   slew/func/SS: 3 pins over; worst _19996_/Y 0.3421 ns, input455/A 0.3244 ns
   FAIL  clocks       nothing fails under the pending row moosomin_dq:clocks: remove the row
   FAIL  record       setup, hold, power, cells, wire length, excepted endpoints off top run 9
   PASS  the other 26, drc, lvs, routing, equiv, gatesim, crossings, bench, coverage, mutants,
         power (27.50 mW), ir (0.56% VDD, 0.57% VSS) and levels among them
   figures: setup_slack_ns=-0.014048 hold_slack_ns=0.016408 wire_length_um=4.5141e+05

Every hold item passes in both modes (the first round's shift-mode miss at ``rst_n`` is mended),
and the slew pins are others than the first round's. The pending row of the clock items was
removed afterwards, and ``signoff run --only clocks`` on the same database then passed all 13
items.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 23a, no ECO
     - Run 24a, first round
     - Run 24a, second round
   * - setup, func, SS
     - -71.7 ps, 53 endpoints
     - -17.1 ps, 5 endpoints
     - -14.0 ps, 3 endpoints
   * - hold, func, FF
     - -33.3 ps, 29 endpoints
     - passes
     - passes
   * - hold, shift
     - -75.2 ps at SS
     - -2.3 ps at FF, 1 endpoint
     - passes
   * - slew over 0.32 ns
     - 138 pins, 0.436 ns
     - 3 pins, 0.412 ns
     - 3 pins, 0.342 ns
   * - clock pin slew
     - 161.5 ps at TT
     - passes
     - passes

Project checks
--------------

On the second round with the tile's ECO (tile run 24), the steps of ``make signoff-checks`` one by
one:

- Flat timing (flat 8) fails: setup -67.7 ps at the slow corner (31 endpoints, TNS -685.3 ps)
  and hold -7.4 ps at the fast corner (1 endpoint). The worst path runs from
  ``u_crossbar.s2_target[3]`` through a top OR3x1 that drives 20.7 fF at 322 ps of slew into a
  pin of tile 1, where the tile's input hold buffer takes 218.6 ps, to the tile's allocation
  pointer. The tile's Liberty view does not carry that load and slew, so the top's sign-off
  passes the same path. On the first round flat timing read -64.4 ps and -10.4 ps.
- The scan shift simulations pass: the top's 8 chains hold 2,908, six of 2,902 and 2,895 flops,
  and the tile's chains pass.
- The floorplan checks pass: top SLVT 16.9% of 25,224 cells, channels within 10 um, die 295.06 x
  147.15 um; tile SLVT 7.0%, utilization 70.7% routed, and the placed tile.
- ``make handoff`` builds and reads back every view. On the netlist and parasitics of the
  hand-off, the top's slow functional constraints read setup -14.0 ps and every other mode and
  corner passes, as in sign-off (hold +16.4 ps at the fast corner).
- Power of the three workloads on the routed netlists with their parasitics (power 7, ``make
  power-final POWER_TARGETS=--targets``): full load 35.391 mW, two clusters 24.599 mW (69.5%,
  against 40%, missed) and idle 5.149 mW (14.5%, against 18%, met); the script fails on the
  two-cluster target, as on run 22a (69.6%).
- IR maps: top 3.92 mV (0.56%) on VDD and 3.99 mV (0.57%) on VSS, tile 1.27 mV (0.18%) and
  1.14 mV (0.16%), at full-load power; the pictures in runs/ are these.

Third round
-----------

Two causes kept the second round short of sign-off. The session read the constraints before the
extraction, so ``at_mean_arrival`` picked its reference register from arrivals without wires
(``u_crossbar.s2_payload_north[72]``), where sign-off picks ``u_steering.hold_count[118]``. The input
paths from ``rename_scoreboard`` count from that register. Read after the extraction on the second
round's database, the same session read setup -13.87 ps against sign-off's -14.05 ps (it had read
-9.09 against -17.05 on the first). Second, setup repair on the look-up trees loses its gain in
the reroute (+10.9 ps estimated, -14.0 ps signed). The three endpoints left are registers whose
own launched paths had 33 to 697 ps of slack, so their clocks can move instead. Sign-off also
put two crossbar gates that drive 150 um of wire to tile inputs over the slew limit, and
``repair_design`` counted 97 nets over its margin in the session but changed none. A first
attempt at the third round, without slew buffers, was stopped before its route for that reason.

The third round (``make moosomin_dq-eco-skew``, on the second round copied to ``eco2``, 7
threads, commit c512661 with the settings that commit 5d1aca9 names) read the constraints after
the extraction and ran no setup repair. It swapped 43 barred hold buffers and buffered 53 nets
over 300 ps midway (50 crossbar nets into tile inputs, 80 to 207 um each). It then added 18 useful
skew buffers over four rounds: seven of S1's eight ready bits (bit 6 twice) and two S2 payload
registers, then eight S1 micro-op registers whose paths from the ready bits had tightened. The session read setup +10.7 ps and hold
+16.4 ps after 7 hold buffers. It rerouted 871 nets (1,383 critical nets kept) to no violation
after 4 iterations in 22 minutes. The flow's report::

   slow: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS 33.1 ps
   fast: setup WNS 285.8 ps, TNS 0.0 ps, hold WNS 13.3 ps
   cells 25315, Vt share: LVT 28.4%, RVT 54.7%, SLVT 16.9%

Sign-off of the third round
---------------------------

The first whole ``signoff run`` (12 threads) passed every slack and electrical item. It failed
``slack`` and ``electrical`` only on their pending rows, under which nothing failed, and
``record`` against top run 9. With those two rows removed, the whole run with ``--record`` gave::

   figures: setup_slack_ns=0.001094 hold_slack_ns=0.016566 power_mw=27.531
            cell_area_um2=3102.6 wire_length_um=4.5381e+05
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moosomin_dq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Second round
     - Third round
   * - setup, func, SS
     - -14.0 ps, 3 endpoints
     - +1.1 ps
   * - hold, worst of both modes
     - +16.4 ps (FF)
     - +16.6 ps (FF)
   * - slew over 0.32 ns
     - 3 pins, 0.342 ns
     - none
   * - power
     - 27.50 mW
     - 27.53 mW
   * - IR drop, VDD and VSS
     - 0.56%, 0.57%
     - 0.57%, 0.57%

Project checks on the third round, with the tile's ECO (tile run 24):

- Flat timing (flat 9) fails: setup -32.9 ps at 21 endpoints (TNS -283.7 ps), hold -5.3 ps at
  4 endpoints at the fast corner. The worst setup path is S2's target into tile 4's allocation
  pointer, where a top BUFx3 drives 30.5 fF into the tile's input hold buffer (HB4xp67, 224.6 ps).
  The hold misses are input ports (``scan_in[5]``, ``rename_uop``) against the flat session's own
  reference arrival.
- Scan shift passes: 8 chains of 2,908, six of 2,902 and 2,895 flops.
- The floorplan check passes: SLVT 16.9% of 25,307 cells, channels within 10 um.
- ``make handoff`` builds and reads back every view. The top's slow functional constraints read
  setup +1.1 ps on the hand-off netlist and parasitics, and hold +17.9 ps at the fast corner.
- Power (power 8, ``make power-final POWER_TARGETS=--targets``): full load 35.441 mW, two
  clusters 24.648 mW (69.5%, missed) and idle 5.147 mW (14.5%, met).
- IR maps: 3.99 mV (0.57%) on VDD and 4.02 mV (0.57%) on VSS; the pictures in runs/ are these.

Not run or not checked
----------------------

- ``make signoff`` did not run as one command. The three ECO rounds ran by their make targets
  (the second by hand under another variant name, then renamed), and the steps of ``make
  signoff-checks`` ran one by one. The four-state reset simulation was not run again, since the
  RTL is that of commit 0d79c70, on which it passed.
- The third round does not repeat to the last digit. Run again on the same second-round
  database with the same settings and 7 threads (the command line that ``make
  moosomin_dq-eco-skew`` gives), the session made the same edits and read the same slack before
  its route, but the detailed route took 5 iterations in 24 minutes, against 4 in 22, and ended
  with a different layout (453,808 um against 453,804 um of wire). Its whole ``signoff run`` also
  gave SIGNOFF PASS (30 checks, ``record`` passing against the first), with setup +0.006 ps and
  hold +16.5 ps. The first result is the one kept and handed off, and the cause of the router's
  difference was not traced.
- The slew at the tile inputs in the flat path was not compared with the range over which the
  tile's Liberty view is characterized.
