Reference model
===============

The Python package ``tcspc_model`` is the reference that the top-level testbench is
checked against. It builds a laser, a sync board and sixteen detectors, frames their
tags exactly as the boards do and puts the four link word streams on the wire. From
those words it runs the receivers, the lanes, the loop and rebasing, the phase
histograms, the correlation engines and the stream, so every result can be traced back
to a true laser pulse. Loop and rebasing come from ``tcspc_model.dpll`` and are bit
exact. Everything else reproduces what the hardware must deliver, not how or when it
delivers it.

The package needs Python 3.10 or later and numpy, and the tests need pytest. Either
put ``model`` on the path (``PYTHONPATH=model``, which is what the test runner does) or
install it with ``pip install -e model``.

====================  =========================================================
Module                Contents
====================  =========================================================
``frontend``          laser, sync board, detectors, frame building, faults, wire
``link``              receiver: parsing, damage rules, epoch extension, counters
``dpll``              loop and rebasing, bit exact
``lane``              channel delay, sync steering, rebasing of each lane
``hist``              phase histograms, banks and swap
``correlation``       pair histograms, gates, veto, walk budget
``stream``            stream records and markers (page Stream records)
``truth``             comparison of rebased positions with true pulse numbers
``case``              one whole case from a JSON description
``gen``, ``check``    files for the testbench and the comparison of its dumps
``stats``             lock time and phase error over a set of lasers
====================  =========================================================

Front end
---------

The laser is a list of pulse times in ticks, each with its true pulse number. Its
period drifts linearly (ppm per ms) and wanders as a sine (ppm amplitude and a period
in us), and it can take phase steps (ns) and period steps (ppm) at given times. A
laser that is switched off for a while emits no pulse then, so neither the sync board
nor a detector has anything to tag, and the pulse numbers run on through the gap. The
sync board tags every D-th pulse on one global channel (link x 4 + local channel), with
Gaussian jitter, a fixed delay, optional phase jumps of its own and missed syncs. Each
detector draws a Poisson number of photons per pulse at its rate, and each photon lands
after its pulse by an exponential decay time plus Gaussian jitter. Tag times are the
floor of the true time in ticks.

Each board merges its four channels in time order and cuts frames by the rules of
Formats and interfaces, section Link words. A frame opens where the previous one
closed, and it closes either at its 60th tag, with that tag's time as close time, or
1 us after it opened. Tags at exactly the close time of a timed-out
frame go to the next frame. The board keeps the sequence number running over every
frame, empty or suppressed.

A frame is ready for the wire at its close time plus the board latency (0.3 us unless
the case says otherwise), so every word leaves after the times it reports. Frames go
out in order, one word every 16 ns, with an even number of idle words (at least one
``IDLE_A``, ``IDLE_B`` pair) before each frame. A frame that finds more than
``buffer_words`` (4,096) words queued ahead of it loses its tags and is sent with the
overflow bit and one overflow marker instead. Word k of every link leaves at board
time k x 16 ns, and the boards' coarse counter reads 0 at word 0. The first frame
opens at ``first_frame_us``, and frames continue empty for ``tail_us`` after the last
tag, so that the links stay up while the last tags are released.

Receiver
--------

The receiver walks a link's words. Idle words are skipped between frames, and a word
with 0xA5 in its top byte opens a frame whose tag count fixes where the close and CRC
words must be. Every damage rule of Formats and interfaces, section Epoch extension,
is applied. Two framing rules follow from the word stream, so an idle word inside a
frame and a non-idle word between frames that is not a header each count one damaged
frame. After damage the receiver waits for the next idle word. The damage reasons are
``header``, ``count``, ``length``, ``close``, ``crc``, ``kind``, ``span`` and ``order``.

A good frame's tags are extended with ``(E - (t > close)) * 2**28 + t``, and the frame
gives one close item after its tags. The counters are:

==================  ==============================================================
Counter             Counts
==================  ==============================================================
good                frames that pass every rule, overflow frames included
damaged             frames dropped by a rule
suppressed          sequence numbers skipped at a good frame, less the frames
                    damaged since the previous good frame
overflow            good frames with the board overflow bit
tags                kind 0 tags of good frames, sync tags included
==================  ==============================================================

The suppressed count is taken modulo 256 from the last good frame, so a frame lost to
damage is counted once, as damaged. For example, good frames 7 and 10 with one damaged
frame between them give one suppressed frame.

