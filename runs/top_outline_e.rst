Top outline E: write data on assigned met5 tracks
=================================================

Plan
----

Outline D's trial 2 (runs/top_outline_d.rst) placed the top at 3,365,709 um2
and left 2,644 global-route overflows, most of them over the north SRAMs of
columns 0 and 1. Every SRAM is R270 at the same heights, so the din0 pins of the
four columns share one band of 181.6 um in each row, with 53 met5 tracks over
it, and the write registers stood in the link column at the heights of their
pins. The 93 din0 nets that cross column 0 were held to that band, and their
jogs found no vertical tracks beside the north SRAMs.

Outline E keeps outline D's trial 2 as it ran: the die, the regions, the three
fences, the SRAM orientations and positions, the tile row and outline D's slot
select in buffer_write. It changes the write path (flow/eg_finder/write_tracks.tcl
and unit_regions.tcl in runs/top_outline_e.patch):

1. Each of the 180 write registers of SRAM columns 1 to 3 stands in the link
   column on a cell row chosen for its net, with a driver (buf_4) beside it on
   the same row, since the register cannot drive the 450 um of met5 to the
   first channel within the 0.75 ns slew limit. A buffer (buf_6) on the same
   row in each channel that the net crosses repeats it, and the last one stands
   beside the write face of its SRAM, in the channel west of the column, and
   takes the net up or down the channel to the din0 pin. Every wire over an
   SRAM then runs straight on met5 in one gcell row, and every jog lies in a
   channel.
2. The rows are assigned per SRAM row, column 3 first. Each net takes the cell
   row nearest its pin that lies inside one 6.9 um gcell row, with at most two
   nets to a gcell row (the met5 capacity that the global router gives it), one
   inside the band of the din0 pins, none where a supply strap blocks the
   tracks, and a row above its pin costing three times one below it in columns
   1 and 2, whose channels carry the read data of the column to their west
   upwards from the dout1 pins. The gcell row of the tag bit (din0[31]), which
   reaches every SRAM, is kept for it. Column 0's registers stay at their pin
   heights, since their nets cross no SRAM.
3. The buffers that synthesis puts on the tag and constant bits of din0 stand
   beside the pins that they drive, and the tie cells of the constant bits start
   beside their buffers. In trial 2 the 15 buffers were members of the link
   fence, and their nets ran from the link logic down to the SRAMs.
4. Every cell held in place takes the orientation of its row and a site clear
   of the tap cells and of the other held cells, and write_tracks.tcl fails if
   one does not. The three tile channels get hard placement blockages, since the
   placer put 47 cells between tiles 0 and 1 in trial 2.

The RTL, the tile, the locked benches, the model and the cases are unchanged.
No macro moves and no orientation changes, so the SRAM read path, the pin faces
and the power grid over the macros are trial 2's.

==========================================  ==================  ==================
figure                                      outline D, trial 2  outline E
==========================================  ==================  ==================
die (um2)                                   3,365,709           3,365,709
synthesized cells                           17,748              17,748
cells held at the start of placement        497                 1,052
fence fill: link, north, distribution       62.4, 53.3, 23.2%   63.8, 56.0, 25.3%
write nets over column 0 in each row        93, 53 tracks in    91, on 136 met5
                                            the din0 band       tracks
longest jog in a channel (um)               .                   303 (both rows)
==========================================  ==================  ==================

The fence fill is as unit_regions.tcl prints it, the cells of a fence over its
area less every held cell, which the global placer takes off each fence. The
180 drivers, 360 track buffers and 15 buffers of the tag and constant bits add
5,516 um2 of held cells, and the link fence stands 0.2 points under the limit of
the fence check.

