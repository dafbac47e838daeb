Release 1.4: the 1.25 GHz grade at 800 ps
==========================================

Release 1.4 closes release 1.3's engine at 800 ps at SS, 0.63 V, 100 C.
Every level is synthesized, laid out and signed off again, so it is a new
mask set, while the function, the register map, the cycles at the ports,
the outline, the pins and the abstract stay those of release 1.3. This
record gives the calibration, the baseline, each class's cause and fix, the
release build and what failed or went unchecked.

Fold-in
-------

``rtl/`` is release 1.2's RTL with release 1.3's decode patch applied, and
the model takes release 1.3's register map patch. ``tests/`` equals the
lock. Before any timing change, ``make compare-cycles`` at commit
``438c3ca`` ran every bench run and the latency bench on that tree and on
release 1.3's patched RTL: 10 of 10 runs gave the same outputs and cycle
counts at 0.889 ns and at 0.8 ns. The release build ran it again on the
final RTL with the same result, and its planted one-cycle move was caught. The release 1.3 ECO flow and ``eco/`` left ``make
signoff``.

Constraints
-----------

Commit ``93aac1d`` set the ``func`` period of each level from 889 to
800 ps. Nothing else in the constraints changed but two figures in a tile
comment. ``make check-constraints`` compares each level's constraint file
with release 1.3's copy command by command and allows only the entries of
``constraints/changes_1_4.toml``, which hold the three period lines with
their reason. A tile copy without the two macro derates fails it on exactly
those lines (``make check-constraints-fails``). Both run in CI.

Calibration
-----------

Ideas were judged at global route, which became a stage of its own
(``groute``). To learn the estimate's error, the folded tree with release
1.3's constraints at 889 ps (commit ``7b41536``) was laid out through
global route and compared with release 1.3's sign-off figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route at 889 ps
     - Release 1.3 at sign-off
     - Estimate low by
   * - ``sge_tile``
     - +15.5 ps
     - +54.7 ps
     - 39.2 ps
   * - ``sge_merge``
     - +71.3 ps
     - +83.1 ps
     - 11.8 ps
   * - ``sge_top``
     - +12.0 ps
     - +68.2 ps
     - 56.2 ps
   * - flat, ``func`` setup at SS
     - -1.3 ps
     - +49.1 ps
     - 50.4 ps
   * - flat, ``func`` hold at FF
     - +3.8 ps
     - +24.0 ps
     - 20.2 ps

Global route is pessimistic at every level, by 12 to 56 ps, so it is a
safe screen but not a forecast. The offset differs too much between levels
to be added to an estimate, and we used it only to read a level at global
route as "safe" when it met the floor there. The top's figure also depends
on the partitions' views: the same top netlist laid out against the
baseline's partition views read +30.5 ps at global route, against +12.0 ps
with its own.

Baseline at 800 ps
------------------

The folded tree with the constraints at 800 ps and no fix (commit
``93aac1d``), through global route, with flat timing on the global-route
netlists and wire estimates:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at global route
     - Worst class
   * - ``sge_tile``
     - +18.3 ps
     - accumulate pipeline beside the macro access (+18.3), PE multiply
       stage (+20.1)
   * - ``sge_merge``
     - +53.8 ps
     - bus segments (the pair port, +53.8)
   * - ``sge_top``
     - -11.2 ps
     - bus segment from the dispatch register to tile 0 (-11.2)
   * - flat
     - -9.6 ps, hold at FF +4.1 ps
     - the same bus segment (-9.6)

The full tables, with each class's worst slack, its count of endpoints under
0 and under +20 ps and each level's hold buffers, are
``runs/classes/release_1_3_889.rst`` (calibration),
``runs/classes/baseline_800.rst`` (baseline) and
``runs/classes/release_1_4_800.rst`` (release 1.4), all written by
``flow/timing/path_classes.py`` from the global-route path lists and the
flat run's endpoints.

Deficit by class
----------------

Against the floor of +20 ps at global route. The planned fix is the one
chosen from the baseline, and the fix made is the one that stands in the
release, where the two differ.

