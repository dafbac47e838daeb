Mutants of the first passing testbench
======================================

The sign-off command drew 30 mutants over all modules and 20 in control logic
of the whole engine, simulated as RTL at the top, and ran the seven testbench
runs on each (``signoff run signoff/sge_top.toml --only
lock,design,bench,mutants``, 482 s on 4 threads). The check passed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Set aside by rule
     - Survived
     - Bar
   * - all modules
     - 27 of 30
     - 2 (redrawn)
     - 3
     - 26 of 30
   * - control logic
     - 18 of 20
     -
     - 2
     - 14 of 20

The two set aside change only an SRAM's idle pins (``u_b_values_2.enable``
and ``u_merge.u_a_indexes.enable`` stuck at 1) and were redrawn by the
command's rule.

Survivors
---------

Each survivor was read against the RTL, applied by hand to a scratch copy of
it, and run through all seven testbench runs in both simulators. For 13, 20,
104 and 107 an instrumented copy also flagged the one condition under which
the mutant could differ from the RTL. The flag never fired, although each
path was exercised. These are arguments and probe runs, not proofs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run fails
   * - 4
     - ``sge_merge_cursor``: ``words_left != 0`` stuck at 1 in
       ``fetch_request`` of row 0
     - Caught now. Row 0 has the highest fetch priority, so with row 0 empty
       the mutant makes two wasted A index reads at the start of each window
       and delays rows 1 to 3. The new case ``row0_empty`` of
       ``+test=review`` runs eight such windows and checks
       ``COMPUTE_CYCLES`` exactly (347 on the RTL, 363 with the mutant).
       The figure is measured on the RTL, not fixed by the specification,
       so a deliberate change to the merge's timing must update it.
   * - 13
     - A clock gate's clock inverted at ``u_ingress.g_skid[1]``
     - The entry then loads half a cycle early. Everything it loads, and its
       enable, change only at the rising edge, and it is never read while it
       is loaded, because the ready logic never lets the buffer hold two
       beats at that moment. Stream inputs feed only rising-edge flops. The
       probe saw no difference in 2,902 loads of the entry.
   * - 20
     - ``sge_tile_pair_fifo``: ``push`` stuck at 1 in the clock-gate enable
       of entry 1
     - The overwrite matters only when tile 0's queue is full with entry 1
       at its head. The array pops at most one pair every four cycles and a
       credit takes seven cycles from a pop to the next push into tile 0, so
       the queue holds at most three pairs. The probe saw three about 3,600
       times and never four.
   * - 104
     - ``sge_dispatch``: the token condition stuck at 1
     - The token flag is set every cycle and its refused bit reloaded. The
       window controller also waits for the merge to be idle and for the
       queues to be empty, which hides the early token, and the refused bit
       is read in the cycle after the real token.
   * - 107
     - ``sge_window_ctrl``: ``window_load`` stuck at 1 in ``next_count``
     - The held window count then follows the ingress's count every cycle.
       That count changes only at the next window header, which the order
       rule holds back until the window has finished computing, so the
       value taken at compute start is the same.

After the new case the top's run caught 28 of 30 over all modules and 18 of
20 in control logic (495 s). Mutants 13, 20, 104 and 107 stay reported as
survivors by the command, with the arguments above.

Partition survivors
-------------------

The tile and the merge draw their mutants from their own RTL but are
simulated in the top's testbench (``dut.u_tile_0`` and ``dut.u_merge``), and
their sign-off runs only ``+test=workload``. The tile's mutated module stands
for all four tiles. In the last CI run the tile failed its bar with 25 of 30
over all modules, and the merge passed with six survivors.

The new cases therefore run in the workload test, after the timed windows, so
the throughput and utilization figures are unchanged. The workload run's
cycle count goes from 16,414 to 24,571.

- ``dr2_last_pair`` has 20 windows whose last pair goes to row 0 at a small
  block column of one tile, which is the block the drain reads first. The
  pair stands alone, comes after pairs to other tiles, or comes after a
  pair to the same tile.
