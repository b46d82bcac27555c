"""Sync DPLL and rebasing, bit exact against the RTL.

The loop keeps the laser period T (Q20.20 ticks), the estimate P of the latest
accepted sync (Q32.16 ticks, wrapping at 2**48 in the RTL and in every Interval)
and its pulse index N. Every accepted sync moves P and T by a type-2 update and,
while locked, publishes the chord from the previous estimate to the new one as an
Interval. Every integer operation below is the one the RTL performs, in the same
order.

`Dpll.sync` takes unwrapped tick times, because a gap is sorted by its real
length. The RTL sees 32-bit tick times and tells a gap of 2**31 ticks or more
from a short one by watching mirror time, which gives the same result for every
gap (page Sync DPLL and rebasing lane, section Long gaps).

The RTL queues sync tags (eight deep) in front of its sequential update, because
the tags of one frame reach the core back to back. Every queued sync is processed
in arrival order exactly as `Dpll.sync` does; a queue overflow is counted as an
error and is outside this model. Register writes other than the decimation take
effect from the next sync. The real-time sync-missing flag (no sync for four
predicted intervals of mirror time) is status only and never changes the arithmetic.
Python's >> on a negative number floors, as SystemVerilog's >>> on a signed value.
"""

from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
SIGN48 = 1 << 47

# time base, ticks of 8 ns / 8192
TICKS_PER_US = 1_024_000
BAND_LOW = 614_400        # 0.6 us
BAND_HIGH = 1_228_800     # 1.2 us
DECIMATION_MAX = 300      # 1.2 us at 250 MHz

ACQUIRE_GAPS = 4          # consistent gaps before the period is taken
SETTLE_SYNCS = 8          # syncs discarded after a decimation write
MISS_LIMIT = 3            # consecutive gaps that are not one interval
COAST_SHIFT = 13          # 2**17 laser periods, Q20.20 to Q.16
LONG_GAP = 1 << 30        # ticks, an acquisition gap this long counts as MASK32
CONTINUITY_MAX = 1 << 30  # ticks, CONTINUITY stores no more
RECIP_SHIFT = 51

ACQUIRE, TRACK, LOCKED = 0, 1, 2


def signed48(value):
    value &= MASK48
    return value - (1 << 48) if value & SIGN48 else value


@dataclass
class DpllConfig:
    decimation: int = 64
    alpha_shift: int = 2            # phase gain 1/4
    beta_shift: int = 4             # frequency gain 1/16
    lock_count: int = 16            # good gaps to declare lock
    lock_threshold: int = 512       # ticks
    jump_threshold: int = 2048      # ticks, also capped at T/4
    continuity_window: int = 102_400_000   # ticks, 100 us


@dataclass(frozen=True)
class Interval:
    start_index: int
    start_time: int     # Q32.16
    end_time: int       # Q32.16
    reciprocal: int     # pulses per tick times 2**51
    span: int           # pulses
    new_epoch: bool


@dataclass
class Counters:
    locks: int = 0
    unlocks: int = 0
    phase_jumps: int = 0
    missed_syncs: int = 0
    band_errors: int = 0
    spurious_syncs: int = 0
    holdovers: int = 0
    epochs: int = 0


def reciprocal_of(span, length):
    """floor(span * 2**67 / length) for a chord of `length` Q.16 ticks."""
    return (span << 67) // length


