SPI registers
~~~~~~~~~~~~~

``spi_registers`` runs in proc. It samples the SPI pins on the proc clock, holds the register file of
the "Registers" section of the interface document, and hands the settings to the units that use them.
The proc units read ``proc_settings``, which changes only at the first tick of a frame. Every other domain
gets its own copy through a ``cdc_register_copy``, so a unit never sees a register change except through
a completed request and acknowledge. The block also drives the MCU interrupt, the status LEDs, the MDIO
master's command inputs, the reboot pulse and the configuration flash.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``, ``reset``
     - in
     - proc
     - proc clock and reset, active high, asserted asynchronously, released synchronously
   * - ``spi_sck``, ``spi_mosi``, ``spi_cs_n``
     - in
     - async
     - SPI pins, synchronized inside
   * - ``spi_miso``
     - out
     - proc
     - register read data, low outside read data bits
   * - ``frame_start``
     - in
     - proc
     - pipeline tick of chirp 0, ``proc_settings`` takes the register values in its cycle
   * - ``proc_settings``
     - out
     - proc
     - ``proc_settings_t``, the settings set of the chirp entering the detectors
   * - ``next_settings``
     - out
     - proc
     - ``proc_settings_t``, the register values that ``proc_settings`` takes at the next ``frame_start``
   * - ``proc_sequencer``
     - out
     - proc
     - ``adc_settings_t``, sequencer settings for the fallback timebase, delay fields zero
   * - ``adc_left_clk``, ``adc_left_reset``
     - in
     - adc_left
     - destination clock and reset of the left capture copy
   * - ``adc_left_settings``, ``adc_left_settings_valid``
     - out
     - adc_left
     - ``adc_settings_t`` copy and its valid flag
   * - ``adc_right_*``
     - 
     - adc_right
     - the same for the right side
   * - ``tx_clk``, ``tx_reset``, ``tx_settings``, ``tx_settings_valid``
     - in, in, out, out
     - tx
     - ``tx_settings_t`` copy
   * - ``rx_clk``, ``rx_reset``, ``rx_settings``, ``rx_settings_valid``
     - in, in, out, out
     - rx
     - ``rx_settings_t`` copy
   * - ``pll_locked[1:0]``, ``link_up``, ``phy_int_n``
     - in
     - async
     - PLL A and B lock, link status, PHY interrupt, synchronized inside
   * - ``side_status[2:0]``, ``capture_status[31:0]``
     - in
     - proc
     - side status of the tick record, alignment state of both sides and the measured side offset
   * - ``buffer_state[3:0]``
     - in
     - proc
     - state of both frame buffers, already crossed into proc
   * - ``frames_dropped`` to ``right_loss_events``, ``packets_discarded``, ``rx_fcs_errors``
     - in
     - proc
     - 32-bit counters, already in proc
   * - ``left_misaligned_events``, ``right_misaligned_events``, ``handovers``
     - in
     - proc
     - the aligner's 16-bit saturating counters
   * - ``fft_overrun[1:0]``
     - in
     - proc
     - overrun pulses of both FFT units, counted into ``FFT_OVERRUNS``
   * - ``mdio_start``, ``mdio_read``, ``mdio_phy_address[4:0]``, ``mdio_register_address[4:0]``,
       ``mdio_write_data[15:0]``
     - out
     - proc
     - command inputs of ``mdio_master``, ``mdio_start`` is a one-cycle pulse
   * - ``mdio_busy``, ``mdio_read_data[15:0]``
     - in
     - proc
     - status outputs of ``mdio_master``
   * - ``phy_reset_n``, ``mcu_irq``, ``led[3:0]``, ``reboot_n``
     - out
     - proc
     - board outputs, registered
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - proc
     - configuration flash pins of ``flash_access``, whose clock leaves through USRMCLK

The settings structures ``adc_settings_t``, ``tx_settings_t`` and ``rx_settings_t`` and the register
addresses are declared in ``rtl/spi_register_pkg.sv``.

SPI slave
^^^^^^^^^

SCK, MOSI and CS_N each pass a two-flop synchronizer. A rising SCK edge is detected when the second
stage is high and was low one cycle earlier, and the MOSI bit is taken from the second stage in that
same cycle, so MOSI and SCK are sampled by the same proc edge. The slave counts the rising edges of a
frame while CS_N is low and goes back to bit 0 as soon as CS_N is seen high.

