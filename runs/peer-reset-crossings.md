# Peer resets at the crossings

A reset of one side of a crossing used to set the other side's `reset_sync` at once, and that
`reset_sync` cleared the other side's ready, valid, pointer and request flops asynchronously while
their own clock kept running. The unreset flops behind them sample those outputs at their own
edges, and when the fall landed inside the spread of their arrival times they split. In the FFT
output buffer a split of `pop` between `credits` and `head_valid` leaves the credit count one low
for good, so the unit never drains again.

Each side now registers its own reset and the other side samples that flag through a
`cdc_bit_sync` of its own clock. The FIFO clears both pointers in a four-phase handshake with the
write side leaving last, its Gray pointers and binary counts take no reset, the handshake's
toggles take no reset, and the packet loader's tx reset notice is the packet crossing's
`write_stopped`. The clocks and resets document gives the behaviour and the edge counts.

## The new check in tb/cdc

`make -C tb/cdc` gained a check that `write_ready`, `read_valid`, `source_ready` and
`destination_valid` change only at an edge of their own clock or under their own reset, and the
pointer checks now follow both pointers through resets, allowing a jump only in a clear while the
other side is stopped. The bench drives its reset pulses at arbitrary picosecond times, so an
asynchronous peer clear shows as a change off an edge. It was run on the modules of b33fece, with
three alias wires added to the old FIFO so that the bench compiles, and on the mended modules:

| check | b33fece | mended |
|---|---|---|
| own edge or reset, FIFO 16 adc to proc | 162 of 55,108 failed | 0 of 54,732 |
| own edge or reset, FIFO 256 tx to adc | 162 of 62,472 failed | 0 of 62,276 |
| own edge or reset, handshake proc to tx | 45 of 198,749 failed | 0 of 199,054 |
| own edge or reset, handshake tx to adc | 50 of 203,766 failed | 0 of 204,082 |
| write pointer per update, FIFO 16 / 256 | 154 / 204 failed | 0 / 0 |
| read pointer per update, FIFO 16 / 256 | 160 / 207 failed | 0 / 0 |
| whole bench | 75 passed, 12 failed | 87 passed, 0 failed |

The first failures on b33fece:

    10982723 fifo 16 adc to proc: ready and valid move on their own edge or reset failed: read_valid moved to 0 off a read edge
    24694251 fifo 16 adc to proc: ready and valid move on their own edge or reset failed: write_ready moved to 0 off a write edge
    67511941 handshake tx to adc: ready and valid move on their own edge or reset failed: source_ready moved to 0 off a source edge

The order failures of b33fece in the same run come from the new word numbering and the alias of
its FIFO, which has no clear to count, and say nothing about that RTL.

## Netlist listing

An ad hoc script in the build folder (not committed) followed the reset pin of every flop of the
synthesized netlist back through logic and through `reset_sync` stages to what can assert it, a
flop of another clock or the pads and PLL lock behind another domain's reset, and listed the flops
so reached. On b33fece it listed 1,211 flops. 855 of them are the adc_left, adc_right and rx
domains, whose own resets are requested from proc and tx and clear the whole domain. The other 356
sat in the FIFOs (both row FIFOs, both capture FIFOs, the packet and ARP request crossings), the
handshakes of the chirp loads, register copies and counters, and the tx reset notice. On this
commit it lists only the three domain resets (307, 307 and 300 flops, each on its own domain's
clock). The structural check of the tree, `scripts/check_reset_domains.py`, which listed 146 flops on
b33fece (`runs/reset-domain-check.md`), lists none on the synthesized netlist of the merged tree
(53,352 flops in 8 clock domains, 8 passed, 0 failed), before the trigger pin mend was added.

## Other runs on this change

