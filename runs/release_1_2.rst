Release 1.2: power recovery and spare cells
===========================================

Release 1.1 drew 189.3 mW at TT on the workload, and the engine is placed 32
times on the accelerator. Release 1.2 is a new base-layer build of every
level that clocks each SRAM only when it is accessed, gates the dispatcher's
queues and written map, and places spare groups for later metal-only fixes.
Function, cycle counts, the outline, every pin and the abstract stay as in
release 1.1.

Release 1.1 folded in
---------------------

Release 1.1's patch went into ``rtl/`` and its testbench, now locked, into
``tests/`` (commit ``37684db``), and the ECO flow left ``make signoff``.
Before any other change that tree was run through the function checks
(``signoff run signoff/sge_top.toml --only lock,design,bench``): 3 passed,
and every bench figure equalled release 1.1's sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``sge_top_eco``)
     - Folded tree
   * - ``busy_pairs_per_cycle``
     - 0.9718
     - 0.9718
   * - ``utilization_pct``
     - 40.5
     - 40.5
   * - Cycles of the workload run, fewest and most over the runs
     - 24,571, 11,661, 25,740
     - 24,571, 11,661, 25,740

The cycle comparison (``make compare-cycles``) takes that commit as release
1.1's RTL from then on.

Power changes
-------------

The breakdown of release 1.1 (*Power breakdown of release 1.1*) put 78.6 mW
into the macros' clock energy, at access ratios of 0.02 to 0.24, and under
8 mW into every other movable item together. Each change names its line.

- SRAM clock energy, 78.6 mW. Each SRAM wrapper gates the macro's clock with
  the macro's own chip enable, SE on ``scan_en``. In the clock tree the gate
  takes the place of the buffer that fed the macro's clock pin in release
  1.1, sized like it (``ICGx3``, SLVT), and is hung on the register tree's
  leaf that keeps the macro in step with its flops. Measured: 8.3 mW, a gain
  of 70.3 mW, which the breakdown estimated at 70.3 mW.
- Top ``u_dispatch`` registers without a gate, 2.0 mW at most. Each tile's
  address queue (8 entries of 26 bits) is clocked only on a push to it, and
  each window row of the written map (128 bits) only on a reset, a map clear
  or a write to that row. Measured: the dispatcher went from 2.50 to 0.96 mW
  and its ungated registers from 1,521 to 177.
