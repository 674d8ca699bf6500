Interface
=========

This document defines what is seen at the ports and registers of ``shelter_rim_top``. Balls, banks and
I/O standards of every port are listed in the pin plan (``pins.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk_ref_25``
     - in
     - own
     - 25 MHz reference for both PLLs
   * - ``board_reset_n``
     - in
     - async
     - board reset, resets both PLLs and every domain
   * - ``adc_left_dco_p``, ``adc_right_dco_p``
     - in, LVDS
     - own
     - ADC bit clock, 160 MHz, both edges carry data
   * - ``adc_left_fco_p``, ``adc_right_fco_p``
     - in, LVDS
     - bit clock
     - ADC frame clock, high for the first 8 bits of every 16-bit sample
   * - ``adc_left_data_p[3:0]``, ``adc_right_data_p[3:0]``
     - in, LVDS
     - bit clock
     - one lane per channel, 320 Mb/s, MSB first
   * - ``sdram_clk``
     - out
     - mem
     - SDRAM clock, 100 MHz, from an ODDRX1F
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - mem
     - SDRAM command, from output registers
   * - ``sdram_ba[1:0]``, ``sdram_addr[11:0]``, ``sdram_dqm[3:0]``
     - out
     - mem
     - SDRAM bank, address and byte mask
   * - ``sdram_dq[31:0]``
     - inout
     - mem
     - SDRAM data, input and output registers in the I/O cells
   * - ``rgmii_txc``
     - out
     - tx
     - transmit clock, 125 MHz, 90° after the data
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - tx
     - transmit control and data, ODDRX1F
   * - ``rgmii_rxc``
     - in
     - own
     - receive clock from the PHY, 125 MHz, delayed in the PHY
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - rx
     - receive control and data, IDDRX1F
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - proc
     - MDIO management, 2.5 MHz
   * - ``phy_reset_n``, ``phy_int_n``
     - out, in
     - proc
     - PHY reset and interrupt
   * - ``spi_sck``, ``spi_mosi``, ``spi_cs_n``
     - in
     - oversampled in proc
     - register access, SPI mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - proc
     - register read data
   * - ``mcu_irq``
     - out
     - proc
     - interrupt to the MCU, level, from ``IRQ_STATUS``
   * - ``chirp_trigger``, ``frame_pulse``
     - out
     - master ADC side
     - chirp start and frame start to the radar front end
   * - ``reboot_n``
     - out
     - proc
     - pulled low to reboot through PROGRAMN (board wiring is an assumption)
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - proc
     - configuration flash after configuration, SPI mode 0 at 11.25 MHz, clock through USRMCLK
   * - ``led[3:0]``
     - out
     - proc
     - status

SPI register access
-------------------

Every access is one frame with ``spi_cs_n`` low: a command byte ``{read, address[6:0]}`` followed by
32 data bits, MSB first. SCK idles low, MOSI is sampled on the rising edge and MISO changes after it
(mode 0). A frame shorter than 40 bits has no effect. A write takes effect when the last data bit has been
sampled.

Registers
---------

Every register is 32 bits. Unlisted bits read zero and ignore writes, and unlisted addresses read zero.
A field with a stated range is limited to that range when written and reads back the limited value.
Access is read-only (RO), read and write (RW), write a one to clear (RW1C) or write-only (WO). The domain
column names the clock domain that holds the working copy. The reset values of the detector, repair and
FFT fields are the defaults of ``model/settings.py``. The proc settings (``CONTROL.repair_enable`` and 0x08
to 0x0E) and the address registers (0x10 to 0x16) reach their units only at the boundaries given under
"Settings boundaries". Reads return the last value written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5249_4D31
     - proc
     - identification
   * - 0x01
     - ``VERSION``
     - RO
     - 0x0001_0000
     - proc
     - [31:16] major, [15:0] minor
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0000_0004
     - adc, tx, proc
     - bit 0 acquire (adc copies): enables ``chirp_trigger`` and ``frame_pulse``. Capture, processing and
       streaming run whatever its value. Bit 1 stream (tx copy), bit 2 repair enable (proc settings)
   * - 0x03
     - ``STATUS``
     - RO
     -
     - proc
     - bit 0 PLL A lock, bit 1 PLL B lock, bit 2 left present, bit 3 right present, bit 4 right is master, bit
       5 link up, bit 6 a register copy is pending
   * - 0x04
     - ``FRAME_CONFIG``
     - RW
     - 128
     - adc
     - [7:0] active chirps per frame, 1 to 128
   * - 0x05
     - ``FIRST_SAMPLE``
     - RW
     - 64
     - adc
     - [9:0] first-sample offset after the trigger, 0 to 488 samples. A new value moves the windows from
       the next frame start, and a side that loads its timebase takes it at the load. While no side is
       present it applies at once and can cut the running window, and a chirp whose window starts twice
       is sent with the later one. A raise landing less than about 350 samples into a window whose chirp
       two before was active takes effect with the next chirp
   * - 0x06
     - ``FRAME_PERIOD``
     - RW
     - 800
     - adc
     - [9:0] chirp periods per frame, 2 to 800. The copies carry the larger of this and ``FRAME_CONFIG`` + 1
   * - 0x07
     - ``SCRATCH``
     - RW
     - 0
     - proc
     - free for the MCU, no effect
   * - 0x08
     - ``DETECT_CONFIG``
     - RW
     - 0x0020_6402
     - proc
     - [1:0] mode (0 CA, 1 GO, 2 SO, 3 is stored as 2), [15:8] guard 0 to 128, [21:16] training 1 to 32
   * - 0x09
     - ``DETECT_SCALE``
     - RW
     - 0x0000_0440
     - proc
     - [15:0] threshold scale, unsigned Q8.8
   * - 0x0A
     - ``SPAN_CONFIG``
     - RW
     - 0x0000_3F14
     - proc
     - [5:0] margin, [13:8] merge gap
   * - 0x0B
     - ``REPAIR_CONFIG``
     - RW
     - 0x0010_1410
     - proc
     - [4:0] order 1 to 16, [14:8] context 16 to 64, [22:16] minimum context 0 to 64
   * - 0x0C
     - ``REPAIR_BUDGET``
     - RW
     - 4300
     - proc
     - [12:0] cycles per chirp for the cost formula
   * - 0x0D
     - ``FFT_CONFIG``
     - RW
     - 5
     - proc
     - [3:0] notch bins 0 to 15, bit 4 canceller enable (two-pulse canceller, reset 0)
   * - 0x0E
     - ``DC_CONFIG``
     - RW
     - 3
     - proc
     - [3:0] averaging shift 0 to 8
   * - 0x10
     - ``DEST_MAC_HIGH``
     - RW
     - 0x0000_FFFF
     - tx
     - [15:0] destination MAC bits 47 to 32
   * - 0x11
     - ``DEST_MAC_LOW``
     - RW
     - 0xFFFF_FFFF
     - tx
     - destination MAC bits 31 to 0
   * - 0x12
     - ``SOURCE_MAC_HIGH``
     - RW
     - 0x0000_0200
     - tx, rx
     - [15:0] source MAC bits 47 to 32
   * - 0x13
     - ``SOURCE_MAC_LOW``
     - RW
     - 0x0000_0001
     - tx, rx
     - source MAC bits 31 to 0
   * - 0x14
     - ``DEST_IP``
     - RW
     - 0xC0A8_0101
     - tx
     - destination IPv4 address
   * - 0x15
     - ``SOURCE_IP``
     - RW
     - 0xC0A8_0164
     - tx, rx
     - own IPv4 address, answered by ARP
   * - 0x16
     - ``UDP_PORTS``
     - RW
     - 0x1F90_1F90
     - tx
     - [31:16] source port, [15:0] destination port
   * - 0x17
     - ``PACKET_INTERVAL``
     - RW
     - 4500
     - tx
     - [15:0] minimum tx cycles from one packet start to the next
   * - 0x18
     - ``MDIO_COMMAND``
     - RW
     - 0
     - proc
     - [31] start (reads 0), [30] read, [25:21] PHY address, [20:16] register, [15:0] write data
   * - 0x19
     - ``MDIO_STATUS``
     - RO
     - 0
     - proc
     - [31] busy, [15:0] data of the last read
   * - 0x1A
     - ``PHY_CONTROL``
     - RW
     - 0
     - proc
     - bit 0 PHY reset (``phy_reset_n`` low while set)
   * - 0x1B
     - ``NETWORK_UPDATE``
     - WO
     -
     - tx, rx
     - writing bit 0 set takes 0x10 to 0x16 into the tx and rx copies as one set, reads 0
   * - 0x1C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - proc
     - [5:0] interrupt sources, sticky
   * - 0x1D
     - ``IRQ_ENABLE``
     - RW
     - 0
     - proc
     - [5:0] one enable per source of ``IRQ_STATUS``
   * - 0x20
     - ``CAPTURE_DELAY_LEFT``
     - RW
     - 0
     - adc_left
     - [31] manual delays, [29:24] frame clock lane tap, [23:0] taps of data lanes 3 to 0, 6 bits each, lane 0
       in [5:0]
   * - 0x21
     - ``CAPTURE_DELAY_RIGHT``
     - RW
     - 0
     - adc_right
     - the same for the right side
   * - 0x22
     - ``CAPTURE_STATUS``
     - RO
     -
     - proc
     - [7:0] left, [15:8] right alignment state, fields in the capture section of the specification
   * - 0x23
     - ``SIDE_OFFSET``
     - RO
     - 0
     - proc
     - last measured arrival difference of the joining side after correction, signed, positive when the
       joining side's words arrive later than the master's, in units of 1/4,096 proc cycle (4,096 units
       are 11.1 ns), sign-extended from 16 bits
   * - 0x24
     - ``FLASH_CONTROL``
     - RW
     - 0
     - proc
     - bit 0 select (``flash_cs_n`` low while set), [9:8] bytes per transfer minus one, [31] busy (read-only)
   * - 0x25
     - ``FLASH_DATA``
     - RW
     - 0
     - proc
     - written, the bytes to send, read, the bytes received by the last transfer, described under
       "Configuration flash"
   * - 0x26
     - ``BUFFER_STATUS``
     - RO
     - 0
     - mem
     - [1:0] frame buffer A, [3:2] frame buffer B: 0 free, 1 writing, 2 full, 3 reading, both fields from one
       mem cycle and crossed like the counters
   * - 0x30 to 0x3E, 0x40
     - counters
     - RO
     - 0
     - various
     - see the counter table
   * - 0x3F
     - ``REBOOT``
     - WO
     -
     - proc
     - writing 0xB007_B007 pulls ``reboot_n`` low, reads 0

Counters are read-only. Each one counts in the domain that produces it and is cleared by that
domain's reset. The 32-bit counters wrap. The aligner's 16-bit counters stop at 0xFFFF and read zero above
bit 15. A counter of another domain reaches proc as a whole value within 0.3 µs while that domain's clock runs.
While it is stopped proc shows the last value that crossed, and the cleared value once the clock returns.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Counted in
     - Counts
   * - 0x30
     - ``FRAMES_DROPPED``
     - mem
     - frames dropped for lack of a free frame buffer
   * - 0x31
     - ``PACKETS_SENT``
     - tx
     - UDP data packets sent
   * - 0x32
     - ``ARP_REPLIES``
     - tx
     - ARP replies sent
   * - 0x33
     - ``RX_DROPPED``
     - rx
     - received frames dropped (anything but an ARP request for ``SOURCE_IP``)
   * - 0x34
     - ``CHIRPS_PROCESSED``
     - proc
     - active chirps released to the FFT units
   * - 0x35
     - ``SPANS_REPAIRED``
     - proc
     - spans filled by prediction, over every row of every active chirp
   * - 0x36
     - ``SPANS_ZERO_FILLED``
     - proc
     - spans filled with a tapered zero, over every row of every active chirp
   * - 0x37
     - ``DEADLINE_HITS``
     - proc
     - spans masked by the deadline guard, over every row of every active chirp
   * - 0x38
     - ``LEFT_LOSS_EVENTS``
     - proc
     - left side lost its bit clock or frame pattern
   * - 0x39
     - ``RIGHT_LOSS_EVENTS``
     - proc
     - the same for the right side
   * - 0x3A
     - ``LEFT_MISALIGNED_EVENTS``
     - proc
     - left side flagged misaligned (pairing moved, offset rejected, load or join failed), 16 bits
   * - 0x3B
     - ``RIGHT_MISALIGNED_EVENTS``
     - proc
     - the same for the right side, 16 bits
   * - 0x3C
     - ``HANDOVERS``
     - proc
     - master handovers to the other side, 16 bits
   * - 0x3D
     - ``FFT_OVERRUNS``
     - proc
     - chirps dropped by an FFT unit for lack of a free output bank, one per unit and chirp
   * - 0x3E
     - ``PACKETS_DISCARDED``
     - tx
     - packets abandoned half-loaded in a tx packet buffer (cut by a mem reset, or tags out of order)
   * - 0x40
     - ``RX_FCS_ERRORS``
     - rx
     - received frames with a bad FCS or with RX_ER on any byte, preamble and SFD included

The three span counters grow when an active chirp is released to the FFT units, by the span counts of
its eight rows, which the "Deadline guard and status" part of the repair engine section defines. Every
listed span is counted in exactly one of them, so a chirp adds at most 64 in all, and nothing is counted
while repair is disabled. A row whose deadline flag is set with no span left open adds nothing to
``DEADLINE_HITS`` and raises no interrupt.

The sources of ``IRQ_STATUS`` are listed below. A source sets its bit, the bit stays set until a one is
written to it, and ``mcu_irq`` is high (active high) while any set bit is enabled in ``IRQ_ENABLE``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Source
     - Sets the bit when
   * - 0
     - side lost
     - ``LEFT_LOSS_EVENTS`` or ``RIGHT_LOSS_EVENTS`` changed
   * - 1
     - frame dropped
     - ``FRAMES_DROPPED`` changed
   * - 2
     - deadline hit
     - ``DEADLINE_HITS`` changed
   * - 3
     - MDIO done
     - an MDIO transaction finished
   * - 4
     - PHY interrupt
     - ``phy_int_n`` is low
   * - 5
     - PLL B unlocked
     - PLL B lost lock

A register write takes effect in proc one cycle after its last data bit has been detected. The units
see the change as follows.

.. list-table::
   :header-rows: 1

   * - Domain
     - Change takes effect
   * - proc
     - with the first chirp of the next frame, see "Settings boundaries"
   * - adc, adc_left, adc_right
     - the copy arrives within 200 ns, the capture side applies it at its next frame start. With no side
       present the synthetic timebase follows the proc values at once, except that a frame whose active
       part has ended stays idle to its end, so a larger ``FRAME_CONFIG`` takes effect with the next frame
   * - tx
     - the copy arrives within 200 ns, the streamer applies it between packets. Address registers are
       copied only by ``NETWORK_UPDATE``
   * - rx
     - the copy arrives within 200 ns, the ARP responder applies it between received frames

Settings boundaries
-------------------

The proc settings form one set: ``CONTROL.repair_enable``, ``DETECT_CONFIG``, ``DETECT_SCALE``,
``SPAN_CONFIG``, ``REPAIR_CONFIG``, ``REPAIR_BUDGET``, ``FFT_CONFIG`` and ``DC_CONFIG``. The set is taken
from the registers at the pipeline tick of chirp 0 of every frame and holds for every chirp of that
frame. Each chirp carries its set through DC removal, detection, repair, window, FFT, notch and canceller,
and its packet header reports that set (model order, context length, detector mode, notch bins, canceller
enable). The last chirps
of a frame therefore finish their repair and transform with their own set while the next frame already
uses a new one. A write that the register file takes before the cycle of the frame's first tick applies
to that frame, and a later one to the next frame. A proc reset returns the set of every stage to the
reset values at once, and they hold until the next chirp 0. The bit-exact model chooses each chirp's set
the same way (``FrameSettings`` in ``model/settings.py``).

The address registers ``DEST_MAC_HIGH`` to ``UDP_PORTS`` are staged. A write to ``NETWORK_UPDATE``
with bit 0 set takes all seven into use together. The set then reaches tx and rx in one register copy,
with ``CONTROL.stream`` and ``PACKET_INTERVAL``, and tx takes it when it next starts a frame on the wire.
Every packet and ARP reply therefore carries one whole set, the old or the new, and the frame on the wire
keeps its own. ``STATUS`` bit 6 clears once the copy has arrived. ``CONTROL`` and ``PACKET_INTERVAL`` are
copied at each write and are not staged.

Configuration flash
-------------------

After configuration the MCU reaches the configuration flash through ``FLASH_CONTROL`` and
``FLASH_DATA``. The FPGA is an SPI master in mode 0 at 11.25 MHz (proc divided by 8) that shifts one to
four bytes per transfer and adds nothing of its own, so the MCU composes every flash command (read
identification, read, write enable, page program, sector erase, read status) from the bytes it sends.
One flash command is one selection:

1. A write to ``FLASH_CONTROL`` with bit 0 set and the transfer length in [9:8] lowers ``flash_cs_n``.
2. Each write to ``FLASH_DATA`` starts one transfer of *n* bytes, *n* being the length field plus one.
   Bits 8\ *n*\ −1 to 0 of the written value are sent, most significant bit first, and *n* bytes are
   received at the same time.
3. A read of ``FLASH_DATA`` returns the bytes received by the last completed transfer, the last one in
   bits 7 to 0, with zeros above bit 8\ *n*\ −1.
4. A write to ``FLASH_CONTROL`` with bit 0 clear raises ``flash_cs_n`` and ends the command.

The length can be changed between transfers without leaving the selection. A transfer of *n* bytes keeps
``FLASH_CONTROL.busy`` set for 64\ *n* proc cycles (0.71 µs per byte) from the cycle after the write takes
effect, and ``FLASH_DATA`` changes in the cycle in which busy clears. Every SPI frame within the limits
of the specification lasts at least 3.9 µs, longer than the longest transfer (2.84 µs), so a master
within those limits never writes while busy. The next frame reads its register at its eighth edge, which
proc detects at least 779 ns after the last edge of the writing frame (790 ns at the pins less one proc
cycle of sampling). A one-byte result is in ``FLASH_DATA`` 66 proc cycles (733 ns) after proc detects
that last edge, so it can always be read in the next frame. After a longer transfer the MCU reads ``FLASH_CONTROL`` until
busy is clear, or lets 3 µs pass, before it reads ``FLASH_DATA``.

.. list-table::
   :header-rows: 1

   * - Flash command
     - ``FLASH_CONTROL``
     - ``FLASH_DATA`` writes
     - ``FLASH_DATA`` read
   * - read identification
     - 0x301
     - 0x9F00_0000
     - 0xFF, then the three identification bytes
   * - read status
     - 0x101
     - 0x0500
     - status in [7:0], bit 0 set while the flash programs or erases
   * - write enable
     - 0x001
     - 0x06
     -
   * - sector erase at address *A*
     - 0x301
     - 0x2000_0000 + *A*
     -
   * - page program at *A*
     - 0x301
     - 0x0200_0000 + *A*, then up to 64 words of data
     -
   * - read from *A*
     - 0x301
     - 0x0300_0000 + *A*, then one word per four bytes wanted
     - four data bytes after each word

A page program or erase starts in the flash when ``flash_cs_n`` rises, and the flash ignores further
commands other than read status until status bit 0 clears. The flash map and the update procedure are
described with the dual-boot arrangement in the specification.

Request ordering
----------------

SPI frames are served one at a time in the order of the frames. Where an SPI request meets a hardware
update or a reset on one register, the outcome is the following.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a read-only register, a counter or an unlisted address
     - ignored, nothing changes
   * - Write to ``REBOOT`` with any value but the key
     - ignored
   * - Write to ``MDIO_COMMAND`` while ``MDIO_STATUS`` shows busy
     - ignored as a whole, no start and no field changes
   * - Write to ``FLASH_DATA`` while ``FLASH_CONTROL`` shows busy, or with select clear
     - ignored as a whole, no transfer starts and ``FLASH_DATA`` keeps its value
   * - Write to ``FLASH_CONTROL`` while it shows busy
     - ignored as a whole, so ``flash_cs_n`` never rises and the length never changes during a transfer
   * - Read of ``FLASH_DATA`` while ``FLASH_CONTROL`` shows busy
     - returns the bytes of the previous transfer
   * - Proc reset during a flash transfer
     - ``flash_cs_n`` rises and the flash clock stops at once, and both flash registers return to zero. The
       flash drops a program or erase command cut off inside a byte, but one whose ``flash_cs_n`` has
       already risen runs on, so the MCU reads the flash status until it is ready before the next command
   * - Write of a one to an ``IRQ_STATUS`` bit in the proc cycle in which its source fires
     - the bit stays set, the event wins
   * - Read of a register that hardware updates during the frame (``STATUS``, counters, ``MDIO_STATUS``,
       ``IRQ_STATUS``)
     - returns the value at the eighth rising SCK edge, later updates are seen by the next read
   * - Two writes to one register
     - applied in frame order, the last one stays
   * - Write to a copied register while a copy transfer is in flight
     - the transfer finishes with the older group value, then the newest value follows. Intermediate values
       can be skipped, the last write always arrives
   * - Writes to the address registers while streaming
     - staged, no packet changes until ``NETWORK_UPDATE``, which takes every staged field together
   * - Write to a copied register while its destination is in reset
     - kept in proc and sent when the destination leaves reset, ``copy_valid`` stays low until then
   * - Destination reset during a copy transfer
     - the transfer is abandoned and the current value is sent again after the reset
   * - Write to a proc setting in the cycle of the first tick of a frame
     - the frame keeps the old set, and the new value applies from the next frame
   * - Proc reset during an SPI frame
     - the frame has no effect. A frame counts only if all forty rising edges come after the reset has ended,
       so one that starts in the first cycle after the reset is taken
   * - Proc reset while the units run
     - the registers return to their reset values, the copies keep their old values until proc sends the reset
       values after leaving reset, and the settings set of every stage returns to its reset value at once
   * - Proc reset while mem holds an open frame
     - the open frame closes with the rows stored before the reset, within a few row writes, and is freed
       unread because the stream stops. Frame numbers restart at 0, and no row of a frame after the reset
       joins the open frame, whatever its number

Where requests meet
-------------------

Beside the SPI cases above, requests meet in the frame buffer, on the transmit path, in the MDIO master
and at the configuration flash. The outcomes below were read from ``frame_buffer``, ``fb_writer``,
``fb_reader``, ``sdram_controller``, ``eth_tx_frame``, ``eth_streamer_core``, ``mdio_master`` and
``flash_access``. Resets are covered in the clock and reset document and are not repeated here.

Frame buffer
~~~~~~~~~~~~

The writer and the reader never work on one buffer. Each buffer has one owner at a time (free, writing,
full, reading), and the two hand the buffers on in the same fixed alternation, so the writer's rows and
the reader's packets always lie in different SDRAM rows and no read can see a row that is still being
written.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The first row of a frame arrives while the writer's next buffer is full or being read
     - the frame is dropped whole, ``FRAMES_DROPPED`` counts it and the next stored frame carries flag 8.
       A buffer that the reader frees in the same mem cycle in which the writer decides still counts as
       taken, so that frame is dropped too
   * - The writer closes a frame while the reader waits
     - the reader takes the buffer at the earliest in the next mem cycle, and reads its chirps from the
       first
   * - ``CONTROL.stream`` is low when a frame's first row arrives, or when a full buffer is next to read
     - the frame is not stored and not counted, and a full buffer is freed unread. A readout in progress
       stops after the SDRAM transfer it is running and frees its buffer
   * - The metadata clear, a row write and a packet read are all waiting
     - the controller takes the clear first, then the write, then the read. It takes a new transfer only
       when none is waiting, so a write waits for at most one read transfer of one SDRAM row
   * - A refresh falls due during a transfer
     - the running transfer and a waiting one whose bank is open finish, no other transfer is accepted, and
       the refresh is issued once every bank is precharged. A transfer is never split, the packet port only
       pauses, and refreshes stay at most 1,494 mem cycles apart
   * - Two units offer complete rows in the same cycle
     - the writer takes them in turn, one unit after the other, and their order in the SDRAM does not
       depend on which came first

Transmit path
~~~~~~~~~~~~~

ARP replies and data packets share the transmitter, and a frame is chosen only when the transmitter is
idle and the gap after the previous frame is over.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An ARP reply and a data packet can both start
     - the reply goes first, unless the previous frame was also a reply, in which case the packet goes
       first. Replies and packets alternate while both wait
   * - A request arrives while a data packet is on the wire
     - the reply waits for the end of the packet and its gap, and is never sent inside a packet
   * - A data packet falls due while a reply is on the wire
     - it starts after the reply and its gap, at most 84 tx cycles late, and ``PACKET_INTERVAL`` counts
       from that later start
   * - Several requests wait
     - they are answered in the order of their arrival. The crossing holds four, and a request that finds it
       full is not answered and counts in ``RX_DROPPED``
   * - Two requests from one requester
     - each is answered, two replies are sent
   * - A request while ``CONTROL.stream`` is low
     - it is answered. Neither replies nor packets are sent while the tx register copy is not valid

MDIO
~~~~

The MDIO master runs one transaction at a time.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``MDIO_STATUS`` is read while a read transaction runs
     - bit 31 is set and bits 15:0 hold a mix of the previous result and the bits shifted in so far, so the
       result is valid only once busy has cleared
   * - A write transaction follows a read
     - bits 15:0 keep the result of the read
   * - A transaction while ``PHY_CONTROL`` holds the PHY in reset
     - it runs on MDC and MDIO as usual. The PHY does not answer, and a read returns the idle line, all
       ones with the board pull-up
   * - ``PHY_CONTROL`` is written during a transaction
     - ``phy_reset_n`` follows at once and the transaction runs to its end. Which bits the PHY took is not
       defined, so the MCU waits for busy to clear before it resets the PHY

Configuration flash
~~~~~~~~~~~~~~~~~~~

``FLASH_CONTROL`` and ``FLASH_DATA`` are written by separate SPI frames, so the two writes never meet in
one proc cycle. The flash has no other user once the FPGA is configured.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``REBOOT`` is written during a transfer
     - the transfer runs on, because the reboot pulse does not stop it. The configuration restart that the
       pulse causes on the board then takes the flash pins, which ends the selection in the same way as a
       proc reset
   * - ``FLASH_CONTROL`` clears the select bit between transfers
     - ``flash_cs_n`` rises one proc cycle after the register changes, and a program or erase starts in the
       flash
   * - A transfer ends while the MCU reads ``FLASH_DATA``
     - the read returns the value at the eighth SCK edge of the frame, so either the previous bytes or the
       new ones, never a mix

UDP packet
----------

One UDP packet carries one channel of one chirp. The Ethernet frame is an IPv4 UDP datagram without IP
options and without a UDP checksum (zero). The payload is a 32-byte header followed by 256 bins. Every
field is big-endian. Each bin is the 16-bit real part followed by the 16-bit imaginary part.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - frame number
   * - 2
     - chirp number (0 to 127)
   * - 3
     - channel (0 to 7)
   * - 4 to 7
     - master sample index of sample 0 of the chirp window
   * - 8 to 9
     - flags (bit numbers below)
   * - 10
     - burst count (spans listed by the detector)
   * - 11
     - side status (bit 0 left present, bit 1 right present, bit 2 right is master)
   * - 12 to 13
     - repaired samples
   * - 14 to 15
     - zero-filled samples
   * - 16 to 17
     - frames dropped since reset (saturating)
   * - 18
     - model order, of the settings set of this chirp, as are bytes 19, 22 and 23
   * - 19
     - context length
   * - 20 to 21
     - repair cycles used
   * - 22
     - detector mode
   * - 23
     - notch bins
   * - 24
     - reference chirp number of a cancelled chirp
   * - 25
     - flags of the reference chirp: bit 0 its flag 6 (zero-filled), bit 1 its flag 7 (deadline hit), bits 7
       to 2 zero
   * - 26 to 31
     - zero

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Meaning
   * - 0, 1
     - left, right side lost: samples of that side in this chirp's window are zero, because the side was
       out at the tick or failed during the window. Both bits are also set when the window was cut short
       or its side events never reached the detector.
   * - 2, 3
     - left, right side misaligned (frame pattern lost or pairing moved)
   * - 4
     - master handover in this chirp
   * - 5
     - timebase step (a side rejoined alone as master)
   * - 6
     - a span was zero-filled by the cost formula or for lack of context
   * - 7
     - deadline guard masked an unfinished span
   * - 8
     - one or more frames were dropped before this frame
   * - 9
     - span list overflow
   * - 10
     - a row of this chirp was lost to a reset
   * - 11
     - synthetic slots since the previous tick. The samples of a side are synthetic zeros where the side
       status shows it absent, and are real on the first chirp after a rejoin alone (bits 5 and 11).
   * - 12
     - the two-pulse canceller is enabled in this chirp's settings set
   * - 13
     - the canceller is enabled but the chirp has no reference, every bin is zero

Bytes 24 and 25 are zero unless flag 12 is set and flag 13 clear. With the canceller enabled a chirp is sent
as half its difference from the previous chirp of the same channel, per part, and a chirp without a
reference (chirp 0, after a dropped or inactive chirp, a loss or misalignment of the channel's own side, a
master handover, a timebase step or a proc reset) is sent as zero bins. The rule is given in the section on
the canceller in the specification. With the canceller disabled every header and bin is exactly as in
release 1.0.

The metadata words on the internal crossings carry these 32 bytes as 8 words, word *w* holding bytes
4 *w* to 4 *w* + 3 with the first byte in bits 31 to 24.
