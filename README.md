# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_finder, routed top of clean rebuild 2 (route stage, before its ECO stage)](runs/eg_finder_routed.png)

## Targets and results

The design is **not signed off**. eg_tile gives SIGNOFF PASS at its level, on
the RTL of commit ff187b4 and again in clean rebuilds 2, 3 and 4. The top's
sign-off figures below come from clean rebuild 2 (runs/top_route_2.rst), whose
ECO stage could not route; its whole sign-off run gives SIGNOFF OPEN, 23 checks
passing, with routing, antenna, DRC, LVS, slack and electrical open and their
figures in signoff/pending.

Since then (runs/top_eco_2.rst, runs/top_route_3.rst): the ECO stage routes
in sessions of its own and gets past the pin without access point, keeps its
route off the SRAM edge strips, and repairs hold; on rebuild 2's route
database (trial e14) it leaves 25 routing markers against 84, none of them the
74 met4 spacing markers along the SRAMs, and hold -0.013 against -0.046 ns.
One RTL change after freeze (commit 4b2b6c4, the overflow term of link_align's
row decision) took the top after its clock tree from -0.23 to +0.09 ns of setup
(rebuild 4). Clean rebuild 4 (`make signoff` in a fresh clone of commit
55c2497, with the ECO stage of commit 92de401) passed the tile's sign-off and
reached the top's detailed route, whose 13th and 14th rounds each stalled for
more than ten minutes on one thread; it was stopped there. A route of the
same database bounded to 12 rounds went through, and the ECO stage on it read
setup -2.325 ns before its repair (the route stage's delay cells), repaired as
intended and routed from 1,199 to 116 violations before its own 12th round
stalled alike; it was stopped for time, so rebuild 4's top has no sign-off.
Figures below name the run that made them. CI (`bash .ci/run`) passed in a clean
clone with an empty HOME on commit 634f637.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 18 cycles per event | 18 | bench workload (`make ci-function`) |
| fixed latency, SRAM read of row 15 to first candidate | at most 14 cycles | 13 | bench workload |
| bench runs | all pass | 10 of 10 top, 5 of 5 tile, also from random starts 1 to 30 (top) and 1 to 300 (tile) | `make ci-function`, runs/tile_signoff_2.rst |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass at both levels; tile 27 of 30 and 19 of 20 | `make ci-function`, runs/tile_mutants.rst |
| four-state reset simulation | no control output unknown after reset | pass, 1,079 clk and 269 ctrl_clk cycles checked | `make reset-x` |
| tile cells (planned 17,000) | at most 1.5 x 34,000 | 18,562 | tile sign-off 5 |
| tile outline | 1:2, 50% utilization, met1 to met4 | 353.06 x 706.11 um | runs/tile_first_trials.rst |
| tile setup, ss 1.60 V 100 C, 12.5 ns, 5% OCV, 0.4 ns uncertainty | slack at least 0 | +0.616 ns (sign-off) | tile sign-off 5 |
| tile hold, fast corner | slack at least 0 | +0.049 ns (sign-off) | tile sign-off 5 |
| tile DRC, LVS, antennas, routing, slew, capacitance | clean | clean (sign-off) | tile sign-off 5 |
| tile static IR drop | 1% | passes (sign-off, fed over its met4 pins) | tile sign-off 5 |
| tile scan shift, 2 chains at 40 ns | every chain end to end | 916 and 916 flip-flops, pass | `make scan-shift-tile` on tile sign-off 5's netlist |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks, 13.71 mW with the new list-order events) | tile sign-off 7 (the tile rebuilt by this flow, figures as sign-off 6) |
| top cells (planned 12,000) | at most 1.5 x 24,000 | 17,845 synthesized, 21,472 placed | top trial 4 |
| top utilization of the area left by tiles, SRAMs and halos | 44% | 23.1%, missed: the channels were widened until the top routed (22.9% on trial m5i) | clean rebuild 2, scripts/top_utilization.py, open |
| top global route | no overflow | 35 overflows after the route stage's repair (25 on trial m5i and the rebuild of c9cfb91), 31% of the resources used | clean rebuild 2, open |
| top scan shift, 11 chains at 40 ns | every chain end to end | 12,481 flip-flops, all 11 chains pass on the final netlist | clean rebuild 2, `make scan-shift` |
| top clock tree | built, timing repaired | setup -0.23 ns, hold +0.05 ns at placement parasitics; -0.127 and +0.059 ns on the global route after its repair; port skew 0.334 ns and clock-pin slew 139 ps at sign-off (rebuild 2). Setup +0.09 ns, hold +0.05 ns after the tree with the RTL of commit 4b2b6c4 (rebuild 4) | clean rebuilds 2 and 4 |
| top detailed routing | no violation | 13 after 64 rounds (sign-off: 74 met4 spacing markers at the SRAM pin rows, 9 shorts, 1 met5 spacing); the ECO stage's route stopped on DRT-1231 (rebuild 2). The ECO stage of commit 92de401 on the same database: 30 after its route, 25 sign-off markers, no met4 spacing (trial e14) | clean rebuild 2, ECO trial e14, open |
| top antennas | none | 165 nets over the rule after 2,611 diodes laid on the global route | clean rebuild 2 sign-off, open |
| top setup, ss 1.60 V 100 C, 12.5 ns | slack at least 0 | -0.863 ns (232 endpoints, link_align FIFO pointers through the alignment decision), repaired on the global route only | clean rebuild 2 sign-off, open |
| top hold | slack at least 0 | -0.046 ns fast, -0.030 ns typical (4 scan data endpoints); -0.013 ns typical after the ECO stage of commit 92de401 (trial e14) | clean rebuild 2 sign-off, open |
| top slew and capacitance | Liberty's and the SDC's | 1,428 slew and 7 capacitance misses (slow corner), worst on nets that the detailed route laid far round | clean rebuild 2 sign-off, open |
| top DRC and LVS | clean | 1 m5.2 marker, 1 LVS short (a clock net with a met5 strap) | clean rebuild 2 sign-off, open |
| top static IR drop | 2% | 0.81% (14.6 mV), fed at the met5 strap ends | clean rebuild 2 sign-off |
| top power, sustained workload | (none) | 151.5 mW | clean rebuild 2 sign-off |
| flat timing across both levels | slack at least 0, tile port budgets held | setup -0.863 ns, hold -0.046 ns fast, as at the top alone; tile budgets missed on cfg_* latest (-0.749 ns, u_tile0), scan_* in func latest (-0.537 ns), row_* earliest (-0.220 ns) (runs/flat_timing_rebuild2.txt) | clean rebuild 2, scripts/flat_timing.py, open |
| idle power | at most 15% of the workload's | 18.2% (19.38 mW idle, 106.45 mW workload, standard cells) | clean rebuild 2, scripts/idle_power.py, open |
| all cells of the design | about 80,000 | 88,734 | variant rel sign-off |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass, routing, antenna, DRC, LVS, slack and electrical open | clean rebuild 2 sign-off, open |

## Closed and open

Closed: the specification, interface and review table (cases R1 to R12 and E1
to E7); the full-size RTL of both levels; the reference model and the benches;
coverage and mutants at both levels; the ECO trial (`make eco-trial`); the tile
from RTL to GDS with scan, clock gating and its power grid, signed off at its
level, and its hand-off views (GDS, abstract LEF with the antenna values of
its own database, and
Liberty at the slow, typical and fast corners, each written in a session of its
own without port drivers); the project's own scripts for the scan shift
(scripts/scan_shift.py), the four-state reset simulation (scripts/reset_x.sh),
flat timing (scripts/flat_timing.py), idle power (scripts/idle_power.py), top
utilization and the floorplan and scan-chain check, each with a failing case in
tests/.

RTL freeze is declared at commit ff187b4. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit message; the
specification lists those made (RTL freeze section).

Open: `make signoff` from a clean checkout has not yet run to its end in one
go. Rebuild 2 stopped in the ECO stage, whose route now gets past that stop
(trials e4 to e14); rebuild 4 had not finished its detailed route. The top's
sign-off figures are still those of rebuild 2, from before the RTL change of
commit 4b2b6c4, so setup there is -0.863 ns on link_align's FIFO pointer
paths, which that change shortens. Also open: the route stage's repair on the
global route, which in rebuild 4 read -4.43 ns of hold where a write_clk leaf
ran far round and put chains of up to 11 delay cells on the SRAM write paths
(setup -2.16 ns once the nets were routed again; the ECO stage now takes such
cells off failing setup paths, +0.035 ns at placement parasitics, not yet run
in a rebuild); the shorts that both routes leave (u_buffer_write/net1604
across the ring of g_sram[2], row_distribution nets on met4 into the tile
row's south edge, a distribution clock net on a met5 strap, which is the LVS
short); 171 antenna nets, with the SRAM pins at the kit LEF's placeholder
gate area, and the antenna round of the ECO stage off, since its diodes made
the route worse (trial e11); 1,416 slew misses on the route stage's detours;
idle power (18.2% against 15%; a clock gate for the FIFO storage broke hold
balance against write_clk on the global route and was reverted, rebuild 3);
the 35 global-route overflows, against the project's rule of none before
detailed routing; top utilization (23.1% against 44%); the top's clock tree,
whose register branch carries about ten delay buffers to match the tile's
clock-port latency.
signoff/pending lists every open sign-off item with its figure. The rotated
SRAMs' pins are reached in every routed top: LVS finds no open and no fault at
the SRAMs' edges (rebuild 2), which stands in for a detailed-route trial of one
SRAM row on its own, not run.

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
| `make tile-synth` ... `tile-final`, `tile-abstract` | tile stages at 6 threads, each redone only when the content of its inputs changes |
| `make top-synth`, `top-place`, `top-grt`, `top-cts`, `top-route`, `top-eco`, `top-final` | top stages at 8 threads; top-final also writes the sign-off database (6_signoff.odb) |
| `make signoff` | both levels to GDS, `signoff run --record` on each, and the scripts below |
| `make scan-shift`, `reset-x`, `flat-timing`, `idle-power`, `top-utilization` | the project's own checks |

Build results go to build/, which may be a link to a cache folder.
