.. ===========================================================================
.. r21_release_1_1_eco.rst  Functional ECO of release 1.1
.. ===========================================================================

==============================================================
R25 and R26  Release 1.1 as a functional ECO on release 1.0
==============================================================

Release 1.1 puts the number of weak decisions of a burst (reliability
below 4) into bits 11:5 of the quality word. Release 1.0's RTL and the
scripts of every stage up to its final database stay as they are. The
change is the patch ``eco/weak_count.patch``, which ``make`` applies to a
copy of the sources, and the ECO stage copies the changed logic into
release 1.0's final database.

F1 is the first run of that stage. It ran on R25, which is ``make views``
of commit 8fd29ae into an empty build folder at eight threads. R25's
release 1.0 stages gave R24's figures to the last digit (ECO E15:
-0.245 ns, TNS -1.335 ns, fast hold +0.019 ns), and its Liberty views
equal the committed ones to the byte. F1 ran the stage script by hand at
commit 9409210, and ``make eco-final eco-views`` then finished it. S23 is
the full sign-off run of release 1.1's configuration on F1, with
``--record``, before the frozen table had its exceptions.

1. Finding the change
=====================

Synthesis maps the whole netlist afresh, so a structural comparison of
the two synthesized netlists is no guide. A first script that compared
the cones by structure called 2,511 registers changed. A Yosys
``equiv_simple`` of the two netlists had not finished after 20 minutes
and failed on registers that were equal. ``flow/eco_cones.py`` therefore
simulates both netlists on the same 4,096 random values of every
register, port, macro output and clock gate, and calls a register input
changed when its values differ::

   eco_cones: 7 changed, 14 added registers, 0 changed output ports,
   40 logic cells copied, 8 signals reused, 54 new nets, 16 boundary nets

The seven changed registers are ``m_axis_tdata[11:5]``, whose input
(``state == SECOND`` and read data) now chooses between read data and
the count. The 14 new ones are ``weak_count[6:0]`` and ``active[29:23]``.
The cones are copied back to registers, ports, macros and clock gates,
and also to any net of the released netlist whose values equal a copied
net's, if that net is 1 in at least 1 of 32 patterns and 0 in as many. That reuse
took the core reset (``_31648_``, the test-mode reset select) and the
traceback's packing terms from release 1.0 instead of building them
again. The first trial copied whole cones (79 gates) and needed 10
loads on ``u_detector.u_traceback.symbol[3]``, whose nets were all at
the fanout limit of 8. Equal values are no proof. The sign-off
command's equivalence check proved the result against the synthesized
patched RTL.

2. Placement, clocks and scan
=============================

``flow/eco_function.tcl`` creates the 40 gates and the 14 flops (as
scan flops), joins the seven changed registers' data inputs to the new
logic and removes the 14 gates of the old bits 11:5, which then fed
nothing (seven ``sg13g2_nand2_1`` and seven ``sg13g2_inv_1``). Each new
cell starts at the mean place of the pins on its own nets. Scan enable,
scan data, reset and clock pins are left out of that mean: in the first
trial they pulled the counter flops about 800 um west toward the ports, and
the counter path missed setup by 3.6 ns.

Each shared signal is then taken from the net of that signal, through
buffers and the clock tree, that is nearest to the load and still has
room under the fanout limit. A clock is taken only from a leaf net that
clocks registers. The first trial also let a trunk net that fed clock
gates count as a leaf, and the counter flops came 0.7 ns early. Every
start cell is locked while the detailed placer places the new ones. The
resizer then runs with every start cell and net held as dont_touch, and
found nothing to change. One delay cell went onto a scan input whose
hold slack at the fast corner was below 0.08 ns on placement
parasitics. Each new flop joins the chain of its clock domain after the
nearest flop of that chain, which was chain 6 for all 14::

   ECO: 54 cells legalized, largest move 56.4 um
   ECO: hold round 0, 1 inputs delayed
   ECO: 104 nets to route again
   ECO antenna round 0: 0 nets left

``finish.tcl`` then runs unchanged on the ECO's build folder.
``flow/eco_extract.tcl`` writes the parasitics of each corner again,
because ``finish.tcl`` scales its fast corner to 0.786 times the nominal
capacitance instead of 0.88 (run record R19, section 2).

3. Results
==========

