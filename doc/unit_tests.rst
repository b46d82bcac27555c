Unit testbenches
================

Three unit testbenches check the link receiver, the host port with the register
decoder, and the reset controller with the reference block. They were written from
the specification pages (Formats and interfaces, Host port, and Clocks, resets and the
board reference) and look at the units' ports, plus three internal nets that carry
quantities those pages define: the receiver's Gray counts of committed and consumed
frames (``committed_gray``, ``consumed_gray``) and the reference block's
``mirror_gray``. Each bench drives its unit through our own ECP5 primitive models.

Every bench is a folder under ``tb/`` with a ``run.sh``, so ``make test`` runs all of
them and ``make test TB=link`` runs one. A run builds with Verilator 5
(``--binary --timing``), runs the tests, and then runs once more with a planted bad
input, which must fail. The script exits non-zero when a test fails, when the planted
run passes, or when a tool, a file or numpy for the model is missing.

===============  ===================================  =======================  ==========
Bench            Units                                Runs                     Time
===============  ===================================  =======================  ==========
``link``         ``link_rx`` (links 0 and 1),         9 scenarios in           about 40 s
                 ``link_regs``                        parallel, then the
                                                      planted run
``host``         ``host_port``, ``wb_decode``         20 tests in one run      about 10 s
``top_blocks``   ``reset_ctrl``, ``ref_block``        25 tests in one run      about 13 s
``stream``       ``stream_gate``, ``stream_buffer``,  6 cases and a planted    about 35 s
                 ``host_port``, ``sdram_io``, the     run in parallel
                 SDRAM model
``sdram_model``  the SDRAM model                      21 runs in Verilator     about 35 s
                                                      and 22 in Icarus
===============  ===================================  =======================  ==========

The times are for a bench run alone, build included. Under ``make test``, with every
bench and pytest sharing the machine, the link bench took 35 to 65 s depending on the
load, because each of its scenarios spends 0.9 ms of simulated time on training (see
the note below).

The column "Review row" names the row of the review table on the page Design review
that a test covers. Results are those of the current tree.

Link receiver
-------------

Two boards drive two receivers through the pins. Each board sends a forwarded 250 MHz
clock and four pairs at 500 Mb/s, and every pair has its own skew, up to 2.6 ns (more
than a bit) on link 0, so training and the bit delays of the aligner have work to do.
Link 0 uses the edge clock arrangement of links 0 and 2, link 1 that of links 1 and 3.
The core clock runs at 90 MHz with a random wander of up to 0.3 ns per half period, so
its phase against both link clocks drifts through every value many times in a run.

``tb/link/link_cases.py write`` builds the word streams of every scenario with the
model's ``frame_words`` and runs ``tcspc_model.link`` over the same words for the
expected items and counters. Overflow markers are counted and then dropped
(Formats and interfaces, Link words), so the expected items are the kind 0 tags of every
good frame with their extended times and one close item per frame. After the run,
``link_cases.py check`` splits the dumped items into frames and requires:

* every emitted frame equals one good frame of the model, item for item,
* frames come in order and none comes twice, whole or in part,
* no good frame is missing, except around a disturbance (below),
* in undisturbed scenarios, every counter of ``link_status_t`` equals the model's.

A frame may be lost when its words overlap a window that opens 2 us before an event
(frames still waiting in the frame buffer) and closes some time after it:

==================  =====================  =================================================
Event               Window after it        What happens
==================  =====================  =================================================
core reset          2 us                   the frame counts restart on both sides
link reset          950 us                 the link trains again (see the note below)
bit slip            20 us                  damage, then a new word alignment search
dropped link        20 us                  the forwarded clock stops for 2.4 us
noise burst         20 us                  64 random words in place of idle
==================  =====================  =================================================

While it runs, the testbench checks that each committed and each consumed count
changes by exactly one Gray step, or returns to zero only around a reset, that the core
never starts reading a frame before the link side has committed it, and that commits,
frames read and frames handed back agree at the end of every undisturbed scenario. No
counter of ``link_status_t`` may go down outside a core reset. Every scenario ends with
8 us of idle, and ``up`` must fall about 4 us after the last good frame.

After each reset the link registers (Ports and registers, section Links) are read in
the first core cycle out of reset and in the eleven cycles after it, link 0 first.
Every read must return the status of its cycle without unknown bits. After a core
reset link 0 must read 0, apart from ``aligned``, because the counters clear and no
frame has been read yet, and both links must show ``aligned`` again within 1 us. After
a link reset, link 0's STATUS must read 0 and its counters must keep their values.

