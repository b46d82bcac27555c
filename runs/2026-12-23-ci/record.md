# CI with twelve top-level runs

The CI machine passed `adad9f6` in 2,684 s (45 minutes), with seven short top-level
runs. Five runs have since been added to the short mode, and `.ci/run` was run here in a
fresh clone with an empty HOME (`env -i`), on a machine that was running three
nextpnr jobs and a Verilator run at the same time.

## First run: the top-level bench past the runner's limit

On `7e504ed` every step up to the tests passed, and every bench passed but one:

```
testbench top                      FAIL (timeout after 900 s)     900.0 s  build/test/top.log
280 passed, 1 failed
```

All twelve runs had passed inside the bench (29 to 117 s each), but the test runner
shares the processors among the thirteen benches, so the bench built the design with
one Verilator job (`built with verilator in 535 s`) and ran three simulations at a
time, and it ran past the runner's limit of 900 s per bench.

## Fix and second run

`d085ca0` gives the design build at least four jobs, runs the simulations side by side
on every processor (the other benches have finished by the time the runs start) and
allows 1,800 s per bench. On `d085ca0`:

```
==== tests (40 s)
281 passed, 0 failed
testbench top                      PASS                           351.3 s  build/test/top.log
==== synthesis (427 s)
==== fit (916 s)
TRELLIS_COMB        82666      83640   98.8 %
fit_check: the packed design fits the LFE5U-85F
==== planted faults (935 s)
6 caught, 0 not caught
==== done (1106 s)
```

`.ci/run` passed in 18.4 minutes: the tests took 6.5 minutes, synthesis 8.2 and the
planted faults 2.8.

## Not measured

The CI machine's time with twelve runs is not known until it runs; its processor count
decides how many runs go side by side.
