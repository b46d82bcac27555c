Host port
=========

The host port connects the tagger to a 32-bit synchronous USB FIFO bridge clocked at
100 MHz. The bridge drives ``bridge_clk``, and the upper-right PLL turns it into
``clk_host`` with its edges aligned to the pin. Everything that touches the bridge
runs on ``clk_host``. The registers live in the core, so each command crosses to a
Wishbone master on ``clk_core``, and frames and stream blocks cross the other way, each
through a block RAM FIFO of its own.

The host port (``rtl/host/host_port.sv``) is built from these parts:

==================  ==========  ======================================================
Module              Domain      Job
==================  ==========  ======================================================
``bridge_phy``      host        pins, bus turnaround, receive buffer, transmit queue
``command_parser``  host        three-word commands, checks, one command at a time
``response_gen``    host        queue of results, four-word response packets
``upstream_mux``    host        packet order on the way up
``wb_crossing``     both        toggle handshake to the Wishbone master
``upstream_fifo``   both        2,048-word FIFO for frame packets from the core
``stream_fifo``     both        1,024-word FIFO for stream blocks from the mem domain
==================  ==========  ======================================================

The core's register decoder, ``wb_decode`` (``rtl/core/wb_decode.sv``), is described
at the end of this page because it answers every command.

Ports
-----

=================  =====  ======  =====================================================
Port               Dir    Domain  Use
=================  =====  ======  =====================================================
``clk_host``       in             100 MHz from the host PLL
``rst_host``       in     host    asserted asynchronously, released on ``clk_host``
``clk_core``       in             90 MHz core clock
``rst_core``       in     core    asserted asynchronously, released on ``clk_core``
``bridge_data``    inout  host    data, 32 bits
``bridge_be``      inout  host    byte enables, driven high with every word we write
``bridge_rxf_n``   in     host    low while the bridge holds words for us
``bridge_txe_n``   in     host    low while the bridge can take words from us
``bridge_rd_n``    out    host    low to take a word at the next edge
``bridge_wr_n``    out    host    low to give a word at the next edge
``bridge_oe_n``    out    host    low to make the bridge drive data and byte enables
``wb_cyc``         out    core    Wishbone cycle, one access at a time
``wb_stb``         out    core    equal to ``wb_cyc``
``wb_we``          out    core    write
``wb_sel``         out    core    always 4'b1111
``wb_adr[15:2]``   out    core    word address
``wb_dat_w``       out    core    write data
``wb_dat_r``       in     core    read data, taken with ``wb_ack``
``wb_ack``         in     core    access done
``wb_err``         in     core    access failed
``up_data``        in     core    upstream packet word
``up_valid``       in     core    word present
``up_last``        in     core    last word of a packet
``up_ready``       out    core    word taken when high with ``up_valid``
``clk_mem``        in             125 MHz memory clock
``rst_mem``        in     mem     asserted asynchronously, released on ``clk_mem``
``stream_data``    in     mem     stream block word
``stream_valid``   in     mem     word present, taken in every cycle it is high
``stream_last``    in     mem     last word of a block
``stream_space``   out    mem     free words in ``stream_fifo``
=================  =====  ======  =====================================================

Bridge PHY
----------

Every bridge pin has its register in the pin's I/O cell, so the pin timing does not
depend on placement. We instantiate the ECP5 I/O registers (``IFS1P3DX``,
``IFS1P3BX``, ``OFS1P3DX``, ``OFS1P3BX``) and the pad buffer ``BB`` the same way as the
SDRAM pins, and all 41 bridge pins pack into the SIOLOGIC of the top and bottom banks.
Three rules of the IOLOGIC shape the PHY. The input, output and tristate registers of
one pin share a single reset, so all of them take ``rst_host``. Each pin needs its own
tristate register, so there are 36 of them holding the same value. A register packed
into an IOLOGIC may drive nothing but its pin, so the PHY keeps fabric copies of
``rd_n`` and ``wr_n`` (marked ``keep``) to remember what the bridge saw.

The bus is either written or read. A small state machine writes upstream words while
it has them and turns the bus round when the bridge holds command words and the
receive buffer has room. It reads when we have nothing to send, when the bridge is
full, or after a write burst of 256 words. A read burst ends when the bridge runs dry,
when the receive buffer is nearly full, or after 16 words if upstream words are
waiting.

