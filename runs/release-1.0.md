# Release 1.0: run i of eac9381

`make release` from a clean clone of eac9381, started at 13:47 UTC: synthesis, seeds 2, 1, 3 and 4 side
by side (HeAP at density 0.8, the hard-block floorplan, router1, the one-tile synchronizer placement of
`scripts/pre_route.py`), each under a 120-minute limit, the routed checks on every routed seed, the
picture, bitstream, flash image and I/O timing of the committed seed 2, and beside them the full-frame
and field-rate runs, coverage, the four-state run and the netlist smoke test. nextpnr-ecp5 0.11.1 and
Yosys 0.69, without `--timing-allow-fail` or `--lpf-allow-unconstrained`. It follows run h of cd725f5
(`runs/release-run-h.md`), which missed mem on every seed. The release's own summary:

```
Verdict: **pass**.
| timing bar | pass | committed seed 2 met; other seeds met: 1, 3, 4 |
| routed checks | pass | crossings seed 2 155 of 155; reset-release seed 2 59 of 59; ... seed 4 155 of 155; reset-release seed 4 59 of 59 |
15 passed, 0 failed
```

| seed | outcome | proc (90) | mem (100) | tx (125) | rx (125) | adc left (80) | adc right (80) | hold | placement, routing |
|---|---|---|---|---|---|---|---|---|---|
| 2, committed | met, worst +1.150 ns (mem) | 105.36 | 112.99 | 173.22 | 165.59 | 121.42 | 113.83 | 0 | 820 s, 2,022 s |
| 1 | met, worst +1.325 ns (mem) | 107.09 | 115.27 | 159.54 | 158.03 | 126.92 | 115.18 | 0 | 791 s, 1,950 s |
| 3 | met, worst +1.381 ns (mem) | 104.41 | 116.02 | 173.76 | 152.00 | 126.61 | 123.11 | 0 | 1,042 s, 1,345 s |
| 4 | met, worst +1.460 ns (proc) | 103.62 | 119.10 | 156.03 | 161.76 | 120.06 | 110.95 | 0 | 879 s, 1,773 s |

All four seeds routed and met every clock, setup and hold. Against run h
the stale-row count of the row mover is the only change (eac9381), and mem went from 94.06 to 97.38 MHz
to 112.99 to 119.10 MHz.

| clock | worst path on seed 2 | logic, routing |
|---|---|---|
| mem | row FIFO 0 block RAM output (4.26 ns) through the mover's row-end decode to a store enable | 4.98, 3.87 ns |
| proc | FFT unit 0 settings register into a carry chain | 3.17, 6.32 ns |
| tx | packet buffer block RAM output to its read register | 4.44, 1.33 ns |
| rx | register copy valid into the rx settings | 1.48, 4.56 ns |

mem is again bounded as in run g by the row FIFO's block RAM clock to output followed by the mover's
decisions. An output register on the row FIFO would take about 4 ns off it at one cycle of latency.

## Checks and images

| step | result |
|---|---|
| crossings (`check_crossings.py`), seeds 2, 1, 3, 4 | 155 of 155 on each |
| reset release (`check_reset_release.py`), seeds 2, 1, 3, 4 | 59 of 59 on each |
| synchronizers left apart by `pre_route.py` | none on any seed (154 per seed) |
| bitstream of seed 2 | 1,580,016 bytes |
| flash image | 16,777,018 bytes, structure checks passed |
| I/O timing of seed 2 (`io_timing.py`) | 128 of 128 |
| full-frame worst-case run | 1 of 1 in 346 s |
| field-rate frames | 24.9994 frames a second, 1,024 of 1,024 packets per frame in 36.84 ms, SDRAM peak 276.48 of 280 MB/s over 50 µs |
| line coverage | 95.1% of `rtl/` (4,354 of 4,580 lines), bar 90% |
| four-state run | 22 of 22 |
| netlist smoke test | 31 of 31 in 1,924 s |

Utilization after packing: TRELLIS_COMB 62,592 of 83,640 (74.8%), TRELLIS_FF 52,731 (63.0%), DP16KD 98
of 208, MULT18X18D 148 of 156. The picture (`release-run-i-placement.png`) is the committed seed, routed.
The commit is tagged `v1.0`.

## Not checked

The bitstream was not loaded into a device. The clock tree insertions and board figures of the I/O
budgets stay assumed (`doc/io_timing.rst`). Seed 2 is committed because it met in runs d to g and i; no
other reason picks it.
