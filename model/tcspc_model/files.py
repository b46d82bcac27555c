"""Text files shared with the top-level testbench."""

import os

from .correlation import BINS as CORRELATION_BINS
from .timebase import HIST_BINS, MASK32

LANE_FILES = [f"lane{lane}.txt" for lane in range(4)]


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def read_lines(path):
    with open(path) as handle:
        return [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]


# words

def word_lines(words):
    return [f"{word:08x}" for word in words]


def read_words(path):
    return [int(line, 16) for line in read_lines(path)]


# sync tags and intervals

def sync_lines(syncs):
    return [f"{sync.time & MASK32:08x}" for sync in syncs]


def read_sync(path):
    return [int(line, 16) for line in read_lines(path)]


def interval_line(interval):
    return (f"{interval.start_index:012x} {interval.start_time:012x} {interval.end_time:012x} "
            f"{interval.reciprocal:010x} {interval.span:03x} {int(interval.new_epoch):x}")


def read_intervals(path):
    return [tuple(int(field, 16) for field in line.split()) for line in read_lines(path)]


# lane beats

def beat_line(beat, expected=False):
    line = f"{beat.channel:x} {beat.flags():x} {beat.index & ((1 << 48) - 1):012x} {beat.phase:04x}"
    if expected and beat.ambiguous:
        line += " ?"
    return line


def read_beats(path):
    """Beats as (channel, flags, index, phase, ambiguous)."""
    beats = []
    for line in read_lines(path):
        fields = line.split()
        beats.append((int(fields[0], 16), int(fields[1], 16), int(fields[2], 16),
                      int(fields[3], 16), len(fields) > 4 and fields[4] == "?"))
    return beats


# histogram frames

def histogram_lines(frames):
    lines = []
    for number, frame in enumerate(frames):
        for channel in range(frame.counts.shape[0]):
            counts = " ".join(f"{int(c):08x}" for c in frame.counts[channel])
            lines.append(f"{number} {channel} {frame.swap_index:012x} {counts}")
    return lines


def read_histograms(path, bins=HIST_BINS):
    """Frames as {(frame, channel): (swap index, counts)}."""
    frames = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 3 + bins:
            raise ValueError(f"{path}: a histogram line needs {3 + bins} fields, got {len(fields)}")
        frames[(int(fields[0]), int(fields[1]))] = (int(fields[2], 16),
                                                    [int(c, 16) for c in fields[3:]])
    return frames


def correlation_lines(correlations, swaps):
    lines = []
    for pair, frames in enumerate(correlations):
        for number, counts in enumerate(frames):
            text = " ".join(f"{int(c):08x}" for c in counts)
            lines.append(f"{number} {pair} {swaps[number]:012x} {text}")
    return lines


def read_correlations(path):
    return read_histograms(path, CORRELATION_BINS)


# setup and counters

def read_setup(path):
    """Setup lines as {name: [values]}; repeated names collect one list per line."""
    setup = {}
    for line in read_lines(path):
        name, *values = line.split()
        setup.setdefault(name, []).append([int(v, 0) for v in values])
    return setup


def link_lines(receivers):
    lines = []
    for number, receiver in enumerate(receivers):
        counters = receiver.counters
        lines.append(f"{number} {counters.good} {counters.damaged} {counters.suppressed} "
                     f"{counters.overflow} {counters.tags}")
    return lines


def read_links(path):
    return {int(f[0]): [int(v) for v in f[1:]] for f in (line.split() for line in read_lines(path))}


def lane_count_lines(counts):
    """Per lane: the tags that reached it, the fewest and most loss spans that its link
    opens by the end of a run, and 1 where its tags may be dropped as late."""
    return [f"{number} {tags} {low} {high} {int(late)}"
            for number, (tags, low, high, late) in enumerate(counts)]


def read_lane_counts(path):
    return {int(f[0]): [int(v) for v in f[1:]] for f in (line.split() for line in read_lines(path))}


LANE_REGISTERS = ("late", "full", "unlocked", "released", "loss_spans")


def read_lane_registers(path):
    """A dump's lane counters, one line per lane: LATE FULL UNLOCKED RELEASED LOSS_SPANS."""
    return {int(f[0]): dict(zip(LANE_REGISTERS, (int(v) for v in f[1:])))
            for f in (line.split() for line in read_lines(path))}


def item_lines(items):
    lines = []
    for item in items:
        if item.close:
            lines.append(f"c {item.time & MASK32:08x}")
        else:
            lines.append(f"t {item.channel:x} {item.kind:x} {item.time & MASK32:08x}")
    return lines


def present(directory, name):
    return os.path.exists(os.path.join(directory, name))
