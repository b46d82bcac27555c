# sunrise-tcspc

A 16-channel time-correlated single-photon counting (TCSPC) time tagger for the
Lattice LFE5U-85F, speed grade 8, in the CABGA554 package, written in SystemVerilog.
Four front-end boards send time tags over LVDS links. A digital PLL locks to the
laser sync, and every detector tag becomes a pulse index and a phase that feed
per-channel phase histograms, eight correlation engines and a gated tag stream
buffered in SDRAM. The host reads registers, histogram frames and the stream
through a 32-bit USB FIFO bridge.

## Layout

| Path | Contents |
|---|---|
| `rtl/pkg` | shared package of formats and interfaces, read first by every tool |
| `rtl/link`, `rtl/core`, `rtl/mem`, `rtl/host`, `rtl/top` | the design |
| `sim/ecp5` | behavioural models of the ECP5 primitives that the design instantiates (files named `tb_*` are the models' own testbenches and are not compiled with the design) |
| `sim/models` | models of the boards, SDRAM, bridge and flash for the testbenches |
| `tb` | testbenches, one folder each, the top-level testbench in `tb/top` |
| `model` | bit-exact Python reference model |
| `tests` | pytest tests, with inputs written here in `tests/cases` and inputs from elsewhere in `tests/fixtures` |
| `murphi` | Murphi models of the link and histogram protocols |
| `constraints` | pin and clock constraints (LPF) |
| `flow` | synthesis and place-and-route scripts, settings, clock, crossing and target tables, mutation table |
| `scripts` | report and check scripts used by the flow |
| `doc` | specification and design documents |
| `runs` | records of runs that decided something (see `runs/README.rst`) |

## Tools

yosys with its built-in `read_slang`, nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog and Python 3.11. `make venv` puts pytest and numpy in `build/venv`.
`make model` needs rumur (Debian package rumur). `.ci/run` installs what CI uses.

## Build and test

The test command is

    make test

It runs pytest over `tests/` and every short testbench, and closes with a line
`N passed, N failed`. A run that finds no test, or skips one, fails. The benches
run side by side, and each Verilator build gets `BUILD_JOBS`, its share of the
processors that the process may use (its affinity mask and the cgroup CPU quota,
not the host's count). `CPU_SHARE=n` caps that number, and `TEST_FAIL_FAST=1`
stops starting benches after the first failure, which is how the planted-fault
runs use it.

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` over the RTL, with the primitive models and the waivers in `flow/lint.vlt` |
| `make test` | pytest and the short testbenches (`TB=name` runs one testbench) |
| `make check-flow` | constraints and flow settings against the clock table and the sign-off rules |
| `make synth` | yosys `synth_ecp5 -nowidelut -cmp2softlogic` of `tcspc_top` into `build/synth/tcspc_top.json`, with a utilization summary |
| `make check-pins` | every top-level port has a pin and an I/O standard in the LPF |
| `make fit` | nextpnr `--pack-only` of the synthesized netlist; `scripts/fit_check.py` fails unless every packed cell type fits the device |
| `make pnr SEED=n` | nextpnr-ecp5 with the LPF into `build/pnr/seed<n>/`, summary against `flow/clocks.txt` and a placement PNG |
| `make seeds` | the committed seed (`flow/seed`) and three others side by side, all four reported |
| `make crossings` | routed delay and skew of every crossing in `flow/crossings.txt` on the committed seed |
| `make pack` | ecppack of the committed seed's routed result into `build/pack/` |
| `make flash-image` | the release flash image `build/flash/tcspc_top_flash.bin`: the committed seed's bitstream as the primary image at 0 and the golden image at 0x200000, with the jump table in the last sector (`GOLDEN=file.bit` names another golden image, see `doc/flash.rst`) |
| `make pack-ci` | one nextpnr run with `--timing-allow-fail` and router2 (`CI_PNR_FLAGS`), and ecppack (not part of CI) |
| `make ooc UNIT=name` | one unit synthesized and placed out of context, Fmax against `flow/ooc_targets.txt` |
| `make ooc-all` | every unit of the target table |
| `make model` | the Murphi models through their runner (outside CI) |
| `make coverage` | Verilator line coverage of the top-level testbench, at least 90 % of the RTL's lines |
| `make rates` | the full-length top-level testbench in Verilator |
| `make netlist-smoke` | the synthesized netlist in Icarus under the smoke testbench (`tb/smoke`) |
| `make fourstate` | the smoke testbench on the RTL in Icarus, checking that no control output is X or Z after reset |
| `make mutations` | every planted fault of `flow/mutations.tsv` must be caught by its check |
| `make mutations-draw` | appends new rows to the mutation table, three in the RTL, one in the constraints and one in the flow settings unless `RTL_ROWS`, `LPF_ROWS` or `FLOW_ROWS` say otherwise (commit the table before a run) |
| `make release` | the full-size runs from a clean checkout |

Synthesis and place and route are redone when the content of their inputs
changes (a SHA-256 stamp per stage), not when only a file's date does.

CI (`.ci/run`) lints, checks the flow settings, runs `make test`, synthesizes the
whole design, checks the pins, checks that the netlist packs into the device's cells
(`make fit`) and runs the planted faults. **CI does not place, route or pack a
bitstream.** A full-size route of the whole design takes longer than CI's time
allows, so the routed bitstream is built by `make pack`, `make flash-image` and
`make release`. Timing is judged only by `make pnr`, `make seeds` and `make release`,
which never use `--timing-allow-fail` or `--lpf-allow-unconstrained`.

The fit is judged on nextpnr's packed cells, not on the synthesis count. nextpnr
starts every carry chain whose first carry input is connected with a feed-in cell
and ends every chain whose last carry output is connected with a feed-out cell, so
the packed TRELLIS_COMB count came out about 8 % above yosys' LUT4 total.
`flow/carry_chains.py`, run before packing, disconnects carry outputs that nothing
reads, and rewrites the first half of a chain head whose carry input and C0 and D0
are constant so that it generates the first carry itself (with the first sum moved
to a LUT4 when something reads it). Each rewrite is checked against the CCU2C
model in the script and by a pytest over the half's truth tables.

`make release` refuses a tree with changes, removes the earlier results and runs
lint, the flow checks, the tests, the pins, the four seeds (the committed one and
at least one other must meet every clock, hold included), the crossing check, the
pack, the full-length rates, coverage, the netlist smoke test, the four-state run
and the planted faults. It lists every step that failed.

## Testbenches

The benches are `link`, `skew`, `lane`, `dpll`, `hist`, `corr`, `stream`,
`sdram_model`, `tod`, `flash`, `host`, `top_blocks` and the top-level `top`; their
cases are listed in `doc/unit_tests.rst`, `doc/unit_tests_core.rst` and
`doc/testbench.rst`. Place and route (`make pnr`, `make seeds`, `make pack-ci`)
first runs the fit check of `make fit` on nextpnr's packed cells, and stops with the
figures when the design does not fit.

A testbench is a folder `tb/<name>/` with a `run.sh`. The test runner starts it in
its folder with `TB_MODE=short`, `REPO` (the checkout) and `BUILD_DIR` (its own
folder under `build/tb/`) set, and it passes when `run.sh` exits with status 0.
It must exit with a non-zero status on any mismatch and when a tool or file it
needs is missing.

The top-level testbench is module `tb_top` in `tb/top`, with the design as
instance `dut`. `tb/top/sources.f` lists its files other than the RTL and the
primitive models, one a line. It takes `+mode=short` (CI length), `+mode=smoke`
or `+mode=full` (release rates), ends a passing run
with a line that begins with `PASS`, and ends a failing one with `$fatal`.

The smoke testbench is module `tb_smoke` in `tb/smoke`, which Icarus and Verilator
both take. Built with `TB_NETLIST` it looks only at the ports of `dut`, because the
synthesized netlist keeps no inner hierarchy. `make fourstate` runs it on the RTL in
Icarus and checks the outputs listed in `flow/control_outputs.txt` from the end of
`rst_por` on, and `make netlist-smoke` runs it on the netlist.

## Planted faults

`flow/mutations.tsv` holds one row per planted fault: an id, the file, the text
of the line, the operator, the line that the operator makes of it, the make
target that must fail on it, and a status (`active`, or `equivalent:` and the
reason). The operators are a fixed list:

| Operator | Where | Fault |
|---|---|---|
| `invert-condition` | RTL | an `if` condition negated, or `==` and `!=` exchanged |
| `off-by-one` | RTL | a constant one higher (one lower where it would overflow its width) |
| `swap-operands` | RTL | the operands of `-`, `<`, `>` or `>=` exchanged |
| `drop-reset-term` | RTL | a reset removed from a sensitivity list or a condition |
| `gray-to-binary` | RTL | a Gray encoding replaced by the plain binary value |
| `lpf-frequency` | constraints | a FREQUENCY lowered by a fifth |
| `lpf-io-type` | constraints | an IO_TYPE changed to another bank voltage |
| `flow-target` | flow settings | an out-of-context target or a pin clock lowered by a fifth |
| `flow-option` | flow settings | the speed grade, `-nowidelut` or `--timing-allow-fail` changed |

`make mutations` first runs every check on an unmutated copy of the tree, since
a check that already fails there proves nothing. Each row is then applied to its
own copy under `build/mutations/`, and the target fails unless every check fails
on its mutant. A mutant that does not elaborate counts as not caught. A row
finds its line by its text, so it follows a line that moved, and where the line
was rewritten it takes the closest line and applies the operator again. A row
leaves the table only when its mutant does not build or its logic is deleted. A
fault shown to be equivalent stays in the table with the status `equivalent`,
and another row is drawn. Draws only append rows, with a fixed seed, and the
run refuses a table with uncommitted changes.

## Status

Every unit of release 1.0 is built and has its own bench. The whole design with its
eight correlation engines packs into the LFE5U-85F: 81,951 of 83,640 TRELLIS_COMB
(98.0 %), 70,683 flip-flops (84.5 %) and 194 of 208 EBR on commit `7dc7415`
(`runs/2026-12-26-long-gaps/7dc7415-fit.txt`). It has not been placed and routed at
full size: at this fill no placer run has found a legal place for every flip-flop, and
a probe with six engines (85 %) placed but did not route
(`runs/2026-12-23-placement/record.md`, `runs/2026-12-23-area-round/record.md`). Each row names the commit and run of its
figures.

| Sign-off item | Status |
|---|---|
| Lint clean (`make lint`) | met on commit `bd23559` (in `.ci/run`) |
| Unit benches and model tests (`make test`) | met, 307 passed and 0 failed on commit `2262211` (294 pytest tests and 13 benches, 5.1 minutes) |
| Self-checking top-level testbench against the model (`tb/top`, in CI) | met on `c0580d1` (in `make test`): twelve short runs (clean; every domain reset alone with an access in the first cycle after each; a cable pull; the laser off; a silent link; a mem reset with the loop unlocked; a stream stall; a slow board beyond the latency bound; 50 Mtag/s with the lane settings at reset; engines across a core reset; engines enabled apart; engines beyond the settings table) match the model on every lane beat, lane counter, histogram, correlation frame and stream record, and every run checks the first control frames bit for bit (`doc/testbench.rst`); in full mode, a laser dark for 4.2 ms, longer than the tick wrap, loses lock and matches the model with the DPLL counters stated in the case (`laser_dark`, passed on `7dc7415` in 10 minutes, `runs/2026-12-26-long-gaps/record.md`) |
| Correlation engines bin for bin against the model and a count by definition (`tb/corr`) | met on `c0580d1`, 25 of 25 cases in short mode, among them loss spans and a silence whose counted blocks lie 2,046 to 3,073 blocks apart; 28 of 28 with eight engines in full mode (`doc/unit_tests_core.rst`, `runs/2026-12-23-far-positions/record.md`) |
| Stream at 20 Mtag/s with at least 70 % SDRAM efficiency, and a 100 ms host stall (`tb/stream`) | met: 96.6 % efficiency with the ring backed up; the full 100 ms stall at 20 Mtag/s lost no record and drained in 98 ms (full mode, `doc/unit_tests.rst`) |
| Time of day and flash with dual boot (`tb/tod`, `tb/flash`) | met, including an upgrade interrupted at twelve points that always boots an image (`doc/unit_tests.rst`) |
| Murphi models (`make model`) | met, see `runs/2026-12-21-murphi/record.md`; the loss spans are not in the link model |
| Every clock met, hold too, on the committed seed and one of three others (`make seeds`) | not met: the whole design packs (`make fit`) but has not been placed and routed at full size. Without the engines (`3984dde`) seeds 2 to 4 met every clock and seed 1 missed the host clock by 0.38 ns; with the registered upstream choice of `4b2f45d` seed 1 met every clock too (`runs/2026-12-21-full-size-whole-design/record.md`) |
| Every port pinned with its I/O standard (`make check-pins`, `scripts/interface_table.py --check`) | met, 133 port bits on 161 pins; `make check-flow` also checks every output's slew against `flow/io_types.txt` |
| Every clock crossing listed, synchronized and bounded (`make crossings`) | met without the engines: 28 crossings within their bounds on seeds 1 and 2 of `3984dde` and on the seed 1 run with the registered choice, after `3febbe1` listed three it had found unlisted |
| Timing budget of each external interface | SDRAM in `doc/stream.rst` (0.1 to 0.2 ns on assumed figures, every SDRAM output and the clock at fast slew), bridge in `doc/host.rst` (slow slew), link gearboxes on one edge-clock tree each (`runs/2026-12-21-link-edge-clocks/record.md`) |
| Line coverage of 90 % (`make coverage`) | met, 92.1 % of 5,582 RTL lines on commit `7dc7415` (`runs/2026-12-26-long-gaps/7dc7415-coverage.txt`) |
| Netlist smoke test (`make netlist-smoke`) and four-state run (`make fourstate`) | met on `bd23559` in `.ci/run`: the smoke testbench (`tb/smoke`) passes on the synthesized netlist in Icarus, and no control output is X or Z from the end of the power-on reset (9.56 us) to the end of the run (22.6 us); the four-state run failed to compile on `be9bfc6` (`runs/2026-12-23-far-positions/record.md`) |
| The design fits the device (`make fit`, in CI) | met on `7dc7415`: 81,951 of 83,640 TRELLIS_COMB (98.0 %), 70,683 FF (84.5 %), 194 of 208 EBR, 66 of 156 MULT18X18D after nextpnr's packer (`runs/2026-12-26-long-gaps/7dc7415-fit.txt`), but too full to place |
| Bitstream packs | met without the engines (seed 2 of `3984dde`, 1,357,516 bytes); not yet for the whole design, which is not routed; CI no longer routes (see above) |
| Planted faults caught (`make mutations`) | met, 6 of 6 caught on commit `bd23559` in `.ci/run` |
| Full-length rates in Verilator (`make rates`) | met on commit `be9bfc6`: 5.08 ms at 50 Mtag/s on every link with an 80 MHz laser, 891,800 lane beats all accounted for in the lane counters, 64 histogram frames bin for bin, 32 correlation frames word for word and 78,377 stream records through a 1 ms host stall, none lost (13.1 min in Verilator, `runs/2026-12-23-far-positions/be9bfc6-rates.txt`) |
| Units timed alone a third above their clock (`make ooc`) | met for every unit timed: one correlation engine 129.1 MHz against 120 on `1ca3730`, every unit changed for the fit (`runs/2026-12-21-fit/record.md`), and the stream, reference and correlation parts that had no row, on four seeds each (`runs/2026-12-23-out-of-context/record.md`, `stream_ring` on `56817b1`); the units of the area round on two seeds each (`runs/2026-12-23-area-round/record.md`); `corr_engine` at 134.4 / 130.1 MHz on `be9bfc6` (`runs/2026-12-23-far-positions/record.md`) and `dpll` at 135.3 / 142.4 MHz on `7dc7415` (`runs/2026-12-26-long-gaps/record.md`), seeds 1 and 2; the core as one unit does not, see known issues |
| Upgrade within 1.1 times the release LUTs per correlation engine | not started; the base is one engine at 6,496 LUT4 on `8bdf2e9`, and the engine is now smaller (`runs/2026-12-21-fit/record.md`) |
| CI within the aim of twenty minutes (`.ci/run`, fresh clone, empty HOME) | met on the CI machine for `3b6206c` (15.2 minutes), not yet shown for this commit: here `.ci/run` passed on `bd23559` in 21.8 minutes in a fresh clone with an empty HOME and `CI=true` (304 tests passed, 6 of 6 planted faults caught, fit, four-state run and netlist smoke test passed), with other jobs on the machine, where synthesis took 13.3 minutes against about 10.6 on a quiet machine (`runs/2026-12-26-long-gaps/record.md`, `runs/2026-12-23-ci-time/record.md`) |
| Floorplan in the hand-off | not met: the pins, banks, PLL corners and link edge-clock sites are fixed (`doc/pins.rst`, `doc/clocking.rst`), but there is no region plan or region constraint for the logic, see known issues |

## Known issues

| Issue | Reason |
|---|---|
| The whole design fills the device | It packs into 98.0 % of the logic cells (`7dc7415`, up from 96.4 % on `454ca73` with the mends for positions far apart, about 170 LUT4 per engine, and the loop's long-gap flag), which leaves no room to place it. Four attempts have failed: the heap placer at 99.4 % (`e951d0f`) and 98.8 % (`c6a10a1`) found no legal slice for an A-plane flip-flop; a first round of unit cuts and packing fixes (`runs/2026-12-21-fit/record.md`); placer runs on `adad9f6` with denser spreading, no limit on placement attempts and the static placer without a time limit (`runs/2026-12-23-placement/record.md`); and a second round of cuts in every large unit, each exact at its ports, which saved 2,025 cells and 1,447 flip-flops (`runs/2026-12-23-area-round/record.md`). The units are near the floor of their present function: the count trees (16 of about 1,160 cells each), the engines' sides (16 of about 640) and the engine bodies (8 of about 1,900) make up 54 % of the logic, and the requirements' estimate of 2,200 LUTs per engine is far below what a bitmap correlator that keeps up with an 80 MHz laser needs. Probes with fewer engines (scratch copies of `adad9f6`, not committed): at seven engines (91.9 %) the static placer was still legalising after about four hours; at six (85.2 %) it placed, nextpnr estimated the core clock at 54.7 MHz against 90, and router2's overuse fell to about 73,000 wires and then grew on every pass to 155,000 after 18 passes. So the engines need a cheaper structure, not further trimming, before the design can be placed and routed. |
| No full-size sign-off of the whole design | Follows from the above: `make seeds` has not been run on the whole design, and the placements of `e951d0f` are in `runs/2026-12-21-fit/record.md`. The design without the engines met every clock on all four seeds (`3984dde`, and seed 1 with the change of `4b2f45d`). |
| Smoke and four-state runs are short | The smoke testbench covers 13 us after the resets, while the boards send idle words and the SDRAM controller is still in its power-up wait, so the control outputs are judged mostly at their idle values. On the netlist it waits a fixed 14 us for the resets, which only the RTL run confirms (the last reset ends at 9.76 us there). The top-level testbench's `TB_NETLIST` build is no longer used by any flow. |
| Correlation deficit with Poisson hits at 80 MHz | Only one pass fits a block at 80 MHz, so pulses with several gated hits are counted once, and about 14 % of pairs at 12.5 Mcps (4.6 % at 3.75 Mcps) go to the frame's exact deficit count instead of the bins. A detector whose dead time exceeds the gate width loses nothing. |
| Correlation coverage above 80 MHz and ring overrun above 188 MHz | A stride counts every S-th block: 50 % up to 129 MHz, 33 % up to 194 MHz, 25 % to 250 MHz. Above 188 MHz a lane backlog after two missed syncs can overrun the 4,096-pulse rings; the blocks are counted as overrun and the frame is flagged (`doc/sizing.rst`). |
| Correlation corner cases | Under very dense loss spans, breaks or overruns the engine merges ranges and drops a few blocks more than the page's rule (`doc/correlation.rst`). |
| Correlation start and ring checks | The unit bench's `same_settings_apart` and `core_reset` cases and the top-level runs `engines_core_reset`, `engines_enabled_apart` and `engines_beyond_table` cover the engine start, the ring clear and the ring reads. The top-level `engines_enabled_apart` run does not reach the few start cycles in which a side's frontier could move on; only the unit case does, at one exact cycle. An enable that lands two cycles before a lane burst that crosses a block boundary starts the engine one block before the bench's start mark (its frame still matches the model of its own P0). An enable that waits for the ring clear after a stop is not tested, and the model takes P0 one low when the first bound is a multiple of 512 with no start given. The ring-collision check fires only when a write and a read meet in one cycle, so `engines_beyond_table` reaches it on one of six seeds; the check of reads below the clear pointer covers the rest. The clear pointer reloads the frontier in the cycle after a jump, and a frontier that fell back in that cycle could move it back; no run has shown it. |
| Lane UNLOCKED counter | UNLOCKED counts the skew unit's holdover releases only. A tag released against the first interval after lock but lying before its start is rebased unlocked by the lane and shows in its histogram frame's unlocked word, not in the lane's counters. |
| Skew FIFO and interval ring margins | At the reset values the skew FIFO holds 511 of 512 entries for 56 Mtag/s on one channel (margin 1.00), and a LATENCY_BOUND above 4.0 us needs a longer holdover wait and a lower rate on one channel. The interval ring's margin of 1.17 at the 6.0 us limit rests on an argument for a backlog of several intervals that drain at once; the lane's simulation check is the backstop. |
| Unlocked beats in two bank rules | The phase histograms and the correlation engines assign unlocked beats to banks by different rules, so their unlocked counts for one channel can differ around a swap. |
| Latency bound at full rate | At 50 Mtag/s with Poisson tags a link's own queueing passes the 4.0 us reset bound in about 5.5 x 10^-13 of frames (once in about 500 hours) for a board that sends a frame as it closes, and in about 3.2 x 10^-11 (once in about 9 hours) for a board that adds 0.3 us; each time the lane opens a loss span and drops the late tags. At 56 Mtag/s with Poisson tags the link is fully loaded and the wait has no bound. These figures come from `scripts/link_queue.py`, not from the RTL. A larger LATENCY_BOUND, up to its 6.0 us limit, needs a longer holdover wait and lower rates on one channel to stay within the skew FIFO (`doc/sizing.rst`). |
| Register access while frames go up | A response waits behind a whole frame packet, so while frames flow the host gets about one register answer per frame (about 11 us). |
| Stream drops after a holdover recovery | Every tag that waited in the skew FIFOs leaves unlocked at once and passes every window, so the gate can drop records; they are counted and marked. |
| Upgrade needs two PROGRAMN pulses | ecpmulti gives the primary image a next-boot address at the golden image, so PROGRAMN from the old primary boots golden and a second pull boots the new primary. The installed ecpmulti fails with `map::at` on `--golden` with one input, and `scripts/flash_image.sh` works around it (`doc/flash.rst`). The boot rules are our reading of Lattice's note on dual boot and have not been tried on a board. |
| Time of day settling | After a frequency step a single 1 s gate can be 3.7 ppb off, because a gate boundary can be seen one cycle late; only the mean of five gates is within 1 ppb. A missed 10 MHz edge that does not trip the 1 us timeout biases its gate by 100 ppb. |
| `tcspc_core` alone misses its out-of-context target | 114.3 MHz against 120 MHz on `3270075`; every unit alone meets its target, and the full device meets 90 MHz. The unit of eight correlation engines is not timed alone, because it was still routing after 47 minutes. |
| IDDRX2F transfer untimed | nextpnr does not time the ECLK-to-SCLK transfer inside IDDRX2F on any link, and no public figure that we could consult bounds it. Links 1 and 3 now run gearboxes and divider on one tree (`flow/gearbox_eclk.py`). |
| Thin I/O margins on assumed figures | SDRAM setup 0.1 to 0.2 ns (`doc/stream.rst`), bridge read hold 0.2 ns (`doc/host.rst`), with the part and board figures marked assumed. The SDRAM budget needs every SDRAM output within 0.3 ns of the clock output; all 50 are at fast slew, and the switching noise of 49 fast outputs in banks 0 and 1 is not checked. |
| Primitive model assumptions | The 25 ps DELAYF tap, the IDDRX2F bit order and ALIGNWD behaviour in `sim/ecp5` are our reading of the device documentation, not checked against a vendor model. |
| Host reset during an access | The access gets no response and may already have taken effect. |
| Misframed host words | The checks catch a misread word 0 only; until the host re-frames, one misframed access can reach the bus, and a misframed read of the time-of-day STATUS clears its stepped flag (`doc/host.rst`). |
| Host response bound | `tb/host` checks the 1,161-cycle bound of `doc/host.rst` with a real 1,036-word frame (1,055 cycles seen), but the page's count leaves out `upstream_mux`'s idle cycle per packet and the bus turns that it allows, and no bench builds the page's worst case of three responses ahead. `tb/host` does not drive the host port's stream FIFO; the stream bench and the top-level bench do. |
| Reset details not placed | The new `por_level` path into the control-frame start has not been placed and routed at full size. After a core reset the core copies of RING_DROPPED and BLOCKS read 0 for about six cycles until the next status copy; by estimate no host read arrives that early, and no test checks it. |
| Thin out-of-context margins | `stream_ring` meets 166 MHz alone with 0.12 ns to spare on seed 1, and `corr_readout` fell from 148 to 131.9 MHz against 120 (`runs/2026-12-23-out-of-context/record.md`). |
| Floorplan | Only the fixed sites are constrained: pins and banks, the three PLL corners, the link edge-clock synchronizers and dividers, and the I/O registers. No region plan or region constraint places the lanes, histogram RAMs or engines, because the whole design has not yet been placed at all; the upgrade can only keep the same pins and clocks until one exists. |
| Link training needs about 60 us of idle words | A board sends only idle words for 100 us after its zero command; after a cable pull the link came up again 2.2 us after its clock returned in the top-level case. |
| LUT estimates | Against the requirements' table, in LUT4 equivalents of hierarchical synthesis on `e951d0f` (`runs/2026-12-21-fit/record.md`): link receiver about 1,470 (1,200), skew unit 2,370 (1,500), loop 3,290 (2,500), rebasing lane with its multiplier 1,100 (2,200), correlation engine 5,600 (2,200), stream about 3,160 (2,500). The estimates are not targets. |
| Murphi cut-downs | The link model does not carry loss spans; three frames with lane-1 tags are not checked, and histogram counts are checked on one channel (`doc/protocol_models.rst`). |
| CI time | The CI machine took 15.2 minutes on `3b6206c`. Here `.ci/run` took 21.8 minutes on `bd23559` on a busy machine and 16.0 on `fdef875` on a quiet one. The one-core chain of synthesis, fit and netlist smoke test (about 16 minutes here when quiet) sets the time of the test step. |
| ABC aborts on some netlists | yosys' ABC run aborted in its `&mfs` step (an assertion) on several commits of this work and not on others, and yosys went on with the mapping of the step before. `scripts/synth_summary.py` now fails the synthesis when that happens; the committed commits synthesize without it. |
| DPLL register reads and counters | The loop's counters share one LUT RAM read port with register reads, so a register read of the block holds a counter increment for a cycle (`doc/dpll.rst`). |
| Long-gap flag rests on sync latency | The loop tells a dark longer than the 4.19 ms tick wrap from a short one by a flag that watches mirror time, and that is exact only while every sync tag reaches the loop less than about 0.5 ms after its own time (`doc/dpll.rst`, Long gaps). Sync tags are not checked against the link latency bound (at most 6.0 us), so a board that delivered its sync tags that late could have a gap sorted wrongly; the benches deliver them within 3 us. Two random cases of `tb/dpll` put 34 darks on both sides of the window, the 2^30 top, the flag's window edges (3 x 2^29 and 2^31 ticks after the reference) and k x 2^32 ticks, starting in ACQUIRE, TRACK and LOCKED, but a dark on either side of a flag edge ends the same way by design, so they cannot show whether the flag was set, and a fault that moves an edge while staying above 2^30 would pass. A negative acquisition gap is only in the model tests. The top-level dark of 5,253 sync periods runs only in full mode (`tb/top`, `laser_dark`). |
| Skew unit relies on the mirror's coarse steps | The stale limit keeps only bits 31:13 of the mirror time, which is exact while `ref_block` moves the mirror in steps of 8,192 ticks, as it does; a simulation stops on a mirror time off its step. |
| Correlation bench and loss spans | `tb/corr` has long loss spans (up to 2,047 blocks, 3,072 in the full run) but barely exercises the merging of short ones: three deliberate faults in the sides' span logic were caught only by a random comparison of the side alone, which is not committed. The scrub's margin (a sweep of a few thousand cycles against more than 10,000 for 253 laps) is argued in `doc/correlation.rst`; the fastest bench case moves the bound a block every 24 cycles. A scratch bench of one engine that checks every ring read over millions of pulses found the lap alias at strides 2 and 4 and is not committed; `tb/corr` covers that alias at stride 4 only. |
| Histogram unlocked-count sampling | Under the swap rule the idle bank's unlocked counts stand still during a readout, so the histogram bench cannot tell a count sampled a cycle early or late; a random comparison with the rule broken on purpose checked it when the readout interface changed. |
| Deframer writes entries of bad frames | The deframer writes the header and close entries of every frame in place, also of frames that then fail their CRC; nothing reads above the committed frames, so the reader never sees them. |
| Engine timing alone | `corr_engine` meets 120 MHz alone with 134.4 and 130.1 MHz on seeds 1 and 2 of `be9bfc6`, and with between 121.6 and 137.4 MHz across the earlier area changes; its worst path moves by about 8 % with placement. |
