.. ===========================================================================
.. runs.rst  Run table of the acic implementation
.. ===========================================================================

==========
acic runs
==========

1. Run table
============

Every run below was made with the committed scripts at the commit named,
from ``make`` at a fixed thread count. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty, from the stage's
own report. Placement runs use ideal clocks. Area is the standard-cell
area reported by ``report_design_area``, SRAMs included.

.. table:: Runs

   ====  ========  ===================================  ============  ==========  =========  ==========  ==========  =====  ==============
   Run   Commit    Change                               Stage         WNS ns      TNS ns     Hold ns     Overflow    DRC    Area um2
   ====  ========  ===================================  ============  ==========  =========  ==========  ==========  =====  ==============
   P1    11dc022   First full placement                 Placement     -1.418      -754.9     -0.535      .           .      .
   P2    11dc022   repair_timing at placement           Placement     -0.747      -393.1     -0.424      .           .      1,482,743
   P3    11dc022   Delay-oriented ABC script            Placement     -1.326      -304.8     -0.516      .           .      1,458,700
   P4    11dc022   Placement density 0.80               Placement     stopped     .          .           .           .      .
   P5    76012ff   Per-lane read selects                Placement     -1.196      -8.7       -0.416      .           .      .
   P6    76012ff   Per-lane phase, rebuffer chains      Placement     -0.112      -0.47      -0.403      .           .      1,507,760
   C1    0475cfb   Clock stage with repair on P6        Clock tree    -0.64       -7.33      +0.03       .           .      .
   G1    0475cfb   Global route, stock adjustments      Global route  .           .          .           11,005      .      .
   G2    8e024ec   No macro extension, adjustments      Global route  .           .          .           3,332       .      .
   G3    0aa393a   Repair at global routing             Global route  -1.942      -387.7     .           3,332       .      .
   G4    a4a0ab4   No setup repair, hold repaired       Global route  -1.94       -386.1     -0.01       3,332       .      .
   P7    c79877d   Channel middle kept out              Placement     -0.075      -0.58      -0.406      2,001       .      .
   P8    14d653b   Burst channels, fences held          Placement     -0.204      -1.64      -0.628      6,456       .      .
   P10   14d653b   Held cells packed, rows blocked      Placement     -0.303      -2.92      -0.673      1,224       .      .
   P11   14d653b   Channel cells' neighbours to mouth   Placement     -0.337      -2.21      -0.681      158         .      .
   P12   9332007   Mouth buffers for shared nets        Placement     -0.337      -3.12      -0.682      84          .      1,554,127
   P13   63f37eb   Non-stack SRAM captures at pins      Placement     -0.337      -3.08      -0.682      .           .      .
   C2    8e50b25   Floorplan trunk on P12               Clock tree    -0.73       -10.82     +0.03       .           .      .
   G5    7f0c08a   Global route of C2                   Global route  -1.44       -397.5     +0.03       8           .      .
   D1    7f0c08a   Detailed route of G5                 Route         .           .          .           .           0      .
   S1    7f0c08a   Sign-off run on the routed design    Sign-off      -2.438      -77.88     +0.019      .           0      1,648,093
   G6    b01b57e   T1: P13 at maximum RC, antennas      Global route  -1.78       -700.8     +0.03       10          .      .
   P14   58f1b27   Lane copies kept, ports at mouths    Placement     -1.078      -102.4     -0.641      .           .      .
   P15   e0e6bdf   R11: fanout copies, read register    Placement     -1.699      -189.7     -0.643      .           .      .
   C3    e0e6bdf   R11 clock stage                      Clock tree    -2.299      -200.1     +0.02       .           .      .
   C4    d2608ab   T5: C3 with rebuffer chains removed  Clock tree    -1.71       -142.4     +0.02       .           .      .
   G7    e0e6bdf   R11, trunk non-default rule          Global route  stopped     .          .           94          .      .
   G8    65ce6d3   R11, channel region adjustments      Global route  stopped     .          .           1,671       .      .
   G9    5202c20   R11, no rules, 30 iterations         Global route  -3.44       -666.3     -0.01       97          .      .
   D2    5202c20   R11 detailed route of G9             Route         .           .          .           .           0      .
   S3    b7a9e4f   R11 sign-off run of make signoff     Sign-off      -3.375      -151.6     +0.023      .           0      1,612,701
   S4    cb35d01   S3 again with --record               Sign-off      -3.375      -151.6     +0.023      .           0      1,612,701
   P16   39fb848   Trial B: channel pair selects        Placement     -1.594      -172.3     -0.642      .           .      .
   P17   0434c07   R12: loop region, by wire length     Placement     -1.597      -171.0     -0.642      .           .      .
   C5    0434c07   R12 clock stage                      Clock tree    -1.693      .          .           .           .      .
   G10   0434c07   R12, gate without congestion file    Global route  stopped     .          .           0           .      .
   G11   001fc06   R12, repair with buffers             Global route  crashed     .          .           0           .      .
   G12   1aa97f6   R12, repair by sizing                Global route  -2.29       -412.5     +0.03       0           .      .
   D3    1aa97f6   R12 detailed route of G12            Route         .           .          .           .           0      .
   E2    6babc9f   R12 ECO, stopped in placement check  ECO           -1.642      -172.5     -0.036      .           0      .
   P19   9be2605   T7: region takes results, feeders    Placement     -1.160      -122.5     -0.642      .           .      .
   P20   27c842d   T8: registered branch operands       Placement     -0.884      -45.8      -0.642      .           .      .
   C6    27c842d   T8 clock stage                       Clock tree    -0.927      .          .           .           .      .
   P21   ab40887   T9: branch sums in the pair stage    Placement     -0.265      -18.9      -0.642      .           .      1,510,453
   C7    ab40887   T9 clock stage                       Clock tree    -0.402      -11.5      +0.02       .           .      .
   G13   1aa97f6   T9 global route                      Global route  -1.27       -206.8     +0.01       0           .      .
   C9    a9dce82   T9 with the trunk rule, clock stage  Clock tree    -0.45       -13.1      +0.02       .           .      .
   G14   bbb1058   T9 with the trunk rule, route        Global route  -1.27       -194.1     +0.03       0           .      .
   P22   41324b8   CI placement, fences on the grid     Placement     -0.506      -17.5      -0.642      .           .      .
   P23   34e83bf   CI placement, fence edges blocked    Placement     -0.451      -20.7      -0.642      .           .      .
   E1    1cc0021   R13: ECO with extraction apart       ECO           -3.371      -192.9     +0.031      .           0      .
   P24   3367fb3   R15: make signoff of main            Placement     -0.451      -20.7      -0.642      .           .      .
   C10   3367fb3   R15 clock stage                      Clock tree    -0.516      -7.0       +0.030      .           .      .
   G15   3367fb3   R15 global route                     Global route  -1.11       -137.9     +0.03       0           .      .
   D4    3367fb3   R15 detailed route of G15            Route         .           .          .           .           0      .
   E3    3367fb3   R15 ECO; views stopped on trunk      ECO           -0.493      -9.09      -0.060      .           0      .
   E4    1e9dfcd   Late capture clocks on R15, no fix   ECO           -0.333      -1.7       .           .           .      .
   P25   3367fb3   T10: select and CFAR sum RTL         Placement     -0.369      -13.8      -0.642      .           .      .
   C11   3367fb3   T10 clock stage                      Clock tree    -0.515      -5.3       +0.031      .           .      .
   G16   3367fb3   T10 global route                     Global route  -1.327      -145.3     +0.03       0           .      .
   P26   3367fb3   ABC map -D 5000                      Placement     -0.401      -25.5      -0.642      .           .      .
   S5    3367fb3   R15 sign-off run, open trunk         Sign-off      -0.752      -4.696     -0.015      .           73     .
   E5    1e9dfcd   R16 ECO, trunk rule off Metal1-2     ECO           -0.848      -6.16      -0.038      .           0      .
   E6    e2e9a0a   R17 ECO, trunk routed again          ECO           -0.902      -7.33      -0.033      .           0      .
   S6    e2e9a0a   R17 sign-off run of make signoff     Sign-off      -0.699      -4.535     +0.018      .           12     .
   S7    e2e9a0a   S6 again with --record               Sign-off      -0.699      -4.535     +0.018      .           12     .
   E7    fd87c78   Second ECO round alone on R17        ECO           -0.426      -1.994     +0.020      .           .      .
   E8    fd87c78   R18 ECO, two rounds                  ECO           -0.430      -2.040     +0.020      .           0      .
   S8    104df3a   R18 sign-off run of make signoff     Sign-off      -0.218      -0.218     +0.034      .           0      .
   S9    104df3a   S8 again with --record               Sign-off      -0.218      -0.218     +0.034      .           0      .
   E9    77f36b8   R19 ECO, slow stages buffered        ECO           -0.244      -1.448     +0.020      .           0      .
   S11   77f36b8   R19 timing and electrical only       Sign-off      +0.034      0          +0.036      .           .      .
   S12   9229b68   R19 make signoff; machine replaced   Sign-off      stopped     .          .           .           .      .
   S13   9229b68   S12 again with --record              Sign-off      stopped     .          .           .           .      .
   S14   9229b68   S12 again with --release             Sign-off      stopped     .          .           .           .      .
   E10   9229b68   R20 ECO, rebuilt from empty folder   ECO           -0.244      -1.448     +0.020      .           0      .
   E11   9502c0c   R21 ECO, capacitance margin          ECO           crashed     .          .           .           .      .
   S15   9229b68   R20 slack, electrical, --record      Sign-off      +0.034      0          +0.036      .           .      .
   S16   787964f   R20 make signoff                     Sign-off      +0.034      0          +0.036      .           0      1,616,865
   S17   787964f   R20 --release                        Sign-off      +0.034      0          +0.036      .           0      .
   E12   866b58f   R22 ECO, rebuilt from empty folder   ECO           -0.244      -1.448     +0.020      .           0      .
   E13   cd053f1   R23 ECO, rounds in own sessions      ECO           -0.245      -1.335     +0.019      .           0      .
   S18   cd053f1   R23 slack, electrical, --record      Sign-off      +0.033      0          +0.035      .           .      .
   S19   bbc13f0   R23 make signoff                     Sign-off      +0.033      0          +0.035      .           0      1,617,292
   E14   bbc13f0   R24 ECO, release build               ECO           -0.245      -1.335     +0.019      .           0      .
   S20   bbc13f0   R24 make signoff                     Sign-off      +0.033      0          +0.035      .           0      1,617,292
   S21   bbc13f0   R24 --release                        Sign-off      +0.033      0          +0.035      .           0      .
   E15   8fd29ae   R25 ECO, release 1.0 rebuilt         ECO           -0.245      -1.335     +0.019      .           0      .
   S22   8fd29ae   R25 slack only                       Sign-off      +0.033      .          +0.035      .           .      .
   F1    9409210   R25 release 1.1 ECO, by hand         Function ECO  +2.104      .          +0.091      .           0      .
   S23   1ca0857   F1 full, --record, no exceptions     Sign-off      +0.033      0          +0.035      .           0      1,618,460
   E16   9409210   R26 ECO, release 1.0                 ECO           -0.245      -1.335     +0.019      .           0      .
   F2    8cda0a0   R26 release 1.1 ECO                  Function ECO  +2.104      .          +0.091      .           0      .
   S24   8cda0a0   R26 make signoff, release 1.0        Sign-off      +0.033      0          +0.035      .           0      1,617,292
   S25   8cda0a0   R26 make signoff, release 1.1        Sign-off      +0.033      0          +0.035      .           0      1,618,460
   S26   8cda0a0   F1 --release, release 1.1            Sign-off      +0.033      0          +0.035      .           0      .
   S27   0fde09f   F1, kit's Liberty, three checks      Sign-off      -0.245      -1.351     +0.002      .           .      .
   T1    0fde09f   Probe of F1, kit's Liberty           Timing probe  -0.245      -1.351     +0.003      .           .      .
   B1    0fde09f   Release 1.2 bench, second patch      Bench         .           .          .           .           .      .
   F3    0fde09f*  Plan on release 1.1's synthesis      Function ECO  stopped     .          .           .           .      .
   F4    0fde09f*  Plan on release 1.1's final netlist  Function ECO  stopped     .          .           .           .      .
   F5    0fde09f*  Full nets from the whole tree        Function ECO  stopped     .          .           .           .      .
   F6    0fde09f*  Start loads free, placed by means    Function ECO  -4.388      -70.09     .           .           0      .
   F7    0fde09f   No reset, global placement           Function ECO  -0.310      -0.751     +0.007      .           0      .
   E17   0fde09f*  Sizing on failing paths              Timing ECO    stopped     .          .           .           .      .
   E18   0fde09f*  Paths read first                     Timing ECO    no change   .          .           .           .      .
   E19   0fde09f*  Sizes listed once                    Timing ECO    stopped     .          .           .           .      .
   E20   0fde09f*  Hold step on pin names               Timing ECO    stopped     .          .           .           .      .
   E21   0fde09f*  Channel groups, 10 um move limit     Timing ECO    -0.128      -0.292     +0.041      .           0      .
   E22   0fde09f*  E21 and load splitting               Timing ECO    -0.127      -0.520     +0.041      .           0      .
   E23   0fde09f*  Routing started first, orientation   Timing ECO    stopped     .          .           .           2      .
   R27   b589cad   Clean clone, releases 1.0 and 1.1    Views         .           .          .           .           .      .
   B2    17b6bc2   Release 1.2 bench, Booth digits      Bench         .           .          .           .           .      .
   F8    7c23550   Booth digits, full nets split        Function ECO  -0.912      -27.96     +0.004      .           0      .
   E24   7c23550*  Routing started after sizing         Timing ECO    stopped     .          .           .           3      .
   E25   7c23550   Two rounds on F8                     Timing ECO    -0.068      -0.127     +0.041      .           0      .
   T5    7c23550   Probe of E25's final database        Timing probe  -0.068      -0.127     +0.041      .           .      .
   S28   7c23550   E25, whole sign-off run              Sign-off      -0.068      -0.127     +0.040      .           0      1,614,407
   E27   7c23550   Path buffers moved to medians        Timing ECO    -0.345      -2.178     +0.041      .           0      .
   E28   7c23550*  repair_timing in the stage           Timing ECO    crashed     .          .           .           .      .
   S29   358d0f2   E25, frozen check alone              Sign-off      .           .          .           .           .      .
   E29   358d0f2   Sum registers rebuilt whole          Function ECO  stopped     .          .           .           0      .
   F9    160c15f   Resized start cells legalized        Function ECO  -0.932      -29.24     .           .           0      .
   R28   160c15f   Release 1.1 function stage again     Function ECO  .           .          .           .           .      .
   E30   c82afeb   Function stage, sums rebuilt         Function ECO  -0.789      .          .           .           0      .
   L1    dc46e4d*  Launch clocks, starts as clock pins  Timing ECO    no change   .          .           .           .      .
   L2    dc46e4d*  One buffer at the register           Timing ECO    stopped     .          .           .           .      .
   L3    dc46e4d*  As L2                                Timing ECO    stopped     .          .           .           .      .
   L4    dc46e4d*  One or two buffers, worst starts     Timing ECO    -0.072      -0.360     +0.041      .           0      .
   E31   dc46e4d*  Launch step in both rounds on E30    Timing ECO    stopped     .          .           .           .      .
   E32   2b53668   Resizer chains taken out             Timing ECO    stopped     .          .           .           .      .
   R29   2b53668   Release 1.1 function stage again     Function ECO  .           .          .           .           .      .
   E33   3b16cbb*  Own cells may move 40 um             Timing ECO    stopped     .          .           .           .      .
   E34   3b16cbb   Own cells free in legalization       Timing ECO    +0.027      0          +0.041      .           0      .
   T6    3b16cbb   Probe of E34's final database        Timing probe  +0.027      0          +0.041      .           .      .
   S30   3b16cbb   E34, whole sign-off run, --record    Sign-off      +0.027      0          +0.041      .           0      1,614,664
   R30   5b0e8f9   Release 1.1 function stage again     Function ECO  .           .          .           .           .      .
   F10   5b0e8f9   Release 1.2 function stage again     Function ECO  .           .          .           .           .      .
   R31   dc46e4d   Clean clone, releases 1.0 and 1.1    Views         .           .          .           .           .      .
   S31   5b0e8f9   E34, whole sign-off run              Sign-off      +0.027      0          +0.041      .           0      .
   R32   4e03aab   Clean clone, releases 1.0 and 1.1    Views         .           .          .           .           .      .
   E35   4e03aab   Release 1.2 by make, three rounds    Timing ECO    +0.034      0          +0.041      .           0      .
   F11   4e03aab   Function stage beside E35's          Function ECO  .           .          .           .           .      .
   E36   4e03aab   Release 1.2 stages beside E35's      Timing ECO    +0.034      0          +0.041      .           0      .
   T7    4e03aab   Probe of E35's final database        Timing probe  +0.034      0          +0.041      .           .      .
   S32   4e03aab   E36, partial sign-off run, --record  Sign-off      +0.034      0          +0.041      .           .      956,762
   S33   1711c4c   R32, make signoff, --release         Sign-off      +0.034      0          +0.041      .           0      956,762
   E37   ebb61ed   Fourth round on E36, by hand         Timing ECO    +0.034      0          +0.041      .           .      .
   M1    739a817   Release 1.2's clock cells by kind    Measurement   .           .          .           .           .      .
   P27   eb34c78   Release 2.0, R20's join rule         Placement     -0.309      -11.3      -0.647      .           .      .
   C19   eb34c78   Release 2.0 tree, before review      Clock tree    .           .          .           .           .      .
   G17   eb34c78   C19's plan with repair on P27        Global route  -0.47       -2.48      +0.02       7           .      .
   P28   421a266   Join rule over the stack             Placement     -0.309      -11.3      -0.647      .           .      .
   C20   421a266   Review's fixes, tree only            Clock tree    .           .          .           .           .      .
   C21   421a266   Whole clock stage                    Clock tree    -0.55       -3.68      +0.03       .           .      .
   C22   421a266   Clock cells held before repair       Clock tree    -0.55       -3.64      +0.05       .           .      .
   G19   421a266   Global route on C22                  Global route  -1.37       -72.0      +0.04       0           .      .
   D5    eb34c78   Trial route of G17 and ECO rounds    Timing ECO    -0.094      -0.178     +0.051      7           0      .
   D6    e7f5767   Release 2.0 route, antenna gate      Route         .           .          .           .           0      .
   E38   e7f5767   ECO's two rounds on D6               Timing ECO    -0.117      -0.225     +0.046      .           .      .
   E39   e7f5767   Release 1.2's three timing rounds    Timing ECO    -0.131      -0.266     +0.051      .           .      .
   S34   e7f5767   F12: power, slack, clocks, size      Sign-off      -0.117      -0.225     +0.051      .           .      914,042
   E40   e7f5767   Timing round, every cell free        Timing ECO    -0.131      -0.266     +0.051      .           .      .
   R33   e7f5767   Release 1.0 stages, changed flow     Route         .           .          .           .           0      .
   N1    af87bf5   CFAR, noise alone, 56 code pairs     Model         .           .          .           .           .      .
   N2    af87bf5   CFAR, desired alone, 56 code pairs   Model         .           .          .           .           .      .
   N3    af87bf5   CFAR, desired alone, whole bursts    Model         .           .          .           .           .      .
   R34   6a38300   Empty build folders, make releases   Views         .           .          .           .           .      .
   R35   6a38300   Release 2.0 stages to routing        Route         .           .          .           0           0      .
   E41   fc55820   Timing rounds, balance cells out     Timing ECO    +0.014      0          +0.051      .           .      .
   E42   fc55820   Balance cells out, clock buffers up  Timing ECO    +0.062      0          +0.051      .           0      .
   S35   fc55820   F13: figures with --record           Sign-off      +0.062      0          +0.051      .           .      914,160
   S36   fc55820   F13, whole run, --release            Sign-off      +0.062      0          +0.051      .           0      914,160
   S37   fc55820   S35 with constrained and goals       Sign-off      +0.062      0          +0.051      .           .      914,160
   S38   fc55820   F13, whole run, --release, again     Sign-off      +0.062      0          +0.051      .           0      914,160
   R36   fc55820   E42's stages again in a clone        Timing ECO    .           .          .           .           .      .
   R37   c659714   make releases again                  Views         .           .          .           .           .      .
   R38   c659714   E42's stages again, shared code      Timing ECO    +0.062      0          +0.051      .           0      .
   T8    e9502ec   Clock phase, release 1.2 (R34)       Timing        .           .          .           .           .      .
   T9    e9502ec   Clock phase, release 2.0 (F13)       Timing        .           .          .           .           .      .
   R39   e2ad16a   make signoff, clean clone            Stopped       .           .          .           .           .      .
   R40   3946625   make signoff, SRAM captures held     Stopped       .           .          .           .           .      .
   C23   3946625   Capture registers held, R40          Clock tree    -0.55       -3.64      +0.05       .           .      .
   G20   3946625   Global route on C23                  Global route  -1.34       -73.34     +0.01       0           .      .
   D7    3946625   Route of G20                         Route         .           .          .           .           0      .
   E43   3946625   ECO's two rounds on D7               Timing ECO    -0.092      -0.213     +0.044      .           .      .
   E44   3946625   Timing rounds on E43                 Timing ECO    -0.0056     -0.0056    +0.051      .           .      .
   S39   5bbbaed   F14: figures with --record           Sign-off      -0.007      -0.007     +0.051      .           .      914,202
   T10   5bbbaed   Clock phase, release 2.0 (F14)       Timing        .           .          .           .           .      .
   R41   5bbbaed   make signoff in R40's folders        Sign-off      .           .          .           .           .      .
   S40   4b860b6   R41, release 1.0, acic.toml          Sign-off      +0.033      0          +0.035      .           0      959,232
   S41   4b860b6   R41, release 1.1, acic_eco.toml      Sign-off      +0.033      0          +0.035      .           0      960,400
   S42   4b860b6   R41, release 1.2, --release          Sign-off      +0.034      0          +0.041      .           0      956,762
   S43   4b860b6   R41, release 2.0, --release          Sign-off      -0.007      -0.007     +0.051      .           0      914,202
   R42   09e6376   Release 2.0 rounds with drive step   Timing ECO    .           .          .           .           .      .
   E45   09e6376   Timing rounds with drive step, E43   Timing ECO    +0.0645     0          +0.051      .           .      .
   S44   09e6376   F15: figures with --record           Sign-off      +0.065      0          +0.051      .           .      914,242
   T11   09e6376   Clock phase, release 2.0 (F15)       Timing        .           .          .           .           .      .
   R43   e413ee3   make signoff in R40's folders        Sign-off      .           .          .           .           .      .
   S45   e413ee3   R43, release 1.0, acic.toml          Sign-off      +0.033      0          +0.035      .           0      959,232
   S46   e413ee3   R43, release 1.1, acic_eco.toml      Sign-off      +0.033      0          +0.035      .           0      960,400
   S47   e413ee3   R43, release 1.2, --release          Sign-off      +0.034      0          +0.041      .           0      956,762
   S48   e413ee3   R43, release 2.0, --release          Sign-off      +0.065      0          +0.051      .           0      914,242
   R44   53bbbfd   Release 2.0 from an empty folder     Views         .           .          .           .           .      .
   ====  ========  ===================================  ============  ==========  =========  ==========  ==========  =====  ==============

