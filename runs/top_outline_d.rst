Top outline D: outline C with the slot select and the merge search restructured
===============================================================================

Plan
----

Outline C (runs/top_outline_c.rst) put the eight SRAMs R270 in four columns of
two, one column under each tile, with a 40 um read channel east of each column,
the write registers in a link column at the heights of their din0 pins, the
link logic west of tile 0, and two horizontal strips: the distribution strip
under the tile row and the north strip above it. At the die limit (trial 2) the
global route overflowed 19,321, almost all in the two strips and over the
macros beside them. The SRAM channels and the link column held their wires.

Counted on the placed database of trial 2 by the unit that drives each net (a
query in OpenROAD's Python whose strip band reached 4 um beyond each strip; the
--by-unit lines that scripts/cut_budget.py gained after the run reach 6 um and
count up to 8 nets more), the
nets along the distribution strip at its three tile-channel cuts were 177, 152
and 84, of which buffer_read drove 66, 39 and 2 (its slot multiplexer and the
wires to it) and buffer_write 27, 0 and 0 (the slot registers); along the north
strip 107, 162 and 128, of which merge_sort drove 96, 160 and 119 (its stream
buffer heads, the compare and select gates spread between them, and 85 repair
buffers). Trial 4, with strips of 68.59 and 82.8 um, gave the same picture
(row_distribution 61, 50 and 54, merge_sort 69, 138 and 108). The two units set
the wire demand of the strips, so outline D keeps C's topology and changes the
logic that crosses them, and then the heights of the strips.

Outline D changes, against outline C at trial 2:

1. RTL, buffer_write and buffer_read. The 16 slots of threshold and fraction
   (320 registers) stay in buffer_write, and the 16-to-1 select of the read slot
   moves from buffer_read into buffer_write, beside the registers. buffer_read
   gives its read slot number (4 bits) to buffer_write and takes the selected
   fields (20 bits) into its read_threshold and read_fraction registers at the
   start of each event, as before. 24 nets leave the slot logic instead of 320,
   and slot registers and select join the link fence, with the rest of
   buffer_write.
2. RTL, merge_sort. The highest head among the four stream buffers, equal keys
   going to the lower tile, is found as a tree: tiles 0 and 1, tiles 2 and 3,
   then the two pair winners, each step keeping the lower side on equal keys.
   The result is the same winner for every set of heads. Each pair's compare
   needs only the heads of two neighbouring tiles, and only the two pair winners
   (32 bits and a valid each) and the pop strobes run along the strip.
3. Floorplan. The link fence reaches down through the distribution strip west
   of tile 0, where no tile pin stands, to hold the slot logic (about 14,700 um2
   more). config_sync moves from the north fence into the distribution fence; its
   outputs go to the link fence (link mask, threshold, fraction) and to
   buffer_read (read delay), so the placer keeps it at the strip's west end, and
   its 48 staged and handshake nets reach ctrl_port through the link logic west
   of tile 0, whose middle cut has 918 tracks. The tile channels shrink from 32
   to 30 um (29.655 um between the tiles on the site grid), which widens the link
   fence by 6 um. The distribution strip gets one 6.9 um routing cell (47.89 um)
   and the north strip gives it up (57.92 um), and the die takes the one row
   more that the limit leaves.

Function. Both RTL changes keep the function: the model, the cases and the
locked benches are unchanged. On the working tree of the attempt, ``signoff run
signoff/eg_finder.toml --only lock,design,bench,coverage,mutants`` passed (bench
18 cycles per event, latency 13 cycles, mutants passing with the same classes of
survivors as before). An equivalence check of the whole top RTL before and
after the change (eqy with yosys's read_slang, the tile, the SRAM and the clock
gate cells as black boxes, SBY with yices, depth 2) proved 4,542 of 4,547
partitions; the five that it did not prove were merge_sort's internal winner
and selected signals, which the tree computes from different intermediate nets.
A yosys equivalence check of merge_sort alone (equiv_make on the registers and
outputs, equiv_simple and equiv_induct with two steps) proved all 2,436
equivalence cells of its registers and outputs; its internal select word, which
the output register takes only when a head is valid, was left out of the match.

