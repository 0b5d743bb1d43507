.. ===========================================================================
.. r13_eco_route.rst  ECO detailed route after extraction
.. ===========================================================================

===========================================
R13  ECO detailed route after extraction
===========================================

The ECO stage on trial T1's routed database stopped in its detailed route
with DRT-1010 on 51 nets into SRAM and block pins that it had not changed
(R10), and R11 left the ECO out. R13 found the cause on R11's routed
database and ran the ECO on it as run E1. Every run of R13 used four
threads.

1. Cause
========

The ECO extracted its parasitics in its own session. Extraction orders
the wires of the database it runs on: the router's wire of one path per
segment becomes a tree of paths with junctions and pin references, and
the router's patch rectangles are dropped. The detailed router reads a
turn in such a path that ends flush on a pin as one diagonal segment. On
T1's database the router reported net ``net7732`` as follows.

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(15.84, 459.11) end=(16.8, 441.42), layer Metal2 on net net7732

The routed database holds this net's Metal2 as two straight paths. After
extraction it is one path from the Via1 at (16.80, 441.42) to
(15.84, 441.42) and on to a flush end at (15.84, 459.11) on the SRAM pin
``A_BIST_DIN[0]``, and the router joined the first and last points of
that path.

.. code-block:: text

   routed                               after extraction
   PATH Metal2                          PATH Metal1 (16800, 441420) ITERM tie/L_LO
     (15840, 441420)                      TECH_VIA Via1_XY
     (15840, 459110) flush                (15840, 441420)
   PATH Metal2                            (15840, 459110) flush
     (15840, 441420) (16800, 441420)      ITERM u_burst4.u_macro/A_BIST_DIN[0]

The table below counts the wire codes of R11's routed database before and
after ``extract_parasitics``.

.. table:: Wire codes of R11's routed database

   ================================  ==========  ================
   Code                              Routed      After extraction
   ================================  ==========  ================
   Paths                             841,702     51,204
   Junctions                         0           68,401
   Pin references                    0           174,330
   Patch rectangles                  90,931      0
   Flush wire ends                   2,625       2,625
   Nets with a turn to a flush end   0           458
   ================================  ==========  ================

Every net that the router reported lies among the nets with a turn into a
flush end: 41 of 458 in the bisection below, and 88 of 1,334 on T1's
database. Removing the fill, the incremental global route and
``check_antennas`` leave the wires as they are.

2. Bisection
============

Each run below read R11's ``5_route.odb``, destroyed the wire of one
net (``_03456_``), ran the global route incrementally and then the
detailed route.

.. table:: Bisection runs

   ==========================================  ===============================================  ==========
   Steps before the detailed route             Result                                           Time
   ==========================================  ===============================================  ==========
   Fill removed                                Finished, 0 violations                           845 s
   ``extract_parasitics``                      Stopped, DRT-1010 on 41 nets                     13 min
   ==========================================  ===============================================  ==========

A DEF written after extraction and read into a fresh session keeps the
458 nets with a turn into a flush end, so a DEF round trip of the
extracted database would not help. That was counted in the wires and not
routed.

3. Fix
======

``flow/extract.tcl`` extracts a database file in a session of its own and
writes the SPEF of each corner. The ECO reads the SPEF back before the
repair, writes ``5_3_eco.odb`` before its own extraction after the route,
and never extracts in its own session. A detailed route that fails still
passes the routed database on unchanged, and the report says so.

4. Run E1
=========

E1 ran ``make eco THREADS=4`` on a copy of R11's ``5_route.odb`` with the
scripts of commit 1cc0021. The repair resized 361 cells, swapped pins on
425, and inserted 20 buffers and 3 hold buffers. 378 cells were new or
resized, and 882 nets were routed again. The detailed route ended without
violations after three iterations (4,391, 765, 569, then 0). Two antenna
rounds took the antenna nets from 4 to 2 to 0. The stage took 86 minutes,
of which each of the three detailed routes spent about 10 minutes in pin
access. The table below gives the extracted timing before and after.

.. table:: Run E1, extracted timing

   ======  ======  =============  =============  ===========
   Corner  State   Setup WNS ns   Setup TNS ns   Hold WNS ns
   ======  ======  =============  =============  ===========
   slow    before  -3.472         -230.146       +0.120
   slow    after   -3.371         -192.888       +0.185
   fast    before  +2.220         0.000          -0.013
   fast    after   +2.261         0.000          +0.031
   ======  ======  =============  =============  ===========

The ECO's script was edited during E1, after its detailed route. The
session reads its script as it runs, so it failed on the last command
(STA-0341) after every report had been written, and make deleted
``5_3_eco.odb``. The figures above come from E1's own reports.

5. What went unchecked
======================

The finish stage and sign-off were not run on an ECO database. No check
was made that the nets of the 425 pin-swapped cells, whose wires the ECO
kept, reach their new pins. The detailed router leaves no violation, but
it does not check connectivity. Since commit 12d66a0 the ECO's setup
repair only sizes cells, so that every changed cell has its nets routed
again. The router's reader of ordered wires was not read in source,
because the installed build carries none. The SRAM pins off the routing
grid (DRT-0418) were not the cause and were left as they are.