The eighth edge completes the command byte. In a read frame the addressed register is read in that cycle
and its bit 31 is driven on MISO at the next proc edge. Every later rising edge shifts the next bit out
in the same way, so MISO changes two to three proc cycles after each sampling edge and stays stable for
the rest of the SCK period. After bit 0 has been sampled on the fortieth edge MISO returns low. In a write
frame the fortieth edge writes the register, and the write strobe reaches the register file one proc cycle
later. Edges after the fortieth are ignored, so a longer frame writes once. A frame with fewer than forty
edges has no effect.

MISO timing budget at SCK = 10 MHz, measured at the MCU pins from the rising SCK edge on which the MCU
samples the previous bit. Figures marked (assumed) are board and routing assumptions, not results of a
run.

The budget of the routed image, with nextpnr's pad delays and the speed grade figures in place of
some of the assumptions here, is in the external interface timing document (``doc/io_timing.rst``),
filled by ``scripts/io_timing.py`` on the committed seed of a release run.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Minimum
     - Maximum
   * - SCK trace, MCU to FPGA ball (assumed)
     - 1.0 ns
     - 1.0 ns
   * - ball to first synchronizer flop (assumed)
     - 1.0 ns
     - 3.0 ns
   * - synchronizer, edge detect and MISO register, 2 to 3 proc cycles of 11.1 ns
     - 22.2 ns
     - 33.3 ns
   * - MISO register to FPGA ball (assumed)
     - 4.0 ns
     - 8.0 ns
   * - MISO trace, FPGA ball to MCU (assumed)
     - 1.0 ns
     - 1.0 ns
   * - MISO change after the SCK edge
     - 29.2 ns
     - 46.3 ns

The next sampling edge follows 100 ns later, which leaves 53.7 ns of setup, and the MCU sees 29.2 ns of
hold. The slave therefore guarantees at least 50 ns of setup and 25 ns of hold at 10 MHz. Setup grows
by the extra SCK period at lower rates, and hold does not depend on the rate. The testbench drives the pins
through random delays inside the assumed ranges and checks both figures on every sampled bit.

The master must keep to the following limits at the FPGA balls. They follow from one proc cycle of
sampling uncertainty plus 2 ns of skew between the input paths.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Limit
   * - SCK period
     - at least 100 ns
   * - SCK high and low time
     - at least 20 ns each
   * - MOSI setup before and hold after the rising SCK edge
     - at least 5 ns and 15 ns
   * - CS_N low before the first rising SCK edge
     - at least 20 ns
   * - last rising SCK edge before CS_N high
     - at least 20 ns
   * - CS_N high between frames
     - at least 50 ns

Register file
^^^^^^^^^^^^^

Writes take effect in the proc register one cycle after the write strobe. A field with a stated range
is limited to that range when it is written, and reads back the limited value. Unlisted bits and unlisted
addresses read zero. The read multiplexer is combinational on the address, so a read returns the value
that the register holds when the eighth edge is detected.

``proc_settings`` is loaded from the register file in the cycle of ``frame_start`` and held for the
frame. A write in the same cycle reaches it at the next frame. The detectors take it one cycle after each
tick. The top level passes it on at every tick to a repair copy and from there to a transform copy, which
the engines and the FFT units take one cycle after their ticks, so every stage of a chirp works with the
set of that chirp, as the "Settings boundaries" section of the interface document requires.

Every channel holds its own registers of the detection set and the repair set, loaded in the same cycles
and from the same values as ``proc_settings`` (from ``next_settings``, the set the register file would
load) and the repair copy, so they always hold the same values. Their clamps are then built per channel
and stay next to the unit, where one shared register let synthesis merge the clamps of all eight units
into logic that crossed the die (run c, ``runs/full-pnr-run-c.md``).

The address registers write a staged network set, which is read back. A write to ``NETWORK_UPDATE``
with bit 0 set copies it into the active set that feeds the tx and rx copies.

``proc_sequencer`` is the registered sequencer group (acquire, chirp count, first sample, effective frame
period) for the fallback timebase in proc, with the same values that the capture copies carry.

Register copies
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Copy
     - Destination
     - Width
     - Contents
     - Taken over by the unit
   * - ``adc_left``
     - adc_left
     - 60
     - ``CONTROL.acquire``, ``FRAME_CONFIG``, ``FIRST_SAMPLE``, effective frame period,
       ``CAPTURE_DELAY_LEFT``
     - at the next frame start
   * - ``adc_right``
     - adc_right
     - 60
     - the same with ``CAPTURE_DELAY_RIGHT``
     - at the next frame start
   * - ``tx``
     - tx
     - 209
     - ``CONTROL.stream``, the active network set (both MAC addresses, both IP addresses, ``UDP_PORTS``),
       ``PACKET_INTERVAL``
     - between packets
   * - ``rx``
     - rx
     - 80
     - source MAC and source IP address of the active network set
     - between received frames

