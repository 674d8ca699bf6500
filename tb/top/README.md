# Top-level testbench

`tb_top.sv` drives `shelter_rim_top` at its pins. Two ADC models play one sample stream from a
shared encode clock, each with its own board skew, and both drift together against the 25 MHz
reference. An SDRAM model, an RGMII PHY model and an SPI master complete the board. The bench
reads a command file, programs the image over SPI, injects the scenario's faults and logs every
ADC sample, pipeline tick, pin pulse, reset edge and decoded UDP packet into its run directory.

The configuration flash is `tb/models/spi_flash_model.sv` behind the board delays of the flash timing
budget, clocked from the USRMCLK pin of the register file's flash unit, which the flash sees as low
while it is released. A scenario with a `flash` entry loads one page of seeded bytes into it.

The sample stream follows the chirp trigger, as the radar front end would. Each trigger starts the
next chirp of a scene table written by `stimulus.py` from `model/scene.py`, placed so that the
processed window falls on the table's 512 samples. Outside the window the chirp is mirrored, which
keeps the stream continuous.

`check.py` then rebuilds every active tick with the bit-exact model chain, in tick order, with the
detector state carried from chirp to chirp and reset where the image's proc domain was reset. The
offset between the image's sample index and the ADC sample number is found by exact match on the
first chirp of each run of chirps, and the checks below are made on every packet.

| check | rule |
|---|---|
| bins | every bin of every packet equals the model, except on a side whose fault falls inside the window |
| metadata | burst count, repaired and zero-filled samples, repair cycles, order, context, mode, notch, zero bytes |
| canceller | with FFT_CONFIG bit 4 in the set of a chirp's frame, the expected bins and header come from the model's uncancelled rows through the canceller and reference rule of `tests/spec/spec_canceller.py`, per unit and channel, with the records of every chirp the unit drained (rows that mem dropped included, chirps it dropped on an overrun left out); flags 12 and 13 and bytes 24 and 25 follow the rule on every packet, and frames with the bit clear are checked as before |
| settings | each chirp is modelled with the set taken at its frame's first tick (`FrameSettings`), from the register writes logged at their write strobe, and every chirp of a frame reports one set |
| capture flags | lost bits set by the state at the tick and by the window, the others by every event since the previous tick, as the capture section states |
| other flags | zero-fill and overflow as the model says, row lost and frame dropped only near resets |
| deadline guard | spans still open when the tick after the one that started their repair comes, by the phase lengths of the repair engine's schedule (`model/repair_cycles.py`), read as zero in the bins and set the deadline-hit flag; a span end within 2 cycles of that tick fails as undecided |
| damage | a chirp whose window a side fault hits is flagged on itself or on the next chirp, which must be active |
| completeness | every active chirp of a frame that a later frame follows arrives with all eight channels, once (R3) |
| sent once | no chirp of a frame leaves twice, a chirp whose window started again within its period leaves only from the later window, packets leave in frame, chirp and channel order, so no frame number is opened twice, and every sent frame carries its chirp 0 |
| order | frames leave one at a time and in order |
| readout | every frame starts to leave within 7 chirp periods of its last active tick or of the frame before it, not counting time with mem in reset or the link down, so no frame waits for the next one |
| fixed latency | one sample-index offset between proc resets and flagged rejoins, one trigger-to-window offset less the `FIRST_SAMPLE` taken at the frame pulse, and one tick latency within synchronizer jitter across every reset (R1) |
| addresses | MAC, IP and ports of every packet are one whole set taken by `NETWORK_UPDATE` (R13, R18), the packet interval is kept |
| registers | values read by `observe` commands meet the bounds of the scenario's `register` expectations |
| repair counters | between two reads of `SPANS_REPAIRED`, `SPANS_ZERO_FILLED` or `DEADLINE_HITS`, the counter grows by the spans that the model predicted, tapered or left to the deadline guard, in the rows of every active chirp released between the reads, each listed span in exactly one of the three, so a span that the guard masks counts only in `DEADLINE_HITS`; a read while a chirp may be counted (from the tick that starts its repair to 2 µs after the tick that releases it) fails |
| deadline interrupt | `IRQ_STATUS` bit 2 read set exactly when `DEADLINE_HITS` changed since the bit was last cleared |
| pins | no `chirp_trigger` or `frame_pulse` pulse lasts longer than 1.05 µs, in every scenario, a pin still high at the end counting to the end; with `pins_every_chirp`, one trigger rise for every active chirp with samples and one frame pulse rise for every chirp 0, whichever side is master |
| board | ARP replies, FCS errors only from transmit resets, SDRAM, PHY, SPI and pin checks of the bench itself |
| engine read cycle | no engine tick falls in a cycle in which its FFT unit presents a read whose data it uses, so the FFT unit never takes `read_data` two cycles after a tick (R38) |
| flash | the flash model reports no timing or protocol error, and a proc reset inside a transfer leaves `flash_cs_n` high, the flash clock stopped and both flash registers at zero |
| field rate | in a scenario with `field_rate`: consecutive whole frames of 128 chirps, 800,000 ADC samples (25 Hz within the clock tolerance) between the ticks of chirp 0, every packet of each frame sent, each frame on the wire and gone within its frame period and before the next frame's last chirp, packets at least the reset-value interval apart, and the SDRAM data beats (4 bytes each, logged every microsecond) within 280 MB/s over any 50 µs and any 6.4 ms; figures in `fieldrate.json` |

