Top-level testbench
===================

The top-level testbench runs ``tcspc_top`` with every unit under it, on our ECP5
primitive models in ``sim/ecp5``, and compares what the design does with the Python
reference model. Four board models drive the link pins with the words of a case from
``tcspc_model.gen``, a bridge model carries the register accesses, the histogram and
correlation frames and the stream blocks, and an SDRAM model holds the stream ring.
Monitors write the loop input, the loop intervals and the lane buses into dump files,
and ``tcspc_model.check`` compares them, the frames and the stream with the model.
Nothing inside the design is forced, and hierarchical references only read design
signals for the dumps and the checks.

==============================  =========================================================
File                            Contents
==============================  =========================================================
``tb/top/tb_top.sv``            clocks, references, the design, the models, the test
                                sequence, the frame and port checks, the scenarios
``tb/top/tb_monitors.sv``       dumps of ``sync_valid``, ``interval_valid`` and the lane
                                beats with the swap, stream and engine marks, release
                                timing, link and loop progress messages
``sim/models/board_model.sv``   front-end board: control stream decoder, coarse counter,
                                word serializer with skew and wander, cable pull
``sim/models/bridge_model.sv``  245-style synchronous FIFO bridge with bus checks, the
                                upstream packet parser and a host that stops reading
``sim/models/sdram_model.sv``   256 Mb x32 SDR SDRAM with its timing checks
``sim/models/flash_model.sv``   SPI NOR configuration flash with its timing checks
``sim/models/boot_model.sv``    the device's dual boot from the flash
``sim/models/tb_models.sv``     self-test of the board and bridge models
``tb/top/sources.f``            the bench files, for the flow's other simulations
``tb/top/run.sh``               case generation, build, runs and their results
==============================  =========================================================

Clocks, references and boards
-----------------------------

The oscillator runs at exactly 25 MHz, so ``clk_mem`` and the boards' reference are
exactly 125 MHz in the PLL model. The bridge clock runs 35 ppm slow (10.00035 ns) and
the 10 MHz reference 20 ppm fast. A case can switch the 10 MHz off for a while, and
``ref_pps`` carries 10 us pulses at the board times that the case names.

A board model is what a real front-end board would be. It samples ``link_ctrl`` on
the falling edge of ``link_ref``, locks to the control stream after two frames with
the preamble and a good CRC 64 bits apart, and from then on keeps its word boundaries
on even reference cycles counted from the frame boundary. It starts its coarse counter
at the end of the last bit of the frame that carries the zero command, so that word k
of its ``link<n>.hex`` leaves at board time k x 16 ns. Board time in the dumps is
measured from that moment. Before the zero command it sends idle words, so the
receivers can train during the 32.8 us that the mirror takes from -4,096 to zero.
After the last word of the case it goes on sending idle words.

Every reference edge starts four bit times on each pair. The forwarded clock and the
data leave a common delay after the edge, and that delay wanders as a sine:

====  ===========  ==============  ==============
Link  Mean delay   Wander (peak)   Wander period
====  ===========  ==============  ==============
0     2.6 ns       0.5 ns          17 us
1     3.0 ns       0.8 ns          28 us
2     3.4 ns       1.1 ns          39 us
3     3.8 ns       1.4 ns          50 us
====  ===========  ==============  ==============

The testbench samples every control pair as a board does, from the end of the power-on
reset. The pin may hold one level until the first frame, which must start within 64
bits. The first four frames are compared bit for bit, one every 64 bits. The first one
must carry D = 0 and no sync enable (0xB4E2_0000_0000_0000), and the others either the
same or the core's reset settings once the core has sent them, D = 64 with the sync on
channel 0 of board 0 (0xB4E2_0040_0200_004D to board 0). The netlist run starts at the
first known bit instead and allows any length of the held level.

The forwarded clock edges sit 1 ns after the data edges. Pair p of link n has a fixed
skew of 12.5 ps + 100 ps x ((3p + n) mod 4) + 25 ps x p against the clock, an odd
multiple of half a 25 ps delay tap, so no delayed data edge lands exactly on a clock
edge. A cable pull stops the forwarded clock and the data for a given time. The words
that fall in it are lost, the coarse counter runs on, and when the cable comes back
every edge leaves a given step later than before.

Bridge and SDRAM
----------------

The bridge model follows the bus rules of the page Host port. It queues the host's
command words and shows ``rxf_n`` low while it has any, gives the word on the bus at
every edge where it sees ``rd_n`` low with its own ``rxf_n`` low, drives the bus from
the edge after it sees ``oe_n`` low, and takes a word at every edge where it sees
``wr_n`` low with its own ``txe_n`` low. Its outputs change 1.5 ns after its clock
edge. Once the setup is done the host turns the bridge full for 24 cycles in every
400, and a host stall keeps it full for as long as the case says.

=================================================  ============================================
Check                                              Failure
=================================================  ============================================
``rd_n``, ``wr_n`` and ``oe_n`` known              a strobe is X or Z
no strobe during the host reset                    ``rd_n``, ``wr_n`` or ``oe_n`` low while
                                                   ``rst_host`` is high