The effective frame period is the larger of ``FRAME_PERIOD`` and ``FRAME_CONFIG`` + 1, so the copies
never carry a frame shorter than its active part.

The source side registers the group value every cycle and marks it changed when the new value differs
from the registered one. A changed value, or any value while a resend is due, is offered to a
``cdc_handshake``, and the destination loads it as a whole with ``copy_update``. A resend is due after
the source leaves reset and while the destination's reset is seen in proc, so a destination that has been
reset always receives the current value again, including a value whose transfer was cut off by its reset.
``source_pending`` stays high from a change until the transfer that carries it has been acknowledged, and
``STATUS`` bit 6 is the OR of the four. A written value reaches its copy within 7 proc cycles plus 8
destination cycles, under 200 ns for every destination.

``copy_valid`` is low from a destination reset until the first copy after it arrives, and the unit holds
itself idle meanwhile. A proc reset alone does not clear any copy. The units keep working with the old
values until proc leaves reset and sends the reset values, which then take effect like any other change.

Interrupts and LEDs
^^^^^^^^^^^^^^^^^^^

Each interrupt source sets its bit of ``IRQ_STATUS``, which stays set until the MCU writes a one to it.
``mcu_irq`` is active high and registered, and it is high while any bit of ``IRQ_STATUS`` is set whose
``IRQ_ENABLE`` bit is set. A counter source fires when the low byte of its counter changes.

.. list-table::
   :header-rows: 1

   * - Bit
     - Source
   * - 0
     - ``LEFT_LOSS_EVENTS`` or ``RIGHT_LOSS_EVENTS`` changed
   * - 1
     - ``FRAMES_DROPPED`` changed
   * - 2
     - ``DEADLINE_HITS`` changed
   * - 3
     - an MDIO transaction finished (``mdio_busy`` fell)
   * - 4
     - ``phy_int_n`` is low (level, sets the bit again after a clear while the PHY holds it low)
   * - 5
     - PLL B lost lock

.. list-table::
   :header-rows: 1

   * - LED
     - Lit while
   * - ``led[0]``
     - proc runs, toggles every 2\ :sup:`26` proc cycles (0.75 s)
   * - ``led[1]``
     - ``CONTROL.acquire`` is set and at least one side is present
   * - ``led[2]``
     - ``CONTROL.stream`` is set and the link is up
   * - ``led[3]``
     - ``mcu_irq`` is high

The LEDs are active high. A proc reset darkens the LEDs, drops ``mcu_irq`` and ends a reboot pulse from the
first proc edge after ``rst_proc`` rises. While ``clk_proc`` is stopped (board reset, PLL A unlocked) these
outputs keep their last values.

MDIO
^^^^

A write to ``MDIO_COMMAND`` while the MDIO master is idle stores the read flag, the PHY and register
addresses and the write data on the ``mdio_*`` outputs, and if bit 31 is set pulses ``mdio_start`` for
one cycle. The fields stay on the outputs until the next accepted write, so they are stable for the whole
transaction. ``MDIO_STATUS`` shows ``mdio_busy`` (also in the cycle of the start pulse) and the
master's ``mdio_read_data``. ``PHY_CONTROL`` bit 0 holds ``phy_reset_n`` low. A proc reset clears it, so a
proc reset never resets the PHY.

Configuration flash
^^^^^^^^^^^^^^^^^^^

``flash_access`` holds ``FLASH_CONTROL`` and ``FLASH_DATA`` and shifts their bytes to the flash in the
protocol of the interface document. The flash clock is a register that reaches the configuration clock
pin through the USRMCLK primitive, because that pin has no user I/O cell. ``USRMCLKTS`` comes from a
register that is high in reset and low from the first cycle after it, since the vendor's configuration
guide does not allow a constant there. The pin is therefore released while proc is in reset.

A transfer starts in the cycle after the write strobe. Each bit takes eight proc cycles. MOSI and the
falling clock edge leave on the same proc edge, and the clock rises four cycles later, so MOSI has
44.4 ns of setup and of hold at the register outputs. The clock is low between transfers, and
``flash_cs_n`` follows the select bit one cycle after the register changes. MISO is registered on every
proc edge, and the bit shifted in at the end of a bit is the one registered seven cycles (77.8 ns) after
the proc edge that lowered the clock and so made the flash drive it.

