Caverna-SGE integration notes
=============================

Caverna-SGE is delivered as a hard macro for the chip top, one of 32 beside
the dense tensor cores. It sits in a strip between the tensor-core cluster to
the north and the shared scratchpad to the south, and it connects to the NoC
router and the APB bridge on its west edge. Ports, packets and registers are
specified in *Caverna-SGE interface*.

Only the figures of a sign-off run stand. The sizes and budgets in
*Caverna-SGE design plan* are estimates. Every figure in these notes comes
from the release build, which is ``make signoff`` on a clean checkout of the
release commit. That run built the delivered views and signed off every
level, and the README names the commit. Each later sign-off run replaces
these figures with its own.

Release 1.7
-----------

Release 1.7 is release 1.6's RTL with the top laid out again from its clock
tree on. Its function, cycles, registers (``ID`` stays ``0x5C6E0103``),
clocks, constraints, outline, pins, partition outlines and LEF abstract are
release 1.6's, and the tile's and the merge partition's layouts are
release 1.6's, DEF for DEF. Release 1.7 is signed off at 800 ps at commit ``000170f``, from one ``make signoff`` on a clean checkout. What changes for the chip
team:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.7
   * - Function, registers, clocks, constraints, LEF abstract, pins
     - as in *Caverna-SGE interface*
     - unchanged
   * - Masks
     - the merge partition and the top new against release 1.5
     - the top's own layers new; the tile and the merge partition
       unchanged
   * - Top's port registers from the register mean
     - up to 17.54 ps late
     - all within 7.32 ps (input registers about 5 ps late, output registers near the mean)
   * - Scan chains
     - 16 chains
     - the same count, clocks and lengths; the top's chains in a new
       order, the partitions' unchanged; the top's listing and the
       patterns must come from release 1.7's netlist
   * - Engine power, workload at TT at 0.8 ns
     - 124.4 mW
     - 124.7 mW
   * - Static IR drop at the top (VDD, VSS)
     - 0.82%, 0.96%
     - worst rail 0.85%
   * - Timing models
     - ``func`` and ``shift`` at SS, TT and FF
     - the same files; hold arcs and minimum clock-to-output still within
       1 ps of release 1.4's at SS and FF; other arcs moved (below)
   * - Hand-off folder
     - ``build/sge_top/handoff`` of commit ``ace4224``
     - ``build/sge_top/handoff`` of commit ``000170f``

A chip that took release 1.6 takes release 1.7's top masks, netlist,
models and patterns together. A chip that closed hold against release
1.4's models keeps that closure: the boundary check holds release 1.7's
hold arcs and minimum clock-to-output to release 1.4's. Against release
1.6's models some hold arcs rose (below), so a chip that closed hold
against release 1.6's arcs must check them again.

Timing arcs of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-models OLD_HANDOFF=...`` against release 1.6's hand-off
(``4873ce2``) gives the largest entry of each port group's tables. Entries
that moved by more than 5 ps, at SS unless the row says FF:

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.6
     - Release 1.7
   * - ``clk`` minimum period
     - 765.9 ps
     - 753.2 ps
   * - ``s_axis_tvalid`` setup (rising)
     - 34.1 ps
     - 13.8 ps
   * - ``s_axis_tvalid`` hold (rising)
     - 201.1 ps
     - 217.0 ps
   * - ``s_axis_tlast`` setup (rising)
     - 0.2 ps
     - -9.0 ps
   * - ``s_axis_tlast`` hold (rising)
     - 236.2 ps
     - 249.6 ps
   * - ``s_axis_tdata`` setup (falling)
     - 52.0 ps
     - 45.5 ps
   * - ``m_axis_tready`` setup (falling)
     - 43.6 ps
     - 29.7 ps
   * - ``scan_in`` hold (rising)
     - 253.3 ps
     - 265.6 ps
   * - ``s_axis_tready`` clock-to-output (rising)
     - 903.5 ps
     - 843.2 ps
   * - ``m_axis_tlast`` clock-to-output (rising)
     - 798.1 ps
     - 814.0 ps
   * - ``apb_psel``, ``apb_paddr``, ``apb_pwrite`` setup (rising and
       falling)
     - 444.9 to 716.3 ps
     - 585.5 to 836.3 ps (up to +141.8 ps)
   * - ``scan_out`` clock-to-output from ``clk`` (falling)
     - 1,886.0 ps
     - 1,657.9 ps
   * - ``apb_psel``, ``apb_paddr``, ``apb_pwrite`` setup at FF
     - 247.3 to 385.8 ps
     - 299.9 to 441.3 ps

The stream input registers now stand about 5 ps after the register mean
and the output registers on it, where release 1.6 had the input registers
up to 17.5 ps late; the stream inputs' setup arcs therefore fell or rose
by the difference and the pads that follow it. The APB decode paths keep
some 4.8 ns of slack against the 4.5 ns budget, and the buffers that the
repairs gave them differ between layouts, hence the rise of their setup
arcs; every APB setup arc stays far inside the budget. Every other entry
moved by 5 ps or less. The files are ``runs/model_compare_1_7/``.

Release 1.6
-----------

Release 1.6 mends four faults of release 1.5 at the engine's ports and adds
timing models of the ``shift`` mode to the hand-off. Its function differs
from release 1.5's only where *Caverna-SGE interface* lists the changes of
release 1.6 (section *APB registers*); ``ID`` stays ``0x5C6E0103``, and the
clocks, constraints, outline, pins, partition outlines and LEF abstract are
release 1.5's. The tile's layout is release 1.5's, DEF for DEF; the merge
partition and the top are laid out again. Release 1.6 (commit ``ace4224``,
layout built at ``4873ce2``) passed sign-off at every level but missed
three targets of *Caverna-SGE design plan* at the top: port registers up
to 17.54 ps from the register mean, hold at FF of +14.90 ps, and 224 of
1,120 DRC windows checked; release 1.7 replaces its top. What
changes for the chip team:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - ``clk`` in ``func``, ``pclk``, ``shift``
     - 800 ps, 10 ns, 10 ns
     - unchanged
   * - LEF abstract, outline and pins
     - release 1.2's
     - unchanged, with release 1.2's checksum
   * - Masks
     - every layer new against release 1.4
     - the tile's layout unchanged; every layer of the merge partition and
       the top new
   * - Clearing ``CTRL`` write
     - about four ``pclk`` cycles
     - 9 to 14 ``pclk`` cycles, and no read after it returns a cleared
       cause or a counter from before the clear
   * - First snapshot read after ``presetn``
     - from edge 4 to 8, possibly holding a snapshot as old as the APB
       reset
     - from edge 9 to 11, always a snapshot taken after the release
   * - ``rst_n`` pulse with no ``clk`` edge
     - two beats of the abandoned output packet could leave
     - ports closed for 24 to 32 cycles, nothing of the abandoned packet
   * - Engine power, workload at TT at 0.8 ns
     - 124.4 mW
     - 124.4 mW
   * - Static IR drop (VDD, VSS)
     - tile 0.26%, 0.39%; merge 0.28%, 0.24%; top 0.96%, 1.03%
     - tile 0.26%, 0.39%; merge 0.23%, 0.22%; top 0.82%, 0.96%
   * - Scan chains
     - 16 chains
     - the same count and clocks; the tile's chains unchanged, the merge
       partition's and the top's in a new order, chain 15 at 326
       flops; the listings and patterns must come from release 1.6's
       netlists
   * - Timing models
     - ``func`` at SS, TT and FF
     - ``func`` and ``shift`` at SS, TT and FF; in ``func`` no hold arc at
       SS or FF past release 1.4's by more than 1 ps (worst 0.24 ps)
   * - Hand-off folder
     - ``build/sge_top/handoff`` of commit ``a5a46bf``
     - ``build/sge_top/handoff`` of commit ``ace4224``

A chip that took release 1.5 takes release 1.6's masks, netlists, models
and patterns together, and checks again the setup and slew arcs at the
engine's pins, which moved (below). A chip that closed hold against release
1.4's or 1.5's models keeps that closure: the boundary check holds release
1.6's hold arcs and minimum clock-to-output to release 1.4's.

