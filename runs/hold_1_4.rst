Hold and repair buffers of release 1.4
======================================

Release 1.4 was laid out with one hold margin of 25 ps at FF for every path,
repaired after the clock tree, again on the global routes and once more in
each level's ECO, and with the electrical repair at placement, after the
clock tree and on the global routes (and in the top's ECO). Its engine
carries 43,667 hold buffers (3,604.1 um2) and 13,014 repair buffers, where
sign-off asks for a hold slack of +15 ps at FF. We split them here by cause,
so that release 1.5 can be laid out with far fewer of them, from the release
build's final databases timed on sign-off's extraction.

Cells by kind
-------------

Each level's placed cells from its final DEF, sized by the kit's, the
macros' and the partitions' LEF views, and named as the flow names what it
inserts. Logic is every cell whose name is in the level's synthesized
netlist (scan flops included), and ties are tie cells that layout added. The
standard cells of every level add up exactly to the sign-off run's cell area
and placed count, which take every instance of LEF class CORE, CORE TIEHIGH
or CORE TIELOW, and leave out spacers (fillers and decaps, CORE SPACER),
taps and row-end cells (CORE WELLTAP), macros and partition blocks.

=================  ==========  ===========  =========  ============  ========  =========  =======  ==========
kind               tile count  merge count  top count  engine count  tile um2  merge um2  top um2  engine um2
=================  ==========  ===========  =========  ============  ========  =========  =======  ==========
logic              13,410      3,554        22,142     79,336        2,598.9   707.3      4,485.0  15,587.9
ties               0           0            280        280           0.0       0.0        12.2     12.2
port buffers       1,071       105          586        4,975         80.9      8.3        43.3     375.3
clock tree         186         53           732        1,529         37.1      9.7        129.5    287.5
hold               7,467       1,755        12,044     43,667        610.9     147.1      1,013.2  3,604.1
repair load_slew   0           0            7,620      7,620         0.0       0.0        687.1    687.1
repair rebuffer    353         114          2,519      4,045         29.1      7.4        208.5    332.2
repair fanout      204         60           379        1,255         23.2      4.7        37.1     134.6
repair max_length  0           0            63         63            0.0       0.0        5.7      5.7
repair wire        0           0            31         31            0.0       0.0        3.6      3.6
spares             108         48           312        792           11.0      4.9        31.8     80.8
macros             4           4            6          26            6,224.4   1,404.5    8,426.9  34,729.0
standard cells     22,799      5,689        46,708     143,593       3,391.2   889.4      6,657.1  21,111.2
=================  ==========  ===========  =========  ============  ========  =========  =======  ==========

The engine counts the tile four times and leaves the top's partition blocks
out. Sign-off gives tile 3,391.2 um2, merge 889.4 um2, top 6,657.1 um2. Hold
buffers take 3,604.1 um2, 17.1% of the engine's standard cells, and repair
buffers 1,163.2 um2 (5.5%), most of it at the top. ``make cell-split``
writes this split for a build and ``make cell-split-compare`` sets two
builds side by side.

Shift links
-----------

A scan link runs from a register's QN to the next register's SI, through
whatever buffers the flow put on it. A link is within one leaf when both
clock pins sit on one net, between leaves when the nets differ but the clock
gates above them are the same, and across a clock gate when they are not.
Shift buffers are the hold buffers whose chain ends only on scan inputs. A
link whose buffers also serve a functional path (a shift register whose QN
feeds the next D and SI alike) is counted as shared, and its buffers go with
the functional ones.

======  =====================  ======  ==================  ======  =====  =============  ==========
level   class                  links   with shift buffers  shared  none   shift buffers  area (um2)
======  =====================  ======  ==================  ======  =====  =============  ==========
tile    within one clock leaf  3,632   2,656               717     259    2,660          223.3
tile    between leaves         770     594                 103     73     692            58.2
tile    across a clock gate    52      41                  4       7      61             5.1
tile    from a scan input      2       2                   0       0      6              0.5
merge   within one clock leaf  1,076   976                 44      56     976            81.5
merge   between leaves         133     119                 2       12     128            11.1
merge   across a clock gate    42      39                  2       1      53             4.4
merge   from a scan input      2       2                   0       0      7              0.7
top     within one clock leaf  6,338   5,880               247     211    6,045          526.8
top     between leaves         2,115   1,897               88      130    2,696          223.0
top     across a clock gate    34      32                  1       1      89             7.4
top     from a scan input      6       6                   0       0      22             1.8
engine  within one clock leaf  21,942  17,480              3,159   1,303  17,661         1,501.6
engine  between leaves         5,328   4,392               502     434    5,592          466.8
engine  across a clock gate    284     235                 19      30     386            32.1
engine  from a scan input      16      16                  0       0      53             4.6
======  =====================  ======  ==================  ======  =====  =============  ==========

Skew is the capture register's clock arrival at FF less the launch
register's, both as the timer gives them at the pins. The hold check sees
more than that: the late derate on the capture side beyond the common point,
which reconvergence pessimism removal gives back only on the shared part of
the tree, so the check's own skew (capture arrival with the derate, less the
credit, less the launch arrival) is given by its median. Both are taken over
the links that carry any hold buffer.