The budgets below are measured from that proc edge. Figures marked (assumed) are board, package and
flash assumptions. Out of context nextpnr routes the clock register to the USRMCLK site in 4.1 to
4.9 ns, but it does not time the configuration pin behind it.

The budget of the routed image, with nextpnr's pad delays and the speed grade figures in place of
some of the assumptions here, is in the external interface timing document (``doc/io_timing.rst``),
filled by ``scripts/io_timing.py`` on the committed seed of a release run.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Minimum
     - Maximum
   * - clock register through USRMCLK to the flash (assumed)
     - 3.0 ns
     - 10.0 ns
   * - flash output change after its clock falls, hold to valid (assumed)
     - 0.0 ns
     - 8.0 ns
   * - MISO trace and ball to the MISO register (assumed)
     - 2.0 ns
     - 4.0 ns
   * - MISO change at the register
     - 5.0 ns
     - 22.0 ns

The bit is registered at 77.8 ns, which leaves 55.8 ns of setup. The next change comes at least
88.9 + 5.0 = 93.9 ns after the proc edge, 16.1 ns after the bit was taken. MOSI and ``flash_cs_n`` reach
the flash 5.0 to 9.0 ns after their registers (assumed), so MOSI has at least 44.4 + 3.0 − 9.0 = 38.4 ns
of setup before the rising clock edge at the flash and 44.4 + 5.0 − 10.0 = 39.4 ns of hold after it,
against the 2 ns and 5 ns that the flash model requires. The testbench draws the clock, MOSI, chip select
and MISO delays at random from these ranges, with the flash output at its 8 ns maximum.

The flash is assumed to be a 128 Mbit SPI NOR part with 3-byte addresses, 256-byte pages, 4 KiB
sectors and 64 KiB blocks, which answers read identification (0x9F), read (0x03), write enable (0x06),
page program (0x02), sector erase (0x20), block erase (0xD8) and read status (0x05) at 11.25 MHz and
plain reads at the 19.4 MHz of the configuration load (board assumption, marked). The
testbench model answers these commands, enforces the write enable latch and the busy time of program
and erase, and checks the clock, select and data timing at its pins.

A proc reset clears both registers, raises ``flash_cs_n`` and stops the clock at once. A byte cut off
this way ends the flash command without effect if it was a program or erase.

Reboot
^^^^^^

A write of 0xB007_B007 to ``REBOOT`` makes ``reboot_control`` pull ``reboot_n`` low for 65,536 proc
cycles (728 µs). A second key during the pulse restarts the count, any other value is ignored, and a proc
reset ends the pulse. The board routes ``reboot_n`` to PROGRAMN (board assumption), so the pulse makes
the FPGA load its configuration again from the flash. Which image then loads is described under
"Dual boot".

Dual boot
^^^^^^^^^

The configuration flash holds the primary image at address 0, the golden image at 0x400000, a
second copy of the primary at 0x800000 and, in the last 256 bytes, a jump record that names the
golden image. ``scripts/multiboot.sh`` builds the flash image from the textual configurations that
nextpnr-ecp5 writes for the two designs::

   scripts/multiboot.sh GOLDEN.config PRIMARY.config build/release/COMMIT/flash.bin

The script packs both with ecppack and combines them with ``ecpmulti --golden --goldenaddr
0x400000``, which writes into each image the address of the image that a reconfiguration through
PROGRAMN loads next, and adds the jump record. The installed ecpmulti places the golden image
second, after the first input, and accepts ``--golden`` only next to two inputs or more (with one
it stops on ``std::out_of_range``). The primary is therefore given twice, and its second copy is
the image that the golden one names as next. The script then runs
``scripts/check_flash_image.py`` on the result and fails with it.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Next image
   * - 0x000000
     - 256 bytes of 0xFF, then the primary image
     - 0x400000
   * - 0x400000
     - 256 bytes of 0xFF, then the golden image
     - 0x800000
   * - 0x800000
     - 256 bytes of 0xFF, then the primary image again
     - 0x000000
   * - 0xFFFF00
     - jump record: 16 bytes of 0xFF, preamble, control register 0, JUMP with a flash read (0x03)
       from 0x400000
     -
   * - elsewhere
     - erased
     -

