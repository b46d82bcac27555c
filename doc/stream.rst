Stream buffer
=============

The stream carries every gated tag to the host as one 8-byte record, with marker
records in between for what a tag record cannot hold. In the core, ``stream_gate``
takes the four lane buses, gates each beat by channel and phase window and turns it
into a record. Records cross to the mem domain through a FIFO and are written into a
32 MB ring in the SDRAM in bursts of up to 1 KB. As soon as they are in the ring they
are read back in the same bursts, and each read burst becomes one stream block, a
packet of type 0x03 that crosses to the host domain and goes up the bridge behind
responses and histogram frames. At the rated 20 Mtag/s the ring stays nearly empty.
During a host stall it fills at 160 MB/s, which the 32 MB take for 200 ms.

==================  ============  ======================================================
Module              Domain        Job
==================  ============  ======================================================
``stream_gate``     core          gate, lane buffers, markers, records into the FIFO
``stream_regs``     core          registers of block 0x0700, inside ``stream_gate``
``stream_buffer``   core, mem     holds the four modules below
``record_fifo``     core to mem   512 records of 64 bits in 2 EBR
``stream_ring``     mem           ring pointers, write and read bursts, blocks
``sdram_ctrl``      mem           initialization, refresh, burst commands
``stream_status``   mem to core   copy of the ring counts for the registers
``stream_fifo``     mem to host   1,024 words of 33 bits in 2 EBR, inside ``host_port``
``upstream_mux``    host          packet order: responses, frames, stream blocks
==================  ============  ======================================================

Records
-------

A record is a 64-bit word and travels as two 32-bit words, bits 63 to 32 first. The
Python module ``tcspc_model.stream`` builds and decodes marker kinds 0 to 4 and the
tag records.

Tag records
~~~~~~~~~~~

======  =======  ======================================================
Bits    Field    Contents
======  =======  ======================================================
63:60   channel  global channel, link x 4 + local channel
59:58   flags    0 tag, 1 saturated tag, 2 first tag of a new numbering
                 epoch, 3 marker record
57:42   phase    the tag's 16-bit phase
41:0    index    low 42 bits of the pulse index
======  =======  ======================================================

A tag that is both saturated and the first of a new epoch is written with flags 2,
because the epoch start matters more to the reader than a clamp at an interval end.

At 250 MHz the low 42 bits wrap after 2^42 x 4 ns, about 4.9 hours, so the high bits
are sent in index markers. A reader keeps the high bits of the last index marker and
puts them in front of every tag record that follows.

Marker records
~~~~~~~~~~~~~~

A marker has flags 3. Bits 63:60 then give the marker kind and bits 57:0 its payload.

====  ============  =================================================================
Kind  Name          Payload
====  ============  =================================================================
0     index         [47:0] full pulse index of the next tag record
1     seconds       [47:0] time of day, seconds, [57] time of day valid, [56] holdover
2     nanoseconds   [31:0] time of day, nanoseconds, [57] valid, [56] holdover
3     unlocked tag  [51:48] channel, [31:0] the tag's corrected 32-bit time
4     loss          [53:52] lane, [51:48] source, [31:0] count since the last loss
                    marker of the same source and lane
5     loss begin    [52] unlocked, [51:48] channel, [47:0] first unknown pulse index,
                    or [31:0] the time when unlocked
6     loss end      [52] unlocked, [51:48] channel, [47:0] last unknown pulse index,
                    or [31:0] the time when unlocked
====  ============  =================================================================

Kinds 7 to 14 are reserved and a reader skips them. Unused payload bits are zero. A
record with every bit set (kind 15) is filler, which a reader skips as well. A core
reset can empty the record FIFO while the ring is in the middle of a write burst whose
length is already fixed, and the ring then fills the rest of that burst with it.

======  ====================  ==============================================  =======
Source  Loss                  Counted                                         Lane
======  ====================  ==============================================  =======
0       stream ring full      records dropped at the full ring                0
1       late tags             tags the lane dropped as late (its LATE count)  [53:52]
2       skew FIFO full        tags dropped at a full skew FIFO (its FULL)     [53:52]
3       correlation history   reserved, never written                         0
4       stream gate           records dropped at a full lane buffer           0
5       mem reset             the ring was emptied, count 0                   0
6       core reset            the gate restarted, count 0                     0
======  ====================  ==============================================  =======

