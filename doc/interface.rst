Moosomin-DQ interface
=====================

Moosomin-DQ has two clock domains. The core domain on ``clk`` contains the rename port, the cluster
ports and the tiles, and the fabric domain on ``hclk`` contains the AHB-Lite control slave. Cycle
numbers below are core cycles and follow the pipeline of the Moosomin-DQ specification, where
cycle 0 is the transfer at the rename port. The functional rules and bounds in this document hold
with ``clk`` at 800 MHz and ``hclk`` at 400 MHz, and other rates are outside them. A budget is the
part of the clock period used outside the block (input or output delay) in mode ``func``. In mode
``shift`` all ports have 2.5 ns against ``scan_clk``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 8 12 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock, 800 MHz, and scan clock in ``shift``
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - asynchronous
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - west
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - fabric
     - west
     - 1.375 ns
     - fabric reset, active low, synchronous
   * - ``rename_valid``
     - in
     - 4
     - core
     - west
     - 0.5 ns
     - lane valid, contiguous from lane 0
   * - ``rename_uop``
     - in
     - 288
     - core
     - west
     - 0.5 ns
     - lane k in bits 72k+71:72k
   * - ``rename_scoreboard``
     - in
     - 256
     - core
     - west
     - 0.5 ns
     - bit T is 1 when tag T is ready
   * - ``rename_ready``
     - out
     - 1
     - core
     - west
     - 0.5 ns
     - a group can be transferred, flop
   * - ``hsel``, ``hwrite``, ``hmastlock``, ``hready``
     - in
     - 1 each
     - fabric
     - west
     - 1.375 ns
     - AHB-Lite
   * - ``haddr``
     - in
     - 12
     - fabric
     - west
     - 1.375 ns
     - AHB-Lite
   * - ``htrans``
     - in
     - 2
     - fabric
     - west
     - 1.375 ns
     - AHB-Lite
   * - ``hsize``, ``hburst``
     - in
     - 3 each
     - fabric
     - west
     - 1.375 ns
     - AHB-Lite, ignored
   * - ``hprot``
     - in
     - 4
     - fabric
     - west
     - 1.375 ns
     - AHB-Lite, ignored
   * - ``hwdata``
     - in
     - 32
     - fabric
     - west
     - 1.375 ns
     - AHB-Lite
   * - ``hrdata``
     - out
     - 32
     - fabric
     - west
     - 1.375 ns
     - AHB-Lite, flops
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - fabric
     - west
     - 1.375 ns
     - AHB-Lite, flops
   * - ``c<k>_result_valid``
     - in
     - 2
     - core
     - north or south
     - 0.625 ns
     - result bus b of cluster k valid in bit b
   * - ``c<k>_result_tag``
     - in
     - 16
     - core
     - north or south
     - 0.625 ns
     - result bus b in bits 8b+7:8b
   * - ``c<k>_drain_valid``
     - out
     - 2
     - core
     - north or south
     - 0.56 ns
     - drain port p valid in bit p, flops
   * - ``c<k>_drain_uop``
     - out
     - 144
     - core
     - north or south
     - 0.56 ns
     - drain port p micro-op in bits 72p+71:72p, flops
   * - ``scan_en``
     - in
     - 1
     - scan
     - west
     - 2.5 ns in ``shift``
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - none
     - west
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - core or scan
     - west
     - 0.625 ns
     - chain k in bit k
   * - ``scan_out``
     - out
     - 8
     - core or scan
     - west
     - 0.625 ns
     - chain k in bit k, tied low in the RTL

The cluster ports ``c0_*`` to ``c3_*`` stand on the north edge and ``c4_*`` to ``c7_*`` on the south
edge, each in front of its tile. The module header lists the clocks and resets, the rename ports,
the AHB-Lite ports, the ports of clusters 0 to 7 (result valid, result tag, drain valid, drain
micro-op) and the test ports, in that order. The path from ``rst_n`` to its synchronizer is bounded
to one core period.

Tile ports
----------

