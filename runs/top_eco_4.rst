ECO stage in two rounds (trials e11a to e11f; rebuild 12)
==========================================================

Causes read on rebuild 10
-------------------------

Clean rebuild 10 with the ECO stage of commit fa673b3 gave the top SIGNOFF
FAIL (SIGNOFF OPEN with its pending rows) on slack, electrical, antenna,
routing and LVS. Each cause was read on that layout, in OpenROAD sessions that
load sign-off's database, Liberty views, SPEF and effective SDC; those sessions
reproduced sign-off's slow-corner setup (-0.051 ns) and fast-corner hold
(+0.011 ns).

* Setup, -0.051 ns at u_gate_write/u_cell/GATE. The write clock gate is
  clocked near the root, at 1.61 ns (early, slow corner), and its gated tree
  spreads over both SRAM rows: its 1,041 registers are clocked at 4.28 to
  5.17 ns (median 4.80 ns), against about 5.4 ns for the ungated registers
  that launch its enable from the link FIFOs' read pointers. With one
  clkbuf_16 put in ahead of the gate's clock pin in such a session (no new
  route), the enable went from -0.051 to +0.144 ns, the worst setup elsewhere
  stayed -0.008 ns (a read-pointer path through an or2_0 of 0.77 ns), and the
  worst hold stayed +0.311 ns at the slow corner and +0.011 ns at the fast
  one; with three such buffers the slow-corner hold fell to +0.268 ns.
* The ECO stage's own view was optimistic: its repair ended at +0.034 ns of
  setup, the extraction after its route read -0.047 ns. The repair sees the
  nets that it changes without wires (EST-0027).
* Slew, 181 pins over 0.75 ns at the slow corner. About 130 were on clock
  nets: each write_clk SRAM net (clknet_1_0_0_write_clk and
  clknet_1_1_0_write_clk) is one clkbuf_16 driving four clk0 pins over about
  1,850 um of wire (0.53 pF), with 0.88 ns at its own output and up to
  1.37 ns at g_sram[2], and 33 and 67 antenna diodes that each count as a
  pin; then clknet_2_0_0_read_clk_regs (ten leaf-buffer inputs at 0.95 ns),
  the tiles' clock net and the clk port. The rest were data nets that the ECO
  stage's repair_design had not mended, because the platform holds every
  resize to the cell's footprint (MATCH_CELL_FOOTPRINT = 1): for example
  u_link_align/_1109_, an a21oi_4 at 0.88 ns before and after the stage.
* Routing and LVS, one net. The route stage's report named
  u_buffer_write/net2135 for a short with another net, not with the SRAM, so
  the stage's edge move, which acted only on markers that name a macro, left
  its driver u_buffer_write/wire2139 5.6 um above g_sram[0]'s north face; the
  ECO route then brought the net down 13 um inside that SRAM.

Changes (flow/eg_finder/eco.tcl, eco_route.tcl)
-----------------------------------------------

* Commit a603e6f: a clock gate whose enable has less than 0.15 ns of setup
  slack gets one clkbuf_16 beside its clock pin (ECO_GATE_SLACK); the stage's
  repairs run with free footprints, 0.1 ns of setup margin and 10% of slew
  margin; clock nets with sinks over 0.75 ns are split at their drivers
  (ECO_CLOCK_NET_SLEW, off since trials e7c and e7d); one antenna round; the
  cells of every net that the route's report names are kept 12 um off macro
  edges; and the stage runs in two rounds (ECO_ROUNDS), the second on the
  first one's route and the parasitics extracted from it.
