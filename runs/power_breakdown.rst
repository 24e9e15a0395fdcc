Power by unit
=============

Two clusters at full rate draw 70.0% of full load on the routed netlists (power 2), against a
limit of 40%. This record charges the power of power 2 to the units of the block, gives the energy
of each unit per accepted micro-op, and derives from that split how low the two-cluster ratio can
go.

Every figure in this record comes from power 2: the routed netlists of the tile ECO and of the
top's first ECO round (``eco1``) with their SPEF files, the TT Liberty files (0.7 V, 25 C) and the
activity of power 2's own windows (``workload``, ``two_cluster`` and ``idle``). The power
script's OpenSTA session was run again on copies of those netlists and activity files, with the
power of every leaf cell written out. The copies give 35.936, 25.151 and 5.293 mW, which is power
2 without the clock port nets that the power script adds from pin capacitance (2.5 uW).

Method
------

``flow/power/units.py`` charges every cell to one unit or splits it between several:

- A register or clock gate goes to its unit by name (``u_input_stage.*``, ``queue[].slot.uop``
  and so on).
- The clock network is traced from ``clk`` and ``hclk`` through buffers, inverters, the fabric
  clock multiplexer and the clock gates to the register clock pins. Its cells, the nets they drive
  and the clock gate enables make up the unit ``clock`` of their level. The clock pin power of a
  register stays with the register.
- Every other cell goes to the units whose register data inputs, tile pins or output ports it
  reaches, in equal shares. Hold and repair buffers therefore go with the paths they sit on, and
  the buffers on scan hops (scan inputs and scan enable) go to ``scan``.

It reads the power of every leaf cell, which the power script now writes as ``instances.txt``, and
``make power-synth`` and ``make power-final`` write the split as ``units.txt`` beside
``summary.txt``.

Top units are named by their registers and the logic in front of them: the scoreboard look-ups
are the cones of the S1 and S2 ready bits, the S1 micro-op register includes the input stage's
multiplexer between the skid buffer and ``rename_uop``, and each crossbar strip holds its lane
registers and the write-port logic that drives its tiles' pins (``wr_payload`` of tiles 0 to 3 for
the north strip and 4 to 7 for the south strip, ``wr_wakeup``, ``wr_ready`` and ``wr_valid`` of
every tile for the spine). In the tile, write is split into the write-port registers, the
allocation and the entry write (entry micro-op flops and their multiplexers), wakeup compare holds
the ready bits, the tag history and the result capture, select holds the age matrices, the entry
valid bits and the credit returns, and read holds the grant copy, the drain multiplexers and the
drain registers.

Both runs accept 4.0 micro-ops a cycle, 3.2 x 10^9 a second. The energy of a top unit per micro-op
is its power above ``idle`` divided by that rate. A busy tile takes 0.5 micro-ops a cycle in
``workload`` and 2.0 in ``two_cluster``, so the energy of a tile unit is the slope between the two
runs and its fixed part is what remains at zero rate.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - ``workload`` (mW)
     - ``two_cluster`` (mW)
     - ``idle`` (mW)
     - pJ per micro-op, ``workload``
     - pJ per micro-op, ``two_cluster``
   * - input stage (skid buffer, its load multiplexers, control)
     - 2.202
     - 2.182
     - 0.591
     - 0.503
     - 0.497
   * - scoreboard look-ups (S1 and S2 ready bits)
     - 1.679
     - 1.527
     - 0
     - 0.525
     - 0.477
   * - S1 micro-op register and its multiplexer
     - 1.614
     - 1.586
     - 0
     - 0.504
     - 0.495
   * - steering (decision, rank, hold counters, block enable)
     - 0.668
     - 0.406
     - 0.089
     - 0.181
     - 0.099
   * - crossbar spine (wakeup fields, valid, ready)
     - 1.324
     - 0.877
     - 0
     - 0.414
     - 0.274
   * - crossbar north strip
     - 1.184
     - 1.089
     - 0
     - 0.370
     - 0.340
   * - crossbar south strip
     - 0.760
     - 0.239
     - 0
     - 0.238
     - 0.075
   * - credits
     - 0.332
     - 0.100
     - 0.056
     - 0.086
     - 0.014
   * - control (AHB slave, mask, reset and enable distribution)
     - 0.095
     - 0.083
     - 0.083
     - 0.004
     - 0
   * - cluster ports (result inputs, drain outputs)
     - 0.069
     - 0.054
     - 0
     - 0.022
     - 0.017
   * - scan hops
     - 0.129
     - 0.113
     - 0
     - 0.040
     - 0.035
   * - clock network
     - 2.943
     - 2.943
     - 1.517
     - 0.446
     - 0.446
   * - leakage
     - 0.083
     - 0.093
     - 0.127
     -
     -
   * - top
     - 13.082
     - 11.292
     - 2.463
     - 3.318
     - 2.759

