# Quality bars of the bit-exact model

The bars were measured with

```
python3 -m model.quality tests/cases/quality/main.json --set NAME=VALUE ... --out build/quality/NAME.json
python3 -m pytest -q tests/model/test_quality.py tests/model/test_reference.py tests/model/test_scene.py
```

on the main case (seed 2026, 1,024 chirps, 1,472 bursts of which 1,245 are of 10 dB INR or more, so
9,960 burst-channel instances). One run takes 30 s on 15 otherwise idle cores and 60 to 90 s when the
machine is shared.

## Result

Both bars are met with the defaults now in the model: SO, guard 100, training 32, scale 0x0440, margin
20, gap 63, order 16, context 20, minimum context 16, budget 4,300 and notch 5. They were not changed by
the unbiased FFT rounding (b7def67) or the faster repair engine (c609942).
`python3 -m pytest -q -s tests/model/test_quality.py tests/model/test_reference.py` on commit 1bcf926
printed the main case:

```
"detected_instances": 9861, "detection_rate": 0.9900602409638555,
"floor_clean": 2.5252081360479797, "floor_repaired": 3.2566109088936237, "floor_excess_db": 1.1046869340385066,
"unrepaired_excess_db": 21.712259742401336,
"span_decisions": {"repair": 13235, "zero_context": 1, "zero_budget": 0}
clean path: fixed floor +0.86 dB over float (derived +0.83 dB), error -6.76 dB re floor (derived -6.78 dB)
float reference: repaired floor +1.94 dB over clean
12 passed in 78.83s
```

| case | detection (bar 98%) | repaired floor over clean (bar 3 dB) | spans tapered for the budget |
|---|---|---|---|
| main, seed 2026 | 99.01% (9,861 of 9,960) | +1.10 dB (3.257 against 2.525 LSB²) | 0 |
| seed 1 | 99.01% | +0.60 dB | 0 |
| seed 7 | 99.06% | +0.61 dB | 0 |
| worst case, seed 2027 | 98.54% | -1.03 dB | 0 |

The main-case row comes from the run above; the other three rows are from `runs/burg-worst-case-load.md`
on c609942, whose model is the same. The floating-point chain with the same spans now meets the floor
bar too (+1.94 dB), so the reference check that was an expected failure is a plain test. The clean
floor of the bit-exact chain is 0.86 dB above the floating-point chain, against 0.83 dB derived in the
FFT section of the specification.

## First measurement, before the detector change

With the first detector, which replaced a window outside the chirp by the other window, the floor bar
was met and the detection bar was missed. The detector was then changed as described in "Edge clamp and
edge extension in the model". The figures of this section and of the tuning below were taken after the
last change of the repair cost constants (`COST_CHIRP` 38, `COST_SPAN` 52, `COST_ORDER` 22), and
`model/burg.py`, `model/detector.py` and `model/fft.py` were unchanged over the batch of runs in their
tables (checked by md5).

| figure | bar | measured |
|---|---|---|
| detection rate, 10 dB INR or more | at least 98% | 96.72% (9,633 of 9,960) |
| by INR, 10-20 / 20-30 / 30-40 dB | | 93.2% / 97.9% / 98.8% |
| bursts cut by the chirp edge | | 93.0% of 1,432 instances |
| repaired floor over clean floor | within 3 dB | +0.38 dB (3.203 against 2.937 LSB²) |
| unrepaired floor over clean floor | more than 6 dB | +21.06 dB (374.98 LSB²) |
| spans listed / false-alarm spans | | 13,838 / 3,871 |
| span decisions | | 13,768 repaired, 70 tapered zero for the budget, 0 for context |

```
miss_causes {'threshold raised by the other burst': 286, 'cut by the chirp edge': 21,
             'zero-beat middle not bridged': 9, 'filtered end below threshold': 7, 'below threshold throughout': 4}
excess_by_kind {'zero fill': {'chirp_channels': 70, 'floor_change_db': 0.40},
                'missed burst': {'chirp_channels': 322, 'floor_change_db': 0.03},
                'other': {'chirp_channels': 7800, 'floor_change_db': -0.06}}
```

