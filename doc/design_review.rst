Caverna-SGE design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below comes with the case that fails,
and the plan was fixed for each. No requirement was eased. A later
review of the changed plan gave the second table. The third table holds the
findings on the layout flow and its records after the sign-off runs. The
last four tables hold the reviews of the plans for release 1.1 (the ECO on
the APB snapshot registers), release 1.2 (power recovery and spare cells),
release 1.3 (the metal-only ECO on the APB decode) and release 1.4 (the
1.25 GHz speed grade).

Bench runs are named by their plusarg (``+test=...``). The latency bench is
``make latency``, which runs on the RTL and on the top netlist.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With the skewed feed, PE(i, j) finishes at t0 + i + j + 4. The
       sums of one pair are ready over seven cycles while a holding register
       keeps a sum for four. At one pair every four cycles the accumulate
       step mixed pair n with pair n + 1. Pairs seven or more cycles apart
       passed, and sparse tests hid it.
     - high
     - A deskew register for the PEs with i + j <= 2. All 16 sums are then
       valid together at t0 + 10. ``idle`` covers the deskew stage.
     - ``+test=review`` (back-to-back pairs at full rate to different slots
       and to one slot, at each tile)
   * - DR-2
     - "Credits back and tiles idle" is true at the start of a window and
       during a long run of empty B rows. The drain started, cleared the
       written map, and later pairs landed in stale slots.
     - high
     - The merge issues a window-end token that follows the pairs through
       the dispatcher. The drain waits for it, for empty address queues, for
       every credit and for ``idle`` seen after the last credit.
     - ``+test=review`` (a window whose first pair comes late, and one with
       more than 100 empty B rows between two pairs)
   * - DR-3
     - A reset of one clock domain alone made the toggle handshake fire. A
       core reset replayed the old control word, an APB reset sent the
       default word to a running job, and a write just before a core reset
       completed without error and was lost.
     - high
     - Each side takes its phase from the synchronized copy of the other on
       its own reset. ``CTRL`` writes are not posted, and a write that meets
       a core reset ends with ``apb_pslverr``. The second review replaced the
       toggle by a level handshake (DR-13, DR-15).
     - ``+test=apb_reset``, ``+test=core_reset`` (each reset with a control
       write and a snapshot in flight, and an access in the first cycle
       after it)
   * - DR-4
     - Row headers were sent at once while blocks arrive 10 cycles after
       their command. A header landed among the previous row's data and
       ``tlast`` was misplaced.
     - high
     - Headers take a slot in the drain schedule, pass a delay line of the
       same length and count in the egress room check.
     - ``+test=review`` (back-to-back rows with blocks in all four tiles,
       compared beat by beat)
   * - DR-5
     - Reading both partial-tile macros at once and sending the second half
       a cycle later gave it k + 3 cycles, 6 for tile 3, over the limit of
       5.
     - high
     - The rows 2-3 macro is read one cycle after the rows 0-1 macro, and
       each half takes k + 2.
     - ``make latency`` (both halves, each tile, RTL and top netlist)
   * - DR-6
     - Counting from a window's last input beat to its first output beat
       also counted the previous window's drain. A balanced stream read about
       0.8 while all tiles were busy.
     - medium
     - Count from the later of the window's last input beat and the previous
       window's last output beat, over balanced windows of at least 2,048
       pairs.
     - ``+test=workload`` (``busy_pairs_per_cycle`` and ``macs_per_tile``,
       held by the specification's goal)
   * - DR-7
     - Beats were written as they arrived. A truncated or overlong B packet
       had already replaced part of B, and an overlong one wrapped
       its address.
     - medium
     - A valid flag for each resident structure, cleared by its header and
       set by a clean ``tlast``. Writes stop at the declared length. Windows
       are refused while a flag is clear.
     - ``+test=malformed`` (truncated and overlong packets, a bad pointer,
       then a clean reload and a correct window)
   * - DR-8
     - A core reset split stream packets. An egress packet lost its
       ``tlast``, the ingress took the router's next payload beat as a
       header, and a synchronously reset ``s_axis_tready`` took one beat as
       reset fell.
     - medium
     - The stream ports are gated by the asynchronously asserted reset.
       Headers carry a marker, and a beat without it is discarded to
       ``tlast`` with an error. The router's stream ports must be reset with
       ``rst_n``.
     - ``+test=core_reset`` (reset mid-packet in each direction, then a
       packet in the first cycle after release)
   * - DR-9
     - The partitions leave reset through a pipeline, and a tile could pop a
       pair and return a credit after the top's counters were reset, which
       left five credits for a four-deep FIFO.
     - medium
     - After release the top keeps its stream ports closed and its credit
       counters in reset for 24 cycles, longer than the slowest reset
       pipeline and the return path together.
     - ``+test=core_reset`` (reset while pairs sit in the tile FIFOs, then a
       full window checked against the model)
   * - DR-10
     - The egress FIFO, address queues, written map and bus registers are
       about 6,500 flops, which a 12,000-cell estimate for the top cannot
       hold.
     - medium
     - The egress FIFO is sized to its in-flight bound (14 entries). The
       top's estimate is about 15,000 cells, and the outline follows from
       measured area at freeze.
     - first synthesis, with cells and area per unit in the synthesis run
       record
   * - none
     - One reviewer charged the top's 450 ps of clock insertion to the 360
       ps stream output budget.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion is not charged. The port registers must still arrive
       within the sign-off window of each other.
     - sign-off of ``sge_top`` (clocks and port budgets)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - ID
     - Failing case
     - Severity
     - How the specification settles it
     - Covered by
   * - DR-11
     - A job's last window was accepted and waited for the previous drain.
       The next job's B packets followed at once and overwrote B, and the
       window computed with the wrong B.
     - high
     - The ingress holds any resident-structure or window packet at its
       header while an accepted window has not finished computing
       (*Caverna-SGE interface*, section *Order of packets*).
     - ``+test=review`` (case ``jobs_back_to_back``)
   * - DR-12
     - The top's IR analysis saw each partition as an abstract. The
       current drawn through the partition's M6 to M7 connections was missing
       and the top's drop came out too low.
     - medium
     - The top's analysis loads each partition with that partition's full
       power, logic and SRAMs, from the partition's own sign-off run
       (31.49 mW a tile, 17.70 mW for the merge partition), as the plan
       states in section *Layers and power*. A trial run without these
       loads had given the partitions no power at all, and the top's drop
       then passed; with them it misses the top's 2.0% share by 0.06 points.
     - sign-off of ``sge_top`` (power and IR drop)
   * - DR-13
     - An APB reset during a ``CTRL`` write turned the toggle back, and the
       core took the change as a new write. A write reached the core that no
       one had made.
     - high
     - A four-phase level handshake. Only a rising request acts,
       ``presetn`` drives the request low, and a new request waits until
       the acknowledge is low.
     - ``+test=apb_reset``
   * - DR-14
     - After a discarded A window the top counted windows by itself. Later
       windows used the wrong A row pointers and their output rows
       carried the wrong row index.
     - high
     - The A window header carries the window number w. It selects the A
       row pointers of rows 4w to 4w + 3 and forms the output row index
       4w + r.
     - ``+test=review`` (case ``discarded_window``), ``+test=malformed``
       (case ``bad_window_number``)
   * - DR-15
     - A short core reset during an APB write could be missed by the
       ``pclk`` side. The access then never completed and hung the bus, or
       it completed without error although the core had lost the write.
     - high
     - The core holds a reset event until the APB side acknowledges it. A
       pending access then completes with ``apb_pslverr``, which takes
       priority over a normal acknowledge.
     - ``+test=core_reset`` (a reset of about 2 ns during a pending
       ``CTRL`` write)

Layout and sign-off findings
----------------------------

These findings concern the layout flow, the sign-off limits and the records
of the ``make signoff`` run on commit ``bdac365``. None of them changes the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-16
     - The outline at RTL freeze (692.928 x 150.12 um for the engine,
       117.504 x 141.48 um a tile, 70.848 x 57.24 um for the merge
       partition) was not a goal of the sign-off runs. A flow change that
       widened a level still passed, and the outline given to the chip team
       could grow unseen.
     - medium
     - Each level's limits carry a goal on ``die_area_um2``: at most
       16,625 um2 a tile, 4,056 um2 for the merge partition and
       104,023 um2 for the top, the frozen areas rounded up.
     - make signoff on a clean checkout of the release commit
   * - DR-17
     - The ECO stage of every level was empty, and the repair after routing
       ran at the end of the route stage. The route's figures already held
       the repair, and no record showed what the repair had changed.
     - low
     - Each level runs its own ECO script on the routed database. The run
       records give the figures before and after it.
     - make signoff on a clean checkout of the release commit, and *ECO
       stage of every level*
   * - DR-18
     - One clock tree script served all three levels, and the delay buffer
       that brings the four tile copies together was chosen by trials that
       were taken back. A setting made for one level moved the others, and
       the buffer chosen depended on the trials.
     - medium
     - A clock script for each level. The top's delay buffer is derived
       from the measured offsets of the copies' clock pins.
     - make signoff on a clean checkout of the release commit, and *Clock
       trees and the macros' clock pins*
   * - DR-19
     - The size estimates (23,000 cells a tile, 18,000 for the merge
       partition, 12,000 for the top) count logic cells, but they were
       compared with placed counts that held port, repair, hold and clock
       tree buffers. The top's placed cells (45,585 in the release build)
       read as almost four times its estimate, while synthesis gives it
       22,450.
     - low
     - The plan compares each estimate with the synthesized count and with
       the placed cells split into logic, port buffers, timing repair, hold
       buffers and clock tree (*Caverna-SGE design plan*, section *Size
       estimates*).
     - make signoff on a clean checkout of the release commit
   * - DR-20
     - DRC ran on a sample of windows in each run, 36 of the tile's 180, 36
       of the merge partition's 48 and 224 of the top's 1,120. A tile sample
       missed a ``V0.M1.AUX.3`` marker that the top's sample later found in
       two copies of the tile.
     - medium
     - Further seeded draws of the same layouts. The run records list by
       count the windows that no draw covered.
     - DRC draws with seeds, recorded in *Sign-off of the routed levels*
   * - DR-21
     - The integration notes still gave the plan's outline estimate (about
       160 x 730 um, or 790 um of length at 150 um) beside the built outline
       of 692.928 x 150.12 um, so the chip team could take either.
     - low
     - The figures of the integration notes are refreshed against the last
       make signoff.
     - make signoff on a clean checkout of the release commit
   * - DR-22
     - Flat timing read the router's extraction of every level, although its
       script meant to read the sign-off runs' own. The sign-off runs name
       their parasitics by corner (SS, FF), and the names that the script
       looked for never matched. The flat slacks and the bus plan therefore
       rested on the router's parasitics.
     - medium
     - The script takes the sign-off's names (SS, FF). With the sign-off's
       extraction the engine gives setup +30.2 ps, and hold +52.8 ps at SS
       and +24.4 ps at FF, against +25.3, +53.5 and +25.4 ps on the
       router's.
     - make flat-timing in the release build

