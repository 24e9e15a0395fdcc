Top runs 6 to 8: M6 over the tiles, clock tree against the tile's insertion, routing, sign-off
==============================================================================================

Runs 6 and 7 took ``moosomin_dq`` from the placement of run 6 through the clock tree, the global
route and detailed routing. Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% derates
and the specification's uncertainty, from the committed functional constraints. Placement has
ideal clocks and read the tile's views from its placed database (tile run 7). The clock tree of
run 7 read views written from the tile's global route, and the later steps the views of the
routed tile.

M6 over the tiles
-----------------

In runs 1 to 5 the tile's abstract covered M1 to M6 whole, so the top had only M7 over the tiles
and the global route overflowed by 52,298 to 57,072 gcell edges, 83% of it over the tiles next to
their pin rows. The tile now routes its signals on M2 to M5, and its abstract leaves M6 open
between the tile's supply straps (see the floorplan document). One pass of the global router on
the placed database of run 6, the same measurement as in run 5, gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              337584        149985           44.43%             4 /  0 / 389
   M3              419091        117577           28.06%             0 /  3 / 12
   M4              320181        151802           47.41%             4 /  0 / 429
   M5              307472         58995           19.19%             0 /  6 / 45
   M6              412346        117791           28.57%             3 /  0 / 534
   M7              709708         71705           10.10%             1 /  2 / 16
   Total          2506382        667855           26.65%            12 / 11 / 1425

.. list-table::
   :header-rows: 1

   * - Run
     - Top's M6 over the tiles
     - Overflow after one pass
   * - 5
     - closed
     - 57,072 (M3 30,411)
   * - 6
     - open
     - 1,425 (M6 534, M4 429, M2 389)

Placement
---------

Run 6 placed at -133.8 ps (TNS -17,613 ps) against -75.6 ps in run 5. The worst path runs from
the mask register through the lane decision into the crossbar's wakeup copy, whose load enable is
buffered in a chain of four buffers (fanout 12, 24, 19 and 20)::

   u_crossbar.s2_wakeup[50]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1181.15 1314.93 -133.78 (VIOLATED)

Clock tree
----------

The tile's clock now reaches its flops 330 ps after its clock pin (mean of tile run 7), and its
views carry that delay in every arc. Its clock pins must therefore see the edge 330 ps before the
top's registers' mean. The trunk alone reaches them at 225.7 ps, later than the 219 ps that this
leaves, so the trunk script now delays the top's own trees instead: a buffer ahead of each of
their three roots, three times::

   trunk: 0 delay buffers, 3 root delays on 3 roots, tile clock pins at 225.7 ps, registers' mean 548.7 ps

The registers on port paths must be clocked near the mean, from which the port budgets count.
The trunk script finds them from the timed paths to and from the ports (898, the scan ports and
the fabric registers left out) and delays the leaf nets of those more than 25 ps early::

   port registers: 898, 2 delay buffers, clock arrival 532.1 to 592.6 ps, registers' mean 548.8 ps

A first version of this step counted the fabric registers, which run on ``hclk`` in functional
mode, and spent 66 buffers on their nets before the run was stopped.

Setup repair after the tree stopped gaining at -84.5 ps and was cut by its iteration limit.
Hold repair inserted 1,643 buffers and left 80 endpoints, the worst a scan input of the skid
buffer (RSZ-0064)::

   slow: setup WNS -84.3 ps, TNS -465.5 ps, hold WNS -47.9 ps, TNS -516.4 ps
   fast: setup WNS 257.6 ps, TNS 0.0 ps, hold WNS -53.6 ps, TNS -1382.6 ps
   u_steering.s1_ready                          8 endpoints, worst   -84.3 ps
   u_input_stage.skid_uop                       2 endpoints, worst    -6.1 ps

The worst path runs from ``rename_uop`` (500 ps budget after the mean arrival) through the
intra-group compare and the scoreboard look-up into the S1 ready flop. That flop's clock arrives at
473.2 ps with the early derate, 94 ps before the 567.1 ps from which the input budget counts, and
the 5% derates on 500 ps of insertion take about 50 ps of it.