``wr_n`` and ``oe_n`` never low together           bus contention
``rd_n`` low only with ``oe_n`` low since the      a read without the bus turned round
edge before
``wr_n`` low only with byte enables 4'b1111 and    a write of a partial or unknown word
known data
data on the bus equal to the bridge's own word     the design drives the bus while the bridge
while the bridge drives                            does
every response packet 3 words, known types only    a packet of another length or type
responses in command order                         a response with a tag other than the oldest
                                                   open command's
=================================================  ============================================

Upstream words are cut into packets by their length field. Responses go to a queue
that the register tasks read in order, and histogram frames (type 0x02), correlation
frames (0x04) and stream blocks (0x03) each to a queue of their own. A host reset
drops the packet that it cut.

The SDRAM model sits on the SDRAM pins with the assumed timing of the page Stream
buffer and the round trip of 4.55 ns. It stops the run at the first broken rule,
power-up wait and refresh included.

``run.sh`` runs ``tb_models`` before the top level. It drives a board with a control
stream of its own, with a bad CRC, two good frames and then the zero command, checks
every word on the pins against its board time, and pulls the cable for five words,
during which the clock must not move. It then works the bridge through a command, a
response and a stream packet by the rules, holds it full, and plants a write with
``oe_n`` low and a read without ``oe_n``, which the bridge's checks must catch.

Test sequence
-------------

Once the power-on reset and the host and core resets have ended, the testbench

1. reads ID and VERSION, writes and reads SCRATCH twice, checks that a read and a
   write of block 0x0A00 end with an error response, and gives the flash controller
   four writes that it must refuse (an erase of the golden image, a program of the
   jump table sector, an unknown operation and a wrong reconfiguration key),
2. looks for the correlation engines (GATE_A of engine 0 reads 0xFFFF0000 after reset),
3. writes the settings of ``setup.txt`` as one pipelined burst and reads every one of
   them back: DPLL CONTROL with enable clear and the sync select, the sixteen channel
   delays, holdover wait and latency bound of the four lanes, DECIMATION, GAIN,
   LOCK_COUNT, LOCK_THRESHOLD, JUMP_THRESHOLD, CONTINUITY, and CONTROL with enable set
   (a latency bound written above 6.0 us must read back as 6,144,000, and a case that
   leaves the lane settings at reset has them read, not written),
4. checks at board time 4 us that every board got D, that only the board that carries
   the sync has the sync enable and the sync channel, and that the mirror time is within
   eight coarse counts of board time,
5. sets up the eight engines with enable clear, and enables them once every lane has a
   bound (an engine with an enable time of its own waits for it), writes the stream
   gates and mask and enables the stream once the SDRAM is initialized, and starts the
   events of the case,
6. swaps the banks at each ``swap_ns`` of the case, reads the frozen bank of the
   channels in the readout mask and the engines in the engine mask, and
7. after the last word of the case waits for the stream ring to drain, reads the stream
   counters, the link counters into ``links.txt`` and, once the holdover wait and the
   latency bound have passed after the last word, the lane counters LATE, FULL,
   UNLOCKED, RELEASED and LOSS_SPANS into ``lanes.txt`` (clean runs without a cable
   pull), and the DPLL counters LOCKS to QUEUE_OVERFLOWS into ``dpll.txt`` where the
   case asks for them, checks the mirror again and checks that no board saw a gap in
   its reference, a control frame out of step or a second zero command, then runs
   ``tcspc_model.check``, also when a check of the testbench has failed, so that a run
   shows every failure.

The loop is programmed with enable clear because a DECIMATION write with the loop
enabled discards the next eight sync tags, which the model does not do.

