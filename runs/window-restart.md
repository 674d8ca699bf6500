# Window restarted by a change of FIRST_SAMPLE with no side present

With no side present the synthetic window mark follows the live `FIRST_SAMPLE`. A value raised inside the
running window put a second mark in the same chirp period. The new tick cut the window, the detectors
released the cut chirp at that tick as an active chirp, and the chirp was sent twice, once with each
sample index. A restart of chirp 0 also moved the frame number up twice. A restart less than 1,573 cycles
after the cut tick was ignored by the FFT units, and the engines swapped their read buffers under the
FFT reads, so the chirp before the restarted one was lost. A lowered value that passed over the mark of
chirp 0 left the frame number unchanged, and the later chirps of that frame went out under the number of
the frame before.

## Fix

The aligner keeps the frame number on a tick that restarts the running window of its own chirp, takes no
window mark less than 1,573 cycles after the last window start, and keeps a synthetic frame idle when its
chirp 0 got no window. The detector releases a held chirp with `active` clear when the next tick carries
the same frame and chirp, so the engine and the FFT unit pass it by and only the later window is sent.
Marks of different chirps are at least 512 slots apart, so the spacing rule only affects restarts. A raise
that lands less than about 350 samples after the window start does not cut the window, and the new value
takes effect with the next chirp.

## Runs

Top-level runs of `tb/top` on short frames with both bit clocks stopped from the start, `FRAME_CONFIG` 2,
`FRAME_PERIOD` 4 and `FIRST_SAMPLE` 0. The scenario files were written for this run and are not in the
repository. "restart" waits for a tick and raises `FIRST_SAMPLE` to 377 about 10 µs later (the write
included), twelve times, so that chirps 0 to 3 are each restarted. "close" does the same with values of
130 to 340. "random 1", "random 2" and "random 4" write `FIRST_SAMPLE`, `FRAME_CONFIG` (1 to 4) and
`FRAME_PERIOD` (2 to 6) at random every 2 to 60 µs, 90 to 150 writes. Before is b33fece, after is the
mended aligner and detector. The CI scenario `first_sample_change` was also run on b33fece.

| run | chirp-channels sent twice | sent frames without chirp 0 | checker (passed, failed) |
|---|---:|---:|---|
| restart, before | 24 | 0 | 19, 0 |
| restart, after | 0 | 0 | 19, 0 |
| close, before | 40 | 5 | 17, 2 |
| close, after | 0 | 0 | 19, 0 |
| random 1, before | 16 | 1 | 15, 4 |
| random 1, after | 0 | 0 | 19, 0 |
| random 2, before | 8 | 0 | 15, 4 |
| random 2, after | 0 | 0 | 16, 3 |
| random 4, before | 8 | 1 | 15, 4 |
| random 4, after | 0 | 0 | 16, 3 |
| first_sample_change, before | 8 | 0 | 25, 0 |

```
restart, before: frame 6 chirp 1 channel 0 indices [30000, 30377] flags ['0x803', '0x803']
close, before:   FAIL testbench checks: 11 problem(s)
                     channel 2: FFT unit 0 reads at count 847 in an engine tick cycle
restart, after:  restarted ticks: 12, frame 7 chirp 0 index 33000 then 33377, 1696 proc cycles apart
restart, after:  active ticks with no packet: 3 (the three cut chirp-0 windows)
```

The checker passes the restart case and `first_sample_change` before the fix (there frame 12 chirp 2
left with sample indices 98000 and 98488), because it skips a cut chirp and matches every packet to a
tick by its sample index, so two sets of packets for one chirp are not found. "random 2" and
"random 4" fail three checks after the fix as well. There the frame buffer drops whole frames (flag 8)
because frames of up to four active chirps come every two to six chirp periods, faster than they are read
out (frame 9 of "random 4", 32 packets, took 364 µs), and the checker expects no dropped frame without a
reset. No chirp was sent twice in them and no sent
frame lacked chirp 0.

An aligner bench of its own (not in the repository) raised `FIRST_SAMPLE` from 0 to 349 to 353 and to 377
inside the windows of chirps 0 and 1 and asserted at least 1,573 cycles between ticks. The raise to 349
was not taken (about 1,570 cycles), 350 and above restarted the window (1,575 cycles and more), the
chirp-0 restarts kept their frame number, and the assertion held.

