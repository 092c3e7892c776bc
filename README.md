# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_finder, routed top of clean rebuild 7 (final GDS)](runs/eg_finder_routed.png)

## Targets and results

The design is **not signed off**. eg_tile gives SIGNOFF PASS at its level, on
the RTL of commit ff187b4 and again in clean rebuilds 2 to 7. The top's
figures below come from clean rebuild 7 (runs/top_route_4.rst): `make signoff`
in a fresh clone of commit 7c73505, brought forward to the ECO stage of commit
fb9ea1f during its tile route and to the pending rows of commit 8c91694. Its
first call ran from RTL through the top's sign-off and stopped there: the
verdict was SIGNOFF FAIL only because the run had read a pending row for
slack that the repair had made void (setup +0.018 ns, hold +0.050 ns). Called
again in the same clone, `make signoff` kept every stage and ran to its end:
SIGNOFF OPEN with 24 checks passing, and routing, antenna, LVS, clocks (port
skew) and electrical (slew) open, with their figures in signoff/pending.
Rebuild 6, without the ECO stage's full repair and clock-pin buffers, read
setup -0.283 ns and 1,055 slew misses. Figures below name the run that made them. CI (`bash .ci/run`) passed
in a clean clone with an empty HOME on commit 25b8ec9.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 18 cycles per event | 18 | bench workload (`make ci-function`) |
| fixed latency, SRAM read of row 15 to first candidate | at most 14 cycles | 13 | bench workload |
| bench runs | all pass | 10 of 10 top, 5 of 5 tile, also from random starts 1 to 30 (top) and 1 to 300 (tile) | `make ci-function`, runs/tile_signoff_2.rst |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass at both levels; tile 27 of 30 and 19 of 20 | `make ci-function`, runs/tile_mutants.rst |
| four-state reset simulation | no control output unknown after reset | pass, 1,079 clk and 269 ctrl_clk cycles checked | clean rebuild 7, `make reset-x` |
| tile cells (planned 17,000) | at most 1.5 x 34,000 | 18,562 | tile sign-off 5 |
| tile outline | 1:2, 50% utilization, met1 to met4 | 353.06 x 706.11 um | runs/tile_first_trials.rst |
| tile setup, ss 1.60 V 100 C, 12.5 ns, 5% OCV, 0.4 ns uncertainty | slack at least 0 | +0.616 ns (sign-off) | tile sign-off 5 |
| tile hold, fast corner | slack at least 0 | +0.049 ns (sign-off) | tile sign-off 5 |
| tile DRC, LVS, antennas, routing, slew, capacitance | clean | clean (sign-off) | tile sign-off 5 |
| tile static IR drop | 1% | passes (sign-off, fed over its met4 pins) | tile sign-off 5 |
| tile scan shift, 2 chains at 40 ns | every chain end to end | 916 and 916 flip-flops, pass | `make scan-shift-tile` on tile sign-off 5's netlist |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks, 13.71 mW with the new list-order events) | tile sign-off 7 (the tile rebuilt by this flow, figures as sign-off 6) |
| top cells (planned 12,000) | at most 1.5 x 24,000 | 17,775 synthesized, 27,780 placed | clean rebuild 7 sign-off |
| top utilization of the area left by tiles, SRAMs and halos | 44% | 22.0%, missed: the channels and strips were widened until the top routed | clean rebuilds 6 and 7, scripts/top_utilization.py, open |
| top global route | no overflow | 31 overflows on the route stage's second full route (28 on its first), 29% of the resources used; the detailed route resolves them | clean rebuilds 6 and 7, open |
| top scan shift, 11 chains at 40 ns | every chain end to end | 12,481 flip-flops, all 11 chains pass on the final netlist | clean rebuild 7, `make scan-shift` |
| top clock tree | built, timing repaired | setup -0.34 ns (the enable of the write clock gate), hold +0.05 ns at placement parasitics; +0.001 and +0.041 ns on the global route after repair and diodes; at sign-off port skew 0.621 ns (limit 0.5, the cand_data registers on the distribution and merge gate's tree), clock-pin slew within 150 ps with the ECO stage's four clock buffers | clean rebuild 7, port skew open |
| top detailed routing | no violation | 37 after the route stage's 30 rounds, 11 after the ECO stage's route; sign-off: 10 markers on 3 nets (u_buffer_write/net1102 into g_sram[0]'s pin geometry, a tile input net against the tile's supply pins, a net against the end of a VSS met5 strap) | clean rebuilds 6 and 7, open |
| top antennas | none | 163 nets over the rule after 4,632 diodes laid on the global route | clean rebuild 7 sign-off, open |
| top setup, ss 1.60 V 100 C, 12.5 ns | slack at least 0 | +0.018 ns (-0.283 ns on rebuild 6, whose ECO stage repaired hold only) | clean rebuild 7 sign-off |
| top hold | slack at least 0 | +0.050 ns (fast corner) | clean rebuild 7 sign-off |
| top slew and capacitance | Liberty's and the SDC's | 246 slew misses at the slow corner, 70 at the typical, 40 at the fast; one capacitance miss (a repair buffer on write data, 163 fF against 81 fF); 1,055 slew misses on rebuild 6 | clean rebuild 7 sign-off, open |
| top DRC and LVS | clean | DRC clean; LVS: one short (VSS with two signal nets, the routing markers' supply shorts) and one wire touching an SRAM's inner met2 | clean rebuild 7 sign-off, LVS open |
| top static IR drop | 2% | 0.79% (14.2 mV), fed at the met5 strap ends | clean rebuild 7 sign-off |
| top power, sustained workload | (none) | 147.4 mW (112.2 mW of it in the SRAMs) | clean rebuild 7 sign-off |
| flat timing across both levels | slack at least 0, tile port budgets held | setup +0.018 ns, hold +0.050 ns, met in every mode and corner; tile budgets missed on row_* earliest (0.017 ns against 0.2, u_tile1, fast), rst_n latest (5.453 ns against 5.0), scan_* in func (runs/flat_timing_rebuild7.txt) | clean rebuild 7, scripts/flat_timing.py, budgets open |
| idle power | at most 15% of the workload's | 5.6% (5.903 mW idle, 106.228 mW workload, standard cells), with the FIFO storage clock gate; 18.2% on rebuild 2, without it | clean rebuild 7, scripts/idle_power.py |
| all cells of the design | about 80,000 | 88,724 | clean rebuild 7 sign-off |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 24 checks pass; routing, antenna, LVS, clocks and electrical open | clean rebuild 7 sign-off, open |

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

Closed since rebuild 2: top setup and hold (+0.018 and +0.050 ns, rebuild
7); top DRC; clock-pin slew; idle power (5.6% against 15% on rebuild 7, with
the alignment FIFO storage behind its own clock gate, re-applied in commit
5af6e8e once the route stage no longer repaired hold on a detoured write_clk
tree); `make signoff` from a clean checkout to its end (rebuild 7, in two
calls, the first stopped by a void pending row).

Open at the top: 246 slew misses at the slow corner and one capacitance miss,
mostly long write-data nets to the SRAMs and a repair buffer on one of them;
port skew 0.621 ns against 0.5 (the cand_data registers of merge_sort, on the
distribution and merge gate's tree, 0.3 to 0.5 ns later than the link input
registers); 10 routing markers on three nets (u_buffer_write/net1102 into the
pin geometry of g_sram[0], a net to u_tile2/cfg_fraction[1] against the
tile's supply pins at its south edge, a net against the end of a VSS met5
strap), which are also LVS's short and SRAM-edge fault; 163 antenna nets,
with the antenna round of the ECO stage off; 31 global-route overflows,
against the project's rule of none before detailed routing; top utilization
(22.0% against 44%); the tile port budgets that flat timing misses (row_*
earliest, rst_n and scan_* latest); the top's clock tree, whose register
branch carries about ten delay buffers to match the tile's clock-port
latency. signoff/pending lists every open sign-off item with its figure. The
rotated SRAMs' pins are reached in every routed top: LVS finds no open at the
SRAMs' edges, which stands in for a detailed-route trial of one SRAM row on
its own, not run.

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
