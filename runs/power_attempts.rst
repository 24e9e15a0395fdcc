Power: three cuts of the micro-op energy
=========================================

The unit split of power 2 (Power by unit, section Split and the lowest ratio) shows that 5.83 pJ
of every accepted micro-op scales with the rate and that the two-cluster ratio cannot reach 40%
even if all of it goes. Three changes were still made, each at the largest rate-proportional term
left that the RTL allowed, to measure how far the ratios move. Each was measured with ``make
power-synth`` on the synthesized netlists of both levels (the tile before the scan swap, the top
with the tile as a black box), each build in a power folder of its own.

Changes
-------

**Attempt 1, entry write** (0.873 pJ per micro-op in power 2, 0.757 pJ on the synthesized netlists,
the largest term). Every entry's 72-bit port multiplexer followed the port 0 register on each write,
because ``write_port`` selects port 1 only for the written entry, although only the written entry's
clock gate opens. The selects are now qualified by the write: port 1 by ``write_port``, which the
allocator sets only together with ``write``, and port 0 by ``write`` and not ``write_port``. An
entry that is not written holds its multiplexer output at zero. Synthesis maps each bit to one OAI22
instead of an OA21 and a NAND2, so the tile also shrinks.

**Attempt 2, wakeup compare** (0.452 pJ after attempt 1, beside the 0.456 pJ left in entry write,
which is now the written entry's own capture). Each half's local bus is the AND-OR of its grant with
the entries' destination tags and returned to zero in every cycle without a grant, so a grant
toggled the tag bits up and down at all 52 source comparators and the first history stage. Each half
now keeps the last granted tag in an 8-bit register loaded on a grant and drives it while the half
grants nothing. The bus valid bit is unchanged, so no comparator can match the kept tag.

**Attempt 3, scoreboard look-ups** (0.250 pJ, the largest top term after the input stage's 0.279 pJ,
whose skid buffer cannot be gated here, see below). The 16 look-ups decode every source tag, and an
unused source carries an arbitrary tag field, so its AND-OR groups followed the scoreboard and the
tag. The low decode of each look-up is now held at zero while the source's used bit is low. The
look-up result of an unused source was already forced ready, so nothing else changes.

No change alters a port or a register's cycle. The gate-level runs of ``make power-synth`` accept
12,000 micro-ops in 3,000 cycles (``workload``) and 10,000 in 2,500 (``two_cluster``) in every
build, and the function checks (``signoff run ... --only lock,design,bench``) pass for both levels
after each change, with ``accept_rate`` 4, ``drain_rate_per_tile`` 2 and
``ready_latency_cycles`` 7.

Results
-------

All powers are in mW from ``make power-synth`` (TT, 0.7 V, 25 C, ideal clocks, no wires), with the
ratios to ``workload``. Attempts 2 and 3 were each measured on attempt 1 and then taken out again.
Attempt 1 is not in the committed RTL either: it changes the tile, whose third ECO was signed off
from the frozen tile RTL at the same time, and it leaves the ratio where it was, so it waits for the
next build of the tile. All builds start from the RTL before the top's warm copies (commit
ab8db91), so the top's placed slack here still carries the path from the tiles' ``warm``. The cells
are those of each level's synthesized netlist. The placed slack is the worst setup slack at SS of
the changed level after ``make dq_tile-place`` or ``make moosomin_dq-place`` (ideal clocks), the
top with the views of the signed-off tile.

.. list-table::
   :header-rows: 1

   * - Build
     - Measured against
     - ``workload``
     - ``two_cluster``
     - ``idle``
     - two / full
     - idle / full
     - Tile cells
     - Top cells
     - Placed setup WNS at SS
   * - frozen RTL
     -
     - 18.184
     - 12.586
     - 2.243
     - 0.692
     - 0.123
     - 15,963
     - 19,041
     - tile +57.2 ps, top -187.9 ps
   * - 1, entry write (tile)
     - frozen RTL
     - 16.329
     - 11.332
     - 2.271
     - 0.694
     - 0.139
     - 13,786
     - 19,041
     - tile +67.8 ps
   * - 2, local buses held (tile), taken out
     - 1
     - 15.653
     - 11.353
     - 2.295
     - 0.725
     - 0.147
     - 13,808
     - 19,041
     - tile +85.7 ps
   * - 3, look-ups gated (top), taken out
     - 1
     - 16.054
     - 11.102
     - 2.269
     - 0.692
     - 0.141
     - 13,786
     - 18,981
     - top -363.6 ps

The frozen RTL gives power 1 to the last digit. The energy per micro-op and the fixed part of a
busy tile of the units that changed, from ``units.txt`` of each build (the clock port nets left
out):

.. list-table::
   :header-rows: 1

   * - Unit
     - frozen RTL
     - 1
     - 2
     - 3
   * - tile entry write, pJ (fixed mW)
     - 0.757 (0.096)
     - 0.456 (0.003)
     - 0.455 (0.003)
     - 0.456 (0.003)
   * - tile wakeup compare, pJ (fixed mW)
     - 0.488 (0.444)
     - 0.452 (0.441)
     - 0.518 (0.317)
     - 0.452 (0.441)
   * - tile select, pJ (fixed mW)
     - 0.055 (0.113)
     - 0.058 (0.114)
     - 0.070 (0.121)
     - 0.058 (0.114)
   * - tile, pJ (fixed mW)
     - 1.761 (0.935)
     - 1.424 (0.838)
     - 1.495 (0.725)
     - 1.424 (0.838)
   * - top scoreboard look-ups, pJ
     - 0.250
     - 0.250
     - 0.250
     - 0.189
   * - top above idle, pJ
     - 1.205
     - 1.206
     - 1.205
     - 1.120

