"""Laser, sync board, detectors and the boards' framing onto the link wire."""

import zlib
from dataclasses import dataclass, field

import numpy as np

from .timebase import (
    CLOSE_ID, COARSE_TICKS, EPOCH_BITS, EPOCH_MASK, EPOCH_TICKS, FRAME_TAGS_MAX, FRAME_TICKS,
    HEADER_ID, IDLE_A, IDLE_B, KIND_OVERFLOW, KIND_TAG, LINK_CHANNELS, LINKS, MASK32,
    TICKS_PER_NS, TICKS_PER_US, WORD_TICKS, ticks,
)


# laser

@dataclass
class Pulses:
    numbers: np.ndarray     # true pulse numbers, int64
    times: np.ndarray       # float64 ticks
    periods: np.ndarray     # float64 ticks, period in force at each pulse


@dataclass
class Laser:
    frequency_mhz: float
    drift_ppm_per_ms: float = 0.0
    wander_ppm: float = 0.0
    wander_period_us: float = 100.0
    steps: list = field(default_factory=list)
    off: list = field(default_factory=list)     # {"time_us", "length_us"}: no pulses then
    start_ns: float = 0.0
    first_number: int = 0

    @property
    def period(self):
        return TICKS_PER_US / self.frequency_mhz

    def fraction(self, time):
        """Relative period offset at `time` (ticks) from drift, wander and steps."""
        ppm = self.drift_ppm_per_ms * time / (1000 * TICKS_PER_US)
        if self.wander_ppm:
            ppm = ppm + self.wander_ppm * np.sin(
                2 * np.pi * time / (self.wander_period_us * TICKS_PER_US))
        for step in self.steps:
            if "period_ppm" in step:
                ppm = ppm + np.where(time >= ticks(us=step["time_us"]), step["period_ppm"], 0.0)
        return ppm * 1e-6

    def pulses(self, end):
        period = self.period
        start = self.start_ns * TICKS_PER_NS
        count = int((end - start) / period * 1.01) + 16
        times = start + np.arange(count) * period

        # two passes settle the period on the drifted pulse times
        for _ in range(2):
            periods = period * (1.0 + self.fraction(times))
            times = start + np.concatenate(([0.0], np.cumsum(periods[:-1])))

        for step in self.steps:
            if "phase_ns" in step:
                times = times + np.where(times >= ticks(us=step["time_us"]),
                                         step["phase_ns"] * TICKS_PER_NS, 0.0)
        keep = times < end
        for gap in self.off:
            begin = ticks(us=gap["time_us"])
            keep &= (times < begin) | (times >= begin + ticks(us=gap["length_us"]))
        numbers = self.first_number + np.arange(count, dtype=np.int64)
        return Pulses(numbers[keep], times[keep], periods[keep])


# tags of all channels before framing

@dataclass
class Tags:
    times: np.ndarray       # int64 ticks
    channels: np.ndarray    # global channel
    numbers: np.ndarray     # true pulse number

    @staticmethod
    def empty():
        return Tags(np.zeros(0, np.int64), np.zeros(0, np.int64), np.zeros(0, np.int64))

    @staticmethod
    def join(parts):
        parts = [p for p in parts if len(p.times)]
        if not parts:
            return Tags.empty()
        return Tags(*(np.concatenate([getattr(p, name) for p in parts])
                      for name in ("times", "channels", "numbers")))

    def select(self, mask):
        return Tags(self.times[mask], self.channels[mask], self.numbers[mask])

    def sorted(self):
        order = np.lexsort((self.channels, self.times))
        return self.select(order)


def sync_tags(pulses, channel, decimation, rng, first=0, delay_ns=0.0, jitter_ps=0.0,
              missed=(), jumps=()):
    picked = (pulses.numbers - first) % decimation == 0
    times = pulses.times[picked] + delay_ns * TICKS_PER_NS
    numbers = pulses.numbers[picked]
    if jitter_ps:
        times = times + rng.normal(0.0, jitter_ps * TICKS_PER_NS / 1000, len(times))
    for jump in jumps:
        times = np.where(times >= ticks(us=jump["time_us"]),
                         times + jump["jump_ns"] * TICKS_PER_NS, times)
    keep = np.ones(len(times), bool)
    for miss in missed:
        first_missed = int(np.searchsorted(times, ticks(us=miss["time_us"])))
        keep[first_missed:first_missed + miss.get("count", 1)] = False
    times = np.floor(times[keep]).astype(np.int64)
    numbers = numbers[keep]
    return Tags(times, np.full(len(times), channel, np.int64), numbers)


