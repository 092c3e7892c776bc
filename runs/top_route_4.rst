Route stage in two sessions, wider distribution strip, storage gate (rebuilds 5 and 6)
======================================================================================

Rebuild 5 (commits 993330d to 166fe9d, stopped in its route stage)
------------------------------------------------------------------

`make signoff` in a fresh clone, brought forward while it ran to the
commits that changed the route stage (the tile and the top up to its clock
tree came out as in rebuild 4: tile SIGNOFF PASS, 26 checks; the top after its
tree +0.09 ns setup, +0.05 ns hold). The route stage now laid the antenna
diodes first and repaired timing after them::

  route_global first route: setup -0.690 ns, hold -4.201 ns, setup tns -3.0 ns, slew misses 1338, cap misses 25
  route_global: 2816 antenna diodes placed on the global route
  route_global after antenna repair: setup -1.045 ns, hold -2.557 ns, setup tns -4.0 ns, slew misses 2371, cap misses 24
  [ERROR EST-0104] inconsistent parasitics state

repair_design stopped on EST-0104 when its incremental route started after
the antenna repair, and did so again after a second full global route in the
same session (trial t6b below). Since commit b8c051f the route stage runs
in two sessions: route_diodes.tcl (first route, antenna diodes, database
5_0_grt_diodes.odb) and route_global.tcl (full route of that database, timing
repair, a last antenna round).

The first route's hold miss is the write_clk detour of rebuild 4 again. A
count of the first route's guides per 6.9 um gcell (the number of nets whose
guide covers it, an upper bound of the demand) gave, in the distribution strip
above the two west SRAMs (x 400 to 1,000 um, y 1,014 to 1,118 um), up to 15
nets on met3 where a gcell has 10 tracks (8 after the layer adjustment), up to
32 on met1 (20 tracks, 10 after adjustment) and up to 29 on met2 (15 tracks).
The write_clk tree's trunk buffers stand in that strip, and the guides of its
trunk nets leave it: clknet_2_1_0_write_clk_regs, whose three pins lie at y
1,018 um between x 585 and 1,025 um, ran up met2 through the tile row to the
north strip at y 1,911 um and back (3,064 um of guide for 442 um between its
pins on rebuild 4; 2,580 um of wire in rebuild 4's detailed route), and
clknet_0_write_clk_regs went the same way.

Trials t6a and t6b (distribution strip 151.4 um, was 110)
---------------------------------------------------------

Both are the whole flow from synthesis in fresh clones (top at 4 threads,
the tile abstract of rebuild 5), with the distribution strip six gcells
higher; t6b also carries the alignment FIFO storage clock gate again (commit
fa7c80c). The top utilization of t6b's placed design is 22.0% (scripts/
top_utilization.py).

==================================  ====================  ====================
item                                t6a                   t6b (storage gate)
==================================  ====================  ====================
after the clock tree                +0.01 / +0.05 ns      -0.34 / +0.05 ns
first global route                  -1.098 / -0.019 ns    -0.875 / -0.133 ns
after the antenna diodes            -1.098 / -0.019 ns    -0.833 / -0.067 ns
second session, route with diodes   not run               -0.716 / -0.098 ns
after the timing repair             not run               0.000 / +0.047 ns
after the last antenna round        not run               +0.001 / +0.041 ns
==================================  ====================  ====================

