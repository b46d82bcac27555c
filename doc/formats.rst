Formats and interfaces
======================

This page fixes the formats that every unit is written against. The SystemVerilog
package ``rtl/pkg/tcspc_pkg.sv`` holds the same definitions, and the Python model in
``model/tcspc_model`` uses the same field layouts.

Time base
---------

Every time in the design counts ticks of 8 ns / 8192 (0.9765625 ps). The boards run
a coarse counter at 125 MHz from our reference, so a coarse step is 8192 ticks. A tag
word carries 28 bits of time within an epoch, and one epoch is 2^28 ticks
(262.144 us). In the core a tag time is the low 32 bits of its extended time, so it
wraps every 4.194 ms. Every comparison of two core times is done modulo 2^32 on the
signed difference, which is safe because no two times that are compared are more than
2 ms apart.

Loop times (sync estimates and interval ends) carry 16 fractional tick bits as Q32.16
and also wrap. The period is Q20.20 ticks. A laser from 1 to 250 MHz has a period of
4,096 to 1,024,000 ticks.

Link words
----------

A link is four LVDS pairs at 500 Mb/s and a forwarded 250 MHz clock. A 32-bit word is
sent in eight bit times. Pair p carries bits 8p+7 down to 8p of the word, most
significant bit first, so each word takes two cycles of the 125 MHz link clock with
four bits per pair per cycle.

Between frames the board sends idle words, alternating ``IDLE_A`` (0xBCBCBCBC) and
``IDLE_B`` (0x43434343), and at least one ``IDLE_A``, ``IDLE_B`` pair separates two
frames. Each pair trains its DELAYF taps and its bit slip on the 0xBC byte, whose
eight rotations are all different, and the four pairs are then aligned to the same
word on ``IDLE_A``. Training takes about 60 us of idle words, so after the zero command
on its control pair a board sends only idle words for 100 us before its first frame. A
link that drops later retrains on the idle pairs between frames and loses, and counts,
the frames that arrive meanwhile.

A frame is a sequence of words:

===========  ==========================================================
Word         Contents
===========  ==========================================================
header       [31:24] 0xA5, [23:16] sequence number, [15:8] tag count 0 to 60,
             [7:1] zero, [0] board overflow (the board dropped tags)
epoch        the epoch number of the close time, 32 bits
tag          [31:30] kind, [29:28] channel, [27:0] time in the epoch
close        [31:28] 0xC, [27:0] close time in its epoch
CRC          CRC-32 of header to close
===========  ==========================================================

The CRC is the usual CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value and final XOR 0xFFFFFFFF), computed over the bytes of the words header to
close, each word taken most significant byte first. In Python it is
``zlib.crc32(b"".join(w.to_bytes(4, "big") for w in words))``.

Tag kinds are 0 (detector or sync tag) and 1 (overflow marker, counted and then
dropped). Kinds 2 and 3 are reserved and mark the frame damaged.

The board closes a frame when it holds 60 tags or 1 us after it opened, sends an
empty frame when there is nothing to send, and guarantees that every tag earlier than
a frame's close time has been sent by the end of that frame. Tags of one link are in
non-decreasing time order. The sequence number steps by one per frame, empty frames
included.

A board takes its decimation D, sync channel and sync enable from the control frames
on its control pair (Clocks, resets and the board reference, section Board reference
and control stream). D = 0 is not a setting. A board ignores those three fields in a
frame with D = 0 and keeps the values of the last frame with D from 1 to 300, and
until it has seen such a frame it sends no sync tags. It still obeys the zero command
of such a frame. The control stream carries D = 0 around resets only: from power-on
until the core has left its reset, which is long before the boards send their first
frame, and for at most one frame (0.5 us) after a core reset, during which the boards
keep sending sync tags with the decimation they had.

Epoch extension
---------------

A tag is extended with the close time's epoch E, less one where its 28-bit time is
above the close time's, because a frame may straddle an epoch boundary::

    extended = (E - (t > close)) * 2**28 + t

A frame is damaged, and dropped whole, when any of the following holds: a wrong
header byte or a count above 60, a close word without 0xC, a reserved kind, a CRC
mismatch, a tag whose distance before the close time, (close - t) mod 2^28, exceeds
``FRAME_SPAN_MAX`` (2^21 ticks), or a tag earlier than the tag before it. A tag later
than its close time therefore always marks the frame damaged.

Frame buffer
------------