- The other ranked items were left: the core-side counters (0.76 mW at
  most), the ingress control (0.65) and the drain control (0.42) each hold
  a synchronous reset or clear, and the SLVT cells' whole leakage is
  0.12 mW (0.14 mW in release 1.2's breakdown).

Every change kept every cycle: the comparison ran all eight testbench runs
and the latency bench on release 1.1's RTL and on release 1.2's, and every
output beat, APB response and their cycles were identical (9 of 9). The
planted one-cycle change of the window start was caught in all 9.

Power before and after, at TT on the workload, from each level's sign-off
run (``make power-breakdown``, engine column of the top):

.. list-table::
   :header-rows: 1

   * - Group (engine)
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - SRAM clock energy (estimate)
     - 78.6
     - 8.3
   * - SRAM leakage
     - 3.4
     - 3.4
   * - SRAM allowance of the specification
     - 67.0
     - 67.0
   * - SRAM other internal and output switching
     - 1.5
     - 0.6
   * - Clock tree
     - 7.7
     - 6.6
   * - Registers
     - 16.0
     - 14.3
   * - Combinational
     - 14.8
     - 14.7
   * - Standard-cell leakage
     - 0.3
     - 0.3
   * - Engine
     - 189.3
     - 115.2

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - ``sge_tile`` (tile 0's activity)
     - 31.49
     - 20.36
   * - ``sge_merge``
     - 17.70
     - 5.94
   * - ``sge_top`` own logic and value SRAMs
     - 45.6
     - 27.8
   * - Engine (``sge_top`` sign-off run)
     - 189.3
     - 115.2

The SRAM figures rest on the kit's typical-only views and are estimates.
The engine figure counts tile 0's activity four times. Measured on the
top's workload, tiles 1 to 3 draw less, since fewer drain beats pass their
stations (``make tile-instances``, in *Four tile instances* below).

Four tile instances
-------------------

The top's configuration loads one power figure for every tile, the tile's
own sign-off run, whose bench watches tile 0. ``make tile-instances`` runs
the tile's power analysis once for each instance of the top's workload run:

.. list-table::
   :header-rows: 1

   * - Instance
     - Power (mW)
     - Clock (mW)
     - Registers (mW)
     - Combinational (mW)
     - Macros (mW)
   * - ``u_tile_0``
     - 20.357
     - 0.989
     - 2.559
     - 2.889
     - 13.920
   * - ``u_tile_1``
     - 19.795
     - 0.944
     - 2.392
     - 2.651
     - 13.809
   * - ``u_tile_2``
     - 20.034
     - 0.967
     - 2.468
     - 2.693
     - 13.906
   * - ``u_tile_3``
     - 19.464
     - 0.918
     - 2.292
     - 2.459
     - 13.795
   * - Four tiles
     - 79.649
     - 3.817
     - 9.710
     - 10.692
     - 55.430

The top's run counts 4 x 20.357 = 81.427 mW for its tiles. With each tile's
own figure the engine would read 113.377 mW instead of 115.155 mW, so the
signed-off figure is the higher, by 1.8 mW.

Layout
------

- The floorplan scripts take release 1.1's die, partition and macro origins
  and the top's pin shapes as fixed figures. Every level's outline, origins
  and pins equalled release 1.1's in the floorplan check, and the top's
  abstract, in the build and in the hand-off, equalled release 1.1's by
  checksum. The partitions' utilization after placement was 53.5% (tile)
  and 53.0% (merge) by the targets check, against 53% with 3 points
  allowed, and 57.9% and 57.1% routed.
- Spare groups were placed and fixed after the grid: 9 in the tile, 4 in the
  merge partition and 26 at the top, with the farthest register 36.9, 29.9
  and 50.2 um from its level's nearest group.
- Each SRAM's gate hangs where its clock buffer stood. The macros' clock
  pins came 13 to 28 ps after the tile's register mean (release 1.1: up to
  20 ps), and the tile's worst path stayed in the array's multiplier.

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=7`` on a clean clone of commit ``5228d31`` built every
level from its RTL to GDS and the hand-off folder, ran the partitions' sign-off
runs side by side, wrote their power entries, ran the top's sign-off run and
then the project's checks. 28 steps passed and none failed, in 54 minutes:

.. code-block:: text

   SIGNOFF PASS sge_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   MACRO POWER PASS
   MACRO POWER FAIL: 3 problems
   FLAT TIMING PASS
   MODEL CHECK PASS
   damaged model (s_axis_tvalid setup +50 ps at SS) refused as expected
   LATENCY PASS
   TARGETS PASS
   TARGETS CASE refused as expected
   FLOORPLAN PASS sge_tile
   FLOORPLAN PASS sge_merge
   FLOORPLAN PASS sge_top
   ABSTRACT PASS: 2 equal to release 1.1's
   SCAN SHIFT PASS
   SCAN SHIFT FAILS AS EXPECTED on chains [0, 2, 4, 6, 9]
   XCHECK PASS
   the unreset netlist was caught
   9 runs, 0 differ, 0 failed; traces in build/bench/compare/runs_current
   the planted change was caught
   current                  exit 0  BENCH PASS
   planted_reset_clear      exit 0  BENCH FAIL
   28 passed, 0 failed

``lock`` and ``record`` are not applicable in the clone, which has no locked
originals beside it and writes the figures (``--record``). The figures, from
each level's report:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold (FF)
     - Drop
     - Power (TT)
     - Placed cells
     - Mutants (all, control)
     - Lines, branches
   * - ``sge_tile``
     - +54.7 ps
     - +24.2 ps
     - 0.33%
     - 20.36 mW
     - 23,195
     - 27 of 30, 19 of 20
     - 100%, 100%
   * - ``sge_merge``
     - +83.1 ps
     - +24.7 ps
     - 0.40%
     - 5.94 mW
     - 5,724
     - 29 of 30, 20 of 20
     - 99.1%, 99.0%
   * - ``sge_top``
     - +68.2 ps
     - +25.2 ps
     - 0.85%
     - 115.15 mW (engine)
     - 46,435 (144,939 for the engine)
     - 28 of 30, 18 of 20
     - 100%, 99.6%

The project's checks on the same build:

- Flat timing across both levels on the sign-off runs' parasitics: setup
  +49.1 ps at SS, hold +51.3 ps at SS and +24.0 ps at FF in ``func``,
  setup +4,120.6 ps in ``shift``, no failing endpoint.
- Bus plan: every segment positive, the worst setup +125.1 ps (top to tile
  0) and the worst hold +51.9 ps (merge to the pair register).
- Model check: 48 figures, the largest difference 0.92 ps
  (``s_axis_tdata`` hold at SS); the copy with one arc 50 ps late was
  refused (-50.71 ps).
- Targets: partitions at 53.5% and 53.0% after placement, channels
  3.456 um and spine 8.64 um, SLVT 8.8% (tile), 2.0% (merge), 3.6% (top)
  and 6.8% of the engine's 144,939 cells, partitions' registers from 9.7 ps
  ahead of the top's to 0.3 ps ahead (bound 30 ps), 50.0 ps spread over
  every flop.
- Scan flush of all 16 chains on the routed top netlist with release 1.1's
  lengths (tile 2,148, merge 626 and 627, top 1,634, chain 15 323), and the
  broken netlist failed on chains 0, 2, 4, 6 and 9.
- Floorplan check of every level, outline, origins and pins against release
  1.1, spare coverage, and the abstract check (2 LEFs equal to release 1.1's);
  each failing case failed.
- Reset check on the RTL and on every level's routed netlist, latency on the
  RTL and on the top netlist (2 + k and k + 2), the cycle comparison (9 of
  9 identical, the planted change caught in all 9), the reset and
  counter-clear bench and its three planted faults, the top's macro power
  check (four tiles, the merge partition and six value macros) and its run
  without the merge entry, which failed.

Release runs
------------

The sign-off command was then run with ``--release`` on each level of that
build, in a checkout of the same commit beside the locked limits, whose
``runs/signoff.csv`` holds the figures that the first clean build recorded
and the release build wrote again unchanged, with the build folder pointed
at the release build:

.. code-block:: text

   signoff run signoff/LEVEL.toml --release -j N --out build/signoff/release/LEVEL
   SIGNOFF PASS sge_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff lock`` passes, and ``signoff/pending`` holds no row.

Models against release 1.1
--------------------------

Release 1.1's hand-off folder was rebuilt from its own commit (``make -j 2
flow-all`` and ``make eco-handoff`` on a clean clone of ``bd00041``), and
``make compare-models OLD_HANDOFF=...`` compared it with the release build's
folder. Every figure of the table in *Caverna-SGE integration notes*,
section *Timing arcs*, equals this comparison's, for example:

.. code-block:: text

   apb_pwrite from pclk (setup_rising, rise_constraint): 736.8 -> 332.4 (-404.4)
   apb_pwrite from pclk (setup_rising, fall_constraint): 726.7 -> 353.6 (-373.0)
   s_axis_tdata from clk (setup_rising, fall_constraint): 45.3 -> 20.2 (-25.1)
   m_axis_tdata from clk (rising_edge, cell_rise): 884.8 -> 853.8 (-31.0)
   pclk from pclk (minimum_period, rise_constraint): 1459.3 -> 1606.1 (+146.8)
   apb_paddr from pclk (hold_rising, rise_constraint): 8.9 -> -0.4 (-9.3)   (FF)

DRC coverage
------------

The kit's DRC runs on a sample of the 10 um windows in each sign-off run:
36 of the tile's 180, 36 of the merge partition's 48 and 224 of the top's
1,120. The release layouts were drawn again with distinct seeds, each into a
folder of its own outside the build::

    signoff run signoff/LEVEL.toml --only drc --seed N -j J --out DRAWS/LEVEL.seedN

``flow/drc/windows.py`` counted the windows that the clean build's run and
the draws covered. No draw found a marker.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Runs counted
     - New windows from each seed
     - Checked
     - Release 1.0
     - Time a draw
   * - ``sge_tile``
     - 180
     - sign-off run, seeds 1 to 12
     - 22, 15, 4, 1, 4, 4, 1, 4, 3, 2, 0, 1
     - 97
     - 95
     - 6 to 10 min at 4 cores
   * - ``sge_merge``
     - 48
     - sign-off run, seeds 1 to 7
     - 5, 3, 2, 0, 1, 0, 0
     - 47
     - 47
     - 6 to 11 min at 2 cores
   * - ``sge_top``
     - 1,120
     - sign-off run, seeds 1 to 3
     - 99, 72, 66
     - 461
     - 393
     - 28 to 39 min at 4 cores

The draws read the first clean build's layouts. Their GDS files equal the
release build's shape for shape (a layout comparison of each level; the files
differ only in their time stamps), and the sign-off runs of both builds
drew the same windows. The windows left are mostly over the macro columns
and along the edges, where the sample rarely falls: 83 of the tile's, 1 of
the merge partition's and 659 of the top's are unchecked.