A lever named at the end of the outline D record was weighed again and not
taken. Mirroring a column in y moves its din0 band from 191.5 to 373.0 um above
the SRAM's lower edge to 106.8 to 288.3 um, by 84.7 um and not by 192 um as
that record first gave, so the bands of two neighbouring columns would still
overlap over 96.8 um. Columns placed face to face would share one channel
between two read faces (about 130 nets with two columns' read data and
addresses, against 107 tracks at 40 um) and still
put the write data of three columns over column 0. Outline E spreads the write
data over the whole height of each row instead, which no orientation does. Of
the top's placed cells in trial 2 (21,726 against 17,748 synthesized), most of
the 2,104 repair buffers were long-wire buffers: 414 on the write data, 379 on
the SRAM address and din0 nets, 351 in merge_sort, 167 at the top level, 158 in
buffer_read and 154 in link_align. The drivers and track buffers are meant to
take the place of those on the write data, which no placement has shown.

Wire budget
-----------

The budget is scripts/cut_budget.py on the fenced floorplan of the plan, as
global placement would start from it (``make top-budget`` of the patch, which
writes 2_fenced.odb with the fences, the held port registers and the track
buffers; runs/top_outline_e_budget.txt). Its estimate was calibrated on the
four earlier trials at the die limit (outline C's trials 2 and 4, outline D's
trials 1 and 2) and on the signed-off floorplan: for each, the script ran on the
fenced floorplan, rebuilt from the attempt's patch where none was kept, and on
the placed database with ``--placed --no-scan``, and the overflow near each line
came from the trial's global-route congestion report. The calibration found
faults in the script, and these were fixed before the counts were taken:

- A net that runs along a strip or over an SRAM row and leaves the band at one
  end was counted on no line. A strip or met5 line now counts every net with
  pins in its band on both sides of the cut.
- A placed database has no fences, since detail_place.tcl removes them before
  legalization, so every net there counted as one between fences. The placed
  count now gives nets between units.
- The estimate runs before scan stitching. ``--no-scan`` leaves the chains and
  the scan enable out of the placed count (up to 36 nets at a line).
- ``--by-unit`` gave nets driven by the tiles and the input ports as the top
  level. They now have names of their own.
- met5 was counted at three quarters of its tracks in the strips, where the
  flow gives it its whole capacity less one track in eight for the straps.

A net is still charged to one channel at a horizontal cut, even when its pins
below the cut lie in several (4 nets a line at most in outlines C and D). The
script also gained the lines of this plan: the highest vertical load of the
link column and of each channel over the height of the SRAM rows, and the write
data over each SRAM column at any height (write tracks) beside the nets inside
the din0 band, each traced from its din0 pin back through buffers.

scripts/budget_calibration.py puts the lines together. The ratio of a line is
its placed count over its estimate in outline C's trials 2 and 4 and outline D's
trials 1 and 2, lowest to highest, and outline E's placed count is its estimate
times that ratio. The clean fill is the highest placed fill of a line of that
kind with no global-route overflow near it, in those four trials and in the
signed-off floorplan, whose global route had none anywhere. The highest vertical
load over the SRAM rows and the load at the top of the north row are one kind.
A line is inside when its fill at the highest ratio is at most the clean fill::

    openroad -python -exit scripts/budget_calibration.py E.txt \
      C2:C2_fenced.txt:C2_placed.txt:C2/3_place.odb:C2/3_grt_congestion.rpt ... \
      signed-off:...:3_place.odb:none --fills-only signed-off

