Top run 9: steering on the warm copies, fabric test clock retapped
==================================================================

Run 9 took ``moosomin_dq`` from synthesis to GDS after the RTL change of commit d889b24, in which
steering reads a copy of each tile's warm flop kept beside it. The tile views are those of the
signed-off tile ECO, kept as the variant ``eco_signed`` (``TILE_DIR`` on make's command line),
because a new tile ECO ran at the same time. The flow scripts are those of commit 9f75a71:
synchronizer pairs kept together in the scan chains, the fabric clock mux's test input moved
along the tree, and a shift-mode hold pass after the functional one.

Placement
---------

With ideal clocks the placed top misses setup by 57.7 ps (TNS -1,800 ps, 106 endpoints), against
-133.8 ps in run 6. No path from a tile's ``warm`` output remains. The failing endpoints by start
and end group::

   rename_uop -> u_steering.s1_ready                   6  -57.7
   u_steering.s1_uop -> u_crossbar.s2_payload_north   33  -48.9
   u_steering.s1_uop -> u_input_stage.skid_uop        50  -25.3
   u_steering.s1_uop -> u_steering.hold_strobe         1  -10.5
   u_steering.s1_uop -> u_steering.s1_uop             14   -9.0
   u_steering.s1_uop -> u_crossbar.s2_wakeup           2   -2.4

The scan chains hold 240 to 245 flops each, and every synchronizer's first stage is followed by
its own second stage.

Clock tree
----------

The first attempt stopped at the end of the stage: the shift-mode pass had added input delays on
the AHB inputs against the core clock, and an input delay given from a reference pin can be
neither replaced nor unset in OpenROAD. The pass now times the scan hops only. The second
attempt::

   trunk: 0 delay buffers, 2 root delays on 3 roots, tile clock pins at 223.3 ps, registers' mean 531.6 ps
   fabric clock in test mode: registers' mean 987.7 ps against the core's 531.6 ps, 30 taps, moved back 19
   fabric clock in test mode: registers' mean 541.2 ps
   port registers: 898, 1 delay buffers, clock arrival 515.1 to 572.8 ps, registers' mean 531.2 ps

The tree builder had again put the mux's test input behind a chain of delay buffers, and the
retap took 19 of them out. Hold repair added 930 buffers in the functional pass and 187 in the
shift pass (scan hops into and out of the fabric registers, -56.6 ps before it). After the tree::

   slow: setup WNS -0.1 ps, TNS -0.1 ps, hold WNS 10.8 ps, TNS 0.0 ps
   fast: setup WNS 229.4 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps

against -84.3 ps of setup after the tree in run 7.

Global route
------------

The global route ended with no overflow (M2 45.9%, M4 46.5% of their resources). Repair on the
global routes began at -126 ps and ended at -49.5 ps with 11 endpoints left. Timed afresh from
the global routes with the functional constraints, the database misses setup by 129.6 ps at SS
(1,081 endpoints) and hold by 34.0 ps::

   u_steering.s1_uop -> u_input_stage.skid_uop      569  -129.6
   u_steering.s1_uop -> u_credits.credits            40  -106.1
   u_steering.s1_uop -> u_crossbar.s2_port            2   -92.2
   u_steering.s1_uop -> u_crossbar.s2_payload_south  99   -81.4
   u_steering.s1_uop -> u_steering.s1_uop           212   -75.6

The worst path launches from an S1 register on the gated block clock at 619.4 ps and is captured
by a skid register at 506.6 ps. The block gate (ICGx1) drives its tree's first root delay buffer
over a long wire (24.9 fF, 317.7 ps of slew, 135 ps through the gate and 80 ps through the
buffer), which the placement estimates of the tree step did not show. The clock script now makes
the block gate an ICGx4 and puts each root delay beside the driver of its net. Those changes
apply from the next tree build; run 9 went on to detailed routing with the clock tree it had,
since a new tree and global route would not have finished routing within the session.