Lanes and rebasing
------------------

Every kind 0 tag gets its channel delay. The selected sync channel then goes to the
loop in arrival order and every other tag to its lane. The loop (``Dpll.sync``) turns
the sync tags into intervals, and each lane rebases its tags in time order through an
``IntervalRing``. Ties between channels at one tick are taken in channel order, which
only matters for the ``new_epoch`` flag.

We do not model release timing, because the rebased set per channel does not depend
on it, with one exception. A tag leaves unlocked once the mirror time passes its time
plus the holdover wait, so a tag whose bracketing interval is published later than that
is unlocked. We take publication as the board time at which the sync's frame has been
received (the end of its CRC word) plus 48 core cycles. When the two times are within
2 us of each other and the interval would rebase the tag, the beat is marked ambiguous
and the checker accepts either outcome. The committed cases use a 20 us holdover wait
and have no ambiguous beats. An unlocked beat carries the corrected 32-bit time (tag
time plus channel delay) in its index and a zero phase.

Histograms, correlation and stream
----------------------------------

A locked beat adds one to bin ``phase >> 6`` of its channel in the bank chosen by the
swap index, and counters saturate at 2^32 - 1. Unlocked beats are counted per bank
and never binned. The model takes as its own swap index the largest index released
before the swap time plus one. The testbench's swap indices depend on its lane timing,
so the checker recomputes every frame for the swap indices that the testbench dumped.

A correlation side keeps the pulses that hold gated hits and the number of hits in
each. The count at delay d is the sum over pulses n of count_A(n) x count_B(n + d), for
d from -512 to +511, so zero delay is counted once and repeated hits count their
product. A pair belongs to the bank of its later pulse. A gate is a phase window
[low, high), optionally ORed with a second window, and a veto channel removes every A
and B hit of a pulse in which the veto channel has a gated hit. The reference counts
every pair. ``correlate_budget`` adds the walk budget of a walker engine. It takes the
pulses in order, A before B within a pulse, and each walk costs one 90 MHz cycle per
occupied pulse of the other side in the window. A walk that would start more than 64
cycles late is skipped whole. It reports walked and skipped events and the skipped pulses, so the
histogram over the walked events can be checked.

The layout of stream records is given in Stream records. The model writes them in a
merged time order with the per-channel gates of the case.

Cases
-----

A case is a JSON file in ``tests/cases``. Times are in us unless a key says otherwise,
and channel delays are register values in ticks.

================  ==================================================================
Key               Contents
================  ==================================================================
seed              seed of every random draw
duration_us       length of the laser and detector run
laser             ``frequency_mhz``, ``drift_ppm_per_ms``, ``wander_ppm``,
                  ``wander_period_us``, ``steps`` (``time_us`` with ``phase_ns`` or
                  ``period_ppm``), ``off`` (``time_us``, ``length_us``), ``start_ns``,
                  ``first_number``
sync              ``channel``, ``decimation``, ``delay_ns``, ``jitter_ps``, ``first``
                  (the tagged pulse phase), ``missed`` (``time_us``, ``count``),
                  ``jumps`` (``time_us``, ``jump_ns``)
detectors         ``rate_mcps`` and ``offset_ns`` per channel, ``decay_ns``,
                  ``jitter_ps``
links             ``first_frame_us``, ``latency_us`` (one for every board or a list
                  of four), ``buffer_words``, ``tail_us``, ``sequence_start`` per link
lane              ``channel_delay`` per channel, ``holdover_wait_us``,
                  ``latency_bound_us`` (the value written, of which the lanes hold at
                  most 6.0 us), ``at_reset`` (the two settings are the reset values,
                  which the testbench leaves in place)
dpll              fields of ``DpllConfig``, for example a ``decimation`` that differs
                  from the sync board's
histogram         ``swap_us``, the board times of swap requests
correlation       ``pairs``: ``a``, ``b``, ``gate_a``, ``gate_b`` as [low, high] or
                  [low, high, low2, high2], ``veto``, ``gate_veto``
stream            ``gates``: phase window per streamed channel
faults            list of link faults, below
================  ==================================================================

A fault names its ``link`` and, except for ``flip_rate`` and ``straddle``, a
``time_us``. It hits the first frame that closes at or after that time and has the
tags it needs.