What failed on the way
----------------------

- The first clean build, of commit ``fb0dd80``, passed 26 of its 28 steps,
  every sign-off run among them. The reset and counter-clear bench and its
  failing case stopped at once: the bench's make variable for its folder had
  the same name as the power entries' folder, which is included after it,
  so each run wrote its log into a folder that was never made. The bench's
  variables now have names of their own (commit ``9cc1b4f``).
- A second clean build, of ``9cc1b4f``, was stopped in the top's sign-off
  run when the bus plan was found to hold release 1.0's figures. The
  hand-off copies that document, so its release 1.2 folder would have
  carried them. With the bus plan brought up to the first build's flat
  timing, the third clean build, of ``5228d31``, is the release build. Its
  DEFs, netlists, SPEF and LEFs equal the first build's by checksum (the
  GDS files carry a time stamp).
- The first partition runs with spare cells chose the macros' clock feeds
  against a register mean of minus infinity, because the spare flops' tied
  clock pins have no arrival. The mean now leaves them out.
- The top's pins were first set FIXED, which the database refuses for a
  pin; they are FIRM.
- The top's ECO left setup at +10.9 ps (before it: +37.2), on the ingress
  select, which runs from the west pins to the corner and back to its
  registers. The electrical repair had buffered that wire again, and the
  setup repair that followed saw no violation on the estimate of the new
  wires. A setup margin of 30 ps (+13.3), then hold repair before setup
  repair (+13.3, no change), did not help. A second round of setup repair
  on the wires as routed and extracted did: +62.3 ps on the router's
  extraction, +68.2 ps at sign-off. The tile's ECO keeps the same 30 ps
  margin (+27.7 to +42.9 ps on the router's extraction).
- The power breakdown stopped on the spare flops, which no clock reaches,
  and counted a saving for gating macros that were gated already. Both are
  mended.
- Mutant 91 of the tile survives (*Mutants of the first passing
  testbench*, section *Release 1.2*): with the macro's clock gated, a read a
  cycle early of the same word leaves nothing different at the ports. The
  latency bench catches it, and the sign-off mutant check does not run that
  bench.

Unchecked
---------

- SRAM power and timing rest on typical-only views.
- The engine's drop is still bounded by adding the levels' worst drops.
- No cell was swapped or sized down on the routed databases for power.
- The reset and counter-clear bench runs in Verilator only.
- 83 of the tile's DRC windows, 1 of the merge partition's and 659 of the
  top's were in no draw (*DRC coverage* above).
- Mutant 91 of the tile gives the same port behaviour as the RTL and is
  caught by the latency bench only, which the sign-off mutant check does not
  run.
- The top's port registers arrive up to 33.5 ps from the mean that the port
  budgets count from (8.7 ps in release 1.0). The sign-off run accepts it,
  and the clock tree was not tuned for it.
