.. ===========================================================================
.. r12_loop_region.rst  Loop region, channel pair selects, trials T7 to T9
.. ===========================================================================

=====================================================
R12  Loop region, channel pair selects and trials
=====================================================

R12 is the second build of the whole design by ``make signoff`` from a
clean clone of the repository, with no override. It keeps R11's netlist (RTL of commit
e0e6bdf) and changes the flow: the register file and the ACS lanes get a
region during global placement, each channel's pair select stands between
its captures inside the channel, corner parasitics scale capacitance only
(1.12 and 0.88, as sign-off does), and the antenna diodes join the fence
they stand in. Trials B and T7 to T9 ran beside it at four threads, in
build folders of their own, and carry the RTL and placement changes that
came after R12's placement.

The stages of R12 ran at eight threads in the clone's own build folder.
The stage scripts changed on the way, each time at a stage that had not
yet run or that had stopped, and the make command was started again and
went on from that stage. The commit of each stage is given below.

.. table:: Stages of R12

   ==============  ========  ================================================================  ==========
   Stage           Commit    Result                                                            Time
   ==============  ========  ================================================================  ==========
   Synthesis       9c20790   38,364 cells, 7,558 flops, starting utilization 54.63%            2 min
   Placement 1     9c20790   stopped in the timing-driven placer (RSZ-2008)                    4 min
   Placement 2     0434c07   -1.597 ns, TNS -171.0 ns (ideal clocks, maximum RC)               10 min
   Clock tree      0434c07   -1.693 ns after repair; 395 chained rebuffer cells removed        15 min
   Global route 1  0434c07   overflow 0, stopped by the overflow gate (no congestion file)     14 min
   Global route 2  001fc06   repair -2.417 to -2.123 ns, crashed removing 412 chained cells    38 min
   Global route 3  1aa97f6   overflow 0, -2.29 ns, TNS -412.5 ns, no antenna left              24 min
   Detailed route  1aa97f6   0 violations; antennas 39, then 5, then 0                         65 min
   ECO 1           12d66a0   extracted -1.642 ns; its antenna round stopped (DRT-0352)         26 min
   ECO 2           6babc9f   stopped in the final placement check (DPL-0033)                   43 min
   ==============  ========  ================================================================  ==========

Placement
=========

The worst setup slack by endpoint class at placement is given below, from
``scripts/slack_classes.tcl`` at the slow corner with maximum RC and ideal
clocks. Trial B is R12's flow without the loop region and with the
timing-driven placer. T7 adds the trellis results and the registers that
feed only the loop to the region. T8 adds the registered branch operands
(design review, finding 33), and T9 the branch terms formed in the pair
stage (finding 35).

.. table:: Worst setup slack by class at placement, ns

   ==============  ==========  ==========  ==========  ==========  ==========
   Class           Trial B     R12         T7          T8          T9
   ==============  ==========  ==========  ==========  ==========  ==========
   Register file   -1.284      -1.150      -1.160      -0.884      -0.263
   ACS lanes       -1.485      -0.625      -0.868      -0.255      -0.219
   Trellis         -0.783      -0.981      -0.292      -0.284      -0.265
   Branch unit     -1.594      -1.597      -1.123      -0.345      -0.223
   Estimator       -0.324      -0.476      -0.484      -0.246      -0.159
   All             -1.594      -1.597      -1.160      -0.884      -0.265
   TNS             -172.3      -171.0      -122.5      -45.8       -18.9
   ==============  ==========  ==========  ==========  ==========  ==========

