# Release run k of 7a0f6d0: the seven mends after release 1.1

`make release` from a clean clone of 7a0f6d0, started at 08:27 UTC, with the flow, options, committed
seed (2) and LPF of release 1.1. The RTL differs from release 1.1 (297ce9e) by the mends of design review
rows R51 to R57: the trigger pin guard, span counts per row, window restarts with no side present and the
FFT unit's idle pass, the offset measurement restarted on a dropped word, the lone master's arrival gap,
peer resets seen through synchronizers of the consumer's clock, and RX_ER in the preamble. The commits
after 4a6f473 change tests, documents and run records only. A first start of this run on 4a6f473 was lost
with its machine before it ended, and none of its figures are used. The release's own summary:

```
Verdict: **pass**.
| place and route | pass | 4 met |
| timing bar | pass | committed seed 2 met; other seeds met: 1, 3, 4 |
| reset-domains | pass | 8 passed, 0 failed in 24 s |
16 passed, 0 failed
```

| seed | outcome | proc (90) | mem (100) | tx (125) | rx (125) | adc left (80) | adc right (80) | hold | routing |
|---|---|---|---|---|---|---|---|---|---|
| 2, committed | met, worst slack +1.120 ns (mem) | 102.44 | 112.61 | 160.23 | 164.12 | 121.79 | 123.35 | 0 | 762 s |
| 1 | met, +1.609 ns (mem) | 106.22 | 119.18 | 176.15 | 165.59 | 130.48 | 126.50 | 0 | 856 s |
| 3 | met, +1.292 ns (proc) | 101.84 | 119.42 | 171.17 | 157.18 | 129.32 | 123.15 | 0 | 997 s |
| 4 | met, +1.314 ns (mem) | 108.35 | 115.13 | 178.89 | 173.88 | 139.24 | 132.54 | 0 | 1,574 s |

All four seeds routed and met every clock, setup and hold; in run j seed 1 had not routed within 120
minutes. proc on the committed seed fell from 105.75 to 102.44 MHz against run j, and mem from 118.36 to
112.61 MHz; the worst slack of seeds 2, 1 and 4 is again mem.

Utilization after packing: TRELLIS_COMB 63,991 of 83,640 (76.5%, 63,087 in run j), TRELLIS_FF 53,399
(53,181), DP16KD 102 of 208, MULT18X18D 148 of 156 (both unchanged).

## Checks and images

| step | result |
|---|---|
| crossings, seeds 1 to 4 | 141 of 141 on each |
| reset release, seeds 1 to 4 | 29 of 29 on each |
| synchronizers left apart by `pre_route.py` | none on any seed (155 per seed, 12 to 17 moved whole) |
| reset domains of the synthesized netlist | no flop listed in any of the 8 domains |
| bitstream of seed 2 | 1,603,724 bytes |
| flash image | structure checks passed |
| I/O timing of seed 2 | 128 of 128; tightest RGMII receive hold 0.103 ns, transmit hold 0.300 ns |
| full-frame worst-case run | 1 of 1 |
| field-rate frames, canceller on | 24.9994 frames a second, 1,024 of 1,024 packets per frame in 36.84 ms, SDRAM peak 276.48 of 280 MB/s over 50 µs |
| line coverage | 95.0% of `rtl/` (4,476 of 4,712 lines), bar 90% |
| four-state run | 22 of 22 |
| netlist smoke test | 31 of 31 |

The routed crossing check lists fewer items than in run j (155) and the reset-release check fewer flops
driving resets (59), because the peer-reset mend removed the `reset_sync` that each crossing side kept of
the other side's reset; a peer's reset now crosses as a flag through a `cdc_bit_sync`, which the crossing
check bounds as a single-bit synchronizer. The crossing check still fails any crossing that it cannot
place in a known crossing instance. The trigger guards add four synchronizers (`clear_sync`,
`pulse_sync` per side), all bounded.

The picture (`release-run-k-placement.png`) is the committed seed, routed.

## Not checked

The netlist smoke test keeps the reset settings and the coverage run the base scenario, both with the
canceller off. No top-level scenario of the new tests (`trigger_stop`, `trigger_slip`, `span_counters`,
`span_deadline`, `first_sample_no_side`) ran on the synthesized netlist. The clear of the trigger pins
from proc is an asynchronous path that nextpnr does not time (known issue 32). The bitstream was not
loaded into a device.