=================  ===============  ===================================================
Kind               Extra keys       Effect on the frame
=================  ===============  ===================================================
flip_rate          rate             each frame word flips one random bit with this
                                    probability, after the CRC
flip               word, bit        one bit of one frame word, after the CRC
bad_header         (none)           header byte 0xA4, CRC made good again
bad_close          (none)           close nibble 0xD, CRC made good again
bad_crc            (none)           CRC word wrong
wrong_count        delta            tag count field off by delta, CRC made good again
over_count         (none)           the board puts 61 tags in one frame
reserved_kind      (none)           first tag word of kind 2
late_tag           late_ticks       last tag moved after the close time
order              (none)           two tags of different times swapped
suppress           (none)           frame not sent, its sequence number used up
sequence_jump      jump             sequence numbers jump by this from here on
overflow           (none)           tags dropped, overflow bit and marker sent
straddle           epoch, channel   a frame is closed one coarse step before the
                                    last tag (of ``channel`` if given) ahead of the
                                    epoch boundary, so the next frame straddles it
=================  ===============  ===================================================

Random bit flips hit frame words only, because what a receiver does with a damaged
idle word depends on its alignment logic.

``short.json`` is the CI case: 400 us of an 80 MHz laser with drift, wander, a phase
step and a period step, D = 64 on channel 1, rates from 1 to 12.5 Mcps (50 Mtag/s on
link 3), every fault kind once, two consecutive missed syncs, a 5 ns sync phase jump
that drops lock, and frames that straddle the first epoch boundary on the sync link
(with a sync tag) and on link 2. ``long.json`` runs 4.5 ms at 50 Mtag/s on every link,
with the sync on channel 9, so it crosses 17 epoch boundaries and the 32-bit time wrap
at 4,194 us, and a frame of the sync link straddles the third boundary with a sync tag.
It takes about 35 s and 900 MB of memory to generate.

Five cases of 150 us cover the decimation band. ``edge_low`` (250 MHz, D = 150) and
``edge_high`` (80 MHz, D = 96) sit exactly on 0.6 us and 1.2 us and must lock.
``outside_low`` (80 MHz, D = 47) and ``outside_high`` (80 MHz, D = 97) lie just outside
and must never lock, so every tag leaves unlocked. ``missed_full`` drops two
consecutive syncs while channel 5 runs at 55 Mcps, which fills the skew FIFO furthest.

Files for the testbench
-----------------------

``python -m tcspc_model.gen CASE.json OUTDIR`` writes the inputs and the expected
results. ``python -m tcspc_model.check OUTDIR DUMPDIR`` compares a testbench's dumps
with them and prints one PASS or FAIL line per check with the first mismatches, then
PASS or FAIL. It exits with 1 on any mismatch and when a required file is missing or
cannot be read. Lines may carry comments after ``#``.

=================  ====================================================================
Written by gen     Contents
=================  ====================================================================
``link0.hex`` ...  one 8-digit hex word per line, word k driven from k x 16 ns,
                   bits 8p+7 to 8p on pair p, all four files of equal length
``setup.txt``      settings, one ``name value...`` line each, below
``summary.json``   counts, applied faults, damage reasons and straddled tags per link
``items0.txt`` ..  link items of each frame reader: ``t channel kind time`` and
                   ``c time``, hex
``stream.txt``     stream records, 16 hex digits per line, in model order
=================  ====================================================================

=========================  ===========================================================
Setup line                 Meaning
=========================  ===========================================================
words N                    words in each link file
decimation D               the DPLL's decimation register
sync_select C              the sync channel
holdover_wait T            holdover wait in ticks
latency_bound T            link latency bound in ticks
dpll_NAME V                other loop settings, one line per ``DpllConfig`` field
channel_delay C T          channel delay of channel C in ticks, 16 lines
swap_ns T                  request a histogram swap at board time T ns
pair K A B AL AH BL BH     correlation engine K on channels A and B, phase windows
                           [AL, AH) and [BL, BH)
=========================  ===========================================================

The testbench drives word k of every file from k x 16 ns, and its mirror coarse counter
must read the same board time, 0 when word 0 starts, to within a few microseconds, which
the 20 us holdover wait of the cases allows for. The first frames start at 10 us, so the
receivers have about 600 idle words to train. A receiver that needs longer gets a case
with a later ``first_frame_us``.