Settings: SO, guard 100, training 32, scale 0x0400, margin 20, merge gap 63, order 16, context 20,
minimum context 16, budget 4,300, notch 5, DC shift 3. On seeds 1 and 7 the same settings give 96.85% and
97.01% with floors of +0.30 and +0.15 dB. The worst-case case (256 chirps, two bursts of 128 samples in
all in every chirp) gives 95.0% and -1.31 dB, with 48 tapered zeros for the budget out of 3,896 spans.

## Scene

The generator was reworked before tuning. The first version drew targets of 6 to 60 LSB, stronger than
the noise per sample, shaped the burst ends with a time taper unrelated to the beat frequency, placed
every burst wholly inside the chirp, and gave 973 counted bursts, under the 1,000 needed. The beat now
sweeps through zero across the sampled band with the IF filter's magnitude as its envelope, 15% of the
bursts are cut by the chirp edge, the targets are 3 to 12 LSB and the leakage varies per channel. The old
defaults scored 61.6% and +7.83 dB on the old scene and 73.8% and +2.75 dB on the new one.

## Tuning

Each step changes one setting from the row above, and every row was run on the final scene.

| step | change | detection | floor | false-alarm spans | budget zeros | reason |
|---|---|---|---|---|---|---|
| 0 | old defaults: SO, G 128, T 16, 0x0600, M 3, gap 8, C 32, notch 2 | 73.8% | +2.75 dB | 941 | 125 | |
| 1 | gap 8 to 63 | 84.7% | +0.73 dB | 692 | 20 | the middle of a weak burst, around its zero beat, splits it into two spans, and three spans overrun the budget |
| 2 | training 16 to 32 | 83.5% | +0.80 dB | 184 | 8 | a steadier estimate cuts false alarms by three quarters, which the lower scale of step 5 needs |
| 3 | guard 128 to 100 | 85.0% | +0.63 dB | 98 | 2 | shrinks the edge regions with a single window, still as long as the longest burst |
| 4 | margin 3 to 20 | 90.6% | +0.29 dB | 83 | 4 | covers the filtered ends and the zero-beat head of cut bursts |
| 5 | scale 0x0600 to 0x0400 | 96.7% | +7.07 dB | 3,871 | 868 | weak bursts reach the threshold, but false alarms add a third span and force tapered zeros |
| 6 | context 32 to 20 | 96.7% | +0.38 dB | 3,871 | 70 | a span costs 804 instead of 1,188 cycles, so three spans fit |
| 7 | notch 2 to 5 | 96.7% | +0.38 dB | 3,871 | 70 | leakage main lobe reaches bin 4, no effect on the bars |
| 8 | scale 0x03C0 (not kept) | 97.1% | +1.75 dB | 5,038 | 188 | best detection of the specified statistic within the floor bar |
| 9 | scale 0x0380 (not kept) | 97.4% | +4.95 dB | 5,900 | 533 | floor bar broken by tapered zeros |

Other variants were run on a draft of the scene with stronger targets and were not kept. CA and GO
detect 4 to 9 points less than SO, because the second burst raises the mean and the larger window.
T = 16 and T = 24 trade detection for floor along the same line as a lower scale (T = 16 at 0x0440:
96.9%, +1.50 dB). A guard of 64 detects 3.5 points less than 100, because long bursts at the chirp
edges train on themselves. Margin 24 adds half a point of detection over 20 for longer spans.

## Cause of the misses

Of the 327 misses, 286 are bursts in the first or last G + T = 132 cells of the chirp. There the window
that would lie outside the chirp is replaced by the other window, and in these chirps that window lies
on the second burst. Example, chirp 29, channel 0: a 34-sample burst of 10.9 dB at samples 43 to 76 and a
14.4 dB burst at 130 to 210. Cell *n* of the first burst takes its only window from cells *n*+101 to
*n*+132, which lie inside the second burst for every such cell, and the first burst is not flagged at
all. SO cannot help, because it has only
one window to choose from, and no setting removes the case: a smaller guard makes long edge bursts train
on themselves, a larger one widens the edge regions. With the specified statistic the detection bar is
not met at any setting that keeps the floor bar: the best figure is 97.1% at scale 0x03C0 (+1.75 dB),
and below that scale the false alarms push the floor over 3 dB before detection reaches 98%.

## Detector change, measured on a local copy