.. list-table::
   :header-rows: 1

   * - Class
     - Baseline
     - Planned fix
     - Fix made
     - Release 1.4 at global route
   * - bus segment, dispatch register to tile 0 (top, flat)
     - -11.2 ps (top), -9.6 ps (flat)
     - placement: the dispatch register held to the column in front of
       tile 0
     - placement: the lower 40 um of that column kept clear of cells
     - +56.2 ps (top); worst flat segment +25.2 ps (merge ``busy`` to the
       drain)
   * - ingress parser (top)
     - +7.4 ps
     - clock: port register latencies
     - as planned
     - +36.9 ps
   * - port paths (top), ``m_axis_tready`` and ``s_axis_tdata``
     - +7.5 ps
     - clock: port register latencies
     - as planned
     - +19.7 ps
   * - dispatcher queue read (top)
     - +7.7 ps
     - placement, with the dispatch register
     - the clear column
     - +50.0 ps
   * - clock gating checks (top)
     - +19.1 ps
     - none (follows the port clocks)
     - none
     - +63.4 ps
   * - PE multiply stage (tile)
     - +20.1 ps
     - RTL: carry-save product register
     - as planned
     - not among the worst 400 endpoints (over +117.7 ps)
   * - accumulate pipeline beside the macro access (tile)
     - +18.3 ps
     - none
     - synthesis derate
     - +38.7 ps
   * - PE accumulate stage (tile)
     - +37.1 ps
     - none
     - synthesis derate, once the carry-save rows had left it at +3.3 ps
     - +35.2 ps
   * - merge min-finder and walker, pair port
     - +53.8 ps
     - none
     - none
     - +78.1 ps

The hold buffers, split into shift and functional paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Baseline, shift / functional
     - Release 1.4, shift / functional
     - On paths under +50 ps of setup (release 1.4)
   * - ``sge_tile``
     - 3,171 / 3,435
     - 3,258 / 3,199
     - 4, on the PE sum register (``hold8162`` at +35.2 ps)
   * - ``sge_merge``
     - 1,089 / 493
     - 1,134 / 457
     - none
   * - ``sge_top``
     - 7,620 / 3,059
     - 7,612 / 2,511
     - 19, on ``u_ingress.in_data`` (``hold8171`` to ``hold8175`` at
       +19.7 ps), ``u_egress.out_valid`` and ``u_ingress.item_data``

The shift buffers end only on scan inputs and cost no functional setup. The
top's functional hold buffers on the stream input registers follow from
clocking those registers earlier (below), and the path keeps +19.7 ps at
global route and more at sign-off.

Causes and fixes
----------------

Processing element (commit ``af65629``). The multiply stage registered the
8x8 product, so its worst path was a full Baugh-Wooley array and its final
carry-propagate add. The stage now registers the product in carry-save
form, two rows reduced by four layers of 3:2 compressors (26 flops a PE in
place of 16), and the accumulate stage adds both rows to the base a cycle
later, as before. Every register keeps its edge, and ``make
compare-cycles`` gave 10 of 10 runs identical at both clocks. In
synthesis the tile's worst stage moved from the multiply (-86.2 ps) to the
accumulate (-42.5 ps), for 76 um2.

Synthesis derate (commit ``278ea15``). With the product in carry-save form
the tile read only +3.3 ps at global route, because synthesis had built the
accumulate adders as ripple chains that met its own estimate with nothing
to spare. A late cell derate of 1.10 in synthesis alone, over the
constraints' 1.05, has synthesis build carry networks for the delay that
layout adds. The tile went to +35.2 ps at global route for 12 um2. The
constraints do not change.

Column in front of tile 0 (commit ``e43b25f``). The dispatch segment has
45% of the cycle on the top's side. Placement had put 354 cells, 198 of
them the dispatcher's, in the column between the last B value macro and
tile 0's west pins. A region whose group holds no cell keeps the legalizer
from placing any cell in the lower 40 um of that column. On the same
netlists and views, the top signed off at +33.7 ps with it and +22.2 ps
without it, and its worst port register lay 7.8 ps from the mean with it
and 12.8 ps without.

