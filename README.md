# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_finder, routed top of clean rebuild 8 with the ECO stage of commit 1617121 (final GDS)](runs/eg_finder_routed.png)

## Targets and results

The design is **not signed off**. eg_tile gives SIGNOFF PASS at its level, on
the RTL of commit ff187b4 and again in clean rebuilds 2 to 8. The top's
figures below come from clean rebuild 8 (runs/top_eco_3.rst): `make signoff`
in a fresh clone of commit 3ce3687, one call from RTL to its end (exit 0:
tile SIGNOFF PASS, top SIGNOFF OPEN with 24 checks passing, figures equal to
rebuild 7's), after which the ECO stage of commit 1617121 and everything
after it ran again in the same clone, the stages before it kept by their
stamps. With that stage the top gives SIGNOFF OPEN with 25 checks passing
(26 in a second sign-off run of the same layout at commit 2aafaaa, whose
pending rows it read, where the record check applies too): clocks now pass (port skew 0.408 ns against 0.5), and routing (one met5 short
between two signal nets), LVS (that short), antenna (161 nets) and
electrical (166 slew misses at the slow corner) stay open, with their
figures in signoff/pending. Figures below name the run that made them. CI
(`bash .ci/run`) passed in a clean clone with an empty HOME on commit
82c98af.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 18 cycles per event | 18 | bench workload (`make ci-function`) |
| fixed latency, SRAM read of row 15 to first candidate | at most 14 cycles | 13 | bench workload |
| bench runs | all pass | 10 of 10 top, 5 of 5 tile, also from random starts 1 to 30 (top) and 1 to 300 (tile) | `make ci-function`, runs/tile_signoff_2.rst |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass at both levels; tile 27 of 30 and 19 of 20 | `make ci-function`, runs/tile_mutants.rst |
| four-state reset simulation | no control output unknown after reset | pass, 1,079 clk and 269 ctrl_clk cycles checked | clean rebuild 8 with the ECO stage of commit 1617121, `make reset-x` |
| tile cells (planned 17,000) | at most 1.5 x 34,000 | 18,562 | tile sign-off 5 |
| tile outline | 1:2, 50% utilization, met1 to met4 | 353.06 x 706.11 um | runs/tile_first_trials.rst |
| tile setup, ss 1.60 V 100 C, 12.5 ns, 5% OCV, 0.4 ns uncertainty | slack at least 0 | +0.616 ns (sign-off) | tile sign-off 5 |
| tile hold, fast corner | slack at least 0 | +0.049 ns (sign-off) | tile sign-off 5 |
| tile DRC, LVS, antennas, routing, slew, capacitance | clean | clean (sign-off) | tile sign-off 5 |
| tile static IR drop | 1% | passes (sign-off, fed over its met4 pins) | tile sign-off 5 |
| tile scan shift, 2 chains at 40 ns | every chain end to end | 916 and 916 flip-flops, pass | `make scan-shift-tile` on tile sign-off 5's netlist |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks, 13.71 mW with the new list-order events) | tile sign-off 7 (the tile rebuilt by this flow, figures as sign-off 6) |
| top cells (planned 12,000) | at most 1.5 x 24,000 | 17,775 synthesized, 27,644 placed | clean rebuild 8 sign-off |
| top utilization of the area left by tiles, SRAMs and halos | 44% | 22.0%, missed: the channels and strips were widened until the top routed | clean rebuilds 6 to 8, scripts/top_utilization.py, open |
| top global route | no overflow | 31 overflows on the route stage's second full route (28 on its first), 29% of the resources used; the detailed route resolves them | clean rebuilds 6 to 8, open |
| top scan shift, 11 chains at 40 ns | every chain end to end | 12,481 flip-flops, all 11 chains pass on the final netlist | clean rebuild 8 with the ECO stage of commit 1617121, `make scan-shift` |
| top clock tree | built, timing repaired, port registers within 0.5 ns of their mean, clock-pin slew at most 150 ps | at sign-off port skew 0.408 ns (0.621 on rebuild 7, before the ECO stage gave the cand_data registers two clock buffers of their own higher up their branch), clock-pin slew 127.7 ps with the ECO stage's six clock-pin buffers | clean rebuild 8 with the ECO stage of commit 1617121 |
| top detailed routing | no violation | 37 after the route stage's 30 rounds, 2 after the ECO stage's route; sign-off: one met5 short between two write-unit nets (u_buffer_write/net922 and net954) beside g_sram[2]'s west edge; rebuild 7 had 10 markers on three nets, two of them supply shorts | clean rebuild 8 with the ECO stage of commit 1617121, open |
| top antennas | none | 161 nets over the rule after 4,632 diodes laid on the global route | clean rebuild 8 with the ECO stage of commit 1617121, open |
| top setup, ss 1.60 V 100 C, 12.5 ns | slack at least 0 | +0.021 ns (+0.018 ns on rebuild 7) | clean rebuild 8 with the ECO stage of commit 1617121 |
| top hold | slack at least 0 | +0.050 ns (fast corner) | clean rebuild 8 with the ECO stage of commit 1617121 |
| top slew and capacitance | Liberty's and the SDC's | 166 slew misses at the slow corner, 5 at the typical, none at the fast; no capacitance miss (rebuild 7: 246, 70, 40 and one) | clean rebuild 8 with the ECO stage of commit 1617121, open |
| top DRC and LVS | clean | DRC clean; LVS: one short (the routing check's met5 short between two signal nets), no fault at a macro's edge | clean rebuild 8 with the ECO stage of commit 1617121, LVS open |
| top static IR drop | 2% | 0.79% (14.2 mV), fed at the met5 strap ends | clean rebuild 8 with the ECO stage of commit 1617121 |
| top power, sustained workload | (none) | 147.5 mW (112.2 mW of it in the SRAMs) | clean rebuild 8 with the ECO stage of commit 1617121 |
| flat timing across both levels | slack at least 0, tile port budgets held | setup +0.021 ns, hold +0.050 ns, met in every mode and corner; tile budgets missed on row_* earliest (0.020 ns against 0.2, u_tile1, fast), rst_n latest (5.444 ns against 5.0), scan_* in func (runs/flat_timing_rebuild8.txt) | clean rebuild 8 with the ECO stage of commit 1617121, scripts/flat_timing.py, budgets open |
| idle power | at most 15% of the workload's | 5.6% (5.899 mW idle, 106.284 mW workload, standard cells), with the FIFO storage clock gate; 18.2% on rebuild 2, without it | clean rebuild 8 with the ECO stage of commit 1617121, scripts/idle_power.py |
| all cells of the design | about 80,000 | 88,724 | clean rebuild 8 sign-off |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass; routing, antenna, LVS and electrical open | clean rebuild 8 with the ECO stage of commit 1617121, open |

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

Closed since rebuild 2: top setup and hold (+0.021 and +0.050 ns, rebuild 8
with the ECO stage of commit 1617121); top DRC; clock-pin slew; port skew
(0.408 ns against 0.5: the ECO stage moves the cand_data registers, which sat
0.62 ns after the mean at the end of the distribution and merge gate's tree,
to two clock buffers of their own higher up the same gated branch); the
supply shorts and the SRAM-edge fault of the route (met5 keep-outs at the
macros' north and south edges and at the supply stripe end that the last
route's markers name, and a buffer moved off g_sram[0]'s edge); idle power
(5.6% against 15%, with the alignment FIFO storage behind its own clock gate,
re-applied in commit 5af6e8e); `make signoff` from a clean checkout to its
end in one call (rebuild 8, commit 3ce3687).

Open at the top: 166 slew misses at the slow corner and 5 at the typical:
six clock nets that cross the SRAM rows (a split of them, tried in the ECO
stage, made the route much worse and is off), the net to din0[31] of
g_sram[5], three link input registers with ten loads each and the scan-enable
tree among them; one met5 short between two write-unit nets where they come
up to met5 beside g_sram[2]'s west edge, which is also LVS's only short; 161
antenna nets, with the antenna round of the ECO stage off (it raised the
route's count); 31 global-route overflows, against the project's rule of none
before detailed routing; top utilization (22.0% against 44%); the tile port
budgets that flat timing misses (row_* earliest, rst_n and scan_* latest);
the top's clock tree, whose register branch carries about ten delay buffers
to match the tile's clock-port latency. signoff/pending lists every open
sign-off item with its figure. The rotated SRAMs' pins are reached in every
routed top: LVS finds no open at the SRAMs' edges, which stands in for a
detailed-route trial of one SRAM row on its own, not run.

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
