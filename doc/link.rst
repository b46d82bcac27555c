Link receiver
=============

Each board's tag link ends in one ``link_rx``. Its link side runs on the link's own
125 MHz clock. It trains the input delays, finds the word boundary, checks every frame
and writes the good ones into a frame buffer. Its core side reads the frames back at
90 MHz and hands the lane one item a cycle, with every tag time extended to 32 bits.
A damaged frame is dropped whole on the link side, so no tag of it ever reaches the
core. The word and frame formats are those of the page Formats and interfaces.

==============  ======  =======  =====================================================
Port            Dir     Domain   Use
==============  ======  =======  =====================================================
``clk_pad``     in      pin      forwarded 250 MHz clock, on the bank's PCLK pin
``data_pad``    in      pin      the four data pairs (P pins)
``clk_link``    out     link     125 MHz divided clock
``rst_link``    in      async    link reset, released by the receiver on clk_link
``clk_core``    in      core     90 MHz
``rst_core``    in      core     core reset
``item``        out     core     ``link_item_t``, one a cycle at most
``status``      out     core     ``link_status_t``
==============  ======  =======  =====================================================

The receiver is split into ``link_phy`` (the ECP5 primitives), ``link_clock_start``,
``link_align``, ``link_deframer``, ``link_frame_buffer`` and ``link_reader``. Only
``link_phy`` cannot be placed out of context.

Clocks and start-up
-------------------

The forwarded clock enters an ECLKSYNCB and drives the IDDRX2F gearboxes directly as
their edge clock. A CLKDIVF divides it by two into ``clk_link``, which is the gearbox
SCLK and the clock of all link-side logic. Links 1 and 3 must divide ECLK1 of their
bank, so ``link_phy`` gives their CLKDIVF a second ECLKSYNCB on the same pin, fixed to
the bank's ECLK1 synchronizer (see the link edge clocks on the page Clocks, resets and
the board reference).

The divider and the gearboxes must start on the same edge-clock edge, or a gearbox
can hand its nibbles over on the wrong half of ``clk_link``. ``link_clock_start``
therefore holds both in reset, stops the edge clock, releases the reset while the
clock is stopped and then restarts it, eight core cycles per step. It runs on
``clk_core`` with ``rst_link`` as its only reset, because ``clk_link`` does not exist
during the sequence. The link-side logic leaves reset two ``clk_link`` cycles after the
sequence ends. A missing forwarded clock simply keeps the link side in reset.

Delay training
--------------

Each pair has a DELAYF with 128 taps in front of its gearbox. We take the tap step as
25 ps, so one 2 ns bit is about 80 taps and the range always holds one whole bit
window. Training needs idle words on the link but no idle period, because the board
puts at least one IDLE_A, IDLE_B pair between frames.

Every pair keeps its last 24 bits, the newest at index 0. At each word strobe (every
second ``clk_link`` cycle) it looks for the idle byte pair, 0xBC followed by 0x43,
ending at one of the eight bit positions 0 to 7 back from the strobe. A hit is a sighting at
that position. The 16-bit pattern has sixteen different rotations, so a clean sample
gives exactly one position per idle pair, and random tag data gives a false sighting
only about once in 2^16 positions.

Training loads all taps to zero and steps them up one at a time. After each step it
waits 16 cycles and then lets every pair vote on the positions it sees, with a majority
vote that needs a lead of 8 sightings. A pair whose vote reaches 8 is stable at that
tap. The measurement ends when all four pairs are stable or after 1,024 words. Near a
data edge the samples jitter between two positions, so the vote does not reach its
lead, and an edge tap counts as unstable.

For every pair we keep the current run of stable taps that agree on one position and
the widest run so far. After tap 127 every pair is loaded back to zero and moved up to
the middle of its widest run. A pair whose widest run is shorter than 8 taps restarts
the whole sweep.

For example, with the data 0.35 ns later on pair 1 than on pair 0, the sweep finds the
same 80-tap window on both, shifted by 14 taps, and the centres come out 14 taps apart.
On an idle link a tap takes about 50 cycles and the sweep about 55 us. At full traffic
a sighting comes once per frame, so a stable tap takes about 500 words and the sweep
about 0.5 ms.

Word alignment
--------------

