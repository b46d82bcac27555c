Unit testbenches of the loop, lanes and histograms
==================================================

Four unit testbenches check the sync DPLL, the rebasing lane, the skew unit and the
phase histograms. They were written from the pages Sync DPLL and rebasing lane, Skew
FIFOs and release, Phase histograms and Formats and interfaces, and they drive and
watch only the ports of the units, with one exception in the histogram bench that is
explained there.

Every bench is a folder under ``tb/`` with a ``run.sh``, so ``make test`` runs all of
them and ``make test TB=dpll`` runs one. Each bench has the same three parts. A Python
script, ``cases.py``, builds every test as a stimulus file of timed records (link items,
sync tags, intervals, releases, beats, register accesses, resets). A SystemVerilog
testbench reads the file, applies each record on the falling edge before its cycle and
logs every output of the unit with its cycle. After the runs, ``cases.py check`` reads
the logs and judges each test against the reference model or the rules of the page.
The benches build with Verilator 5 (``--binary --timing``) and find the units under
``rtl/core`` by name.

A run ends with a planted bad input: one test is run again with a stimulus that is
wrong in one place while the expected results stay as they were, and the check must
fail it. ``run.sh`` exits non-zero when a test fails, when the planted run passes, when
a simulation stops before its end record, or when Verilator, Python or numpy is
missing.

=========  ==========================================  =====  =============  ==========
Bench      Units                                       Tests  Planted input  Time alone
=========  ==========================================  =====  =============  ==========
``dpll``   ``dpll``                                    45     one sync tag   26 s
                                                              a tick late
``lane``   ``rebase_lane``                             10     one interval   10 s
                                                              with its
                                                              reciprocal
                                                              0.01 % high
``skew``   ``skew_unit``, ``rebase_lane``,             14     channel 7's    7 s
           ``lane_regs``                                      delay written
                                                              1,000 ticks
                                                              low
``hist``   four ``phase_hist``, ``hist_swap``,         14     one beat of a  8 s
           ``hist_readout``, ``hist_regs``                    600-hit run
                                                              moved one bin
=========  ==========================================  =====  =============  ==========

The times include the Verilator build from a clean folder. Under ``make test`` on
commit ``9b421af``, beside the other nine benches, they took 11 to 51 s.

The column "Review row" names the row of the table on the page Design review that a
test covers. Results are those of the current tree.

Sync DPLL
---------

Each test feeds the same sync tags into the RTL and into ``tcspc_model.dpll.Dpll``. The
sync tags come from the model's laser (``tcspc_model.frontend.Laser``), so every tag
carries its true pulse number. A tag reaches the DPLL at the close of its 1 us frame
plus 2 us of link latency, so two tags can arrive back to back, as they do from a real
frame, and ``mirror_time`` follows the same time base in whole coarse steps. Every test
first programs the loop the way the page recommends: CONTROL.enable cleared, the
settings and DECIMATION written, enable set. The reference then starts as a new
``Dpll`` with that configuration, and later writes are applied to it between the same
two sync tags as in the RTL. Register writes are placed at least 130 cycles after the
last sync tag, so the engine is idle and every queued tag has been taken.

Every test requires all of the following, and then its own rules:

* every interval equals the reference's, field for field and in order,
* each interval is published within 48 cycles of its sync tag's arrival, or within
  48 cycles per tag queued ahead of it,
* the sequence of ACQUIRE, TRACK and LOCKED that ``state`` shows is the reference's,
  and ``locked`` is high exactly in LOCKED,
* with the engine idle, STATUS, PERIOD_LOW and PERIOD_HIGH, the eight counters from
  LOCKS to EPOCHS and every writable register read the reference's values,
  PHASE_ERROR reads the error e of the last update of count 1 to 3, and
  QUEUE_OVERFLOWS reads 0,
* 2,000 cycles after the last sync tag, STATUS shows sync missing, and the state field
  shows HOLDOVER where the loop was in TRACK or LOCKED,
* the ``decimation`` and ``sync_select`` ports follow the registers.

"Truth" below means that within each numbering epoch the end index of every interval
less the true pulse number of its sync tag is one constant, and "true period" that
every chord spans its pulses at the laser's period within 0.1 %.

Fifteen tests judge the RTL against the holdover and acquisition rules themselves and
not only against the reference: the four long holdovers from
``long_holdover_kept_250mhz`` to ``holdover_above_limit_250mhz``, the two holdovers at
the top of the window, the seven tests of long darks and of a loop disabled over a
wrap, and the two random-dark tests described below. The first thirteen pair every
interval with a sync tag by its 32-bit end time. Each interval
takes the first tag after the previous interval's tag that lies within a quarter sync
period of its end, so the pairing holds across darks longer than the 2^32-tick wrap.
The counters are taken from the register reads and compared with fixed values. Each of
these tests also checks that its case tests what it is meant to:

* a long holdover lies on the intended side of the 2^17 limit and inside the window,
* a holdover at the top of the window lies on the intended side of the stored 2^30
  ticks, by more than a quarter sync period, and within 2^17 periods,
* for both, the reference's phase error after the gap is below half the jump limit, so
  that a phase jump cannot decide the outcome,
* a dark is longer than 3 x 2^29 ticks (1.57 ms), where the stale flag starts to look,
* a dark in acquisition comes after three gaps and, taken modulo 2^32, agrees with them
  within 1/16, so that 32-bit times alone would take it as the fourth consistent gap.

Several cases use a laser of 5,243 / 65.536 MHz (80.0018 MHz). There, 2^32 ticks are
exactly 5,243 sync periods at D = 64, so 32-bit times alone would see a dark of
5,243 k + n sync periods as a gap of n sync periods. A dark of 5,253 sync periods, for
example, would look like a holdover of 10 sync periods inside the window, after which
every pulse would be numbered 335,552 low.

The two random-dark tests use this laser at D = 64, with 1 ps of jitter and
0.01 ppm/ms of drift, and take it through 16 and 18 darks drawn from a fixed seed, so
every run is the same. Each dark has a length class and a state to start in. The draw
picks its length inside the class, the order of the darks and the number of tags
before each one. After a restart, one to four tags give a dark in ACQUIRE, 5 to 20 a
dark in TRACK and 21 or more a dark in LOCKED. A dark that will be kept waits longer
(15 to 20 tags in TRACK and 31 to 51 in LOCKED after a restart, at least 13 after
another coast), because the period rings for about 20 sync periods after acquisition
or a coast, and a long coast on a ringing period can end in a phase jump. The classes
lie on both sides of each edge:

===================  ========================================  ===========
Class                Sync periods                              Edge
===================  ========================================  ===========
100 us window        121 to 124, 126 to 129                    124.997
2^29                 650 to 660                                655.375
2^30                 1,307 to 1,310, 1,311 to 1,314            1,310.75
3 x 2^29             1,956 to 1,960, 1,967 to 1,971            1,966.125
2^31                 2,617 to 2,621, 2,622 to 2,626            2,621.5
k x 2^32             5,243 k - 4 to 5,243 k - 1, and           5,243 k
                     5,243 k + 1 to 5,243 k + 4, k = 1 to 3
