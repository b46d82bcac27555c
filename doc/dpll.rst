Sync DPLL and rebasing lane
===========================

The DPLL turns the decimated sync tags into a chain of loop intervals, and each of the
four rebasing lanes uses that chain to give every released tag a pulse index and a
phase. Both follow the Python reference (``tcspc_model.dpll``) integer operation for
integer operation, so the testbench compares their outputs entry for entry. This page
explains how the loop works, how it is scheduled in hardware and what the lane does
with its intervals. The interval and lane bus records themselves are fixed on the
page Formats and interfaces.

Fixed-point formats
-------------------

All times count ticks of 8 ns / 8192. The loop keeps three quantities and derives two
more from them before every sync.

===============  =========  ==========================================================
Quantity         Format     Meaning
===============  =========  ==========================================================
``period`` T     Q20.20     laser period in ticks, 44 bits in the RTL
``phase`` P      Q32.16     estimate of the last accepted sync, wraps at 2^48
``index`` N      integer    pulse index at P, 48 bits
``predicted``    Q.16       expected sync gap, (D x T) >> 4
``half``         Q.16       predicted >> 1
===============  =========  ==========================================================

At 80 MHz and D = 64, for example, T is 12,800 ticks, so ``period`` holds
12,800 x 2^20 and ``predicted`` holds 819,200 x 2^16.

Three more values depend only on the decimation D and are computed when D is written:
``inverse[n]`` = floor(2^32 / (n x D)) for n = 1, 2 and 3. They turn a phase error
into a period correction without a division in the update.

Acquisition
-----------

After a restart the loop is in ACQUIRE and only looks at the integer gaps between
consecutive sync tags. A gap of 2^30 ticks (1.05 ms) or more, or a negative one, counts
as 2^32 - 1 ticks (section Long gaps). A gap is consistent when it differs from the
previous gap by at most 1/16 of the previous gap. Four consistent gaps in a row end
acquisition, provided the last gap lies in the band of 614,400 to 1,228,800 ticks
(0.6 to 1.2 us). A run starts with its first gap, and its fourth gap (five syncs) ends
acquisition. The loop then takes

    T = (gap x inverse[1]) >> 12,   P = t << 16,   N = next_index

and moves to TRACK. A run that ends outside the band counts a band error, sets the
band flag in STATUS and starts a new run with the next gap, so tags keep leaving
unlocked until D is changed to a value that puts D x T inside the band.

Tracking update
---------------

In TRACK and LOCKED every sync tag t is compared with the prediction. The signed gap
``g = (t << 16) - P`` is taken at its real length, however long the laser was dark
(section Long gaps), and sorted into whole sync periods:

============================  ===================================
Gap                           Count
============================  ===================================
g < half                      0, a spurious sync
g < predicted + half          1
g < 2 x predicted + half      2, one sync missed
g < 3 x predicted + half      3, two syncs missed
otherwise                     holdover
============================  ===================================

For a count c of 1 to 3 the phase error is ``e = g - c x predicted``. The update is a
type-2 loop with shift gains:

    P' = P + c x predicted + (e >> alpha)
    T' = T + ((e x inverse[c]) >> (28 + beta))
    N' = N + c x D

Both shifts are arithmetic, so they round toward minus infinity as Python's ``>>``
does. The defaults alpha = 2 and beta = 4 give a phase gain of 1/4 and a frequency gain
of 1/16 per sync period.

Lock and unlock
---------------

A count of 1 with ``|e|`` at most the lock threshold is a good gap. In TRACK the loop
declares lock after ``lock_count`` good gaps in a row (16 by default). Any other update
resets the run, while a spurious sync leaves it alone. Lock is lost in three ways, each of which returns the loop to
ACQUIRE and starts a new numbering epoch:

* a phase jump, where ``|e|`` exceeds the jump limit, min(jump threshold, T/4),
* three updates in a row that are not a clean single gap, that is spurious syncs or
  gaps of count 2 or 3, and
* a holdover beyond the continuity window or the coasting limit (next section).

The third update in a row that is not a clean single gap publishes no interval.
Acquisition restarts from the sync that broke lock, so the next sync already gives a
first gap, except when that sync was spurious. Then acquisition starts from nothing.

Missed syncs and holdover
-------------------------

A count of 2 or 3 is an ordinary update over a longer chord. It adds c - 1 to the
missed sync counter, and the interval it publishes spans c x D pulses. The rounding
to whole periods keeps the pulse numbering as long as the period estimate is good to
better than half a sync period over the gap.

