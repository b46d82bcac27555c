Specification
=============

The tagger is a 16-channel TCSPC time tagger in an LFE5U-85F, speed grade 8, in the
CABGA554 package. Four front-end boards send time tags over LVDS links, one channel
carries the laser sync, and a digital PLL fits the laser's period and phase to the
decimated sync tags. Every detector tag then becomes a 48-bit pulse index and a 16-bit
phase, which feed per-channel phase histograms, eight correlation engines and a gated
tag stream. The host reaches registers, histogram frames and the stream through a
32-bit USB FIFO bridge.

Design
------

A tag takes the following path:

1. The link receiver of its board deserializes the four data pairs in the link's own
   125 MHz domain, finds the word boundary, checks each frame's CRC and framing, and
   writes good frames into its frame buffer. A damaged frame is dropped whole.
2. The frame reader in the 90 MHz core reads each committed frame and extends every
   tag to a 32-bit wrap-around time from the frame's close time and epoch. The close
   time itself follows as the link's bound.
3. The skew unit of the lane adds the channel delay. The sync channel's tags go to the
   DPLL, and every other tag waits in its channel's skew FIFO until the loop interval
   that brackets it exists, then leaves in time order.
4. While locked, the DPLL publishes one interval per accepted sync to all four lanes.
   The rebasing lane turns each released time into a pulse index and a phase against
   that interval and puts at most one beat per cycle on its lane bus, with the lane's
   release bound beside it.
5. Phase histograms, correlation engines and the stream listen to the lane buses and
   never stall them. A consumer that falls behind drops and counts.
6. The host reads the idle histogram bank as frame packets, and register accesses
   cross from the bridge domain to a Wishbone bus in the core.

Every unit of release 1.0 is built. The unit pages hold the detail behind each rule,
and Ports and registers gives what is seen at the pins and in the register map. The
whole design with its eight correlation engines does not fit the device yet (Sizes
and margins, section Correlation engines).

=====================================  ==============================
Unit                                   Page
=====================================  ==============================
link receiver, frame buffer, reader    Link receiver
skew units and rebasing lanes          Skew FIFOs and release,
                                       Sync DPLL and rebasing lane
sync DPLL                              Sync DPLL and rebasing lane
phase histograms, swap, readout        Phase histograms
correlation engines                    Correlation engines
stream buffer and SDRAM controller     Stream buffer
time of day                            Time of day
flash controller and boot              Flash and boot
host port and register decoder         Host port
clocks, resets, reference block        Clocks, resets and the board
                                       reference
=====================================  ==============================

Clocks
------

Clocks, resets and the board reference gives the PLL settings and sources.

=============  ===  ==================================================================
Clock          MHz  Source and use
=============  ===  ==================================================================
clk_mem        125  upper-left PLL on the 25 MHz oscillator, SDRAM, reset controller,
                    reference block
clk_sdram      125  mem PLL CLKOS, 3.6 ns after clk_mem, the ``sdram_clk`` pin only
clk_core        90  lower-left PLL, the core, frame readers, Wishbone, flash pins
clk_host       100  upper-right PLL on the bridge clock, bridge and packetizer
link eclk i    250  forwarded clock of link i through ECLKSYNCB, gearboxes only
clk_link[i]    125  CLKDIVF of the edge clock, receiver i
=============  ===  ==================================================================

The link clocks have our frequency, because the boards run from our reference, but a
wandering phase, so every link domain is asynchronous to the others and to the core.

Resets
------

Every reset is active high, asserted asynchronously and released on its own clock.
The power-on reset ``rst_por`` is held until the mem PLL has been locked for 1,024
clk_mem cycles and returns whenever that PLL loses lock. The core asks for a domain
reset by writing RESET_CTRL, and each requested reset is held for 32 clk_mem cycles
and released at least 16 cycles of its own clock later.

A reset of one domain alone has exactly these effects:

==========  ===================================  ======================================
Reset       Caused by                            Effect
==========  ===================================  ======================================
power-on    configuration, loss of mem PLL lock  Every domain resets. The mirror
                                                 restarts at -4,096 and the control
                                                 stream sends the zero command again,
                                                 so the boards restart their coarse
                                                 counters with it.
core        RESET_CTRL bit 0, loss of core PLL   Every core register returns to its
            lock, power-on                       reset value, so the channel delays,
                                                 lane and DPLL settings must be written
                                                 again. The DPLL restarts in ACQUIRE,
                                                 skew FIFOs and interval rings empty,
                                                 link and lane counters clear, and both
                                                 histogram banks are swept to zero in
                                                 1,024 cycles. Frames waiting in the
                                                 four frame buffers are discarded, but
                                                 the links keep their alignment. The
                                                 control stream carries D = 64 and sync
                                                 channel 0 once the settings handshake
                                                 has run (see below).
mem         RESET_CTRL bit 1, power-on           The SDRAM pins go to NOP with DQ
                                                 released. The mirror, the reference
                                                 clocks and the control stream carry
                                                 on, because the reference block takes
                                                 only the power-on reset. A mem reset
                                                 empties the stream ring and leaves a
                                                 loss marker.
host        RESET_CTRL bit 2, loss of host PLL   The bridge pins go idle (data released,
            lock (bridge clock stopped),         strobes high). Command words held in
            power-on                             the receive buffer, queued responses
                                                 and upstream packets not yet sent are
                                                 lost. The core keeps running.
link i      RESET_CTRL bit 4 + i, power-on       Link i stops its edge clock, restarts
                                                 divider and gearboxes together, trains
                                                 its delay taps and aligns again. Its
                                                 frame buffer is cleared on both sides,
                                                 ``up`` drops, so lane i's bound follows
                                                 the mirror less the latency bound, and
                                                 no other lane waits for it. The link
                                                 counters in the core are kept.
reference   power-on only                        The mirror counter, the Gray copy on
block                                            clk_mem, the reference outputs and the
                                                 control stream never take a domain
                                                 reset, because a restarted mirror would
                                                 lose the boards' time.
==========  ===================================  ======================================

Every crossing has a paired reset, so no port accepts a transfer while the logic
behind it is in reset and none replays an old one afterwards:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Crossing
     - Reset of the source side
     - Reset of the destination side
   * - frame buffer (link to core)
     - A link reset clears the committed count and reaches the reader through a reset
       synchronizer, which clears the consumed count and the reader. Both restart at
       zero, so no frame is read twice.
     - A core reset clears both counts as well, because ``rst_core`` also resets the
       link side's frame writer. Neither side can read or commit against a stale count,
       so no frame is replayed into the restarted DPLL.
   * - settings to the boards (core to mem)
     - A core reset clears the held copy and the request toggle. The mem side sees the
       reset at once, drops any capture of the last three cycles and forces its
       acknowledge, so the boards never see a mixed word.
     - The mem side takes only the power-on reset.
   * - mirror (mem to core)
     - The mem side takes only the power-on reset.
     - A core reset clears the core copy, which follows the mirror again within three
       cycles. The skew units ignore it for their first 15 cycles.
   * - reset requests (core to mem)
     - The toggles on both sides are cleared by the power-on reset only, so a core reset
       cannot look like a request.
     - The mem side takes only the power-on reset, so a request is never lost to the
       reset it causes.
   * - Wishbone (host to core and back)
     - A host reset clears the core end at once, so ``wb_cyc`` drops and the access is
       discarded. The core end raises ``core_alive`` only when both sides are out of
       reset.
     - A core reset clears the host end's toggles at once and ends an open access with
       status 1. The host end accepts no command until ``core_alive`` is back.
   * - upstream FIFO (core to host)
     - A core reset lets the packet that is leaving finish from the RAM, then clears
       both ends and holds the core end until the host end is empty. Packets not yet
       started are dropped.
     - A host reset holds the core end in reset through ``hold_reset``, so ``up_ready``
       is low, and afterwards the core end drops the rest of any packet it was writing.

