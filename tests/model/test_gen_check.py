import json
import os
import shutil
import subprocess
import sys

import pytest

from model_helpers import ROOT, planted
from tcspc_model import case as cases
from tcspc_model import check, correlation, files, gen, stream
from tcspc_model.timebase import TICKS_PER_NS

TINY = {
    "seed": 4,
    "duration_us": 60,
    "laser": {"frequency_mhz": 80, "drift_ppm_per_ms": 3},
    "sync": {"channel": 6, "decimation": 64, "delay_ns": 2, "jitter_ps": 10},
    "detectors": {"rate_mcps": [2.0] * 16, "decay_ns": 2.0},
    "links": {"first_frame_us": 2, "tail_us": 25},
    "lane": {"channel_delay": [0, 5, 0, 0, 0, 100, 0, 0, 0, 0, 0, 0, 0, 0, 0, 9000]},
    "histogram": {"swap_us": [25, 40]},
    "correlation": {"pairs": [{"a": 0, "b": 1}, {"a": 5, "b": 9, "gate_a": [0, 30000],
                                                 "planes_a": 2, "stride": 2}]},
    "stream": {"gates": {"0": [0, 65536], "9": [0, 32768]}},
    "faults": [{"kind": "bad_crc", "link": 2, "time_us": 20},
               {"kind": "suppress", "link": 1, "time_us": 30}],
}

COPIED = ["sync.txt", "intervals.txt", "hist.txt", "links.txt"]
RELEASE_NS = 1000       # release latency that the made-up dumps give every beat


def generate(tmp_path_factory, case, name):
    base = tmp_path_factory.mktemp(name)
    case_path = base / f"{name}.json"
    case_path.write_text(json.dumps(case))
    outdir = base / "expected"
    result, _ = gen.generate(str(case_path), str(outdir))
    return str(outdir), result


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    return generate(tmp_path_factory, TINY, "tiny")


@pytest.fixture(scope="module")
def expected(generated):
    return generated[0]


@pytest.fixture(scope="module")
def plain(tmp_path_factory):
    """The same case without correlation and stream, for the lane rules alone."""
    case = {k: v for k, v in TINY.items() if k not in ("correlation", "stream")}
    return generate(tmp_path_factory, case, "plain")


def dump_line(beat):
    flags = beat.flags() | (check.MARKER if beat.loss else 0)
    return (f"{beat.channel:x} {flags:x} {beat.index & ((1 << 48) - 1):012x} {beat.phase:04x} "
            f"@{beat.time / TICKS_PER_NS + RELEASE_NS:.1f}")


def lane_lines(result):
    """Lane dumps as the design would write them: the enable marks, the beats in time
    order with the loss beats among them, and the swap marks."""
    case = result.case
    settings = cases.stream_settings(case)
    gates = " ".join(f"{settings.register(c):08x}" for c in range(16))
    head = [f"{kind} {n}" for n in range(len(cases.engine_configs(case)))
            for kind in ("engine", "start")]
    head = [line + " -" if line.startswith("start") else line for line in head]
    if settings.mask:
        head.append(f"stream 1 {settings.mask:04x} {gates}")
    swaps = [f"swap {n} {index:012x}" for n, index in enumerate(result.swaps)]
    lanes = []
    for beats, losses in zip(result.lanes, result.losses):
        merged = sorted(beats + losses, key=lambda b: (b.time, b.loss != 0))
        lanes.append(head + [dump_line(b) for b in merged] + swaps)
    return lanes


def stream_words(lanes):
    """Stream packets of the lanes' records, lane after lane, with the index markers that
    the gate writes, in blocks of at most 128 records with their index copies."""
    records, high = [], None
    for entries in lanes:
        for record, index, _ in check.lane_expectation(entries):
            if index is not None and (index >> stream.INDEX_LOW_BITS != high
                                      or (record >> 58) & 3 == stream.FLAG_NEW_EPOCH):
                high = index >> stream.INDEX_LOW_BITS
                records.append(stream.index_marker(index))
            records.append(record)
    words, last_index = [], None
    for sequence, start in enumerate(range(0, len(records), 128)):
        chunk = records[start:start + 128]
        payload = [] if last_index is None else stream.words_of(last_index)
        for record in chunk:
            payload += stream.words_of(record)
            if stream.is_marker(record, stream.MARKER_INDEX):
                last_index = record
        words += [stream.PACKET_STREAM << 24 | sequence << 16 | len(payload)] + payload
    return words, len(records)


