"""Write a case's link words and expected results for the top-level testbench."""

import argparse
import json
import os
import sys
import time

from . import case as cases
from . import files, lane
from .dpll import DpllConfig
from .timebase import TICKS_PER_US


def setup_lines(result):
    case = result.case
    front = result.front
    config = cases.dpll_config(case, front.decimation)
    lane = case.get("lane", {})
    lines = [f"words {len(front.wires[0].words)}",
             f"decimation {config.decimation}",
             f"sync_select {front.sync_channel}",
             f"holdover_wait {cases.holdover_wait(case)}",
             f"latency_bound {cases.latency_bound(case)}"]
    if cases.lane_at_reset(case):
        lines.append("lane_at_reset 1")
    elif cases.latency_bound_written(case) != cases.latency_bound(case):
        lines.append(f"latency_bound_write {cases.latency_bound_written(case)}")
    for name in DpllConfig.__dataclass_fields__:
        if name != "decimation":
            lines.append(f"dpll_{name} {getattr(config, name)}")
    for channel, delay in enumerate(lane.get("channel_delay", [0] * 16)):
        lines.append(f"channel_delay {channel} {delay}")
    for swap in case.get("histogram", {}).get("swap_us", []):
        lines.append(f"swap_ns {int(round(swap * 1000))}")
    for number, engine in enumerate(cases.engine_configs(case)):
        lines.append(f"engine {number} {engine.a} {engine.b} {engine.gate_a.low} "
                     f"{engine.gate_a.high} {engine.gate_b.low} {engine.gate_b.high} "
                     f"{engine.planes_a} {engine.planes_b} {engine.stride}")
    for number, pair in enumerate(case.get("correlation", {}).get("pairs", [])):
        if "enable_us" in pair:
            lines.append(f"engine_enable {number} {int(round(pair['enable_us'] * 1000))}")
    settings = cases.stream_settings(case)
    lines.append(f"stream_mask {settings.mask}")
    for channel in range(16):
        lines.append(f"stream_gate {channel} {settings.register(channel)}")
    lines += testbench_lines(case.get("testbench", {}))
    return lines


def lane_counts(result):
    bound = cases.latency_bound(result.case)
    counts = []
    for beats, items in zip(result.lanes, result.items):
        low, high = lane.span_counts(items, bound)
        counts.append((len(beats), low, high, lane.late_possible(items, bound)))
    return counts


def dpll_counter_lines(counters):
    """The DPLL counters at the end of the case, in register order. The model has no
    sync queue, so it expects QUEUE_OVERFLOWS to stay 0."""
    return [f"{name} {value}" for name, value in vars(counters).items()] + ["queue_overflows 0"]


def testbench_lines(bench):
    """Events that only the testbench makes, in board nanoseconds."""
    ns = lambda us: int(round(us * 1000))
    lines = []
    for pull in bench.get("cable_pull", []):
        lines.append(f"cable_pull {pull['link']} {ns(pull['time_us'])} {ns(pull['length_us'])} "
                     f"{int(round(pull['phase_ns'] * 1000))}")
    for stall in bench.get("host_stall", []):
        lines.append(f"host_stall {ns(stall['time_us'])} {ns(stall['length_us'])}")
    for reset in bench.get("mem_reset_us", []):
        lines.append(f"mem_reset {ns(reset)}")
    for reset in bench.get("core_reset_us", []):
        lines.append(f"core_reset {ns(reset)}")
    for gap in bench.get("ref_10mhz_off", []):
        lines.append(f"ref_10mhz_off {ns(gap['time_us'])} {ns(gap['length_us'])}")
    for edge in bench.get("pps_us", []):
        lines.append(f"pps {ns(edge)}")
    for silence in bench.get("silence", []):
        lines.append(f"silence {silence['link']} {ns(silence['time_us'])} {ns(silence['length_us'])}")
    if bench.get("flash"):
        lines.append("flash 1")
    if bench.get("stream_drops"):
        lines.append("stream_drops 1")
    if "dpll_counters" in bench:
        lines.append("dpll_counters 1")
    if "readout_mask" in bench:
        lines.append(f"readout_mask {int(bench['readout_mask'], 0)}")
    if "engine_mask" in bench:
        lines.append(f"engine_mask {int(bench['engine_mask'], 0)}")
    return lines


