#!/usr/bin/env python3
"""Sync DPLL testbench cases: stimulus, reference run and checks."""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from tcspc_model.dpll import ACQUIRE, BAND_HIGH, BAND_LOW, LOCKED, MASK32, TRACK, Dpll
from tcspc_model.frontend import Laser
from tcspc_model.timebase import TICKS_PER_NS, TICKS_PER_US, ticks

OP_BASE, OP_SYNC, OP_WRITE, OP_READ, OP_RESET, OP_END = 0, 1, 2, 3, 4, 9
HOLDOVER = 3

# register offsets of the DPLL block
CONTROL, DECIMATION, GAIN, LOCK_COUNT = 0x00, 0x04, 0x08, 0x0C
LOCK_THRESHOLD, JUMP_THRESHOLD, CONTINUITY, STATUS = 0x10, 0x14, 0x18, 0x1C
PERIOD_LOW, PERIOD_HIGH, PHASE_ERROR = 0x20, 0x24, 0x28
COUNTER_NAMES = ["locks", "unlocks", "phase_jumps", "missed_syncs", "band_errors",
                 "spurious_syncs", "holdovers", "epochs"]
COUNTER_BASE = 0x2C
QUEUE_OVERFLOWS = 0x4C

RESET_VALUES = {CONTROL: 0x1, DECIMATION: 64, GAIN: 0x402, LOCK_COUNT: 16,
                LOCK_THRESHOLD: 512, JUMP_THRESHOLD: 2048, CONTINUITY: 102_400_000}
WRITE_MASKS = {CONTROL: 0xF1, DECIMATION: 0xFFFF, GAIN: 0xF0F, LOCK_COUNT: 0xFF,
               LOCK_THRESHOLD: 0xFFFFFF, JUMP_THRESHOLD: 0xFFFFFF, CONTINUITY: 0xFFFFFFFF}

# CONTINUITY stores at most 2^30 ticks, and a larger write stores 2^30.
CONTINUITY_MAX = 1 << 30

# A holdover of more laser periods than this loses lock.
HOLDOVER_LIMIT = 1 << 17

# At 5,243 / 65.536 MHz and D = 64, 2^32 ticks are exactly 5,243 sync periods.
WRAP_LASER_MHZ = 5243 * 1000 / 65536
WRAP_SYNCS = 5243
DARK_US = 52.0

# 90 MHz core cycles against 8 ns / 8192 ticks
CYCLE_NUMERATOR, CYCLE_DENOMINATOR = 102_400, 9
FRAME_TICKS = TICKS_PER_US
LINK_LATENCY = 2 * TICKS_PER_US
SETTLE_CYCLES = 130
UPDATE_CYCLES = 48
DIVIDE_CYCLES = 60       # a decimation write takes up to 40 cycles for the inverses

# A sync gap at the low band edge is 54 cycles. We keep D x T 64 ticks (0.01 %) above
# it, so that jitter never takes an acquisition gap out of the band.
BAND_MARGIN = 64