An index marker is written before the first tag record after a core reset, a mem
reset or a write that enables the stream, whenever bits 47:42 of a tag's index differ
from those of the last index marker, and before every tag of a new numbering epoch.
Because the check is against the last marker written, and not per lane, it holds for
any interleaving of lanes. Each stream block also starts with a copy of the last index
marker (see Blocks).

At every ``tod_second`` pulse of the time of day, while the stream is enabled, the
gate writes a seconds marker followed by a nanoseconds marker with the time sampled at
the pulse. An unlocked tag has no pulse index, so it goes out as a marker with the
time that the skew FIFO held (the tag time plus its channel delay).

A loss span of a channel becomes a loss begin and a loss end marker. Every pulse of
that channel from the begin index to the end index, both included, is unknown, so a
reader must not count it as an empty pulse. A loss begin or end that left its lane
unlocked has bit 52 set and carries a time instead of an index. The channel is then
unknown from that marker until the next loss end of the channel without bit 52.

Gating
------

Each channel c has a bit in CHANNEL_MASK and a phase window in GATE c, low in bits
15:0 and high in bits 31:16, where a high of 0 stands for 65,536. The reset values
stream every phase of every channel, and CONTROL bit 0 must be set before anything is
written. While the stream is enabled a beat of a channel whose mask bit is set becomes
a record as follows:

=========================  ==============================================================
Beat                       Record
=========================  ==============================================================
locked tag                 tag record when low <= phase < high
unlocked tag               unlocked marker, whatever the window
marker with loss_begin     loss begin marker, whatever the window
marker with loss_end       loss end marker, whatever the window
other marker               none, it only carries the lane bound
=========================  ==============================================================

For example, GATE 1 = 0xC000_4000 passes phases 0x4000 to 0xBFFF of channel 1, and
GATE 5 = 0x0000_8000 passes 0x8000 to 0xFFFF of channel 5.

The lane bus puts ``new_epoch`` on the first beat of the new epoch, which may be a
bound marker or a tag outside the window. The gate therefore keeps the flag per lane
and writes flags 2 on the next tag record of that lane, and forgets it while the stream
is disabled.

Order
-----

Each lane has its own buffer, and records of one lane leave in the lane's release
order, which is time order. The output serves the four buffers in turn, one record per
cycle, so the interleaving of lanes depends on the cycle in which each beat arrives.
The records of one lane, in order, follow from that lane's beats and the gate settings
alone, so a model reproduces them exactly. The interleaving of lanes and the places
of index, time and loss-count markers depend on timing and are not reproduced. A
checker therefore decodes the stream, splits the records by lane (channel bits 3:2, or
payload bits 51:50 of an unlocked or loss span marker) and compares each lane's
sequence with the model's.

We do not merge by (index, phase) in the gate. A merge must hold each lane's records
until the other three lane bounds have passed them, which takes a buffer of the
release skew (4.5 us at the reset latency bound, 90 records at 20 Mtag/s on one lane)
per lane in EBR, and it stalls whenever the DPLL loses lock, because bounds move only
with locked beats.

A reader that needs one time order sorts by (index, phase). A locked tag leaves its
lane at most one holdover wait after its time, otherwise it leaves unlocked, and
while the record FIFO has room the gate's buffers add about 68 cycles (0.76 us) at
most. So a record does not follow a record of another lane whose time is more than
HOLDOVER_WAIT + 0.76 us later, 9.4 us at the reset wait. For example, records of
lanes 0 and 2 at indices 1,000 and 999 may arrive in either order, but at 80 MHz a
record never arrives after one that is 750 pulses later.

Gate
----

A beat on the bus in cycle c is registered in cycle c+1, together with its window and
mask result, and, if it passes the gate, enters its lane's buffer at the end of c+1.
Each lane keeps the windows of its four channels in its own distributed RAM, read by
the channel of the beat, and the register port reads a further copy. The RAM is not
reset, so a window not written since the core reset is taken as 0 through a written
flag per channel.
A lane buffer holds 17 records, ..."), up to "In each cycle the output loads at most one record
into its output register, from which the record FIFO takes it, and it takes the first
of:

