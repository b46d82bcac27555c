#!/usr/bin/env python3
"""Correlation unit testbench cases: stimulus from model lane beats, and checks of every frame."""

import argparse
import bisect
import os
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

from tcspc_model import case as model_cases          # noqa: E402
from tcspc_model import correlation, lane, pairs       # noqa: E402

OP_BEAT, OP_WRITE, OP_READ, OP_RESET, OP_READY = 1, 2, 3, 4, 5
OP_SWAP, OP_ABANDON, OP_TOD, OP_END, OP_SETTLE, OP_PUBLISH = 6, 7, 8, 9, 10, 11

# registers of block 0x0600
CONTROL, GATE_A, GATE_B, STATUS = 0x00, 0x04, 0x08, 0x18
UNIT_STATUS, FRAMES = 0x3C, 0x5C
MAX32 = (1 << 32) - 1

FRAME_WORDS = 1059
HEADER_WORDS = 35
OUTCOMES = ("counted", "skipped", "loss", "break", "overrun", "forced")
BLOCK = 512
CLEAR_CYCLES = 512
CYCLE_TICKS = 1_024_000 / 90
HOLDOVER = 0x02

CASES = REPO / "tests" / "cases"


@dataclass
class Engine:
    a: int
    b: int
    gate_a: tuple = (0, 0xFFFF)
    gate_b: tuple = (0, 0xFFFF)
    planes_a: int = 1
    planes_b: int = 1
    stride: int = 1
    exact: bool = False         # every bin must equal the full pair count
    enable_at: int = None       # cycle of a late enable, else with the others

    def control(self, enable):
        return (int(enable) | self.a << 4 | self.b << 8 | (self.planes_a - 1) << 12
                | (self.planes_b - 1) << 16 | (self.stride - 1) << 20)

    @property
    def passes(self):
        return self.planes_a * self.planes_b

    @property
    def caps(self):
        return (1 << self.planes_a) - 1, (1 << self.planes_b) - 1


def gate_word(gate):
    return gate[0] | gate[1] << 16


@dataclass
class LaneBeat:
    cycle: int
    lane: int
    channel: int
    index: int
    phase: int
    marker: bool = False
    unlocked: bool = False
    new_epoch: bool = False
    saturated: bool = False
    loss_begin: bool = False
    loss_end: bool = False
    epoch: int = 0

    @property
    def flags(self):
        return (self.unlocked << 4 | self.new_epoch << 3 | self.saturated << 2
                | self.loss_begin << 1 | self.loss_end)

    @property
    def loss(self):
        return 1 if self.loss_begin else 2 if self.loss_end else 0

    @property
    def position(self):
        return (self.index, self.phase)