Note that in Verilator the DELAYF model loses every edge once its delay reaches one
bit (80 taps), because an intra-assignment delay blocks the process there. From tap 80
on every step of the training sweep waits out its whole measurement, and training
takes about 0.82 ms. The boards therefore send 0.9 ms of idle before the first frame
and after a link reset, and the scenarios reach about 1.1 ms (1.9 ms with the link
reset).

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 10

   * - Scenario
     - What it shows
     - Review row
     - Result
   * - ``frames``
     - 360 frames per link of 0, 1, 2, 3, 4 to 59 and 60 tags, mostly back to back with
       one idle pair, some with the overflow bit and a marker. Items match the model,
       counters match, the committed count steps once per frame and the core reads
       exactly the committed frames, never ahead of them.
     - R8
     - pass
   * - ``epoch``
     - Frames across the boundaries into epochs 7, 8, 0x10, 0x123456F and 0xFFFFFFFF:
       tags 0.4 us before and 0.5 us after, a full frame across, a close on the
       boundary, a tag at the close time, a close on the last tick of an epoch and the
       longest good span (2^21 ticks). Extended times match. A tag one tick after its
       close, a tag of the next epoch and a span of 2^21 + 1 each damage their frame.
     - R1
     - pass
   * - ``epoch_wrap``
     - A frame across the wrap of the 32-bit epoch number, with tags of epochs
       0xFFFFFFFF and 0.
     - R1
     - pass
   * - ``damage``
     - Each damage rule between good frames: header byte, count 61 and 255, close
       nibble, kinds 2 and 3, CRC, order, tags 1 and 100 ticks late, count one more and
       one less than sent, an idle word inside a frame, a cut frame and stray words
       between frames. Good edge cases: equal times, a tag at the close, 0 and 60 tags,
       an overflow frame. Each frame after a damaged one is received.
     - R1
     - pass
   * - ``sequence``
     - Sequence jumps of 1, 3, 100, 255 and 2, the wrap from 255 to 0, and a jump of
       five after two damaged frames, which counts three suppressed frames.
     - none
     - pass
   * - ``flips``
     - One frame word in a hundred has one bit flipped. Every damaged frame is dropped
       whole and the counters match the model.
     - none
     - pass
   * - ``relock``
     - Link 0 takes a one-bit slip, a 2.4 us stop of clock and data and a burst of 64
       random words, and delivers every frame again within 20 us of each. Link 1 runs
       clean traffic and must match the model exactly, counters included.
     - none
     - pass
   * - ``core_resets``
     - Three core resets of 300 to 450 ns, each inside a 60-tag frame in dense traffic
       after 40 to 200 frames, so the counts have wrapped. No frame is replayed or read
       early, and traffic resumes within 2 us.
     - R3
     - pass
   * - ``link_reset``
     - A link reset of link 0 inside a 60-tag frame after 45 frames. Link 1 loses
       nothing, link 0 trains again and resumes, and no frame is replayed.
     - R3
     - pass
   * - register reads
     - Reads of both links' registers from the first core cycle after each core and
       link reset, in ``core_resets`` and ``link_reset``.
     - R3
     - pass

Host port and register decoder
------------------------------

``tb/host/bridge_standin.sv`` plays the bridge of the page Host port. It owns the
100 MHz clock, gives a queued word at each edge where it sees ``rd_n`` low with its own
``rxf_n`` low, takes a word at each edge where it sees ``wr_n`` low with its own
``txe_n`` low, and refuses words by raising ``txe_n`` for 2 to 9 cycles at random. It
flags a strobe during ``rst_host``, ``wr_n`` while it drives the bus, ``rd_n`` before it
drives, bus contention and a written word without all byte enables. Its outputs change
on the clock edge, so pin timing is left to the budget on the Host port page.

The testbench keeps a model of the register map and expects, for every command in
order, one response with its tag, status, address and data, and one Wishbone access for
every command that passes the parser's checks. Blocks 1 to 5 are register stubs whose
read value counts the writes they have seen, so a lost or doubled write shows in a later
read. Accesses to block 0xF0 go to a slave of the testbench whose latency is set per
test, so that a reset can meet an open access. Upstream frame packets are written by a
core-side writer with random gaps and must reach the bridge whole and in order.

The Wishbone checks run on every core edge: ``wb_stb`` equals ``wb_cyc``, ``wb_sel``
is 4'b1111, address and data hold through an access, ack and err never come together
or without ``wb_cyc``, the decoder answers in cycle 2, ``wb_cyc`` and ``up_ready`` are
low from the first edge after either reset is asserted, and no access starts without a
command. The register port checks allow one strobe at a time, only to blocks 1 to 5,
matching the open access.

.. list-table::
   :header-rows: 1
   :widths: 26 54 10 10

   * - Test
     - What it shows
     - Review row
     - Result
   * - ``identity_and_scratch``
     - ID, VERSION, SCRATCH written and read back, RESET_CTRL reads 0, writes to ID
       ignored, unused offsets read 0.
     - none
     - pass
   * - ``status_register``
     - STATUS carries PLL lock, link up and aligned and the DPLL state.
     - none
     - pass
   * - ``register_blocks``
     - 60 random reads and writes to blocks 1 to 5 give one strobe each with the right
       offset and data, and reads return the block's data.
     - none
     - pass
   * - ``unmapped_blocks_error``
     - Blocks 6, 7, 0x10, 0xEF and 0xFF answer status 1 without a strobe.
     - none
     - pass
   * - ``rejected_commands``
     - Opcodes 0x53, 0x00 and 0xFF, unaligned addresses and addresses from 0x10000 are
       answered with status 1 and never reach the bus. Bits 15:0 of word 0 are ignored.
     - none
     - pass
   * - ``command_order_one_register``
     - Two writes and a read of SCRATCH, then 200 mixed commands back to back, each
       answered once in order.
     - none
     - pass
   * - ``partial_packets``
     - Command words arrive one at a time with pauses of up to 1.2 us, so ``rxf_n``
       rises inside commands.
     - none
     - pass
   * - ``back_pressure``
     - Random refusals, then a full bridge while 41 commands wait. The command words stay
       in the bridge, and every response arrives once the bridge takes words again.
     - none
     - pass
   * - ``response_during_frame_packet``
     - A slow read is acknowledged just after the header of a 1,036-word frame packet
       leaves, with 12 reads waiting behind it. Its response follows the packet's last
       word, and the bridge takes the response's last word at least 1,035 and at most
       1,161 host cycles after the acknowledgement.
     - none
     - pass
   * - ``frames_whole_in_order``
     - Packets of 0, 1, 17, 1,035 and 2,048 payload words with gaps on the core side and
       refusals at the bridge, mixed with responses.
     - none
     - pass
   * - ``oversize_packet_dropped``
     - A header that gives 2,100 payload words is dropped, and the next packet arrives
       whole.
     - none
     - pass
   * - ``reset_ctrl_pulses``
     - A write of each RESET_CTRL bit gives one pulse on ``reset_request`` 8 core
       cycles after the acknowledgement, and bit 3 gives none.
     - none
     - pass
   * - ``reset_ctrl_core_reset_answered``
     - A core reset requested through RESET_CTRL and applied 3 cycles after the pulse
       still gets its status 0 response out, and the next command runs.
     - R3
     - pass
   * - ``core_reset_open_access``
     - A core reset during an open access answers status 1 with data 0. A command that
       arrives during the reset runs within 12 core cycles of its end, and no access is
       repeated.
     - R3
     - pass
   * - ``host_reset_open_access``
     - A host reset drops ``wb_cyc`` at once and the access gets no response. A command
       waiting in the bridge is read from the first host cycle after the reset and
       answered, with no phantom access.
     - R3
     - pass
   * - ``core_reset_frame_going_up``
     - A core reset while a frame packet leaves and the next one is half written: the
       leaving packet arrives whole, the half-written one never does, and a packet
       offered from the first core cycle after the reset arrives whole.
     - R3
     - pass
   * - ``host_reset_packets``
     - A host reset while packets go up: the bridge may see one cut, and the response
       and packet after the reset arrive whole with their headers.
     - R3
     - pass
   * - ``framing_recovery``
     - A write with its data word lost: the shifted commands are all refused without a
       bus access, and one extra word before a read of ID brings back its tag and ID.
     - none
     - pass
   * - ``wishbone_protocol``
     - No Wishbone or register port rule broken in the whole run, and every expected
       access seen.
     - R3
     - pass
   * - ``bridge_pins``
     - No bus rule broken at the bridge pins in the whole run.
     - none
     - pass

