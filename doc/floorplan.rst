Moosomin-DQ top floorplan
=========================

The top ``moosomin_dq`` places the eight queue tiles in two rows of four. Tiles 0 to 3 form the
north row and stand R0, tiles 4 to 7 form the south row and stand MX, and tile k sits in front of
cluster k from west to east. Every tile therefore has its inner edge (wakeup fields, clock, reset
and control) on the spine between the rows, and its outer edge (payload fields, result and drain
ports) on the strip along the block's north or south edge. The top's own logic fills a channel on
the west edge, the spine and the two strips. The outline is derived from the tile's abstract and
follows it when the tile changes size.

Outline
-------

The tiles' x positions step on 0.432 um, the least common multiple of the 0.054 um site and the
0.048 um M5 pitch, so that a tile lies on the placement grid and its edge pins (M5) stay on the
top's tracks in both orientations. Their y positions step on the 0.27 um rows. Each channel is
rounded down to these grids, so none is wider than 10 um.

With a tile of width w and height h:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Rule
     - Value (w = 67.392 um, h = 58.590 um)
   * - west channel
     - 10 um, down to 0.432 um
     - 9.936 um
   * - column pitch
     - w + 5 um, to the nearest 0.432 um
     - 72.576 um (gap 5.184 um)
   * - strips
     - 10 um, down to 0.27 um
     - 9.990 um
   * - spine
     - 10 um, the north row's y down to 0.27 um
     - 9.990 um
   * - width
     - west channel + 3 column pitches + w
     - 295.056 um
   * - height
     - 2 strips + 2 h + spine
     - 147.150 um

The outline is 295.056 by 147.150 um, an aspect ratio of 2.01. The core rows stop one row short of
the north and south edges, where the rails would otherwise lie half outside the die. Rows end
2.5 um from a tile's side and 0.54 um from its top and bottom, so the gaps between tiles hold no
cells and carry only supply straps and routing.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Edge
     - Place
   * - ``clk``
     - west
     - at the spine's centre, where the clock trunk starts
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - the south strip's end, 0 to 10 um
   * - ``rename_*``
     - west
     - from 10 um to 20 um below the north edge
   * - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - west
     - the last 20 um below the north edge
   * - ``c0_*`` to ``c3_*``
     - north
     - over tile k's width
   * - ``c4_*`` to ``c7_*``
     - south
     - over tile k's width

Routing layers
--------------

The tile routes its signals on M2 to M5 and carries only its supply straps on M6 (0.288 um pairs
every 5.4 um). Its abstract therefore covers M1 to M5 whole and shows M6 as the supply pins alone,
so the top routes across every tile on M6 between the straps as well as on M7. M8 and M9 carry
the top's supply mesh.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Tile
     - Top
   * - M2 to M5
     - signals
     - signals, in the channels only
   * - M6
     - supply straps
     - signals, over the tiles and in the channels, and supply straps in the channels
   * - M7
     - none
     - signals and supply straps over the whole block
   * - M8, M9
     - none
     - supply mesh

Horizontal tracks and the lane split
------------------------------------

The spine and each strip are 9.99 um tall. Such a channel holds 208 M4 tracks (0.048 um pitch)
and 156 M6 tracks (0.064 um pitch), 364 in all, or 273 after the global router's 25% adjustment.
The M6 supply straps take about 24 of these. M2 serves the cells' own pins and is not counted.
A tile row adds about 800 M6 tracks between the tile's straps, and M7, which is vertical, carries
the wires that cross a tile row.

The four lanes of S2 are broadcast along the block, and each tile's 4-to-1 write-port selection
sits in front of the tile that it feeds. Carried whole in one channel, the lanes need about
4 x 79 + 35 = 351 wires, which do not fit 273 tracks. They are therefore split by field.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Channel
     - Wires along it
     - Count
   * - spine
     - per lane: wakeup field 27, ready bits 2, valid, target 3, port; per tile: credit return 2,
       warm, enable; tile reset, ``test_mode``, ``scan_en``
     - 4 x 34 + 8 x 4 + 3 = 171
   * - each strip
     - per lane: payload field 45, valid, target 3, port
     - 4 x 50 = 200

The broadcast wires use 63% of the spine's adjusted tracks and 73% of a strip's. The lane
registers, the write-port selection and their buffers stand in the same channels and need the
remainder. With the tile's M6 closed to the top, the first global routes overflowed by about
57,000 gcell edges, most of it next to the tiles' pin rows. With M6 open over the tiles, the
wires that do not fit a channel run over the neighbouring tile row instead (see the top run
record). The result and drain ports cross a strip from north to south and need no horizontal
tracks.

The west channel
----------------

About 650 west edge pins face the tile rows, and their wires reach the strips and the spine along
the west channel's vertical tracks, because the tile rows offer the top M6 alone. The channel
therefore holds cells only at the mouths of the strips and the spine. Beside the tile rows it is
covered by soft placement blockages, so that global placement leaves it to the wires while repair
buffers may still stand there. With cells placed along its whole length (top run 12) the
channel's vertical tracks ran out, the router pushed wires out over tile 0 on M6 and the global
route ended with 134 overflow. With the blockages the same RTL routed without overflow (top run 14).

Supply
------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Layer
     - Shapes
     - Pitch
   * - M1, M2
     - rails, 0.018 um, in the top's rows
     - 0.54 um
   * - M5
     - straps, 0.12 um, in the top's rows
     - 5.4 um
   * - M6
     - straps, 0.288 um, in the top's rows
     - 5.4 um
   * - M7
     - straps, 0.544 um, over the whole block, with vias onto the tiles' M6 supply pins
     - 10.8 um
   * - M8, M9
     - straps, 1.6 um, VDD and VSS pairs
     - 6.25 um

Bumps stand at 50 um pitch on a grid centred on the die, VDD where column plus row is even and VSS
elsewhere. The outline takes 6 columns from x = 22.528 um and 3 rows from y = 23.575 um, so 9 VDD and
9 VSS bumps. The M8 and M9 pair pitch is an eighth of the bump pitch. VDD straps stand a quarter
pair pitch below and left of each bump row and column and VSS straps a quarter pitch above and
right, so every 16 um pad covers three straps of each net. The IR analysis is fed at three points
along each of these straps under its bump's pad, 81 points a net. The feed points are written by
the power grid step from the straps as built.