The testbench writes the files below into its dump folder. The first four kinds are
required. Names, field order and widths are the same in the expected folder, where a
lane line may end in ``?`` for an ambiguous beat.

=================  =================================================================
Dump               One line per
=================  =================================================================
``sync.txt``       sync tag at the DPLL input (``sync_valid``): ``%08x`` of
                   ``sync_time``
``intervals.txt``  ``interval_valid`` strobe: start_index ``%012x``, start_time
                   ``%012x``, end_time ``%012x``, reciprocal ``%010x``, span ``%03x``,
                   new_epoch ``%x``
``lane0.txt`` ..   tag beat of that lane (``valid`` and not ``marker``): channel
                   ``%x``, flags ``%x`` (bit 0 unlocked, 1 new_epoch, 2 saturated),
                   index ``%012x``, phase ``%04x``
``hist.txt``       channel of a completed histogram frame: frame ``%0d`` (0 for the
                   first swap), channel ``%0d``, swap index ``%012x``, then 1,024
                   counters ``%08x``
``links.txt``      link, at the end: link, good, damaged, suppressed, overflow and
                   tags counters, decimal (optional)
``corr.txt``       pair of a completed correlation frame: frame, pair, swap index,
                   then 1,024 counters for delays -512 to +511 (optional)
=================  =================================================================

Sync tags and intervals must match entry for entry. Lane beats are compared per
channel in order, so the interleaving of channels in a lane is free. Histogram and
correlation frames are recomputed from the expected beats for the dumped swap indices,
frame k holding the indices from swap k-1 up to swap k, and must match bin for bin.
Every channel with locked beats needs at least one histogram frame. Unlocked counts
are not compared, because which bank an unlocked beat lands in depends on timing.

Loop statistics
---------------

Each laser runs 1 ms with five seeds, with 2 ppm/ms drift and a 2 ppm wander over
500 us, sync jitter of 20 ps RMS and a 2 ns sync delay. The runs with faults add bit
flips on the sync link at 2 x 10^-3 per word (about one frame in 100 lost), two
consecutive missed syncs at 0.4 ms and a 0.3 ns laser phase step at 0.6 ms. Lock time
is counted from the first frame to the end of the first locked interval. For the phase
error we rebase every laser pulse that a locked interval covers at its true
sync-aligned time and take the distance of index plus phase from the pulse's true
number, after removing one offset per numbering epoch. Offsets per epoch is 1 when
every index is right.