The crossbar as a whole takes 1.022 pJ per micro-op, 0.400 pJ of it in the write-port logic that
drives the tiles' pins and the rest in the lane registers and their inputs. The south strip is
quiet in ``two_cluster``, whose tiles are both in the north row.

Tile
----

All values are per tile. The ``idle`` tiles draw what a disabled tile draws in ``two_cluster``.

.. list-table::
   :header-rows: 1

   * - Unit
     - busy, ``workload`` (mW)
     - busy, ``two_cluster`` (mW)
     - disabled (mW)
     - pJ per micro-op
     - fixed part of a busy tile (mW)
   * - write ports
     - 0.158
     - 0.434
     - 0
     - 0.230
     - 0.066
   * - allocation
     - 0.133
     - 0.203
     - 0.065
     - 0.059
     - 0.109
   * - entry write
     - 0.456
     - 1.503
     - 0
     - 0.873
     - 0.107
   * - wakeup compare
     - 0.752
     - 1.452
     - 0.018
     - 0.583
     - 0.519
   * - select
     - 0.205
     - 0.286
     - 0
     - 0.067
     - 0.178
   * - read
     - 0.195
     - 0.594
     - 0
     - 0.333
     - 0.062
   * - scan hops
     - 0.019
     - 0.061
     - 0
     - 0.034
     - 0.005
   * - clock network
     - 0.908
     - 1.307
     - 0.236
     - 0.332
     - 0.776
   * - leakage
     - 0.030
     - 0.028
     - 0.035
     -
     - 0.031
   * - tile
     - 2.857
     - 5.868
     - 0.354
     - 2.509
     - 1.853

A disabled tile's 0.354 mW is its clock root (24 delay buffers, 0.113 mW), the rest of its clock
network up to the gates (0.123 mW), the allocation and result capture flops on the ungated clock
(0.083 mW) and leakage (0.035 mW). Entry write is the largest term per micro-op because every
entry's port multiplexer follows port 0 on each write, although only the written entry's clock gate
opens. The fixed part of a busy tile is mostly the clock below the tile gate, the ready bits and tag
history clocked in every cycle, and the age matrices.

Split and the lowest ratio
--------------------------

With A the top's idle power, B the fixed part of a busy tile, I a disabled tile, N the micro-op
rate and e the energies per micro-op (top in each run, tile the same in both)::

   P_full = A + N e_top,full + 8 B      + N e_tile
   P_two  = A + N e_top,two  + 2 B + 6 I + N e_tile

   A 2.463 mW, B 1.853 mW, I 0.354 mW, N 3.2 x 10^9 /s
   e_top,full 3.318 pJ, e_top,two 2.759 pJ, e_tile 2.509 pJ

This gives 35.93 and 25.15 mW, as measured. The rate-proportional part is 18.65 mW of full load
(5.83 pJ per micro-op) and 16.86 mW of the two-cluster load. The specification's R (18.73 mW,
52.1%) contains it together with A, and its F (2.151 mW) is B plus a sixth of the top's strip
power that ``two_cluster`` does not spend.

If every rate-proportional term fell to zero, the ratio would be
(A + 2B + 6I) / (A + 8B) = 8.29 / 17.29 = 48.0%. The present split cannot reach 40% by lowering
the micro-op energy alone. Written as a condition, 40% needs

::

   0.6 A + 6 I + N (0.6 e_tile + e_top,two - 0.4 e_top,full) <= 1.2 B
   now:  1.48 + 2.12 + 9.40 = 13.00 mW  against  2.22 mW

Each pJ per micro-op taken from the tile or from the top in both runs removes 1.92 mW from the
left side, each 0.1 mW of I removes 0.6 mW and each 0.1 mW of A 0.06 mW. Lowering B, the fixed
power of a busy tile, raises the ratio (0.12 mW per 0.1 mW), because busy tiles weigh four times
as much in full load as in the two-cluster load. To reach 40%, I must fall close to zero (the
clock root and ungated leaves of a disabled tile stopped), and the rate-proportional energy by
about three quarters, from 5.83 to about 1.4 pJ per micro-op, even with A at zero. The largest
rate terms are the tile's entry write (0.873 pJ) and wakeup compare (0.583 pJ), and at the top the
crossbar (1.022 pJ in three parts), the scoreboard look-ups (0.525 pJ), the S1 register
(0.504 pJ), the input stage (0.503 pJ) and the block clock (0.446 pJ).

The changes made against the largest of these terms and their results are recorded in Power: three
cuts of the micro-op energy.
