.. ===========================================================================
.. verification.rst  Testbench runs, coverage and mutants
.. ===========================================================================

==============================
AMCHUR-ACIC verification
==============================

1. Reference model
==================

The Python model in ``model/`` defines the function bit for bit. Its unit
tests (``make test-model``) compare both trellises with a direct Viterbi
decoder on the true metric abs(r - s)^2, check rounding, saturation and the
modulo metric compare, decode clean bursts without error, and show that
cancellation removes the errors of a burst with an interferer at 0 dB. The
test inputs in ``tests/cases/`` are generated from the model by
``tests/gen_cases.py``.

2. Testbench runs
=================

The self-checking testbench ``tb/acic_tb.sv`` drives the block through its
ports only and compares every output beat with the model's expected beat.
Its runs are listed below. Each run has a watchdog and ends with 2,000
quiet cycles in which any unexpected beat fails.

.. table:: Testbench runs

   ==============  ==============================================================================
   Run             What it checks
   ==============  ==============================================================================
   workload        Two timeslots of 12 carriers, interferer present in 17 bursts and absent in 7,
                   input paced like real time, output never stalled. Prints the throughput
                   figures and gives the activity for power.
   reset_core      Ten core resets in mid-traffic with a coefficient access in flight. Registers
                   kept, halves emptied, streams idle, and an access in the first cycle after.
   reset_cfg       Configuration resets in mid-traffic, one while a coefficient write waits for
                   the estimator. Registers defaulted, and the first read after it gets its own data.
   backpressure    Output stalls of 600 to 3,000 cycles and random ones, AXI4-Stream rules.
   fast_input      Bursts back to back, so that the input is stalled and nothing is lost.
   silence         One timeslot and then nothing, idle timeslots, a timeslot number repeated in
                   the next frame, against the 36,000-cycle bound.
   malformed       Short, long, carrier 12 to 15, disabled and repeated carriers, and register
                   accesses that must be refused.
   reconfigure     Matrix sets loaded and pointers committed during processing, and scaled sets
                   that drive the datapath into saturation.
   mask_change     CARRIER_MASK written in mid-burst, and a configuration reset in mid-timeslot.
   ==============  ==============================================================================

The workload run of the sign-off command's bench check (bench run
B-fanout, commit e0e6bdf, with the five-cycle read and the select copies)
gave ``burst_cycles`` 2,094 and ``timeslot_cycles`` 22,339, against 3,000
and 36,000. The CI check of commit bbb1058, with the branch unit's
registered operands and pair-stage sums (design review, findings 33 and
35), gave the same figures. With the burst memory's port registers alone (commit 0a0f404)
they were 2,090 and 22,295, and before that change (commit 371f065) 2,088
and 22,271.

The sign-off command runs the bench at the default of four lanes.
``tests/lanes/run.py LANES`` builds the same bench with Verilator at two or
eight lanes, with only the default of ``LANES`` changed in a copy of the
RTL, and runs all nine runs. Every output beat is compared with the
model's beat at any lane count. The bench also holds each measured burst
to 3,000 cycles, which two lanes miss by design (block specification,
section 5), so at two lanes the six runs that measure bursts are expected
to fail on that bound. The script accepts such a run only when every
failure that it prints is a burst-bound failure, and it fails when an
expected miss passes. L1 to L6 were made at commit 8fd29ae with four
threads, and L8 to L10 at commit 6a38300 with four build threads on two
cores. Their times are the build and then the nine runs together.

.. table:: Bench runs at other lane counts

   ===  =====  ===================  ==============================================  ============  ===============  ==========
   Run  LANES  RTL                  Result                                          burst_cycles  timeslot_cycles  Seconds
   ===  =====  ===================  ==============================================  ============  ===============  ==========
   L1   4      Release 1.0          9 pass                                          2,094         22,339           38 + 8
   L2   2      Release 1.0          3 pass, 6 expected misses on the burst bound    3,284         35,429           15 + 9
   L3   8      Release 1.0          9 pass                                          1,500         15,805           156 + 6
   L4   8      Branch word late     9 fail on the first output beat                 1,500         15,805           154 + 6
   L5   4      Branch word late     9 pass                                          2,094         22,339           28 + 7
   L6   2      Branch word late     As L2                                           3,284         35,429           14 + 7
   L8   2      Release 1.2          As L2                                           3,284         35,429           27 + 7
   L9   2      Release 1.0          As L2                                           3,284         35,429           28 + 7
   L10  8      Release 1.2          9 pass                                          1,500         15,805           185 + 6
   ===  =====  ===================  ==============================================  ============  ===============  ==========

