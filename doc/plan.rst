Caverna-SGE design plan
=======================

Caverna-SGE is a block-sparse INT8 matrix multiply engine in ASAP7. It
computes C = A x B, where A and B arrive in block-CSR form with 4x4 INT8
blocks, and it accumulates C in INT32. The core clock is 1.25 GHz (800 ps
at SS, 0.63 V, 100 C) from release 1.4. Release 1.3 and the releases before
it run at 1.125 GHz (889 ps). The accelerator carries 32 of these engines
beside its dense tensor cores.

This plan is the specification of the engine. Everything seen at the ports
and registers, with all bit fields, is in *Caverna-SGE interface*, and is not
repeated here. Sizes and placements marked as estimates date from before the
RTL. The built figures beside them come from the release build, which is
the ``make signoff`` run on a clean checkout of the release commit. The
README names that commit.

Computation
-----------

The engine computes C one block row at a time (Gustavson order) over a window of four
A block rows. An A block (r, k) of the window and a B block (k, j) form a
pair, and the pair adds A(r, k) x B(k, j) into the output block (r, j). Each
B block row k is fetched once per window and serves all window rows that
hold an A block in column k. A pair is 64 multiply-accumulates.

The engine has two levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Job
     - Macros
   * - top
     - ``sge_top``
     - 1
     - ingress, block values, dispatch, drain, egress, APB registers
     - 6 x ``fakeram_256x128`` (A window 2, B 4)
   * - merge partition
     - ``sge_merge``
     - ``u_merge``
     - row pointers and indexes, coordinate matching, one pair per cycle
     - 4 x ``fakeram7_256x32``
   * - compute tile
     - ``sge_tile``
     - ``u_tile_0`` to ``u_tile_3``
     - 4x4 systolic array, partial tiles of the output
     - 4 x ``fakeram7_64x256`` each

The parameter ``MACS_PER_TILE`` in ``sge_pkg`` is 16, which gives a 4x4
array that takes a pair every four cycles. The specification also accepts 8,
a 4x2 array that takes a pair every eight cycles, so that the engine takes one
pair in two cycles. The plan takes 16 after the first synthesis, because the tile
with the 4x4 array is already below the mission's size (see the synthesis
run record), and only the 4x4 array is built.

Job phases
----------

A job runs in three phases:

#. B is loaded once (row pointers, block-column indexes and values) and stays
   resident.
#. Each window of four A block rows is loaded as one packet and computed.
#. Each computed window is drained as four output packets, one for each of
   its rows, empty rows included.

The drain of window w overlaps the load of window w + 1. The compute of
window w + 1 waits until the drain of w has ended, because the partial tiles
hold one window only.

Packets are taken in arrival order. Every packet is held at its header while
an accepted window has not finished computing (*Caverna-SGE interface*,
section *Order of packets*).
The next job's B can therefore follow the last window of a job at once,
without overwriting a B that a window still needs.

Capacities
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - Held in
   * - A block rows per job
     - 256
     - A row pointers (merge)
   * - B block rows per job (K up to 1,024)
     - 256
     - B row pointers (merge)
   * - B blocks per job
     - 1,024
     - B value macros (top), B indexes (merge)
   * - B blocks in one B row
     - 128
     - B row pointer ``count``
   * - Output block columns (N up to 512)
     - 128
     - 32 slots a window row in each tile
   * - A blocks per window
     - 512
     - A value macros (top), A indexes (merge)
   * - A blocks in one A row
     - 256
     - A row pointer ``count``
   * - Output blocks per window
     - 512
     - 4 tiles x 128 slots

Sums cannot overflow while no B row repeats a block column. A B row may
repeat one, and its sums then wrap modulo 2^32. Without repeats, an element
of C sums four products for each A block of its row. An A row holds at most
256 blocks, which makes at most 1,024 products. A product of two INT8 values
is at most 2^14 in magnitude (-128 x -128), and the sum stays within 2^24,
well inside INT32.
Inside the array a PE sums the four products of one pair, at most 2^16 in
magnitude, which fits an 18-bit signed register. Larger problems are split by
the host.

Packets
-------

The formats are given in *Caverna-SGE interface*, sections *Input packets*,
*Checks on input packets* and *Output packets*. An input packet is a header
beat (marker, kind, length, count and, for an A window, the window number)
followed by its payload. Values travel two blocks a beat, indexes 32 a beat
and row pointers eight a beat. An output packet is one C block row, with a
header beat that holds the row index, the block count and a 128-bit bitmap of
the written block columns, followed by two beats for each written block in
ascending block column.

Ingress
-------

The ingress parses the input stream, checks each packet and writes its
payload.

- Each stream input goes straight into a register, and ``s_axis_tready``
  comes from a register through a skid buffer, because the router takes 360
  ps of each cycle at these ports.
- The header is checked for marker, kind, count range and a length that
  matches the count. A malformed packet sets its ``ERROR`` bit, and the rest
  of it is dropped up to its ``tlast``. After a core reset the first beat is
  taken as a header only if it carries the marker.
- Pointer and index beats are written into the merge macros through the
  merge's ``wr_*`` port, one 32-bit word a cycle. Such a beat takes eight
  cycles, and ``s_axis_tready`` stays low meanwhile.
- A value beat is written in one cycle. A block a of the window goes to A
  value macro a mod 2 at address a / 2, and a B block b to B value macro
  b mod 4 at address b / 4. The two blocks of a beat therefore always go to
  two different macros.
- Writes stop at the declared length and never wrap. Index and pointer
  ranges are checked as the beats pass.
- Each resident structure (B pointers, B indexes, B values, A pointers) has a
  valid flag. Its header clears the flag, and only a clean ``tlast`` sets it.
- An A window is refused with ``ERROR`` bit 6 while a flag is clear or when
  4w is at or above the A row count. The ingress keeps the B row count of the
  last clean B pointer packet for the index check, and the A row count for
  the merge.
- The order rule of the previous section holds a header with
  ``s_axis_tready`` low. ``CTRL.ENABLE`` acts at packet boundaries.

A full window of 512 blocks is 16 index beats (128 cycles) and 256 value
beats, about 400 cycles in all. It loads while the previous window drains.

Merge partition
---------------

The merge holds the coordinate data in four macros:

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
   * - ``u_a_pointers``
     - A row pointers of the whole A, 256 words of ``start`` and ``count``
   * - ``u_a_indexes``
     - A block-column indexes k of the current window, 512 entries, four a
       word
   * - ``u_b_pointers``
     - B row pointers, 256 words of ``start`` and ``count``
   * - ``u_b_indexes``
     - B block-column indexes j, 1,024 entries, four a word

The top writes these macros only while the merge is not busy.

Window start. On ``win_start`` the merge reads the A row pointers of rows 4w
to 4w + 3, takes ``start`` of row 4w as the base and turns each row's start
into a local start within the window. Rows at or above ``a_rows`` are empty.
Only rows with a non-zero count are checked, and an empty row's start is
free. If a checked row starts below the base, or its local start plus count
exceeds ``win_count``, the merge issues the window-end token with
``pair_refused`` and no pair, and the top sets ``ERROR`` bit 7.

Cursors and min-finder. Four row cursors hold each row's position (its next
A block address within the window), its end and its current k. The
min-finder picks the smallest k among the rows that are not done, and the
mask of the rows that share it.

Walker. The walker reads the B row pointer of that k once and walks the B
index words. For each B block b of the row, and for each row r in the mask,
it issues one pair: A address (the cursor of row r), B address b, window row
r and block column j (the B index of b). It then advances the cursors in the
mask. While it issues one B row, it already looks up the next k. A B row
that gives four or more pairs therefore keeps one pair a cycle. Shorter rows
leave bubbles, which the utilization figure counts. An empty B row issues
nothing, and a long run of them keeps the merge busy without a pair for many
cycles.

Token. After the window's last pair the merge issues the window-end token
(``pair_end``), which follows the pairs through the dispatcher. ``busy`` is
high from ``win_start`` to the token.

Flow control. ``pair_ready`` is a register in the top, and the merge raises
``pair_valid`` at an edge only if ``pair_ready`` was high before that edge.
The top lowers ``pair_ready`` while any address queue has too little room
for the pairs that may still be on their way. All merge outputs come from
registers.

The order of blocks inside an A row is free and repeated k values are
allowed. Each A block of a row is processed once. Ascending k gives the most
sharing of B rows.

Dispatch
--------

The top owns the mapping from block columns to tiles:

- tile = j mod 4 and local column = j / 4,
- slot = {r, local column}, seven bits with the window row on top.

Interleaving by the low bits of j spreads each B row over all four tiles.

Pairs from the merge go into four address queues, one for each tile, eight
deep. Each tile has a credit counter that starts at 4, the depth of its pair
FIFO. A dispatched pair takes a credit, and the tile's credit pulse on the
return bus gives it back.

Each cycle the dispatcher picks, round robin, a tile with a queued pair and a
credit. The pair's A and B addresses go to the value macros, which are read
at edge 0, and the dispatch register takes both blocks at edge 1 together
with valid, op (0 for a pair), tile, slot and ``first``. The dispatch register
drives tile 0's dispatch input directly.

The written map has one bit for each slot of each tile (512 bits). A pair
whose bit is clear goes out with ``first`` and sets the bit, and the tile
writes that product instead of adding it to data of an earlier window. The
map gives the drain its bitmaps and counts, and it is cleared when the
window's drain ends.

The window-end token is held at the dispatcher until all address queues are
empty. It has then left the dispatcher, and the window has finished
computing.

Credit loop. For tile 3 a credit comes back about 13 cycles after the pick
that used it: the read and the dispatch register (2), the stations of tiles 0
to 3 (4), the FIFO (1), the return stations of tiles 3 to 0 (4), the top's
return register (1) and the counter (1). Four credits cover 16 cycles of the
tile's work at one pair in four cycles, which keeps a steady stream going to
each tile without a gap. The credit loop of each tile must stay within 16
cycles.

