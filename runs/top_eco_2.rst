eg_finder ECO stage: route in sessions of its own, SRAM edge strips, diodes of rerouted nets
============================================================================================

Cause
-----

On clean rebuild 2 (runs/top_route_2.rst) the ECO stage's detailed route
stopped in its first round on a pin without access point, whatever the
repair did::

  [ERROR DRT-1231] Pin u_ctrl_port/staged_threshold\[0\]$_DFFE_PN0P_/RESET_B does not have access point

pin_access on the same database gives that pin three preferred access
points, and no standard-cell pin without one, so the stored access points
are not the cause. The pin's net (net1987) keeps its wires through the ECO.

Sign-off of the same top also lists 74 met4 spacing markers, two for each of
37 nets, all along the west and east edges of the SRAMs. Read from the
database (g_sram[0], pin wmask0[0] of net83): each SRAM keeps a free met4
strip 0.62 um wide between its edge and its obstruction, the pins lie in
that strip, and the router runs pin wires along it (a met4 wire at
x = 202.86 um from the pin at y = 406.8 um up to a via at 409.7 um), 0.37 um
from obstruction rectangles that it checks one at a time, each 1.04 um wide.
Sign-off merges them with the wide rectangle behind into one shape and wants
the wide-metal spacing.

Changes
-------

- flow/eg_finder/eco_route.tcl holds the ECO stage's detailed route, antenna
  round and fill; eco.tcl repairs, lays the guides, writes
  5_4_eco_guided.odb and starts eco_route.tcl in a new OpenROAD session. An
  attempt that stops on DRT-1231 writes the nets of those pins to
  5_4_eco_access_nets.txt and ends; the next session takes their wires off,
  lays new guides for them and routes again (at most ECO_ROUTE_ATTEMPTS, 5).
  If no attempt routes, the route stage's database stands in, as before.