def cycle_at(relative_ticks):
    return -(-relative_ticks * CYCLE_DENOMINATOR // CYCLE_NUMERATOR)


@dataclass
class Sync:
    time: int                   # absolute ticks
    number: int                 # true pulse number
    cycle: int = 0              # delivery cycle
    accepted: bool = True       # the queue was enabled
    interval: int = -1          # position of the interval it published
    error: int = None           # phase error e of a count 1 to 3 update
    coasted: int = None         # phase error of a holdover, kept or not


@dataclass
class Scenario:
    name: str
    purpose: str
    base: int = 0
    records: list = field(default_factory=list)
    syncs: list = field(default_factory=list)
    intervals: list = field(default_factory=list)
    reads: list = field(default_factory=list)     # (address, expected value, mask)
    states: list = field(default_factory=lambda: [ACQUIRE])
    resets: list = field(default_factory=list)
    rules: list = field(default_factory=list)
    period_ticks: float = 0.0

    def __post_init__(self):
        self.model = Dpll()
        self.enabled = True
        self.registers = dict(RESET_VALUES)
        self.cycle = 20
        self.last_error = None
        self.records.append((0, OP_BASE, self.base & MASK32, 0))

    # stimulus records
    def add(self, op, a=0, b=0, cycle=None):
        cycle = self.cycle if cycle is None else max(cycle, self.cycle)
        self.records.append((cycle, op, a, b))
        self.cycle = cycle + 1

    def write(self, address, value):
        self.add(OP_WRITE, address, value)
        clear = address == CONTROL and value & 0x100
        value &= WRITE_MASKS.get(address, 0)
        if address == CONTROL:
            if clear:
                for name in COUNTER_NAMES:
                    setattr(self.model.counters, name, 0)
            self.enabled = bool(value & 1)
            self.registers[CONTROL] = value & 0xF1
            return
        if address not in WRITE_MASKS:
            return
        if address == CONTINUITY:
            value = min(value, CONTINUITY_MAX)
        self.registers[address] = value
        config = self.model.config
        if address == DECIMATION:
            self.model.set_decimation(value, settle=self.enabled)
            self.note_state()
        elif address == GAIN:
            config.alpha_shift, config.beta_shift = value & 0xF, (value >> 8) & 0xF
        elif address == LOCK_COUNT:
            config.lock_count = value
        elif address == LOCK_THRESHOLD:
            config.lock_threshold = value
        elif address == JUMP_THRESHOLD:
            config.jump_threshold = value
        elif address == CONTINUITY:
            config.continuity_window = value

    def read(self, address, expected=None, mask=0xFFFFFFFF):
        self.add(OP_READ, address)
        self.reads.append((address, expected, mask))

    def program(self, decimation, **settings):
        """The programming sequence from reset: enable clear, settings, enable set."""
        self.write(CONTROL, 0)
        gain = (settings.get("beta", 4) << 8) | settings.get("alpha", 2)
        self.write(GAIN, gain)
        self.write(LOCK_COUNT, settings.get("lock_count", 16))
        self.write(LOCK_THRESHOLD, settings.get("lock_threshold", 512))
        self.write(JUMP_THRESHOLD, settings.get("jump_threshold", 2048))
        self.write(CONTINUITY, settings.get("continuity", 102_400_000))
        self.write(DECIMATION, decimation)
        self.write(CONTROL, 1 | (settings.get("sync_select", 0) << 4))

    def reset(self, cycles=5):
        self.add(OP_RESET, cycles)
        self.cycle += cycles
        self.resets.append(len(self.intervals))
        self.model = Dpll()
        self.enabled = True
        self.registers = dict(RESET_VALUES)
        self.last_error = None
        self.note_state()

    def note_state(self):
        if self.model.state != self.states[-1]:
            self.states.append(self.model.state)

    # sync tags
    def deliver(self, syncs, actions=None):
        """Syncs reach the DPLL at the close of their 1 us frame plus the link latency.
        Actions run after the sync of their position, once the engine is idle."""
        actions = actions or {}
        for position, sync in enumerate(syncs):
            relative = sync.time - self.base
            arrival = (relative // FRAME_TICKS + 1) * FRAME_TICKS + LINK_LATENCY
            sync.cycle = max(cycle_at(arrival), self.cycle)
            self.add(OP_SYNC, sync.time & MASK32, cycle=sync.cycle)
            self.syncs.append(sync)
            sync.accepted = self.enabled
            if self.enabled:
                sync.error = self.phase_error(sync.time)
                sync.coasted = self.phase_error(sync.time, window=False)
                if sync.error is not None:
                    self.last_error = sync.error
                result = self.model.sync(sync.time)
                self.note_state()
                if result is not None:
                    sync.interval = len(self.intervals)
                    self.intervals.append((result, sync))
            for action in actions.get(position, ()):
                self.cycle = max(self.cycle, sync.cycle + SETTLE_CYCLES)
                action(self)

    def phase_error(self, time, window=True):
        """The error e of a tracking update of count 1 to 3, or of a kept holdover.
        Without `window`, a holdover beyond the continuity window gives the error it
        would have coasted to."""
        model = self.model
        if model.band_error or model.settle or model.state == ACQUIRE:
            return None
        predicted = model._predicted()
        half = predicted >> 1
        gap = (time << 16) - model.phase_time
        if gap < half:
            return None
        count = (gap + half) // predicted
        if window and count > 3 and gap > (model.config.continuity_window << 16):
            return None
        return gap - count * predicted

    def finish(self):
        """Read every register with the engine idle, then once more after a long quiet."""
        last = max((s.cycle for s in self.syncs), default=self.cycle)
        self.cycle = max(self.cycle, last + 150)
        model = self.model
        state = model.state
        band = int(model.band_error or model.band_flag)
        self.read(STATUS, state | (int(model.locked) << 2) | (band << 3), 0x1F)
        self.read(PERIOD_LOW, model.period & MASK32)
        self.read(PERIOD_HIGH, (model.period >> 32) & 0xFFF)
        if self.last_error is not None and state != ACQUIRE:
            self.read(PHASE_ERROR, max(-(1 << 31), min((1 << 31) - 1, self.last_error)) & MASK32)
        for position, name in enumerate(COUNTER_NAMES):
            self.read(COUNTER_BASE + 4 * position, getattr(model.counters, name))
        self.read(QUEUE_OVERFLOWS, 0)
        for address, value in self.registers.items():
            self.read(address, value)

        # sync missing after a long quiet, shown as HOLDOVER in TRACK and LOCKED
        if not model.band_error:
            self.cycle += 2000
            shown = HOLDOVER if state in (TRACK, LOCKED) else ACQUIRE
            self.read(STATUS, shown | 0x10, 0x13)
        self.add(OP_END)

    def stimulus(self):
        return "".join(f"{c} {op} {a:x} {b:x}\n" for c, op, a, b in self.records)


# lasers and their sync tags

def pulses_of(frequency, duration_us, start_us=5.0, drift=0.0, wander=0.0, steps=()):
    laser = Laser(frequency, drift_ppm_per_ms=drift, wander_ppm=wander, wander_period_us=150,
                  steps=list(steps), start_ns=start_us * 1000)
    return laser.pulses(ticks(us=start_us + duration_us))


def syncs_of(pulses, decimation, seed=1, jitter_ps=0.0, missed=(), jumps=(), select=None,
             extra=()):
    """Sync tags of every Dth pulse; `select` overrides the choice of pulses."""
    rng = np.random.default_rng(seed)
    picked = pulses.numbers % decimation == 0 if select is None else select(pulses)
    times = pulses.times[picked].copy()
    numbers = pulses.numbers[picked]
    if jitter_ps:
        times += rng.normal(0.0, jitter_ps * TICKS_PER_NS / 1000, len(times))
    for jump in jumps:
        times = np.where(times >= ticks(us=jump["time_us"]), times + jump["jump_ns"] * TICKS_PER_NS,
                         times)
    keep = np.ones(len(times), bool)
    for miss in missed:
        first = int(np.searchsorted(times, ticks(us=miss["time_us"])))
        keep[first:first + miss["count"]] = False
    syncs = [Sync(int(math.floor(t)), int(n)) for t, n in zip(times[keep], numbers[keep])]
    for time_us in extra:
        syncs.append(Sync(ticks(us=time_us), -1))
    return sorted(syncs, key=lambda s: s.time)


def laser_scenario(name, purpose, frequency, decimation, duration_us=300, start_us=5.0,
                   base=None, seed=1, jitter_ps=20, drift=2.0, wander=2.0, steps=(),
                   missed=(), jumps=(), extra=(), rules=(), settings=None, actions=None,
                   program=True):
    pulses = pulses_of(frequency, duration_us, start_us, drift, wander, steps)
    syncs = syncs_of(pulses, decimation, seed, jitter_ps, missed, jumps, extra=extra)
    first = syncs[0].time
    scenario = Scenario(name, purpose, base=(first - 4 * TICKS_PER_US) if base is None else base,
                        rules=list(rules))
    scenario.period_ticks = TICKS_PER_US / frequency
    if program:
        scenario.program(decimation, **(settings or {}))
    scenario.deliver(syncs, actions)
    scenario.finish()
    return scenario


def build_scenarios():
    scenarios = []
    add = scenarios.append
    locked_once = ["lock_once", "truth"]

    # lasers across the range, with drift, wander and a period step
    for frequency, decimation in ((1, 1), (80, 64), (250, 200)):
        duration = 400 if frequency > 1 else 600
        add(laser_scenario(
            f"laser_{frequency}mhz_drift_and_period_step",
            f"{frequency} MHz, D = {decimation}, 2 ppm/ms drift, wander and a 20 ppm period step",
            frequency, decimation, duration_us=duration, drift=2.0,
            steps=[{"time_us": duration / 2, "period_ppm": 20.0}], rules=locked_once))

    # the band edges and just outside them
    for frequency, decimation, where in ((80, 48, "low"), (80, 96, "high"), (250, 150, "low"),
                                         (250, 300, "high")):
        add(laser_scenario(
            f"band_edge_{where}_{frequency}mhz_d{decimation}",
            f"D x T exactly at the {where} band edge, no jitter or drift",
            frequency, decimation, duration_us=150, jitter_ps=0, drift=0.0, wander=0.0,
            rules=locked_once))
    for frequency, decimation, where, factor in ((80, 48, "low", 1 / 1.0002),
                                                 (80, 96, "high", 1.0002)):
        add(laser_scenario(
            f"band_inside_{where}_{frequency}mhz_d{decimation}",
            f"D x T 0.02 % inside the {where} band edge, with jitter",
            frequency * factor, decimation, duration_us=150, jitter_ps=20, drift=0.0,
            rules=locked_once))
        add(laser_scenario(
            f"band_outside_{where}_{frequency}mhz_d{decimation}",
            f"D x T 0.02 % outside the {where} band edge: band error, no interval",
            frequency / factor, decimation, duration_us=150, jitter_ps=0, drift=0.0,
            wander=0.0, rules=["no_lock", "band_error"]))
    for decimation in (0, 301):
        add(out_of_range(decimation))

    # missed syncs, spurious syncs, phase jumps and holdover
    add(laser_scenario(
        "sync_missing_flag_80mhz", "HOLDOVER is shown only once syncs stop for four gaps",
        80, 64, duration_us=150, rules=locked_once + ["no_holdover_while_arriving"]))
    add(laser_scenario(
        "two_missed_syncs_80mhz", "two consecutive sync tags lost: one chord of 3 D, lock kept",
        80, 64, duration_us=200, missed=[{"time_us": 120, "count": 2}],
        rules=locked_once + ["span_3d"]))
    add(laser_scenario(
        "spurious_sync_80mhz", "an extra sync tag half way through a gap, lock kept",
        80, 64, duration_us=200, extra=[120.3], rules=locked_once + ["spurious"]))
    add(laser_scenario(
        "sync_phase_jump_80mhz", "a 5 ns sync phase jump: lock lost, new epoch, indices rise",
        80, 64, duration_us=250, jumps=[{"time_us": 100, "jump_ns": 5.0}],
        rules=["relock", "truth", "monotonic"]))
    add(laser_scenario(
        "holdover_within_window_80mhz", "a 40 us sync outage inside the continuity window",
        80, 64, duration_us=250, missed=[{"time_us": 100, "count": 50}],
        rules=locked_once + ["holdover_kept", "holdover_shown"]))
    add(laser_scenario(
        "holdover_beyond_window_80mhz", "a 120 us sync outage beyond the continuity window",
        80, 64, duration_us=350, missed=[{"time_us": 100, "count": 150}],
        rules=["relock", "truth", "monotonic", "holdover_shown"]))

    # holdovers against the 2^17-period limit, inside the widest window
    for name, periods, outcome in (("long_holdover_kept_250mhz", 500, "kept"),
                                   ("long_holdover_lost_250mhz", 875, "lost"),
                                   ("holdover_below_limit_250mhz", 645, "kept"),
                                   ("holdover_above_limit_250mhz", 665, "lost")):
        add(long_holdover(name, periods, outcome))
    add(laser_scenario(
        "time_wrap_250mhz", "the 32-bit tick time wraps while the loop is locked",
        250, 160, duration_us=250, start_us=(1 << 32) / TICKS_PER_US - 120.0,
        rules=locked_once))

    # long darks, judged by their real length
    add(dark("dark_wrap_plus_10_syncs_reset_values", WRAP_LASER_MHZ, WRAP_SYNCS + 10,
             f"{WRAP_LASER_MHZ} MHz, D = 64, every register at its reset value, dark for 5,253 "
             f"sync periods (2^32 ticks and 10 sync periods, 4.2 ms) 30 us after lock: "
             f"HOLDOVERS 1, UNLOCKS 1, EPOCHS 2, indices go on from the last one",
             program=False))
    add(dark("dark_1840us_80mhz", 80, 2300,
             "80 MHz, D = 64, dark for 2,300 sync periods (1,884,160,000 ticks, between "
             "3 x 2^29 and 2^31, where the stale flag and the gap both decide): a holdover "
             "that loses lock"))
    add(dark("dark_3ms_80mhz", 80, 3750,
             "80 MHz, D = 64, dark for 3,750 sync periods (3,072,000,000 ticks, between 2^31 "
             "and 2^32, negative in 32 bits): a holdover that loses lock, no spurious sync"))
    add(dark("dark_wrap_plus_1200us_80mhz", 80, 6750,
             "80 MHz, D = 64, dark for 6,750 sync periods (2^32 ticks and 1.21 ms, 5.4 ms), "
             "beyond the window either way: a holdover that loses lock"))
    add(dark("dark_two_wraps_plus_3_syncs", WRAP_LASER_MHZ, 2 * WRAP_SYNCS + 3,
             f"{WRAP_LASER_MHZ} MHz, D = 64, dark for 10,489 sync periods (2 x 2^32 ticks and "
             f"3 sync periods, 8.4 ms), which 32-bit times give as two missed syncs: "
             f"a holdover that loses lock"))
    add(dark_in_acquisition())
    add(laser_scenario(
        "holdover_top_of_window_kept_80mhz",
        "80 MHz, D = 64, CONTINUITY written to 2^32 - 1 and stored as 2^30 ticks, an outage "
        "of 1,310 sync periods (1,073,152,000 ticks, 0.72 sync periods below 2^30, 83,840 "
        "pulses): holdover kept, numbering goes on",
        80, 64, duration_us=100 - 5 + 1310 * 0.8 + 60, jitter_ps=1, drift=0.0, wander=0.0,
        missed=[{"time_us": 100, "count": 1309}], settings={"continuity": MASK32},
        rules=["window_holdover_kept", "holdover_shown"]))
    add(laser_scenario(
        "holdover_top_of_window_lost_80mhz",
        "the same with an outage of 1,311 sync periods (1,073,971,200 ticks, 0.28 sync "
        "periods above 2^30): lock lost, new epoch, indices go on from the last one",
        80, 64, duration_us=100 - 5 + 1311 * 0.8 + 60, jitter_ps=1, drift=0.0, wander=0.0,
        missed=[{"time_us": 100, "count": 1310}], settings={"continuity": MASK32},
        rules=["window_holdover_lost", "monotonic", "holdover_shown"]))
    add(disabled_over_wrap())
    add(random_darks_window_100us())
    add(random_darks_window_2p30())

    # C1: decimation change in flight, and a lost tag in the first gap
    add(decimation_change_in_flight())
    add(laser_scenario(
        "tag_lost_in_first_gap_d48", "the second sync tag at D = 48 is lost: no half-rate lock",
        80, 48, duration_us=150, jitter_ps=0, drift=0.0, wander=0.0,
        missed=[{"time_us": 5.7, "count": 1}], rules=locked_once + ["true_period"]))

    # registers
    add(register_access())
    add(enable_clear_and_set())
    add(laser_scenario(
        "gains_and_thresholds", "alpha 3, beta 6, lock count 8, thresholds and window set, "
        "gains changed while locked, a jump under the default limit that the lower one catches",
        80, 64, duration_us=250, jitter_ps=30,
        jumps=[{"time_us": 180, "jump_ns": 1.5}],
        settings={"alpha": 3, "beta": 6, "lock_count": 8, "lock_threshold": 300,
                  "jump_threshold": 1200, "continuity": 60 * TICKS_PER_US},
        actions={60: [lambda s: s.write(GAIN, 0x501)]},
        rules=["relock", "truth", "monotonic"]))
    add(reset_in_traffic())

    # high gains at the shortest sync gap
    for alpha, beta, decimation, jitter, step in ((5, 11, 48, 5, 1.0), (9, 15, 150, 1, 0.0),
                                                  (15, 15, 1, 2, 0.5), (6, 0, 120, 5, 0.0)):
        add(high_gains(alpha, beta, decimation, jitter, step))
    return scenarios


def high_gains(alpha, beta, decimation, jitter, step):
    """Syncs 0.6 us apart, so frames bring them back to back and every update must fit
    its 48 cycles. Two lost tags give a chord of 3 D, which sorts longest, and eight
    give a holdover. Both losses are placed so that the tag after them is the first of
    a back-to-back pair."""
    frequency = TICKS_PER_US * decimation / (BAND_LOW + BAND_MARGIN)
    jumps = [{"time_us": 30, "jump_ns": step}] if step else ()
    return laser_scenario(
        f"high_gains_{alpha}_{beta}_d{decimation}",
        f"alpha {alpha}, beta {beta} at {frequency:.2f} MHz, D = {decimation}, D x T at the "
        f"low band edge, a 3 D chord and a holdover",
        frequency, decimation, duration_us=120, jitter_ps=jitter, drift=0.5, wander=0.5,
        jumps=jumps, missed=[{"time_us": 54.7, "count": 2}, {"time_us": 81.0, "count": 8}],
        settings={"alpha": alpha, "beta": beta},
        rules=["lock_once", "truth", "monotonic", "span_3d", "holdover_kept", "holdover_shown",
               "update_budget"])


def long_holdover(name, periods, outcome):
    """One outage of `periods` sync periods at 250 MHz, D = 200. CONTINUITY is written
    to 2 ms and stores 2^30 ticks (1.05 ms), still above every outage here. Jitter and
    drift are kept low, so that the coasted phase stays well inside the 1,024-tick jump
    limit and only the 2^17-period limit can decide the outcome."""
    pulses = periods * 200
    outage_us = pulses / 250
    change = pulses - HOLDOVER_LIMIT
    sign = "+" if change > 0 else "-"
    if outcome == "kept":
        result = "holdover kept, numbering goes on"
        rules = ["long_holdover_kept", "holdover_shown"]
    else:
        result = "lock lost, new epoch, indices go on from the last one"
        rules = ["long_holdover_lost", "monotonic", "holdover_shown"]
    purpose = (f"a {outage_us:.0f} us outage of {pulses:,} pulses (2^17 {sign} {abs(change):,}), "
               f"CONTINUITY written to 2 ms and stored as 2^30 ticks: {result}")
    return laser_scenario(
        name, purpose, 250, 200, duration_us=outage_us + 160, jitter_ps=1, drift=0.2, wander=0.2,
        missed=[{"time_us": 100, "count": periods - 1}],
        settings={"continuity": 2000 * TICKS_PER_US}, rules=rules)


def dark(name, frequency, periods, purpose, program=True):
    """Locked at D = 64 by about 22 us, dark for `periods` sync periods from 52 us, then
    back unchanged for 50 us, which is some 30 us after the new lock."""
    sync_us = 64 / frequency
    return laser_scenario(
        name, purpose, frequency, 64, duration_us=DARK_US - 5 + periods * sync_us + 50,
        drift=0.0, wander=0.0, missed=[{"time_us": DARK_US, "count": periods - 1}],
        rules=["dark_lost", "truth", "monotonic", "holdover_shown"], program=program)


def dark_in_acquisition():
    """Three in-band gaps, then a dark of one wrap and one sync period. Modulo 2^32 the
    dark is the fourth consistent gap, but it counts as 2^32 - 1 ticks, so acquisition
    starts again from the tag after it."""
    return laser_scenario(
        "dark_in_acquisition_wrap_plus_1_sync",
        f"{WRAP_LASER_MHZ} MHz, D = 64, three gaps, then dark for 5,244 sync periods (2^32 ticks "
        f"and one sync period) during acquisition: four more gaps before TRACK, lock with "
        f"the 20th tag after the dark",
        WRAP_LASER_MHZ, 64, duration_us=3.5 * 0.8 + (WRAP_SYNCS + 1) * 0.8 + 60, drift=0.0,
        wander=0.0, missed=[{"time_us": 5.0 + 3.5 * 0.8, "count": WRAP_SYNCS}],
        rules=["acquired_after_dark", "truth"])


def disabled_over_wrap():
    """Locked, then CONTROL.enable cleared while the laser runs on, and set again so that
    the first tag taken comes 5,253 sync periods after the last one."""
    pulses = pulses_of(WRAP_LASER_MHZ, DARK_US - 5 + (WRAP_SYNCS + 10) * 0.8 + 50, drift=0.0,
                       wander=0.0)
    syncs = syncs_of(pulses, 64, jitter_ps=20)
    scenario = Scenario(
        "disabled_wrap_plus_10_syncs",
        f"{WRAP_LASER_MHZ} MHz, D = 64, CONTROL.enable clear for 5,253 sync periods (2^32 ticks "
        f"and 10 sync periods) while tags keep coming: a holdover that loses lock",
        base=syncs[0].time - 4 * TICKS_PER_US, rules=["dark_lost", "truth", "monotonic"])
    scenario.period_ticks = TICKS_PER_US / WRAP_LASER_MHZ
    scenario.program(64)
    disable = min(i for i, s in enumerate(syncs) if s.time >= ticks(us=DARK_US))
    scenario.deliver(syncs, {
        disable: [lambda s: s.write(CONTROL, 0)],
        disable + WRAP_SYNCS + 9: [lambda s: s.write(CONTROL, 1)],
    })
    scenario.finish()
    return scenario


# Random darks. Lengths are in sync periods of the wrap laser, where 100 us is 124.997
# sync periods, 2^29 ticks 655.375, 2^30 1,310.75, 3 x 2^29 1,966.125 and 2^31 2,621.5.
SYNC_TICKS = (1 << 32) / WRAP_SYNCS
WINDOW_BELOW, WINDOW_ABOVE = (121, 124), (126, 129)
TOP_BELOW, TOP_ABOVE = (1307, 1310), (1311, 1314)
HALF_TOP = (650, 660)
UNIFORM = (4, 3 * WRAP_SYNCS)
UNIFORM_KEPT = (4, 1306)

# A tag reaches the engine 2 to 3 us after its time, and the coarse compare can see the
# flag's lower edge 1 us early. A dark must end 5 sync periods short of 3 x 2^29 to be
# sure that the flag stays clear.
FLAG_LOW_BELOW, FLAG_LOW_ABOVE = (1956, 1960), (1967, 1971)
FLAG_HIGH_BELOW, FLAG_HIGH_ABOVE = (2617, 2621), (2622, 2626)

# tb_dpll stops at a stimulus record beyond this cycle
BENCH_CYCLES = 5_000_000
LEAD_TAGS = 30

# Further tags after the one that ended the last dark, by what that dark left behind and
# the state the next dark must start in. A restart reaches TRACK with its fourth gap and
# LOCKED with its 20th, a holdover kept in TRACK locks 16 gaps later. The period rings
# for some 20 sync periods after acquisition or a coast, and a dark that will be kept
# waits for part of that, or its coast could end in a phase jump.
TAGS_BETWEEN = {
    ("restart", ACQUIRE): (0, 3), ("restart", TRACK): (4, 19), ("restart", LOCKED): (20, 40),
    ("track", TRACK): (0, 15), ("track", LOCKED): (16, 40), ("locked", LOCKED): (0, 30),
}
TAGS_BEFORE_KEPT = {
    ("restart", TRACK): (14, 19), ("restart", LOCKED): (30, 50), ("track", TRACK): (12, 15),
    ("track", LOCKED): (24, 40), ("locked", LOCKED): (24, 40),
}
STATE_NAMES = {ACQUIRE: "ACQUIRE", TRACK: "TRACK", LOCKED: "LOCKED"}


def wraps(count, sign):
    """k x 2^32 ticks and one to four sync periods more or less."""
    ends = (count * WRAP_SYNCS + sign, count * WRAP_SYNCS + 4 * sign)
    return (min(ends), max(ends))


@dataclass
class Dark:
    label: str
    periods: int
    state: int              # the state the plan starts it in
    before: Sync            # last tag before the dark
    after: Sync             # first tag after it
    model_state: int        # the reference's state at its start


def dark_result(state, periods, window):
    if state == ACQUIRE:
        return "restart"
    if periods * SYNC_TICKS > window or periods * 64 > HOLDOVER_LIMIT:
        return "restart"
    return "track" if state == TRACK else "locked"


def random_darks(name, seed, items, raise_window=False):
    """Lock on a lead of 30 tags, then every dark of `items` in a random order, each
    started in its state by the number of tags before it. An item is (label, range of
    sync periods, state[, further tags]) or a list of (label, range) for a train of darks
    in ACQUIRE one tag apart. With `raise_window`, a random CONTINUITY above 2^30 is
    written after the 26th tag."""
    rng = np.random.default_rng(seed)
    continuity = int(rng.integers(CONTINUITY_MAX + 1, 1 << 32)) if raise_window else None
    window = CONTINUITY_MAX if raise_window else RESET_VALUES[CONTINUITY]
    drawn = []
    for item in items:
        parts = item if isinstance(item, list) else [item[:2]]
        drawn.append([(label, int(rng.integers(low, high + 1))) for label, (low, high) in parts])
    states = [ACQUIRE if isinstance(item, list) else item[2] for item in items]

    # an order in which every dark can start in its state
    for _ in range(1000):
        order = [int(n) for n in rng.permutation(len(items))]
        mode = "locked"
        for position in order:
            if (mode, states[position]) not in TAGS_BETWEEN:
                break
            mode = dark_result(states[position], drawn[position][-1][1], window)
        else:
            break
    else:
        raise SystemExit(f"{name}: no order starts every dark in its state")

    # tag ordinals, one per sync period
    ordinals = list(range(LEAD_TAGS))
    plan = []
    mode = "locked"
    for position in order:
        item, state = items[position], states[position]
        for part, (label, periods) in enumerate(drawn[position]):
            if part:
                further = 0
            elif not isinstance(item, list) and len(item) > 3:
                further = item[3]
            else:
                kept = dark_result(state, periods, window) != "restart"
                low, high = (TAGS_BEFORE_KEPT if kept else TAGS_BETWEEN)[(mode, state)]
                further = int(rng.integers(low, high + 1))
            ordinals += range(ordinals[-1] + 1, ordinals[-1] + 1 + further)
            plan.append((label, periods, state, len(ordinals) - 1))
            ordinals.append(ordinals[-1] + periods)
        mode = dark_result(state, drawn[position][-1][1], window)
    ordinals += range(ordinals[-1] + 1, ordinals[-1] + 1 + LEAD_TAGS)

    pulses = pulses_of(WRAP_LASER_MHZ, (ordinals[-1] + 2) * SYNC_TICKS / TICKS_PER_US,
                       drift=0.01, wander=0.0)
    every = syncs_of(pulses, 64, seed, jitter_ps=1)
    syncs = [every[ordinal] for ordinal in ordinals]
    if any(sync.number != 64 * ordinal for sync, ordinal in zip(syncs, ordinals)):
        raise SystemExit(f"{name}: sync tags out of order")

    scenario = Scenario(name, "", base=syncs[0].time - 4 * TICKS_PER_US, rules=["random_darks"])
    scenario.period_ticks = TICKS_PER_US / WRAP_LASER_MHZ
    scenario.window_from = (26, window) if raise_window else None
    scenario.darks = []
    actions = {25: [lambda s: s.write(CONTINUITY, continuity)]} if raise_window else None
    begin = 0
    for label, periods, state, before in plan:
        scenario.deliver(syncs[begin:before + 1], actions if begin == 0 else None)
        scenario.darks.append(Dark(label, periods, state, syncs[before], syncs[before + 1],
                                   scenario.model.state))
        begin = before + 1
    scenario.deliver(syncs[begin:])
    scenario.finish()
    if scenario.records[-1][0] >= BENCH_CYCLES:
        raise SystemExit(f"{name}: the stimulus runs to cycle {scenario.records[-1][0]:,}, "
                         f"beyond the bench's {BENCH_CYCLES:,}")
    scenario.purpose = darks_summary(scenario, window)
    return scenario


def darks_summary(scenario, window):
    outcome = page_outcome(scenario)
    darks = scenario.darks
    states = ", ".join(f"{STATE_NAMES[state]} {sum(d.state == state for d in darks)}"
                       for state in (LOCKED, TRACK, ACQUIRE))
    labels = {}
    for dark in darks:
        labels[dark.label] = labels.get(dark.label, 0) + 1
    lengths = ", ".join(f"{label} {count}" for label, count in labels.items())
    results = [outcome.results[id(d.after)] for d in darks]
    window_text = "100 us" if window == RESET_VALUES[CONTINUITY] else "2^30-tick"
    return (f"{len(darks)} darks ({states}) at {WRAP_LASER_MHZ} MHz, D = 64, {window_text} "
            f"window. Lengths: {lengths}. By the page's rules {results.count('kept')} are kept, "
            f"{results.count('lost')} lost and {results.count('acquisition')} in acquisition, "
            f"BAND_ERRORS reads {outcome.counters['band_errors']}, and the first tag after "
            f"{len(back_to_back(scenario))} of them has another right behind it")


def back_to_back(scenario):
    """Darks whose first tag has the next one queued right behind it."""
    following = {id(a): b for a, b in zip(scenario.syncs, scenario.syncs[1:])}
    return [dark for dark in scenario.darks if id(dark.after) in following
            and following[id(dark.after)].cycle - dark.after.cycle <= 1]


def random_darks_window_100us():
    return random_darks("random_darks_window_100us", 11, [
        ("100 us window", WINDOW_BELOW, LOCKED), ("100 us window", WINDOW_BELOW, TRACK),
        ("100 us window", WINDOW_ABOVE, LOCKED), ("100 us window", WINDOW_ABOVE, TRACK),
        ("2^30", TOP_BELOW, LOCKED), ("3 x 2^29", FLAG_LOW_ABOVE, LOCKED),
        ("2^31", FLAG_HIGH_BELOW, TRACK), ("k x 2^32", wraps(3, 1), LOCKED),
        ("k x 2^32", wraps(2, -1), LOCKED), ("uniform", UNIFORM, LOCKED),
        ("uniform", UNIFORM, TRACK),
        # Modulo 2^32 this dark is the fourth consistent gap of its run.
        ("k x 2^32", (WRAP_SYNCS + 1, WRAP_SYNCS + 1), ACQUIRE, 3),
        # Every gap counts as 2^32 - 1, so the fourth one ends the run out of the band.
        [("2^30", TOP_ABOVE), ("3 x 2^29", FLAG_LOW_BELOW), ("2^31", FLAG_HIGH_ABOVE),
         ("k x 2^32", wraps(1, -1))],
    ])


def random_darks_window_2p30():
    return random_darks("random_darks_window_2p30", 12, [
        ("2^30 window top", TOP_BELOW, LOCKED), ("2^30 window top", TOP_BELOW, TRACK),
        ("2^30 window top", TOP_ABOVE, LOCKED), ("2^30 window top", TOP_ABOVE, TRACK),
        ("2^29", HALF_TOP, LOCKED), ("uniform below 2^30", UNIFORM_KEPT, LOCKED),
        ("uniform below 2^30", UNIFORM_KEPT, TRACK), ("uniform below 2^30", UNIFORM_KEPT, ACQUIRE),
        ("3 x 2^29", FLAG_LOW_BELOW, LOCKED), ("2^31", FLAG_HIGH_ABOVE, LOCKED),
        ("k x 2^32", wraps(1, 1), LOCKED), ("k x 2^32", wraps(2, 1), LOCKED),
        ("k x 2^32", wraps(3, -1), LOCKED), ("uniform", UNIFORM, LOCKED),
        # The last gap is short of 2^30 and breaks the run of three that count as 2^32 - 1.
        [("2^31", FLAG_HIGH_BELOW), ("3 x 2^29", FLAG_LOW_ABOVE), ("2^30", TOP_ABOVE),
         ("2^30", TOP_BELOW)],
    ], raise_window=True)


def out_of_range(decimation):
    pulses = pulses_of(80, 60)
    syncs = syncs_of(pulses, 64)
    scenario = Scenario(f"decimation_{decimation}_out_of_range",
                        f"D = {decimation} is a band error at once and every sync is ignored",
                        base=syncs[0].time - 4 * TICKS_PER_US, rules=["no_lock", "band_error"])
    scenario.program(decimation)
    scenario.cycle += DIVIDE_CYCLES
    scenario.read(STATUS, 1 << 3, 1 << 3)
    scenario.deliver(syncs)
    scenario.finish()
    return scenario


def decimation_change_in_flight():
    """D written from 48 to 96 while unlocked, 16 syncs at the old D still in flight.

    Eight are discarded, the next eight acquire a period of half the true one, and the
    gaps of 192 pulses that follow pass as single missed syncs with no error until the
    third one drops the loop back to acquisition."""
    pulses = pulses_of(80, 200, drift=0.0, wander=0.0)
    written_after = 5
    switch_number = 48 * (written_after + 16)

    def select(p):
        return np.where(p.numbers <= switch_number, p.numbers % 48 == 0,
                        (p.numbers - switch_number) % 96 == 0)

    syncs = syncs_of(pulses, 48, select=select)
    scenario = Scenario("decimation_change_48_to_96_in_flight",
                        "D changed from 48 to 96 unlocked, 16 gaps at the old D in flight",
                        base=syncs[0].time - 4 * TICKS_PER_US,
                        rules=["lock_once", "truth", "true_period", "half_period_seen"])
    scenario.period_ticks = TICKS_PER_US / 80
    scenario.program(48)
    scenario.deliver(syncs[:written_after + 1],
                     {written_after: [lambda s: s.write(DECIMATION, 96)]})
    scenario.deliver(syncs[written_after + 1:])
    scenario.finish()
    return scenario


def register_access():
    scenario = Scenario("register_reset_values_and_fields",
                        "reset values, written fields read back, CONTINUITY stores at most "
                        "2^30, ports follow, counters clear",
                        rules=["registers"])
    for address, value in RESET_VALUES.items():
        scenario.read(address, value)
    scenario.read(STATUS, 0, 0x7)
    for address, mask in WRITE_MASKS.items():
        if address in (CONTROL, DECIMATION):
            continue
        scenario.write(address, 0xFFFFFFFF)
        scenario.read(address, CONTINUITY_MAX if address == CONTINUITY else mask)
        scenario.write(address, RESET_VALUES[address])

    # the continuity window on both sides of its top
    for value in (CONTINUITY_MAX - 1, CONTINUITY_MAX, CONTINUITY_MAX + 1):
        scenario.write(CONTINUITY, value)
        scenario.read(CONTINUITY, min(value, CONTINUITY_MAX))
    scenario.write(CONTINUITY, RESET_VALUES[CONTINUITY])
    scenario.write(CONTROL, 0x1A0)
    scenario.read(CONTROL, 0xA0)
    scenario.write(DECIMATION, 0x12345)
    scenario.read(DECIMATION, 0x2345)
    scenario.cycle += DIVIDE_CYCLES
    scenario.read(STATUS, 1 << 3, 1 << 3)
    scenario.write(DECIMATION, 80)
    scenario.read(DECIMATION, 80)
    scenario.write(CONTROL, 0x31)

    # a short locked run, then the counters are cleared through CONTROL
    pulses = pulses_of(80, 80, start_us=30.0)
    syncs = syncs_of(pulses, 80)
    scenario.deliver(syncs, {len(syncs) - 1: [lambda s: s.write(CONTROL, 0x131)]})
    scenario.finish()
    return scenario


def enable_clear_and_set():
    """Locked at D = 64, enable cleared, D = 96 written, enable set once the board has
    switched. Then D = 64 written with enable set, so eight syncs are discarded."""
    pulses = pulses_of(80, 420, drift=1.0, wander=1.0)
    first_switch = ticks(us=120)
    second_switch = ticks(us=260)

    def select(p):
        first = p.numbers[np.searchsorted(p.times, first_switch)]
        second = p.numbers[np.searchsorted(p.times, second_switch)]
        return np.where(p.times < first_switch, p.numbers % 64 == 0,
                        np.where(p.times < second_switch, (p.numbers - first) % 96 == 0,
                                 (p.numbers - second) % 64 == 0))

    syncs = syncs_of(pulses, 64, jitter_ps=20, select=select)
    scenario = Scenario("decimation_write_enable_clear_and_set",
                        "enable cleared around one decimation write and set around another",
                        base=syncs[0].time - 4 * TICKS_PER_US,
                        rules=["relock", "truth", "monotonic", "true_period"])
    scenario.period_ticks = TICKS_PER_US / 80
    scenario.program(64)
    disable = max(i for i, s in enumerate(syncs) if s.time < first_switch - ticks(us=3))
    enable = min(i for i, s in enumerate(syncs) if s.time > first_switch + ticks(us=3))
    rewrite = min(i for i, s in enumerate(syncs) if s.time > second_switch - ticks(us=4))
    scenario.deliver(syncs, {
        disable: [lambda s: s.write(CONTROL, 0)],
        enable - 1: [lambda s: s.write(DECIMATION, 96), lambda s: s.write(CONTROL, 1)],
        rewrite: [lambda s: s.write(DECIMATION, 64)],
    })
    scenario.finish()
    return scenario


def reset_in_traffic():
    """A core reset while locked, then a register write and a sync in the first cycle
    after it. The loop restarts as a new Dpll. PERIOD_HIGH, held by a PERIOD_LOW read
    before the reset, reads 0 after it."""
    pulses = pulses_of(80, 200)
    syncs = syncs_of(pulses, 64, jitter_ps=20)
    scenario = Scenario("reset_in_traffic_and_first_cycle_access",
                        "core reset while locked, programming in the first cycle after it",
                        base=syncs[0].time - 4 * TICKS_PER_US,
                        rules=["relock_after_reset", "truth"])
    scenario.period_ticks = TICKS_PER_US / 80
    scenario.program(64)
    middle = len(syncs) // 2

    def restart(s):
        s.read(PERIOD_LOW, s.model.period & MASK32)
        s.read(PERIOD_HIGH, (s.model.period >> 32) & 0xFFF)
        s.reset()
        s.program(64)
        s.read(PERIOD_HIGH, 0)

    scenario.deliver(syncs, {middle: [restart]})
    scenario.finish()
    return scenario


# results of a run

@dataclass
class RunLog:
    intervals: list = field(default_factory=list)     # (cycle, fields)
    states: list = field(default_factory=list)        # (cycle, state, locked)
    ports: list = field(default_factory=list)         # (cycle, decimation, sync_select)
    reads: list = field(default_factory=list)         # (cycle, address, data)
    unknown: list = field(default_factory=list)
    ended: bool = False


def parse_log(path):
    log = RunLog()
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split()
        if kind == "I":
            cycle, *values = fields
            log.intervals.append((int(cycle), (int(values[0], 16), int(values[1], 16),
                                               int(values[2], 16), int(values[3], 16),
                                               int(values[4]), bool(int(values[5])))))
        elif kind == "S":
            log.states.append(tuple(int(v) for v in fields))
        elif kind == "P":
            log.ports.append(tuple(int(v) for v in fields))
        elif kind == "R":
            log.reads.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16)))
        elif kind == "X":
            log.unknown.append(int(fields[0]))
        elif kind == "E":
            log.ended = True
    return log