=====  =====================  ==========  ====  ======  ====  =======  ====================
level  class                  skew least  p10   median  p90   largest  check's skew, median
=====  =====================  ==========  ====  ======  ====  =======  ====================
tile   within one clock leaf  -2.1        -0.2  +0.0    +0.2  +2.1     +0.6
tile   between leaves         -4.5        -1.5  +0.1    +1.5  +4.9     +4.0
tile   across a clock gate    -6.6        -3.4  +0.6    +4.5  +9.1     +10.7
merge  within one clock leaf  -2.2        -0.2  -0.0    +0.2  +1.7     +0.4
merge  between leaves         -3.2        -1.7  +0.0    +2.0  +3.2     +3.0
merge  across a clock gate    -3.7        -2.1  -0.0    +2.3  +3.0     +7.6
top    within one clock leaf  -2.1        -0.2  +0.0    +0.2  +2.5     +0.3
top    between leaves         -9.9        -1.1  -0.0    +1.1  +8.9     +3.1
top    across a clock gate    -7.5        -3.7  +0.1    +4.8  +12.0    +12.8
=====  =====================  ==========  ====  ======  ====  =======  ====================

The hold slack before repair is the slack at FF on sign-off's extraction
less the delay of the link's hold buffers on its worst path (first buffer's
input to last buffer's output). The wires stay as routed, so this reads a
little high where the chain lengthened the wire, and it is a reading of the
final placement, not a new layout. The column at or over target counts the
links that would need no buffer at the class target of 18.8 ps (the floor of
+15 ps plus the scan links' largest 99th percentile of estimate error at
global route, below). Links without any buffer are given with their slack
now, for comparison.

=====  =====================  ========  ============  =====  ======  =====  =======  =========  =================  =========  ==================
level  class                  buffered  before least  p10    median  p90    largest  under +15  at or over target  no buffer  their median slack
=====  =====================  ========  ============  =====  ======  =====  =======  =========  =================  =========  ==================
tile   within one clock leaf  3,373     +8.4          +13.1  +15.4   +20.1  +41.0    1,476      582                259        +30.7
tile   between leaves         697       -1.6          +10.1  +14.0   +20.1  +61.8    422        110                73         +32.0
tile   across a clock gate    45        -0.3          +3.6   +9.7    +23.0  +27.8    31         12                 7          +37.9
tile   from a scan input      2         -9.9          -9.9   +1.1    +1.1   +1.1     2          0                  0
merge  within one clock leaf  1,020     +11.8         +14.2  +15.6   +19.8  +25.0    370        141                56         +31.5
merge  between leaves         121       +6.1          +11.6  +14.8   +20.4  +24.6    65         24                 12         +30.8
merge  across a clock gate    41        +2.7          +4.7   +12.6   +18.0  +21.5    28         2                  1          +35.8
merge  from a scan input      2         -14.1         -14.1  -13.8   -13.8  -13.8    2          0                  0
top    within one clock leaf  6,127     +11.1         +14.3  +15.4   +22.3  +30.1    2,291      1,553              211        +29.9
top    between leaves         1,985     -10.3         +10.2  +15.3   +23.2  +36.6    960        583                130        +39.3
top    across a clock gate    33        -14.8         -0.8   +7.8    +22.2  +30.3    27         4                  1          +55.9
top    from a scan input      6         -23.9         -23.9  -0.8    +23.7  +23.7    5          1                  0
=====  =====================  ========  ============  =====  ======  =====  =======  =========  =================  =========  ==================

