eg_finder specification
=======================

eg_finder is the electron/photon cluster finder of one calorimeter trigger card.
It receives 20 link columns of tower words, holds 16 events in an event buffer of
eight SRAMs, reads one eta row per cycle into four identical tiles that find
clusters, and streams the 12 highest candidates of each event on a 32-bit output.
The design is built in two levels: the eg_tile partition, hardened once and placed
four times (u_tile0 to u_tile3), and the eg_finder top, which holds the link
logic, the buffer, the merge and the control port.

The ports and registers are specified in the interface document (eg_finder
interface). This document gives the algorithm, the pipeline, the clocks and
resets, the floorplan and the budgets.

Card geometry
-------------

A card covers 16 eta rows by 16 phi columns. Link column c (0 to 19) carries card
phi c-2, so link columns 0, 1, 18 and 19 are halo columns that repeat the edge
columns of the neighbouring cards. Row r of an event arrives on every link in the
same cycle (after alignment), rows 0 to 15 in 16 consecutive cycles, followed by
at least two cycles without a row.

Tile t (0 to 3) owns card phi 4t to 4t+3 and receives link columns 4t to 4t+7,
which are card phi 4t-2 to 4t+5. Its row input is therefore 8 towers of 12 bits.

Each tower word has 12 bits:

========  ==========================================
bits      meaning
========  ==========================================
[9:0]     transverse energy (ET), 1 count per LSB
[10]      H/E veto
[11]      fine-grain bit
========  ==========================================

Cluster algorithm
-----------------

Windows
~~~~~~~

The seed window at anchor (e, p) is the 2x2 block of rows e and e+1 and
columns p and p+1. Its 3x5 window covers rows e-1 to e+1 and columns p-2 to p+2.
Towers outside the card in eta (row -1 and row 16) are zero. Anchors exist for
e = 0 to 15 and p = 0 to 15, so anchor row 15 and anchor column 15 reach one row
or column beyond the card. There is no anchor row -1 and no anchor row 16.

The 2x2 sum (12 bits) and the 3x5 sum (14 bits) are kept at full width through
the seed test, isolation, exchange and ownership. They saturate to 10 bits only
when the candidate word is packed.

Seed test and local maximum
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A seed passes when its 2x2 sum is not zero and is at least the seed threshold.

Seed A beats seed B under the local-maximum order when A's 2x2 sum is larger,
or the sums are equal and A has the lower eta, or the sums and eta are equal and A
has the lower phi. A passing seed is a tile local maximum when no neighbour beats
it. The neighbours are the anchors (e+de, p+dp) with de and dp in -1, 0, 1 (not
both zero), restricted to anchor rows 0 to 15 and to the four anchor columns of
the seed's own tile. Neighbours across a tile border are handled by ownership.

Two seeds adjacent in one row cannot both be local maxima, so a tile has at most
two local maxima per anchor row.

Border exchange and ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every passing seed in an edge column of a tile (4t on the west, 4t+3 on the east)
is sent to the neighbour tile on that side with its 2x2 sum, its 3x5 sum and its
local-maximum flag. The receiving tile compares each of its own edge local maxima
with the facing seeds of the neighbour within one eta row (anchor rows e-1, e and
e+1 of the facing column) and drops its own seed when a facing seed wins under
the ownership rule.

Frozen ownership rule: the facing seed wins when its 2x2 sum is larger, or the
sums are equal and it has the lower phi. All passing facing seeds take part,
whatever their local-maximum flag. On the west edge the facing seed always has
the lower phi, so an equal sum drops the own seed; on the east edge only a larger
sum does. Together with the local maximum inside the tile this is the complete
eight-neighbour test, with ties across a border settled by phi.

