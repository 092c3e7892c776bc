Top outline C: SRAM columns under the tiles
===========================================

Topology
--------

All eight SRAMs are R270 (write face west, read face east) and stand in four
columns of two, one column under each tile. Column j holds SRAM 2j in the south
row and SRAM 2j+1 in the north row, which store link columns 5j to 5j+4. The
channel east of column j holds the read registers of both its SRAMs and carries
their read data up to the distribution strip, where it ends under tile j, the
tile that reads most of it. There are four SRAM channels of 40 um and no write
channel.

The link logic (link_input, link_align with its 20 FIFOs, and buffer_write up to
its mask) stands in the area west of tile 0 above the SRAM rows, with the link
pins beside it. Each write register stands in the link column at the height of
the din0 pin that it drives, in one column of registers for each SRAM column, so
that its din0 net runs straight east over the SRAMs on met5 and only the masked
data into it comes down the link column.

The distribution strip holds row_distribution, buffer_read and the slot
registers of buffer_write, whose 320 outputs feed buffer_read's slot
multiplexer. Each row register drives one tile pin, or two pins 186 um apart
across a tile channel, and nothing else, so the placer puts it under the tile
pins that it feeds. The north strip holds merge_sort, ctrl_port, status_sync and
config_sync over the full width. The tile channels are 32 um, and 15 um of rows
east of tile 3 hold the 28 tie cells of its xchg_east_in pins, which the RTL
ties low.

There are three fences (link, distribution, north), and the SRAM port registers
are fixed beside their pins. A fence for each slice of row registers of one tile
width would hold about 5,300 um2, less than the 12,900 um2 of fixed cells (the
497 SRAM port registers) that the global placer takes off every fence, so the
row registers share the distribution fence.