The inner edge of ``dq_tile`` faces the spine and is the bottom edge in the tile's coordinates. The
outer edge faces the cluster. In ``shift`` the tile's ports are timed against ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 8 8 12 43

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - inner
     -
     - ungated core clock
   * - ``rst_n``
     - in
     - 1
     - core
     - inner
     - 0.5 ns
     - synchronous reset, active low, synchronized and registered at the top
   * - ``test_mode``
     - in
     - 1
     - none
     - inner
     - static
     - opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - core
     - inner
     - 0.625 ns
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - core
     - inner
     - 0.625 ns
     - chain c in bit c
   * - ``scan_out``
     - out
     - 2
     - core
     - inner
     - 0.625 ns
     - chain c in bit c, tied low in the RTL
   * - ``enable``
     - in
     - 1
     - core
     - inner
     - 0.5 ns
     - this cluster's bit of the core copy of the mask
   * - ``warm``
     - out
     - 1
     - core
     - inner
     - 1.0 ns
     - the tile's history has been refreshed for H cycles, flop; steering reads a copy at the top
   * - ``wr_valid``
     - in
     - 2
     - core
     - inner
     - 0.35 ns
     - write port p carries a micro-op in this cycle (cycle 3)
   * - ``wr_wakeup``
     - in
     - 54
     - core
     - inner
     - 0.6 ns
     - port p wakeup field (micro-op bits 71:45) in bits 27p+26:27p
   * - ``wr_ready``
     - in
     - 4
     - core
     - inner
     - 0.6 ns
     - port p source s ready in bit 2p+s, 1 for an unused source
   * - ``credit_return``
     - out
     - 2
     - core
     - inner
     - 0.7 ns
     - bit p high for one cycle per entry granted in half p (cycle 6), flops
   * - ``wr_payload``
     - in
     - 90
     - core
     - outer
     - 0.6 ns
     - port p payload (micro-op bits 44:0) in bits 45p+44:45p
   * - ``result_valid``
     - in
     - 2
     - core
     - outer
     - 0.725 ns
     - result bus b valid in bit b
   * - ``result_tag``
     - in
     - 16
     - core
     - outer
     - 0.725 ns
     - result bus b in bits 8b+7:8b
   * - ``drain_valid``
     - out
     - 2
     - core
     - outer
     - 0.66 ns
     - drain port p valid (cycle 7), flops
   * - ``drain_uop``
     - out
     - 144
     - core
     - outer
     - 0.66 ns
     - drain port p micro-op as written, bits 72p+71:72p, flops

The top's crossbar drives ``wr_valid``, ``wr_wakeup``, ``wr_ready`` and ``wr_payload`` in cycle 3
from its S2 lane registers through a 4-to-1 selection, and the tile registers them at the end of
the cycle. ``wr_valid`` comes from a short decode, hence its early budget, and does not take the
value 10 (port 1 alone). The tile budgets leave 100 ps of the top's port budgets for the port
buffers and the strip crossing.

Rename port
-----------

