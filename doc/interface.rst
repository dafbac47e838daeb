Caverna-SGE interface
=====================

This note gives everything that is seen at the ports and registers of the
engine (``sge_top``) and of its two partitions (``sge_merge`` and
``sge_tile``). A testbench can be written from it alone. Bit 0 is the least
significant bit of every field, and a field ``[h:l]`` of a beat is taken from
``tdata[h:l]``.

Top-level ports
---------------

Every signal pin sits on the west edge of the engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 GHz (800 ps) in release 1.4, 1.125 GHz (889 ps)
       up to release 1.3.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released
       synchronously inside the engine.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - Input stream data.
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Input beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - The engine takes the beat. Low while the core is in reset (see
       Resets).
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a packet.
   * - ``m_axis_tdata``
     - out
     - 256
     - clk
     - Output stream data.
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Output beat valid. Low while the core is in reset.
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - The sink takes the beat. Any pattern of back-pressure is allowed.
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of an output packet.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB (AMBA 3) controls.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid while ``apb_pready`` is high in the access phase.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error response, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. 0 in functional mode.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs.

The stream ports follow AXI4-Stream. A beat moves at a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. ``tkeep``, ``tstrb``,
``tid``, ``tdest`` and ``tuser`` are not used. The engine never lowers
``m_axis_tvalid`` or changes ``m_axis_tdata`` or ``m_axis_tlast`` while a beat
waits, except when ``rst_n`` is asserted.

