.. ===========================================================================
.. r19_extraction_correlation.rst  The ECO's timing against sign-off's
.. ===========================================================================

=====================================================
R25  The ECO's own timing against sign-off's timing
=====================================================

In every recorded run the ECO's own extraction has read setup worse than
the sign-off command. On the release build R24 the ECO ended at
-0.245 ns at the slow corner, and sign-off runs S20 and S21 read
+0.033 ns on the same database. The gap is not in the extraction. The two parasitic sets are
equal at the slow corner, and the whole 0.278 ns comes from the
standard-cell Liberty that each session reads. The comparison also found
that the flow's fast-corner parasitics carry 0.786 times the nominal
capacitance instead of 0.88 times.

All figures below are on the final database of R25, ``make views`` of
commit 8fd29ae into an empty build folder at eight threads. Its build
inputs equal bbc13f0's by content. Its ECO gave R24's figures to the last digit (before -0.492 ns,
first round -0.902 ns, end -0.245 ns, TNS -1.335 ns, fast hold
+0.019 ns), and its LEF and Liberty views equal the committed ones to
the byte. S22 is the sign-off command's slack check alone on it, with
its own output folder at four jobs::

   signoff run signoff/acic.toml --only slack --out <folder> -j 4
   PASS  slack        36 of 36 items passed, 116 s
   figures: period_ns=7.3 setup_slack_ns=0.033 hold_slack_ns=0.034794

The timing sessions of section 4 are OpenROAD sessions of their own on
copies of that database, at two threads.

1. Extraction
=============

Both extractions run OpenRCX on the routed database with the kit's rules,
and the rules file is the same (``rcx_patterns.rules`` of the platform
links to a copy of the kit's ``IHP_rcx_patterns.rules``, equal to the
byte). Both use model index 0, a merge resistance of 50 ohm and a
coupling threshold of 0.1 fF, below which coupling is grounded. Sign-off
sets each cut layer's resistance per cut from its own list, which holds
the technology LEF's values (Cont 22, Via1 to Via4 20, TopVia1 4 and
TopVia2 2.2 ohm). Both logs end with the same count::

   [INFO RCX-0045] Extract 51314 nets, 323134 rsegs, 323134 caps, 494429 ccs

The nominal files differ only in their date line. The corners are then
made in two ways, as the table below gives.

.. table:: Corner scaling of the two extractions

   ==========  ==================================  ==================================
   Corner      Flow (``extract.tcl``, finish)      Sign-off
   ==========  ==================================  ==================================
   Slow        ``adjust_rc`` 1.12 on C             ``*C_UNIT 1.12 PF`` in the header
   Typical     nominal                             nominal
   Fast        ``adjust_rc`` 0.88/1.12 on C        ``*C_UNIT 0.88 PF`` in the header
   Resistance  unscaled                            unscaled
   ==========  ==================================  ==================================

Every net of the two slow files was compared for total, ground and
coupling capacitance and for every resistance, vias included. Capacitance
agrees within 1e-5 of its value (the rounding of the written digits) and
resistance exactly. Both sessions read the file by ``read_spef`` without
options, so coupling is grounded at a factor of one on both sides. The
parasitics therefore take no part in the setup gap.

2. Liberty
==========

The flow reads the standard cells from the kit's ``libs.ref`` folder,
revision 0.1.4. Sign-off reads the platform's copy under ``FLOW_HOME``,
revision 0.1.3. The SRAM views of both are the kit's. The 832 delay,
transition and constraint tables compared (the first of each arc) agree
within 1.3%, the delays within 0.2%. The input pins differ. Revision 0.1.4 gives each of its 412 rise and fall
capacitance ranges a real spread, whose upper end lies a median 8.9%
(mean 11.6%, at most 65%) above revision 0.1.3's, which sets both ends
to the nominal value. The timer takes the upper end for late arrivals
and the lower end for early ones, so with revision 0.1.4 every data
stage drives more load, and the capture clock arrives earlier.

A copy of revision 0.1.4 with only the range statements removed gives
sign-off's slack (session C below). The worst path is the same in both
sessions, from ``u_detector.u_branch.energy_count[2]`` to
``u_detector.u_branch.sum_q[14]`` through 41 cells. Its parts are given
below. One stage of it reads::

   0.1.4:  2  0.0309  0.2300  0.3241  5.7826 ^ _52258_/Y (sg13g2_nor2b_2)
   0.1.3:  2  0.0301  0.2242  0.3191  5.6569 ^ _52258_/Y (sg13g2_nor2b_2)