ECO ownership rule (applied later as an ECO on the tile): the facing seed wins
when it is a tile local maximum and its 3x5 sum is larger, or the 3x5 sums are
equal and it has the lower eta, or the 3x5 sums and eta are equal and it has the
lower phi. Only facing local maxima take part, because a facing seed that lost
inside its own tile is not a cluster, and letting it win would drop both copies
of one cluster (see the design review, case E1). The exchange carries the
local-maximum flag in the frozen design for this reason, and ownership keeps the
facing 3x5 sums and flags in registers that synthesis must not remove.

Card edges
~~~~~~~~~~

West of tile 0 and east of tile 3 there is no neighbour tile, but the halo
columns are received. Tile 0 forms the facing seeds of anchor column -1 (card phi
-1 and 0) itself, and tile 3 those of anchor column 16 (card phi 16 and 17), from
its own row input, in place of the exchange input on that side. The tile knows
its position from cfg_tile_id. These facing seeds take part in ownership exactly
like exchanged seeds: they count when they pass the threshold, and their 3x5
sums are formed over the received columns only (card phi -2 to 1 on the west,
14 to 17 on the east), the missing fifth column counting as zero. Their
local-maximum flag is set, because their full neighbourhood is not received.
Under the frozen rule only their 2x2 sums matter, so the result at the card edge
is exact.

Under the ECO rule the card edge is an approximation, and the downstream system
must allow for it. A card-edge seed in the eta row of an own seed covers four of
the own seed's five 3x5 columns, so its 3x5 sum is never the larger one. On the
west it wins only at an equal sum, which needs card phi 2 to be empty in those
three rows, and on the east it never wins. Card-edge seeds in the rows above and
below are compared by their four-column sums as they stand. Two effects follow
at the boundary between two cards (design review, case E8):

- A cluster can be kept by both cards, because each card sees the other card's
  seed without the column that only the other card receives. Towers of 20 at
  (eta 7, phi 16) and 10 at (6, 18), in the phi of the west card, give the
  candidate (6, 15) on the west card and (6, 0) on the east card.
- A cluster can be lost on both cards, because a card-edge seed counts as a
  local maximum even when a seed of the neighbour card beats it. With a
  threshold of 20, towers of 50 at (6, 0) and 60 at (7, 1) of the east card give
  no candidate on either card. The east card drops (6, 0), whose 3x5 sum of 110
  equals that of the card-edge seed (6, -1), although that seed is (6, 15) on
  the west card and loses there to (5, 15).

Isolation
~~~~~~~~~

A candidate is isolated when (3x5 sum - 2x2 sum) x 256 is at most the isolation
fraction (8 bits) times the 2x2 sum, at full width.

Candidate word
~~~~~~~~~~~~~~

=========  =================================================
bits       field
=========  =================================================
[31:22]    2x2 sum, saturated to 1023
[21:12]    3x5 sum, saturated to 1023
[11:8]     eta of the anchor (0 to 15)
[7:4]      card phi of the anchor (0 to 15)
[3]        isolated
[2]        H/E veto, the OR of the four towers of the 2x2 window
[1]        fine-grain bit of the anchor tower (e, p)
[0]        saturated, set when either sum exceeds 1023
=========  =================================================

Candidates are ordered by the key {word[31:12], ~word[11:4]}: the higher key is
the higher candidate. Positions are unique within a card, so this is a total
order, and the reference model and the RTL agree on every tie.

Lists and merge
~~~~~~~~~~~~~~~

Each tile keeps the LIST_DEPTH highest of its surviving candidates of an event,
in order. LIST_DEPTH is a package parameter, 6 in this design, and the RTL
accepts 4 to 8. At the end of the event the list is copied to an output register
and streamed to the top, highest first. The top keeps a LIST_DEPTH-deep buffer
for each tile stream and emits, one word per cycle, the highest of the four
stream heads, for at most 12 words. When fewer than 12 candidates exist, the
stream is shorter. Note that a tile with more than LIST_DEPTH candidates loses its
lowest ones even when they would rank among the 12 of the card.

Clocks
------

