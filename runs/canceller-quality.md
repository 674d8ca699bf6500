# Two-pulse canceller in the bit-exact model

The canceller of the section "Two-pulse canceller" of the range FFT unit was added to the model
(`model/canceller.py`, `model/chain.py`) and measured with `model/canceller_quality.py` on two cases.
`tests/cases/canceller/clutter.json` is the main case with three stationary reflectors (24,000, 1,500 and
300 LSB at bins 40, 97.5 and 150) and five movers of 400 LSB at 1 to 15 kHz, leakage lowered to 2,000 to
3,000 LSB so that a clean sample never clips (largest 30,036). `tests/cases/canceller/main_clutter.json`
is the main case with two low reflectors (200 LSB at bin 10, 50 LSB at bin 20) and movers of 10 LSB,
chosen so that burst detection still mostly works (97.85% of burst instances, against 99.01% for the
main case). Both keep the main case's seed, so their bursts are those of
`tests/cases/quality/main.json`. The reflectors and movers draw their phases from their own generator. The
main and worst cases are unchanged, checked on 64 chirps of each against `model/scene.py` of cd725f5.
Each case has 1,024 chirps in 8 frames, so 1,016 chirps per channel are cancelled. The measurement runs
were made on bc9b30a and the masking sweep on b8f9ba4 (the model is the same in both).

## Derived residue

The first specification commit (71f5753) derived the residue of a stationary reflector as
(N + R)/2 + 1/4 = 1.500 LSB² and a bin of 0.3587 A for a tone of amplitude A. Both were wrong. The bin of a
tone is A Σw / 2²⁵ = 0.7175 A. The halving error is not independent of the difference, because a tie to
odd rounds a difference of ±1 away from zero and ±3 towards it, and small differences carry most of the
probability. The first test run measured 1.661 LSB² against 1.500 (+0.44 dB). Taken exactly over a Gaussian
difference with the parity of the separation's outputs, the residue is 1.613 LSB² at 16 LSB rms
(`model.canceller.residue`), 1.46 LSB² if the error were independent. Pure white noise through the
transform alone gave 1.643 LSB² against a floor of 2.539 LSB², the ratio 0.013 dB from the derived one.
The specification was corrected in 799edf4.

## Results

Clean chirps without repair, reflector bins within ±2 of each reflector, 1,016 chirps of 8 channels:

| case | reflector | before (LSB²) | after (LSB²) | suppression | derived | residue error |
|---|---|---|---|---|---|---|
| clutter | 24,000 LSB, bin 40 | 118,838,074 | 1.620 | 78.65 dB | 78.67 dB | +0.02 dB |
| clutter | 1,500 LSB, bin 97.5 | 463,201 | 1.621 | 54.56 dB | 54.58 dB | +0.02 dB |
| clutter | 300 LSB, bin 150 | 18,571 | 1.628 | 40.57 dB | 40.61 dB | +0.04 dB |
| main_clutter | 200 LSB, bin 10 | 8,255 | 1.628 | 37.05 dB | 37.09 dB | +0.04 dB |
| main_clutter | 50 LSB, bin 20 | 518 | 1.629 | 25.03 dB | 25.07 dB | +0.04 dB |

The noise bins fell by 1.88 dB in both cases (2.527 to 1.639 and 2.524 to 1.635 LSB²), derived 1.90 dB.
The peak bin of the 24,000 LSB reflector alone is derived at 82.6 dB, which the unit test measures within
1 dB on 24 chirps.

Movers of 400 LSB (287 LSB in the bin) on the clean chirps of the clutter case, gain and phase as
E[Y X*] − (N + R)/2 over E|X|² − (N + R):

| Doppler | gain | expected | error | phase | expected |
|---|---|---|---|---|---|
| 1 kHz | 0.1565 | 0.1564 | +0.001 dB | 81.00° | 81.0° |
| 2.5 kHz | 0.3827 | 0.3827 | 0.000 dB | 67.51° | 67.5° |
| 5 kHz | 0.7071 | 0.7071 | 0.000 dB | 45.00° | 45.0° |
| 10 kHz | 1.0000 | 1.0000 | 0.000 dB | 0.00° | 0.0° |
| 15 kHz | 0.7070 | 0.7071 | −0.001 dB | −45.00° | −45.0° |

Full-scale movers (31,000 LSB, 22,240 LSB in the bin) at 1 to 19 kHz and −7.5 kHz are held by
`test_full_scale_movers_keep_gain_and_phase` to 0.05 dB and 0.2°, and every cancelled bin equals the
halved difference exactly. At 7.5 to 12.5 kHz the difference of a part exceeds 32,767 (43,850 at 10 kHz),
which saturation to 16 bits would have clipped.

With repair the picture changes. On the clean chirps of main_clutter the detector's false alarms put a
repaired span into 7,199 of 8,128 chirp pairs, and on the burst case into 8,115 (2 of them zero-filled).
A repaired span changes the reflector's contribution from chirp to chirp, so the residue is that of the
repair, not of the canceller:

| case, run | pairs without a span | suppression, 200 LSB reflector | with a repaired span | with a zero-filled span |
|---|---|---|---|---|
| main_clutter, clean | 929 | 36.49 dB | 14.69 dB | none |
| main_clutter, burst case (97.85% detected) | 11 | 36.23 dB | 8.96 dB | 5.21 dB |
| clutter, burst case (0.0% detected) | 8,128 | 58.44 dB (24,000 LSB reflector) | none | none |

