Correlation engines
===================

Each of the eight engines (``corr_engine``) correlates two gated channels, A and B,
over pulse delay. It counts every pair of gated hits with d = n_B - n_A from -512 to
+511 into 1,024 bins, bin b = d + 512, and a pulse with several hits on each side
counts their product. We do not spend one counter update per pair. Each side keeps the
number of gated hits of every recent pulse, and the engine correlates a block of 512 A
pulses at a time: for every delay it ANDs the block's A bitmap with the B bitmap
shifted by d and adds the population count to bin d. Two count trees, one for each
sign of d, each take one 512-bit AND and count per core cycle, so a block costs 512
cycles whatever the hit rate. Extra passes over the bit planes of the hit counts
count multi-hit pulses, and what the planes cannot hold is reported exactly, as a
deficit, in every frame.

``corr_unit`` holds the eight engines, their registers (``corr_regs``) and the frame
readout (``corr_readout``). The sizes and margins behind the figures on this page are
derived in Sizes and margins, section Correlation engines.

Sides and rings
---------------

A side is one channel with its own phase gate [low, high] on the 16-bit phase. Both
ends are included, so the reset gate [0, 0xFFFF] passes every phase, and a gate with
low above high is empty (it does not wrap around phase 0). A beat on the lane
bus of the channel's lane (channel / 4) is a gated hit of the side when it is a tag
beat (not a marker) of that channel, is locked and has its phase inside the gate. A
gated hit adds one to the count of its pulse. A and B may name the same channel,
and each hit then pairs with every hit of the other side, itself included, so a pulse
with k hits adds k x k to bin 512, as the product rule gives.

Each side keeps a ring of 4,096 pulses with an 8-bit count per pulse, in two EBR of
512 x 36. A word holds four 9-bit slots, and the two EBR share their address, so one
read returns a group of eight consecutive pulses. The ninth bits of the eight slots hold
the group's lap, bits 16 to 9 of its group number, and a read whose lap does not match
returns zero counts.
A count saturates at 255, which no pulse reaches at a laser of 1 MHz or more, because
a link carries at most 56 Mtag/s, that is 56 tags in the longest period of 1 us. Even
the lane bus could not deliver more than 90.

A pulse n of a side is complete once the side's lane bound has passed its end, that is
once the bound index is above n, since no later beat of the lane can then fall in it.
Beats of a lane come in (index, phase) order, so the side adds up the counts of the
current group of eight pulses in a register and writes the group into the ring when
the group is complete. Groups without hits are never written. Instead, a clear pointer
follows the engine's free frontier (the oldest pulse that a block still needs) and
zeroes each freed slot for its next lap, one group per cycle. A group is written only
once the pointer has passed it. When the frontier moves on faster and the pointer
falls 64 groups behind (at the start, after a forced swap, and while skipped or
dropped blocks retire one after another) the pointer jumps to the frontier, and the
lap check hides the slots that it skipped, so a jump costs nothing.

A skipped slot keeps its old group until a write replaces it, and after 256 laps
(2^20 pulses) its lap would match again. Each side therefore scrubs its ring. It
reads one slot after another in cycles without an engine read and zeroes a word
whose lap is neither the lap of the group one lap below the pointer nor the next
lap, unless the side writes that slot between the read and the zero. A word that a
block can still read always holds one of those two laps. A slot takes at least four
cycles, so the scrub sweeps the ring in a few thousand cycles, while the frontier
needs over 10,000 cycles to move 253 laps, since a block takes at least five cycles
to retire.

The lap check cannot tell a run's own laps from those that an earlier run left, since
the laps start again with the pulse numbers after a core reset. While the engine is
disabled, each side therefore zeroes its ring one word per cycle, and the engine
starts only after a whole pass over the ring (Registers gives the wait). At the
start, each side's frontier stays at the bound that P0 was taken from until the
engine runs, so the pointer cannot zero a group of the first block that the lane
completes in those few cycles.

