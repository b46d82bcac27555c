#!/usr/bin/env python3
"""Rebasing lane testbench cases: stimulus, reference run and checks."""

import argparse
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from tcspc_model.dpll import MASK32, MASK48, Dpll, DpllConfig, Interval, IntervalRing, signed48
from tcspc_model.frontend import Laser, detector_tags
from tcspc_model.timebase import TICKS_PER_US, ticks

OP_INTERVAL, OP_RELEASE, OP_RESET, OP_END = 1, 2, 4, 9

# 90 MHz core cycles against 8 ns / 8192 ticks
CYCLE_NUMERATOR, CYCLE_DENOMINATOR = 102_400, 9
LATENCY = 12                # release in to beat out
END_LATENCY = 3             # interval strobe to newest_end
RING_DEPTH = 16
UPDATE_CYCLES = 34          # one locked loop update


def ticks_at(cycle):
    return cycle * CYCLE_NUMERATOR // CYCLE_DENOMINATOR


def cycle_at(relative_ticks):
    return -(-relative_ticks * CYCLE_DENOMINATOR // CYCLE_NUMERATOR)


@dataclass
class Release:
    time: int
    channel: int = 0
    marker: bool = False
    unlocked: bool = False
    loss: int = 0               # 1 loss_begin, 2 loss_end, always with marker


@dataclass
class Expected:
    cycle: int                  # input cycle
    release: Release
    marker: bool
    unlocked: bool
    new_epoch: bool
    saturated: bool
    index: int
    phase: int
    optional: bool = False      # an unlocked marker, which may be left off the bus
    interval: Interval = None


class LaneModel:
    """The lane as the reference sees it, one input cycle at a time. `lost` collects the
    locked releases that come before the end of an interval dropped by a push, which the
    lane's ring check must report."""

    def __init__(self, lost):
        self.ring = IntervalRing(depth=RING_DEPTH)
        self.bound = None
        self.dropped = None
        self.lost = lost

    def push(self, interval):
        if len(self.ring.entries) >= self.ring.depth:
            self.dropped = self.ring.entries[0].end_time
        self.ring.push(interval)

    def check_dropped(self, item):
        key = (item.time << 16) & MASK48
        if self.dropped is None or signed48(key - self.dropped) >= 0:
            self.dropped = None
        elif not item.unlocked:
            self.lost.append(item.time & MASK32)

    def retire(self, time):
        key = (time << 16) & MASK48
        while self.ring.entries and signed48(key - self.ring.entries[0].end_time) >= 0:
            self.ring.entries.pop(0)
            self.ring.epoch_used = False

    def release(self, cycle, item):
        self.check_dropped(item)
        if item.unlocked:
            self.retire(item.time)
            return Expected(cycle, item, item.marker, True, False, False, item.time & MASK32, 0,
                            optional=item.marker and not item.loss)
        interval = None
        result = self.ring.lookup(item.time & MASK32)
        if not result.unlocked:
            interval = self.ring.entries[0]
            self.bound = (result.index & MASK48, result.phase)
        return Expected(cycle, item, item.marker, result.unlocked, result.new_epoch,
                        result.saturated, result.index & MASK48, result.phase,
                        optional=item.marker and result.unlocked and not item.loss,
                        interval=interval)

    def newest(self):
        end = self.ring.newest_end()
        return (end is not None, (end or 0) & MASK32)


@dataclass
class Scenario:
    name: str
    purpose: str
    records: list = field(default_factory=list)
    expected: list = field(default_factory=list)
    newest: dict = field(default_factory=dict)       # input cycle -> (valid, end) after it
    pushes: list = field(default_factory=list)       # (cycle, newest end after the push)
    resets: list = field(default_factory=list)       # (first cycle, last cycle) of reset
    rules: list = field(default_factory=list)
    ring_full_cycles: set = field(default_factory=set)
    lost: list = field(default_factory=list)

    def __post_init__(self):
        self.model = LaneModel(self.lost)
        self.cycle = 4

    def step(self, interval=None, item=None, cycle=None):
        """One input cycle: the release is taken before the interval that arrives with it."""
        cycle = self.cycle if cycle is None else max(cycle, self.cycle)
        if item is not None:
            self.records.append((cycle, OP_RELEASE, int(item.marker), int(item.unlocked),
                                 item.channel, item.time & MASK32, item.loss, 0))
            self.expected.append(self.model.release(cycle, item))
        if interval is not None:
            self.records.append((cycle, OP_INTERVAL, interval.start_index,
                                 interval.start_time & MASK48, interval.end_time & MASK48,
                                 interval.reciprocal, interval.span, int(interval.new_epoch)))
            self.model.push(interval)
            self.pushes.append((cycle, self.model.newest()))
        self.newest[cycle] = self.model.newest()
        self.cycle = cycle + 1
        return cycle

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def reset(self, cycles=4):
        first = self.cycle
        self.records.append((first, OP_RESET, cycles, 0, 0, 0, 0, 0))
        self.cycle += cycles
        self.resets.append((first, self.cycle))
        self.model = LaneModel(self.lost)
        for cycle in range(first, self.cycle):
            self.newest[cycle] = (False, 0)

    def visible_end(self, cycle):
        """newest_end as the skew unit sees it at `cycle`."""
        for back in range(END_LATENCY, END_LATENCY + 64):
            if cycle - back in self.newest:
                return self.newest[cycle - back]
        return (False, 0)

    def finish(self):
        self.idle(LATENCY + 8)
        self.records.append((self.cycle, OP_END, 0, 0, 0, 0, 0, 0))

    def stimulus(self):
        return "".join(f"{r[0]} {r[1]} " + " ".join(f"{v:x}" for v in r[2:]) + "\n"
                       for r in self.records)


# intervals

def chord(start_index, start_time, length, span, new_epoch=False, stretch=1.0):
    """An interval of `span` pulses over `length` Q.16 ticks. `stretch` above one makes
    the reciprocal large, as a filtered period slightly short of the chord's."""
    reciprocal = int((span << 67) // length * stretch)
    return Interval(start_index & MASK48, start_time & MASK48, (start_time + length) & MASK48,
                    min(reciprocal, (1 << 40) - 1), span, new_epoch)


def loop_intervals(frequency, decimation, duration_us, seed, start_us=5.0, missed=()):
    """Intervals of the reference loop, each with the cycle at which it is published."""
    laser = Laser(frequency, drift_ppm_per_ms=2.0, wander_ppm=2.0, wander_period_us=150,
                  start_ns=start_us * 1000)
    pulses = laser.pulses(ticks(us=start_us + duration_us))
    rng = np.random.default_rng(seed)
    picked = pulses.numbers % decimation == 0
    times = np.floor(pulses.times[picked] + rng.normal(0, 20.48, picked.sum())).astype(np.int64)
    keep = np.ones(len(times), bool)
    for miss in missed:
        first = int(np.searchsorted(times, ticks(us=miss["time_us"])))
        keep[first:first + miss["count"]] = False
    dpll = Dpll(DpllConfig(decimation=decimation))
    published = []
    done = 0
    for time in times[keep]:
        # syncs of one frame arrive together and the loop takes them one after another
        arrival = (int(time) // TICKS_PER_US + 1) * TICKS_PER_US + 2 * TICKS_PER_US
        done = max(done, cycle_at(arrival)) + UPDATE_CYCLES
        interval = dpll.sync(int(time))
        if interval is not None:
            published.append((done, interval))
    return laser, pulses, published


def skew_schedule(scenario, tags, published, holdover_wait, tag_latency=2 * TICKS_PER_US,
                  markers=True):
    """Release tags as the skew unit would: in time order, once newest_end passes them
    or the holdover wait expires, one a cycle, with markers in idle cycles."""
    pending = sorted(tags)
    position = 0
    strobes = dict(published)
    last_cycle = max(strobes) + 200 if strobes else 200
    if pending:
        last_cycle = max(last_cycle, cycle_at(pending[-1][0] + tag_latency + holdover_wait) + 10)
    released_time = -1
    marker_time = -1
    for cycle in range(scenario.cycle, last_cycle):
        now = ticks_at(cycle)
        valid, end = scenario.visible_end(cycle)
        item = None
        if position < len(pending) and pending[position][0] + tag_latency <= now:
            time, channel = pending[position]
            if valid and signed48((time - end) << 16) < 0:
                item = Release(time, channel)
            elif time + holdover_wait < now:
                item = Release(time, channel, unlocked=True)
            if item is not None:
                position += 1
                released_time = time
        if item is None and markers and valid:
            waiting = pending[position][0] if position < len(pending) else now - tag_latency
            bound = min(end - 1, waiting - 1)
            if bound > max(marker_time, released_time):
                item = Release(bound, marker=True)
                marker_time = bound
        scenario.step(strobes.get(cycle), item, cycle)
    return position == len(pending)


def lane_tags(laser, pulses, rate_mcps, seed, channels=(4, 5, 6, 7)):
    rng = np.random.default_rng(seed)
    tags = []
    for channel in channels:
        found = detector_tags(pulses, channel, rate_mcps / len(channels), rng, decay_ns=1.5,
                              jitter_ps=30)
        tags += [(int(t), channel) for t in found.times]
    return tags


def real_loop(name, purpose, frequency, decimation, rate_mcps, duration_us, seed, missed=(),
              holdover_wait=8 * TICKS_PER_US, rules=()):
    laser, pulses, published = loop_intervals(frequency, decimation, duration_us, seed,
                                              missed=missed)
    tags = lane_tags(laser, pulses, rate_mcps, seed + 100)
    scenario = Scenario(name, purpose, rules=list(rules))
    if not skew_schedule(scenario, tags, published, holdover_wait):
        raise SystemExit(f"{name}: the schedule left tags behind")
    scenario.finish()
    return scenario


# hand-made and random cases

def saturation_case():
    """Reciprocals 0.1 % large, as from a filtered period slightly short: tags in the last
    pulse of an interval saturate index and phase together."""
    scenario = Scenario("saturation_at_interval_end",
                        "a short filtered period clamps index and phase together",
                        rules=["saturated_at_end"])
    period = 12_800
    span = 64
    length = span * period << 16
    base = 0xFFF0_0000
    intervals = [chord(1000 + n * span, (base << 16) + n * length, length, span, n == 0,
                       stretch=1.001) for n in range(6)]
    for interval in intervals:
        scenario.step(interval)
    scenario.idle(2)
    for n, interval in enumerate(intervals[:-1]):
        start = interval.start_time >> 16
        for offset in (0, 5, period // 2, (span - 1) * period, span * period - 3000,
                       span * period - 40, span * period - 1):
            scenario.step(item=Release((start + offset) & MASK32, 8 + n % 4))
        scenario.step(item=Release((start + span * period - 1) & MASK32, marker=True))
    scenario.finish()
    return scenario


def before_start_case():
    """A holdover gap between two intervals, and ring overflow: both leave tags unlocked."""
    scenario = Scenario("before_interval_start_unlocked",
                        "tags in a gap of the chain and behind a dropped interval leave unlocked",
                        rules=["unlocked_in_gap"])
    period = 10_000
    span = 100
    length = span * period << 16
    first = chord(0, 50_000 << 16, length, span, True)
    second = chord(2 * span, (50_000 << 16) + 2 * length, length, span)
    scenario.step(first)
    scenario.step(second)
    scenario.idle(3)
    for time in (60_000, 1_000_000, 1_049_999, 1_050_000, 1_500_000, 2_040_000, 2_049_999,
                 2_050_000, 2_060_000, 3_100_000, 3_200_000):
        scenario.step(item=Release(time, 9))

    # seventeen intervals ahead of the releases drop the first one
    scenario.idle(4)
    start = 5_000_000
    chain = [chord(10_000 + n * span, (start << 16) + n * length, length, span)
             for n in range(RING_DEPTH + 1)]
    for interval in chain:
        scenario.step(interval)
    scenario.idle(3)
    for time in (start + 10, start + 999_999, start + 1_000_000, start + 1_500_000,
                 start + 17 * 1_000_000 - 1, start + 17 * 1_000_000):
        scenario.step(item=Release(time, 10))
    scenario.finish()
    return scenario


def bound_case():
    scenario = Scenario("markers_move_bound_unlocked_do_not",
                        "markers, loss markers and locked tags move the bound, unlocked beats "
                        "never do, and loss markers keep their channel and flag",
                        rules=["bound_moves"])
    period = 12_800
    span = 64
    length = span * period << 16
    for n in range(4):
        scenario.step(chord(500 + n * span, (100_000 << 16) + n * length, length, span, n == 0))
    scenario.idle(3)
    items = [Release(50_000, 4), Release(60_000, marker=True), Release(120_000, 5),
             Release(125_000, 5, marker=True, loss=1),
             Release(130_000, 6, unlocked=True), Release(140_000, marker=True),
             Release(150_000, 7, unlocked=True), Release(200_000, 4), Release(210_000, 5),
             Release(215_000, 5, marker=True, loss=2),
             Release(220_000, marker=True), Release(230_000, 6, unlocked=True),
             Release(240_000, 7, unlocked=True), Release(900_000, marker=True),
             Release(950_000, 4, unlocked=True),
             Release(960_000, 6, marker=True, unlocked=True, loss=1), Release(3_000_000, 5),
             Release(3_377_000, marker=True), Release(3_450_000, 6, marker=True, loss=2),
             Release(3_500_000, 6), Release(3_600_000, 7), Release(3_700_000, marker=True)]
    for item in items:
        scenario.step(item=item)
        scenario.step()
    scenario.finish()
    return scenario


def new_epoch_case():
    scenario = Scenario("new_epoch_on_first_beat",
                        "the first locked beat of a new-epoch interval carries the flag",
                        rules=["epoch_flags"])
    period = 12_800
    span = 64
    length = span * period << 16
    start = 1_000_000
    chain = [chord(100 + n * span, (start << 16) + n * length, length, span, n == 0)
             for n in range(3)]
    restart = 100 + 3 * span + 1000
    chain += [chord(restart + n * span, (start << 16) + (n + 4) * length, length, span, n == 0)
              for n in range(3)]
    restart += 3 * span + 500
    chain += [chord(restart + n * span, (start << 16) + (n + 8) * length, length, span, n == 0)
              for n in range(2)]
    for interval in chain:
        scenario.step(interval)
    scenario.idle(3)
    tick = span * period
    items = [
        # an unlocked tag first, then the flag on the first locked tag
        Release(start + 100, 4, unlocked=True), Release(start + 200, 5), Release(start + 300, 6),
        Release(start + tick + 10, 7),
        # a tag in the gap, then a marker takes the flag
        Release(start + 3 * tick + 50, 4), Release(start + 4 * tick + 10, marker=True),
        Release(start + 4 * tick + 20, 5), Release(start + 5 * tick + 20, 6),
        # the third epoch
        Release(start + 8 * tick + 5, 7), Release(start + 8 * tick + 6, 4),
    ]
    for item in items:
        scenario.step(item=item)
    scenario.finish()
    return scenario


def random_case(seed, name, purpose, wrap=False, rules=("bound_monotonic",)):
    """Random chains with holdover gaps, epochs and ring overflow, and random time-ordered
    releases with markers and unlocked flags."""
    rng = random.Random(seed)
    scenario = Scenario(name, purpose, rules=list(rules))
    time = ((1 << 32) - 60_000_000) if wrap else rng.randrange(1 << 31)
    index = (1 << 48) - 3_000_000 if wrap else rng.randrange(1 << 40)
    chain = []
    for _ in range(160):
        period = rng.choice((4096, 5000, 12_800, 100_000, 1_024_000))
        decimation = max(1, min(300, int(rng.uniform(614_400, 1_228_800) // period)))
        count = rng.choice((1, 1, 1, 1, 2, 3))
        span = count * decimation
        length = int(span * period * rng.uniform(0.9995, 1.0005) * 65536)
        new_epoch = rng.random() < 0.05
        stretch = rng.choice((1.0, 1.0, 1.0, 1.003, 0.997))
        if rng.random() < 0.03:
            # a holdover gap in the chain
            gap = rng.randrange(1, 4) * decimation
            time += (gap * period)
            index += gap
        if new_epoch:
            index += rng.randrange(1, 5000)
        chain.append(chord(index, time << 16, length, span, new_epoch, stretch))
        time += length >> 16
        index += span

    # releases are drawn across the chain and a little beyond
    first = chain[0].start_time >> 16
    last = (chain[-1].end_time >> 16) + 2_000_000
    if last < first:
        last += 1 << 32
    stops = [rng.randrange(first - 500_000, last) for _ in range(3200)]
    stops += [(rng.choice(chain).end_time >> 16) - rng.randrange(1, 3000) for _ in range(800)]
    stops = sorted(stop if stop >= first - 500_000 else stop + (1 << 32) for stop in stops)
    pushed = 0
    for number, stop in enumerate(stops):
        # intervals run ahead of the releases, once by more than the ring holds
        needed = next((n for n, i in enumerate(chain)
                       if signed48(((stop & MASK32) << 16) - i.end_time) < 0), len(chain))
        ahead = 20 if number == len(stops) // 2 else rng.choice((0, 0, 1, 2, 4, 8))
        lead = min(len(chain), needed + 1 + ahead)
        kind = rng.random()
        item = Release(stop & MASK32, rng.randrange(16), marker=kind < 0.15,
                       unlocked=0.15 <= kind < 0.22)
        while pushed < lead - 1:
            scenario.step(chain[pushed])
            pushed += 1
        if pushed < lead:
            # the last push shares its cycle with the release when the order cannot matter
            valid, end = scenario.model.newest()
            full = len(scenario.model.ring.entries) >= RING_DEPTH
            before = valid and signed48(((stop & MASK32) - end) << 16) < 0
            if rng.random() < 0.3 and not full and (before or item.unlocked):
                scenario.step(chain[pushed], item)
                pushed += 1
                continue
            scenario.step(chain[pushed])
            pushed += 1
        scenario.step(item=item)
        if rng.random() < 0.3:
            scenario.idle(rng.randrange(1, 4))
    scenario.finish()
    return scenario


def reset_case():
    scenario = Scenario("reset_in_traffic_and_first_cycle",
                        "a reset in mid-traffic empties the ring, then a release and an "
                        "interval in the first cycle after it",
                        rules=["after_reset"])
    period = 12_800
    span = 64
    length = span * period << 16
    chain = [chord(n * span, (200_000 << 16) + n * length, length, span, n == 0)
             for n in range(8)]
    for interval in chain[:4]:
        scenario.step(interval)
    scenario.idle(3)
    for n in range(20):
        scenario.step(item=Release(200_000 + 100_000 * n, 4 + n % 4))
    scenario.reset()
    scenario.step(chain[4], Release(200_000 + 2_100_000, 5))
    for n in range(20):
        scenario.step(item=Release(200_000 + 4 * 819_200 + 30_000 * (n + 1), 6))
    scenario.finish()
    return scenario


def build_scenarios():
    return [
        real_loop("real_loop_80mhz_tags_and_markers",
                  "80 MHz loop intervals, 40 Mtag/s on four channels, markers in idle cycles",
                  80, 64, 40.0, 160, seed=3, rules=["bound_monotonic"]),
        real_loop("real_loop_250mhz_back_to_back",
                  "250 MHz loop intervals at 80 Mtag/s, long runs of one release a cycle",
                  250, 200, 80.0, 100, seed=4, rules=["bound_monotonic", "back_to_back"]),
        real_loop("real_loop_holdover_gap",
                  "a 16 us sync outage: tags in it wait and leave unlocked, numbering kept",
                  80, 64, 20.0, 160, seed=5, missed=[{"time_us": 80, "count": 20}],
                  rules=["bound_monotonic", "some_unlocked"]),
        random_case(11, "random_chains_and_releases",
                    "random chains, gaps, epochs, overflow, markers and unlocked flags"),
        random_case(12, "random_across_time_and_index_wrap",
                    "the same near the 32-bit time wrap and the 48-bit index wrap", wrap=True,
                    rules=()),
        saturation_case(),
        before_start_case(),
        bound_case(),
        new_epoch_case(),
        reset_case(),
    ]


# results of a run

@dataclass
class RunLog:
    beats: list = field(default_factory=list)     # (cycle, marker, channel, flags, index, phase)
    bounds: list = field(default_factory=list)    # (cycle, valid, index, phase)
    ends: list = field(default_factory=list)      # (cycle, valid, end)
    unknown: list = field(default_factory=list)
    in_reset: list = field(default_factory=list)
    lost: list = field(default_factory=list)      # times reported by the ring check
    ended: bool = False


LOST_REPORT = re.compile(r"locked release at ([0-9a-f]+) after its interval left the ring")


def parse_log(path):
    log = RunLog()
    output = Path(path).with_suffix(".out")
    if output.is_file():
        log.lost = [int(found.group(1), 16)
                    for found in LOST_REPORT.finditer(output.read_text())]
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split()
        if kind == "B":
            cycle, marker, channel, flags, index, phase = fields
            log.beats.append((int(cycle), int(marker), int(channel), int(flags, 2),
                              int(index, 16), int(phase, 16)))
        elif kind == "D":
            log.bounds.append((int(fields[0]), int(fields[1]), int(fields[2], 16),
                               int(fields[3], 16)))
        elif kind == "N":
            log.ends.append((int(fields[0]), int(fields[1]), int(fields[2], 16)))
        elif kind == "X":
            log.unknown.append(int(fields[0]))
        elif kind == "Y":
            log.in_reset.append(int(fields[0]))
        elif kind == "E":
            log.ended = True
    return log


def flags_of(want):
    """Beat flags as the bench prints them: unlocked, new_epoch, saturated, loss_begin,
    loss_end from the top bit down."""
    return (int(want.unlocked) << 4) | (int(want.new_epoch) << 3) | (int(want.saturated) << 2) \
        | (int(want.release.loss == 1) << 1) | int(want.release.loss == 2)


def bound_at(log, cycle):
    """The bound shown from cycle on, as (valid, index, phase)."""
    shown = (0, 0, 0)
    for seen, valid, index, phase in log.bounds:
        if seen > cycle:
            break
        shown = (valid, index, phase)
    return shown


def in_reset(scenario, cycle):
    return any(first <= cycle < last + LATENCY for first, last in scenario.resets)


def check(scenario, log):
    errors = []
    if not log.ended:
        return ["the run did not reach its end record"]
    if log.unknown:
        errors.append(f"unknown outputs from cycle {log.unknown[0]}")
    if log.in_reset:
        errors.append(f"a beat during reset at cycle {log.in_reset[0]}")
    if log.lost != scenario.lost:
        errors.append(f"the ring check reported {len(log.lost)} locked releases after their "
                      f"interval left the ring, expected {len(scenario.lost)} "
                      f"({[hex(t) for t in log.lost[:3]]}, expected "
                      f"{[hex(t) for t in scenario.lost[:3]]})")

    # every beat at its fixed latency, field for field
    beats = {b[0]: b for b in log.beats}
    bound = (0, 0, 0)
    resets = [first for first, _ in scenario.resets]
    for want in scenario.expected:
        cycle = want.cycle + LATENCY
        if resets and resets[0] <= want.cycle:
            resets.pop(0)
            bound = (0, 0, 0)
        if any(want.cycle < first <= cycle for first, _ in scenario.resets):
            continue
        seen = beats.pop(cycle, None)
        if want.optional:
            if seen is not None and not (seen[1] and seen[3] & 0b10000):
                errors.append(f"cycle {cycle}: an unlocked marker put out as {seen}")
            continue
        expected = (cycle, int(want.marker),
                    seen[2] if want.marker and not want.release.loss and seen else
                    want.release.channel, flags_of(want), want.index, want.phase)
        if seen != expected:
            errors.append(f"cycle {cycle}: beat {describe(seen)}, expected {describe(expected)} "
                          f"for a release at {want.release.time:#x}")
        if not want.unlocked:
            bound = (1, want.index, want.phase)
        if bound_at(log, cycle) != bound:
            errors.append(f"cycle {cycle}: bound {bound_at(log, cycle)}, expected {bound}")
        if len(errors) > 8:
            break
    for cycle in sorted(beats):
        if not in_reset(scenario, cycle):
            errors.append(f"cycle {cycle}: a beat without a release, {describe(beats[cycle])}")
            break

    errors += check_newest(scenario, log)
    for rule in scenario.rules:
        errors += RULES[rule](scenario, log)
    return errors


def describe(beat):
    if beat is None:
        return "none"
    cycle, marker, channel, flags, index, phase = beat
    kind = "marker" if marker else f"channel {channel}"
    return f"({kind}, flags {flags:05b}, index {index:#x}, phase {phase:#06x})"


def check_newest(scenario, log):
    """newest_end shows a push three cycles after its strobe, and matches the reference
    whenever the reference has held its value for five cycles."""
    errors = []
    shown = {}
    state = (0, 0)
    position = 0
    for cycle in range(max(scenario.newest) + 1):
        while position < len(log.ends) and log.ends[position][0] <= cycle:
            state = log.ends[position][1:]
            position += 1
        shown[cycle] = (bool(state[0]), state[1] if state[0] else 0)

    def settled(cycle):
        want = scenario.newest.get(cycle)
        return want is not None and all(scenario.newest.get(cycle - k) == want for k in range(6))

    for cycle, newest in scenario.pushes:
        target = cycle + END_LATENCY
        held = all(scenario.newest.get(c) == newest for c in range(cycle, target + 1))
        if held and shown.get(target) != newest:
            errors.append(f"newest_end {shown.get(target)} three cycles after the push at "
                          f"cycle {cycle}, expected {newest}")
            break
    for cycle in sorted(scenario.newest):
        if settled(cycle) and shown.get(cycle) != scenario.newest[cycle]:
            errors.append(f"cycle {cycle}: newest_end {shown.get(cycle)}, the reference holds "
                          f"{scenario.newest[cycle]}")
            break
    return errors


# rules

def locked_beats(scenario):
    return [w for w in scenario.expected if not w.unlocked]


def rule_bound_monotonic(scenario, log):
    """No later beat is earlier than the bound: checked on the beats as put out."""
    position = None
    for cycle, marker, channel, flags, index, phase in log.beats:
        if flags & 0b10000:
            continue
        here = (index, phase)
        if position is not None and here < position:
            return [f"cycle {cycle}: beat {here} behind the bound {position}"]
        position = here
    return []


def rule_back_to_back(scenario, log):
    cycles = sorted(w.cycle for w in scenario.expected)
    run = longest = 1
    for a, b in zip(cycles, cycles[1:]):
        run = run + 1 if b == a + 1 else 1
        longest = max(longest, run)
    return [] if longest >= 30 else [f"longest run of releases only {longest} cycles"]


def rule_some_unlocked(scenario, log):
    unlocked = sum(1 for w in scenario.expected if w.unlocked and not w.release.unlocked)
    flagged = sum(1 for w in scenario.expected if w.release.unlocked)
    if not unlocked or not flagged:
        return [f"{unlocked} tags before an interval start, {flagged} by the holdover wait"]
    return []


def rule_saturated_at_end(scenario, log):
    """A tag in the last pulse of an interval reads start + span - 1 with phase 0xFFFF and
    the saturated flag, never one period early."""
    errors = []
    observed = {b[0]: b for b in log.beats}
    checked = 0
    for want in locked_beats(scenario):
        interval = want.interval
        start = interval.start_time >> 16
        offset = (want.release.time - start) & MASK32
        period = (((interval.end_time - interval.start_time) & MASK48) >> 16) // interval.span
        if offset < (interval.span - 1) * period + period // 2:
            continue
        seen = observed.get(want.cycle + LATENCY)
        if seen is None:
            errors.append(f"no beat for the tag at {want.release.time:#x}")
            continue
        _, _, _, flags, index, phase = seen
        if index != interval.start_index + interval.span - 1:
            errors.append(f"tag {offset} ticks into its interval reads index {index:#x}, "
                          f"expected {interval.start_index + interval.span - 1:#x}")
        elif want.saturated and (phase != 0xFFFF or not flags & 0b00100):
            errors.append(f"saturated tag with phase {phase:#06x}, flags {flags:05b}")
        checked += want.saturated
    if not checked:
        errors.append("no tag saturated, the case tests nothing")
    return errors


def rule_unlocked_in_gap(scenario, log):
    gap = [w for w in scenario.expected if w.unlocked and not w.release.unlocked]
    if len(gap) < 4:
        return [f"only {len(gap)} tags left unlocked by a gap or a dropped interval"]
    return []


def rule_bound_moves(scenario, log):
    """Bound changes happen exactly at the locked beats."""
    moves = [cycle for cycle, *_ in log.bounds]
    wanted = [w.cycle + LATENCY for w in locked_beats(scenario)]
    changed = []
    previous = None
    for want in locked_beats(scenario):
        here = (want.index, want.phase)
        if here != previous:
            changed.append(want.cycle + LATENCY)
        previous = here
    if moves != changed:
        return [f"bound moved at cycles {moves}, locked beats at {wanted}"]
    return []


def rule_epoch_flags(scenario, log):
    flagged = [w for w in scenario.expected if w.new_epoch]
    if len(flagged) != 3 or not any(w.marker for w in flagged):
        return ["the case does not flag three first beats, one of them a marker"]
    return []


def rule_after_reset(scenario, log):
    first, last = scenario.resets[0]
    errors = []
    stale = [b for b in log.beats if last <= b[0] < last + LATENCY]
    if stale:
        errors.append(f"a beat from before the reset at cycle {stale[0][0]}")
    if bound_at(log, last) != (0, 0, 0) and bound_at(log, last)[0]:
        errors.append("bound still valid after the reset")
    return errors


RULES = {
    "bound_monotonic": rule_bound_monotonic, "back_to_back": rule_back_to_back,
    "some_unlocked": rule_some_unlocked, "saturated_at_end": rule_saturated_at_end,
    "unlocked_in_gap": rule_unlocked_in_gap, "bound_moves": rule_bound_moves,
    "epoch_flags": rule_epoch_flags, "after_reset": rule_after_reset,
}


PLANTED_CASE = "real_loop_80mhz_tags_and_markers"


def planted(scenario):
    """One interval with its reciprocal 0.01 % high, the reference left as it was."""
    lines = scenario.stimulus().splitlines()
    strobes = [n for n, line in enumerate(lines) if line.split()[1] == str(OP_INTERVAL)]
    number = strobes[len(strobes) // 2]
    fields = lines[number].split()
    fields[5] = f"{int(fields[5], 16) * 10001 // 10000:x}"
    lines[number] = " ".join(fields)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("write", "check", "list"))
    parser.add_argument("folder", type=Path, nargs="?", default=Path("."))
    parser.add_argument("--planted", action="store_true",
                        help="check the planted run, which must fail")
    args = parser.parse_args()

    scenarios = build_scenarios()
    if args.command == "list":
        for scenario in scenarios:
            print(f"{scenario.name}: {scenario.purpose}")
        return 0
    if args.command == "write":
        args.folder.mkdir(parents=True, exist_ok=True)
        for scenario in scenarios:
            (args.folder / f"{scenario.name}.stim").write_text(scenario.stimulus())
            if scenario.name == PLANTED_CASE:
                (args.folder / "planted.stim").write_text(planted(scenario))
        print(" ".join(s.name for s in scenarios))
        return 0

    if args.planted:
        scenario = next(s for s in scenarios if s.name == PLANTED_CASE)
        errors = check(scenario, parse_log(args.folder / "planted.log"))
        print(f"{'FAIL' if errors else 'PASS'} planted ({'; '.join(errors[:2])})")
        return 1 if errors else 0

    failed = 0
    for scenario in scenarios:
        path = args.folder / f"{scenario.name}.log"
        errors = check(scenario, parse_log(path)) if path.is_file() else ["no log"]
        print(f"{'FAIL' if errors else 'PASS'} {scenario.name}")
        for error in errors[:6]:
            print(f"     {error}")
        failed += bool(errors)
    print(f"{len(scenarios) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