Review of the release 1.1 ECO plan
----------------------------------

The targets named in this table are those of commit ``bd00041``, which
builds release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E-1
     - Chain 15 held 322 ``pclk`` flops, and each stage of the kit's scan
       flop inverts. With the copy flag it holds 323 and its parity flips.
       A flush that reads release 1.0's chain listing, or a tester program
       made from release 1.0's scan table, fails on chain 15. Rewriting that
       listing in place would break release 1.0's own flush.
     - medium
     - The ECO writes its own chain listing, which the flush of the ECO
       netlist reads and the 1.1 hand-off carries. The integration notes
       give chain 15 as 323 flops, odd. The flag is put between two
       neighbours in the chain that are not the two stages of a
       synchronizer.
     - ``make eco-scan-shift`` (all 16 chains of the ECO netlist, chain 15
       at 323 and inverted), and ``make eco-scan-shift-listing``, in which
       release 1.0's listing must fail chain 15 alone
   * - E-2
     - The routed database that the flow's repair stage reads is not the
       signed-off layout, since that stage added 1,813 cells after it. An
       ECO started there loses those repairs (worst hold from +25.4 back
       to +21.4 ps). The frozen check against the final database then
       fails on 1,813 removed cells, and writing the stage's usual output
       names lets make rebuild release 1.0 from the 1.1 layout.
     - medium
     - The ECO starts from a copy of release 1.0's final top database
       (``build/sge_top_eco/start.odb``) and writes every output beside it,
       under ``build/sge_top_eco``. Release 1.0's files are only read.
     - The ECO's ``frozen`` check (no start cell moved or removed) and
       ``make check-release-1.0`` in the same build
   * - E-3
     - The copy flag's clock pin joins a leaf of the ``pclk`` tree as a new
       sink, so a frozen clock tree fails by construction, while leaving the
       tree out of the frozen table checks nothing.
     - low
     - The frozen table keeps ``clock_tree`` and lists the copy flag alone
       under ``except``, with its reason.
     - The ECO's ``frozen`` check
   * - E-4
     - "Exactly as during a pending core reset event" would refuse writes to
       the snapshot registers as well, because that refusal has no write
       term, while the change is meant for reads.
     - low
     - Writes to the snapshot registers complete without error and have no
       effect, also while no copy is valid (*Caverna-SGE interface*,
       section *APB registers*).
     - ``+test=apb_snapshot`` (a ``STATUS`` write in the first ``pclk``
       cycle after ``presetn``)