Reset controller and reference block
------------------------------------

The two blocks are connected as in the top level, with clk_mem at 125 MHz, clk_host at
100 MHz and clk_core at 90 MHz with the same wander as above. The testbench drives the
PLL lock inputs, ``reset_request``, ``decimation`` and ``sync_select``. It records every
edge of every reset, and each release must fall on an edge of its own clock (clk_mem
for the link resets). It counts clk_mem cycles from the end of the power-on reset,
which gives the mirror value at each edge, and decodes the four control streams bit by
bit. Every control frame must carry the preamble, zero fields, a good CRC-8 and one
(decimation, sync select) pair that was set whole, and no frame with D = 0 may set the
sync enable.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Test
     - What it shows
     - Review row
     - Result
   * - ``power_on_hold``
     - All resets asserted from the start, ``rst_por`` released 1,024 clk_mem cycles
       after lock, ``rst_core`` 16 to 20 core cycles after it, none before it.
     - none
     - pass
   * - ``first_frames_after_power_on``
     - The first 128 control bits after the power-on reset, bit by bit. Every board gets
       0xB4E2_0000_0000_0000 from the first clk_mem edge after the reset, and a well
       formed frame 64 bits later, with no sync enable while D = 0.
     - none
     - pass
   * - ``request_core_alone``, ``request_mem_alone``, ``request_host_alone``,
       ``request_link0_alone`` to ``request_link3_alone``
     - Each request bit alone asserts only its reset within 90 ns. The hold is 32
       clk_mem cycles plus 16 of the domain's own (32 for the links), within a few
       cycles.
     - none
     - pass
   * - ``requested_core_reset_once``
     - A requested core reset does not repeat itself after it ends.
     - none
     - pass
   * - ``request_reserved_bit3``
     - Bit 3 moves nothing.
     - none
     - pass
   * - ``request_three_targets_one_cycle``
     - Core, host and link 0 requested in one cycle each reset once.
     - none
     - pass
   * - ``request_first_cycle_after_core_reset``
     - Core and mem requests in the first core cycle after a core reset ends are both
       taken.
     - R3
     - pass
   * - ``core_pll_unlock``, ``host_pll_unlock``
     - With its clock stopped and its PLL unlocked, the domain's reset asserts within
       4 clk_mem cycles and leaves 16 to 22 own cycles after lock returns. No other
       reset moves.
     - none
     - pass
   * - ``control_frame_example``
     - D = 48 with the sync on channel 2 of board 1 gives 0xB4E2_0030_0A00_002E to
       board 1 and 0xB4E2_0030_0000_00A9 to board 0, the example of the page Clocks,
       resets and the board reference.
     - none
     - pass
   * - ``decimation_changes_whole``
     - 41 changes of decimation and sync select, 1 to 60 core cycles apart, with values
       whose bits differ everywhere. Every frame carries one pair whole, and the last
       one is sent within four frames.
     - none
     - pass
   * - ``core_reset_during_transfer``
     - A core reset meets a settings transfer at 16 offsets. Frames carry the old, the
       cleared or the new pair, never a mix, at most one frame carries the cleared
       pair, and the new pair follows.
     - none
     - pass
   * - ``zero_command_once``
     - Each board gets exactly one zero command, in the frame that ends as the mirror
       passes zero.
     - none
     - pass
   * - ``mirror_through_mem_reset``
     - A mem reset in mid-run leaves the mirror, its Gray copy, ``mirror_time`` and the
       control stream untouched, with no second zero command.
     - R4
     - pass
   * - ``mirror_gray_one_bit_steps``
     - Over the whole run ``mirror_gray`` changes by exactly one bit and one count per
       clk_mem cycle, from the first cycle after the power-on reset.
     - R9
     - pass
   * - ``mirror_core_monotonic``
     - From the third core cycle after any reset ``mirror_time`` lags the mirror by -1
       to 6 counts, with a spread of at most 5 across the drifting core phase, and then
       moves 0 to 3 counts per core cycle with its low 13 bits zero.
     - R9
     - pass
   * - ``control_frames_well_formed``
     - Every decoded frame of the run is well formed, at least 60 per board.
     - none
     - pass
   * - ``mem_pll_unlock``
     - Loss of mem PLL lock asserts every reset, and the power-on hold starts again.
     - none
     - pass
   * - ``first_frames_after_relock``
     - The check of ``first_frames_after_power_on`` after the power-on reset that the
       loss of mem PLL lock caused.
     - none
     - pass

R9 is covered here in simulation only. The routed skew of the Gray bus is the job of
the crossing script.

Stream buffer and SDRAM model
-----------------------------

``tb/stream`` runs ``stream_gate``, ``stream_buffer`` (record FIFO, ring, controller and
the status copy) and ``host_port`` with its stream FIFO, wired as on the page Stream
buffer. The SDRAM pins go through ``sdram_io`` and our I/O cell models to the SDRAM
model, and the bridge pins to ``tb/stream/bridge_sink.sv``, which takes every upstream
word and holds ``txe_n`` high while a test stalls the host. The clocks are clk_core at
90 MHz, clk_mem at 125 MHz, clk_sdram 3.6 ns behind clk_mem and the bridge clock at
100 MHz, and the model adds the 4.55 ns round trip of the page Stream buffer to its
read data. Every run starts with the SDRAM's 200 us power-up.