After a core reset the settings handshake takes the cleared settings first, so at most
one control frame (0.5 us) may carry D = 0 with no sync enabled before the reset
values arrive. At power-on the frames carry D = 0 until the core has left its reset.
A board ignores the decimation, sync channel and sync enable of a frame with D = 0
and keeps the last values it received with D from 1 to 300 (Formats and interfaces,
section Link words).

Clock-domain crossings
----------------------

Every crossing is listed below with the routed-delay bound it must meet. The bound is
the shorter of the two clock periods, 8.0 ns where link or mem takes part and 10.0 ns
between host and core. For a Gray bus it bounds skew and delay together, so the
destination can never capture a count one step ahead. ``flow/crossings.txt`` holds
the same list as name patterns, and ``make crossings`` checks the routed report
against it. Module paths are given from the top level, and ``g_link[i].receiver`` is
shortened to ``receiver``.

.. list-table::
   :header-rows: 1
   :widths: 4 44 10 10 22 10

   * - Row
     - Signals
     - From
     - To
     - Structure
     - Bound (ns)
   * - 1
     - ``committed_gray`` of each receiver's frame writer, the count of committed
       frames. The entries cross in the dual-clock EBR and are read only after the count
       covers them.
     - link i
     - core
     - Gray count, 5 bits, two flops
     - 8.0
   * - 2
     - ``consumed_gray`` of each frame reader, the count of consumed frames
     - core
     - link i
     - Gray count, 5 bits, two flops
     - 8.0
   * - 3
     - ``damaged_gray`` of each receiver's frame writer, the count of damaged frames,
       which the reader adds to DAMAGED_FRAMES by difference
     - link i
     - core
     - Gray count, 8 bits, two flops
     - 8.0
   * - 4
     - ``aligned`` of each receiver's word alignment
     - link i
     - core
     - two-flop synchronizer
     - 8.0
   * - 5
     - ``beat_count[3]`` of each receiver, the link clock watch. The core shows a link
       as aligned only while this bit toggles.
     - link i
     - core
     - two-flop synchronizer
     - 8.0
   * - 6
     - ``rst_core`` and ``clock_start.running`` into the frame writer, ``link_reset``
       into the frame reader
     - core, link i
     - link i, core
     - reset synchronizers
     - 8.0
   * - 7
     - ``rst_link[i]`` into the link clock start
     - mem
     - core
     - reset synchronizer
     - 8.0
   * - 8
     - ``eclk_stop`` and ``gearbox_reset`` to ECLKSYNCB and CLKDIVF, applied while the
       edge clock is stopped
     - core
     - link eclk
     - sequenced levels
     - none
   * - 9
     - nibble hand-over inside IDDRX2F, aligned by the start-up sequence and not timed
       by nextpnr
     - link eclk
     - link i
     - gearbox
     - none
   * - 10
     - ``ref_block.mirror_gray``, the mirror of the boards' coarse counter
     - mem
     - core
     - Gray count, 20 bits, two flops
     - 8.0
   * - 11
     - ``ref_block.req_toggle`` with ``req_settings`` (decimation and sync select)
     - core
     - mem
     - toggle with held data, 20 bits
     - 8.0
   * - 12
     - ``ref_block.ack_toggle``, the acknowledge of the settings
     - mem
     - core
     - toggle, two flops
     - 8.0
   * - 13
     - ``rst_core`` into the mem side of ``ref_block``
     - core
     - mem
     - reset synchronizer
     - 8.0
   * - 14
     - ``reset_ctrl.req_toggle``, the reset requests
     - core
     - mem
     - one toggle per target, two flops
     - 8.0
   * - 15
     - ``rst_por`` and the request holds into the release synchronizers of ``rst_core``
       and ``rst_host``
     - mem
     - core, host
     - reset synchronizers
     - 8.0
   * - 16
     - PLL ``LOCK`` outputs into STATUS and the reset causes
     - none
     - core, mem, host
     - two-flop and reset synchronizers
     - none
   * - 17
     - ``host_port.crossing.request_toggle`` with ``held_write``, ``held_address`` and
       ``held_data``
     - host
     - core
     - toggle with held data
     - 10.0
   * - 18
     - ``host_port.crossing.response_toggle`` with ``response_error`` and
       ``response_data``
     - core
     - host
     - toggle with held data
     - 10.0
   * - 19
     - ``host_port.crossing.core_alive``
     - core
     - host
     - two-flop synchronizer
     - 10.0
   * - 20
     - ``host_port.frames.write_gray``, with the packet words in a dual-clock EBR
     - core
     - host
     - asynchronous FIFO, Gray pointer, 12 bits, four registers
     - 10.0
   * - 21
     - ``host_port.frames.read_gray``
     - host
     - core
     - Gray pointer, 12 bits, two flops
     - 10.0
   * - 22
     - ``host_port.frames.hold_reset``, and ``rst_core`` and ``rst_host`` into the host
       port
     - host, core
     - core, host
     - reset synchronizers
     - 10.0
   * - 23
     - ``stream_buffer.records.write_gray``, with the records in a dual-clock EBR
     - core
     - mem
     - asynchronous FIFO, Gray pointer, 10 bits, two flops
     - 8.0
   * - 24
     - ``stream_buffer.records.read_gray``
     - mem
     - core
     - Gray pointer, 10 bits, two flops
     - 8.0
   * - 25
     - ``stream_buffer.status.request_toggle`` with ``held_status``, the ring's
       state and counts
     - mem
     - core
     - toggle with held data, 90 bits
     - 8.0
   * - 26
     - ``stream_buffer.status.acknowledge_toggle``
     - core
     - mem
     - toggle, two flops
     - 8.0
   * - 27
     - ``rst_mem`` and ``rst_core`` into the reset synchronizers of
       ``stream_buffer.records`` and ``stream_buffer.status``
     - mem, core
     - core, mem
     - reset synchronizers
     - 8.0
   * - 28
     - ``host_port.blocks.write_gray``, with the stream block words in a dual-clock
       EBR
     - mem
     - host
     - asynchronous FIFO, Gray pointer, 11 bits, four registers
     - 8.0
   * - 29
     - ``host_port.blocks.read_gray``
     - host
     - mem
     - Gray pointer, 11 bits, two flops
     - 8.0
   * - 30
     - ``host_port.blocks.hold_reset``, and ``rst_mem`` into the host port
     - host, mem
     - mem, host
     - reset synchronizers
     - 8.0
   * - 31
     - ``ref_10mhz`` and ``ref_pps`` into ``reference_sync``, whose outputs time of
       day reads
     - pins
     - core
     - two-flop synchronizer
     - none

