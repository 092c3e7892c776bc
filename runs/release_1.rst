Release 1.0 (rebuild 17)
========================

Release commit: 7610396. Rebuild 17 is one ``make -k signoff`` call in a fresh
clone of that commit with an empty build folder (a link to a cache folder), at
the default thread counts (6 for the tile and the ECO, 8 for the top), started
at 14:16 UTC and ended at 16:16 UTC. It built the frozen design from the RTL,
signed off both levels, ran the project's scripts, built the ownership-rule ECO
on the frozen databases, signed off both ECO levels and ran flat timing on the
ECO top. Every sign-off run used ``--record``; the rows it wrote to
runs/signoff.csv were copied into the checkout.

Rebuild 16, one ``make signoff`` call in a fresh clone of commit bdc5937 (the
same frozen flow, whose make signoff did not yet run the ECO), started at 13:12
UTC, gave the same frozen verdicts and the same sign-off figures to the last
digit, the RTL simulation time aside; its flat timing excerpt was the same line
for line.

That holds on one machine. A ``make -k signoff`` in a fresh clone of commit
fa2c32c with an empty build folder, on another machine of the same kind, ran 127
minutes and gave the same four verdicts, the project's scripts passing, and the
tile and tile ECO figures to the last digit; its top had 24,643 placed cells
against 24,641 (41,511 flat-timing endpoints against 41,509), setup +0.244 ns
against +0.242 ns and hold +0.054 ns against +0.057 ns. The top therefore repeats
within a few ps and a few cells across machines, and this record keeps the
figures of rebuild 17.

Rebuild 18, one ``make -k signoff`` call in a fresh clone of commit 26f7ff0
(the record of outline D, which changes no RTL or flow script) on the machine
of rebuild 17, started at 20:17 UTC and ended with exit 0 about two hours
later. It gave the same four verdicts, every figure of the four sign-off
reports equal to rebuild 17's, the same flat timing excerpts apart from the
run times, and the project's scripts passing (scan shift, reset-x, 21.9% top
utilization, idle power 5.2%). Release 1.0 therefore still rebuilds from main.

Rebuild 19, one ``make -k signoff`` call in a fresh clone of commit 1ecbca3
(the placed trials of outline E, which change no RTL or flow script) on the
same machine, with an empty build folder, started at 02:59 UTC and ended with
exit 0 at 05:40 UTC. Its four sign-off reports give the same verdicts and every
figure of rebuild 17's but the bench's RTL simulation time, and the project's
scripts passed (scan shift of both levels, reset-x, 21.9% top utilization, flat
timing of both tops met in every session, idle power 5.2% at 18 cycles per
event). Release 1.0 still rebuilds from main at that commit.

Verdicts
--------

