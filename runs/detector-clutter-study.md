# Detector input against stationary clutter, model study

The detector's statistic is the magnitude of the first difference of the DC-removed chirp, and a tone
raises it everywhere in the chirp. One stationary reflector added to the main quality case therefore
lowers the burst detection rate below the bar of 98% from 1,000 LSB at bin 10, from 100 LSB at bin 40
and from 50 LSB at bins 100 to 240. This study puts candidate pre-filters ahead of the unchanged detector model and measures them in
the model only. No design file, specification or existing model result was changed.

## Method

`model/detector_clutter.py` runs `model.detector.ChannelDetector` on every channel for the DC-removed
samples and the stock spans, passes each candidate's output to `model.detector.detect` with the default
settings, and counts detection with `model.quality.detection` (a burst of 10 dB INR or more is found when
90% of its samples above the floor are inside a span) and false alarms with `model.quality.span_census`
(spans that overlap no burst). The repaired floor runs the blocks of `model.quality` (Burg repair, FFT,
floor bins) on each candidate's spans. The first-difference candidate is the stock detector, and the
script stops if its spans differ from the stock spans on any chirp. It gave the published figures again:
99.01% and +1.10 dB on the main case, 98.54% and −1.03 dB on the worst case, and every entry of the
masking table in `runs/canceller-quality.md`.

| candidate | detector input |
|---|---|
| first difference | the DC-removed chirp, so the statistic is the stock one |
| two-pulse, per frame | half the difference of each raw sample from the same sample of the previous chirp of the channel, rounded and saturated to 16 bits, and the chirp as it is at chirp 0 of every frame |
| two-pulse, across frames | the same, with the stock input only at the first chirp of the run |
| two-pulse, masked | across frames, and a cell inside a span of the previous chirp keeps its older sample as reference for one chirp |
| clutter map | half the difference from a per-cell average of earlier chirps (weight 1/8, 8 fraction bits), with the one-chirp hold of the masked reference and each cell seeded by its first sample |
| second, third difference | the first or second fast-time difference, each order halved with rounding, so that the detector's own difference makes the second or third |
| PEF *P* | prediction error x[n] + Σ a_k x[n−k] of order *P*, saturated to 16 bits, with the coefficients fitted to the previous chirp of the channel outside its spans |

The references are kept of raw samples, because the offset in use changes from chirp to chirp (by
1,256 LSB at the first seed on channel 0 of the main case), which a masked reference would turn into steps
inside the chirp. A step common to the whole chirp is removed by the fast-time difference. The PEF
coefficients are a least-squares fit in floating point over every sample whose *P* predecessors and itself
lie outside the previous chirp's spans, rounded to Q4.12 in 16 bits for *P* ≤ 4 (20 bits for 6 and 8,
28 bits for 12 and 16). A chirp whose predecessor has fewer than 4*P* such samples uses its own samples
unfiltered, which happened on 18 chirp-channels of the main case at *P* = 4.

## Masking sweep

Detection rate, main case (seed 2026, 1,024 chirps, 9,960 burst instances) with one reflector or mover in
place of its own, default settings. The movers are reflectors whose phase advances by 2π·f_d·50 µs per
chirp.

