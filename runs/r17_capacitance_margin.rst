.. ===========================================================================
.. r17_capacitance_margin.rst  Rebuild of main and the ECO's capacitance margin
.. ===========================================================================

===========================================================================
R20 and R21  Rebuild from a clean clone and the ECO's capacitance margin
===========================================================================

The machine was replaced while R19's sign-off runs went on, and R19's
build went with it (R16). R20 rebuilt the design by ``make signoff`` from
a clean clone of commit 9229b68 into an empty build folder, with no
override and at eight threads. R21 is a clean clone of commit 9502c0c,
whose ECO also buffers the outputs within 15% of their capacitance limit;
its stages up to detailed routing were copied from R20, whose inputs are
equal to R21's by content, and the ECO and every later stage ran in full
at eight threads.

1. Stages of R20
================

.. table:: Stages of R20, from the make log's file times

   ==============  ===================================================================  ==========
   Stage           Result                                                               Time
   ==============  ===================================================================  ==========
   Synthesis       38,901 cells, 7,628 flops, starting utilization 54.97%               2 min
   Placement       -0.451 ns, TNS -20.654 ns                                            14 min
   Clock tree      built; figures not read in this record                               17 min
   Global route    overflow 0 in 0 congested areas                                      20 min
   Detailed route  0 violations; antenna nets 30, then 4, then 0 (60 diodes)            83 min
   ECO             before -0.492 ns, first round -0.902 ns, end -0.244 ns (TNS          69 min
                   -1.448 ns), fast hold +0.020 ns; 2 + 7 nets buffered
   Final           GDS, DEF and three SPEF files                                        3 min
   Views           equal to the byte to R19's committed LEF and Liberty                 8 min
   ==============  ===================================================================  ==========

R20 thus repeats R15's placement, routing and antenna figures and R19's
ECO figures exactly at eight threads on this machine. Its final database
holds 51,493 cells without fill (38,911 logic, 2,776 ties, 5,167 repair
buffers, 3,648 clock-tree cells, 742 hold cells, 241 diodes, 8 scan
output buffers; ``scripts/cell_classes.tcl``).

2. The capacitance margin
=========================

Sign-off runs S11 and S12 read R19's ``_30006_/Y``, a ``sg13g2_inv_1``
whose net runs about 750 um across the three channel mouths to six burst
port selects, at 305.6 fF against its 300 fF limit. The ECO's second
round had buffered every net then over a limit at the first round's
extraction, and this one was not among them. The second round now also
reads the capacitance report with ``-max_count`` and puts a
``sg13g2_buf_4`` beside the driver of each output above 85% of its limit
whose cell is weaker than the buffer (strength 1 or 2; the buffer's limit
is 1.2 pF against 0.3 and 0.6 pF). Both sets are read before any buffer
goes in, since a buffered net keeps its extracted wire until the next
extraction and would read as near its limit again.

In R21 the second round found 2 nets over a limit and 24 within 15% of
the capacitance limit, ``_00890_`` (driven by ``_30006_``) among them: 17
``sg13g2_inv_1`` selects, 5 ``sg13g2_sdfrbpq_1`` registers and one
``sg13g2_buf_1`` fanout buffer. It buffered 25 nets and 7 slow stages,
sized 19 cells (-0.458 ns at the round's repair), added 4 hold buffers,
legalized 51 cells and cleared 119 nets. The session then stopped with a
segmentation fault (signal 11, in a thread of the OpenMP runtime) right
after clearing the nets, in ``global_route -end_incremental``, before
the detailed route. A script that ran the same round alone, from
``5_3_eco_first.odb`` and its extraction in a fresh session at eight
threads, passed that step, routed the round and repaired its antennas
without a fault; it wrote no database and was not timed. Commit 9fa4107
took the change out so that ``make`` builds main again, and the pending
row names the attempt.

3. Sign-off
===========

S15 ran R20's slack and electrical checks with ``--record``: setup met
at every corner (+0.034 ns slow) and hold (+0.036 ns), and one
capacitance pin over, ``_30006_/Y`` at 305.6 fF against 300 fF, in both
modes. Its slack figures went into ``runs/signoff.csv`` at commit
787964f. At that commit ``make signoff`` gave run S16 and the own checks:

.. table:: Sign-off run S16 on R20

   ===================================  ==============================================
   Item                                 S16 and own checks
   ===================================  ==============================================
   Setup func slow / typ / fast, ns     +0.034 / +1.800 / +2.462
   Setup shift slow, ns                 +16.644
   Hold slow / typ / fast, ns           +0.149 / +0.090 / +0.036
   Slew, capacitance, fanout            0, 1 pin (305.6 fF against 300 fF), 0
   DRC, LVS, routing, antennas          clean
   IR drop VDD / VSS                    0.100% / 0.092%
   Power, workload                      41.58 mW
   Clock insertion slow / typ / fast    2.556 / 1.635 / 1.100 ns (own check)
   Skew slow / typ / fast               0.580 / 0.352 / 0.215 ns (own check)
   Hold-buffer share                    1.26% (own check)
   Utilization, start and final         54.97%, 61.94% (own check)
   Merged stack DRC, current density    pass (own checks)
   Verdict                              SIGNOFF OPEN: electrical, on the pending list
   ===================================  ==============================================

S17, the ``--release`` run on the same build and commit, failed on the
electrical check alone, since a release allows no open item; every other
check passed or had nothing to judge.

4. Not done
===========

The integration notes were not regenerated from R20, and the second round
was not yet run in a session of its own.
