Power on the synthesized netlists
=================================

The power of Moosomin-DQ was estimated from gate-level activity on the first synthesized netlists
of both levels. The tile netlist is taken before the scan swap (``ENTRIES`` = 26, 15,963 cells) and
the top netlist has ``dq_tile`` as a black box (19,033 cells). Eight copies of the tile netlist
fill the black boxes, which gives 146,737 cells. The flow writes the netlist before the scan swap as
``1_2_yosys.v``, because ``1_synth.odb`` already holds the scan flops. All figures are estimates from
the synthesized netlist with ideal clocks. They contain no clock tree, no wire capacitance and no
glitch power. ``make power-synth`` repeats the whole run from the current netlists, testbench and
package.

Method
------

The testbench runs on the two netlists in Verilator. The kit has Verilog cell models for RVT only,
and the build copies them under the LVT and SLVT names. The kit's sequential models are UDP tables,
which Verilator does not read, and the tie cells have no model at all. ``flow/power/cells_seq.v``
therefore models the flops, latches, tie cells and clock gates, the latter as a latch that is open
while the clock is low followed by an AND. Verilator stops with an internal error in ``V3Localize``
when tracing is enabled on this testbench, and ``-fno-gate`` avoids it. All three runs end with
``BENCH PASS`` on the netlists, and ``workload`` reports ``accept_rate`` 4.000.

A module bound into the testbench (``flow/power/power_window.sv``) writes SAIF and selects a steady
window by plusargs. The simulator counts activity from time 0, so every run is simulated twice, once
stopped at the window start and once at its end, and ``saif_window.py`` takes the difference. Both
simulations must place the window at the same time, which shows that the testbench repeated itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Window start
     - Start (ns)
     - Length (cycles)
   * - ``workload``
     - 20 cycles into the testbench's steady window
     - 114.675
     - 2,960
   * - ``two_cluster``
     - 20 cycles into the testbench's steady window
     - 164.675
     - 2,460
   * - ``idle``
     - 200 cycles after ``rename_ready`` rises
     - 249.675
     - 2,000

OpenSTA reads the flow's TT Liberty files (0.7 V, 25 C) of the three flavours, the two netlists and
the SAIF with scope ``moosomin_dq_tb/dut``. All 504,748 pins are annotated. The clocks are ideal,
``clk`` at 1250 ps and ``hclk`` at 2500 ps. Power is summed per leaf cell by part (top or tile) and
by class. ICG cells count as clock, flops as register and all other cells as combinational, while
leakage is kept apart. The nets from the ``clk`` and ``hclk`` ports to their loads have no driving
cell, so OpenSTA charges them to no instance. They are added to the clock class at C V\ :sup:`2` f
from the pin capacitance (388 fF in the top and 50 fF in each tile, 0.31 mW in all).

Results
-------

All values are in mW. A busy tile is an enabled tile under traffic, and the idle tiles are enabled
and empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Part
     - Total
     - Clock
     - Register
     - Combinational
     - Leakage
   * - ``workload``
     - whole block
     - 18.184
     - 1.223
     - 6.995
     - 9.639
     - 0.327
   * - ``workload``
     - top
     - 4.909
     - 0.200
     - 1.562
     - 3.091
     - 0.056
   * - ``workload``
     - busy tile (mean of 8)
     - 1.659
     - 0.128
     - 0.679
     - 0.819
     - 0.034
   * - ``two_cluster``
     - whole block
     - 12.586
     - 0.711
     - 4.696
     - 6.806
     - 0.373
   * - ``two_cluster``
     - top
     - 4.148
     - 0.200
     - 1.503
     - 2.380
     - 0.064
   * - ``two_cluster``
     - busy tile (mean of 2)
     - 3.773
     - 0.194
     - 1.334
     - 2.213
     - 0.031
   * - ``two_cluster``
     - disabled tile (mean of 6)
     - 0.149
     - 0.020
     - 0.087
     - 0.000
     - 0.041
   * - ``idle``
     - whole block
     - 2.243
     - 0.315
     - 1.506
     - 0.007
     - 0.415
   * - ``idle``
     - top
     - 1.053
     - 0.152
     - 0.808
     - 0.007
     - 0.086
   * - ``idle``
     - empty tile (mean of 8)
     - 0.149
     - 0.020
     - 0.087
     - 0.000
     - 0.041