A gated hit whose pulse is already complete (its index is below the highest bound
index that the side has seen), or whose block was retired by a forced swap, is late.
It goes into no bin and no frame and adds one to the engine's LATE count in STATUS.
The lane bus never delivers a beat behind its bound, so outside a forced swap LATE
stays at zero and serves as a check.

Blocks
------

Block k covers the A pulses n0 = 512k to n0 + 511 (its A range) and needs the B
pulses n0 - 512 to n0 + 1,022 (its B range), which hold every partner at a delay from
-512 to +511. The block is ready once A is complete up to n0 + 511 and B up to
n0 + 1,023. The extra B pulse closes the ring's last group of eight (n0 + 1,016 to
n0 + 1,023), which is only written when it is complete, so every B pulse of the range
is in the ring when the passes read it. The engine retires blocks in the order of k, and every block retires with
exactly one of the outcomes below, taken from the first row whose condition holds.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Outcome
     - Condition
     - Counts incremented
   * - skipped
     - k mod S is not zero (S is the stride setting)
     - BLOCKS_SKIPPED, A_SKIPPED
   * - forced
     - the block belongs to the old bank of a forced swap and was not ready at the
       ``swap_abandon`` pulse
     - BLOCKS_FORCED, A_FORCED
   * - break
     - the B range holds pulses on both sides of a numbering break
     - BLOCKS_BREAK, A_BREAK
   * - loss
     - the A range touches an unknown pulse of A's channel, or the B range an unknown
       pulse of B's channel
     - BLOCKS_LOSS, A_LOSS
   * - overrun
     - a pulse of the block's A or B range could not be written into its ring, or lay
       more than a lap of the ring beyond its clear pointer (Overrun)
     - BLOCKS_OVERRUN, A_OVERRUN
   * - counted
     - none of the above
     - BLOCKS_COUNTED, A_COUNTED, the bins and DEFICIT

The counts A_SKIPPED to A_COUNTED add the gated hits of A in the block's A range, late
hits left out. Every retired block also adds the gated hits of B at the pulses n0 to
n0 + 511 to B_EVENTS, so that B_EVENTS is B's singles count over the same pulses. A
skipped block is retired as soon as both sides are complete up to n0 + 511, because it
needs no partners. Every other block is retired once it is ready and, if counted,
once its last pass has been written.

The engine starts with the first block whose B range begins at or after the start
pulse P0. When enable rises, P0 is the larger of the two lanes' bound indices plus
one. A lane that has no bound yet sets P0 from its first bound instead (that bound's
index plus one, like the others). Pulses before the first block's A range belong to no
block, and their hits are not counted anywhere.

Passes and bit planes
---------------------

A side with L planes (LA for A, LB for B, 1 to 8 each) caps each count at 2^L - 1,
and plane j holds bit j of the capped count. A pass (i, j) ANDs A plane i over the
block with B plane j and adds the population count shifted left by i + j to the
bins, so the LA x LB passes of a block add, for every pair of pulses,
min(kA, 2^LA - 1) x min(kB, 2^LB - 1), where kA and kB are their counts. The bins are
exact when no pulse of the block holds more hits than its side's cap, and the deficit
counts the rest. With one plane a side counts each pulse once, as a bitmap.

A pass takes 512 cycles. At cycle c (0 to 511) the 1,024-bit B window holds
B[n0 - 512 + c .. n0 + 511 + c] of plane j. Its lower 512 bits meet the A register in
the negative tree, which gives delay d = c - 512 and bin c. Its upper 512 bits meet
the A register in the positive tree, which gives d = c and bin 512 + c. After each
cycle the window shifts down by one and B pulse n0 + 512 + c enters at the top. At the
end of the pass the window holds B[n0 .. n0 + 1,023], which is exactly the start
window of block k + 1 in the same plane, so consecutive blocks chain without a reload.

The 512-bit A register holds the block's A plane for the whole pass. It is loaded in
one cycle from a shadow register. The shadow is filled from the A ring, eight pulses
per cycle, as soon as the A pulses of the next pass are complete, which is normally
during the current pass.

The engine runs the B planes in the outer loop and the A planes in the inner loop,
and reverses the order of the B planes from one counted block to the next (0 up to
LB - 1, then LB - 1 down to 0). The last pass of a block and the first pass of the
next then use the same B plane, and the window chains.

