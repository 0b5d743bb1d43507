.. ===========================================================================
.. r31_release_2_0_setup.rst  Release 2.0's setup miss closed by its timing rounds
.. ===========================================================================

============================================================
R34 to T9  Release 2.0's setup miss and the crossings' phase
============================================================

The machine of this run record started with empty build folders. R34 is
``make releases`` in the project's build folder at eight threads: it
rebuilt releases 1.0, 1.1 and 1.2 from synthesis (19:57 to 22:59) and
found all ten files of each equal to the byte to its release build, and
release 1.2's frozen exceptions equal to the committed ones::

   release_hashes: 10 files of build/acic equal views/release_1_0.sha256 to the byte
   release_hashes: 10 files of build/acic_eco equal views/release_1_1/release.sha256 to the byte
   release_hashes: 10 files of build/acic_rel12 equal views/release_1_2/release.sha256 to the byte
   make releases: this build's frozen exceptions equal signoff/acic_rel12_frozen.toml

R35 is ``make rel20-route`` beside it at eight threads, with the flow of
commit 6a38300. Its clock stage and global route read what C22 and G19
read (setup -0.55 and -1.37 ns), and its detailed route needed the
antenna gate sizing of D6, so it repeats R29's stages. R29's databases
were not kept, so the two were not compared to the byte.

1. Cause of the miss
====================

R29 left three estimator endpoints 0.117 ns short at the slow corner,
all launched by the operand registers. The clock path of those
registers, read on R35's global route, is::

   clk_trunk_128 (sg13g2_buf_16)            0.899 ns
   clock_delay_buffer_13247 (sg13g2_buf_2)  0.997 ns   balance cell
   clk_gate_tap_buffer_129 (sg13g2_buf_8)   1.107 ns
   clock_delay_buffer_13442 (sg13g2_buf_2)  1.221 ns   balance cell
   u_estimator.u_operand_gate.u_cell        1.329 ns   clock gate
   clkbuf_0_u_estimator.operand_clk (buf_4) 1.471 ns   8 loads
   clkbuf_3_6__f_... (sg13g2_buf_2)         1.629 ns   leaf

The clock stage had delayed the operand gate's group into the latest
group with two balance cells, and every ancestor below the gate is a
small buffer. The timing rounds' launch step loads only a
``sg13g2_buf_8`` or ``sg13g2_buf_16`` net and never passes a clock gate,
so it found no earlier clock (E39 and E40).

2. Fix
======

From release 2.0 on, the timing rounds take two more steps for a
register that launches a path under the setup margin (commit fc55820):

- the balance cell nearest above it is taken out, its loads joining its
  input net;
- the buffers above it are sized up one step at a time, nearest first.

Each change is kept only where the register's launched setup gains, the
worst and total setup do not lose, every register below the changed
cell stays within 0.58 ns of the latest sink and keeps the setup margin
at its own inputs, and the paths those registers launch keep hold of at
least zero, with 0.36 ns of setup at any end under the hold margin for
the hold step's delay cell. A trial that the latency bound refuses is
not made, because a net whose pins change loses its extraction for the
rest of the round. Capture clocks are delayed up to the setup margin
instead of to zero. The ECO's two base rounds became a stage of their
own, so that the timing rounds rerun from ``5_3_eco_base.odb``. Its
stamp was written by hand from R35's base rounds, since the change to
``flow/skew.tcl`` keeps the base rounds' behaviour.

E41 ran the rounds with the balance step alone. It took out the cell
above the operand gate, and its third round, where it was stopped, read
+0.014 ns on the routed extraction, since the
second cell would have put the operand registers 0.07 ns under the
earliest latency then allowed, the latest sink less the skew limit plus
the setup margin (2.130 ns). E42 added the sizing step and the 20 ps
guard. The table below gives E42's own reads at the slow corner for
setup and the fast corner for hold.

