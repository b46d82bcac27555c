Design review
=============

The plan was read against the requirements by readers who had no part in it, each
working concrete cases through it and reporting only faults shown by a failing case.
Every fault is fixed in the design or, where no fix is possible, recorded with its
arithmetic. The column "Covered by" names the test or run that shows the fix, and says
open where that test does not exist yet.

Faults of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame opens 0.4 us before an epoch boundary. Tags after the boundary are
       extended with the old epoch, read 262.144 us early and, on the sync link, look
       like a phase jump.
     - high
     - Tags are extended from the close time's epoch, less one where the tag's 28-bit
       time is above the close time's. A tag later than its close time damages the
       frame.
     - ``make test TB=link``: ``epoch``, ``epoch_wrap``; top level: open
   * - R2
     - Decimation not tied to the period. D = 1 at 80 MHz floods the loop, D = 1,000
       overflows the skew FIFO and D = 65,535 aliases the wrap-around time.
     - high
     - D is accepted only when 0.6 us <= D x T <= 1.2 us and D <= 300. Outside the
       band the loop flags an error and tags leave unlocked.
     - ``make test TB=dpll``: ``band_edge_*``, ``band_outside_*``,
       ``decimation_*_out_of_range``, ``two_missed_syncs_80mhz``;
       ``TB=skew``: ``two_missed_syncs_56mtag_raised_wait``
   * - R3
     - One-sided reset of a crossing replays old frames into the loop or runs a phantom
       Wishbone access.
     - high
     - Paired reset on every crossing. Neither end shows ready until both have left
       reset.
     - ``TB=link``: ``core_resets``, ``link_reset``; ``TB=host``:
       ``core_reset_open_access``, ``host_reset_open_access``,
       ``core_reset_frame_going_up``, ``host_reset_packets``
   * - R4
     - A mem reset restarts the coarse-time mirror, so unlocked release and dead-link
       bounds run 0.78 ms off.
     - high
     - The mirror and the board outputs take only the power-on reset.
     - ``TB=top_blocks``: ``mirror_through_mem_reset``; ``TB=top``:
       ``mem_reset_unlocked`` (mirror offset unchanged, every unlocked tag leaves
       within 20.3 us of its time with a 20 us wait)
   * - R5
     - The golden image at address 0 boots at every power-up.
     - high
     - Dual boot with the primary at 0, the golden image at its own address and the
       jump table in the last sector. The upgrade rewrites only the primary.
     - ``TB=flash``: ``power_up_boots_primary``, ``upgrade_interrupted`` (twelve stop
       points), ``upgrade_complete``
   * - R6
     - Two PLLs planned in one corner, where the device has one.
     - high
     - mem at the upper-left PLL, core at the lower-left, host at the upper-right.
     - full-size run record, PLL sites
   * - R7
     - One marker beat per tag halves the lane bus to 45 Mtag/s.
     - high
     - The release bound rides on every beat, and a marker goes out only in an idle
       cycle.
     - ``TB=skew``: ``backlog_one_release_per_cycle_50mtag``; ``make rates`` on
       ``bbbbbbf``: 50 Mtag/s on every link for 4.6 ms, every beat, histogram and
       correlation frame equal to the model
   * - R8
     - Committing a frame moves the published Gray word pointer by many bits at once.
     - high
     - A Gray count of committed frames steps once per frame, and the reader reads
       whole frames by their length.
     - ``TB=link``: ``frames``
   * - R9
     - Gray skew bounded by the destination period lets a mem pointer arrive one step
       early.
     - medium
     - Every Gray bus is bounded by the shorter of its two periods.
     - ``TB=top_blocks``: ``mirror_gray_one_bit_steps``; ``make crossings``: 28
       crossings within their bounds, the stream and host stream Gray buses among
       them (``runs/2026-12-21-full-size-whole-design/record.md``)
   * - R10
     - Correlation pair demand of 1.0 G pairs/s per half against 90 M.
     - high
     - Superseded by C5. The arithmetic is kept in the sizing page.
     - ``TB=corr``: ``above_capacity_100mhz``, ``above_capacity_250mhz``

