Skew FIFOs and release
======================

Each link feeds one skew unit (``skew_unit``). The unit adds the channel delay to every
tag, sends the sync channel's tags to the DPLL, holds every other tag in its channel's
skew FIFO and releases the tags of its four channels in time order, at most one per
core cycle, to its rebasing lane. A tag is released only once the loop interval that
brackets it exists and no channel of the link can still deliver an earlier tag. In
cycles without a tag the unit sends a marker that carries its release bound, so the
lane bus keeps moving while a channel is quiet. When link data may have been lost, the
unit puts a loss span into every channel's FIFO, so that consumers see which pulses
they know nothing about. The formats of the items, releases and beats are on the page
Formats and interfaces.

Data path
---------

A link item goes through three register stages before it reaches a FIFO:

=======  ==================================================================
Stage    Work
=======  ==================================================================
entry    the item is registered with the four channel delays, and its own
         channel's delay is looked up
correct  the delay is added, and a tag of the sync channel leaves on
         ``sync_valid`` and ``sync_time`` two cycles after its item
check    the tag is compared with the released position (late check), and the
         item's link time plus each channel's delay is formed
write    the tag is written into its FIFO, or a close item moves the link
         bound, or loss entries are written into all four FIFOs
=======  ==================================================================

All four delays are taken with the item, so the time formed in the check stage for a
tag's own channel is its corrected time, and every FIFO is written from these four
times. A delay written while an item passes through applies to all of the item's
entries or to none of them.

Only tags of kind 0 are used. Overflow items are ignored here, because the receiver
counts them. A sync tag never enters a FIFO and is not checked against any bound, but
like every tag and close it advances the link's newest time (section Loss spans).

Every FIFO is one EBR of 512 words. A word holds the corrected time (32 bits) and two
flags, loss_begin and loss_end, which are zero for a tag, and two of the 36 bits are
unused. Its write and read addresses step through all 512 words in a shift-register sequence rather than counting, because the FIFO only ever compares them for equality, and a lap bit beside each address tells an empty FIFO from a full one. Behind the EBR sit three fabric slots and a head register,
and a read is issued while head, slots and the read in flight hold fewer than four
entries. The EBR output goes straight into a slot, because its clock-to-out alone is
about half of the 8.3 ns cycle. A tag written into an empty FIFO shows as the head four
cycles after it is written.

The four heads are merged by a small tree. Two merge nodes (``skew_merge``) each take
two channels, and a release stage takes the two nodes. Every input of a node carries a
valid bit and an effective time, which is the head time while the input holds a head
and otherwise its bound, a lower limit on anything that input can still deliver. A
single register holds both, so the head has no register of its own. A node compares
the two effective times once and moves the older head into its two-entry output
buffer. A head passes an empty input only when it is at or before that input's bound.
The node's own effective time (its buffer head, or else the older of its two inputs)
goes to the release stage. Each comparison is between two registers, which is what
lets the tree run at full rate, and a bound that is one or two cycles old is still a
valid lower limit because bounds only ever promise "nothing earlier than this".

The pipeline cannot release a head twice or out of order. A pop moves the next entry
into the head register at the same clock edge, so the next comparison already sees
it. Every register that a pop changes, in the FIFO and in the node, has its next value
prepared for both outcomes, and the pop, which comes last out of a comparison, only
selects between them. With a backlog the unit releases one tag in every cycle, whether
the waiting tags sit in one channel or in all four. A loss entry is a FIFO entry like a
tag and goes through the tree in the same way, with its two flags beside the channel
number.

Release rule
------------

The release stage picks the older of the two node heads and lets it go when

1. the newest loop interval ends after it (head < ``newest_end``, modulo 2^32), or
2. the holdover wait has passed it (head < mirror time - holdover wait), in which
   case it leaves flagged unlocked.

A head that meets both conditions leaves locked.

The second condition on the page Formats and interfaces, that every empty channel's
bound is at or after the head, is already met by any head that reaches the release
stage, because the merge tree only lets a head past an empty channel under that
condition. The unlocked release therefore also waits for the bounds, so the lane stays
in time order whatever the loop does.

The bound of an empty channel is the link bound plus that channel's delay.

Link bound
----------

The link bound is the later of two times:

* the close time of the last close item taken, and
* the mirror time less the latency bound (LATENCY_BOUND, 4.0 us at reset).

