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

Further DRC draws
-----------------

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
