Tile run 7: clock tree, routing and views
=========================================

Run 7 took ``dq_tile`` from synthesis to GDS with ``make dq_tile-place``, ``dq_tile-cts``,
``dq_tile-grt`` and ``dq_tile-views`` on 4 threads. Setup is timed at SS (0.63 V, 100 C) and hold
at FF, with 5% derates and the specification's uncertainty, from the committed functional
constraints. Figures up to placement have ideal clocks, later ones propagated clocks with the
port budgets counted from the flops' mean clock arrival.

Layers
------

The tile's signals stop at M5, and M6 carries only the supply straps. The top routes across the
tiles on M6 between those straps, which the earlier plan, with the tile on M1 to M6, left closed
(see the top run record). The first global route of the tile, run before the change from a
floorplan that still allowed M6, put 555 gcell edges of demand on M6 and 8% on M5, so the tile
needs neither.

Clock tree
----------

The tree runs from the clock pin through the root gate to the history, write-port, drain and
entry gates. Setup repair after the tree added one buffer. Hold repair with ``scan_en`` free
added about 1,000 buffers, almost all on the write-port inputs, whose minimum input delay of 0
counts from the flops' mean arrival (320 ps after the clock pin), and left one endpoint with a
warning (RSZ-0064).

::

   clock insertion: flops 2660, 305.9 to 347.0 ps, mean 320.3 ps
   slow: setup WNS 36.8 ps, TNS 0.0 ps, hold WNS 14.9 ps (propagated clocks)
   fast: setup WNS 115.9 ps, TNS 0.0 ps, hold WNS 5.4 ps (propagated clocks)

Routing
-------

The first detailed route started from a global route with the platform's 25% adjustment on
every layer. Its first iteration took 33 minutes on 4 threads and left 5,915 violations, most
of them on M2 and M3, while the global route had used only 29% of M4 and 7% of M5::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      100    162      0    490      0    158      0     19
   Short                0    626     32    148      2    109     12      7
   eolKeepOut           0   1386      0    332      0    184      0      3

The second iteration had reached 40% after 21 minutes and was stopped. The global route now
takes 50% of M2, 40% of M3 and 20% of M4 and M5 (``flow/dq_tile/grt.tcl``), which moves the
demand up:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, 25% everywhere
     - Demand, 50/40/20/20%
   * - M2
     - 55,253 (60.5%)
     - 40,617 (67.1%)
   * - M3
     - 69,227 (51.3%)
     - 61,638 (59.7%)
   * - M4
     - 30,111 (28.9%)
     - 44,079 (41.9%)
   * - M5
     - 7,350 (7.4%)
     - 16,010 (16.0%)

Both global routes end without overflow. Timing on the global routes of the second::

   slow: setup WNS 31.3 ps, TNS 0.0 ps, hold WNS 16.5 ps (propagated clocks)
   fast: setup WNS 113.0 ps, TNS 0.0 ps, hold WNS 5.9 ps (propagated clocks)
   clock insertion: flops 2660, 313.2 to 353.6 ps, mean 329.9 ps

The second detailed route converged in five iterations and 2 hours 34 minutes on 4 threads, the
first iteration alone taking 30 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 4,580
   * - 1
     - 741
   * - 2
     - 476
   * - 3
     - 9
   * - 4
     - 0

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 93507 um.
   Total wire length on LAYER M2 = 19343 um.
   Total wire length on LAYER M3 = 37320 um.
   Total wire length on LAYER M4 = 28296 um.
   Total wire length on LAYER M5 = 8547 um.
   Total number of vias = 195448.

No signal wire lies on M6. The first iteration's time is spent on M2 pin access in the 69% dense
rows, so a later pass should look at the cell padding and the adjustment on M2 before the tile
grows.

Finish and sign-off checks
--------------------------

The routed tile was filled, extracted and streamed to GDS, and its timing views and abstract were
written from the routed database, one session a corner. Timing on the extracted parasitics::

   slow: setup WNS 30.9 ps, TNS 0.0 ps, hold WNS 20.3 ps (propagated clocks)
   clock insertion: flops 2660, 293.6 to 335.3 ps, mean 307.6 ps

