Release 1.5: hold and repair buffer recovery
============================================

Release 1.5 lays release 1.4 out again with a fraction of its hold and
repair buffers. The RTL, the constraints, the outline, the pins and the
abstract are release 1.4's, and every level is placed, routed and signed
off again at 800 ps. This record gives the baseline, the causes and fixes
with their figures, the attempts that led to the flow, the release build
and what failed or went unchecked.

Baseline
--------

The baseline is release 1.4's release build, ``make signoff THREADS=4`` on
a clean checkout of ``7348f79``, whose final databases the cell split
counts (run record *Hold and repair buffers of release 1.4*). Its engine
holds 43,667 hold buffers (3,604.1 um2, 17% of the standard-cell area) and
the top 10,612 repair buffers, 7,620 of them ``load_slew``. The record
splits them by cause:

- 23,639 shift buffers: 17,661 on links within one clock leaf, 5,592
  between leaves and 386 across a clock gate's output. Timed on sign-off's
  extraction with its buffers taken out, 11,472 of the 25,803 buffered
  links started under the +15 ps floor.
- 10,121 on functional paths, 8,265 at macro pins and 1,589 on the top's
  stream port paths.
- At the top, 7,236 of the repair buffers came from the global route
  stage's electrical repair, which found 8 slew violations but buffered
  1,835 nets for what routing might add and 4,194 nets into or over the
  partitions against switching neighbours.

The flow's hold estimate against sign-off's at FF, on release 1.4's final
netlists (``flow/timing/hold_estimate.tcl``, ``hold_error.py``), by the
largest error among the ends within 40 ps of the floor:

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - Global route
     - Router's extraction
   * - scan links
     - 7.8 (tile), 39.2 (top)
     - 12.7 (tile), 15.0 (top)
     - 2.6 (tile), 9.1 (top, one reset flop)
   * - macro pins
     - 19.1 (merge)
     - 13.7 (tile)
     - 6.3 (top)
   * - functional
     - 17.9 (tile)
     - 20.0 (tile)
     - 9.4 (top, the same reset flop)
   * - port paths
     - 14.2 (merge)
     - 10.6 (tile)
     - 2.4 (tile)

The router's own extraction read about 14% more wire capacitance than
sign-off's (median over the tile's nets), so its hold slack stood up to
6 ps above sign-off's at the macros. OpenROAD's extractor with the kit's
rules and via resistances gave sign-off's SPEF line for line on the same
tile. Flat timing against each partition timed alone, on sign-off's
extraction, differed by 0.01 ps at the 99th percentile inside the
partitions, and by up to 2.2 ps at their ports.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4 (count, um2)
     - Cause
     - Fix
   * - shift links within a leaf
     - 17,661, 1,501.6
     - 25 ps margin where the link's own slack sits near the floor, and
       ``BUFx2`` as the least step of delay
     - one repair on sign-off's extraction to +15.2 ps, with the kit's
       hold-buffer cells
   * - shift links between leaves or across a gate
     - 5,978, 498.9
     - chains stitched in bands before the tree
     - chains stitched again by leaf after the tree
   * - functional paths and macro pins
     - 18,386, 1,472.9
     - 25 ps margin at three stages on estimates that err up to 20 ps
     - one repair on the routed wires, the last change to the netlist
   * - the top's port paths
     - 1,589, 126.2
     - the boundary to the chip
     - 25 ps kept (H-4)
   * - the top's ``load_slew`` buffers
     - 7,620, 687.1
     - the router's cures against switching neighbours and its guard on
       limits
     - cures off, repairs held to the library's and constraints' limits

How we got there
----------------

Each attempt below was a layout of the merge partition and the tile, and
the last two of the top too, judged on the routed and extracted layout.

#. Hold targets by class at global route (scan 19, functional 17, macro
   20 ps) and on the routed wires (18, 21, 21 ps), chains stitched again by
   leaf, the hold-buffer cells freed for every repair. The merge partition
   came to 1,519 hold buffers (release 1.4: 1,755): 899 of its 1,253 scan
   links still stood under 19 ps at global route.
#. Hold repaired only on the routed wires, extracted by OpenROAD, each
   class to the floor plus 1.5 ps. The merge partition came to 1,365 and
   the tile to 6,888. The router padded ends that met the target narrowly
   and aimed those that missed past it: 635 of the tile's port ends took
   1,476 buffers. Freed for every repair, the hold-buffer cells had also
   become port and rebuffering cells (482 of each in the tile).