Rows may be missing only for chirps next to a proc, mem or tx reset, as the reset tables allow. A proc
reset returns the tx copy to its reset value, so the stream stops until the MCU sets `CONTROL` again, and
the frames that open meanwhile are skipped. The sample index counts slots since the proc reset, so each
proc epoch has its own offset.

A reset of mem alone cannot be raised at the pins, because mem and tx share PLL B. The `mem_reset`
command therefore forces the input of the mem reset synchronizer, optionally once a packet is half-way
across to tx. A reset longer than 15.6 µs leaves out refreshes, which the SDRAM model reports. The
bench counts them apart, at most one per refresh interval of the reset and two more, because the
controller initializes the SDRAM again afterwards. The allowance counts violations of any kind within the
reset and the 2 µs after it, and every violation outside it fails the run.

## Running

| command | runs |
|---|---|
| `make -C tb/top` | the CI set in parallel: base, resets, sides, the short worst case, the register scenarios, `flash_access`, the canceller scenarios, `trigger_stop` and the counter scenarios |
| `make -C tb/top base`, `resets`, `sides`, `canceller`, `worstcase`, `registers`, `counters` | one group |
| `make -C tb/top triggers` | `trigger_stop` and `trigger_slip`, the second outside CI |
| `make -C tb/top worstcase-full` | one whole 128-chirp frame under the worst-case load, outside CI |
| `make -C tb/top fieldrate` | two 128-chirp frames at the field settings under the worst-case load, outside CI (about 30 minutes) |
| `make -C tb/top selftest` | the checker on the base run with one bin bit flipped, which must fail |
| `make -C tb/top canceller-selftest` | the checker on a copy of the `canceller_toggle` run carrying the packets it expects, which must pass its bin, metadata and canceller checks, and with one bin bit flipped, which must fail |
| `make -C tb/top coverage` | line coverage of `rtl/` from the base scenario (`COVERAGE_MINIMUM=90` makes it a gate) |
| `make -C tb/top fourstate` | a short Icarus run that looks for unknown values after a board reset pressed once the PLLs lock, also a step of `.ci/run` |

The `wait_chirp C T` command waits up to T µs for the tick of active chirp C. A scenario whose `adc` entry
lists sides in `dco_off` starts with those bit clocks stopped, before the image leaves reset, and a
`random_writes SEED COUNT SHORTEST LONGEST` entry of a script becomes COUNT writes of `FIRST_SAMPLE`,
`FRAME_CONFIG` or `FRAME_PERIOD` drawn from the seed, SHORTEST to LONGEST µs apart.

The bench logs every `overrun` pulse of the FFT units, and the checker maps it to the chirp two ticks
before the pulse's tick, which the unit was transforming. The `wait_tick N` command waits for N pipeline
ticks, so that a fault can be placed a number of microseconds into a chirp's drain.
The `pin_rise PIN DELAY_NS` command waits for the next rise of `chirp_trigger` or `frame_pulse` and then
the given nanoseconds, so that a fault can be placed inside a pulse.

Scenario files are in `tests/cases/top/`. Each run leaves its logs, `sim.log` and `check.log` in
`build/top/<scenario>/`, and every command ends with a count of passed and failed checks.

