Clocks, resets and the board reference
======================================

The board oscillator (25 MHz) feeds two PLLs: the upper-left one makes the 125 MHz
memory and reference clock and the SDRAM clock, and the lower-left one makes the
90 MHz core clock. The host PLL at the upper right follows the bridge's own 100 MHz
clock. Each link brings its own 250 MHz clock, which an edge clock synchronizer and a
divider turn into the gearbox edge clock and the 125 MHz link clock. The link clocks
have our frequency, because the boards run from our reference, but a wandering phase,
so every link domain is treated as asynchronous.

Clocks
------

=============  ========  ===============================================  ===============================
Clock          MHz       Source                                           Used by
=============  ========  ===============================================  ===============================
clk_mem        125       mem PLL CLKOP, EHXPLL_UL (X1/Y4)                 SDRAM I/O and controller,
                                                                          reset controller, reference
                                                                          block
clk_sdram      125       mem PLL CLKOS, 3.6 ns after clk_mem              ``sdram_clk`` pin only
clk_core       90        core PLL CLKOP, EHXPLL_LL (X2/Y94)               core, link readers, flash pins
clk_host       100       host PLL CLKOP, EHXPLL_UR (X125/Y4)              bridge and packetizer
link eclk      250       forwarded clock through ECLKSYNCB                IDDRX2F only
clk_link[i]    125       CLKDIVF divide by 2                              link receiver i
=============  ========  ===============================================  ===============================

The lower-right PLL (X124/Y94) is spare. Each PLL is fixed to its corner with a
``BEL`` attribute on the instance in ``rtl/top/clocks.sv``, which nextpnr-ecp5 honours
before it places anything else. Every PLL closes its loop through CLKOP on the global
network, so the clock at the registers lines up with the clock at the input pin. This
matters for the host PLL, whose bridge pins are timed against the bridge clock.

PLL settings
------------

The VCO must run between 400 and 800 MHz and the phase detector (PFD) between 3.125
and 400 MHz. The output is VCO / CLKOP_DIV and the VCO is f(in) / CLKI_DIV x CLKFB_DIV
x CLKOP_DIV. All three settings are those that ``ecppll`` gives for the same inputs.

=====  =====  ========  =========  =========  =========  ===========  ===========
PLL    Input  CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD        VCO          Output
=====  =====  ========  =========  =========  =========  ===========  ===========
mem    25     1         5          5          25 MHz     625 MHz      125 MHz
core   25     5         18         7          5 MHz      630 MHz      90 MHz
host   100    1         1          6          100 MHz    600 MHz      100 MHz
=====  =====  ========  =========  =========  =========  ===========  ===========

Note that 90 / 25 = 18 / 5, so the core PLL cannot run its PFD above 5 MHz, and no
VCO from 400 to 800 MHz is a multiple of both 90 and 125 MHz. That is why the core has
a PLL of its own. The oscillator pin C2 is the dedicated input of the upper-left PLL
only, so the lower-left PLL gets the oscillator through a DCCA on a primary clock.

The SDRAM clock is CLKOS of the mem PLL with the same divider and a build-time phase,
``SDRAM_PHASE`` in eighths of a VCO period (0.2 ns), set through CLKOS_CPHASE and
CLKOS_FPHASE. It leaves through an ODDRX1F (D0 = 1, D1 = 0) at the I/O type and slew
of the other SDRAM pins, which leave from their I/O registers.

SDRAM clock phase
~~~~~~~~~~~~~~~~~

``clk_sdram`` is the mem PLL's CLKOS, delayed by ``SDRAM_PHASE`` = 18 steps, which is
3.6 ns after ``clk_mem``, and leaves through ODDRX1F. The phase comes from the SDRAM
timing budget in Stream buffer (section Interface timing), which gives the
assumed figures of the part, the board and the I/O cells and the window of 3.5 to
3.8 ns that they allow.

Link edge clocks
----------------

Each link's forwarded clock enters an ECLKSYNCB, and the edge-clock tree behind it
drives both the IDDRX2F gearboxes and the CLKDIVF that makes ``clk_link``. Every link
has one such tree, so that the divider counts the same edges as the gearboxes it
clocks.

Each side has two dividers. CLKDIV0 can only take ECLK0 and CLKDIV1 only ECLK1 of the
two banks on its side, so one link per side runs on an ECLK1 tree.