=========  =========  ===================================================
clock      period     use
=========  =========  ===================================================
clk        12.5 ns    core: links, buffer, tiles, merge
ctrl_clk   50 ns      control port and register file, asynchronous to clk
=========  =========  ===================================================

In scan shift mode both clocks run at 40 ns (25 MHz). clk enters on the north
edge. The only crossings between the clocks are the configuration transfer and
the status snapshot, both four-phase handshakes with two-stage synchronizers on
request and acknowledge, and the reset synchronizers.

Clock gating
~~~~~~~~~~~~

Every clock gate is a clock_gate wrapper around the kit's sdlclkp cell, whose
scan enable is scan_en, so every gate is on during scan shift. Every gate is
also on while the synchronized core reset is asserted, so the flip-flops behind
it see clock edges during the reset like the ungated ones. The reset then clears
them even when it has no falling edge, as at power-up with the synchronizer
output already low.

==============================  ===================================================
gated group                     enable
==============================  ===================================================
tile (at its clock port)        row_early, or the tile still holds an event
buffer write                    an aligned row is being written
SRAM read clock, read register  a read is issued or in the read register
distribution and merge          a row or a list word is in flight
core configuration registers    a configuration transfer or status snapshot
alignment FIFO storage          any unmasked link delivers a word
==============================  ===================================================

The link input registers, the FIFO pointers and the alignment control stay
ungated. The FIFO storage (2,080 flip-flops) has a gate of its own, because
ungated it took most of the standard-cell power with all links idle. With all
links idle no word is stored, no slot is written, no read is issued and every
gate is off. All four tiles see the same rows, so their gates open and close together
and the exchange never crosses a stopped clock.

Clock tree
~~~~~~~~~~

clk is buffered by clock_root, a clkbuf_16 beside the port on the north edge, and
every branch starts there. Below it the flow's tree builder makes a tree for the
ungated registers, a tree that feeds the five clock gates, and a tree below each
gate. The tile clock ports and the SRAM clock pins are taken off the clock nets
before the tree is built (flow/eg_finder/clock_macros.tcl), because the builder
would balance every other sink against the 2.2 ns of latency inside a tile. They
get branches of their own after it (flow/eg_finder/clock_tree.tcl). The scripts
find the pins by cell and pin name, so the structure follows the floorplan.

=================  ====================================  ================================================
branch             starts at                             buffers
=================  ====================================  ================================================
tile clock ports   a net of the tree's upper levels      clkbuf_16 trunk, clkbuf_8 beside each port
SRAM clk0          output of the buffer write gate       clkbuf_16 trunk, clkbuf_16 for each SRAM column,
                                                         clkbuf_8 beside each pin
SRAM clk1          output of the SRAM read gate          as for clk0
=================  ====================================  ================================================

Each tile gates its clock at its port, so a tile is timed like one of the top's
gated groups. The tile trunk is tapped on the net of the tree's upper levels
(nets that drive only clock buffers and gates) whose slow-corner arrival, with
the branch below it and the tile's own latency, comes closest to the mean clock
arrival of the top's registers. The tile's latency is the mean of the minimum
and maximum clock tree path of its Liberty view (2.21 ns at the slow corner,
0.80 ns at the fast corner). The paths between the top and
the tiles (row_distribution to row_input, list_data to merge_sort, the tile's own
clock gate enable) then see about the same mean clock arrival at both ends,
within one buffer stage.

The SRAM branches leave their gate ahead of the gated registers' tree, so the
SRAMs are clocked a little before the registers around them. The read data,
which comes after the falling edge, gains that difference on its half cycle, and
the address and write pins gain hold margin.

The tree builder still evens out the ungated registers and the shallow gated
groups against the deep ones, with 12 clkbuf_16 delay buffers (five ahead of the
ungated registers, four ahead of the configuration gate, two ahead of the SRAM
read gate and one between the root and the gates).

Insertion delay and skew by branch, as scripts/clock_branches.py reports them on
the clock tree database of run "top clock after" (parasitics estimated from the
placement), in ns:

====================================  =====  =========  =========  =========  =========
branch                                sinks  slow mean  slow skew  fast mean  fast skew
====================================  =====  =========  =========  =========  =========
tile clock ports                      4      1.972      0.005      0.723      0.002
tile registers (ports and inside)     4      4.183      0.005      1.522      0.002
SRAM clk0                             8      4.042      0.113      1.432      0.040
SRAM clk1                             8      3.956      0.013      1.440      0.005
port registers                        314    4.223      0.722      1.590      0.295
buffer write (u_gate_write)           866    4.421      0.657      1.611      0.221
distribution and merge                1061   3.740      0.409      1.381      0.133
SRAM read registers (u_gate_read)     323    4.036      0.486      1.487      0.151
alignment FIFO storage                2080   3.831      0.422      1.428      0.183
core configuration registers          81     3.904      0.045      1.452      0.020
ungated rest                          274    4.285      0.363      1.616      0.130
all top registers of clk              4999   3.978      1.273      1.475      0.428
clock gate clock pins                 5      1.867      1.283      0.705      0.474
====================================  =====  =========  =========  =========  =========

The registers of ctrl_clk have a tree of their own, at 1.60 ns (slow) and
0.59 ns (fast). At the typical corner the highest clock-pin slew of a register is
in the core configuration group (143.3 ps at u_status_sync/held_errors[9] on the
signed-off rebuild 13). That group's tree is left to the tree builder.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously
through a two-stage reset synchronizer on the ungated clock of their domain. The
tiles receive the synchronized core reset from the top, because a synchronizer
behind the tile's own clock gate would see no clock edge after reset. In scan
mode (scan_mode high) the synchronizers are bypassed and the raw reset pin is
used.

================  ======================  ==========================================
reset             minimum length          clears
================  ======================  ==========================================
rst_n             4 clk cycles            links, alignment, buffer state, tiles,
                                          merge, core side of both handshakes
ctrl_rst_n        4 ctrl_clk cycles       control port, register file, control side
                                          of both handshakes
================  ======================  ==========================================

The clock of the domain must run during the minimum length. Both resets may be
asserted together or alone, in any order.

Core reset alone
~~~~~~~~~~~~~~~~

Every event in the links, the buffer, the tiles and the merge is discarded, and
cand_valid is low from the first clk edge of the reset on. The SRAM contents are
kept but no slot is marked written. A read performed from the fourth ctrl_clk
edge after rst_n falls returns zero for every core status register and for
CONTROL_STATUS bit 1, until the core is back. Control accesses complete as
usual. When the core comes out of reset the control domain sends the committed
configuration set again, and the core ignores the links until that set has
arrived. The link port accepts events from clk cycle 40 after rst_n rises (the
first edge at which rst_n is sampled high is cycle 0), provided ctrl_clk runs
and ctrl_rst_n is high. Alignment then starts afresh, so the first event after a
core reset must carry an orbit marker.

Control reset alone
~~~~~~~~~~~~~~~~~~~

The control port does not acknowledge while ctrl_rst_n is low or being released.
Every register returns to its reset value, and after the release the control
domain sends this default set to the core as if it had been committed. From the
assertion until that set arrives the core runs with its old set, or with the set
whose transfer the reset interrupted, which the core may still take in the first
clk cycles of the reset; it never takes the reset values before the release, and
never a mixture of two sets. A request held during the reset is taken at the
third ctrl_clk edge, counting the edge that first samples ctrl_rst_n high as the
first.

Configuration
-------------

The host writes the staged registers of the register file and then writes
COMMIT. The control domain copies the staged registers into the committed set and
sends the whole set to the core in one transfer. The set is applied in the core
as follows, so that every event is processed under exactly one set.

=========================  ====================================================
field                      applied
=========================  ====================================================
link mask, for alignment   while searching, as soon as the set arrives in the
                           core; while aligned, between two events
