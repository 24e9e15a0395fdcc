Moosomin-DQ design review
=========================

The plan was reviewed independently before design work, from the requirements and the plan alone.
A second review of the revised plan followed, a third of the changes made after the first full
layout, a fourth of the input stage's change after the top's trial runs 10 and 11, and a fifth
of the skid buffer's slot load after top run 21b. Each row
gives the failing case, its severity, the fix or the reason for none, the bench run or flow run
that covers it, and whether the case still holds for the design as fixed. Bench runs are named by
their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Holds as fixed
   * - 1
     - Lane A waits 40 cycles behind a full tile. Lane B behind it was looked up unready in cycle 0,
       its producer drains in cycle 2, and B is written in cycle 43, long after the tag has left
       the history. B never wakes and its tile fills for good.
     - high
     - The scoreboard is valid in each cycle and S1 is looked up again each cycle, so the gap
       from the last look-up to the entry write is fixed. H covers that gap plus the lag L.
     - ``full_holds``
     - no
   * - 2
     - The block is idle and gated. A tag arrives on ``c2_result_tag`` and its consumer arrives in
       the next cycle with a lagging scoreboard bit. The consumer is written unready and the tag
       is not in the history.
     - high
     - Each tile captures its result ports with 18 flops on the ungated clock. The history has its
       own gate, which opens while a tag is at a result port, on a bus or in the history.
     - ``chains``
     - no
   * - 3
     - A write goes into an entry group whose gate is closed. The enable is known only in the write
       cycle, so the entry is not clocked, the micro-op is lost and its credit never returns. The
       same holds for a just-disabled or re-enabled empty tile.
     - high
     - The write valids reach the tile in cycle 2. The tile chooses its entries then and registers
       them with the gate enables, and a pending write opens the gates whatever the mask says.
     - ``mask_changes``, ``two_cluster``
     - no
   * - 4
     - Every tile has one credit and four ready lanes arrive. Lanes 0 and 1 both pick tile 0, lane 1
       finds no credit and lanes 1 to 3 wait. The stale rank repeats this, so about 0.5 micro-ops
       are accepted a cycle while seven tiles have room.
     - medium
     - Each tile offers min(2, credits) slots from the counters at the start of the cycle. The
       stale rank only orders the tiles.
     - ``full_holds``, ``workload``
     - no
   * - 5
     - The block is idle with its gate closed and rename sends a group while ``rename_ready`` is
       high. The skid buffer is not clocked and the group is lost. An AHB-Lite access to an idle
       core also hangs on a gated acknowledge.
     - high
     - The input stage handshake and the core side of the control handshakes run on the ungated
       clock. The block gate covers steering, the crossbar and the hold counters.
     - ``latency``, ``registers``
     - no
   * - 6
     - A core reset alone clears the core's mask copy while the register still reads 0x03, and a
       counter read during it holds ``hreadyout`` low for the whole reset. A two-flop ``hresetn``
       synchronizer drops an access in the first cycle after a fabric reset.
     - medium
     - The mask is sent again when either domain leaves reset. The core reset state crosses to
       the fabric, and core-domain accesses get a two-cycle ERROR meanwhile. ``hresetn`` is used
       directly as a synchronous reset and timed as a control input.
     - ``core_reset``, ``fabric_reset``
     - no
   * - 7
     - Ready producer P with its destination in cluster 2 is steered to tile 6. Its dependent goes
       to tile 2 and waits for the forwarded tag, so it drains about 6 cycles after P instead of 1.
     - high
     - Not adopted. The requirements define the producer's cluster by the tag, and a 256-entry
       location table would add a unit that they do not name. The forwarding contract makes the
       core deliver the tag to the named cluster.
     - ``chains``
     - yes, accepted as a cost
   * - 8
     - 10 + 67 + 10 + 67 + 10 = 164 um, not 155. At 155 um the strips are 5.5 um and carry 200
       wires in about 150 tracks, and an 18 um west region breaks the 10 um channel limit.
     - high
     - Every top region is at most 10 um wide. The tile is 8.75 um wider than tall for a 2:1 top,
       and the top logic sits in the west channel and the west ends of the spine and strips.
     - floorplan of the trial netlist, channel widths and aspect measured by the project's script
     - no: channels of 9.936 and 9.990 um and an aspect of 2.01 in the top's trial run
   * - 9
     - The two-cluster run carries the full-load rate, so P_two = R + 2F against P_full = R + 8F.
       At R = 50% two-cluster power is 62.5%. History flops that keep clocking in disabled tiles
       make it worse.
     - high
     - R is budgeted at 20% at most and measured on the first synthesized netlist. A write clocks
       one entry, and the history gate closes in a disabled empty tile and restarts H cycles before
       the tile is offered again. Case 5 of the second review tightens the budget.
     - power of ``workload``, ``two_cluster`` and ``idle`` on the first synthesized netlist
     - yes, see second review, case 5
   * - 10
     - 2,800 um2 in 4,516 um2 is 62% before scan (+6.5%) and repair (+8 to 24%), so the placed
       tile would sit at 71 to 82%.
     - medium
     - The outline comes from the scan netlist plus the growth measured on the trial run. The
       first estimate is 5,530 um2, 79 by 70 um, and a top of 341 by 170 um.
     - trial placement, utilization measured by the project's script
     - no: the tile places at 62.1% in its trial run with 26 entries

