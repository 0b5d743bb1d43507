.. ===========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ===========================================================================

==========================
AMCHUR-ACIC design review
==========================

1. Result
=========

The plan was reviewed against the block specification before design work,
by reads that worked concrete cases through it (normal operation, limits and
mode changes, budgets). Two further cases on the buffer halves and the
coefficient window were worked through later. Each fault below has a failing
case, and its fix is part of the specification. The last column names the
testbench run (``+test=NAME``) or flow run that covers it.

2. Faults and fixes
===================

The table below lists every fault found, in the order in which it was
found.

.. table:: Review findings

   ===  =====================================================  ========  ==========================================================  ===============================
   No.  Failing case                                           Severity  Fix                                                         Covered by
   ===  =====================================================  ========  ==========================================================  ===============================
   1    Halves chosen by timeslot parity: a lone timeslot      Serious   The fill half is the half not being processed, swapped by   ``silence``, ``fast_input``,
        is never processed, and timeslot 0 of the next                   a toggle. It closes when it holds every enabled carrier,    ``workload``                   
        frame lands on a half that still holds timeslot 4.               or at a beat of another timeslot or a repeated carrier.
   2    Branch energy taken as abs(r)^2: taps (2, 1, 0) and    Moderate  The energy is abs(s)^2 of the hypothesis, once a burst.     Model unit test against a
        sample 1 choose s = 3 and a wrong bit.                                                                                       direct abs(r - s)^2 trellis
   3    Pass 2 split four plus one needs 18 correlation        Moderate  Pass 2 splits its taps three plus two, 12 terms.            ``workload`` bursts without an
        terms against 16 register slots.                                                                                             interferer, bit-exact
   4    Path-metric reads select among 8 to 16 registers       Moderate  One-hot registered read selects, branch-metric              Placed timing at the slow
        inside the one-cycle loop.                                       differences formed a cycle ahead, loop at the center.       corner, recorded in runs/
   5    Asynchronous reset assertion corrupts a                Moderate  Each pin reaches only its own synchronizer, which asserts   ``reset_core``, ``reset_cfg``
        coefficient write between the domains.                           and releases on its own clock edge.
   6    New codes used with a partly written matrix.           Moderate  13 matrix sets, a set pointer sampled with the codes at     ``reconfigure``
                                                                         burst start.
   7    SRAM input hold with sharp data slews misses by        Moderate  One delay cell budgeted per SRAM input pin, macro clock     Hold-buffer share script,
        about 0.65 ns on some 490 pins.                                  allowed to lead its flops by up to 0.4 ns.                  hold at both corners
   8    SRAM stack taller than a small core.                   Serious   Channels and base derived from the frozen outline.          CI floorplan check,
                                                                                                                                     placement macro check
   9    A carrier-mask change or configuration reset in        Serious   The mask is recorded at the half's first burst, and a half  ``mask_change``
        mid-burst closes the half, and the burst is split.               closes only at an accepted TLAST or between bursts.
                                                                         Disabled carriers are consumed without a half.
   10   A configuration reset during a coefficient access      Moderate  The core cancels a pending access when the request drops,   ``reset_cfg``
        answers the next access with the old one's data.                 and the slave keeps its ready signals low until the core
                                                                         reports idle.
   11   The start of a burst's processing cannot be seen at    Minor     The throughput figures are measured at the ports, from the  ``workload``
        the ports, so the burst bound was not testable.                  previous output burst or the closing TLAST.
   ===  =====================================================  ========  ==========================================================  ===============================

3. Cases checked and held
=========================

Burst memory capacity (52 words a burst, 208 of 256), survivor capacity
(168 of 256), output packing (20 beats of up to 30 bits and a quality word),
path-metric spread, reliability range, the cycle budget at two, four and
eight lanes, the SRAM read path, port budgets and pins per edge were
recomputed and held.

4. Review of the burst memory change
====================================

Global routing overflowed over the SRAM stack (run records R04 to R06),
because the burst memory's fill data, write data, addresses and read data
reached all six macros through combinational selects. The changed plan adds
port registers for each macro in its channel, a registered pair select at
each channel mouth and a fence for each channel (specification, sections
4.1 and 8). A reviewer new to the design read the requirements, the
original plan and the change (RTL, documents and flow scripts) and traced
the pipeline cycle by cycle. No functional hazard was found at the swap of
halves, in the regenerator's read-after-write, between meeting requests or
at reset. The findings and their fixes follow.