P8 to P12 ran the RTL of commit 14d653b with the flow of the commit named
or its working state, at eight threads, and their overflow is that of
``scripts/route_probe.tcl`` on the placed database (R07). P5 ran with the
RTL of commit 76012ff less the phase copies. P7 ran the
floorplan of the commit that follows c79877d, and its overflow is that of a
global route on the placed database without a clock tree. G3 and G4 were
stopped before detailed routing (R05). D1 is the first routed database,
and S1 the sign-off command's whole run on it (R09); its DRC column is the
sign-off DRC count, and its area is the standard cells and SRAMs of the
final database. A dot marks a figure that the stage does not produce or that
the run did not reach. Placement and clock-tree runs from P14 on estimate
wires at maximum RC at the slow corner, so their figures read lower than
those before them on the same netlist (R10). G6 ran on T1's clock stage of
P13 and D2 to S3 form R11, whose make overrides R11 gives. P17 to E2
form R12, built by ``make signoff`` from a clean clone with no override;
its stages ran at the commits named, as R12 gives, and E2's figures are
the ECO's own extraction of R12's routed database before its repair, with
hold at the fast corner. P16 and the T-trials
ran at three or four threads in build folders of their own (R12, R14), and
the WNS of C5 to C7 comes from ``scripts/slack_classes.tcl`` on the stage's
database, the TNS and hold of C7 and C9 from the stage's own report.
P22 is the placement of CI's check of a clean clone at eight threads; it
differs from P21 by the snapped fences and by the thread count, at which
alone runs repeat exactly, and P23 is CI's placement once the first site
beyond each fence is blocked. E1 ran the ECO stage alone on R11's routed
database, and its hold figure is at the fast corner (R13).

