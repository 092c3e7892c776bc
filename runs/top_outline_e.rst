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
By the rule of the attempt no placement run starts, and none was run.

What limits it
--------------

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

Outline E is not adopted. The best figure at the die limit stays outline D's
trial 2 (2,644 global-route overflows at 3,365,709 um2, setup met at placement),
and the released floorplan (4,102,054 um2, 21.9%) stands.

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
record. The attempt's rule does not allow a placement run before every line is
inside, so that was not done. The tag net of F2 still has no tree of its own.

Not run
-------

No placement, global route or timing of outline E was run, by the rule above,
so the budget's figures for the write path are estimates that no placed
database checks, and the write path's timing was analysed only on the first
version of the plan (without the drivers). No IR-drop analysis was made for
this floorplan. The attempt's changes are kept as runs/top_outline_e.patch (RTL
of outline D, flow and the budget target, against commit b038f96); main's RTL
and flow are release 1.0's.