uniform              4 to 15,729 (3 x 2^32), or 4 to 1,306
===================  ========================================  ===========

A dark below 3 x 2^29 ends at least 5 sync periods short of it, because a tag reaches
the engine 2 to 3 us after its own time and the coarse compare can see the edge 1 us
early. Only then is the flag sure to stay clear.

Besides the comparison with the reference, the check runs the page's rules on the true
times and pulse numbers of the tags. Every gap is sorted into whole sync periods, an
acquisition gap of 2^30 ticks or more counts as 2^32 - 1, a holdover beyond the stored
window or 2^17 periods loses lock, lock comes with the 16th good gap, and a restart
takes the last index reached plus one. This gives every counter and the start index,
span and new_epoch of every interval, and the RTL must match them. The test also checks
that its case tests what it should: every dark starts in its planned state by the rules
and in the reference, every kept coast ends within half the jump limit, every single
gap in TRACK is a good one, the reference's counters equal the rules' sums, and at
least one dark ends with a second tag queued right behind its first. The check prints a
one-line summary of the darks of each test.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Test
     - What it shows
     - Review row
     - Result
   * - ``laser_1mhz_drift_and_period_step``
     - 1 MHz, D = 1, with 2 ppm/ms drift, 2 ppm of wander and a 20 ppm period step half
       way. One lock, truth, one new epoch.
     - none
     - pass
   * - ``laser_80mhz_drift_and_period_step``
     - The same at 80 MHz, D = 64.
     - none
     - pass
   * - ``laser_250mhz_drift_and_period_step``
     - The same at 250 MHz, D = 200.
     - none
     - pass
   * - ``band_edge_low_80mhz_d48``, ``band_edge_high_80mhz_d96``,
       ``band_edge_low_250mhz_d150``, ``band_edge_high_250mhz_d300``
     - D x T exactly 0.6 or 1.2 us, no jitter or drift. Lock and truth.
     - R2
     - pass
   * - ``band_inside_low_80mhz_d48``, ``band_inside_high_80mhz_d96``
     - D x T 0.02 % inside each edge, with 20 ps of jitter. Lock and truth.
     - R2
     - pass
   * - ``band_outside_low_80mhz_d48``, ``band_outside_high_80mhz_d96``
     - D x T 0.02 % outside each edge. No interval, never LOCKED, STATUS shows the band
       error.
     - R2
     - pass
   * - ``decimation_0_out_of_range``, ``decimation_301_out_of_range``
     - D outside 1 to 300: STATUS shows the band error 60 cycles after the write (the
       inverses take up to 40), and every sync tag is ignored.
     - R2
     - pass
   * - ``sync_missing_flag_80mhz``
     - A plain 80 MHz run in which every sync tag arrives. HOLDOVER must not be shown
       while the tags keep coming.
     - none
     - pass
   * - ``two_missed_syncs_80mhz``
     - Two consecutive sync tags lost after lock. Exactly one chord of 3 D, MISSED_SYNCS
       reads 2, lock kept, truth across the gap.
     - R2
     - pass
   * - ``spurious_sync_80mhz``
     - An extra sync tag in the middle of a gap. SPURIOUS_SYNCS reads 1, lock kept.
     - none
     - pass
   * - ``sync_phase_jump_80mhz``
     - A 5 ns jump of the sync phase, above the 2,048-tick limit. Lock lost and regained,
       the next interval flags a new epoch, start indices keep rising, truth per epoch.
     - none
     - pass
   * - ``holdover_within_window_80mhz``
     - 50 sync tags (40 us) lost. One holdover, one jump in the interval chain, lock and
       numbering kept (truth across the gap), HOLDOVER shown during the outage.
     - none
     - pass
   * - ``holdover_beyond_window_80mhz``
     - 150 sync tags (120 us) lost, beyond the 100 us window. Lock lost and regained, a
       new epoch with rising indices, HOLDOVER shown during the outage.
     - none
     - pass
   * - ``long_holdover_kept_250mhz``
     - 250 MHz, D = 200, with 1 ps of jitter, 0.2 ppm/ms of drift and 0.2 ppm of
       wander. CONTINUITY is written to 2 ms with the other settings and stores 2^30
       ticks (1.05 ms), still above the gap of each of these four tests. 499 sync tags
       are lost, a gap
       of 100,000 pulses (400 us), which is at most 2^17 periods. HOLDOVERS and EPOCHS
       read 1, UNLOCKS and PHASE_JUMPS 0, no interval spans the gap, and truth holds
       across it. HOLDOVER is shown during the outage.
     - none
     - pass
   * - ``long_holdover_lost_250mhz``
     - The same with 874 tags lost, a gap of 175,000 pulses (700 us), more than 2^17
       periods. Lock is lost and regained. HOLDOVERS and UNLOCKS read 1, LOCKS and
       EPOCHS 2, PHASE_JUMPS 0. The first epoch ends at the last tag before the gap,
       truth holds in each epoch, and the tag that ends the new acquisition (the fourth
       after the first tag past the gap) takes the last index reached plus one, so the
       new epoch starts less than 2^17 pulses above it.
     - none
     - pass
   * - ``holdover_below_limit_250mhz``
     - The same settings with a gap of 129,000 pulses (516 us, 2^17 less 2,072). Judged
       as ``long_holdover_kept_250mhz``.
     - none
     - pass
   * - ``holdover_above_limit_250mhz``
     - A gap of 133,000 pulses (532 us, 2^17 plus 1,928). Judged as
       ``long_holdover_lost_250mhz``.
     - none
     - pass
   * - ``time_wrap_250mhz``
     - The 32-bit tick time wraps while the loop is locked at 250 MHz, D = 160.
     - none
     - pass
   * - ``dark_wrap_plus_10_syncs_reset_values``
     - The loop is not programmed, so every register keeps its reset value (D = 64, a
       100 us window). Locked by 22 us, the 80.0018 MHz laser goes dark at 52 us for
       5,253 sync periods (4.2 ms) and comes back unchanged for 50 us. HOLDOVERS and
       UNLOCKS read 1, LOCKS and EPOCHS 2, PHASE_JUMPS, SPURIOUS_SYNCS and MISSED_SYNCS
       0. The first epoch ends at the last tag before the dark, truth holds in each
       epoch, the tag that ends the new acquisition (the fourth after the first tag past
       the dark) takes the last index reached plus one, indices rise, and HOLDOVER is
       shown during the dark.
     - none
     - pass
   * - ``dark_1840us_80mhz``
     - 80 MHz, D = 64, programmed with the reset values, dark for 2,300 sync periods
       (1.84 ms), where both the stale flag and the gap decide. Judged as
       ``dark_wrap_plus_10_syncs_reset_values``.
     - none
     - pass
   * - ``dark_3ms_80mhz``
     - The same with a dark of 3,750 sync periods (3,072,000,000 ticks), between 2^31
       and 2^32 ticks, which 32-bit times alone see as a negative gap, a spurious sync.
     - none
     - pass
   * - ``dark_wrap_plus_1200us_80mhz``
     - The same with a dark of 6,750 sync periods (5.4 ms), one wrap and 1.21 ms, which
       is beyond every window even modulo 2^32.
     - none
     - pass
   * - ``dark_two_wraps_plus_3_syncs``
     - At 80.0018 MHz, a dark of 10,489 sync periods (8.4 ms), two wraps and three sync
       periods, which 32-bit times alone see as two missed syncs. Judged as
       ``dark_wrap_plus_10_syncs_reset_values``.
     - none
     - pass
   * - ``dark_in_acquisition_wrap_plus_1_sync``
     - At 80.0018 MHz the loop sees three gaps and then a dark of 5,244 sync periods,
       which modulo 2^32 is a fourth consistent gap. It counts as 2^32 - 1 ticks, so four
       more gaps end acquisition and lock comes with the 20th tag after the dark. LOCKS
       and EPOCHS read 1, HOLDOVERS, UNLOCKS and BAND_ERRORS 0, and truth holds.
     - none
     - pass
   * - ``holdover_top_of_window_kept_80mhz``
     - 80 MHz, D = 64, CONTINUITY written to 2^32 - 1, which stores 2^30 ticks, 1 ps of
       jitter and no drift. 1,309 sync tags are lost, a gap of 1,310 sync periods
       (1,073,152,000 ticks, 0.72 sync periods below 2^30, 83,840 pulses). The holdover
       is kept with a coasted phase error of about 115 ticks against the 2,048-tick jump
       limit. Judged as ``long_holdover_kept_250mhz``.
     - none
     - pass
   * - ``holdover_top_of_window_lost_80mhz``
     - The same with a gap of 1,311 sync periods (0.28 sync periods above 2^30). Judged
       as ``long_holdover_lost_250mhz``.
     - none
     - pass
   * - ``disabled_wrap_plus_10_syncs``
     - At 80.0018 MHz, locked, CONTROL.enable is cleared for 5,253 sync periods while the
       tags keep coming, and set again. The first tag taken after that is a holdover
       beyond the window. Judged as ``dark_wrap_plus_10_syncs_reset_values``, except
       that HOLDOVER is not required while enable is clear.
     - none
     - pass
   * - ``random_darks_window_100us``
     - Every register at reset, so the window is 100 us. 16 darks, 7 from LOCKED, 4 from
       TRACK and 5 from ACQUIRE. Two darks of 121 sync periods are kept, one from
       LOCKED and one from TRACK. Lost are 127 and 129, 1,309, 1,970, 2,620, 10,483
       (2 x 2^32 less 3), 15,730 (3 x 2^32 and 1) and the uniform 2,330 and 6,317. The
       kept dark from LOCKED and the lost 127 from TRACK end with a second tag queued
       right behind the first. In ACQUIRE, 5,244 comes after three gaps and is the
       fourth consistent one modulo 2^32, and a train of 1,314, 1,958, 2,622 and 5,241,
       one tag apart, gives four gaps of 2^32 - 1 and a band error. LOCKS and EPOCHS
       read 7, UNLOCKS 6, HOLDOVERS 11, BAND_ERRORS 1 and the other counters 0, with 90
       intervals. 4,172,329 cycles.
     - none
     - pass
   * - ``random_darks_window_2p30``
     - CONTINUITY written after the 26th tag with a random value above 2^30, which
       stores 2^30 ticks. 18 darks, 10 from LOCKED, 3 from TRACK and 5 from ACQUIRE.
       Kept are 1,308 from LOCKED and 1,310 from TRACK below the window top, 652 near
       2^29 and the uniform 263 and 237. Lost are 1,311 from TRACK and 1,314 from LOCKED
       above the top, 1,957, 2,624, 5,244, 10,490, 15,727 and the uniform 10,447, and
       5,244 ends with a second tag queued behind the first. In ACQUIRE, a train of
       2,617, 1,967, 1,314 and 1,308 gives no band error, because the last gap is below
       2^30, and a dark of 762 comes last. LOCKS and EPOCHS read 8, UNLOCKS 7,
       HOLDOVERS 13 and the other counters 0, with 140 intervals. 4,407,590 cycles.
     - none
     - pass
   * - ``decimation_change_48_to_96_in_flight``
     - At 80 MHz and D = 48, in TRACK, D is written to 96 with enable set while the board
       sends 16 more tags at D = 48. The reference takes half the period from the
       in-flight gaps (the test checks that it does, so the case means something), the
       gaps of 192 pulses that follow drop it back, and it locks once, at the true
       period, with truth.
     - C1
     - pass
   * - ``tag_lost_in_first_gap_d48``
     - The second sync tag at D = 48 is lost. One lock, at the true period, with truth.
     - C1
     - pass
   * - ``register_reset_values_and_fields``
     - Reset values of the seven writable registers, all-ones writes read back through
       their field masks, except CONTINUITY, which reads 2^30. Writes of 2^30 - 1, 2^30
       and 2^30 + 1 to CONTINUITY read 2^30 - 1, 2^30 and 2^30. CONTROL bit 8 not
       stored, DECIMATION 0x12345 reads 0x2345
       with the band error, ``sync_select`` follows CONTROL, and a CONTROL write with
       bit 8 clears every counter after a locked run.
     - none
     - pass
   * - ``decimation_write_enable_clear_and_set``
     - Locked at D = 64, enable cleared, D = 96 written and enable set once the board has
       switched, lock regained. Then D = 64 written with enable set while the board
       switches within the eight discarded tags, lock regained. Truth, true period and
       rising indices over three epochs.
     - C1
     - pass
   * - ``gains_and_thresholds``
     - alpha 3, beta 6, LOCK_COUNT 8, LOCK_THRESHOLD 300, JUMP_THRESHOLD 1,200 and a
       60 us window written, GAIN changed to alpha 1, beta 5 while locked, and a 1.5 ns
       phase jump that only the lowered jump threshold catches.
     - none
     - pass
   * - ``reset_in_traffic_and_first_cycle_access``
     - A 5-cycle core reset while locked, then the programming sequence from the first
       cycle after it. The loop restarts as a new ``Dpll``, with a new epoch. PERIOD_LOW
       is read before the reset, which holds 3 for PERIOD_HIGH, and PERIOD_HIGH reads 0
       after the reset.
     - none
     - pass
   * - ``high_gains_5_11_d48``
     - alpha 5, beta 11 at 80 MHz, D = 48, with D x T 0.01 % above the low band edge, so
       sync tags are 54 cycles apart and two of every three frames bring two of them. A
       1 ns phase step, then two lost tags (one chord of 3 D) and eight lost tags (a
       holdover), and the tag after each loss has another right behind it. Lock, truth,
       rising indices, HOLDOVER shown in the outage, and every interval out by the time
       its tag is done when each tag holds the engine for 48 cycles from its arrival or
       from the end of the tag before it.
     - none
     - pass
   * - ``high_gains_9_15_d150``
     - The same with alpha 9, beta 15 at 250 MHz, D = 150, where T/4 sets the jump limit
       to 1,024 ticks, with 1 ps of jitter and no phase step.
     - none
     - pass
   * - ``high_gains_15_15_d1``
     - The same with alpha and beta 15 at 1.67 MHz, D = 1, so inverse[1] takes all 33
       bits, and a 0.5 ns phase step. The chord of 3 D is published exactly 48 cycles
       after its tag arrived.
     - none
     - pass
   * - ``high_gains_6_0_d120``
     - The same with alpha 6, beta 0 at 200 MHz, D = 120, with 5 ps of jitter and no
       phase step.
     - none
     - pass

