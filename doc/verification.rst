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

The bench runs at four lanes only. At eight lanes, which the requirements
allow, a branch-unit word arrives in the very cycle before it is needed,
so one more cycle of read latency would pass every bench run at four
lanes and break eight. A throwaway monitor showed exactly that on a
scratch copy, but no committed check covers the eight-lane margin.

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
control logic at commits 0a0f404 and e0e6bdf, and in the CI check of
commit bbb1058. Three mutants survive in the draw, the same three in each,
and each was examined.

.. table:: Surviving mutants

   ===================================  ==========================================================================
   Mutant                               Why no port shows it
   ===================================  ==========================================================================
   CFAR ``decided`` set one cycle late  The flag only joins the tap pipeline's end, which comes ten cycles later
                                        in every pass, because neither memory the estimator reads can stall it.
                                        This rests on that argument and on a probe of all 142 first passes of
                                        the runs, not on a proof.
   ``u_coef`` capture on every cycle    The macro's output changes only on a read, so extra captures reload the
                                        same value. A Yosys induction proof on a small miter holds.
   Burst memory request stuck high      Extra reads of the macro in process reload its capture register, but
                                        the pair register samples it only in the cycle that a read's tag
                                        names, which holds the requested word, and the extra reads carry no
                                        tag. On the RTL before commit 14d653b an induction proof held under
                                        four assumptions that the sequencer keeps (carriers 0 to 11, halves
                                        complementary, one client at a time, carrier fixed while reads are in
                                        flight). The proof was not rerun on the port-register RTL, so there
                                        it rests on the argument above.
   ===================================  ==========================================================================

4. What is not covered here
===========================

Scan shift and the four-state reset behaviour are simulated on the final
netlist by the project's own scripts, and gate-level runs of the testbench
are the sign-off command's. Timing, layout and power are in runs/.
