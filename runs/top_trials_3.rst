eg_finder placement trials, third series
========================================

Cause: met5 over the macros was closed to the router
-----------------------------------------------------

The global router's resource table for the placed top of trial 3e gave met5
only 21,538 gcell tracks, about a fifth of the die's nominal figure, and the
congestion report listed horizontal overflow over the SRAMs with a capacity of
0, where only met5 was expected to be free. Global-route resource tables of the
same placement (the router stopped after its table) located the cause:

==========================================================  =================
variant of the trial 3e database                            met5 resources
==========================================================  =================
as placed                                                   21,538
met5 supply straps removed                                  26,463
all supply wires removed                                    31,132
tiles removed                                               50,710
SRAMs removed                                               66,520
all macros removed                                          95,692
macro LEFs without met4 obstruction                         95,692
macro LEFs with met4 obstruction only                       21,538
met4 obstruction as routing blockages of the top            95,692
==========================================================  =================

The global router blocks met5 over every met4 obstruction of a macro, while
an obstruction on a lower layer blocks only its own layer (met3 stayed open
over macros obstructed on met1 and met2). Neither macro has met5 in its
layout (read from both GDS: the SRAM has met3 and met4, the tile met1 to met4
and no via4). The top now reads run-time copies of the macro LEFs without the
met4 obstruction (flow/eg_finder/route_views.tcl), and macro_place.tcl lays the
same 1,092 rectangles on the placed macros as routing blockages of the top,
checked against the outline and every signal pin of each macro. The sign-off
views are unchanged.

The regular met5 supply straps now stand centred on met5 tracks and stay off
the SRAM rows, where they joined nothing (the SRAM bars have straps of their
own). The floorplan's supply checks (vias on every macro, check_power_grid)
pass with both changes.

Trials
------

All trials use the netlist of trial 5 (RTL of commit ff187b4), 7 or 8 threads
and ``flow/eg_finder/placed_route.tcl``. Overflow is the router's total over
all layers; utilization is scripts/top_utilization.py's figure.

=====  ==============================================  ==========  ===========  =========
trial  floorplan (um)                                  overflow    utilization  GR length
=====  ==============================================  ==========  ===========  =========
3e     link column 120, read channels 50, write 20,    37,400      41.4%        3.67 m
       row gap 17.02, distribution 40, north 70
m5     3e with met5 open over the macros               32,624      42.2%        3.57 m
m5b    link 150, read 60, row gap 30.82, strip 50      21,480      34.8%        .
m5c    link 170, read 70, write 30, row gap 30.82,     11,525      30.9%        3.14 m
       strip 60
m5d    m5c with read 90, north strip 90                12,656      29.6%        3.41 m
m5e    m5d with link 200, strip 80                     1,829       26.5%        2.92 m
m5f    m5e with read 100, north 110, candidate pins    486         .            2.69 m
       beside the north strip only
m5g    m5f placement, met2 and met4 derated 0.25 and   315         .            2.62 m
       0.05 (from 0.35 and 0.1)
m5h    m5g with row gap 44.62, RTL of commit 0e09ccf   118         24.3%        2.68 m
m5h2   m5h with the slot registers in the strip        860         .            .
m5i    m5h2 with the strip at 110 um                   not run     22.9%        .
=====  ==============================================  ==========  ===========  =========

With met5 open, the total demand of m5 fell to 77% of the resources, but the
overflow moved to the vertical layers (met4 87.7% and met2 87.3% used), which
exist only in the channels: over every macro met4 is blocked and met5 runs
east to west. Counted across horizontal cut lines of the placed m5 design, 586
nets cross the row gap and 749 the top of the north SRAM row, against about
550 vertical tracks in the link column, the read channels and the write
channel together. The link column alone holds about 190 to 270 nets at every
height, for about 260 tracks less the pin access of its cells.