===================  ================  ========  ==========  ==========  ======  ==========  ================  ====================
line                 place             estimate  ratio       placed      tracks  fill        clean fill        budget
===================  ================  ========  ==========  ==========  ======  ==========  ================  ====================
row gap              link column       122       1.01-1.08   123 to 132  302     41 to 44%   42% (C2)          outside, upper ratio
row gap              channel 0         34        1.00-1.56   34 to 53    107     32 to 49%   52% (D2)          inside
row gap              channel 1         52        0.75-1.00   39 to 52    107     37 to 49%   52% (D2)          inside
row gap              channel 2         34        1.03-1.33   35 to 45    107     33 to 42%   52% (D2)          inside
row gap              channel 3         33        1.00-1.03   33 to 34    86      38 to 40%   52% (D2)          inside
north SRAM row top   link column       242       1.05-1.36   254 to 329  302     84 to 109%  52% (signed-off)  outside
north SRAM row top   channel 0         65        1.12-1.44   73 to 93    107     68 to 87%   71% (signed-off)  outside, upper ratio
north SRAM row top   channel 1         82        0.88-1.09   72 to 90    107     68 to 84%   71% (signed-off)  outside, upper ratio
north SRAM row top   channel 2         64        0.96-1.19   61 to 76    107     57 to 71%   71% (signed-off)  inside
north SRAM row top   channel 3         64        1.03-1.12   66 to 72    86      77 to 84%   71% (signed-off)  outside
tile row middle      west of tile 0    356       1.40-2.72   500 to 969  977     51 to 99%   52% (D2)          outside, upper ratio
tile row middle      tile channel 0/1  12        0.33-2.00   4 to 24     53      8 to 45%    15% (C2)          outside, upper ratio
tile row middle      tile channel 1/2  7         0.09-0.71   1 to 5      53      1 to 9%     15% (C2)          inside
tile row middle      tile channel 2/3  2         1.50-2.50   3 to 5      53      6 to 9%     15% (C2)          inside
tile row middle      east of tile 3    2         1.50-5.50   3 to 11     46      7 to 24%    23% (D1)          outside, upper ratio
distribution strip   west end          9         1.25-17.22  11 to 155   139     8 to 112%   35% (signed-off)  outside, upper ratio
distribution strip   tile channel 0/1  232       0.51-1.21   117 to 280  139     84 to 202%  35% (signed-off)  outside
distribution strip   tile channel 1/2  139       0.65-1.11   90 to 154   139     65 to 111%  35% (signed-off)  outside
distribution strip   tile channel 2/3  192       0.45-0.48   86 to 93    139     62 to 67%   35% (signed-off)  outside
north strip          west end          98        0.28-2.49   27 to 244   208     13 to 117%  59% (signed-off)  outside, upper ratio
north strip          tile channel 0/1  172       0.64-0.88   111 to 151  208     53 to 72%   59% (signed-off)  outside, upper ratio
north strip          tile channel 1/2  393       0.19-0.35   74 to 139   208     36 to 67%   59% (signed-off)  outside, upper ratio
north strip          tile channel 2/3  71        1.41-1.86   100 to 132  208     48 to 63%   59% (signed-off)  outside, upper ratio
south SRAM row met5  column 0          107       0.92-0.93   99 to 100   141     70 to 71%   70% (C2)          outside
north SRAM row met5  column 0          108       0.83-0.89   90 to 96    141     64 to 68%   57% (signed-off)  outside
south SRAM row met5  column 1          79        0.91-0.95   72 to 75    141     51 to 53%   70% (C2)          inside
north SRAM row met5  column 1          85        0.72-0.81   61 to 69    141     43 to 49%   57% (signed-off)  inside
south SRAM row met5  column 2          49        0.83-0.92   41 to 45    141     29 to 32%   70% (C2)          inside
north SRAM row met5  column 2          52        0.62-0.76   32 to 40    141     23 to 28%   57% (signed-off)  inside
south SRAM row met5  column 3          2         2.00-2.50   4 to 5      141     3 to 4%     70% (C2)          inside
north SRAM row met5  column 3          6         0.17-0.33   1 to 2      141     1 to 1%     57% (signed-off)  inside
SRAM rows, highest   link column       242       1.05-1.30   254 to 315  302     84 to 104%  52% (signed-off)  outside
SRAM rows, highest   channel 0         73        1.04-1.27   76 to 93    107     71 to 87%   71% (signed-off)  outside, upper ratio
SRAM rows, highest   channel 1         92        0.85-0.98   78 to 90    107     73 to 84%   71% (signed-off)  outside
SRAM rows, highest   channel 2         71        1.01-1.08   72 to 77    107     67 to 72%   71% (signed-off)  outside, upper ratio
SRAM rows, highest   channel 3         66        0.97-0.98   64 to 65    86      74 to 76%   71% (signed-off)  outside
south din0 band      column 0          26        0.97-0.99   25 to 26    53      47 to 49%   168% (C4)         inside
south write tracks   column 0          91        0.99-1.02   90 to 93    141     64 to 66%   65% (C2)          outside, upper ratio
south din0 band      column 1          26        0.97-0.98   25 to 26    53      47 to 48%   168% (C4)         inside
south write tracks   column 1          61        1.00-1.00   61 to 61    141     43 to 43%   65% (C2)          inside
south din0 band      column 2          25        0.97-0.97   24 to 24    53      46 to 46%   168% (C4)         inside
south write tracks   column 2          31        1.00-1.00   31 to 31    141     22 to 22%   65% (C2)          inside
north din0 band      column 0          28        0.97-1.01   27 to 28    53      51 to 53%   58% (C4)          inside
north write tracks   column 0          91        0.99-1.01   90 to 92    141     64 to 65%   4% (signed-off)   outside
north din0 band      column 1          28        0.95-1.02   27 to 28    53      50 to 54%   58% (C4)          inside
north write tracks   column 1          61        1.00-1.00   61 to 61    141     43 to 43%   4% (signed-off)   outside
north din0 band      column 2          26        0.97-1.00   25 to 26    53      48 to 49%   58% (C4)          inside
north write tracks   column 2          31        1.00-1.00   31 to 31    141     22 to 22%   4% (signed-off)   outside
===================  ================  ========  ==========  ==========  ======  ==========  ================  ====================