A group is transferred at the end of a cycle in which ``rename_ready`` and any bit of
``rename_valid`` are high, and is accepted whole. The valid lanes must be contiguous from lane 0.
A group with a gap is a protocol error with an undefined outcome. While ``rename_ready`` is low
nothing is taken, and rename may change its lanes. Lanes without their valid bit are ignored.
``rename_ready`` is a flop (its rule is in the specification's input stage) and is low while the
core domain is in reset and until the first mask transfer after it has arrived.

Scoreboard contract
-------------------

The core keeps the scoreboard so that the block can steer and wake every micro-op.

- ``rename_scoreboard`` is valid in each cycle, with or without a transfer.
- A used destination tag of a group accepted in cycle t reads 0 from cycle t + 1 until its result
  is signalled as below.
- The lag L is 3. A tag reads 1 no later than 3 cycles after it first appears on a tag bus of its
  named cluster's tile. At the ports this is no later than cycle d + 1 for a tag drained at its
  named cluster's drain port in cycle d, and no later than cycle r + 4 for a tag presented on its
  named cluster's result port in cycle r.
- A tag is not reused as the used destination of a group accepted less than H = 4 cycles after it
  last appeared on a tag bus of its named cluster's tile. At the ports the group must be accepted
  no earlier than cycle d + 2 after a drain in cycle d at the named cluster, and no earlier than
  cycle r + 5 after a result presented in cycle r.
- A tag named by a used source of an accepted micro-op is not reused as a used destination until
  that micro-op has drained.

Forwarding contract
-------------------

Drained micro-ops wake their dependents in the same tile on the local tag buses. A tag reaches
another tile only through the result ports.

- When a producer drains at tile A in cycle d and its used destination names cluster B other than
  A, the core presents the tag on ``c<B>_result_tag`` (either bus, its valid bit high) in some
  cycle r at or after d. A waiting entry in tile B sets its ready bit at the end of cycle r + 1 and
  drains in cycle r + 4 at the earliest.
- A producer drained at its named cluster needs no forwarding. Presenting its tag on that
  cluster's result port as well is harmless.
- A tag presented on the result port of a cluster that it does not name matches no entry and is
  harmless.

The block can rely on these rules because every unready source of a written entry names the
entry's cluster, and because every entry and held lane waits only for older producers. Under the
two contracts the block therefore cannot deadlock.

Cluster ports
-------------

Drain port p of cluster k carries the micro-ops granted in half p of tile k. ``c<k>_drain_valid[p]``
is high for one cycle per micro-op, and ``c<k>_drain_uop`` holds the last drained micro-op of the
port while its valid bit is low. A drain port has no back-pressure, so the cluster takes one
micro-op per port and cycle. Both ports can be valid in the same cycle. The result ports are
sampled at every rising edge of ``clk`` and have no ready signal.

Control registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 13 17 8 15 9 38

   * - Offset
     - Name
     - Access
     - Reset
     - Domain
     - Contents
   * - 0x000
     - ``CLUSTER_ENABLE``
     - RW
     - 0x0000_00FF
     - fabric
     - [7:0] enable mask, bit k for cluster k. [31:8] read 0.
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0002, bit 0 as the core
     - fabric
     - [0] core domain in reset, as seen by the fabric. [1] mask transfer pending. [31:2] read 0.
   * - 0x040 + 4k
     - ``OCCUPANCY_k``
     - RO
     - 0
     - core
     - [4:0] ``ENTRIES`` minus the credits of tile k. [31:5] read 0.
   * - 0x080 + 4k
     - ``HOLD_k``
     - RO
     - 0
     - core
     - [31:0] hold counter k

k runs from 0 to 7. Occupancy counts the micro-ops steered to the tile whose credit has not yet
been counted back, so it includes micro-ops still in the crossbar and micro-ops that drain in the
next cycle. Core-domain registers are reset by ``rst_n`` and fabric registers by ``hresetn``.
Other addresses read 0 and ignore writes.

AHB-Lite behaviour
------------------

A transfer is taken at the end of a cycle in which ``hsel``, ``htrans[1]`` and ``hready`` are high,
that is a NONSEQ or SEQ transfer. IDLE and BUSY transfers get a zero-wait OKAY response.
``haddr[11:2]`` selects the register. ``haddr[1:0]``, ``hsize``, ``hburst``, ``hprot`` and
``hmastlock`` are ignored, and all accesses are treated as 32-bit word accesses. A write to
``CLUSTER_ENABLE`` takes ``hwdata[7:0]`` in its data phase.

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Access
     - Data phase
     - Response
   * - ``CLUSTER_ENABLE``, ``STATUS``, an unmapped address, a write to a core-domain register
       while the core is out of reset
     - 1 cycle
     - OKAY
   * - read of a core-domain register while the core is out of reset
     - 2 to 10 cycles
     - OKAY, data in the last cycle
   * - read or write of a core-domain register while the fabric sees the core in reset
     - 2 cycles
     - ERROR

An ERROR response holds ``hreadyout`` low and ``hresp`` high in its first cycle, and both high in
its second. An access gets ERROR when ``STATUS[0]`` is 1 in its address phase, or becomes 1 while
it waits. ``hrdata`` is 0 except in the last cycle of a read data phase with an OKAY response.
Outside its own data phases the slave drives ``hreadyout`` high and ``hresp`` OKAY.

A core-domain read crosses to the core through a four-phase handshake on the ungated core clock,
so it completes while the block is idle and gated. The value returned is the register as it stood
in one core cycle between the address phase and the last data cycle. The 32 bits are taken in that
one cycle. The bound of 10 fabric cycles includes the return of an earlier handshake. A read during
which the core domain enters reset ends, with data or ERROR, within 12 fabric cycles of its address
phase.

The slave records which core register is read in the address phase and holds that choice until
the data returns. This relies on the AHB-Lite rule that a slave which stalls holds ``hready`` low
(the interconnect returns its ``hreadyout`` as ``hready``), so no address phase of a new transfer
reaches the slave while it stalls.

Mask transfer
-------------

The mask register is carried to the core copy by a four-phase handshake, all 8 bits at once. A
transfer starts when ``CLUSTER_ENABLE`` is written, when the fabric domain leaves reset, and when
the fabric sees the core domain leave reset. A transfer carries the register value at its start.
A write during a transfer is carried by the next transfer, so the core ends with the latest value
and may skip intermediate ones. The core side runs on the ungated clock.

``STATUS[1]`` is 1 from the data phase of a write until the core copy holds the register value and
no transfer is waiting. A read directly after the write already returns 1. While ``STATUS[0]`` is 1,
``STATUS[1]`` is free. After a core reset ``STATUS[1]`` is 1 from the first cycle in which
``STATUS[0]`` reads 0 until the resent mask has arrived. ``STATUS[1]`` returns to 0 within 20 fabric
cycles after the data phase of the last write, the fall of ``STATUS[0]`` or the sampling of
``hresetn`` high, whichever comes last. Software that needs the new mask in force polls
``STATUS[1]`` until it reads 0.

Resets
------

``rst_n`` may fall at any time and is synchronized by two stages. It must stay low for at least 8
core cycles with ``clk`` and ``hclk`` running, so the fabric sees the reset. ``hresetn`` is
synchronous to ``hclk`` and is sampled like any control input. Either reset may be applied alone,
and when both are applied their release order is free.

After ``rst_n`` falls, micro-ops in flight may still drain and a group may still be transferred for
a few cycles. From the fifth rising edge of ``clk`` after ``rst_n`` falls, ``rename_ready`` and all
``drain_valid`` bits are low. The micro-ops that have not drained by then are lost, including a
group transferred in those cycles. ``STATUS[0]`` rises within 6 fabric cycles after ``rst_n`` falls
and falls within 6 fabric cycles after it rises. After ``rst_n`` rises, the result ports are
sampled from the fifth rising edge of ``clk`` on. ``rename_ready`` rises once the mask has arrived,
within 24 core cycles after ``rst_n`` rises provided ``hresetn`` is high.

From the first rising edge of ``hclk`` at which ``hresetn`` is sampled low, ``hreadyout`` is high,
``hresp`` is OKAY and ``hrdata`` is 0, and no transfer is taken. An address phase in the cycle at
whose end ``hresetn`` is first sampled high is taken and served.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Port
     - During core reset
     - First cycle after core reset
     - During fabric reset
     - First cycle after fabric reset
   * - ``rename_ready``
     - low
     - low until the mask arrives
     - unchanged
     - unchanged
   * - ``rename_valid``, ``rename_uop``
     - ignored
     - ignored while ``rename_ready`` is low
     - as normal
     - as normal
   * - ``rename_scoreboard``
     - ignored
     - looked up
     - as normal
     - as normal
   * - ``c<k>_result_*``
     - ignored
     - captured
     - as normal
     - as normal
   * - ``c<k>_drain_valid``
     - low
     - low
     - as normal
     - as normal
   * - ``c<k>_drain_uop``
     - undefined
     - undefined until the port's first drain
     - as normal
     - as normal
   * - AHB-Lite, fabric registers
     - served
     - served
     - ``hreadyout`` high, OKAY, nothing taken
     - served
   * - AHB-Lite, core registers
     - ERROR
     - ERROR until ``STATUS[0]`` reads 0, then served
     - ``hreadyout`` high, OKAY, nothing taken
     - served
   * - ``scan_out``
     - low
     - low
     - low
     - low

A reset of the fabric domain alone leaves the core running with its old mask copy until the
transfer of 0xFF arrives. A reset of the core domain alone leaves the fabric registers as they
were, and the mask is sent again. The fabric side of a handshake that was pending when its domain
entered reset is abandoned, and the next access may take up to the full wait bound.

At the tile, ``warm``, ``credit_return`` and ``drain_valid`` are low from the first rising edge of
``clk`` that samples ``rst_n`` low (the second after power-up, while the gate enables are unknown)
until the end of the first cycle after the edge that samples it high. ``wr_valid`` is low in that
cycle because S2 is empty. Result ports are captured from the first cycle after the tile's reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - three or four lanes for one tile in one cycle
     - At most two go, the first on write port 0 and the second on port 1. A further lane with an
       unready source in that cluster stops, and the younger lanes wait. A further ready lane takes
       the next tile in rank order.
   * - two lanes for a tile with one credit
     - The first goes on port 0. The second stops if its source fixes the target, and otherwise
       takes the next tile in rank order.
   * - a lane held while its sources become ready
     - Steering uses the ready bits held at the start of the cycle, so a source seen ready in cycle
       t counts from cycle t + 1. The look-up of the cycle in which the lane leaves is carried to
       the tile. A split-source lane waits until one source is seen ready, and a lane whose sources
       are all ready is steered as a ready lane.
   * - a tag broadcast in the cycle an entry is written, or in the H cycles before
     - The entry is written with the ready bit set and can be granted in the next cycle.
   * - a producer granted while its dependent is valid in the same tile
     - The dependent's ready bit is set at the end of the cycle and it can be granted in the next.
   * - both write ports of one tile in one cycle
     - One entry per half when both halves have a free entry, port 0 in the half with more free
       entries (half 0 on a tie). Otherwise both in one half. Port 1 is younger than port 0.
   * - a write and a grant in one half in one cycle
     - The entry being written is not eligible before the next cycle. The freed entry can be
       chosen for a write from the next cycle.
   * - both halves of one tile grant in one cycle
     - Both drain ports are valid in the same cycle (cycle 7) and both credit bits are high in
       cycle 6. There is no age order between the halves, so the order of micro-ops drained from
       different halves is free.
   * - credit return and steering to one tile in one cycle
     - Steering uses the credits at the start of the cycle. The counter adds the returned credits
       and subtracts the steered lanes at the end of the cycle.
   * - one tag on several buses in one cycle
     - One wakeup. Duplicates are harmless.
   * - a mask write while a transfer is pending
     - The register takes the new value at once. The pending transfer completes with its value,
       and the next one carries the latest value.
   * - a mask write while the core domain is in reset
     - The register takes the value, and the transfer after the core leaves reset carries it.
   * - a read directly after a write to ``CLUSTER_ENABLE``
     - The read returns the written value, and a read of ``STATUS`` returns bit 1 high.
   * - a counter read in the cycle the counter moves
     - The order is free. The read returns the value before or after the move, not a mix of the two.
   * - the core reset begins while a counter read waits
     - The read ends with data if the core answered first, and with ERROR otherwise.
   * - an all-zero mask
     - No lane goes, the skid buffer fills and ``rename_ready`` falls. The tiles drain what they
       hold, and the hold counters do not move. Steering resumes once a mask with a set bit has
       arrived.
   * - a mask bit cleared while writes to that tile are in flight
     - The writes complete, the micro-ops drain and their credits return.
   * - a mask bit set
     - The tile is offered from its first cycle with ``warm`` high, H cycles after its ``enable``
       rose.
   * - a fabric reset during a mask transfer
     - The core copy keeps its old value or takes the pending one, and then takes 0xFF.
   * - both resets at once
     - The release order is free. ``rename_ready`` rises once both domains are out of reset and
       the mask has arrived.
