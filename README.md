# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_finder, routed top of clean rebuild 10 with the ECO stage of commit fa673b3 (final GDS)](runs/eg_finder_routed.png)

## Targets and results

The design is **not signed off**. eg_tile gives SIGNOFF PASS at its level, on
the RTL of commit ff187b4 and again in clean rebuilds 2 to 10. The top's
figures below come from clean rebuild 10 (runs/top_route_5.rst): `make
signoff` in a fresh clone of commit 5c7e2a8, one call from RTL to the top's
sign-off, which read SIGNOFF FAIL (setup -0.124 ns) and so stopped the call
before the project's scripts; the ECO stage of commit fa673b3 and everything
after it then ran again in the same clone (`make top-final`, then `make -k
signoff`), the stages before it kept by their stamps. With that stage the top
gives SIGNOFF FAIL with 24 checks passing: setup misses by 0.051 ns at the
write clock gate's enable, and routing (one net, u_buffer_write/net2135,
through g_sram[0]'s north face), LVS (that net's fault at the macro's edge),
antenna (68 nets, 161 on rebuild 8) and electrical (181 slew misses at the
slow corner) stay open; signoff/pending now lists the setup miss too, with its
cause, and a second sign-off run of the same layout at commit 23e62dd, which
read those rows, gives SIGNOFF OPEN with 25 checks passing (the record check
among them). Rebuild 10 brought the east write channel of the plan into the
floorplan (the die is 2,065.86 x 1,985.64 um, 29 um wider) and load-end
buffers on long nets. Rebuild 8 with the ECO stage of commit 1617121 had read
SIGNOFF OPEN with 25 checks passing (setup +0.021 ns) and 161 antenna nets;
its figures are in runs/top_eco_3.rst. Figures below name the run that made
them. CI (`bash .ci/run`) passed in a clean clone with an empty HOME on commit
fa673b3.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 18 cycles per event | 18 | bench workload (`make ci-function`) |
| fixed latency, SRAM read of row 15 to first candidate | at most 14 cycles | 13 | bench workload |
| bench runs | all pass | 10 of 10 top, 5 of 5 tile, also from random starts 1 to 30 (top) and 1 to 300 (tile) | `make ci-function`, runs/tile_signoff_2.rst |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass at both levels; tile 27 of 30 and 19 of 20 | `make ci-function`, runs/tile_mutants.rst |
| four-state reset simulation | no control output unknown after reset | pass, 1,079 clk and 269 ctrl_clk cycles checked | clean rebuild 10 with the ECO stage of commit fa673b3, `make reset-x` |
| tile cells (planned 17,000) | at most 1.5 x 34,000 | 18,562 | tile sign-off 5 |
| tile outline | 1:2, 50% utilization, met1 to met4 | 353.06 x 706.11 um | runs/tile_first_trials.rst |
| tile setup, ss 1.60 V 100 C, 12.5 ns, 5% OCV, 0.4 ns uncertainty | slack at least 0 | +0.616 ns (sign-off) | tile sign-off 5 |
| tile hold, fast corner | slack at least 0 | +0.049 ns (sign-off) | tile sign-off 5 |
| tile DRC, LVS, antennas, routing, slew, capacitance | clean | clean (sign-off) | tile sign-off 5 |
| tile static IR drop | 1% | passes (sign-off, fed over its met4 pins) | tile sign-off 5 |
| tile scan shift, 2 chains at 40 ns | every chain end to end | 916 and 916 flip-flops, pass | `make scan-shift-tile` on tile sign-off 5's netlist |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks, 13.71 mW with the new list-order events) | tile sign-off 7 (the tile rebuilt by this flow, figures as sign-off 6) |
| top cells (planned 12,000) | at most 1.5 x 24,000 | 17,775 synthesized, 24,720 placed as sign-off counts them | clean rebuild 10 with the ECO stage of commit fa673b3 |
| top utilization of the area left by tiles, SRAMs and halos | 44% | 21.8%, missed: the channels and strips were widened until the top routed (22.0% before the east write channel) | clean rebuild 10, scripts/top_utilization.py, open |
| top global route | no overflow | 27 overflows on the route stage's second full route (33 on its first), 26% of the resources used; the detailed route resolves them | clean rebuild 10, open |
| top scan shift, 11 chains at 40 ns | every chain end to end | 12,481 flip-flops, all 11 chains pass on the final netlist | clean rebuild 10 with the ECO stage of commit fa673b3, `make scan-shift` |
| top clock tree | built, timing repaired, port registers within 0.5 ns of their mean, clock-pin slew at most 150 ps | at sign-off port skew 0.201 ns, clock-pin slew 127.2 ps with the ECO stage's nine clock-pin buffers | clean rebuild 10 with the ECO stage of commit fa673b3 |
| top detailed routing | no violation | 27 after the route stage's 30 rounds, 6 after the ECO stage's route; sign-off: 5 markers on one net, u_buffer_write/net2135, which comes down through g_sram[0]'s met2 to met4 13 um inside its north face; no met5 short since the regular met5 straps end 12 um short of the SRAM rows (rebuild 9: 4 markers at the strap ends) | clean rebuild 10 with the ECO stage of commit fa673b3, open |
| top antennas | none | 68 nets over the rule after 677 diodes laid on the global route (rebuild 8: 161 after 4,632) | clean rebuild 10 with the ECO stage of commit fa673b3, open |
| top setup, ss 1.60 V 100 C, 12.5 ns | slack at least 0 | -0.051 ns, 2 endpoints, both the write clock gate's enable (rebuild 8: +0.021 ns) | clean rebuild 10 with the ECO stage of commit fa673b3, open |
| top hold | slack at least 0 | +0.011 ns (fast corner) | clean rebuild 10 with the ECO stage of commit fa673b3 |
| top slew and capacitance | Liberty's and the SDC's | 181 slew misses at the slow corner, 3 at the typical, none at the fast; no capacitance miss; the worst are the SRAMs' clk0 pins (1.37 ns) (rebuild 8: 166, 5 and 0) | clean rebuild 10 with the ECO stage of commit fa673b3, open |
| top DRC and LVS | clean | DRC clean; LVS: one fault at g_sram[0]'s edge (the routing check's net2135), no short | clean rebuild 10 with the ECO stage of commit fa673b3, LVS open |
| top static IR drop | 2% | 0.81% (14.6 mV), fed at the met5 strap ends on the core's west and east edges | clean rebuild 10 with the ECO stage of commit fa673b3 |
| top power, sustained workload | (none) | 146.9 mW (112.2 mW of it in the SRAMs) | clean rebuild 10 with the ECO stage of commit fa673b3 |
| flat timing across both levels | slack at least 0, tile port budgets held | setup -0.051 ns (func, slow; the enable above), hold +0.011 ns; tile budgets missed on row_* earliest (0.005 ns against 0.2, u_tile2, fast), rst_n latest (5.505 ns against 5.0), scan_* in func, cfg_* and xchg_*_in earliest at the fast corner (runs/flat_timing_rebuild10.txt) | clean rebuild 10 with the ECO stage of commit fa673b3, scripts/flat_timing.py, open |
| idle power | at most 15% of the workload's | 5.4% (5.710 mW idle, 105.687 mW workload, standard cells), with the FIFO storage clock gate; 18.2% on rebuild 2, without it | clean rebuild 10 with the ECO stage of commit fa673b3, scripts/idle_power.py |
| all cells of the design | about 80,000 | 88,724 | clean rebuild 10 with the ECO stage of commit fa673b3 sign-off |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass (SIGNOFF OPEN, 25 pass, in a second run at commit 23e62dd with the setup miss's pending row); slack, routing, antenna, LVS and electrical open | clean rebuild 10 with the ECO stage of commit fa673b3, open |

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

Closed since rebuild 2: top hold; top DRC; clock-pin slew; port skew (0.201
ns against 0.5 on rebuild 10); the supply shorts and met5 faults at the SRAM
rows' faces (met5 straps ended 12 um short of the rows, met5 keep-outs in the
ECO stage); the SRAM write faces that looked into the die margin (an east
write channel with rows, rebuild 10); idle power (5.4% against 15% on rebuild
10, with the alignment FIFO storage behind its own clock gate, re-applied in
commit 5af6e8e); `make signoff` from a clean checkout to its end in one call
(rebuild 8, commit 3ce3687). Top setup was met on rebuilds 7 and 8 (+0.021 ns)
and is open again on rebuild 10 (below).

Open at the top: setup -0.051 ns at the write clock gate's enable, a path from
the link FIFOs' read pointers that starts after 5.4 ns of register-tree
latency and ends at a gate clocked at 1.6 ns, and whose load-end buffers the
ECO stage takes off (-0.127 ns with fewer taken off); 181 slew misses at the
slow corner and 3 at the typical, led by the SRAMs' clk0 pins on the write_clk
nets, which no repair touches (a split of them, tried in the ECO stage, made
the route much worse and is off); one net, u_buffer_write/net2135, that comes
down through g_sram[0] 13 um inside its north face, which is also LVS's only
fault; 68 antenna nets, with the antenna round of the ECO stage off (it raised
the route's count); 27 global-route overflows, against the project's rule of
none before detailed routing; top utilization (21.8% against 44%); the tile
port budgets that flat timing misses (row_*, cfg_*, scan_* and xchg_*_in
earliest, rst_n and scan_* latest); the top's clock tree, whose register
branch carries about ten delay buffers to match the tile's clock-port latency.
signoff/pending lists every open sign-off item with its figure. The rotated
SRAMs' pins are reached in every routed top: LVS finds no open at the SRAMs'
edges, which stands in for a detailed-route trial of one SRAM row on its own,
not run.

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
