"""Lock, band and holdover rules of the reference loop, judged against the laser's true pulses."""

import math
from contextlib import contextmanager
from dataclasses import replace

import pytest

import tcspc_model.dpll as dpll_module
from model_helpers import planted
from tcspc_model.dpll import ACQUIRE, LOCKED, MASK32, TRACK, Dpll, DpllConfig, signed48
from tcspc_model.frontend import Laser
from tcspc_model.timebase import TICKS_PER_US, ticks


def laser_pulses(frequency, duration_us, drift=0.0):
    laser = Laser(frequency, drift_ppm_per_ms=drift, start_ns=5000.0)
    return laser.pulses(ticks(us=5 + duration_us))


def pick(pulses, rule, lost=()):
    """(time, true pulse number) of the pulses that `rule` selects, less the lost ones."""
    chosen = [(int(math.floor(t)), int(n)) for t, n in zip(pulses.times, pulses.numbers)
              if rule(int(n))]
    return [sync for position, sync in enumerate(chosen) if position not in lost]


def run(dpll, syncs, writes=None):
    """Feed the syncs; `writes` maps a position to a decimation written after it.
    Returns (interval, true number of the sync that ended it) pairs."""
    writes = writes or {}
    published = []
    for position, (time, number) in enumerate(syncs):
        interval = dpll.sync(time)
        if interval is not None:
            published.append((interval, number))
        if position in writes:
            dpll.set_decimation(writes[position])
    return published


def check_true_lock(dpll, published, period):
    """Locked at the true period: every chord spans its pulses at the laser's period, and
    the end index less the true pulse number is one constant per numbering epoch."""
    assert published, "never locked"
    offsets = []
    for interval, number in published:
        length = ((interval.end_time - interval.start_time) % (1 << 48)) / 65536
        assert abs(length / interval.span / period - 1) < 1e-3, \
            f"a chord of {interval.span} pulses over {length:.0f} ticks"
        if interval.new_epoch or not offsets:
            offsets.append(set())
        offsets[-1].add(interval.start_index + interval.span - number)
    for seen in offsets:
        assert len(seen) == 1, f"index less true pulse number takes {sorted(seen)[:4]}"


# C1: decimation changed from 48 to 96 while gaps at the old D are in flight

def decimation_change(in_flight):
    pulses = laser_pulses(80, 250)
    written_after = 5
    switch = 48 * (written_after + in_flight)
    syncs = pick(pulses, lambda n: n % 48 == 0 if n <= switch else (n - switch) % 96 == 0)
    dpll = Dpll(DpllConfig(decimation=48))
    return dpll, run(dpll, syncs, {written_after: 96})


def test_decimation_change_in_flight_locks_only_at_true_period():
    dpll, published = decimation_change(16)
    assert dpll.counters.locks == 1
    check_true_lock(dpll, published, TICKS_PER_US / 80)

    # With 40 gaps in flight the loop does lock at half the period, which the check sees.
    dpll, published = decimation_change(40)
    assert dpll.counters.locks == 2
    planted(check_true_lock, dpll, published, TICKS_PER_US / 80)


def test_tag_lost_in_first_gap_gives_no_half_rate_lock():
    pulses = laser_pulses(80, 150)
    syncs = pick(pulses, lambda n: n % 48 == 0, lost={1})
    dpll = Dpll(DpllConfig(decimation=48))
    published = run(dpll, syncs)
    assert dpll.counters.locks == 1
    check_true_lock(dpll, published, TICKS_PER_US / 80)

    # a loop that runs at D = 24 against syncs every 48 pulses locks at half rate
    dpll = Dpll(DpllConfig(decimation=24))
    planted(check_true_lock, dpll, run(dpll, syncs), TICKS_PER_US / 80)


# R2: D x T inside the band locks, outside it flags and publishes nothing

INSIDE = [(80, 48), (80, 96), (250, 150), (250, 300), (80 / 1.0002, 48), (80 * 1.0002, 96),
          (1, 1), (1.6666, 1)]
