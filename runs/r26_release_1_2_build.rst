.. ===========================================================================
.. r26_release_1_2_build.rst  Release 1.2: a repeatable build from a clean clone
.. ===========================================================================

=========================================================
R32 to S33  Release 1.2: a repeatable build by ``make``
=========================================================

Run record R25 left release 1.2 signed off on E34, a build made by hand,
and found that release 1.2's function stage gave a different database in
each of three runs at eight threads. This record gives the cause, the
fix, and release 1.2 built by ``make`` from a clean clone and signed
off. The machine of this session started with an empty build folder, so
every release was built again.

1. Why the function stage did not repeat
========================================

Cause
-----

The database handles that OpenROAD gives Tcl (``_<address>_p_odb__dbNet``
and the timer's pin handles) spell the object's memory address, which
differs from one run to the next. Two lists in ``flow/eco_function.tcl``
were sorted by handle with ``lsort -unique``:

- the nets that the change shares with release 1.1's layout, whose new
  loads are then joined, one net after the other, to the nearest net of
  the same signal with room under the fanout limit of 8;
- the change's endpoints, from which the hold step takes the short
  inputs and inserts a delay cell at each, naming them in that order.

Both orders therefore followed the addresses of the run. The cause was
found by reading the script; it was not isolated by a run that varied
one thing at a time.

Fix
---

With ``ECO_NAME_ORDER=1``, which release 1.2's recipe sets, both lists
are taken in name order (commit 68da5a9). Release 1.1's stage runs
without it and keeps the handle order of its release build, which gave
the same database in builds R26 and R29 to R31; changing its order
could change release 1.1's bytes.

2. Changes to the recipes
=========================

- ``make signoff`` writes release 1.2's frozen exceptions from the
  build's own change reports into the build folder and fails unless
  they equal ``signoff/acic_rel12_frozen.toml``, which the sign-off
  reads. It runs release 1.2's sign-off with ``--release``, so that the
  one run gives the release bars' verdict (commit 68da5a9).
- The timing stage runs three rounds instead of two, each on the routed
  extraction of the round before (commit 4e03aab). E34's second round
  ended 27 ps inside the stage's setup margin of 60 ps.

3. Releases 1.0 and 1.1 from a clean clone (R32)
================================================

R32 is a clean clone of main, in a build folder of its own, on a
machine whose build folders were empty. It was cloned at commit 9f54482,
and ``make views eco-views`` was started at eight threads; commits
68da5a9 and 4e03aab were pulled into it while release 1.0's stages ran,
before ``make`` reached any stage that reads the files that they
change. Release 1.0's stages ran from 00:01 to 01:27 and release 1.1's
ECO and views ended at 01:59. ``scripts/release_hashes.sh check`` found
all ten files of each release equal to the byte to
``views/release_1_0.sha256`` and ``views/release_1_1/release.sha256``.
Release 1.1's function stage, run with commit 68da5a9's script and
without ``ECO_NAME_ORDER``, wrote ``5_3_eco.odb`` with SHA-256
``930c9304...``, as before.

4. The function stage repeats (E35 and F11)
===========================================

E35 is ``make rel12-views`` in R32's clone at eight threads, started at
02:00 on the releases of section 3. F11 is ``make rel12-function`` at
eight threads (under ``nice``) in the project's build folder, started at
the same time on copies of R32's release 1.0 and 1.1 folders. The two
function stages ran side by side and wrote the same database to the
byte (SHA-256 ``abbfb496...``, 89,532,283 bytes), and the same change
report. Release 1.2's synthesized netlist and the cone plan were equal
as well (``2a74d88b...`` and ``a4c85f91...``).

.. table:: Function stage E35 (equal in F11)

   ==============================  ==========
   Figure                          E35
   ==============================  ==========
   Plan cells copied               3,851 (28 registers)
   Cells added, stage's report     4,033
   Start cells removed             4,416
   Register pins joined            200
   New registers in scan chains    28
   Start cells moved               1
   Nets routed again               4,660
   Setup at routing, stage's own   -0.789 ns
   Fast hold at routing            -0.011 ns
   ==============================  ==========

Only one pair of runs was compared, so this shows the stage repeating
once, with both runs at eight threads on the same machine.

5. The timing rounds and the final database (E35, E36, T7)
==========================================================

E35's timing stage ran its three rounds from 02:16 to about 02:50,
and its finish, extraction, probe and views followed. E36 is the rest of
``make rel12-final`` and ``make rel12-views`` in the project's build
folder after F11, beside E35. Each round's database, each change
report, the final database, ``final.v``, ``final.def``, the scan chains
and the LEF, Liberty, netlist and SDC views of E36 equal E35's to the
byte (final database ``106a92a0...``). The SPEF files differ in their
date line only. T7 is ``scripts/timing_probe.tcl`` on E35's final
database, one mode and corner a session, as ``make rel12-final`` runs
it; E36's probe read the same figures.

.. table:: Timing rounds of E35, slow corner, functional mode, ns

   ===========================  ========  ========  =======  ===========
   Point                        WNS       TNS       Failing  Fast hold
   ===========================  ========  ========  =======  ===========
   Round 1, before              -0.984    -31.792   75       +0.005
   Round 1, sized               -0.048    -0.075    2        +0.005
   Round 1, launch clocks       +0.056    0         0        +0.005
   Round 1, hold cells          +0.056    0         0        +0.040
   Round 1, legalized           +0.015    0         0        +0.040
   Round 2, before (routed)     +0.005    0         0        +0.038
   Round 2, legalized           +0.027    0         0        +0.041
   Round 3, before (routed)     +0.027    0         0        +0.041
   Round 3, legalized           +0.033    0         0        +0.041
   Final database (T7)          +0.034    0         0        +0.041
   ===========================  ========  ========  =======  ===========

.. table:: Changes of each timing round of E35

   =======  =======  ===========  ==========  ===========  ======
   Round    Resized  Cells added  Registers   Hold inputs  Nets
                                  launched    delayed      routed
   =======  =======  ===========  ==========  ===========  ======
   1        182      44           26          16           690
   2        14       4            3           1            54
   3        3        2            2           0            13
   =======  =======  ===========  ==========  ===========  ======

In round 1, 19 sized cells kept their old sizes after a move over the
limit, and legalization shifted 72 of release 1.2's own cells; in round
2, 13 and 2; in round 3, 7 and 1. Every round routed to no violation.
The third round gained 6 ps at the slow corner. The margin left is 34 ps
for setup at the slow corner and 41 ps for hold at the fast corner,
against the stage's margins of 60 ps and 40 ps.

.. table:: Final timing of E35 (T7), ns

   =====  ======  ========  =======
   Mode   Corner  Setup     Hold
   =====  ======  ========  =======
   func   slow    +0.034    +0.158
   func   typ     +1.710    +0.087
   func   fast    +2.383    +0.041
   shift  slow    +16.518   +0.158
   shift  typ     +17.710   +0.087
   shift  fast    +18.383   +0.041
   =====  ======  ========  =======

``make rel12-frozen`` wrote the frozen exceptions from E35's change
reports: 4,416 removed cells, 95 resized or moved, 28 registers and 34
buffers added to the clock tree, and 31 registers clocked from higher
up it. They and the LEF and Liberty views of E35 are committed.

6. Sign-off: the partial record run S32 and ``make signoff`` S33
================================================================

S32 ran the sign-off command's bench, size, placement, routing, power,
slack, exception and SDC checks on E36 with ``--record``, at 14 jobs
from 02:59 to 03:03, and renewed 15 figures in ``runs/signoff.csv``::

   SIGNOFF PARTIAL acic_rel12 (not signed off): 8 passed; not applicable: record

Commit 1711c4c added E35's LEF and Liberty views to
``views/release_1_2/``, the frozen exceptions of section 5 and S32's
figures, and was pulled into R32. ``make signoff`` in R32 (03:05 to
03:35) rewrote the three releases' views without running any stage
again, found releases 1.0 and 1.1 equal to their release build to the
byte, found the frozen exceptions that it wrote from E35's change
reports equal to the committed ones, and ran S33 at 12 jobs with the own
checks beside it::

   SIGNOFF PASS acic_rel12: 31 passed; not applicable: lock, levels, faults

It exited without an error. Lock had nothing to compare, as the clone
has no lock folder beside it. DRC took 622 s, with the kit's extra rules
left out by the release bars. ``frozen`` passed its 7 items, with no
listed name that matched no change, and ``record`` its 19.

.. table:: Figures of S33

   ============================  ===================================
   Figure                        S33
   ============================  ===================================
   Setup, slowest corner         +0.0342 ns (func, slow)
   Hold, worst                   +0.0405 ns (fast)
   Cells added                   4,083 (goal at most 5,777)
   Cells removed                 4,416
   Cells resized                 143
   Cells moved                   95 (goal at most 192)
   Nets rerouted                 9,981 (goal at most 12,259)
   Standard-cell area            956,762 um2
   Power at the workload         42.40 mW (typical corner)
   Static IR drop, VDD / VSS     0.1025% / 0.092%
   Worst capacitance             264.5 fF of 300 fF
   Mutants caught                28 of 30, 19 of 20 in control
   ============================  ===================================

.. table:: Clock insertion and skew of E35, own check in S33, ns

   =======  ================  ======  ======
   Corner   Insertion, max    Skew    Min
   =======  ================  ======  ======
   slow     2.558             0.572   1.986
   typ      1.632             0.345   1.287
   fast     1.125             0.235   0.890
   =======  ================  ======  ======

Every own check passed: these, the hold-buffer share (775 cells, 1.32%),
the utilization (54.97% at the start, 61.86% final), the path
exceptions in both modes, the scan shift of eight chains (7,670 flops),
the reset check, the views, the abstract's antenna figures, the
floorplan and fences, the DRC of the merged burst SRAM stack and the DC
current density.

7. A fourth round (E37)
=======================

E37 is one more round of ``flow/eco_timing.tcl`` on E36's
``5_3_eco.odb``, by hand at eight threads under ``nice``, in a folder
outside the project's build folder, with the four change reports as
``ECO_ADDED``, to see whether more rounds would widen the setup margin.
It read +0.034 ns before its changes, tried 54 sizes and kept 4, all of
which moved over their limit in legalization and went back to their old
sizes; the launch step advanced none of the three registers that it
tried. It changed nothing and routed no net. The stage has reached a
fixed point at +0.034 ns, on the estimator's ``operand_data`` to
``part_high`` paths: the sizes that would gain need more room than the
move limits give (10 um for release 1.1's cells, 40 um for release
1.2's own). The stage's log does not name the four cells, so which of
the two kinds they are was not read. E37's database was not used.

8. What was not run
===================

- A second ``make signoff`` from a clean checkout of the commit that
  holds E35's views and exceptions, from the start. R32 was brought to
  that commit before its sign-off (sections 3 and 6); between commit
  4e03aab, on which E35 was built, and commit 1711c4c only the committed
  views, exceptions and recorded figures changed, which no stage reads.
- Releases 1.0 and 1.1 were compared to the byte, not signed off again.
- Repeatability at another thread count or on another machine.
- A closure attempt of another kind on the thin setup margin (34 ps at
  the slow corner); E37 shows that more rounds of the same stage do not
  widen it.
