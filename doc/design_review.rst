Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the
requirements and the plan. They worked concrete cases through it and reported faults that they could
show. A second reading of the plan and the requirements added R15 to R18, and the quality measurements
added R19 and R20. Known issues of the register map added R21 and R22, and directed tests of the RTL
added R23 to R26. The full-frame worst-case run and the specification tests added R27 and R28, the
preparation of the release flow R29 and R30, a later full-frame run R31, and the synthesized
netlist and routed runs of the full image R32 to R34. A reading of the design against the
requirements before release 1.0 added R35 to R46: the release flow R35, the interface budgets and
hand-off documents R36 and R37, the engine's read cycle R38, the lockstep reference R39, flash access
at the top level R40, a proc reset against an open frame R41 and R42, the detector's offset step R43,
the field-rate frames R44 and the synchronizers R45 and R46. The plan of the two-pulse canceller was
reviewed the same way, by a reviewer who had no part in it and saw only the requirements and the plan, and
added R47 to R50. Directed tests of the RTL after release 1.1 added R51 to R57. The table keeps each failing case, its severity, the fix and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A chirp timebase in proc cycles lets the sampling instant slip against drifting ADC clocks. At
       50 ppm the first sample jumps by one sample every 20 chirps and lands anywhere in a 50 ns window
       after a reset, so the latency after chirp start is neither fixed nor repeatable.
     - serious
     - Chirp timing is counted in master-side samples. Trigger and frame pulse leave from the master's
       80 MHz clock, and the first sample is chosen by counter.
     - Capture testbench, six resets with the encode clock drifting to -200 ppm: first sample identical in
       all 24 chirps.
   * - R2
     - Pairing the sides by single arrivals within ±2.25 proc cycles picks the neighbour sample once
       gearbox lag (up to 9.4 ns), synchronizer quantization (11.1 ns per side) and 8 to 15 ns of board
       skew add up, differently after each reset.
     - serious
     - Word alignment by ALIGNWD fixes the capture latency. The pairing offset is the mean arrival
       difference over 4,096 samples, corrected by the known latency and accepted only 5 ns inside the
       ±25 ns window. Board skew budget ±10 ns at the balls (assumption).
     - Capture testbench, skew swept over ±10 ns with both bit-clock phases, and a 27 ns skew that is
       rejected.
   * - R3
     - Rotating buffers at chirp start released chirp 127 only at the next frame's chirp 0, after its
       frame buffer was marked full, so every frame lost a chirp and the first rotation after reset
       released empty buffers.
     - serious
     - A pipeline tick every chirp period, also through the idle part of the frame, with a valid bit and
       the frame and chirp numbers. A buffer is full once the rows of its last chirp are stored.
     - Top-level scenarios, every due chirp of consecutive frames with all eight channels, including the
       first frame stored after power-up and after each reset.
   * - R4
     - A reset of mem alone after 300 words of a row cleared both FIFO pointers but not the mover, so every
       later row was shifted by 300 words under valid metadata, and on mem to tx a packet remainder left
       as a new packet with a valid FCS.
     - serious
     - Every crossing word carries a start mark. A consumer leaving reset discards up to the next start
       mark, a producer that sees the other side's reset drops the current row or packet and flags it,
       and both handshake ends go idle on either reset. Resets are in the Murphi model.
     - Murphi model of the frame-buffer protocol with each reset alone. Frame-buffer, streamer and CDC
       testbenches with each domain's reset in mid-traffic.
   * - R5
     - The minimum-context test summed both sides. A span at sample 6 at order 16 predicted forward from
       10 samples before the chirp, and two spans one sample apart let the backward predictor read inside
       the other burst.
     - serious
     - A side is used only with at least the order's count of clean samples, and spans closer than the
       order are merged. The model has the same rules.
     - Repair testbench review cases (edge bursts, adjacent spans) and the specification tests of the
       repair model.
   * - R6
     - A side returning while the other was flagged could never rejoin, and with no side present the
       detectors got neither samples nor timing.
     - serious
     - A side returning alone rejoins at the next frame start as master, with the timebase step flagged.
       With no side present proc makes zero samples at 20 MS/s with its own trigger.
     - Capture testbench, losing the right side, then the left, then both, and bringing each back.
   * - R7
     - TXC left 90° after the data while the PHY's transmit delay was also on, so the PHY sampled at the
       end of each bit and received nothing.
     - serious
     - PHY transmit delay off and receive delay on, set over MDIO. Both figures are in the RGMII budget.
     - Streamer testbench, whose PHY model fails when the transmit delay is on or the receive delay off.
   * - R8
     - Only C up to 32 fits the worst-case repair budget, and a wall-clock deadline made the choice of
       zero-filled spans depend on the RTL schedule, which the model cannot match.
     - minor
     - Zero-fill is decided at span set-up by a cost formula shared by model and RTL. The deadline guard
       stays as a flagged backstop.
     - Repair testbench at C = 64 under the worst-case load, bit-exact zero-fill decisions.
   * - R9
     - Burg bounds k only to ±1. A constant context gives k = -1 and an alternating one k = +1, which an
       18-bit fraction cannot hold, and the next denominator is zero.
     - minor
     - k saturates at ±(1 - 2⁻¹⁷), and a zero denominator ends the recursion with the remaining
       coefficients at zero.
     - Repair testbench and specification tests with constant, alternating, pure-tone and zero contexts.
   * - R10
     - PCLKT7_0 and PCLKT2_0 sit on PIO C/D pads, but LVDS inputs need A/B pairs.
     - minor
     - Bit clocks on PCLKT7_1 and PCLKT2_1, confirmed to drive ECLKSYNCB.
     - ``scripts/check_lpf.py`` and the pin probe run on four seeds.
   * - R11
     - At SCK = 10 MHz, MISO changed 44 to 49 ns after the shift edge and missed the MCU's sampling edge
       at 50 ns.
     - minor
     - The next MISO bit is driven as soon as the sampling edge is detected, which leaves about 50 ns.
     - Register testbench, SPI master at 10 MHz with random pin delays: 54.4 ns of MISO setup measured.
   * - R12
     - A flagged side's DC average decayed towards the replacement zeros, so a recovered side kept most of
       its offset for dozens of chirps.
     - minor
     - The average is held while flagged and seeded with the first chirp's mean after power-up or a
       capture reset.
     - Detector model tests and testbench (seed, hold while flagged, unseed after a capture reset).
   * - R13
     - A proc reset changed MAC, IP and port registers while tx still saw the unit enabled, so one packet
       could leave with a wrong address.
     - minor
     - Each domain keeps its own register copy, loaded only by a completed request and acknowledge.
     - CDC testbench (register copies across resets) and the top-level reset scenarios, where every packet
       goes to the programmed destination.
   * - R14
     - Metadata writes (5.1 MB/s) and packet headers were missing from the SDRAM demand.
     - minor
     - Demand is 196 MB/s against 280 MB/s usable.
     - Frame-buffer testbench measures 197 MB/s of SDRAM traffic during chirps at full rate.
   * - R15
     - A bit-clock dropout of exactly one word (50 ns) leaves the frame pattern in phase, so alignment
       passes, but that side's counter misses one count. With the pairing offset kept since joining,
       left sample n is paired with right sample n+1 from then on (90° at 5 MHz), unflagged.
     - serious
     - The arrival difference is measured continuously while both sides run. A move of more than half a
       sample from its value at joining flags the side that moved, which rejoins at the next frame.
     - Capture testbench, one-word dropout on the slave and then on the master: flagged and recovered by
       the next frame.
   * - R16
     - PLL A made 720 MHz from 25 MHz, which needs an input divider that is a multiple of 5 and puts the
       phase detector at 5 MHz, below the ECP5 minimum of 10 MHz. Simulation and timing do not see it.
     - serious
     - VCO 450 MHz, CLKOP /5 for 90 MHz, feedback from a spare output at /18 with input and feedback
       dividers of 1, so the phase detector runs at 25 MHz.
     - ``tests/test_clock_plan.py`` checks both PLLs against the phase-detector and VCO ranges and rejects
       the old setting.
   * - R17
     - A 100-sample burst with 16 guard and 32 training cells has both training windows inside the burst
       for its middle samples, so the burst raises its own threshold and only its ends are flagged. Burg
       then trains on about 50 corrupted samples as clean context.
     - serious
     - The guard range goes to 128 cells so the training windows can lie outside the longest required
       burst. The default guard is 100, the longest burst that the scene generator produces.
     - Detector model test with a 100-sample and a 28-sample burst, guard 100 against guard 16.
   * - R18
     - A reset of mem and tx alone (PLL B losing lock) returned their register copies to reset values, and
       nothing reloaded them, so the stream resumed to the default destination while SPI read back the
       programmed values.
     - serious
     - proc resends every register copy when a receiving domain leaves reset, holds that unit idle until
       the copies are acknowledged, and keeps an interrupted write pending until it completes.
     - CDC and register testbenches, copies equal to the proc value after every destination reset,
       including a write in flight.
   * - R19
     - In the first and last G + T cells the window outside the chirp was replaced by the other
       one, which in a chirp with two bursts often lies on the second. Both SO windows then sit on it. In
       chirp 29 of the main quality case a 10.9 dB burst at samples 43 to 76 trains only on cells
       n + 101 to n + 132, inside a 14.4 dB burst at 130 to 210, and is not flagged. 286 of 327 misses
       were of this kind, and detection reached 96.7% against the 98% bar.
     - serious
     - A window that would leave the chirp is moved inside it, to cells 0 to T - 1 or 512 - T to 511.
       A first or last span with fewer than max(gap, P) clean samples to the chirp edge is
       extended to it, and the default scale is 0x0440. Detection is 99.0% with the floor at +1.97 dB.
     - Quality test on 1,245 bursts (99.01%) and the detector testbench cases for the clamp and the edge
       extension.
   * - R20
     - Every halving of FFT stages 3 to 9 and of the separation rounded a tie up, a mean error of 1/4 LSB
       per part. The twiddles that follow rotate that offset into every bin, not only bin 0. On white noise
       of 16 LSB rms the transform error was 0.912 LSB² per bin, 0.647 LSB² of it the same in every chirp, and
       the clean floor of the bit-exact chain lay 1.5 dB above the floating-point chain, which also hid part
       of the floor excess of the repaired chirps.
     - serious
     - Every rounding of the window, the FFT and the separation rounds a tie to odd. A halving ORs the
       dropped bit into the lowest bit, so it needs no adder and can no longer saturate. The rounding noise
       is derived per step in the FFT section, 0.437 LSB² per bin, 0.83 dB over a 16 LSB rms floor.
     - FFT model test on white noise (0.437 LSB², within 0.02 dB of the derivation), the clean-path check of
       the floating-point reference (+0.86 dB), the FFT unit and stage testbenches with ties in every
       rounding (``runs/fft-rounding.md``).
   * - R21
     - A proc setting written between ticks *k* and *k* + 1 reached every unit at tick *k* + 2, that is the
       detector of chirp *k* + 2, the engine of chirp *k* + 1 and the FFT unit of chirp *k*, so the stages of
       one chirp used different settings and its header named the transform's. With two active chirps in a period of three, two frames carried two
       sets each. Writing ``DEST_MAC_HIGH`` before ``DEST_MAC_LOW`` while streaming sent 9 packets to a new
       high half with the old low half.
     - serious
     - The proc settings are taken with chirp 0 of every frame and carried with each chirp through
       detection, repair and transform. The address registers are staged and ``NETWORK_UPDATE`` takes them
       into one register copy, which tx applies at a frame start on the wire.
     - Top-level scenario ``settings_change``, which fails on the previous design, and the register
       testbench (``runs/settings-boundary.md``).
   * - R22
     - Misaligned and handover counts, the measured side offset, FFT overruns, the frame-buffer state,
       discarded packets and receive FCS errors were produced but not mapped, so the MCU read no trace of a
       dropped chirp or a cut packet.
     - minor
     - Mapped at 0x23, 0x26, 0x3A to 0x3E and 0x40, crossed into proc by value handshakes where they count
       in mem, tx or rx.
     - Top-level scenario ``status_registers``, which makes each one move and reads it over SPI, and the
       register testbench (``runs/settings-boundary.md``).
   * - R23
     - A frame whose last chirp lost rows, to a mem reset or a side fault at the end of the frame, could
       close only when both FFT units delivered rows of the next frame. At the top level a PLL B loss
       during the rows of chirp 3 left 2 of its 8 rows, and the frame left 481 µs after its last chirp,
       once the next frame had begun.
     - minor
     - The writer also closes the open frame after 8,192 idle cycles (82 µs), longer than any gap between
       two rows of one frame (5,001 + 280 cycles). The Murphi model fires the time-out only once no row of
       the open frame is left to come, and a time-out at any moment splits a frame.
     - Top-level scenario ``frame_end_reset`` (readout 219 µs after the last chirp), frame-buffer tests
       ``last_chirp_row_cut`` and ``last_chirp_unit_silent``, Murphi model (``runs/frame-end-readout.md``).
   * - R24
     - A tick less than 532 cycles after the tick that starts a repair, which a change of ``FIRST_SAMPLE``
       can cause by cutting a window, left the deadline guard's span map partly an earlier chirp's, so
       masking was not defined. The cut chirp never got its window flags, and the detector dropped its list
       at the next tick, so the engine sent it with an all-zero tick record.
     - minor
     - The detector releases a chirp still held at the next tick in that tick cycle, with both lost bits
       and an empty list if its window was cut. The engine masks an unfinished chirp whole, with
       ``deadline_hit``, when its map is incomplete at the tick.
     - Detector cases ``window_flags_missing`` and ``early_tick``, and ``tb_early_tick`` with a detector
       feeding a repair engine (``runs/early-tick.md``).
   * - R25
     - The first chirp after a side joined carried that side's lost flag, although every sample of its
       window came from the side, because the tick record kept the missing-word events of the slots before
       the join. Every top-level scenario showed it on the first chirp with samples after reset.
     - minor
     - The lost bits of a tick record come from the state at the tick and the window flags only. The
       interface defines them by the chirp's own samples.
     - Top-level checker (lost bits required or allowed only by the tick and the window), capture
       testbench check on every join (``runs/join-lost-flag.md``).
   * - R26
     - Icarus rejected named assignment patterns, ``inside`` and members of unpacked array elements in the
       aligner, the frame buffer, the span list and the repair counters, and an enumerated ternary in the
       transmit framer, so the RTL four-state run of the release could not start. Started, it saw control
       outputs unknown, because a reset held from time zero gave the reset synchronizers no edge.
     - serious
     - The constructs are written out without changing the logic, and the four-state bench presses the
       board reset after the PLLs lock. The run is a CI step.
     - ``make -C tb/top fourstate``, 22 watched points known after reset, and the unchanged top-level
       scenarios bit-exact (``runs/fourstate-rtl.md``).
   * - R27
     - Two bursts totalling 128 samples become much longer spans with the default margin of 20 and merge gap
       of 63, a median of 245 samples a row and up to 446, and false alarms add a third span in one row in
       17. At 8 cycles a predicted sample the cost formula tapered a span for the budget in 192 of 992 rows
       of the full-frame worst-case run, although repair must keep pace with that load.
     - serious
     - Four multipliers a predictor direction, one sample every 4 cycles with only tap 1 in the loop, and two
       training lanes for every pass after pass 0 on an even and an odd error memory. Twelve MULT18X18D an
       engine. The largest chirp total of the run's scene falls from 5,842 to 3,711 cycles, budget 4,300.
     - ``test_worst_case_load_repaired_in_full`` in ``tests/model/test_quality.py``, the census of
       ``tb/burg/worst_case_load.py`` on 21 scene seeds, the repair testbench bit- and cycle-exact
       (``runs/burg-worst-case-load.md``).
   * - R28
     - A full-scale tone in the context (32,000 at 2.9 rad per sample, context 20) grows the prediction past
       16 bits, because the 18-bit taps put the tone's poles just outside the unit circle. The clipped value
       entered the recursion and the fill came out with its sign turned over, errors up to 18,265.
     - serious
     - The prediction recursion keeps 18 bits and only the value passed to the cross-fade is saturated to
       16 bits.
     - ``test_full_scale_tone_keeps_its_sign`` (30,000 to 32,767), eight full-scale review chirps of the
       repair testbench with a bound on the fill (``runs/burg-full-scale-tone.md``).
   * - R29
     - The flash image gave ecpmulti the golden image as a plain input at address 0 and the primary at
       0x400000, so it carried no jump record. Nothing in the flash pointed the device to the golden
       image after a failed load, and no check looked at the image beyond two header bytes.
     - serious
     - ``ecpmulti --golden --goldenaddr 0x400000``: primary at 0, golden at 0x400000, the primary again
       at 0x800000 (ecpmulti needs a second input behind the golden image), jump record at 0xFFFF00.
       ``scripts/check_flash_image.py`` parses every bitstream, its next-image address and the jump
       record, and fails the build. The device's own fall-back stays an assumption until a board shows it.
     - ``tests/test_flash_image.py``, image built without ``--golden`` rejected
       (``runs/dual-boot-image.md``).
   * - R30
     - Every crossing bound was to be checked against the largest delay nextpnr reports between two
       clocks, one path per clock pair. A crossing outside the synchronizer library, a skewed Gray bus
       or a slow synchronizer stage would pass, and the release of asynchronous resets was not timed.
     - serious
     - ``scripts/check_crossings.py`` finds every crossing in the routed netlist, groups it by crossing
       instance and bounds skew, latest arrival and synchronizer stages from the report's arrivals.
       ``scripts/check_reset_release.py`` bounds every reset release to one period less 1.0 ns.
       ``make routed-checks`` runs both.
     - ``tests/test_routed_checks.py`` with doctored reports, a two-clock design with a stray crossing
       and two units out of context (``runs/routed-checks.md``). Not yet run on a routed full design.
   * - R31
     - The frame-buffer writer took a frame's active chirp count from a mem copy of ``FRAME_CONFIG`` when
       the frame's first row arrived, about 140 µs after its first tick, while the capture takes the count
       at its own frame start. After a write early in a frame the writer used the next frame's count. A
       lower count closed the frame early and discarded its later rows (two chirps of each of two frames in
       ``frame_config_change``, and the extra allocation dropped a later frame). A higher count left the
       frame to the idle time-out, 82 µs late, which in the full-frame run moved the last short frame's
       packets across the scenario's mark, so that the run waited into the next 128-chirp frame.
     - serious
     - proc ends a frame at its first idle tick, or at an active tick of a newer frame, and sends the frame
       number and last active chirp of the last two frames to mem. The writer takes the open frame's last
       chirp from them, and 127 until they name it. The full-frame scenario counts its 1,024 packets from
       1 ms after the frame start, once the short frame has left.
     - Top-level scenario ``frame_config_change``, which fails on the previous design, the frame-buffer
       testbench, and the full-frame run (``runs/worstcase-full-frame.md``).
   * - R32
     - The 22 registered copies of the proc reset (aligner, register file, both captures, every detector,
       engine and FFT unit) are identical flip-flops. The ``keep`` attribute on their nets did not keep
       the flip-flops, and yosys merged them into one, which drove 13,106 reset pins across the die. The
       release was then neither local nor bounded, and the net carried the most overuse of any net in
       routing (run b).
     - serious
     - ``scripts/synth.ys`` keeps the flip-flops that drive the copies. The largest proc reset net is now a
       detector's own, 986 pins.
     - ``scripts/check_copies.py`` on the synthesized netlist in CI, which fails on the netlist of
       8843503 (``runs/reset-copies.md``).
   * - R33
     - The detection and repair settings were one register each, shared by the eight channels. Synthesis
       merged the settings clamps of all eight units into one cone of logic, and its results crossed the
       die to every unit: the worst proc path of run c seed 2 (87.41 MHz) and run d seed 4.
     - serious
     - Each channel holds its own registers of both sets, loaded in the same cycles from the same values
       (``next_settings`` of the register file, and the detection set at the tick), so the clamps are
       built per channel.
     - 13 top-level scenarios; the register testbench checks ``next_settings`` against the set that
       ``proc_settings`` takes and fails when it differs; ``scripts/check_copies.py``; run g
       (``runs/full-pnr-run-g.md``), where no settings path is among the worst.
   * - R34
     - The placer put the two flops of a synchronizer up to 3.4 ns apart, because their path has a whole
       period of slack, which left less than 80% of a period to settle (runs c to e).
     - moderate
     - ``scripts/pre_route.py`` moves the second flop of each pair into a free flop site in the tile of
       the first or within two tiles, before routing.
     - Routed crossing check, 153 of 153 on the committed seed of run g; a pair with no free site nearby
       stayed as placed; since R46 it is moved whole or fails the seed (known issue 2 of the README).
   * - R35
     - The release script failed as soon as any seed failed and judged nothing until the last seed
       ended. In run g seed 1 had not routed when the run was stopped, so the release's own timing
       summary, routed checks and bitstream were never produced, although the committed seed and two
       others had met every clock.
     - moderate
     - Each seed is recorded as met, missed (failing clocks with slack, hold violations), not routed within
       its limit or failed in nextpnr. Routed checks run on every routed seed, and the committed seed is
       packed as soon as it routes. ``scripts/release_summary.py`` judges the bar and every step from the
       files and always writes ``summary.md`` and ``summary.json``. A non-committed seed that does not
       route no longer fails the release by itself.
     - ``tests/test_release_summary.py`` in CI (19 cases): fails on a doctored release where the
       committed seed has proc at 88.50 MHz, and on a missing step log; passes with seed 1 past its limit.
   * - R36
     - The ADC lanes at 320 Mb/s had no timing budget at the balls, and the SDRAM, RGMII, SPI and flash
       budgets were written with assumed figures only, which the clock and reset document said a release
       run would replace, though no run did. nextpnr gives 0.0 ns for every global and edge clock tree,
       so with an edge clock insertion of 0.8 ns (assumed) the lanes miss hold by 0.086 ns at the reset
       value of 0 DELAYF taps.
     - serious
     - ``scripts/io_timing.py`` fills one budget per interface from nextpnr's routed delays of the seed,
       the speed grade 8 figures of the Trellis timing database and marked assumed figures, and fails on
       a negative margin or a port without pad, delay or budget. The lanes need 4 to 57 taps, which the
       MCU loads. The clock tree insertions stay assumed.
     - ``tests/test_io_timing.py`` (typed-in pads and 12 doctored cases that must fail); run g, seed 2:
       128 passed, 0 failed (``runs/io-timing.md``).
   * - R37
     - The interface document gave outcomes only where SPI requests meet. Where the frame buffer's writer
       and reader, a refresh and a burst, an ARP reply and a data packet, or MDIO and flash requests meet,
       the outcome seen at the ports and registers was not stated, so it could not be verified from.
     - moderate
     - "Where requests meet" in the interface document states each outcome, read from the RTL of the
       frame buffer, the transmit path, the MDIO master and the flash access.
     - No new test. ``make -C tb/streamer`` checks that replies alternate with waiting data packets, the
       SDRAM model of ``make -C tb/frame_buffer`` checks the refresh interval, and the Murphi model checks
       buffer ownership. The other outcomes were read from the RTL only.
   * - R38
     - Two cycles after a tick the engine's ``read_data`` carries a sample read at the repair side's
       address, because the chirp buffers change roles at the tick edge after the block RAM took its
       address. Neither the model testbench nor any other check showed that the FFT unit never uses that
       cycle. With the first read moved into the tick cycle, the model comparison saw 21 wrong samples in
       338 chirps, since the repair side mostly rests at address 0.
     - moderate
     - The engine is unchanged. The engine testbench fails any read presented in a tick cycle, and the
       top-level testbench fails any engine tick that falls in its FFT unit's read window (counts 0 to 511
       for lanes 0 and 1, 512 to 1023 for lanes 2 and 3).
     - ``make -C tb/burg`` and every top-level scenario. Both checks fail on a release offset moved onto
       the tick cycle (``runs/engine-read-cycle.md``).
   * - R39
     - The lockstep targets in CI compared the engine and the detector with ``HEAD``, which in a clean
       checkout is the tree itself, so they could not fail and were still counted as passed.
     - moderate
     - The make targets compare with cb8c909, the RTL before both area rewrites, on which the model
       testbenches, the top-level scenarios and the netlist smoke test were run. A change of an output on
       purpose must move ``REFERENCE``.
     - ``make -C tb/burg lockstep`` and ``make -C tb/detector lockstep`` in CI. A one-bit change of
       ``read_data`` fails at cycle 9,409 (``runs/lockstep.md``).
   * - R40
     - No top-level scenario reached ``FLASH_CONTROL`` or ``FLASH_DATA``, and the top-level testbench tied
       ``flash_miso`` low with no flash on the board, so the flash path through the pins and USRMCLK and a
       proc reset during a transfer were tested only in the flash unit testbench.
     - moderate
     - The top-level testbench places the flash model behind the board delays of the flash timing budget,
       and the ``flash_access`` scenario reads the identification and one page, cuts a page program with
       a proc reset inside a byte and accesses the registers at once after the release.
     - ``flash_access`` in the CI set of ``tb/top``. It fails on a wrong expected byte
       (``runs/flash-access.md``).
   * - R41
     - A proc reset restarts the frame numbers at 0, while the frame open in mem stayed open until the
       writer's idle time-out, 82 µs after its last row. A row of the new frame 0 reaching mem before that
       joined an open frame 0, and a row of a new frame met by an open frame with a higher number was
       discarded as a late row. On 8d3203c the open frame was still being written 20 µs after the reset;
       with the new frames 140 µs or more behind the reset, the time-out hid the join at the ports.
     - serious
     - The write-side resets of both row FIFOs reach mem through ``u_unit_reset_sync``. Rows staged while
       the notice is high are stale and are taken first, a frame open at the reset takes only stale rows,
       and it closes as soon as none is left. The count of stale rows is taken from the queue in the
       cycle after each notice cycle, because counting the row committed in the notice cycle put the row
       FIFO's read data in front of its adder and missed mem on every seed of release run h.
     - Unit test ``proc_reset_open_frame`` (fails with the notice held low: 32 packets in one frame, none
       after the restart); top-level ``proc_reset_open_frame`` (fails on 8d3203c: ``BUFFER_STATUS`` 4
       after the reset); Murphi model with restarting frame numbers (``runs/murphi-frame-buffer.md``);
       ``make -C tb/frame_buffer lockstep``, equal to the counting mover of cd725f5 in every cycle
       (``runs/release-run-h.md``).
   * - R42
     - With no ADC side present the aligner took ``FRAME_CONFIG`` live. Raising it after a frame's active
       part made a later chirp of the same frame active again, so the frame ended at its first idle tick
       and the later chirp opened a second buffer with the same frame number. The next frame then found
       no free buffer and was dropped.
     - moderate
     - A synthetic chirp is active only as chirp 0 or after an active chirp, so an active part once ended
       stays ended until the next frame.
     - Top-level ``frame_config_no_side`` (fails on 8d3203c: active chirps 0 to 3 and 6 in one frame, the
       next frame dropped).
   * - R43
     - A tick 4 to :math:`\alpha + 3` cycles after sample 511 met the detector's offset update still in
       progress, because the step was shifted one bit per cycle. A seed then took the next chirp's sample 0
       into the chirp sum, and the first one or two samples of the next chirp were corrected with the old
       offset, so the RTL differed from the model. Only a change of ``FIRST_SAMPLE`` brings a tick this
       close to the end of a window.
     - minor
     - The chirp sum starts at 256 and the offset is held with 128 added, so the seed goes through the
       update adder and the rounded offset is a bit select. The shift by :math:`\alpha` takes one cycle, and
       the new offset is in place 4 cycles after sample 511 for every :math:`\alpha`.
     - Detector case ``quick_tick``, which fails on 8d3203c with 4,096 of 4,617 checks; detector lockstep
       against 8d3203c, equal in every other case. The top-level scenario ``first_sample_change`` puts a
       tick one slot after a window, but at the top level such a chirp is idle or flagged, so it passes on
       8d3203c as well (``runs/detector-offset-step.md``).
   * - R44
     - The only full-length top-level run shortened the frame period from 800 to 200 chirp periods and
       the packet interval from 4,500 to 1,130 tx cycles, so the readout ran four times faster than in
       the field. No run showed 25 frames a second, a frame's readout against its 40 ms, or the SDRAM
       demand at the field's readout rate, and the shortened run puts 299 MB/s on the bus over 50 µs,
       above the 280 MB/s usable.
     - moderate
     - The scenario ``fieldrate`` runs two consecutive frames of 128 chirps at 800 chirp periods and the
       reset value of ``PACKET_INTERVAL`` under the worst-case burst load, and the testbench logs the
       SDRAM data beats every microsecond.
     - ``make -C tb/top fieldrate`` (outside CI): 25.00095 and 24.99794 Hz, 1,024 of 1,024 packets per
       frame, 36.84 ms on the wire, at most 276.5 MB/s over 50 µs and 196.8 MB/s over chirps with
       readout (``runs/field-rate-frames.md``); its checks fail on the ``worstcase_full`` run.
   * - R45
     - The stream enable reached its synchronizer into mem as an AND of the value and valid bits of the tx
       register copy, and the master select reached the capture synchronizers as logic of the aligner's
       mode and master registers. Both inputs can change in one cycle, at the first copy after a reset
       or at a handover, so the first flop could sample a glitch. The crossing check did not look at
       what a first flop samples.
     - moderate
     - The stream enable is registered in tx and the master select in proc, one cycle later on two
       control levels. ``scripts/check_crossings.py`` fails a synchronizer whose first flop reaches more
       than one register through logic.
     - ``tests/test_routed_checks.py`` (a typed-in AND of two flops fails, one flop through a LUT
       passes); run g's routed seeds 2 to 4 fail at ``u_stream_sync`` and both ``master_sync``; the
       packed netlist of the fixed RTL has no such first flop (``runs/synchronizer-placement.md``).
   * - R46
     - On seed 4 of run g the acknowledge synchronizer of ``u_rx_fcs_errors_sync`` arrived at 1.831 ns
       against 1.60 ns, because the pull-in found no free flop site within two tiles of the first flop
       and left the pair as placed without failing the seed.
     - moderate
     - ``scripts/pre_route.py`` places every synchronizer in one tile, moving the whole synchronizer to
       the nearest tile with room when the first flop's tile has none. A synchronizer left apart ends
       the seed with exit status 1.
     - Run g's netlist placed again on seeds 1 and 4, all 191 pairs in one tile; a run where no site is
       accepted exits with status 1 (``runs/synchronizer-placement.md``).
   * - R47
     - The left ADC loses its bit clock in chirp 40 and the right side takes over as master. Read as one
       flag for the image, side-lost zeroes chirps 40 to 127 on all eight channels, the four intact right
       channels included. Read per side, the right channels' chirp 41 is cancelled against chirp 40,
       whose trigger came from the other ADC. At 10 ns of side offset the clutter at a 5 MHz beat turns by
       18° and is suppressed by only 10 dB, in a packet marked cancelled.
     - serious
     - Lost and misaligned flags are judged for the channel's own side only, and a master handover or
       timebase step flagged on a chirp leaves that chirp without a reference.
     - Model: ``test_side_flags_are_judged_per_side``, ``test_handover_leaves_no_reference`` and
       ``test_timebase_step_leaves_no_reference`` in ``tests/model/test_canceller.py``. Unit case
       ``canceller_side_flags`` and ``canceller_side_flags_right``, and top-level scenario
       ``canceller_side_loss`` (left side lost mid-frame, right channels cancelled up to the handover and
       without a reference just after it, bit-exact).
   * - R48
     - mem is reset while the left unit drains chirp 40, channel 2, at bin 100. If the producer dropped the
       rest of the row, the reference would hold chirp 40 in bins 0 to 99 and chirp 39 above, chirp 41
       would be cancelled against that mixture, and a mover at 10 kHz would vanish in bins 100 to 255. The
       model cannot know the drop point, so the RTL could not match it.
     - serious
     - A row that mem drops is still drained through the notch and canceller stages in full, its words
       discarded by the row mover, so the reference always holds a whole chirp. The reference record is
       written with the channel's last bin.
     - Model: ``test_row_dropped_at_mem_still_updates_reference``. Top-level scenario
       ``canceller_mem_reset`` (mem reset in mid-row with the canceller on, the next chirp bit-exact). The
       unit has no mem side, so no unit case covers the drop itself.
   * - R49
     - A mover of magnitude 22,360 at 10 kHz gives a difference of (40,000, 20,000), which saturation per
       part clips to (32,767, 20,000). Its magnitude falls by 1.3 dB and its phase moves 4.8°, differently
       per channel, which corrupts the angle estimate without a flag.
     - minor
     - The output is half the difference with the FFT's rounding (nearest, ties to odd), which always fits
       16 bits and keeps the phase. The mover's gain becomes :math:`|\sin(\pi f_d T)|`.
     - Model: ``test_difference_extremes_fit_16_bits`` and ``test_full_scale_movers_keep_gain_and_phase``.
       Unit case ``canceller_movers`` (differences up to ±65,535).
   * - R50
     - A 60-sample tapered-zero span in chirp *n* leaves about 13 dB less suppression in chirps *n* and
       *n* + 1, and the packet of chirp *n* + 1 does not show it.
     - minor
     - The header of a cancelled chirp carries the reference chirp's number (byte 24) and its zero-filled
       and deadline-hit flags (byte 25).
     - Model: ``test_zero_filled_reference_flags_carried``. Unit case ``canceller_side_flags`` and
       top-level scenario ``canceller_zero_filled``.
   * - R51
     - The left bit clock stops 0 to 950 ns into a chirp trigger or frame pulse, or its frame clock slips.
       The right side takes over, but the pin stays high for the whole stop (2.6 to 30.2 µs), because each
       side counts its pulse down only on its own samples, and the new master's edges cannot show. A clock
       that never returns holds the front end's chirp start high for good.
     - serious
     - Each side's pins pass through a guard that proc clears asynchronously while the side is not master
       or when a pulse has been seen high past 1.02 µs, released in the side's ``adc_clk``, so a returning
       clock cannot resume a stale count.
     - Top-level scenarios ``trigger_stop`` (CI) and ``trigger_slip``; every scenario bounds each pulse at
       1.05 µs and ``pins_every_chirp`` wants one trigger per active chirp after the handover.
   * - R52
     - ``SPANS_REPAIRED`` adds the listed spans of every row whatever their fill, also with repair
       disabled, ``SPANS_ZERO_FILLED`` and ``DEADLINE_HITS`` add one per row, and eight rows of eight
       spans add 0 in a 6-bit sum.
     - minor
     - The chirp status carries per-row counts of predicted, tapered and masked spans, each listed span in
       exactly one, and the counters add them over the eight rows in 7 bits.
     - Repair bench against the model's span decisions, ``tb_masked_whole``, ``tb_early_tick``; top-level
       scenarios ``span_counters`` and ``span_deadline`` against the model chain with the deadline guard.
   * - R53
     - With no side present a ``FIRST_SAMPLE`` raise inside the running window starts a second window in the
       same chirp. Both windows are sent, the frame is opened twice, and a restart within 1,573 cycles of
       the cut tick swaps the engines' buffers under an FFT read and loses the chirp before it.
     - serious
     - A restart tick keeps the frame number and the detector releases the cut chirp inactive, so only the
       later window is sent. The FFT unit passes an idle chirp in one cycle, and a
       restart is deferred to the next chirp only while an FFT read of an active chirp runs.
     - Top-level scenario ``first_sample_no_side`` (CI) and ``first_sample_change``, whose checker now
       fails a chirp sent twice, a frame opened twice and a sent frame without chirp 0. FFT unit cases
       ``idle_pass`` and ``canceller_idle_pass``.
   * - R54
     - A word dropped by either side during the 4,096-slot offset measurement shifts one side's words by a
       sample; every later slot still pairs, the mean mixes two pairings, and a healthy side joins with a
       biased reference and is flagged misaligned a frame later.
     - serious
     - A gap of 8 or more proc cycles in the joining side's arrivals restarts the measurement within the
       16-restart rule; a gap in the master's flags the master, and a gap after the sum is complete flags
       the joining side.
     - Capture bench phase ``measure``: slave drops at 44 to 97 µs and a master drop, 180 ppm, 6.7 ns skew,
       ``SIDE_OFFSET`` within 1,843 units of 2,470 and no later flag.
   * - R55
     - A lone master that drops one word runs one sample late from then on with no flag and no event,
       because only the pairing check, which needs both sides, looks for a dropped word.
     - serious
     - The same arrival gap flags a master with no present partner as lost, counted in its loss counter,
       and it recovers by retrain and a rejoin alone at the next frame start.
     - Capture bench phase ``lone``: drops 40, 250 and 460 samples into the window.
   * - R56
     - A peer's reset clears a crossing's output asynchronously in a domain that keeps running (row FIFO
       ``write_ready`` on a mem reset, capture FIFO ``read_valid`` on a side reset, and others), so flops of
       that domain can disagree at one edge and a row FIFO's credits can stall for good.
     - serious
     - Every crossing sees the peer's reset only on its own clock: the FIFOs clear both pointers by a
       four-phase handshake, the handshakes pass each side's reset as a synchronized flag.
     - ``scripts/check_reset_domains.py`` on the synthesized netlist (CI and release), which listed 146
       flops before the mend; crossing bench edge checks.
   * - R57
     - RX_ER with RX_DV on a preamble byte or the SFD does not spoil the frame, so such an ARP request is
       answered and ``RX_FCS_ERRORS`` does not move.
     - minor
     - The parser takes RX_ER from the first byte of the frame.
     - Streamer bench: 35 requests with RX_ER on a preamble byte or the SFD, and clean ones for 1 to 7
       preamble bytes.