.. table:: Findings on the burst memory change

   ===  =====================================================  ========  ==========================================================  ===============================
   No.  Finding                                                Severity  Fix                                                         Covered by
   ===  =====================================================  ========  ==========================================================  ===============================
   12   The global placer diverged (GPL-0307) with the         Serious   Channel cells are placed by query beside their SRAM pins    Placement run P8, CI floorplan
        channel fences in place.                                         and held, the channels blocked, while the rest is placed    check
                                                                         globally. The fences return for legalization.
   13   The clock stage legalizes without adding new clock     Serious   The clock stage joins new cells to their channel before     Floorplan check on the final
        and hold cells to the channel groups, so they would              every legalization.                                         database
        be pushed out of the fences.
   14   Reset, scan enable and test mode reach every           Serious   Each channel gets its own buffer at the mouth, outside the  Floorplan check, nets in two
        channel, so three nets join all channels.                        fence, for any net that reaches several channels.           channels
   15   A capture flop may lie anywhere along its 784 um       Moderate  Capture and port registers are placed by query at their     Floorplan check, capture within
        channel, and nothing checks the distance.                        pin. A check holds capture flops within 50 um of the pin.   50 um of the pin
   16   The SRAM read enable is decoded from two port          Moderate  A registered read bit drives the read enable and the        Testbench, all nine runs
        registers by a gate outside the fence.                           capture gate.
   17   Clock insertion grows with 420 more flops and 12       Moderate  A trunk branch to the channel mouths.                       Clock insertion script
        gates at the far end of the channels.
   18   The timing budgets have no rows for the channel        Moderate  Rows added for the channel and the port registers.          Timing at sign-off
        and the port registers.
   19   The fence check runs only on the placed database,      Moderate  The check also runs on the final database. The fence        Own checks on the final
        and the admitted cell kinds and the utilization                  members and the tolerance of two points are stated in the   database
        tolerance are not stated.                                        specification.
   20   The fences are dense, with about 680 tie cells a       Moderate  Open. Tie cells stay one a pin. The global placer no        Placement run P8
        channel.                                                         longer sees the fences.
   21   A scan link between two channels' flops joins two      Moderate  Covered by the mouth buffers of finding 14.                 Floorplan check, nets in two
        channels.                                                                                                                    channels
   22   The documents overstate the swap timing and leave      Minor     Corrected in the specification and the interface            Reading of the documents
        out the branch unit's latency limit and new figures.             specification, and the figures updated.
   23   Scan shift writes the burst SRAMs at random, as the    Minor     Open. Shift power is not a limit of the specification.      None
        access registers did before the change.
   ===  =====================================================  ========  ==========================================================  ===============================

5. Findings from the first routed pass
======================================

Sign-off run S1 on the first routed pass (run record R09) and the trial
placement P14 that followed it (run record R10) showed the faults below.
Each is given with its fix and the run that covers it. Findings 27 to 29
change the RTL after freeze. Their commit was read against the
requirements and this specification by a reviewer new to the change, with
the result given in run record R10. Findings 33 and 35, from the placement
of R12 and of trial T7, also change the RTL after freeze, with no change of
cycle count. Each was read the same way by a reviewer new to it, with no
fault found in the RTL (run record R12).