Regions of trial 2, the floorplan at the die limit (um, lower left corner and
size). runs/top_outline_c.patch (the attempt's flow changes on commit 41730b8) builds trial 4, which widens the link column to 143 um, the
distribution strip to 68.59 um and the north strip to 82.8 um (see Trials).

======================  =================  ================  ======================================
region                  x, y               size              contents
======================  =================  ================  ======================================
link column             2.76, 10.88        113 x 976.6       write registers (241) at their pin heights
SRAM column j           115.76 + 437.5j    397.5 x 959.6     SRAM 2j (y 10.88), SRAM 2j+1 (y 507.68)
channel j               513.26 + 437.5j    40 x 976.6        read registers of column j (64)
row gap                 y 490.66           17.02 high        SRAM address pins on the side faces
distribution strip      y 987.46           40.99 high        row registers, buffer_read, slot registers
link logic              2.76, 1026.41      335.6 x 710.2     link_input, link_align, buffer_write
tile t                  340.40 + 385.02t   353.07 x 706.14   u_tile0 to u_tile3, channels of 31.96
rows east of tile 3     1850.53, 1028.45   15.2 x 706.14     tie cells of u_tile3 xchg_east_in
north strip             y 1734.58          62.1 high         merge_sort, ctrl_port, config_sync
south margin            y 0                10.88 high        address pins on the south faces
======================  =================  ================  ======================================

The die is 1,868.52 x 1,800.68 um, 3,364,607 um2, against the limit of
3,370,000 um2. Its width is the link column, four SRAMs and four channels
(113 + 4 x 397.5 + 4 x 40) and two margins of 2.76 um. Its height is the south
margin, two SRAM rows, the row gap, the distribution strip, the tile and the
north strip (10.88 + 2 x 479.78 + 17.02 + 40.99 + 706.14 + 62.1) and the north
margin, rounded to whole rows. The area left by the tiles, the SRAMs and their
2 um halos is about 761,000 um2, so the 336,400 um2 of top cells that sign-off
counted on the routed present floorplan would stand at 44.2%.

Fence fill at the start of placement, as unit_regions.tcl prints it (cells over
the fence less the fixed cell area), for the floorplan of trial 2:

============  =============  ===========  =====
fence         cells (um2)    fence (um2)  fill
============  =============  ===========  =====
link          137,853        238,419      61.2%
distribution  30,180         68,763       54.2%
north         60,204         111,892      60.9%
============  =============  ===========  =====

Wire budget
-----------

Written before the placement run, for the fences of trial 1 (slot registers in
the link fence, config_sync in the distribution fence). The nets were counted by
scripts/cut_budget.py on the floorplan database with the fences of
unit_regions.tcl applied (the synthesized netlist after scan replacement). Fixed
cells, macro pins and ports stand where the database puts them. Every other cell
stands at the mean of the points that it connects to, clamped to its fence, in
eight rounds, with nets of more than 40 pins left out of that mean. A net
crosses a horizontal cut when it has pins more than 3 um below and any pin above
it, and it is charged to the channel nearest to the mean x of its pins below the
cut. A net crosses a vertical cut in a strip when it joins two fences, or a
fence and a fixed point, and has all its pins in the strip.

Tracks are the layers that the flow's layer adjustments leave open, per um of
width: vertical met2 (0.85 of 2.17) and met4 (0.95 of 1.09, less the two supply
straps of every 13.6 um, 3 of 14.8 tracks), 2.67 in all; horizontal met1 (0.5 of
2.94), met3 (0.8 of 1.47) and met5 (0.75 of 0.29 beside its straps), 2.87 in all.
Over the macros only met5 is open, 0.29 per um.

=========================  ==============  =====  ======  =====
cut                        place           nets   tracks  use
=========================  ==============  =====  ======  =====
top of the north SRAM row  link column     246    302     82%
top of the north SRAM row  channel 0       71     107     66%
top of the north SRAM row  channel 1       86     107     80%
top of the north SRAM row  channel 2       68     107     64%
top of the north SRAM row  channel 3       64     107     60%
row gap                    link column     125    302     41%
row gap                    channel 0       36     107     34%
row gap                    channel 1       53     107     50%
row gap                    channel 2       36     107     34%
row gap                    channel 3       33     107     31%
middle of the tile row     west of tile 0  162    902     18%
middle of the tile row     channel 0/1     2      85      2%
middle of the tile row     channel 1/2     57     85      67%
middle of the tile row     channel 2/3     2      85      2%
middle of the tile row     east of tile 3  2      46      4%
distribution strip, E-W    tile 0 to 1     81     118     69%
distribution strip, E-W    tile 1 to 2     72     118     61%
distribution strip, E-W    tile 2 to 3     73     118     62%
north strip, E-W           tile 0 to 1     44     182     24%
north strip, E-W           tile 1 to 2     34     182     19%
north strip, E-W           tile 2 to 3     38     182     21%
south SRAM row met5, E-W   over SRAM 0     90     141     64%
north SRAM row met5, E-W   over SRAM 1     92     141     65%
south SRAM row met5, E-W   over SRAM 2     60     141     43%
north SRAM row met5, E-W   over SRAM 3     69     141     49%
=========================  ==============  =====  ======  =====

At the top of the north SRAM row the link column carries the 240 masked data
bits of buffer_write down to the write registers, with the write tag and clock,
and each channel carries the 64 read bits of its column (30 data and 2 status
bits a SRAM), the read and write addresses, which reach pins on the side and
port faces of both rows, and the read clock. In all 535 nets cross that line,
against 749 in the present floorplan, and none of them is link data on its way
to a FIFO. At the row gap the link column carries the data of the south row's
write registers and each channel the read data of its south SRAM. Over the SRAM
rows met5 carries the din0 nets of columns 1 to 3 east at the height of their
pins, 90 and 92 nets over column 0.

Each din0 pin height is shared by the registers of three SRAM columns, and the
din0 pins of an SRAM span only 181.6 um (53 met5 tracks), so at least 37 of the
90 din0 nets over SRAM 0 and 7 of the 60 over SRAM 2 leave the height of their
pins. They jog vertically in the link column or in channels 0 to 2 inside the SRAM
bands, not on a cut line, and use the full 141 met5 tracks over each row.

The middle of the tile row is crossed by the configuration and status nets between
the north strip and the distribution strip (commit, core_ready, staged values),
and by the link logic's own nets above and below that height. In the north strip
at least 34 nets cross between tiles 1 and 2 wherever merge_sort stands, because
the list outputs of tiles 0 and 1 and the candidate port lie on opposite sides.
The estimate places merge_sort's cells at the mean of their connections and
counts 18 there, so the table gives the bound.

In the distribution strip the count at each tile channel is the row registers
of the four link columns that both tiles read (48 nets, with their buffers), the
tile configuration and row strobes (23) and the nets to buffer_read. The nets
inside one fence are not counted, because the placer keeps them short. The link
column and channel 1 are the closest to their capacity, and overflow is
expected there first.

Review of the plan
------------------

An independent review of the plan (commit 4df064c) worked the cut lines, the SRAM
pin faces, the half-cycle read path, the exchange, the row fan-out and the die
through it. It recounted 251, 76, 76, 76 and 66 nets at the top of the north SRAM
row and 129, 42, 42, 42 and 34 at the row gap, and found these faults:

===  ====================================  ========  ==============================  ======================
no.  case                                  severity  fix                             covered by
===  ====================================  ========  ==============================  ======================
1    u_tile3 xchg_east_in is tied low by   medium    tile channels 32 um and 15 um   258 rows east of tile
     28 tie cells, and the tile row flush            of rows east of tile 3, tile 0  3 in the floorplan of
     with the core edge left no row                  moved 1.7 um west               every trial
     within 300 um of its pins
2    three din0 nets share each pin        low       recorded as jogs in the SRAM    global route of the
     height, so 37 of the 90 over SRAM 0             bands                           trials
     leave it
3    the north strip count between tiles   low       bound of 34 in the budget, and  placed counts of
     1 and 2 (29) is below the 34 list               a cut through the middle of     trials 2 and 4
     and candidate nets that must cross,             the tile row in
     and no cut covered the tile row                 scripts/cut_budget.py
4    shared row pins are 186 um apart,     low       corrected in the record and     none needed
     not 228                                         unit_regions.tcl
===  ====================================  ========  ==============================  ======================

Trials
------

All trials use the synthesized netlist of commit 41730b8, the tile views of clean
rebuild 13, three threads, ``make top-place``, ``make top-grt``
(flow/eg_finder/placed_route.tcl) and ``make top-timing``. Setup is at the slow
corner with ideal clocks.

Trial 1 is the plan as reviewed and fixed. It placed at 39.6% and its global
route overflowed 27,392 in 15,516 gcells. The overflow stood over tile 0 (6,898)
and over the north SRAMs of columns 0 and 1 (4,445 and 3,728), around the west
end of the distribution strip. Counted by net in the congestion report, the slot
registers of buffer_write (slot_threshold, slot_fraction) and the slot
multiplexer of buffer_read came first after the repair buffers, with config_sync
(runs/top_outline_c_trial1.png). The slot registers stood in the link fence, so
their 320 outputs crossed into the distribution strip, as the present floorplan
had found before (trial m5h2 of the third series). They now join the
distribution fence, which spans the whole strip, and config_sync stands in the
north fence beside ctrl_port, so that its 48 staged and handshake nets stay in
the north strip.

Trial 2 (commit b7a6e00, the floorplan at the die limit) placed at 39.4%
and overflowed 19,321 in 11,999 gcells::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            105696         56850           53.79%             9 /  1 / 2680
    met2            163908        116862           71.30%             2 /  8 / 4043
    met3            115004         58508           50.87%             8 /  2 / 2915
    met4             73464         43321           58.97%             1 /  8 / 7140
    met5            118031         54354           46.05%             4 /  1 / 2543
    Total           576103        329895           57.26%            24 / 20 / 19321

By region (overflow of the congested gcells whose centre lies there):

==========================  ========  ==========  ========
region                      overflow  horizontal  vertical
==========================  ========  ==========  ========
over tile 1                 3,057     1,170       1,887
over tile 0                 2,673     961         1,712
over SRAM 1 (column 0)      2,616     861         1,755
over SRAM 3 (column 1)      2,494     1,001       1,493
over SRAM 5 (column 2)      1,395     355         1,040
over tile 2                 1,285     399         886
distribution strip, east    1,263     948         315
distribution strip, tile 0  1,203     998         205
north strip                 1,093     1,084       9
link column                 291       20          271
==========================  ========  ==========  ========

The distribution strip (40.99 um, six gcells) and the north strip (62.1 um) hold
more wiring than their tracks, and the router spills their nets over the SRAMs
and tiles beside them, where only met5 is open, so most of the overflow is
vertical and lies over macros next to the two strips
(runs/top_outline_c_trial2.png, congested gcells red to magenta over the placed
cells). In the distribution strip the nets are buffer_read's slot multiplexer,
the row register gating, the row data and the repair buffers, and in the north
strip the stream buffers of merge_sort and the list inputs. The SRAM channels
and the link column, where the plan put its budget, carry little of it (291 in
the link column, under 300 in each channel).

Placement, from the flow's own lines:

====================================  ===========  ===========
figure                                trial 1      trial 2
====================================  ===========  ===========
standard cells (mm2)                  0.2911       0.2893
cells                                 21,550       21,413
top utilization                       39.6%        39.4%
repair buffers (RSZ-0038)             2,156        2,095
sink buffers                          1,010        935
routability inflation (GPL-1014)      +20.5%       +15.1%
global-route overflow                 27,392       19,321
setup WNS, placement parasitics (ns)  -0.43        0.00
setup TNS, placement parasitics (ns)  -0.43        0.00
setup WNS, global-route parasitics    -2.000       -2.441
====================================  ===========  ===========

The worst setup path of trial 1 at placement is the core reset to u_tile1/rst_n
(-0.43 ns). At global-route parasitics the worst paths run through the overflowed
gcells: in trial 1 from config_sync's link mask to a write register (a nor2_4 of
4.46 ns), in trial 2 from buffer_read's read slot through the slot multiplexer
(a buf_2 of 6.57 ns). The summary line of placed_route.tcl printed 0.000 ns for
both while its own report_checks gave these slacks, so the figures above are
taken from the reports. Hold at the fast corner is -0.83 ns in both, on the scan
outputs of the tiles with ideal clocks, and is left to the clock tree.