Rebasing lane
-------------

The lane takes intervals and releases from the stimulus, and the check runs the same
records through ``tcspc_model.dpll.IntervalRing`` (16 deep) cycle by cycle. A release
takes the intervals strobed in earlier cycles. One that shares its cycle with a strobe
is placed only where the order cannot matter (its time is before the newest end and the
ring is not full, or it is flagged unlocked), because the page leaves that order open.
A release that the skew unit flagged unlocked retires intervals and leaves with its raw
time, and it does not use up a new-epoch flag.

Every test requires that each release gives its beat exactly 12 cycles later, with
valid, marker, channel (tags only), the four flags, the 48-bit index and the phase
equal to the reference, and that no other beat appears. The bound must equal the
position of the last locked beat, tag or marker, in the cycle of every beat, and be
invalid before the first. ``newest_end`` must show a pushed interval's end three cycles
after its strobe, and equal the reference's newest end (and valid flag) whenever that
has held for six cycles. A marker that lands unlocked may be left off the bus or put
out flagged unlocked, and must not move the bound. The RTL puts every one of them out,
flagged unlocked. The lane's ring check must report exactly the locked releases that
come before the end of an interval dropped by a push, in order, and the bench lets a
run go on past its reports to compare them. Only the three cases that overflow the
ring have any (114, 70 and 2).

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Test
     - What it shows
     - Review row
     - Result
   * - ``real_loop_80mhz_tags_and_markers``
     - Intervals of the reference loop at 80 MHz, published 34 cycles after their sync
       arrives, and 40 Mtag/s on four channels released as the skew unit would: in time
       order, once ``newest_end`` (three cycles late) passes them, or flagged unlocked
       after an 8 us wait, with markers in idle cycles. About 6,500 releases.
     - none
     - pass
   * - ``real_loop_250mhz_back_to_back``
     - 250 MHz and 80 Mtag/s, so releases run back to back for more than 30 cycles.
     - none
     - pass
   * - ``real_loop_holdover_gap``
     - A 16 us sync outage. Tags in it leave unlocked, either by the wait or because they
       come before the next interval's start, and numbering goes on after it.
     - none
     - pass
   * - ``random_chains_and_releases``
     - 160 random intervals (periods of 4,096 to 1,024,000 ticks, spans of 1 to 900,
       holdover gaps, new epochs, reciprocals up to 0.3 % off the chord) and 4,000 random
       releases with markers, unlocked flags, 800 of them just before an interval end,
       and one jump of 20 intervals ahead of the releases, which overflows the ring.
     - C3
     - pass
   * - ``random_across_time_and_index_wrap``
     - The same across the 32-bit time wrap and the 48-bit index wrap.
     - none
     - pass
   * - ``saturation_at_interval_end``
     - Reciprocals 0.1 % high, as from a filtered period slightly short. A tag in the
       last pulse of an interval reads index start + span - 1, and where it saturates,
       phase 0xFFFF with the saturated flag, never a period early. Markers saturate the
       same way.
     - C3
     - pass
   * - ``before_interval_start_unlocked``
     - Tags in a gap of the chain and tags that need an interval dropped by the 17th push
       leave unlocked, and the ring check reports the two locked ones among them. A tag
       past the newest end empties the ring and drops ``newest_end_valid``.
     - none
     - pass
   * - ``markers_move_bound_unlocked_do_not``
     - The bound changes exactly at the locked beats, never at an unlocked tag or an
       unlocked marker.
     - none
     - pass
   * - ``new_epoch_on_first_beat``
     - Three new-epoch intervals. The flag goes on the first locked beat in each, once a
       tag, once a marker, and never on an unlocked beat before it.
     - none
     - pass
   * - ``reset_in_traffic_and_first_cycle``
     - A 4-cycle reset with 12 beats in flight. No beat registered under reset, none of
       the 12 after it, bound and ``newest_end_valid`` low, and an interval and a release
       in the first cycle after reset are taken.
     - none
     - pass