link mask, for data        at the next aligned row 0 written to the buffer
seed threshold, fraction   stored with that same event in its buffer slot, and
                           sent to the tiles with its row 0 when it is read
read delay                 at each decision to start a read
=========================  ====================================================

A COMMIT written while a transfer is still in progress is held and carried out
when that transfer ends, with the staged registers as they are then. Every event
whose row 0 is written to the buffer before ctrl_ack rises for COMMIT sees the
old set. Every event whose row 0 is written after CONTROL_STATUS bit 0 has been
read low again sees the new set (with no transfer in progress the core has the
new set at most 4 ctrl_clk periods plus 6 clk cycles after ctrl_ack rises). An
event written in between sees one of the two, never a mixture. While the aligner
is searching, masking a link takes effect at once, so a dead link can be masked
even when it has stopped alignment. While it is aligned, a newly masked link
leaves between two events, so that no event loses part of a link. Unmasking a
link restarts alignment at once, because the unmasked link has no known phase.

Pipeline
--------

Front end
~~~~~~~~~

Take the clk edge at which the latest unmasked link presents row r at its pins
as edge n. The row then passes these registers:

=======  ====================================================================
edge     register
=======  ====================================================================
n        link input register (link_input)
n+1      link FIFO (link_align)
n+2      aligned row register (link_align)
n+3      write register of buffer_write: address, masked data, status bits
n+4      SRAM port 0 samples the write
=======  ====================================================================

An event is complete when its row 15 is written. The reader starts an event in
a cycle in which it is idle and more than D complete events are unread, D being
the read delay (0 to 15). It then reads rows 0 to 15 in 16 consecutive cycles and
is idle for at least two cycles. With D = 0 and row 15 of event E at the pins at
edge m, port 1 of the SRAMs samples the read of row 0 at edge m+6 and of row 15
at edge m+21. Each further event of delay adds 18 cycles at the sustained rate.

Latency
~~~~~~~

The fixed latency runs from the SRAM read of an event's row 15 (cycle 0) to the
first cand_data word of that event. The requirement is at most 14 cycles.

=====  =====================================================================
cycle  stage
=====  =====================================================================
0      SRAM port 1 read of row 15, data after the falling edge
1      read register beside the SRAM pins
2      distribution register below the tiles (row_data, row_valid)
3      tile input register, row 15
4      sums of anchor row 14
5      sums of anchor row 15; local maximum of row 13
6      local maximum and isolation of row 14, edge seeds of row 14 on xchg_*_out
7      neighbour's row 14 edge seeds in the exchange input register
8      neighbour's row 15 edge seeds in the exchange input register
9      ownership and insertion of anchor row 14
10     ownership and insertion of anchor row 15, list complete
11     list copied to the output register, first word on list_data
12     top stream buffers hold the first words of the four tiles
13     highest stream head in the cand_data register
=====  =====================================================================

This gives 13 cycles and one cycle of margin. The local-maximum flag travels with
the edge seeds, so the exchange leaves from the local-maximum stage (cycle 6)
rather than from the sums stage, and ownership and list insertion share one
cycle to give that cycle back. A change that adds a register on this path must
show the new count here and in the design review table.

Tile timing
~~~~~~~~~~~

Let row 0 of an event be in the tile input register in cycle t0 (row_valid and
row_first were high at the tile pins in cycle t0-1, row_early in cycle t0-2).

===============  ===============================================================
cycle            event
===============  ===============================================================
t0+e+4           xchg_west_out and xchg_east_out carry anchor row e (0 to 15)
t0+e+5           the neighbour's anchor row e is in the exchange input register
t0+e+7           anchor row e is owned and inserted
t0+23            list_start, and the first list word if the list is not empty
t0+23+i          list word i, highest first, with list_valid
===============  ===============================================================

The next event's row 0 can be in the input register at t0+18 at the earliest.
The list of an event is copied to the output register at t0+23 and the working
list is cleared in the same cycle, so the next event's first insertion (t0+25 at
the earliest) never meets the previous list. Exchange outputs carry no seed
(bit 27 low) in every other cycle.

