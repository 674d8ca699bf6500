# Full place and route, run d: release attempt of e5de73b

`make release` ran from a clean clone of e5de73b, the first netlist with the engine and detector area
cuts (`runs/engine-area.md`, `runs/detector-area.md`): synthesis, four seeds with HeAP at density 0.8,
the floorplan and router1 under the 150-minute limit, the routed checks, and beside them the full-frame
run, coverage, the four-state run and the netlist smoke test. A first start on 4861af1 stopped at once
because `scripts/release.sh` was not executable in the repository (fixed in faf47e9), and a start on
faf47e9 was stopped during placement because that commit failed the four-state run under Icarus
(fixed in e5de73b).

```
Info: 	        TRELLIS_COMB:   61788/  83640    73%
Info: 	          TRELLIS_FF:   52264/  83640    62%
Info: 	              DP16KD:      98/    208    47%
Info: 	          MULT18X18D:     148/    156    94%
```

Three seeds routed, in 1,420 to 2,797 s of routing. Seed 2 met every clock, the first seed of the full
design to do so. Seed 3 was stopped by hand after 2,716 s of routing with 291 arcs left and batches of
1,000 iterations taking 225 s, to free its core.

| seed | proc (90) | mem (100) | tx (125) | rx (125) | adc left (80) | adc right (80) | hold |
|---|---|---|---|---|---|---|---|
| 1 | 103.53 | **92.20** | 178.73 | 142.55 | 116.29 | 131.94 | 0 violations |
| 2 | 96.51 | 107.58 | 143.23 | 170.71 | 117.15 | 122.84 | 0 violations |
| 3 | stopped, 291 arcs left | | | | | | |
| 4 | 101.86 | **98.64** | 159.49 | 169.81 | 115.78 | 124.21 | 0 violations |

The committed seed (1) missed, so the release bar was not met. Seeds 1 and 4 missed mem on the row
FIFO read path of run c (`runs/full-pnr-run-c.md`), from the block RAM of FFT unit 1's FIFO at x 100
through the mover's decisions at x 63 to 95. The worst proc paths were the shared settings clamp of
run c (seed 4, 1.44 ns logic and 8.38 ns routing), and on seeds 1 and 2 paths inside channel 4 from the
detector's threshold flag through its span list and into the engine's capture (9.7 and 10.4 ns).

Beside place and route, the full-frame worst-case run passed (1 of 1 in 395 s), line coverage was 95.1%
of `rtl/` (4,340 of 4,562 lines), the four-state run passed 22 of 22 and the netlist smoke test 31 of
31, its 32 packets equal to the RTL's bit for bit.

## Routed checks

Every reset release passed on seeds 1, 2 and 4 (59 of 59 each). The crossing check passed 149 of 153
bounds on each seed and failed only synchronizer pairs placed apart, 1.85 to 3.41 ns against 20% of a
period:

```
u_streamer.core.tx_reset_in_mem synchronizer, 2 flop pairs: tightest 3.411 ns against 2.00 ns: FAIL
u_registers.rx_copy.transfer.destination_sees_source synchronizer, 2 flop pairs: tightest 2.294 ns against 1.60 ns: FAIL
```

The picture (`full-pnr-run-d-placement.png`) is seed 2, routed.

## Fixes that followed

The per-channel settings registers (c13e9c3), the row FIFOs anchored with the frame buffer and the
synchronizer pull-in before routing (dd2d4d9, narrowed in e13ffc6), all found in run c, were not yet
in this netlist.