Port register clocks (commits ``a33a9ec``, ``309bf3e`` and ``da1341f``). The
stream budgets count from the mean clock arrival at the top's registers.
The tree builder is asked for a latency of -5 ps at the input registers'
clock pins and 0 ps at the output registers', which it builds as skew,
then a port register still more than 10 ps early gets a delay buffer of its
own and a buffer that overshoots by 8 ps goes a size up. The figures come
from sign-off's own measure of the arrivals, since the tree builder's
estimate differs from it by several picoseconds.

No SLVT swap and no sizing step beyond the flow's own repair was needed.
In the final netlists SLVT stands at 5.7% of the tile's standard cells,
2.7% of the merge partition's, 5.9% of the top's and 5.6% of the engine's,
against the cap of 35% (release 1.3: 8.8%, 2.0%, 3.6% and 6.8%).

Release build
-------------

``make signoff THREADS=4`` ran on a clean checkout of commit
``7348f79``, in a folder beside the locked limits. It rebuilt every
level, gave SIGNOFF PASS at ``sge_tile`` (28 checks passed), ``sge_merge``
(28) and ``sge_top`` (29), and ran the project's checks: 32 steps passed and none failed, in 70 minutes. The
GDS of every level equals the working build's shape for shape (layout
digest, 581 entries, none differs), so the draws below read the release
layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop, VDD and VSS
     - Area at the end of layout
   * - ``sge_tile``
     - +43.6 ps (release 1.3: +54.7 at 889 ps)
     - +25.3 ps
     - 22.6 mW
     - 0.27%, 0.41%
     - 9,661 um2, 58% (release 1.3: 9,620 um2)
   * - ``sge_merge``
     - +85.3 ps (+83.1)
     - +25.9 ps
     - 6.6 mW
     - 0.27%, 0.22%
     - 2,317 um2, 57%
   * - ``sge_top``
     - +33.7 ps (+68.2)
     - +22.6 ps
     - 128.6 mW for the engine
     - 0.84%, 0.95%
     - 85,783 um2, 82%
   * - flat, both levels
     - +36.8 ps (+49.1), ``shift`` +4,060.5 ps
     - +22.6 ps (+24.0), +54.7 ps at SS
     - 
     - 
     - 

From the top's sign-off run::

    PASS  clocks       16 of 16 items passed
    port_skew/func/SS/clk  0.0077782 ns (at most 0.04),
        u_ingress.in_data[139]$_DFF_P_/CLK at 0.3916, mean 0.3994;
        0 of 531 port registers over
    power total 128.6 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record

Every port register lies within 7.8 ps of the register mean at SS (release
1.2: 33.5 ps). The worst flat path is the dispatch segment from the top to
tile 0 (+36.8 ps), and every bus segment is positive at 800 ps (``make
bus-plan``, *Caverna-SGE bus plan*). The floorplan check held the outline,
every level's pins and the partitions' outlines and origins to release
1.2's, with the tile at 54.2% and the merge partition at 53.0% against 53%
(3 points allowed), and every spare group to release 1.2's contents and
reach, all unused. The top's LEF equals release 1.2's by checksum. The
model check compared 48 arcs with flat timing, the largest difference
2.35 ps. The scan flush passed on all 16 chains (eight tile chains of 2,228
flops, the merge partition's 626 and 627, the top's five of 1,634 and the
``pclk`` chain of 323).

Power is 128.6 mW against the bar of 135.0 mW. Release 1.3 measured
115.2 mW at 889 ps, which scales to 127.7 mW at 800 ps, so release 1.4 costs
0.9 mW over the scaled figure: 0.4 mW in the top's clock tree and 0.3 mW in
its logic, and 0.25 mW over the four tiles. ``runs/power_1_4.rst`` gives
every level and group with each level's SLVT share and leakage (``make
power-compare``, with release 1.3's runs made as *Unchecked* says).

Release runs
~~~~~~~~~~~~

