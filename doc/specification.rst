Moosomin-DQ specification
=========================

Moosomin-DQ is the dispatch queue and steering block of one core of a 96-core server processor.
The core has eight execution clusters. Each cluster owns its physical registers, so a register tag
names its cluster. The block accepts up to four renamed micro-ops a cycle, steers each one to a
cluster, and holds it in that cluster's queue tile until its sources are ready. Each tile drains up
to two micro-ops a cycle to its cluster's pipes.

The block is built in ASAP7 at 800 MHz as two levels. The queue tile ``dq_tile`` is hardened once
and placed eight times. The top ``moosomin_dq`` contains the input stage, the steering stage, the
distribution crossbar and an AHB-Lite control slave. The block has no macros. Its ports, control
registers and the rules that the core must keep are given in the Moosomin-DQ interface document,
which also states the outcome wherever two requests meet.

Sizes
-----

The sizes are local parameters of the package ``dq_pkg``. ``dq_tile`` takes ``ENTRIES`` from the
package as the default of its parameter, and the top places it without an override, so one tile
netlist serves all eight places.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Parameter
     - Value
     - Meaning
   * - ``ENTRIES``
     - 26
     - entries per tile, even, accepted range 16 to 26
   * - ``HISTORY``
     - 4
     - cycles of tag history per tile (H, derived under Tag history)
   * - ``TILES``
     - 8
     - queue tiles, tile k serving cluster k
   * - ``LANES``
     - 4
     - rename lanes
   * - ``UOP_BITS``
     - 72
     - micro-op width
   * - ``WAKEUP_BITS``
     - 27
     - wakeup field, micro-op bits 71:45
   * - ``PAYLOAD_BITS``
     - 45
     - payload field, micro-op bits 44:0
   * - ``TAG_BITS``
     - 8
     - register tag width

``ENTRIES`` moves the size most and may be changed after the first synthesis. The first estimates
are about 23,000 cells per tile and 15,000 at the top, so about 199,000 cells are placed and 38,000
are unique.

Micro-op
--------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 71:64
     - destination tag
   * - 63:56
     - source 0 tag
   * - 55:48
     - source 1 tag
   * - 47
     - destination used
   * - 46
     - source 0 used
   * - 45
     - source 1 used
   * - 44:0
     - payload

Bits 71:45 form the wakeup field, which the tiles compare, and bits 44:0 the payload, which is
carried unchanged to the drain port. Tag bits 7:5 give the cluster and bits 4:0 the register within
it. The 256-bit ready scoreboard therefore holds 32 registers per cluster, and bit T belongs to
tag T. A source that is not used counts as ready. Local wakeup treats every micro-op as a
single-cycle operation.

Pipeline
--------

Cycle numbers count from the cycle in which a group is transferred at the rename port (cycle 0)
and apply to a group that leaves the skid buffer in the following cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Unit
     - Work
   * - 0
     - input stage (top)
     - transfer, load into the skid buffer
   * - 1
     - input stage (top)
     - next-group scoreboard look-up on the head of the skid buffer, load into the steering
       register S1
   * - 2
     - steering (top)
     - S1 scoreboard look-up, target tile and write port of each lane, load of the lane register S2
   * - 3
     - crossbar (top) and tile
     - S2 lanes broadcast, 4-to-1 selection per tile write port, entries chosen and gate enables
       registered in the tile
   * - 4
     - tile write
     - entries written with ready bits from S2, the tag history and the current tag buses
   * - 5
     - wakeup and select
     - oldest ready entry of each half granted, its destination tag broadcast, the entry freed
   * - 6
     - read
     - granted micro-ops loaded into the drain registers, credit returned
   * - 7
     - drain
     - micro-op valid at the cluster's drain port

A ready micro-op without contention therefore drains 7 cycles after it is accepted. This holds
whether or not the block gate is open in the transfer cycle, because the transfer needs no block
clock. The requirement is 8. The spare cycle is kept for a repeater stage in the channels in case
placed timing needs one, which would move the entry write to cycle 5 and raise H to 5.

Input stage
~~~~~~~~~~~