Over the engine, 5,124 of the 25,803 buffered links start at or over the
class target and would need no buffer at it, and 11,472 start under the
floor and need one whatever the target.

Functional hold buffers
-----------------------

Every other hold buffer is put with the worst hold path at FF through the
head of its chain that passes it, and that path is sorted into release 1.4's
path classes (``flow/timing/path_classes.py``) and by the kind of its
endpoint. A chain that ends on a register's D and on the next register's SI
may have its worst path into the SI.

By path class:

===========================================  =====  =====  =====  ====  =====  =====  ==========
class                                        tile   um2    merge  um2   top    um2    engine um2
===========================================  =====  =====  =====  ====  =====  =====  ==========
accumulate pipeline beside the macro access  2,110  166.9                             667.8
bus segments                                 888    72.3   3      0.2                 289.3
other                                        501    38.7                104    7.9    162.5
port paths                                   6      0.4    242    21.6  1,589  126.2  149.6
tile drain and stations                      352    30.5                              121.9
ingress parser                                                          831    66.5   66.5
PE accumulate stage                          180    14.2                              56.8
merge min-finder and walker                                345    27.4                27.4
drain scheduler and control                                             215    18.3   18.3
dispatcher queue read                                                   197    15.1   15.1
egress FIFO read                                                        157    12.5   12.5
APB and counter registers                                               99     7.8    7.8
PE multiply stage                            11     0.9                               3.7
no hold path found                                         1      0.1                 0.1
===========================================  =====  =====  =====  ====  =====  =====  ==========

By endpoint:

==================================  =====  =====  =====  ====  =====  =====  ==========
endpoint                            tile   um2    merge  um2   top    um2    engine um2
==================================  =====  =====  =====  ====  =====  =====  ==========
register D                          1,675  130.6  250    22.2  2,695  211.7  756.4
macro pin                           1,963  155.9  313    24.5  104    7.9    656.0
register SI, chain shared with a D  410    37.4   27     2.6   393    34.7   186.7
no hold path found                                1      0.1                 0.1
==================================  =====  =====  =====  ====  =====  =====  ==========

No functional hold buffer ends at an output port, a partition pin of the top
or a clock gate's enable.

Hold buffers by stage
---------------------

Each hold buffer goes to the stage whose database first holds it: the repair
after the clock tree, the repair on the global routes, or the level's ECO on
the extracted wires.

=====  ==========  ==========  ============  =====  =====
level  kind        clock tree  global route  ECO    final
=====  ==========  ==========  ============  =====  =====
tile   shift       1,041       2,217         161    3,419
tile   functional  2,358       841           849    4,048
merge  shift       556         578           30     1,164
merge  functional  396         61            134    591
top    shift       4,479       3,133         1,240  8,852
top    functional  2,000       511           681    3,192
=====  ==========  ==========  ============  =====  =====

Over the engine the ECOs added 6,125 hold buffers, 1,914 of them on shift
links, 3,676 before register D pins and 529 before macro pins, so the
extracted wires put paths of every kind back under the margin, not only the
macros' as the ECO scripts expect.

