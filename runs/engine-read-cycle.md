# Engine read cycle after a tick

The repair engine's chirp buffers change roles at the tick edge. The buffer that turns to the read
role was addressed by the repair side in the tick cycle, so `read_data` two cycles after a tick holds
the sample at the repair side's address and not at the FFT unit's. The engine was left as it is. The
FFT unit takes its tick in the same cycle as its engines and presents its first address
`RELEASE_OFFSET` (8) cycles later, so it cannot read in the tick that starts its chirp. It could only
read in a tick cycle if a later tick fell inside its read window, which the FFT unit ignores while it
is busy but the engine does not. Both testbenches now check that this never happens.

## Checks

The engine testbench (`tb/burg/tb_burg.sv`) fails a chirp whose read data it compares in a cycle two
cycles after a tick, that is, whose address was presented in a tick cycle. The top-level testbench
fails when an engine's `local_tick` is high in a cycle in which its FFT unit presents a read whose data
it uses: busy, with a count of 0 to 511 for lanes 0 and 1 and 512 to 1023 for lanes 2 and 3. It also
fails when it sees no engine tick or no read, so a run that never reached the FFT units cannot pass.

The engine testbench run is of 11e6bc4, and the top-level runs are of the commit that adds this record,
both with the RTL of 8d3203c.

| run | result |
|---|---|
| `make -C tb/burg JOBS=3` | multiplier check pass, 338 of 338 chirps, `sample mismatches 0, reads two cycles after a tick 0` |
| `make -C tb/top JOBS=3`, 14 scenarios | 14 passed, 0 failed, no engine tick in a read in any of them, 448 to 1,072 engine ticks and 229,376 to 548,864 reads a scenario |
| `tb/top` `base` alone | `no FFT read in an engine tick cycle: 0 of 448 engine ticks fall in 229376 reads` |

## Seen failing

The engine testbench takes `+release_offset=N` (`tb/burg/run.py --release-offset N`) in place of
`RELEASE_OFFSET`. With 0 the first read is presented in the tick cycle:

```
python3 tb/burg/run.py --jobs 3 --release-offset 0 --build build/burg-offset0
chirp 0 sample 0: read_data used two cycles after a tick
sample mismatches 21, reads two cycles after a tick 338
0 passed, 338 failed
```

The model comparison alone saw 21 wrong samples in 338 chirps, because the repair side's address is 0
in most tick cycles and the wrong sample is then the right one. The chirps also fail their status
check, which moves to the tick cycle with the offset.

The FFT unit's count cannot start before the cycle after its tick, so the top-level check was shown
failing on a copy of `rtl/` in which `RELEASE_OFFSET` is 1 and `g_unit` takes `tick` instead of
`unit_tick`. The FFT unit then starts one cycle ahead of its engines and presents address 0 in their
tick cycle:

```
make -C tb/top JOBS=3 RTL_DIR=$PWD/build/doctored/rtl BUILD=$PWD/build/doctored/top build/doctored/top/sim/Vtb_top
5577628 FAIL channel 1: FFT unit 0 reads at count 0 in an engine tick cycle
2803400000 FAIL no FFT read in an engine tick cycle: 224 of 448 engine ticks fall in 229376 reads
FAIL base (103 s simulation, 111 s in all)
```

Each tick is counted once per channel, and lanes 0 and 1 of both units (channels 0, 1, 4 and 5) read at
count 0, so half of the 448 channel ticks fall in a read. The checker failed the same run on the bins
and on the settings of frame 1 as well.

## Not checked

The check is a simulation check on the scenarios that run. No scenario changes `FIRST_SAMPLE` while
running, so no early tick reaches the FFT units, and an early tick inside a read window would fail this
check rather than be handled. No formal proof was made.