The busy tiles of ``workload`` range from 1.528 mW (tile 7) to 1.745 mW (tile 0) and follow their
occupancy. An enabled empty tile closes its gates and costs as much as a disabled one. OpenSTA's own
report for ``workload``, without the clock port nets, reads::

   Group                    Internal    Switching      Leakage        Total
                               Power        Power        Power        Power (Watts)
   Sequential           6.604071e-03 3.904773e-04 5.349804e-05 7.048047e-03  39.4%
   Combinational        5.673760e-03 3.958455e-03 2.727126e-04 9.904928e-03  55.4%
   Clock                7.918475e-05 8.426252e-04 7.453112e-07 9.225553e-04   5.2%
   Total                1.235729e-02 5.191591e-03 3.269736e-04 1.787586e-02 100.0%

Split against the limits
------------------------

I is the mean of the six disabled tiles of ``two_cluster``, F = (P_full - P_two)/6 + I and
R = P_full - 8F, as in the specification's power plan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - mW
     - Share of P_full
     - Limit
     - Result
   * - P_full
     - 18.184
     - 100%
     -
     -
   * - P_two
     - 12.586
     - 69.2%
     - 40%
     - missed
   * - P_idle
     - 2.243
     - 12.3%
     - 18%
     - met
   * - I
     - 0.149
     - 0.8%
     -
     -
   * - F
     - 1.082
     - 5.9%
     -
     -
   * - R
     - 9.531
     - 52.4%
     - 13.5% (20% - 8I)
     - missed

The two-cluster limit is missed because most of the power follows the micro-ops, and the
two-cluster run carries the full rate. A busy tile takes 1.659 mW at half a micro-op per cycle and
3.773 mW at two, which is 1.41 mW per micro-op per cycle (1.76 pJ per micro-op) over a fixed part
of 0.95 mW, close to F. The top takes 4.9 mW under full load, 4.1 mW in ``two_cluster`` and still
1.05 mW in idle, and all of it falls into R. The power plan expected R near 12% of full load. The
whole block spends 5.7 pJ per micro-op.

Where the power goes
--------------------

The largest items below come from ``groups.txt`` (register groups by name) and ``cones.txt``
(logic in the fan-in of each register group of the top and of tile 0, a cell shared by several
groups going to the first in name order) of each run.

.. list-table::
   :header-rows: 1

   * - Part
     - Item
     - ``workload`` (uW)
     - ``two_cluster`` (uW)
     - ``idle`` (uW)
   * - top
     - skid data flops (576, on the ungated clock)
     - 699
     - 699
     - 569
   * - top
     - logic in front of the skid data flops
     - 721
     - 724
     - 0
   * - top
     - look-ups into the S1 and S2 ready bits
     - 860
     - 846
     - 0
   * - top
     - S1 micro-op flops
     - 225
     - 226
     - 0
   * - tile 0 (busy)
     - entry write and wakeup logic (fan-in of the entry micro-op and ready flops)
     - 700
     - 1,823
     -
   * - tile 0 (busy)
     - entry micro-op flops (1,872)
     - 137
     - 415
     -
   * - tile 0 (busy)
     - drain flops and read logic
     - 121
     - 380
     -
   * - tile 0 (busy)
     - tag history flops (128)
     - 154
     - 189
     -
   * - empty or disabled tile
     - allocation flops on the ungated clock (65)
     -
     - 65
     - 65
   * - empty or disabled tile
     - result capture flops (18)
     -
     - 18
     - 18
   * - empty or disabled tile
     - leakage
     -
     - 41
     - 41
   * - empty or disabled tile
     - clock port net (50 fF)
     -
     - 20
     - 20

The skid data registers are load-enabled flops, which synthesis maps to a multiplexer in front of a
flop on the ungated clock, so all 576 flops are clocked every cycle. Their input multiplexers follow
``rename_uop`` even while the skid buffer is bypassed. In a tile, every entry's 72-bit port
multiplexer and its source tag selects follow the write-port data on every write, although only the
written entry's clock gate opens, and every entry compares its source tags with the four buses in
every cycle. A few lines of ``two_cluster/cones.txt``::

   top u_input_stage.skid_uop[] 723.6
   top u_steering.s1_ready[] 516.3
   top u_crossbar.s2_ready[] 329.5
   tile0 queue[].slot.ready[] 1117.9
   tile0 queue[].slot.uop[] 705.1
   tile0 drain[].uop_q[] 183.1

What the design can do
----------------------

