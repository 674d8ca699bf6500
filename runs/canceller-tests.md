# Tests of the two-pulse canceller

The tests below were written from the canceller's section of `doc/spec/fft.rst`, the packet header and
flag tables and the settings boundaries of `doc/interface.rst`, and R47 to R50 of the design review, on
commit 71f5753 (release 1.0 candidate cd725f5 and the canceller's specification). Neither the model nor the
RTL of the canceller existed on that commit, so every test of them was run there and is expected to fail.

## What was written

`tests/spec/spec_canceller.py` is a second implementation of the datapath, the reference memory, the
reference records and the reference rule, written from the text alone. `tests/spec/test_spec_canceller.py`
holds it to the text and to the model.

| group | tests | content |
|---|---|---|
| datapath | 17 | every 17-bit difference against an exact rational half (nearest, tie to odd), through the reference and through `model.fft.round_odd`, the extremes of both parts, never −32,768, the mover of R49, notched bins, the datapath table |
| reference rule | 8 | every row of the rule's table in the text (read with docutils) as a sequence of rows on both units, the other lanes of a unit with one lane inactive, a record of another frame, a row without a reference as the next reference, enable clear, the own-side bits and widths of the record table (108 flops), a proc reset |
| metadata | 3 | flags 12 and 13, bytes 24 and 25 against the interface tables and the row table, `FFT_CONFIG` bit 4 and its reset value |
| movers | 22 | movers of 1,000 and 32,767 LSB at ±1 to 19 kHz, gain within 0.05 dB of \|sin(π f_d T)\| and mean phase within 0.2° of the stated lead, steps between −32,768 and 32,767, 10 and 20 kHz |
| figures | 5 | the residue, the noise-alone fall, the three suppression examples and the bin gain of a tone, read from the text and checked against each other, the measured bin gain and a measured residue, which an independent rounding error would not give |
| latency and resources | 3 | T + 1,069 + 266 r, the last word at T + 2,131, c + 6, the address layout, 14 and 102 DP16KD |
| settings | 6 | the enable taken at chirp 0 and cleared by a proc reset, by a reference rule and through `FrameSettings` |
| model | 16 | the model's canceller against the reference on random sequences of rows, resets, drops and flags, on the cases of the rule, with the enable clear, and its metadata words; the model tests that the review table names |

The model comparisons go through `tests/spec/spec_model_canceller.py`, the one place that names the model's
canceller (`model.canceller.UnitCanceller`, its `row` and `reset`, `CancelFields`, and the `cancel` argument
of `metadata_words`). The text names no function of the model's canceller apart from `round_odd`, so that
interface was bound after the tests were committed, from the model being written beside them.

`tb/top/check.py` now applies the canceller to the model's uncancelled rows with the reference above
(not with the model), per unit and channel. The enable is `FFT_CONFIG` bit 4 of the set taken at chirp 0.
The bench logs every `overrun` pulse of the FFT units, and the checker takes the chirp two ticks before the
pulse's tick as the dropped one, which the overruns of `canceller_overrun` confirm (no packet of those
chirps, packets of the next). Frames with the enable clear are checked exactly as before. Six scenarios
were added (`tb/top/README.md`) and `make -C tb/top canceller-selftest` lets the checker write the packets
it expects into a copy of the `canceller_toggle` run, then requires it to pass them and to fail one flipped
bin.

`tb/fft/make_vectors.py` builds the canceller cases with the same reference, with the chirps a case
expects to be dropped and the proc reset of the case. Nine cases were added, and the first row word of
the release 1.0 cases moved from T + 1,068 to T + 1,069. The testbench reads the enable from
`settings.txt` and drives `settings.canceller_enable`.

`tests/mutants.csv` row 5 is a planted fault in the reference rule, an arithmetic swap drawn by
`scripts/mutants.py` (its `applicable` and `mutate`, seed 50) on a line written in the specification's
names, because the canceller RTL did not exist. Its status is `planned`, which the run now counts as a row
that could not run, until the line is bound to the real one and the status set to `drawn`.

## What ran

