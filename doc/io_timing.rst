External interface timing
=========================

Every external interface has a timing budget at the balls of the FPGA or at the pins of the device on
the other side. The budgets are filled from three sources. nextpnr gives the routed delay of every arc
between a pad and its I/O register or first fabric cell, the Trellis timing database gives the speed
grade 8 figures of the I/O registers, buffers and slice flops, and every other figure is assumed. An
assumed figure names the part it stands for (ADC, PHY, SDRAM, flash, board or clock tree) and must be
replaced by that part's data sheet or the board's trace lengths when they are known.

``scripts/io_timing.py OUT SEED`` loads ``OUT/routed_SEED.json`` into nextpnr-ecp5, runs itself there
to read the routed delays with nextpnr's own delay model (``getNetinfoRouteDelay``) and the clock
buffers that drive each I/O register, and writes them to ``OUT/io_routes_SEED.json``. It then reads the
speed-grade figures from ``ECP5/timing/speed_8/cells.json`` of the installed Trellis database, fills the
budgets below and writes ``OUT/io_timing_SEED.txt``, one line per port and per budget column and a final
``N passed, N failed``. It exits non-zero when a margin is negative, when a top-level port has no routed
pad, no routed delay or no interface, when an I/O register is not in the mode or on the clock that the
clock plan gives it, and when an input or a speed-grade entry is missing. ``scripts/release.sh`` runs
it on the committed seed, and a load of a full routed design takes about two minutes. ``tests/test_io_timing.py`` runs the script on the typed-in pads of
``tests/cases/io_timing/`` and on doctored copies, each of which must fail.

Figures of the tools
--------------------

nextpnr times the dedicated wire from a pad to its input register at 0.050 ns and from an output
register to its pad at 0.100 ns, the general routing to fabric flops, and the hops into the clock
buffers: 0.250 ns from a PCLK pad to its ECLKSYNCB or DCCA, 0.150 ns from a PLL output to its DCCA and
0.100 ns from an ECLKSYNCB to its edge clock. It gives 0.000 ns for every global and edge clock tree
behind those buffers and has no delay for the buffers themselves. Every clock insertion in the budgets
is therefore assumed.

The Trellis figures are per cell type. A delay is used as the smallest and the largest of its corners,
and a setup or hold time as its largest. Two pins with the same cell types are counted as having no skew
between their cells, and the skew between output pins is an assumed figure of its own.

================================  =============  =============  ==============
Trellis figure, speed grade 8     smallest (ns)  largest (ns)   cell
================================  =============  =============  ==============
LVDS input buffer                 0.437          0.437          ``PIO``
LVCMOS25 input, output buffer     0.826, 1.736   0.876, 1.766   ``PIO``
LVCMOS33 input, output buffer     0.921, 1.819   0.970, 2.193   ``PIO``
IDDRX2F setup, hold (ECLK)                       0.284, 0.098   ``IOLOGIC``
IDDRX1F setup, hold                              0.305, 0.197   ``IOLOGIC``
ODDRX1F clock to output           0.739          0.743          ``IOLOGIC``
slice flop clock to output        0.329          0.395          ``SLOGICB``
slice flop M input hold                          0.231          ``SLOGICB``
================================  =============  =============  ==============

All routed figures below are from seed 2 of release run i (eac9381, ``runs/release-1.0.md``), the
committed seed of release 1.0. The paths inside the I/O cells of the ADC, RGMII and SDRAM pins gave the
same figures in run g (f8f00b3), and the fabric routes of the SPI, MDIO and flash pins moved by up to
1.3 ns between the two runs. A positive
figure widens the column's window and a negative one narrows it, and each margin is the sum of its
column.

ADC lanes
---------

Each side takes four data lanes and the frame clock at 320 Mb/s in IDDRX2F cells on its 160 MHz edge
clock, with DCO centred in the data eye. Every lane passes a DELAYF, whose taps (6 bits per lane in the
capture delay register) delay the data. The edge clock arrives later than the data by the insertion of
ECLKSYNCB and the edge clock tree, so the taps move the data back under the clock. Both sides routed
alike in run i, and the table holds for each.

