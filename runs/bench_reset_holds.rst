Bench: the hold counters' first stop and the core reset behind a shut block gate
================================================================================

Two one-line faults in the RTL were reported against commit 3500eb5 as passing every bench run.
Commit f5ce9e7 adds a case for each to the top's bench and a project check that runs
``core_reset`` from random starts. No RTL was changed. This record gives the runs that show each
new test failing with its fault and passing on the RTL as it is, and the checks of commit
f5ce9e7's files on the databases of tile run 25 and top run 25 ("checks 26").

The faults
----------

1. ``rtl/dq_steering.sv``, in-order stop: ``first_stop[lane] = clear | s1_valid[lane] &
   !accepted[lane];`` in place of ``clear & ...``. A lane behind the first lane that stops then
   counts at its own full tile. The specification's hold counter counts only the first lane of S1
   that stops.
2. ``rtl/moosomin_dq.sv``, the block gate's enable register: ``block_enable <= 1'b0;`` in reset
   in place of ``1'b1``. A core reset that begins with the gate shut then never clocks S1, S2 or
   the hold counters, so their synchronous resets do not happen.

The bench of commit 0b12b9a had no case for either. No lane ever waited behind another lane
bound to a different full tile. Every core reset began either with the gate open or with the
hold counters already at 0.

The new cases
-------------

- ``full_holds``: tiles 7 and 0 are full, and a group arrives whose lane 0 waits for tile 7 and
  whose lane 1 waits for tile 0. After 150 cycles, HOLD_7 must have risen by at least 100 and
  HOLD_0 must not have moved. Once tile 7 drains, lane 1 becomes the first lane that stops, and
  HOLD_0 must count. Both counters must then read the model's values.
- ``core_reset``: two core resets that begin with the block gate shut. The bench takes the gate as
  shut once the model's gate enable has been low for four cycles.
  - The first follows a hold of 100 to 300 cycles at tile 7, with every micro-op drained.
  - Before the second, all eight hold counters have counted and every tile is warm. Tile k holds
    2 * (8 - k) waiting entries, so the rank is 7 to 0, and tiles 0 to 3 are draining as the
    reset begins.
  - After each reset, STATUS is polled until bit 0 falls. Every HOLD_k and every OCCUPANCY_k must
    then read 0.
  - After the second reset, the flushed entries' tags are presented on the result buses and
    nothing may drain. Traffic then runs.
- ``make bench-random-start``: ``core_reset`` with Verilator's random reset, seeds 1 to 8, and
  with all ones. S1, S2 and the hold strobes are empty whenever the gate is shut, so only a start
  from random values has them away from their reset values at a shut gate.

Runs with the faults
--------------------

The bench was built in Verilator 5.046 in scratch folders, one folder for each fault applied to
``rtl/`` (x-initial unique, C++ at -O0). Each run is one ``+test=`` run at ``+period_ns=1.25``:

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - ``full_holds``
     - ``core_reset``
   * - as it is
     - commit f5ce9e7
     - BENCH PASS
     - BENCH PASS
   * - fault 1
     - commit f5ce9e7
     - BENCH FAIL: "HOLD_0 read 167 while lane 1 waited behind lane 0, expected 0: lane 1 is
       not the first lane that stops" (and the model's read check on the same read)
     - BENCH PASS
   * - fault 1
     - commit 0b12b9a
     - BENCH PASS
     - BENCH PASS
   * - fault 2
     - commit f5ce9e7
     - BENCH PASS
     - BENCH FAIL: "HOLD_7 read 226 after a core reset that began with the block gate shut,
       expected 0"
   * - fault 2
     - commit 0b12b9a
     - BENCH PASS
     - BENCH PASS

Sign-off's own bench check, ``signoff run signoff/moosomin_dq.toml --only design,bench``, was run
on a copy of the tree with each fault applied. Both runs failed the bench check:
``run/test=full_holds`` with fault 1 and ``run/test=core_reset`` with fault 2, each with the
messages above.

The random starts:

- On the RTL as it is, all nine runs passed.
- With fault 2, seeds 1 and 5 failed at the first reset. Seed 1 gave "tile 1 drained a micro-op
  that was never sent". Seed 5 gave "tile 3 half 0 granted nothing while it held an eligible
  entry". These two seeds fail in the same way with the bench of commit 0b12b9a, where seed 2
  passes. The other seeds, and the start from all ones, failed at the new case.
- ``make bench-random-start RANDOM_START_ROOT=`` (the copy with fault 2) failed all nine runs,
  and the target failed.
- With fault 1, all nine runs passed.

Inside the tiles, the control registers under a gate are the entry valid bits, the credit
returns, the drain valids and the history's valid bits. They reset synchronously, and the
enables of the tile and history gates hold those gates open through a reset. Removing the reset term from the tile gate's enable changes
nothing, since the history gate's enable carries the same term and feeds it. All eight random
starts passed with that change.

As a third fault, the reset of a tile entry's valid bit was removed. ``core_reset`` then failed,
but at the mid-traffic reset before the new cases: at cycle 520, "tile 3 drained a micro-op in
state 4", which is a flushed one. The new check that the flushed entries do not wake on their
tags has not been seen to fail on its own.

Checks 26
---------

``make -j 4 signoff-checks SIGNOFF_FLAGS=--record``, with commit f5ce9e7's files, ran on the
databases of tile run 25 and top run 25 after its closing round. The build folder had survived
from the earlier session. No flow stage ran.

- ``signoff run`` gave **SIGNOFF PASS dq_tile** (27 passed) and **SIGNOFF PASS moosomin_dq** (29
  passed), with the same figures as before: top setup +13.647 ps, hold +16.455 ps, 27.531 mW;
  tile setup +13.837 ps, 2.3094 mW. runs/signoff.csv did not change.
- The top's function checks on the new bench:
  - bench: 16 of 16;
  - coverage: 100% of lines, 98.7% of branches;
  - gatesim: 24 of 24, with ``full_holds`` and ``core_reset`` passing on the synthesized and the
    final netlist from three random starts and from all ones;
  - mutants: 29 of 30, and 15 of 20 in control logic. The survivors are the six listed before,
    ``mask_dirty`` among them.
- Passed: scan shift at both levels, the reset simulation, the random starts (9 of 9), the
  floorplan checks, the IR maps and the hand-off.
- Flat timing failed as in flat 10: setup -33.1 ps at 22 endpoints.
- Power failed as in power 9: full load 35.442 mW, two clusters 24.649 mW (69.5%, missed), idle
  5.148 mW (14.5%, met). The power workloads' runs are unchanged, and so are their figures.

The tile's run reports 27 checks passed and its record item as not applicable, since
``--record`` writes the figures rather than comparing them. The checks took 42 minutes, while
CI ran alongside on the same tree. As before, the target failed at its end on flat timing and
power. CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed on the same tree in
632 s, including the nine random starts.
