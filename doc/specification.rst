.. ===========================================================================
.. specification.rst  AMCHUR-ACIC block specification
.. ===========================================================================

==================================
AMCHUR-ACIC block specification
==================================

1. Design
=========

AMCHUR-ACIC is the adjacent-cell interference canceller of a 12-carrier
GSM/EDGE base-station receive chip. One canceller serves every carrier of a
sector. Each derotated GMSK normal burst of 156 samples is stored, its
desired and interferer channels are estimated from the training sequence,
and a cell-averaging CFAR test decides whether an interferer is present.
With an interferer, pass 1 runs a 16-state radix-4 joint trellis over the
desired and interferer bits, and the regenerator subtracts the interferer
that the pass-1 decisions and taps rebuild. Pass 2 re-estimates five desired
taps from the cleaned samples and runs a 16-state radix-2 trellis. Its 116
data decisions, each with a 4-bit reliability, and a quality word leave on
the output stream. A burst without an interferer goes from the estimator
straight to pass 2.

The block is hardened as one flat level named ``acic`` in IHP SG13G2. The
core clock runs at 137 MHz (7.30 ns) at the slow corner (1.08 V, 125 C).
The number of ACS lanes is the parameter ``LANES`` (2, 4 or 8, default 4),
and a trellis step takes 16/``LANES`` cycles.

The reference model in ``model/`` defines every rounding and saturation, and
the RTL matches it bit for bit. The ports and registers are specified in the
interface specification (doc/interface.rst).

2. Burst format
===============

A normal burst holds 156 samples at one sample per symbol. Symbols are
numbered 0 to 147 as in the table below, and samples 148 to 155 fall in the
guard period.

.. table:: Normal burst symbol positions

   =============  =========  ==============================
   Symbols        Count      Contents
   =============  =========  ==============================
   0 to 2         3          Tail bits, zero
   3 to 60        58         Data
   61 to 86       26         Training sequence
   87 to 144      58         Data
   145 to 147     3          Tail bits, zero
   =============  =========  ==============================

A bit b maps to the symbol 1 - 2b, so bit 0 is +1 and bit 1 is -1. The eight
training sequence codes (TSC 0 to 7) are those of 3GPP TS 45.002, Multiplexing
and multiple access on the radio path, section 5.2.3, table 5.2.3.1 (normal
burst). The desired code a and the interferer code b of a carrier are
configured per carrier. Bits before symbol 0 are taken as 0.

3. Arithmetic
=============

3.1 Number formats
------------------

The following table lists the formats. All quantities are integers, and
all shifts of signed values are arithmetic (floor).

.. table:: Number formats

   =============================  ===========================================
   Quantity                       Format
   =============================  ===========================================
   Sample I, Q                    10-bit signed, -512 to 511
   Matrix coefficient             16-bit signed, scaled by 2^15
   Tap I, Q                       12-bit signed, -2048 to 2047
   Quantized branch energy        16-bit unsigned
   Quantized correlation term     18-bit signed
   Branch metric                  12-bit unsigned, 0 to 4095
   Path metric                    16-bit, modulo 2^16
   Reliability                    4-bit unsigned, 0 to 15
   =============================  ===========================================

Rounding to nearest with ties away from zero of x / 2^s is written
``round(x, s)`` and equals ``sign(x) * floor((abs(x) + 2^(s-1)) / 2^s)``.
``sat(x, n)`` clamps x to the n-bit signed range.

3.2 Pass-1 estimate
-------------------

The received sample of symbol n is r(n) = rI(n) + j rQ(n). Six correlations
are formed over the 24 samples n = 63 to 86, with a(k) and b(k) the symbols
of training bit k (0 to 25) of the desired and interferer codes.

- c(j) = sum over n of a(n - 61 - j) r(n), for j = 0, 1, 2
- c(3 + j) = sum over n of b(n - 61 - j) r(n), for j = 0, 1, 2

Each c is complex, with its I and Q parts summed separately. The carrier's
matrix set holds M, the inverse of the 6x6 Gram matrix of those training
columns, as 16-bit coefficients scaled by 2^15. The six taps follow.