The receiver writes each frame into its frame buffer (1,024 x 36 bits) as 2 + n
entries: a header entry, a close entry and n raw tag entries. The header is written
last, at the CRC word, and a frame whose CRC is good is then committed by one step of
a Gray-coded count of committed frames. The core side steps a Gray count of
consumed frames back. At most 16 frames are outstanding, and 16 x 62 = 992 entries fit
in the 1,024, so no word pointer ever crosses. The entry layouts are ``frame_header_t``,
``frame_close_t`` and ``frame_tag_t`` in the package.

The header entry's ``after_loss`` is set when frames were lost since the previous good
frame, that is when its suppressed or damaged count is above zero, and on the first
frame after a reset of either end of the frame buffer.

The frame reader in the core emits one ``link_item_t`` a cycle: each tag of the frame
with its extended time, then one close item that carries the extended close time. A
close item is the link's bound, since no later tag of that link is earlier. For a
frame whose header has ``after_loss`` set, the reader first raises ``after_loss`` for
one cycle with ``valid`` low. This strobe carries no item, and it comes before the
frame's first item.

Lane input, skew FIFO and release
---------------------------------

The lane adds the channel delay (0 to 524,287 ticks) to each tag time. The tag of the
selected sync channel then goes to the DPLL and never enters a skew FIFO. Every other
tag enters its channel's skew FIFO (512 x 36: the corrected time, the loss_begin and
loss_end flags, two bits unused).

The lane releases the oldest head of its four channels when both hold:

1. the newest loop interval ends after it (head time < ``end_time`` of the newest
   interval, comparing the integer tick part), and
2. every empty channel's bound (the link's last close time plus that channel's delay)
   is at or after it.

A head also leaves, flagged unlocked, once the mirror time less the holdover wait is
after it. The link bound is the later of the last close time and the mirror time less
the latency bound, at all times, so no consumer waits longer than the latency bound on
a silent link. A tag that arrives earlier than a bound already passed by a release is
dropped and counted as late.

Where link data may be lost, a loss span is written into the skew FIFO of every
channel of the link except the sync channel, in time order with the tags: a loss_begin
entry at the link's newest time (the time of its last tag or close item) plus the
channel delay, and a loss_end entry at the next close time taken plus the channel
delay. A span opens on the reader's ``after_loss`` strobe, or when the mirror time less
the latency bound passes the newest time. Skew FIFOs and release gives the exact
rules.

Loop interval
-------------

The DPLL publishes one ``interval_t`` per accepted sync while it is locked. An interval
is the chord from one sync estimate to the next: it covers ``span`` pulses (the
decimation D times the number of sync periods since the previous accepted sync),
starts at ``start_time`` with pulse ``start_index`` and ends at ``end_time``.
``reciprocal`` is floor(span x 2^67 / (end_time - start_time)), that is pulses per tick
times 2^51. Consecutive intervals share their end and start, so rebasing is continuous
across interval boundaries.

Rebasing
--------

For a tag at integer time t inside an interval::

    x = ((t << 16) - start_time) mod 2**48          # Q32.16, must be below 2**40
    y = (x * reciprocal) >> 51                       # pulses, 16 fractional bits
    offset = y >> 16; phase = y & 0xFFFF
    if offset >= span: offset = span - 1; phase = 0xFFFF; saturated = 1
    index = start_index + offset

A tag earlier than the start of the interval that ends after it (a gap after holdover)
is not rebased and leaves flagged unlocked. The Python functions
``tcspc_model.dpll.rebase`` and ``tcspc_model.dpll.Dpll`` are the bit-exact reference.

Lane bus
--------

Each lane drives one ``lane_beat_t`` per cycle at most and holds a ``lane_bound_t``
that every consumer can read at any time: no later beat of this lane has an earlier
(index, phase). A tag beat moves the bound to its own position. In a cycle without a
tag the lane may send a marker beat, which carries the rebased position of the lane's
release bound time and moves the bound. Unlocked beats carry the raw 32-bit time in
the low bits of ``index``, a zero phase, and do not move the bound.

Loss beats
~~~~~~~~~~

A loss span leaves the lane as two marker beats of one channel: one with ``loss_begin``
set and one with ``loss_end`` set, both with ``marker`` set and ``channel`` naming the
channel. They are rebased like tags, so ``index`` and ``phase`` place the span's ends in
pulses, and like other marker beats they carry no tag and move the bound when they are
locked. A consumer treats every pulse of the channel from the loss_begin beat's index to
the loss_end beat's index, both included, as unknown. The tags of the channel inside the
span still come as beats, and they are valid tags.