While the host reads frames the design answers one register access per packet
boundary, that is about one every 11 us. The testbench therefore writes settings
before the first readout where it can, and reads counters that have to be seen at a
given moment (the links' during a cable pull, the ring fill during a host stall)
through hierarchical references.

Swaps and frames
~~~~~~~~~~~~~~~~

A swap is a write of CONTROL bit 0 followed by polls of STATUS every 2 us until the
swap is no longer pending. SWAP_INDEX gives the index. SWAPS must have grown by one,
DEFERRED tells whether the swap waited for a readout, and FORCED and STATUS bit 5
must agree with the ``swap_abandon`` pulse that the monitors saw. The two readouts are
then started, and their frames are collected while the test goes on. A swap that
could only start later than 50 us before the end of the words is left out and logged,
because a swap completes only while the lanes still move.

Every phase histogram frame must carry type 0x02, its channel in the packet header and
in CHANNEL, the deferred and forced flags of its swap, the index that opened the bank
(0 after reset) and the one that closed it, a sequence number that counts up from 0
after reset, and the time of day of its swap (see below). The counters go to
``hist.txt``.

Every correlation frame must carry type 0x04, its engine, a sequence number that
counts up from 0 after reset, the deferred and forced flags of its swap, and the time
of day and the holdover flag of the histogram frames of the same swap. All its words
go to ``correlation.txt``, and the checker compares the rest with the model. When the
engines are missing, ``correlation.txt`` says so and the correlation check fails.

A swap published while the DPLL is out of lock, and not locked again within 10 us,
must complete within 10.3 us of its publication: 900 cycles, the eight cycles after
the force and the register stage of the lock state. A forced swap must take at least
10 us.

Time of day
~~~~~~~~~~~

No one-second gate of the 10 MHz ends and no PPS edge is good within a run, so time
of day counts from the end of the core reset at 100/9 ns a cycle. The time in every
frame header must be 0 s and within 100 ns of the time from the end of the core reset
to the swap's publication, and the flags must read holdover, PPS lost until the first
PPS edge after the core reset, and 10 MHz lost from 1 us after the reference stops
until it runs again (within 0.3 us of either edge bit 2 is not judged). Each PPS edge
must clear PPS lost, and every edge after the first must count in BAD_PPS, because it
comes far less than a second after the one before. While the 10 MHz is off, STATUS
must show it lost and time of day must run on, and once it is back the flag must
clear without a reset.

Stream
~~~~~~

The stream words go to ``stream_words.txt``, with a line ``host reset`` where a host
reset cut them, and RECORDS, GATE_DROPPED and RING_DROPPED to ``stream_counts.txt``.
The ring writes a burst once a chunk is full or after 100 us, so the testbench waits
110 us after the words end and then until RING_FILL stays 0 and no block comes up.

Flash and boot
~~~~~~~~~~~~~~

The flash model (``sim/models/flash_model.sv``) sits on the flash pins, with MCLK
taken from the USRMCLK cell 5 ns late, and its busy times divided by 20,000 so that a
sector erase takes 100 us. The boot model (``sim/models/boot_model.sv``) loads the
device at power-up and takes the flash pins while it does. The flash starts erased, so
its load at 0 must fail and, without a jump table, leave the device unconfigured.

In every run chip select may only fall while the testbench has a flash operation
running, MCLK must stay low while chip select is high, and PROGRAMN must stay high,
since no run writes the reconfiguration key. The four refused writes of the test
sequence must each count in REFUSED and leave STATUS bit 1 set. Runs whose case sets
``flash`` (``silent_link``) then read the identification (0xEF4018), program a page at
0x010100 from the page buffer, check its CRC against the CRC-32 of the bytes written,
read it back into the buffer, erase the sector, check the CRC of 256 bytes of 0xFF,
and check that the flash holds nothing, the golden region and the jump table included.

Dumps
-----

The monitors sample on ``clk_core`` and skip every cycle of the core reset.

==============  ===========================================================================
Signal          Path
==============  ===========================================================================
loop input      ``dut.core.loop.sync_valid``, ``sync_time``
intervals       ``dut.core.loop.interval_valid``, ``interval``
lane beats      ``dut.core.g_lane[l].rebase.beat``
swaps           ``dut.core.swap_pending``, ``swap_index``, ``swap_abandon``, ``dpll_state``
settings        ``dut.core.reg_write``, ``reg_addr``, ``reg_wdata`` (blocks 0x0600, 0x0700)
lane bounds     ``dut.core.bound``, for P0
release timing  ``dut.core.g_lane[l].skew.release_out``, ``link_bound``, ``dut.mirror_time``
overruns        ``dut.core.correlation.engine[e].engine.lands``, ``land_outcome``,
                ``decide_block``
==============  ===========================================================================

A lane dump holds every tag, unlocked and loss beat and every bound marker that moves
the bound or carries a flag, as ``channel flags index phase @ns``, with the flags
[0] unlocked, [1] new epoch, [2] saturated, [3] loss begin, [4] loss end and [5]
marker. Marks in every lane dump fix what happened between two beats:

======================  ===========================================================
Mark                    Meaning
======================  ===========================================================
``swap N INDEX``        swap N was published with this index
``abandon N``           swap N was forced; the beats of that cycle come after it
``stream E MASK G...``  the stream settings from the next beat on, also written at a
                        core reset with the reset values
``engine E``            engine E was enabled; the beats of that cycle come before it
``start E P0``          P0 of engine E, two cycles after its enable, or ``-``
``overrun E LOW``       engine E decided a block as overrun, LOW its number mod 2,048
``reset core``,         the core reset and the write that enables the loop again
``setup``
======================  ===========================================================

Comparison
----------

``tcspc_model.check`` takes the expected files of ``tcspc_model.gen`` and the dump
folder.

* Sync tags, intervals and the tag beats of each channel must be the model's, in
  order. Where a link's frames were lost to a reset or a cable pull, the rules of the
  next section apply.
* Loss beats of each channel must be the model's spans (``loss<l>.txt``, from the
  skew unit's span rules with the case's latency bound). Where the model calls a span
  ambiguous, because its silence ended within 0.3 us of the bound, the design may show
  any spans in that index range. The spans that every link opens once the case's words
  are over are left out.
* Histogram frames are recomputed from the dumped tag beats: a locked tag goes to the
  first swap whose index is above its own, and after the ``abandon`` mark of a forced
  swap it goes to the next one.