Turning the bus round leaves two edges without a transfer on the way to reading and
three on the way back. In the example below, edge ``k`` loads the last ``wr_n`` low of a
write burst, and "loaded" means that the register takes the value at that edge, so the
bridge sees it at the next one.

=========  ===============================  ==============================
Edge       Loaded into the pin registers    At the bridge
=========  ===============================  ==============================
``k``      last ``wr_n`` low                takes the last word at ``k+1``
``k+1``    data and byte enables released
``k+2``    ``oe_n`` low                     drives data from ``k+3``
``k+3``    ``rd_n`` low                     gives the first word at ``k+4``
``m``      ``rd_n`` high                    gives the last word at ``m``
``m+1``    ``oe_n`` high                    releases the bus after ``m+2``
``m+2``    nothing (dead cycle)
``m+3``    pins driven, first ``wr_n`` low  takes the first word at ``m+4``
=========  ===============================  ==============================

**Reading.** A word is taken at every edge where the bridge sees ``rd_n`` low while its
own ``rxf_n`` is low. The PHY samples ``rxf_n`` and the data with the same edge, so it
knows exactly which words it took, and it keeps them in a 16-word receive buffer. The
decision to strobe ``rd_n`` is made a cycle before it reaches the pin, so up to five
words can still arrive after the buffer is checked. Reading therefore continues only
while the buffer holds 11 words or fewer.

**Writing.** A word is taken at every edge where the bridge sees ``wr_n`` low while its
own ``txe_n`` is low. With registers at both pins, ``wr_n`` answers ``txe_n`` two edges
late, so when the bridge turns full it refuses the word presented at that edge and
possibly the one after it. The PHY keeps every presented word in an eight-entry
transmit queue until the ``txe_n`` sampled with it shows that the bridge took it. A
refused word rewinds the queue to the oldest word not taken, and the words are offered
again once ``txe_n`` is low. This needs ``txe_n`` to stay high for at least two cycles
once it rises, so that the word behind a refused one is refused too and order is kept.

Both strobes answer the sampled flag through one gate whose other input was armed a
cycle earlier, and the transmit word and the received word each pass a fabric
register on the way. The bridge pins spread over banks 1, 4 and 8, so these stages keep
the long routes from the far pins free of logic. The control pins (``rxf_n``,
``txe_n``, ``rd_n``, ``wr_n``, ``oe_n``) should share bank 1 with ``bridge_clk``.

External interface timing budget
--------------------------------

The figures below are those of the common 245-style synchronous FIFO bridges, and
each one marked *assumed* must be checked against the data sheet of the part on the
board. Times are in ns.

Our bridge outputs (``bridge_data``, ``bridge_be``, ``rd_n``, ``wr_n`` and ``oe_n``)
are LVCMOS33 at ``SLEWRATE=SLOW`` and the default drive of 8 mA, and our output figure
below is taken for that setting. The slow edges keep ringing and switching noise
down on the 32-bit bus, and the write setup has room for them.

==================================================  =====  =====  =========
Figure                                              Min    Max    Source
==================================================  =====  =====  =========
bridge clock period                                 10.0          100 MHz
bridge clock to output (data, be, rxf_n, txe_n)     1.0    7.0    assumed
bridge input setup (data, be, rd_n, wr_n, oe_n)     1.0           assumed
bridge input hold                                   0.0           assumed
bridge stops driving after it sees oe_n high               7.0    assumed
board trace, any signal                             0.2    1.0    assumed
bridge_clk trace from the bridge to our pin         0.3    0.7    assumed
host PLL phase error and jitter at the registers    -0.3   0.3    assumed
our input register setup at the pin                 1.0           assumed
our input register hold at the pin                  0.0           assumed
our output register, clock to pin, slow slew        1.5    4.5    assumed
==================================================  =====  =====  =========

We count time from the bridge's clock edge at its own pin. The host PLL aligns
``clk_host`` with our ``bridge_clk`` pin, so our edge falls 0.0 to 1.0 ns later.