OUTSIDE = [(80 * 1.0002, 48), (80 / 1.0002, 96), (250 * 1.0002, 150), (250 / 1.0002, 300),
           (1.6666 * 1.0002, 1), (80, 47), (80, 97)]


def band_run(frequency, decimation):
    pulses = laser_pulses(frequency, 150 if frequency > 1 else 400)
    syncs = pick(pulses, lambda n: n % decimation == 0)
    dpll = Dpll(DpllConfig(decimation=decimation))
    return dpll, run(dpll, syncs), TICKS_PER_US / frequency


def check_band_error(dpll, published):
    assert not published, f"{len(published)} intervals outside the band"
    assert dpll.band_flag and dpll.counters.band_errors > 0
    assert dpll.state not in (TRACK, LOCKED)


@pytest.mark.parametrize("frequency, decimation", INSIDE)
def test_band_inside_locks_at_true_pulses(frequency, decimation):
    dpll, published, period = band_run(frequency, decimation)
    assert dpll.counters.locks == 1 and dpll.counters.band_errors == 0
    check_true_lock(dpll, published, period)
    planted(check_band_error, dpll, published)


@pytest.mark.parametrize("frequency, decimation", OUTSIDE)
def test_band_outside_flags_and_publishes_nothing(frequency, decimation):
    dpll, published, period = band_run(frequency, decimation)
    check_band_error(dpll, published)
    planted(check_true_lock, dpll, published, period)


def test_two_missed_syncs_advance_three_decimations():
    pulses = laser_pulses(80, 200, drift=2.0)
    syncs = pick(pulses, lambda n: n % 64 == 0, lost={100, 101})
    dpll = Dpll(DpllConfig(decimation=64))
    published = run(dpll, syncs)
    assert dpll.counters.locks == 1 and dpll.counters.unlocks == 0
    assert dpll.counters.missed_syncs == 2
    assert [i.span for i, _ in published].count(3 * 64) == 1
    check_true_lock(dpll, published, TICKS_PER_US / 80)

    # the same chord numbered as one sync period would be off by 2 D from then on
    gap = next(p for p, (i, _) in enumerate(published) if i.span == 3 * 64)
    shifted = [(i, n + 2 * 64 if p >= gap else n) for p, (i, n) in enumerate(published)]
    planted(check_true_lock, dpll, shifted, TICKS_PER_US / 80)


# Only single-interval gaps count toward lock

class LongGapsCountAsGood(Dpll):
    """A reference with the fault: a clean gap of two or three intervals counts as good."""

    def sync(self, time):
        good, missed = self.good, self.counters.missed_syncs
        result = super().sync(time)
        if self.state == TRACK and self.counters.missed_syncs > missed and \
                self.misses < 3:
            self.good = good + 1
            if self.good >= self.config.lock_count:
                self.state = LOCKED
                self.counters.locks += 1
        return result


def lock_position(loop_class, count):
    """Position of the sync that declares lock when the 16th gap after acquisition spans
    `count` intervals. Exact syncs at 80 MHz, D = 64."""
    gap = 64 * 12_800
    times = [1_000_000 + gap * k for k in range(5 + 15)]
    times.append(times[-1] + count * gap)
    times += [times[-1] + gap * k for k in range(1, 40)]
    dpll = loop_class(DpllConfig(decimation=64))
    for position, time in enumerate(times):
        dpll.sync(time)
        if dpll.state == LOCKED:
            return position
    return None


def check_single_gaps_only(loop_class, count):
    # acquisition on syncs 0 to 4, fifteen good gaps, the long gap, then sixteen more
    assert lock_position(loop_class, 1) == 4 + 16
    assert lock_position(loop_class, count) == 4 + 15 + 1 + 16


@pytest.mark.parametrize("count", [2, 3])
def test_lock_count_needs_single_interval_gaps(count):
    check_single_gaps_only(Dpll, count)
    planted(check_single_gaps_only, LongGapsCountAsGood, count)


# Holdovers of more than 2^17 laser periods lose lock

HOLDBEYOND_LIMIT = 1 << 17
WINDOW_MAX = (1 << 32) - 1


