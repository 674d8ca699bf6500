Clocks and resets
=================

The image runs in seven clock domains. A 25 MHz board oscillator feeds two PLLs: PLL A makes the
90 MHz processing clock, PLL B the 100 MHz memory clock and the 125 MHz transmit clock. The PHY
supplies the 125 MHz receive clock, and each ADC its own 160 MHz bit clock, which is divided to
an 80 MHz capture clock. The receive and ADC clocks are asynchronous to the reference and may
drift. Two further outputs of PLL B, a 90° copy of the transmit clock and a phase-shifted copy of
the memory clock, clock nothing but the output registers of the RGMII TXC and SDRAM clock pins.

Clocks
------

=========  =============  =======================================  =========================  ==========================================
domain     frequency      source                                   net seen by nextpnr        use
=========  =============  =======================================  =========================  ==========================================
ref        25 MHz         oscillator on ball A12 (PCLKT0_0)        ``clk_ref_25``             reference of PLL A and PLL B only
proc       90 MHz         PLL A CLKOP                              ``u_clock_plan.clk_proc``  aligner, detectors, repair, FFT, registers
mem        100 MHz        PLL B CLKOP                              ``u_clock_plan.clk_mem``   SDRAM controller, frame buffer
tx         125 MHz        PLL B CLKOS                              ``u_clock_plan.clk_tx``    MAC transmit, streamer, MDIO
rx         125 MHz        PHY RXC on H2 (PCLKT6_0), global buffer  ``rgmii_rxc``              MAC receive, ARP responder
adc_left   160 MHz edge,  bit clock on K4 (PCLKT7_1),              ``adc_left_dco_p``         IDDRX2F gearing, capture,
           80 MHz system  bank 7 ECLKSYNCB, CLKDIVF /2                                        chirp trigger when master
adc_right  160 MHz edge,  bit clock on K23 (PCLKT2_1),             ``adc_right_dco_p``        as adc_left
           80 MHz system  bank 2 ECLKSYNCB, CLKDIVF /2
=========  =============  =======================================  =========================  ==========================================

============  =======================  ============  ==========================  =============================
output clock  frequency and phase      source        net seen by nextpnr         use
============  =======================  ============  ==========================  =============================
tx90          125 MHz, 90° after tx    PLL B CLKOS2  ``u_clock_plan.clk_tx90``   ODDRX1F of ``rgmii_txc`` only
sdram         100 MHz, 216° after mem  PLL B CLKOS3  ``u_clock_plan.clk_sdram``  ODDRX1F of ``sdram_clk`` only
============  =======================  ============  ==========================  =============================

The LPF constrains the four input clocks with ``FREQUENCY PORT`` and the five PLL outputs with
``FREQUENCY NET``. nextpnr derives the 160 MHz edge clocks and the 80 MHz CLKDIVF outputs from
the bit-clock constraints, so the capture clocks need no constraint of their own and can keep
whatever names the capture unit gives them.

Net names
~~~~~~~~~

``shelter_rim_top`` instantiates ``clock_plan`` (``rtl/clock_plan.sv``) as ``u_clock_plan`` and
connects every output to a wire of the same name:

==============  =======================  ==========================
port            wire in shelter_rim_top  name in the LPF
==============  =======================  ==========================
``clk_proc``    ``clk_proc``             ``u_clock_plan.clk_proc``
``clk_mem``     ``clk_mem``              ``u_clock_plan.clk_mem``
``clk_tx``      ``clk_tx``               ``u_clock_plan.clk_tx``
``clk_tx90``    ``clk_tx90``             ``u_clock_plan.clk_tx90``
``clk_sdram``   ``clk_sdram``            ``u_clock_plan.clk_sdram``
``pll_a_lock``  ``pll_a_lock``           not constrained
``pll_b_lock``  ``pll_b_lock``           not constrained
==============  =======================  ==========================

After flattening nextpnr knows each clock under both names. The LPF uses the instance path, so
the constraint still applies if the top wire is renamed, but not if the instance is. An unmatched
name only draws the warning ``net '...' does not exist in design``, which the probe run treats
as a failure and the release run must as well.

PLL settings
------------

Both PLLs run their phase detectors at 25 MHz with internal feedback, so no feedback clock is
routed through the fabric. The limits used are a VCO of 400 to 800 MHz and a phase detector
input of 10 to 400 MHz (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing).