def summary(result, seconds):
    front = result.front
    loop = result.loop
    check = cases.position_check(result)
    links = []
    for number, (wire, receiver) in enumerate(zip(front.wires, result.receivers)):
        faults = {}
        for frame in wire.frames:
            for fault in frame.faults:
                faults[fault] = faults.get(fault, 0) + 1
        links.append({"counters": receiver.counters.as_dict(),
                      "damage": dict(receiver.counters.reasons),
                      "faults": faults,
                      "straddled_tags": cases.straddled_tags(receiver)})
    first = loop.published[0] / TICKS_PER_US if loop.published else None
    beats = result.beats
    return {
        "seconds": round(seconds, 1),
        "words_per_link": len(front.wires[0].words),
        "pulses": int(len(front.pulses.numbers)),
        "syncs": len(loop.syncs),
        "intervals": len(loop.intervals),
        "first_interval_us": first,
        "dpll": vars(loop.dpll.counters),
        "beats": len(beats),
        "unlocked": sum(b.unlocked for b in beats),
        "ambiguous": sum(b.ambiguous for b in beats),
        "index_offsets": {e: a.offsets for e, a in check.items()},
        "swaps": result.swaps,
        "links": links,
    }


def generate(case_path, outdir):
    started = time.time()
    case = cases.load(case_path)
    result = cases.run_case(case)
    os.makedirs(outdir, exist_ok=True)
    path = lambda name: os.path.join(outdir, name)

    for number, wire in enumerate(result.front.wires):
        files.write_lines(path(f"link{number}.hex"), files.word_lines(wire.words))
        files.write_lines(path(f"items{number}.txt"), files.item_lines(result.items[number]))
    files.write_lines(path("setup.txt"), setup_lines(result))
    files.write_lines(path("sync.txt"), files.sync_lines(result.loop.syncs))
    files.write_lines(path("intervals.txt"), [files.interval_line(i) for i in result.loop.intervals])
    for number, beats in enumerate(result.lanes):
        files.write_lines(path(files.LANE_FILES[number]),
                          [files.beat_line(b, expected=True) for b in beats])
    for number, beats in enumerate(result.losses):
        files.write_lines(path(f"loss{number}.txt"), [files.beat_line(b, expected=True) for b in beats])
    files.write_lines(path("hist.txt"), files.histogram_lines(result.histograms))
    files.write_lines(path("links.txt"), files.link_lines(result.receivers))
    files.write_lines(path("lane_counts.txt"), files.lane_count_lines(lane_counts(result)))
    files.write_lines(path("dpll.txt"), dpll_counter_lines(result.loop.dpll.counters))

    # the checker replays the case for a run with resets
    with open(path("case.json"), "w") as handle:
        json.dump(case, handle, indent=1)

    report = summary(result, time.time() - started)
    with open(path("summary.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    return result, report


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m tcspc_model.gen", description=__doc__.split("\n")[0])
    parser.add_argument("case")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    result, report = generate(args.case, args.outdir)
    print(f"{args.case}: {report['words_per_link']} words per link, {report['syncs']} syncs, "
          f"{report['intervals']} intervals, {report['beats']} beats "
          f"({report['unlocked']} unlocked, {report['ambiguous']} ambiguous)")
    for number, entry in enumerate(report["links"]):
        print(f"link {number}: {entry['counters']} damage {entry['damage']} "
              f"straddled {entry['straddled_tags']}")
    print(f"written to {args.outdir} in {report['seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