1. the tag held back behind its index marker,
2. the core reset loss marker (source 6), once after a core reset, when the stream is
   enabled,
3. the gate loss marker (source 4),
4. the seconds marker, then the nanoseconds marker,
5. a lane loss marker (sources 1 and 2),
6. the head of the next lane buffer in turn.

A tag that needs an index marker is taken from its buffer and written as the index
marker, and the tag itself follows in the next write. The gate looks at one of the
eight lane counters (LATE and FULL of each lane) every 128 cycles, so each one every
1,024 cycles (11.4 us), and writes the increase since it last looked.

The output moves only while the FIFO has room. The markers wait, and the lane buffers
fill. A record that finds its lane buffer full is dropped and counted in GATE_DROPPED
and in the next source 4 marker. A buffer fills only when the lanes together offer
more than one record per cycle for about 22 cycles (17 records per lane while each gets
a quarter of the output), or when the FIFO stays full. At the rated rate the lanes
offer 0.22 records per cycle.

Record FIFO
-----------

``record_fifo`` holds 512 records of 64 bits in two EBR of 512 x 36. Each end publishes
a Gray pointer that steps at most once per cycle of its clock. The write end shows
room one cycle late, so never too much. The read end gives one record per cycle and
its level to the ring.

The FIFO waits for 128 records before a full write burst, and in the worst case the
SDRAM is busy for a read burst and a refresh (270 cycles, 2.2 us) before it takes them,
43 more records at 20 Mtag/s. So the FIFO holds about 170 records at the rated rate.
Above 384 records the ring drops records while it is full (see Ring), so a full ring
never backs up into the gate.

Ring
----

The ring is the whole SDRAM, 2^23 words (32 MB), with a write pointer, a read pointer
and a fill count, all in words. A record is two words, high word first, so the
pointers stay even. The ring is cut into 32,768 chunks of 256 words (1 KB, half a row),
and no burst crosses a chunk boundary.

=============  ==========  ==============
Address bits   SDRAM       Width
=============  ==========  ==============
8:0            column      512
10:9           bank        4
22:11          row         4,096
=============  ==========  ==============

**Writes.** The ring takes the next L records from, in this order, the mem reset marker
(source 5, once after a mem reset), the ring loss marker (source 0), the held index
marker, and the FIFO. L is the smallest of the records waiting, the records up to the
end of the chunk and the room in the ring (at most 128 records). A write burst of 2L
words starts when L reaches the end of the chunk, when records have waited 12,500
cycles (100 us) since the last write burst, or when the FIFO holds 384 records or more.
Above 1.3 Mtag/s, 128 records arrive within the 100 us, so the bursts are whole
chunks.

**Reads.** Whenever the ring holds data, it reads the smaller of the fill and the words
up to the end of the chunk, once the host FIFO has room for the whole block (header,
index copy and data) and the previous block is all in the FIFO. A write that is ready
goes before a read, and a refresh goes before both.

**Full ring.** The ring never overwrites unread data. When it has no room and the FIFO
holds 384 records or more, the record at the head of the FIFO is dropped in every
cycle, counted in RING_DROPPED and in the loss marker (source 0) that goes ahead of the
next records written. A dropped index marker is kept, the latest one only, and written
right after that loss marker, so the reader's high bits stay right. Other dropped
markers are only counted. For example, when the host reads again after a stall that
filled the ring, a read of 256 words frees one chunk, and the next write burst holds the
loss marker, the held index marker and 126 records.

Blocks
------

A stream block is one read burst:

======  ========================================================================
Word    Contents
======  ========================================================================
0       [31:24] 0x03, [23:16] block sequence, [15:0] payload length in words
1, 2    copy of the last index marker read from the ring before this block
3 ...   the words of the burst, whole records
======  ========================================================================

The block sequence counts blocks from 0 after a mem reset and wraps at 256. The index
copy is left out until the ring has read its first index marker after a mem reset, so
the payload is 2 to 258 words and always even. With the copy a reader can decode any
block by itself, after a host reset or when it starts reading in mid-stream.