Cases from a second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The loop locks to half or twice the laser period. After D is changed from 48 to
       96, gaps still in flight give T = 6.25 ns at 80 MHz, and later gaps of 192
       pulses pass as one missed sync with zero error. A tag lost in the first gap at
       D = 48 gives a half-rate lock.
     - high
     - The period is taken only from four consecutive gaps that agree within 1/16. A
       decimation write discards the next eight syncs. Three consecutive gaps that are
       not one interval, or one phase error above the jump threshold, drop the loop
       back to acquisition. Tests compare indices with the laser's true pulse numbers.
     - ``TB=dpll``: ``decimation_change_48_to_96_in_flight``,
       ``tag_lost_in_first_gap_d48``; ``tests/model/test_dpll_rules.py``
   * - C2
     - At 1 MHz with 2 Mcps on A, a 512-event history covers only 256 pulses, so bins
       +256 to +511 stay nearly empty without any skipped count.
     - high
     - The history holds one entry per occupied pulse with its hit count.
     - ``TB=corr``: ``history_low_rate_laser`` (every pair exact)
   * - C3
     - Clamping only the index at an interval end moves a tag by a whole period when
       the filtered period is slightly short.
     - high
     - An interval is the chord between two consecutive sync estimates, with the
       reciprocal taken from both ends, and a clamp saturates index and phase together.
     - ``TB=lane``: ``saturation_at_interval_end``,
       ``random_chains_and_releases``
   * - C4
     - In one pulse B arrives before A, so the zero-delay pair is found by A's walker,
       whose counter RAM does not own bin 0. A veto that arrives after the pair has been
       counted cannot remove it.
     - high
     - Gated events are held until every input bound passes the end of their pulse.
       Vetoes are applied, A events enter before B events, and only B's walker counts
       zero delay. The upgrade's veto then needs no change to the merge.
     - ``TB=corr``: ``zero_delay_b_first``, ``zero_delay_a_first``; the veto:
       open, upgrade
   * - C5
     - The plan abandons the full-rate correlation target on the assumption of one pair
       per read-modify-write.
     - high
     - The argument is withdrawn. A bitmap engine counts every single-hit pair up to a
       90 MHz laser at an estimated 1,500 LUT per half. The engine choice and the
       budget are settled before engine RTL is written.
     - ``TB=corr``: ``rated_load_dead_time``; the design with eight engines does
       not fit the device yet (``runs/2026-12-21-correlation-engine/record.md``)

Changes made during the design
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Links 1 and 3 cannot run their gearboxes on ECLK1, because nextpnr gives the
       gearboxes of every bank ECLK0. Placing link 3 then failed to route its bank's
       ECLK0 to the only free divider, CLKDIV1 of the right side.
     - high
     - A second ECLKSYNCB on the same clock pin, fixed to the bank's ECLK1 site, drives
       the divider. Before routing, ``flow/gearbox_eclk.py`` locks the divider net on
       its own bank's ECLK1 spine and moves the link's gearboxes onto that tree, so
       every link has one synchronizer and one tree. Two trees had a skew that no
       figure bounds and could restart the divider one edge away from the gearboxes.
     - ``runs/2026-12-21-link-edge-clocks/record.md`` (eight gearbox muxes on
       ECLK1, divider spines of banks 6 and 3); every full-size run since checks the
       script's line in its log
   * - A2
     - Two syncs of one frame queue their loop updates, so the worst tag wait is
       7.38 us, and with the plan's 6.83 us holdover wait the tags of two missed syncs
       left unlocked.
     - medium
     - The holdover wait resets to the worst tag wait that Sizes and margins derives,
       8,826,880 ticks (8.62 us) with the 4.0 us latency bound. The skew FIFO needs
       511 of its 512 entries.
     - ``TB=skew``: ``two_missed_syncs_56mtag_raised_wait``
   * - A3
     - A receiver needs about 60 us of idle words to train its taps, and a board that
       starts frames at once loses its first two dozen frames on every link.
     - medium
     - A board sends only idle words for 100 us after the zero command.
     - top-level bench, clean scenario
   * - A4
     - A bridge pin placed on WRITEN, whose tile has no IOLOGIC, got its I/O registers
       there anyway, and ecppack failed on the missing configuration word.
     - high
     - The pin moved to DOUT/CSON, and the pin plan script rejects a registered port on
       such a pin.
     - ``scripts/pinplan.py --check``, ``make pack``

Review of the correlation engines
---------------------------------