==============  ======================================  ======================================
setting         PLL A                                   PLL B
==============  ======================================  ======================================
site            upper right (``EHXPLL_UR``)             upper left (``EHXPLL_UL``)
reference path  general routing from A12                dedicated input from A12
CLKI_DIV        1                                       1
phase detector  25 MHz                                  25 MHz
FEEDBK_PATH     INT_OS                                  INT_OP
CLKFB_DIV       1                                       4
VCO             25 MHz × 1 × 18 = 450 MHz               25 MHz × 4 × 5 = 500 MHz
reset           ``~board_reset_n``, PLLRST_ENA enabled  ``~board_reset_n``, PLLRST_ENA enabled
lock            ``pll_a_lock``                          ``pll_b_lock``
==============  ======================================  ======================================

===  ======  ===  ======  ======  =========  ======================  ==============================
PLL  output  DIV  CPHASE  FPHASE  frequency  phase                   net
===  ======  ===  ======  ======  =========  ======================  ==============================
A    CLKOP   5    4       0       90 MHz     0°                      ``clk_proc``
A    CLKOS   18   17      0       25 MHz     0°                      feedback only, no net
B    CLKOP   5    4       0       100 MHz    0°                      ``clk_mem``, also the feedback
B    CLKOS   4    3       0       125 MHz    0°                      ``clk_tx``
B    CLKOS2  4    4       0       125 MHz    90° after ``clk_tx``    ``clk_tx90``
B    CLKOS3  5    7       0       100 MHz    216° after ``clk_mem``  ``clk_sdram``
===  ======  ===  ======  ======  =========  ======================  ==============================

CPHASE equal to DIV − 1 is zero phase, and each further step delays the output by one VCO period
(2.0 ns in PLL B). FPHASE adds eighths of a VCO period. Phases are only stated between outputs
of one PLL with equal dividers, which is where they are used.

PLL A cannot close its loop through CLKOP. Making 90 MHz from 25 MHz that way needs a feedback
ratio of 3.6, which forces CLKI_DIV to a multiple of 5 and the phase detector down to 5 MHz,
below its 10 MHz minimum. The 25 MHz CLKOS output closes the loop instead, with both dividers
at 1.

No ball reaches two PLLs through dedicated paths. The two top PLLs have six dedicated reference
inputs each.

===================  ===========================================================================
PLL                  dedicated reference balls in CABGA554
===================  ===========================================================================
upper left (PLL B)   A2 (GPLL), E11 and A12 (PCLK) in bank 0, C2 (GPLL), K4 and N6 in bank 7
upper right (PLL A)  A24 (GPLL), E13 and D13 (PCLK) in bank 1, C25 (GPLL), K23 and N21 in bank 2
===================  ===========================================================================

PLL B takes the dedicated path because its outputs leave the chip as TXC, RGMII data and the
SDRAM clock, where reference jitter goes straight into the external budgets. PLL A clocks only
internal logic. Its reference travels about 64 tiles of general routing from A12 to the
upper-right corner, the shortest such route from a bank-0 candidate, and the jitter this adds
must be part of the clock uncertainty used to close ``clk_proc``. Its delay does not matter,
because proc has no fixed phase to any other domain. The sites are fixed by ``BEL`` attributes
in ``clock_plan``, because nextpnr ignores ``LOCATE`` for cells other than I/O and would
otherwise place the two PLLs either way round.

Edge clocks
-----------

Each bit clock enters on the PCLK pad of its bank and drives that bank's ECLKSYNCB, whose output
is the 160 MHz edge clock of the IDDRX2F in the frame-clock and four data pads. CLKDIVF divides
it by 2 for the 80 MHz system clock of the capture domain, which is promoted to a global clock.
The 4:1 gearing turns each 320 Mb/s lane into 4 bits per 80 MHz cycle. The capture unit restarts
its edge clock (ECLKSYNCB STOP, CLKDIVF RST) and repeats word alignment under its own domain
reset. Edge clocks exist only in banks 2, 3, 6 and 7.

RGMII clocks
------------

The transmit data and TX_CTL leave through ODDRX1F on ``clk_tx``, and TXC through an ODDRX1F with
D0 = 1 and D1 = 0 on ``clk_tx90``. All six outputs share one output path, so TXC edges trail data
edges by 2.0 ns at the balls and the PHY transmit delay stays off. The PHY receive delay is on,
and RXC enters on PCLKT6_0 and a global buffer to clock the IDDRX1F of RX_CTL and RXD. Both
directions, the ADC lanes with their delay trimming, SPI, MDIO and the configuration flash are budgeted
in the external interface timing document (``io_timing.rst``).

SDRAM clock phase
-----------------

``sdram_clk`` comes from an ODDRX1F with D0 = 1 and D1 = 0 on ``clk_sdram``, which runs 216°
(6.0 ns) after ``clk_mem``. Every other SDRAM output must leave from its PIO register (an
ODDRX1F with both data inputs equal) on ``clk_mem``, and read data must be captured in the PIO
input register (IDDRX1F, rising-edge output) on ``clk_mem``. The clock and the commands then
share one output path, and their relation at the SDRAM depends only on the phase and the skew
between pins. The round trip u is the PIO clock-to-pad delay plus both board flights, less the
insertion delay of ``clk_mem`` at the capture register.

