# Lockstep comparison of the repair engine and the burst detector

`tb/lockstep/run.py` builds the candidate sources and a reference revision of the same unit into one
Verilator model. Module and package names of the reference are renamed with `_reference`, the unit
testbench (`tb/burg/tb_burg.sv` or `tb/detector/tb_burst_detector.sv`) is reused with its `dut`
replaced by a generated `lockstep_pair`, and every output port of both copies is compared at every
rising edge from the first edge out of reset. The run stops in the first differing cycle and prints
the port, both values and the differing bits. The unit testbench's model checks still act on the
candidate's outputs. The engine testbench's probes of controller internals (`finished`, `elapsed`,
`span_index`) are taken from the reference copy.

All runs were made in the worktree at cb8c909 with Verilator 5.046, build with `-j 2`.

## Runs on the unchanged tree

| Command | Result | Wall time |
| --- | --- | --- |
| `make -C tb/burg lockstep` (HEAD against the tree, 300 random chirps, seed 1) | 1 passed, 0 failed: 1,470,529 cycles of 2 outputs equal, model check 338 chirps passed | 34 s with a clean build |
| `make -C tb/detector lockstep` (16 cases) | 16 passed, 0 failed | 17 s |
| `run.py --unit engine --define SYNTHESIS` (MULT18X18D model) | 1 passed, 0 failed, 1,470,529 cycles equal | not timed |
| `run.py --unit detector --reference c609942 --random 5` | 19 passed, 2 failed (early_tick, window_flags_missing) | not timed |
| `run.py --unit engine --reference c609942 --random 5` | 1 passed, 0 failed | not timed |

The comparison against c609942 reads the reference through `git show`. Its two detector failures are
the early-tick change of 8843503, which releases an overdue list in the tick cycle:

```
lockstep difference in cycle 14033 (testbench cycle 14039): port span_valid, candidate 1, reference 0, bits 1 differ
lockstep difference in cycle 14033 (testbench cycle 14039): port span_tick, candidate 400000300000bc9827d03, reference 400000300000bc9827d02, bits 000000000000000000001 differ
```

The engine change of the same commit does not show with the engine vectors.

## Seen failures

Each bad candidate is a copy of `rtl/` under `build/lockstep/bad/` with one change. The "model only"
column is the same candidate compared with itself, which leaves only the unit testbench's model
checks.

| Candidate | Change | Lockstep against HEAD | Model only |
| --- | --- | --- | --- |
| engine delay | `chirp_status` through one extra register | FAIL at cycle 9101, port chirp_status | 1 passed, 0 failed (missed) |
| engine flip | `read_data` bit 0 inverted at read address 300 | FAIL at cycle 9409, port read_data, bits 0001 | fails, chirp 0 sample 299 |
| detector delay | span_valid, span_list, span_tick through one register | 0 passed, 16 failed, first at cycle 35, port span_tick | 14 passed, 2 failed (deadline in early_tick, window_flags_missing) |
| detector flip | `span_list.overflow` inverted while no list is released | 0 passed, 16 failed, cycle 0, port span_list | 16 passed, 0 failed (missed) |
| engine ports | `read_data` declared unsigned | setup failure before the build, exit 2 | not run |

```
lockstep difference in cycle 9101 (testbench cycle 9101): port chirp_status, candidate 000000000000000000000000000000000000, reference 2000e000000000001800001001e000003800, bits 2000e000000000001800001001e000003800 differ
FAIL engine 300 random chirps, seed 1: outputs differ (1 ports in the first differing cycle), no model result
0 passed, 1 failed
```

A missing revision (`--reference nosuchrev`) and a missing candidate folder both end with
`0 passed, 1 failed` and exit status 2.

## Not covered

The detector feeding the engine (`tb/detector/tb_early_tick.sv`) is not run in lockstep. Both copies
start from zero initial state. Random initial values (`+verilator+rand+reset+2`) were tried and make
the unit testbenches themselves fail, because they rely on zero-initialized variables, so a rewrite
that drops a reset from a register visible at an output is only caught where zero is not its reset
value. The engine and detector lockstep targets were added to `.ci/run`, but the full CI script was
not run. `scripts/mutants.py` runs checks in a copy without `.git`, so the lockstep targets were
deliberately left out of the default targets of both Makefiles.

## Fixed reference

The make targets compared the tree with `HEAD`, which in a clean checkout is the tree itself, so the
two lockstep steps of CI could not fail. `REFERENCE` in `tb/burg/Makefile` and `tb/detector/Makefile`
now defaults to cb8c909 (2864c23). That revision holds the engine and the detector before their area
rewrites. The engine model testbench, the detector cases, the top-level scenarios and the netlist smoke
test were run on its RTL, and the present engine and detector were written apart from it and compared
with it in lockstep (`runs/engine-area.md`, `runs/detector-area.md`). A change that alters an output on
purpose has to move `REFERENCE` in the same commit, to a revision that holds the change and has passed
the model and top-level checks.