def dead_time_survivors(times, dead):
    """Positions of the photons that a detector reports when it stays blind for `dead`
    ticks after each detection."""
    order = np.argsort(times, kind="stable")
    ordered = times[order]
    kept = []
    position = 0
    while position < len(ordered):
        kept.append(position)
        position = int(np.searchsorted(ordered, ordered[position] + dead, "left"))
    return np.sort(order[kept])


def detector_tags(pulses, channel, rate_mcps, rng, decay_ns=0.0, jitter_ps=0.0, offset_ns=0.0,
                  dead_time_ns=0.0):
    if rate_mcps <= 0:
        return Tags.empty()
    means = rate_mcps * pulses.periods / TICKS_PER_US
    counts = rng.poisson(means)
    picked = np.repeat(np.arange(len(counts)), counts)
    times = pulses.times[picked] + offset_ns * TICKS_PER_NS
    if decay_ns:
        times = times + rng.exponential(decay_ns * TICKS_PER_NS, len(picked))
    if jitter_ps:
        times = times + rng.normal(0.0, jitter_ps * TICKS_PER_NS / 1000, len(picked))

    # Filter after the channel's last draw, so that a case without dead time keeps its
    # random sequence and every other channel's draws stay the same.
    if dead_time_ns > 0:
        kept = dead_time_survivors(times, ticks(ns=dead_time_ns))
        times, picked = times[kept], picked[kept]
    times = np.floor(times).astype(np.int64)
    return Tags(times, np.full(len(times), channel, np.int64), pulses.numbers[picked])


# frames

def crc32(words):
    return zlib.crc32(b"".join(w.to_bytes(4, "big") for w in words))


def tag_word(kind, channel, time):
    return (kind << 30) | ((channel & 3) << 28) | (time & EPOCH_MASK)


def frame_words(sequence, close, tags, overflow=False, count=None):
    """Words of one frame, header to CRC. `tags` holds (kind, local channel, time)."""
    count = len(tags) if count is None else count
    body = [(HEADER_ID << 24) | ((sequence & 0xFF) << 16) | ((count & 0xFF) << 8) | int(overflow),
            (close >> EPOCH_BITS) & MASK32]
    body += [tag_word(*tag) for tag in tags]
    body.append((CLOSE_ID << 28) | (close & EPOCH_MASK))
    return body + [crc32(body)]


@dataclass
class Frame:
    number: int             # position in the board's frame sequence
    sequence: int
    open: int
    close: int
    tags: list              # (kind, local channel, extended time)
    truth: np.ndarray       # indices into the link's Tags
    overflow: bool = False
    suppressed: bool = False
    faults: list = field(default_factory=list)
    words: list = field(default_factory=list)
    slot: int = -1          # first word on the wire
    count_field: int = None


FRAME_FAULTS = {"suppress", "sequence_jump", "bad_header", "bad_close", "wrong_count",
                "over_count", "reserved_kind", "late_tag", "order", "bad_crc", "flip",
                "overflow"}


def forced_closes(tags, link, straddles):
    """Close a frame just before the last tag ahead of an epoch boundary.

    The next frame then opens before the boundary and closes after it, so it carries
    tags from both epochs.
    """
    closes = []
    for straddle in straddles:
        boundary = straddle["epoch"] * EPOCH_TICKS
        mask = tags.times < boundary
        if "channel" in straddle:
            mask &= tags.channels == straddle["channel"]
        if not mask.any():
            raise ValueError(f"no tag on link {link} before epoch {straddle['epoch']}")
        closes.append(int(tags.times[mask].max()) - COARSE_TICKS)
    return sorted(closes)