Rows marked none have no launching clock or sit inside a primitive, so they are not
timed as cross-clock paths, and they rely on the structure named here. Every timed row
has a pattern in ``flow/crossings.txt``. A pattern matches a net by its name or by its
driver cell, and the routed check fails on a crossing that no pattern matches and on a
pattern that matches no crossing. The core and host resets leave ``reset_ctrl``
through primary clock buffers, so they cross under the buffers' net names and have the
patterns ``rst_core`` and ``rst_host``. The other resets that ``reset_ctrl`` drives
are matched through their driver by ``*reset_ctrl*``. Synthesis keeps one register for
the binary and Gray MSB of the records read pointer, so that bit of row 24 crosses
under the name ``fetch_pointer`` and has a pattern of its own.

Pins and banks
--------------

The links take the left and right banks at 2.5 V, because only those banks have true
LVDS pairs and the IDDRX2F gearboxes. The memory, the bridge and the configuration
flash take the top and bottom banks at 3.3 V, as the board requires. Pins and banks
holds the pin tables, and ``scripts/pinplan.py`` writes the LPF from them.

====  =============  =====  =====================================================
Bank  Side           VCCIO  Contents
====  =============  =====  =====================================================
7     left, upper    2.5 V  link 0, board oscillator
6     left, lower    2.5 V  link 1, 10 MHz and 1PPS inputs, status LEDs
2     right, upper   2.5 V  link 2, PROGRAMN drive
3     right, lower   2.5 V  link 3
0     top, left      3.3 V  SDRAM data
1     top, right     3.3 V  SDRAM clock, command and address, bridge (22 pins)
4     bottom, right  3.3 V  bridge data (14 pins)
8     bottom, left   3.3 V  configuration flash, bridge (6 pins)
====  =============  =====  =====================================================