Attempt 1 takes 10% off both loads (1.86 mW at full load, 1.25 mW with two clusters) and 2,177 cells
off the tile, and leaves the two-cluster ratio where it was. It saves less with two clusters,
because there each tile takes two writes a cycle and half of them come through port 1, which only
the written entry followed, while in ``workload`` nearly every write comes through port 0. The split
between the runs therefore shows much of the saving as fixed power of a busy tile. What is left of
entry write is the written entry's own capture and the port data reaching the 26 multiplexer inputs.
At placement the tile has 13,152 cells and 2,259.3 um2 of cell area, 59.7% of the core against 62.1%
before, so the outline sized for 62% now has room to spare. Its worst setup slack at SS rises from
+57.2 to +67.8 ps.

Attempt 2 saved 0.68 mW at full load and nothing with two clusters, so the ratio rose to 72.5%.
The bus returned to zero only after a grant followed by a cycle without one. At half a micro-op a
cycle per tile that is almost every grant, at two micro-ops a cycle almost none, so the toggles
belonged to the fixed part of a busy tile (0.441 to 0.317 mW) and the slope even rose. The kept
tags add 16 flops on the tile clock to select. The tile still placed with +85.7 ps at SS, but the
change was taken out of the RTL because it raises the ratio it was meant to lower.

Attempt 3 lowers the look-ups by a quarter (0.801 to 0.606 mW at full load) and both loads by
0.27 and 0.23 mW, and the ratio moves from 69.4% to 69.2%. At placement, however, the top's worst
setup slack at SS fell from -187.9 ps (TNS -47,275 ps, 1,039 endpoints) to -363.6 ps
(TNS -243,302 ps, 1,405 endpoints). Before, the worst path ran from a tile's ``warm`` output into
the crossbar's wakeup copy, and after, it runs from the same output through steering into the skid
registers, with the S1 ready bits behind the look-ups close by::

   u_input_stage.skid_valid[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1186.09 1549.63 -363.54 (VIOLATED)
   u_steering.s1_ready[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1160.38 1501.77 -341.39 (VIOLATED)

The worst slack of the register groups near the look-ups, read from both placed databases:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - frozen RTL (ps)
     - attempt 3 (ps)
   * - S1 ready bits
     - -74.9
     - -341.4
   * - S2 ready bits
     - -67.3
     - -56.7
   * - S1 micro-op register
     - -37.8
     - -325.9
   * - skid micro-op registers
     - -76.3
     - -346.1
   * - skid valid bits
     - -2.5
     - -363.6
   * - crossbar wakeup copy
     - -187.9
     - -159.3
   * - crossbar payload copies
     - -116.8
     - -219.8

The S1 ready bits take the gated look-ups directly. The S1 and skid load enables come from the
steering decision, which starts from the S1 lanes' used bits, and those bits now also drive the
look-ups' decode. The top already misses setup on these paths, so the change was taken out.

No attempt brings the two-cluster ratio down. It is 69.2% for the frozen RTL, 69.4% with attempt
1 and 69.2% with attempts 1 and 3, against 40%. With attempt 1 the split is A 1.053 mW for the top
at idle, B 0.858 mW for the fixed part of a busy tile and I 0.152 mW for a disabled tile, with 2.63
pJ per micro-op common to both runs (1.42 in a tile, 1.21 at the top). With no rate-proportional
energy at all the ratio would be (A + 2B + 6I) / (A + 8B) = 46.5%, so the limit is set by the fixed
split, chiefly the six disabled tiles and the top's idle power against a busy tile's fixed part, and
only after that by the micro-op energy. Idle stays at 13.9% of full load, within 18%.

Candidates not taken
--------------------

- Holding the crossbar's write-port lines while a port is not written would need a register per
  tile port at the top (16 ports of 74 bits, 1,184 flops), or the tile's port registers moved to the
  top, which changes the tile's port timing. The lane registers already load only for their own
  strip.
- Comparing tags only for waiting sources does not stop the comparators, whose toggles come from
  the buses. Gating a bus per entry would take a gate for every compared bit (832 a tile).
- Result tags held without a valid result change nothing in the three runs, because the bench
  keeps ``result_tag`` while its valid bit is low.
- A clock gate per skid slot, enabled by the push, needs ``test_mode`` for the gate's test enable,
  which the input stage does not receive. Its port list is set by the top module, which was not
  changed here.
- The S1 micro-op register sits in the steering block, which was not changed here.
- Clock gates for the tag history or the age matrices lower the fixed power of a busy tile, which
  raises the two-cluster ratio.

Not measured or not checked
---------------------------

- The changes were measured on the synthesized netlists only. The routed figures (power 2) were
  not repeated, so the clock trees, wires and repair buffers of the changed levels are not in
  these results.
- Timing was read at placement with ideal clocks. Clock tree, routing and the top's sign-off
  timing were not run for the changes.
- The lock check of both function runs reports no lock to compare, which is neither a pass nor a
  fail. Coverage, mutants, equivalence and the gate-level sign-off checks were not run.
