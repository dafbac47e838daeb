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
