eg_tile first trials
====================

The first full-size tile ran from the RTL of commit 7f4f477 through synthesis,
floorplan, scan replacement, power grid, placement, clock tree and routing with
the project's scripts (``make tile-route``, 6 threads).

Synthesis gave 18,561 cells and 117,687 um2 at LIST_DEPTH 6, close to the planned
17,000 cells, so LIST_DEPTH stays at 6 (the RTL-only counts were 8,312, 9,019 and
9,799 generic cells at depths 4, 6 and 8). The floorplan sized the core at 50% of
the synthesized area with an aspect of exactly 2, which gave a die of 353.06 x
706.11 um. Scan replacement raised the cell area to 131,660 um2 and taps to
135,459 um2; the placed tile held 58.9% of its core.

::

    placed, ideal clocks:   worst slack +1.68 ns (row_valid to the tile input register enable)
    after the clock tree:   worst slack max 0.83, worst slack min 0.10
    global route:           worst slack max 0.51, total overflow 0
    [INFO DRT-0199]   Number of violations = 0.

The flow's floorplan step removes cells without load, which would have taken
the 315 flip-flops that ownership keeps for the ownership-rule ECO, so the
floorplan hook protects every cell through that step.

Second and third trial
----------------------

After the tile lost its unread row_last and scan_mode inputs (commit 44daa1d),
the same flow stopped in global routing::

    met2             37609         30555           81.24%             0 /  1 / 13
    met4             26563         16805           63.26%             0 /  1 / 21
    Total           126177         80389           63.71%             2 /  3 / 38
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report placed every overflowed gcell on nets of u_sort_list and
u_list_output, whose five-way selects carry 2 x 6 x 32 bits in a small area. A
placement density target of 0.62 (close to the utilization) in place of about
0.70 left 14 overflows, and one site of padding on each list cell left 22, now
mostly on met4 above the list and the isolation multipliers. met4 already
loses its strap tracks to the grid, so its global-route adjustment went from
0.15 to 0.05 and met2's from 0.45 to 0.35. Trial 5 then routed globally with
no overflow and in detail with no violation::

    Total           134864         76611           56.81%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

=====================  ======  ========  ========  =========
trial                  WNS ns  hold ns   overflow  DRC
=====================  ======  ========  ========  =========
1 (7f4f477)            +0.51   +0.10     0         0
2 (44daa1d)            .       .         38        not run
3 (density 0.62)       .       .         14        not run
4 (list padding)       +0.80   +0.10     22        not run
5 (met2/met4 adjust)   +0.36   +0.10     0         0
=====================  ======  ========  ========  =========

Slack figures are the flow's own at the slow and fast corners with estimated
parasitics (global route) or from the clock-tree step (trial 4), not sign-off
figures.