def inverse_spans(decimation):
    """floor(2**32 / (n D)) for one, two and three sync periods."""
    return [0] + [(1 << 32) // (n * decimation) for n in (1, 2, 3)]


class Dpll:
    def __init__(self, config=None):
        self.config = config or DpllConfig()
        self.counters = Counters()
        self.intervals = []
        self.next_index = 0
        self.band_flag = False
        self.period = 0
        self.phase = 0          # P modulo 2**48, as the RTL holds it
        self.phase_time = 0     # P unwrapped
        self.index = 0
        self.set_decimation(self.config.decimation, settle=False)

    # decimation write
    def set_decimation(self, decimation, settle=True):
        self.config.decimation = decimation
        self.band_error = not (1 <= decimation <= DECIMATION_MAX)
        self.inverse = inverse_spans(decimation) if not self.band_error else [0, 0, 0, 0]
        self.settle = SETTLE_SYNCS if settle else 0
        self._restart(new_epoch=True)

    def _restart(self, new_epoch):
        self.state = ACQUIRE
        self.last_sync = None
        self.previous_gap = None
        self.run = 0
        self.good = 0
        self.misses = 0
        if new_epoch:
            self.epoch_pending = True

    @property
    def locked(self):
        return self.state == LOCKED

    def _predicted(self):
        return (self.config.decimation * self.period) >> 4

    # one sync tag, unwrapped integer ticks
    def sync(self, time):
        if self.band_error:
            return None
        if self.settle:
            self.settle -= 1
            return None
        if self.state == ACQUIRE:
            return self._acquire(time)
        return self._track(time)

    def _acquire(self, time):
        if self.last_sync is None:
            self.last_sync = time
            return None
        gap = time - self.last_sync
        if not 0 <= gap < LONG_GAP:
            gap = MASK32
        self.last_sync = time
        if self.previous_gap is not None and abs(gap - self.previous_gap) <= (self.previous_gap >> 4):
            self.run += 1
        else:
            self.run = 1
        self.previous_gap = gap
        if self.run < ACQUIRE_GAPS:
            return None
        if not (BAND_LOW <= gap <= BAND_HIGH):
            self.counters.band_errors += 1
            self.band_flag = True
            self.run = 0
            return None
        self.band_flag = False

        # take period and phase from the last gap
        self.period = (gap * self.inverse[1]) >> 12
        self._set_phase(time << 16)
        self.index = self.next_index
        self.state = TRACK
        self.good = 0
        self.misses = 0
        return None

    def _track(self, time):
        config = self.config
        predicted = self._predicted()
        half = predicted >> 1
        gap = (time << 16) - self.phase_time
        jump = min(config.jump_threshold << 16, self.period >> 6)

        # whole sync periods in the gap
        if gap < half:
            count = 0
        elif gap < predicted + half:
            count = 1
        elif gap < 2 * predicted + half:
            count = 2
        elif gap < 3 * predicted + half:
            count = 3
        else:
            return self._holdover(time, gap, predicted, half, jump)

        if count == 0:
            self.counters.spurious_syncs += 1
            return self._miss()

        error = gap - count * predicted
        if abs(error) > jump:
            self.counters.phase_jumps += 1
            return self._lose(time)

        # type-2 update
        start_time = self.phase
        start_index = self.index
        span = count * config.decimation
        self._set_phase(self.phase_time + count * predicted + (error >> config.alpha_shift))
        self.period = self.period + ((error * self.inverse[count]) >> (28 + config.beta_shift))
        self.index = self.index + span
        self.next_index = self.index + 1

        if count == 1 and abs(error) <= (config.lock_threshold << 16):
            self.good += 1
        else:
            self.good = 0
        if count == 1:
            self.misses = 0
        else:
            self.counters.missed_syncs += count - 1
            self.misses += 1
            if self.misses >= MISS_LIMIT:
                return self._lose(time)

        if self.state == TRACK and self.good >= config.lock_count:
            self.state = LOCKED
            self.counters.locks += 1
        if self.state != LOCKED:
            return None
        length = (self.phase - start_time) & MASK48
        interval = Interval(
            start_index=start_index,
            start_time=start_time,
            end_time=self.phase,
            reciprocal=reciprocal_of(span, length),
            span=span,
            new_epoch=self.epoch_pending,
        )
        if self.epoch_pending:
            self.counters.epochs += 1
        self.epoch_pending = False
        self.intervals.append(interval)
        return interval

    def _set_phase(self, phase_time):
        self.phase_time = phase_time
        self.phase = phase_time & MASK48

    def _miss(self):
        self.misses += 1
        if self.misses >= MISS_LIMIT:
            return self._lose(None)
        return None

    def _lose(self, time):
        if self.state == LOCKED:
            self.counters.unlocks += 1
        self._restart(new_epoch=True)
        self.last_sync = time
        return None

    # gap of more than three sync periods
    def _holdover(self, time, gap, predicted, half, jump):
        config = self.config
        self.counters.holdovers += 1
        if gap > (min(config.continuity_window, CONTINUITY_MAX) << 16):
            return self._lose(time)

        # A coast over more than 2**17 periods loses lock, because the correlation
        # engines stay exact only for jumps below 2**18 pulses.
        if gap > (self.period << COAST_SHIFT):
            return self._lose(time)

        count = (gap + half) // predicted
        error = gap - count * predicted
        if abs(error) > jump:
            self.counters.phase_jumps += 1
            return self._lose(time)

        # numbering kept, no interval over the gap itself
        self._set_phase(self.phase_time + count * predicted + (error >> config.alpha_shift))
        self.index = self.index + count * config.decimation
        self.next_index = self.index + 1
        self.good = 0
        self.misses = 0
        return None


@dataclass
class Rebased:
    index: int
    phase: int
    unlocked: bool = False
    saturated: bool = False
    new_epoch: bool = False


def rebase(time, interval):
    """Pulse index and phase of integer tick time `time` in `interval`."""
    x = ((time << 16) - interval.start_time) & MASK48
    if x & SIGN48:
        return Rebased(index=time & MASK32, phase=0, unlocked=True)
    y = (x * interval.reciprocal) >> RECIP_SHIFT
    offset = y >> 16
    phase = y & 0xFFFF
    saturated = False
    if offset >= interval.span:
        offset = interval.span - 1
        phase = 0xFFFF
        saturated = True
    return Rebased(index=interval.start_index + offset, phase=phase, saturated=saturated)


@dataclass
class IntervalRing:
    """The lane's view of the intervals, walked forward in time order."""
    depth: int = 16
    entries: list = field(default_factory=list)
    epoch_used: bool = False

    def push(self, interval):
        self.entries.append(interval)
        if len(self.entries) > self.depth:
            self.entries.pop(0)
            self.epoch_used = False

    def newest_end(self):
        return self.entries[-1].end_time >> 16 if self.entries else None

    def lookup(self, time):
        """Rebase a released tag; entries that end at or before it are retired."""
        key = (time << 16) & MASK48
        while self.entries and signed48(key - self.entries[0].end_time) >= 0:
            self.entries.pop(0)
            self.epoch_used = False
        if not self.entries:
            return Rebased(index=time & MASK32, phase=0, unlocked=True)
        interval = self.entries[0]
        result = rebase(time, interval)
        if not result.unlocked and interval.new_epoch and not self.epoch_used:
            self.epoch_used = True
            result.new_epoch = True
        return result
