.. ===========================================================================
.. r28_release_2_0_clock_tree.rst  Release 2.0's clock tree trials
.. ===========================================================================

===============================================================
C12 to C22  Release 2.0's clock tree, judged at the clock stage
===============================================================

Release 2.0 builds release 1.2's function again with the clock tree of
the specification, section 9.1. Eight trials of the clock stage ran on
one placement, P27: release 1.2's sources through ``make rel20-place``
(synthesis, floorplan, grid and placement with ``FLOW_RELEASE=2.0``) at
eight threads, which ended at -0.309 ns of setup at the slow corner,
against release 1.0's -0.451 ns. Each trial copied P27 and the flow
scripts into a folder of its own and ran ``flow/cts.tcl`` with
``CTS_TREE_ONLY=1``, which stops after the tree and its balancing, ahead
of timing repair. The figures are read with placement parasitics: skew
and insertion by ``scripts/clock_insertion.tcl`` over every sink, the
worst clock-pin slew at the typical corner, and the clock network by
``scripts/power_estimate.tcl`` with the clock-gate enables of the
workload. That estimate reads release 1.2's final database at 21.36 mW
(S33: 20.95 mW).

1. Trials
=========

Each trial changed what the one before it showed, as below.

.. table:: Clock stage trials on P27, slow corner but for slew and power

   =====  ==================================================  =========  =========  =========  ========
   Trial  Change                                              Skew ns    Max ns     Slew ps    Clock mW
   =====  ==================================================  =========  =========  =========  ========
   C12    Plan: buf_4 tree, allowance 0.10 ns, delay cells    0.509      2.345      224        12.05
   C13    Dummy loads allowed, no tree buffer named           0.547      2.487      224        12.59
   C14    As C13 without dummy loads                          0.547      2.487      224        12.35
   C15    Allowance 0.05 ns, rounding, three passes,          0.544      2.485      224        12.49
          ``-tree_buf sg13g2_buf_2``
   C16    As C15 without ``-tree_buf``                        0.544      2.485      224        12.49
   C18    Root buffer ``sg13g2_buf_2``                        0.537      2.572      371        11.48
   C19    C18, slew sizing, each pass legalized               0.389      2.395      137        11.33
   =====  ==================================================  =========  =========  =========  ========

C17 repeated C15 with a line printed for each delay chain and gave C15's
database. Release 1.0's clock stage on its own placement read 0.411 ns of
skew and 2.473 ns of insertion at the slow corner, after timing repair.

2. Causes
=========

The dummy loads of C13 (485 ``sg13g2_inv_1``, 40 ``sg13g2_buf_2``) changed
no sink's arrival by more than a picosecond and cost 0.24 mW, so the plan
leaves them out. ``-tree_buf`` and ``-sink_clustering_buffer`` made no
difference: with a capacitance derate of 1.0 the builder took its root
buffer for all 2,095 of its cells, so C18 names ``sg13g2_buf_2`` there.
That saved 1.18 mW in the tree but left 88 clock pins over 120 ps at the
typical corner, the worst at 371 ps, all behind the spread clones of
clock gates.

From C12 to C18 two taps of six burst-port registers each
(``clk_tap_buffer_21`` and ``_33``) arrived 0.12 to 0.25 ns after every
other group and set the skew. C17 printed their chains. The free step
measured ``clk_tap_buffer_21``'s registers at 1.756, 1.986 and 2.157 ns in
its three passes, against a target of 2.227 ns, and the database then read
2.48 ns::

   DEBUG free 0 mean 1.7555 pts clk_tap_buffer_21/A chain sg13g2_dlygate4sd1_1
   DEBUG free 1 mean 1.9855 pts clk_tap_buffer_21/A chain sg13g2_buf_2 sg13g2_buf_2
   DEBUG free 2 mean 2.1566 pts clk_tap_buffer_21/A chain sg13g2_buf_2

Every delay cell was inserted on one spot, the tap buffer's, and read
with no wire between them; legalization then spread the chain of seven
cells over up to 50 um, and each hop gained 10 to 30 ps at the small
cells' drive. In C19 every balancing pass is legalized before the
arrivals are read again, and drivers whose sinks see more than 0.18 ns of
slew at the slow corner are sized up first (96, 4 and 1 drivers in three
passes).

3. Result
=========

C19 is the plan as committed. Against release 1.2's tree, measured alike:

.. table:: Clock network by kind, release 1.2 (S33's database) and C19, own estimate

   ===============  ==========  ======  ==========  ======
   Kind             Release     mW      C19 cells   mW
                    1.2 cells
   ===============  ==========  ======  ==========  ======
   Trunk            120         3.22    127         3.31
   Tap, gate tap    119         3.10    122         1.89
   Clock gates      273         0.69    267         0.66
   Tree builder     2,626       8.07    2,095       3.83
   Fanout splits    14          0.44    18          0.28
   Balance          525         5.48    334         1.34
   SRAM clock lead  6           0.04    5           0.03
   ECO clock cells  149         0.32    .           .
   All              3,832       21.36   2,968       11.33
   ===============  ==========  ======  ==========  ======

Of C19's tree, 1,999 cells are ``sg13g2_buf_2``, 92 ``sg13g2_buf_4``,
three ``sg13g2_buf_8`` and one ``sg13g2_buf_16``. Its skew is 0.389,
0.220 and 0.142 ns at the slow, typical and fast corners, its largest
insertion 2.395 ns, and inside a tap's group the spread is 0.045 ns at the
median and 0.159 ns at most. The registers' own power reads 13.94 mW
against 14.03 mW in C14, so the slower clock edges did not raise it.

4. After the review
===================

The review of the plan (design review, findings 43 to 55) changed the
stage: clock gates are split by span whatever their size, the tap buffer
is ``sg13g2_buf_4``, the slew sizing aims at 0.16 ns at the slow corner
and runs until nothing changes, and again after balancing. C20 is that
stage on P28, the placement of the corrected join rule (section 5),
again stopped ahead of repair. C21 and C22 are the whole clock stage of
``make rel20-global-route`` at eight threads, with timing repair.

.. table:: Clock stage of the committed plan, slow corner but for slew and power

   =====  ==================================================  =========  =========  =========  ========
   Trial  Change                                              Skew ns    Max ns     Slew ps    Clock mW
   =====  ==================================================  =========  =========  =========  ========
   C20    Review's fixes, tree only                           0.237      2.426      102        11.70
   C21    Whole stage, with repair                            0.577      2.765      104        11.75
   C22    C21 with every clock cell held before repair        0.237      2.426      102        11.70
   =====  ==================================================  =========  =========  =========  ========

C21 failed the own check (``FAIL all insertion delay 2.765 ns over
2.7 ns``). Its latest registers sat behind the channels' clock gates,
whose two ``sg13g2_buf_2`` levels had been moved by the legalization that
follows repair::

   C20  clkbuf_0_u_burst_mem.u_burst2.u_capture_gate.u_cell_part3_clock  665760 786240
   C21  clkbuf_0_u_burst_mem.u_burst2.u_capture_gate.u_cell_part3_clock  612480 771120

Repair fills the channel fences with buffers, and the small leaf
buffers were pushed aside by up to 55 um, each stage then taking 0.22 ns
instead of 0.11 ns. In C22 every cell that drives a clock net (2,927) is
fixed before repair, and the stage ends with C20's tree to the
picosecond: skew 0.237, 0.152 and 0.150 ns at the slow, typical and fast
corners, insertion at most 2.426 ns, every SRAM lead within 0.130 ns, and
setup -0.55 ns (TNS -3.64 ns) and hold +0.05 ns after repair, against
release 1.0's -0.51 ns and +0.02 ns.

5. Join rule and global route
=============================

G17, the first global route of release 2.0, ran on P27 with R20's join
rule (within 30 um of a fence) and the whole clock stage of C19's plan,
whose repair ended at -0.47 ns of setup and +0.02 ns of hold. It ended
with 7 overflows of one track each, all in the column at x 670 to 677 um,
where the channels open::

   Metal3          417048        191983           46.03%             1 /  0 /  2
   Metal5          527668         81430           15.43%             1 /  0 /  5
   Error: global_route.tcl, 98 global route: overflow 7 remains in 7 areas

Cells over the stack that serve one channel no longer joined its group,
so the stage's eviction moved them into that column. The rule now lets a
cell join from within 30 um of the fence or from anywhere over the stack
(finding 54); cells in the base and the logic area stay out. P28 is the
placement with that rule. G18, its global route on C21, ended with no
overflow and was stopped during its repair once C21 was found to fail;
G19 on C22 also ended with no overflow, and its repair reached
-1.37 ns of setup (TNS -72.0 ns) and +0.04 ns of hold with global-route
parasitics, against release 1.0's -1.11 ns (TNS -137.9 ns). Its worst
class is the estimator (-1.35 ns, 36 endpoints), then the branch unit
and the register file (-0.65 ns), by ``scripts/slack_classes.tcl``.

6. Not done
===========

Trials C12 to C20 stop ahead of timing repair. The power estimate sets
every data input to one default activity; only the clock-gate enables
come from the workload. The largest legalization move with the new join
rule was not measured.