=======================================================  =========  ========  ==========================
figure                                                   setup      hold      source
=======================================================  =========  ========  ==========================
half bit time at 320 Mb/s                                1.562      1.562     specification
data to DCO skew at the ADC                              −0.300     −0.300    assumed (ADC)
DCO jitter and duty cycle                                −0.100     −0.100    assumed (ADC)
board skew, lane to DCO within a side, 7 mm              −0.050     −0.050    assumed (board)
DCO pad to ECLKSYNCB and edge clock to IDDRX2F, routed   0.350      −0.350    nextpnr, run i
ECLKSYNCB and edge clock tree insertion, 0.3 to 0.8 ns   0.300      −0.800    assumed (clock tree)
lane pad to IDDRX2F, routed                              −0.050     0.050     nextpnr, run i
IDDRX2F setup and hold                                   −0.284     −0.098    Trellis, speed 8
DELAYF, 30 taps of 25 ps                                 −0.750     0.750     assumed (tap size)
margin                                                   0.678      0.664
=======================================================  =========  ========  ==========================

Without taps the margins are 1.428 and −0.086 ns, so with the largest assumed insertion the reset value
of the delay register misses hold. Both margins are met from 4 to 57 taps, and the script reports that
range and checks that it lies within 0 to 63. The MCU must load a tap count inside it on every lane.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F cells on ``clk_tx``, and TXC an ODDRX1F with D0 = 1 and D1 = 0 on
``clk_tx90``, so TXC crosses 2.0 ns after every data change. The budget is at the PHY pins, with the
PHY's transmit delay off.

=========================================================  =========  ========  ==========================
figure                                                     setup      hold      source
=========================================================  =========  ========  ==========================
TXC 90° after the data, CLKOS2 against CLKOS               2.000      2.000     clock plan
phase error of the 90° output                              −0.100     −0.100    assumed (PLL)
output jitter, peak                                        −0.100     −0.100    assumed (PLL)
duty-cycle distortion on the falling-edge nibble           −0.200     −0.200    assumed (PLL, clock tree)
PLL B to the ODDRX1F clocks, TXC less data, routed         0.000      0.000     nextpnr, run i
primary clock tree, two clocks to neighbouring I/O cells   −0.100     −0.100    assumed (clock tree)
IOLDO to pad, TXC less data, routed                        0.000      0.000     nextpnr, run i
ODDRX1F and output buffers, one cell type on every pin     0.000      0.000     Trellis, speed 8
pin-to-pin output skew in bank 6                           −0.100     −0.100    assumed (FPGA package)
board skew, TXC to TXD and TX_CTL, 15 mm                   −0.100     −0.100    assumed (board)
PHY setup and hold with its transmit delay off             −1.000     −1.000    assumed (PHY)
margin                                                     0.300      0.300
=========================================================  =========  ========  ==========================

RGMII receive
-------------

The PHY delays RXC by about 2 ns inside, so the clock is centred in the data at the balls. RXC enters
on PCLKT6_0 and drives a DCCA and the primary clock tree to the IDDRX1F cells of RXD and RX_CTL.

=================================================  =========  ========  ==========================
figure                                             setup      hold      source
=================================================  =========  ========  ==========================
PHY output window with its receive delay on        1.200      1.200     assumed (PHY)
board skew, RXC to RXD and RX_CTL, 15 mm           −0.100     −0.100    assumed (board)
RXC pad to DCCA and clock to IDDRX1F, routed       0.250      −0.250    nextpnr, run i
primary clock tree insertion, 0.3 to 0.6 ns        0.300      −0.600    assumed (clock tree)
data pad to IDDRX1F, routed                        −0.050     0.050     nextpnr, run i
IDDRX1F setup and hold                             −0.305     −0.197    Trellis, speed 8
margin                                             1.295      0.103
=================================================  =========  ========  ==========================

