.. ===========================================================================
.. release_1_1.rst  Release 1.1 of the acic block
.. ===========================================================================

=========================
AMCHUR-ACIC release 1.1
=========================

1. Change
=========

From release 1.1, bits 11:5 of the quality word carry the number of the
burst's 116 output decisions whose reliability is below 4, over exactly
the decisions that the reliability sum in bits 26:16 adds. Release 1.0
sends zeros there. No port, register address, beat order or cycle count
changes. The AMCHUR-ACIC interface specification gives the word.

Release 1.1 is a functional ECO on release 1.0's final database. The RTL
and the scripts of every stage up to that database are release 1.0's,
so ``make`` still rebuilds it. The RTL, model, case and testbench changes
are the patch ``eco/weak_count.patch``, which ``make`` applies to a copy
of the sources. The ECO stage (``flow/eco_cones.py`` and
``flow/eco_function.tcl``) copies the changed registers' cones from the
synthesized patched RTL into the database, and ``signoff/acic_eco.toml``
signs it off against release 1.0's layout.

2. Release commit and build
===========================

Release 1.1 is commit 8cda0a0. Its build is run R26, ``make signoff``
at eight threads in a clean clone, with no override. Release 1.0's stages
of R26 were built by ``make views`` at commit 9409210 in that clone, whose
inputs for those stages equal the release commit's by content. The clone
was then brought to the release commit, and ``make signoff`` built the
ECO and the views of both releases and ran every check. Run record R21
and the run table in ``runs/`` describe the runs.

3. Verdict
==========

The sign-off runs on R26 and their verdicts are given below.

.. table:: Sign-off runs on the release build

   ====  ==================================================  ===============
   Run   Command                                             Verdict
   ====  ==================================================  ===============
   S24   ``make signoff``, release 1.0 (``acic.toml``)       SIGNOFF PASS
   S25   ``make signoff``, release 1.1 (``acic_eco.toml``)   SIGNOFF PASS
   S26   ``signoff run signoff/acic_eco.toml --release``     SIGNOFF PASS
   ====  ==================================================  ===============

S24 passed 30 checks and S25 31, with lock, levels and faults (and
frozen in S24) having nothing to judge.

Every own check of ``make signoff`` passed on both releases: clock
insertion and skew per corner, path exceptions per mode, the floorplan,
the hold-buffer share, the reset behaviour with unknown states, the scan
shift of all eight chains (7,642 flops in release 1.1), the utilization,
the views and the antenna figures of the abstract, the DRC of the merged
burst SRAM stack and the DC current density. In S25, ``frozen`` found
release 1.0's ports, pins, pin order, outline, placement and clock tree
kept, but for the 14 removed gates and the 14 added flops that
``signoff/acic_eco.toml`` lists with their reason. The equivalence check
proved the final netlist against the synthesized patched RTL.

S26 applied the release bars to release 1.1's configuration. It ran on
F1, the first run of the ECO stage on R25, whose final database and
netlist equal R26's to the byte, so it stands for R26 as well. It passed
32 checks, the goals and the recorded figures among them, with two that
had nothing to judge (no hardened level, no fault run). The lock check
of S24 and S25 found no lock folder beside the clone, and S26, run in the
project's own folder, passed it.

4. Figures
==========

The main figures of release 1.1 are listed below, from S25 and the own
checks of R26.

.. table:: Figures of release 1.1

   ====================================  ================================================  =====
   Item                                  Figure                                            Run
   ====================================  ================================================  =====
   Setup, func, slow / typ / fast        +0.033 / +1.784 / +2.451 ns, TNS 0                S25
   Setup, shift, slow                    +16.617 ns                                        S25
   Hold, slow / typ / fast               +0.145 / +0.087 / +0.035 ns in both modes         S25
   Clock insertion, slow / typ / fast    2.551 / 1.625 / 1.120 ns at the latest sink       R26
   Clock skew, slow / typ / fast         0.575 / 0.345 / 0.220 ns                          R26
   Static IR drop, VDD                   0.100%                                            S25
   Power at the workload, typical        41.64 mW                                          S25
   Cells without fill                    51,576                                            R26
   Utilization, start / final            54.97% / 62.00%                                   R26
   Hold-buffer share                     1.26% (743 cells)                                 R26
   DRC, LVS, antennas, routing           clean, with the SRAMs as black boxes              S25
   ====================================  ================================================  =====

