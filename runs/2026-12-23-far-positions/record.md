# Positions far apart in the correlation engines

With a loss span of about 2^20 pulses on A's channel (board 3 silent for 7 ms at
150 MHz, stride 3) an engine counted block 2,079 against B pulses that were not its own:
every block count was right, but DEFICIT came out at 194 where the definition gives 107.
That top-level case was not run here; the unit bench case `loss_span_2049_blocks` below
shows the same fault. The engine and its sides keep block numbers in 10 or 11 bits,
pulse indices in 16 or 20 and ring laps in 8, on the assumption that every two positions
they compare lie within a few hundred blocks. We looked for every place where that
fails, mended each, and added unit bench cases that fail before the mends.

## Causes

Six causes, found from the RTL. The first five were shown in simulation (Checks), the
sixth by reading and a scratch run at 250 MHz that lost hits after a jump of 400,000
pulses. The first three occur in ordinary use.

1. **Ring laps.** A side's ring tags each group of eight pulses with 8 bits of its lap,
   so a slot matches again 256 laps (2^20 pulses) later. The clear pointer skips slots
   whenever it falls 64 groups behind the frontier, which happens at every fast
   retirement: stride 2 or 4 in steady running, and loss spans. A skipped slot that no
   later group overwrote was read as valid 2^20 pulses on. This was the main cause of
   the top-level failure, where the A and B rings still held the groups of blocks 30
   and 31.
2. **Held window.** `look_ahead = look_next - held_block` is 11 bits, and the held
   window stayed `WINDOW_PASSED` across any number of blocks without an op, so a block
   2,049 blocks later chained from it without the reload.
3. **A shadow.** The spare fill after a block's last pass leaves the shadow full with
   that block's plane, and `look_shadow` matched it by 11 bits 2,048 blocks later.
4. **Lag beyond the settings table.** With dark channels nothing is written, so
   nothing overruns, and an engine that cannot keep up falls behind without limit.
   Past 256 blocks the block table's clear (`retire_block ^ 256`) erased counts, past
   512 the ring's room test and the sides' 10-bit distances wrapped.
5. **`behind` in 16 bits.** A holdover jump of J pulses with J mod 65,536 at or above
   32,768 made every later beat look behind the bound, so its hits went to LATE.
6. **Holdover jumps of 512 blocks or more**, possible with a raised CONTINUITY (up to
   about 2^19 pulses at 250 MHz), wrap the 10-bit span, overrun and break distances.

## Mends

| Cause | Mend | Where |
|---|---|---|
| 1 | A scrub in each side reads one ring slot after another in cycles without an engine read and zeroes a word whose lap is neither the lap of `clear_base` nor the next, unless the side writes that slot meanwhile. A sweep takes a few thousand cycles against more than 10,000 for the frontier to move 253 laps. The read shares the engine's port, so the ring stays in two EBR. `clear_base` and the frontier carry 17 bits for the lap. | `corr_side`, `corr_engine` (frontier width) |
| 2, 3 | The window is dropped once `retire_block` is two above its block, the shadow once its block has retired, so both stay within one block of `retire_block` and the look stage compares two bits. Simulation checks stop on a window, shadow or next op outside that range. | `corr_engine` |
| 4 | A group that the bound leaves more than a lap above the pointer counts as unwritten, hits or not, so the engine meets overrun blocks within two laps. The table clear moves to `retire_block - 1`, exact up to 511 blocks of lag. | `corr_side`, `corr_engine`, `doc/correlation.rst` (outcome table, Overrun) |
| 5 | `behind` compares 20 bits. | `corr_side` |
| 6 | A holdover of more than 2^17 laser periods loses lock instead of coasting, like a gap beyond the continuity window (about 0.52 ms at 250 MHz, never below 62.5 MHz or with the default window). | `dpll`, its model, `doc/dpll.rst`, `doc/specification.rst` |

Cause 6 was mended in the loop rather than in the engines because a jump of up to
2^19 pulses would need every distance in the sides and the table widened, while a
kept holdover below 2^17 pulses stays inside all of them.

## Checks

`tb/corr` gained seven cases with positions 2^20 pulses apart (`doc/unit_tests_core.rst`),
written from the page, and `tb/dpll` four holdover cases with seven model tests.

| Run | `9dc9238` (before) | after |
|---|---|---|
| `loss_span_2049_blocks` (stride 3 and 1, B on the lost lane, two B planes) | fail, all four engines (engine 0 DEFICIT 5,836 against 5,778) | pass |
| `loss_spans_both_lanes` | fail, engine 0 (DEFICIT_HIGH 16) | pass |
| `b_silent_2062_blocks` (stride 4, B silent 2^20 + 7,168 pulses) | fail, all engines, 2,700 to 3,150 pairs too many | pass |
| `loss_span_2046_blocks_fast` (bound a block per 24 cycles) | fail, engine 0 (DEFICIT 4,751 against 4,735) | pass |
| `loss_span_2046_blocks`, `loss_span_3072_blocks`, `break_after_loss_span` | pass | pass |
| `tb/corr` short, all cases | 22 of 26 | 26 of 26, planted faults caught; 25 of 25 once `loss_span_3072_blocks` moved to the full run (5.5 minutes on three busy cores, against 2.7 before) |
| `tb/corr` full, eight engines | | 28 of 28 (7.2 minutes on twelve cores) |
| `tb/dpll` | 32 of 34 (the two lost-lock cases fail) | 34 of 34 |
| model tests of the loop | 3 fail | pass |
| `tb/top` short, 12 runs | pass | pass, block outcome totals of every run unchanged |