A group is transferred when ``rename_ready`` and any bit of ``rename_valid`` are high. The skid
buffer is a FIFO two groups deep, so ``rename_ready`` can be a flop. Its next value is high when
the skid buffer will hold fewer than two groups after the cycle, the core copy of the enable mask
is valid and the core domain is not in reset.

Every transferred group is pushed into the skid buffer at the end of cycle 0, whatever the state
of S1 and of the block gate. S1 loads the head of the skid buffer at the end of a cycle in which
the buffer holds a group, S1 is or becomes empty and the block clock runs, so a group enters S1
in cycle 1 at the earliest. The head never waits for the block clock, because the gate's enable
register is set whenever the skid buffer will hold a group.

The free slot (the one at the write pointer) loads the port's ``rename_valid`` and ``rename_uop``
in every cycle in which ``rename_ready`` is high, with or without a transfer, and only a transfer
advances the write pointer and the count. The slot enables therefore come from flops. Taken from
``rename_valid``, they missed setup by 57.3 ps at 107 skid buffer flops in top run 21b, because
the port's 500 ps budget left too little of the cycle for a fan-out to 584 flops. A slot loaded
without a transfer stays free. When ``rename_uop`` changes while no group is transferred, the
free slot toggles, and with an empty buffer so do the next-group look-ups that read it as the
head. The power workloads hold ``rename_uop`` between transfers.

S1 never loads from the port. ``rename_uop`` and ``rename_valid`` end at the skid buffer's flops,
and ``rename_scoreboard`` reaches S1 only through the look-ups. A bypass from the port into S1
would save a cycle, but its path from the rename inputs (500 ps input budget) through the
next-group look-up into S1's ready bits missed the 1,250 ps cycle by 65.7 ps in placed layout at
the slow corner with ideal clocks, and was the top's worst path after global routing.

The scoreboard is read with 16 look-ups in each cycle. Eight serve the lanes in S1 and eight serve
the next group, which is the head of the skid buffer. The next-group results are used only when
that group enters S1 at the end of the cycle. A look-up returns 1 when the source is unused or its
scoreboard bit is 1. In the next-group look-up a used source is also forced not ready when its tag
equals the used destination tag of an older lane of the same group. The scoreboard contract
already clears that tag from cycle 1, so the rule changes no result for a core that keeps the
contract. It keeps a dependent in the same group waiting when the scoreboard clears one cycle
late, and the testbench checks it that way.

Ready bits accumulate while a lane waits in S1. A lane leaving S1 carries its ready bits ORed with
the look-up of that cycle into S2. Steering decides on the ready bits held at the start of the
cycle, so the scoreboard input only feeds a multiplexer and an OR in front of a register.

Steering
--------

Steering follows the operand-status rule of *An Operand Status Based Instruction Steering Scheme
for Clustered Architectures* (section 2.3 and its Table I). A micro-op with an unready source goes
to the cluster of that source, where the producer's tag will be broadcast, and a micro-op whose
sources are all ready goes to the least occupied cluster. The producer's cluster is the one named
by the source tag, as in the non-consistent register file organization of the reference paper on
register file partitioning in clustered microarchitectures (section 2.1).

The block departs from the paper in three points. A micro-op whose two unready sources name
different clusters waits instead of following source 0. A micro-op whose unready source names a
disabled cluster waits. The load measure is the occupancy kept by the credit counters, ranked one
cycle early because an exact minimum over four lanes does not fit the cycle. The first two points
keep every unready source of a written entry in the entry's cluster, which the wakeup of the tiles
relies on.

The rule below is complete, so the reference model can predict the tile and write port of every
micro-op.

State
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Symbol
     - Value at the start of cycle t
   * - S1 lane i
     - valid, micro-op, ready0, ready1 for i = 0 to 3
   * - C[k]
     - credits of tile k, reset to ``ENTRIES``
   * - R
     - rank, loaded at the end of cycle t - 1 from C and M as they were at the start of t - 1
   * - M[k]
     - core copy of the enable mask
   * - warm[k]
     - warm flop of tile k, as repeated at the top
   * - mask_valid
     - the core copy holds a transferred value