Any other pass starts with a reload, which refills the window from the B ring. The
window is cut into eight segments of 128 bits, and during a reload each segment shifts
in its own part of the B range, one bit per cycle, fed from the eight-pulse groups
that the ring returns. A reload therefore takes 128 cycles. It is needed

* before every pass of a block except the first when LA x LB is above 1,
* before the first pass of a counted block whose predecessor k - 1 was not counted
  (skipped, dropped or before the first block), and
* after enable.

A counted block takes LA x LB x 512 + R x 128 cycles, plus up to 8 cycles of
turnaround, where R is LA x LB - 1 when the block chains and LA x LB when it does not.
With a stride above 1 no counted block chains. In the RTL a busy engine chooses its
next pass or reload 13 cycles before the current one ends and starts it without a gap.
No op and no fill of the A shadow starts for a block before the block is decided as
counted, because a block of any other outcome retires at once and frees its pulses in
the rings. An idle engine starts an op about 15 cycles after the block lands in its
queue, 12 of them for the op's first ring reads, which delays that block but does not
slow the engine down. The RTL keeps block numbers to 11 bits, so it drops the window
once the block after the window's own has retired without an op, and the A shadow
once its block has retired. Any number of blocks may retire before the next op, and
a kept window or shadow would otherwise be taken for one 2,048 blocks later.

Settings against laser rate
---------------------------

The planes LA and LB (1 to 8 each) and the stride S (1 to 4) are register settings,
so the RTL and the model make the same decisions whatever the timing. Only blocks with
k mod S = 0 are counted. A setting keeps up when a counted block's cycles at 90 MHz
fit into S x 512 laser periods with a margin of at least 1.1. The table gives, for
each stride, the largest product LA x LB that keeps up, from the cycle count above.
Any split of that product between LA and LB keeps up, as does any smaller product, and
the busier side should get the larger share.

=========  =======  ===================  =======  =======  =======  =======
Laser      Period   Cycles in 512        S = 1    S = 2    S = 3    S = 4
(MHz)      (ns)     periods              (100 %)  (50 %)   (33 %)   (25 %)
=========  =======  ===================  =======  =======  =======  =======
1          1,000    46,080               65       130      196      256
2          500      23,040               32       65       98       130
5          200      9,216                13       26       39       52
10         100      4,608                6        13       19       26
20         50       2,304                3        6        9        13
40         25       1,152                1        3        4        6
50         20       922                  1        2        3        5
80         12.5     576                  1        1        2        3
100        10       461                  none     1        1        2
125        8        369                  none     1        1        2
150        6.67     307                  none     none     1        1
200        5        230                  none     none     none     1
250        4        184                  none     none     none     1
=========  =======  ===================  =======  =======  =======  =======

The percentage is the share of blocks counted. For example, an 80 MHz laser is fully
covered with LA = LB = 1 and S = 1 (520 cycles against 576), and a 250 MHz laser keeps
up with S = 4 and one pass (648 cycles against 737), which counts a quarter of its
blocks.

Deficit
-------

Every frame carries the exact number of gated pairs of its counted blocks that the
bins did not receive, as a 64-bit count. For the A pulses n of the counted blocks it
is the sum of

    kA(n) x SB(n) - min(kA(n), 2^LA - 1) x SBL(n)

where SB(n) is the sum of kB over the pulses n - 512 to n + 511 and SBL(n) the sum of
min(kB, 2^LB - 1) over the same pulses. The first term is every pair of the pulse, and the
second is exactly what the bins received from it. Skipped and dropped blocks are not
in the deficit. Their hits are in their own counts, A_SKIPPED to A_OVERRUN.

