eg_finder placement trials, second series
=========================================

These trials start from the region set-up at the end of the first series, whose
``make top-place`` stopped in detailed placement because the link FIFOs did not
fit the 120 um link column. They use the RTL of commit 388bcc7, the routed tile
abstract of this series (timing views written one corner a session by
flow/common/abstract.tcl) and 8 threads.

Floorplan
---------

The tile row (1532.22 um) is 178 um narrower than the SRAM rows (1710 um). In
the first series the gap lay east of tile 3 and held merge_sort, and the 136 list
nets of tiles 0 to 2 ran east along a 30 um north strip. The tile row now stands
flush with the east core edge, so the gap widens the link column above the SRAM
rows, and the FIFOs of the ten links written to the north SRAM row are fenced
there (link_north). The distribution strip grows from 26 to 40 um and takes
config_sync and the rest of buffer_read, the rest of buffer_write joins the link
column, and the north strip grows to 70 um for merge_sort and the control port,
with the control pins above the widened link column. The die is 1847.10 x
1808.84 um.

=====  ==============================================  =========================================================
trial  change                                          result
=====  ==============================================  =========================================================
3a     floorplan above, north strip 44 um              GPL-0301: the merge fence held 48,106 um2 of cells in
                                                       40,476 um2 (its stream buffers had not been counted)
3b     north strip 70 um                               GPL-0301: control fence at 102%, see below
3c     fences sized as the placer counts them          placed globally; repair_design inserted 51,066 buffers
                                                       (+110% area) and was stopped
3d     no slew margin, 20% capacitance margin,         GPL-0305: the placer diverged outside the fences
       port buffers buf_2
3e     placement not timing-driven                     placed and legalized, 40.6% utilization
=====  ==============================================  =========================================================

Two causes were found on the way. The global placer takes the area of every
fixed cell of the design (the 497 SRAM port registers, held beside their pins,
and the taps) off each fence, so a small fence fills up long before its cells
do::

    [INFO GPL-0015] Region area:                 18742.009 um^2
    [INFO GPL-0017] Fixed instances area:        10900.454 um^2
    [INFO GPL-0018] Movable instances area:       7996.573 um^2
    [INFO GPL-0019] Utilization:                    101.977 %

flow/eg_finder/unit_regions.tcl now prints each fence's fill in the placer's own
terms and stops when a fence is fuller than 80% of the placement density. The
second cause is the repair margin: the SDC holds every net to 0.75 ns for the
SRAM pins, half the cells' own limit, and a 50% slew margin on top of that left
0.375 ns, which found 10,009 slew violations. Without the slew margin repair
found 1,676 and inserted 2,530 buffers. Timing-driven placement buffers nets
while it places, those buffers join no fence, and the placer then diverged
outside the fences, so placement is no longer timing-driven.

Trial 3e
--------

``make top-place`` completed (synthesis 17,833 cells with the tiles as black
boxes, 20,961 cells placed). scripts/top_utilization.py::

    core area              3.2858 mm2
    macros and halos       2.5633 mm2 (12 macros)
    area left              0.7225 mm2
    standard cells         0.2817 mm2 (20961 cells)
    taps                   0.0117 mm2
    top utilization          40.6 %

The legalizer moved one cell by 391.8 um (repair buffers that had landed over
the macros). The picture eg_finder_placed.png shows the units by colour: the
link logic (orange) in the west column and its widened part, buffer_write
(yellow) beside it, the SRAM port registers in the channels, the distribution
strip, control (pink) and merge_sort (cyan) in the north strip, repair buffers
in white.

Global routing of the placed design (``flow/eg_finder/placed_route.tcl``)
overflowed by 37,400 in the 20,000 gcells that its report lists (the report
stops there). By place:

==================  ========
place               overflow
==================  ========
over the SRAMs      21,075
over the tiles      7,608
link column         4,388
distribution strip  1,739
SRAM channels       939
widened link part   881
row gap             423
north strip         291
tile channels       56
==================  ========

Over the macros only met5 is free, and with two met5 tracks to a 6.9 um gcell,
a derating of 0.15 and the supply straps, most gcells there have a capacity of
0 or 1. The nets that cross the SRAMs are mostly buffer_write's (7,525
horizontal and 3,114 vertical overflows) and buffer_read's: the write data
leaves the link column for six SRAMs whose write faces are up to 1,300 um east,
and the read data and SRAM addresses run north through the read channels,
whose vertical capacity (about 90 tracks) is below the 120 read bits and the
addresses that each carries.

The clock tree was built on this placement (``do-cts``, 390 hold buffers,
setup and hold repaired against the placement estimate). Its setup figure was
not usable: the chain-10 scan ports were constrained against clk in function
mode, which made a false 0.51 ns miss that repair worked on; the SDC now
constrains them against ctrl_clk.

Trial 3f
--------