``stream_fifo`` holds 1,024 words of 33 bits (data and last) in two EBR. Its mem end
cannot be stalled, so it shows its free room (``stream_space``), and the ring starts a
block only when all of it fits. The host end offers a block to ``upstream_mux`` only
once the whole block is in the FIFO, so a block leaves at the bridge rate. At every
packet boundary the mux sends a waiting response first, then a histogram frame that is
whole, then a stream block that is whole. A response therefore waits behind at most one
packet, and a block (259 words at most) is shorter than a frame.

SDRAM controller
----------------

``sdram_ctrl`` runs one burst at a time. Each burst opens its row, moves up to 256
words in one full-page burst and closes the row again, so every burst starts with all
banks idle. The commands below are on the pins, one 8 ns cycle apart, counted from the
ACTIVE of a burst of n words (n even, 2 to 256).

===========  ====================================  ====================================
Cycle        Write burst                           Read burst
===========  ====================================  ====================================
0            ACTIVE (row)                          ACTIVE (row)
3            WRITE (column) with word 0            READ (column)
3 to n+2     word k in cycle 3+k
n+3          BURST TERMINATE (its data ignored)    PRECHARGE ALL, or in cycle 6 if
                                                   n+3 < 6
n+4          PRECHARGE ALL
6+k                                                word k valid at the part's edge
n+7          next ACTIVE or AUTO REFRESH           PRECHARGE + 3: next command
===========  ====================================  ====================================

The write burst must end with BURST TERMINATE because DQM is tied low, and its
PRECHARGE comes tWR after the last word. The read burst ends with the PRECHARGE itself,
after which the part still gives the two words due at CAS latency 3. When n is 2 the
read PRECHARGE waits for tRAS and the part gives two words more, which the controller
ignores. The controller drives DQ only in cycles 3 to n+2 of a write, so after a read
the bus is idle for at least three cycles before the next write word.

A full write burst takes 263 cycles and a full read 262, so the two together move 512
words in 525 cycles (97.5 %). One AUTO REFRESH of 8 cycles per 1,900 takes 0.42 %, which
leaves 97.1 %. With the ring backed up, a rate run should measure at least 96 % of
busy cycles carrying data, the rest going to partial bursts at chunk ends and to the
few cycles a read waits for the previous block. At 20 Mtag/s the SDRAM moves 80 M
words/s and is busy in 66 % of its cycles, where the requirement allows for 70 %
efficiency.

Initialization
~~~~~~~~~~~~~~

After the mem reset the controller drives NOP and, only for the first initialization
after configuration, waits 25,000 cycles (200 us). It then issues PRECHARGE ALL, after
tRP eight AUTO REFRESH each tRFC apart, and after the eighth LOAD MODE REGISTER with
0x037 (full-page bursts, sequential, CAS latency 3, programmed write bursts). It takes
bursts two cycles (tMRD) later. A later mem reset starts again at PRECHARGE ALL without
the wait, because the part has long been powered and clocked.

A mem reset can cut a burst short. The pins then show NOP for the length of the reset
(at least 48 cycles), and a full-page burst goes on until the PRECHARGE ALL of the
restart. A write burst writes the open row from the released bus, and a read burst
drives DQ while our side has released it. That data belongs to a ring that
the reset empties anyway. An SDRAM model must accept this, and it must accept the
second initialization without the power-up wait.

Refresh
~~~~~~~

After initialization an AUTO REFRESH falls due every 1,900 cycles (15.2 us). It is
issued at the next moment the controller is idle, after at most one burst, so two
refreshes are never more than 2,164 cycles (17.3 us) apart and 4,210 fall in every
64 ms. At no time is more than one refresh owed against the part's 15.6 us average.

Assumed part
~~~~~~~~~~~~

The figures below are those of a typical 256 Mb x32 SDR SDRAM at 125 MHz and are
assumed until the part on the board is chosen. The SDRAM model checks every one of
them and fails at the first violation.

==============================  ====================================================
Figure                          Value (assumed)
==============================  ====================================================
organization                    8M x 32, 4 banks x 4,096 rows x 512 columns,
                                A[11:0], BA[1:0]
tied on the board               CKE high, CS_N low and DQM[3:0] low, so every
                                command is taken, every write writes four bytes and
                                a read cannot be masked
clock                           tCK 8 ns (125 MHz)
mode register                   0x037 (burst length full page, sequential, CAS
                                latency 3, write bursts as programmed)
