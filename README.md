# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_finder, routed top of rebuild 12 (final GDS, ECO stage of commit 97f6530; rebuild 13 gives the same figures)](runs/eg_finder_routed.png)

## Targets and results

Both levels give **SIGNOFF PASS**: eg_tile with 26 checks passing and
eg_finder with 29, in rebuild 13, one `make signoff` call in a fresh clone of
commit 97f6530 with an empty build folder, from the RTL through both levels'
GDS, both sign-off runs and the project's scripts (runs/top_eco_4.rst). The
project's own targets still missed are listed under "Closed and open" below:
top utilization (21.8% against 44%), global-route overflow before detailed
routing, and the tile port budgets that flat timing measures.

Rebuild 12, a fresh clone of commit a603e6f taken through the top's route
stage and then brought to commit 97f6530 for the ECO stage and everything
after it (three `make -k signoff` calls in the one clone), gave the same
sign-off figures, runs/signoff.csv and flat-timing slacks to the last digit;
its route database equals that of clean rebuild 10 (a fresh clone of commit
5c7e2a8) byte for byte. The figures below name the run that made them. CI
(`bash .ci/run`) passed in a clean clone with an empty HOME on commit 97f6530.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 18 cycles per event | 18 | bench workload (`make ci-function`) |
| fixed latency, SRAM read of row 15 to first candidate | at most 14 cycles | 13 | bench workload |
| bench runs | all pass | 10 of 10 top, 5 of 5 tile, also from random starts 1 to 30 (top) and 1 to 300 (tile) | `make ci-function`, runs/tile_signoff_2.rst |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass at both levels; tile 27 of 30 and 19 of 20 | `make ci-function`, runs/tile_mutants.rst |
| four-state reset simulation | no control output unknown after reset | pass, 1,079 clk and 269 ctrl_clk cycles checked | rebuild 13, `make reset-x` |
| tile cells (planned 17,000) | at most 1.5 x 34,000 | 18,562 | tile sign-off 5 |
| tile outline | 1:2, 50% utilization, met1 to met4 | 353.06 x 706.11 um | runs/tile_first_trials.rst |
| tile setup, ss 1.60 V 100 C, 12.5 ns, 5% OCV, 0.4 ns uncertainty | slack at least 0 | +0.616 ns (sign-off) | tile sign-off 5 |
| tile hold, fast corner | slack at least 0 | +0.049 ns (sign-off) | tile sign-off 5 |
| tile DRC, LVS, antennas, routing, slew, capacitance | clean | clean (sign-off) | tile sign-off 5 |
| tile static IR drop | 1% | passes (sign-off, fed over its met4 pins) | tile sign-off 5 |
| tile scan shift, 2 chains at 40 ns | every chain end to end | 916 and 916 flip-flops, pass | `make scan-shift-tile` on tile sign-off 5's netlist |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 26 checks (the lock check not applicable in a clone outside this checkout; it passes here), 13.71 mW | rebuild 13 (tile sign-off 7 and earlier: 27 checks with the lock) |
| top cells (planned 12,000) | at most 1.5 x 24,000 | 17,775 synthesized, 24,963 placed as sign-off counts them | rebuild 13 |
| top utilization of the area left by tiles, SRAMs and halos | 44% | 21.8%, missed: the channels and strips were widened until the top routed (22.0% before the east write channel) | rebuild 13, scripts/top_utilization.py, open |
| top global route | no overflow | 27 overflows on the route stage's second full route (33 on its first), 26% of the resources used; the detailed route resolves them | rebuild 13 (its route stage equals rebuild 10's and 12's), open |
| top scan shift, 11 chains at 40 ns | every chain end to end | 12,481 flip-flops, all 11 chains pass on the final netlist | rebuild 13, `make scan-shift` |
| top clock tree | built, timing repaired, port registers within 0.5 ns of their mean, clock-pin slew at most 150 ps | at sign-off port skew 0.169 ns (slow corner), clock-pin slew 143.3 ps (typical); the write clock gate clocked one clkbuf_16 later, clock nets over the slew limit split at their drivers, a clkbuf_16 at the clk port | rebuild 13 |
| top detailed routing | no violation | 27 after the route stage's 30 rounds; the ECO stage's two rounds each ended clean; sign-off routing check clean | rebuild 13 |
| top antennas | none | none at sign-off (68 nets on rebuild 10); the ECO stage's antenna rounds and a clkbuf_16 beside g_sram[2]'s clk0, whose long wire no diode could mend | rebuild 13 |
| top setup, ss 1.60 V 100 C, 12.5 ns | slack at least 0 | +0.114 ns (the write clock gate's enable; -0.051 ns on rebuild 10) | rebuild 13 |
| top hold | slack at least 0 | +0.043 ns (fast corner, at g_sram[2]'s addr0) | rebuild 13 |
| top slew and capacitance | Liberty's and the SDC's | no miss at any corner (181 slew misses at the slow corner on rebuild 10); worst slow-corner slew 0.41 ns at an SRAM address pin | rebuild 13 |
| top DRC and LVS | clean | clean | rebuild 13 |
| top static IR drop | 2% | 0.82% (14.7 mV), fed at the met5 strap ends on the core's west and east edges | rebuild 13 |
| top power, sustained workload | (none) | 147.7 mW (112.2 mW of it in the SRAMs) | rebuild 13 |
| flat timing across both levels | slack at least 0, tile port budgets held | setup +0.114 ns and hold +0.043 ns (func); tile budgets missed on row_* earliest (0.011 ns against 0.2, u_tile0, fast), rst_n latest (5.726 ns against 5.0), scan_* in func (latest 6.235 ns against 6.0, earliest 0.147 ns), cfg_* earliest (0.079 ns) and xchg_*_in earliest (0.190 ns) at the fast corner (runs/flat_timing_rebuild12.txt) | rebuild 13, scripts/flat_timing.py, open |
| idle power | at most 15% of the workload's | 5.6% (5.951 mW idle, 106.559 mW workload, standard cells), with the FIFO storage clock gate; 18.2% on rebuild 2, without it | rebuild 13, scripts/idle_power.py |
| all cells of the design | about 80,000 | 88,724 logic cells as sign-off counts them over all levels (16,684 at the top and 18,010 in each tile, buffers and ties aside) | rebuild 13 sign-off |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock not applicable in the clone; it passes here) | rebuild 13 |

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

Closed since rebuild 2: top hold; top DRC; clock-pin slew; port skew; the
supply shorts and met5 faults at the SRAM rows' faces (met5 straps ended 12 um
short of the rows, met5 keep-outs in the ECO stage); the SRAM write faces that
looked into the die margin (an east write channel with rows, rebuild 10); idle
power (5.6% against 15%, with the alignment FIFO storage behind its own clock
gate, re-applied in commit 5af6e8e); `make signoff` from a clean checkout to its
end in one call (rebuild 8, commit 3ce3687; rebuild 13, commit 97f6530, with
SIGNOFF PASS at both levels).

