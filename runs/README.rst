.. ===========================================================================
.. README.rst : table of the flow's runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
below gives the stage each run reached and its figures at the slow corner
(setup) and the fast corner (hold). A dash means the stage did not measure
the figure. Until the kit's deck has run, the DRC column gives the
router's own violations.

===  =========  ====================  =========  =========  ========  ========  =====  ==============
Run  Level      Stage reached         WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Cell area
                                                            (ns)                       (um2)
===  =========  ====================  =========  =========  ========  ========  =====  ==============
01   rap_group  synthesis, LANES 1    -          -          -         -         -      220,969
01   rap_group  synthesis, LANES 2    -          -          -         -         -      260,626
02   rap_group  placement, no bands   -2.875     -          -         -         -      -
02   rap_group  placement, bands      +0.510     0.000      -         -         -      318,429
03   rap_top    placement             +1.960     0.000      -         -         -      173,678
04   rap_group  clock tree            +0.174     0.000      +0.101    -         -      -
04   rap_group  global route          +0.576     0.000      +0.101    8         -      -
04   rap_group  route, sign-off       +0.089     0.000      +0.034    -         0      -
05   rap_top    route, sign-off       +0.821     0.000      +0.086    0         0      183,035
06   rap_group  route, sign-off       +0.323     0.000      +0.026    0         0      -
07   rap_group  whole sign-off, PASS  +0.323     0.000      +0.026    6         0      332,589
08   rap_top    whole sign-off, PASS  +1.335     0.000      +0.091    0         0      181,730
09   both       flat, sign-off RC     +0.322     0.000      +0.026    -         -      -
10   rap_group  whole sign-off, PASS  +0.323     0.000      +0.026    6         0      332,589
10   rap_top    whole sign-off, PASS  +1.335     0.000      +0.091    0         0      181,730
11   rap_group  post-route repair     +0.397     0.000      +0.033    -         0      -
11   rap_top    post-route repair     +1.443     0.000      +0.105    -         0      -
12   rap_group  clean sign-off, FAIL  +0.284     0.000      -0.022    -         0      331,300
12   rap_top    clean sign-off, FAIL  -          -          -         -         0      181,130
13   rap_group  clean sign-off, PASS  +0.402     0.000      +0.077    -         0      331,921
13   rap_top    clean sign-off, FAIL  +1.136     0.000      +0.096    -         0      180,458
14   both       recorded again        +0.402     0.000      +0.077    -         0      -
15   rap_group  clean sign-off, PASS  +0.402     0.000      +0.077    -         0      331,921
15   rap_top    clean sign-off, PASS  +1.136     0.000      +0.096    -         0      180,458
15   both       flat, sign-off RC     +0.401     0.000      +0.030    -         -      -
16   rap_group  release, PASS         +0.402     0.000      +0.077    -         0      331,921
16   rap_top    release, PASS         +1.136     0.000      +0.096    -         0      180,458
17   rap_group  pin mouths, PASS      +0.400     0.000      +0.026    -         0      331,210
17   rap_top    pin mouths, FAIL      +1.077     0.000      +0.082    -         0      190,360
17   rap_top    pin mouths, PASS      +1.077     0.000      +0.082    -         0      190,360
17   both       flat, sign-off RC     +0.399     0.000      +0.026    -         -      -
18   rap_group  release, PASS         +0.400     0.000      +0.026    -         0      331,210
18   rap_top    release, PASS         +1.077     0.000      +0.082    -         0      190,360
19   rap_top    BLANK ECO, PASS       +0.055     0.000      +0.083    -         0      -
19   rap_top    BLANK ECO, placed     +0.721     0.000      +0.084    -         0      193,598
19   both       flat, ECO, RC         +0.399     0.000      +0.026    -         -      -
20   rap_group  release 1.1, PASS     +0.400     0.000      +0.026    -         0      331,210
20   rap_top    release 1.1, PASS     +1.077     0.000      +0.082    -         0      190,360
20   rap_top    ECO, release, PASS    +0.721     0.000      +0.084    -         0      193,598
21   rap_group  gated, rtl FAIL       +0.401     0.000      +0.073    -         0      322,129
21   rap_top    gated, gatesim FAIL   -          -          -         -         -      -
21   rap_group  release 1.2, PASS     +0.425     0.000      +0.071    -         0      324,914
21   rap_top    release 1.2, PASS     +1.326     0.000      +0.123    -         0      189,969
21   rap_top    ECO, 1.2, PASS        +1.116     0.000      +0.078    -         0      193,399
21   both       flat, sign-off RC     +0.422     0.000      +0.021    -         -      -
22   rap_group  release 1.2, PASS     +0.425     0.000      +0.071    -         0      324,914
22   rap_top    release 1.2, PASS     +1.326     0.000      +0.123    -         0      189,969
22   rap_top    ECO, 1.2, PASS        +1.116     0.000      +0.078    -         0      193,399
23   rap_group  global route, 1.3     +0.751     0.000      +0.101    7         -      -
23   rap_group  recorded, 1.3, PASS   +0.371     0.000      +0.050    7         0      321,483
23   rap_top    recorded, 1.3, PASS   +1.232     0.000      +0.110    0         0      190,020
23   rap_top    ECO, 1.3, PASS        +0.784     0.000      +0.043    -         0      193,330
23   both       flat, sign-off RC     +0.370     0.000      +0.038    -         -      -
24   rap_group  release 1.3, PASS     +0.371     0.000      +0.050    7         0      321,483
24   rap_top    release 1.3, PASS     +1.232     0.000      +0.110    0         0      190,020
24   rap_top    ECO, 1.3, PASS        +0.784     0.000      +0.043    -         0      193,330
25   rap_group  packed, route FAIL    -          -          -         154       -      -
25   rap_group  recorded 1.3.1, PASS  +0.409     0.000      +0.050    1         0      323,449
25   rap_top    recorded 1.3.1, PASS  +1.703     0.000      +0.039    1         0      192,751
25   rap_top    ECO, 1.3.1, PASS      +1.091     0.000      +0.041    -         0      196,133
26   rap_group  release 1.3.1, PASS   +0.409     0.000      +0.050    1         0      323,449
26   rap_top    release 1.3.1, PASS   +1.703     0.000      +0.039    1         0      192,751
26   rap_top    ECO, 1.3.1, PASS      +1.091     0.000      +0.041    -         0      196,133
26   both       flat, sign-off RC     +0.408     0.000      +0.061    -         -      -
27   rap_group  spare islands, PASS   +0.142     0.000      +0.063    1         0      325,698
27   rap_top    spare islands, PASS   +1.327     0.000      +0.035    1         0      197,187
27   rap_top    ECO, islands, PASS    +1.187     0.000      +0.037    -         0      200,424
27   rap_top    metal change, PASS    +1.187     0.000      +0.036    -         0      200,424
28   rap_top    budgets, scan FAIL    -          -          -         -         -      -
28   rap_top    repeaters, PASS       +1.045     0.000      +0.106    -         0      199,256
28   rap_top    ECO, repeaters, PASS  +0.854     0.000      +0.102    -         0      202,492
28   rap_top    metal change, PASS    +0.854     0.000      +0.102    -         0      202,492
28   both       flat, sign-off RC     +0.142     0.000      +0.064    -         -      -
29   rap_top    single, clean, FAIL   -          -          -         -         0      -
29   rap_group  release 1.4, PASS     +0.142     0.000      +0.063    1         0      325,698
29   rap_top    release 1.4, PASS     +1.045     0.000      +0.106    -         0      199,256
29   rap_top    ECO, 1.4, PASS        +0.854     0.000      +0.102    -         0      202,492
29   rap_top    metal change, 1.4,    +0.854     0.000      +0.102    -         0      202,492
                PASS