S23 passed every check but ``frozen``, which named the 14 removed gates
(placement) and the 14 new flops (clock tree). They are now listed under
``except`` in ``signoff/acic_eco.toml``, and a run of ``frozen`` alone
on F1 passed. The figures of S23 and of the own checks on F1 are given
below, beside release 1.0's in R24 and S20.

.. table:: Release 1.1 (F1, S23) against release 1.0 (R24, S20)

   ====================================  ===========================  ===========================
   Item                                  Release 1.0                  Release 1.1
   ====================================  ===========================  ===========================
   Setup, func, slow / typ / fast        +0.033 / +1.785 / +2.452 ns  +0.033 / +1.784 / +2.451 ns
   Setup, shift, slow                    +16.618 ns                   +16.617 ns
   Hold, slow / typ / fast               +0.144 / +0.087 / +0.035 ns  +0.145 / +0.087 / +0.035 ns
   Clock insertion, slow / typ / fast    2.551 / 1.625 / 1.102 ns     2.551 / 1.625 / 1.120 ns
   Clock skew, slow / typ / fast         0.575 / 0.345 / 0.219 ns     0.575 / 0.345 / 0.220 ns
   Power at the workload                 41.59 mW                     41.64 mW
   Static IR drop, VDD                   0.100%                       0.100%
   Cells placed, without fill            51,533                       51,576
   Utilization, final                    61.96%                       62.00%
   Hold cells                            742                          743
   Synthesized cells                     38,901                       38,989 (patched RTL)
   Scan flops flushed                    7,628 in 8 chains            7,642 in 8 chains
   ====================================  ===========================  ===========================

The worst paths of both releases are release 1.0's own, and the change's
endpoints have +2.104 ns of setup at the slow corner and +0.091 ns of
hold at the fast corner on placement parasitics. The fast-corner
insertion of release 1.1 is 18 ps later because its fast parasitics are
scaled correctly.

The frozen check's figures, and the goals that bound them, are given
below. The goals follow from the plan alone, which has 54 cells and 210
signal pins, and 7 register inputs joined to new signals.

.. table:: Size of the change

   ================  =======  =====  ====================================================
   Figure            S23      Goal   Derivation
   ================  =======  =====  ====================================================
   cells_added       55       81     54 cells of the plan, and half as many again for
                                     hold and sizing
   cells_removed     14       .      the gates of the old bits 11:5
   cells_resized     0        .      .
   cells_moved       0        0      every start cell is locked
   nets_rerouted     162      217    one net for each signal pin of the change
   ================  =======  =====  ====================================================

4. What failed or was not checked
=================================

- The first trials on R25's global-route database (section 1 and 2)
  failed as described, and only F1 was routed.
- The ECO's own timing is on placement parasitics with the kit's
  Liberty 0.1.4, which reads setup about 0.28 ns worse than the sign-off
  command's copy (run record R19). The sign-off figures are S23's.
- The functional cones were found by simulation. Only the sign-off
  equivalence check proves them, and it passed in S23.

5. Release build R26
====================

R26 is a clean clone in which ``make views`` built release 1.0 at commit
9409210 (E16: -0.245 ns, TNS -1.335 ns, fast hold +0.019 ns). Its final
database and netlist equal R25's to the byte, and its views equal the
committed ones. The clone was then brought to commit 8cda0a0, whose
inputs for those stages are the same by content, and ``make signoff``
built release 1.1 (F2) and ran every check. F2's ECO database, final
database, netlist and scan chains equal F1's to the byte, and its views
equal those committed in ``views/release_1_1/``. The verdicts are below.

.. table:: Sign-off runs of the release build

   ====  ========================================  ============  ==============================
   Run   Configuration                             Verdict       Setup / hold, ns
   ====  ========================================  ============  ==============================
   S24   release 1.0, ``make signoff``             SIGNOFF PASS  +0.033 / +0.035
   S25   release 1.1, ``make signoff``             SIGNOFF PASS  +0.033 / +0.035
   S26   release 1.1, ``--release``, on F1         SIGNOFF PASS  +0.033 / +0.035
   ====  ========================================  ============  ==============================

Every own check of both releases passed in R26, the current density of
each included. S26 ran in the project's own folder at commit 8cda0a0, so
its lock check ran and passed, and so did its goals and recorded
figures.
