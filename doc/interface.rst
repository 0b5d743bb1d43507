.. ===========================================================================
.. interface.rst  AMCHUR-ACIC ports, registers and transfer rules
.. ===========================================================================

=======================================
AMCHUR-ACIC interface specification
=======================================

1. Ports
========

The block's ports are listed below. Every port except the clocks, resets and
test inputs belongs to the clock named in the table.

.. table:: Ports

   =====================  ======  =====  ========  ===========================================
   Port                   Dir     Bits   Clock     Function
   =====================  ======  =====  ========  ===========================================
   clk                    in      1      .         Core clock, 7.30 ns
   cfg_clk                in      1      .         Configuration clock, 14.60 ns
   rst_n                  in      1      .         Core reset, active low
   cfg_rst_n              in      1      .         Configuration reset, active low
   s_axis_tdata           in      32     clk       Sample, I in 9:0 and Q in 25:16
   s_axis_tuser           in      8      clk       Carrier in 3:0, timeslot in 6:4
   s_axis_tlast           in      1      clk       Last sample of a burst
   s_axis_tvalid          in      1      clk       Sample valid
   s_axis_tready          out     1      clk       Sample accepted
   m_axis_tdata           out     32     clk       Decisions or quality word
   m_axis_tuser           out     8      clk       Carrier in 3:0, timeslot in 6:4
   m_axis_tlast           out     1      clk       Quality word, last beat of a burst
   m_axis_tvalid          out     1      clk       Beat valid
   m_axis_tready          in      1      clk       Beat accepted
   s_axil_awaddr          in      12     cfg_clk   Write address, bytes
   s_axil_awprot          in      3      cfg_clk   Ignored
   s_axil_awvalid         in      1      cfg_clk   Write address valid
   s_axil_awready         out     1      cfg_clk   Write address accepted
   s_axil_wdata           in      32     cfg_clk   Write data
   s_axil_wstrb           in      4      cfg_clk   Byte strobes, see section 5
   s_axil_wvalid          in      1      cfg_clk   Write data valid
   s_axil_wready          out     1      cfg_clk   Write data accepted
   s_axil_bresp           out     2      cfg_clk   Write response
   s_axil_bvalid          out     1      cfg_clk   Write response valid
   s_axil_bready          in      1      cfg_clk   Write response accepted
   s_axil_araddr          in      12     cfg_clk   Read address, bytes
   s_axil_arprot          in      3      cfg_clk   Ignored
   s_axil_arvalid         in      1      cfg_clk   Read address valid
   s_axil_arready         out     1      cfg_clk   Read address accepted
   s_axil_rdata           out     32     cfg_clk   Read data
   s_axil_rresp           out     2      cfg_clk   Read response
   s_axil_rvalid          out     1      cfg_clk   Read data valid
   s_axil_rready          in      1      cfg_clk   Read data accepted
   test_mode              in      1      .         Scan test mode, 0 in operation
   scan_en                in      1      .         Scan shift enable, 0 in operation
   scan_in                in      8      .         Scan chain inputs
   scan_out               out     8      .         Scan chain outputs
   =====================  ======  =====  ========  ===========================================

Both streams follow the AXI4-Stream handshake. A beat transfers on a rising
edge of ``clk`` where TVALID and TREADY are both high. A source that has
raised TVALID holds it and the beat's signals until the beat transfers.
``s_axis_tready`` is driven from a register, so the first beat of each burst
waits one cycle while its carrier and timeslot are classified.

2. Input stream
===============

A burst is the run of beats up to and including the beat with TLAST. The
carrier and timeslot of a burst are those of its first beat. TUSER bit 7 and
TDATA bits 15:10 and 31:26 are ignored.

A burst is accepted whole when it has exactly 156 beats, its carrier is 0 to
11 and the carrier is enabled in CARRIER_MASK when its first beat transfers.
Every other burst is still consumed in full, and is discarded and counted in
DROPPED.

.. table:: Discarded bursts

   ==================================  ================================================
   Case                                Outcome
   ==================================  ================================================
   TLAST before the 156th beat         Discarded when TLAST arrives
   No TLAST on the 156th beat          Beats consumed and discarded up to TLAST
   Carrier 12 to 15                    Consumed and discarded, no half is assigned
   Carrier disabled in CARRIER_MASK    Consumed and discarded, no half is assigned
   ==================================  ================================================