The engine computes the deficit during the first pass of each counted block, one A
pulse per cycle. The sliding sum SB starts from the B hits of blocks k - 1 and k,
which the engine keeps for every block until it retires, and moves by one pulse per
cycle, adding B pulse n + 512 and removing n - 512. That takes two reads of the B
ring per eight cycles. The last step adds B pulse n0 + 1,023, which the ring holds
because the block was ready only once B was complete up to n0 + 1,023, and no B group
from n0 - 512 on is cleared before the passes have read it. One multiplier
(MULT18X18D) forms kA x SB (8 by 18 bits). The second term needs no product of its
own, because over a block it is exactly what the passes add to the bins, so the engine
subtracts the count of every cycle of every pass, weighted by 2^(i + j). The sum of a
block goes into the bank's DEFICIT when the block retires.

Counters
--------

Each tree writes its own counter EBR per bank, 512 counters of 32 bits, so an engine
has four counter EBR (2 halves x 2 banks). At cycle c of a pass the tree's count (0 to
512), shifted left by i + j in pass (i, j), is added to counter c of its half in the
bank of the block. The shift is a product with 2^(i + j) in a multiplier per tree, so
an engine uses three MULT18X18D in all. The read-modify-write takes five cycles (read,
bank select, add with saturation at 2^32 - 1, write data, write). A counter that
saturates sets the saturated flag of its bank.

The A and B hits of each block go into a ninth EBR of the engine as the lane bounds
leave the block, and they stay there until the block retires. The unit adds the counts
of retired blocks into one EBR of bank totals that all engines share.

A pipelined read-modify-write goes wrong when a read fetches a counter whose new value
is still in the pipeline. Within a pass this cannot happen, because the counter moves
on every cycle. Between two passes it could, if a pass started on counters that the
previous pass wrote in its last five cycles. Every pass runs c upwards from 0 and
never stops early, so the last writes of a pass go to counters 507 to 511 while the
next pass reads 0 to 4, and the pipeline needs no forwarding. The RTL must keep this
order, and a simulation assertion stops with an error when a read address matches a
write in flight. The idle bank has its own read-and-clear port for the readout, and the
two never share a bank.

Loss spans, numbering breaks and unlocked beats
-----------------------------------------------

A lane that lost data puts loss beats on its bus (Formats and interfaces, section Lane
bus). For the channel of a side, every pulse from a locked ``loss_begin`` beat's index
to the next ``loss_end`` beat's index, both included, is unknown. A loss beat that
leaves unlocked carries no index. An unlocked ``loss_begin`` opens the span at the
side's bound index at that beat, and an unlocked ``loss_end`` closes the span at the
index of the lane's next locked beat less one, since that beat is the first position
the lane reports again. A ``loss_begin`` inside an open span changes nothing. A span that is still open
covers every pulse from its start on, so no block that it may touch is counted.
Blocks whose A range touches an unknown A pulse, or whose B range touches an unknown B
pulse, retire as loss.

Each side keeps its open span and two closed spans until the evaluated blocks have
passed them. A span that begins in the block after the newest one ends, or closer,
is merged into it, which changes no outcome. A third span that arrives while two
wait is merged too, and the blocks between the two then retire as loss as well.

A locked beat flagged ``new_epoch`` on the lane of A or of B starts a new numbering
epoch at its index E, whatever its channel, tag or marker. Pulses below E and pulses
at or above E cannot be paired, so every block with n0 - 512 < E <= n0 + 1,022 retires
as break. A break therefore takes two or three blocks. The engine keeps the breaks of
both lanes as one range from the first to the last that the evaluated blocks have not
yet passed, so a block between two close breaks retires as break as well.

Unlocked tag beats of a side's channel carry no index. They go into no block and add
one to UNLOCKED_A or UNLOCKED_B of a bank, chosen as below.

Swap and drain
--------------

The engines swap banks with the phase histograms, at the swap index S_idx that
``hist_swap`` publishes. A block with n0 < S_idx goes to the old bank and every later
block to the new bank, so the swap takes effect at a block boundary. An unlocked beat
goes to the old bank while the swap is pending, not forced, and its lane's bound index
is below S_idx (or its lane has no bound). Otherwise it goes to the active bank.
The swap state and the bound are taken in the cycle in which the beat is on the lane
bus, so a locked beat in the next cycle that passes S_idx does not move the unlocked
beat to the new bank.

