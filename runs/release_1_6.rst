Release 1.6: four port faults and the shift models
==================================================

Release 1.6 mends four places where release 1.5's RTL broke *Caverna-SGE
interface* at the engine's ports, and adds timing models of the ``shift``
mode to the hand-off. The merge partition and the top are synthesized,
placed and routed again; the tile's RTL and layout are release 1.5's. This
record gives each fault with its cause, fix and test, the layout of the new
RTL, the sign-off of every level, and what failed or went unchecked.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
     - Test, and what it gives on release 1.5's RTL
   * - A window is refused (``ERROR`` bit 7) for an empty A row whose
       ``start`` lies past the window
     - the merge's window check compared every row's end with the window's
       limit, with only the below-base test qualified by a non-zero count
     - an empty row's end is taken as 0
     - ``empty row at compute start``: 0 of 24 beats out, ``ERROR``
       ``0x80``
   * - A read of ``ERROR`` in the first ``pclk`` cycle after a
       ``CLEAR_ERRORS`` write returns the cleared causes (and likewise the
       counters after ``CLEAR_COUNTERS``)
     - the control receiver acknowledged at once, while the hold registers
       kept a snapshot captured before the clear took effect, which the APB
       side copied after the write had completed
     - a clearing request is acknowledged only once the APB side has
       copied a snapshot captured from the second ``clk`` edge after the
       request was applied
     - ``error clear`` and ``counter clear``, 30 rounds each: ``ERROR``
       ``0x03`` in every round
   * - After a core reset with no ``clk`` edge inside it, two beats of the
       abandoned row packet leave ``m_axis`` 4 to 6 cycles after the release
     - the top's registers were reset on two edges only, while tile k takes
       its reset through the spine k + 2 edges later, so the drain register
       took tile 0's last beat from before the reset
     - the top's registers stay in reset five edges past the synchronizer
       (``HOLD_EDGES``), and the stream guard counts five fewer, so the
       ports open at the same edge as before
     - ``core reset pulse`` (300, 50 and 600 ps between edges, 600 ps over
       one): ``m_axis_tvalid`` 1 five cycles after the release
   * - After ``presetn``, the first reads of ``STATUS`` return a snapshot
       as old as the APB reset (busy 0 while a window computes)
     - the APB side held its acknowledge low during the reset, the core
       captured once at its start and held that request, and the first copy
       after the release set the copy flag
     - the copy flag is set only by a request that rose after the APB side
       saw the request low, two edges or more after the release
     - ``presetn in a job`` (40, 70 and 100 ``pclk`` cycles):
       ``STATUS 0x0F0`` while a window computes

Each test is a check of the reset and counter-clear bench
(``tests/power/sge_tb_rules.svh``, vectors from
``tests/power/vectors/gen_vectors.py``), written from the interface. Four
planted patches put each fault back into a copy of the RTL, and
``make bench-power-fails`` requires each copy to end the bench with BENCH
FAIL; each was caught by the check of its own rule, and the three earlier
planted faults still are. The bench now runs at 800 ps.

A clearing ``CTRL`` write now takes 9 to 14 ``pclk`` cycles from its setup
phase to ``apb_pready`` (66 writes, at 0.8 and 0.889 ns), against about
four before: it waits for up to two rounds of the snapshot handshake. After
a short ``presetn`` pulse the first snapshot read that passes starts at edge
9 to 11 (release 1.5: 4 to 8), within the 12 ``pclk`` cycles of the
interface. The interface and the plan state both bounds.

The locked testbench's race
---------------------------

With the four fixes alone, the locked testbench's run ``apb_snapshot``
failed::

   18778.8 ns ERROR in case core_reset_flag_clear: stream port open -1 cycles after rst_n rose

The case lowers ``rst_n`` 0.5 ns after a ``pclk`` edge. At 800 ps that
instant is also a ``clk`` edge on every second ``pclk`` cycle, and the bench
reads ``s_axis_tready`` at that ``clk`` edge. The synchronizer's
asynchronous clear acts as a register update, after the bench's read in the
same time step, so the port still read 1. The longer clearing writes and
APB reset copies moved the case by 187 ``pclk`` cycles, an odd number, onto
such a cycle (release 1.5 ran it at 16,368.3 ns, on the other parity). Five
variants of the fixes (the copy flag's wait of 0, 1 or 2 edges, the clear's
settling of 1 or 2 edges, ``HOLD_EDGES`` of 4, 5 or 6) all started the case
at the same edge, since every duration in it is counted in ``pclk`` cycles.
Each reset synchronizer's output is now its second stage gated by the pin
itself, so the ports fall in the same time step as ``rst_n``, and all nine
runs pass. In hardware the ports fall with the pin as before, and the
model's arcs from ``rst_n`` to ``s_axis_tready`` and ``m_axis_tvalid`` run
through the gate. Sign-off's crossing check then finds the raw pins reaching
the 325 registers that the synchronized resets clear (``presetn`` to
``u_regs.u_apb.snap_ack``, ``rst_n`` to ``u_reset.hold_count``). The gate
can only lower a reset, which the synchronizer's asynchronous clear already
did at any time, and the release still comes from the second stage on a
clock edge, so both are listed as crossings of scheme ``other``, which the
check takes on their reason and prints as not verified. A version with the
pin in the two ports' gates alone kept the crossings verified, but its top
layout left the stream inputs 49 and 53 up to 33.3 ps short of release
1.4's SS arcs within the setup guard, and was dropped. The bench itself still has the race: a later change that starts
the case at a ``clk`` edge and reads a port that falls through a register
would fail it again.

