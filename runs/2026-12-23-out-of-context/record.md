# Stream, reference and correlation units timed alone

Ten units had figures in earlier records but no row in `flow/ooc_targets.txt`, so
`make ooc` refused them and `make ooc-all` never timed them. They now have rows, one
per clock, a third above each clock. Each was run with `make ooc UNIT=<name>` on the
committed seed 1, on the working tree on top of `adad9f6` (nextpnr-0.11.1, Yosys
0.69), and again on seeds 2 to 4 with the same nextpnr command (`make ooc
UNIT=<name> SEED=<n>` runs it). `reset_ctrl` was run again as well, because
`stream_ring` has changed (`c6a10a1`) since the mem domain was last timed alone.

| Unit | Clock | Target MHz | Seed 1 MHz | Lowest of seeds 2 to 4 | LUT4 | FF | EBR |
|---|---|---|---|---|---|---|---|
| stream_ring (chunk registered) | mem | 166 | 169.5 | 180.7 | 783 | 522 | 0 |
| sdram_ctrl | mem | 166 | 230.5 | 216.4 | 173 | 122 | 0 |
| record_fifo | core / mem | 120 / 166 | 225.3 / 189.1 | 210.2 / 192.3 | 110 | 179 | 2 |
| stream_status | mem / core | 166 / 120 | 453.5 / 390.2 | 403.9 / 419.1 | 5 | 190 | 0 |
| stream_fifo | mem / host | 166 / 133 | 185.8 / 162.3 | 178.4 / 145.3 | 241 | 187 | 2 |
| ref_block | mem / core | 166 / 120 | 216.2 / 238.5 | 211.8 / 230.3 | 332 | 532 | 0 |
| corr_tree | core | 120 | 166.1 | 156.9 | 1,158 | 226 | 0 |
| corr_regs | core | 120 | 208.3 | 214.2 | 479 | 713 | 0 |
| corr_readout | core | 120 | 131.9 | 126.7 | 606 | 175 | 0 |
| corr_totals | core | 120 | 130.9 | 128.3 | 368 | 237 | 1 |
| reset_ctrl | core / mem / host | 120 / 166 / 133 | 430.3 / 347.7 / 489.7 | 457.7 / 333.2 / 490.7 | 141 | 121 | 0 |

Every unit meets its targets on seed 1 and on seeds 2 to 4, `stream_ring` after the
change below. `ref_block` is timed alone now that its DDR
cells sit in `ref_pins`, and the header of the target table names `ref_pins` among
the pin wrappers instead of `ref_block`.

A unit with two or three clocks gets one clock constraint per row from
`flow/ooc_clocks.py`, and `scripts/pnr_summary.py` fails if a row's clock is missing
from the report or a reported clock has no row. Paths between the clocks are only
listed as maximum delays (`record_fifo`: 1.02 ns core to mem, 0.96 ns mem to core).
They are judged in the full design by `make crossings`. The block RAMs are placed and
timed like any other cell. The worst path of `corr_totals` starts at the RAM output
(`Info:   clk-to-q  4.10  4.10 Source totals.0.0.DOA4`) and ends after the 33-bit add
at `new_value`, 7.64 ns in all.

## The ring's margin

`stream_ring` meets 166 MHz on seed 1 with 0.17 ns to spare and on seed 4 at 177.3,
but misses on seed 2 (165.6 MHz) and seed 3 (156.6 MHz, -0.36 ns). Every seed has the
same worst path, from the low byte of the read pointer through the 9-bit subtraction
`chunk_words = 256 - read_pointer[7:0]` and the compare `fill[8:0] < chunk_words`
into `read_words`. Two carry chains and the select share one cycle, and the logic
takes 2.6 ns on every seed, so routing decides the result. Seed 3:

```
Info:   clk-to-q  0.40  0.40 Source request_address_LUT4_Z_7_D_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.39 Source read_words_TRELLIS_FF_Q_3.DI
Info: 2.59 ns logic, 3.79 ns routing
```

The earlier figure was 174 MHz at `03a4887`, before `c6a10a1` changed the ring.

The read chunk (256 less the low byte of the read pointer) now has a register stage of
its own, so the compare starts from a register. The wishes are then at most four
cycles old when used, against the nine cycles for which the controller is busy after
every burst, and a new simulation check in `stream_ring` stops the run if a read ever
crosses its 1 KB chunk or exceeds the fill. The stream bench passes; with the chunk
one word too large it stops at the check (`read of 257 words at 1792 with 768 words
filled`). A chunk held at 256 words was not caught, because in every stream case the
read pointer is on a chunk boundary whenever more than the rest of a chunk is filled.

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| before (MHz) | 170.8 | 165.6 | 156.6 | 177.3 |
| chunk registered (MHz) | 169.5 | 190.5 | 180.7 | 182.0 |

Seed 1 now ends at a write-side path (`write_advance` into `write_data`, 1.48 ns of
logic and 4.43 ns of routing) with 0.12 ns to spare.

| Unit | Earlier figure (MHz) | At | Now, seed 1 (MHz) |
|---|---|---|---|
| stream_ring | 174 | `03a4887` | 169.5 (chunk registered) |
| corr_tree | 152.8 against 130, inputs registered | `4070389` | 166.1 |
| corr_regs, corr_readout, corr_totals | 208, 148, 129 | `e2439cc` | 208.3, 131.9, 130.9 |
| reset_ctrl | 429.6 / 338.8 / 470.4 | `68a0884` | 430.3 / 347.7 / 489.7 |

`corr_readout` lost 16 MHz since `e2439cc`. Its worst path now runs from `word`
through the header offset and the totals word select into `issue` and the reset of
`request_word` (7.58 ns, 4.59 ns of it routing), and it still clears 120 MHz on every
seed.

## What was not checked

`sdram_io`, `ref_pins`, `flash_io`, `link_phy` and `host_port` remain untimed alone,
because nextpnr places IOLOGIC only at a constrained pin. The figures above have no
I/O in them. `make ooc-all` was not run, so the older rows were not timed again here.
