# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_finder, routed top of rebuild 21 (final GDS of the frozen design; the ECO changes only the inside of the four tiles)](runs/eg_finder_routed.png)

**Release 1.1**: commit f2818a6. Its figures come from rebuild 21, one
`make -k signoff` call in a fresh clone of that commit with an empty build
folder at the default thread counts, which built the frozen design and the
ownership-rule ECO, ran all four sign-off configurations and the project's
scripts, and ended with exit status 2 because one script, top utilization,
misses its target, as signoff/pending lists (runs/release_2.rst). Later commits
change documents and records, and add the test ctrl_transfer to the ECO top's
bench list (commit 2995200), where it passed on its own.

## Targets and results

| design | `signoff run --record` (rebuild 21) | `signoff run --release` |
|---|---|---|
| eg_tile, frozen | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks |
| eg_finder, frozen | SIGNOFF OPEN, 28 checks passed; open only the die-area goal (pending row) | SIGNOFF FAIL, 30 checks passed; failed only the die-area goal |
| eg_tile_eco, ownership-rule ECO | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks |
| eg_finder_eco, ownership-rule ECO | SIGNOFF OPEN, 29 checks passed; open only the die-area goal (pending row) | SIGNOFF FAIL, 31 checks passed; failed only the die-area goal |

The tile is signed off, frozen and with the ECO. The top is not signed off, in
either design, at one item of sign-off: the die-area goal of the locked limits
(4,102,054 um2 against at most 3,370,000 um2), which goes with the project's own
top utilization target (21.8% against 44%, where scripts/top_utilization.py
exits 1 and so `make signoff` fails); signoff/pending lists both with the best
figure of each floorplan attempt and the cause. Every other check of the top
passes, so `signoff run --record` gives OPEN, and `--release`, which allows
nothing open, gives FAIL on that item alone. Every other script of the project
passes. The `--release` runs were made in the checkout, where the lock check can
run (it is not applicable in a clone), with build/ linked to rebuild 21's build
folder and rebuild 21's sign-off rows in runs/signoff.csv.

