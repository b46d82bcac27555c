Sizes and margins
=================

This page derives the main sizes of the design from the rates in the specification.
Each figure is computed from the formats and the loop schedule, and the margin is the
ratio of what is provided to what is needed.

Link latency bound
------------------

The latency bound (LATENCY_BOUND) must cover the longest time from a tag's time to its
item reaching the skew unit, or the mirror term of the link bound passes tags that are
still on their way (Skew FIFOs and release, section Link bound). Its reset value of
4,096,000 ticks (4.0 us) is made up as follows.

==================================  ========  ==============================================
Term                                Time      Derivation
==================================  ========  ==============================================
frame open                          1.00 us   a frame closes at 60 tags or 1 us after it
                                              opened
frame on the wire                   1.024 us  64 words of 16 ns
CRC check, commit and crossing      0.10 us
wait for the wire and board delay   1.876 us  what is left
total                               4.00 us
==================================  ========  ==============================================

A frame waits for the wire when the frames ahead of it are still being sent. The board
sends a frame's 4 + n words from the next word pair after it closes, with at least one
idle pair after the frame ahead. With 56 tags in every frame the wait is only the
alignment to a word pair (24 ns at most), because every frame then closes 1 us after it
opened, and its 60 words and idle pair (0.992 us) are sent before the next one closes.
Detectors give Poisson tags, though, and at 56 Mtag/s Poisson the link carries 62.5 of
its 62.5 Mword/s with the idle pairs. The wait then has no bound. In the simulation
below it reached 219 us within the first half second and 459 us within 2 s, and a real
board overflows its own buffer long before that, which the link reports as overflow
frames.
So the bound can only be derived at the rated 50 Mtag/s with Poisson tags, or at
56 Mtag/s taken as a peak that holds in every frame.

``scripts/link_queue.py`` generates the figures of this section. It simulates 18 million
frames at 50 Mtag/s with Poisson tags (about 18 s of traffic, seed 1) with Lindley's
recursion under the board rules above.

==========  ===============  ========================  ===============
Wait above  Share of frames  Open to last word above   Share of frames
==========  ===============  ========================  ===============
0.2 us      2.0 x 10^-2      2.2 us                    5.7 x 10^-3
0.4 us      1.4 x 10^-3      2.4 us                    3.9 x 10^-4
0.6 us      9.3 x 10^-5      2.6 us                    2.6 x 10^-5
0.8 us      5.7 x 10^-6      2.8 us                    1.3 x 10^-6
==========  ===============  ========================  ===============

Both tails halve every 51 ns. The longest wait was 1.01 us, and the longest time from a
frame's opening to its last word 2.90 us. A link passes the bound when that time exceeds
3.9 us, the bound less the 0.1 us for CRC, commit and crossing. For a board that sends a
frame as soon as it closes, the tail gives 5.5 x 10^-13 of frames, once in about 500
hours at 1.006 M frames/s. A board that adds 0.3 us of its own raises this to
3.2 x 10^-11, once in about 9 hours, and each time the link opens a loss span and its
late tags are dropped. The reset value cannot grow much, because the tag wait below and
the skew FIFO grow with it.

LATENCY_BOUND itself is limited to 6.0 us (section Interval ring).

Tag wait and skew FIFO depth
----------------------------

A tag leaves its skew FIFO once the loop interval that brackets it exists. In the
worst case the tag arrives just after a sync and the next two syncs are missed, so it
waits for three intervals, for the third sync's journey through its link and for the
loop update.

==============================  ========  ==================================================
Term                            Time      Derivation
==============================  ========  ==================================================
interval                        1.20 us   D x T at the top of the accepted band
two missed syncs                2.40 us   two more intervals
link latency                    4.00 us   LATENCY_BOUND at reset
loop update                     1.02 us   two updates of at most 46 cycles, the second of
                                          two syncs queued behind the first
total                           8.62 us   HOLDOVER_WAIT at reset, 8,826,880 ticks
==============================  ========  ==================================================

The tags of one frame reach the core back to back, so a frame that holds two syncs makes
the second wait for the first update, and the loop term holds two updates. The four
terms are not at their worst together, though. A sync that ends an interval of three
periods never shares a frame with the sync before it, so the longest real wait is about
one update (0.5 us) shorter. That slack covers the cycles that the table leaves out,
three to take a sync into the queue and publish its interval and five to bring the
interval end to the release comparison.