class Scenario:
    def __init__(self, name, purpose, engines, seed=1):
        self.name = name
        self.purpose = purpose
        self.engines = engines
        self.rng = random.Random(seed)
        self.records = []
        self.register_cycles = set()
        self.beats = []
        self.busy = [dict() for _ in range(4)]
        self.reads = []                     # (cycle, address)
        self.swap_requests = []
        self.abandons = []
        self.enables = {}
        self.unit_engines = 4
        self.notes = {}
        self.overruns = {}                  # engine: [(cycle, block mod 2,048)] of its overruns
        self.gaps = {}                      # engine: counted blocks on either side of a span
        self.aliases = {}                   # engine: [(block, B range silent, B hits 2^20 back)]
        self.cycle = 0

    # records
    def record(self, cycle, op, *values):
        values = list(values) + [0] * (6 - len(values))
        self.records.append((cycle, op, *values))

    def register(self, op, address, value=0, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        while cycle in self.register_cycles:
            cycle += 1
        self.register_cycles.add(cycle)
        self.record(cycle, op, address, value)
        return cycle

    def write(self, address, value, cycle=None):
        return self.register(OP_WRITE, address, value, cycle)

    def read(self, address, cycle=None):
        cycle = self.register(OP_READ, address, 0, cycle)
        self.reads.append((cycle, address))
        return cycle

    def setup(self, start=0):
        """Reset, the clear after it, then every engine's settings and its enable."""
        self.record(start + 2, OP_RESET, 8)
        self.cycle = start + 12 + CLEAR_CYCLES + 20
        for number, engine in enumerate(self.engines):
            base = 0x20 * number
            self.write(base + GATE_A, gate_word(engine.gate_a))
            self.write(base + GATE_B, gate_word(engine.gate_b))
            self.write(base + CONTROL, engine.control(False))
            self.cycle += 3
        for number, engine in enumerate(self.engines):
            if engine.enable_at is None:
                self.enables[number] = self.write(0x20 * number + CONTROL, engine.control(True))
        self.cycle = max(self.register_cycles) + 24
        return self.cycle

    def enable_late(self):
        for number, engine in enumerate(self.engines):
            if engine.enable_at is not None:
                self.enables[number] = self.write(0x20 * number + CONTROL, engine.control(True),
                                                  engine.enable_at)

    @property
    def mask(self):
        return (1 << len(self.engines)) - 1

    def swap(self, cycle, readout=True):
        self.swap_requests.append(cycle)
        self.record(cycle, OP_SWAP, self.mask if readout else 0)

    def abandon(self, cycle):
        self.abandons.append(cycle)
        self.record(cycle, OP_ABANDON)

    def tod_flags(self, cycle, flags):
        self.record(cycle, OP_TOD, flags)

    def ready(self, cycle, mode, percent=100):
        self.record(cycle, OP_READY, mode, percent)

    # lane buses
    def place(self, item):
        """Put a beat on its lane at its cycle or the first free one after it."""
        while item.cycle in self.busy[item.lane]:
            item.cycle += 1
        self.busy[item.lane][item.cycle] = item
        self.beats.append(item)
        return item

    def last_cycle(self):
        return max(max(busy, default=0) for busy in self.busy)

    def beat_records(self):
        for item in sorted(self.beats, key=lambda b: b.cycle):
            self.record(item.cycle, OP_BEAT, item.lane, int(item.marker) | item.flags << 1,
                        item.channel, item.index, item.phase)

    def finish(self):
        """Close the run: wait for the swaps and readouts, read the status words, end."""
        self.beat_records()
        last = max([r[0] for r in self.records], default=0) + 8
        self.record(last, OP_SETTLE)
        self.cycle = last + 2
        for number in range(len(self.engines)):
            self.read(0x20 * number + STATUS)
            self.cycle += 2
        self.read(UNIT_STATUS)
        self.cycle += 2
        self.read(FRAMES)
        self.cycle += 2
        self.record(self.cycle + 20, OP_END)

    def stimulus(self):
        records = sorted(self.records, key=lambda r: (r[0], r[1] in (OP_SETTLE, OP_END)))
        return "".join(f"{r[0]} {r[1]} " + " ".join(f"{v:x}" for v in r[2:]) + "\n"
                       for r in records)

    def lanes(self, after=None):
        """Beats of each lane in bus order, from cycle `after` on."""
        result = [[] for _ in range(4)]
        for item in sorted(self.beats, key=lambda b: b.cycle):
            if after is None or item.cycle > after:
                result[item.lane].append(item)
        return result


# beats from the model

def cycle_of(time, origin, first_cycle):
    return first_cycle + int((time - origin) / CYCLE_TICKS)


def lost_frame_spans(result):
    """Loss beats of every lane for the frames that the receivers dropped: a loss_begin
    at the last good close before each run of lost frames and a loss_end at the first
    good close after it, for every channel of the link but the sync channel."""
    config = model_cases.lane_config(result.case, result.front.sync_channel)
    lanes = []
    for number, (wire, receiver) in enumerate(zip(result.front.wires, result.receivers)):
        good = {frame.close for frame in receiver.frames}
        ends = []
        previous = None
        lost = False
        for frame in wire.frames:
            if frame.close in good and not frame.suppressed:
                if lost and previous is not None:
                    ends.append((previous, frame.close))
                previous, lost = frame.close, False
            else:
                lost = True
        entries = []
        for begin, end in ends:
            for channel in range(4 * number, 4 * number + 4):
                if channel != config.sync_channel:
                    delay = config.channel_delay[channel]
                    entries += [(begin + delay, channel, 1), (end + delay, channel, 2)]
        entries.sort()
        beats = lane.rebase_lane([(t, c, t) for t, c, _ in entries], result.loop, config)
        for beat, (_, _, kind) in zip(beats, entries):
            beat.loss = kind
        lanes.append(beats)
    return lanes


def model_beats(result, first_cycle):
    """LaneBeats of a model run at their board time on the core clock, with the loss
    beats of dropped frames merged into each lane in time order."""
    epochs = result.loop.epochs()
    per_lane = [[b for b in beats if not getattr(b, "loss", 0)] for beats in result.lanes]
    for number, extra in enumerate(lost_frame_spans(result)):
        per_lane[number] = sorted(per_lane[number] + extra,
                                  key=lambda b: (b.time, getattr(b, "loss", 0) == 1))
    origin = min(b.time for beats in per_lane for b in beats)
    items = []
    for number, beats in enumerate(per_lane):
        for beat in beats:
            items.append(LaneBeat(
                cycle_of(beat.time, origin, first_cycle), number, beat.channel,
                beat.index & ((1 << 48) - 1), beat.phase, marker=bool(getattr(beat, "loss", 0)),
                unlocked=beat.unlocked, new_epoch=beat.new_epoch, saturated=beat.saturated,
                loss_begin=getattr(beat, "loss", 0) == 1, loss_end=getattr(beat, "loss", 0) == 2,
                epoch=epochs[beat.interval] if beat.interval >= 0 else -1))
    return items, origin


def add_markers(scenario, items, step=8):
    """Place the beats and, in free cycles, markers that carry each lane's bound.

    A marker repeats the furthest position that any lane has reached in the lane's own
    numbering epoch, never beyond the lane's next locked beat.
    """
    for item in sorted(items, key=lambda b: (b.cycle, b.lane)):
        scenario.place(item)
    placed = sorted(items, key=lambda b: b.cycle)
    locked = [b for b in placed if not b.unlocked]
    end = max(b.cycle for b in placed)
    for number in range(4):
        own = [b for b in placed if b.lane == number]
        if not any(not b.unlocked for b in own):
            continue
        upcoming = [None] * (len(own) + 1)
        for position in range(len(own) - 1, -1, -1):
            upcoming[position] = own[position] if not own[position].unlocked \
                else upcoming[position + 1]
        furthest = {}
        pointer = 0
        following = 0
        bound = None
        epoch = None
        for cycle in range(own[0].cycle, end, step):
            while pointer < len(locked) and locked[pointer].cycle <= cycle:
                item = locked[pointer]
                furthest[item.epoch] = max(furthest.get(item.epoch, (0, 0)), item.position)
                pointer += 1
            while following < len(own) and own[following].cycle <= cycle:
                if not own[following].unlocked:
                    bound = own[following].position
                    epoch = own[following].epoch
                following += 1
            if bound is None or cycle in scenario.busy[number]:
                continue
            target = furthest.get(epoch, bound)
            ahead = upcoming[following]
            if ahead is not None:
                target = min(target, ahead.position)
            if target > bound:
                marker = LaneBeat(cycle, number, 4 * number, target[0], target[1], marker=True,
                                  epoch=epoch)
                scenario.busy[number][cycle] = marker
                scenario.beats.append(marker)
                bound = target


def tail(scenario, cycle, pulses=2048, count=16):
    """Move every lane's bound on by `pulses` after the data, so the last blocks complete.
    The markers wait until the last swap is published, which a readout can defer."""
    scenario.record(cycle, OP_PUBLISH)
    cycle += 4
    tops = {}
    for item in scenario.beats:
        if not item.unlocked:
            tops[item.lane] = max(tops.get(item.lane, (0, 0)), item.position)
    top = max(index for index, _ in tops.values())
    epoch = max(b.epoch for b in scenario.beats if not b.unlocked)
    for step in range(1, count + 1):
        for number in range(4):
            scenario.place(LaneBeat(cycle + 4 * step, number, 4 * number,
                                    top + step * pulses // count, 0, marker=True, epoch=epoch))
    return cycle + 4 * count + 4


def check_monotonic(scenario):
    for number, beats in enumerate(scenario.lanes()):
        position = None
        for item in beats:
            if item.unlocked:
                continue
            if position is not None and item.position < position:
                raise ValueError(f"{scenario.name}: lane {number} goes back at cycle {item.cycle}")
            position = item.position


def engines_of(case, settings, count):
    engines = []
    for number, pair in enumerate(case["correlation"]["pairs"][:count]):
        options = dict(settings[number % len(settings)])
        engines.append(Engine(pair["a"], pair["b"], tuple(pair.get("gate_a", (0, 0xFFFF))),
                              tuple(pair.get("gate_b", (0, 0xFFFF))), **options))
    return engines


def from_case(name, purpose, settings, count, swaps_us=None, case_name=None, edits=None,
              ready=None, holdover_us=None):
    case = model_cases.load(CASES / f"{case_name or name}.json")
    if edits:
        case = edits(case)
    result = model_cases.run_case(case, downstream=False)
    scenario = Scenario(name, purpose, engines_of(case, settings, count))
    first = scenario.setup()
    items, origin = model_beats(result, first)
    add_markers(scenario, items)
    scenario.enable_late()
    if ready:
        scenario.ready(first, *ready)
    if holdover_us is not None:
        scenario.tod_flags(cycle_of(holdover_us * 1_024_000, origin, first), 0x03)

    duration = case["duration_us"]
    last = scenario.last_cycle()
    for swap_us in case.get("histogram", {}).get("swap_us", []) if swaps_us is None else swaps_us:
        if swap_us < duration:
            scenario.swap(cycle_of(swap_us * 1_024_000, origin, first))
        else:
            # a deferred swap may still wait for bounds past the data
            cycle = tail(scenario, last + 8)
            scenario.swap(cycle + 8)
            tail(scenario, cycle + 40)
    check_monotonic(scenario)
    scenario.finish()
    return scenario


# hand-made beats

def hand_lanes(scenario, first, hits, pulses, spacing, epochs=()):
    """Beats for hits {(channel, index): count or list of phases} over `pulses` at
    `spacing` cycles a pulse, with a marker at the end of every pulse on the lanes in use."""
    lanes_used = sorted({channel // 4 for channel, _ in hits} | {0, 1})
    items = []
    phase_step = 0x10000 // 16
    epoch = 0
    breaks = dict(epochs)
    for offset, index in enumerate(pulses):
        if index in breaks:
            epoch = breaks[index]
        for number in lanes_used:
            cycle = first + offset * spacing
            start = True
            for channel in range(4 * number, 4 * number + 4):
                phases = hits.get((channel, index), 0)
                if isinstance(phases, int):
                    phases = [(hit + 1) * phase_step for hit in range(phases)]
                for phase in sorted(phases):
                    items.append(LaneBeat(cycle, number, channel, index, phase,
                                          new_epoch=index in breaks and start, epoch=epoch))
                    start = False
                    cycle += 1
            items.append(LaneBeat(first + offset * spacing + spacing - 1, number, 4 * number,
                                  index, 0xFFFF, marker=True,
                                  new_epoch=index in breaks and start, epoch=epoch))
    for item in sorted(items, key=lambda b: (b.cycle, b.lane)):
        scenario.place(item)
    return first + len(pulses) * spacing


def case_repeated_hits():
    """Three A hits and two B hits in one pulse, with B pairs at 1 and 511 pulses and
    just outside the range, and the page's two-plane example at another pulse."""
    engines = [Engine(0, 4, planes_a=3, planes_b=3, exact=True),
               Engine(0, 4),
               Engine(0, 0, planes_a=3, planes_b=3, exact=True),
               Engine(4, 0, planes_a=2, planes_b=2)]
    scenario = Scenario("repeated_hits_one_pulse",
                        "3 x 2 hits in one pulse and at delays 1, 511, -512 and 512, and the "
                        "two-plane example, under four plane settings", engines)
    first = scenario.setup()
    hits = {(0, 2100): 3, (4, 2100): 2, (4, 2101): 2, (4, 2611): 2, (4, 1588): 2,
            (4, 2612): 1, (4, 1587): 1,
            (0, 3400): 3, (4, 3100): 2, (4, 3402): 1,
            (0, 2900): 1, (4, 2900): 4, (0, 2950): 4, (4, 2950): 4}
    end = hand_lanes(scenario, first, hits, range(1030, 4700), 24)
    scenario.swap(end + 8)
    tail(scenario, end + 40)
    scenario.finish()
    return scenario


def case_gate_edges():
    """Hits on both ends of every gate and one phase step outside them, a gate of one
    phase value, a gate with low above high, and the whole phase range."""
    two = dict(planes_a=2, planes_b=2, exact=True)
    engines = [Engine(0, 4, gate_a=(1000, 2000), gate_b=(30000, 30000), **two),
               Engine(0, 4, gate_a=(2000, 1000), **two),
               Engine(4, 1, gate_a=(0, 0), gate_b=(0xFFFE, 0xFFFF), **two),
               Engine(1, 1, gate_a=(0, 0xFFFF), gate_b=(1, 0xFFFE), **two)]
    scenario = Scenario("gate_edges", "gated hits at the ends of each window and just outside",
                        engines, seed=16)
    first = scenario.setup()
    rng = scenario.rng
    edges = {0: [999, 1000, 2000, 2001], 4: [0, 29999, 30000, 30001],
             1: [0, 1, 0xFFFE, 0xFFFF]}
    hits = {}
    for index in range(1100, 3600):
        for channel, phases in edges.items():
            if rng.random() < 0.3:
                hits[(channel, index)] = sorted(rng.sample(phases, rng.randint(1, 2)))
    end = hand_lanes(scenario, first, hits, range(1100, 3600), 8)
    scenario.swap(end + 8)
    tail(scenario, end + 40)
    scenario.finish()
    return scenario


def case_forced_swap():
    """The loop loses lock while a swap is pending, so the swap is forced, and numbering
    restarts well above the forced blocks."""
    engines = [Engine(0, 4), Engine(4, 0, planes_a=2, planes_b=2), Engine(1, 5, stride=2),
               Engine(0, 5)]
    scenario = Scenario("forced_swap",
                        "a swap that cannot complete, abandoned while the lanes are silent, "
                        "unlocked loss beats on lane 1, then a new numbering epoch", engines,
                        seed=14)
    first = scenario.setup()
    rng = scenario.rng
    hits = {}
    for index in range(1100, 3900):
        for channel in (0, 1, 4, 5):
            if rng.random() < 0.2:
                hits[(channel, index)] = 1 + (rng.random() < 0.15)
    cycle = hand_lanes(scenario, first, hits, range(1100, 3900), 7)

    # lock lost: unlocked beats only, the swap published during the silence, and a link
    # drop on lane 1 whose loss beats leave unlocked
    for step in range(200):
        number = step % 2
        scenario.place(LaneBeat(cycle + 9 * step, number, 4 * number + step % 3,
                                0x4000_0000 + step, 0, unlocked=True, epoch=-1))
    for offset, flag in ((400, "loss_begin"), (1700, "loss_end")):
        scenario.place(LaneBeat(cycle + offset, 1, 4, 0x4100_0000 + offset, 0, marker=True,
                                unlocked=True, epoch=-1, **{flag: True}))
    scenario.swap(cycle + 300)
    scenario.abandon(cycle + 1500)
    cycle += 1850

    # relock in a new epoch beyond every range of the forced blocks
    hits = {}
    for index in range(7000, 8800):
        for channel in (0, 1, 4, 5):
            if rng.random() < 0.2:
                hits[(channel, index)] = 1
    end = hand_lanes(scenario, cycle, hits, range(7000, 8800), 7, epochs=[(7000, 1)])
    scenario.swap(end + 8)
    tail(scenario, end + 40)
    scenario.finish()
    return scenario


def case_unlocked_events():
    """Unlocked beats of A and B counted, before and during a swap. Lane 0 runs past the
    swap index while lane 1 lags behind it, so lane 1's unlocked beats still go to the old
    bank and lane 0's to the new one."""
    engines = [Engine(0, 4), Engine(4, 0), Engine(1, 4, planes_a=2, planes_b=2),
               Engine(0, 0)]
    scenario = Scenario("unlocked_events",
                        "unlocked beats counted per bank and left out of every block",
                        engines, seed=15)
    first = scenario.setup()
    rng = scenario.rng
    hits = {}
    for index in range(1030, 3000):
        for channel in (0, 1, 4):
            if rng.random() < 0.15:
                hits[(channel, index)] = 1
    cycle = hand_lanes(scenario, first, hits, range(1030, 3000), 6)
    for step in range(30):
        scenario.place(LaneBeat(first + 300 * step + 3, step % 2, 4 * (step % 2), 0x100 + step,
                                0, unlocked=True, epoch=-1))

    # lane 0 alone runs on to 3,399, then past the swap index of 3,400
    for offset, index in enumerate(range(3000, 3400)):
        scenario.place(LaneBeat(cycle + 4 * offset, 0, 0, index, 0x1000, epoch=0))
    cycle += 4 * 400 + 4
    scenario.swap(cycle)
    for offset, index in enumerate(range(3400, 3500)):
        scenario.place(LaneBeat(cycle + 10 + 4 * offset, 0, 1, index, 0x2000, epoch=0))
    cycle += 10 + 4 * 100 + 4
    for step in range(20):
        number = step % 2
        scenario.place(LaneBeat(cycle + 6 * step, number, 4 * number, 0x9000 + step, 0,
                                unlocked=True, epoch=-1))
    cycle += 6 * 20 + 4

    # lane 1 jumps to 3,500, which lets the swap complete
    hits = {(4, 3700): 1, (0, 3800): 1, (1, 3790): 2, (4, 3795): 1}
    end = hand_lanes(scenario, cycle, hits, range(3500, 5200), 3)
    scenario.swap(end + 8)
    tail(scenario, end + 40)
    scenario.finish()
    return scenario


def random_hits(rng, channels, pulses, rate):
    return {(channel, index): 1 for index in pulses for channel in channels
            if rng.random() < rate}


def case_core_reset():
    """A core reset while the engines run, then the same settings enabled again on the
    same pulse numbers, as after the loop locks again from index 0. The rings still hold
    the first run's groups with the laps that the second run reads."""
    def engines():
        return [Engine(0, 5), Engine(13, 2), Engine(0, 5, planes_b=2, stride=3),
                Engine(13, 2, planes_b=3, stride=4)]

    earlier = Scenario("core_reset_first_run", "", engines(), seed=21)
    first = earlier.setup()
    channels = (0, 2, 5, 13)
    end = hand_lanes(earlier, first, random_hits(earlier.rng, channels, range(1024, 3600), 0.08),
                     range(1024, 3600), 2)
    earlier.swap(first + 2000)
    earlier.beat_records()

    # the second run enables the engines once the lanes have bounds again
    scenario = Scenario("core_reset", "engines running through a core reset, then enabled "
                        "again on the same pulse numbers", engines(), seed=22)
    scenario.records = list(earlier.records)
    first = scenario.setup(end + 6000)
    for engine in scenario.engines:
        engine.enable_at = first + 300
    end = hand_lanes(scenario, first, random_hits(scenario.rng, channels, range(1024, 5200), 0.08),
                     range(1024, 5200), 2)
    scenario.enable_late()
    scenario.swap(first + 4000)
    cycle = tail(scenario, end + 8)
    scenario.swap(cycle + 8)
    tail(scenario, cycle + 40)
    scenario.finish()
    return scenario


def case_same_settings_apart():
    """Four engines with the same settings, the later two enabled 450 cycles (5 us) after
    the others. Lane 1 (B) waits at pulse 1,520 and then moves to 1,619 in two beats, the
    first a B hit at 1,537, in the first cycles of the later engines' start. The first
    block of every engine is block 4, whose B range begins at 1,536."""
    engines = [Engine(0, 5) for _ in range(4)]
    scenario = Scenario("same_settings_apart", "engines with the same settings enabled 5 us "
                        "apart, the later ones while their B lane jumps into the first "
                        "block's B range", engines, seed=23)
    first = scenario.setup()
    hits = random_hits(scenario.rng, (0, 5), range(1000, 6000), 0.1)
    hits.update({(0, 2048): 1, (0, 2049): 1})
    cycle = first
    jump = None
    for index in range(1000, 6000):
        for number, channel in ((0, 0), (1, 5)):
            if number == 1 and 1520 < index < 1620:
                continue
            if (channel, index) in hits or number == 1 and index == 1520:
                scenario.place(LaneBeat(cycle, number, channel, index, 0x100,
                                        marker=(channel, index) not in hits))
                cycle += 1
        if index == 1530:
            jump = cycle + 3
            scenario.place(LaneBeat(jump - 1, 1, 5, 1537, 0x200))
            scenario.place(LaneBeat(jump, 1, 4, 1619, 0xFFFF, marker=True))
        cycle += 2

    # The B hit comes two cycles after the enabling write of engine 1 and one cycle
    # after that of engine 3, while they take P0.
    for later, lead in ((1, 3), (3, 2)):
        engines[later].enable_at = jump - lead
        engines[later - 1].enable_at = jump - lead - 450
    control = [0x20 * number + CONTROL for number in range(len(engines))]
    scenario.records = [r for r in scenario.records
                        if not (r[1] == OP_WRITE and r[2] in control and r[3] & 1)]
    scenario.enables = {}
    scenario.enable_late()
    scenario.swap(first + 7000)
    cycle = tail(scenario, scenario.last_cycle() + 8)
    scenario.swap(cycle + 8)
    tail(scenario, cycle + 40)
    check_monotonic(scenario)
    scenario.finish()
    return scenario


# positions 2^20 pulses apart

FAR = 1 << 20


def several_hits(rng, channels, low, high, rate, repeats=0.0):
    """Hits {(channel, index): count} on pulses `low` to `high` - 1. A pulse with a hit
    holds a second one with probability `repeats` and a third with half of that."""
    draw = np.random.default_rng(rng.getrandbits(32))
    hits = {}
    for channel in channels:
        chosen = low + np.flatnonzero(draw.random(high - low) < rate)
        extra = draw.random(len(chosen))
        counts = 1 + (extra < repeats) + (extra < repeats / 2)
        hits.update({(channel, int(i)): int(c) for i, c in zip(chosen, counts)})
    return hits


def paced_lanes(scenario, cycle, low, high, hits, pace, lanes=(0, 1), step=64, spans=(),
                epochs=(), epoch=0):
    """Beats of pulses `low` to `high` - 1 at `pace` cycles a block: the hits, a marker
    every `step` pulses on each lane, a locked loss_begin and loss_end on every channel
    of the lane for each span (lane, first, last) that starts or ends here, and a marker
    with new_epoch where each epoch (index, number) starts. Returns the cycle after the
    last pulse."""
    end = cycle + (high - low) * pace // BLOCK
    for number in lanes:
        events = []
        for (channel, index), count in hits.items():
            if channel // 4 == number and low <= index < high:
                for phase in sorted(scenario.rng.randrange(0x100, 0xFF00) for _ in range(count)):
                    events.append((index, phase, channel, {}))
        markers = list(range(low + (-low - 1) % step, high, step))
        if not markers or markers[-1] != high - 1:
            markers.append(high - 1)
        events += [(index, 0xFFFF, 4 * number, dict(marker=True)) for index in markers]
        for lane_number, first, last in spans:
            for channel in range(4 * number, 4 * number + 4):
                if lane_number == number and low <= first < high:
                    events.append((first, 0x8000, channel, dict(marker=True, loss_begin=True)))
                if lane_number == number and low <= last < high:
                    events.append((last, 0x1000, channel, dict(marker=True, loss_end=True)))
        for index, _ in epochs:
            if low <= index < high:
                events.append((index, 0, 4 * number, dict(marker=True, new_epoch=True)))
        events.sort(key=lambda event: event[:3])

        previous = max(scenario.busy[number], default=-1)
        for index, phase, channel, options in events:
            when = max(cycle + (index - low) * pace // BLOCK, previous + 1)
            number_of_epoch = max([n for e, n in epochs if e <= index], default=epoch)
            item = scenario.place(LaneBeat(when, number, channel, index, phase,
                                           epoch=number_of_epoch, **options))
            previous = item.cycle
        end = max(end, previous + 1)
    return end


def unlocked_gap(scenario, cycle, channels, count=12, spacing=5):
    """Tags that leave unlocked while the loop reacquires after a sync phase jump."""
    for step in range(count):
        channel = channels[step % len(channels)]
        scenario.place(LaneBeat(cycle + spacing * step, channel // 4, channel,
                                0x5000_0000 + step, 0, unlocked=True, epoch=-1))
    return cycle + spacing * count + 8


def span_lanes(scenario, first, spans, end, epochs=(), swaps=(), slow=700, fast=184):
    """Lanes 0 and 1 from block 12 to pulse `end` with hits on channels 0, 1, 4 and 5,
    and a loss span (lane, first, last) on every channel of a lane, with no hits of
    that lane inside it. Blocks near counted ones go at `slow` cycles a block, which
    leaves every engine time for its passes, and the inside of the spans at `fast`
    cycles a block with fewer hits on the lanes that still run. Each epoch (index,
    number) follows a few unlocked tags, and each swap is requested as the lanes pass
    its pulse.

    The spans move the bound at 184 cycles a block, as a 250 MHz laser does, the fastest
    of the settings table. A faster bound leaves the clear pointers behind and makes them
    jump more often than any laser can."""
    rng = scenario.rng
    low = 12 * BLOCK
    fast_from = min(begin for _, begin, _ in spans) // BLOCK * BLOCK + 6 * BLOCK
    fast_to = max(last for _, _, last in spans) // BLOCK * BLOCK - 4 * BLOCK
    cuts = sorted({low, fast_from, fast_to, end} | {index for index, _ in epochs})
    cycle = first
    epoch = 0
    for begin, stop in zip(cuts, cuts[1:]):
        starting = [(index, n) for index, n in epochs if index == begin]
        if starting:
            cycle = unlocked_gap(scenario, cycle, (0, 4, 5, 1))
        inside = fast_from <= begin < fast_to
        pace = fast if inside else slow
        hits = {}
        for number, channels in ((0, (0, 1)), (1, (4, 5))):
            drawn = several_hits(rng, channels, begin, stop, 0.01 if inside else 0.03,
                                 0 if inside else 0.15)
            hits.update({key: count for key, count in drawn.items()
                         if not any(lane_number == number and a <= key[1] <= b
                                    for lane_number, a, b in spans)})
        for pulse in swaps:
            if begin <= pulse < stop:
                scenario.swap(cycle + (pulse - begin) * pace // BLOCK)
        cycle = paced_lanes(scenario, cycle, begin, stop, hits, pace,
                            step=128 if inside else 64, spans=spans, epochs=starting, epoch=epoch)
        epoch = max([n for _, n in starting], default=epoch)
    return cycle


def close_long(scenario, end):
    scenario.swap(end + 8)
    tail(scenario, end + 40)
    check_monotonic(scenario)
    confirm_distances(scenario)
    scenario.finish()
    return scenario


def case_loss_span(name, purpose, seed, last, k=42, swaps=(), engines=None, gaps=None,
                   aliased=True, fast=184):
    """A locked loss span on every channel of lane 0 from the last pulse of block
    k + 1 to pulse 200 of block `last`, the same lanes for four engines. Where `aliased`
    is set, the B pulses 2^20 before the B range of the first counted block after the
    span must hold hits."""
    engines = engines or [Engine(0, 4, stride=3), Engine(0, 4), Engine(5, 1),
                          Engine(0, 4, planes_b=2, stride=3)]
    scenario = Scenario(name, purpose, engines, seed=seed)
    first = scenario.setup()
    spans = [(0, BLOCK * (k + 1) + 511, BLOCK * last + 200)]
    end = span_lanes(scenario, first, spans, BLOCK * (last + 32), swaps=swaps, fast=fast)
    scenario.gaps = gaps
    if aliased:
        scenario.aliases = {number: [(after, False, True)] for number, (_, after) in gaps.items()}
    return close_long(scenario, end)


def case_span_2049():
    k = 42
    return case_loss_span(
        "loss_span_2049_blocks", "a cable pull on lane 0 over blocks 43 to 2,089, the "
        "counted blocks either side 2,049 blocks apart with stride 3, two B planes or B on "
        "the lost lane, and 2,048 apart with stride 1", 31,
        k + 2047, k=k, gaps={0: (k, k + 2049), 1: (k, k + 2048), 2: (k, k + 2049),
                             3: (k, k + 2049)})


def case_span_2046():
    k = 42
    return case_loss_span(
        "loss_span_2046_blocks", "a cable pull on lane 0 over blocks 43 to 2,087, the "
        "counted blocks either side 2,046 and 2,047 blocks apart", 32, k + 2045, k=k,
        gaps={0: (k, k + 2046), 1: (k, k + 2046), 2: (k, k + 2047), 3: (k, k + 2046)})


def case_span_2046_fast():
    """The 2,046-block span with the bound moving a block every 24 cycles inside it,
    faster than any laser, so that the clear pointers jump about 2,000 times and only
    the ring scrub keeps the skipped slots from matching 256 laps later."""
    k = 42
    return case_loss_span(
        "loss_span_2046_blocks_fast", "the 2,046-block cable pull with the bound moving a "
        "block every 24 cycles inside it", 33, k + 2045, k=k, fast=24,
        gaps={0: (k, k + 2046), 1: (k, k + 2046), 2: (k, k + 2047), 3: (k, k + 2046)})


def case_span_3072():
    k = 48
    engines = [Engine(0, 4, stride=3), Engine(0, 4), Engine(5, 1),
               Engine(1, 5, planes_a=2, stride=4)]
    return case_loss_span(
        "loss_span_3072_blocks", "a cable pull on lane 0 of about 1.5 x 2^20 pulses with "
        "a swap inside it, the counted blocks either side 3,072 and 3,073 blocks apart", 33,
        k + 3071, k=k, swaps=[BLOCK * (k + 1500) + 100], engines=engines, aliased=False,
        gaps={0: (k, k + 3072), 1: (k, k + 3072), 2: (k, k + 3073), 3: (k, k + 3072)})


def case_spans_both_lanes():
    """Loss spans on lane 0 and lane 1 that overlap by 2,046 blocks, A and B lost."""
    k = 48
    engines = [Engine(0, 4, stride=3), Engine(4, 0), Engine(0, 1),
               Engine(5, 4, planes_b=2, stride=4)]
    scenario = Scenario("loss_spans_both_lanes", "cable pulls on the lanes of A and of B, "
                        "overlapping, the counted blocks either side 2,049 to 2,052 blocks "
                        "apart", engines, seed=34)
    first = scenario.setup()
    spans = [(0, BLOCK * (k + 1) + 100, BLOCK * (k + 2047) + 300),
             (1, BLOCK * (k + 2) + 39, BLOCK * (k + 2047) + 450)]
    end = span_lanes(scenario, first, spans, BLOCK * (k + 2080))
    scenario.gaps = {0: (k, k + 2049), 1: (k - 1, k + 2049), 2: (k - 1, k + 2049),
                     3: (k, k + 2052)}
    scenario.aliases = {number: [(k + 2049, False, True)] for number in range(3)}
    return close_long(scenario, end)


def case_break_after_span():
    """A sync phase jump in block 30, a cable pull on lane 0 from block 43 to 2,089,
    and a second jump in block 2,091, 2,061 blocks after the first."""
    k = 42
    engines = [Engine(0, 4, stride=3), Engine(0, 4), Engine(5, 1),
               Engine(0, 5, planes_a=2, stride=2)]
    scenario = Scenario("break_after_loss_span", "numbering breaks 2,061 blocks apart with "
                        "a cable pull on A's lane between them, the counted blocks either "
                        "side of the span and the second break 2,051 and 2,052 blocks apart",
                        engines, seed=35)
    first = scenario.setup()
    spans = [(0, BLOCK * (k + 1) + 511, BLOCK * (k + 2047) + 200)]
    epochs = [(BLOCK * 30 + 300, 1), (BLOCK * (k + 2049) + 300, 2)]
    end = span_lanes(scenario, first, spans, BLOCK * (k + 2080), epochs=epochs)
    scenario.gaps = {0: (k, k + 2052), 1: (k, k + 2051), 2: (k, k + 2051), 3: (k, k + 2052)}
    scenario.aliases = {number: [(scenario.gaps[number][1], False, True)] for number in (0, 1, 3)}
    return close_long(scenario, end)


def case_b_silent():
    """No loss. B is dense up to block 40 and then silent for 2,062 blocks or a little
    more while A keeps its hits, so every counted block of the silence takes its pass.
    The B channels of the four engines fall silent one block apart, so that block 2,088
    lies 2^20, 2^20 + 512, 2^20 + 1,024 and 2^20 + 1,536 pulses after the last block
    with hits of each. Block 2,084 lies 2^20 pulses after a B range full of hits for
    every engine."""
    k = 40
    engines = [Engine(0, 4, stride=4), Engine(0, 5, stride=4), Engine(1, 6, stride=4),
               Engine(1, 7, stride=4)]
    scenario = Scenario("b_silent_2062_blocks", "no loss, B silent for 2^20 + 7,168 pulses "
                        "or a little more while A has hits, stride 4, a counted block 2^20 to "
                        "2^20 + 1,536 pulses after B's last hits", engines, seed=36)
    cycle = scenario.setup()
    rng = scenario.rng
    low = 12 * BLOCK
    resume = BLOCK * (k + 2063)
    end = BLOCK * (k + 2075)
    silent_from = {4: BLOCK * (k + 1), 5: BLOCK * k, 6: BLOCK * (k - 1), 7: BLOCK * (k - 2)}
    cuts = [low, BLOCK * (k + 2), resume, end]
    for begin, stop in zip(cuts, cuts[1:]):
        dense = begin in (low, resume)
        hits = several_hits(rng, (0, 1), begin, stop, 0.03, 0.15)
        for channel, silence in silent_from.items():
            drawn = several_hits(rng, (channel,), begin, stop, 0.12, 0.15)
            hits.update({key: count for key, count in drawn.items()
                         if not silence <= key[1] < resume})
        cycle = paced_lanes(scenario, cycle, begin, stop, hits, 400 if dense else 184,
                            step=64 if dense else 128)
    scenario.aliases = {number: [(k + 2044, True, True), (k + 2048, True, number < 2)]
                        for number in range(4)}
    return close_long(scenario, cycle)


def nominal_swaps(scenario):
    """Swap indices as the bench will take them, from the bounds at each request."""
    bounds = Bounds(scenario.beats)
    swaps = []
    for cycle in scenario.swap_requests:
        tops = [bounds.at(number, cycle) for number in range(4)]
        swaps.append(Swap(max(t for t in tops if t is not None) + 1, cycle))
    return swaps, bounds


def confirm_distances(scenario):
    errors, _ = distances(scenario, *nominal_swaps(scenario))
    if errors:
        raise ValueError(f"{scenario.name}: " + "; ".join(errors))


def distances(scenario, swaps, bounds):
    """Errors for every counted block on either side of a span and every block checked
    2^20 pulses back that the stimulus does not give, and a note of each."""
    errors, notes = [], []
    for number, (before, after) in sorted(scenario.gaps.items()):
        outcomes = block_outcomes(scenario, scenario.engines[number], number, swaps, bounds)[0]
        inside = {o for n0, o in outcomes.items() if BLOCK * before < n0 < BLOCK * after}
        got = (outcomes.get(BLOCK * before), outcomes.get(BLOCK * after))
        if got != ("counted", "counted") or "counted" in inside or not inside:
            errors.append(f"engine {number}: blocks {before} and {after} are {got[0]} and "
                          f"{got[1]}, with {sorted(inside)} between")
        notes.append(f"engine {number}: blocks {before} and {after} counted, "
                     f"{after - before} blocks apart, {', '.join(sorted(inside))} between")
    for number, blocks in sorted(scenario.aliases.items()):
        engine = scenario.engines[number]
        outcomes = block_outcomes(scenario, engine, number, swaps, bounds)[0]
        after = [b for b in scenario.beats if b.cycle > scenario.enables[number]]
        side_a = correlation.Pulses(pairs.gated_hits(after, engine.a, engine.gate_a))
        side_b = correlation.Pulses(pairs.gated_hits(after, engine.b, engine.gate_b))
        for block, silent, stale in blocks:
            n0 = BLOCK * block
            here = side_b.total(n0 - 512, n0 + 1022)
            back = side_b.total(n0 - 512 - FAR, n0 + 1022 - FAR)
            last_b = side_b.pulses[side_b.pulses < n0 - 512]
            last_block = int(last_b[-1]) // BLOCK if len(last_b) else None
            if (outcomes.get(n0) != "counted" or not side_a.total(n0, n0 + 511)
                    or stale and not back or silent and here):
                errors.append(f"engine {number}: block {block} is {outcomes.get(n0)} with "
                              f"{side_a.total(n0, n0 + 511)} A hits, {here} B hits in its B "
                              f"range and {back} there 2^20 pulses before")
            note = f"engine {number}: block {block} counted, {back} B hits 2^20 pulses back"
            if silent and last_block is not None:
                note += (f", {n0 - BLOCK * last_block - FAR:+,d} pulses past 2^20 after "
                         f"block {last_block}, the last with B hits")
            notes.append(note)
    return errors, notes


def beyond_keep_up(case, engines):
    """80 MHz with 4.8 Mcps on every detector channel for 800 us, and a swap every 100 us
    for four engines. Eight engines take twice as long to read out, so their swaps are
    200 us apart."""
    case = {**case, "seed": 4, "duration_us": 800}
    case["detectors"] = {**case["detectors"],
                         "rate_mcps": [0 if channel == 1 else 4.8 for channel in range(16)]}
    period = 25 * engines
    case["histogram"] = {"swap_us": list(range(period, 800, period)) + [9999]}
    pairs = [(13, 2), (0, 5), (0, 5), (13, 2), (0, 5), (13, 2), (13, 2), (0, 5)]
    case["correlation"] = {"pairs": [{"a": a, "b": b} for a, b in pairs]}
    return case


# scenarios

def build_scenarios(mode, engines, only=()):
    """Builders of the scenarios by name, built only when asked for."""
    single = [dict(exact=True)]
    builders = {
        "rated_load_dead_time": lambda: from_case(
            "rated_load_dead_time",
            "80 MHz, 12.5 Mcps on every channel with dead time, every bin exact",
            single, engines),
        "rated_load_poisson": lambda: from_case(
            "rated_load_poisson", "80 MHz, 12.5 Mcps Poisson, one plane, deficit exact",
            [{}], engines),
        "history_low_rate_laser": lambda: from_case(
            "history_low_rate_laser",
            "1 MHz, 2 Mcps Poisson on A and 50 kcps on B, every pair from -512 to +511 "
            "exact", [dict(planes_a=4, planes_b=2, exact=True),
                      dict(planes_a=4, planes_b=2, exact=True),
                      dict(planes_a=2, planes_b=4, exact=True),
                      dict(planes_a=4, planes_b=4, exact=True)], engines),
        "poisson_10mhz": lambda: from_case(
            "poisson_10mhz", "10 MHz, 12.5 Mcps Poisson on both sides, deficit exact",
            [dict(planes_a=3, planes_b=2), {}, dict(planes_a=2, planes_b=3),
             dict(planes_a=4, planes_b=3, stride=2)], engines),
        "swap_1mhz_earliest_readout": lambda: from_case(
            "swap_1mhz_earliest_readout",
            "1 MHz with repeated hits, a swap in mid-run and the readout started as soon as "
            "the swap is published",
            [dict(planes_a=3, planes_b=3, exact=True), dict(planes_a=2, planes_b=1),
             dict(planes_a=3, planes_b=3, exact=True), {}],
            engines, swaps_us=[1300, 9999], case_name="repeated_hits_one_pulse"),
        "loss_spans": lambda: from_case(
            "loss_spans", "a corrupted word on link 0 and a link drop on link 1, A and B sides",
            single, engines),
        "above_capacity_100mhz": lambda: from_case(
            "above_capacity_100mhz",
            "100 MHz, strides 2 to 4, skipped blocks counted and kept blocks exact",
            [dict(stride=2, exact=True), dict(stride=3, exact=True),
             dict(stride=4, exact=True)], engines),
        "above_capacity_250mhz": lambda: from_case(
            "above_capacity_250mhz", "250 MHz, stride 4, kept blocks exact",
            [dict(stride=4, exact=True)], engines),
        "zero_delay_b_first": lambda: from_case(
            "zero_delay_b_first", "B before A in one pulse counts once at zero delay",
            single, engines),
        "zero_delay_a_first": lambda: from_case(
            "zero_delay_a_first", "A before B in one pulse counts once at zero delay",
            single, engines),
        "repeated_hits_one_pulse": case_repeated_hits,
        "gate_edges": case_gate_edges,
        "swap_mid_block": lambda: from_case(
            "swap_mid_block", "swaps in mid-block, one deferred by the readout and one in "
            "holdover, with back-pressure", single, engines, swaps_us=[40, 60, 9999],
            case_name="rated_load_dead_time", ready=(2, 70), holdover_us=50,
            edits=lambda case: {**case, "duration_us": 250}),
        "numbering_break": lambda: late_enable(from_case(
            "numbering_break", "a sync phase jump: unlocked beats, a new numbering epoch and "
            "one engine enabled while the lanes are unlocked", single, engines)),
        "unlocked_events": case_unlocked_events,
        "forced_swap": case_forced_swap,
        "core_reset": case_core_reset,
        "same_settings_apart": case_same_settings_apart,
        "loss_span_2049_blocks": case_span_2049,
        "loss_span_2046_blocks": case_span_2046,
        "loss_span_2046_blocks_fast": case_span_2046_fast,
        "loss_spans_both_lanes": case_spans_both_lanes,
        "break_after_loss_span": case_break_after_span,
        "b_silent_2062_blocks": case_b_silent,
        # engine e has LB = 1 + e mod 3 and S = 1 + e mod 4, the four short-run
        # engines taking e = 1, 2, 4 and 5, whose settings do not keep up
        "beyond_keep_up": lambda: from_case(
            "beyond_keep_up", "80 MHz, settings beyond the keep-up table, overrun blocks "
            "and no ring word read while it is written",
            [dict(planes_b=1 + e % 3, stride=1 + e % 4) for e in (1, 2, 4, 5, 0, 3, 6, 7)],
            engines, case_name="rated_load_poisson",
            edits=lambda case: beyond_keep_up(case, engines)),
    }
    if mode == "full":
        longer = lambda case: {**case, "duration_us": 1000,
                               "histogram": {"swap_us": [400, 700, 1002]}}
        builders["rated_load_dead_time_long"] = lambda: from_case(
            "rated_load_dead_time_long", "1 ms of the rated load with dead time", single,
            engines, case_name="rated_load_dead_time", edits=longer)
        builders["rated_load_poisson_long"] = lambda: from_case(
            "rated_load_poisson_long", "1 ms of the rated load, Poisson", [{}], engines,
            case_name="rated_load_poisson", edits=longer)
        builders["loss_span_3072_blocks"] = case_span_3072
    return {name: builder for name, builder in builders.items() if not only or name in only}


def late_enable(scenario):
    """Enable the last engine in the middle of the unlocked stretch after the jump, while
    no lane bound moves."""
    locked = [b.cycle for b in scenario.beats if not b.unlocked and not b.marker]
    stretch = [b.cycle for b in scenario.beats
               if b.unlocked and min(locked) < b.cycle < max(locked)]
    middle = stretch[len(stretch) // 2]
    number = len(scenario.engines) - 1
    scenario.engines[number].enable_at = middle
    control = 0x20 * number + CONTROL
    scenario.records = [r for r in scenario.records
                        if not (r[1] == OP_WRITE and r[2] == control and r[3] & 1)]
    del scenario.enables[number]
    scenario.enable_late()
    locked = [b for b in scenario.beats if not b.unlocked and abs(b.cycle - middle) < 40]
    if locked:
        raise ValueError(f"{scenario.name}: a locked beat near the late enable")
    return scenario


# run logs

@dataclass
class RunLog:
    words: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    rises: list = field(default_factory=list)       # (cycle, index, new active, deferred)
    completions: list = field(default_factory=list)  # (cycle, start, end, deferred, s, ns, flags)
    drained: list = field(default_factory=list)
    abandons: list = field(default_factory=list)
    held: list = field(default_factory=list)
    unknown: list = field(default_factory=list)
    offsets: list = field(default_factory=list)    # (stimulus cycle, offset)
    overruns: dict = field(default_factory=dict)   # engine: [(cycle, block mod 2,048)]
    ended: bool = False


def parse_log(path):
    """Records of a run log. The frames, swaps and overruns are those after the last
    core reset."""
    log = RunLog()
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split()
        if kind == "Z":
            log.words, log.rises, log.completions = [], [], []
            log.abandons, log.overruns = [], {}
        elif kind == "V":
            log.overruns.setdefault(int(fields[1]), []).append((int(fields[0]), int(fields[2])))
        elif kind == "U":
            log.words.append((int(fields[0]), int(fields[1], 16), int(fields[2])))
        elif kind == "G":
            log.reads[int(fields[0]) - 1] = (int(fields[1], 16), int(fields[2], 16))
        elif kind == "S":
            log.rises.append((int(fields[0]), int(fields[1], 16), int(fields[2]), int(fields[3])))
        elif kind == "C":
            log.completions.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16),
                                    int(fields[3]), int(fields[4], 16), int(fields[5], 16),
                                    int(fields[6], 16)))
        elif kind == "D":
            log.drained.append((int(fields[0]), int(fields[1], 16)))
        elif kind == "A":
            log.abandons.append(int(fields[0]))
        elif kind == "P":
            log.held.append(int(fields[0]))
        elif kind == "X":
            log.unknown.append(int(fields[0]))
        elif kind == "O":
            log.offsets.append((int(fields[2]), int(fields[1])))
        elif kind == "E":
            log.ended = True
    return log


def frames_of(log, errors):
    frames = []
    words = log.words
    start = 0
    while start < len(words):
        body = words[start:start + FRAME_WORDS]
        header = body[0][1]
        if header >> 24 != 0x04 or header & 0xFFFF != FRAME_WORDS - 1 or len(body) < FRAME_WORDS:
            errors.append(f"cycle {body[0][0]}: word {header:#010x} where a frame header belongs")
            return frames
        lasts = [n for n, w in enumerate(body) if w[2]]
        if lasts != [FRAME_WORDS - 1]:
            errors.append(f"cycle {body[0][0]}: up_last on words {lasts[:3]} of a frame")
        frames.append([w[1] for w in body])
        start += FRAME_WORDS
    return frames


# expected frames by definition

@dataclass
class Swap:
    index: int
    rise: int
    done: int = None
    active: int = 0
    deferred: int = 0
    abandon: int = None
    tod: tuple = (0, 0, 0)


def swaps_of(log):
    swaps = []
    for (rise, index, active, deferred), done in zip(log.rises, log.completions + [None] * 9):
        swap = Swap(index, rise, None if done is None else done[0], active, deferred)
        if done is not None:
            swap.tod = done[4:7]
        for cycle in log.abandons:
            if rise <= cycle and (swap.done is None or cycle <= swap.done):
                swap.abandon = cycle
        swaps.append(swap)
    return swaps


class Bounds:
    """Lane bounds (highest locked index seen) at any cycle, from the beats driven."""

    def __init__(self, beats):
        self.changes = [[] for _ in range(4)]
        top = [None] * 4
        for item in sorted(beats, key=lambda b: b.cycle):
            if item.unlocked:
                continue
            if top[item.lane] is None or item.index > top[item.lane]:
                top[item.lane] = item.index
                self.changes[item.lane].append((item.cycle, item.index))
        self.cycles = [[c for c, _ in changes] for changes in self.changes]
        self.indices = [[i for _, i in changes] for changes in self.changes]

    def at(self, lane_number, cycle):
        """Bound index of a lane from the beats before `cycle`, or None."""
        position = bisect.bisect_left(self.cycles[lane_number], cycle)
        return self.changes[lane_number][position - 1][1] if position else None

    def first(self, lane_number, cycle):
        position = bisect.bisect_left(self.cycles[lane_number], cycle)
        changes = self.changes[lane_number]
        return changes[position][1] if position < len(changes) else None

    def crossed(self, lane_number, pulse):
        """Cycle of the beat that took the bound above `pulse`, or None."""
        position = bisect.bisect_right(self.indices[lane_number], pulse)
        cycles = self.cycles[lane_number]
        return cycles[position] if position < len(cycles) else None


def start_pulse(bounds, engine, enable):
    """P0: the larger lane bound at enable plus one, a lane without a bound taking its
    first bound after enable."""
    values = []
    for number in sorted({engine.a // 4, engine.b // 4}):
        now = bounds.at(number, enable + 2)
        if now is None:
            now = bounds.first(number, enable + 2)
        if now is not None:
            values.append(now + 1)
    return max(values)


def unknown_spans(beats, channel):
    """Unknown pulse ranges [low, high] of one channel from its lane's beats, high None
    while the span is open."""
    spans = []
    open_at = None
    closing = False
    bound = None
    for item in beats:
        if closing and not item.unlocked:
            spans.append((open_at, item.index - 1))
            open_at, closing = None, False
        if item.channel == channel and item.marker and (item.loss_begin or item.loss_end):
            if item.loss_begin and open_at is None:
                open_at = item.index if not item.unlocked else bound if bound is not None else 0
            elif item.loss_end and open_at is not None and not closing:
                if item.unlocked:
                    closing = True
                else:
                    spans.append((open_at, item.index))
                    open_at = None
        if not item.unlocked:
            bound = item.index if bound is None else max(bound, item.index)
    if open_at is not None:
        spans.append((open_at, None))
    return spans


def touches(spans, low, high):
    return any(begin <= high and (end is None or end >= low) for begin, end in spans)


def epoch_starts(beats, lanes_used):
    return sorted({b.index for b in beats if b.lane in lanes_used and b.new_epoch
                   and not b.unlocked})


def ready_at(bounds, engine, n0, cycle):
    a_bound = bounds.at(engine.a // 4, cycle)
    b_bound = bounds.at(engine.b // 4, cycle)
    return (a_bound is not None and a_bound > n0 + 511 and b_bound is not None
            and b_bound > n0 + 1023)


def ready_cycle(bounds, engine, n0, skipped=False):
    """Cycle of the beat that made block n0 ready, or complete up to n0 + 511 for a
    skipped block."""
    a_when = bounds.crossed(engine.a // 4, n0 + 511)
    b_when = bounds.crossed(engine.b // 4, n0 + (511 if skipped else 1023))
    if a_when is None or b_when is None:
        return None
    return max(a_when, b_when)


def block_outcomes(scenario, engine, number, swaps, bounds):
    """Outcome of every block from P0 up to the last swap, by the rules of the page."""
    beats = [b for b in sorted(scenario.beats, key=lambda b: b.cycle)]
    enable = scenario.enables[number]
    after = [b for b in beats if b.cycle > enable]
    p0 = start_pulse(bounds, engine, enable)
    first_block = -(-(p0 + 512) // BLOCK)
    lane_a = [b for b in after if b.lane == engine.a // 4]
    lane_b = [b for b in after if b.lane == engine.b // 4]
    spans_a = unknown_spans(lane_a, engine.a)
    spans_b = unknown_spans(lane_b, engine.b)
    breaks = epoch_starts(after, {engine.a // 4, engine.b // 4})
    outcomes = {}
    top = max(s.index for s in swaps)
    ranges = []
    low = 0
    for swap in swaps:
        ranges.append((swap, range(max(first_block, -(-low // BLOCK)), -(-swap.index // BLOCK))))
        low = swap.index
    overrun = overrun_blocks(scenario, engine, number, [k for _, r in ranges for k in r], bounds)
    for swap, blocks in ranges:
        for k in blocks:
            n0 = BLOCK * k
            if k % engine.stride:
                outcome = "skipped"
            elif swap.abandon is not None and not ready_at(bounds, engine, n0, swap.abandon):
                outcome = "forced"
            elif any(n0 - 512 < e <= n0 + 1022 for e in breaks):
                outcome = "break"
            elif touches(spans_a, n0, n0 + 511) or touches(spans_b, n0 - 512, n0 + 1022):
                outcome = "loss"
            elif k in overrun:
                outcome = "overrun"
            else:
                outcome = "counted"
            outcomes[n0] = outcome
    return outcomes, p0, spans_a, spans_b, top


def overrun_blocks(scenario, engine, number, blocks, bounds):
    """Blocks of the logged overrun decisions. The log holds the low 11 bits of each
    block, so where several blocks share them we take the latest that was ready at the
    decision."""
    found = set()
    for cycle, low_bits in scenario.overruns.get(number, ()):
        candidates = [k for k in blocks if k % 2048 == low_bits]
        if len(candidates) > 1:
            ready = [(k, ready_cycle(bounds, engine, BLOCK * k)) for k in candidates]
            candidates = [k for k, when in ready if when is not None and when <= cycle]
        if candidates:
            found.add(max(candidates))
    return found


def unlocked_frame(item, bounds, swaps):
    """Frame of an unlocked beat by the bank rule of the page."""
    for number, swap in enumerate(swaps):
        if swap.done is not None and item.cycle >= swap.done:
            continue
        if item.cycle < swap.rise:
            return number
        if swap.abandon is not None and item.cycle > swap.abandon:
            return number + 1
        bound = bounds.at(item.lane, item.cycle)
        return number if bound is None or bound < swap.index else number + 1
    return len(swaps)


def definition_frames(scenario, number, swaps, bounds):
    """Expected frame words of one engine for every swap, counted pair by pair."""
    engine = scenario.engines[number]
    enable = scenario.enables[number]
    after = [b for b in sorted(scenario.beats, key=lambda b: b.cycle) if b.cycle > enable]
    hits_a = pairs.gated_hits(after, engine.a, engine.gate_a)
    hits_b = pairs.gated_hits(after, engine.b, engine.gate_b)
    outcomes, p0, spans_a, spans_b, _ = block_outcomes(scenario, engine, number, swaps, bounds)

    unlocked = {}
    for item in after:
        if item.unlocked and not item.marker:
            frame = unlocked_frame(item, bounds, swaps)
            for side, channel in (("a", engine.a), ("b", engine.b)):
                if item.channel == channel:
                    unlocked[(frame, side)] = unlocked.get((frame, side), 0) + 1

    frames = []
    low = 0
    for position, swap in enumerate(swaps):
        mine = {n0: o for n0, o in outcomes.items() if low <= n0 < swap.index}
        counted = [n0 for n0, o in mine.items() if o == "counted"]
        chosen = pairs.restrict(hits_a, counted)
        bins = pairs.histogram(chosen, hits_b, *engine.caps)
        full = pairs.histogram(chosen, hits_b)
        deficit = pairs.total_pairs(chosen, hits_b) - int(bins.sum())
        blocks = {o: sum(1 for v in mine.values() if v == o) for o in OUTCOMES}
        a_hits = {o: sum(c for n, c in hits_a.items()
                         if mine.get(pairs.block_start(n)) == o) for o in OUTCOMES}
        b_events = sum(c for n, c in hits_b.items() if pairs.block_start(n) in mine)
        skipped_unknown = any(
            touches(spans_a, n0, n0 + 511) or touches(spans_b, n0, n0 + 511)
            for n0, o in mine.items() if o == "skipped")
        flags = (int(blocks["overrun"] > 0) | int(blocks["loss"] > 0 or skipped_unknown) << 1
                 | int(blocks["break"] > 0) << 2 | swap.deferred << 3
                 | int(bool(swap.tod[2] & HOLDOVER)) << 4 | int(swap.abandon is not None) << 6)
        words = [0x04 << 24 | number << 16 | FRAME_WORDS - 1,
                 number | (1 - swap.active) << 8 | engine.a << 16 | engine.b << 20,
                 engine.planes_a | engine.planes_b << 8 | engine.stride << 16,
                 flags, gate_word(engine.gate_a), gate_word(engine.gate_b), 0, 0, 0,
                 low & MAX32, low >> 32, swap.index & MAX32, swap.index >> 32,
                 swap.tod[0] & MAX32, (swap.tod[0] >> 32) | swap.tod[2] << 24, swap.tod[1],
                 None]
        words += [blocks[o] for o in OUTCOMES] + [a_hits[o] for o in OUTCOMES]
        words += [b_events, unlocked.get((position, "a"), 0), unlocked.get((position, "b"), 0),
                  deficit & MAX32, deficit >> 32, 0]
        words += [int(v) for v in bins]
        frames.append({"words": words, "full": full, "bins": bins, "outcomes": mine,
                       "p0": p0, "pairs": int(full.sum())})
        low = swap.index
    return frames


# expected frames of the block model

def model_frames(scenario, number, swaps):
    engine = scenario.engines[number]
    enable = scenario.enables[number]
    beats = scenario.lanes(after=enable)
    config = correlation.EngineConfig(
        engine.a, engine.b, correlation.Window(*engine.gate_a), correlation.Window(*engine.gate_b),
        engine.planes_a, engine.planes_b, engine.stride)
    if any(b.cycle < enable for b in scenario.beats if not b.unlocked):
        config.start = start_pulse(Bounds(scenario.beats), engine, enable)
    model_swaps = []
    for swap in swaps:
        if swap.abandon is None:
            model_swaps.append(correlation.Swap(swap.index))
        else:
            taken = tuple(sum(1 for b in lane_beats if b.cycle < swap.abandon)
                          for lane_beats in beats)
            model_swaps.append(correlation.Swap(swap.index, forced=True, taken=taken))
    outcomes = block_outcomes(scenario, engine, number, swaps, Bounds(scenario.beats))[0]
    overrun = [n0 // BLOCK for n0, outcome in outcomes.items() if outcome == "overrun"]
    frames = correlation.engine_frames(beats, config, model_swaps, overrun)
    late = correlation.late_hits(beats, config, model_swaps)
    expected = []
    for swap, frame in zip(swaps, frames):
        blocks = [frame.blocks.get(o, 0) for o in OUTCOMES]
        hits = [frame.hits_a.get(o, 0) for o in OUTCOMES]
        words = {1: number | frame.bank << 8 | engine.a << 16 | engine.b << 20,
                 3: frame.flags & 0x67 | (swap.deferred << 3) | int(bool(swap.tod[2] & HOLDOVER)) << 4,
                 9: (frame.start or 0) & MAX32, 10: (frame.start or 0) >> 32,
                 11: frame.end & MAX32, 12: frame.end >> 32,
                 29: frame.events_b, 30: frame.unlocked_a, 31: frame.unlocked_b,
                 32: frame.deficit & MAX32, 33: frame.deficit >> 32}
        words.update({17 + n: v for n, v in enumerate(blocks)})
        words.update({23 + n: v for n, v in enumerate(hits)})
        words.update({HEADER_WORDS + b: int(v) for b, v in enumerate(frame.bins)})
        expected.append(words)
    return expected, late


# checks

WORD_NAMES = (["header", "ENGINE", "SETTINGS", "FLAGS", "GATE_A", "GATE_B", "GATE_A2",
               "GATE_B2", "GATE_VETO", "START_LOW", "START_HIGH", "END_LOW", "END_HIGH",
               "TOD_SECONDS_LOW", "TOD_SECONDS_HIGH", "TOD_NANOSECONDS", "SEQUENCE"]
              + [f"BLOCKS_{o.upper()}" for o in OUTCOMES] + [f"A_{o.upper()}" for o in OUTCOMES]
              + ["B_EVENTS", "UNLOCKED_A", "UNLOCKED_B", "DEFICIT_LOW", "DEFICIT_HIGH",
                 "VETOED"])


def word_name(position):
    if position < HEADER_WORDS:
        return WORD_NAMES[position]
    return f"bin {position - HEADER_WORDS} (d = {position - HEADER_WORDS - 512:+d})"


def compare(label, got, expected, errors, limit=4):
    """Compare frame words; `expected` is a list (None skips a word) or a dict."""
    items = expected.items() if isinstance(expected, dict) else enumerate(expected)
    wrong = [(p, got[p], v) for p, v in items if v is not None and got[p] != v]
    for position, value, want in wrong[:limit]:
        errors.append(f"{label}: {word_name(position)} is {value}, expected {want}")
    if len(wrong) > limit:
        errors.append(f"{label}: {len(wrong) - limit} more words differ")
    return not wrong


def check_drained(scenario, log, swaps, bounds, errors):
    """Drained is low from 8 cycles after the rise while an old-bank block is not ready,
    and high once the engine has had time for every old-bank block. Each counted block is
    given its passes, a reload before each, 8 cycles of turnaround and 32 cycles to be
    decided and start its first op, from the later of its readiness and the end of the
    block before. A disabled or missing engine stays drained."""
    for number, engine in enumerate(scenario.engines):
        outcomes = block_outcomes(scenario, engine, number, swaps, bounds)[0]
        finish = 0
        finished = {}
        for n0 in sorted(outcomes):
            ready = ready_cycle(bounds, engine, n0, outcomes[n0] == "skipped")
            if ready is None:
                break
            cost = engine.passes * 640 + 40 if outcomes[n0] == "counted" else 16
            finish = max(ready, finish) + cost
            finished[n0] = (ready, finish)
        for swap in swaps:
            old = [n0 for n0 in finished if n0 < swap.index]
            if swap.abandon is not None or not old:
                continue
            last_ready = max(finished[n0][0] for n0 in old)
            if last_ready > swap.rise + 8 and not state_between(log.drained, swap.rise + 8,
                                                                last_ready, number):
                errors.append(f"swap at cycle {swap.rise}: engine {number} stayed drained, "
                              f"though its last old-bank block was ready only at cycle "
                              f"{last_ready}")
            start = max(swap.rise + 9, last_ready)
            if state_at(log.drained, start, 0) >> number & 1:
                drained_at = start
            else:
                drained_at = next((c for c, v in log.drained if c > start and v >> number & 1),
                                  None)
            allowed = max(finished[n0][1] for n0 in old) + 64
            if drained_at is None or drained_at > allowed:
                errors.append(f"swap at cycle {swap.rise}: engine {number} drained at cycle "
                              f"{drained_at}, its last old-bank block was ready at "
                              f"{last_ready}, allowed until {allowed}")
    present = (1 << scenario.unit_engines) - 1
    enabled = (1 << len(scenario.engines)) - 1
    for cycle, value in log.drained:
        if value & present & ~enabled != present & ~enabled:
            errors.append(f"a disabled engine not drained at cycle {cycle}")
            break


def state_at(changes, cycle, initial):
    value = initial
    for when, now in changes:
        if when > cycle:
            break
        value = now
    return value


def state_between(changes, low, high, number):
    """Drained of one engine was low somewhere in [low, high)."""
    if not state_at(changes, low, 0) >> number & 1:
        return True
    return any(low <= when < high and not value >> number & 1 for when, value in changes)


def shift(log, cycle):
    """Run cycle of a stimulus cycle, after the waits for the swap."""
    offset = 0
    for when, value in log.offsets:
        if when < cycle:
            offset = value
    return cycle + offset


def check_reads(scenario, log, frames_built, errors):
    expected = {}
    count = len(scenario.engines)
    for number in range(count):
        expected[0x20 * number + STATUS] = (0b11, 0xFFFF_0003)
    present = (1 << scenario.unit_engines) - 1
    expected[UNIT_STATUS] = ((present << 8) | (scenario.mask << 16), 0x00FF_FF03)
    expected[FRAMES] = (frames_built & MAX32, MAX32)
    for cycle, address in scenario.reads:
        got = log.reads.get(shift(log, cycle))
        if got is None or got[0] != address:
            errors.append(f"no read of {address:#04x} logged at cycle {shift(log, cycle)}")
            continue
        want, mask = expected[address]
        if got[1] & mask != want:
            errors.append(f"register {address:#04x} read {got[1]:#010x}, expected {want:#010x} "
                          f"under mask {mask:#010x}")


def check(scenario, log):
    errors = []
    if not log.ended:
        return ["the run did not reach its end record"]
    if log.unknown:
        errors.append(f"unknown outputs from cycle {log.unknown[0]}")
    if log.held:
        errors.append(f"up_data or up_last changed, or up_valid fell, while held at cycle "
                      f"{log.held[0]}")
    frames = frames_of(log, errors)
    swaps = swaps_of(log)
    if len(swaps) != len(scenario.swap_requests):
        errors.append(f"{len(scenario.swap_requests)} swaps requested, {len(swaps)} published")
    if any(s.done is None for s in swaps):
        errors.append("a swap never completed")
        return errors
    count = len(scenario.engines)
    if len(frames) != count * len(swaps):
        errors.append(f"{len(frames)} frames arrived, {count * len(swaps)} expected")
        return errors

    scenario.overruns = log.overruns
    for item in scenario.beats:
        item.cycle = shift(log, item.cycle)
    scenario.abandons = [shift(log, c) for c in scenario.abandons]
    scenario.enables = {n: shift(log, c) for n, c in scenario.enables.items()}
    bounds = Bounds(scenario.beats)
    for swap in swaps:
        for item in scenario.beats:
            if item.unlocked and abs(item.cycle - swap.rise) <= 4:
                bound = bounds.at(item.lane, item.cycle)
                if bound is not None and bound >= swap.index:
                    errors.append(f"stimulus: the bank of the unlocked beat at cycle "
                                  f"{item.cycle} depends on the engine's latency")
    for cycle in scenario.abandons:
        near = [b for b in scenario.beats if not b.unlocked and abs(b.cycle - cycle) < 40]
        if near:
            errors.append(f"stimulus: a locked beat within 40 cycles of the abandon at {cycle}")
    check_drained(scenario, log, swaps, bounds, errors)
    problems, scenario.notes["distances"] = distances(scenario, swaps, bounds)
    errors += problems

    notes = {"pairs": 0, "deficit": 0, "counted": 0, "skipped": 0, "loss": 0, "break": 0,
             "overrun": 0, "forced": 0}
    for number, engine in enumerate(scenario.engines):
        expected = definition_frames(scenario, number, swaps, bounds)
        modelled, late = model_frames(scenario, number, swaps)
        if late:
            errors.append(f"engine {number}: the model sees {late} late hits in the stimulus")
        for position, want in enumerate(expected):
            got = frames[position * count + number]
            want["words"][16] = position * count + number
            label = f"engine {number} frame {position}"
            compare(f"{label} against the pair count", got, want["words"], errors)
            if engine.exact and not np.array_equal(want["bins"], want["full"]):
                errors.append(f"{label}: the stimulus has more hits in a pulse than the planes "
                              f"hold, so the bins cannot be exact")
            if engine.exact:
                compare(f"{label} against every pair", got,
                        {HEADER_WORDS + b: int(v) for b, v in enumerate(want["full"])}, errors)
            compare(f"{label} against the block model", got, modelled[position], errors)
            notes["pairs"] += want["pairs"]
            notes["deficit"] += got[32] | got[33] << 32
            for outcome in OUTCOMES:
                if outcome in notes:
                    notes[outcome] += got[17 + OUTCOMES.index(outcome)]
    check_reads(scenario, log, len(frames), errors)
    scenario.notes.update(notes)
    return errors


PLANTED = {
    "planted_moved_hit": ("rated_load_dead_time", "one A hit moved to the next pulse"),
    "planted_extra_b_hit": ("rated_load_poisson", "a second B hit in a pulse that has one"),
}


def planted_stimulus(scenario, kind):
    """The scenario's stimulus with one beat changed, while the expectation stays."""
    top = max(b.index for b in scenario.beats if not b.unlocked)
    outcomes = block_outcomes(scenario, scenario.engines[0], 0, [Swap(top + 1, 0)],
                              Bounds(scenario.beats))[0]
    engine = scenario.engines[0]
    lines = scenario.stimulus().splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[1] != str(OP_BEAT) or int(fields[3], 16) & 0x21:
            continue
        channel, index = int(fields[4], 16), int(fields[5], 16)
        if outcomes.get(index - index % BLOCK) != "counted" or index % BLOCK in (0, 511):
            continue
        lane_number = int(fields[2], 16)
        if kind == "planted_moved_hit" and channel == engine.a:
            nearby = [l.split() for l in lines[number + 1:number + 400]]
            if any(f[1] == str(OP_BEAT) and int(f[2], 16) == lane_number
                   and int(f[5], 16) <= index + 1 for f in nearby):
                continue
            fields[5] = f"{index + 1:x}"
            lines[number] = " ".join(fields)
            return "\n".join(lines) + "\n"
        if kind == "planted_extra_b_hit" and channel == engine.b:
            cycle = int(fields[0])
            taken = any(l.split()[0] == str(cycle + 1) and l.split()[1] == str(OP_BEAT)
                        and l.split()[2] == fields[2] for l in lines[number:number + 40])
            if taken:
                continue
            extra = [str(cycle + 1)] + fields[1:]
            lines.insert(number + 1, " ".join(extra))
            return "\n".join(lines) + "\n"
    raise ValueError(f"no beat to plant {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("write", "check", "list"))
    parser.add_argument("folder", type=Path, nargs="?", default=Path("."))
    parser.add_argument("--mode", default=os.environ.get("TB_MODE", "short"),
                        choices=("short", "full"))
    parser.add_argument("--engines", type=int, default=4)
    parser.add_argument("--planted", action="store_true",
                        help="check the planted runs, each of which must fail")
    parser.add_argument("--only", action="append", default=[])
    args = parser.parse_args()

    builders = build_scenarios(args.mode, args.engines, args.only)

    def built(name):
        scenario = builders[name]()
        scenario.unit_engines = args.engines
        return scenario

    if args.command == "list":
        print(" ".join(builders))
        return 0

    if args.command == "write":
        args.folder.mkdir(parents=True, exist_ok=True)
        for name in builders:
            scenario = built(name)
            (args.folder / f"{name}.stim").write_text(scenario.stimulus())
            for kind, (source, _) in PLANTED.items():
                if source == name:
                    (args.folder / f"{kind}.stim").write_text(planted_stimulus(scenario, kind))
        print(" ".join(builders))
        return 0

    if args.planted:
        status = 0
        for kind, (source, what) in PLANTED.items():
            path = args.folder / f"{kind}.log"
            try:
                errors = check(built(source), parse_log(path)) if path.is_file() else ["no log"]
            except Exception as error:
                errors = [f"check stopped: {type(error).__name__}: {error}"]
            print(f"{'FAIL' if errors else 'PASS'} {kind} ({what})")
            for error in errors[:8]:
                print(f"     {error}")
            status |= not errors
        return 1 if status else 0

    failed = 0
    for name in builders:
        path = args.folder / f"{name}.log"
        scenario = None
        try:
            scenario = built(name)
            errors = check(scenario, parse_log(path)) if path.is_file() else ["no log"]
        except Exception as error:      # a crash in the check is a failure of the test
            errors = [f"check stopped: {type(error).__name__}: {error}"]
        notes = scenario.notes if scenario else {}
        summary = (f"{notes.get('counted', 0)} counted, {notes.get('skipped', 0)} skipped, "
                   f"{notes.get('loss', 0)} loss, {notes.get('break', 0)} break, "
                   f"{notes.get('overrun', 0)} overrun, "
                   f"{notes.get('forced', 0)} forced blocks, {notes.get('pairs', 0)} pairs, "
                   f"deficit {notes.get('deficit', 0)}")
        print(f"{'FAIL' if errors else 'PASS'} {name} ({summary})")
        for error in errors[:8]:
            print(f"     {error}")
        for note in notes.get("distances", []):
            print(f"     {note}")
        failed += bool(errors)
    print(f"{len(builders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
