Phase histograms
================

Each lane has one histogram unit (``phase_hist``) with 1,024 bins for each of its four
channels in two banks. A locked tag beat adds one to bin phase[15:6] of its channel in
the active bank. The host freezes a bank by a swap, which all four units and the
correlation engines make at one common pulse index (``hist_swap``), and then reads and
clears the frozen bank as frame packets (``hist_readout``), while counting goes on in
the other bank. The bin and the bank rule are fixed on the page Formats and
interfaces.

Counting
--------

The unit takes one beat per cycle and never stalls. Marker beats and beats of other
lanes are ignored. Unlocked beats have no phase, so they are counted per channel and
bank but not binned. A locked beat passes these stages:

========  ==========  ============================================================
Cycle     Stage       Work
========  ==========  ============================================================
c         lane bus    the beat is on the bus
c+1       take        registered, channel and bin form the cell address
c+2       hold        delay, see the bank rule below
c+3       fetch       the cell is read in both banks
c+4       decide      the bank is chosen, the read data arrive, the cell is compared
                      with the three beats ahead
c+5       count       the old count is selected and incremented, saturating
c+6       write       the new count is written
c+7, c+8  history     the last two written counts are kept for forwarding
========  ==========  ============================================================

A beat's read is issued before its own bank is known, so both banks are read and the
decide stage keeps the right one. The three beats ahead of it may not have written
their counts yet when it reads. The count stage therefore takes its old count from the
youngest of those three that hit the same cell in the same bank, and from the EBR
only when none did. For example, when five beats in a row hit bin 100 of channel 2,
all five read the EBR's old count of 0. The first keeps it, each later one takes the
count that the beat before it has just made, and the bin ends at 5. The cell
comparisons are made a stage early and only the bank equality is added in decide,
which keeps the count stage to a five-way select, a 32-bit increment and the
saturation.

A counter saturates at 2^32 - 1. A hit that finds its counter already there sets the
saturation flag of its channel and bank, which the next frame of that channel reports.

Each bank of a channel is one 1,024 x 32 array in two EBR of 1,024 x 18, so a unit has
4 x 2 x 2 = 16 EBR for its counts and 4 of the 36 bits of each word are unused. A
seventeenth EBR delays bits 47 to 12 of each beat's index until its bank is decided.
A read of a cell in the cycle in which it is written is left undefined, as the EBR
gives it, because forwarding covers that case.

The four arrays of a bank share one write bin and one read bin. Every array that the
cycle's read does not address returns zero through the synchronous reset of its EBR
output, so the bank's read data is the OR of its four arrays and no channel select
follows the EBR. For example, a fetch of bin 100 of channel 2 reads bin 100 in all four
arrays of both banks, and only the channel 2 arrays return their counts. A readout read
addresses only the idle bank. The sharing is exact because a readout runs only while
no swap is pending, so it never meets a counting access in the idle bank. The unit
stops a simulation with an error if that rule is ever broken.

Swap
----

A swap request takes as swap index the largest bound index of the four lanes plus one.
With no lane bound the swap index stays the last one (0 after a core reset), so the
closed bank holds no index range. From then on beats with an index at or above the
swap index go to the new bank and earlier beats to the old one. The swap completes
when three things hold:

1. every lane's bound has reached the swap index,
2. the histogram pipelines have written their last old-bank count, and
3. every bit of ``drained`` is high, one bit per correlation engine.

A lane that has not sent a beat since reset has no bound and holds the swap until its
first beat or marker reaches the index, because that beat may still belong to the old
bank. Only when no lane has a bound at all does the swap complete at once, since nothing
has been binned since reset.

The swap runs as follows:

1. In the cycle of the request, cycle s, the four lane bounds are sampled.
2. At s+3 the swap index is published, ``swap_pending`` rises and the active bank
   flips to the new bank. In the cycle before, s+2, ``hist_swap`` takes
   ``tod_seconds``, ``tod_nanoseconds`` and ``tod_flags``, and keeps them with the
   bank that the swap closes.
3. Every beat decided while the swap is pending goes to the new bank when its index
   is at or above the swap index and to the old bank otherwise. Beats decided before
   s+3 went to the old bank anyway.
