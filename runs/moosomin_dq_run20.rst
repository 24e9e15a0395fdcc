Top run 20: global route trials on an early tile view
====================================================

The build folder was empty at the start of this work (a new machine), so both levels were rebuilt
from the committed files. While the tile went on to its detailed route and ECO (tile run 9), the
top was taken through its clock tree on views written from tile run 9's global route (variant
``early``, tile insertion given as 308.9 ps, the value of the tile's ECO report) and its global
route was tried in five ways on that one tree database, each in a session of its own on one
thread. These views are not the ones the committed flow uses (the ECO's), so the tree database
differs from top run 17's; nothing here is a result of the committed flow.

The tree database
-----------------

The flow's own report after the tree (``moosomin_dq_4_cts_timing.txt``, placement estimates)::

   slow: setup WNS -16.8 ps, TNS -56.9 ps, hold WNS 18.7 ps
   core registers: 1867, clock arrival 474.9 to 555.5 ps, mean 518.9 ps
   tile clock pins: 205.7 to 206.5 ps

The register tree was read net by net on this database. Its non-leaf nets run along the spine
at y = 69 to 78 um: the trunk (mouth, relay, centre, sides: about 440 um), the root delay net to
the tree's root buffer (75 um), the free branch's two balancing delay buffers (48 um each), the
root buffer's net to the block gate (51 um), and the first two levels of both the free and the
gated H-trees (37 to 70 um each). Most carry the double-spacing rule.

Trials
------

Each trial started from the same ``4_cts.odb``, sourced the committed ``grt.tcl`` and added one
change. "Tree guides" is the summed length of the guides of the 73 non-leaf clock nets against
their summed half-perimeter, 4,391.7 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route
     - Tree guides (um)
     - Setup WNS at SS (ps)
     - Core register clock arrival (ps)
   * - 20a
     - none (the committed settings)
     - overflow after 50 rounds, then restarts with one clock net's rule dropped at a time
       (GRT-0273: ``clk_trunk_relay_net8342`` first); stopped after 80 rounds
     - not reached
     - not reached
     - not reached
   * - 20b
     - ``-use_cugr``, the installed second global router
     - 9 s, total overflow 35,462 (13,670 nets): unusable
     - 7,800.4
     - -405.9
     - 165.7 to 706.8, mean 538.6
   * - 20c
     - the double-spacing rule taken off the 37 clock nets that had it
     - GRT-0116 after 50 rounds, overflow 61 (M4 38, M6 17), all in one gcell column at x = 103
       um in the south strip, under tile 5, where the crossbar's payload nets to tiles 4 and 5
       run
     - not reached
     - not reached
     - not reached
   * - 20d
     - M4 adjustment 0.15 (0.25 committed)
     - overflow after 50 rounds, then a restart with one clock net's rule dropped
       (GRT-0273: ``delaynet_19_core_clk``); stopped in its second round
     - not reached
     - not reached
     - not reached
   * - 20e
     - M4 adjustment 0.15 and M6 0.0 (0.25 and 0.1 committed)
     - no overflow after 12 rounds, 179 s, 503,589 um
     - 8,075.8
     - -281.3
     - 166.0 to 819.2, mean 611.5; S1's ready bits and S2's ready bits last, at 819 ps
   * - 20f
     - trial 20e's route, with the guides of the 73 tree nets replaced by those of a session
       that routed the tree's nets alone on the same tree database (``TOP_CLOCK_FIRST``)
     - the tree's own route took about 1 s
     - 5,828.8
     - -61.8
     - 165.7 to 605.6, mean 540.1; the tile clock pins unchanged at 203.0 to 205.4

Trial 20e shows that the tree's detour is not a matter of overflow alone: with room to spare
(no overflow, 503,589 um against about 554,000 um for the committed settings) the router still
sent the tree's upper nets around the spine, and S1's ready bits were clocked 300 ps after the tree
step's estimate. Trial 20f is the same route with the tree's guides from a route of its own: the
latest core register moves from 819 to 606 ps, the mean from 612 to 540 ps (518.9 ps after the
tree), and setup from -281.3 to -61.8 ps on the global routes. The global router never saw the
tree's guides and the signal nets' guides together, so whether they fit together is left to the
detailed route.

What followed
-------------

The tree's own route (``TOP_CLOCK_FIRST``, ``grt.tcl`` and ``grt_post.tcl``) became the top flow's
default, and top run 21 ran it on the committed flow with tile run 9's ECO views. Trial 20e's
adjustments were at first left out of the flow, since they leave the detailed router less room
and the committed flow's route had converged on the ECO views before (top run 17). On this
machine's router it no longer did (top run 21a), and with trial 20e's adjustments it did (top run
21b), so they became the defaults too (``moosomin_dq_run21.rst``).

Not run or not checked
----------------------

- No trial was detail-routed, and the trials' timing is on the flow's estimates from global
  routes, not on sign-off's extraction.
- Trial 20a was stopped; whether it would have converged after more restarts is not known.
