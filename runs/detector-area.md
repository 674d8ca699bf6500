# Burst detector, area reduction

Each detector was cut from 1,329 to 1,054 TRELLIS_COMB and from 1,082 to 853 TRELLIS_FF out of context.
It still uses 2 DP16KD and 2 MULT18X18D. The outputs are the same at every cycle, the results are the
same bit for bit, and the threshold chain keeps its registers at the sums, at the estimate, at both
multiplier inputs and at both products. Eight detectors now take about 8,430 TRELLIS_COMB instead of
10,630, which saves about 2,200. The reduction is 21%, short of the third that was aimed for.

## How it was measured

The per-module figures come from `read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut -noflatten`
followed by `stat`. The totals and timing come from

```
scripts/ooc.sh burst_detector 120 build/det/ooc_new12 "1 2" rtl/rim_pkg.sv rtl/detector_windows.sv \
  rtl/detector_threshold.sv rtl/detector_spans.sv rtl/burst_detector.sv
```

and the same command for seed 3. The seeds were run two at a time, not three. The "before" column is
commit cb8c909, built from a copy of its files with the same script and tools on the same day.

## Before and after

Per module, LUT4 / CCU2C / TRELLIS_FF and COMB-equivalent (LUT4 + 2 CCU2C), hierarchy kept:

| module | before | after | COMB before | COMB after |
|---|---|---|---|---|
| detector top | 207 / 90 / 314 | 210 / 82 / 314 | 387 | 374 |
| windows | 227 / 90 / 396 | 143 / 65 / 281 | 407 | 273 |
| spans | 111 / 44 / 200 | 90 / 29 / 199 | 199 | 148 |
| threshold | 120 / 38 / 172 | 71 / 32 / 59 | 196 | 135 |
| sum | 665 / 262 / 1,082 | 514 / 208 / 853 | 1,189 | 930 |

Whole detector, flat, after nextpnr's packer:

| figure | before | after |
|---|---|---|
| LUT4 | 645 | 514 |
| CCU2C | 262 | 208 |
| TRELLIS_COMB | 1,329 | 1,054 |
| TRELLIS_FF | 1,082 | 853 |
| DP16KD | 2 | 2 |
| MULT18X18D | 2 | 2 |
| Fmax seed 1 / 2 / 3 (MHz) | 154.80 / 160.54 / 151.15 | 145.86 / 139.72 / 147.25 |

All six runs pass at 120 MHz. The worst path of the new build is where it was before, from the open
span through the merge compare to the enables of the span-list entries, and it is mostly routing:

```
seed 2: Info:      setup  0.00  7.16 Source span_list_TRELLIS_FF_Q_129.CE   (1.26 ns logic, 5.51 ns routing)
seed 2: Info: Max frequency for clock 'clk': 139.72 MHz (PASS at 120.00 MHz)
```

## Causes and fixes

Yosys could not tell that the two memories never serve a used read at an address that is written in the
same cycle. It therefore emulated read-before-write on both block RAMs with a delayed write and a bypass,
which took 96 flip-flops and about 60 LUT4. Both memories now carry `no_rw_check`. The argument is the
one given in the detector's structure section: a builder read of the statistic memory is only issued
for an index already written, a cell read only follows the builder, and the window memory is written on
odd cycles only at the window after the last one a cell may read. A simulation check under
`ifndef SYNTHESIS` in `detector_windows` stops the run if a read whose data is used meets a write to
the same address.

The two products of the threshold now come from MULT18X18D blocks named in the RTL, with their A, B and
output registers in use, as in `burg_multiplier`. This removed 113 flip-flops at the same latency.
The level operand is taken one cycle after the cell, which is safe because cells are at least two cycles
apart and `cell_statistic` holds for two cycles. The clamp of the estimate is now the synchronous set of
its register. GO and SO share one compare, because a tie gives the same window either way. The final
compare tests `level > product / 32` in 23 bits plus a zero test of the six top bits. That is exact
because the level is a whole number.

