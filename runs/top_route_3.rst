Clean rebuilds 3 and 4
======================

Both are `make signoff` in a fresh clone with an empty build folder, at the
pinned thread counts (tile 6, top 8).

Rebuild 3 (commit 898513c, stopped)
-----------------------------------

Rebuild 3 carried the two RTL changes after freeze of this series: the
overflow term of link_align's row decision applied after the reduction over
links (commit 4b2b6c4), and a clock gate of its own for the 2,080 flip-flops
of the alignment FIFO storage (commit fa7c80c, for idle power). The tile
gave SIGNOFF PASS again. The top met timing after its clock tree for the
first time (worst setup +0.08 ns, hold +0.05 ns, against -0.23 and +0.05 ns
on rebuild 2), but its route stage read::

  route_global first route: setup -2.635 ns, hold -3.932 ns, setup tns -3.2 ns, slew misses 1485, cap misses 27
  route_global after repair: setup -0.243 ns, hold -1.057 ns, setup tns -0.2 ns, slew misses 359, cap misses 3
  route_global: 3108 antenna diodes placed on the global route
  route_global after antenna repair: setup -1.837 ns, hold -2.134 ns, setup tns -6.0 ns, slew misses 1044, cap misses 4

At placement parasitics on that database the worst setup path (-2.05 ns)
ran from g_link[7].u_fifo/read_pointer[1] to aligned_data[90] through three
dlygate4sd3 hold cells (u_link_align/hold4559 to hold4561) that the repair
had added for the new storage clock: storage launched from the short tree of
u_gate_storage in the link column and aligned_data captured on write_clk,
whose gate stands at (1,100, 946) um. The storage gate was reverted (commit
129b94d) and rebuild 3 stopped in its detailed route.

Rebuild 4 (commit 55c2497, ECO scripts of commit e659354)
---------------------------------------------------------

Rebuild 4 has the overflow change and no storage gate. The ECO stage's
scripts were brought forward to commit e659354 while the detailed route ran;
they are inputs of the ECO stage only.

==============================  ===================  ===================
item                            rebuild 2            rebuild 4
==============================  ===================  ===================
tile sign-off                   PASS                 PASS
top after the clock tree        -0.23 / +0.05 ns     +0.09 / +0.05 ns
global route, first             -2.241 / -0.458 ns   -0.607 / -4.431 ns
global route, after repair      -0.127 / +0.051 ns   -0.155 / +0.031 ns
diodes on the global route      2,611                2,910
after the diodes                -0.127 / +0.059 ns   -2.163 / +0.046 ns
==============================  ===================  ===================

Setup and hold are the worst slacks that the stages print (slow corner for
setup; hold over both corners).

The first global route of rebuild 4 read hold -4.43 ns on the scan data of
the SRAM write registers (u_buffer_read/read_row[219] to
u_buffer_write/write_data[240]/SCD), with 10.39 ns of clock latency at the
capture register against 4.88 ns at the launch: a write_clk leaf ran far
round in the global route. The repair put chains of up to 11 dlygate4sd3
cells on the SRAM write paths (u_buffer_write/hold4864 to hold5178, about
13 ns in all on the path from slot[0] to write_data[127]), and once the
antenna repair had routed the nets again the clock was no longer late:
setup -3.52 ns on that path at placement parasitics.

Rebuild 4's detailed route converged more slowly than rebuild 2's (160
violations after 14 rounds against 40 after 13). Its 13th round spent more
than 20 minutes on a few regions, with one to three of its eight threads busy,
and its 14th stood at 70% for ten minutes more, so the run was stopped there
(09:03). Nothing after the detailed route ran.

The same route stage's database was then routed again by the stage's own
command with DETAILED_ROUTE_END_ITERATION = 12 (variant r4b), so that the ECO
stage could take the rest. It followed rebuild 4's route round for round (the
thread count is pinned) and its last round, too, stood at 70% with 194
violations for more than ten minutes on one thread.

The bounded route's last round ended after 25 to 50 minutes (191
violations), and the ECO stage of commit 4cf087a was run on it by the
commands of its make recipe. Its log::

  eco before: setup -2.325 ns, hold 0.044 ns, tns -49.196 ns, slew misses 1616, cap misses 4
  eco: 50 nets named by the detailed route's report
  sram_edges: 768 met4 blockages along the SRAM edges, 170 nets across them
  eco: scan_en port buffered at 957.42 1932.08 um, 5 loads
  eco: 22 delay cells taken off paths that miss setup
  eco: 405 diodes taken off the nets to be routed again
  eco: 2 cells added, moved or resized; 243 nets changed or named; wires taken off 241

Setup -2.325 ns on the extracted route confirms the loss that the route
stage's delay cells cause (on these parasitics 22 of them lay on failing
paths). The first run of the stage stopped on DPL-0033: the scan enable's
port buffer was put in before the snapshot of unchanged cells, locked, and
left off the site grid; commit 4cf087a puts it in after the snapshot. In the
second run the first route attempt met no pin without access point and went
from 1,199 violations to 116 in 12 rounds, and its 12th round then stood at
70% for more than ten minutes, like the route stage's own. It was stopped
there for lack of time, so no sign-off of rebuild 4's top exists. Which
regions hold the router in those rounds was not found; that, and the route
stage's hold repair on a detoured clock, are what the next rebuild must
settle first.
