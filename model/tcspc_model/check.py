"""Compare a testbench's dumps with the model's expected files."""

import argparse
import os
import sys
from collections import defaultdict

import numpy as np

from . import case as cases
from . import correlation, files, lane, stream
from .hist import bin_of
from .timebase import HIST_BINS, KIND_TAG, LINK_CHANNELS, MASK32, SATURATE32, TICKS_PER_NS, ticks

REQUIRED = ["sync.txt", "intervals.txt", *files.LANE_FILES, "hist.txt"]
LOSS_FILES = [f"loss{lane}.txt" for lane in range(4)]
CORRELATION = "correlation.txt"
STREAM = "stream_words.txt"
STREAM_COUNTS = "stream_counts.txt"
LANE_COUNTS = "lane_counts.txt"
LANE_REGISTERS = "lanes.txt"
DPLL_COUNTERS = "dpll.txt"

# flags of a dumped beat
UNLOCKED, NEW_EPOCH, SATURATED, LOSS_BEGIN, LOSS_END, MARKER = 1, 2, 4, 8, 16, 32
TAG_FLAGS = UNLOCKED | NEW_EPOCH | SATURATED

# An unlocked tag leaves once the mirror less the holdover wait passes its time. The
# mirror trails board time by a few coarse counts, and the lane adds its pipeline.
RELEASE_SLACK = ticks(us=1)

# reset runs
RESETS = "resets.txt"
CASE = "case.json"
RESET_MARK = "reset core"
SETUP_MARK = "setup"
MARKS = ("reset", "setup", "swap", "abandon", "stream", "engine", "start", "overrun")
EDGE_MARGIN = ticks(us=2)       # frames this close to a window edge may go either way
RELEASE_MARGIN = ticks(us=4)    # a released tag waits at most this long for the other bounds


class Report:
    def __init__(self, show):
        self.show = show
        self.failed = []
        self.lines = []

    def result(self, name, problems, detail):
        if problems:
            self.failed.append(name)
            self.lines.append(f"FAIL {name}: {len(problems)} mismatches")
            self.lines += [f"     {p}" for p in problems[:self.show]]
        else:
            self.lines.append(f"PASS {name}: {detail}")


class Dumped:
    """A beat of a lane dump, with the board time (ns) at which it was on the bus."""

    def __init__(self, channel, flags, index, phase, time=None):
        self.channel, self.flags, self.index, self.phase, self.time = (channel, flags, index,
                                                                       phase, time)
        self.unlocked = bool(flags & UNLOCKED)
        self.new_epoch = bool(flags & NEW_EPOCH)
        self.saturated = bool(flags & SATURATED)
        self.loss_begin = bool(flags & LOSS_BEGIN)
        self.loss_end = bool(flags & LOSS_END)
        self.loss = lane.LOSS_BEGIN if self.loss_begin else lane.LOSS_END if self.loss_end else 0
        self.marker = bool(flags & (MARKER | LOSS_BEGIN | LOSS_END))

    @property
    def tag(self):
        return not self.marker

    def record(self):
        return (self.channel, self.flags & TAG_FLAGS, self.index, self.phase, False)


class Mark:
    def __init__(self, words):
        self.kind = words[0]
        self.words = words

    @property
    def text(self):
        return " ".join(self.words)


def parse_line(line):
    words = line.split()
    if words[0] in MARKS:
        return Mark(words)
    time = None
    for word in words[4:]:
        if word.startswith("@"):
            time = float(word[1:])
    return Dumped(int(words[0], 16), int(words[1], 16), int(words[2], 16), int(words[3], 16), time)


def read_dump(path):
    return [parse_line(line) for line in files.read_lines(path)]


def split_stretches(entries):
    """Entries split at the core reset marks: the stretches from power-up and from each
    setup mark, and for every core reset the entries between its two marks."""
    stretches, junk = [[]], []
    current = stretches[0]
    for entry in entries:
        if isinstance(entry, Mark) and entry.text == RESET_MARK:
            junk.append([])
            current = junk[-1]
        elif isinstance(entry, Mark) and entry.text == SETUP_MARK:
            stretches.append([])
            current = stretches[-1]
        else:
            current.append(entry)
    if len(junk) != len(stretches) - 1:
        raise ValueError(f"{len(junk)} reset marks but {len(stretches) - 1} setup marks")
    return stretches, junk


def tag_records(entries):
    return [e.record() for e in entries if isinstance(e, Dumped) and e.tag]


def compare_sequence(expected, dumped, show_item):
    problems = []
    for position, (want, got) in enumerate(zip(expected, dumped)):
        if want != got:
            problems.append(f"entry {position}: expected {show_item(want)}, got {show_item(got)}")
    if len(expected) != len(dumped):
        problems.append(f"expected {len(expected)} entries, got {len(dumped)}")
    return problems


def by_channel(beats):
    channels = defaultdict(list)
    for beat in beats:
        channels[beat[0]].append(beat)
    return channels


def show_beat(beat):
    return f"channel {beat[0]:x} flags {beat[1]:x} index {beat[2]:012x} phase {beat[3]:04x}"


def compare_lane(expected, dumped):
    """Beats of one lane, per channel in time order. The order across channels is free."""
    problems = []
    want, got = by_channel(expected), by_channel(dumped)
    for channel in sorted(set(want) | set(got)):
        ours, theirs = want.get(channel, []), got.get(channel, [])
        for position, (a, b) in enumerate(zip(ours, theirs)):
            ambiguous = a[4]
            if a[:4] != b[:4] and not ambiguous:
                problems.append(f"channel {channel} beat {position}: expected {show_beat(a)}, "
                                f"got {show_beat(b)}")
        if len(ours) != len(theirs):
            problems.append(f"channel {channel}: expected {len(ours)} beats, got {len(theirs)}")
    return problems


def expected_histograms(beats, frames):
    """Counts for the testbench's own swap indices, from the expected beats."""
    locked = [b for b in beats if not b[1] & UNLOCKED]
    channel = np.array([b[0] for b in locked], np.int64)
    index = np.array([b[2] for b in locked], np.int64)
    bins = np.array([bin_of(b[3]) for b in locked], np.int64)
    result = {}
    lows = {}
    for number, frame_channel in sorted(frames):
        swap = frames[(number, frame_channel)][0]
        keep = (channel == frame_channel) & (index < swap)
        if frame_channel in lows:
            keep &= index >= lows[frame_channel]
        counts = np.bincount(bins[keep], minlength=HIST_BINS)
        result[(number, frame_channel)] = np.minimum(counts, SATURATE32)
        lows[frame_channel] = swap
    return result


