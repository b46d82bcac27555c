#!/usr/bin/env python3
"""Queueing of a board's frames for its link, behind the latency bound's reset value."""

import argparse

import numpy as np

TICKS_PER_NS = 1024
TICKS_PER_US = 1_024_000
WORD_TICKS = 16 * TICKS_PER_NS
PAIR_TICKS = 2 * WORD_TICKS
FRAME_TAGS = 60
FRAME_WORDS = 4
CHECK_US = 0.1
LATENCY_BOUND_US = 4.0


def poisson_frames(rate, count, rng):
    """Open-to-close time (ticks) and tag count of `count` frames of Poisson tags at `rate`
    Mtag/s. A frame closes at its 60th tag or 1 us after it opened, and the next one opens
    at once. The frame is full exactly when the 60th tag comes within 1 us, and otherwise
    holds a Poisson count below 60."""
    sixtieth = rng.gamma(FRAME_TAGS, 1.0 / rate, count)
    full = sixtieth < 1.0
    tags = rng.poisson(rate, count)
    redraw = ~full & (tags >= FRAME_TAGS)
    while redraw.any():
        tags[redraw] = rng.poisson(rate, redraw.sum())
        redraw = ~full & (tags >= FRAME_TAGS)
    tags[full] = FRAME_TAGS
    length = np.where(full, np.round(sixtieth * TICKS_PER_US), TICKS_PER_US).astype(np.int64)
    return length, tags


def schedule(length, tags, board_delay=0):
    """Frames on the wire as the board model places them: a frame starts on a word pair
    once its close time plus the board's delay has passed, and at least one idle pair
    after the frame ahead of it. Returns the wait from ready to the first word and the time
    from the frame's opening to its last word, both in ticks."""
    close = np.cumsum(length)
    ready = close + board_delay
    earliest = -(-ready // PAIR_TICKS)
    pairs = (FRAME_WORDS + tags + 1) // 2 + 1

    # Lindley's recursion in closed form: the queue wait is the running sum of service
    # less arrival gap, less its running minimum
    step = np.zeros_like(earliest)
    step[1:] = pairs[:-1] - np.diff(earliest)
    total = np.cumsum(step)
    queued = total - np.minimum(np.minimum.accumulate(total), 0)

    start = (earliest + queued) * PAIR_TICKS
    wait = start - ready
    whole = length + board_delay + wait + (FRAME_WORDS + tags) * WORD_TICKS
    return wait, whole


def tail(values, thresholds):
    return [(threshold, int(np.count_nonzero(values > threshold))) for threshold in thresholds]


def halving(rows, count, least=100):
    """Distance (ns) over which the fraction above a threshold halves, fitted over the
    rows with at least `least` frames and at most 1 % of them."""
    points = [(threshold, np.log2(above / count)) for threshold, above in rows
              if least <= above <= count / 100]
    x = np.array([p[0] for p in points], float)
    y = np.array([p[1] for p in points])
    slope, offset = np.polyfit(x, y, 1)
    return -1.0 / slope, offset


def print_tail(title, rows, count):
    print(title)
    print(f"  {'above (us)':>10s}  {'frames':>10s}  {'fraction':>10s}")
    for threshold, above in rows:
        print(f"  {threshold / 1000:10.1f}  {above:10d}  {above / count:10.1e}")


def rated(rate, count, seed):
    rng = np.random.default_rng(seed)
    length, tags = poisson_frames(rate, count, rng)
    seconds = length.sum() / TICKS_PER_US / 1e6
    frame_rate = count / seconds
    wait, whole = schedule(length, tags)
    wait_ns = wait / TICKS_PER_NS
    whole_ns = whole / TICKS_PER_NS
    print(f"{rate:g} Mtag/s Poisson, {count:,} frames ({seconds:.1f} s), "
          f"{frame_rate / 1e6:.3f} M frames/s, {tags.mean():.1f} tags a frame")

    wait_rows = tail(wait_ns, range(100, 1001, 100))
    print_tail("wait for the wire", wait_rows, count)
    distance, _ = halving(wait_rows, count)
    print(f"  the tail halves every {distance:.0f} ns, longest wait {wait_ns.max() / 1000:.2f} us")

    whole_rows = tail(whole_ns, range(2000, 2901, 100))
    print_tail("frame open to last word", whole_rows, count)
    distance, offset = halving(whole_rows, count)
    print(f"  the tail halves every {distance:.0f} ns, longest {whole_ns.max() / 1000:.2f} us")

    allowed = (LATENCY_BOUND_US - CHECK_US) * 1000
    for board_delay in (0.0, 0.3):
        fraction = 2.0 ** (offset - (allowed - board_delay * 1000) / distance)
        between = 1.0 / (fraction * frame_rate)
        print(f"  board delay {board_delay:.1f} us: beyond a {LATENCY_BOUND_US:.1f} us bound "
              f"(open to last word above {allowed / 1000 - board_delay:.1f} us) "
              f"{fraction:.1e} of frames, once in {between / 3600:,.0f} h")
    print()


def overload(rate, count, seed):
    rng = np.random.default_rng(seed)
    length, tags = poisson_frames(rate, count, rng)
    seconds = length.sum() / TICKS_PER_US / 1e6
    words = ((FRAME_WORDS + tags + 1) // 2 + 1).sum() * 2
    load = words * WORD_TICKS / length.sum()
    wait, _ = schedule(length, tags)
    print(f"{rate:g} Mtag/s Poisson, {count:,} frames ({seconds:.1f} s), "
          f"{words / seconds / 1e6:.1f} Mword/s with idle pairs, load {load:.4f}")
    print(f"  {'until (s)':>10s}  {'longest wait (us)':>18s}")
    quarter = count // 4
    for part in range(4):
        portion = wait[part * quarter:(part + 1) * quarter]
        until = length[:(part + 1) * quarter].sum() / TICKS_PER_US / 1e6
        print(f"  {until:10.2f}  {portion.max() / TICKS_PER_US:18.1f}")
    print()


def steady(tags_per_frame, count):
    length = np.full(count, TICKS_PER_US, np.int64)
    tags = np.full(count, tags_per_frame, np.int64)
    wait, whole = schedule(length, tags)
    print(f"{tags_per_frame} tags in every 1 us frame: longest wait {wait.max() / TICKS_PER_NS:.0f} ns, "
          f"open to last word at most {whole.max() / TICKS_PER_US:.3f} us")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=18_000_000,
                        help="frames at the rated rate")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rated(50.0, args.frames, args.seed)
    overload(56.0, args.frames // 9, args.seed + 1)
    steady(56, 10_000)


if __name__ == "__main__":
    main()