| reflector | first difference | two-pulse, per frame | two-pulse, across frames | two-pulse, masked | clutter map | 2nd difference | 3rd difference | PEF 2 | PEF 4 |
|---|---|---|---|---|---|---|---|---|---|
| none | 99.01% | 96.23% | 96.18% | 96.82% | 96.16% | 99.42% | 99.39% | 99.34% | 99.35% |
| 50 LSB, bin 10 | 99.03% | 96.21% | 96.16% | 96.80% | 96.07% | 99.42% | 99.40% | 99.37% | 99.34% |
| 100 LSB, bin 10 | 99.07% | 96.16% | 96.11% | 96.73% | 96.18% | 99.43% | 99.39% | 99.43% | 99.35% |
| 300 LSB, bin 10 | 98.24% | 96.18% | 96.17% | 96.73% | 96.19% | 99.44% | 99.37% | 99.44% | 99.34% |
| 1,000 LSB, bin 10 | 77.81% | 95.97% | 96.14% | 96.57% | 96.00% | 99.43% | 99.40% | 99.37% | 99.35% |
| 3,000 LSB, bin 10 | 47.10% | 95.98% | 96.20% | 96.47% | 96.03% | 99.15% | 99.39% | 99.30% | 99.39% |
| 24,000 LSB, bin 10 | 0.00% | 95.52% | 96.09% | 96.13% | 95.99% | 65.01% | 99.27% | 99.22% | 99.29% |
| 50 LSB, bin 40 | 98.83% | 96.22% | 96.16% | 96.73% | 96.15% | 99.39% | 99.39% | 99.39% | 99.32% |
| 100 LSB, bin 40 | 97.06% | 96.18% | 96.18% | 96.69% | 96.13% | 99.31% | 99.39% | 99.38% | 99.49% |
| 300 LSB, bin 40 | 73.87% | 95.96% | 96.13% | 96.51% | 96.13% | 98.19% | 99.32% | 99.15% | 99.57% |
| 1,000 LSB, bin 40 | 39.77% | 95.83% | 96.20% | 96.43% | 96.07% | 76.21% | 98.38% | 98.69% | 99.47% |
| 3,000 LSB, bin 40 | 7.64% | 95.56% | 96.09% | 96.05% | 95.98% | 45.99% | 81.82% | 96.30% | 99.37% |
| 24,000 LSB, bin 40 | 0.00% | 95.48% | 96.05% | 95.99% | 95.94% | 0.00% | 25.09% | 99.06% | 99.37% |
| 50 LSB, bin 100 | 95.45% | 96.10% | 96.17% | 96.68% | 95.92% | 98.41% | 98.95% | 98.66% | 99.45% |
| 100 LSB, bin 100 | 80.42% | 95.99% | 96.16% | 96.55% | 96.07% | 91.29% | 97.09% | 94.76% | 99.46% |
| 300 LSB, bin 100 | 50.35% | 95.97% | 96.16% | 96.53% | 96.04% | 63.36% | 74.61% | 70.57% | 99.46% |
| 1,000 LSB, bin 100 | 14.95% | 95.62% | 96.11% | 96.15% | 96.03% | 29.17% | 41.14% | 38.89% | 99.34% |
| 3,000 LSB, bin 100 | 0.00% | 95.55% | 96.12% | 96.12% | 95.87% | 0.47% | 9.51% | 22.84% | 99.31% |
| 24,000 LSB, bin 100 | 0.00% | 95.52% | 96.09% | 96.09% | 95.89% | 0.00% | 0.00% | 59.23% | 99.29% |
| 50 LSB, bin 200 | 85.17% | 95.98% | 96.15% | 96.56% | 96.17% | 82.15% | 80.46% | 91.70% | 99.32% |
| 100 LSB, bin 200 | 66.48% | 95.94% | 96.11% | 96.50% | 96.08% | 63.42% | 61.62% | 73.86% | 99.28% |
| 300 LSB, bin 200 | 34.50% | 95.65% | 96.11% | 96.26% | 95.91% | 31.44% | 29.40% | 42.18% | 99.23% |
| 1,000 LSB, bin 200 | 1.21% | 95.48% | 96.05% | 96.04% | 96.02% | 0.79% | 0.79% | 7.66% | 99.03% |
| 3,000 LSB, bin 200 | 0.00% | 95.50% | 96.07% | 96.02% | 95.98% | 0.00% | 0.00% | 0.00% | 99.05% |
| 24,000 LSB, bin 200 | 0.00% | 95.51% | 96.08% | 96.05% | 95.90% | 0.00% | 0.00% | 0.03% | 99.11% |
| 50 LSB, bin 240 | 84.89% | 95.99% | 96.14% | 96.60% | 96.16% | 81.12% | 78.55% | 99.14% | 99.29% |
| 100 LSB, bin 240 | 66.18% | 96.01% | 96.18% | 96.53% | 96.15% | 62.75% | 59.57% | 98.31% | 99.29% |
| 300 LSB, bin 240 | 34.15% | 95.71% | 96.19% | 96.31% | 96.27% | 30.63% | 27.59% | 75.27% | 99.20% |
| 1,000 LSB, bin 240 | 0.93% | 95.48% | 96.05% | 96.01% | 95.77% | 0.39% | 0.16% | 41.20% | 98.97% |
| 3,000 LSB, bin 240 | 0.00% | 95.50% | 96.07% | 96.06% | 95.95% | 0.00% | 0.00% | 9.36% | 99.03% |
| 24,000 LSB, bin 240 | 0.00% | 95.50% | 96.07% | 96.00% | 95.88% | 0.00% | 0.00% | 0.00% | 99.09% |
| mover 1,000 LSB, bin 100, 5 kHz | 15.00% | 6.75% | 6.70% | 6.28% | 13.74% | 29.18% | 41.51% | 39.40% | 99.31% |
| mover 3,000 LSB, bin 100, 1 kHz | 0.00% | 18.85% | 18.93% | 18.39% | 0.00% | 0.45% | 9.71% | 22.28% | 99.30% |
| mover 24,000 LSB, bin 200, 2.5 kHz | 0.00% | 0.00% | 0.00% | 0.00% | 0.00% | 0.00% | 0.00% | 0.02% | 99.04% |