| run | result |
|---|---|
| `make lint`, `make -C tb/cdc lint` | clean |
| every unit bench (`make -C tb/NAME` for cdc, watchdog, registers, flash, detector, burg, fft, capture, frame_buffer, streamer) | all pass (cdc 87 of 87, streamer 44 of 44) |
| `make -C tb/top` | 23 of 23 scenarios pass |
| `make -C tb/top fourstate` | 22 passed, 0 failed |
| `make -C tb/frame_buffer lockstep`, `make -C tb/fft lockstep` | 4 of 4, 12 of 12 |
| `make test-model` | 1,056 passed |
| `make lpf-check`, `make mutants` | pass, 4 caught, 0 not caught |
| `make synth`, `check_copies.py`, `make pack` | 6 of 6 copies apart, 53,177 TRELLIS_FF and 63,169 TRELLIS_COMB (75.5%) after packing, against 53,181 and 63,087 in release 1.1 |

Out of context with `scripts/ooc.sh`, MHz after routing on seeds 1, 2 and 3:

| unit, target | clock | recorded before | this change |
|---|---|---|---|
| FIFO 16 × 36, 135 MHz | write | 226.96, 218.91, 251.13 | 238.66, 240.62, 239.52 |
| FIFO 16 × 36, 135 MHz | read | 194.44, 203.96, 205.59 | 295.51, 300.48, 260.96 |
| FIFO 512 × 36, 135 MHz | write | 205.38, 205.38, 207.86 | 195.47, 188.04, 183.28 |
| FIFO 512 × 36, 135 MHz | read | 181.85, 188.47, 190.15 | 208.55, 215.52, 208.46 |
| `spi_registers`, 120 MHz | proc | 144.72, 140.15, 144.57 | 147.71, 147.58, 145.10 |
| `eth_streamer_core`, 167 MHz | tx | 183.25, 181.19, 178.73 | 181.19, 181.49, 183.22 |
| `eth_streamer_core`, 167 MHz | rx | 185.94, 182.05, 172.65 | 206.74, 214.78, 219.06 |
| `eth_streamer_core`, 167 MHz | mem | 244.98, 216.78, 211.95 | 213.40, 246.00, 201.69 |

The figures before are those of `runs/registers-ooc.md` and the last run of `runs/streamer-ooc.md`.
The streamer was run one seed at a time, each with its own synthesis.

Both capture sides and the aligner on the real pins (`make -C tb/capture timing SEEDS="1 2"`, edge
clocks 213 MHz, proc 120 MHz) were run on b33fece and on this change the same day, since the last
recorded run predates later aligner changes:

| clock | b33fece seed 1, 2 | this change seed 1, 2 |
|---|---|---|
| adc_clk left | 178.51, 181.98 | 163.11, 172.77 |
| adc_clk right | 178.79, 172.86 | 168.80, 173.31 |
| proc | 143.33, 138.60 | 131.94, 138.89 |

Seed 1 lost 11 to 15 MHz, but its worst paths are not in the crossings. On adc_clk left it ends in
the delay trimming logic and on proc in the aligner:

    Info:      setup  0.00  6.13 Source sides[0].capture.delay_load_n_TRELLIS_FF_Q_CE_TRELLIS_FF_DI_Q_LUT4_D_Z_CCU2C_S0_S1_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.DI
    Info:      setup  0.00  7.58 Source aligner.event_lost_LUT4_Z_B_LUT4_B_Z_LUT4_C_D_LUT4_D_Z_LUT4_Z_B_CCU2C_S1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_A0_LUT4_Z_D_TRELLIS_FF_Q_1.DI

Seeds 3 and 4 were not run.

## Not checked

No place and route of the whole design was run, so the routed crossing and reset-release checks,
which now meet the FIFOs' and handshakes' reset flags as single bits, have not seen this netlist.
The simulations have no metastability and no routing delay, so the bounds of the clocks and resets
document come from the synchronizer depths, and the exposure of a word cut by a write reset in
the nanoseconds before a write edge, which that document states, is not exercised by any bench.
The tb/cdc bounds of four and five edges allow one edge more than the synchronizers need.