Model run of ``PYTHONPATH=model python3 -m tcspc_model.stats`` on commit ``3270075``, about 40 s
(the same figures as on the model's first commit, ``0b80320``):

===========  ===  ==========  ======  ======  ==============  =============  ==============  ==============  =================  ============  =======
Laser (MHz)  D    D x T (us)  Faults  Locked  Lock mean (us)  Lock max (us)  RMS error (ps)  Max error (ps)  Offsets per epoch  Missed syncs  Unlocks
===========  ===  ==========  ======  ======  ==============  =============  ==============  ==============  =================  ============  =======
1            1    1.00        no      5 of 5  20.0            20.0           12.3            30.5            1                  0             0
1            1    1.00        yes     5 of 5  20.0            20.0           16.7            228.9           1                  44            0
10           8    0.80        no      5 of 5  16.4            16.4           9.8             36.6            1                  0             0
10           8    0.80        yes     5 of 5  16.4            16.4           14.0            271.6           1                  74            0
80           48   0.60        no      5 of 5  13.2            14.6           9.5             34.9            1                  0             0
80           48   0.60        yes     5 of 5  13.2            14.6           12.2            232.5           1                  98            0
80           64   0.80        no      5 of 5  16.4            16.4           9.6             36.2            1                  0             0
80           64   0.80        yes     5 of 5  16.4            16.4           13.0            243.8           1                  70            0
80           96   1.20        no      5 of 5  30.6            44.0           9.2             32.0            1                  0             0
80           96   1.20        yes     5 of 5  30.6            44.0           14.4            243.9           1                  49            0
250          150  0.60        no      5 of 5  14.6            17.0           9.3             43.7            1                  0             0
250          150  0.60        yes     5 of 5  15.0            18.8           12.0            229.2           1                  101           0
250          200  0.80        no      5 of 5  16.4            16.4           9.9             38.3            1                  0             0
250          200  0.80        yes     5 of 5  18.5            26.8           13.3            241.0           1                  68            0
250          300  1.20        no      5 of 5  29.6            34.4           9.8             39.2            1                  0             0
250          300  1.20        yes     5 of 5  28.9            34.4           14.6            236.1           1                  51            0
===========  ===  ==========  ======  ======  ==============  =============  ==============  ==============  =================  ============  =======

Lock takes about 20 sync intervals (five syncs to take the period and sixteen good
gaps), so it scales with D x T. At exactly 0.6 or 1.2 us the drift and jitter put about
half the measured gaps outside the band, so acquisition may need several attempts, and
the mean and maximum grow there. The largest errors with faults come from the first
syncs after the 0.3 ns phase step, which the loop follows within a few intervals. No run
lost lock or miscounted a pulse.

Tests
-----

``python3 -m pytest tests/model`` runs the model's own tests in about 20 s. Each check
in them is a function that the test calls once on good input and once, through
``planted``, on a bad input that it must reject, so every test is seen to fail in every
run. The planted inputs are:

===========================  ==============================================================
Test                         Planted bad input
===========================  ==============================================================
CRC check value              CRC with the final XOR undone
CRC byte order               words taken little-endian
extension rule               extension with the close time moved by one
straddling frame             extension without ``(t > close)``
receiver straddle            straddled tags expected in the close time's epoch
damage rules (11)            the same frame without damage
tag at close is good         a tag one tick after the close
overflow marker and flag     an overflow frame with a kind 0 tag
sequence counting (7)        one more suppressed frame expected
idle inside a frame          the complete frame
laser drift and steps        drift expected without the period step
laser phase step             the laser without the step
sync decimation, missed      one missed sync expected instead of two
detector rate                10 Mcps expected of a 12.5 Mcps run
frames at 60 tags or 1 us    a frame moved ahead of its close time on the wire
idle pairs                   a header after ``IDLE_A``, ``IDLE_A``
board buffer overflow        the run with the default buffer
fault effects (13)           the run without the fault
flip rate on one link        the flips on another link
forced straddle              the straddling frame without its early tags
words after their times      a negative board latency
binning                      ``phase >> 5``
saturation                   the histogram before the hits
swap at index                the counts of a swap one beat earlier
frames by index              frames for swap index 301 instead of 300
hand-made pair cases (6)     expected counts with zero delay twice, one pair too few or
                             too many, a missing event or the wrong bank
phase gates and veto         the run without the veto hit
1 MHz, every pair to +511    a history of the last 512 events, not pulses
walk budget                  the report without its skipped pulses
record layouts               the full index in a tag record, a marker without holdover
index markers                the records without index markers
delay and sync steering      lane 0 beats one tick late
holdover wait                the third tag expected locked
new epoch flag               the first beat of the epoch removed
overflow markers dropped     the marker turned into a kind 0 tag
lock at band edges (11)      beats renumbered by D from the middle of the run
indices vs. true pulses (3)  beats renumbered by D from the middle of the run
no lock outside band (8)     a run at 80 MHz with D = 64
half or twice rate lock      the loop programmed with D = 32 and D = 128, which is the
                             whole test
two missed syncs             indices after the gap shifted back by 2D
word files                   a link file one word short
checker (13)                 one changed field, a missing beat, a missing file, two beats
                             of one channel swapped, a changed sync tag on the command line
short case faults            the case without faults
short case straddles         link 1, which has no sync channel
short case missed syncs      one alignment over both numbering epochs
short case counters          link 0's counters for every link
short case links stay up     link 2 with four good frames in a row removed
band edge cases              each result under the opposite expectation
missed syncs at full rate    the ``edge_low`` result
===========================  ==============================================================

Limits
------

The model leaves out what the committed cases avoid. Link-down bounds and late drops are
not modelled, and no case leaves a link more than 4 us without a good frame once the
first one has arrived (2.2 us at most in both cases). Skew FIFO overflow is not modelled
either, and at the highest case rate (55 Mcps on one channel in ``missed_full``) a
channel needs 55 Mcps x 9.13 us = 502 of its 512 entries. The lane's interval ring holds
the bracketing interval of every released tag, because LATENCY_BOUND is limited to what
the ring covers (Sizes and margins). Unlocked counts per histogram bank are not
compared. The walk budget follows the walker engine of the first design, and Sizes and
margins leaves the choice of engine open.