Merge timing
~~~~~~~~~~~~

The four tiles start their streams in the same cycle. The top writes each
list word into its stream buffer one cycle later and pops the highest head each
cycle into cand_data, with cand_first on the first word and cand_valid on every
word. The stream ends after 12 words or when every buffer is empty and every
tile stream has ended.

Throughput
~~~~~~~~~~

One event every 18 cycles is sustained without backpressure: the links deliver
16 rows and two idle cycles, the buffer writes and reads one row per cycle, the
tile needs the two idle cycles for its two zero rows, and the merge stream takes
at most 12 of the 18 cycles.

Link alignment
--------------

Each link has an 8-word FIFO, so unmasked links may be skewed by up to 7 cycles.
While searching, each unmasked link drops FIFO words until an orbit-marked word is
at its head. When every unmasked link has an orbit-marked word at its head, the
aligner is aligned and pops one row from all unmasked links in each cycle in
which all of them have a word. Rows are counted 0 to 15, and after row 15 the
aligner pops nothing for two cycles. An alignment error is counted, and the
aligner returns to searching with every FIFO flushed, when

* an unmasked link's FIFO overflows,
* an orbit-marked word is popped at a row other than 0, or
* at row 0 the unmasked links disagree on the orbit marker.

An event cut by an alignment error is dropped: it gives no candidate and does not
count in EVENTS_WRITTEN.

Masked links are ignored and their FIFOs are kept empty. With every link masked
the aligner is searching. A set that masks every link while it is aligned takes
effect between two events, like any newly masked link. The aligner does not run
while the core waits for its configuration after a reset.

Event buffer
------------

Each of the eight SRAMs (sky130_sram_1kbyte_1rw1r_32x256_8, port 0 written, port
1 read) holds 30 bits of a 240-bit row: SRAM k holds row bits [30k+29:30k], and
link c occupies row bits [12c+11:12c]. Bits 30 and 31 of every word are status
bits: bit 30 is set in every written row, and bit 31 is the event tag, which
toggles each time the slot is written again. The address is {slot[3:0],
row[3:0]}. Slots are written in order, 0 to 15 and round again. A slot is unread
from the cycle its row 15 is written until the reader starts it. With D at most
15 and events at least 18 cycles apart, the reader reads row r of a slot at
least two cycles before the writer reaches row r of the same slot, so a read and
a write of one address never meet. The reader checks both status bits against
its own record of the slot and sends a row that fails the check as zeros.

Configuration per slot
~~~~~~~~~~~~~~~~~~~~~~

When row 0 of an event is written, the data mask for the event is taken from the
current set, and the seed threshold and isolation fraction are stored in a
register per slot. When the slot is read, these fields go to every tile with row
0 on cfg_threshold and cfg_fraction, and each tile stage uses the copy that
travels with its event.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of aspect 1:2 (height twice the width) at 50% standard
cell utilization, routed on met1 to met4, with its supply pins on met4. Row input
and configuration pins are on the south edge, exchange pins on the west and east
edges at mid-height, and list pins on the north edge. The y positions of
xchg_east_out equal those of xchg_west_in, and those of xchg_east_in equal those
of xchg_west_out, so facing pins of adjacent tiles line up across the channel.
The outline follows from the cell area of the first synthesis and is recorded
with the run that made it.

Top
~~~

The top is a rectangle with links on the west edge, candidates on the east edge
and control, clocks, resets and test on the north edge. A link column along the
full west edge holds link_input, link_align and the write logic of buffer_write.
East of it, from south to north, are two rows of four SRAMs rotated by 90
degrees with a gap between them, the distribution strip, the tile row (u_tile0
to u_tile3 with plain channels of 39.775 um, a whole number of sites under
the limit of 40 um) and the north strip. The SRAM order in
each row is R270, read channel, R90, write channel, R270, read channel, R90,
east write channel, so each pair of SRAMs shares one read channel, every write
face looks into a channel with rows, and the SRAM write and read registers are
placed beside the SRAM pins that they drive or take. Each rotated
SRAM gets its own grid of met5 straps over its met4 supply bars.