Timing arcs of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-boundary`` compared the hand-off's SS and FF models with
release 1.4's arcs (``flow/handoff/release_1_4_arcs.tsv``). Of 2,396 tables
all moved, five the wrong way and by at most 0.24 ps; every other hold
arc fell and every other minimum clock-to-output rose. The setup arcs, the
maximum clock-to-output and the pin capacitances were not compared with
release 1.5's models in this build. The assertion arcs from ``rst_n`` to
``s_axis_tready`` and ``m_axis_tvalid`` now run through the gate on the
synchronizer's output. ``make check-model`` compared the SS and FF models
with flat timing at 48 points, the largest difference 2.48 ps (``m_axis_tvalid`` clock-to-output at SS).

Shift timing models
~~~~~~~~~~~~~~~~~~~

The ``func`` models (``sge_top_ss.lib`` and its corners) carry only hold
arcs at ``scan_in``, since ``func`` takes the scan inputs' setup off. A chip
times scan shift with ``sge_top_shift_ss.lib``, ``sge_top_shift_tt.lib`` and
``sge_top_shift_ff.lib`` (section *Hand-off*), which time ``clk`` and
``pclk`` at 10 ns with ``scan_en`` and ``scan_mode`` high.


Release 1.5
-----------

Release 1.5 is release 1.4 laid out again with a third of its hold buffers
and 29% of the top's repair buffers. It keeps release 1.4's RTL, function,
register map, cycles and constraints (``ID`` stays ``0x5C6E0103``), and
release 1.2's outline, pins, partition outlines and LEF abstract. Every
level was placed and routed again, so release 1.5 is a new mask set, and
its scan chain order and test patterns are its own. Release 1.5 is signed
off at 800 ps at commit ``a5a46bf``. What changes for the chip
team:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - ``clk`` in ``func``, ``pclk``, ``shift``
     - 800 ps, 10 ns, 10 ns
     - unchanged
   * - LEF abstract, outline and pins
     - release 1.2's
     - unchanged, with release 1.2's checksum
   * - Masks
     - every layer new against release 1.3
     - every layer new against release 1.4
   * - Engine power, workload at TT at 0.8 ns
     - 128.6 mW
     - 124.4 mW
   * - Standard-cell leakage at TT
     - 0.311 mW
     - 0.245 mW
   * - Static IR drop (VDD, VSS)
     - tile 0.27%, 0.41%; merge 0.27%, 0.22%; top 0.84%, 0.95%
     - tile 0.26%, 0.39%; merge 0.28%, 0.24%; top 0.96%, 1.03%
   * - Scan chains
     - 16 chains, each tile's two at 2,228 flops
     - the same count, clocks, lengths and parities in a new order; the
       listings and patterns must come from release 1.5's netlists
   * - Timing model, hold arcs and minimum clock-to-output
     - release 1.4's
     - none past release 1.4's by more than 1 ps at SS or FF (worst
       0.87 ps); nearly all lower or earlier (below)
   * - Timing model, setup arcs, maximum clock-to-output, pin capacitance
     - release 1.4's
     - moved both ways (below)
   * - Hand-off folder
     - ``build/sge_top/handoff`` of commit ``7348f79``
     - ``build/sge_top/handoff`` of commit ``a5a46bf``

Release 1.4 stays the 1.25 GHz part with its own masks. A chip may take
release 1.5 in place of release 1.4, since release 1.5 is signed off at
800 ps with its boundary held, once it has checked the setup and slew items
below at the engine's pins.

Power and IR feeds
~~~~~~~~~~~~~~~~~~

The supply pins, straps and feed points are release 1.2's. The engine draws
124.4 mW on the workload at TT and 0.8 ns against release 1.4's 128.6 mW,
and its standard cells leak 0.245 mW against 0.311 mW, so the chip grid
above the engine carries about 3% less current. The tiles draw 2.8 mW less
together, the top's own cells 1.5 mW less and the merge partition the same
(``runs/power_1_5.rst``). The IR analysis feeds each rail at the same 96
points; the top's drop rose from 0.84% and 0.95% to 0.96% and 1.03%, inside
the 2% limit.

Timing arcs of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every arc of the top's models moved, since every cell and wire is new. The
top's layout ends with a boundary stage that pads each port and edge to its
own release 1.4 arc, so that a chip closed against release 1.4's models
keeps its hold closure. ``make check-boundary`` compares the hand-off's SS
and FF models with release 1.4's arcs (``flow/handoff/release_1_4_arcs.tsv``,
the largest entry of each hold table and the smallest of each
clock-to-output table) and fails where a hold arc rises, or a minimum
clock-to-output falls, by more than 1 ps. On release 1.5 it passed: of 2,396
tables, 2,395 moved, and only 4 the wrong way, all at FF on stream data
inputs and by at most 0.87 ps (``s_axis_tdata[49]`` hold, falling). Every
other hold arc fell and every other minimum clock-to-output rose. Every
table is listed in ``runs/boundary_1_5.txt``.

The arcs that the boundary check does not bound moved both ways. ``make
compare-models OLD_HANDOFF=...`` with release 1.4's hand-off gives the
largest entry of each port group's tables at SS, TT and FF
(``runs/model_compare_1_5/``). The entries that matter most, at SS unless
the row says FF:

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.4
     - Release 1.5
   * - ``clk`` minimum period
     - 769.6 ps
     - 722.0 ps
   * - ``clk`` insertion, latest (``max_clock_tree_path``)
     - 456.5 ps
     - 445.3 ps
   * - ``s_axis_tdata`` setup (falling)
     - 23.9 ps
     - 53.1 ps
   * - ``s_axis_tvalid`` setup (falling)
     - -9.3 ps
     - 31.3 ps
   * - ``s_axis_tlast`` setup (rising)
     - -60.8 ps
     - -33.4 ps
   * - ``m_axis_tready`` setup (falling)
     - 26.1 ps
     - 52.6 ps
   * - ``m_axis_tdata`` clock-to-output (rising)
     - 861.4 ps
     - 898.6 ps
   * - ``m_axis_tlast`` clock-to-output (rising)
     - 779.7 ps
     - 803.2 ps
   * - ``s_axis_tready`` clock-to-output (rising)
     - 849.2 ps
     - 840.2 ps
   * - ``apb_psel`` setup (rising)
     - 359.1 ps
     - 386.9 ps
   * - ``apb_prdata`` clock-to-output (rising)
     - 465.6 ps
     - 474.5 ps
   * - ``scan_out`` clock-to-output from ``clk`` (falling)
     - 1,307.0 ps
     - 1,634.2 ps
   * - ``scan_out`` transition from ``clk`` (falling)
     - 567.0 ps
     - 1,297.8 ps
   * - ``s_axis_tdata`` hold at FF (falling)
     - 206.2 ps
     - 200.9 ps
   * - ``apb_pwdata`` hold at FF (falling)
     - 12.1 ps
     - 8.1 ps
   * - ``m_axis_tdata`` clock-to-output at FF (falling)
     - 473.0 ps
     - 505.2 ps

These are the largest entries of their tables, at the largest load and
slew of the table. The pads that hold the hold arcs lengthen the port
paths, so the stream inputs' setup arcs and the stream outputs' maximum
clock-to-output rose by up to about 40 ps. The engine is still signed off
against the budgets of *Port timing* (360 ps each side of the stream
ports), and the port registers stand within 7.91 ps of the register mean,
so a chip that keeps to those budgets is unaffected; a chip that closed
setup at these pins against release 1.4's model with less than those
budgets must check it again.

The scan ports' pads are long (up to 306 ps at SS on ``scan_out[7]``),
because release 1.4's scan chains ended at other flops with more delay.
``scan_out`` therefore ends on a long wire: its pin capacitance is up to
40.5 fF (release 1.4: 12.7 fF), and at the model's largest load its
clock-to-output reaches 1.63 ns and its transition 1.30 ns at SS. Both lie
far inside the 5 ns budget of the scan ports in ``shift``; a chip that
loads ``scan_out`` heavily must check its slew there.

