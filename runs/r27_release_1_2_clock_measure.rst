.. ===========================================================================
.. r27_release_1_2_clock_measure.rst  Release 1.2's clock power by kind
.. ===========================================================================

===========================================
M1  Release 1.2's clock tree and its power
===========================================

Release 1.2 spends 20.95 mW of its 42.40 mW in the clock network (S33,
typical corner, workload window). This record counts the clock-network
cells of its final database by the step that made them and adds each
cell's power from S33, as the basis of release 2.0's clock plan
(specification, section 9).

The database is release 1.2's final one in the project's build folder,
equal to the byte to R32's (E36, run record R26). The cells were
classified by ``scripts/clock_kinds.tcl``, which walks each clock from
its port through buffers, delay cells and clock gates and fails on a cell
whose name fits no kind. ``scripts/clock_power.py`` joined them with the
per-instance power table that the sign-off command wrote in S33
(``power/instances.tsv`` of its output folder)::

   DB=build/acic_rel12/6_final.odb OUT=<folder>/rel12.tsv \
     openroad -no_splash -exit scripts/clock_kinds.tcl
   clock_kinds: 3832 clock cells, sinks 7306 on clk and 372 on cfg_clk
   python3 scripts/clock_power.py --kinds <folder>/rel12.tsv --power <S33>/power/instances.tsv

1. Clock cells by kind
======================

The clock cells add up to 20.953 mW, which is S33's clock group to the
last digit, so no clock cell was missed or counted twice.

.. table:: Clock-network cells of release 1.2 with their power in S33 (typical corner)

   ====================  =====  =========  ========  =========  ========  ==========================
   Kind                  Cells  Area um2   Internal  Switching  Total     Masters
                                           mW        mW         mW
   ====================  =====  =========  ========  =========  ========  ==========================
   Trunk                 120    5,443      2.196     1.024      3.220     buf_16
   Tap buffers           56     2,540      1.079     0.218      1.298     buf_16
   Gate tap buffers      63     2,858      1.180     0.619      1.799     buf_16
   Clock gates           150    4,627      0.342     0.015      0.357     slgcp_1
   Gate clones           123    3,794      0.304     0.015      0.320     slgcp_1
   Tree builder          2,626  52,440     4.763     2.920      7.685     buf_8 2,089, inv_1 469,
                                                                          buf_2 66, inv_2 2
   Fanout splits         14     330        0.148     0.294      0.441     buf_8
   Balance, taps         414    9,765      3.786     1.228      5.014     buf_8
   Balance, gates        111    1,007      0.284     0.185      0.469     buf_2
   SRAM clock lead       6      87         0.030     0.007      0.037     buf_4
   Release 1.0 ECO skew  115    835        0.075     0.050      0.125     buf_1
   Release 1.2 launch    34     388        0.102     0.086      0.189     buf_1, buf_2, buf_4, buf_8
   All clock cells       3,832  84,114     14.290    6.660      20.953
   ====================  =====  =========  ========  =========  ========  ==========================

Of the tree builder's cells, 2,088 are ``clkbuf`` buffers, every one a
``sg13g2_buf_8`` driving 1 to 8 loads (966 drive four). The other 537 are
``clkload`` dummy loads, which the builder adds to balance its branches
and which drive nothing. The builder picks the largest buffer because its
default capacitance derate (0.01) leaves only ``sg13g2_buf_8`` inside the
derated limit. The tap balance is 414 ``sg13g2_buf_8`` in chains of up to
12, 5.0 mW for about 1.2 ns of delay at the most.

2. Registers
============

The registers draw 13.70 mW. They split by whether a clock gate drives
them, as below.

.. table:: Registers of release 1.2 by clock gating, power in S33

   =============  =========  ========  ===============
   Registers      Count      mW        uW a register
   =============  =========  ========  ===============
   Free-running   1,455      9.827     6.75
   Gated          6,215      3.874     0.62
   =============  =========  ========  ===============

Of the free-running registers, 1,339 lie in the detector. The lanes'
pipeline registers ``difference``, ``branch_sum_q`` and ``branch_metric``
(820 flops) draw 5.84 mW, and the register file's read selects (128)
0.88 mW. They have no enable in the RTL and are clocked in every cycle,
busy or idle. Gating them is a change of RTL and is not part of the tree
plan below.

3. What the new tree can reach
==============================

The plan of section 9 of the specification keeps the trunk, the clock
gates, the taps' grouping and the SRAM clock lead, and changes the
rest. The expected power per kind comes from the typical-corner internal
power of each cell at the clock rate, read from the kit's Liberty with
OpenSTA on a one-cell test netlist (buf_8 7.36 uW, buf_4 3.68, buf_2 2.01,
``dlygate4sd3_1`` 4.24 and ``dlygate4sd1_1`` 2.53 uW for the same clock
and load), with the switching of the nets that remain.

.. table:: Expected clock power of release 2.0 (estimate before the first run)

   ==================  ==========  ==========  =================================================
   Kind                S33 mW      Expected    Change
   ==================  ==========  ==========  =================================================
   Trunk               3.22        3.2         none
   Tap, gate tap       3.10        2.0         buf_8 for buf_16
   Clock gates         0.68        0.7         none
   Tree builder        7.69        3.8         buf_2 leaves, buf_4 levels, no dummy loads
   Fanout splits       0.44        0.3         buf_4 for buf_8
   Balance             5.48        0.8         delay cells, 0.1 ns allowance
   ECO clock cells     0.31        0.3         as release 1.2
   All                 20.95       11.1
   ==================  ==========  ==========  =================================================

About 9.8 mW would be saved against the 4.4 mW that the power goal
(38.0 mW) needs, so half of the expected saving meets it. The hazards
are a wider skew inside the leaves, which short paths such as the ACS
recursion and the register-file reads pay for in hold at the fast corner,
and slower clock slews at the flops, which raise their internal power.

4. Not done
===========

The clock cells were not split into gated and free subtrees, and the
power was not read at the slow or fast corner. The expected figures are
an estimate from single cells, not from a run.
