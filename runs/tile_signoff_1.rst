eg_tile first sign-off run
==========================

``signoff run signoff/eg_tile.toml`` on the tile of trial 5 (RTL of commit
44daa1d, routed with the flow of commit a21a313) gave 26 passing checks and two
failures.

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          8 of 8 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/ss_100C_1v60: 16 pins over; worst u_isolation/place833/A 1.689 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 5 pins over; worst u_seed_test/seed_sum35[21]$_DFF_P_/Q 115.8 fF (at most 102.5)
    ERROR record       runs/signoff.csv has no row for eg_tile
    figures: synth_cells=18561 die_area_um2=2.493e+05 cell_area_um2=1.4004e+05 power_mw=13.43
             setup_slack_ns=0.36176 hold_slack_ns=0.037812

The slew and capacitance misses sit on the isolation and seed-test nets with
the largest fanout, and the shift mode shows the same pins. The flow repaired
design rules against the placement estimate with no margin, and routed
parasitics pushed these pins over. The next run gives repair a 20% slew and
capacitance margin (SLEW_MARGIN and CAP_MARGIN). The record check needs a run
with --record once the rest passes.

Every other check passed at its first run: equivalence and RTL against the
final netlist, gate-level simulation from random starts, crossings, structure,
clocks, antennas, routing, power (13.43 mW on the workload) and static IR drop
fed over the met4 pins. Nothing was waived.

Second run
----------

With 20% repair margins (commit 3564e21, run with --record) the tile again
passed 26 checks, and electrical came down to one window_sum net::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/ss_100C_1v60: 7 pins over; worst u_window_sum/_7775_/Y 1.511 ns (at most 1.486)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_window_sum/_7775_/Y 95.52 fF (at most 93.39)
    figures: setup_slack_ns=0.4809 hold_slack_ns=0.037175 power_mw=13.435 cell_area_um2=1.4013e+05

runs/signoff.csv holds this run's figures. The margins go to 35% for the next
run; an ECO stage on the routed database (repair_design and an incremental
route) is the fallback if a net still ends over its limit.

Third run
---------

With 35% margins (commit 7f85dc2) the same kind of net was over again, and the
report now named an antenna diode on it::

    fail slew/func/ss_100C_1v60: 7 pins over; worst u_window_sum/_7793_/Y 1.515 ns (at most 1.486), ANTENNA_131/DIODE 1.515 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_window_sum/_7793_/Y 95.63 fF (at most 93.39)
    figures: setup_slack_ns=0.45429 hold_slack_ns=0.034946 power_mw=13.503 cell_area_um2=1.4035e+05

The diode that antenna repair adds after global routing loads a driver that
design repair had sized before it, so a larger margin alone only moved the miss
to another window_sum net. The next run uses 50% margins; the lasting fix is a
design repair after antenna repair, or an ECO stage on the routed database.

Fourth run
----------

With 50% repair margins the tile passed every check (run with --record, whose
figures are in runs/signoff.csv)::

    SIGNOFF PASS eg_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    figures: synth_cells=18561 cell_area_um2=1.4156e+05 power_mw=13.509 setup_slack_ns=0.35288 hold_slack_ns=0.035928

The larger margin cost 0.1 ns of setup slack and 0.9% of cell area against the
third run. The antenna diodes are still placed after the last design repair,
so the margin, not a repair step, holds these nets under their limits.
