# Sync gaps longer than the tick wrap

With every register at its reset value and a laser at 80.0018 MHz, where 2^32 ticks
are exactly 5,243 sync periods at D = 64, a dark of 5,253 sync periods (4.2 ms) kept
lock. The loop took the first sync after it as a holdover of 10 sync periods, EPOCHS
stayed 1, and every later pulse was numbered 335,552 (5,243 x 64) low.

## Cause

The loop formed every gap from 32-bit tick times, in the RTL (`{sync_value, 16'd0} -
phase` in 48 bits) and in the reference model (`signed48((time << 16) - phase)`), so
it knew a gap only modulo 2^32 ticks. The continuity window and the coasting limit
then judged the remainder. A dark of 2^31 to 2^32 ticks gave a negative gap, a
spurious sync, and acquisition took its gaps modulo 2^32 as well.

## Mend

While the engine is idle the loop subtracts the upper 12 bits of its reference (P in
TRACK and LOCKED, the last sync in ACQUIRE) from those of `mirror_time` and sets a
stale flag when the difference lies between 3 x 2^29 and 2^31 ticks. Taking a sync
from the queue hands the flag to that sync and clears it. A stale sync is a holdover
beyond the window in TRACK and LOCKED, and its gap counts as 2^32 - 1 in ACQUIRE, as
does every acquisition gap of 2^30 ticks or more or below zero. CONTINUITY now stores at
most 2^30 ticks (1.05 ms). A stale sync is always more than 2^30 ticks after its
reference, because a sync reaches the loop within about 12 us of its time, and every
sync more than 2^31 ticks after it finds the flag set. The flag therefore only decides
gaps that the other rules sort the same way, so the model takes unwrapped tick times
and sorts every gap by its real length, and the RTL matches it exactly
(`doc/dpll.rst`, Long gaps).

The cap on CONTINUITY changes one earlier result: at 80 MHz a window written above
2^30 no longer lets a holdover of 2^17 periods (1.64 ms) coast. The coasting limit now
binds only above 125 MHz. The model test of that coast became a test that a window
written at 2^32 - 1 acts as 2^30.

## Checks

The tests were written from the pages, not from the RTL. `tb/dpll` gained nine cases
and the model tests sixteen (`doc/unit_tests_core.rst`). `tb/top` gained the run
`laser_dark`, the reported input at the top level (board 1 read out, detectors at 0.02
hits per pulse, the dark from 100 us for 4,202.3 us), which also reads the DPLL
counters and checks them against the model and against values stated in the case.
It takes 10 minutes of simulation, so it runs in full mode only.

| Run | `3b6206c` RTL | `7dc7415` |
|---|---|---|
| `tb/dpll`, 43 cases, with the new model | 31 pass, 12 fail: seven of the nine new cases, the CONTINUITY read in five | 43 pass |
| `tb/dpll` with the old model | 12 fail, the new cases on their fixed-value rules (reported case: UNLOCKS 0, LOCKS 1, EPOCHS 1, index less true pulse number takes -335,808 and -256) | |
| `tb/top` `laser_dark`, full mode | fail: LOCKS 1, UNLOCKS 0, EPOCHS 1; intervals from entry 43 and 321 to 433 beats per lane differ, every one of the 1,209 locked tags after the dark numbered 335,552 below the count of the first epoch | pass: 108 intervals, 2,817 beats, 8 histogram frames, LOCKS 2, UNLOCKS 1, HOLDOVERS 1, EPOCHS 2 (589 s) |
| model tests of the loop (`test_dpll_rules.py`) | | 43 pass |

The two new `tb/dpll` cases that pass on the old RTL (darks of 1.84 ms and of one wrap
and 1.21 ms) are darks that the old arithmetic already sorted right. Every new rule
and the new counter check of `tb/top` were seen to fail on a bad input: the old RTL
above, and for the top-level check also dumps with UNLOCKS set to 0, a missing counter
file, one beat after the dark moved by 335,552, a case stating two holdovers and a case
naming an unknown counter. Each planted loop of the model tests (times masked to 32
bits, the window stored as written, acquisition saturating one tick early) was caught.
A second set of `tb/dpll` cases and model tests, written separately from the same
pages and not committed, also passed on `7dc7415` and failed on the old RTL.

Two random cases of `tb/dpll`, added after `bd23559`, take the loop through 34 darks
of seeded length on both sides of the window, the 2^30 top, the flag's window edges
and k x 2^32 ticks for k up to 3, starting in ACQUIRE, TRACK and LOCKED, and check
every counter and interval against the page's rules applied to the true tag times as
well as against the model. Scratch copies of the loop with one fault each were run
against them:

| Loop | `random_darks_window_100us` | `random_darks_window_2p30` | all of `tb/dpll` |
|---|---|---|---|
| `3b6206c` | fail | fail | 31 pass, 14 fail |
| flag's lower edge at 2^29 | pass | fail | 43, 2 |
| flag never set | fail | fail | 38, 7 |
| flag not cleared when a sync is taken | fail | fail | 36, 9 |
| acquisition saturation at 2^31 | fail | pass | 44, 1 |
| as committed | pass | pass | 45, 0 (24 s) |

The saturation fault is caught by no other `tb/dpll` case. A dark on either side of a
flag edge ends the same way by design, so no case can show whether the flag was set,
and a fault that moves an edge while staying above 2^30 would pass.

## Cost and timing

`dpll` out of context (`dpll-ooc-seed*.txt`, `dpll-placed-seed1.png`): 3,352 LUT4 and
2,224 FF against 3,284 and 2,222, 135.3 / 142.4 MHz on seeds 1 and 2 against 131.6 /
139.6, target 120. The flag's subtraction runs beside the engine and adds no cycle.

The whole design on `7dc7415` (`7dc7415-fit.txt`) packs into 81,951 of 83,640
TRELLIS_COMB (98.0 %) and 70,683 flip-flops, against 81,732 and 70,681 on `be9bfc6`.
The loop accounts for about 70 of the 219 cells; the rest moved with synthesis of the
whole design. It still fits and is still too full to place.

## Other runs, and what was not run

* `.ci/run` on `bd23559` in a fresh clone with an empty HOME and `CI=true`: passed in
  21.8 minutes (304 tests, 6 of 6 planted faults, fit, four-state run and netlist smoke
  test) while other jobs ran on the machine. Synthesis took 13.3 of them, against about
  10.6 on a quiet machine. `make test` on `9b421af` alone: 304 passed in 7.9 minutes,
  and on `2262211`: 307 passed in 5.1 minutes.
* `make rates` on `7dc7415` (`7dc7415-rates.txt`): the 5.08 ms case passes with every
  check as on `be9bfc6` (13.1 minutes of simulation).
* `make coverage` on `7dc7415` (`7dc7415-coverage.txt`): 92.1 % of 5,582 lines, `dpll`
  85.1 %. The short top-level run has no dark, so the stale path is covered only by
  `tb/dpll`.
* Not run: a placement of the whole design, which still does not place (README). The
  whole full mode of `tb/top` was not run in one go; `long` and `laser_dark` passed in
  separate runs.
* Not tested: a sync tag that reaches the loop late enough to meet the flag's margin
  (the benches deliver within 3 us, and sync tags are not checked against the latency
  bound), the edges of the flag's window, a dark that ends in TRACK before lock, and a
  negative acquisition gap in the RTL.