def holdover_run(frequency, decimation, periods, window, loop=Dpll):
    """Exact sync tags with one outage of `periods` sync periods that starts at 100 us."""
    pulses = laser_pulses(frequency, 200 + periods * decimation / frequency)
    syncs = pick(pulses, lambda n: n % decimation == 0)
    first = next(p for p, (time, _) in enumerate(syncs) if time >= ticks(us=100))
    syncs = syncs[:first] + syncs[first + periods - 1:]
    dpll = loop(DpllConfig(decimation=decimation, continuity_window=window))
    return dpll, syncs, run(dpll, syncs)


def outage_end(syncs):
    """Position of the first sync tag after the longest outage."""
    return max(range(1, len(syncs)), key=lambda p: syncs[p][1] - syncs[p - 1][1])


def check_holdover_kept(dpll, syncs, published):
    counters = dpll.counters
    assert (counters.holdovers, counters.unlocks, counters.phase_jumps) == (1, 0, 0)
    assert [i.new_epoch for i, _ in published].count(True) == 1, "lock not kept"
    offsets = {i.start_index + i.span - number for i, number in published}
    assert len(offsets) == 1, f"index less true pulse number takes {sorted(offsets)[:4]}"
    after = syncs[outage_end(syncs)][1]
    assert sum(1 for _, number in published if number > after) >= 20


def check_lock_lost(dpll, syncs, published):
    """Lost as beyond the window: acquisition restarts from the first sync tag after the
    outage, and the tag that ends it four tags later takes the last index plus one."""
    counters = dpll.counters
    assert (counters.holdovers, counters.unlocks, counters.phase_jumps, counters.locks) == \
        (1, 1, 0, 2)
    starts = [p for p, (i, _) in enumerate(published) if i.new_epoch]
    assert len(starts) == 2, f"{len(starts)} numbering epochs"
    first, second = published[:starts[1]], published[starts[1]:]
    position = outage_end(syncs)
    assert first[-1][1] == syncs[position - 1][1], "the first epoch does not end at the outage"

    offsets = [{i.start_index + i.span - number for i, number in epoch}
               for epoch in (first, second)]
    assert all(len(seen) == 1 for seen in offsets), f"truth per epoch fails: {offsets}"
    last = first[-1][0].start_index + first[-1][0].span
    acquired = syncs[position + 4][1] + min(offsets[1])
    assert acquired == last + 1, f"acquisition took index {acquired} after index {last}"
    assert 0 < second[0][0].start_index - last < HOLDBEYOND_LIMIT, "indices jump over the outage"


def numbered_on(syncs, published):
    """The second epoch moved up by the pulses of the outage, as if the holdover had
    coasted."""
    position = outage_end(syncs)
    shift = syncs[position][1] - syncs[position - 1][1]
    second = [p for p, (i, _) in enumerate(published) if i.new_epoch][1]
    return published[:second] + [(replace(i, start_index=i.start_index + shift), number)
                                  for i, number in published[second:]]


def renumbered(published, step):
    """One interval three quarters of the way in moved by `step` pulses."""
    position = len(published) * 3 // 4
    interval, number = published[position]
    return published[:position] + [(replace(interval, start_index=interval.start_index + step),
                                    number)] + published[position + 1:]


# (frequency, D, window, sync periods in the outage); 2^17 is 512 x 256. The 2 ms window
# is stored as 2^30 ticks (1.05 ms), still above these outages of 0.52 to 0.53 ms.
WITHIN_LIMIT = [(250, 200, 2000 * TICKS_PER_US, 655), (250, 256, 2000 * TICKS_PER_US, 512)]
BEYOND_LIMIT = [(250, 200, 2000 * TICKS_PER_US, 656), (250, 256, 2000 * TICKS_PER_US, 513)]


def case_names(table):
    return [f"{frequency}mhz_d{decimation}_{periods}"
            for frequency, decimation, _, periods in table]


@pytest.mark.parametrize("frequency, decimation, window, periods", WITHIN_LIMIT,
                         ids=case_names(WITHIN_LIMIT))