The last old-bank block can start as late as n0 = S_idx - 1 and is ready only when B
is complete up to n0 + 1,023. Each engine therefore raises ``drained`` once it has
retired every block with n0 < S_idx, and the swap completes, and the old banks become
readable, only when every histogram unit and every engine has drained. The drain
takes at most

    1,023 x T + 9.13 us + one reload + the block's passes

after the time of pulse S_idx, where 9.13 us is the longest lane lag (the holdover wait
at reset plus the largest channel delay). At 1 MHz with 18 passes that is 1.16 ms, and
at 80 MHz with one pass 29.1 us. A disabled engine is always drained.

A forced swap (``swap_abandon``) is raised by ``hist_swap`` when the loop has stayed
out of lock while the swap was pending, so that blocks cannot complete (Phase
histograms gives the time). The engine finishes the blocks
that were ready at the ``swap_abandon`` pulse, retires every other old-bank block at
once (skipped or forced, by the table above) and raises ``drained``. Hits that arrive
later for pulses of those blocks are late. The frames of the old bank carry the forced
flag.

Overrun
-------

The ring holds 4,096 pulses per side, which covers the blocks waiting for B, the lane
skew and the passes at every rate of the settings table up to 188 MHz, even at the
longest lane lag. Should a side still find that the slot of a complete group holds
data that a block has not used yet, it does not write the group, and every block whose
A or B range holds one of its pulses retires as overrun. The test is made against the
free frontier. It is exact because the rings are read only for counted blocks, whose
pulses stay above the frontier until they retire, so a group is never written into a
word that a pass or a reload may still read. A side keeps the groups it
could not write as one range, so the blocks between two such groups retire as overrun
too. The frames of its bank are flagged. At 200 and 250 MHz this can happen while one
lane drains a backlog after two missed syncs, and the known issues list it.

A side also treats a group as not written, hits or not, when its lane bound leaves the
group more than one lap (4,096 pulses) beyond the clear pointer. Without this an engine
that falls behind on blocks without hits, beyond the settings table or after a jump of
the bounds, would fall further behind without limit, and the block numbers and pulse
positions that it keeps in few bits would drift apart. With it the engine meets
overrun blocks within two laps of the ring, and these retire at once.

The sizing assumes that the lane bounds move with the laser. When the loop estimates
stop for longer than the holdover wait, the tags of that time leave unlocked and the
bounds stand still. Once the estimates return, the bounds jump over the whole outage,
and every block in it is ready at once. Most of those blocks hold no locked hits, but
a counted block still takes all its passes, so an engine whose passes fill most of a
block's time falls behind by the whole jump. It then overruns at any rate until the
overrun blocks, which need no passes, have let it catch up. The loop keeps its numbering
over a holdover of at most 2^17 laser periods and loses lock after a longer one (Sync
DPLL and rebasing lane, section Missed syncs and holdover), so a jump stays below 256
blocks, well inside the range of the engine's 11-bit block numbers and the side's
10-bit block distances.

For example, in the ``resets`` run of the top-level testbench at 80 MHz, link 0 (which
carries the sync) was held in reset and every lane bound stood still for 71 to 74 us.
Each bound then jumped by about 5,630 pulses (11 blocks). Engine 4 (S = 1, one pass)
gains only 56 cycles per block on the laser, so it would need about 113 blocks to
catch up, while the ring holds 8. Its blocks 38 to 49 retired as overrun. In the ``short`` run a sync
phase jump starts a new numbering epoch, and lane 3 (B of engine 5, S = 4, LB = 3)
jumped from 17,279 to 18,243 when block 32 became ready. Lane 2 (A) was then 2,560
pulses past n0, against at most 1,655 in the sizing. The block's 1,928 cycles of
passes (21.4 us) outlast the B ring by about 8.6 us and the A ring by about 2.9 us,
so block 40 retired as overrun.

Frame
-----

The readout sends the idle bank of each engine in its mask as one packet of type 0x04
(``PKT_CORRELATION``), 1,059 words in all. Counts are 32 bits and saturate. A frame
holds the blocks with START <= n0 < END, so its A pulses run from START rounded up to
a multiple of 512 to END rounded up the same way.

