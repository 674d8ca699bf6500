# Synchronizer inputs and placement

Two faults of the synchronizers were found in run g (f8f00b3, `runs/full-pnr-run-g.md`). The stream
enable reached `u_stream_sync` as logic of tx registers rather than as one register, and on seed 4 the
acknowledge synchronizer of `u_rx_fcs_errors_sync` was left 12 tiles apart and missed its bound.

## Synchronizer inputs

`scripts/check_crossings.py` now follows the data, clock enable and synchronous reset pins of every
synchronizer's first flop back through any logic and fails the synchronizer when more than one
register, RAM or pad is found. On run g's routed seeds 2, 3 and 4 it fails three instances, where
the fault list knew of one:

```
u_capture_left.master_sync synchronizer, 1 flop pair: tightest 0.960 ns against 2.50 ns, first flop u_capture_left.master_sync.stages_TRELLIS_FF_Q samples logic of 3 registers (...): FAIL
u_capture_right.master_sync synchronizer, 1 flop pair: tightest 0.780 ns against 2.50 ns, first flop u_capture_right.master_sync.stages_TRELLIS_FF_Q samples logic of 3 registers (...): FAIL
u_stream_sync synchronizer, 1 flop pair: tightest 0.780 ns against 2.00 ns, first flop u_stream_sync.stages_TRELLIS_FF_Q samples logic of 3 registers (tx_settings_valid_LUT4_Z_C_TRELLIS_FF_Q, u_registers.tx_copy.transfer.destination_valid_TRELLIS_FF_Q, u_stream_sync.data_in_LUT4_Z_C_TRELLIS_FF_Q): FAIL
150 passed, 3 failed
```

Seeds 2 and 3 give 150 passed, 3 failed, and seed 4 149 passed, 4 failed with the pair below. The
master select of each capture side was built in the aligner from its mode and master registers
(`master_select` in `rtl/chirp_aligner.sv`), and the stream enable from the value and valid of the tx
register copy. The stream enable is now registered in tx (`tx_stream` in `rtl/shelter_rim_top.sv`)
and the master select in proc, each one cycle later on a control level.

Synthesis of the fixed RTL adds 2 flip-flops and 3 LUT4 (52,887 and 33,968). Its netlist was packed
with `nextpnr-ecp5 --pack-only --write`, and the structure part of the check (crossings, their
grouping and the sampled registers of every first flop) was run on it with a stand-in report
holding only the clock constraints, because the rule needs no arrival:

| netlist | synchronizer first flops | sampling more than one register |
|---|---:|---:|
| run g, routed seed 2 | 99 | 3 |
| fixed RTL, packed | 99 | 0 |

`tests/test_routed_checks.py` adds a typed-in case, `tests/cases/routed/merged_input.json`: the first
flop of `u_sync` fed on DI by a LUT of two clk_a flops fails, and fed by one of them through the same
LUT passes. With the rule taken out the first test fails (`assert 0 == 1`).

With both registers the capture testbench passed 65 of 65, the 13 top-level CI scenarios 13 of 13 and
the four-state run 22 of 22.

## Synchronizer placement

`scripts/pre_route.py` used to pull the second flop of a pair into a free flop site within two tiles
of the first and left the pair where it was when none was free. It now joins pairs that share a
flop into one synchronizer, pulls the later flops into the first flop's tile, and when that tile has
too few free sites with the same clock and reset, moves the whole synchronizer to the nearest tile
that takes all of its flops. A synchronizer left in two tiles ends nextpnr with exit status 1.

Run g's netlist (`design.json` of f8f00b3) was placed again with the Makefile's options (HeAP,
`--placer-heap-beta 0.8`, `scripts/floorplan.py`) on seeds 4 and 1 with `PRE_ROUTE_STOP=1`, which
ends the run after the script. The placement before the script matched run g's log, iteration for
iteration.

```
pre_route: u_rx_fcs_errors_sync.u_handshake.acknowledge_sync_TRELLIS_FF_Q and 1 more moved from X63/Y92 to X67/Y81
pre_route: synchronizers 152: already in one tile 116, later flops pulled in 29, moved whole 7, left apart 0
```

| seed | already in one tile | pulled in | moved whole | left apart | pairs in one tile, run g | pairs in one tile, now |
|---|---:|---:|---:|---:|---:|---:|
| 4 | 116 | 29 | 7 | 0 | 182 of 191 | 191 of 191 |
| 1 | 112 | 33 | 7 | 0 | 183 of 191 | 191 of 191 |

The pairs are those that the crossing check bounds, and the tiles come from the placement files.
Run g's seed 4 had the failing pair 12 tiles apart and 8 others one or two tiles apart. Moving a
whole synchronizer lengthens the crossing into its first flop, which is bounded at a whole period.
The farthest move was the acknowledge synchronizer above, whose first flop went from 3 to 8 tiles
from the acknowledge register on seed 4. The other 13 moved first flops ended 1 to 8 tiles from their
sources.

The netlist of the fixed RTL, placed with `make pnr` on seeds 4 and 2, gave:

| seed | already in one tile | pulled in | moved whole | left apart |
|---|---:|---:|---:|---:|
| 4 | 122 | 25 | 5 | 0 |
| 2 | 116 | 29 | 7 | 0 |

On the two-clock test design (`tests/cases/routed/design/`) the script moved one synchronizer whole,
and the routed design passed the crossing check, 19 of 19. With `isBelLocationValid` replaced by one
that accepts no site, the same run printed `left apart 10` and nextpnr exited with status 1.

## Not checked

The fixed RTL was placed here but not routed, so the crossing check with arrivals was not run on it
in this record. The release run routes it on every seed and runs the crossing check on each routed
seed; its record in `runs/` gives those figures. The structure part of the check on the packed
netlist used a stand-in report with only the clock constraints, so it checked the sampled registers
of each first flop and no arrival.
