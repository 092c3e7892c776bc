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

Figures are from commit 44daa1d and the runs named in the last column. The
design is **not signed off**: no level has been through a whole `signoff run`
yet, and the top has not been routed.

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles per event | at most 18 | 18 | bench workload, `signoff --only bench` |
| latency, SRAM read of row 15 to first candidate | at most 14 cycles | 13 | bench workload |
| bench runs | all pass | 10 of 10 top, 5 of 5 tile | `make ci-function` |
| coverage, lines and branches | 90% | passes at both levels | `make ci-function` |
| mutants caught | 85% of 30, 70% of 20 in control | passes at both levels | `make ci-function` |
| tile cells (planned 17,000) | at most 1.5 x 34,000 | 18,561 synthesized | runs/tile_first_trials.rst |
| tile outline | 1:2, 50% utilization | 353.06 x 706.11 um, 50.3% of synthesized area | runs/tile_first_trials.rst |
| tile setup, slow corner, 12.5 ns | slack at least 0 | +0.36 ns at global route (flow estimate) | runs/tile_first_trials.rst, trial 5 |
| tile hold, fast corner | slack at least 0 | +0.10 ns after the clock tree (flow estimate) | trial 5 |
| tile routing, met1 to met4 | no overflow, no violation | 0 overflow, 0 violations | trial 5 |
| top cells (planned 12,000) | at most 1.5 x 24,000 | about 11,650 (RTL synthesis) | top RTL check |
| top utilization of the area left | 44% | 47.4% | runs/top_first_trials.rst, trial 2 |
| top setup, slow corner, placed | slack at least 0 | -0.10 ns (estimate) | trial 2 |
| top global route | no overflow | 116,778 overflow | trial 2 |
| idle power | at most 15% of workload power | not measured | |
| static IR drop | 1% tile, 2% top | not measured | |
| DRC, LVS, antennas, sign-off timing | clean | not run | |

## Closed and open

Closed: the specification, the review table, the full-size RTL of both levels,
the reference model, the benches (all runs pass, with the throughput and latency
figures above), coverage and mutants at both levels, the tile flow from RTL to
detailed routing with scan, clock gating and a power grid.

Open: the top's placement by region and its routing (the first trial's global
route overflowed over the macros), the tile abstract for the top, sign-off runs
of both levels in both modes, flat timing, the scan shift simulation, the
four-state reset simulation, idle power, IR drop, the detailed-route trial of an
SRAM row, the ECO trial patch, and RTL freeze.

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