Estimate error
--------------

The flow's hold slack at FF at each stage's estimate against sign-off's on
the same final netlist, for the endpoints within 40 ps of the +15 ps floor
at sign-off (``flow/timing/hold_error.py`` on the lists of
``flow/timing/hold_estimate.tcl``). A positive error is an estimate that
reads more slack than sign-off finds. The router's extraction read once for
both corners gave the same lists as read a corner each.

tile:

::

    class            stage      endpoints    mean     p99     max     min
    functional       placement       3529     1.6     9.6    17.9    -7.2
    functional       groute          3529     1.1     8.9    20.0   -10.0
    functional       router          3529     0.8     2.7     5.2    -7.3
    macro pins       placement       1005    -4.7     3.9    10.2   -16.0
    macro pins       groute          1005     2.4    11.9    13.7    -8.7
    macro pins       router          1005     1.8     3.9     4.6    -0.9
    port paths       placement        246     6.4    12.7    13.5     1.2
    port paths       groute           246     3.1     7.2    10.6    -1.4
    port paths       router           246     1.2     2.2     2.4    -0.5
    scan links       placement       4211     0.4     3.6     7.8    -8.8
    scan links       groute          4211     0.6     3.8    12.7    -6.3
    scan links       router          4211     0.5     1.6     2.6    -0.7

merge:

::

    class            stage      endpoints    mean     p99     max     min
    functional       placement        695     1.6     7.5    11.7    -1.6
    functional       groute           695     1.1     4.4     6.2    -3.2
    functional       router           695     0.6     1.7     1.9    -0.5
    macro pins       placement        152     8.7    17.8    19.1    -1.8
    macro pins       groute           152     4.4     9.3    10.0    -0.4
    macro pins       router           152     1.5     2.6     2.6    -0.0
    port paths       placement         25     3.9    14.2    14.2     1.5
    port paths       groute            25     2.3     4.4     4.4     0.4
    port paths       router            25     0.4     1.0     1.0     0.1
    scan links       placement       1239     0.6     3.9     7.4    -3.8
    scan links       groute          1239     0.5     2.9     5.5    -4.2
    scan links       router          1239     0.4     1.2     1.7    -0.1

top:

::

    class            stage      endpoints    mean     p99     max     min
    functional       placement       6179    -0.2     6.0    17.3   -14.0
    functional       groute          6179     0.5     5.2    15.5    -8.2
    functional       router          6179     0.6     2.7     9.4    -2.0
    macro pins       placement        238    -5.4     5.3    12.9   -19.2
    macro pins       groute           238     3.0    11.0    12.5    -3.5
    macro pins       router           238     3.3     6.3     6.3    -0.2
    port paths       placement         78     1.8     8.6     8.6    -2.2
    port paths       groute            78     0.6     5.1     5.1    -3.8
    port paths       router            78     0.5     1.7     1.7    -1.3
    scan links       placement       8449     0.2     2.9    39.2   -12.6
    scan links       groute          8449     0.4     3.1    15.0    -7.9
    scan links       router          8449     0.5     1.5     9.1    -1.8

A class's target is the floor of +15 ps plus the largest 99th percentile of
its error over the three levels, for the estimate of the stage where the
repair runs:

==========  =================  ===============  ==========================
class       at placement (ps)  at global route  on the router's extraction
==========  =================  ===============  ==========================
functional  24.6               23.9             17.7
macro pins  32.8               26.9             21.3
port paths  29.2               22.2             17.2
scan links  18.9               18.8             16.6
==========  =================  ===============  ==========================

Repair buffers of the top
-------------------------

The top's repair buffers in its final database, by name and by the stage
whose database first holds them. Buffers that a later stage removed are not
counted.

