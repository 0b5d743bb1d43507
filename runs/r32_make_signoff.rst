.. ===========================================================================
.. r32_make_signoff.rst  make signoff from a clean checkout
.. ===========================================================================

==================================================
R39 to S43  ``make signoff`` from a clean checkout
==================================================

``make signoff`` of commit e2ad16a stopped with an error on a clean
checkout, and no release was signed off. R39 ran it again in a clean
clone of e2ad16a on this machine, whose build folders were empty, and
met the same error. R40 and R41 ran ``make signoff`` with the fixes below
in a second clean clone, at eight threads a stage.

1. Cause of the error
=====================

In R39, release 1.1's function stamp ran as soon as release 1.1's plan
was written, while release 1.0 was still being built, and failed, since
release 1.0 had no final database yet::

   sha256sum: build/acic/6_final.odb: No such file or directory
   sha256sum: build/acic/scan_chains.txt: No such file or directory
   make[1]: *** [Makefile:238: build/acic_eco/stamps/function.sha] Error 1
   make[1]: *** Waiting for unfinished jobs....

Make then waits for its other job, release 2.0's build, before it stops
at the first line of ``make signoff``'s recipe, which matches the end of
the reported output: release 2.0's timing rounds and finish, then
``Makefile:625``. R39 was stopped by hand before that. The rule of the stamp names
``$(FINAL_DB)`` as a prerequisite, but ``FINAL_DB`` was set 300 lines
further down, and make reads a rule's prerequisites as it parses, so the
prerequisite was empty. ``make releases`` builds its goals one at a
time, release 1.0's final database first, and so never met it (R34,
R37); ``make signoff`` builds release 2.0 and release 1.2's chain as two
jobs (``-j2``), and release 1.1's stamp then ran as soon as its plan was
written.

The fix (commit 5bbbaed) sets ``FINAL_DB`` at the top of the Makefile.
``make makefile-check``, which CI now runs first, parses the Makefile
with ``--warn-undefined-variables`` and fails on any warning. On the
Makefile of e2ad16a, and on a copy of the fixed one with ``FINAL_DB``
moved back, it fails::

   Makefile:237: warning: undefined variable 'FINAL_DB'
   makefile-check: a variable is read before it is set

2. What ``make signoff`` runs
=============================

``make signoff`` signed off release 2.0 alone, and its build step stopped
at the first failing stage, so that one failure left every release
without a verdict. From commit 3946625 it builds releases 1.0 to 1.2 and
release 2.0 side by side with ``-k``, and then runs the sign-off command
and the own checks of each release whose figures ``runs/signoff.csv``
records: ``acic.toml`` and ``acic_eco.toml`` as R26 ran them, and
``acic_rel12.toml`` and ``acic_rel20.toml`` with the release bars. The
sign-off runs read the builds as they are (``make -o``), so a failed
build is not started again and its release fails its sign-off. The
summary at the end, also written to ``build/signoff_summary.txt``, gives
the four verdicts and every own check that failed.

3. Release 2.0's SRAM capture registers
=======================================

R39 was stopped by hand after release 2.0's clock stage, whose database
showed the own floorplan check's fault again: four burst SRAM capture
registers, ``u_burst_mem.macro_rdata[247]``, ``[249]``, ``[251]`` and
``[374]``, 50.1 to 66.5 um from their pins against the specification's
50 um, the same four as in R35. At placement every capture register lay
within 43.4 um of its pin. The clock stage's hold repair inserted 821
delay cells, and 640 cells joined the channel groups before its last
legalization; the four had moved 32 to 41 um west along the channel, and
hold delay cells stood on their old sites.

From release 2.0 on, every register loaded by an SRAM output is fixed
(``FIRM``) from the start of the clock stage to the end of global route,
where the hold repair of both stages fills the channels (commit 3946625,
``capture_registers_hold`` in ``flow/channels.tcl``). R40's release 2.0
build (C23 to F14) kept all 424 capture registers where placement left
them, the farthest 43.4 um from its pin, and the own floorplan check
passes on the final database: ``check_floorplan: all 728 checks
passed``.

4. Release 2.0's build in R40
=============================

Every stage of release 2.0 ran again from the clock stage, since the
clock stage changed.

.. table:: Release 2.0 in R40, slow-corner setup and fast-corner hold, ns

   ========================  ===========  ==========  ==========
   Run and read              Setup        TNS         Hold
   ========================  ===========  ==========  ==========
   C23 clock stage           -0.55        -3.64       +0.05
   G20 global route          -1.34        -73.34      +0.01
   E43 base ECO, before      -0.528       -4.314      +0.009
   E43 base ECO, after       -0.092       -0.213      +0.044
   E44 round 1, before       -0.0915      -0.2132     +0.0436
   E44 round 1, legalized    -0.0435      -0.0677     +0.0501
   E44 round 2, legalized    -0.0056      -0.0056     +0.0510
   E44 round 3, legalized    -0.0056      -0.0056     +0.0510
   S39 sign-off              -0.0072      -0.0072     +0.0510
   ========================  ===========  ==========  ==========