A gap of three and a half periods or more is a holdover. The loop coasts on the last
period: the count is ``(g + half) // predicted``, the error is the remainder less
``half``, and P and N move by that many periods with the usual phase correction. The
period is left alone, the good-gap run starts again and no interval is published over
the gap, so the tags inside it leave unlocked. The numbering is not trusted, and lock
is lost instead, when the gap exceeds the continuity window (100 us by default, at most
2^30 ticks or 1.05 ms), when it is longer than 2^17 laser periods, or when its error
exceeds the jump limit. Each of these counts as a holdover, and only the last one also
counts as a phase jump.

The coasting limit of 2^17 periods is there because the correlation engines keep block
numbers and pulse positions exact only while a lane bound jumps by less than 2^18
pulses. The test is ``g > T << 13``, with g in Q.16 and T in Q20.20, and it comes to
about 0.52 ms at 250 MHz. With the default window it never fires for a laser below
about 1.3 GHz, so it only matters once CONTINUITY is raised. At 125 MHz and below,
2^17 periods are at least 2^30 ticks, so the continuity window always decides first.

Long gaps
---------

Tick times are 32 bits and wrap every 2^32 ticks (4.19 ms), so the gap arithmetic
alone only knows a gap modulo 2^32. A laser that stays dark for longer would come back
with its gap short by whole wraps, and a dark from 2^31 to 2^32 ticks would look like a
negative gap. The loop therefore also watches mirror time. While the engine is idle it
subtracts the upper 12 bits of the reference time (the integer part of P in TRACK and
LOCKED, the last sync in ACQUIRE) from those of ``mirror_time``, and sets a stale flag
when the difference lies between 3 x 2^29 and 2^31 ticks (1.57 to 2.10 ms). Taking a
sync from the queue hands the flag to that sync and clears it. A stale sync is a
holdover beyond the continuity window in TRACK and LOCKED, and a gap of 2^32 - 1 ticks
in ACQUIRE.

The flag decides only gaps that the arithmetic would decide the same way. A sync
reaches the engine within the link latency bound and the queue wait (about 12 us) of
its own time, and the coarse subtraction is off by less than 2^20 ticks, so a stale
sync is more than 2^30 ticks after its reference. Such a gap is already beyond every
continuity window and, in ACQUIRE, already counts as 2^32 - 1. A sync more than 2^31
ticks after its reference always finds the flag set, because mirror time passed through
the 0.52 ms window in the meantime, and the engine is idle whenever no sync waits.
Every gap is therefore sorted by its real length, and the reference model simply
takes unwrapped tick times. For example, the first sync after a dark of 5,253 sync
periods at 80.0018 MHz and D = 64 (4.2 ms) comes exactly 10 sync periods after P
modulo 2^32, because 2^32 ticks are 5,243 sync periods there. It is stale, so the loop
counts a holdover, loses lock and starts a new epoch.

The real-time flag ``sync missing`` is separate from all this. It is set when no sync
tag has arrived for four predicted gaps of mirror time (4.8 us in ACQUIRE), and it
only changes what STATUS and the ``state`` port show: a loop in TRACK or LOCKED with
the flag set reports HOLDOVER. The arithmetic never looks at it.

Numbering epochs and intervals
------------------------------

Every restart marks the next interval as the first of a new numbering epoch. Indices
never restart: acquisition takes ``next_index``, the last index that the loop reached
plus one.

