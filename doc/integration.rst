Caverna-SGE integration notes
=============================

Caverna-SGE is delivered as a hard macro for the chip top, one of 32 beside
the dense tensor cores. It sits in a strip between the tensor-core cluster to
the north and the shared scratchpad to the south, and it connects to the NoC
router and the APB bridge on its west edge. Ports, packets and registers are
specified in *Caverna-SGE interface*.

Only the figures of a sign-off run stand. The sizes and budgets in
*Caverna-SGE design plan* are estimates, and each figure that the chip team
uses (outline, pin positions, timing arcs, power) comes from the sign-off
run that produced the delivered views.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the engine's layout, with both partitions merged in
   * - LEF abstract
     - outline, signal pins, obstructions on M1 to M7, power on M8 and M9
   * - Liberty
     - one timing model for each sign-off corner, SS and FF
   * - netlist
     - the engine's Verilog netlist, top and partitions
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the engine's constraints for ``func`` and ``shift``, with each
       exception and its reason
   * - partition budgets
     - the port budgets of the compute tile and the merge partition
   * - bus plan
     - stations, owners, layers, feedthroughs and the worst flat slack of
       each segment of the dispatch and drain buses

Outline and pins
----------------

The height is set by the pitch of the neighbours and the length is about 4.5
times the height. The outline is fixed at RTL freeze from measured area. The
plan (section *Floorplan*) estimates about 160 x 730 um, and about 790 um of
length at a height of 150 um. The chip team confirms the pitch against the
delivered LEF.

Every signal pin is on the west edge. The north and south edges carry no
pins, because the tensor-core cluster and the scratchpad abut there. Pin
layers and positions are those of the LEF.

Port timing
-----------

The engine is closed against these budgets. The outside of each port must
fit the stated delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver and load
   * - ``s_axis_*``
     - ``clk``
     - 0 to 360 ps
     - 0 to 360 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``m_axis_*``
     - ``clk``
     - 0 to 360 ps
     - 0 to 360 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``apb_*``
     - ``pclk``
     - 0 to 4.5 ns
     - 0 to 4.5 ns
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - other ports
     - none
     - asynchronous or static
     - asynchronous or static
     - ``BUFx4_ASAP7_75t_L``, 10 fF

The stream budgets count from the mean clock arrival at the engine's port
registers, so the engine's clock insertion delay is not charged to the 360
ps. The router's clock must therefore be balanced against the engine's
insertion delay, which the Liberty model gives. Sign-off holds the engine's
port registers within 30 ps of their mean arrival at every corner.

Resets
------

- ``rst_n`` and ``presetn`` are active low and may be asserted
  asynchronously. The engine releases each synchronously in its own clock
  domain.
- The router's stream ports must be reset with ``rst_n``. A core reset
  abandons open packets in both directions, and the router must abandon its
  side of them too.
- ``s_axis_tready`` and ``m_axis_tvalid`` stay low until 24 cycles of
  ``clk`` after the first rising edge at which ``rst_n`` is seen high.
- ``presetn`` resets the APB registers alone and leaves a running job
  running.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 889 ps (1.125 GHz)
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

The engine has full scan with 16 chains. In ``func`` both ``scan_en`` and
``scan_mode`` are 0. In ``shift`` both are 1, and both clocks run at 10 ns.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Chains
   * - 7 : 0
     - two for each compute tile (bits 2k + 1 and 2k for tile k)
   * - 9 : 8
     - merge partition
   * - 14 : 10
     - top, ``clk`` flops
   * - 15
     - top, ``pclk`` flops

Chain 15 is shifted by ``pclk`` and the others by ``clk``. The ASAP7 scan
flop has only an inverting output, so each stage inverts. The length and
parity of each chain come with the netlist. In ``scan_mode`` the engine's
reset synchronizers pass ``rst_n`` and ``presetn`` straight through.

Power
-----

The engine's grid ends on M8 and M9 straps, which carry power only. The chip
grid connects to the engine at feed points on the M9 straps. The M9 straps
are 1.6 um wide at a pitch of 10.8 um for each rail pair, with the west edges
of the VSS straps at x = 2.0 + 10.8 n um and those of the VDD straps at
x = 4.6 + 10.8 n um (n = 0 to 63). The M8 straps under them run east-west
at the same pitch, with the south edges of the VSS straps at
y = 2.0 + 10.8 n um and those of the VDD straps at y = 4.6 + 10.8 n um
(n = 0 to 13).
The engine's IR analysis feeds each rail at three points on every other one
of its M9 straps (n even), at y = 25, 75 and 125 um, which is 96 points a
rail and about one point for each 21.6 x 50 um patch. The chip grid must reach the engine at
least that densely, with bumps or straps above these points. A sparser chip
grid raises the drop, and the chip team repeats the analysis with its own
points.

Static IR drop stays within 3% on each rail, counted from the feed points.
The engine shares it out between its levels:

.. list-table::
   :header-rows: 1

   * - Level
     - IR drop limit
   * - each partition
     - 1.0%
   * - top
     - 2.0%
   * - engine, feed points to any cell
     - 3.0%

The drop in the chip grid above the feed points is outside this budget. The
analysis adds 3 mW for each 64x256 macro, 2.5 mW for each 256x128 macro and 1
mW for each 256x32 macro to the power of the workload, 67 mW in all for the
engine's 26 macros.