=============  =========================================================  =====
Check          Derivation                                                 Slack
=============  =========================================================  =====
read setup     next edge at 10.0, less setup 1.0, less 7.0 + 1.0 arrival  1.0
read hold      first change at 1.0 + 0.2, our edge by 1.0, hold 0.0       0.2
write setup    1.0 + 4.5 + 1.0 = 6.5, needed by 10.0 - 1.0                2.5
write hold     0.0 + 1.5 + 0.2 = 1.7, hold 0.0                            1.7
read to write  bridge off by 7.0 + 1.0 = 8.0, we drive from 10.0 + 1.5    3.5
write to read  from the releasing edge, we are off by 1.0 + 4.5 = 5.5     15.5
               and the bridge drives from 20.0 + 1.0
=============  =========================================================  =====

Read hold is the thin one. If the board's figures are worse, the host PLL phase moves
the read window, trading read setup against read hold.

We also assume the following about the protocol. The bridge gives no word at an edge
where its ``rxf_n`` is high, so no word follows ``rxf_n`` rising, and ``rd_n`` low
while ``rxf_n`` is high does no harm. It takes no word at an edge where its ``txe_n``
is high, so no word is taken after ``txe_n`` rises, and ``txe_n`` stays high for at
least two cycles once it rises. It starts driving the bus only after it sees ``oe_n``
low, one cycle before we strobe ``rd_n``. The board holds ``rd_n``, ``wr_n`` and
``oe_n`` high while the device configures, and such bridges stop their clock when the
USB link suspends.

Commands
--------

A command is three words, as in Formats and interfaces, Host packets. The parser
takes a command as a bus access only when word 0 carries 0x57 (write) or 0x52 (read)
and the address in word 1 is a multiple of 4 below 0x10000. Any other command is
answered with an error and never reaches the bus. Bits 15:0 of word 0 and the data
word of a read are not used.

Each command gets one response packet, in command order:

======  =================================================================
Word    Contents
======  =================================================================
0       0x01, the command's tag, length 3
1       status, 0 when the access was acknowledged, 1 for any error
2       word 1 of the command as received
3       read data of an acknowledged read, 0 otherwise
======  =================================================================

Commands run one at a time. The parser starts a command only when the response queue
(four results) has room, and it takes no more words while a command is open. If
``rxf_n`` rises in the middle of a command, the parser simply waits for the rest,
without a timeout. When responses cannot leave (the bridge is full), the queue fills,
the parser stops, the receive buffer fills and the PHY stops reading, so the remaining
command words stay in the bridge.

A host that loses a word gets out of step with the three-word framing, and the checks
catch a misread word 0 only. Shifted by one word, word 0 is an address, whose top byte
is zero, so the opcode is unknown. Shifted by two, word 1 is an opcode word, whose top
byte makes the address too large. A command that loses word 1 or 2 keeps its own word
0, though, and takes the next command's word 0 as its data. When word 1 was lost, its
own data word becomes the address and passes the checks whenever it is a multiple of
4 below 0x10000. Until the host re-frames, one such access can therefore reach the
bus. For example, a write that arrives as 0x57200000, 0x00000008 with its address
lost, followed by a read whose word 0 is 0x52210000, writes 0x52210000 into SCRATCH.
The commands after it are shifted by one word and answered with an error. The host
can step back into line by sending one extra word (any value) before a read of ID and
repeating until the response carries the read's tag and ID.

Upstream packets
----------------

At every packet boundary the arbiter sends a waiting response first, then the packet
at the head of the FIFO if all of it has arrived. Packets never interleave.

The FIFO holds 2,048 words of 33 bits (data and ``up_last``) in four EBR. The core
writes at most one word per core cycle, and ``up_ready`` is low while the FIFO is full
or either domain is in reset. The host end reads the header's length field and starts
a packet only once the header and all its payload are in the FIFO, so a started packet
leaves at the bridge rate whatever the core does. Packets from the core must therefore
follow two rules: the length field equals the number of words after the header, with
``up_last`` on the final one, and the payload is at most 2,048 words. The host end drops
a packet whose header gives a longer payload, to avoid waiting for it forever. A
histogram frame has 1,035 payload words and fits with room for most of the next one.

A response that becomes ready during a frame packet waits until that packet ends.
It never waits for a frame packet that starts later, because the arbiter takes
responses first. Besides the frame, it can find the transmit queue full and three
responses ahead of it.

================================================================  =====
Ahead of a response                                               Words
================================================================  =====
one frame packet (header, 11 frame header words, 1,024 counters)  1,036
the PHY's transmit queue                                          8
three responses in the response queue, 4 words each               12
total                                                             1,056
================================================================  =====

