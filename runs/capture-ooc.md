# Capture and aligner timing alone

Targets are a third above the working clocks: the aligner at 120 MHz (proc runs at 90 MHz), the capture
at 106.5 MHz system and 213 MHz edge clock (80 and 160 MHz). Synthesis is `synth_ecp5 -nowidelut`,
placement `--placer static`, device LFE5U-85F-8 CABGA554, nextpnr-ecp5 0.11, seeds 1 to 4 side by side.

## Aligner, out of context

`scripts/ooc.sh chirp_aligner 120 build/capture/ooc_aligner "1 2 3 4" rtl/rim_pkg.sv rtl/chirp_aligner.sv`

The first version looked words up by a 16-bit compare in all six buffered words, chose the first
pairing by the nearest arrival and fed the slot decision straight into the accumulators and the
outputs. It reached 52 to 56 MHz. Four changes followed. Hit vectors are registered against the next
buffer contents, together with a bit for words old enough to pair. The first pairing takes the other
side's latest word at a master arrival, with the nearest neighbour chosen once at the end of the
measurement. Side events, the measurement and the continuous check work on a registered slot record a
cycle later. The next synthetic slot and the output stage are registered. Taking the reset off the
buffered words and the output samples let them map onto clock enables and cut 655 LUTs.

```
Info: Max frequency for clock 'clk': 147.10 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 154.34 MHz (PASS at 120.00 MHz)
```

| version | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| first | 51.8 | 54.0 | 54.7 | 52.8 | 3,200 | 345 | 1,434 |
| registered hits, registered events | 108.6 | 110.3 | 108.5 | 106.4 | 2,337 | 318 | 1,519 |
| plus registered synthetic slot | 123.1 | 115.4 | 120.3 | 129.5 | 2,334 | 310 | 1,549 |
| plus registered output stage | 142.5 | 149.5 | 157.0 | 146.7 | 2,470 | 319 | 1,684 |
| final, buffers without reset | 150.9 | 147.1 | 159.4 | 154.3 | 1,815 | 319 | 1,684 |

Figures are MHz after routing. The final version carries one MULT18X18D fewer than the first, which had
inferred one for the latency correction.

## Capture, full device

The same script cannot time `adc_capture`. read_slang needs the ECP5 cells as black boxes, and with them
nextpnr stops out of context with `ERROR: DELAYF 'lanes[4].delay' must be connected directly to top
level input or output`. The capture is therefore timed in `tb/capture/timing_top.sv`, both sides and the
aligner on the real pins of `constraints/shelter_rim.lpf`, with the reference pin standing in for the proc
clock. `make -C tb/capture timing` sets the bit clocks to 213 MHz and proc to 120 MHz. nextpnr promotes
each bit clock to its bank's edge clock (`Promoted 'sides[0].capture.edge_clk' to bank 7 ECLK0`, bank 2
for the right side) and derives 106.5 MHz for `adc_clk` through CLKDIVF.

The first run failed at 78 to 86 MHz in `adc_clk`. The path ran from the sample counter through the load
compare, the stamp multiplexers and the settings choice into the chirp compare and the next chirp, all
in one cycle. A sample completes only every fourth cycle, so the stamp of the next sample is now built in
three registered steps between two samples, and a load must arrive three cycles ahead of its sample.

```
Info: Max frequency for clock               '$glbnet$adc_clk[0]': 174.89 MHz (PASS at 106.52 MHz)
Info: Max frequency for clock '$glbnet$clk_ref_25$TRELLIS_IO_IN': 132.03 MHz (PASS at 120.00 MHz)
```

| run | clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| before | adc_clk left | 86.3 | 85.2 | 86.1 | 84.1 |
| before | adc_clk right | 82.9 | 77.5 | 84.7 | 80.4 |
| before | proc | 115.4 | 120.5 | 115.0 | 112.9 |
| after | adc_clk left | 187.8 | 187.1 | 190.4 | 174.9 |
| after | adc_clk right | 175.7 | 167.6 | 169.6 | 176.7 |
| after | proc | 139.4 | 132.0 | 145.6 | 140.4 |