P24 to E3 form R15, built by ``make signoff`` from a clean clone of
3367fb3 with no override at eight threads. E3's figures are the ECO's own
extraction of R15's routed database before its repair, with hold at the
fast corner. E4 ran the ECO of 1e9dfcd, less its change to the trunk
rule, on R15's routed database at four threads, and its figures are those
of the ECO's repair before its detailed route. P25 to G16 form trial T10,
the RTL of 3367fb3 with two changes (branch select registers and split
CFAR sums) at three threads, and P26 the RTL of 3367fb3 with ABC mapping
to a delay target of 5 ns, at four threads (R15). S5 is the sign-off
command's whole run on R15's final database, whose trunk the ECO had left
open. E5 and E6 are the ECO stages of R16 and R17, which went on from
R15's routed database at the commits named, and their figures are the
ECO's own extraction after its change. S6 and S7 are the sign-off
command's runs on R17. The DRC column of S5 to S7 is the sign-off DRC
count.

E7 ran the ECO's second round of fd87c78 alone on R17's ECO database and
its extraction, with ``repair_design`` in place of the buffering of
extracted misses, at eight threads. E8 and E9 are the ECO stages of R18
and R19, clean clones of the commits named whose stages up to detailed
routing are R15's by content, and their figures are the ECO's own
extraction at its end, with hold at the fast corner. S8 to S14 are
sign-off runs on R18 and R19 (R16); S10, R18's release run, was stopped
when R19 took over, and S11 ran R19's timing and electrical checks
alone, so that its DRC column is empty. S12 to S14 ended when the
machine was replaced, and their folders went with it. The TNS of S8, S9
and S11 is the sum of the misses that the run lists.

