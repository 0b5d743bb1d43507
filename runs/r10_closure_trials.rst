.. ===========================================================================
.. r10_closure_trials.rst  Trials after the first routed pass
.. ===========================================================================

==========================================
R10  Trials after the first routed pass
==========================================

Sign-off run S1 (R09) missed setup at the slow corner by 2.438 ns, while
the flow's own estimates on the same netlist read -0.34 ns at placement
(P12), -0.73 ns after the clock tree (C2) and -1.44 ns at global route
(G5). Four trials on the P13 placement and its netlist looked for the
causes before the rebuild of R11. They ran from the scripts of the
commits named, in build folders of their own, at the thread count given.

.. table:: Trials

   =====  ===================  =======  =========================================================================
   Run    Scripts              Threads  Result
   =====  ===================  =======  =========================================================================
   T1     b01b57e (route),     8        Clock stage, global route, detailed route and ECO of P13. Antenna
          1d67cf5 (clock),              repair on the global route stopped in its own legalization (DPL-0036),
          0989197 (ECO)                 then ran with the fences lifted: 191 antenna nets to 0 before detailed
                                        routing, 33 after it and 0 after one round. Global-route estimate
                                        -1.78 ns at maximum RC without setup repair, -1.93 ns extracted.
   T2     58f1b27 (place)      4        Placement of P13's netlist without the placer's buffers. Setup repair
                                        started at -8.19 ns and was stopped after 10 minutes on one endpoint.
   P14    58f1b27, floorplan   4        Synthesis with the keep fix, placement with the new scripts and the
          of 81ccfef                    old floorplan: -1.078 ns, TNS -102.4 ns. Clock stage -2.06 ns.
   T4     0e65c10              4        ``make ci-flow`` from a copy of the tree, stopped once R11 started.
   =====  ===================  =======  =========================================================================

Extraction against the estimates
================================

The flow estimated wires with the kit's calibration for OpenROAD at
nominal RC for every corner and gave vias 2 ohm a cut. Sign-off extracts
the slow corner at maximum RC and the fast one at minimum RC, about 11%
either side of nominal, and takes via resistance from the technology LEF
(20 ohm a cut). The flow now scales the layer and wire RC per corner alike
and uses the LEF's via resistance, and the route, ECO and finish stages
extract with the same rules and scale the SPEF per corner. On P13's
database the placement estimate moved from -0.34 ns to -0.89 ns with the
new RC alone. The remaining correlation between the global-route estimate,
the flow's extraction and sign-off is given per endpoint class in R11.

Fanout bound paths
==================

T2 showed that placement without the placer's buffers started setup
repair at -8.19 ns. Its worst path began at ``lane_branch_phase[3]`` with a
fanout of 214 and reached all four lanes: synthesis had merged the lanes'
copies of the branch phase into four flops, because the keep rule did not
select registers with a reset (the reader gives them as ``$aldff``). With
the rule fixed the copies survive (16 flops), and P14 places with these
worst slacks by class, from ``scripts/slack_classes.tcl`` at the slow
corner with maximum RC and ideal clocks.

.. table:: P14, worst setup slack by endpoint class at placement

   ================  =========  ===========
   Class             Endpoints  Worst ns
   ================  =========  ===========
   ACS lanes         124        -1.078
   Register file     138        -0.681
   Branch unit       39         -0.978
   Regenerator       22         -0.618
   Estimator         7          -0.384
   Trellis result    13         -0.291
   Burst ports       0          .
   ================  =========  ===========

The lanes' branch sums still missed through a phase copy that drove about
200 operand selects, the branch unit's products through its cycle register
and the regenerator's write data through the final read select and about
2 ns of wire. The RTL of commit e0e6bdf gives each lane a phase copy per
branch sum, the tap selects copies of the cycle, and registers the read
data east of the stack (design review, findings 27 to 29). It passed all
nine bench runs bit-exact (bench run B-fanout: burst 2,094 and timeslot
22,339 cycles) and starts at 54.62% utilization. A reviewer new to the
change traced it at two, four and eight lanes against the requirements and
the specification and found no serious or moderate fault. The four minor
findings were stale figures in the README, the verification notes and the
two-lane row, a missing run record (this one), and an eight-lane margin of
zero cycles that no committed check covers (verification notes, section 2).

Port registers at the mouths
============================

No burst port register misses at P14, against 82 endpoints in S1: the
port registers are held at the east mouth of their channel and the
captures stay beside the read pins (design review, finding 24). A variant
that instead registered every write and request at the mouth in RTL kept
all nine bench runs bit-exact (2,094 and 22,339 cycles, read latency five)
but added 429 flops and started at 55.2% utilization, beyond the two points
allowed, so it was not taken.

Cells that do not serve the function
====================================

P14 dropped the timing-driven placer's estimate buffers
(``-keep_resize_below_overflow 0``), which S1's database held as 7,345 of
its 9,567 repair buffers, and ties are shared among loads within 20 um of
one group: 8,103 ties before sharing and 2,864 after. The repair that
follows global placement inserted 4,162 buffers on 1,188 nets at P14, with
20% slew and capacitance margins. The classes of the final cells are given
in R11.

ECO on the routed database
==========================

On T1's routed database the ECO stage extracted both corners (slow at
-1.933 ns, TNS -177.4 ns, hold at the fast corner -0.018 ns) and repaired
setup to -0.608 ns on 80 endpoints by sizing 384 cells and swapping pins
on 335, with 173 buffers from ``repair_design`` and 8 hold buffers. Its
buffering moves all failed (RSZ-0075), because the extracted nets cannot
be rebuffered. Twelve of the new buffers first found no legal site next to
the locked design (DPL-0036) and now go to the channel mouths. The ECO's
detailed route then stopped on 51 untouched nets into SRAM and block pins
with non-orthogonal wires (DRT-1010), although the routed database holds
no such segment before the route. Routing again without those nets' wires
stopped on 38 others, and destroying the wires of all 2,617 nets into SRAM
and block pins gave 275,577 violations at 60% of the first iteration, so
that trial was stopped. The ECO stage therefore routes again once and
otherwise passes the routed database on unchanged, with a note in its
report. The cause in the router is not found.

What went unchecked
===================

T1's finish stage was not run. P14's clock stage was not taken to
global route, because the RTL changed. No trial tried a region for the
register file and the lanes.