Setup (slow corner) and hold (worst over the corners) as the stage prints
them. t6b's worst path after its tree is the enable of u_gate_write
(-0.34 ns). Its first route overflowed 28 times in all (43 in rebuild 5's),
and its slew misses went from 1,949 to 208 in the repair and to 346 after
the last antenna round, with no capacitance miss. The first session laid
2,687 diodes (and 322 jumpers); the second session's full route drops the
jumpers and lays some nets anew, and 379 nets were over the rule on it; the
last round added 1,945 diodes and left 50. A second session that read the
first session's guides back (read_guides) got no parasitics from them
(GRT-0008), and repair_design then stopped on RSZ-0074.

With no data activity at placement parasitics (slow corner, rebuild 5's tree),
OpenSTA gave 43.2 mW for the top's cells, 6.0 mW of them in the 2,080 storage
flip-flops; this was the reason to take the storage gate again.

Rebuild 6 (commit 1968b8b, route stage of 61eb7d5)
--------------------------------------------------

`make signoff` in a fresh clone of commit 1968b8b (tile at 6 threads, top at
8), brought forward to commit 61eb7d5 during its top placement, before the
route stage started; the commits between change only the route stage's
scripts.

=============================  ==============================================
stage                          result
=============================  ==============================================
tile                           SIGNOFF PASS eg_tile, 26 checks
top synthesis                  17,775 cells
top after the clock tree       setup -0.34 ns (u_gate_write enable), hold +0.05 ns
route stage, global route      as trial t6b: +0.001 / +0.041 ns after the last
                               antenna round, 4,632 diodes, 31 overflows on
                               the second session's full route
detailed route                 17,970 violations after the first round, 37
                               after the 30th, 32 minutes
ECO stage (repair timing)      before: setup -0.277 ns, hold -0.006 ns, 1,052
                               slew misses (extracted); 38 cells and 80 nets
                               changed; its route ended at 11 violations
top sign-off                   SIGNOFF FAIL, 22 checks pass (below)
=============================  ==============================================

The top's sign-off run (runs/top_signoff_rebuild6.txt)::

  SIGNOFF FAIL eg_finder (not signed off): 22 passed; failed: drc, clocks; open: routing, antenna, lvs, slack, electrical

- drc failed only on its pending row: DRC is clean, and the row of rebuild 2
  (one m5.2 marker) was left with nothing under it. The row is gone now.
- clocks: port skew 0.621 ns against 0.5 at the slow corner (the 34 cand_data
  registers of merge_sort at 5.79 to 5.84 ns, the 280 link input registers
  at 5.33 to 5.52 ns), and four register clock pins over 150 ps at the
  typical corner (u_buffer_read/sram_valid 501 ps, at the end of
  clknet_2_1_0_read_clk_regs, 1,375 um of wire). It had no pending row, so
  the verdict is FAIL and `make signoff` stopped there.
- routing: 10 markers on 3 nets: u_buffer_write/net1102 into the pin
  geometry of g_sram[0] at (434.0, 481.1) um on met2 to met4, net2406 (to
  u_tile2/cfg_fraction[1]) against the tile's VDD met4 pin at its south
  edge, and u_buffer_write/net856 against a VSS met5 strap at (201.0,
  705.5) um. lvs finds the same two shorts and one fault at the SRAM's edge.
- slack: setup -0.283 ns on the enable of u_gate_write from the link_align
  FIFO read pointers (4 endpoints); the gate takes its clock near the root,
  1.50 ns after the edge, the pointers 5.75 ns after it. Hold passes
  (+0.048 ns).
- electrical: 1,055 pins over the slew limit at the slow corner (worst
  din0[30] of g_sram[5] and g_sram[6], 2.71 ns), one over capacitance.
- antenna: 160 nets over the rule.

The project's checks were then run by their make targets in the clone
(`make scan-shift reset-x top-utilization flat-timing idle-power`). The
top-utilization target placed the top again, since the place stage's stamp
had been taken before the clone was brought forward (the same database, at
the same thread count); the figures come from the run's own databases.

- scan shift at 40 ns: eg_tile 2 chains, 1,832 flip-flops; eg_finder 11
  chains, 12,481 flip-flops; all pass.
- four-state reset simulation: pass, 1,079 clk and 269 ctrl_clk cycles.
- top utilization 22.0%.
- flat timing (runs/flat_timing_rebuild6.txt): setup -0.283 ns, as at the
  top alone; no hold miss at either corner. Tile port budgets missed:
  row_* earliest 0.054 ns (slow) and 0.017 ns (fast) against 0.2 ns at
  u_tile1, rst_n latest 5.459 ns against 5.0 ns, scan_* latest 6.711 ns
  against 6.0 ns and earliest -0.247 ns in func, xchg_*_in earliest 0.080 ns
  at the fast corner.
- idle power: standard-cell power with all links idle 5.891 mW against
  106.186 mW in the sustained workload, 5.5% (target at most 15%; 18.2% on
  rebuild 2, without the storage gate).

ECO trials e6a and e6b on rebuild 6's route database
----------------------------------------------------

Both run the ECO stage's recipe on a copy of the route stage's database and
its extracted parasitics, at 4 threads (rebuild 6 ran its ECO at 8), and
then the finish stage and the sign-off checks routing, antenna, slack,
electrical, lvs and clocks.

==========================  ======================  ======================
item                        e6a: ECO_REPAIR=all     e6b: timing, with the
                                                    clock-pin buffers
==========================  ======================  ======================
cells / nets changed        214 / 630               40 / 83
route violations            11                      11
setup, slow corner          +0.025 ns               -0.292 ns, 4 endpoints
hold, fast corner           +0.047 ns               +0.050 ns
slew misses, slow corner    252                     1,052
capacitance misses          1 (a new load_slew      1 (u_row_distribution/
                            buffer, 182.5 fF)       _1037_/Y, 53.0 fF)
clock-pin slew              4 over (no buffers)     pass
port skew                   0.622 ns                0.622 ns
routing markers             10, the same 3 nets     10, the same 3 nets
antenna nets                161                     162
==========================  ======================  ======================

e6b's clock buffers are the ECO stage's change of commit 7c73505; it buffered
exactly the four pins, at 0.751, 0.431, 0.316 and 0.318 ns of slew at the
slow corner as the ECO session read them (sign-off: 0.7509, 0.4344, 0.3163
and 0.3214 ns). e6a's repair became the ECO stage's default in commit fb9ea1f.
The first e6b run crashed in insert_buffer without names for the buffer and
its net (signal 11 in makeNewInstName).

Rebuild 7 (commit 7c73505, ECO stage of fb9ea1f)
------------------------------------------------

`make signoff` in a fresh clone of commit 7c73505 (the ECO stage's clock-pin
buffers), brought forward to commit fb9ea1f (the full ECO repair as default)
during its tile route and to commit 8c91694 (pending rows) before the top's
sign-off; the commits between change only the ECO stage and the records.
Everything up to the top's detailed route came out as in rebuild 6 (tile
SIGNOFF PASS, 26 checks; the same figures after the tree, on the global route
and after the detailed route's 30 rounds, 37 violations).

The ECO stage::

  eco before: setup -0.277 ns, hold -0.006 ns, tns -0.653 ns, slew misses 1052, cap misses 1
  eco: 4 register clock pins over 0.22 ns of slew buffered
  eco: repair all
  eco: 216 cells added, moved or resized; 633 nets changed or named; wires taken off 572
  eco: route of attempt 1, 11 violations

and its extraction after the route read setup +0.020 ns, hold +0.050 ns.

The top's sign-off run::

  SIGNOFF FAIL eg_finder (not signed off): 23 passed; failed: slack; open: routing, antenna, lvs, clocks, electrical

slack failed only on its pending row, which the clone read before commit
8c91694 removed it (that commit reached the clone while its sign-off
database was being written, and the run had already read the old rows):
setup +0.018 ns at the slow corner and hold +0.050 ns, every timing item
passes. DRC is clean. Open:

- clocks: port skew 0.621 ns (the cand_data registers, as in rebuild 6); the
  clock-pin slew item passes with the four buffers.
- electrical: 246 pins over the slew limit at the slow corner (1,055 in
  rebuild 6), 70 at the typical and 40 at the fast corner; the worst is a
  buffer that the repair put on the write data of u_buffer_write
  (load_slew4379, 2.99 ns at u_buffer_write/_1559_/A and 163 fF against 81 fF).
- routing: 10 markers on the same 3 nets as rebuild 6; lvs: one short that
  joins VSS, u_buffer_write/net856 and net2406, and the fault at the edge of
  g_sram[0].
- antenna: 163 nets.

Top power 147.4 mW (112.2 mW in the SRAMs), IR drop 0.79% (14.2 mV), 27,780
placed cells at the top, 88,724 in all levels.

`make signoff` was then called again in the clone with the pending rows of
commit 8c91694: every stage was kept, both levels were signed off again and
the project's checks ran, and it ended without error::

  SIGNOFF PASS eg_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN eg_finder (not signed off): 24 passed; open: routing, antenna, lvs, clocks, electrical; not applicable: lock, frozen, rebuilt, faults, record
  scan_shift: PASS, eg_tile, 2 chains, 1832 of 1832 scan flip-flops, 980 cycles at 40 ns, 15 s
  scan_shift: PASS, eg_finder, 11 chains, 12481 of 12481 scan flip-flops, 3058 cycles at 40 ns, 354 s
  reset_x: PASS, 1079 clk and 269 ctrl_clk cycles checked, 4 candidates
  top utilization          22.0 %
  flat_timing: setup and hold met in every session
  idle_power: standard-cell power idle 5.903 mW, workload 106.228 mW, ratio 5.6%, within the 15% limit

Flat timing (runs/flat_timing_rebuild7.txt) meets setup (+0.018 ns) and hold
(+0.050 ns) in both modes at both corners; its tile port budgets are still
missed as on rebuild 6 (row_* earliest 0.017 ns against 0.2 ns at the fast
corner, rst_n latest 5.453 ns against 5.0 ns, scan_* in func). The sign-off
excerpt of this second call is runs/top_signoff_rebuild7.txt.
