Power and IR on the routed netlists (power 4)
=============================================

``make power-final POWER_TARGETS=--targets`` ran the power script on the routed netlists and the
flow's parasitics of tile ECO 4 and of top run 21b after its second ECO round (the variant
``eco`` of both levels, the databases of the README's figures), with activity from the bench's
three runs on those netlists (the ``workload`` run's annotation report: 613,261 annotated from
the SAIF, 0 unannotated). Typical corner; glitch power is not counted. The step exits non-zero because
two-cluster power misses its limit, which the script reports as a failed target.

Power by level and class (mW)::

   run          part             total mW          clock       register  combinational        leakage
   workload     whole             35.6151         0.1350         9.4373        25.7313         0.3115
   workload     top               12.6495         0.0042         2.6456         9.9304         0.0693
   workload     enabled tile       2.8707         0.0164         0.8490         1.9751         0.0303
   two_cluster  whole             24.8566         0.0545         6.3973        18.0577         0.3472
   two_cluster  top               10.9279         0.0042         2.5581         8.2850         0.0807
   two_cluster  enabled tile       5.9007         0.0225         1.6548         4.1951         0.0282
   two_cluster  disabled tile      0.3546         0.0009         0.0883         0.2304         0.0350
   idle         whole              5.1760         0.0094         1.5513         3.2340         0.3812
   idle         top                2.3441         0.0024         0.8452         1.3954         0.1011
   idle         enabled tile       0.3540         0.0009         0.0883         0.2298         0.0350

   P_idle / P_full 0.145, limit 0.18, met
   P_two / P_full 0.698, limit 0.40, missed

In the script's classes (flow/power/power.tcl), "clock" is the clock gate cells, "register" the
flops and latches, and "combinational" every other cell, the clock tree's buffers among them;
the three hold each cell's internal and switching power, and leakage stands in a column of its
own; the four add up to the total. The same run on the first ECO round's
top netlist read 35.558, 24.803 and 5.169 mW (69.8% and 14.5%): the second round's repair
added 0.06 mW. Against power 2 (the first tile ECO and the first top ECO round before the RTL
change: 35.939, 25.154 and 5.295 mW, 70.0% and 14.7%) the ratios are unchanged within 0.2 points.
In the run's energy per unit (``units.txt``), the input stage (1.902 mW), the scoreboard
look-ups (1.707 mW), the S1 micro-op register (1.361 mW) and the crossbar's spine (1.322 mW) are
the top's largest rate-proportional terms at full load, beside its clock (2.837 mW).

IR maps
-------

``make ir-map`` on the whole sign-off run of the same top database (its static analysis, fed at
the 81 bump points of power.sources, at the workload's power of 27.69 mW in sign-off's reading)::

   VDD: 68666 pins, worst drop 3.60 mV (0.51% of 0.7 V), mean 1.64 mV
   VSS: 68666 pins, worst drop 4.12 mV (0.59% of 0.7 V), mean 1.54 mV

The maps are runs/moosomin_dq_ir_VDD.png and runs/moosomin_dq_ir_VSS.png. Static drop is linear
in current, so at 1.25 times full-load power the drops are 4.50 mV (0.64%) and 5.15 mV (0.74%),
against the top's share of 1.6% (the specification's 3% per rail at 1.25 times full load, split
between tile and top). The tile's maps (runs/dq_tile_ir_VDD.png and runs/dq_tile_ir_VSS.png)
are those of tile ECO 4: 1.27 and 1.15 mV at the tile's power, 0.23% and 0.21% at 1.25 times.
