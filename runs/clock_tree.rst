Clock trees and the macros' clock pins
======================================

Every level builds its register tree with the macros' clock pins taken off
the clock net, and hangs each macro back on the tree afterwards through a
buffer of its own beside the pin. The tree builder would otherwise give the
SRAMs a tree of their own. The tree uses buffers from the SLVT set on M5
wires with a skew bound of 30 ps. Once the tree stands, the SDC is read again
with the tree built, so that the port budgets count from the mean arrival at
the registers, and setup is repaired at SS and hold at FF in one session.

Macro pins late after re-attaching
----------------------------------

The first re-attachment took, for each macro, the nearest leaf of the ungated
tree and fed a new buffer from the net above that leaf. Most registers of the
tile sit behind clock gates, so the ungated leaves were few, and all four
macros of the tile hung from one leaf far from their pins:

.. code-block:: text

   clock: u_psum_0.u_ram fed beside its pin from clknet_leaf_12_clk
   clock: u_psum_1.u_ram fed beside its pin from clknet_leaf_12_clk
   ...
   134.89  network latency u_drain_station.data[109]$_DFF_P_/CLK
   216.00  network latency u_psum_2.u_ram/clk

The feed is now picked by timing. Every net of the ungated tree is a candidate,
the macros' own clock nets aside. Each macro takes the net whose driver's
arrival, plus the delay of its own buffer and wire, comes closest to the mean
arrival at the scan flops, with a small weight on distance. Two more rounds
measure the buffer's real delay and correct the choice.

.. list-table::
   :header-rows: 1

   * - Level
     - Macro clock pins, SS (ps)
     - Register mean, SS (ps)
   * - ``sge_tile``, first re-attachment
     - 216 to 227
     - about 165
   * - ``sge_tile``, by timing
     - 164.7 to 174.1
     - 169.1
   * - ``sge_merge``, by timing
     - 113.5 to 140.3
     - 117.1

The cost is hold repair at the macros' inputs. The kit's SRAM views ask 50 ps
of hold at every corner, so balanced pins need about five small buffers on
each write-data and address input. The tile carries about 5,400 hold
buffers (area 8,890 um2 placed, 9,575 um2 routed). A tree that leaves the
macros early, as the tree builder does when they stay on the net (82 ps
against 142 to 161 ps at the registers), needs almost none there and had
20 ps more setup slack before repair, but it takes that time from every path
into the macros. The balanced tree stays.

Hold on extracted wires
-----------------------

Repaired on estimated wires with a 10 ps margin, hold at FF read -17 ps at the
tile and -5 ps at the merge partition once the routed layout was extracted,
all at macro data inputs fed from registers early on gated branches. Hold is
now repaired a second time on the extracted wires, with a 25 ps margin, and
the new buffers are routed incrementally. This repair first ran at the end
of the route stage, and now runs in each level's ECO stage (*ECO stage of
every level*).

.. list-table::
   :header-rows: 1

   * - Level
     - Hold at FF, extracted, before (ps)
     - After (ps)
   * - ``sge_tile``
     - -17.3
     - +25.9
   * - ``sge_merge``
     - -4.8
     - +26.5

An early version of the last stage timed its reports without wires, because
the extraction reaches the timer only through a SPEF read back. It showed
setup 53 ps and hold -12 ps at the tile while the sign-off command found
+29 ps and +15 ps. The stage now reads its SPEF back before it reports.

The top
-------

The top's tree reaches the four tiles' and the merge partition's clock pins
along the spine and balances them against the insertion delay that their
timing views give. The pins arrive at 237 to 253 ps at the tiles and 267 ps at
the merge partition, whose own tree is shorter, against a mean of 368 ps at
the top's registers. The value macros were hung between 348 and 447 ps.
Two of them came 80 ps late, because the top's ungated tree has few nets near
the macro row and the rounds of correction settled on far nets. This is open:
the choice should keep the best round instead of the last.

Delay buffer for the tile copies, derived
-----------------------------------------

The tree builder leaves tile 0, nearest the root, 22.7 ps ahead of the
latest tile at its clock pin. The first fix chose the buffer for that pin by
trial insertions that were taken back. The top's clock script now works out
each candidate's change at the pin from the slow corner's tables and the net
as it stands: the cell's own delay into the tile's clock pin (7.68 fF), at
the slew that the net's driver gives once it drives only the cell's input,
with the SDC's 5% late derate, less what that driver gains from the lighter
load, and less the share of the wire's delay that the pin's load caused.
The cell whose change comes nearest to the gap is inserted.

For tile 0 (driver BUFx12f, SLVT, over a long wire):

.. code-block:: text

   clock: u_tile_0 pin 22.7 ps ahead of the latest copy
   clock:   BUFx2_ASAP7_75t_SL would add 24.5 ps (driver BUFx12f_ASAP7_75t_SL 3.2 ps and wire 5.6 ps faster)
   clock:   BUFx4_ASAP7_75t_SL would add 22.8 ps (driver BUFx12f_ASAP7_75t_SL 3.2 ps and wire 5.6 ps faster)
   clock:   BUFx6f_ASAP7_75t_SL would add 12.2 ps (driver BUFx12f_ASAP7_75t_SL 2.9 ps and wire 5.1 ps faster)
   clock:   BUFx2_ASAP7_75t_L would add 31.0 ps (driver BUFx12f_ASAP7_75t_SL 3.2 ps and wire 5.6 ps faster)
   clock:   BUFx4_ASAP7_75t_L would add 28.6 ps (driver BUFx12f_ASAP7_75t_SL 3.2 ps and wire 5.6 ps faster)
   clock: u_tile_0 takes a BUFx4_ASAP7_75t_SL, and its pin is then -1.2 ps ahead

The working was held against trial insertions at the other three tiles'
pins, on the top's clock tree database before the ECO round (placement
estimate of the wires, SS):

.. list-table::
   :header-rows: 1

   * - Pin (driver, net load)
     - Cell
     - Worked out (ps)
     - Trial (ps)
   * - ``u_tile_1`` (BUFx4 SLVT, 7.86 fF)
     - BUFx4 SLVT
     - 22.2
     - 22.5
   * - ``u_tile_1``
     - BUFx6f SLVT
     - 11.9
     - 12.3
   * - ``u_tile_2`` (BUFx12f SLVT, 12.28 fF)
     - BUFx4 SLVT
     - 22.9
     - 23.9
   * - ``u_tile_2``
     - BUFx6f SLVT
     - 12.3
     - 13.2
   * - ``u_tile_3`` (BUFx12f SLVT, 12.31 fF)
     - BUFx4 LVT
     - 28.8
     - 29.7

Without the wire's share the working was 4.5 ps high on the long-wire pins,
and without the driver's gain and its sharper slew about 9 ps high on the
short one. With both it stays within 1.1 ps, well inside the 8 ps that the
copies are allowed to differ. BUFx2 LVT was not held against a trial.