- t(j) = sat(round(sum over k of M(j, k) c(k), 15), 12), for I and Q apart

Taps 0 to 2 are the desired taps hd(0..2), and taps 3 to 5 are the
interferer taps hi(0..2).

3.3 Interferer detection
------------------------

The CFAR test correlates the interferer code with the original samples at
eleven lags k = 0 to 10.

- q(k) = sum over m = 0 to 15 of b(5 + m) r(66 + m + k)
- E(k) = qI(k)^2 + qQ(k)^2
- E_span = E(0) + E(1) + E(2), the interferer's channel span
- E_ref = E(3) + ... + E(10), the eight reference lags

An interferer is present when 128 E_span > T E_ref, with T the carrier's
8-bit CFAR multiplier. T is the threshold factor of the CA-CFAR detector
with four fractional bits, applied to the mean of the eight reference
lags (128 = 16 x 8). This is the cell-averaging test of "PN code acquisition
with a CA-CFAR adaptive digital matched filter and its realisation using
FPGA" (Wei, Sharif, Almaini and Binnie), section 2.

3.4 Pass-1 trellis
------------------

A pass-1 hypothesis at symbol n holds three desired bits (d0, d1, d2) =
(d(n), d(n-1), d(n-2)) and three interferer bits (i0, i1, i2). Its index is
h = d0 + 2 d1 + 4 d2 + 8 i0 + 16 i1 + 32 i2, and its expected sample is
s(h) = sum over k of hd(k) sym(dk) + hi(k) sym(ik). The 64 quantized branch
energies are computed once a burst.

- Eq(h) = min(floor((sI(h)^2 + sQ(h)^2) / 256), 65535)

For each symbol n, the 16 correlation terms split s into its desired part
sd(p) for the pattern p = d0 + 2 d1 + 4 d2 and its interferer part si(p).

- Cd(p) = floor((rI(n) sdI(p) + rQ(n) sdQ(p)) / 128)
- Ci(p) = floor((rI(n) siI(p) + rQ(n) siQ(p)) / 128)
- bm(n, h) = min(max(Eq(h) - Cd(pd) - Ci(pi) + 2048, 0), 4095)

The state after symbol n is S = d(n) + 2 d(n-1) + 4 i(n) + 8 i(n-1). The
new state S' = a0 + 2 a1 + 4 b0 + 8 b1 has four predecessors
S(j) = a1 + 2 x + 4 b1 + 8 y, with j = x + 2 y, and their candidates are
PM(S(j)) + bm(n, a0 + 2 a1 + 4 x + 8 b0 + 16 b1 + 32 y), modulo 2^16.

A metric u is less than v when bit 15 of (u - v) mod 2^16 is set. The
winner is the least candidate, and the lowest j wins a tie. The new metric
is the winner's candidate, and the decision of S' is the 2-bit j.

Before symbol 0, PM(0) = 0 and the other 15 metrics are 8192. The trellis
runs 148 steps, n = 0 to 147.

3.5 Traceback
-------------

After the last step, the state with the least metric is found by a scan
from state 0 upward that moves to a state only when its metric is strictly
less. That state gives d(147), d(146), i(147) and i(146). Each earlier
step n, from 147 down to 2, takes the decision j of the current state S',
gives d(n-2) = j mod 2 and i(n-2) = j div 2, and moves to S(j). Pass 2 does
the same with its own state bits.

3.6 Regeneration
----------------

With an interferer, the cleaned samples are written back in place for
n = 0 to 147, with i(m) = 0 for m < 0.

- r'(n) = sat(r(n) - sum over k of hi(k) sym(i(n - k)), 10), for I and Q apart

Samples 148 to 155 are left as they are. Without an interferer, r' = r.

3.7 Pass 2
----------

Five desired taps are estimated from the cleaned samples over the 22
samples n = 65 to 86, with the 5x5 matrix M2 of the carrier's set.

- c2(j) = sum over n of a(n - 61 - j) r'(n), for j = 0 to 4
- g(j) = sat(round(sum over k of M2(j, k) c2(k), 15), 12)