Idle power meets its limit, and it can drop further. A clock gate per skid slot, enabled by the push
into that slot, removes the 0.57 mW of the skid flops in idle and about 1.4 mW of flops and
multiplexers at full load, because the skid buffer is bypassed in steady flow. That takes the top
from 1.05 to about 0.5 mW in idle and the idle ratio to about 10%. Moving a tile's allocation flops
behind the write-port gate, and its capture flops behind a gate that closes while the tile is
disabled and empty, brings I from 0.149 to about 0.07 mW. Leakage (41 uW) and the clock port net
then remain.

The micro-op energy can be lowered by isolating the entry write multiplexers and the source tag
selects of the entries that are not written, by comparing tags only in valid entries with an unready
used source, by holding the bus and history tag fields while their valid bit is low, and by looking
up only unready used sources in the top. These changes lower P_full and P_two nearly in proportion.
Gating the skid alone moves the two-cluster ratio from 0.69 to about 0.67. The per-micro-op changes
would leave it near 0.7 as well, because they take power from the busy tiles of both runs at the
same micro-op rate.

The 40% limit therefore cannot be reached by gating or isolation. It rests on the power plan's
estimate that R is near 12% of full load, while the measured R is 52%. The limit, or the rate of
the two-cluster run, should be re-derived in the specification from the measured split.

First pass and final run
------------------------

The first pass ran on older netlists of both levels and an earlier testbench. Its tile netlist had
24 entries while the package had 26, which the bench cannot detect at the low occupancy of these
runs, so the pass was discarded. The summary now compares the tile netlist's entry count with the
package and fails on a difference.

.. list-table::
   :header-rows: 1

   * - Quantity
     - First pass (24-entry tile)
     - Final (26-entry tile)
   * - P_full (mW)
     - 17.321
     - 18.184
   * - P_two (mW)
     - 12.197
     - 12.586
   * - P_idle (mW)
     - 2.185
     - 2.243
   * - I, F, R (mW)
     - 0.142, 0.996, 9.357
     - 0.149, 1.082, 9.531
   * - P_idle / P_full
     - 0.126
     - 0.123
   * - P_two / P_full
     - 0.704
     - 0.692

Not measured
------------

- No clock tree. Only the pin load of the clock port nets is counted, and CTS will add buffer and
  wire power to the clock class of every part, which raises F and I most.
- No wire capacitance. Switching power uses pin capacitance alone.
- No glitches. The simulation has zero delay, so the combinational power of the look-ups, the
  crossbar and the write multiplexers is low.
- Only the netlist before the scan swap was measured, not the scan or placed netlists.
- Only the TT corner at 25 C was used. Leakage at the hot corner is many times larger and weighs on
  idle power and I.
- Activity depends on the testbench's traffic. Its payload bits toggle about every other cycle,
  several scoreboard bits change in every cycle and the first result bus of a cluster carries a tag
  in about a third of the cycles.
- Only ``workload``, ``two_cluster`` and ``idle`` ran on the netlists. The other nine runs did not.
- The top netlist's sizing was not checked against the package, only the tile's entry count.
- The testbench is still being edited. The figures are the same for the last two versions, and the
  run used the copy taken at the start of its build (``build/power/src``). An edit made during a
  build is picked up by the next ``make power-synth``.
- The fan-in attribution gives logic shared by several register groups to the first in name order.

Routed netlists (power 2)
-------------------------

The same three runs were repeated on the routed netlists with their extracted parasitics (``make
power-synth`` with the netlists and SPEF files of the tile's ECO and of the top's first ECO round,
``eco1``, which is what ``make power-final`` does with the signed-off variants). The figures now
contain the clock trees, the hold and repair buffers and the wire capacitance::

   P_full 35.9385 mW, P_two 25.1537 mW, P_idle 5.2954 mW
   I 0.3539 mW, F 2.1514 mW, R 18.7276 mW
   P_idle / P_full 0.147, limit 0.18, met
   P_two / P_full 0.700, limit 0.40, missed
   R / P_full 0.521, limit 0.20 - 8 I / P_full = 0.121, missed

Idle power still meets its target at 14.7%, and two clusters at full rate still draw 70.0% of full
load, as on the synthesized netlists (69.2%). The top's second ECO round, the variant that its last
sign-off run read, added hold and repair buffers to this netlist and was not measured. The
simulation still has zero delay, so glitch power is not counted, and only the TT corner was read.
