Top runs 13 to 18: the west channel's vertical tracks
=====================================================

Top run 12, the first build of the input stage without its bypass, stopped at its global route with
134 overflow (``moosomin_dq_run12.rst``). Every run below starts from run 12's synthesized netlist
(RTL of commit 57abbf3) on tile ECO 4's views, with the tile insertion of 308.9 ps. Trials that
changed only the global route ran on run 12's tree database. Overflow figures at an iteration are
the sums over the router's congestion reports (``congestion-N.rpt``), which count a little lower than
its final report.

Where the overflow came from
----------------------------

The nets in run 12's overflowing gcells were traced forward through their combinational cells to the
first registers. Of the 514 nets, 382 end at S1's and S2's ready bits, that is the scoreboard
look-ups, 57 at the skid buffer and 21 at ``hrdata``. Of the overflow, 65 lay on horizontal edges over
the first 20 um of tile 0 (x = 10 to 30 um) in both rows, 23 at the north strip's west end and 39 on
vertical edges in the west channel and beside it. On the project's congestion map
(``flow/moosomin_dq/congestion.tcl``, which counts 75% of each layer's tracks), the west channel's
vertical guides fill 24.4 to 27.8 of about 26 tracks a gcell along its whole length, so that the
router pushed wires out east over tile 0. There it has M6 alone, and
the gcells on the tile's M6 supply pins offer 3 tracks or none. Run 12's placement had 3,479 cells in
the west channel (24% of its area, 1,295 of them buffers).

Global route trials on run 12's tree
------------------------------------

- A layer adjustment of 0.01 in place of 0.1 on M5 to M7 (variant ``run12a``) gave M5 8.8% more
  derated resource (377,895 against 347,466) and left M6 and M7 as they were (471,276 and 927,342),
  so that their reduction comes from obstructions, not from the adjustment. The overflow stayed
  between 68 and 147 through two rounds of 30 extra iterations, and the run was stopped in a third.
- An adjustment of exactly 0 on M5 to M7 routed without overflow in 14 iterations (475,150 um). Its
  derated resources then equal the original ones on those layers (M5 414,974 against 412,366), so the
  router had dropped the tiles' obstructions and supply pins there. That route is not valid and was
  not used.
- The CUGR router (``global_route -use_cugr``) ended its three stages with 20,280 wire overflow.

Run 13: the scoreboard's pins facing the spine
----------------------------------------------

The scoreboard's 256 pins were held within 25 um of the spine's centre, either side of the clock pin,
and the other rename pins below them. The ready bits then gathered at the spine's west end, and the
tree step met setup (+5.6 ps at SS). The global route was worse than run 12's and was stopped at the
15th iteration, with the overflow now on horizontal edges over tile 0 in the north row, where the
scoreboard's upper half meets the tile row. The change is not in the flow.

Run 14: the west channel left to the wires
------------------------------------------

Soft placement blockages now cover the west channel beside both tile rows, so that global placement
leaves it to the wires and keeps cells at the mouths of the strips and the spine, while repair
buffers may still stand there (``flow/moosomin_dq/place.tcl``, commit e0f3418). The pin constraints
are the committed ones. The west channel then held 1,074 cells (8% of its area, 569 buffers). A
second variant (``run14b``) also held the rename micro-op pins below the clock pin and the
scoreboard above it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS after the tree
     - Overflow at iteration 5, 10, 15
     - Global route
   * - 12
     - none
     - +13.8 ps
     - 465, 188, 166
     - 134 overflow after 30 iterations, 528,227 um
   * - 12a
     - M5 to M7 adjustment 0.01
     - (run 12's tree)
     - 147, 103, 91 (second round)
     - stopped, not converging
   * - 13
     - scoreboard pins facing the spine
     - +5.6 ps
     - 862, 251, 277
     - stopped
   * - 13a
     - as 13, M5 to M7 adjustment 0.01
     - +5.6 ps
     - 807, 178, 167
     - stopped
   * - 14
     - soft blockages in the west channel
     - +2.6 ps
     - 260, 65, 1
     - **no overflow** after 23 iterations, 530,895 um
   * - 14b
     - as 14, rename pins split about the clock pin
     - -31.4 ps
     - 648, 126, 19
     - stopped once run 14 had converged

Run 14's final report::

   M6              471276        138337           29.35%             0 /  0 /  0
   M7              927333        176919           19.08%             0 /  0 /  0
   Total          2822685        814101           28.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 530895 um

Its remaining congestion moved east, onto the spine and the south row's strip edges. The wire is 9%
longer than run 11's (487,819 um), and M7 over the tiles carries more of it (19.1% of its resource
against about 14% in run 12). The placement moved steering and the crossbar east: S1's micro-op
registers stand at a mean x of 125.1 um (104.7 in run 12) and S2's wakeup registers at 153.3 um.

Run 14's timing on the global routes
------------------------------------

After the flow's repair on the global routes (repair_design, then setup and hold repair) the run
misses setup by 99.9 ps at 404 endpoints at SS (TNS -8,609.8 ps), with hold met (+16.3 ps at SS,
+10.1 ps at FF), so it was not detail-routed. The failing endpoints by register group
(``flow/moosomin_dq/timing.tcl``)::

   u_steering.s1_ready                          6 endpoints, worst   -99.9 ps
   u_input_stage.skid_uop                     251 endpoints, worst   -57.6 ps
   u_steering.s1_uop                          103 endpoints, worst   -49.6 ps
   u_crossbar.s2_ready                          3 endpoints, worst   -41.7 ps
   u_credits.credits                           11 endpoints, worst   -40.2 ps
   u_crossbar.s2_payload_south                 18 endpoints, worst   -30.8 ps

The worst path starts at ``rename_scoreboard[117]``, whose budget leaves the top 750 ps, and
reaches S1's ready bits at x = 135 to 178 um through a 45.5 fF wire with 384 ps of slew. With the
west channel closed beside the tile rows, placement moved the ready bits, steering and the
crossbar east (S1's ready bits stood at x = 49 to 72 um in run 13 and 59 to 129 um in run 12), and
the scoreboard's look-ups went with them. The skid buffer's and S1's load enables lengthened the
same way. The register tree also routes longer than the tree step estimates, as in earlier runs:
the core registers' mean arrival rose from 516.6 ps after the tree to 554.4 ps on the global routes.

Runs 15 to 15e: holding the look-ups' ends
------------------------------------------

Each of these keeps run 14's blockages and changes one more thing, judged at placement and, where
the ready bits stayed west, at the global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change beside run 14's blockages
     - S1's ready bits
     - Result
   * - 15
     - run 13's scoreboard pins
     - x = 151 to 168 um
     - stopped in the tree step, the ready bits having moved east as in run 14
   * - 15b
     - S1's and S2's ready bits in an inclusive region over the spine's first 70 um
     - none
     - global placement diverged (GPL-0305)
   * - 15c
     - placement density 0.54 in place of 0.41 (``PLACE_DENSITY_LB_ADDON`` 0.30)
     - x = 157 to 202 um
     - stopped in the tree step
   * - 15d
     - run 13's scoreboard pins, the 16 ready bits fixed at the spine's west end (x = 14 to 29 um)
     - fixed
     - setup -6.7 ps at SS after the tree (1 endpoint), hold -0.9 ps at FF; global route 992, 391
       and 392 overflow at the 5th, 10th and 15th iterations, stopped
   * - 15e
     - the 16 ready bits fixed in the spine over the gap between tiles 0 and 1 (x = 76 to 91 um)
     - fixed
     - setup +11.9 ps at SS after the tree, hold met; the pin placer put the scoreboard's pins at
       y = 10 to 39 um this time, and the global route had 6,537, 1,237 and 1,045 overflow on
       horizontal edges over the south row and along the south strip, stopped

Run 16 held the scoreboard's pins between y = 70 um and 25 um below the north edge and the other
rename pins between 10 and 68 um, with the ready bits fixed as in run 15e. The pin placer packed the
scoreboard into y = 70 to 95 um. Setup after the tree was -2.0 ps (3 endpoints at S1's ready bits)
with hold met, but the global route had 280, 115, 158, 103 and 103 overflow at the 5th to 25th
iterations, on horizontal edges along the spine and the strips and over the tile rows, and was
stopped.

The pin placer orders the rename pins afresh in each run (the scoreboard's pins at y = 72 to 124 um
in run 12, 70 to 122 um in run 14 and 10 to 39 um in run 15e), and each order moves the input
stage with it, so a placement that routes depends on the pins being held by constraint. Run 15d
shows the other side of the trade. With the look-ups' ends at the west, the tags of the
skid buffer's head and of S1 (their registers at a mean x of 92 and 132 um) and the look-up results
run west, and the overflow moved onto horizontal edges over the rest of tile 0 (x = 30 to 80 um) in
both rows and along the strips.

Runs 17 to 18b: run 14's pins held, the ready bits fixed
--------------------------------------------------------

Runs 15e and 16 moved with the pin placer's order of the rename pins. Run 17 holds every pin where
run 14's pin placer put it (the scoreboard's pins at y = 69.6 to 121.5 um, interleaved with rename
micro-op pins, and most micro-op pins below), so that the only change against run 14 is the 16
ready bits, fixed in the spine over the gap between tiles 0 and 1 as in run 15e. Run 17b fixes them
over tile 0 instead (x = 52 to 69 um; a first try at x = 45 um put two of them on a tap cell and
stopped detailed placement with DPL-0033). Run 17c repeats run 17's global route with M4 keeping 85%
of its tracks (adjustment 0.15 in place of 0.25).

.. list-table::
   :header-rows: 1

   * - Run
     - Ready bits
     - Setup at SS after the tree
     - Overflow at iteration 5, 10, 15, 20, 25 (first round)
     - Global route
   * - 14
     - free (S1's at x = 135 to 178 um)
     - +2.6 ps
     - 260, 65, 1, -, -
     - no overflow after 23 iterations, 530,895 um
   * - 17
     - x = 76 to 91 um
     - +1.6 ps (hold +9.6 ps at FF)
     - 608, 206, 57, 17, 2
     - **no overflow after 28 iterations**, 554,053 um
   * - 17b
     - x = 52 to 69 um
     - +5.6 ps (hold +9.7 ps at FF)
     - 1,817, 75, -, 50, -
     - GRT-0116 with 1 overflow (on M4) after a second round of 30 extra iterations, 552,799 um
   * - 17c
     - as 17, M4 adjustment 0.15
     - (run 17's tree)
     - 436, 123, 198, 84, -
     - stopped, no better than run 17

Run 17's final report::

   M4              320181        159776           49.90%             0 /  0 /  0
   M5              347466         61232           17.62%             0 /  0 /  0
   M6              471276        146964           31.18%             0 /  0 /  0
   M7              927333        185211           19.97%             0 /  0 /  0
   Total          2822682        846252           29.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 554053 um

The router writes its iteration reports afresh in each round, so run 17b's fifth to 25th
iteration figures are those of its first round, read while it ran. Run 17's last overflow lay on
horizontal edges in the spine east of tile 0, and run 17b's first overflow on horizontal edges over the south row east of tile 0 (1,493 of 1,817). Nets whose pins
span a vertical cut through the whole block number about 1,000 to 1,250 at every cut from x = 40 to
160 um, in run 14 and run 17 alike (counted on the placed databases), so fixing the ready bits
changes where the horizontal demand lies more than how much there is.

The flow's repair on run 17's global routes then found 305 slew and 4 capacitance violations and
inserted 290 buffers on 233 nets (17 minutes, against 9 in run 14), and the incremental global
route that follows had not ended after more than an hour on one thread, where run 14's took 7
seconds; its router turned off the clock nets' non-default rule to reduce congestion
(GRT-0273). The buffers stand in the channels that the route had only just cleared.

Run 18a repeated run 17's global route from its tree database with the flow's repair on the global
routes left out (``SKIP_INCREMENTAL_REPAIR``), and gave the same route (no overflow after 28
iterations, 554,053 um). The shift-mode hold pass that followed (``grt_post.tcl``, with
``test_mode`` high) found 928 endpoints missing hold by up to 115.5 ps (the worst at a scan input of S1's
micro-op registers), and stalled in the same way after inserting 206 buffers, with no further
output for eight minutes. Runs 17 and 18a were stopped. The flow now skips the repair on the global routes and the
shift-mode pass there. Setup, slew and hold in both modes are repaired on the
routed database by the ECO stage, whose shift-mode pass holds ``test_mode`` high and the clock
gates' SE pins low as ``grt_post.tcl`` did. Run 18b repeats the global route with both left out.

Run 18b ran the committed global route (no repair, no shift-mode pass) on run 17's tree and gave
the same route (no overflow after 28 iterations, 554,053 um). Its timing on the global routes,
unrepaired (``flow/moosomin_dq/timing.tcl``)::

   slow: setup WNS -272.5 ps, TNS -79145.2 ps, hold WNS -115.5 ps, TNS -6386.8 ps
   fast: setup WNS 72.9 ps, TNS 0.0 ps, hold WNS -97.6 ps, TNS -13178.1 ps
   setup violations 744, hold violations 438
     u_steering.s1_uop                          287 endpoints, worst  -272.5 ps
     u_crossbar.s2_payload_north                135 endpoints, worst  -258.8 ps

The worst path runs from S1's ready bit 3 to S1's micro-op register 257. Part of it is unrepaired
wire (the ready bit's QN drives 34.8 fF at 455 ps of slew), but the larger part is the clock: the
ready bit's clock arrives at 708.8 ps on the global routes against 495.7 ps after the tree, while
the capturing register's arrives at 551.3 ps. The same buffers and gate lead to it in both, and
the upper levels of the register tree route far longer than the tree step estimated::

   net driven by                   load after the tree   on the global routes   stage delay
   clkbuf_1_1__f_clk               10.8 fF               39.9 fF                (gate: 31.6 -> 106.7 ps)
   clkbuf_0_block_clk              13.7 fF               37.9 fF                (next: 36.2 -> 92.5 ps)
   clkbuf_2_0_0_block_clk          11.5 fF               37.0 fF                (next: 51.2 -> 81.0 ps)

These nets, with their double-spacing rule, detour through the channels that the signal wires
fill; the router drops their rule to reduce congestion (GRT-0273, seen in runs 17 and 18a). This is
the same late arrival that run 14 showed (about 40 ps there), now about 210 ps at the ready
bits. Not yet tried: routing the register tree on the upper layers, where M6 and M7 are 31% and
20% used (``set_routing_layers -clock``, which the installed global router offers), or routing the
tree's nets ahead of the signal nets, and then reading the clock arrivals on the global routes
before any detailed route.

The placement of run 17 is now the committed flow: ``flow/moosomin_dq/pins.tcl`` holds run 14's
pins (generated by ``flow/moosomin_dq/write_pins.tcl`` from run 14's database, ``make
moosomin_dq-pins``), and ``flow/moosomin_dq/place.tcl`` fixes the ready bits at ``TOP_READY_X`` =
66 um. Run 18 placed from the committed files at 12 threads, where run 17 had 7, and its
legalized wire (400,427.2 um) equalled run 17's; it was stopped there, since the rest would repeat
run 17.

Not run or not checked
----------------------

- No run of the changed top was detail-routed, so no sign-off, flat timing or power of routed
  netlists ran on it. Run 11 (before the change) stays the latest routed top.
- The placement variants of runs 13 and 15 ran from copies of the committed floorplan and placement
  scripts held outside the repository. Only run 14's blockages are in the flow.
- The cause of the tile's M6 offering 3 tracks or none per gcell on its supply pins was not traced
  further. More M6 over the tiles would need the tile's straps to change.
- Run 13's tree step left one register clock pin at 207.8 ps of slew (a level-3 clock buffer in the
  spine drives 14 registers in the south strip, 62 um away). Run 14's worst clock pin after the tree
  is 46.2 ps.
