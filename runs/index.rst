Runs
====

One row per run that decided something. Slack is the flow's own estimate
unless the run is a sign-off run; hold is at the fast corner.

==========================  ==================  ========  =======  =======  =========  ==========  ===========
run                         stage reached       WNS ns    TNS ns   hold ns  overflow   DRC         area
==========================  ==================  ========  =======  =======  =========  ==========  ===========
tile trial 1                detailed route      +0.51     0        +0.10    0          0           137,801 um2
tile trial 2                global route        .         .        .        38         not run     .
tile trial 3                global route        .         .        .        14         not run     .
tile trial 4                global route        +0.80     0        +0.10    22         not run     .
tile trial 5                detailed route      +0.36     0        +0.10    0          0           140,040 um2
tile sign-off 1             sign-off            +0.362    0        +0.038   .          0           140,040 um2
tile sign-off 2             sign-off            +0.481    0        +0.037   .          0           140,131 um2
tile sign-off 3             sign-off            +0.454    0        +0.035   .          0           140,350 um2
tile sign-off 4 (PASS)      sign-off            +0.353    0        +0.036   .          0           141,560 um2
top trial 1                 placement           -0.22     -38.0    +0.07    not run    not run     44.1% util
top trial 2                 placement           -0.10     -5.75    -0.66    116,778    not run     47.4% util
top trial E6                placement           not run   .        .        177,329    not run     41.3% util
tile sign-off 5 (PASS)      sign-off            +0.616    0        +0.049   .          0           141,620 um2
top trial 3e                global route        .         .        .        37,400     not run     40.6% util
top trial 3f                global route        .         .        .        35,915     not run     40.6% util
top trial 4                 global route        .         .        .        36,593     not run     36.9% util
top trial 5                 global route        .         .        .        39,621     not run     41.4% util
tile sign-off 6 (PASS)      sign-off            +0.616    0        +0.049   .          0           141,620 um2
top trial m5                global route        .         .        .        32,624     not run     42.2% util
top trial m5c               global route        -3.82     -6305    .        11,525     not run     30.9% util
top trial m5e               global route        .         .        .        1,829      not run     26.5% util
top trial m5g               global route        .         .        .        315        not run     .
top trial m5h               global route        .         .        .        118        not run     24.3% util
top trial m5i               global route        -1.90     .        -0.96    25         not run     22.9% util
top route 1                 detailed route      .         .        .        25         18, 1,021   22.9% util
top route r1 sign-off       sign-off (FAIL)     -2.541    -448.1   -0.505   25         5 (DRC)     308,339 um2
tile sign-off 7 (PASS)      sign-off            +0.616    0        +0.049   .          0           141,620 um2
top rebuild route           detailed route      .         .        .        25         8           22.9% util
top rebuild rel sign-off    sign-off (FAIL)     -1.856    -344     -0.284   25         1 (DRC)     309,146 um2
top ECO c2 sign-off         sign-off (FAIL)     -3.434    -560.5   +0.016   .          9,877       317,930 um2
top rebuild 2 route         detailed route      -0.127    -1.8     +0.059   35         13          23.1% util
top rebuild 2 sign-off      sign-off (OPEN)     -0.863    -124.3   -0.046   35         1 (DRC)     324,736 um2
top rebuild 3 route         global route        -1.837    -6.0     -2.134   .          not run     .
top ECO e14 (partial)       ECO, part sign-off  -0.863    .        -0.013   .          25 (route)  .
top rebuild 4 route         global route        -2.163    -6.5     +0.046   .          not run     .
top rebuild 5 route         global route        -1.045    -4.0     -2.557   43         not run     .
top trial t6a               global route        -1.098    -14.1    -0.019   22         not run     .
top trial t6b               global route        +0.001    0.0      +0.041   31         not run     22.0% util
top rebuild 6 route         detailed route      +0.001    0.0      +0.041   31         37          22.0% util
top rebuild 6 sign-off      sign-off (FAIL)     -0.283    -0.670   +0.048   31         0 (DRC)     331,100 um2
top ECO e6a (partial)       ECO, part sign-off  +0.025    0        +0.047   .          11 (route)  .
top ECO e6b (partial)       ECO, part sign-off  -0.292    -0.673   +0.050   .          11 (route)  .
top rebuild 7 sign-off      sign-off (OPEN)     +0.018    0        +0.050   31         0 (DRC)     331,344 um2
top rebuild 8 sign-off      sign-off (OPEN)     +0.018    0        +0.050   31         0 (DRC)     331,344 um2
top ECO e7f (partial)       ECO, part sign-off  +0.010    0        +0.050   .          12 (route)  .
top ECO e7h (partial)       ECO, part sign-off  -0.095    -0.095   +0.008   .          2 (route)   .
top rebuild 8, ECO 1617121  sign-off (OPEN)     +0.021    0        +0.050   31         0 (DRC)     331,190 um2
top trial t10 route         detailed route      -0.153    -0.2     +0.045   15         8           .
top rebuild 9 sign-off      sign-off (FAIL)     -0.029    -0.029   +0.008   15         2 (DRC)     327,005 um2
top ECO e9a (partial)       ECO, part sign-off  +0.031    0        -0.002   .          9 (route)   .
top trial t11               global route        -0.258    -0.3     +0.051   13         not run     .
top rebuild 10 route        detailed route      -0.072    -0.1     +0.053   27         27          21.8% util
top rebuild 10 sign-off     sign-off (FAIL)     -0.124    -0.124   +0.010   27         0 (DRC)     332,917 um2
top rebuild 10 ECO c3f0c83  sign-off (FAIL)     -0.127    -0.136   +0.011   27         0 (DRC)     .
top rebuild 10 ECO fa673b3  sign-off (FAIL)     -0.051    -0.059   +0.011   27         0 (DRC)     332,818 um2
top ECO e11a (partial)      ECO, part sign-off  -0.036    -0.036   +0.017   .          4 (route)   .
top ECO e11b (partial)      ECO, part sign-off  -0.085    -0.100   +0.045   .          0 (route)   .
top ECO e11c (partial)      ECO, part sign-off  +0.107    0        +0.053   .          0 (route)   .
top ECO e11e (partial)      ECO, part sign-off  +0.115    0        +0.061   .          0 (route)   .
top ECO e11f (partial)      ECO, part sign-off  +0.114    0        +0.043   .          0 (route)   .
top rebuild 12 route        detailed route      -0.072    -0.1     +0.053   27         27          21.8% util
top rebuild 12 sign-off     sign-off (PASS)     +0.114    0        +0.043   27         0 (DRC)     336,411 um2
top rebuild 13 sign-off     sign-off (PASS)     +0.114    0        +0.043   27         0 (DRC)     336,411 um2
tile sign-off 8 (PASS)      sign-off            +0.326    0        +0.051   .          0           141,912 um2
top rebuild 14 sign-off     sign-off (FAIL)     +0.218    0        -0.092   0          0 (DRC)     .
top rebuild 15 first call   sign-off (FAIL)     +0.187    0        +0.052   0          1 open      .
top rebuild 15b             sign-off (FAIL)     +0.135    0        +0.060   0          1 open      .
top rebuild 15 sign-off     sign-off (OPEN)     +0.244    0        +0.054   0          0 (DRC)     335,272 um2
top clock before            global route        -1.332    -15.0    -0.004   17         not run     .
top clock after             global route        -0.957    -46.5    +0.051   15         not run     .
top trial g1                global route        -1.523    -25.1    +0.008   0          not run     .
top trial g2 route          detailed route      -0.368    -0.4     +0.069   0          14          .
top outline B trial 1       global route        -3.16     -290.6   .        100,389    not run     27.0% util
top outline B trial 2       global route        +0.98     0        .        478        not run     19.8% util
top outline B trial 3       global route        +0.80     0        .        743        not run     19.9% util
top outline B trial 4       global route        +1.46     0        .        37         not run     19.9% util
top outline B trial 5       global route        +0.90     0        .        0          not run     19.8% util
top outline C trial 1       global route        -0.43     -0.43    .        27,392     not run     39.6% util
top outline C trial 2       global route        0.00      0        .        19,321     not run     39.4% util
top outline C trial 3       global route        0.00      0        .        2,319      not run     35.5% util
top outline C trial 4       global route        -0.37     -0.37    .        1,075      not run     33.4% util
top outline C trial 5       global route        0.00      0        .        2,328      not run     33.0% util
top outline C trial 6       global route        -1.30     -2.90    .        5,052      not run     33.3% util
top outline D trial 1       global route        -2.62     -1,892   .        9,689      not run     38.6% util
top outline D trial 2       global route        +1.39     0        .        2,644      not run     39.5% util
top outline E budget        wire budget         not run   .        .        not run    not run     3,365,709 um2
top outline E trial 1       global route        +1.95     0        .        1,853      not run     38.7% util
top outline E trial 2 run 1 global route        +1.60     0        .        65,770     not run     .
top outline E trial 2 run 2 global route        +1.57     0        .        9,128      not run     .
top outline E trial 2       global route        +0.93     0        .        5,759      not run     39.8% util
tile ECO 1 sign-off         sign-off (FAIL)     +0.139    0        +0.050   .          0           142,120 um2
top ECO 1 sign-off          sign-off (FAIL)     +0.114    0        +0.043   .          not run     336,411 um2
tile ECO 2 run A            sign-off (FAIL)     +0.316    0        +0.050   .          0           142,290 um2
tile ECO 2 run B            electrical (FAIL)   .         .        .        .          not run     .
tile ECO 2 run C            sign-off (FAIL)     +0.311    0        +0.050   .          0           142,433 um2
tile rebuild 16             sign-off (PASS)     +0.326    0        +0.051   .          0           141,912 um2
top rebuild 16              sign-off (OPEN)     +0.242    0        +0.057   0          0 (DRC)     335,262 um2
tile rebuild 17             sign-off (PASS)     +0.326    0        +0.051   .          0           141,912 um2
top rebuild 17              sign-off (OPEN)     +0.242    0        +0.057   0          0 (DRC)     335,262 um2
tile ECO rebuild 17         sign-off (PASS)     +0.311    0        +0.050   .          0           142,433 um2
top ECO rebuild 17          sign-off (OPEN)     +0.242    0        +0.057   .          0 (DRC)     335,262 um2
tile rebuild 20             sign-off (PASS)     +0.326    0        +0.051   .          0           141,912 um2
top rebuild 20              sign-off (FAIL)     +0.265    0        +0.055   0          0 (DRC)     334,220 um2
top rebuild 20b             sign-off (OPEN)     +0.239    0        +0.047   0          0 (DRC)     335,504 um2
tile ECO rebuild 20         sign-off (PASS)     +0.311    0        +0.050   .          0           142,433 um2
top ECO rebuild 20b         sign-off (OPEN)     +0.239    0        +0.047   .          0 (DRC)     335,504 um2
tile rebuild 21             sign-off (PASS)     +0.326    0        +0.051   .          0           141,912 um2
top rebuild 21              sign-off (OPEN)     +0.239    0        +0.047   0          0 (DRC)     335,504 um2
tile ECO rebuild 21         sign-off (PASS)     +0.311    0        +0.050   .          0           142,433 um2
top ECO rebuild 21          sign-off (OPEN)     +0.239    0        +0.047   .          0 (DRC)     335,504 um2
==========================  ==================  ========  =======  =======  =========  ==========  ===========