def interval_fields(interval):
    return (interval.start_index, interval.start_time, interval.end_time, interval.reciprocal,
            interval.span, interval.new_epoch)


def epochs_of(intervals):
    groups = []
    for interval, sync in intervals:
        if interval.new_epoch or not groups:
            groups.append([])
        groups[-1].append((interval, sync))
    return groups


def check(scenario, log):
    """Every difference from the reference and every broken rule, as text."""
    errors = []
    if not log.ended:
        return ["the run did not reach its end record"]
    if log.unknown:
        errors.append(f"unknown outputs from cycle {log.unknown[0]}")

    # intervals bit for bit
    expected = [interval_fields(i) for i, _ in scenario.intervals]
    observed = [fields for _, fields in log.intervals]
    if len(observed) != len(expected):
        errors.append(f"{len(observed)} intervals, the reference publishes {len(expected)}")
    for position, (seen, want) in enumerate(zip(observed, expected)):
        if seen != want:
            names = ("start_index", "start_time", "end_time", "reciprocal", "span", "new_epoch")
            wrong = [f"{n} {s:#x} against {w:#x}" for n, s, w in zip(names, seen, want) if s != w]
            errors.append(f"interval {position}: " + ", ".join(wrong))
            break

    # publication within the update budget of its sync's arrival
    for (cycle, _), (_, sync) in zip(log.intervals, scenario.intervals):
        queued = sum(1 for s in scenario.syncs
                     if s.accepted and sync.cycle - 2 * UPDATE_CYCLES <= s.cycle < sync.cycle)
        if not 0 < cycle - sync.cycle <= UPDATE_CYCLES * (1 + queued):
            errors.append(f"interval of the sync at cycle {sync.cycle} published at {cycle}")
            break

    # states: the reference's sequence, with HOLDOVER shown only while syncs are missing
    shown = [state for _, state, _ in log.states if state != HOLDOVER]
    collapsed = [s for n, s in enumerate(shown) if n == 0 or s != shown[n - 1]]
    if not collapsed or collapsed[0] != ACQUIRE:
        collapsed.insert(0, ACQUIRE)
    if collapsed != scenario.states:
        errors.append(f"state sequence {collapsed}, the reference goes {scenario.states}")
    for cycle, state, locked in log.states:
        if state != HOLDOVER and locked != (state == LOCKED):
            errors.append(f"locked {locked} in state {state} at cycle {cycle}")
            break

    # register reads
    if len(log.reads) != len(scenario.reads):
        errors.append(f"{len(log.reads)} register reads logged of {len(scenario.reads)}")
    for (cycle, address, data), (want_address, want, mask) in zip(log.reads, scenario.reads):
        if address != want_address:
            errors.append(f"read order broken at cycle {cycle}")
            break
        if want is not None and (data & mask) != (want & mask):
            errors.append(f"register {address:#04x} reads {data & mask:#x}, "
                          f"expected {want & mask:#x} (cycle {cycle})")

    # ports
    if log.ports:
        _, decimation, select = log.ports[-1]
        if decimation != scenario.registers[DECIMATION] & 0xFFFF:
            errors.append(f"decimation port {decimation}, register {scenario.registers[DECIMATION]}")
        if select != (scenario.registers[CONTROL] >> 4) & 0xF:
            errors.append(f"sync_select port {select}")

    for rule in scenario.rules:
        errors += RULES[rule](scenario, observed, log)
    return errors