A hypothesis holds five desired bits, h = d0 + 2 d1 + 4 d2 + 8 d3 + 16 d4,
and its 32 quantized energies are formed as in pass 1. The taps are split
three plus two, which gives 12 correlation terms a symbol.

- C3(p) for p = d0 + 2 d1 + 4 d2, from g(0..2)
- C2(p) for p = d3 + 2 d4, from g(3..4)
- bm(n, h) = min(max(Eq(h) - C3(p3) - C2(p2) + 2048, 0), 4095)

The state after symbol n is S = d(n) + 2 d(n-1) + 4 d(n-2) + 8 d(n-3). The
new state S' = a0 + 2 a1 + 4 a2 + 8 a3 has two predecessors
S(x) = a1 + 2 a2 + 4 a3 + 8 x, and the decision is the bit x = d(n-4).
Metrics start and compare as in pass 1, and the lower x wins a tie.

The reliability of d(n-3), the oldest bit of the new state, is formed at
each step n from 3 to 147. With m0 the least new metric among states whose
bit 3 is 0, and m1 that among states whose bit 3 is 1 (each found by the
scan of section 3.5), the reliability is ``min(abs(D) / 64, 15)``, where D is
(m0 - m1) mod 2^16 read as a 16-bit signed number and the division is
floor.

3.8 Output
----------

The 116 data decisions are d(3) to d(60) and d(87) to d(144), in that order,
each with its reliability. The quality word follows them. Its layout is in
the interface specification.

From release 1.1 the quality word also counts the decisions of low
reliability, so that the channel decoder can flag a bad frame without
summing the reliabilities itself. The count is formed in the traceback
beside the reliability sum, from the same 116 decisions, and its threshold
and bits are given in the interface specification. Release 1.0 sends zeros
in those bits. No port, register, beat order or cycle count differs between
the two releases.

4. Memories
===========

Every SRAM is a kit macro behind a wrapper, with ``A_DLY`` tied high, the
BIST pins tied low and the bit masks tied to all ones. Read data is
registered at the macro, because the macro's clock-to-output is 5.2 ns at
the slow corner.

The following table lists the instances and their use.

.. table:: SRAM instances

   ================  ==================================  ===============================================  ==============
   Instance          Macro                               Contents                                         Words used
   ================  ==================================  ===============================================  ==============
   u_burst0 to 5     RM_IHPSG13_1P_256x64_c2_bm_bist     Three samples a word, four bursts a macro        208 of 256
   u_coef            RM_IHPSG13_1P_256x32_c2_bm_bist     13 matrix sets of 18 words                       234 of 256
   u_surv            RM_IHPSG13_1P_256x32_c2_bm_bist     Survivor words of 148 steps, reordered output    168 of 256
   ================  ==================================  ===============================================  ==============

4.1 Burst memory
----------------

A burst of carrier c stored in half h is held in macro 2 (c div 4) + h, at
words 64 (c mod 4) to 64 (c mod 4) + 51. Word w holds samples 3w, 3w + 1 and
3w + 2, each as 20 bits with I in bits 9:0 and Q in bits 19:10, the first
sample in bits 19:0. Bits 63:60 are written as zero. Halves are interleaved
over the stack (half 0 in ``u_burst0``, ``u_burst2`` and ``u_burst4``).

Each macro has its own port registers (enable, write, read, address and
write data), placed at the east mouth of the macro's channel and loaded
from the input stream's write or from the processing request. A processing read therefore reaches
the macro one cycle after its request, and the input stream's write one
cycle after the stream presents it. The read data is captured beside each
macro. The two captures of one bit stand one above the other on either side
of the channel, and their registered select stands between them, so that
one net a bit runs along the channel to its east mouth. The final select
among the three channels lies east of the stack. Its output is registered, so read data returns five
cycles after its request, with the client's valid strobe. Both paths into a macro pass one register, so
writes and reads keep their order, and each read carries its macro as a tag
to the selects. The branch unit requests each sample word in the cycle in
which the previous word moves to its working register. It therefore hides a
read latency of up to 3 (16/``LANES``) - 1 cycles, which is five at eight
lanes.