4. Once every lane bound has reached the swap index, eight more cycles let the last
   writes to the old bank drain. If every ``drained`` bit is high by then,
   ``swap_pending`` falls and the old bank is the idle bank. Otherwise it falls two
   cycles after the last ``drained`` bit rises.

A beat on the bus at cycle c is decided at c+4, so every beat from s-1 on sees the
pending swap. The sampled bounds cover every beat up to cycle s, because the rebasing
lane moves its bound in the same cycle as the beat. The rule therefore holds for a lane
bound that lags its beats by up to two cycles, and the hold stage is there to give
that margin. ``swap_pending`` falls eleven cycles after the bounds that complete the
swap were seen, against the six that a beat needs from the bus to its write, which
leaves room for the same lag.

Unlocked beats go to the bank that was active before a pending swap, so each bank's
unlocked count is final when its swap completes.

Correlation engines
~~~~~~~~~~~~~~~~~~~

An engine counts a block of pulses only once both of its lanes have passed the block,
so its last old-bank block can finish up to 1,023 pulses after the swap index (1 ms
at 1 MHz). It holds its ``drained`` bit low from the swap's publication until it has
retired that block, and high at all other times. An engine that has old-bank work must
lower its bit within eight cycles of ``swap_pending`` rising, because ``hist_swap``
reads the bits no earlier than that. When no engine is built, ``drained`` is tied
high.

Forced swap
~~~~~~~~~~~

Lane bounds move only with locked beats and markers, and markers need loop intervals.
While the DPLL is out of lock the bounds stand still, so a swap index above them is
never reached. Such a swap is forced once it has been pending for 10 us (900 cycles)
with the DPLL out of lock without a break. The timer counts the cycles in which the
swap is pending and ``loop_locked`` is low, and it restarts at zero whenever the loop
is locked. ``loop_locked`` is the DPLL state LOCKED, so a tracking loop that has lost
its sync tags (state HOLDOVER) counts as out of lock, and it reaches ``hist_swap``
through one register. So a swap requested while the loop is out of lock is forced 900
cycles after ``swap_pending`` rises, and one that is pending when the loop leaves lock
is forced 901 cycles after the cycle in which ``loop_locked`` falls.

We chose 10 us because it is longer than the 8.62 us holdover wait. When the loop
stops, every tag already in a skew FIFO leaves within the holdover wait, locked if its
interval exists and unlocked otherwise, so after 10 us no lane can move its bound any
more and nothing is gained by waiting. The same time also bounds how long a host that
polls STATUS waits for a swap while the laser is off.

In the cycle of the force, ``swap_abandon`` is high for one cycle and the units stop
splitting beats by index: from the next decision on, every beat, locked or unlocked,
goes to the new bank, whatever its index. The engines drop every old-bank block that
they have not counted yet, count the drop and raise ``drained``. ``swap_pending``
stays high until eight cycles after the force and until every ``drained`` bit is high,
as for a normal swap, and then falls. The frames of the bank that a forced swap closed
carry the forced flag, STATUS bit 5 is set until the next swap is published, and
FORCED counts the forced swaps.

For example, the loop leaves lock at cycle 1,000 with a swap pending since cycle 800
whose index no lane has reached. ``loop_locked`` falls at hist_swap at 1,001, the swap
is forced at 1,901, and with all engines drained ``swap_pending`` falls at 1,909. A
locked beat below the swap index that a lane still releases at 1,950 is counted in the
new bank.

Readout
-------

A start request carries a channel mask. The readout waits until no swap is pending and
the clear after reset has finished, then reads the idle bank of each channel in the
mask, lowest channel first, and sends one frame packet per channel. Each counter is
cleared as it is read. The read port of the idle bank returns a counter two cycles after
its request and writes the zero one cycle after the request.

Every word, header or counter, takes the same three-cycle path into an eight-word
output FIFO, and a word is issued only while the FIFO has room for it and for every
word already on the way. So a low ``up_ready`` stops the readout without losing or
repeating a counter, and with ``up_ready`` high the readout sends one word per cycle.