.. table:: Findings from the first routed pass

   ===  =====================================================  ========  ==========================================================  ===============================
   No.  Failing case                                           Severity  Fix                                                         Covered by
   ===  =====================================================  ========  ==========================================================  ===============================
   24   Setup at the slow corner misses by 2.438 ns from the   Serious   The port registers, whose SRAM inputs have several ns of    Placement P14, no port register
        input stream's fill select to                                    setup to spare, are placed at the east mouth of their       misses setup
        ``u_burst_mem.g_port[5].data[24]``, about 2.5 mm                 channel at their SRAM's height, and the captures stay
        of wire in one cycle (S1). 82 of the 257 failing                 beside the read pins. A variant that registered every
        endpoints are port registers.                                    write and request at the mouth in RTL passed all nine
                                                                         bench runs but started at 55.2% utilization, beyond the
                                                                         two points allowed, and was not taken.
   25   Synthesis merges the lanes' copies of the branch-      Moderate  The keep rule also takes registers with a reset, which      Synthesis of P14, 16 phase
        stage phase into four flops, because the keep rule               the reader gives as ``$aldff``.                             flops
        misses registers with a reset. One flop drives
        about 800 loads.
   26   Every constant pin has its own tie cell (8,103, a      Moderate  Loads of one kind within 20 um in one group share a tie,    Placement P14, 2,864 ties
        seventh of the cells), which crowds the channel                  up to the fanout limit of 8. Closes finding 20.
        fences (finding 20).
   27   The lanes' branch sums (103 endpoints) miss by up to   Moderate  Each lane has one copy of the phase for each of its four    Testbench, all nine runs
        1.08 ns at P14. Each lane's phase copy drives about              branch sums, about 50 loads a copy. 48 flops, no cycles.    (bench run B-fanout)
        200 operand selects through three to four buffer
        levels at the fanout limit of 8.
   28   The branch unit's products (27 endpoints) miss by up   Moderate  The tap selects take their own copies of the cycle          Testbench, all nine runs
        to 0.98 ns at P14. The path starts at ``cycle[1]``,              (``select_cycle``), one for every six select bits, kept     (bench run B-fanout)
        which reaches the tap selects through buffers before             apart in synthesis. 24 flops, no cycles.
        the multiply.
   29   The regenerator's write data (19 endpoints) misses by  Moderate  The final read select is registered east of the stack, so   Testbench, all nine runs
        up to 0.62 ns at P14. The read tag runs through the              reads return in five cycles. The branch unit requests each  (bench run B-fanout), burst
        final 3:1 read select and about 2 ns of wire into the            word one cycle earlier and hides 3 (16/``LANES``) - 1       2,094 and timeslot 22,339
        cleaning arithmetic.                                             cycles. 63 flops and one clock gate.                        cycles
   30   The kit's DRC deck marks 2,576 M2.b shapes where the   Serious   The pairs stand one row (3.78 um) apart, since a gap under  Merged-stack DRC check,
        back-to-back burst SRAMs abut, once their layouts are            1.8 um breaks NW.b or NW.b1.                                floorplan check
        merged. The sign-off DRC reads the SRAMs as black
        boxes and does not see them.
   31   With the port registers at the mouths (finding 24),    Moderate  The pair select and its register stand between the two      Global route of R12, overflow 0
        every port net runs along its channel to its SRAM pin            captures of their bit inside the channel, so 60 read nets
        beside the capture nets to the pair registers, about             a channel leave by the mouth instead of 120.
        270 horizontal nets across one cut of a channel, and
        global routing leaves 97 overflow there (R11).
   32   The capture registers beside the read pins drive       Moderate  The timing ECO buffers every output over or within 15% of   Sign-off runs S3 (567 fF) and
        their channel to the pair registers at the mouth, up             its capacitance limit at its driver (commit cd053f1). The   S20 (263.9 fF, no pin over a
        to 567 fF against the 300 fF limit (S3).                         worst pin in S20 is ``u_burst_mem.pair_rdata[20]``.         limit)
   33   Setup at the slow corner misses by 1.60 ns at the      Moderate  The sample is selected from the working word and index of   Testbench, all nine runs, burst
        placement of R12, from ``sample_index[1]`` through               the next cycle and registered, one copy a dot kept apart    2,094 and timeslot 22,339
        the 3:1 sample select and its fanout (3.35 ns) into              in synthesis. Each dot's tap is selected by the next cycle  cycles; placement of trial T8
        the 10 x 12 multiply, whose final adder ripples                  and registered too, because the tap select missed by 1.35   (branch unit -0.345 ns)
        through about 30 nand2 stages, to                                ns on the same placement. They replace the
        ``u_detector.u_branch.real_part[42]``. Sign-off run              ``select_cycle`` copies of finding 28. 64 flops and two
        S3 missed by 1.870 ns on the same class of path.                 clock gates, no cycles.
   34   The register file and the lanes spread over about 900  Moderate  The register file, the lanes, the trellis results, the      Placement of R12 (lanes -0.625
        x 500 um in R11, and one lane path from branch_sum_q             gates that feed only them and the registers whose loads     ns) and trial T7
        to difference crossed the logic area three times.                all lie among them share one region at the centre of the
        Without a region the lanes miss by 1.485 ns at                   logic area above the survivor SRAM during global
        placement (trial B).                                             placement, sized from their area at 62% density.
   35   Setup at the slow corner misses by 1.160 ns at the     Moderate  The pair stage adds the three products of a side in carry-  Testbench, all nine runs, burst
        placement of trial T7, from                                      save form for each v(p) and splits the add at bit 7. It     2,094 and timeslot 22,339
        ``u_detector.u_branch.third[1]`` through the 24-bit              registers the upper 17 bits, the carry out of the lower     cycles; placement of trial T9
        add of v(p), to about 4.7 ns, and the 18-bit mirror              seven bits and their zero test. The term cycle adds the     (register file -0.263 ns)
        increment to                                                     carry and forms the mirror. 6 flops, no cycles.
        ``u_detector.u_regfile.next_desired[106]``, at 7.83
        ns against 6.67 ns. The pair stage ahead of it misses
        by 0.188 ns on the same placement, so the add cannot
        simply move there.
   ===  =====================================================  ========  ==========================================================  ===============================