Compute tile
------------

Each tile holds three bus stations, a pair FIFO, the systolic array with its
deskew stage, the accumulate pipeline, the drain delay line and four 64x256
macros (``u_psum_0`` to ``u_psum_3``).

Stations. The tile registers each bus once and drives it on from the
register:

- dispatch (268 bits) from west to east,
- drain (257 bits) from east to west,
- return (8 bits) from east to west, with the tile's credit pulse (bit
  k) and idle flag (bit 4 + k) ORed in.

The tile takes from its dispatch station the commands whose ``tile`` field
equals ``tile_id``.

Pair FIFO. Four deep. A credit pulse goes out when a pair leaves the FIFO for
the array. Because credits start at the FIFO depth, it cannot overflow.

Array. A 4x4 output-stationary array of INT8 multiply-accumulates takes a
pair over four cycles. Row i of A enters from the west and column j of B from
the north, skewed so that PE(i, j) sees A(i, c) and B(c, j) together at cycle
t0 + i + j + c. Each PE has two stages, a registered 8x8 product and an 18-bit
accumulator, because a multiply-accumulate in one cycle came out at about
895 ps in the first synthesis. A PE therefore hands its sum to a holding
register at t0 + i + j + 5, one cycle later than a single-stage PE would.

Deskew. The PEs finish over seven cycles (t0 + 5 to t0 + 11), while a holding
register keeps a sum for only four. The PEs with i + j <= 2 therefore have a
second register, loaded at t0 + 9. All 16 sums of one pair are then valid
together at t0 + 11 and are handed on as one. The extra cycle is inside the
tile and changes no port or bus timing.

Accumulate. Slot s lives at address s mod 64 of the macro pair
(``u_psum_0``, ``u_psum_1``) for s < 64 and (``u_psum_2``, ``u_psum_3``)
otherwise. Macros 0 and 2 hold block rows 0-1 and macros 1 and 3 rows 2-3,
eight INT32 a word in the layout of the output beats. The pipeline reads both
macros of the pair, registers the read data (the macro access is 218 ps),
adds the 16 sign-extended sums (or takes them alone when ``first``) and
writes back. Read to write-back takes at most three cycles. Because a pair
enters at most once in four cycles, a later pair to the same slot reads the
written value, and no bypass is needed.

Drain delay line. A drain command that reaches the station of tile k at edge
s reads the rows 0-1 macro of its slot at edge s + 1 + 2(3 - k) and the rows
2-3 macro one edge later. Each half enters the drain station one edge after
its own read. Drain commands come two cycles apart and tile 0 waits six
cycles. Its delay line therefore holds up to three commands.

``idle`` is high while the FIFO, the array with its deskew stage and the
accumulate pipeline are empty. The station, array and accumulate registers
sit behind clock gates enabled by their valid bits.

Drain and egress
----------------

A window's drain starts when all of these hold:

- the window-end token has left the dispatcher,
- all address queues are empty,
- all credits are back,
- each tile has reported ``idle`` after its last credit came back.

Without the token, the other three can all be true while the merge still
issues, at the start of a window or during a run of empty B rows.

Schedule. For each of the four window rows the drain scheduler issues a
header slot, then drain commands two cycles apart for the row's written
blocks in ascending block column. Commands go out through the
dispatch register with op 1. The tile delays make the time from the dispatch
register to the top's drain register 10 cycles for the first half and 11 for
the second, for all four tiles. The header passes a local delay line of the
same 10 cycles. Beats therefore reach the drain register in issue order, a
header never overtakes the previous row's blocks, and no two tiles drive the
drain bus in one cycle. When no beat is in flight, the header goes straight
to the drain register instead. The order is the same, and each row saves the
10 cycles of the delay line.

The drain ends when the last beat has reached the drain register. The written
map is then cleared, and the next window may start computing.

Egress FIFO. A header or a command is issued only if the egress FIFO has room
for all beats in flight and for its own. The scheduler issues at most one
beat a cycle, and a beat spends at most 12 cycles between its issue and the
FIFO (11 to the drain register and one more). At most 12 beats are in flight,
and a block adds two. The FIFO therefore needs at least 14 entries of 257
bits to keep a ready sink at one beat a cycle. The output register that
drives ``m_axis_*`` comes after the FIFO. The FIFO is the largest item in the
top, with 3,598 flops.

The drain is bounded by the output port at one beat a cycle. A window that
writes all 512 output blocks takes about 1,030 cycles to drain, and the next
window cannot compute meanwhile.

APB registers and crossings
---------------------------

The register map is in *Caverna-SGE interface*, section *APB registers*. The
APB slave, the ``CTRL`` copy and the snapshot copies are in the ``pclk``
domain. The counters, the sticky ``ERROR`` bits and the control outputs are
on the core side.

Three handshakes cross between the clocks, each a four-phase level handshake
through two-flop synchronizers (``sge_sync``):

.. list-table::
   :header-rows: 1

   * - Handshake
     - Request from
     - Carries
     - Receiver
   * - control
     - ``pclk``, on a ``CTRL`` write
     - the ``CTRL`` word
     - applies it once on a rising request, then acknowledges
   * - snapshot
     - ``clk``
     - ``STATUS``, ``ERROR`` and the counters, in hold registers
     - copies them, then acknowledges
   * - reset event
     - ``clk``, set by a core reset
     - the fact that the core was reset
     - completes a pending access with ``apb_pslverr``, then acknowledges

The rules:

- Only a rising request acts. A falling request returns the acknowledge to
  low and does nothing else.
- A new control or snapshot request waits until its acknowledge is seen
  low.
- The sender keeps its data still while its request is high. The data paths
  of each crossing are bounded in the constraints.
- ``presetn`` drives the ``pclk`` side's requests and acknowledges low. The
  core then lowers its control acknowledge, and an APB reset thus sends no
  write to the core.
- A core reset sets the reset-event request (its reset value is 1), and it
  stays high until the ``pclk`` side has acknowledged it and a snapshot taken
  after the reset has reached the ``pclk`` side. A core reset of any length,
  even one shorter than a ``pclk`` cycle, is reported, and no read returns a
  counter from before the reset.
- While the event is pending, the core acts on no control request, and the
  ``pclk`` side completes a pending ``CTRL`` write and any access to a
  core-side register with ``apb_pslverr``. The event takes priority over a
  normal acknowledge that arrives in the same cycle.
- A control request that is already high when a core reset ends is never
  applied. The reset event blocks it, and the event ends only after the
  ``pclk`` side has dropped that request.
- A control request that clears ``ERROR`` or the counters is acknowledged
  only after the ``pclk`` side has copied a snapshot captured after the
  clear took effect. The clear reaches the ingress's ``ERROR`` and the
  counters at the second ``clk`` edge after the request is applied, so a
  capture counts from the edge after that.
- After ``presetn``, the copy flag is set only by a snapshot request that
  rose after the ``pclk`` side has seen the request low, two edges or more
  after the release. A request that was already high may hold a capture
  from the start of the APB reset.

A toggle handshake cannot tell the reset of one side from a transfer, which
is why all three crossings use levels. A read returns a snapshot at most 12
``pclk`` cycles old. A ``CTRL`` write completes in about four ``pclk``
cycles, and one that clears in at most 14, since it waits for up to two
rounds of the snapshot handshake.

Buses and latencies
-------------------

Three buses run through the tiles. The fields and port names are in
*Caverna-SGE interface*, sections *Partition ports* and *Bus timing*.

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Bits
     - Stations
   * - dispatch
     - west to east
     - 268
     - top's dispatch register, then one in each tile
   * - drain
     - east to west
     - 257
     - one in each tile, then the top's drain register
   * - return
     - east to west
     - 8
     - one in each tile, then one top register

No station can be added, and each segment must close within one cycle.

The dispatch latency of tile k is 2 + k edges from the value-macro read to
its station. The drain latency of tile k is k + 2 edges from its read of a
partial-tile macro to the top's drain register, for both halves. The
specification's limit is 5 for both, which tile 3 just meets. The table
gives the edges of one pair and of one drain command for each tile, counted
from the value-macro read at edge 0, with the dispatch register at edge 1.

.. list-table::
   :header-rows: 1

   * - Tile
     - Station
     - Dispatch latency
     - Drain wait
     - Read rows 0-1
     - Read rows 2-3
     - Drain register, both halves
     - Drain latency
   * - 0
     - 2
     - 2
     - 6
     - 9
     - 10
     - 11, 12
     - 2
   * - 1
     - 3
     - 3
     - 4
     - 8
     - 9
     - 11, 12
     - 3
   * - 2
     - 4
     - 4
     - 2
     - 7
     - 8
     - 11, 12
     - 4
   * - 3
     - 5
     - 5
     - 0
     - 6
     - 7
     - 11, 12
     - 5

The latency bench checks both latencies cycle-exactly for each tile and both
halves, on the RTL and on the top netlist.

Resets
------

Each of ``rst_n`` and ``presetn`` is asserted asynchronously and released
synchronously in its own domain by ``sge_reset_sync``. Core registers use a
synchronous reset from a registered copy, because the ASAP7 scan flops have
no asynchronous reset. What each reset does at the ports is stated in
*Caverna-SGE interface*, section *Resets*.

Core reset alone (``rst_n``):

- The job is abandoned. All queues, FIFOs, written maps and valid flags are
  emptied or cleared, with ``ERROR`` and the counters. The partial-tile
  macros keep their contents, which the next window overwrites through
  ``first``.
- ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the asynchronously
  asserted synchronizer output. They fall with ``rst_n`` and not a cycle
  later. The synchronizer's output is its second stage gated by the pin
  itself, so the ports fall in the same time step as the pin in a zero-delay
  simulation too, also at a ``clk`` edge. Open packets in both directions are
  abandoned, which is why the router's stream ports must be reset with
  ``rst_n``.