def swap_marks(entries):
    """Swap indices and forced swaps named by the marks of a lane dump."""
    swaps, forced = {}, set()
    for entry in entries:
        if isinstance(entry, Mark) and entry.kind == "swap":
            swaps[int(entry.words[1])] = int(entry.words[2], 16)
        elif isinstance(entry, Mark) and entry.kind == "abandon":
            forced.add(int(entry.words[1]))
    return swaps, forced


def binned_frames(lanes, frames):
    """Counts of the frames read, from the dumped lanes of one stretch. A locked tag goes
    to the first swap whose index is above its own. From the abandon mark of a forced
    swap on, that swap takes no more tags of the lane, whatever their index."""
    swaps = {}
    for entries in lanes:
        swaps.update(swap_marks(entries)[0])
    for number, channel in frames:
        swaps.setdefault(number, frames[(number, channel)][0])
    order = sorted(swaps)
    counts = defaultdict(lambda: np.zeros(HIST_BINS, np.int64))
    for entries in lanes:
        abandoned = set()
        for entry in entries:
            if isinstance(entry, Mark):
                if entry.kind == "abandon":
                    abandoned.add(int(entry.words[1]))
                continue
            if entry.marker or entry.unlocked:
                continue
            for number in order:
                if number not in abandoned and entry.index < swaps[number]:
                    counts[(number, entry.channel)][bin_of(entry.phase)] += 1
                    break
    return {key: np.minimum(counts[key], SATURATE32) for key in frames}, swaps


def compare_binned(lanes, frames, label=""):
    problems = []
    expected, swaps = binned_frames(lanes, frames)
    for key in sorted(frames):
        if frames[key][0] != swaps[key[0]]:
            problems.append(f"{label}frame {key[0]} channel {key[1]}: swap index "
                            f"{frames[key][0]:012x}, the swap mark says {swaps[key[0]]:012x}")
        counts = np.array(frames[key][1], np.int64)
        wrong = np.flatnonzero(counts != expected[key])
        for position in wrong[:4]:
            problems.append(f"{label}frame {key[0]} channel {key[1]} bin {position}: expected "
                            f"{expected[key][position]}, got {counts[position]}")
        if len(wrong) > 4:
            problems.append(f"{label}frame {key[0]} channel {key[1]}: {len(wrong)} bins differ")
    return problems


# correlation frames

FRAME_WORDS = 1059
FRAME_HEADER = 35
OUTSIDE_ENGINE = {3: 0x18, 13: MASK32, 14: MASK32, 15: MASK32, 16: MASK32}


def read_correlation(path):
    """Frames as {(swap number, engine): words}, or a reason why there are none."""
    frames = {}
    for line in files.read_lines(path):
        fields = line.split()
        if fields[0] == "absent":
            return None, " ".join(fields[1:])
        if fields[0] != "frame" or len(fields) != 3 + FRAME_WORDS:
            raise ValueError(f"{path}: a frame line needs {3 + FRAME_WORDS} fields")
        frames[(int(fields[1]), int(fields[2]))] = [int(w, 16) for w in fields[3:]]
    return frames, ""


def engine_settings(setup):
    engines = {}
    for values in setup.get("engine", []):
        number, a, b, low_a, high_a, low_b, high_b, planes_a, planes_b, stride = values
        engines[number] = correlation.EngineConfig(
            a, b, correlation.Window(low_a, high_a), correlation.Window(low_b, high_b),
            planes_a, planes_b, stride)
    return engines


def engine_start(lanes, number):
    """Lane positions of the last enable mark of an engine, and the P0 that the start
    mark after it gives ("-" while a lane had no bound)."""
    positions, start = [None] * len(lanes), None
    for lane_number, entries in enumerate(lanes):
        for position, entry in enumerate(entries):
            if not isinstance(entry, Mark) or entry.kind not in ("engine", "start") \
                    or int(entry.words[1]) != number:
                continue
            if entry.kind == "engine":
                positions[lane_number] = position
            elif entry.kind == "start":
                start = None if entry.words[2] == "-" else int(entry.words[2], 16)
    return positions, start