The window builder no longer keeps two step indices and three adders against the training length. The
write address counts on from 0 after the first full window, and it also gives the address of the
statistic that leaves the window in the next step. A single equality with the training length
starts the writes. The count of written statistics and of written windows became the last written index
plus a flag, which removed two incrementers. The clamp of the lead address to 0 became a synchronous
reset.

In the span list the overflow entry now shares the length subtractor with the other entries. The
near-end test of the open span was replaced by moving the span's end to cell 511 in the cycle of cell
511's interval, using the merge-limit adder that the merge test already has. This removed one adder, a
flip-flop and the 9-bit select in front of the length. The clamps of the dilated interval and of the
first span's start became synchronous sets and resets.

In the top the rounded offset now comes from the offset adder. After the update the step register is
loaded with 128, so the next cycle gives `offset + 128`, and its 17 top bits are the rounded offset. The
separate 17-bit incrementer was removed. Registers that are never read before they are written (chirp
sum, mean step, accumulator, builder operands, interval bounds, threshold pipeline) lost their
asynchronous reset, so that their clamps and clears could become synchronous set and reset. Every
control register and every register that drives an output kept its reset.

## Checks

| check | result |
|---|---|
| `make -C tb/detector` (lint, 16 cases, `tb_early_tick`) | 16 passed, 0 failed, and 4 passed, 0 failed. Worst strobes are unchanged: `edge_bursts` tick + 2,896, `mode_go` + 2,381, `overflow` + 2,109 |
| detector lockstep, a separate bench not kept in the repository (committed RTL against the new RTL, every output every cycle, random legal stimulus with early ticks, missing strobes, side faults, capture resets, resets and out-of-range settings, random initial register values) | seeds 1 to 5, 150 chirps each, 0 differences |
| the same lockstep with `SYNTHESIS` defined and `tb/burg/MULT18X18D.v` | seed 7, 120 chirps, 0 differences |
| `scripts/ooc.sh` at 120 MHz, seeds 1, 2, 3 | pass, figures above |
| `tb/lockstep/run.py --unit detector --reference cb8c909 --random 4` (the shared harness, run from its own tree) | 20 passed, 0 failed, every case with 6 outputs equal in every cycle and the model check clean |
| `make -C tb/top BUILD=build/top base` | 1 passed, 0 failed (79 s simulation) |
| `iverilog -g2012` compile of the four files | compiles, with the same `sorry` notes on constant selects as the committed files |

The checks were seen to fail on bad inputs. With `cell_ready` changed to `lag_window <= written`, the
collision check stopped the lockstep bench at `window read of 492 collides with its write`. With the
builder allowed to read one statistic ahead, the lockstep bench reported differences in `span_valid`
and `span_list`. A first version of the offset change, which seeded through the adder as well, was
caught by the lockstep bench in `clean_data` (cycle 57,368, seed 1) and was withdrawn (see below).

## Not checked

The netlist was not simulated with the block-RAM collision behaviour of the device. The no_rw_check
argument rests on the simulation check and on the reasoning above. Hold time, neighbouring units and
other placers were not checked. The shared lockstep harness starts both copies from zeroed registers,
and the separate bench with random initial values does not use the case vectors of `tests/cases/detector`.
The full image was not placed and routed. `make -C tb/top fourstate` and the netlist smoke test were
not run.

## Known issue found

The committed offset update seeds the offset with the chirp sum as it stands at the end of the α-cycle
wait, not at the last sample. A tick that comes 4 to α + 1 cycles after sample 511 (possible only for a
window cut by a change of `FIRST_SAMPLE`) adds the next chirp's sample 0 to that sum first, so the seed
differs from the model's chirp mean. The new RTL keeps this behaviour, so that the outputs stay
identical. It was found by the lockstep bench and was not checked against the model.