# rules, judged on the observed intervals paired with the reference's syncs

def paired(scenario, observed):
    pairs = []
    for fields, (_, sync) in zip(observed, scenario.intervals):
        pairs.append((fields, sync))
    return pairs


def rule_lock_once(scenario, observed, log):
    errors = []
    if not observed:
        errors.append("never locked")
    if scenario.model.counters.locks != 1 or scenario.model.counters.unlocks != 0:
        errors.append("the reference itself locked more than once")
    if sum(1 for f in observed if f[5]) != 1:
        errors.append("new_epoch on more or fewer than one interval")
    return errors


def rule_truth(scenario, observed, log):
    """Within an epoch the end index of every interval less its sync's true pulse
    number is one constant."""
    errors = []
    offsets = []
    for fields, sync in paired(scenario, observed):
        start_index, _, _, _, span, new_epoch = fields
        if new_epoch or not offsets:
            offsets.append(set())
        offsets[-1].add(start_index + span - sync.number)
    for number, seen in enumerate(offsets):
        if len(seen) != 1:
            errors.append(f"epoch {number}: index less true pulse number takes {sorted(seen)[:4]}")
    return errors


def rule_true_period(scenario, observed, log):
    """Each chord spans the ticks of its pulses at the true period, within 0.1 %."""
    errors = []
    for fields in observed:
        _, start, end, _, span, _ = fields
        length = ((end - start) % (1 << 48)) / 65536
        if abs(length / span / scenario.period_ticks - 1) > 1e-3:
            errors.append(f"a chord of {span} pulses is {length:.0f} ticks long")
            break
    return errors


