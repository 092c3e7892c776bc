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