Regions (um, x and y of the lower left corner, and size); every other region
is as in outline C, trial 2:

======================  =================  ================  ==============================================
region                  x, y               size              contents
======================  =================  ================  ==============================================
link column             2.76, 10.88        113 x 976.6       write registers (241) at their pin heights
SRAM column j           115.76 + 437.5j    397.5 x 959.6     SRAM 2j (south), SRAM 2j+1 (north), R270
channel j               513.26 + 437.5j    40 x 976.6        read registers of column j (64)
row gap                 y 490.66           17.02 high        SRAM address pins on the side faces
distribution strip      y 987.46           47.89 high        row_distribution, buffer_read control,
                                                             config_sync (east of x 344.5)
link logic              2.76, 989.50       341.6 x 754.0     link_input, link_align, buffer_write with
                                                             the slot logic
tile t                  346.38 + 382.72t   353.07 x 706.14   u_tile0 to u_tile3, channels of 29.655
rows east of tile 3     1849.61            16.2 x 706.14     tie cells of u_tile3 xchg_east_in
north strip             y 1741.49          59.16 high        merge_sort, ctrl_port, status_sync
======================  =================  ================  ==============================================

The die is 1,868.52 x 1,803.40 um, 3,369,689 um2, against the limit of
3,370,000 um2 (die.tcl on the floorplan of the attempt). Its width is outline
C's: the link column, four SRAM columns and four channels and two margins of
2.76 um. Its height is the south margin, two SRAM rows, the row gap, the two
strips, the tile and the north margin; the die is rounded up to whole rows,
which gives the north strip 59.16 um instead of the 57.92 um that regions.tcl
sets.

Fence fill at the start of placement as unit_regions.tcl prints it (cells over
the fence less the fixed cell area, which the placer takes off every fence), on
the synthesized netlist of the attempt (17,748 cells, 39 fewer than the frozen
netlist's 17,787):

============  ===========  ===========  =====  ===================
fence         cells (um2)  fence (um2)  fill   outline C, trial 2
============  ===========  ===========  =====  ===================
link          152,992      257,650      62.5%  61.2%
north         54,351       104,104      59.7%  60.9%
distribution  20,650       66,648       38.5%  54.2%
============  ===========  ===========  =====  ===================

Wire budget
-----------

scripts/cut_budget.py counts the nets across each cut line. At the SRAM row
tops, the row gap and the tile row it places each cell at the mean of its
connections; its counts for outline C were 535 at the top of the north SRAM
row, against 647 and 618 placed in trials 2 and 4, so those cut lines carry a
margin of about a fifth. Along the strips the estimate is no guide: it left out
the nets inside one fence, which were half of the placed count, and when they
are counted it stacks the cells of a fence with few fixed connections on one
point. The strip budget is therefore taken from the placed databases of outline
C's trials 2 and 4, net by net, by the unit that drives the net, less what the
two RTL changes remove and plus what config_sync brings.

Tracks per um, as the flow's layer adjustments leave them: vertical 2.67 (met2
0.85 of 2.17, met4 0.95 of 1.09 less two straps in 13.6 um), horizontal 2.87
(met1 0.5 of 2.94, met3 0.8 of 1.47, met5 0.75 of 0.29), over a macro 0.29
(met5 alone).

Distribution strip, nets along it at the three cuts between tiles (x 714, 1097
and 1480), from the placed counts of trials 2 and 4:

==================================  ======================  ======================  ==============
driver                              trial 2                 trial 4                 outline D
==================================  ======================  ======================  ==============
row_distribution (row registers,    53, 79, 53              61, 50, 54              61, 79, 54
row gating, configuration)
repair buffers at the top level     22, 12, 21              11, 27, 21              22, 27, 21
buffer_read                         66, 39, 2               32, 3, 0                15, 5, 2
buffer_write (slot registers)       27, 0, 0                19, 0, 0                0, 0, 0
event_buffer (SRAM addresses)       8, 8, 7                 8, 9, 8                 8, 9, 8
slew repair buffers                 1, 13, 1                13, 3, 1                13, 13, 1
config_sync                         in the north strip      in the north strip      2, 2, 2
all                                 177, 152, 84            146, 92, 84             121, 135, 88
tracks (strip height)               118 (40.99 um)          197 (68.59 um)          138 (47.89 um)
==================================  ======================  ======================  ==============

