.. ===========================================================================
.. r29_release_2_0_first_build.rst  Release 2.0's first routed build
.. ===========================================================================

=============================================
D5 to S34  Release 2.0's first routed build
=============================================

Release 2.0's stages ran from C22's clock tree and G19's global route
(run record R28) to the final database in ``build/acic_rel20``, by
``make rel20-final`` at eight threads, with the flow of commit e7f5767.
S34 is the sign-off command's power, slack, clock, electrical and size
checks on the final database, in a folder of its own::

   signoff run signoff/acic_rel20.toml --only power,slack,clocks,electrical,size --out <folder> -j 6

The power of release 2.0 is 32.92 mW against release 1.2's 42.40 mW
(S33), and hold and area meet their goals, but setup misses by 0.117 ns
at the slow corner on three estimator endpoints. Release 2.0 is not
signed off.

1. Routing
==========

D6, the detailed route, ended with no violation. Three diode rounds left
one net over the antenna rule (``u_detector.terms[69]``, a cumulative
ratio of 202.47 on Metal2 against 200 at the gate of ``_36299_``, a
``sg13g2_inv_1``), and the stage stopped::

   Antenna round 3: 1 nets left
   Error: route.tcl, 56 route: 1 antenna nets remain

Each round inserted a diode for it, but the kit's diode adds no area that
the rule counts, so only the rerouting of the other nets had cleared
them. From release 2.0 on, a gate pin that the diodes leave over the rule
moves to the next drive of its function, whose gate area is twice as
large. In D6's second run ``_36299_`` became ``sg13g2_inv_2``, moved 5 um,
and no antenna was left. The route of D6 took 40 minutes.

D5 was a trial route of G17 (overflow 7, ``ROUTE_ALLOW_OVERFLOW=1``)
in a folder of its own at six threads. It routed with no violation in 35
minutes, and the ECO's two rounds on it, with release 2.0's settings,
ended at -0.094 ns of setup (TNS -0.178 ns) and +0.051 ns of hold at the
fast corner.

2. Timing ECO
=============

The ECO's two rounds (E38) and release 1.2's three timing rounds (E39)
ran as ``make``'s ECO stage, each on its own extraction.

.. table:: Timing of release 2.0 through the ECO, slow-corner setup and fast-corner hold, ns

   ==========================  ==========  ==========  ==========
   Read                        Setup       TNS         Hold
   ==========================  ==========  ==========  ==========
   E38 before                  -1.121      -7.125      +0.011
   E38 first round             -0.680      -5.313      +0.049
   E38 second round            -0.117      -0.225      +0.046
   E39 third timing round      -0.131      -0.266      +0.051
   S34                         -0.117      -0.225      +0.051
   ==========================  ==========  ==========  ==========

Before the ECO the worst path ran from ``s_axis_tvalid`` to
``u_stream_in.closed``, whose flop stands beside channel A's mouth, 930 um
north of the logic that drives it, behind a ``sg13g2_a21oi_2`` with
288 fF and a slew of 1.87 ns. It no longer fails after the second round. What is left
are three endpoints of the estimator's products, as in release 1.2::

   fail setup/func/slow_1p08V_125C: -0.11705 ns (at least 0),
   u_estimator.operand_data[1]$_DFF_P_/Q to u_estimator.part_high[21]$_DFF_P_/D;
   3 of 16185 endpoints miss, by 0.2251 ns in all

The timing rounds kept no size for them. Their move limit of 10 um
protects release 1.1's frozen layout in release 1.2 and binds every cell
of release 2.0, so E40 ran one more round on F12's ECO database in a
folder of its own with ``ECO_ALL_OWN=1``, which frees every cell to move
40 um. It kept none of 17 sizes either, and found no earlier launch
clock for the six registers that start the failing paths::

   ECO timing: 0 cells resized in 17 trials
   ECO timing: u_estimator.operand_data[1]$_DFF_P_ launches at 2.312 ns and finds no earlier clock within the bounds
   ECO timing: 0 of 6 launching registers advanced, earliest latency allowed 2.130 ns