.. table:: Timing rounds of E42, ns

   ===========================  ========  ========  =======  =========
   Point                        WNS       TNS       Failing  Fast hold
   ===========================  ========  ========  =======  =========
   Round 1, before              -0.117    -0.225    3        +0.046
   Round 1, balance and sizes   +0.054    0         0        +0.041
   Round 1, hold cells          +0.054    0         0        +0.051
   Round 2, before (routed)     +0.059    0         0        +0.051
   Round 3, before (routed)     +0.062    0         0        +0.051
   Round 3, legalized           +0.062    0         0        +0.051
   Sign-off S35                 +0.062    0         0        +0.051
   ===========================  ========  ========  =======  =========

Round 1 took out ``clock_delay_buffer_13442`` and sized up eight clock
buffers of the estimator's operand, product and reference branches, and
round 2 one more. Two sizes that round 1 kept were undone by
legalization, which moved the cells more than 10 um; the change report
lists them with equal old and new cells. The worst path is now
``u_detector.lane_branch_phase[57]`` to ``branch_sum_q[59]``.

3. Final database and sign-off
==============================

F13 is E42's final database. S35 ran the bench, size, placement,
routing, power, slack, exception and SDC checks on it with ``--record``,
and wrote release 2.0's figures into ``runs/signoff.csv``. S36, the whole
sign-off run with the release bars, passed every check but ``record``,
because two figures come from checks that S35 left out::

   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): die_aspect, timed_endpoints

S37 ran S35's checks with the ``constrained`` and ``goals`` checks added,
with ``--record``, and S38 the whole run with the release bars again::

   SIGNOFF PASS acic_rel20: 32 passed; not applicable: levels, faults

``runs/s38_signoff_rel20.txt`` lists S38's checks. Every goal of the
configuration is met (power 32.917 mW against at most 38.0, setup
+0.062 ns against at least 0.034, hold +0.051 ns against at least 0.040,
cell area 914,160 um2 against at most 956,762). ``frozen`` found release
1.2's ports, pins, pin order and outline kept, ``equiv`` proved all 7,670
registers and 84 outputs equal to the synthesized netlist, the static
drop is 0.067% on VDD and 0.064% on VSS, and DRC and LVS are clean with
the SRAMs as black boxes. The mutant draw caught 28 of 30 and 19 of 20.
The own checks ran by ``make check-layout-rel20``.

.. table:: Release 2.0's final database (F13) against R29's (F12) and release 1.2 (S33)

   ================================  =======================  =======================  =======================
   Figure                            F13                      F12                      Release 1.2
   ================================  =======================  =======================  =======================
   Setup func slow / typ / fast      +0.062 / +1.551 /        -0.117 / +1.551 /        +0.034 / +1.710 /
                                     +2.304 ns                +2.305 ns                +2.383 ns
   Setup shift slow / typ / fast     +16.122 / +17.551 /      +16.121 / +17.551 /      +16.518 / +17.710 /
                                     +18.304 ns               +18.305 ns               +18.383 ns
   Hold slow / typ / fast            +0.176 / +0.103 /        +0.176 / +0.103 /        +0.158 / +0.087 /
                                     +0.051 ns                +0.051 ns                +0.041 ns
   Power, typical                    32.92 mW                 32.92 mW                 42.40 mW
   Clock network                     11.66 mW                 11.66 mW                 20.95 mW
   Insertion slow / typ / fast       2.670 / 1.692 / 1.149    2.670 / 1.692 / 1.149    2.558 / 1.632 / 1.125
   Skew slow / typ / fast            0.556 / 0.339 / 0.220    0.543 / 0.333 / 0.220    0.572 / 0.345 / 0.235
   Mean arrival slow / typ / fast    2.283 / 1.446 / 0.982    2.284 / 1.447 / 0.982    2.285 / 1.459 / 1.005
   Hold cells                        861, 1.54%               859, 1.53%               775, 1.32%
   Cell area                         914,160 um2              914,042 um2              956,762 um2
   Utilization, final                60.23%                   60.23%                   61.86%
   ================================  =======================  =======================  =======================