Cycle comparison with release 1.3
---------------------------------

``make compare-cycles`` runs every bench run and the latency bench on
release 1.3's RTL and on this one. Seven runs now differ from their first
clearing ``CTRL`` write or their first snapshot read after ``presetn``, for
example::

   workload     DIFFERS    line 8128
                  reference: pclk 2131 apb write 004 ready 1 pslverr 0 data 00000000
                  candidate: pclk 2138 apb write 004 ready 1 pslverr 0 data 00000000
   apb_snapshot DIFFERS    line 536
                  reference: pclk 270 apb read  008 ready 1 pslverr 0 data 000002f1
                  candidate: pclk 270 apb read  008 ready 1 pslverr 1 data 00000000

Those seven are now held to the same output beats in the same order,
without times, and give the same beats at 0.889 and 0.8 ns. ``capacity``,
``stalls`` and the latency bench stay identical cycle for cycle, and the
planted one-cycle delay of the window start is caught in them (and in
``core_reset`` and ``review`` by their beats). The comparison no longer
shows that the cycles of the seven runs are unchanged, only their output.

Shift models
------------

The hand-off's models were written with the ``func`` constraints only,
which take the scan inputs' setup off, so they gave ``scan_in`` hold groups
alone. The views are now written once more with the ``shift`` constraints
(``clk`` and ``pclk`` at 10 ns, ``scan_en`` and ``scan_mode`` high), each
level reading the partitions' own ``shift`` views, and the hand-off holds
``sge_top_shift_ss.lib``, ``_tt`` and ``_ff``. ``make check-shift-models``
finds setup and hold arcs at all 16 ``scan_in`` pins and clock-to-output
arcs at all 16 ``scan_out`` pins at each corner, and refuses the ``func``
models (``scan_in[0]`` has no ``setup_rising`` arc to ``clk``).

Layout
------

The tile's RTL is unchanged, and its final DEF equals release 1.5's
(``a0f4bcb9``). The merge partition and the top were synthesized and laid
out again with release 1.5's flow. The top's runs, each from the stage
that changed:

.. list-table::
   :header-rows: 1

   * - Run
     - Top after the ECO (router)
     - Boundary stage
     - Top at its end (router)
   * - the four fixes, release 1.5's flow
     - +27.7 ps
     - ``s_axis_tdata[53]`` 5.76 ps past its FF arc; ``m_axis_tready``'s
       pin buffer took its path from +29.7 to +8.4 ps
     - +8.21 ps
   * - trial: the stream input registers held in a region by the west
       edge
     - +39.7 ps
     - six stream inputs short at SS, the worst by 41.7 ps
     - (stopped)
   * - with the pin in the synchronizer's output and a heavy pin left
       unbuffered where
       its setup is short
     - +27.3 ps
     - no table past 1 ps
     - +15.95 ps, on the ingress decode from ``in_data[16]``
   * - the ECO keeps 40 ps of setup, its hold repair 35 ps
     - +39.2 ps
     - ``s_axis_tdata[53]`` 3.52 ps past its FF arc, short of one fine pad
       cell's step within the guard
     - +25.91 ps
   * - the boundary stage resizes the pads of ports still short
     - +39.2 ps
     - no table past 1 ps
     - +22.85 ps, on ``s_axis_tdata[53]``
   * - trial: the pin in the two stream ports' gates alone, not in the
       synchronizers
     - (not kept)
     - the stream inputs 49 and 53 up to 33.3 ps short at SS
     - (stopped)
   * - release 1.6: the run before the trial, built again
     - +39.2 ps
     - no table past 1 ps
     - +22.85 ps, on ``s_axis_tdata[53]``

The ingress decode path stood at +45.8 ps before the ECO's hold repair, at
+27.3 ps after it, and at +17.2 ps on the finish stage's extraction. Hold
repair had kept 25 ps of setup on its own estimate, and the two
extractions differ by some 10 ps on that path; the top's ECO now keeps
40 ps in its setup rounds and 35 ps in its hold repair. The partitions keep
25 ps. The region trial moved the input budgets' reference register and
left the long pin wires in place, and was dropped.

The last trim resized one buffer of ``s_axis_tdata[53]``'s pads. The port
runs closest to both bounds: its setup is the top's worst and its FF hold
arc stands nearest release 1.4's.