===========================================  ===========  =====================
figure                                       value        source
===========================================  ===========  =====================
T, period of ``clk_mem``                     10.0 ns
d, delay of ``clk_sdram`` after ``clk_mem``  6.0 ns       CLKOS3, 3 VCO periods
s, skew between SDRAM outputs at the SDRAM   0.5 ns       assumed
tIS and tIH of the SDRAM                     1.5, 0.8 ns  assumed (-7 grade)
tAC at CAS latency 3 and tOH of the SDRAM    5.4, 2.5 ns  assumed (-7 grade)
tSU and tH of the PIO input register         1.0, 1.0 ns  assumed
u, round trip seen by the capture register   3 to 6 ns    assumed
===========================================  ===========  =====================

Commands, addresses and write data reach the SDRAM with a setup of d − s = 5.5 ns (4.0 ns over
tIS) and a hold of T − d − s = 3.5 ns (2.7 ns over tIH).

The SDRAM samples a READ on its clock edge d after the launching ``clk_mem`` edge, and drives
the data from tAC after its third edge until tOH after its fourth. The data is captured on the
fifth ``clk_mem`` edge after the launch, with a setup margin of 5T − (d + 3T + tAC + u) − tSU =
7.6 − u and a hold margin of (d + 4T + tOH + u) − 5T − tH = u − 2.5. Every u from 2.5 to
7.6 ns is accepted, which covers the expected 3 to 6 ns with 0.5 ns to spare at the short end
and 1.6 ns at the long end. The other candidate phases fare worse:

=====  ======================  ======================
phase  command setup and hold  accepted u, fifth edge
=====  ======================  ======================
0°     −0.5, 9.5 ns            none, setup fails
90°    2.0, 7.0 ns             6.0 to 11.1 ns
180°   4.5, 4.5 ns             3.5 to 8.6 ns
216°   5.5, 3.5 ns             2.5 to 7.6 ns (chosen)
270°   7.0, 2.0 ns             1.0 to 6.1 ns
=====  ======================  ======================

The phase was chosen with the assumed figures above. ``scripts/io_timing.py`` checks it on each
routed seed with the speed-grade figures of the I/O registers and buffers from the Trellis timing
database and the routed delays from nextpnr (IDDRX1F setup and hold 0.305 and 0.197 ns, u of 3.9 to
5.4 ns on seed 2 of run g and of release run i). The SDRAM, board and clock tree figures stay assumed, and the budgets are
given in the external interface timing document (``io_timing.rst``). If the window must move,
CLKOS3_FPHASE shifts it in steps of 0.25 ns.

Resets
------

``board_reset_n`` resets both PLLs through their RST inputs and asserts every domain reset. Each
domain then has its own active-high reset, asserted asynchronously and released by a synchronizer
of at least two flops clocked in that domain (``reset_sync``). A domain whose clock has stopped
therefore stays in reset until the clock returns. ``board_reset_n`` is a clean level from a
supervisor (board assumption).

=========  =================  =================================================  ==============================================
domain     reset              asserted by                                        released at least two domain clock edges after
=========  =================  =================================================  ==============================================
proc       ``rst_proc``       board reset, ``pll_a_lock`` low                    ``pll_a_lock`` is high
mem        ``rst_mem``        board reset, ``pll_b_lock`` low                    ``pll_b_lock`` is high
tx         ``rst_tx``         board reset, ``pll_b_lock`` low                    ``pll_b_lock`` is high
rx         ``rst_rx``         board reset, receive clock lost                    the tx watchdog sees the receive clock running
adc_left   ``rst_adc_left``   board reset, side lost, retrain request from proc  the proc watchdog sees the bit clock running
adc_right  ``rst_adc_right``  board reset, side lost, retrain request from proc  the proc watchdog sees the bit clock running
=========  =================  =================================================  ==============================================

``clk_tx90`` and ``clk_sdram`` clock only ODDRX1F cells with constant data and have no reset.

The pin registers of ``chirp_trigger`` and ``frame_pulse`` have a reset of their own on each side, asserted
by a proc register when the side is not master or its pulse has run too long, and released by a
``reset_sync`` on that side's ``adc_clk`` (see the capture section of the specification).