========  =================  ================================================================
Word      Name               Contents
========  =================  ================================================================
0         packet header      [31:24] 0x04, [23:16] engine, [15:0] 1,058
1         ENGINE             [2:0] engine, [8] bank read, [19:16] A channel, [23:20] B channel,
                             [27:24] veto channel (upgrade), [28] veto enabled (upgrade)
2         SETTINGS           [3:0] LA, [11:8] LB, [18:16] S
3         FLAGS              [0] overrun (BLOCKS_OVERRUN is not zero), [1] loss
                             (BLOCKS_LOSS is not zero, or a skipped block has an
                             unknown pulse of A or B among its own 512 pulses),
                             [2] numbering break (BLOCKS_BREAK is not zero),
                             [3] deferred, [4] time of day in holdover, [5] a counter
                             saturated, [6] forced swap
4         GATE_A             [15:0] low, [31:16] high
5         GATE_B             the same for B
6 to 8    GATE_A2, GATE_B2,  second windows and veto gate (upgrade), zero in release 1.0
          GATE_VETO
9, 10     START              swap index that opened the bank, [31:0], then [47:32] in [15:0]
11, 12    END                swap index that closed the bank, same layout
13, 14    TOD_SECONDS        time of day at the swap, seconds [31:0], then [47:32] in
                             [15:0] and ``tod_flags`` in [31:24]
15        TOD_NANOSECONDS    nanoseconds
16        SEQUENCE           frames built before this one since the core reset, wrapping
17 to 22  BLOCKS_COUNTED to  blocks retired as counted, skipped, loss, break, overrun, forced
          BLOCKS_FORCED
23 to 28  A_COUNTED to       gated A hits in those blocks, in the same order
          A_FORCED
29        B_EVENTS           gated B hits at the A pulses of all blocks of the frame
30        UNLOCKED_A         unlocked tag beats of A's channel
31        UNLOCKED_B         unlocked tag beats of B's channel
32, 33    DEFICIT            pairs not added, [31:0], then [63:32]
34        VETOED             hits removed by the veto (upgrade), zero in release 1.0
35 to     bins               counters of bins 0 to 1,023, bin b holds d = b - 512
1058
========  =================  ================================================================

The FLAGS bits 3 and 4 and the time of day come from ``hist_swap`` and the time of day
unit, held with the idle bank. The counts, the flags and the bins are kept per bank
and cleared when the readout reads them. As with the phase histograms, a bank that
becomes active twice without a readout in between adds to what it holds.

Registers
---------

Block 0x0600 holds one group of eight words per engine at 0x20 x e. The last word of
the groups of engines 0 to 3 holds the unit's own registers. Unused bits and offsets
read as zero, and writes to read-only registers are ignored.

=======  ===============  ======  ==========  ==================================================
Offset   Name             Access  Reset       Contents
=======  ===============  ======  ==========  ==================================================
+0x00    CONTROL          RW      0           [0] enable, [7:4] A channel, [11:8] B channel,
                                              [14:12] LA - 1, [18:16] LB - 1, [21:20] S - 1,
                                              [27:24] veto channel and [28] veto enable
                                              (upgrade, read as zero in release 1.0)
+0x04    GATE_A           RW      0xFFFF0000  [15:0] low, [31:16] high, both included
+0x08    GATE_B           RW      0xFFFF0000  the same for B
+0x0C    GATE_A2          RW      0x0000FFFF  second window of A, empty at reset (upgrade,
                                              reads as zero in release 1.0)
+0x10    GATE_B2          RW      0x0000FFFF  the same for B
+0x14    GATE_VETO        RW      0           veto gate (upgrade, read as zero)
+0x18    STATUS           R       0           [0] running, [1] drained, [2] A's channel
                                              unknown (a loss span is open), [3] the same for
                                              B, [15:8] blocks ready and not yet retired,
                                              [31:16] late hits since enable, saturating
0x1C     READOUT          RW      0           write: [0] start a readout, [15:8] engine mask.
                                              Read: [15:8] the last mask written
