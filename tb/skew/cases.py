#!/usr/bin/env python3
"""Skew unit testbench cases: stimulus, the release rules and their checks."""

import argparse
import bisect
import random
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from tcspc_model.dpll import MASK32, MASK48, Dpll, DpllConfig
from tcspc_model.frontend import Laser, detector_tags
from tcspc_model.timebase import TICKS_PER_NS, TICKS_PER_US, ticks

OP_ITEM, OP_WRITE, OP_READ, OP_RESET = 1, 2, 3, 4
OP_INTERVAL, OP_SELECT, OP_BASE, OP_END, OP_LOSS = 6, 7, 8, 9, 10

LANE = 1
BLOCK_DELAYS, BLOCK_LANES = 0x02, 0x04
HOLDOVER_WAIT, LATENCY_BOUND, LATE, FULL, UNLOCKED, RELEASED = 0x00, 0x04, 0x08, 0x0C, 0x10, 0x14
LOSS_SPANS = 0x18
LOSS_BEGIN, LOSS_END = 1, 2
DEFAULT_WAIT = 8_826_880
PLAN_WAIT = 6_993_920
DEFAULT_LATENCY = 4_096_000
LATENCY_LIMIT = 6_144_000
DELAY_MAX = (1 << 19) - 1

# 90 MHz core cycles against 8 ns / 8192 ticks
CYCLE_NUMERATOR, CYCLE_DENOMINATOR = 102_400, 9
SYNC_LATENCY = 2            # sync item to sync_valid
BEAT_LATENCY = 12           # release to lane beat
FIFO_DEPTH = 512
FIFO_EXTRA = 4              # three slots and the head
RESET_QUIET = 15
LOOP_CYCLES = 40            # sync arrival to interval strobe


def ticks_at(cycle):
    return cycle * CYCLE_NUMERATOR // CYCLE_DENOMINATOR