The earliest sink at the slow corner is now ``operand_data[1]`` at
2.114 ns, and the latest is still ``part_high[20]`` at 2.670 ns, behind
a capture buffer of the base ECO, 30 ps under the insertion limit.

4. Own checks
=============

Every own check of ``make check-layout-rel20`` passed but one. The
floorplan check on the final database fails::

   FAIL  4 SRAM outputs are not captured within 50 um, such as u_burst_mem.macro_rdata\[374\]$_DFF_P_ is 50 um from its pin
   check_floorplan: 1 failed, 727 passed

The same check passes on R35's placed database and fails on its clock
stage database (``4_cts.odb``) with the same four flops, so release
2.0's clock stage moves them. The four are capture flops of the burst
SRAMs' read data in the channels, which the stage moved 32 to 41 um west
(``macro_rdata[247]``, ``[249]``, ``[251]`` and ``[374]``, from 18 to
26 um to 50 to 67 um from their pins), and the later stages left them
there. The check was not run on F12. Which legalization of the stage
moved them was not traced.

5. Phase of the two clocks (T8, T9)
===================================

T8 is ``scripts/clock_phase.tcl`` on R34's release 1.2 final database,
one corner a session, and T9 the same on F13. Each gives the worst setup
and hold slack from ``clk`` to ``cfg_clk`` and back in the functional
mode, and the lead and lag of ``cfg_clk`` at the pins that they allow::

   T8 slow clk_to_cfg_clk setup 1.0001 hold 0.6806 cfg_clk_to_clk setup 1.1432 hold 1.9776 lead 1.0001 lag 0.6806
   T8 typ  clk_to_cfg_clk setup 3.5044 hold 0.3836 cfg_clk_to_clk setup 3.6007 hold 1.1153 lead 1.1153 lag 0.3836
   T8 fast clk_to_cfg_clk setup 4.8620 hold 0.2108 cfg_clk_to_clk setup 4.9798 hold 0.6664 lead 0.6664 lag 0.2108
   T9 slow clk_to_cfg_clk setup 1.2461 hold 0.7241 cfg_clk_to_clk setup 3.3050 hold 1.0394 lead 1.0394 lag 0.7241
   T9 typ  clk_to_cfg_clk setup 3.6670 hold 0.4209 cfg_clk_to_clk setup 4.8507 hold 0.5725 lead 0.5725 lag 0.4209
   T9 fast clk_to_cfg_clk setup 4.9875 hold 0.2450 cfg_clk_to_clk setup 5.7200 hold 0.3324 lead 0.3324 lag 0.2450

The script stops with an error when a file is missing or a direction
has no path; it was seen to fail on a missing SPEF.

6. Not done
===========

Release 2.0 was not built from a clean checkout by ``make signoff``,
and its full build was not repeated. R36 repeated only E42's timing
rounds, finish and views, at eight threads in a clean clone of commit
fc55820, from a copy of R35's base ECO database. Each round's database,
report and change report, and all ten files of
``views/release_2_0/release.sha256``, equal E42's and F13's to the
byte::

   release_hashes: 10 files of build/acic_rel20 equal /work/main/views/release_2_0/release.sha256 to the byte

``make releases`` (R34) ran with the timing stage scripts in the state
of the moment each stage started, which for release 1.2's first timing
round was before the sizing step and the capture aim were written. R37
ran ``make releases`` again in the same build folders with the scripts
of commit c659714: release 1.0's ECO and release 1.2's three timing
rounds ran again, their databases were equal to R34's (the finish stages,
whose stamps hold them, did not run), and all three releases were again
equal to their release builds to the byte. R38 ran release 2.0's timing
rounds, finish and views again in ``build/acic_rel20`` with the same
scripts, and every file equals E42's and F13's to the byte.
