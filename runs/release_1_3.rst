Release 1.3: metal-only ECO on the APB decode
=============================================

Release 1.2 answered an access at an unmapped address without error and
read 0 from it. Release 1.3 answers every access above ``0x02C`` in the 4 KB
window with ``apb_pslverr`` and read data 0, and reads ``ID`` as
``0x5C6E0103``. The change is made in metal and vias alone on release 1.2's
final top, with spare cells that release 1.2 placed. The RTL, model and
testbench changes are patches in ``eco/``, applied by make to a copy in the
build folder.

The change
----------

Release 1.2's decode already held the two terms that the change needs, under
names that synthesis gave them. We found them by simulating the top netlist
with the cells' Liberty functions and comparing every net with the terms:

- ``u_regs.u_apb._0291_`` is the word address above ``STALL3``
  (``apb_paddr[11:6]`` not zero, or bits 5 and 4 both set);
- ``u_regs.u_apb._0301_`` is the word address 0 or 1;
- the D input of the ready flop is, for every address but ``CTRL``, an
  access taken outside reset.

``make eco-taps`` checks the two decode nets before every ECO run: each
one's cone must reach no source but ``apb_paddr[11:2]``, and it must equal
its term on all 1,024 values of those bits. A wrong tap
(``make eco-taps-fails``, the word address 0 to 3 in place of 0 or 1) is
refused.

The error flop's next state becomes the old one or an unmapped access taken,
and read data bit 1's becomes the old one or an access taken at word 0. Five
spare cells of group 0, which stands inside the APB slave's area, carry them:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Place (um)
     - Inputs
     - Output
   * - ``spare_0_aoi22_0`` (AOI22x1)
     - 23.706, 23.760
     - taken, unmapped, old error next state (twice)
     - ``u_regs.u_apb.eco_error_next_n``
   * - ``spare_0_inv_0`` (INVx1)
     - 24.084, 24.300
     - ``eco_error_next_n``
     - ``u_regs.u_apb.eco_error_next``, to the D pin of ``apb_pslverr``
   * - ``spare_0_nand2_0`` (NAND2x1)
     - 23.814, 24.570
     - taken, word 0 or 1
     - ``u_regs.u_apb.eco_id_taken_n``
   * - ``spare_0_inv_1`` (INVx1)
     - 23.922, 24.030
     - old read data bit 1 next state
     - ``u_regs.u_apb.eco_id_next_old_n``
   * - ``spare_0_oai21_0`` (OAI21x1)
     - 23.760, 24.840
     - ``eco_id_taken_n``, ``apb_paddr[2]`` behind its port buffer,
       ``eco_id_next_old_n``
     - ``u_regs.u_apb.eco_id_next``, to the D pin of ``apb_prdata[1]``

The ECO script (``flow/sge_top/eco_decode.tcl``) opens a copy of release
1.2's final database, lifts dont-touch on these five cells and their tie net
``spare_0_low_1`` only, moves their inputs from the tie net to the new
drivers, creates the five output nets and moves the two D pins. The 12 nets
whose pins changed lose their wires and are routed again by the incremental
global route and the detailed router on M2 to M7 (M1 for pin access only).
The router's first pass left 4 violations, and its second none. No other
net's wires changed, and the DEF's components and special nets are equal to
the start's.

.. code-block:: text

   Release 1.3 ECO on release 1.2's final top

   cells added      0
   cells resized    0
   cells moved      0
   cells removed    0
   fill cells       0 removed, 0 added, 0 of another size or place
   spare cells used 5
   nets rerouted    12 (5 of them new)

.. image:: ../doc/images/sge_top_eco.png
   :width: 60%

The picture shows the top's west end, 45 x 55 um from (0, 10), with only the
12 nets that the ECO routed again (``make doc/images/sge_top_eco.png``).

Layers that changed
-------------------

``make eco-shapes`` compares every cell of the two layouts. Only the top
cell's own wires and vias differ; the partitions, every standard cell and
every instance are unchanged. The top lost 52 router vias and gained 146.

.. code-block:: text

   # masks that change: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   layer    name        removed    added     area_um2
   19/0    M1               14       19       0.0000
   20/0    M2               83      108       0.3291
   21/0    V1               14       19       0.0107
   30/0    M3               64       99       0.6061
   40/0    M4               12       74       0.9862
   50/0    M5                0      112       3.5208
   60/0    M6                0       61       3.8305
   70/0    M7                0       15       1.3603

M1's shapes changed in the top cell only as the landing pads of new V1 vias
inside the cells' own pins, so M1's drawn mask is unchanged.

Before and after
----------------

