# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_finder, routed top of the clean rebuild (variant rel, before its ECO stage)](runs/eg_finder_routed.png)

## Targets and results

The design is **not signed off**. eg_tile gives SIGNOFF PASS at its level on the
RTL of commit ff187b4; the flow of commit 123fe44 rebuilt it with the same figures and
passed again (tile sign-off 7, with the abstract's new antenna values). `make
signoff` was run in a clean checkout of commit c9cfb91 (runs/top_eco_1.rst): it
rebuilt the tile (SIGNOFF PASS) and routed the top in about 90 minutes, then
stopped in the top's ECO stage, whose antenna round left guides that the
detailed router refused. The routed top of that rebuild (variant rel, route
stage only, no repair at routed parasitics) is the project's top: its whole
sign-off run gives SIGNOFF OPEN: 24 checks pass, and routing, antenna, DRC,
LVS, slack and electrical are open with their figures in signoff/pending. The ECO stage was tried on it (trial c2) and
made it worse (setup -3.43 ns, no fill); the fault that dropped the fill is
mended, the others are open. Figures below name the run that made them.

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
| top utilization of the area left by tiles, SRAMs and halos | 44% | 22.9%, missed: the channels were widened until the top routed | trial m5i (runs/top_trials_3.rst) |
| top global route | no overflow | 25 single-net overflows after the clock tree (118 on the placed check of trial m5h), 31% of the resources used | trial m5i, runs/top_trials_3.rst, open |
| top scan shift, 11 chains at 40 ns | every chain end to end | 12,481 flip-flops, all 11 chains pass on the final netlist | variant rel, scripts/scan_shift.py |
| top clock tree | built, timing repaired | setup -0.25 ns, hold -0.06 ns at placement parasitics (trial m5i); port skew 0.355 ns and clock-pin slew 139 ps at sign-off | runs/top_trials_3.rst, variant rel sign-off |
| top detailed routing | no violation | 8 after 64 rounds (sign-off: 87 rule markers, 80 of them met4 spacing at the SRAM pin rows) | clean rebuild, variant rel, open |
| top antennas | none | 606 nets over the rule, no repair (repair stopped the next route) | variant rel sign-off, open |
| top setup, ss 1.60 V 100 C, 12.5 ns | slack at least 0 | -1.856 ns (233 endpoints), unrepaired | variant rel sign-off, open |
| top hold | slack at least 0 | -0.867 ns slow, -0.284 ns fast, unrepaired | variant rel sign-off, open |
| top slew and capacitance | Liberty's and the SDC's | 5,278 slew and 44 capacitance misses (slow corner) | variant rel sign-off, open |
| top DRC and LVS | clean | 1 m5.2 marker, 1 LVS short | variant rel sign-off, open |
| top static IR drop | 2% | 0.81% (14.6 mV), fed at the 225 met5 strap ends | variant rel sign-off |
| top power, sustained workload | (none) | 151.3 mW | variant rel sign-off |
| flat timing across both levels | slack at least 0, tile port budgets held | setup -1.856 ns, hold -0.867 ns slow and -0.284 ns fast; tile budgets missed on row_* earliest (-0.062 ns against 0.2) and scan_* in func (runs/flat_timing_rel.txt) | variant rel, scripts/flat_timing.py, open |
| idle power | at most 15% of the workload's | 18.3% (19.41 mW idle, 106.16 mW workload, standard cells) | variant rel, scripts/idle_power.py, open |
| all cells of the design | about 80,000 | 88,734 | variant rel sign-off |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, routing, antenna, DRC, LVS, slack and electrical open | variant rel sign-off, open |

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
a report, a review or a failing test, written in its commit message.

Open: a top whose ECO stage completes and improves it. On the clean rebuild the
stage's repair estimate (setup -0.98 ns, hold +0.05 ns) did not survive its
detailed route, which left long detours and 178 markers (trial c2,
runs/top_eco_1.rst), and antenna repair needs about four diodes a net while
the SRAM pins carry the kit LEF's placeholder gate area. Also open: the setup
paths from config_sync to link_align, which miss by 1.86 ns before any repair;
the met4 spacing that sign-off finds along the SRAM pin rows (the router does
not flag it against the top's blockages); flat timing and idle power (18.3%
against 15%), both measured on variant rel; the 25 single-net global-route
overflows, against the project's rule of none before detailed routing; the
detailed-route trial of an SRAM row's pin access; top utilization (22.9%
against 44%); the top's clock tree, whose register branch carries ten delay
buffers (about 2.4 ns at the slow corner) to match the tile's clock-port
latency. signoff/pending lists every open sign-off item with its figure. `make
signoff` from a clean checkout reaches the top's ECO stage and stops there
(commit c9cfb91); it has not run to its end.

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
