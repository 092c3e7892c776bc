Clock tree of the top by design (runs top clock before and after)
==================================================================

Cause
-----

The top's tree was the stock clock_tree_synthesis of the flow. The tree builder
reads the tiles' 2.2 ns of internal latency from their Liberty views and treats
the tile clock ports and the SRAM clock pins as one macro tree. To line every
other sink up with the tile registers it put 31 clkbuf_16 delay buffers into
the tree: ten ahead of the ungated registers, five ahead of the SRAM clk0
pins, four ahead of the SRAM read registers, eight on the way to the tiles and
the other gates, and four more ahead of the configuration gate. The top's
register groups were then clocked at means of 4.5 to 5.4 ns at the slow
corner, while the write clock gate stayed at 1.4 ns, so its enable, launched
by the alignment FIFOs' read pointers, lost the difference:

::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 31 delay buffers
    [INFO RSZ-0032] Inserted 361 hold buffers.
    worst slack max -0.59

The SRAM clk1 pins came 0.12 ns after the read registers at the slow corner,
which the read data, launched on the falling edge, lost from its half cycle.

Structure
---------

* flow/eg_finder/clock_macros.tcl (PRE_CTS_TCL) takes the tile clock ports and
  the SRAM clk0 and clk1 pins off their nets, found by cell and pin name. The
  tree builder then builds the register trees alone.
* flow/eg_finder/clock_tree.tcl (POST_CTS_TCL) puts the pins back, adds
  clock_root beside the clk port, and builds the macro branches with
  insert_buffer: a clkbuf_16 trunk at the middle of the pins, a clkbuf_16 for
  each column of SRAMs, and a clkbuf_8 beside each pin, just outside the macro
  and its halo. The SRAM branches start at the output of their gate, ahead of
  the gated registers' tree. The tile trunk is moved to the net of the tree's
  upper levels (nets that drive only clock buffers and gates) whose slow-corner
  arrival, with the branch and the tile's own latency, comes closest to the
  mean arrival of the top's registers. On this floorplan that is the output of
  the first delay buffer ahead of the ungated registers. The new nets are
  clock nets without a non-default rule. Timing repair follows as before
  (flow/common/post_cts.tcl).
* The tree builder keeps its latency balancing between the ungated registers
  and the gated groups, which now needs 12 delay buffers.

::

    clock_macros: 4 tile clock pins taken off the tree
    clock_macros: 8 sram_write clock pins taken off the tree
    clock_macros: 8 sram_read clock pins taken off the tree
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 12 delay buffers
    clock_tree: tile branch, 4 pins in 4 columns
    clock_tree: sram_write branch, 8 pins in 3 columns
    clock_tree: sram_read branch, 8 pins in 2 columns
    clock_tree: tile trunk on delaynet_7_clk at 0.993 ns, tile registers about 4.263 ns against 4.056 ns for the top's (slow corner)
    [INFO RSZ-0032] Inserted 336 hold buffers.
    worst slack max -0.00

Runs
----

Both runs are `make top-cts` in a build folder of their own, with the
signed-off tile views of rebuild 13 and 3 threads. "Before" is the flow of
commit 41730b8, "after" the flow with clock_macros.tcl and clock_tree.tcl
(merged in commit 09c2b35). Their placements
are identical (3_place.odb compares equal). The global route uses the
commands of flow/eg_finder/placed_route.tcl (layer adjustments, global route
with -allow_congestion, parasitics from the global route), run on 4_cts.odb
by a script of the build folder, since `make top-grt` routes 3_place.odb,
before the tree. Timing is read with both
corners loaded and parasitics estimated from the placement or the global
route. Clock power is report_power's clock group at the typical corner, with
the default activity and placement parasitics, on 4_cts.odb. Insertion delay
and skew come from scripts/clock_branches.py on 4_cts.odb (slow corner first,
then fast, in ns).

Results
-------

=====================================  ===============  ===============
figure                                 before           after
=====================================  ===============  ===============
tile clock ports, mean                 2.919 / 1.088    1.972 / 0.723
tile clock ports, skew                 0.501 / 0.135    0.005 / 0.002
tile registers (ports and inside)      5.130 / 1.887    4.183 / 1.522
SRAM clk0, mean and skew               4.500 / 1.646,   4.042 / 1.432,
                                       0.039 / 0.020    0.113 / 0.040
SRAM clk1, mean and skew               4.969 / 1.805,   3.956 / 1.440,
                                       0.037 / 0.019    0.013 / 0.005
