#!/usr/bin/env python3
"""Phase histogram testbench cases: stimulus, reference counts and checks."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

OP_BEAT, OP_WRITE, OP_READ, OP_RESET, OP_READY, OP_PRELOAD, OP_END = 1, 2, 3, 4, 5, 6, 9
OP_LOCK, OP_DRAINED = 7, 8

# beat flag bits as the stimulus packs them: marker, then loss_end, loss_begin, saturated,
# new_epoch, unlocked
MARKER, UNLOCKED = 0x01, 0x20

CONTROL, STATUS, SWAP_INDEX_LOW, SWAP_INDEX_HIGH = 0x00, 0x04, 0x08, 0x0C
SWAPS, DEFERRED, SWAPS_IGNORED, STARTS_IGNORED, FRAMES, LOST = 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24
FORCED = 0x34
SWAP, START = 0x1, 0x2

MAX32 = (1 << 32) - 1
BINS = 1024
HEADER_WORDS = 12
FRAME_WORDS = HEADER_WORDS + BINS
CLEAR_CYCLES = 1024
DECIDE = 4                  # bus to bank decision
PUBLISH = 3                 # request sampled to swap index published
DRAIN = 11                  # bounds seen at the swap index to swap_pending low
FORCE_CYCLES = 900          # out of lock while pending, to the forced swap
FORCE_DRAIN = 8             # swap_abandon to swap_pending low
ENGINE_DRAIN = 2            # drained all high to swap_pending low, at the earliest
FORCE_OFFSET = 0            # timer start to swap_abandon, beyond FORCE_CYCLES
LOCK_DELAY = 1              # loop_locked low to the timer start
FORCE_APPLY = 0             # swap_abandon to the first beat decided for the new bank


def bin_of(phase):
    return phase >> 6


@dataclass
class Beat:
    cycle: int
    lane: int
    flags: int
    channel: int
    index: int
    phase: int

    @property
    def locked_tag(self):
        return not self.flags & (MARKER | UNLOCKED)


class Scenario:
    def __init__(self, name, purpose, seed=1, rules=()):
        self.name = name
        self.purpose = purpose
        self.rng = random.Random(seed)
        self.rules = list(rules)
        self.records = []
        self.register_cycles = set()
        self.beats = []
        self.writes = []                    # (cycle, value) of CONTROL
        self.reads = []                     # (cycle, address, expected, mask)
        self.resets = []                    # (first, last)
        self.preloads = []                  # (cycle, lane, bank, channel, bin, value)
        self.position = [(0, 0)] * 4        # last locked position per lane
        self.sent = [False] * 4
        self.cycle = 10
        self.ready = [(0, 1, 100)]
        self.locks = [(0, True)]            # (cycle, loop locked)
        self.drains = [(0, 0xFF)]           # (cycle, drained mask)
        self.notes = {}

    # register port
    def register(self, op, address, value=0, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        while cycle in self.register_cycles:
            cycle += 1
        self.register_cycles.add(cycle)
        self.records.append((cycle, op, address, value, 0, 0, 0, 0))
        return cycle

    def control(self, value, cycle=None):
        cycle = self.register(OP_WRITE, CONTROL, value, cycle)
        self.writes.append((cycle, value))
        return cycle

    def read(self, address, expected=None, mask=MAX32, cycle=None):
        cycle = self.register(OP_READ, address, 0, cycle)
        self.reads.append((cycle, address, expected, mask))
        return cycle

    def write(self, address, value, cycle=None):
        return self.register(OP_WRITE, address, value, cycle)

    def reset(self, cycles=4, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.records.append((cycle, OP_RESET, cycles, 0, 0, 0, 0, 0))
        self.resets.append((cycle, cycle + cycles))
        self.position = [(0, 0)] * 4
        self.sent = [False] * 4
        self.cycle = cycle + cycles

    def set_ready(self, mode, percent=100, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.records.append((cycle, OP_READY, mode, percent, 0, 0, 0, 0))
        self.ready.append((cycle, mode, percent))

    def lock(self, locked, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.records.append((cycle, OP_LOCK, int(locked), 0, 0, 0, 0, 0))
        self.locks.append((cycle, locked))

    def drained(self, mask, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.records.append((cycle, OP_DRAINED, mask, 0, 0, 0, 0, 0))
        self.drains.append((cycle, mask))

    def preload(self, lane, bank, channel, position, value, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.records.append((cycle, OP_PRELOAD, lane, bank, channel, position, value, 0))
        self.preloads.append((cycle, lane, bank, channel, position, value))

    def beat(self, cycle, lane, channel, index, phase, flags=0):
        self.records.append((cycle, OP_BEAT, lane, flags, channel, index, phase, 0))
        self.beats.append(Beat(cycle, lane, flags, channel, index, phase))
        if not flags & UNLOCKED:
            self.position[lane] = (index, phase)
            self.sent[lane] = True

    def catch_up(self, lanes=range(4)):
        """One beat on each lane at the largest index plus one, which passes a swap index
        sampled before it."""
        top = max(index for index, _ in self.position)
        for lane in lanes:
            if self.sent[lane]:
                self.beat(self.cycle, lane, 4 * lane + self.rng.randrange(4), top + 1,
                          self.rng.randrange(0x10000))
        self.cycle += 1

    def advance(self, lane, step=None, phase=None):
        """The next locked position of a lane, never behind its bound."""
        index, old_phase = self.position[lane]
        step = self.rng.choice((0, 0, 1, 1, 2, 5)) if step is None else step
        if phase is None:
            phase = self.rng.randrange(0x10000)
        if step == 0 and phase < old_phase:
            phase = old_phase
        return index + step, phase

    def traffic(self, cycles, load=0.9, lanes=range(4), markers=0.03, unlocked=0.03,
                foreign=0.01, step=None):
        """Random beats on every lane, about `load` per cycle each."""
        for _ in range(cycles):
            for lane in lanes:
                if self.rng.random() >= load:
                    continue
                roll = self.rng.random()
                channel = 4 * lane + self.rng.randrange(4)
                if roll < unlocked:
                    self.beat(self.cycle, lane, channel, self.rng.randrange(1 << 32), 0, UNLOCKED)
                    continue
                index, phase = self.advance(lane, step)
                if roll < unlocked + markers:
                    self.beat(self.cycle, lane, 0, index, phase, MARKER)
                elif roll < unlocked + markers + foreign:
                    self.beat(self.cycle, lane, (channel + 4) % 16, index, phase)
                else:
                    self.beat(self.cycle, lane, channel, index, phase)
            self.cycle += 1

    def idle(self, cycles):
        self.cycle += cycles

    def finish(self, reads=()):
        self.idle(40)
        for address, expected in reads:
            self.read(address, expected)
            self.idle(1)
        self.idle(20)
        self.records.append((self.cycle, OP_END, 0, 0, 0, 0, 0, 0))

    def stimulus(self):
        records = sorted(self.records, key=lambda r: (r[0], r[1] == OP_END))
        return "".join(f"{r[0]} {r[1]} " + " ".join(f"{v:x}" for v in r[2:]) + "\n"
                       for r in records)


# results of a run

@dataclass
class RunLog:
    words: list = field(default_factory=list)      # (cycle, data, last)
    reads: list = field(default_factory=list)      # (cycle, address, data)
    swap: list = field(default_factory=list)       # (cycle, pending, active, deferred, index,
                                                   #  split)
    abandons: list = field(default_factory=list)   # cycles of swap_abandon
    readout: list = field(default_factory=list)    # (cycle, active, busy, swap busy)
    clearing: list = field(default_factory=list)   # (cycle, clearing)
    held: list = field(default_factory=list)
    unknown: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    preloads: list = field(default_factory=list)   # (lane, bank, channel, bin, value)
    ended: bool = False


def parse_log(path):
    log = RunLog()
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split()
        if kind == "U":
            log.words.append((int(fields[0]), int(fields[1], 16), int(fields[2])))
        elif kind == "G":
            log.reads.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16)))
        elif kind == "W":
            log.swap.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]),
                             int(fields[4], 16), int(fields[5])))
        elif kind == "A":
            log.abandons.append(int(fields[0]))
        elif kind == "K":
            log.readout.append(tuple(int(v) for v in fields))
        elif kind == "L":
            log.clearing.append((int(fields[0]), int(fields[1])))
        elif kind == "P":
            log.held.append(int(fields[0]))
        elif kind == "X":
            log.unknown.append(int(fields[0]))
        elif kind == "Z":
            log.resets.append(int(fields[0]))
        elif kind == "Q":
            log.preloads.append(tuple(int(v) for v in fields[1:5]) + (int(fields[5], 16),))
        elif kind == "E":
            log.ended = True
    return log


@dataclass
class Frame:
    cycle: int
    cycles: list
    words: list

    @property
    def channel(self):
        return self.words[1] & 0xF

    @property
    def bank(self):
        return (self.words[1] >> 8) & 1


def frames_of(log, resets, errors):
    """Frame packets of the upstream words. A frame cut by a reset is left out."""
    frames = []
    cuts = [first for first, _ in resets] + [None]
    words = log.words
    position = 0
    for cut in cuts:
        segment = [w for w in words[position:] if cut is None or w[0] < cut]
        position += len(segment)
        start = 0
        while start < len(segment):
            cycle, header, _ = segment[start]
            body = segment[start:start + FRAME_WORDS]
            if len(body) < FRAME_WORDS and cut is not None:
                break
            if header >> 24 != 0x02 or header & 0xFFFF != FRAME_WORDS - 1 or \
                    len(body) < FRAME_WORDS:
                errors.append(f"cycle {cycle}: word {header:#010x} where a frame header belongs")
                return frames
            lasts = [n for n, w in enumerate(body) if w[2]]
            if lasts != [FRAME_WORDS - 1]:
                errors.append(f"cycle {cycle}: up_last on words {lasts[:3]} of a frame")
            frames.append(Frame(cycle, [w[0] for w in body], [w[1] for w in body]))
            start += FRAME_WORDS
    return frames


@dataclass
class Swap:
    rise: int
    index: int
    active: int             # bank active after the swap
    fall: int = None
    deferred: bool = False
    forced: int = None      # cycle of swap_abandon
    applied: bool = False   # the reference has passed the force


def swaps_of(log):
    swaps = []
    pending = 0
    deferred = False
    for cycle, now_pending, active, now_deferred, index, _ in log.swap:
        deferred = deferred or bool(now_deferred)
        if now_pending and not pending:
            swaps.append(Swap(cycle, index, None, deferred=deferred))
            deferred = False
        if pending and not now_pending and swaps and swaps[-1].fall is None:
            swaps[-1].fall = cycle
        pending = now_pending
    for swap in swaps:
        swap.active = state_at(log.swap, swap.rise + 2, IDLE_SWAP)[1]
        swap.forced = next((a for a in log.abandons
                            if a >= swap.rise and (swap.fall is None or a < swap.fall)), None)
    return swaps


IDLE_SWAP = (0, 0, 0, 0, 0)


def state_at(changes, cycle, initial):
    value = initial
    for change in changes:
        if change[0] > cycle:
            break
        value = change[1:]
    return value


class Reference:
    """Counts of both banks of all sixteen channels, fed in decision order."""

    def __init__(self):
        self.counts = [[[0] * BINS for _ in range(16)] for _ in range(2)]
        self.saturated = [[False] * 16 for _ in range(2)]
        self.unlocked = [[(0, 0)] * 16 for _ in range(2)]      # (sure, possible)
        self.start = [0, None]
        self.end = [None, None]
        self.deferred = [False, False]
        self.forced = [False, False]
        self.tod = [[0, 0, 0], [0, 0, 0]]
        self.lost = [0] * 4
        self.lost_possible = [0] * 4

    def hit(self, bank, channel, position):
        if self.counts[bank][channel][position] == MAX32:
            self.saturated[bank][channel] = True
        else:
            self.counts[bank][channel][position] += 1

    def unlocked_beat(self, banks, channel):
        for bank in (0, 1):
            sure, possible = self.unlocked[bank][channel]
            if bank in banks:
                self.unlocked[bank][channel] = (sure + (len(banks) == 1), possible + 1)

    def clear(self, bank, channel):
        self.counts[bank][channel] = [0] * BINS
        self.saturated[bank][channel] = False
        self.unlocked[bank][channel] = (0, 0)


def lane_of(channel):
    return channel // 4


def tod_words(cycle):
    """Header words 9 to 11 for time of day taken at `cycle`, as the bench drives it."""
    seconds = 0x5A5A_0000_0000 + cycle
    flags = (cycle & 0xFF) ^ 0xC3
    return [seconds & MAX32, (flags << 16) | (seconds >> 32), (cycle * 11) & MAX32]


def check(scenario, log):
    errors = []
    if not log.ended:
        return ["the run did not reach its end record"]
    if log.unknown:
        errors.append(f"unknown outputs from cycle {log.unknown[0]}")
    if log.held:
        errors.append(f"up_data or up_last changed, or up_valid fell, while held at cycle "
                      f"{log.held[0]}")
    loaded = [p[1:] for p in scenario.preloads]
    if log.preloads != loaded:
        errors.append(f"counters loaded {log.preloads}, expected {loaded}")
    frames = frames_of(log, scenario.resets, errors)
    swaps = swaps_of(log)
    scenario.notes["frames"] = len(frames)
    counted = [want for _, address, want, _ in scenario.reads if address == FRAMES and want]
    since = max((first for first, _ in scenario.resets), default=0)
    sent = sum(1 for f in frames if f.cycle >= since)
    if counted and sent != counted[-1]:
        errors.append(f"{sent} frames arrived, {counted[-1]} expected")
    scenario.notes["swaps"] = len(swaps)
    errors += check_swaps(scenario, log, swaps)
    errors += check_counts(scenario, log, frames, swaps)
    errors += check_reads(scenario, log)
    for rule in scenario.rules:
        errors += RULES[rule](scenario, log, frames, swaps)
    return errors


def bound_at(scenario, lane, cycle):
    """Bound index of a lane after the beats up to `cycle`, or None."""
    reset = max((first for first, _ in scenario.resets if first <= cycle), default=-1)
    index = None
    for beat in scenario.beats:
        if beat.cycle > cycle:
            break
        if beat.lane == lane and beat.cycle >= reset and not beat.flags & UNLOCKED:
            index = beat.index
    return index


def reached_at(scenario, swap):
    """The cycle at which every lane's bound has reached the swap index."""
    start = swap.rise - PUBLISH
    reset = max((first for first, _ in scenario.resets if first <= start), default=-1)
    bounds = [bound_at(scenario, lane, start) for lane in range(4)]

    # a lane without a bound holds the swap, unless no lane has one
    def passed(bounds):
        if all(b is None for b in bounds):
            return True
        return all(b is not None and b >= swap.index for b in bounds)

    for beat in scenario.beats:
        if beat.cycle <= start or beat.cycle < reset or beat.flags & UNLOCKED:
            continue
        if passed(bounds):
            break
        bounds[beat.lane] = beat.index
        if passed(bounds):
            return beat.cycle
    return start if passed(bounds) else None