The outline D column takes the larger of the two trials for each unit that
stays, buffer_read's register and control nets (tag record, read slot, enable,
valid, read fields: 15, 5 and 2 counted by cell in trial 2) without its slot
multiplexer, and config_sync's read delay and reset nets. The row registers set
the floor: each tile channel has 48 link columns' bits, 4 link columns of 12
bits, that both neighbouring tiles read, so 48 row-data nets cross it wherever
their registers stand, and the 20 configuration bits and 3 row strobes reach
all four tiles. At 47.89 um the strip is at 88%, 98% and 64% of its tracks by
this budget, which takes the worst of two placements for every unit; trial 2's
own figures without the slot logic give 99, 117 and 84 (72%, 85% and 61%).

North strip, at the same cuts:

==================================  ======================  ======================  ==============
driver                              trial 2                 trial 4                 outline D
==================================  ======================  ======================  ==============
merge_sort                          96, 160, 119            69, 138, 108            45, 45, 75
ctrl_port, status_sync, tiles,      11, 2, 9                21, 3, 2                21, 3, 9
buffers
all                                 107, 162, 128           90, 141, 110            66, 48, 84
tracks (strip height)               178 (62.1 um)           238 (82.8 um)           170 (59.16 um)
==================================  ======================  ======================  ==============

merge_sort's figure for outline D is worked from its data flow, since no
placement of the tree exists: each stream buffer stands over its tile's list
pins (x 196 to 329 of the tile), the compare of tiles 0 and 1 over channel 0/1
and that of tiles 2 and 3 over channel 2/3, and the last compare and the output
register at the east end beside the candidate pins. At cut 0/1 one head (33
nets) and the pop, clear and done strobes (about 8) cross; at cut 1/2 the pair
winner of tiles 0 and 1 (33) and the strobes; at cut 2/3 one head of the second
pair or its winner (33), the candidate word on its way east when the output
register stands west of the cut (34), and the strobes. About 10 repair buffers
are added at each cut. Should the placer spread the tree as it spread the old
search, the north strip would carry trial 2's 160 nets against 170 tracks.

Cuts outside the strips, estimated by scripts/cut_budget.py on the fenced
floorplan of the attempt (the nets between fences), with outline C's placed
counts of trial 2 beside them:

=========================  ==============  ========  ==============  ======
cut                        place           estimate  trial 2 placed  tracks
=========================  ==============  ========  ==============  ======
top of the north SRAM row  link column     246       317             302
top of the north SRAM row  channel 0       71        97              107
top of the north SRAM row  channel 1       86        83              107
top of the north SRAM row  channel 2       68        78              107
top of the north SRAM row  channel 3       64        72              107
row gap                    link column     124       127             302
row gap                    channel 0 to 3  36 to 53  33 to 44        107
tile row middle            west of tile 0  (a)       428             918
tile row middle            tile channels   2 to 7    4 to 13         79
met5 over the north row    over SRAM 1     92        90              141
met5 over the south row    over SRAM 0     90        97              141
=========================  ==============  ========  ==============  ======

(a) The estimate counts 552 nets through the middle of the tile row west of
tile 0 because it puts every link cell on one point of the fence; the placed
trial 2 gave 428, and config_sync's 48 nets to ctrl_port come on top, 476
against 918 tracks. The two tile-row estimates (552, and 2 to 7 in the tile
channels) were taken on an earlier floorplan of the attempt. Trial 1's own
fenced floorplan gives 165, and 5, 56 and 2 (runs/top_outline_e.rst, where the
estimate was calibrated).

The SRAM columns, channels and link column are outline C's and carry the same
nets: the read data of each column (64 bits) up its channel, the write data
(240 bits) down the link column and across the SRAM rows on met5 at the heights
of the din0 pins. The top of the link column is the closest to its capacity
(317 placed nets against 302 tracks in trial 2, 70 of them repair and port
buffers that the placer put below the link fence). The slot logic's 24 nets to
buffer_read stay west of tile 0, above the link column, and do not cross it.

Timing paths that the change touches:

- Read slot to read fields: read_slot (buffer_read, distribution strip, read
  clock) to the select in the link fence and back to read_threshold, about
  2 x 400 um of wire through a 16-to-1 select, inside one cycle of 12.5 ns;
  before, the select stood in buffer_read and the 320 register outputs made the
  trip.
- merge_sort: stream buffer head to pair compare to final compare to pop and to
  the stream buffers' load muxes. Two 28-bit compares in series instead of one
  stage of six in parallel, and about 1.2 mm of wire end to end, in one cycle.
- The half-cycle SRAM read path (address registers to addr1, clk1 at the falling
  edge, dout1 to the read registers beside the pins) is outline C's, unchanged.
- Exchange across the tile channels: 29.655 um instead of 31.96 um of channel,
  within the tile's exchange budget of 6.0 ns out and 6.5 ns in.
- Reset and chain inputs of the tiles: as in outline C, the core reset tree
  reaches the four rst_n pins at x 205 um of each tile's south edge (budget
  6.5 ns), and the chain inputs come from the north edge round the tile row
  (budget 7.0 ns in function mode). Outline C's trial 4 placed the reset path to
  u_tile0 at -0.37 ns with ideal clocks, which the repair after the clock tree
  is to close.

The run: ``make top-place``, ``make top-grt`` (placed global route) and ``make
top-timing`` at four threads on the synthesized netlist of the attempt, with
the frozen tile views of rebuild 17. It is judged at placement and global route:
utilization, overflow, placed slow-corner setup with OCV and uncertainty.

Review of the plan
------------------

An independent review of the plan, given the requirements, the plan with its
budget, the tile budgets and the macro views, worked the cut lines, the fence
fills, the SRAM read pins under R270, the exchange, the reset and chain inputs
and the merge tree through it. It confirmed the die (1,868.52 x 1,803.40 um,
3,369,689 um2), 48 shared row bits and 71 nets at least at every tile-channel
cut of the distribution strip, 476 nets against 918 tracks through the middle of
the tile row west of tile 0, the fence fills under 64%, the R270 faces of the
read port (addr1[0], clk1 and dout1 east, addr1[1:3] and csb1 south, addr1[4:7]
west), a straight 30 um met3 exchange wire with about 8.2 ns of setup slack on
the tile's slow view, chain inputs of 1.04 to 1.07 mm round the tile row (0.8 to
1.0 ns against the 2.0 ns that function mode leaves), and, over all 1,296
combinations of valid heads and keys, the same merge winner as the highest key
with ties to the lower tile. It reported these faults:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - no.
     - case
     - severity
     - fix
     - covered by
   * - D1
     - The distribution strip budget stands at 88%, 98% and 64% of its tracks, and trial 2's north strip overflowed at 91% of its tracks, so a track ratio does not tell a routable strip from one that is not.
     - high
     - None in the plan: no height is left at the die limit (one row costs 5,082 um2 and 311 um2 remain), and the north fence gives up at most one more row (63.1%). The trial is judged by its global-route overflow, and the tile-channel rows stay plain.
     - global route of the trial
   * - D2
     - Utilization of 34.3% on the floorplan database (253,901 um2 of cells in 740,765 um2 of rows).
     - low
     - None: the 44% is measured on the routed top, whose cells (0.3364 mm2 on rebuild 13) give 44.2% at this die; the floorplan holds the synthesized cells only.
     - top_utilization.py on the routed top
   * - D3
     - The core reset is one net of 588 sinks, and trial 4 of outline C placed the path to u_tile0 at -0.37 ns against the tiles' 6.5 ns budget; the plan left it as it was.
     - medium
     - u_reset_core is fenced into the distribution strip, under the four rst_n pins, so that the tiles' branch of its tree is short.
     - placed timing of the trial, flat timing
   * - D4
     - The merge loop from head 0 to the final compare and back as a pop is about 2.5 mm if the final compare stands at the east end, not 1.2 mm.
     - low
     - The placer sets the compares by connectivity; the output register stands at the east end, outside the loop.
     - placed timing of the trial
   * - D5
     - The specification gives 0.8 ns for the exchange channel and skew, while its table gives 6.5 - 6.0 = 0.5 ns.
     - low
     - Corrected to 0.5 ns (the 6.5 ns input budget less the 6.0 ns output budget).
     - specification, section Tile budgets
   * - D6
     - Tie cells stand at the tile's own pin coordinates in the floorplan database, on top of SRAM 0.
     - low
     - None needed: they are movable, and global placement puts them in rows.
     - placed database

