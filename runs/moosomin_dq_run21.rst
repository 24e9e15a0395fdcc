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
                              14: 45   15: 43

Run 18b's route had converged after 13 iterations (6,500, 6,148 and 795 after the first three).
Here the first iterations left three times as many violations, and from the tenth iteration on
they stood in one spot: at iteration 10, 153 of 169 lay at x = 105 to 125 um, y = 70 to 80 um in
the spine, most on M2 to M4 (end-of-line keep-out, shorts and spacing), between signal nets. The
first buffers of the free and the gated trees stand there (``clkbuf_1_0_0_clk_regs`` at x = 108
um, ``clkbuf_1_0_0_block_clk`` at 98 um), and the tree's straight guides now pass through it on
M4 and M6. Iterations 14 and 15 took 10 to 15 minutes each. The route was still running when this
record was written, 1 h 45 min in.

Not run or not checked
----------------------

- Run 21b's detailed route had not ended, so its ECO (``make moosomin_dq-eco
  moosomin_dq_routed=run21b``, with the hold guard and the clock rules dropped) and its sign-off
  have not run, and no figure of this run is on sign-off's extraction.
- Run 21a was stopped in its second round; whether it would have converged later is not known.
- Whether the spot at x = 105 to 125 um comes from the tree's guides, from the M4 and M6
  adjustments, or from both was not separated.