The top and bottom banks hold 32 + 40 + 14 + 13 = 99 pins, and the flash takes 5 of
them, which leaves 94 places. A full SDR SDRAM interface needs 56 pins and a full
bridge 45, 101 in all. The board therefore ties what the design can do without:
SDRAM CKE high, CS_N low and DQM[3:0] low (every access is a full word), and the
bridge's RESET_N, WAKEUP_N and SIWU_N inactive, with its GPIO pins left unconnected.
That leaves 50 + 42 = 92 pins in the 94 places. With the four links at seven LVDS
pairs each (56 pins) and 8 single pins for the oscillator, the time references, the
LEDs and PROGRAMN, the design uses 161 of the 259 pins.

The requirements give two figures that contradict each other. They estimate that the
design uses about 180 of the 259 pins, and they put the memory and the bridge on the
top and bottom banks at 3.3 V. Those banks cannot hold both interfaces in full, and
even with both in full the design would use only 161 + 9 = 170 pins. The board constraint is the external figure, so we keep
it and use 161 pins. The ties are board assumptions and are listed in Pins and banks.

Formats
-------

Formats and interfaces fixes the link words, the frame buffer entries, the link items,
the loop interval, the lane bus and the register port, and Stream records fixes the
stream. The host packets are built as follows.

A command is exactly three words. Bits 15:0 of word 0 and the data word of a read are
not used.

====  ===============================================================================
Word  Command
====  ===============================================================================
0     [31:24] 0x57 write or 0x52 read, [23:16] tag
1     byte address, a multiple of 4 below 0x10000
2     write data
====  ===============================================================================

Every upstream packet starts with a header word: [31:24] type, [23:16] tag or unit,
[15:0] number of payload words. Each command gets one response packet (type 0x01,
length 3), in command order:

====  ===============================================================================
Word  Response
====  ===============================================================================
0     0x01, the command's tag, 3
1     [0] status, 0 acknowledged, 1 error (unknown opcode, bad address, unmapped block,
      or a core reset during the access)
2     word 1 of the command as received
3     read data of an acknowledged read, otherwise 0
====  ===============================================================================

A histogram frame (type 0x02) carries one channel of the idle bank, 1,036 words in
all:

==========  ==========================================================================
Word        Histogram frame
==========  ==========================================================================
0           0x02, channel (0 to 15), 1,035
1           [8] bank read, [3:0] channel
2           [2] forced: the swap that closed this bank was forced,
            [1] deferred: that swap waited for a readout,
            [0] saturated: a counter of this channel in this bank reached 2^32 - 1
3, 4        first pulse index of the bank, bits 31:0, then bits 47:32 in [15:0]
5, 6        end pulse index of the bank (the swap index that closed it), same layout
7           unlocked beats of this channel while the bank was active, saturating
8           frame sequence number, the number of frames built before this one since
            the core reset, wrapping at 2^32
9           time of day of the swap that closed the bank, seconds [31:0]
10          [23:16] time of day flags, [15:0] seconds [47:32]
11          nanoseconds of that time of day
12 to 1035  counters of bins 0 to 1,023
==========  ==========================================================================

The bank holds the beats with first <= index < end. After a core reset the first
index is 0, and the time of day and its flags read zero until the first swap closes
the bank. A stream block has type 0x03 (Stream buffer).