- ``index_starve`` has 16 windows. In the first five, all four rows share
  runs of indexes with empty B rows, so steps come every cycle and row 3
  waits for its index words. In the others, row 1 or row 2 starts inside an
  odd index word and steps alone, with indexes that change from window to
  window so that a stale word shows.
- ``discarded_window`` from the review test also runs here, for its refused
  window.

On the RTL a tile's first drain read comes at least 14 cycles after its last
write-back. Both idle mutants that are now caught let the drain read a block
before its last write-back.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now
   * - tile 15
     - bit 1 of the idle demux stuck at 1 (tile 1's idle always reported)
     - Caught by ``dr2_last_pair``. The drain reads tile 1's block before
       the last pair is written back, and the row comes out with stale
       sums.
   * - tile 20
     - ``feeding || diagonal_active != 0`` stuck at 0 in ``u_array.busy``
     - Caught by ``dr2_last_pair`` in every tile, for the same reason.
   * - tile 7
     - clock of the gate of ``u_array.g_hold_gate[5]`` inverted
     - Survives, see below.
   * - tile 13
     - ``count[2]`` stuck at 0 in ``count + 1`` of the pair FIFO
     - Survives, see below.
   * - tile 17
     - ``diagonal_active != 0`` stuck at 0 in ``u_array.busy``
     - Survives, see below.
   * - merge 3
     - ``!fill_pending`` stuck at 1 in ``u_fetch.empty``
     - Caught by ``dr2_last_pair``. In a window of one step the merge
       finishes while the step's B pointer read is still pending, and the
       token leaves ahead of the pair.
   * - merge 7, 94
     - ``slot_valid[0]`` stuck at 1 in ``head_valid`` of rows 3 and 2
     - Caught by ``index_starve``. The head moves into an index word that
       has not arrived and takes a stale index.
   * - merge 24
     - ``position[2]`` stuck at 0 in ``next_slot`` of row 1
     - Caught by ``index_starve``, which hangs. The word that arrives in
       the cycle in which the head reaches it is not recognised, so the
       head never becomes valid.
   * - merge 108
     - ``check_row`` stuck at 0 in ``row_end``
     - Caught by ``discarded_window`` in the workload test. No window is
       refused.
   * - merge 16
     - ``head_valid`` stuck at 1 in ``u_issue.pair_row``
     - Survives, see below.

Each remaining survivor was applied by hand to a scratch copy of the RTL and
run through all seven runs in Verilator, and the workload run in the
four-state simulator. A probe flagged the condition under which it could
change an output. These are arguments and probe runs, not proofs.

- Tile 7. The inverted clock opens the gate's latch while the clock is high,
  so the gate pulses at the falling edge inside the cycle in which
  ``diagonal_last[6]`` is high. The holding registers of diagonal 5 (PEs
  (2, 3) and (3, 2)) then load half a cycle early. They load ``total``,
  which changes only at rising edges, so the value is the same, and it is
  read one cycle later. The probe compared both registers with a
  rising-edge copy at each of 34,092 valid sums and found no difference.
- Tile 13. ``count[2]`` reaches the adder only at a count of 4, where a push
  without a pop would overflow the FIFO. The dispatcher holds four credits a
  tile and spends one a pair, so a fifth pair waits for a pop. Over the
  seven runs the probe saw no push into a full FIFO, with three pairs or more
  queued in 3,849 tile cycles.
- Tile 17. Without the diagonals, idle rises when the last feed cycle ends,
  up to eight cycles before the sums are valid. The return chain, the drain
  scheduler and the tile's read delay take longer than that, so the first
  read still comes after the write-back. With the mutant the probe saw
  29,820 drain reads over the seven runs, none while the tile still held a
  pair. The closest came 4 cycles after the last write-back, against 14 on
  the RTL, so a change to the drain's timing could expose it.
- Merge 16. The token then carries the queue's row in ``pair_row`` instead
  of 0. The dispatcher loads the fields with every ``pair_valid`` but pushes
  them into a queue only for a pair, and the next pair reloads them. The
  probe counted 43 tokens with a changed row field over the seven runs.

.. list-table::
   :header-rows: 1

   * - Partition
     - Draw
     - Before
     - After
     - Bar
   * - sge_tile
     - all modules
     - 25 of 30
     - 27 of 30
     - 26 of 30
   * - sge_tile
     - control logic
     - 20 of 20
     - 20 of 20
     - 14 of 20
   * - sge_merge
     - all modules
     - 26 of 30
     - 29 of 30
     - 26 of 30
   * - sge_merge
     - control logic
     - 18 of 20
     - 20 of 20
     - 14 of 20

The figures are from ``signoff run signoff/sge_tile.toml --only
design,bench,mutants`` and the same for ``sge_merge``, on 4 threads. Exact
compute cycles were not needed for these survivors, so the new cases check
none. The seven runs take under 2 s together in Verilator. The tile's run
still ends in SIGNOFF FAIL, because nothing fails any more under the pending
rows for its bench and mutants checks, and these rows must be removed.

Release 1.2
-----------

The sign-off runs of release 1.2 drew their mutants from the new RTL. The
draws follow each expression's text, so most mutants kept their place, and
the numbers of a few moved by one.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught
     - Bar
     - Survivors
   * - sge_top
     - all modules
     - 28 of 30
     - 26 of 30
     - 14 (13 in release 1.1), 20
   * - sge_top
     - control logic
     - 18 of 20
     - 14 of 20
     - 104, 107
   * - sge_tile
     - all modules
     - 27 of 30
     - 26 of 30
     - 7, 14, 18 (7, 13, 17 in release 1.1)
   * - sge_tile
     - control logic
     - 19 of 20
     - 14 of 20
     - 91, new
   * - sge_merge
     - all modules
     - 29 of 30
     - 26 of 30
     - 16
   * - sge_merge
     - control logic
     - 20 of 20
     - 14 of 20
     -

Mutant 91 of the tile inverts bit 0 of the constant in
``drain_read_macro == 2'(m)`` for partial-tile macro 1, so that macro 1 is
read in the drain's cycle for macro 0 and not in its own. A block's drain
reads macro 0 and then macro 1 at the same address in the next cycle, and
nothing else may access macro 1 between them. With the clock gate of release
1.2, macro 1 is not clocked in its own drain cycle, so it still holds the
data of the early read, which is the same word. In release 1.1 the ungated
macro made its data unknown after a cycle without an access, and the
testbench saw it.

The mutant was applied by hand to a copy of the RTL and compared with
release 1.1's RTL run by run (``make compare-cycles-fails
COMPARE_PLANTED=...``, with the mutant as the planted patch): every output
beat, APB response and cycle count of the eight testbench runs was
identical, and the latency bench failed, since its probes see a drain beat
at tile 1 that no read of the right macro put there. So the latency bench
catches it, but the sign-off mutant check runs only the testbench, and the
mutant stays reported as a survivor. At the ports it is equivalent to the
RTL. The other survivors are those of release 1.1 with the arguments above.