#. The hold-buffer cells freed for hold repair alone, no padding and no
   aim past the target, each class to the floor plus 0.2 ps and its loss in
   the top. The merge partition came to 578 and the tile to 1,824, but 169
   of the tile's hold buffers drove macro data pins at up to 403 ps of slew
   against the 320 ps limit: the cells' output is weak and the pins lie at
   the end of long pin wires.
#. Macro pins take plain buffers. Tile 2,343, merge 612, top 3,372, but
   the top ended 1.1 ps short of setup once routed: hold repair had resized
   the ``m_axis_tready`` port buffer to a hold cell on a path with 49 ps of
   setup slack.
#. Hold repair keeps 25 ps of setup slack on the wires it estimates. The
   partitions came out the same, and the top at 3,374 hold buffers with
   +41.9 ps of setup on the router's figures.
#. A clean build of that flow (``3d056ba``) gave SIGNOFF PASS at the tile
   and the merge partition, but sign-off read their worst hold at FF at
   +14.87 and +14.90 ps, on macro data pins that the flow had read at
   +15.2 ps. Macro pins now take +15.6 ps and a floor of their own
   (+15.4 ps) for the further round; the partitions then read +15.23 and
   +15.22 ps. The build was stopped.
#. The next clean build (``893a44f``) passed sign-off at every level, but
   the new port register check failed: the stream input registers stood
   12.6 to 17.1 ps early of the register mean. The top's tree answers the
   latency asked of them out of proportion: at +10 ps they came out up to
   23.9 ps late, at 0 ps up to 23.6 ps late, and at +2 ps within 5.0 ps
   early to 1.4 ps late, with the output registers within 7.9 ps early. The
   top of release 1.5 asks +2 ps.
#. The release build of that flow (``0d9be9d``) passed sign-off at every
   level but missed the boundary against release 1.4's models. The top now
   ends with a boundary stage (section *Boundary against release 1.4*),
   and the ECO stage's hold repair of the top's port paths takes plain
   buffers. This is the flow of release 1.5 (``a5a46bf``).

The kit's hold-buffer cells were tried on the merge partition. The
sign-off run and eight seeded DRC draws of its layout checked all 48 of its
10 um windows, the 25 that hold its 356 hold-buffer cells among them,
and found no judged marker. An earlier trial layout had
passed three draws (44 windows).

Release build
-------------

The release build is ``make signoff THREADS=4`` on a clean checkout of
``a5a46bf``, with an empty home folder, beside the locked limits. It took
137 minutes, on cores that release 1.4's rebuild, the DRC draws and the
release runs shared, and ended with all 40 steps passed. The sign-off
command passed at every level, and again with ``--release`` beside the
lock at the tile (29 checks), the merge partition (29) and the top
(30). The partitions' layouts are equal, DEF for DEF, to those of
``893a44f`` and ``0d9be9d``, whose DRC draws count below; the top's differs
from ``0d9be9d``'s by the boundary stage. The first release build, of
``0d9be9d``, had failed the boundary check (below). In the run table,
``release-1.5a`` is ``3d056ba``, ``release-1.5b`` ``893a44f``,
``release-1.5`` ``0d9be9d`` and ``release-1.5c`` this build.