The lines that the plan changes stand as follows. The din0 bands are inside, at
about half of their tracks in both rows, where outline D's stood at 174%. The
write data over column 0 stands at 64 to 66% of the met5 tracks of each row, two
nets at most to a gcell row: in the south row that is the clean fill of outline
C's trial 2 (65%), and no north row of an earlier trial routed its write data
over column 0 without overflow, since in every one the jogs of the din0 band
spilled over the north SRAMs, so the north row's clean fill is the signed-off
floorplan's 4%. The track assignment is meant to remove that cause, but no
placed database shows it.

The lines that the plan does not change are outside, and by far: the top of the
link column at 84 to 109% against 52%, the channels over the north row at up to
87% against 71%, the distribution strip at 62 to 202% against 35% and the north
strip at up to 72% against 59%. These are outline D's own lines, with its nets,
and trial 2 overflowed near every one of them but the north strip's west end.
By the rule of the attempt no placement run started then. The rule was dropped
afterwards (review case F4 below) and the plan was placed twice (Placed trials).

What the budget said
--------------------

At the die limit the topology runs every kind of cut line at fills that no
floorplan has routed without overflow. The fills that have routed clean come
mostly from the signed-off floorplan, whose link column, strips and row gap are
as wide as they are because narrower ones overflowed (runs/top_trials_3.rst).
Brought to those fills at the highest ratio, the lines would need a link column
of about 237 um instead of 113 (329 nets at 52% of 2.67 tracks per um),
channels up to 9 um wider, a distribution strip of about 275 um instead of
47.89 and a north strip of about 142 um instead of 71.22: about 2,008 x
2,108 um, 3% above the signed-off die's area (2,065.86 x 1,985.64 um). At the
lowest ratio the link column alone still needs about 183 um. The limit of
3,370,000 um2 leaves 4,291 um2 over outline D's die, so no width or height can
be moved between regions without taking it from a line that is already outside.

The write path was the named cause, and the plan takes it out of the budget:
its din0 bands are inside, its jogs run in the channels, and only the north
row's write tracks lack a clean precedent. What is left is the
rest of the topology. The vertical wires of the link logic, the link column, the
SRAM channels and the tile channels, and the horizontal wires of the two strips,
all run where the macros leave only met5, and at the die limit each of them
gets between a sixth (the distribution strip) and four fifths (the channels) of
the width that has routed.

