.. ===========================================================================
.. r15_capture_clocks.rst  Build of main, trunk wires and late capture clocks
.. ===========================================================================

===================================================================
R15  Build of main, the ECO's trunk wires and late capture clocks
===================================================================

R15 is the third build of the whole design by ``make signoff`` from a
clean clone, with no override, at commit 3367fb3 and eight threads. It
carries the RTL of design review findings 33 and 35, the loop region, the
fences on the site grid with the first site beyond each blocked, and the
trunk rule kept through global routing. It ran through the ECO and the
final stage, and the views stopped on trunk drivers that the extraction
had left apart from their wires. Sign-off run S5 on its final database
found those trunk nets open. R16 and R17 carried R15's build on from its
routed database with the ECO of commits 1e9dfcd and e2e9a0a, which delay
the clocks of failing capture registers and route the trunk again, and
R17 reached the sign-off command (run S6). Trial T10 tried two RTL
changes at three threads, and three synthesis probes tried the mapping of
the arithmetic.

1. Stages of R15
================

The stages below ran in one make command. Timing is at the slow corner
with maximum RC; placement uses ideal clocks.

.. table:: Stages of R15

   ==============  ===================================================================  ==========
   Stage           Result                                                               Time
   ==============  ===================================================================  ==========
   Synthesis       38,901 cells, 7,628 flops, starting utilization 54.97%               2 min
   Placement       -0.451 ns, TNS -20.7 ns; 529 chained rebuffer cells removed          13 min
   Clock tree      -0.516 ns, TNS -7.0 ns; 247 chained rebuffer cells removed           14 min
   Global route    overflow 0, no net lost the trunk rule; -1.11 ns, TNS -137.9 ns      19 min
   Detailed route  0 violations; antenna nets 30, then 4, then 0 (60 diodes)            78 min
   ECO             extracted -0.493 ns, TNS -9.09 ns; 46 sized, 15 hold buffers         32 min
   Final           GDS, DEF and three SPEF files                                        4 min
   Views           stopped: 91 loaded drivers without parasitics at the slow corner     1 min
   ==============  ===================================================================  ==========

Cells moved from the stack numbered 125 after global placement, 26 after
repair, 2 at the first legalization of the clock stage and none after.
The ECO's final placement check passed: the blocked site beyond each
fence kept every antenna diode of the route's and the ECO's repair rounds
inside or outside a fence, as intended.

2. Setup by class
=================

The table gives the worst setup slack by endpoint class from
``scripts/slack_classes.tcl``. The placement column was read on trial
T10a, a clone of the same commit run at three threads, whose placement and
clock-stage reports equal R15's to the last digit. The global-route column
uses a fresh global route of R15's database, and the routed column the
ECO's own extraction of R15's routed database.

.. table:: Worst setup slack by class, R15, ns

   ==============  ==========  ============  ==========
   Class           Placement   Global route  Routed
   ==============  ==========  ============  ==========
   Register file   -0.320      -0.607        -0.138
   ACS lanes       -0.451      -0.693        -0.343
   Trellis         -0.303      -0.552        -0.093
   Branch unit     -0.148      -1.100        -0.317
   Estimator       -0.159      -1.069        -0.233
   Energy output   -0.397      -1.096        -0.493
   Burst ports     .           .             -0.370
   Stream input    .           .             -0.486
   All             -0.451      -1.110        -0.493
   ==============  ==========  ============  ==========

The routed database misses on 77 endpoints with TNS -9.09 ns, against
-1.642 ns and TNS -172.5 ns on R12. The global-route estimate again reads
about 0.6 ns worse than the extraction. The worst paths are arithmetic,
each a long carry chain: the branch unit's power sum into
``u_detector.energy[15]`` (two 24-bit squares added and saturated), its
expected-sample sum into ``sum_q[14]``, its 12-bit squares, and the
estimator's 8 x 15 partial products. Synthesis maps each unit as one
network, and ABC recovers area on every path shorter than the unit's
slowest one, so these adders come out as ripple carries (section 5).

3. ECO and the trunk wires
==========================

The ECO's repair buffered 26 nets (4 over slew, 13 over fanout, 10 over
capacitance) and sized 46 cells, which left the worst path at -0.493 ns,
and inserted 15 hold buffers. Its detailed route and antenna round ended
clean. The extraction after the ECO then read -0.955 ns, and the views
stopped:

.. code-block:: text

   Error: views.tcl, 84 views: parasitics of slow leave 91 loaded drivers unannotated, first cfg_clk_trunk_buffer_210/X

Every net of the ECO's database has wires. The parasitic annotation of the
routed database before the ECO has no partially annotated driver, and the
one after it has 32, every one a trunk driver such as
``cfg_clk_trunk_buffer_210``. In the SPEF of its net the driver's pin
connects to one node that no resistor joins to the rest of the net. The
ECO's detailed route had rerouted the trunk nets beside its changes, and
the wires of those nets now use the trunk rule's layer rules on Metal1
and Metal2 (twice the width), which the first route had not used; the
first route used the rule on Metal3 and Metal4 alone. The worst path after the ECO, -0.955 ns into
``u_detector.u_regfile.bank[487]``, runs through two ``sg13g2_buf_1``
fanout buffers that the ECO's repair had added (section 6), and its
capture clock arrives 0.24 ns before its launch clock, behind trunk nets
left partly unannotated.

Sign-off run S5 on R15's final database settled that the wires were open,
not only unextracted. Its routing checks read, all on trunk nets:

.. code-block:: text

   fail opens: 32 of 51162 signal nets open: clk_trunk_190 (clk_trunk_buffer_190/X on Metal1 at 1718.340 852.385 um does not reach clock_delay_buffer_14341/A), ...
   fail rules/Min_Area/Metal3: 27 ...
   fail rules/Min_Area/Metal4: 31 ...
   fail rules/Min_Area/Metal5: 2 ...
   fail rules/Metal_Spacing/Metal4: 1 ...

The detailed router's own count after the ECO was 0 violations, so it
does not see these pieces. R16 set the rule's Metal1 and Metal2 width and
spacing to the layers' own before the ECO's detailed route (commit
1e9dfcd). Its ECO then left 8 trunk nets split, and its views stopped in
the same way on 22 pins. The ECO of commit e2e9a0a therefore takes the
rule off every trunk net first and routes the trunk again before its
extraction, so that no rule net is left for its later routing. After its
antenna rounds it extracts once more, routes every net that extraction
splits again from scratch, and stops if one is still split. The same
guard, run alone on R16's ECO database at eight threads, found its 8 split
nets, routed them again without the rule in one detailed route ending
with 0 violations, and then found none split.

Besides the trunk, S5 failed the comparison of the final netlist with the
RTL (``rtl``): 1,203 of 7,627 registers are not shown equal, 4 of them
with a counterexample from the proof (``u_detector.u_branch.magnitude_chain``,
``u_detector.u_branch.next_word``, ``u_estimator.matrix_row`` and
``u_estimator.response_enable``) and 1,199 that differ in the random runs,
mostly the register file, the trellis results and the lanes. The same
check passed on R11 (7,504 of 7,615 proved, the rest by random runs). The
gate-level simulation of every bench run on the same netlist passed, and
so did the comparison with the synthesized netlist (``equiv``). The cause
was not found in this round. The check lists 93 registers of the RTL
without a partner in the netlist, among them copies that synthesis merged
(``branch_sum_q[19]`` of lanes 1 to 3), and 31 of the netlist without one
in the RTL (``u_detector.mem_word``). S5 also read setup at -0.752 ns (14
endpoints) and fast-corner hold at -0.015 ns (2 endpoints, the input
``s_axis_tuser[1]`` into ``u_stream_in.fill_carrier[1]``), with the open
trunk nets, 4 pins over slew and 1 over capacitance. IR drop, power,
gate-level simulation, antennas and the placement checks passed.

4. Late capture clocks
======================

Most of R15's failing registers launch paths with several nanoseconds to
spare and hold with 0.13 to 0.5 ns. The ECO now delays the clock of each
register whose data pin misses setup, one ``sg13g2_buf_1`` at a time at
its clock pin, up to four, and takes a buffer out again when it would
bring the register's latency above the latest allowed sink, a path that
it launches within 0.05 ns of failing, or a hold or removal check of its
own within 0.05 ns (``flow/skew.tcl``). The latest allowed sink is the
earliest sink plus the 0.6 ns skew limit, less 0.05 ns, and at most
2.7 ns less 0.05 ns: 2.494 ns on R15, set by the burst SRAM clock pins at
1.944 ns. The scan data pin is left out of the hold bound, since the hold
repair that follows buffers the short path from the previous register of
the chain alone.