.. table:: Worst slow-corner path, session A against session D, ns

   ==================================  ==========  ==========  ==========
   Part                                0.1.4       0.1.3       Change
   ==================================  ==========  ==========  ==========
   Launch clock at CLK                 2.3540      2.3322      +0.0218
   Clock to Q                          0.4004      0.3981      +0.0023
   Q to D, 41 cells                    6.4420      6.2095      +0.2325
   Capture clock at CLK                9.4790      9.5053      -0.0263
   Reconvergence pessimism             0.0210      0.0155      +0.0055
   Setup time                          0.3289      0.3281      +0.0008
   Slack                               -0.2453     +0.0329     -0.2782
   ==================================  ==========  ==========  ==========

S22's report gives this path exactly as session D does (data arrival
8.9397 ns, required 8.9727 ns, slack +0.0330 ns).

3. Fast-corner scale
====================

``adjust_rc`` scales the capacitance of the extraction as it was read,
not as the last call left it. A test on R25's final database applied
1.12 and then 0.5, and every capacitance of the file written last was
0.5 times nominal. Both ``extract.tcl`` and the parasitics step of
``finish.tcl`` pass relative factors (1.12, then 0.88/1.12), so the
slow files are right and the fast ones hold 0.786 times nominal. That is
10.7% below sign-off's 0.88 on every net. It affects the ECO's fast hold
repair, the hand-off file ``acic_fast.spef`` and the fast Liberty view
and clock check that read it. The slow and typical files are right.

4. Sessions
===========

Each session below opens R25's final database as the ECO's rounds do
(``read_kit``, the functional constraints with scan enable free, the slow
and fast corners together), and changes one input at a time. C uses a
copy of the kit's revision 0.1.4 without its capacitance ranges, kept
outside the repository.

.. table:: Timing of R25's final database, ns

   =======  ===============  ===================  ===========  =======  =======  =======  =======
   Session  Cell Liberty     Parasitics           Constraints  Setup    TNS      Hold     Hold
                                                  vs. SPEF     slow     slow     fast     slow
   =======  ===============  ===================  ===========  =======  =======  =======  =======
   ECO      0.1.4            ``extract.tcl``      before       -0.245   -1.335   +0.019   +0.135
   A        0.1.4            ``extract.tcl``      before       -0.2453  -1.3350  +0.0195  +0.1352
   B        0.1.4            S22's files          before       -0.2453  -1.3350  .        .
   H        0.1.4            ``eco_extract.tcl``  before       -0.2453  -1.3350  +0.0277  +0.1352
   C        0.1.4, no range  ``extract.tcl``      before       +0.0330  0        +0.0499  +0.1698
   D        0.1.3            ``extract.tcl``      before       +0.0329  0        +0.0499  +0.1698
   I        0.1.3            ``eco_extract.tcl``  before       +0.0329  0        +0.0496  +0.1698
   J        0.1.3            ``eco_extract.tcl``  after        +0.0329  0        +0.0345  +0.1444
   K        0.1.4            ``eco_extract.tcl``  after        -0.2453  -1.3350  +0.0007  +0.0883
   S22      0.1.3            its own              after        +0.0330  0        +0.0348  +0.1443
   =======  ===============  ===================  ===========  =======  =======  =======  =======

With scan enable held at 0, session A reads -0.2453 ns (TNS -1.3344 ns),
so the merged modes take no part in the gap. Hold moves with the order
of the reads as well. The port budgets count from a register picked at
the mean clock arrival when the constraints are read, and the ECO reads
them before any parasitics. Session J, which matches S22 in all three
figures to 0.3 ps, reads the parasitics first as sign-off does.

5. Fix
======

``flow/eco_extract.tcl`` extracts like ``extract.tcl`` (``EXTRACT_DB``
in, ``${EXTRACT_SPEF}_{slow,typ,fast}.spef`` out) from the kit's rules
file that sign-off reads. It writes the nominal file once and makes each
corner from it by scaling the capacitance unit in the header, so that
its three files equal S22's but for the date line (compared with
``cmp``). It stops when the nominal file has no ``*C_UNIT 1 PF`` line. A
run with a stand-in nominal file in femtofarads stopped with that error
(exit code 1). A new ECO stage reaches sign-off's figures (session J)
when it also reads the parasitics before the constraints and the
standard cells from the platform's Liberty. With the kit's own Liberty
it must expect the 0.28 ns of session K.

The base flow is frozen for release 1.0, so ``extract.tcl``,
``finish.tcl`` and ``settings.tcl`` were not changed. Its next change
should pass each corner's absolute scale to ``adjust_rc`` or scale the
header as above, read the parasitics before the constraints, and take
one Liberty for flow and sign-off alike. Which revision that is must be
decided, because release 1.0 meets setup only with revision 0.1.3.

6. Not done
===========

The fast-corner error was not traced into the ECO's hold repair, the
fast Liberty view or the clock checks, and their figures were not
rerun. Sessions with one corner each, as sign-off runs them, were run
only at the fast corner with revision 0.1.3 and the flow's fast file
(+0.0241 ns). Shift mode was not compared. ``eco_extract.tcl`` is not
yet called by any stage, so it was run by hand only.