M and warm change when a mask transfer crosses from the fabric clock, which is not fixed in core
cycles. The testbench therefore changes the mask only while the input stage and steering are
empty, and offers no group until the transfer has been acknowledged and every newly enabled tile
has had its ``HISTORY`` cycles to warm. The model takes the new mask at that point.

Rule
~~~~

A tile is offered when it is enabled and warm, and offers as many slots as the smaller of two and
its credits::

    offered[k] = M[k] and warm[k]
    slots[k]   = min(2, C[k]) if offered[k] else 0

The valid lanes of S1 are visited in order from lane 0. Source s of a lane is unready when it is
used and its ready bit is 0. The cluster of a tag is its bits 7:5.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Lane
     - Target
     - The lane stops when
   * - both sources unready, in different clusters
     - none
     - always (split sources)
   * - one source unready, or both in one cluster
     - cluster c of the unready source
     - M[c] is 0 (disabled cluster), or slots[c] has run out
   * - no source unready
     - first tile in rank order with a slot left
     - no tile has a slot left

A lane that goes takes one of its target's remaining slots. Its write port is the number of earlier
lanes that went to the same target in the cycle, which is 0 or 1. When a lane stops, the younger
lanes of S1 wait with it. The lanes that go are loaded into S2 with their target and write port.
The others stay in S1 in their lane positions and are looked up again. When no lane stays, S1 takes
the next group at the end of the cycle. While mask_valid is 0 no lane goes.

A lane that stops on its sources waits until one of them is seen ready in S1, and is then steered
by the row that fits its new ready bits. A held lane whose sources have all become ready is steered
as a ready lane.

Rank and credits
~~~~~~~~~~~~~~~~

The rank lists the tiles by occupancy ``ENTRIES - C[k]``, lowest first, with ties to the lower
index. Tiles with M[k] = 0 come after all enabled tiles. After a reset the rank is 0 to 7.

The credit counters follow::

    C[k](t+1) = C[k](t) - (lanes steered to k in t) + (credit_return bits of tile k in t)

The credit of a micro-op that drains at its port in cycle d is counted by steering in cycle d.

Hold counters
~~~~~~~~~~~~~

Hold counter k is 32 bits wide and wraps. It counts a cycle in which the first lane of S1 that
stops is an unready-source lane with target k, M[k] is 1 and C[k] is 0 at the start of the cycle.
A ready lane that finds no slot, a split-source lane and a disabled-cluster lane count for no tile.

Queue tile
----------

Entries
~~~~~~~

A tile holds ``ENTRIES`` flop entries in two halves, entries 0 to ``ENTRIES``/2 - 1 and
``ENTRIES``/2 to ``ENTRIES`` - 1. An entry contains a valid bit, the 72-bit micro-op and two ready
bits, 75 flops in all, so the 26 entries hold 1,950 of the tile's 2,660 flops. Each half has
its own age matrix of 78 bits. A used source that is not ready compares its tag against the
four tag buses every cycle.

Allocation
~~~~~~~~~~

Entries are chosen in cycle 3 from the write valids, which arrive early in the cycle. Port 0 is
older than port 1, and steering uses port 1 only together with port 0. An entry is free when it is
not valid and was not chosen in the cycle before. A freed entry is free from the cycle after its
valid bit clears.

- One write goes to the half with more free entries, half 0 on a tie.
- Two writes go one to each half when both halves have a free entry. Port 0 takes the half with
  more free entries (half 0 on a tie) and port 1 the other half.
- Two writes go to one half when the other half has no free entry.

Within a half, the first free entry at or after the half's rotating pointer is taken, and the
pointer moves past the last entry allocated. The credits guarantee a free entry for every write.
The choice of half decides the drain port, because half p drains on port p.

Wakeup and select
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bus
     - Tag
     - Valid when
   * - local p
     - destination tag of the entry granted in half p in this cycle
     - a grant exists and its destination is used
   * - forwarded b
     - ``result_tag[8b+7:8b]`` as captured at the end of the previous cycle
     - ``result_valid[b]`` was high

The 18 capture flops of the forwarded buses run on the ungated clock, so a tag that arrives while
the tile or the top is gated still reaches the buses and the history. A match on any bus sets the
ready bit at the end of the cycle.

