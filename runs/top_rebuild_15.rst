Rebuilds 14 and 15: tile budgets, clock tree by design, the SRAM face rows and tile channels
============================================================================================

Runs
----

Rebuild 14 is `make -k signoff` in a fresh clone of commit 09c2b35, which brought
in the tile's new port budgets (tile sign-off 8, runs/tile_budgets_1.rst), the
clock tree by design (runs/top_clock_1.rst) and the cut rows over the SRAM north
faces (runs/top_route_6.rst). Rebuild 15 is `make -k signoff` in a fresh clone of
commit 8784081, which added the whole-site tile step, a third ECO round and two
ECO repairs that rebuild 14 called for. Its first call failed sign-off on one
open net; the fix (commit b26ebd7) touches only the ECO stage, so a second
`make -k signoff` in the same clone at that commit kept every stage before the
ECO stage by its stamps and ran the ECO stage and everything after it again.
Rebuild 15b is the first call of rebuild 15 with the tree builder's own clock
tree (the clock lines of config.mk as before commit 09c2b35), run beside it in a
clone of its own and stopped once its sign-off had read the same open net. All
runs used the default thread counts (6 for the tile, 8 for the top).

Rebuild 14
----------

The route stage's two full global routes ended with no overflow (33 and 27 on
rebuild 13), and the route stage's repair left setup -0.100 ns and hold +0.054 ns.
The ECO stage's second round then clocked the write clock gate one clkbuf_16
later and split a write_clk net of 19 leaf buffers with a second buffer beside
the first round's, and no round followed to time either change. Sign-off:

::

   FAIL  electrical   fail slew/func/ss_100C_1v60: 19 pins over; worst clkbuf_leaf_50_write_clk/A 0.9563 ns (at most 0.75)
   FAIL  slack        fail hold/func/ff_n40C_1v95: -0.091632 ns (at least 0), u_config_sync/threshold[11]$_DFFE_PN0P_/Q to u_buffer_write/slot_threshold[35]$_DFFE_PP_/D; 94 of 14554 endpoints miss
   FAIL  clocks       fail port_skew/func/ss_100C_1v60/clk: 0.50052 ns (at most 0.5), u_merge_sort/g_stream[0].u_buffer/entry_word[2][14]$_DFFE_PP_/CLK at 3.52, mean 4.02

Its flat timing met setup (+0.218 ns) and showed the same hold misses, and one
tile budget missed: row_* earliest at u_tile3, -0.066 ns (slow) and -0.019 ns
(fast), since the tile trunk's tap leaves the tile registers about 0.2 ns after
the top's mean. The design review's case B2 showed at the same time that two
tile channels of rebuilds 13 and 14 were 40.235 um wide.

Fixes in commit 9e4a4e0: the tiles step by whole sites (three channels of
39.775 um, with a floorplan check that fails over 40 um); a third ECO round; a
clock net that an earlier round's split buffer drives is split at its sinks; a
port register clocked over 0.4 ns before the mean gets a clkbuf_4 of its own.

Rebuild 15
----------

Both full global routes of the route stage ended with no overflow. The ECO
stage's first call went through its three rounds (write clock gate clocked one
clkbuf_16 later in the first, six early cand_data and stream buffer registers
given clock buffers, one split in the second round at its sinks), and the
rounds started from:

::

   eco before: setup -0.338 ns, hold 0.042 ns, tns -2.419 ns, slew misses 603, cap misses 0
   eco before: setup 0.185 ns, hold 0.029 ns, tns 0.000 ns, slew misses 33, cap misses 0
   eco before: setup 0.187 ns, hold 0.052 ns, tns 0.000 ns, slew misses 6, cap misses 0

Sign-off of that call passed slack (setup +0.187 ns, hold +0.052 ns), electrical,
clocks and antenna, and failed only on scan_en:

::

   FAIL  parasitics   fail ss_100C_1v60: 1 of 24868 loaded nets have no or partial parasitics (unrouted or open?): scan_en

Rebuild 15b, with the tree builder's tree, gave the same single open net
(routing, LVS and parasitics checks) and passed slack (+0.135 ns, hold
+0.060 ns), electrical and clocks. The ECO stage had put a port buffer on
scan_en, which this floorplan's route left with five loads, before the
incremental global route started, and the net from the port to the buffer
then had neither guide nor wire, while the detailed route reported no
violation. Commit b26ebd7 inserts that buffer after the incremental route has
started and sends any net that a route leaves without wires to the next route
attempt.

The second call, at commit b26ebd7, kept every stage up to the route stage and
ran the ECO stage again. The port buffer's input net was routed, and the rounds
started from:

::

   eco before: setup -0.338 ns, hold 0.042 ns, tns -2.419 ns, slew misses 603, cap misses 0
   eco before: setup 0.158 ns, hold 0.027 ns, tns 0.000 ns, slew misses 33, cap misses 0
   eco before: setup 0.246 ns, hold 0.049 ns, tns 0.000 ns, slew misses 0, cap misses 0
   SIGNOFF PASS eg_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN eg_finder (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

The open item is the die-area goal of the locked limits, a pending row.

Results
-------

===================================  ==============  ==============  ==============
figure                               rebuild 13      rebuild 14      rebuild 15
===================================  ==============  ==============  ==============
global-route overflow, two routes    33, 27          0, 0            0, 0
route stage violations (30 rounds)   27              .               8
top setup, slow corner               +0.114 ns       misses          +0.244 ns
top hold, fast corner                +0.043 ns       -0.092 ns       +0.054 ns
slew misses, slow corner             0               19              0
port skew (slow corner)              0.169 ns        0.5005 ns       0.284 ns
clock-pin slew (typical)             143.3 ps        .               124.6 ps
clock power (sign-off)               14.5 mW         .               14.1 mW
power, sustained workload            147.7 mW        .               148.0 mW
tile channels                        40.235 um (2)   40.235 um (2)   39.775 um
flat timing, budget misses           6               1 (row_*)       none
top verdict                          PASS            FAIL            OPEN (goals)
===================================  ==============  ==============  ==============

In flat timing (runs/flat_timing_rebuild15.txt) every tile budget holds at both
corners and in both modes. The least margins are at the fast corner: list_*
earliest 0.067 ns at u_tile1, xchg_*_out earliest 0.081 ns at u_tile2, and row_*
earliest 0.082 ns at u_tile3. The clock-pin slew of 124.6 ps is set by the core
configuration gate's group at u_status_sync/held_errors. Scan shift (11 chains,
12,481 flip-flops) and the four-state reset simulation pass on rebuild 15.

Not run
-------

A single `make signoff` call in a fresh clone of the final commit. Rebuild 15b's
sign-off run was stopped before its DRC check, and its scripts were not run.