The change adds 55 cells (40 gates, 14 flops and one delay cell on a
scan input), removes 14, resizes and moves none, and routes 162 nets
again. Its 14 flops are in scan chain 6, each after the nearest flop of
that chain. Setup and hold are release 1.0's own paths. The change's
endpoints have +2.104 ns of setup at the slow corner and +0.091 ns of
hold at the fast corner on placement parasitics, in the ECO's own
report. The goals of the configuration
bound the added cells at 81, the moved cells at 0 and the rerouted nets
at 217, from the plan's 54 cells and 217 signal pins (run record R21).

5. Hand-off views
=================

Release 1.1's LEF abstract and timing models are committed in
``views/release_1_1/``, beside release 1.0's in ``views/``, and each
configuration's ``rebuilt`` check compares its own set. Both abstracts
now carry the gate and diffusion areas behind each signal pin, per
routing layer (AMCHUR-ACIC integration notes, section 2). Release 1.1's
SPEF files are written by ``flow/eco_extract.tcl`` and scale the
capacitance of each corner from the nominal file. Release 1.0's fast
SPEF, and the fast timing model written from it, hold 0.786 times the
nominal capacitance instead of 0.88, because ``finish.tcl`` scales each
corner from the first extraction (run record R19). That script belongs
to the frozen stages and is unchanged.

6. Work on the findings of release 1.0
======================================

The following items were found on release 1.0 and worked on in this
release:

- The abstract's antenna data, as in section 5. The partial metal areas
  of the wire between a pin and its cells are not written.
- Two and eight lanes. The bench runs at both on the released RTL
  (``make lanes``, in CI). Eight lanes pass, and a deliberate extra cycle
  of branch-word latency fails them while four lanes pass. At two lanes
  the six runs that measure bursts miss the four-lane burst bound of
  3,000 cycles (3,284), and are listed as expected misses.
- The surviving mutants. Proofs on the released RTL show the burst
  memory request mutant and the coefficient capture mutant equivalent.
  The CFAR ``decided`` mutant is undecided after 600 s of PDR, and holds
  only to a depth of 200 cycles, so ``make proofs`` fails and the mutant
  stays listed (AMCHUR-ACIC verification notes, section 3).
- The ECO's own timing against sign-off's. The extractions agree. The
  0.28 ns setup gap comes from the kit's standard-cell Liberty 0.1.4,
  which the flow reads, against the 0.1.3 copy that the sign-off command
  reads (run record R19).
- Long legalization moves. ``clk_trunk_buffer_36`` moves 349 um at the
  clock stage and ``wire15532`` 567 um at global route, because
  ``channel_join`` puts a buffer into a channel's fence wherever it
  stands when all its loads lie in that channel. No path fails. A fix
  (join only within 30 um of the fence) is proposed in run record R20
  for the next change of the base flow.
- Design review row 32 is closed by commit cd053f1.

7. What was run and what was not
================================

On R26, ``make signoff`` gave S24, S25 and the own checks of both
releases, and S26 applied the release bars to release 1.1. ``.ci/run``
passed on a clean clone of the release commit with an empty ``HOME``.

The following was not run or is not covered:

- DRC and LVS of the SRAMs' insides, and metal and active density, as in
  release 1.0.
- Chip-level timing, power and IR drop, and ATPG, as in release 1.0.
- A release 1.1 decoder cannot tell a release 1.0 block from the block
  itself (AMCHUR-ACIC design review, row 36). The chip top must use the
  views of the release that it integrates.
- The CFAR ``decided`` mutant beyond 200 cycles, as in section 6.
- The setup slack of +0.033 ns at the slow corner and the hold slack of
  +0.035 ns at the fast corner are release 1.0's own paths and stay thin.
- Silicon. Every figure comes from the tools named above.