False-alarm spans over the sweep: first difference 3,277 without a reflector and fewer with one (the
reflector raises the threshold), two-pulse 5,600 to 5,760, clutter map 6,880 to 7,050, second and third
difference up to 3,500, PEF 2 up to 3,614 and PEF 4 3,783 to 4,508.

## Main and worst cases with repair

The whole chain on each candidate's spans, default settings. The floor bar is 3 dB over the clean floor
(2.525 LSB² on the main case, 2.521 LSB² on the worst case). Whole-chirp spans have no context and are
tapered to zero, which is what moves the floor.

| main case, 1,024 chirps | detection | spans | false-alarm spans | repaired floor (LSB²) | over clean | zero-filled spans | zero-filled samples |
|---|---|---|---|---|---|---|---|
| first difference | 99.01% | 13,236 | 3,277 | 3.257 | +1.10 dB | 1 | 512 |
| two-pulse, per frame | 96.23% | 15,277 | 5,693 | 5.313 | +3.23 dB | 28 | 14,336 |
| two-pulse, across frames | 96.18% | 15,322 | 5,738 | 5.297 | +3.22 dB | 28 | 14,336 |
| two-pulse, masked | 96.82% | 15,293 | 5,641 | 4.655 | +2.66 dB | 25 | 12,800 |
| clutter map | 96.16% | 16,627 | 6,990 | 6.930 | +4.38 dB | 118 | 60,416 |
| second difference | 99.42% | 13,399 | 3,411 | 3.580 | +1.52 dB | 5 | 2,560 |
| third difference | 99.39% | 13,397 | 3,484 | 3.966 | +1.96 dB | 5 | 2,560 |
| PEF 2 | 99.34% | 13,677 | 3,600 | 3.682 | +1.64 dB | 5 | 2,560 |
| PEF 4 | 99.35% | 14,301 | 4,159 | 4.185 | +2.19 dB | 10 | 5,120 |

| worst case, 256 chirps | detection | spans | false-alarm spans | repaired floor (LSB²) | over clean | zero-filled spans | zero-filled samples |
|---|---|---|---|---|---|---|---|
| first difference | 98.54% | 3,789 | 478 | 1.987 | −1.03 dB | 2 | 1,024 |
| two-pulse, per frame | 93.47% | 3,918 | 852 | 3.144 | +0.96 dB | 36 | 18,432 |
| two-pulse, across frames | 93.47% | 3,916 | 850 | 3.143 | +0.96 dB | 36 | 18,432 |
| two-pulse, masked | 94.44% | 3,907 | 839 | 2.138 | −0.71 dB | 44 | 22,528 |
| clutter map | 93.35% | 3,872 | 895 | 2.190 | −0.61 dB | 90 | 46,080 |
| second difference | 99.15% | 3,818 | 523 | 1.983 | −1.04 dB | 5 | 2,560 |
| third difference | 99.30% | 3,836 | 552 | 1.987 | −1.03 dB | 5 | 2,560 |
| PEF 2 | 99.09% | 3,831 | 526 | 1.985 | −1.04 dB | 4 | 2,048 |
| PEF 4 | 98.92% | 3,911 | 605 | 1.982 | −1.04 dB | 6 | 3,072 |

