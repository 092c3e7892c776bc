# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_finder, routed top of rebuild 15 (final GDS)](runs/eg_finder_routed.png)

## Targets and results

Rebuild 15 gives **SIGNOFF PASS** for eg_tile (27 checks) and **SIGNOFF OPEN**
for eg_finder: 28 checks pass and the only item open is the die-area goal of
the locked limits (4,102,054 um2 against 3,370,000 um2), which signoff/pending
lists. Rebuild 15 is `make -k signoff` in a fresh clone of commit 8784081 with an
empty build folder, whose top sign-off failed on one open net (scan_en), and a
second `make -k signoff` in that clone at commit b26ebd7, which changed only the
ECO stage, so every stage before it was kept by its content stamps
(runs/top_rebuild_15.rst). A single `make signoff` call in a fresh clone of the
final commit was not run. The lock check is not applicable in a clone and
passes in the checkout.

Since rebuild 13 the tile's port budgets were derived again and the tile closed
to them, the top's clock tree was built by design, the rows over the SRAM north
faces were cut back (no global-route overflow), the tile channels were brought
to 39.775 um, and the ECO stage gained a third round. Two other floorplan
topologies were tried against the locked outline and recorded; neither reached
it. The ownership-rule ECO has its scripts and function checks but is not
signed off. The figures below name the run that made them. CI (`bash .ci/run`)
passed in a clean clone with an empty HOME on commit a0d4177.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 18 cycles per event | 18 | bench workload (`make ci-function`) |
| fixed latency, SRAM read of row 15 to first candidate | at most 14 cycles | 13 | bench workload |
| bench runs | all pass | 10 of 10 top, 5 of 5 tile, also from random starts 1 to 30 (top) and 1 to 300 (tile) | `make ci-function`, runs/tile_signoff_2.rst |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass at both levels; tile 27 of 30 and 19 of 20 | `make ci-function`, runs/tile_mutants.rst |
| four-state reset simulation | no control output unknown after reset | pass, 1,079 clk and 269 ctrl_clk cycles checked | rebuild 15, `make reset-x` |
| tile cells (planned 17,000) | at most 1.5 x 34,000 | 18,562 | tile sign-off 5 |
| tile outline | 1:2, 50% utilization, met1 to met4 | 353.06 x 706.11 um | runs/tile_first_trials.rst |
| tile setup, ss 1.60 V 100 C, 12.5 ns, 5% OCV, 0.4 ns uncertainty | slack at least 0 | +0.326 ns (sign-off; scan_en into the tile clock gate, under the 7.0 ns chain budget) | rebuild 15 (tile sign-off 8) |
| tile hold, fast corner | slack at least 0 | +0.051 ns (sign-off) | rebuild 15 |
| tile DRC, LVS, antennas, routing, slew, capacitance | clean | clean (sign-off) | rebuild 15 |
| tile static IR drop | 1% | 0.013% (sign-off, fed over its met4 pins) | rebuild 15 |
| tile port budgets | derived from the top's paths, met by the tile | every input held from 0.0 ns, rst_n by 6.5 ns, scan_en and scan_in by 7.0 ns (specification, section Tile budgets); the tile meets them at sign-off | runs/tile_budgets_1.rst, rebuild 15 |
| tile scan shift, 2 chains at 40 ns | every chain end to end | 916 and 916 flip-flops, pass | rebuild 15, `make scan-shift` |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clone; it passes here), 13.85 mW | rebuild 15 |
| top cells (planned 12,000) | at most 1.5 x 24,000 | 17,775 synthesized, 24,643 placed as sign-off counts them | rebuild 15 |
| top utilization of the area left by tiles, SRAMs and halos | 44% | 21.9%, missed: three topologies tried; the signed-off one routes only with channels and strips this wide, outline B (unrotated SRAMs) routed globally at 19.8% and overflowed at 27.0%, outline C (tile-aligned SRAM columns) kept 1,075 overflows at 33.4% | rebuild 15, runs/top_outline_b.rst, runs/top_outline_c.rst, open |
| top die area (the locked outline goal) | at most 3,370,000 um2 | 4,102,054 um2 (2,065.86 x 1,985.64 um); outline C reached 3,512,244 um2 with 1,075 global-route overflows, and 3,364,607 um2 with 19,321 | rebuild 15, open |
| channels between tiles | at most 40 um | 39.775 um, all three (two were 40.235 um up to rebuild 14, review case B2) | rebuild 15, floorplan check |
| top global route | no overflow | none on either full global route of the route stage (33 and 27 on rebuild 13), after the rows over the SRAM north faces were cut back to the next routing-cell boundary | rebuild 15, runs/top_route_6.rst |
| top scan shift, 11 chains at 40 ns | every chain end to end | 12,481 flip-flops, all 11 chains pass on the final netlist | rebuild 15, `make scan-shift` |
| top clock tree | built by design, port registers within 0.5 ns of their mean, clock-pin slew at most 150 ps | tile and SRAM clock pins on branches of their own (12 delay buffers against 31 after the tree, runs/top_clock_1.rst); at sign-off port skew 0.284 ns (slow corner), clock-pin slew 124.6 ps (typical; set by the core configuration gate's group at u_status_sync/held_errors, 143.3 ps on rebuild 13) | rebuild 15 |
| top detailed routing | no violation | 8 after the route stage's 30 rounds (27 on rebuild 13); each ECO round's route ended clean; sign-off routing check clean | rebuild 15 |
| top antennas | none | none at sign-off | rebuild 15 |
| top setup, ss 1.60 V 100 C, 12.5 ns | slack at least 0 | +0.244 ns (between two link FIFO read pointers) | rebuild 15 |
| top hold | slack at least 0 | +0.054 ns (fast corner, between two SRAM read registers) | rebuild 15 |
| top slew and capacitance | Liberty's and the SDC's | no miss at any corner | rebuild 15 |
| top DRC and LVS | clean | clean | rebuild 15 |
| top static IR drop | 2% | 0.82% (14.7 mV), fed at the met5 strap ends on the core's west and east edges | rebuild 15 |
| top power, sustained workload | (none) | 148.0 mW (112.7 mW of it in the SRAMs), clock 14.1 mW (14.5 mW on rebuild 13) | rebuild 15 |
| flat timing across both levels | slack at least 0, tile port budgets held | setup +0.244 ns and hold +0.054 ns (func); every tile budget held at both corners in both modes, the least margin 0.067 ns (list_* earliest at u_tile1, fast) and 0.082 ns (row_* earliest at u_tile3, fast; rebuild 13 missed it by 0.189 ns against the old 0.2 ns budget) | rebuild 15, runs/flat_timing_rebuild15.txt |
| idle power | at most 15% of the workload's | 5.2% (5.586 mW idle, 106.899 mW workload, standard cells) | rebuild 15, scripts/idle_power.py |
| all cells of the design | about 80,000 | 88,724 logic cells as sign-off counts them over all levels (16,684 at the top and 18,010 in each tile, buffers and ties aside) | rebuild 15 sign-off |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; open only the die-area goal, a pending row (lock not applicable in the clone) | rebuild 15 |

## Closed and open

Closed: the specification, interface and review table (cases R1 to R12, E1
to E7, B1 to B4, C1 to C4, K1 and K2; E8 is open); the full-size RTL of both levels; the reference model and the benches;
coverage and mutants at both levels; the ECO trial (`make eco-trial`); the tile
from RTL to GDS with scan, clock gating and its power grid, signed off at its
level, and its hand-off views (GDS, abstract LEF with the antenna values of
its own database, and
Liberty at the slow, typical and fast corners, each written in a session of its
own without port drivers); the project's own scripts for the scan shift
(scripts/scan_shift.py), the four-state reset simulation (scripts/reset_x.sh),
flat timing (scripts/flat_timing.py), idle power (scripts/idle_power.py), top
utilization and the floorplan and scan-chain check, each with a failing case in
tests/; `make handoff`, which collects the hand-off views with checks of its
own, and the integration notes (doc/integration.rst).

RTL freeze is declared at commit ff187b4. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit message; the
specification lists those made (RTL freeze section).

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
(21.9% against 44%) and the die area (4,102,054 um2 against 3,370,000 um2).
Three topologies were tried (runs/top_trials_3.rst, runs/top_outline_b.rst,
runs/top_outline_c.rst): over every macro only met5 is open, so the strips and
channels carry every vertical wire, and at 44% they are too thin for their
cells and wiring. signoff/pending lists both with the best figure of each
attempt. Weaknesses: the row_* and list_* budgets hold with 0.08 and 0.07 ns of
margin at the fast corner; the tile trunk is tapped in whole buffer stages and
on a net of the register tree's delay buffers, so the tiles share that padding;
four delay buffers still stand ahead of the configuration gate and two ahead of
the read gate (runs/top_clock_1.rst); the ECO stage takes about 25 minutes
(three rounds at 8 threads). A
single `make signoff` call in a fresh clone of the final commit was not run.

Ownership-rule ECO, not signed off: its patch, design files, benches, directed
cases and mutants passed lock, design, bench, coverage and mutants at both
levels, run with configurations of their own before the ECO's sign-off
configurations existed (`make eco-function` on those was not run); the physical stage (`make eco-tile eco-top eco-signoff`)
patches the changed cones into the frozen routed tile and keeps the top's
route. On the frozen tile of rebuild 15 the ECO tile fails sign-off on setup
(-0.106 ns on the routed 3x5 compare), nine slew and capacitance pins and its
size goals (runs/tile_eco_1.rst); the top half has not been run on rebuild 15.

Under the ownership-rule ECO the card edge is approximate: a card-edge seed's
3x5 sum lacks the column that the card does not receive, and it counts as a
local maximum, so a cluster on the boundary between two cards can be kept by
both or lost by both (specification, section Card edges; review case E8, open).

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
| `make signoff` | both levels to GDS, `signoff run --record` on each and the scripts below, then the ownership-rule ECO of both levels, its two sign-off runs (`--record`) and flat timing of the ECO top; with -j2 the ECO tile runs beside the top's flow |
| `make eco-tile`, `eco-top`, `eco-signoff`, `flat-timing-eco` | the ownership-rule ECO (FLOW_VARIANT eco) on the frozen tile and top, `signoff run --record` of signoff/eg_tile_eco.toml and signoff/eg_finder_eco.toml, and flat timing of the ECO top; ECO_FROZEN_TILE= and ECO_FROZEN_TOP= take the frozen results as they stand |
| `make scan-shift`, `reset-x`, `flat-timing`, `idle-power`, `top-utilization` | the project's own checks |
| `make handoff` | the hand-off views of the frozen design and the ECO in build/handoff, from what `make signoff` made (doc/integration.rst) |

Build results go to build/, which may be a link to a cache folder.