The walkers of R10 were replaced by bitmap block correlators. A reading of the
changed plan showed the faults B1 to B5, and a reading of the engine page by a reader
who had only the requirements and that page showed E1 to E12. Each is fixed in
Correlation engines and Sizes and margins as they now stand.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - At 10 MHz with 12.5 Mcps gated on each side, 35 % of pulses hold two hits or
       more, and one bit per pulse counts a third of the pairs with no usable count of
       what it missed.
     - high
     - Bit planes count multi-hit pulses exactly up to 2^L - 1 hits per side where
       the passes fit, and every frame carries the exact deficit from two sliding
       sums and two multipliers.
     - ``TB=corr``: ``poisson_10mhz``, ``rated_load_poisson``
   * - B2
     - At 1 MHz the last old-bank block completes up to 1,023 pulses (1 ms) after the
       swap, while a readout takes well under that, so counts move into the next frame.
     - high
     - Each engine raises ``drained`` when its last old-bank block retires, and the
       swap completes only when every unit has drained.
     - ``TB=corr``: ``swap_1mhz_earliest_readout``
   * - B3
     - A corrupted word drops a 1 us frame of A or B, the bound moves on and the lost
       pulses count as empty with no flag.
     - high
     - Lanes put loss beats around lost data. Blocks that touch an unknown pulse are
       dropped and counted, and the frame is flagged.
     - ``TB=corr``: ``loss_on_a``, ``loss_on_b``
   * - B4
     - Two 512-term trees alone exceed the engine's LUT estimate, and the rings were
       missing from the EBR count.
     - medium
     - One engine is synthesized alone and its figures go into the sizing page. The
       main path is made smaller before any function is cut.
     - out-of-context run record of ``corr_engine``
   * - B5
     - A block takes 5.69 us to count, so lasers above 80 MHz lose blocks at any load.
     - medium
     - A fixed stride counts every S-th block, which keeps the RTL and the model in
       step, and the coverage against laser rate is stated.
     - ``TB=corr``: ``above_capacity``
   * - E1
     - A block was ready once B was complete to n0 + 1,022, but the ring's last group
       (n0 + 1,016 to n0 + 1,023) is written only when complete. With the B lane silent
       after pulse n0 + 1,022, a B hit at n0 + 1,020 was missing from bin 1,022.
     - high
     - A block is ready once B is complete to n0 + 1,023.
     - ``TB=corr``: ``block_boundaries``
   * - E2
     - The sliding sums of the deficit step across chained blocks at pulses that might
       not be in the ring yet, or already cleared, so the deficit drifted.
     - medium
     - With E1 the step at the end of the first pass is legal, and a group is not
       cleared before its block retires.
     - ``TB=corr``: ``poisson_10mhz``
   * - E3
     - A loss that ends while the loop is unlocked was closed only by a locked
       ``loss_end``, so a corrupted word before lock dropped every later block.
     - high
     - An unlocked ``loss_end`` closes the span just below the lane's next locked beat.
     - ``TB=corr``: ``loss_before_lock``; ``tests/model/test_correlation.py``
   * - E4
     - The common swap had no input for the engines' drain, readout or clear, so the
       corr readout could clear a bank that an old block still wrote.
     - high
     - ``hist_swap`` waits for every ``drained`` bit from the 9th cycle after
       ``swap_pending`` rises, and for the engines' readout and clear like the
       histograms'.
     - ``TB=corr``: ``swap_1mhz_earliest_readout``; ``TB=top``
   * - E5
     - At 1 MHz with 2 Mcps Poisson on A, four unary layers miss 3.8 % of pairs, so the
       low-rate case is not exact.
     - high
     - Binary bit planes, up to eight per side. Six planes on A and three on B take 18
       passes at 1 MHz and hold every count a link can deliver.
     - ``TB=corr``: ``history_low_rate_laser``
   * - E6
     - A synthesized 512-term AND and count tree takes about 1,650 LUT4, not 1,270, so
       eight engines and the main path come to about 97 % of the device.
     - high
     - One engine is synthesized alone and the budget uses its figure. The main path
       is made smaller, and the result is recorded against the device.
     - out-of-context and full-size run records
   * - E7
     - Disabling an engine in the middle of a pass left part of a block in the bins
       with no count.
     - medium
     - Disable takes effect at the next block boundary.
     - ``TB=corr``: ``disable_mid_block``
   * - E8
     - The swap index, the start pulse P0 and the overrun set depend on timing, so the
       model cannot predict them from the beats.
     - medium
     - The bench records each lane's beat count at every swap, enable and disable,
       and asserts that no block overruns while the lane skew is within the ring's
       limit.
     - ``TB=corr`` (every case)
   * - E9
     - In the upgrade, P0 ignored the veto lane, so veto hits before enable masked
       nothing.
     - medium
     - P0 takes the largest bound of every lane the engine uses. The growth limit of a
       tenth applies to LUTs.
     - open, upgrade
   * - E10
     - GATE_A2 and GATE_B2 reset to [0, 0], which passes phase 0 once the upgrade ORs
       the windows.
     - low
     - The second windows reset to an empty window (low above high).
     - open, upgrade
   * - E11
     - After a reload the next block starts late, so the drain exceeded its stated bound
       at 71 to 80 MHz.
     - low
     - The drain bound includes one reload.
     - ``TB=corr``: ``swap_1mhz_earliest_readout``
   * - E12
     - The rule "dead time of at least a quarter of the gate" allowed five hits in a
       gate with both ends included.
     - low
     - Replaced by the bit-plane caps, which state their limit exactly.
     - documents