The region halves the lanes' miss at the same netlist (trial B against
R12). Its first form held only the register file and the lanes, and the
trellis results, which copy the lanes' new metrics, then missed by
0.981 ns behind a weak gate that drove 79 fF out of the region. With the
trellis results and the 218 registers whose every load lies in the loop
(the branch unit's term stage among them), the region holds 3,169
registers and 8,421 gates, 294,408 um2, in 754.9 x 629.1 um (T8).

The branch unit's products (finding 33) were the worst class of R12 at
-1.597 ns, through the sample select into a 10 x 12 multiply, and the
terms into the register file the next at -1.150 ns, through two ripple
adds in one cycle (finding 35). Both changes keep every bench run
bit-exact with the same cycle counts (burst 2,094, timeslot 22,339), and
coverage and mutants pass their bars (99.75% of lines, 99.32% of branches,
28 of 30 and 19 of 20 mutants caught). Each was read by a reviewer new to
it, who ran the old and new branch unit side by side in a scratch bench
at two, four and eight lanes with resets in mid-burst, millions of cycles
each, and found no mismatch and no fault in the RTL; the findings were
minor ones in the documents, mended since. The starting utilization rises
from 54.63% to 54.97% (floorplan of T9), 0.03 points inside the two
allowed.

The global placer stopped twice on the way. With the channels' free rows
blocked, it counted every blockage of the block inside the loop region as
well, put the region at 166.5% utilization and stopped (GPL-0301); the
free rows are now filled with held fill cells during global placement. In
timing-driven mode it then stopped in its rebuffering (RSZ-2008, wire step
options empty) at the first timing-driven iteration. The timing-driven
mode had read a worst slack of exactly one period (-7.30 ns) at every
iteration of R11 and of trial B, so global placement is now driven by
wire length and the region. It takes 1 minute at eight threads, against 9.

Cells moved out of the stack
----------------------------

In R11, ``channel_join`` moved about 135 cells at every legalization. Most
of them stood legally between a fence's east edge and the halo line and
were put back by the next legalization. Cells are now moved only from the
stack's own columns, and R12 moved 145 after global placement, 37 after
repair, 2 at the first legalization of the clock stage and none after. Of
the 145, 102 are the first gates of the final read select, which the pair
registers now draw into the channels, and 43 are base cells that serve a
channel and go to its mouth.

Clock stage
===========

.. table:: R12 clock stage, worst setup slack by class, ns

   ==============  ==========  ==========
   Class           R11         R12
   ==============  ==========  ==========
   ACS lanes       -2.299      -0.425
   Branch unit     -1.987      -1.693
   Register file   -1.009      -1.188
   Trellis result  -0.948      -1.188
   Estimator       .           -0.426
   Burst ports     -0.323      .
   All             -2.299      -1.693
   ==============  ==========  ==========

The clock stage's chain removal took out 395 rebuffer cells after its
setup repair.

Global route
============

The first global route of R12 ended at zero overflow after 14 extra
iterations, and the stage stopped all the same: the router writes its
file of congested areas only when there are some, and the overflow gate
took the missing file for an unknown count. The gate now reads the total
of the router's final congestion report (0 on R12, 97 on R11's log). The
pair selects in the channels took 60 read nets a channel off the cut
where R11 left 97 overflow.

The second attempt repaired setup on the global-route estimate from
-2.417 ns (TNS -1,067 ns) to -2.123 ns with 958 new buffers, 412 of them
rebuffer cells in chains, and crashed when the chains were removed on the
routed nets (signal 11 in ``GlobalRouter::removeNet``). Setup repair at
global route now inserts no buffers.

The stage's setup repair then took the global-route estimate from
-2.417 ns to -2.29 ns (TNS -412.5 ns) by sizing, swaps and cloning, and
antenna repair on the global route left no violation. Trial T9's global
route ended at zero overflow too, at -1.27 ns (TNS -206.8 ns) after the
same repair.

.. table:: Worst setup slack by class, trial T9, ns

   ==============  ==========  ==========  ============
   Class           Placement   Clock tree  Global route
   ==============  ==========  ==========  ============
   Register file   -0.263      -0.288      -0.819
   ACS lanes       -0.219      -0.367      -0.860
   Trellis         -0.265      -0.245      -0.859
   Branch unit     -0.223      -0.402      -1.244
   Estimator       -0.159      -0.258      -1.169
   All             -0.265      -0.402      -1.244
   ==============  ==========  ==========  ============

The global-route figures come from ``scripts/slack_classes.tcl`` with a
fresh global route in its own session. On R12 the global-route estimate
read 0.65 ns worse than the extraction after detailed routing (-2.29 ns
against -1.642 ns), whereas on R11 the two agreed within 0.04 ns. The
cause of that difference was not found. T9 was not taken to detailed
routing, because its estimate was not near the period.

