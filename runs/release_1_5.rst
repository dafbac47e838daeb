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
   top of release 1.5 asks +2 ps. This is the flow of release 1.5.

The kit's hold-buffer cells were tried on the merge partition. The
sign-off run and eight seeded DRC draws of its layout checked all 48 of its
10 um windows, the 25 that hold its 356 hold-buffer cells among them,
and found no judged marker. An earlier trial layout had
passed three draws (44 windows).

Release build
-------------

The release build is ``make signoff THREADS=4`` on a clean checkout of
``0d9be9d``, with an empty home folder, beside the locked limits. It took
81 minutes and ended with 38 steps passed and 2 failed: the boundary check
against release 1.4's models and its failing case (below). The sign-off
command passed at every level, and again with ``--release`` beside the
lock at the tile (29 checks), the merge partition (29) and the top (30). Its layouts are equal,
DEF for DEF, to those of the development builds that the flat timing and
bus plan of ``doc/bus_plan.rst`` were taken from, and the partitions to those
of ``893a44f``, whose DRC draws count below.

::

   SIGNOFF PASS sge_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   BOUNDARY FAIL
   38 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup at SS, tile, merge, top
     - +43.6, +85.3, +33.7 ps
     - +49.9, +72.0, +45.2 ps
   * - Hold at FF, tile, merge, top
     - +25.3, +25.9, +22.6 ps
     - +15.23, +15.22, +15.06 ps
   * - Flat timing, setup at SS, hold at SS and FF, ``shift`` setup
     - +36.8, +54.7, +22.6, +4,060.5 ps
     - +44.7, +30.1, +15.1, +4,302.0 ps
   * - Worst bus segment, setup and hold
     - +36.8 ps (top to tile 0), +76.4 ps
     - +128.1 ps (tile 0 to the top's drain register), +46.1 ps (pair)
   * - Port registers from the register mean, on sign-off's extraction
     - 8.6 ps
     - 7.9 ps
   * - Hold buffers, tile, merge, top (engine)
     - 7,467, 1,755, 12,044 (43,667; 3,604.1 um2)
     - 2,359, 614, 2,368 (12,418; 877.8 um2)
   * - The top's repair buffers (``load_slew``)
     - 10,612 (7,620)
     - 3,083 (247)
   * - Engine standard-cell area
     - 21,111.2 um2
     - 17,653.6 um2
   * - Engine power at TT, workload at 0.8 ns; standard-cell leakage
     - 128.628 mW; 0.311 mW
     - 124.234 mW; 0.241 mW
   * - SLVT share, tile, merge, top, engine
     - 5.7, 2.7, 5.9, 5.6%
     - 5.9, 2.6, 4.4, 5.4%
   * - Static IR drop, VDD and VSS
     - tile 0.27, 0.41%; merge 0.27, 0.22%; top 0.84, 0.95%
     - tile 0.26, 0.39%; merge 0.28, 0.24%; top 0.96, 1.03%
   * - Model check against flat timing (48 arcs)
     - largest 2.35 ps
     - largest 3.49 ps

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

``make frees`` against release 1.4's release build. Utilization counts the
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
     - 1,529.7 um2
     - 80.7%, 80.6%
     - 82.3%, 80.9%
     - west end 186.086 um at its 62.9% (built 202.176 um)

The engine frees 3,457.6 um2, the tile counted four times. The outline does
not move.

Boundary against release 1.4
----------------------------

``make check-boundary`` failed. Of 2,396 tables of the hand-off's SS and FF
models, 952 moved past 1 ps in the direction that a chip closed against
release 1.4 cannot take: hold arcs up or minimum clock-to-output down. At
FF the stream inputs' hold arcs rose by up to 87 ps (``s_axis_tdata``) and
50 ps (``s_axis_tvalid``), ``m_axis_tdata``'s minimum clock-to-output fell
by up to 26.6 ps, the APB arcs moved by up to 15.7 ps (``apb_pwdata``
hold) and 15.1 ps (``apb_prdata`` clock-to-output), and the scan ports by
up to 110 ps, since their chains now begin and end at other flops. Setup
arcs are not judged.

Two causes are clear. Release 1.4's port paths had far more delay than
their 25 ps target, since its repair ran three times on estimates and padded
ends that met the margin narrowly, and release 1.5 repairs them once, to
the target. The stream input registers are also clocked about 15 ps later
than in release 1.4, to keep them within 10 ps of the register mean, and
their hold arcs rise with their clock. Keeping every port path at the
target does not keep the arcs, so H-4's fix as planned does not hold the
boundary: each port needs a pad to its own release 1.4 arc, for example a
minimum input or output delay per port in the top's hold repair taken from
``flow/handoff/release_1_4_arcs.tsv``, and the scan ports need a rule of
their own. This was not tried in this session, and release 1.5 is not
declared.

The check's failing case was judged against release 1.4's arcs too, so it
failed with the check. ``385140e`` judges the damaged copy against the
hand-off's own arcs: it is refused on the damaged arc alone, on release
1.4's and on release 1.5's hand-off.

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
     - sign-off run, seeds 1 to 4
     - 514
     - 461

Two of the fourth top draw's 224 window files fell in one window by the
count's estimate of their place, so the other window is not counted and 514
is a lower bound. ``flow/drc/windows.py`` had stopped on such a draw; it now
says so and goes on. A top draw took 34 to 54 minutes on two or three
cores.

What failed on the way
----------------------

- The first clean build (``3d056ba``) missed the +15 ps floor at the
  tile's and the merge partition's macro pins by 0.13 and 0.10 ps, and was
  stopped (attempt 6 above).
- The second (``893a44f``) failed the port register check, at up to
  17.1 ps; the build was stopped after its flat timing.
- Development layouts of the top with the input registers at 0 and +10 ps
  failed the same check at 23.6 and 23.9 ps.
- The release build failed the boundary check, and its failing case with
  it.

What went unchecked
-------------------

- 79 of the tile's, none of the merge partition's and 606 of the top's DRC
  windows are unchecked.
- The hold targets rest on release 1.4's flat timing for what a partition
  loses in the top; release 1.5's flat run reads +15.1 ps at FF, so the
  assumption held there.
- The 0.35 ps gap between the flow's and sign-off's hold at macro pins has
  no found cause; the macro class's target covers it.
- The input registers' clock latency was set from three layouts, not from a
  model of the tree builder.
