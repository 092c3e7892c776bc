eg_tile sign-off on the reset fix
=================================

Bench runs from random start states found that a clock gate whose enable starts
low stays off through a reset that has no falling edge, so the flip-flops
behind it keep their start values (review case E7). The fix holds every gate on
while the core reset is asserted, the tile's own gate included, and so changes
the tile RTL (commit ff187b4). The tile was rebuilt from synthesis with the
flow of commit 507abef at 6 threads.

The first rebuild stopped in detailed placement::

    Violation in u_sort_list/_4684_
    [INFO DPL-0312] Found 1 edge spacing violations and 1 padding violations.
    [ERROR DPL-0033] detailed placement checks failed.

The placement improver moves cells without regard to the padding that the list
multiplexer cells carry, and check_placement then stops the stage. The tile now
places without the improver (ENABLE_DPO = 0), as the top already did.

``signoff run signoff/eg_tile.toml --record`` then passed every check::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          8 of 8 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=18562 cell_area_um2=1.4162e+05 power_mw=13.576
             setup_slack_ns=0.61601 hold_slack_ns=0.049012
    SIGNOFF PASS eg_tile: 27 passed

==================  ============  =============
figure              sign-off 4    this run
==================  ============  =============
synthesized cells   18,561        18,562
setup slack, ss     +0.353 ns     +0.616 ns
hold slack, ff      +0.036 ns     +0.049 ns
cell area           141,557 um2   141,620 um2
power, workload     13.51 mW      13.58 mW
==================  ============  =============

The setup gain comes with the placement change, not with the RTL change, which
adds one OR input to the gate enable. The timing views (slow, typical and fast,
each written in a session of its own from extracted parasitics of its corner's
rules) and the abstract LEF, with gate area on every input, were written from
this database. The mutant survivors are those of the earlier runs (10 and 98
among them), within the bars. runs/signoff.csv holds the new figures.
