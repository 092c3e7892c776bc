# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_finder, first routed top (route r1, before its ECO stage)](runs/eg_finder_routed.png)

## Targets and results

The design is **not signed off**. eg_tile gives SIGNOFF PASS at its level on the
RTL of commit ff187b4 with the flow of commit 507abef (runs/tile_signoff_2.rst;
sign-off 6 repeated it with the cases of commit 46b2df1). The top was routed for
the first time (route r1, runs/top_route_1.rst) on the floorplan of the third
series (runs/top_trials_3.rst, top utilization 22.9% against 44%), and its
first whole `signoff run` gave SIGNOFF FAIL: 7 checks passed, 17 more failed
only on their own pending rows, which said that nothing failed under them (the
rows are removed; among those checks are the bench on the final netlist,
equivalence, crossings, power at 151.3 mW and IR drop at 0.81%), and routing,
antenna, DRC, LVS, slack, clocks and electrical stay open with their figures in
signoff/pending. r1 is the route stage's output without any repair at routed
parasitics and without antenna repair: the ECO stage (make top-eco) that
repairs it was run on r1 only as far as its repair (setup -2.54 to -1.06 ns,
hold -1.28 to +0.05 ns, by its own estimate) before this landing. The r1
database was made by calling the flow's stages directly. Figures below name
the run that made them.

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
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks, 13.71 mW with the new list-order events) | tile sign-off 6 (same layout as sign-off 5, commit 46b2df1 cases) |
| top cells (planned 12,000) | at most 1.5 x 24,000 | 17,845 synthesized, 21,472 placed | top trial 4 |
| top utilization of the area left by tiles, SRAMs and halos | 44% | 22.9%, missed: the channels were widened until the top routed | trial m5i (runs/top_trials_3.rst) |
| top global route | no overflow | 25 single-net overflows after the clock tree (118 on the placed check of trial m5h), 31% of the resources used | trial m5i, runs/top_trials_3.rst, open |
| top scan shift, 11 chains at 40 ns | every chain end to end | 12,481 flip-flops, all 11 chains pass on the final netlist | route r1, `make scan-shift-top` |
| top clock tree | built, timing repaired | setup -0.25 ns, hold -0.06 ns at placement parasitics; at global route -1.90 and -0.96 ns by the stage, +0.40 and -0.17 ns read again with the route guides, unrepaired | trial m5i, runs/top_trials_3.rst, runs/top_route_1.rst |
| top detailed routing | no violation | 18 after 64 rounds (sign-off: 93 rule markers, 5 shorts) | route r1, runs/top_route_1.rst, open |
| top antennas | none | 826 nets over the rule, no repair yet | route r1 sign-off, open |
| top setup, ss 1.60 V 100 C, 12.5 ns | slack at least 0 | -2.54 ns (258 endpoints), unrepaired | route r1 sign-off, open |
| top hold | slack at least 0 | -1.28 ns slow, -0.51 ns fast, unrepaired | route r1 sign-off, open |
| top slew and capacitance | Liberty's and the SDC's | 5,299 slew and 52 capacitance misses (slow corner) | route r1 sign-off, open |
| top static IR drop | 2% | 0.81% (14.6 mV), fed at the 225 met5 strap ends | route r1 sign-off |
| top power, sustained workload | (none) | 151.3 mW | route r1 sign-off |
| flat timing across both levels | slack at least 0, tile port budgets held | setup -2.542 ns, hold -1.284 ns slow and -0.505 ns fast; tile budgets missed on row_* earliest (-0.004 ns against 0.2) and scan_* in func (runs/flat_timing_r1.txt) | route r1, `make flat-timing`, open |
| idle power | at most 15% of the workload's | not measured: the script's workload run on the final netlist (one unit of delay per cell) mismatched at event 0, cause not established | route r1, `make idle-power`, open |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 7 checks pass and 17 more failed only on outgrown pending rows (removed), 7 open | route r1 sign-off, open |

## Closed and open

Closed: the specification, interface and review table (cases R1 to R12 and E1
to E7); the full-size RTL of both levels; the reference model and the benches;
coverage and mutants at both levels; the ECO trial (`make eco-trial`); the tile
from RTL to GDS with scan, clock gating and its power grid, signed off at its
level, and its hand-off views (GDS, abstract LEF with input gate areas, and
Liberty at the slow, typical and fast corners, each written in a session of its
own without port drivers); the project's own scripts for the scan shift
(scripts/scan_shift.py), the four-state reset simulation (scripts/reset_x.sh),
flat timing (scripts/flat_timing.py), idle power (scripts/idle_power.py), top
utilization and the floorplan and scan-chain check, each with a failing case in
tests/.

RTL freeze is declared at commit ff187b4. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit message.

Open: the top's ECO stage to its end (timing, the router's leftover
violations and antennas) and a sign-off run of the repaired top; flat timing
(missed on route r1) and idle power (its script failed on route r1's netlist);
the 25 single-net global-route overflows, against the project's rule of none
before detailed routing; the detailed-route trial of an SRAM row's pin access,
which the top's routing markers at SRAM edges bear on; top utilization (22.9%
against 44%); the top's clock tree, whose register branch carries ten delay
buffers (about 2.4 ns at the slow corner) to match the tile's clock-port
latency. signoff/pending lists every open sign-off item with its figure. `make
signoff` is written to rebuild both levels to GDS and run the sign-off and the
scripts, but it has not been run from a clean checkout as a whole.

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