30   rap_group  8.000 ns, placement   +0.500     0.000      -         -         -      -
30   rap_top    8.000 ns, placement   +1.060     0.000      -         -         -      -
30   rap_group  route, timing FAIL    -0.076     -0.225     +0.051    5         0      -
30   rap_group  margin, timing        +0.163     0.000      +0.033    6         0      -
30   rap_group  islands, timing       +0.206     0.000      +0.065    6         0      -
30   rap_group  banks, recorded,      +0.180     0.000      +0.026    1         0      325,841
                PASS
30   rap_top    recorded, PASS        +1.350     0.000      +0.114    0         0      202,244
30   rap_top    ECO, recorded, PASS   +0.290     0.000      +0.113    -         0      205,691
30   rap_top    metal change,         +0.290     0.000      +0.113    -         0      205,691
                recorded, PASS
30   both       flat, sign-off RC,    +0.179     0.000      +0.016    -         -      -
                bank rule FAIL
31   rap_group  corner RC, recorded,  +0.180     0.000      +0.023    1         0      325,846
                PASS
31   rap_top    recorded, PASS        +0.981     0.000      +0.095    1         0      201,787
31   rap_top    ECO, recorded, PASS   +0.500     0.000      +0.033    -         0      205,156
31   rap_top    metal change,         +0.501     0.000      +0.033    -         0      205,156
                recorded, PASS