def correlation_lines(lanes, expected):
    setup = files.read_setup(os.path.join(expected, "setup.txt"))
    lines = []
    for number, config in sorted(check.engine_settings(setup).items()):
        beats = [[e for e in entries if isinstance(e, check.Dumped)] for entries in lanes]
        order, swaps = check.model_swaps(lanes, [0] * 4)
        for swap, frame in zip(order, correlation.engine_frames(beats, config, swaps)):
            words = check.frame_words(number, config, frame)
            lines.append(f"frame {swap} {number} "
                         + " ".join(f"{words.get(p, 0):08x}" for p in range(check.FRAME_WORDS)))
    return lines


def hardware_dump(generated, tmp_path):
    expected, result = generated
    dump = tmp_path / "dump"
    dump.mkdir()
    for name in COPIED:
        lines = files.read_lines(os.path.join(expected, name))
        files.write_lines(str(dump / name), [line.replace(" ?", "") for line in lines])
    text = lane_lines(result)
    for name, lines in zip(files.LANE_FILES, text):
        files.write_lines(str(dump / name), lines)
    lanes = [[check.parse_line(line) for line in lines] for lines in text]
    if "correlation" in result.case:
        files.write_lines(str(dump / check.CORRELATION), correlation_lines(lanes, expected))
    if "stream" in result.case:
        words, count = stream_words(lanes)
        files.write_lines(str(dump / check.STREAM), [f"{w:08x}" for w in words])
        files.write_lines(str(dump / check.STREAM_COUNTS),
                          [f"records {count}", "gate_dropped 0", "ring_dropped 0"])
    return str(dump)


def check_passes(expected, dump):
    report = check.check(expected, dump)
    assert not report.failed, "\n".join(report.lines)


def check_word_files(expected):
    setup = files.read_setup(os.path.join(expected, "setup.txt"))
    length = setup["words"][0][0]
    for number in range(4):
        lines = files.read_lines(os.path.join(expected, f"link{number}.hex"))
        assert len(lines) == length
        assert all(len(line) == 8 for line in lines)
    assert setup["decimation"] == [[64]] and setup["sync_select"] == [[6]]
    assert len(setup["channel_delay"]) == 16
    assert setup["engine"][1] == [1, 5, 9, 0, 29999, 0, 65535, 2, 1, 2]
    assert setup["stream_mask"] == [[0x201]]


def test_word_files(expected, tmp_path):
    check_word_files(expected)
    copy = tmp_path / "copy"
    shutil.copytree(expected, copy)
    lines = files.read_lines(str(copy / "link2.hex"))
    files.write_lines(str(copy / "link2.hex"), lines[:-1])
    planted(check_word_files, str(copy))


def test_identical_dumps_pass(generated, expected, tmp_path):
    dump = hardware_dump(generated, tmp_path)
    report = check.check(expected, dump)
    assert not report.failed, "\n".join(report.lines)
    names = {line.split(":")[0] for line in report.lines}
    assert {"PASS correlation", "PASS stream", "PASS loss beats", "PASS unlocked release"} <= names


def flip_field(path, line_number, field, delta=1):
    lines = files.read_lines(path)
    fields = lines[line_number].split()
    width = len(fields[field])
    fields[field] = f"{(int(fields[field], 16) + delta) % (16 ** width):0{width}x}"
    lines[line_number] = " ".join(fields)
    files.write_lines(path, lines)


def beat_line_number(path, wanted):
    """Position of the first line of a lane dump for which `wanted` holds."""
    for number, line in enumerate(files.read_lines(path)):
        entry = check.parse_line(line)
        if isinstance(entry, check.Dumped) and wanted(entry):
            return number
    raise ValueError(f"no such beat in {path}")


