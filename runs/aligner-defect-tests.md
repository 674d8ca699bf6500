# Aligner defect tests

Three aligner defects got tests written from the interface, the capture section and the detector section.
Each test was run on the unmended RTL of b33fece and fails there. None has been run on a mended aligner.

## Offset measurement under a dropped word

The capture testbench phase `measure` puts the right side's words 6.7 ns after the left's on one encode
clock 180 ppm fast, retrains the right side after a one-bit frame-clock slip that is undone once the side
is flagged, and holds one bit clock for 16 bit periods while `CAPTURE_STATUS` shows the right side
measuring. A join must have no one-bit delay and a `SIDE_OFFSET` within 1,843 units (5 ns, the margin the
pairing window keeps inside half a sample) of 2,470 (6.7 ns), and the next two frames must carry no lost
or misaligned flag and no new event.

The measurement adds every paired difference. After the dropped word the word with the expected counter
still arrives among the three kept words, one sample late, so every later slot pairs and the sum mixes two
pairings.

| run | `SIDE_OFFSET` at the join | after the join |
|---|---:|---|
| no fault | 2,474 | clean |
| slave word dropped at 44 µs | -1,519 | clean |
| at 73 µs | -4,133 | clean |
| at 84 µs | -5,087 | clean |
| at 88 µs | -5,445 | right flagged misaligned, 7 ticks flagged |
| at 92 µs | -5,807 | right flagged misaligned, 7 ticks flagged |
| at 97 µs | 2,463 after a rejected measurement and a retry | clean |
| master word dropped at 73 µs | 2,448 after a rejected measurement and a retry | clean |

```
FAIL slave word dropped 88 us into the measurement: SIDE_OFFSET -5445 within 1843 of 2470
FAIL slave word dropped 88 us into the measurement: never flagged after joining without a fault (7 ticks flagged, 0 and 1 new events)
```

Seven checks fail. The outcome of a run depends on where the proc clock's wander stands, so the same
delay can end otherwise when the phase runs alone: with `+only=measure` the 88 µs run joined with -5,478 and
the 97 µs run with -6,257, both flagged, and the 92 µs run was retried. Runs without a fault joined with
2,474 to 2,477 at 180 ppm, and 2,476 at -160 ppm in an earlier form of the phase, so the bound holds where
the measurement is not disturbed.

## Word dropped by a lone master

The capture testbench phase `lone` stops the right bit clock for good, waits for the left side to run
alone as master and drops one left word 40, 250 and 460 samples into the window of chirp 0. The left
samples skip one at exactly those positions, and the chirp's record carries only the right lost bit.

```
lone master dropout 250 samples into chirp 0: left samples skip one at sample 250, record 0002, left events 0
FAIL lone master dropout 250 samples into the window: left lost or misaligned on that chirp (record 0002), event counted (0)
```

All three positions fail. A dropped word is found only by the continuous pairing check, which runs while
both sides are present.

## Chirp window restarted with no side present

The top-level scenario `first_sample_no_side` has no ADC bit clock, streams synthetic frames of 2 active
chirps in 4 periods and raises `FIRST_SAMPLE` inside four chirp-1 windows (200, 120, 280 and 80 samples
in, to 377, 300, 350 and 280), then makes 20 random writes of `FIRST_SAMPLE`, `FRAME_CONFIG` and
`FRAME_PERIOD`. The checker got three rules: no chirp sent twice or from a window that started again in
its period, packets in strictly rising frame, chirp and channel order, and chirp 0 in every sent frame.
Its earlier rules missed the defect because they told the two windows of a chirp apart by their sample
indices.

| run of `make -C tb/top JOBS=3` on b33fece | result |
|---|---|
| `first_sample_no_side` | 5 checks fail |
| `first_sample_change` | fails, frame 12 chirp 2 sent from windows at 98000 and 98488 |
| the other 22 scenarios of the CI set | pass |

The checker alone gave the same on the CI runs of b33fece made before the bench changed.

```
FAIL every chirp sent once, with the later window where its window started twice: 44 problem(s)
    frame 4 chirp 1 sent from its cut window at index 18000, which started again at index 18377
FAIL packets leave in frame, chirp and channel order, so no frame number opens twice: 5 problem(s)
    frame 9 chirp 1 channel 0 at 2299061989 ps follows frame 9 chirp 1 channel 7 at 2197125989 ps
FAIL every sent frame carries its chirp 0: 2 problem(s) [15 frames sent]
    frame 5 (epoch 0) sent from chirp 1 on, without chirp 0
FAIL every due chirp arrives with all eight channels (R3): 3 problem(s)
    frame 10 chirp 1 (epoch 0, tick at 2356566656 ps) lacks channels [0, 1, 2, 3, 4, 5, 6, 7]
FAIL testbench checks: 5 problem(s) [69 passed, 1 failed]
    channel 2: FFT unit 0 reads at count 568 in an engine tick cycle
```

Both windows of every restarted chirp were sent with flags 0x0803. In the random part a write from 374 to
71 at position 332 of chirp 0 left that chirp without a window, so the next chirp 1 ticked with the
previous frame's number and became a second chirp 1 of frame 9. A write from 148 to 276 restarted the
window of idle chirp 2 128 samples after its tick, while both FFT units read chirp 1 at count 568. The
engine does not handle a tick inside an FFT read window, so the bench's read-cycle check fails and the
active chirp 1 of frame 10 is lost. A trial of the scenario with seed 7 hit the same
read-cycle check at count 294, and one with seed 6 restarted no window in its random part. These two lines
may remain after the aligner is mended, and the scenario then fails on them.

## Run time

The two capture phases take 72 s and 15 s of simulation when run alone. The whole capture testbench went
from 3 min 49 s to 4 min 49 s with its build. The new scenario takes 57 to 72 s, against 73 to 78 s for
`frame_config_no_side`, and the CI set of 24 scenarios took 12 min on three jobs.

## Not run

No test was run on a mended aligner. `make -C tb/capture lint` passes with the new phases, and
`make -C tb/top lint` fails with the 45 warnings it had before, none in the new command. The committed
measurement phase drops no word at -160 ppm, and no test drops a word while the slave loads its timebase
(state 5).