The tile row is narrower than the SRAM rows, so it stands flush with the east
face of the east SRAMs and the width left over widens the link column above the
SRAM rows.
The FIFOs of the links written to the north SRAM row are placed there. The
distribution strip holds row_distribution, config_sync and the control of
buffer_read, and the north strip holds merge_sort, whose list inputs come from
the north edges of the tiles, and the control port, whose pins lie above the
widened link column. Each group of units is kept in its region by a placement
fence. The sizes of the regions are set in flow/eg_finder/regions.tcl, and the
die follows from them and from the tile abstract. Top utilization is measured
over the area left by tiles, SRAMs and halos, with a target of 44%.

The regions are sized by wiring rather than by cells. Over both macros met4 is
blocked, so vertical wires exist only in the link column, the SRAM channels and
the margins, and horizontal wires cross the SRAM rows and the tiles on met5 only.
The read channels each carry the read data of four SRAMs (128 bits) up to the
distribution strip, and the link column carries the data of every link from its
pin to the FIFOs and on to the write registers.

==========================  =========  ==============================================
region                      size (um)  main load
==========================  =========  ==============================================
link column                 200        link_input, link_align, buffer_write
read channel (2)            100        read registers, read data of four SRAMs
write channel               30         write registers of two SRAMs
east write channel          40         write registers of the two east SRAMs
row gap                     44.62      SRAM address pins, write data heading east
distribution strip          151.4      row_distribution, config_sync, buffer_read
tile channel (3)            39.775     exchange wires, tile supply
north strip                 110        merge_sort, ctrl_port, tile list wires
south margin                10.88      address pins on the south row's south faces
==========================  =========  ==============================================

The distribution strip was first 110 um high. Its global route then needed more
met1 to met3 tracks above the two west SRAMs than it had, and the router took
trunk nets of the write_clk tree round through the tile row and the north strip,
which put over 4 ns of clock skew between the write registers and their
neighbours at the slow corner.
It is six 6.9 um routing cells higher now, so the tile row keeps its offset to
the routing grid.

The south margin and the row gap put the top edge of each SRAM row 0.76 um above
a multiple of the 6.9 um routing grid, which gave the SRAM pins access in global
routing where other offsets did not. The global router closes met5 over any
met4 obstruction of a macro, although neither macro has met5 in its layout, so
the top reads macro LEFs without their met4 obstruction and lays the same
rectangles on the placed macros as routing blockages of its own.

Tile budgets
~~~~~~~~~~~~

The tile is closed against port budgets that count from the mean clock arrival
at its own registers, and the top must meet the same budgets at the tile pins.
They are given in the tile's constraints (flow/eg_tile/func.sdc) and repeated as
the tile's port limits of its sign-off configuration, from which flat timing
checks the top's side. Each input has a latest arrival, which the tile must
meet in setup with the rest of the cycle, and an earliest arrival, which the
tile must meet in hold. Outputs are given as the latest and earliest time at
which the tile may change them.

Every earliest input arrival is 0.0 ns. A register at the top, or in the
neighbouring tile, can be clocked early by the skew between the top's branches
and the tile's own tree and reach a pin through a short wire with no delay of its
own, so the tile holds every input against an arrival right at its clock edge.
The tile's outputs change no earlier than 0.2 ns after its clock edge, which
leaves the exchange 0.2 ns of hold margin for the channel and the skew between
two tiles.

