# Full place and route, run f: release of e13ffc6

`make release` from a clean clone of e13ffc6, the RTL of run e with the synchronizer pull-in narrowed to
flop pairs inside the synchronizer modules. The script of that commit still committed seed 1 and
limited a seed to 150 minutes. Utilization is that of run e (62,276 TRELLIS_COMB, 74%).

| seed | proc (90) | mem (100) | tx (125) | rx (125) | adc left (80) | adc right (80) | hold | routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 100.21 | 118.68 | 165.95 | 173.58 | 121.18 | 111.98 | 0 violations | 2,646 s |
| 2 | 102.31 | 111.72 | 179.08 | 155.71 | 127.63 | 113.58 | 0 violations | 1,626 s |
| 3 | stopped by hand after 3,495 s of routing, 653 arcs left, batches of 1,000 iterations taking 274 s | | | | | | | |
| 4 | 103.09 | 114.90 | 145.14 | 158.65 | 129.42 | 108.25 | 0 violations | 1,423 s |

Every clock was met on the committed seed (1) and on seeds 2 and 4, so the timing bar of the release
was met at this commit. Beside place and route, the full-frame worst-case run, coverage, the four-state
run (22 of 22) and the netlist smoke test (31 of 31) passed.

The pull-in moved 28 to 46 flops per seed and found no free site within two tiles for 2, 0, 0 and 1
pairs on seeds 1 to 4. The routed checks, run by hand on seeds 1, 2 and 4, passed every reset release
(59 of 59) and failed only synchronizer pairs:

| seed | crossings | misses |
|---|---|---|
| 1 | 151 of 153 | `u_stream_sync` 2.58 ns against 2.00 ns, `u_rx_dropped_sync` 1.85 against 1.60 ns |
| 2 | 152 of 153 | `u_stream_sync` 3.40 ns against 2.00 ns |
| 4 | 151 of 153 | `u_stream_sync` 2.22 ns against 2.00 ns, `u_rx_fcs_errors_sync` 1.83 against 1.60 ns |

`u_stream_sync` takes its input through an AND gate, which the pull-in of this commit does not follow
(fixed in 2404ec1). On seeds 1 and 4 the other miss is the pair left in place for want of a free flop
site nearby: the second flop of `u_rx_fcs_errors_sync`'s acknowledge synchronizer stayed 12 tiles
from its first on seed 4.
