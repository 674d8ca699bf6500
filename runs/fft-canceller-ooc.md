# Range FFT unit with the two-pulse canceller, out-of-context timing

`range_fft_unit` alone, before (release 1.0, cd725f5) and after the canceller stage (the RTL of 79170b6,
to which 77a18e3 adds only a check under `ifndef SYNTHESIS`), target 120 MHz, a third above the 90 MHz proc clock. Both were run on the same machine
with the same command, three seeds side by side:

    scripts/ooc.sh range_fft_unit 120 build/ooc/canceller "1 2 3" rtl/rim_pkg.sv rtl/fft_*.sv rtl/range_fft_unit.sv

That is yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 `--85k --package
CABGA554 --speed 8 --out-of-context --placer static --freq 120`. The release 1.0 sources were taken with
`git archive cd725f5 rtl`.

## Result

| build | seed | Fmax after routing | LUT4 | CCU2C | TRELLIS_COMB | FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| release 1.0 | 1 | 167.03 MHz | 1,911 | 637 | 3,543 | 3,154 | 18 | 12 | 18 |
| release 1.0 | 2 | 167.20 MHz | | | | | | | |
| release 1.0 | 3 | 160.03 MHz | | | | | | | |
| canceller | 1 | 166.53 MHz | 2,060 | 663 | 3,784 | 3,377 | 22 | 14 | 18 |
| canceller | 2 | 161.11 MHz | | | | | | | |
| canceller | 3 | 151.93 MHz | | | | | | | |

The area columns are the same for every seed of a build. The release 1.0 figures equal those of
`runs/fft-rounding.md`. Every seed passes 120 MHz with at least 31.93 MHz to spare.

    Info: Max frequency for clock 'clk': 166.53 MHz (PASS at 120.00 MHz)    (canceller, seed 1)
    Info: Max frequency for clock 'clk': 161.11 MHz (PASS at 120.00 MHz)    (canceller, seed 2)
    Info: Max frequency for clock 'clk': 151.93 MHz (PASS at 120.00 MHz)    (canceller, seed 3)
    Info:         TRELLIS_COMB:    3784/  83640     4%
    Info:               DP16KD:      14/    208     6%

No critical path runs through the canceller. Seed 1 ends in the first twiddle multiplier, as in release
1.0, seed 2 in the feedback limit of stage 8, and seed 3 in the path from the upper transform memory
through the pair select into the separation operand register:

    Info:   clk-to-q  4.26  4.26 Source output_buffer.upper.memory.0.1.DOB11
    Info:      setup  0.00  6.58 Source output_buffer.in_phase_far_TRELLIS_FF_Q_11.DI
    Info: 4.44 ns logic, 2.14 ns routing

The path and its logic are those of release 1.0, so the drop of seed 3 from 160.03 to 151.93 MHz comes
with a different placement. It was not looked into further.

## Where the area goes

Per module (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) the canceller takes 121
LUT4, 26 CCU2C, 8 DPR16X4, 190 FF and the 2 DP16KD of its reference memory. The range FFT unit's own
logic gains one LUT4 and one flop (the enable of the chirp and flag 12), and the output buffer one LUT4.
The 190 flops are the 36-bit stage register, 96 flops that hold the reference word for the three cycles
between its read at issue and the canceller stage, the row state (frame, chirp, channel, bin and word
counters, the rule's results, 43 flops) and the valid, zero-filled and deadline-hit bits of the four
records. The frame and chirp fields of the records went to LUT RAM (8 DPR16X4 for two read ports). After
flattening the unit gains 149 LUT4, 26 CCU2C, 4 DPR16X4 and 223 flops.

The specification's estimate was 150 to 250 LUT4 and about 180 flops. The LUT4 count is inside it; the
flops exceed it because the estimate has one reference register, while reading the reference in the
issue cycle needs three.

## Whole image, synthesis and packing

`make synth`, `scripts/check_copies.py` and `make pack` (nextpnr `--pack-only`) on 77a18e3 and, in a
`git archive` of cd725f5, on release 1.0. The registered copies stay apart (6 passed, 0 failed).

| build | LUT4 | CCU2C | TRELLIS_COMB | FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| release 1.0 | 34,506 | 9,289 | 62,627 (74%) | 52,730 | 781 | 98 | 148 |
| canceller | 34,804 | 9,340 | 63,107 (75%) | 53,180 | 789 | 102 | 148 |

    Info: 	              DP16KD:     102/    208    49%
    Info: 	          MULT18X18D:     148/    156    94%
    Info: 	        TRELLIS_COMB:   63107/  83640    75%

The image grows by 480 TRELLIS_COMB, 450 flops and 4 DP16KD, about twice the unit's growth.

## Not checked

Hold is not reported by this flow, and out of context there is no I/O timing. The unit was placed alone
with the static placer, so the congestion and the cross-die routes of the full image are missing. The full
image was synthesized and packed but not placed and routed again with the canceller, so whether it still
closes on four seeds (routing stalled on 7 of 20 seeds in runs c to g at 74%) is open. The worst path through the canceller
itself was not extracted, only the critical path of each seed.
