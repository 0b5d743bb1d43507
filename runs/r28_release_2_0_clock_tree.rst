.. ===========================================================================
.. r28_release_2_0_clock_tree.rst  Release 2.0's clock tree trials
.. ===========================================================================

===============================================================
C12 to C19  Release 2.0's clock tree, judged at the clock stage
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

4. Not done
===========

The trials stop ahead of timing repair, so hold at the fast corner and
the hold cells that the wider leaves need are not known from them. The
power estimate sets every data input to one default activity; only the
clock-gate enables come from the workload.