The proc reset is not wired to the units directly. Each detector, repair engine, FFT unit, capture
side (its proc part), the aligner and the register file take their own copy of it, registered once
on ``clk_proc`` and kept apart in synthesis. The copies are ordinary flop-to-flop paths, which
nextpnr times, and each copy releases its unit's asynchronous resets on a net local to that unit.
Every unit therefore leaves reset on the same proc edge, one cycle after ``rst_proc`` falls, and
reset assertion reaches the units one proc cycle after ``rst_proc`` rises.

A whole unit released one cycle late would still see every tick after its release, because the
aligner sends its first tick only after a side has joined, thousands of cycles after any reset, so
the channel phase would not change. The hazard is a release that reaches some flops of a unit one
edge later than the rest. A counter or state machine split that way would run one count out of step
within its own unit, and one channel would then differ from the others in a way the model does not
show. The reset-release check of the routed design (see Routed checks below) excludes it by
requiring every reset pin of a unit to see the release of its copy within one proc period less a
setup allowance.

The two watchdogs count toggles of a synchronized, divided copy of the watched clock in a
PLL-clocked domain, so they keep working while the watched clock is absent.

Receive clock watchdog
~~~~~~~~~~~~~~~~~~~~~~

``clock_watchdog`` (``u_rx_watchdog`` in ``shelter_rim_top``) watches ``rgmii_rxc`` from tx. A
three-bit counter on the receive clock has no reset and starts from its power-up value, so it
counts whenever the clock runs, also while rx is held in reset. Its top bit changes on every
fourth receive edge and reaches tx through a two-flop synchronizer. tx counts its cycles since
the last change it saw and sets ``rx_clock_lost``, a flop, when 256 cycles pass without one. The
flag is ORed with the board reset into the asynchronous input of the rx ``reset_sync``, so
``rst_rx`` follows it at once. The first change after the clock returns clears the flag, and the
rx synchronizer releases ``rst_rx`` on the third receive edge after that. During ``rst_tx`` the
flag is held low and the count starts again from zero. rx then stays in reset only if its clock
is stopped, because the synchronizer needs receive edges to release.

============================================  =================================================
quantity                                      value
============================================  =================================================
toggle of the divided clock                   every 4 receive edges
quiet time that sets ``rx_clock_lost``        256 tx cycles (2.05 µs)
``rst_rx`` asserted after the last edge       2.0 to 2.1 µs (258 tx cycles, less up to three
                                              receive periods)
``rst_rx`` released after the clock returns   at most 6 receive periods and 3 tx cycles after
                                              the first edge (72 ns at 125 MHz)
slowest receive clock that never trips        1.96 MHz (four periods and one tx cycle must fit
                                              in 256 tx cycles)
============================================  =================================================

The floor lies below 2.5 MHz, the receive clock of an RGMII link at 10 Mb/s, so a PHY that has
trained to a lower rate never holds rx in reset, although the MAC only decodes 1000 Mb/s. A
receive clock slower than the floor, or one that stops for 2.1 µs or more, resets rx.
``make -C tb/watchdog`` checks these figures with the receive clock stopped 24 times at random
phases, a tx reset while it is stopped, 2 ms at 2.475 MHz and a clock at 1.8 MHz that must
trip. ``make -C tb/watchdog selftest`` takes the toggle from the lowest counter bit instead and
passes only if the testbench then fails.

Peer resets
~~~~~~~~~~~

A domain's own reset is asynchronous, but a crossing shows another domain's reset to the logic
behind it only on an edge of that logic's clock. Each side of a crossing registers its own reset
state, and the other side samples that register through a ``cdc_bit_sync`` of its own clock, which
only its own reset clears. An output of a crossing therefore changes between two edges of its
clock only when its own side is reset, and no flop that samples it can split on a peer's reset.
No port accepts a transfer while its own side is in reset.

A FIFO reset from either side ends in one clear of both pointers, made in four phases. The write
side raises a clear request at once on its own reset, and on a read reset when it sees the read
side's pending flag. The read side stops, clears its pointer and acknowledges. The write side then
clears its pointer and withdraws the request, and the read side runs again once it sees the
request gone. The write side runs again last, when the acknowledge has gone, so both pointers are
zero when the first word is accepted. Neither pointer has a reset. Each moves only by one Gray
step, from a binary count that no reset touches, or to zero in a clear while the other side is
stopped, because a reset that cleared it would move many bits while the other side runs. Words
written before a write reset can still be read until the read side has stopped, and words
accepted after a read reset until the write side has stopped are dropped by the clear.
``write_stopped`` is high while the write side is stopped for either reset, and the streamer gives
it to the packet loader as the tx reset notice (``mem_peer_reset``).

The request and acknowledge toggles of a handshake have no reset, so a reset never creates or
cancels a transfer at the far side. A transfer accepted before a source reset is delivered. One
that arrives while the destination is in reset is acknowledged and dropped, and the source holds
``source_ready`` low while ``source_peer_reset`` shows the destination's reset, so the register
copies send their value again afterwards.