No span of any candidate was tapered for the repair budget in either case.

## Floor with a reflector

The main case with one reflector added, through the whole chain. The reflector's bins are kept out of the
floor like a target's (±6 bins, 36c4a27). Clean floors 2.525 and 2.526 LSB².

| reflector | candidate | detection | false-alarm spans | repaired floor (LSB²) | over clean | zero-filled spans |
|---|---|---|---|---|---|---|
| 1,000 LSB, bin 200 | first difference | 1.21% | 0 | 328.0 | +21.14 dB | 0 |
| 1,000 LSB, bin 200 | two-pulse, masked | 96.04% | 5,618 | 6.068 | +3.81 dB | 24 |
| 1,000 LSB, bin 200 | PEF 4 | 99.03% | 4,499 | 4.395 | +2.41 dB | 14 |
| 24,000 LSB, bin 100 | first difference | 0.00% | 0 | 369.8 | +21.66 dB | 0 |
| 24,000 LSB, bin 100 | two-pulse, masked | 96.09% | 5,616 | 4,143.9 | +32.15 dB | 24 |
| 24,000 LSB, bin 100 | PEF 4 | 99.29% | 3,878 | 2,907.2 | +30.61 dB | 5 |

With the 24,000 LSB reflector the bursts are found but the repaired spans leave far more than the bursts
did. The spans were repaired (13,850 of 13,855 for PEF 4), so the excess comes from the order-16 fill of
a tone 63 dB above the noise. A direct call of `model.burg.repair_chirp` with the default settings
(order 16, context 20) on a tone at bin 100 with 16 LSB of noise and spans of 60 and 100 samples, six
phases each, gave rms fill errors of 24 to 536 LSB at 1,000 LSB and 31 to 453 LSB at 24,000 LSB, where
an ideal fill would miss by about the noise. How these errors add up to the floor, which stays within the
bar at 1,000 LSB and bin 200, was not worked out.

## Several reflectors and movers

The canceller's scenes (`tests/cases/canceller/`) have several tones at once. `clutter.json` holds
reflectors of 24,000, 1,500 and 300 LSB at bins 40, 97.5 and 150 and five movers of 400 LSB at 1 to
15 kHz, `main_clutter.json` reflectors of 200 and 50 LSB at bins 10 and 20 and movers of 10 LSB.
Detection rate without repair:

| case | first difference | two-pulse, per frame | two-pulse, masked | clutter map | 2nd difference | 3rd difference | PEF 2 | PEF 4 | PEF 6 | PEF 8 | PEF 12 | PEF 16 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clutter | 0.00% | 5.22% | 5.07% | 16.59% | 0.04% | 11.40% | 14.31% | 13.15% | 17.47% | 19.88% | 67.53% | 88.42% |
| main_clutter | 97.85% | 94.01% | 94.59% | 95.69% | 98.62% | 98.33% | 98.89% | 99.14% | 99.16% | 99.19% | not run | not run |

On the main case without a reflector PEF 6, 8 and 16 detect 99.42%, 99.44% and 99.58% with 4,374, 4,842
and 5,292 false-alarm spans.

## Findings

The two-pulse input cancels a stationary reflector of any amplitude at any bin, so its rate is flat at
about 96% over the whole grid. It misses the bar even without clutter, because the difference of two
chirps carries the noise of both, 3 dB more, while a burst is in one of them only. On the main case the
misses below threshold throughout rise from 7 to 136. A burst of the previous chirp also appears in the
difference, which raises the false-alarm spans from 3,277 to 5,693, merges them with real spans into
whole-chirp spans (28 against 1) and lifts the repaired floor to +3.23 dB, over the bar. The masked
reference removes part of these ghosts (+2.66 dB, 96.82%), but a cell flagged in two chirps running takes
the later burst into the reference. At scale 0x0300 the two-pulse inputs reach 98.83% (per frame) and
98.98% (masked) on the main case, with floors of +4.66 and +5.06 dB, and the stock detector at that scale
gives 99.84% and +1.38 dB with 1,638 whole-chirp zero fills, so a lower scale does not rescue it. A mover
is left by the two-pulse input at |sin(π·f_d·T)| of its amplitude (156 LSB of a 1 kHz mover per 1,000 LSB)
and masks as a stationary tone of that size. A chirp without a reference (chirp 0 of a frame, and in
hardware also the chirp after a dropped, inactive, flagged or cut one) gets the stock input and is blind
under strong clutter. Only the frame rule was modelled. It applies to 64 of 8,192 chirp-channels and costs
0.57 points at 24,000 LSB (95.52% per frame against 96.09% across frames).

