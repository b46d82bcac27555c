# Placing the whole design at 98.8 % of the logic cells

The whole design packs into 82,678 of 83,640 TRELLIS_COMB and 71,799 TRELLIS_FF
(`adad9f6`, the same cells as `c6a10a1`), and 82,666 and 71,816 after the
mends (`4af4faf-fit.txt`). Earlier runs found no legal placement: the heap placer gave
up on a flip-flop of an engine's A plane at 99.4 % and 98.8 %, and the static placer
was stopped after 40 minutes of strict legalisation. This record is the third attempt,
with three placer settings chosen from the failure, each on one core of the netlist of
`adad9f6` (nextpnr-0.11.1, the Makefile's flags otherwise).

## Why the flip-flops do not fit

A slice holds two LUTs and two flip-flops, and both flip-flops share clock, clock
enable and set/reset. The netlist has 72,027 flip-flops in 2,244 control sets, 542 of
them with a single flip-flop, and the sets alone need at least 36,502 of the 41,820
slices when each is packed two to a slice. Only 13,418 flip-flops have a LUT with no
other load on their D input, so most of them cannot share a slice with their own LUT,
and with 98.8 % of the LUT positions taken the legaliser must find, near each such
flip-flop, a slice whose other flip-flop has the same control set.

## Runs

| Run | Setting | Outcome |
|---|---|---|
| `heap_b99`, seed 1 | `--placer heap --placer-heap-beta 0.99` (spreading allowed up to 99 % density) | failed after 181 s in the initial placement: `Unable to find legal placement for cell 'core.correlation.engine[3].engine.a_plane_TRELLIS_FF_Q_500' of type 'TRELLIS_FF' after 10001 attempts` |
| `heap_nt`, seed 1 | `--placer heap --placer-heap-cell-placement-timeout 0` (no limit on attempts per cell) | passed the initial placement (wirelength 61,238 after four solver passes) and had not finished the first spreading and legalisation of the main placer after 3 h 40 min, when it was stopped |
| `heap_nt_b95_s2`, seed 2 | as `heap_nt`, with `--placer-heap-beta 0.95` | as `heap_nt`, stopped after 3 h 20 min |
| `static`, seed 1 | `--placer static`, the Makefile's setting, without a time limit | the global placement ended with 13 % of the logic cells and 7 % of the flip-flops still overlapping (`overlap: COMB=12.9%, FF=7.3%` at iteration 733), and strict legalisation of 101,401 cells had not finished after 3 h 40 min, when it was stopped |

None of the three placed the design. To find how much room the placer needs, the same
commit was also synthesized with seven and with six correlation engines instead of
eight (`NUM_ENGINES` of `corr_unit`, changed in a scratch copy only, not committed):

| Engines | TRELLIS_COMB | TRELLIS_FF | Heap placer, seed 1 | Static placer, seed 1 |
|---|---|---|---|---|
| 8 (`adad9f6`) | 82,678 (98.8 %) | 71,799 (85.8 %) | no legal place for an A-plane flip-flop in the initial placement | 12.9 % of the logic cells still overlapping, legalising for hours |
| 7 | 76,901 (91.9 %) | 66,313 (79.3 %) | failed after 149 s the same way (`engine[2].engine.bin_counters.write_data_TRELLIS_FF_Q_74`) | 10.3 % overlapping, legalising when stopped after 24 min |
| 6 | 71,238 (85.2 %) | 60,843 (72.7 %) | placed (HeAP 706 s, 552 s of it strict legalisation; wirelength 1.01 M) | placed (wirelength 0.85 M after refinement) |

The placer therefore needs the design near 85 % of the logic cells, about 11,000
cells fewer than now. Even then the placement is far from closing: after the static
placement of the six-engine design nextpnr estimated

```
Info: Max frequency for clock    '$glbnet$clk_host': 71.40 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$clk_link[1]': 111.72 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock     '$glbnet$clk_mem': 97.80 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock    '$glbnet$clk_core': 54.74 MHz (FAIL at 90.00 MHz)
```

with the worst core endpoint 7.2 ns short and about 2,500 endpoints below zero slack.
Without the engines every clock met on four seeds (`3984dde`). The six-engine placement was still being routed when this record was written.

## What limits it

The design is too full for the placer's legalisation, and the flip-flops' control sets
make it worse. Placement needs about 85 % of the logic cells, and at that fill the
engines' placement still misses the core clock by far, so cutting cells alone will not
close the design; the engines' long paths need pipelining or a floorplan. The count trees (16 of about 1,160 cells each), the B windows, A planes
and shadows (2,048 flip-flops per engine; after the plain flip-flops the largest control sets hold 1,024 flip-flops each, with a clock enable)
and the engine control are the largest items. The next steps are to cut cells, so that
placement has the usual few per cent of room, and flip-flop control sets, for example
by giving the windows and planes shared enables.

## Not run

No routing, timing or crossing check of the whole design, and no bitstream of it. No
placement PNG of the whole design, since no run placed it.