Sync DPLL
---------

Sync DPLL and rebasing lane holds the schedule, the registers and the range of the bit
exact match. All times count ticks of 8 ns / 8192.

==========  =======  ==================================================================
Quantity    Format   Meaning
==========  =======  ==================================================================
T           Q20.20   laser period in ticks, 44 bits
P           Q32.16   estimate of the last accepted sync, wraps at 2^48
N           integer  pulse index at P, 48 bits
predicted   Q.16     expected sync gap, (D x T) >> 4
half        Q.16     predicted >> 1
inverse[n]  integer  floor(2^32 / (n x D)) for n = 1, 2, 3, computed when D is written
==========  =======  ==================================================================

**Acquisition.** In ACQUIRE the loop looks only at the integer gaps between
consecutive sync tags, and a gap of 2^30 ticks or more, or a negative one, counts as
2^32 - 1 ticks. A gap is consistent when it differs from the previous gap by at
most 1/16 of that gap. Four consistent gaps in a row end acquisition if the last gap
lies in the band of 614,400 to 1,228,800 ticks, which is 0.6 us <= D x T <= 1.2 us.
A run starts with its first gap, and its fourth gap (five syncs) ends acquisition.
The loop then takes T = (gap x inverse[1]) >> 12, P = t << 16 and N = the next index,
and moves to TRACK. A run that ends outside the band counts a band error, sets the band
flag and starts a new run with the next gap, so tags leave unlocked until D is changed.

**Tracking.** Each sync tag t gives the signed gap g = (t << 16) - P at its real
length, however far the 32-bit tick time wrapped in between, which
is rounded to a count c of sync periods: 0 below half (a spurious sync), then 1, 2 or 3
below c x predicted + half, and holdover beyond. For c from 1 to 3 the phase error is
e = g - c x predicted, and the update is::

    P' = P + c x predicted + (e >> alpha)
    T' = T + ((e x inverse[c]) >> (28 + beta))
    N' = N + c x D

with arithmetic shifts (alpha = 2, beta = 4 by default). A count of 2 or 3 is a
missed sync: it adds c - 1 to MISSED_SYNCS and publishes an interval of c x D pulses,
so the pulse numbering survives as long as the period is good to half a sync period
over the gap.

**Lock.** A count of 1 with ``|e|`` at most the lock threshold is a good gap, and
LOCK_COUNT good gaps in a row (16 by default) declare LOCKED. Lock is lost, the loop
returns to ACQUIRE and a new numbering epoch starts on a phase jump (``|e|`` above
min(jump threshold, T/4)), on three updates in a row that are not a clean single gap,
or on a holdover that may not coast (below).

**Holdover.** A gap of three and a half sync periods or more coasts on the last
period: the count is (g + half) // predicted, P and N move by it with the usual phase
correction, the period is kept, and no interval is published over the gap, so the
tags inside it leave unlocked. Recovery inside the continuity window (100 us by
default, at most 2^30 ticks or 1.05 ms) keeps the pulse numbering, provided the gap is
at most 2^17 laser periods (g <= T << 13, with g in Q.16 and T in Q20.20), which is
about 0.52 ms at 250 MHz and only binds above 125 MHz. A gap beyond either limit loses
lock. The limit in periods is there because the correlation engines keep block numbers
and pulse positions exact only for jumps of the lane bounds below 2^18 pulses. A dark
longer than the 4.19 ms wrap of the tick time is told from a short one by a flag that
watches mirror time (Sync DPLL and rebasing lane, section Long gaps), so it loses lock
however long it lasts.
The flag ``sync missing`` (no sync for four predicted gaps of mirror time) only changes
what STATUS shows.