A close item is taken when its close time is at or after the link bound, so the bound
never moves back. The second term makes a silent link harmless. A board sends a frame
at least every microsecond, so a link that sends nothing for longer than the latency
bound has lost data, and its bound moves on with the mirror instead of holding the lane
back. For example, with a link that stopped sending at mirror time 100 us, a channel
delay of 0.3 us and the reset latency bound, the channel's bound stands at 106.3 us
when the mirror reads 110 us, and moves on with the mirror. Consumers therefore wait at
most the latency bound for a silent lane, whether or not ``link_up`` has fallen.

There is one exception. Before a loss span has opened, the mirror term may move the
bound only up to the link's newest time, the link time of the last tag or close item
written (section Loss spans). Once the mirror less the latency bound passes the newest
time, the unit opens a span and only then lets the bound follow the mirror. This keeps
the span's first entries from falling behind the bound, and it costs at most a few
cycles.

After a core reset no close item has been taken. The bound then follows the mirror
less the latency bound until the first close item at or after it.

The latency bound must cover the longest time from a tag's time to its item reaching
the skew unit, or the mirror term passes tags that are still on their way, and they
are dropped as late. A link that had a close item taken in time then opens a loss span
around them. A link whose every frame is late never has a close item taken, so it opens
no span, and only LATE counts its tags. At full rate that is the 1 us a frame stays
open, 1.024 us for a 64-word frame on the wire, about 0.1 us for the CRC check, the
commit and the crossing, the frame's wait behind the frames ahead of it on the link,
and the board's own delay from close time to the first word of the frame. The reset
value of 4.0 us leaves 1.876 us for the last two, which Sizes and margins derives at
the rated 50 Mtag/s.

LATENCY_BOUND is limited to 6,144,000 ticks (6.0 us), so that every tag's loop interval
is still in the rebasing lane's ring when the tag leaves (Sizes and margins, section
Interval ring). A write above the limit stores the limit. A board that
takes longer than the bound is beyond it, so its late tags are dropped and counted in
LATE.

A close item moves the link bound in its write stage, at least one cycle after the last
tag of its frame was written. The tag itself shows in its FIFO only four cycles later,
so each channel keeps the bound it had when its FIFO was last empty for as long as any
written entry has not been popped. Without this, an empty channel would briefly show
the new close time while a tag of the same frame was still on its way in, and the
other channel of its node could pass it.

Release timing
--------------

``newest_end`` is registered as ``end_time``, and both ``end_time`` and the holdover
limit (mirror time less the holdover wait) are registered once more, so the release
stage holds each node head against the limits of the cycle before. It compares both
node heads with these two limits and with each other in the same cycle, all from
registers, and the pop drives nothing but the final selection in the registers that it
changes. The merge nodes compare only their own two inputs.

Using limits a cycle old is safe because both only move forward. A head that was before
a limit is still before it, and a head that a new interval end has just passed leaves
one cycle later than it could. A holdover wait raised during a run takes effect one
cycle late, as if it had been written a cycle later. The one exception is the first
cycle in which ``newest_end_valid`` is set, because ``end_time`` of the cycle before
then holds the value from before the first interval (zero after a reset), which bounds
nothing. The end comparison therefore counts only once the interval end has been usable
for two cycles in a row. In simulation, ``skew_unit`` stops with an error if a locked
release ever leaves a head at or after the current ``end_time``.

=========  ===========================================================================
Cycle      Release path
=========  ===========================================================================
n - 1      ``end_time`` and the holdover limit are registered
n          the release stage compares both node heads with the limits of cycle n - 1,
           picks the older head and pops it if it is before one of them
n + 1      the late check against the released position, or the marker decision
n + 2      ``release_out``
=========  ===========================================================================

Markers
-------

In a cycle without a tag the unit may send a marker. Its time is the older of the two
node effective times, capped at ``newest_end`` - 1 so that the rebasing lane can always
place it. A marker is sent only while ``newest_end_valid`` is high and only when it
moves the released position forward. The released position is the time of the last
release of any kind, tag, unlocked tag or marker. The tag that follows a marker can
carry exactly the marker's time, for example when a head waits one cycle for its end
flag, and the lane bound allows this.

Loss spans
----------

A loss span marks a stretch of a link's time in which tags may be missing. It is
written into the FIFO of every channel of the link except the selected sync channel,
as two entries in time order: a loss_begin entry at the span's first time plus the
channel's delay, and a loss_end entry at its last time plus the delay. The entries
leave in release order and the rebasing lane turns them into loss beats (Formats and
interfaces, section Lane bus). A consumer treats every pulse of the channel from the
loss_begin beat to the loss_end beat, both included, as unknown.