0x3C     UNIT_STATUS      R       0           [0] readout busy (from the start write until
                                              the last frame is out, waits included), [1]
                                              clear after reset
                                              running, [15:8] drained, [23:16] enabled
0x5C     FRAMES           R       0           frames built, which is the sequence number of
                                              the next frame, wrapping
0x7C     STARTS_IGNORED   R       0           readout starts while a readout was busy
=======  ===============  ======  ==========  ==================================================

The offsets marked + are from the engine's base 0x0600 + 0x20 x e. The words at 0x9C,
0xBC, 0xDC and 0xFC read as zero.

An engine's settings must be written while it is disabled. While enable is set, and
until STATUS bit 0 has fallen after enable was cleared, writes to the gates are ignored
and a CONTROL write changes only the enable bit. When enable rises the engine starts
at the first block after P0, with its rings and its block table clear. A disabled
engine zeroes both one word per cycle and starts only after a whole pass of 512 cycles
since it last ran, which ends 512 cycles after a core reset and at most 1,023 cycles
after STATUS bit 0 fell. An enable that comes earlier waits for it. The RTL takes the
lane bounds for P0 two cycles after the CONTROL write that sets enable, or two cycles
after the wait ends. Clearing enable stops the engine
at the next block boundary, once the block in its passes has
retired, so the bins never hold part of a block. STATUS bit 0 falls then. Blocks not
yet retired are dropped without any count, and what the banks already hold stays for
the readout. A core reset disables every
engine and clears both banks of all of them in 512 cycles, during which a swap or a
readout waits.

Readout
-------

A READOUT write with bit 0 set starts a readout of the engines in its mask. The
readout waits until no swap is pending and the clear after reset has ended, then sends
one frame per engine, lowest engine first, and clears every word of the idle bank as
it reads it. It drives the same upstream handshake as ``hist_readout``. The common swap
treats this readout like the histogram readout: a swap requested while either runs
waits for its end and is flagged as deferred. A start while a readout is busy is
ignored and counted in STARTS_IGNORED, and a start with an empty mask does nothing.

A typical run closes with a swap request in block 0x0500, followed by a READOUT write
of 0x0000FF01, and the host polls UNIT_STATUS bit 0 until the eight frames are out.

Ports
-----

``corr_unit #(NUM_ENGINES)``, all in the core domain:

=============================  ====  ============================================================
Port                           Dir   Use
=============================  ====  ============================================================
``clk_core``, ``rst_core``     in    core clock and reset
``beat[4]``, ``bound[4]``      in    the four lane buses, ``lane_beat_t`` and ``lane_bound_t``
``swap_index[47:0]``,          in    from ``hist_swap``
``swap_pending``,
``active_bank``
``swap_abandon``               in    forced swap, a one-cycle pulse while ``swap_pending`` is high
``drained[NUM_ENGINES-1:0]``   out   every block with n0 below ``swap_index`` is retired, or no
                                     swap is pending, or the engine is disabled
``clearing``                   out   clear after reset running, for the swap's wait
``readout_active``             out   a readout is busy (UNIT_STATUS bit 0), for the swap's wait
``tod_seconds[47:0]``,         in    time of day at the swap, held with the idle bank
``tod_nanoseconds[31:0]``,
``tod_flags[7:0]``
``idle_start[47:0]``,          in    START, END and the deferred flag of the idle bank
``idle_end[47:0]``,
``idle_deferred``
``reg_addr[7:0]``,             in    register port of block 0x0600
``reg_wdata``, ``reg_write``,
``reg_read``
``reg_rdata``                  out   valid on the cycle after ``reg_read``
``up_data[31:0]``,             out   frame words, with the handshake of ``hist_readout``
``up_valid``, ``up_last``
``up_ready``                   in
=============================  ====  ============================================================

An engine with an old-bank block left lowers ``drained`` within 8 cycles of
``swap_pending`` rising, and ``hist_swap`` looks at ``drained`` only from the 9th
cycle after it raised ``swap_pending``. The swap completes
only when ``drained`` is high for every engine, which takes at most the drain time
given above.