Review of the release 1.2 plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P-1
     - The plan's power split was wrong. The sign-off analysis adds the
       SRAM allowance to each macro's own view, and every view charges
       1.345 pJ on each edge of its clock, accessed or not: about 3.0 mW a
       macro, 82 mW over 26 macros with leakage. With about 40 mW of
       standard-cell power left, most of it in register groups that release
       1.1 already gates, a cut of 10% could not be reached by logic alone.
     - high
     - The breakdown counts SRAM clock energy apart. Each macro is clocked
       only when it is read or written, by a gate in its wrapper with SE on
       ``scan_en``. The gain rests on typical-only SRAM views and is stated
       as an estimate. The target is 160.0 mW.
     - ``make power-breakdown`` on release 1.1's runs (run record *Power
       breakdown of release 1.1*), then the top's sign-off power of release
       1.2 against it
   * - P-2
     - The top's configuration typed in each partition's power (31.49 and
       17.70 mW), so no partition saving would reach the engine figure, and
       a top run that lost them would read about 46 mW and seem to pass.
       The tile run's activity is ``u_tile_0``, which drains all four
       tiles, so savings east of tile 0 never show.
     - medium
     - make writes the partition entries from the partitions' own runs
       before the top's run. A check fails the top's run unless its macro
       power adds up to four tiles, the merge partition and six value
       macros. All four tile instances are measured on the top's workload
       beside the engine figure.
     - ``make partition-power``, ``make check-top-power`` and
       ``make check-top-power-fails`` (a top run with the merge entry
       missing must fail), ``make tile-instances``
   * - P-3
     - A clock gate enabled by a valid bit alone never clocks a synchronous
       reset or clear. After a core reset alone the counters would keep
       their counts, a counter clear would be lost and a gated merge cursor
       would stay active. Holding the array's operand shift on an empty
       FIFO would freeze the last pair's operands while they still shift.
     - medium
     - A gate's enable on a group with a reset or a clear holds both (the
       written map), or the group stays on the free clock (the counters and
       the core-side registers). The array keeps its hold on array idle.
     - ``+test=core_reset`` of the testbench; ``make bench-power`` (a core
       reset alone with every counter non-zero and a window in flight, then
       counters, ``STATUS`` and ``ERROR`` read as 0 and the next job exact;
       a counter clear while counting and while a window computes) and
       ``make bench-power-fails`` (three planted faults, each caught);
       gate-level simulation from random starts in every level's sign-off
       run; ``make xcheck-netlist`` on the 1.2 netlists
   * - P-4
     - The floorplan scripts derived each outline from synthesized area at
       53%, and every level sat within one placement pitch of a step (the
       merge partition by 0.8 um2). Folding in the 1.1 patch, or any power
       change, would move the merge partition and with it the whole top by
       1.728 um, and change the abstract.
     - high
     - Release 1.1's sizes, origins and the top's pin shapes are fixed
       figures in the floorplan scripts. The floorplan check compares them
       with release 1.1's and holds the partitions' utilization within 3
       points of 53%.
     - ``make check-floorplan`` (outline, origins and pins of release 1.1),
       ``make check-floorplan-fails`` (a moved outline, macro and pin),
       ``make check-abstract`` and ``make check-abstract-fails``
   * - P-5
     - A spare flop with its clock tied fails the project's own checks that
       every scan flop is on a chain and that no endpoint is unclocked, on
       every landing, and contradicts the full-scan rule.
     - medium
     - Spare instances follow one name pattern (``spare_*``), the plan
       states the exception and its reason, and the checks exempt exactly
       those instances after confirming that their inputs are tied.
     - ``make check-floorplan`` (spare cells tied, spare groups, spare
       coverage), ``make check-spare-fails`` (an untied spare flop, a
       stray spare name, a group out of reach and an incomplete group)