Pin capacitances at SS moved as well. Forty input pins that had grown
heavy in release 1.5's first layout (up to 24 fF) now have a buffer at the
pin, so the heaviest ``s_axis_tdata`` pin is 5.2 fF (release 1.4:
17.3 fF), ``s_axis_tvalid`` 0.63 fF (6.0 fF) and ``scan_in`` 4.3 fF
(12.4 fF). Others rose: ``scan_mode`` to 22.3 fF (11.7 fF), ``clk`` to
14.8 fF (11.7 fF), ``scan_en`` to 10.0 fF (7.5 fF) and ``pclk`` to 7.5 fF
(6.0 fF). The chip's drivers of ``clk``, ``pclk``, ``scan_mode`` and
``scan_en`` see those loads.

Scan and test patterns
~~~~~~~~~~~~~~~~~~~~~~

Every level's chains are stitched again after the clock tree, by clock leaf
and placement. The 16 chains keep their clocks, lengths and parities (section
*Scan*), but the order of the flops within each chain is new, and the
listings in the hand-off give it. Release 1.5 is a new mask set, and its test
patterns must be generated from its own netlists. No pattern of release 1.4
applies.

Release 1.4
-----------

Release 1.4 is the 1.25 GHz grade of the engine: ``clk`` at 800 ps in
``func``. It is release 1.3's function, register map and cycles at every
port (``ID`` stays ``0x5C6E0103``), and it keeps release 1.2's outline,
pins, partition outlines and LEF abstract, which release 1.3 kept. Every
level was synthesized and laid out again, so release 1.4 is a new mask set.
What changes for the chip team:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ``clk`` in ``func``
     - 889 ps (1.125 GHz)
     - 800 ps (1.25 GHz); ``pclk`` and both clocks in ``shift`` stay at
       10 ns
   * - LEF abstract, outline and pins
     - release 1.2's
     - unchanged, with release 1.2's checksum
   * - Masks
     - release 1.2's base layers, 12 layers changed by the ECO
     - every layer new
   * - Engine power, workload at TT
     - 115.2 mW at 889 ps
     - 128.6 mW at 800 ps
   * - Static IR drop (VDD, VSS)
     - tile 0.22%, 0.33%; merge 0.40%, 0.40%; top 0.85%, 0.81%
     - tile 0.27%, 0.41%; merge 0.27%, 0.22%; top 0.84%, 0.95%
   * - Scan chains
     - 16 chains, release 1.2's order and lengths
     - the same chains, each tile's two now 2,228 flops long (2,148);
       patterns must come from the 1.4 netlists
   * - Timing model
     - release 1.3's
     - every arc moved (below)
   * - Hand-off folder
     - ``build/sge_top_eco/handoff`` of commit ``fced680``
     - ``build/sge_top/handoff``

Release 1.3 stays the 1.125 GHz part with its own masks. A chip at
1.125 GHz may take release 1.4 in place of release 1.3 only once release
1.4 is signed off at 800 ps, which the README states with its commit. Run at
889 ps, every internal path of release 1.4 gains 89 ps of setup, while its
hold checks and its port arcs do not depend on the period.

Power and IR feeds
~~~~~~~~~~~~~~~~~~

The supply pins and straps are release 1.2's, and the IR analysis feeds
each rail at the same 96 points (*Power*). The engine draws 128.6 mW
on the workload at TT and 0.8 ns, against 115.2 mW for release 1.3 at
889 ps, so the chip grid above the engine carries about 1.12 times
release 1.3's current. The SRAM allowance scales with the clock (3.34 mW for
each 64x256 macro, 2.78 mW for each 256x128 and 1.12 mW for each 256x32).

Timing arcs of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of the 1,196 arcs of the top's models moved against release 1.3's,
since every cell and wire is new. ``make compare-models
OLD_HANDOFF=...`` with release 1.3's hand-off gives the largest entry of each
port group's tables, corner by corner. The entries that matter most, at SS
unless the row says FF:

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.3
     - Release 1.4
   * - ``clk`` minimum period
     - 826.8 ps
     - 769.6 ps
   * - ``clk`` insertion, latest (``max_clock_tree_path``)
     - 459.4 ps
     - 456.5 ps
   * - ``m_axis_tdata`` clock-to-output
     - 853.8 ps
     - 861.4 ps
   * - ``m_axis_tvalid`` clock-to-output
     - 886.2 ps
     - 822.3 ps
   * - ``s_axis_tready`` clock-to-output
     - 913.4 ps
     - 849.2 ps
   * - ``s_axis_tlast`` setup
     - 53.6 ps
     - -13.4 ps
   * - ``s_axis_tvalid`` setup
     - -47.5 ps
     - -9.3 ps
   * - ``m_axis_tready`` setup
     - 61.0 ps
     - 26.1 ps
   * - ``apb_psel`` setup
     - 453.5 ps
     - 357.4 ps
   * - ``apb_paddr`` setup
     - 710.5 ps
     - 723.8 ps
   * - ``apb_pwdata`` hold at FF
     - +4.3 ps
     - +12.1 ps
   * - ``apb_psel`` hold at FF
     - +4.7 ps
     - +11.1 ps
   * - ``apb_pwrite`` hold at FF
     - +2.2 ps
     - +9.0 ps
   * - ``apb_paddr`` hold at FF
     - +11.6 ps
     - +3.1 ps

The stream arcs are the largest entries of their tables, at the largest
load and slew. The port registers stand within 10 ps of the mean clock
arrival at the top's registers, so the stream budgets of *Port timing*
hold at 800 ps with the 360 ps at the ports. The APB hold arcs at FF rise by
up to 8 ps, which the bridge's hold time at the engine's pins must cover.
Every APB setup arc stays far inside the 4.5 ns budget.

Scan and test patterns
~~~~~~~~~~~~~~~~~~~~~~

The top's and the merge partition's chains keep release 1.3's order and
lengths, and their listings are unchanged. Each tile's two chains grow
from 2,148 to 2,228 flops, since every PE registers its product in two rows
(26 flops in place of 16). The chain listings in the hand-off give each
chain's flops in order. Release 1.4 is a new mask set, and its test patterns
must be generated from its own netlists (``sge_top.v``, ``sge_tile.v`` and
``sge_merge.v`` of the hand-off). No pattern of release 1.3 applies.

Release 1.3
-----------

Release 1.3 is a metal-only ECO on release 1.2's signed-off top. The
outline, every pin, the partitions, the placement, the clock tree and the
LEF abstract are release 1.2's (the abstract has release 1.2's checksum,
which is release 1.1's). What changes for the chip team:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``ID``
     - ``0x5C6E0101``
     - ``0x5C6E0103``
   * - Access at an offset from ``0x030`` to ``0xFFC``
     - completes without error, reads 0
     - completes with ``apb_pslverr`` and read data 0, with no effect;
       ``apb_pready`` keeps its timing
   * - Masks
     - every layer
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 change; the base
       layers, M1, M8, M9 and both partitions do not
   * - Scan chains
     - 16 chains, lengths and parities in *Scan*
     - the same order, lengths and parities; the top's test patterns must be
       generated again from the 1.3 netlist
   * - Timing model
     - release 1.2's
     - the APB input arcs below moved
   * - Hand-off folder
     - ``build/sge_top/handoff``
     - ``build/sge_top_eco/handoff``, with the spare lists marked and
       ``changed_layers.txt``

A driver should take ``apb_pslverr`` on an access outside the twelve
registers as a wrong offset. The twelve registers answer exactly as in
release 1.2. ``CTRL.CLEAR_ERRORS`` clears every error cause raised before
the clear reaches the core, also causes newer than the last snapshot that
the driver read, so a driver that must lose no cause reads ``ERROR`` again
after the clear (*Caverna-SGE interface*, section *Checks on input
packets*).

The change uses five spare cells of the top's group 0, inside the APB
slave's area, and routes 12 nets again on M2 to M7. M1 takes new vias only
inside the cells' own pins, so its drawn shapes do not change.
``changed_layers.txt`` gives the shapes removed and added and the changed
area of each layer.

