Release 1.1 (rebuild 21)
========================

Release commit: f2818a6. It carries the configuration transfer change (commit
c9d84fc: the committed set without its asynchronous reset, so that a control
reset during a transfer no longer hands the core the reset values while
ctrl_rst_n is low), the project's scripts failing on a miss and ``make signoff``
running all of them (commit 10ac3a5), and the ECO stage's tracer of port
registers through any number of buffers (commit f2818a6).

Rebuild 21 is one ``make -k signoff`` call in a fresh clone of that commit with
an empty build folder (a link to a cache folder), at the default thread counts (6
for the tile and the ECO, 8 for the top), started at 12:59 UTC and ended at
15:28 UTC with exit status 2. It built the frozen design from the RTL, signed
off both levels, built the ownership-rule ECO on the frozen databases, signed off
both ECO levels and ran the project's scripts; the exit status is the one miss
among the scripts, top utilization (21.8% against 44%), which signoff/pending
lists. Every sign-off run used ``--record``; the rows it wrote to
runs/signoff.csv were copied into the checkout.

Rebuild 20
----------

Rebuild 20 was one ``make -k signoff`` call in a fresh clone of commit 10ac3a5
on the same machine, started at 10:56 UTC. Its tile signed off with the figures
of release 1.0's tile, but its top failed one item of the clocks check::

   fail port_skew/func/ss_100C_1v60/clk: 0.88771 ns (at most 0.5), u_buffer_write/write_data[61]$_SDFF_PP0_/CLK at 4.786, mean 3.898; 1 of 317 port registers over

write_data[61] is the last register of scan chain 9 and reaches scan_out[9]
through five buffers. The ECO stage's repair of late port registers (0.3 ns after
the mean) follows a port's net through at most four buffers, so it never saw the
register and reported no clock buffer in any of its three rounds. Commit f2818a6
lifts that limit to 16, a guard against loops. The call was stopped in the ECO
tile's sign-off; a second ``make -k signoff`` in the same clone after pulling
f2818a6 (12:58 to 14:12 UTC) kept by their stamps every top stage before the ECO
stage, the ECO tile's stages and the tile's sign-off, and redid the rest. Its ECO stage found the register in round 1::

   eco: 1 clk port registers more than 0.300 ns after the mean of 4.039 ns on eco_port_clock_buffer_0, fed from clknet_1_1_0_write_clk: 5.032 to 3.868 ns predicted

and its four sign-off reports gave the verdicts and every figure that rebuild 21
gives below, but the bench's RTL simulation time (rows rebuild 20 and 20b of
runs/index.rst).

Verdicts
--------