tRCD                            20 ns, ACTIVE to READ or WRITE
tRP                             20 ns, PRECHARGE to ACTIVE or AUTO REFRESH
tRAS                            42 ns min, 100 us max, ACTIVE to PRECHARGE
tRC                             63 ns, ACTIVE to ACTIVE in one bank
tRFC                            63 ns, AUTO REFRESH to any command
tRRD                            14 ns, ACTIVE to ACTIVE in another bank
tWR                             2 clocks, last write word to PRECHARGE
tMRD                            2 clocks, LOAD MODE REGISTER to any command
refresh                         4,096 rows per 64 ms, one AUTO REFRESH per 15.6 us
                                on average, at most 8 owed
power-up                        200 us of NOP with stable clock, then PRECHARGE ALL,
                                8 AUTO REFRESH, LOAD MODE REGISTER
tAC                             5.4 ns max, clock edge to read data at CAS latency 3
tOH                             2.7 ns min, read data held after the next edge
tIS, tIH                        1.5 ns and 0.8 ns, input setup and hold
==============================  ====================================================

With CS_N low the pins RAS_N, CAS_N and WE_N give the command: 111 NOP, 011 ACTIVE,
101 READ, 100 WRITE, 110 BURST TERMINATE, 010 PRECHARGE (A10 high for all banks),
001 AUTO REFRESH, 000 LOAD MODE REGISTER. In cycle counts the controller uses tRCD 3,
tRP 3, tRAS 6, tRC 8, tRFC 8 and tRRD 2 cycles. A READ or WRITE always has A10 low.

Interface timing
~~~~~~~~~~~~~~~~

Every SDRAM pin has its register in the I/O cell, and ``sdram_clk`` leaves through an
ODDRX1F on clk_sdram, which the mem PLL delays by phi = 3.6 ns after clk_mem
(``SDRAM_PHASE`` 18). The part therefore takes a command at the clock edge that follows
the clk_mem edge at which the command left its register. Times are in ns from that
clk_mem edge.

All SDRAM outputs, ``sdram_clk`` included, are LVCMOS33 at ``SLEWRATE=FAST`` and the
default drive of 8 mA, so one output delay below holds for the clock and for the
pins that it samples. The DQ pins are in bank 0 and the others in bank 1, both at
3.3 V. ``make check-flow`` fails when the LPF gives an SDRAM output any other slew
(``flow/io_types.txt``).

================================================  =====  =====  =========
Figure                                            Min    Max    Source
================================================  =====  =====  =========
clk_sdram after clk_mem (phi)                     3.6    3.6    PLL setting
PLL phase error and jitter                        -0.2   0.2    assumed
ODDRX1F and pad to ``sdram_clk`` pin, fast slew   2.5    4.0    assumed
output register and pad, other pins, fast slew    2.5    4.0    assumed
board trace, each way                             0.5    0.8    assumed
I/O cell input register setup at the pin          1.0           assumed
I/O cell input register hold at the pin           0.5           assumed
================================================  =====  =====  =========

The SDRAM clock edge that takes the command reaches the part at
3.6 + 2.5 + 0.5 - 0.2 = 6.4 at the earliest and 3.6 + 4.0 + 0.8 + 0.2 = 8.6 at the
latest.

**Read capture.** The part drives a word tAC after the edge before the one at which it
is due, and holds it tOH after that edge. Word 0 of a READ is due three edges later, so
it is valid at the part from 8.6 + 16 + 5.4 = 30.0 until 6.4 + 24 + 2.7 = 33.1, and at
our pins from 30.8 until 33.6. It is captured by the clk_mem edge at 32.0, four cycles
after the command left, which leaves 32.0 - 30.8 - 1.0 = 0.2 ns of setup and
33.6 - 32.0 - 0.5 = 1.1 ns of hold. A READ in the controller's command register in
cycle t so reaches ``dq_in`` in cycle t + 5.

**Commands and write data.** They reach the part from 2.5 + 0.5 = 3.0 until 4.0 + 0.8
= 4.8, and change again no earlier than 8.0 + 3.0 = 11.0. The setup is
6.4 - 4.8 - 1.5 = 0.1 ns and the hold 11.0 - 8.6 - 0.8 = 1.6 ns.