3. Output stream
================

Each processed burst leaves as 21 beats. Beats 0 to 19 carry six decisions
each, in symbol order, and beat 19 carries the last two. Decision k of a
beat uses bits 5k + 4 to 5k, with the hard bit in bit 5k and the reliability
in bits 5k + 4 to 5k + 1. Unused bits are zero. Beat 20 is the quality word,
with TLAST. TUSER repeats the burst's carrier in bits 3:0 and its timeslot in
bits 6:4, with bit 7 zero.

The quality word of release 1.1 is laid out as in the following table.

.. table:: Quality word

   ======  ===========================================================
   Bits    Contents
   ======  ===========================================================
   3:0     Matrix set that the burst used
   4       Interferer detected by the CFAR test
   11:5    Number of the 116 decisions whose reliability is below 4
   15:12   Zero
   26:16   Sum of the 116 reliabilities
   31:27   Zero
   ======  ===========================================================

The count in bits 11:5 runs from 0 to 116 and covers exactly the decisions
whose reliabilities make up the sum in bits 26:16. Release 1.0 sends zeros
in bits 15:5, and its other fields are those of release 1.1.

Output beats leave in the order in which bursts are processed. A low
``m_axis_tready`` stalls the output, and processing continues until the
survivor memory's output buffer is needed by the next burst.

4. Buffer halves
================

The fill half receives accepted bursts while the other half is processed.
After a core reset, half 0 is the fill half. When the fill half receives
its first accepted burst, it records that burst's timeslot and the value of
CARRIER_MASK that decided its acceptance. Only accepted bursts are recorded
in a half.

The fill half is closed in two cases.

- At the TLAST of an accepted burst, when the carriers it holds include
  every carrier enabled in both its recorded mask and the current
  CARRIER_MASK.
- At the first beat of a burst whose carrier is 0 to 11 and enabled, but
  which has another timeslot or a carrier that the half already holds. That
  beat then waits, with ``s_axis_tready`` low, and becomes the first beat of
  the next fill half. The length of the burst is not yet known, so the half
  is closed even if the burst later turns out short or long.

A closed half is handed to processing, and the halves swap, once the other
half has been processed in full. While the fill half is closed,
``s_axis_tready`` is low, so no sample is lost or overwritten. A change of
CARRIER_MASK therefore never splits a burst between halves, because the
halves are swapped only at TLAST or between bursts.

5. Registers
============

The registers sit on the AXI4-Lite port, on ``cfg_clk``. Addresses are byte
addresses, and only aligned words are decoded. Every access completes, an
unmapped one with SLVERR and no effect, and so does a write to a read-only
register. Writes take all four bytes, and a write with any strobe low is
completed with SLVERR and no effect. A write of CARRIER_MASK is answered
only after the core can see the new value, so a burst whose first beat
comes after the response uses it. A write of CARRIER_CFG is also answered
only after the core can see the new value, so a burst whose processing
starts after the response uses it. The register map follows.

.. table:: Register map

   =================  ======  =========================================================
   Address            Access  Register
   =================  ======  =========================================================
   0x000              RO      ID, reads 0x41434943
   0x004              RW      CARRIER_MASK, bits 11:0, default 0xFFF
   0x008              RO      STATUS
   0x00C              RO      DROPPED, bursts discarded, 16 bits, saturating
   0x010              RO      PROCESSED, bursts processed, 16 bits, saturating
   0x014              RO      DETECTED, bursts with an interferer, 16 bits, saturating
   0x100 + 4 c        RW      CARRIER_CFG of carrier c, c = 0 to 11, default 0x00002000
   0x400 to 0x7FC     RW      Coefficient window, word (address - 0x400) / 4 of u_coef
   =================  ======  =========================================================

The counters and STATUS belong to the core domain, and a core reset clears
them. PROCESSED and DETECTED count a burst when its pass 2 ends, before its
beats have left.

.. table:: STATUS

   ======  ===========================================================
   Bits    Contents
   ======  ===========================================================
   0       Busy, a burst is being processed
   1       Processing half
   7:4     Matrix set of the burst in progress, zero when idle
   11:8    Carrier of the burst in progress, zero when idle
   ======  ===========================================================