Closed in rebuilds 12 and 13, by the ECO stage of commits a603e6f, f4c287f
and 97f6530 (runs/top_eco_4.rst), with every earlier stage as in rebuild 10: top setup
(+0.114 ns; the write clock gate, whose gated registers were clocked 0.6 ns
before the registers that launch its enable, is clocked one clkbuf_16 later);
slew and capacitance (the write_clk SRAM nets and other clock nets over the
limit split at their drivers, repairs free of the platform's footprint rule, a
buffer beside each driver that has no larger size, and a second ECO round that
repairs on the first round's extracted wires); antennas (up to three antenna
rounds a round, and a buffer beside the one SRAM clock input that no diode
could mend); routing and LVS (the cells of every net that the route names kept
12 um off macro edges). The top gives SIGNOFF PASS.

Open, the project's own targets: top utilization (21.8% against 44%; the
channels and strips were widened until the top routed, since vertical wires
exist only there); 27 global-route overflows on the route stage's second full
route, against the project's rule of none before detailed routing (the
detailed route resolves them); the tile port budgets that flat timing misses
(row_*, cfg_*, scan_* and xchg_*_in earliest at the fast corner, rst_n and
scan_* latest at the slow one), though flat timing meets setup and hold across
both levels. signoff/pending lists them with their figures. Weaknesses: the
clock-pin slew is 143.3 ps against 150 at the typical corner; the top's
register tree carries about ten delay buffers to match the tile's clock-port
latency; the ECO stage now takes about 35 to 55 minutes (two rounds, each
with its antenna rounds) against about 20. The rotated SRAMs' pins are
reached in every routed top: LVS finds no open at the SRAMs' edges, which stands in for a detailed-route trial
of one SRAM row on its own, not run.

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
| `make signoff` | both levels to GDS, `signoff run --record` on each, and the scripts below |
| `make eco-tile`, `eco-top`, `eco-signoff` | the ownership-rule ECO (FLOW_VARIANT eco) on the frozen tile and top, and `signoff run` of signoff/eg_tile_eco.toml and signoff/eg_finder_eco.toml; ECO_FROZEN_TILE= and ECO_FROZEN_TOP= take the frozen results as they stand |
| `make scan-shift`, `reset-x`, `flat-timing`, `idle-power`, `top-utilization` | the project's own checks |
| `make handoff` | the hand-off views of the frozen design and the ECO in build/handoff, from what `make signoff` made (doc/integration.rst) |

Build results go to build/, which may be a link to a cache folder.