The edge pin counts, the spine's track budget, the scoreboard look-up in the port cycle, the drain
output budget and the IR split were recomputed without fault. One further fault was fixed in the
same pass. Mode ``shift`` cannot hold ``scan_en`` by case analysis, because sign-off requires that
no inserted enable keeps one value in every mode, so ``shift`` holds only ``test_mode`` and times
``scan_en`` as a signal.

Second review
-------------

All five cases held for the plan as it stood after the first review. Cases 1 to 4 are fixed in the
design, and case 5 is measured and still holds.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Holds as fixed
   * - 1
     - A lane with unready sources in clusters 2 and 5 goes to tile 2 and waits there for both.
       The tag of source 1 is forwarded only to cluster 5, so the entry does not wake. The same
       happens to a lane whose unready source names a disabled cluster and which is steered as
       ready to another tile.
     - high
     - A split-source lane waits at steering until one source is seen ready, and a lane whose
       unready source names a disabled cluster waits until that source is seen ready. Every
       unready source of a written entry then names the entry's cluster, which completes the
       forwarding contract.
     - ``full_holds`` (split sources), ``mask_changes`` (source in a disabled cluster)
     - no
   * - 2
     - Lane 1 reads lane 0's destination in the same group. In the port cycle the scoreboard still
       shows the previous use of that tag as ready, so lane 1 is written ready and drains before
       its producer.
     - high
     - The next-group look-up forces a source not ready when it matches the used destination of an
       older lane of the group, and the scoreboard clears a used destination from the cycle after
       its group is accepted.
     - ``chains``, ``random``
     - no
   * - 3
     - With eight look-ups on the lanes that steering will see next, a group that enters S1 in the
       cycle the held lanes leave has no look-up and is steered on stale ready bits. Choosing
       which lanes to look up also depends on the steering result of the same cycle.
     - medium
     - Adopted. Sixteen look-ups run every cycle, eight for S1 and eight for the next group, and
       the next-group results are used only when that group enters S1.
     - ``full_holds``, ``random``
     - no
   * - 4
     - After a core reset alone, the core copy returns to its reset value while the register reads
       0x03. Micro-ops are steered to disabled clusters until the mask arrives.
     - medium
     - The core copy is invalid after a core reset. Nothing is steered and ``rename_ready`` stays
       low until the first transfer arrives.
     - ``core_reset``
     - no
   * - 5
     - The budget R at most 20% leaves nothing for the six disabled tiles of the two-cluster run.
       With I the power of one disabled empty tile, P_two = R + 2F + 6I, and any I above 0 breaks
       the 40% target at R = 20%.
     - high
     - The budget is R at most 20% - 8I. The payload lane registers are kept per strip so only the
       strip towards the target toggles. R, F and I are measured on the first synthesized netlist.
     - power of ``workload``, ``two_cluster`` and ``idle`` on the first synthesized netlist
     - yes: R is 52.4% of full load and two-cluster power 69.2%, so the target is open

Third review
------------