While LOCKED, each tracking update publishes the chord from P to P' as an interval
with ``start_index`` N, ``span`` c x D and

    reciprocal = floor(span x 2^67 / (P' - P))

which is pulses per tick times 2^51. The update that declares lock already publishes
its chord. A holdover publishes nothing, so the next interval starts at the coasted
phase and there is a gap in the chain.

Decimation writes and the band
------------------------------

D must lie between 1 and 300. A value outside that range is a band error at once, and
the loop ignores every sync tag until D is written again. A write to DECIMATION
restarts acquisition and begins a new epoch. When the loop is enabled, the next eight
sync tags are also discarded, because the boards only switch to the new decimation a
little after the write. A write while CONTROL.enable is clear skips that settling, so
software that programs the loop from reset clears enable, writes DECIMATION and the
other settings, and then sets enable. The loop then behaves exactly like a new
``Dpll`` with that configuration.

The sync queue
--------------

Sync tags reach the DPLL in bursts, because the tags of one frame arrive back to back,
so they wait in an eight-entry queue in front of the update engine. Every queued tag
is processed in arrival order, exactly as ``Dpll.sync`` processes it, however close
together the tags arrived. A tag that finds the queue full is dropped and counted in
QUEUE_OVERFLOWS, and the reference does not model this case. A decimation write takes
its place in the same order: it is attached to the next sync tag that enters the queue,
or applied as soon as the engine is idle with an empty queue. The other settings are
copied when the engine starts a sync, so a write takes effect from the next sync that
the engine takes from the queue.

While CONTROL.enable is clear the queue accepts nothing. The loop keeps its state, and
when enable is set again the first sync sees one long gap, which the holdover and
continuity rules handle as they would a real outage.

Sequential schedule
-------------------

One engine handles a sync at a time. It shares one pipelined multiplier (48 x 33 bits
over six MULT18X18D tiles, product four cycles after its operands) and one radix-4
restoring divider that delivers two quotient bits a cycle. No loop quantity is both
computed and used within one cycle, so the loop needs no timing exception. A locked
tracking update runs as follows, counted from the cycle the engine takes the sync
from the queue.

=====  ================================================================================
Cycle  Step
=====  ================================================================================
0      take the sync from the queue, copy the settings
1      dispatch on band error, settling and state
2      gap g
3      continuity and coasting limit checks
4-5    subtract predicted from g until the rest is below half, which leaves e and
       the count
6      span of the count
7      ``|e|`` and g - e
8      jump and lock comparisons, e shifted by two bits
9      lock bookkeeping, start e x inverse[c], e shifted by two more bits
10     chord length c x predicted + (e >> alpha)
11     P', start the reciprocal division (20 steps)
12-13  N', and the product e x inverse[c] arrives
14     drop 28 bits of the product, complemented when e is negative
15-19  shift by beta, one bit a cycle
20     T', with the carry that completes a negative correction
21-26  start D x T', then predicted and half
27-33  wait for the division, publish the interval
=====  ================================================================================

With the default gains the engine is back in idle 33 cycles after it took the sync.
The alpha shift moves e by two bits a cycle from cycle 8, so it is done by cycle 10
for alpha up to 4, and each further two bits hold the chord length for one cycle, up
to six cycles at alpha = 15. The beta shift runs in parallel with the division, so it
only lengthens the update for beta above 10, up to five cycles at beta = 15. A count of
2 or 3 adds one or two cycles of sorting. A holdover replaces the reciprocal division
with a 24-step division for the count and takes 40 cycles. With both gains at 15 a
locked update takes 43 cycles, 45 with a count of 3, and a holdover 46. A decimation write spends up to 40
cycles on the two divisions for the inverses before the sync that carries it. Every
case stays within the 46 cycles (0.51 us) that the tag wait budget allows for one
update, and syncs are at least 54 cycles apart inside the band.

The coasting limit and the stale flag are checked in cycle 3 beside the continuity
window and set the same flag, so they add no cycle. A stale sync is also kept out of the
spurious and single-gap counts in cycles 4 and 5, so it always reaches the holdover. We compare {T[33:0], 0} < {g[46:13], OR of g[12:0]}, which is
``g > T << 13`` without a shifted copy of T. A set bit among period bits 43 to 34
blocks the compare instead of letting T << 13 wrap, because the limit is then at least
2^47 and above every gap. Only a holdover reads the flag, and its gap is positive.

The jump limit, the lower of the jump threshold and T/4, is not formed as a value.
Cycle 8 compares ``|e|`` against both and takes the jump when either is exceeded. The
limit is below 2^40 in Q.16, so ``|e|`` is kept to 41 bits with a flag for any larger
error, which always jumps.

For a negative e the correction is floor(-x / 2^(28 + beta)) of the unsigned product
x = ``|e|`` x inverse[c]. We keep ~x through the shifts, with a flag that records
whether every bit shifted out of x was zero. The complement is then one below the
result exactly when that flag is set, and the one goes into the period adder as its
carry, so the product is never negated. For example, x = 5 and a shift of one bit give
~2 = -3 with a one shifted out, which is floor(-2.5).

Rebasing lane
-------------

Each lane keeps the 16 newest intervals in a ring and rebases its releases against
them. Releases come in time order, so the lane walks forward through the ring: every
release first retires all intervals that end at or before its time, comparing the
signed difference of the wrapping loop times, and is then rebased against the oldest
interval left
(the ``IntervalRing.lookup`` of the reference). With a tag at integer time t inside
that interval:

    x = ((t << 16) - start_time) mod 2^48
    y = (x x reciprocal) >> 51
    offset = y >> 16,  phase = y & 0xFFFF
    if offset >= span: offset = span - 1, phase = 0xFFFF, saturated
    index = start_index + offset

For example a tag 3,200 ticks after the start of an interval at 80 MHz has
x = 3,200 x 2^16 and y close to 0.25 x 2^16, which gives offset 0 and a phase close to
0x4000.

A release leaves unlocked, with its 32-bit time in ``index`` and a zero phase, when
the ring is empty after retirement, when its time is before the start of the interval
it lands in (a gap after holdover), or when the skew unit already flagged it unlocked.
Unlocked releases still retire intervals, so a lane that only sees unlocked tags for a
while does not keep stale entries. When a seventeenth interval arrives the oldest one
is dropped. A tag that still needed it would land before the start of the oldest one
left and leave unlocked, but the limit on LATENCY_BOUND keeps every tag's interval in
the ring until the tag is released (Sizes and margins, section Interval ring). In
simulation the lane stops with an error if a locked release comes before the end of a
dropped interval.

The first locked beat, tag or marker, that is rebased in an interval flagged
``new_epoch`` carries the flag. Markers are rebased like tags and move the lane bound.
Unlocked beats never move it.

``newest_end`` is the integer part of the newest interval's end. It follows an
interval three cycles after its strobe and drops ``newest_end_valid`` when retirement
empties the ring. A release that enters at least one cycle after an interval strobe is
rebased with that interval in the ring.

The lane takes one release per cycle, never stalls, and puts out its beat 12 cycles
later:

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
1      input registers, marker, loss flags and channel written to LUT RAM
2      end comparison against all 16 positions
3      retirement over the thermometer of live positions, then the push, and the
       slot of the oldest live position that the release still precedes
4-5    start time and upper reciprocal read from EBR and registered
6      x and the before-start check, lower reciprocal from EBR
7-10   product x x reciprocal over nine MULT18X18D tiles, start index, span and
       ``new_epoch`` read from EBR
11     clamp to the interval, new epoch flag
12     index, marker, loss flags and channel read back, beat and bound registers
=====  ==========================================================================

The ring order is kept as a thermometer of live positions, newest at position 0, so
retirement is one prefix AND with no pointer arithmetic. Next to it sit the integer part
of every end time and a bit that is set when the end has a fraction. The bit enters the
end comparison as a borrow, which makes it a comparison against the integer ceiling of
the end. The end registers shift one cycle ahead of the thermometer, so the comparison
in stage 2 already includes the interval that the thermometer takes in that cycle. The
slot is the push count of the interval modulo 32, and it addresses every
interval memory.

An interval body is stored where its fields are read. On the strobe it is written
into five 32-word memories, one EBR each:

* the upper 36 bits of the start time,
* the lower 12 bits of the start time and the upper 4 bits of the reciprocal,
* the lower 36 bits of the reciprocal,
* the upper 36 bits of the start index,
* the span, the lower 12 bits of the start index and ``new_epoch``.

They hold the last 32 pushes, which is more than any release in flight can reach, so
a push never overwrites an entry that a release still has to read. A release that
enters with the strobe therefore still reads the entry that the push drops, and one
that enters a cycle later reads the new entry. The lower reciprocal and the upper start
index go from the EBR output into a register or through a single LUT. The other three
memories are read a cycle before their fields are used and registered, because the
EBR clock-to-out leaves too little of the cycle for the subtraction and the clamp.

Of the release itself, only valid, the unlocked flag and the time pass through stages 1
to 5, and only valid and the unrebased flag go on beside the product. Marker, loss flags
and channel wait the 11 cycles to stage 12 in a 16-entry LUT RAM. An unrebased release
goes through the multiplier as well, with a = t x 2^12 and b = 2^39. Its y then equals
t and becomes the index with a zero phase, and the clamp is bypassed.

The multiplier sums its tiles in carry chains and not in an adder tree. Tiles whose
digit indices differ by the same amount lie two digits apart and never overlap, so
each such line of tiles is one operand. In the lane there are five lines. The two
lines that start one digit up are added, and so are the two that start two digits
up, then the two sums, and the line of diagonal tiles comes in at the last stage.
Every addition covers only the bits where its operands overlap. The DPLL uses the
same multiplier with six tiles and four lines.

Registers
---------

The DPLL block is at 0x0300. Counters are 32 bits and saturate, and writing CONTROL
with bit 8 set clears them all.

======  ===============  ====  ============  ================================================
Offset  Name             Mode  Reset         Fields
======  ===============  ====  ============  ================================================
0x00    CONTROL          rw    0x00000001    [0] enable, [7:4] sync_select, [8] clear
                                             counters (write only)
0x04    DECIMATION       rw    64            [15:0] D, a write restarts acquisition
0x08    GAIN             rw    0x00000402    [3:0] alpha_shift, [11:8] beta_shift
0x0C    LOCK_COUNT       rw    16            [7:0] good gaps to declare lock
0x10    LOCK_THRESHOLD   rw    512           [23:0] ticks
0x14    JUMP_THRESHOLD   rw    2048          [23:0] ticks, also capped at T/4
0x18    CONTINUITY       rw    102,400,000   [31:0] continuity window in ticks (100 us),
                                             at most 2^30, and a larger value is
                                             stored as 2^30
0x1C    STATUS           ro                  [1:0] state, [2] locked, [3] band error,
                                             [4] sync missing
0x20    PERIOD_LOW       ro                  period [31:0], Q20.20, reading it holds the
                                             upper bits for PERIOD_HIGH
0x24    PERIOD_HIGH      ro    0             [11:0] period [43:32]
0x28    PHASE_ERROR      ro                  last phase error e, Q.16 ticks, signed,
                                             saturated to 32 bits
0x2C    LOCKS            ro                  transitions to LOCKED
0x30    UNLOCKS          ro                  losses of lock from LOCKED
0x34    PHASE_JUMPS      ro                  errors beyond the jump limit
0x38    MISSED_SYNCS     ro                  syncs skipped by counts of 2 and 3
0x3C    BAND_ERRORS      ro                  acquisitions that ended outside the band
0x40    SPURIOUS_SYNCS   ro                  syncs with a count of 0
0x44    HOLDOVERS        ro                  gaps of three and a half sync periods or
                                             more, counted also when they then lose
                                             lock
0x48    EPOCHS           ro                  intervals published with new_epoch
0x4C    QUEUE_OVERFLOWS  ro                  sync tags dropped at a full queue
======  ===============  ====  ============  ================================================

The state field uses ``dpll_state_t`` (0 ACQUIRE, 1 TRACK, 2 LOCKED, 3 HOLDOVER), and
the band error bit is set while D is out of range or the last acquisition ended
outside the band. The counters at 0x2C to 0x48 are the ``Counters`` of the reference.
Their events reach the registers a few cycles after the update that caused them.

Range of the bit-exact match
----------------------------

The reference uses unbounded integers and the RTL does not. The two agree while the
period stays below 2^44 (Q20.20, 16.4 us), the predicted gap below 2^45 (Q.16,
0.5 ms) and the reciprocal below 2^40, which holds whenever the period estimate is
above 2,048 ticks. Every laser from 1 to 250 MHz with D inside the band is well within
these limits. Outside them the RTL saturates the reciprocal to 2^40 - 1 and wraps the
other values, and a chord of zero length, on which the reference would stop with a
division by zero, also gives 2^40 - 1. Pulse indices wrap at 2^48, about 13 days at
250 MHz.

Implementation
--------------

Both units were placed and routed alone with ``nextpnr-ecp5 --out-of-context`` for the
LFE5U-85F, speed grade 8, against a 120 MHz target, on seeds 1 and 2.

===========  ==========  =====  =====  ==========  ==========  ==========  ===
Unit         Fmax (MHz)  LUT4   CCU2C  Flip-flops  LUT RAM     MULT18X18D  EBR
===========  ==========  =====  =====  ==========  ==========  ==========  ===
dpll         132, 140    1,822  669    2,222       17          6           0
rebase_lane  153, 157    196    446    1,710       2           9           5
===========  ==========  =====  =====  ==========  ==========  ==========  ===

The LUT RAM blocks (TRELLIS_DPR16X4) hold the sync queue and the counters in the DPLL.
The counters share one read port between the register read and the incrementer, so
any register read of the block holds the counter being stepped for that cycle. In the
lane they hold the marker, loss flags and channel of the releases in flight. Counted in LUT4 equivalents (LUT4, two per CCU2C and six per TRELLIS_DPR16X4), the
DPLL takes 3,262 and each lane 1,100, against planning estimates of 2,500 and 2,200.
The lane multiplier accounts for 214 of them and for 502 of the lane's flip-flops.
After packing the DPLL fills 3,308 TRELLIS_COMB and each lane 1,112, because some
carry chains pack a few cells larger than their LUT4 count. The DPLL is over its
estimate because every loop quantity is carried at the full width that the reference
needs. The lanes need nine multiplier tiles each instead of the estimated 20. Each
lane uses five EBR against the estimated one, because every interval field is read
from EBR in the stage that uses it, which keeps the fields out of the pipeline
registers and out of LUT RAM. The DPLL needs no block RAM.

Compares against constants (the band, the decimation range and the counter addresses)
are plain LUT logic rather than carry chains, since a short chain packs larger than
the LUTs that replace it. The range check of D is made when DECIMATION is written and
kept as a flag, which keeps it off the restart step.
