Release 1.1: ECO on the APB snapshot registers
==============================================

Release 1.0 answered a read of ``STATUS`` after an APB reset alone with 0 and
no error until the next snapshot arrived, so a driver that reset its APB
bridge in mid-job could read busy as 0 and start a second job. Release 1.1
refuses reads of the snapshot registers with ``apb_pslverr`` until a copy is
valid again, and ``ID`` reads ``0x5C6E0101``. The change is an ECO on
release 1.0's final top database. The frozen sources and scripts stay as
they are, and the RTL and testbench changes are patches in ``eco/``.

The change
----------

One ``pclk`` flop (``u_regs.u_apb.copy_valid``) is cleared by the APB reset
and set when a snapshot is copied. In the patched RTL it adds one term to the
slave's ``refused`` signal, for reads of word addresses 2 to 11 while the
flag is clear. The patched RTL's synthesis grows the APB slave from 1,101 to
1,117 cells and is the reference for equivalence.

On the layout the change is mapped onto the existing logic by
``flow/sge_top/eco_apb.tcl``, because copying the new synthesis's cones in
would leave the old ones behind, and no start cell may be removed. A refused
read forces address bit 11 high at the old decode, which then sees an
unmapped address and gives read data 0, ``pready`` in the first cycle and no
effect. The error is added to the next state of ``apb_pslverr`` and bit 0 of
an ``ID`` read to that of ``apb_prdata[0]``. The flag's reset is the APB
reset as the other registers see it, including the scan bypass of its
synchronizer.

.. code-block:: text

   eco: 1 loads of apb_paddr[11] moved to the forced address
   eco: copy flag clocked from clknet_leaf_3_pclk beside u_regs.u_apb.copy_counters\[77\]$_DFFE_PP_
   eco: copy flag stitched after u_regs.u_apb.apb_prdata[29]$_DFFE_PP_, before u_regs.u_apb.apb_prdata[2]$_DFFE_PP_, chain 15 now 323 flops
   eco: 23 cells added, 45 nets to route

The 23 cells are the flag (``SDFHx1``), its next-state logic (4 gates), the
reset (3), the address decode (7), the refused term (2), the error and
``ID`` terms (5) and the forced address bit (1). Every start cell was locked
while they were legalized, and the largest move of a new cell from the mean
of its pins was 1.9 um. The 45 nets whose pins changed lost their wires and
were routed again. The router's first iteration left 6 violations and its
second none, and its check of the final database found nothing.

Before and after
----------------

From ``build/sge_top_eco/eco.rpt``, which compares the start copy with the
ECO's final database, each with its own extraction by the router. The ECO
added 23 cells and resized, moved and removed none. It took 39 fill cells
out, put 38 back and replaced 12 by another size, and rerouted 51 nets, 23 of
them new.

.. list-table::
   :header-rows: 1

   * - Slack
     - Start (release 1.0)
     - Release 1.1
   * - ``func`` setup at SS (ps)
     - +73.8
     - +73.8
   * - ``func`` hold at SS (ps)
     - +59.2
     - +54.6
   * - ``func`` setup at FF (ps)
     - +267.6
     - +267.6
   * - ``func`` hold at FF (ps)
     - +25.4
     - +21.7
   * - ``shift`` setup at SS (ps)
     - +4,096.1
     - +4,096.1
   * - ``shift`` hold at SS (ps)
     - +59.2
     - +54.6
   * - ``shift`` setup at FF (ps)
     - +4,493.7
     - +4,493.7
   * - ``shift`` hold at FF (ps)
     - +25.4
     - +21.7

The worst hold after the ECO is the new scan path from the flag to
``apb_prdata[2]``'s scan input, which the flow's constraints time in both
modes because they leave ``scan_en`` free. It is met without a buffer, so
none was added.

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=7`` ran on a clean clone of commit ``bd00041`` into
an empty build folder, in 89 minutes: release 1.0's synthesis and layout of
every level, the check of its databases against ``eco/release_1_0.sha256``,
the partitions' sign-off runs side by side, the reference synthesis of the
patched RTL, the ECO with its views and report, the ECO's sign-off run and
the project's checks on release 1.1. The ECO's DEF, netlist and chain
listing equal those of the working build, which ran at other thread counts.