31   both       flat, sign-off RC,    +0.179     0.000      +0.023    -         -      -
                bank rule PASS
32   rap_group  release 2.0, PASS     +0.180     0.000      +0.023    1         0      325,846
32   rap_top    release 2.0, PASS     +0.981     0.000      +0.095    1         0      201,787
32   rap_top    ECO, 2.0, PASS        +0.500     0.000      +0.033    -         0      205,156
32   rap_top    metal change, 2.0,    +0.501     0.000      +0.033    -         0      205,156
                PASS
32   both       flat, sign-off RC     +0.179     0.000      +0.023    -         -      -
33   rap_group  port fixes,           +0.206     0.000      +0.052    5         0      326,570
                recorded, PASS
33   rap_top    port fixes,           +0.711     0.000      +0.109    0         0      205,030
                recorded, PASS
33   both       flat, sign-off RC     +0.205     0.000      +0.041    -         -      -
34   rap_group  release 2.1, PASS     +0.206     0.000      +0.052    5         0      326,570
34   rap_top    release 2.1, PASS     +0.711     0.000      +0.109    0         0      205,030
34   both       flat, sign-off RC     +0.205     0.000      +0.041    -         -      -
35   rap_group  config reset,         +0.206     0.000      +0.052    5         0      326,570
                recorded, PASS
35   rap_top    config reset,         +0.893     0.000      +0.074    0         0      208,061
                recorded, PASS
35   both       flat, sign-off RC     +0.205     0.000      +0.052    -         -      -
36   rap_group  release 2.2, PASS     +0.206     0.000      +0.052    5         0      326,570
36   rap_top    release 2.2, PASS     +0.893     0.000      +0.074    0         0      208,061
36   both       flat, sign-off RC     +0.205     0.000      +0.052    -         -      -
37   rap_top    placement, first      -7.912     -40.592    -         17,668    -      -
37   rap_top    short resets,         +0.979     0.000      +0.062    0         0      205,475
                recorded, PASS
37   rap_group  short resets,         +0.229     0.000      +0.071    5         0      328,991
                recorded, PASS
37   both       flat, sign-off RC     +0.228     0.000      +0.071    -         -      -
38   rap_group  release 2.3, PASS     +0.229     0.000      +0.071    5         0      328,991
38   rap_top    release 2.3, PASS     +0.979     0.000      +0.062    0         0      205,475
38   both       flat, sign-off RC     +0.228     0.000      +0.071    -         -      -
===  =========  ====================  =========  =========  ========  ========  =====  ==============

``signoff.csv`` in this folder is generated: ``signoff run
signoff/<configuration>.toml --record`` wrote it, for ``rap_group`` and
``rap_top`` last in run 37 and
for release 2.0's ``rap_top_eco`` and ``rap_top_single`` in run 31, at
8.000 ns. Each later whole run holds its main figures to within 2% of it
(0.16 ns for slack); run 34, the release run of 2.1, held run 33's, and
run 36, the release run of 2.2, held run 35's, and run 38, the release run
of 2.3, held run 37's. It is
rewritten only by another recorded run.
