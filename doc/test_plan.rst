Test plan of the later units
============================

The cases below were written down for the correlation engines, the stream buffer
with its SDRAM controller, time of day and the flash and boot logic before their RTL,
and each now has a bench that runs it. Correlation frames are checked against the
block model (``tcspc_model.correlation``) and, independently, against a count of every
gated pair by definition (``tcspc_model.pairs``).

Correlation engines
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Steps
     - Expected outcome
   * - ``rated_load_dead_time``
     - 80 MHz with about 12.5 Mcps on all 15 detector channels, each with 20 ns of dead
       time (16.4 Mcps of photons), open and narrow gates, one plane.
     - At most one gated hit per pulse, so every bin equals the full pair count and the
       deficit is 0 (R10, B1).
   * - ``rated_load_poisson``
     - The same at 12.5 Mcps with Poisson hits and no dead time.
     - DEFICIT equals every pair of the counted blocks less the bins, about 14 % of the
       pairs (B1).
   * - ``history_low_rate_laser``
     - A 1 MHz laser with 2 Mcps Poisson on A and 50 kcps on B for 5 ms.
     - With 4 planes on A and 2 on B (caps of 15 and 3) every pair from -512 to +511 is
       counted and the deficit is 0 (B1).
   * - ``poisson_10mhz``
     - 10 MHz with 12.5 Mcps Poisson on both sides.
     - DEFICIT exact for every setting that keeps up (B1).
   * - ``zero_delay_b_first``
     - B hits at 0.2 of the period and A hits at 0.3 with 20 ns of dead time, on
       different lanes and on one lane.
     - Each pulse with hits on both sides adds exactly one to bin 512.
   * - ``zero_delay_a_first``
     - The same with A at 0.2 and B at 0.3.
     - One count in bin 512 per such pulse, never two.
   * - ``veto_after_pair`` (upgrade)
     - B at 0.2, A at 0.3 and the veto channel at 0.6 of one pulse.
     - No count for that pulse, because events are held until every input bound has
       passed the end of the pulse (C4).
   * - ``repeated_hits_one_pulse``
     - 1 MHz with 5 and 3 Mcps of photons, 500 ns decay and 260 ns of dead time, so that
       pulses hold up to four hits on each side.
     - Bins equal k x m summed over pulse pairs with 3 planes, and the deficit is exact
       with fewer (B1).
   * - ``above_capacity_100mhz``, ``above_capacity_250mhz``
     - 100 and 250 MHz with 20 ns of dead time, strides 2 to 4.
     - Skipped blocks are counted with their A hits, and the kept blocks are exact with
       one plane (R10, B5).
   * - ``loss_spans``
     - The dead-time case with a corrupted word on link 0 and nine suppressed frames on
       link 1.
     - Blocks that touch the lost pulses on A or B are dropped as loss, and the frames
       are flagged (B3).
   * - ``numbering_break``
     - The dead-time case with a 5 ns sync phase jump, so lock is lost and comes back in
       a new numbering epoch.
     - Unlocked beats are counted and left out, and the blocks around the break are
       dropped as break.

Stream, SDRAM and host stall
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 26 22

   * - Case
     - Steps
     - Expected outcome
     - Covered by
   * - ``stream_rate``
     - 20 Mtag/s of gated tags for 10 ms in the full-length run.
     - Every record reaches the host in lane order, none dropped.
     - Top-level full mode, ``long.json`` (4.6 ms at 20 Mtag/s). The short runs check
       every record at about 9 Mtag/s.
   * - ``host_stall``
     - The bridge stops reading for 100 ms at 20 Mtag/s.
     - The ring fills to about 16 MB, nothing is lost, and the backlog drains in
       about 0.53 s.
     - Top-level ``stream_stall`` (120 us) and the full mode (1 ms). The 100 ms stall
       stays with the stream unit bench.
   * - ``mem_reset_mid_stream``
     - A mem reset while the ring holds data, then a sync loss.
     - The ring restarts with a loss marker, and unlocked release timing is unchanged,
       because the mirror takes only the power-on reset (R4).
     - Top-level ``mem_reset_unlocked`` (the mem reset falls in a sync loss) and the
       mem reset of the resets scenario.

Flash and boot
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 26 22

   * - Case
     - Steps
     - Expected outcome
     - Covered by
   * - ``upgrade_interrupted``
     - Power is removed at every step of an upgrade: after the first-sector erase,
       during programming, before and after verification.
     - The golden image boots until the first sector has been written last and
       verified, and the upgrade boots after that (R5).
     - The flash unit bench. At the top level the boot model only loads from an
       erased flash at power-up.
   * - ``erase_outside_primary``
     - Erase and program commands aimed at the golden image and the jump table.
     - Refused with error status, flash unchanged.
     - Top-level test sequence: refused and counted with the flash pins idle, and in
       ``silent_link`` the flash model shows nothing written in the golden region or
       the jump table.

Top-level scenarios
-------------------

Each run of the top-level testbench compares every lane, every histogram and
correlation frame and the stream with the model (page Top-level testbench).

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - Steps
     - Covers
   * - ``short`` clean
     - The short case with its link faults, two swaps with all channels and engines.
     - Bank swaps and readouts of the engines with a mix of pairs, gates, planes and
       strides, B3 (blocks that touch a loss span retire as loss and flag the frame),
       the stream, time of day in frame headers.
   * - ``resets``
     - Every domain reset alone in mid-traffic, an access right after each.
     - R3, and R4 for the mirror.
   * - ``cable_pull``
     - Link 3 at 50 Mtag/s loses clock and data for 12 us and comes back 2.9 ns later.
     - A dropped link flags its own frames and relocks without touching other lanes.
   * - ``laser_off``
     - The sync stops twice, once within and once beyond the continuity window.
     - Forced swaps in holdover and re-acquisition, engines dropping old-bank blocks at
       a forced swap, time of day with the 10 MHz lost.
   * - ``silent_link``
     - A link sends no frame for 20 us while it is up.
     - The silent link's bound follows the mirror less the latency bound.
   * - ``mem_reset_unlocked``
     - A mem reset while the loop is in holdover.
     - R4.
   * - ``stream_stall``
     - The host stops reading for 120 us.
     - The stream rides out a host stall without loss.
   * - ``engines_core_reset``
     - Eight engines of the settings table run from lock, the laser goes off and the
       core is reset 2.3 us later, and the engines are set up and enabled again once
       the loop has locked from index 0.
     - Every frame after the reset equals the model, although the same pulse numbers
       were counted before it.
   * - ``engines_enabled_apart``
     - Eight engines with the same settings, enabled at lock and then about every 5 us.
     - Each engine starts at its own first block after its enable, and every frame
       equals the model.
   * - ``engines_beyond_table``
     - Eight engines at S = 2 and LB = 3 at 80 MHz, beyond the settings table.
     - Blocks retire as overrun and their frames are flagged, and no ring word is
       written while a pass reads it.