.. table:: CARRIER_CFG

   ======  ===========================================================
   Bits    Contents
   ======  ===========================================================
   2:0     Desired training sequence code
   6:4     Interferer training sequence code
   15:8    CFAR multiplier T, four fractional bits
   19:16   Matrix set, 0 to 12
   ======  ===========================================================

A write of a matrix set of 13 to 15 completes with SLVERR and no effect.
Other bits are ignored on writes and read as zero.

At the default multiplier of 2.0 the CFAR test flags about two thirds of
the bursts that carry noise alone (68% in run N1), because E_span sums
three lags (block specification, section 3.3). Software therefore sets T
for each carrier's code pair. Noise alone is flagged in about 1% of bursts
at 12.0 (N1). The desired signal's correlation with the interferer code
adds false alarms that depend on the pair. With the model's default
desired channel alone they range from 0% to 100% of bursts by pair at 2.0
and reach 20% for the worst pair at 15.94 (run N2, run record R30). The
coefficient SRAM is not initialized by a reset, so software loads the
matrix sets and writes CARRIER_CFG before it sends traffic.

The core samples a carrier's CARRIER_CFG once, when processing of its burst
starts, so a burst uses codes, multiplier and matrix set of one write.
Software loads a spare matrix set through the coefficient window and then
writes CARRIER_CFG to point to it.

5.1 Coefficient window
----------------------

The coefficient SRAM is in the core domain. A window access is passed to the
core by a request and acknowledge handshake and takes a few cycles. When the
estimator and a window access meet on ``u_coef``, the estimator goes first
and the access waits. The estimator reads a set only at the start of each
pass, so the wait is bounded by 20 cycles of ``clk``. A write that lands on
the words of the set that a burst in progress uses changes what that
burst's later pass reads. Software must not write a set that a carrier
points to.

5.2 Shared memories
-------------------

Requests meet on the other memories as the table below states. Each
outcome follows from the design and is not visible at the ports except as
latency.

.. table:: Shared memory outcomes

   ===================  ==========================================  ==========================================================
   Memory               Requesters                                  Outcome
   ===================  ==========================================  ==========================================================
   Burst memory         Input stream against processing             Never meet, because the input writes the fill half and
                                                                    processing uses the other half's macros. The last write
                                                                    of a half reaches its macro by the end of the cycle
                                                                    after the swap at the latest, and processing requests
                                                                    its first read in the fourth cycle after the swap at
                                                                    the earliest
   Burst memory         Estimator, branch unit, regenerator         Never meet, because the sequencer runs them one at a time
   Survivor memory      Trellis writes, traceback reads, output     Trellis first, then traceback, then output. A burst's
                        reads                                       pass-2 traceback waits until the previous burst's 21
                                                                    beats have transferred, so a stalled output delays
                                                                    processing but loses nothing
   Buffer halves        Incoming beat against the half swap         The beat waits with ``s_axis_tready`` low until the swap
   ===================  ==========================================  ==========================================================

6. Resets
=========

Each domain has its own reset, and each resets only its own logic. A
domain's reset takes effect at the second rising edge of its clock after its
pin falls, and ends at the second rising edge after the pin rises.

A core reset alone (``rst_n`` low) stops processing, empties both halves,
idles both streams and keeps the configuration registers. While the core is
in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low. Reads of STATUS
and the counters then complete with OKAY and return their reset values
(STATUS 0x00000002). A coefficient window access that reaches the core
while it is in reset, or that the core had not yet performed when the reset
came, completes with SLVERR and no effect. One that the core had performed
completes with OKAY. An access that meets the release of the reset may get
either answer, and OKAY always means that it took effect.

A configuration reset alone (``cfg_rst_n`` low) returns the registers to
their defaults and holds the AXI4-Lite ready signals low. The burst in
progress finishes with the values that it sampled. A coefficient access in
flight is cancelled in the core. A write either takes effect whole or not at
all, and a read's data is discarded. After the reset ends, the ready signals
stay low until the core reports that no access is pending, so the first
access after the reset gets its own response.

No port accepts a transfer while the logic behind it is in reset.
