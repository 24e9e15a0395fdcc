Top runs 10 and 11: the block gate at its loads, one root delay chain
======================================================================

Runs 10 and 11 are trial builds of ``moosomin_dq`` to the global route, made to judge changes to
the clock structure and repair before the next route. Both start from one synthesis and one
placement (run 10's), made on a new machine from an empty build folder. The tile was being
rebuilt at the same time (tile run 8), so the top read tile views written from the tile's
earlier stages, one session a corner (``flow/common/abstract.tcl`` with ``DQ_VIEWS_DIR``):

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Tile views from
     - Tile insertion given to the trunk
   * - synthesis, floorplan, placement
     - tile run 8 floorplan (``2_floorplan``)
     - none (ideal clocks)
   * - run 10 clock tree and global route
     - tile run 8 global route (``5_1_grt``)
     - 329.9 ps (global route estimate)
   * - run 11 clock tree and global route
     - tile run 8 routed, before its ECO (``6_final``)
     - 307.6 ps (routed)

The tile's abstract is the same file at every stage: its pins are placed in the tile floorplan,
and the cover obstructions on M1 to M5 stand from the grid on. The stages after placement ran
by the flow's ``do-`` targets, because the top's flow settings changed on disk while it was
placed. Neither run was routed.

Placement
---------

With ideal clocks the placed top misses setup by 65.7 ps (TNS -215.6 ps, 6 endpoints), against
-57.7 ps in run 9. The repair steps now keep a fifth of each slew and capacitance limit in hand
(``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20), because run 9's sign-off read slews above the limit at
224 pins that the flow's estimates had passed.

Run 10: the block gate at its loads
-----------------------------------

In run 9 the block gate stood where placement fixes it, at the spine's mouth, and drove its
tree's first buffer over a long wire. Before the tree is built it now moves to the centre of its
loads' bounding box and is legalized there (``flow/moosomin_dq/clock.tcl``)::

   block gate: 1059 loads, moved from (8.0 73.4) to (133.3 73.7) um
   trunk: 0 delay buffers, 11 root delays on 3 roots, tile clock pins at 235.2 ps, registers' mean 564.3 ps
   fabric clock in test mode: registers' mean 1068.7 ps against the core's 564.3 ps, 34 taps, moved back 20
   port registers: 898, 0 delay buffers, clock arrival 542.2 to 606.9 ps, registers' mean 564.3 ps, 307 late by over 25 ps

Hold repair added 712 buffers in the functional pass and 210 in the shift pass (930 and 187 in
run 9). After the tree::

   slow: setup WNS -0.5 ps, TNS -1.2 ps, hold WNS 8.7 ps, TNS 0.0 ps
   fast: setup WNS 238.0 ps, TNS 0.0 ps, hold WNS 6.6 ps, TNS 0.0 ps

A first version also moved late port registers one buffer up their branch. The moves loaded the
upper nets, which made the next round's registers later still, and after 4,093 moves and 188
delay buffers the port registers spread from 445 to 842 ps. That version was stopped and taken
out.

The global route ended with no overflow (M2 45.6%, M4 45.7% of their resources). Repair on the
global routes started at -160.6 ps (1,186 endpoints) and took 36 minutes. The new shift-mode hold
pass (``flow/moosomin_dq/grt_post.tcl``) found 67 scan hops missing hold by up to 110.0 ps on the
global routes, where run 9 had gone to routing with them, and added 187 buffers::

   worst slack min -109.99   (shift mode, before the pass)
   worst slack min 10.03     (after it)

Timed afresh from the global routes with the stage's constraints::

   slow: setup WNS -28.2 ps, TNS -111.9 ps, hold WNS 24.7 ps, TNS 0.0 ps
   fast: setup WNS 208.8 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
     u_steering.s1_ready     6 endpoints, worst -28.2 ps
     u_crossbar.s2_ready     2 endpoints, worst -17.1 ps
   core registers: 1867, clock arrival 526.9 to 691.3 ps, mean 615.6 ps
   clock pin slew 93.5 ps at u_crossbar.s2_valid[3]$_SDFF_PN0_/CLK

The flow's own report on the same database, which reads the functional constraints anew, gives
-40.2 ps at 19 endpoints. The block gate's wire no longer limits the S1 paths.

Two faults in the project's own scripts came out of this run:

- The stage timing script read the global routes back with ``read_guides`` before estimating
  parasitics from them, which OpenROAD does not support (GRT-0008). The clock nets then read
  about 150 ps short, and the figure of -129.6 ps that run 9's record gives at the global route
  came from that state (its sign-off after the route read -125.3 ps). The script now estimates
  from the guides in the database.
- ``all_registers -clock core_clk`` takes no account of case analysis and lists the 66 fabric
  registers too, which reach core_clk through the test clock mux. With their hclk arrivals
  (about 230 ps) the registers' mean that the trunk and the port registers are set against was
  11 ps early. The mean now leaves them out.

Where the extra latency goes
----------------------------

A probe on run 10's tree compared each register's clock arrival from the placement estimates
with the same arrival from a global route of the tree step's database. Most registers came out
10 to 40 ps later, and 256 registers of ``u_steering`` (``rank``, ``rank_tile``) 60 to 137 ps
later. On the worst path of that probe the S1 register launched at 578.4 ps through the block
gate and its own chain of 11 root delays, and the skid register captured at 525.1 ps through the
free tree's chain of 11. The only common clock path was the clock port, so the 5% derates on
both chains (about 190 ps each) stood in full. With the derates divided out, the two arrivals
come to 550.9 and 552.7 ps.

The registers that gain most sit at the ends of tree nets whose global routes are much longer
than their placement estimates. On run 10's global route, the clock path to
``u_steering.rank_tile[30]`` reads 137 ps later than on placement estimates, almost all of it on
two nets of the register tree inside the spine::

   net                        placement    global route
   clknet_2_3_0_clk_regs       7.6 fF        23.2 fF
   clknet_3_7_0_clk_regs      20.6 fF        51.0 fF    (next stage 61.6 ps -> 137.2 ps)

``clkbuf_3_7_0_clk_regs`` stands at x = 164.6 um, west of its parent at 197.3 um, and drives leaf
buffers from 174.9 to 230.7 um, so that the branch doubles back along the 10 um spine. The tree
builder lays its branch points out as if the die were free and then legalizes the buffers into
the channels, where the tiles leave no room at those points. That wire is in the estimate too,
and the global route of the net still carries 2.5 times the estimated capacitance, so the router
takes a much longer path inside the spine than the estimate's Steiner tree. Why (crowding of the
spine's layers by the lanes and steering, or the clock's layer range) was not read. None of it
shows in the tree step's estimates, which is why runs 9 and 10 both lost setup between the tree
and the global route, wherever the block gate stood.