* Correlation frames are recomputed by ``tcspc_model.correlation.engine_frames`` on the
  dumped beats after each engine's enable mark, with P0 from its start mark, the swap
  indices of the stretch and, for a forced swap, the beats of each lane taken before
  its abandon mark. The blocks that the engine retired as overrun come from the
  ``overrun E LOW`` marks, which the monitors write when an engine decides a block as
  overrun (the low eleven bits of its number), because they depend on timing. Every
  word is compared except SEQUENCE, FLAGS bits 3 and 4 and the time of
  day, which the testbench checks.
* Stream records are decoded from the blocks (sequence, index copies, index markers
  before every tag that needs one, no reserved kind, no time markers in a run shorter
  than a second) and split by lane. Each lane's records must be what the gate model
  of ``tcspc_model.stream`` makes of that lane's dumped beats under the marked
  settings, in order. A record may be missing only where a reset lost it (from 150 us
  before a mem or host reset to 5 us after it, and from 20 us before a core reset to
  5 us after its setup), or where the case lets the gate drop records, and then exactly
  as many as GATE_DROPPED and RING_DROPPED count and as the loss markers say. Without
  resets RECORDS must equal the records that reached the host, less those the ring
  writes itself.
* Every unlocked tag must leave within the holdover wait plus 1 us of its time.
* In a clean run the link counters must be the model's.
* In a clean run every tag that reached a lane must be accounted for: RELEASED must
  equal the tags on the lane bus, and RELEASED + LATE + FULL the tags of the model
  (``lane_counts.txt``). LATE and FULL must be 0, and LOSS_SPANS the model's spans plus
  the one that opens once the link falls silent after its last word.
* Where the case states DPLL counters, every counter read at the end must be the
  model's (QUEUE_OVERFLOWS 0, which the model does not have), and each counter that
  the case names must also have the value that it states. This is only done in a
  clean run, because a core reset clears the counters.

A link may send its frames later than the latency bound allows, when a tag reaches
the skew unit less than 0.3 us before the mirror less the bound passes its time. The
model cannot say which of its tags the lane drops as late, so for that lane each
dumped beat must be the model's beat of its tag, in order per channel, the tags
passed over must be exactly LATE + FULL, and its loss beats and LOSS_SPANS are not
compared. A tag that leaves unlocked although the model rebases it fails this check.

The tag beats and the loss beats are compared with the model, and the histograms, the
correlation frames and the stream with the model run on the dumped beats, so together
all four are the model's.

``tests/model/test_gen_check.py`` writes dumps from the model as the design should, and
shows that the checker accepts them and rejects a changed sync tag, interval,
histogram bin, correlation bin or block count, tag or loss beat, a missing beat, a
changed or lost stream record, an unlocked tag released late, a run without
correlation frames, a lane counter off by one or two, and, on a lane whose link comes
later than the latency bound, a late count one short and an unlocked beat where the
model rebases the tag. For a case that states DPLL counters it rejects a counter that
differs from the model, a missing counter dump, a stated count that the model does not
reach and a stated counter that does not exist.

Runs with resets and cable pulls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run with resets or cable pulls lists them in ``resets.txt`` in board nanoseconds:
``mem RESET RELEASE``, ``host RESET RELEASE``, ``core RESET RELEASE SETUP``,
``link N RESET RELEASE UP`` and ``cable N PULL RETURN UP``, with UP -1 if the link did
not come back. The core reset is also marked in the dump files. Dumps between the two
marks are not compared. The checker replays the case from ``case.json`` to get every
tag and sync tag with the board time at which its frame arrived, and compares stretch
by stretch. A stretch runs from power-up or from a ``setup`` mark to the next
``reset core`` mark or the end.

* The dumped sync tags of a stretch must be the model's, in order. A tag may be
  missing only where its frame arrived within 2 us of a reset or pull of its link or
  until 2 us after that link was up again, or from 2 us before a core reset until
  2 us after the setup.
* Each stretch runs a new loop of the reference on exactly its dumped sync tags, and
  the dumped intervals must equal that loop's. A core reset may cut off the last two
  intervals of the stretch before it.
* Each lane's tags are rebased against the loop of their stretch. A beat may be
  missing where its frame was lost, as above, or where it had not left its skew FIFO
  by 4 us before a core reset.
* After a setup mark a channel's dump may start with as many beats that match nothing
  as the channel had tags arriving between the reset and 2 us after the setup, the
  sync channel counted with them.
* Histograms and correlation frames are recomputed per stretch, because the core
  reset clears the banks and disables the engines.
* Link counters and loss beats are not compared.

``tests/model/test_resets.py`` builds such dumps from the model and shows that the
checker accepts them, and that it rejects a loop restarted one sync tag late, a loop
that carries on across the reset, frames lost outside the window of a link reset or on
a link that was not reset, an unknown beat before the reset and reset marks that do
not pair.

Scenarios
---------