After training the pairs sample cleanly but may be skewed against each other by a few
bits, across a byte boundary. The search waits for a word strobe at which every pair
has seen the idle byte pair, in this word or the word before, and notes each pair's
position as 0 to 15 bits back. If the four positions lie within 8 bits of each other
they belong to the same IDLE_A, IDLE_B pair, and each pair's bit delay is set to its
position (less 8 when all four are 8 or more). The byte of pair p is then bits
``d + 7`` down to ``d`` of its history at the strobe, so all four pairs deliver the
same word.

In hardware the delay d = 4c + r is taken in two steps. Every nibble is shifted by r as
it arrives, and the byte is picked from the nibbles c and c + 1 cycles back. The nibble
c + 1 cycles back is the one that was picked a cycle earlier, so it is kept in a register
and only the lower nibble needs a 4:1 multiplexer. A word extracted right after the
search has changed c may mix the old and the new setting, which does no harm because the
check ignores the first two words after the search.

The link counts as aligned once a whole IDLE_A word followed by an IDLE_B word comes
through. A search or check that finds nothing in 512 words is tried again, and after
four failed tries the receiver retrains from the first tap.

Frame parsing
-------------

Words leave the aligner every second ``clk_link`` cycle, so the deframer checks each
word over three register stages:

* stage 0 holds the word while the CRC steps over its upper half (section CRC
  pipeline),
* stage 1 steps the CRC over the lower half, compares the word with the CRC from
  before the word, and subtracts the frame's first and previous tag times from the
  word's low 28 bits, keeping only whether each distance is above 2^21,
* stage 2 runs the frame state machine on these results.

The state machine waits in HUNT for an idle word and in IDLE for the next header. The
header gives the sequence number and the tag count, and the count says where the close
and CRC words are.

Damage rules
~~~~~~~~~~~~

A frame is damaged, counted once and dropped whole for any of the following. A rule
checked before the end marks the frame, and the frame ends at the word in the column
"Dropped at", after which the parser waits in the state named last.

=========================================  ===========  ==========  ======
Damage                                     Checked at   Dropped at  Then
=========================================  ===========  ==========  ======
header byte not 0xA5, or count above 60    header       header      HUNT
idle word where a frame word belongs       that word    that word   IDLE
close word without 0xC                     close        close       HUNT
reserved tag kind (2 or 3)                 tag          CRC word    HUNT
tag earlier than the tag before it         tag          CRC word    HUNT
tag more than 2^21 ticks before the close  close        CRC word    HUNT
CRC mismatch                               CRC word     CRC word    HUNT
16 frames outstanding                      header       CRC word    IDLE
alignment lost inside a frame              any cycle    that cycle  HUNT
=========================================  ===========  ==========  ======

A non-idle word after HUNT has seen an idle word is taken as the next header, so a
damaged frame costs only itself. The rules apply to every tag word, overflow markers
included.

The two time rules need the close time, which comes last, and tags are stored raw as
they arrive. We therefore keep only the first and the previous tag time. With
``(a - b) mod 2^28`` written as a distance, a frame passes both rules exactly when

* every tag is at most 2^21 ticks after the tag before it, and
* the close time is at most 2^21 ticks after both the first and the last tag.

The first condition holds for any good frame because its distances to the close time
shrink from tag to tag. If both hold, no tag can lie beyond the close time, since the
distances from the first tag add up to less than 2^27. A frame that straddles the
wrap of the 32-bit epoch number is in order by the same rule.

CRC pipeline
~~~~~~~~~~~~

The CRC-32 is parallel, half a word per link cycle. The update is linear, and each
data bit meets the CRC bit that has shifted to position 0 in its step, so a step over
16 data bits equals a step over zeros from the CRC XORed with the two bytes in reverse
order. The deframer folds the word's upper half into the running CRC in stage 0, or
into the initial value when stage 2 will start a frame, and its lower half in stage 1.
Each output bit of a half step is the parity of at most 10 bits, written as a balanced
tree of two LUT levels, because the unrolled bit-serial loop maps to a chain twice as
deep. Two half steps fit between words because words arrive at most every second
cycle. The deframer reports an error in simulation if stage 2 ever sees words in two
consecutive cycles.