Each channel is a placement fence. It holds the port and capture registers
and clock gates of its two macros, the pair select and its registers, and
the buffers, delay cells, ties and diodes whose loads all lie in the
channel. Resets, scan enable, test mode
and scan links that reach several channels enter each channel through a
buffer of its own at the mouth. No signal net therefore joins two channels,
and every net of a channel leaves it at its east mouth, because the SRAMs
block Metal2 to Metal4 between the channels. The fences' edges lie on whole
sites and rows, and the first site east of each fence is blocked, so that
no cell stands across a fence's edge. The floorplan check tests
both at placement and on the final database.

4.2 Coefficient memory
----------------------

Matrix set s (0 to 12) occupies words 18 s to 18 s + 17. Its 36 coefficients
are the upper triangle of the 6x6 matrix M, row by row (21 coefficients),
then the upper triangle of the 5x5 matrix M2, row by row (15). Coefficient
k is held in word 18 s + k div 2, in bits 15:0 for even k and 31:16 for odd
k. Words 234 to 255 are free for software.

5. Schedule and throughput
==========================

A timeslot's bursts are processed while the next timeslot fills the other
half of the burst memory. The fill half is always the half that is not being
processed, and a toggle swaps the two. The handover rules are given in the
interface specification, section 4.

Bursts of a half are processed in increasing carrier order. The estimated
budget of one burst at four lanes follows.

.. table:: Cycle budget of one burst, four lanes

   =====================================================  ========
   Step                                                   Cycles
   =====================================================  ========
   Pass-1 estimate, CFAR and 6x6 matrix                   200
   Branch energies, 64                                    70
   Pass-1 trellis, 148 steps of 4 cycles                  600
   Traceback and regeneration                             320
   Pass-2 estimate, 5x5 matrix and 32 energies            170
   Pass-2 trellis                                         600
   Traceback and reordering                               320
   Total with an interferer                               2,280
   =====================================================  ========

The bound is 3,000 cycles a burst and 36,000 cycles for a timeslot of 12
bursts. A timeslot lasts 577 us, or 79,000 cycles. At two lanes the two
trellis passes alone take 2,400 cycles. At ``LANES`` = 2 the workload run
of release 1.2 takes 3,284 cycles a burst and 35,429 a timeslot (lane run
L8, AMCHUR-ACIC verification notes, section 2), so two lanes miss the
burst bound and four are used.

The workload run of the testbench prints ``FIGURE burst_cycles N``, the
longest burst of the run from its start of processing to its last output
beat, and ``FIGURE timeslot_cycles N``, the longest time from the last TLAST
of a full timeslot to that timeslot's last output beat. The start of
processing is not visible at the ports, so the testbench takes it as the
later of the previous burst's last output beat and the TLAST that closed
the burst's half. The figure can therefore only be larger than the true
processing time when the output is not stalled.

6. Clocks, resets and test
==========================

``cfg_clk`` is divided upstream from ``clk`` and is synchronous with it, with
its rising edges on every second rising edge of ``clk``. Paths between the
domains are timed as synchronous paths and carry no synchronizer. The
configuration domain holds only the AXI4-Lite slave and its registers.

Each reset pin reaches only its own domain's two-flop synchronizer, which
asserts and releases the domain's reset on that domain's clock edge. Both
clocks run during a reset of one domain, and an asynchronous assertion would
corrupt a transfer between the domains. In ``test_mode`` the pins drive the
resets directly. What a reset of one domain alone does is given in the
interface specification, section 6.

Full scan is inserted after synthesis with eight chains, seven on ``clk``
and one on ``cfg_clk``, so that no chain crosses a domain. In the ``shift``
mode both clocks run at 40 ns. ``test_mode`` bypasses the reset
synchronizers and enables the clock gates. Every register group with a
common enable is clocked through a clock gate.

7. Timing budgets
=================

The specification's limits give a setup uncertainty of 0.22 ns, a hold
uncertainty of 0.05 ns and 5% on-chip variation, early and late. The
binding paths and their budgets at the slow corner follow.