The figures below name the run that made them, rebuild 21. Rebuild 20, a fresh
clone of commit 10ac3a5 whose ECO stage then missed the port skew of one scan
chain end, and a second `make -k signoff` in the same clone after commit
f2818a6, which redid the top from its ECO stage on, gave the same verdicts and
every sign-off figure but the bench's RTL simulation time (runs/release_2.rst). Release 1.0 (commit 7610396, rebuild 17,
runs/release_1.rst) repeated to the last digit on one machine and within a few
ps and a few cells across machines; its RTL handed the core the reset values
during a control reset, which commit c9d84fc mends. CI (`bash .ci/run`) passed
in a clean clone with an empty HOME on commit 10ac3a5 (500 s) and on commit
81a256c (375 s), the release record.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 18 cycles per event | 18 | bench workload (`make ci-function`) |
| fixed latency, SRAM read of row 15 to first candidate | at most 14 cycles | 13 | bench workload |
| bench runs | all pass | 11 of 11 top, 5 of 5 tile; from random starts 1 to 30 (top; ctrl_transfer alone at Verilator seeds 1 to 30 with the bench's build options on commit 7fea1ef, outside sign-off, the other ten tests in earlier runs) and 1 to 300 (tile) | `make ci-function`, runs/tile_signoff_2.rst |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass at both levels; tile 27 of 30 and 19 of 20 | `make ci-function`, runs/tile_mutants.rst |
| control reset during a configuration transfer | the core keeps its old set or the interrupted one, never the reset values, until the default set arrives | pass: a control reset at each of 30 clk cycles after the COMMIT's acknowledge, 300 streams, 38 events written while ctrl_rst_n was low; fails on the RTL before commit c9d84fc (2 mismatches) | top bench, test ctrl_transfer |
| four-state reset simulation | no control output unknown after reset | pass, 1,079 clk and 269 ctrl_clk cycles checked | rebuild 21, `make reset-x` |
| tile cells (planned 17,000) | at most 1.5 x 34,000 | 18,562 | tile sign-off 5 |
| tile outline | 1:2, 50% utilization, met1 to met4 | 353.06 x 706.11 um | runs/tile_first_trials.rst |
| tile setup, ss 1.60 V 100 C, 12.5 ns, 5% OCV, 0.4 ns uncertainty | slack at least 0 | +0.326 ns (sign-off; scan_en into the tile clock gate, under the 7.0 ns chain budget) | rebuild 21 (as tile sign-off 8) |
| tile hold, fast corner | slack at least 0 | +0.051 ns (sign-off) | rebuild 21 |
| tile DRC, LVS, antennas, routing, slew, capacitance | clean | clean (sign-off) | rebuild 21 |
| tile static IR drop | 1% | 0.013% (sign-off, fed over its met4 pins) | rebuild 21 |
| tile port budgets | derived from the top's paths, met by the tile | every input held from 0.0 ns, rst_n by 6.5 ns, scan_en and scan_in by 7.0 ns (specification, section Tile budgets); the tile meets them at sign-off | runs/tile_budgets_1.rst, rebuild 21 |
| tile scan shift, 2 chains at 40 ns | every chain end to end | 916 and 916 flip-flops, pass | rebuild 21, `make scan-shift` |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clone; it passes here), 13.85 mW | rebuild 21 |
| top cells (planned 12,000) | at most 1.5 x 24,000 | 17,723 synthesized, 24,683 placed as sign-off counts them | rebuild 21 |
| top utilization of the area left by tiles, SRAMs and halos | 44% | 21.8%, missed (scripts/top_utilization.py exits 1): four topologies tried; the signed-off one routes only with channels and strips this wide, outline B (unrotated SRAMs) routed globally at 19.8% and overflowed at 27.0%, outline C (tile-aligned SRAM columns) kept 1,075 overflows at 33.4%, outline D (outline C redrawn) 2,644 at 39.5% placed, outline E (outline D with the write data on assigned tracks) 1,853 at 38.7% with its north fence unconverged and 5,759 at 39.8% converged | rebuild 21, runs/top_outline_b.rst, runs/top_outline_c.rst, runs/top_outline_d.rst, runs/top_outline_e.rst, open |
| top die area (the locked outline goal) | at most 3,370,000 um2 | 4,102,054 um2 (2,065.86 x 1,985.64 um); at the limit outline D placed at 3,365,709 um2 with setup met and 2,644 global-route overflows, outline C at 3,364,607 um2 with 19,321; outline E placed there twice, 1,853 overflows with its north fence unconverged and 5,759 converged, the top of the north SRAM row carrying 78 to 93% of its vertical tracks | rebuild 21, runs/top_outline_d.rst, runs/top_outline_e.rst, open |
| channels between tiles | at most 40 um | 39.775 um, all three (two were 40.235 um up to rebuild 14, review case B2) | rebuild 17, floorplan check; the floorplan scripts are unchanged since |
| top global route | no overflow | none on either full global route of the route stage (33 and 27 on rebuild 13), after the rows over the SRAM north faces were cut back to the next routing-cell boundary | rebuild 21, runs/top_route_6.rst |
| top scan shift, 11 chains at 40 ns | every chain end to end | 12,482 flip-flops, all 11 chains pass on the final netlist | rebuild 21, `make scan-shift` |
| top clock tree | built by design, port registers within 0.5 ns of their mean, clock-pin slew at most 150 ps | tile and SRAM clock pins on branches of their own (12 delay buffers against 31 after the tree, runs/top_clock_1.rst); at sign-off port skew 0.464 ns (slow corner, set by a stream buffer register of the merge sort clocked 0.464 ns before the mean; the end of scan chain 9 is clocked from higher on its branch by the ECO stage), clock-pin slew 126.6 ps (typical, at u_status_sync/held_errors[5]) | rebuild 21 |
| top detailed routing | no violation | 17 after the route stage's 30 rounds; each ECO round's route ended clean; sign-off routing check clean | rebuild 21 |
| top antennas | none | none at sign-off | rebuild 21 |
| top setup, ss 1.60 V 100 C, 12.5 ns | slack at least 0 | +0.239 ns (the synchronized core reset into the registers of u_tile0, a recovery check) | rebuild 21 |
| top hold | slack at least 0 | +0.047 ns (fast corner, the synchronized control reset into ctrl_ack, a removal check) | rebuild 21 |
| top slew and capacitance | Liberty's and the SDC's | no miss at any corner | rebuild 21 |
| top DRC and LVS | clean | clean | rebuild 21 |
| top static IR drop | 2% | 0.82% (14.7 mV), fed at the met5 strap ends on the core's west and east edges | rebuild 21 |
| top power, sustained workload | (none) | 147.9 mW (112.7 mW of it in the SRAMs), clock 14.1 mW | rebuild 21 |
| flat timing across both levels | slack at least 0, tile port budgets held | setup +0.239 ns and hold +0.047 ns (func); every tile budget held at both corners in both modes, the least margins 0.061 ns (list_* earliest at u_tile2, fast) and 0.062 ns (row_* earliest at u_tile0, fast) | rebuild 21, runs/flat_timing_rebuild21.txt |
| idle power | at most 15% of the workload's | 5.2% (5.547 mW idle, 106.864 mW workload, standard cells) | rebuild 21, scripts/idle_power.py |
| all cells of the design | about 80,000 | 88,686 logic cells as sign-off counts them over all levels (16,646 at the top and 18,010 in each tile, buffers and ties aside) | rebuild 21 sign-off |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; open only the die-area goal, a pending row (lock not applicable in the clone) | rebuild 21 |

