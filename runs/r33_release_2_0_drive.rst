.. ===========================================================================
.. r33_release_2_0_drive.rst  Release 2.0's drive buffers and make signoff
.. ===========================================================================

=====================================================================
R42 to R44  Release 2.0's drive buffers, and ``make signoff`` again
=====================================================================

Release 2.0's build F14 (run record R32) missed setup by 7.2 ps at the
slow corner on one path, and its setup goal with it, so that ``make
signoff`` ended with SIGNOFF FAIL on release 2.0. R42 ran release 2.0's
timing rounds, finish and views again with a new step in the rounds, on
F14's base ECO database, and then release 1.2's, whose stage reads the
same script. R43 ran ``make signoff`` in the same build folders.

1. The path
===========

In F14 the path ran from ``s_axis_tvalid`` at the west edge to the
enable of the clock gate ``u_stream_in.u_dropped_gate`` at x 1363 um::

     1    0.0452    0.7713    0.5583    6.3120 v _60008_/Y (sg13g2_nand3_1)
     2    0.1122    0.1204    0.3985    6.7105 v wire10452/X (sg13g2_buf_8)
     2    0.0162    0.0366    0.1866    6.8970 v rebuffer13635/X (sg13g2_buf_8)
     2    0.0097    0.0277    0.0401    6.9371 ^ _60017_/Y (sg13g2_inv_4)
     1    0.1253    1.2001    0.9309    7.8680 v _60018_/Y (sg13g2_o21ai_1)
     1    0.0209    0.3228    0.4836    8.3516 ^ _60021_/Y (sg13g2_nor2_2)
                                        -0.0056   slack (VIOLATED)

This is the timing rounds' own reading before round 3 (columns fanout,
capacitance in pF, slew, delay and arrival in ns); sign-off read
-0.0072 ns (S39). The ``sg13g2_o21ai_1`` at x 671 um drives 609 um of
wire, 125 fF, to a single load. The kit has no larger ``o21ai``, so the
rounds' sizing step had nothing to try, and no step of the rounds put a
buffer on a data path.

2. The drive step
=================

From commit 09e6376 the timing rounds of release 2.0 have a step between
sizing and the clock steps (``flow/eco_timing.tcl``): an output on a path
under the setup margin (0.06 ns) whose cell has no stronger size and
whose net holds over 50 fF of wire at the slow corner gets a buffer beside
it that takes over all the net's loads. The new nets have no extraction
until the next round, so a trial moves the old net's reduced wire, read
per corner as a pi model and an Elmore delay to each load, to the
buffer's output, and gives the driver's new net a stub of 1 fF. An
``sg13g2_buf_4`` and an ``sg13g2_buf_8`` are tried, and the one that
gives the endpoint the most is kept where the endpoint gains, the slow
corner's worst and total setup slack do not lose, and the fast corner's
worst hold slack stays at or above zero or where it was. The step runs
with ``FLOW_RELEASE=2.0`` only.

A trial on F14's round 3 input, in a scratch session, read the endpoint
at -0.0056 ns before and +0.916 ns with an ``sg13g2_buf_8`` after the
``o21ai``; on the same database the worst slack read +0.0638 ns. That
session's files were deleted, and it is not a numbered run.

3. R42: release 2.0's rounds again (E45, F15)
=============================================

R42 ran ``make rel20-built`` at commit 09e6376's flow, at eight threads,
in the folders of R40 and R41: only the timing rounds' stamp changed, so
the rounds (E45), finish and views ran again on F14's base ECO database
(E43). Round 1 buffered two drivers::

   ECO timing: drive buffer timing_drive_14970 kept, _60018_/Y sg13g2_buf_8: endpoint -0.0242 to 0.8970 ns, ...
   ECO timing: drive buffer timing_drive_14973 kept, _60050_/Y sg13g2_buf_8: endpoint -0.0146 to 0.6066 ns, ...

The second is an ``sg13g2_nand2_2``, the kit's largest ``nand2``, which
drives 254 fF towards the stream input's ``accepting`` register. The
rest of round 1 took out the same three balance cells and sized up the
same four clock buffers as F14's. Rounds 2 and 3 buffered nothing.

.. table:: Release 2.0's timing rounds in R42 (E45), slow-corner setup and fast-corner hold, ns

   ========================  ===========  ==========  ==========
   Run and read              Setup        TNS         Hold
   ========================  ===========  ==========  ==========
   E45 round 1, before       -0.0915      -0.2132     +0.0436
   E45 round 1, drive        -0.0915      -0.1401     +0.0436
   E45 round 1, legalized    +0.0609      0           +0.0501
   E45 round 2, before       +0.0592      0           +0.0490
   E45 round 2, legalized    +0.0651      0           +0.0510
   E45 round 3, before       +0.0645      0           +0.0510
   E45 round 3, legalized    +0.0645      0           +0.0510
   S44 sign-off              +0.0646      0           +0.0510
   ========================  ===========  ==========  ==========

Each "before" row is the round's own extraction of its input. Round 3
changed nothing.

S44 is the sign-off command's run with ``--record`` of the checks that
S39 ran, in a folder of its own, on F15::

   signoff run signoff/acic_rel20.toml --only bench,size,placement,routing,power,slack,exceptions,sdc,constrained,goals --record --out build/signoff/rel20_record -j 6

