# Release run h: cd725f5, clk_mem missed on every seed

`make release` from a clean clone of cd725f5, the first commit with every fault of the release 1.0 list
fixed: synthesis, four seeds side by side (HeAP at density 0.8, the hard-block floorplan, router1, the
one-tile synchronizer placement of `scripts/pre_route.py`), each under a 120-minute limit, and beside
them the full-frame and field-rate runs, coverage, the four-state run and the netlist smoke test. The
release judged itself, as its summary shows:

```
Verdict: **FAIL**.
Failed steps: timing bar.
| timing bar | FAIL | committed seed 2 missed; other seeds met: none |
14 passed, 1 failed
```

| seed | outcome | proc (90) | mem (100) | tx (125) | rx (125) | adc left (80) | adc right (80) | hold | routing |
|---|---|---|---|---|---|---|---|---|---|
| 2, committed | missed | 103.11 | 97.38 (-0.269 ns) | 171.88 | 159.92 | 127.57 | 106.16 | 0 | 1,203 s |
| 1 | missed | 110.80 | 94.06 (-0.631 ns) | 173.16 | 168.95 | 125.77 | 109.91 | 0 | 2,515 s |
| 3 | missed | 101.90 | 94.43 (-0.590 ns) | 151.19 | 174.40 | 128.19 | 110.31 | 0 | 1,259 s |
| 4 | missed | 102.60 | 94.40 (-0.593 ns) | 161.19 | 160.36 | 134.72 | 111.20 | 0 | 1,568 s |

Every seed routed, and every clock but mem met on each. The mem clock had met at 111.91 to 118.61 MHz in
run g. The worst mem path was the same on seeds 2 and 4 and of the same kind on seed 3:

```
clk-to-q  4.26  4.26 Source g_unit[1].u_row_fifo.memory.0.0.DOB16
routing   1.72  9.12 Net u_frame_buffer.g_stream[1].mover.commit (68,37) -> (78,48)
setup     0.00 10.59 Source ...TRELLIS_FF_CE.DI   (src rtl/fb_row_mover.sv:132)
```

The row FIFO's block RAM output runs through the row-end decode into `commit`, as in run g, but then
crosses the die into the stale-row count that the proc reset notice added (design review R41), whose
flops the placer put beside the writer that reads them. The count in a notice cycle was taken from the
queue after that cycle's commit. In eac9381 it is taken from the queue itself in the cycle after a
notice cycle, which gives the same `header_stale` in every cycle and leaves `commit` out of its cone.
`make -C tb/frame_buffer lockstep` compares the new mover with cd725f5 on random rows and notices.

## Steps that passed

Routed checks on all four seeds: crossings 155 of 155 (the synchronizer rules of R45 and R46) and reset
release 59 of 59. `pre_route.py` left no synchronizer apart on any seed (154 synchronizers, 5 to 9 moved
whole). The bitstream (1,577,904 bytes), flash image and I/O timing (128 of 128) of the committed seed
were produced, though that seed missed. The full-frame run passed in 387 s, the field-rate run in
1,822 s (24.9994 frames a second, 1,024 of 1,024 packets in 36.84 ms per frame, SDRAM peak 276.48 of
280 MB/s), coverage was 95.1% (4,350 of 4,576 lines), the four-state run 22 of 22 and the netlist smoke
test 31 of 31.

Utilization after packing: TRELLIS_COMB 62,627 (74.9%), TRELLIS_FF 52,730, DP16KD 98, MULT18X18D 148.
The picture (`release-run-h-placement.png`) is the committed seed, routed.
