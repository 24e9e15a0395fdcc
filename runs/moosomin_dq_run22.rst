Top run 22: the skid buffer's slot load, and the steering cycle's placement
=========================================================================

Top run 21b's sign-off before any ECO missed setup at SS by 58.9 ps at 191 endpoints, in three
families (sign-off's own endpoint list, ``timing/func/SS/sta.tsv``)::

   endpoints  worst (ps)  from                      to
       6      -58.9       rename_scoreboard         S1's ready bits
     107      -57.3       rename_valid              the skid buffer's micro-op flops
       5      -49.2       rename_scoreboard         S2's ready bits
      70      -48.5       S1's ready bits           S1's micro-op flops (S1's load enable)

A probe of run 21b's placement (a scratch script, not committed) found the input stage and
steering spread over the whole block: the skid buffer's control flops at x = 156 to 188 um in the
north strip, the ranks at x = 195 to 264 um, the skid buffer's tag fields in the south strip, and
steering's logic at x = 190 to 225 um. The worst paths ran accordingly: ``rename_valid`` from the
west edge to the push logic at x = 157 um and back to a skid flop at x = 21 um (the enables of 584
flops), and S1's ready bits at x = 90 um out to steering at x = 220 um, down to the south strip and
up to the north strip, then west along it to S1's micro-op flops.

Run 22 took the top from synthesis to its global route in several variants, each at 4 or 6
threads (12 for 22e), on tile run 9's ECO views, and detail-routed the best one. Timing is the
flow's, at SS for setup and FF for hold; placement figures use ideal clocks and no repair, so only
the clock tree's and the global route's figures compare.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - After the tree
     - Global route
   * - 21b
     - (commit 57abbf3's RTL)
     - -401.2 ps, 603 endpoints
     - +1.6 ps
     - -81.2 ps, 118 endpoints, hold -6.8 ps
   * - 22a
     - the free skid slot loads whenever ``rename_ready`` is high (commit 318e694)
     - -215.7 ps, 178
     - +8.5 ps
     - -61.5 ps, 119, TNS -1,928 ps, hold -18.7 ps (68); 503,572 um, no overflow
   * - 22b
     - 22a with steering's state (ranks, credits, warm copies, mask, skid control, 195 flops)
       and S1's source fields (72) fixed in a block of 11 rows by 25 columns east of the ready bits
     - -105.0 ps, 11
     - +14.9 ps
     - -432.0 ps, 788, hold -87.5 ps; 622,462 um, core registers clocked at 466.7 to 666.8 ps
   * - 22c
     - 22b with the skid buffer's tag fields (216 flops) fixed west of the ready bits
     - -222.9 ps, 733
     - stopped
     - not run
   * - 22d
     - 22a with S1's micro-ops kept in a third skid slot, S1 a pointer
     - -421.1 ps, 486
     - stopped
     - not run
   * - 22e
     - 22d with S1's source fields kept in flops of their own
     - -326.0 ps, 419
     - +3.8 ps
     - -262.6 ps, 35, TNS -2,369 ps, hold -6.4 ps (12); 512,786 um
   * - 22f
     - 22e with the slots' tag fields (324) and S1's source fields (72) fixed around the ready bits
     - -261.4 ps, 338
     - +13.8 ps
     - overflow left after 30 extra rounds, then the spacing rule of a clock root net dropped
       (GRT-0273) and a second round started; stopped after 18 minutes
   * - 22g
     - 22a with steering's per-tile state (ranks, credits, warm copies, mask, 176 flops) fixed in
       the spine's outer rows east of the ready bits, every other row, columns 2.16 um apart
     - -418.6 ps, 757
     - -2.9 ps
     - -287.2 ps, 494, hold -151.0 ps; 561,023 um, the tiles' write ports and S1's load enable
       worst

Run 22a's single change, the skid buffer's slot enable taken from ``rename_ready`` instead of
``rename_valid``, took every skid buffer endpoint out of the misses and left S1's load enable
(105 endpoints, -61.5 ps) as the worst family. On its global routes that path starts at a source
tag flop of S1 in the south strip at x = 37 um, crosses to steering at x = 189 to 226 um in the
spine, and returns through the load enable's buffer tree to the strips (400 ps of the path).

Fixing the steering cycle's registers in the spine shortened the paths at placement but not the
routes. Run 22b's block of 267 fixed flops east of the ready bits gave the best placed figure of
all (-105.0 ps at 11 endpoints) and the worst global route: 24% more wire, the tree's leaves
clocked up to 667 ps, and -432.0 ps. Run 22f's 396 fixed flops around the ready bits did not
route without overflow, and run 22g's 176 flops in the spine's outer rows, spread out, still
added 11% of wire and missed by 287.2 ps. Fixed flops in the 10 um spine, which carries the
lanes' broadcast, take the tracks that the broadcast and the look-up trees need, and none of the
three placements was kept.

Runs 22d to 22f kept S1's micro-ops in a third skid slot, so that S1's load moves pointers instead
of enabling 288 flops (a change to the input stage and steering that was not committed). The change
was reviewed from the requirements and the changed plan alone: no micro-op, valid bit, ready bit or
port value differed, and the review named the pointer's fan-out in front of the steering cycle as a
risk, which run 22d's placement confirmed (the pointer's buffer tree and selection took about 300
ps ahead of steering), and the 288 flops moved from the gated to the ungated clock as an idle power
risk. With S1's source fields in flops of their own (run 22e) the load enable's misses fell to 6
endpoints (-43.2 ps) on the global routes, but the look-up trees went through the north strip and
back (S1's and S2's ready bits at -262.6 ps, a scoreboard input buffer driving 78 um of wire), so
the change was not kept, and run 22a went on to the detailed route.

Detailed route and sign-off before any ECO
------------------------------------------

Run 22a's global route was detail-routed at 8 threads (``make moosomin_dq-final
FLOW_VARIANT=v0 moosomin_dq_CORES=8``) in 1 h 21 min, to no violation after 17 iterations
(21,362, 8,063, 7,257, 1,840 and 842 after the first five; run 21b: 22 iterations)::

   Total wire length = 454302 um.
   slow: setup WNS -129.2 ps, TNS -13390.5 ps, hold WNS -4.4 ps
   fast: hold WNS -18.3 ps, TNS -1017.6 ps
     u_steering.s1_uop                          246 endpoints, worst  -129.2 ps
   core registers: 1867, clock arrival 448.8 to 573.9 ps, mean 527.0 ps

The whole ``signoff run`` on it (``-D variant=v0``, 3 threads beside the ECO, 35 minutes)::

   OPEN  slack        setup/func/SS: -0.12921 ns, u_steering.s1_ready[2] to
                      u_steering.s1_uop[57]; 304 of 5244 endpoints miss
                      hold/func/FF: -0.022275 ns (128 endpoints)
                      hold/shift/SS: -0.063402 ns, scan_en to u_steering.s1_uop[196]/SE
   OPEN  electrical   slew/func/SS: 149 pins over; worst _33847_/Y 0.4588 ns
   FAIL  clocks       slew/func/TT: 73.964 ps (at most 60), u_control.read_select[1]/CLK,
                      6 of 1933 pins
   FAIL  levels       dq_tile: build/signoff/dq_tile/report.json says PASS, but changed
                      since: rtl/dq_input_stage.sv
   FAIL  record       cell area, excepted endpoints, wire length off the recorded top run 9
   PASS  the other 25, drc, lvs, equiv, gatesim, bench, coverage and mutants among them

The route took S1's load enable from -61.5 ps on the global routes to -129.2 ps: its buffer tree
fans out from steering at x = 190 to 225 um to S1's 288 flops in both strips, and the routes of
those nets are longer than the global router's. Every other family stayed within 71 ps. The
clock slew miss is the fabric clock's branch to the AHB-Lite read selection flops, which passed
in run 21b. ``levels`` fails because the tile's recorded sign-off predates the input stage's RTL
change, which the tile does not contain; the tile is signed off again on the same database below.

ECO
---

``make moosomin_dq-eco moosomin_dq_routed=v0`` (commit ab82314's ECO, rst_n's shift hold
included), 12 threads, 38 minutes. Before any edit, on sign-off's extraction, the session read
setup -129.21 ps and hold -22.27 ps, the same as sign-off. Repair inserted 1,150 hold buffers in
two rounds and ended at +25.26 ps of setup and +20.01 ps of hold on its own estimates; lifting
rst_n's exception in the shift pass showed -64.3 ps (the scan_en and rst_n paths together), and
no endpoint was left for the blind hold rounds. 10,618 nets were unrouted and rerouted, to no
violation after 10 iterations (28,264, 5,030, 3,420, 746 after the first four). The flow's report
on the result::

   slow: setup WNS -74.3 ps, TNS -2220.5 ps, hold WNS 7.4 ps
   fast: hold WNS 0.9 ps
     u_steering.s1_uop                          117 endpoints, worst   -74.3 ps
     u_crossbar.s2_ready                          2 endpoints, worst   -37.3 ps
     u_steering.s1_ready                          3 endpoints, worst   -35.9 ps

The whole ``signoff run`` on the ECO's database (variant ``eco``, 10 threads, 16 minutes, with the
tile's own whole run beside it on 5 threads)::

   OPEN  slack        setup/func/SS: -0.074278 ns, u_control_core.mask[5] to
                      u_steering.s1_uop[57]; 124 of 5244 endpoints miss
                      hold/func passes at SS, TT and FF
                      hold/shift: -0.002613 ns (SS), -0.011268 ns (TT), -0.014173 ns (FF),
                      hwdata[7] to u_control.cluster_enable[7] (1, 3 and 5 endpoints)
   OPEN  electrical   slew/func/SS: 7 pins over; worst input580/A 0.363 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 77.214 ps (at most 60), u_control.read_select[1]/CLK;
                      6 of 1933 pins over
   FAIL  levels       dq_tile: no run of its own has judged this GDS
   FAIL  record       setup, hold, power, cells, wire length, excepted endpoints off top run 9
   PASS  the other 25, drc, lvs, routing, equiv, gatesim, bench, coverage, ir and mutants
         (29 of 30, 16 of 20 in control logic) among them
   SIGNOFF FAIL moosomin_dq (not signed off)

Against the database before the ECO: setup -129.2 to -74.3 ps (304 to 124 endpoints), functional
hold -22.3 ps to passing, shift-mode hold -63.4 to -14.2 ps, slew 149 to 7 pins. The ECO read
+25.3 ps of setup on its own estimates and sign-off read -74.3 ps after the route, a difference of
100 ps on the same family of nets (S1's load enable), against 131 and 124 ps in run 21b's rounds.
The shift-mode hold that is left is an AHB-Lite input into a fabric register: with test_mode high
the fabric registers are clocked from the core clock after its delay buffers, and the ECO's
shift pass, which keeps the functional constraints' AHB-Lite budgets, does not time it so.

The clock slew miss is one leaf of the fabric clock: ``clkbuf_3_5__f_fabric_clk`` at x = 50.7 um
in the north strip drives six flops, four of them the AHB-Lite read selection at x = 118 to 127
um. The ECO splits clock loads only above 80% of the 320 ps data slew limit, so it left the leaf.

``levels`` failed because the tile's own sign-off was emptying and refilling its folder while
the top's run looked for it; on its own afterwards (``--only levels``) it passes. For the same
reason the top's power figure of this run, 8.89 mW, leaves out the tiles (macro power 0 against
18.49 mW in run 22a's sign-off before the ECO). The tile's whole run gave **SIGNOFF PASS
dq_tile** with 28 checks, on the tile ECO 4 database, after the input stage's RTL change.

Scripts on the ECO's database
-----------------------------

Flat timing ("flat 7", commit 07d4d8a's script, with tile ECO 4)::

   flat slow: setup WNS -74.3 ps, TNS -2568.1 ps, hold WNS 2.7 ps, TNS 0.0 ps
   setup violations 139, hold violations 0
   flat fast: setup WNS 271.3 ps, TNS 0.0 ps, hold WNS -5.7 ps, TNS -84.0 ps
   setup violations 0, hold violations 39

The fast corner's hold misses are the rename inputs into the skid buffer against the flat
session's own reference clock arrival, as on run 21b.

The floorplan check on the ECO's database (``DQ_ROUTED=1``)::

   floorplan: SLVT 15.8% of 24804 cells
   floorplan: channels um west 9.936 north 9.99 spine 9.99 south 9.99
   floorplan check of moosomin_dq: pass

Power of the slot load ("power 5")
----------------------------------

``make power-synth`` on run 22a's synthesized netlist with the tile's, against power 3 on run 12's
(the RTL before the change). The power workloads hold ``rename_uop`` between transfers, so the
free slot's load in cycles without a transfer adds little:

.. list-table::
   :header-rows: 1

   * - Synthesized netlists
     - run 12 (power 3)
     - run 22a (power 5)
   * - full load, whole (top)
     - 17.84 mW (4.57)
     - 17.86 mW (4.59)
   * - two clusters / full load
     - 68.6%
     - 68.6%
   * - idle / full load
     - 12.6%
     - 12.6%
   * - rate-proportional part R / full load
     - 51.4%
     - 51.4%

Power, IR and hand-off on the ECO's database
--------------------------------------------

``make power-final`` on the routed netlists of tile ECO 4 and run 22a's ECO, with their
parasitics ("power 6")::

   P_full 35.1796 mW, P_two 24.5011 mW, P_idle 5.1372 mW
   P_idle / P_full 0.146, limit 0.18, met
   P_two / P_full 0.696, limit 0.40, missed

Against power 4 on run 21b's second round (35.615 mW, 69.8% and 14.5%) the ratios hardly move.
The power and IR items of sign-off were run again on their own once the tile's report stood
(``--only power,ir,levels``): 27.38 mW with the tiles' 18.49 mW, and ``make ir-map`` on that
analysis gives 4.07 mV on VDD and 4.42 mV on VSS at full-load power (0.58% and 0.63% of 0.7 V),
0.73% and 0.79% at 1.25 times by linear scaling. ``make handoff`` built every view from the ECO's
database and read each back; the netlist with the hand-off SDC reads -2.6 and -11.3 ps of
shift-mode hold at slow and typical, as sign-off does. The four-state reset simulation passed on
the changed RTL, and the top's scan shift passed (8 chains of 2,900 to 2,907 flops).
