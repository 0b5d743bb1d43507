.. ===========================================================================
.. release_1_2.rst  Release 1.2 of the acic block
.. ===========================================================================

=========================
AMCHUR-ACIC release 1.2
=========================

1. Change
=========

From release 1.2 on, the block signs off on the kit's current
standard-cell Liberty, ``sg13g2_stdcell`` revision 0.1.4 in the kit's
``libs.ref``, at the slow, typical and fast corners, with the kit's
views of both SRAM macros. Releases 1.0 and 1.1 were signed off on the
flow platform's copy of the cell Liberty, revision 0.1.3. Release 1.2's
function is release 1.1's: no port, register, beat order, quality-word
bit or cycle count changes.

On revision 0.1.4, release 1.1's final database misses setup at the slow
corner by 0.245 ns, with 17 failing endpoints (run record R22): 8 of
logic depth, 6 of drive or wire and 3 of clock. Release 1.2 is a timing
ECO on release 1.1's final database:

- **Logic depth**, in the RTL: the second patch ``eco/branch_depth.patch``,
  applied after release 1.1's patch, registers the branch unit's energy
  tap select one cycle ahead, sums the squares as rows, and registers
  each dot product's sample as radix-4 Booth digits. The bench passes
  bit-exact on it with release 1.1's cycle counts. ``flow/eco_cones.py``
  and ``flow/eco_function.tcl`` copy the changed cones into release
  1.1's database; the function stage takes out chains of four or more
  buffers that the resizer strings in series.
- **Drive and wire**, by ECO on the routed database:
  ``flow/eco_timing.tcl`` moves cells of the failing paths to stronger
  sizes, one at a time, and keeps a size only where the endpoint gains
  and nothing else loses.
- **Clock**: the same stage delays the capture clock of a register
  whose path still misses, within the clock limits, and gives a
  register that launches a failing path an earlier clock from higher up
  its own branch of the tree, within the skew limit (run record R25).
  Hold is mended last, with delay cells at the short inputs.

The timing stage runs three rounds, each in a session of its own and
timed on the routed extraction of the round before, with the kit's
Liberty and the parasitics read before the constraints, as the sign-off
command reads them. The ACS recursion stays at one cycle, and no path
exception was added.

2. Release commit and build
===========================

Release 1.2 is commit 1711c4c; the commits after it change only
documents and run records. Its build is run R32, a clean
clone of main on a machine whose build folders were empty, built by
``make`` at eight threads with no override:

- ``make views eco-views`` built releases 1.0 and 1.1 (00:01 to 01:59).
  The clone was made at commit 9f54482, and commits 68da5a9 and 4e03aab,
  which change release 1.2's function stage and recipes, were pulled
  into it while release 1.0's stages ran, before any stage that reads
  the files that they change.
- ``make rel12-views`` built release 1.2, E35 (02:00 to 02:56).
- Commit 1711c4c added E35's views, frozen exceptions and recorded
  figures, and was pulled into the clone.
- ``make signoff`` then compared releases 1.0 and 1.1 with their
  release builds, wrote the frozen exceptions again and compared them,
  and ran release 1.2's sign-off with the release bars and its own
  checks (S33).

E36, the same release 1.2 stages in a second build folder beside E35,
gave every database, change report, netlist, DEF and view equal to
E35's to the byte. Run record R26 describes the runs.

3. Verdict
==========

The sign-off run on R32 and its verdict are given below.

.. table:: Sign-off run on the release build

   ====  ===============================================================  ===============
   Run   Command                                                          Verdict
   ====  ===============================================================  ===============
   S33   ``make signoff``: ``signoff run signoff/acic_rel12.toml          SIGNOFF PASS
         --release``, with the own checks beside it
   ====  ===============================================================  ===============

S33 passed 31 checks under the release bars, with no override and an
empty pending list. Lock, levels and faults had nothing to judge: the
clone has no lock folder beside it (``make ci`` compares the lock), no
macro is a hardened block, and no fault run is listed. ``frozen`` found
release 1.1's ports, pins, pin order, outline, placement and clock tree
kept, but for the cells that ``signoff/acic_rel12_frozen.toml`` lists,
and no listed name that matched no change. ``equiv`` proved the final
netlist equal to the synthesized RTL of release 1.2 (7,670 registers and
84 outputs), and ``rtl`` matched it with the RTL, 40 of 25,235 compare
points on random cycles. The ``record`` check found all 19 figures
within 2% of ``runs/signoff.csv``, which partial run S32 had renewed on
E36 with ``--record``.

In the same ``make signoff``, releases 1.0 and 1.1 matched all ten files
of their release build R26 to the byte, and the frozen exceptions that
it wrote from E35's change reports equalled the committed ones. Every
own check passed: clock insertion and skew per corner, the hold-buffer
share, the utilization, the path exceptions in both modes, the scan
shift of all eight chains (7,670 flops), the reset behaviour with
unknown states, the views (40 checks), the antenna figures of the
abstract (220 pins), the floorplan and fences (728 checks), the DRC of
the merged burst SRAM stack and the DC current density (634,304
segments).

4. Figures
==========

The main figures of release 1.2 are listed below. The README compares
each of them with the specification's target.

