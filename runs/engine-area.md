# Repair engine, second area reduction

The full image filled 89% of the TRELLIS_COMB and did not route (`runs/full-pnr-run-b.md`), and the eight
repair engines took about 48,000 of its 74,825 TRELLIS_COMB. The trainer, divider, predictors, fill,
Levinson update, planner, controller and engine top were rewritten for area, each on its own, with the
engine's ports and every engine output unchanged at every clock cycle. Together the engine went from
5,973 to 4,592 TRELLIS_COMB (23% less) and from 4,089 to 3,595 TRELLIS_FF, with the same 6 DP16KD and
12 MULT18X18D. Eight engines free about 11,000 TRELLIS_COMB. The aim of a third less per module was met
by the trainer and the fill only.

## How it was measured

Per module, `read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut -noflatten`, then `stat`; COMB is
LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4. Flat figures are nextpnr's packer counts, and timing is out of
context at 120 MHz:

```
scripts/ooc.sh burg_repair_engine 120 build/ooc_engine_026e056 "1 2 3" $(cat tb/burg/files.f) -v $(yosys-config --datdir)/ecp5/cells_bb.v
```

The module figures were taken on each rewrite alone against cb8c909; the whole-engine figures on
cb8c909 and on 026e056, which holds all three.

## Before and after

| module | COMB before | COMB after | FF before | FF after |
|---|---|---|---|---|
| trainer | 996 | 639 | 940 | 896 |
| divider | 543 | 452 | 150 | 151 |
| each predictor (2) | 649 | 481 | 344 | 280 |
| fill | 646 | 426 | 501 | 474 |
| Levinson update | 645 | 473 | 612 | 324 |
| planner | 600 | 522 | 359 | 353 |
| controller | 598 | 569 | 137 | 128 |
| engine top | 254 | 205 | 716 | 723 |

| whole engine, flat | cb8c909 | 026e056 |
|---|---|---|
| TRELLIS_COMB | 5,973 | 4,592 |
| TRELLIS_FF | 4,089 | 3,595 |
| DP16KD / MULT18X18D | 6 / 12 | 6 / 12 |
| Fmax seed 1 / 2 / 3 (MHz) | 134.39 / 133.40 / 144.55 | 139.86 / 132.21 / 141.62 |

## Causes and fixes

Trainer. The sums gated every product with a select before the adders; the products are now cleared
by the register's synchronous reset outside the summed positions, and the tail values load the same way.
The error memory was split by position parity, so every read and write went through a 36-bit swap. Bank
0 now holds what lane A reads in the next pass and bank 1 what lane B reads, both at one word address,
and neither swap is left. The pass control forms L − 1 − P for both sides at the pass start.

Divider. One byte shifter serves both operands, 3D comes from the first trial subtraction while D sits
in both remainder and divisor, the next remainder is a balanced pair of selects, and a negative quotient
is one increment at the end. The latency of 14 cycles and the early flag are unchanged.

Predictors. One counter offset by −8 replaces two, the read addresses are ring pointers, a new sample
enters the history ring in the cycle it is formed, and the block-exponent masks are shifts instead of
carry chains.

Fill. A forward job blends with the complement weight, since b + rnd((f − b)w, 17) equals
f + rnd((b − f)(2^17 − w), 17), so every job keeps one operand order. The backward weight is the
complement weight plus a remainder the multiplier already forms while preparing. The blend lies between
the two predictions, so its saturation is gone.

Levinson update. The 16 taps move from 288 flip-flops into two LUT RAMs read at one address, with a copy
order that lets one write port take both taps of a cycle; the product sum keeps the 30 bits that reach
the rounding.

Planner and controller. The cost margin is floor((P + 1)(c + sides) / 2) − sides, so the multiplier does
the adder's work, and the budget counts down on one subtractor. The controller loads the history through
one address register, and the predictor taps sit on multiplier pairs that share a training operand.

Engine top. Each chirp buffer is a true dual-port block RAM, capture writes on port A and repair writes
on port B, so neither write port needs a data select. The buffer roles are three one-hot registers,
because with one two-bit role register yosys merged the two writes back into one port.

## Checks

| check | result |
|---|---|
| `make -C tb/burg` after each rewrite and on 026e056 | multiplier check pass, 338 of 338 chirps |
| `make -C tb/burg RANDOM=1000` on each rewrite | 1,038 of 1,038 |
| `make -C tb/burg lockstep` after each rewrite was merged, against the commit before | equal, 1,470,529 cycles |
| `tb/lockstep/run.py --unit engine --reference cb8c909 --define SYNTHESIS --random 1000 --seed 3` on 026e056 | equal, 4,521,290 cycles, 1,038 chirps pass the model check |
| `make -C tb/top base` on each rewrite | 1 passed |
| `verilator --lint-only -Wall`, with and without `SYNTHESIS` | no warning from the engine files |

The lockstep check failed on every planted fault tried: the planner's cost table without the − sides
term (`chirp_status`, cycle 9,101), lane 0 taps stored without the phase swap (`read_data`, cycle
9,103), and a first trainer version that let the chirp-buffer address run between passes (`read_data`,
cycle 241,547), which the model testbench passed. The model testbench failed on a fill remainder held at
zero (127 of 338 chirps) and a predictor rounding constant held at its e = 0 value (121 of 338).

## Not checked

`tb/burg/worst_case_load.py` was not run, because it reads the model and the cost formula only and
neither changed. The lockstep runs start from Verilator's zero state, so other power-up contents of
registers without reset and of the new LUT RAMs are not compared. The cross-port behaviour of the true
dual-port chirp buffers (a repair write on port B while port A reads) was simulated only in RTL.

Some ports between submodules now differ in cycles where the receiver ignores them: the taps into the
predictors during the 8-cycle tap copy, the products seen by the trainer during prediction and by the
predictors outside it, and the trainer's multiplier operands outside training. That nothing reads them
rests on how the receivers are built and on the engine outputs staying equal in the runs above.

The engine has less margin alone than before on some seeds, and its worst paths run from the span map's
block RAM into the `read_data` reset and from `use_left` through the repair address select into a
chirp buffer (7.1 to 7.9 ns, mostly routing).
