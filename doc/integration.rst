eg_finder integration notes
===========================

eg_finder is the electron/photon cluster finder of one calorimeter trigger card,
hardened as one block on sky130 with sky130hd cells and the sky130 SRAM macros.
It contains four instances of the hardened tile partition eg_tile (u_tile0 to
u_tile3), eight sky130_sram_1kbyte_1rw1r_32x256_8 SRAMs and the top logic, and it
is routed on met1 to met5. Its function, pipeline, clocks and floorplan are given
in the eg_finder specification, and what is seen at its ports and registers in
the eg_finder interface.

The block is handed over twice. The frozen design is the one built from the
frozen RTL. The ECO design carries the ownership-rule ECO on all four tiles (the
higher 3x5 sum is kept, ties go to the lower eta). Outline, pins, supply grid and
top floorplan are the same in both, so a chip floorplan takes either without
change.

Hand-off views
--------------

``make handoff`` collects the views from the outputs of ``make signoff`` into
build/handoff. It takes from each level's sign-off report the files that sign-off
read, and stops when one of them is missing or no longer has the SHA-256 that
sign-off recorded. The folders frozen and eco have the same contents.

============================  ====================================================
file                          contents
============================  ====================================================
gds/eg_finder.gds             the block, with the tile and SRAM layouts merged in
gds/eg_tile.gds               the tile
lef/eg_tile.lef               abstract of the tile, with antenna values
lib/eg_tile_slow.lib          tile timing model at ss_100C_1v60, likewise typ
                              (tt_025C_1v80) and fast (ff_n40C_1v95)
netlist/NAME.v                flat netlist of each level without fill and tap cells
netlist/NAME.pg.v             the same netlist with supply pins
sdc/NAME.MODE.sdc             constraints of each level in the modes func and shift
budgets/eg_tile.budgets.txt   the tile's port budgets as a table
spef/NAME.CORNER.spef         parasitics extracted by sign-off at ss_100C_1v60,
                              tt_025C_1v80 and ff_n40C_1v95
timing/excerpt.txt            flat timing of the top with its four tiles
timing/MODE_CORNER/           setup, hold and crossing reports of each session
signoff/NAME.report.json      sign-off report of each level, with its verdict and
                              figures
============================  ====================================================

The folder also holds summary.txt, which gives each level's sign-off verdict,
the flat timing verdict and the result of every check below, and manifest.tsv,
which lists every file with its size, SHA-256 and source. The ECO views are
required. ``make handoff HANDOFF_ECO=absent`` leaves them out, and summary.txt
and manifest.tsv then record them as absent. The inputs are make variables in
flow/handoff.mk (HANDOFF_BUILD for the build folder, and one variable for each
sign-off folder, flat timing folder and sign-off configuration of each design).

The netlists are written from the database that sign-off read. The SDC files are
the project's constraints, made independent of sign-off's clock arrival
procedures, which choose a reference register for the port budgets. Each names
the register that they chose on the routed layout at ss_100C_1v60 and propagates
the clocks. Sign-off chooses that register again at each corner. A chip's
fast-corner analysis with these files can therefore differ from sign-off's by
the difference in clock arrival between the two registers.

The checks that ``make handoff`` runs are listed below. Each fails the run.

==========================  ====================================================
check                       comparison
==========================  ====================================================
sources                     every file taken from the flow has the SHA-256 that
                            sign-off recorded, and the top was signed off with
                            the tile GDS that the tile's sign-off judged
abstract                    the LEF SIZE against the tile GDS boundary, and every
                            LEF pin shape against the GDS pin shapes and labels
                            of that net, in both directions
nested                      the eg_tile cell in the block GDS against the tile
                            GDS, shape by shape and placement by placement
pins                        the boundary, pin shapes and labels of each level's
                            GDS in the ECO against the frozen design
netlist                     each netlist against sign-off's: ports, nets, every
                            instance with its cell and its connections
constraints                 each SDC, read in OpenSTA on the hand-off netlist and
                            SPEF, gives the same slack as the project's SDC
                            with sign-off's procedures, with no warning
==========================  ====================================================

Outline and pins
----------------

The block is a rectangle, whose die is the boundary of its GDS.
Signal pins are on met3 on the west edge (link port) and the east edge
(candidate port), and on met2 on the north edge (control port, clocks, resets
and test). The tile is 353.065 um wide and 706.135 um high, with its signal pins
on met2 (south and north edges) and met3 (west and east edges), as the eg_finder
interface places them.