G20 had no overflow, and D7, the detailed route, ended with no violation
and no antenna after two diode rounds. In the timing rounds, round 1 took
out three balance cells (above ``lane_read_select[3]``,
``operand_coefficient[11]`` and ``operand_data[0]``) and sized up four
clock buffers of the estimator's product and CFAR reference branches.
Every estimator endpoint then met setup, but one path was left, which
no step of the rounds can mend::

   Startpoint: s_axis_tvalid (input port clocked by clk)
   Endpoint: u_stream_in.u_dropped_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
     1    0.0452    0.7713    0.5583    6.3135 v _60008_/Y (sg13g2_nand3_1)
     1    0.1253    1.2001    0.9309    7.8696 v _60018_/Y (sg13g2_o21ai_1)
     1    0.0209    0.3228    0.4836    8.3532 ^ _60021_/Y (sg13g2_nor2_2)
                                       -0.0072   slack (VIOLATED)

The port lies at the west edge (x 0 um) and the clock gate at x 1363 um.
The ``sg13g2_o21ai_1`` at x 671 um drives 609 um of wire to the
``sg13g2_nor2_2`` beside the gate. The kit has no larger ``nand3`` or
``o21ai``, and the timing rounds size cells and move clock edges but
insert no buffer on a data path. Release 2.0 therefore misses setup by
7.2 ps at the slow corner, and its goal of at least 0.034 ns. Both stand
in ``signoff/pending``. The fix that is next is a buffer, in the timing
rounds, after each driver on a failing path that has no larger size and
drives a long wire.

S39 is the sign-off command's run with ``--record`` of the checks that
S37 ran, in a folder of its own, on F14::

   signoff run signoff/acic_rel20.toml --only bench,size,placement,routing,power,slack,exceptions,sdc,constrained,goals --record --out build/signoff/rel20_record -j 6

It wrote F14's figures into ``runs/signoff.csv``: power 32.93 mW, setup
-0.0072 ns, hold +0.0510 ns, cell area 914,202 um2. F14's views replace
R35's in ``views/release_2_0/``, with their byte list. T10 is
``scripts/clock_phase.tcl`` on F14, one corner a session: F14 allows
0.252 ns of lag and 0.311 ns of lead of ``cfg_clk`` at the fast corner.

5. R41: ``make signoff`` in R40's folders
=========================================

R41 ran ``make signoff`` at commit 5bbbaed in R40's build folders, whose
stamps left release 2.0 and release 1.0 as R40 built them. Its build
step built releases 1.1 and 1.2, and wrote the views of all four
releases again. Before its sign-off runs began, the checkout was brought
to commit 4b860b6, which adds F14's views, figures and pending rows and
changes no stage input and not the Makefile.

``scripts/release_hashes.sh`` found releases 1.0, 1.1 and 1.2 equal to
the byte to ``views/release_1_0.sha256`` and the ``release.sha256`` of
``views/release_1_1/`` and ``views/release_1_2/``, and
``scripts/frozen_except.py`` wrote release 1.2's frozen exceptions from
the build equal to ``signoff/acic_rel12_frozen.toml``. These are the
comparisons of ``make releases``, run by hand on R41's files.

.. table:: Sign-off runs of R41

   =====  ====================  ==================================================  ================
   Run    Configuration         Verdict                                             Own checks
   =====  ====================  ==================================================  ================
   S40    ``acic.toml``         SIGNOFF PASS: 30 passed; not applicable: lock,      all pass
                                frozen, levels, faults
   S41    ``acic_eco.toml``     SIGNOFF PASS: 31 passed; not applicable: lock,      all pass
                                levels, faults
   S42    ``acic_rel12.toml``   SIGNOFF PASS: 31 passed; not applicable: lock,      all pass
                                levels, faults
   S43    ``acic_rel20.toml``   SIGNOFF FAIL: 29 passed; failed: slack, goals;      all pass
                                not applicable: lock, levels, faults
   =====  ====================  ==================================================  ================

S43 failed only on release 2.0's setup miss of section 4, both items of
which stand in ``signoff/pending``; its ``record`` and ``rebuilt`` checks
passed on the figures and views that S39 and F14 gave. ``make signoff``
then ended with its summary::

   make signoff: verdicts
     build/acic/logs/signoff.log        SIGNOFF PASS acic: 30 passed; not applicable: lock, frozen, levels, faults
     build/acic_eco/logs/signoff.log    SIGNOFF PASS acic_eco: 31 passed; not applicable: lock, levels, faults
     build/acic_rel12/logs/signoff.log  SIGNOFF PASS acic_rel12: 31 passed; not applicable: lock, levels, faults
     build/acic_rel20/logs/signoff.log  SIGNOFF FAIL acic_rel20 (not signed off): 29 passed; failed: slack, goals; not applicable: lock, levels, faults
   make signoff: own checks that failed
     none
   make signoff: exit status 1

Every own check of the four releases passed, among them release 2.0's
floorplan check. On F14 the latest sink is 2.624 ns from the clock pins
at the slow corner (limit 2.7 ns) and the skew 0.579 ns (limit 0.6 ns);
at the fast corner they are 1.125 and 0.236 ns. Hold cells are 883, 1.57%
of the cell area, and utilization goes from 54.90% to 60.23%. The lock
check was not applicable, since the clone has no lock folder beside it.

Not run: a second build of release 2.0 compared to F14 to the byte, and
``make signoff`` from a clean checkout of the commit that carries this
record; R41 reused R40's build folders, whose stage inputs the later
commits leave unchanged.