.. table:: Figures of release 1.2

   ====================================  ================================================  ============
   Item                                  Figure                                            Run
   ====================================  ================================================  ============
   Setup, func, slow / typ / fast        +0.034 / +1.710 / +2.383 ns, TNS 0                S33
   Setup, shift, slow / typ / fast       +16.518 / +17.710 / +18.383 ns                    S33
   Hold, slow / typ / fast               +0.158 / +0.087 / +0.041 ns in both modes         S33
   Clock insertion, slow / typ / fast    2.558 / 1.632 / 1.125 ns at the latest sink       own check
   Clock skew, slow / typ / fast         0.572 / 0.345 / 0.235 ns                          own check
   Static IR drop, VDD / VSS             0.1025% / 0.092%                                  S33
   Power at the workload, typical        42.40 mW                                          S33
   Utilization, start / final            54.97% / 61.86%                                   own check
   Hold-buffer share                     1.32% (775 cells)                                 own check
   Cells added / removed                 4,083 / 4,416 (goal: at most 5,777 added)         S33
   Cells resized / moved                 143 / 95 (goal: at most 192 moved)                S33
   Nets rerouted                         9,981 (goal: at most 12,259)                      S33
   DRC, LVS, antennas, routing           clean, with the SRAMs as black boxes              S33
   ====================================  ================================================  ============

The own checks ran in S33's ``make signoff``. The timing stage's own
reads on the kit's Liberty, beside sign-off's, are below; the stage's
last figure is after legalization and before routing, and the probe T7
reads the final database as sign-off does.

.. table:: The timing stage's own figures against sign-off's, slow setup and fast hold, ns

   ===================================  ========  =========
   Read                                 Setup     Hold
   ===================================  ========  =========
   Timing stage, round 3, legalized     +0.0334   +0.0405
   Probe T7 on the final database       +0.0342   +0.0405
   Sign-off S33                         +0.0342   +0.0405
   ===================================  ========  =========

The setup and hold margins are thin: 34 ps at the slow corner, where
the timing stage aims at 60 ps, and 41 ps at the fast corner, where it
aims at 40 ps.

5. Hand-off views
=================

``make rel12-views`` writes release 1.2's views into
``build/acic_rel12/views/``: the GDS with the SRAM layouts merged, the
LEF abstract with the gate and diffusion areas behind each signal pin,
the Liberty model of each corner on the kit's revision 0.1.4, each
written in a session with only its own corner loaded, the netlist with
and without supplies, the SPEF of each corner at the sign-off command's
scale, and the SDC of each mode. The LEF and the three Liberty models
are committed in ``views/release_1_2/``, and the ``rebuilt`` check
compares them with the ones just built. The pins, outline, obstructions
and supplies are release 1.1's. The AMCHUR-ACIC integration notes give
release 1.2's clocks, power and IR drop, and the Liberty revision that
each release's sign-off and views used.

6. Findings of the review of release 1.1
========================================

- **Sign-off library**: the kit's revision 0.1.4 at every corner, as
  section 1.
- **One Liberty, one read order**: the timing stage reads the library
  that sign-off reads, with the parasitics before the constraints. Its
  last round read +0.033 ns at the slow corner after legalization, and
  sign-off read +0.034 ns (S32 and S33); on release 1.1's database the
  two reads agreed to the picosecond (R22).
- **SRAM views**: release 1.2's configuration names the kit's views of
  both macros at each corner. Their ``A_DOUT`` pins carry a
  ``max_capacitance`` of 0.064 pF (AMCHUR-ACIC integration notes,
  section 1).
- **CFAR ``decided`` mutant**: an induction strengthened with invariants
  of the CFAR's state proved the invariants (run P6), but the
  equivalence stayed undecided (P7), so the mutant stays listed
  (AMCHUR-ACIC verification notes, section 3).
- **Thin margins**: the margin reached is 34 ps for setup at the slow
  corner and 41 ps for hold at the fast corner. The timing stage aims
  at 60 ps and 40 ps. A third round took setup from 27 ps to 34 ps,
  and a fourth, tried by hand (E37), changed nothing: what is left is
  bound by legalization, where the sized cells found no room within
  their move limit.

7. What was run and what was not
================================

On R32, ``make signoff`` gave S33 and the own checks of release 1.2,
and compared releases 1.0 and 1.1 to the byte with their release build.
E36 repeated release 1.2's stages beside E35. ``.ci/run`` passed on a
clean clone of main with an empty ``HOME`` (the closing note of this
release gives the commit).

The following was not run or is not covered:

- Releases 1.0 and 1.1 were not signed off again on their own
  configurations; they were compared to the byte with their release
  build, whose sign-off used the flow platform's copy of the Liberty.
- The kit's extra DRC rules: the release bars leave them out of a
  design of over 10,000 cells. DRC and LVS of the SRAMs' insides, and
  metal and active density, as in releases 1.0 and 1.1.
- Chip-level timing, power and IR drop, and ATPG, as in release 1.0.
- The repeatability of release 1.2's stages was shown by one pair of
  runs at eight threads on one machine (E35 and E36), not at other
  thread counts.
- The CFAR ``decided`` mutant stays listed as a survivor, and two more
  mutants survive the draw (one in the coefficient SRAM's read enable,
  one in the burst memory's request); the verification notes, section
  3, give the proofs made on them.
- Thin margins, as in section 4.
- Silicon. Every figure comes from the tools named above.