def check_swaps(scenario, log, swaps):
    """Each swap index is the largest bound three cycles before it was published, plus
    one, and swap_pending falls eleven cycles after the bounds have reached it, counted
    from the publication when they reached it earlier."""
    errors = []
    for swap in swaps:
        bounds = [bound_at(scenario, lane, swap.rise - PUBLISH) for lane in range(4)]
        valid = [b for b in bounds if b is not None]
        want = max(valid) + 1 if valid else None
        if want is not None and swap.index != want:
            errors.append(f"swap at cycle {swap.rise}: index {swap.index:#x}, bounds give "
                          f"{want:#x}")
        reached = reached_at(scenario, swap)
        due = forced_at(scenario, swap)
        abandons = [a for a in log.abandons if swap.rise <= a and (swap.fall is None or
                                                                  a <= swap.fall)]
        if len(abandons) > 1:
            errors.append(f"swap at cycle {swap.rise}: swap_abandon high {len(abandons)} times")
        if reached is not None and (due is None or reached + DRAIN - FORCE_DRAIN < due):
            due = None
        if swap.forced != due:
            errors.append(f"swap at cycle {swap.rise}: forced at cycle {swap.forced}, due at "
                          f"{due}, bounds reached at {reached}")
            continue
        if swap.fall is None:
            if reached is not None or due is not None:
                errors.append(f"swap at cycle {swap.rise} never completed, though the bounds "
                              f"reached its index at cycle {reached}")
            continue
        ready = due + FORCE_DRAIN if due is not None else max(reached, swap.rise) + DRAIN
        drained = drained_at(scenario, swap.fall)
        if drained is not None:
            ready = max(ready, drained + ENGINE_DRAIN)
        if swap.fall != ready:
            errors.append(f"swap at cycle {swap.rise}: pending fell at cycle {swap.fall}, "
                          f"expected {ready} (bounds at {reached}, forced at {due}, engines "
                          f"drained at {drained})")
    return errors