| scenario | content |
|---|---|
| `base` | drifting ADC clocks, random bursts, non-default detector and repair settings, link pauses, ARP and stray frames |
| `resets_pll` | PLL A and PLL B each lose lock in mid-traffic, register access right after each release |
| `frame_end_reset` | PLL B loses lock while the rows of a frame's last active chirp cross to mem, and the rest of that chirp must leave flagged without waiting for the next frame |
| `resets_ports` | receive clock stop, bit-clock dropout on each side, access right after each release |
| `sides_loss` | R6: right lost, left lost, right back alone, left back |
| `sides_dropout` | R15: one-word bit-clock dropout on the right and then on the master side |
| `skew_low`, `skew_high` | R2: right frame clock 10 ns ahead and 10 ns behind, both bit-clock phases |
| `skew_beyond` | R2: 23 ns of skew, outside the pairing window, so the right side must stay out flagged |
| `worstcase` | two bursts totalling 128 samples in every window, order 16 |
| `worstcase_full` | the same over a whole frame of 128 chirps |
| `fieldrate` | the same over two consecutive frames at 800 chirp periods and the reset value of `PACKET_INTERVAL` (4,500), after short frames of 2 chirps in 20 periods |
| `frame_config_change` | `FRAME_CONFIG` written just after three frame starts, down, up and down, so that mem sees the new count before the rows of the frame in progress |
| `first_sample_change` | `FIRST_SAMPLE` changed at four frame starts, one of them from 488 to 0 so that a window follows the one before without a gap, then toggled while no side is present, which cuts and restarts windows |
| `frame_config_no_side` | both sides stopped, `FRAME_CONFIG` raised after a frame's active part and lowered again, so that every frame's active chirps must run from chirp 0 without a gap |
| `first_sample_no_side` | no ADC bit clock from power-up, `FIRST_SAMPLE` raised inside four chirp-1 windows, 80 to 280 samples in and 70 to 200 samples ahead, so that each starts again, then 20 random writes of `FIRST_SAMPLE`, `FRAME_CONFIG` and `FRAME_PERIOD` before the sides join; each chirp must leave once and from its later window, every frame number once and with its chirp 0 |
| `proc_reset_open_frame` | a proc reset while mem holds an open frame 0 stored after an earlier proc reset, so that the next frame 0 follows it with the same number, and the buffer state read 20 µs after the release |
| `settings_change` | proc settings written inside a frame before and after each of its ticks, and a destination address written in parts while streaming, with two active chirps in a period of three |
| `flash_access` | flash identification and one page read through `FLASH_CONTROL` and `FLASH_DATA`, a page program cut inside a byte by a proc reset from PLL A, the registers read at once after the release, then the identification, the status and the first word of the page again, which show the cut program dropped |
| `canceller_toggle` | canceller on from the start, off by a write inside a frame, which waits for the next chirp 0, and on again with another notch count by a later write inside a frame |
| `canceller_overrun` | canceller on, a 260 µs reset of mem alone holds the row FIFOs, so both FFT units drop chirps on overrun; the chirp drained after a drop has no reference and the next one is cancelled |
| `canceller_side_loss` | canceller on, the left side lost in mid-frame with a handover to the right: right channels cancelled up to the handover, without a reference on the chirp that flags it and cancelled after it, left channels without a reference until the left side rejoins |
| `canceller_mem_reset` | canceller on, a 3 µs reset of mem alone while unit 0 drains a row of chirp 1, checked to fall inside the row; chirp 2 is cancelled against the whole chirp 1 |
| `canceller_proc_reset` | canceller on, a proc reset from PLL A in mid-frame, registers read at once after the release, the canceller off until the next chirp 0 after the MCU programs the image again |
| `canceller_zero_filled` | canceller on with a repair budget of 700 cycles, so reference chirps carry tapered-zero spans and byte 25 of the chirps cancelled against them carries flag 6 |
| `status_registers` | side offset, buffer states, FCS errors, misaligned counts and a handover from one-word dropouts, and a forced reset of mem alone that cuts a packet and holds a frame's rows, each read over SPI |
| `trigger_stop` | the master's bit clock stopped 300, 900, 0 and 600 ns after a frame or chirp trigger rise, for 12, 28, 2 and 20 µs on alternate sides, then 950 ns after a frame rise for good on the left, with two active chirps in ten periods |
| `trigger_slip` | the master's frame clock and data slipped against the bit clock by 4, 15, 1 and 8 bits, 200, 900, 0 and 500 ns after a rise, for 2, 3, 1 and 2 µs on alternate sides (outside CI) |
| `span_counters` | eight short bursts in every window, one frame each with every span tapered (context 16, minimum 64, margin 4, gap 8), with a 1,000-cycle budget, with repair disabled, and two with eight predicted spans in every row (margin and gap 1, order 2), the counters read at every frame start |
| `span_deadline` | two active chirps in three periods, order 16 and context 64, four to eight short bursts per window; `FIRST_SAMPLE` goes 488, 0, 8, 488, 0, so twice the last active chirp has about 2,300 cycles for its repair, and the counters and `IRQ_STATUS` are read after every frame start |