The review proposed to put merge_sort's compares into the rows of the tile
channels and to give the north strip's height to the distribution strip. The
specification keeps the tile channels plain, so that was not taken. It did not
check the scripts, the RTL, timing, power or the equivalence runs.

Trial 1
-------

Trial 1 is the plan with the review's fix D3 (u_reset_core in the distribution
fence), on the synthesized netlist of the plan (17,748 cells) and the tile views
of rebuild 17, at eight threads. ``make top-place`` placed 21,102 cells
(285,300 um2 without the 9,370 tap cells) at 38.6% top utilization, with 969
sink buffers, 1,783 repair buffers (RSZ-0038) and 381 port buffers, and the
routability pass inflated the cells by 15.4% (GPL-1014). The global route of
the placed design (flow/eg_finder/placed_route.tcl) ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            107686         53753           49.92%             9 /  1 / 782
    met2            167478        118274           70.62%             1 /  5 / 1559
    met3            116525         57248           49.13%             6 /  1 / 1733
    met4             75163         39080           51.99%             1 /  7 / 4170
    met5            118031         44673           37.85%             3 /  1 / 1445

9,689 in all, against 19,321 for outline C's trial 2 at the same die. By region
(overflow of the congested routing cells whose centre lies there) and by x
along the distribution strip and the gcells above and below it:

=====================================  ========  ==========  ========
region                                 overflow  horizontal  vertical
=====================================  ========  ==========  ========
over tile 0                            2,213     722         1,491
over SRAM 1 (north, column 0)          1,733     617         1,116
over SRAM 3 (north, column 1)          1,051     359         692
distribution strip, east of x 344      920       707         213
over tile 1                            743       218         525
north strip                            673       668         5
over tile 2                            603       230         373
link logic west of tile 0              545       210         335
over SRAM 5                            422       19          403
distribution strip, west of x 344      270       97          173
over tile 3, channels, link column     516       101         415
=====================================  ========  ==========  ========

=============  =====  =======  =======  =======  ========  =========  =========  ============
x (um)         0-200  200-400  400-600  600-800  800-1000  1000-1200  1200-1400  east of 1400
=============  =====  =======  =======  =======  ========  =========  =========  ============
strip band, H  318    452      661      611      134       54         4          6
strip band, V  613    683      1,147    576      440       268        114        19
=============  =====  =======  =======  =======  ========  =========  =========  ============

The distribution strip routed east of tile 1. Its overflow and the spill over
the macros beside it stood at its west end, where the link fence's extension
into the strip held the slot registers and their select, config_sync stood at
the strip's west end as planned, buffer_read's control was pulled between them
(x 400 to 800), and the 240 write data nets turned down into the link column.
Counted by the nets named in the congestion report, buffer_write's internal nets
(the slot logic) came first (5,606 gcell hits), then the top-level repair
buffers (5,194) and config_sync (6,033 in two groups). The north strip
overflowed by 40 to 180 in every 200 um of its length, almost all horizontal,
on merge_sort's stream buffers and search (runs/top_outline_d_trial1.png).