6. Review of the release 1.1 change
===================================

The release 1.1 patch (RTL, model, testbench and expected cases) and the
text that the change adds to the specification and the interface
specification were read against the interface specification by a reviewer
new to the change. The count was traced cycle by cycle through the
traceback and the output stream for a weak first decision d(3), a weak
d(144) (the item that pass 2 packs first, from the tail reliability),
reliabilities of exactly 3 and 4, counts of 0 and 116, the next pass
starting in the cycle after ``done``, a pass 2 that waits for the output
stream, a core reset in mid-burst, a reconfiguration, a stalled quality
word, and two and eight lanes. In each case the count is cleared, advanced
and captured under the same conditions as the reliability sum, and it never
exceeds 116, so its seven bits cannot wrap. The model counts the same 116
reliabilities that it packs into beats 0 to 19, and in every expected burst
of the nine cases the count equals the number of weak reliabilities in
those beats.

The runs below were made on the patched copy of the sources.

.. table:: Runs of the release 1.1 review

   ==============================================  ================================================================
   Run                                             Result
   ==============================================  ================================================================
   Sign-off bench, release 1.1 configuration       9 of 9 runs pass, burst 2,094 and timeslot 22,339 cycles as in
                                                   release 1.0
   Model unit tests                                36 pass
   Bench built at eight lanes                      9 of 9 runs pass, burst 1,500 and timeslot 15,805 cycles
   Bench built at two lanes                        3 runs pass, and the 6 runs that measure bursts fail only on the
                                                   burst bound, as at release 1.0
   Bench with the first packed item left out of    8 of 9 runs fail on the quality word, ``workload`` among them
   the count
   Scratch unit bench of the traceback, the        No beat differs from an independent traceback in 4,734 to 4,756
   output stream and the survivor memory, not      random bursts at each of two, four and eight lanes, with random
   kept                                            backpressure and 234 to 250 core resets, each within 400
                                                   cycles of the start of a pass 2
   Same unit bench with three deliberate faults    Each fault fails (threshold at 4 included, first packed item
                                                   not counted, count not cleared at the start of a pass)
   ==============================================  ================================================================

No fault was found in the RTL, the model, the testbench or the expected
cases. The new text gives the bits, the threshold, the range and what
release 1.0 sends. The count appears only in a quality word, so it needs no
reset value. The gate-level change, its scan chains, coverage and mutants
were not part of this review. The one fault found lies in what the
specification leaves to the chip top, as the table below gives.

.. table:: Findings on the release 1.1 change

   ===  =====================================================  ========  ==========================================================  ===============================
   No.  Failing case                                           Severity  Fix                                                         Covered by
   ===  =====================================================  ========  ==========================================================  ===============================
   36   A decoder built for release 1.1 reads output burst 3   Minor     None in the block, because the change keeps every port      None
        of ``workload`` from release 1.0 as 0x05BF0013, a                and register. The chip top must set up its decoder for the
        valid 1.1 word with no weak decision, while the burst            release whose views it integrates.
        has two (0x05BF0053 in release 1.1). Ports, registers
        and the ID read the same in both releases, so nothing
        at the block tells the decoder which one it reads.
   ===  =====================================================  ========  ==========================================================  ===============================

7. Review of the release 1.2 change
===================================

The release 1.2 patch (``eco/branch_depth.patch``) and the ECO plan
(``flow/eco_cones.py`` with its ``--rebuild`` globs in
``eco/branch_depth.rebuild``, and the plan of build folder
``build/acic_rel12``) were read by a reviewer new to the change, against
sections 3 and 7 of the specification. The patch registers the energy
step's tap select, initial flag and subtract flag one cycle ahead and
sums the 12-bit squares as rows; the plan copies the changed registers'
cones and, for the squares, their whole cones.