Traffic comes in two ways. For the rate and stall cases the testbench makes 20 Mtag/s
itself (each lane a tag every 9 to 27 core cycles, 18 on average, from just below
index 2^42 so that the high bits change) and checks each block as it arrives: header,
sequence, index copy, and in each lane the generated records in order with their full
index. Everything else is written by ``tb/stream/cases.py`` as stimulus per core cycle
(lane beats, register accesses, resets, host stalls, time-of-day pulses and the LATE and
FULL counts), and after the run ``cases.py check`` reads the upstream words back with
``tcspc_model.stream`` and requires:

* whole blocks of type 0x03 with an even payload of 2 to 258 words, the sequence
  counting from 0 after each mem reset, and the index copy equal to the last index
  marker before the block,
* in each lane the model's records (``stream.lane_records`` over the lane's beats and
  the gate settings in force), bit for bit and with the index restored from the
  markers, or, in a case that loses records, the model's records in order with some
  left out and none twice,
* an index marker right before the first tag after a loss marker of source 5 or 6 or
  after an enable, and before every tag of a new epoch (a marker missing where the high
  bits change shows as a wrong restored index),
* a nanoseconds marker after every seconds marker, with only loss markers between, and
  the pairs equal to the pulses sent while the stream was enabled,
* loss marker counts by source and lane equal to the LATE and FULL increases,
  GATE_DROPPED and RING_DROPPED, no reserved marker kind, and filler only as all ones.

As the page Stream buffer says, the interleaving of lanes and the places of index, time
and loss-count markers are not compared.

Efficiency is taken from the model's counters as data cycles over all cycles, from the
end of a stall until fewer than 256 records are left in flight, because until then a
read is always waiting. The ring's own figure of at least 96 % of busy cycles carrying data
is checked in the same window.

``TB_MODE=short`` runs the cases below with ``host_stall``, and ``TB_MODE=full``
(``scripts/run_tests.py --mode full --only stream``) runs them with
``host_stall_100ms`` instead.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - Case
     - What it shows
     - Review row
     - Result
   * - ``host_stall``
     - 20 Mtag/s for 1 ms with the host reading, then a 2 ms stall with the traffic
       going on, and the drain. 120,003 records, none lost. The ring held 82,688
       words at the end of the stall and was empty again 2.02 ms later. Efficiency
       96.6 % of all cycles and 97.2 % of busy cycles, and 64.0 % of cycles carry data
       while the host keeps up.
     - none
     - pass
   * - ``host_stall_100ms``
     - The same with 10 ms of traffic, a 100 ms stall and 120 ms after it. The ring
       held 4,000,256 words (16.0 MB) at the end of the stall, and nothing was lost of
       4.6 M records. The backlog drained in 98 ms with the traffic going on, at an
       efficiency of 96.6 % (97.2 % of busy cycles). At most one refresh was owed.
       The run takes about 4 minutes.
     - none
     - pass
   * - ``model_records``
     - The lane beats of ``tests/cases/short.json`` from the front-end model, spread to
       20 Mtag/s, with a masked channel and four windows (GATE 5 = 0x0000_8000 among
       them), then hand-made beats in every lane: saturated tags, new_epoch on a bound
       marker and on a tag outside its window, loss spans with and without bit 52,
       unlocked tags, window edges, a window rewritten, and a new_epoch marker while
       the stream is disabled. Time of day every 150 us and LATE and FULL counts. Every
       lane equals the model bit for bit.
     - none
     - pass
   * - ``mem_reset_mid_stream``
     - The host stalls while the ring fills, a mem reset comes 40 cycles into a write
       burst and a second one with a tag offered in every core cycle around its end.
       Records from before the stall all arrive, none that the ring held at a reset
       arrives after it, and every record offered from the third cycle after the
       reset began arrives. Each reset leaves a source 5 marker at the head of the
       ring (the first one is emptied with the ring by the second), the block sequence
       restarts at 0, and RING_DROPPED and BLOCKS read 0 just after. The model accepts
       the cut write burst (49 words written from the released bus) and the second
       initialization.
     - R3, R4
     - pass
   * - ``core_reset_mid_stream``
     - A core reset in mid-stream, and the only CONTROL write in the first core cycle
       after it. The stream resumes with a source 6 marker and an index marker,
       records from well before the reset and from after the enable all arrive, and
       RECORDS, CHANNEL_MASK and GATE 12 read their reset values.
     - R3
     - pass
   * - ``ring_full``
     - A ring of 2^15 words (``RING_ADDRESS_W`` = 15) fills during a 1.5 ms stall at
       20 Mtag/s while the lanes cross index 9 x 2^42. 15,042 records are dropped and
       counted in source 0 markers and RING_DROPPED, STATUS shows the ring full, and
       every record that arrives has its right full index.
     - none
     - pass
   * - ``gate_drop``
     - Four tags a cycle for 200 cycles, then 0.9 a cycle for 150 us, more than the
       SDRAM writes while it also reads. 710 records are dropped at the lane buffers in
       the first burst and 8,480 with the record FIFO full, and the source 4 markers,
       GATE_DROPPED and the missing records agree at 9,190.
     - none
     - pass

The short run takes about 35 s with its two builds, most of it in ``host_stall``,
and the full run about 4.5 minutes.

The SDRAM model, ``sim/models/sdram_model.sv``, stores every word written (sparse in
Verilator, a full array in Icarus) and returns it at CAS latency 3. A word is driven
from tAC after the edge before the one at which it is due until tOH after that edge,
both plus ``BOARD_DELAY_NS``, and in between the model drives the complement of the next
word, so a sample outside the valid window reads wrong data in Verilator too. Because a
two-state simulator cannot see two drivers on DQ, the testbench passes the pads' own
output enable to ``controller_drive``. The model stops the run with ``$fatal`` and a
message naming the rule at the first of these:

==============================  ==========================================================
Rule                            Fires on
==============================  ==========================================================
initialization                  a command in the first 200 us, or out of the order
                                PRECHARGE ALL, 8 AUTO REFRESH, LOAD MODE REGISTER
mode register                   CAS latency other than 3, a reserved burst length or mode
tRCD, tRP, tRAS, tRC, tRFC,     a command sooner than the figure of the page Stream
tRRD, tWR, tMRD                 buffer, in ns, or in clocks for tWR and tMRD
tRAS max                        a row open for more than 100 us
refresh starvation              more than 8 AUTO REFRESH owed, one falling due every
                                15.625 us from the end of initialization
access to a closed bank         READ or WRITE to a bank with no open row
ACTIVE to an open bank          ACTIVE to a bank with a row open or an auto precharge due
bank open                       AUTO REFRESH or LOAD MODE REGISTER with a bank open
access during auto precharge    READ or WRITE to a bank whose auto precharge is due
bus contention                  the controller drives DQ on an edge where the model drives
                                read data, or as it turns DQ on for read data
unknown command pin             X or Z on RAS_N, CAS_N or WE_N, or on A and BA with a
                                command, after initialization (Icarus only)
==============================  ==========================================================

It takes bursts of 1, 2, 4 and 8 words, sequential or interleaved, and full pages,
BURST TERMINATE, a read or write cut by another, PRECHARGE cutting a read CAS latency
minus one words later, auto precharge and single-word writes. As the page Stream buffer
requires, it accepts a second initialization without the power-up wait, and a
full-page write that goes on from a released bus after a mem reset. Such words read
back as never written (0xBAD0_0000 XOR the address, counted in ``unwritten_reads``) and
are counted in ``undriven_writes``, and tWR applies to driven words only. Its counters
are ``cycles``, ``data_cycles``, ``read_cycles``, ``write_cycles``, ``busy_cycles`` (a
bank open or precharging, a refresh running or data on DQ), the command counts and
``refresh_debt_max``.

``tb/sdram_model`` is the model's self-test. A legal run, in Verilator and in Icarus,
reads back 66 words through every burst kind above and postpones eight refreshes
without a stop. Then one run per rule issues a bad command after a legal
initialization, and each must stop with its rule in the message: 20 faults in
Verilator and the same 20 plus an X on RAS_N in Icarus. tRC cannot be broken at 8 ns
without breaking tRAS or tRP first (6 + 3 clocks cover 63 ns), so that run clocks a
second instance of the model with tRAS 30 ns. The self-test takes about 35 s.

Flash controller and dual boot
------------------------------

``tb/flash`` runs ``flash_ctrl`` and ``flash_io`` as the top level connects them, with
our flash model on the configuration pins and our boot model in place of the device's
configuration engine. The register port is driven directly, with at least three cycles
between strobes as the Wishbone decoder leaves them. MCLK reaches the flash model from
the ``MCLK`` wire of the USRMCLK model 10 ns late, the largest delay that the SPI
budget of the page Flash and boot assumes for that untimed path. Pull-ups hold
PROGRAMN, IO2 and IO3 high as the board does. While the device configures, the
testbench hands the flash pins to the boot model, holds the core in reset and stops
the core clock, as the fabric stops in the device.

Every case is one simulation, and the cases run side by side. Each begins with the
flash as release 1.0 ships it and a power-up, which must boot the primary image.
``tb/flash/images.py`` writes the stand-in images with their CRCs from zlib:

=================  ==========  ======  ================================================
Image              Address     Bytes   Next-boot address
=================  ==========  ======  ================================================
primary, 1.0       0x000000    12,288  0x200000
golden, 1.0        0x200000    12,288  0x000000
upgrade, 1.1       0x000000    68,096  0x200000. It reaches into sector 1 and holds one
                                       page of 0xFF, which the host skips.
jump table         0xFFFF00    15      golden address 0x200000
=================  ==========  ======  ================================================

The host's upgrade follows the steps of the page Flash and boot, section Upgrade:
READ_ID and a read of IDENTIFICATION and PRIMARY_END, the erase of sector 0, the erase
of sector 1, the pages from 0x010000 on, the pages 0x000200 to 0x00FF00, the page
0x000100, a CRC over the image against zlib's, and the key. A CRC that differs sends
the host back to the erase of sector 0, once.

On every core edge out of reset the testbench checks the controller's ports:
``io_oe`` is 4'b1101 and IO2 and IO3 are driven high, MCLK rises 4 cycles after the
previous rise within a byte and 7 cycles after it between bytes, stays high for 2
cycles and never rises with chip select high, chip select only moves with MCLK low
and stays high for at least 9 cycles, and every command is whole bytes. Commands are
also counted at the pins, so a refused write is seen to send nothing.

Flash model
~~~~~~~~~~~

``sim/models/flash_model.sv`` is a 16 MB SPI NOR flash in 256 sectors of 64 KB and
pages of 256 bytes. It stores the complement of every byte, so that the all-zero start
of its two-state array is an erased flash in Icarus and Verilator alike. It takes the
six commands of the page (0x9F, 0x05, 0x03, 0x06, 0x02, 0xD8) in single-bit SPI mode 0.
The status register has WIP and WEL, and WEL is cleared when a program or erase
ends. A page program takes 3 ms and a sector erase 2 s, the assumed maxima of the page,
divided by the parameter ``BUSY_DIVIDER``, which is 1,000 in short runs (3 us and
2 ms) and 1 in full runs. IO1 carries the complement of the next bit from the falling
clock edge until 8.0 ns after it, so a sample taken too early reads the wrong bit.

A command that ends inside a byte is dropped, as in the real part, and a page program
cut after whole bytes programs those bytes. A read runs on past the end of the flash
at address 0. When the power goes, the command on the bus is dropped, and a program
or erase that is still running leaves the bytes after its progress point with random
bits not yet programmed or erased. The model stops the run with ``$fatal`` and the
rule's name at the first of these:

=========================  ============================================================
Rule                       Fires on
=========================  ============================================================
command while busy         any command but 0x05 while a program or erase runs
write enable missing       0x02 or 0xD8 without a write enable since the last program
                           or erase
