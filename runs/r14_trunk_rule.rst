.. ===========================================================================
.. r14_trunk_rule.rst  Trunk rule kept through global routing
.. ===========================================================================

============================================
R14  Trunk rule kept through global routing
============================================

R11's final database missed the clock targets at the slow corner: the
latest sink arrives 2.737 ns after the pin and the skew is 0.667 ns. The
late sinks are the port registers of channel B
(``u_burst_mem.g_port[2].data``), behind ``clk_gate_tap_buffer_42``. Their
path runs through trunk buffers 1, 17, 18, 19, 31 and 40, three balance
delay buffers, the gate tap and the data gate, then two tree levels. The
earliest sinks are ``u_cfg_regs.request_data`` at 2.069 ns. Every tap in
channels A, B and C is later than the logic area, whose taps arrive at
2.2 to 2.35 ns. The path to the latest sink is given below (slow corner,
extracted at maximum RC).

.. table:: Latest sink of R11, ns

   ==========================  =============  ==========
   Part                        Cell delay     Wire delay
   ==========================  =============  ==========
   Six trunk buffers           1.104          0.259
   Gate tap and delay buffers  0.582          0.011
   Clock gate                  0.309          0.006
   Tree, two levels            0.418          0.047
   ==========================  =============  ==========

Against the clock stage's estimate, the trunk alone arrives 0.23 ns later
at buffer 31. The spine buffers at the mouths drove the next spine leg and
the four feeds of their channel on one net of 1,050 to 1,250 um, on
Metal3 to Metal5 at minimum width, and buffers 19 and 31 took 0.281 and
0.237 ns against 0.183 and 0.188 ns estimated.

Global routing of R11 (G7) dropped the rule on 15 nets, each after a round
of congestion iterations (GRT-0273), for 28 minutes: ``clk_trunk_19``,
31, 40 and 43 and 11 ``clock_delay`` nets, all at the mouths of channels B
and A, where the overflow lies. The clock stage had set the rule on 136
trunk nets, and ``insert_buffer`` had copied it to 421 delay nets.

Fix
===

The clock stage now sets the rule only on trunk nets without a pin in a
channel, and takes it off every other net after balancing. A mouth buffer
feeds its channel, and a spine buffer beside it carries the spine on, so
the spine keeps the rule. Global routing keeps the rule and counts the
nets that lose it. Setting the rule after balancing was tried first and
raised the balance target from 2.249 to 2.439 ns, because the placement
estimate halves the resistance of a ruled net.

.. table:: R11 against C8 on R11's placement, slow corner, placement estimate

   ======================  =================================  =================================
   Figure                  R11 clock stage (C3)               C8
   ======================  =================================  =================================
   Insertion min/mean/max  2.067 / 2.209 / 2.379 ns           2.076 / 2.218 / 2.379 ns
   Skew                    0.313 ns                           0.302 ns
   Setup WNS, TNS          -2.299 ns, -200.1 ns               -1.72 ns, -144.9 ns
   Nets with the rule      557                                120
   Global routing          28 min, 15 rules dropped           6 min 54 s, none dropped
   Overflow                94                                 142
   ======================  =================================  =================================

C8 ran with the chain removal of commit d2608ab, which accounts for most
of the setup gain. Its global route estimate read -2.57 ns, TNS
-566.05 ns and hold +0.02 ns, but the stage stopped in its final
placement check (DPL-0033, ``fanout44341`` outside its region), so no
database was written and the routed insertion delay was not measured.
The typical corner passes on R11 (1.322 / 1.468 / 1.746 ns, skew
0.424 ns).

Trial T9 with the trunk rule
============================

T9's placement (run record R12) was taken through the clock stage and
global route once more with the clock stage of this record and global
routing that keeps the rule (runs C9 and G14, at three threads). The rule
stayed on 102 nets, no net lost it, and the route ended at zero overflow.
The clock was then read on each global route with
``scripts/clock_insertion.tcl`` after a fresh global route in its own
session, since no extraction exists before detailed routing.

.. table:: Clock at the global-route estimate, T9's placement

   ======================  ==================================  ==================================
   Figure                  G13, no rule (slow)                 G14, trunk rule (slow)
   ======================  ==================================  ==================================
   Insertion min/mean/max  2.072 / 2.309 / 2.571 ns            1.922 / 2.271 / 2.433 ns
   Skew                    0.499 ns                            0.510 ns
   Setup WNS, TNS          -1.27 ns, -206.8 ns                 -1.27 ns, -194.1 ns
   Overflow                0                                   0
   ======================  ==================================  ==================================

Both pass the 2.7 ns and 0.6 ns limits at this estimate, which read
2.765 and 0.602 ns on R11 against 2.737 and 0.667 ns extracted. The fast
corner of G13 reads 0.960 / 1.076 / 1.194 ns, skew 0.234 ns. The rule
takes 0.14 ns off the latest sink. Neither was routed in detail, so the
routed and extracted clock of this structure is not measured yet.