- The partitions take a registered synchronous reset through a pipeline along
  the spine, one stage more for each tile further east, so tile 3 is reset
  five edges after the top's registers. The top's registers stay in reset
  for five edges more than the synchronizer (``HOLD_EDGES``), so that a reset
  with no ``clk`` edge inside it still holds them until every tile has been
  reset, and no beat or credit of a tile from before the reset reaches
  them. A tile can still pop a pair and return a credit for a few cycles
  after the top's counters were reset. The top therefore keeps its stream
  ports closed and its credit counters in reset for ``RESET_GUARD_CYCLES``
  (24) cycles after release, counted from the first edge that sees
  ``rst_n`` high. The reset pipeline to tile 3 and the return path from it
  (five registers) must together stay below the 16 of those cycles that
  follow the top's release.
- The APB side keeps its registers and sees the reset event.

APB reset alone (``presetn``):

- The APB registers return to their reset values, and reads of the snapshot
  registers complete with ``apb_pslverr`` until a snapshot captured after
  the release has been copied. A running job keeps running with the core's
  ``CTRL`` value.
- An access in progress is abandoned. The next access may start in the first
  ``pclk`` cycle after release, and a ``CTRL`` write then waits until the
  control handshake is at rest.

No port accepts a transfer while the logic behind it is in reset. The
testbench applies each reset alone in mid-traffic and makes an access in the
first cycle after each reset ends.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Drives
     - ``func``
     - ``shift``
   * - ``clk``
     - core, partitions, all macros
     - 800 ps (1.25 GHz) from release 1.4, 889 ps (1.125 GHz) up to
       release 1.3
     - 10 ns
   * - ``pclk``
     - APB registers and their synchronizers
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns

The modes are set by two ports. In ``func`` both ``scan_en`` and
``scan_mode`` are 0, and in ``shift`` both are 1. Setup uncertainty is 25 ps
and hold uncertainty 8 ps in both modes, with 5% derates early and late on
cells and nets. Setup is timed at SS and hold at SS and FF. LVT cells are
free, and SLVT cells may be at most 35% of the cells.

- ``clk`` enters at the west edge by the spine. The top's tree feeds the
  top's flops, its macros and the partitions' clock pins, and it balances
  against the partitions' insertion delay as their timing views give it.
  The four tiles are copies of one layout, so their clock pins are brought
  within 8 ps of the latest tile's by a delay buffer at each pin where the
  tree leaves one ahead. The top's clock script works that buffer out from
  the slow corner's tables. In the release build the tree left tile 0's pin
  21.3 ps, tile 1's 14.7 ps and tile 2's 10.1 ps ahead of tile 3's, and the
  buffers chosen (BUFx4 for tile 0, BUFx6f for tiles 1 and 2, all SLVT)
  were worked out to leave them between 4.2 ps behind and 0.7 ps ahead. The
  registers of every partition must arrive within the top's skew bound
  (30 ps) of the mean arrival at the top's own registers, by flat timing.
  The release build put them between 9.7 ps and 0.3 ps ahead. Macro clock
  pins hang on the register tree,
  not on a separate tree, to keep them in step with their flops.
- ``pclk`` drives only the APB registers and their synchronizers. The only
  paths between the clocks are the handshakes, whose data paths are bounded
  and whose requests pass two-flop synchronizers.
- Clock gates are ``ICGx*`` cells behind ``sge_clock_gate``, with SE on
  ``scan_en``.
- In ``scan_mode`` the reset synchronizers pass their input straight
  through, which lets scan control the resets.

Flat timing across both levels with extracted parasitics is the judge of
all paths that cross a partition boundary.

Scan
----

All flops except those of the reset synchronizers and the spare flops
(section *Release 1.2*) are scan flops. The flow
swaps the flops after the floorplan and stitches the chains by location after
a first global placement. From release 1.5 the chains are stitched again
after the clock tree, by clock leaf and placement (section *Release 1.5*).
There are 16 chains:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Level
     - Clock
     - Flops a chain (estimate)
     - Flops a chain (built)
   * - 2k + 1 : 2k, for tile k = 0 to 3
     - ``u_tile_k``
     - ``clk``
     - 1,750
     - 2,228
   * - 9 : 8
     - ``u_merge``
     - ``clk``
     - 900
     - 626 and 627
   * - 14 : 10
     - top
     - ``clk``
     - 1,200
     - 1,634
   * - 15
     - top
     - ``pclk``
     - 400
     - 323

The built lengths are those of the stitched chains in the release build.
Release 1.1 added the snapshot copy flag to chain 15, and release 1.2 left
every chain at the length and parity of release 1.1, since it adds clock
gates but no flop to any chain.
A chain does not mix the clocks and does not end on the first stage of a
synchronizer. The ASAP7 scan flop has only an inverting output. Each stage of
a chain therefore inverts, and the shift test takes each chain's parity from
the stitched netlist. A full load of the longest chain (2,228 flops, in each
tile) takes about 22.3 us at 100 MHz, against 17.5 us estimated. The scan
shift simulation flushes all 16 chains.

Size estimates
--------------

The estimates count logic cells and were made before the RTL. The sizes
built from the frozen RTL replace them as the plan's sizes. Nothing was
added to or taken out of a level to bring it nearer its estimate.

The estimate counts about 0.11 um2 for a logic cell and 0.36 um2 for a scan
flop, and counts macros as placed area. The top's own area is taken at the
same 53% as the partitions. Starting placement at 53% leaves room for the
cell area that timing repair and hold buffers add after the scan netlist.

.. list-table:: Estimates
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Macro area (um2)
     - Area at 53% (um2)
   * - compute tile
     - 23,000
     - 3,500
     - 3,405
     - 6,224
     - 18,170
   * - merge partition
     - 18,000
     - 1,800
     - 2,430
     - 1,405
     - 7,235
   * - top, own logic
     - 15,000
     - 6,500
     - 3,275
     - 8,427
     - 22,080

The top's estimate rose from 12,000 to about 15,000 cells after the plan
review (DR-10), because its egress FIFO, address queues, written map and bus
registers alone were counted at about 6,500 flops. The estimates then gave
the engine about 56,000 unique cells and 125,000 placed (four tiles, the
merge partition and the top), against 53,000 and 122,000 with the first
figure.

The built sizes below come from synthesis of the frozen RTL in the release
build. Cell area includes the growth of every
flop into a scan flop (0.0729 um2 each), and the top's four reset
synchronizer flops are left plain.

.. list-table:: Built sizes
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area with scan (um2)
     - Macro area (um2)
     - Area at 53% (um2)
     - Outline (um)
   * - compute tile
     - 13,080
     - 4,296
     - 2,479.7
     - 6,224.4
     - 16,422.8
     - 117.504 x 141.48
   * - merge partition
     - 3,547
     - 1,253
     - 695.9
     - 1,404.5
     - 3,963.0
     - 70.848 x 57.24
   * - top, own logic
     - 22,763
     - 8,497
     - 4,467.6
     - 8,426.9
     - 24,329.2
     - west end 202.176 x 141.48, with the merge partition

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Power for IR analysis
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556
     - 16 (4 a tile)
     - 3 mW each
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404
     - 6 (top)
     - 2.5 mW each
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 351
     - 4 (merge)
     - 1 mW each

The macro pins are on M4 along one edge, the west edge in R0.

The estimates count logic cells, so they compare with the synthesized
count, and with the placed count only once the buffers that the layout adds
are taken out. The table gives both, with each level's placed cells split by
kind.

.. list-table:: Cell counts, release build
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed logic
     - Port buffers
     - Timing repair
     - Hold buffers
     - Clock tree
     - Placed in all
   * - compute tile, each
     - 23,000
     - 13,080
     - 13,168
     - 1,069
     - 731
     - 7,992
     - 235
     - 23,195
   * - merge partition
     - 18,000
     - 3,547
     - 3,595
     - 103
     - 156
     - 1,821
     - 49
     - 5,724
   * - top, own cells
     - 12,000 (15,000 after DR-10)
     - 22,763
     - 23,361
     - 584
     - 9,957
     - 12,063
     - 470
     - 46,435
   * - engine, four tiles, merge partition and top
     - 122,000 (125,000)
     - 78,630
     - 79,628
     - 4,963
     - 13,037
     - 45,852
     - 1,459
     - 144,939

Placed counts are taken from the final layout databases and leave out the
macros, the partitions and the physical-only cells (tap, filler and decap
cells, of which a tile has 41,364, the merge partition 10,745 and the top
82,416). The flow's cell count report gives the same split, by instance
name:

- hold buffers: ``hold*``,
- port buffers: ``input*`` and ``output*``,
- timing repair: ``load_slew*``, ``rebuffer*``, ``fanout*``,
  ``max_length*``, ``max_cap*``, ``split*``, ``wire*`` and ``gate_clone*``,
- clock tree: ``clkbuf*``, ``clkload*``, ``clknet*``, ``cts*``,
  ``*_clock_buffer*`` and ``*_clock_delay*``,
- placed logic: every other cell.

The engine's 144,939 placed cells are 4 x 23,195 + 5,724 + 46,435, with the
clock tree and every repair and hold buffer included. Compared like for
like, its placed logic is 79,628 cells against the 122,000 estimated, and
the other 65,311 are buffers that the layout added, hold buffers above all.
In the top, timing repair is mostly ``load_slew`` (6,798) and ``rebuffer``
(2,392) buffers, with 504 ``fanout``, 261 ``max_length`` and 2 ``wire``
buffers. In the partitions it is ``rebuffer`` and ``fanout`` buffers alone
(447 and 284 in a tile, 94 and 62 in the merge partition). Placed logic
holds the spare cells (108 in a tile, 48 in the merge partition and 312 in
the top). Without them it is 20 cells below the synthesized count in a tile
and equal to it in the merge partition, because the layout removed some
synthesized inverters and ties and added the scan input buffers. In the top
it is 286 cells above, mostly the 272 tie cells that hold the tile numbers
and tile 3's open bus inputs.

Each level differs from its estimate for reasons of its own:

- Compute tile, 13,080 cells against 23,000. The tile is built with the
  4x4 array of 16 MACs. It holds 4,296 flops, more than the 3,500
  estimated, so the difference lies wholly in the logic, about 8,800 cells
  against about 19,500. A PE, with its 8x8 multiplier, its two
  stages and its 18-bit accumulator, comes out at 257 to 276 cells, 68 of
  them flops and 41 to 43 full adders. The 16 PEs with the skew and deskew
  registers take 6,042 cells, the accumulate pipeline 3,598 and the pair
  FIFO 1,096, of which 1,063 are its flops. The partial tiles are in the
  four macros and cost no cells.
- Merge partition, 3,547 cells against 18,000. Every row pointer and block
  column index is held in the four macros. The logic around them is narrow:
  the four row cursors with their index words (1,389 cells), the issue stage
  of the walker (809) and the fetch of pointer and index words (376). It
  holds 1,253 flops against the 1,800 estimated.
- Top, 22,763 cells against 12,000, and against 15,000 after DR-10. The top
  holds 8,497 flops against the 6,500 that DR-10 counted. Beside the egress
  FIFO (3,598), the address queues (832) and the written map (512), it
  registers whole 256-bit beats in the ingress, the drain register and the
  egress output register, and it holds each of the eight 32-bit counters
  three times (core count, snapshot hold and APB copy, 768 flops). The
  multiplexers that read the 14 FIFO entries and the four eight-deep queues
  add most of the rest, so the dispatcher (6,074 cells) and the egress
  (6,048) are its largest units. The first synthesis, of a working tree
  before RTL freeze, had given 22,080 cells.

The locked ``cells`` values of the sign-off limits (46,000 a tile, 36,000
for the merge partition and 24,000 for the top) are the specification's
ceilings. They are set at twice each level's first estimate, because
synthesis settings alone can move a count by about half. They are not
planned sizes. The sign-off's size check accepts up to 1.5 times that value
in synthesized cells, which is right as set.

Floorplan
---------

The engine is a strip between the tensor-core cluster to the north and the
shared scratchpad to the south. Their pitch fixes its height, and its length
is about 4.5 times that. All signal pins are on the west edge, where the
router and the APB bridge are. The north and south edges carry no pins,
because the neighbours abut.