Skew unit
---------

The bench wires ``skew_unit`` (lane 1), ``rebase_lane`` and ``lane_regs`` as in the
core, so ``newest_end`` comes from the lane and the settings from the register port. The
stimulus is one link's frames: tags from the model's laser and detectors, cut into
frames at 60 tags or 1 us, with empty frames when idle, each frame delivered one item a
cycle from its close plus a random link latency. The intervals are the reference loop's
on the laser's sync tags (the sync channel is in lane 0), published 40 cycles after
their sync's frame arrives. The page fixes the rules of release but not the cycle of
each release, so the check judges rules rather than a cycle-exact model.

Every test requires:

* each sync-channel tag leaves on ``sync_valid`` exactly two cycles after its item, with
  its delay added, and every other kind 0 tag is released at most once, with its global
  channel and its corrected time, and nothing else is released,
* releases, tags and markers, never go back in time (signed 32-bit difference), and a
  marker moves the position strictly forward,
* a locked release is before the ``newest_end`` of its cycle, an unlocked one is before
  mirror time less the holdover wait, and a marker comes only while ``newest_end_valid``
  was high in the last five cycles and is before ``newest_end``,
* the tags never released equal LATE plus FULL, RELEASED and UNLOCKED count the tag
  releases, and the registers read the same values as the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Test
     - What it shows
     - Review row
     - Result
   * - ``time_order_four_channels_with_delays``
     - 15, 2, 8 and 0.3 Mtag/s with delays of 0, 300,000, 12,345 and 524,287 ticks.
       Every tag released, none late or full, none left unlocked once an interval had
       covered it for 64 cycles, one lane beat per release and a bound on every beat.
     - none
     - pass
   * - ``time_order_across_the_time_wrap``
     - The same across the 32-bit wrap of the tick time.
     - none
     - pass
   * - ``sync_tags_steered_to_the_loop``
     - Channel 6 is the sync channel with a 250,000-tick delay: its tags reach
       ``sync_valid`` and never a FIFO. Overflow items are ignored. After the selection
       moves to lane 0, channel 6's tags are released like the others.
     - none
     - pass
   * - ``unlocked_after_holdover_wait``
     - No interval and a 3 us wait. Every tag leaves unlocked within 1,000 cycles of the
       wait passing it, and no marker is sent.
     - none
     - pass
   * - ``loop_holdover_gap``
     - 25 sync tags missing from the loop, a 20 us gap in the intervals. Tags in it
       leave unlocked, no marker while no interval comes, locked release resumes.
     - none
     - pass
   * - ``dead_link_bound_follows_mirror``
     - The link sends nothing for 40 us and ``link_up`` falls, with LATENCY_BOUND
       written as 20 us and so held at its 6.0 us limit. Markers stay at or behind
       mirror time less the latency bound plus the smallest delay and keep within 40
       cycles of it. When the link comes back nothing is late.
     - none
     - pass
   * - ``late_tags_dropped_and_counted``
     - 12 tags 40 us behind their frames are all dropped as late, and lowering
       channel 5's delay by 0.39 us drops only channel 5 tags sent in the 3 us after.
     - none
     - pass
   * - ``full_fifo_drops_and_counts``
     - A burst of 700 tags on one channel with no interval and a 30 us wait. The check
       accepts 512 to 518 kept (EBR, slots, head and the write stages), and the RTL
       keeps 518. The rest are counted as full, and everything kept leaves in order.
     - none
     - pass
   * - ``backlog_one_release_per_cycle_50mtag``
     - 50 Mtag/s on four channels, the intervals withheld for 8 us and then published 8
       cycles apart. From the first release a tag leaves in every cycle for 654 cycles,
       against a backlog of 431, with no marker among them, and every beat carries its
       bound.
     - R7
     - pass
   * - ``two_missed_syncs_56mtag_raised_wait``
     - 80.05 MHz at D = 96 with two sync tags lost, 56 Mtag/s on one channel with the
       largest delay, sync frames 3.0 us after their close (4.0 us after their first
       tag), 48 cycles per loop update and detector frames 0.2 to 0.6 us after their
       close. With the wait at its reset value of 8.62 us, peak occupancy 471 of 512, no
       drop and no tag unlocked once the loop has locked.
     - R2
     - pass
   * - ``two_missed_syncs_56mtag_short_wait``
     - The same with the wait at 6.83 us, below the derived worst case: no drop, and
       the tags of the longest waits (31) leave unlocked and are counted.
     - R2
     - pass
   * - ``lane_registers``
     - Reset values of both blocks, delays masked to 19 bits, HOLDOVER_WAIT and
       LATENCY_BOUND of all four lanes, writes to counters ignored, the other lanes'
       counter inputs read at their own offsets, unused offsets read 0. LATENCY_BOUND
       written as 2^32 - 1, 6,144,001, 6,144,000 and 6,143,999 reads back 6,144,000,
       6,144,000, 6,144,000 and 6,143,999, while HOLDOVER_WAIT keeps the same values.
     - none
     - pass
   * - ``reset_in_traffic_and_first_cycle``
     - A 4-cycle core reset in traffic. Counters clear, nothing leaves for 15 cycles,
       no tag from before the reset is released after it, and the item in the first
       cycle after reset is released.
     - none
     - pass

