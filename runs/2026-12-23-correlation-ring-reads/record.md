# Correlation rings: content of an earlier run, the start, and reads of dropped blocks

Three faults let a correlation engine count a block against ring words that its own run
had not written, or write a ring word that a read still fetched. We reproduced each in
the unit bench (`tb/corr`, four engines), mended them on top of `adad9f6`, and ran the
unit bench, the model tests, the short top-level runs and a synthesis of one engine.

## Causes

**Laps of an earlier run.** A ring word holds its group's lap as a tag, and a read
with another lap returns zeros. Nothing cleared the rings at a core reset or at an
enable, and the clear pointer jumped to the free frontier when a side became active.
After a core reset the pulse numbers, and with them the laps, start again, so the
words that the pointer skipped served the first run's counts to the second. In the new
test `core_reset` the deficit of engine 0 went below zero:

```
FAIL core_reset (28 counted, 16 skipped, 0 loss, 0 break, 0 overrun, 0 forced blocks, 54283 pairs, deficit 549755801622)
     engine 0 frame 0 against the pair count: DEFICIT_LOW is 4294966384, expected 0
     engine 0 frame 0 against the pair count: DEFICIT_HIGH is 15, expected 0
```

**The start.** P0 is taken two cycles into the start, but until the engine ran, each
side's frontier went on with its lane bound. When the B lane moved past the first
block's B range start in those cycles, the pointer zeroed the first groups of the range
after the side had written them. In `same_settings_apart` the engine enabled while lane
1 jumps from pulse 1,520 to 1,619 lost its B hit at 1,537, while the engine with the
same settings enabled 450 cycles earlier was right:

```
FAIL same_settings_apart (47 counted, 0 skipped, 0 loss, 0 break, 0 overrun, 0 forced blocks, 154073 pairs, deficit 61)
     engine 1 frame 0 against the pair count: DEFICIT_LOW is 61, expected 0
     engine 1 frame 0 against the pair count: bin 0 (d = -512) is 28, expected 29
```

**Reads for blocks that were then dropped.** An idle engine reloaded the window for the
block under decision, and filled the A shadow for it, before the block was decided. A
block decided as overrun, skipped, loss or break retires a few cycles later, and the
free frontier then passed the pulses that the reload or fill was still reading, so the
sides could write those words. The data of those reads was never used, because the
block was not counted, but the EBR's read of a word that the other port writes is
undefined. With settings beyond the keep-up table (`beyond_keep_up`, seed 4 of the case
generator):

```
[739509000] %Error: corr_side.sv:387: Assertion failed in tb_corr.unit.engine[3].engine.side_a: tb_corr.unit.engine[3].engine.side_a: ring word 124 read while it is written
```

## Mend

A disabled engine now zeroes its rings one word per cycle, as it already swept its block
table, and leaves IDLE only after a whole pass since it last ran: 512 cycles after a
core reset and at most 1,023 after a stop. An earlier enable waits, and P0 is taken
when the wait ends. Once a side's bound has been taken for P0, its frontier stays there
until the engine runs. No op and no shadow fill starts before its block is decided as
counted, so every read stays above the frontier until its block retires. A new
simulation check in `corr_side` stops on any ring read below the clear pointer. On the
old RTL it fires long before a write meets the read:

```
[170753000] %Error: corr_side.sv:389: Assertion failed in tb_corr.unit.engine[2].engine.side_a: tb_corr.unit.engine[2].engine.side_a: ring group 972 read after the clear pointer passed it
[45020000] %Error: corr_side.sv:389: Assertion failed in tb_corr.unit.engine[1].engine.side_b: tb_corr.unit.engine[1].engine.side_b: ring group 192 read after the clear pointer passed it
```

The first line is `beyond_keep_up` and the second `same_settings_apart`.

## Results

| Check | `adad9f6` | With the mend |
|---|---|---|
| `make test TB=corr`, short run | the 16 earlier tests pass, the 3 new ones fail | 19 of 19, planted faults caught |
| `tb/corr/run.sh` with `TB_MODE=full`, eight engines | not run | 21 of 21, planted faults caught |
| `beyond_keep_up`, short run | assertion at 739.5 us | pass, 121 overrun blocks, 169 counted |
| `pytest tests/model -k correlation` | not run, the model is unchanged | 28 passed |
| `make test TB=top`, short runs | not run | 7 of 7, 443.9 s |
| `make lint` | clean | clean |

One engine, `flow/synth.tcl` with `TOP=corr_engine` (yosys `synth_ecp5 -nowidelut
-cmp2softlogic`, flat), and the same with the hierarchy kept (`read_slang
--keep-hierarchy`) for the sides:

| Figure | `adad9f6` | With the mend |
|---|---|---|
| LUT4, flat | 3,984 | 3,964 |
| CCU2C, flat | 793 | 793 |
| FF, flat | 5,396 | 5,397 |
| side A, LUT4 / FF | 422 / 518 | 430 / 518 |
| side B, LUT4 / FF | 445 / 524 | 455 / 524 |
| engine without its sides, trees, window, counters and deficit, LUT4 / FF | 1,180 / 2,277 | 1,149 / 2,278 |

The sweep costs each side about 8 to 10 LUT4 and no flip-flop, and the wait two
flip-flops in the engine. Dropping the early reload and fill saves more than that, so
an engine is 20 LUT4 smaller. Ops that start only after the decision delay an idle
engine's block by its reload, which the drain bound and the settings table already
count. The unit bench's own drain allowance had left no room for the decision and the
start of the first op: with the mend, `poisson_10mhz`, `above_capacity_100mhz` and
`above_capacity_250mhz` first failed it by 1 to 16 cycles, and the allowance now gives
each counted block 32 cycles for them.

In the full run `beyond_keep_up` first failed with `8 swaps requested, 6 published`,
because eight frames take longer to read out than the 100 us between swaps and the
bench merges a request that finds one waiting. Its swaps are now 200 us apart with
eight engines.

## Not checked

No place-and-route was run, so the fill of the device after the change is not measured.
An enable that has to wait for the sweep is not exercised by any test. The block model
takes P0 as the larger first bound without the one that the page adds when no start is
given, which differs from the RTL when that bound is a multiple of 512. No test of the
unit bench starts on such a bound, and the model is left as it is.