E10 to S17 form R20 and R21 (R17). R20 is ``make signoff`` from a clean
clone of 9229b68 into an empty build folder at eight threads; its stages
gave R15's and R19's figures to the last digit and R19's views to the
byte. E11 is R21's ECO, which stopped with a segmentation fault before
its second round's detailed route. S16 and S17 ran on R20's build once
its clone was brought to 787964f, whose build inputs equal 9229b68's by
content. The area of S16 is the standard cells and SRAMs of the final
database.

E12 to S21 form R22 to R24 (R18). R22 is ``make signoff`` from a clean
clone of 866b58f into an empty build folder at eight threads, on a
machine that ran each stage three to four times as fast as before; its
ECO gave E10's figures and its views R20's to the byte, and its sign-off
run was stopped before a verdict to free the cores. E13 is the ECO of
R23, a clean clone of cd053f1 whose stages up to detailed routing are
R22's by content, with each ECO round in a session of its own. S18 and
S19 ran on R23, S19 once its clone was brought to bbc13f0, whose build
inputs equal cd053f1's by content. E14 to S21 form R24, ``make signoff``
from a clean clone of bbc13f0 into an empty build folder at eight
threads, the release build. The area of S19 and S20 is the standard
cells and SRAMs of the final database.

E15 to S26 form R25 and R26 (records R19 to R21). R25 is ``make views`` of
commit 8fd29ae into an empty build folder at eight threads; its release
1.0 stages gave E14's figures to the last digit and its views R24's to
the byte. S22 is the sign-off command's slack check alone on R25. F1 is
release 1.1's ECO stage on R25's final database, run by hand and then
finished by ``make eco-final eco-views``; its timing is that of the
change's own endpoints on placement parasitics. S23 is the full sign-off
of F1 with ``--record``, which failed only ``frozen`` before the
exceptions were listed. R26 is a clean clone whose release 1.0 stages
``make views`` built at commit 9409210, equal to R25's to the byte, and
which was then brought to the release commit for ``make signoff``: F2,
S24 and S25. S26 is ``--release`` on release 1.1's configuration, run on
F1. The area of S23 to S25 is the standard cells and SRAMs of the final
database.