=======  ===================  ==================================================
Word     Name                 Contents
=======  ===================  ==================================================
0        packet header        [31:24] 0x02, [23:16] channel, [15:0] 1,035
1        CHANNEL              [3:0] channel, [8] bank that was read
2        FLAGS                [0] a counter saturated, [1] the swap that closed
                              the bank was deferred by a readout, [2] that swap
                              was forced
3        START_LOW            swap index at which the bank became active, [31:0]
4        START_HIGH           [15:0] its bits 47:32
5        END_LOW              swap index that closed the bank, [31:0]
6        END_HIGH             [15:0] its bits 47:32
7        UNLOCKED             unlocked beats of the channel in this bank
8        SEQUENCE             frame sequence number, counting from 0 after reset
9        SECONDS_LOW          time of day at the swap that closed the bank,
                              seconds [31:0]
10       SECONDS_HIGH         [15:0] seconds [47:32], [23:16] time of day flags
11       NANOSECONDS          nanoseconds of that time
12-1035  counters             bins 0 to 1,023
=======  ===================  ==================================================

The bank after reset starts at index 0, and until the first swap closes it, its time
of day and flags read zero. The time of day is the one that stood in the cycle before
the swap index was published, and the flags are those of the time of day unit (bit 0
valid, bit 1 holdover, bit 2 10 MHz lost, bit 3 PPS lost, bit 4 stepped since the last
read). The saturation flag and the unlocked count are cleared along with the counters.
A frame takes 1,037 cycles when ``up_ready`` stays high, so a readout of all sixteen
channels takes at least 16,592 cycles (184 us).

Clear after reset
-----------------

Every unit clears all eight of its arrays after a core reset, one address per cycle
in all arrays at once, in 1,024 cycles (11.4 us). Locked beats that arrive in that time
are not binned and are counted in LOST. With the loop's default lock count of 16 this
cannot happen, because acquisition and lock take at least 20 sync gaps of at least
0.6 us each, 12 us, before the first interval exists. A swap or readout requested
during the clear waits for its end.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - swap request while a readout runs
     - The swap waits until the readout has cleared its last counter, with STATUS bit 1
       set, and is counted in DEFERRED. The frames of the bank that it closes carry
       the deferred flag.
   * - swap request while a swap is pending
     - Ignored and counted in SWAPS_IGNORED.
   * - readout start while a swap is pending
     - The readout waits for the swap to complete and reads the bank that it closed.
   * - readout start while a readout runs
     - Ignored and counted in STARTS_IGNORED.
   * - swap and readout in one CONTROL write
     - The swap goes first and the readout reads the bank that it closes.
   * - swap request in the cycle in which a waiting readout would start
     - The swap goes first and the readout waits for it.
   * - register access during a readout
     - Served as usual, because the readout never holds the register bus. A response
       waits for the end of the frame packet going up (page Host port).
   * - two readouts of one idle bank
     - The second one sends the same indices and zero counts.
   * - two swaps without a readout between them
     - The bank that becomes active again still holds the counts of its earlier period
       and adds to them. Its next frame gives only the start of the later period.
   * - swap request while the loop is out of lock
     - The swap is forced 900 cycles (10 us) after it was published, unless the lanes
       reach the swap index first or the loop locks again, which restarts the wait.
   * - loop leaves lock while a swap is pending
     - The same, counted from the loss of lock.
   * - swap while an engine holds ``drained`` low
     - The swap stays pending, and any readout waits, until the bit rises.
   * - core reset during a readout
     - The readout stops, the host port drops the packet that it cut, and both banks
       are cleared.

Registers
---------

Block 0x0500. Every register is 32 bits wide, unused bits read as zero, other offsets
read as zero and writes to read-only registers are ignored.

=======  ================  ====  ================================================
Offset   Register          Kind  Contents
=======  ================  ====  ================================================
0x00     CONTROL           RW    write: [0] request a swap, [1] start a readout,
                                 [31:16] channel mask of the readout. Read:
                                 [31:16] the last mask written.
0x04     STATUS            RO    [0] swap pending (requested and not complete),
                                 [1] swap deferred by a readout, [2] readout
                                 busy, [3] active bank, [4] clear after reset
                                 running, [5] the swap in progress or the last
                                 one was forced
0x08     SWAP_INDEX_LOW    RO    last swap index, [31:0], loaded when the swap
                                 index is published, before the swap completes
