# Lockstep comparison

`run.py` builds two copies of a unit into one Verilator model, drives both from the unit testbench and
compares every output port of the two copies at every rising clock edge. The candidate is a source
tree under change, the reference is a committed revision or another source tree. A rewrite of the
repair engine or of the burst detector must leave every output identical at every cycle, which the
model comparison of the unit testbench alone does not show.

## Usage

```
python3 tb/lockstep/run.py --unit engine --candidate /path/to/tree
python3 tb/lockstep/run.py --unit detector --reference HEAD~3 --candidate /path/to/tree
make -C tb/burg lockstep
make -C tb/detector lockstep REFERENCE=HEAD
make -C tb/fft lockstep
```

The make targets, which CI runs, compare the tree with a fixed revision, `REFERENCE` in
`tb/burg/Makefile`, `tb/detector/Makefile` and `tb/fft/Makefile`. The engine's defaults to cb8c909, the last
revision before the area rewrites of the engine and the detector. The detector's defaults to 8853ae5, the
first revision with its offset step in place 4 cycles after sample 511, which differs from cb8c909 only in
the `quick_tick` case (`runs/lockstep.md`). The FFT unit's defaults to cd725f5, release 1.0, the last
revision without the two-pulse canceller, so the comparison shows that the unit with the canceller
disabled sends every word of release 1.0. The model testbenches, the top-level scenarios and the
netlist smoke test were run on that RTL, and the rewrites were written apart from it, so the comparison
is between two designs. Against `HEAD` a clean checkout compares the tree with itself, which exercises
only the harness. A change that alters an output on purpose fails the comparison and must move the
reference to a revision that holds the change and has passed the model and top-level checks.
The reference is read with `git show`, so the targets need a clone that holds that revision. In a
shallow clone or a copy without `.git` they fail at setup.

| Option | Default | Meaning |
| --- | --- | --- |
| `--unit` | none | `engine` (burg_repair_engine), `detector` (burst_detector) or `fft` (range_fft_unit) |
| `--reference` | `HEAD` | git revision of the repository holding this script, or a source tree |
| `--candidate` | this tree | source tree with `rtl/`, or an `rtl` folder itself |
| `--random` | 300 for engine, 0 for detector | random engine chirps, or extra random detector cases, none for fft |
| `--seed` | 1 | seed of the random chirps or cases |
| `--define` | none | macro for both copies, repeatable |
| `--timeout` | 1800 | seconds allowed per simulation |
| `--build` | `build/lockstep/<unit>` of the candidate tree | build and log folder |

The testbenches, vector generators, detector cases and model are those of the tree holding the script,
so a candidate tree needs only its `rtl/`. The build folder defaults to the candidate's own
`build/lockstep/<unit>` when the candidate tree has a `build` folder, and to this tree's otherwise.

A revision is read with `git show` and nothing is checked out. The files taken from either side are
`rtl/rim_pkg.sv` and `rtl/dsp_multiplier.sv` with `rtl/burg_*.sv` for the engine, and with
`rtl/detector_*.sv` and `rtl/burst_detector.sv` for the detector, and `rtl/rim_pkg.sv` with `rtl/fft_*.sv`
and `rtl/range_fft_unit.sv` for the FFT unit, so a rewrite may add or drop files under these names. Every
module and package defined in the reference files is renamed with the suffix `_reference` (the
reference `rim_pkg` becomes `rim_pkg_reference`). The top-level ports of both copies must match in
direction, name and order, otherwise the run fails before the build.

With `--define SYNTHESIS` both copies take their vendor-cell branches, and both builds add the
behavioural model `tb/burg/MULT18X18D.v`. The simulation checks under `ifndef SYNTHESIS` are then
left out.