`make lint`, `make -C tb/capture` (65 passed), `make -C tb/detector` (17 cases and the early-tick bench)
and `make -C tb/detector lockstep` (17 cases, every output equal to 8853ae5) pass, and `make -C tb/top`
passes 23 of 23 scenarios. In `first_sample_change` one window is restarted (frame 12 chirp 2, 98000
then 98488) and only the later one is sent. No detector case has a tick with the frame and chirp of the
held chirp, so the lockstep does not exercise the new release.

## Aligner out of context

`scripts/ooc.sh chirp_aligner 120 OUT "SEEDS" rtl/rim_pkg.sv rtl/chirp_aligner.sv`, with b33fece's aligner
from a copy under `build/capture/ooc_head`, on the same tools as `runs/capture-ooc.md`.

| version | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| before (b33fece) | 160.08 | 154.94 | 146.16 | 139.76 | 1,846 | 322 | 1,711 |
| first mend | 127.71 | 137.01 | | | 1,830 | 332 | 1,723 |
| mend, registered permission | 141.20 | 142.07 | 150.78 | 143.37 | 1,838 | 333 | 1,724 |

Figures are MHz after routing, against 120 MHz. In the first mend the chirp-0 window record and the
window count were updated from the slot decision itself, and the worst path ran from `fire_side` through
`fire_chirp` and `window_taken` into a clock enable of the new registers. Both now follow the registered slot. The worst paths of the
final version start at `master` or the synthetic slot and end in `load_count` or the slot registers, as
before the change.

