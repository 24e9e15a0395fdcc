RTL freeze
==========

The RTL is frozen as of commit 5da759c, the last commit that changed ``rtl/``, ``design.json`` or
``designs/``. From here on every RTL change names in its commit the report, review case or failing
test that calls for it, and coverage runs in CI.

.. list-table::
   :header-rows: 1

   * - Item
     - At freeze
     - Run
   * - tile outline
     - 67.392 x 58.590 um, core 0.540 to 66.852 by 0.540 to 58.050 um
     - tile 7
   * - top outline (die area)
     - 295.056 x 147.150 um
     - top 6
   * - tile utilization at placement
     - 62.1% of the core, cells and taps (2,350.5 um2 of cells)
     - tile 7
   * - coverage
     - 100% of lines (445 of 445) and 98.0% of branches (149 of 152)
     - ``signoff run --only coverage``

The first full pass asked for no RTL change: the tile met timing through its global route, and
the top's open items (the steering path into the S1 ready flops, hold on scan inputs, two-cluster
power) are listed in the README with the layout and clock work planned for them. The three
branches that coverage does not reach are the test-mode arms of the fabric clock mux and of the
reset bypass (the bench never raises ``test_mode``) and the arm of the allocation in which port 1
writes while port 0 does not, which the top never drives because its write ports fill from port 0.
They need no exclusion at the 90% bar.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - d889b24
     - The top keeps a copy of each tile's warm counter and flop beside steering, and steering
       reads the copy. The tile and its ports are unchanged.
     - Top ECO 2 at sign-off: setup -122.4 ps at SS at 784 skid registers whose enables wait for
       the tiles' ``warm``, which arrives 513.6 ps after the tile's clock pin. Third design
       review, cases 1 to 4.