The runs below were made on scratch copies outside the repository and
were not kept.

.. table:: Runs of the release 1.2 review

   ==============================================  ================================================================
   Run                                             Result
   ==============================================  ================================================================
   Old and new branch unit side by side            0 mismatches in 30 seeds at four lanes (about 290,000 cycles and
   (Verilator), random start and pass, restarts    143,000 select checks a seed, about 4,800 starts, 2,400 of them
   at each of the 108 count and pass values,       in pass 2, and 400 resets mid-run), in seeds at two and eight
   starts at the sequence's end, resets with and   lanes, and in 18 seeds with every flop at a random value at the
   without clock                                   start
   The same bench with three deliberate faults     Each fails with about 800,000 mismatches (start branch removed,
                                                   count 1 for the first tap, ``pass`` for ``pass_q``)
   ``square12`` against m x m                      Equal for all 4,096 inputs, in RTL and in the synthesized netlist
                                                   of release 1.2
   Plan command run again                          ``eco_plan.json`` equal to the byte, and release 1.1's plan as
                                                   well
   Rebuilt cones                                   All 811 cells of the squares' cones copied, with no reused
                                                   signal, from the magnitude registers alone
   ==============================================  ================================================================

No fault was found in the function: the registered select equals the old
one in every cycle of operation, and the squares are exact. The two
faults found are in the patch's comments, as the table below gives.
Removing the ``energy_active`` term of ``count_ahead`` changed no output
in operation; it is kept, since it states when the count moves.

.. table:: Findings on the release 1.2 change

   ===  =====================================================  ========  ==========================================================  ===============================
   No.  Failing case                                           Severity  Fix                                                         Covered by
   ===  =====================================================  ========  ==========================================================  ===============================
   37   The comment of the squares said that a multiplier's    Minor     The comment now gives the real gain: each cross product     Patch text
        final adder ripples. Synthesis maps both the old                 appears once, so the rows hold 78 partial-product bits
        multiplier and the new rows to a carry-save sum with             against the 144 of a 12 x 12 array.
        one prefix adder; the gain is fewer partial-product
        bits.
   38   The comment of the new registers said that the sums    Minor     The comment now says that in operation the sums use the     Side-by-side bench above, in
        take no step under reset. In test mode the sum clock             registers only in an energy sequence, which begins with     operation; with test mode set
        gate is open, so the sums step every cycle, and in               ``start``, and that ``start`` loads count 0's values. In    it shows 4,039 to 5,734
        the first cycle after a reset the registers still                test mode the sums are scan data and carry no function.     mismatches a seed, as the
        hold the tap chosen before it.                                                                                               finding says
   ===  =====================================================  ========  ==========================================================  ===============================

8. Review of the dot products' Booth digits
===========================================

The third part of the release 1.2 patch registers each dot's sample as
the radix-4 Booth digits of its two 10-bit parts (``dot_sample`` grows
from 20 to 30 bits a dot), and the real and imaginary parts sum five
rows of the tap selected by those digits in place of the multiply
operator. A reviewer new to the change read it against the rest of the
branch unit and ran the checks below on scratch copies outside the
repository, which were not kept.