Changes made with the later units
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A5
     - A link that goes silent while up held its lane's bound at its last close time
       until the 4 us link-up timeout, so every consumer of the lane waited.
     - medium
     - The link bound is max(close time, mirror time less the latency bound) at all
       times, and a silence that the mirror bound overtakes opens a loss span.
     - ``TB=skew``: ``loss_spans_after_strobe_and_silence``; ``TB=top``:
       ``silent_link`` (other lanes at most 3.11 us behind)
   * - A6
     - With the laser off no lane bound advances, so a swap never completed and no
       histogram could be read.
     - high
     - A swap pending for 10 us with the loop out of lock completes as a forced swap,
       flagged in every frame, and the engines drop their old-bank blocks.
     - ``TB=hist``: ``forced_swap_requested_unlocked``,
       ``forced_swap_after_lock_lost``; ``TB=top``: ``laser_off``
   * - A7
     - The control stream carried D = 0 around resets, which the board protocol did
       not define.
     - low
     - A board ignores the decimation and sync fields of a frame with D = 0 and keeps
       its last values (Formats and interfaces, section Link words).
     - documents
   * - A8
     - With the stream in, the release of the host reset crossed the die to the
       bridge pins in 11 ns, and the upstream packet choice put the FIFO flags and
       the other FIFO's read enable in one path (host 96.4 MHz on seed 1).
     - medium
     - Core and host resets ride on primary clock networks, and the packet choice is
       registered at one idle cycle per packet.
     - ``runs/2026-12-21-full-size-whole-design/record.md``
   * - A9
     - Eight engines of 6,496 LUT4 and 6,246 FF each take the design to 120 % of the
       LUT4 and 104 % of the flip-flops, and nextpnr keeps placing such a netlist.
     - high
     - The main path was trimmed by 7,349 LUT4, and the flow stops before nextpnr when
       the netlist does not fit. Every unit was then made smaller without a change of
       function, and the packed design fits; placing and routing it is open.
     - ``runs/2026-12-21-correlation-engine/record.md``,
       ``runs/2026-12-21-fit/record.md``; routing open
   * - A10
     - Packing added cells that synthesis does not count: a feed-in cell at the start
       of every carry chain with a connected first carry input, constants included,
       and a feed-out cell at the end of every chain with a connected last carry
       output, read or not (105,245 TRELLIS_COMB against 98,045 LUT4 counted).
     - high
     - The fit is judged on packed cells. ``flow/carry_chains.py`` disconnects unread
       carry outputs and lets a chain head with constant inputs generate its own
       first carry; yosys builds compares with constants from LUTs.
     - ``make fit``; ``tests/test_flow_scripts.py``
   * - A11
     - A review of ``flow/carry_chains.py`` (packed netlists simulated with and
       without it, rewritten heads read back from the bitstream configuration) found
       no wrong result, but a CCU2C instantiated without INJECT1_0 stopped the script.
     - low
     - Parameters and ports left out take the primitive's defaults.
     - the review's case packs; no RTL instantiates a CCU2C