**Phase.** Each ns of phi moves the read setup and the write hold down and the read hold
and the write setup up by the same amount. Read setup needs phi <= 3.8, write setup
phi >= 3.5, read hold phi >= 2.5 and write hold phi <= 5.2, so phi must lie between
3.5 and 3.8 ns, and 3.6 ns (``SDRAM_PHASE`` 18) is kept. The margins are thin because the
clock output is taken at one end of its range and the command output at the other.
The budget takes no credit for the two tracking each other. They share I/O type, slew
and drive, but the DQ pins sit in another bank, and we have no figure for the skew
between two outputs of the device. The window is only 0.3 ns wide, so an output that
is more than 0.3 ns slower than the clock output (a slow-slew pin, for example) leaves
no phase that meets both setups. If the chosen part or board is slower, the read setup is the
first to go, and a smaller phi cannot help, because the write setup is just as thin.

**Simulation.** The I/O cell models have no delay, so the command pins change at the
clk_mem edge and ``sdram_clk`` rises 3.6 ns later. The SDRAM model adds the nominal round
trip, 4.55 ns (3.25 through the clock output, 0.65 of trace each way), to every change
of its read data. A word is then valid at our pins from 29.55 to 34.85 and is captured
2.45 ns after it settles and 2.85 ns before it changes.

Resets
------

=========  ============================================================================
Reset      Effect on the stream
=========  ============================================================================
core       The gate, its registers and counters restart, and the record FIFO is
           emptied at both ends. The stream is disabled until CONTROL is written. Its
           first record is then a loss marker of source 6, and an index marker comes
           before the next tag. Records in the gate and the FIFO are lost, and a
           write burst that the reset cut short is completed with filler records.
           The ring keeps its contents.
mem        The SDRAM pins show NOP, and the controller restarts from PRECHARGE ALL. The
           ring and the record FIFO are emptied, and RING_DROPPED, RING_FILL, BLOCKS
           and the block sequence restart from 0. The first record in the ring is a
           loss marker of source 5. The gate drops the record in its output register
           and a tag waiting behind its index marker, and writes an index marker
           before its next tag. A block that the host end had started leaves whole.
host       The stream FIFO is emptied, its blocks are lost and the block sequence
           shows the gap. The ring goes on, and the mem end of the FIFO drops the
           rest of a block that the ring was writing. The next block starts with its
           header and its index copy.
=========  ============================================================================

No port takes a transfer while the logic behind it is in reset. The record FIFO shows
no room while either the core or the mem domain is in reset, and ``stream_space`` is 0
while either the mem or the host domain is in reset. The gate takes beats again in
the first cycle after a core reset, and records enter the FIFO again at most three core
cycles after the later of the core and mem resets has ended.

Host stall
----------

During a host stall of 100 ms at 20 Mtag/s the ring takes 100 ms x 160 MB/s = 16 MB,
half of it, and nothing is lost. A stall beyond 200 ms fills the ring, and the ring
then drops and counts. When the host reads again, the SDRAM can read in all the cycles
that the writes leave, 97 % of 125 M words/s less the 40 M of writes, about
80 M words/s (320 MB/s). The bridge then sets the pace. At the 190 MB/s of reads that
Sizes and margins assumes, the backlog shrinks by 30 MB/s and is gone after 0.53 s, and
at the full 320 MB/s after 0.1 s.

Clock crossings
---------------

=========================================  ====  ====  =============  ===================
Net                                        From  To    Kind           Receiver
=========================================  ====  ====  =============  ===================
``records.write_gray``                     core  mem   Gray, 10 bits  2 flops
``records.read_gray``                      mem   core  Gray, 10 bits  2 flops
``records.mem_reset_to_core``              mem   core  reset          reset synchronizer
``records.core_reset_to_mem``              core  mem   reset          reset synchronizer
``status.request_toggle``                  mem   core  toggle         2 flops
``status.acknowledge_toggle``              core  mem   toggle         2 flops
``status.held_status``                     mem   core  held data      sampled after toggle
``status.mem_reset_to_core``               mem   core  reset          reset synchronizer
``status.core_reset_to_mem``               core  mem   reset          reset synchronizer
``host_port.blocks.write_gray``            mem   host  Gray, 11 bits  4 registers
``host_port.blocks.read_gray``             host  mem   Gray, 11 bits  2 flops
``host_port.blocks.hold_reset``            host  mem   reset          reset synchronizer
``host_port.mem_reset_to_host``            mem   host  reset          reset synchronizer
=========================================  ====  ====  =============  ===================

