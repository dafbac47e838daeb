First synthesis of every level
==============================

Synthesis took the three levels from the first complete RTL at the slow
corner (SS, 0.63 V, 100 C), with the functional constraints at 889 ps. The top
was built with both partitions as black boxes. Registers keep their RTL names
and polarity, and instantiated clock gates are kept. The netlists carry no
scan yet, because the layout flow swaps and stitches the scan flops.

The RTL was still being edited while these runs were made, so the figures
belong to the working tree of that time and not to a landed revision. Macro
timing rests on the typical-only fakeram views and is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Logic area (um2)
     - Macros
     - Total area (um2)
     - SLVT share
     - Slack, estimate
     - Slack, ideal clock
   * - ``sge_tile``
     - 13,009
     - 4,296
     - 2,171.8
     - 4
     - 8,241.5
     - 9.7%
     - 0 ps
     - -67.4 ps
   * - ``sge_merge``
     - 3,520
     - 1,253
     - 601.9
     - 4
     - 1,977.8
     - 1.9%
     - 5 ps
     - 16.6 ps
   * - ``sge_top``
     - 22,080
     - 8,496
     - 3,830.7
     - 6
     - 12,086.4
     - 1.8%
     - 4 ps
     - -61.5 ps

The estimate counts wires, the clock tree and port buffers as the layout is
expected to give them. The ideal-clock slack times fan-out wires alone and is
the more pessimistic figure. Neither is a sign-off slack, and hold is not
timed in synthesis.

Placed as planned, the engine holds 4 x 13,009 + 3,520 + 22,080 = 77,636
cells before scan, clock tree and repair, against the plan's 122,000. Every
level is well below the locked cell counts (46,000, 36,000 and 24,000).

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Area (um2)
   * - ``sge_tile``
     - ``u_array``
     - 6,114
     - 954.7
   * -
     - ``u_accumulate``
     - 3,474
     - 588.5
   * -
     - ``u_pair_fifo``
     - 1,094
     - 313.5
   * -
     - ``u_drain_station``
     - 786
     - 158.4
   * -
     - ``u_dispatch_station``
     - 270
     - 78.5
   * -
     - ``u_drain``
     - 89
     - 18.9
   * -
     - own logic
     - 1,177
     - 58.9
   * - ``sge_merge``
     - ``g_row[*].u_cursor``
     - 1,384
     - 231.1
   * -
     - ``u_issue``
     - 807
     - 158.6
   * -
     - ``u_fetch``
     - 376
     - 88.6
   * -
     - own logic
     - 870
     - 114.4
   * - ``sge_top``
     - ``u_egress``
     - 6,049
     - 1,408.4
   * -
     - ``u_dispatch``
     - 5,671
     - 920.7
   * -
     - ``u_regs``
     - 3,138
     - 446.1
   * -
     - ``u_ingress``
     - 2,987
     - 552.1
   * -
     - ``u_drain``
     - 2,802
     - 407.3
   * -
     - ``u_window``
     - 128
     - 22.0
   * -
     - ``u_reset``
     - 35
     - 6.6
   * -
     - own logic
     - 1,264
     - 67.0

Observations
------------

- The tile comes out at 13,000 cells against a plan of 23,000, and the merge
  partition at 3,500 against 18,000. The top's own logic is 22,000 against the
  revised estimate of 15,000, with the egress FIFO and the dispatch queues as
  its largest units. The outline has to be derived from these measured areas.
- The tile's latest path runs through a processing element, from an operand
  register through the product tree into ``product_stage``
  (``u_array.g_row[3].g_column[3].u_pe``), 67 ps short at ideal clocks. The
  top's latest path at ideal clocks runs from ``u_drain.state`` to
  ``u_drain.mask``, and in the estimate from ``u_ingress.item_valid`` to
  ``u_ingress.item_word``.
  Both are met only by the estimate's margin of 0 to 5 ps, so they will have
  to be watched after placement.
- SLVT stays far below its 35% limit on every level.
- An earlier run of the top warned that the egress read an entry past the
  end of a 14-entry array, where simulation gives x and a netlist any value.
  The RTL of the last run no longer does.

Array size
----------

``MACS_PER_TILE`` stays at 16. The tile comes out at 13,000 cells with the
4x4 array, of which the array is 6,100. A 4x2 array would take about half of
those away and leave the tile near 10,000 cells, further from the mission's
23,000 a tile and 122,000 placed, and it would halve the engine's peak rate
to one pair every two cycles. The 8-MAC variant is therefore not built, and
the tile's RTL builds the 4x4 array only.

Equivalence and constraints
---------------------------

Each synthesized netlist was proved equal to its RTL (exit 0), with the
macros and, at the top, the partitions compared at their pins. The top's job
runs with both clocks and without the control rule, so glitches and clock
crossings are not covered by it.

The placed netlists of the tile and of the merge partition, with their scan
chains stitched, were also proved equal with ``scan_en`` held at 0 and the
scan outputs left out. A copy of the tile netlist with one AND gate changed
to an OR gate was refused (exit 1, differences at the write enable and
address of ``u_psum_0``), so the job does find a fault.

The early sign-off run accepted the constraints of every level, on the
synthesized netlists and on the placed DEFs (lock, sdc, constrained and
exceptions pass). The first runs had failed for two reasons, both mended:

.. list-table::
   :header-rows: 1

   * - Level
     - First run
     - Cause and fix
     - Last run
   * - ``sge_tile``
     - sdc failed: ``tile_id`` and, in shift, every bus port had a delay but
       no budget entry
     - Budgets are given as shares of the cycle, which hold in both modes,
       and ``tile_id`` got its own entry
     - PASS (PARTIAL)
   * - ``sge_top``
     - sdc failed: "derated 5%, with a typical view only" on every partition
       instance
     - The flow had written a slow view alone, and the configuration had
       given it for all three corners. Sign-off takes identical views as typical. With the
       flow's three views, or with none before they exist, it passes
     - PASS (PARTIAL)

The top's run notes that ``rst_n`` and ``presetn`` are timed by their
maximum delays alone, with no port budget, which is intended.

Not run
-------

- Hold, scan shift timing and anything after placement.
- The equivalence of the top's placed netlist.