::

   SIGNOFF PASS eg_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN eg_finder (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS eg_tile_eco: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN eg_finder_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record

The call ended with exit status 0 after 2 hours.

Frozen design
-------------

eg_tile: SIGNOFF PASS, 27 checks passed; lock, frozen, macros, rebuilt,
levels, faults and record not applicable (there is no lock to compare in a
clone, and a run with --record writes its figures instead of comparing them). Setup +0.326 ns (ss_100C_1v60, scan_en into
the tile clock gate), hold +0.051 ns (ff_n40C_1v95), IR drop 0.013%, 13.85 mW.

eg_finder: SIGNOFF OPEN, 28 checks passed, open only goals on the die area
(4,102,054 um2 against 3,370,000 um2), which signoff/pending lists. Setup
+0.242 ns (between two stream buffers of the merge sort), hold +0.057 ns
(ff_n40C_1v95, from a link FIFO's storage to the aligned data), port skew
0.285 ns, clock-pin slew 124.6 ps, IR drop 0.82%, 148.0 mW of which 112.7 mW in
the SRAMs, 0 DRC, LVS clean, no antenna violation. The route stage's global
routes ended with no overflow, and its detailed route with 8 violations after
30 rounds, which the ECO stage's rounds removed.

Scripts::

   scan_shift: PASS, eg_tile, 2 chains, 1832 of 1832 scan flip-flops, 980 cycles at 40 ns, 10 s
   scan_shift: PASS, eg_finder, 11 chains, 12481 of 12481 scan flip-flops, 3058 cycles at 40 ns, 291 s
   reset_x: PASS, 1079 clk and 269 ctrl_clk cycles checked, 4 candidates
   top utilization          21.9 %
   flat_timing: setup and hold met in every session
   idle_power: standard-cell power idle 5.586 mW, workload 106.900 mW, ratio 5.2%, within the 15% limit

Flat timing held every tile budget at both corners in both modes; the least
margins are 0.067 ns (list_* earliest, u_tile1, ff_n40C_1v95), 0.081 ns
(xchg_*_out* earliest) and 0.083 ns (row_* earliest, u_tile3)
(runs/flat_timing_rebuild17.txt).

Ownership-rule ECO
------------------

The ECO stage ran on the frozen tile and top that the same call had just built.
The tile stage (flow/eco/tile_eco.tcl, 5_4_eco.log and 6_eco_after.log)::

   eco: frozen tile with 44394 cells, setup 2.070 ns before parasitics
   eco: 2 changed points, 495 cells added, 489 removed
   eco: new cells placed in x 26 to 334 um, y 185 to 407 um (10th to 90th percentile)
   eco: 54 nets from frozen drivers buffered at the driver
   eco: patched, setup 0.657 ns, hold -0.000 ns
   eco: repaired, setup 0.657 ns, hold -0.000 ns, 0 frozen cells given their masters back
   eco: antenna round 1, 5 nets over the rule
   eco: antenna round 2, 0 nets over the rule
   eco: cells added 558, removed 489, resized 0, moved 0, nets rerouted 774
   eco: setup 0.299 ns, hold 0.053 ns
   check_abstract: outline and 276 pins of eg_tile equal the frozen abstract

These are the lines of run C of runs/tile_eco_2.rst, on a frozen tile that
sign-off read with the same figures. The top stage (flow/eco/top_timing.tcl)
timed the frozen routed top with the frozen and then the ECO tile views::

   eco: before setup 0.243 ns, hold 0.058 ns
   eco: after setup 0.243 ns, hold 0.058 ns

so the top needed no repair round, and its database, netlist and wiring are the
frozen ones, with the ECO tile's GDS merged in.

eg_tile_eco: SIGNOFF PASS, 28 checks passed (lock, macros, rebuilt, levels,
faults and record not applicable). frozen: outline, pins, pin order, ports,
clock tree and placement unchanged but for the old compare's gates; cells added
549 (at most 577), removed 489, resized 0, moved 0, nets rerouted 1,473 (at
most 1,547). equiv: 90 outputs and 1,784 registers proved equal to the patched
RTL's netlist. bench (six runs under +rule=eco, among them the directed
ownership cases), coverage (100% lines and branches) and mutants (90%) passed.

======================  ===============  ===============
slack, ns (sign-off)    frozen tile      ECO tile
======================  ===============  ===============
setup, ss_100C_1v60     +0.326           +0.311
setup, tt_025C_1v80     +2.458           +2.451
setup, ff_n40C_1v95     +3.340           +3.337
hold, ss_100C_1v60      +0.200           +0.208
hold, tt_025C_1v80      +0.111           +0.115
hold, ff_n40C_1v95      +0.051           +0.050
======================  ===============  ===============

eg_finder_eco: SIGNOFF OPEN, 29 checks passed, open only goals on the die area
that the ECO keeps from the frozen floorplan (pending row
eg_finder_eco:goals:die_area_um2). frozen: netlist, logic, clock tree,
placement and the wiring of every layer unchanged (cells added, removed,
resized and moved 0, nets rerouted 0). levels: the ECO tile's report says PASS.
Setup +0.242 ns, hold +0.057 ns, as with the frozen tile; power 148.4 mW
(148.0 mW frozen); bench, coverage and mutants under the new rule passed.

Flat timing of the ECO top (make flat-timing-eco): setup and hold met in every
session, every tile budget held; the least margins are 0.066 ns (list_*
earliest, u_tile1, ff_n40C_1v95), 0.080 ns (row_* earliest, u_tile3) and
0.082 ns (xchg_*_out* earliest) (runs/flat_timing_eco_rebuild17.txt).

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME_release``
for each configuration, in the checkout (where the lock check runs; it is not
applicable in a clone) with build/ linked to rebuild 17's build folder, at
commit 87c63f4 with rebuild 17's rows of runs/signoff.csv copied in and the
pending rows' text brought to rebuild 17 (commit 87c63f4 differs from the
release commit only in analysis scripts that the flow does not run)::

   SIGNOFF PASS eg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL eg_finder (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS eg_tile_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF FAIL eg_finder_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

Both failures are the die-area goal, which the release bar does not let a
pending row hold open::

   fail die_area_um2: 4.1021e+06 (at most 3.37e+06)

The design is therefore not signed off at the top's die area (and at the
project's own top utilization target, 21.9% against 44%, which the project's
script measures), in the frozen design and in the ECO; the tile is signed off in
both. The cause and the best figure of each of the three floorplan topologies
tried are in signoff/pending, runs/top_trials_3.rst, runs/top_outline_b.rst and
runs/top_outline_c.rst.

Hand-off
--------

``make handoff`` in the rebuild's clone (exit status 0) wrote the views of both
designs into build/handoff/frozen and build/handoff/eco (gds, lef, lib,
netlist, sdc, budgets, spef, timing, signoff; 566 MB, 81 manifest rows). Its
summary.txt::

   frozen: abstract eg_tile.lef matches eg_tile.gds: outline 353.065 x 706.135 um, 276 pins, 325 pin shapes
   frozen: cell eg_tile of eg_finder.gds equals eg_tile.gds: 11 layers, 186286 placements
   frozen: netlist eg_finder.v matches final.v: module eg_finder, 24653 instances, 24798 nets, 20 ports
   frozen: eg_finder func SDC read alone, slack at ss_100C_1v60 setup 0.242 ns and hold 0.205 ns, as with the arrival procedures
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

(16 of its 28 lines; the others are the same checks on the other netlists and
SDC files, all passing.)