0x0C     SWAP_INDEX_HIGH   RO    [15:0] its bits 47:32
0x10     SWAPS             RO    completed swaps
0x14     DEFERRED          RO    swaps deferred by a readout
0x18     SWAPS_IGNORED     RO    swap requests ignored because a swap was pending
0x1C     STARTS_IGNORED    RO    readout starts ignored because a readout was
                                 busy
0x20     FRAMES            RO    frames sent, which is the sequence number of
                                 the next frame
0x24     LOST_0 to LOST_3  RO    locked beats of lanes 0 to 3 (0x24, 0x28, 0x2C,
                                 0x30) not binned during the clear after reset
0x34     FORCED            RO    forced swaps
=======  ================  ====  ================================================

Counters saturate at 2^32 - 1, FRAMES wraps. A core reset clears them all.

A typical readout writes CONTROL with 0xFFFF0003 (swap, then read all channels), and
then reads frame packets until sixteen have arrived. STATUS bit 2 falls once the last
counter has been read and cleared.

Ports
-----

``phase_hist #(LANE)``, whose ``swap_pending`` input is ``split_pending`` of
``hist_swap``:

===========================  ====  =======================================================
Port                         Dir   Use
===========================  ====  =======================================================
``beat``                     in    the lane's ``lane_beat_t``
``active_bank``,             in    from ``hist_swap``
``swap_pending``,          
``swap_index``             
``read_request``,            in    idle bank port, one request a cycle
``read_channel``,          
``read_bin``,              
``read_clear``             
``read_data``                out   counter, valid two cycles after its request
``status_clear``             in    clears the unlocked count and saturation flag of
                                   ``read_channel`` in the idle bank
``status_channel[3:0]``      in    the channel of the frame being read, 0 to 15
``unlocked_count[31:0]``,    out   of ``status_channel`` in the idle bank, one cycle
``saturated``                      late, and zero when the channel belongs to another
                                   lane
``clearing``                 out   clear after reset running
``lost_count``               out   beats not binned during the clear
===========================  ====  =======================================================

``hist_swap``, in the core domain:

===========================  ====  =======================================================
Port                         Dir   Use
===========================  ====  =======================================================
``lane_bound[3:0]``          in    the four lane bounds
``loop_locked``              in    DPLL state is LOCKED
``drained[7:0]``             in    one bit per correlation engine, all ones without
                                   engines
``tod_seconds[47:0]``,       in    time of day, taken when the swap index is published
``tod_nanoseconds[31:0]``,
``tod_flags[7:0]``         
``swap_request``             in    from CONTROL
``readout_active``,          in    a readout owns the idle bank, the clear after reset
``clearing``                       runs (the OR of the four units)
``swap_index``               out   to the units and the engines
``swap_pending``             out   from publication to completion, for the engines
``split_pending``            out   to the units: beats are split by the swap index, low
                                   from a forced swap on
``swap_abandon``             out   one cycle at a forced swap, for the engines
``active_bank``              out   to the units and the engines
``swap_busy``,               out   STATUS bits 0 and 1
``swap_deferred``          
``idle_start``,              out   the idle bank's swap indices, deferred and forced
``idle_end``,                      flags and time of day, for the frame headers
``idle_deferred``,         
``idle_forced``,           
``idle_tod_seconds``,      
``idle_tod_nanoseconds``,  
``idle_tod_flags``         
``swap_count``,              out   SWAPS, DEFERRED, SWAPS_IGNORED and FORCED
``deferred_count``,        
``ignored_count``,         
``forced_count``           
===========================  ====  =======================================================

``hist_readout`` takes ``start`` and ``channel_mask`` from ``hist_regs``, the swap state,
the idle bank's start and end indices, deferred and forced flags and time of day, and
the unlocked count, saturation flag and ``read_data`` of each of the four units, which
it ORs. It drives the idle bank port of all four units (``read_request`` has one bit
per lane), ``status_channel``, ``status_clear``, ``readout_active`` (the idle bank is in
use), ``readout_busy`` for STATUS, the frame sequence number and its ignored-start
counter, and the upstream words ``up_data``, ``up_valid`` and ``up_last`` against
``up_ready``.
