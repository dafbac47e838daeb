ECO stage of every level
========================

Until this round the ECO stage of each level was an empty file. The repair
on extracted wires ran at the end of the route stage, so the routed database
already held it and nothing recorded what it changed. The route stage now
ends when detailed routing is clean, and each level's own ECO script
(``flow/LEVEL/eco.tcl``) works on that routed database:

- it extracts the routed wires and reads them back as SPEF, and measures,
- it takes the fill out and opens an incremental global route,
- it runs the repairs that the level needs, each with its reason in the
  script: hold into the macros with the full 25 ps margin at every level,
  setup in the tile and at the top, and electrical limits at the top,
- it legalizes the changed cells, closes the incremental route, fills the
  rows again and routes the changed nets in detail,
- it extracts and measures again, and writes ``eco.rpt`` beside the database.

The finish stage then reads the ECO's database. Opening and closing are
shared procedures (``eco_open``, ``eco_close`` in ``flow/common/procs.tcl``),
so each level's file holds only its repairs.

Figures before and after
------------------------

From ``eco.rpt`` of each level, in the build that the sign-off runs of this
round judged (every stage at six threads). Slack is at SS for setup and the
worst of SS and FF for hold, on the router's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge_tile`` before
     - after
     - ``sge_merge`` before
     - after
     - ``sge_top`` before
     - after
   * - Worst setup slack (ps)
     - +25.3
     - +25.3
     - +88.1
     - +93.1
     - +78.4
     - +73.8
   * - Setup violating endpoints
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Worst hold slack (ps)
     - +15.9
     - +25.4
     - +21.5
     - +26.5
     - +21.4
     - +25.4
   * - Hold violating endpoints
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Slew, capacitance and fanout violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Cells added
     -
     - 1,005
     -
     - 192
     -
     - 1,813
   * - Cells resized
     -
     - 172
     -
     - 45
     -
     - 533
   * - Router markers after the ECO route
     -
     - 0
     -
     - 0
     -
     - 0

No level reached the ECO with a failing endpoint. Each was short of the
25 ps hold margin at the macros' inputs (304 endpoints in the tile, 24 in the
merge partition, 86 at the top), because extraction puts the macros' clock
pins some 15 ps later than the placement estimate did. The hold repair
inserted the buffers above. The top's electrical repair found 5 slew
violations and 22 long wires among its own checks on the extracted bus
segments (the timer's limit checks had counted none), and inserted 75
buffers in 56 nets and resized 42 cells, which cost 4.6 ps of setup slack.
Setup repair found nothing to do at any level.

The first ECO round ran the electrical and setup repairs at every level.
The electrical repair changed nothing in either partition, and setup repair
nothing anywhere, so the merge partition's script keeps only hold, and the
tile's setup and hold: the tile's read, add and write-back path has the least
setup slack of any level (+25.3 ps). A later miss of a step left out would
show in that level's sign-off run. The layouts with the shorter scripts were
compared with those of the first round and are identical (DEF, netlist and
SPEF).

.. code-block:: text

   sge_top, eco.log
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0037] Found 22 long wires.
   [INFO RSZ-0038] Inserted 75 buffers in 56 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 86 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1738 hold buffers.

The partitions' layouts came out identical in cell count and repair to the
round before, when the same repair ran inside the route stage (1,005 and 192
hold buffers). The top differs by 49 placed cells (45,585 against 45,536),
because its ECO now also runs the electrical repair.