The clutter map was meant to lower the reference noise to about σ²/15. As modelled it does worse than the
plain two-pulse, because a burst sample that enters the average leaves a ghost that decays by only 7/8 per
chirp and is flagged again, so false-alarm spans rise to 6,990 and 118 chirps are zero-filled whole.

The k-th difference raises a tone at bin b by (2 sin(π·b/512))^2k in power against (2k)!/(k!)² for the
noise. Against the first difference it therefore helps below about bin 170 and harms above. The third
difference keeps the bar at bin 10 up to 24,000 LSB and at bin 40 up to 1,000 LSB, but fails at bin 100
from 100 LSB and at bins 200 and 240 from 50 LSB.

The prediction error filter notches any tone whose frequency does not change between chirps, which holds
for movers as well, because a target's beat frequency is its range bin. PEF 2 has one notch, which the
leakage near bin 0.5 takes whenever it is stronger than the reflector. PEF 4 has two and keeps the bar on
the whole grid (98.97% at 1,000 LSB, bin 240, and 99.03% or more elsewhere) and with the three movers, on
the main case (99.35%, +2.19 dB) and on the worst case (98.92%, −1.04 dB). It costs 882 more false-alarm
spans and 9 more whole-chirp zero fills than the stock detector on the main case, so the floor is 1.09 dB
closer to the bar. With more tones than notches it fails like the rest. On the clutter scene (three
reflectors, five movers, leakage) order 16 reaches 88.42%.

## Recommendation

The next change should be a prediction error filter of order 4 ahead of the detector, with its
coefficients fitted to the previous chirp of the same channel outside that chirp's spans, falling back to
the unfiltered chirp after a chirp without a valid fit (chirp 0 after reset, an inactive, flagged or cut
chirp). It is the only candidate that keeps the 98% bar from 50 LSB to 24,000 LSB at bins 10 to 240 and
with movers, and it keeps the main and worst cases. Its limit of one dominant tone besides the leakage
must be listed as a known issue. Detection alone does not keep the floor bar under strong clutter. At
24,000 LSB the repaired floor is +30.61 dB with PEF 4, so the repair of spans under a strong tone needs
its own study before the floor bar can be claimed with clutter. The two-pulse input is cheaper but fails the bar on the main case
without clutter, and should not be used for detection.

The cost below is estimated from the release 1.0 detector and the device totals, not synthesized.

| item | PEF 4, per detector | eight detectors |
|---|---|---|
| filter, 4 products per sample in the 4 to 5 cycles between samples | 1 `MULT18X18D` | 8 |
| fit, 5 lags over 512 samples (2,560 products) between the span strobe (latest T_k + 2,896) and the next tick (T_k + 4,500) | 1 more `MULT18X18D` | 8 |
| copy of the chirp, kept until its span list is out | 1 EBR | 8 |
| order-4 Levinson-Durbin in fixed point (4 divides), coefficient registers, filter pipeline | about 800 to 1,200 LUT | 6,400 to 9,600 |
| latency on the statistic path | about 6 cycles | |

The release 1.0 run (`runs/release-1.0.md`) packs 148 of 156 `MULT18X18D`, 98 of 208 DP16KD and
62,592 of 83,640 `TRELLIS_COMB`. The 16 multipliers do not fit in the 8 left. The fit could use the
filter's multiplier alone if it took every second sample (1,280 products), or the detector's 16 × 7
threshold product could move into LUTs, and either way the multipliers would be full. Neither was
measured. The span strobe moves by the filter pipeline only,
to about T_k + 2,902 against the limit of T_k + 3,200, and the fit must end before the next tick. The
two-pulse input would need 1 EBR per detector (512 × 16, or both banks of the masked reference and a
bank bit per cell in 1,024 × 18), about 100 to 150 LUT, no multiplier and 2 cycles. The second and third
differences need a subtractor per order, about 20 to 40 LUT and a cycle each.

