# Full place and route, run c: bb4d76e, reset copies kept apart

Run c placed and routed the netlist of bb4d76e, the RTL of run b with the proc reset copies kept apart
in synthesis (`runs/reset-copies.md`), the multiplier C inputs left open for place and route, and the
frame buffer and streamer block RAMs anchored by their pins. The row FIFOs were anchored with their FFT
units. The flow was `make pnr-seeds` with HeAP (`--placer-heap-beta 0.8`), the floorplan and router1,
limit 200 minutes, nextpnr-ecp5 0.11, without `--timing-allow-fail` or `--lpf-allow-unconstrained`.

```
Info: 	        TRELLIS_COMB:   75147/  83640    89%
Info: 	          TRELLIS_FF:   58096/  83640    69%
Info: 	              DP16KD:      98/    208    47%
Info: 	          MULT18X18D:     148/    156    94%
```

At the same fill as run b, seeds 1 and 2 routed, the first full routes since trial 4. Router1 started
on about 322,000 arcs and took 4,590 and 4,492 s. Both seeds then failed timing, so nextpnr exited
with status 1. Seeds 3 and 4 were stopped by hand after 4,484 and 3,952 s of routing with 27,206 and
36,019 arcs left, still falling, to free their cores for the release runs.

| seed | proc (90) | mem (100) | tx (125) | rx (125) | adc left (80) | adc right (80) | hold |
|---|---|---|---|---|---|---|---|
| 1 | 99.51 | **92.29** | 143.20 | 173.67 | 128.50 | 129.47 | 0 violations |
| 2 | **87.41** | **97.01** | 132.05 | 172.03 | 119.35 | 132.10 | 0 violations |

Placement estimates were 67 to 85 MHz for proc and 76 to 82 MHz for mem; routed proc was 17 to 30%
faster. The picture (`full-pnr-run-c-placement.png`, seed 1, routed) shows the engines (blue) over most of
the die, the FFT units (purple) in the middle band and the streamer (magenta) at the lower left.

## Worst paths

mem, both seeds: from a row FIFO's block RAM output (4.26 ns clock to out, no output register) through
four LUTs of the mover's commit and store decisions to a clock enable. The FIFO of FFT unit 1 sat at x 100
beside its unit and the mover at x 64 to 97:

```
Info:   clk-to-q  4.26  4.26 Source g_unit[1].u_row_fifo.memory.0.0.DOB17
Info:    routing  2.03  7.43 Net u_frame_buffer.g_stream[1].mover.commit_..._CE_Q[1] (100,47) -> (64,47)
Info: 4.98 ns logic, 5.85 ns routing
```

proc, seed 2: from the shared repair settings register through the order clamp, which synthesis had
merged for all eight engines, to the engines' qualify registers across the die (1.91 ns logic, 9.53 ns
routing):

```
Info:   clk-to-q  0.40  0.40 Source repair_settings_TRELLIS_FF_Q_27.Q
Info:      logic  0.18  2.06 Source g_channel[0].u_engine.order_clamped_LUT4_Z.F
Info:      setup  0.00  11.44 Source g_channel[0].u_engine.qualify_TRELLIS_FF_Q_2.M
```

## Routed crossing and reset checks

`make routed-checks PNR_OUT=build/pnr-c SEEDS="1 2"` ran on a routed full design for the first time.
Every reset release passed on both seeds (59 of 59; the latest release was 4.19 ns in proc against a
bound of 10.11 ns). The crossing check passed 148 and 149 of 153 bounds and failed the same kind on both
seeds: the two flops of a synchronizer were placed apart, 2.15 to 3.27 ns from the first flop's clock to
the second flop's input against 20% of the destination period.

```
u_rx_fcs_errors_sync.u_handshake synchronizer, 2 flop pairs: tightest 3.003 ns against 1.60 ns: FAIL
u_capture_left.domain_reset_sync synchronizer, 2 flop pairs: tightest 3.273 ns against 2.50 ns: FAIL
g_unit[1].u_row_fifo.read_sees_write synchronizer, 2 flop pairs: tightest 2.147 ns against 2.00 ns: FAIL
```

## Fixes that followed

Each channel takes its own registers of the detection and repair settings (c13e9c3), so the clamps are
built per channel. The row FIFOs are anchored with the frame buffer, beside the mover that reads them
(dd2d4d9). Before routing, `scripts/pre_route.py` moves the second flop of every synchronizer to a free
site in the tile of its first (dd2d4d9). The engine and detector area cuts of the same series took the
design from 89% to 73% of TRELLIS_COMB.