def rule_monotonic(scenario, observed, log):
    errors = []
    reached = -1
    for fields in observed:
        start_index, _, _, _, span, new_epoch = fields
        if start_index < reached + int(new_epoch):
            errors.append(f"start index {start_index} after index {reached}")
            break
        reached = start_index + span
    return errors


def rule_relock(scenario, observed, log):
    errors = []
    epochs = sum(1 for f in observed if f[5])
    if epochs < 2:
        errors.append(f"{epochs} numbering epochs, lock was not lost and regained")
    return errors


def rule_relock_after_reset(scenario, observed, log):
    errors = []
    resets = scenario.resets[0]
    if not 0 < resets < len(observed):
        errors.append("no lock on both sides of the reset")
    elif not observed[resets][5] or observed[resets][0] >= observed[resets - 1][0]:
        errors.append("the first interval after the reset does not start a new numbering")
    return errors


def rule_no_lock(scenario, observed, log):
    errors = []
    if observed:
        errors.append(f"{len(observed)} intervals published outside the band")
    if any(state == LOCKED for _, state, _ in log.states):
        errors.append("LOCKED outside the band")
    return errors


def rule_band_error(scenario, observed, log):
    flagged = [data for _, address, data in log.reads if address == STATUS and data & 8]
    return [] if flagged else ["STATUS never showed the band error"]