## Checks seen to fail

`tests/model/test_detector_clutter.py` (9 tests) failed first on the study's own code, because the halved
difference of samples at opposite full scales gave 32,768. The outputs are now saturated. This cannot have
changed a figure above, since no scene has two samples 65,535 apart. Two faults were then put into a copy
of the tree and caught:

| fault | failed |
|---|---|
| masked reference held for as long as the cell is flagged | `test_masked_reference_holds_a_span_for_one_chirp` |
| every two-pulse variant without a reference at chirp 0 of a frame | `test_two_pulse_falls_back_without_reference` |

## Commands

```
python3 -m model.detector_clutter tests/cases/quality/main.json --sweep --row none --row movers --out build/clutter/sweep_none-movers.json
python3 -m model.detector_clutter tests/cases/quality/main.json --sweep --row 10 --out build/clutter/sweep_10.json
(likewise --row 40, 100, 200 and 240)
python3 -m model.detector_clutter tests/cases/quality/main.json --out build/clutter/main.json
python3 -m model.detector_clutter tests/cases/quality/worst_case.json --out build/clutter/worst.json
python3 -m model.detector_clutter tests/cases/quality/main.json --set scale=0x0300 --candidate "first difference" --candidate "two-pulse, per frame" --candidate "two-pulse, masked" --out build/clutter/main_scale.json
python3 -m model.detector_clutter tests/cases/canceller/clutter.json --sweep --row case --workers 1 --candidate NAME ... --out build/clutter/case_clutter.json
python3 -m model.detector_clutter tests/cases/canceller/main_clutter.json --sweep --row case --workers 1 --candidate NAME ... --out build/clutter/case_main_clutter.json
python3 -c "import json; c = json.load(open('tests/cases/quality/main.json')); c['clutter'] = [[100.0, 24000.0]]; json.dump(c, open('build/clutter/main_24000_bin100.json', 'w'))"
python3 -m model.detector_clutter build/clutter/main_24000_bin100.json --candidate "first difference" --candidate "two-pulse, masked" --candidate "prediction error, order 4" --out build/clutter/rep_main_24000_bin100.json
(likewise with 1,000 LSB at bin 200)
python3 -m pytest -q tests/model/test_detector_clutter.py
```

The canceller scenes were run once with the nine default candidates and PEF 6 and 8 named by
`--candidate`, and once with PEF 12 and 16. Each sweep row took 129 to 160 s on three processes, the main
case 290 s, the worst case 68 s and each main case with a reflector 108 and 119 s. Each canceller scene
took 34 to 95 s on one process. The runs were made from 070cfe5 to 36c4a27 while the script gained its
options, and the default candidates' code is the same in all of them apart from the saturation. The
floors with a reflector were run on 36c4a27, which first kept the reflector's bins out of the floor, and
on e56c32c, which changes only the layout.

## Not checked

Everything here is the model. No candidate has RTL, and the resources and latencies are estimates. The
PEF fit is a floating-point least-squares fit with rounded coefficients, while hardware would use an
autocorrelation and a fixed-point Levinson-Durbin recursion, whose error and behaviour on span gaps were
not measured. The scenes repeat leakage and DC exactly from chirp to chirp, so the two-pulse input and the
clutter map were never shown a leakage or offset drift, and the scene has no range migration of movers
over a frame. The detector settings were kept at their defaults for every candidate (scale 0x0300 was
tried for the two-pulse inputs only), so no candidate was tuned, and the scale, guard and margin that PEF 4
would want are unknown. The masked reference takes chirp 0 of a frame whole, bursts included, so chirp 1
can carry their ghosts.

The canceller scenes were not run through repair. The floor with a reflector was run for two reflectors
and three candidates only, and its +30 dB at 24,000 LSB was traced only as far as the fill error above. PEF 12 and 16 ran
only on the clutter scene and the main case without a reflector. The combination of a two-pulse input
with a prediction error filter and two reflectors of the sweep's sizes at once were not tried. The full
`make test-model` was not run, because the quality tests use every core. Only
`tests/model/test_detector_clutter.py` and `tests/model/test_detector.py` were run (109 passed), and no
existing model file was changed.
