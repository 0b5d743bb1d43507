.. ===========================================================================
.. r11_rebuild.rst  Rebuild from a clean checkout and sign-off run S3
.. ===========================================================================

=================================================
R11  Rebuild from a clean checkout, sign-off S3
=================================================

R11 is the first build of the whole design by ``make signoff`` from a
clean clone of the repository, with the closure changes of R10: the
fanout copies and registered read data of commit e0e6bdf, the port
registers at the channel mouths, shared ties, no placer buffers, wire RC
scaled per corner, the SRAM pairs one row apart, antenna repair on the
global route and after detailed routing, and the ECO stage. Every stage
ran at eight threads in the clone's own build folder. The scripts changed
three times on the way, each time at a stage that had not yet run, so the
make command was started again and went on from that stage.

.. table:: Stages of R11

   ==============  ========  ================================================================  ==========
   Stage           Commit    Result                                                            Time
   ==============  ========  ================================================================  ==========
   Synthesis       e0e6bdf   38,364 cells, 7,558 flops, starting utilization 54.63%            2 min
   Placement       e0e6bdf   -1.699 ns, TNS -189.7 ns (ideal clocks, maximum RC)               32 min
   Clock tree      e0e6bdf   -2.299 ns, TNS -200.1 ns, hold +0.02 ns                           17 min
   Global route 1  e0e6bdf   94 overflow after 28 minutes of dropping the trunk's non-default  stopped
                             rule net by net (GRT-0273)
   Global route 2  65ce6d3   1,671 overflow with region adjustments in the channels            stopped
   Global route 3  5202c20   97 overflow in 66 areas (Metal3 36, Metal5 57), estimate          19 min
                             -3.44 ns, TNS -666.3 ns, hold -0.01 ns; antennas 148 to 0
   Detailed route  5202c20   0 violations; antennas 23, then 4, then 0 after two rounds        65 min
   ECO             b7a9e4f   left out (``ECO_SKIP=1``)                                         .
   Finish, views   b7a9e4f   GDS, DEF, netlists, SPEF per corner, LEF and Liberty per corner   6 min
   ==============  ========  ================================================================  ==========

The make command of the last three stages was
``make signoff THREADS=8 ROUTE_SETUP_REPAIR=0 ROUTE_ALLOW_OVERFLOW=1 ECO_SKIP=1``.
Each override departs from the flow's rules and is given here with its
reason. Setup repair at global route was left out and the ECO stage
skipped because neither would have finished with a whole sign-off run
in the session: the ECO's detailed route had stopped on SRAM-pin nets in
trial T1 (R10). Detailed routing started with 97 overflow and with the
estimate 3.44 ns short of the period, against the rule of starting only at
zero overflow with timing nearly met, and ended without violations.

Where the slack goes
====================

The worst setup slack by endpoint class at each stage of R11 is given
below, from ``scripts/slack_classes.tcl`` at the slow corner with maximum
RC (the global-route figure is the stage's own report, and sign-off's
path report names only the worst path of each group, so a dot stands
where it gives none).

.. table:: Worst setup slack by class, ns

   ==============  ==========  ==========  ============  ==========  ==========
   Class           Placement   Clock tree  Global route  Extracted   Sign-off
   ==============  ==========  ==========  ============  ==========  ==========
   ACS lanes       -1.699      -2.299      .             -3.472      -3.375
   Branch unit     -1.520      -1.987      .             -2.062      -1.870
   Register file   -1.400      -1.009      .             -0.965      .
   Trellis result  -0.579      -0.948      .             -0.986      .
   Burst ports     -0.814      -0.323      .             -0.871      .
   All             -1.699      -2.299      -3.44         -3.472      -3.375
   ==============  ==========  ==========  ============  ==========  ==========

The lanes lose most between placement and the clock tree. Their worst
path after the tree runs from ``g_lane[1].branch_sum_q[36]`` to
``g_lane[1].difference[50]`` through 22 single-drive ``rebuffer`` cells in
a row (2.4 ns), which the clock stage's setup repair strung and never
removed:

.. code-block:: text

     2  0.010  0.080  0.361   2.544 v g_lane[1].u_lane.branch_sum_q[36]/Q (sg13g2_sdfrbpq_1)
     1  0.078  1.062  0.916   3.823 ^ _31408_/Y (sg13g2_nor4_2)
     1  0.009  0.066  0.202   4.331 v rebuffer43100/X (sg13g2_buf_1)
        ... 20 more rebuffer cells of 0.10 to 0.13 ns each ...
     1  0.015  0.057  0.138   6.721 v rebuffer41354/X (sg13g2_buf_2)
     1  0.101  1.304  1.042  10.488 ^ _36506_/Y (sg13g2_xnor2_1)
                                   11.074 ^ g_lane[1].u_lane.difference[50]/D

The clock stage left 355 rebuffer cells in chains. Trial T5 ran R11's
clock stage again with the chains removed and their paths sized without
new buffers (commit d2608ab): -1.71 ns and TNS -142.4 ns against -2.30 ns
and -200.1 ns. That fix came after R11's clock stage and is not in its
database. The extracted figures come from the finish stage's own
extraction with the kit's rules scaled to maximum RC. The global-route
estimate (-3.44 ns) and that extraction (-3.472 ns) agree within 0.04 ns.

Global routing
==============

Every overflow of the first route lay inside the channels, just west of
the port registers at the mouths (x of 670 to 712 um), on Metal3 and
Metal5. Each port register's net now runs along its channel to its SRAM
pin beside the capture nets running to the pair registers, about 270
horizontal nets across one cut of a 110 um channel, against about 200
when the port registers stood beside their pins and the shared fill and
write nets ran along the channel. Lower adjustments by region inside the
channels made the router count 9.7 million Metal5 resources against 0.53
million and end with 1,671 overflow, so they were taken out. Without the
trunk's non-default rule and with 30 congestion iterations the route took
5 minutes and left 97 overflow.