unsupported command        a command other than the six
extra bytes                a byte after 0x06, or after the address of 0xD8
page boundary              a page program that runs past the end of its page
input setup, input hold    IO0 changing less than 2.0 ns before or 3.0 ns after a
                           rising clock edge
clock period               rising clock edges less than 20 ns apart (50 MHz)
deselect time              chip select high for less than 50 ns
write protect or hold      IO2 or IO3 low during a command
=========================  ============================================================

Boot model
~~~~~~~~~~

``sim/models/boot_model.sv`` follows the boot rules of the page Flash and boot. At
power-up it loads the image at 0, and at a PROGRAMN pulse the image at the next-boot
address of the image that runs. After a failed load it reads the jump table and loads
the golden image, and when that fails too the device stays unconfigured. It reads the
flash through the pins with the command 0x03 at 38.8 MHz, so the flash model checks
those reads as well. A load fails on more than 512 bytes of padding, a missing
preamble, a wrong device ID, a length above 2 MB or a CRC error. Power lost during a
load stops the run, because the model does not cover it.

The stand-in image is 256 bytes of 0xFF and then these fields, big-endian:

=====================  =====  =================================================
Field                  Bytes  Contents
=====================  =====  =================================================
preamble               2      0xBD 0xB3
device ID              4      0x41113043 (LFE5U-85F)
next-boot address      3
version                4      as VERSION, 0x00010000 for 1.0
payload length         4
payload                any
CRC-32                 4      of every byte from the preamble to the payload's end
=====================  =====  =================================================

