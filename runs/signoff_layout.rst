Sign-off of the routed levels
=============================

The sign-off command ran on each routed level, partitions first, one
whole run at a time. Every miss stands in ``signoff/pending`` with its cause.
The SRAM paths rest on the kit's typical-only views and are estimates.

Compute tile
------------

The first whole run of the tile stopped in every check that reads the final
netlist, because the macros' new clock buffers had the names of their nets:

.. code-block:: text

   ERROR rtl   error run: yosys exited with 1: .../layout/final.v:101763: ERROR: Cannot add cell
               `\u_psum_0.u_ram_clock' because a signal with the same name was already created
   FAIL  parasitics   fail SS: 4 of 25352 loaded nets have no or partial parasitics (unrouted or open?):
                      u_psum_0.u_ram_clock, u_psum_1.u_ram_clock, u_psum_2.u_ram_clock, u_psum_3.u_ram_clock

The buffers are now named ``..._clock_buffer``. The second whole run:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   ERROR bench        error run: the bench does not build: %Error-MODMISSING: rtl/sge_sram_256x32.sv:11:3:
                      Cannot find file containing module: 'fakeram7_256x32'
   PASS  drc          3 of 3 items passed, 951 s
   PASS  lvs          7 of 7 items passed, 123 s
   PASS  routing      6 of 6 items passed, 195 s
   PASS  slack        36 of 36 items passed, 284 s
   PASS  electrical   13 of 13 items passed, 283 s
   PASS  clocks       10 of 10 items passed, 709 s
   figures: cell_area_um2=3304.5 wire_length_um=2.3142e+05 setup_slack_ns=0.023426 hold_slack_ns=0.024488
   SIGNOFF FAIL sge_tile (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim,
                structure, power, ir, record

- The tile's configuration names no model for the merge partition's and
  the top's SRAMs, which the top-level testbench instantiates. With both
  ``[[macro]]`` models added, a scratch copy of the configuration passed
  ``bench`` (``bench_busy_pairs_per_cycle=0.9718``). Coverage, mutants,
  gate simulation, power and IR drop wait on the same entries.
- The tile's RTL reads its ``scan_mode`` port nowhere.
- ``record`` needs a row in ``runs/signoff.csv``, written by a run with
  ``--record``.

Note that another build of the same netlist rewrote the tile's database,
DEF and GDS while this run was going. The flow gave identical figures on
every rebuild, so the run is taken as valid, but it should be repeated on
a build that is left alone.

Merge partition
---------------

The merge partition's whole run came after the buffer names were fixed:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   FAIL  ir           fail drop/VDD: 1.0281 % (at most 1), 7.2 mV at u_b_indexes.u_ram_clock_buffer (45.792, 56.97)
   FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, ones: %Error: sge_dispatch.sv:352:
                      Assertion failed in sge_tb.dut.u_dispatch.g_check[3].a_queue_room
   PASS  drc, lvs, routing, slack, clocks, bench, coverage, mutants, power, equiv, rtl
   figures: cell_area_um2=881.75 wire_length_um=31194 power_mw=17.637 setup_slack_ns=0.099533 hold_slack_ns=0.025666
   SIGNOFF FAIL sge_merge (not signed off): 23 passed; failed: gatesim, structure, ir, electrical, record

- ``scan_out[0]`` lost its port buffer when the chain was stitched, because
  stitching released whatever drove the port, the buffer included. The
  stitch now keeps a port buffer and drives it from the chain. This is in
  the flow and in the rebuilt layouts, but the partitions' whole runs above
  predate it.
- The drop on VDD misses the partition's 1.0% share by 0.03 points, at the
  clock buffer of a macro in the top row of the east channel. It is open.
- Gate simulation fails on the synthesized netlist exactly as on the routed
  one, in an assertion of the top's dispatcher from random start states, so
  the layout is not its cause.

Top
---

The top's whole run read the second build, with the partitions' second
build as its blocks. Excerpts, as far as the run had come when this record
was written:

.. code-block:: text

   FAIL  structure    fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input":
                      apb_paddr[0], apb_paddr[1], apb_penable, apb_pwdata[10], apb_pwdata[11] and 27 more
   FAIL  electrical   fail slew/func/SS: 47 pins over; worst u_b_values_0.u_ram_clock_buffer/A 0.4065 ns (at most 0.32)
                      fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[12], scan_in[13], scan_in[15]
   FAIL  slack        fail hold/shift/SS: -0.071018 ns (at least 0), scan_in[13] to u_egress.g_entry[5].stored[85]$_DFF_P_/SI
   FAIL  crossings    fail unlisted/func: 298 crossings with no [[crossing]] entry
                      fail synchroniser/rst_n: rst_n to u_reset.core_rst_n: stage 1 of 2 (u_reset.core_rst_n) must feed
                      one flip-flop of its own clock and nothing else, and feeds u_dispatch.credit[0] ... and 966 more
   FAIL  routing      fail rules/Metal_Spacing/M1: 1 in routing/violations.txt: VDD and net11928 at 187.461 113.656 um
   FAIL  ir           fail drop/VDD: 2.3707 % (at most 2), 16.6 mV at u_b_values_1.u_ram_clock_buffer (120.852, 149.85)
                      fail drop/VSS: 2.131 % (at most 2), 14.9 mV at load_slew17336 (120.879, 149.58)
   PASS  placement, grid, equiv, parasitics, corners, lvs, rtl, power, exceptions, constrained, clocks, sdc,
         macros, coverage, bench, gatesim

drc and mutants were still running when this record was written, and
``levels`` cannot pass while the partitions' own runs fail.

Setup passed in both modes at every corner. The layout's own misses and
what was done about them:

- Slew: the four value macros' clock buffers were fed from tree nets up to
  200 um away (0.36 to 0.41 ns at their inputs), and 43 scan-enable pins of
  the ingress were 8 ps over at SS. The macro feeds are now taken from nets
  within 50 um where there are any. In a trial build of all three levels the
  six value macros then came within 7 to 15 ps of the register mean, against
  72 to 81 ps late before. The scan-enable pins are open.
- Port buffers and shift hold: the top's own chains started at an input pin
  with no buffer, and the functional mode, in which the flow repairs, does
  not time scan inputs, so the short path from ``scan_in[13]`` missed hold
  in shift by 71 ps. The stitch now puts a buffer on every scan port that has
  none and keeps it from timing repair. A trial of the merge partition kept
  both buffers through routing. Shift-mode hold is still repaired nowhere in
  the flow.
- The router's one marker on M1, which two more passes and a new seed did
  not clear. The trial build of all three levels routed with none.
- The drop misses the top's 2.0% share on both rails, in the top row of a
  channel between value macros, 25 um from the nearest feed point. The feed
  points (every M9 strap at 25, 75 and 125 um) are the engine's model of the chip
  grid, which the integration notes leave to be stated with the top's grid.
  The grid there is open.

The unread APB inputs, the crossing entries and the reset synchronizer's
fan-out belong to the RTL and the configuration, not to the layout.

Second round
------------

Every level was rebuilt with ``make flow-all`` from commit ``c4c3f9f`` (the
RTL last changed in ``a457da4``) and the sign-off command ran on each level
again, partitions first. Between the rounds the assertions were made to wait
eight cycles after reset, so that the netlist runs from random power-up
states no longer stop at time 0 in ``a_queue_room``; the partitions got the
other levels' memory models and a listed ``scan_mode``; the top got its
crossing entries and its list of unread APB inputs; the scan ports' hold was
made part of the functional constraints, so that the flow repairs it for
shift as well; and the rows that no longer failed were taken off the pending
list. Both partitions pass:

.. code-block:: text

   SIGNOFF PASS sge_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sge_merge: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold (FF)
     - Drop
     - Power
     - Placed cells
     - Utilization
     - Mutants (all, control)
     - Lines, branches
   * - ``sge_tile``
     - +37.0 ps
     - +25.3 ps
     - 0.54%
     - 31.4 mW
     - 22,084
     - 57.5%
     - 90%, 100%
     - 100%, 100%
   * - ``sge_merge``
     - +96.9 ps
     - +26.2 ps
     - 0.27%
     - 17.7 mW
     - 5,638
     - 57.0%
     - 96.7%, 100%
     - 99.1%, 99.0%

A trial run of the top on the same build passed structure, crossings,
electrical, slack, routing, clocks, power, gatesim, coverage and the drop,
with only stale rows of the pending list against it. Its power analysis gave
each partition no power at all, which is the fault that the second review
found in the plan (the partitions' current missing from the top's drop). The
top's configuration now loads each partition with its own run's power
(31.43 mW a tile, 17.72 mW for the merge partition), and the top's last run
is recorded below.

The top's last run, with the partitions' power loaded:

.. code-block:: text

   FAIL  ir     fail drop/VDD: 2.0579 % (at most 2), 14.4 mV at load_slew15086 (120.366, 149.85)
   FAIL  drc    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
                direction perpendicular to the M1 length' at (362.49, 58.45) in sge_top,
                (483.45, 58.45) in sge_top; stock blocks have none
                note: the deck ran on 224 of the die's 1120 windows
   PASS  levels 2 of 2 items passed
   PASS  goals  1 of 1 items passed (busy_throughput_vs_peak 0.9718)
   SIGNOFF FAIL sge_top (not signed off): 27 passed; failed: ir, drc

Setup is met by 72.1 ps and hold by 24.9 ps, and the power is 188.9 mW, of
which 177.5 mW is the macros and the partitions. The run started with the
earlier pending list, so the VSS row, which no longer fails, counted against
it, and the drop on VSS now passes.

- The drop misses the top's 2.0% share by 0.06 points on VDD, in the top
  row of a channel between value macros, 24.85 um above the highest row of
  feed points. No M8 strap lies above y = 136 um, so the current of that
  corner reaches M9 through M7 alone. It read 2.37% in the first round and
  2.06% after the macro clock feeds were moved. The next attempt is an M8
  strap pair nearer the north edge.
- The two DRC markers lie at the same tile-local point (35.9, 49.8 um) in
  tiles 1 and 2, beside the east edge of the tile's lower west SRAM. The fault
  is therefore in the tile's own layout. The tile's run drew other windows
  and passed, so its PASS rests on a sample that missed this spot. Both items
  stand in ``signoff/pending``.

Third round
-----------

Two layout changes answered the top's two misses:

- **No M1 routing.** In the tile's layout the router had laid an M1 wire,
  5 nm off a cell's own M1 pin and overlapping it, over the cell's V0, so
  the union of the two was wider than the V0 (``V0.M1.AUX.3``). Every level
  now routes signals from M2 up, and detailed routing keeps its V1 vias
  inside the cells' M1 pins. The rebuilt levels have no M1 wire left (the
  tile had 5,929 M1 segments, the merge partition 1,594 and the top 10,689).
- **Denser top mesh.** M8 and M9 are 0.4 ohm a square in the drop analysis,
  and the drop sat at 1.8 to 2.06% over the whole west end, not only at the
  north edge. Both layers now carry a strap pair every 10.8 um instead of
  21.6, with the feed points unchanged. A run of ``signoff run
  signoff/sge_top.toml --only ir`` on the rebuilt top read 1.18% on VDD and
  1.38% on VSS.

The whole flow (``make -j2 flow-all THREADS=7``) took 9 minutes, with the
router's check clean at every level. The two pending rows were removed, and
``make signoff`` ran from a clean clone of commit ``e0746c1`` (84 minutes):

.. code-block:: text

   SIGNOFF PASS sge_tile: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sge_merge: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 3182 s
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
   SIGNOFF PASS sge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL clock skew: sge_top: u_tile_0 is clocked -31.9 ps from the top's flops, bound 30 ps
   TARGETS FAIL
   10 passed, 1 failed

``lock`` is not applicable in a clone that has no locked originals beside
it; in the working tree ``signoff lock`` compares them and passes. The one
failing step was the project's own target on clock insertion across levels.
The top's tree had clocked tile 0's pin, nearest the root, about 20 ps ahead
of the other tiles', and flat timing put tile 0's registers 31.9 ps ahead of
the mean arrival at the top's own registers, against the top's 30 ps skew
bound (the other partitions: -7.1 to -18.6 ps). Flat setup and hold were met
(+25.3 ps, and +53.5 and +25.1 ps).

After the tree, each copy of a partition that is more than 8 ps ahead of the
latest copy now gets the one delay buffer that brings its pin nearest that
copy's, chosen by trials that are taken back. A first attempt with a fixed
cell (BUFx2, LVT) in a loop over the copies added about 32 ps to tile 0 and
then chased it with every other tile; it was stopped at the tree stage. With
the trials tile 0 took a BUFx4 (SLVT) and came within 1.2 ps of the latest
tile. Flat timing then put the partitions' registers 3.5 to 19.4 ps ahead of
the top's, the spread over all flops fell from 58.7 to 44.7 ps, and ``make
targets`` passed (2,405 checks).

Fourth round: make signoff from a clean checkout
------------------------------------------------

``make signoff THREADS=7`` ran from a clean clone of commit ``bdac365`` into
an empty build folder: synthesis, layout of every level to GDS and hand-off
views, the three whole sign-off runs (partitions side by side, then the
top), and the project's own checks. It took 78 minutes.

.. code-block:: text

   SIGNOFF PASS sge_merge: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sge_tile: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 3037 s
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
   SIGNOFF PASS sge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   2405 passed, 0 failed
   TARGETS PASS
   11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold
     - Drop (VDD, VSS)
     - Power
     - Placed cells
     - Mutants (all, control)
     - Lines, branches
   * - ``sge_tile``
     - +30.2 ps
     - +24.4 ps (FF)
     - 0.455%, 0.457%
     - 31.5 mW
     - 22,593
     - 27 of 30, 20 of 20
     - 100%, 100%
   * - ``sge_merge``
     - +90.9 ps
     - +25.8 ps (FF)
     - 0.258%, 0.230%
     - 17.7 mW
     - 5,654
     - 29 of 30, 20 of 20
     - 99.1%, 99.0%
   * - ``sge_top``
     - +89.5 ps
     - +24.4 ps
     - 1.17%, 1.38%
     - 189.0 mW
     - 45,536
     - 28 of 30, 18 of 20
     - 100%, 100%

The project's steps after the sign-off runs: flat timing (``func`` setup
+25.3 ps at SS, hold +53.5 ps at SS and +25.1 ps at FF; ``shift`` setup
+4,084 ps; no failing endpoint), the bus plan's figures (every segment
positive, worst setup +156.1 ps and worst hold +49.8 ps), the latency
testbench on the routed top netlist, the targets (partitions' registers 3.5
to 19.4 ps ahead of the top's, SLVT 7.2%, 2.5% and 3.3% of the cells, 5.7%
over the engine) and their failing case, the scan flush of all 16 chains and
its failing case, the four-state reset check, and the latency testbench on
the RTL.

Every layout output of this run (DEFs, netlists, SPEF, abstracts and timing
views) is identical to that of the working build, made with seven and eight
threads; only the GDS files differ, by their time stamps.

Further DRC draws of the fourth round
-------------------------------------

Each DRC run checks a sample of windows: 36 of the tile's 180 and of the merge
partition's 48, and 224 of the top's 1,120. Since the first tile sample had
missed the spot that the top's run found, the same layouts were drawn again
with ``--seed`` (``signoff run signoff/LEVEL.toml --only drc --seed N``):

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows a draw
     - Result
   * - ``sge_tile``
     - seeds 1 and 2, after the draw of the sign-off run
     - 36 of 180
     - PASS, PASS (1,064 s and 960 s at 3 cores)
   * - ``sge_merge``
     - seed 1
     - 36 of 48
     - PASS (651 s)
   * - ``sge_top``
     - seed 1, with both partitions' layouts inside
     - 224 of 1,120
     - PASS (3,947 s at 4 cores)

In each top draw a part of the tile's layout has four chances to be drawn,
one in each tile. The draws overlap, and the windows that no draw covered
are unchecked; none of the draws found a marker.

Fifth round: ECO and clock stages, the chip abstract
----------------------------------------------------

The flow changed in five ways before the release build, none of them in the
RTL:

- **ECO stage.** The repair on extracted wires moved out of the route stage
  into each level's own ECO script on the routed database (*ECO stage of
  every level*).
- **Clock scripts.** Each level has its own clock tree script, and tile 0's
  delay buffer is derived from the measured offset rather than chosen by
  trials (*Clock trees and the macros' clock pins*, last section). It is the
  same BUFx4 (SLVT) as before.
- **Chip abstract.** The engine's LEF keeps obstructions to M1 to M7 and
  gives every M8 and M9 strap as a supply pin, cut back to the outline.
- **Outline goal.** Each level's locked limits hold its outline at RTL
  freeze as a goal on ``die_area_um2``.
- **Flat timing parasitics.** Flat timing meant to read the sign-off runs'
  own extraction but looked for ``slow.spef`` and ``fast.spef``, while the
  runs write ``SS.spef`` and ``FF.spef``, so every flat run so far had read
  the router's. With the names fixed, the routed engine gives setup
  +30.2 ps and hold +52.8 ps (SS) and +24.4 ps (FF), against +25.3, +53.5
  and +25.4 ps on the router's extraction.

The partitions came out identical to the fourth round (DEF, netlist and
SPEF). The top gained 49 placed cells in its ECO. Sign-off runs on the
working build gave SIGNOFF PASS for both partitions, with the figures of the
fourth round, and failed the top on one check:

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
           fail sge_tile: no run of its own has judged this GDS; see 'signoff help levels'
           fail sge_merge: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Both partitions had passed on the same GDS. Seeded DRC draws of the
partitions (``--only drc``, verdict PARTIAL) had been written under the
build's sign-off folder meanwhile. With the draws moved out of that folder,
``signoff run signoff/sge_top.toml --only levels`` passed (2 of 2), so the
check evidently read the newest run of each partition, a draw, and not the
whole run that passed. Draws now write outside the build, and the release
build has none.

Release 1.0
-----------

``make signoff THREADS=7`` ran from a clean clone of commit ``e8e0301``
into an empty build folder, in 72.6 minutes: synthesis, layout of every
level through its ECO stage to GDS, views and the hand-off folder, the three
sign-off runs (partitions side by side, then the top), and the project's own
checks. Every DEF, netlist and SPEF equals the working build's.

.. code-block:: text

   SIGNOFF PASS sge_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   48 passed, 0 failed
   MODEL CHECK PASS
   damaged model (s_axis_tvalid setup +50 ps at SS) refused as expected
   2405 passed, 0 failed
   TARGETS PASS
   TARGETS CASE refused as expected
   SCAN SHIFT PASS
   SCAN SHIFT FAILS AS EXPECTED on chains [0, 2, 4, 6, 9]
   XCHECK PASS
   LATENCY PASS
   13 passed, 0 failed

``lock`` and ``record`` are not applicable in the clone, which has no
locked originals beside it and writes the figures (``--record``). The
sign-off command was then run with ``--release`` on each level of that
build, from the working tree at the same commit beside the locked limits,
with the build folder pointed at the clean build and the recorded
``runs/signoff.csv`` in place:

.. code-block:: text

   signoff run signoff/LEVEL.toml --release -j N --out build/signoff/release/LEVEL
   SIGNOFF PASS sge_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold (FF)
     - Drop (VDD, VSS)
     - Power
     - Placed cells
     - Mutants (all, control)
     - Lines, branches
   * - ``sge_tile``
     - +30.2 ps
     - +24.4 ps
     - 0.455%, 0.457%
     - 31.5 mW
     - 22,593
     - 27 of 30, 20 of 20
     - 100%, 100%
   * - ``sge_merge``
     - +90.9 ps
     - +25.8 ps
     - 0.258%, 0.230%
     - 17.7 mW
     - 5,654
     - 29 of 30, 20 of 20
     - 99.1%, 99.0%
   * - ``sge_top``
     - +76.0 ps
     - +24.8 ps
     - 1.17%, 1.38%
     - 189.3 mW
     - 45,585
     - 28 of 30, 18 of 20
     - 100%, 100%

The top's setup slack is 13.5 ps below the fourth round's (+89.5 ps): its
ECO now also runs the electrical repair, whose 75 buffers on the bus
segments cost 4.6 ps on the router's extraction. The project's steps gave:
flat timing on the sign-off runs' parasitics (``func`` setup +30.2 ps at
SS, hold +52.8 ps at SS and +24.4 ps at FF; ``shift`` setup +4,124 ps; no
failing endpoint), the bus plan (every segment positive, worst setup
+119.3 ps from the top to tile 0, worst hold +39.9 ps from the merge
partition to the pair queues), the model check (48 comparisons, the largest
difference 2.47 ps, at the ``s_axis_tvalid`` setup at SS, against 10 ps),
the targets (partitions' registers from 10.8 ps ahead to 1.3 ps behind the
top's, 40.0 ps spread over every flop, SLVT 7.2%, 2.5% and 3.4% of the
cells and 5.8% over the engine), the scan flush of all 16 chains, the
four-state reset check, and the latency testbench on the RTL and on the
routed top netlist.

The hand-off folder holds the 14 listed files and ``contents.txt``. Its
``bus_plan.rst`` is the release commit's.

DRC coverage of the release layouts
-----------------------------------

The kit's DRC runs on a sample of the die's 10 um windows in each sign-off
run: 36 of the tile's 180, 36 of the merge partition's 48 and 224 of the
top's 1,120. The release layouts were drawn again with distinct seeds, each
into a folder of its own outside the build::

    signoff run signoff/LEVEL.toml --only drc --seed N -j J --out DRAWS/LEVEL.seedN

``flow/drc/windows.py`` then counted the windows that the release build's
run and the draws covered (every run repeats the release run's draw without
a seed, so that draw is counted once). No draw found a marker.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Runs counted
     - New windows from each seed
     - Checked
     - Unchecked
     - Time a draw
   * - ``sge_tile``
     - 180
     - release run, seeds 1 to 8
     - 21, 14, 4, 4, 4, 6, 1, 5
     - 95
     - 85
     - 12 to 16 min at 4 cores
   * - ``sge_merge``
     - 48
     - release run, seeds 1 to 7
     - 4, 4, 2, 0, 1, 0, 0
     - 47
     - 1
     - 14 to 18 min at 2 cores
   * - ``sge_top``
     - 1,120
     - release run, seeds 1 and 2
     - 97, 72
     - 393
     - 727
     - 26 min at 12 cores

The draws are not spread evenly. After the first two or three draws of a
partition each further draw found only 0 to 6 new windows, and the windows
left are mostly over the macro columns and along the edges, where the
sample rarely falls. The tile's windows, north up, with the times each was
checked (``flow/drc/windows.py --map``):

.. code-block:: text

   ........1...
   .....11.....
   ...223222...
   ...35354....
   ...2685721..
   .11.655511..
   ...36585111.
   ...457482...
   2..4577641..
   .2.345373.11
   112746452335
   111234255432
   .....164456.
   .11.1..1....
   1...........

The top's draws fall mostly on its own logic at the west end. The windows
over the four tiles hold the tile's layout, which the tile's own draws
cover as above.

At the rate of the last draws, the tile's 85 remaining windows would take
some 20 more draws (about five hours at four cores), and the top's 727 more
than ten draws at 12 cores, with the rate still falling. The merge
partition's last window was not drawn in four draws. The draws stopped
there, and the windows that no draw covered are unchecked. Seed 1 of the top
ran niced at three cores beside the release runs and took 95 minutes.
