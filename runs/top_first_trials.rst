eg_finder first placement trials
================================

The top was placed twice with the eight SRAMs rotated in two rows, the link
column on the west edge and the four tiles as hardened blocks, on the RTL of
commit 7f4f477 and the flow scripts under flow/eg_finder.

Trial 1 used a placeholder tile of 410.78 x 820.08 um, no scan and 40 um read
channels. Trial 2 used the abstract of the real tile (353.055 x 706.11 um) taken
from its clock-tree stage, scan flip-flops, 50 um read channels (each carries
128 read nets north) and the east write channel outside the core, with the east
SRAMs flush to the core edge. The die of trial 2 is 1847.10 x 1754.44 um, its
width set by the SRAM rows (120 um link column, four 397.5 um SRAMs, two 50 um
read channels and a 20 um write channel) and its height by the stack (10.88 um
margin, two 479.78 um SRAM rows with a 17.02 um gap, a 26 um distribution strip,
the 706.11 um tile row and a 30 um north strip). Both SRAM top edges sit 0.76 um
above a multiple of 6.9 um.

=======  ===========  ======  =======  =======  =========
trial    utilization  WNS ns  TNS ns   hold ns  overflow
=======  ===========  ======  =======  =======  =========
1        44.1%        -0.22   -38.0    +0.07    not run
2        47.4%        -0.10   -5.75    -0.66    116,778
=======  ===========  ======  =======  =======  =========

Utilization is scripts/top_utilization.py's figure: cells and taps over the core
less tiles, SRAMs and their 2 um halos (0.2857 mm2 of cells and 0.0099 mm2 of
taps over 0.6230 mm2 in trial 2). Timing is at placement with estimated
parasitics and ideal clocks, and rests on the SRAM's typical-only view, so it is
an estimate.

The worst setup path ends at the FIFO write enables in link_align, after the
all-link row decision (about 40 gates in one cycle). The hold miss comes from
the tile abstract of the clock-tree stage, whose fast clk-to-list_data arc was
-0.86 ns. The SRAM half-cycle read into the read register had +3.19 ns.

Global routing of trial 2 overflowed on every layer (met1 153%, met2 133%, met3
79%, met4 72%, met5 35%). 91% of the overflow was in gcells over the SRAMs and
the tiles, where only met5 is free, and only 0.6% near the link column, 3.3% in
the SRAM channels and 0.9% in the row gap. The placer had spread buffer_write,
link_align, the merge stream buffers, row_distribution and buffer_read with no
regard to the macros, and the two top scan chains ran across the die. The fix
that follows is placement by region: each unit is kept in the region that the
data flow gives it, and the top chains are stitched by region.

Two flow faults were found on the way. pdngen made no via from a macro grid to
SRAM supply bars that its straps overlap lengthwise, so the four met5 straps
over each SRAM row's bars are top straps defined before the regular ones.
scan_replace dropped pins named in the crossing exceptions, which turned a
set_max_delay into one on every path from clk, so the scan step reads the
constraints again.

Placement by region
-------------------

The next trials kept the top units in regions (odb regions and groups) given by
the data flow, on the synthesized and stitched database of trial 2 and without
timing, as quick tests.

======  ================================================  ===========  =========================================
trial   change                                            utilization  result
======  ================================================  ===========  =========================================
E1      regions for link logic and merge, density 0.60    .            placer diverged, the link region is 66% full
E2      regions of several rectangles                     .            the placer took each region's bounding box,
                                                                       legalization failed
E3      ten one-rectangle regions, density 0.75           .            placer diverged in the small channel regions
E4      four regions, 497 SRAM port registers fixed       .            distribution region too full
        beside their pins
E5      as E4, slot registers free, density 0.80          .            placed; the legalizer crashed inside regions
E6      as E5, regions removed before legalization        41.3%        global route overflow 177,329
E7      all of buffer_write and buffer_read in regions    .            distribution region over 100%
======  ================================================  ===========  =========================================

E6 was not like for like with trial 2, but it was worse. The congestion report
named three groups of nets over the tiles: list_data (1,983 overflowed gcells),
whose 136 nets cannot pass the 30 um north strip to the merge east of tile 3;
aligned_data, the buffer_write gates and the slot registers, which the placer
put in the channel between tiles 0 and 1; and the control port, whose region
ran along the whole north strip. Repair also put buffers on the straight line
between driver and sink, over the macros (24,289 buffers, 18% of the area, in
the first run through the Makefile, whose placement did not finish in this
session). Top synthesis now keeps eg_tile as a black box (17,833 cells).

What follows from this: a distribution strip of about 40 um in place of 26 so
that all of buffer_read and the slot registers fit there, the rest of
buffer_write in the link column, a wider north strip (or one kept free of cells)
for the list bus with the control logic above tiles 0 and 1, and repair of long
nets before legalization with blockages over the macros. Together these are
expected to cost 2 to 3 points of utilization against the 44% target; that
figure is an estimate that no run has measured yet.

The first run of the committed region set-up through the root Makefile
(``make top-place``, 6 threads) stopped in detailed placement::

    [INFO DPL-0035]  u_link_align/g_link\[0\].u_fifo/storage\[7\]\[10\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

The link FIFOs (2,080 flip-flops) do not legalize in the 120 um link column at
that density, which agrees with E1's finding that the link region is 66% full
before repair. The link column must grow, or part of the FIFO storage move into
the row gap and the west write channel; this is open.