Run 11: one root delay chain
----------------------------

Run 11 rebuilt the tree on run 10's placement (variant ``run11``) with the root delays in one
chain on the clock port's net, ahead of the block gate and of the free tree's root, so that clock
reconvergence pessimism removal covers it, and with the registers' mean without the fabric
registers::

   top tree roots: 2 pins
   trunk: 0 delay buffers, 8 root delays on 1 roots, tile clock pins at 201.7 ps, registers' mean 501.6 ps
   fabric clock in test mode: registers' mean 993.4 ps against the core's 501.6 ps, 31 taps, moved back 20
   fabric clock in test mode: registers' mean 527.3 ps
   port registers: 898, 12 delay buffers, clock arrival 477.6 to 537.3 ps, registers' mean 502.4 ps, 148 late by over 25 ps

The registers' mean clock arrival fell from 564.3 to 501.6 ps.

Hold repair after the tree added 1,109 buffers in the functional pass and 120 in the shift pass
(712 and 210 in run 10)::

   slow: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 22.3 ps, TNS 0.0 ps
   fast: setup WNS 251.8 ps, TNS 0.0 ps, hold WNS 3.3 ps, TNS 0.0 ps

Repair on the global routes started at -216.1 ps (1,191 endpoints), and the shift-mode pass found
64 scan hops at up to -157.4 ps and left them at +10.0 ps with 145 buffers. Timed afresh from the
global routes::

   slow: setup WNS -53.8 ps, TNS -82.2 ps, hold WNS 26.2 ps, TNS 0.0 ps
   fast: setup WNS 217.5 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
     u_steering.s1_ready     5 endpoints, worst -53.8 ps
     u_crossbar.s2_ready     1 endpoint,  worst  -5.0 ps
   core registers: 1867, clock arrival 447.2 to 612.8 ps, mean 539.5 ps
   clock pin slew 96.5 ps at u_crossbar.s2_valid[3]$_SDFF_PN0_/CLK