The changes made after the first full layout were reviewed from the requirements and a
description of the changed plan alone: a copy of each tile's warm flop beside steering, scan
stitching at the synchronizers, the fabric clock's test input, and the candidates for
two-cluster power. The reviewer worked concrete cases through each change. Rows 12 to 20 bear on
the power candidates, which are judged by the power runs and the bench before any of them enters
the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Holds as fixed
   * - 1
     - The tile's warm flops sit behind a clock gate that closes while the tile is disabled. The
       tile's ``warm`` then never clears while the copy does, and on re-enable the two disagree
       for H cycles.
     - risk
     - None needed. The tile's warm counter and flop are on the ungated core clock, as the copy is.
     - assertion in the top's RTL that the copy equals the tile's ``warm`` in every cycle with
       ``test_mode`` low, live in every bench run (seen to fail on a copy reset by the core reset)
     - no
   * - 2
     - Other tile outputs read in steering's cycle keep the skid paths failing once ``warm`` is off
       them.
     - risk
     - Steering reads the credit counters, which are top registers. ``credit_return`` from the
       tiles ends at those counters.
     - top run 9, worst paths at placement and at global route grouped by startpoint
     - open
   * - 3
     - A pipeline stage added to steering moves the ready latency to 8 and steers on credits one
       cycle old, which the one-group skid buffer cannot absorb.
     - risk
     - Not adopted. A further stage would be a new cycle behaviour with its own specification,
       model change and review.
     - not needed while run 9 meets setup
     - open
   * - 4
     - After scan shifting without a reset, the copy and the tile disagree for up to H cycles and
       the assertion fires.
     - needs a test
     - The specification requires scan test to end with a core reset. The assertion is active
       only with ``test_mode`` low, and case equality passes the unknown state before reset. The
       bench never raises ``test_mode``.
     - assertion in the top's RTL
     - no
   * - 5
     - Hold repair puts a buffer on the net from a synchronizer's first stage to its second and
       adds load and delay there.
     - risk
     - Not fixed in the flow. The routed netlist of each run is to be read for cells between the
       two stages.
     - not yet checked on a routed netlist
     - open
   * - 6
     - Pattern bits shifted through the reset synchronizer reset the core flops mid-shift.
     - risk
     - None needed. With ``test_mode`` high the core reset is taken from ``rst_n`` directly, and
       ``rst_n`` is held inactive while shifting.
     - ``make scan-shift-moosomin_dq``
     - no
   * - 7
     - Stitching is redone at every build, and a shift simulation passes whatever the chain order.
     - needs a test
     - The stitching script stops when a first stage has no second stage, and the second stage
       follows its first in the same chain by construction.
     - scan stitching log of top run 9; sign-off ``crossings``
     - open until run 9
   * - 8
     - The chosen tap balances the fabric clock at one corner only, or the rebuilt delay chain has
       another length.
     - risk
     - The clock script chooses the tap from measured arrivals after each tree build, at SS.
       Hold at FF in shift mode is judged by sign-off.
     - top run 9, clock tree log and sign-off shift mode at SS and FF
     - open until run 9
   * - 9
     - A hand edit of the tree is lost at the next build, and a removed buffer also drove other
       sinks.
     - risk
     - The retap is part of the clock script, which stops if a removed buffer drives anything
       but the chain or the tree builder's dummy loads.
     - top run 9, clock tree log
     - no
   * - 10
     - Hold repair on the AHB inputs in shift mode lengthens their functional paths.
     - risk
     - The flow adds no hold buffers for shift mode on the AHB inputs. With the test tap moved,
       the fabric registers are clocked near the core registers' mean arrival, from which shift
       mode times those inputs, and the AHB inputs keep about 1 ns of functional slack.
     - top run 9, setup of the AHB inputs at SS
     - open until run 9
   * - 11
     - In capture with ``test_mode`` high, the core-fabric crossings become paths of one clock that
       neither sign-off mode times.
     - risk
     - Not fixed. Sign-off has the modes ``func`` and ``shift``, and capture timing with
       ``test_mode`` high is left to test generation, which is not part of this block.
     - none
     - yes
   * - 12
     - Both workloads run four micro-ops a cycle, so a saving of x points in both reaches 40% only
       at x of 50 points or more.
     - risk
     - The energy per accepted micro-op by unit is measured first, and each attempt is judged on
       both the full-load and the two-cluster figure.
     - power breakdown and attempt table in runs/
     - open
   * - 13
     - Holding the crossbar's port lines saves more at full load, where ports are written one
       cycle in four, than with two clusters, so the ratio rises.
     - defect against the two-cluster target
     - Measured before and after on both workloads.
     - power attempt table in runs/
     - open
   * - 14
     - A held port line is read without ``wr_valid`` and writes an old micro-op again.
     - risk
     - Every tile write, count and credit is qualified by ``wr_valid``.
     - bench, reference model on every drain port
     - open
   * - 15
     - A held result tag bus wakes a consumer of a reused tag before its producer issues.
     - risk (defect if a compare lacks the valid term)
     - Every wakeup compare is qualified by the bus valid.
     - bench ``chains``, ``random``
     - open
   * - 16
     - Compares for waiting sources only miss a broadcast in the write cycle.
     - risk
     - An isolation attempt must keep the compare active from the look-up to the cycle after the
       write.
     - bench ``chains``
     - open
   * - 17
     - Gated scoreboard look-ups leave a waiting lane with a stale ready bit.
     - risk
     - Look-ups of valid lanes run every cycle.
     - bench ``full_holds``
     - open
   * - 18
     - A gate on a disabled tile's allocation flops drops a write that was steered before the
       mask fell, and stops draining and credit return.
     - defect as written
     - Such a gate must open while the tile is enabled, holds an entry, is written or returns a
       credit, and keep the warm flops out of it.
     - bench ``mask_changes``
     - open
   * - 19
     - Isolation cells sit in the tile's one-cycle wakeup and select loop.
     - risk
     - Each tile attempt is placed and its slack at SS read before it is kept.
     - tile placement for each attempt
     - open
   * - 20
     - "No change in cycle behaviour" is not shown by equivalence checking.
     - needs a test
     - The bench compares every port with the reference model in every cycle on all its tests,
       and the reset simulation checks the control outputs after reset.
     - bench, ``make reset-sim``
     - open
   * - 21
     - An all-zero mask is not specified.
     - needs a test
     - It is specified: no tile is offered, the skid buffer fills and ``rename_ready`` falls, and
       steering resumes once a mask with a set bit has arrived and the tile is warm.
     - bench ``mask_changes`` (all-zero mask)
     - no