A scratch study on a copy of the tree database found why hold repair stopped. The repair's
iteration limit (500, set after run 6) counts every endpoint that repair visits, hold endpoints
included, so the hold sweep over 1,015 endpoints was cut before its end. ``repair_timing -hold``
alone on the copy fixed all 128 endpoints below the 10 ps margin (135 buffers), and a setup pass
with a 15 ps margin ahead of it met setup as well::

   setup repair, margin 15, then hold repair: slow setup WNS +0.2 ps, TNS 0; fast hold WNS +10.0 ps

In the same study, delaying the clocks of the eight S1 ready flops could not close two of them,
whose launch paths have less slack than their capture paths miss, and moving the flops west
toward the rename pins made timing far worse, because their loads lie in the spine. The trunk
script now runs setup repair with its limit and hold repair without it. The hold misses are all
scan hops from the gated tree into the ungated one, which stand 20 ps apart at the slow corner,
where the trunk is balanced, and 75 to 85 ps apart at the fast corner.

Global route
------------

The flow's global route of run 7 ended its 30 iterations with about 90 overflow at the west end
of the north strip, then dropped the wider spacing of a clock net and started another 30, and
was stopped. Run 8 starts from the same tree database with the adjustment on M5 to M7 lowered
from 25% to 10%, since these layers cross the tiles where no cell pins need room
(``flow/moosomin_dq/grt.tcl``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Overflow, run 7
     - Overflow, run 8
   * - 5
     - 1,838
     - 109
   * - 10
     - 199
     - 15
   * - 15
     - 150
     - 3
   * - 25
     - 92
     - 0 (ended at 19)

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              337482        152718           45.25%             0 /  0 /  0
   M3              419091        123321           29.43%             0 /  0 /  0
   M4              320181        148134           46.27%             0 /  0 /  0
   M5              347466         64478           18.56%             0 /  0 /  0
   M6              471276        130470           27.68%             0 /  0 /  0
   M7              927333        128419           13.85%             0 /  0 /  0
   Total          2822829        747540           26.48%             0 /  0 /  0

Run 8 used the flow variant ``run8`` from a copy of run 7's tree database, so that the stopped
run 7 stayed as it was. ``make moosomin_dq-grt`` gives the same steps on the base variant.

Repair on the global routes found 1,095 failing setup endpoints, the worst at -174.0 ps, and
worked on the worst fifth of them (``TNS_END_PERCENT`` 20). It reached -34.4 ps after 790 moves,
traded endpoints between -32 and -60 ps up to move 1,741, and ended at -18.0 ps with 35 failing
endpoints. Hold repair then found 314 endpoints, added 8 buffers and stopped with a warning
(RSZ-0064) at a scan input of the tile reset register. The repair took 48 minutes::

   final |      11 |    1344 |      136 |     25 |   119 |    +0.1% |  -18.046 |   -63312.3 |      -84.7 |     35 | u_steering.s1_ready\[1\]$_DFF_P_/D
   final |       0 |       8 |            0 |    +0.3% | -158.296 | -4233.491 | tile_rst_n$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Detailed routing
----------------

A first detailed route of run 8 on 8 threads was stopped in its second iteration, to free the
machine for the checks of the routed tile. Started again on the same global route and thread
count, it converged in nine iterations and 2 hours 19 minutes, with a peak of 17 GB. No antenna
violation was found, so no repair pass followed::

   [INFO DRT-0199]   Number of violations = 18273.
   [INFO DRT-0199]   Number of violations = 5283.
   [INFO DRT-0199]   Number of violations = 4933.
   [INFO DRT-0199]   Number of violations = 504.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 430330 um.
   Total number of vias = 379843.

The first iteration's violations were mostly end-of-line keep-out and shorts on M2 (6,273 and
1,680), where the top's logic sits in the west channel and the strips. Fill, extraction and the
GDS of run 8 (``FLOW_VARIANT=run8``, with the routed base tile merged) followed.

.. image:: moosomin_dq_routed.png

The picture is the flow's routing view (``make moosomin_dq-routed-picture``). M7 runs north over
the tiles, M6 runs east along the strips and the spine and across the tiles, and the west channel
holds the top's logic.

