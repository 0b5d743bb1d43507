.. ===========================================================================
.. release.rst  Release 1.0 of the acic block
.. ===========================================================================

=========================
AMCHUR-ACIC release 1.0
=========================

1. Release commit and build
===========================

Release 1.0 of the acic block is commit bbc13f0. Its build is run R24,
which is ``make signoff`` from a clean clone of that commit into an empty
build folder, with no override, at the default of eight threads. Every
figure in this note is from R24 or from its sign-off runs S20 and S21
unless it names another run. Run record R18 and the run table in
``runs/`` describe the runs.

R24 repeats R23 to the figure, and its LEF and Liberty views are equal
to the byte to those that R23 wrote and commit bbc13f0 holds. The
commits after bbc13f0 change only documents and run records, so no file
that the build reads differs from the release commit.

2. Verdict
==========

Two sign-off runs were made on the release build. Their verdicts are
given below.

.. table:: Sign-off runs on the release build

   ====  ============================================  ===============
   Run   Command                                       Verdict
   ====  ============================================  ===============
   S20   ``make signoff``                              SIGNOFF PASS
   S21   ``signoff run signoff/acic.toml --release``   SIGNOFF PASS
   ====  ============================================  ===============

In S20 every check of the sign-off command passed, except four that had
nothing to judge. The lock check found no lock folder beside the clone
(``make ci`` compares the lock), nothing is frozen, no macro is a
hardened block, and no fault run is listed. Every own check of
``make signoff`` passed as well. These are the clock insertion and skew
per corner, the path exceptions per mode, the floorplan, the hold-buffer
share, the reset behaviour with unknown states, the scan shift of all
eight chains, the utilization, the views, the DRC of the merged burst
SRAM stack and the DC current density.

S21 applied the release bars to the same build and passed them, with the
same results as S20 in every check and the same four checks without
anything to judge. Only its DRC differs, since the release bars leave
out the kit's extra rules in a design of over 10,000 cells. It ran 590
KLayout rules, and S20, which included the extra rules, ran 862. Both
runs note that density is not
checked, that the SRAMs are black boxes to DRC and LVS, and that 110 of
the 25,124 compare points of the final netlist against the RTL rest on
20,000 random cycles instead of a proof.

3. Pending list
===============

The pending list is empty. Its last item was one pin over its
capacitance limit (``_30006_/Y``, an ``sg13g2_inv_1``, at 305.6 fF
against 300 fF in R20's sign-off run S16). Commit cd053f1 closed it. The
ECO's second round now runs in an OpenROAD session of its own, because
it crashed in R21 where it shared the first round's session. It buffers
each output within 15% of its capacitance limit beside the driver where
the cell is weaker than ``sg13g2_buf_4``. In S20 no pin is over a slew, capacitance
or fanout limit, and the worst capacitance is 263.9 fF against 300 fF.

4. Figures
==========

The main figures of the release build are listed below. The README
compares each of them with the specification's target.

.. table:: Figures of the release build

   ====================================  ================================================  =====
   Item                                  Figure                                            Run
   ====================================  ================================================  =====
   Setup, func, slow / typ / fast        +0.033 / +1.785 / +2.452 ns, TNS 0                S20
   Setup, shift, slow / typ / fast       +16.618 / +17.785 / +18.451 ns                    S20
   Hold, slow / typ / fast               +0.144 / +0.087 / +0.035 ns in both modes         S20
   Clock insertion, slow / typ / fast    2.551 / 1.625 / 1.102 ns at the latest sink       R24
   Clock skew, slow / typ / fast         0.575 / 0.345 / 0.219 ns                          R24
   Static IR drop, VDD / VSS             0.100% / 0.092%                                   S20
   Power at the workload, typical        41.59 mW                                          S20
   Cells without fill                    51,533                                            R24
   Utilization, start / final            54.97% / 61.96%                                   R24
   Hold-buffer share                     1.26% (742 cells)                                 R24
   DRC, LVS, antennas, routing           clean, with the SRAMs as black boxes              S20
   ====================================  ================================================  =====

The setup slack of +0.033 ns at the slow corner and the hold slack of
+0.035 ns at the fast corner are thin, and the slow-corner skew is 25 ps
inside its 0.6 ns bound. The ECO's own extraction reads setup worse than
the sign-off command does (-0.245 ns against +0.033 ns at the slow
corner of R23), so the flow's own reports understate the slack. No run
has found the cause of that difference.

5. Hand-off views
=================

``make views`` wrote the views of R24 from its final database. They are
the GDS, the LEF abstract, the Liberty model of each corner, the netlist
with and without supplies, the SPEF of each corner and the SDC of each
mode. Each Liberty model was written in a session with only its own
corner loaded. The LEF and Liberty in ``views/`` are R23's and equal to
R24's to the byte. The sign-off check ``rebuilt`` passed on them in S20,
and ``scripts/check_views.py`` passed its 40 checks among R24's own
checks. The integration notes give R24's pins, obstructions, supplies,
clocks, resets, IR drop and constraints.

6. What was run and what was not
================================

On the release build, ``make signoff`` gave S20 and the own checks, the
release bars gave S21, and ``scripts/integration_tables.py`` wrote the
tables of the integration notes. ``.ci/run`` on a clean clone of commit
bbc13f0 with an empty ``HOME`` passed, and so did its lock check, which
S20 and S21 could not make.

The following was not run or is not covered:

- DRC and LVS of the SRAMs' insides. The sign-off command reads the eight
  SRAMs as black boxes. The own check of the burst SRAM stack runs the
  kit's deck there with the SRAM layouts merged, and its 16 markers inside
  the SRAMs also appear in the kit's layout of the SRAM alone.
- Metal and active density. No density check was run on the block.
- Antennas at the chip top. The abstract of commit bbc13f0 carries no
  antenna data on its signal pins. Since release 1.1, ``views/acic.lef``
  is rebuilt with the gate and diffusion areas behind each pin (run R25),
  and the AMCHUR-ACIC release 1.1 note gives what is still left out.
- The fast-corner SPEF and the fast timing model of this release hold
  0.786 times the nominal capacitance instead of 0.88, since
  ``finish.tcl`` scales each corner from the first extraction. This was
  found in run record R19, after the release. Release 1.1's parasitics
  are scaled correctly.
- Chip-level timing, power and IR drop. The block's IR drop is measured
  with ideal supplies at its TopMetal1 straps.
- Eight lanes. The testbench ran at four lanes only, and the eight-lane
  read margin had no committed check. The release 1.1 note, section 6,
  gives the runs at two and eight lanes made since.
- Three mutants survive in the sign-off draw (two of 30, and one of 20 in
  control logic). Section 3 of the AMCHUR-ACIC verification notes gives
  the reason that no port shows each of them, and the proofs made since.
- ATPG. The scan chains are flushed by the project's own simulation of
  the final netlist, and no fault coverage is claimed.
- Silicon. Every figure comes from the tools named above.