The "after" run uses the final aligner. Both sides and the aligner use 2,471 LUT4, 515 CCU2C, 54
TRELLIS_DPR16X4 (the two word FIFOs) and 2,997 FF. One capture alone synthesizes to 368 LUT4, 104 CCU2C,
27 TRELLIS_DPR16X4 and 645 FF. The target fails as it should when proc is raised to 200 MHz
(`make -C tb/capture timing SEEDS=1 PROC_MHZ=200` ends with `ERROR: Max frequency ... 139.37 MHz (FAIL at
200.00 MHz)` and a non-zero exit).

## Not checked

The bit transfer from the edge clock to `adc_clk` inside the I/O cells and the setup and hold of the
lanes at the balls are not analysed by nextpnr here, so the data eye at 320 Mb/s rests on the centered
bit clock and the DELAYF steps. Paths between clock domains are listed by nextpnr but not constrained, and
their routed bounds belong to the release run. These runs print no hold figures, so hold is unchecked.

## Window flags

The aligner now collects the flag events of every window and sends them 64 cycles after its last sample
(`window_flags_valid`, `window_flags`), so that a side fault inside a window is reported on that chirp
instead of only on the next tick. The addition is a 16-bit OR register, a 7-bit tail counter and the
strobe, and the pending flags of the next tick were folded into one 16-bit register that takes the same
events. Both versions were run with the command above on the same day's tools, the committed aligner from
a copy of it under `build/capture/head`.

| version | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | CCU2C | FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| before | 150.85 | 147.10 | 159.41 | 154.34 | 1,815 | 319 | 1,684 | 2,687 |
| window flags | 150.69 | 151.81 | 141.30 | 151.24 | 1,847 | 322 | 1,711 | 2,729 |

Figures are MHz after routing. Every worst path still starts at the registered hit vectors or the
synthetic slot and ends in the slot registers. The new logic is on none of them.

```
seed 3: Info:      setup  0.00  7.08 Source next_position_LUT4_Z_8_D_CCU2C_S1_B0_TRELLIS_FF_Q_1.CE
seed 3: Info: Max frequency for clock 'clk': 141.30 MHz (PASS at 120.00 MHz)
```

The capture on the real pins (`make -C tb/capture timing`) was not rerun for this change. Hold was not
checked, as above.

## Dropped-word rules

A word dropped by a short bit-clock dropout is now also found outside the continuous pairing check. The
registered arrival gap of a side restarts the offset measurement when the joining side shows it, flags
the joining side once its offset is taken, and flags a master that has no present side beside it. The
addition is one register per side and three terms in the side events. Both versions were run with the
command above, the aligner before the change from a copy of it under `build/capture/head`, seeds 1 and 2
then 3 and 4 for the version before and seeds 1 to 3 then 4 after it.

| version | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | CCU2C | FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| before | 160.08 | 154.94 | 146.16 | 139.76 | 1,846 | 322 | 1,711 | 2,728 |
| dropped-word rules | 145.24 | 143.82 | 154.42 | 145.65 | 1,827 | 323 | 1,713 | 2,713 |

Figures are MHz after routing. The worst path on every seed after the change starts at the corrected
offset (`corrected`), runs through the carry chain of the acceptance window and several LUT levels, and
ends at a flip-flop that yosys names after `load_valid`. That path existed before the change. The 120 MHz
target holds with 23.82 MHz to spare on the worst seed.

```
seed 2: Info:   clk-to-q  0.40  0.40 Source corrected_TRELLIS_FF_Q_11.Q
seed 2: Info: Max frequency for clock 'clk': 143.82 MHz (PASS at 120.00 MHz)
```

The capture on the real pins (`make -C tb/capture timing`) was not rerun for this change. Hold was not
checked, as above.
