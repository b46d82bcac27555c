import numpy as np
import pytest

from model_helpers import planted
from tcspc_model import frontend, link
from tcspc_model.timebase import (
    EPOCH_TICKS, FRAME_TAGS_MAX, FRAME_TICKS, IDLE_A, IDLE_B, TICKS_PER_NS, TICKS_PER_US,
    WORD_TICKS,
)


def small_case(faults=(), rate=4.0, duration_us=80, **extra):
    case = {
        "seed": 7,
        "duration_us": duration_us,
        "laser": {"frequency_mhz": 80},
        "sync": {"channel": 0, "decimation": 64, "delay_ns": 1},
        "detectors": {"rate_mcps": [rate] * 16, "decay_ns": 2},
        "links": {"first_frame_us": 2, "tail_us": 3},
        "faults": list(faults),
    }
    case.update(extra)
    return case


def counters_of(case):
    front = frontend.run_frontend(case)
    return [link.Receiver().run(w.words).counters for w in front.wires], front


# laser

def check_drift(pulses, frequency, ppm_at):
    period = 1e6 / frequency * TICKS_PER_NS / 1000
    for time_us, ppm in ppm_at:
        k = np.searchsorted(pulses.times, time_us * TICKS_PER_US)
        measured = (pulses.times[k + 10] - pulses.times[k]) / 10
        assert abs(measured / period - 1 - ppm * 1e-6) < 0.05e-6


def test_laser_drift_and_steps():
    laser = frontend.Laser(80, drift_ppm_per_ms=10, steps=[{"time_us": 50, "period_ppm": 30}])
    pulses = laser.pulses(100 * TICKS_PER_US)
    assert np.array_equal(pulses.numbers, np.arange(len(pulses.numbers)))
    check_drift(pulses, 80, [(20, 0.2), (60, 30.6)])
    planted(check_drift, pulses, 80, [(60, 0.6)])


def check_phase_step(pulses, plain, at, jump):
    before = plain.times < at
    assert np.allclose(pulses.times[before], plain.times[before])
    assert np.allclose(pulses.times[~before][:100] - plain.times[~before][:100], jump)


def test_laser_phase_step():
    plain = frontend.Laser(250).pulses(20 * TICKS_PER_US)
    stepped = frontend.Laser(250, steps=[{"time_us": 10, "phase_ns": 0.7}]).pulses(20 * TICKS_PER_US)
    check_phase_step(stepped, plain, 10 * TICKS_PER_US, 0.7 * TICKS_PER_NS)
    planted(check_phase_step, plain, plain, 10 * TICKS_PER_US, 0.7 * TICKS_PER_NS)


def check_laser_off(pulses, plain, begin, end):
    dark = (plain.times >= begin) & (plain.times < end)
    assert dark.sum() > 0
    assert np.array_equal(pulses.numbers, plain.numbers[~dark])
    assert np.allclose(pulses.times, plain.times[~dark])


def test_laser_off_window():
    plain = frontend.Laser(80).pulses(60 * TICKS_PER_US)
    dark = frontend.Laser(80, off=[{"time_us": 20, "length_us": 12}]).pulses(60 * TICKS_PER_US)
    check_laser_off(dark, plain, 20 * TICKS_PER_US, 32 * TICKS_PER_US)
    planted(check_laser_off, plain, plain, 20 * TICKS_PER_US, 32 * TICKS_PER_US)
    case = small_case(laser={"frequency_mhz": 80, "off": [{"time_us": 20, "length_us": 12}]})
    front = frontend.run_frontend(case)
    for tags in front.tags:
        assert not ((tags.times > 21 * TICKS_PER_US) & (tags.times < 32 * TICKS_PER_US)).any()


# sync board and detectors

def check_sync(tags, decimation, missing):
    steps = np.diff(tags.numbers)
    assert set(steps.tolist()) <= {decimation, decimation * (missing + 1)}
    assert (steps == decimation * (missing + 1)).sum() == (1 if missing else 0)


def test_sync_decimation_and_missed():
    pulses = frontend.Laser(80).pulses(200 * TICKS_PER_US)
    rng = np.random.default_rng(1)
    tags = frontend.sync_tags(pulses, 3, 64, rng, missed=[{"time_us": 100, "count": 2}])
    check_sync(tags, 64, 2)
    assert np.all(tags.numbers % 64 == 0)
    planted(check_sync, tags, 64, 1)


def check_rate(tags, rate_mcps, duration_us):
    expected = rate_mcps * duration_us
    assert abs(len(tags.times) - expected) < 5 * np.sqrt(expected)


def test_detector_rate():
    pulses = frontend.Laser(80).pulses(500 * TICKS_PER_US)
    tags = frontend.detector_tags(pulses, 5, 12.5, np.random.default_rng(2), decay_ns=1)
    check_rate(tags, 12.5, 500)
    planted(check_rate, tags, 10.0, 500)


# framing and wire

def check_framing(front):
    for tags, wire in zip(front.tags, front.wires):
        sent = np.concatenate([f.truth for f in wire.frames if not f.suppressed])
        assert np.array_equal(sent, np.arange(len(tags.times)))
        opened = None
        for frame in wire.frames:
            times = [t for _, _, t in frame.tags]
            assert len(times) <= FRAME_TAGS_MAX
            assert all(frame.open <= t <= frame.close for t in times)
            if len(times) < FRAME_TAGS_MAX:
                assert frame.close == frame.open + FRAME_TICKS
            else:
                assert frame.close == times[-1]
            if opened is not None:
                assert frame.open == opened
            opened = frame.close
            assert wire.slot_time(frame.slot) >= frame.close


