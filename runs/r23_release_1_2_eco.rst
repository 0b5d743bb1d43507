.. ===========================================================================
.. r23_release_1_2_eco.rst  First ECO attempts of release 1.2
.. ===========================================================================

==================================================
F3 to F7 and E17 to E23  Release 1.2 ECO attempts
==================================================

Release 1.2 is to meet every target on the kit's cell Liberty as a
timing ECO on release 1.1's final database (run record R22 gives the 17
failing endpoints and their causes). This record gives the attempts of
the first session, all on F1's database in the project's build folder
at six threads. None of them has reached SIGNOFF PASS yet; the last
figures and what is left are in section 5. The runs were made by hand
with the stage scripts of the commit named in the run table, not by
``make``, whose stages run at eight threads; their databases stand for
no release.

1. The second patch
===================

``eco/branch_depth.patch`` applies after ``eco/weak_count.patch``. It
takes the two logic-depth classes of R22 at their cause:

- The tap that each energy step adds, its sign and the initial flag are
  found from the next cycle's count and pass and registered
  (``tap_select[5:0]``, ``tap_initial``, ``tap_subtract``), so that the
  expected sample's 15-bit add starts from flops. ``start`` loads count
  0's values. The registers have no reset, since they are found anew in
  every cycle; the first trial with a reset joined eight new reset loads
  to the core reset's buffer tree, whose recovery paths then missed by
  0.374 ns (F6).