Each widening lowered the overflow, and m5e left 1,829 in two places: the
north-east corner, where merge_sort's stream buffers and the candidate pins
meet (the candidate pins reached 100 um down beside tile 3, where only a 16 um
margin is free), and the top of read channel A, which carries the read data of
four SRAMs (128 bits) up to the distribution strip and spills over the SRAM
top edge.

After the clock tree
--------------------

The clock tree and the repair after it (319 hold buffers, 81 setup buffers)
made the route-stage global route of m5h much worse than the placed check: 3,746
overflows after 25 rounds, in the distribution strip. Two causes were found.
The slot registers of buffer_write (320 flip-flops whose outputs feed the slot
multiplexer of buffer_read) sat in the link column, so 320 nets crossed into
the strip's west end; they now join the distribution fence, and 20 shared bits
feed them instead. And five gcells at the SRAM top edges each carried an
overflow of 200 on a single clock net (clk_regs, write_clk, write_clk_regs and
two delay nets): the SRAM clock pins lie near the macro corners, where met4 is
blocked, and clock nets were held to met3 and above, so they had no vertical
layer there. Clock nets may now use met2.

=====  ==============================================  =================================
trial  change                                          route-stage global route
=====  ==============================================  =================================
m5h    as above, after the clock tree                  3,746 after 25 rounds, stopped
m5i    slot registers in the strip, strip 110 um       about 1,300 after 60 rounds, of
                                                       which about 1,000 on five clock
                                                       gcells, stopped
m5i    clock nets from met2 (30 rounds, own script)    180
=====  ==============================================  =================================

The route stage now gets 100 rip-up rounds in place of the stock 30. Setup after
the clock tree and its repair was -0.25 ns and hold -0.06 ns at placement
parasitics (m5i). The chain outputs were -1.52 ns after the first tree: their
function-mode output delay of 10 ns leaves 2.5 ns for the tile's own 2.2 ns clock
insertion. A budget of 5 ns was tried and withdrawn, since the sign-off command's
sdc check holds scan outputs to at least 10 ns in function, so the tree must
meet them.

The route stage's first run stopped in the incremental reroute after its repair
(GRT-0232, which ignores -allow_congestion), so the stage now skips that repair.

The picture eg_finder_placed.png (the clock-tree database of m5i) shows why the
remaining overflow sits at the west end of the distribution strip: the slot
registers (yellow), buffer_read and config_sync are packed there, near the link
column that feeds them, while the rest of the strip is nearly empty. A fence that
spreads them, or a lower density in the strip, was not tried.

Route stage
-----------

flow/eg_finder/route_global.tcl routed the m5i clock-tree database once with 100
rounds and went on to the flow's detailed route::

    Total           961361        294232           30.61%             2 /  2 / 25
    worst slack max -1.90
    worst slack min -0.96

The slack is at global-route parasitics with propagated clocks, before any
repair at this stage (the flow's repair after global routing is skipped, see
above), so timing is not nearly met: setup -1.90 ns and hold -0.96 ns are left
to an ECO stage on the routed database. The detailed route (8 threads) had 71
violations after its 12th round and 18 after its 63rd, about 95 minutes in
(5_2_route log); it had not ended, and its antenna repair, fill, GDS and every
later step had not been run, when this record was written.

Timing at placement
-------------------

Placement parasitics of m5c gave -3.82 ns setup and -6,305 ns TNS at the slow
corner, ideal clocks. Of the failing endpoints, 2,080 were link FIFO storage
enables, 200 the FIFO pointers and counts (-2.5 to -2.9 ns), all behind the
row decision of link_align, which reduces the heads of all 20 FIFOs and feeds
pop and flush back to each of them across the 1.8 mm link column. The storage
is now written on every push (commit 0e09ccf, with the reason for it in the
message), which takes the 2,080 enables off that path. The pointers and counts
are left to timing repair after the clock tree.

Not run in this series: the clock tree, detailed routing and any sign-off
check of the top.