=====  ====  =========================  =============  ==================
Link   Bank  Synchronizer in use        Tree           Divider
=====  ====  =========================  =============  ==================
0      7     ECLKSYNC0_BK7 (X0/Y46)     bank 7 ECLK0   X0/Y46/CLKDIV0
1      6     ECLKSYNC1_BK6 (X0/Y47)     bank 6 ECLK1   X0/Y46/CLKDIV1
2      2     ECLKSYNC0_BK2 (X126/Y46)   bank 2 ECLK0   X126/Y46/CLKDIV0
3      3     ECLKSYNC1_BK3 (X126/Y47)   bank 3 ECLK1   X126/Y46/CLKDIV1
=====  ====  =========================  =============  ==================

nextpnr-ecp5 does not reach this table on its own. Its packer always promotes the first
edge clock of a bank to ECLK0, and a ``BEL`` attribute on the synchronizer that feeds
the gearboxes is overwritten. For links 1 and 3 the receiver therefore instantiates a
second synchronizer on the same clock pin, fixed to the bank's ECLK1 site and with the
same STOP, and connects it to the divider only::

    (* BEL = "X0/Y47/ECLKSYNC1_BK6" *)      // link 3: "X126/Y47/ECLKSYNC1_BK3"
    ECLKSYNCB divider_sync (.ECLKI(clk_pad), .STOP(eclk_stop), .ECLKO(eclk_divider));

nextpnr then places the divider on CLKDIV1 "based on ECLKSYNCB" but leaves the
gearboxes on the ECLK0 tree of the first synchronizer. ``flow/gearbox_eclk.py`` runs
before routing (``--pre-route`` in ``PNR_FLAGS``) and does the rest for every divider
that has a synchronizer of its own:

* It routes the divider net over its own bank's ECLK1 spine and locks it. The general
  router may otherwise take the neighbouring bank's spine, and in a full-size run it fed
  link 3's divider through bank 2's ECLK1.
* It switches the ECLK input of each of that link's gearboxes from BNK_ECLK0 to
  BNK_ECLK1, eight muxes in all (tiles X0 and X126 at Y50, Y53, Y71 and Y74).

The first synchronizer and its ECLK0 tree stay configured but drive nothing. The script
stops the run if it finds no dedicated path. In the routed configuration the eight
gearbox tiles carry ``arc: ECLKA BNK_ECLK1``, and the ECLK_L and ECLK_R tiles carry
``W2_CLKI1 G_BANK6ECLK1``, ``S1W2_JECLK1 S1W2_SYNCECLK1``, ``E2_CLKI1 G_BANK3ECLK1`` and
``S1E2_JECLK1 S1E2_SYNCECLK1``.

An ECLKBRIDGECS would put link 1 on bank 6's ECLK1 without a script, but the right-hand
bridge can only drive ECLK0 trees, so it cannot help link 3.

Two edge-clock trees
~~~~~~~~~~~~~~~~~~~~

Before the script, links 1 and 3 ran their gearboxes on ECLK0 and their dividers on
ECLK1, and two things were left open.

The skew between the two trees has no figure in the timing data. The Trellis speed-8
database has no entries for ECLKSYNCB, the edge-clock buffer or CLKDIVF and no delay
class for clock routing, so nextpnr gives every clock pip a default 50 ps and a
promoted edge clock a route delay of zero. It times the gearboxes against SCLK only.
The database's IDDRX2F entry gives ECLK against SCLK a setup and a hold of 0 ps, which
describes no window, and nextpnr does not read it. The model's figures only count pips:

==================================  =======  ===================  ===================
Path in the nextpnr model           Link 0   Links 1, 3 (before)  Links 1, 3 (now)
==================================  =======  ===================  ===================
clock pin to synchronizer           250 ps   250 ps to each       250 ps
synchronizer to gearbox ECLK        200 ps   200 ps               250 ps
synchronizer to divider CLKI        200 ps   250 ps               250 ps
==================================  =======  ===================  ===================

The 50 ps left before the script is a modelling effect, because the ECLK0 buffer on the
gearbox path is a bel without delay while the same stage on the divider path is a pip.
No public figure that we could consult bounds the real skew between two trees of a
bank, so no budget for it can be closed.