S27 to E23 are release 1.2's first runs (records R22 and R23), all on
F1's database in the project's build folder, by hand at six threads.
S27 is the sign-off command's slack, clock and electrical checks with
release 1.2's configuration while it named release 1.1's files; T1 is
``scripts/timing_probe.tcl`` on the same database; B1 is the sign-off
bench of release 1.2's configuration. The figures of F6 to E22 are the
probe's on each result's own extraction, slow corner (hold: fast corner),
functional mode. A commit marked * held the stage scripts before the
changes that the record gives for that run. R27 is a clean clone built
at commit 6f1f517 and again at b589cad; its files of releases 1.0 and 1.1
equal R26's to the byte (record R23, section 6).

B2 to E28 are release 1.2's runs of record R24, in the project's build
folder. F8's figures are those of E25's first round on F8's own
extraction. E25, T5 and S28 came from ``make`` at eight threads, E24, E27
and E28 by hand at six. S28 is the whole sign-off run on E25's final
database, whose timing equals T5's to the picosecond. S29 is the frozen
check alone on E25 with the regenerated exceptions. E29 is ``make
rel12-final`` after the plan's change, stopped by its function stage's
placement check; F9 is that stage run again by hand at six threads with
the fix, to routing only, with the probe's figures on its own
extraction. R28 is release 1.1's function stage with the
stage script of commit 160c15f at eight threads, which wrote
``5_3_eco.odb`` equal to the byte to release 1.1's released database.

