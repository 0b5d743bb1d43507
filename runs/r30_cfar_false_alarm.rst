.. ===========================================================================
.. r30_cfar_false_alarm.rst  CFAR false alarms at the reset multiplier
.. ===========================================================================

==============================================
R30  CFAR false alarms at the reset multiplier
==============================================

The interface specification said that the reset multiplier of 2.0 keeps
the false-alarm rate of the CFAR test moderate over all code pairs. It
does not. With the desired signal alone on four carriers of code pairs
(2,5), (3,5), (5,2) and (7,6), every burst is flagged as carrying an
interferer, and noise alone is flagged in about two thirds of bursts. This
record measures the rates in the reference model, which the RTL matches
bit for bit, and the interface specification now states them (section 5).

1. Cause
========

The test flags a burst when 128 E_span > T E_ref (block specification,
section 3.3). E_span sums the energies of three lags, while T scales the
mean of the eight reference lags. At T = 2.0 the test fires once E_span
exceeds 0.25 E_ref, which holds when each lag of the span averages more
than 0.67 of the reference mean. The false-alarm rate
P_FA = (1 + T/N)^-N of "PN code acquisition with a CA-CFAR adaptive
digital matched filter and its realisation using FPGA" (Wei, Sharif,
Almaini and Binnie), section 3, equation (3), holds for one test cell
against N reference cells, and gives 16.8% at T = 2.0 with N = 8. For a
sum of three cells, with every lag energy exponential, independent and of
equal mean, the test fires when a Beta(3, 8) variable exceeds
x / (1 + x) with x = T / 8, that is with probability P(Bin(10, p) <= 2)
for p = x / (1 + x). This gives 67.8% at 2.0, 1.23% at 12.0 and 0.35% at
15.94.

A desired signal adds to both sums through its training sequence's
correlation with the interferer code over lags 0 to 10. The share that
falls in the span depends on the pair, so for some pairs a part of the
bursts that carry the desired signal alone is flagged even at the largest
multiplier that the 8-bit field holds.

2. Runs
=======

``scripts/cfar_false_alarm.py`` at commit af87bf5 ran three cases in one
call on one core, in 8 s. Every burst draws from its own seeded stream,
and a second call wrote an identical ``runs/cfar_false_alarm.txt``.

- N1: noise alone, Gaussian with rms 30 per rail, every ordered pair of
  distinct codes, 100 bursts a pair, multipliers 0x20, 0xC0 and 0xFF
  through ``cfar`` of the model.
- N2: the same with the generator's default desired channel and noise
  (rms 8) and no interferer.
- N3: the desired signal alone on pairs (2,5), (3,5), (5,2) and (7,6),
  nine bursts a pair, taps of magnitude 150, 75 and 37.5 with random
  phases, noise rms 4 per rail, multiplier 0x20 and each pair's
  quantized matrix set, through ``process_burst``. Bit 4 of the quality
  word is counted.

Some lines of the table::

   Pair            Noise alone          Needed         Desired alone         Needed
                2.00    12.00    15.94               2.00    12.00    15.94
   (1,0)        76.0      1.0      1.0   16.12      100.0     32.0     20.0   20.47
   (1,6)        60.0      4.0      1.0   20.64      100.0     40.0     19.0   24.24
   (2,0)        72.0      1.0      0.0   12.18        0.0      0.0      0.0    0.49
   Mean         68.3      1.3      0.3               72.4      3.0      0.8
   Least        56.0      0.0      0.0                0.0      0.0      0.0
   Most         77.0      4.0      2.0              100.0     40.0     20.0

   Pair      Bursts  Bit 4 set   Needed
   (3,5)          9          9    15.77
   All           36         36

The results are summarized in the table below, in percent of bursts
flagged, with the range over the 56 pairs in parentheses.

.. table:: Bursts flagged by the CFAR test

   ====================================  ==================  ===============  ===============
   Case                                  T = 2.0 (0x20)      T = 12.0 (0xC0)  T = 15.94 (0xFF)
   ====================================  ==================  ===============  ===============
   One test cell, equation (3)           16.8                0.07             0.02
   Three cells, independent lags         67.8                1.23             0.35
   N1, noise alone                       68.3 (56 to 77)     1.3 (0 to 4)     0.3 (0 to 2)
   N2, desired channel alone             72.4 (0 to 100)     3.0 (0 to 40)    0.8 (0 to 20)
   N3, desired alone, four pairs         100 (36 of 36)      .                .
   ====================================  ==================  ===============  ===============

N1 agrees with the three-cell estimate, so the samples that neighbouring
lags share change the rate little. The least multiplier that clears
every burst of a pair ("Needed" in the table) reaches 22.9 for noise alone
and 24.2 for the desired channel alone of pair (1,6), both beyond the
field's 15.94. With 100 bursts a pair, one pair's rate near 70% has a
standard deviation of about 4.6 points, so another seed moves the range by
pair by several points, while the mean over 5,600 bursts moves by less
than one.

3. Fix
======

The reset value (0x00002000, T = 2.0) stays. Section 5 of the interface
specification now gives the rates at 2.0 and 12.0 and tells software to
set T for each carrier's code pair. The model's comment on its CARRIER_CFG
reset value read 4.0, and now reads 2.0.

4. Not done
===========

No run was made at the ports for this record. The detection rate with an
interferer present at multipliers above 2.0, and what a false alarm costs
in decision errors, were not measured.
