.. ===========================================================================
.. r20_legalization_moves.rst  Long legalization moves into the channel fences
.. ===========================================================================

=========================================================
R25  Long legalization moves into the channel fences
=========================================================

In R25, ``make views`` of commit 8fd29ae into an empty build folder,
the clock stage's first legalization moved one cell 349.1 um, and the
legalization after ``repair_design`` at global route moved one cell
567.2 um. Both
cells are buffers that ``channel_join`` put into a channel's group while
they stood far outside its fence. The legalizer must place every member
of an exclusive region inside it, whatever the distance, so it carried
each into the fence.

Both legalizations were run again in OpenROAD sessions of their own, at
three threads, on copies of R25's ``3_place.odb`` and ``4_cts.odb``. Each
session ran its stage script's steps up to the ``detailed_placement`` in
question and compared every instance's location before and after it.
Both gave the stage's own figures to the last digit.

1. The clock stage
==================

The stage log of R25 reads::

   Channels: 49 cells joined their channel groups
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   total displacement      11839.8 u
   max displacement          349.1 u

One cell moved more than 100 um.

.. table:: Clock stage, first legalization, moves over 100 um

   ======================  ==============  ==========  ================  =================  =========
   Cell                    Master          Group       From, um          To, um             Move, um
   ======================  ==============  ==========  ================  =================  =========
   clk_trunk_buffer_36     sg13g2_buf_16   channel_A   (824.0, 753.2)    (783.8, 1062.2)    349.1
   ======================  ==============  ==========  ================  =================  =========

The trunk climbs the mouth column past the channels from the bottom.
Beside each mouth after the first, a spine buffer stands 20 um east of
the column at the height of the mouth below, and it feeds both this
channel's mouth line and the next spine buffer. Channel A is the last,
so its spine buffer ``clk_trunk_buffer_36`` feeds only A's mouth buffer
``clk_trunk_buffer_37``. The mouth buffer joins group ``channel_A``
because all its loads lie in A, and ``channel_join`` repeats until no
cell joins, so the spine buffer joins in the next pass. The legalizer
then took it from channel B's height into fence A (y 1062.18 to
1149.12 um). In the final database it still stands there, fixed with the
trunk. Its input net ``clk_trunk_24`` now runs from
``clk_trunk_buffer_24`` at (824.2, 400.7) past B's mouth into fence A
(695.5 um of pin spread against about 390 um as planned), and the trunk
segment that was meant to lie in the mouth column enters the channel.

The later legalizations of the stage moved cells 112.3, 119.0 and
193.9 um. Those moves stay inside the fences. The east end of each fence
is full of port registers and their clock and scan buffers, so new
buffers, hold cells and the ties that they push aside find free sites
up to 200 um further west. The last legalization, after hold repair,
moved 43 cells over 100 um: 18 ``sg13g2_dlygate4sd3_1`` hold cells,
17 buffers, 7 ties and one inverter.

2. Global route
===============

The stage log of R25 reads::

   [INFO RSZ-0038] Inserted 56 buffers in 25 nets.
   Channels: 16 cells joined their channel groups
   total displacement       3991.8 u
   max displacement          567.2 u

Three cells moved more than 100 um.

.. table:: Global route, legalization after repair_design, moves over 100 um

   ================================================  ==============  ==========  ================  =================  =========
   Cell                                              Master          Group       From, um          To, um             Move, um
   ================================================  ==============  ==========  ================  =================  =========
   wire15532                                         sg13g2_buf_8    channel_A   (835.2, 544.3)    (789.6, 1066.0)    567.2
   ``u_burst_mem.g_port[3].data[45]$_DFF_P__252``    sg13g2_tiehi    channel_B   (777.1, 793.8)    (661.9, 793.8)     115.2
   fanout15586                                       sg13g2_buf_1    channel_B   (762.7, 774.9)    (668.6, 767.3)     101.6
   ================================================  ==============  ==========  ================  =================  =========

``wire15532`` is the long-wire buffer that ``repair_design`` put on net
``u_burst_mem.g_pair[0].u_pair_gate.enable``. The net runs from
``_30805_``, a ``sg13g2_nor2_2`` at (807.4, 529.2) in the logic column
between channels C and B, to the GATE pins of the two
``sg13g2_slgcp_1`` clock gates of channel A's pair select, at
(195.4, 1111.3) and (563.0, 1111.3). The buffer was placed near the
driver. Both its loads lie in A, so it joined ``channel_A``, and the
legalizer carried it to the fence's south-east corner. The nor2 now
drives the whole climb again (555.3 um of pin spread), and the buffer
only the run inside the channel. In the final database the nor2's
output has 0.893 ns of slew at the slow corner, and the gate enables
keep +3.43 ns of setup slack (revision 0.1.3 Liberty, sign-off's
parasitics), so the move costs no path. The other two moves stay inside
fence B, where the new scan-enable fanout buffers of channel B's clock
gates found no free site near the mouth.

3. Cause and fix
================

``channel_join`` adds a cell to a channel's group whenever every load
lies in that channel, wherever the cell stands. The rule was meant for
buffers that repair drops inside or at the edge of a fence, and it also
catches a driver-side repeater and a trunk buffer outside. A fence is
exclusive, so the legalizer's search limit of 500 sites and 100 rows
does not bound such a move.

The base flow is frozen for release 1.0, so ``flow/channels.tcl`` was
not changed. For its next change, a cell should join a group only when
its centre lies within 30 um of the fence, the mouth margin that the
clock stage already allows its mouth buffers. A cell farther out then
stays where repair put it, and its net enters the channel by the mouth
as every other channel net does. A copy of ``channel_join`` with that
test, loaded in place of the stage's own in the sessions above, gave the
results below.

.. table:: Largest move with the 30 um join rule, same sessions

   ==============================  ========  ==============  ===========================================
   Legalization                    Joined    Largest move    Cell
   ==============================  ========  ==============  ===========================================
   Clock stage, first              48 (49)   49.0 um         fanout10537, inside fence A
   Global route, after repair      15 (16)   128.6 um        fanout15568, inside fence A
   ==============================  ========  ==============  ===========================================

The join counts of the stage's own runs are given in parentheses. The
one cell fewer is in each case the spine buffer or ``wire15532``, which
now stays where it was placed, outside every fence. The moves inside the
fences are unchanged but for ``fanout15568``, a new scan-enable fanout
buffer in fence A, which moved 128.6 um against 73.0 um in the stage's
own run.

The crowded east ends of the fences need a separate change, such as a
band of free sites kept at each mouth when the channel cells are held at
placement. That was not tried.

4. Not done
===========

The trial rule was run only on the legalizations named above, not
through a whole build, and its effect on clock skew, hold cells and
routing is unknown. The final figures of section 2 come from one
session at the slow corner only.