def rule_span_3d(scenario, observed, log):
    decimation = scenario.registers[DECIMATION]
    spans = [f[4] for f in observed]
    if spans.count(3 * decimation) != 1 or scenario.model.counters.missed_syncs != 2:
        return [f"spans {sorted(set(spans))}, one chord of 3 D expected"]
    return []


def rule_spurious(scenario, observed, log):
    if scenario.model.counters.spurious_syncs != 1:
        return ["the reference did not see the spurious sync"]
    return []


def rule_holdover_kept(scenario, observed, log):
    errors = []
    jumps = [(a, b) for a, b in zip(observed, observed[1:]) if b[0] != a[0] + a[4]]
    if len(jumps) != 1 or scenario.model.counters.holdovers != 1:
        errors.append(f"{len(jumps)} gaps in the interval chain, one holdover expected")
    return errors


# The rules from here to rule_acquired_after_dark pair each observed interval with a
# sync tag by time, not with the reference's intervals, so they judge the RTL against
# the holdover and acquisition rules themselves.

def real_syncs(scenario):
    return [sync for sync in scenario.syncs if sync.accepted and sync.number >= 0]


def synced_intervals(scenario, observed):
    """(fields, sync) for every observed interval, or None where no sync tag lies within
    a quarter sync period of its end. End times wrap every 2^32 ticks, so each interval
    takes the first tag after the previous one's whose 32-bit time fits."""
    real = real_syncs(scenario)
    quarter = scenario.registers[DECIMATION] * scenario.period_ticks / 4
    pairs = []
    position = 0
    for fields in observed:
        end = fields[2] >> 16
        while position < len(real) and \
                abs(((real[position].time - end + (1 << 31)) & MASK32) - (1 << 31)) > quarter:
            position += 1
        if position == len(real):
            return None
        pairs.append((fields, real[position]))
        position += 1
    return pairs