def forced_at(scenario, swap):
    """The cycle of swap_abandon for a swap pending while the loop is out of lock, or None.
    The timer runs while the swap is pending and the loop unlocked, and restarts whenever
    the loop is locked."""
    start = swap.rise
    locked = scenario.locks[0][1]
    changes = sorted(scenario.locks)
    for cycle, value in changes:
        if cycle <= start:
            locked = value
    timer = None if locked else start
    for cycle, value in changes:
        if cycle <= start:
            continue
        if timer is not None and cycle > timer + FORCE_CYCLES + FORCE_OFFSET:
            break
        if value and timer is not None:
            timer = None
        elif not value and timer is None:
            timer = cycle + LOCK_DELAY
    if timer is None:
        return None
    return timer + FORCE_CYCLES + FORCE_OFFSET


def drained_at(scenario, cycle):
    """The cycle from which the drained mask has been all ones up to `cycle`, if it was
    ever low before."""
    changes = sorted(c for c in scenario.drains if c[0] <= cycle)
    if len(changes) < 2:
        return None
    return changes[-1][0] if changes[-1][1] == 0xFF else cycle + 1000


def check_counts(scenario, log, frames, swaps):
    """Feed beats and frames in time order through the reference and compare frames."""
    errors = []
    events = [(b.cycle + DECIDE, 0, b) for b in scenario.beats]
    events += [(f.cycle, 1, f) for f in frames]
    events += [(p[0], 2, p) for p in scenario.preloads]
    events += [(first, -1, None) for first, _ in scenario.resets]
    events += [(s.rise, 0.5, s) for s in swaps]
    events += [(s.forced + FORCE_APPLY, 0.6, s) for s in swaps if s.forced is not None]
    events.sort(key=lambda e: (e[0], e[1]))
    reference = Reference()
    initial = state_at(log.swap, 2, IDLE_SWAP)[1]
    reference.start = [0, None] if initial == 0 else [None, 0]
    active_swaps = []
    sequence = 0
    for cycle, kind, item in events:
        if kind == -1:
            reference = Reference()
            initial = state_at(log.swap, cycle + 8, IDLE_SWAP)[1]
            reference.start = [0, None] if initial == 0 else [None, 0]
            active_swaps = []
            sequence = 0
            continue
        if kind == 2:
            _, lane, bank, channel, position, value = item
            reference.counts[bank][4 * lane + channel][position] = value
            continue
        if kind == 0.5:
            old = 1 - item.active
            reference.end[old] = item.index
            reference.deferred[old] = item.deferred
            reference.forced[old] = False
            reference.tod[old] = tod_words(item.rise - 1)
            reference.start[item.active] = item.index
            active_swaps.append(item)
            continue
        if kind == 0.6:
            reference.forced[1 - item.active] = True
            item.applied = True
            continue
        if kind == 0:
            beat = item
            if beat.flags & MARKER or lane_of(beat.channel) != beat.lane:
                continue
            clearing = [state_at(log.clearing, cycle + k, (0,))[0] for k in (-2, 0, 2)]
            if beat.flags & UNLOCKED:
                # No stage is fixed for unlocked beats, so near a swap edge either bank is
                # taken, from the bus cycle to two cycles after the decision.
                banks = set()
                for k in range(-DECIDE, 3):
                    _, active, _, _, split = state_at(log.swap, cycle + k, IDLE_SWAP)
                    banks.add(1 - active if split else active)
                reference.unlocked_beat(banks, beat.channel)
                continue
            if any(clearing):
                reference.lost_possible[beat.lane] += 1
                if all(clearing):
                    reference.lost[beat.lane] += 1
                    continue
            bank = initial
            for swap in active_swaps:
                if beat.index >= swap.index or swap.applied:
                    bank = swap.active
            reference.hit(bank, beat.channel, bin_of(beat.phase))
            continue

        # a frame
        frame = item
        channel, bank = frame.channel, frame.bank
        words = frame.words
        name = f"frame {sequence} (channel {channel}, cycle {frame.cycle})"
        if (words[0] >> 16) & 0xFF != channel or words[1] >> 9 or (words[1] >> 4) & 0xF:
            errors.append(f"{name}: header {words[0]:#010x}, CHANNEL {words[1]:#x}")
        active = state_at(log.swap, frame.cycle, IDLE_SWAP)[1]
        if bank != 1 - active:
            errors.append(f"{name}: bank {bank} read while bank {active} is active")
        flags = int(reference.saturated[bank][channel]) | (int(reference.deferred[bank]) << 1) \
            | (int(reference.forced[bank]) << 2)
        if words[2] != flags:
            errors.append(f"{name}: FLAGS {words[2]:#x}, expected {flags:#x}")
        start = reference.start[bank]
        end = reference.end[bank]
        if start is not None and words[3] | (words[4] << 32) != start:
            errors.append(f"{name}: start {words[3] | (words[4] << 32):#x}, expected {start:#x}")
        if end is not None and words[5] | (words[6] << 32) != end:
            errors.append(f"{name}: end {words[5] | (words[6] << 32):#x}, expected {end:#x}")
        if words[4] >> 16 or words[6] >> 16:
            errors.append(f"{name}: index high words {words[4]:#x}, {words[6]:#x}")
        sure, possible = reference.unlocked[bank][channel]
        if not sure <= words[7] <= possible:
            errors.append(f"{name}: UNLOCKED {words[7]}, expected {sure} to {possible}")
        if words[8] != sequence:
            errors.append(f"{name}: SEQUENCE {words[8]}")
        if words[9:12] != reference.tod[bank]:
            errors.append(f"{name}: time of day {[hex(w) for w in words[9:12]]}, expected "
                          f"{[hex(w) for w in reference.tod[bank]]}")
        counts = words[12:]
        want = reference.counts[bank][channel]
        if counts != want:
            wrong = [b for b in range(BINS) if counts[b] != want[b]]
            errors.append(f"{name}: {len(wrong)} bins differ, bin {wrong[0]} holds "
                          f"{counts[wrong[0]]}, expected {want[wrong[0]]}")
        reference.clear(bank, channel)
        sequence += 1
        if len(errors) > 10:
            break
    scenario.notes["reference"] = reference
    return errors