Hold is the tight side. It is lost if the tree insertion exceeds 0.70 ns, and the data pads have no
DELAYF in use that could follow a larger one.

SDRAM
-----

Every SDRAM output leaves an ODDRX1F with both data inputs equal on ``clk_mem``, the clock pin an
ODDRX1F with D0 = 1 and D1 = 0 on ``clk_sdram``, 6.0 ns (216°) later, and read data enters IDDRX1F on
``clk_mem`` four edges after the READ edge. The choice of the phase is derived in the clock and reset
document. The command budget is at the SDRAM pins.

=========================================================  =========  ========  ==========================
figure                                                     setup      hold      source
=========================================================  =========  ========  ==========================
``clk_sdram`` after ``clk_mem``, CLKOS3                    6.000      −6.000    clock plan
period of ``clk_mem``                                      0.000      10.000    clock plan
PLL B to the ODDRX1F clocks, clock pin less the others     0.000      0.000     nextpnr, run i
primary clock tree, two clocks to neighbouring I/O cells   −0.100     −0.100    assumed (clock tree)
IOLDO to pad, clock pin less the others, routed            0.000      0.000     nextpnr, run i
ODDRX1F and output buffers, one cell type on every pin     0.000      0.000     Trellis, speed 8
pin-to-pin output skew in bank 0                           −0.100     −0.100    assumed (FPGA package)
board skew, clock to command and address                   −0.300     −0.300    assumed (board)
SDRAM tIS and tIH                                          −1.500     −0.800    assumed (SDRAM, -7 grade)
margin                                                     4.000      2.700
=========================================================  =========  ========  ==========================

The read budget follows a word from the SDRAM clock edge on which the SDRAM launches it to the
IDDRX1F that takes it.

=========================================================  =========  ========  ==========================
figure                                                     setup      hold      source
=========================================================  =========  ========  ==========================
two periods less the clock phase, one period for hold      14.000     −4.000    clock plan
SDRAM tAC at CAS latency 3 and tOH                         −5.400     2.500     assumed (SDRAM, -7 grade)
PLL B to the clock pin's ODDRX1F less to the IDDRX1F       0.000      0.000     nextpnr, run i
primary clock tree, two clocks to neighbouring I/O cells   −0.100     −0.100    assumed (clock tree)
ODDRX1F clock to output of the clock pin                   −0.743     0.739     Trellis, speed 8
IOLDO to pad of the clock pin, routed                      −0.100     0.100     nextpnr, run i
output buffer of the clock pin                             −2.193     1.819     Trellis, speed 8
board flights of clock and data together, 0.4 to 1.2 ns    −1.200     0.400     assumed (board)
input buffer of the data pins                              −0.970     0.921     Trellis, speed 8
data pad to IDDRX1F, routed                                −0.050     0.050     nextpnr, run i
IDDRX1F setup and hold                                     −0.305     −0.197    Trellis, speed 8
margin                                                     2.939      2.232
=========================================================  =========  ========  ==========================

The round trip u of the clock and reset document comes out 3.9 to 5.4 ns, inside the 3 to 6 ns for
which the phase was chosen. The output enable of DQ comes from a fabric register through a LUT (0.56 to
1.93 ns of routing to the pads in run i) and changes only in the idle cycle between a read and a write,
so it has no budget of its own.

SPI
---

The SPI pins are sampled by two-flop synchronizers on ``clk_proc``, and MISO leaves a slice flop. The
MISO budget is at the MCU pins at SCK = 10 MHz, from the rising SCK edge on which the MCU samples the
previous bit, against the setup and hold that the slave guarantees.

