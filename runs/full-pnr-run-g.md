# Full place and route, run g: release of f8f00b3

`make release` from a clean clone of f8f00b3: synthesis, four seeds side by side with HeAP at density
0.8, the hard-block floorplan and router1, each under a 120-minute limit, the synchronizer pull-in of
`scripts/pre_route.py` before routing, and beside them the full-frame run, coverage, the four-state run
and the netlist smoke test. nextpnr-ecp5 0.11, `--85k --package CABGA554 --speed 8`, without
`--timing-allow-fail` or `--lpf-allow-unconstrained`. The committed seed is 2.

```
Info: 	        TRELLIS_COMB:   62276/  83640    74%
Info: 	          TRELLIS_FF:   52885/  83640    63%
Info: 	              DP16KD:      98/    208    47%
Info: 	          MULT18X18D:     148/    156    94%
```

| seed | proc (90) | mem (100) | tx (125) | rx (125) | adc left (80) | adc right (80) | hold | placement, routing |
|---|---|---|---|---|---|---|---|---|
| 2, committed | 103.57 | 111.91 | 179.08 | 155.71 | 127.71 | 114.39 | 0 violations | 1,408 s, 1,799 s |
| 4 | 103.99 | 118.61 | 145.14 | 157.55 | 129.75 | 106.70 | 0 violations | 1,309 s, 1,527 s |
| 1 | still routing when the record was written: 746 arcs left after 3,273 s of routing, batches of 1,000 iterations taking 149 s | | | | | | | |
| 3 | 103.69 | 116.92 | 179.95 | 161.94 | 130.43 | 117.34 | 0 violations | 2,609 s routing, 4,117 s in all |

Setup slack of the committed seed: proc +1.456 ns, mem +1.064, tx +2.416, rx +1.578, ADC left +4.670
and right +3.758. `scripts/timing_summary.py` on seeds 2 and 4: `committed seed 2: met; other seeds met:
4`. So every clock, setup and hold, is met on the committed seed and on one of the three others. Seed 3
routed later and met every clock too. Seed 1 was still routing when this record was written and
was ended with the session, before its 120-minute limit. The release script waits for every seed
before its own summary, routed checks and bitstream, so that summary was not produced; the figures
here come from the per-seed logs and from the same scripts and targets run by hand.

## Worst paths

| clock | seed 2 | seed 4 |
|---|---|---|
| proc | channel 1 tick copy to the detector's chirp sum, 2.48 ns logic, 7.17 routing | engine 2 `use_left` through the repair address select into a chirp buffer address, 2.04 and 7.58 |
| mem | row FIFO 0 block RAM output (4.26 ns) through the mover's decisions to a store enable, 4.98 and 3.95 | the same path, 4.98 and 3.45 |
| tx | streamer packet buffer write enable to the framer's release, 1.65 and 3.93 | the same enable to the buffer count, 1.29 and 5.59 |
| rx | register copy valid into the rx settings, 1.48 and 4.95 | frame parser byte count, 1.65 and 4.69 |

Grouped by cause, the worst proc paths are now local to a channel: a broadcast within the channel
(its tick copy into the detector), and the engine's repair address select, which the area rewrite
made three-way. The shared control broadcasts, the settings clamps and the row FIFO path across the die
of runs c and d are gone. mem is bounded by the block RAM's clock to output of 4.26 ns followed by four
LUTs; an output register on the row FIFO would take 4 ns off it at one cycle of latency.

## Routed checks and images

| check | seed 2 | seed 3 | seed 4 |
|---|---|---|---|
| reset release (`check_reset_release.py`) | 59 of 59 | 59 of 59 | 59 of 59 |
| crossings (`check_crossings.py`) | 153 of 153 | 153 of 153 | 152 of 153 |

On seed 4 the acknowledge synchronizer of `u_rx_fcs_errors_sync` missed, 1.831 ns against 1.60 ns: the
pull-in found no free flop site within two tiles of its first flop for one pair on that seed (2, 0, 0
and 1 on seeds 1 to 4). The checks were run by hand on each routed seed while seed 1 was still
routing, with the same targets the release script runs afterwards.

`ecppack --compress --bootaddr 0` packed the committed seed into a 1,577,008-byte bitstream in 6.5 s,
and `scripts/multiboot.sh` built the flash image and passed its 14 checks (golden image at 0x400000,
both primary copies equal to the bitstream outside the boot address), also run by hand from the
release's routed configuration.

Beside place and route: the full-frame worst-case run passed (1 of 1), line coverage was 95.1% of
`rtl/` (4,350 of 4,572 lines, bar 90%), the four-state run passed 22 of 22 and the netlist smoke test
31 of 31.

The picture (`full-pnr-run-g-placement.png`) is the committed seed, routed.