def build_frames(tags, link, begin, end, faults=(), straddles=(), sequence_start=0):
    """Cut one link's time-ordered tags into frames."""
    times = tags.times
    local = tags.channels & 3
    by_time = {}
    for fault in faults:
        by_time.setdefault(fault["kind"], []).append(fault)
    over_count = sorted(ticks(us=f["time_us"]) for f in by_time.get("over_count", []))
    forced = forced_closes(tags, link, straddles)

    frames = []
    opened = begin
    first = int(np.searchsorted(times, begin))
    number = 0
    while opened < end:
        deadline = opened + FRAME_TICKS
        for close in forced:
            if opened < close < deadline:
                deadline = close
        last = int(np.searchsorted(times, deadline))
        if over_count and over_count[0] <= deadline and first + FRAME_TAGS_MAX + 1 <= len(times):
            over_count.pop(0)
            taken = FRAME_TAGS_MAX + 1
            close = int(times[first + taken - 1])
            fault = ["over_count"]
        elif last - first >= FRAME_TAGS_MAX:
            taken = FRAME_TAGS_MAX
            close = int(times[first + taken - 1])
            fault = []
        else:
            taken = last - first
            close = deadline
            fault = []
        picked = np.arange(first, first + taken)
        frame = Frame(number, 0, opened, close,
                      [(KIND_TAG, int(local[i]), int(times[i])) for i in picked], picked)
        frame.faults += fault
        frames.append(frame)
        first += taken
        opened = close
        number += 1

    for straddle in straddles:
        boundary = straddle["epoch"] * EPOCH_TICKS
        if not any(f.open < boundary <= f.close and f.tags and f.tags[0][2] < boundary
                   for f in frames):
            raise ValueError(f"link {link}: no frame straddles epoch {straddle['epoch']}")

    jump = 0
    jumps = sorted(by_time.get("sequence_jump", []), key=lambda f: f["time_us"])
    for frame in frames:
        while jumps and frame.close >= ticks(us=jumps[0]["time_us"]):
            jump += jumps.pop(0)["jump"]
            frame.faults.append("sequence_jump")
        frame.sequence = (sequence_start + frame.number + jump) & 0xFF
    return frames


def _target(frames, fault, need_tags=0):
    """First frame closing at or after the fault's time with enough tags."""
    when = ticks(us=fault["time_us"])
    for frame in frames:
        if frame.close >= when and not frame.suppressed and len(frame.tags) >= need_tags \
                and not frame.overflow:
            if need_tags >= 2 and len({t[2] for t in frame.tags}) < 2:
                continue
            return frame
    raise ValueError(f"no frame for fault {fault}")


def apply_content_faults(frames, faults):
    for fault in faults:
        kind = fault["kind"]
        if kind == "suppress":
            frame = _target(frames, fault)
            frame.suppressed = True
        elif kind == "overflow":
            frame = _target(frames, fault)
            frame.overflow = True
            frame.tags = [(KIND_OVERFLOW, 0, frame.close)]
            frame.truth = frame.truth[:0]
        elif kind == "reserved_kind":
            frame = _target(frames, fault, 1)
            _, channel, time = frame.tags[0]
            frame.tags[0] = (2, channel, time)
        elif kind == "late_tag":
            frame = _target(frames, fault, 1)
            kind0, channel, _ = frame.tags[-1]
            frame.tags[-1] = (kind0, channel, frame.close + fault.get("late_ticks", 100))
        elif kind == "order":
            frame = _target(frames, fault, 2)
            for i in range(len(frame.tags) - 1):
                if frame.tags[i][2] != frame.tags[i + 1][2]:
                    frame.tags[i], frame.tags[i + 1] = frame.tags[i + 1], frame.tags[i]
                    break
        elif kind == "wrong_count":
            frame = _target(frames, fault)
            frame.count_field = len(frame.tags) + fault.get("delta", 1)
        else:
            continue
        frame.faults.append(kind)


def encode(frame):
    frame.words = frame_words(frame.sequence, frame.close, frame.tags, frame.overflow,
                              frame.count_field)


def apply_word_faults(frames, faults, rng):
    for fault in faults:
        kind = fault["kind"]
        if kind not in ("bad_header", "bad_close", "bad_crc", "flip"):
            continue
        frame = _target(frames, fault)
        words = frame.words
        if kind == "bad_header":
            words[0] ^= 0x01 << 24
            words[-1] = crc32(words[:-1])
        elif kind == "bad_close":
            words[-2] ^= 0x1 << 28
            words[-1] = crc32(words[:-1])
        elif kind == "bad_crc":
            words[-1] ^= 1
        else:
            word = fault.get("word", 0) % len(words)
            words[word] ^= 1 << fault.get("bit", 0)
        frame.faults.append(kind)

    for fault in faults:
        if fault["kind"] != "flip_rate":
            continue
        for frame in frames:
            if frame.suppressed:
                continue
            hits = rng.random(len(frame.words)) < fault["rate"]
            for word in np.flatnonzero(hits):
                frame.words[word] ^= 1 << int(rng.integers(32))
                frame.faults.append("flip")


# wire

@dataclass
class Wire:
    words: list
    frames: list
    start: int              # board time of word 0

    def slot_time(self, slot):
        return self.start + slot * WORD_TICKS


