# Full place and route, run e: release of dd2d4d9

`make release` ran from a clean clone of dd2d4d9, which adds to run d the per-channel settings
registers (c13e9c3), the row FIFOs anchored with the frame buffer and the first version of the
synchronizer pull-in before routing (dd2d4d9). Flow as in run d: HeAP at density 0.8, the floorplan,
router1, 150-minute limit, no `--timing-allow-fail` or `--lpf-allow-unconstrained`.

```
Info: 	        TRELLIS_COMB:   62276/  83640    74%
Info: 	          TRELLIS_FF:   52885/  83640    63%
Info: 	              DP16KD:      98/    208    47%
Info: 	          MULT18X18D:     148/    156    94%
```

Seeds 2 and 4 routed and met every clock with no hold violation. Seeds 1 and 3 stalled in the router,
with batches of 1,000 iterations taking 104 and 162 s, and were stopped by hand after 2,501 and 2,264 s
of routing (about 67 minutes in all), before the limit, once seeds 2 and 4 had shown the result and a
corrected pull-in was ready (below).
The release script therefore did not finish its own summary, and the committed seed of the script
at that commit (1) did not route.

| seed | proc (90) | mem (100) | tx (125) | rx (125) | adc left (80) | adc right (80) | hold | time |
|---|---|---|---|---|---|---|---|---|
| 1 | stopped, 26,691 arcs left | | | | | | | 67 min |
| 2 | 103.78 | 111.93 | 179.08 | 156.52 | 126.74 | 113.10 | 0 violations | 3,691 s |
| 3 | stopped, 44,162 arcs left | | | | | | | 67 min |
| 4 | 106.20 | 118.85 | 149.21 | 158.53 | 129.47 | 110.82 | 0 violations | 3,877 s |

Placement took 12 to 13 minutes of HeAP and 12 to 13 minutes of annealing, and routing 2,072 and
2,259 s on seeds 2 and 4. The worst paths are now inside units:

| seed | clock | path | logic, routing |
|---|---|---|---|
| 2 | proc | channel 1 tick copy to the detector's chirp sum | 2.48, 7.15 ns |
| 4 | proc | detector 2 span list, open span to the entry enables | 1.84, 7.58 ns |
| 2, 4 | mem | row FIFO 0 block RAM output (4.26 ns) through the mover to a store enable | 4.98, 3.95 and 3.43 ns |

The settings clamp of runs c and d is gone from the worst paths, and the row FIFO path, now beside
the mover, leaves 1.07 and 1.59 ns of slack in mem.

Beside place and route, the full-frame worst-case run passed, line coverage was 95.1% (4,350 of 4,572
lines), the four-state run passed 22 of 22 and the netlist smoke test 31 of 31.

## Routed checks

Run by hand on seeds 2 and 4: every reset release passed (59 of 59), and the crossing check passed 151
of 153 on each seed. Two synchronizer pairs were still apart:

```
u_stream_sync synchronizer, 1 flop pair: tightest 3.389 ns against 2.00 ns: FAIL
u_rx_dropped_sync.u_handshake synchronizer, 2 flop pairs: tightest 1.893 ns against 1.60 ns: FAIL
u_rx_fcs_errors_sync.u_handshake synchronizer, 2 flop pairs: tightest 1.831 ns against 1.60 ns: FAIL
```

The pull-in of dd2d4d9 took any flop fed straight from a flop of another clock or from a reset
synchronizer stage and moved 228 to 251 flops per seed, among them the registered reset copies, and
left 78 to 122 without a free site nearby. `u_stream_sync` takes its input through an AND gate and was
not found at all.

## Fixes that followed

The pull-in now takes only pairs inside the synchronizer modules (e13ffc6), which left 0 to 2 pairs
without a site in the release of e13ffc6, and it also finds a first flop fed through one LUT
(2404ec1). Releases now commit seed 2, which met every clock in runs d and e, and end a seed at 120
minutes (f8f00b3). The picture (`full-pnr-run-e-placement.png`) is seed 2, routed.