The new checks were seen to fail on bad inputs. The four "before" failures above
are the unmended RTL. With the scrub switched off in a scratch copy of the mended RTL,
`loss_span_2046_blocks_fast` and `b_silent_2062_blocks` fail again. With the window
drop switched off, the simulation check stops at the first stale window ("held window
of block 389 with retire_block 392"), and with the shadow drop switched off at the
first stale shadow ("shadow of block 389 with retire_block 391"), both in the scratch
bench below. The four-state run in Icarus first failed on these checks, which used
`inside`; they now compare a difference. The stimulus assertions of the new cases were
each seen to reject a wrong expected gap or a planted hit.

A scratch bench of one engine, not committed, checked every ring read, every bin and
every retire record against its own hit counts over up to 4 million pulses, with the
same settings and seed before and after. Its planted hit gave one lost read.

| Scratch bench run | `9dc9238` | after |
|---|---|---|
| stride 2 / 4, 3 M pulses | 141 / 73 stale reads, 60 / 34 wrong bins | 0 / 0 |
| stride 2, B dark from pulse 400,000 | 524 stale reads, 926 wrong bins | 0 |
| loss span over 2,048 blocks | 317 wrong bins | 0 |
| 100 MHz beyond the table, dark to pulse 2.8 M | stopped by the ring check (a word read while written) | 0 errors, 959 overrun blocks |
| 80 MHz holdover jump of 40,000 pulses | LATE 37, 107 short reads, 6 wrong bins | 0 |
| 80 MHz jump of 140,000 pulses | 0 errors, 247 overrun blocks | 0 errors, 249 overrun blocks |
| 250 MHz, stride 4, lane B 2,200 pulses behind | 0 errors, 134 overrun blocks | the same |
| stride 2, mended RTL with the scrub switched off | | 141 stale reads, 60 wrong bins |

The jump of 140,000 pulses did not show the table clear erasing counts with these
settings, so that mend rests on the argument above.

## Cost and timing

`corr_engine` out of context (`corr_engine-ooc-seed*.txt`), against `9dc9238`:

| | LUT4 | FF | EBR | seed 1 / seed 2 (MHz, target 120) |
|---|---|---|---|---|
| before | 5,515 | 5,383 | 9 | 129.9 / 122.8 |
| after | 5,683 | 5,422 | 9 | 134.4 / 130.1 |

The worst path is still `decide_block` through `queue_block` into the look stage; the
two-bit window compare took an 11-bit subtraction off it. `dpll` out of context
(`dpll-ooc-seed*.txt`): 3,284 LUT4 against 3,253, 131.6 / 139.6 MHz against 140.8 /
132.2, no new cycle on its tracking path.

The whole design on `be9bfc6` (`be9bfc6-fit.txt`, `make synth` and `make fit`) packs
into 81,732 of 83,640 TRELLIS_COMB (97.7 %) and 70,681 flip-flops (84.5 %), against
80,641 and 70,369 on `454ca73`, with EBR (194) and MULT18X18D (66) unchanged. It still
fits the device and is still too full to place.

## CI time

`.ci/run` in a fresh clone with an empty HOME and `CI=true` passed on `b43e328` in 22.6
minutes, against 18.3 on `454ca73`: the one-core chain of four-state run (3 minutes),
synthesis (10.6), fit and netlist smoke test (5.5) took 19.8 minutes beside the tests,
and the planted faults 2.9 after it. The four-state run now has a core of its own and
the planted faults run beside the chain once the tests pass, since both work apart from
it. On `fdef875` `.ci/run` passed in 16.0 minutes (288 tests passed, 6 of 6 planted faults
caught, fit, four-state run and netlist smoke test passed).

## Other runs, and what was not run

* No placement or routing of the whole design, which still does not place (README).
* `make test` on `c0580d1`: 288 passed, 0 failed. `make fourstate` passes on `c0580d1`
  and `make netlist-smoke` on the netlist of `be9bfc6`.
* Line coverage of `tb/top` on `be9bfc6`: 92.1 % of 5,569 lines (`be9bfc6-coverage.txt`),
  `corr_side` 94.6 %, `corr_engine` 97.8 %, `dpll` 84.9 %.
* `make rates` on `be9bfc6` (`be9bfc6-rates.txt`): the 5.08 ms case at 50 Mtag/s passes
  with every check as on `7e504ed`, 32 correlation frames word for word (13.1 minutes in
  Verilator).
* The scrub's margin rests on the argument in `doc/correlation.rst`. The fastest bench
  case moves the bound a block every 24 cycles, not the five of the argument.
* By reading only: the loop forms sync gaps from 32-bit tick times, so a laser off for
  more than 4.19 ms can come back as an ordinary holdover with wrong pulse numbers
  (README known issues).