Placed cut counts (scripts/cut_budget.py --placed on trial 2) against the budget:

=========================  ==============  ======  =======  ======
cut                        place           budget  placed   tracks
=========================  ==============  ======  =======  ======
top of the north SRAM row  link column     246     317      302
top of the north SRAM row  channel 0       71      97       107
top of the north SRAM row  channel 1       86      83       107
top of the north SRAM row  channel 2       68      78       107
top of the north SRAM row  channel 3       64      72       107
distribution strip, E-W    tile 0 to 1     81      178      118
distribution strip, E-W    tile 1 to 2     72      158      118
north strip, E-W           tile 1 to 2     34      168      182
=========================  ==============  ======  =======  ======

The budget underestimated the strips by a factor of two. It left out the nets
inside one fence, and the slot multiplexer, the row gating and the stream buffers
spread along their strips instead of staying short. The link column gained about
70 nets from repair and port buffers that the placer put below the link fence.

Trials 3 to 6 test that cause. They keep the topology and widen the strips, and
trial 4 the link column as well, at the cost of the die limit:

=====  ======  ============  ===========  =========  ===========  ========  =========
trial  link    distribution  north strip  die (um2)  utilization  overflow  WNS (ns)
       column  strip
=====  ======  ============  ===========  =========  ===========  ========  =========
2      113     40.99         62.1         3,364,607  39.4%        19,321    0.00
3      113     68.59         82.8         3,456,089  35.5%        2,319     0.00
4      143     68.59         82.8         3,512,244  33.4%        1,075     -0.37
5      143     82.39         75.9         3,522,574  33.0%        2,328     0.00
6      143     68.59         82.8         3,512,244  33.3%        5,052     -1.30
=====  ======  ============  ===========  =========  ===========  ========  =========