The holdover wait and the interval ends are both compared with the tag's corrected time,
so the channel delay does not lengthen the wait. It does lengthen the time that a tag
spends in its FIFO, because a tag's corrected time is up to 0.51 us (524,287 ticks)
ahead of its arrival. At 56 Mtag/s on one channel the FIFO therefore holds up to
(8.62 + 0.51) us x 56 Mtag/s = 511 entries, whether the tags leave locked or by the
holdover wait. The FIFO has 512 in its EBR, a margin of 1.00, and three slots and the
head behind it. Note that the reset values of the latency bound and the holdover wait
cannot grow without a deeper FIFO.

Interval ring
-------------

Each rebasing lane keeps the 16 newest intervals in a ring, and a locked release must
find its interval there. Interval k leaves the ring when interval k + 16 is pushed,
which the loop publishes after sync k + 17. That sync comes at least 16 intervals after
sync k + 1, and every tag of interval k is before sync k + 1. An interval is at least
D x T long, 0.6 us at the bottom of the band, so interval k stays in the ring for at
least 9.6 us after any of its tags, counted in corrected time. A sync's channel delay
can put its corrected time up to 0.51 us ahead of the mirror, which leaves 9.09 us of
mirror time.

A tag whose interval exists leaves once the bounds of its link's other channels have
passed it and the tags ahead of it have left. The link bound is never behind the mirror
time less LATENCY_BOUND, and a channel's delay only adds to it, so the bounds pass the
tag at most LATENCY_BOUND of mirror time after its corrected time. The tags ahead of it
leave at one per cycle. They are at most one frame in a burst (60 tags), together with
the tags that waited for the interval itself, when it arrives just as the bounds pass.
Those are at most an interval of three periods at the bottom of the band,
1.8 us x 56 Mtag/s = 101 tags, since a longer interval lengthens the ring's 16 in
proportion. The holdover wait never holds such a tag back, because
every tag ahead of it lies before the interval's end as well. Missed syncs and holdovers
of the loop only make intervals longer, and a silent link only moves its bound on.

=========================================  ========
Term                                       Time
=========================================  ========
LATENCY_BOUND at its limit                 6.00 us
tags that waited for the interval (101)    1.12 us
one frame of tags in a burst (60)          0.67 us
longest time to a locked release           7.79 us
time the interval stays in the ring        9.09 us
margin                                     1.17
=========================================  ========

LATENCY_BOUND is therefore limited to 6,144,000 ticks (6.0 us). A write above the limit
stores the limit, and the register reads back what it stores. A deeper ring would need
another 32-bit end comparison per entry in every lane, for which the device has no room.
A board that takes longer than 6.0 us is beyond the bound, so its late tags are dropped
and counted in LATE, as for any link beyond its bound. The holdover
wait needs no limit.

Two cases stretch this derivation. A slow sync link delays every interval alike. Each
interval then still waits for 16 updates of at least 33 cycles (5.9 us) after it is
published before it leaves the ring, while the tags that waited for it leave within
1.8 us. And the band is checked only when the loop acquires, so a laser that drifts while
the loop is locked gives shorter intervals. The ring holds for intervals down to
0.51 us, 15 % below the band. In simulation the lane stops with an error if a locked
release finds that its interval has left the ring.

Lane bus
--------

A lane sends at most one beat per 90 MHz cycle, so it carries 90 M beats/s. The
release bound rides on every beat as sideband, and a marker-only beat uses a cycle
without a tag, so tags never share the bus with markers. At 50 Mtag/s per link the
margin is 1.8, and a full 60-tag frame at 56 Mtag/s still leaves one idle cycle in
three. The frame reader reads one buffer entry per cycle and a full frame has 62
entries for 60 tags, so it reads 90 x 60 / 62 = 87 Mtag/s at most, against 62.5
Mword/s arriving on the link.

Stream and SDRAM
----------------

A stream record is 8 bytes. At 20 Mtag/s the ring takes 160 MB/s of writes and
gives 160 MB/s of reads, 320 MB/s together. The SDRAM moves 4 bytes per 125 MHz
cycle, 500 MB/s, and 70 % efficiency with 1 KB bursts leaves 350 MB/s, a margin of
1.09. The 32 MB ring holds 32 MB / 160 MB/s = 0.2 s of stream.

During a 100 ms host stall the ring fills with 16 MB, half its size. Afterwards the
reads may take all of the memory bandwidth that the writes leave, 350 - 160 =
190 MB/s, while 160 MB/s keeps arriving, so the backlog shrinks at 30 MB/s and is
gone after about 0.53 s. The bridge moves 400 MB/s at 100 MHz, so it is never the
limit.

Correlation engines
-------------------

The rules of the engines are on the page Correlation engines. This section derives
their keep-up rate, their coverage, where their bins are exact, their latency, the
depth of their rings and their cost.