Every check passed but the two pending rows of F14's miss, which failed
because nothing failed under them ("remove the row"). It wrote F15's
figures into ``runs/signoff.csv``: setup +0.0646 ns, hold +0.0510 ns,
power 32.93 mW, cell area 914,242 um2. ``signoff/pending`` is removed,
and F15's views and byte list replace F14's in ``views/release_2_0/``;
the LEF abstract and the layout picture are unchanged to the byte.

T11 is ``scripts/clock_phase.tcl`` on F15, one corner a session. It gives
the figures of T10 on F14: 0.2515 ns of lag and 0.3107 ns of lead of
``cfg_clk`` allowed at the fast corner, 0.4410 and 0.5333 ns at the
typical and 0.7650 and 0.9702 ns at the slow corner.

4. Release 1.2 unchanged
========================

Release 1.2's timing stage reads the same script, so its stamp changed
too, and R42 ran ``make rel12-views`` after release 2.0: release 1.2's
three timing rounds, finish and views, at eight threads. The rounds run
with ``FLOW_RELEASE=1.0``, where the drive step does not run.
``scripts/release_hashes.sh check`` found the ten files of
``views/release_1_2/release.sha256`` equal to the byte.

5. R43: ``make signoff``
========================

R43 ran ``make signoff`` at commit e413ee3, which holds F15's views,
figures and no pending list, in the same build folders, from 06:37 to
07:59. Its build step found every stage up to date and wrote the views
of all four releases again; its sign-off runs then read the builds as
they were.

.. table:: Sign-off runs of R43

   =====  ====================  ==================================================  ================
   Run    Configuration         Verdict                                             Own checks
   =====  ====================  ==================================================  ================
   S45    ``acic.toml``         SIGNOFF PASS: 30 passed; not applicable: lock,      all pass
                                frozen, levels, faults
   S46    ``acic_eco.toml``     SIGNOFF PASS: 31 passed; not applicable: lock,      all pass
                                levels, faults
   S47    ``acic_rel12.toml``   SIGNOFF PASS: 31 passed; not applicable: lock,      all pass
                                levels, faults
   S48    ``acic_rel20.toml``   SIGNOFF PASS: 31 passed; not applicable: lock,      all pass
                                levels, faults
   =====  ====================  ==================================================  ================

``make signoff`` ended with its summary::

   make signoff: verdicts
     build/acic/logs/signoff.log        SIGNOFF PASS acic: 30 passed; not applicable: lock, frozen, levels, faults
     build/acic_eco/logs/signoff.log    SIGNOFF PASS acic_eco: 31 passed; not applicable: lock, levels, faults
     build/acic_rel12/logs/signoff.log  SIGNOFF PASS acic_rel12: 31 passed; not applicable: lock, levels, faults
     build/acic_rel20/logs/signoff.log  SIGNOFF PASS acic_rel20: 31 passed; not applicable: lock, levels, faults
   make signoff: own checks that failed
     none
   make signoff: exit status 0

The lock check was not applicable, since the clone has no lock folder
beside it. ``runs/s48_signoff_rel20.txt`` lists S48's checks. Release
2.0's own checks on F15:

- floorplan check on the final database: all 728 checks passed; a read
  of F15's database by hand gives the farthest of the 360 burst SRAM
  capture registers 43.4 um from its pin, as in F14;
- clock insertion, latest sink: 2.624 ns at the slow corner (limit
  2.7 ns), 1.665 ns at the typical and 1.125 ns at the fast corner; skew
  0.580, 0.365 and 0.237 ns (limit 0.6 ns);
- hold cells: 883, 14,390 um2 of 914,242 um2 of cells, 1.57% (limit 8%);
- utilization 54.90% at the start and 60.24% at the end;
- current density within the technology LEF's limits over 590,348
  segments, and no DRC marker at the burst SRAM stack.

After R43, ``make releases`` in the same folders (08:00 to 08:10) found
releases 1.0, 1.1 and 1.2 equal to the byte to
``views/release_1_0.sha256`` and the ``release.sha256`` of
``views/release_1_1/`` and ``views/release_1_2/``, and wrote release
1.2's frozen exceptions from the build equal to
``signoff/acic_rel12_frozen.toml``.

6. R44: release 2.0 from an empty build folder
===============================================

R44 ran ``make rel20-built`` in a clean clone of commit 53bbbfd, at
eight threads, from 08:26 to 10:33. Its release 2.0 build folder was
empty; the folders of releases 1.0 to 1.2, whose final database release
2.0's floorplan reads, were copies of R43's, and make found them up to
date. Every stage of release 2.0 ran, from synthesis to the views.
Synthesis, floorplan, grid, placement, clock stage, global route,
detailed route, route, both ECO rounds, the three timing rounds and the
final database equal F15's to the byte, and ``scripts/release_hashes.sh
check`` found the ten files of ``views/release_2_0/release.sha256``
equal.

7. Not run
==========

- ``make signoff`` from a clean checkout of the commit that carries this
  record, in one run from empty folders: R43 reused R40's build folders,
  R42 ran release 2.0's timing rounds and release 1.2's timing stage
  again, and R44 built release 2.0 alone from an empty folder beside
  copies of releases 1.0 to 1.2.
- The drive step met one kind of path here, a single weak driver before a
  long wire; it tries two buffer sizes at the driver and no split of a
  net's loads.