- The 12-bit squares are summed as rows, the diagonal and one row for
  each bit of the bits above it: 78 partial-product bits against the 144
  of a 12 x 12 array. A standalone trial (two registers around one
  square, no wires, slow corner, the flow's synthesis script) gave
  +3.37 ns of slack for the rows against +1.47 ns for the multiplier,
  and 521 cells against 739. The same trial on the dot product's signed
  10 x 12 multiply gave rows no gain (+2.06 ns against +2.23 ns, 1,013
  cells against 717), so the dot products keep their multiplier.

The function and the cycle counts are unchanged. The sign-off bench of
release 1.2's configuration passed all 9 runs bit-exact, with 2,094
burst and 22,339 timeslot cycles as in release 1.1 (run B1). The
findings of the patch's review are rows 37 and 38 of the design review.

2. The plan
===========

A fresh synthesis names its gates anew, so the plan is made against
release 1.1's final netlist, whose names are the layout's: a plan
against release 1.1's synthesized netlist stopped at its first reused
gate, which the layout does not hold (F3). ``flow/eco_cones.py`` now
reads both netlist styles statement by statement, takes the layout's
clock gate copies (``NAME_partN``) for their gate and its scan flops for
their synthesized twins, and leaves the scan outputs out. Release 1.1's
plan, made again with it, is equal to the byte. The squares keep their
function, so their registers are named with ``--rebuild``
(``eco/branch_depth.rebuild``), and their cones are copied whole::

   eco_cones: 74 changed, 8 added registers, 0 changed output ports,
   1437 logic cells copied, 23 signals reused, 1445 new nets, 228 boundary nets

3. The function stage
=====================

``flow/eco_function.tcl`` ran with ``ECO_TAG=rel12``. Its trials are
given below, with the timing of the result from ``scripts/timing_probe.tcl``
on the stage's own extraction (slow corner, functional mode).

.. table:: Function stage trials

   ====  ===============================================  ===================================================
   Run   Change                                           Result
   ====  ===============================================  ===================================================
   F3    Plan against release 1.1's synthesized netlist   Stopped: ``_34869_/Y has no net`` in the layout
   F4    Plan against the final netlist                   Stopped: every net of the core reset near the new
                                                          registers was at the fanout limit of 8
   F5    A full net's signal taken from its whole         Stopped: the resizer could not buffer a new net
         buffer tree                                      before a start cell's held pin (RSZ-3006)
   F6    Start cells that load a new net left free        Routed. -4.388 ns, TNS -70.09 ns, 78 failing: the
                                                          1,445 cells, placed at the means of their pins,
                                                          gathered and were scattered by legalization (nets
                                                          of 90 fF on one load)
   F7    Registers without reset; the new cells spread    Routed. -0.310 ns, TNS -0.751 ns, 13 failing; fast
         by global placement with every start cell        hold +0.007 ns. The squares and the core reset
         locked (``ECO_GLOBAL_PLACE=1``), the fences      pass; ``sum_i[14]`` misses by 0.310 ns
         lifted around it
   ====  ===============================================  ===================================================

The global placer diverged (GPL-0304) while the channel fences held no
movable cell; lifted, as the antenna repair lifts them, it spread the
1,445 cells in 30 s, and TNS on placement estimates fell from -37.2 ns
to -15.0 ns before sizing. F7 removed 2,041 cells of release 1.1, added
1,515 and routed 1,816 nets again.

4. The timing stage
===================

``flow/eco_timing.tcl`` times the database on its own extraction read
before the constraints. On F7 it read -0.3104 ns and TNS -0.7516 ns,
against the probe's -0.3104 ns and -0.7512 ns. Its steps and trials
follow.

.. table:: Timing stage trials on F7

   ====  ====================================================  ==================================================
   Run   Change                                                Result
   ====  ====================================================  ==================================================
   E17   Sizing on the failing paths                           Stopped: path objects read after a change
                                                               (assertion in the timer)
   E18   Paths read whole before any change                    No size kept in 1,579 trials: each size was
                                                               listed once for each corner's library
   E19   Sizes listed once                                     138 cells resized; stopped in the hold step, again
                                                               on stale path objects
   E20   Hold step reads pin names first                       Stopped at the final placement check: delay
                                                               cells for channel registers had joined a fence
                                                               after legalization
   E21   New cells that serve one channel join its group       Routed. Probe: -0.128 ns, TNS -0.292 ns, 6 failing;
         before legalization; a resized cell that moves        fast hold +0.041 ns. ``finish.tcl`` then found 17
         over 10 um keeps its old size                         cells off their rows' orientation and 6 nets
                                                               without wires
   E22   E21 and loads off the path moved behind a buffer      Routed. Probe: -0.127 ns, TNS -0.520 ns, 8 failing,
         where a stage's cell has no stronger size             3 of them new in the estimator behind the buffers
   E23   E21 with routing started before any change and the    Stopped by hand after 62 stubborn-tile passes (about
         undone cells' orientation restored                    100 minutes of detailed routing) with 2 violations left
   ====  ====================================================  ==================================================

The buffers of E22 were judged on nets that had no parasitics yet, and
they cost the loads they took more than the timer saw, so that step is
no longer in the stage. E21's missing wires were delay-cell outputs made
before the incremental global route began, and its misplaced cells were
resized cells moved back without their orientation; E23 fixes both.
The capture-clock step delayed no register that still missed: the
worst, ``imaginary_part[42]``, is clocked at 2.551 ns, within 0.010 ns of
the latest sink and above the bound of 2.526 ns that the skew limit of
0.6 ns leaves with the step's margin.

5. State and what is left
=========================

The best routed result is E21, on the probe (run T4) and on its own
extraction. It is not valid for sign-off as it stands (section 4).

.. table:: Failing endpoints after E21, slow corner, functional mode (T4)

   ========  ===========  ===============================================
   Slack     Cause        Endpoint
   ========  ===========  ===============================================
   -0.1283   drive/wire   ``u_branch.imaginary_part[42]``
   -0.0593   drive/wire   ``g_lane[1].u_lane.branch_sum_q[38]``
   -0.0366   drive/wire   ``g_lane[1].u_lane.branch_sum_q[39]``
   -0.0329   clock        ``g_lane[3].u_lane.branch_sum_q[58]``
   -0.0227   drive/wire   ``u_branch.imaginary_part[43]``
   -0.0122   clock        ``u_detector.energy[14]``
   ========  ===========  ===============================================

Hold at the fast corner is +0.041 ns in both modes, shift setup
+16.51 ns, and the other corners pass. Left for the next runs:

- E23's routing, which began from 1,008 violations (E21: 421) and did
  not converge; its cause is not yet found. Then a second timing round
  on the first round's
  extraction (``make rel12-timing`` runs two), so that sizes are judged
  on wires that exist.
- The dot product's multiply (``imaginary_part[42]``, 38 cells, most of
  it ``sg13g2_xor2_1`` and ``sg13g2_xnor2_1`` stages, which have no
  stronger size) and lane 1's branch sums: after three different
  attempts (sizing, capture clock, load splitting) they still miss, so
  the next attempt is the rebuild of the base flow that the release plan
  names, unless a second timing round closes them.
- The frozen exceptions (``make rel12-frozen``), the goals from the
  plan's size, the full sign-off run and the clean-checkout build.

6. Releases 1.0 and 1.1 from a clean clone
==========================================

R27 is a clean clone of main with an empty build folder at eight
threads. ``make views eco-views`` at commit 6f1f517 built releases 1.0
and 1.1, and ``scripts/release_hashes.sh`` found all ten listed files of
each equal to R26's to the byte (final database, netlist, DEF, scan
chains, LEF, Liberty and SDC views). The clone was then brought to commit
b589cad, whose ECO scripts take release 1.2's options, and
``make eco-views`` ran release 1.1's source, synthesis, plan and function
stages again; both releases' files again equal R26's to the byte. In the
project's build folder, release 1.1's function stage run again with the
changed scripts wrote ``5_3_eco.odb`` equal to F1's as well.