Phase histograms
----------------

The bench wires the four ``phase_hist`` units, ``hist_swap``, ``hist_readout`` and
``hist_regs`` as in the core and drives four lane buses. Each lane's bound moves with
its locked beats in the same cycle, as the rebasing lane does. ``up_ready`` is held
high, held low or drawn at random each cycle.

The check keeps both banks of all sixteen channels. A locked tag beat counts in the bank
of its index: the bank active after the last swap whose index is at or below it. An
unlocked beat counts in the old bank while a swap is pending and in the active bank
otherwise. The page fixes no stage for that decision, so near a swap edge (from the bus
cycle to two cycles after the decision) either bank is accepted. A locked beat that
arrives while the clear after reset runs counts in LOST. Each frame packet is compared
word for word: header, CHANNEL and the bank read (the idle one), FLAGS, the start and
end indices of the bank, UNLOCKED, SEQUENCE and all 1,024 counters, after which the
check clears that channel and bank. Every swap index must be the largest bound three
cycles before it was published, plus one, and ``swap_pending`` must fall exactly
eleven cycles after the bounds have reached the index (counted from the publication
when they reached it first). ``up_data`` and ``up_last`` must hold while ``up_valid``
is high and ``up_ready`` low, and ``up_last`` must mark only the last word of a frame.