@pytest.mark.parametrize("name, line, field", [
    ("sync.txt", 3, 0),
    ("intervals.txt", 0, 3),
    ("intervals.txt", -1, 1),
    ("hist.txt", 5, 400),
    ("correlation.txt", 1, 3 + check.FRAME_HEADER + 515),
    ("correlation.txt", 2, 3 + 17),
])
def test_one_changed_value_fails(generated, expected, tmp_path, name, line, field):
    dump = hardware_dump(generated, tmp_path)
    check_passes(expected, dump)
    flip_field(os.path.join(dump, name), line, field)
    planted(check_passes, expected, dump)


@pytest.mark.parametrize("lane, field, what", [
    (1, 3, lambda b: b.tag and not b.unlocked),
    (2, 2, lambda b: b.tag and b.channel == 9),
    (0, 1, lambda b: b.tag),
    (1, 2, lambda b: b.loss),
])
def test_changed_beat_fails(generated, expected, tmp_path, lane, field, what):
    dump = hardware_dump(generated, tmp_path)
    path = os.path.join(dump, files.LANE_FILES[lane])
    flip_field(path, beat_line_number(path, what), field)
    planted(check_passes, expected, dump)


def test_missing_beat_fails(generated, expected, tmp_path):
    dump = hardware_dump(generated, tmp_path)
    path = os.path.join(dump, "lane3.txt")
    lines = files.read_lines(path)
    del lines[beat_line_number(path, lambda b: b.tag)]
    files.write_lines(path, lines)
    planted(check_passes, expected, dump)


def test_stream_record_changed_or_lost_fails(generated, expected, tmp_path):
    dump = hardware_dump(generated, tmp_path)
    path = os.path.join(dump, check.STREAM)
    words = files.read_lines(path)
    changed = list(words)
    changed[-1] = f"{int(changed[-1], 16) ^ 1:08x}"
    files.write_lines(path, changed)
    planted(check_passes, expected, dump)
    header = int(words[0], 16)
    cut = [f"{header - 2:08x}"] + words[1:1 + (header & 0xFFFF) - 2] + words[1 + (header & 0xFFFF):]
    files.write_lines(path, cut)
    planted(check_passes, expected, dump)


def test_late_unlocked_release_fails(generated, expected, tmp_path):
    dump = hardware_dump(generated, tmp_path)
    path = os.path.join(dump, "lane0.txt")
    number = beat_line_number(path, lambda b: b.tag and b.unlocked)
    lines = files.read_lines(path)
    fields = lines[number].split()
    fields[4] = f"@{float(fields[4][1:]) + 25_000:.1f}"
    lines[number] = " ".join(fields)
    files.write_lines(path, lines)
    planted(check_passes, expected, dump)


def test_absent_correlation_fails(generated, expected, tmp_path):
    dump = hardware_dump(generated, tmp_path)
    files.write_lines(os.path.join(dump, check.CORRELATION),
                      ["absent block 0x0600 answers with an error"])
    planted(check_passes, expected, dump)
    os.remove(os.path.join(dump, check.CORRELATION))
    planted(check_passes, expected, dump)


def test_lane_order_across_channels_is_free(plain, tmp_path):
    expected = plain[0]
    dump = hardware_dump(plain, tmp_path)
    path = os.path.join(dump, "lane1.txt")
    lines = [line for line in files.read_lines(path)
             if isinstance(check.parse_line(line), check.Dumped)]
    files.write_lines(path, sorted(lines, key=lambda line: line.split()[0]))
    check_passes(expected, dump)
    swapped = sorted(lines, key=lambda line: line.split()[0])
    first = swapped[0].split()[0]
    last = max(i for i, line in enumerate(swapped) if line.split()[0] == first)
    swapped[0], swapped[last] = swapped[last], swapped[0]
    files.write_lines(path, swapped)
    planted(check_passes, expected, dump)


def test_missing_file_fails(generated, expected, tmp_path):
    dump = hardware_dump(generated, tmp_path)
    os.remove(os.path.join(dump, "hist.txt"))
    planted(check_passes, expected, dump)