==========  =========  ==========  ============  ===  ======  =====
kind        placement  clock tree  global route  ECO  final   um2
==========  =========  ==========  ============  ===  ======  =====
load_slew   290        80          7,201         49   7,620   687.1
rebuffer    2,456      63                             2,519   208.5
fanout      379                                       379     37.1
max_length  33         25          4             1    63      5.7
wire                               31                 31      3.6
all         3,158      168         7,236         50   10,612  942.0
==========  =========  ==========  ============  ===  ======  =====

What the top's stage logs report of the repairs (each stage's total):

==============================================================  =========  ==========  ============  =====
count of                                                        placement  clock tree  global route  ECO
==============================================================  =========  ==========  ============  =====
slew violations                                                 8                      8             39
fanout violations                                               556
long wires                                                      212        50          604           1
nets too near their limits for routing                                     169         1,835
nets into or over blocks                                        137        70          4,194         18
buffers of the electrical repair                                987        228         7,236         50
buffers of the setup repair                                                69
buffers removed by the setup repair                                        1,031
hold buffers                                                               6,479       3,644         1,921
hold repairs stopped at the buffer cap                                     1
block pins that switching neighbours may disturb (last report)                         548           525
==============================================================  =========  ==========  ============  =====

Each buffer's net is followed back through the flow's buffers to its source
and forward to its leaf pins, and sorted by those ends in this order:
scan_en and scan_mode, resets, scan chains, the partitions' bus pins
(``disp_``, ``drain_``, ``ret_`` and ``pair_``), the value macros, other
partition pins, the stream ports, other ports, and logic of the top alone.

====================================  =========  ========  ======  ==========  ====  =====  =====
net                                   load_slew  rebuffer  fanout  max_length  wire  all    um2
====================================  =========  ========  ======  ==========  ====  =====  =====
bus segments at partition pins        3,083      538               57          29    3,707  326.5
other partition pins                  110        70                                  180    13.9
value macros' read data                                            1                 1      0.2
value macros' address and write data  1,199      549                           2     1,750  163.4
scan_en and scan_mode trees           306        139       139     2                 586    69.0
reset trees                           18         15                                  33     2.7
scan chains through the top           95         74                                  169    13.2
stream ports                          236        4                                   240    19.5
logic inside the top                  2,573      1,130     240     3                 3,946  333.6
====================================  =========  ========  ======  ==========  ====  =====  =====

The value macros' read data carries 1 of them and their address and write
data 1,750. Of the 3,707 on bus segments, 1,426 sit on the drain bus out of
a tile and 2,183 on the dispatch buses into the tiles.

Causes
------

Shift links within one leaf have no skew to speak of, so their hold slack is
the launch register's clock-to-QN delay and the short wire against the SI
pin's hold time and the 8 ps of uncertainty. In the tile that leaves a
median of +15.4 ps before repair, under the 25 ps margin, with 44% of the
buffered links under the floor itself, and a single buffer (median 15.1 ps
at FF on the links that have one) lifts most of them over it. The links that
need none have more delay of their own (median slack +30.7 ps). Links
between leaves and across clock gates add the part of the tree that the
check does not share. The reconvergence credit covers only the common path,
so the late derate on the capture branch reads as a median of +3.4 ps of
skew between leaves and +9.7 ps across a gate in the check, and these links
take longer chains.

Functional hold buffers gather at the macros' data pins (in the tile the
accumulate pipeline's write data into the partial-sum macros), at the
partitions' input registers, whose budgets give the inputs a minimum delay
of zero at the mean clock arrival, and at the top's stream input registers,
which are clocked early for setup. The hold repair after the clock tree
stopped at its buffer cap (20% by default) at every level, so the
global-route repair carried on from there. The ECOs added more on the
extracted wires (above).