**Decimation.** The boards tag every D-th pulse, and D is sent to them over the
control stream. D must lie between 1 and 300, and every laser from 1 to 250 MHz has
values of D in that range that put D x T inside the band (at 80 MHz, D = 48 to 96). A
D outside 1 to 300 is a band error at once, and the loop ignores sync tags until D is
written again. A write to DECIMATION restarts acquisition and, while the loop is enabled,
discards the next eight sync tags, because the boards switch a little after the
write.

**Half and double rate.** Three rules keep the loop from locking to twice or half the
laser period. The period is taken only from four consecutive gaps that agree
within 1/16, so one lost sync during acquisition restarts the run instead of giving a
half-rate period. The eight syncs discarded after a D write keep gaps at the old D out
of the new period, which would give a double-rate period. Three updates in a row that
are not a single clean gap, or one phase error beyond T/4, drop the loop back to
acquisition, so a wrong count cannot settle. The tests compare indices with the
laser's true pulse numbers.

Indices never restart. A new numbering epoch continues from the last index reached
plus one and sets ``new_epoch`` on its first interval.

Rebasing
--------

While LOCKED, each tracking update publishes the chord from P to P' as an interval
with ``start_index`` N, ``span`` c x D and ``reciprocal`` = floor(span x 2^67 /
(P' - P)), which is pulses per tick times 2^51. Consecutive intervals share their end
and start, so rebasing is continuous across them, except over a holdover, which
publishes no interval.

A lane rebases a released time t (integer ticks) against the oldest interval in its
ring that ends after t, bit exact against ``tcspc_model.dpll.rebase``::

    x = ((t << 16) - start_time) mod 2**48          # Q32.16, below 2**40
    y = (x * reciprocal) >> 51                       # pulses, 16 fractional bits
    offset = y >> 16; phase = y & 0xFFFF
    if offset >= span: offset = span - 1; phase = 0xFFFF; saturated = 1
    index = start_index + offset

A time before the start of that interval (a gap after holdover), a time with no
interval left in the ring, and a tag the skew unit released by its holdover wait leave
unlocked, with the 32-bit time in ``index`` and a zero phase. Unlocked beats never move
the lane bound.

Phase histograms
----------------

Every locked tag beat adds one to bin phase[15:6] of its channel, so a bin is 1/1,024
of the laser period. Counters are 32 bits and saturate. Each of the four units holds
its lane's four channels in two banks. A read-modify-write takes one beat per cycle
and forwards every write still in flight, so repeated hits on one bin count exactly.

All units swap banks at one common pulse index. A swap request takes as swap index the
largest lane bound index plus one. Beats at or above it go to the new bank and
earlier beats to the old one. Unlocked beats, which carry no index, are counted in the
old bank until the swap completes. The swap completes when every lane's bound has
reached the swap index and the pipelines have drained, and only then can the old bank
be read. A lane that has sent no beat since the core reset holds the swap until its
first beat or marker reaches the index, because that beat may still belong to the old
bank, unless no lane has a bound at all.

The readout reads the idle bank of every channel in its mask, lowest channel first,
and clears each counter as it reads it. A swap requested during a readout waits for
it to end and is flagged as deferred, and a readout requested during a swap waits
for the swap, so counting writes and readout never share a bank.

Correlation engines
-------------------

Each of the eight engines takes a channel pair (A, B), each gated by its own phase
window [low, high] with both ends included, and counts every gated pair with
d = n_B - n_A from -512 to +511 into 1,024 bins, k x m pairs for pulses with k and m
hits. The engines work on blocks of 512 A pulses aligned in pulse index. For every
delay a block's A bitmap is ANDed with the B bitmap shifted by d and the population
count is added to bin d, one delay per cycle in each of two count trees. Hit-count
layers count multi-hit pulses exactly where the passes fit into the block time, and
every frame carries the exact number of pairs not added. A fixed stride skips blocks
of lasers above 80 MHz. Blocks that touch a loss span, straddle a numbering break or
are dropped by a forced swap are counted per outcome and flag the frame. A block goes
to the bank of its first pulse, so a swap takes effect at a block boundary, and a swap
completes only when every engine has drained its old-bank blocks. Correlation engines
gives every rule, the frame and the registers.

The upgrade adds a second window per channel, ORed with the first, and a veto channel
per engine that empties every pulse in which it has a gated hit. Each engine must stay
within 1.1 times the LUTs that release 1.0 measured.

Stream, time of day, flash and boot
-----------------------------------

**Stream.** Gated tags become 8-byte records, with markers for index high bits, time
of day, unlocked tags and losses, as Stream buffer lays out. Records of one lane
are in time order, and across lanes the order is free. When several lanes offer a
record in the same cycle, all of them are taken, in any order. The SDRAM (8M x 32) is
a 32 MB ring written and read in 1 KB bursts. It never overwrites unread data: a full
ring drops records and counts them, and a loss marker (source 0) carries the count.
A mem reset empties the ring and leaves a loss marker. Stream blocks go up as packets
of type 0x03, behind responses and histogram frames.

**Time of day.** Time of day runs in the core as 48-bit seconds and 32-bit
nanoseconds from a fractional increment. The 10 MHz input disciplines its rate and
1PPS its phase. Small offsets are slewed, and an offset beyond a threshold is stepped
at a PPS edge. Losing either reference puts time of day into flagged holdover, and it
is disciplined again without a reset.

**Flash and boot.** The flash holds the primary image at address 0, the golden image
at its own address and the jump table in the last sector, as ``ecpmulti --golden``
lays them out. The device's dual boot loads the primary image and falls back to the
golden one when that load fails. The flash controller drives MCLK through USRMCLK,
runs one command at a time and refuses, with an error, any erase or program outside
the primary region. An upgrade erases the primary's first sector first, writes it
last, verifies by a readback CRC and only then pulls PROGRAMN. An upgrade that is
interrupted at any step leaves no valid image at 0, so the device boots golden.

Sizes and margins
-----------------

Sizes and margins derives the tag wait, the skew FIFO depth, the lane bus, the stream
and the correlation demand. The RTL now fixes the following figures as well.

=========================  ===========================================================
Figure                     Value and reason
=========================  ===========================================================
frame buffer               16 frames of at most 62 entries, 992 of 1,024, so no word
                           pointer crosses. A 17th frame is dropped and counted as
                           damaged.
DPLL update                36 cycles (0.40 us) from ``sync_valid`` to
                           ``interval_valid`` at the default gains, and 69 cycles
                           (0.77 us) for the second of two syncs that arrive together,
                           measured over the 5,609 intervals of the DPLL unit
                           testbench. The tag wait counts 46 cycles per update, the
                           most that the engine takes, 1.02 us for the two syncs of
                           one frame.
sync queue                 8 tags in front of the update engine
interval ring              16 intervals per lane. At a release the ring holds only
                           intervals that end after the tag and were published before
                           the release. A tag whose interval exists leaves within
                           7.79 us of its time with LATENCY_BOUND at its limit, and its
                           interval stays in the ring for at least 9.09 us, a margin
                           of 1.17 (Sizes and margins).
skew FIFO                  512 entries per channel against 511 (Sizes and margins)
holdover wait              reset value 8,826,880 ticks (8.62 us), the worst tag wait
                           that Sizes and margins derives with two missed syncs
link latency bound         reset value 4,096,000 ticks (4.0 us), from the link's
                           queueing at 50 Mtag/s, and at most 6,144,000 ticks (6.0 us),
                           which the interval ring covers. A write above the limit
                           stores the limit.
link up                    a good frame within the last 4 us (360 core cycles)
histogram clear            1,024 core cycles (11.4 us) after a core reset
upstream FIFO              2,048 words of 33 bits, one histogram frame (1,036 words)
                           and most of the next
response queue             4 responses
=========================  ===========================================================

Protocol models
---------------

The protocol models in ``murphi/`` are described in Protocol models, with what they
check, what they leave out and the decisions they forced. ``make model`` runs them
outside CI.