L1 gives the figures of the sign-off command's bench check. The late
branch word is ``tests/lanes/branch_word_late.patch``, which the script
applies to its copy of the RTL with ``--patch``. It registers the branch
unit's valid strobe and read data once more, so that a word arrives six
cycles after its request, one more than eight lanes hide (block
specification, section 4.1). Eight lanes then fail in every run, while
four and two lanes pass as on the release, so run L3 is the check that
holds the eight-lane margin. A patch that inverted bit 0 of every decision
word, applied in the same way, made the two-lane script fail in all nine
runs, the six expected misses included (run L7).

``make lanes`` runs the script on ``rtl/``, which is release 1.0's RTL.
The script patches only its copy of the RTL, while release 1.2's patches
(``eco/weak_count.patch`` and ``eco/branch_depth.patch``) also change the
testbench and the expected beats. L8 and L10 therefore ran the script by
hand in a copy of the checkout to which both patches had been applied.
The workload log of L8 equals that of L9 except for file paths and run
times, so the patches leave the cycle counts at two lanes as they were.

3. Coverage and mutants
=======================

The sign-off command's coverage check over all runs (bench run B-fanout,
commit e0e6bdf) gave 99.75% of lines (1,594 of 1,598) and 99.31% of
branches (575 of 579), and the CI check of commit bbb1058 99.75% and
99.32%; at commit 0a0f404 it gave 99.6% and 99.1%. The
lines not reached are the ``test_mode`` bypass of the reset synchronizer,
the unreachable default arms of three state machines and one arm in the
output unit.

Its mutant check caught 28 of 30 mutants over all modules and 19 of 20 in
control logic at commits 0a0f404 and e0e6bdf, in the CI check of commit
bbb1058, and at commit 8fd29ae (run M1, the command of ``make bench``).
Three mutants survive in the draw, the same three in each, and the
command's own proof of each stayed undecided.

``tests/proofs/run.py`` proves each survivor equivalent to the release on a
miter. The script makes the mutant's copy of the module from ``rtl/`` at
run time, renamed, and the miter drives both copies with the same inputs
and compares every output in every cycle, valid or not. SBY proves the
miter with ABC's PDR. Before that, ``tests/proofs/clock_gates.py`` moves
every flop behind a clock gate to the core clock with the gate's enable,
which is what the gate's latch delivers at a rising edge, so that each
proof step is one clock cycle. The SRAM macros are modelled without an
array. A read returns a free word that both copies of a macro share, which
is sound only while both copies write alike and the mutant reads the same
address in every cycle in which the original reads, and every miter asserts
both. Every register starts at zero, as in the command's own proofs, and
``rst_n`` starts low. A read outside an array (``coefficient_words`` has 11
entries for a 4-bit index) returns zero in both copies, because a free
value in each would make the copies differ where two netlists of the same
RTL cannot. A proof counts only as PASS, so a time-out or an undecided
proof fails the script. With ``--bad`` the script uses a non-equivalent
edit of the same line instead, and every proof must then fail.

The miters rest on the assumptions below, each kept by the RTL around the
module or stated in the specifications.

.. table:: Proof assumptions

   ===  ==================================================  ===========  ==============================================
   No.  Assumption                                          Proofs       Where the design keeps it
   ===  ==================================================  ===========  ==============================================
   A1   ``test_mode`` is 0                                  All          Interface specification, section 1
   A2   Every input changes only at a rising edge of        All          Every input of the three modules comes from
        ``clk``                                                          flops of the core clock, some through logic
   A3   The processing half is the half that is not being   Burst        ``acic_sequencer`` drives ``proc_half`` as
        filled                                                           ``~fill_half``, interface specification,
                                                                         section 5.2
   A4   At most one of the three clients requests in a      Burst        Interface specification, section 5.2
        cycle
   A5   The estimator's read valid follows its request by   CFAR         ``read_client`` of ``acic_burst_mem``, block
        five cycles                                                      specification, section 4.1
   A6   The estimator is started only after its own done    CFAR         ``acic_sequencer`` starts it only on entering
        or after reset                                                   ``EstimatePass1`` or ``EstimatePass2``
   ===  ==================================================  ===========  ==============================================

