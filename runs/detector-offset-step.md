# Detector offset step in one cycle

The detector shifted the offset step by α one bit per cycle, so the new offset was in place α + 4
cycles after sample 511, and a seed read the chirp sum at the end of that wait. A tick can follow
sample 511 by 4 cycles. A tick 4 to α + 1 cycles after sample 511 restarted the sum with the next
chirp's sample 0 before the seed read it, and a tick 4 to α + 3 cycles after sample 511 had the first
one or two samples of the next chirp corrected with the old offset. The model takes the mean of the
chirp's own 512 samples and applies the new offset to the whole next chirp, so both cases differed from
it. Only the seed case had been listed. The second was found with the new detector case.

The chirp sum now starts at 256 and the offset is held with 128 added. Half the sum is then the mean in
the same form, a seed goes through the update adder with an unshifted step, and the top 16 bits of the
offset are the rounded offset, so the rounding register and its extra cycle are gone. The step is shifted
by α in one cycle, and the new offset is in place 4 cycles after sample 511 for every α. Outside that
corner no output changes, because no sample is accepted between sample 511 and the next tick.

## Detector testbench and lockstep

The vector generator takes `quick_ticks`, a whole window followed by the next tick after a given number
of cycles, without window flags, as the aligner does when the tick comes before its strobe. The detector
releases such a chirp at that tick with an empty list and both lost bits, because the list cannot be
complete, and makes its offset step. The case `quick_tick` uses gaps of 4, 5, 9, 10, 12 and 4 cycles at
α = 8 and then 3, with seeds after reset and after two capture resets.

| run | 8d3203c | this change |
|---|---|---|
| `make -C tb/detector`, case `quick_tick` | 521 passed, 4,096 failed | 4,617 passed |
| `make -C tb/detector`, the other 16 cases and `tb_early_tick` | pass | pass |
| `quick_tick` with the seeds removed (gaps 5 and 11, α = 8) | 3 clean samples wrong | not run |
| `make -C tb/detector lockstep REFERENCE=8d3203c` | | 16 passed, `quick_tick` differs |
| the same with `--random 4` | | 20 passed, `quick_tick` differs |

On 8d3203c the first mismatch is sample 0 of the chirp after the seed with a 4-cycle gap:

```
mismatch at cycle 2325: clean sample 2325/1/fe30, expected 2325/1/088f
```

The lockstep comparison stops at the same cycle (`clean_data`, candidate 088f, reference fe30), and every
other case has all 6 outputs equal in every cycle.

## Area and timing

`scripts/ooc.sh burst_detector 120` with `rtl/dsp_multiplier.sv` added to the file list of
`runs/detector-area.md`, on a copy of 8d3203c and on this change, same tools:

| figure | 8d3203c | this change |
|---|---|---|
| LUT4 / CCU2C (yosys) | 508 / 208 | 568 / 198 |
| TRELLIS_COMB | 1,048 | 1,084 |
| TRELLIS_FF | 853 | 832 |
| Fmax seed 1 / 2 / 3 (MHz) | 149.95 / 142.71 / 148.74 | 146.26 / 140.98 / 146.07 |

The net growth of 60 LUT4 is the one-cycle shifter less the removed rounding register, shift counter and
seed select. Eight detectors grow by about 290 TRELLIS_COMB and shrink by 168 flip-flops, which is more
than the few LUTs aimed for. A shift of α in one cycle needs a 25-bit shifter, and no cheaper form that
keeps the model's rule was found. The 1,048 of 8d3203c is 6 below the 1,054 of `runs/detector-area.md`,
which was not looked into.

## Top level

`first_sample_change` writes `FIRST_SAMPLE` after four frame starts (64 to 488, 0, 300 and 64). The change
from 488 to 0 puts chirp 0's tick 512 slots after the tick of the idle chirp before it, so one slot after
that window's last sample. It then loses both sides and toggles `FIRST_SAMPLE` between 0 and 488 every
37 µs, which the synthetic timebase applies at once. In the committed run the window of frame 12 chirp 2
was cut after 488 samples and restarted, and an idle window was followed without a gap. Both sides then
return.

```
pass bins of every packet bit-exact to the model
pass window starts a fixed number of samples after the chirp trigger (R1) [-10 to -10 samples over 58 chirps]
pass packets received [502 UDP packets, 494 compared, 8 of faulted sides not compared]
25 passed, 0 failed
```

The checker needed two changes. The trigger-to-window offset now subtracts the `FIRST_SAMPLE` taken at
the frame pulse, and a chirp whose window restarts under the same chirp number is due only once, because
only the later window is sent. The unchanged checker fails the run (`offsets from 54 to 990 samples`, and
`frame 12 chirp 1 lacks channels` in an earlier run of the scenario). The changed checker fails when the
`FIRST_SAMPLE` writes are removed from the log (`offsets from -74 to 414 samples`) and when the packets of
the restarted window are removed (`frame 12 chirp 2 ... lacks channels`).

The scenario passes on 8d3203c as well. The corner cannot be reached at the top level with a channel that
updates its offset. With the sides present, a capture takes `FIRST_SAMPLE` at the frame start, where the
chirp before is always idle, and a side that loads its timebase in the middle of a frame joins only at
the master's next frame start, so two sides with different values never pair. With no side present every
channel is flagged and holds its offset. A scenario that lost the right side, wrote `FIRST_SAMPLE`, brought
the right side back and dropped a word on the left side to force a handover was tried twice and dropped
for that reason, since the right side did not join before the next frame start. In both attempts the
right side was flagged again one chirp after it joined and had not returned when the run ended, at least
0.6 ms later. The word dropout on the left side came while the right side waited to join, and this was not
investigated further.

## Other runs

| run | result |
|---|---|
| `make -C tb/top JOBS=3 ci`, 14 scenarios with `first_sample_change` | 14 passed, 0 failed |
| `make -C tb/top fourstate` | 22 passed, 0 failed |
| `make test-model` | 889 passed |
| `make lint`, `make -C tb/detector selftest` | clean, every one of the 17 corrupted cases caught |
| `scripts/mutants.py run 2`, the planted fault in the offset width | caught |

## Not checked

The detector was not placed in the full image, and the netlist was not simulated. The other rows of
`make mutants` were not run. The tick 20 to 75 cycles after sample 511, where the list may be complete
before the window flags, is not in a detector case.
