eg_finder detailed route, first attempts
========================================

Route 1: diodes after detailed routing
--------------------------------------

The first detailed route started from the route-stage global route of trial m5i
(25 single-net overflows, runs/top_trials_3.rst) at 8 threads. It ran its 64
rounds in 5,396 s and ended with 18 violations, all on met4 and met5 where a
net crosses the supply ring of an SRAM (for example u_buffer_write/net1575 over
the north edge of g_sram[2] between x = 408 and 453 um, y = 1,007 to 1,014 um)::

    Viol/Layer        met4   met5
    Metal Spacing        1      4
    Short               12      1

The flow then checked antennas and repaired them on the routed wires::

    [INFO GRT-0012] Found 826 antenna violations.
    [INFO GRT-0015] Inserted 3156 diodes.

Placing the diodes moved 1,924 cells, and the detailed route that followed
started at 14,185 violations and stood at 1,021 after 12 rounds, the 12th of
which took 20 minutes at an effective 1.5 threads. It was stopped there; its
database was never written.

Cause: every antenna violation was found only after routing, and the diodes then
had to fit among finished wires.

Route 2: diodes at global route
-------------------------------

route_global.tcl then repaired antennas right after global routing
(repair_antennas -iterations 5 -ratio_margin 30), from the clock-tree database::

    [INFO GRT-0012] Found 1021 antenna violations.
    [INFO GRT-0302] Inserted 668 jumpers for 593 nets.
    [INFO GRT-0012] Found 623 antenna violations.
    [INFO GRT-0015] Inserted 3147 diodes.
    [INFO GRT-0009] rerouting 2237 nets.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental reroute that follows the diodes has no -allow_congestion, and
after 35 minutes it stopped on the 25 overflows that the global route leaves
(runs/top_trials_3.rst). The repair was taken out again. The route stage now
writes its database without antenna repair (SKIP_ANTENNA_REPAIR_POST_DRT), and
the ECO stage repairs antennas on the routed top, with a detailed route after
each round.

Route r1: the first route, saved
--------------------------------

To have a routed top for a first sign-off run, route 1 was repeated from the
same global route (variant r1, the flow's stages called directly) without
antenna repair, so that its database is written. It ended like route 1, at 18
violations after 64 rounds (6,257 s at 8 threads), and went through fill,
finish and GDS unrepaired. The sign-off database was made from its final DEF
(signoff_db.tcl), and a whole run followed (`signoff run signoff/eg_finder.toml
-D variant=r1 --record`)::

    SIGNOFF FAIL eg_finder (not signed off): 7 passed; failed: gatesim, equiv,
    rtl, structure, crossings, placement, macros, grid, power, ir, corners,
    parasitics, sdc, constrained, exceptions, levels, record; open: routing,
    antenna, drc, lvs, slack, clocks, electrical

Every check in the failed list failed only on its own pending row, which said
that nothing failed under it; those rows are removed. What is left open:

===========  ===============================================================
check        first routed top (r1)
===========  ===============================================================
routing      78 met4 spacing markers (write_clk leaves at the edges of
             g_sram[2] and g_sram[6]), 4 met5 spacing, 11 shorts at SRAM
             supply rings and a tile pin
antenna      826 nets over the rule, worst ctrl_wdata[12], ratio 1,314 (400)
drc          5 m5.2 spacing markers, the same places
lvs          1 short, VDD and VSS with delaynet_33_clk (via4 at g_sram[2])
slack        setup -2.54 ns (258 endpoints), scan_out -1.27 ns, hold
             -1.28 ns slow, -0.51 ns fast (110 to 213 endpoints)
clocks       port skew 0.618 ns for 1 of 318 port registers (limit 0.5)
electrical   5,299 slew misses at the slow corner (worst the tiles' scan
             enable, 20.4 ns), 52 capacitance misses
===========  ===============================================================

Passed among others: IR drop 0.81% (14.6 mV, limit 2%) with the supply fed at
the 225 strap ends, power 151.3 mW (112.2 mW of it in the macros, where each tile
counts with the 13.71 mW of its own run), clock slew 138 ps, crossings, the bench
on the final netlist, equivalence and the RTL match.

ECO stage on r1
---------------

The ECO stage was started on r1 (variant r1e). Its extracted figures before
repair equalled sign-off's (setup -2.540 ns, hold -1.281 ns, 5,299 slew and 52
capacitance misses). Repair then gave::

    [INFO RSZ-0039] Resized 374 instances.
    [INFO RSZ-0038] Inserted 32 buffers in 410 nets.
        final |       0 |     224 |        0 |      8 |    47 |    +0.0% |   -1.057 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 159 hold buffers.

so setup stood at -1.057 ns (13 endpoints, the worst into u_tile1/scan_in[0])
and hold at +0.051 ns at the ECO's own estimate, with 750 cells changed and
1,794 nets to route again. repair_design found 417 slew misses where sign-off
counts 5,299, so the scan-enable nets were not among those it repaired. Its
detailed route of the 1,595 nets whose wires were taken off stood at 2,279
violations after the first round and at 218 after 15 rounds, about 55 minutes
in, and its antenna rounds had not started when this record was written.

Timing at global route
----------------------

The route stage's own report after global routing gave setup -1.90 ns and hold
-0.96 ns. The same database, read again with its route guides (read_guides,
estimate_parasitics -global_routing, propagated clocks), gave::

    worst slack max 0.40
    worst slack min -0.17

with the worst hold paths into the SRAMs' din0 pins from the buffer_write
registers (-0.10 ns at the fast corner; the SRAM has only a typical view). The
difference between the two readings was not explained. Both are estimates, and
the extracted figures of the ECO stage decide.

ECO stage
---------

flow/eg_finder/eco.tcl (make top-eco) repairs the routed and filled top at
extracted parasitics and routes the changes again. It was exercised on a copy
of the signed-off tile database (variant ecotest, 4 threads), with a made-up
router report naming two nets, to check the mechanics:

=====================================  ========  ========
tile copy                              before    after
=====================================  ========  ========
setup, slow corner (ns)                +0.618    +0.566
hold, fast corner (ns)                 +0.112    +0.112
cells added, moved or resized          .         97
nets routed again                      .         280
detailed-route violations              .         0
antenna violations                     .         0
=====================================  ========  ========

Two faults were found on the way. Extraction in the ECO session dropped the
router's patches from the wires, and the detailed router then stopped on 16
nets that no repair had touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(24.61, 287.13)
      end=(25.99, 286.79), layer met1 on net net1131

Extraction now runs in sessions of its own (eco_extract.tcl) that write no
database. Repair also swaps pins and moves loads between nets of unchanged
cells, so the nets to route again are found by comparing each net's pins before
and after, not only the cells. The tile's signed-off database was not changed.

Sign-off views of the top
-------------------------

A partial sign-off run on the clock-tree database (crossings, structure, macros
and grid, with a temporary configuration pointing at it) failed two checks that
the routed top would also fail:

- crossings: 88 crossings without an entry. signoff/eg_finder.toml now lists
  the two handshake synchronizers, the two held-data transfers and the two reset
  synchronizers.
- macros: both macro LEFs differed from those the layout was made with (the
  met4 obstruction, which the top's run-time views carry as blockages of the
  top). flow/eg_finder/signoff_db.tcl reads the final DEF, which the flow writes
  without routing blockages, with the sign-off views of both macros, and writes
  6_signoff.odb, which sign-off reads.

Run again on a database made that way from the clock-tree DEF, all four checks
passed (each then failed only on its own pending row, which says that nothing
fails under it).

Not run: an ECO stage on the top to its end, and a sign-off run of a repaired top.