A run is a case file and a scenario. The scenario ``resets`` is built into the
testbench; every other run is ``clean`` with the events that its case names under
``testbench``. The cases ``slow_board.json``, ``rated_reset_values.json`` and
``laser_dark.json`` stand alone like ``short.json`` and ``long.json``, and every other
case takes ``short.json`` as its base and changes a few keys (a key set to null is
removed).
Times are board times in us.

=================================  ===========================================================
Key                                Event
=================================  ===========================================================
``pps_us``                         a 10 us PPS pulse at each time
``ref_10mhz_off``                  the 10 MHz stops at ``time_us`` for ``length_us``
``cable_pull``                     ``link`` loses clock and data at ``time_us`` for
                                   ``length_us``, and its edges then leave ``phase_ns``
                                   later than before
``silence``                        ``link`` sends no frame from ``time_us`` for ``length_us``
``host_stall``                     the host stops reading at ``time_us`` for ``length_us``
``mem_reset_us``                   a mem reset at each time, as in the resets scenario
``core_reset_us``                  a core reset at each time, as in the resets scenario
``flash``                          the flash operations of section Flash and boot
``stream_drops``                   the stream gate may drop records
``readout_mask``, ``engine_mask``  channels and engines read at every swap (all by default)
``dpll_counters``                  DPLL counters by their lower-case register names
                                   (``holdovers``, ``epochs``) with the values that the run
                                   must end with
=================================  ===========================================================

A pair under ``correlation`` can also give ``enable_us``, the time at which its engine
is enabled, to the nanosecond. The engines are enabled in order, so the engines after
it wait as well, and none is enabled before every lane has a bound. A laser that is
switched off for a while (its ``off`` windows, page Reference model) needs nothing from
the testbench, because the case's link words simply carry no tags then.

A core reset of ``core_reset_us`` waits for a readout that still runs, since the reset
would cut its frame, and then runs like the core reset of the resets scenario: the
reads and the whole setup are queued behind the RESET_CTRL write, the dumps and
``resets.txt`` are marked, and the engines are set up and enabled again once every
lane has a bound. The checker then compares the run stretch by stretch (section Runs
with resets and cable pulls), so the engines of the second stretch must start from
their own first block after the new P0 with nothing left of the first.

=========================  ======================  ==================================================
Run                        Events                  Outcome checked
=========================  ======================  ==================================================
``short`` clean            PPS at 150 and 250 us   every check above; two swaps, 16 channels and 8
                                                   engines each, with counted, skipped, loss,
                                                   break and overrun blocks
``resets`` resets          host, core, link 1,     as in the table below
                           link 2, mem, link 0,
                           link 3, one swap after
``cable_pull`` clean       link 3 (50 Mtag/s)      the link loses its alignment, flags the lost
                           pulled at 230 us for    frames (DAMAGED_FRAMES or SUPPRESSED_FRAMES and
                           12 us, back 2.9 ns      LOSS_SPANS grow), comes up again, and the time
                           later                   to relock is printed; the other links stay up and
                                                   every other lane matches the model exactly
``laser_off`` clean        sync missing for 30 us  swaps in holdover (253 and 337 us) and during
                           from 240 us and 60 us   re-acquisition (392 us) are forced within 10.3 us
                           from 330 us, past the   and their frames flagged; the 10 MHz gap shows in
                           continuity window of    time of day and clears; readout of channels 0 and
                           40 us; 10 MHz off from  5 and engine 0 at every swap
                           245 us for 15 us
``silent_link`` clean      link 2 sends no frame   the bound of link 2 trails the mirror by at most
                           from 300 us for 20 us,  the latency bound plus 0.3 us, though the link
                           latency bound 3.0 us    shows down after 4 us; every other lane releases
                                                   its tags less than 4 us behind the mirror; the
                                                   spans that the silence opens match the model
``mem_reset_unlocked``     the laser_off case      the mirror keeps its offset, every unlocked tag
clean                      with a mem reset at     leaves within the holdover wait, the ring
                           345 us, in holdover     restarts with a loss marker of source 5
``stream_stall``           the host stops reading  the ring takes the backlog, and no stream
clean                      at 260 us for 120 us    record is lost
``slow_board`` clean       D = 48, board 2 sends   LATENCY_BOUND reads 6,144,000; every tag of lane 2
                           each frame 10 us after  is binned as the model says or counted as late;
                           its close time and      lane 3, whose tags reach it up to 5.6 us after
                           board 3 after 3.8 us,   their time, and lanes 0 and 1 match the model
                           latency bound written   exactly; readout of lanes 2 and 3
                           as 14 us
``rated_reset_values``     50 Mtag/s Poisson on    HOLDOVER_WAIT reads 8,826,880 and LATENCY_BOUND
clean                      every link, lane        4,096,000 unwritten; no loss span (LOSS_SPANS 1,
                           settings at reset       the one after the last word) and LATE 0 in every
                                                   lane, every lane exact; readout of channels 0,
                                                   5, 10 and 15
