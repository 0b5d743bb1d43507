.. ===========================================================================
.. r22_release_1_2_measure.rst  Release 1.1 timed on the kit's Liberty
.. ===========================================================================

=====================================================
S27 and T1  Release 1.1 timed on the kit's Liberty
=====================================================

From release 1.2 on, the block signs off on the kit's standard-cell
Liberty (``sg13g2_stdcell``, revision 0.1.4) at every corner, as
``signoff/acic_rel12.limits.toml`` sets. This record measures release
1.1's final database on that library before any change, shows that the
project's own timer reads it as sign-off does, and groups the failing
endpoints by cause. All figures are on F1, release 1.1's final database
in the project's build folder, whose database and netlist equal the
release build R26's to the byte.

1. Sign-off on the kit's Liberty
================================

S27 is the sign-off command's slack, clock and electrical checks on F1
with release 1.2's configuration, whose files then named release 1.1's
build folder::

   signoff run signoff/acic_rel12.toml --only slack,clocks,electrical --out <folder>
   PASS  electrical   19 of 19 items passed, 110 s
   FAIL  slack        35 of 36 items passed, 110 s
         fail setup/func/slow_1p08V_125C: -0.24526 ns (at least 0),
         u_detector.u_branch.energy_count[2]$_DFFE_PN0P_/Q to
         u_detector.u_branch.sum_q[14]$_SDFF_PP0_/D; 17 of 16068 endpoints
         miss, by 1.351 ns in all
   PASS  clocks       16 of 16 items passed, 223 s

The slack figures of S27 by mode and corner are below, in ns.

.. table:: Release 1.1 on the kit's Liberty (S27)

   =====  ======  ========  =======
   Mode   Corner  Setup     Hold
   =====  ======  ========  =======
   func   slow    -0.245    +0.091
   func   typ     +1.715    +0.046
   func   fast    +2.391    +0.002
   shift  slow    +16.527   +0.091
   shift  typ     +17.715   +0.046
   shift  fast    +18.391   +0.002
   =====  ======  ========  =======

The clock check passed with a skew of 0.390 ns and a clock slew of
120 ps. S27 named the kit's views of both SRAMs at each corner, as
release 1.2's configuration does.

2. The project's timer against sign-off's
=========================================

``scripts/timing_probe.tcl`` opens a database as sign-off does: one
corner loaded from the kit's Liberty, the parasitics read before the
mode's constraints, one corner and one mode a session. T1 is that probe
on F1 with the parasitics of ``flow/eco_extract.tcl``, which scales each
corner from the nominal extraction as sign-off does (run record R19).
Its figures equal S27's to the picosecond.

.. table:: T1 against S27, functional mode

   ===================  ==========  ==========
   Figure               T1          S27
   ===================  ==========  ==========
   Setup, slow          -0.2453     -0.24526
   TNS, slow            -1.3512     -1.351
   Failing endpoints    17          17
   Hold, fast           +0.0025     +0.002454
   ===================  ==========  ==========

The ECO stage of release 1.2 (``flow/eco_timing.tcl``) reads the same
Liberty and its own extraction before the constraints, with the slow and
fast corners in one session and scan enable free. On the function ECO's
database it read -0.3104 ns and TNS -0.7516 ns, against the probe's
-0.3104 ns and -0.7512 ns there (run record R23); the 0.4 ps of TNS are
the shift-mode paths that scan enable, left free, adds.

3. Failing endpoints by cause
=============================

``scripts/path_causes.py`` reads the probe's report of the failing paths
and gives each its clock skew (capture latency less launch latency, plus
the reconvergence pessimism), the slack it would have with no skew, and
its number of cells. A path of 40 cells or more is taken as too deep:
a stage of a well-driven cell takes about 0.15 ns at the slow corner,
and 40 stages fill the 6 ns that a path has between clock-to-Q and the
setup time after the uncertainty. A shorter path that would meet timing
with the clocks aligned is a clock case, and any other a drive or wire
case. The script fails on a report whose paths it cannot read whole; a
copy of T1's report with the slack lines taken out stopped it with an
error. The 17 endpoints of T1 are listed below, ns.

.. table:: Failing endpoints of release 1.1 on the kit's Liberty (T1)

   ========  =======  =======  =====  ===========  ===============================================
   Slack     Skew     No skew  Cells  Cause        Endpoint
   ========  =======  =======  =====  ===========  ===============================================
   -0.2453   -0.1540  -0.0913  43     logic depth  ``u_branch.sum_q[14]``
   -0.2161   +0.0281  -0.2442  51     logic depth  ``u_branch.square_q[23]``
   -0.1432   -0.1512  +0.0080  41     logic depth  ``u_branch.sum_q[13]``
   -0.1037   +0.0284  -0.1321  48     logic depth  ``u_branch.square_q[22]``
   -0.0992   +0.0433  -0.1425  38     drive/wire   ``u_branch.imaginary_part[42]``
   -0.0989   -0.1336  +0.0347  46     logic depth  ``u_branch.square_i[20]``
   -0.0698   +0.0528  -0.1226  36     drive/wire   ``g_lane[1].u_lane.branch_sum_q[38]``
   -0.0576   -0.1554  +0.0978  40     logic depth  ``u_branch.sum_q[12]``
   -0.0569   +0.0247  -0.0816  47     logic depth  ``u_branch.square_q[21]``
   -0.0567   -0.2611  +0.2044  27     clock        ``u_regfile.bank[455]``
   -0.0510   -0.0202  -0.0308  36     drive/wire   ``u_regfile.bank[103]``
   -0.0470   +0.0910  -0.1380  37     drive/wire   ``g_lane[1].u_lane.branch_sum_q[39]``
   -0.0375   -0.2399  +0.2024  27     clock        ``u_trellis.result[39]``
   -0.0266   +0.0017  -0.0283  36     drive/wire   ``u_regfile.bank[487]``
   -0.0234   -0.2290  +0.2056  27     clock        ``u_regfile.bank[199]``
   -0.0145   -0.1598  +0.1453  46     logic depth  ``u_branch.sum_i[14]``
   -0.0038   +0.0304  -0.0342  36     drive/wire   ``u_regfile.bank[359]``
   ========  =======  =======  =====  ===========  ===============================================

All endpoints are in the detector (``u_detector``), all at the slow
corner in functional mode; nothing fails in shift mode or at the other
corners.

- **Logic depth, 8 endpoints.** The branch unit's expected sample
  (``sum_i``, ``sum_q``): the tap select runs each cycle from the energy
  count through a subtract, a Gray code, an add, a priority encoder and
  a six-way mux before the 15-bit add. The squares (``square_i``,
  ``square_q``): the multiplier's final adder ripples through about 30
  NAND stages.
- **Drive or wire, 6 endpoints.** The dot product's multiplier
  (``imaginary_part[42]``), lane 1's branch sums from the shared branch
  phase, and three register-file entries behind weak NAND and inverter
  stages (a ``sg13g2_inv_1`` into 83 fF takes 0.66 ns).
- **Clock, 3 endpoints.** Two register-file entries and one trellis
  result from ``lane_read_select[73]``, whose capture clocks (through the
  register file's gated metric clocks) arrive 0.23 to 0.26 ns before the
  launch clock.