The start-up was also at risk. Each ECLKSYNCB resynchronizes STOP to its own input, and
``link_clock_start`` needs the divider and the gearboxes to restart on the same edge. In
a full-size routed design STOP reached link 3's gearbox synchronizer 1.62 ns and its
divider synchronizer 2.20 ns after the register (link 1: 1.63 and 1.56 ns). A restart
edge falls between the two arrivals in about one start in seven for link 3 (0.58 ns of
the 4.0 ns period), and the divider then runs one edge-clock period away from the
gearboxes.

With one synchronizer and one tree per link, links 1 and 3 are in the position of links
0 and 2. What remains untimed on all four links is the ECLK to SCLK transfer inside
IDDRX2F, for which neither the database nor nextpnr has a figure.

Resets
------

Every reset is active high, asserted asynchronously and released on its own clock.

==============  ======  ==============================================  =========================================
Reset           Domain  Asserted by                                     Released
==============  ======  ==============================================  =========================================
rst_por         mem     configuration, loss of mem PLL lock             1,024 clk_mem cycles (8.2 us) after lock
rst_mem         mem     rst_por, request bit 1                          16 clk_mem cycles after its causes end
rst_core        core    rst_por, core PLL unlocked, request bit 0       16 clk_core cycles after its causes end
rst_host        host    rst_por, host PLL unlocked, request bit 2       16 clk_host cycles after its causes end
rst_link[i]     link i  rst_por, request bit 4 + i                      asynchronous, after 32 clk_mem cycles,
                                                                        and link_rx releases it on clk_link
==============  ======  ==============================================  =========================================

The reset controller and the reference block run on clk_mem with the power-on reset
only, so a mem reset request never restarts the coarse-time mirror or the control
stream. The registers of the power-on chain start in their reset state from
configuration, so ``rst_por`` is asserted from the first moment and stays asserted
until the mem PLL has been locked for 1,024 cycles.

The core asks for resets with one-cycle pulses on ``reset_request`` (bit 3 is
reserved and ignored). Each pulse flips a toggle in the core domain, and a two-flop
synchronizer and an edge detector on clk_mem turn the change into a 32-cycle hold of
that target's reset. The toggles are cleared by the power-on reset only, because a
toggle cleared by the core reset it has just requested would look like a second
request. The domain resets then count 16 cycles of their own clock after the hold ends,
so a requested core reset lasts about 256 ns + 16 core cycles. The link resets leave
through two clk_mem registers, so they never glitch and follow their causes within two
cycles, and their 32 cycles cover 16 link cycles twice over. These registers start
asserted and the hold counters start at zero from configuration, instead of taking
``rst_por`` as an asynchronous reset, because they sit next to their users across the
die and a reset net that long would not settle within one clk_mem cycle.

Board reference and control stream
----------------------------------

Each board gets clk_mem as its 125 MHz reference, sent through an ODDRX1F with D0 = 1
and D1 = 0, and a control stream at one bit per clk_mem cycle through an ODDRX1F with
D0 = D1. Both leave on the same clk_mem edge, so the board samples the control bit on
the falling edge of the reference, 4 ns into the bit.

The stream is a continuous run of 64-bit frames, most significant bit first:

=======  ================================================================
Bits     Contents
=======  ================================================================
63:48    preamble 0xB4E2
47:32    decimation D
31:28    zero
27:26    sync channel on this board (sync_select[1:0])
25       sync enable, set on the board that sync_select[3:2] names while D is not 0
24       zero command
23:8     zero
7:0      CRC-8 of bits 47:8 (polynomial 0x07, start value 0, MSB first)
=======  ================================================================

For example, D = 48 with the sync on channel 2 of board 1 is sent to board 1 as
0xB4E2_0030_0A00_002E and to board 0 as 0xB4E2_0030_0000_00A9. A board locks to the
stream once it finds the preamble with a good CRC in two frames 64 bits apart.

During the power-on reset the frame registers are loaded every cycle, so the pin holds
the first preamble bit (1). They sit by their pins on both sides of the die and take
the reset as ``por_level``, the copy of ``rst_por`` that the reset controller keeps for
synchronous use, rather than as an asynchronous reset. The last load is on the first
clk_mem edge after the reset, and the first frame starts there. The settings are still
cleared then, so every board gets 0xB4E2_0000_0000_0000 until the core has sent its
own. Because the cleared sync select names board 0, the sync enable is held off while
D = 0.

Coarse-time mirror
~~~~~~~~~~~~~~~~~~

