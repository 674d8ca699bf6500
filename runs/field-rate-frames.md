# Field-rate frames at the top level

The full-frame run of `worstcase_full` shortens the frame period from 800 to 200 chirp periods and
sets the packet interval to 1,130 tx cycles, so its readout runs four times faster than in the field.
It showed that a frame of 128 chirps is processed and sent bit-exact, but not that the image keeps
25 frames a second with every packet sent, nor the SDRAM demand at the field's readout rate.

The scenario `tests/cases/top/fieldrate.json` runs two consecutive frames at the field settings. Three
short frames of 2 chirps in 20 chirp periods come first, because a short frame must leave before the
next one opens and 16 packets at the default interval take 0.58 ms. The MCU model then writes
`FRAME_PERIOD` 800 and `FRAME_CONFIG` 128 inside a short frame, and the image takes both at the next
chirp 0. `PACKET_INTERVAL` is never written, so the reset value of 4,500 tx cycles is in force, which
the start-up read of the register confirms. Every chirp window of all eight channels carries two bursts
totalling 128 samples (INR 25 to 40 dB) at order 16 and context 32, as in `worstcase_full`. The ADC
clocks start at +110 ppm and drift by -3 ppm/ms, to -153 ppm at the end, and the reference runs at
+15 ppm.

The testbench now logs the SDRAM model's counters of clock cycles, data beats and read beats every
microsecond. The checker counts 4 bytes per beat. A window of one chirp period (50 µs) is used for the
peak, because the rows of every channel arrive once per chirp period and the staging FIFO of a unit
holds less than one chirp period of its rows (1,024 words against four rows of 265), so no demand can
be put off past that window. Any 50 µs window lies inside a logged span of 51 µs, so the checker
divides the beats of that span by 50 µs and the figure bounds every window from above.

## Run

`make -C tb/top fieldrate JOBS=3` was started on commit 2b0932b. The checker ran at the end of the
simulation from the tree of 403ffa6, which changes only `check.py`, and the RTL is that of 8d3203c.

```
pass every due chirp arrives with all eight channels (R3) [262 due chirps, 0 rows excused by resets]
pass packets received [2096 UDP packets, 2096 compared, 0 of faulted sides not compared]
pass bins of every packet bit-exact to the model
pass two bursts totalling 128 samples in every window, no deadline hit [262 chirps with at least 128 burst samples]
pass field rate: 2 consecutive whole frames of 128 chirps [frames 4, 5]
pass field rate: 25 frames a second from the ticks of chirp 0 [25.00095 Hz, 24.99794 Hz]
pass field rate: every packet of every field frame sent [frame 4 1024 of 1024; frame 5 1024 of 1024]
pass field rate: every field frame leaves within its frame period, before the next readout [frame 4 36.837 ms
  on the wire, 36.977 ms after its last tick, 3.021 ms to spare, 36.00 us apart at least; frame 5 36.837 ms
  on the wire, 36.977 ms after its last tick, 3.026 ms to spare, 36.00 us apart at least]
pass field rate: peak SDRAM demand within 280 MB/s usable [at most 276.5 MB/s over 50 us near 10.460 ms,
  184.0 MB/s over 128 chirp periods near 44.109 ms, 196.8 MB/s over chirps with readout, 190 MB/s in the
  requirements]
26 passed, 0 failed
- Verilator: $finish at 88ms; walltime 2452.651 s; speed 37.327 us/s
```

The testbench itself passed 64 checks, with no SDRAM timing violation. The run took 2,535 s of wall
time, 2,458 s of it simulation. `build/top/fieldrate/fieldrate.json` holds the figures. With the
logging bench, `make -C tb/top worstcase-full` passed (21 passed, 0 failed), `make -C tb/top` passed
all 13 CI scenarios and `make -C tb/top lint` reported nothing.

## Figures

| item | frame 4 | frame 5 |
|---|---|---|
| tick of chirp 0 | 4.006 ms | 44.005 ms |
| start to the next frame's chirp 0 | 800,000 samples, 25.00095 Hz | 800,000 samples, 24.99794 Hz |
| packets expected and sent | 1,024 and 1,024 | 1,024 and 1,024 |
| first to last packet on the wire | 36.837 ms | 36.837 ms |
| last tick to the end of the last packet | 36.977 ms | 36.977 ms |
| margin to the next frame's last chirp | 3.021 ms | 3.026 ms |

