eg_finder route stage with repair on the global route
=====================================================

Cause
-----

On the clean rebuild of commit c9cfb91 (variant rel, runs/top_eco_1.rst)
nothing repaired timing after the clock tree: the tree's repair reached
-1.38 ns setup (scan_out[0] alone) and -0.06 ns hold at placement parasitics,
the global route stood at -1.38 and -0.79 ns, and sign-off read -1.86 and
-0.87 ns. Its worst paths show why (variant rel sign-off, ss corner):

- hold, u_link_align/g_link[1].u_fifo/storage[5][9] to aligned_data[46] SCD:
  launch clock 5.34 ns, capture clock 7.15 ns. The capture leaf
  clkbuf_leaf_0_write_clk_regs takes 1.88 ns, most of it the wire from
  clkbuf_3_1__f_write_clk_regs at (610, 1042) um to ten leaf buffers in the
  link column at x = 100 to 190 um.
- that wire is 2,771 um long, 1,593 um of it on met2 (from the DEF of
  6_final); the tree's other long nets alike (clknet_0_write_clk_regs 2,199 um,
  1,770 on met2; clknet_2_1_0_read_clk_regs 3,275 um, 2,093 on met2). The
  placement estimate gives clocks the resistance of met3 and met4, which is
  about a sixth of met2's a micron.
- setup, u_config_sync/configured to u_link_align/g_link[0].u_fifo/
  write_pointer[1]: 12.8 ns of data path through the alignment decision
  across the 20 links, launched 0.8 ns later than captured.

So the timing seen by every repair before the route did not hold on the
routed wires, and the one repair after it (the ECO stage) then had to reroute
thousands of nets.

Changes (commits 32f6a7d and 5b3375c)
-------------------------------------

- flow/eg_finder/route_global.tcl repairs design rules, setup and hold on the
  global route's parasitics, inside an incremental route that allows
  congestion, then places antenna diodes on the global route
  (ROUTE_ANTENNA_ITERATIONS = 3). Without -allow_congestion at the start of
  the incremental route, repair_design stopped on GRT-0232 (trials x1 and x2).
- repair_design of the place stage buffers the scan enable
  (scan_enable_free.tcl and scan_enable_held.tcl lift and restore its
  constant): the port net went from 166 loads to 4.
- func.sdc: the chain ports carry 5 ns in function (the tester's 10 ns stays
  in shift). scan_out[0] (-1.38 ns) and u_tile1/scan_in[0] (-1.06 ns on x3's
  global route) were the worst endpoints, where no repair helps; the tile's
  own function constraints give its scan_in pins 6 ns.

Trials
------

x1 and x2 ran from synthesis of the clean rebuild's netlist at 7 threads,
with the place stage's scan enable change; x3 took x2's tree.

==========  ===========================  ===============================  ========================
trial       change                       global route, before repair      result
==========  ===========================  ===============================  ========================
x1          tree with -apply_ndr half    -1.529 / -0.464 ns, 23 overflow  repair stopped, GRT-0232
x2          global route                 -1.543 / -0.500 ns, 19 overflow  repair stopped, GRT-0232
            -resistance_aware
x3          x2's tree, default route,    -1.529 / -0.464 ns               see below
            congestion allowed in the
            repair's incremental route
==========  ===========================  ===============================  ========================

Neither the non-default rule on half the tree nor the resistance-aware layer
assignment changed the global route's timing by more than 0.02 ns, so the
flow keeps neither.

x3, with the chain inputs still at 10 ns::

    route_global after repair: setup -1.060 ns, hold -0.240 ns, setup tns -113.2 ns, slew misses 300, cap misses 1
    [INFO ANT-0002] Found 43 net violations.
    route_global: 2719 antenna diodes placed on the global route
    route_global after antenna repair: setup -0.723 ns, hold -0.065 ns, setup tns -108.0 ns, slew misses 955, cap misses 5

Its detailed route at 7 threads went 19,023, 8,909, 8,314 violations in its
first rounds and stood at 25 after about 30 rounds, so the diodes laid on
the global route did not stop the router, as they had after the detailed
route (DRT-0352).

Clean rebuild 2
---------------