Fourth review
-------------

The input stage's change after top runs 10 and 11 was reviewed from the requirements and a
description of the changed plan alone. Every transferred group now enters the skid buffer, and
S1 loads only the buffer's head, so that the rename port's micro-ops no longer reach S1's ready
bits through the next-group look-up in their own cycle. The reviewer worked the claims of the
changed plan through cycle tables for a full-rate stream, stalls of 1, 2 and 5 cycles, a closed
block gate, same-group and cross-group dependences, tag broadcasts from three cycles before the
transfer to the entry write, mask changes, an all-zero mask and a core reset with three groups
held. Latency (7 cycles in every uncontended case), throughput (a group a cycle), H = 4 and the
harmlessness of the forced-unready rule held in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Holds as fixed
   * - 1
     - The plan claimed that a stall drops ``rename_ready`` after the same number of groups as
       before. In steady state the skid buffer now holds one group at every cycle boundary, so a
       stall of k cycles accepts one group fewer before ``rename_ready`` falls (19, 18 and 15
       groups in 20 cycles for k = 1, 2 and 5, against 20, 19 and 16).
     - fault in the plan
     - The specification states the buffering as it is. Stalls arise only when a tile is full or
       offers no slot, which the throughput requirement excludes, and no group is lost, overwritten
       or reordered.
     - the bench compares ``rename_ready`` with the reference model in every cycle of every test
       (``full_holds``, ``random``)
     - no
   * - 2
     - ``rename_scoreboard`` still reaches S1's and S2's ready bits within its cycle, through the
       look-ups, 16 loads a bit.
     - risk
     - Not changed. Registering the scoreboard would raise H to 5 and change the tile. The paths
       are read in the top's placed and routed timing.
     - top run 11 at sign-off, before the change: -50.5 ps into S2's and -47.3 ps into S1's
       ready bits at SS
     - open
   * - 3
     - The latency of 7 cycles after a closed block gate rests on a gate rule the plan did not
       state: the gate must be open in every cycle that starts with a group in the skid buffer.
     - needs a test
     - The block gate's enable is registered from the skid buffer's and S1's next occupancy, and
       the skid buffer is on the ungated clock. The specification states both.
     - bench ``latency`` (ready latency 7) and the comparison with the model in every cycle
     - no
   * - 4
     - Every group now writes a skid entry of 292 flops, and a burst keeps the block clock one
       cycle longer at its tail, which adds rate-proportional power where two-cluster power
       already misses its target.
     - risk
     - Measured with the three power runs on the synthesized netlists before and after. At full
       rate the skid buffer already held a group in nearly every cycle, so the bypass was seldom
       taken. The top drew 4.82 mW at full load before and 4.57 mW after, two-cluster power fell
       from 69.0% to 68.6% of full load, and idle stayed at 12.6%.
     - ``make power-synth`` (top runs 11 and 12, moosomin_dq_run12.rst)
     - no
   * - 5
     - With an all-zero mask three groups are held (two before), and a group is steered two cycles
       after its transfer, so a mask change within two cycles applies to it.
     - needs a test
     - As specified: no tile is offered, the groups stay in order in S1 and the skid buffer,
       ``rename_ready`` falls, and steering uses the mask seen in its own cycle.
     - bench ``mask_changes`` (all-zero mask)
     - no
   * - 6
     - A core reset always finds groups in the skid buffer, and S1 sits behind the block gate.
     - needs a test
     - The block gate is held open during reset, so that S1's and S2's synchronous resets take
       effect, and ``rename_ready`` resets low.
     - bench ``core_reset`` (resets that begin in mid-traffic and with the gate shut and the
       hold counters counted), ``make bench-random-start`` (the first reset from random and
       all-ones starts), ``make reset-sim``
     - no
   * - 7
     - A repeater stage in the channels would bring the uncontended latency to exactly 8 cycles.
     - none
     - The specification records that no further stage fits between the port and the drain port.
     - bench ``latency``
     - no