Slack on the router's extraction, from ``make eco-report``, and the sign-off
figures of the top's runs (release 1.2: ``sge_top``; release 1.3:
``sge_top_eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, ``func`` (router's extraction / sign-off)
     - +62.3 / +68.2 ps
     - +62.2 / +68.2 ps
   * - Hold at FF, ``func`` (router's extraction / sign-off)
     - +26.0 / +25.2 ps
     - +26.0 / +25.2 ps
   * - Hold at SS (router's extraction / sign-off)
     - +50.6 / +51.7 ps
     - +50.6 / +51.7 ps
   * - Setup at SS, ``shift`` (router's extraction / sign-off)
     - +4,101.7 / +4,149.4 ps
     - +4,101.7 / +4,149.4 ps
   * - Flat timing: setup SS, hold SS, hold FF (``func``)
     - +49.1, +51.3, +24.0 ps
     - +49.1, +51.3, +24.0 ps
   * - Engine power at TT, workload
     - 115.15 mW
     - 115.16 mW
   * - Static drop at the top (VDD)
     - 0.85%
     - 0.85%
   * - Wire length and vias of the top
     - 445,123 um, 441,734
     - 445,463 um, 441,828
   * - Unused logic spares of the top
     - 260 in 26 groups
     - 255; group 0 keeps one NAND2, two NOR2, the buffer and the flop
   * - Spare reach of the top (farthest register from a group)
     - 50.2 um
     - 50.2 um to a group, but group 0 has no inverter, AOI22 or OAI21
       left, and the next full groups (1 and 3) are about 50 um from it

The new decode adds a load to ``apb_paddr[2]``'s buffered net two cells from
the read data flop, so the ``apb_paddr`` hold arc of the model at FF rose
from -0.4 to +11.6 ps and its setup arc from 662 to 711 ps. Every flat and
sign-off hold figure stayed where it was, since the ``pclk`` side has far
more margin than the worst path.

Verification of the change
--------------------------

- ``make eco-bench``: the nine runs (release 1.2's eight and
  ``apb_unmapped``) pass on the patched RTL. ``make eco-unmapped-fails``:
  ``apb_unmapped`` on release 1.2's RTL ends BENCH FAIL with 248 of 357
  accesses answered wrongly over its four parts (idle, back to back, during
  a core reset event, first ``pclk`` cycle after ``presetn``), and no
  failure of another kind.
- The bench patch changes these checks of the locked testbench: ``ID_VALUE``
  (``0x5C6E0101`` to ``0x5C6E0103``); in ``malformed`` the ``ID`` reads, the
  write at ``0x100`` (now an error with no wait state, and its data would
  clear ``ENABLE`` if it reached ``CTRL``) and the read at ``0x100`` (now an
  error with read data 0 and no wait state); the ``ID`` reads of
  ``core_reset`` after and during a core reset; the ``ID`` reads of
  ``apb_snapshot``. The reset check's patch changes its ``ID`` value.
- ``make eco-compare-cycles``: every bench run and the latency bench on
  release 1.2's RTL and on the patched RTL. The traces match line by line
  but for 27 ``ID`` reads (``0101`` to ``0103``) and 232 unmapped accesses
  (``apb_pslverr`` 0 to 1, data 0 on both sides), and every run's cycle
  count is equal (workload 24,571). A planted change that makes ``STALL3``
  reads fail is caught in 9 of 10 runs (``make eco-compare-cycles-fails``).
- The ECO's sign-off run proves its netlist equal to a synthesis of the
  patched RTL (``equiv``) and to the patched RTL (``rtl``), and runs the
  nine bench runs on the patched RTL and, in gate-level simulation, on the
  synthesis and on the ECO's netlist.
- Mutants of the patched copy (the ECO configuration's default draw): 28 of
  30 and 18 of 20, coverage 100% of lines and 99.6% of branches, with the
  survivors of release 1.2 (14, 20, 104 and 107) and none in the APB slave.
  Draws with seeds 2 and 3 put mutants into the new decode (the limit
  constant, the unmapped term inverted, ``word_address >= ADDR_CTRL`` stuck
  at 1); ``apb_unmapped`` caught each of them.
- The project's checks on release 1.3 (``make eco-checks``): flat timing
  with the margin floor, the bus plan (every segment positive, worst setup
  +125.1 ps, worst hold +51.9 ps, as in release 1.2), the scan flush of all
  16 chains of the ECO netlist with release 1.2's listings and a broken copy
  refused, the floorplan check on the routed ECO with its used-spare list
  (715 items; the case with ``spare_0_inv_1`` left off the list fails
  exactly "spare cells tied"), the reset check and the latency bench on the
  ECO netlist, the model check (48 comparisons, the largest difference
  0.92 ps), targets, and the partitions against release 1.2 by checksum and
  by layout digest.

DRC of the changed shapes
-------------------------

The changed shapes touch 10 of the top's 1,120 windows, all at the west end
(columns 0 to 2, rows 2 to 5). The ECO's sign-off run checked 224 windows,
nine of the ten among them, and the seeded draw that make runs beside it
(seed 1) checked all ten, with no marker in either. Window (2, 3), which
holds only M5 and M6 wires and V5 vias of the change, is in the draw alone.
Over the whole die the two runs checked 323 of the 1.3 layout's 1,120
windows; release 1.2's release run and three draws had checked 461 of its
own, the ten changed windows among them. ``make eco-drc-windows`` lists
each changed window with the runs that checked it and fails while one is
unchecked (a list with one window that no run checked is refused).

.. code-block:: text

   column  row  layers                             in release 1.2       checked by
        0    2  M5,M6,M7,V5,V6                     checked              signoff/sge_top_eco, drc_1_3/seed1
        0    3  M5,M6,M7,V5,V6                     checked              signoff/sge_top_eco, drc_1_3/seed1
        0    4  M2,M3,M4,M5,M6,M7,V2,V3,V4,V5,V6   checked              signoff/sge_top_eco, drc_1_3/seed1
        0    5  M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5   checked              signoff/sge_top_eco, drc_1_3/seed1
        1    2  M2,M3,M4,M5,M6,V2,V3,V4,V5         checked              signoff/sge_top_eco, drc_1_3/seed1
        1    3  M4,M5,M6,V4,V5                     checked              signoff/sge_top_eco, drc_1_3/seed1
        1    4  M4,M5,M6,V4,V5                     checked              signoff/sge_top_eco, drc_1_3/seed1
        1    5  M4,M5,M6,V4,V5                     checked              signoff/sge_top_eco, drc_1_3/seed1
        2    2  M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5   checked              signoff/sge_top_eco, drc_1_3/seed1
        2    3  M5,M6,V5                           checked              drc_1_3/seed1
   checked 323 of 1120 windows of the die (release 1.2: 461 of 1120)
   changed windows: 10, checked 10, unchecked 0

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=7`` on a clean checkout of ``fced680``: 34 steps
passed and none failed, in 43 minutes on 15 cores. Release 1.2's levels were
rebuilt from the frozen scripts and matched every recorded checksum, the
partitions and the ECO were signed off, and the ECO's DEF, netlist, SPEF,
LEF, Liberty and list of used spares equal those of the working build that
the figures above come from.

.. code-block:: text

   release 1.2 databases equal their recorded checksums
   SIGNOFF PASS sge_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   TAPS PASS
   PASS  frozen       7 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sge_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   MACRO POWER PASS
   FLAT TIMING PASS
   MARGIN FLOOR PASS
   changed windows: 10, checked 10, unchecked 0
   34 passed, 0 failed

Release runs
------------

With ``--release``, in a checkout of ``fced680`` beside the locked limits
and on the clean build, each written outside the build's sign-off folder:

.. code-block:: text

   SIGNOFF PASS sge_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 133 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   LOCK PASS

At a release run the tile's extra bench does not count, so its mutant
figures there are the testbench's alone: 27 of 30 and 19 of 20, with 91 and
18 among the survivors, inside the bars.

Release 1.2's own top configuration (``signoff/sge_top.toml``, whose settings
now stand in ``signoff/sge_top.common.toml`` beside the ECO's) was run on the
same build and still passes:

.. code-block:: text

   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

What failed on the way
----------------------

- The first tap for the ``ID`` term was ``u_regs.u_apb._0489_``, which a
  simulation of 4,096 random patterns had matched with "not (an access
  taken at word 0)". A second simulation found it different on 2 of 4,096
  patterns: it also holds a case of ``CTRL``. The ``ID`` term now takes the
  word address 0 or 1 (``_0301_``) with ``apb_paddr[2]`` through an OAI21,
  and the tap check asks that each tap's cone reach the address alone and
  compares it on every address value instead of random ones.
- The ECO's first full sign-off run in the working build failed ``levels``:
  the partitions' GDS files had been streamed again after their own
  sign-off runs (the new checkout's file dates, with the same layout), so no
  run of their own had judged those files. In ``make signoff`` the
  partitions are signed off after their GDS is written, and the release
  build's runs judge the files that the ECO's run reads.

Unchecked
---------

- The two decode nets are chosen by their generated names. The tap check
  and the equivalence check prove them, but a rebuild of release 1.2 that
  renamed them would stop the ECO at its tap check.
- The tile's new bench catches mutant 91 only through a watch on the macro
  model's pins, and an extra bench does not count at a release run, where
  91 and 18 are survivors again.
- The unmapped-access timing rule (no wait state) is checked directly by
  the new run; the cycle comparison's planted case changes a mapped
  register only.
- The interface does not give the read data of a core-side read refused
  during a core reset event, so the new run does not check it.
- The content keys of the build are not safe for two make calls in one
  tree at once: two parallel calls rewrote one key and re-placed the tile
  once in the working build, with the same database as before.