Counting to 2^32 - 1 would take 48 s of core time, so ``saturation_at_max`` loads two
counters directly into the counter arrays (``hist_ram.counters`` inside each unit) and
logs the value read back. It is the only reference below the units' ports.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Test
     - What it shows
     - Review row
     - Result
   * - ``random_beats_exact_counts``
     - 9,000 cycles of random beats on all lanes at 0.9 a cycle, with markers, unlocked
       beats and beats of other lanes' channels, three swaps with readouts of all
       sixteen channels. 48 frames exact, each sent in 1,036 consecutive cycles.
     - none
     - pass
   * - ``one_bin_runs_with_forwarding``
     - At one beat a cycle per lane: 600 hits on one cell, a cell hit two beats in
       three, one bin of two channels alternating, one cell hit every third beat among
       others, and a run on one bin across the swap index, half in each bank.
     - none
     - pass
   * - ``saturation_at_max``
     - A counter loaded with 2^32 - 3 takes five hits, ends at 2^32 - 1 and flags
       saturation. One loaded with 2^32 - 2 takes one hit and ends at 2^32 - 1 without
       the flag. A second readout of both reads zero counts and no flag.
     - none
     - pass
   * - ``swap_at_common_index_late_beats``
     - Lane 0 runs 40,000 pulses ahead of lanes 1 and 2, which keep sending beats below
       the swap index for 2,000 cycles after the request. Those go to the old bank, the
       swap completes when the last bound passes the index. Lane 3 sends its first beat
       only after the others have passed, and the swap waits for it.
     - none
     - pass
   * - ``readout_with_back_pressure``
     - Six frames with ``up_ready`` high 30 % of the time and low for 3,000 cycles in the
       middle of a frame. No counter lost or repeated, data held while not taken.
     - none
     - pass
   * - ``swap_during_readout_deferred``
     - A swap requested during an eight-channel readout. STATUS shows pending, deferred
       and busy, the swap starts only after the readout, DEFERRED reads 1, and the
       frames of the bank it closes carry the deferred flag.
     - none
     - pass
   * - ``requests_meeting``
     - A swap while one is pending is ignored and counted, a readout start while a swap
       is pending (lane 3's bound standing still) waits and reads the bank it closes, a
       start while a readout runs is ignored and counted, a second readout of one idle
       bank sends the same indices and zero counts, two swaps without a readout add to
       the bank that becomes active again, and a swap with a readout in one write.
     - none
     - pass
   * - ``clear_after_reset_lost_beats``
     - Beats on lanes 0 and 2 during the clear after reset are counted in LOST_0 and
       LOST_2 and not binned. A swap and readout requested during the clear wait for its
       end. STATUS shows the clear.
     - none
     - pass
   * - ``reset_during_readout``
     - A core reset in the second frame of a readout. No word for the 1,024 cycles
       after, FRAMES and SWAPS read 0, and the next readout reads zeros from both banks
       with sequence numbers from 0.
     - none
     - pass
   * - ``histogram_registers``
     - STATUS during and after the clear, every offset 0 after reset, writes to
       read-only registers ignored, CONTROL keeps the mask of the last write, and
       SWAP_INDEX_LOW and HIGH of a 48-bit swap index.
     - none
     - pass
   * - ``pipeline_hazards_at_the_swap``
     - In three consecutive cycles every lane sends its last beat below the swap index
       and its first two above it, all to bin 0 of its first channel, as the bounds
       cross. The old-bank write is still in flight at the crossing, writes of one bin
       in both banks are in flight together, and the readout that starts at completion
       reads bin 0 first. These are the hazards behind the four planted faults of the
       Murphi model of the pipeline (``murphi/hist_rmw.m``): no forwarding from the
       oldest write, completion on the bounds alone, a swap that does not wait for the
       readout, and forwarding that ignores the bank. The first and third are also in
       ``one_bin_runs_with_forwarding`` and ``swap_during_readout_deferred``.
     - none
     - pass

Correlation unit
----------------

The bench ``tb/corr`` drives ``corr_unit`` with four engines (``NUM_ENGINES`` = 4) in
the short run and all eight in the full run (``TB_MODE=full``). It was written from the
page Correlation engines. Most tests take their lane beats from the model: a case file
of ``tests/cases`` runs through the front end, the receivers, the loop and the lanes
(``tcspc_model.case.run_case``), and every beat goes onto its lane bus at its board time
on the 90 MHz clock, one beat per lane and cycle. In the free cycles each lane sends
markers that carry its bound, never beyond its own next locked beat and never into the
next numbering epoch. The bound moves with every locked beat, marker or tag, in the
same cycle. Lost frames become loss beats: a ``loss_begin`` at the last good close
before the lost frames and a ``loss_end`` at the first good close after them, for each
channel of the link, rebased like tags. A few tests build their beats by hand instead.

The bench plays ``hist_swap``. A request samples the four bounds, the swap index (the
largest bound plus one) is published three cycles later with the bank flip, and the
swap completes once every lane that has a bound has reached the index and ``drained``
has been high for every engine, looked at from the ninth cycle after the rise. A
request that finds a readout running waits for it and is flagged deferred. The
readout of every engine in use is started in the cycle after each publication, which is
the earliest moment the page allows, so it waits for the drain. After the last beat of
a case the lanes' bounds move on by 2,048 pulses, once before the last swap and once
after its publication, so that every old-bank block can complete.

Each frame is checked word for word in two ways.

* By definition (``tcspc_model.pairs``). The check decides the outcome of every block
  from the rules of the page (stride, forced, break, loss, overrun, counted), then
  counts the bins pair by pair over the A pulses of the counted blocks, with each
  pulse's count capped at 2^L - 1 for its side. DEFICIT must equal every pair of those
  A pulses less the bins' total, and the block and hit counts, B_EVENTS, UNLOCKED_A
  and UNLOCKED_B, FLAGS, START, END, the time of day and SEQUENCE must match. Where a
  test calls an engine exact, its bins must also equal the full pair count, and the
  stimulus must hold no pulse above the caps.
* Against the block model (``tcspc_model.correlation.engine_frames``) given the same
  beats, the swap indices and, for a forced swap, the beats taken at the
  ``swap_abandon`` pulse. Every word is compared except SEQUENCE, the deferred flag and
  the time of day.

Which blocks overrun depends on timing, so the bench logs every block that an engine
decides as overrun, and both checks take exactly those blocks as overrun. The log gives
the low 11 bits of the block number, and where two blocks of a test share them, the
check takes the later one that was ready when the engine decided. A core reset
inside a test starts the check afresh: only the frames, swaps and overruns after the
last reset are compared, against the beats and register writes after it.

Six tests by hand put compared positions 2^20 pulses (2,048 blocks, 256 laps of a
ring) or more apart, as when a cable is pulled, or a detector goes dark, for 13 ms or
more of an 80 MHz laser. Where blocks are counted the lanes move on at 700 cycles a
block, which leaves every engine time for its passes. Inside loss spans and silences
they move at 184 cycles a block, the pace of a 250 MHz laser, since a faster bound
would make the sides' clear pointers fall behind and jump more often than any laser
can. Each of these tests names the counted blocks of every engine on either side of its
span, or the blocks to be read 2^20 pulses after B hits. The check fails the test when
the stimulus does not give those blocks or counts a block between them, and when a
block to be read has no A hits, no B hits 2^20 pulses before its B range, or in a
silence a B hit in its B range. The bench prints these blocks and distances under the
test's line.

Every test also requires that ``drained`` is low from eight cycles after a rise while
an old-bank block is not yet ready, and high once the engine has had time for every
old-bank block (its passes, a reload before each, 8 cycles and 32 cycles to decide the
block and start its first op, from the later of the block's readiness and the end of
the block before, plus 64 cycles). STATUS must show each engine running and drained
with no late hit, UNIT_STATUS idle with every engine drained, and FRAMES the number of
frames sent. ``up_data`` must hold while it waits, no control output may be unknown
after reset, and a simulation that exits with an error fails the bench even when its
log is complete.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Test
     - What it shows
     - Review row
     - Result
   * - ``rated_load_dead_time``
     - 80 MHz, about 12.5 Mcps on all 15 detector channels with 20 ns of dead time,
       open and narrow gates, one plane. Every bin equals the full pair count, and the
       deficit is 0.
     - R10, B1
     - pass
   * - ``rated_load_poisson``
     - The same with Poisson hits and no dead time. DEFICIT is exact, 13 % of the pairs
       of the four engines.
     - B1
     - pass
   * - ``history_low_rate_laser``
     - 1 MHz, 2 Mcps Poisson on A and 50 kcps on B for 5 ms, planes 4 x 2, 2 x 4 and
       4 x 4 (caps of 15 and 3 hold every pulse). Every pair from -512 to +511 is in its
       bin, with no deficit.
     - B1
     - pass
   * - ``poisson_10mhz``
     - 10 MHz, 12.5 Mcps Poisson on both sides, planes 3 x 2, 1 x 1 and 2 x 3 with
       stride 1, and 4 x 3 with stride 2. DEFICIT exact in every frame.
     - B1
     - pass
   * - ``swap_1mhz_earliest_readout``
     - 1 MHz with up to four hits per pulse (``repeated_hits_one_pulse.json``), a swap in
       mid-run with the readout started at once. The old bank holds every block below
       the swap index, so nothing moves into the next frame.
     - B2
     - pass
   * - ``loss_spans``
     - A corrupted word on link 0 (one frame lost) and nine frames suppressed on link 1,
       with A on the damaged link in one engine and B in another. The touching blocks
       are dropped as loss and the frames flagged.
     - B3
     - pass
   * - ``above_capacity_100mhz``, ``above_capacity_250mhz``
     - 100 MHz with strides 2, 3 and 4, and 250 MHz with stride 4, dead time so that
       one plane is exact. Skipped blocks counted with their A hits, kept blocks exact,
       no overrun.
     - R10, B5
     - pass
   * - ``zero_delay_b_first``, ``zero_delay_a_first``
     - In every pulse with hits on both sides B comes 1.25 ns before A, or after it, on
       different lanes and on one lane. Each such pulse adds exactly one to bin 512.
     - none
     - pass
   * - ``repeated_hits_one_pulse``
     - By hand: 3 A and 2 B hits in one pulse and 2 B hits at delays -512, +1 and +511,
       one more just outside each end, the two-plane example of the page, and four hits
       on both sides of a pulse. Exact with 3 planes, including A = B, and the deficit
       exact with one and two planes.
     - B1
     - pass
   * - ``gate_edges``
     - By hand: hits on both ends of every gate and one phase step outside, a gate of
       one phase value, a gate with low above high (empty) and a gate of [1, 0xFFFE].
     - none
     - pass
   * - ``swap_mid_block``
     - 250 us of the dead-time case with swaps 63, 255 and 448 pulses past a block
       start, one deferred by the readout and two taken in holdover, with ``up_ready``
       high 70 % of the time.
     - B2
     - pass
   * - ``numbering_break``
     - A 5 ns sync phase jump: unlocked beats on every lane, then a new epoch. Two or
       three blocks break per engine, unlocked beats are counted, and one engine is
       enabled in the middle of the unlocked stretch, so it starts from the bounds at
       that time.
     - none
     - pass
   * - ``unlocked_events``
     - By hand: unlocked beats before a swap, and during it on a lane whose bound has
       passed the swap index (new bank) and on one that lags (old bank).
     - none
     - pass
   * - ``forced_swap``
     - By hand: the lanes go silent with a swap pending, the swap is abandoned, and the
       numbering restarts far above the old blocks. Blocks not ready at the pulse are
       forced, the frame is flagged, and loss beats that leave unlocked on lane 1 drop
       the blocks they touch in the new bank.
     - none
     - pass
   * - ``core_reset``
     - By hand: the engines run on pulses 1,024 to 3,600 with a swap and readout, and a
       core reset comes while they run. After it the same settings are enabled once the
       lanes count again from pulse 1,024 with other hits, as after the loop locks again
       from index 0. The rings still hold the first run's groups with the same laps, and
       every frame after the reset must match the count by definition.
     - none
     - pass
   * - ``same_settings_apart``
     - By hand: four engines with the same settings, the later two enabled 450 cycles
       (5 us) after the others, while lane 1 (B) moves from pulse 1,520 to 1,619 in two
       beats, a B hit at 1,537 and a marker. Every engine starts at block 4, whose B range
       begins at 1,536, and every frame must match the count by definition.
     - none
     - pass
   * - ``loss_span_2049_blocks``
     - By hand: hits on channels 0, 1, 4 and 5 (3 % of pulses, some with two or three
       hits), then locked ``loss_begin`` and ``loss_end`` beats on the four channels of
       lane 0 at pulses 22,527 and 1,069,768 (blocks 43 and 2,089) with markers between
       them, then hits again. The counted blocks either side are 42 and 2,091 for A on
       lane 0 with stride 3 (one B plane, and two) and for B on lane 0 with stride 1, and
       42 and 2,090 for A on lane 0 with stride 1.
     - none
     - pass
   * - ``loss_span_2046_blocks``
     - The same with the span ending in block 2,087, so the counted blocks either side
       lie 2,046 blocks apart (2,047 with B on lane 0).
     - none
     - pass
   * - ``loss_span_2046_blocks_fast``
     - The same with the bound moving a block every 24 cycles inside the span, faster
       than any laser, so that the loss blocks retire quickly and the clear pointers
       jump about 2,000 times. Only the ring scrub keeps the slots that they skip from
       matching 256 laps later.
     - none
     - pass
   * - ``loss_span_3072_blocks``
     - Full run only. The same over blocks 49 to 3,119 (about 1.5 x 2^20 pulses), with a
       swap in the middle of the span and two A planes with stride 4 in the fourth engine. The
       counted blocks either side are 48 and 3,120 (3,121 with B on lane 0).
     - none
     - pass
   * - ``loss_spans_both_lanes``
     - By hand: spans on lane 0 (blocks 49 to 2,095) and lane 1 (50 to 2,095) that end
       150 pulses apart, with A and B on different lanes both ways round, both on lane
       0, and both on lane 1 with two B planes and stride 4. The counted blocks either
       side lie 2,049, 2,050 and 2,052 blocks apart.
     - none
     - pass
   * - ``break_after_loss_span``
     - By hand: sync phase jumps (unlocked tags, then a new epoch) at pulses 15,660 and
       1,070,892, 2,061 blocks apart, with the span of ``loss_span_2049_blocks`` between
       them. Blocks 29 to 31 and 2,090 to 2,092 break, and the counted blocks either side
       of the span and the second break lie 2,051 and 2,052 blocks apart.
     - none
     - pass
   * - ``b_silent_2062_blocks``
     - By hand, no loss, stride 4: B on channels 4 to 7 has hits on 12 % of pulses up to
       block 40, 39, 38 and 37, then none up to block 2,102 (2^20 + 7,168 pulses or a
       little more), while A on channels 0 and 1 keeps 3 %, so every counted block of the
       silence takes its pass. Block 2,088 lies 2^20, 2^20 + 512, 2^20 + 1,024 and
       2^20 + 1,536 pulses after the last B block with hits of each engine, and block
       2,084 lies 2^20 pulses after a B range full of hits.
     - none
     - pass
   * - ``beyond_keep_up``
     - 80 MHz, 4.8 Mcps Poisson on every detector channel for 800 us with a swap every
       100 us (200 us in the full run), and engines with LA = 1, LB = 1 + e mod 3 and
       S = 1 + e mod 4 for e = 1, 2, 4 and 5, none of which keeps up. Blocks retire as
       overrun and their frames are flagged, the counted blocks match the count by
       definition, and the simulation checks that no ring word is read while a group is
       written into it and that no ring group is read after the clear pointer has passed
       it.
     - none
     - pass

The full run uses eight engines, so the rated-load tests cover all eight pairs of
their cases, and adds 1 ms versions of both (155 counted blocks per engine). On three
cores of a busy machine, builds included, the short run took 5.5 minutes, against 2.7
minutes without the tests of positions 2^20 apart, whose simulations take 45 to 75 s
each. The full run, which adds ``loss_span_3072_blocks``, took 7.2 minutes on twelve
cores of a busy machine.

Two planted runs follow the tests, and each must fail. In the first, one A hit of
``rated_load_dead_time`` is moved to the next pulse. In the second, a B hit of
``rated_load_poisson`` is sent twice. With one plane the bins cannot see the second hit,
so only B_EVENTS and DEFICIT show it, and ``run.sh`` requires DEFICIT among the reported
words.

The tests leave out some behaviour. Only ``beyond_keep_up`` overruns the rings, from
engines that fall behind their lanes, and no case has the lane lag of several
microseconds above 188 MHz that overruns a ring whose engine keeps up. A counter that
saturates, STATUS bits 2, 3 and 15:8, STARTS_IGNORED, a bank that becomes active twice
without a readout, and an enable that waits for the clear of the rings are not
exercised. No test makes a bound jump by 2^17 pulses or more at once, which the loop's
coasting limit rules out.

Rules of the reference loop
---------------------------

``tests/model/test_dpll_rules.py`` runs under pytest and checks ``Dpll`` itself against
the laser's true pulse numbers. Each test also runs its check on a planted bad input
and requires it to fail.

.. list-table::
   :header-rows: 1
   :widths: 30 40 20 10

   * - Test
     - What it shows
     - Planted input
     - Result
   * - ``test_decimation_change_in_flight_locks_only_at_true_period``
     - D from 48 to 96 with 16 gaps at the old D in flight: one lock, at the true
       period, with truth (C1).
     - 40 gaps in flight, after which the loop locks at half the period
     - pass
   * - ``test_tag_lost_in_first_gap_gives_no_half_rate_lock``
     - The second tag at D = 48 lost: one lock at the true period (C1).
     - a loop at D = 24 on tags every 48 pulses, which locks at half rate
     - pass
   * - ``test_band_inside_locks_at_true_pulses``
     - Eight cases at and just inside the band edges, 1 to 250 MHz: lock, truth (R2).
     - the band-error check on the same run
     - pass
   * - ``test_band_outside_flags_and_publishes_nothing``
     - Seven cases just outside the band or one D off: no interval, band error (R2).
     - the truth check on the same run, which has no interval
     - pass
   * - ``test_two_missed_syncs_advance_three_decimations``
     - Two tags lost after lock: one chord of 3 D, lock kept, truth (R2).
     - the same intervals numbered as if the chord were one period
     - pass
   * - ``test_lock_count_needs_single_interval_gaps``
     - With a gap of two or three intervals as the 16th after acquisition, lock comes
       16 clean gaps later, not at that gap (C1).
     - a reference subclass that counts a clean long gap as good
     - pass
   * - ``test_holdover_within_period_limit_coasts``
     - At 250 MHz with D = 200 and 256 and CONTINUITY written to 2 ms (stored as 2^30
       ticks), outages of 655 and 512 sync periods, at most 2^17 pulses, coast with lock
       and truth kept.
     - the lock-lost check on the same run, and one interval renumbered by D
     - pass
   * - ``test_holdover_beyond_period_limit_loses_lock``
     - One sync period more loses lock, and the tag that ends the new acquisition takes
       the last index reached plus one.
     - the holdover-kept check on the same run, and the second epoch numbered on as if
       the holdover had coasted
     - pass
   * - ``test_default_window_decides_alone_at_250mhz``
     - With the 100 us window at 250 MHz, D = 200, an outage of 124 sync periods coasts
       and one of 126 loses lock.
     - each run under the opposite check
     - pass
   * - ``test_window_written_above_2_30_acts_as_2_30``
     - At 80 MHz, D = 64, with CONTINUITY written to 2^32 - 1, an outage of 1,310 sync
       periods (just below 2^30 ticks) coasts, and outages of 1,311 (just above 2^30
       ticks) and 2,048 (1.64 ms, exactly 2^17 pulses) lose lock. The same
       outages all coast with the window stored as written, so the period limit does
       not decide any of them.
     - for 1,311 and 2,048 the run with the window stored as written, for 1,310 the
       lock-lost check on the same run
     - pass
   * - ``test_dark_loses_lock_however_it_wraps``
     - Eight darks at D = 64 after lock, with exact tag times: 5,253 sync periods at
       80.0018 MHz, 3,750 at 80 MHz (between 2^31 and 2^32 ticks), two wraps and three
       sync periods, 238 and 238,419 wraps and 10 sync periods (about 1 s and 1,000 s),
       and exactly one, two and 16 wraps and one sync period. Each loses lock as one
       holdover with no spurious or missed sync, EPOCHS is 2, truth holds in each epoch,
       and acquisition after the dark takes the last index reached plus one.
     - a loop that knows only 32-bit tick times, takes acquisition gaps as they come and
       stores the window as written
     - pass
   * - ``test_dark_of_one_wrap_and_10_syncs_numbering``
     - After 5,253 sync periods dark at 80.0018 MHz, the fourth tag after the dark
       takes the last index reached plus one. The loop that knows only 32-bit times
       keeps lock over the same dark and numbers every later pulse 335,552 low.
     - that loop's run under the lock-lost check
     - pass
   * - ``test_dark_beyond_window_either_way``
     - A dark of one wrap and 1.21 ms at 80 MHz loses lock, which 32-bit times alone
       would also give.
     - the holdover-kept check on the same run, and the second epoch numbered on
     - pass
   * - ``test_dark_in_acquisition_counts_as_long_gap``
     - Three gaps and then a dark of 5,244 sync periods at 80.0018 MHz, a fourth
       consistent gap modulo 2^32: lock comes with the 20th tag after the dark, at the
       true period.
     - the loop that knows only 32-bit times, which locks with the 16th
     - pass
   * - ``test_acquisition_gap_saturation``
     - Four acquisition gaps outside the band give a band error only if they agree
       within 1/16. A gap of 2^30 - 1 ticks is taken as it is, 2^30 counts as
       2^32 - 1, gaps of 2^30, 2^31 and 5 x 2^32 ticks all agree, and so does a
       negative gap.
     - a loop that saturates from 2^30 - 1 for the first case, the loop that knows only
       32-bit times for the others
     - pass

What is not covered
-------------------

* DPLL: a full sync queue (QUEUE_OVERFLOWS only reads 0, and the reference does not
  model it), a register write while sync tags are queued, the exact onset of sync
  missing, PHASE_ERROR after a spurious sync or a lost lock, and ``locked`` while
  HOLDOVER is shown. No dark falls in TRACK, before lock. Every sync tag reaches the
  DPLL within 3 us of its time, so no test shows what a tag delayed towards the
  12 us that the stale flag allows for does. The edges of the stale flag (3 x 2^29 and
  2^31 ticks after the reference) are not probed, and a negative acquisition gap is
  only tested in the reference.
* Rebasing lane: a locked release in the cycle of a strobe where the order would change
  its beat, since the page leaves that order open.
* Skew unit: the cycle of each release (judged by rules only), a channel delay raised
  in a run, times more than 2^30 ticks behind the mirror, and a holdover wait at or
  above 2^30.
* Histograms: the unlocked count at a swap edge is judged within a window, a swap
  request in exactly the cycle in which a waiting readout would start is not timed, and
  every swap index is at most a few hundred thousand pulses above zero or near
  0x1234_5678_9ABD.