In the same checkout, beside the locked limits, the sign-off command ran
with ``--release`` at each level on the release build's layouts, each into
a folder of its own outside the build:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Lock and record
   * - ``sge_tile``
     - SIGNOFF PASS, 29 checks passed
     - lock 3 of 3, record 18 of 18
   * - ``sge_merge``
     - SIGNOFF PASS, 29 checks passed
     - lock 3 of 3, record 18 of 18
   * - ``sge_top``
     - SIGNOFF PASS, 30 checks passed
     - lock 3 of 3, record 20 of 20

The record compares each run's figures with ``runs/signoff.csv`` as the
release build's ``--record`` runs wrote it, and that file is committed.
``signoff lock`` passes in the repository.

DRC coverage
~~~~~~~~~~~~

Each sign-off run checks a sample of 10 um windows. The release layouts
were drawn again with other seeds, each into a folder of its own::

    signoff run signoff/LEVEL.toml --only drc --seed N -j J --out DRAWS/LEVEL.seedN

and ``flow/drc/windows.py`` counted the windows that the release build's
run and the draws covered. No draw found a judged marker (the kit's stock
markers in 12 rules are not judged).

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Runs counted
     - New windows from each seed
     - Checked
     - Release 1.2
     - Time a draw
   * - ``sge_tile``
     - 180
     - sign-off run (36), seeds 1 to 10
     - 22, 16, 3, 1, 3, 5, 2, 4, 4, 3
     - 99
     - 97
     - 6 to 8 min at 3 cores
   * - ``sge_merge``
     - 48
     - sign-off run (36), seeds 1 to 5
     - 5, 3, 2, 0, 1
     - 47
     - 47
     - 6 to 8 min at 2 cores
   * - ``sge_top``
     - 1,120
     - sign-off run (224), seeds 1 to 3
     - 96, 74, 67
     - 461
     - 461
     - 26 min at 4 cores

The draws stopped once each level had reached release 1.2's count. An
eleventh tile draw finished but its folder was removed before it was
counted. The windows left are mostly over the macro columns and along the
edges, where the sample rarely falls: 81 of the tile's, 1 of the merge
partition's and 659 of the top's are unchecked.

What failed on the way
----------------------

- A region holding the dispatch register was filled before the scan swap,
  which replaces every flop, so placement saw an empty group. Filled after
  the swap, a 40 um region overflowed global routing in the column
  (GRT-0232), and a region over the column's full height left an overflow
  of 32,434 after global route, read -47.1 ps there, and the extraction of
  its routed top stopped on shorts (RCX-0577).
- Asked for -10 ps at the input registers, the tree builder clocked them
  8 to 21 ps early. Left without a latency entry, the output registers were
  not held to the tree's aim, and the top missed the floor at sign-off
  (setup +16.0 ps, hold +13.0 ps). Both were trial builds of the top during
  the clock work, and their databases were not kept.
- Without the clear column, the top signed off at +22.2 ps of setup and
  +24.2 ps of hold, with its worst port register 12.8 ps from the mean,
  over the 10 ps target (run of ``flow/sge_top/floorplan.tcl`` without the
  region on this release's partitions).
- The carry-save product alone left the tile at +3.3 ps at global route
  (above).

Unchecked
---------

- DRC runs on a sample of 10 um windows. The windows that the release
  build's runs and the seeded draws covered are counted in *DRC coverage*,
  and the others are unchecked.
- The calibration's offset between global route and sign-off was measured
  once, on release 1.3's tree, and differs by level from 12 to 56 ps. It
  was not measured again on release 1.4's tree other than by the release
  build itself.
- The benefit of the clear column was measured on one pair of builds (with
  and without it). Its cause was not isolated further, and a different
  netlist may not gain the same.
- The 10 ps bound on the port registers is read from the top's sign-off
  run, whose own clock check holds them to 40 ps. No project check fails
  at 10 ps.
- Power counts tile 0's activity for all four tiles, as in release 1.3, and
  leaves out glitch power and ``shift``.
- Release 1.3's power figures come from its sign-off command's power check
  alone, run on a rebuild of commit ``fced680`` (``--only power`` at each
  level, the top as ``sge_top_eco``). Its partition entries were written by
  hand from those runs, since make writes them only from passing whole
  runs.