Release 1.3
-----------

Mutant 91 is now caught by a bench of the tile alone (``sge_tile_tb`` in
``tests/tile/sge_tile_tb.sv``), which the tile's configuration names as an
extra bench, so its coverage and mutant checks run it. It runs once for
each tile number with random pairs, commands for other tiles and traffic
from the east, drains every written slot as soon as the tile reports idle
after its last credit, and checks every drain beat and the stations against
a reference of the blocks. With the mutant applied by hand to a copy of the
RTL, all four runs fail, and they pass on the RTL. In the mutant check of
``signoff run signoff/sge_tile.toml --only lock,design,bench,coverage,mutants``
the run ``sge_tile_tb.tile=1,seed=2`` catches it.

At the tile's ports the mutant is equivalent to the RTL. The two reads of a
block fall in adjacent cycles, and the tile's assertions allow no accumulate
access to the macros in either of them, so macro 1 returns the same word
from its early read. This is an argument, not a proof. The bench therefore
binds a watch to the macro model, which stays an instance when the mutant
check flattens the design, and checks that exactly one macro is read at
each edge where the bus timing places a drain read. With the mutant it sees
two reads at the rows 0-1 edge and none at the next edge. The same run also
catches mutant 18, because the bench drains without the 14 cycles that the
engine leaves after idle.