**Keep-up rate.** A pass of one 512-bit AND and count per cycle takes 512 cycles,
5.69 us at 90 MHz, and a block of 512 pulses lasts 512 T. One pass per block therefore
keeps up with any laser up to 90 MHz. With the 8 cycles of turnaround that the engine
may spend per block, and the margin of 1.1 that the settings table asks for, the limit
is 80.6 MHz: at 80 MHz a block takes 520 cycles against 576, a margin of 1.11.

A counted block that does not chain to its predecessor starts with a reload of the
1,024-bit window. The ring returns eight pulses per read, and the window takes them in
eight segments at once, so a reload takes 1,024 / 8 = 128 cycles. With a stride above
1 every counted block reloads, so one pass costs 512 + 128 + 8 = 648 cycles:

======  ======================  ==============================  ========
Stride  Cycles per counted      Fastest laser with margin 1.1   Blocks
        block, one pass                                         counted
======  ======================  ==============================  ========
1       520                     80.6 MHz                        100 %
2       648                     129 MHz                         50 %
3       648                     194 MHz                         33 %
4       648                     259 MHz                         25 %
======  ======================  ==============================  ========

Every laser from 1 to 250 MHz thus has a setting that keeps up. Coverage against laser
rate is 100 % up to 80 MHz, 50 % up to 129 MHz, 33 % up to 194 MHz and 25 % up to
250 MHz. An engine that skipped only the blocks it could not fit would count more (the
plan estimated 90 % at 100 MHz and 36 % at 250 MHz, without reloads), but which blocks
it skipped would then depend on lane timing, and the model could not follow it bin for
bin. The fixed stride costs coverage
between its steps and keeps the RTL and the model in step.

With more than one pass per block, a counted block takes LA x LB x 512 + R x 128 + 8
cycles, where R = LA x LB - 1 when it chains (stride 1) and LA x LB otherwise. This is
the formula behind the settings table. At 1 MHz 16 passes take 10,120 cycles
against 46,080 (margin 4.55), and at 10 MHz six passes take 3,720 cycles against 4,608
(margin 1.24).

**Exact bins.** A counted block's bins are exact when no pulse holds more gated hits
than its side's cap, 2^L - 1 for L bit planes (1 to 8). A channel with at most one
gated hit per pulse (dead time above the gate width) is exact with one plane at every
rate, and six planes hold the 56 tags that a link can carry in the 1 us period of the
slowest laser.

Poisson hits have no upper bound per pulse, and a share of the pairs goes to the
deficit. For independent pulses with mean hit numbers mu_A and mu_B per pulse, the
share is 1 - E[min(kA, 2^LA - 1)] x E[min(kB, 2^LB - 1)] / (mu_A x mu_B):

=======  ==========  ==========  =====  =======  ======  =============================
Laser    A           B           LA     LB       Stride  Pairs in the deficit (Poisson)
=======  ==========  ==========  =====  =======  ======  =============================
1 MHz    2 Mcps      50 kcps     6      3        1       2 x 10^-14, exact in practice
1 MHz    2 Mcps      50 kcps     2      2        1       10.9 %
10 MHz   12.5 Mcps   12.5 Mcps   1      1        1       67 %
10 MHz   12.5 Mcps   12.5 Mcps   3      2        1       4.0 %
10 MHz   12.5 Mcps   12.5 Mcps   3      3        2       0.009 % (half the blocks)
80 MHz   12.5 Mcps   12.5 Mcps   1      1        1       14.3 %
80 MHz   3.75 Mcps   3.75 Mcps   1      1        1       4.6 %
=======  ==========  ==========  =====  =======  ======  =============================

At 1 MHz the 18 passes of LA = 6 and LB = 3 take 11,400 cycles against 46,080, so
the low-rate case of the test plan is exact, with the deficit still reported. At
80 MHz with Poisson hits only one pass fits, and 14 % of the pairs at 12.5 Mcps go to
the deficit. That loss is a known issue. A detector whose dead time exceeds the gate
width has no loss at any rate.

**Latency.** A pair is counted in the block of its A pulse. The first A pulse of a
block waits longest: B must be complete 1,022 pulses later, either lane may release up
to 9.13 us late (the 8.62 us holdover wait plus the largest channel delay of 0.51 us),
and the block's passes follow. While the settings keep up, a block is never behind by
more than its own passes, so the latency is at most 1,023 T + 9.13 us + the block time.

=======  ================  ==========  ========
Laser    Setting           Block time  Latency
=======  ================  ==========  ========
1 MHz    6 x 3, stride 1   128 us      1.16 ms
10 MHz   3 x 2, stride 1   41 us       153 us
80 MHz   1 x 1, stride 1   5.8 us      27.7 us
250 MHz  1 x 1, stride 4   7.2 us      20.4 us
=======  ================  ==========  ========