An image of this device is 1,927,725 bytes, and every EBR with initial contents adds 2,318 bytes, so
with all 208 EBRs an image is at most 2,409,869 bytes. Each 4 MiB slot holds it, and the copy at
0x800000 ends below 0xA4C68D, far below the jump record. ecpmulti writes every image again
uncompressed and with plain SPI reads, and it keeps only the master clock setting of ecppack. The
script packs with a master clock of 19.4 MHz, so a load takes 0.8 to 1.0 s. The two primary slots
differ in their next-image address and so in their CRCs, and each must be programmed from its own
range of the flash image.

.. list-table::
   :header-rows: 1

   * - Event
     - Image loaded
   * - power-up
     - primary, from address 0
   * - power-up, primary at address 0 fails its load (device assumption)
     - golden, from 0x400000 through the jump record
   * - ``REBOOT`` written while the primary from address 0 runs
     - golden, from 0x400000
   * - ``REBOOT`` written while the golden image runs
     - primary copy, from 0x800000
   * - ``REBOOT`` written while the primary copy runs
     - primary, from address 0

The MCU tells the images apart by ``VERSION``, which therefore differs between them. A field update
is made in this order:

1. With either image running, erase the slot at address 0 (one 64 KiB block erase per 64 KiB of
   image) and program it page by page from the first 4 MiB of the flash image, reading the status
   after every erase and page until bit 0 clears.
2. Read the slot back through ``FLASH_DATA`` and compare it with the flash image.
3. Program and read back the slot at 0x800000 in the same way, from the third 4 MiB of the flash
   image.
4. With the flash idle and in its power-up mode (3-byte addresses, not powered down), write
   ``REBOOT`` from the golden image, which loads the new copy at 0x800000. Every later power-up
   loads the new primary at address 0. From the primary at address 0 the first ``REBOOT`` loads the
   golden image.

The update never writes the golden slot or the last 64 KiB block. The design does not guard them.
The golden slot lies between the two primary slots, so only a flash that protects single blocks can
lock it (flash assumption, marked). A slot cut off in step 1 leaves the slot at 0x800000 and the
golden image intact, and a slot cut off in step 3 leaves the new primary at address 0. ``REBOOT``
must not be written while the flash programs or erases, because the load would then read a busy
flash.

