ECO stage: tie cells at the SRAMs, port-register clock, met5 keep-outs (trials e7a to e7j, rebuild 8)
=====================================================================================================

Clean rebuild 8
---------------

`make signoff` in a fresh clone of commit 3ce3687, one call, nothing brought
into the clone while it ran (build under /var/cache, 1 h 50 min). Exit 0: tile
SIGNOFF PASS (26 checks), top SIGNOFF OPEN with 24 checks passing and the same
figures as rebuild 7 to the last digit (setup +0.018 ns, hold +0.050 ns,
10 router markers, 27,780 placed cells, 2,067,036 um of wire), then scan shift,
the four-state reset simulation, flat timing (setup and hold met in every
session) and idle power (5.903 against 106.228 mW, 5.6%). This is the single
call from a clean checkout that rebuild 7 lacked.

Causes read on rebuild 7's sign-off
-----------------------------------

* Slew. Of the 246 pins over 0.75 ns at the slow corner, 66 (most of them
  antenna diodes) are on the six nets that drive din0[30] of an SRAM. That
  bit is the word's valid bit, a constant 1: synthesis drives it from one tie cell and a buf_4 of
  the write unit in the link column (u_buffer_write/_1689_ to _1701_), so the
  net to g_sram[5] runs 1.8 mm (2.70 ns at din0[30], 2.04 ns at its 34
  diodes). repair_design leaves a constant alone (report_checks finds no path
  through _1697_/X). 50 are on six clock nets, which repair_design does not
  touch: the clk0 pins of the SRAMs (0.99 to 1.09 ns) on the two write_clk
  nets below the root, whose drivers' own output is at 0.68 and 0.70 ns (the
  wire is the load), and leaf drivers of three register trees (0.75 to
  0.81 ns). 36 are on the net to din0[31] of g_sram[5] (1.44 ns), and 94 on
  nineteen more data nets: four link input registers (sdfxtp_1) with ten
  loads each, a buf_1 that the ECO repair laid 690 um from its load
  (u_buffer_write/load_slew4379, 2.99 ns, 163 fF) and the scan-enable tree
  below wire3463 (1.37 ns) among them.
* Port skew. The 34 cand_data registers (and cand_valid, cand_first) are
  clocked at the end of the distribution and merge gate's tree: 6.13 ns in the
  ECO session, against a mean of 5.76 ns over the 317 port registers of clk.
* Routing. All three nets come down from met5 where met5 meets a macro or a
  supply stripe: net2406 from a met5 wire 4.8 um inside u_tile2's south edge;
  u_buffer_write/net1102 from one 9.5 um inside g_sram[0]'s north edge, to
  reach u_buffer_write/wire1105, which stands 4.4 um above that edge where
  the channel's met4 stripes begin; u_buffer_write/net856 puts a met4-to-met5
  via on the track of a VSS stripe of the top grid, against the stripe's end
  at x 201.16 um.

Trials
------

Each trial is the ECO stage on rebuild 7's route database (at 4 threads;
the flow's ECO runs at 8), then extraction, the finish stage, GDS, the
sign-off database and `signoff run --only
routing,antenna,slack,electrical,lvs,clocks`. Trials stopped before their
sign-off give the route's violation count after the rounds named.

=====  =========================================================  ==================================
trial  change                                                     result
=====  =========================================================  ==================================
e7a    tie cell beside each SRAM or tile input on a constant;      hold repair 172 buffers (38
       clkbuf_16 half way to each group of clock sinks over        without the split); route 649
       0.62 ns; port-register clock (found no registers: delay     after 13 rounds, mostly met5
       cells were not walked through)                              shorts; stopped
e7b    e7a as a second round on rebuild 7's ECO output             route 439 after 10 rounds; stopped
e7c    split buffers beside the driver, 0.70 ns; port-register     20 split buffers, 174 hold
       clock; met5 keep-outs: 10 um bands inside every macro's     buffers; route 651 after 9
       north and south edges, 3 um past every stripe end, 0.5 um   rounds; tie cells of the tiles
       wider than the stripe                                       legalized over 1,000 um away;
                                                                   stopped
e7d    e7c without the split                                       38 hold buffers; route 149 after
                                                                   9 rounds; stopped
e7e    ties at SRAM inputs only; no split; keep-outs as wide as    route 9: net2406 and net856
       the stripe                                                  clean; net1102 now down 13 um
                                                                   inside g_sram[0]; two met5
                                                                   shorts between signal nets by
                                                                   the stripe ends at x 201 um
e7f    e7e without keep-outs                                       route 12 (the three nets, and
                                                                   the port clock's source net
                                                                   against VSS at u_tile2's north
                                                                   edge); sign-off: port skew
                                                                   0.413 ns (pass), setup
                                                                   +0.010 ns, hold +0.050 ns,
                                                                   slew 170 / 7 / 2 pins (slow /
                                                                   typical / fast), 160 antenna
                                                                   nets
e7g    e7e with one antenna round after the route                  9 before the round, 24 after
                                                                   it; the stage keeps the route
                                                                   before it