On R15's routed database with its extraction, in a session of its own,
the step delayed 76 registers by 120 buffers and took setup from -0.493 ns
to -0.333 ns and TNS from -9.09 ns to -2.19 ns, with the fast corner's
hold unchanged at -0.060 ns. The latest-sink bound stopped it 18 times,
the launched paths once, hold never. In the ECO itself (run E4, four
threads, before the trunk fix) it delayed 81 registers by 129 buffers,
and the sizing that follows left -0.333 ns on 23 endpoints (TNS -1.7 ns)
before the detailed route.

5. Trials on the arithmetic
===========================

Trial T10 carried two RTL changes, each bit-exact on every bench run with
the same cycle counts, proven equivalent to the RTL of 3367fb3 by
induction in Yosys, and read by a reviewer new to them, who found no fault
in the RTL. The first registers the branch unit's energy-sequence select a
cycle ahead (5 flops), the second splits the CFAR detector's span and
reference sums at bit 16 with the lower carry registered (2 flops). They
stand on branches of their own and were not merged, because the netlist
did not improve:

.. table:: Trial T10 against R15, slow corner, ns

   ==============  ==========  ==========  ============  ============
   Stage           R15         T10         R15 TNS       T10 TNS
   ==============  ==========  ==========  ============  ============
   Placement       -0.451      -0.369      -20.7         -13.8
   Clock tree      -0.516      -0.515      -7.0          -5.3
   Global route    -1.110      -1.327      -137.9        -145.3
   ==============  ==========  ==========  ============  ============

At T10's global route the branch unit went from -1.100 to -0.904 ns and
the energy output from -1.096 to -0.420 ns, while the estimator went from
-1.069 to -1.327 ns on its partial products, which neither change
touched. On the synthesized netlist alone the first change moved the
select's control part from 3.55 to 2.47 ns and the negate and add that
follow it from 3.34 to 4.28 ns, because ABC mapped them anew. Any change in
a unit remaps the whole unit: the detector's area moved by 567 um2 with
no change to its RTL.

Three synthesis probes looked at the mapping itself, at synthesis and
placement only.

.. table:: Synthesis probes on the RTL of 3367fb3

   =========================================  ==============  ===========================
   Probe                                      Scan area um2   Result
   =========================================  ==============  ===========================
   R15 as built                               776,553         placement -0.451 ns
   Every submodule mapped on its own          795,116         +18,563 um2, over the bound
   Branch unit and CFAR mapped on their own   783,555         +7,002 um2, over the bound
   ABC ``map -D 5000``                        774,685         placement -0.401 ns
   =========================================  ==============  ===========================

ABC's delay for the detector as one network is 32.7 ns of its own units,
and 16.3 ns for the branch unit alone, so every adder of the detector is
mapped against the slowest path of the whole unit. Mapping units apart
costs the merges across their boundaries, far more than the 831 um2 that
the starting utilization's bound leaves. A delay target below the best
delay that ABC finds changes only the small units.

6. R16 and R17
==============

R16 and R17 carried R15's build folder on at commits 1e9dfcd and e2e9a0a,
in a clone of each commit at eight threads. The stages up to detailed
routing were not run again, because their inputs are the same by content,
so the make command went on from the ECO.

.. table:: ECO of R16 and R17, flow's extraction, slow corner

   ====================================  ======================  ======================
   Figure                                R16 (1e9dfcd)           R17 (e2e9a0a)
   ====================================  ======================  ======================
   Trunk nets routed again, no rule      none                    105
   Before the ECO                        -0.493 ns, TNS -9.09    -0.492 ns, TNS -9.02
   Late capture clocks                   81 registers, 129       80 registers, 127
                                         buffers                 buffers
   Buffered by repair_design             26 nets                 26 nets
   After sizing, before routing          not read                -0.332 ns, TNS -1.7
   Hold buffers                          .                       16
   Split nets after routing              8 (views stopped)       0
   After the ECO, extracted              -0.848 ns, TNS -6.16    -0.902 ns, TNS -7.33
   Fast hold after the ECO               -0.038 ns               -0.033 ns
   ====================================  ======================  ======================

