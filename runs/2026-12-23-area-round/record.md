# Second area round, and what the placer and router need

The whole design packed into 82,666 of 83,640 logic cells (98.8 %) on `4af4faf`,
and no placer setting placed it (`runs/2026-12-23-placement/record.md`). This round
cut every large unit again, each without a change of function at its ports, and ran
the six- and seven-engine probes of `adad9f6` further to see what the placer and the
router need.

## Cuts

Every change was measured alone (yosys `synth_ecp5 -nowidelut -cmp2softlogic` with the
unit as top, LUT4 equivalents counting a CCU2C as two and a TRELLIS_DPR16X4 as six),
passed its unit bench, and ran beside the unchanged module from the commit before on
every case of that bench, stopping on the first output difference. The comparisons
were seen to fail on a deliberately wrong change each. The skew, link, loop and side
units were also compared on random stimulus (millions of cycles each).

| Unit (instances) | LUT4-eq before | after | FF before | after | Out of context, seeds 1 / 2 (MHz) |
|---|---|---|---|---|---|
| `skew_unit` (4) | 2,322 | 2,232 | 1,590 | 1,577 | 156.9 / 155.3 (target 120) |
| `link_align` (4) | 632 | 564 | 522 | 527 | 211.7 / 220.9 (166) |
| `link_deframer` (4) | 498 | 482 | 347 | 309 | 196.9 / 196.9 (166) |
| `dpll` (1) | 3,354 | 3,231 | 2,524 | 2,222 | 140.8 / 132.2 (120) |
| `time_of_day` (1) | 1,291 | 1,208 | 928 | 929 | 143.4 / 135.3 (120) |
| `phase_hist` (4) | 889 | 731 | 677 | 456 | 139.4 / 142.3 (120) |
| `hist_readout` (1) | 896 | 555 | 199 | 184 | 199.6 / 194.6 (120) |
| `corr_engine` (8) | 5,550 | about 5,490 | 5,397 | about 5,390 | 137.4 / 131.6 with the side change alone, 121.6 / 126.9 with the body change alone (120) |

The histogram change is the only one that moved an interface inside the core: the
readout now names the channel of the unlocked count it needs, and each unit returns
that one count from its LUT RAM, so the sixteen 32-bit counts no longer cross to the
readout. The frame words were compared cycle for cycle with the old design on every
case of the histogram bench and on 100 million random cycles.

The whole design after the round, from the fit step of `.ci/run` on `454ca73` (`454ca73-fit.txt`), against 82,666 cells and 71,816 flip-flops on `4af4faf`:

```
DP16KD                194        208   93.3 %
MULT18X18D             66        156   42.3 %
TRELLIS_FF          70369      83640   84.1 %
TRELLIS_COMB        80641      83640   96.4 %
fit_check: the packed design fits the LFE5U-85F
```

## Why the cut is small

The units are close to the floor of their present function. What is left in each is
listed by the reports behind this record: the engine's sides spend a fifth of their
logic picking their lane's beat (three LUT4 a bit without wide LUTs, and a registered
choice changes the sample of the cycle after a CONTROL write), the engine body's
largest parts are the deficit picks, the plane extraction and the counters' bank
selects, the skew unit's are its four FIFOs, two merge nodes and eight 32-bit time
adders, and the lanes' carry chains compare ring times at the width that the model
compares. Wide LUTs (`synth_ecp5` without `-nowidelut`) gave 214 more LUT4, not fewer.
Changes that would save more but alter behaviour were left out and are listed in the
README's known issues.

## Probes: placement at 92 % and routing at 85 %

The netlists of the scratch copies with seven and six engines (`adad9f6`) were run
further, one core each:

| Probe | Run | Outcome |
|---|---|---|
| 7 engines, 76,901 cells (91.9 %) | `--placer static`, no time limit | global placement ended with 10.3 % of the logic cells overlapping, and strict legalisation of 93,292 cells had not finished after about 4 hours, when it was stopped |
| 6 engines, 71,238 cells (85.2 %) | `--placer static --router router2 --timing-allow-fail` | placed (wirelength 0.85 M, core estimated at 54.7 MHz as before); router2 did not converge |

router2 on the six-engine placement, over about three hours:

```
Info:     iter=1 wires=1479219 overused=131797 overuse=162941 archfail=NA
Info:     iter=4 wires=1597020 overused=73526 overuse=77134 archfail=NA
Info:     iter=5 wires=1620791 overused=72747 overuse=76129 archfail=NA
Info:     iter=18 wires=1803973 overused=154506 overuse=163079 archfail=NA
```

The overuse fell to about 73,000 wires by the fifth pass and then grew again on every
pass, so even at 85 % of the logic cells this netlist congests the routing. The
correlation engines are the likely cause: each engine's 1,024-bit window and 512-bit
A register feed two count trees every cycle, and six to eight of them in the centre
of the die share the same routing.

## What follows

Cutting cells unit by unit will not bring the design to the fill and wiring that
nextpnr can place and route. The correlation engines, 54 % of the logic, need a
cheaper structure or fewer, wider-spaced wires, and the full-size sign-off stays open.

## Not run

No placement or routing of the whole design after the cuts, since at this fill none
is expected to finish. No placement picture, since no run placed the whole design.
The top-level testbench, `make test` and the fit ran on the integrated commits in
`.ci/run` (see the CI record); `make rates` and `make coverage` were not run again.
