.. ===========================================================================
.. r25_release_1_2_launch.rst  Release 1.2: launch clocks and resizer chains
.. ===========================================================================

====================================================
E30 to S31  Release 1.2: launch clocks and chains
====================================================

Run record R24 left release 1.2 at -0.068 ns (E25), with three lane
branch sums failing at the slow corner, and the sum registers to be
rebuilt whole for the equivalence check. This record gives the fifth
attempt on the lanes' class, a clock on the launching side, the fault in
the function stage that the rebuilt plan brought out, and the build that
followed. Runs named L are trials by hand on a copy of E25's final
database, at four threads, with the timing stage's script under trial.

1. The function stage on the rebuilt plan (E30)
===============================================

E30 is ``make rel12-final`` at eight threads on the plan with the sum
registers rebuilt whole (R24, section 5). ``make`` first ran release
1.1's function stage again, whose script had changed since its stamp,
and it wrote ``5_3_eco.odb`` equal to the byte to the released database
(SHA-256 ``930c9304...``). Release 1.2's function stage then routed to
no violation:

.. table:: Function stage E30

   ==============================  ========
   Figure                          E30
   ==============================  ========
   Cells added                     4,051
   Start cells removed             4,416
   Register pins joined            200
   New registers in scan chains    28
   Nets routed again               4,678
   Setup at routing, stage's own   -0.789 ns
   ==============================  ========

The timing stage of E30 was stopped in its first extraction, since the
stage's new step (section 2) was ready by then.

2. Launch clocks for the lanes' selects
=======================================

Cause
-----

The three failing lane endpoints of E25 are launched by the branch phase
registers ``lane_branch_phase``, each a copy of one phase for one sum of
one lane. Their clock pins sit at the end of a branch of the tree that
release 1.0's balancing delayed by four buffers, at 2.26 ns of latency,
while the earliest sink of the block is at 1.98 ns and the latest at
2.555 ns (own clock check on E25, slow corner). The capture side is at
its bound (R24, section 4). The launch side has room: the skew limit
allows any register's latency down to 2.555 - 0.6 = 1.955 ns. The phase
registers' own inputs come from the phase counter with 2.8 to 3.2 ns of
setup to spare, and the paths that they launch have 0.17 to 0.24 ns of
hold at the fast corner.

The step
--------

``flow/eco_timing.tcl`` now has a launch-clock step after the
capture-clock step. Each register that starts a path within the setup
margin takes its clock from higher up its own branch: one or two new
buffers from an ancestor net of its leaf, which skip the leaf buffers
below. Each ancestor net with room under the fanout limit of 8 and each
chain (``buf_1`` twice, ``buf_1``, ``buf_2``, ``buf_4``) is timed, and
the chain that gives the register's launched paths the most setup is
kept, while the register's latency stays at or above the latest sink's
less the skew limit plus the margin, its own inputs keep the setup
margin and its launched paths keep the hold margin. A register advanced
by an earlier round has its chain's buffers made stronger, one size at a
time, on that round's routed extraction. The step is taken out whole if
the worst or total slack of the paths is worse after it. The new buffers
and the registers that they clock are listed in the frozen exceptions by
``scripts/frozen_except.py``.

Trials
------

.. table:: Trials of the launch-clock step on E25's final database

   =====  ===========================================================  ==============================
   Run    Step as tried                                                Outcome
   =====  ===========================================================  ==============================
   L1     Starts read as clock pins                                    no register found: the timer
                                                                       names a register's output as
                                                                       the start of its path
   L2     One buffer, at the register                                  stopped with an error: the
                                                                       script was edited while it
                                                                       ran (see below)
   L3     As L2                                                        stopped, superseded by L4
   L4     One or two buffers at the register, worst start of each      routed; -0.072 ns, 9 failing
          endpoint only
   =====  ===========================================================  ==============================

OpenROAD reads a script while it runs it, so a script edited during a
run changes that run (L2 stopped on a command name from the new text).
Every trial and build of this record since L4 ran from a copy of the
flow taken at its start.

L4 advanced 9 registers and routed 30 nets to no violation. Its own
extraction read -0.072 ns with 9 endpoints failing (TNS -0.360 ns). Two
causes, both read from the paths:

- The estimator's ``part_high`` and ``part_low`` registers, which had
  passed, failed from ``operand_data[6]`` and ``[3]`` (-0.072 ns). Two
  new buffers hung on the output of the clock gate ``u_operand_gate``
  (``sg13g2_slgcp_1``) had their long input wires on that gate, which
  then took 0.296 ns instead of 0.194 ns, and its buffer 0.225 ns
  instead of 0.167 ns, for every register of its branch. The step now
  hangs new buffers only on nets driven by ``sg13g2_buf_8`` or
  ``buf_16``, and places them at that net's pin nearest to the register,
  within 150 um, so that the long wire is their own.
- Lane 1's ``branch_sum_q[38]`` still failed, now from
  ``lane_branch_phase[22]``: each sum has four phase registers, and the
  step had taken only the worst start of each endpoint. It now takes
  every start of a path within the margin (up to 16 a endpoint) and runs
  up to three passes.

3. The build runs E31 and E32
=============================

E31 ran the timing stage's two rounds on E30's function stage, by hand at
eight threads from a copy of the flow, in the project's build folder.

- The first attempt was stopped for the changes of section 2.
- In the second, the launch step advanced 23 registers, and then
  ``sta::worst_slack`` read -5.932 ns (TNS -711.552 ns) while the paths
  found held 3 failing endpoints at -0.071 ns at worst, so the step was
  taken out again. The round's database, read again, holds nothing of
  the kind: the timer's kept worst slack went stale after cells were
  made and taken out. The steps that make cells, and the round reports,
  now read worst and total slack from the paths found.
- In the third, the launch step advanced 23 registers in round 1 (worst
  setup -0.071 to +0.041 ns before routing), and round 2 read -0.503 ns
  on the routed extraction, at the dot product's ``real_part[32]``. Its
  path runs through 25 buffers in series, ``rebuffer15948`` to
  ``rebuffer15972``, each with one load and all within 15 um, which the
  function stage's ``repair_timing`` had strung. Round 1 had sized that
  path from -0.625 to -0.032 ns, but legalization moved the sized cells
  more than 10 um, so they kept their old sizes (-0.411 ns); round 2 did
  the same (-0.470 ns). E31 was stopped.

