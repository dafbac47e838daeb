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

Each survivor was read against the RTL. None has a better test yet, and each
stays listed here until one catches it or it is shown to change no output.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run fails
   * - 4
     - ``sge_merge_cursor``: ``words_left != 0`` stuck at 1 in
       ``fetch_request`` of row 0
     - The row fetches A index words past its end. The extra reads take
       fetch slots from other rows but are never used, so the pairs are the
       same and only the cycle count can move. No run checks the merge's
       cycle count exactly.
   * - 13
     - A clock gate's clock inverted at ``u_ingress.g_skid[1]``
     - The second skid entry then loads at the falling edge. A zero-delay
       simulation captures the same data whenever the input does not change
       between the two edges. Which of the testbench's beats reach this
       entry was not traced, so the cause is not settled.
   * - 20
     - ``sge_tile_pair_fifo``: ``push`` stuck at 1 in the clock-gate enable
       of entry 1
     - Entry 1 is then also loaded while it is empty, and an empty entry is
       never read. This is likely an equivalent mutant, but no proof was
       run.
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

Mutants 4 and 13 could be caught by a run that checks the merge's cycle
count exactly and by a run that changes the stream inputs in mid-cycle.
Neither exists yet.