The mean insertion fell from 329.9 ps on the global routes to 307.6 ps extracted. The top's trunk
of top run 7 was balanced against the former, so its tiles are clocked about 22 ps early there.

``signoff run`` ran on the tile as six groups side by side, each with its own output folder
(``--only timing``, ``layout``, ``decks``, ``logic``, ``function`` and ``project``), rather than as
one whole run:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - timing
     - parasitics, corners, slack, clocks, sdc, constrained and exceptions pass; electrical fails
   * - layout
     - placement, grid, routing, power and ir pass; macros and antenna not applicable
   * - logic
     - size, structure, equiv, rtl and crossings pass
   * - function
     - design, bench and gatesim pass; coverage failed at 89.8% of branches (44 of 49) and passes
       with the test clock's arm excluded (98.5% of lines, 91.5% of branches); mutants fail: the tile-level
       draw is caught 21 of 30 and 8 of 20 in control logic
   * - decks
     - lvs and drc pass (the kit's deck, 22.5 minutes)
   * - project
     - lock passes; record fails, since no whole run has recorded figures

::

   setup_slack_func_SS_ns 0.03054, hold_slack_func_FF_ns 0.004003
   clock_skew_ns 0.041432, port_skew_ns 0.029494, clock_latency_ns 0.284889
   fail slew/func/SS: 48 pins over; worst drain[1].uop_q[38]$_DFF_P_/SE 0.3556 ns (at most 0.32)
   fail slew/func/FF: 109 pins over; worst drain[1].uop_q[38]$_DFF_P_/SE 0.3874 ns (at most 0.32)
   power_mw 2.7383, ir_drop_pct 0.1843 (1.29 mV)

The slew misses are all on the scan enable tree. Its repair runs once before placement while
``scan_en`` is free; the repairs after the tree and the global route leave nets under case
analysis alone, and the tree's wires grew with routing. An ECO on the routed database that frees
the port and repairs slew found only two nets over the limit with its own parasitics and was
stopped in its detailed route.

The tile's branch coverage counts only the instance that the tile's design description names
(``g_tile[0]``). That tile never writes two micro-ops while one half is full and the other is not,
so the allocation's second-choice arm stays unreached there. The whole top reaches it (98.0%).

The scan shift simulation flushes both chains of the routed netlist::

   scan shift passed: 2 chains, flops 1330 1330, inverted 0 0, at least 128 bits compared on each

The IR map (``make ir-map``) of the layout group's analysis:

.. image:: dq_tile_ir_VDD.png

A whole ``signoff run --record`` followed and wrote runs/signoff.csv. It passed 24 checks and left
electrical and mutants open on their pending rows. Its record check failed only because the
pending list still held a row for it, which is now removed::

   SIGNOFF FAIL dq_tile (not signed off): 24 passed; failed: record; open: mutants, electrical

Mutants after the bench's tile phases
-------------------------------------

The tile-level draw takes only the ``workload`` run, so directed phases at the end of that test,
after its measurement window, now drive the tile's warm-up, an idle tile's gates, the entry choice
with one half full (the only free entry on either side of the pointer, a pair across an occupied
entry, a pair that wraps) and full tiles released at both parities. The model now warms a tile
``HISTORY`` cycles after the mask arrives, as the specification states. ``signoff run --only
mutants`` on the tile and on the top:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - tile, all
     - 21 of 30
     - 29 of 30
     - 26
   * - tile, control
     - 8 of 20
     - 14 of 20
     - 14
   * - top, all
     - 29 of 30
     - 29 of 30
     - 26
   * - top, control
     - 16 of 20
     - 16 of 20
     - 14

The control score stands exactly at its bar. The survivors are a history valid bit that resets to
one and a history not cleared in reset (a tile can't be written before its warm-up has shifted
them out), the history and tile gates held open (extra edges on registers whose values don't
change, which the prover did not settle in its minute) and three changes to the allocation
pointer, which only picks among free entries that the age matrix and the read-out treat alike.

ECO on the routed tile
----------------------

The tile's ECO (``make dq_tile-eco``) frees ``scan_en`` on the routed database of run 7 and splits
the three scan enable nets whose loads see more than 256 ps on the extracted wires::

   eco: net2643 split, worst load slew 270 ps
   eco: net2625 split, worst load slew 387 ps
   eco: net2634 split, worst load slew 344 ps
   eco: 32 split buffers

Hold repair with scan_en free added 45 buffers (margin 6 ps). Its first attempts taught three
things. With only the 50 nets of new and moved cells unrouted, detailed routing stopped in its
third iteration on a pin of an untouched neighbour::

   [ERROR DRT-1231] Pin queue\[7\].slot.uop\[34\]$_DFF_P_/SI does not have access point

The stage now also unroutes the nets of cells within 2 um of a changed cell in its row (1,182
nets here), and on DRT-1231 unroutes the named net and routes again. Freeing ``test_mode`` as well
as ``scan_en`` let the test clock through the clock muxes and timed every crossing as a path of
one clock, so only ``scan_en`` is freed now. And an edit of the script while a run was reading it
stopped that run, since sta reads a sourced file as it goes.

Detailed routing of the ECO started with 3,925 violations, close to the 4,580 of the full route,
reached 485 in its second iteration and stopped in its third on the same pin as before, although
its neighbours' nets had been unrouted::

   [ERROR DRT-1231] Pin queue\[7\].slot.uop\[34\]$_DFF_P_/SI does not have access point
   eco: route attempt 1 stopped at queue\[7\].slot.uop\[34\]$_DFF_P_/SI, net net3822 unrouted

The retry, a full detailed route again (4,360 violations after its first iteration), was stopped
with the session, unfinished.

A detailed route that fails part-way has already taken every wire from the database, which is
why the retry began from nothing. The stage therefore unroutes every signal net of the tile
(``DQ_ECO_REROUTE=all``, 18,227 nets) and keeps the incremental global route as guides. On 8
threads the route converged in seven iterations (4,728, 730, 518, 17, 3, 3, 0), 1 h 40 min, with
93,689 um of wire. The flow's report on the result, and the tile's views written from it one
corner a session::

   slow: setup WNS 31.0 ps, TNS 0.0 ps, hold WNS 21.8 ps (propagated clocks)
   fast: setup WNS 111.6 ps, TNS 0.0 ps, hold WNS 1.0 ps (propagated clocks)
   clock insertion: flops 2660, 293.7 to 335.0 ps, mean 308.1 ps

This round ran with the ECO script of commit c975d0e less two of its additions, the swap of
barred buffers and the optional clock gate pass (which the tile's rule does not enable). Those
and the later changes (parasitics of edited nets from their global routes, renamed split nets)
have not run on the tile, so ``make dq_tile-eco`` from the committed script need not give the
same database.

The whole ``signoff run`` on the ECO's result passes, and its figures are recorded in
runs/signoff.csv::

   SIGNOFF PASS dq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: bench_accept_rate=4 synth_cells=15963 die_area_um2=3948.5 core_area_um2=3813.6 cell_area_um2=2627.1 wire_length_um=93690 power_mw=2.3772 period_ns=1.25 setup_slack_ns=0.031034 hold_slack_ns=0.004175 timed_endpoints=13666 exceptions=2 excepted_endpoints=0

Electrical, which failed at 48 scan enable pins in run 7, passes. Hold keeps 4.2 ps at its worst,
so little of the 4 to 6 ps that flat timing can take from a block is left. The IR map from this
run's analysis (``make ir-map``) reads a worst drop of 1.27 mV on VDD and 1.15 mV on VSS (0.18% and
0.16% of 0.7 V), in runs/dq_tile_ir_VDD.png and runs/dq_tile_ir_VSS.png.

Third ECO, from the committed scripts
-------------------------------------

The third ECO of the tile (tile ECO 3) ran ``make dq_tile-eco`` from the routed database of run 7
with the committed ECO script of commit f3c0ec7, less the search for wires cut inside pins, which
adds nothing while every net is rerouted. The first version of this session's script stopped
twice before its route. Parasitics estimated from the global routes of the edited nets stopped on
the split nets, which had none (EST-0005), and once those were routed, repair stopped because the
guides that the flow's route left in the database do not reach every pin::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_20001_/Y' and net '_04032_' at grid (37905, 10545): found route to 1 pins, expected 2

Edited nets are now estimated from their placement. Repair reads sign-off's own extraction of the
routed database (``signoff run --only parasitics``), and holds 12 ps of hold margin, so that the
4 to 6 ps that flat timing takes from a block stays above zero::

   worst slack max 30.44      (sign-off's extraction, before the edits)
   worst slack min 4.18
   worst slack max -21.62     (after the scan enable splits)
   worst slack max 5.36       (after repair)
   worst slack min 12.00

All 18,224 signal nets were rerouted from the kept global route and converged in seven iterations on
8 threads (4,767, 750, 484, 14, 1, 1, 0), in 1 h 59 min on a loaded machine. The session was
then stopped after its last line by an edit of the script on disk, since OpenROAD reads its
script as it goes. 6_1_fill.odb and its SDC had been written, and the rule's last steps (final
report, GDS, views) were run by hand.

The first whole ``signoff run`` on it passed 26 checks and failed ``gatesim``: the new assertion
that the top's warm copies equal the tiles' ``warm`` fired at 1 ns in the gate-level runs, which
start the tile's flops from random values. The assertion now starts after the first tile reset.
The whole run was then repeated on the same database and recorded in runs/signoff.csv, whose
tile figures are now this run's::

   SIGNOFF PASS dq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off's figures against the first ECO::

   tile ECO    setup +31.0 ps, hold +4.2 ps, cell area 2,627.1 um2, 93,690 um of wire
   tile ECO 3  setup +17.2 ps, hold +10.4 ps, cell area 2,698.0 um2, 94,782 um of wire

The session's figures after repair were 11.9 ps below sign-off's for setup and 1.6 ps above for
hold. The first ECO's session had read setup 60 ps better than sign-off.

Tile bench
----------

With the top's bench the tile draw's control score stood at its bar. Two of its survivors change
state that a tile reset must clear: a history valid bit that resets to one, and a history enable
that no longer opens in reset, so that a tile disabled before the reset keeps its history. The
stale bits are shifted out in the H cycles between ``enable`` rising and ``warm``, and steering
sends micro-ops only to warm tiles, so no run of the top's bench can see them. The tile's own bench
(tb/dq_tile_tb.sv, an extra bench in signoff/dq_tile.toml) writes a cold tile after such a reset
and requires its micro-ops to wait for their tags. ``signoff run --only
lock,design,bench,coverage,mutants`` on each level gives the table below, and on the tile::

   PASS  mutants      2 of 2 items passed, 519 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 70.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - tile, all
     - 29 of 30
     - 30 of 30
     - 26
   * - tile, control
     - 14 of 20
     - 15 of 20
     - 14
   * - top, all
     - 29 of 30
     - 29 of 30
     - 26
   * - top, control
     - 16 of 20
     - 16 of 20
     - 14

A release counts the design's own bench alone, which leaves the tile at 29 of 30 and 14 of 20.

The survivors change no port of the top under its interface rules:

- History gate held open (tile 91, top 18, 93 and 96) and tile gate held open (tile 108, top
  105). The extra edges shift empty buses into an empty history, or clock tile registers that hold
  no valid entry, write or credit, so their values stay. The prover did not settle them in its
  minute.
- Allocation pointer (tile 93, 96 and 106). Another free entry of the same half is chosen. The age
  matrix orders entries by write and the read-out follows the one-hot grant, so nothing at a port
  depends on the index.
- History valid bits never reset (top 106). The history is clocked through the reset and shifts in
  empty buses, so a tile reset of more than 4 cycles clears it, and ``rst_n`` must stay low for 8.

Each check of the tile's bench was seen to fail once, against a copy of the RTL with one fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - First message
   * - history valid bits reset to 0x0020 (tile mutant 6)
     - port 1 drained 000000200003daa66b while it held nothing that could drain
   * - no ``~rst_n`` term in the history enable (tile mutant 104)
     - port 0 drained 004d004000023c6ef2 while it held nothing that could drain
   * - ``warm`` one cycle early
     - warm is 1 after 3 enabled cycles
   * - drain registers clocked in every tile cycle
     - drain port 0 changed while its valid bit is low
   * - ``credit_return`` reset to ones
     - credit_return or drain_valid is high in the cycle after a reset cycle
   * - result tags on the buses without their capture flops
     - port 0 drained 004d004000023c6ef2 in cycle 57, expected in 58 to 58