The drain after a swap follows the same bound, counted from pulse S_idx.

**Ring depth.** A side's ring must hold every pulse from the oldest one that a block
still needs to the newest one that its lane has completed. While block k waits for its
last B pulse, the B ring holds its B range from n0 - 512, 1,535 pulses. The two lanes
can be apart by the lane skew L, at most 9.13 us, because a locked beat leaves its lane
within the holdover wait of its time, and a time can be up to the largest channel delay
ahead of the mirror. The engine may then spend a reload and the
block's passes while both lanes move on, and during the passes it frees one pulse per
cycle at the bottom of the window. The span is therefore at most

    max(1,535 + (L + reload) / T, 1,023 + (L + block time) / T)

pulses, and the A ring needs 512 pulses less. The reload is 128 cycles (1.42 us) with a
stride above 1 and none with stride 1, where blocks chain. At 250 MHz with S = 4, for
example, one pass with its reload takes 648 cycles (7.2 us), and the span is
1,023 + (9.13 + 7.2) us / 4 ns = 5,106 pulses.

=======  ============  =========================  ===========================
Laser    Setting       Span at L = 9.13 us        Span at L = 4.51 us
=======  ============  =========================  ===========================
1 MHz    4 x 4, S = 1  1,544 (margin 2.65)        1,540 (2.66)
10 MHz   3 x 2, S = 1  1,626 (2.52)               1,580 (2.59)
80 MHz   1 x 1, S = 1  2,265 (1.81)               1,896 (2.16)
125 MHz  1 x 1, S = 2  3,064 (1.34)               2,487 (1.65)
190 MHz  1 x 1, S = 3  4,126 (0.99)               3,248 (1.26)
200 MHz  1 x 1, S = 4  4,289 (0.96)               3,365 (1.22)
250 MHz  1 x 1, S = 4  5,106 (0.80)               3,951 (1.04)
=======  ============  =========================  ===========================

The margins are against 4,096 pulses, two EBR per side with 8-bit counts. A skew of
4.51 us (the latency bound at reset plus the channel delay) covers every lane that is
not draining a backlog, and there the ring holds up to 250 MHz. With a stride above 1
the second term decides, so the ring holds while 1,023 + (L + 7.2 us) / T stays within
4,096, that is for lasers up to 3,073 / (L + 7.2 us). That is 262 MHz at L = 4.51 us,
and 224 MHz with LATENCY_BOUND at its 6.0 us limit (L = 6.51 us). The full 9.13 us
arises only while one lane drains its backlog after two missed syncs and the other has
already jumped to the new interval. Above 3,073 / 16.33 us = 188 MHz that case can
overrun, and at 250 MHz the ring holds a skew of up to 5.1 us. Holding 9.13 us at
250 MHz with a margin of 1.1 would take about 5,600 pulses, three EBR per side and 16
more EBR for the eight engines. We keep 4,096 pulses and list the overrun above 188 MHz
as a known issue.

**Resources.** The count trees dominate. A tree counts the 512 ANDed terms with LUT
full adders in sevens and pairs the counts on carry chains, one shared chain per level
of pairings, and packs into about 1,170 logic cells (TRELLIS_COMB) and 226 FF. The
engine was estimated at about 4,200 LUT4 and 3,800 FF before it was built. Synthesis
gives the figures below (``e951d0f``, yosys with ``-nowidelut -cmp2softlogic`` and the
hierarchy kept; LUT4 equivalents count a CCU2C as two LUT4, and a distributed RAM
cell as two).

==============================================  =========  =========  ===  ====
Part of one engine                              LUT4 eq.   FF         EBR  MULT
==============================================  =========  =========  ===  ====
two count trees                                 2,316      452
B window with eight reload segments             54         1,152
body: A plane and shadow, sequencer, table,     1,493      2,277      1    2
pass and reload control, unlocked counts
two sides: gates, group registers, ring         1,309      1,042      4
writes and clears, bounds, loss and breaks
two read-modify-write pipelines                 282        330        4
deficit: products and sums                      141        143             1
total                                           5,595      5,396      9    3
==============================================  =========  =========  ===  ====

Eight engines take about 44,800 LUT4 equivalents and 43,200 FF, and the unit's
registers, readout and bank totals about 1,740 and 1,190 more. The plan allowed about
3,900 LUT4 and 4 EBR per engine, and the requirements' table 2,200 LUT; a bitmap
correlator that keeps up with an 80 MHz laser needs two trees of 512 terms, which alone
exceed that. The engines take 72 EBR and 24 multipliers, and the whole design 194 of
208 EBR (93 %) and 66 of 156 multipliers. The upgrade's veto ring adds one EBR per
engine (202, 97 %).