.. code-block:: text

   release 1.0 databases equal their recorded checksums
   SIGNOFF PASS sge_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  frozen       7 of 7 items passed, 302 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          7 of 7 items passed, 979 s
   PASS  mutants      2 of 2 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 3285 s
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sge_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   MODEL CHECK PASS
   damaged model (s_axis_tvalid setup +50 ps at SS) refused as expected
   LATENCY PASS
   TARGETS PASS
   TARGETS CASE refused as expected
   SCAN SHIFT PASS
   SCAN SHIFT FAILS AS EXPECTED on chains [0, 2, 4, 6, 9]
   SCAN SHIFT FAILS AS EXPECTED on chains [15]
   XCHECK PASS
   XCHECK PASS
   LATENCY PASS
   19 passed, 0 failed

The ECO's goals read 23 cells added (at most 32), 0 moved and 0 removed.
Its sign-off figures are setup +76.7 ps and hold +20.7 ps (FF), drop 1.17%
on VDD and 1.38% on VSS, and 189.3 mW. Flat timing of release 1.1 gives
setup +30.2 ps, hold +52.7 ps (SS) and +20.7 ps (FF), and ``shift`` setup
+4,117 ps. The bus plan's segments keep release 1.0's slacks. The mutants of
the patched RTL are caught 28 of 30 and 18 of 20, with release 1.0's four
survivors (13, 20, 104, 107). The models moved as the integration notes
list, and the LEF equals release 1.0's.

The sign-off command was then run with ``--release`` on ``sge_tile``,
``sge_merge`` and ``sge_top_eco`` against that build, in a checkout of
commit ``3cb49f5`` (which adds the ECO's row to ``runs/signoff.csv``) beside
the locked limits. Release 1.0's own ``signoff/sge_top.toml`` ran once more,
without ``--release``, on the working build, whose databases equal that
build's by checksum (the last line):

.. code-block:: text

   SIGNOFF PASS sge_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 329 s
   PASS  drc          3 of 3 items passed, 1966 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What failed on the way
----------------------

- The first ECO moved every pin of the address bit 11 net to the forced
  net, the port buffer's output among them. The sign-off's structure check
  found an undriven input and a net with two drivers. Only input pins move
  now.
- The new nets were first named after their function in the slave's name
  space (``u_regs.u_apb.access`` among them, which is also a signal of the
  RTL). With those names the ``rtl`` check reported the flag's next state as
  different from the RTL, while ``equiv`` against the patched synthesis and
  the equivalence checker against the patched RTL (``make eco-equiv``)
  both passed. With every new net named ``eco_NAME_y`` the ``rtl`` check
  passes. We take the cause to be the check's use of equal names as cut
  points, and did not look further.
- The frozen table first listed the flag's clock pin under ``except``. The
  check names the flop itself as the added sink, and that is what the table
  now lists.

Release 1.0 cases whose outcome changed
---------------------------------------

The reference model gives the packets, the status flags and the error
causes, which the change leaves as they were. It does not model the APB
timing or ``ID``, so it needs no change, and the vectors in ``tests/cases``
serve both releases.

The testbench patch (``eco/bench.patch``) and the reset check's patch
(``eco/xcheck.patch``) change these release 1.0 checks:

- ``ID`` reads ``0x5C6E0101`` in ``+test=malformed`` (two reads),
  ``+test=core_reset`` (after each core reset, and the read during a core
  reset) and in the four-state reset check.
- ``+test=apb_reset``: the ``ERROR`` reads after the APB reset accepted 0
  without error, which is the behaviour that release 1.1 removes. Each read
  must now give either ``apb_pslverr`` with 0, or the value without error.

The new run ``+test=apb_snapshot`` covers ``presetn`` alone in mid-job with
a ``STATUS`` read in the first cycle after release (refused, then retried
until it reads busy and counters that the core had), power-on with both
resets in either release order, a core reset arriving while the flag is
clear, a ``STATUS`` write and a ``CTRL`` write in the first cycle after
``presetn``, ``ID``, reads across the copy edge, and every snapshot
register. It fails on release 1.0's RTL (``STATUS`` read as 0 without error
in mid-job), and on copies of the patched RTL with the flag never cleared,
reads never refused, writes refused while the flag is clear, and the data
copied a cycle after the flag.

Unchecked
---------

- The ECO's DRC run checked 224 of the top's 1,120 windows. The seven
  windows that hold the new cells were all among them (found with
  ``flow/drc/windows.py``'s window placement against the new cells'
  positions); the windows that only the 51 rerouted nets cross were not
  listed, and no seeded draw was run on the 1.1 top.

- Mutants are drawn over the whole patched RTL, and the bars hold, but no
  mutant of the new logic is forced into the draw.
- The bench runs at the nominal clock ratio only. The copy's timing after
  an APB reset leans on ``pclk`` being far slower than three ``clk``
  cycles, as in release 1.0.