`make signoff` ran in a fresh clone with an empty build folder (tile stages
at 6 threads, top stages at 8). The clone was started at commit 32f6a7d and
brought forward, while it ran, to the commits that followed (5b3375c: the
chain inputs' budget, before the top was synthesized again; 4b2f01d: the ECO
stage's bounds, before that stage started). The tile's inputs did not change
between them.

=====================  ========  ==================================================
stage                  finished  result
=====================  ========  ==================================================
tile, synthesis to     00:47     SIGNOFF PASS eg_tile, same figures as tile sign-off
abstract, sign-off               7 (setup +0.616 ns, hold +0.049 ns, 13.71 mW)
top synthesis          01:00     17,767 cells
top tree               01:08     setup -0.23 ns, hold +0.05 ns at placement parasitics
top global route       01:31     see below, 35 overflows
top detailed route     02:56     13 violations after 64 rounds
top ECO                03:05     stopped, see below
=====================  ========  ==================================================

The route stage's own figures (flow/eg_finder/route_global.tcl)::

    route_global first route: setup -2.241 ns, hold -0.458 ns, setup tns -349.3 ns, slew misses 1427, cap misses 29
    route_global after repair: setup -0.127 ns, hold 0.051 ns, setup tns -1.8 ns, slew misses 306, cap misses 3
    route_global: 2611 antenna diodes placed on the global route
    route_global after antenna repair: setup -0.127 ns, hold 0.059 ns, setup tns -1.8 ns, slew misses 964, cap misses 6

The detailed route went 18,815, 8,869, 7,686, 1,577, 439 violations in its
first rounds, 85 after 10, 22 after 30 and 13 after 64 (8 met4 and 4 met5
shorts, 1 met5 spacing): u_buffer_write/net1604 across the ring of g_sram[2],
and three nets over met5 straps. The diodes laid on the global route did not
stop it.

The ECO stage read the extracted parasitics::

    eco before: setup -0.863 ns, hold -0.047 ns, tns -124.110 ns, slew misses 1428, cap misses 7
    eco: 258 cells added, moved or resized; 717 nets changed or named; wires taken off 645
    [ERROR DRT-1231] Pin u_ctrl_port/staged_threshold\[0\]$_DFFE_PN0P_/RESET_B does not have access point

The flip-flop named (sdfrbp_2 at 376.28, 1838.72 um in the route stage's
database) lies under no blockage; whether the repair resized or moved it, or
a neighbour, was not found out. `make signoff` stopped there. The stage now
leaves the route stage's database when its route fails (commit 0915f36); with
it, the ECO stage (which failed the same way), extraction, finish, GDS and the
sign-off database were run in the clone by the commands of their make recipes,
not by `make`, because the stamps of that commit hashed the whole
flow/eg_finder folder and would have rebuilt the top from its floorplan
(commit b3bf01e gives the late stages' scripts to those stages alone). So
the top of rebuild 2 is the route stage's database, repaired on the global
route and not after the detailed route.

Between the global route's estimate after repair (-0.127 ns) and the
extracted route (-0.863 ns) the setup moved by 0.74 ns. The nets that the
detailed route laid far round account for the worst slews: cfg_threshold[3]
runs 514 um of met2 from the link column (815 fF, 9.3 ns at u_tile0), and a
scan-enable bin net in row_distribution reaches 5.5 ns.

Sign-off of rebuild 2
---------------------

With finish, GDS and the sign-off database done, `signoff run
signoff/eg_tile.toml --record` gave SIGNOFF PASS in the clone. The first top
run beside it failed levels and one LVS item, because the tile's report was
being rewritten while the top read it; run again after the tile, with the
pending rows of this record (runs/top_signoff_rebuild2.txt holds the lines)::

    SIGNOFF OPEN eg_finder (not signed off): 23 passed; open: routing, antenna,
    drc, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, faults, record

==========================  ======================  ======================
item                        variant rel             rebuild 2
==========================  ======================  ======================
setup, slow corner          -1.856 ns, 233 ends     -0.863 ns, 232 ends
setup TNS                   -344 ns                 -124 ns
hold, worst corner          -0.867 ns (slow)        -0.046 ns (fast)
slew misses, slow corner    5,278                   1,428
capacitance misses, slow    44                      7
antenna nets                606                     165
router's markers            87                      84 (74 met4 spacing)
DRC markers                 1                       1
LVS                         1 short                 1 short
static IR drop              0.81%                   0.81%
power, workload             151.3 mW                151.5 mW
==========================  ======================  ======================

The project's own checks, run in the clone by make: `make scan-shift` passes
(11 chains, 12,481 flip-flops), `make reset-x` passes (1,079 clk and 269
ctrl_clk cycles), top utilization is 23.1%, flat timing gives the top's own
slack and misses three tile port budgets (runs/flat_timing_rebuild2.txt),
and idle power is 18.2% (19.38 of 106.45 mW).

ECO trial e1
------------

The ECO stage run again on rebuild 2's route database in the project's own
build, with `pin_access` before its detailed route, since a resized cell
keeps its name and the database keeps the route stage's access points. The
same DRT-1231 on the same pin followed, so that was not the cause, and the
change was not kept. A third run stopped just before that route and listed
the flip-flop and its neighbours within 3 um: none was resized, moved or
added by the repair (same masters and places as before it), and the
flip-flop's reset net (net1987) kept its wires. A fourth run left the repair
out altogether (no cell changed, only the 5 nets that the route stage's
report names rerouted, 2 route iterations) and stopped on the same pin
(DRT-1231). So the ECO stage's detailed route fails on this database
whatever the repair does, where the same stage routed the database of
variant rel (trials c1 and c2); the cause lies in how the detailed router
takes pin access on this partly routed database (one difference is the 2,611
diodes laid on the global route), and was not found.