Sign-off
--------

The build ran ``make flow-all`` and every step of ``make signoff
THREADS=4`` at ``4873ce2``, one by one in one build folder; the partitions'
and the top's sign-off runs, their ``--release`` runs beside the lock, and
the project's checks. Flat timing, its floor, the bus plan and the targets
ran again at ``ace4224``, which changes only how they choose each level's
netlist and DEF, and release 1.6 is that commit. The figures below come from
this build.

::

   SIGNOFF PASS sge_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   599 arcs in the reference, 599 in the new models, 2396 tables compared, 2396 moved, 0 arcs over the limit
   BOUNDARY PASS
   530 port registers, mean 424.06 ps over 8178 clock pins, largest offset 17.54 ps at u_ingress.in_data[62]$_DFF_P_, 56 over 10.0 ps
   PORT REGISTERS FAIL
   MARGIN FLOOR PASS
   SHIFT MODELS PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``a5a46bf``)
     - Release 1.6 (``4873ce2``)
   * - Setup at SS, tile, merge, top
     - +49.9, +72.0, +22.6 ps
     - +49.9, +57.8, +23.5 ps
   * - Hold at FF, tile, merge, top
     - +15.235, +15.222, +15.193 ps
     - +15.235, +15.15, +14.90 ps
   * - Flat timing, setup at SS, hold at SS and FF, ``shift`` setup
     - +27.3, +30.0, +15.2, +3,806.5 ps
     - +30.7, +35.1, +15.2, +3,799.4 ps
   * - Hold buffers, engine; tile, merge, top
     - 14,340; 2,359, 614, 4,290
     - 14,007; 2,359, 468, 4,103
   * - Engine standard-cell area
     - 17,816.2 um2
     - 17,736.4 um2
   * - Engine power, standard-cell leakage
     - 124.367 mW, 0.245 mW
     - 124.416 mW, 0.241 mW
   * - Static IR drop, top (VDD, VSS)
     - 0.96%, 1.03%
     - 0.82%, 0.96%
   * - Boundary against release 1.4, worst table
     - 0.87 ps (4 the wrong way)
     - 0.24 ps (5 the wrong way)
   * - Port registers, largest offset from the mean
     - 7.91 ps
     - 17.54 ps (56 over 10 ps)
   * - Model check, largest difference
     - 2.93 ps
     - 2.48 ps
   * - Mutants, top / tile / merge (all, control)
     - 28/30 18/20, 28/30 20/20, 29/30 20/20
     - 28/30 18/20, 28/30 20/20, 28/30 20/20
   * - DRC windows, tile / merge / top
     - 101/180, 48/48, 512/1,120
     - 101/180 (same layout), 47/48, 224/1,120

What failed or went unchecked
-----------------------------

- ``make check-port-registers`` failed: 56 of the top's 530 port registers
  stand more than 10 ps from the register mean, the largest 17.54 ps. The
  input registers' latency of +2 ps was set from release 1.5's trees; this
  tree needs its own figure, which takes a new tree and sign-off of the top.
  Its failing case failed with it, since the check already refuses the
  undamaged layout.
- The top's hold at FF is +14.90 ps at the A value macro's write data pin,
  0.10 ps short of the +15 ps target; flat timing reads +15.2 ps.
- ``make flat-timing``, ``flat-floor`` and ``targets`` first took the placed
  top by file date (hold -11.1 ps at FF with ideal clocks), because the
  top's placement had run again with an unchanged result after its routing.
  ``ace4224`` makes them take the routed level whenever there is one, and
  run again at that commit all three pass with the figures above.
- The top's first ``--release`` run failed its record check: it compared
  ``excepted_endpoints`` (2,488, from the listed reset crossings) with
  release 1.5's recorded 1,828 while the normal run of the same build was
  still to record the new figure. Run again on the same build once the
  figures were recorded, the top's ``--release`` run passed (30 checks).
- DRC: the top's sign-off runs checked 224 of its 1,120 windows, against
  release 1.4's 461 and release 1.5's 512; no seeded draw of the new top was
  made. The merge partition's runs and eight draws checked 47 of 48.
- The setup arcs, maximum clock-to-output and pin capacitances were not
  compared with release 1.5's models, as no release 1.5 hand-off was built
  beside this one.
- New mutant survivor 18 of the merge partition: ``pointer_count[13]`` stuck
  at 0 in the empty-row test of the window check. It differs only for an A
  row count of 8,192 or more with no lower bit set, which the ingress's
  pointer range check refuses (``ERROR`` bit 5) before any window can use
  it; no test can reach it, and this is an argument, not a proof. The top's
  survivor 15 is release 1.5's 14 (a clock gate's clock inverted at
  ``u_ingress.g_skid[1]``) under a new number.
- The locked testbench keeps its race at ``rst_n``'s fall, and seven runs
  of the cycle comparison are held to their output beats only.