Scan chains: ``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` belong to tile
``k`` (k = 0 to 3), bits 9:8 to the merge partition, bits 14:10 to the top's
``clk`` flops and bit 15 to the top's ``pclk`` flops. Chains never mix the two
clocks.

Data formats
------------

An INT8 block is 128 bits. Element (i, c) of the 4x4 block (row i, column c)
is ``block[8*(4*i + c) +: 8]``, in two's complement.

An INT32 output block travels as two beats. The first beat holds rows 0 and
1, the second rows 2 and 3. Element (i, c) of the block is
``beat[32*(4*(i % 2) + c) +: 32]`` of beat ``i / 2``.

Input packets
-------------

An input packet is a header beat followed by its payload beats. ``tlast``
marks the last beat, which is the header itself when the payload is empty.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:0
     - marker
     - ``16'h5C6E``
   * - 19:16
     - kind
     - see the table of kinds
   * - 31:20
     - reserved
     - ignored
   * - 47:32
     - length
     - payload beats that follow the header
   * - 63:48
     - count
     - entries that the packet carries (blocks or rows)
   * - 71:64
     - window
     - window number w (A window only, else ignored)
   * - 255:72
     - reserved
     - ignored

Kinds, with the length that each count requires (``ceil`` rounds up):

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - count
     - Required length
     - Payload
   * - 1
     - B row pointers
     - B block rows, 1 to 256
     - ceil(count / 8)
     - eight pointer words a beat
   * - 2
     - B block-column indexes
     - B blocks, 1 to 1,024
     - ceil(count / 32)
     - 32 indexes a beat, 8 bits each
   * - 3
     - B values
     - B blocks, 1 to 1,024
     - ceil(count / 2)
     - two INT8 blocks a beat
   * - 4
     - A row pointers
     - A block rows, 1 to 256
     - ceil(count / 8)
     - eight pointer words a beat
   * - 5
     - A window
     - A blocks of the window, 0 to 512
     - ceil(count / 32) + ceil(count / 2)
     - indexes, then values

A pointer word is 32 bits: ``start`` in bits 15:0 and ``count`` in bits
31:16. Word m of a beat is ``tdata[32*m +: 32]``, and row ``8*b + m`` takes
word m of payload beat b. An index beat carries index m in
``tdata[8*m +: 8]``. A value beat carries block 2m in ``tdata[127:0]`` and
block 2m + 1 in ``tdata[255:128]``. Entries past the count in the last beat
are not checked, and they are written with the rest of the beat.

Block-CSR layout. B row k (0 to 255) owns the B blocks ``start`` to
``start + count - 1`` of the B value and B index arrays, and the B index of a
block is its block column j (0 to 127). A row pointers are global over the
whole A matrix. Window w holds A block rows 4w to 4w + 3. Its packet carries
the blocks of those rows in order, from ``start`` of row 4w, and its indexes
are the block columns k of those blocks. The order of blocks inside a row is
free. Ascending k gives the most sharing of B rows, and any order gives the
same result.

Checks on input packets
-----------------------

A packet is malformed when any of the following holds. The engine then sets
the matching bit of ``ERROR``, drops the rest of the packet up to and
including its ``tlast`` beat, and leaves the valid flag of the structure clear
(see below). The beats before the one that breaks a rule are written, that
beat may be written in part, and no later beat is written.

.. list-table::
   :header-rows: 1

   * - Cause
     - ``ERROR`` bit
     - Rule
   * - bad marker
     - 0
     - The first beat after a ``tlast`` (or after reset) does not carry the
       marker.
   * - unknown kind
     - 1
     - The kind is not 1 to 5.
   * - bad count
     - 2
     - The count is outside the range of its kind.
   * - length
     - 3
     - The length field differs from the required length, ``tlast`` comes
       before the declared length, or the beat at the declared length has no
       ``tlast``. Writes stop at the declared length and never wrap.
   * - index range
     - 4
     - A B index of 128 or more, or an A index k at or above the B row count
       of the last clean B row pointer packet.
   * - pointer range
     - 5
     - A B row pointer with ``count`` over 128 or ``start + count`` over
       1,024, or an A row pointer with ``count`` over 256 or
       ``start + count`` over 65,535.
   * - window refused
     - 6
     - An A window arrives while a valid flag is clear, or with a window
       number w where 4w is at or above the A row count.

A packet that breaks several rules sets the bit of at least one of them;
which of them is free.

Bit 7 of ``ERROR`` is set when a window is refused at compute start (see
Windows). Error bits are sticky until ``CTRL.CLEAR_ERRORS`` is written or the
core is reset.

``CTRL.CLEAR_ERRORS`` clears the core's ``ERROR`` as a whole once the control
write has reached the core through its synchronizer. Every cause raised
before the clear takes effect there is cleared, including causes that are newer than the last
snapshot that the driver read, since that snapshot can be up to 12 ``pclk``
cycles old. A driver that must lose no cause therefore reads ``ERROR`` again
after the clear has completed, and treats any bit that it then sees as
raised after the clear. Clearing single causes (write one to clear) is not
provided.

Each resident structure (B pointers, B indexes, B values, A pointers) has a
valid flag. Its header clears the flag, and only a clean ``tlast`` of that
packet sets it. A packet without the marker or of an unknown kind changes no
valid flag. A flag is clear after a core reset.

Order of packets
----------------

Packets are taken in arrival order. An A or B row pointer packet, a B index or
B value packet, or an A window packet is held at its header (``s_axis_tready``
stays low) while an earlier window has been accepted and has not finished
computing. Every header is held in this way, whatever its kind, and none is
taken before the previous packet has been checked, so the header that
follows a window is held from that window's ``tlast``. A window has
finished computing when its last pair and its window-end token have left the
dispatcher. The drain of that window may still be running.

A new window's packet is therefore loaded while the previous window drains,
and its compute starts when that drain has ended. A job can load its B once
and then send all its windows, and the next job's B packets can follow
without waiting for the output, because they are held until the last window
of the previous job has computed.

Windows
-------

When an A window packet ends cleanly, the window is loaded. It starts
computing once the previous window has drained. At compute start the merge
partition reads the A row pointers of rows 4w to 4w + 3, takes ``start`` of
row 4w as the base, and checks every row r with ``4w + r`` below the A row
count and a non-zero ``count``: its ``start`` must be at or above the base,
and ``start - base + count`` at most the window's count. Rows at or
above the A row count are empty. If the check fails, the window is refused
with ``ERROR`` bit 7, computes nothing and sends no output.

Every computed window sends exactly four output packets, one for each of its
rows 4w to 4w + 3, in that order, including empty rows.

Output packets
--------------

Header beat of a C row packet:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:0
     - marker
     - ``16'h5C6E``
   * - 19:16
     - kind
     - 8 (C row)
   * - 31:20
     - reserved
     - 0
   * - 47:32
     - length
     - payload beats, twice the block count
   * - 63:48
     - count
     - non-zero blocks in the row, 0 to 128
   * - 71:64
     - row
     - C block row 4w + r
   * - 127:72
     - reserved
     - 0
   * - 255:128
     - bitmap
     - bit j (j = 0 to 127) is set when block column j was written

A block column is written when at least one pair reached it, even if its sum
is zero. The header is followed by two beats per written block, in ascending
block column, and ``tlast`` is on the last beat of the row. A row with no
block is a single header beat with ``tlast``.

APB registers
-------------

Registers are 32 bits wide at word addresses, and ``apb_paddr[1:0]`` is
ignored. The engine decodes a 4 KB window, ``apb_paddr[11:0]``, whose first
twelve words hold the registers below. Writes to read-only registers
complete without error and have no effect. An access (read or write) at an
offset above ``0x02C``, from ``0x030`` to ``0xFFC``, is an access to an
unmapped address: it completes with ``apb_pslverr`` and read data 0, and it
has no effect. ``apb_pready`` is high in the first access-phase cycle for
every register but ``CTRL`` writes, and for every unmapped access, except
that the first access after ``presetn`` may take one wait state. The slave
decides its response in the setup-phase cycle of an access. This section and
the next two describe release 1.3, which release 1.4 keeps unchanged. The
changes of each release are listed at the end of the section.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - ``0x5C6E0103``
     - Identity and version (``0x5C6E0101`` in releases 1.1 and 1.2,
       ``0x5C6E0100`` in release 1.0).
   * - 0x004
     - ``CTRL``
     - RW, core
     - ``0x00000001``
     - Bit 0 ``ENABLE``: 0 holds ``s_axis_tready`` low at the next packet
       boundary. Bit 1 ``CLEAR_ERRORS`` and bit 2 ``CLEAR_COUNTERS`` act when
       written as 1 and read as 0. Bits 31:3 are ignored on write and read
       as 0.
   * - 0x008
     - ``STATUS``
     - RO, core
     - 0
     - Bit 0 busy (a window is loaded, computing or draining). Valid flags:
       bit 4 B pointers, bit 5 B indexes, bit 6 B values, bit 7 A pointers.
       Bit 8 a window is loaded and has not started computing. Bit 9 a
       window computes. Bit 10 a window drains. A drain ends when its last
       beat has been queued for ``m_axis``, so up to 15 beats of the window
       may still wait for the sink when busy and bit 10 read 0 and
       ``WINDOWS`` has counted it. Output has left when the sink has taken
       the ``tlast`` of the window's last row.
   * - 0x00C
     - ``ERROR``
     - RO, core
     - 0
     - Sticky error causes, bits 7:0 (see Checks on input packets).
   * - 0x010
     - ``PAIRS``
     - RO, core
     - 0
     - Pairs dispatched to the tiles.
   * - 0x014
     - ``COMPUTE_CYCLES``
     - RO, core
     - 0
     - Cycles in which a window computes.
   * - 0x018
     - ``BUSY_CYCLES``
     - RO, core
     - 0
     - Cycles in which ``STATUS`` bit 0 is set.
   * - 0x01C
     - ``WINDOWS``
     - RO, core
     - 0
     - Windows whose drain has ended. A window refused at compute start is
       not counted.
   * - 0x020 to 0x02C
     - ``STALL0`` to ``STALL3``
     - RO, core
     - 0
     - For tile k, cycles in which its address queue holds a pair and it
       has no credit.

Counters are 32 bits and wrap. ``CTRL.CLEAR_COUNTERS`` and a core reset clear
them.

The core-side registers (marked core) are read from a snapshot. The core
captures ``STATUS``, ``ERROR`` and the counters into hold registers,
raises a request, and keeps the hold registers still until the APB side has
copied them and acknowledged. A new snapshot follows once the handshake is at
rest, so a read returns values at most 12 ``pclk`` cycles old.

The snapshot registers are ``STATUS``, ``ERROR`` and ``PAIRS`` to ``STALL3``.
A flag on the APB side marks that their copy is valid. ``presetn`` clears it,
and it is set at the ``pclk`` edge at which a snapshot that the core captured
after the release is copied. While the flag is clear, a read
of a snapshot register completes with ``apb_pslverr`` and read data 0, and
has no effect. A read whose setup phase comes after the copy's edge
completes normally with the copy. Writes to the
snapshot registers complete without error and have no effect whether the
flag is set or clear. Reads of ``ID`` and ``CTRL`` and all ``CTRL`` writes do
not depend on the flag. The flag is clear after power-on until the first
snapshot of a running core has been copied, so no read ever returns a value
that the core did not have. If ``clk`` is stopped, no snapshot arrives and
the reads keep completing with ``apb_pslverr``.

A ``CTRL`` write is not posted. It completes (``apb_pready`` high,
``apb_pslverr`` low) once the core has applied it. A write that sets
``CLEAR_ERRORS`` or ``CLEAR_COUNTERS`` completes only once the APB side has
copied a snapshot that the core captured after the clear took effect, so no
read after it returns a cleared cause or a counter from before the clear.
While ``clk`` runs, such a write completes at most 14 ``pclk`` cycles
after its setup phase, and any other ``CTRL`` write in about four. A read of ``CTRL`` returns
the APB side's copy of ``ENABLE`` in bit 0. The copy holds bit 0 of the last
write that completed without error, or 1 after an APB reset. A write that
completes with ``apb_pslverr`` leaves the copy unchanged. When the APB side
acknowledges a core reset event, its copy returns to 1, as the core's does.

Changes in release 1.1:

- ``ID`` reads ``0x5C6E0101``.
- After ``presetn`` is released, reads of the snapshot registers complete
  with ``apb_pslverr`` and read data 0 until the first snapshot has been
  copied. Release 1.0 answered them without error with 0 until then, so a
  driver that reset its APB bridge in mid-job could read ``STATUS`` busy as 0
  for up to 12 ``pclk`` cycles.
- Writes to the snapshot registers still complete without error and have no
  effect, also while no copy is valid. As in release 1.0, every access to a
  core-side register is refused while a core reset event is pending.
- Scan chain 15 (the ``pclk`` chain) holds one more flop, the copy flag, and
  its parity changes. The integration notes give its length.

Release 1.2 changes nothing that is seen at the ports or in the registers.
``ID`` still reads ``0x5C6E0101``, since software sees no change. Every
transfer, response and cycle count is as in release 1.1. The clock gates
that release 1.2 adds to the SRAMs and to some register groups change only
which clock edges reach them, and scan chains change length (the
integration notes give the lengths).

Changes in release 1.3 from release 1.2:

- ``ID`` reads ``0x5C6E0103`` (bit 1 is set).
- Every access at an offset from ``0x030`` to ``0xFFC`` completes with
  ``apb_pslverr`` and read data 0 and has no effect. Release 1.2 answered
  these accesses without error, so a driver with a wrong offset read zeros
  and was not told. ``apb_pready`` keeps the timing of release 1.2.
- The twelve registers answer exactly as in release 1.2, writes to
  read-only registers still complete without error, and every other
  transfer, response and cycle count is unchanged. Scan chains keep their
  order and lengths.

Release 1.4 is the 1.25 GHz speed grade. ``clk`` runs at 800 ps, and
``pclk`` stays at 100 MHz, asynchronous to ``clk``. Against release 1.3 it
changes nothing at the ports, in the registers or in the cycles. ``ID``
still reads ``0x5C6E0103``, and the function and the register map are those
of release 1.3, so software cannot tell the two releases apart. The chip's
netlist records which of them a chip holds. The scan chains are stitched again
in the new layout of every level, and the integration notes give their
lengths.

Release 1.5 is release 1.4 laid out again with fewer hold and repair
buffers. Against release 1.4 it changes nothing at the ports, in the
registers or in the cycles, and it runs at the same clocks. ``ID`` still
reads ``0x5C6E0103``. The scan chains keep their count and clocks and are
stitched in a new order, so the chain listings and the test patterns of
release 1.5 are its own (see the integration notes).

Changes in release 1.6 from release 1.5:

- A window is no longer refused for an empty row whose ``start`` lies past
  the window. Rows with a count of 0 are not checked (see Windows).
- A ``CTRL`` write that clears completes once a snapshot taken after the
  clear has been copied, so a read of ``ERROR`` or a counter that follows it
  never returns a value from before the clear. Such a write takes longer
  than before, as given above.
- After ``presetn``, the copy flag is set only by a snapshot that the core
  captured after the release. Release 1.5 could set it with a snapshot from
  the start of the APB reset and answer the first reads with values as old
  as the reset.
- A core reset too short to hold a ``clk`` edge keeps the stream ports
  closed for the stated 24 to 32 cycles and lets no beat of the abandoned
  output packet out.
- The reset synchronizers' outputs are gated by their pins, so
  ``s_axis_tready`` and ``m_axis_tvalid`` fall in the same time step as
  ``rst_n`` in a zero-delay simulation, also at a ``clk`` edge.
- ``ID`` still reads ``0x5C6E0103``. The clocks, the register map, the
  packet formats and every other response and cycle count are unchanged.
  Every level is laid out again, so the scan chain listings and the test
  patterns are the release's own.

Resets
------

``rst_n`` alone:

- The engine abandons the job. Every queue, FIFO, written map and valid flag
  is emptied or cleared, ``ERROR`` and the counters are cleared and
  ``CTRL.ENABLE`` returns to 1 on the core side.
- A low pulse of any length on ``rst_n`` resets the core, also one so short
  that no ``clk`` edge falls while it is low.
- ``s_axis_tready`` and ``m_axis_tvalid`` fall while ``rst_n`` is low, without
  waiting for a clock edge. After ``rst_n`` rises they stay low for at least
  24 and at most 32 cycles of ``clk`` (``s_axis_tready`` rises at the end of
  that time unless ``CTRL.ENABLE`` is 0). An open packet in either
  direction is abandoned. The router's stream ports must be reset with
  ``rst_n``.
- After release, the first beat taken is a header only if it carries the
  marker. Otherwise it is discarded up to its ``tlast`` with ``ERROR`` bit 0.
- The APB side keeps its registers. The core holds a reset event until the
  APB side has acknowledged it and has received a snapshot taken after the
  reset, so a core reset of any length, even one shorter than a ``pclk``
  cycle, is reported. The APB side sees the event at most 3 ``pclk`` cycles
  after ``rst_n`` falls, and it stays pending until at most 12 ``pclk``
  cycles after ``rst_n`` rises. While it is pending, every access to a
  core-side register completes with ``apb_pslverr`` and read data 0, and has
  no effect.
  A ``CTRL`` write whose acknowledge has not been seen on the APB side when
  the event is seen there completes with ``apb_pslverr``, and the core does
  not apply it. A write acknowledged before that completes normally, and the
  reset then returns the core's ``CTRL`` to its reset value. Accesses to
  ``ID`` always complete normally. The snapshot copy flag is not cleared by
  the event, and the event ends only after a fresh snapshot has been copied,
  so when it ends the flag is set.

``presetn`` alone:

- The APB registers return to their reset values and a job keeps running.
  The core keeps its ``CTRL`` value, so no control write reaches the core
  from an APB reset.
- An access in progress is abandoned. The next access may start in the first
  ``pclk`` cycle after ``presetn`` is released. It may take wait states, and a
  ``CTRL`` write completes once the control handshake has returned to rest.
- The snapshot copy flag is cleared. Reads of the snapshot registers complete
  with ``apb_pslverr`` and read data 0 until a snapshot that the core
  captured after the release has been copied, at most 12 ``pclk`` cycles
  after ``presetn`` rises while ``clk`` runs. Writes to them, reads of ``ID`` and ``CTRL``, and
  ``CTRL`` writes are answered as at any other time.

``rst_n`` and ``presetn`` together (power-on):

- Both sides start from their reset values. The snapshot registers answer
  reads with ``apb_pslverr`` until the core's first snapshot has been copied,
  whichever reset is released first. While ``clk`` runs, that copy comes at
  most 12 ``pclk`` cycles after the later of the two releases.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two pairs to one output slot of a tile, at any spacing
     - Both are added. The later pair reads the sum written by the earlier
       one, because the tile takes at most one pair every four cycles and
       writes back within three.
   * - First pair to a slot in a window
     - It overwrites the slot (``first``). Data of earlier windows is never
       added.
   * - A drain command against a window load
     - No conflict. The load writes the top's A value and merge macros only,
       and the next window computes only after the drain has ended.
   * - Any packet while a window waits or computes
     - The header is held until the window has finished computing.
   * - A window while a valid flag is clear
     - Refused with ``ERROR`` bit 6 and discarded.
   * - A ``CTRL`` write during a core reset
     - Completes with ``apb_pslverr`` and has no effect.
   * - An APB reset during a ``CTRL`` write
     - The write may or may not have been applied in the core. No further
       write reaches the core.
   * - A read of a snapshot register in the cycle in which a snapshot is
       copied, while the copy flag is clear
     - Completes with ``apb_pslverr`` and read data 0. The next read
       completes normally with the new copy.
   * - A read of a snapshot register while a core reset event is pending
       and the copy flag is clear
     - Completes with ``apb_pslverr`` and read data 0, once for either
       reason.
   * - A write to a snapshot register in the first ``pclk`` cycle after
       ``presetn``
     - Completes without error and has no effect.
   * - A write to a snapshot register while a core reset event is pending
     - Completes with ``apb_pslverr`` and has no effect, as every access to
       a core-side register does then.
   * - ``CTRL.ENABLE`` cleared inside a packet
     - The packet is taken to its end, and the next header is held.

Partition ports
---------------

The partitions run on ``clk`` alone. ``rst_n`` at a partition is a
synchronous, active-low reset that the top drives from its reset pipeline.

``sge_merge``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Clock and synchronous reset.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - Scan controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Scan chains.
   * - ``wr_valid``
     - in
     - 1
     - Write one word of a merge macro.
   * - ``wr_sel``
     - in
     - 2
     - 0 A row pointers, 1 A indexes, 2 B row pointers, 3 B indexes.
   * - ``wr_addr``
     - in
     - 8
     - Word address.
   * - ``wr_data``
     - in
     - 32
     - Word. Index words hold four indexes, entry ``4*addr + m`` in bits
       ``8*m +: 8``.
   * - ``win_start``
     - in
     - 1
     - One-cycle pulse: start computing the loaded window.
   * - ``win_number``
     - in
     - 6
     - Window number w, held from ``win_start`` until the token.
   * - ``win_count``
     - in
     - 10
     - Blocks of the window, held likewise.
   * - ``a_rows``
     - in
     - 9
     - A row count, held likewise.
   * - ``pair_valid``
     - out
     - 1
     - A pair or a token, valid for one cycle.
   * - ``pair_ready``
     - in
     - 1
     - Registered in the top. The merge may raise ``pair_valid`` at an edge
       only if ``pair_ready`` was high before that edge.
   * - ``pair_end``
     - out
     - 1
     - The window-end token. Its other fields are 0.
   * - ``pair_refused``
     - out
     - 1
     - With ``pair_end``: the window failed the pointer check.
   * - ``pair_a_addr``
     - out
     - 9
     - A block address within the window.
   * - ``pair_b_addr``
     - out
     - 10
     - B block address.
   * - ``pair_row``
     - out
     - 2
     - Window row r.
   * - ``pair_col``
     - out
     - 7
     - Block column j.
   * - ``busy``
     - out
     - 1
     - From ``win_start`` to the token.

The top writes merge macros only while the merge is not busy. All merge
outputs come from registers.

``sge_tile``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Clock and synchronous reset.
   * - ``tile_id``
     - in
     - 2
     - Tied at the top to k for ``u_tile_k``.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - Scan controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Scan chains.
   * - ``disp_in_valid``, ``disp_in_op``, ``disp_in_tile``,
       ``disp_in_slot``, ``disp_in_first``, ``disp_in_a``, ``disp_in_b``
     - in
     - 1, 1, 2, 7, 1, 128, 128
     - Dispatch bus from the west (268 bits). ``op`` is 0 for a pair and 1
       for a drain command.
   * - ``disp_out_*``
     - out
     - as above
     - Dispatch bus to the east, straight from the station register.
   * - ``drain_in_valid``, ``drain_in_data``
     - in
     - 1, 256
     - Drain bus from the east.
   * - ``drain_out_valid``, ``drain_out_data``
     - out
     - 1, 256
     - Drain bus to the west, straight from the station register.
   * - ``ret_in``
     - in
     - 8
     - Return bus from the east.
   * - ``ret_out``
     - out
     - 8
     - Return bus to the west, straight from the station register. Bit k is
       the credit pulse of tile k, bit 4 + k its idle flag.

Bus timing
----------

Every tile registers each bus once, in its station, and drives it on.

- Dispatch: the value macros are read at edge 0, the top's dispatch register
  takes the pair at edge 1, and tile k's station at edge 2 + k. Tile k takes
  the command whose ``tile`` field equals ``tile_id`` from its station.
- A pair enters the tile's 4-deep pair FIFO. The tile returns a credit pulse
  when a pair leaves the FIFO for the array. ``idle`` is high while the FIFO,
  the array and the accumulate pipeline are empty.
- Drain: for a drain command at its station at edge s, tile k reads the rows
  0-1 macro of the slot at edge s + 1 + 2(3 - k) and the rows 2-3 macro one
  edge later. Each half enters the tile's drain station one edge after its
  read, and reaches the top's drain register k + 1 edges after that. From a
  tile's read to the top's drain register is k + 2 edges for both halves, and
  from the top's dispatch register to the top's drain register is 10 edges
  for the first half and 11 for the second, for every tile.
- Return: tile k's bits enter its return station and pass through the
  stations of tiles k - 1 to 0 and one register in the top.

Latency limits: dispatch at most 5 edges from the start of a value-macro read
to the operands in the farthest tile's station, and drain at most 5 edges from
a tile's read to the top's drain register.