::

   SIGNOFF PASS eg_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN eg_finder (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS eg_tile_eco: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN eg_finder_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record

Frozen design
-------------

eg_tile: SIGNOFF PASS, 27 checks passed; lock, frozen, macros, rebuilt, levels,
faults and record not applicable (there is no lock to compare in a clone, and a
run with --record writes its figures instead of comparing them). Setup +0.326 ns
(ss_100C_1v60), hold +0.051 ns (ff_n40C_1v95), IR drop 0.013%, 13.85 mW, 18,562
cells synthesized: every figure of release 1.0's tile, whose RTL and flow are
unchanged.

eg_finder: SIGNOFF OPEN, 28 checks passed, open only goals on the die area
(4,102,054 um2 against 3,370,000 um2), which signoff/pending lists. 17,723
cells synthesized, 24,683 placed. Setup +0.239 ns (ss_100C_1v60, the
synchronized core reset into the registers of u_tile0, a recovery check), hold
+0.047 ns (ff_n40C_1v95, the synchronized control reset into ctrl_ack, a removal
check), port skew 0.464 ns (slow corner, a stream buffer register of the merge
sort clocked before the mean), clock-pin slew 126.6 ps, IR drop 0.82% (14.7
mV), 147.9 mW of which 112.7 mW in the SRAMs, 0 DRC, LVS clean, no antenna
violation. The route stage's global routes ended with no overflow and its
detailed route with 17 violations after 30 rounds, which the ECO stage's rounds
removed::

   eco before: setup -0.497 ns, hold 0.041 ns, tns -1.460 ns, slew misses 669, cap misses 0
   eco before: setup 0.255 ns, hold -0.069 ns, tns 0.000 ns, slew misses 105, cap misses 2
   eco before: setup 0.236 ns, hold -0.002 ns, tns 0.000 ns, slew misses 2, cap misses 0

(the timing before each of the three rounds, in the stage's own extraction).

Scripts::

   scan_shift: PASS, eg_tile, 2 chains, 1832 of 1832 scan flip-flops, 980 cycles at 40 ns, 11 s
   scan_shift: PASS, eg_finder, 11 chains, 12482 of 12482 scan flip-flops, 3058 cycles at 40 ns, 390 s
   reset_x: PASS, 1079 clk and 269 ctrl_clk cycles checked, 4 candidates
   top utilization          21.8 %
   top_utilization: MISSED, 21.8% under the 44% target
   flat_timing: done, 4 sessions met, reports in /tmp/rel21/build/flat_timing
   idle_power: standard-cell power idle 5.547 mW, workload 106.864 mW, ratio 5.2%, within the 15% limit
   flat_timing: done, 4 sessions met, reports in /tmp/rel21/build/flat_timing_eco
   signoff: a script of the project missed or failed (see above; standing misses are in signoff/pending)

The miss of top utilization stands in signoff/pending. Flat timing held every
tile budget at both corners in both modes; the least margins are 0.061 ns
(list_* earliest, u_tile2, ff_n40C_1v95) and 0.062 ns (row_* earliest, u_tile0)
(runs/flat_timing_rebuild21.txt).

Ownership-rule ECO
------------------

The ECO stage ran on the frozen tile and top that the same call had just built.
The tile stage::

   eco: frozen tile with 44394 cells, setup 2.070 ns before parasitics
   eco: 2 changed points, 495 cells added, 489 removed
   eco: new cells placed in x 26 to 334 um, y 185 to 407 um (10th to 90th percentile)
   eco: 54 nets from frozen drivers buffered at the driver
   eco: patched, setup 0.657 ns, hold -0.000 ns
   eco: repaired, setup 0.657 ns, hold -0.000 ns, 0 frozen cells given their masters back
   eco: antenna round 1, 5 nets over the rule
   eco: antenna round 2, 1 nets over the rule
   eco: antenna round 3, 0 nets over the rule
   eco: cells added 558, removed 489, resized 0, moved 0, nets rerouted 774
   eco: setup 0.299 ns, hold 0.053 ns
   check_abstract: outline and 276 pins of eg_tile equal the frozen abstract

(release 1.0's stage needed two antenna rounds, this one three; the cells and
the sign-off figures are the same)

The top stage timed the frozen routed top with the frozen and then the ECO tile
views::

   eco: before setup 0.240 ns, hold 0.046 ns
   eco: after setup 0.240 ns, hold 0.046 ns

so the top needed no repair round, and its database, netlist and wiring are the
frozen ones, with the ECO tile's GDS merged in.

eg_tile_eco: SIGNOFF PASS, 28 checks passed. frozen: outline, pins, pin order,
ports, clock tree and placement unchanged but for the old compare's gates; cells
added 549 (at most 577), removed 489, resized 0, moved 0, nets rerouted 1,473 (at
most 1,547). equiv: 90 outputs and 1,784 registers proved equal to the patched
RTL's netlist. Setup +0.311 ns, hold +0.050 ns, 13.94 mW; bench (nine items),
coverage (100% lines and branches) and mutants (90%) passed. These are release
1.0's ECO tile figures.

eg_finder_eco: SIGNOFF OPEN, 29 checks passed, open only goals on the die area
that the ECO keeps from the frozen floorplan. frozen: netlist, logic, clock tree,
placement and the wiring of every layer unchanged (cells added, removed,
resized and moved 0, nets rerouted 0). Setup +0.239 ns, hold +0.047 ns, as with
the frozen tile; power 148.3 mW; bench (15 items), coverage and mutants under the
new rule passed. The ECO top's bench list gained ctrl_transfer after this
rebuild (commit 2995200); lock, design, bench (16 items), coverage and mutants of
eg_finder_eco passed with it on their own.

Flat timing of the ECO top: setup and hold met in every session, every tile
budget held; the least margins are 0.059 ns (row_* earliest, u_tile0,
ff_n40C_1v95) and 0.061 ns (list_* earliest, u_tile2)
(runs/flat_timing_eco_rebuild21.txt).

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME_release``
for each configuration, in the checkout (where the lock check runs; it is not
applicable in a clone) with build/ linked to rebuild 21's build folder, at
commit 2995200 with rebuild 21's rows of runs/signoff.csv copied in and the
pending rows' text brought to rebuild 21 (2995200 differs from the release
commit only in the ECO top's bench list, which gained ctrl_transfer, so the
eg_finder_eco run below ran 16 bench items)::

   SIGNOFF PASS eg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL eg_finder (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS eg_tile_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF FAIL eg_finder_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

Both failures are the die-area goal, which the release bar does not let a
pending row hold open::

   fail die_area_um2: 4.1021e+06 (at most 3.37e+06)

The design is therefore not signed off at the top's die area and at the
project's own top utilization target (21.8% against 44%), in the frozen design
and in the ECO; the tile is signed off in both. The cause and the best figure of
each floorplan attempt are in signoff/pending and the records of outlines B to
E.

Hand-off
--------

``make handoff`` in the rebuild's clone (exit status 0) wrote the views of both
designs into build/handoff/frozen and build/handoff/eco (566 MB, 81 manifest
rows). Its summary.txt, 16 of its 28 lines (the others are the same checks on
the other netlists and SDC modes)::

   frozen: abstract eg_tile.lef matches eg_tile.gds: outline 353.065 x 706.135 um, 276 pins, 325 pin shapes
   frozen: cell eg_tile of eg_finder.gds equals eg_tile.gds: 11 layers, 186286 placements
   frozen: netlist eg_finder.v matches final.v: module eg_finder, 24695 instances, 24777 nets, 20 ports
   frozen: eg_finder func SDC read alone, slack at ss_100C_1v60 setup 0.239 ns and hold 0.109 ns, as with the arrival procedures
   frozen: eg_tile sign-off verdict PASS
   frozen: eg_finder sign-off verdict OPEN
   frozen: flat timing, setup and hold met in every session
   eco: abstract eg_tile.lef matches eg_tile.gds: outline 353.065 x 706.135 um, 276 pins, 325 pin shapes
   eco: cell eg_tile of eg_finder.gds equals eg_tile.gds: 11 layers, 187724 placements
   eco: netlist eg_tile.v matches final.v: module eg_tile, 19373 instances, 18962 nets, 19 ports
   eco: eg_tile func SDC read alone, slack at ss_100C_1v60 setup 0.311 ns and hold 0.208 ns, as with the arrival procedures
   eco: eg_tile sign-off verdict PASS
   eco: eg_finder sign-off verdict OPEN
   eco: flat timing, setup and hold met in every session
   eco: outline and pins of eg_tile equal in frozen/eg_tile.gds and eco/eg_tile.gds: 276 pin labels
   eco: outline and pins of eg_finder equal in frozen/eg_finder.gds and eco/eg_finder.gds: 387 pin labels