An extra bench does not count at a release run, so there 91 and 18 are
survivors again and the tile's figures are those of the testbench alone.
The watch depends on the macro model's pin names and on the macro staying an
instance after flattening; if either changes, the bench stops compiling and
the checks fail rather than pass.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.2
     - With the tile bench
     - Testbench alone
     - Bar
   * - all modules
     - 27 of 30
     - 28 of 30
     - 27 of 30
     - 26 of 30
   * - control logic
     - 19 of 20
     - 20 of 20
     - 19 of 20
     - 14 of 20

Pair FIFO check
---------------

Mutant 19 of the tile's current draw holds ``count[2]`` at 0 in
``count + 3'd1`` of the pair FIFO (13 in release 1.1). It differs from the RTL
only when a push without a pop meets a count of 4, where the count wraps to 1
instead of reaching 5. The dispatcher starts with four credits a tile, spends
one on each pair and gets one back only after the array pops it, so a pair
pushed into a full queue would need a fifth credit. A directed run that fills
the queue and pushes once more therefore breaks the protocol, and we added a
check instead.

``tests/fifo/sge_pair_fifo_check.sv`` is bound into every
``sge_tile_pair_fifo``. Once reset has been high for eight cycles it asserts
that no push arrives at a count of 4, with or without a pop, and that the count
never exceeds 4, and it prints each new peak of the count. The RTL already
asserts the narrower case (a push without a pop), which Verilator runs by
default. The check runs in the testbench of ``make bench`` and
``make bench-sim``, in the tile bench of the new targets ``make bench-tile``
and ``make bench-tile-sim`` (``tests/fifo/fifo.mk``), and in the tile bench
that the tile's sign-off configuration names as an extra bench.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs at 0.889 and at 0.8 ns
     - Highest count
     - Push at a count of 4
   * - testbench, Verilator
     - 9 and 9
     - 3 (30 of 36 queues)
     - none
   * - testbench, simulator
     - 9 and 9
     - 3 (30 of 36 queues)
     - none
   * - tile bench, Verilator
     - 4 and 4
     - 4 (every run)
     - none
   * - tile bench, simulator
     - 4 and 4
     - 4 (every run)
     - none

Every run passed. The tile bench spends a credit as soon as the tile returns
it, so it fills the queue in every run, and the next push still waits for a
pop.

``make fifo-check-fails`` applies ``tests/fifo/planted_credits.patch`` to a
copy of the RTL. The dispatcher then starts with seven credits a tile, and the
RTL's own credit and overflow assertions are removed. Both simulators stop the
workload run at the same edge, near 11,404 ns, with the message below, which is the mutant's
condition.

::

   sge_tb.dut.u_tile_2.u_pair_fifo.u_fifo_check.a_push_not_full:
   push into a full pair FIFO (count 4, pop 0)

The tile's mutant check (``signoff run signoff/sge_tile.toml --only
lock,design,bench,coverage,mutants`` on 3 threads) caught 28 of 30 over all
modules and 20 of 20 in control logic, against bars of 26 and 14. Mutant 19
still survives, with mutant 7. It cannot be caught for two reasons.

- No run pushes into a full queue, as the check shows on every run above, so
  no output of the mutant differs from the RTL.
- The mutant runs simulate the tile as the flattened netlist that Yosys
  writes, without assertions. No ``sge_tile_pair_fifo`` instance is left for
  the check to bind to, and the tile bench logs of those runs print no peak.
  The RTL's own assertion is dropped in the same way.

The command's equivalence proof reached its frame limit without a verdict.
It takes the tile's inputs as free, and a fifth pair can then reach the queue,
so no proof at the tile's ports can set the mutant aside. Only a run outside
the credit protocol could catch it, and we keep 19 as a survivor with the
argument above, now checked on every run.

The check is not in the testbench lists of ``designs/*.json``. The design
check of the sign-off command refuses a bind into the design there
(``bench/inside``), so the sign-off bench runs of the three levels do not
carry it, and they run at 0.8 ns only.