A scratch copy of the detector (not in the repository) replaced `model.detector.detect` in the
measurement. Its variants: the missing window moved inside the chirp (leading window to cells 0 to
T-1, lagging window to 512-T to 511) instead of being replaced ("clamp"); a span that starts or ends
closer to the chirp edge than the merge limit extended to that edge ("to edge"); and the cell under test
taken as the mean of the statistic over 8 cells ("CUT 8").

| variant | settings changed from the defaults | seed 2026 | seed 1 | seed 7 | false-alarm spans (2026) |
|---|---|---|---|---|---|
| specified | | 96.72%, +0.38 dB | 96.85%, +0.30 dB | 97.01%, +0.15 dB | 3,871 |
| clamp | | 98.63%, +2.08 dB | 98.80%, +0.95 dB | 98.54%, +1.02 dB | 4,465 |
| clamp, to edge | scale 0x0440 | 99.01%, +1.97 dB | 99.01%, +1.54 dB | 99.06%, +0.98 dB | 3,277 |
| clamp, to edge, CUT 8 | scale 0x0260, margin 12 | 99.06%, +0.46 dB | not run | not run | 1,378 |

The clamp alone meets both bars on all three seeds with the default settings. It is the smallest change:
an address clamp in the cell reader, in place of the replacement. What remains after it is mostly the
case of a burst cut by the chirp edge with a second burst right behind it (69 of 136 misses), which the
extension to the edge closes. The averaged cell under test cuts the false alarms by two thirds and with
them the tapered zeros, at the price of an 8-cell running sum and a wider compare.

## Edge clamp and edge extension in the model

The clamp and the extension to the edge were taken into `model/detector.py` as the experiment defined
them, with the scale default raised to 0x0440. A window that would leave the chirp now starts at cell
max(0, n-G-T) or min(n+G+1, 512-T). After merging, a first span preceded by fewer than max(gap, P) clean
samples starts at 0, and a last span followed by fewer than max(gap, P) clean samples ends at 511, before
the 8-span limit. The same commands as above were run:

```
python3 -m model.quality tests/cases/quality/main.json --out build/quality/edge/main.json
python3 -m model.quality tests/cases/quality/main.json --seed 1 --out build/quality/edge/seed1.json
python3 -m model.quality tests/cases/quality/main.json --seed 7 --out build/quality/edge/seed7.json
python3 -m model.quality tests/cases/quality/worst_case.json --out build/quality/edge/worst.json
```

The three seeds reproduce the scratch figures exactly (for seed 2026 also the 3,277 false-alarm spans and
13,236 spans), and `test_quality.py` passes.

| figure | bar | replacement, 0x0400 (before) | clamp and extension, 0x0440 (after) |
|---|---|---|---|
| detection rate, main case | at least 98% | 96.72% (9,633 of 9,960) | 99.01% (9,861 of 9,960) |
| by INR, 10-20 / 20-30 / 30-40 dB | | 93.2% / 97.9% / 98.8% | 97.4% / 99.5% / 100.0% |
| bursts cut by the chirp edge | | 93.0% of 1,432 | 96.6% of 1,432 |
| repaired floor over clean, main case | within 3 dB | +0.38 dB | +1.97 dB (4.625 against 2.937 LSB²) |
| seed 1, detection and floor | | 96.85%, +0.30 dB | 99.01%, +1.54 dB |
| seed 7, detection and floor | | 97.01%, +0.15 dB | 99.06%, +0.98 dB |
| spans listed / false-alarm spans | | 13,838 / 3,871 | 13,236 / 3,277 |
| tapered zeros for the budget / for context | | 70 / 0 | 105 / 1 |
| worst-case case, detection and floor | | 95.0%, -1.31 dB | 98.54%, -1.06 dB |
| worst-case tapered zeros for the budget | | 48 of 3,896 spans | 74 of 3,789 spans |

```
miss_causes {'threshold raised by the other burst': 76, 'filtered end below threshold': 9,
             'zero-beat middle not bridged': 7, 'below threshold throughout': 7}
excess_by_kind {'zero fill': {'chirp_channels': 106, 'floor_change_db': 1.35},
                'missed burst': {'chirp_channels': 99, 'floor_change_db': 0.00},
                'other': {'chirp_channels': 7987, 'floor_change_db': 0.82}}
```