In cycle 5 each half grants its oldest entry that is valid with both ready bits set. The age matrix
makes a written entry younger than every valid entry of its half, and port 1 younger than port 0
written in the same cycle. The grant is registered, the valid bit clears at the end of the cycle,
and the granted destination tag is the half's local bus in the same cycle. A dependent entry can
therefore be granted in the cycle after its producer, and the two drain in consecutive cycles. A tag
presented at a result port in cycle r lets a waiting entry drain in cycle r + 4 at the earliest.

In cycle 6 the granted micro-ops are loaded into the drain registers and ``credit_return[p]`` is
high for half p. In cycle 7 ``drain_valid[p]`` is high with the micro-op on port p. A drain port
holds its last micro-op while its valid bit is low.

Tag history
~~~~~~~~~~~

A tag that is broadcast after the last scoreboard look-up of its consumer and before the consumer's
entry is written would otherwise be lost. Each tile therefore keeps the four buses (valid and tag)
of the last H cycles, and a written entry compares its unready sources with them and with the
buses of the write cycle.

The last look-up of a micro-op is in its steering cycle (cycle 2), and its entry is written at the
end of cycle 4. The scoreboard lag L is 3, so a tag reads 1 no later than 3 cycles after it first
appears on a tag bus of its cluster's tile. A tag that appears in cycle 2 - L = -1 or earlier is
therefore seen by the look-up. A tag in cycle 4 is compared directly at the write, and tags in
cycles 0 to 3 must come from the history::

    H = (4 - 2) + L - 1 = 4

Because a lane held in S1 is looked up again each cycle, the gap stays fixed however long the
lane waits. A tag must not be reused within H cycles of its broadcast, or an old broadcast in the
history could wake a consumer of the new value.

Gating in the tile
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 32 52

   * - Gate
     - Clocks
     - Enable
   * - tile
     - all tile state except the capture flops, the write-port registers, warm and the gate enables
     - registered, set when the tile is in reset, holds a valid or chosen entry, sees a write valid
       or a credit return, or sets the history enable
   * - history
     - tag history
     - registered, set when the tile is in reset, or when it is enabled or warm and has a tag at a
       result port, on a forwarded bus or in the history, or a valid or chosen entry
   * - entry (one per entry)
     - the entry's 72 micro-op flops
     - registered, set when the entry is chosen for a write
   * - write port (one per port)
     - the port's input registers
     - ``wr_valid[p]`` in the same cycle
   * - drain (one per port)
     - the port's drain registers
     - ``credit_return[p]`` in the same cycle

The tile, history and entry enables are registered one cycle ahead next to their gate, because a
gate near the root sees its clock one insertion delay earlier than the registers that launch its
enable. The write-port and drain gates are leaf gates and take their enable in the same cycle.
``wr_valid`` leaves a short decode at the top and ``credit_return`` is a flop, so both arrive early.
A pending write opens the tile and its entry whatever ``enable`` says. A disabled tile that is
empty and has no pending write closes all its gates, the history gate included. Valid and ready
bits are on the tile clock.

``warm`` is a flop. It is low during reset and in the cycle after any cycle with ``enable`` low,
and high in the cycle after ``rst_n`` and ``enable`` have both been high for H consecutive cycles. A
re-enabled tile is therefore offered only after its history has been refreshed for H cycles.

Steering does not read the tile's ``warm`` output, which arrives too late in the cycle from the
far tiles. The top keeps a copy of each tile's warm counter and flop beside steering, on the
ungated core clock, reset by the same tile reset and enabled by the same mask bit, so the copy
equals the tile's flop in every cycle. An assertion in the top's RTL checks this equality in
every cycle while ``test_mode`` is low, so every bench run and mutant run of the top checks it. Scan shifting leaves both in arbitrary states, and scan test
ends with a core reset.

Enable mask and resets
----------------------

Bit k of the enable mask enables cluster k. The mask register is in the fabric domain and resets
to all ones. Steering uses the core copy, which a handshake updates as a whole (described in the
interface document). Tile k's ``enable`` follows bit k of the core copy.

Clearing a bit stops new micro-ops to that tile. Lanes whose unready source names the cluster wait
at steering until that source is seen ready. Micro-ops already steered to the tile are written, the
tile drains what it holds and returns its credits, and its gates close once it is empty. Setting a
bit makes the tile warm H cycles later, and it is offered from then on.