def outage_of(scenario):
    """The last sync tag before the longest outage and the first one after it."""
    real = real_syncs(scenario)
    return max(zip(real, real[1:]), key=lambda pair: pair[1].number - pair[0].number)


def counter_read(log, name):
    address = COUNTER_BASE + 4 * COUNTER_NAMES.index(name)
    values = [data for _, read, data in log.reads if read == address]
    return values[-1] if values else None


def outage_errors(scenario, kept, by_window=False):
    """The case must test the limit it is meant for: its outage lies on the intended
    side of 2^17 periods (or of the stored window) and inside the other limit, and the
    reference coasts to well inside the jump limit."""
    errors = []
    before, after = outage_of(scenario)
    pulses = after.number - before.number
    length = after.time - before.time
    window = scenario.registers[CONTINUITY]
    if by_window:
        if (length <= window) != kept:
            errors.append(f"the outage of {length:,} ticks is on the wrong side of the "
                          f"{window:,}-tick window")
        if abs(length - window) < scenario.registers[DECIMATION] * scenario.period_ticks / 4:
            errors.append("the outage ends within a quarter sync period of the window")
        if pulses > HOLDOVER_LIMIT:
            errors.append(f"the outage of {pulses} pulses is beyond 2^17")
    else:
        if (pulses <= HOLDOVER_LIMIT) != kept:
            errors.append(f"the outage of {pulses} pulses is on the wrong side of 2^17")
        if length > window:
            errors.append("the outage is beyond the continuity window")
    limit = min(scenario.registers[JUMP_THRESHOLD] << 16, round(scenario.period_ticks * 2 ** 14))
    if after.coasted is None:
        errors.append("the reference did not coast over the outage")
    elif 2 * abs(after.coasted) > limit:
        errors.append(f"the coasted phase error {after.coasted} is not well inside the jump limit")
    return errors


def expect_counters(log, **values):
    errors = []
    for name, value in values.items():
        seen = counter_read(log, name)
        if seen != value:
            errors.append(f"{name.upper()} reads {seen}, the rule gives {value}")
    return errors


def kept_errors(scenario, observed, log):
    """Lock and numbering kept over the outage, no interval across it."""
    errors = []
    _, after = outage_of(scenario)
    pairs = synced_intervals(scenario, observed)
    if pairs is None:
        return ["an interval ends away from every sync tag"]
    if sum(1 for fields in observed if fields[5]) != 1:
        errors.append("lock was not kept: more or fewer than one new_epoch")
    if any(sync is after for _, sync in pairs):
        errors.append("an interval spans the outage")
    offsets = {fields[0] + fields[4] - sync.number for fields, sync in pairs}
    if len(offsets) != 1:
        errors.append(f"index less true pulse number takes {sorted(offsets)[:4]} over the outage")
    if sum(1 for _, sync in pairs if sync.time > after.time) < 20:
        errors.append("fewer than 20 intervals after the outage")
    errors += expect_counters(log, holdovers=1, unlocks=0, phase_jumps=0, epochs=1)
    return errors


def relock_errors(scenario, pairs):
    """Lock lost at the outage and regained. Acquisition restarts from the first sync tag
    after the outage and ends four tags later, and that tag takes the last index reached
    before the outage plus one."""
    errors = []
    before, after = outage_of(scenario)
    starts = [n for n, (fields, _) in enumerate(pairs) if fields[5]]
    if len(starts) != 2:
        return [f"{len(starts)} numbering epochs, lock was not lost and regained once"]
    first, second = pairs[:starts[1]], pairs[starts[1]:]
    if first[-1][1] is not before or second[0][1].time <= after.time:
        errors.append("the first epoch does not end at the outage")
    offsets = [{fields[0] + fields[4] - sync.number for fields, sync in epoch}
               for epoch in (first, second)]
    if any(len(seen) != 1 for seen in offsets):
        errors.append(f"index less true pulse number takes {[sorted(s)[:3] for s in offsets]}")
    last = first[-1][0][0] + first[-1][0][4]
    real = real_syncs(scenario)
    if real.index(after) + 4 >= len(real):
        return errors + ["the run ends before acquisition could end"]
    acquired = real[real.index(after) + 4]
    index = acquired.number + min(offsets[1])
    if index != last + 1:
        errors.append(f"acquisition took index {index}, the last index reached was {last}")
    if not 0 < second[0][0][0] - last < HOLDOVER_LIMIT:
        errors.append(f"the new epoch starts at {second[0][0][0]} after index {last}")
    return errors


def lost_errors(scenario, observed, log):
    pairs = synced_intervals(scenario, observed)
    if pairs is None:
        return ["an interval ends away from every sync tag"]
    errors = expect_counters(log, holdovers=1, unlocks=1, phase_jumps=0, locks=2, epochs=2)
    return errors + relock_errors(scenario, pairs)


def rule_long_holdover_kept(scenario, observed, log):
    """Lock and numbering kept over a holdover of at most 2^17 periods."""
    return outage_errors(scenario, kept=True) + kept_errors(scenario, observed, log)


def rule_long_holdover_lost(scenario, observed, log):
    """Lock lost over a holdover of more than 2^17 periods."""
    return outage_errors(scenario, kept=False) + lost_errors(scenario, observed, log)


def rule_window_holdover_kept(scenario, observed, log):
    """Lock and numbering kept over a holdover inside the stored window."""
    return outage_errors(scenario, kept=True, by_window=True) + kept_errors(scenario, observed, log)


def rule_window_holdover_lost(scenario, observed, log):
    """Lock lost over a holdover just beyond the stored window."""
    return outage_errors(scenario, kept=False, by_window=True) + lost_errors(scenario, observed, log)


def rule_dark_lost(scenario, observed, log):
    """A dark beyond the stale flag's lower edge (3 x 2^29 ticks) is a holdover beyond the
    window, wherever its length falls against the 2^32-tick wrap: no spurious sync, no
    missed sync and no coast."""
    errors = []
    before, after = outage_of(scenario)
    if after.time - before.time < 3 << 29:
        errors.append("the dark is shorter than 3 x 2^29 ticks")
    errors += expect_counters(log, spurious_syncs=0, missed_syncs=0)
    return errors + lost_errors(scenario, observed, log)


def rule_acquired_after_dark(scenario, observed, log):
    """A dark in ACQUIRE counts as a gap of 2^32 - 1 ticks, so acquisition takes four
    more gaps and lock comes with the 20th tag past the dark. The case only means
    something if the gaps up to the dark, taken modulo 2^32, are four consistent ones."""
    errors = []
    _, after = outage_of(scenario)
    real = real_syncs(scenario)
    first = real.index(after)
    gaps = [b.time - a.time for a, b in zip(real[:first], real[1:first + 1])]
    if len(gaps) != 4:
        return [f"{len(gaps)} gaps up to the dark, the case needs four"]
    if gaps[-1] < 1 << 30:
        errors.append("the dark is shorter than 2^30 ticks")
    gaps[-1] &= MASK32
    if any(abs(b - a) > a >> 4 for a, b in zip(gaps, gaps[1:])):
        errors.append(f"the gaps up to the dark modulo 2^32 are {gaps}, not four consistent ones")
    pairs = synced_intervals(scenario, observed)
    if not pairs:
        return errors + ["no interval, or one that ends away from every sync tag"]
    locked_at = real.index(pairs[0][1]) - first
    if locked_at != 4 + 16:
        errors.append(f"lock with the tag {locked_at} after the dark, the rule gives 20")
    errors += expect_counters(log, locks=1, unlocks=0, holdovers=0, band_errors=0, epochs=1)
    return errors


def rule_holdover_shown(scenario, observed, log):
    inside = [state for _, state, _ in log.states[:-1]]
    if HOLDOVER not in inside:
        return ["the outage was never shown as HOLDOVER"]
    return []


def rule_no_holdover_while_arriving(scenario, observed, log):
    """Sync missing needs four predicted gaps without a sync, so a loop fed every
    gap never shows HOLDOVER until the syncs stop."""
    last = max(s.cycle for s in scenario.syncs)
    shown = [cycle for cycle, state, _ in log.states if state == HOLDOVER and cycle <= last]
    if shown:
        return [f"HOLDOVER shown at cycle {shown[0]} while sync tags kept arriving"]
    return []