Upgrade
-------

The upgrade adds two things to every engine, and the frame and the registers already
have room for both. A second window per side (GATE_A2, GATE_B2) is ORed with the first
in the gate test. A veto channel with its own gate masks every pulse in which it has a
gated hit: such a pulse counts as empty on both sides, in the bins and in the deficit,
and the hits it removes go to VETOED. The veto needs a third side with a one-bit ring
of 4,096 pulses (one EBR), and a block is then ready only once the veto's lane is
complete up to n0 + 1,022. Its loss spans drop blocks like those of A and B.

Examples
--------

**A block at 80 MHz.** Block 2,000 covers A pulses 1,024,000 to 1,024,511 and is ready
once B is complete up to 1,025,023, 12.8 us of laser time after its first pulse. A has
single hits at pulses 1,024,010 and 1,024,300, and B at 1,023,700, 1,024,014 and
1,025,100. At cycle 4 of the pass the upper half of the window holds B pulses
1,024,004 to 1,024,515, and its bit 10 (pulse 1,024,014) meets A's bit 10 (pulse
1,024,010), so the positive tree adds 1 to bin 516 (d = +4). The negative tree adds
1 to bin 202 at cycle 202 (pair 1,024,010 with 1,023,700, d = -310) and 1 to bin 226
at cycle 226 (1,024,300 with 1,024,014, d = -286). The remaining pairs lie beyond 512
pulses. With its turnaround the block takes 520 cycles (5.78 us) against the 6.4 us
that it lasts, and its deficit is 2 + 1 - 3 = 0, since SB is 2 for pulse 1,024,010 and
1 for pulse 1,024,300.

**A block at 1 MHz with two planes.** Block 30 covers A pulses 15,360 to 15,871.
Pulse 15,400 holds 3 A hits, and B holds 2 hits at pulse 15,100 and 1 at 15,402. The
true pairs are 6 at d = -300 (bin 212) and 3 at d = +2 (bin 514). With LA = LB = 1
each side is a bitmap, the single pass adds 1 to bin 212 and 1 to bin 514, and the
deficit of pulse 15,400 is 3 x 3 - 1 x 2 = 7, which is exactly 9 - 2. With LA = LB = 2
the caps are 3. The A count 3 sets planes 0 and 1 at pulse 15,400, the B count 2 sets
plane 1 at 15,100 and the B count 1 plane 0 at 15,402. Pass (0, 0) adds 1 to bin 514
and pass (1, 0) adds 2, pass (0, 1) adds 2 to bin 212 and pass (1, 1) adds 4, so the
bins end at 6 and 3 and the deficit is 0. The four passes take 2,440 cycles against
the 46,080 that the block lasts.

**A swap in mid-block.** At 1 MHz the host requests a swap while the largest lane bound
is at 1,000,299, so S_idx = 1,000,300. Block 1,953 (n0 = 999,936) has n0 < S_idx and
goes to the old bank, including an A hit at pulse 1,000,400 that the phase histograms
put into the new bank. Block 1,954 (n0 = 1,000,448) is the first of the new bank. Block
1,953 is ready once B is complete up to 1,000,959, about 0.66 ms after pulse S_idx, and
the engine raises ``drained`` when its passes are written. The frame then reports END =
1,000,300, while its counted A pulses run to 1,000,447. With S = 2 the same block is
skipped, retires once both sides are complete up to 1,000,447, and with one pass
block 1,952 (counted, ready once B reaches 1,000,447) drains the engine about 0.15 ms
after pulse S_idx. With 16 passes that block ends about 0.27 ms after it.

Model
-----

``tcspc_model.correlation.engine_frames`` computes the frames of one engine from the
lane beats by the rules of this page, block by block, with no notion of cycles. The two
inputs that depend on timing are given to it: the blocks that the RTL retired as
overrun, and, for a forced swap, the number of beats of each lane that the engine had
taken at the ``swap_abandon`` pulse. The testbench dumps both, and the checker compares
every frame word except SEQUENCE, the deferred flag and the time of day, which come
from outside the engine.