WNS is the placed slow-corner setup of ``make top-timing``. In trial 3 the
overflow left the strips and stood over SRAM 1 (905) at the top of the link
column, on the write data (write_data, buffer_write nets), and at the west end of
the distribution strip (299). The link column was widened by 30 um in trial 4,
and its overflow fell from 127 to 11. Trial 4 left::

    met1            131102         57390           43.78%             2 /  1 / 98
    met2            198349        114541           57.75%             0 /  5 / 259
    met3            139412         54948           39.41%             3 /  0 / 148
    met4             88395         29000           32.81%             0 /  2 / 434
    met5            122542         29021           23.68%             2 /  1 / 136
    Total           679800        284900           41.91%             7 /  9 / 1075

in the distribution strip under the west half of tile 0 (281) and in the top
gcells of the north SRAMs of columns 0 and 1 (279 and 229), on buffer_read's slot
multiplexer, the slot registers and the row gating, which the placer packs at the
west end of the strip next to the link logic (runs/top_outline_c_trial4.png and
the unit colours of runs/top_outline_c_placed.png). Trial 5 moved 6.9 um from the
north strip to the distribution strip and added 6.9 um; the cluster under tile 0
grew to 747 and the north strip and tile row took 505, so it was not kept. The
patch builds the sizes of trial 4.