def test_holdover_within_period_limit_coasts(frequency, decimation, window, periods):
    assert periods * decimation <= HOLDBEYOND_LIMIT
    dpll, syncs, published = holdover_run(frequency, decimation, periods, window)
    check_holdover_kept(dpll, syncs, published)
    planted(check_lock_lost, dpll, syncs, published)
    planted(check_holdover_kept, dpll, syncs, renumbered(published, decimation))


@pytest.mark.parametrize("frequency, decimation, window, periods", BEYOND_LIMIT,
                         ids=case_names(BEYOND_LIMIT))
def test_holdover_beyond_period_limit_loses_lock(frequency, decimation, window, periods):
    assert periods * decimation > HOLDBEYOND_LIMIT
    dpll, syncs, published = holdover_run(frequency, decimation, periods, window)
    check_lock_lost(dpll, syncs, published)
    planted(check_holdover_kept, dpll, syncs, published)
    planted(check_lock_lost, dpll, syncs, numbered_on(syncs, published))


def test_default_window_decides_alone_at_250mhz():
    """The 100 us window holds 25,000 periods at 250 MHz, so the window loses lock long
    before the 2^17 limit could. Outages of 124 and 126 sync periods at D = 200 lie just
    inside and just beyond it."""
    window = DpllConfig().continuity_window
    assert window * 250 // TICKS_PER_US < HOLDBEYOND_LIMIT

    inside = holdover_run(250, 200, 124, window)
    check_holdover_kept(*inside)
    planted(check_lock_lost, *inside)

    beyond = holdover_run(250, 200, 126, window)
    check_lock_lost(*beyond)
    planted(check_holdover_kept, *beyond)


# CONTINUITY stores at most 2^30 ticks

# At 80 MHz, 2^17 periods (1.64 ms) are longer than 2^30 ticks (1.05 ms), so the stored
# window decides first. 1,310 sync periods at D = 64 are 0.72 periods below 2^30 ticks
# and 1,311 are 0.28 above it. 2,048 are exactly 2^17 pulses.
WINDOW_TOP = [(1310, True), (1311, False), (2048, False)]


class WrappedLoop(Dpll):
    """A planted loop that knows only 32-bit tick times, so it sees a tracking gap signed
    modulo 2^32 and an acquisition gap unsigned modulo 2^32."""

    def sync(self, time):
        if self.state == ACQUIRE:
            if self.last_sync is not None:
                time = self.last_sync + ((time - self.last_sync) & MASK32)
        else:
            gap = (time << 16) - self.phase_time
            time -= (gap - signed48(gap)) >> 16
        return super().sync(time)


@contextmanager
def wrapped_loop():
    """That loop with acquisition gaps taken as they come and the window stored as
    written."""
    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(dpll_module, "LONG_GAP", 1 << 32)
        patch.setattr(dpll_module, "CONTINUITY_MAX", 1 << 32)
        yield WrappedLoop


@pytest.mark.parametrize("periods, kept", WINDOW_TOP, ids=[f"{p}" for p, _ in WINDOW_TOP])
def test_window_written_above_2_30_acts_as_2_30(periods, kept):
    assert periods * 64 <= HOLDBEYOND_LIMIT
    outage = holdover_run(80, 64, periods, WINDOW_MAX)
    with wrapped_loop() as loop:
        uncapped = holdover_run(80, 64, periods, WINDOW_MAX, loop)

    # with the window as written every one of these outages coasts
    check_holdover_kept(*uncapped)
    if kept:
        check_holdover_kept(*outage)
        planted(check_lock_lost, *outage)
    else:
        check_lock_lost(*outage)
        planted(check_lock_lost, *uncapped)


# Long darks: every gap is sorted by its real length

# At 5,243 / 65.536 MHz a pulse lasts 2^26 / 5,243 ticks, so at D = 64 exactly 5,243
# sync periods make 2^32 ticks.
WRAP_LASER_PERIOD = (1 << 26, 5243)
EXACT_80MHZ = (12_800, 1)
WRAP = 5243


