"""A whole case, from the laser to histograms and stream records."""

import copy
import json
import os
from dataclasses import dataclass, field

import numpy as np

from . import correlation, frontend, hist, lane, link, stream, truth
from .dpll import DpllConfig
from .timebase import EPOCH_MASK, ticks


def merged(base, changes):
    """`base` with the keys of `changes`, dictionaries merged key by key. A key changed
    to null is removed."""
    result = copy.deepcopy(base)
    for key, value in changes.items():
        if value is None:
            result.pop(key, None)
        elif isinstance(value, dict) and isinstance(result.get(key), dict):
            result[key] = merged(result[key], value)
        else:
            result[key] = copy.deepcopy(value)
    return result


def load(path):
    """A case file. A case may name another as its "base" and change some of its keys,
    and its "add_faults" go after the base's faults."""
    with open(path) as handle:
        case = json.load(handle)
    if "base" in case:
        base = load(os.path.join(os.path.dirname(os.path.abspath(path)), case.pop("base")))
        extra = case.pop("add_faults", [])
        case = merged(base, case)
        case["faults"] = case.get("faults", []) + extra
    return case


def frontend_case(case):
    """The case as the front end takes it. A silence of a link becomes one suppressed
    frame per microsecond, which empties a link whose frames close on time."""
    faults = []
    for fault in case.get("faults", []):
        if fault["kind"] != "silence":
            faults.append(fault)
            continue
        for step in range(int(fault["length_us"])):
            faults.append({"kind": "suppress", "link": fault["link"],
                           "time_us": fault["time_us"] + step})
    return {**case, "faults": faults}


def gate_of(window):
    if window is None:
        return correlation.Gate()
    gate = correlation.Gate(window[0], window[1])
    if len(window) == 4:
        gate.second = (window[2], window[3])
    return gate


def pair_configs(case):
    pairs = []
    for pair in case.get("correlation", {}).get("pairs", []):
        pairs.append(correlation.PairConfig(
            pair["a"], pair["b"], gate_of(pair.get("gate_a")), gate_of(pair.get("gate_b")),
            pair.get("veto"), gate_of(pair.get("gate_veto"))))
    return pairs


def holdover_wait(case):
    return ticks(us=case.get("lane", {}).get("holdover_wait_us", 20.0))


def latency_bound_written(case):
    return ticks(us=case.get("lane", {}).get("latency_bound_us", 4.0))


def latency_bound(case):
    """The latency bound that the lanes hold: LATENCY_BOUND stores at most its limit."""
    return min(latency_bound_written(case), lane.LATENCY_BOUND_LIMIT)


def lane_at_reset(case):
    """True when the testbench leaves HOLDOVER_WAIT and LATENCY_BOUND at their reset
    values, which the case then states."""
    return bool(case.get("lane", {}).get("at_reset", False))


def lane_config(case, sync_channel):
    settings = case.get("lane", {})
    return lane.LaneConfig(
        channel_delay=settings.get("channel_delay", [0] * 16),
        sync_channel=sync_channel,
        holdover_wait=holdover_wait(case),
        latency_bound=latency_bound(case))


def engine_configs(case):
    """Correlation engine settings. A case gives half-open windows [low, high), as the
    stream gates do, and an engine gate includes both ends, so high drops by one."""
    def window(bounds):
        if bounds is None:
            return correlation.Window()
        return correlation.Window(bounds[0], bounds[1] - 1)

    engines = []
    for pair in case.get("correlation", {}).get("pairs", []):
        engines.append(correlation.EngineConfig(
            pair["a"], pair["b"], window(pair.get("gate_a")), window(pair.get("gate_b")),
            pair.get("planes_a", 1), pair.get("planes_b", 1), pair.get("stride", 1)))
    return engines


def stream_settings(case):
    """Stream gate settings of a case: the channels named in "gates" are streamed
    through their windows, a high of 65,536 written as 0 like the register. A case
    without gates leaves the stream off."""
    gates = case.get("stream", {}).get("gates")
    if gates is None:
        return stream.GateSettings(False, 0)
    windows = {int(c): (w[0], w[1] & 0xFFFF) for c, w in gates.items()}
    mask = sum(1 << c for c in windows)
    return stream.GateSettings(True, mask, windows)


def dpll_config(case, decimation):
    """Loop settings of a case. The decimation is the sync board's unless the case
    programs the loop with another one."""
    return DpllConfig(**{"decimation": decimation, **case.get("dpll", {})})


@dataclass
class CaseResult:
    case: dict
    front: frontend.FrontEnd
    receivers: list
    items: list
    loop: lane.LoopResult
    lanes: list
    losses: list = field(default_factory=list)
    swaps: list = field(default_factory=list)
    histograms: list = field(default_factory=list)
    correlations: list = field(default_factory=list)
    records: list = field(default_factory=list)

    @property
    def beats(self):
        return [beat for beats in self.lanes for beat in beats]


def straddled_tags(receiver):
    """Tags of good frames whose 28-bit time is above their close time's."""
    count = 0
    for frame in receiver.frames:
        close = frame.close & EPOCH_MASK
        count += sum(1 for tag in frame.tags if tag[2] & EPOCH_MASK > close)
    return count


def run_case(case, downstream=True):
    front = frontend.run_frontend(frontend_case(case))
    receivers, items = [], []
    for wire in front.wires:
        receiver, link_items = link.receive(wire.words, wire.start)
        receivers.append(receiver)
        items.append(link_items)

    config = lane_config(case, front.sync_channel)
    loop, lanes = lane.run_lanes(items, config, dpll_config(case, front.decimation))
    result = CaseResult(case, front, receivers, items, loop, lanes)
    result.losses = lane.loss_beats(items, loop, config)
    if downstream:
        run_downstream(result)
    return result


def run_downstream(result):
    case = result.case
    beats = result.beats
    swap_times = [ticks(us=t) for t in case.get("histogram", {}).get("swap_us", [])]
    result.swaps = [hist.swap_index_at(beats, t) for t in swap_times]
    result.histograms = hist.frames_by_index(beats, result.swaps)

    result.correlations = []
    for pair in pair_configs(case):
        side_a, side_b = correlation.sides(beats, pair)
        frames, low = [], None
        for swap in result.swaps:
            frames.append(correlation.correlate(side_a, side_b, low, swap))
            low = swap
        result.correlations.append(frames)

    gates = case.get("stream", {}).get("gates")
    gates = None if gates is None else {int(c): gate_of(w) for c, w in gates.items()}
    result.records = stream.stream_records(stream.stream_order(result.lanes), gates)


def position_check(result):
    """Alignment of the locked beats with the true positions of their tags, one per
    numbering epoch."""
    front = result.front
    sync = result.case["sync"]
    delay = result.case.get("lane", {}).get("channel_delay", [0] * 16)[front.sync_channel]
    anchors = truth.sync_anchors(front.pulses, sync, delay)
    epochs = result.loop.epochs()
    groups = {}
    for beat in result.beats:
        if not beat.unlocked:
            groups.setdefault(epochs[beat.interval], []).append(beat)
    alignments = {}
    for epoch, beats in sorted(groups.items()):
        times = np.array([b.time for b in beats], np.float64)
        positions = truth.true_position(anchors, front.pulses.numbers, times)
        alignments[epoch] = truth.align([b.index for b in beats], [b.phase for b in beats],
                                        positions)
    return alignments
