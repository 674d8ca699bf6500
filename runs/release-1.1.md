# Release 1.1: run j of 297ce9e, with the two-pulse canceller

`make release` from a clean clone of 297ce9e, started at 15:03 UTC, with the same flow, options,
committed seed (2) and LPF as release 1.0: the LPF is byte for byte that of eac9381, which
`tests/test_lpf.py` holds by its SHA-256. The canceller adds 121 LUT4, 26 CCU2C, 8 DPR16X4, 190 flops
and 2 DP16KD per FFT unit (`runs/fft-canceller-ooc.md`). The field-rate frames ran with the canceller
enabled (`FFT_CONFIG` 0x15). The release's own summary:

```
Verdict: **pass**.
| place and route | pass | 3 met, 1 not routed |
| timing bar | pass | committed seed 2 met; other seeds met: 3, 4 |
15 passed, 0 failed
```

| seed | outcome | proc (90) | mem (100) | tx (125) | rx (125) | adc left (80) | adc right (80) | hold | routing |
|---|---|---|---|---|---|---|---|---|---|
| 2, committed | met | 105.75 | 118.36 | 173.16 | 157.31 | 132.91 | 113.22 | 0 | 1,580 s |
| 4 | met | 103.22 | 108.34 | 169.35 | 156.45 | 126.58 | 109.53 | 0 | 1,528 s |
| 3 | met | 109.15 | 115.90 | 179.02 | 168.38 | 134.44 | 107.47 | 0 | 2,468 s |
| 1 | not routed: past its limit of 120 minutes, 323 arcs left after 5,814 s of routing | | | | | | | | |

Seed 1 stalled in router1 with a few hundred arcs left, as seeds did in runs c to g (known issue 1);
the release judges the bar without it. The worst slack is mem on seeds 2, 3 and 4 (+1.551, +1.372 and
+0.770 ns), on the row FIFO path of release 1.0, which the canceller does not touch.

Utilization after packing: TRELLIS_COMB 63,087 of 83,640 (75.4%, 62,592 in release 1.0), TRELLIS_FF
53,181, DP16KD 102 of 208 (98), MULT18X18D 148 of 156 (unchanged). The committed seed stayed 2, because
it met every clock again.

## Checks and images

| step | result |
|---|---|
| crossings, seeds 2, 3, 4 (seed 1 not routed) | 155 of 155 on each |
| reset release, seeds 2, 3, 4 | 59 of 59 on each |
| synchronizers left apart by `pre_route.py` | none on any seed (154 per seed, 8 to 12 moved whole) |
| bitstream of seed 2 | 1,593,536 bytes |
| flash image | structure checks passed |
| I/O timing of seed 2 | 128 of 128 |
| full-frame worst-case run | 1 of 1 |
| field-rate frames, canceller on | 24.9994 frames a second, 1,024 of 1,024 packets per frame in 36.84 ms, SDRAM peak 276.48 of 280 MB/s over 50 µs; 2,048 packets cancelled and compared bin for bin |
| line coverage | 95.1% of `rtl/` (4,406 of 4,635 lines), bar 90% |
| four-state run | 22 of 22 |
| netlist smoke test | 31 of 31 |

The picture (`release-run-j-placement.png`) is the committed seed, routed. The commit is tagged `v1.1`.

## Not checked

The netlist smoke test keeps the reset settings and the coverage run the base scenario, both with the
canceller off, so the synthesized canceller was not simulated with the enable set, and the coverage
figure does not count the canceller's enabled paths. The bitstream was not loaded into a
device.