The same placement, routed globally with met5 at its whole capacity (no
derating) and met2 and met4 derated less (0.35 and 0.1).

It overflowed by 35,915, against 37,400. A fourth trial also widened the read
channels from 50 to 70 um and the row gap from 17.02 to 30.82 um (the SRAM top
edges keep their offset to the 6.9 um grid) and kept the regular met5 supply
straps off the SRAM rows. It placed at 36.9% utilization (die 1887.12 x
1822.44 um) and overflowed by 36,593. Neither change moved the figure, and the
router's own summary of trial 4 shows why::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1             84038         98767          117.53%            17 /  3 / 39255
    met2            129167        136206          105.45%             1 / 16 / 32690
    met3            124360         86651           69.68%            12 /  2 / 10922
    met4             81348         49063           60.31%             1 /  9 / 6208
    met5             27339         11766           43.04%             3 /  1 / 1288
    Total           446252        382453           85.70%            34 / 31 / 90363

The overflow is on met1 and met2, while met5, the layer that the wider channels
and the freed straps added, is 43% used. Of the 20,000 congested gcells in the
report, 17,295 have a capacity of 0, which over a macro is true of every layer
but met5: the router's layer assignment has put segments that cross the macros
on met1 and met2. The total demand is 86% of the derated resources, so the
design is tight as a whole, but the overflow comes from how the wires are
spread over the layers rather than from the width of the channels. Trial 4 was
not kept: the committed floorplan is that of trial 3e.

Trial 5
-------

The placement on the frozen RTL (41.4%), routed globally with met1 kept for pin
access only (MIN_ROUTING_LAYER met2, given on the command line, not committed),
overflowed by 39,621, and its total demand exceeded the resources::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met2            117306        136294          116.19%             2 / 12 / 40460
    met3            112310        154332          137.42%            16 /  2 / 67955
    met4             72688         51610           71.00%             2 /  8 / 7575
    met5             21538         14332           66.54%             4 /  1 / 2739
    Total           323842        356568          110.11%            24 / 23 / 118729

So the top is short of wiring as a whole, not only in its channels: with met1
the demand was 86% of the resources, without it 110%. The wire length of the
global route was 3.67 m for 22,360 nets. The half-perimeter length of the same placement is
1.74 m, so the router's detours doubled it. Of the nets longer than 300 um by
half-perimeter, counted by the unit that drives them (repair buffers count with
their unit)::

    u_buffer_write           615 nets over 300 um,  253244 um
    u_buffer_read            288 nets over 300 um,  157981 um
    top                      181 nets over 300 um,   87837 um
    u_link_align             136 nets over 300 um,   60104 um
    u_event_buffer            98 nets over 300 um,   45663 um
    u_config_sync             88 nets over 300 um,   39961 um

The next series has to bring the
demand down before it adds capacity, by counting the long nets by unit and by
placing the units that they join next to each other.

Scan shift of the top
---------------------

scripts/scan_shift.py was run on the top's netlist with the tile's final
netlist in each of the four instances. On the placed top of trial 4 it failed
chains 8 to 10::

    scan_shift: chain 8, length unknown, FAIL, net with 2 drivers (_24_/X, output498/X), scan_out stays unknown
    scan_shift: 5153 scan flip-flops on no chain, FAIL, first u_buffer_read/address_tag$_DFFE_PN0P_

Synthesis ties the top's scan outputs low through a buffer. The stitch script
moved the port to the chain's last flip-flop but left the buffer driving a net
that kept the port's name, and the netlist then showed two drivers of the port.
flow/eg_finder/scan_stitch.tcl now removes a tie net left without loads
together with the cells that drive it. On the database stitched with this fix
(RTL of commit ff187b4, the floorplan of trial 3e) every chain passes::

    scan_shift: chain 8, 3314 flip-flops, pass
    scan_shift: chain 9, 1685 flip-flops, pass
    scan_shift: chain 10, 154 flip-flops, pass
    scan_shift: PASS, eg_finder, 11 chains, 12481 of 12481 scan flip-flops, 3378 cycles at 40 ns, 457 s

The placed netlist of the same run, with its 3,000 repair and port buffers,
passes too (all 11 chains, 429 s). It placed at 41.4% utilization. The shift
has not been run on a final top netlist, which does not exist yet.

What follows
------------

None of the following has been run. Keep the top's signal routing off met1
(MIN_ROUTING_LAYER met2, with met1 for pin access only) and read the layer
summary again; look at the layer assignment of the nets that cross the macros,
and whether they can be given met5 by a layer range of their own
(set_routing_layers per net or a non-default rule); and count the demand of the
write data (192 long nets and their repair buffers, each buffer a net of its
own) and the read data against the row gap and the channels, before the channels
are widened again. Until the top routes globally without overflow, its clock
tree, detailed routing, GDS and whole sign-off run stay open.