def rule_half_period_seen(scenario, observed, log):
    """The reference did take the half period, so the case tests what it should."""
    if scenario.states.count(TRACK) < 3:
        return ["the in-flight gaps never reached TRACK, the case does not test C1"]
    return []


def rule_update_budget(scenario, observed, log):
    """Each accepted sync tag holds the engine for at most 48 cycles from its arrival or
    from the end of the tag before it, whichever is later, and its interval is out by
    then."""
    accepted = [sync for sync in scenario.syncs if sync.accepted]
    free = 0
    for sync in accepted:
        free = max(free, sync.cycle) + UPDATE_CYCLES
        if 0 <= sync.interval < len(log.intervals) and log.intervals[sync.interval][0] > free:
            late = log.intervals[sync.interval][0] - free
            return [f"interval of the sync at cycle {sync.cycle} {late} cycles over the budget"]

    # The longest updates, after lost tags, only test the budget with a tag right behind.
    decimation = scenario.registers[DECIMATION]
    for before, sync, after in zip(accepted, accepted[1:], accepted[2:]):
        if before.number >= 0 and sync.number - before.number > 2 * decimation \
                and after.cycle - sync.cycle > 1:
            return [f"no tag queued behind the update after lost tags at cycle {sync.cycle}"]
    return []


@dataclass
class PageOutcome:
    counters: dict
    intervals: list         # (sync, start index, span, new_epoch)
    states: dict            # id of a sync -> the state before it
    results: dict           # id of a sync after a dark -> kept, lost or acquisition


def page_outcome(scenario):
    """What the rules of the page give for the accepted tags of a random-darks case, from
    their times and true pulse numbers alone. Every gap in these cases is one sync period
    or a dark of four or more, and every single gap is a good one."""
    decimation = scenario.registers[DECIMATION]
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    outcome = PageOutcome(counters, [], {}, {})
    state, last, previous, run = ACQUIRE, None, None, 0
    reference, index, next_index, good, pending = None, 0, 0, 0, True
    for position, sync in enumerate(scenario.syncs):
        outcome.states[id(sync)] = state
        window = RESET_VALUES[CONTINUITY]
        if scenario.window_from and position >= scenario.window_from[0]:
            window = scenario.window_from[1]

        # acquisition: four consistent gaps, the last one in the band
        if state == ACQUIRE:
            if last is not None:
                gap = sync.time - last.time
                if gap >= 1 << 30:
                    gap = MASK32
                    outcome.results[id(sync)] = "acquisition"
                elif gap > 3 * SYNC_TICKS:
                    outcome.results[id(sync)] = "acquisition"
                consistent = previous is not None and abs(gap - previous) <= previous >> 4
                run = run + 1 if consistent else 1
                previous = gap
                if run == 4 and BAND_LOW <= gap <= BAND_HIGH:
                    state, reference, index, good = TRACK, sync, next_index, 0
                elif run == 4:
                    counters["band_errors"] += 1
                    run = 0
            last = sync
            continue

        # a single gap, published once locked
        count = (sync.number - reference.number) // decimation
        if count == 1:
            good += 1
            if state == TRACK and good >= scenario.registers[LOCK_COUNT]:
                state = LOCKED
                counters["locks"] += 1
            if state == LOCKED:
                outcome.intervals.append((sync, index, decimation, pending))
                counters["epochs"] += pending
                pending = False
            index += decimation
            next_index = index + 1
            reference = sync
            continue
        if count < 4:
            raise SystemExit(f"{scenario.name}: a gap of {count} sync periods")

        # a dark: holdover, kept inside the window and 2^17 periods
        counters["holdovers"] += 1
        if sync.time - reference.time > window or count * decimation > HOLDOVER_LIMIT:
            outcome.results[id(sync)] = "lost"
            counters["unlocks"] += state == LOCKED
            state, last, previous, run, pending = ACQUIRE, sync, None, 0, True
            continue
        outcome.results[id(sync)] = "kept"
        index += count * decimation
        next_index = index + 1
        good = 0
        reference = sync
    return outcome


def rule_random_darks(scenario, observed, log):
    """Counters, intervals and numbering as the page's rules give them from the dark
    lengths, besides the comparison with the reference."""
    errors = []
    outcome = page_outcome(scenario)

    # the case tests what it is meant to
    jump = min(scenario.registers[JUMP_THRESHOLD] << 16, round(scenario.period_ticks * 2 ** 14))
    for number, dark in enumerate(scenario.darks):
        page = outcome.states[id(dark.after)]
        if not dark.state == page == dark.model_state:
            errors.append(f"dark {number} of {dark.periods} sync periods starts in "
                          f"{STATE_NAMES[dark.state]} by plan, {STATE_NAMES[page]} by the page's "
                          f"rules and {STATE_NAMES[dark.model_state]} in the reference")
        coasted = dark.after.coasted
        if outcome.results.get(id(dark.after)) == "kept" and coasted is not None and \
                2 * abs(coasted) > jump:
            errors.append(f"dark {number} of {dark.periods} sync periods coasts to "
                          f"{coasted / 65536:.0f} ticks, not well inside the jump limit")
    good = scenario.registers[LOCK_THRESHOLD] << 16
    for sync in scenario.syncs:
        if outcome.states[id(sync)] == TRACK and id(sync) not in outcome.results and \
                sync.error is not None and abs(sync.error) > good:
            errors.append(f"the reference's error at tag {sync.number // 64} in TRACK is "
                          f"{sync.error / 65536:.0f} ticks, not a good gap")
            break
    if not back_to_back(scenario):
        errors.append("no dark ends with a tag right behind its first one")
    model = scenario.model.counters
    for name, value in outcome.counters.items():
        if getattr(model, name) != value:
            errors.append(f"the reference counts {name.upper()} {getattr(model, name)}, the "
                          f"page's rules give {value}")

    # the RTL against the page
    errors += expect_counters(log, **outcome.counters)
    if len(observed) != len(outcome.intervals):
        errors.append(f"{len(observed)} intervals, the page's rules give "
                      f"{len(outcome.intervals)}")
    for position, (fields, want) in enumerate(zip(observed, outcome.intervals)):
        sync, start, span, new_epoch = want
        distance = abs(((sync.time - (fields[2] >> 16) + (1 << 31)) & MASK32) - (1 << 31))
        if (fields[0], fields[4], fields[5]) != (start, span, new_epoch) or \
                distance > SYNC_TICKS / 4:
            errors.append(f"interval {position}: start index {fields[0]}, span {fields[4]}, "
                          f"new_epoch {int(fields[5])}, {distance} ticks from its tag, the "
                          f"page's rules give {start}, {span}, {int(new_epoch)} at tag "
                          f"{sync.number // 64}")
            break
    return errors


def rule_registers(scenario, observed, log):
    return [] if log.ports and log.ports[-1][2] == 3 else ["sync_select did not follow CONTROL"]


RULES = {
    "lock_once": rule_lock_once, "truth": rule_truth, "true_period": rule_true_period,
    "monotonic": rule_monotonic, "relock": rule_relock, "relock_after_reset": rule_relock_after_reset,
    "no_lock": rule_no_lock, "band_error": rule_band_error, "span_3d": rule_span_3d,
    "spurious": rule_spurious, "holdover_kept": rule_holdover_kept,
    "holdover_shown": rule_holdover_shown, "half_period_seen": rule_half_period_seen,
    "registers": rule_registers, "no_holdover_while_arriving": rule_no_holdover_while_arriving,
    "update_budget": rule_update_budget, "long_holdover_kept": rule_long_holdover_kept,
    "long_holdover_lost": rule_long_holdover_lost, "window_holdover_kept": rule_window_holdover_kept,
    "window_holdover_lost": rule_window_holdover_lost, "dark_lost": rule_dark_lost,
    "acquired_after_dark": rule_acquired_after_dark, "random_darks": rule_random_darks,
}


def planted(scenario):
    """One sync tag a tick late after lock, with the reference left as it was."""
    position = scenario.intervals[len(scenario.intervals) // 2][1]
    lines = scenario.stimulus().splitlines()
    for number, line in enumerate(lines):
        cycle, op, a, b = line.split()
        if int(op) == OP_SYNC and int(cycle) == position.cycle:
            lines[number] = f"{cycle} {op} {(int(a, 16) + 1) & MASK32:x} {b}"
            return "\n".join(lines) + "\n"
    raise SystemExit("planted: no sync to move")


PLANTED_CASE = "laser_80mhz_drift_and_period_step"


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
        if hasattr(scenario, "darks"):
            print(f"     {scenario.purpose}")
        for error in errors[:6]:
            print(f"     {error}")
        failed += bool(errors)
    print(f"{len(scenarios) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