Sequence numbers
~~~~~~~~~~~~~~~~

Each good frame's sequence number is compared with the previous good one. A gap of g
numbers, with d damaged frames seen since the previous good frame, counts g - d frames
as suppressed (never less than zero), so a damaged frame is not counted twice. The
first good frame after any reset only sets the reference.

The header entry of a good frame has ``after_loss`` set when its suppressed or damaged
count is above zero, and on the first good frame after any reset of the receiver,
whose loss cannot be counted. The core turns it into a loss span (Skew FIFOs and
release, section Loss spans).

Frame buffer and crossing
-------------------------

The frame buffer is a 1,024 x 36 memory with the write port on ``clk_link`` and the
read port on ``clk_core``. It is inferred and takes two DP16KD blocks. A frame with n
tags takes 2 + n entries from its base address: the header entry, the close entry and
the raw tag entries from base + 2 on. The tags and the close entry are written as
their words arrive and the header entry at the CRC word, whether or not the frame
turns out good, because the core never reads above the committed frames. Four cycles
after the header entry is written the Gray count of committed frames steps by one, so
the core never sees a frame whose last entry has not reached the memory.

The reader steps a Gray count of consumed frames back once it has read a frame's last
entry. The link side compares the frames it has accepted with the consumed count, and
a header that finds 16 frames outstanding marks its frame to be dropped. Sixteen
frames of at most 62 entries fill 992 of the 1,024 entries, so a new frame never
overwrites an unread one. The reader needs n + 4 core cycles for a frame of n tags and
the link delivers it in at least 2 (n + 6) link cycles, so in normal operation the
buffer holds one or two frames.

Damaged frames reach the core through a third Gray count, 8 bits wide, that steps once
per damaged frame as it happens. The core adds the difference of each sample to its
counter, so a link that delivers only damaged frames still shows them. The header
entry also carries the damaged and suppressed counts since the previous good frame.

Paired reset
~~~~~~~~~~~~

The crossing has a paired reset in each domain. On the link side it is asserted by the
link reset or by ``rst_core``, on the core side by ``rst_core`` or by the link-side
reset, and each is released on its own clock once both causes have ended. Both sides
clear their counts, base addresses and parser state at once, so after a reset on
either side both counts restart from zero and no committed frame is read twice. A
frame in progress on either side is lost. A core reset does not touch training or
alignment, which take only the link reset.

Frame reader
------------

For each committed frame the reader reads the header entry, then the close entry, and
once the header has come back it reads the n tags, one a cycle. Every detector tag
(kind 0) leaves as an item with its extended time. Overflow markers (kind 1) are
dropped without a count of their own, because ``link_status_t`` has no field for
them. After the last tag comes the close item, with ``close`` set and the extended
close time, which is the link's bound. The reader reads the close entry a second time
for it, in the slot after the last tag. The close time sits in the same bits as a tag
time, so both items take their time from the same field.

When the header has ``after_loss`` set, the reader raises ``item.after_loss`` with
``item.valid`` low in the cycle in which the header comes back. No item can leave in
that cycle, so the strobe always has a cycle of its own, three cycles ahead of the
frame's first item.

The item time is the low 32 bits of ``(E - (t > close)) x 2^28 + t``, so only the low
4 bits of the epoch E matter. The deframer drops every frame with a tag more than 2^21
ticks before its close time, so t > close can only hold across the epoch boundary, and
the reader finds it as bit 27 set in t and clear in the close time. This holds for any
FRAME_SPAN_MAX up to 2^27, and elaboration fails for a larger one. For example, a frame
that closes at 0x0000400 in epoch 0x50000001 and holds a tag at 0xFFFFC00 gives the tag
item 0x0FFFFC00 and the close item 0x10000400, 2,048 ticks apart.

Relock
------

After a damaged frame the parser picks up the next frame header, and the link stays
aligned. The receiver aligns again from the search only after four framing failures
in a row or when 256 words pass without an IDLE_A, IDLE_B pair. A frame that arrives
while the search runs is lost and shows up as suppressed at the next good frame. The
search usually succeeds in the next idle gap. The taps are trained again only after
four failed searches.

Status
------

``status`` lives in the core domain. The counters saturate at 2^32 - 1 and only a core
reset clears them, so a link reset counts as a link drop.

