First routed build of every level
=================================

The three levels went from their placement through the clock tree,
global and detailed routing, the router's own check, extraction, GDS and the
timing views. Partitions route signals on M1 to M6 and the top on M1 to M7,
with clock nets on M5 and M6. The router's check must end with no marker,
and global routing must end without overflow, or the stage stops. The kit
has no antenna rules, so the antenna check can only come out empty.

Router markers in the partitions
--------------------------------

The first detailed routes of the partitions ended with a handful of markers,
each at a place that the floorplan made too tight:

.. code-block:: text

   Violations left: 3 Metal Spacing on M4, 1 Metal Spacing on M5, 1 Short on M4.
     3 at ( 33.15 94.66 ) - ( 33.25 94.73 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 59.95 0.20 ) - ( 60.00 0.25 ): pins or wires hemmed in by obstructions or supply wires
   violation type: Metal Spacing
     srcs: inst:u_a_pointers.u_ram inst:u_b_indexes.u_ram
     bbox = (35.4140, 15.2160) - (35.4240, 57.2160) on Layer M1

- The two macros of a tile column were abutted. The SRAM's pins run to its
  corners, so the router found no way into the corner pins. The two now
  stand 1.08 um apart.
- The two middle macros of the merge partition, placed back to back on the
  site grid, left 10 nm between their obstructions. They also stand 1.08 um
  apart now, and so do the top's value macros in each pair.
- A south pin of the tile (``rst_n``) sat one via enclosure too close to an
  M5 strap. Pins now keep a via's enclosure and the minimum spacing from the
  straps.

With those fixed, the tile still ended its first pass with 5 to 12 markers
in crowded spots by the bus pins on the west edge and in the datapath
column. A second detailed route from the routed state cleared them in
every trial, so the stage runs up to two more passes while any marker is
left.

Port buffers
------------

Sign-off's electrical check found 245 of the tile's inputs meeting logic
with no buffer, because placement buffered only outputs. Every switching port
now gets a buffer by its pin, at every level. The tile's slack moved from
+29 to +23 ps (sign-off, setup at SS), and the check passes.

The top
-------

The first global route of the top stopped with overflow, all of it within
30 um of the east edge:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 56908 tracks on 20525 gcell edges
   violation type: Horizontal congestion
     srcs: net:net3327 net:net3329 net:net3330 net:net3331
     comment: capacity:0 usage:4 congestion:4
     bbox = (684.0000, 80.3700) - (684.5700, 80.9400) on Layer -

Tile 3's open bus inputs (``drain_in_*`` and ``ret_in``, 266 pins) are tied at
the top, and their pins lay on the die's edge with the tile against it. The
top now ends 6.912 um east of the last tile, which leaves rows for those
ties beside their pins. Global routing then ended without overflow.

The detailed route then left 115 markers, nearly all shorts between the
top's wires and the partitions' outlines at their M5 pins (the merge
partition's north pins and every partition's south pins). The partitions'
abstracts block each used layer over the whole outline, and the blockage
reached 0.023 um beyond it, where the top's wires meet the pins. The flow now
cuts the blockages back to the outline when it writes an abstract, and the
top routes clean.

Results
-------

Timing is from the extracted layout, setup at SS and hold at FF, in the
functional mode. The top times the partitions by their timing views.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
     - Utilization
     - Wire (um)
   * - ``sge_tile``
     - +15.2
     - 0
     - +25.9
     - 0
     - 0
     - 9,575
     - 58%
     - 231,415
   * - ``sge_merge``
     - +102.4
     - 0
     - +26.5
     - 0
     - 0
     - 2,309
     - 57%
     - 31,193
   * - ``sge_top``
     - +90.0
     - 0
     - +25.4
     - 0
     - 0
     - 85,750
     - 82%
     - 452,185

Cell area counts macros and logic, with fill and taps left out, and the
top's counts each partition at its outline. These are the layouts that the
partitions' whole sign-off runs read. The top holds 46,214 instances
of its own besides fill and taps, the partitions and macros among them.
Paths that touch an SRAM rest on its typical-only view and are estimates.

Second build
------------

The second build keeps each scan output's port buffer through the scan
stitch, and lets each macro keep the clock feed of its best round. It
changed the partitions' timing a little and the top's more, because the
merge partition's clock pin now arrives 100 ps later than the tiles' (368
against 260 to 271 ps), which the tree builder took from the merge
partition's shorter insertion delay (116 ps against 162 ps at the tile). Four
of the top's six value macros still came 72 to 81 ps late.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router markers
     - Cell area (um2)
     - Wire (um)
   * - ``sge_tile``
     - +12.1
     - +25.8
     - 0
     - 9,621
     - 232,236
   * - ``sge_merge``
     - +84.3
     - +26.4
     - 0
     - 2,305
     - 30,715
   * - ``sge_top``
     - +52.3
     - +25.2
     - 1
     - 85,910
     - 458,117

The top's route ended with one marker that two further passes did not clear:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VDD net:net11928
     bbox = (187.4520, 113.6510) - (187.4700, 113.6610) on Layer M1

It lies in a logic channel of the west end, between a signal's M1 and the
rail. It is open.

Third build (trial)
-------------------

After the top's sign-off run, macro clock feeds were limited to tree nets
within 50 um and the scan stitch was made to buffer every scan port. A trial
of all three levels in a scratch folder gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router markers
     - Cell area (um2)
     - Wire (um)
   * - ``sge_tile``
     - +5.5
     - +24.9
     - 0
     - 9,603
     - 232,302
   * - ``sge_merge``
     - +83.0
     - +26.3
     - 0
     - 2,315
     - 29,493
   * - ``sge_top``
     - +75.5
     - +25.4
     - 0
     - 85,663
     - 442,417

The top's value macros came within 7 to 15 ps of the register mean. Timing
repair then removed the new buffers on the top's scan inputs, because the
functional mode does not time them, so the stitch now also marks its port
buffers as not to be touched. That last change was tried on the merge
partition alone, through routing. The tile's setup slack of +5.5 ps is the
smallest of the three builds, and no sign-off run has read this build yet.