def schedule(frames, start, latency, buffer_words, rng=None, faults=()):
    """Place frames on the wire, idle pairs between them, and encode them.

    A frame goes out once its close time plus the board latency has passed, so every
    word leaves after the times it reports. A frame that finds more than
    `buffer_words` queued ahead of it loses its tags and is sent as an overflow frame.
    """
    apply_content_faults(frames, faults)
    slot = 0
    sent = []
    for frame in frames:
        if frame.suppressed:
            continue
        queued = slot - (frame.close - start) // WORD_TICKS
        if queued + len(frame.tags) + 4 > buffer_words and not frame.overflow:
            frame.overflow = True
            frame.tags = [(KIND_OVERFLOW, 0, frame.close)]
            frame.truth = frame.truth[:0]
            frame.faults.append("buffer_overflow")
        encode(frame)
        ready = frame.close + latency
        earliest = max(0, -(-(ready - start) // WORD_TICKS))
        frame.slot = max(earliest, slot + 2)
        if (frame.slot - slot) % 2:
            frame.slot += 1
        slot = frame.slot + len(frame.words)
        sent.append(frame)

    apply_word_faults(sent, faults, rng)
    words = []
    for frame in sent:
        words += [IDLE_A, IDLE_B] * ((frame.slot - len(words)) // 2)
        words += frame.words
    return Wire(words, frames, start)


def pad(wire, length):
    """Extend a wire with idle pairs to exactly `length` words."""
    missing = length - len(wire.words)
    if missing > 0:
        wire.words += ([IDLE_A, IDLE_B] * ((missing + 1) // 2))[:missing]


# whole front end

@dataclass
class FrontEnd:
    pulses: Pulses
    tags: list              # Tags per link, time ordered
    wires: list             # Wire per link
    sync_channel: int
    decimation: int


def run_frontend(case):
    """Build pulses, tags and the four word streams of a case dictionary."""
    seeds = np.random.SeedSequence(case.get("seed", 1)).spawn(2 + LINKS)
    end = ticks(us=case["duration_us"])
    laser = Laser(**case["laser"])
    pulses = laser.pulses(end)

    sync = dict(case["sync"])
    channel = sync.pop("channel")
    decimation = sync.pop("decimation")
    parts = [sync_tags(pulses, channel, decimation, np.random.default_rng(seeds[0]), **sync)]

    detectors = case.get("detectors", {})
    rates = detectors.get("rate_mcps", [0.0] * 16)
    offsets = detectors.get("offset_ns", [0.0] * 16)
    dead_times = detectors.get("dead_time_ns", 0.0)
    if not isinstance(dead_times, list):
        dead_times = [dead_times] * 16
    detector_rng = np.random.default_rng(seeds[1])
    for global_channel in range(16):
        if global_channel == channel:
            continue
        parts.append(detector_tags(pulses, global_channel, rates[global_channel], detector_rng,
                                   detectors.get("decay_ns", 0.0),
                                   detectors.get("jitter_ps", 0.0), offsets[global_channel],
                                   dead_times[global_channel]))
    every = Tags.join(parts)

    board = case.get("links", {})
    begin = ticks(us=board.get("first_frame_us", 0.0))
    latency = board.get("latency_us", 0.3)
    latencies = latency if isinstance(latency, list) else [latency] * LINKS
    buffer_words = board.get("buffer_words", 4096)
    faults = case.get("faults", [])
    tail = ticks(us=board.get("tail_us", 30.0))
    link_tags, wires = [], []
    for link in range(LINKS):
        mine = every.select((every.channels // LINK_CHANNELS == link) & (every.times < end)
                            & (every.times >= begin)).sorted()
        link_faults = [f for f in faults if f.get("link") == link]
        straddles = [f for f in link_faults if f["kind"] == "straddle"]
        others = [f for f in link_faults if f["kind"] != "straddle"]
        unknown = {f["kind"] for f in others} - FRAME_FAULTS - {"flip_rate"}
        if unknown:
            raise ValueError(f"unknown fault kinds {sorted(unknown)}")
        frames = build_frames(mine, link, begin, end + tail, others, straddles,
                              board.get("sequence_start", [0] * LINKS)[link])
        wire = schedule(frames, 0, ticks(us=latencies[link]), buffer_words,
                        np.random.default_rng(seeds[2 + link]), others)
        link_tags.append(mine)
        wires.append(wire)

    length = max(len(w.words) for w in wires) + 2
    for wire in wires:
        pad(wire, length)
    return FrontEnd(pulses, link_tags, wires, channel, decimation)