def test_command_line_exit_status(generated, expected, tmp_path):
    dump = hardware_dump(generated, tmp_path)
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    command = [sys.executable, "-m", "tcspc_model.check", expected, dump]
    good = subprocess.run(command, env=env, capture_output=True, text=True)
    assert good.returncode == 0 and good.stdout.strip().endswith("PASS")
    flip_field(os.path.join(dump, "sync.txt"), 0, 0)
    bad = subprocess.run(command, env=env, capture_output=True, text=True)
    assert bad.returncode == 1 and "FAIL sync" in bad.stdout
    shutil.rmtree(dump)
    gone = subprocess.run(command, env=env, capture_output=True, text=True)
    assert gone.returncode == 1


def lane_registers(expected, dump, changes=None):
    """lanes.txt as the testbench reads it at the end of a clean run: nothing dropped,
    RELEASED the dumped tags and LOSS_SPANS the fewest spans the model allows."""
    counts = files.read_lane_counts(os.path.join(expected, check.LANE_COUNTS))
    lines = []
    for number, name in enumerate(files.LANE_FILES):
        entries = check.read_dump(os.path.join(dump, name))
        values = {"late": 0, "full": 0, "unlocked": 0,
                  "released": len(check.tag_records(entries)), "loss_spans": counts[number][1]}
        values.update((changes or {}).get(number, {}))
        lines.append(f"{number} " + " ".join(str(values[k]) for k in files.LANE_REGISTERS))
    files.write_lines(os.path.join(dump, check.LANE_REGISTERS), lines)


@pytest.mark.parametrize("changes", [
    {1: {"released": 1}},
    {3: {"late": 1}},
    {0: {"full": 2}},
    {2: {"loss_spans": 9}},
])
def test_lane_counters(plain, tmp_path, changes):
    expected = plain[0]
    dump = hardware_dump(plain, tmp_path)
    lane_registers(expected, dump)
    report = check.check(expected, dump)
    assert "PASS lane counters" in {line.split(":")[0] for line in report.lines}
    assert not report.failed, "\n".join(report.lines)
    counts = files.read_lane_counts(os.path.join(expected, check.LANE_COUNTS))
    lane, change = next(iter(changes.items()))
    name, delta = next(iter(change.items()))
    registers = files.read_lane_registers(os.path.join(dump, check.LANE_REGISTERS))[lane]
    lane_registers(expected, dump, {lane: {name: registers[name] + delta}})
    assert check.check(expected, dump).failed == ["lane counters"]
    assert counts[lane][3] == 0


SLOW = {k: v for k, v in TINY.items() if k not in ("correlation", "stream")} | {
    "links": {"first_frame_us": 2, "tail_us": 25, "latency_us": [0.3, 0.3, 10, 0.3]},
    "lane": {"latency_bound_us": 14}}


@pytest.fixture(scope="module")
def slow(tmp_path_factory):
    """Link 2 sends every frame 10 us after its close time, later than the latency
    bound that LATENCY_BOUND stores of a write of 14 us."""
    return generate(tmp_path_factory, SLOW, "slow")


def drop_tags(dump, lane, keep):
    """Removes the tag beats of a lane dump for which `keep` is false, bins the
    histogram frames again, and returns how many went."""
    path = os.path.join(dump, files.LANE_FILES[lane])
    lines, dropped = [], 0
    for line in files.read_lines(path):
        entry = check.parse_line(line)
        if isinstance(entry, check.Dumped) and entry.tag and not keep(entry):
            dropped += 1
            continue
        lines.append(line)
    files.write_lines(path, lines)

    hist = os.path.join(dump, "hist.txt")
    frames = files.read_histograms(hist)
    lanes = [check.read_dump(os.path.join(dump, name)) for name in files.LANE_FILES]
    counts, _ = check.binned_frames(lanes, frames)
    files.write_lines(hist, [f"{number} {channel} {frames[(number, channel)][0]:012x} "
                             + " ".join(f"{int(c):08x}" for c in counts[(number, channel)])
                             for number, channel in sorted(frames)])
    return dropped