On the budget alone outline E was not adopted. The placed trials below test
the plan itself.

Review of the plan
------------------

An independent review of the plan, given the requirements, the plan and its
budget, the fenced floorplan and the calibration data, worked cases through the
write tracks, the strips, the SRAM read path, the write path's timing, the
exchange, the reset and chain budgets and the power grid (cases F1 to F9 in
doc/design_review.rst). It confirmed the fenced floorplan's counts, 136 free
met5 tracks in each row and two nets at most to a gcell row but for the four of
case F7, the jog counts (22 at one height in channel 0 beside up to 42 read data
nets, 19 in channel 1 and 5 in channel 2), the write path's timing on the first
version of the plan with ideal clocks (setup slack about 8.7 ns for column 3 at
the slow corner, hold slack about 0.78 ns at the fast corner, 0.19 ns for column
0 before clock skew), the SRAM read path unchanged (5.02 ns of setup and 6.55 ns
of hold slack from dout1, on the typical SRAM model), the exchange (facing pins
aligned, 21 um wires, 8.18 ns and 0.757 ns of slack), the reset and chain inputs
at the tiles on trial 2's placed database (1.56 to 2.56 ns against 6.5 ns, 5.91
to 6.02 ns against 7.0 ns) and a power grid with no macro moved. It found the
faults below. F1, F3 and F5 to F9 were fixed in the plan, and F2 for the write
data but not for the tag net, and the budget was taken again.

- F1: 184 of the 360 track buffers stood in R0 on MX rows, which shorts their
  rails to the other supply, and 97 registers overlapped tap cells.
- F2: a write register drove 450 um of met5 at 1.2 ns of slew against 0.75 ns,
  so repair would have buffered the nets off their rows; the tag net (0.66 pF,
  9.5 ns of slew) was left unbuffered.
- F3: the first budget table took its clean fills from a hand-written script
  (47% and 62%), not from budget_calibration.py (52% and 71%).
- F4: fill does not separate clean lines from overflowed ones in 7 of 13 kinds,
  pooled ratios mark lines that trial 2 routed clean as outside, and a new kind
  of line can never be inside, so the rule would stop any plan at the die limit.
- F5: the first plan kept each tile's row registers apart, which cannot lower
  the 48 row data nets at each tile channel and added 144 registers and gates.
- F6: the tile channels were not plain (47 cells between tiles 0 and 1 in trial
  2).
- F7 to F9: four nets straddled gcell rows, the tie cells stood at the core
  origin, and the strips counted met5 at three quarters.

The review proposed to judge the unchanged lines against trial 2's measured
overflow and to allow one global-route run when the changed lines have no
record. The attempt's rule did not allow a placement run before every line was
inside, so that was not done at first. The placed trials below are that run,
and the tag net of F2 got its tree before them.


Placed trials
-------------