What the build shows and what it assumes
""""""""""""""""""""""""""""""""""""""""

``scripts/check_flash_image.py`` parses the flash image as the device would read it and fails on
any difference from the layout above. It finds every bitstream after its 256 bytes of padding,
walks its commands from the preamble to DONE with every frame CRC, and checks the device ID, the
multiboot flag (bit 20 of control register 0), the frame count and the next-image address, which it
reads from the BOOTADDR bits of the configuration frames. It decodes the jump record in the last 256
bytes and checks its flash read command and that its target holds the golden image, and it compares
every frame and EBR word of each slot with the bitstream packed from that slot's configuration,
apart from the BOOTADDR bits. The record format follows the Project Trellis documentation (Bitstream
format: Basic Structure, Control Commands and Configuration Data), the JUMP record follows
``Bitstream::generate_jump`` in Project Trellis, and its place at the top of the flash follows the
ecpmulti change that added ``--golden`` (Project Trellis pull request 244). The BOOTADDR bit
positions come from the Trellis database installed with the tools (tile ``EFB1_PICB1``).
``tests/test_flash_image.py`` builds a flash image from two small designs and shows the check
failing on an image made without ``--golden``, a jump to another address, a corrupted frame, a
truncated image, primary contents in the golden slot and a missing database
(``runs/dual-boot-image.md``).

The behaviour of the device itself is assumed, not shown. That a failed load from address 0 ends
in a load of the golden image through the jump record, and that ``REBOOT`` loads the next-image
address of the running image, follows from how ecpmulti lays the flash out. The Lattice documents
that describe this were not available here, and neither can be shown without a board. Both are to
be confirmed on the first board, the fall-back with a primary slot whose last sector is erased.

Proc reset
^^^^^^^^^^

A proc reset puts every register at its reset value, clears ``IRQ_STATUS`` and the pending copies, ends
a reboot pulse and releases the PHY reset, from the first proc edge after ``rst_proc`` rises. A frame counts only if all forty of its rising edges are
detected after the reset has ended. A frame cut by the reset therefore shows fewer than forty edges and
has no effect, and a frame that starts in the first proc cycle after the reset is taken normally. The
synchronizer's CS_N stage leaves reset high so that it does not have to wait for a deselect. Read data of
a frame cut by a reset is undefined. After the reset, every copy resends its reset value, as described
under "Register copies".

Clock-crossing library
~~~~~~~~~~~~~~~~~~~~~~

Every crossing between clock domains uses one of the modules below. Each domain reset is the output of a
``reset_sync`` in that domain, asserted asynchronously and released three flops later. A crossing that
has to know the other side's reset sees it through a ``reset_sync`` of its own, which asserts at once and
releases after three flops of the observing clock.

.. list-table::
   :header-rows: 1

   * - Module
     - Parameters
     - Use
   * - ``reset_sync``
     - none
     - ``clk``, ``async_reset`` in, ``reset`` out, all active high
   * - ``cdc_bit_sync``
     - ``WIDTH``, ``STAGES`` (2), ``RESET_VALUE``
     - independent bits and slow levels, never a multi-bit value
   * - ``cdc_pulse``
     - none
     - single events, toggle based
   * - ``cdc_handshake``
     - ``WIDTH``
     - one word per request and acknowledge
   * - ``cdc_async_fifo``
     - ``WIDTH``, ``ADDRESS_BITS`` (2 or more)
     - streams, Gray-code pointers
   * - ``cdc_register_copy``
     - ``WIDTH``
     - a destination copy of a proc register group, described under "Register copies"

Pulse
^^^^^

A source pulse flips a toggle, and the destination emits a one-cycle pulse for every change of the
toggle after a two-flop synchronizer. The toggle and the synchronizer have no reset and start from their
power-up value of zero, so a reset of either side never creates a pulse. A pulse is ignored while the
source is in reset and lost if it arrives while the destination is in reset. Source pulses must be at
least three destination cycles apart.

Handshake
^^^^^^^^^

The source takes a word when ``source_valid`` and ``source_ready`` are both high, holds it in a
register and flips its request. The destination loads the word into ``destination_data`` and raises
``destination_valid`` for one cycle at the third destination edge after the request (the fourth when the
synchronizer resolves late). It returns the acknowledge at the same edge, and ``source_ready`` rises
again after the second or third source edge that follows. ``destination_data`` keeps the last
word until the next one or a destination reset, which clears it.

Each side registers its own reset, and the other side samples that flag through three flops of its own
clock. ``source_peer_reset`` and ``destination_peer_reset`` show these views, which rise with the own
side's reset as well. The request and acknowledge toggles have no reset. ``source_ready`` stays low
while the source is in reset or sees the destination's reset, and rises about four source cycles after
both have ended. A transfer accepted before a source reset is still delivered, within four destination
edges of that reset. One that reaches the destination during a destination reset is acknowledged and
dropped, and one accepted before the source has seen a destination reset can arrive after that reset.

FIFO
^^^^

The FIFO has first-word-fall-through reads. The read port holds the oldest word in an output register,
with ``read_valid`` high, until ``read_ready`` takes it. The memory behind it holds 2\ :sup:`ADDRESS_BITS`
words, so the FIFO holds one word more than that. Pointers cross in Gray code through two-flop
synchronizers.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - write to ``read_valid``
     - the third ``read_clk`` edge after the write edge, the fourth when the synchronizer resolves late
   * - read to ``write_ready`` of a full FIFO
     - the third ``write_clk`` edge after the read edge, the fourth when the synchronizer resolves late
   * - ``write_count``
     - words not yet fetched into the output register, as seen by the write side, never below the true
       count
   * - ``read_count``
     - words that can be read, as seen by the read side, never above the true count
   * - ``write_full``, ``read_empty``
     - the complements of ``write_ready`` and ``read_valid``
   * - memory
     - LUT RAM (TRELLIS_DPR16X4) at 16 words, one DP16KD at 256 and 512 words of 36 bits

A reset of either side clears both pointers and the output register through the four-phase handshake
described in the clocks and resets document. Each side sees the other's reset only on its own clock,
and ``write_stopped`` is high while the write side waits for the clear. ``write_ready`` rises one write
cycle after ``write_stopped`` falls, and the write side is the last to run again. Words in the FIFO at a
reset are discarded, except those the read side reads before it has seen a write reset, and the first
word accepted after the clear is the first one read after it.

Crossing delays
^^^^^^^^^^^^^^^

The synchronizers bound the settling time but not the routed delays into them, so the release run
checks the routed delays below. The routed delay from a Gray pointer register to the first
synchronizer stage in the other domain must stay below one period of the faster of the two clocks, so
that the bits of one pointer value arrive together. The held word of a handshake and the memory data of
a FIFO are read at least two destination cycles after they last changed, so their routed delay must
stay below two destination periods. Within these modules a reset reaches the other side only as a
flag sampled by a synchronizer, bounded like any single bit.