Detailed route and ECO
======================

Detailed routing of R12 took 37 minutes at eight threads and ended
without violations. Two antenna rounds took the antenna nets from 39 to 5
and to none, and 3 of the diodes stood inside a fence and joined its
group. The ECO stage extracted the routed database in a session of its
own (run record R13) and read -1.642 ns, TNS -172.5 ns, at the slow
corner and -0.036 ns of hold at the fast corner. Its repair sized 106
cells and inserted 32 buffers for slew and 17 hold buffers, and routed
315 nets again without violation. Its antenna round then inserted 11
diodes, and the detailed route refused the repair's guides as congested
(DRT-0352), because the repair's own global route was not allowed the
routed design's congestion. The stage was mended (commit 6babc9f) and run
again. Its antenna rounds then took the antenna nets from 5 to 1 to none,
and its final placement check stopped the stage:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

The two cells are antenna diodes of channel A that the detailed route's
antenna rounds had placed across the fence's east edge, ``ANTENNA_204`` at
x = 795.84 um and ``ANTENNA_163`` at x = 795.36 um against an edge at
796.0 um, while the fences were lifted. The floorplan check on the routed
database finds them, and one final-select gate across the same edge.
The fence edge split a site, and its north and south edges split rows, so
the fences now snap inward to whole sites and rows (commit 41324b8), and
a diode now belongs to the fence it stands in (commit 32ac30a). A diode
that the repair places across an edge with the fences lifted can still
stand there, and moving the two diodes of R12 by up to 30 sites found a
free place for one of them only. The first site east of each fence is
therefore blocked (commit 34e83bf), since a cell across the edge must use
it; this has not yet been through antenna repair on a routed build. CI's placement of a
clean clone with the snapped fences (P22, eight threads) passed all 727
floorplan checks and read -0.506 ns, TNS -17.5 ns. No ECO database, no
final database and no sign-off run were made on R12 in this round.

Routed database
===============

The routed database of R12 was read with the flow's own extraction
(``flow/extract.tcl``, capacitance at 1.12 and 0.88 times nominal) and the
project's own checks. These are not sign-off figures.

.. table:: R12 routed, flow's extraction

   ==================================  ==========================================================
   Figure                              Value
   ==================================  ==========================================================
   Setup, slow corner                  -1.642 ns, TNS -172.5 ns, 318 endpoints
   Setup by class                      branch unit -1.642, trellis -1.125, register file -1.118,
                                       estimator -0.640, burst memory -0.503, lanes -0.439 ns
   Setup, fast corner                  +2.341 ns
   Hold, slow and fast                 +0.092 ns and -0.036 ns, before the ECO's hold repair
   Slew, capacitance, fanout (slow)    6 pins over slew (worst 3.47 ns against 2.51 ns, the
                                       traceback's interferer clock gate enable), none over
                                       capacitance, 15 over the fanout of 8
   Clock, slow                         1.966 / 2.340 / 2.593 ns, skew 0.627 ns (fails 0.6 ns)
   Clock, typical                      1.258 / 1.495 / 1.632 ns, skew 0.374 ns
   Clock, fast                         0.863 / 1.009 / 1.071 ns, skew 0.208 ns
   Hold buffers                        687 cells, 1.18% of the standard-cell area
   Utilization                         54.63% starting, 61.66% routed
   Floorplan and fences                725 of 728, one gate and two diodes across fence A's
                                       edge, and no final DEF beside the database
   ==================================  ==========================================================

The slow corner's skew runs from the clock pins of ``u_burst4`` and
``u_burst5`` (1.966 ns), which lead their captures by 0.3 ns as
specified, to the port registers of channel B (2.593 ns). The largest
fanout is a repair buffer with 29 loads (``fanout8631``), and the
regenerator's write data registers drive 13 and 16; these were not
traced further. Against R11 at the same extraction (-3.472 ns), setup
improved by 1.83 ns on the same RTL.

What was not run
================

R12's ECO, finish and views stages and its sign-off run were not
completed in this round, so none of its figures is a sign-off figure.
T9 was not taken past global route, and the trunk rule of R14 was not
routed in detail. The 0.65 ns between R12's global-route estimate and its
extraction was not explained.