=================================================================  =========  ========  ==================
figure                                                             setup      hold      source
=================================================================  =========  ========  ==================
SCK period                                                         100.000    0.000     specification
SCK trace                                                          −1.000     1.000     assumed (board)
SCK input buffer                                                   −0.970     0.921     Trellis, speed 8
SCK pad to the first synchronizer flop, routed                     −1.715     1.715     nextpnr, run i
synchronizer, edge detect and MISO register, 2 to 3 proc cycles    −33.333    22.222    design
MISO register clock to output                                      −0.395     0.329     Trellis, speed 8
MISO register to pad, routed                                       −3.535     3.535     nextpnr, run i
MISO output buffer                                                 −2.193     1.819     Trellis, speed 8
MISO trace                                                         −1.000     1.000     assumed (board)
setup and hold the slave guarantees                                −50.000    −25.000   specification
margin                                                             5.859      7.541
=================================================================  =========  ========  ==================

The master's limits at the balls hold at the synchronizer if the routes of the three inputs differ
little enough. The limits were derived with 2 ns of skew between the input paths. In run g MOSI routed
2.188 ns later than SCK, more than that, and in run i 1.103 ns later. The limits hold with the margins
below.

=========================================================  =========  ========  ==================
MOSI at the first synchronizer flop                        setup      hold      source
=========================================================  =========  ========  ==================
MOSI setup and hold at the balls, master limits            5.000      15.000    specification
MOSI route less SCK route                                  −1.103     1.103     nextpnr, run i
sampling uncertainty, one proc cycle                       0.000      −11.111   design
synchronizer flop setup and hold                           0.000      −0.231    Trellis, speed 8
margin                                                     3.897      4.761
=========================================================  =========  ========  ==================

=========================================================  =========  ========  ==================
CS_N at the first synchronizer flop                        lead       lag       source
=========================================================  =========  ========  ==================
CS_N before the first and after the last SCK edge          20.000     20.000    specification
CS_N route less SCK route                                  0.933      −0.933    nextpnr, run i
sampling uncertainty, one proc cycle                       −11.111    −11.111   design
synchronizer flop setup and hold                           0.000      −0.231    Trellis, speed 8
margin                                                     9.822      7.725
=========================================================  =========  ========  ==================

MDIO
----

MDC runs at 2.5 MHz and MDIO changes with its falling edge. A read bit is taken from a two-flop
synchronizer in the first proc cycle of MDC high, so it is the line as it was one proc cycle before
MDC rose. The PHY figures are those of IEEE 802.3 clause 22.

=========================================================  =========  ========  ==================
write, at the PHY                                          setup      hold      source
=========================================================  =========  ========  ==================
half MDC period                                            200.000    200.000   design
MDIO route less MDC route                                  0.316      −0.316    nextpnr, run i
board skew, MDC to MDIO                                    −1.000     −1.000    assumed (board)
PHY setup and hold                                         −10.000    −10.000   IEEE 802.3
margin                                                     189.316    188.684
=========================================================  =========  ========  ==================

=========================================================  =========  ========  ==================
read, at the first synchronizer flop                       setup      hold      source
=========================================================  =========  ========  ==================
MDC period less one proc cycle, one proc cycle for hold    388.889    11.111    design
PHY output delay after MDC rises, 0 to 300 ns              −300.000   0.000     IEEE 802.3
MDC register clock to output                               −0.395     0.329     Trellis, speed 8
MDC register to pad, routed                                −3.178     3.178     nextpnr, run i
MDC output buffer                                          −1.766     1.736     Trellis, speed 8
board flights of MDC and MDIO together, 0.5 to 2.0 ns      −2.000     0.500     assumed (board)
MDIO input buffer                                          −0.876     0.826     Trellis, speed 8
MDIO pad to the first synchronizer flop, routed            −2.573     2.573     nextpnr, run i
synchronizer flop setup and hold                           0.000      −0.231    Trellis, speed 8
margin                                                     78.101     20.022
=========================================================  =========  ========  ==================

Configuration flash
-------------------

