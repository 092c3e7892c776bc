eg_finder interface
===================

This document gives what is seen at the ports and registers of eg_finder and of
its partition eg_tile. The algorithm, the pipeline and the resets are in the
eg_finder specification. All ports of a domain are sampled and driven on the
rising edge of its clock.

Top ports
---------

=================  =====  =====  =========  ==============================================
port               dir    width  clock      meaning
=================  =====  =====  =========  ==============================================
clk                in     1      .          core clock, 12.5 ns
rst_n              in     1      async      core reset, active low
ctrl_clk           in     1      .          control clock, 50 ns, asynchronous to clk
ctrl_rst_n         in     1      async      control reset, active low
link_data          in     240    clk        12 bits per link, link c on [12c+11:12c]
link_valid         in     20     clk        link c carries a row
link_orbit         in     20     clk        the row is row 0 of the first event of an orbit
cand_data          out    32     clk        candidate word
cand_valid         out    1      clk        cand_data holds a candidate
cand_first         out    1      clk        first candidate of an event
ctrl_req           in     1      ctrl_clk   request, held until ctrl_ack rises
ctrl_write         in     1      ctrl_clk   1 for a write
ctrl_addr          in     8      ctrl_clk   register address
ctrl_wdata         in     16     ctrl_clk   write data
ctrl_ack           out    1      ctrl_clk   acknowledge
ctrl_rdata         out    16     ctrl_clk   read data, valid while ctrl_ack is high
scan_en            in     1      .          scan shift enable, 0 in function
scan_mode          in     1      .          test mode, 0 in function
scan_in            in     11     .          scan chain inputs
scan_out           out    11     .          scan chain outputs
=================  =====  =====  =========  ==============================================

Link port
~~~~~~~~~

Each link carries an event as 16 consecutive cycles with link_valid high, rows 0
to 15, followed by at least two cycles with link_valid low. link_data and
link_orbit are ignored while link_valid is low. link_orbit is high with row 0 of
the first event of an orbit, and low on every other row. Events on one link are
at least 18 cycles apart. Unmasked links may be skewed against each other by up
to 7 cycles. There is no backpressure. The port ignores the links while rst_n is
low and until the core has received its configuration after a reset, which is
complete by clk cycle 40 after rst_n rises.

Candidate port
~~~~~~~~~~~~~~

An event gives at most 12 words in consecutive cycles with cand_valid high,
highest first, cand_first high with the first. An event with no candidate gives no
word. Streams of successive events are separated by at least 6 cycles with
cand_valid low.

Control port
~~~~~~~~~~~~

The port uses a four-phase handshake on ctrl_clk. The host raises ctrl_req with
ctrl_write, ctrl_addr and ctrl_wdata and holds them until ctrl_ack rises. The
port performs the access at the edge at which it samples ctrl_req high with
ctrl_ack low, and raises ctrl_ack at that edge. The host then drops ctrl_req,
and ctrl_ack falls at the edge at which the port samples ctrl_req low. A read's
data is on ctrl_rdata while ctrl_ack is high, and ctrl_rdata is zero otherwise.
A write updates the register at the edge at which ctrl_ack rises. An access to an
address not in the table is acknowledged, reads zero and changes nothing.

The port does not acknowledge while ctrl_rst_n is low. A request held through the
reset is performed at the third ctrl_clk edge, counting the edge that first
samples ctrl_rst_n high as the first.
Accesses do not depend on the core: while the core is in reset, writes complete,
a COMMIT is held until the core is back, and core status registers read zero.

Registers
---------

==========  ================  ======  ===============  ===========================================
address     name              access  reset            fields
==========  ================  ======  ===============  ===========================================
0x00        ID                RO      0xE6F1           identification
0x01        CONTROL_STATUS    RO      0x0000           [0] commit busy, [1] core ready
0x02        COMMIT            WO      .                any write commits the staged set
0x04        SEED_THRESHOLD    RW      0x0010           [11:0] seed threshold in ET counts
0x05        ISO_FRACTION      RW      0x0020           [7:0] isolation fraction in 1/256
0x06        LINK_MASK_LOW     RW      0x0000           [15:0] mask of links 0 to 15, 1 = masked
0x07        LINK_MASK_HIGH    RW      0x0000           [3:0] mask of links 16 to 19
0x08        READ_DELAY        RW      0x0000           [3:0] read delay D in events
0x10        ALIGN_STATUS      RO      0x0000           [0] aligned, [1] configured
0x11        ALIGN_ERRORS      RO      0x0000           [15:0] alignment errors, saturating
0x12        EVENTS_WRITTEN    RO      0x0000           [15:0] events written to the buffer, wrapping
==========  ================  ======  ===============  ===========================================