``engines_core_reset``     eight engines within    every frame of the second stretch equals the
clean                      the settings table run  model, bins and DEFICIT, for all eight
                           from lock; the laser    engines, whatever their rings held from the
                           is off from 95 us for   first stretch, whose pulse numbers come back
                           14 us and the core is   after the reset; swaps at 150 and 185 us
                           reset at 97.3 us; the
                           loop locks again from
                           index 0 and the
                           engines are enabled
                           again
``engines_enabled_apart``  eight engines with the  each engine starts at its own first block after
clean                      same settings (A = 1,   its enable, and its frame equals the model, bins
                           B = 5, LA = LB = 1,     and DEFICIT; one swap at 120 us
                           S = 1), engine 0
                           enabled at lock and
                           the others at 64.1 to
                           94.5 us, about 5 us
                           apart
``engines_beyond_table``   eight engines at S = 2  the engines fall behind and retire blocks as
clean                      and LB = 3, beyond the  overrun; no ring word may be written while a
                           settings table at 80    pass reads it (the assertion "ring word N read
                           MHz, 12 Mcps on every   while it is written" of ``corr_side`` stops the
                           detector, swaps at 70   run), and the frames that hold overrun blocks
                           and 100 us              are flagged and equal the model
``laser_dark`` clean       laser at 80.0018 MHz,   the first sync after the dark is a holdover
(full mode)                registers at reset,     beyond the continuity window, so the loop loses
                           dark from 100.004 us    lock and begins a second epoch: LOCKS 2, UNLOCKS
                           for 5,253 sync periods  1, HOLDOVERS 1 and EPOCHS 2 as the model and the
                           (4,202.3 us)            case say; every beat after the dark equals the
                                                   model; readout of channels 4 to 7 at 92 and
                                                   4,342 us
=========================  ======================  ==================================================

Both ``slow_board`` and ``rated_reset_values`` send their first frame at 50 us, once
every link is up, lock 14 and 18 us later and run 40 and 60 us of traffic after lock.
Empty frames follow, so that the swap falls 50 us before the last word.

``laser_dark`` keeps the laser dark for longer than the 4.19 ms wrap of the 32-bit tick
time. At 80.0018310546875 MHz (5,243 x 1000 / 65,536 MHz) and D = 64, 2^32 ticks are
exactly 5,243 sync periods, so the first sync after a dark of 5,253 sync periods
(336,192 pulses) lands 10 sync periods after the last one modulo 2^32. A loop that saw
only 32-bit gaps would take it for a short holdover, keep lock and number every later
pulse 335,552 (5,243 x 64) low. The dark window removes every pulse between two sync
pulses, with each edge half a period from a pulse, so no sync tag and no detector tag
falls in it. The sync is on channel 0 and every other channel sees 0.02 hits per
pulse. The DPLL and lane registers keep their reset values (CONTINUITY 100 us,
HOLDOVER_WAIT 8.62 us). The loop locks at 67.5 us, the dark begins 32.5 us later,
the laser returns at 4,302.3 us and the loop locks again 17.2 us after that. The case
names its counters under ``dpll_counters``, and the checker compares the lane beats
after the dark (1,209 locked ones) with the model like any others. The run simulates
4.47 ms, which is too long for the short mode.

The short case streams channels 0, 6 (half its window) and 10, about 7 Mtag/s, and
the shares of their lanes stay below one record per cycle together. In ``laser_off``
and ``resets`` channel 8 is streamed as well, and there the gate may drop records:
after a holdover recovery every tag that waited in the skew FIFOs leaves unlocked at
once, up to one per cycle in every lane, and unlocked tags pass every window, so the
streamed channels offer more than one record per cycle for a few hundred cycles. The
checker then asks for exactly as many missing records as GATE_DROPPED counts, and
compares tag records without their flags, because a dropped tag that carried a new
epoch passes the flag on to the next tag that the gate keeps.

Resets scenario
~~~~~~~~~~~~~~~

Every domain is reset alone in mid-traffic, one after the other, each through
RESET_CTRL, before the only swap. The link resets wait for the link before them to
come back, at most 80 us.

=====  ===========  ===============================  ===============================================
Board  Reset        Accesses                         Outcome checked
time
=====  ===========  ===============================  ===============================================
115us  host         RESET_CTRL without waiting for   no strobe during the reset; a read of SCRATCH
                    its response                     queued during the reset runs when it ends and
                                                     returns the value written before; the stream
                                                     FIFO shows no room
140us  core         reads of DPLL PERIOD_LOW, time   the loop is locked and PERIOD_HIGH holds the
                    of day TIME_LOW and              period's bits 43:32 (3) before the reset;
                    INCREMENT_LOW first;             RESET_CTRL answered with status 0; exactly
                    RESET_CTRL, eight reads of ID,   one read ends with status 1 and data 0, every
                    time of day STATUS, flash        other returns ID; the new blocks read their
                    PRIMARY_END and STATUS, stream   reset values, and PERIOD_HIGH,
                    CONTROL and CHANNEL_MASK,        TIME_NANOSECONDS and INCREMENT_HIGH read 0; no
                    engine 0 GATE_A, PERIOD_HIGH,    Wishbone cycle, no ``up_ready`` and no room in
                    TIME_NANOSECONDS and             the record FIFO during the reset; the links stay
                    INCREMENT_HIGH, and the whole    aligned and their counters restart; the boards
                    setup queued behind              get D and the sync selection back; the engines
                                                     are set up again