| Command, on 2864c23 | Result |
| --- | --- |
| `make -C tb/burg lockstep` (against cb8c909) | 1 passed, 0 failed, 1,470,529 cycles of 2 outputs equal, model check 338 chirps |
| `make -C tb/detector lockstep` (against cb8c909) | 16 passed, 0 failed |
| both, in a fresh `git clone` of the worktree checked out at 2864c23, with `HOME` set to an empty folder | the same counts, exit status 0 |
| `run.py --unit engine --reference cb8c909 --candidate build/lockstep/bad`, `read_data` bit 0 inverted while `read_address` is 300 | FAIL, 0 passed, 1 failed, exit status 1 |

```
lockstep difference in cycle 9409 (testbench cycle 9409): port read_data, candidate e9a1, reference e9a0, bits 0001 differ
chirp 0 sample 299: read -5727, expected -5728
FAIL engine 300 random chirps, seed 1: outputs differ (1 ports in the first differing cycle), no model result
0 passed, 1 failed
```

The clone was not shallow. A shallow clone without cb8c909 fails both steps at setup.

## Detector reference after the offset-step change

The detector change of 8853ae5 (design review R43) moves the offset step so that a tick 4 cycles after
sample 511 already sees it, as the model assumes. `make -C tb/detector lockstep REFERENCE=cb8c909` on
main at 768a646, which holds that change, gave 16 passed and 1 failed, the new `quick_tick` case:

```
  lockstep difference in cycle 2319 (testbench cycle 2325): port clean_data, candidate 088f, reference fe30, bits f6bf differ
FAIL quick_tick: outputs differ (1 ports in the first differing cycle), no model result
16 passed, 1 failed
```

The old detector fails `quick_tick` against the model as well (4,096 of 4,617 checks,
`runs/detector-offset-step.md`), so the difference is the intended one. The detector's `REFERENCE` now
defaults to 8853ae5, which every case matches, while the engine's stays at cb8c909.

## FFT unit against release 1.0

The two-pulse canceller adds a stage to the FFT unit's drain, so every row word leaves one cycle later
than in release 1.0 and the unit gets its own mode (`--unit fft`, `make -C tb/fft lockstep`, reference
cd725f5). The reference runs one cycle behind the candidate: its inputs other than `clk` and `row_full` pass
through a register, `row_word` and `row_write` are compared in the same cycle and `read_address` and
`overrun` against the candidate's value of the cycle before. No port is compared while either copy is in
reset. The runs use the twelve cases of `tests/cases/fft` that keep the canceller disabled, built for
`UNIT` 0 and 1, Verilator 5.046.

| Command | Result |
| --- | --- |
| `make -C tb/fft lockstep` on 77a18e3 | 12 passed, 0 failed in 36 s, for example `stalls`: 44,054 cycles of 4 outputs equal, model check 7,950 words of 30 rows |
| `make -C tb/burg lockstep`, `make -C tb/detector lockstep` on the same tree, after the parameter and lag support | 1 passed, 0 failed (1,470,529 cycles), 17 passed, 0 failed |
| candidate with `out_word` bit 0 of bin 100 of every row inverted in `fft_canceller` | 0 passed, 12 failed |
| candidate with the canceller stage bypassed (the queue fed from the halving and notch stage) | 0 passed, 12 failed |

```
  lockstep difference in cycle 1277 (testbench cycle 1287): port row_word, candidate 200010000, reference 200010001, bits 000000001 differ
  error at cycle 1287, row 0 word 109: got 200010000 expected 200010001
FAIL stalls: outputs differ (1 ports in the first differing cycle), model check failed or gave no result
```

```
  lockstep difference in cycle 1167 (testbench cycle 1177): port row_word, candidate 82a3a0004, reference 000000000, bits 82a3a0004 differ
  lockstep difference in cycle 1167 (testbench cycle 1177): port row_write, candidate 1, reference 0, bits 1 differ
FAIL stalls: outputs differ (2 ports in the first differing cycle), model check failed or gave no result
```

The first version compared every port during reset as well and failed `reset_mid_read` and
`reset_mid_row` on `read_address` in the first reset cycle (candidate 125, reference 000). The testbench
raises `reset` in the cycle that the pair's register samples it, and the asynchronous reset acts on the
register's output at once, so the reference entered reset in the same cycle as the candidate, not one
later, while its release came one cycle later as intended. Comparing nothing while either copy is in reset
removed the failure. The cycles around a reset are therefore not compared in this mode, and the
comparison rests on the twelve cases. The bad candidates were copies of `rtl/` under
`build/lockstep/bad/`, and the reference revision's own RTL cannot be a candidate, because the testbench
now drives `canceller_enable`, which release 1.0's settings type lacks.