def check_reads(scenario, log):
    errors = []
    answers = {(cycle - 1, address): data for cycle, address, data in log.reads}
    for cycle, address, expected, mask in scenario.reads:
        data = answers.get((cycle, address))
        if data is None:
            errors.append(f"no answer to the read of {address:#04x} at cycle {cycle}")
            continue
        if callable(expected):
            expected = expected(scenario, log)
        if expected is not None and data & mask != expected & mask:
            errors.append(f"register {address:#04x} reads {data & mask:#x} at cycle {cycle}, "
                          f"expected {expected & mask:#x}")
    return errors


# rules

def rule_full_rate_frames(scenario, log, frames, swaps):
    """With up_ready high every frame goes out in 1,036 consecutive cycles."""
    errors = []
    for frame in frames:
        span = frame.cycles[-1] - frame.cycles[0] + 1
        if span != FRAME_WORDS:
            errors.append(f"frame at cycle {frame.cycle} took {span} cycles for {FRAME_WORDS} "
                          "words with up_ready high")
            break
    return errors


def rule_frames_expected(count):
    def rule(scenario, log, frames, swaps):
        return [] if len(frames) == count else [f"{len(frames)} frames, {count} expected"]
    return rule


def rule_lost_counts(scenario, log, frames, swaps):
    reference = scenario.notes["reference"]
    reads = {address: data for _, address, data in log.reads}
    errors = []
    for lane in range(4):
        seen = reads.get(LOST + 4 * lane)
        low, high = reference.lost[lane], reference.lost_possible[lane]
        if seen is None or not low <= seen <= high:
            errors.append(f"LOST_{lane} reads {seen}, expected {low} to {high}")
    if not any(reference.lost):
        errors.append("no beat fell into the clear, the case tests nothing")
    return errors