The routed delay of each of these nets must stay below 8.0 ns. The held status
(SDRAM ready, ring full, RING_DROPPED, RING_FILL and BLOCKS, 90 bits) is loaded in the
cycle in which ``request_toggle`` flips and is taken in the core after the toggle has
passed two flops. A round trip takes about 60 ns, so a copy is less than 0.1 us old.
The stream FIFO works like the upstream FIFO of the host port, and its write pointer
passes four host registers for the same reason, given in Host port, section Clock
crossings and resets.

Registers, 0x0700
-----------------

======  ============  ======  ==========  ================================================
Offset  Name          Access  Reset       Contents
======  ============  ======  ==========  ================================================
0x00    CONTROL       RW      0           [0] stream enable
0x04    CHANNEL_MASK  RW      0x0000FFFF  [15:0] channel c is streamed when bit c is set
0x08    STATUS        R       0           [0] SDRAM initialized, [1] ring full
0x0C    RECORDS       R       0           records written into the record FIFO,
                                          markers included
0x10    GATE_DROPPED  R       0           records dropped at a full lane buffer
0x14    RING_DROPPED  R       0           records dropped at the full ring
0x18    RING_FILL     R       0           [23:0] words in the ring
0x1C    BLOCKS        R       0           stream blocks sent to the host FIFO, wraps
0x40 +  GATE c        RW      0           [15:0] low, [31:16] high, phase window of
4 c                                       channel c, high 0 stands for 65,536
======  ============  ======  ==========  ================================================

A window write applies from the next beat. STATUS, RING_DROPPED, RING_FILL and BLOCKS
are copies from the mem domain, less than 0.1 us old, which read 0 for that long
after a core reset. RING_DROPPED and BLOCKS are cleared by a mem reset and not by a
core reset. RECORDS and GATE_DROPPED are cleared by a core reset.

Ports
-----

``stream_gate``, core domain:

===================  =====  ========  ==========================================
Port                 Dir    Width     Use
===================  =====  ========  ==========================================
``clk_core``         in     1
``rst_core``         in     1
``beat``             in     4 x 75    ``lane_beat_t`` of the four lanes
``late_count``       in     4 x 32    LATE count of each lane
``full_count``       in     4 x 32    FULL count of each lane
``tod_seconds``      in     48        time of day
``tod_nanoseconds``  in     32
``tod_flags``        in     8         bit 0 valid, bit 1 holdover
``tod_second``       in     1         one-cycle pulse at each second
``reg_*``            mixed            register port of block 0x0700
``record_data``      out    64        record to the FIFO
``record_valid``     out    1
``record_ready``     in     1         the FIFO has room
``record_clear``     in     1         the FIFO is clearing, forces an index marker
``memory_ready``     in     1         copies from ``stream_buffer``
``ring_full``        in     1
``ring_dropped``     in     32
``ring_fill``        in     24
``ring_blocks``      in     32
===================  =====  ========  ==========================================

``stream_buffer`` takes ``clk_core``, ``rst_core`` and the record and copy ports above
on the core side, and on the mem side ``clk_mem``, ``rst_mem``, the controller side of
``sdram_io`` (``sdram_addr``, ``sdram_ba``, ``sdram_ras_n``, ``sdram_cas_n``,
``sdram_we_n``, ``sdram_dq_out``, ``sdram_dq_oe``, ``sdram_dq_in``) and the block port
(``block_data``, ``block_valid``, ``block_last`` out, ``block_space`` in, 11 bits). Its
parameters ``RING_ADDRESS_W`` (23), ``FLUSH_CYCLES`` (12,500), ``INIT_CYCLES`` (25,000)
and ``REFRESH_CYCLES`` (1,900) may be made smaller in unit benches. ``host_port`` takes
``clk_mem``, ``rst_mem`` and the block port as ``stream_data``, ``stream_valid``,
``stream_last`` and ``stream_space``.
