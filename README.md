# eg_finder

eg_finder is the electron/photon cluster finder of a calorimeter trigger card, on
sky130 (sky130hd cells and sky130 SRAM macros) at 80 MHz. It takes 20 link columns
of tower words, holds 16 events in eight SRAMs, finds clusters in four copies of
one hardened tile partition (eg_tile) and streams the 12 highest candidates of
each event. The design is described in doc/specification.rst, its ports and
registers in doc/interface.rst, and the review of its plan in
doc/design_review.rst.

![eg_tile, routed](runs/eg_tile_routed.png)

## Targets and results

Figures come from the tree of commit 6db2abe and the runs named in the last column (records
in runs/). The design is **not signed off**. The eg_tile partition gives SIGNOFF PASS at
its level (runs/tile_signoff_1.rst, fourth run); the top has been placed in
trials but not routed, and has had no whole sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 18 cycles per event | 18 | bench workload (`make ci-function`) |
| fixed latency, SRAM read of row 15 to first candidate | at most 14 cycles | 13 | bench workload |
| bench runs | all pass | 10 of 10 top, 5 of 5 tile, and the top at LIST_DEPTH 4 and 8 | `make ci-function`, `make depths` |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | pass at both levels | `make ci-function` |
| tile cells (planned 17,000) | at most 1.5 x 34,000 | 18,561 | runs/tile_first_trials.rst |
| tile outline | 1:2, 50% utilization, met1 to met4 | 353.06 x 706.11 um, 50.3% of the synthesized area | runs/tile_first_trials.rst |
| tile setup, ss 1.60 V 100 C, 12.5 ns, 5% OCV, 0.4 ns uncertainty | slack at least 0 | +0.353 ns (sign-off) | runs/tile_signoff_1.rst, fourth run |
| tile hold, fast corner | slack at least 0 | +0.036 ns (sign-off) | fourth tile sign-off run |
| tile DRC, LVS, antennas, routing | clean | clean (sign-off) | fourth tile sign-off run |
| tile static IR drop | 1% | passes (sign-off, fed over its met4 pins) | fourth tile sign-off run |
| tile slew and capacitance | Liberty limits | pass, with 50% repair margins | fourth tile sign-off run |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks) | fourth tile sign-off run |
| top cells (planned 12,000) | at most 1.5 x 24,000 | 17,833 synthesized | runs/top_first_trials.rst |
| top utilization of the area left by tiles, SRAMs and halos | 44% | 47.4% | top trial 2 |
| top setup at placement, slow corner | slack at least 0 | -0.10 ns (estimate, typical-only SRAM view) | top trial 2 |
| top global route | no overflow | 116,778 overflow, mostly over the macros | top trial 2, open |
| idle power | at most 15% of the workload's | not measured | open |
| top static IR drop | 2% | not measured | open |

## Closed and open

Closed: the specification, interface and review table; the full-size RTL of both
levels; the reference model and the benches (every run passes, with the
throughput and latency above); coverage and mutants at both levels; the ECO trial
(`make eco-trial`: the 3x5 ownership rule as a patch needs no new flip-flop); the
tile from RTL to GDS with scan, clock gating and its power grid, signed off at
its level (SIGNOFF PASS, 13.5 mW on the workload).

Open: the top's placement by region and its routing, since global routing
of the first trials overflowed over the tiles and SRAMs and `make top-place`
with the committed region set-up stops in detailed placement (DPL-0036, the
link FIFOs do not fit the link column); the top's clock tree,
GDS and sign-off; flat timing across both levels; the scan shift simulation; the
four-state reset simulation; idle power; the detailed-route trial of an SRAM row;
RTL freeze.

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts ($FLOW_HOME), Verilator, Icarus Verilog, KLayout, the
sky130A PDK ($PDK_ROOT) and the `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS counts as signed off. pytest comes from PyPI.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, generated cases up to date, lock, design, bench, coverage and mutants at both levels, tile flow through placement with its checks, early sign-off of the placed tile |
| `make cases` | writes tests/cases from model/gen_cases.py |
| `make depths` | top bench at LIST_DEPTH 4 and 8 |
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-abstract` | tile stages, each redone only when the content of its inputs changes |
| `make top-synth`, `top-place`, `top-utilization` | top stages |

Build results go to build/, which may be a link to a cache folder.