In the clutter case the strong reflectors hide every burst from the detector (0 of 9,960 burst
instances detected), so nothing is repaired and the interference stays in both chirps. Its residue is
20 dB above the derived figure. The repair of false alarms also lowers the 200 LSB reflector's bin power
in clean chirps by 0.57 dB on average (7,237 against 8,255 LSB²). The gain and phase of the 10 LSB movers
of main_clutter stay within 0.1 dB and 0.3° without repair but miss by up to 1.3 dB and 18° with it,
because the repair residue, not the floor, is then the noise at their bins.

The detector's statistic is the first difference, which a stationary tone raises everywhere in the chirp.
The masking sweep (`--masking`, main case with one reflector in place of its own, 1,024 chirps) gives the
burst detection rate against the bar of 98%:

| reflector | bin 10 | bin 40 | bin 100 | bin 200 |
|---|---|---|---|---|
| none | 99.01% | | | |
| 50 LSB | 99.03% | 98.83% | 95.45% | 85.17% |
| 100 LSB | 99.07% | 97.06% | 80.42% | 66.48% |
| 300 LSB | 98.24% | 73.87% | 50.35% | 34.50% |
| 1,000 LSB | 77.81% | 39.77% | 14.95% | 1.21% |
| 3,000 LSB | 47.10% | 7.64% | 0.00% | 0.00% |
| 24,000 LSB | 0.00% | 0.00% | 0.00% | 0.00% |

## Disabled path

With the enable clear the model must give the words of release 1.0. `test_disabled_frames_equal_release_path`
compares two frames of 12 chirps of bursts, clutter and a mover against the chain of release 1.0 written
out in the test, and the existing model and specification tests pass unchanged (925 passed on cd725f5 and
on 71f5753, 965 on 3db2136 with the 38 canceller tests and 2 register layout cases). Beside the tests, the
model of cd725f5 (`git archive cd725f5 model`) and the current model gave identical bins for 160 chirps of
main_clutter on all eight channels, and identical row words for 2,000 random rows. That comparison failed
at the first chirp when the new chain had the enable set.

## Checks seen to fail

Each fault below was put into a copy of the tree and `tests/model/test_canceller.py` and
`tests/spec/test_spec_registers.py` were run on it. Every fault was caught. The swap of flags 12 and 13
passed at first, because `test_metadata_fields` used the model's constants, and the test now checks word 2
bits 28 and 29 (3db2136).

| fault | failed |
|---|---|
| saturated difference instead of halving | extremes, movers, clutter residue (11 cases) |
| halving rounds ties up | extremes |
| difference taken the other way | extremes, movers (10) |
| reference read one bin off | 23 cases over the rule tests, movers and residue |
| reference written with the cancelled bins | 22, among them the row dropped at mem |
| reference never rewritten after the first row | 20 |
| frame not compared | chirp 0 and a new frame |
| any earlier chirp accepted as reference | overrun drop, inactive channel |
| one record shared by the four channels | 15 |
| side flags judged for the image | side flags per side (4) |
| record valid whatever the flags | side flags per side (6) |
| handover ignored, timebase step ignored | handover (1), handover and timebase step (2) |
| reset keeps the records | both reset tests |
| no-reference row sent uncancelled | 14 |
| current chirp's flags carried instead of the reference's | both zero-fill tests |
| bytes 24 and 25 kept without a reference | metadata fields |
| flags 12 and 13 swapped | metadata fields (after 3db2136) |
| chain takes the registers at every chirp | enable follows the frame, chain reset |
| chain reset keeps the settings | chain reset |
| disabled rows marked enabled | disabled path, enable follows the frame, chain reset |
| residue with an independent rounding error | residue figures, clutter residue |
| canceller on at reset | register defaults, disabled path and two more |
| mover phase advance reversed in the scene | movers (8) |
| canceller enable missing from `FFT_CONFIG` | field layout in the interface |

## Commands

```
python3 -m model.canceller_quality tests/cases/canceller/clutter.json --out build/canceller/clutter.json
python3 -m model.canceller_quality tests/cases/canceller/main_clutter.json --out build/canceller/main_clutter.json
python3 -m model.canceller_quality tests/cases/quality/main.json --masking --out build/canceller/masking.json
make test-model
```

Each measurement took about a minute on three processes, the sweep 96 s.

## Not checked

There is no canceller RTL yet, so nothing here is bit-exact against hardware, and the unit cases and
top-level scenarios that the specification lists are not written. `tb/top/check.py` still expects bytes 24
to 31 to be zero and `tb/top/registers.py` decodes only `FFT_CONFIG` bits 3 to 0, which holds only with the
canceller off. The model chain has no FFT overrun timing, no mem side and no deadline guard, so the drop
and mem cases are modelled by leaving out a row or discarding its words, and `deadline_hit` is carried
only when a test sets it. The resources and the one-cycle latency are derived from the drain pipeline of
release 1.0, not synthesized. No bar was set on the burst case, and the suppression there is set by the
repair, not the canceller. The detector masking is a property of release 1.0 that the canceller's clutter
scenes revealed. It was measured, not fixed.
