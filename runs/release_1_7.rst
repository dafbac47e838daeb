Release 1.7: the top laid out again, and one clean sign-off build
=================================================================

Release 1.7 is release 1.6's RTL with the top laid out again from its clock
tree on, so that the top meets three targets of *Caverna-SGE design plan*
(section *Release 1.5*, *Targets*) that release 1.6's top missed, and it is
signed off from one ``make signoff`` on a clean checkout. The tile's and
the merge partition's layouts are release 1.6's, DEF for DEF. This record
gives the misses and their causes, the runs that led to the flow, the
clean build and its sign-off, and what failed or went unchecked.

Misses of release 1.6
---------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.6 (``4873ce2``)
     - Cause
   * - top's port registers within 10 ps of the register mean
     - 56 of 530 past 10 ps, the largest 17.54 ps
       (``u_ingress.in_data[62]``), all input registers late
     - the flow measured the port registers against a mean that counted
       the APB registers on ``pclk`` too, 13.6 ps under the mean of the
       ``clk`` registers that the budgets and the check count from, so its
       loop for early port registers never saw the input registers as
       late; and the tree builder builds an asked latency in whole delay
       stages of some 20 ps, which left the input registers at +7.6 to
       +18.4 ps of the ``clk`` mean on the tree's own estimate (+7.8 to
       +17.5 ps at sign-off)
   * - hold at FF at least +15 ps at every level
     - top +14.90 ps at ``u_a_values_0``'s write data pin
     - each value macro's clock comes through its own clock gate, whose
       arc sign-off's copy of the library times 0.8 ps slower than the
       flow's: on sign-off's own parasitics the flow read that pin at
       +15.76 ps, over its macro target of +15.6 ps; and no check held
       each level's sign-off figure to the floor, so the top passed
       sign-off at +14.90 ps
   * - DRC windows checked at the top, at least release 1.4's 461 of
       1,120
     - 224 (the sign-off runs' own sample)
     - no seeded draw of the new top was run
   * - one clean build
     - ``make flow-all`` and the steps of ``make signoff`` one by one in
       one build folder, flat timing and the targets again at a later
       commit
     - the steps were started one by one rather than by one call of
       ``make signoff``, and that call ran them one after another, the
       sign-off runs and the benches included

Flow changes
------------

- The top's clock tree measures the port registers against the mean of the
  registers that ``clk`` reaches, macros and partitions aside
  (``clock_register_mean``), as sign-off's port register check does. The
  macros' clock pins keep their aim at the mean over every scan register.
- A pass after the tree brings each leaf of port registers onto its aim:
  the output registers on the mean, the input registers 5 ps after it. A
  leaf more than 3 ps off its aim tries other feeds nearby, its next sizes,
  and every size of its feed's driver fed as it is or from a nearby feed;
  a change stays only if the timed estimate lowers the summed excess over
  3 ps and takes no port register past 5 ps of its aim or past the
  farthest one.
- The top's hold repair takes the value macros' pins to +16.6 ps (floor
  +16.4 ps), 1 ps more than before.
- The boundary stage gave an output's FF pad the register's output pin as
  its reference and stopped; it now takes the register's clock pin for
  inputs and outputs alike. No earlier layout had needed an output pad at
  FF.
- Each level's sign-off configuration holds the plan's floor as goals:
  ``setup_slack_ns`` at least 0.020 and ``hold_slack_ns`` at least 0.015.
- ``make signoff`` runs three step lists side by side after the layouts:
  the sign-off runs and the checks that read them, the checks of the
  layouts and the RTL, and four seeded DRC draws of the top at two cores
  each; ``make check-drc-windows`` then counts the top's windows against
  461, and its failing case refuses the sign-off run alone.

Runs
----

The top was run from its placed database (release 1.6's placement, equal
in this build) through the tree, and from the tree through the boundary
stage where the tree changed. Port register offsets are from the mean of
the ``clk`` registers on the tree's estimate, then after the ECO on the
router's extraction, which matched sign-off's within 0.5 ps at the input
registers on release 1.6's top.

.. list-table::
   :header-rows: 1

   * - Run
     - Port registers, tree
     - After the ECO
     - Boundary stage, setup at its end (router)
   * - release 1.6's tree, the mean corrected
     - -3.8 to +18.4 ps
     - 
     - 
   * - tree builder asked -8 ps at the input registers
     - -9.6 to +40.3 ps (``u_ingress.stream_ready`` alone on a leaf)
     - (stopped)
     - 
   * - leaves moved on a predicted feed and resized, two to six rounds
     - from -7.8..+14.1 to -8.5..+18.0 ps; leaves sharing a feed moved
       back and forth
     - (stopped)
     - 
   * - each change kept if its leaf came nearer the mean
     - -3.9 to +14.7 ps
     - (stopped)
     - 
   * - each change kept if the summed excess over 4 ps fell (first clean
       build, ``15fd38c``)
     - -5.3 to +4.7 ps
     - -7.5 to +4.5 ps
     - stopped on the output pad at FF (``apb_prdata[26]``); mended, then
       +15.8 ps on ``s_axis_tdata[53]``, under the floor
   * - the same, boundary setup guard 27 ps in place of 22 ps
     - -5.3 to +4.7 ps
     - 
     - +18.4 ps, and ``s_axis_tdata[49]`` 3.82 ps past its FF arc before
       the next round
   * - input registers aimed 5 ps after the mean
     - -3.8 to +9.7 ps
     - -5.4 to +9.3 ps
     - +22.42 ps (``m_axis_tready`` to the output clock gate), the stream
       inputs at +28 ps; 14 input leaves on one feed stayed at +7.6 to
       +9.8 ps
   * - the same, 3 ps about the aim; and aimed 4 ps after the mean
     - -3.8 to +9.7 and +9.8 ps: no single change moved that group
     - -5.4 to +9.3 and +9.4 ps
     - 
   * - tree builder asked 0, -2 and -4 ps, with that pass
     - -8.3 to +6.5 ps (the output registers at -8.3 ps), -8.0 to +6.4 ps
       (an input leaf at -8 ps), -9.2 to +13.3 ps
     - (stopped)
     - 
   * - leaves off their aim either way, and every size of the feed's
       driver on its own or a nearby feed (release 1.7)
     - -3.5 to +8.1 ps
     - -5.3 to +7.4 ps
     - +23.25 ps, hold +15.25 ps, no table past release 1.4's arcs by
       1 ps

With the input registers on the mean, the stream inputs' pads left
``s_axis_tdata[53]`` at +15.8 ps: its capture register stood 1.6 ps early
on the tree's estimate, and the repair, held to 22 ps of setup on its own
estimate, ended 6.2 ps lower once its pads were routed. A guard of 27 ps
ended 8.6 ps lower still and left a port short at FF. With the input
registers 5 ps after the mean the same port kept +28 ps. The group of 14
input leaves sat on one feed from a stacked delay stage; feeding that
feed's driver one stage higher and making it a ``BUFx6f`` moved the whole
group from +7.6..+9.8 ps to +2.5..+4.7 ps.

Sign-off
--------

``make signoff THREADS=4`` on a clean checkout of ``000170f`` passed all
45 steps in 2 hours 19 minutes (07:35 to 09:54, on cores that CI and the
``--release`` runs shared). The tile's and merge partition's final DEFs
equal release 1.6's (``a0f4bcb9``, ``b782689b``); the top's equals the
last trial's (``4c31d4a0``).

::

   SIGNOFF PASS sge_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   530 port registers, mean 423.89 ps over 8178 clock pins, largest offset 7.32 ps at u_ingress.in_data[67]$_DFF_P_, 0 over 10.0 ps
   DRC WINDOWS PASS: 518 checked, 461 needed
   BOUNDARY PASS
   MARGIN FLOOR PASS
   make signoff: every step passed

``--release`` beside the lock on that build: tile 29, merge 29, top 30
checks, all PASS. Top: setup +23.1 ps (SS), hold +15.082 ps (FF, a scan
link), cell area 5,293.9 um2, power 124.716 mW; flat timing setup +30.7,
hold +34.2 (SS) and +15.1 ps (FF). CI on a clean clone of ``000170f``:
11 passed, 0 failed, 18 minutes.

What failed or went unchecked
-----------------------------

- Three clean builds stopped before this one: at the boundary stage's
  first output pad at FF (``15fd38c``), and at the top's ``shift`` views
  made by the ``func`` rule (``3556b3d``); both mended.
- The top's hold of +15.082 ps leaves 0.08 ps over the floor.
- The hold buffer count (``make cell-split``) and the boundary's worst
  table were not taken again on this layout.
- The top clock tree script keeps comments on the input latency's history.