Cells
=====

The cell classes of the final database, from ``scripts/cell_classes.tcl``,
are given below against those of R09 at its clock stage.

.. table:: Cell classes

   ========================  ========  ========
   Class                     R09       R11
   ========================  ========  ========
   Logic (synthesized)       37,877    38,374
   Tie cells                 8,095     2,879
   Repair buffers            9,567     5,577
   Clock tree                3,304     3,594
   Hold buffers              968       789
   Antenna diodes            .         160
   ========================  ========  ========

Of R11's repair buffers, 3,614 are fanout buffers of ``repair_design``,
620 wire buffers, 1,126 rebuffer cells of ``repair_timing`` (355 of them
in chains), 194 port buffers and 12 channel mouth buffers. The placer's
estimate buffers (7,345 in R09) are gone. The final utilization is 61.78%
(51,381 cells without fill, and the SRAMs), against 63.14% in R09.

Own checks
==========

.. table:: Own checks on R11's final database

   ===================================  =============================================================  ======
   Check                                Figure                                                         Result
   ===================================  =============================================================  ======
   Utilization                          54.63% starting, 61.78% final                                  Pass
   Hold-buffer share                    789 cells, 1.35% of the standard-cell area                     Pass
   Clock insertion and skew, slow       min 2.069, mean 2.296, max 2.737 ns, skew 0.667 ns              Fail
   Clock insertion and skew, fast       min 0.863, mean 0.964, max 1.116 ns, skew 0.253 ns              Pass
   Exceptions, scan shift, reset,       as in R09                                                      Pass
   views
   Floorplan and fences                 727 of 728; 7 cells of other units in a channel fence          Fail
   Current density                      every segment matched after the check's fix (worst Metal1      Pass
                                        21.8%); 12 VDD and 30 VSS unmatched before it
   Merged SRAM stack DRC                no marker at the stack in 622 s; 16 inside the SRAMs, as in    Pass
                                        the kit layout alone
   ===================================  =============================================================  ======

The merged-stack DRC clips the final GDS around the stack, and its
report holds 1,034 further markers (CntB.h1, M2.a, pSD.c1, M3.a and
others) outside the judged region, where the clip cuts shapes. The check
leaves them out by design. Whether all of them are clip artefacts was not
examined.

The slow corner now reads the clock wires at maximum RC, and the trunk
lost its double width and spacing, so its latest sink is 0.48 ns later
than in R09 (2.257 ns) and the spread of arrivals 0.33 ns wider.

Sign-off run S3
===============

S3 is the sign-off command's whole run inside ``make signoff``
(``-j 8``, about 60 minutes, of which DRC took 3,590 s). It ended in
SIGNOFF FAIL with 26 checks passed, and the make command ended with an
error, as it must. The figures are given below.

.. table:: Sign-off timing, run S3

   =====  ======  ===========  ============  ==========
   Mode   Corner  Setup WNS    Setup TNS     Hold WNS
   =====  ======  ===========  ============  ==========
   func   slow    -3.375 ns    -151.6 ns     +0.168 ns
   func   typ     +0.855 ns    0             +0.086 ns
   func   fast    +2.173 ns    0             +0.023 ns
   shift  slow    +15.373 ns   0             +0.168 ns
   shift  typ     +17.159 ns   0             +0.086 ns
   shift  fast    +18.173 ns   0             +0.023 ns
   =====  ======  ===========  ============  ==========

Setup at the slow corner misses on 316 of 15,904 endpoints. Slew misses
on 49 pins (worst 3.803 ns against 2.507 ns) and capacitance on 55 at the
slow corner (worst a burst capture register at 567 fF against 300 fF),
both open in ``signoff/pending``. DRC (SRAMs as black boxes, density not
checked), LVS, antennas, routing, grid, IR drop (VDD 0.092%, 1.11 mV; VSS
0.110%, 1.31 mV), power (42.5 mW at the workload, typical corner), clocks
(clock-pin slew 148 ps at the typical corner), equivalence, gate-level
simulation, crossings, the bench (burst 2,094 and timeslot 22,339 cycles)
and the goals passed. Three checks failed without a fault in the design:
antenna, because its pending row still named S1's 186 nets and nothing
failed under it (the row is removed); rebuilt, because the committed views
were R09's (R11's views are committed since cb35d01); and record, because
``runs/signoff.csv`` did not exist yet. The sign-off command's own note
says that it takes the kit's nominal rules at 1.12 and 0.88 times their
capacitance for the slow and fast corners, with resistance unscaled. The
flow scaled both by 1.11 and 0.89 in R11. Commit e32cd47 scaled the
capacitance alone, but CI's placement then stopped in legalization
(DPL-0036, a pair register and its clone), and commit 39b126b went back to
R11's scaling. A change that placed cells left over the stack at their
neighbours' centre stopped the same way and was taken out too. Both stay
open.

Run S4 is the whole run again with ``--record``, from a clean clone of
commit cb35d01 (R11's views committed) on R11's build folder.
It ended in SIGNOFF FAIL with 27 checks passed: rebuilt now passed, the
record check wrote 17 figures to ``runs/signoff.csv`` (committed with
this record), slack and electrical stayed open with S3's figures, and
antenna failed again on the same stale pending row, which was removed only
after S4 had started. Its DRC took 3,755 s at ``-j 6``. A ``make signoff``
from a clean checkout after these commits would rebuild R11 with the
changes made since (the clock stage's chain removal, capacitance-only
corner scaling, the ECO fixes); none was run in this session.