The skew bound would allow launch clocks up to 0.18 ns earlier, but the
step found no net of the new tree above those registers that gives one
within its bounds; why was not traced. The capture clock step then delayed
endpoints that share the launch registers and left the worst endpoint
14 ps worse by its own read (-0.131 ns), as in E39. The miss therefore
needs a different step: a launch clock taken from the tap buffer's
output through a chain built for it, or a shorter product path in the
estimator.

3. Figures
==========

The figures of the final database are below, from S34 and the own
checks run by hand on it.

.. table:: Release 2.0's final database (F12) against release 1.2 (S33)

   ==================================  ====================  ====================
   Figure                              Release 2.0           Release 1.2
   ==================================  ====================  ====================
   Power, workload, typical corner     32.92 mW              42.40 mW
   Clock network                       11.66 mW              20.95 mW
   Sequential                          13.60 mW              13.70 mW
   Combinational                       7.34 mW               7.43 mW
   Macros                              0.31 mW               0.31 mW
   Setup func slow / typ / fast        -0.117 / +1.551 /     +0.034 / +1.710 /
                                       +2.305 ns             +2.383 ns
   Setup shift slow / typ / fast       +16.121 / +17.551 /   +16.518 / +17.710 /
                                       +18.305 ns            +18.383 ns
   Hold slow / typ / fast              +0.176 / +0.103 /     +0.158 / +0.087 /
                                       +0.051 ns             +0.041 ns
   Clock insertion slow / typ / fast   2.670 / 1.692 /       2.558 / 1.632 /
                                       1.149 ns              1.125 ns
   Skew slow / typ / fast              0.543 / 0.333 /       0.572 / 0.345 /
                                       0.220 ns              0.235 ns
   Mean clock arrival, all sinks       2.284 / 1.447 /       2.285 / 1.459 /
                                       0.982 ns              1.005 ns
   Worst clock-pin slew, typical       110 ps                120 ps
   Hold cells                          859, 1.53%            775, 1.32%
   Cell area                           914,042 um2           956,762 um2
   Utilization, start and final        54.90%, 60.23%        54.97%, 61.86%
   ==================================  ====================  ====================

Insertion, skew and hold share come from ``scripts/clock_insertion.tcl``
and ``scripts/hold_share.py``, and the utilization from
``scripts/utilization.py``, each on the final database with its own
extraction. The clock network's cells by kind, in the project's own
estimate, are 3,245 cells and 11.87 mW, of which the trunk 3.51 mW, taps
and gate taps 1.77 mW, the tree builder 4.09 mW, balancing 1.46 mW and
the ECO's 54 capture-clock buffers 0.03 mW. The largest insertion,
2.670 ns at the slow corner, is 30 ps under the limit: the ECO's capture
clocks stand behind it.

``runs/acic_layout_units_2_0.png`` is F12's final layout by unit, drawn
by ``scripts/placement_picture.py`` as the README's picture of release
1.2.

4. Release 1.0 unchanged
========================

R33 ran release 1.0's placement, clock, global-route and route stages
with the changed flow files in a folder of its own at eight threads,
from release 1.0's floorplan and grid. ``3_place.odb``, ``4_cts.odb`` and
``5_route.odb`` equal release 1.0's to the byte. ``5_1_global_route.odb``
differs, though its DEF and the stage's log equal release 1.0's; the
difference is in data that the route stage does not carry into its
database. The ECO and finish stages of release 1.0 were not rerun.

5. Not done
===========

The sign-off command's other checks (function, equivalence, frozen pins
and outline, layout, IR drop, DRC and LVS) did not run on release 2.0,
nor did its own checks other than those above. Release 2.0 was built
once; its repeatability was not tested. The setup miss is open; section
2 gives its cause.
