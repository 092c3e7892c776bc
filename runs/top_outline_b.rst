Top outline B: unrotated SRAMs with their read faces into the strips
=====================================================================

Outline B puts the SRAMs unrotated in two rows with every read face to the north,
so that only the south row's read data has to pass the north row. It was planned
with the link FIFOs in the strips beside the SRAM write faces (trial 1), reviewed,
and run five times to global route. The last (trial 5) routed without overflow and
met timing at placement, on a die 3% larger than the present one. This record
gives the plan and its budget as written before the first run, the review, the
trials and what limits the topology. runs/top_outline_b.patch (the attempt's flow changes on commit 41730b8) builds trial 5.

Topology as planned
-------------------

The eight SRAMs stand unrotated (479.78 um wide, 397.5 um tall) in two rows of
four, with every write face (din0, wmask0, clk0) to the south and every read face
(dout1, clk1, addr1[0]) to the north. The read data of the north row therefore
leaves straight into the distribution strip under the tiles, and only the read
data of the south row has to pass the north row. Columns alternate R0 and MY, so
that the side faces meet in pairs: the read address pins (addr1[3:1], csb1) of
columns 0 and 1 and of columns 2 and 3 share a channel, and the write address
pins (addr0[7:1], csb0, web0) of columns 1 and 2 share the middle one. The west
face of column 0 looks into the link column and the east face of column 3 into a
narrow east write channel. Note that addr1[7:4] sit on the south face, so the
read address reaches the row gap and the south strip as well.

Column j holds SRAM 2j in the south row and SRAM 2j+1 in the north row, so it
stores row bits 60j to 60j+59 (links 5j to 5j+4), which feed mostly tile j. The
link pins, link_input and the aligner stay in a link column at the height of the
SRAM rows. The link FIFOs, the aligned row registers and the masking gates stand
in the south strip (links 0, 1, 2, 5, 6, 10, 11, 12, 15, 16) or in the row gap
(the other ten), beside the write faces of the SRAMs that store them. The link
pins are split into two bands on the west edge, each beside its strip.

The tile row (1,532.26 um) is about 495 um narrower than the SRAM rows (2,027.12 um)
and stands centred over them. The block west of it holds ctrl_port, config_sync,
status_sync, buffer_read and the slot registers, under the control pins and above
the link column, and the block east of it holds merge_sort, beside the candidate
pins. The distribution strip holds row_distribution and the read registers of the
north row. The north strip carries the tile lists to merge_sort.

Regions
-------

These are the regions of trial 1. The die is 2,127.04 x 1,825.16 um (3,882,188 um2). Coordinates are in um from the
lower left corner of the die.

====================  ====================  ===================  ==============================================
region                x                     y                    contents
====================  ====================  ===================  ==============================================
link column           2.76 to 80.72         2.72 to 966.76       link pins, link_input, aligner state,
                                                                 buffer_write state
south strip           80.72 to 2124.28      2.72 to 84.22        ten link FIFOs, aligned row and write
                                                                 registers of the south row
south SRAM row        82.76 to 2109.88      86.26 to 483.76      SRAMs 0, 2, 4, 6 (R0, MY, R0, MY)
row gap               80.72 to 2124.28      485.80 to 567.22     ten link FIFOs, write registers of the north
                                                                 row, read registers of the south row
north SRAM row        82.76 to 2109.88      569.26 to 966.76     SRAMs 1, 3, 5, 7 (R0, MY, R0, MY)
SRAM channels (3)     36 wide, at 562.54,   86.26 to 966.76      address pins, south read data going north
                      1078.32, 1594.10
east write channel    2109.88 to 2124.28    86.26 to 966.76      write address pins of SRAMs 6 and 7
distribution strip    2.76 to 2124.28       968.80 to 1047.12    row_distribution, north read registers
tile row              329.82 to 1861.41     1049.16 to 1755.27   u_tile0 to u_tile3, channels of 39.775 um
west block            2.76 to 328.15        1047.12 to 1822.40   ctrl_port, config_sync, status_sync,
                                                                 buffer_read, slot registers
east block            1864.49 to 2124.28    1047.12 to 1822.40   merge_sort
north strip           329.82 to 1861.41     1755.27 to 1822.40   tile list wires
====================  ====================  ===================  ==============================================

Die size
~~~~~~~~

The width is the link column (80 um), four SRAMs (1,919.12 um), three SRAM
channels of 36 um and the east write channel (14 um), with a 2.76 um margin on
each side. The height is the south strip (83.54 um), two SRAM rows (795 um), the
row gap (85.5 um), the distribution strip (82.4 um), the tile (706.11 um) and the
north strip (65 um), with a margin of one row (2.72 um) on the south, so that the
core starts on the row grid, and 2.76 um on the north. The south strip and the row
gap keep the top edge of each SRAM row 0.76 um above a multiple of 6.9 um, and the
distribution strip keeps the tile row 0.36 um above one, as in the first
signed-off floorplan. The tiles step by 854 sites (392.84 um), so every tile
channel is 39.775 um.

The core less the SRAMs, the tiles and their 2 um halos leaves 1.292 mm2 for
cells, against 1.495 mm2 in the present floorplan, which is about 26%
utilization at about 0.34 mm2 of placed cells and taps, not 44%. The locked limit
of 3,370,000 um2 cannot be met by this topology. At the width of 2,127.04 um it
leaves 1,584 um of height, and after the SRAM rows, the tile and the margins 78 um
for all four strips, whose counted traffic (below) needs about 280 um of strip even
at full track use. At the present height the die could be only 1,846 um wide, less
than four unrotated SRAMs side by side with their channels. Two areas hold little logic: the blocks
beside the tile row take 0.45 mm2, because the tile row is about 495 um narrower
than the SRAM rows, and only the control units and merge_sort (0.08 mm2 before
repair) have a reason to be there; and each strip runs the full width of the
SRAM rows, so each 6.9 um of strip height costs 14,600 um2.

Wire budget
-----------

The budget was counted before the placement run, by scripts/wire_budget.py on the
floorplan database with the fences and the SRAM port registers of
flow/eg_finder/unit_regions.tcl (the regions of the placement's first step,
without placing). Every fenced cell stands for a point (the rules are in the
script), and nets joined through cells in no fence along nets of up to four pins
count as one connection. A connection crosses a cut line when it has points on
both sides. It is charged to every passage that holds one of its side-face pins
in the SRAM row at the cut, or else to the passage that makes its path shortest.

Tracks per um are the global router's own resources in the first signed-off
floorplan, which has the same supply grid and layer adjustments: its 5_1_grt
resources (met1 221,644, met2 317,070, met3 223,162, met4 141,136 and met5
142,070) over its free 6.9 um routing cells come to 1.46 (met2) and 0.65 (met4)
tracks per um of width, and 1.02 (met1), 1.03 (met3) and 0.24 (met5) per um of
height. These include the rails, straps and supply vias, which the first budget
left out. SRAM channels count without their halos.

=====================================  ======  ===================  ====  ======
cut line                               nets    passage              nets  tracks
=====================================  ======  ===================  ====  ======
top edge of the north SRAM row         225     link column          90    164
                                               channel 1            57    68
                                               channel 2            35    68
                                               channel 3            43    68
                                               east write channel   0     26
bottom edge of the north SRAM row      288     link column          139   164
                                               channel 1            57    68
                                               channel 2            42    68
                                               channel 3            43    68
                                               east write channel   7     26
top edge of the south SRAM row         191     link column          108   164
                                               channel 1            22    68
                                               channel 2            41    68
                                               channel 3            6     68
                                               east write channel   14    26
link column at its busiest (y 101)     139     link column          139   164
=====================================  ======  ===================  ====  ======

The 225 nets over the top edge of the north row are the read data of the south
row (120 bits and its status), the link masks (20), the error and event counts for
status (32), the slot selection and aligner status to the west block (about 33),
the read address (8, with branches into two channels) and the clocks and resets.
The present floorplan had 749 nets there. The link column is busiest just above
the south strip, where the links of the south band come down to their FIFOs and
the FIFO control of the south strip goes up to the aligner.

Along the strips, at the busiest point between the link column and the east edge:

====================  ======  ======  =========  ====
strip                 height  tracks  at x       nets
====================  ======  ======  =========  ====
south strip           84.5    194     323        170
row gap               87.4    200     838        173
distribution strip    86.4    198     1096       162
north strip           70.1    161     1860       137
====================  ======  ======  =========  ====

Heights include 3 um past each fence for the macro pins on its edges. The south
strip and the row gap carry the link data east to the FIFOs and the aligned rows to
the write registers. The distribution strip carries each SRAM column's bits to the
tiles beside it and the configuration of every tile, and the north strip carries
the four lists (34 nets each) to merge_sort. met5 over the SRAM rows (about 95
tracks a row) and over the tile row (about 170) is open as well, but a wire reaches
it only through a passage, so it is left out of the tracks above. Each tile channel
carries 56 exchange nets across, and 10 connections pass the tile row from the
distribution strip to the north edge (clock, resets and chains).

The passages and strips were sized to about 85% of these tracks: every passage is
at 85% or less and every strip at 82 to 88%. The aligner's reduction trees over
the FIFO states count as single connections, so the link column and the strips
carry somewhat more than counted.

Review of the plan
------------------

The plan and the first budget were read against the floorplan database before
the placement run. Four faults were found, and the fixes are in the attempt's patch.

===  ===============================================  ===============================================
id   failing case                                     fix
===  ===============================================  ===============================================
B1   At 2,104.96 um of width the locked die leaves    None within this topology. The bound is stated
     1,601 um of height, 92 um for four strips        above as the cause, and the die is sized for
     whose counted traffic needs at least 220 um at   routing (3.88 mm2).
     full track use, so 3.37 mm2 cannot be reached.
B2   Tiles snapped one by one to the site grid left   The tiles step by 854 whole sites, every
     the channel between u_tile2 and u_tile3 at       channel is 39.775 um, and check_floorplan.tcl
     40.235 um, over the 40 um limit.                 fails on a channel over 40 um (FLW 952).
B3   The regions started at 2.76 um while the core    The core starts one row (2.72 um) above the
     and its rows start at 5.44 um, so all 497 SRAM   die edge and the regions take that origin.
     port registers stood 0.04 um off the rows.
B4   The tracks left out the supply grid (met4        Tracks per um come from the first signed-off
     straps in every passage, met5 straps and met1    floorplan's global-route resources, a net is
     rails in the strips), and a net with side-face   charged to every passage with one of its
     pins in two channels was charged to one, so      side-face pins, and the passages and strips
     the distribution and north strips were near      are sized to about 85%.
     90% and channel 1 near 100%.
===  ===============================================  ===============================================

Trial 1: FIFOs in the strips
----------------------------

Trial 1 is the floorplan above, built by flow/eg_finder with the attempt's changes
(``make top-place``, ``top-grt`` and ``top-timing`` at three threads, tile views of
clean rebuild 13). Placement ran in about six minutes and global routing in 19.

::

   [INFO GPL-1014] Final placement area: 280727.64 (+18.95%)
   [INFO RSZ-0038] Inserted 4065 buffers in 2392 nets.
   max displacement          210.5 u
   top utilization          27.0 %

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            188488        124518           66.06%            11 /  1 / 22339
   met2            269952        169971           62.96%             1 /  8 / 17823
   met3            191397        101110           52.83%            12 /  2 / 20217
   met4            122171         67204           55.01%             2 /  9 / 27490
   met5            114818         72949           63.53%             6 /  1 / 12520
   Total           886826        535752           60.41%            32 / 21 / 100389
   [INFO GRT-0018] Total wirelength: 4890361 um

   tns max -290.57
   wns max -3.16

The global route overflowed by 100,389 and doubled the wire length of the first
signed-off floorplan (2.42 m). The congestion report (its first 20,000 routing
cells, runs/top_outline_b_congestion_1.png) places almost all of it west of
x 1,100 um, on the link side of the floorplan:

==========================  ==========  ========
region                      horizontal  vertical
==========================  ==========  ========
south strip                 4,990       530
south SRAM row              15,870      9,131
row gap                     2,887       620
north SRAM row              6,714       11,216
distribution strip          84          18
tile row and north strip    278         190
==========================  ==========  ========

The placement (runs/top_outline_b_placed_1.png) shows the cause. The placer drew
every link FIFO west toward the link pins and the aligner, so the FIFOs of both
strips crowded into their western 1,100 um, and the link data, the FIFO control
and the aligned rows all ran through them and over the SRAMs beside them, where
only met5 is open. The read side (distribution strip, tile row, north strip) carried
almost no overflow.

The worst placed path at the slow corner (-3.16 ns, ideal clocks) runs from the
read pointer of the FIFO of link 18, through its head multiplexer, into the
aligner's row decision and on to the error count, with 14 wire buffers on the way.
The aligner takes a row in one cycle from the heads of all twenty FIFOs, so the
FIFOs must stand together, which the strips cannot give.

Trial 2: FIFOs in a wide link column
------------------------------------

Trial 2 keeps the SRAM rows,
the read side and the blocks beside the tile row, and fences all of link_align (the
twenty FIFOs, the aligner and the aligned row registers) into the link column with
link_input, which grows to 300 um. The strips keep only the SRAM port registers,
the masking gates and the aligned rows on their way east, so the south strip shrinks
to 62.84 um and the row gap to 78.6 um. The die is 2,346.92 x 1,797.96 um
(4,219,668 um2).

::

   [INFO GPL-1014] Final placement area: 390559.86 (+65.39%)
   [INFO RSZ-0038] Inserted 3267 buffers in 1443 nets.
   top utilization          19.8 %
   wns max 0.00 (worst slack max 0.98)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            240340         83282           34.65%             1 /  0 /  6
   met2            338166        102358           30.27%             0 /  3 / 56
   met3            239186         66447           27.78%             1 /  0 /  6
   met4            152126         21544           14.16%             0 /  2 / 406
   met5            125091         10292            8.23%             1 /  0 /  4
   Total          1094909        283923           25.93%             3 /  5 / 478
   [INFO GRT-0018] Total wirelength: 2489664 um

Placed timing met at the slow corner with 0.98 ns to spare (ideal clocks), and the
wire length fell to that of the first signed-off floorplan. Of the 478 overflow,
462 is vertical and lies in the routing cells along the south (write) faces of both
SRAM rows (runs/top_outline_b_congestion_2.png), where din0, wmask0, clk0, addr0[0]
and addr1[7:4] come down from the strips. Those edges stood 3.46 um above a line of
the 6.9 um routing grid, so half of the routing cell that holds the pins lay over
the macro. The north (read) faces, 0.76 um above a grid line, routed clean. The
link column, the strips and the read side carried no overflow.

Trial 3: both SRAM faces off the grid line
------------------------------------------

Trial 3 moved both SRAM rows up by 1.34 um, so that each face
stood 2.1 um from a line of the routing grid. The overflow rose to 743, the read
faces now overflowed as well (70) and the write faces more than before, so the
offsets of trial 2 were restored. Placement was otherwise as in trial 2 (19.9%
utilization, placed slack +0.80 ns).

::

   met2            338179        111076           32.85%             0 /  3 / 113
   met4            150194         19773           13.16%             0 /  2 / 559
   Total          1092483        295361           27.04%             3 /  8 / 743

Trial 4: no rows in the SRAM channels
-------------------------------------

Trial 2 was first run again and gave the same figures (19.8%,
+0.98 ns, overflow 478). Its congestion report puts most of the vertical overflow in
routing cells of zero capacity just inside the SRAM write faces and the macro edges
beside the channels, on nets of repair buffers (u_buffer_write/net*) that stood in
and around the SRAM channels. Hard placement blockages over the channels failed the
placement check on the channel taps, so trial 4
removes the row pieces in the three SRAM channels and the east write channel before
the taps go in (flow/eg_finder/tapcell.tcl, 879 row pieces). The channels then carry
wires only.

::

   [INFO GPL-1014] Final placement area: 351635.64 (+48.89%)
   [INFO RSZ-0038] Inserted 3401 buffers in 1437 nets.
   top utilization          19.9 %
   wns max 0.00 (worst slack max 1.46)

   met1            244833         78386           32.02%             1 /  0 /  6
   met2            341474        102916           30.14%             0 /  1 /  2
   met3            240966         55295           22.95%             3 /  0 /  7
   met4            152126         21173           13.92%             0 /  2 / 18
   met5            125091          7598            6.07%             2 /  0 /  4
   Total          1104490        265368           24.03%             6 /  3 / 37
   [INFO GRT-0018] Total wirelength: 2332855 um

The overflow fell to 37 in 31 routing cells, all at the west end of the row gap
(x 283 to 359 um, y 448 to 559 um, runs/top_outline_b_congestion_4.png), where the
aligned rows, the masking gates of buffer_write and the write address leave the
link column: 17 horizontal on the column's east edge and 20 vertical in the corners
of SRAMs 0 and 1 beside it.

Trial 5: a higher row gap
-------------------------

Trial 5 raises the row gap by one routing cell, to 85.5 um, so
the north SRAM row, the distribution strip and the tile row move up by 6.9 um and
keep their offsets to the grid. It routed with no overflow in the router's own
table, and again after the fix below with the same figures and the stage's line
``grt: overflow 0 in 0 congested gcells``:

::

   [INFO GPL-1014] Final placement area: 392338.68 (+66.14%)
   [INFO RSZ-0038] Inserted 3396 buffers in 1445 nets.
   top utilization          19.8 %
   tns max 0.00
   wns max 0.00 (worst slack max 0.90)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            246463         77081           31.27%             0 /  0 /  0
   met2            344633         99031           28.74%             0 /  0 /  0
   met3            242392         55554           22.92%             0 /  0 /  0
   met4            153341         21298           13.89%             0 /  0 /  0
   met5            125091          8305            6.64%             0 /  0 /  0
   Total          1111920        261269           23.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2297079 um
   [INFO GRT-0303] Global routing runtime = 00:00:23

The stage still failed, because placed_route.tcl counted the congestion report of
trial 4, which the router leaves in place when it finds no congestion. The script
now removes the report before routing.

Floorplan of the patch
----------------------

runs/top_outline_b.patch builds trial 5. The die is 2,346.92 x 1,803.40 um
(4,232,434 um2).

==================  ===================  ===================  ==============================
region              x                    y                    contents
==================  ===================  ===================  ==============================
link column         2.76 to 300.72       2.72 to 946.06       link pins, link_input,
                                                              link_align (FIFOs, aligner)
south strip         300.72 to 2344.16    2.72 to 63.52        south write registers
south SRAM row      302.76 to 2329.88    65.56 to 463.06      SRAMs 0, 2, 4, 6
row gap             300.72 to 2344.16    465.10 to 546.52     north write registers, south
                                                              read registers
north SRAM row      302.76 to 2329.88    548.56 to 946.06     SRAMs 1, 3, 5, 7
SRAM channels       36 wide at 782.54,   65.56 to 946.06      wires only, no rows
                    1298.32, 1814.10
east write channel  2329.88 to 2344.16   65.56 to 946.06      wires only, no rows
distribution strip  2.76 to 2344.16      948.10 to 1026.42    row_distribution, north read
                                                              registers
tile row            550.16 to 2081.75    1028.46 to 1734.57   u_tile0 to u_tile3
west block          2.76 to 548.15       1026.42 to 1800.64   control units, buffer_read,
                                                              slot registers
east block          2083.78 to 2344.16   1026.42 to 1800.64   merge_sort
north strip         550.16 to 2081.75    1734.57 to 1800.64   tile lists
==================  ===================  ===================  ==============================

Results
-------

============================================  ====================  ==============  ==============
figure                                        first signed-off      trial 1         trial 5
                                              floorplan                             (patch)
============================================  ====================  ==============  ==============
die (um2)                                     4,102,054             3,882,188       4,232,434
top utilization as placed                     21.8%                 27.0%           19.8%
nets over the top edge of the north SRAM row  749                   225             233
global-route overflow                         27                    100,389         0
global-route wire length                      2.42 m                4.89 m          2.30 m
placed setup WNS / TNS, slow corner (ns)      not read              -3.16 / -290.6  +0.90 / 0
============================================  ====================  ==============  ==============

The first signed-off floorplan's overflow is that of the route stage's global
route of clean rebuild 13 (runs/index.rst), and its wire length that of the same
route (5_1_grt.log). The slack of the trials is the placed timing of ``make
top-timing`` with ideal clocks; hold at the fast corner read -0.83 ns in every
trial, before any clock tree. The count of nets over the north row is
scripts/wire_budget.py's (``make top-budget``); on trial 5 it gives 233 nets there
(102 in the link column, and 51, 38 and 41 in the SRAM channels against 68 tracks
each), and at most 389 at one height of the link column against 629 tracks. The
placed units are in runs/top_outline_b_placed_5.png, and the route guides against
the tracks in runs/top_outline_b_demand_5.png (guides cover more than the wires, so
that map reads high; it shows the link column, channel 1 and the west half of the
row gap as the busiest places).

By the routing and timing test, trial 5 is a candidate for adoption: its placed
design routes globally with no overflow, and its placed slack at the slow corner
is +0.90 ns. It does not serve the die-area target, though: its die is 3% larger
than the present one (4,232,434 against 4,102,054 um2) and its utilization lower
(19.8% against 21.8%). Trial 1, the only outline B floorplan smaller than the
present one, failed both tests.

What limits it
--------------

Four things, in order of cost:

- The link logic must stand together. The aligner takes a row in one cycle from the
  heads of all twenty FIFOs, so the FIFOs (about 0.16 mm2 of cells after repair)
  cannot be spread along the strips (trial 1: -3.16 ns, and the strips overflowed),
  and beside 900 um of SRAM rows they need a column about 300 um wide.
- The tile row is about 495 um narrower than four unrotated SRAMs, so the blocks
  beside it take 0.45 mm2 (0.63 mm2 in trial 5) for about 0.08 mm2 of control and
  merge logic.
- Every strip runs the full width of the SRAM rows, so each 6.9 um of strip height
  costs about 15,000 um2.
- The SRAM is 397.5 um tall, 4.2 um over a multiple of the routing grid, so its
  two faces, which both carry met4 pins, cannot both stand at the offset that
  routes. With the read faces at 0.76 um, the write faces routed only once the
  channels held no cells.

With these, 3.37 mm2 is out of reach for this topology (fault B1): the rows and
the tile leave less than 80 um of height for four strips that need about 280 um.
The read side of outline B works: in every trial the distribution strip, the tile
row and the north strip carried almost no overflow, with 233 nets over the north
SRAM row against 749 in the present floorplan. A smaller die would need the link
logic beside the tile row, where the blocks are empty, and its aligned rows brought
down to the write faces.

Not run or not checked
----------------------

- No clock tree, detailed route or sign-off was run on any trial, so hold, clock
  skew, antennas, IR drop and DRC are unchecked.
- flow/eg_finder/sram_edges.tcl (route stage) was written for rotated SRAMs and
  was not run on R0 and MY.
- The pictures of trials 1 to 4 come from the congestion reports
  (scripts/congestion_map.py), since placed_route.tcl writes no database when the
  route overflows. Trial 1's report holds only its first 20,000 congested cells.
- The scan chains of the top core domain are split at the middle of the core,
  which gave 3,768 and 1,231 flip-flops in trial 5; the balance was not tuned.
- The wire budget counts the aligner's reduction trees as single connections.
- The link column fence stands at 49.1% before repair, against a limit of 52% for
  the placement density of 0.65.