R17's ECO ended with no split net and its views were written. Its
extracted setup after the ECO is worse than before it, and the worst path
shows why: ``repair_design``, which the ECO runs first for fanout, slew
and capacitance, buffered the net into ``u_detector.u_regfile.bank[103]``
with two ``sg13g2_buf_1`` cells driving 7 and 8 loads at 0.80 and 0.52 ns
of slew (1.30 ns between them). Its new nets have no parasitics until the
ECO routes and extracts them, so the sizing that follows read them as
short and left the weak cells in place. The ECO's -0.332 ns before its
routing is therefore optimistic, and the late capture clocks' gain on the
failing registers is hidden behind these paths.

Sign-off run S6, the one that ``make signoff`` started on R17, and S7, the
same command again with ``--record``, read the figures below. The trunk
that the ECO routed again has no open and no unannotated net, and the
comparison of the final netlist with the RTL passes (7 of 7 items, 110
of 25,124 compare points on random cycles), so S5's failure of that
check followed from the open trunk.

.. table:: Sign-off run S6 on R17

   ==================================  ==========================================================
   Figure                              Value
   ==================================  ==========================================================
   Verdict                             SIGNOFF FAIL: drc, rebuilt, record failed; slack and
                                       electrical open (the pending items)
   Setup, func, slow corner            -0.699 ns, 9 of 16,040 endpoints, TNS -4.535 ns
   Setup, typ and fast corners         +1.608 ns and +2.349 ns
   Setup, shift, slow corner           +16.187 ns
   Hold, worst of every mode and       +0.018 ns (fast corner, into the coefficient SRAM's data)
   corner
   Slew and capacitance, slow corner   4 pins over slew (worst 2.548 ns against 2.507 ns), 1 over
                                       capacitance (307.7 fF against 300 fF); fanout met
   Antennas, routing, parasitics       pass
   DRC                                 12 pSD.b markers at the east edge of fence A
   LVS                                 clean (SRAMs as black boxes)
   Static IR drop, VDD and VSS         0.100% and 0.092%
   Power at the workload               41.6 mW, typical corner
   Gate-level simulation, equivalence  pass
   ==================================  ==========================================================

The project's own checks on R17's final database gave the following.

.. table:: Own checks on R17

   ==================================  ==========================================================
   Check                               Result
   ==================================  ==========================================================
   Clock, slow                         1.970 / 2.268 / 2.642 ns, skew 0.672 ns (fails 0.6 ns)
   Clock, typical                      1.276 / 1.448 / 1.687 ns, skew 0.411 ns
   Clock, fast                         0.880 / 0.983 / 1.129 ns, skew 0.249 ns
   Hold buffers                        738 cells, 1.26% of the standard-cell area
   Utilization                         54.97% starting, 61.93% final
   Floorplan and fences                728 of 728
   Merged SRAM stack DRC               no marker at the stack (16 inside the SRAMs, as in the
                                       kit layout alone)
   Scan shift, reset, views            pass (8 chains, 7,628 flops; 40 view checks)
   Current density                     pass, worst Metal1 at 33.8% of its limit
   ==================================  ==========================================================

The 12 DRC markers (pSD.b, minimum pSD space 0.31 um) all stand at x =
796.12 to 796.16 um, on the east edge of channel fence A, as in S5. The
one site beyond each fence is blocked so that no cell can cross the edge
(commit 34e83bf), and the filler placement leaves it empty, so the pSD of
the cells on either side of the gap comes within 0.31 um. The rebuilt
check compared S6 with the Liberty views of R11, since R17's were
committed after it, and the record check with R11's recorded figures,
which S7 renewed.

The slow corner's latest sink is ``u_burst_mem.g_port[1].data[9]``, a
port register whose clock the ECO delayed: its step bounded the register
at 2.493 ns on its own timing, in which the new clock buffers' nets had no
parasitics, and the extraction after routing reads 2.642 ns. The final
database holds 51,491 cells without fill: 38,911 logic, 2,776 ties, 5,158
repair buffers (757 rebuffer), 3,660 clock-tree cells (127 of them the
ECO's late-clock buffers), 738 hold cells, 240 diodes and 8 scan output
buffers (``scripts/cell_classes.tcl``).

7. What was not run
===================

T10 and the synthesis probes were not routed. The cause of the 0.6 ns
between the global-route estimate and the extraction was not found. The
launch side of the failing paths (clocks earlier at their start
registers) was not tried. The two faults of R17's ECO, the fanout buffers
sized without parasitics and the late clocks bounded without them, were
found after R17 and are not yet mended, so no ECO with both mended has
run. R16's ECO log was overwritten by R17's in the same build folder, so
its figures before routing are not given.