160us  link 1, 2    RESET_CTRL and six reads of the  no item from the link during its reset; the
on                  link's STATUS queued behind it   last read shows it not aligned; its good-frame
                                                     counter is kept; every other link stays up
then   mem          RESET_CTRL, four reads of        every access answered with status 0 and the PLL
                    STATUS and two each of stream    bits set; the mirror keeps its offset to board
                    STATUS and RING_FILL queued      time; the SDRAM pins stay at NOP and no block
                    behind it                        word leaves during the reset; 3 us later the
                                                     SDRAM is initialized again and RING_DROPPED
                                                     reads 0; the boards see no gap
then   link 0, 3    as for links 1 and 2             as for links 1 and 2
=====  ===========  ===============================  ===============================================

A reset of a crossing is only checked from a few cycles after it starts, because it
reaches the other side through a synchronizer.

Results on the current design
-----------------------------

The short mode, now twelve runs, last passed on commit ``9b421af`` under ``make test``
(7.1 min with its build). The figures below for the first seven runs and ``long`` are
from the tree of commit ``ee80bdf``, with the correlation engines in the core, when
the short mode had seven runs. Every lane, interval, loss beat, histogram frame,
correlation frame and stream record matches the model in every run.

=======================  ======  ================================================================
Run                      Result  Figures
=======================  ======  ================================================================
``short`` clean          pass    16 correlation frames word for word
``resets``               pass    every reset alone with an access in its first cycle after;
                                 blocks retired as overrun after the 71 to 74 us in which
                                 link 0, which carries the sync, was held in reset
``cable_pull``           pass    link 3 lost alignment 0.8 us into the pull, aligned again
                                 0.1 us and was up 2.2 us after the cable came back; 13 frames
                                 counted lost, one loss span
``laser_off``            pass    swaps forced 10.00 us after their publication, the engines
                                 drained within 1.4 us of the force; the 10 MHz gap flagged and
                                 cleared; stream records dropped and counted
``silent_link``          pass    link 2 shown down 4.9 us into the silence, its bound at most
                                 3.05 us behind the mirror with a latency bound of 3.0 us, the
                                 other lanes' locked releases at most 3.11 us behind; flash
                                 identification, program, read, CRC and erase through the pins
``mem_reset_unlocked``   pass    the mirror kept its offset and every unlocked tag left within
                                 20.3 us of its time
``stream_stall``         pass    the ring held up to 1,024 words, no record lost
``long`` (full mode)     pass    892,000 beats, 64 histogram and 32 of 32 correlation frames
                                 equal to the model; 78,377 stream records at 20 Mtag/s with a
                                 1 ms host stall (up to 43,008 words in the ring), none lost
``laser_dark`` (full     pass    sync gap over the dark 8,191,805 ticks modulo 2^32; the loop
mode)                            unlocked at the first sync after the dark and locked again
                                 16 us later; LOCKS 2, UNLOCKS 1, HOLDOVERS 1, EPOCHS 2, the
                                 other DPLL counters 0; 2,817 beats, 1,209 of them locked after
                                 the dark, and 8 histogram frames equal to the model
=======================  ======  ================================================================

Overruns in ``resets`` and in one engine of the short case come from lane bounds that
jump after the loop estimates stop, not from the settings table, which assumes lanes
that move with the laser (Correlation engines, section Overrun). The checker takes the
overrun decisions as given, so they show only in the counts.

Each short run simulates 0.75 to 0.95 ms at about 7 us/s, 140 to 180 s on a loaded
machine, and the short mode with its build took 4 min with the seven runs side by side.
The full mode simulated 5.07 ms in 21 min. ``laser_dark`` was run later, on the tree
of commit ``7dc7415``, and simulated 4.47 ms in 9.8 min (7.6 us/s) after a build of
4.4 min on three processors. The smoke mode passes under Verilator. Icarus does not
take this bench's queues of structures or the associative arrays in ``tb_monitors.sv``,
so the Icarus runs use the smoke testbench below.

What is not checked
-------------------

* An upgrade and a boot after it at the top level (erase, program of an image, CRC,
  reconfiguration, and power removed at each step). The flash unit bench covers them,
  and the top level checks one page through the pins and the boot from an erased flash.
* Time of day over a second: gates of the 10 MHz, good PPS edges, slews, steps, sets
  and the stream's time markers.
* Which bank an unlocked beat lands in, and the UNLOCKED and FLAGS saturation fields of
  the histogram frame headers.
* The frames of swaps left out near the end of the case.
* Link counters and loss beats in runs with resets or cable pulls.
* Whether an overrun was due: the checker takes the engines' overrun decisions as
  given.
* The lanes' UNLOCKED counters. A tag that the skew unit releases because an interval
  ends after it, but that lies before the start of the first interval after lock, is
  rebased unlocked by the lane and counted in RELEASED only, so UNLOCKED is read into
  ``lanes.txt`` and not compared.
