"""Lanes: channel delay, sync steering and rebasing of released tags."""

import bisect
from dataclasses import dataclass, field

from .dpll import Dpll, DpllConfig, IntervalRing, MASK48, rebase, signed48
from .timebase import KIND_TAG, LINK_CHANNELS, MASK32, TICKS_PER_US

LOOP_LATENCY = 48 * 8 * 1024 * 1000 // 90_000   # 48 core cycles at 90 MHz, in ticks
AMBIGUOUS_MARGIN = 2 * TICKS_PER_US

# loss spans
LOSS_BEGIN, LOSS_END = 1, 2
CYCLE_TICKS = 102_400 / 9                   # one 90 MHz core cycle
ITEM_DELAY = TICKS_PER_US // 5              # CRC word to the skew unit's write stage, about
SILENT_MARGIN = 3 * TICKS_PER_US // 10      # silences this close to the bound may go either way
LATENCY_BOUND_RESET = 4 * TICKS_PER_US
LATENCY_BOUND_LIMIT = 6 * TICKS_PER_US       # LATENCY_BOUND stores at most 6.0 us


@dataclass
class Beat:
    channel: int            # global channel
    time: int               # corrected extended time
    index: int
    phase: int
    unlocked: bool = False
    saturated: bool = False
    new_epoch: bool = False
    ambiguous: bool = False
    interval: int = -1      # position of the interval that rebased it
    loss: int = 0           # LOSS_BEGIN or LOSS_END on a loss beat, which is a marker

    @property
    def marker(self):
        return self.loss != 0

    @property
    def loss_begin(self):
        return self.loss == LOSS_BEGIN

    @property
    def loss_end(self):
        return self.loss == LOSS_END

    def flags(self):
        return (self.unlocked | self.new_epoch << 1 | self.saturated << 2
                | (self.loss == LOSS_BEGIN) << 3 | (self.loss == LOSS_END) << 4)


@dataclass
class SyncTag:
    time: int               # corrected extended time
    arrival: int            # board time at which its frame was received


@dataclass
class LoopResult:
    syncs: list
    intervals: list         # Interval from the DPLL
    published: list         # board time of each interval
    ends: list              # extended end time of each interval, Q.16
    dpll: Dpll = None

    def epochs(self):
        """Numbering epoch of every interval, counted from 0."""
        numbers, epoch = [], -1
        for interval in self.intervals:
            epoch += interval.new_epoch
            numbers.append(epoch)
        return numbers


@dataclass
class LaneConfig:
    channel_delay: list = field(default_factory=lambda: [0] * 16)   # ticks
    sync_channel: int = 0
    holdover_wait: int = 20 * TICKS_PER_US
    latency_bound: int = LATENCY_BOUND_RESET

    def __post_init__(self):
        # the register stores a larger latency bound as its limit
        self.latency_bound = min(self.latency_bound, LATENCY_BOUND_LIMIT)


def steer(items_per_link, config):
    """Apply channel delays and split sync tags from detector tags per lane."""
    syncs, detected = [], []
    for link, items in enumerate(items_per_link):
        lane = []
        for item in items:
            if item.close or item.kind != KIND_TAG:
                continue
            channel = link * LINK_CHANNELS + item.channel
            corrected = item.time + config.channel_delay[channel]
            if channel == config.sync_channel:
                syncs.append(SyncTag(corrected, item.arrival))
            else:
                lane.append((corrected, channel, item.time))
        detected.append(lane)
    return syncs, detected


def run_loop(syncs, dpll_config=None):
    dpll = Dpll(dpll_config or DpllConfig())
    intervals, published, ends = [], [], []
    for sync in syncs:
        interval = dpll.sync(sync.time)
        if interval is None:
            continue
        here = (sync.time << 16) & MASK48
        ends.append((sync.time << 16) + signed48(interval.end_time - here))
        intervals.append(interval)
        published.append(sync.arrival + LOOP_LATENCY)
    return LoopResult(syncs, intervals, published, ends, dpll)


def rebase_lane(tags, loop, config):
    """Rebase one lane's tags, given as (corrected time, channel, raw time).

    Release timing is left out, because a channel's rebased tags do not depend on it.
    The holdover wait is the exception: a tag whose interval is published later than
    its own time plus the wait leaves unlocked.
    """
    ring = IntervalRing(depth=1 << 30)
    first = pushed = 0
    beats = []
    for corrected, channel, _ in sorted(tags):
        position = bisect.bisect_right(loop.ends, corrected << 16)
        if position == len(loop.ends):
            beats.append(Beat(channel, corrected, corrected & MASK32, 0, unlocked=True))
            continue
        # only a tag that the interval would rebase can change with release timing
        deadline = corrected + config.holdover_wait
        ambiguous = (abs(loop.published[position] - deadline) < AMBIGUOUS_MARGIN
                     and not rebase(corrected & MASK32, loop.intervals[position]).unlocked)
        if loop.published[position] > deadline:
            beats.append(Beat(channel, corrected, corrected & MASK32, 0, unlocked=True,
                              ambiguous=ambiguous))
            continue

        # retire by extended time, so a long quiet spell cannot alias across the wrap
        while first < position:
            if pushed > first:
                ring.entries.pop(0)
                ring.epoch_used = False
            first += 1
        pushed = max(pushed, first)
        while pushed <= position:
            ring.push(loop.intervals[pushed])
            pushed += 1
        result = ring.lookup(corrected & MASK32)
        beats.append(Beat(channel, corrected, result.index, result.phase, result.unlocked,
                          result.saturated, result.new_epoch, ambiguous,
                          -1 if result.unlocked else position))
    return beats