The function stage now takes out, with ``ECO_CHAIN_LIMIT=4`` (release
1.2's stage only), every chain of four or more such buffers that the
resizer added. Release 1.1's stage runs without it.

E32 ran the function stage with ``ECO_CHAIN_LIMIT=4`` and then the two
timing rounds, by hand at eight threads from a copy of the flow. The
stage took out one chain, of 18 buffers (from ``rebuffer15972``); its
other figures equal E30's. Release 1.1's function stage, run again by
hand at eight threads with this script in a folder of its own (R29),
wrote ``5_3_eco.odb`` equal to the byte to the released database
(``930c9304...``).

.. table:: Timing rounds of E32, slow corner, functional mode, ns

   ===========================  ========  ========  =======  ===========
   Point                        WNS       TNS       Failing  Fast hold
   ===========================  ========  ========  =======  ===========
   Round 1, before              -0.956    -30.897   73       +0.005
   Round 1, sized               -0.049    -0.075    2        +0.005
   Round 1, launch clocks       +0.056    0         0        +0.005
   Round 1, legalized           -0.312    -0.616    4        +0.040
   Round 2, before (routed)     -0.326    -0.681    5        +0.038
   Round 2, sized               +0.010    0         0        +0.038
   Round 2, legalized           -0.338    -0.687    4        +0.041
   ===========================  ========  ========  =======  ===========

The lanes passed from round 1 on, except lane 3's ``branch_sum_q[58]``
at -0.007 ns on the routed extraction. What failed were the dot
product's ``real_part[38]`` to ``[43]``: sizing closed them, and
legalization undid it. 28 sized cells in round 1 and 22 in round 2
found no room within 10 um and kept their old sizes. They are cells that
the function stage added in the dot products' crowded rows. The 10 um
limit keeps release 1.1's cells near their frozen places; a cell that
release 1.2 added has no frozen place. The timing stage now reads the
cells that release 1.2's stages added from the change reports named by
``ECO_ADDED`` (the function stage's, and round 1's for round 2), and
lets those move up to 40 um. E32 was stopped in round 2's routing.

E33 ran the two rounds again on E32's function stage with that change.
Round 1 legalized at -0.245 ns (TNS -0.380 ns, 4 failing, all
``real_part``), with 19 sized cells back at their old sizes. On
``real_part[43]``'s path (E32, round 2, before) two of release 1.1's
cells that the plan reused carry the dot product's new loads: the buffer
``fanout10127`` (``sg13g2_buf_1``) drives eight loads, 108 fF, in
0.687 ns, and the inverter ``_34624_`` (``sg13g2_inv_1``) takes
0.629 ns. Sizing takes both up, but as release 1.1's cells they keep the
10 um limit, and every neighbour was locked. Legalization now leaves the
cells that release 1.2's stages added free as well, so that a resized
cell can push them aside, and routes the nets of those that it shifted
again; release 1.1's untouched cells stay locked. E33 was stopped in
round 1's routing, and E34 is the same run with this change.

4. E34, the build of release 1.2
================================

E34 is the two timing rounds and the finish on E32's function stage, by
hand at eight threads from a copy of the flow equal to commit 3b16cbb's,
followed by the extraction and the probe T6 as ``make rel12-final`` runs
them. The stamps of the function, timing and finish stages were then
written from the committed inputs, so that ``make`` takes E32's and
E34's results as its own; ``make rel12-views`` then ran no stage again.

.. table:: Timing rounds of E34, slow corner, functional mode, ns

   ===========================  ========  ========  =======  ===========
   Point                        WNS       TNS       Failing  Fast hold
   ===========================  ========  ========  =======  ===========
   Round 1, before              -0.956    -30.897   73       +0.005
   Round 1, sized               -0.049    -0.075    2        +0.005
   Round 1, launch clocks       +0.056    0         0        +0.005
   Round 1, hold cells          +0.056    0         0        +0.040
   Round 1, legalized           +0.012    0         0        +0.040
   Round 2, before (routed)     +0.001    0         0        +0.038
   Round 2, legalized           +0.027    0         0        +0.041
   Final database (T6)          +0.027    0         0        +0.041
   ===========================  ========  ========  =======  ===========

Round 1 resized 156 cells (88 of them moved by legalization), added 28
launch buffers for 26 registers and 16 hold cells, shifted 59 of release
1.2's own cells, and routed 609 nets again. Round 2 resized 19 (10
moved), advanced two more registers (``lane_branch_phase[58]`` and
``operand_data[11]``), made three launch chains one size stronger, added
one hold cell and routed 65 nets. 16 sized cells in each round kept
their old sizes. Both rounds routed to no violation. The registers
advanced are 22 of the 64 lane branch phase registers, to between 2.017
and 2.084 ns of latency by the step's estimate, and six of the
estimator's operand registers, by 19 to 30 ps.

.. table:: Final timing of E34 (T6), ns

   =====  ======  ========  =======
   Mode   Corner  Setup     Hold
   =====  ======  ========  =======
   func   slow    +0.027    +0.158
   func   typ     +1.711    +0.087
   func   fast    +2.385    +0.041
   shift  slow    +16.525   +0.158
   shift  typ     +17.711   +0.087
   shift  fast    +18.385   +0.041
   =====  ======  ========  =======