```
python3 -m pytest -q tests/spec                                      23 failed, 685 passed
python3 tests/spec/planted.py                                        61 of 61 planted faults caught
python3 tb/top/run.py --jobs 1 ... base                              1 passed, 0 failed (19 checks)
python3 tb/top/run.py --jobs 3 ... canceller_*                        0 passed, 6 failed
make -C tb/top canceller-selftest                                    1 passed, 0 failed
make -C tb/fft                                                       testbench does not build
tb/fft/run_cases.sh, testbench without the enable line               6 passed, 15 failed
```

| check | on 71f5753 | reason |
|---|---|---|
| `test_spec_canceller.py`, reference and text | 57 of 59 pass | the bin gain and the residue of the text do not hold (below) |
| `test_spec_canceller.py`, model | 0 of 21 pass | `model.canceller` and `Settings.canceller_enable` are absent, `tests/model/test_canceller.py` is missing |
| planted faults of the canceller reference | 8 of 8 caught | halving rounded up, the other side judged, handover ignored, frame not compared, record written only when enabled, reset keeping the records, bytes 24 and 25 swapped, the transform's rounding noise changed |
| top-level `base` with the new bench and checker | pass | frames with the canceller off are judged as before |
| top-level canceller scenarios | 6 of 6 fail | `FFT_CONFIG` reads 5 after a write of 0x15, the packets match the model only uncancelled, flags 12 and 13 and bytes 24 and 25 are zero, no packet counts as cancelled |
| checker self-test on the expected packets | pass | bins, metadata, canceller flags and every scenario expectation pass on the packets the checker expects in all six runs, and a flipped bin fails |
| FFT unit testbench | does not build | `Member 'canceller_enable' not found in structure` |
| FFT unit cases, enable line removed | 6 pass, 15 fail | the six release 1.0 cases with a latency check fail only on the first word at 1,068 cycles, the nine canceller cases on their words |

```
register 0x0d reads 00000005, expected 00000015
frame 1 chirp 2 unit 0 matches the model only without the canceller, at offsets [-52]
frame 1 chirp 0 channel 0: flag bits 15 to 12 are 0, expected 3 (reference none)
frame 1 chirp 2 channel 0: bytes 24 to 31 (0, 0), expected (16777216, 0)
error at cycle 1177, row 0 word 0: first word 1068 cycles after the tick, expected 1069
```

In `canceller_mem_reset` the mem reset starts 1,171 proc cycles after the FFT unit's tick, inside row 0
of chirp 1. Channels 0 and 4 of chirp 1 are missing from the output, and chirp 2 is expected cancelled
against the whole chirp 1, the rule of R48. In `canceller_overrun` 6 overruns drop chirps 2 to 4 of frame 3
on both units. The first mem reset placed with `wait_tick 2` fell in the drain of an idle chirp, which the
scenario's own check reported, and the scenario now waits for four ticks.

## Against a canceller model and RTL

After the tests were committed, they were run in scratch trees of this commit with the canceller model and
RTL being written beside them (`rtl/` and `model/` of ecb8c51 for the RTL, `model/`, `doc/spec/fft.rst`
and `tests/model/test_canceller.py` of 10086b7 for the model). Nothing of those trees is committed here.

| check | result | note |
|---|---|---|
| `tests/spec`, model 10086b7 with its corrected text | 708 passed | all 80 canceller tests, the model equal to the reference on every sequence and case |
| top-level canceller scenarios, RTL ecb8c51, checker before 291432c | 5 passed, 1 failed | `canceller_side_loss`: frame 3 chirp 2 expected cancelled, sent without a reference |
| the same runs, checker of 291432c | 6 passed | 24 to 30 checks each |
| FFT unit cases of this commit, RTL ecb8c51 | 20 passed, 1 failed | `canceller_reset`: `row_write during reset` at cycle 10,410, row 8 word 186 |
| planted fault of row 5 bound to line 83 of `rtl/fft_canceller.sv` of ecb8c51 | caught | 6,503 and 7,438 word errors in `canceller_clutter` and `canceller_side_flags`, `random_notch0` passes |

The side-loss failure was the checker's. It judged the rule on the flags of the tick record as logged at the
tick, but the left side was lost inside the window of chirp 2, and the detector merges the lost bit and the
handover into the record after the tick, so the unit wrote flags 0x011 on chirp 2 and rightly left it
without a reference. The checker now takes the flags from the chirp's packets, and from the tick record
and the flags that the capture section requires for a chirp that sent no packet.