.. table:: Timing budgets, slow corner

   ======================  ===================================================================
   Path                    Budget
   ======================  ===================================================================
   ACS loop                Registered one-hot read select, 16-bit add and parallel compares,
                           one-hot select and write multiplexer, about 6.0 ns of 7.08 ns.
                           The register file and lanes are placed in one region at the
                           center of the logic area. No timing exception applies to them.
   SRAM read               5.2 ns clock-to-output plus 5% to a capture flop within 50 um of
                           the pin, with no logic between.
   Burst channel           A capture flop to its pair register between the two captures of
                           its bit, across the channel, has a whole cycle less the capture
                           flop's clock-to-output.
   Burst read data         The three pair registers reach the read data register east of
                           the stack through the final select, up to about 800 um along the
                           channel and about 2 ns of wire beyond its mouth, in one cycle.
                           The clients' arithmetic starts from that register.
   Branch energies         From release 1.2, the tap that each energy step adds and its
                           sign are registered one cycle ahead from the count, so the
                           expected sample's 15-bit add starts from flops, and each
                           12-bit square is summed as rows (the diagonal and one row per
                           bit of the bits above it) rather than by a multiplier.
   Branch products         The sample and the tap of each product are selected for the
                           next cycle and registered, so each 10 x 12 multiply runs from
                           flops to its part register in one cycle, with no select before.
                           From release 1.2 the sample is registered as the radix-4 Booth
                           digits of its two parts, so each multiply starts from the
                           selection of its five partial products.
   Branch terms            The pair stage adds the three products of a side in carry-save
                           form and splits each sum at bit 7, so that no add in it is
                           wider than 17 bits. The term cycle adds the lower carry and
                           forms the mirror, two 17-bit increments, ahead of the register
                           file's term registers.
   Burst port registers    The input stream's data and the regenerator's write data reach
                           the port registers at each channel's mouth through one select,
                           in one cycle. From there to the SRAM pins, up to about 800 um
                           along the channel, is wire with the whole SRAM setup margin.
   SRAM inputs             Setup has several ns to spare. Hold is about 1.0 ns with sharp
                           data slews, so one delay cell is budgeted per data and address pin.
   clk to cfg_clk          Both trees are balanced to each other, because their crossings
                           are timed in one ``clk`` period.
   s_axis_*                3.3 ns outside the block, input and output, on ``clk``
   m_axis_*                2.9 ns outside the block, input and output, on ``clk``
   s_axil_*                7.3 ns outside the block, input and output, on ``cfg_clk``
   Other ports             50% of the clock period outside the block
   Clock insertion         At most 2.7 ns from the corner pins to every sink, skew within
                           0.6 ns
   ======================  ===================================================================

Every port budget counts from the mean clock arrival at the block's
registers, because the chip top balances the block against its neighbours.
The ``shift`` mode runs both clocks at 40 ns.

From release 1.2 on, every corner is timed on the kit's current
standard-cell Liberty (``sg13g2_stdcell`` revision 0.1.4, whose input
pins carry capacitance ranges) and the kit's SRAM views, at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (the SRAMs'
``fast_1p32V_m55C``). Releases 1.0 and 1.1 were signed off on the flow
platform's copy of the cell Liberty, revision 0.1.3, whose input pins
have one capacitance each.

8. Floorplan
============

The outline is a 3:2 rectangle with the long side horizontal. Starting
utilization is the synthesized standard-cell area, scan flops counted at
their scan size, plus the SRAM area, over the core area. Tie cells,
buffers, clock cells and fill added by the flow are not counted. The
outline was sized for 53% at RTL freeze, and every later netlist must
start within two points of 53% in the frozen outline. Final utilization
counts every placed cell except fill, plus the SRAMs, over the core area,
and is reported without a limit. The SRAM area is 658,000 um2 (six 784.48 x 118.78 um macros and two 416.64 x
118.78 um macros). With about 620,000 um2 of cells the core is about
1,900 x 1,270 um. The outline is fixed at RTL freeze from the measured cell
area.

The burst SRAMs form a stack on the west side. Facing macros share a
channel for their pins, which sit on the macro's lower edge in R0. The
back-to-back pairs stand one row (3.78 um) apart. Their top edges carry
NWell and Metal2 at the boundary, so abutted macros break M2.b in the
merged layout and a smaller gap breaks NW.b or NW.b1 (1.8 um).