E30 to T6 are release 1.2's runs of record R25, in the project's build
folder but for L1 to L4, which ran by hand at four threads on a copy of
E25's final database with the probe's figures on their own extraction.
E30 is ``make rel12-final`` at eight threads, stopped in its timing stage
after the function stage (its figure is the stage's own, before
extraction). E31 to E34 ran by hand at eight threads from a copy of the
flow taken at each run's start. E32's function stage is the one that
E34's rounds ran on. R29 is release 1.1's function stage with the script
of commit 2b53668 at eight threads, which wrote ``5_3_eco.odb`` equal to
the byte to release 1.1's released database. T6 is
``scripts/timing_probe.tcl`` on E34's final database. S30 and S31 are
whole sign-off runs on E34's final database, S31 with the frozen
exceptions that list the function stage's moved start cell. R30 and F10
ran the function stages of releases 1.1 and 1.2 with commit 5b0e8f9's
script at eight threads: R30 wrote release 1.1's database to the byte,
F10 a database that differs from E32's. R31 is a clean clone of commit
dc46e4d that rebuilt releases 1.0 and 1.1 equal to their release build
to the byte (record R25, section 7).

R32 to S33 are the runs of record R26. R32 is a clean clone of main on a
machine with empty build folders, cloned at commit 9f54482 and brought
to commit 4e03aab before any stage that reads the changed files; it
rebuilt releases 1.0 and 1.1 equal to their release build to the byte.
E35 is ``make rel12-views`` in R32 at eight threads. F11 and E36 are the
same stages in the project's build folder, beside E35 and on copies of
R32's releases 1.0 and 1.1, at eight threads under ``nice``: every
database, change report and view that they wrote equals E35's to the
byte. T7 is ``scripts/timing_probe.tcl`` on E35's final database. S32
ran the sign-off command's bench, size, placement, routing, power,
slack, exception and SDC checks on E36 with ``--record``. S33 is ``make
signoff`` in R32 at commit 1711c4c, with release 1.2's sign-off run under
the release bars. E37 is one more timing round on E36's database, by
hand, which changed nothing.