Review of the release 1.3 plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M-1
     - The first plan let a new error cause win over ``CTRL.CLEAR_ERRORS``
       in the same core cycle. The clear reaches the core through a
       two-flop synchronizer and the driver decides on it from a snapshot
       up to 12 ``pclk`` cycles old: a driver reads ``ERROR`` as 0, writes
       the clear, and a malformed header taken three core cycles before the
       clear acts sets bit 0, which the clear wipes.
     - high
     - The metal-only change is the error response to unmapped addresses
       with ``ID`` ``0x5C6E0103``, wholly on the ``pclk`` side. The
       interface states what the clear wipes and that a driver reads
       ``ERROR`` again after it. Write one to clear needs eight more held
       bits and is left for a base-layer release.
     - the unmapped-address run (``+test=apb_unmapped``), seen to fail on
       release 1.2's RTL (``make eco-unmapped-fails``) and passing on the
       patched RTL and the ECO's netlist in the ECO's sign-off run
   * - M-2
     - The new shapes could ship without the kit's DRC deck having seen
       them, since the sign-off run samples 224 of the top's 1,120 windows
       and release 1.2's draws left 659 unchecked. The plan also routed the
       ECO on M1 to M7, where the top routes on M2 to M7 and uses M1 only
       for pin access.
     - medium
     - The ECO routes on M2 to M7. Every window that a changed shape
       touches is listed and checked by the sign-off run or by seeded draws
       before release 1.3 is declared, and an unchecked one is a pending
       miss that blocks a release run.
     - ``make eco-drc-windows`` (the changed windows against the runs that
       checked them)
   * - M-3
     - The plan called scan unchanged, and the integration notes read
       unchanged chains as reusable patterns. The ECO changes the capture
       cones of the ``apb_pslverr`` and read data flops on chain 15, so a
       pattern set made from the 1.2 netlist fails good 1.3 parts.
     - medium
     - Chain order and lengths stay, and the integration notes say that the
       top's patterns must be generated again from the 1.3 netlist.
     - ``make eco-scan-shift`` (all 16 chains of the ECO netlist with
       release 1.2's order and lengths)

Review of the release 1.4 plan
------------------------------

The review of the release 1.4 plan recomputed its budgets at 800 ps and
found these sound:

- every bus segment keeps at least +36 ps,
- the partial-tile macro access, 240 ps with its derate (218 x 1.10 ps),
  fits a pipeline of three cycles,
- static IR drop comes to about 1.4% over the two levels at the scaled
  current,
- the SLVT shares stay far under the cap of 35%.

The review found five faults, each of medium severity.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S-1
     - The plan required release 1.3's cycle counts in every run and also
       allowed an added stage with its moves listed, without saying which
       rule wins, and it kept too few of the bounds that a stage can break.
       A third PE stage moves the deskew to t0 + 12. ``idle``, the drain
       start and every window's first output beat then come a cycle later,
       and the cycle comparison fails although the stage rule was kept. A
       stage between a drain command and its macro read puts 13 beats in
       flight against an egress FIFO sized for 12 and one block.
     - medium
     - No cycle moves by default. A stage needs a report that its path
       cannot close otherwise, and the comparison then accepts exactly the
       listed moves. The stage must keep both latencies, the busy figure at
       0.97 or more, tile 3's credit loop within 16 cycles, the egress
       FIFO's in-flight bound and the accumulate's three cycles from read to
       write-back. Release 1.4 adds no stage, and its list of moves is
       empty.
     - ``make compare-cycles`` (every bench run and the latency bench,
       release 1.3's RTL against release 1.4's, at 0.889 and 0.8 ns) and
       ``make compare-cycles-fails`` (the merge's window start one cycle
       late)
   * - S-2
     - The plan let a partition outline move where a report showed the
       need. The locked area goals are less than 1 um2 above today's tile
       and merge partition outlines, and wider tiles would move the east
       pins and take the 6.9 um strip that holds tile 3's bus ties.
     - medium
     - Outlines and origins are fixed. Growth must fit the floorplan
       check's tolerance of 3 points, about 415 um2 a tile and 120 um2 in
       the merge partition, and growth beyond it is a finding.
     - ``make check-floorplan`` and ``make check-abstract`` (release 1.2's
       checksum) on the 1.4 build
   * - S-3
     - Unlocking the constraints for the period would leave the 10% macro
       derates, the partitions' budget shares, the crossing bounds and the
       case settings unguarded. The tile's drain read carries
       218 x 1.10 = 239.8 ps of macro delay in a cycle that the drain
       latency does not allow to be split. Without the macro derate it
       reads 228.9 ps, which hides 10.9 ps, a third of the tile's 34 ps
       deficit, and no check would notice.
     - medium
     - A project check in CI compares each level's constraints with
       release 1.3's and allows only the period.
     - ``make check-constraints`` and ``make check-constraints-fails``
   * - S-4
     - The old bar of 160.0 mW would not have guarded release 1.2's
       saving. Release 1.3 scaled to 800 ps is about 128.2 mW, which left
       32 mW an engine unguarded, about 1 W over the 32 engines.
     - medium
     - The bar is 135.0 mW at TT at 800 ps.
     - the top's sign-off power on the workload at 0.8 ns
   * - S-5
     - The plan let release 1.4 replace release 1.3 in every chip without
       conditions, while the release 1.3 section calls release 1.2's base
       layers final for every later release. After three failed attempts
       the tile ends at -8 ps at 800 ps, the release goes on from the best
       database, and the plan still puts a part that was never signed off
       into the 1.125 GHz chips in place of a signed-off release 1.3.
     - medium
     - Release 1.4 is a new mask set. Release 1.3 stays the 1.125 GHz part,
       and release 1.4 may stand in for it only once it is signed off at
       800 ps.
     - the README's release statement against the sign-off runs

Smaller points were taken into the plan:

- The locked bench takes ``+period_ns``, so the workload and the power run
  at 0.8 ns without a change to a locked file, and every locked run passes
  at both clock ratios (11.25 and 12.5).
- The global-route estimate is calibrated against release 1.3's sign-off
  before any decision rests on it.
- The PE's worst stage is its 8x8 multiply, so the plan's example fix moves
  the multiplier's final carry-propagate add across the stage register.
- A bus segment's partition port has 55% of the cycle outside and 45%
  inside.
- The stream port path inside the engine is 395 ps once the uncertainty and
  the floor are taken.

``ID`` is not changed and stays ``0x5C6E0103``, because software sees no
difference from release 1.3.

Review of the release 1.5 plan
------------------------------

The review of the release 1.5 plan found five faults. Two of them are high,
because they would have blocked the release or moved the engine's boundary
under a chip that had closed against release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H-1
     - The top's ECO repaired hold, then setup at a 30 ps margin, then
       setup again on the routed wires, so its hold repair was not the last
       change to the netlist. Upsizing for setup also speeds short paths:
       release 1.4's top ended at +22.6 ps against its 25 ps target, while
       the tile (setup before hold) ended at +25.3 ps and the merge
       partition (hold only) at +25.9 ps. With the target cut to the floor
       plus the estimate error, the same order leaves the top and flat
       timing about 2.4 ps or more under +15 ps at FF.
     - high
     - At every level the hold repair on the routed database is the last
       change to the netlist, and every setup round runs before it. Hold is
       not repaired before routing at all.
     - each level's ECO log (hold rounds last) and, at the top, the
       boundary stage's log (its hold pads last, the electrical repair of
       their wires changing 4 nets in the first round only); sign-off hold
       at FF (+15.235, +15.222 and +15.193 ps) and flat hold at FF
       (+15.2 ps) on the release build of ``a5a46bf``
   * - H-2
     - The plan held each chain within one flop of its level's others, but
       chains never mix clocks, and the top has five ``clk`` chains of
       1,634 flops beside the ``pclk`` chain of 323. Release 1.4 itself
       and every release 1.5 build would fail the rule at the top.
     - medium
     - The ``clk`` chains of a level stay within one flop of each other,
       and the ``pclk`` chain holds exactly the top's ``pclk`` scan flops.
     - ``make check-chains`` on each level's final DEF, on the release
       build of ``a5a46bf``
   * - H-3
     - The chain check read only the placed DEF and had no balance rule.
       Chains stitched again after the clock tree would be judged by CI and
       ``make signoff`` as the placement chains that were thrown away, and
       the delivered chains would meet only the scan flush, which tests
       neither rule.
     - medium
     - The chain check, with the balance rule, runs on each level's clock
       tree database and final DEF in ``make signoff``, and on the placed
       tile in CI, each against its chain listing.
     - ``make check-chains``, ``make check-chains-placed`` and
       ``make check-chains-fails`` (one flop moved to the other clock's
       chain)
   * - H-4
     - Hold repair pads each input path against a minimum input delay of
       0 ps, so the Liberty hold arcs at the engine's pins move one for one
       with the target. In release 1.4 the APB hold arcs at FF already rose
       by up to 8 ps over release 1.3 (``apb_pwdata`` +12.1 ps). A target
       cut from 25 to about 17 ps would raise every APB and stream input
       hold arc by up to 8 ps and lower the outputs' minimum
       clock-to-output by as much, while a chip closed against release
       1.4's models takes release 1.5 on the engine's own sign-off, which
       never sees the router or the APB bridge.
     - high
     - Paths from the top's input ports and to its output ports keep
       release 1.4's 25 ps target, and the model comparison with release
       1.4's hand-off fails where a hold arc at SS or FF rises, or a
       minimum clock-to-output falls, by more than 1 ps. The target alone
       did not hold the arcs (952 tables past 1 ps on ``0d9be9d``), so the
       top ends with a boundary stage that pads each port and edge to its
       own release 1.4 arc, judged on the models.
     - ``make check-boundary`` on the hand-off of the release build of
       ``a5a46bf`` (2,396 tables, none past 1 ps, the worst 0.87 ps), and
       ``make check-boundary-fails`` (one hold arc raised 5 ps)
   * - H-5
     - The plan asked for the smallest widths that release 1.5's placed
       area allows at 53%, but the outline rule counts synthesized area
       and scan growth, and hold buffers arrive only after placement. At
       placed area the rule gives 128.2 um for the tile
       ((3,391.2 + 6,224.4) um2 over 141.48 um) against 117.504 um built,
       and still about 125 um at the area target, so the figure meant for
       a shorter derivative would report a longer strip.
     - medium
     - The freed area is given in um2 by level, and each width is derived
       at release 1.4's routed utilization (tile 58%, merge partition 57%,
       the west end its own).
     - ``make frees`` and the freed-area table of the release 1.5 run
       record

Smaller points were taken into the plan:

- The target is taken per path class (scan links, macro clock pins, which
  arrive later once extracted, partition pins, port paths), since the ECO
  stages already repaired hold at 25 ps on extracted wires and the first
  cause is the one margin for every error at once.
- The baseline is release 1.4's final databases once rebuilt, since the
  37,542 hold buffers were a count at global route.
- The top's 10 ps port-register bound becomes a check that fails past
  10 ps (``make check-port-registers``).
- The kit's hold-buffer cells are tried with the DRC windows of a trial
  area dense in them checked, and the reason for lifting the bar stands in
  the layout setup.
- A synchronizer's two stages share a clock leaf, so that no hold buffer
  sits on the metastable net.
- The power bar is release 1.4's unrounded 128.628 mW.

Left to the designers: the macros' hold checks rest on typical-only views,
and the tile chain length in the design plan (2,148 flops) differed from the
2,228 built; the plan now gives 2,228.