Supplies and power grid
-----------------------

The block has one supply, VDD at 1.8 V with VSS, which also feeds the SRAMs
(vccd1 and vssd1) and the tiles. The grid is built as follows.

=====================  =====================================================
level                  grid
=====================  =====================================================
tile                   met1 rails, met4 straps 1.6 um wide every 20 um,
                       VDD and VSS alternating, which are the tile's supply
                       pins
top                    met1 rails, met4 straps 1.2 um wide at a 13.6 um
                       pitch between the macros, met5 straps 1.6 um wide with
                       each net at a 27.2 um pitch across the core, left out
                       over the SRAM rows
SRAM rows              two met5 straps of each net laid over the rotated
                       SRAM supply bars, since those bars run parallel to
                       met5
=====================  =====================================================

met5 is the top routing layer of the kit, so the chip cannot reach the grid from
above. The block's supply pins are its met5 straps, which end on the west and
east edges of the core, and the chip's grid must join them at these ends.
Sign-off feeds the grid at exactly these points (the [power] sources of the
top's sign-off configuration).

The static IR drop of 3% per rail is shared as 1% inside the tile, measured from
its met4 pins, and 2% at the top, measured from the met5 strap ends, with 5 mW
booked for each SRAM. The two drops add. The drop of the chip's own grid up to
the strap ends is not part of these 3%. Each level's measured drop is the figure
ir_drop_pct of its sign-off report.

Clocks
------

==========  =====  ===========  ============  ===============================
clock       edge   period       shift mode    source
==========  =====  ===========  ============  ===============================
clk         north  12.5 ns      40 ns         the chip's core clock, twice the
                                              40 MHz bunch-crossing rate
ctrl_clk    north  50 ns        40 ns         the chip's control interface,
                                              asynchronous to clk
==========  =====  ===========  ============  ===============================

In scan shift the tester drives both clocks. Every mode has a setup uncertainty
of 0.4 ns, a hold uncertainty of 0.05 ns and 5% of on-chip variation. The block
builds and gates its own clock trees, and the chip delivers each clock to its
pin only. The port budgets count from the clock edge at the
register nearest the mean clock arrival, which each SDC names. A chip register
that launches into or captures from the block must therefore be balanced against
the block's insertion delay. That delay is given by the clock network delay in
the flat timing reports. The only paths between clk and ctrl_clk are the
configuration transfer and the status snapshot, both through two-stage
synchronizers.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on the ungated clock of their domain. They can come from
any source and need no timing relation to the clocks. The clock of the domain
must run for at least the minimum length of its reset.

===========  ==========  ==================  ==================================
reset        clock       minimum length      after the release
===========  ==========  ==================  ==================================
rst_n        clk         4 clk cycles        the link port accepts events from
                                             clk cycle 40 on
ctrl_rst_n   ctrl_clk    4 ctrl_clk cycles   a request held through the reset
                                             is taken at the third ctrl_clk edge
===========  ==========  ==================  ==================================

Either reset can be asserted alone, in any order. What each clears is given in
the specification, section Resets. In scan mode (scan_mode high) the raw reset
pins reach the flip-flops, and the tester holds them inactive while the chains
shift.

Port timing
-----------

Every input is driven by a sky130_fd_sc_hd__buf_4 and every output drives
20 fF. Input delays give the time after the clock edge at which the chip's data
arrives at the pin, and output delays the time before the next edge at which
the chip needs it.

==============  ========================================  ========  ==========  ==========
interface       ports                                     clock     input       output
==============  ========================================  ========  ==========  ==========
links           link_data, link_valid, link_orbit         clk       0 to 5.6    .
candidates      cand_data, cand_valid, cand_first         clk       .           0 to 5.0
control         ctrl_req, ctrl_write, ctrl_addr,          ctrl_clk  0 to 25.0   0 to 25.0
                ctrl_wdata, ctrl_ack, ctrl_rdata
core chains     scan_in[9:0], scan_out[9:0]               clk       0 to 5.0    0 to 5.0
control chain   scan_in[10], scan_out[10]                 ctrl_clk  0 to 10.0   0 to 10.0
==============  ========================================  ========  ==========  ==========

Times are in ns, as minimum to maximum delay. In function scan_en and scan_mode
must be held low, and the constraints treat both as constants. In shift
(scan_en and scan_mode high, both clocks at 40 ns) every data port gets 0 to
10.0 ns each way on its own clock. rst_n and ctrl_rst_n are referred to their
own clock, bounded to 12.5 ns from the pin and not checked for hold, because
their release passes the synchronizers and the tester holds them inactive in
shift.

Tile budgets
------------

The tile is signed off alone, against port budgets at its pins that the
specification derives in its section Tile budgets. They stand in the tile's
constraints (sdc/eg_tile.func.sdc and sdc/eg_tile.shift.sdc of the hand-off) and
in budgets/eg_tile.budgets.txt, which gives them as input and output delays.

Flat timing (``make flat-timing``) checks the top's side. It reads the top
netlist with the netlists of all four tiles and the extracted parasitics of
both levels, and times every mode at ss_100C_1v60 and ff_n40C_1v95 with the
top's constraints. For each tile instance it measures the latest and earliest
arrival at every input pin and the times at every output pin against the
budgets, and it reports the slack of the paths from the top into the tiles, from
the tiles to the top and between neighbouring tiles. timing/excerpt.txt gives,
for each mode, corner and port group, the instance with the least margin.

Setup and hold of the whole block are judged by flat timing, since it times the
real paths across both levels. A budget that the top misses is therefore no
timing failure of the block, but the tile was closed against it, and the miss
stands open until the budget or the top changes.

Models behind the timing
------------------------

The SRAM has a Liberty view at the typical corner only (TT, 1.8 V, 25 C). It is
used at every corner, with its cell delays derated by 10% (0.90 early, 1.10
late). Every figure on a path through an SRAM is therefore an estimate. The view
limits the slew at the SRAM address and mask pins to 0.04 ns, which no sky130hd
driver meets at the slow corner. A run-time copy of the view leaves that limit
out and the constraints bound every slew to 0.75 ns instead, with a written
reason in the top's sign-off configuration. The SRAM's LEF has no antenna values,
and the flow reads a copy with a gate area of 0.06 um2 on each input.

The top's own sign-off sees each tile through its abstract (the LEF and the
Liberty of the hand-off, each corner written in a session of its own). Flat
timing replaces the abstract by the tile netlist and its parasitics, which is
why the tile budgets are judged there.