Sign-off run of run 8
---------------------

The whole ``signoff run`` ran on run 8 with the routed base tile (tile run 7) as its macro
(``-D variant=run8 -D tile=base``, 3 cores). It took 85 minutes, most of it in the kit's deck,
which ran on 90 of the die's 450 windows, and in the mutant draw.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - layout
     - placement, macros, routing and antenna pass; grid fails on 40 supply pins of the trunk and
       delay buffers that are on no net
   * - decks
     - drc and lvs pass
   * - timing
     - corners, sdc, constrained and exceptions pass; slack, clocks, electrical and parasitics fail
   * - logic and power
     - rtl, equiv, structure, crossings, gatesim (its final netlist), power and ir could not run:
       yosys rejects the routed netlist
   * - function
     - design, bench, coverage and mutants (29 of 30, 16 of 20 in control) pass
   * - project
     - lock and goals pass; levels is open, since the tile's last whole run is not a pass, and
       record is open, since no top run has recorded figures

::

   fail setup/func/SS: -0.057102 ns, rename_uop[49] to u_steering.s1_ready[1]$_DFF_P_/D; 235 of 5196 endpoints miss
   fail hold/func/FF: -0.16697 ns, u_crossbar.s2_wakeup[38]$_DFFE_PP_/QN to tile_rst_n$_DFF_P_/SI; 46 of 5145 endpoints miss
   fail hold/shift/SS: -0.43878 ns, u_steering.hold_count[94]$_SDFFE_PN0P_/QN to u_control.read_select[2]$_DFFE_PP_/SI; 107 of 7104 endpoints miss
   fail port_skew/func/SS/core_clk: 0.19709 ns (at most 0.0625), u_input_stage.skid_uop[214]$_DFFE_PP_/CLK at 0.7499, mean 0.5528; 94 of 899 port registers over
   fail slew/func/SS: 180 pins over; worst clkbuf_leaf_11_clk_regs/A 0.543 ns (at most 0.32)
   fail SS: 11 of 27155 loaded nets have no or partial parasitics: clk_trunk_column8881, clk_trunk_column8884, clk_root_delay8890, ...
   error run: yosys exited with 1: final.v:87541: ERROR: Cannot add cell `\clk_port_delay8899' because a signal with the same name was already created

Three faults of the layout account for most of it:

- The trunk script gave each inserted buffer and its new net the same stem, and the tool numbers
  both from one counter, so a net can carry the name of another buffer. Verilog can't hold both,
  so every check that reads the netlist stopped, and the 11 nets without parasitics are those
  names. The trunk script now gives nets a stem of their own, and the ECO stage renames any net
  that shares a cell's name.
- The trunk and delay buffers were added to the tree database after its supply pins had been
  connected. The ECO stage connects them again.
- A leaf net of the register tree runs 129 um from its driver at the spine to loads in the west
  channel (0.543 ns of slew). Repair never touches clock nets, so the ECO stage splits clock and
  scan enable nets whose loads see more than 80% of the limit into local groups behind buffers.

The hold misses in shift mode are scan hops from the core's registers into the fabric domain.
The functional constraints leave them as clock crossings, so no repair saw them; the ECO stage
repairs hold a second time with ``test_mode`` held high. The port skew comes from the input skid
registers, which the tree clocks about 200 ps after the mean. They hang on the long leaf net
above, and its leaf buffer takes 231 ps at SS with 0.54 ns at its input; hold repair then put up
to 25 buffers in series on their input paths::

    97.7 1718.5 ^ clkbuf_3_4_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
   231.5 1950.0 ^ clkbuf_leaf_11_clk_regs/Y (BUFx12_ASAP7_75t_L)
     1.1 1951.1 ^ u_input_stage.skid_uop[214]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Flat timing
-----------

``make flat-timing`` timed run 8 and tile run 7 flat in sta, both netlists with their extracted
parasitics (the tile's read once for each copy). Its first two attempts stopped on a missing
``all_fanout`` command and then read the port budgets without the clock tree's mean arrival, since
``::clock_tree_built`` was unset; both are fixed in the script. At the slow corner::

   flat slow: setup WNS -94.1 ps, TNS -2278.7 ps, hold WNS -133.5 ps, TNS -1623.9 ps
   setup violations 226, hold violations 34
   clock top     1909 registers, insertion 231.3 to 798.6 ps, mean 577.6 ps, spread 567.3 ps
   clock tile0   2660 registers, insertion 504.1 to 545.8 ps, mean 518.1 ps, spread 41.7 ps
   clock port registers 2288, insertion 231.3 to 798.6 ps, skew 567.3 ps

At the fast corner, setup has 239.0 ps to spare and hold misses by 167.0 ps (267 endpoints).
Hold equals the sign-off figures at both corners (-133.5 ps at SS, -167.0 ps at FF). Setup is 37
ps worse flat than through the tile's Liberty view, which leaves the paths inside the tile out.

The run's verdict counted ten checks as failed only because their pending rows, written before
the top was routed, covered nothing that failed. Those rows are removed::

   SIGNOFF FAIL moosomin_dq (not signed off): 7 passed; failed: placement, macros, routing, antenna, drc, lvs, corners, sdc, constrained, exceptions; open: gatesim, equiv, rtl, structure, crossings, grid, power, ir, parasitics, slack, clocks, electrical, levels, record

ECO on run 8
------------

``make moosomin_dq-eco moosomin_dq_routed=run8`` reads run 8's routed database and extracted
parasitics. Its first attempt also freed ``test_mode``, which let the test clock through the
clock muxes and timed every crossing as a path of one clock::

   max_delay/setup group path delay
   u_control.hrdata[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1216.97 2095.08 -878.11 (VIOLATED)

It was stopped, and the stage now frees only ``scan_en``. The next attempt split two scan enable
nets and the long register-tree leaf, repaired setup from -57.9 to -26.4 ps (64 endpoints left),
and repaired hold to +10.0 ps in the functional mode (50 buffers) and +10.3 ps with ``test_mode``
high (270 buffers)::

   eco: clknet_3_4_0_clk_regs split, worst load slew 543 ps
   eco: 21 split buffers
   final |       0 |    1439 |        0 |      9 |     0 |    +0.0% |  -26.438 |   -61438.1 |     -425.5 |     64 | u_steering.s1_ready\[4\]$_DFF_P_/D
   final |       0 |      50 |            0 |    +0.0% |  10.045 |   0.000 | u_crossbar.s2_wakeup[43]$_DFFE_PP_/SI
   final |       0 |     270 |            0 |    +0.1% |  10.280 |   0.000 | u_control.cluster_enable[4]$_SDFFE_PN1P_/SI
   eco: 9175 nets unrouted for rerouting

Its detailed route began with 22,416 violations, more than the full route's first iteration, and
converged in about two hours (22,416, 3,626, 2,817, 318, 25, 3, 2, 2, 0). Fill, extraction, the GDS
(with tile run 7 merged) and the flow's report followed::

   eco: 11 nets renamed apart from cells
   slow: setup WNS -91.0 ps, TNS -5669.9 ps, hold WNS -38.2 ps (propagated clocks)
   fast: setup WNS 249.8 ps, TNS 0.0 ps, hold WNS -74.1 ps (propagated clocks)
   clock insertion: flops 1909, 233.2 to 724.5 ps, mean 582.4 ps

Setup lost 65 ps between the repair's estimate and the routed, extracted result. A partial
``signoff run`` (``--only timing,grid,rtl,structure,crossings,equiv -D tile=base``) on the ECO's
database then read the netlist, which run 8's could not offer::

   fail setup/func/SS: -0.085592 ns, rename_scoreboard[5] to u_steering.s1_ready[4]$_DFF_P_/D; 383 of 5196 endpoints miss
   fail hold/func/FF: -0.071443 ns, u_steering.s1_uop[202]$_DFFE_PP_/QN to u_input_stage.skid_uop[282]$_DFFE_PP_/SI; 27 of 5145 endpoints miss
   fail hold/shift/SS: -0.43002 ns, u_steering.hold_count[94]$_SDFFE_PN0P_/QN to u_control.read_select[2]$_DFFE_PP_/SI; 50 of 7104 endpoints miss
   fail slew/func/SS: 93 pins over; worst _20252_/A 0.4748 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst wire12535/Y 27.5 fF (at most 23.04)
   fail pins: 40 supply pins are on no net of their kind: clk_trunk_column8881/VDD, ...
   fail macros: 16 of 1416 macro inputs differ from the RTL: g_tile[7].u_tile/scan_in[0], ...
   fail unlisted/func: 174 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage[0][0] (core_clk), ...
   fail unread_input: 38 unread inputs not listed under [[allow]]: haddr[0], haddr[1], hburst[0], ...

Parasitics, corners, sdc, constrained and exceptions pass. Port skew fell from 197 to 125 ps
with the split of the skid registers' leaf net::

   fail port_skew/func/SS/core_clk: 0.1249 ns (at most 0.0625), u_input_stage.skid_uop[214]$_DFFE_PP_/CLK at 0.6823, mean 0.5574; 94 of 899 port registers over

The shift-mode hop at the fabric domain's read select is still 430
ps short: the ECO's second hold pass holds ``test_mode`` high under the functional constraints,
which time these hops against the core clock at 1.25 ns with the functional budgets, and repair
left them alone. The supply pins stayed unconnected through the ECO's global connection, for a
reason not yet found. The remaining lines are gaps of the sign-off configuration rather than of
the layout: the tiles' scan inputs are stitched after synthesis, and the crossings and the unread
AHB inputs need entries with their reasons.

Second ECO round
----------------

Three faults of the first round were found by reading its database in sta (top ECO, variant
``eco1``) before a second round was started:

- The 40 supply pins belong to cells marked dont_touch, which ``global_connect`` passes over::

     [WARNING ODB-0383] clk_port_delay8899 is marked do not touch and will be skipped in global connections.

  Freeing them for the call connects all 40 (40 before, 0 after on the ECO's database). The ECO
  stage and the trunk script now do so.
- The shift-mode hops were untimed in the round's ``test_mode`` pass. With ``test_mode`` high the
  block gate's SE is held at 1, and OpenSTA then passes no rising edge through the gate, so the
  steering and crossbar registers behind it had no clock (``No paths found`` to
  ``u_control.read_select[2]/SI``). Held at 0 instead, the same session reads -430.02 ps, as
  sign-off does. The fabric domain's test clock is taken after the core clock's 25 delay buffers,
  which puts the fabric registers about 490 ps after the block gate's in shift mode.
- Nets that the round created or rewired had no parasitics in the session, which read only the
  extracted SPEF, so OpenSTA timed them with no wire. This explains why the split clock branches
  came out later than the round predicted, and was taken for the main part of the 65 ps that
  setup lost between the estimate and sign-off. The second round showed that it is not.

The second round (``make moosomin_dq-eco-again``) keeps the first round as ``eco1``. Its session
estimates every net from its global route and then reads the extracted values back over the nets
that kept their pins, so repair estimates only what it changes. A probe showed that a second
``read_spef`` restores the extracted figures exactly (setup -93.91 ps, hold -71.44 ps in the
flow's session). It also swaps the barred buffers that carry load (14, among them ``wire12535``),
and repairs with 25 ps of setup and 20 ps of hold margin over every endpoint.

The late skid registers took three attempts. The split buffers at the ends of the long branches
were first fed from the tree level above, with the branch driver bypassed:

- Attempt 1 stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``,
  since the edits came after the estimate.
- Attempt 2 renamed the rewired nets so that their old parasitics were not read back. Estimated
  from their global routes, they moved the skid registers' clock from 724.5 to 470.0 ps (flow's
  session, SS), far past the mean, and another leaf of the same driver by 82 ps. Repair then
  placed 768 hold buffers, and the incremental global route stopped with GRT-0116 (congestion).
- Attempt 3 only upsizes the branch driver (BUFx16f) and the four split buffers (BUFx12f), whose
  nets keep their extracted parasitics. In sta this moves the skid registers from 724.5 to
  688.2 ps and hold from -71.4 to -14.3 ps, which is not enough for port skew on its own.

Attempt 3 went on to route. Before its route, its own estimate read::

   worst slack max -42.85     (after the edits and the barred buffer swap)
   final |       0 |     700 |       97 |     45 |     0 |    +0.1% |  -27.779 |   -61332.2 |    -1575.0 |    434 | u_input_stage.skid_uop\[232\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 788 hold buffers.
   worst slack min -430.02    (test_mode high, block gate SE at 0)
   [INFO RSZ-0032] Inserted 32 hold buffers.
   eco: global_connect, 20 dont_touch cells freed for it
   eco: 8620 nets unrouted for rerouting

Its detailed route converged in ten iterations (22,390, 3,637, 2,394, 330, 104, 64, 43, 19, 19,
0), about 2 h 30 min on 8 threads. The GDS merges the tile's ECO. The flow's report reads the tile's
new views::

   slow: setup WNS -122.4 ps, TNS -34274.7 ps, hold WNS -25.0 ps, TNS -45.3 ps
   fast: setup WNS 253.7 ps, TNS 0.0 ps, hold WNS -13.3 ps, TNS -13.3 ps
   setup violations 788, hold violations 4
     u_input_stage.skid_uop                     571 endpoints, worst  -122.4 ps

Setup again lost about 95 ps between the round's estimate and the routed result, so the unestimated
nets were not the main cause. On the worst path the tile's ``warm`` output arrives 513.6 ps after
the tile's clock pin in the ECO tile's view, against 491.6 ps in run 7's view that the round
repaired against, a rebuffer that this round's repair inserted sits behind 81.5 ps of wire, and
three hold buffers (87 ps) that the first round placed stand on the skid register's D input::

   226.7  226.7 ^ g_tile[0].u_tile/clk (dq_tile)
   513.6  740.3 ^ g_tile[0].u_tile/warm (dq_tile)
    81.5  871.1 ^ rebuffer12880/A (BUFx3_ASAP7_75t_L)
    28.8 1765.0 v hold12245/Y (BUFx2_ASAP7_75t_R)
    28.9 1794.0 v hold11364/Y (BUFx2_ASAP7_75t_R)
    28.6 1822.6 v hold12246/Y (BUFx2_ASAP7_75t_R)
         -122.4   slack (VIOLATED)

The whole ``signoff run`` on this round (with the tile's ECO as macro, ``--record``, 25 minutes on
12 cores) leaves only slack, clocks and electrical open. Grid, which failed in every earlier top
run, passes, and so do the netlist checks, gatesim, power, ir, lvs, drc (the kit's deck on 90 of
450 windows) and levels::

   SIGNOFF OPEN moosomin_dq (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail port_skew/func/SS/core_clk: 0.067535 ns (at most 0.0625), u_steering.s1_ready[0]$_DFF_P_/CLK at 0.6169, mean 0.5493; 1 of 899 port registers over
   fail slew/func/TT: 60.065 ps (at most 60), u_control.u_core_active_sync.stage[0][0]$_DFF_P_/CLK; 1 of 1909 pins over

Its timing lines::

   fail setup/func/SS: -0.12239 ns (at least 0), g_tile[0].u_tile/warm to u_input_stage.skid_uop[182]$_DFFE_PP_/D; 784 of 5196 endpoints miss, by 34.2 ns in all
   fail hold/func/SS: -0.025018 ns (at least 0), u_steering.rank[0]$_SDFF_PN0_/QN to u_steering.hold_strobe[6]$_SDFF_PN0_/SI; 4 of 5145 endpoints miss
   fail hold/func/FF: -0.015205 ns (at least 0), u_steering.rank[0]$_SDFF_PN0_/QN to u_steering.hold_strobe[6]$_SDFF_PN0_/SI; 1 of 5145 endpoints miss
   fail hold/shift/SS: -0.36605 ns (at least 0), hwrite to u_control.hreadyout$_SDFF_PP1_/D; 53 of 7104 endpoints miss, by 6.059 ns in all
   fail slew/func/SS: 57 pins over; worst _19875_/Y 0.3999 ns (at most 0.32)

The scan hops into the fabric domain now hold in shift mode. What remains there are the AHB inputs
into the fabric registers: in shift mode the fabric registers are clocked about 490 ps late, and
the functional constraints time those inputs against the fabric clock, which ``test_mode`` stops,
so the round's shift pass could not see them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Top run 8
     - First ECO round
     - Second ECO round
   * - setup, SS
     - -57.1 ps (235)
     - -85.6 ps (383)
     - -122.4 ps (784)
   * - hold, func
     - -167.0 ps (FF)
     - -71.4 ps (FF)
     - -25.0 ps (SS), -15.2 ps (FF)
   * - hold, shift
     - -438.8 ps
     - -430.0 ps
     - -366.1 ps (AHB inputs)
   * - slew over 0.32 ns
     - 180 pins
     - 93 pins
     - 57 pins
   * - supply pins on no net
     - 40
     - 40
     - 0

``make flat-timing`` on this round with the tile's ECO ("flat 2")::

   flat slow: setup WNS -159.6 ps, TNS -35872.5 ps, hold WNS -25.0 ps, TNS -192.1 ps
   flat fast: setup WNS 232.3 ps, TNS 0.0 ps, hold WNS -25.2 ps, TNS -943.2 ps
   clock top     1909 registers, insertion 232.1 to 657.6 ps, mean 574.2 ps, spread 425.5 ps
   clock tile0   2660 registers, insertion 507.3 to 548.5 ps, mean 521.6 ps, spread 41.2 ps

Flat setup is 37 ps worse than through the tile's view, as in flat 1, and flat hold at FF
(-25.2 ps, 105 endpoints) is worse than sign-off's at FF (-15.2 ps, one endpoint). ``make
scan-shift-moosomin_dq`` on the two netlists flushed every chain::

   scan shift passed: 8 chains, flops 2899 2899 2899 2899 2899 2899 2899 2896, inverted 1 1 1 1 1 1 1 0, at least 128 bits compared on each

The IR maps from the run's analysis (``make ir-map``) read a worst drop of 4.17 mV on VDD and
5.50 mV on VSS (0.60% and 0.79% of 0.7 V). The maps in runs/ have since been replaced by those of
top run 11 (moosomin_dq_run12.rst).

A probe of the routed database in sta (SS and FF loaded, the flow's constraints) counted the hold
buffers that stand directly ahead of each failing setup endpoint, and the hold slack there::

   EP u_input_stage.skid_uop[182]$_DFFE_PP_/D            setup  -122.4 hold    66.8 holdbufs 3
   EP u_input_stage.skid_uop[107]$_DFFE_PP_/D            setup  -120.5 hold    56.5 holdbufs 3
   EP u_input_stage.skid_uop[284]$_DFFE_PP_/D            setup  -113.1 hold    59.0 holdbufs 1
   holdbuf chain 0: 615 endpoints
   holdbuf chain 1: 133 endpoints
   holdbuf chain 2: 11 endpoints
   holdbuf chain 3: 27 endpoints
   endpoints with removable hold buffers: 133

Most of those buffers were placed by the first round, while the skid registers were clocked late;
with the upsized branch they have 40 to 67 ps of hold to spare. Taking out one or two buffers of
about 29 ps at 133 endpoints keeps 10 ps of hold and gains that much setup there, but 615 failing
endpoints have no hold buffer at all, so the path from the tiles' ``warm`` output through the skid
enables must also become faster (the tile's output budget for ``warm``, or a register stage), which
is work for the RTL and the tile rather than for an ECO.

Not run or not checked
----------------------

- The first ECO round had only a partial sign-off run, and the second round's result was not
  measured by the power script (power 2 read the first round's netlist).
- The second round repaired against run 7's tile views, and its session never read the ECO
  tile's views that sign-off reads.
- The trunk script's repair order, net names and the supply connection before the trunk is held,
  changed after run 7, have not run in the flow.
- No third ECO round was started, so the setup and hold misses above stand at the second
  round's figures.
- The placement of run 6 read the placed tile's views, and the later steps the routed tile's.
  ``make`` builds the top against the routed tile's views throughout.