Not checked: the capture on the real pins (`make -C tb/capture timing`), the detector out of context
(its change is one 26-bit compare into the released record's `active` bit), hold, and full place and
route.

## Narrower spacing rule, not taken

The floor was meant to stay only where an FFT read runs at the restart tick. The FFT unit, however, starts
at every tick that finds it idle, active chirp or not, and stays busy for 1,572 cycles. A window start
less than 1,573 cycles after the last one therefore always reaches a busy unit, which ignores it. The
engines still rotate their buffers at that tick, so the chirp from two window starts back is never
transformed. For a restart of chirp 1 that is chirp 0. The floor cannot be narrowed in the aligner alone,
and the aligner in the tree keeps it unchanged.

Two trial versions were run on `first_sample_no_side` and are not committed. Trial A drops the floor to
1,100 cycles when the chirp read since the last window start was idle. Trial B counts the 1,573 cycles
only from a window start whose chirp two starts back was active, and in addition makes the FFT unit idle
again one cycle after a tick whose four read buffers hold no active chirp.

| version | restarts of chirp 1 taken | checker (passed, failed) |
|---|---|---|
| tree (af4afe0) | 377, 350 | 26, 1 |
| trial A | 377, 300, 350, 280 | 25, 2 |
| trial B | 377, 300, 350, 280 | 27, 0 |

```
trial A:  frame 5 chirp 0 (epoch 0, tick at 1052366656 ps) lacks channels [0, 1, 2, 3, 4, 5, 6, 7]
trial A:  frame 7 (epoch 0) sent from chirp 1 on, without chirp 0
trial B:  pass no FFT read in an engine tick cycle: 0 of 600 engine ticks fall in 135168 reads
```

Trial B also passes `first_sample_change`, `frame_config_no_side` and `frame_config_change`, with no FFT
read in an engine tick cycle in any of them. Its aligner alone gives 156.59, 149.95, 148.08 and 149.95 MHz
on seeds 1 to 4 against 120 MHz (1,847 LUT4, 333 CCU2C, 1,727 FF). The FFT unit's own bench, its lockstep,
the canceller scenarios and the rest of the top-level set were not run on trial B.

## Restart behind an idle chirp

The FFT unit now leaves `busy` one cycle after a tick whose four read buffers hold no active chirp, and the
aligner counts the 1,573 cycles only from a window start whose chirp two starts back was active. That is
trial B above. The status is judged in the cycle after the tick because the engines load it at the tick
edge. The bank decision, the transform store and the metadata writes all wait for `busy`, so an idle chirp
takes no bank, writes no row and leaves the canceller's reference records as they were. A tick from two
cycles after the idle one starts the next chirp, and the count and read address jump as they do at any
start. A chirp cut by a restart is still counted as active by the aligner, although the detectors release
it idle. That only defers a second restart that could have been taken.

A close tick cannot reach a busy unit. The unit at window start *k* transforms the chirp of start *k* − 2,
whose `active` bit the aligner set and the detector can only clear. The engines hold a zero status until
their first chirp, and the aligner, detectors, engines and units leave reset together. When that chirp was
active the aligner takes no mark for 1,573 cycles, and when it was idle the unit is free two cycles after
the tick while slots are at least 4 cycles apart.

| run | before (ca2bed9) | after |
|---|---|---|
| `first_sample_no_side`, restarts of chirp 1 taken | 377, 350 | 377, 300, 350, 280 |
| `first_sample_no_side`, checker (passed, failed) | 26, 1 | 27, 0 |
| `make -C tb/top`, scenarios passed | | 26 of 27, `trigger_stop` failed |
| `make -C tb/fft` | | 21 cases passed, stages passed |
| `make -C tb/fft lockstep` against cd725f5 | | 12 of 12, every output equal |
| idle pass, canceller off (copied testbench) | 532 errors | passed, 28 rows sent |
| idle pass, canceller on (copied testbench) | 256 errors | passed, 28 rows sent |

```
before:               FAIL windows of chirp 1 started twice by FIRST_SAMPLE writes: 1 problem(s) [frame 4
                      chirp 1 again after 377 samples; frame 6 chirp 1 again after 350 samples]
first_sample_no_side: pass windows of chirp 1 started twice by FIRST_SAMPLE writes [frame 4 chirp 1 again
                      after 377 samples; frame 5 chirp 1 again after 300 samples; frame 6 chirp 1 again
                      after 350 samples; frame 7 chirp 1 again after 280 samples]
first_sample_no_side: pass no FFT read in an engine tick cycle: 0 of 600 engine ticks fall in 135168 reads
lockstep idle_start:  16332 cycles of 4 outputs equal, model check 2120 words of 8 rows equal
```

No output of the lockstep differs, because no case of `tests/cases/fft` has a tick within 1,572 cycles of
an idle one, and the unit testbench would count such a tick as ignored. The idle pass was therefore run on
a copy of the testbench (not in the repository) whose busy model ends one cycle after an idle tick, with
two cases written for it. Both have idle chirps 1, 2, 5 and 8 followed by ticks 2, 2, 3 and 200 cycles
later, and a last tick 1,571 cycles after an active one. One has the canceller off, the other on, where
the chirp after each idle run must go without a reference and the last chirp must be dropped.
The unmended unit ignores the ticks close behind an idle chirp, and its rows differ from the model from
the first row of chirp 3 on. The mended one sends every expected row bit-exact, chirp 11 left out.

```
before, canceller off: error at cycle 5683, row 4 word 5: got 40000043f expected 400000840
after, canceller off:  7420 words, 32 rows, 0 overruns, 1 ignored ticks, 0 errors
after, canceller on:   7420 words, 28 rows, 0 overruns, 1 ignored ticks, 0 errors
```

`make -C tb/top` failed only `trigger_stop` (26 of 29 checks passed, the failures being the chirp-trigger
pulse checks and the R1 window check), which is known to fail until a separate mend of the chirp trigger
is in the tree. It was not run on ca2bed9 here. The canceller scenarios, `span_counters`,
`span_deadline`, `first_sample_change`, `frame_config_no_side` and `frame_config_change` passed, and so
did `make -C tb/top canceller-selftest`. The read-cycle check passed in all 27 scenarios. `make lint`,
`make -C tb/capture` (105 passed) and `make -C tb/detector lockstep` (17 cases, every output equal to
8853ae5) and `make -C tb/fft four-state` passed. The model tests were not run, and of the specification
tests only `tests/spec` (710 passed).

Out of context, with `scripts/ooc.sh` one seed at a time on the tools of `runs/fft-canceller-ooc.md`:

| unit | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| range_fft_unit | 163.21 | 168.24 | 160.85 | | 2,060 | 663 | 3,378 |
| chirp_aligner | 156.59 | 149.95 | 148.08 | 149.95 | 1,847 | 333 | 1,727 |

Figures are MHz after routing, against 120 MHz. The unit gains one flop and no LUT4 over the canceller
build of `runs/fft-canceller-ooc.md`. The `chirp_status` path from the engines into `busy` was not timed
in the whole design.

A top-level scenario written for this run (not in the repository) ran `FRAME_CONFIG` 4 and
`FRAME_PERIOD` 6 with both bit clocks stopped throughout. It raised `FIRST_SAMPLE` right after the ticks of
chirps 1, 2, 3 and again 1, to 100, 300, 100 and 100, and set it back to 0 60 µs later. Both raises in
chirp 1 restarted its window 100 samples after the first start, 450 cycles, where the chirp two starts
back was idle. The raises in chirps 2 and 3, whose chirps two starts back were active, restarted nothing,
as the rule expects, although the positions at which they landed were not measured. Every packet was
bit-exact in bins and metadata, every chirp was sent once and every frame carried its chirp 0 (23 checks
passed). Both failed checks measure against the ADC side (no chirp-trigger pulse at all, no offset of
the sample index found), and this scenario never had a side present.

```
pass windows started twice [frame 3 chirp 1 again after 100 samples; frame 6 chirp 1 again after 100 samples]
pass every due chirp arrives with all eight channels (R3) [20 due chirps, 0 rows excused by resets]
```

Not run: a restart less than 100 samples into a window at the top level, and a second restart of one
chirp. A restart tick close behind a window start also shortens the repair of the chirp that the units
transform at it (the chirp before the restarted one) to the gap between the two ticks, which the floor
used to hold at 1,573 cycles or more. With no side present that chirp's samples are zero and it is
expected to have no span, so only a gap shorter than the cost formula's fixed part (38 cycles for start,
planning and finish, a raise landing within about 9 slots of the window start) would mask it whole and
set `deadline_hit`, which the model does not predict. A chirp captured from a side that was lost just
before the restart can have spans and needs longer. Neither case was run or excluded.