(the flow's report: -64.0 ps at 11 endpoints).

Judgement
---------

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - run 10
     - run 11
   * - setup WNS, TNS, endpoints
     - -28.2 ps, -111.9 ps, 8
     - -53.8 ps, -82.2 ps, 6
   * - hold WNS (SS, FF)
     - +24.7, +10.0 ps
     - +26.2, +10.0 ps
   * - registers' clock arrival
     - 526.9 to 691.3 ps, mean 615.6 ps
     - 447.2 to 612.8 ps, mean 539.5 ps
   * - hold buffers (tree functional, tree shift, global route shift)
     - 712, 210, 187
     - 1,109, 120, 145

Run 11's registers are clocked 76 ps earlier (the common chain, the routed tile insertion of
307.6 ps in place of 329.9 ps and the mean without the fabric registers together), but the worst
endpoints of both runs are the ``s1_ready`` registers behind the rename inputs. That port path
already missed by 57.7 ps (run 9) and 65.7 ps (run 10) at placement with ideal clocks, so its
logic depth against the input budget sets the remaining miss, and it needs pipelining in the RTL.
Neither run is worth routing as it stands. Besides ``s1_ready``, both keep a clock-pin slew over
90 ps at ``u_crossbar.s2_valid[3]``, where a BUFx8 of the tree's third level drives a dozen
registers directly and sign-off's limit is 60 ps at TT, and both repair on global routes of a
register tree that the tree step never saw.

The worst placed path of run 10 shows where the rename-input path spends its cycle. The input
budget leaves it 500 ps after the edge, and 17 cells and the wires between them take 732 ps to
``s1_ready[2]``. One buffer drives 32.5 fF out of the input stage towards steering (76.8 ps of
wire and 234 ps of slew at the far end), and the rest is the ready computation itself::

   500.0 ps   rename_uop[128] (input external delay)
   654.8 ps   place6891/Y (BUFx5), 32.5 fF, fanout 4
   731.6 ps   _25482_/A (INVx1), after the wire
   1252.5 ps  u_steering.s1_ready[2]$_DFF_P_/D, required 1186.8 ps, slack -65.7 ps

The bench measures a ready latency of 7 cycles against the specification's limit of 8, which
leaves one cycle for a register stage on this path. Whether the handshake with ``rename_ready``
allows it was not worked through.

Not run or not checked
----------------------

- Neither run was detail-routed or signed off, so their figures are the flow's estimates only.
- The tile views came from the tile's floorplan, global route and pre-ECO route, not from its
  signed-off ECO (tile ECO 4), whose routed clock insertion (308.9 ps) is within 1.3 ps of the
  307.6 ps that run 11 used.
- Two probes globally routed run 11's tree database afresh (4 threads, the top's layer
  adjustments). With the flow's clock layers, the registers' clock arrivals came out later than on
  placement estimates by 8.0 ps at least, 27.3 ps at the median, 92.4 ps at the 95th percentile
  and 112.7 ps at most. With the clock confined to M5 to M7 (``set_routing_layers -clock``) the
  global route ended in congestion (GRT-0116), so confining the clock there is no fix on its own.
  The spine's congestion under the register tree was not read.
