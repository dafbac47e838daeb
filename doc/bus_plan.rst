Caverna-SGE bus plan
====================

Three buses join the top and the four compute tiles. The dispatch bus (268
bits) runs west to east, and the drain bus (257 bits) and the return bus (8
bits) run east to west. Each tile registers every bus once, in a station, and
drives it on from that station to the next tile, so a segment runs from one
station to the next and must close within one cycle. No station can be
added, because the dispatch and drain latencies of five cycles count every
station (*Caverna-SGE interface*, section *Bus timing*).

Two more segments feed the buses in the top. The value macros are read into
the top's dispatch register, and the merge partition hands its pairs to the
top through its pair port.

Stations
--------

Locations are the centre of the station's flops in the engine's coordinates
(origin at the south-west corner), found by query in the DEF of each level.
For the value macros they are the macros' south-west corners.
Every tile has its stations at the same place, one tile pitch apart.

.. list-table::
   :header-rows: 1

   * - Station
     - Owner
     - Flops
     - x (um)
     - y (um)
   * - value macros (six ``fakeram_256x128``)
     - top
     - macros
     - 24.6 to 160.8
     - 66.1
   * - dispatch register
     - top
     - 268
     - 109.3
     - 68.3
   * - dispatch station, tile k
     - ``u_tile_k``
     - 268
     - 287.3 + 120.96 k
     - 55.6
   * - drain station, tile k
     - ``u_tile_k``
     - 257
     - 244.1 + 120.96 k
     - 98.4
   * - return station, tile k
     - ``u_tile_k``
     - 8
     - 251.0 + 120.96 k
     - 116.8
   * - drain register (with the drain's own counters)
     - top
     - 263
     - 92.2
     - 36.3
   * - return register
     - top
     - 8
     - 131.2
     - 85.5
   * - pair port registers
     - ``u_merge``
     - 31
     - 181.6
     - 39.6

Segment lengths
---------------

A tile is 117.504 um wide and the channel between tiles is 3.456 um, so the
tile pitch is 120.96 um. Stations sit at the same place in every tile, so
each segment between two tiles is exactly one pitch long, measured from
station to station. Inside a tile a segment runs from the station to the
pins on the far edge, and from the near edge to the next station.

The segments that end in the top are longer than a pitch. The placer put the
top's dispatch register about 100 um west of tile 0's west edge, beside the
value macros that feed it, and the drain register about 115 um west of that
edge, beside the egress FIFO that it feeds. This is further west than the
plan's floorplan draws them. At 800 ps the drain segment from tile 0 is the
tightest of all (+128.1 ps), and the dispatch segment to tile 0 keeps
+151.9 ps, so the registers stay where the placer put them.

Segments
--------

The slack of a segment is the worst slack of every path through the tile
pins that it crosses. For the value-read segment it is every path from the
value macros to the dispatch register, and for the pair segment every path
through the merge partition's pair port. Setup is taken at SS and hold at SS
and FF, in both modes, and the table gives the worst of each with the session
that gave it. Shift mode times the same paths at 10 ns, so it gives the same
hold slack and far more setup slack.

.. list-table::
   :header-rows: 1

   * - Bus
     - From
     - To
     - Length (um)
     - Layers in the tiles
     - Layers in the top
     - Setup slack (ps)
     - Hold slack (ps)
   * - dispatch
     - value macros
     - top dispatch register
     - 19.4
     -
     - M2 to M7 (not measured)
     - 387.0 (func SS)
     - 169.0 (func FF)
   * - dispatch
     - top dispatch register
     - tile 0
     - 190.7
     - M6 74%, M5 15%, M4 9%
     - M6 39%, M5 22%, M7 15%, M3 14%, M4 9%
     - 151.9 (func SS)
     - 77.1 (func FF)
   * - dispatch
     - tile 0
     - tile 1
     - 121.0
     - M6 74%, M5 15%, M4 9%
     - M6 100% (channel)
     - 335.4 (func SS)
     - 83.0 (func FF)
   * - dispatch
     - tile 1
     - tile 2
     - 121.0
     - M6 74%, M5 15%, M4 9%
     - M6 100% (channel)
     - 326.5 (func SS)
     - 80.0 (func FF)
   * - dispatch
     - tile 2
     - tile 3
     - 121.0
     - M6 74%, M5 15%, M4 9%
     - M6 100% (channel)
     - 340.5 (func SS)
     - 76.5 (func FF)
   * - drain
     - tile 3
     - tile 2
     - 121.0
     - M6 87%, M4 7%
     - M6 100% (channel)
     - 336.8 (func SS)
     - 78.6 (func FF)
   * - drain
     - tile 2
     - tile 1
     - 121.0
     - M6 87%, M4 7%
     - M6 100% (channel)
     - 340.5 (func SS)
     - 67.6 (func FF)
   * - drain
     - tile 1
     - tile 0
     - 121.0
     - M6 87%, M4 7%
     - M6 100% (channel)
     - 341.4 (func SS)
     - 71.7 (func FF)
   * - drain
     - tile 0
     - top drain register
     - 213.9
     - M6 87%, M4 7%
     - M6 45%, M7 24%, M5 18%, M3 6%
     - 128.1 (func SS)
     - 81.4 (func FF)
   * - return
     - tile 3
     - tile 2
     - 121.0
     - M6 97%
     - M6 100% (channel)
     - 387.2 (func SS)
     - 94.6 (func FF)
   * - return
     - tile 2
     - tile 1
     - 121.0
     - M6 97%
     - M6 100% (channel)
     - 390.9 (func SS)
     - 83.5 (func FF)
   * - return
     - tile 1
     - tile 0
     - 121.0
     - M6 97%
     - M6 100% (channel)
     - 391.6 (func SS)
     - 87.6 (func FF)
   * - return
     - tile 0
     - top return register
     - 151.1
     - M6 97%
     - M7 40%, M5 25%, M6 17%, M4 15%
     - 384.4 (func SS)
     - 84.3 (func FF)
   * - pair
     - ``u_merge``
     - top dispatch queues
     - 94.3
     -
     - M2 to M7 (not measured)
     - 309.2 (func SS)
     - 46.1 (func FF)

Layer shares are the routed length of the nets at the bus pins, by layer,
inside the tile and in the top. Every channel is crossed on straight M6
alone, between pins at the same height. Over a tile the top has only M7,
which runs north to south, so no top wire of these buses runs over a tile.
The M7 share of the top's segments lies in the west end.

The segments between tiles differ by up to 14 ps in setup slack, because
each tile's clock pin is reached at a slightly different time by the top's
tree (within 8 ps by design, see *Caverna-SGE design plan*, section *Clocks
and modes*), and each tile's registers then arrive between 5.9 and 11.8 ps
ahead of the top's.

Feedthrough ports
-----------------

Every tile has the same ports, since the tiles share one LEF. Each bus enters
and leaves a tile at the same height, so the channel wires are straight.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Bits
     - Layer
     - y in the tile (um)
   * - ``disp_in_*``
     - west
     - 268
     - M6
     - 29.78 to 69.52
   * - ``disp_out_*``
     - east
     - 268
     - M6
     - 29.78 to 69.52
   * - ``drain_in_*``
     - east
     - 257
     - M6
     - 69.65 to 107.98
   * - ``drain_out_*``
     - west
     - 257
     - M6
     - 69.65 to 107.98
   * - ``ret_in``
     - east
     - 8
     - M6
     - 108.11 to 109.78
   * - ``ret_out``
     - west
     - 8
     - M6
     - 108.11 to 109.78

A tile stands on the spine, so the engine's y is the tile's y plus 8.64 um.

How the figures were made
-------------------------

Every figure comes from ``make flat-timing bus-plan`` in the release build,
which is the ``make signoff`` run on a clean checkout of the release commit.
Flat timing reads the sign-off runs' own extraction of each level, at SS and
at FF, and propagates the clocks through the top's tree and the partitions'
trees.

- The flat run meets setup and hold in both modes at 800 ps: ``func`` setup
  44.7 ps at SS, hold 30.1 ps at SS and 15.1 ps at FF, and ``shift`` setup
  4,302.0 ps with the same hold figures. No endpoint fails.
- The partitions' flops are clocked from 11.8 ps to 5.9 ps before the top's
  own flops at SS, on average (mean arrivals of 417.5 to 423.4 ps against
  the top's 429.3 ps). Every segment that starts in one level and ends in
  another includes that offset.
- The macros have a typical view only, which the SDC derates by 10% both
  ways, so the value-read segment rests on that model.

Every segment's slack is positive at setup and at hold, so the bus plan is
complete. The table must be refreshed with the same two make targets
whenever a level is laid out again.