The proofs were run at commit 8fd29ae. Run P1 is ``python3
tests/proofs/run.py``, which fails because the CFAR proof reaches its
600 s limit. P2 is the CFAR prove task with ``abc scorr; pdr`` and a limit
of 1,500 s, and P3 is ``sby -f cfar_decided.sby bounded`` in
``tests/proofs`` after P1 had made the mutant copy, which took 12 min 54 s.
P5 is a Verilator run of the CFAR miter with ``start``, ``coef_grant`` and
``coef_valid`` held high, which set ``decided`` in cycle 148, finished the
taps in cycle 162 and raised ``done`` in cycle 163. P2 and P5 used scratch
copies of the files. The results are listed below.

.. table:: Surviving mutants

   =====================================  ============================================================================
   Mutant (sign-off command's edit)       Result
   =====================================  ============================================================================
   Burst memory request stuck high        PASS in 24 s under A1 to A4 (P1). Extra reads of the macro in process
   (``request`` is 1, ``acic_burst_mem``  reload its capture register, but a pair register samples it only in the
   line 51)                               cycle that a read's tag names. Without A3 or A4 a read can be lost to a write,
                                          and the pair register then takes the word of an extra read, as trial
                                          runs of PDR showed by counterexample. Carriers 12 to 15 and a carrier
                                          that changes while reads are in flight need no assumption.
   ``u_coef`` capture on every cycle      PASS in 1 s under A1 and A2 (P1). The macro's output changes only on a
   (``read_pending`` is ``~write``,       read, so extra captures reload the same word.
   ``acic_sram_256x32`` line 44)
   CFAR ``decided`` set early (set in     Not proved. PDR was undecided on the estimator miter under A1, A2, A5
   every cycle after the clear except     and A6 after 600 s (P1), and after 1,500 s with ABC's signal
   that of the last energy,               correspondence first (P2). The bounded task of the same miter (P3)
   ``acic_cfar`` line 101)                found no difference in the first 200 cycles from reset, which take in
                                          the whole first pass and the start of the second. The flag only joins
                                          ``done`` once the taps are finished, which comes 14 cycles after the CFAR
                                          test ends when the coefficients return at once (P5), and later when
                                          they wait, because the burst memory cannot stall the estimator. Beyond
                                          the bound the equivalence rests on that argument.
   =====================================  ============================================================================

With ``--bad`` (run P4) the burst memory proof failed in 3 s on request
stuck low, at the assertion that the mutant reads wherever the original
reads, and the coefficient proof failed in 1 s on capture stuck low, at the
comparison of ``read_data``. The CFAR proof was not run with ``--bad``,
because its counterexample lies past cycle 160. ``tests/proofs/run.py``
lists the CFAR proof as not proved until a proof closes, and the mutant
stays a survivor of the sign-off command's draw.

For release 1.2 the CFAR mutant was tried with an induction of a
different kind. Run P6 adds invariants of the original copy's control to
the CFAR miter (``tests/proofs/cfar_timeline.sv``). The burst memory never
stalls the estimator, so after a start the request and response counters,
the CFAR squares and the serial test follow the count of cycles since
start, and only the matrix can wait for its coefficients. The 32
invariants tie these registers to that count and bound the matrix's
progress by it. One of them states that the taps of pass 1 are finished
only after ``decided`` is set. SBY proves all of them together by
2-induction with Yices in about 2 s under A1, A2, A5 and A6
(``sby -f cfar_timeline.sby prove`` in ``tests/proofs``, once ``run.py``
has made the mutant copy). With the ``--bad`` edit applied to the original,
the induction fails, and the bounded task finds the counterexample at
step 147. The equivalence itself is still not proved (run P7). The miter
was given these invariants, ``decided`` of the original implying that of
the mutant, and every other register of the two copies equal. On it the
induction step with Yices had not returned after 45 min, and PDR, with and
without signal correspondence first, did not close within 20 min. The
mutant therefore remains a survivor. Beyond the 200-cycle bound its
equivalence rests on the proved invariant and on ``decided`` joining
``done`` only through ``taps_finished``. P6 and P7 ran at commit 14814b2
on scratch copies of the miter; P6 was run again at commit f009b37 and
passed.

4. What is not covered here
===========================

Scan shift and the four-state reset behaviour are simulated on the final
netlist by the project's own scripts, and gate-level runs of the testbench
are the sign-off command's. Timing, layout and power are in runs/.