.. table:: Runs of the Booth digit review

   ==============================================  ================================================================
   Run                                             Result
   ==============================================  ================================================================
   ``tests/arith/run.py`` on the patched unit      4,198,400 inputs checked, 0 mismatches; the mutated copy fails
                                                   with 2,097,152
   Branch unit of the first two parts against      0 mismatches in 48 million cycles (seeds 1 to 8 at two, four and
   the new unit, side by side (Verilator),         eight lanes, 2 million cycles each, test mode toggled in seeds
   random start and pass, memory latency 1 to 3,   6 to 8), with 8,700 to 28,428 starts and about 3,700 resets for
   resets in either clock phase                    each lane count
   The same bench with four wrong variants (a      Each fails within 100 cycles, with 103,254 to 197,685 mismatch
   digit's sign dropped, a digit's carry           cycles in 200,000
   dropped, real and imaginary digits swapped,
   the two parts' digits in the other order)
   Synthesized netlist of release 1.2              60 ``dot_sample`` flops, two copies of 30 bits, each copy driving
                                                   its own multiplies; only the digit encoder is shared
   ==============================================  ================================================================

The findings are below.

.. table:: Findings on the Booth digits

   ===  =====================================================  ========  ==========================================================  ===============================
   No.  Failing case                                           Severity  Fix                                                         Covered by
   ===  =====================================================  ========  ==========================================================  ===============================
   39   ``tests/arith/run.py`` checks the functions alone. A   Minor     Its header now says so. The call sites are covered by the   Release 1.2 bench (13 of 13
        copy with the real and imaginary digits swapped, or              release 1.2 bench and by the sign-off equivalence check     items), side-by-side bench
        with the parts' digits in the other order, passes it.            of the final netlist.                                       above
   40   The comment on the sample register said twice, in      Minor     The two sentences are one.                                  Patch text
        two sentences, that the multiplies start from flops.
   41   Found by sign-off run S28, not by the review: the      Major     The expected sample's sum registers are rebuilt whole       Sign-off equivalence check on
        plan reused seven gate outputs of release 1.1 in the             (``eco/branch_depth.rebuild``), so their cones reuse no     the rebuilt layout
        cone of ``sum_i[14]``, equal to the new signals on               gate of release 1.1
        random values only, and the layout's next state of
        that register differs from the synthesized netlist
   ===  =====================================================  ========  ==========================================================  ===============================

No fault was found in the function of the patch itself. Finding 41 is a
fault of the ECO plan, whose reuse of released gates rests on random
simulation, as ``flow/eco_cones.py`` states; only the equivalence check
proves a plan.

9. Faults found in release 1.2's flow
=====================================

The fault below was found in building release 1.2, not by a review: it
is in the function stage's script, not in the patch.

.. table:: Findings on release 1.2's flow

   ===  =====================================================  ========  ==========================================================  ===============================
   No.  Failing case                                           Severity  Fix                                                         Covered by
   ===  =====================================================  ========  ==========================================================  ===============================
   42   Release 1.2's function stage wrote a different         Major     With ``ECO_NAME_ORDER=1`` (release 1.2's recipe) both       F11 and E36 beside E35, equal
        database in each of three runs (R25, section 5):                 lists are taken in name order. ``make signoff`` writes      to the byte; ``make signoff``
        two lists were sorted by their handles, which spell              the frozen exceptions from the build again and fails        (S33) found the exceptions
        memory addresses, so the order in which new loads                unless they equal the committed ones.                       equal (run record R26)
        joined shared nets and hold cells were named
        changed from run to run, and ``make`` could not
        rebuild the signed-off database or its exceptions
   ===  =====================================================  ========  ==========================================================  ===============================

10. Review of the release 2.0 clock and power plan
==================================================

The clock and power plan of release 2.0 (specification, section 9.1), its
measurement (run record R27), the clock stage (``flow/cts.tcl`` with
``flow/clock_power.tcl``), the base-flow fixes and release 2.0's
sign-off configuration were read by a reviewer new to the change, against
the specification, before the first full run. The reviewer's sessions
were read-only, at one thread, on trial C19's clock-stage database
(run record R28) and on the final databases of releases 1.0 and 1.2.
Findings 43 to 55 follow, with their fixes.