Outline. The three levels need about 102,000 um2 at 53% (four tiles, the
merge and the top's own area from the table above). That area alone is a
4.5 : 1 strip of about 150 x 680 um. The four bus channels and the spine add
about 16,000 um2 (12 um each, over the partition height and the length). At
4.5 : 1 the strip becomes about 160 x 730 um. At a height of 150 um the
same area would need about 790 um of length (5.2 : 1). The outline was set
from measured area at RTL freeze. In the release build it is 692.928 x
150.12 um (104,022 um2, 4.62 : 1), and the three levels take about
94,000 um2 at 53%.

The 160 x 730 um estimate beside the built outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Size (estimate)
     - Derivation of the estimate
     - Built
   * - spine
     - 12 um high, full length
     - south edge, at most 12 um
     - 8.64 um
   * - partition height
     - 150 um
     - strip height less the spine
     - 141.48 um
   * - compute tile
     - 121 x 150 um
     - 18,170 um2 at 150 um
     - 117.504 x 141.48 um
   * - tile pitch (one bus segment)
     - 133 um
     - tile width plus one channel
     - 120.96 um
   * - channels
     - 12 um, four
     - west end to tile 0, and between tiles
     - 3.456 um, four
   * - west end
     - 196 x 150 um
     - top's own area plus the merge, at 150 um
     - 202.176 x 141.48 um
   * - merge partition
     - 134 x 54 um
     - 7,235 um2 below the value macros
     - 70.848 x 57.24 um

Outline from measured area. Up to release 1.1 the flow derived every
partition's width from its synthesized area at each run, so the outline
followed the RTL until it was frozen. From release 1.2 the floorplan takes
the outline below as fixed figures (*Release 1.2: power recovery and spare
cells*), and the derivation is kept as the check of those figures. With the
areas that the release build measured, it gives the following, on a
placement grid of 1.728 um (the least common multiple of the M5 pitch of
0.048 um, the M7 pitch of 0.064 um and the site width of 0.054 um), so that
partition pins and straps land on the top's tracks. A scan flop adds
0.0729 um2 to the flop that synthesis maps (SDFHx1 at 0.3645 against
DFFHQNx1 at 0.2916).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - strip height
     - 150.12 um
     - 556 rows of 0.27 um
   * - spine
     - 8.64 um
     - the least height that is a whole number of rows and of M6 tracks
   * - partition height
     - 141.48 um
     - 524 rows
   * - compute tile
     - 117.504 x 141.48 um
     - (2,166.5 cells + 313.2 scan growth + 6,224.4 macros) / 0.53 /
       141.48 = 116.08 um, rounded up to the grid
   * - merge partition
     - 70.848 x 57.24 um
     - (604.6 + 91.3 + 1,404.5) / 0.53 at 212 rows below the value macros
   * - west end
     - 202.176 um
     - (3,848.5 cells + 619.1 scan growth + 8,426.9 macros) / 0.53 plus the
       merge block's 4,055.3 um2, over 141.48 um = 200.63 um, rounded up to
       the grid
   * - channels
     - 3.456 um
     - two grid steps, whose row halos leave no rows to tap
   * - east strip
     - 6.912 um
     - east of tile 3, where the open east ends of its buses are tied and
       buffered (added at routing, because the first route overflowed
       against the die edge)
   * - die
     - 692.928 x 150.12 um
     - west end, four channels and tiles, and the east strip, 4.62 : 1

The smallest widths that the macros allow are 82.66 um for a tile (two macro
columns and a 14 um datapath column), 65.76 um for the merge partition and
170.14 um for the west end. The measured logic is far below the plan's
estimates (see *Size estimates*), so the strip comes out at the estimated
150 um height and 4.62 times that in length. Placement starts at 53.5% in a
tile and 53.0% in the merge partition, by the floorplan check, and the west
end at 59.3% with the merge block counted whole. After routing, with the
clock tree and the repair and hold buffers, a tile is at 57.9% and the merge
partition at 57.1%.

Tiles. The tiles lie in a row from west to east, tile 0 nearest the west end.
They share one LEF and lie in the same orientation (R0).

- The four macros stand in two columns of two. The west column is mirrored
  (MY) and the east column is in R0, and the pins of all four face the central
  column, which holds the array, the accumulate pipeline and the stations.
- The macro columns stand against the tile's west and east edges and reach
  up to the north edge. This leaves no row narrower than 14 um beside a
  macro, which would get no tap cells. The two macros of a column, about 1 um
  apart, take 94.66 um of the 141.48 um partition height.
- The plan allowed each macro a halo of about 5 um on its pin edge for hold
  buffers and about 1 um on its other edges, which gave a central column of
  about 45 um. The built tile keeps a row halo of 1.08 um on every side of a
  macro, and its central column is 51.0 um wide between the macro
  columns.
- The dispatch, drain and return pins sit on the west and east edges on M6,
  at the same y on both edges. A tile's east pins then meet the next tile's
  west pins across the channel on straight M6 wires. The 533 bus bits need
  at least 34 um of M6 tracks at a pitch of 64 nm, over the macro columns,
  which block only M1 to M4. The built tile puts them on every other track
  clear of the supply straps, from 29.78 to 109.78 um up its edges.
- Clock, reset, scan and ``tile_id`` pins sit on the south edge, next to the
  spine. The north edge has no pins.

West end. It holds the top's logic, the six value macros and the merge
partition.

- Ingress, APB and egress sit by the west pins.
- The value macros stand in a row along the north edge, in three
  back-to-back pairs (the western macro of a pair in R0 and the eastern one
  in MY). The pins of each macro then face a logic channel, and each of the
  two channels between pairs serves two macros. The plan took six macros
  and four channels of about 10 um, a row about 140 um long and 84 um high.
  In the built west end the four channels share its whole width, about
  24.6 um each, and the row runs from x = 24.6 to 177.5 um.
- The merge partition lies below the value macros, with its pins on the
  edges where the top's logic and the value macros meet it.
- The plan put the dispatch and drain registers at the east side of the west
  end, facing tile 0, where a value-macro read would cross up to about
  180 um of the west end to reach the dispatch register in one cycle. The
  placer put the dispatch register at x = 134.3 um, beside the value
  macros, and the drain register at x = 89.7 um, beside the egress FIFO. The
  bus plan times both segments and the value read, which keep over 120 ps
  of setup slack.

Spine. A top-owned channel along the south edge carries the clock trunk, the
reset pipeline and scan distribution to pins on each partition's south edge.
Over a tile the top has only M7, which runs north to south. Nothing of the
top crosses a tile except in the spine or through the tile's feedthroughs.

Macros are placed only in R0, MY, MX or R180. The floorplan check holds the
placed design to these rules: partition utilization, channel widths, pin
sides, macro orientation, keep-outs, chains and routing layers.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power grid
   * - compute tile, merge partition
     - M2 to M6
     - rails and straps up to M6
   * - top
     - M2 to M7
     - M7 straps, M8 and M9 mesh

The partitions end their grid on M6 straps. The top's M7 straps run over each
partition and are joined to its M6 straps, and the M8 and M9 mesh carries the
power along the strip. The macros' M4 supply pins connect to the straps above
them. The top is fed at points on its M9 straps that model the chip grid
above it. Those points are stated with the top's grid in *Caverna-SGE
integration notes*, section *Power*.

Static IR drop must stay within 3% on each rail. The drops of the two levels
add, and the budget is split between them:

.. list-table::
   :header-rows: 1

   * - Level
     - IR drop limit
     - Release build (VDD, VSS)
   * - each partition, from its M6 straps
     - 1.0%
     - tile 0.224%, 0.333%, merge partition 0.402%, 0.403%
   * - top, from its feed points to the partition connections
     - 2.0%
     - 0.845%, 0.808%
   * - engine, from the feed points to any cell
     - 3.0%
     - not analysed as one, at most 1.25% on VDD with the top's and the
       merge partition's worst drops added

Each analysis adds the macro power of the table in *Size estimates* to the
power of the workload run.

The top's IR analysis must load the M6 to M7 connections of each partition
with that partition's full power, logic and SRAMs, as the partition's
sign-off run measured it. A partition counted as an abstract without power
would hide its current from the top's grid. The top's sign-off
configuration therefore gives each partition its own run's power, which
make writes as entries from the partitions' sign-off runs: 20.36 mW a tile
and 5.94 mW for the merge partition in the release build, whose top run
measured 115.2 mW in all. A check fails the top's run unless its macro
power adds up to four tiles, the merge partition and six value macros.

Partition port budgets
----------------------

A partition is closed alone against port budgets, and each budget is a
share of the cycle of the path it belongs to. The numbers are set in the
constraints of each level, and this section gives the method.

- A bus segment runs from one station register to the next, across about one
  tile pitch (133 um in the estimate, 120.96 um as built). The usable cycle
  is 889 ps less 25 ps of uncertainty.
- The driving side gets the register's clock-to-output and its route to its
  pin. The receiving side gets its route from its pin and the setup of its
  register. The channel is shared equally. Each side's share of the usable
  cycle is its share of the segment, by route length.
- All four tiles share one abstract and one set of port constraints. The
  tile-to-tile segment, where each side holds half a tile, sets the budget of
  each tile port (about half the usable cycle on each side). The segments
  between the west end and tile 0 give the top what the tile port leaves.
- The return bus is budgeted like the drain bus. The merge's pair port and
  write port come from registers on both sides and are budgeted the same
  way, by route length within the west end.
- The partitions' synchronous reset comes from a pipeline register in the
  spine next to the partition's south edge. The partition gets most of the
  cycle, because its reset fans out to all control registers. ``tile_id``
  is a constant at the top and is budgeted like the reset.
- Scan inputs and outputs are timed in ``shift`` at 10 ns. In ``func``
  ``scan_en`` and ``scan_mode`` are held by case analysis.

Budgets count from the partition's clock pin plus the insertion delay that
its timing view states. Flat timing across both levels judges the
segments, and the bus plan records the worst flat slack of each.

Performance
-----------

The peak is one pair (64 MACs) a cycle while all four tiles are busy, which
is 72 GMAC/s at 1.125 GHz. With ``MACS_PER_TILE`` = N the peak is N / 16
pairs a cycle. The merge issues at most one pair a cycle, the dispatcher
sends one, and each tile takes one in four cycles. The three rates match.

The workload run measures the figures and prints them:

- ``FIGURE busy_pairs_per_cycle X``. X is the pairs of the balanced windows
  divided by their cycles. A balanced window's B rows hold whole groups of
  four block columns (4g to 4g + 3), so that the pairs of a B row go to the
  tiles in turn. A window's cycles run from the later of its last input
  beat and the previous window's last output beat, to its first output beat,
  all seen at the ports. Balanced windows carry at least 2,048 pairs each.
- ``FIGURE macs_per_tile N``.
- ``FIGURE utilization_pct U``. U is the MACs done over 4 x N x cycles for
  the sparse windows with uneven pairing, with each window's cycles counted
  as for X.

The specification's goal is X x 16 / N of at least 0.97. Utilization has no
bound. It shows what uneven pairing across the tiles and short B rows cost.

A balanced window loses the fill at its start and the drain start at its end,
which take 62 to 67 cycles. A window of 2,048 pairs therefore runs at 0.968
measured alone (from its own last input beat) and at 0.970 to 0.973 behind
another window, and the workload run measured 0.9718. Windows whose B rows
take random columns give 0.949 to 0.963, and windows whose B rows take whole
groups of four columns give 0.970 to 0.975.

The drain itself is left out of X, because the next window cannot compute
while it runs (see *Drain and egress*). A whole job therefore runs well below
the busy figure. A stream of balanced windows that each write all 512 blocks
runs at about two thirds of the peak.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release build
   * - ``busy_pairs_per_cycle`` x 16 / ``macs_per_tile``
     - at least 0.97
     - 0.9718 (``macs_per_tile`` 16)
   * - ``utilization_pct``
     - reported
     - 40.5%

Targets and checks
------------------

The sign-off command judges slack, electrical rules, layout, function and the
specification's goals at each level. The project's own scripts cover the
rest:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
     - Release build
   * - partition utilization at the start of placement
     - 53%
     - floorplan check
     - tile 53.5%, merge partition 53.0%
   * - channel width between partitions
     - at most 12 um
     - floorplan check
     - 3.456 um, spine 8.64 um
   * - pin sides and macro orientation
     - as in *Floorplan*
     - floorplan check
     - met at every pin and macro
   * - partition registers against the top's
     - within 30 ps of the mean arrival at the top's registers
     - flat clock arrivals
     - 9.7 ps to 0.3 ps ahead
   * - SLVT share
     - at most 35% of cells
     - synthesis and placement reports
     - tile 8.8%, merge partition 2.0%, top 3.6%, engine 6.8%
   * - scan chains
     - 16, each flushed
     - scan shift simulation
     - 16 flushed on the routed netlists
   * - control outputs after reset
     - none unknown
     - four-state reset simulation
     - none unknown
   * - flat timing across both levels
     - setup at SS, hold at SS and FF, both modes
     - flat timing run
     - ``func`` setup +49.1 ps, hold +51.3 ps (SS) and +24.0 ps (FF),
       ``shift`` setup +4,121 ps
   * - dispatch and drain latency
     - 2 + k and k + 2 edges, at most 5
     - latency bench, RTL and top netlist
     - met on both
   * - busy throughput
     - at least 0.97 of peak
     - workload run
     - 0.9718

Release 1.1
-----------

Release 1.0 let a read of ``STATUS`` return busy as 0 for up to 12 ``pclk``
cycles after an APB reset alone, because that reset clears the snapshot
copies. A driver that resets its APB bridge in mid-job could then start a
second job into a busy engine. Release 1.1 adds one ``pclk`` flop that marks
a valid copy. While it is clear, reads of the snapshot registers complete
with ``apb_pslverr`` and read data 0 (*Caverna-SGE interface*, section *APB
registers*). ``ID`` becomes ``0x5C6E0101``. The core side, the crossings and
the handshakes are unchanged.

Release 1.1 was made as an ECO on release 1.0's signed-off top: 23 cells
added beside the APB slave, every other cell of release 1.0 left in place,
and its own sign-off configuration with a frozen table against the start.
The flop was stitched into chain 15, which grew from 322 to 323 flops with
its parity flipped. The ECO's scripts and patches stand in commit
``bd00041``, which rebuilds release 1.1 (and release 1.0 from its frozen
sources beside it). From release 1.2 on, the change is part of the RTL and
the testbench, and every level is built from them.

Release 1.2
-----------

The engine is placed 32 times on the accelerator, and release 1.1 measured
189.3 mW at TT on the workload. Release 1.2 is a new base-layer build of
every level that lowers this to at most 160.0 mW and places spare cells for
later metal-only fixes. Function, cycle counts, outline, pins and the
sign-off bars are those of release 1.1, and ``ID`` stays ``0x5C6E0101``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of release 1.1 (run record *Power breakdown of release 1.1*)
splits the 189.3 mW as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Movable
   * - SRAM allowance of the specification (16 x 3, 6 x 2.5, 4 x 1 mW)
     - 67.0
     - no
   * - SRAM clock energy (1.345 pJ each edge of the macro's clock, estimate)
     - 78.6
     - yes, by clocking a macro only when it is accessed
   * - SRAM leakage and other internal power
     - 4.8
     - no
   * - Clock tree
     - 7.7
     - in part
   * - Registers
     - 16.0
     - in part, about 5.4 mW on registers that are not clock-gated
   * - Combinational and standard-cell leakage
     - 15.1
     - little

The macros are accessed on a small share of cycles on the workload: 0.105
(partial-tile macros), 0.23 (A values), 0.11 (B values) and 0.016 to 0.050
(merge index and pointer macros). Clocking each macro only in those cycles
saves about 70 mW by these ratios. The SRAM views are typical-only, so this
figure is an estimate.

Power design
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Level
     - Clock gate
     - Enable
   * - Every SRAM (26 macros)
     - all
     - ``u_clock_gate`` in ``sge_sram_*``
     - the macro's chip enable, which is high exactly in the cycles that
       read or write it
   * - Address queues of the dispatcher (4 x 8 entries of 26 bits)
     - top
     - ``u_dispatch.g_queue[t].u_queue_gate``
     - a push to tile t's queue
   * - Written map (4 window rows of 128 bits)
     - top
     - ``u_dispatch.g_written[r].u_written_gate``
     - reset, map clear, or a write to window row r

- Every gate is an ``ICGx*`` cell behind ``sge_clock_gate`` with SE on
  ``scan_en``, so that scan shift clocks every gated register and macro.
- An SRAM's gate stands beside the macro's clock pin, in place of the clock
  buffer that fed the pin in release 1.1, and the clock script hangs it on
  the register tree's leaf that keeps the macro in step with its flops.
  The read data of an SRAM that is not clocked holds its last value, where
  the ungated macro's view made it unknown. The design reads a macro's data
  only in the cycle after an access, so this changes no cycle.
- A group with a reset or a clear has both in its gate's enable, so that a
  core reset alone, a map clear and a power-up still reach every bit. Groups
  without one (the queue entries) hold data only.
- The register groups that release 1.1 already gates stay as they were
  (stations, dispatch and drain registers, the array's operand shift, the
  ingress and egress registers, the merge partition's fetch and issue
  registers). The array's operand shift keeps its hold on array idle, never
  on an empty FIFO, whose last pair is still shifting.
- Not gated: the counters and registers of the core-side register block
  (0.74 mW at most), the ingress control (0.64 mW) and the drain control
  (0.41 mW). Each is below 1 mW at an upper bound, each has a synchronous
  reset or clear, and together they are under 1% of the engine's power.
- No cell is swapped to a slower threshold or sized down on the routed
  databases. The breakdown of release 1.1 bounds the whole leakage of the
  SLVT cells at 0.12 mW, less than 0.1% of the engine, which does not pay
  for the timing margin such a recovery would take.

Each power change must leave every cycle as it was. A comparison of every
bench run's outputs and cycle counts between release 1.1's RTL and release
1.2's checks that it does.

The partitions' power in the top's sign-off run is taken from their own
release 1.2 runs, written by make, never typed in. A check fails the top's
run unless its macro power equals four tiles, the merge partition and six
value macros. The tile's own run takes its activity from ``u_tile_0``, which
carries the drain beats of all four tiles, so the engine figure counts tile
0 four times. The run record gives each tile instance measured on the
top's workload beside it.

Spare cells
~~~~~~~~~~~

Every level carries spare groups for metal-only fixes. A group holds two
inverters, two NAND2, two NOR2, one AOI22, one OAI21, one buffer and one scan
flop, all LVT, and two tie-low cells, one for the flop and one for the gates.

- Instances are named ``spare_<group>_<kind>_<index>``. No other instance
  may match ``spare_*``.
- Every input is tied low and every output is left open. The spare flop's
  clock, scan enable, scan input and data pins are tied, so it is on no
  clock tree and no scan chain.
- Groups are placed and fixed after the power grid and before global
  placement, on a grid over the level's rows, so that every row point is at
  most 50 um (Manhattan) from a group. That leaves 10 um of the 60 um reach
  for the spread of a group's own cells, and every register of a level lies
  within 60 um of a group of its own level. Repair and legalization leave
  them in place.
- Spare cells count in the level's cell figures. Each level's hand-off lists
  them with cell and location.

The spare flop is the one exception to full scan: it is unclocked and on no
chain, because it serves only a later metal fix. The project's scan and
constraint checks exempt exactly the ``spare_*`` instances after confirming
that their inputs are tied, so any other unclocked or unchained register
still fails them.

Outline
~~~~~~~

The outline, origins and pins are fixed figures from release 1.1 (die
692.928 x 150.12 um, tile 117.504 x 141.48 um, merge partition 70.848 x
57.24 um, west end 202.176 um), written into the floorplan scripts instead
of being derived from synthesized area, which sat within one placement pitch
of a step at every level. The top's pin shapes are read from a table written
out of release 1.1's final DEF. The floorplan check compares each level's
outline, origins and pins with release 1.1's and holds the partitions'
utilization within 3 points of 53%, and the top's abstract must equal
release 1.1's by checksum.

Release 1.3
-----------

Release 1.2 answers an access to an unmapped address without error, so a
driver that computes a wrong offset reads zeros and is never told. From
release 1.3 every access above ``0x02C`` in the engine's 4 KB window
completes with ``apb_pslverr`` and read data 0, and ``ID`` reads
``0x5C6E0103`` (*Caverna-SGE interface*, section *APB registers*). Only the
``pclk`` side of the APB slave changes: its decode, the D input of the
``apb_pslverr`` flop and read data bit 1. The core side, the crossings, the
snapshot path and every cycle count stay as they are.

The interface now also states what ``CTRL.CLEAR_ERRORS`` clears. A cause
raised a few core cycles before the clear reaches the core is wiped with
the rest, and the driver decides on the clear from a snapshot up to 12
``pclk`` cycles old, so a driver that must lose no cause reads ``ERROR``
again after the clear. Clearing single causes (write one to clear) needs
eight more held bits, which is a base-layer change for a later release.

Metal-only change
~~~~~~~~~~~~~~~~~

Release 1.2's base layers are final, and release 1.3 changes metal and vias
alone, at the top. The start is a copy of the top's final database of
release 1.2, after its repair stage and finish, and every output of the ECO
is written under new names beside it.

- No cell is added, moved, resized or removed. Tie cells and fill stay in
  place. The change uses spare cells of the top's group 0, which stands
  inside the APB slave's area, and leaves every other group untouched.
- A used spare keeps its name and place. Its inputs leave the tie net and
  its output drives a new net. The ECO lifts dont-touch only on the spares
  that it uses and on their tie net, and unused spares stay tied.
- Two nets of release 1.2's decode are tapped: ``u_regs.u_apb._0291_`` is
  the word address above ``STALL3`` and ``u_regs.u_apb._0301_`` the word
  address 0 or 1. Their names are generated by synthesis, so before the ECO
  runs, a simulation of the start netlist over all 1,024 values of
  ``apb_paddr[11:2]`` confirms each one. The ready flop's next state is an
  access taken outside reset for every address but ``CTRL``, so it serves
  as the access term of both new terms.
- Changed nets are routed again incrementally on M2 to M7, the layers that
  the top's flow routes on. M1 is used only where a via lands in a cell's
  own pin. M8 and M9 and the power grid do not change.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Cell
     - Function
   * - ``spare_0_aoi22_0``
     - AOI22x1
     - not (access taken and unmapped, or release 1.2's error next state)
   * - ``spare_0_inv_0``
     - INVx1
     - next state of ``apb_pslverr``
   * - ``spare_0_nand2_0``
     - NAND2x1
     - not (access taken and word address 0 or 1)
   * - ``spare_0_inv_1``
     - INVx1
     - not release 1.2's next state of read data bit 1
   * - ``spare_0_oai21_0``
     - OAI21x1
     - next state of read data bit 1: release 1.2's, or an access taken at
       word address 0 (``apb_paddr[2]`` low)

An access that is taken at an unmapped address is never refused by release
1.2's decode and is never a ``CTRL`` write, so the new error term only adds
to the old next state. Read data bit 1 of ``ID`` was 0 and every other
register's bit 1 is unchanged, so the ``ID`` term also only adds to it.

The ECO has its own sign-off configuration, a variant of ``sge_top`` with
the same locked limits. Its frozen table is held against the start's DEF.

.. list-table::
   :header-rows: 1

   * - Kept
     - Meaning
   * - ports, pins, pin order, outline
     - the abstract that the chip top holds does not change
   * - placement, base layers
     - every cell, fill cell and tie cell of release 1.2 in the same place
       with the same master, so no mask below M1 changes
   * - clock tree
     - its cells, places and sinks

Goals of zero stand on cells added, moved, resized and removed. The
equivalence check proves the ECO's netlist against a synthesis of the
patched RTL, and the bench runs on the patched RTL.

Every 10 um DRC window that a changed shape touches is listed from a
comparison of the start's and the ECO's layouts, and each one must be
checked by the sign-off run or by seeded draws of the ECO layout before
release 1.3 is declared. An unchecked changed window is a miss on the
pending list, which blocks a release run.

Scan chains keep release 1.2's order and lengths. The capture cones of the
``apb_pslverr`` and read data flops on chain 15 change, so the top's test
patterns must be generated again from the 1.3 netlist.

Release 1.4
-----------

Release 1.4 is the engine's 1.25 GHz speed grade. It is release 1.3's
engine closed at 800 ps at SS, 0.63 V, 100 C, and it is a drop-in for
release 1.3. The function, the register map and every cycle at the ports
are those of release 1.3. The outline, every level's pins and the top's
abstract are those of release 1.2, which release 1.3 kept. ``ID`` stays
``0x5C6E0103`` (*Caverna-SGE interface*, section *APB registers*).

Every level is synthesized, laid out and signed off again, so release 1.4
is a new mask set. Release 1.2's base layers stay final for release 1.3,
which keeps its own masks and remains the 1.125 GHz part.

The grade
~~~~~~~~~

Only the core clock's period in ``func`` changes. Every other constraint is
that of release 1.3.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Release 1.4
   * - ``clk`` in ``func``
     - 800 ps (889 ps in release 1.3)
   * - ``pclk``, and both clocks in ``shift``
     - 10 ns
   * - Uncertainty
     - 25 ps setup, 8 ps hold
   * - Derates, early and late
     - 5% on cells and nets, 10% on the macros' typical-only views
   * - Stream ports, input and output delay
     - 360 ps
   * - APB ports
     - 4.5 ns of 10 ns
   * - Bus segment at a partition port
     - 55% of the cycle outside (440 ps), 45% inside (360 ps)
   * - Partition reset and ``tile_id``
     - 20% of the cycle outside
   * - Scan ports
     - 50% of the ``shift`` cycle outside

The stream ports keep their 360 ps because the router's clock-to-output
and its wire to the engine do not shrink with the grade. A stream port path
inside the engine has 800 - 360 - 25 = 415 ps, and 395 ps once the +20 ps
floor is taken.

A project check compares each level's constraints with release 1.3's
copies, command by command, and allows only the changes in its own table,
each with a reason. The table holds the ``func`` period of each level, 889
to 800 ps. Any other change would have to be entered there with its reason.
The check runs in CI (``make check-constraints``), and a tile copy without
the macro derates must fail it (``make check-constraints-fails``).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - setup at SS, ``func`` and ``shift``
     - at least +20 ps at every level and in flat timing across both levels
     - sign-off runs, flat timing
   * - hold at FF, ``func`` and ``shift``
     - at least +15 ps at every level and in flat timing
     - sign-off runs, flat timing
   * - bus segments
     - positive at 800 ps
     - bus plan on flat timing
   * - dispatch and drain latency
     - 2 + k and k + 2 edges for tile k
     - latency bench, RTL and top netlist
   * - cycles at the ports
     - those of release 1.3
     - ``make compare-cycles``
   * - engine power at TT, workload at 0.8 ns
     - at most 135.0 mW
     - top's sign-off run
   * - static IR drop
     - 1.0% a partition, 2.0% at the top
     - sign-off runs
   * - SLVT share
     - at most 35% of cells at every level and for the engine
     - synthesis and placement reports
   * - outline, pins, partition outlines and origins, top abstract
     - release 1.2's
     - ``make check-floorplan``, ``make check-abstract``
   * - partition utilization at the start of placement
     - within 3 points of 53%
     - floorplan check
   * - spare groups
     - release 1.2's contents and reach at every level, all unused
     - floorplan check
   * - top's port registers
     - within 10 ps of the mean clock arrival at the top's registers
     - the top's sign-off run, whose clock check bounds them at 40 ps and
       gives the worst offset, read against 10 ps

Bus segments. Recomputed at 800 ps, the bus plan's budget leaves every
segment at least about +36 ps. The worst one, top to tile 0, had +125.1 ps
at 889 ps.

Latencies. No bus station can be added, so the dispatch and drain latencies
of tile k stay 2 + k and k + 2 cycles.

Power. Release 1.3 measured 115.2 mW at 889 ps. Scaled to 800 ps, it comes
to about 128.2 mW: 74.6 mW of SRAM allowance and 48.2 x 889 / 800 = 53.6 mW
of the rest. The bar of 135.0 mW leaves about 7 mW for the timing fixes. The
SRAM allowance scales with the clock:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - At 889 ps (mW each)
     - At 800 ps (mW each)
   * - ``fakeram7_64x256``
     - 16
     - 3
     - 3.34
   * - ``fakeram_256x128``
     - 6
     - 2.5
     - 2.78
   * - ``fakeram7_256x32``
     - 4
     - 1
     - 1.12

The IR analyses use the same allowance, and each level keeps its share of
the drop at that current.

SLVT. Cells are swapped to SLVT only where a path needs it, never across a
level or a unit as a whole.

Outline. The chip floorplan takes release 1.4 without change, and the
outline does not move to make room. Growth must fit the floorplan check's
tolerance of 3 points around 53%, which is about 415 um2 in a tile and
120 um2 in the merge partition. Growth beyond that is a finding to be
reported. Spare groups keep release 1.2's contents and reach (every
register within 60 um of a group of its own level).

Port register clocks. The stream budgets count from the mean clock arrival
at the top's registers, so each port register must arrive within 10 ps of
it. Release 1.0 had them within 8.7 ps and release 1.2 within 33.5 ps.

Cycles
~~~~~~

No cycle moves. ``make compare-cycles`` runs every bench run and the
latency bench on release 1.3's RTL and on release 1.4's, at 0.889 ns and at
0.8 ns. It requires the same stream beats, APB responses and cycle counts,
and the traces must match exactly. ``make compare-cycles-fails`` plants a
one-cycle move (the merge's window start delayed by a cycle) and must fail.

A stage added inside a unit is allowed only with a report that its path
cannot close otherwise. The comparison then accepts exactly the listed
moves, each given as run, count and cause. Such a stage must also keep:

- both latencies,
- ``busy_pairs_per_cycle`` x 16 / N at least 0.97, which leaves about three
  cycles of fill or drain start for each window of 2,048 pairs,
- tile 3's credit loop within 16 cycles (13 today),
- the egress FIFO's in-flight bound of 14 entries for 12 beats in flight and
  one block, so no stage may stand between a drain command and its macro
  read,
- the accumulate pipeline's three cycles from read to write-back.

Release 1.4 adds no stage, and its list of accepted moves is empty.

The locked bench takes ``+period_ns``. Every locked run must pass at
``+period_ns=0.889`` and at ``+period_ns=0.8``, which tests the APB
crossings at clock ratios of 11.25 and 12.5. The sign-off workload, and
with it the power figure, runs at 0.8 ns.

Method
~~~~~~

Ideas are judged at global route, which is a stage of its own
(``groute``). Its database, its
netlist and one wire estimate for each corner feed flat timing, and
``flow/timing/path_classes.py`` writes the table of path classes.

#. Release 1.3 is laid out again at 889 ps through global route and
   compared with its sign-off figures. This calibrates the estimate before
   any decision rests on it.
#. Every level of the folded tree is laid out at 800 ps through global
   route, and flat timing runs on the result.
#. The worst paths are sorted by class, with the worst slack and the number
   of endpoints of each class.
#. The hold buffers of each level are split into those on shift paths and
   those on functional paths, and those that stand on setup-critical paths
   are named.
#. Each class is fixed at its cause, in this order: RTL restructuring that
   keeps every cycle, then placement, then the clock, then sizing and SLVT.
#. Every justified fix goes into one run, which is judged at global route
   against the calibration.

Timing changes
~~~~~~~~~~~~~~

The run record gives the figures behind each change.

Processing element. At 889 ps the tile's worst path was the multiply stage,
at +54.7 ps at sign-off, and it would miss by about 34 ps at 800 ps. The
multiply stage now registers the 8x8 product in carry-save form. The
Baugh-Wooley partial products are reduced by four layers of 3:2 compressors
to two rows, which take 26 flops a PE where the product took 16. The
accumulate stage, one cycle later as before, adds both rows to the base.
The two rows sum to the product plus 2^15, and the accumulate's constant
ones in bits 15 to 17 take the offset back out modulo 2^18. The final
carry-propagate add thus leaves the multiply stage, and the accumulate
stage takes one more operand. Every register keeps its edge.

Synthesis derate. Synthesis maps every level with a late cell derate of
1.10, against the constraints' 1.05, so that sums and their carry networks
are built for the delay that layout adds after synthesis. Without it, the
tile's accumulate adders came out as ripple chains, and the tile stood at
+3.3 ps at global route. With it, the tile stood at +35.2 ps, for 12 um2 of
area. The constraints themselves do not change.

Column in front of tile 0. The top's side of the dispatch segment to tile 0
has 45% of the cycle. Placement put about 350 cells, most of them the
dispatcher's, in the column between the last B value macro and tile 0's
west pins. A region whose group holds no cell keeps the legalizer from
placing any cell in the lower 40 um of that column. A region that held the
dispatch register itself was tried first and overflowed global routing in
the column.

Port register latencies. The stream budgets count from the mean clock arrival
at the top's registers, so the tree builder is asked for a latency of -5 ps
at the clock pins of the registers that the stream inputs feed and for
0 ps at the output registers. It builds these latencies as skew. A port
register that the tree still clocks more than 10 ps ahead of the mean gets
a delay buffer of its own on its leaf net, and a buffer that takes its
registers more than 8 ps past the mean goes one size up. The latencies are
set from sign-off's measurement of the arrivals, not from the tree
builder's own estimate, since the two differ by several picoseconds.

Sign-off and the 1.125 GHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip at 1.125 GHz may take release 1.4 in place of release 1.3 only once
release 1.4 is signed off at 800 ps. Release 1.3 stays the 1.125 GHz part
with its own masks.

If three different, well-founded attempts cannot close a level or flat
timing at 800 ps within the margin floor, the figure stays on the pending
list and in the README, with the best period reached and the limiting
paths. The release then goes on from the best routed database, and release
1.4 is neither declared signed off at 1.25 GHz nor offered in place of
release 1.3. The power bar is handled the same way.

How it is built
~~~~~~~~~~~~~~~

- The lock holds release 1.3's testbench: the bench with its patch folded
  in, the unmapped-address run, the reset check, the tile's own bench, the
  latency bench, the cases and the models. It also holds the three levels'
  limits at 800 ps with the scaled SRAM allowance.
- ``rtl/`` is release 1.2's RTL with release 1.3's decode patch folded in,
  plus the timing changes. The model folds in release 1.3's register map
  patch.
- The release 1.3 ECO flow and ``eco/`` are no longer part of
  ``make signoff``. Releases 1.3 (``fced680``), 1.2 (``5228d31``), 1.1
  (``bd00041``) and 1.0 (``e8e0301``) are rebuilt from their own commits.
- The sign-off names stay ``sge_tile``, ``sge_merge`` and ``sge_top``.
  Every level is synthesized, laid out and signed off again, and one clean
  ``make signoff`` builds release 1.4.

Release 1.5
-----------

Release 1.5 is release 1.4 laid out again with far fewer hold and repair
buffers. It is a drop-in for release 1.4 at 800 ps: the RTL, the function,
every cycle, the clocks, the constraints, the outline, every level's pins
and the top's abstract are release 1.4's, and ``ID`` stays ``0x5C6E0103``.
Every level is placed and routed again, so release 1.5 is a new mask set
with its own scan chain order and test patterns. Release 1.4 (``7348f79``)
stays the 1.25 GHz part with its own masks, and a chip may take release 1.5
in its place only once release 1.5 is signed off at 800 ps.

Release 1.4's final databases hold 43,667 hold buffers across the engine
(the tile counted four times), 3,604 um2 or 17% of its standard-cell area,
and the top holds 10,612 repair buffers. The run record *Hold and repair
buffers of release 1.4* splits them by cause. Three causes stand out:

- One hold margin of 25 ps at FF for every path, repaired after the clock
  tree, again on the global routes and once more on the routed wires,
  against a floor of +15 ps. The router's own extraction, which the routed
  repair used, reads about 14% more wire capacitance than sign-off's, so
  hold there is judged up to 6 ps off by class.
- Scan chains stitched in placement bands before the clock tree exists, so
  that 5,600 links ran between two leaves of the tree or across a clock
  gate's output and needed delay for the tree's skew.
- The kit's hold-buffer cells among the barred sizes, so each step of delay
  was a ``BUFx2`` or larger. At the top, the router's cures against
  switching neighbours, which no library or constraint limit asks for, gave
  most of the 7,620 ``load_slew`` buffers.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - hold buffers across the engine, final databases, tile counted four
       times
     - at most half of release 1.4's in count (21,833) and area
       (1,802 um2), and fewer at every level
     - ``make cell-split-compare`` against the rebuilt release 1.4
   * - engine standard-cell area, sum of the sign-off runs' cell area
     - at most 19,844 um2, 6% under release 1.4's 21,111 um2
     - sign-off runs, ``make cell-split``
   * - engine power at TT, workload at 0.8 ns
     - at most 128.628 mW, and standard-cell leakage at most 0.311 mW
     - top's sign-off run, ``make power-compare``
   * - setup at SS, hold at FF, ``func`` and ``shift``
     - at least +20 ps and +15 ps at every level and in flat timing
     - sign-off runs (each level's configuration holds the floor as
       goals), ``make flat-floor``
   * - bus segments
     - positive at 800 ps
     - bus plan on flat timing
   * - boundary against release 1.4's models
     - no hold arc at SS or FF rises, and no minimum clock-to-output falls,
       by more than 1 ps
     - ``make check-boundary``
   * - top's port registers
     - within 10 ps of the mean clock arrival at the top's registers
     - ``make check-port-registers``
   * - scan
     - 16 chains, ``clk`` chains of a level within one flop of each other,
       the ``pclk`` chain exactly the top's ``pclk`` flops
     - ``make check-chains``, ``make scan-shift``
   * - SLVT share, IR drop, DRC window coverage
     - as release 1.4: 35%, 1.0% a partition and 2.0% at the top, at least
       99 of 180, 47 of 48 and 461 of 1,120 windows
     - sign-off runs and draws; at the top, its sign-off run and four
       seeded draws in ``make signoff``, counted by ``make
       check-drc-windows``
   * - RTL, constraints, outline, pins, abstract, spare groups
     - release 1.4's, with the constraint check allowing no change
     - ``make check-constraints``, ``make check-floorplan``,
       ``make check-abstract``

What the new layout frees is measured and not spent: the standard-cell
area freed at each level, each partition's placed and routed utilization,
and the widths that the tile and the west end would need at release 1.4's
routed utilization (58% for the tile, 57% for the merge partition). The
outline does not move.

Hold targets
~~~~~~~~~~~~

Hold is repaired once, on the routed wires, as the last change to each
level's netlist. Every setup round runs ahead of it, the top's two
included, because upsizing for setup also speeds short paths. Before
routing, only setup and the electrical limits are repaired. A hold buffer
placed on an estimate is never taken out again, and the estimates after the
clock tree and on the global routes were up to 19 and 15 ps off sign-off's
extraction by class.

For that repair the routed database is written out and extracted by the
open extractor that sign-off runs, with the kit's rules and via
resistances. On release 1.4's tile this gave sign-off's parasitics line for
line, so the class error of the extraction is nil. Each class's target is
then the floor, 0.2 ps of rounding, and what the class loses once its level
sits in the top, as release 1.4's flat timing showed it:

.. list-table::
   :header-rows: 1

   * - Path class
     - Error measured
     - Target at FF
   * - scan links and register D pins inside a level
     - nil (flat equals alone, 0.01 ps at the 99th percentile)
     - +15.2 ps
   * - macro pins inside a partition
     - sign-off read them up to 0.35 ps under the flow on release 1.5's
       first build
     - +15.6 ps, and a floor of +15.4 ps for the further round
   * - the top's value macro pins
     - each macro's clock comes through its own clock gate, whose arc
       sign-off's copy of the library times 0.8 ps slower than the flow's
       (+15.76 against +14.90 ps at the A value macro's write data pin on
       release 1.6's top)
     - +16.6 ps, and a floor of +16.4 ps for the further round
   * - partition ports
     - up to 2.2 ps worse in flat timing than alone
     - +17.4 ps
   * - the top's pins of its partitions
     - up to 2.4 ps between a partition's view and flat timing
     - +17.6 ps
   * - the top's port paths
     - kept at release 1.4's target for the engine's boundary
     - +25 ps

A buffer that the repair adds brings wires of its own, so its level is
extracted again once routed, and a further round (at most two more) mends
any end that fell under +15.05 ps, or a macro pin under its floor. The repair keeps nothing in hand at ends
that already meet their target, and aims none past it.

The kit's hold-buffer cells (``HB1xp67`` to ``HB4xp67``, low threshold)
give about twice the delay of a ``BUFx2`` in the same or less area, and
hold repair alone may use them. Freed for every repair, they turned up as
port and rebuffering cells too. At the macros' data pins, at the end of
long pin wires, their weak output broke the 320 ps slew limit (169 pins of
the tile), so macro pins get plain buffers. A trial on the merge partition
placed and routed them, and sign-off's DRC checked every window of its
layout with no judged marker (run record *Release 1.5: hold and repair
buffer recovery*).

Paths from the top's input ports and to its output ports keep release
1.4's 25 ps, since hold repair pads an input path against its minimum input
delay of 0 ps, and the model's hold arcs at the engine's pins move one for
one with the target. ``make check-boundary`` compares the hand-off's models
with release 1.4's and fails where a hold arc at SS or FF rises, or a
minimum clock-to-output falls, by more than 1 ps.

Scan order
~~~~~~~~~~

Chains are stitched at placement as before, to give placement the scan
nets' pull, and stitched again after the clock tree. Each leaf net's flops
are chained by nearest neighbour, and the leaves follow one another the same
way, so only one link a leaf runs between leaves. A synchronizer's second
stage is moved onto its first stage's leaf, so that no hold buffer sits on
the metastable net, and it follows its first stage in the chain. The chain
count, the chains' clocks and their lengths are kept: the ``clk`` chains of
a level differ by one flop at most, and a cut that would part a
synchronizer's stages moves the pair instead. ``make check-chains`` checks
the tree's and the final layout's chains against their listings (clock,
synchronizer order, every flop on one chain, balance), CI checks the placed
tile's, and a listing with one flop moved to the other clock's chain must
fail it (``make check-chains-fails``).

Port register clocks
~~~~~~~~~~~~~~~~~~~~

The reference of the stream budgets is the mean late arrival at the
registers that ``clk`` reaches, macros and partitions aside, and the flow
measures the port registers against that mean, as sign-off's port
register check does. The stream input registers ask the tree builder for
a latency of +2 ps and the output registers for 0 ps, and the builder
answers the figure out of proportion, in whole delay stages of some 20 ps.
A pass after the tree then brings each leaf of port registers onto its
aim: the output registers on the mean, the input registers 5 ps after it,
since the stream inputs' paths carry the boundary stage's pads and need
that setup (with the input registers on the mean, ``s_axis_tdata[53]``
kept +15.8 ps of setup after the pads; 5 ps late, +28 ps). A leaf more
than 3 ps off its aim tries other feeds of the ungated tree nearby, its
next sizes, and every size of its feed's driver fed as it is or from a
nearby feed, which moves the leaf's whole group. A change stays only if
the estimate, timed again, lowers the port registers' summed excess over
3 ps and takes none of them past 5 ps of its aim or past the farthest
one. ``make check-port-registers`` fails past 10 ps on sign-off's
extraction.

Repair limits
~~~~~~~~~~~~~

Repairs keep to the library's and the constraints' own limits of slew,
capacitance and fanout. The router's cures against switching neighbours on
nets into and over hardened blocks, on resets and on long nets among
blocks are turned off, since no limit asks for them. The fanout bound of 24
at placement gives ``scan_en``, the resets and the other wide nets their
trees there.

Boundary stage
~~~~~~~~~~~~~~

Keeping the port paths at release 1.4's 25 ps target does not keep release
1.4's arcs. Release 1.4's port paths held more delay than their target,
since its repair ran three times on estimates and padded ends that met the
margin narrowly, and the stream input registers are clocked about 15 ps
later than in release 1.4, to stand within 10 ps of the register mean. On
the first release 1.5 build, 952 of the 2,396 tables of the SS and FF models
stood past release 1.4's arcs by more than 1 ps. The top therefore ends
with a boundary stage after its ECO stage, which holds each port to its own
release 1.4 arc (``flow/handoff/release_1_4_arcs.tsv``, the largest entry
of each hold table and the smallest of each clock-to-output table):

- The stage judges the models themselves. Each round writes the top's
  model of one corner as the hand-off writes it, one corner a session, and
  lists each port and edge that stands more than 0.3 ps past its release
  1.4 arc, with the pad that brings it 0.5 ps inside.
- An input pin that the SS model gives more than 5 fF first gets a buffer
  at the pin (``BUFx4``, super-low threshold), the size that the
  constraints give the chip's drivers. Those inputs' buffers sat by the
  registers, so the pin drove the whole wire across the west end (up to
  24 fF against release 1.4's 2 to 17 fF), a delay that the model leaves
  out of its arcs and that the chip's driver would take.
- Each listed port and edge then gets its own minimum input or output delay,
  set from its hold slack at 0 and 10 ps so that the slack stands short by
  exactly the pad, and a hold repair with no margin pads it. Other ends met
  hold in the ECO stage and only gain. The SS rounds come first and time
  that corner alone; the FF rounds time both corners, with the delays taken
  from the clock pin of the register at the port's worst path, so that the
  setup guard still stands at SS. A pad only adds delay on a port's path, so
  a round at one corner cannot undo the other's. At most three rounds a
  corner are run.
- The setup guard is the floor of +20 ps and 2 ps for the pads' own wires,
  which are short and sit by the registers: the trials lost at most 1.6 ps
  of setup between the repair's estimate and the routed wires. The ECO
  stage's 25 ps left the stream inputs 49 and 53 up to 6.1 ps past their FF
  arcs.
- Pads are plain buffers. The hold-buffer cells fall far slower than they
  rise (``HB3xp67`` at SS: 42 ps rising, 60 ps falling on the stream input
  48), so a pad sized for a rising arc spent the falling path's setup. Edges
  still short after the repair get a second one with the smallest step, the
  super-low-threshold ``BUFx2`` alone (about 14 ps rising and 18 ps falling
  at SS, against 17 and 22 ps for the low-threshold one).
- An electrical repair of the pads' wires closes each round, since a pad can
  land at the far end of a long wire (a scan output pad 362 um from its
  driver took 510 ps of slew against the 320 ps limit).

The stage's pads are hold repairs on the routed database, so hold repair
stays the last change to the netlist apart from that electrical repair of
the pads' own wires, and every setup round runs before it. The finish stage
and the hand-off then read the stage's database. ``make check-boundary``
judges the hand-off's models against the same arcs with the bound of 1 ps,
and ``make check-model`` the models against flat timing.