::

   SIGNOFF PASS sge_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   599 arcs in the reference, 599 in the new models, 2396 tables compared, 2395 moved, 0 arcs over the limit
   BOUNDARY PASS
   530 port registers, mean 429.34 ps over 8172 clock pins, largest offset 7.91 ps at u_egress.out_data[167]$_DFF_P_, 0 over 10.0 ps
   40 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5 (``0d9be9d``, before the boundary stage)
     - Release 1.5 (``a5a46bf``)
   * - Setup at SS, tile, merge, top
     - +43.6, +85.3, +33.7 ps
     - +49.9, +72.0, +45.2 ps
     - +49.9, +72.0, +22.6 ps
   * - Hold at FF, tile, merge, top
     - +25.3, +25.9, +22.6 ps
     - +15.23, +15.22, +15.06 ps
     - +15.235, +15.222, +15.193 ps
   * - Flat timing, setup at SS, hold at SS and FF, ``shift`` setup
     - +36.8, +54.7, +22.6, +4,060.5 ps
     - +44.7, +30.1, +15.1, +4,302.0 ps
     - +27.3, +30.0, +15.2, +3,806.5 ps
   * - Worst bus segment, setup and hold
     - +36.8 ps (top to tile 0), +76.4 ps
     - +128.1 ps (tile 0 to the top's drain register), +46.1 ps (pair)
     - +128.1 ps, +46.1 ps, the same segments
   * - Port registers from the register mean, on sign-off's extraction
     - 8.6 ps
     - 7.9 ps
     - 7.91 ps
   * - Boundary: tables past release 1.4's arcs by more than 1 ps
     - (reference)
     - 952 of 2,396
     - 0 of 2,396 (worst 0.87 ps)
   * - Hold buffers, tile, merge, top (engine)
     - 7,467, 1,755, 12,044 (43,667; 3,604.1 um2)
     - 2,359, 614, 2,368 (12,418; 877.8 um2)
     - 2,359, 614, 4,290 (14,340; 1,035.3 um2)
   * - The top's repair buffers (``load_slew``)
     - 10,612 (7,620)
     - 3,083 (247)
     - 3,087 (251)
   * - The top's port buffers
     - 586
     - 586
     - 629
   * - Engine standard-cell area
     - 21,111.2 um2
     - 17,653.6 um2
     - 17,816.2 um2
   * - Engine power at TT, workload at 0.8 ns; standard-cell leakage
     - 128.628 mW; 0.311 mW
     - 124.234 mW; 0.241 mW
     - 124.367 mW; 0.245 mW
   * - SLVT share, tile, merge, top, engine
     - 5.7, 2.7, 5.9, 5.6%
     - 5.9, 2.6, 4.4, 5.4%
     - 5.9, 2.6, 4.2, 5.3%
   * - Static IR drop, VDD and VSS
     - tile 0.27, 0.41%; merge 0.27, 0.22%; top 0.84, 0.95%
     - tile 0.26, 0.39%; merge 0.28, 0.24%; top 0.96, 1.03%
     - the same
   * - Model check against flat timing (48 arcs)
     - largest 2.35 ps
     - largest 3.49 ps
     - largest 2.93 ps

The release 1.4 column is its rebuild from ``7348f79`` (``make flow-all``
and the three levels' sign-off runs), whose cell split, power and
utilization equal those of its release build. The cell split by level and
kind is ``make cell-split-compare``'s:

.. list-table::
   :header-rows: 1

   * - Level and kind
     - Release 1.4 (count, um2)
     - Release 1.5 (count, um2)
   * - tile: hold
     - 7,467, 610.9
     - 2,359, 168.0
   * - tile: repair (rebuffer, fanout)
     - 557, 52.3
     - 565, 45.1
   * - tile: standard cells
     - 22,799, 3,391.2
     - 17,700, 2,935.2
   * - merge: hold
     - 1,755, 147.1
     - 614, 43.8
   * - merge: repair (rebuffer, fanout)
     - 174, 12.1
     - 169, 11.8
   * - merge: standard cells
     - 5,689, 889.4
     - 4,543, 785.5
   * - top: hold
     - 12,044, 1,013.2
     - 4,290, 319.7
   * - top: repair ``load_slew``
     - 7,620, 687.1
     - 251, 21.5
   * - top: repair rebuffer, fanout, length, wire
     - 2,992, 254.9
     - 2,836, 222.5
   * - top: port buffers
     - 586, 43.3
     - 629, 48.1
   * - top: clock tree
     - 732, 129.5
     - 697, 127.5
   * - top: standard cells
     - 46,708, 6,657.1
     - 31,320, 5,289.9
   * - engine: hold
     - 43,667, 3,604.1
     - 14,340, 1,035.3
   * - engine: standard cells
     - 143,593, 21,111.2
     - 106,663, 17,816.2

The power comparison by level and group is ``runs/power_1_5.rst`` (``make
power-compare``). Every other project check passed: constraints equal to
release 1.4's, the chains of every level's tree and final layout against
their listings, the scan flush of all 16 chains, the four-state reset check
on every netlist, latencies on the RTL and the top netlist, the cycle
comparison (10 of 10 runs identical at 0.889 and 0.8 ns), targets,
floorplan, spare cells, abstract and the pair FIFO check, each with its
failing case.

What release 1.5 frees
~~~~~~~~~~~~~~~~~~~~~~

``make frees`` against release 1.4's rebuild. Utilization counts the
standard cells and the macros or blocks over the level's outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Freed
     - Placed (1.4, 1.5)
     - Routed (1.4, 1.5)
     - Width at release 1.4's routed utilization
   * - tile
     - 456.0 um2
     - 53.9%, 53.9%
     - 57.8%, 55.1%
     - 111.932 um (built 117.504 um)
   * - merge partition
     - 103.9 um2
     - 52.4%, 52.4%
     - 56.6%, 54.0%
     - 67.639 um (built 70.848 um)
   * - top
     - 1,367.1 um2
     - 80.7%, 80.6%
     - 82.3%, 81.0%
     - west end 187.762 um at its 62.9% (built 202.176 um)

The engine frees 3,295.0 um2, the tile counted four times; the boundary
stage took 162.6 um2 of the top's 1,529.7 um2 that ``0d9be9d`` had freed.
The outline does not move.

Boundary against release 1.4
----------------------------

The first release build (``0d9be9d``) failed ``make check-boundary``: of
2,396 tables of the hand-off's SS and FF models, 952 moved past 1 ps in the
direction that a chip closed against release 1.4 cannot take, hold arcs up
or minimum clock-to-output down. At FF the stream inputs' hold arcs rose by
up to 87 ps (``s_axis_tdata``), ``m_axis_tdata``'s minimum clock-to-output
fell by up to 26.6 ps, the APB arcs moved by up to 15.7 ps and the scan
ports by up to 110 ps, since their chains now begin and end at other flops.

Two causes were clear. Release 1.4's port paths had far more delay than
their 25 ps target, since its repair ran three times on estimates and
padded ends that met the margin narrowly, while release 1.5 repairs them
once, to the target. And the stream input registers are clocked about
15 ps later than in release 1.4, to stand within 10 ps of the register
mean, so their hold arcs rose with their clock. Keeping each port path at
the target does not keep the arcs, so the top now ends with a boundary
stage that pads each port and edge to its own release 1.4 arc (*Caverna-SGE
design plan*, section *Boundary stage*). Each trial below ran the stage on
the same routed top of ``0d9be9d``'s partitions and was judged on the
models that the finish stage and the views write, one corner a session,
and then by sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - pads through hold repair with the hold-buffer cells, one round at SS
       and one at FF, each timing its own corner alone
     - no table past 1 ps, but the FF round was blind to setup: the top's
       setup at SS fell to -57 ps (``s_axis_tdata[48]`` at -26 ps)
   * - 2
     - plain buffers as pads
     - the SS rounds left 4 tables short at the setup guard, and the FF
       round again broke setup (-21 ps)
   * - 3
     - a buffer at each input pin over 5 fF (40 pins, up to 24 fF)
     - the SS rounds converged; the FF round, still blind, left setup at
       -1.5 ps
   * - 4
     - the FF round timed with the fast cells for hold and the slow ones
       for setup
     - wrong: the capture clock stood late at SS, and 274 hold violations
       that sign-off does not see were reported
   * - 5
     - rounds on OpenROAD's extraction of the routed wires, as sign-off
       extracts them
     - 4 FF tables of ``s_axis_tdata[49]`` and ``[53]`` past 1 ps, up to
       6.7 ps
   * - 6
     - port buffers of the super-low threshold; the FF round times both
       corners, each port's delay taken from the clock pin of the register
       at its worst path
     - up to 6.1 ps past, on the same two inputs
   * - 7
     - setup guard of 22 ps (the ECO stage keeps 25)
     - up to 3.8 ps past
   * - 8
     - the top's port class in the ECO stage's hold repair takes plain
       buffers, since the hold-buffer cells fall far slower than they rise
       (``HB3xp67`` at SS: 42 ps rising, 60 ps falling)
     - with the hold-buffer cells, ``s_axis_tdata[53]`` had kept 31 ps of
       setup falling against 54 ps rising after the ECO stage; trials 9 and
       10 ran on plain buffers, and no separate figure was kept
   * - 9
     - a second repair with the super-low-threshold ``BUFx2`` alone for
       edges still short
     - no table past 1 ps (worst 0.86 ps, ``s_axis_tdata[49]`` falling at
       FF), but a scan output pad 362 um from its driver took 510 ps of slew
       against the 320 ps limit
   * - 10
     - an electrical repair of the pads' wires after each round
     - no table past 1 ps; sign-off's setup at SS +22.6 ps, hold at FF
       +15.19 ps, electrical checks clean; this is release 1.5's stage

In the release build the stage buffered 40 input pins, then:

.. list-table::
   :header-rows: 1

   * - Round
     - Padded
     - Changes
   * - SS 1
     - 918 edges of 483 ports, by up to 306.4 ps (``scan_out[7]``; the
       stream data by up to 113.8 ps at ``s_axis_tdata``, 77.4 ps at
       ``m_axis_tdata``)
     - 949 hold buffers, 44 cells resized; the electrical repair buffered
       4 nets for slew
   * - SS 2
     - 3 edges of 3 ports, by up to 1.05 ps
     - 1 hold buffer, 2 cells resized
   * - FF 1
     - 85 edges of 46 ports, by up to 13.6 ps
     - 41 hold buffers, 8 cells resized; ``s_axis_tdata[49]`` falling left
       1.38 ps short on the repair's estimate
   * - FF 2, FF 3
     - that edge, by 1.37 ps
     - none: the repair reported the end unrepaired and
       changed nothing

::

   boundary: 40 input ports buffered at the pin with BUFx4_ASAP7_75t_SL
   boundary: 918 edges of 483 ports to pad at SS, by up to 306.44 ps
   boundary: 85 edges of 46 ports to pad at FF, by up to 13.61 ps
   boundary: 0 tables past release 1.4's arcs by more than 1 ps after the stage
   boundary: after the stage, on the router's extraction: worst slack max 25.39, worst slack min 15.14, tns max 0.00

``make check-boundary`` then passed on the hand-off: 2,396 tables compared,
2,395 moved, none past the bound. Four tables moved the wrong way at all,
all at FF on the stream data inputs, the worst by 0.87 ps
(``s_axis_tdata[49]`` hold, falling); every other hold arc fell and every
other minimum clock-to-output rose. The report of every table is
``runs/boundary_1_5.txt``, generated by ``make check-boundary``. The check's
failing case, a copy of the FF model with the hold arc of
``apb_pwdata[0]`` raised by 5 ps, is refused on that arc alone, judged
against the hand-off's own arcs.

The stage costs the top setup: its worst setup at SS fell from +45.2 ps
(``0d9be9d``) to +22.6 ps, on the stream input paths that the pads lengthen,
and flat setup from +44.7 to +27.3 ps. The setup arcs of the padded inputs
and the maximum clock-to-output of the padded outputs rose with them
(*Caverna-SGE integration notes*, section *Release 1.5*).

DRC coverage
------------

The sign-off runs check 36 windows of 10 um at a partition and 224 at the
top. Seeded draws (``signoff run ... --only drc --seed N``) of the same
layouts add others; ``flow/drc/windows.py`` counts them. No draw found a
judged marker.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Runs counted
     - Checked
     - Release 1.4
   * - tile
     - 180
     - sign-off run of ``893a44f`` (equal layout), seeds 1 to 11
     - 101
     - 99
   * - merge partition
     - 48
     - sign-off run of ``893a44f`` (equal layout), seeds 1 to 8
     - 48
     - 47
   * - top
     - 1,120
     - sign-off run of ``a5a46bf``'s release build, seeds 1 to 4, and the
       ``--release`` run
     - 512
     - 461

Two of the fourth top draw's 224 window files fell in one window by the
count's estimate of their place, so the other window is not counted and 512
is a lower bound; the ``--release`` run drew the sign-off run's windows
again. The top's draws of ``0d9be9d``'s layout had reached 514 windows, but
its layout differs from the release's by the boundary stage and is not
counted. A top draw took 87 to 93 minutes on two cores that other runs
shared.

What failed on the way
----------------------

- The first clean build (``3d056ba``) missed the +15 ps floor at the
  tile's and the merge partition's macro pins by 0.13 and 0.10 ps, and was
  stopped (attempt 6 above).
- The second (``893a44f``) failed the port register check, at up to
  17.1 ps; the build was stopped after its flat timing.
- Development layouts of the top with the input registers at 0 and +10 ps
  failed the same check at 23.6 and 23.9 ps.
- The release build of ``0d9be9d`` failed the boundary check, and its
  failing case with it (since judged against the hand-off's own arcs).
- The boundary stage's first trials broke setup at the top (-57, -21 and
  -1.5 ps), timed the FF round against the wrong corner (274 false hold
  violations), or left tables up to 6.7 ps past the bound (trials 1 to 7
  above); a pad at the end of a long wire broke the slew limit (trial 9).

What went unchecked
-------------------

- 79 of the tile's, none of the merge partition's and 608 of the top's DRC
  windows are unchecked.
- The boundary check bounds the hold arcs and the minimum clock-to-output
  of the SS and FF models. The TT model, the setup arcs, the maximum
  clock-to-output, the transitions and the pin capacitances are compared
  with release 1.4's (``runs/model_compare_1_5/``) but not bounded; the
  scan outputs' clock-to-output and transition at large loads rose most.
- The hold targets rest on release 1.4's flat timing for what a partition
  loses in the top; release 1.5's flat run reads +15.2 ps at FF, so the
  assumption held there.
- The 0.35 ps gap between the flow's and sign-off's hold at macro pins has
  no found cause; the macro class's target covers it.
- The input registers' clock latency was set from three layouts, not from a
  model of the tree builder.