- flow/eg_finder/sram_edges.tcl lays met4 blockages in those strips between
  the pins (each 0.5 um from a pin), 768 on the eight SRAMs, and the ECO
  stage routes again every SRAM net with a met4 wire across one (168 nets on
  rebuild 2's database).
- The ECO stage takes the diodes off every net that it routes again (930 on
  rebuild 2's database) and leaves the antenna round to lay those that the
  new route needs. The diodes left are numbered again from ANTENNA_1:
  repair_antennas names a new diode after the count of diodes, and with gaps
  in the numbers that name was taken and repair_antennas stopped on a
  segmentation fault (trial e6's antenna round; trial e9 reproduced it in a
  fresh session after removing 900 diodes, and with the diodes renumbered the
  same session inserted 1,258 diodes).
- repair_timing of the ECO stage runs without gate cloning (trial e6 below).
  The stage lists the new cells that the legalizer put more than 100 um from
  every cell on their nets.
- A route session that fails after it wrote 5_route.odb leaves that
  database (the route before antenna repair); the antenna round writes under
  a name of its own and renames.

Trials
------

All on the route database of clean rebuild 2 (5_3_fillcell.odb and its
extracted parasitics), at 8 threads except e2 (4).

========  =========================================  ==============================================
trial     ECO stage                                  route
========  =========================================  ==============================================
e2        no repair, route called again in the       18,815 violations after the first round of the
          same session after DRT-1231                second call, where 6 nets were to be routed
e3        repair (258 cells), same session again     19,710, 9,009, 8,264 after three rounds
e4        repair, second attempt in a new session    4,852, 1,328, 1,125, 227, 96 after five rounds
                                                     (stopped there)
e5        e4 and the SRAM edge strips                97 after 16 rounds (71 met4 shorts)
e6        e5 and the diodes of rerouted nets taken   56 after 16 rounds; the antenna round's
          off                                        repair_antennas stopped on a segmentation fault
e10       e6 with the diodes renumbered and no gate  296 after 14 rounds (stopped there)
          cloning
e11       e10 with no repair (5 + 168 nets routed    30 after 16 rounds; the antenna round laid 704
          again, 164 diodes taken off)               diodes, and its route stood at 154 after seven
                                                     rounds (stopped there)
e12       e10 with hold repair only (4 cells)        stopped after the first attempt, for e13
e13       setup repair by unbuffer, sizeup and       repair_timing stopped after 10 rounds on
          swap, then hold repair                     RSZ-0074 (no tree from the global routes for
                                                     u_link_align/_0841_)
e14       delay cells on failing setup paths taken   see below
          off before the incremental route (1 on
          this database), then hold repair
========  =========================================  ==============================================

A route called a second time in the session that saw DRT-1231 starts from the
half-routed state of the stopped one (e2, e3), so the second attempt runs in
a session of its own (e4 onwards). In each of e4 to e6 the first attempt
stopped on net1987 and the second routed.

e5's 71 met4 shorts lay mostly in the gap between g_sram[5] and g_sram[7]
(x = 1,890 to 1,950 um, y = 480 to 545 um), on new nets of repair buffers on
SRAM input nets that carried 7 to 18 diodes each from the route stage
(net4105: 18 diodes at x = 1,980 to 2,013 um, y = 495 to 514 um, for pin
din0[29] of g_sram[5]). The rest were the route stage's own: u_buffer_write/
net1604 across the ring of g_sram[2], and nets of row_distribution on met4
into the tile row's south edge (y = 1,125 to 1,131 um), shorted with the
tile's supply.

Sign-off of e5's route before its antenna round (variant e5b, signoff run
--only routing,antenna,slack,electrical,lvs): the met4 spacing markers along
the SRAM edges are gone (no met4 spacing line), but the route's shorts and
detours cost more than the repair gained: setup -11.07 ns (u_reset_core/
stage2 to u_gate_write's enable, a nor2_1 driving 407 fF), 765 slew and 15
capacitance misses, 47 met4 shorts, 2 LVS shorts, 175 antenna nets.

Sign-off of e6's route before its antenna round (variant e6b, same checks):
setup -8.81 ns on the same enable path. repair_timing had cloned the nor2
_13_ (at 202.86, 1,060.80 um, in the link column), and with the unchanged
cells locked the legalizer put the clones clone4142 and clone4143 on the
nearest free sites at x = 983 and 1,034 um, so the net _05_ grew from 19 um
to 1,669 um of wire (321 fF on a nor2_1). Routing: 42 met4, 4 met5 and 4 met3
shorts, all on u_buffer_write/net1604 and the row_distribution nets at the
tile row's edge, and no met4 spacing marker; 195 antenna nets, since 930
diodes went and no antenna round ran.

Trial e14 is the ECO stage as committed (commit 92de401 apart from its
antenna round, which ran with the earlier default of one round and was
stopped by hand; the stage then kept the route before it, as it does when a
route session fails after writing it). It took 1 delay cell off a failing
setup path, added hold buffers on 5 endpoints, took 164 diodes off the
rerouted nets, and routed 182 nets again; the second route attempt ended
with 30 violations after 16 rounds. Sign-off of its route (variant e14,
`signoff run --only routing,antenna,slack,electrical,lvs`, with the netlist
of rebuild 2):

==================================  ======================  ======================
item                                rebuild 2 (no ECO)      e14
==================================  ======================  ======================
setup, slow corner                  -0.863 ns               -0.863 ns
hold, worst corner                  -0.046 ns (fast)        -0.013 ns (typical)
routing markers                     84 (74 met4 spacing)    25 (no met4 spacing)
shorts in the routing check         6                       6
LVS                                 1 short                 1 short
antenna nets                        165                     171
slew / capacitance misses, slow     1,428 / 7               1,416 / 7
==================================  ======================  ======================

The 25 markers left are the route stage's own: u_buffer_write/net1604 across
the ring of g_sram[2] (met2, met3 and met5 shorts and a via4 spacing),
cfg_threshold[8], net3264 and row_distribution nets on met4 into the tile
row's south edge, and clknet_1_1_0_distribution_clk on a met5 strap (the
LVS short). Setup is unchanged, since the failing paths of this database are
link_align's own and carry no delay cell; the slew misses are the route
stage's detours, which the timing repair of the stage does not buffer.