def test_late_lane(slow, tmp_path):
    expected = slow[0]
    setup = files.read_setup(os.path.join(expected, "setup.txt"))
    assert setup["latency_bound"] == [[6_144_000]] and setup["latency_bound_write"] == [[14_336_000]]
    counts = files.read_lane_counts(os.path.join(expected, check.LANE_COUNTS))
    assert [counts[n][3] for n in range(4)] == [0, 0, 1, 0]

    # The lane may drop any of its tags as late, as long as LATE counts them.
    dump = hardware_dump(slow, tmp_path)
    path = os.path.join(dump, "lane2.txt")
    late = drop_tags(dump, 2, lambda beat: beat.channel == 9 or beat.unlocked)
    assert late > 0
    lane_registers(expected, dump, {2: {"late": late}})
    check_passes(expected, dump)

    lane_registers(expected, dump, {2: {"late": late - 1}})
    assert check.check(expected, dump).failed == ["lane counters"]

    # a tag that the model rebases must not leave unlocked
    lane_registers(expected, dump, {2: {"late": late}})
    number = beat_line_number(path, lambda b: b.tag and not b.unlocked)
    lines = files.read_lines(path)
    fields = lines[number].split()
    fields[1], fields[3] = "1", "0000"
    lines[number] = " ".join(fields)
    files.write_lines(path, lines)
    assert "lane2" in check.check(expected, dump).failed


# DPLL counters stated by a case

COUNTED = {k: v for k, v in TINY.items() if k not in ("correlation", "stream")} | {
    "testbench": {"dpll_counters": {"locks": 1, "unlocks": 0, "epochs": 1}}}


@pytest.fixture(scope="module")
def counted(tmp_path_factory):
    return generate(tmp_path_factory, COUNTED, "counted")


def dpll_dump(expected, dump, changes=None):
    """dpll.txt as the testbench reads it: the model's counters, with `changes`."""
    counters = check.read_counters(os.path.join(expected, check.DPLL_COUNTERS))
    counters.update(changes or {})
    files.write_lines(os.path.join(dump, check.DPLL_COUNTERS),
                      [f"{name} {value}" for name, value in counters.items()])


def test_dpll_counters_stated(counted, tmp_path):
    expected = counted[0]
    setup = files.read_setup(os.path.join(expected, "setup.txt"))
    assert setup["dpll_counters"] == [[1]]
    dump = hardware_dump(counted, tmp_path)
    lane_registers(expected, dump)
    dpll_dump(expected, dump)
    report = check.check(expected, dump)
    assert not report.failed, "\n".join(report.lines)
    assert "PASS dpll counters" in {line.split(":")[0] for line in report.lines}

    dpll_dump(expected, dump, {"unlocks": 1})
    assert check.check(expected, dump).failed == ["dpll counters"]
    dpll_dump(expected, dump, {"queue_overflows": 3})
    assert check.check(expected, dump).failed == ["dpll counters"]
    os.remove(os.path.join(dump, check.DPLL_COUNTERS))
    assert check.check(expected, dump).failed == ["dpll counters"]


def test_dpll_counters_stated_wrong_fail(tmp_path_factory, tmp_path):
    """A case that states a count the model does not reach, or a counter that does not
    exist, fails even when the dump agrees with the model."""
    for name, stated in (("wrong", {"epochs": 2}), ("unknown", {"relocks": 1})):
        case = COUNTED | {"testbench": {"dpll_counters": stated}}
        generated = generate(tmp_path_factory, case, name)
        expected = generated[0]
        (tmp_path / name).mkdir()
        dump = hardware_dump(generated, tmp_path / name)
        lane_registers(expected, dump)
        dpll_dump(expected, dump)
        assert check.check(expected, dump).failed == ["dpll counters"]


def test_dpll_counters_not_read_without_the_key(plain, tmp_path):
    expected = plain[0]
    dump = hardware_dump(plain, tmp_path)
    lane_registers(expected, dump)
    report = check.check(expected, dump)
    assert not report.failed, "\n".join(report.lines)
    assert not any(line.startswith("PASS dpll counters") for line in report.lines)
