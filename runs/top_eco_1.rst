eg_finder rebuild from a clean checkout and the first ECO stages
================================================================

Clean rebuild of commit c9cfb91
-------------------------------

`make signoff` ran in a fresh clone of commit c9cfb91 with an empty build folder
(tile stages at 6 threads, top stages at 8). Every stage ran through its stamp:

=====================  ========  =================================================
stage                  finished  result
=====================  ========  =================================================
tile, synthesis to     18:48     abstract and the three timing views, 15 minutes
abstract                         from the start
tile sign-off          18:51     SIGNOFF PASS eg_tile, 26 checks (the lock check has
                                 no lock to compare in a bare clone)
top synthesis to tree  19:00
top route              20:01     25 global-route overflows, as on trial m5i; detailed
                                 route in 45 minutes, 8 violations
top ECO                failed    see below
=====================  ========  =================================================

The tile's final netlist equals that of the project's own build (same checksum).
The route stage's 8 violations sit where one net,
u_event_buffer/g_sram[6].u_sram/net2569, runs met4 across the supply ring of
g_sram[2] (x = 408.8 um, y = 1,006.8 to 1,014.4 um), and where scan_en crosses a
met5 strap::

    Viol/Layer        met4   met5
    Metal Spacing        0      1
    Short                6      1

The ECO stage then repaired timing at extracted parasitics (the stage's own
figures)::

    eco before: setup -1.855 ns, hold -0.866 ns, tns -350.178 ns, slew misses 5275, cap misses 44
        final |       0 |     464 |        0 |     10 |   107 |    +0.1% |   -0.981 | ... | u_tile1/scan_in[0]
    [INFO RSZ-0032] Inserted 310 hold buffers.
    eco: 1024 cells added, moved or resized; 2391 nets changed or named; wires taken off 2042

Its detailed route went from 9,356 violations to 39 in 64 rounds; the stage
had run about 50 minutes by then. The antenna round that followed found 836 nets, placed 3,235 diodes,
and the next detailed route refused to start::

    [ERROR DRT-0352] Input route guides are congested.

The stage wrote no database, and `make signoff` stopped at top-eco. The 39
violations left by the ECO's route were met4 and met5 shorts in two places: the
SRAM ring crossings above, and row_data nets laid on met5 between the top's met5
straps over u_tile1 (x = 540 to 790 um, y = 1,125 to 1,200 um).

Sign-off of the rebuilt top before its ECO (variant rel)
--------------------------------------------------------

The route stage's database of the clean rebuild went through finish, GDS and
the sign-off database, and a whole sign-off run followed (`signoff run
signoff/eg_finder.toml -D variant=rel`)::

    SIGNOFF FAIL eg_finder (not signed off): 23 passed; failed: clocks, record;
    open: routing, antenna, drc, lvs, slack, electrical

clocks failed only because its pending row had outgrown the layout: the port
skew now passes (0.355 ns), and the row is removed. record failed because the
figures differ from those recorded for route r1. Run again with --record and the
new pending rows::

    SIGNOFF OPEN eg_finder (not signed off): 24 passed; open: routing, antenna,
    drc, lvs, slack, electrical

The open items are those of r1 (setup -1.856 ns, hold -0.867 ns,
removal -0.059 ns at the typical corner, 606 antenna nets, 5,278 slew misses
from the unbuffered scan enable, one LVS short, one m5.2 marker), with 80 met4
spacing markers at the SRAM edges.

Antenna values of the tile abstract
-----------------------------------

The abstract gave every tile input a gate area of 0.06 um2. The tile's own
database holds 0.213 um2 behind almost every input (one clkdlybuf4s15_1), a
diode on 14 of them, and the output buffers' diffusion behind each output.
flow/common/abstract_antenna.py now writes these values, with the tile's wire
area by layer, into the abstract. On route r1's wires the top's antenna check
then finds 612 nets over the rule instead of 826; most exchange and row nets
drop out. OpenROAD's antenna check reads the gate area and diffusion of a
macro pin but not its partial wire areas: the report is the same with and
without them, so the tile's own wire on a pin's net is not counted at the top.

On the clean rebuild's route, repair of the remaining 606 nets places 2,416
diodes. 379 nets take one and 87 take two, but nets into SRAM pins take many,
since every SRAM input keeps the 0.06 um2 of the kit copy: 24 each on the read
clock leaves, 20 on a write clock leaf, 10 or 11 on each SRAM address and data
net from buffer_read and event_buffer.