def overrun_blocks(lanes, positions, number, start):
    """Blocks that the engine retired as overrun after its enable. The mark gives the
    low eleven bits of the block number, which the first block after P0 completes."""
    if start is None:
        return set()
    first = -(-(start + correlation.BLOCK) // correlation.BLOCK)
    blocks = set()
    for entry in lanes[0][positions[0] + 1:]:
        if isinstance(entry, Mark) and entry.kind == "overrun" and int(entry.words[1]) == number:
            blocks.add(first + ((int(entry.words[2]) - first) % 2048))
    return blocks


def model_swaps(lanes, positions):
    """The swaps of a stretch for the model, with the beats of each lane that the
    engine had taken, after its enable, when a forced swap was abandoned."""
    swaps, _ = swap_marks(lanes[0])
    taken = {}
    for lane_number, entries in enumerate(lanes):
        count = 0
        for entry in entries[positions[lane_number] + 1:]:
            if isinstance(entry, Dumped):
                count += 1
            elif entry.kind == "abandon":
                taken.setdefault(int(entry.words[1]), [0] * len(lanes))[lane_number] = count
    order = sorted(swaps)
    return order, [correlation.Swap(swaps[n], n in taken, tuple(taken[n]) if n in taken else None)
                   for n in order]


def frame_words(number, config, frame):
    saturate = lambda value: min(int(value), MASK32)
    start = frame.start or 0
    words = {0: 0x04 << 24 | number << 16 | (FRAME_WORDS - 1),
             1: number | frame.bank << 8 | config.a << 16 | config.b << 20,
             2: config.planes_a | config.planes_b << 8 | config.stride << 16,
             3: frame.flags,
             4: config.gate_a.high << 16 | config.gate_a.low,
             5: config.gate_b.high << 16 | config.gate_b.low,
             6: 0, 7: 0, 8: 0,
             9: start & MASK32, 10: start >> 32, 11: frame.end & MASK32, 12: frame.end >> 32,
             29: saturate(frame.events_b), 30: saturate(frame.unlocked_a),
             31: saturate(frame.unlocked_b), 32: frame.deficit & MASK32,
             33: (frame.deficit >> 32) & MASK32, 34: 0}
    for position, outcome in enumerate(correlation.OUTCOMES):
        words[17 + position] = saturate(frame.blocks[outcome])
        words[23 + position] = saturate(frame.hits_a[outcome])
    for position, count in enumerate(frame.bins):
        words[FRAME_HEADER + position] = int(count)
    return words


def compare_correlation(lanes, setup, frames, label=""):
    """Frames of the engines against the block model, run on the dumped lane beats
    after each engine's enable. SEQUENCE, the deferred flag and the time of day come
    from outside the engine and are checked by the testbench."""
    problems, compared = [], 0
    engines = engine_settings(setup)
    for number, config in sorted(engines.items()):
        read = sorted(swap for swap, engine in frames if engine == number)
        if not read:
            continue
        positions, start = engine_start(lanes, number)
        if positions[0] is None:
            problems.append(f"{label}engine {number}: frames read but no enable mark")
            continue
        config.start = start
        beats = [[e for e in entries[positions[n] + 1:] if isinstance(e, Dumped)]
                 for n, entries in enumerate(lanes)]
        order, swaps = model_swaps(lanes, positions)
        overrun = overrun_blocks(lanes, positions, number, start)
        model = correlation.engine_frames(beats, config, swaps, overrun)
        for swap in read:
            if swap not in order:
                problems.append(f"{label}engine {number}: frame of swap {swap}, which has no mark")
                continue
            frame = model[order.index(swap)]
            want = frame_words(number, config, frame)
            got = frames[(swap, number)]
            wrong = [p for p, v in want.items()
                     if (got[p] & ~OUTSIDE_ENGINE.get(p, 0)) != v]
            for position in wrong[:4]:
                problems.append(f"{label}engine {number} swap {swap}: {correlation_word(position)} "
                                f"is {got[position]:#x}, expected {want[position]:#x}")
            if len(wrong) > 4:
                problems.append(f"{label}engine {number} swap {swap}: {len(wrong)} words differ")
            if not frame.complete:
                problems.append(f"{label}engine {number} swap {swap}: the lanes never completed "
                                f"every block of the frame, so the swap cannot have drained")
            compared += 1
    return problems, compared


def correlation_word(position):
    names = ["header", "ENGINE", "SETTINGS", "FLAGS", "GATE_A", "GATE_B", "GATE_A2", "GATE_B2",
             "GATE_VETO", "START_LOW", "START_HIGH", "END_LOW", "END_HIGH"]
    names += [""] * 4 + [f"BLOCKS_{o.upper()}" for o in correlation.OUTCOMES]
    names += [f"A_{o.upper()}" for o in correlation.OUTCOMES]
    names += ["B_EVENTS", "UNLOCKED_A", "UNLOCKED_B", "DEFICIT_LOW", "DEFICIT_HIGH", "VETOED"]
    if position < FRAME_HEADER:
        return names[position]
    return f"bin {position - FRAME_HEADER} (d = {position - FRAME_HEADER - 512:+d})"


def check_correlation(expected_dir, dump_dir, stretches, report):
    setup = files.read_setup(os.path.join(expected_dir, "setup.txt"))
    if "engine" not in setup:
        return
    path = os.path.join(dump_dir, CORRELATION)
    if not os.path.exists(path):
        report.result("correlation", [f"{path} is missing"], "")
        return
    frames, reason = read_correlation(path)
    if frames is None:
        report.result("correlation", [f"no correlation frame could be read: {reason}"], "")
        return
    if not frames:
        report.result("correlation", ["no correlation frames"], "")
        return
    problems, compared = [], 0
    for number, lanes in enumerate(stretches):
        swaps = set(swap_marks(lanes[0])[0])
        mine = {key: words for key, words in frames.items() if key[0] in swaps}
        found, count = compare_correlation(lanes, setup, mine,
                                           f"stretch {number} " if len(stretches) > 1 else "")
        problems += found
        compared += count
    if compared != len(frames):
        problems.append(f"{len(frames) - compared} frames not compared")
    report.result("correlation", problems, f"{compared} engine frames word for word")


# stream

def read_stream(path):
    """Stream packet words, and the word positions at which the host domain was reset."""
    words, cuts = [], []
    for line in files.read_lines(path):
        if line == "host reset":
            cuts.append(len(words))
        else:
            words.append(int(line, 16))
    return words, cuts


def settings_of(mark):
    enabled, mask = int(mark.words[1], 16), int(mark.words[2], 16)
    windows = {}
    for channel, word in enumerate(mark.words[3:19]):
        value = int(word, 16)
        windows[channel] = (value & 0xFFFF, value >> 16)
    return stream.GateSettings(bool(enabled), mask, windows)


def lane_expectation(entries):
    """Records of one lane's dumped beats as (record, index of a tag or None, time)."""
    gate, settings, records = stream.LaneGate(), stream.GateSettings(enabled=False), []
    for entry in entries:
        if isinstance(entry, Mark):
            if entry.kind == "stream":
                settings = settings_of(entry)
            elif entry.text == RESET_MARK:
                gate, settings = stream.LaneGate(), stream.GateSettings(enabled=False)
            continue
        record = gate.record(entry, settings)
        # The gate keeps a new epoch that first shows on a loss beat for the lane's next
        # tag record as well, which the lane gate of the model leaves out.
        if entry.loss and entry.new_epoch and not entry.unlocked and settings.enabled:
            gate.epoch_pending = True
        if record is not None:
            index = None if stream.is_marker(record) else entry.index
            records.append((record, index, entry.time))
    return records


def received_records(words, cuts, problems):
    """Records of the blocks in order. A block after a host reset may skip sequence
    numbers, and its index copy then stands in for the markers it lost."""
    blocks = stream.split_blocks(words, problems)
    records, restarts = [], [0]
    expected_sequence, last_index = 0, None
    cuts = sorted(cuts)
    for block in blocks:
        free = False
        while cuts and block.first_word >= cuts[0]:
            cuts.pop(0)
            free = True
        if block.records and block.records[0] == stream.loss_marker(stream.LOSS_MEM_RESET, 0):
            expected_sequence, last_index = 0, None
        if not free and block.sequence != expected_sequence:
            problems.append(f"block at word {block.first_word}: sequence {block.sequence}, "
                            f"expected {expected_sequence}")
        expected_sequence = (block.sequence + 1) & 0xFF
        if block.copy is not None:
            if free:
                records.append(block.copy)
            elif block.copy != last_index:
                problems.append(f"block at word {block.first_word}: index copy {block.copy:016x}, "
                                f"last index marker {last_index}")
        elif last_index is not None:
            problems.append(f"block at word {block.first_word}: no index copy after an index marker")
        for record in block.records:
            if record == stream.FILLER:
                continue
            if stream.is_marker(record, stream.MARKER_LOSS) and (record >> 48) & 0xF in (
                    stream.LOSS_MEM_RESET, stream.LOSS_CORE_RESET):
                restarts.append(len(records))
            if stream.is_marker(record, stream.MARKER_INDEX):
                last_index = record
            records.append(record)
    return records, restarts, len(blocks)


FLAGS_FIELD = 3 << 58


def compare_stream_lane(expected, received, windows, label, problems, show=5, loose=False):
    """The received records of a lane must be the expected ones in order, with some
    left out. Returns the number left out, and the number of those whose beat fell
    outside every loss window of the run, which are listed unless `show` is 0. With
    `loose` the flags of tag records are not compared, because a dropped tag that
    carried a new epoch passes the flag on to the next tag that the gate keeps."""
    def key(record, index):
        if loose and not stream.is_marker(record):
            record &= ~FLAGS_FIELD
        return record, index

    position, missing, outside = 0, 0, []
    for record, index in received:
        start = position
        while position < len(expected) and key(*expected[position][:2]) != key(record, index):
            position += 1
        if position == len(expected):
            problems.append(f"{label}: received {record:016x} (index {index}) out of order, twice "
                            f"or not from the lane's beats")
            return missing, len(outside)
        missing += position - start
        outside += [e for e in expected[start:position]
                    if not any(low <= (e[2] or 0) <= high for low, high in windows)]
        position += 1
    missing += len(expected) - position
    outside += [e for e in expected[position:]
                if not any(low <= (e[2] or 0) <= high for low, high in windows)]
    for want, want_index, time in outside[:show]:
        problems.append(f"{label}: record {want:016x} (index {want_index}, beat at {time} ns) "
                        f"is missing")
    return missing, len(outside)


def check_stream(expected_dir, dump_dir, lanes, windows, report):
    """Stream records against the gate model run on the dumped lane beats, lane by lane.
    A record may be missing only where a reset lost it, or where the case lets the gate
    drop and GATE_DROPPED and RING_DROPPED count it, with the loss markers agreeing."""
    setup = files.read_setup(os.path.join(expected_dir, "setup.txt"))
    if not setup.get("stream_mask", [[0]])[0][0]:
        return
    drops_allowed = bool(setup.get("stream_drops", [[0]])[0][0])
    path = os.path.join(dump_dir, STREAM)
    counts_path = os.path.join(dump_dir, STREAM_COUNTS)
    for needed in (path, counts_path):
        if not os.path.exists(needed):
            report.result("stream", [f"{needed} is missing"], "")
            return
    counts = dict(line.split()[:2] for line in files.read_lines(counts_path))
    counts = {name: int(value, 0) for name, value in counts.items()}
    dropped = counts.get("gate_dropped", 0) + counts.get("ring_dropped", 0)

    problems = []
    words, cuts = read_stream(path)
    records, restarts, blocks = received_records(words, cuts, problems)
    stream.check_index_markers(records, restarts, problems)
    reserved = [r for r in records if stream.is_marker(r) and r >> 60 >= 7]
    if reserved:
        problems.append(f"{len(reserved)} records of a reserved kind, first {reserved[0]:016x}")
    times = [r for r in records if stream.is_marker(r, stream.MARKER_SECONDS)
             or stream.is_marker(r, stream.MARKER_NANOSECONDS)]
    if times:
        problems.append(f"{len(times)} time of day markers in a run shorter than a second")
    losses = stream.loss_counts(records)
    marked = {source: sum(c for (s, _), c in losses.items() if s == source)
              for source in (stream.LOSS_GATE, stream.LOSS_STREAM_FULL)}
    if not windows and (marked[stream.LOSS_GATE] != counts.get("gate_dropped")
                        or marked[stream.LOSS_STREAM_FULL] != counts.get("ring_dropped")):
        problems.append(f"loss markers count {marked[stream.LOSS_GATE]} gate and "
                        f"{marked[stream.LOSS_STREAM_FULL]} ring drops, GATE_DROPPED reads "
                        f"{counts.get('gate_dropped')} and RING_DROPPED {counts.get('ring_dropped')}")
    if dropped and not drops_allowed:
        problems.append(f"GATE_DROPPED {counts.get('gate_dropped')}, RING_DROPPED "
                        f"{counts.get('ring_dropped')}: records were lost")

    received = stream.by_lane(records)
    expected_count = missing = outside = 0
    for number, entries in enumerate(lanes):
        expected = lane_expectation(entries)
        expected_count += len(expected)
        lost, unexplained = compare_stream_lane(expected, received[number], windows,
                                                f"lane {number}", [] if drops_allowed else problems,
                                                loose=drops_allowed and dropped > 0)
        missing += lost
        outside += unexplained
    if expected_count == 0:
        problems.append("the lanes gave no stream record")
    if drops_allowed and (outside > dropped or not windows and outside != dropped):
        problems.append(f"{outside} lane records missing outside resets, the registers count "
                        f"{dropped} dropped")

    # The ring writes the mem reset and ring loss markers itself, and the held
    # index marker after a ring loss marker, so RECORDS does not count them.
    own = sum(1 for position, record in enumerate(records)
              if stream.is_marker(record, stream.MARKER_LOSS)
              and (record >> 48) & 0xF in (stream.LOSS_MEM_RESET, stream.LOSS_STREAM_FULL)
              or stream.is_marker(record, stream.MARKER_INDEX) and position > 0
              and stream.is_marker(records[position - 1], stream.MARKER_LOSS)
              and (records[position - 1] >> 48) & 0xF == stream.LOSS_STREAM_FULL)
    if not windows and counts.get("records") != len(records) - own + counts.get("ring_dropped", 0):
        problems.append(f"RECORDS reads {counts.get('records')}, {len(records) - own} records "
                        f"of the gate reached the host")
    report.result("stream", problems, f"{len(records)} records in {blocks} blocks, "
                                      f"{expected_count - missing} of {expected_count} lane "
                                      f"records, {missing} lost ({dropped} counted as dropped)")


# release timing

def check_unlocked_release(lanes, holdover, report):
    """Every unlocked tag leaves within the holdover wait of its time, which holds only
    while the mirror keeps the boards' time."""
    problems, seen, worst = [], 0, 0
    for number, entries in enumerate(lanes):
        for entry in entries:
            if not isinstance(entry, Dumped) or entry.marker or not entry.unlocked \
                    or entry.time is None:
                continue
            waited = (int(entry.time * TICKS_PER_NS) - entry.index) & MASK32
            seen += 1
            worst = max(worst, waited)
            if waited > holdover + RELEASE_SLACK and len(problems) < 5:
                problems.append(f"lane {number}: unlocked tag at {entry.index:08x} left "
                                f"{waited / TICKS_PER_NS / 1000:.2f} us after its time")
    report.result("unlocked release", problems,
                  f"{seen} unlocked tags, the latest {worst / TICKS_PER_NS / 1000:.2f} us after "
                  f"its time against a wait of {holdover / TICKS_PER_NS / 1000:.2f} us")


AMBIGUITY_SLACK = 160     # pulses around a run of ambiguous loss beats, 2 us at 80 MHz


def match_losses(expected, dumped, label):
    """Loss beats of one channel. Definite beats must come in order. Where the model
    calls a run of beats ambiguous, the design may show any beats in its index range,
    or none, because a silence near the latency bound may open a span or not."""
    problems, position = [], 0
    window = {}

    def inside(beat):
        low, high = window.get(beat[1] & UNLOCKED, (None, None))
        return low is not None and low - AMBIGUITY_SLACK <= beat[2] <= high + AMBIGUITY_SLACK

    for want, ambiguous in expected:
        if ambiguous:
            low, high = window.get(want[1] & UNLOCKED, (want[2], want[2]))
            window[want[1] & UNLOCKED] = (min(low, want[2]), max(high, want[2]))
            continue
        while position < len(dumped) and dumped[position] != want and inside(dumped[position]):
            position += 1
        if position == len(dumped) or dumped[position] != want:
            got = "nothing" if position == len(dumped) else show_beat(dumped[position])
            problems.append(f"{label}: expected {show_beat(want)}, got {got}")
            return problems
        position += 1
        window = {}
    for beat in dumped[position:]:
        if not inside(beat):
            problems.append(f"{label}: {show_beat(beat)} follows no expected loss beat")
            break
    return problems


def check_losses(expected_dir, lanes, report, late=()):
    """Loss beats against the model's spans, channel by channel. Once the case's words
    are over every link falls silent and opens a span, which the model leaves out. The
    model has no spans for a lane whose link may come later than the latency bound."""
    problems, total = [], 0
    keep = UNLOCKED | SATURATED | LOSS_BEGIN | LOSS_END
    setup = files.read_setup(os.path.join(expected_dir, "setup.txt"))
    end_ns = setup["words"][0][0] * 16
    for number, entries in enumerate(lanes):
        if number in late:
            continue
        path = os.path.join(expected_dir, LOSS_FILES[number])
        if not os.path.exists(path):
            problems.append(f"{path} is missing")
            continue
        want = defaultdict(list)
        for beat in files.read_beats(path):
            want[beat[0]].append(((beat[0], beat[1] & keep, beat[2], beat[3]), beat[4]))
        got = defaultdict(list)
        for entry in entries:
            if isinstance(entry, Dumped) and entry.loss and (entry.time is None
                                                             or entry.time < end_ns):
                got[entry.channel].append((entry.channel, entry.flags & keep, entry.index,
                                           entry.phase))
        for channel in sorted(set(want) | set(got)):
            total += len(want.get(channel, []))
            problems += match_losses(want.get(channel, []), got.get(channel, []),
                                     f"lane {number} channel {channel} loss beats")
    report.result("loss beats", problems, f"{total} loss beats"
                  + (f", lanes {sorted(late)} not compared" if late else ""))


def loss_windows(events):
    """Board times (ns) around resets in which stream records may be lost: what the
    ring and the host FIFO held at a mem or host reset, and the gate at a core reset."""
    windows = []
    for event in events:
        reset = event["reset"] / TICKS_PER_NS
        release = event["release"] / TICKS_PER_NS
        if event["kind"] in ("mem", "host"):
            windows.append((reset - 150_000, release + 5_000))
        elif event["kind"] == "core":
            windows.append((reset - 20_000, event["setup"] / TICKS_PER_NS + 5_000))
    return windows


def check(expected_dir, dump_dir, show=8):
    report = Report(show)
    for name in REQUIRED:
        for directory in (expected_dir, dump_dir):
            if not files.present(directory, name):
                report.result(name, [f"{os.path.join(directory, name)} is missing"], "")
    if report.failed:
        return report
    lanes = [read_dump(os.path.join(dump_dir, name)) for name in files.LANE_FILES]
    events = []
    if files.present(dump_dir, RESETS):
        events = read_resets(os.path.join(dump_dir, RESETS))
        stretches = check_resets(expected_dir, dump_dir, report, lanes, events)
    else:
        check_clean(expected_dir, dump_dir, report, lanes)
        stretches = [lanes]
    if stretches is None:
        return report

    check_correlation(expected_dir, dump_dir, stretches, report)
    check_stream(expected_dir, dump_dir, lanes, loss_windows(events), report)
    setup = files.read_setup(os.path.join(expected_dir, "setup.txt"))
    check_unlocked_release(lanes, setup["holdover_wait"][0][0], report)
    if setup.get("dpll_counters", [[0]])[0][0]:
        check_dpll_counters(expected_dir, dump_dir, events, report)
    return report


def check_clean(expected_dir, dump_dir, report, lanes):
    expected = lambda name: os.path.join(expected_dir, name)
    dumped = lambda name: os.path.join(dump_dir, name)

    want, got = files.read_sync(expected("sync.txt")), files.read_sync(dumped("sync.txt"))
    report.result("sync", compare_sequence(want, got, lambda t: f"{t:08x}"),
                  f"{len(want)} sync tags")

    want = files.read_intervals(expected("intervals.txt"))
    got = files.read_intervals(dumped("intervals.txt"))
    report.result("intervals", compare_sequence(want, got, lambda i: " ".join(f"{v:x}" for v in i)),
                  f"{len(want)} intervals")

    counts = {}
    if files.present(expected_dir, LANE_COUNTS):
        counts = files.read_lane_counts(expected(LANE_COUNTS))
    late = {number for number, values in counts.items() if values[3]}
    for number, (name, entries) in enumerate(zip(files.LANE_FILES, lanes)):
        want = files.read_beats(expected(name))
        if number in late:
            problems, dropped = compare_late_lane(want, tag_records(entries))
            detail = f"{len(want) - dropped} of {len(want)} beats, {dropped} dropped"
        else:
            problems, detail = compare_lane(want, tag_records(entries)), f"{len(want)} beats"
        report.result(name.split(".")[0], problems, detail)
    if files.present(expected_dir, LOSS_FILES[0]):
        check_losses(expected_dir, lanes, report, late)

    frames = files.read_histograms(dumped("hist.txt"))
    problems = compare_binned(lanes, frames) if frames else ["no histogram frames"]
    needed = {e.channel for entries in lanes for e in entries
              if isinstance(e, Dumped) and e.tag and not e.unlocked}
    mask = files.read_setup(expected("setup.txt")).get("readout_mask", [[0xFFFF]])[0][0]
    missing = sorted(c for c in needed - {key[1] for key in frames} if mask >> c & 1)
    if missing and frames:
        problems.append(f"no frames for channels {missing}")
    report.result("histograms", problems, f"{len(frames)} channel frames bin for bin")

    if files.present(dump_dir, "links.txt"):
        want, got = files.read_links(expected("links.txt")), files.read_links(dumped("links.txt"))
        problems = [f"link {k}: expected good, damaged, suppressed, overflow, tags {want[k]}, "
                    f"got {got.get(k)}" for k in sorted(want) if want[k] != got.get(k)]
        report.result("links", problems, "frame and tag counters")

    if files.present(dump_dir, LANE_REGISTERS):
        if not counts:
            report.result("lane counters", [f"{expected(LANE_COUNTS)} is missing"], "")
        else:
            check_lane_counters(counts, files.read_lane_registers(dumped(LANE_REGISTERS)), lanes,
                                report)


def compare_late_lane(expected, dumped):
    """Beats of a lane whose link may come later than the latency bound. Every dumped
    beat must be the model's beat of its tag, in order per channel, and the tags that
    the lane dropped as late are passed over. Returns the problems and the number of
    tags passed over."""
    problems, dropped = [], 0
    want, got = by_channel(expected), by_channel(dumped)
    for channel in sorted(set(want) | set(got)):
        ours = [(beat, beat[4], True) for beat in want.get(channel, [])]
        found, skipped, _ = match_beats(ours, got.get(channel, []), 0, f"channel {channel}")
        problems += found
        dropped += skipped
    unlocked = sum(1 for beat in dumped if beat[1] & UNLOCKED)
    allowed = sum(1 for beat in expected if beat[1] & UNLOCKED)
    if unlocked > allowed:
        problems.append(f"{unlocked} tags left unlocked, the model has {allowed} unlocked tags")
    return problems, dropped


def check_lane_counters(counts, registers, lanes, report):
    """The lane registers read at the end of a run. Every tag that reached a lane must
    have been released or counted as late or full, and RELEASED must be the tags that
    the lane bus carried. Where the link kept within the latency bound, nothing may be
    dropped and LOSS_SPANS must be the spans of the model, the one that opens once the
    case's words are over included."""
    problems, tags_seen = [], 0
    for number, entries in enumerate(lanes):
        if number not in registers or number not in counts:
            problems.append(f"lane {number}: no counters")
            continue
        got = registers[number]
        tags, low, high, late = counts[number]
        carried = len(tag_records(entries))
        tags_seen += tags
        if got["released"] != carried:
            problems.append(f"lane {number}: RELEASED reads {got['released']}, the lane carried "
                            f"{carried} tags")
        if got["released"] + got["late"] + got["full"] != tags:
            problems.append(f"lane {number}: {tags} tags reached the lane, RELEASED {got['released']}"
                            f" + LATE {got['late']} + FULL {got['full']} account for "
                            f"{got['released'] + got['late'] + got['full']}")
        if late:
            continue
        if got["late"] or got["full"]:
            problems.append(f"lane {number}: LATE {got['late']} and FULL {got['full']}, expected 0")
        if not low <= got["loss_spans"] <= high:
            expected = f"{low}" if low == high else f"{low} to {high}"
            problems.append(f"lane {number}: LOSS_SPANS {got['loss_spans']}, expected {expected}, "
                            f"the span after the last frame included")
    late = [number for number, values in sorted(counts.items()) if values[3]]
    report.result("lane counters", problems,
                  f"{tags_seen} tags accounted for in RELEASED, LATE and FULL"
                  + (f", lanes {late} may drop late tags" if late else ""))


def read_counters(path):
    return {name: int(value) for name, value in (line.split() for line in files.read_lines(path))}


def check_dpll_counters(expected_dir, dump_dir, events, report):
    """The DPLL counters read at the end of a run, against the model's and against the
    values that the case states under "testbench". A core reset clears the counters,
    so they are only compared in a run without resets."""
    if events:
        report.result("dpll counters", ["not compared in a run with resets"], "")
        return
    path = os.path.join(dump_dir, DPLL_COUNTERS)
    if not os.path.exists(path):
        report.result("dpll counters", [f"{path} is missing"], "")
        return
    got = read_counters(path)
    model = read_counters(os.path.join(expected_dir, DPLL_COUNTERS))
    stated = cases.load(os.path.join(expected_dir, CASE))["testbench"]["dpll_counters"]
    problems = []
    for name, value in model.items():
        if got.get(name) != value:
            problems.append(f"{name.upper()} reads {got.get(name)}, the model counts {value}")
    for name, value in stated.items():
        if name not in model:
            problems.append(f"the case states {name}, which is no DPLL counter")
            continue
        if got.get(name) != value:
            problems.append(f"{name.upper()} reads {got.get(name)}, the case states {value}")
        if model[name] != value:
            problems.append(f"the model counts {name.upper()} {model[name]}, the case states {value}")
    report.result("dpll counters", problems,
                  ", ".join(f"{name.upper()} {value}" for name, value in got.items()))


# Runs with resets
#
# A run with resets lists them in resets.txt, one line each, in board nanoseconds:
#
#   mem  RESET RELEASE
#   host RESET RELEASE
#   core RESET RELEASE SETUP
#   link N RESET RELEASE UP          (UP is -1 if the link never came back)
#   cable N PULL RETURN UP           (a cable pull, which loses frames like a link reset)
#
# and marks the core resets in the dumps with a line "reset core" where the reset
# began and a line "setup" where the loop was enabled again. Everything between the
# two marks is left unchecked. Each stretch from power-up or from a "setup" mark runs
# a loop of its own, started at the first sync tag after the mark, and the lanes are
# rebased against that loop. Frames received while a link was being reset are lost,
# and so are the tags that were waiting in the skew FIFOs when the core was reset.
# Everything else must be present and equal to the model.


def read_resets(path):
    events = []
    for line in files.read_lines(path):
        fields = line.split()
        kind, numbers = fields[0], [int(v) for v in fields[1:]]
        if kind in ("link", "cable"):
            events.append({"kind": "link", "link": numbers[0], "reset": numbers[1] * TICKS_PER_NS,
                           "release": numbers[2] * TICKS_PER_NS,
                           "up": None if numbers[3] < 0 else numbers[3] * TICKS_PER_NS})
        elif kind == "core":
            events.append({"kind": kind, "reset": numbers[0] * TICKS_PER_NS,
                           "release": numbers[1] * TICKS_PER_NS, "setup": numbers[2] * TICKS_PER_NS})
        elif kind in ("mem", "host"):
            events.append({"kind": kind, "reset": numbers[0] * TICKS_PER_NS,
                           "release": numbers[1] * TICKS_PER_NS})
        else:
            raise ValueError(f"{path}: unknown reset {kind}")
    return events


def marked_segments(path):
    """Lines of a dump split at the reset marks: the first stretch, then for every core
    reset the lines between its marks and the lines after its setup mark."""
    stretches, junk, current = [[]], [], None
    current = stretches[0]
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#")[0].strip()
            if not line:
                continue
            if line == RESET_MARK:
                junk.append([])
                current = junk[-1]
            elif line == SETUP_MARK:
                stretches.append([])
                current = stretches[-1]
            else:
                current.append(line)
    if len(junk) != len(stretches) - 1:
        raise ValueError(f"{path}: {len(junk)} reset marks but {len(stretches) - 1} setup marks")
    return stretches, junk


class Replay:
    """The model's tags with their arrival times, for the rules of a run with resets."""

    def __init__(self, case, events):
        result = cases.run_case(case, downstream=False)
        self.events = events
        self.sync_channel = result.front.sync_channel
        self.config = cases.lane_config(case, self.sync_channel)
        self.dpll_config = cases.dpll_config(case, result.front.decimation)
        self.syncs, self.tags = [], [[] for _ in result.items]
        for link, items in enumerate(result.items):
            for item in items:
                if item.close or item.kind != KIND_TAG:
                    continue
                channel = link * LINK_CHANNELS + item.channel
                corrected = item.time + self.config.channel_delay[channel]
                if channel == self.sync_channel:
                    self.syncs.append((lane.SyncTag(corrected, item.arrival), link))
                else:
                    self.tags[link].append((corrected, channel, item.time, item.arrival))
        for tags in self.tags:
            tags.sort()
        self.cores = [e for e in events if e["kind"] == "core"]

    def stretch_of(self, arrival):
        """Stretch whose loop sees a tag that arrives at `arrival`: before the first core
        reset is stretch 0, after its setup stretch 1, and so on. None between."""
        number = 0
        for core in self.cores:
            if arrival < core["reset"]:
                return number
            if arrival < core["setup"]:
                return None
            number += 1
        return number

    def may_lose(self, link, arrival, release):
        """True where a tag or sync of `link` can be missing: its frame arrived while the
        link was being reset, or it had not left its skew FIFO when the core was reset."""
        for event in self.events:
            if event["kind"] == "link" and event["link"] == link:
                up = event["up"] if event["up"] is not None else float("inf")
                if event["reset"] - EDGE_MARGIN <= arrival <= up + EDGE_MARGIN:
                    return True
            if event["kind"] == "core":
                if release >= event["reset"] - RELEASE_MARGIN and arrival <= event["setup"] + EDGE_MARGIN:
                    return True
        return False


def match_syncs(replay, stretch, dumped):
    """Expected sync tags of one stretch, as the dumps received them."""
    wanted = [(sync, link) for sync, link in replay.syncs
              if replay.stretch_of(sync.arrival) == stretch
              or (replay.stretch_of(sync.arrival) is None and stretch > 0
                  and replay.stretch_of(sync.arrival + EDGE_MARGIN) == stretch)]
    matched, problems, position = [], [], 0
    for number, time in enumerate(dumped):
        while position < len(wanted) and (wanted[position][0].time & MASK32) != time \
                and replay.may_lose(wanted[position][1], wanted[position][0].arrival,
                                    wanted[position][0].arrival):
            position += 1
        if position == len(wanted) or (wanted[position][0].time & MASK32) != time:
            problems.append(f"stretch {stretch} sync {number}: {time:08x} is not the next "
                            f"expected sync tag")
            break
        matched.append(wanted[position][0])
        position += 1
    for sync, link in wanted[position:]:
        if not replay.may_lose(link, sync.arrival, sync.arrival) and not problems:
            problems.append(f"stretch {stretch}: sync tag {sync.time & MASK32:08x} is missing")
    return matched, problems, len(wanted) - len(matched)


def match_beats(expected, dumped, junk_allowed, label):
    """Beats of one channel. Every expected beat must be dumped in order unless it may be
    lost, and up to `junk_allowed` beats that match nothing may lead the dump. Returns the
    problems, the expected beats passed over and the leading beats that matched nothing."""
    problems, position, junk, matched, skipped = [], 0, 0, 0, 0
    for number, beat in enumerate(dumped):
        look = position
        while look < len(expected):
            want, ambiguous, losable = expected[look]
            if ambiguous or want[:4] == beat[:4]:
                break
            look = look + 1 if losable else len(expected)
        if look < len(expected):
            skipped += look - position
            position, matched = look + 1, matched + 1
            continue
        if matched == 0 and junk < junk_allowed:
            junk += 1
            continue
        problems.append(f"{label} beat {number}: {show_beat(beat)} does not follow the "
                        f"expected beats")
        return problems, skipped, junk
    for want, _, losable in expected[position:]:
        if not losable:
            problems.append(f"{label}: expected {show_beat(want)} is missing")
            break
        skipped += 1
    return problems, skipped, junk


def check_resets(expected_dir, dump_dir, report, lanes, events):
    """Returns the dumped lanes of every stretch, each with the entries of the reset
    that began it, for the checks that follow."""
    if not files.present(expected_dir, CASE):
        report.result("resets", [f"{os.path.join(expected_dir, CASE)} is missing"], "")
        return None
    replay = Replay(cases.load(os.path.join(expected_dir, CASE)), events)
    holdover = replay.config.holdover_wait

    # loop input and output, stretch by stretch
    sync_stretches, _ = marked_segments(os.path.join(dump_dir, "sync.txt"))
    interval_stretches, _ = marked_segments(os.path.join(dump_dir, "intervals.txt"))
    if len(sync_stretches) != len(replay.cores) + 1:
        report.result("resets", [f"{len(replay.cores)} core resets listed, "
                                 f"{len(sync_stretches) - 1} marked"], "")
        return None
    loops, sync_problems, interval_problems, counts = [], [], [], [0, 0, 0]
    for stretch, lines in enumerate(sync_stretches):
        matched, problems, lost = match_syncs(replay, stretch, [int(x, 16) for x in lines])
        sync_problems += problems
        counts[2] += lost
        loop = lane.run_loop(matched, replay.dpll_config)
        loops.append(loop)
        counts[0] += len(matched)

        want = [tuple(int(f, 16) for f in files.interval_line(i).split()) for i in loop.intervals]
        got = [tuple(int(f, 16) for f in line.split()) for line in interval_stretches[stretch]]
        # a core reset may catch the last update or two of its stretch
        if stretch < len(replay.cores) and len(want) - 2 <= len(got) < len(want):
            want = want[:len(got)]
        interval_problems += [f"stretch {stretch} {p}" for p in
                              compare_sequence(want, got, lambda i: " ".join(f"{v:x}" for v in i))]
        counts[1] += len(want)
    report.result("sync", sync_problems, f"{counts[0]} sync tags in {len(loops)} stretches, "
                                         f"{counts[2]} lost in resets")
    report.result("intervals", interval_problems, f"{counts[1]} intervals")

    # lanes
    stretch_lanes = [[[] for _ in files.LANE_FILES] for _ in loops]
    for link, name in enumerate(files.LANE_FILES):
        stretches, junk_entries = split_stretches(lanes[link])
        problems, total, lost, unknown = [], 0, 0, 0
        tags = replay.tags[link]
        for stretch, entries in enumerate(stretches):
            got_beats = tag_records(entries)
            stretch_lanes[stretch][link] = (junk_entries[stretch - 1] if stretch > 0 else []) + entries
            rebased = lane.rebase_lane([t[:3] for t in tags], loops[stretch], replay.config)
            want, junk_allowed = defaultdict(list), defaultdict(int)
            # Tags that arrived while the core was being set up again went through the
            # lane with the reset settings, the sync channel's too, so they may lead the
            # stretch with anything.
            if stretch > 0:
                core = replay.cores[stretch - 1]
                window = (core["reset"] - EDGE_MARGIN, core["setup"] + EDGE_MARGIN)
                for sync, sync_link in replay.syncs:
                    if sync_link == link and window[0] <= sync.arrival < window[1]:
                        junk_allowed[replay.sync_channel] += 1
            for tag, beat in zip(tags, rebased):
                arrival = tag[3]
                home = replay.stretch_of(arrival)
                if stretch > 0 and window[0] <= arrival < window[1]:
                    junk_allowed[beat.channel] += 1
                if home != stretch:
                    continue
                # a tag leaves once its interval is published, or unlocked after the wait
                if beat.interval >= 0:
                    release = max(arrival, loops[stretch].published[beat.interval])
                else:
                    release = beat.time + holdover
                record = (beat.channel, beat.flags() & TAG_FLAGS, beat.index & ((1 << 48) - 1),
                          beat.phase)
                want[beat.channel].append((record, beat.ambiguous,
                                           replay.may_lose(link, arrival, release)))
            got = by_channel(got_beats)
            for channel in sorted(set(want) | set(got)):
                total += len(want.get(channel, []))
                found, skipped, junk = match_beats(want.get(channel, []), got.get(channel, []),
                                                   junk_allowed[channel],
                                                   f"stretch {stretch} channel {channel}")
                problems, lost, unknown = problems + found, lost + skipped, unknown + junk
        report.result(name.split(".")[0], problems,
                      f"{total - lost} of {total} expected beats, {lost} lost in resets, "
                      f"{unknown} set up by the reset values")

    # Histogram frames after a core reset hold what the lane buses carried since the
    # reset, so they are recomputed from the dumped beats of each stretch.
    hist_stretches, hist_junk = marked_segments(os.path.join(dump_dir, "hist.txt"))
    problems, frames_seen = [], 0
    for stretch, lines in enumerate(hist_stretches):
        frames = {}
        for line in (hist_junk[stretch - 1] if stretch > 0 else []) + lines:
            fields = line.split()
            if len(fields) != 3 + HIST_BINS:
                raise ValueError(f"hist.txt: a histogram line needs {3 + HIST_BINS} fields")
            frames[(int(fields[0]), int(fields[1]))] = (int(fields[2], 16),
                                                        [int(c, 16) for c in fields[3:]])
        frames_seen += len(frames)
        if stretch < len(stretch_lanes):
            problems += compare_binned(stretch_lanes[stretch], frames, f"stretch {stretch} ")
    if frames_seen == 0:
        problems.append("no histogram frames")
    report.result("histograms", problems, f"{frames_seen} channel frames bin for bin")
    report.lines.append("NOTE link counters and loss beats are not compared in a run with resets")
    return stretch_lanes


def beat_of(line):
    fields = line.split()
    return (int(fields[0], 16), int(fields[1], 16), int(fields[2], 16), int(fields[3], 16), False)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m tcspc_model.check",
                                     description=__doc__.split("\n")[0])
    parser.add_argument("expected")
    parser.add_argument("dumps")
    parser.add_argument("--show", type=int, default=8, help="mismatches shown per check")
    args = parser.parse_args(argv)
    try:
        report = check(args.expected, args.dumps, args.show)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: cannot compare: {error}")
        return 1
    print("\n".join(report.lines))
    if report.failed:
        print(f"FAIL ({', '.join(report.failed)})")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