The two frame periods differ by 120 ppm, as the ADC clock does between them (+38 and -82 ppm at their
middles). The mean of the two is 24.99945 Hz. The readout takes 1,023 intervals of 36.00 µs and one
packet of 8.88 µs, against the 36.86 ms of 1,024 intervals that the streamer section of the
specification derives.

| SDRAM demand | MB/s |
|---|---|
| rows of one frame's chirps alone, frame 4, 4.15 to 10.55 ms | 168.7 |
| readout alone, 20 to 40 ms | 29.4 |
| chirps of frame 5 while frame 4 is still read out, 44.16 to 47.33 ms | 196.8 |
| highest 128 chirp periods | 184.0 |
| highest 50 µs, at the end of the chirps of either frame | 276.5 |
| requirements' figure during chirps, and usable | 190 and 280 |

The measured overlap of chirps and readout (196.8 MB/s) lies between the requirements' 190 MB/s and
the 196.0 MB/s of the frame-buffer section, which counts the metadata as well. At the default interval
the readout of a frame ends 3.3 ms into the chirps of the next, so the 6.4 ms of chirps average only
184.0 MB/s. The 50 µs peak comes where the last rows of a frame are still written and its readout
starts, because the reader then fills the packet queue and both packet buffers at the bus rate. There
it reaches 276.5 MB/s, 1.3% below the usable figure, at the end of both frames (10.46 and 50.46 ms).
Over 10 µs the bus carries up to 396.8 MB/s, 99% of its cycles, and no row was lost.

## Checks seen failing

The checker was run on the `worstcase_full` run of the same bench, with the scenario's `field_rate`
block added after the mark `full_frames`. Every field-rate check failed:

```
FAIL field rate: 2 consecutive whole frames of 128 chirps: 1 problem(s) [frames 5, 6]
    frame 6 ticked 119 chirps, not 0 to 127 once
FAIL field rate: 25 frames a second from the ticks of chirp 0: 3 problem(s) [100.00756 Hz]
    frames 5 to 6: 200000 samples, 800000 wanted
FAIL field rate: every packet of every field frame sent: 1 problem(s) [frame 5 1024 of 1024; frame 6 0 of 952]
FAIL field rate: every field frame leaves within its frame period, before the next readout: 2 problem(s)
    frame 5: packets 9.04 us apart
FAIL field rate: peak SDRAM demand within 280 MB/s usable: 1 problem(s)
    299.1 MB/s over 50 us, 265.6 MB/s over the chirps
21 passed, 5 failed
```

At the shortened run's packet interval the bus carries 299.1 MB/s over 50 µs, above the usable figure,
so that run overstates the field's demand as well as its readout rate.

Three doctored copies of the field-rate run failed as well. With `frame_rate_hz` set to 30, the rate
check failed (`frames 4 to 5: 25.00095 Hz`, 25 passed, 1 failed). With `active_chirps` set to 127 and
`usable_mb_s` to 250, the frame, packet and demand checks failed (`frame 4: 1024 distinct of 1024
packets (1016 wanted)`, `276.5 MB/s over 50 us`, 23 passed, 3 failed). With the last packet of frame 4
moved 3.1 ms later in `packets.txt`, the readout check failed (`frame 4 takes 39.937 ms, ends 40.077 ms
after its last tick, -0.079 ms before the next readout`, 25 passed, 1 failed).

## Not checked

The run has no reset, side fault, link pause or ARP traffic inside the field frames, so the 0.69 ms that
the link budget keeps for ARP replies was not used. The 50 µs peak of 276.5 MB/s leaves little room, and
it depends on where the readout starts against the last rows, which both frames here show at the same
point. The checker's own pacing check does not judge the reset value of the interval,
because it starts only at a write of `PACKET_INTERVAL`, so the spacing of at least 36.00 µs comes from
the field-rate check alone. When this record was made the run was not part of `make release`; `scripts/release.sh` has run it since,
after the full-frame run. It was not repeated on the netlist.
