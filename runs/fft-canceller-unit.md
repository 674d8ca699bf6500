# Two-pulse canceller in the FFT unit testbench

The canceller sits in the drain of `range_fft_unit` between the halving and notch stage and the output
queue (`rtl/fft_canceller.sv`). It reads the reference of a bin when the bin word is issued, holds it for
three cycles and writes the uncancelled word back when it leaves the notch stage. The reference rule is
decided from the row's own words: frame and chirp against the channel's record on the start word, flags
on metadata word 2, which already carries flag 12 from the metadata store. Word 6 and flag 13 are set as
the row passes, and the record is written with the row's last bin.

## Cases

`make -C tb/fft` on 77a18e3, which holds the model's canceller (81c0513), with Verilator 5.046. The generator
carries one `UnitCanceller` of the model through every chirp of a case, skips the rows of the chirps the
case says are dropped, and resets the records after each proc reset. The testbench reports the set of
chirps it saw dropped, and a case that lists `dropped` fails unless the set is exactly that one.

| case | unit | rows | with flag 12 | without a reference | cancelled |
|---|---|---|---|---|---|
| `canceller_clutter` | 0 | 40 | 40 | 8 (chirp 124, the first, and chirp 0 of the next frame) | 32 |
| `canceller_movers` | 1 | 32 | 32 | 4 | 28, difference 65,535 reached |
| `canceller_enable_toggle` | 0 | 64 | 48 | 0 | 48 |
| `canceller_overrun` | 1 | 24 | 24 | 8 (chirp 0, and chirp 5 after drops of 3 and 4) | 16 |
| `canceller_inactive` | 0 | 37 | 37 | 15 | 22 |
| `canceller_side_flags` | 0 | 80 | 80 | 52 | 28 |
| `canceller_side_flags_right` | 1 | 80 | 80 | 52 | 28 |
| `canceller_reset` | 1 | 44 | 44 | 12 (chirp 0, the chirps after each reset) | 32 |
| `canceller_short_period` | 0 | 28 | 28 | 16 (chirp 0, and chirps 3, 6 and 9 after ignored ticks) | 12 |

All 21 cases pass. For the twelve cases of release 1.0 the samples, status records, expected rows and row
lists were compared byte for byte with those of the generator before the change and are the same. Their
settings files gained the enable column (always 0), and their first row word is now checked at *T* + 1,069. `make -C tb/fft four-state` now enables the canceller, so the second chirp is cancelled
against the first (894 non-zero cancelled bins, no unknown value).

## Seen failures

Each mutant is a copy of `rtl/` with one change in `fft_canceller.sv`, built and run through the whole
`make -C tb/fft` with its own build folder.

| mutant | change | result |
|---|---|---|
| own side swapped | unit 0 judged by the right side's flags | 18 passed, 2 failed (both side-flag cases) |
| tie rounding | `&` for `|` in the rounding bit of the real part | 12 passed, 8 failed (every canceller case) |
| no timebase rule | flag 5 left out of the rule | 18 passed, 2 failed (both side-flag cases) |
| no-side flag kept in the record | flag 11 left out of unit 1's record rule | 19 passed, 1 failed (`canceller_side_flags_right`) |
| record zero-fill from flag 7 | the record's zero-filled bit taken from the deadline flag | 12 passed, 8 failed |
| rounding bit dropped | `in_phase_difference[1]` for the OR of bits 1 and 0 | lint fails (bit 0 unused) |
| word 6 flags swapped | zero-filled in bit 17 of word 6 | lint fails (deadline record unused) |

The reference memory is read with `no_rw_check`, so `fft_canceller` stops the simulation when a write
meets a read of its own address. A copy whose read address trails the issued bin by four
(`{channel, bin - 8'd4}` in `fft_output_buffer`) stops in `canceller_movers` at the first cancelled row:

```
[11855000] %Error: fft_canceller.sv:125: Assertion failed in tb_range_fft_unit.dut.output_buffer.canceller: reference read of channel 0 bin 0 collides with its write
```

`canceller_short_period` gives the period before every tick, so that ticks 2, 5 and 8 come 1,500 or 1,572
cycles after a started chirp and are ignored. The same case claiming only chirps 2 and 5 dropped fails
from row 28 on, the first row of chirp 9, which the model then cancels against chirp 8:

```
error at cycle 28181, row 28 word 3: got 430c0c025 expected 410c0c025
error at cycle 28185, row 28 word 7: got 400000000 expected 408030000
```

## Not checked

The chirp numbers in these cases run through one or two frames, no case has a chirp number that jumps
without an idle tick between, and the frame number does not wrap. The rule is checked at the unit only
with the flags that the cases set on single chirps. The chirps dropped on overrun or ignored are stated
by each case from its timing and checked by the testbench, not derived by the generator. The top-level scenarios with the canceller on
(frame-boundary enable, mid-frame write, overrun, side loss, handover, mem reset in mid-row, proc reset in
mid-frame, zero-filled reference) are not written, so the canceller is not yet run against the model at
the top level.