The top's repair buffers are mostly ``load_slew`` buffers of the electrical
repair on the global routes (7,201 of 7,620). That repair reported 8 slew
violations there, against 1,835 nets it judged too near their limits for
what routing may add and 4,194 nets into or over blocks that it gave sharper
edges. Neither of the two is a limit of the library or the constraints. The
layout tool's help counts resets, the inputs of blocks and the wires over
hardened blocks among its cures of nets that switching neighbours disturb,
which a setting of its own turns off, and the final check of every level
reports no slew, capacitance or fanout violation. The ``rebuffer`` buffers
come from the setup repair at placement, ``fanout`` from the bound of 24
that placement sets for scan_en, the resets and other wide nets, and
``max_length`` and ``wire`` from long wires.

Summary
-------

Counts and areas are the engine's (the tile four times).

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Area (um2)
     - Cause
     - Planned fix
   * - shift links within one leaf
     - 17,661
     - 1,501.6
     - no skew, clock-to-QN alone under the 25 ps margin
     - hold target per path class (+15 ps at FF plus the class's error) and the kit's hold-buffer cells HB1xp67 to HB4xp67, once a trial routes them clean
   * - shift links between leaves or across a clock gate
     - 5,978
     - 498.9
     - skew of unshared clock branches
     - chains stitched again after the clock tree, by clock leaf and placement, so such links come once a leaf
   * - shift links from scan inputs
     - 53
     - 4.6
     - scan input budgets
     - none planned, and at the top they are port paths that keep 25 ps
   * - functional paths (register pins, and the partitions' port paths)
     - 10,121
     - 817.2
     - one 25 ps margin over each stage's estimate, repaired three times
     - the per-class target, and hold repair on the routed database as the last change to the netlist
   * - macro pins
     - 8,265
     - 655.7
     - macro clock pins later when extracted, against early registers
     - as functional paths
   * - the top's port paths
     - 1,589
     - 126.2
     - stream input registers clocked early for setup
     - 25 ps kept (the boundary to the chip)
   * - the top's load_slew buffers
     - 7,620
     - 687.1
     - guard band against routing and cures for switching neighbours at block pins and over blocks
     - the router's noise cures off, since no library or constraint limit asks for them, repairs held to the library's and the constraints' limits, and wide nets buffered once
   * - the top's other repair buffers
     - 2,992
     - 254.9
     - setup repair at placement, fanout bound, long wires
     - wide nets (scan_en, resets) buffered once, and the setup repair's buffers are not in the plan
   * - the partitions' repair buffers
     - 2,402
     - 221.2
     - setup repair at placement, fanout bound
     - as the top's other repair buffers

Unchecked
---------

- The slack before repair is the slack now less the chain's delay, with the
  wires as routed. No copy of a level was timed with its chains taken out.
- The stage at which a buffer came is the first stage database that holds it
  by name. A buffer that a later repair removed and another made under the
  same name would count at the earlier stage.
- Each repair buffer's cause is read from its net and the stage logs'
  counts. The log does not name the reason of each buffer, and the split of
  the global-route buffers between the guard band and the block edges is not
  known buffer by buffer. No layout was made with the noise cures off or the
  repairs held to the limits, so what the planned fixes save is not
  measured.
- The partitions' repair buffers (557 in the tile and 174 in the merge
  partition) are counted but not broken down.
- ``hold_error.py`` was run without ``--port-registers``, so registers fed
  by input ports count as functional there, and no partition pin of the top
  lies within 40 ps of the floor, so that class has no row.

Making this record again
------------------------

::

    make hold-breakdown THREADS=3 HOLD_BUILD=REL HOLD_DIR=OUT HOLD_RECORD=runs/hold_1_4.rst

REL is a copy of release 1.4's release build (commit ``7348f79``) with its
sign-off runs in REL/signoff, and OUT a folder outside it. The estimate
lists are read from ``HOLD_EST``, by default the ``est`` folder of the
working build, where ``flow/timing/hold_estimate.tcl`` wrote them for each
level. The target runs ``flow/timing/hold_breakdown.tcl`` on every level's
stage databases and on its final database, then
``flow/timing/hold_breakdown.py``, which writes this file. ``make cell-split
BUILD=REL CELLS_DIR=OUT`` writes the cell split alone.