The unit keeps the link's newest time, the link time of the last tag or close item
written. Tags of one link arrive in time order, so every tag before the newest time
has been delivered. A span opens at the newest time in two cases:

1. an ``after_loss`` strobe arrives from the frame reader, which precedes the first item
   of a frame that follows lost frames (suppressed or damaged frames, or the first frame
   after a reset of either end of the frame buffer), or
2. the link has gone silent: the write stage has been free for two cycles and the mirror
   time less the latency bound, as registered two cycles earlier, is after the newest
   time.

Nothing opens a span before the first close item after a core reset, and a span that is
open takes no second one. The span ends at the first close item whose close time is at
or after the link bound, and the loss_end entries carry that close time. A close item
behind the bound (a frame that came back later than the latency bound) leaves the span
open. The newest time is the last good close time in all normal cases. It is later only
when a link reset cut a frame in the middle of its read, and then the delivered tags of
that frame are left outside the span.

For example, take a link whose frames close every microsecond, the last at 200 us,
with channel delays of 0 and 0.1 us on channels 0 and 1. If the next two frames are
suppressed, the frame closing at 203 us arrives with ``after_loss`` set, and channel 0
gets a span from 200 us to 203 us and channel 1 one from 200.1 us to 203.1 us. If the
link instead stops, the span opens when the mirror reads 204.0 us and stays open until
the first frame after the link comes back, say one closing at 250 us and read at
250.4 us, when the bound stands at 246.4 us. The tags of that frame lie after the
bound, so they are kept, and they lie inside the span.

Loss entries are written in a cycle of their own. The strobe has its own slot in the
item stream, a close item writes nothing else, and a silence waits for two free cycles
in the write stage, so no tag write competes with them. All four FIFOs are written at
once, each with its own time. The end entries' times are formed in the check stage
from the close item, and the begin entries' times are kept with the newest time.

Every entry of a span must reach its FIFO before the bound passes it, or the release
could pass it first. The begin entries sit at the newest time, and the bound stays at
or below the newest time until the span is open. The end entries sit at the close time
that ends the span, which is at or after the bound. The FIFO's own bound is frozen
while it holds any entry, as for tags. A loss entry that still ends up behind the
released position, which can happen only after a channel delay was lowered, leaves at
the released position instead of being dropped, so a span is never lost.

A channel keeps room for the end of an open span. While a span is open in a channel,
tags see its FIFO as full one entry early, and a span starts in a channel only when
two entries are free. A channel that has no room for the begin entry gets no entries
for that span, and its FULL count shows the tags it lost.

LOSS_SPANS counts the spans opened. A loss entry is not a tag, so it is counted in
neither RELEASED nor UNLOCKED.

Late and full
-------------

A tag that is earlier than the released position can no longer go out in order and is
dropped as late. The check is made twice, when the tag arrives (so that it takes no FIFO
space) and again in an output stage right before the release, which catches a tag that
passed its arrival check but fell behind in the tree. In normal operation neither
happens, because the link guarantees that no tag is earlier than its last close time.
Late tags come from a link whose latency exceeded the latency bound, which also opens a
loss span around them, or from a channel delay lowered during a run.

A tag for a full FIFO is dropped. Both drops are counted, and the stream reports them
with its loss markers.

Sizes and margins
-----------------

A tag stays in its FIFO until it is released, and at the latest until the mirror time
less the holdover wait has passed its corrected time. A tag's corrected time is up to
its channel delay ahead of its arrival, so the occupancy of one channel is bounded by
the holdover wait plus the channel delay, times the tag rate of that channel.

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
FIFO entries per channel                   512 EBR words, plus slots and head
holdover wait at reset                     8.62 us (8,826,880 ticks), the longest tag
                                           wait with two missed syncs
one channel at the link's 56 Mtag/s        (8.62 + 0.51) us x 56 Mtag/s = 511 entries
margin                                     512 / 511 = 1.00
release rate                               one tag per 90 MHz cycle, 90 Mtag/s
lane rate                                  50 Mtag/s, margin 1.8
=========================================  ==========================================

The page Sizes and margins derives the tag wait from the reset latency bound. A
holdover wait shorter than 8.62 us lets the tags of the longest waits leave unlocked,
and a longer one can fill the FIFO when the link's full rate goes to one channel.

Times wrap every 4.19 ms and are compared by their signed difference, which is only
meaningful for times less than 2.1 ms apart. The unit therefore treats any time more
than 2^30 ticks (1.05 ms) behind the mirror as stale. The released position is pulled
up to that limit, and an interval end that old is not used until a newer one arrives.
The holdover wait must stay below 2^30 ticks, and the latency bound is limited far
below it.