While the bridge takes every word, 1,056 words take 1,056 cycles. During those words
the PHY can turn round for command words at most five times (once per 256 words), and
each turn with a full read burst of 16 words costs 21 cycles without a write, so a
response waits at most 1,161 cycles, 11.6 us. Refused words add the time the host
needs to make room in the bridge.

Clock crossings and resets
--------------------------

Each command crosses as a toggle with held data. The host end sets its held
registers, flips ``request_toggle`` one cycle later, and the core end samples the held
registers once the synchronized toggle differs from the one it saw. The result comes
back the same way. The FIFO passes Gray pointers, which step at most once per source
cycle. The write pointer passes four registers in the host domain before its copy is
used, and the reason is given below with the core reset.

============================  ====  ====  =============  ====================
Net                           From  To    Kind           Receiver
============================  ====  ====  =============  ====================
``crossing.request_toggle``   host  core  toggle         2 flops
``crossing.held_*``           host  core  held data      sampled after toggle
``crossing.response_toggle``  core  host  toggle         2 flops
``crossing.response_error``   core  host  held data      sampled after toggle
``crossing.response_data``    core  host  held data      sampled after toggle
``crossing.core_alive``       core  host  level          2 flops
``frames.write_gray``         core  host  Gray, 12 bits  4 registers
``frames.read_gray``          host  core  Gray, 12 bits  2 flops
``frames.hold_reset``         host  core  reset          reset synchronizer
``rst_core``                  core  host  reset          reset synchronizer
``rst_host``                  host  core  reset          reset synchronizer
``blocks.write_gray``         mem   host  Gray, 11 bits  4 registers
``blocks.read_gray``          host  mem   Gray, 11 bits  2 flops
``blocks.hold_reset``         host  mem   reset          reset synchronizer
``rst_mem``                   mem   host  reset          reset synchronizer
============================  ====  ====  =============  ====================

The routed delay of every one of these nets must stay below the host period, 10.0 ns,
and below 8.0 ns for those of ``stream_fifo``. The stream FIFO is described with the
ring that feeds it (Stream buffer).

Every crossing has a paired reset, the fix for R3 of the design review. Each reset is
synchronized into the other domain, where it is asserted at once and released on the
second edge after it falls. The held data registers have no reset, so a reset on one
side never changes what the other side may be sampling.

In the Wishbone crossing both ends clear their toggles while either domain is in
reset, so a reset on one side never looks like a transfer. The core end raises
``core_alive`` once it is out of reset, and the host end accepts a command only when it
sees ``core_alive`` and no core reset, so neither end shows ready until both have left
reset. A command that arrives meanwhile waits in the parser and runs in the first
cycle that the crossing is ready.

The FIFO's host end has three states. In RUN it works normally. When it sees a core
reset in the middle of a packet it goes to DRAIN and sends the rest of that packet from
the RAM, which is safe because a packet only starts once all of it is there. It then
goes to CLEAR, where it empties its pointers and holds the core end in reset through
``hold_reset``, and it returns to RUN once the core reset has ended. The core end
clears on its own reset or ``hold_reset``, so after any reset both ends start from zero.
The copy of the write pointer is frozen as soon as the core reset is seen. The pointer
passes two more registers than the reset does, so no value caught while the core end
clears its pointer can reach the copy, provided the two nets differ by less than a host
period. After a host reset, the core end drops the rest of any packet that the core was
in the middle of, so the next packet to arrive starts with its header.

When the bridge suspends and stops its clock, the host PLL loses lock, and
``rst_host`` must then be asserted. That reset reaches the core ends of both crossings
asynchronously, so no core logic waits for a host domain that has stopped.

When requests meet
------------------

===============================================  =============================================
Case                                             Outcome
===============================================  =============================================
a response becomes ready during a frame packet   it follows the packet's last word, within
                                                 the bound under Upstream packets
a command arrives while responses are blocked    its words stay in the bridge until a
                                                 response leaves, nothing is lost
``rxf_n`` rises inside a command                 the parser waits for the rest
a core reset hits an open access                 the access answers with status 1 and data 0
                                                 (a write may or may not have taken effect)
a command arrives during a core reset            it runs right after the reset ends
a host reset hits an open access                 ``wb_cyc`` drops at once, the result is
                                                 discarded, and commands received before the
                                                 reset get no response