The budget was kept as a diagnostic, read beside the reports, and no longer
stopped a run. Each trial ran ``make top-place``, ``make top-grt`` and ``make
top-timing`` on the synthesized netlist of the plan (17,748 cells) and the tile
views of rebuild 17, at eight threads and the die of outline D's trial 2
(1,860.70 x 1,808.84 um, 3,365,709 um2). The figures below come from the saved
databases and reports of each run through scripts/top_utilization.py,
scripts/overflow_regions.py (global-route overflow by region of the floorplan,
with the cells that stand in the tile channels), scripts/repair_buffers.py
(repair buffers by the unit and the kind of net that they drive) and
scripts/cut_budget.py ``--placed``, the same scripts on outline D's trial 2.
overflow_regions.py fails on a report with a block that it cannot parse (seen on
a copy of outline D trial 2's congestion report with one line altered) and
repair_buffers.py on a database with no repair buffer (seen on a floorplan);
runs/top_outline_e_trials.txt holds the excerpts. runs/top_outline_e.patch holds
the scripts as trial 2 ran them; the budget table above was taken on the plan as
reviewed, before the tag tree and trial 2's changes, which the patch's ``make
top-budget`` no longer reproduces to the net.

Before the first trial
~~~~~~~~~~~~~~~~~~~~~~

The tag bit (din0[31] of all eight SRAMs, review case F2) got a tree on its
kept gcell rows in write_tracks.tcl: a buf_6 in the link column on each SRAM
row's tag row, the north one beside the register and driving the south one
down the link column, and one in each channel beside the buffers of the tag
pins of columns 1 to 3, eight in all. Every long wire of the tree ends at one
of them, which sink_buffers.tcl leaves alone as it does the track buffers.
scripts/held_slew.tcl takes the slew at every input of the held write path
(drivers, track buffers, the tag tree, the buffers at the din0 pins) and at the
din0 pins on the fenced floorplan, with placement parasitics at the slow
corner. On trial 2's fenced floorplan it read 819 pins, none over 0.75 ns, the
worst 0.529 ns at the south tag buffer in the link column; with a limit of
0.3 ns it fails (402 pins over), as it must.

Trial 1
~~~~~~~

Trial 1 is outline E as reviewed, with the tag tree. Its first run stopped at
legalization: the 390 tap cells under the placement blockages of the tile
channels failed the legalizer's row check (DPL-0004). tapcell.tcl then removed
the channels' row pieces and their taps (786 pieces and 393 taps, with the
pieces in the tiles' halos, which its own tap-reach check found without a tap
in two floorplan runs), and the blockages stayed. The next run placed 21,527
cells (0.2847 mm2 with taps of 0.0116 mm2) at 38.7% top utilization, with 649
sink buffers, 1,668 repair buffers and 381 port buffers, and no cell in a tile
channel. The global route
ended with 1,853 overflows (met4 1,008). Placed timing met setup with 1.95 ns of
slack at the slow corner (OCV derates and clock uncertainty of func.sdc) and
read hold -0.89 ns with ideal clocks, on the tiles' scan outputs as in outline
D. No repair buffer stood on the write data (187 in outline D's trial 2).

The din0 bands, the cause that outline D's trial 2 named, fell from 644 and 286
overflows over SRAMs 1 and 3 to 112 and 48 (runs/top_outline_e_trial1.png, made
by scripts/placement_map.py: macros grey, cells coloured by unit, repair buffers
white, congested gcells red for one overflow to magenta for eight or more).
Trial 1's reports named three causes of what was left:

- The global placer took the area of the blockages off every fence. The north
  fence had 69,714 um2 of free area (GPL-1003) against 112,655 in outline D's
  trial 2, a minimum density of 0.91, and its placement reverted to iteration
  379 at 25% overflow (GPL-0999) with no routability inflation (GPL-1014,
  +0.00% against +62.1%). The north strip overflowed by 259 and the tops of
  tiles 1 and 2 by 514, on merge_sort's nets, and the global route's own timing
  read -7.59 ns on a merge_sort path whose last gate drove a 7.6 ns wire.
- The top of the link column carried 261 nets against 302 tracks (86%), 240 of
  them the data into the write registers, and the nets that found no track went
  down over SRAM 1, where no vertical layer is free (458 overflows there, 93 in
  the link column).
- Channel 0 carried 86 nets against 107 tracks (80%) and spilled over SRAM 3
  (193). Channel 2 carried 61 (57%), the only line with tracks to spare.

Since the north fence did not converge, trial 1's count of 1,853 comes from a
placement that the placer itself gave up on; the nets of a converged placement
are in trial 2.

Trial 2
~~~~~~~

Trial 2 answers the three causes:

- The tile channels are plain by their missing rows alone, without blockages,
  so the placer counts them as unusable sites and takes nothing off the fences.
- 10 um of channel 2 go to the link column (113 to 118 um) and to channel 0 (40
  to 45 um); channel 2 is 30 um. The die is unchanged.

Its first run left 65,770 overflows (layer total; the congestion report lists
only 20,000 gcells). The global placer keeps the port buffers out of every
fence, and it had put 240 of the link pins' buffers in the link column down to
the south SRAM row; sink_buffers.tcl gave each a load-end buffer there, the
move of each port buffer to the cells that it serves, which ran before
legalization, followed that buffer, and the link data crossed every SRAM of
columns 0 and 1. The move now runs before the load-end buffers
(port_buffers.tcl). The second run left 9,128: the 64 tie cells of the tile
inputs (cfg_tile_id, xchg_west_in of tile 0, xchg_east_in of tile 3), which
belong to no fence and had found rows only in the tile channels before, went
below the north SRAM row, and their nets crossed its top, up to 32 at a
channel. They now stand on the rows of their pins beside the faces that hold
them and are released for legalization, which keeps their padding (held, 52 of
them failed the legalizer's padding check). Neither run is a trial of the plan;
both figures are flow faults, fixed as named.

The third run placed 22,093 cells (0.2934 mm2) at 39.8% top utilization, with a
routability inflation of 53.5%, 365 port buffers moved, 787 sink buffers and
2,100 repair buffers, and no cell in a tile channel. The global route ended with
5,759 overflows (met4 3,618). Placed setup met with 0.93 ns at the slow corner,
hold read -0.89 ns with ideal clocks, and the global route's own timing read
-1.66 ns on a merge_sort path over detoured wires. With the north fence
converged, the north strip and the tiles' tops fell from 773 to 701 overflows,
but the top of the north SRAM row overflowed across all four columns, vertical,
in the upper 150 to 200 um of the SRAMs (runs/top_outline_e_trial2.png). That
overflow reaches down into the din0 bands of SRAMs 1 and 3 (1,329), on the nets
of the SRAM inputs and of the data into the write registers, not on the write
tracks:

=================================  ====================  ==============  ==============
nets across the top of the north   outline D, trial 2    outline E,      outline E,
SRAM row, placed (used tracks)                           trial 1         trial 2
=================================  ====================  ==============  ==============
link column                        258 of 302 (85%)      261 (86%)       325 of 315 (103%)
channel 0                          95 of 107 (89%)       86 (80%)        104 of 120 (87%)
channel 1                          78 of 107 (73%)       78 (73%)        92 of 107 (86%)
channel 2                          65 of 107 (61%)       61 (57%)        68 of 80 (85%)
channel 3                          66 of 86 (77%)        66 (77%)        67 of 86 (78%)
all five                           562 of 709 (79%)      552 (78%)       656 of 708 (93%)
=================================  ====================  ==============  ==============

The converged placement brought 104 more nets across that line than trial 1 did,
64 of them at the link column: besides the 240 write data nets, nets of the
scan enable tree, of the resets and of repair buffers, none of which belongs to
a fence, came down the link column, and the 5 um that it gained from channel 2
held none of them. Channel 2,
narrowed, rose from 57% to 85% and overflowed over SRAM 5 (758).

Overflow by region
~~~~~~~~~~~~~~~~~~

scripts/overflow_regions.py, by the region that holds the centre of each
congested gcell. A din0 band is the height of an SRAM's din0 pins over its
width, which holds its write tracks; the rest of the SRAM holds the others.

====================================  ==================  ==========  ==========
region                                outline D, trial 2  outline E,  outline E,
                                                          trial 1     trial 2
====================================  ==================  ==========  ==========
over SRAM 1 (north, column 0), band   644                 112         777
over SRAM 1, rest                     372                 346         754
over SRAM 3 (north, column 1), band   286                 48          552
over SRAM 3, rest                     180                 145         618
over SRAM 5 (north, column 2)         46                  21          758
over SRAM 7 (north, column 3)         18                  25          629
over the south SRAMs                  23                  15          33
link column                           169                 93          280
west of tile 0                        0                   4           0
channels 0, 1, 2, 3                   51, 26, 20, 18      51, 20, 8,  130, 65, 36,
                                                          17          45
row gap and south margin              9                   9           19
distribution strip                    207                 112         222
tile channels                         2                   4           1
over tiles 0, 1, 2, 3                 141, 297, 38, 3     16, 199,    135, 430,
                                                          315, 34     113, 4
north strip                           94                  259         158
all                                   2,644               1,853       5,759
====================================  ==================  ==========  ==========

==================================  ====================  ====================  ====================
figure                              outline D, trial 2    outline E, trial 1    outline E, trial 2
==================================  ====================  ====================  ====================
die (um2)                           3,365,709             3,365,709             3,365,709
top utilization, placed             39.5%                 38.7%                 39.8%
placed cells                        21,726                21,527                22,093
routability inflation               +62.1%                +0.0% (reverted)      +53.5%
sink and repair buffers             974, 2,104            649, 1,668            787, 2,100
repair buffers on the write data    187                   0                     0
global-route overflow               2,644                 1,853                 5,759
placed setup, slow corner (ns)      +1.39                 +1.95                 +0.93
placed hold, ideal clocks (ns)      -0.88                 -0.89                 -0.89
global-route timing, setup (ns)     +0.168                -7.59                 -1.66
cells in the tile channels          60                    0                     0
==================================  ====================  ====================  ====================

The repair buffers by kind are in runs/top_outline_e_trials.txt: in trial 2
481 on buffer_write's own nets (the data into the write registers), 327 at the
top level, 261 in link_align, 247 in merge_sort, 228 on the other SRAM inputs,
205 in buffer_read and 139 on tile inputs.

What limits it
--------------

Every vertical wire between the SRAM rows and the strips above them passes
through five gaps: the link column and the four channels, 708 tracks in all,
whose widths add up to the die width less four SRAM widths. Over the SRAMs
and the tiles only met5 is free, and it runs east and west. The top of the
north SRAM row has to carry the data into the 240 write registers, the read
data of the 240 read registers, the SRAMs' addresses and controls, and the scan
enables and resets of the registers below it: 552 to 656 placed nets in
outlines D and E, 78 to 93% of the tracks, where the fills that have routed
without overflow are 52% in the link column and 71% in a channel. The write
data alone take 240 of the link column's 315 tracks (76%). Trial 2 moved width
from the one gap with tracks to spare, and the overflow moved with it: the
narrowed channel went from 57% to 85%. The die limit leaves 4,291 um2 over this
die, about 2.4 um of width at its height, and outline C's trial 4 cleared the
corner of the link column only with 30 um more. So the line overflows for a
cause that no move within the die can answer, and by the attempt's rule the
attempt stops after trial 2: no third trial was run.

The north strip and the tops of the tiles under it overflowed in every trial at
this die (429 in outline D's trial 2, 773 in trial 1 and 701 in trial 2 here,
counting tiles 1 and 2), on merge_sort's nets, and the distribution strip by
112 to 222; neither strip can grow within the die either.

Outline E is not adopted. At the die limit the fewest overflows, 1,853, came
from trial 1, whose north fence did not converge; the best converged placement
stays outline D's trial 2 (2,644). The released floorplan (4,102,054 um2,
21.9%) stands, and main's flow and RTL are release 1.0's.

Not run
-------

No clock tree, detailed route, IR-drop analysis or sign-off of outline E was
run; its timing figures are placed and global-route figures with ideal clocks.
The budget's calibrated table above was not taken again on the placed trials.
The runs kept their databases outside the repository; the scripts of
trial 1 are those of the patch with these differences: link column 113 um and
channels 40, 40, 40 and 32 um, placement blockages over the tile channels,
the port buffers moved in detail_place.tcl just before legalization, no tie
cells held beside the tile pins, and the write registers held within 20 sites
of their first site. runs/top_outline_e.patch (against commit 5094fbc) applies
to main; ``make top-place`` and ``make top-grt`` then run trial 2 in about 15
minutes at eight threads. Applied to commit 22689ec in a fresh worktree with an
empty build folder and the tile views of rebuild 17, they gave trial 2's 39.8%
top utilization and 5,759 overflows again.