Fifth review
------------

The skid buffer's slot load after top run 21b was reviewed from the requirements and the changed
input stage, scoreboard contract and reset rules alone. The free slot now loads the rename port
in every cycle in which ``rename_ready`` is high, and only a transfer advances the pointer and
the count. The reviewer worked an empty buffer with and without a transfer, a pop in the cycle of
a transfer, a held group with no transfer, a full buffer, a core reset and a mask change in
mid-stream, back-to-back transfers, and the head's next-group look-up and intra-group rule. No
micro-op, valid bit, ready bit or port value differed from the plan before the change, because
``rename_ready`` high means the buffer held at most one group at the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Holds as fixed
   * - 1
     - With the buffer empty, the free slot is also the head. A ``rename_uop`` that changes while
       ``rename_valid`` is low is loaded, and the next-group look-ups and intra-group compares
       switch with it, where before the change they stayed quiet.
     - risk
     - The specification says so. The power workloads hold ``rename_uop`` between transfers, so
       idle power is measured without this activity. A core that drives the port with changing
       data while idle draws more than the idle figure.
     - ``make power-synth``, ``make power-final`` (idle workload); not measured with changing idle data
     - yes
   * - 2
     - ``rename_ready`` drives its port and now the slot enables of 584 flops, so the buffering of
       its fan-out may delay the port output.
     - risk
     - The port keeps a 500 ps output budget at the port registers' mean clock arrival, and
       repair gives the port its own branch. Sign-off times the output.
     - ``signoff run`` (slack, output ``rename_ready``)
     - yes
   * - 3
     - The S1 load rule did not say that the buffer must hold a group. After a core reset the slots
       are not reset, and an empty buffer's head may show valid bits.
     - needs a test
     - The rule now names it, as the RTL did before (S1 loads only while the buffer is not
       empty). A bench assertion on the count would reach inside the design, which the bench
       does not do.
     - bench ``core_reset``, ``make reset-sim``
     - yes