def test_frames_close_at_sixty_or_one_microsecond():
    _, front = counters_of(small_case(rate=12.5))
    check_framing(front)
    assert any(len(f.tags) == FRAME_TAGS_MAX for f in front.wires[1].frames)
    assert any(len(f.tags) == 0 for f in counters_of(small_case(rate=0.0))[1].wires[1].frames)
    broken = counters_of(small_case(rate=12.5))[1]
    broken.wires[2].frames[5].slot -= 200
    planted(check_framing, broken)


def check_idle_gaps(words):
    frames = 0
    previous_idle = 0
    position = 0
    while position < len(words):
        word = words[position]
        if word >> 24 == 0xA5:
            count = (word >> 8) & 0xFF
            assert previous_idle >= 2
            assert words[position - 2:position] == [IDLE_A, IDLE_B]
            position += count + 4
            previous_idle = 0
            frames += 1
            continue
        assert word in (IDLE_A, IDLE_B)
        previous_idle += 1
        position += 1
    assert frames > 0


def test_idle_pairs_between_frames():
    _, front = counters_of(small_case(rate=12.5))
    check_idle_gaps(front.wires[0].words)
    words = list(front.wires[0].words)
    first = words.index(next(w for w in words if w >> 24 == 0xA5))
    words[first - 1] = IDLE_A
    planted(check_idle_gaps, words)


def check_board_overflow(counters):
    assert counters[1].overflow > 0
    assert counters[1].overflow_markers == counters[1].overflow


def test_board_buffer_overflow():
    links = {"first_frame_us": 2, "tail_us": 3, "buffer_words": 60}
    check_board_overflow(counters_of(small_case(rate=12.5, links=links))[0])
    planted(check_board_overflow, counters_of(small_case(rate=12.5))[0])


# injected faults

FAULT_EFFECTS = [
    ({"kind": "bad_header"}, {"damaged": 1}),
    ({"kind": "bad_close"}, {"damaged": 1}),
    ({"kind": "bad_crc"}, {"damaged": 1}),
    ({"kind": "flip", "word": 2, "bit": 4}, {"damaged": 1}),
    ({"kind": "wrong_count", "delta": 1}, {"damaged": 1}),
    ({"kind": "wrong_count", "delta": -1}, {"damaged": 1}),
    ({"kind": "over_count"}, {"damaged": 1}),
    ({"kind": "reserved_kind"}, {"damaged": 1}),
    ({"kind": "late_tag"}, {"damaged": 1}),
    ({"kind": "order"}, {"damaged": 1}),
    ({"kind": "suppress"}, {"suppressed": 1}),
    ({"kind": "sequence_jump", "jump": 4}, {"suppressed": 4}),
    ({"kind": "overflow"}, {"overflow": 1}),
]


def check_fault(counters, effect):
    for name in ("damaged", "suppressed", "overflow"):
        assert getattr(counters[2], name) == effect.get(name, 0), name
    for other in (0, 1, 3):
        assert (counters[other].damaged, counters[other].suppressed) == (0, 0)


@pytest.mark.parametrize("fault, effect", FAULT_EFFECTS, ids=lambda v: str(v))
def test_fault_effect(fault, effect):
    fault = dict(fault, link=2, time_us=30)
    counters, front = counters_of(small_case([fault], rate=12.5))
    check_fault(counters, effect)
    assert fault["kind"] in {k for f in front.wires[2].frames for k in f.faults}
    clean, _ = counters_of(small_case([], rate=12.5))
    planted(check_fault, clean, effect)


def check_flip_rate(counters):
    assert counters[1].damaged > 3
    assert sum(c.damaged for c in counters) == counters[1].damaged


def test_flip_rate_damages_only_its_link():
    flips = [{"kind": "flip_rate", "link": 1, "rate": 3e-3}]
    check_flip_rate(counters_of(small_case(flips, rate=12.5, duration_us=200))[0])
    flips[0]["link"] = 2
    planted(check_flip_rate, counters_of(small_case(flips, rate=12.5, duration_us=200))[0])


def check_straddle(front, link_number, channel=None):
    boundary = EPOCH_TICKS
    frame = next(f for f in front.wires[link_number].frames if f.open < boundary <= f.close)
    local = None if channel is None else channel % 4
    before = [t for k, c, t in frame.tags if t < boundary and (local is None or c == local)]
    after = [t for k, c, t in frame.tags if t >= boundary]
    assert before and (after or frame.close > boundary)


def test_forced_straddle():
    faults = [{"kind": "straddle", "link": 0, "epoch": 1, "channel": 0},
              {"kind": "straddle", "link": 3, "epoch": 1}]
    case = small_case(faults, rate=3.0, duration_us=280)
    case["links"]["first_frame_us"] = 250
    _, front = counters_of(case)
    check_straddle(front, 0, channel=0)
    check_straddle(front, 3)
    frame = next(f for f in front.wires[3].frames if f.open < EPOCH_TICKS <= f.close)
    frame.tags = [tag for tag in frame.tags if tag[2] >= EPOCH_TICKS]
    planted(check_straddle, front, 3)


def check_sent_after(front):
    for wire in front.wires:
        for frame in wire.frames:
            if not frame.suppressed:
                assert frame.slot * WORD_TICKS >= frame.close


def test_words_are_sent_after_their_times():
    _, front = counters_of(small_case(rate=12.5))
    check_sent_after(front)
    _, early = counters_of(small_case(rate=12.5, links={"first_frame_us": 2, "tail_us": 3,
                                                        "latency_us": -0.5}))
    planted(check_sent_after, early)