Scan
----

Full scan uses muxed scan flip-flops in 11 chains, each in one clock domain,
and no chain needs a lockup latch. Chain i runs from scan_in[i] to scan_out[i].

=======  ==========  ==================================  ===============================
chain    clock       flip-flops                          order
=======  ==========  ==================================  ===============================
2t       clk         west half of tile t (u_tile0 to     south to north in bands of
                     u_tile3)                            20 um, alternately eastward
                                                         and westward
2t+1     clk         east half of tile t                 as chain 2t
8        clk         top, link column and its widened    from the scan input, each time
                     part west of u_tile0                to the nearest flip-flop not
                                                         yet taken
9        clk         top, the other strips and channels  as chain 8
10       ctrl_clk    top, control domain                 as chain 8
=======  ==========  ==================================  ===============================

No chain ends on the first stage of a synchronizer or on a flip-flop that also
drives a port.

scan_en high selects shift and holds every clock gate on, and scan_mode high
bypasses the reset synchronizers. ``make scan-shift`` shifts a random pattern
through every chain of the final netlists and checks it end to end at the far
side.

Open items
----------

The block is signed off when one ``make signoff`` run gives SIGNOFF PASS at both
levels, for the frozen design and the ECO, and the project's own checks pass.
summary.txt of the hand-off gives each verdict. In rebuild 21 (release 1.1, one
``make -k signoff`` in a fresh clone of its commit) the tile gives SIGNOFF PASS
in both designs and the top SIGNOFF OPEN in both, open only on the die area of
the locked outline (4,102,054 um2 against 3,370,000 um2), and flat timing holds
every tile budget in both designs at both corners and in both modes, the least
margin 0.059 ns (row_* earliest at the fast corner, ECO design). signoff/pending
lists the die area and top utilization (21.8% against 44%, where the project's
script fails and with it ``make signoff``) with their figures and cause, so the
block is not signed off at those two items. Under the ECO rule a cluster on the
boundary between two cards can be kept by both or lost by both (specification,
section Card edges; design review, case E8, open), which the downstream system
must allow for.

The hand-off holds no abstract of the block itself and no file of the scan
chain order. The chains are traced from the netlists by ``make scan-shift``.