With an all-zero mask no tile is offered and no lane goes. S1 keeps its group and the skid buffer
fills, so ``rename_ready`` falls after two more groups and rises again once a mask with a set bit
has arrived. The block gate stays open while lanes wait, and the hold counters do not move.

The core copy resets to all zeros and is marked invalid (mask_valid = 0). Until the first transfer
after a core reset arrives, no lane is steered and ``rename_ready`` stays low. The tiles start to
warm when that transfer arrives, so a group accepted in the first cycles after ``rename_ready``
rises can wait at steering for up to ``HISTORY`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - core (``rst_n``)
     - Every core-domain flop that carries control returns to reset. The tiles are emptied, the
       credits return to ``ENTRIES``, the hold counters clear, the skid buffer, S1 and S2 empty,
       ``drain_valid`` and ``rename_ready`` fall and mask_valid clears. Micro-ops in flight are
       lost, and the core flushes its state with them. The fabric registers keep their values,
       and the mask is sent again when the fabric sees the core domain leave reset.
   * - fabric (``hresetn``)
     - The fabric registers reset, the mask register returns to all ones and is sent again. The
       core keeps running with its old copy until the new one arrives.

No port accepts a transfer while the logic behind it is in reset. Data flops (payloads, tags) carry
no reset, and control flops (valids, counters, pointers, state) are reset synchronously, because
the ASAP7 scan flops have no asynchronous reset.

Clocks, gating and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 10 12 25 13 25

   * - Clock
     - Port
     - Period
     - Uncertainty
     - Mode
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.25 ns
     - setup 40 ps, hold 10 ps
     - func
     - everything but the control registers
   * - ``fabric_clk``
     - ``hclk``
     - 2.5 ns
     - setup 75 ps, hold 10 ps
     - func
     - AHB-Lite slave, mask register, fabric side of the handshakes
   * - ``scan_clk``
     - ``clk``
     - 10 ns
     - setup 40 ps, hold 10 ps
     - shift
     - every flop

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, both with 5% on-chip variation.
``core_clk`` and ``fabric_clk`` are asynchronous.

The core clock enters on the west edge and runs ungated along the spine to each tile's ``clk`` pin
on its inner edge. The top's block gate clocks S1, S2 with the crossbar lane registers and the hold
counters. Its enable register is high for the next cycle when, after this cycle, the skid buffer
holds a group or S1 or S2 holds a lane. The input stage control, the skid buffer data (load
enabled), the credit counters, the rank, the mask copy, the core side of the handshakes, the reset
synchronizer and the per-tile reset and enable distribution run on the ungated clock. Gates,
synchronizers and the clock mux stand behind the wrappers ``dq_clock_gate``, ``dq_sync`` and
``dq_clock_mux``, and synthesis maps ``dq_clock_gate`` onto an ICG cell.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Crossing
     - Direction
     - Method
   * - ``rst_n``
     - port to core
     - two-stage ``dq_sync``, then a synchronous reset. The port has no budget, and the path to the
       first stage is bounded to one core period.
   * - core reset state
     - core to fabric
     - two-stage ``dq_sync``
   * - mask request and acknowledge
     - both ways
     - four-phase handshake, each control through a two-stage ``dq_sync``
   * - mask word (8 bits)
     - fabric to core
     - held stable while its request is high, bounded to one core period
   * - read request and acknowledge
     - both ways
     - four-phase handshake, each control through a two-stage ``dq_sync``
   * - read data (32 bits) and register select
     - both ways
     - held stable while the control that carries them is high, bounded to one core period

Only synchronizer stages feed later stages, and hold is not checked between the two clocks. A side
that leaves reset starts a new handshake only after the other side's control has returned low.

The block has two timing modes. In ``func``, ``test_mode`` and ``scan_en`` are held at 0. In
``shift``, ``test_mode`` is held at 1 and ``scan_en`` is timed as a signal, because no inserted
enable may keep one value in every mode. ``test_mode`` opens all clock gates, moves the fabric
domain onto ``clk`` through ``dq_clock_mux``, and takes the core reset directly from ``rst_n``
instead of from its synchronizer, so ``scan_clk`` reaches every flop.

All flops are scanned. The tile has two chains. Top chain k runs through a segment of the top's
flops and then through chain 0 and chain 1 of tile k. With about 1,930 flops at the top and 2,660
per tile, a top chain holds about 2,900 flops and loads in about 29 us at 100 MHz. The scan ports
stand in the RTL with outputs tied low and are stitched after placement.

Floorplan
---------

Tiles 0 to 3 form the north row and tiles 4 to 7 the south row, west to east, each in front of its
cluster. One tile design is placed R0 in the north row and MX in the south row, so its outer edge
(top in the tile's coordinates) faces its cluster and its inner edge faces the spine.

Tile outline
~~~~~~~~~~~~

The synthesized tile is first estimated at 2,800 um2. Scan insertion and repair add 15 to 30%, and
the middle of that range gives 3,430 um2 of placed cells. At the 62% utilization target the tile
needs 5,530 um2.

Every top region is at most 10 um wide. With a 10 um west channel, three 5 um gaps in a row, two
10 um strips and a 10 um spine, a tile of width w and height h gives a top of 4w + 25 by 2h + 30.
A 2:1 outline needs 4w + 25 = 4h + 60, so the tile is 8.75 um wider than tall. Solving
w h = 5,530 um2 with w = h + 8.75 gives h = 70.1 um, so the first estimate is a tile of 79 by
70 um and a top of 341 by 170 um. The outline is set again from the scan netlist and the growth
measured on the trial placement.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - Region
     - Width
     - Area
     - Contents
   * - west channel
     - 10 um
     - 1,700 um2
     - input stage, scoreboard look-ups, steering, credits, control, synchronizers, block gate
   * - spine between the rows
     - 10 um
     - 3,310 um2
     - lane wakeup fields, lane valid and target, their 4-to-1 selection, credit return, tile
       control, clock trunk
   * - north and south strips
     - 10 um each
     - 6,620 um2
     - port buffers, lane payload copies and their 4-to-1 selection
   * - gaps between tiles
     - 5 um
     - 2,100 um2
     - supply and clock

The top's 15,000 cells need about 2,240 um2 once placed (same cell size and growth as the tile),
against 13,730 um2 of channel. The west channel and the west ends of the spine and strips hold the
input stage, the 16 look-up multiplexers and the steering logic.

Tracks
~~~~~~

A 10 um channel has 208 M4 tracks (48 nm pitch) and 156 M6 tracks (64 nm pitch), 364 in all and
about 273 after a 25% derate for the router.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Channel
     - Wires
     - Count
     - Use
   * - spine
     - 4 lanes x 34 (wakeup field, two ready bits, valid, target, port), 16 credit return, 24 tile
       control
     - 176
     - 64%
   * - each strip
     - 4 lanes x 50 (payload, valid, target, port)
     - 200
     - 73%
   * - one channel with whole lanes
     - 4 lanes x 79, 16 credit return, 24 tile control
     - 356
     - 130%

Whole lanes do not fit one channel, so the wakeup fields run in the spine and the payloads in both
strips. The payload lane registers are kept once per strip, and the north copy loads only for
tiles 0 to 3 and the south copy only for tiles 4 to 7, so only the strip towards the target
toggles. Each tile receives its write ports' wakeup fields on its inner edge and their payloads on
its outer edge, next to its drain and result pins. Inside the tile the tag, ready and age-matrix
logic sits in the inner half and the payload array, drain multiplexers and drain registers in the
outer half. If the first global route shows that the spine carries all four lanes without
overflow, one channel is used.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 44 10 14 14

   * - Edge
     - Signals
     - Pins
     - Length
     - Layer
   * - tile inner
     - clock, reset, test, enable, warm, write valids, wakeup fields, ready bits, credit return
     - 72
     - 79 um
     - M5
   * - tile outer
     - write payloads, result ports, drain ports
     - 254
     - 79 um
     - M5
   * - top west
     - rename, AHB-Lite, clocks and resets, test
     - 665
     - 170 um
     - M4
   * - top north
     - clusters 0 to 3, 164 pins in front of each tile
     - 656
     - 341 um
     - M5
   * - top south
     - clusters 4 to 7, 164 pins in front of each tile
     - 656
     - 341 um
     - M5

The densest edge is the tile's outer edge at one pin per 0.31 um, one in six M5 tracks.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - rails
     - rails in the top's rows
   * - M5, M6
     - straps at 5.4 um pitch, supply pins on M6
     - straps at 5.4 um pitch in the top's rows
   * - M7
     - none
     - signal routing, straps at 10.8 um pitch dropping onto the tiles' M6 pins
   * - M8, M9
     - none
     - mesh at 6.25 um pitch, 1.6 um wide, fed at the bumps

The bumps sit on a 50 um grid centred on the block, VDD and VSS in a checkerboard. The 341 by
170 um outline takes 7 columns and 4 rows, so 28 bumps with 14 per rail. The IR analysis is fed at
source points on the M9 straps under each bump.

The requirement allows 3% static drop per rail at 1.25 times full-load power. Static drop is linear
in current, so this is 2.4% at the workload's power. The drops of the two levels add, and the
2.4% is shared as 0.8% in the tile and 1.6% at the top. The top carries the current of the whole
block through its mesh, while a tile carries an eighth of it over 79 um of straps.

Power plan
----------

Three bench runs give the activity: ``workload`` (full load, four micro-ops a cycle, a dependence
mix that keeps all eight tiles holding entries), ``two_cluster`` (mask 0x03, four micro-ops a cycle)
and ``idle`` (no micro-ops, mask all ones, fabric clock running). Idle power must be at most 18% and
two-cluster power at most 40% of full-load power.

Let R be the power that scales with the micro-op rate (the top and the write and drain work of the
tiles), F the fixed power of one busy tile and I the power of one tile that is disabled and empty,
all as fractions of full-load power. The two-cluster run carries the full-load rate into two tiles,
so::

    P_full = R + 8F = 1
    P_two  = R + 2F + 6I <= 0.4
    R + (1 - R)/4 + 6I <= 0.4,  hence  R <= 0.20 - 8I

With I at 1% of full load, R must stay at or below 12%. Idle power is 8I plus the top's ungated
power, which leaves the top at most 10% at the same I. The split is measured on the first
synthesized netlist. I is the mean power of the six disabled tiles in ``two_cluster``, and the two
runs then give F = (P_full - P_two)/6 + I and R = P_full - 8F.

The rate-dependent power is kept small. The scoreboard is not registered, idle lanes do not load,
a write port's multiplexer output changes only for a selected lane, a write clocks one entry's
micro-op flops, and only the strip towards the target tile toggles. The Vt mix starts with LVT for
flops and clock buffers and RVT for logic, and SLVT stays at or below 35% of the cells.

Verification and sign-off
-------------------------

The reference model, written in SystemVerilog from this specification, predicts the tile and write
port of every micro-op by the steering rule and the drain cycle by the tile rules. The self-checking
top-level testbench compares every drained micro-op with the model and checks the interface rules
and the control registers. The tile is tested where it stands, through the top. A run ends with
``BENCH PASS`` or ``BENCH FAIL`` as its last line, and the twelve runs take less than 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Traffic
     - Figure and goal
   * - ``workload``
     - four micro-ops a cycle with a dependence mix that keeps all tiles holding entries, activity
       for power
     - ``accept_rate`` at least 4.0 over the steady window in which no tile is full and none is
       asked for more than two
   * - ``two_cluster``
     - mask 0x03, four micro-ops a cycle, activity for power
     -
   * - ``idle``
     - no micro-ops, fabric clock running, activity for power
     -
   * - ``drain_burst``
     - both halves of every tile hold ready entries
     - ``drain_rate_per_tile`` at least 2.0
   * - ``latency``
     - isolated ready micro-ops, the first at a gated block
     - ``ready_latency_cycles`` at most 8 (7 expected)
   * - ``chains``
     - back-to-back dependent chains, producers steered away from their tag's cluster, split
       sources, a consumer in its producer's group with the scoreboard cleared one cycle late, a
       result tag at a gated block one cycle before its consumer
     -
   * - ``full_holds``
     - full tiles with holds at steering, a lane held longer than H while its producer drains, a
       lane bound to a full tile waiting behind the first lane that stops, which is bound to
       another full tile (only the first one's counter moves), a group entering S1 as held lanes
       leave, all tiles at one credit, hold counters read
     -
   * - ``mask_changes``
     - mask writes in mid-traffic, a just-disabled tile with writes in flight, a re-enabled tile, an
       unready source in a disabled cluster, an all-zero mask, a write during a pending transfer
     -
   * - ``core_reset``
     - core reset alone in mid-traffic with the mask at 0x7E, accesses during it, a group and a
       counter read in the first cycle after it, and core resets that begin with the block gate
       shut: once after a hold at one tile, and once with every hold counter counted, every tile
       holding waiting entries and half of them draining, after which every ``HOLD_k`` and
       ``OCCUPANCY_k`` reads 0 and the flushed entries do not wake on their tags
     -
   * - ``fabric_reset``
     - fabric reset alone in mid-traffic, an access in the first cycle after it
     -
   * - ``registers``
     - every register and unmapped addresses, writes to read-only registers, a read after a mask
       write, counter reads while the counters move, accesses to an idle core
     -
   * - ``random``
     - seeded random traffic, dependences, result tags and mask writes (``+seed=N``)
     -

Runs are selected with ``+test=NAME``. Only ``workload``, ``drain_burst`` and ``latency`` print
their figure, as ``FIGURE NAME VALUE``.

The tile also has a testbench of its own, ``dq_tile_tb``, which drives its ports directly. Its one
run, ``reset_history``, covers a case that the top cannot reach, because steering sends micro-ops
only to warm tiles. A tile is reset while a producer's tag is in its history, once after ``enable``
has fallen and once with ``enable`` falling at the reset, each with a reset of 8 cycles, and then
once more with ``enable`` falling in the grant cycle and a reset of 2 cycles. The history's clock
gate is open during reset, so a long reset shifts the tag out of the history even if its valid
bits missed their reset, and only the short one shows that fault. Two micro-ops are then written to the
cold tile, one waiting on that tag and one on tag 0, which the local buses carry during reset. Each
must drain exactly 4 cycles after its tag is presented at a result port. In every cycle the run
also checks ``warm`` against its rule, ``drain_valid`` against ``credit_return`` of the cycle
before, and that a drain port holds its micro-op while its valid bit is low.

Sign-off is the ``signoff`` command, configured in ``signoff/`` for ``dq_tile`` and ``moosomin_dq``
against the locked limits in ``signoff/dq_tile.limits.toml`` and
``signoff/moosomin_dq.limits.toml``. It checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at both corners, port budgets,
electrical rules, placement and routing, the power grid with static IR drop, DRC and LVS. The
project's own scripts measure the rest.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Limit
     - Measured by
   * - setup at SS with OCV, hold at SS and FF
     - no violation
     - ``signoff``
   * - static IR drop per rail
     - 0.8% tile, 1.6% top
     - ``signoff``
   * - SLVT share
     - at most 35% of cells
     - project script
   * - tile utilization at RTL freeze
     - 62%
     - project script
   * - top channel width
     - at most 10 um
     - project script
   * - idle power
     - at most 18% of full load
     - project script
   * - two-cluster power
     - at most 40% of full load
     - project script
   * - flat timing across the hierarchy, skew and insertion delay
     - no violation
     - project script
   * - scan shift through every chain
     - all chains pass
     - project script
   * - four-state reset simulation
     - no control output unknown after reset
     - project script
   * - bench ``core_reset`` from every variable started at random values (eight seeds) and at
       all ones, so that the first reset may begin with the block gate shut and S1, S2 and the
       hold counters away from reset
     - every run passes
     - project script

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` and the flow through global
placement of the tile and through synthesis of the top on every landing, together with ``signoff
run --early``, a check of the placed design against the floorplan and scan targets, the proof
that the core side's read data changes only with its acknowledge, and the ``core_reset`` runs
from random and all-ones starts. ``make signoff`` rebuilds both
levels from a clean checkout and runs the full sign-off outside CI. The sizes in this specification
are first estimates until the trial synthesis and placement have been run.