## Idle pass in the FFT unit bench

Two cases in `tests/cases/fft` now cover the idle pass in `make -C tb/fft`. `idle_pass` (unit 0,
canceller disabled) ticks active chirps 2, 3, 40 and 200 cycles after idle ones, runs two idle chirps
2 cycles apart into an active one, and ticks an idle chirp 1,573 cycles after an active one with the
next active chirp 2 cycles later. `canceller_idle_pass` (unit 1, canceller on) has the same gaps. Its
first active chirp behind an idle one must go without a reference, and the others repeat the idle
chirp's frame and chirp number, as a restarted window does, so they must be cancelled against the chirp
before the idle one. Both expect no ignored tick and the first row of every chirp 1,069 cycles after its
own tick.

The bench's busy model now ends one cycle after an idle tick, and its engine model loads `chirp_status`
at the tick edge. The unit of fb12839 was built against the same bench in the build folder.

| case | fb12839 | tree (becac37) |
|---|---|---|
| `idle_pass` | 1,008 errors | passed, 40 rows |
| `canceller_idle_pass` | 519 errors | passed, 44 rows |

```
fb12839 idle_pass:           error at cycle 5678, row 4 word 0: first word of chirp 2 1067 cycles after its tick, expected 1069
fb12839 idle_pass:           error at cycle 5683, row 4 word 5: got 400000715 expected 40000071e
fb12839 canceller_idle_pass: error at cycle 10178, row 8 word 0: first word of chirp 3 1067 cycles after its tick, expected 1069
fb12839 canceller_idle_pass: error at cycle 10183, row 8 word 5: got 400000c10 expected 400000527
tree idle_pass:              10600 words, 40 rows, 0 overruns, 0 ignored ticks, 0 errors
tree canceller_idle_pass:    11660 words, 44 rows, 0 overruns, 0 ignored ticks, 0 errors
```

The old unit transforms from the idle tick and ignores the close one, so the rows come early and
metadata words 4 and 5 carry the idle tick's settings. Two faults planted in a copy of the tree's unit
were also caught by both cases: freeing the unit two cycles after an idle tick instead of one (not
caught by `idle_start`), and judging the chirp on `chirp_status` in the tick cycle.

`make -C tb/fft` passed 23 cases and the stages, and `make -C tb/fft lockstep` passed 12 of 12 against
cd725f5. The two cases add about 2 s of vector generation and 0.3 s of simulation. `idle_pass` carries
`canceller` [0] so that it stays out of the lockstep, because release 1.0 ignores its close ticks. Its
idle pass is therefore checked against the model only, not cycle by cycle against a reference unit.

Not run: a tick one cycle after an idle one, which the unit must ignore, and idle chirps under
`row_full` back-pressure (both cases run with `stall` 0). The planted fault that judges the chirp in the
tick cycle was not run on the bench with the earlier engine model, so it is not shown that the
change of `chirp_status` timing alone catches it. In `idle_pass` the bank decision of the chirp behind
the idle one falls only 3 cycles before the previous chirp's last bank read by the spec timing, so
the check that an idle chirp takes no bank rests on that margin, and no planted fault was run to show
that it can fail. `make -C tb/fft four-state` and the
top-level scenarios were not run.