M1 counts release 1.2's clock cells by kind with their power in S33
(R27). P27 to G19 are release 2.0's first stages in ``build/acic_rel20``
at eight threads, and the clock trials of R28 ran in folders of their own
on P27 or P28. C19 and C20 stop ahead of timing repair, so they have no
slack figures; their skew and power are in R28. P27, C19 and G17 ran the
working state that became commit eb34c78, and P28 to G19 that of commit
421a266. G19's slack is read with global-route parasitics.

D5 to E40 form R29. D5 ran in a folder of its own at six threads with
``ROUTE_ALLOW_OVERFLOW=1``, and its figures are its ECO's last own read.
D6 to F12 are ``make rel20-final`` in ``build/acic_rel20`` at eight
threads; the figures of E38 and E39 are the stages' own reads, with hold
at the fast corner, and S34's are the sign-off command's, with power
32.92 mW. E40 is one more timing round on F12's ECO database with
``ECO_ALL_OWN=1``. R33 reran release 1.0's stages from placement to
route with the changed flow; its placement, clock and routed databases
equal release 1.0's to the byte.

R34 to T9 form R31. S36 failed only its ``record`` check, since S35 had
not recorded two of its figures; S37 recorded them and S38 passed. R34 is ``make releases`` on a machine whose build
folders were empty, at eight threads. R35 is ``make rel20-route`` beside
it, and E41, E42 and F13 are the timing rounds and finish of ``make
rel20-final`` in ``build/acic_rel20``. E41 ran the working state that
became commit fc55820, with the balance step alone, and was stopped in
its third round; its figures are that round's first read. E42's are its
last own read, S35's and S36's the sign-off command's. R36 ran E42's
rounds, finish and views again in a clean clone of commit fc55820, from
a copy of R35's base ECO database. R37 and R38 ran ``make releases`` and
E42's stages again in the same build folders with the scripts of commit
c659714. T8 and T9 are
``scripts/clock_phase.tcl``, one corner a session.