SRAM read registers, mean              4.849 / 1.746    4.036 / 1.487
port registers of clk, mean and skew   5.343 / 1.978,   4.223 / 1.590,
                                       0.462 / 0.213    0.722 / 0.295
buffer write group, mean               4.485 / 1.620    4.421 / 1.611
alignment FIFO storage, mean           5.202 / 1.907    3.831 / 1.428
distribution and merge, mean           5.092 / 1.842    3.740 / 1.381
core configuration, mean               5.348 / 1.957    3.904 / 1.452
ungated rest, mean                     5.377 / 1.995    4.285 / 1.616
all top registers of clk, mean         5.052 / 1.843    3.978 / 1.475
clock gate clock pins, mean            2.776 / 1.025    1.867 / 0.705
delay buffers                          31               12
clock buffers and inverters            935              937
clock power (typical)                  19.2 mW          19.0 mW
hold buffers of the repair             361              336
=====================================  ===============  ===============

Skew within each gated group is the tree builder's and did not change. The
tile registers come 0.08 ns (slow) and 0.04 ns (fast) after the mean of the
top's registers before, and 0.21 ns and 0.05 ns after it with the new tree,
since the tap can only move by whole buffer stages.

=====================================  ===============  ===============
slack after the tree, ns               before           after
=====================================  ===============  ===============
slow setup WNS / TNS                   -0.592 / -0.59   -0.002 / -0.00
slow hold WNS                          +0.280           +0.284
fast setup WNS                         +5.222           +5.316
fast hold WNS                          +0.051           +0.050
write gate enable, setup               -0.592           +0.039
SRAM read gate enable, setup           +1.350           +0.063
=====================================  ===============  ===============

=====================================  ===============  ===============
at global route, ns                    before           after
=====================================  ===============  ===============
overflow (gcells)                      17               15
slow setup WNS / TNS                   -1.332 / -14.97  -0.957 / -46.47
slow hold WNS                          +0.187           +0.268
fast setup WNS                         +5.152           +5.308
fast hold WNS / TNS                    -0.004 / -0.00   +0.051 / 0
write gate enable, setup               -1.332           -0.720
=====================================  ===============  ===============

After the tree the write gate's enable is no longer the worst path. At the
global route the worst endpoints are the alignment FIFO pointers
(u_link_align/g_link[0].u_fifo/read_pointer[0], -0.957 ns), whose launch and
capture registers sit 0.43 ns apart in the ungated tree, and the TNS is worse
than before. Before, the repair after the tree worked on the write gate's
enable, whose logic these paths share, and resized 19 cells and cloned two;
this time it resized 8. The route stage's own repair on the global route was
not run.

Trials that failed
------------------

The trials ran the tree step alone on the same placement.

* Without clock_root, the tree builder's root buffer stood 900 um from the
  port and the port's driving cell gave the tile trunk 1.14 ns of input slew
  at the slow corner, so the tile ports arrived at 2.16 ns.
* clock_tree_synthesis -no_insertion_delay (through CTS_ARGS) dropped the latency
  balancing: the ungated registers came at 2.74 ns and the buffer write group
  at 6.06 ns at the slow corner, and the repair stopped at setup -0.27 ns and
  hold -0.91 ns. -delay_buffer_derate 0 changed nothing, since the 12 delay
  buffers come from the latency balancing (CTS-0033), not from the macros.
* Moving the delay buffers ahead of the configuration and read gates below
  them, so that they stop with the gate, left the gates' enables 0.27 ns short
  after the repair, and at the global route hold missed by 0.755 ns at the
  slow corner and 0.256 ns at the fast corner (scan data pins of
  u_link_align/aligned_data and u_buffer_write). It was dropped. The cause of
  the hold misses was not found.

Not checked
-----------

`make top-grt` was not run, because it routes 3_place.odb, which both runs
share. No detailed route, sign-off or flat timing across both levels was run on the
new tree, so the top-to-tile setup margin (u_reset_core/stage2 to the tile's
clock gate) and the hold from row_distribution to the tiles' row_input are
judged only from the arrivals above. Idle power was not measured again. The
ECO stage's later clock for the write gate (ECO_GATE_SLACK) will still act
on this tree, because its enable stays under 0.15 ns of slack. The typical
corner's clock-pin slew was read on the tree only with estimated parasitics,
where both runs give 407 ps at the read registers before the ECO stage splits
their long clock nets, and 134 ps in the configuration group.