Timing arcs of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-model-diff`` compares release 1.3's models with release 1.2's
hand-off corner by corner. The largest entry of each port group, at SS unless
the row says FF:

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.2
     - Release 1.3
   * - ``apb_paddr`` setup to ``pclk``
     - 662 ps
     - 711 ps
   * - ``apb_psel`` setup to ``pclk``
     - 445 ps
     - 454 ps
   * - ``apb_paddr`` hold to ``pclk`` at FF
     - -0.4 ps
     - +11.6 ps
   * - ``apb_pwrite`` hold to ``pclk`` at FF
     - +4.5 ps
     - -0.8 ps
   * - ``apb_prdata``, ``apb_pslverr`` and ``apb_pready`` clock-to-output
     - release 1.2's
     - within 0.2 ps

The new decode reads ``apb_paddr[2]`` two cells before the read data flop,
so that bit's shortest path is shorter than before and the ``apb_paddr``
hold arc at FF rises to +11.6 ps, which the bridge's hold time at the
engine's pins must cover. Every setup arc stays far inside the 4.5 ns APB
budget. The new wires run near the west edge, and the pin capacitance of a
few stream output bits rises by up to 0.48 fF (``m_axis_tdata[233]``, 2.55
to 3.03 fF). The other arcs of the stream ports moved by less than 2.1 ps.
The model writer picks each output's load points from the pin's
capacitance, so a few tables have new index points, and ``make
eco-model-diff`` also reads those tables at release 1.2's points.

Scan and test patterns
~~~~~~~~~~~~~~~~~~~~~~

No flop is added or moved and no scan input or scan enable is rewired, so
every chain keeps release 1.2's order, length and parity, and the chain
listings in the hand-off are release 1.2's. The D inputs of
``u_regs.u_apb.apb_pslverr`` and ``u_regs.u_apb.apb_prdata[1]`` (chain 15,
positions 34 and 12) now come from the new logic. Their capture cones
change, so a pattern set made from the 1.2 netlist fails good 1.3 parts,
and the top's test patterns must be generated again from the 1.3 netlist
(``sge_top.v``).

Spare cells left
~~~~~~~~~~~~~~~~

Group 0 keeps one NAND2x1, two NOR2x1, the BUFx2 and the SDFHx1, and has no
inverter, AOI22 or OAI21 left. Every other group of the top is untouched,
and every group keeps its two tie cells. The partitions' spare cells are all
unused (9 groups in each tile, 4 in the merge partition).

.. list-table::
   :header-rows: 1

   * - Part of the top
     - Groups
     - Where (um)
     - Unused logic spares
   * - West end: APB slave, the top's own logic, value SRAMs
     - 0 to 8
     - x about 22, 74 and 124, by y about 24, 74 and 124
     - 85 (5 of them in group 0)
   * - Channel between the value SRAMs and tile 0, north of the merge
       partition
     - 10, 11, 13, 14
     - x about 180 and 203, y about 74 and 124
     - 40
   * - South strip below the merge partition and the tiles
     - 9, 12, 15 to 23
     - y about 6.6, x 174 to 668, about every 50
     - 110
   * - East edge beyond tile 3
     - 24, 25
     - x about 688, y about 74 and 124
     - 20

The nearest full groups to the APB slave are 1 and 3, each about 50 um from
group 0.

Release 1.2
-----------

