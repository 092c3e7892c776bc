Tile port budgets derived from the top's paths (tile sign-off 8)
================================================================

Cause
-----

Flat timing of clean rebuilds 12 and 13 met setup and hold across both levels,
but the top missed six of the tile's own port budgets at the tile pins
(runs/flat_timing_rebuild12.txt):

::

   func   ff_n40C_1v95  row_*        input earliest   0.011    >= 0.200   -0.189  u_tile0
   func   ss_100C_1v60  rst_n        input latest     5.726    <= 5.000   -0.726  u_tile0
   func   ss_100C_1v60  scan_*       input latest     6.235    <= 6.000   -0.235  u_tile0
   func   ff_n40C_1v95  scan_*       input earliest   0.147    >= 0.200   -0.053  u_tile0
   func   ff_n40C_1v95  cfg_*        input earliest   0.079    >= 0.200   -0.121  u_tile0
   func   ff_n40C_1v95  xchg_*_in*   input earliest   0.190    >= 0.200   -0.010  u_tile0

The earliest budgets of 0.2 ns assumed a wire delay that a register placed next
to a tile pin does not have, and the reset and chain budgets were set before the
top's reset tree and chain wiring existed.

Fix
---

The budgets were derived again (the specification, section Tile budgets): every
input is held against an arrival at 0.0 ns, rst_n gets 6.5 ns and scan_en and
scan_in 7.0 ns, which is the routed top's need plus about 0.75 ns. The tile's
constraints (flow/eg_tile/func.sdc) and the port limits of its sign-off
configuration changed together, and the tile was rebuilt by `make tile-abstract
signoff-tile` at 6 threads.

Result
------

=====================================  ================  ================
figure                                 tile sign-off 7   tile sign-off 8
=====================================  ================  ================
setup slack, slow corner               +0.616 ns         +0.326 ns
hold slack, fast corner                +0.049 ns         +0.051 ns
cell area                              141,620 um2       141,912 um2
power (sign-off)                       13.71 mW          13.85 mW
verdict                                SIGNOFF PASS      SIGNOFF PASS
=====================================  ================  ================

The worst setup path is now scan_en into the tile's clock gate (a gating check),
which the 7.0 ns chain budget brings 1 ns closer to its limit. The tile of clean
rebuild 14 (a fresh clone) is the same database, byte for byte in its DEF and
its slow-corner Liberty.