The jump table is 8 bytes of 0xFF, the preamble, 0x7E, 0x03 and the golden address in
3 bytes.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 54 10 10

   * - Case
     - What it shows
     - Review row
     - Result
   * - ``identification_and_status``
     - READ_ID gives the flash's three bytes with exactly one 0x9F, READ_STATUS gives
       0 with one 0x05, COMMAND reads the last accepted operation, PRIMARY_END reads
       0x200000, and an erase is one 0x06 and one 0xD8.
     - none
     - pass
   * - ``read_program_erase_crc``
     - READ of the padding and at the unaligned 0x000105, an erase of 0x1FABCD that
       clears sector 0x1F0000, a program at 0x1F0123 that fills exactly page
       0x1F0100, read back through BUFFER_DATA. CRCs against zlib of that page, of
       "123456789" (0xCBF43926), of length 0 (0), across the end of the flash from
       0xFFFF00, of 12,289 bytes from 0x000105 and of the whole primary image. The
       buffer index wraps from 63 to 0.
     - none
     - pass
   * - ``erase_outside_primary``
     - ERASE at 0x200000, 0x20FFFF, 0x3F0000, 0x400000, 0xFF0000 and 0xFFFFFF and
       PROGRAM at 0x200000, 0x3D6B00, 0xFFFF00 and 0xFFFFFF are refused, each counted
       in REFUSED with STATUS bit 1 and no command at the pins. ERASE at 0x1FFFFF and
       PROGRAM at 0x1FFFFF are carried out and clear bit 1. The golden image and the
       jump table are unchanged.
     - R5
     - pass
   * - ``refused_writes``
     - Codes 0 and 7, and COMMAND, BUFFER_DATA and the key while an erase runs, are
       refused and counted. A BUFFER_DATA read while busy gives 0 and keeps the
       index. ADDRESS and LENGTH written during a CRC leave it alone. A wrong key, and
       COMMAND and the key while a reconfiguration is pending, are refused.
     - none
     - pass
   * - ``reconfigure_pulse``
     - With the boot model told to ignore PROGRAMN, ``reconfigure`` rises 90,000 to
       90,003 cycles after the key write and stays high for 256 cycles, PROGRAMN is low
       from the next cycle for 256 cycles, and the controller is idle after it. A core
       reset 45,000 cycles after the key cancels the pulse.
     - none
     - pass
   * - ``power_up_boots_primary``
     - Three power-ups boot the primary image, PROGRAMN from it boots the golden
       image, PROGRAMN from that boots the primary, and a power-up after the golden
       image ran boots the primary again. No load fails.
     - R5
     - pass
   * - ``core_reset_during_erase``
     - A core reset while the flash erases, then a PROGRAM: its first wait covers the
       erase (the flash model stops the run on a write enable while busy), and both
       the erase and the program complete.
     - none
     - pass
   * - ``upgrade_interrupted``
     - Twelve runs, each stopping the upgrade at one point and then cycling the power
       (table below). None boots nothing, and each boots what the page's table says.
       The golden image and the jump table are never changed.
     - R5
     - pass
   * - ``upgrade_complete``
     - The whole upgrade from the running 1.0 primary, every byte of the file in the
       flash, PROGRAMN boots the golden image (the old primary's next-boot address),
       the key written again boots 1.1, and a power-up boots 1.1.
     - R5
     - pass
   * - ``upgrade_from_golden``
     - After power lost in step 4 the golden image runs. The upgrade run again from it
       ends with PROGRAMN booting 1.1 at once, and a power-up boots 1.1.
     - R5
     - pass
   * - ``upgrade_crc_mismatch_retried``
     - One bit of sector 1 is changed behind the controller while the preamble page is
       programmed. The CRC differs, the host starts again at the erase, and the second
       pass boots 1.1.
     - R5
     - pass
   * - ``wait_timeout`` (full runs)
     - The flash erases for 13 s after a core reset. The next ERASE gives up its first
       wait after 2^29 cycles with STATUS bit 2 and sends no write enable. Its last
       status read begins within 200 cycles before the end of the 2^29 cycles.
     - none
     - pass (full run)

The runs of ``upgrade_interrupted``:

=========================  ========================================  ===========  ======
Stop                       How the upgrade stops                     Boots        Result
=========================  ========================================  ===========  ======
after_identification       host lost after step 1                    old primary  pass
during_first_erase         power lost halfway through the erase of   golden       pass
                           sector 0
after_first_erase          host lost after step 2                    golden       pass
during_other_erase         power lost halfway through the erase of   golden       pass
                           sector 1
mid_program                power lost after 100 bytes of the page    golden       pass
                           0x010500 on the bus
reset_mid_page             core reset after 100 bytes of the page    golden       pass
                           0x010500, which the flash programs
before_first_sector        host lost after step 4                    golden       pass
mid_first_sector           host lost before the page 0x008000        golden       pass
during_preamble_page       power lost halfway through the program    golden       pass
                           of the page 0x000100
reset_in_preamble_page     core reset after 120 bytes of the page    golden       pass
                           0x000100, which the flash programs
before_verify              host lost after step 5                    new primary  pass
before_programn            host lost after step 6                    new primary  pass
=========================  ========================================  ===========  ======

After a core reset the testbench waits until the flash has finished before it cuts the
power, since the flash finishes on its own.

``tb/flash/tb_flash_models.sv`` tests the two models with an SPI master of its own.
Its legal run reads the identification and status, erases, programs, reads back, cuts
a program after whole bytes and inside a byte, reads across the end of the flash and
cuts a program and an erase with the power. It then boots the release 1.0 flash, the
same with a CRC error, a wrong device ID, no preamble, an erased sector 0 and a length
above 2 MB in the primary image (all boot the golden image), with both images damaged
and with the jump table damaged (both stay unconfigured), and follows PROGRAMN both
ways. Thirteen more runs each break one rule of the table above or cut the power
during a boot, and each must stop with that rule in its message.

A short run takes about 2 minutes on a loaded machine, two builds of about 40 s and
then ``upgrade_crc_mismatch_retried`` as the longest case at 50 to 90 s. A full run
uses the flash's real busy times and adds ``wait_timeout``, which alone takes about
30 minutes because the controller polls the flash for 6 s of simulated time. So far
only ``wait_timeout`` has been run with the real busy times.

The planted run flips one payload byte of the golden image before the upgrade of
``after_first_erase``. The device must then boot nothing, and ``upgrade_interrupted``
must say so.

Time of day
-----------

``tb/tod`` runs ``time_of_day`` alone. A case covers four to six seconds of the
90 MHz clock, so a C++ loop (``tb/tod/main.cpp``) drives the clock and Verilator builds
the testbench without its timing scheduler. A simulated second takes 9 to 16 s,
depending on the machine's load, and the eight cases run side by side.

The references are inputs registered on the core clock, as ``input_sync`` would give
them. The 10 MHz input is one or more runs of equally spaced rising edges, whose
positions are kept in units of 2^-24 cycles and each seen in the first cycle at or
after its position, so an edge lands anywhere between two clock edges and the gate
boundaries move by a cycle as on the board. The PPS is a list of edges, each high for
100 us. Register accesses come in listed cycles, and every register is read 3,000
cycles after every PPS edge and every gate end.

The testbench logs every change of ``tod_flags``, every cycle with ``tod_second`` high
or new seconds, every cycle in which the time moves by other than 11 or 12 ns, the
time at every PPS edge, 6 to 8 cycles after it and every 0.1 s, and every register
read. Unknown outputs, nanoseconds of 10^9 or more and bits 31:30 set are logged as
errors, which fail the case. ``tb/tod/cases.py`` writes the stimulus and then checks the log against the
model of time of day, ``tcspc_model.time_of_day``, run on the same stimulus.

The model steps from event to event (gate ends, PPS edges, slews, steps, register
accesses) rather than cycle by cycle, and is exact in the increment, gate errors,
offsets, the time in every logged cycle, the counters and the flag cycles. It takes
one figure from the run, the cycle in which the time first leaves zero, because the
page does not say when the count starts after the reset. Where the page leaves a
cycle open, the model reads it as follows:

* the time in cycle x + 1 is that of cycle x plus the increment used in cycle x,
* a flag that follows an edge shows in the cycle after the one in which the edge is
  first high at the port, and a flag that follows a loss shows 90 or 99,000,000
  cycles after the last edge, together with the holdover flag,
* a rejected gate restarts the good edges one to three cycles after its end, and a
  STATUS read clears the stepped flag one or two cycles after the strobe,
* FREQUENCY_ERROR is e >>> 24, rounded down, and a read returns the state of its
  strobe cycle.

``tests/model/test_time_of_day.py`` checks the model against the page's figures and
examples: the increment and the loop factor of 0.335, a gate that leaves 0.665 of the
error before it, 50 ppm within 1 ppb after 27 gates, the 20 ppm example, the rejection
limit, the PPS examples with PPS_DELAY 17, the set that waits for the second edge, the
slew that removes its offset before the next edge, steps beyond 1,000 ns across the
second, holdover entry and exit for both references, and bad and rejected edges and
gates.

Cases
~~~~~

=======================  ======================================================  =========
Case                     Stimulus                                                Simulated
=======================  ======================================================  =========
``frequency_lock``       10 MHz 25 ppm fast, PPS on its seconds                  5.0 s
``phase``                10 MHz exact, a set at the second edge, then the PPS    6.1 s
                         600 ns early, 1,500 ns late and 1,500 ns early
``seconds_set``          10 MHz exact, four sets and one cancelled                4.1 s
``holdover_10mhz_lost``  10 MHz 5 ppm fast, gone after 4.2 s, PPS on             5.1 s
``holdover_10mhz_back``  10 MHz 10 ppm slow, gone from 1.2 to 1.7 s, PPS on       5.1 s
``holdover_pps_lost``    PPS gone after its edge at 4.05 s                       5.2 s
``holdover_pps_back``    PPS gone after 0.05 s, back 1.2 s later at a new phase  5.3 s
``rejected_gate``        10 MHz 300 ppm fast for the second gate, a PPS edge     4.1 s
                         0.5 s early, one 0.5 s after it and one 1.5 ms late
=======================  ======================================================  =========

Every case is compared with the model in five checks: ``flags_against_model``,
``second_pulses_against_model``, ``jumps_against_model``, ``time_against_model`` and
``registers_against_model``. The time must also start at 11 ns within three cycles of
the reset. On top of these:

.. list-table::
   :header-rows: 1
   :widths: 28 52 10 10

   * - Check
     - What it shows
     - Case
     - Result
   * - ``error_shrinks_by_0.665_per_gate``
     - The first gate's error is -24,999.4 ns within 12 ns, and each later gate's
       error is 0.665 of the one before, within two cycles of boundary and 0.3 %.
     - ``frequency_lock``
     - pass
   * - ``within_1_ppb_after_27_gates`` (full runs)
     - 32 gates, and the mean increment of gates 28 to 32 within 1 ppb of the
       reference's rate.
     - ``frequency_lock``
     - pass (full run)
   * - ``pps_slew``
     - Offsets within 1,000 ns are slewed without a jump. The edge 600 ns early shows
       -600 ns, STATUS shows the slew, and the next edge shows at most 12 ns.
     - ``phase``
     - pass
   * - ``pps_step``
     - The edge 1,500 ns late steps the time back by 1,500 ns in the seventh cycle
       after the capture, the edge 1,500 ns early steps it forward into the next
       second with ``tod_second``, and STEPS reads 3.
     - ``phase``
     - pass
   * - ``seconds_set``
     - A set written before the first edge waits for the second, loads all 48 bits and
       sets the valid flag, a cancelled set does nothing, a host set applies at the
       next edge with the time 17 ns past the second in the capture cycle, a set to
       the same second still raises ``tod_second``, and PPS_DELAY of 100 moves the
       set time.
     - ``seconds_set``
     - pass
   * - ``holdover_10mhz_lost``
     - With holdover clear, the 10 MHz lost and holdover flags rise at most 90 cycles
       after the last edge, the increment stays, and the PPS edge without the 10 MHz
       still acts on the phase but counts no good edge.
     - ``holdover_10mhz_lost``
     - pass
   * - ``holdover_10mhz_back``
     - 10 MHz lost clears in the cycle after the first edge back, holdover clears in
       the cycle after the fourth good PPS edge after it, and the loop resumes with a
       gate that starts at the first edge.
     - ``holdover_10mhz_back``
     - pass
   * - ``holdover_pps_lost``
     - With holdover clear, PPS lost and holdover rise 99,000,000 cycles after the last
       edge.
     - ``holdover_pps_lost``
     - pass
   * - ``holdover_pps_back``
     - PPS lost clears in the cycle after the edge that comes back, which is neither
       good nor counted in BAD_PPS, and holdover clears in the cycle after the fourth
       good edge.
     - ``holdover_pps_back``
     - pass
   * - ``rejected_gate``
     - A gate 300 ppm off is counted in REJECTED_GATES, shows its error in
       FREQUENCY_ERROR, leaves the increment alone and restarts the good edges.
     - ``rejected_gate``
     - pass
   * - ``bad_pps``
     - An edge 0.5 s early, the edge 0.5 s after it and an edge 1.0015 s after its
       predecessor are counted in BAD_PPS, and the first restarts the good edges.
     - ``rejected_gate``
     - pass

A short run takes 1.5 to 2 minutes, depending on the load. A full run has 32 gates in
``frequency_lock`` and a 60 s loss in ``holdover_10mhz_back``, and took 17 minutes
on a loaded machine, most of it in the 65 simulated seconds of
``holdover_10mhz_back``.

The planted check compares the logs with a model whose loop gain is doubled (a shift
of 27), and ``registers_against_model`` of ``frequency_lock`` must fail.

The page's figure of 1 ppb after 27 gates holds for the deterministic part of the
loop only. Each gate boundary is seen up to one cycle late, which moves e by one
increment (11.1 ns) and the next increment by up to 11.1 x 2^4 units, or 3.7 ppb. In
the model, single gates after the 27th stay within 3 ppb at 25 and 50 ppm and the
mean of five gates within about 1 ppb, so the full run checks the mean of gates 28 to
32.

Planted faults
--------------

==============  ==================================================  ==================================
Bench           Planted input                                       Must fail
==============  ==================================================  ==================================
``link``        ``+plant=counter``: the overflow counter of the     the item check of ``damage``
                ``damage`` scenario dumped one higher
``host``        ``+plant=response``: the read data expected for     ``command_order_one_register``
                tag 0x5C one bit off
``top_blocks``  ``+plant=crc``: the expected CRC-8 with its low     ``control_frames_well_formed``
                bit flipped
``stream``      ``check --planted``: one index bit of one record    ``model_records``
                flipped
``stream``      ``+plant``: a generated record expected with its    ``planted_generated``
                index one off
==============  ==================================================  ==================================


Not covered
-----------

* Link: a link clock whose frequency differs from ours (the boards run from our
  reference), jitter on the forwarded clock, more than 255 damaged frames between two
  good ones (the 8-bit field in the frame header saturates) and counters at 2^32.
  Damage reaches the counters with the next good frame, so the ``flips`` scenario ends
  with clean frames.
* Link: training as the hardware would do it above tap 79, because the DELAYF model
  drops edges there in Verilator. The benches do not run in Icarus.
* Link: a 17th frame in the frame buffer, which Ports and registers counts as damaged.
  The reader never stalls and outpaces the link, so the buffer cannot fill in a unit
  test.
* Host: a RESET_CTRL write of bit 2 feeding a real host reset, the bridge stopping its
  clock in suspend, and pin timing below one clock cycle.
* Reset controller: lock glitches shorter than a clock cycle, and the mirror wrap after
  2^32 clk_mem cycles.
* Reference block: ``ref_pins`` and the pins themselves, and the boards' lock to the
  control stream.
* Stream: a host reset, a full ring of the real 32 MB (the 200 ms of filling take
  about 5 minutes more, so ``ring_full`` uses a ring of 2^15 words), new_epoch on a
  tag of a masked channel, whose fate the page Stream buffer leaves open, and an
  unlocked loss beat whose index has bits above 31 set (the gate copies them into
  the marker, where the page wants zeros, but the lane bus never sets them).
* Stream: LATE and FULL counts that are not zero at a core reset.
* SDRAM model: tHZ, which the page Stream buffer does not give, so the model releases
  DQ tOH after the last word. Pin timing below the nominal round trip.
