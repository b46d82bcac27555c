# CI time: pytest's full diffs, and the serial steps

The CI machine passed `f970d41` in 2,254 s (37.6 minutes), while `.ci/run` in a
fresh clone here had taken 18.4 minutes on `d085ca0`. The difference is the
environment: CI runs `.ci/run` with `CI=true`, and the fresh-clone runs here had left
it unset.

## Cause

With `CI` (or `BUILD_NUMBER`) set, pytest neither truncates the explanation of a failed
assertion nor skips the full difference of two sequences. The model tests plant bad
inputs and expect their checks to fail, and several of those checks compare lists of
thousands of lane beats, so pytest ran `difflib.ndiff` over them. With `CI=true` one
test ran for more than ten minutes:

```
Timeout (0:00:40)!
  File "/usr/lib/python3.13/difflib.py", line 645 in quick_ratio
  ...
  File ".../_pytest/assertion/_compare_sequence.py", line 42 in _compare_eq_iterable
  File "tests/model/test_lane.py", line 25 in check_steering
  File "tests/model/model_helpers.py", line 17 in planted
  File "tests/model/test_lane.py", line 36 in test_delay_and_sync_steering
```

`test_delay_and_sync_steering` alone took 1 s without `CI` and did not finish in
600 s with it (Python 3.11 of the project's venv).

## Fixes

- `scripts/run_tests.py` removes `CI` and `BUILD_NUMBER` from pytest's environment
  (`238c26f`): all 268 tests with `CI=true` in 36 to 46 s.
- `.ci/run` runs the four-state run, synthesis, the pin check, the fit and the netlist
  smoke test one after another on one core beside the tests (`480f67e`, `2c10939`),
  and prints their log after the tests' own.

## Runs

Fresh clones, `env -i` with the session's PATH, an empty HOME and `CI=true`:

| Commit | Outcome |
|---|---|
| `2c10939` | failed: 281 passed, 0 failed, then the four-state step stopped at `rtl/core/corr_side.sv:499: syntax error` (a named assignment pattern, which Icarus does not take) |
| `454ca73` | passed in 1,095 s (18.3 minutes): 281 passed, 0 failed, the four-state run and the netlist smoke test passed, the design fits, 6 of 6 planted faults caught |

The failure on `2c10939` is the new four-state step catching an RTL change that
Verilator and yosys accepted; `454ca73` builds the structure by concatenation.

```
==== system packages (0 s)
==== python (2 s)
==== lint (10 s)
==== tests, with the Icarus runs, synthesis and the fit beside them (38 s)
281 passed, 0 failed
==== four-state run, synthesis, pins, fit and netlist smoke test (931 s)
PASS tb_smoke at 22.601 us
check_fourstate: 14 control outputs known from 9556.0 ns to 22601.0 ns
TRELLIS_COMB        80641      83640   96.4 %
PASS tb_smoke at 22.601 us
==== planted faults (931 s)
6 caught, 0 not caught
==== done (1095 s)
```

## Not measured

The CI machine's own time on these commits is known only after it runs.
