MAC and streamer
~~~~~~~~~~~~~~~~

``udp_streamer`` sends every row that the frame buffer reads out as one UDP datagram over RGMII at
1000 Mb/s, answers ARP requests for ``SOURCE_IP`` and counts everything else it receives. It has three
clock domains. The packet words arrive in mem (100 MHz), frames are built and sent in tx (125 MHz from
PLL B, with a 90° copy for TXC), and frames are received in rx (125 MHz from the PHY's RXC).
``eth_streamer_core`` holds the logic of all three domains, and ``rgmii_tx`` and ``rgmii_rx`` hold the
DDR I/O registers. ``mdio_master`` is a separate unit in proc that the register file drives from
``MDIO_COMMAND``.

.. list-table:: Structure
   :header-rows: 1

   * - Block
     - Domain
     - Function
   * - ``cdc_async_fifo`` (36 bits, 16 words)
     - mem to tx
     - packet words from the frame buffer
   * - ``eth_packet_buffer``
     - tx
     - two 2 KiB packet buffers in one pair of DP16KD, filled from the crossing
   * - ``eth_tx_frame``
     - tx
     - choice of the next frame, pacing, headers, IPv4 checksum, FCS
   * - ``rgmii_tx``
     - tx, tx 90°
     - ODDRX1F on TXD, TX_CTL and TXC
   * - ``rgmii_rx``, ``eth_rx_parser``
     - rx
     - IDDRX1F capture, framing, FCS check, ARP request recognition, in-band status
   * - ``cdc_async_fifo`` (80 bits, 4 requests)
     - rx to tx
     - ARP requests to be answered (sender MAC and IP)
   * - ``reset_sync``
     - tx to mem
     - ``mem_peer_reset``, the tx reset as seen in mem

Ports
^^^^^

Register values enter as the destination side of their ``cdc_register_copy``. A copy that is not
valid holds back every frame of its side.

.. list-table:: ``udp_streamer`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Domain
     - Function
   * - ``mem_clk``, ``mem_reset``
     - in
     - mem
     - clock and reset of the write side of the packet crossing
   * - ``mem_valid``, ``mem_ready``, ``mem_data[35:0]``
     - in, out, in
     - mem
     - packet words ``{tag[3:0], data[31:0]}``, a word moves when both are high at a clock edge
   * - ``mem_peer_reset``
     - out
     - mem
     - ``write_stopped`` of the packet crossing, high from the second or third mem edge after tx enters
       reset until the crossing runs again (also for a mem reset), the producer drops its current
       packet, and a word offered through the reset is taken one mem cycle after it falls
   * - ``tx_clk``, ``tx_clk90``, ``tx_reset``
     - in
     - tx
     - 125 MHz, its 90° copy for TXC, reset of tx
   * - ``tx_copy_valid``
     - in
     - tx
     - the tx register copy is loaded, frames are held while it is low
   * - ``stream_enable``
     - in
     - tx
     - ``CONTROL`` bit 1, data packets are held while it is low
   * - ``dest_mac[47:0]``, ``source_mac[47:0]``
     - in
     - tx
     - ``DEST_MAC_HIGH/LOW``, ``SOURCE_MAC_HIGH/LOW``
   * - ``dest_ip[31:0]``, ``source_ip[31:0]``
     - in
     - tx
     - ``DEST_IP``, ``SOURCE_IP``
   * - ``source_port[15:0]``, ``dest_port[15:0]``
     - in
     - tx
     - ``UDP_PORTS[31:16]``, ``UDP_PORTS[15:0]``
   * - ``packet_interval[15:0]``
     - in
     - tx
     - ``PACKET_INTERVAL``
   * - ``packets_sent[31:0]``, ``arp_replies[31:0]``, ``packets_discarded[31:0]``
     - out
     - tx
     - counters
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - tx
     - RGMII transmit pins
   * - ``rx_clk``, ``rx_reset``
     - in
     - rx
     - RXC through its clock buffer, reset of rx
   * - ``rx_copy_valid``, ``rx_source_mac[47:0]``, ``rx_source_ip[31:0]``
     - in
     - rx
     - rx register copy of ``SOURCE_MAC`` and ``SOURCE_IP``
   * - ``rx_dropped[31:0]``, ``rx_fcs_errors[31:0]``
     - out
     - rx
     - counters
   * - ``link_up``
     - out
     - rx
     - in-band link status from the PHY
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - rx
     - RGMII receive pins

.. list-table:: ``mdio_master`` ports (proc)
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``reset``
     - in
     - proc clock (90 MHz) and reset
   * - ``start``, ``read``
     - in
     - a high ``start`` while idle begins a read or write frame
   * - ``phy_address[4:0]``, ``register_address[4:0]``, ``write_data[15:0]``
     - in
     - frame fields, taken with ``start``
   * - ``busy``
     - out
     - high from the cycle after ``start`` until the frame and one idle bit have passed
   * - ``read_data[15:0]``
     - out
     - data of the last read frame
   * - ``mdc``, ``mdio_out``, ``mdio_oe``
     - out
     - management clock and the driven side of MDIO
   * - ``mdio_in``
     - in
     - MDIO as seen at the pin, synchronized inside

Packet on the wire
^^^^^^^^^^^^^^^^^^

Byte offsets are counted from the first preamble byte. Multi-byte fields are big-endian. Every data
packet has the same length.

.. list-table:: Data packet
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 7
     - preamble and SFD
     - 7 × 0x55, 0xD5
   * - 8 to 13, 14 to 19
     - destination and source MAC
     - ``DEST_MAC``, ``SOURCE_MAC``
   * - 20 to 21
     - EtherType
     - 0x0800
   * - 22 to 23
     - version, header length, DSCP, ECN
     - 0x4500 (no options)
   * - 24 to 25
     - IPv4 total length
     - 1,084
   * - 26 to 27
     - identification
     - one more than the previous data packet, 0 for the first after a tx reset
   * - 28 to 29
     - flags, fragment offset
     - 0x4000 (DF set)
   * - 30, 31
     - TTL, protocol
     - 64, 17
   * - 32 to 33
     - header checksum
     - computed over bytes 22 to 41
   * - 34 to 37, 38 to 41
     - source and destination IP
     - ``SOURCE_IP``, ``DEST_IP``
   * - 42 to 43, 44 to 45
     - UDP source and destination port
     - ``UDP_PORTS[31:16]``, ``UDP_PORTS[15:0]``
   * - 46 to 47
     - UDP length
     - 1,064
   * - 48 to 49
     - UDP checksum
     - 0 (not used)
   * - 50 to 81
     - payload header
     - the 8 ``TAG_META`` words of the row, word 0 first, bits 31 to 24 first
   * - 82 to 1,105
     - bins
     - the 256 ``TAG_BIN``/``TAG_LAST`` words of the row, in the same order
   * - 1,106 to 1,109
     - FCS
     - CRC-32 of bytes 8 to 1,105
   * - 1,110 to 1,121
     - interframe gap
     - at least 12 idle byte times

A data packet occupies 1,122 byte times, 1,110 bytes of frame and the 12-byte gap. The ``TAG_START``
word of a row is not sent, because the metadata words carry its frame, chirp and channel.

Pacing and link budget
^^^^^^^^^^^^^^^^^^^^^^

A data packet starts no sooner than ``PACKET_INTERVAL`` tx cycles after the start of the previous data
packet. The interval in force is the register value when the previous packet started. Values below
1,122 give back-to-back packets at line rate. After a tx reset the first packet may start at once.

A frame of 40 ms is 5,000,000 tx cycles and carries 1,024 packets, so the interval must stay below
4,882.8 cycles on average. The reset value of ``PACKET_INTERVAL`` is 4,500 (0x1194). The readout of one
frame then takes 4,608,000 cycles (36.86 ms) and leaves 3.14 ms (7.8%) of the frame period in hand.
That covers an ARP reply placed in front of every packet (at most 84 cycles each, 0.69 ms per frame)
and the drift of the ADC timebase against the tx clock (±200 ppm, ±8 µs per frame), with 2.4 ms to
spare. A shorter interval raises the SDRAM readout during chirps, and a longer one leaves too little
room for replies.

.. list-table:: Link budget
   :header-rows: 1

   * - Quantity
     - Value
   * - bytes on the wire per packet
     - 1,122
   * - packets per frame, frames per second
     - 1,024, 25
   * - average rate over a frame
     - 229.8 Mb/s (23% of the link)
   * - rate during readout at the default interval (one packet per 36 µs)
     - 249.3 Mb/s
   * - SDRAM readout during chirps at the default interval (265 words per 36 µs)
     - 29.4 MB/s, 198.3 MB/s in total with the writes, against 280 MB/s usable

Packet buffers
^^^^^^^^^^^^^^

Each packet is read whole into one of two 2 KiB packet buffers before its transmission starts, so a
packet never waits for words once it is on the wire. Buffers are filled and sent in turn. A buffer is
free again once its last word has been read for transmission.

.. list-table:: Words taken from the crossing
   :header-rows: 1

   * - State
     - Word
     - Action
   * - no packet in progress, a buffer free
     - ``TAG_START``
     - a packet begins in the free buffer
   * - no packet in progress, a buffer free
     - any other tag
     - discarded
   * - no packet in progress, both buffers full
     - any
     - left in the crossing until a buffer is free
   * - packet in progress
     - the expected tag (8 × ``TAG_META``, 255 × ``TAG_BIN``, ``TAG_LAST``)
     - stored, and the buffer is full after ``TAG_LAST``
   * - packet in progress
     - ``TAG_START``
     - the packet is abandoned and counted in ``packets_discarded``, and a new packet begins in the
       same buffer
   * - packet in progress
     - any other unexpected tag
     - the packet is abandoned and counted, and words are discarded up to the next ``TAG_START``

ARP
^^^

A received frame is answered when its FCS is good, it carries no RX_ER, it is at least 64 bytes long
(destination address to FCS), its destination is the broadcast address or ``SOURCE_MAC``, and it is an
ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4, operation 1) whose target IP is
``SOURCE_IP``. The request also needs a valid rx register copy and room in the request crossing, which
holds 4 requests. A request that finds the crossing full is counted as dropped.

The reply is a 64-byte frame (72 byte times with preamble, 84 with the gap): destination MAC and target
hardware address are the requester's MAC, the sender fields are ``SOURCE_MAC`` and ``SOURCE_IP``, the
target IP is the requester's IP, and 18 zero bytes pad the ARP body.

Replies and data packets share the transmitter as follows.

* A frame is chosen only when the transmitter is idle and the gap of the previous frame is over, so a
  reply is always sent between two data packets and never inside one.
* When a reply and a data packet could both start, the reply goes first, unless the previous frame was
  also a reply. Replies and waiting data packets therefore alternate, and a stream of requests cannot
  hold back the data.
* A reply does not restart the pacing interval. A data packet that becomes due while a reply is on the
  wire starts when the reply and its gap are over, at most 84 cycles late, and the next interval is
  counted from that later start.
* Replies are sent while ``stream_enable`` is low, and neither replies nor data packets are sent while
  ``tx_copy_valid`` is low.

Receive and counters
^^^^^^^^^^^^^^^^^^^^

The parser accepts a preamble of any length, including none, before the SFD. RX_ER together with RX_DV
on any byte, preamble and SFD included, spoils the frame as a bad FCS does. Frames are not checked for a
maximum length. The in-band status on RXD between frames (RX_DV and RX_ER low) gives ``link_up``
from RXD bit 0.

.. list-table:: Counters (32 bits, wrapping, cleared by the reset of their domain)
   :header-rows: 1

   * - Counter
     - Domain
     - Counts
   * - ``packets_sent``
     - tx
     - data packets whose FCS has been sent
   * - ``arp_replies``
     - tx
     - ARP replies whose FCS has been sent
   * - ``packets_discarded``
     - tx
     - packets abandoned in a packet buffer (early ``TAG_START`` or tag out of order)
   * - ``rx_dropped``
     - rx
     - frames with good FCS that are not answered, including requests refused for a full crossing or an
       invalid rx copy, frames shorter than 64 bytes, and frames with a broken preamble
   * - ``rx_fcs_errors``
     - rx
     - frames with a bad FCS or with RX_ER in any byte, preamble and SFD included

MDIO and PHY assumptions
^^^^^^^^^^^^^^^^^^^^^^^^

``mdio_master`` divides proc by 36, which gives MDC at 2.5 MHz (400 ns). A frame is the clause 22
sequence of 32 preamble ones, start 01, operation (01 write, 10 read), PHY address, register address,
turnaround and 16 data bits, followed by one bit time with MDIO released. MDIO changes with the
falling edge of MDC, which gives the PHY 200 ns of setup and hold. During a read MDIO is released from
the first turnaround bit, and each bit is taken from a two-flop synchronizer in the first cycle of MDC
high, so it is the line as it was one proc cycle (11 ns) before MDC rose. A PHY that drives read data
up to 300 ns after the previous rising edge leaves 89 ns of margin, less the pad and board delays. A
frame lasts 26 µs.

The register holding the PHY's clock delays is a board assumption. Every figure in this table is
assumed and must be replaced by the PHY's data sheet.

.. list-table:: Assumed PHY management settings
   :header-rows: 1

   * - Item
     - Assumed value
   * - PHY address
     - 0 (strapped)
   * - delay register
     - 0x14, bit 1 receive clock delay, bit 0 transmit clock delay, other bits zero
   * - value after PHY reset
     - 0x0003 (both delays on)
   * - required value
     - 0x0002 (receive delay on, transmit delay off)
   * - ``MDIO_COMMAND`` to write it
     - 0x8014_0002, then wait for ``MDIO_STATUS`` bit 31 low
   * - ``MDIO_COMMAND`` to read it back
     - 0xC014_0000, the value is in ``MDIO_STATUS[15:0]`` once bit 31 is low

The MCU must write the delay register after every PHY reset and before it sets ``CONTROL`` bit 1. With
the transmit delay still on, the PHY would take each nibble about 4 ns after the FPGA launched it, on
the next nibble's edge.

RGMII timing budget
^^^^^^^^^^^^^^^^^^^

One nibble lasts 4 ns. On transmit, TXD and TX_CTL leave ODDRX1F registers clocked by tx, and TXC
leaves an ODDRX1F clocked by the 90° copy with D0 = 1 and D1 = 0, so TXC crosses 2 ns after every data
transition. On receive, the PHY delays RXC by about 2 ns inside, and the IDDRX1F registers take the
nibbles on RXC as it arrives through the PCLK pin (PCLKT6_0) and the clock tree. Figures marked
assumed must be replaced by data-sheet and board values.

The budget of the routed image, with nextpnr's pad delays and the speed grade figures in place of
some of the assumptions here, is in the external interface timing document (``doc/io_timing.rst``),
filled by ``scripts/io_timing.py`` on the committed seed of a release run.

.. list-table:: Transmit, at the PHY pins
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - nominal window either side of TXC
     - 2.00
     - 2.00
   * - PLL B phase error of the 90° output (assumed)
     - −0.10
     - −0.10
   * - PLL output jitter, peak (assumed)
     - −0.10
     - −0.10
   * - skew between ODDRX1F outputs in bank 6 (assumed)
     - −0.20
     - −0.20
   * - duty-cycle distortion on the falling-edge nibble (assumed)
     - −0.20
     - −0.20
   * - board skew TXC to TXD, TX_CTL (assumed, ±15 mm)
     - −0.10
     - −0.10
   * - available
     - 1.30
     - 1.30
   * - PHY requirement with its transmit delay off (assumed)
     - 1.00
     - 1.00
   * - margin
     - 0.30
     - 0.30

.. list-table:: Receive, at the FPGA pins
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - PHY output window with its receive delay on (assumed)
     - 1.20
     - 1.20
   * - board skew RXC to RXD, RX_CTL (assumed, ±15 mm)
     - −0.10
     - −0.10
   * - available
     - 1.10
     - 1.10
   * - IDDRX1F with clock from a PCLK pin, clock centred in the data (assumed)
     - 0.60
     - 0.60
   * - margin
     - 0.50
     - 0.50

Resets
^^^^^^

Each of mem, tx and rx can be reset alone. A reset of either side of a crossing clears both of its
pointers, and neither side takes a word until both sides are out of reset, so no transfer is accepted
while the logic behind a port is in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Outcome
   * - tx
     - TX_EN drops at once, so a frame on the wire ends early and fails its FCS at the receiver. Both
       packet buffers, the words in the packet crossing and the requests in the ARP crossing are lost.
       ``mem_peer_reset`` tells the producer to drop its current packet. The identification restarts
       at 0, the tx counters are cleared, and the pacing interval is over. After the reset the buffers
       discard words up to the next ``TAG_START``, so the rest of an interrupted packet is never sent.
       Frames wait until the tx register copy is valid again. TXC keeps running.
   * - rx
     - A frame being received is lost, the requests in the ARP crossing are lost, the rx counters and
       ``link_up`` are cleared. After the reset the parser takes a frame only after it has seen RX_DV
       low, so a frame in progress when the reset ends is ignored and not counted. A frame whose first
       byte arrives in the first cycle after the reset is received.
   * - mem
     - The packet crossing is cleared. A packet being filled is abandoned when the next
       ``TAG_START`` arrives and is counted in ``packets_discarded``. Packets already in the buffers
       are sent.

Simulation models
^^^^^^^^^^^^^^^^^

The testbench uses models of ODDRX1F and IDDRX1F written from the documented behaviour. ODDRX1F takes
D0 and D1 on the rising edge of SCLK and drives D0 during the high half and D1 during the low half.
IDDRX1F presents on Q0 the bit taken on a rising edge and on Q1 the bit taken on the following falling
edge, both one cycle later. ``rgmii_rx`` relies on Q0 being the earlier of the pair. The models have no
delays, so the RGMII timing above is checked by the PHY model only against the ideal edges.

The PHY model (``tb/models/rgmii_phy_model.sv``) takes the transmit pins on TXC with its own delay
off and fails on less than 1 ns of setup or hold, on any frame while its transmit delay is on, on a
gap below 12 bytes and on a wrong preamble, IPv4 field, header checksum or UDP length. It counts frames
with a bad FCS separately, because a tx reset produces them on purpose. It sends frames with RXC
delayed by 2 ns and fails if it must send one while its receive delay is off. Its MDIO slave holds the
assumed delay register and drives read data 250 ns after MDC rises.

Verification
^^^^^^^^^^^^

``make -C tb/streamer`` lints the unit and runs the Verilator testbench, which prints one line per
check and ends with the number of checks passed and failed. It exits with a non-zero status on any
failure or on a timeout.

.. list-table:: Testbench checks
   :header-rows: 1

   * - Area
     - Checked
   * - packets
     - every payload equals a packet fed into the crossing, with the producer fast (backlog) and slow
       (the buffers run empty), headers and identification, packet counter
   * - pacing
     - every pair of data packets at least ``PACKET_INTERVAL`` apart, exactly 4,500 cycles apart under
       backlog, gap at least 12 bytes
   * - ARP
     - reply fields, request for another IP or MAC, bad FCS, RX_ER, invalid rx copy, reply while the
       stream is disabled, nothing while the tx copy is invalid, reply against a data packet in flight
       without a change of the pacing interval, replies alternating with waiting data packets
   * - resets
     - tx reset during a frame (frame fails its FCS, mem port refuses words, ARP request refused,
       counters cleared, the word offered through the reset taken one cycle after
       ``mem_peer_reset`` falls, whole packets after), tx reset while a packet is filled with the producer
       carrying on, mem reset in mid-packet, rx reset in mid-frame released while the frame runs, a
       frame starting in the first rx cycle after an rx reset
   * - MDIO
     - read of the delay register after PHY reset, write, read back, no bus contention

The testbench does not cover the device's I/O timing, frames longer than the UDP packets, or
back-to-back received frames at the minimum gap. The rx clock runs 125 ppm slow against tx, and the
mem and proc clocks are free-running without jitter.