Trial 6 kept the sizes of trial 4 and gave the slot registers a fence of their
own in the lower half of the distribution strip east of tile 0, to break up the
cluster at its west end. The overflow rose to 5,052: the slot multiplexer and
the buffer_write nets that feed the slot registers spread along the strip, and
the upper half, with the row registers and their gating, overflowed east of
tile 0 (1,673) and spilled over the north SRAM row (2,512). Its placed setup
was -1.30 ns (TNS -2.90 ns), and it was not kept.

Trial 4's worst placed setup path is the core reset into u_tile0/rst_n
(-0.37 ns), and -0.758 ns at global-route parasitics on the same tile port. The
reset net reaches all four tile ports and is left to the repair after the clock
tree. In trials 3 and 5 placed setup is met (+1.88 and +1.52 ns on the worst
path), and trial 3 reads +0.508 ns at global-route parasitics.

Placed cut counts of trial 4 at the top of the north SRAM row: link column 294
of 382 tracks, channels 78, 95, 81 and 70 of 107 (618 in all, against 647 in
trial 2 and the plan's 535).

What limits it
--------------

At the die limit this topology does not route. The SRAM channels and the link
column hold their wires, but the two horizontal strips do not: at 3,364,607 um2
the distribution strip is 41 um and the north strip 62 um high, against 151.4 and
110 um in the present floorplan, and every um added to them costs about 1,870 um2
of die. The link logic west of tile 0 is at 61% fill as the placer counts it
(the fence check stops at 64%), so width cannot move from there to the strips.
With strips of 68.59 and 82.8 um and a link column of 143 um (trial 4) the
overflow falls to 1,075, most of it around the slot multiplexer of buffer_read at
the west end of the distribution strip, at a die 4.2% over the limit. Neither
trial is a candidate for adoption: trial 2 meets the die but overflows 19,321,
and trial 4 overflows 1,075 and misses the die.

The next step would spread the slot registers and buffer_read's slot
multiplexer along the distribution strip, or move both into the link logic,
whose fence would then need about 12,400 um2 more (the slot registers alone
were 12,412 um2 of trial 1's link fence). It was not tried.

==================================  ====================  ====================  ====================
figure                              present floorplan     trial 2               trial 4
==================================  ====================  ====================  ====================
die (um2)                           4,102,054             3,364,607             3,512,244
die (um)                            2,065.86 x 1,985.64   1,868.52 x 1,800.68   1,898.88 x 1,849.64
top utilization                     21.8% (rebuild 13)    39.4% (placed)        33.4% (placed)
nets across the top of the north    749 (trial m5)        647                   618
SRAM row, placed
global-route overflow of the        118 (trial m5h)       19,321                1,075
placed design
placed setup WNS, slow corner (ns)  .                     0.00                  -0.37
==================================  ====================  ====================  ====================

Not run: the clock tree, the route stage, detailed routing, sign-off and any
check beyond global routing of the placed design. Hold was read only with ideal
clocks. The SRAM timing rests on its typical-only Liberty, so slack figures that
involve the SRAM are estimates.

