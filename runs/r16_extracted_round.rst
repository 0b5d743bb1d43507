.. ===========================================================================
.. r16_extracted_round.rst  Second ECO round on extracted parasitics
.. ===========================================================================

===================================================================
R18 and R19  The ECO's second round on the first round's extraction
===================================================================

R17 showed two faults of the ECO. The sizing after its first repair read
the nets of the new ``sg13g2_buf_1`` fanout buffers as short, and the
late-clock step bounded each register's latency on timing in which the
new clock buffers' nets had no parasitics. Sign-off run S6 then read
setup at -0.699 ns and the own clock check a slow-corner skew of
0.672 ns. The ECO now routes and extracts its first round, and a second
round works on that extraction (commits fd87c78 and 77f36b8). Fill also
takes the blocked site east of each fence after the last legalization.

R18 and R19 are clean clones of commits fd87c78 and 77f36b8, run by
``make`` at eight threads. Their stages up to detailed routing were not
run again: their inputs are equal by content to R15's, which built them
by ``make signoff`` from a clean clone of commit 3367fb3, and R15's
build folder was copied in. The ECO stage and every later one ran in full.
In both runs the ECO's first round gave R17's figures to the last digit.

1. Second round
===============

After the first round is routed and extracted, the second round reads
that extraction and does four things before it routes again.

1. A register whose clock now arrives after the latest allowed sink
   (earliest sink plus 0.6 ns, less 0.03 ns) loses late-clock buffers
   from its own side, one at a time, until it meets the bound.
2. Each net over the slew or capacitance limit gets a ``sg13g2_buf_4``
   beside its driver that takes over all its loads. ``repair_design``
   reads no wire on an extracted database (EST-0027): on R17's ECO
   database it listed the misses and changed nothing.
3. Each output on a failing path with more than 0.8 ns of slew gets the
   same buffer (R19 only). R18's worst path ended in a ``sg13g2_nand4_1``
   that drives 0.11 pF of wire at 2.0 ns of slew into
   ``u_detector.energy[15]``, and sizing cannot help a cell without a
   stronger twin.
4. Setup is repaired by sizing alone, and hold as in the first round.

The round was first run alone on R17's ECO database and its extraction
(trial E7), with ``repair_design`` in place of step 2 and without step 3:

.. table:: Trial E7 on R17's ECO database, flow extraction

   ======================  ===========  ===========
   Item                    R17          E7
   ======================  ===========  ===========
   Setup, slow             -0.902 ns    -0.426 ns
   TNS, slow               -7.326 ns    -1.994 ns
   Hold, fast              -0.033 ns    +0.020 ns
   Skew, slow (own check)  0.672 ns     0.587 ns
   Slew, capacitance pins  4, 1         4, 1
   ======================  ===========  ===========

2. The ECO of R18 and R19
=========================

The ECO's own report gives the extracted timing before it, after its
first round and at its end:

.. table:: ECO timing at the flow's extraction, slow corner setup and fast corner hold, ns

   ===========  ======================  ======================  ======================
   Point        R17                     R18                     R19
   ===========  ======================  ======================  ======================
   Before       -0.492, TNS -9.020      -0.492, TNS -9.020      -0.492, TNS -9.020
   First round  -0.902, TNS -7.326      -0.902, TNS -7.326      -0.902, TNS -7.326
   End          (as first round)        -0.430, TNS -2.040      -0.244, TNS -1.448
   Fast hold    -0.033                  +0.020                  +0.020
   ===========  ======================  ======================  ======================

In R18 the second round took 12 late-clock buffers out at 12 registers,
buffered 2 nets (the two slew and capacitance misses of S6), sized 17 and
added 4 hold buffers. R19 buffered the same 2 nets and 7 slow stages,
sized 19 and added 4 hold buffers. The ECO took 62 minutes in R18 (45 for
the trunk and the first round, 17 for the second). R19's ran beside three
sign-off runs and took 81 minutes.

R19's worst path at the flow's extraction now runs from
``u_detector.u_branch.energy_count[2]`` through the branch unit's power
sum, a carry chain whose stages all stay under 0.6 ns of slew. The
flow's report lists two fanout misses, ``fanout15613`` and ``wire15616``
with 15 and 9 loads against 8: 7 and 4 of those loads are antenna diodes
of the ECO's repair, which sign-off does not count as fanout.

3. Sign-off
===========

Run S8 is R18's ``make signoff`` at commit 104df3a, which carries R18's
views, and S9 the same run again with ``--record``. S10, R18's release
run, was stopped when R19 took over. S11 ran R19's timing and electrical
checks alone, to settle the pending list before R19's ``make signoff`` at
commit 9229b68 (S12), its ``--record`` run (S13) and its ``--release``
run (S14). The machine was replaced while S12 to S14 ran, and their
folders and R19's build went with it. By then S12 had printed a pass for
slack, corners, ir, rtl and lvs and an open electrical check, the
capacitance pin that S11 had found; its DRC had not ended. No figure of
S12 to S14 stands in this record beyond those lines.

.. table:: Sign-off of R18 and R19

   ===================================  ================================  ================================
   Item                                 R18, S8                           R19, S11 (timing, electrical)
   ===================================  ================================  ================================
   Setup func slow / typ / fast, ns     -0.218 (1 endpoint) / +1.594 /    +0.034 at the slow corner
                                        +2.348
   Setup shift slow, ns                 +16.098                           met
   Hold, ns                             +0.143 / +0.086 / +0.034          +0.036, worst of all corners
   Slew, capacitance pins over          0, 0                              0, 1 (_30006_/Y, 305.6 fF
                                                                          against 300 fF, both modes)
   DRC                                  clean (no pSD.b)                  not run
   LVS, routing, antennas               clean                             not run
   IR drop VDD / VSS                    0.100% / 0.092%                   not run
   Power, workload                      41.58 mW                          not run
   Verdict                              FAIL: record (S7's figures),      PARTIAL; electrical open
                                        pending rows for DRC and
                                        electrical with nothing under
                                        them; setup open
   ===================================  ================================  ================================

S8's DRC found no pSD.b marker: the fill cell in the site east of each
fence joins the pSD of the cells on either side. R18's own clock check
read a slow-corner skew of 0.580 ns (latest sink 2.557 ns, earliest
1.977 ns).

The capacitance pin's net was under the limit at the first round's
extraction and came out 1.9% over after the second round's routing, by
sign-off's extraction. The next step, taken in R21 (R17), buffers in the
second round every output within a margin of its capacitance limit.