Unused bits read zero. The RW registers are staged registers: a read returns the
staged value, and the core uses only what the last COMMIT (or a reset) sent.
COMMIT reads zero.

CONTROL_STATUS bit 0 is high from the edge at which a COMMIT is acknowledged
until the core has taken the set and the handshake has ended, and while a
transfer after a reset is in progress. With no transfer in progress, a read
returns bit 0 low from the seventh ctrl_clk edge after the one at which ctrl_ack
rises for the COMMIT. Bit 1 is high while the core is out of reset and has taken
the set sent after the last reset of either domain. After a reset of one domain
alone it reads high from the ninth ctrl_clk edge, counting the edge that first
samples that reset high as the first.

The registers from 0x10 are core status. The control domain holds a snapshot of
them that is renewed at least every 12 ctrl_clk cycles through a four-phase
handshake, so a read returns a value that the core held at most 12 ctrl_clk
cycles earlier. After a control reset they read zero until the first snapshot,
which a read returns from the ninth ctrl_clk edge, counting the edge that first
samples ctrl_rst_n high as the first. ALIGN_ERRORS and EVENTS_WRITTEN are
cleared only by rst_n. While the core is in reset, and until it has taken its
configuration after the reset, these registers read zero.

Where requests meet
-------------------

=============================================  ==============================================
case                                           outcome
=============================================  ==============================================
COMMIT while a transfer is in progress         held, carried out when the transfer ends, with
                                               the staged registers as they are then
staged register written after COMMIT           part of that set while the COMMIT is held,
                                               otherwise part of the next
COMMIT during a core reset                     held until the core is out of reset
status read while the core updates it          the last snapshot, at most 12 ctrl_clk old
set arriving during an event                   the event keeps its set, see the specification
read delay changed while events are unread     used at the next read decision
read of a slot while the slot is written       never happens, see the specification
reset of one domain during a transfer          the transfer restarts after the reset
control reset with the core running            the core gets the default set after the release
=============================================  ==============================================

Tile ports
----------

All tile ports are on clk, the tile's port clock. The tile has no test-mode
input, because it has no reset synchronizer to bypass, and no row_last input,
because it counts rows from row_first.

================  =====  =====  =====  =========================================================
port              dir    width  edge   meaning
================  =====  =====  =====  =========================================================
clk               in     1      north  core clock
rst_n             in     1      south  synchronized core reset
scan_en           in     1      south  scan shift enable
scan_in           in     2      south  scan chain inputs
scan_out          out    2      north  scan chain outputs
row_data          in     96     south  link columns 4t to 4t+7, column k on [12k+11:12k]
row_valid         in     1      south  row_data holds a row
row_first         in     1      south  row 0 of an event
row_early         in     1      south  row_valid will be high in the next cycle
cfg_threshold     in     12     south  seed threshold, sampled with row_first
cfg_fraction      in     8      south  isolation fraction, sampled with row_first
cfg_tile_id       in     2      south  tile position t, static
xchg_west_out     out    28     west   west edge seed to tile t-1
xchg_west_in      in     28     west   east edge seed of tile t-1
xchg_east_out     out    28     east   east edge seed to tile t+1
xchg_east_in      in     28     east   west edge seed of tile t+1
list_data         out    32     north  candidate word
list_valid        out    1      north  list_data holds a candidate
list_start        out    1      north  first cycle of an event's stream
================  =====  =====  =====  =========================================================

Exchange word
~~~~~~~~~~~~~

=========  ================================================
bits       field
=========  ================================================
[27]       a passing seed is present
[26]       the seed is a tile local maximum
[25:12]    3x5 sum, full width
[11:0]     2x2 sum, full width
=========  ================================================

The anchor row follows from the cycle (see the specification) and the phi from
the side. The top ties xchg_west_in of u_tile0 and xchg_east_in of u_tile3 to
zero, and leaves their facing outputs open.

List stream
~~~~~~~~~~~

list_start is high for one cycle per event, also when the list is empty. The
words follow in consecutive cycles from that cycle on, highest first, with
list_valid high, and list_valid is low after the last word.