Release 1.2 is a new base-layer build of every level that lowers the
engine's power and places spare cells for later metal-only changes. The
outline, every pin and the LEF abstract are those of release 1.1 (the
abstract is byte for byte release 1.1's), and the ports, registers, ``ID``
(``0x5C6E0101``) and every cycle count are unchanged. What changes for the
chip team:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Engine power at TT on the workload
     - 189.3 mW
     - 115.2 mW (SRAM figures are estimates, typical-only views)
   * - Power of a tile and of the merge partition
     - 31.5 and 17.7 mW
     - 20.36 and 5.94 mW
   * - SRAM clocks
     - every macro clocked on every edge
     - each macro clocked only in the cycles that read or write it, by a
       clock gate beside its clock pin (SE on ``scan_en``)
   * - Scan chains
     - 16 chains, lengths and parities in *Scan*
     - unchanged; the spare flops are on no chain
   * - Spare cells
     - none
     - 9 groups a tile, 4 in the merge partition and 26 at the top
   * - Timing model
     - release 1.1's
     - a new layout; the arcs that moved most are listed below
   * - Hand-off folder
     - ``build/sge_top_eco/handoff`` (from commit ``bd00041``)
     - ``build/sge_top/handoff``, with each level's chain listing and spare
       cell list

The clock gates change only which edges reach the SRAMs and a few register
groups of the dispatcher. In ``shift`` every gate is open, so scan sees the
same chains as in release 1.1 and the patterns of release 1.1 apply.

Timing arcs
~~~~~~~~~~~

Every level was placed and routed again, so every table of the model has
new values, and most tables have new index points. ``make compare-models
OLD_HANDOFF=...`` compares the largest entry of each port group's tables
with an earlier release's hand-off folder. Against release 1.1, at SS unless
the row says FF:

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.1
     - Release 1.2
   * - ``apb_pwrite`` setup to ``pclk``
     - 737 ps
     - 354 ps
   * - ``apb_paddr`` setup to ``pclk``
     - 801 ps
     - 662 ps
   * - ``apb_psel`` setup to ``pclk``
     - 514 ps
     - 445 ps
   * - ``apb_paddr`` hold to ``pclk`` at FF
     - +8.9 ps
     - -0.4 ps
   * - ``s_axis_tdata`` setup to ``clk``
     - 45 ps
     - 20 ps
   * - ``s_axis_tlast`` setup to ``clk``
     - 57 ps
     - 54 ps
   * - ``s_axis_*`` hold to ``clk`` at FF
     - 205 ps
     - 202 ps
   * - ``m_axis_tdata`` clock-to-output
     - 885 ps
     - 854 ps
   * - ``s_axis_tready`` clock-to-output
     - 897 ps
     - 913 ps
   * - ``clk`` minimum period
     - 815 ps
     - 827 ps
   * - ``pclk`` minimum period
     - 1,459 ps
     - 1,606 ps
   * - ``clk`` insertion, largest
     - 458 ps
     - 459 ps

Every setup arc stays inside its port budget (360 ps on the stream ports,
4.5 ns on APB). The APB hold arcs at FF are at most +4.5 ps
(``apb_pwrite``), which the bridge's hold time at the engine's pins must
cover, as in release 1.1.

Spare cells
~~~~~~~~~~~

Every level holds spare groups for a change made in metal alone. A group
holds two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one
``OAI21x1``, one ``BUFx2``, one ``SDFHx1`` and two ``TIELOx1``, all LVT.
Every spare instance is named ``spare_<group>_<kind>_<index>``. Every
register of a level lies within 60 um of a group of its own level.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - List in the hand-off
   * - ``sge_tile`` (each of four)
     - 9
     - 108
     - ``sge_tile_spare_cells.txt``
   * - ``sge_merge``
     - 4
     - 48
     - ``sge_merge_spare_cells.txt``
   * - ``sge_top``
     - 26
     - 312
     - ``sge_top_spare_cells.txt``

The lists give instance, cell and location in um in the level's own
coordinates. A tile's or the merge partition's spare cells sit at the
partition's origin (*Outline and pins*) plus that location.

Every spare input is tied low by the group's tie cells, and every output is
open. The spare flop's clock, scan enable, scan input and data are tied, so
it is on no clock tree and no scan chain. To use a spare in a metal-only
change:

- Cut the spare input's wire to its tie cell and connect the input to the
  new driver, in metal and vias only. An unused input of a used gate stays
  on the tie cell, or is tied to the level it needs from the other tie cell
  of a group that is no longer used.
- Route the spare output to its loads.
- A spare flop needs its clock from the nearest leaf net of the register
  tree, and its scan input and enable from a neighbour in its chain if it
  is to be on a chain; otherwise it stays off scan and is listed as such.
- The change is then timed flat with the level's new parasitics, and the
  level's sign-off runs again.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's signed-off top, so the outline, the
pins and their order, the partitions, the placement and the clock tree are
release 1.0's. The LEF abstract is byte for byte release 1.0's (the same
SHA-256 in both releases' ``contents.txt``). What changes for the chip team:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - ``0x5C6E0100``
     - ``0x5C6E0101``
   * - Reads of ``STATUS``, ``ERROR`` and ``PAIRS`` to ``STALL3`` after
       ``presetn``, until the first snapshot has been copied
     - complete without error, read 0
     - complete with ``apb_pslverr``, read 0; the driver retries
   * - Scan chain 15 (``pclk``)
     - 322 flops, even
     - 323 flops, odd: its patterns must be made again from the 1.1
       listing (``sge_top_scan_chains.txt`` in the 1.1 hand-off)
   * - Timing model
     - release 1.0's
     - the arcs listed below moved; every other arc is within 0.5 ps
   * - Hand-off folder
     - ``build/sge_top/handoff``
     - ``build/sge_top_eco/handoff``, with the same files and the chain
       listing

The APB driver should treat ``apb_pslverr`` on a snapshot read as "not yet
valid" and read again. After ``presetn`` alone the first valid read comes
within 12 ``pclk`` cycles while ``clk`` runs (*Caverna-SGE interface*,
section *Resets*).

At commit ``bd00041``, ``make eco-model-diff`` compares the two releases'
models corner by corner and lists every arc whose table moved by more than
0.5 ps. The new decode
and the refused-read logic sit behind the APB address and write inputs, so
their setup arcs grow. The slave still answers from the setup phase. The
table gives the largest entry of each group's tables, at SS unless it says
FF:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Release 1.0
     - Release 1.1
   * - ``apb_paddr`` setup to ``pclk``
     - 690 ps
     - 801 ps
   * - ``apb_pwrite`` setup to ``pclk``
     - 266 ps
     - 737 ps
   * - ``apb_psel`` setup to ``pclk``
     - 508 ps
     - 514 ps
   * - ``apb_paddr``, ``apb_psel``, ``apb_pwrite`` hold to ``pclk``
     - -6.0 ps
     - -3.1 ps
   * - the same hold arcs at FF
     - +6.5 ps
     - +11.1 ps
   * - ``apb_pready`` clock-to-output
     - 439 ps
     - 447 ps
   * - ``pclk`` minimum period
     - 1,447 ps
     - 1,459 ps
   * - ``apb_prdata``, ``m_axis_tdata``, ``scan_out`` clock-to-output
     - release 1.0's
     - within 1.2 ps of release 1.0's, ``scan_out[15]`` within 7.5 ps

The APB budget of 4.5 ns in 10 ns leaves every setup arc far inside its
cycle. The bridge's hold time at the engine's pins must cover the larger
hold arc at FF. A few arcs were written with tables of another size in 1.1
(``apb_pready``, ``apb_prdata[5]`` and ``[7]``, three bits of
``m_axis_tdata`` and five of ``scan_out``), and the comparison lists those
by name and not by value.

Deliverables
------------

``make handoff`` collects the engine's views in ``build/sge_top/handoff``
once the top is routed. ``make flow-all`` ends with it, and ``make signoff``
begins with ``make flow-all``, so every sign-off run rebuilds the folder from
the layout that it signs off. The folder holds exactly the files below, and
any other file found in it is removed before ``contents.txt`` is written. The
partition budgets are given in this document.

Release 1.1's folder was ``build/sge_top_eco/handoff``, written from its
ECO's database by commit ``bd00041``. Release 1.2's folder also holds each
level's chain listing and spare cell list.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sge_top.gds``
     - the engine's layout, with both partitions merged in
   * - ``sge_top.lef``
     - LEF abstract: outline, signal pins on M4 and M6, supply pins on M8
       and M9, obstructions on M1 to M7
   * - ``sge_top_ss.lib``
     - timing model of the engine at SS
   * - ``sge_top_tt.lib``
     - timing model of the engine at TT
   * - ``sge_top_ff.lib``
     - timing model of the engine at FF
   * - ``sge_top_shift_ss.lib``, ``sge_top_shift_tt.lib``,
       ``sge_top_shift_ff.lib``
     - timing models of the engine in ``shift`` at SS, TT and FF
   * - ``sge_top.v``
     - Verilog netlist of the top, which instantiates the partitions
   * - ``sge_tile.v``
     - Verilog netlist of the compute tile, one module for all four copies
   * - ``sge_merge.v``
     - Verilog netlist of the merge partition
   * - ``sge_top.spef``
     - parasitics of the top's own nets
   * - ``sge_tile.spef``
     - parasitics of the compute tile, the same for all four copies
   * - ``sge_merge.spef``
     - parasitics of the merge partition
   * - ``sge_top_func.sdc``
     - the engine's constraints in ``func``
   * - ``sge_top_shift.sdc``
     - the engine's constraints in ``shift``
   * - ``bus_plan.rst``
     - *Caverna-SGE bus plan*: stations, owners, layers, feedthroughs and
       the worst flat slack of each segment of the buses
   * - ``sge_top_scan_chains.txt``, ``sge_tile_scan_chains.txt``,
       ``sge_merge_scan_chains.txt``
     - each level's scan chains as stitched: scan input, clock, position
       and flop
   * - ``sge_top_spare_cells.txt``, ``sge_tile_spare_cells.txt``,
       ``sge_merge_spare_cells.txt``
     - each level's spare cells: instance, cell and location in um
   * - ``contents.txt``
     - the list of the files above with the size in bytes and the SHA-256
       of each, generated by ``make handoff``

The three SPEF files were extracted by the router with the kit's rules
(``rcx_patterns.rules``), which have a single extraction corner. The same
files therefore serve SS, TT and FF, and ``contents.txt`` states the corner.
The timing models were written from these parasitics.

The SDC files are the engine's constraints (``constraints/sge_top.sdc``) as
the top's final database reads them, one file for each mode, with every
procedure of the source resolved. They hold the clocks, uncertainties,
derates, port drivers and loads, port budgets, exceptions and case
analysis, with times in picoseconds. The reasons for the exceptions are
stated in the source and in these notes. Each port budget counts from the
clock pin of a register inside the engine (``-reference_pin``), as described
in *Reference edge and clock balance*.

Timing model check
~~~~~~~~~~~~~~~~~~

``make check-model`` compares the timing models at SS and FF with flat
timing of the routed engine. The flat session reads the three netlists with
the router's parasitics, from which the models were written, and the model
session puts the model in the engine's place. Both time the ``func`` SDC with its port
drivers and loads. For each input group the check compares the worst setup
slack (SS only) and hold slack, and for each output group the
clock-to-output time at setup and at hold. The model has none of the
engine's registers, so its session counts each input budget from the clock
edge at the port and adds the flat session's clock arrival at the reference
register (late for the maximum delay, early for the minimum). Both sessions
then see the same external arrivals.

A figure passes when model and flat timing agree within 10 ps. That is about
1% of the core cycle and well under its 25 ps setup uncertainty. It lies far
above the model's own error, which comes from table interpolation and from
the pin capacitance that stands for a port's wiring. It lies below the
faults that the check is meant to catch, because a 5% derate lost on a
clock-to-output time of 600 ps is 30 ps and a clock buffer lost from the
model is about 25 ps. In the release build all 48 figures passed, with these
largest differences (model less flat):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Largest difference
     - At
   * - SS
     - setup slack of the inputs
     - -0.71 ps
     - ``s_axis_tvalid``
   * - SS
     - hold slack of the inputs
     - +0.92 ps
     - ``s_axis_tdata``
   * - SS
     - clock-to-output at setup
     - +0.80 ps
     - ``apb_pready``, ``apb_pslverr``
   * - SS
     - clock-to-output at hold
     - +0.42 ps
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
   * - FF
     - hold slack of the inputs
     - -0.49 ps
     - ``apb_pwrite``
   * - FF
     - clock-to-output at hold
     - +0.42 ps
     - ``apb_pready``, ``apb_pslverr``

``apb_penable`` reaches no timed endpoint in either session, which the check
counts as agreement. ``make check-model-fails`` runs the same check on a
copy of the SS model whose setup arcs at ``s_axis_tvalid`` are 50 ps late,
and it passes only when that figure alone fails. In the release build the
damaged figure differed by 50.71 ps, and every other figure agreed as
before. The two reports are ``build/sge_top/model_check/model/check_model.txt``
and ``build/sge_top/model_check/fails/check_model.txt``.

Outline and pins
----------------

The outline (``SIZE`` in the LEF abstract) is 692.928 x 150.12 um, 4.62
times as long as it is high, in the release build. The height is 556
placement rows of 0.27 um, and the length is 401 steps of the 1.728 um grid
that the partitions share with the top. The height is set by the pitch of
the neighbours, so the chip team confirms that pitch against the delivered
LEF.

Every signal pin is on the west edge (x = 0). The north and south edges
carry no pins, because the tensor-core cluster and the scratchpad abut
there. The pins of one group are spread along the edge and interleave with
those of other groups, so the table gives the span of each group and the
LEF gives the position of each pin. An M4 pin is 0.084 x 0.024 um and an M6
pin 0.069 x 0.032 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - On M4
     - On M6
     - y span (um)
   * - clocks and resets
     - ``clk`` and ``rst_n`` on M6, ``pclk`` and ``presetn`` on M4
     - 4
     - 2
     - 2
     - 7.936 to 8.096
   * - stream input
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - 259
     - 162
     - 97
     - 35.808 to 149.304
   * - stream output
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - 259
     - 167
     - 92
     - 23.168 to 65.784
   * - APB
     - ``apb_*``
     - 81
     - 51
     - 30
     - 1.152 to 146.592
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 34
     - 21
     - 13
     - 0.768 to 101.792

Each supply pin (``VDD``, ``VSS``) holds every M8 and M9 strap of its rail
in full, the 14 M8 straps that run the whole length and the 64 M9 straps
that run the whole height (see *Power*). Every shape of the abstract is cut
back to the outline, so nothing reaches past an edge.

The abstract obstructs M1 to M7 over the whole outline, and no chip wire can
cross the engine on those layers. M8 and M9 carry no obstruction, because
the engine's only shapes there are its supply straps, which the pins show
in full. The engine's straps on M8 and M9 are where the chip grid joins it.

Port timing
-----------

The engine is closed against the budgets below, and the outside of each port
must fit them. An input delay is the time from the reference edge to the
arrival of data at the engine's pin. An output delay is the time that the
outside needs from the engine's pin to the setup of its own register. The
minimum is 0 ps in every case. The engine meets hold with inputs that change
right at the reference edge, and its outputs change no earlier than that
edge, so the router must cover its own hold time on its side. Every input
is modelled as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded by
10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``s_axis_*``
     - ``clk``
     - 0 to 360 ps
     - 0 to 360 ps
     - ``func`` and ``shift``
   * - ``m_axis_*``
     - ``clk``
     - 0 to 360 ps
     - 0 to 360 ps
     - ``func`` and ``shift``
   * - ``apb_*``
     - ``pclk``
     - 0 to 4.5 ns
     - 0 to 4.5 ns
     - ``func`` and ``shift``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 0 to 5 ns
     - 0 to 5 ns
     - ``shift``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 0 to 5 ns
     - 0 to 5 ns
     - ``shift``
   * - ``scan_en``, ``scan_mode``
     - none
     - static
     - none
     - ``func`` and ``shift``

The stream and APB budgets are fixed times, so they hold in ``shift`` as
well. The scan ports get half of the 10 ns cycle in ``shift``. In ``func``
``scan_en`` holds them off and their setup is not timed. Their hold is timed
in ``func`` as well, so that the flow, which repairs in ``func``, also
repairs it for ``shift``.

The ``func`` models (``sge_top_ss.lib`` and its corners) therefore carry
only hold arcs at ``scan_in``. A chip times scan shift with the ``shift``
models (``sge_top_shift_ss.lib``, ``_tt`` and ``_ff``), which are written
from the routed engine with the ``shift`` constraints and with the
partitions' own ``shift`` views: both clocks at 10 ns, ``scan_en`` and
``scan_mode`` high, and setup and hold arcs at every ``scan_in`` pin and
clock-to-output arcs at every ``scan_out`` pin. ``make check-shift-models``
checks those arcs at every corner and refuses the ``func`` models in their
place.

``rst_n`` and ``presetn`` are asynchronous. The engine's SDC bounds every
path from ``rst_n`` to one core cycle (800 ps) and every path from
``presetn`` to one APB cycle (10 ns), with no hold check, because both pins
assert at once and release through a synchronizer. The Liberty model
carries the assertion arcs from ``rst_n`` to ``s_axis_tready`` and
``m_axis_tvalid`` (218 to 254 ps at SS for a sharp edge and the lightest
load of the table). Its setup arcs from ``rst_n`` to ``clk`` and from
``presetn`` to ``pclk`` are the recovery checks of the synchronizers' first
stages.

Reference edge and clock balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the engine's own
registers, not from the clock pin, so the engine's insertion delay is not
charged to the 360 ps. The SDC takes the reference from ``at_mean_arrival``,
an SDC procedure of the sign-off command, which names the register whose
clock arrival is nearest the mean at every corner that the session has
read. The hand-off SDCs of the release build are written in one session
with SS and FF, and they name ``u_egress.g_entry[9].stored[217]`` for
``clk`` and ``u_regs.u_apb.apb_prdata[19]`` for ``pclk``. The sign-off
runs time each corner in a session of its own and name the register nearest
the mean at that corner. The 531 ``clk`` port registers arrive within
33.5 ps of the mean at every corner in ``func`` (the same 33.5 ps in
``shift``, where 541 registers count as port registers).

The Liberty model has none of these registers, so a chip run that times the
model against the hand-off SDCs must re-reference the port budgets. Each
budget then counts from the clock edge at the engine's pin, plus the clock
arrival at the reference register, as in the model check (see *Timing model
check*). In the flat timing of the release build, with the router's
parasitics, that arrival is 336.2 ps (early) and 386.2 ps (late) for ``clk``
and 63.6 and 76.4 ps for ``pclk`` at SS, and 227.5 and 262.6 ps for ``clk``
and 41.2 and 48.6 ps for ``pclk`` at FF.

The router's stream registers must therefore be clocked one engine
insertion delay after the engine's ``clk`` pin. The Liberty model states
that delay on the clock pins as the arcs ``min_clock_tree_path`` and
``max_clock_tree_path``, the earliest and the latest arrival at the engine's
registers. Their midpoint stands for the mean. For a rising edge with a
transition of 20 ps at the pin, the models of the release build give:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``clk`` midpoint
     - ``pclk`` earliest
     - ``pclk`` latest
     - ``clk`` mean in sign-off
   * - SS
     - 337.2 ps
     - 405.4 ps
     - 371.3 ps
     - 53.2 ps
     - 66.8 ps
     - 382.4 ps
   * - TT
     - 266.0 ps
     - 314.9 ps
     - 290.4 ps
     - 41.2 ps
     - 53.6 ps
     - 303.8 ps
   * - FF
     - 225.9 ps
     - 268.2 ps
     - 247.0 ps
     - 34.6 ps
     - 46.7 ps
     - 262.7 ps

The arcs are tables over the input transition (0 to 320 ps) and grow by 8.9
to 20.2 ps across it, so the chip team reads them at its own transition. The
means measured by the sign-off run include the delay of the
``BUFx4_ASAP7_75t_L`` that its SDC places on ``clk``, which the model leaves
out.

An offset between the router's registers and the engine's mean comes out of
the 360 ps in one direction and out of the hold margin in the other. The
chip's clock tree must therefore be balanced to the model at SS and at FF.
The ``pclk`` insertion delay is small against 4.5 ns, but it is counted in
the same way.

Partition budgets
-----------------

Each partition is closed alone against budgets at its ports. They are set
in its SDC (``constraints/sge_tile.sdc`` and ``constraints/sge_merge.sdc``),
and the SDC is the source. The table below was checked against both files by
hand for this release and must be checked again when either changes.

A budget is the maximum external delay (``set_input_delay`` or
``set_output_delay`` on ``clk``), and the minimum is 0 ps for every port. It
counts from the mean clock arrival at the partition's own registers, which
the SDC takes from the sign-off command's procedure
(``at_mean_arrival clk``). The procedure names the clock pin of the register
nearest that mean at every corner, and before the clock tree is built it
gives the ideal clock. At the end of the layout flow of release 1.2's build
it named ``u_accumulate.write_data[100]`` in the tile and
``g_row[0].u_cursor.g_slot[0].word[0]`` in the merge partition. The sign-off
runs time each corner in a session of its own and name the register nearest
the mean at that corner. The means were 154.7 ps (SS), 117.4 ps (TT) and
97.5 ps (FF) in the tile and 105.9, 80.5 and 67.0 ps in the merge partition.
The SDC rounds each budget to a whole picosecond. The shares are of the 800 ps cycle of ``func`` (889 ps
in release 1.3), and
``shift`` applies the same shares to 10 ns.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Dir
     - ``func``
     - Share
     - ``shift``
     - Derivation
   * - tile
     - ``disp_in_valid``, ``disp_in_op``, ``disp_in_tile``,
       ``disp_in_slot``, ``disp_in_first``, ``disp_in_a``, ``disp_in_b``
     - in
     - 440 ps
     - 55%
     - 5,500 ps
     - bus segment
   * - tile
     - ``disp_out_*``
     - out
     - 440 ps
     - 55%
     - 5,500 ps
     - bus segment
   * - tile
     - ``drain_in_valid``, ``drain_in_data``, ``ret_in``
     - in
     - 440 ps
     - 55%
     - 5,500 ps
     - bus segment
   * - tile
     - ``drain_out_valid``, ``drain_out_data``, ``ret_out``
     - out
     - 440 ps
     - 55%
     - 5,500 ps
     - bus segment
   * - tile
     - ``rst_n``, ``tile_id``
     - in
     - 160 ps
     - 20%
     - 2,000 ps
     - local source
   * - tile
     - ``scan_en``, ``scan_mode``
     - in
     - 160 ps
     - 20%
     - 2,000 ps
     - static
   * - tile
     - ``scan_in``
     - in
     - 400 ps
     - 50%
     - 5,000 ps
     - scan
   * - tile
     - ``scan_out``
     - out
     - 400 ps
     - 50%
     - 5,000 ps
     - scan
   * - merge
     - ``wr_valid``, ``wr_sel``, ``wr_addr``, ``wr_data``, ``win_start``,
       ``win_number``, ``win_count``, ``a_rows``
     - in
     - 440 ps
     - 55%
     - 5,500 ps
     - register to register
   * - merge
     - ``pair_ready``
     - in
     - 440 ps
     - 55%
     - 5,500 ps
     - register to register
   * - merge
     - ``pair_valid``, ``pair_end``, ``pair_refused``, ``pair_a_addr``,
       ``pair_b_addr``, ``pair_row``, ``pair_col``, ``busy``
     - out
     - 440 ps
     - 55%
     - 5,500 ps
     - register to register
   * - merge
     - ``rst_n``
     - in
     - 160 ps
     - 20%
     - 2,000 ps
     - local source
   * - merge
     - ``scan_en``, ``scan_mode``
     - in
     - 160 ps
     - 20%
     - 2,000 ps
     - static
   * - merge
     - ``scan_in``
     - in
     - 400 ps
     - 50%
     - 5,000 ps
     - scan
   * - merge
     - ``scan_out``
     - out
     - 400 ps
     - 50%
     - 5,000 ps
     - scan

The derivations, as the SDCs state them:

- **Bus segment.** A segment runs from one station register to the next,
  across about one tile pitch (120.96 um in the release build). Each side of
  the boundary gets 45% of the cycle (400 ps in ``func``) for its half, and
  10% (89 ps) is kept for the channel and for the offset between the two
  partitions' clock arrivals. A port therefore sees 55% of the cycle
  outside. All four tiles share one abstract and one set of budgets.
- **Register to register.** The merge partition lies below the value
  macros, beside the top's ingress and dispatch logic, and every data port
  runs between registers or macros on both sides. It takes the same split
  as a bus segment.
- **Local source.** ``rst_n`` comes from the last stage of the top's reset
  pipeline in the spine beside the south pins, and ``tile_id`` is tied at
  the top. 20% lies outside and 80% is left for the partition's reset tree.
- **Scan.** The cycle is split evenly between the two sides.
- **Static.** ``scan_en`` and ``scan_mode`` are held by case analysis in
  both modes (0 in ``func``, 1 in ``shift``), so their budget times no path.

The other settings of each partition's SDC are those of the top: a period of
800 ps in ``func`` and 10 ns in ``shift``, uncertainty of 25 ps for setup
and 8 ps for hold, derates of 5% early and late on cells and nets (10% on
the SRAM macros, which have only a typical view), a ``BUFx4_ASAP7_75t_L``
driving every input and 10 fF on every output. Flat timing across both
levels judges each segment as a whole, and the bus plan records its worst
flat slack.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
synchronously by a two-flop synchronizer in its own clock domain. The
specification sets no order between them. Either may be asserted and
released alone at any time, while the other domain goes on running. The
engine's registers take their reset on clock edges from the synchronized
copy, because the ASAP7 scan flops have no asynchronous reset. The
synchronizer holds its output low from the assertion until its second edge
after the release, and the core's registers stay in reset for five edges
more, so a low pulse on ``rst_n`` of any length resets the core, also one
with no ``clk`` edge inside it, provided ``clk`` runs after it. A pulse of
any length on ``presetn`` likewise resets the APB side once ``pclk`` runs.

At power-up both resets are held low while both clocks run. The four-state
reset check (``make xcheck`` on the RTL, part of the release build) holds them
low for the first six ``pclk`` edges (55 ns) and releases them together. It
finds ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` known from
the fourth ``clk`` edge and ``apb_pready`` and ``apb_pslverr`` known from
the second ``pclk`` edge.

The ports during and after each reset, from *Caverna-SGE interface*,
section *Resets*:

.. list-table::
   :header-rows: 1

   * - Ports
     - While ``rst_n`` is low
     - After ``rst_n`` rises
     - While ``presetn`` is low
     - After ``presetn`` rises
   * - ``s_axis_tready``
     - falls with ``rst_n``, without waiting for a clock edge
     - low for at least 24 and at most 32 ``clk`` cycles, then high unless
       ``CTRL.ENABLE`` is 0
     - unchanged
     - unchanged
   * - ``m_axis_tvalid``
     - falls with ``rst_n``, and an open output packet is abandoned
     - low for at least 24 ``clk`` cycles, and then until a new window has
       output
     - unchanged
     - unchanged
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - the reset event is seen within 3 ``pclk`` cycles, and from then on
       every access to a core-side register completes with
       ``apb_pslverr`` (``ID`` reads complete normally)
     - as while low, until the event ends at most 12 ``pclk`` cycles after
       ``rst_n`` rises
     - low (``apb_prdata`` 0) from the first ``pclk`` edge, and an access
       in progress is abandoned
     - the next access may start in the first ``pclk`` cycle, and may take
       wait states

``rst_n`` alone:

- The job is abandoned. Every queue, FIFO, written map and valid flag is
  emptied or cleared, ``ERROR`` and the counters are cleared and
  ``CTRL.ENABLE`` returns to 1 on the core side. The partial-tile macros
  keep their contents, which the next window overwrites.
- An open input packet is abandoned as well. After release the first beat
  taken is a header only if it carries the marker, and otherwise it is
  discarded up to its ``tlast`` with ``ERROR`` bit 0. The router's stream
  ports must be reset with ``rst_n``, and the router must abandon its side
  of open packets too.
- A ``CTRL`` write whose acknowledge has not reached the APB side when the
  event is seen there completes with ``apb_pslverr`` and is not applied.
  The APB side keeps its registers.
- The partitions take a synchronous reset through a pipeline along the
  spine, one stage for the merge partition and one more for each tile to
  the east (five stages to tile 3). The guard of 24 cycles on the stream
  ports and the credit counters covers that pipeline and the return path
  from tile 3.

``presetn`` alone:

- The APB registers return to their reset values. A running job keeps
  running with the core's ``CTRL`` value, and no control write reaches the
  core.
- Reads of the snapshot registers complete with ``apb_pslverr`` until a
  snapshot that the core captured after the release has been copied, at
  most 12 ``pclk`` cycles after ``presetn`` rises, and a ``CTRL`` write
  completes once the control handshake is at rest.

In ``scan_mode`` both synchronizers pass their pin straight through, so
that scan controls the resets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 800 ps (1.25 GHz), 889 ps in release 1.3
     - 10 ns
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns

``clk`` and ``pclk`` are asynchronous to each other. The chip's constraints
need no timing relation between them. Inside the engine the only paths
between them are bounded crossings through two-flop synchronizers, and the
engine's SDC states their bounds. The chip's SDC must not add false paths or
clock groups that remove those bounds.

Scan
----

The engine has full scan with 16 chains, and every flop but the four of the
reset synchronizers is on a chain. In ``func`` both ``scan_en`` and
``scan_mode`` are 0. In ``shift`` both are 1, and both clocks run at 10 ns.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops of
     - Clock
     - Length (flops)
     - Parity
   * - 0, 1
     - ``u_tile_0``, its chains 0 and 1
     - ``clk``
     - 2,228 each
     - even
   * - 2, 3
     - ``u_tile_1``, its chains 0 and 1
     - ``clk``
     - 2,228 each
     - even
   * - 4, 5
     - ``u_tile_2``, its chains 0 and 1
     - ``clk``
     - 2,228 each
     - even
   * - 6, 7
     - ``u_tile_3``, its chains 0 and 1
     - ``clk``
     - 2,228 each
     - even
   * - 8
     - ``u_merge``, its chain 0
     - ``clk``
     - 626
     - even
   * - 9
     - ``u_merge``, its chain 1
     - ``clk``
     - 627
     - odd
   * - 10 to 13
     - top
     - ``clk``
     - 1,635 each (1,634 before release 1.6)
     - odd (even before release 1.6)
   * - 14
     - top
     - ``clk``
     - 1,636 (1,634 before release 1.6)
     - even
   * - 15
     - top
     - ``pclk``
     - 326 (323 from release 1.1 to 1.5, 322 in release 1.0)
     - even (odd from release 1.1 to 1.5)

The lengths are those of the chain listings that the flow writes when it
stitches each level (``build/LEVEL/scan_chains.txt``) in the release build.
From release 1.5 the chains are stitched again after the clock tree, by
clock leaf and placement, so the order within each chain is that release's
own. Release 1.6 adds six ``clk`` flops and three ``pclk`` flops to the top
(the reset hold count, the state of a clearing request, and the copy flag's wait
after ``presetn``), so the top's chains grow and chains 10 to 13 and 15
change parity; the partitions' chains keep their lengths and parities.
Release 1.1's ECO adds the snapshot copy flag to chain 15, between
``apb_prdata[29]`` and ``apb_prdata[2]``, and writes its own listing of the
top (``build/sge_top_eco/scan_chains.txt``, in the 1.1 hand-off as
``sge_top_scan_chains.txt``). Release 1.0's listing no longer fits the 1.1
netlist.
The top's listing holds chains 10 to 15 only, because chains 0 to 9 are the
partitions' own. The top joins ``scan_in[2k+1:2k]`` and
``scan_out[2k+1:2k]`` to the ``scan_in[1:0]`` and ``scan_out[1:0]`` pins of
``u_tile_k``, and bits 9:8 to those of ``u_merge``, through buffers alone.
No flop or inverter lies between, so each of these chains has the length
and parity of its partition chain. The 27,570 flops on the chains are the
registers that the sign-off runs count (4,456 a tile, 1,253 in the merge
partition and 8,497 in the top) less the four synchronizer flops.

The ASAP7 scan flop has only an inverting output (QN), so each stage
inverts. Between stages the chains carry buffers and, in a few places,
pairs of inverters, which leave the parity unchanged. An even chain
therefore returns its bits at ``scan_out`` as they went in, and an odd chain
(chain 9, and chain 15 from release 1.1) returns their complement. Within a chain the flop at position
p (1 at ``scan_in``) holds the bit that was shifted in, complemented when p
is even. The scan flush of the release build (``make scan-shift`` on the routed
netlists) shifted a pattern through all 16 chains and saw each at its
listed length and parity. Release 1.2 keeps release 1.1's chains, with
chain 15 at 323 flops, and the listings of every level are in the hand-off.

A full load takes 2,228 shift cycles, 22.3 us at 10 ns. Chains 0 to 14 shift
on ``clk`` and chain 15 on ``pclk``, and no chain mixes the two.

Power
-----

The engine's grid ends on M8 and M9 straps, which carry power only and
form the supply pins of the LEF abstract. The chip grid joins the engine at
these straps. The M9 straps
are 1.6 um wide at a pitch of 10.8 um for each rail pair, centred at
x = 2.0 + 10.8 n um for VSS and x = 4.6 + 10.8 n um for VDD (n = 0 to 63).
The M8 straps under them run east-west at the same pitch, centred at
y = 2.0 + 10.8 n um for VSS and y = 4.6 + 10.8 n um for VDD (n = 0 to 13).
The engine's IR analysis feeds each rail at three points on every other one
of its M9 straps (n even), at y = 25, 75 and 125 um, which is 96 points a
rail and about one point for each 21.6 x 50 um patch. The chip grid must
reach the engine at least that densely, with bumps or straps above these
points. A sparser chip grid raises the drop, and the chip team repeats the
analysis with its own points.

Power by mode
~~~~~~~~~~~~~

The ``func`` figures of the release build come from the workload run
(``+test=workload``, 24,823 cycles of ``clk`` at 0.8 ns, with ``pclk`` at 10 ns)
at TT, with activity from a simulation without cell delays, so glitch power
is left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Power in ``func``
     - SRAM macros in it
   * - compute tile, each
     - 22.6 mW
     - 15.4 mW
   * - merge partition
     - 6.6 mW
     - 5.5 mW
   * - top, own cells and value macros
     - 31.4 mW
     - 20.6 mW
   * - engine
     - 128.6 mW
     - see below

The top's run gives the engine's figure. It counts each partition at the
power that the top's configuration assigns to it (22.65 mW a tile and
6.62 mW for the merge partition, as the partitions' own runs measured
them), 97.2 mW in all, and adds its own cells (10.8 mW) and the six value
macros.

The macro figures rest on the kit's typical-only SRAM views. The analysis
adds 3.34 mW for each 64x256 macro, 2.78 mW for each 256x128 macro and
1.12 mW for each 256x32 macro to the power of the workload (release 1.3's
3, 2.5 and 1 mW scaled to 800 ps), 74.6 mW in all for the engine's 26
macros, and the figures above include it.

No figure exists for ``shift``. The sign-off power analysis runs only the
workload in ``func``, and the scan flush is not analysed for power. The
``func`` figure cannot be taken as a bound for ``shift``, where a random
pattern toggles about half of the chain flops on every edge,
although at 10 ns.

IR drop
~~~~~~~

The specification's limit is a static drop of 3% on each rail, from the
feed points to any cell. The drops of the two levels add, and the engine's
locked limits share the 3% out between them. The analysis runs at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD (release build)
     - VSS (release build)
   * - compute tile, from its M6 straps
     - 1.0%
     - 0.269% (1.88 mV)
     - 0.408% (2.86 mV)
   * - merge partition, from its M6 straps
     - 1.0%
     - 0.270% (1.89 mV)
     - 0.222% (1.56 mV)
   * - top, from the feed points to the partition joints
     - 2.0%
     - 0.842% (5.89 mV), at ``u_tile_1``'s joint
     - 0.948% (6.63 mV), west of ``u_tile_0``
   * - engine, from the feed points to any cell
     - 3.0%
     - at most 1.11%
     - at most 1.36%

The engine's figures add the top's worst drop to the worst partition's on
each rail. On VDD the top's worst point is tile 1's joint to the top's
grid. On VSS it is a buffer in the column west of tile 0, at (203.7, 109.1),
and the tile has the larger of the two partitions' drops. Release 1.3 read
0.85% and 0.81% at the top, and at most 1.25% and 1.21% over the engine.

By budget the engine's limits take the whole 3%, and nothing in it is set
aside for the chip grid. The drop in the chip grid above the feed points is
outside this budget and must be covered by the chip's own. By measurement
the engine leaves 1.89 points of the 3% unused on VDD and 1.64 points on
VSS. The chip team can rely on that margin only for the release that it
integrates, because a later layout may use the full limits.