def run_lanes(items_per_link, config, dpll_config=None):
    syncs, detected = steer(items_per_link, config)
    loop = run_loop(syncs, dpll_config)
    lanes = [rebase_lane(tags, loop, config) for tags in detected]
    return loop, lanes


# loss spans and the link bound

@dataclass
class LossSpan:
    begin: int              # extended link time, before channel delays
    end: int = None         # None while the link stays silent
    ambiguous: bool = False


def item_times(items):
    """Board time at which each item reaches the skew unit's write stage, about: the
    frame's arrival, the read of its header and close, then one item a cycle."""
    times = []
    position = 0
    previous = None
    for item in items:
        position = position + 1 if item.arrival == previous else 0
        previous = item.arrival
        times.append(item.arrival + ITEM_DELAY + int(position * CYCLE_TICKS))
    return times


def loss_spans(items, latency_bound, tail=False):
    """Loss spans of one link as the skew unit opens them, in extended link time.

    The newest link time is that of the last tag or close. A span opens there when a
    frame follows lost frames (its after_loss strobe), or when the mirror less the
    latency bound passes it before the next item arrives. It ends at the first close at
    or after the link bound, which is the mirror less the latency bound while it is
    open. Nothing opens before the first close after reset. A silence that ends within
    SILENT_MARGIN of the bound gives an ambiguous span. With `tail`, the span that opens
    once the link falls silent after its last item is added.
    """
    spans = []
    tracking = opened = False
    newest = bound = None
    frame_start = True
    for item, seen in zip(items, item_times(items)):
        if tracking and not opened:
            slack = seen - latency_bound - newest
            if slack > -SILENT_MARGIN:
                spans.append(LossSpan(newest, ambiguous=slack < SILENT_MARGIN))
                opened = True
        if frame_start and item.after_loss and tracking and not opened:
            spans.append(LossSpan(newest))
            opened = True
        if item.close:
            limit = seen - latency_bound
            if tracking and not opened:
                limit = bound
            elif bound is not None:
                limit = max(limit, bound)
            if item.time >= limit:
                if opened:
                    spans[-1].end = item.time
                    spans[-1].ambiguous |= item.time - limit < SILENT_MARGIN
                tracking, opened, bound = True, False, item.time
        if item.close or item.kind == KIND_TAG:
            newest = item.time if newest is None or not tracking else max(newest, item.time)
        frame_start = item.close
    if tail and tracking and not opened:
        spans.append(LossSpan(newest))
    return spans


def span_counts(items, latency_bound):
    """Fewest and most loss spans that a link opens, the one after its last item
    included. An ambiguous span that is still open at the end counts as certain,
    because the silence after the last item opens one if it did not."""
    spans = loss_spans(items, latency_bound, tail=True)
    certain = [not span.ambiguous or (span is spans[-1] and span.end is None) for span in spans]
    return sum(certain), len(spans)


def late_possible(items, latency_bound):
    """True when a tag of the link may reach the skew unit after the mirror less the
    latency bound has passed its time, so that it can be dropped as late. The model
    then cannot say which tags the lane releases."""
    for item, seen in zip(items, item_times(items)):
        if not item.close and item.kind == KIND_TAG \
                and seen - latency_bound - item.time > -SILENT_MARGIN:
            return True
    return False


def link_bound(items, now, latency_bound):
    """The link bound at board time `now`: the last close, or the mirror less the
    latency bound where that is later. The few cycles in which the unit holds the bound
    at the newest link time, until a span's first entries are written, are left out."""
    close = None
    for item, seen in zip(items, item_times(items)):
        if seen > now:
            break
        if item.close:
            close = item.time if close is None else max(close, item.time)
    follow = now - latency_bound
    return follow if close is None else max(close, follow)


def loss_beats(items_per_link, loop, config):
    """Loss beats of every lane, rebased like tags: a loss_begin and a loss_end beat per
    span for every channel of the link except the sync channel, at the span's ends plus
    the channel delay. A span still open at the end of the items has only its begin.
    Loss beats are rebased on their own, so new_epoch is not predicted for them."""
    lanes = []
    for link, items in enumerate(items_per_link):
        entries = []
        ambiguous = set()
        for span in loss_spans(items, config.latency_bound):
            for local in range(LINK_CHANNELS):
                channel = link * LINK_CHANNELS + local
                if channel == config.sync_channel:
                    continue
                delay = config.channel_delay[channel]
                ends = [(span.begin, LOSS_BEGIN)]
                if span.end is not None:
                    ends.append((span.end, LOSS_END))
                for time, kind in ends:
                    entries.append((time + delay, channel, kind))
                    if span.ambiguous:
                        ambiguous.add((time + delay, channel, kind))
        entries.sort()
        beats = rebase_lane(entries, loop, config)
        for beat, entry in zip(beats, entries):
            beat.loss = entry[2]
            beat.new_epoch = False
            beat.ambiguous |= entry in ambiguous
        lanes.append(beats)
    return lanes