The mirror is a 32-bit counter on clk_mem that starts at -4,096 when the power-on
reset ends. Frames are aligned to it: a frame starts after each count whose low six
bits are zero, so frame -1 is the last one before the mirror passes zero. That frame,
and no other, carries the zero command. The boards zero their coarse counters at the
end of its last bit, which leaves the pin one clk_mem cycle after the mirror reads
zero. The mirror therefore runs ahead of the boards by two cycles plus the cable delay
and the boards' receive latency, a fixed offset well inside the link latency bound.
The 64 frames before it give the boards' receivers time to lock, so the boards must be
powered and receiving the reference before the tagger leaves its power-on reset.

The core needs only the low 19 bits of the mirror (2^19 x 8 ns = 4.194 ms, the wrap of
the core's 32-bit tick time). The mirror's low 20 bits are registered as Gray code on
clk_mem, cross through two flops on clk_core and are converted back and registered, so
``mirror_time`` = mirror[18:0] x 8192 ticks lags the mirror by at most five counts. The
Gray register starts one count behind the counter, so it changes by exactly one bit
from the first cycle on.

Decimation and sync select
~~~~~~~~~~~~~~~~~~~~~~~~~~

``decimation`` and ``sync_select`` cross from the core by a toggle handshake. When the
previous transfer has been acknowledged and the core's values differ from the held
copy, the core side loads the held copy and flips its request toggle. The mem side sees
the toggle through two flops, captures the held copy, which cannot change until the
acknowledge returns, and flips the acknowledge back.

A core reset clears the held copy and the request toggle asynchronously, so a capture
in the same cycle could mix old and cleared bits. The core reset reaches clk_mem
through its own reset synchronizer within two cycles, and the mem side commits a
capture to the frames only three cycles later and only if no core reset was seen in
between. After the reset the toggles differ again and the cleared values are taken, so
the boards never see a mixed word. The mem side itself is reset only at power-on.

Clock-domain crossings
----------------------

============================  ========  ========  ============================================
Signal                        From      To        Method
============================  ========  ========  ============================================
ref_block mirror_gray         mem       core      Gray code, two flops, 8.0 ns bound
ref_block req_toggle          core      mem       toggle, two flops
ref_block ack_toggle          mem       core      toggle, two flops
ref_block req_settings        core      mem       held data, captured after the toggle
ref_block core_reset_mem      core      mem       reset synchronizer
reset_ctrl req_toggle         core      mem       one toggle per target, two flops
reset_ctrl por_to_core        mem       core      reset synchronizer
reset_ctrl domain releases    mem       all       reset synchronizers in each domain
ref_10mhz, ref_pps            pins      core      two flops (``input_sync``)
============================  ========  ========  ============================================

I/O registers
-------------

Every SDRAM and flash pin has its register in the pin's IOLOGIC (SIOLOGIC on the top
and bottom banks). nextpnr-ecp5 packs a register there only when yosys has marked it
``syn_useioff``, which it does for the instantiated cells IFS1P3DX, OFS1P3DX and
OFS1P3BX. We instantiate one of them per pin and direction, and a BB cell per
bidirectional pin so that the tristate register drives T directly. ODDRX1F with equal
inputs also packs and serves for the reference and control pins. The rules we found:

* Inferred registers are not packed, even next to the pin.
* An inferred register with ``(* syn_useioff *)`` is packed, but yosys merges
  registers with equal inputs, and one register driving several pins stops nextpnr
  with "Failed to pack flipflop ... into IOLOGIC". The output enables of a bus hit this
  at once. Instantiated cells are never merged.
* A tristate written as ``assign pad = release ? 'z : value`` inverts the register on
  the way to T, so the register stays in the fabric. BB avoids it.
* All registers of one pin must share the clock and the set or reset net.
* read_slang needs declarations of these cells, so synthesis reads
  ``+/ecp5/cells_sim.v`` with ``read_verilog -lib`` before read_slang.

A pin wrapper cannot be timed out of context, because nextpnr places IOLOGIC only at a
constrained pin, so ``sdram_io``, ``flash_io`` and ``ref_pins`` are timed in the full
design only. The DDR cells of the reference block are in ``ref_pins`` so that
``ref_block`` itself can be timed out of context.

Behavioural models
------------------

The simulations use our own models of the ECP5 primitives in ``sim/ecp5``, with the
port and parameter names of the cells that yosys and nextpnr know. Their behaviour and
assumptions are listed in ``sim/ecp5/README.rst``.