.. table:: Macro placement

   ======================  ======  ===================================================================
   Instance                Orient  Place
   ======================  ======  ===================================================================
   u_burst0                R0      North-west corner, pins down into channel A
   u_burst1, u_burst2      MX, R0  Back to back below channel A, one row apart, channels A and B
   u_burst3, u_burst4      MX, R0  Back to back below channel B, one row apart, channels B and C
   u_burst5                MX      Pins up into channel C, its base 150 to 220 um above the south edge
   u_coef                  R0      North edge, east of the stack
   u_surv                  MX      South edge, below the register file and lanes
   ======================  ======  ===================================================================

The stack is 712.7 um of SRAM plus three channels. The channel width is the
core height less the SRAM height and a 150 um base, divided by three and
limited to 60 to 110 um. The base then takes what is left, up to 220 um,
and any remainder stays free at the north edge.

The register file and the ACS lanes, with every gate whose loads all lie
among them, are placed in one region during global placement. The region
is centred above the survivor SRAM, midway between its halo and the north
edge, and is sized from their cell area at 62% density with a width of 1.2
times its height. The region is removed before repair and legalization,
because the detailed placer would keep the cells that repair and the clock
tree add, which belong to no group, out of it.

.. table:: Pin placement

   ======================  ===================================================================
   Ports                   Edge
   ======================  ===================================================================
   Clocks, resets, test    South edge, within 100 um of the south-west corner
   s_axis_*                West edge, below the stack
   m_axis_*                East edge, around mid-height
   s_axil_*                South edge, east of the corner pins
   ======================  ===================================================================

The outline is frozen at RTL freeze, on the RTL of commit 76012ff. The
figures are those of the floorplan stage on that commit's synthesis, with
37,647 cells, of which 6,857 are flops.

.. table:: Frozen outline

   ==========================================  ====================
   Item                                        Value
   ==========================================  ====================
   Die                                         2007.36 x 1338.12 um
   Core                                        1984.32 x 1315.44 um
   Core area                                   2.610 mm2
   Synthesized cells at scan size              719,785 um2
   SRAMs                                       658,060 um2
   Starting utilization                        52.8%
   Stack channels                              109.62 um
   Stack base above the south edge             219.24 um
   Gap between back-to-back SRAMs              3.78 um
   Free height above the stack                 47.10 um
   ==========================================  ====================

The core snaps to whole rows (3.78 um) and sites (0.48 um), which puts the
starting utilization 0.2 points under 53%. The channels are at their
110 um limit and the base at its 220 um limit (both rounded down to the
placement grid). The two gaps between back-to-back SRAMs take 7.56 um, so
the remaining 47.10 um stays free at the north edge.
From RTL freeze on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit. The burst memory's port registers
and mouth selects were added after freeze, because global routing
overflowed over the stack (run records R04 to R06). They add 544 flops and
put the starting utilization at 54.1% in the frozen outline, within the
two points allowed. The select copies of the lanes and the branch unit and
the registered read data were added after the first routed pass, because
their paths missed setup at placement (design review, findings 27 to 29).
With the lane copies that synthesis had merged before (finding 25) they
bring the netlist to 7,558 flops and the starting utilization to 54.6%.
The branch unit's registered sample and taps replace its select copies,
because its products still missed setup at placement (design review,
finding 33). They bring the netlist to 7,622 flops and the starting
utilization to 54.85%.
The branch unit's correlation sums are formed in its pair stage, because
the terms missed setup at placement (design review, finding 35). They
bring the netlist to 7,628 flops and the starting utilization to 54.97%
(floorplan of trial T9), which leaves 0.03 points of the two allowed.

Macros keep the R0 and MX orientations, because their supply pins run
upright on Metal4 and are crossed by Metal5 straps. The power grid uses
Metal1 followpins, Metal5 straps over the SRAM supply pins and across the
core, and TopMetal1 straps that carry the block's supply pins. Signals use
Metal1 to Metal5. TopMetal2 stays empty for the chip. Static IR drop is
within 3% per rail, a share of the chip's budget, and DC current density is
within the technology LEF limits.

9. Clock structure
==================