Placed cut counts (scripts/cut_budget.py --placed, whose strip band reaches
6 um beyond the strip and counts up to 8 nets more than the plan's query):

=========================  ==============  ======  =======  ======
cut                        place           budget  placed   tracks
=========================  ==============  ======  =======  ======
top of the north SRAM row  link column     246     337      302
top of the north SRAM row  channel 0       71      102      107
distribution strip         tile 0 to 1     121     147      137
distribution strip         tile 1 to 2     135     89       137
distribution strip         tile 2 to 3     88      93       137
north strip                tile 0 to 1     66      103      170
north strip                tile 1 to 2     48      94       170
north strip                tile 2 to 3     84      97       170
=========================  ==============  ======  =======  ======

The tree halved merge_sort's nets at the middle of the north strip (92 against
trial 2's 166 by the same count), but the north strip still overflowed at 59.16 um, because the
stream buffers and their search fill it and their own wiring runs along it. At
the top of the link column 64 of the 337 nets were link pins and their port
buffers: legalization had put 33 buffers of the link pins into the link column
below the full link logic, so each of their nets crossed the cut twice.

Placed timing at the slow corner with ideal clocks (flow/common/placed_timing.tcl
on the placed database) read setup WNS -2.62 ns (TNS -1,892 ns) and hold -0.89 ns
(scan outputs of the tiles). The worst setup path runs from stream buffer 0's
head through the pair compare, the key select, the final compare, the pop and
the stream buffer's load select back into its first entry: 13.81 ns against
11.18 ns. The tree puts two 28-bit compares in series where the search had one
stage of six compares side by side, about 3 ns more at the slow corner, so the
tree fails the cycle whatever the wire.

Trial 1 misses at the die limit on both counts: 9,689 overflows and -2.62 ns.

Trial 2
-------

Trial 2 answers trial 1's three causes, and is the second and last designed
trial of the attempt:

- merge_sort is the frozen search again (six compares side by side). The tree
  is not kept, since it fails the cycle.
- The west end of the distribution strip holds no logic. The link fence keeps
  to the height of the tile row, with the slot registers and their select inside
  it (62.4% as the fence check counts it), and config_sync returns to the north
  fence beside ctrl_port, as in outline C.
- Port buffers start at the cells on their far side before legalization
  (flow/eg_finder/detail_place.tcl), so none of the link pins' buffers falls into
  the link column.
- The height for the strips comes from the row gap, one 6.9 um routing cell
  lower (10.12 um, the same offset of the north row to the routing grid), and
  from channel 3, which carries only column 3's read data and addresses, cut to
  32 um. The tile channels are 20 um (19.995 um on the site grid), which widens
  the link fence to hold the slot logic at the fence check's limit. The
  distribution strip stays at 47.89 um and the north strip gets 69.98 um
  (71.22 um after the die is rounded to whole rows).

The die is 1,860.70 x 1,808.84 um, 3,365,709 um2 (die.tcl). ``make top-place``
placed 21,726 cells (290,400 um2 without the 9,691 tap cells) at 39.5% top
utilization, with 974 sink buffers, 2,104 repair buffers and 381 port buffers,
and the routability pass inflated the cells by 62.1%. The global route ended
with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            106970         54686           51.12%             3 /  1 / 208
    met2            166622        106902           64.16%             1 /  4 / 483
    met3            116194         51898           44.66%             3 /  1 / 265
    met4             74437         30578           41.08%             1 /  2 / 1382
    met5            118695         31912           26.89%             2 /  1 / 306
    Total           582918        275976           47.34%            10 /  9 / 2644

=====================================  ========  ==========  ========
region                                 overflow  horizontal  vertical
=====================================  ========  ==========  ========
over SRAM 1 (north, column 0)          1,016     307         709
over SRAM 3 (north, column 1)          466       126         340
over tile 1                            297       61          236
distribution strip                     207       129         78
link column                            169       14          155
over tile 0                            141       20          121
SRAM channels and row gap              124       0           124
north strip                            94        94          0
over SRAMs 0, 2, 5 and 7               87        0           87
over tiles 2 and 3, tile channels      43        0           43
=====================================  ========  ==========  ========

The strips now route: the distribution strip overflows by 207 and the north
strip by 94, against 1,190 and 673 in trial 1, with 117, 91 and 91 nets along
the distribution strip and 138, 130 and 130 along the north strip at the three
tile-channel cuts (scripts/cut_budget.py --placed --by-unit, merge_sort driving
129, 126 and 123 of the north strip's). Placed timing at the slow corner with ideal clocks met setup
with 1.39 ns of slack, and the global route's own timing read setup +0.168 ns;
hold read -0.88 ns on the tiles' scan outputs, with ideal clocks.

The overflow that is left stands over the upper 130 um of the north SRAMs of
columns 0 and 1, almost all vertical, on the write data (u_buffer_write's
repair nets 1,826 gcell hits, write_data 1,324) and the read data of channel 0
(runs/top_outline_d_trial2.png). The write registers of all four columns stand
in the link column at the heights of their din0 pins, and the din0 pins of the
four columns lie at the same heights, since every SRAM is R270 at the same y.
The din0 nets of columns 1 to 3 must therefore run east over the SRAMs of
column 0 on met5 inside the 181.6 um band of the din0 pins, which has 53 met5
tracks. scripts/cut_budget.py now counts them, through the sink and repair
buffers back to the write register: 93 nets cross SRAM 1 (and SRAM 0) inside
the band and 64 cross SRAM 3, against 53 tracks, in this trial as in outline
C's trial 4. About 40 of them in each row must leave the band with vertical
jogs, and only the link column and channel 0 have a vertical layer. In the
south row the lower link column has room for them. In the north row the jogs
meet the 258 write data nets coming down the link column and the 95 nets in
channel 0, against 302 and 107 tracks, and the global router puts those that
find no track over the SRAMs, where no vertical layer is open. Outline C's
trial 4 cleared the same spot only with a link column 30 um wider. The plan's
budget, like outline C's, counted the met5 nets over each SRAM row as a whole
(92 of 141 tracks), not inside the band of the din0 pins, and the review of
outline C (case C2) had estimated 37 such jogs over SRAM 0.

What limits it
--------------

Outline D meets the die limit with strips that route and timing that meets at
placement, but the write path of the topology does not fit in it: the link
column of 113 um and the 53 met5 tracks over each north SRAM at the din0
heights carry the write data of all four columns. Outline C's trial 4 routed
that corner with a link column of 143 um, and 30 um more width costs 54,000 um2
at this height, 1.6% of the die, which the die limit does not leave (4,291 um2
remain). The strips cannot give the height back: the north fence is at 53.3%
and overflowed by 94 at 71.22 um, and the distribution strip by 207 at 47.89 um.

The next step, not tried, must give those jogs vertical tracks that the die
limit already pays for. The estimate of scripts/cut_budget.py on the fenced
floorplan of trial 2 already reads 93, 64 and 32 din0 nets against 53 tracks in
each band, so the din0 band lines can judge a plan before its run. Levers that
were weighed but not budgeted: SRAM orientations that put the din0 bands of
neighbouring columns at different heights (a column mirrored in y moves its band
from 191.5 to 373.0 um above the SRAM's lower edge to 106.8 to 288.3 um, by
84.7 um; this record first gave 192 um), the write registers of columns 1 to 3 in
channels 0 to 2 beside their din0 pins, which moves the jogs into the channel
beside each column's write face (channels 1 and 2 had 29 and 42 free tracks at
the top of the north row in trial 2), and a channel 0 wider at the cost of the
north strip. Outline E (runs/top_outline_e.rst) took up the write path.

==================================  ====================  ====================  ====================
figure                              outline C, trial 4    outline D, trial 1    outline D, trial 2
==================================  ====================  ====================  ====================
die (um2)                           3,512,244             3,369,689             3,365,709
die (um)                            1,898.88 x 1,849.64   1,868.52 x 1,803.40   1,860.70 x 1,808.84
top utilization, placed             33.4%                 38.6%                 39.5%
global-route overflow               1,075                 9,689                 2,644
placed setup WNS, slow corner (ns)  -0.37                 -2.62                 +1.39
nets across the top of the north    618                   658                   562
SRAM row, placed
==================================  ====================  ====================  ====================

Outline D's trial 2 is the best figure of the attempt at the die limit: 2,644
global-route overflows at 3,365,709 um2. Neither trial is adopted, and the
released floorplan (4,102,054 um2, 21.9%) stands.

Not run: the clock tree, the route stage, detailed routing, sign-off and any
check beyond the global route of the placed design, and hold with propagated
clocks. The SRAM timing rests on its typical-only Liberty, so slack figures that
involve the SRAM are estimates. runs/top_outline_d.patch holds the attempt's
changes against commit fa2c32c as trial 2 ran them (RTL of buffer_write,
buffer_read and eg_finder, and the flow scripts); trial 1 differed in
merge_sort's tree, the fences, config_sync's fence, the row gap, channel 3, the
tile channels (29.655 um) and the port buffers.