The edge counts below follow from the synchronizer depths (two flops for the FIFO's pending and
acknowledge flags, three for its clear request and for the handshake's reset flags).
``make -C tb/cdc`` checks the bounds on stopping and on a transfer in flight with one edge to
spare, and a word accepted within 24 write or source cycles of both resets ending, but not the
release times themselves.

=====================================  ==============================================================
event                                  far side
=====================================  ==============================================================
FIFO write reset rises                 ``read_valid`` low from the fifth read edge at the latest
FIFO read reset rises                  no word accepted from the fourth write edge on
FIFO write reset released              read side runs about 4 write and 3 read edges later, write
                                       side about 7 write and 4 read edges later
FIFO read reset released               read side runs about 7 read and 4 write edges later, write side
                                       about 8 read and 7 write edges later
handshake destination reset rises      no transfer accepted from the fourth source edge on
handshake source reset rises           a transfer in flight reaches the destination within four
                                       destination edges, then nothing
=====================================  ==============================================================

A reset of a FIFO's write side in the few nanoseconds before a write edge can still let a word
cross whose write enable or data was already falling at that edge, because the producer's flops
and the memory write are cleared by the same asynchronous reset at slightly different times. The
pointer then steps by one, and the read side may read a stale or partly reset word before it
stops. The source of a handshake has the same exposure for its held word. Passing each accepted
word through a register cleared by the reset and then an unreset register before the memory write
and the pointer step would remove it, at the cost of two write cycles of latency on every crossing
and two data registers per FIFO, which was not done.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

=========  ======================================================================================
domain     effect of its reset alone
=========  ======================================================================================
proc       The aligner, detectors, repair engines, FFT units, SPI slave, register file and MDIO
           master restart. Every register returns to its reset value, and the copies in the other
           domains are loaded with those values once proc runs again, so streaming stops until the
           MCU sets ``CONTROL`` again. The row crossing to mem is dropped and its chirp flagged. Both
           capture sides keep running, and after release the sides are paired again at the next
           frame start. The sample index restarts, while the position of sample 0 after the chirp
           trigger and the tick latency stay the same. Frame numbers restart at 0. mem learns of
           the reset through ``u_unit_reset_sync`` and closes the frame it holds open once the
           rows staged before the reset have been handled, so no row after the reset joins it.
mem        The frame buffer restarts and runs the SDRAM initialization again. Both buffers become
           free, so the frames they held are dropped and counted. proc drops its current row and
           flags the chirp, and tx drops the packet it was loading, so no partial packet is sent.
tx         The MAC and streamer restart. A frame on the wire is cut short and fails its FCS at the
           link partner. Both packet buffers and the crossing from mem are emptied, the rest of the
           interrupted packet is discarded up to the next start mark, and mem sees the reset and
           drops the packet it was loading. The receive-clock watchdog restarts and holds rx in
           reset only if the receive clock is absent.
rx         The receive MAC and ARP responder restart. The ARP request FIFO to tx is cleared, and
           a request in flight is lost (the peer repeats it).
adc_left   That side's capture, delays and word alignment restart and its CDC FIFO is cleared.
           proc flags the side lost and substitutes zeros. The side retrains during the idle part
           of the frame and rejoins at the next frame start. If it was master, adc_right takes
           over at once. adc_right keeps running.
adc_right  As adc_left, with the sides exchanged.
=========  ======================================================================================

Unit behaviour
~~~~~~~~~~~~~~

The registers each reset clears, what the ports present during reset and the first transfer
accepted after release are given in the unit sections of the specification (capture, detector,
repair engine, FFT unit, frame buffer, streamer and registers). The top-level testbench resets
each domain alone in mid-traffic (PLL A and PLL B losing lock, the receive clock and each bit clock
stopping) and makes an SPI access in the first cycle after each release.

Clock crossings
---------------

Every signal that crosses between domains goes through one of the synchronizers below, and every
bound is checked on the routed design (see "Routed checks"). The first flop of each synchronizer
samples a single register of the source domain. A level made by logic, such as the stream enable
(value and valid of the tx register copy) or the master select (aligner mode and master side), is
registered in its own domain first, because logic of several registers can glitch when two of them
change in one cycle.

For Gray-coded FIFO pointers the bound is the smaller of the two clock periods. Below one
destination period the destination samples at most one pointer step at a time, and below one
source period two successive steps cannot overlap in flight and show a code that is not adjacent.
The same bound holds for the read pointer on its way back to the write side. For request and
acknowledge pairs the payload is held from the request until the acknowledge returns and is
sampled at least two destination edges after the request toggles, so the request and the held bits
must arrive within one destination period of each other. Single bits, toggles and levels alike,
must arrive within one destination period, which keeps the watchdog latency as counted. The
periods are 11.1 ns (proc), 10.0 ns (mem), 8.0 ns (tx and rx) and 12.5 ns (adc_left and adc_right).

.. list-table::
   :header-rows: 1
   :widths: 8 8 22 18 26 18

   * - From
     - To
     - What
     - Synchronizer
     - Instance
     - Bound
   * - adc_left
     - proc
     - samples, counter, marks
     - async FIFO, 16 deep, Gray pointers
     - ``u_capture_left.words``
     - 11.1 ns, both pointers
   * - adc_right
     - proc
     - samples, counter, marks
     - async FIFO, 16 deep, Gray pointers
     - ``u_capture_right.words``
     - 11.1 ns, both pointers
   * - proc
     - adc_left
     - delays, alignment, sequencer
     - register copy, request and acknowledge
     - ``u_registers.adc_left_copy.transfer``
     - 12.5 ns, ack 11.1 ns
   * - proc
     - adc_right
     - delays, alignment, sequencer
     - register copy, request and acknowledge
     - ``u_registers.adc_right_copy.transfer``
     - 12.5 ns, ack 11.1 ns
   * - proc
     - adc_left, adc_right
     - chirp load (count, position, chirp)
     - request and acknowledge
     - ``u_capture_left.load_transfer``, ``u_capture_right.load_transfer``
     - 12.5 ns, ack 11.1 ns
   * - proc
     - adc_left, adc_right
     - master select
     - two flops
     - ``u_capture_left.master_sync``, ``u_capture_right.master_sync``
     - 12.5 ns
   * - adc_left, adc_right
     - proc
     - chirp trigger and frame pulse of the capture, for the pulse limit
     - two flops
     - ``u_trigger_left.pulse_sync``, ``u_trigger_right.pulse_sync``
     - 11.1 ns
   * - proc
     - adc_left, adc_right
     - clear of the trigger and frame pulse pin registers
     - asynchronous assert, synchronized release
     - ``u_trigger_left.clear_sync``, ``u_trigger_right.clear_sync``
     - none
   * - adc_left, adc_right
     - proc
     - bit clock alive, pattern locked
     - toggle and level, two flops, watchdog
     - ``u_capture_left.status_sync``, ``u_capture_right.status_sync``
     - 11.1 ns
   * - proc
     - mem
     - bins and metadata
     - async FIFO, Gray pointers
     - ``g_unit[0].u_row_fifo``, ``g_unit[1].u_row_fifo``
     - 10.0 ns, both pointers
   * - mem
     - proc
     - frames-dropped counter
     - request and acknowledge, value offered
     - ``u_frames_dropped_sync.u_handshake``
     - 11.1 ns, ack 10.0 ns
   * - mem
     - proc
     - state of both frame buffers, 4 bits as one value
     - request and acknowledge, value offered
     - ``u_buffer_state_sync.u_handshake``
     - 11.1 ns, ack 10.0 ns
   * - tx
     - proc
     - packets-sent, ARP-reply and discarded-packet counters
     - request and acknowledge, value offered
     - ``u_packets_sent_sync.u_handshake``, ``u_arp_replies_sync.u_handshake``,
       ``u_packets_discarded_sync.u_handshake``
     - 11.1 ns, ack 8.0 ns
   * - rx
     - proc
     - receive-dropped and FCS-error counters
     - request and acknowledge, value offered
     - ``u_rx_dropped_sync.u_handshake``, ``u_rx_fcs_errors_sync.u_handshake``
     - 11.1 ns, ack 8.0 ns
   * - rx
     - proc
     - link up
     - two flops
     - ``u_link_sync``
     - 11.1 ns
   * - tx
     - mem
     - stream enable of the tx register copy
     - two flops
     - ``u_stream_sync``
     - 10.0 ns
   * - proc
     - mem
     - proc reset of each row FIFO's write side, as a notice to the frame buffer
     - two flops
     - ``u_unit_reset_sync``
     - 10.0 ns
   * - tx
     - mem
     - tx reset seen by the packet loader, the packet crossing's ``write_stopped``
     - two flops (the crossing's pending and acknowledge flags)
     - ``u_streamer.core.packet_crossing.write_sees_read``
     - 10.0 ns
   * - mem
     - tx
     - packet data
     - async FIFO, Gray pointers
     - ``u_streamer.core.packet_crossing``
     - 8.0 ns, both pointers
   * - rx
     - tx
     - ARP request
     - async FIFO, Gray pointers
     - ``u_streamer.core.request_crossing``
     - 8.0 ns, both pointers
   * - rx
     - tx
     - receive clock alive
     - toggle, two flops, watchdog
     - ``u_rx_watchdog.toggle_sync``
     - 8.0 ns
   * - proc
     - tx
     - register copies
     - request and acknowledge
     - ``u_registers.tx_copy.transfer``
     - 8.0 ns, ack 11.1 ns
   * - proc
     - rx
     - register copies
     - request and acknowledge
     - ``u_registers.rx_copy.transfer``
     - 8.0 ns, ack 11.1 ns
   * - proc
     - mem
     - frame ends (frame and last active chirp of the last two frames)
     - request and acknowledge
     - ``u_mem_frame_ends.transfer``
     - 10.0 ns, ack 11.1 ns
   * - write side
     - read side
     - clear request of every FIFO
     - three flops
     - ``*.read_sees_write``
     - read period
   * - read side
     - write side
     - pending read reset and acknowledge of every FIFO
     - two flops each
     - ``*.write_sees_read``
     - write period
   * - source, destination
     - destination, source
     - reset flag of each side of every handshake
     - three flops
     - ``*.destination_sees_source``, ``*.source_sees_destination``
     - destination period
   * - any
     - any
     - PLL lock, board reset, receive clock lost, capture retrain request
     - asynchronous assert, synchronized release
     - every ``reset_sync``
     - none

The FIFO storage needs no bound of its own. A word is written at least two destination edges
before the pointer that exposes it reaches the read side, and the read path from the read
pointer to the output register lies within the destination domain, where nextpnr times it.

Routed checks
-------------

nextpnr times every path within one clock, but it neither bounds a crossing nor times the release
of an asynchronous reset. Two scripts do both on the routed design of one seed, and
``make routed-checks`` runs them on every seed of ``PNR_OUT``::

   scripts/check_crossings.py RUN_FOLDER SEED [--netlist NETLIST] [--details FILE]
   scripts/check_reset_release.py RUN_FOLDER SEED [--netlist NETLIST] [--details FILE]

They read ``routed_SEED.json`` (``--write``), ``report_SEED.json`` (``--report`` with
``--detailed-timing-report``) and the synthesized netlist that was placed and routed, by default
``RUN_FOLDER/design.json``. ``make routed-checks`` falls back to
``build/synth/shelter_rim_top.json`` when the run folder holds no netlist. Each script prints one
line per item and a final ``N passed, N failed``, writes one line per path to the details file and
exits non-zero on any failure. A missing or unreadable file, a missing report section, an unparsed
report entry, a crossing pin without an arrival in the report and a netlist whose flops differ from
the routed ones are failures.

The routed netlist gives the structure: which flop feeds which, through which combinational cells
and on which clock. The report gives the delays. For every timing endpoint and pair of launching
and capturing clocks it lists the earliest and latest arrival after the launching edge, clock to
output, logic and routing included, but not which clock launched it. A pin reached from one
launching clock has exactly that clock's arrival. A pin reached from several gets the hull of its
entries, which can only widen a bound, and the details file marks it. Instance names come from the
synthesized netlist, which keeps every name of a flop's output. The instance whose module is that of
the flop's source line is taken, a register name of that line first. A flop left without such a
name takes the instance of the synchronizer flop that drives it or that it drives, and a RAM read
register, which has no source line, the FIFO instance of its RAM.

Crossings
~~~~~~~~~

A crossing is a flop pin (data, clock enable, or a synchronous reset) reached through
combinational cells from a flop, a distributed RAM, a block RAM or a hard-block register on
another clock, or an asynchronous reset pin reached from another clock. Pads and PLL outputs launch
no crossing. Each crossing is grouped by the instance of its capturing flop and by its pair of
clocks, and bounded by its kind:

=============================================  =================================  ==========================
kind                                           measured                           bound
=============================================  =================================  ==========================
Gray pointer, ``cdc_async_fifo``               latest arrival of any bit less     smaller of the two periods
                                               the earliest arrival of any bit
request and held bits, ``cdc_handshake``       the same, over request and data    destination period
acknowledge, ``cdc_handshake``                 latest arrival                     destination period
single bits, ``cdc_bit_sync``, ``cdc_pulse``   latest arrival                     destination period
FIFO storage in distributed RAM                not timed by nextpnr               none
asynchronous reset into a ``reset_sync``       latest arrival, listed             none
synchronizer flop pairs                        latest arrival at the second flop  20% of its period
=============================================  =================================  ==========================

A synchronizer pair is a first flop of a crossing, or any flop of a ``reset_sync``, and a flop of
the same instance and clock that takes its output directly. The first flop then keeps at least 80%
of a period, less its clock to output and the setup of the second flop, to settle. The documents at
hand publish no metastability constants for this device, so no MTBF is computed. Every Gray
pointer bit, single bit and acknowledge must have such a second flop.

The placer treats a synchronizer pair as an ordinary path with a whole period of slack and put the
two flops up to 3.3 ns apart in run c. ``scripts/pre_route.py``, which nextpnr runs after placement,
therefore places the flops of every synchronizer in one tile. It finds a pair as a flop fed directly
by a flop of the same clock whose own data comes from a flop of another clock, directly or through one
LUT, or as two stages of a ``reset_sync``. Pairs that share a flop form one synchronizer, so the three
stages of a ``reset_sync`` go together. The later flops are first moved into free flop sites of the
first flop's tile, where nextpnr accepts a site only when its slice shares the clock and reset. When
the tile has too few such sites, the whole synchronizer moves to the nearest tile that takes all of
its flops. That lengthens the crossing into the first flop, bounded by a clock period as above,
and the path out of the last flop, which nextpnr times in its own clock. A first flop that takes its data on DI from a LUT of its own slice is not moved. A synchronizer that still
spans two tiles ends the run with exit status 1, so the seed counts as failed. The script prints one
line per seed with the synchronizers already in one tile, those pulled together, those moved whole and
those left apart (``PRE_ROUTE_STOP=1`` ends the run after that line and the placement file, before
routing).

A synchronizer pair fails when the first flop's data, clock enable or synchronous reset pins reach
more than one flop, RAM or pad, through any logic. A LUT that only buffers or inverts one register
counts as one source.

A crossing is a failure when its capturing flop is not in an instance of ``cdc_async_fifo``,
``cdc_handshake``, ``cdc_bit_sync`` or ``cdc_pulse``, when a FIFO or handshake flop is fed from
outside its own instance, when a FIFO flop is fed from both storage and flops, when it enters a
hard block, and when an asynchronous reset from another clock reaches a flop outside a
``reset_sync``.

Reset release
~~~~~~~~~~~~~

Every flop that drives asynchronous reset pins of flops on its own clock, through combinational
cells, heads a reset network: the output of a ``reset_sync`` or a registered copy of it. For every
reset pin of the network the latest arrival after the clock edge that releases the reset must be
at most one period of that clock less 1.0 ns. The allowance covers the LSR setup of 0.287 ns
(Trellis timing database, speed grade 8, ``SLOGICB``), the clock skew between the reset flop and the
far flops, which the report does not give, and the recovery time, which is not published. A flop
with an asynchronous reset that no flop of its own clock releases, other than the stages of a
``reset_sync``, is a failure, and so is a clock whose flops have asynchronous resets but no reset
network.

Reset assertion
~~~~~~~~~~~~~~~

A peer's reset may change a flop that other flops of its own domain sample only on an edge of that
domain's clock, for example through a synchronizer that also asserts on that clock.
``scripts/check_reset_domains.py`` checks this on the synthesized netlist, in CI after synthesis and
in the release. It lists every flop whose asynchronous clear or preset is reached from a flop of
another clock domain, through logic and through the asynchronous resets of flops of its own domain,
and whose output reaches the data, enable or synchronous reset input of a flop of its own domain
that has no asynchronous reset from that peer. A domain's own reset from the table in Resets is no
peer, because the whole domain restarts under it, and neither are pads and PLL lock outputs. RAM
ports and multiplier registers are not counted among the sampling flops. The check fails on any
listed flop and on a flop whose clock it cannot trace to a port, a PLL or a CLKDIVF.
``tests/test_reset_domains.py`` runs it on the two small designs in ``tests/cases/reset_domains/``,
and ``runs/reset-domain-check.md`` gives its listing.

Not checked
~~~~~~~~~~~

The arrivals start at the clock pin of the launching flop, so skew between the clock arrivals of
two flops is not in any figure. The write of a distributed-RAM FIFO into its read register is not
timed by nextpnr and is listed without a bound. Paths from pads, PLL lock outputs and the board
reset are asynchronous by design and are not bounded, and reset assertion is not timed. Only flop
reset pins are followed. In this design the resets of block RAMs and multipliers are tied off, and
the I/O registers take two: the RGMII transmit registers release from ``rst_tx``, unchecked, and the
ADC gearing and its clock divider release from a proc flop while the edge clock is stopped (see the
capture section of the specification), which is a crossing on purpose and is not reported.

``tests/test_routed_checks.py`` runs both scripts on the hand-written excerpts in
``tests/cases/routed/`` and on doctored copies of them, each of which must fail. Results are in
``runs/routed-checks.md``. The checks first ran on a routed full design in run c
(``runs/full-pnr-run-c.md``).