Both clocks enter at the south-west corner, beside the chip's clock input.
A placed trunk carries each clock from its pin to the center of the logic
area, and the tree builder balances the leaves from there with at most
eight sinks a buffer, which is the kit's fanout limit. ``clk`` and
``cfg_clk`` are balanced to each other. An SRAM's clock pin may lead its
capture flops by up to 0.4 ns, which helps the read path and the SRAM input
hold.

9.1 Tree planned for power
--------------------------

Release 1.2's clock network draws 20.95 mW of its 42.40 mW, and its tree
was planned for skew alone: 2,088 of the tree builder's buffers are
``sg13g2_buf_8``, 537 dummy loads balance its branches, and the taps are
balanced to the latest group's mean arrival with chains of up to 12
``sg13g2_buf_8`` (run record R27). From release 2.0 on, the tree is built
as below. The trunk, the taps' grouping and the SRAM clock lead stay as
they were.

.. table:: Clock tree from release 2.0

   ======================  ===================================================================
   Part                    Plan
   ======================  ===================================================================
   Trunk                   ``sg13g2_buf_16`` every 600 um on double width and spacing, as
                           before. Its nets are up to 600 um long with a tap pair or a hub
                           at the end, and the largest buffer keeps their slew low.
   Clock gates             Cloned by region and split by a span of 300 um whatever the
                           number of their registers, so that no gated leaf spreads over
                           the core.
   Taps                    Sinks grouped by region into taps of at most 350 um span. The
                           tap buffer, ``sg13g2_buf_4``, drives the root of its tap's tree
                           alone. The gate tap buffer, ``sg13g2_buf_8``, drives the clock
                           gates spread over the tap.
   Leaves and levels       Clusters of at most 8 sinks within 100 um. The tree builder
                           takes its root buffer (``sg13g2_buf_2``) for every level and
                           leaf when its capacitance derate is 1.0, and no dummy load is
                           added.
   Clock-pin slew          A driver whose sinks see more than 0.16 ns at the slow corner is
                           sized up a step at a time, up to ``sg13g2_buf_16``, after the
                           tree and again after balancing. Where the wire sets the slew,
                           the typical corner reads about 0.75 times the slow one, so the
                           pins stay near 0.12 ns against sign-off's 0.15 ns.
   Balance                 The latest group of registers (a tap's free registers or a clock
                           gate's) sets the target. Groups earlier than the target less
                           0.05 ns are delayed up to it, first whole taps, then clock gates,
                           then each tap's free registers. Delay is made by
                           ``sg13g2_dlygate4sd3_1`` (0.64 ns at the slow corner),
                           ``sg13g2_dlygate4sd1_1`` (0.27 ns) and ``sg13g2_buf_2``
                           (0.13 ns), largest first, and each pass is legalized before
                           the arrivals are read again.
   Placement               Every cell that drives a clock net is fixed once the tree is
                           balanced, so that the legalization after timing repair cannot
                           push the small leaf buffers aside.
   SRAM clock lead         Unchanged: buffers of 0.15 ns beside the pin until it leads the
                           mean of its capture flops by 0.2 ns to the nearest buffer, so by
                           up to 0.275 ns, within the 0.4 ns above.
   ======================  ===================================================================

A delay cell gives about ten times the delay of a ``sg13g2_buf_8`` for the
same internal power, and one cell replaces a chain of several buffers and
their nets. Most gaps are short, though, and most balance cells are
``sg13g2_buf_2``. From the slow to the fast corner the delay cells scale
by 0.43 to 0.49 and the buffers by 0.45 to 0.55, so a group delayed
mostly by delay cells arrives up to about 0.03 ns early at the fast corner
for each nanosecond of delay against one delayed by buffers.

The own check's skew limit of 0.6 ns counts every sink, SRAM clock pins
included. The ECO stages end within it, because they delay a capture clock
only up to 0.55 ns after the earliest sink. They also widen the skew:
release 1.0's went from 0.41 ns at the clock stage to 0.57 ns in release
1.2's final database. The clock stage must therefore end within 0.44 ns
at the slow corner. The share of it at the clock stage is up to 0.275 ns
of SRAM lead below the mean of the capture flops, about 0.19 ns of spread
of the registers around their mean, and the rest between the groups.

Release 2.0's timing rounds move clocks both ways within these limits. A
register whose setup is under the setup margin gets a later capture
clock up to that margin, where release 1.2's rounds stopped at zero. A
register that launches such a path first gives up the balance delay cell
nearest above it, and then has the buffers above it sized up a step at a
time. Each change is kept only where every register below the cell stays
within 0.58 ns of the latest sink (the skew limit less 20 ps), keeps the
setup margin at its own inputs, and leaves no hold slack under zero or
at an end without room for a hold delay cell. A cell on a path under the
setup margin that has no larger size in the kit and drives over 50 fF of
wire gets a buffer beside it that takes over the wire, kept on the same
terms as a size. In release 2.0's builds F14, by ``make signoff`` R40
(run record R32), and F15, whose timing rounds R42 ran again on F14's
base ECO (run record R33), the first round took out three balance cells,
above the register file's lane select and the estimator's operand
registers, and sized up four clock buffers of the estimator's product
and reference branches, after which every estimator endpoint met setup.
F14's rounds had no buffer step and left one path 7.2 ps short at the
slow corner, from ``s_axis_tvalid`` to a clock gate's enable, through an
``sg13g2_o21ai_1`` that drove 609 um of wire. In F15 the first round
buffered that cell and an ``sg13g2_nand2_2`` that drives 254 fF towards
the stream input's accepting register, and release 2.0 ends with +0.065
ns of setup at the slow corner (S44); ``make signoff`` R43 signs it off
under the release bars (S48).

From release 2.0 on, the registers that capture an SRAM's read data are
fixed where placement left them, within the 50 um of section 7, from the
start of the clock stage to the end of global route, because the hold
repair of both stages fills the channels with delay cells.

Hold is budgeted by class at the fast corner. The ACS recursion and the
register file reads run between registers of the register file and lane
region, which lies on about 50 taps. Between registers that a path joins
the clock skew at the fast corner is 0.032 ns at the 90th percentile and
0.065 ns at most in the first tree, against 0.030 and 0.105 ns in release
1.2's final database, so these paths need no more hold cells than before.
Paths between taps, such as the burst channels to the read data register,
may see the whole skew of about 0.2 ns and are repaired with delay cells.
The SRAM inputs keep their budget of one delay cell a pin (section 7).
Each repair of release 2.0 aims at the slack given in the table below, so
that the sign-off margins stay at least those of release 1.2. The setup
aims of placement, the clock stage and global route are those of every
release. The hold cells must stay under the specification's 8% of the
cell area, where release 1.2 used 1.32%.

.. table:: Slack aimed at by the repairs of release 2.0

   ==========================================  ==========  ============
   Repair                                      Setup ns    Hold ns
   ==========================================  ==========  ============
   Placement, ideal clocks                     0.10        Not repaired
   Clock stage, both setup repairs and hold    0.05        0.05
   Global route, setup by sizing alone         0.05        0.05
   ECO, two rounds                             0.06        0.05
   Release 1.2's timing rounds, three          0.06        0.05
   ==========================================  ==========  ============

The chip top balances the block against its neighbours with the mean
clock arrival at its registers. Release 2.0 is a drop-in for release 1.2,
so that mean stays within 0.1 ns of release 1.2's at every corner (2.285,
1.459 and 1.005 ns at the slow, typical and fast corners, over every sink).

The clock power expected from this plan is 11.1 mW, against 20.95 mW in
release 1.2, from the cells' own power at the clock rate (run record R27).
The clock stage built by it (C22) reads 11.7 mW in the project's own
estimate, which gives release 1.2 21.4 mW, with a skew of 0.237 ns and
an insertion of at most 2.426 ns at the slow corner (run record R28).

10. Size
========

The specification planned about 31,000 standard cells as placed, with a
ceiling of 62,000 in its limits, and allows 2 to 8 lanes. ``LANES`` is the
lowest count that meets the throughput bounds as measured, which is 4. At
four lanes the synthesized netlist holds 37,916 cells, of which 7,401 are
flops, and this replaces the planned size. The placed count by class is
given in the run records.