The testbench is the unit testbench with its `dut` replaced by `lockstep_pair`, which is generated
from the candidate's port list and holds both copies. The stimulus is therefore the unit testbench's
own: `tb/burg/tb_burg.sv` with the vectors of `tb/burg/make_vectors.py`, and
`tb/detector/tb_burst_detector.sv` with the vectors that `tb/detector/gen_vectors.py` makes from
every case in `tests/cases/detector`. Extra detector cases from `--random` are copies of `random_mix`
with the seeds `1000 * seed + index`. For the FFT unit it is `tb/fft/tb_range_fft_unit.sv`, built once for
each `UNIT` parameter, with the vectors of `tb/fft/make_vectors.py` for every case in `tests/cases/fft`
that leaves the canceller disabled (no `canceller` key). The parameters of the unit are passed through
`lockstep_pair` to both copies. The generated sources stay in the build folder.

The reference and candidate share the settings type of the candidate's package. A field added at the top
of `proc_settings_t` (as `canceller_enable` was) is cut off at the reference's narrower port, with a
width warning, and the other fields keep their bits.

An output whose type is a typedef of a package is declared in the pair with the reference's own type, and
the two copies are compared on the low bits that both types have. A field added at the top of an output
struct (as the span counts of `chirp_status_t` were) is therefore not compared, and every other bit is
compared in every cycle as before. The log then holds a line such as `lockstep port chirp_status:
candidate 154 bits, reference 142 bits, low 142 compared`, and the result names the bits compared. The
unit testbench's model checks judge the added fields. An array input of a package type (the FFT unit's
`chirp_status`) reaches the reference element by element, cut to the reference's width, because
Verilator does not connect unpacked arrays of different element widths.

## Checks

Outputs are sampled at each rising edge, which is where a downstream register samples them, from the
first edge at which reset is low until the end of the run, including later reset pulses. Every port is
compared in every cycle, so values outside a valid strobe (`span_list` while `span_valid` is low, for
example) must match as well. The run stops in the first cycle with a difference and prints every
differing port with both values and the differing bits in hexadecimal:

```
lockstep difference in cycle 9409 (testbench cycle 9409): port read_data, candidate e9a1, reference e9a0, bits 0001 differ
```

The first count is of compared edges, the second is the testbench's own `cycle` variable (`cycle_count`
in the FFT unit testbench).

The FFT unit's canceller stage adds one cycle between the halving and notch stage and the output queue.
In the `fft` mode the reference therefore runs one cycle behind: every input except `clk` and `row_full`
reaches it through a register. Its drain then issues each word one cycle after the candidate's, both
queues receive the word in the same cycle and see the same `row_full`, and `row_word` and `row_write` are
compared in the same cycle. `read_address` and `overrun` are compared with the candidate's value of the
cycle before. With the added stage the issue limit of nine words can hold the candidate's drain back a
cycle longer than the reference's, which would show as a difference if it ever emptied the head register
earlier. That was not seen in the cases with back-pressure (`stalls`, `heavy_backpressure`, `overrun_hold`),
and no proof was made that it cannot happen. A register delays the release of an asynchronous reset by a
whole cycle but its assertion by less than one, so in this mode no port is compared while either copy is
in reset, and those cycles are not counted. The row that a reset cuts is discarded by the consumer and is
not compared after the reset either, and the rows after it are.

The model checks of the unit testbench stay in force and are reported next to the comparison. The
ports of `lockstep_pair` carry the candidate's outputs, so the model checks act on the candidate. The engine testbench also reads internal signals of the
controller (`finished`, `elapsed`, `span_index`) for its cycle count and deadline checks. These
probes are taken from the reference copy, so internal names of the candidate may change freely and
the cycle count figures are those of the reference.

The script ends with the line `N passed, N failed`, where a run is one engine simulation or one
detector case. A run passes only when no difference is seen, at least one cycle is compared, the model
check reports no failure and the simulation exits cleanly. A missing tool, file or port, a build
failure, a time-out or a log without its result lines is a failure, and the exit status is non-zero.

## Coverage

The detector feeding the engine (`tb/detector/tb_early_tick.sv`) is not run in lockstep. Both copies
start from Verilator's zero initial state, so a difference that only shows with other power-up
contents of registers without reset is not seen. Random initial values (`+verilator+rand+reset+2`)
cannot be used, because the unit testbenches rely on zero-initialized variables of their own.