======================  ============================================================
Field                   Meaning
======================  ============================================================
``up``                  a good frame has been read in the last 360 core cycles (4 us),
                        for status only, since the lane bound no longer uses it
``aligned``             the link side is aligned, synchronized, and clk_link runs
``good_frames``         frames read
``damaged_frames``      frames dropped by the damage rules or for a full buffer
``suppressed_frames``   sequence numbers skipped, less the damaged frames in the gap
``overflow_frames``     good frames with the board overflow bit in the header
``tags``                detector tag items emitted
======================  ============================================================

``aligned`` is forced low when a bit that toggles every eight ``clk_link`` cycles has
not changed for 64 core cycles, because a board that loses its forwarded clock would
otherwise leave the last synchronized value standing.

Registers
---------

``link_regs`` maps the four status records into block 0x0100, one 0x40 window per
link, so link i starts at 0x0100 + 0x40 i. All registers are read-only, writes are
ignored, and any other offset reads zero.

======  =====================  ========================================
Offset  Name                   Contents
======  =====================  ========================================
0x00    STATUS                 bit 0 ``up``, bit 1 ``aligned``
0x04    GOOD_FRAMES            ``good_frames``
0x08    DAMAGED_FRAMES         ``damaged_frames``
0x0C    SUPPRESSED_FRAMES      ``suppressed_frames``
0x10    OVERFLOW_FRAMES        ``overflow_frames``
0x14    TAGS                   ``tags``
======  =====================  ========================================

Clock-domain crossings
----------------------

=============================  ========  ========  ======================================
Signal in ``link_rx``          From      To        Method
=============================  ========  ========  ======================================
``committed_gray``             link      core      Gray count, two flops
``consumed_gray``              core      link      Gray count, two flops
``damaged_gray``               link      core      Gray count, two flops
``aligned``                    link      core      two flops
``beat_count[3]``              link      core      two flops, clock watch
``rst_core``                   core      link      paired reset synchronizer
``link_reset``                 link      core      paired reset synchronizer
``rst_link``                   mem       core      reset synchronizer in the start-up
``running``                    core      link      reset synchronizer
``eclk_stop``, gearbox reset   core      edge      static after start-up
=============================  ========  ========  ======================================

The frame buffer contents cross through the memory and are never read before the
committed count that covers them has been synchronized.

Timing and size
---------------

The I/O primitives of ``link_phy`` can only be placed at a constrained pin, so the
receiver is timed out of context in its parts, against 166 MHz for the link clock and
120 MHz for the core clock (``make ooc UNIT=...``, nextpnr-ecp5 for the LFE5U-85F,
speed grade 8, committed seed):

=====================  ==========  =====  ===========  ====  ==========
Unit                   Clock       LUT4   Logic cells  FF    Fmax MHz
=====================  ==========  =====  ===========  ====  ==========
``link_align``         clk_link    564    565          527   211.7
``link_deframer``      clk_link    486    500          309   196.9
``link_reader``        clk_core    318    347          391   188.0
``link_regs``          clk_core    556                 32    see below
=====================  ==========  =====  ===========  ====  ==========

LUT4 counts a CCU2C as two LUT4, as yosys reports it. The logic cells are nextpnr's
TRELLIS_COMB after packing (``--pack-only``, without ``flow/carry_chains.py``), which
is the figure that has to fit. Packing can add a feed-in and a feed-out cell pair to
a carry chain, so a short chain costs up to four cells more than its two per CCU2C.
Counters, addresses and compares of up to 11 bits are therefore built from LUTs, and
the 32-bit status counters and the 28-bit span subtractions keep their chains.

``link_regs`` has no register-to-register path of its own. Behind registered inputs
it reaches 232 MHz. It serves all four links, and most of it is the 24-way read
multiplexer.

The whole receiver, with ``link_phy`` replaced by fabric registers, was placed on
seeds 1 to 4 before its CRC and counters were made smaller, and reached 191 to 205 MHz
on the link clock and 177 to 193 MHz on the core clock. It has not been placed whole
since. Synthesis of one ``link_rx`` now gives 1,204 LUT4 and 133 CCU2C (1,470 LUT4 in
all), 1,293 flip-flops and 2 DP16KD.