* Which tags a lane drops as late, and its loss spans, when its link comes later than
  the latency bound.
* A ring word that a pass still needs and that a side could already overwrite. The
  assertion in ``corr_side`` catches it only when the write and the read fall in the
  same cycle, so ``engines_beyond_table`` depends on its seed, its length and its swap
  times to show it.
* Unknown values in Verilator, which has two states. The four-state check of the
  control outputs after the power-on reset is done by the Icarus run of the smoke
  testbench (``make fourstate``).

Running it
----------

``make test`` runs the short mode through ``tb/top/run.sh`` with ``TB_MODE=short``. On
its own::

    TB_MODE=short tb/top/run.sh          # the twelve short runs of the scenarios table
    TB_MODE=full tb/top/run.sh           # long.json and laser_dark.json, outside CI
    TB_MODE=smoke tb/top/run.sh          # registers only

``run.sh`` generates the cases into ``$BUILD_DIR/<case>/case`` while Verilator builds,
runs the simulations side by side (``TB_PARALLEL``, at least three) under
``scripts/run_sim.py``, prints the main lines of each run and exits with 1 if any of
them fails. Under Icarus the simulation ends with a ``DONE`` line and ``run.sh`` runs
the checker itself, because Icarus has no ``$system``.

The full mode runs ``long.json``: 50 Mtag/s on every link, every tag in the phase
histograms and every engine at stride 1, the stream at 20 Mtag/s through the gates of
channels 0, 5 and 10, and a host stall of 1 ms. It also runs ``laser_dark.json``
beside it (section Scenarios).

The simulation takes these plusargs:

==================  ===============================  ======================================
Plusarg             Default                          Use
==================  ===============================  ======================================
``+mode=``          short                            short (``short.json``), full
                                                     (``long.json``) or smoke (registers
                                                     only, about 35 us)
``+scenario=``      clean                            clean or resets
``+case=``          the mode's case                  case file, for the generator
``+work=``          ``build/tb/top/<case>``          folder of the case and the dumps
``+case_dir=``      ``<work>/case``                  output of ``tcspc_model.gen``
``+dump_dir=``      ``<work>/<scenario>``            dump folder
==================  ===============================  ======================================

Under Verilator the testbench runs ``tcspc_model.gen`` itself when ``setup.txt`` is
missing, and ``tcspc_model.check`` at the end, so ``make coverage`` and ``make
rates`` need nothing else. The define ``TB_NETLIST`` leaves out the monitors and every
hierarchical reference, so that the bench can run on a synthesized netlist in
Verilator. The flow's netlist run uses the smoke testbench below instead. A run fails with ``$fatal`` on
any failed check, on a time-out of an access (500 us), of a swap or of the whole run,
and when the checker fails or cannot run.

Smoke testbench
---------------

``tb/smoke/tb_smoke.sv`` is a short bench that both Icarus and Verilator take, for the
four-state run and the netlist. It puts the design between the same board, bridge,
SDRAM, flash and boot models and waits 14 us, which covers the resets (the last of
them ends at 9.76 us in the RTL). Then it reads GLOBAL_ID and GLOBAL_VERSION, writes
and reads back GLOBAL_SCRATCH twice, expects an error from an unmapped block, makes
four flash writes that must each be refused and counted in REFUSED, and reads the PLL
lock bits of GLOBAL_STATUS. It also fails on a control output that is X or Z after the
wait, on a flash chip select or PROGRAMN that leaves 1, on a bridge protocol violation
and on a board that loses the control stream. The run ends at 22.6 us with ``PASS tb_smoke``, or with ``FAIL tb_smoke`` and
the error count.

Built with ``TB_NETLIST``, the bench reaches nothing inside the design, because the
netlist keeps no hierarchy. On the RTL it fails if a reset is still asserted when the
wait ends, so the same fixed wait holds for the netlist.

``make fourstate`` runs the bench on the RTL in Icarus with the design's top scope in a
VCD, and ``scripts/check_fourstate.py`` then requires every output listed in
``flow/control_outputs.txt`` to be 0 or 1 from the end of the power-on reset (9.56 us)
to the end of the run. It takes about 80 s. ``make netlist-smoke`` runs the bench on the
netlist of ``make synth``, with yosys' ECP5 cell models for the LUTs, carry chains,
distributed RAM and I/O cells and our primitive models for the rest. It takes about
4 min and 2.6 GB of memory. The files are listed in ``tb/smoke/sources.f``, and
Verilator runs the bench on the RTL in 2 s after a build of about 2.5 min on three
processors::

    verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_smoke -Mdir build/smoke rtl/pkg/tcspc_pkg.sv \
      $(find rtl -name '*.sv' ! -path 'rtl/pkg/*' | sort) \
      $(printf -- '-v %s ' sim/ecp5/[A-Z]*.v) $(sed -e 's/#.*//' tb/smoke/sources.f)
    build/smoke/Vtb_smoke
