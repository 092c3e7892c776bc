East write channel and load-end buffers (trials t10, t11, e9a; rebuilds 9 and 10)
====================================================================================

Cause read on rebuild 8
-----------------------

Sign-off of rebuild 8 with the ECO stage of commit 1617121 found 161 nets over
the antenna rule. OpenROAD's check_antennas on the route stage's database
(5_3_fillcell.odb, before the ECO stage) found 160, and 145 of the 161 were
among them, so the misses come from the route stage, not from the ECO. Of the
174 pins over the rule, 107 were SRAM inputs (on met3, met4, met5 and via4),
and 44 of the 80 SRAM nets were din0 of g_sram[5] and g_sram[7]. Almost every
net over the rule was a single-load net with 400 to 1,200 um between its pins
(half-perimeter), driven by a buf_12 or buf_16 that the repair had left beside
the source, with up to 56 diodes at the far end; those diodes were also most of
the slew misses (36 on the net to din0[31] of g_sram[5]).

The antenna rule of the technology LEF holds the side area of one layer's
wire to 400 times the gate area that it reaches, and to 2,609 to 11,600 times
with diffusion on the net. An SRAM input has 0.06 um2 of gate (the kit copy
that sign-off reads), so however many diodes a net carries, one layer may
bring it at most 696 um2 of side area, about 410 um of met4. Diodes cannot
mend such nets; only a short last wire can.

The write faces (din0, wmask0, clk0) of the R90 SRAMs g_sram[5] and
g_sram[7] looked east into the 14 um die margin, which has no rows. Their
write registers therefore stood in read channel B on the other side of the
macro, and every din0 net crossed the SRAM on met5 to reach its pin.

Changes
-------

* Commit 56c4df4: an east write channel of 40 um inside the core, with rows
  (flow/eg_finder/regions.tcl); the die grows from 2,037.08 to 2,065.86 um wide,
  SRAMs and tiles keep their places, and the write registers of g_sram[5] and
  g_sram[7] stand beside their pins. flow/eg_finder/sink_buffers.tcl, run
  before the place stage's repair, puts a buf_6 beside each sink more than
  250 um from its driver on nets of at most four sinks, so that a long wire
  ends at a buffer input (0.495 um2) and the wire to the sink is short.
* Commit 5c7e2a8: SRAM inputs on nets of up to 16 sinks get the buffer too
  (the address nets reach four SRAMs); the route stage's repair_design gets a
  wire length limit of 600 um; the regular met5 straps end 12 um short of the
  SRAM rows (flow/eg_finder/pdn.tcl); the power sources of the IR-drop check
  are written again by scripts/power_sources.py for the new east edge.
* Commits c3f0c83 and fa673b3: the ECO stage takes the load-end buffers off
  paths that miss setup before its repair (c3f0c83: the worst path of each
  endpoint; fa673b3: every failing path, up to 100 an endpoint).

Runs
----

t10 is the flow of 56c4df4 from the floorplan on, with rebuild 8's tile,
at 8 threads to the route and 6 in the ECO stage; rebuild 9 is `make signoff`
in a fresh clone of 56c4df4, and its figures equal t10's to the last digit.
t11 added the first two changes of 5c7e2a8 and was stopped in its detailed
route when rebuild 10 started. Rebuild 10 is `make signoff` in a fresh clone
of 5c7e2a8. The route-stage figures are the stage's own lines; "antenna after
route" is check_antennas on 5_3_fillcell.odb.

==============================  ==========  ==========  ==========  ==========
figure                          rebuild 8   rebuild 9   t11         rebuild 10
==============================  ==========  ==========  ==========  ==========
load-end buffers                none        895         1,020       1,038
diodes, first global route      2,687       440         389         449
diodes, second global route     1,945       184         169         228
overflow, first / second route  28 / 31     12 / 15     . / 13      33 / 27
nets over the rule, global      50          19          13          18
setup after the route repair    0.000 ns    -0.172 ns   -0.257 ns   -0.060 ns
detailed route, 30 rounds       37          8           stopped     27
nets over the rule after route  160         67          .           60
==============================  ==========  ==========  ==========  ==========

Sign-off, each with its own ECO stage (rebuild 8: commit 1617121; rebuilds 9
and 10: their own commit):

==============================  ==============  ==============  ==============
check                           rebuild 8       rebuild 9       rebuild 10
==============================  ==============  ==============  ==============
verdict                         OPEN, 25 pass   FAIL, 23 pass   FAIL, 24 pass
setup, slow corner              +0.021 ns       -0.029 ns       -0.124 ns
hold, fast corner               +0.050 ns       +0.008 ns       +0.010 ns
port skew                       0.408 ns        0.489 ns        0.201 ns
antenna nets                    161             77              67
slew misses slow / typical      166 / 5         132 / 8         190 / 3
routing markers                 2               4               5
DRC                             clean           2 (m5.2)        clean
LVS                             1 short         2 shorts        1 macro edge
IR drop                         0.79%           0.79%           0.81%
power, workload                 147.5 mW        147.1 mW        146.9 mW
==============================  ==============  ==============  ==============

Read from these:

* The east write channel and the load-end buffers took the route stage's
  diodes from 4,632 to 624 and the nets over the antenna rule after the
  detailed route from 160 to 67; the SRAM-edge din0 nets of g_sram[5] and
  g_sram[7] are gone from the list. Rebuild 10's SRAM buffers and wire
  limit took them to 60 after the route and 67 at sign-off.
* Setup: in rebuilds 9 and 10 the one miss is the write clock gate's enable
  (u_gate_write/u_cell/GATE) from a link FIFO's read pointer, a path that
  starts after 5.46 ns of register-tree latency and ends at a gate clocked
  3.85 ns earlier. Rebuild 9's path carried three load-end buffers, 0.75 ns
  at the slow corner; the ECO's repair recovered all but 0.029 ns of it.
  Commit c3f0c83 takes such buffers off before the repair.
* Routing: rebuild 9's markers were two met5 shorts and a met5 spacing marker
  with VDD and VSS strap ends at x 200.8 to 201.6 um, and a met5 short
  between two write-unit nets at x 202 to 203.8 um, all beside the west face
  of the SRAM rows, where the regular met5 straps ended; DRC read two m5.2
  markers there. With the straps ended 12 um short (rebuild 10) none is
  left there. Rebuild 10's five markers are one net, u_buffer_write/net2135,
  which comes down through g_sram[0]'s met2 to met4 at (404.1, 477.7) um, 13
  um inside its north face, the fault that rebuild 7 had on net1102.
* Slew: rebuild 10's worst pins are the clk0 pins of the SRAMs on the
  write_clk nets (1.04 to 1.36 ns at the slow corner), which neither repair
  touches.

ECO trials on the new route databases
-------------------------------------

e9a
  The ECO stage with the change of c3f0c83 (load-end buffers off the paths
  that miss setup, the worst path of each endpoint only) on rebuild 9's route
  database, at 4 threads, then the finish stage and `signoff run --only
  routing,antenna,slack,electrical,lvs,clocks`. Five load-end buffers went
  (u_link_align/sink_buffer_7281228, 6921192, 7631263, 7101210, 7131213).
  Setup +0.031 ns (from -0.029), but hold -0.002 ns at the fast corner
  (u_buffer_write/slot_threshold[89] to u_buffer_read/read_threshold[5]) and
  port skew 0.507 ns (u_buffer_read/read_row[53] at 4.586 ns against a mean of
  5.093 ns); 78 antenna nets; slew 128 / 8 pins over; routing 5 markers, the
  met5 strap-end faults of rebuild 9 again.

Rebuild 10 with the ECO stage of c3f0c83
  The ECO stage and the finish stage again in rebuild 10's clone at 8
  threads (the stages before kept by their stamps). Four load-end buffers
  went; the route ended at 6 violations in its second attempt (the first
  stopped on DRT-1231 at net3259 and net3274). Sign-off: SIGNOFF FAIL, 24
  checks passing; setup -0.127 ns on the same enable, now from
  u_link_align/g_link[1].u_fifo/read_pointer[1] through
  u_link_align/sink_buffer_9031403 (0.30 ns), a load-end buffer on a path that
  was not the worst of its endpoint; hold +0.011 ns; port skew 0.199 ns; 67
  antenna nets; slew 191 / 3; routing and LVS as before (net2135 through
  g_sram[0]'s north face); DRC clean; IR drop 0.81%; 146.9 mW.

Rebuild 10 with the ECO stage of fa673b3 (the figures of the README)
  The same again at fa673b3 (`make top-final`, then `make -k signoff`, since
  a failing sign-off stops `make signoff` before the project's scripts). Six
  load-end buffers went, sink_buffer_9031403 among them; the route ended at 6
  violations in its second attempt. Sign-off: SIGNOFF FAIL, 24 checks
  passing, read with signoff/pending as it stood at 5c7e2a8; setup -0.051 ns
  on 2 endpoints, both the same enable, whose last stage is a buf_16
  (u_gate_write/wire4948) that drives 34 loads, 251 fF and 0.45 ns; hold
  +0.011 ns; port skew 0.201 ns; clock-pin slew 127.2 ps; 68 antenna nets;
  slew 181 / 3 / 0; routing and LVS as before; DRC clean; IR drop 0.81%
  (14.6 mV, with the feed points written again for the new east edge);
  146.9 mW. Scan shift: all 11 chains (12,481 flip-flops) and the tile's two
  pass; four-state reset simulation passes; idle power 5.4% (5.710 against
  105.687 mW); top utilization 21.8%; flat timing
  reads the same setup miss and hold met, with tile budgets missed
  (runs/flat_timing_rebuild10.txt).

Not adopted
-----------

Trial e10b, the ECO stage of fa673b3 with the write and read clock gates'
enables taken from the input net of the buffer that drives them (not
committed), on rebuild 10's route database at 8 threads, judged by the
routing, antenna, slack, electrical, LVS and clocks checks: its route ended
at 18 violations against 6, and setup read -0.140 ns (from
u_link_align/g_link[2].u_fifo/read_pointer[0]) against -0.051 ns.

A second `signoff run` of rebuild 10's layout with the ECO stage of fa673b3,
at commit 23e62dd, whose signoff/pending holds a row for each open item and the
setup miss: SIGNOFF OPEN, 25 checks passing (record among them); open:
routing, antenna, LVS, slack, electrical.