Loss beats of one channel alternate, begin before end. A span lasts at least until the
next close item and at most as long as the link stays silent, and the lane's other
beats go on between its two beats. A loss beat that leaves unlocked carries the raw
time and no index, like any unlocked beat. A consumer then treats the channel as
unknown from that beat until the next locked loss_end beat of the channel.

For example, with a channel delay of zero, a loss_begin beat at index 4,463, phase
0x85A2 and a loss_end beat at index 4,543, phase 0x0F10 mark pulses 4,463 to 4,543 of
that channel as unknown.

Indices never restart. When the DPLL begins a new numbering epoch it continues from
the last index of the previous epoch plus one and sets ``new_epoch`` on that interval,
and the first beat rebased in it carries the flag.

Phase histograms
----------------

The bin of a tag is phase[15:6]. Counters are 32 bits and saturate. Every unit swaps
its banks at one common pulse index. A swap request takes as swap index the largest
bound index of the four lanes plus one. Beats with an index at or above it go to the
new bank and earlier beats to the old one. The swap completes when every lane's bound
has reached the swap index, the histogram pipelines have drained and every correlation
engine reports ``drained``. Only then can the host read the old bank. A swap requested
while a readout is in progress waits until that readout ends and is flagged as
deferred. A swap that is pending while the DPLL stays out of lock for 10 us is forced:
from then on every beat goes to the new bank, and the engines drop their old-bank
blocks. Phase histograms gives the cycle-exact rules.

The idle bank has its own read port: a read of (channel, bin) returns the counter two
cycles later and, with clear set, writes zero in the same pass.

Host packets
------------

All host traffic is in 32-bit words. A command is exactly three words:

=====  ===================================================================
Word   Contents
=====  ===================================================================
0      [31:24] 0x57 write or 0x52 read, [23:16] tag, [15:0] zero
1      byte address
2      write data, or any value for a read
=====  ===================================================================

An upstream packet is a header word, [31:24] type, [23:16] tag or unit, [15:0] payload
length in words, followed by the payload. A register response (type 0x01) has three
payload words: status (0 acknowledged, 1 error), address and read data. Each command
gets exactly one response, in command order. A histogram frame (type 0x02) has eleven
words of frame header, with the time of day of its swap, and then 1,024 counters of one
channel (Phase histograms, section Readout). A stream block is type 0x03.

Top-level ports
---------------

========================  =====  ==========================================
Port                      Dir    Use
========================  =====  ==========================================
osc_clk                   in     25 MHz board oscillator, ULC_GPLL0T_IN
link_clk[3:0]             in     forwarded 250 MHz clock, LVDS, PCLK pin
link_data[3:0][3:0]       in     data pairs, LVDS
link_ref[3:0]             out    125 MHz reference to the board, LVDS
link_ctrl[3:0]            out    control stream to the board, LVDS
ref_10mhz, ref_pps        in     time references, LVCMOS25
led[3:0]                  out    status LEDs, LVCMOS25
programn_n                out    drives the device's PROGRAMN through the board
sdram_clk                 out    SDRAM clock, ODDRX1F
sdram_addr[11:0]          out
sdram_ba[1:0]             out
sdram_ras_n/cas_n/we_n    out
sdram_dq[31:0]            inout
bridge_clk                in     100 MHz from the bridge, URC_GPLL1T_IN
bridge_data[31:0]         inout
bridge_be[3:0]            inout
bridge_rxf_n, txe_n       in
bridge_rd_n, wr_n, oe_n   out
flash_cs_n                out    configuration flash, MCLK through USRMCLK
flash_io[3:0]             inout
========================  =====  ==========================================

Register map
------------

Registers are 32 bits on a Wishbone bus in the core. Unused bits read as zero.

========  ====================================================================
Base      Block
========  ====================================================================
0x0000    identity, scratch, reset control, global status
0x0100    links, 0x40 apart
0x0200    channel delays, one word per channel
0x0300    DPLL
0x0400    lanes and skew FIFOs, 0x40 apart
0x0500    phase histograms: control, swap index, readout
0x0600    correlation engines, 0x20 apart
0x0700    stream
0x0800    time of day
0x0900    flash and reconfiguration
========  ====================================================================

Each block decodes its own registers behind a simple register port that the Wishbone
decoder drives: one-cycle ``reg_write`` and ``reg_read`` strobes, an 8-bit byte offset
``reg_addr`` within the block, ``reg_wdata``, and ``reg_rdata``, which is valid on the
cycle after ``reg_read``. A Wishbone access is acknowledged two cycles after its strobe
and is never stalled by the data path. An access to an unmapped block ends with
``err``.