e7h    stripe-end keep-outs only within 5 um of a marker of the    route 2 (one met5 short,
       last route; cells of a net shorted against a macro moved    u_buffer_write/net922 with
       12 um off its edge (wire1105, wire1077); placement          net954, at x 202 to 205 um);
       estimates under the extracted parasitics                    sign-off: setup -0.095 ns (the
                                                                   write gate's enable), hold
                                                                   +0.008 ns, port skew 0.410 ns,
                                                                   one clock pin at 152 ps
                                                                   (typical), slew 164 / 5 / 0
e7j    e7h with a clean-up round (the report's signal nets         2 before the round, 19 to 21
       routed again after an incremental global route)             in it; stopped
=====  =========================================================  ==================================

Kept in the ECO stage (flow/eg_finder/eco.tcl): tie cells of their own for
SRAM inputs on constants, the port-register clock, the met5 keep-outs of
e7h and the edge moves. Left out: the clock-net split (code kept, off by
default, ECO_CLOCK_NET_SLEW), the placement estimates (setup miss in e7h),
the clean-up round and the antenna round (both raised the route's count).
The clock-pin rule's threshold went from 0.22 to 0.20 ns at the slow corner,
since e7h left a pin read at 0.220 ns that sign-off put at 152 ps typical.

Rebuild 8 with the ECO stage of commit ecbd443
----------------------------------------------

The ECO stage and everything after it again in rebuild 8's clone, at the
flow's 8 threads, with flow/eg_finder/eco.tcl of commit ecbd443 (the route
stage's database unchanged; the stages before the ECO kept by their stamps).
The stage printed::

  eco: 6 register clock pins over 0.20 ns of slew buffered
  eco: 34 clk port registers more than 0.300 ns after the mean of 5.761 ns on eco_port_clock_buffer_0, fed from clknet_1_1_0_distribution_clk: 6.132 to 5.374 ns predicted
  eco: u_buffer_write/wire1105 moved to (408.48, 502.66) um, 12 um clear of u_event_buffer/g_sram\[0\].u_sram/u_macro
  eco: 25 met5 keep-outs; 11 nets with met5 wires over them routed again: ...
  eco: 261 cells added, moved or resized; 694 nets changed or named; wires taken off 590

and its route went 4,063, 708, 579, 36, 16, 16, 12, 12, 12, 2, then 2 to
the end. Sign-off (SIGNOFF OPEN, 24 checks passing, read with the clocks row
still in signoff/pending): setup +0.012 ns, hold +0.048 ns; port skew
0.410 ns (pass); clock-pin slew 150.09 ps at the typical corner at
u_merge_sort/cand_data[4] (15 pins over 150 ps, all on the one new port
clock buffer); routing 2 markers, one met5 short between
u_buffer_write/net922 and net954 at (202.3 to 203.8, 729.3) um, which is
LVS's only short; no SRAM-edge fault; slew 181 / 7 / 2 pins over (slow /
typical / fast), the worst again a repair buffer laid as a buf_1 690 um from
its load (u_buffer_write/load_slew4381, 2.98 ns, 163 fF); 163 antenna nets.
The two write-unit nets are long-wire nets from the link column across
g_sram[2] on met5; both come up to met5 within 2 um west of the SRAM's edge,
where the met4 strip along the edge is blocked.

Rebuild 8 with the ECO stage of commit 1617121
----------------------------------------------

The same again with the port-register clock split into buffers of at most
18 registers and the repair's new buffers sized for their wires (11 sized,
among them u_buffer_write/load_slew4381 from buf_1 to buf_8 for 696 um of
net). The route went 4,060, 695, 580, 30, 14, 13, 13, 12, 12, 12, then 2 to
the end. `make signoff` ran to its end (exit 0; the tile's sign-off again
PASS):

* top SIGNOFF OPEN, 25 checks passing; open: routing, antenna, LVS,
  electrical. Setup +0.021 ns (the write clock gate's enable), hold
  +0.050 ns (fast corner); port skew 0.408 ns against 0.5; clock-pin slew
  127.7 ps; slew 166 / 5 / 0 pins over, no capacitance miss; routing and
  LVS: the met5 short between u_buffer_write/net922 and net954 only; 161
  antenna nets; IR drop 0.79%; 147.5 mW on the workload; 27,644 placed
  cells.
* scan shift: 11 chains, 12,481 flip-flops, pass; four-state reset
  simulation: pass; flat timing: setup and hold met in every session, tile
  budgets missed as before (runs/flat_timing_rebuild8.txt); idle power
  5.899 against 106.284 mW, 5.6%.

Trial t9: antenna repair with a ratio margin in the route stage
----------------------------------------------------------------

`make signoff` in a fresh clone of commit ecbd443 with `-ratio_margin 30`
added to both repair_antennas calls of the route stage
(flow/eg_finder/route_diodes.tcl and route_global.tcl, not committed), so
that the diodes on the global route aim at 70% of the antenna rule. The
route stage laid 5,324 and 2,614 diodes (2,687 and 1,945 without the
margin) and printed::

  route_global after repair: setup 0.009 ns, hold 0.055 ns, setup tns 0.0 ns, slew misses 318, cap misses 0
  route_global after the last antenna repair: setup -0.354 ns, hold 0.054 ns, setup tns -0.4 ns, slew misses 727, cap misses 2

Its detailed route ended with 11 violations (37 without the margin) and
113 nets over the antenna rule (160); the ECO stage of ecbd443 started at
setup -0.997 ns (-0.277). Sign-off: SIGNOFF FAIL, 22 checks passing; 126
antenna nets (161), but setup -0.231 ns at the write clock gate's enable,
port skew 0.564 ns (cand_data[11] at 5.872 ns against a mean of
5.308 ns), 275 slew misses at the slow corner (the worst at u_tile3/clk and the diodes on
its net, 1.35 ns), three met5 shorts between write-unit nets beside the
SRAM column's west edge and two met5 spacing markers that DRC reads too.
The margin is not taken: the antennas it removes come back as setup, slew
and routing misses.