Each flash bit takes eight proc cycles. MOSI and the falling flash clock leave slice flops on the same
proc edge, the clock rises four cycles later, and the bit from the flash is registered seven cycles
after the falling edge. The flash clock reaches the configuration clock pin through USRMCLK, which
nextpnr routes to but does not time beyond its input, so the rest of that path is assumed.

=========================================================  =========  ========  ==================
MOSI, at the flash                                         setup      hold      source
=========================================================  =========  ========  ==================
four proc cycles either side of the rising clock           44.444     44.444    design
clock register to USRMCLK less MOSI register to pad        0.635      −0.635    nextpnr, run i
USRMCLK to the flash clock pin and its trace, 0.5 to 6 ns  0.500      −6.000    assumed (FPGA, board)
MOSI output buffer                                         −2.193     1.819     Trellis, speed 8
MOSI trace, 0.5 to 1.0 ns                                  −1.000     0.500     assumed (board)
flash setup and hold                                       −2.000     −5.000    assumed (flash)
margin                                                     40.386     35.128
=========================================================  =========  ========  ==================

=========================================================  =========  ========  ==================
MISO, at the register                                      setup      hold      source
=========================================================  =========  ========  ==================
taken 7 proc cycles after the fall, next fall 8 after      77.778     11.111    design
clock register clock to output                             −0.395     0.329     Trellis, speed 8
clock register to USRMCLK, routed                          −2.803     2.803     nextpnr, run i
USRMCLK to the flash clock pin and its trace, 0.5 to 6 ns  −6.000     0.500     assumed (FPGA, board)
flash output hold to valid after its clock falls           −8.000     0.000     assumed (flash)
MISO trace, 0.5 to 1.0 ns                                  −1.000     0.500     assumed (board)
MISO input buffer                                          −0.970     0.921     Trellis, speed 8
MISO pad to the register, routed                           −0.715     0.715     nextpnr, run i
register setup and hold                                    0.000      −0.231    Trellis, speed 8
margin                                                     57.895     16.648
=========================================================  =========  ========  ==================

Ports without a cycle budget
----------------------------

These ports are listed by the script with their routed delays but have no budget, for the reason given.

=========================  =====================================================================
port                       reason
=========================  =====================================================================
``clk_ref_25``             PLL reference, only its jitter matters (3.178 ns of general routing to
                           PLL A and 0.250 ns on the dedicated path to PLL B in run i)
``board_reset_n``          asynchronous, released through the reset synchronizers
``phy_int_n``              level, synchronized in proc
``phy_reset_n``            level held by a register for many cycles
``reboot_n``               pulse of 65,536 proc cycles
``mcu_irq``                level, read back by the MCU over SPI
``chirp_trigger``,         events whose rise is counted in ADC samples, so its delay is a fixed
``frame_pulse``            latency, while a fall forced by proc ends a faulty pulse asynchronously
``led[3:0]``               indicators
``flash_cs_n``             changes only between transfers, at least one SPI frame away from a
                           flash clock edge
=========================  =====================================================================

Runs
----

``make release`` of eac9381 (run i) ran ``scripts/io_timing.py`` on the committed seed 2 and gave 128
passed, 0 failed, with the margins above. On seed 2 of run g it had given 128 passed, 0 failed as well:
102 port lines (101 ports and the flash clock at USRMCLK) and 26 budget columns. The script was
also run on that seed with the pad of ``sdram_dq[7]`` taken out of the routed delays, and it failed
with ``port sdram_dq[7]: no routed pad`` (``runs/io-timing.md``).

Not checked
-----------

No figure covers the clock tree insertion, which nextpnr leaves at zero, so the ADC and RGMII receive
budgets rest on assumed insertions. The DELAYF tap count that the MCU loads is not checked by the image.
The Trellis figures are per cell type and say nothing about two pins of one type, whose skew is assumed.
Simultaneous switching, signal integrity and the board itself are outside these budgets, and so are the
MCU's own setup and hold on MISO.
