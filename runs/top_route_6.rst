Overflow at the SRAM north faces (rebuild 13, trials g1 and g2)
================================================================

Cause
-----

The route stage of clean rebuild 13 ended both of its full global routes with
overflow. The first route (5_0_grt_diodes.log) stopped rerouting after 80 of
its 100 rounds:

::

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   met2            317070        108219           34.13%             0 /  1 / 11
   met3            223162         50339           22.56%             2 /  0 / 14
   met4            141136         26084           18.48%             0 /  1 /  8
   Total          1045086        276564           26.46%             2 /  2 / 33

The route with the diodes (5_1_grt.log) ended at 27 (met2 11, met3 7, met4 8,
met5 1). Every gcell in both congestion reports lies at the north face of
g_sram[0] (y 469.2 to 496.8 um) or of g_sram[2] (y 1007.4 to 1021.2 um),
between x 372 and 600 um:

::

   violation type: Vertical congestion
           srcs: net:u_buffer_write/net2135
           comment: capacity:0 usage:1 overflow:1
           bbox = (476.1000, 483.0000) - (483.0000, 489.9000) on Layer -

Each net named there has one pin in the first cell row above one of those
faces (y 495.04 um or 1017.28 um). Most are the two-pin nets between the wire
repeaters (buf_6) that the place stage's repair put on the long nets of
buffer_write. The guide of u_buffer_write/net2135, from wire2139 at
(433.78, 495.04) um to wire2138 at (632.96, 372.64) um in read channel A, runs
east on met3 in the row above the face, down on met4 from 496.8 to 469.2 um
inside the SRAM, east on met5 over it and down into the channel. The same net
left the five routing markers of rebuild 10 (record "East write channel and
load-end buffers", section Runs). No clock
net and no diode appears in the reports, and the overflow is there before the
first antenna repair.

The gcell capacities in 5_0_grt_diodes.odb show why. The gcells are 6.9 um
from the die origin, and the north faces stand at 490.66 um and 1015.06 um,
0.76 um above a gcell boundary, an offset chosen for pin access that puts the
met3 pins of the face in a gcell row lying mostly outside the macro. In the
gcell grid, an obstruction that reaches into a gcell takes the vertical
capacity of the edge leading up out of that gcell. The
met4 ring blockage (483.56 to 490.66 um) and the SRAM's met2 obstruction
therefore leave the edge from the gcell row at 489.9 um to the row at
496.8 um without a free met4 track across the whole face, and without a free
met2 track east of the last north-face pin (addr0[7], x 373.8 um). The row
above has 3 to 5 free met4 tracks and 4 to 10 free met2 tracks a gcell, and
the row at 489.9 um has no free met5 track either. A cell in that row can
leave it only along the row, on met1 and met3 with 0 to 5 free tracks, so the
router ran the repeater nets down into the SRAM over edges of no capacity to
reach met5. The south faces of the north row do not lose capacity this way,
because the edge below the gcell that they enter keeps its tracks.

The picture shows the free vertical tracks (met2 and met4) around the north
face of g_sram[0] (x 179.4 to 717.6 um, y 441.6 to 538.2 um) after the first
session of rebuild 13 (upper) and of trial g2 (lower). Red gcells are over
capacity on some layer, dark grey ones have no free vertical track, orange 1
to 4, yellow 5 to 10, pale more than 10. Standard cells are blue and the
black line is the face.

.. image:: top_route_6_faces.png

Fix
---

flow/eg_finder/sram_faces.tcl, sourced by tapcell.tcl before the taps are
placed, cuts back every row that overlaps the strip from an SRAM north face
to the next gcell boundary, over the macro's width and halo. The first row
above each face then starts at 497.76 um (g_sram[0]) in place of 495.04 um,
and no cell has a pin in the gcell row that the face enters. It works from
each placed SRAM and the met2 track pitch (15 pitches a gcell), so it follows
a new floorplan. The layer adjustments, halos, clock layers and router
settings are unchanged.

Trial g1 applied the cut to rebuild 13's 4_cts.odb, removed the 290 taps
left outside rows, legalized (282 cells moved) and routed once: no overflow
after 6 extra rounds. Trial g2 is the flow of this change from synthesis to
the end of the route stage's global route, with rebuild 13's tile at 2
threads;
tapcell reported 3,209 rows and none beyond tap reach, and the global route
of its placed design (placed_route.tcl) reported no overflow.

Results
-------

Rebuild 13 against trial g2, from the stage's own lines. Gcells over capacity
are counted on the gcell grid of the database that each session writes, which
holds the state after the incremental reroutes of its repairs, and the
antenna nets are those of the stage's check on its last global route.

=========================================  ============  ============
figure                                     rebuild 13    trial g2
=========================================  ============  ============
overflow, first route                      33            0
overflow, route with the diodes            27            0
router time, first route                   3:00          0:26
gcells over capacity, 5_0 / 5_1 database   31 / 27       2 / 1
diodes, first / second session             449 / 228     362 / 152
setup after the repair                     -0.060 ns     -0.466 ns
hold after the repair                      +0.051 ns     +0.070 ns
setup after the last antenna repair        -0.072 ns     -0.368 ns
setup TNS after the last antenna repair    -0.1 ns       -0.4 ns
hold after the last antenna repair         +0.053 ns     +0.069 ns
slew / capacitance misses, last line       435 / 0       423 / 1
nets over the antenna rule, global route   18            3
=========================================  ============  ============

The detailed route of trial g2 (30 rounds, 2 threads, 51 minutes) ended at
14 violations, against 27 in rebuild 13. Of rebuild 13's 27, 26 were met3
to met5 shorts and spacing markers of u_buffer_write/net2135 and net2163
with g_sram[0], its ring and VDD and VSS between 482.4 and 490.7 um, where
their guides crossed the north face, so the detailed router had not resolved
the overflow. None of trial g2's markers is at an SRAM face:

::

   violation type: Short
           srcs: net:VDD net:net3256
           bbox = (1076.2500, 1166.4600) - (1076.5500, 1171.8900) on Layer met4

Twelve are met4 shorts of three nets (net3256, row_data[284] and
u_buffer_read/net5255) with VDD and the obstruction just inside the south
faces of tiles 0, 1 and 2, and two are met5 shorts between write nets
over g_sram[4] (x 1386 and 1476 um).

Each 5_1_grt.odb was also routed once more from the start in a session of its
own, with the stage's settings, and timed by corner on that route:

=====================================  ============  ============
figure                                 rebuild 13    trial g2
=====================================  ============  ============
overflow of that route                 29            0
slow setup WNS / TNS                   -0.076 ns     -0.348 ns
slow hold WNS                          +0.370 ns     +0.279 ns
fast setup WNS                         +5.125 ns     +5.313 ns
fast hold WNS / TNS                    +0.042 ns, 0  +0.040 ns, 0
slew / capacitance misses              492 / 0       430 / 0
=====================================  ============  ============

The one setup miss of both runs is the write clock gate's enable
(u_gate_write/u_cell/GATE), launched from a link FIFO pointer after 5.6 ns of
register-tree latency, at a gate clocked 1.7 ns after the clock edge. The next
endpoint has +0.06 ns in rebuild 13 and +0.11 ns in trial g2. In trial g2 the
enable logic (_16_, _17_) was placed beside the west end of the row gap
rather than in the link column, and the gate's falling edge is the worse one
(0.49 ns of setup time against 0.36 ns), which account for the 0.27 ns.
No cell of rebuild 13's path stood in the rows that were cut.

Open points
-----------

* The incremental reroutes still leave single overflows, which the tool
  reports by GRT-0115 after the timing repair and not at all after the
  antenna repairs: two gcells after the first antenna repair and one after
  the last (met4 at (690.0, 1166.1) um, at tile 0's south face, on a net that
  the repair added and that the incremental route ran round the west SRAM
  column).
* The capacitance miss of trial g2's last stage line is absent on the fresh
  route of the same database and was not traced.
* The tile south faces stand 0.36 um above the gcell boundary at 1166.1 um,
  so the gcell row that they enter lies almost wholly inside the tiles but
  keeps the edge below it. Trial g2's guides for net3256 and net5255 climb
  into that row on met4 to reach met5 over the tile, and the detailed router
  shorted them there, as it did row_data[284]. This was seen only in trial g2's detailed route and
  was not changed.
* The setup miss at the clock gate was not repaired, and neither the ECO
  stage nor sign-off was run on trial g2.
* The east faces of the R90 SRAMs (1097.76 um) also end inside a gcell
  column, but the horizontal edges out of that column keep their capacity
  (5 to 8 free met1 tracks), so nothing was changed there. The write channel
  beside them is the tightest place left: its met2 and met4 have 0 to 3 free
  tracks a gcell, and five of the eight gcells in trial g2's first congestion
  report lie there, although that route ended without overflow after 13
  extra rounds.