The ownership-rule ECO (specification, section Border exchange and ownership:
the facing seed wins when it is a tile local maximum with the larger 3x5 sum,
ties to the lower eta, then the lower phi) is eco/ownership_rule.patch, applied
by make to a copy of rtl/; the frozen RTL, scripts and targets are unchanged.
Its sign-off configurations, signoff/eg_tile_eco.toml and
signoff/eg_finder_eco.toml, include the same locked limits and add a [frozen]
table and size goals.

| ECO target | limit | measured | run |
|---|---|---|---|
| patch | the changed registers' fan-in cones only | 2 changed points (owned_valid[0] and [1]); the 495 gates of the new 3x5 compare added and the 489 gates of the old one removed, every other cell where it was | rebuild 21, runs/tile_eco_2.rst |
| tile bench, coverage, mutants under the new rule | as the frozen tile's | pass; 100% lines and branches, 90% mutants, with the directed ownership cases (both inner borders, ties above, level and below, review case E1, card edges) | rebuild 21 (eg_tile_eco sign-off) |
| equivalence, ECO tile netlist against the patched RTL | proved | 90 outputs and 1,784 registers' next states, clocks and resets proved equal | rebuild 21 |
| tile frozen: outline, pins, pin order, ports, clock tree, placement | unchanged, except the old compare's gates | no change; the abstract's outline and 276 pins equal the frozen ones | rebuild 21 |
| tile cells added, nets rerouted | at most 577 and 1,547 (run C of runs/tile_eco_2.rst plus 5%) | 549 added (495 gates, 54 buffers at frozen drivers), 489 removed, 0 resized or moved; 1,473 nets rerouted | rebuild 21 |
| tile setup and hold | slack at least 0 | setup +0.311 ns (the frozen scan_en path; the new compare's worst path +1.00 ns in the stage's own extraction), hold +0.050 ns (fast corner) | rebuild 21 |
| tile DRC, LVS, antennas, slew, capacitance, IR drop | clean, 1% | clean, 0.013% | rebuild 21 |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | rebuild 21 |
| top frozen: netlist, logic, placement, clock tree, wiring on every layer, pins, outline | unchanged; only the tile master's views differ | no change (cells added, removed, resized and moved 0, nets rerouted 0) | rebuild 21 (eg_finder_eco sign-off) |
| top bench, coverage, mutants under the new rule | as the frozen top's | pass; 18 cycles per event, latency 13 cycles, 100% lines, 99.2% branches, 86.7% mutants | rebuild 21 |
| top setup and hold with the ECO tile views | slack at least 0 | +0.239 ns and +0.047 ns, as with the frozen views; the top needed no repair round (the ECO stage's timing of the routed top gave setup +0.240 ns and hold +0.046 ns with either tile view) | rebuild 21 |
| top DRC, LVS, antennas, slew, capacitance, IR drop, power | as the frozen top's | clean; IR drop 0.82%; 148.3 mW | rebuild 21 |
| flat timing across both levels, ECO | slack at least 0, tile port budgets held | setup +0.239 ns, hold +0.047 ns; every budget held, the least margin 0.059 ns (row_* earliest at u_tile0, fast) | rebuild 21, runs/flat_timing_eco_rebuild21.txt |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed; open only the die-area goal of the frozen floorplan, a pending row | rebuild 21 |

## Closed and open

Closed: the specification, interface and review table (cases R1 to R12, E1
to E7, B1 to B4, C1 to C4, K1 and K2; E8 is open, and the cases of outlines D
and E, D1 to D6 and F1 to F9, stay with those attempts, which were not
adopted); the full-size RTL of both levels; the reference model and the benches;
coverage and mutants at both levels; the ECO trial (`make eco-trial`); the tile
from RTL to GDS with scan, clock gating and its power grid, signed off at its
level, and its hand-off views (GDS, abstract LEF with the antenna values of
its own database, and
Liberty at the slow, typical and fast corners, each written in a session of its
own without port drivers); the project's own scripts for the scan shift
(scripts/scan_shift.py), the four-state reset simulation (scripts/reset_x.sh),
flat timing (scripts/flat_timing.py), idle power (scripts/idle_power.py), top
utilization (scripts/top_utilization.py) and the floorplan and scan-chain check,
each with a failing case in tests/, and each exiting non-zero on a miss, which
`make signoff` then reports after running all of them; `make handoff`, which collects the hand-off views with checks of its
own, and the integration notes (doc/integration.rst).

RTL freeze is declared at commit ff187b4. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit message; the
specification lists those made (RTL freeze section). The last, commit c9d84fc,
takes the asynchronous reset off the committed configuration set, so that a
control reset during a transfer no longer hands the core the reset values while
ctrl_rst_n is low; the top bench's test ctrl_transfer fails without it.

Closed since rebuild 2: top hold; top DRC; clock-pin slew; port skew; the
supply shorts and met5 faults at the SRAM rows' faces; the SRAM write faces that
looked into the die margin (rebuild 10); idle power, with the alignment FIFO
storage behind its own clock gate; top setup, slew, capacitance, antennas,
routing and LVS by the ECO stage (rebuilds 12 and 13, runs/top_eco_4.rst).

Closed in rebuild 15 (runs/top_rebuild_15.rst): the tile port budgets, derived
again from the top's paths, met by the tile at its sign-off and by the top in
flat timing at both corners and in both modes; the clock tree by design (tile
and SRAM clock pins on branches of their own, the tile trunk tapped where the
tile's registers meet the mean of the top's, a root buffer at the clk port;
specification, section Clock tree); no overflow on the route stage's full
global routes, after the rows over the SRAM north faces were cut back to the
next routing-cell boundary (runs/top_route_6.rst); tile channels of 39.775 um;
a third ECO round, which times and repairs the second round's clock changes;
`make signoff-tile` kept by a content stamp, so `make signoff` no longer repeats
it.

Open, the project's own targets and the locked outline goal: top utilization
(21.8% against 44%) and the die area (4,102,054 um2 against 3,370,000 um2).
Four topologies were placed (runs/top_trials_3.rst, runs/top_outline_b.rst,
runs/top_outline_c.rst, runs/top_outline_d.rst): over every macro only met5 is
open, so the strips and channels carry every vertical wire. The best at the
limit, outline D's second trial, placed at 3,365,709 um2 with setup met and
routed its strips, but left 2,644 global-route overflows over the north SRAMs
beside the link column, where the write data of all four SRAM columns leaves
it at the heights of the din0 pins (93 din0 nets against 53 met5 tracks in
their band over the west SRAMs, with too few vertical tracks for the jogs).
Outline E (runs/top_outline_e.rst) put that write data on met5 tracks of its
own over the whole height of each SRAM row, with every jog in a channel, and was
placed and globally routed twice at the same die. In trial 1 the din0 bands'
overflow fell from 930 to 160, but its count of 1,853 owed much to a north fence
whose placement did not converge, and trial 2, converged, left 5,759: the top of
the north SRAM row, which every vertical wire between the SRAM rows and the
strips crosses in the link column or a channel, carried 656 nets on 708 tracks,
the write data alone 76% of the link column, and width moved between those gaps
moved the overflow with it. No move within the die answers that, so the attempt
stopped after two trials and no further area attempt follows. signoff/pending
lists both with the best figure of each attempt. Weaknesses: the list_* and row_* budgets hold with 0.061 and 0.062 ns of
margin at the fast corner (0.059 ns for row_* in the ECO top); the top's port skew at the slow corner is 0.464 ns against
0.5 ns; the tile trunk is tapped in whole buffer stages and
on a net of the register tree's delay buffers, so the tiles share that padding;
four delay buffers still stand ahead of the configuration gate and two ahead of
the read gate (runs/top_clock_1.rst); the top's ECO stage takes about 25
minutes (three rounds at 8 threads); the top mutant 104, in the logic that loads the reset values into the committed set, survives
and is argued equivalent at the specified clocks but not proved (runs/top_mutants.rst).

Closed in release 1.0 (rebuild 17, runs/release_1.rst) and again in release 1.1
(rebuild 21, runs/release_2.rst): one `make -k signoff` call in a fresh clone
with an empty build folder builds and signs off the frozen design and the
ownership-rule ECO; the ECO tile, whose new 3x5 compare
had been placed on the sites of the old one all over the tile and missed setup
by 0.106 ns, now has its new gates spread by the global placer among the
locked frozen cells and buffers at frozen drivers from 100 um
(runs/tile_eco_2.rst).

Ownership-rule ECO: the tile is signed off (SIGNOFF PASS) and the top is open
only on the die area that it keeps from the frozen floorplan. `make
eco-function` (lock, design, bench, coverage and mutants of both ECO levels
alone) passed on its own on commit 26f7ff0 (eg_tile_eco 9 bench items,
eg_finder_eco 15, 18 cycles per event, latency 13 cycles), as the whole ECO
sign-off runs of rebuild 21 did (eg_finder_eco 15 bench items). The ECO top's
bench list has since gained ctrl_transfer, with which lock, design, bench (16
items), coverage and mutants of eg_finder_eco passed on commit 2995200. Weaknesses: the ECO's size
goals were derived from run C of runs/tile_eco_2.rst and rebuilds 17 and 21
repeated that run on the same frozen tile, so they bound later runs but were not judged
on an independent one; the tile stage repairs on estimated wires and has no
repair round after its route (the routed compare has 1.00 ns, and the estimate
before ECO run 2 was 0.66 ns more optimistic than the route); the 72 registers
that only the frozen rule read stay in the tile, on the scan chains.

Under the ownership-rule ECO the card edge is approximate: a card-edge seed's
3x5 sum lacks the column that the card does not receive, and it counts as a
local maximum, so a cluster on the boundary between two cards can be kept by
both or lost by both (specification, section Card edges; review case E8, open).

## Hand-off views

`make handoff` collects, from what `make signoff` made, into build/handoff/frozen
and build/handoff/eco: the GDS of the top (tiles and SRAMs merged in) and of the
tile; the tile abstract (LEF, with the antenna values of its own database) and
its Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95; the netlists of both
levels with and without supply pins; the SDC of both levels in the modes func and
shift; the tile's port budgets as its SDC and as a table; the SPEF of both levels
at each corner; flat timing across both levels; and each level's sign-off
report. It checks the abstract's outline and pins against the tile GDS, the
tile cell inside the top GDS against the tile GDS, the netlists against
sign-off's and each SDC read back alone, and writes summary.txt and
manifest.tsv (size, SHA-256 and source of every file). doc/integration.rst is
the chip team's guide to the views, supplies, clocks, resets, scan chains, port
timing and tile budgets. On rebuild 21, `make handoff` built every view of both designs (81 files) and passed all its checks (runs/release_2.rst).

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts ($FLOW_HOME), Verilator, Icarus Verilog, KLayout, the
sky130A PDK ($PDK_ROOT) and the `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS counts as signed off. pytest comes from PyPI.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model and script tests, generated cases up to date, lock, design, bench, coverage and mutants at both levels, tile flow through placement with its floorplan and scan checks, early sign-off of the placed tile and of the synthesized top |
| `make cases` | writes tests/cases from model/gen_cases.py |
| `make depths` | top bench at LIST_DEPTH 4 and 8 |
| `make eco-rtl` | applies eco/ownership_rule.patch to a copy of rtl/ in build/eco/rtl, the sources of designs/eg_tile_eco.json and eg_finder_eco.json |
| `make eco-function`, `eco-depths` | lock, design, bench, coverage and mutants of both ECO levels, and the ECO top bench at LIST_DEPTH 4 and 8 |
| `make tile-synth` ... `tile-final`, `tile-abstract` | tile stages at 6 threads, each redone only when the content of its inputs changes |
| `make top-synth`, `top-place`, `top-grt`, `top-cts`, `top-route`, `top-eco`, `top-final` | top stages at 8 threads; top-final also writes the sign-off database (6_signoff.odb) |
| `make signoff` | both levels to GDS with `signoff run --record` on each, the ownership-rule ECO of both levels with its two sign-off runs (`--record`), then every script below and flat timing of the ECO top, all run even when one misses; it fails when any of them misses (run it without -j; about two hours at the default thread counts) |
| `make eco-tile`, `eco-top`, `eco-signoff`, `flat-timing-eco` | the ownership-rule ECO (FLOW_VARIANT eco) on the frozen tile and top, `signoff run --record` of signoff/eg_tile_eco.toml and signoff/eg_finder_eco.toml, and flat timing of the ECO top; ECO_FROZEN_TILE= and ECO_FROZEN_TOP= take the frozen results as they stand |
| `make scan-shift`, `reset-x`, `flat-timing`, `idle-power`, `top-utilization` | the project's own checks |
| `make handoff` | the hand-off views of the frozen design and the ECO in build/handoff, from what `make signoff` made (doc/integration.rst) |

Build results go to build/, which may be a link to a cache folder.