ECO trials
----------

All three start from a routed database brought to the present views by
scripts/eco_prepare.py (the tile's antenna values, and in c1 and c2 the SRAM
ring blockages) and run flow/eg_finder/eco.tcl at its commit of the day.

r1b
    Route r1 with a design-rule width of 3 um on every macro met4 blockage, to
    make the router keep the 0.4 um that sign-off holds met4 wires from the
    merged SRAM obstruction (78 markers on r1). Antenna repair before the
    route placed 2,335 diodes and the route stopped with DRT-0352. Run again
    without that repair, the route stood at 326 violations after 12 rounds,
    277 of them met4 shorts, against 148 at a similar point of the trial on
    r1 without the width. The likely cause, not confirmed from the router's
    markers, is that the wide width bars the SRAM pins' access between the
    obstruction pieces. Stopped; the width was taken out again.

c1
    The clean rebuild's route, with met4 blockages over the SRAM supply rings
    (now laid by macro_place.tcl too). The repair equalled the clean rebuild's
    (setup -0.981 ns, 310 hold buffers) plus the scan enable's port buffer and
    tree. The route went 10,201, 2,672, 2,235, 527, 373, 248, 212, 183, 171,
    154, 154, 154, 129, 129, 123, 120, 206, 163 violations in its first 18
    rounds, mostly met4 shorts, at about 2.3 minutes a round. Stopped, because
    64 rounds would not have left time for a sign-off run.

c2
    As c1, with the route bounded to 24 rounds (ECO_ROUTE_ITERATIONS) and no
    antenna round (ECO_ANTENNA_ROUNDS = 0). The route ended at 89 violations
    (78 met4 shorts, 8 met5 shorts, 2 via4 cut spacing, 1 met5 spacing). It
    went through finish, GDS and a whole sign-off run (`signoff run
    signoff/eg_finder.toml -D variant=c2 --record`; the figures were then
    recorded again from variant rel, which stays the project's top)::

        SIGNOFF FAIL eg_finder (not signed off): 22 passed; failed: parasitics,
        clocks; open: routing, antenna, drc, lvs, slack, electrical

    The ECO made the top worse than the route it started from:

    ==========================  ======================  ======================
    item                        rel (before the ECO)    c2 (after the ECO)
    ==========================  ======================  ======================
    setup, slow corner          -1.856 ns, 233 ends     -3.434 ns, 232 ends
    hold, worst corner          -0.867 ns (slow)        -0.046 ns (typical)
    slew misses, slow corner    5,278                   778
    capacitance misses, slow    44                      26
    router's markers            87                      178
    LVS                         1 short                 1 short, 2 opens
    DRC markers                 1                       9,877
    antenna nets                606                     621
    ==========================  ======================  ======================

    Causes, from the reports: the stage wrote its database without fill (a
    second filler_placement in the session placed no cell), hence the well
    markers (hvtp.1, hvtp.2, nwell.1, nwell.2a) and VDD in 2,892 pieces; the
    scan enable's port net was left open between the port and its new
    buffer; the setup loss is on the same config_sync to link_align paths,
    which the stage's own estimate after repair put at -0.981 ns, so the
    rerouted nets came out longer than the global route promised. On the
    worst path, the repeater u_link_align/wire1973 drives 590 fF at a slew
    of 1.23 ns, and the o22ai_4 after it takes 2.25 ns. The fill
    fault is mended in eco.tcl; the others are not.

Cause of the routing misses
---------------------------

- The router's own check does not flag met4 wires close to the top's routing
  blockages, which stand for the macros' met4 obstruction in the routing
  views. Sign-off reads the merged obstruction of the SRAM LEF and finds met4
  wires 0.18 um from it along the SRAM pin rows (80 markers on variant rel).
- Global routing of the ECO's rerouted nets allows congestion, and its guides
  cross the tiles' met4 blockage and the met5 straps above the tiles, where
  the detailed router then leaves shorts.
- Antenna repair after routing needs about four diodes a net while SRAM pins
  keep the placeholder gate area, and the incremental route of so many diodes
  leaves guides that the detailed router refuses.

Not done: a detailed route of an SRAM row's pin access on its own; the SRAM
pins' real gate areas; a route with blockages grown by the spacing along the
SRAM pin rows.