```
frame 3 chirp 2 channel 4: flag bits 15 to 12 are 3, expected 1 (reference 1)
32 3 2 True tick flags 0x0 side 3 packet flags ['0x3011']
```

| scenario on ecb8c51 | before | after |
|---|---|---|
| `canceller_side_loss` | 20 failed checks on chirp 2 | 30 passed, 0 failed |
| the other five | pass | pass |

The unit failure is not explained. The same case passes the reset check on 71f5753 (where it fails only on
its words), so the RTL raises `row_write` in a cycle of its proc reset there, with 20% back-pressure and
the reset 1,300 cycles after the tick of chirp 2. It was not looked into further.

## Two figures of the text that do not hold

The text gives a tone of amplitude A on a bin centre as 0.3587 A in its bin. The transform gives 0.7176 A
(half the window sum for a real tone, 2^-17 for the window, 2^-7 for the halving stages), so the three
suppression examples (76.9, 55.4 and 29.3 dB) are 6 dB low for the gain alone.

The residue of a stationary reflector is given as 1.500 LSB² at 16 LSB rms, derived with a canceller
rounding error independent of the difference. A tie to odd rounds a difference of ±1 away from zero and ±3
towards it, so the error is correlated with the small differences that carry most of the probability. The
release 1.0 transform and the reference canceller give 1.64 LSB² on 47 chirps of four channels with
reflectors of 100 to 8,000 LSB (0.37 dB above 1.500, outside the text's own bar of 0.3 dB), and 1.62 to
1.65 LSB² on bins of noise alone. A Gaussian difference of variance N + R over all integers gives
1.68 LSB². Both figures fail `test_bin_gain_of_a_tone_on_a_bin_centre` and
`test_residue_of_stationary_reflectors_within_0_3_db_of_the_stated_figure`. The figures are read from the
text, so a corrected text is compared again. A text with 0.7175 A, 1.613 LSB² and 82.6, 61.1, 35.0 and
1.90 dB passes all 59 reference and text tests.

## Weaknesses and what was not checked

* The top-level checker takes the expected canceller output from the reference of `tests/spec`, not from
  the model, and the unit vectors do the same. The two agree wherever the spec tests compare them, but a
  fault common to the reference and the text would pass everywhere.
* The dropped chirp of an overrun is taken two ticks before the pulse's tick. This was read from a run, not
  from the text, which gives no tick lag for the FFT unit at the top level.
* A tick that the unit ignores because it came within 1,572 cycles of the last one is not known to the
  top-level checker, which would take its chirp as drained. The scenarios have no such tick.
* A chirp cancelled against one whose side was disturbed is not compared bin for bin. The rule makes such
  a chirp unreferenced whenever the damage is flagged, and the checker reports a cancelled chirp whose
  reference has no trusted bins.
* At the top level every channel of an active chirp is active, so an inactive channel is tested only at
  the unit. The fixed clutter of the scene generator was not used, so the scenarios check bit-exactness,
  not suppression.
* The access in the first cycle after each reset is the register access after `wait_release`, as in the
  other reset scenarios. No row word is offered in the first proc cycle after the reset on purpose.
* The reference rule's table has no row for a timebase step flagged on chirp n − 1 alone. The rule gives a
  reference, and the reference and the unit case `canceller_side_flags` follow the rule.
* The reference rule uses the flags of a chirp's packets, so a capture flag that the unit writes wrongly
  moves the expected outcome with it. The capture flags themselves are judged by the flag check.
* The canceller's row `0` line number and its `original` text in `tests/mutants.csv` are guesses until the
  RTL exists. On ecb8c51 the line is 83 of `rtl/fft_canceller.sv`, which is not yet in the draw's targets. The mutant run fails as long as the row is planned, and `make -C tb/fft` fails its baseline
  until the RTL has `canceller_enable`, so rows 4 and 5 could not run on 71f5753.
* The two unit cases `canceller_side_flags_right` and `canceller_reset_between` are not in the case table
  of the text, and the text's `canceller_reset` asks for a reset in mid-row and between rows, which the
  testbench can only do in two cases.
