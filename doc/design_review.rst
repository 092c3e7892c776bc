eg_finder design review
=======================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Cases R1 to R12 came from that review. Cases
E1 to E5 came from a second reading of the plan and were settled in the
specification before the RTL was written. Case E6 was found by the first
bench runs on the RTL, and E7 by bench runs from random start states. Case E8
was found with the reference model of two neighbouring cards under the
ownership-rule ECO. Cases B1 to B4, C1 to C4, D1 to D6 and F1 to F9 came from
readings of four other top floorplans (outlines B, C, D and E,
runs/top_outline_b.rst, runs/top_outline_c.rst, runs/top_outline_d.rst and
runs/top_outline_e.rst) and their wire budgets before their first placement,
by readers who had no part in them. B2 holds for the signed-off floorplan as
well. Cases K1 and K2 came from flat timing and the clock tree of the signed-off
top (rebuilds 10 to 13). Each row gives the failing case, its
severity, the fix and the test or run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Towers 0, 30, 50, 60, 70 at card phi 2 to 6 in two rows give 2x2 windows
       of 60, 160, 220, 260, 140 at phi 2 to 6. Tile 0 keeps phi 3 (160) because
       phi 4 (220) lies in tile 1, and tile 1 keeps phi 5: one cluster, two
       candidates.
     - high
     - Every passing edge seed is exchanged with both full-width sums, and
       ownership drops an edge seed that a facing seed within one eta beats.
     - bench run clusters (each inner border, both directions, equal windows), tile runs tile0 to tile3
   * - R2
     - Rotated SRAM rows and the tile row take 1,780 um of a 1.8 mm die, and
       the top logic fills only 20 to 30% of the area left.
     - high
     - The die follows from the region stack, and the floorplan is compacted
       toward 44%.
     - top utilization script on every placed trial, run table
   * - R3
     - Link logic in a south strip needs 199 link nets through a 43 um west
       channel of 141 tracks.
     - high
     - A link column along the whole west edge holds the link logic and the
       west SRAM writes.
     - global route of the placed top, congestion map
   * - R4
     - The neighbour's row 15 seed arrives one cycle after row 14, so
       ownership of row 14 sat one cycle later than counted.
     - medium
     - The latency table was recounted with the exchange, ownership and list
       stages (13 cycles, see E1).
     - FIGURE latency_cycles of the workload run, goal at most 14
   * - R5
     - A threshold switched at the end of the read of row 15 reaches the tile
       while anchors 13 to 15 of the same event are still tested.
     - medium
     - Fields travel with their event (see E5).
     - bench run config (18 commits swept over the event positions)
   * - R6
     - 2x2 ET 900 and true 3x5 1,500 with fraction 64 is not isolated at full
       width but is flagged isolated with the 3x5 saturated to 1,023.
     - medium
     - Full-width sums up to the packing of the candidate word.
     - bench run clusters (saturation events), model tests
   * - R7
     - The SRAM met4 supply bars turn horizontal under R90 and R270, parallel
       to met5, so no via joins them to the grid.
     - medium
     - A grid of four 1.6 um met5 straps over the bars of each SRAM.
     - supply check at placement in CI, IR-drop run
   * - R8
     - The read port's pins lie on three faces of the rotated SRAM, and a
       40 um read channel also carried 128 read nets.
     - medium
     - A gap between the SRAM rows and read channels of about 50 um.
     - detailed-route trial of one SRAM row, not run yet
   * - R9
     - Under the frozen rule nothing reads the facing 3x5 sums, so synthesis
       removes about 60 flip-flops per tile that the ECO needs.
     - medium
     - The ownership registers keep the facing 3x5 sums and flags (keep
       attribute, reason written at the registers).
     - make eco-trial: the 3x5 rule as a patch (eco/ownership_rule.patch) needs no flip-flop that the frozen tile lacks (1,806 flip-flops frozen, 1,734 used after the patch, 0 new)
   * - R10
     - A reset synchronizer behind the tile's own clock gate sees no edge
       after reset, so the first event after every core reset loses its start.
     - medium
     - Every reset is synchronized in the top on the ungated clock.
     - bench runs core_reset and resets
   * - R11
     - A link 5 cycles ahead has rows 0 to 4 of the next event past the mask
       point when the mask changes, so part of a hot tower survives.
     - medium
     - The data mask is applied at aligned row 0 in buffer_write.
     - bench run links (mask changes with skewed links) and config
   * - R12
     - Four parallel lists of 6 x 32 bits need about 580 horizontal tracks at
       one cut of the north strip.
     - medium
     - Each tile streams its list on 32 bits, and the top buffers the streams.
     - bench run clusters and tests/run_depths.sh at LIST_DEPTH 4 and 8
   * - E1
     - Threshold 50, towers (5,4) = 100, (4,4) = 10, (6,2) = 20. Under the 3x5
       rule the losing seeds (5,3) and (5,4), which are exchanged because they
       pass the threshold, remove (4,4) and (4,3), and no candidate is left.
     - high
     - The exchange carries the local-maximum flag and the 3x5 rule compares
       only against facing local maxima. The exchange now leaves from the
       local-maximum stage, and ownership and insertion share one stage, so the
       latency stays at 13 cycles.
     - model tests of the 3x5 rule (tests/test_model.py), make eco-trial,
       bench runs ownership on the ECO design (the case at each inner border)
   * - E2
     - A link that never sends an orbit marker blocks alignment, and a mask
       applied only at an aligned row 0 never takes effect.
     - high
     - The aligner takes the link mask as soon as the set arrives in the core.
     - bench run links (a dead link masked, events then flow)
   * - E3
     - Tower 200 at (5,-1) and 60 at (5,0): the seed at (4,0) loses to (4,-1)
       but is emitted, because tile 0 has no west neighbour.
     - medium
     - Tiles 0 and 3 form the facing seeds of anchor columns -1 and 16 from the
       halo columns and use them in ownership.
     - bench run clusters (card edges), tile runs tile0 and tile3
   * - E4
     - With six candidates, list words 4 to 6 of event N are still in the list
       when the first insertion of event N+1 comes at cycle 13.
     - high
     - The finished list is copied to an output register and the working list
       is cleared in the same cycle.
     - bench runs workload and clusters (full lists in back-to-back events)
   * - E5
     - With a read delay of 4, events written under the old mask are read under
       a new threshold. A 20-bit mask written as two registers can let an event
       start between the two writes.
     - medium
     - Writes go to staged registers, and COMMIT sends the whole set. The data
       mask and the tile fields are both bound to the event at its row 0 write.
     - bench run config (mask, threshold and fraction committed together)
   * - E6
     - A link masked in the aligner in the middle of an event loses its last
       rows, so one event is processed with a mixture of two masks. Found
       by the config run on the first RTL.
     - medium
     - While aligned, the aligner takes a newly masked link out only between
       two events.
     - bench run config
   * - E7
     - At power-up the core reset can be low from the start, with no falling
       edge. A clock gate whose enable starts low then stays off through the
       reset, and in simulation the flip-flops behind it keep their start
       values: the write slot pointer started at 13 while the reader started
       at 0, and a tile streamed a list of random words. Found by bench runs
       from random start states (RTL and synthesized top, and the tile bench).
     - high
     - Every clock gate, the tile's included, is on while the core reset is
       asserted, and closes again when it is released.
     - bench runs from zeros, all ones and random starts 1 to 30 (top) and
       1 to 300 (tile); sign-off gate-level simulation
   * - E8
     - Under the 3x5 rule, with threshold 20, towers of 50 at (6,0) and 60 at
       (7,1) of a card give no candidate on it or on its west neighbour. The
       card-edge seed (6,-1) counts as a local maximum and ties (6,0) at a 3x5
       sum of 110, though on the west card it loses to (5,15). A tower of 10
       in a column that only one card receives makes both cards keep one
       cluster.
     - high
     - Open. The ECO changes only the ownership compare. Column -3 and column
       18 are not received, so no card can apply the 3x5 rule exactly at its
       edge. The specification states the result (Card edges). Judging the
       card-edge seeds by the frozen 2x2 rule would be exact, but it needs the
       tile position in ownership and a change of the rule.
     - model test of two neighbouring cards (tests/test_model.py), bench runs
       ownership (card-edge events) on the ECO design
   * - B1
     - With the SRAMs unrotated, a die 2,104.96 um wide leaves 1,601 um of height
       under the 3,370,000 um2 limit, and 92 um for four strips whose counted
       traffic needs at least 220 um at full track use.
     - high
     - None within that floorplan. The bound is recorded as its cause, and its
       die was sized for routing.
     - runs/top_outline_b.rst, die-area pending row
   * - B2
     - Tiles snapped to the site grid one by one leave channels of 40.235 um
       beside channels of 39.775 um, over the 40 um limit. The signed-off
       floorplan of rebuild 13 had two such channels (u_tile0 to u_tile1 and
       u_tile2 to u_tile3).
     - medium
     - The tiles step by a whole number of sites from the first one, so every
       channel is 39.775 um.
     - floorplan check (FLW 952, tests/test_tile_channels.py) at every floorplan
   * - B3
     - Outline B's regions started at 2.76 um while its core rows start at
       5.44 um, so all 497 SRAM port registers stood 0.04 um off the rows.
     - low
     - In outline B the core starts one row above the die edge and the regions
       take that origin. The signed-off floorplan's rows start at the core edge.
     - unit_regions.tcl at every placement of outline B
   * - B4
     - The wire budget of outline B left out the supply grid and charged a net
       with side-face pins in two channels to one of them, so two strips were
       near 90% and one channel near 100% of the router's tracks.
     - medium
     - Tracks per um from the global-route resources of the signed-off
       floorplan, one branch per channel with a side-face pin, and regions
       sized to about 85%.
     - scripts/wire_budget.py, global route of outline B
   * - C1
     - In outline C the tile row stood flush with the east edge of the core, so
       the 28 ties of u_tile3's xchg_east_in had no row within 317 um of their
       pins.
     - medium
     - Tile channels of 32 um, which leave 15 um of rows east of u_tile3.
     - global route of outline C
   * - C2
     - Over SRAM 0, 90 din0 nets share a 181.6 um pin band with 53 met5 tracks,
       so at least 37 must jog vertically in the link column and channels, which
       the budget did not count.
     - low
     - The jogs are counted as vertical demand in those channels.
     - runs/top_outline_c.rst
   * - C3
     - The north strip cut between tiles 1 and 2 must carry at least 34 nets (two
       tiles' lists one way, the candidate port the other), against 29 counted,
       and 48 nets between the north and distribution fences cross the tile row
       on no counted cut.
     - low
     - Both are counted.
     - runs/top_outline_c.rst
   * - C4
     - The two tile pins of a shared row bit are 186 um apart, not 228 um.
     - low
     - Corrected in the record.
     - runs/top_outline_c.rst
   * - D1
     - In outline D the distribution strip's budget stood at 88%, 98% and 64%
       of its tracks at the three tile-channel cuts, and outline C's trial 2
       had overflowed at 91% of its tracks, so a track ratio does not tell a
       routable strip from one that is not.
     - high
     - None in the plan, since the die limit left no height. Each trial is
       judged by its global-route overflow; the tile channels stay plain.
     - global route of outline D's trials 1 and 2
   * - D2
     - Outline D's floorplan database held 253,901 um2 of cells in 740,765 um2
       of rows, 34.3%, against the 44% target.
     - low
     - None: the target is measured on the routed top, whose cells (0.3364 mm2
       on rebuild 13) give 44.2% at that die.
     - scripts/top_utilization.py
   * - D3
     - The core reset is one net of 588 sinks, and outline C's trial 4 placed
       the path to u_tile0 at -0.37 ns against the tiles' 6.5 ns rst_n budget.
     - medium
     - In outline D the reset synchronizer is fenced into the distribution
       strip, under the four rst_n pins.
     - placed timing of outline D's trials
   * - D4
     - With merge_sort's search as a tree, the loop from stream buffer 0's head
       to the last compare and back as a pop is about 2.5 mm if the last
       compare stands at the east end.
     - low
     - The tree was given up after its first placement, whose two compares in
       series failed the cycle by 2.62 ns.
     - runs/top_outline_d.rst, trial 1
   * - D5
     - The specification gave 0.8 ns for the exchange channel and the skew
       between tiles, while its own budgets give 6.5 - 6.0 = 0.5 ns.
     - low
     - Corrected in the specification, section Tile budgets.
     - flat timing (make flat-timing)
   * - D6
     - Tie cells stood at the tile's own pin coordinates in outline D's
       floorplan database, on top of SRAM 0.
     - low
     - None needed: the cells are movable and global placement puts them in
       rows.
     - placed database of outline D's trials
   * - F1
     - In outline E's fenced floorplan 184 of the 360 track buffers stood in R0
       on MX rows, so their rails lay on the other supply's rail, and 97 write
       registers overlapped tap cells. Held cells are not legalized, and the
       placement check does not test orientation.
     - high
     - Every held cell takes the orientation of its row and a site clear of the
       tap cells and the other held cells, and write_tracks.tcl fails when one
       does not.
     - the check of write_tracks.tcl on the fenced floorplan (make top-budget of
       runs/top_outline_e.patch)
   * - F2
     - A write register drove the 450 um of met5 to its first track buffer at
       1.2 ns of slew at the slow corner, against the 0.75 ns limit, so repair
       after placement would buffer all 180 nets off their assigned rows. The
       tag net (one register, SRAM 0's din0[31] and seven buffers in both rows)
       has 0.66 pF and 9.5 ns of slew.
     - high
     - A buf_4 driver beside each write register on its row, and for the tag
       net a tree of eight buf_6 on its kept gcell rows, one in the link column
       on each row and one in each channel crossed (write_tracks.tcl of
       runs/top_outline_e.patch).
     - scripts/held_slew.tcl of the patch on outline E trial 2's fenced
       floorplan: 819 pins of the held write path and the din0 pins, worst
       0.529 ns at the slow corner (runs/top_outline_e.rst)
   * - F3
     - The first budget table took its clean fills from a hand-written script
       (47% and 62% for the link column and the channels), not from
       scripts/budget_calibration.py (52% and 71%), and said that the lines the
       plan changes were all inside; under the script the north row's write
       tracks have no clean fill above 4%.
     - medium
     - The table is the script's output, and the record says which changed
       lines are outside.
     - runs/top_outline_e.rst
   * - F4
     - Fill does not separate clean lines from overflowed ones in 7 of 13 kinds
       of line (the distribution strip was clean at 35% and overflowed at 18%),
       the pooled ratios mark four lines that outline D's trial 2 routed clean
       as outside, a new kind of line can never be inside, and the clean fills,
       which are mostly the signed-off floorplan's, imply the signed-off die.
       The rule that no placement starts before every line is inside would stop
       any plan at the die limit.
     - medium
     - The rule was dropped: the budget stays a diagnostic, and outline E was
       judged by placement and global route, region by region against outline
       D's trial 2.
     - outline E's trials 1 and 2, placed and globally routed at the die limit
       (runs/top_outline_e.rst): 1,853 and 5,759 overflows
   * - F5
     - Row registers kept apart for each tile cannot lower the 48 row data nets
       that cross each tile channel, and added 144 registers and 144 gates; the
       estimate's drop (232 to 188 nets) lay within the ratio spread.
     - medium
     - The change was dropped from the plan.
     - runs/top_outline_e.rst
   * - F6
     - The tile channels were not plain: outline D's trial 2 placed 47 cells,
       8 of them registers, between tiles 0 and 1.
     - medium
     - Hard placement blockages over the three tile channels.
     - the floorplan check on a placed database, not run
   * - F7
     - Four write nets had their pins in two adjacent gcell rows, which put 2.5
       nets on one gcell row over column 0.
     - low
     - Only cell rows that lie inside one gcell row are assigned.
     - the write track lines of scripts/cut_budget.py
   * - F8
     - The tie cells of the constant din0 bits stood at the core origin.
     - low
     - Each starts beside its buffer.
     - fenced floorplan database
   * - F9
     - scripts/cut_budget.py counted met5 in the strips at three quarters of its
       tracks, where the flow gives it its whole capacity.
     - low
     - met5 counts at seven eighths, one track in eight being under a strap.
     - scripts/cut_budget.py
   * - K1
     - The tree builder balanced the tile clock ports against the tiles' 2.2 ns
       of internal latency and hung the SRAMs on the same macro tree, so the
       top's registers sat behind 31 delay buffers (ten clkbuf_16 delay cells
       ahead of the register tree), and the write clock gate was clocked 0.6 ns
       before its gated registers (setup -0.051 ns on rebuild 10).
     - medium
     - The tile and SRAM clock pins are taken off the tree before it is built
       and hung on branches of their own after it, the tile trunk where the
       tile registers' arrival comes closest to the mean of the top's
       registers, and a root buffer stands at the clk port (specification,
       section Clock tree).
     - scripts/clock_branches.py, runs/top_clock_1.rst, the clocks check of
       the top's sign-off
   * - K2
     - Flat timing found the top's registers reaching tile inputs 0.011 ns after
       the tile's clock edge, against an earliest budget of 0.2 ns, and the
       reset and chain inputs 0.73 and 0.24 ns after their latest budgets.
     - medium
     - The budgets were derived again from the top's paths (specification,
       section Tile budgets): every input is held against an arrival at 0.0 ns,
       and the reset and chain inputs get what the top needs plus 0.75 ns.
     - flat timing (make flat-timing), tile sign-off
