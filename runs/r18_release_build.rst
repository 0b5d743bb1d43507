.. ===========================================================================
.. r18_release_build.rst  The ECO's rounds in sessions of their own, and the release build
.. ===========================================================================

============================================================================
R22 to R24  The ECO's rounds in sessions of their own, and the release build
============================================================================

The machine was replaced again between sessions, and R20's and R21's
builds went with it. This machine ran each stage three to four times as
fast as the one before it. R22 is a clean clone of commit 866b58f, built
into an empty build folder with no override at eight threads. R23 is a
clean clone of commit cd053f1, whose ECO runs each round in an OpenROAD
session of its own and again buffers the outputs within 15% of their
capacitance limit; its stages up to detailed routing were copied from
R22, whose inputs are equal to R23's by content, and the ECO and every
later stage ran in full at eight threads. R24 is ``make signoff`` from a
clean clone of commit bbc13f0 into an empty build folder, with no
override at eight threads: the release build.

1. Stages of R22
================

.. table:: Stages of R22, from the build folder's file times

   ==============  ===================================================================  ==========
   Stage           Result                                                               Time
   ==============  ===================================================================  ==========
   Synthesis       38,929 cells with the 8 SRAMs, 7,628 flops (synth_stat.txt)          1 min
   Placement       -0.451 ns, TNS -20.654 ns                                            4 min
   Clock tree      built                                                                6 min
   Global route    overflow 0 in 0 congested areas                                      8 min
   Detailed route  0 violations, no antenna net left                                    35 min
   ECO             before -0.492 ns, first round -0.902 ns, end -0.244 ns (TNS          29 min
                   -1.448 ns), fast hold +0.020 ns
   Final, views    LEF and Liberty equal to the byte to the committed ones (R20's)      8 min
   ==============  ===================================================================  ==========

R22 thus repeats R20's placement and ECO figures to the last digit, and
its views are R20's to the byte. Its ``make signoff`` was stopped in the
sign-off command's DRC, once R23's slack and electrical run had passed,
to free the cores for R24; it gave no verdict and has no run number.

2. Each round of the ECO in a session of its own
================================================

R21's ECO stopped with a segmentation fault in its second round's
``global_route -end_incremental``, and the same round, run alone from the
first round's database in a fresh session, routed without a fault (R17).
Commit cd053f1 therefore splits the stage: ``flow/eco.tcl`` routes the
trunk again, runs the first round and writes ``5_3_eco_first.odb`` and
its extraction; ``flow/eco_second.tcl`` reads both in a new session and
runs the second round; the steps that both use are in
``flow/eco_steps.tcl``. The second round again buffers, beside the
driver, each output above 85% of its capacitance limit whose cell is
weaker than ``sg13g2_buf_4``, as in commit 9502c0c. A first round that is
left out, or ``ECO_SKIP=1``, writes ``5_3_eco.odb`` and no first round's
database, and the second session then ends without a change; the first
session deletes both databases when it starts, so that none is left from
an earlier run.

R23's first round gave R22's database to the byte. Its second round
found 2 nets over a limit and 24 within 15% of the capacitance limit and
buffered 25 of them (one net was in both sets), buffered 7 slow stages,
took 12 late-clock buffers out again, sized 19 cells, added 4 hold
buffers, legalized 51 cells and routed 119 nets again, with no antenna
left and no fault. The ECO's own extraction at its end read -0.245 ns
(TNS -1.335 ns) at the slow corner and +0.019 ns of hold at the fast one,
against R22's -0.244 ns and +0.020 ns; as in earlier runs, the sign-off
command's extraction reads setup better than the ECO's own.

The final database holds 51,533 cells without fill
(``scripts/cell_classes.tcl``): 38,911 logic, 2,776 ties, 5,190 repair
buffers of which 32 are the ECO's buffers on extracted misses and near
limits, 3,648 clock-tree cells of which 115 are the ECO's late-clock
buffers, 742 hold cells, 258 diodes and 8 scan output buffers.

3. Sign-off of R23
==================

S18 ran R23's slack and electrical checks with ``--record``: no pin over
a slew, capacitance or fanout limit, the worst capacitance
``u_burst_mem.pair_rdata[20]`` at 263.9 fF against 300 fF, setup
+0.033 ns and hold +0.035 ns. The electrical row of the pending list had
nothing left under it and was taken out, and the views and recorded slack
went into commit bbc13f0, whose build inputs equal cd053f1's by content.
There ``make signoff`` gave S19, **SIGNOFF PASS**, with every own check
passing:

.. table:: Sign-off run S19 on R23

   ===================================  ==============================================
   Item                                 S19 and own checks
   ===================================  ==============================================
   Setup func slow / typ / fast, ns     +0.033 / +1.785 / +2.452
   Setup shift slow / typ / fast, ns    +16.618 / +17.785 / +18.451
   Hold slow / typ / fast, ns           +0.144 / +0.087 / +0.035 (both modes)
   Slew, capacitance, fanout            0, 0, 0 pins over
   DRC, LVS, routing, antennas          clean
   IR drop VDD / VSS                    0.100% / 0.092%
   Power, workload                      41.59 mW
   Clock insertion slow / typ / fast    2.551 / 1.625 / 1.102 ns (own check)
   Skew slow / typ / fast               0.575 / 0.345 / 0.219 ns (own check)
   Hold-buffer share                    1.26% (own check)
   Utilization, start and final         54.97%, 61.96% (own check)
   Merged stack DRC, current density    pass (own checks)
   Verdict                              SIGNOFF PASS
   ===================================  ==============================================

R23's first ``make signoff`` was stopped by mistake while it wrote the
views, and was started again; S19 is the second one's sign-off run.

4. R24, the release build
=========================

R24 rebuilt the design by ``make signoff`` from a clean clone of commit
bbc13f0 into an empty build folder. Its stages are given below.

.. table:: Stages of R24, from the build folder's file times

   ==============  ===================================================================  ==========
   Stage           Result                                                               Time
   ==============  ===================================================================  ==========
   Synthesis       38,929 cells with the 8 SRAMs, 7,628 flops (synth_stat.txt)          1 min
   Placement       -0.451 ns, TNS -20.654 ns                                            6 min
   Clock tree      built                                                                8 min
   Global route    overflow 0 in 0 congested areas                                      9 min
   Detailed route  0 violations, no antenna net left                                    37 min
   ECO             before -0.492 ns, first round -0.902 ns, end -0.245 ns (TNS          28 min
                   -1.335 ns), fast hold +0.019 ns; 25 + 7 nets buffered
   Final, views    LEF and Liberty equal to the byte to those of bbc13f0 (R23's)        3 min
   ==============  ===================================================================  ==========

Its final database and netlist are R23's to the byte, and its SPEF files
differ from R23's only in the date line. Its cell classes are R23's.

5. Sign-off of R24
==================

``make signoff`` of R24 gave sign-off run S20, **SIGNOFF PASS**, and
every own check passed. Every item of S20 reads as in R23's S19, and the
own checks' clock and utilization reports are equal to R23's to the
byte, so the figures of S19's table above stand for S20 as well. S21
applied the release bars to the same build and passed them too. Its DRC
ran 590 KLayout rules against S20's 862, since the release bars leave
out the kit's extra rules in a design of over 10,000 cells. Both runs
gave N/A for the lock, because the clone had no lock folder beside it.
``.ci/run`` on a clean clone of bbc13f0 with an empty ``HOME`` passed,
its lock check included.

From the log of S21 and its ``report.json``:

.. code-block:: text

   SIGNOFF PASS acic: 30 passed; not applicable: lock, frozen, levels, faults
   electrical  slew/func/slow_1p08V_125C         0 pins over; worst _30794_/A 2.375 ns (at most 2.507)
   electrical  capacitance/func/slow_1p08V_125C  0 pins over; worst u_burst_mem.pair_rdata[20]$_DFF_P_/Q 263.9 fF (at most 300)
   slack       setup/func/slow_1p08V_125C        0.033 ns (at least 0)
   slack       hold/func/fast_1p32V_m40C         0.034794 ns (at least 0)
   ir          drop/VDD                          0.10017 % (at most 3), 1.2 mV at clk_gate_tap_buffer_124

6. Not done
===========

No run has explained why the ECO's own extraction reads setup 0.28 ns
worse than the sign-off command's at the slow corner. R22's sign-off run
was stopped before its verdict.
