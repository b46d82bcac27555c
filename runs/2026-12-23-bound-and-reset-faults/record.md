# Latency bound, interval ring and reset faults

Four faults were reported against the lanes and the resets, and each got a top-level
run or check that fails on the RTL before its mend (`adad9f6`) and passes after it.

## Causes and mends

**Reset value of LATENCY_BOUND.** At 50 Mtag/s a link's own queueing delays a frame
by up to half a microsecond, past the 2.2 us reset bound, and the mirror term opened
loss spans although nothing was lost. `scripts/link_queue.py` simulates the board's
queue with Lindley's recursion (18 million frames at 50 Mtag/s, Poisson tags, seed 1).
The time from a frame's opening to its last word passes 3.9 us in 5.5e-13 of frames.
At 56 Mtag/s with Poisson tags the link is fully loaded and the wait has no bound, so
the reset value is derived at the rated rate. LATENCY_BOUND now resets to 4.0 us and
HOLDOVER_WAIT to 8.62 us, and the skew FIFO holds 511 of its 512 entries at 56 Mtag/s
on one channel (`doc/sizing.rst`).

**Interval ring.** The rebasing lane keeps 16 intervals, at least 9.09 us of mirror
time, and a tag that waited longer than that behind LATENCY_BOUND left unlocked, counted
nowhere in the lane. A deeper ring needs a 32-bit end compare per entry, so
LATENCY_BOUND is limited to 6.0 us instead (a larger write stores 6.0 us). A locked
release then comes within 7.79 us. `rebase_lane` stops a simulation in which a locked
release finds its interval gone.

**First control frame.** `ref_block` loaded its frame at the first two edges after the
power-on reset, so the first frame repeated bit 63 and lost bit 0. The start strobe now
follows `reset_ctrl`'s synchronous copy of the reset. The sync enable was taken from
the cleared sync select, which names board 0, with D = 0; it is now committed only with
a D other than 0.

**PERIOD_HIGH.** The held word had no reset. It now clears with the core.

## Before and after

| Run or check | On `adad9f6` | On `4a0fa36` |
|---|---|---|
| `slow_board` (board 2 10 us late, LATENCY_BOUND written 14 us) | fail: reads back 0x00DAC000; lane 2 left 306 tags unlocked against the model's 261, LATE and LOSS_SPANS near 0 | pass: reads back 6,144,000; lane 2's tags counted in LATE |
| `rated_reset_values` (50 Mtag/s, settings at reset) | fail: 61 to 69 LOSS_SPANS per lane | pass: LOSS_SPANS 1 (the span after the last word), LATE 0, every lane exact |
| first four control frames of each board, every run | fail: board 0 `b4e20000020000d7`, boards 1 to 3 `b4e2000000000001` | pass |
| PERIOD_HIGH after a core reset (resets run, `tb/dpll`) | fail: reads 3 | pass: reads 0 |
| `tb/top_blocks` first 128 control bits after power-on and after a relock | fail: link 0 `da7100000100006b` | pass |
| `tb/skew` `lane_registers` (write above the limit) | fail: 0xffffffff read back | pass |

`make test TB=top` on `4a0fa36`: nine short runs pass (`slow_board` 37 s and
`rated_reset_values` 31 s of wall time). The whole `make test` passed on the tree
before the top-level tests were added (275 passed, 0 failed).

## Not checked

The 4.0 us bound passes with about 1e-10 of frames for a board that adds 0.3 us; this
comes from the script, not from the RTL. The backlog of several intervals that drain
at once with a bursty sync link is argued in Sizes and margins and caught only by the
simulation check. No run checks that a link whose every frame is late opens no span;
the documents now say that LATE alone counts its tags. The `por_level` path into the
frame start was not placed and routed at full size.