a host reset hits a packet going up              the bridge sees it cut, and the next packet
                                                 after the reset starts with its header
a core reset hits a frame packet going up        the packet finishes whole, the one the core
                                                 was writing is dropped
a host reset while the core writes a packet      the rest of that packet is dropped
a write to RESET_CTRL with bit 0 (core)          answered with status 0, then the core resets
a write to RESET_CTRL with bit 2 (host)          the host reset can clear its own response,
                                                 so the host must not wait for one
two commands to one register                     they run in command order, never overlapping
===============================================  =============================================

Register decoder
----------------

``wb_decode`` is the Wishbone slave of the register map. An access starts in the cycle
where ``wb_cyc`` and ``wb_stb`` are high and no access is open. For the example of a
read of block 2, offset 0x10:

=======  ==============================================================================
Cycle    Activity
=======  ==============================================================================
0        ``wb_stb`` high, ``wb_adr`` = 0x0210 >> 2
1        ``reg_read[2]`` high for one cycle, ``reg_addr`` = 0x10
2        block 2 drives ``reg_rdata[2]``, ``wb_ack`` high, ``wb_dat_r`` = ``reg_rdata[2]``
=======  ==============================================================================

The block number is address bits 15:8. Blocks 1 to 5 get the one-cycle strobes
``reg_write`` and ``reg_read``, with ``reg_addr`` and ``reg_wdata`` held from cycle 1,
and their ``reg_rdata`` must be valid in cycle 2. Block 0 is the global block inside
the decoder. Any other block (6 to 255) ends with ``wb_err`` in cycle 2 and no strobe,
so ``reg_write`` and ``reg_read`` bits 0 and 6 to 15 stay low. ``wb_sel`` is ignored,
because every register is written as a whole word. If the master drops ``wb_cyc``
before cycle 2, the access gets no acknowledgement, although its strobe has gone out.
``wb_dat_r`` is selected from ``reg_rdata`` without a register, so each block's read
register reaches the host crossing in one core cycle.

=================  =====  ======  ================================================
Port               Dir    Width   Use
=================  =====  ======  ================================================
``clk_core``       in     1
``rst_core``       in     1
``wb_*``           mixed          Wishbone slave, as at the host port
``reg_addr``       out    8       byte offset within the block
``reg_wdata``      out    32      write data
``reg_write``      out    16      one bit per block, one-cycle strobe
``reg_read``       out    16      one bit per block, one-cycle strobe
``reg_rdata``      in     16x32   read data per block, valid the cycle after
                                  ``reg_read``
``reset_request``  out    8       one-cycle pulses, from RESET_CTRL
``pll_locked``     in     3       mem, core and host PLL lock, asynchronous
``link_up``        in     4       ``up`` of each link status
``link_aligned``   in     4       ``aligned`` of each link status
``dpll_state``     in     2       ``dpll_state_t`` of the DPLL
=================  =====  ======  ================================================

The global block:

======  ============  ======  ============  ===========================================
Offset  Name          Access  Reset         Contents
======  ============  ======  ============  ===========================================
0x00    ID            R       0x54435350    "TCSP"
0x04    VERSION       R       0x00010000    1.0
0x08    SCRATCH       RW      0             free for the host
0x0C    RESET_CTRL    W       0             write 1 to pulse a reset, reads 0
0x10    STATUS        R                     see below
======  ============  ======  ============  ===========================================

Other offsets in the block read 0 and ignore writes.

======  =========================================================================
Bits    STATUS
======  =========================================================================
2:0     PLL locked: bit 0 mem, bit 1 core, bit 2 host (two-flop synchronized)
7:4     link up, bit 4 + link
11:8    link aligned, bit 8 + link
13:12   DPLL state: 0 acquire, 1 track, 2 locked, 3 holdover
======  =========================================================================

A 1 written to RESET_CTRL bit ``n`` pulses ``reset_request[n]`` for one cycle: bit 0
core, 1 mem, 2 host, 4 to 7 links 0 to 3. Bit 3 is reserved and pulses nothing. The
pulses leave eight core cycles after the acknowledgement. A core reset also resets the
decoder and the core end of the host crossing, so the delay lets the acknowledgement
cross into the host domain first. The crossing needs three to four cycles for that,
depending on the phase of the two clocks, so eight cycles leave a margin of at least
four.