.. table:: Findings on the release 2.0 plan

   ===  =====================================================  ========  ==========================================================  ===============================
   No.  Failing case                                           Severity  Fix                                                         Covered by
   ===  =====================================================  ========  ==========================================================  ===============================
   43   The slew sizing cannot keep the plan's 0.12 ns at      Major     Clock gates are split by span whatever their size, the      Clock stage log of the first
        the typical corner: in C19 four clock pins of                    slow-corner limit is 0.16 ns, and the sizing runs until     full run; sign-off's clock
        ``u_cfg_regs.request_data`` read 137 ps behind a                 no net is over it or the largest size is reached, after     check (``clock_slew_ps``)
        ``sg13g2_buf_16`` that drives 857 um of wire, since              the tree and after balancing
        a gated group under 32 registers was never split
   44   The base ECO repairs at 0.02 ns and the clock stage    Major     From release 2.0 on, repair aims 0.06 ns above setup and    Sign-off of release 2.0
        at 0.03 ns, below the goals of 0.034 ns setup and                0.05 ns above hold in the ECO, and 0.05 ns above hold in    (goals ``setup_slack_ns`` and
        0.040 ns hold; release 1.0's ECO ended at 0.035 ns               the clock stage and at global route                         ``hold_slack_ns``)
   45   ``make signoff`` neither builds release 2.0 nor        Major     Release 2.0's build, views and own checks join              ``make signoff``
        judges ``signoff/acic_rel20.toml``, and release 2.0              ``make signoff``, and its views join the configuration's
        has no hand-off views                                            ``rebuilt`` table once built
   46   The skew budget of section 9.1 added to 0.49 ns,       Major     The budget is derived from the ECO's bound on capture       Own clock check at the clock
        not 0.45; it gave routing and the ECO 0.1 ns where               clocks (0.55 ns) and from release 1.0's rise of 0.16 ns:    stage and on the final
        release 1.0's rose by 0.16 ns, and it set the fast               the clock stage ends within 0.44 ns at the slow corner.     database
        corner's hold skew below release 1.2's 0.235 ns                  The hold budget rests on the measured skew between the
                                                                         registers of a path
   47   The ACS and register-file hold argument assumed        Minor     Restated from the measured skew between connected           Hold at the fast corner after
        that these registers share taps; they lie on 50                  registers at the fast corner: 0.032 ns at the 90th          the clock stage and the ECO
        taps with 0.12 ns of spread at the fast corner                   percentile and 0.065 ns at most in C19, against 0.030 and
                                                                         0.105 ns in release 1.2
   48   56 of 58 tap buffers drive one load, the root of       Minor     The tap buffer is ``sg13g2_buf_4``; the gate tap buffer     Loads column of
        their tap's tree, so ``sg13g2_buf_8`` there is                   stays ``sg13g2_buf_8``                                      ``scripts/clock_kinds.tcl``
        delay bought with power                                                                                                      on the first full run
   49   The plan gave the buffers' slow-to-fast ratio as       Minor     Corrected to 0.45 to 0.55 for the buffers and 0.43 to       Spread of group means at the
        the delay cells' (0.43 to 0.45); from the tables                 0.49 for the delay cells, with the mismatch it leaves       fast corner
        they are 0.45 to 0.55 and 0.43 to 0.49
   50   The slew sizing stopped after three passes without     Minor     It loops until no driver is sized, reports the nets still   Clock stage log
        checking its last change, and cells added after it               over the limit, and runs again after balancing
        were never checked
   51   ``scripts/hold_share.py`` counts every delay cell as   Minor     Delay cells that drive a clock net are left out; release    Own hold check on release 1.2
        a hold cell, and release 2.0 balances its tree with              1.2's share is unchanged at 1.32% (775 cells)               (1.32%) and on release 2.0
        them
   52   The stage stamps hold file hashes only, so a stage     Minor     Each stamp holds the flow's release, and the Makefile's     Stamps of ``build/acic`` and
        run with ``FLOW_RELEASE=2.0`` in release 1.0's                   default is set, not taken from the environment              ``build/acic_rel20``
        folder would be taken for release 1.0's
   53   CI no longer places release 1.0                        Minor     Kept as asked for release 2.0: CI places release 2.0.       Byte comparison of releases
                                                                         Release 1.0's stages are rebuilt and compared to the        1.0 to 1.2
                                                                         byte by the release target, not in CI
   54   The join rule first committed for release 2.0 joined   Minor     A cell joins when it lies within 30 um of the fence, as     Largest legalization move in
        any cell west of the fence's east edge, which is                 R20 measured, or anywhere over the burst stack, from        the first full run
        R20's long move again for cells in the base                      where eviction would move it into the mouth column
   55   The code accepts up to 0.275 ns of SRAM lead and the   Minor     The plan states 0.275 ns and bounds the mean clock          Own clock check on the final
        plan budgeted 0.25 ns; the plan set no bound on the              arrival within 0.1 ns of release 1.2's at every corner      database
        mean arrival that the chip top balances against
   ===  =====================================================  ========  ==========================================================  ===============================

Finding 53 is answered by the plan rather than fixed. The reviewer's
trial figures were reproduced: skew 0.389, 0.220 and 0.142 ns, insertion
2.395 ns and the worst typical clock-pin slew 137 ps, with every SRAM lead
within 0.4 ns and no clock net over a fanout of 8. Reading the
constraints again after the parasitics, as ``flow/eco_steps.tcl`` now
does, gave release 1.2's final database S33's slack to 0.1 ps. No
extraction and no routed figure of release 2.0 was part of the review.