R39 to S43 form R32. R39 is ``make signoff`` in a clean clone of commit
e2ad16a on empty build folders; it failed at release 1.1's function stamp
and was stopped by hand after release 2.0's clock stage. R40 is ``make
signoff`` in a clean clone of commit 3946625, at eight threads a stage:
it built release 2.0 (C23 to E44, final database F14) and release 1.0,
failed at the same stamp, and was stopped. S39 and T10 ran on F14 in a
folder of their own. R41 is ``make signoff`` at commit 5bbbaed in R40's
folders, whose checkout was brought to commit 4b860b6 before its sign-off
runs S40 to S43 began.

R42 to S48 form R33. R42 ran release 2.0's timing rounds (E45), finish
and views again, with the drive step of commit 09e6376, on F14's base ECO
database E43 in R40's folders, which gave the final database F15, and
then release 1.2's timing rounds, finish and views, whose stage reads the
same script. S44 and T11 ran on F15 in a folder of their own, as S39 and
T10 on F14. R43 is ``make signoff`` at commit e413ee3 in the same
folders, and S45 to S48 its sign-off runs. R44 is ``make rel20-built``
in a clean clone of commit 53bbbfd with an empty release 2.0 folder,
beside copies of R43's folders of releases 1.0 to 1.2; it rebuilt F15 to
the byte.

N1 to N3 are one call of ``scripts/cfar_false_alarm.py`` on the reference
model, whose output is ``runs/cfar_false_alarm.txt`` (run record R30). They
measure the CFAR test's false alarms and have no layout figures.

2. Records
==========

- R01, First synthesis and lane count
- R02, Path-metric loop at placement
- R03, Clock tree trials
- R04, Global routing over the SRAM stack
- R05, First routing pass
- R06, Channel keep-out, judged at global route
- R07, Burst memory channels, judged at global route
- R08, Clock trunk designed from the floorplan
- R09, First routed pass and whole sign-off run
- R10, Trials after the first routed pass
- R11, Rebuild from a clean checkout and sign-off run S3
- R12, Loop region, channel pair selects and trials
- R13, ECO detailed route after extraction
- R14, Trunk rule kept through global routing
- R15, Build of main, the ECO's trunk wires and late capture clocks
- R16, The ECO's second round on the first round's extraction (R18 and R19)
- R17, Rebuild from a clean clone and the ECO's capacitance margin (R20 and R21)
- R18, The ECO's rounds in sessions of their own, and the release build (R22 to R24)
- R19, The ECO's own timing against sign-off's timing (R25)
- R20, Long legalization moves (R25)
- R21, Release 1.1 as a functional ECO on release 1.0 (R25 and R26)
- R22, Release 1.1 timed on the kit's Liberty (S27, T1)
- R23, Release 1.2 ECO attempts (F3 to F7, E17 to E23)
- R24, Release 1.2: dot products and the timing stage's routing (B2 to E29)
- R25, Release 1.2: launch clocks and resizer chains (E30 to S31)
- R26, Release 1.2: a repeatable build by ``make`` (R32 to S33)
- R27, Release 1.2's clock tree and its power (M1)
- R28, Release 2.0's clock tree, judged at the clock stage (C12 to G19)
- R29, Release 2.0's first routed build (D5 to S34, R33)
- R30, CFAR false alarms at the reset multiplier (N1 to N3)
- R31, Release 2.0's setup miss and the crossings' phase (R34 to T9)
- R32, ``make signoff`` from a clean checkout (R39 to S43)
- R33, Release 2.0's drive buffers, and ``make signoff`` again (R42 to R44)