def cycle_at(relative_ticks):
    return -(-relative_ticks * CYCLE_DENOMINATOR // CYCLE_NUMERATOR)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


@dataclass
class Item:
    cycle: int
    close: bool
    kind: int
    channel: int            # local channel
    time: int               # absolute ticks


@dataclass
class Tag:
    cycle: int              # item cycle
    channel: int            # global channel
    time: int               # corrected, 32 bits
    absolute: int           # corrected, unwrapped


class Scenario:
    def __init__(self, name, purpose, base, rules=(), seed=1):
        self.name = name
        self.purpose = purpose
        self.base = base
        self.rules = list(rules)
        self.rng = random.Random(seed)
        self.records = [(0, OP_BASE, base & MASK32, 0, 0, 0, 0, 0)]
        self.register_cycles = set()
        self.items = []
        self.item_cycles = set()
        self.delays = [[(0, 0)] for _ in range(16)]          # (from cycle, delay)
        self.select = [(0, 0)]
        self.waits = [(0, DEFAULT_WAIT)]
        self.latencies = [(0, DEFAULT_LATENCY)]
        self.strobes = []                                      # after_loss cycles
        self.intervals = []                                    # (cycle, Interval)
        self.resets = []                                       # (first, last) cycles
        self.reads = []                                        # (cycle, block, address, want)
        self.notes = {}
        self.end = 0

    # register port, one access a cycle
    def free_cycle(self, cycle):
        while cycle in self.register_cycles:
            cycle += 1
        self.register_cycles.add(cycle)
        return cycle

    def write(self, cycle, block, address, value):
        cycle = self.free_cycle(cycle)
        self.records.append((cycle, OP_WRITE, block, address, value & MASK32, 0, 0, 0))
        if block == BLOCK_DELAYS and address < 0x40 and address % 4 == 0:
            self.delays[address // 4].append((cycle + 1, value & DELAY_MAX))
        elif block == BLOCK_LANES and address == 0x40 * LANE + HOLDOVER_WAIT:
            self.waits.append((cycle + 1, value & MASK32))
        elif block == BLOCK_LANES and address == 0x40 * LANE + LATENCY_BOUND:
            self.latencies.append((cycle + 1, min(value & MASK32, LATENCY_LIMIT)))
        return cycle

    def read(self, cycle, block, address, want=None):
        cycle = self.free_cycle(cycle)
        self.records.append((cycle, OP_READ, block, address, 0, 0, 0, 0))
        self.reads.append((cycle, block, address, want))
        return cycle

    def set_delay(self, cycle, channel, value):
        return self.write(cycle, BLOCK_DELAYS, 4 * channel, value)

    def set_select(self, cycle, channel):
        self.records.append((cycle, OP_SELECT, channel, 0, 0, 0, 0, 0))
        self.select.append((cycle, channel))

    def loss(self, cycle):
        self.records.append((cycle, OP_LOSS, 0, 0, 0, 0, 0, 0))
        self.strobes.append(cycle)

    def reset(self, cycle, length=4):
        self.records.append((cycle, OP_RESET, length, 0, 0, 0, 0, 0))
        self.resets.append((cycle, cycle + length))
        for channel in range(16):
            self.delays[channel].append((cycle, 0))
        self.waits.append((cycle, DEFAULT_WAIT))
        self.latencies.append((cycle, DEFAULT_LATENCY))

    def interval(self, cycle, interval):
        self.records.append((cycle, OP_INTERVAL, interval.start_index, interval.start_time & MASK48,
                             interval.end_time & MASK48, interval.reciprocal, interval.span,
                             int(interval.new_epoch)))
        self.intervals.append((cycle, interval))

    def item(self, cycle, close, kind, channel, time):
        self.records.append((cycle, OP_ITEM, int(close), kind, channel, time & MASK32, 0, 0))
        self.items.append(Item(cycle, close, kind, channel, time))
        self.item_cycles.add(cycle)

    def finish(self, cycle):
        self.end = cycle
        self.records.append((cycle, OP_END, 0, 0, 0, 0, 0, 0))

    def stimulus(self):
        records = sorted(self.records, key=lambda r: (r[0], r[1] == OP_END))
        return "".join(f"{r[0]} {r[1]} " + " ".join(f"{v:x}" for v in r[2:]) + "\n"
                       for r in records)

    # settings in force at a cycle
    @staticmethod
    def at(history, cycle):
        value = history[0][1]
        for since, setting in history:
            if since <= cycle:
                value = setting
        return value

    def mirror(self, cycle):
        return ((self.base + ticks_at(cycle)) & MASK32) >> 13 << 13

    def after_reset(self, cycle):
        return not any(cycle < first for first, _ in self.resets)

    def tags(self):
        """Detector and sync tags as the unit should see them, split by the sync select."""
        detected, syncs = [], []
        for item in self.items:
            if item.close or item.kind != 0:
                continue
            if any(first <= item.cycle < last for first, last in self.resets):
                continue
            channel = 4 * LANE + item.channel
            delay = self.at(self.delays[channel], item.cycle)
            tag = Tag(item.cycle, channel, (item.time + delay) & MASK32, item.time + delay)
            if self.at(self.select, item.cycle) == channel:
                syncs.append(tag)
            else:
                detected.append(tag)
        return detected, syncs


# board side

def frames_of(tags, begin, end, rng, latency_us=(0.3, 1.0), frame_ticks=TICKS_PER_US):
    """Frames of one link as (close, tags, arrival), closed at 60 tags or 1 us, empty frames
    when idle. `tags` holds (absolute time, local channel, kind) in time order. A frame
    arrives at most 1 us after its close, so that every tag reaches the unit within the
    default latency bound of its time and no loss span opens."""
    frames = []
    opened = begin
    position = 0
    arrival = begin
    while opened < end:
        close = opened + frame_ticks
        body = []
        while position < len(tags) and tags[position][0] < close:
            if len(body) == 60 and tags[position][0] > body[-1][0]:
                close = body[-1][0] + 1
                break
            body.append(tags[position])
            position += 1
        arrival = max(arrival + (len(body) + 1) * 12, close + int(rng.uniform(*latency_us) * TICKS_PER_US))
        frames.append((close, body, arrival))
        opened = close
    return frames


def send_frames(scenario, frames, after=0):
    """Items one a cycle, each frame from its arrival on."""
    cycle = after
    for close, body, arrival in frames:
        cycle = max(cycle, cycle_at(arrival - scenario.base))
        for time, channel, kind in body:
            scenario.item(cycle, False, kind, channel, time)
            cycle += 1
        scenario.item(cycle, True, 0, 0, close)
        cycle += 1
    return cycle


def laser(frequency, start, duration_us):
    model = Laser(frequency, drift_ppm_per_ms=1.0, wander_ppm=1.0, wander_period_us=150,
                  start_ns=start / TICKS_PER_NS)
    return model.pulses(start + ticks(us=duration_us))


def detector_stream(pulses, rates, seed, decay_ns=2.0):
    rng = np.random.default_rng(seed)
    tags = []
    for channel, rate in enumerate(rates):
        if rate:
            found = detector_tags(pulses, channel, rate, rng, decay_ns=decay_ns, jitter_ps=30)
            tags += [(int(t), channel, 0) for t in found.times]
    return sorted(tags)


def publish_loop(scenario, pulses, decimation, missed=(), hold=None, burst_spacing=8,
                 sync_latency=1.6 * TICKS_PER_US, loop_cycles=LOOP_CYCLES):
    """Intervals of the reference loop on the laser's syncs, each published LOOP_CYCLES
    after its sync's frame reached the core. `hold` = (from, to) cycles withholds the
    intervals of that span and then publishes them every `burst_spacing` cycles."""
    picked = pulses.numbers % decimation == 0
    times = np.floor(pulses.times[picked]).astype(np.int64)
    keep = np.ones(len(times), bool)
    for first, count in missed:
        keep[first:first + count] = False
    dpll = Dpll(DpllConfig(decimation=decimation))
    done = 0
    held = []
    for time in times[keep]:
        arrival = (int(time) // TICKS_PER_US + 1) * TICKS_PER_US + int(sync_latency)
        done = max(done, cycle_at(arrival - scenario.base)) + loop_cycles
        interval = dpll.sync(int(time))
        if interval is None:
            continue
        if hold and hold[0] <= done < hold[1]:
            held.append(interval)
            continue
        if held:
            for number, waiting in enumerate(held):
                scenario.interval(hold[1] + number * burst_spacing, waiting)
            done = max(done, hold[1] + len(held) * burst_spacing)
            held = []
        scenario.interval(done, interval)
    return dpll


def program(scenario, cycle, delays=None, wait=None, latency=None):
    for channel, delay in (delays or {}).items():
        cycle = scenario.set_delay(cycle, channel, delay) + 1
    if wait is not None:
        cycle = scenario.write(cycle, BLOCK_LANES, 0x40 * LANE + HOLDOVER_WAIT, wait) + 1
    if latency is not None:
        cycle = scenario.write(cycle, BLOCK_LANES, 0x40 * LANE + LATENCY_BOUND, latency) + 1
    return cycle


def read_counters(scenario, cycle):
    for offset in (LATE, FULL, UNLOCKED, RELEASED, LOSS_SPANS):
        cycle = scenario.read(cycle, BLOCK_LANES, 0x40 * LANE + offset) + 1
    return cycle


def standard(name, purpose, rates, duration_us=120, seed=1, base=None, delays=None,
             wait=None, latency=None, select=0, frequency=80.0, decimation=64, rules=(),
             missed=(), hold=None, extra=None, frame_latency=(0.3, 1.0), slow_sync=False):
    """A laser run: detector tags on the lane's link, the loop's intervals published as the
    DPLL would, registers programmed first."""
    rng = random.Random(seed)
    base = rng.randrange(1 << 31) if base is None else base
    scenario = Scenario(name, purpose, base, rules, seed)
    start = base + ticks(us=4)
    cycle = program(scenario, 10, delays, wait, latency)
    scenario.set_select(cycle, select)
    pulses = laser(frequency, start, duration_us)
    stream = detector_stream(pulses, rates, seed)
    if extra:
        stream = sorted(stream + extra(scenario, pulses))
    # empty frames go on after the last tag, as a live board sends them
    tail = ticks(us=duration_us) + (wait or DEFAULT_WAIT) + ticks(us=3)
    frames = frames_of(stream, start, start + tail, rng, frame_latency)
    last = send_frames(scenario, frames, cycle + 2)
    scenario.notes["pulses"] = pulses
    scenario.notes["frames"] = frames
    if slow_sync:
        publish_loop(scenario, pulses, decimation, missed, hold, sync_latency=3.0 * TICKS_PER_US,
                     loop_cycles=48)
    else:
        publish_loop(scenario, pulses, decimation, missed, hold)
    # the tags after the last interval leave once the holdover wait has passed them
    end = max(last, max((c for c, _ in scenario.intervals), default=0)) + 200
    end = read_counters(scenario, end)
    scenario.finish(end + 20)
    return scenario


# cases

def case_time_order():
    return standard("time_order_four_channels_with_delays",
                    "four channels at 2 to 15 Mtag/s with delays of 0 to 0.51 us, in time order",
                    [15.0, 2.0, 8.0, 0.3], duration_us=150, seed=2,
                    delays={4: 0, 5: 300_000, 6: 12_345, 7: DELAY_MAX},
                    rules=["all_released", "locked_while_loop_runs", "beats_carry_bound"])


def case_time_wrap():
    return standard("time_order_across_the_time_wrap",
                    "the same across the 32-bit wrap of the tick time",
                    [10.0, 10.0, 5.0, 5.0], duration_us=120, seed=3,
                    base=(1 << 32) - ticks(us=60), delays={5: 100_000, 7: 400_000},
                    rules=["all_released", "locked_while_loop_runs", "beats_carry_bound"])


def case_sync_steering():
    def sync_tags(scenario, pulses):
        picked = pulses.numbers % 64 == 0
        return [(int(t) + 700, 2, 0) for t in pulses.times[picked]]

    scenario = standard("sync_tags_steered_to_the_loop",
                        "the lane's sync channel goes to sync_valid two cycles after its item, "
                        "with its delay, and never into a FIFO, until the selection moves to "
                        "another lane; overflow items are ignored",
                        [6.0, 6.0, 0.0, 6.0], duration_us=100, seed=4,
                        delays={6: 250_000, 4: 1000}, select=4 * LANE + 2,
                        extra=lambda s, p: sync_tags(s, p) + overflow_items(p),
                        rules=["all_released", "sync_steered", "beats_carry_bound"])
    later = scenario.items[2 * len(scenario.items) // 3].cycle
    quiet = next(c for c in range(later, later + 1000)
                 if not any(c + k in scenario.item_cycles for k in range(-6, 7)))
    scenario.set_select(quiet, 0)
    scenario.notes["moved"] = quiet
    return scenario


def overflow_items(pulses):
    times = pulses.times[::500]
    return [(int(t) + 3, 1, 1) for t in times]


def case_unlocked():
    scenario = standard("unlocked_after_holdover_wait",
                        "no loop: every tag leaves unlocked once mirror - wait passes it, "
                        "and no marker is sent", [8.0, 4.0, 4.0, 8.0], duration_us=80, seed=5,
                        wait=3 * TICKS_PER_US, rules=["all_released", "all_unlocked", "no_markers"])
    scenario.records = [r for r in scenario.records if r[1] != OP_INTERVAL]
    scenario.intervals = []
    return scenario


def case_loop_holdover():
    return standard("loop_holdover_gap",
                    "a 20 us gap in the intervals: tags in it leave unlocked after the wait, "
                    "markers stop, locked release resumes", [10.0, 10.0, 10.0, 10.0],
                    duration_us=150, seed=6, wait=5 * TICKS_PER_US, missed=[(60, 25)],
                    rules=["all_released", "unlocked_in_gap", "beats_carry_bound"])


def case_dead_link():
    """The link stops at 60 us for 40 us. Its bound follows the mirror less the latency
    bound, written as 20 us and so held at the 6.0 us limit, which keeps it, not
    newest_end, the limit of the markers."""
    scenario = standard("dead_link_bound_follows_mirror",
                        "a dead link's bound follows mirror_time - latency_bound + delay, with "
                        "the latency bound at its limit, and one loss span covers the silence",
                        [5.0, 5.0, 5.0, 5.0], duration_us=140, seed=7,
                        delays={4: 200_000, 5: 300_000, 6: 400_000, 7: 500_000},
                        latency=20 * TICKS_PER_US,
                        rules=["all_released", "dead_link_bound", "beats_carry_bound"])
    start = scenario.base + ticks(us=4)
    down_from, down_to = start + ticks(us=60), start + ticks(us=100)
    dropped = [i for i in scenario.items if down_from <= i.time < down_to]
    drop_items(scenario, down_from, down_to)
    first_lost = min(i.cycle for i in dropped)
    back = min(i.cycle for i in scenario.items if i.time >= down_to)
    scenario.notes["down"] = (first_lost + 360, back)
    scenario.notes["spans"] = [silent_span(scenario, down_from, down_to)]
    return scenario


def silent_span(scenario, down_from, down_to):
    """The loss span of a gap in the items: from the newest link time before it to the
    first close after it."""
    before = max(i.time for i in scenario.items if i.time < down_from)
    after = min(i.time for i in scenario.items if i.close and i.time >= down_to)
    return before, after


def drop_items(scenario, down_from, down_to):
    scenario.records = [r for r in scenario.records
                        if not (r[1] == OP_ITEM and down_from <= (r[5] - scenario.base) % (1 << 32)
                                + scenario.base < down_to)]
    scenario.items = [i for i in scenario.items if not down_from <= i.time < down_to]


def case_loss_spans():
    """An after_loss strobe before one frame, then a 10 us silence with the default
    latency bound. Each opens one span in every channel of the lane."""
    scenario = standard("loss_spans_after_strobe_and_silence",
                        "an after_loss strobe and a silent link each put one loss span into "
                        "every channel's FIFO, from the newest link time to the next close, "
                        "released in time order with the tags",
                        [4.0, 4.0, 4.0, 4.0], duration_us=120, seed=14,
                        delays={4: 0, 5: 100_000, 6: 250_000, 7: DELAY_MAX},
                        rules=["all_released", "locked_while_loop_runs", "beats_carry_bound"])
    start = scenario.base + ticks(us=4)
    spans = []

    # strobe in the free cycle before the first item of the frame after the one closing
    # near 40 us
    items = scenario.items
    number = next(n for n, i in enumerate(items) if i.close and i.time >= start + ticks(us=40))
    following = items[number + 1]
    closing = next(i for i in items[number + 1:] if i.close)
    scenario.loss(following.cycle - 1)
    spans.append((items[number].time, closing.time))

    down_from, down_to = start + ticks(us=70), start + ticks(us=80)
    drop_items(scenario, down_from, down_to)
    spans.append(silent_span(scenario, down_from, down_to))
    scenario.notes["spans"] = spans
    return scenario


def case_late():
    """Tags 40 us behind the released position, and a channel delay lowered by 0.4 us."""
    def behind(scenario, pulses):
        times = pulses.times[len(pulses.times) // 3::200][:12]
        return [(int(t), 3, 0) for t in times]

    scenario = standard("late_tags_dropped_and_counted",
                        "tags behind the released position are dropped and counted as late",
                        [8.0, 8.0, 8.0, 0.0], duration_us=120, seed=8, extra=behind,
                        delays={5: 450_000}, rules=["late_exact", "beats_carry_bound"])

    # move the channel 3 tags 40 us back, behind frames that are long gone
    moved = 0
    for number, record in enumerate(scenario.records):
        if record[1] == OP_ITEM and record[2] == 0 and record[4] == 3:
            earlier = (record[5] - ticks(us=40)) & MASK32
            scenario.records[number] = record[:5] + (earlier,) + record[6:]
            moved += 1
    for item in scenario.items:
        if not item.close and item.channel == 3:
            item.time -= ticks(us=40)
    scenario.notes["injected"] = moved

    # lower channel 5's delay half way, in a cycle without items
    middle = scenario.items[len(scenario.items) // 2].cycle
    quiet = next(c for c in range(middle, middle + 1000)
                 if not any(c + k in scenario.item_cycles for k in range(-6, 7)))
    scenario.set_delay(quiet, 5, 50_000)
    scenario.notes["lowered"] = quiet
    return scenario


def case_full():
    """Intervals withheld and a long wait, so a burst of 700 tags on one channel finds the
    FIFO full."""
    rng = random.Random(9)
    base = rng.randrange(1 << 31)
    scenario = Scenario("full_fifo_drops_and_counts",
                        "a burst of 700 tags on one channel fills its FIFO, the rest is "
                        "dropped and counted, everything kept leaves in order",
                        base, ["full_exact"], 9)
    cycle = program(scenario, 10, wait=30 * TICKS_PER_US)
    start = base + ticks(us=4)
    burst = [(start + 1000 + 13 * n, 2, 0) for n in range(700)]
    quiet = [(start + ticks(us=20) + 4000 * n, 0, 0) for n in range(50)]
    frames = frames_of(sorted(burst + quiet), start, start + ticks(us=30), rng)
    last = send_frames(scenario, frames, cycle + 2)
    end = read_counters(scenario, last + cycle_at(ticks(us=40)))
    scenario.finish(end + 20)
    scenario.notes["burst"] = len(burst)
    return scenario


def case_backlog():
    return standard("backlog_one_release_per_cycle_50mtag",
                    "50 Mtag/s on four channels, intervals withheld 8 us and then published: "
                    "one release a cycle until the backlog is gone, a bound on every beat",
                    [12.5, 12.5, 12.5, 12.5], duration_us=60, seed=10, wait=20 * TICKS_PER_US,
                    hold=(cycle_at(ticks(us=30)), cycle_at(ticks(us=38))),
                    rules=["all_released", "full_rate_backlog", "beats_carry_bound",
                           "locked_while_loop_runs"])


def case_missed(wait, name, purpose, rules):
    """80.05 MHz at D = 96 (1.199 us), two syncs lost, 56 Mtag/s on channel 1 with the largest
    delay. A sync frame arrives 3.0 us after its close, 4.0 us (the default latency bound)
    after its first tag, and the loop takes 48 cycles, while the detector frames arrive 0.2
    to 0.6 us after their close: the longest tag wait that two missed syncs can give."""
    return standard(name, purpose, [0.0, 56.0, 0.0, 0.0], duration_us=60, seed=11,
                    delays={5: DELAY_MAX}, wait=wait, frequency=80.05, decimation=96,
                    missed=[(30, 2)], frame_latency=(0.2, 0.6), slow_sync=True, rules=rules)


def case_registers():
    scenario = Scenario("lane_registers", "reset values, fields, masks, decode of both blocks",
                        0x1234_5678, ["registers"])
    cycle = 10
    for channel in range(16):
        cycle = scenario.read(cycle, BLOCK_DELAYS, 4 * channel, 0) + 1
    for lane in range(4):
        own = lane == LANE
        for offset, value in ((HOLDOVER_WAIT, DEFAULT_WAIT), (LATENCY_BOUND, DEFAULT_LATENCY)):
            cycle = scenario.read(cycle, BLOCK_LANES, 0x40 * lane + offset, value) + 1
        for offset in (LATE, FULL, UNLOCKED, RELEASED, LOSS_SPANS):
            want = 0 if own else 0x1000_0000 * lane + offset
            cycle = scenario.read(cycle, BLOCK_LANES, 0x40 * lane + offset, want) + 1
    for channel in range(16):
        cycle = scenario.write(cycle, BLOCK_DELAYS, 4 * channel, 0xFFF0_0000 | (channel * 4099)) + 1
    for channel in range(16):
        cycle = scenario.read(cycle, BLOCK_DELAYS, 4 * channel,
                              (0xFFF0_0000 | (channel * 4099)) & DELAY_MAX) + 1
    for lane in range(4):
        cycle = scenario.write(cycle, BLOCK_LANES, 0x40 * lane + HOLDOVER_WAIT, 0x100 + lane) + 1
        cycle = scenario.write(cycle, BLOCK_LANES, 0x40 * lane + LATENCY_BOUND, 0x200 + lane) + 1
        cycle = scenario.write(cycle, BLOCK_LANES, 0x40 * lane + LATE, 0xDEAD) + 1
    for lane in range(4):
        cycle = scenario.read(cycle, BLOCK_LANES, 0x40 * lane + HOLDOVER_WAIT, 0x100 + lane) + 1
        cycle = scenario.read(cycle, BLOCK_LANES, 0x40 * lane + LATENCY_BOUND, 0x200 + lane) + 1
        want = 0 if lane == LANE else 0x1000_0000 * lane + LATE
        cycle = scenario.read(cycle, BLOCK_LANES, 0x40 * lane + LATE, want) + 1

    # a latency bound above the limit is stored as the limit, a holdover wait is not limited
    beyond = (MASK32, LATENCY_LIMIT + 1, LATENCY_LIMIT, LATENCY_LIMIT - 1)
    for lane, value in enumerate(beyond):
        cycle = scenario.write(cycle, BLOCK_LANES, 0x40 * lane + LATENCY_BOUND, value) + 1
        cycle = scenario.write(cycle, BLOCK_LANES, 0x40 * lane + HOLDOVER_WAIT, value) + 1
    for lane, value in enumerate(beyond):
        cycle = scenario.read(cycle, BLOCK_LANES, 0x40 * lane + LATENCY_BOUND,
                              min(value, LATENCY_LIMIT)) + 1
        cycle = scenario.read(cycle, BLOCK_LANES, 0x40 * lane + HOLDOVER_WAIT, value) + 1
    for address in (0x40, 0x44, 0x80, 0xFC):
        cycle = scenario.read(cycle, BLOCK_DELAYS, address, 0) + 1
    for address in (0x1C, 0x3C, 0x40 * LANE + 0x1C):
        cycle = scenario.read(cycle, BLOCK_LANES, address, 0) + 1
    scenario.finish(cycle + 20)
    return scenario


def case_reset():
    scenario = standard("reset_in_traffic_and_first_cycle",
                        "a core reset in traffic empties the FIFOs and counters, nothing leaves "
                        "for 15 cycles, and an item in the first cycle after it is taken",
                        [10.0, 10.0, 10.0, 10.0], duration_us=80, seed=12, rules=["after_reset"])
    middle = next(i.cycle for i in scenario.items[len(scenario.items) // 2:]
                  if all(i.cycle + k in scenario.item_cycles for k in range(1, 6)))
    scenario.reset(middle, 4)

    # records that would fall inside the reset are left out
    inside = range(middle, middle + 4)
    scenario.records = [r for r in scenario.records
                        if not (r[0] in inside and r[1] in (OP_ITEM, OP_INTERVAL))]
    scenario.items = [i for i in scenario.items if i.cycle not in inside]
    return scenario


def build_scenarios():
    return [
        case_time_order(),
        case_time_wrap(),
        case_sync_steering(),
        case_unlocked(),
        case_loop_holdover(),
        case_dead_link(),
        case_loss_spans(),
        case_late(),
        case_full(),
        case_backlog(),
        case_missed(DEFAULT_WAIT, "two_missed_syncs_56mtag_raised_wait",
                    "two missed syncs at 56 Mtag/s on one channel with the wait at 8.62 us: "
                    "no drop, no unlocked tag, occupancy below 512",
                    ["all_released", "fifo_fits", "locked_while_loop_runs", "beats_carry_bound",
                     "no_unlocked_after_lock"]),
        case_missed(PLAN_WAIT, "two_missed_syncs_56mtag_short_wait",
                    "the same with the wait at 6.83 us: no drop, occupancy below 512",
                    ["all_released", "fifo_fits", "beats_carry_bound",
                     "count_unlocked_after_lock"]),
        case_registers(),
        case_reset(),
    ]


# results of a run

@dataclass
class RunLog:
    releases: list = field(default_factory=list)  # (cycle, marker, unlocked, channel, time)
    losses: list = field(default_factory=list)    # (cycle, unlocked, channel, time, kind)
    spans: list = field(default_factory=list)     # (cycle, loss span count)
    syncs: list = field(default_factory=list)     # (cycle, time)
    beats: list = field(default_factory=list)     # (cycle, marker, channel, flags, index, phase,
                                                  #  bound valid, bound index, bound phase)
    ends: list = field(default_factory=list)      # (cycle, valid, end)
    counts: list = field(default_factory=list)    # (cycle, late, full, unlocked, released)
    reads: list = field(default_factory=list)     # (cycle, block, address, data)
    unknown: list = field(default_factory=list)
    ended: bool = False


def parse_log(path):
    log = RunLog()
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split()
        if kind == "R":
            release = (int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]),
                       int(fields[4], 16))
            loss = int(fields[5])
            if loss:
                log.losses.append((release[0], release[2], release[3], release[4], loss))
            else:
                log.releases.append(release)
        elif kind == "L":
            log.spans.append((int(fields[0]), int(fields[1])))
        elif kind == "S":
            log.syncs.append((int(fields[0]), int(fields[1], 16)))
        elif kind == "B":
            log.beats.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3], 2),
                              int(fields[4], 16), int(fields[5], 16), int(fields[6]),
                              int(fields[7], 16), int(fields[8], 16)))
        elif kind == "N":
            log.ends.append((int(fields[0]), int(fields[1]), int(fields[2], 16)))
        elif kind == "C":
            log.counts.append(tuple(int(v) for v in fields))
        elif kind == "G":
            log.reads.append((int(fields[0]), int(fields[1]), int(fields[2], 16),
                              int(fields[3], 16)))
        elif kind == "X":
            log.unknown.append(int(fields[0]))
        elif kind == "E":
            log.ended = True
    return log


class Timeline:
    """Values logged on change, looked up by cycle."""

    def __init__(self, changes, initial):
        self.cycles = [c[0] for c in changes]
        self.values = [c[1:] for c in changes]
        self.initial = initial

    def at(self, cycle):
        position = bisect.bisect_right(self.cycles, cycle) - 1
        return self.values[position] if position >= 0 else self.initial


def last_valid_end(ends, cycle):
    """The newest end that was valid at or before `cycle`, with the cycle it was last
    valid, or None."""
    position = bisect.bisect_right(ends.cycles, cycle) - 1
    while position >= 0:
        valid, end = ends.values[position]
        if valid:
            return end
        position -= 1
    return None


def final_counts(log):
    return log.counts[-1][1:] if log.counts else (0, 0, 0, 0)


def check(scenario, log):
    errors = []
    if not log.ended:
        return ["the run did not reach its end record"]
    if log.unknown:
        errors.append(f"unknown outputs from cycle {log.unknown[0]}")

    reads = {(cycle, block, address): want for cycle, block, address, want in scenario.reads}
    for cycle, block, address, data in log.reads:
        want = reads.get((cycle - 1, block, address))
        if want is not None and data != want:
            errors.append(f"block {block:#x} offset {address:#04x} reads {data:#x}, "
                          f"expected {want:#x}")
    if len(log.reads) != len(scenario.reads):
        errors.append(f"{len(log.reads)} register reads answered of {len(scenario.reads)}")
    if "registers" in scenario.rules:
        return errors

    detected, syncs = scenario.tags()
    ends = Timeline(log.ends, (0, 0))
    errors += check_syncs(scenario, log, syncs)
    errors += check_releases(scenario, log, detected, ends)
    errors += check_counters(scenario, log)
    errors += check_losses(scenario, log)
    for rule in scenario.rules:
        errors += RULES[rule](scenario, log, detected, ends)
    return errors


def check_syncs(scenario, log, syncs):
    errors = []
    expected = [(tag.cycle + SYNC_LATENCY, tag.time) for tag in syncs
                if scenario.after_reset(tag.cycle)]
    if log.syncs != expected:
        for position, (seen, want) in enumerate(zip(log.syncs, expected)):
            if seen != want:
                errors.append(f"sync {position}: {seen}, expected {want}")
                break
        else:
            errors.append(f"{len(log.syncs)} sync tags put out, {len(expected)} expected")
    return errors


def check_releases(scenario, log, detected, ends):
    errors = []
    reset_at = scenario.resets[0][0] if scenario.resets else None

    # order, the marker rule and the two release conditions, loss entries as heads
    merged = sorted([r + (0,) for r in log.releases]
                    + [(c, 1, u, ch, t, k) for c, u, ch, t, k in log.losses])
    position = None
    for cycle, marker, unlocked, channel, time, loss in merged:
        bare = marker and not loss
        if position is not None and signed32(time - position) < (1 if bare else 0):
            errors.append(f"cycle {cycle}: release at {time:#x} behind the position {position:#x}")
            break
        position = time
        if reset_at is not None and reset_at <= cycle < scenario.resets[0][1] + 1:
            errors.append(f"cycle {cycle}: a release during reset")
        if bare:
            end = last_valid_end(ends, cycle)
            recent = any(ends.at(cycle - k)[0] for k in range(0, 5))
            if unlocked or not recent or end is None or signed32(time - end) >= 0:
                errors.append(f"cycle {cycle}: marker at {time:#x} with newest_end "
                              f"{ends.at(cycle)}")
                break
        elif unlocked:
            limit = scenario.mirror(cycle) - scenario.at(scenario.waits, cycle)
            if signed32(time - limit) >= 0:
                errors.append(f"cycle {cycle}: unlocked release of {time:#x} before mirror - "
                              f"wait passed it ({limit & MASK32:#x})")
                break
        else:
            end = last_valid_end(ends, cycle)
            if end is None or signed32(time - end) >= 0:
                errors.append(f"cycle {cycle}: locked release of {time:#x} with newest_end "
                              f"{ends.at(cycle)}")
                break

    # every detector tag once, with its channel and corrected time
    wanted = Counter((t.channel, t.time) for t in detected
                     if reset_at is None or t.cycle >= scenario.resets[0][1])
    seen = Counter((channel, time) for cycle, marker, _, channel, time in log.releases
                   if not marker and (reset_at is None or cycle >= scenario.resets[0][1]))
    extra = seen - wanted
    if extra:
        errors.append(f"{sum(extra.values())} releases of tags that were never sent, "
                      f"first {sorted(extra)[0]}")
    scenario.notes["missing"] = wanted - seen
    return errors


def check_counters(scenario, log):
    errors = []
    reset_at = scenario.resets[0][1] if scenario.resets else 0
    tags = [r for r in log.releases if not r[1] and r[0] >= reset_at]
    late, full, unlocked, released = final_counts(log)
    if released != len(tags) or unlocked != sum(1 for r in tags if r[2]):
        errors.append(f"counters say {released} released and {unlocked} unlocked, the bus "
                      f"shows {len(tags)} and {sum(1 for r in tags if r[2])}")
    missing = sum(scenario.notes["missing"].values())
    if late + full != missing:
        errors.append(f"{missing} tags never released against {late} late and {full} full")
    answers = {address - 0x40 * LANE: data for _, block, address, data in log.reads
               if block == BLOCK_LANES}
    for offset, value in ((LATE, late), (FULL, full), (UNLOCKED, unlocked), (RELEASED, released)):
        if offset in answers and answers[offset] != value:
            errors.append(f"register {offset:#04x} reads {answers[offset]}, the port shows {value}")
    return errors


def expected_spans(scenario):
    """Loss spans as the unit opens them, in link time: a strobe or a silence opens one
    at the newest item time, and the first close at or after the link bound ends it.
    A silence opens a span once the write stage has been free for two cycles and the
    mirror less the latency bound, three cycles old, is past the newest item time. The
    last span has no end when the link stays quiet to the end of the run."""
    events = [(i.cycle, "item", i) for i in scenario.items if i.close or i.kind == 0]
    events += [(c, "strobe", None) for c in scenario.strobes]
    events += [(first, "reset", None) for first, _ in scenario.resets]
    events.sort(key=lambda e: (e[0], e[1] != "reset"))
    spans = []
    tracking = opened = False
    newest = bound = last = None

    def dead(cycle):
        return (scenario.mirror(cycle) - scenario.at(scenario.latencies, cycle)) & MASK32

    def silence(before, after):
        nonlocal opened
        if tracking and not opened and after - before >= 5 \
                and signed32(dead(after) - newest) > 0:
            spans.append([newest, None])
            opened = True

    for cycle, kind, item in events:
        if kind == "reset":
            tracking = opened = False
            newest = bound = last = None
            continue
        if any(first <= cycle < end for first, end in scenario.resets):
            continue
        if last is not None:
            silence(last, cycle)
        last = cycle
        if kind == "strobe":
            if tracking and not opened:
                spans.append([newest, None])
                opened = True
            continue
        time = item.time & MASK32
        if item.close:
            limit = dead(cycle)
            if tracking and (not opened or signed32(bound - limit) > 0):
                limit = bound
            if signed32(time - limit) >= 0:
                if opened:
                    spans[-1][1] = time
                tracking, opened, bound = True, False, time
        if newest is None or not tracking or signed32(time - newest) >= 0:
            newest = time
    if last is not None:
        silence(last, scenario.end + 20)
    return [tuple(span) for span in spans]


def check_losses(scenario, log):
    """Per channel, loss entries leave as begin, end, begin, end, and where the case
    knows its spans, at exactly the span ends plus the channel delay. LOSS_SPANS counts
    the spans."""
    errors = []
    spans = expected_spans(scenario)
    noted = scenario.notes.get("spans")
    if noted is not None and [tuple(v & MASK32 for v in span) for span in noted] != \
            [span for span in spans if span[1] is not None]:
        errors.append(f"the stimulus gives spans {spans}, the case meant {noted}")
    reset_at = scenario.resets[0][1] if scenario.resets else 0
    count = log.spans[-1][1] if log.spans else 0
    answers = {address - 0x40 * LANE: data for _, block, address, data in log.reads
               if block == BLOCK_LANES}
    if LOSS_SPANS in answers and answers[LOSS_SPANS] != count:
        errors.append(f"LOSS_SPANS reads {answers[LOSS_SPANS]}, the port shows {count}")
    sync = scenario.at(scenario.select, scenario.end)
    for channel in range(4 * LANE, 4 * LANE + 4):
        got = [(kind, time) for cycle, _, c, time, kind in log.losses
               if c == channel and cycle >= reset_at]
        kinds = [kind for kind, _ in got]
        if kinds != ([LOSS_BEGIN, LOSS_END] * len(kinds))[:len(kinds)]:
            errors.append(f"channel {channel}: loss entries {kinds[:6]} do not alternate")
        delay = scenario.at(scenario.delays[channel], scenario.end)
        want = []
        for begin, end in ([] if channel == sync else spans):
            want.append((LOSS_BEGIN, (begin + delay) & MASK32))
            if end is not None:
                want.append((LOSS_END, (end + delay) & MASK32))
        # the begin of a span left open at the end may still wait in its FIFO
        if got != want and not (spans and spans[-1][1] is None and got == want[:-1]):
            errors.append(f"channel {channel}: loss entries "
                          f"{[(k, hex(t)) for k, t in got[:4]]}, expected "
                          f"{[(k, hex(t)) for k, t in want[:4]]}")
    if count != len(spans):
        errors.append(f"{count} loss spans counted, expected {len(spans)}")
    return errors


# rules

def rule_all_released(scenario, log, detected, ends):
    late, full, _, _ = final_counts(log)
    missing = scenario.notes["missing"]
    if missing or late or full:
        first = sorted(missing)[0] if missing else None
        return [f"{sum(missing.values())} tags not released (first {first}), {late} late, "
                f"{full} full"]
    return []


def rule_locked_while_loop_runs(scenario, log, detected, ends):
    """A tag that an interval covered for 64 cycles before it left must leave locked."""
    errors = []
    for cycle, marker, unlocked, channel, time in log.releases:
        if marker or not unlocked:
            continue
        end = last_valid_end(ends, cycle - 64)
        if end is not None and signed32(time - end) < 0:
            errors.append(f"cycle {cycle}: tag {time:#x} left unlocked, though newest_end "
                          f"{end:#x} passed it 64 cycles before")
            break
    return errors


def rule_no_unlocked_after_lock(scenario, log, detected, ends):
    first = min(i.start_time >> 16 for _, i in scenario.intervals)
    last = max(i.end_time >> 16 for _, i in scenario.intervals)
    late = [r for r in log.releases
            if r[2] and signed32(r[4] - first) >= 0 and signed32(r[4] - last) < 0]
    scenario.notes["unlocked after lock"] = len(late)
    if late and "no_unlocked_after_lock" in scenario.rules:
        return [f"{len(late)} tags after the first interval left unlocked, first at cycle "
                f"{late[0][0]}"]
    return []


def rule_all_unlocked(scenario, log, detected, ends):
    errors = []
    wait = scenario.at(scenario.waits, scenario.end)
    for cycle, marker, unlocked, channel, time in log.releases:
        if not marker and not unlocked:
            errors.append(f"cycle {cycle}: a locked release without a loop")
            break
        # Out within 1,000 cycles of the wait, since the link bound passes every tag
        # about 2 us after it.
        due = cycle_at((time - scenario.base) % (1 << 32) + wait + 8192)
        if cycle - due > 1000:
            errors.append(f"cycle {cycle}: tag {time:#x} was due at cycle {due}")
            break
    return errors


def rule_no_markers(scenario, log, detected, ends):
    markers = [r for r in log.releases if r[1]]
    return [f"{len(markers)} markers without a loop"] if markers else []


def rule_unlocked_in_gap(scenario, log, detected, ends):
    unlocked = [r for r in log.releases if r[2] and not r[1]]
    if not unlocked:
        return ["no tag left unlocked in the gap"]
    gap = [c for c, _ in scenario.intervals]
    longest = max(b - a for a, b in zip(gap, gap[1:]))
    start = next(a for a, b in zip(gap, gap[1:]) if b - a == longest)
    inside = [r for r in log.releases if r[1] and start + 200 < r[0] < start + longest]
    if inside:
        return [f"marker at cycle {inside[0][0]} while no interval came for {longest} cycles"]
    return []


def rule_dead_link(scenario, log, detected, ends):
    """While the link is down, markers stay at or behind mirror - latency bound + the
    smallest delay and keep up with it within 40 cycles."""
    errors = []
    down, back = scenario.notes["down"]
    latency = scenario.at(scenario.latencies, down)
    delay = min(scenario.at(scenario.delays[4 * LANE + k], down) for k in range(4))
    markers = [(c, t) for c, m, _, _, t in log.releases if m and down + 60 < c < back]
    if len(markers) < 100:
        return [f"only {len(markers)} markers while the link was down"]
    for cycle, time in markers:
        bound = (scenario.mirror(cycle) - latency + delay) & MASK32
        end = last_valid_end(ends, cycle)
        limit = bound if signed32(bound - (end - 1)) < 0 else (end - 1) & MASK32
        if signed32(time - bound) > 0:
            errors.append(f"cycle {cycle}: marker {time:#x} ahead of the dead link's bound "
                          f"{bound:#x}")
            break
        behind = signed32(limit - time)
        if behind > ticks_at(40) + 8192:
            errors.append(f"cycle {cycle}: marker {time:#x} {behind} ticks behind its limit")
            break
    return errors


def rule_late_exact(scenario, log, detected, ends):
    """The injected tags are all dropped, and every other dropped tag is one of channel 5,
    sent in the 0.4 us after its delay was lowered."""
    errors = []
    late, full, _, _ = final_counts(log)
    missing = scenario.notes["missing"]
    injected = Counter({key: n for key, n in missing.items() if key[0] == 4 * LANE + 3})
    if not scenario.notes["injected"] or sum(injected.values()) != scenario.notes["injected"]:
        errors.append(f"{sum(injected.values())} of {scenario.notes['injected']} injected tags "
                      "dropped")
    if full:
        errors.append(f"{full} full drops")
    lowered = scenario.notes["lowered"]
    window = [t for t in detected if t.channel == 4 * LANE + 1 and
              lowered <= t.cycle < lowered + cycle_at(ticks(us=3))]
    others = missing - injected
    allowed = Counter((t.channel, t.time) for t in window)
    if others - allowed:
        errors.append(f"dropped tags outside the lowered-delay window: {sorted(others - allowed)[:3]}")
    if not others:
        errors.append("lowering the delay dropped nothing, the case tests nothing")
    return errors


def rule_full_exact(scenario, log, detected, ends):
    late, full, _, _ = final_counts(log)
    burst = scenario.notes["burst"]
    kept = burst - full
    if late or not FIFO_DEPTH <= kept <= FIFO_DEPTH + FIFO_EXTRA + 2:
        return [f"{kept} of {burst} burst tags kept, {full} full, {late} late"]
    return []


def rule_full_rate_backlog(scenario, log, detected, ends):
    """From the first release after the withheld intervals until the backlog is gone,
    one tag leaves every cycle."""
    errors = []
    published = sorted(c for c, _ in scenario.intervals)
    gaps = [(b - a, a, b) for a, b in zip(published, published[1:])]
    _, held_from, released_from = max(gaps)
    tags = sorted(r[0] for r in log.releases if not r[1] and r[0] > released_from)
    if not tags:
        return ["nothing released after the withheld intervals"]
    first = tags[0]
    run = 1
    while run < len(tags) and tags[run] == first + run:
        run += 1
    # the backlog is every tag that arrived before the withheld intervals and that they cover
    covered = max(i.end_time >> 16 for c, i in scenario.intervals if c < released_from + 200)
    backlog = sum(1 for t in detected
                  if t.cycle < released_from and signed32(t.time - covered) < 0)
    backlog -= sum(1 for r in log.releases if not r[1] and r[0] < released_from and
                   signed32(r[4] - covered) < 0)
    scenario.notes["run"] = run
    scenario.notes["backlog"] = backlog
    if first - released_from > 30:
        errors.append(f"first release {first - released_from} cycles after the intervals")
    if run < backlog or backlog < 200:
        errors.append(f"{run} releases in a row against a backlog of {backlog}")
    markers = [r for r in log.releases if r[1] and first <= r[0] < first + run]
    if markers:
        errors.append(f"marker in the backlog at cycle {markers[0][0]}")
    return errors


def rule_fifo_fits(scenario, log, detected, ends):
    arrivals = sorted(t.cycle for t in detected if t.channel == 4 * LANE + 1)
    departures = sorted(r[0] for r in log.releases if not r[1] and r[3] == 4 * LANE + 1)
    events = sorted([(c, 1) for c in arrivals] + [(c, -1) for c in departures])
    level = peak = 0
    for _, step in events:
        level += step
        peak = max(peak, level)
    scenario.notes["peak"] = peak
    late, full, unlocked, _ = final_counts(log)
    errors = []
    if peak >= FIFO_DEPTH or full:
        errors.append(f"peak occupancy {peak}, {full} full drops")
    if peak < 300:
        errors.append(f"peak occupancy only {peak}, the case misses the wait budget")
    return errors


def rule_beats_carry_bound(scenario, log, detected, ends):
    """One beat per release, with the loss flags of its release, and every locked beat
    carries its own position as the lane bound."""
    errors = []
    releases = {r[0]: r[1:2] + (0,) for r in log.releases}
    releases.update({c: (1, kind) for c, _, _, _, kind in log.losses})
    for cycle, marker, channel, flags, index, phase, valid, bound_index, bound_phase in log.beats:
        source = releases.get(cycle - BEAT_LATENCY)
        if source is None or bool(source[0]) != bool(marker):
            errors.append(f"cycle {cycle}: a beat without its release")
            break
        loss = (flags >> 1 & 1) * LOSS_BEGIN + (flags & 1) * LOSS_END
        if loss != source[1]:
            errors.append(f"cycle {cycle}: beat flags {flags:05b} for a release with loss "
                          f"{source[1]}")
            break
        if not flags & 0b10000 and (not valid or (bound_index, bound_phase) != (index, phase)):
            errors.append(f"cycle {cycle}: beat at ({index:#x}, {phase:#06x}) with bound "
                          f"({bound_index:#x}, {bound_phase:#06x})")
            break
    tags = sum(1 for r in log.releases if not r[1])
    beats = sum(1 for b in log.beats if not b[1])
    if tags != beats:
        errors.append(f"{beats} tag beats for {tags} tag releases")
    return errors


def rule_sync_steered(scenario, log, detected, ends):
    _, syncs = scenario.tags()
    sent = {t.time for t in syncs}
    leaked = [r for r in log.releases if not r[1] and r[4] in sent]
    overflow = sum(1 for i in scenario.items if i.kind == 1)
    moved = scenario.notes["moved"]
    after = [t for t in detected if t.channel == 4 * LANE + 2 and t.cycle > moved]
    errors = []
    if len(syncs) < 50 or len(after) < 10:
        errors.append(f"{len(syncs)} sync tags, {len(after)} tags after the selection moved")
    if leaked:
        errors.append(f"{len(leaked)} sync tags released into the lane")
    if not overflow:
        errors.append("no overflow item sent")
    return errors


def rule_after_reset(scenario, log, detected, ends):
    errors = []
    first, last = scenario.resets[0]
    early = [r for r in log.releases if last <= r[0] < last + RESET_QUIET]
    if early:
        errors.append(f"release {early[0][0] - last} cycles after the reset ended")
    before = {(t.channel, t.time) for t in detected if t.cycle < first}
    stale = [r for r in log.releases if r[0] >= last and not r[1] and (r[3], r[4]) in before]
    if stale:
        errors.append(f"{len(stale)} tags from before the reset released after it")
    cleared = [c for c in log.counts if first <= c[0] <= last + 2]
    if not cleared or cleared[-1][1:] != (0, 0, 0, 0):
        errors.append("counters not cleared by the reset")
    taken = [t for t in detected if t.cycle == last]
    if taken and not any(r[4] == taken[0].time for r in log.releases):
        errors.append("the item in the first cycle after reset was not taken")
    if not taken:
        errors.append("no item in the first cycle after the reset")
    late, full, _, _ = final_counts(log)
    if scenario.notes["missing"] or late or full:
        errors.append(f"{sum(scenario.notes['missing'].values())} tags after the reset lost")
    return errors


RULES = {
    "all_released": rule_all_released, "locked_while_loop_runs": rule_locked_while_loop_runs,
    "all_unlocked": rule_all_unlocked, "no_markers": rule_no_markers,
    "unlocked_in_gap": rule_unlocked_in_gap, "dead_link_bound": rule_dead_link,
    "late_exact": rule_late_exact, "full_exact": rule_full_exact,
    "full_rate_backlog": rule_full_rate_backlog, "fifo_fits": rule_fifo_fits,
    "beats_carry_bound": rule_beats_carry_bound, "sync_steered": rule_sync_steered,
    "after_reset": rule_after_reset, "registers": lambda *args: [],
    "no_unlocked_after_lock": rule_no_unlocked_after_lock,
    "count_unlocked_after_lock": rule_no_unlocked_after_lock,
}


PLANTED_CASE = "time_order_four_channels_with_delays"


def planted(scenario):
    """Channel 7's delay is written 1,000 ticks higher than the checks assume."""
    lines = scenario.stimulus().splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[1] == str(OP_WRITE) and int(fields[2], 16) == BLOCK_DELAYS and \
                int(fields[3], 16) == 4 * 7:
            fields[4] = f"{int(fields[4], 16) - 1000:x}"
            lines[number] = " ".join(fields)
            return "\n".join(lines) + "\n"
    raise SystemExit("planted: no delay write to change")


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
        extra = []
        for key in ("peak", "run", "backlog", "unlocked after lock"):
            if key in scenario.notes:
                extra.append(f"{key} {scenario.notes[key]}")
        print(f"{'FAIL' if errors else 'PASS'} {scenario.name}"
              + (f" ({', '.join(extra)})" if extra else ""))
        for error in errors[:6]:
            print(f"     {error}")
        failed += bool(errors)
    print(f"{len(scenarios) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