* Commit f4c287f: a buf_12 (a clkbuf_16 on a clock port) beside each driver
  whose net the repair leaves over the slew limit less its margin; new clock
  buffers that the repair chose are sized like the other new buffers; up to
  three antenna rounds; diodes are left free in the legalization (a later
  round stopped on DPL-0033 where the antenna round had laid diodes inside a
  tie cell's padding); names of a later round's cells carry its number.
* Commit 97f6530: from the second round on, each macro input that
  check_antennas finds over the rule on the round's input database gets a
  buffer beside it (clkbuf_16 on a clock net, buf_6 otherwise).

Trials
------

Each trial is the ECO stage on rebuild 10's route database (5_3_fillcell.odb),
at 8 threads, then the finish stage, the sign-off database and `signoff run`
with only the routing, antenna, slack, electrical, LVS and clocks checks. e11c
and e11f are the second round alone, on the first round's results of e11b and
e11e. Setup is at the slow corner, hold at the fast; slew misses are pins over
0.75 ns at the slow corner.

=====  ====================================  ======  ======  ====  =======  =====  =====  ===
trial  stage                                 setup   hold    slew  antenna  route  short  LVS
=====  ====================================  ======  ======  ====  =======  =====  =====  ===
e11a   a603e6f without the split, one round  -0.036  +0.017  202   75       4      1      1
e11b   a603e6f, first round only             -0.085  +0.045  73    5        0      0      0
e11c   a603e6f, second round on e11b         +0.107  +0.053  22    4        0      0      0
e11e   f4c287f, both rounds                  +0.115  +0.061  0     1        0      0      0
e11f   97f6530, second round on e11e         +0.114  +0.043  0     0        0      0      0
=====  ====================================  ======  ======  ====  =======  =====  =====  ===

"route" is the routing check's markers, "short" its short count, "LVS" the
faults that LVS found.

* e11a: the repair, free of footprints, chose a clkbuf_1 605 um from its load
  (u_buffer_read/wire5384, 2.93 ns of slew and 161 fF at sign-off), which the
  stage's sizing of new buffers, written for ``buf_`` cells, missed; a new repair
  net (net5373, into u_tile0) was left shorted against a supply strap at the
  tile's edge; the antenna round raised the route's count from 5 to 10 and was
  dropped. Setup missed at another FIFO read pointer.
* e11b: the split put 13 clkbuf_16 on four clock nets; its route and the
  antenna round after it ended clean, and sign-off read routing and LVS clean.
  The antenna round's diodes went onto the write clock gate's enable net (45
  loads and 342 fF against 34 and 252 fF), which missed by 0.085 ns; the new
  buffers of the repair were the worst slews.
* e11c: the second round, on e11b's route, changed 49 cells and routed 126
  nets again; setup, routing and LVS passed, and the slow corner kept 22 slew
  misses on nets whose drivers have no larger size (an a21oi_4, a nor4b_4, a
  tile's output, a register) and on the clk port.
* e11e: commit f4c287f in full. Routing, LVS, slack, electrical and clocks
  pass (port skew 0.169 ns, clock-pin slew 143.3 ps at the typical corner);
  one net is left over the antenna rule: the split's wire from its clkbuf_16
  beside the write_clk driver at (765, 515) um to g_sram[2]'s clk0 at (203,
  986) um, with a met5 side-area ratio of 18,786 against 15,001 after three
  antenna rounds, which took the round's nets over the rule from 6 to 2 to 1
  and then left it.
* e11f: the second round of commit 97f6530 on e11e's first round, which
  is the first round of that commit too (the new part runs from the second
  round on). check_antennas found the one net of e11e on the round's input,
  and the round put eco_antenna_buffer_r2_0, a clkbuf_16, beside g_sram[2]'s
  clk0; its antenna rounds took the round's nets over the rule from 5 to 1
  to 0. Routing, antenna, slack, electrical, LVS and clocks pass: setup
  +0.114 ns (the write clock gate's enable), hold +0.043 ns (at g_sram[2]'s
  addr0, whose clock is now one buffer later), port skew 0.169 ns, clock-pin
  slew 143.3 ps at the typical corner.

Rebuild 12
----------

A fresh clone of commit a603e6f ran `make -k signoff` from an empty build
folder through the tile, its sign-off and the top's route stage, and was
stopped as the ECO stage began. In the same clone `make -k signoff` then ran
at commit f4c287f and was stopped in the ECO stage's second round, once trial
e11e had shown the one antenna net left, and ran once more at commit 97f6530
to its end. Only the ECO stage's scripts and signoff/pending differ between
these commits, so each call kept every stage before the ECO stage by its
stamps. The route stage's database (5_3_fillcell.odb), its route report, the
tile's Liberty views and abstract equal those of rebuild 10 byte for byte, so
trials e11e and e11f ran on the same input, and the ECO stage gave the same
figures as e11f.

ECO stage: the first round changed 625 cells and routed 1,526 nets again
(15 buffers beside drivers, 13 clock-net split buffers, the clkbuf_16 of the
write clock gate and one at the clk port among them); its route ended clean
after an attempt that stopped on a pin without access point, and its antenna
rounds took the nets over the rule to one. The second round changed 54 cells,
put a clkbuf_16 beside g_sram[2]'s clk0, and ended clean with no net over
the antenna rule.

Sign-off verdicts (the command's last lines):

::

    SIGNOFF PASS eg_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS eg_finder: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable in a clone outside this checkout, which has
no lock beside it; in this checkout it passes at both levels.

Worst paths at sign-off:

::

    setup/func/ss_100C_1v60  +0.114 ns  u_link_align/g_link[1].u_fifo/read_pointer[1]$_DFFE_PN0P_/Q to u_gate_write/u_cell/GATE
    hold/func/ff_n40C_1v95   +0.043 ns  u_buffer_write/write_address[0]$_DFF_PN0_/Q to u_event_buffer/g_sram[2].u_sram/u_macro/addr0[0]
    port skew, clk, slow     0.169 ns (at most 0.5), 318 port registers
    clock-pin slew, typical  143.28 ps (at most 150)
    slew, slow corner        0 pins over; worst 0.414 ns at g_sram[1]'s addr0[7]
    IR drop                  VDD 0.79%, VSS 0.82% (at most 2%)
    power                    147.7 mW, 112.2 mW of it in the SRAMs

The project's scripts in the same call: scan shift passes 11 chains (12,481
flip-flops) at the top and 2 in the tile; the four-state reset simulation
passes; flat timing meets setup and hold in every mode and corner and misses
tile port budgets (runs/flat_timing_rebuild12.txt); idle power is 5.6% of the
workload's standard-cell power; top utilization is 21.8%.

Rebuild 13
----------

One `make signoff` call in a fresh clone of commit 97f6530 with an empty
build folder, from the RTL through the tile, its sign-off, the top's stages,
the ECO stage, both sign-off runs and the project's scripts, ran to its end
without a stop. Its sign-off reports carry the same 95 figures as rebuild
12's, its runs/signoff.csv is the same file, and its flat-timing slacks and
tile-budget margins are the same to the last digit (only the run times
differ). Both levels give SIGNOFF PASS (26 and 29 checks); scan shift,
reset-x and flat timing pass; idle power is 5.6%; top utilization 21.8%.