Reset and special cases
-----------------------

A core reset empties the FIFOs and clears the counters and the released position. For
the first 15 cycles after reset the link bound follows the mirror and nothing is
released, so that every register along the bound path is loaded once.

============================================  ======================================
Case                                          Outcome
============================================  ======================================
the loop is in holdover                       no new interval end, so tags and loss
                                              entries leave unlocked once the
                                              holdover wait has passed them and
                                              markers stop
the loop has never locked                     no markers, tags leave unlocked
link goes down                                the mirror less the latency bound
                                              passes the newest time, a span opens
                                              and the link bound follows the mirror
link comes back                               its first close item at or after the
                                              bound ends the span and takes over the
                                              bound
frames lost between two good frames           the reader's strobe opens a span at the
                                              last close time, and the next close
                                              item ends it
link reset while the core runs                the first frame afterwards carries
                                              ``after_loss``, so a span covers the
                                              reset even when it was shorter than
                                              the latency bound
core reset                                    the FIFOs, spans included, are emptied,
                                              and no span opens before the first
                                              close item
a channel delay is raised in a run            the channel's bound jumps forward, tags
                                              already on their way with the old delay
                                              may be dropped as late
a channel delay is lowered in a run           new tags of that channel are dropped as
                                              late until the released position is
                                              behind them, at most 0.51 us of tags
the sync channel is changed in a run          the old sync channel's tags enter the
                                              FIFO from the next item on
============================================  ======================================

Registers
---------

Block 0x0200 holds the sixteen channel delays, one word per channel at
0x0200 + 4 x channel. Block 0x0400 holds one group of words per lane at
0x0400 + 0x40 x lane. Every register is 32 bits wide and unused bits read as zero.
Other offsets in the two blocks read as zero, and writes to them or to read-only
registers are ignored.

=======  ==============  ====  =========  ==========================================
Offset   Register        Kind  Reset      Contents
=======  ==============  ====  =========  ==========================================
0x0200   CHANNEL_DELAY   RW    0          [18:0] delay added to the tags of channel
+ 4 c                                     c, in ticks, 0 to 524,287
+0x00    HOLDOVER_WAIT   RW    8,826,880  ticks after which a waiting tag leaves
                                          unlocked
+0x04    LATENCY_BOUND   RW    4,096,000  ticks that a silent link's bound trails
                                          the mirror time, at most 6,144,000 (a
                                          larger value is stored as 6,144,000)
+0x08    LATE            RO    0          tags dropped as late
+0x0C    FULL            RO    0          tags dropped at a full FIFO
+0x10    UNLOCKED        RO    0          tags released unlocked
+0x14    RELEASED        RO    0          tags released, locked and unlocked
+0x18    LOSS_SPANS      RO    0          loss spans opened
=======  ==============  ====  =========  ==========================================

The offsets marked + are from the lane's base, 0x0400 + 0x40 x lane.

The counters saturate at 2^32 - 1 and only a core reset clears them. Read data comes the
cycle after the read strobe, as on every register port.

Ports
-----

``skew_unit #(LANE)``, all in the core domain:

======================  ====  ====================================================
Port                    Dir   Use
======================  ====  ====================================================
``link_item``           in    one ``link_item_t`` a cycle from the frame reader,
                              or its ``after_loss`` strobe
``mirror_time``         in    mirror coarse time in ticks
``channel_delay[3:0]``  in    19-bit delays of the lane's four channels
``sync_select``         in    global number of the sync channel
``holdover_wait``       in    from HOLDOVER_WAIT
``latency_bound``       in    from LATENCY_BOUND
``newest_end``,         in    integer end of the newest interval, from the
``newest_end_valid``          rebasing lane
``sync_valid``,         out   corrected sync tags for the DPLL
``sync_time``
``release_out``         out   one ``release_t`` a cycle at most
``late_count``,         out   saturating counters for block 0x0400
``full_count``,
``unlocked_count``,
``released_count``,
``loss_count``
======================  ====  ====================================================

``lane_regs`` takes the shared ``reg_addr`` and ``reg_wdata`` and one strobe pair per
block (``delay_write``, ``delay_read`` and ``delay_rdata`` for 0x0200, ``lane_write``,
``lane_read`` and ``lane_rdata`` for 0x0400). It drives ``channel_delay[15:0]``,
``holdover_wait[3:0]`` and ``latency_bound[3:0]``, and reads the five counters of each
lane.
