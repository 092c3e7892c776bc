eg_finder mutant survivors
==========================

The sign-off command's mutation check on the top (``signoff run
signoff/eg_finder.toml --only design,bench,coverage,mutants``) passes on commit
c9d84fc, the configuration transfer change, as it did on a977b64 before it. Each
run caught 26 of 30 mutants in the draw 'all' (two more were found equivalent, and
one was set aside by the command's rule and redrawn) and 15 of 20 in the draw
'control', against limits of 26 and 14, and left nine survivors:

========  =======  ====================================================================
draw      number   change
========  =======  ====================================================================
all       2        u_tile1 seed_test above_sum22[36] stuck at 0
all       13       status_sync: the core's capture of the snapshot taken on every edge
all       23       config_sync's request synchronizer, second stage never reset
all       32       u_tile0 sort_list low_ahead_shift1[3] stuck at 0
control   93       status_sync: the control side's capture condition stuck at 1
control   94       u_tile3 sort_list: a select of low_ahead inverted
control   98       config_sync: the core's capture without its '!acknowledge' term
control   99       row_distribution row_valid stuck at 1
control   104      config_sync: transfer_start stuck at 1 in the load of the reset values
========  =======  ====================================================================

Eight of them survived on a977b64 too (with number 98 at line 105 of
rtl/config_sync.sv there); a977b64's ninth, 109 (a term of the tile's sort_list
stuck at 1), was not drawn on c9d84fc. Number 104 is the only survivor in the
new logic. No further test was written for it, because by the following
argument no input within the specified clocks tells it apart:

- The mutant loads the reset values into the committed set at every ctrl_clk
  edge from a control reset's assertion until the first transfer after it
  starts, instead of only at that start. At that start both designs load the
  same values (the staged set if a COMMIT waits, else the reset values), so
  from then on the committed sets agree.
- Before that start the core can capture the committed set only on a request
  that the reset cut. That request rose at a ctrl_clk edge; the core captures at
  most three clk edges later (two synchronizer stages and the capture), 37.5 ns
  at 12.5 ns, while the mutant's first extra load comes at the next ctrl_clk
  edge, 50 ns after the rise. The core has therefore captured, or dropped the
  request, before the committed sets differ.

The argument holds only for clk periods under 50 ns / 3 = 16.7 ns; the
testbench runs clk at 12.5 ns and ctrl_clk at 50 ns, the specified clocks. It
was reasoned from the RTL and was not proved by a tool.

Of the survivors that both commits share, two were read against the RTL and
are argued equivalent the same way: 98 recaptures a committed set that is
stable until the acknowledge has returned, so each recapture takes the same
values; 23 leaves the request synchronizer's second stage set for at most one
clk edge of a core reset, while the registers that it would enable are held in
that reset. The others (2, 13, 32, 93, 94, 99) were not analyzed here; 2, 32
and 94 are inside the tile, whose own mutation check draws from its logic
(runs/tile_mutants.rst).