The margin left at the slow corner for setup is 27 ps, and at the fast
corner for hold 41 ps (the stage's hold margin is 40 ps). The setup
margin is thin; the stage's setup margin of 60 ps was not reached on
the routed extraction.

5. Sign-off run S30 and the function stage's moved cell
=======================================================

S30 is ``signoff run signoff/acic_rel12.toml -j 12 --record`` on E34's
final database, with the views of ``make rel12-views`` committed in
``views/release_1_2/`` and the frozen exceptions that
``scripts/frozen_except.py`` wrote from E32's and E34's change reports::

   SIGNOFF FAIL acic_rel12 (not signed off): 30 passed; failed: frozen;
   not applicable: levels, faults, record

Slack, clocks, equivalence, RTL, DRC (2,062 s), LVS, IR, routing,
goals and the rebuilt views passed, and ``--record`` wrote its 17
figures to ``runs/signoff.csv``. The frozen check found one start cell
moved without a listing: ``dot_sample[21]``, which the function stage's
resizer had sized to ``sg13g2_sdfrbpq_2`` and then legalized one row up,
with the new cells (R24's fix for an overlapping sized cell). The function
stage's change report did not list the start cells that it moved. It now
has a ``moved`` section (commit 5b0e8f9), and ``frozen_except.py`` lists
them.

.. table:: Figures of S30

   ============================  ===================================
   Figure                        S30
   ============================  ===================================
   Setup, slowest corner         +0.027 ns (func, slow)
   Hold, worst                   +0.041 ns (fast)
   Cells added                   4,080 (goal at most 5,777)
   Cells removed                 4,416
   Cells resized                 128
   Cells moved                   84 (goal at most 192)
   Nets rerouted                 9,951 (goal at most 12,259)
   Standard-cell area            956,604 um2
   Power at the workload         42.39 mW (typical corner)
   Static IR drop, VDD / VSS     0.103% / 0.092%
   Timed endpoints               33,296
   ============================  ===================================

Two runs of the changed function stage were made to check the change:
R30 is release 1.1's function stage with commit 5b0e8f9's script at
eight threads, in a folder of its own, and it wrote ``5_3_eco.odb``
equal to the byte to the released database (``930c9304...``). F10 is
release 1.2's function stage with the same script, at eight threads,
beside R30. Its database differs from E32's (SHA-256 ``64106924...``
against ``fe60de86...``, and 458 bytes longer), and a third run, which
``make check-current-density-rel12`` started because the stage's stamp
had changed, differs from both; that run was stopped in its timing stage,
before it reached E34's final database. Release 1.2's function stage,
with its global placement, is therefore not repeatable to the byte at
eight threads as run here, while release 1.1's is; the cause is not
found. All three runs list the same moved start cell, and the exceptions
written from the third run's report differ from those written from
E32's only by that cell and the reason's text, so they were used for
E34's database.

6. Sign-off run S31
===================

S31 is the whole sign-off run of ``signoff/acic_rel12.toml`` at 14 jobs
on E34's final database with those exceptions, with no override::

   SIGNOFF PASS acic_rel12: 32 passed; not applicable: levels, faults

Its figures equal S30's (setup +0.02693 ns, hold +0.0405 ns), and the
record check found all 19 within 2% of ``runs/signoff.csv``. The frozen
check passed all 7 items. S31 ran on a build made by hand (section 4),
not on a ``make signoff`` from a clean checkout, and the ``--release``
run was not made.

The own checks of ``make check-layout-rel12`` on E34 all passed: clock
insertion and skew at each corner, the hold-buffer share (775 cells,
1.32% of the standard-cell area), the utilization (final 61.86%), the
path exceptions in both modes, the scan shift of all eight chains (7,670
flops), the reset check, the views, the abstract's antenna figures, the
floorplan and fences, and the DRC of the merged burst SRAM stack.
``scripts/current_density.py`` on S31's IR results passed (634,176
segments within the technology LEF's limits); it was run directly, since
``make check-current-density-rel12`` would have rebuilt the stages whose
stamps had changed.

.. table:: Clock insertion and skew of E34, own check, ns

   =======  ================  ======  ======
   Corner   Insertion, max    Skew    Min
   =======  ================  ======  ======
   slow     2.555             0.572   1.983
   typ      1.629             0.345   1.285
   fast     1.123             0.235   0.888
   =======  ================  ======  ======

7. Releases 1.0 and 1.1 from a clean clone (R31)
================================================

R31 is a clean clone of commit dc46e4d, built with ``make
build/acic/6_final.odb views build/acic_eco/6_final.odb eco-views`` at
eight threads under ``nice`` (stopped for 16 minutes while R29 ran).
``scripts/release_hashes.sh check`` found all ten files of each release
equal to the byte to ``views/release_1_0.sha256`` and
``views/release_1_1/release.sha256``. The release 1.2 part of ``make
signoff`` was not run in that clone.

8. What was not run
===================

- ``make signoff`` from a clean checkout of main with release 1.2 in it.
- ``signoff run signoff/acic_rel12.toml --release``.
- A rebuild of E34 by ``make`` alone: E34's stages ran by hand from
  copies of the committed scripts, and release 1.2's function stage does
  not repeat to the byte (section 5).