def rule_deferred(scenario, log, frames, swaps):
    deferred = [s for s in swaps if s.deferred]
    flagged = [f for f in frames if f.words[2] & 2]
    errors = []
    if len(deferred) != 1:
        errors.append(f"{len(deferred)} swaps flagged deferred, one expected")
    else:
        ends = [t for t, active, busy, _ in log.readout if t < deferred[0].rise and not active]
        if not ends or deferred[0].rise < ends[-1]:
            errors.append("the deferred swap did not wait for the readout to end")
    if not flagged:
        errors.append("no frame carries the deferred flag")
    return errors


def rule_saturated(scenario, log, frames, swaps):
    flagged = [f for f in frames if f.words[2] & 1]
    full = [f for f in frames if MAX32 in f.words[HEADER_WORDS:]]
    if len(flagged) != 1 or len(full) < 2:
        return [f"{len(flagged)} frames flagged saturated and {len(full)} holding 2**32 - 1, "
                "expected one and two"]
    return []


def rule_reset_stops_readout(scenario, log, frames, swaps):
    first, last = scenario.resets[-1]
    errors = []
    words = [w for w in log.words if first <= w[0] < last + CLEAR_CYCLES]
    if len(words) > 1:
        errors.append(f"{len(words)} words after the reset began")
    cut = [w for w in log.words if w[0] < first]
    if len(cut) % FRAME_WORDS == 0:
        errors.append("the reset did not cut a frame, the case tests nothing")
    return errors


RULES = {
    "full_rate_frames": rule_full_rate_frames, "lost_counts": rule_lost_counts,
    "deferred": rule_deferred, "saturated": rule_saturated,
    "reset_stops_readout": rule_reset_stops_readout,
}


# cases

def wait_clear(scenario):
    scenario.idle(CLEAR_CYCLES + 40)


def swap_and_read(scenario, mask=0xFFFF, frames=None):
    """Swap, let every lane pass the swap index, read the closed bank of every channel in
    the mask and wait for the frames."""
    scenario.control((mask << 16) | SWAP | START)
    scenario.idle(8)
    scenario.catch_up()
    count = bin(mask).count("1") if frames is None else frames
    scenario.idle(count * (FRAME_WORDS + 40) + 200)


def case_random():
    scenario = Scenario("random_beats_exact_counts",
                        "random beats on four lanes, markers, unlocked and foreign beats, three "
                        "swaps, every bin read back exactly at full rate",
                        seed=1, rules=["full_rate_frames"])
    wait_clear(scenario)
    for _ in range(3):
        scenario.traffic(3000)
        scenario.control((0xFFFF << 16) | SWAP | START)
        scenario.traffic(200)
        scenario.catch_up()
        scenario.idle(16 * (FRAME_WORDS + 40))
    scenario.finish([(SWAPS, 3), (FRAMES, 48), (DEFERRED, 0), (SWAPS_IGNORED, 0),
                     (STARTS_IGNORED, 0)])
    return scenario


def case_one_bin():
    """Runs on one bin at one beat a cycle, each lane with its own pattern, then a run on
    one bin across the swap."""
    scenario = Scenario("one_bin_runs_with_forwarding",
                        "runs of up to 600 hits on one bin at one beat a cycle, alternating "
                        "patterns one to three beats apart, and a run across the swap",
                        seed=2, rules=["full_rate_frames"])
    wait_clear(scenario)
    patterns = [
        [(0, 100)] * 600,                                   # one cell
        [(1, 5), (1, 5), (1, 6)] * 200,                     # two of three
        [(2, 7), (3, 7)] * 300,                             # same bin, two channels
        [(0, 9), (0, 10), (0, 11), (0, 9)] * 150,           # three beats apart
    ]
    for step in range(600):
        for lane, pattern in enumerate(patterns):
            channel, position = pattern[step]
            index, _ = scenario.advance(lane, step=1)
            phase = (position << 6) | scenario.rng.randrange(64)
            scenario.beat(scenario.cycle, lane, 4 * lane + channel, index, phase)
        scenario.cycle += 1

    request = scenario.cycle + 150
    for step in range(300):
        for lane in range(4):
            index, _ = scenario.advance(lane, step=1)
            scenario.beat(scenario.cycle, lane, 4 * lane + 3, index, 200 << 6)
        if scenario.cycle == request:
            scenario.control((0xFFFF << 16) | SWAP | START)
        scenario.cycle += 1
    scenario.idle(16 * (FRAME_WORDS + 40))
    swap_and_read(scenario)
    scenario.finish([(SWAPS, 2), (FRAMES, 32)])
    return scenario