The price of the extension is floor. Runs of the new model at other scales, and a scratch copy with the
extension switched off, give on the main case:

| variant | scale | detection | floor | tapered zeros for the budget |
|---|---|---|---|---|
| clamp and extension | 0x0400 | 99.22% | +4.00 dB | 258 |
| clamp and extension | 0x0440 | 99.01% | +1.97 dB | 105 |
| clamp and extension | 0x0480 | 98.79% | +1.18 dB | 45 |
| clamp alone (scratch) | 0x0440 | 98.38% | +0.64 dB | 54 |

The clamp alone at 0x0440 gives 98.60%, +0.46 dB on seed 1 and 98.31%, +0.26 dB on seed 7. At the same
scale the extension leaves the span count unchanged, doubles the tapered zeros for the budget and moves
the floor of the repaired chirps without zero fills from +0.14 to +0.82 dB, most likely because a span
that reaches the edge is filled from its inner side only. That cause was not isolated.

`tests/model/test_reference.py` now fails two checks on the first 128 chirps, where both chains carry
more excess than the main case as a whole:

```
repaired path: fixed floor +0.77 dB over float, against +1.51 dB on the clean path (shift -0.74, limit 0.5)
float reference: repaired floor +3.46 dB over clean (limit 3)
fixed chain on the same chirps: +2.73 dB over clean
```

The other variants fail the same checks there: the clamp alone at 0x0400 by -0.79 dB and +3.63 dB, at
0x0440 by -0.52 dB and passes the float floor at +2.12 dB, the extension at 0x0480 by -0.55 dB and
passes at +2.30 dB. The replacement rule gave -0.25 dB and +0.94 dB. Tapered zeros and one-sided fills add
about the same power to both chains, which raises the reference floor by more dB than the fixed one, so
the shift check grows with the excess. The test was not changed.

## Floating-point reference

`tests/model/test_reference.py` on the first 128 chirps of the main case:

```
clean path: fixed floor +1.51 dB over float, error -3.82 dB re floor
repaired path: fixed floor +1.26 dB over float, error -4.72 dB re floor
float reference: repaired floor +0.94 dB over clean
```

The 1.5 dB of the clean path is the rounding error of the fixed FFT. On white noise of 16 LSB it is
0.91 LSB² per bin against a floor of 2.06 LSB², and 0.62 LSB² of that is the bias of the round-half-up
halvings, the same in every chirp. Per-span differences between the fixed and floating Burg fills have a
median of 4 LSB rms, but reach 640 to 900 LSB on long merged spans, where both fills are far from the
truth.

## Checks shown to fail

In a scratch copy of `model/` and `tests/`: with `model/burg.py` removed, `test_quality.py` and
`test_reference.py` end in collection errors (exit status 2, no skip); a detector that raises gives four
errors; repair disabled in the defaults fails the floor test; the INR scaled by 3 dB fails the four
calibration tests; a burst budget that is never reduced fails the total test; an unseeded generator fails
the determinism test; a sign error in the FFT twiddle product fails three reference tests; and a
cross-fade with its weights swapped fails the repaired-path test (+14.9 dB against float).

## Open and unchecked

- `test_repaired_path_floor` and `test_float_reference_meets_floor_bar` of `test_reference.py` failed
  with the edge clamp and extension on d6e34f3. Both pass with the final defaults (see "Result").
- Zero fills for the budget carry most of the floor excess. They come from false-alarm spans and from
  spans lengthened to the edge, and each costs 20 to 30 dB on its chirp, because the tapered zero cuts a
  hole into the leakage.
- The floor rule ignores bins below 8. Long merged spans mispredict the leakage by hundreds of LSB there,
  which was not measured against a bar.
- The guard, training, margin and merge gap were tuned with the replacement rule and not tuned again
  after the clamp. Only the scale was varied (0x0400, 0x0440, 0x0480).
- With its first, biased rounding the fixed FFT raised the floor by 1.5 dB over float. This cancels in the
  floor bar, which compares two outputs of the same chain, but not in absolute sensitivity. The unbiased
  rounding brought it to 0.86 dB (see "Result").
- Overlapping bursts, interferer chirps that start inside our band and channel-to-channel amplitude
  differences are not in the scene.