def exact_syncs(numbers, period):
    """(time, number) of the given pulses of a laser without jitter, whose period is a
    fraction of ticks."""
    numerator, denominator = period
    start = ticks(us=5)
    return [((start * denominator + n * numerator) // denominator, n) for n in numbers]


def dark_syncs(dark, period, before=59, after=60):
    """Sync tags at D = 64: `before` of them (lock at the 21st, then some 30 us), a dark of
    `dark` sync periods, and `after` more."""
    numbers = [64 * k for k in range(before)]
    numbers += [numbers[-1] + 64 * (dark + k) for k in range(after)]
    return exact_syncs(numbers, period)


def dark_run(dark, period, loop=Dpll):
    syncs = dark_syncs(dark, period)
    dpll = loop(DpllConfig(decimation=64))
    return dpll, syncs, run(dpll, syncs)


def check_dark_lost(dpll, syncs, published):
    """A long dark is one holdover that loses lock, never a spurious sync, a missed sync
    or a coast."""
    counters = dpll.counters
    assert (counters.holdovers, counters.unlocks, counters.epochs) == (1, 1, 2), \
        f"HOLDOVERS, UNLOCKS and EPOCHS {counters}"
    assert counters.spurious_syncs == 0 and counters.missed_syncs == 0
    check_lock_lost(dpll, syncs, published)


# (name, laser period, dark in sync periods)
DARKS = [
    ("wrap_plus_10", WRAP_LASER_PERIOD, WRAP + 10),
    ("3ms_between_2_31_and_2_32", EXACT_80MHZ, 3750),
    ("two_wraps_plus_3", WRAP_LASER_PERIOD, 2 * WRAP + 3),
    ("1s", WRAP_LASER_PERIOD, 238 * WRAP + 10),
    ("1000s", WRAP_LASER_PERIOD, 238_419 * WRAP + 10),
    ("one_wrap_plus_1", WRAP_LASER_PERIOD, WRAP + 1),
    ("two_wraps_plus_1", WRAP_LASER_PERIOD, 2 * WRAP + 1),
    ("16_wraps_plus_1", WRAP_LASER_PERIOD, 16 * WRAP + 1),
]


@pytest.mark.parametrize("period, dark", [row[1:] for row in DARKS], ids=[row[0] for row in DARKS])
def test_dark_loses_lock_however_it_wraps(period, dark):
    length = dark * 64 * period[0] // period[1]
    assert length >= 1 << 31
    outcome = dark_run(dark, period)
    check_dark_lost(*outcome)

    # 32-bit times see a short gap, a negative one or exactly one sync period
    with wrapped_loop() as loop:
        planted(check_dark_lost, *dark_run(dark, period, loop))


def test_dark_of_one_wrap_and_10_syncs_numbering():
    """5,253 sync periods at 80.0018 MHz: lock lost, and acquisition gives the fourth tag
    after the dark the last index reached plus one."""
    dpll, syncs, published = dark_run(WRAP + 10, WRAP_LASER_PERIOD)
    assert (dpll.counters.holdovers, dpll.counters.unlocks, dpll.counters.epochs) == (1, 1, 2)
    second = [p for p, (i, _) in enumerate(published) if i.new_epoch][1]
    last = published[second - 1][0].start_index + published[second - 1][0].span
    offset = published[second][0].start_index + published[second][0].span - published[second][1]
    resume = outage_end(syncs)
    assert syncs[resume + 4][1] + offset == last + 1

    # 32-bit times alone keep lock and number every pulse after the dark 5,243 x 64 low
    with wrapped_loop() as loop:
        wrapped, wrapped_syncs, kept = dark_run(WRAP + 10, WRAP_LASER_PERIOD, loop)
    offsets = sorted({i.start_index + i.span - number for i, number in kept})
    assert offsets[1] - offsets[0] == WRAP * 64
    planted(check_lock_lost, wrapped, wrapped_syncs, kept)


def test_dark_beyond_window_either_way():
    """2^32 ticks and 1.21 ms (6,750 sync periods at 80 MHz): the remainder is beyond the
    window as well, so 32-bit times alone also lose lock here."""
    dpll, syncs, published = dark_run(6750, EXACT_80MHZ)
    check_dark_lost(dpll, syncs, published)
    planted(check_holdover_kept, dpll, syncs, published)
    planted(check_lock_lost, dpll, syncs, numbered_on(syncs, published))


# Acquisition

def acquisition_dark_run(loop=Dpll):
    """Three gaps, a dark of one wrap and one sync period, then 60 tags. Modulo 2^32 the
    dark is a fourth consistent gap."""
    numbers = [0, 64, 128, 192] + [192 + 64 * (WRAP + 1 + k) for k in range(60)]
    syncs = exact_syncs(numbers, WRAP_LASER_PERIOD)
    dpll = loop(DpllConfig(decimation=64))
    return dpll, syncs, run(dpll, syncs)


def check_acquired_after_dark(dpll, syncs, published):
    """The dark counts as 2^32 - 1 ticks, so four more gaps end acquisition and lock comes
    with the 20th tag after the dark."""
    assert (dpll.counters.locks, dpll.counters.holdovers, dpll.counters.band_errors) == (1, 0, 0)
    numbers = [number for _, number in syncs]
    locked_at = numbers.index(published[0][1]) - outage_end(syncs)
    assert locked_at == 4 + 16, f"lock with the tag {locked_at} after the dark"
    check_true_lock(dpll, published, WRAP_LASER_PERIOD[0] / WRAP_LASER_PERIOD[1])


def test_dark_in_acquisition_counts_as_long_gap():
    dpll, syncs, published = acquisition_dark_run()
    previous, gap = syncs[3][0] - syncs[2][0], syncs[4][0] - syncs[3][0]
    assert gap > 1 << 32 and abs((gap & MASK32) - previous) <= previous >> 4
    check_acquired_after_dark(dpll, syncs, published)
    with wrapped_loop() as loop:
        planted(check_acquired_after_dark, *acquisition_dark_run(loop))


# Acquisition gaps of 2^30 ticks or more, or negative, count as 2^32 - 1. Four gaps
# that agree within 1/16 end a run, and these are all outside the band, so a band
# error shows whether they agreed. NEAR is 2^30 less 2^25, within 1/16 of 2^30.
NEAR = (1 << 30) - (1 << 25)

# The planted loop saturates one tick early, or is the wrapped loop.
SATURATION = [
    ("below_2_30_as_it_is", [NEAR, NEAR, NEAR, (1 << 30) - 1], 1, "early"),
    ("2_30_saturates", [NEAR, NEAR, NEAR, 1 << 30], 0, "wrapped"),
    ("long_gaps_agree", [1 << 30, 1 << 31, 5 << 32, 1 << 30], 1, "wrapped"),
    ("negative_saturates", [1 << 30, 1 << 30, 1 << 30, -5], 1, "wrapped"),
]


def acquisition_band_errors(gaps, loop=Dpll):
    dpll = loop(DpllConfig(decimation=64))
    time = ticks(us=5)
    dpll.sync(time)
    for gap in gaps:
        time += gap
        dpll.sync(time)
    return dpll


def faulty_band_errors(gaps, fault):
    if fault == "wrapped":
        with wrapped_loop() as loop:
            return acquisition_band_errors(gaps, loop)
    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(dpll_module, "LONG_GAP", (1 << 30) - 1)
        return acquisition_band_errors(gaps)


def check_band_errors(dpll, expected):
    assert dpll.counters.band_errors == expected, \
        f"{dpll.counters.band_errors} band errors, {expected} expected"


@pytest.mark.parametrize("gaps, expected, fault", [row[1:] for row in SATURATION],
                         ids=[row[0] for row in SATURATION])
def test_acquisition_gap_saturation(gaps, expected, fault):
    check_band_errors(acquisition_band_errors(gaps), expected)
    planted(check_band_errors, faulty_band_errors(gaps, fault), expected)