def case_saturation():
    scenario = Scenario("saturation_at_max",
                        "counters loaded near 2**32 - 1: five hits stop at the maximum and flag "
                        "it, one hit reaches it without a flag, a second readout reads zero",
                        seed=3, rules=["saturated"])
    wait_clear(scenario)
    scenario.preload(0, 0, 1, 7, MAX32 - 2)
    scenario.idle(1)
    scenario.preload(2, 0, 3, 1000, MAX32 - 1)
    scenario.idle(2)
    for step in range(5):
        index, _ = scenario.advance(0, step=1)
        scenario.beat(scenario.cycle, 0, 1, index, (7 << 6) | step)
        scenario.cycle += 1
    index, _ = scenario.advance(2, step=1)
    scenario.beat(scenario.cycle, 2, 11, index, 1000 << 6)
    scenario.traffic(500, lanes=(1, 3))
    swap_and_read(scenario, mask=(1 << 1) | (1 << 11) | (1 << 5))
    scenario.control((((1 << 1) | (1 << 11)) << 16) | START)
    scenario.idle(2 * (FRAME_WORDS + 40) + 100)
    scenario.finish([(FRAMES, 5)])
    return scenario


def case_late_beats():
    """Lanes far apart in index: lane 0 leads, lanes 1 and 2 trail and keep sending beats
    below the swap index after the request, lane 3 never sends a tag."""
    scenario = Scenario("swap_at_common_index_late_beats",
                        "beats below the swap index that arrive after the request go to the "
                        "old bank, the swap completes only when the last bound passes it, and "
                        "a lane without a bound holds it until its first beat passes",
                        seed=4)
    wait_clear(scenario)
    scenario.position = [(50_000, 0), (10_000, 0), (20_000, 0), (0, 0)]
    scenario.traffic(1500, lanes=(0, 1, 2), step=1)
    scenario.control((0x0FFF << 16) | SWAP | START)
    target = scenario.position[0][0] + 1

    # the trailing lanes climb past the swap index over 2,000 cycles
    for step in range(2000):
        for lane in (1, 2):
            index, _ = scenario.position[lane]
            stride = max(1, (target + 20 - index) // max(1, 2000 - step))
            scenario.beat(scenario.cycle, lane, 4 * lane + step % 4, index + stride,
                          scenario.rng.randrange(0x10000))
        index, _ = scenario.advance(0, step=1)
        scenario.beat(scenario.cycle, 0, step % 4, index, scenario.rng.randrange(0x10000))
        scenario.cycle += 1

    # lane 3 sends its first beat only now, above the swap index
    scenario.position[3] = (target + 30, 0)
    scenario.beat(scenario.cycle, 3, 12, target + 30, scenario.rng.randrange(0x10000))
    scenario.cycle += 1
    scenario.idle(12 * (FRAME_WORDS + 40))
    swap_and_read(scenario, mask=0x0FFF)
    scenario.finish([(SWAPS, 2), (FRAMES, 24)])
    return scenario


def case_back_pressure():
    scenario = Scenario("readout_with_back_pressure",
                        "up_ready high 30 % of the time, and low for 3,000 cycles in a frame: "
                        "no counter lost or repeated, data held while not taken",
                        seed=5)
    wait_clear(scenario)
    scenario.traffic(4000)
    scenario.set_ready(2, 30)
    scenario.control((0x00F3 << 16) | SWAP | START)
    scenario.traffic(3000)
    scenario.set_ready(0)
    scenario.traffic(3000)
    scenario.set_ready(2, 30)
    scenario.idle(6 * 4 * FRAME_WORDS)
    scenario.set_ready(1)
    scenario.idle(200)
    scenario.read(STATUS, 0, 0b10111)
    scenario.finish([(FRAMES, 6)])
    return scenario


def case_deferred():
    scenario = Scenario("swap_during_readout_deferred",
                        "a swap requested during a readout waits for it, is flagged and "
                        "counted, and the frames of the bank it closes carry the flag",
                        seed=6, rules=["deferred"])
    wait_clear(scenario)
    scenario.traffic(2000)
    scenario.control((0x00FF << 16) | SWAP | START)
    scenario.traffic(2500)
    scenario.control(SWAP)
    scenario.idle(3)
    scenario.read(STATUS, 0b0111, 0b0111)
    scenario.traffic(300)
    scenario.idle(6 * (FRAME_WORDS + 40))
    scenario.traffic(300)
    scenario.catch_up()
    scenario.idle(100)
    scenario.read(STATUS, 0b0000, 0b0111)
    scenario.control((0x00FF << 16) | START)
    scenario.idle(8 * (FRAME_WORDS + 40))
    scenario.finish([(DEFERRED, 1), (SWAPS, 2), (FRAMES, 16)])
    return scenario


def case_meeting():
    """The cases of the table When requests meet, one after another."""
    scenario = Scenario("requests_meeting",
                        "swap while pending, start while pending, start while busy, two "
                        "readouts of one bank, two swaps without a readout, swap and start in "
                        "one write, a lane whose bound stands still", seed=7)
    wait_clear(scenario)
    scenario.traffic(1500)

    # a second swap while the first is pending is ignored
    scenario.control(SWAP)
    scenario.idle(6)
    scenario.control(SWAP)
    scenario.idle(4)

    # lanes 0 to 2 pass the swap index, lane 3 stands still and holds the swap pending
    scenario.catch_up(lanes=(0, 1, 2))
    scenario.idle(400)
    scenario.read(STATUS, 0b0001, 0b0001)

    # a start while the swap is pending waits for it and reads the bank it closes
    scenario.control((0x0003 << 16) | START)
    scenario.idle(200)
    scenario.catch_up(lanes=(3,))
    scenario.traffic(100)
    scenario.idle(2 * (FRAME_WORDS + 40))

    # a start while a readout runs is ignored
    scenario.control((0x0030 << 16) | START)
    scenario.idle(100)
    scenario.control((0x0100 << 16) | START)
    scenario.idle(2 * (FRAME_WORDS + 40))

    # two readouts of one idle bank: the same indices and zero counts
    scenario.control((0x0001 << 16) | START)
    scenario.idle(FRAME_WORDS + 100)

    # two swaps without a readout, then a swap and a readout in one write
    for _ in range(2):
        scenario.traffic(800)
        scenario.control(SWAP)
        scenario.idle(8)
        scenario.catch_up()
    scenario.traffic(800)
    swap_and_read(scenario, mask=0x8001)
    scenario.finish([(SWAPS, 4), (SWAPS_IGNORED, 1), (STARTS_IGNORED, 1), (FRAMES, 7),
                     (CONTROL, 0x8001 << 16)])
    return scenario


def case_clear():
    scenario = Scenario("clear_after_reset_lost_beats",
                        "beats in the clear after reset are counted in LOST, a swap and a "
                        "readout requested during the clear wait for its end",
                        seed=8, rules=["lost_counts"])
    scenario.idle(200)
    scenario.read(STATUS, 0b10000, 0b10000)
    scenario.traffic(300, lanes=(0, 2), load=0.5, unlocked=0.0)
    scenario.control((0x0005 << 16) | SWAP | START)
    wait_clear(scenario)
    scenario.traffic(1000)
    scenario.idle(2 * (FRAME_WORDS + 40))
    swap_and_read(scenario, mask=0x0005)
    scenario.finish([(LOST, None), (LOST + 4, 0), (LOST + 8, None), (LOST + 12, 0),
                     (STATUS, 0), (FRAMES, 4)])
    return scenario


def case_reset():
    scenario = Scenario("reset_during_readout",
                        "a core reset in the middle of a frame stops the readout, clears both "
                        "banks and the counters, and the next readout reads zeros",
                        seed=9, rules=["reset_stops_readout"])
    wait_clear(scenario)
    scenario.traffic(2000)
    scenario.control((0x000F << 16) | SWAP | START)
    scenario.idle(8)
    scenario.catch_up()
    scenario.idle(FRAME_WORDS + 600)
    scenario.reset(4)
    scenario.read(STATUS, 0b10000, 0b10100)
    wait_clear(scenario)
    scenario.read(FRAMES, 0)
    scenario.read(SWAPS, 0)
    swap_and_read(scenario, mask=0x000F)
    scenario.finish([(FRAMES, 4), (SWAPS, 1)])
    return scenario


def case_registers():
    scenario = Scenario("histogram_registers",
                        "CONTROL keeps the last mask, other offsets read zero, read-only "
                        "registers ignore writes, swap index and counters read back",
                        seed=10)
    scenario.read(STATUS, 0b10000, 0b11111)
    wait_clear(scenario)
    scenario.read(STATUS, 0, 0b11111)
    for address in (SWAP_INDEX_LOW, SWAP_INDEX_HIGH, SWAPS, DEFERRED, SWAPS_IGNORED,
                    STARTS_IGNORED, FRAMES, LOST, LOST + 4, LOST + 8, LOST + 12, 0x34, 0x40,
                    0xFC):
        scenario.read(address, 0)
        scenario.idle(1)
    for address in (STATUS, SWAP_INDEX_LOW, SWAPS, FRAMES, LOST, 0x34):
        scenario.write(address, MAX32)
        scenario.idle(1)
        scenario.read(address, 0, 0xFFFF_FFEF if address == STATUS else MAX32)
        scenario.idle(1)
    scenario.control(0xABCD_0000)
    scenario.idle(2)
    scenario.read(CONTROL, 0xABCD_0000)
    scenario.position = [(0x1234_5678_9ABC, 0x100), (0x20, 0), (0x1234_5678_9ABA, 0), (0x20, 0)]
    for lane in range(4):
        index, phase = scenario.position[lane]
        scenario.beat(scenario.cycle, lane, 4 * lane, index, phase)
    scenario.idle(5)
    scenario.control(SWAP)
    scenario.idle(40)
    scenario.read(SWAP_INDEX_LOW, 0x5678_9ABD)
    scenario.read(SWAP_INDEX_HIGH, 0x1234)
    scenario.read(STATUS, 0b01001, 0b01111)
    scenario.catch_up()
    scenario.idle(40)
    scenario.read(STATUS, 0b01000, 0b01111)
    scenario.finish([(SWAPS, 1), (CONTROL, 0)])
    return scenario


def case_hazards():
    """Each lane's last beat below the swap index and its first two at or above it hit
    bin 0 of its first channel in three consecutive cycles, right as the bounds cross, and
    the readout that starts at completion reads bin 0 first."""
    scenario = Scenario("pipeline_hazards_at_the_swap",
                        "an old-bank write still in flight when the bounds cross, and writes "
                        "of one bin in both banks in flight together, with the readout "
                        "reading that bin first", seed=11)
    wait_clear(scenario)
    scenario.position = [(1000, 0), (500, 0), (500, 0), (500, 0)]
    for step in range(60):
        for lane in range(4):
            index, _ = scenario.advance(lane, step=0 if lane == 0 else 1)
            scenario.beat(scenario.cycle, lane, 4 * lane, index, step & 0x3F)
        scenario.cycle += 1
    scenario.control((0xFFFF << 16) | SWAP | START)
    scenario.idle(8)
    top = max(index for index, _ in scenario.position)
    for offset in (0, 1, 2):
        for lane in range(4):
            index = top if offset == 0 else top + offset
            scenario.beat(scenario.cycle, lane, 4 * lane, index, 0x3F)
        scenario.cycle += 1
    scenario.idle(16 * (FRAME_WORDS + 40))
    swap_and_read(scenario, mask=0x1111)
    scenario.finish([(SWAPS, 2), (FRAMES, 20)])
    return scenario


def stalled_lanes(scenario, cycles, below):
    """Locked beats on lanes 1 and 2 that stay below `below`, unlocked beats on lane 3,
    and nothing on lane 0, so no lane reaches a swap index above them."""
    for step in range(cycles):
        for lane in (1, 2):
            index, _ = scenario.position[lane]
            if index + 1 < below and scenario.rng.random() < 0.3:
                scenario.beat(scenario.cycle, lane, 4 * lane + step % 4, index + 1,
                              scenario.rng.randrange(0x10000))
        if scenario.rng.random() < 0.2:
            scenario.beat(scenario.cycle, 3, 12 + step % 4, scenario.rng.randrange(1 << 32), 0,
                          UNLOCKED)
        scenario.cycle += 1


def case_forced_unlocked():
    """The loop is out of lock before the request. The lanes keep sending locked beats
    below the swap index, which never completes on its own."""
    scenario = Scenario("forced_swap_requested_unlocked",
                        "a swap requested while the loop is out of lock is forced 900 cycles "
                        "later: swap_abandon for one cycle, beats below the index go to the "
                        "new bank from then on, the frames and STATUS carry the flag, and "
                        "each frame carries the time of day taken at the swap index",
                        seed=12)
    wait_clear(scenario)
    scenario.position = [(9000, 0), (4000, 0), (5000, 0), (100, 0)]
    scenario.traffic(1500, lanes=(1, 2), step=1)
    scenario.traffic(20, lanes=(0, 3), step=1)
    scenario.lock(False)
    scenario.idle(50)
    scenario.control((0x0FFF << 16) | SWAP | START)
    stalled_lanes(scenario, 1400, scenario.position[0][0])
    scenario.read(FORCED, 1)
    scenario.read(STATUS, 0b100100, 0b100101)
    scenario.idle(12 * (FRAME_WORDS + 40))
    scenario.lock(True)
    scenario.traffic(300)
    swap_and_read(scenario, mask=0x0FFF)
    scenario.read(STATUS, 0, 0b100000)
    scenario.finish([(SWAPS, 2), (FRAMES, 24), (FORCED, 1)])
    return scenario


def case_forced_leaving_lock():
    """The swap is pending when the loop leaves lock, comes back for a while, and leaves
    again. The timer starts over at each loss of lock."""
    scenario = Scenario("forced_swap_after_lock_lost",
                        "a swap pending while the loop leaves lock is forced 900 cycles after "
                        "the last loss of lock, and a relock in between restarts the wait",
                        seed=13)
    wait_clear(scenario)
    scenario.position = [(9000, 0), (4000, 0), (5000, 0), (100, 0)]
    scenario.traffic(1500, lanes=(0, 1, 2, 3), step=1)
    scenario.control((0xFFFF << 16) | SWAP | START)
    stalled_lanes(scenario, 300, scenario.position[0][0] + 1)
    scenario.lock(False)
    stalled_lanes(scenario, 500, scenario.position[0][0] + 1)
    scenario.lock(True)
    stalled_lanes(scenario, 100, scenario.position[0][0] + 1)
    scenario.lock(False)
    stalled_lanes(scenario, 1100, scenario.position[0][0] + 1)
    scenario.idle(16 * (FRAME_WORDS + 40))
    scenario.lock(True)
    scenario.finish([(SWAPS, 1), (FRAMES, 16), (FORCED, 1)])
    return scenario


def case_engines_drained():
    """A correlation engine holds drained low across a normal swap and across a forced
    one, so both complete only when it rises."""
    scenario = Scenario("swap_waits_for_engines_drained",
                        "a swap completes only once every drained bit is high, after the "
                        "lanes passed the index or after the force", seed=14)
    wait_clear(scenario)
    scenario.traffic(1000)
    scenario.drained(0xBF)
    scenario.control((0x0003 << 16) | SWAP | START)
    scenario.idle(8)
    scenario.catch_up()
    scenario.traffic(200)
    scenario.read(STATUS, 0b0101, 0b0101)
    scenario.drained(0xFF)
    scenario.traffic(100)
    scenario.idle(2 * (FRAME_WORDS + 40))
    scenario.lock(False)
    scenario.drained(0x7F)
    scenario.control((0x0003 << 16) | SWAP | START)
    stalled_lanes(scenario, 1200, max(index for index, _ in scenario.position) + 1)
    scenario.read(STATUS, 0b100101, 0b100101)
    scenario.drained(0xFF)
    scenario.idle(2 * (FRAME_WORDS + 40))
    scenario.lock(True)
    scenario.finish([(SWAPS, 2), (FRAMES, 4), (FORCED, 1)])
    return scenario


def build_scenarios():
    return [
        case_random(),
        case_one_bin(),
        case_saturation(),
        case_late_beats(),
        case_back_pressure(),
        case_deferred(),
        case_meeting(),
        case_clear(),
        case_reset(),
        case_registers(),
        case_hazards(),
        case_forced_unlocked(),
        case_forced_leaving_lock(),
        case_engines_drained(),
    ]


PLANTED_CASE = "one_bin_runs_with_forwarding"


def planted(scenario):
    """One beat of the 600-hit run on lane 0 moved to the next bin."""
    lines = scenario.stimulus().splitlines()
    beats = [n for n, line in enumerate(lines)
             if line.split()[1] == str(OP_BEAT) and line.split()[2] == "0"]
    number = beats[300]
    fields = lines[number].split()
    fields[6] = f"{int(fields[6], 16) + 64:x}"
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
        summary = f"{scenario.notes.get('frames', 0)} frames, {scenario.notes.get('swaps', 0)} swaps"
        print(f"{'FAIL' if errors else 'PASS'} {scenario.name} ({summary})")
        for error in errors[:6]:
            print(f"     {error}")
        failed += bool(errors)
    print(f"{len(scenarios) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