The latest arrivals follow the top's paths. The distribution register stands
below the tile, so row and configuration inputs get its clock-to-output of 0.7 ns
and up to 0.4 mm of buffered wire, a tile width and a channel. The core reset
comes from the synchronizer at the top through a tree that reaches all four
tiles, and the chain inputs come from the top's chain ports, which the top's
constraints allow 5.0 ns in function mode, through wire across the top. The
reset and chain budgets are the arrival that the top's distribution needs on the
routed top of clean rebuild 13 (5.73 ns for rst_n and 6.24 ns for scan_in at
u_tile0, slow corner) with about 0.75 ns of margin. The exchange output is due
6.0 ns after the sender's clock edge and may arrive up to 6.5 ns after the
receiver's, which leaves 0.5 ns for the channel and the skew between the clock
pins of two neighbouring tiles.

=====================  ==========  ==========  ====================================
ports                  earliest    latest      path at the top
=====================  ==========  ==========  ====================================
row_*, cfg_threshold,  0.0 ns      7.0 ns      distribution register below the tile
cfg_fraction
cfg_tile_id            0.0 ns      0.1 ns      tied, never switches
rst_n                  0.0 ns      6.5 ns      reset synchronizer, tree to 4 tiles
xchg_*_in              0.0 ns      6.5 ns      neighbour tile's exchange register
scan_en, scan_in       0.0 ns      7.0 ns      top chain ports (func mode)
xchg_*_out             0.2 ns      6.0 ns      to the neighbour tile (output)
list_*                 0.2 ns      5.5 ns      to merge_sort's stream buffers (output)
scan_out               0.2 ns      6.5 ns      to the top chain ports (output)
=====================  ==========  ==========  ====================================

For outputs the table gives the times at which the tile may change the port,
so the tile's constraints hold them with output delays of 6.5 ns (exchange),
7.0 ns (list) and 6.0 ns (scan_out) and a hold requirement of 0.2 ns. In shift
mode every input may arrive up to 13.0 ns after the clock edge and every output
must settle 13.0 ns before the next one, with earliest times of 0.0 ns.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The tile grid has met1 rails and met4 straps. The top grid has met4 and met5
straps, with met5 passing over the tiles and the SRAMs. The static IR drop of
3% per rail is shared as 1% inside the tile and 2% at the top, with 5 mW booked
for every SRAM.

Scan
----

Full scan uses muxed scan flip-flops in 11 chains, each in one clock domain: two
in each tile (scan_in[2t+1:2t] and scan_out[2t+1:2t] of the top reach tile t),
two in the top core domain (index 8 and 9) and one in the control domain (index
10). scan_en selects shift, and scan_mode bypasses the reset synchronizers. The
RTL carries the scan ports with scan outputs tied low; the flow replaces the
flip-flops and stitches the chains.

RTL freeze
----------

The RTL is frozen at commit ff187b4, whose last change holds every clock gate on
during the core reset (review case E7). A later change to the RTL needs a reason
from a report, a review or a failing test, given in its commit message. Coverage
of lines, branches and toggles is checked in CI from this commit on.

Changes since the freeze:

=======  ============================================================================
commit   change and reason
=======  ============================================================================
0e09ccf  link FIFO storage written on every push, so that its 2,080 enables leave the
         all-link row decision (placed top timing, -3.82 ns); the ports see no change
4b2b6c4  the overflow term of the row decision applied after the reduction over links,
         so that one 20-link reduction leaves the path from the FIFO heads to their
         pointers (top sign-off setup, -0.863 ns); the same function
fa7c80c  the alignment FIFO storage on a clock gate of its own, enabled while any
         link pushes (idle power 18.2% against 15%); the same function. Taken back in
         129b94d after the global route of its rebuild read hold -3.93 ns, and applied
         again once the route stage repaired timing after the antenna diodes and the
         distribution strip was widened
c9d84fc  the committed configuration set without its asynchronous reset, loaded with
         the reset values by the first transfer after a control reset, because a
         control reset during a transfer handed the core the reset values while
         ctrl_rst_n was low (top testbench, test ctrl_transfer, which fails on the
         RTL before it); the set after a control reset is as Control reset alone
         states
=======  ============================================================================