The rebuild 20 rows come from a fresh clone of commit 10ac3a5, whose top sign-off failed only the port skew of one scan-chain end (0.888 ns against 0.5), and the 20b rows from a second `make -k signoff` in that clone at commit f2818a6, which redid the top from its ECO stage on; rebuild 21 is one `make -k signoff` call in a fresh clone of f2818a6 (runs/release_2.rst).

Records: tile_first_trials.rst, tile_eco_1.rst, tile_signoff_1.rst, tile_signoff_2.rst,
top_first_trials.rst, top_trials_2.rst,
top_trials_3.rst, top_route_1.rst, top_eco_1.rst, top_route_2.rst, top_eco_2.rst,
top_route_3.rst, top_route_4.rst, top_eco_3.rst, top_route_5.rst, top_eco_4.rst, tile_mutants.rst,
handoff_rebuild13.rst (the hand-off views of rebuild 13, no flow run), top_clock_1.rst, top_route_6.rst, top_outline_c.rst, top_outline_d.rst, top_outline_e.rst, top_outline_b.rst, tile_budgets_1.rst (tile sign-off 8), top_rebuild_15.rst, tile_eco_2.rst, release_1.rst, release_2.rst, top_mutants.rst (the top mutation check on commits a977b64 and c9d84fc, no flow run). Rebuild 18 is one `make -k signoff` call in a fresh clone of commit 26f7ff0, with every sign-off figure of rebuild 17 (runs/release_1.rst), and rebuild 19 one of commit 1ecbca3, with the same figures but the bench's simulation time. Rebuild 16 is one `make signoff` call in a fresh clone of commit bdc5937, rebuild 17 (release 1.0) one `make -k signoff` call in a fresh clone of commit 7610396, which also built and signed off the ownership-rule ECO (runs/release_1.rst); the two agree on every frozen figure. The tile ECO 2 rows are the three runs of the tile ECO stage on the frozen tile of rebuild 15, each signed off with every check (runs/tile_eco_2.rst); run B was judged by the electrical check of sign-off alone, and its stage gave the same cells and nets as run A. Rebuild 14 is `make -k signoff` in a fresh clone of commit 09c2b35, rebuild 15 one of commit 8784081 followed by a second call in the same clone at commit b26ebd7 (the ECO stage and after), and rebuild 15b the first call with the tree builder's own clock tree (runs/top_rebuild_15.rst); the setup of rebuild 14 is flat timing's, and the open of the two failing calls is scan_en. The outline B rows give placed slack with ideal clocks (no hold before a clock tree) and the overflow of flow/eg_finder/placed_route.tcl (runs/top_outline_b.rst; the attempt's flow changes are runs/top_outline_b.patch, on commit 41730b8). The outline C rows give placed setup at the slow corner with ideal clocks and the overflow of the global route of the placed design (runs/top_outline_c.rst; the flow changes of the attempt are runs/top_outline_c.patch, on commit 41730b8). The outline D rows give the same figures for outline D (runs/top_outline_d.rst; its RTL and flow changes as trial 2 ran them are runs/top_outline_d.patch, on commit fa2c32c), at dies of 3,369,689 and 3,365,709 um2. The outline E budget row is the wire budget of
its fenced floorplan, calibrated on outline C's trials 2 and 4, outline D's
trials 1 and 2 and the signed-off floorplan. The outline E trial rows give the
same figures as the outline D rows, at the die of outline D's trial 2; the first
two runs of trial 2 stopped on flow faults (port buffers and the tie cells of the
tile inputs placed below the north SRAM row), and the overflow of run 1 is the
layer total of the global route, since its congestion report lists only 20,000
gcells (runs/top_outline_e.rst; its RTL and flow changes as trial 2 ran them are
runs/top_outline_e.patch, on commit 5094fbc). The g1 and g2 rows (runs/top_route_6.rst) are the rows over the SRAM north faces cut back: g1 is rebuild 13's clock-tree database so cut and routed once, g2 the flow through the route stage and its detailed route (30 rounds), with the stock clock tree. The two clock rows (runs/top_clock_1.rst) are the global route of the clock tree database, before the route stage's repair, of the stock tree and of the tree built by design. The e11 rows (runs/top_eco_4.rst) are ECO trials on rebuild 10's route database, judged by the routing, antenna, slack, electrical, LVS and clocks checks of sign-off only, with the routing check's markers; e11c and e11f are second rounds alone, on the first rounds of e11b and e11e. Rebuild 12 is a fresh clone of commit a603e6f whose `make -k signoff` was stopped as its ECO stage began; its route database equals rebuild 10's byte for byte, and its ECO stage and everything after it ran at commit 97f6530 in the same clone (a third `make -k signoff`, after a second at f4c287f stopped in the ECO stage; the stages before it kept by their stamps), giving the top SIGNOFF PASS. Rebuild 13 is one `make signoff` call in a fresh clone of commit 97f6530, with the same figures. The t10, t11, rebuild 9 and rebuild 10 rows (runs/top_route_5.rst) give the route stage's figures after its last antenna repair, with the detailed route's violations after 30 rounds (t11 was stopped in it); rebuild 9 is `make signoff` in a fresh clone of commit 56c4df4, rebuild 10 one of commit 5c7e2a8, and the two ECO rows of rebuild 10 are its ECO stage and sign-off run again in its clone at those commits. The e9a row is the ECO stage of c3f0c83 on rebuild 9's route database, judged by the routing, antenna, slack, electrical, LVS and clocks checks of sign-off only (its route's count after the stage). The WNS of m5c is at placement, that of m5i at global route as the stage reported it. Route 1 gives the violations after its 64 rounds and after the antenna repair that followed, when it was stopped. The r1 sign-off row is a whole sign-off run of the unrepaired first routed top (hold -1.284 ns at the slow corner). Tile sign-off 7 is the tile rebuilt by the flow of commit 123fe44 (abstract with the tile's own antenna values), with the same sign-off figures as sign-off 6. The rebuild rows come from `make signoff` in a clean checkout of commit c9cfb91 (route stage, 8 router violations) and the sign-off run of that route (variant rel, hold -0.867 ns at the slow corner); the c2 row is the ECO stage's trial on it (hold at the fast corner, the worst -0.046 ns at the typical one). The rebuild 2 rows come from `make signoff` in a clean checkout (runs/top_route_2.rst): the route row gives the route stage's figures on the global route after repair and antenna diodes, and its detailed route's violations after 64 rounds; the sign-off row is the whole sign-off run of that route (the ECO stage's route stopped and left it unchanged). Rebuild 3 (runs/top_route_3.rst) carried the FIFO storage clock gate and was stopped in its detailed route; its row and rebuild 4's give the route stage's figures after its antenna diodes. The e14 row is the ECO stage of commit 92de401 on rebuild 2's route database, judged by the routing, antenna, slack, electrical and LVS checks of sign-off only (hold at the typical corner; runs/top_eco_2.rst). Rebuild 5 and the t6 trials (runs/top_route_4.rst) give the route stage's
figures after the antenna diodes of its first session (rebuild 5, t6a) or
after its last antenna round (t6b, rebuild 6), with the overflow of the
route they stand on. The rebuild 6 sign-off row is the whole sign-off run of
that rebuild (DRC clean; hold at the fast corner); e6a and e6b are ECO trials
on its route database, judged by the routing, antenna, slack, electrical,
lvs and clocks checks of sign-off only. Rebuild 7 is `make signoff` with the ECO
stage of commit fb9ea1f (full repair, clock-pin buffers); its row is the
sign-off of its second call, which ran to its end (the first call's verdict
was FAIL only on a pending row that it read before it was removed;
runs/top_route_4.rst). Rebuild 8 is one `make signoff` call in a fresh clone
of commit 3ce3687; its last row is the ECO stage of commit 1617121 and the
stages after it run again in that clone. e7f and e7h are ECO trials on
rebuild 7's route database (runs/top_eco_3.rst), with the route's count
after the ECO stage.
Tile sign-off 8 is the tile with the port budgets of the
specification, section Tile budgets (every input held against an arrival at
0.0 ns, rst_n and scan_in allowed 6.5 and 7.0 ns), built by `make tile-abstract
signoff-tile` in the checkout at 6 threads, on the commit that brought them in.
Overflow of the second top series is the
sum over the 20,000 gcells that the congestion report lists.
