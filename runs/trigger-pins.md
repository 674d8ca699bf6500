# Trigger and frame pulse pins after a side fault

With both sides present and the left side master, a left bit clock that stopped inside a chirp trigger
or frame pulse held the pin high for the whole stop, and a frame clock that slipped against the data held
it until the words came back. The capture counts a pulse down on its own sample strobes, and the top
level only registered each side's pulses in that side's clock and ORed them onto the pins, so a side that
made no samples never ended its pulse.

Each side now drives its pins through a `trigger_guard`. A proc register clears the side's pin registers
asynchronously while the side is not master or once the capture's pulse has been seen high for 92 proc
cycles, and a `reset_sync` releases the clear in the side's `adc_clk`. The capture is unchanged. The rule
and its figures are in the capture section of the specification ("Trigger and frame pulse pins").

## Simulation

The runs used an uncommitted copy of `tb/top/tb_top.sv` that adds three commands (`wait_ns`, and
`trigger_edge` and `frame_edge`, which wait for the rise of a pin) and logs every fall of both pins. The
same bench was built once with the RTL of b33fece and once with the mended RTL, and every scenario ran
on both. The scenarios are those of `sides_loss` with `FRAME_CONFIG` 3, `FRAME_PERIOD` 10 and 64 scene
chirps. Faults hit the master, left and right in turn, a set time after the rise of a frame pulse (which
rises with the trigger of chirp 0) or of a trigger, and each side rejoins before the next fault.

| scenario | faults |
|---|---|
| case a | bit clock stopped for 2 to 30 µs, 0 to 950 ns into the pulse |
| case b | frame clock slipped by 1 to 15 bits for 1 to 3 µs, 0 to 900 ns into the pulse |
| case c | bit clock dropped for 8 to 24 cycles (one to three words), 0 to 980 ns into the pulse, then the right side stopped and the lone left master stopped for 2 to 40 µs |
| case d | left stopped for 120 µs, then the right master stopped for good |

Widths are from rise to fall at the pin, in ns. A frame hit also hits the trigger of chirp 0, whose width
is the same.

| fault | pin | into the pulse | before | after |
|---|---|---|---|---|
| case a, left stopped 2 µs | frame | 0 | 2,006.0 | 187.3 |
| case a, right stopped 30 µs | trigger | 950 | 30,995.6 | 1,026.5 |
| case a, left stopped 10 µs | frame | 300 | 10,304.4 | 493.5 |
| case a, right stopped 30 µs | trigger | 600 | 30,993.8 | 796.6 |
| case a, left stopped 5 µs | frame | 900 | 5,905.1 | 1,026.5 |
| case a, right stopped 20 µs | trigger | 150 | 20,995.8 | 339.4 |
| case a, left stopped 3 µs | frame | 800 | 3,805.5 | 991.6 |
| case a, right stopped 15 µs | trigger | 450 | 15,996.8 | 637.9 |
| case a, left stopped 2 µs | frame | 50 | 2,055.8 | 245.6 |
| case a, right stopped 25 µs | trigger | 700 | 25,994.8 | 891.9 |
| case b, left 1 bit, 1 µs | frame | 0 | 1,168.6 | 109.5 |
| case b, right 15 bits, 3 µs | trigger | 900 | 1,549.8 | 993.2 |
| case b, left 8 bits, 2 µs | frame | 450 | 1,599.7 | 538.0 |
| case b, right 4 bits, 1 µs | trigger | 200 | 1,649.7 | 285.4 |
| case b, left 12 bits, 2 µs | frame | 700 | 1,855.9 | 793.1 |
| case b, right 2 bits, 3 µs | trigger | 850 | 1,555.9 | 939.5 |
| case b, left 15 bits, 1 µs | frame | 100 | 1,262.2 | 202.7 |
| case b, right 7 bits, 2 µs | trigger | 600 | 1,524.7 | 682.4 |
| case c, left dropped 8 cycles | frame | 0 | 1,524.8 | 465.1 |
| case c, right dropped 16 cycles | trigger | 500 | 1,099.8 | 693.1 |
| case c, left dropped 8 cycles | frame | 900 | 1,049.8 | 1,026.9 |
| case c, right dropped 24 cycles | trigger | 980 | 1,149.8 | 1,029.9 |
| case c, left dropped 16 cycles | frame | 960 | 1,099.8 | 1,026.5 |
| case c, right dropped 24 cycles | trigger | 700 | 1,149.8 | 895.0 |
| case c, lone left stopped 5 µs | frame | 300 | 5,305.2 | 494.3 |
| case c, lone left stopped 2 µs | frame | 950 | 2,955.7 | 1,022.2 |
| case c, lone left stopped 40 µs | frame | 600 | 40,604.4 | 794.6 |
| case d, left stopped 120 µs | frame | 200 | 120,205.4 | 387.3 |
| case d, right stopped for good | trigger | 500 | high to the end, 1.95 ms | 693.1 |

Every pulse that no fault hit lasted 999.8 to 999.93 ns in both builds (109, 90 and 111 triggers and
35, 29 and 35 frame pulses in cases a, b and c). Every rise of both pins, 120, 99 and 123 triggers and 40,
33 and 43 frame pulses, came at the same picosecond in both builds, and the UDP packets of each scenario
were identical byte for byte. The top-level checker, whose fixed-latency rule holds the trigger-to-window
offset, passed 19 of 19 on cases a to c in both builds.

In case d the held pin also hid the new master's edges. Before the mend the 120 µs stop swallowed the
triggers of chirps 1 and 2 of the right side, and after the right side stopped for good the pin stayed
high until the run ended, with no edge after it. The checker failed with 17 passed, 2 failed:

```
FAIL testbench checks: 1 problem(s) [68 passed, 1 failed]
    4 more chirp trigger pulses
FAIL window starts a fixed number of samples after the chirp trigger (R1): 12 problem(s) [-10 to -10 samples over 22 chirps]
    no chirp trigger before the window of frame 5 chirp 1
```

After the mend both triggers showed 49.797 and 99.791 µs after the stop, the left side's triggers
followed the loss of the right, and the checker passed 19 of 19.

Pulses that a handover ends fall 82 to 197 ns after a stop or slip, once proc has flagged the side
and moved the master, and 465 ns after the one-word dropout at the start of a pulse, which the continuous
pairing check finds some slots later. Pulses whose fault came too late for that (900 to 980 ns into a
pulse) are ended by the limit at 1,022.2 to 1,029.9 ns, inside the 1,021 to 1,032 ns derived for it.

## Routed crossings

One guard between two flops on an 80 MHz and a 90 MHz clock (`guard_top.sv`, uncommitted) was
synthesized, placed and routed as in `runs/routed-checks.md`, and both routed checks ran on it:

```
u_trigger_left.clear_sync (reset_sync) asynchronous reset, clk_proc -> clk_adc, 3 flops: latest arrival 0.855 ns, released in its own clock, no bound: pass
u_trigger_left.pulse_sync (cdc_bit_sync) single bit, clk_adc -> clk_proc, 2 bits: latest arrival 0.937 ns, bound 11.11 ns: pass
6 passed, 0 failed
u_trigger_left.clear_sync (reset_sync output) on clk_adc, 2 reset pins: latest release 0.864 ns, bound 11.50 ns: pass
3 passed, 0 failed
```

A copy of the guard that took the clear straight to the pin registers failed both:

```
unknown crossing into chirp_trigger_TRELLIS_FF_Q.LSR on clk_adc from u_trigger_left.clear_TRELLIS_FF_Q: asynchronous reset from another clock outside a reset_sync: FAIL
chirp_trigger_TRELLIS_FF_Q on clk_adc: asynchronous reset from clk_proc released without a synchronizer in its own clock: FAIL
```

`scripts/ooc.sh trigger_guard 120 build/ooc_trigger_guard "1 2 3" rtl/reset_sync.sv rtl/cdc_bit_sync.sv
rtl/trigger_guard.sv` gave 23 LUT4, 8 CCU2C and 24 FF per guard, and after routing at least 341.65 MHz
on proc and 768.05 MHz on `adc_clk` over the three seeds.

## Full image, seed 2

`make synth`, `scripts/check_copies.py` (6 passed, 0 failed) and `make pack` passed, then `make pnr
SEED=2` placed and routed the mended image in 3,098 s, and `make routed-checks SEEDS=2` and
`scripts/io_timing.py build/pnr 2` ran on it. Only the committed seed was run.

```
seed 2: met, worst slack +0.878 ns (clk_mem)
  hold violations 0
u_trigger_left.pulse_sync (cdc_bit_sync) single bit, adc_left_clk -> clk_proc, 2 bits: latest arrival 1.593 ns, bound 11.11 ns: pass
u_trigger_right.pulse_sync (cdc_bit_sync) single bit, adc_right_clk -> clk_proc, 2 bits: latest arrival 1.336 ns, bound 11.11 ns: pass
163 passed, 0 failed
u_trigger_left.clear_sync (reset_sync output) on adc_left_clk, 2 reset pins: latest release 1.349 ns, bound 11.50 ns: pass
61 passed, 0 failed
port chirp_trigger (T22, LVCMOS33): I from TRELLIS_COMB.F 3.720 ns; untimed, event, its rise is counted in samples at a fixed latency, a forced fall is asynchronous: PASS
128 passed, 0 failed
```

| figure, seed 2 | release 1.1 (run j) | mended |
|---|---|---|
| proc, mem, tx, rx (MHz) | 105.75, 118.36, 173.16, 157.31 | 108.64, 109.63, 165.10, 168.27 |
| adc left, adc right (MHz) | 132.91, 113.22 | 117.58, 112.02 |
| crossings, reset release | 155 of 155, 59 of 59 | 163 of 163, 61 of 61 |
| I/O timing | 128 of 128 | 128 of 128 |

The eight new crossing lines are the pulse synchronizer and the clear synchronizer of each side, each
with its flop pairs. The clear reaches the `reset_sync` 0.88 ns after its proc edge and the pin
registers 1.35 ns after the `reset_sync` changes, so the clear path adds a few ns to the 1,032 ns of a
pulse ended by the limit, well inside 1.05 µs. The figures of run j come from another netlist and tool
run, so the clock differences are placement noise as much as the change.

## Not run or not checked

Seeds 1, 3 and 4 were not placed and routed. The delay of a forced fall from the clear to the ball is not
timed by nextpnr or by the I/O script, only its parts above. The LPF is unchanged, and the pins are
still driven from `adc_clk` registers through the OR of both sides. A late resolving synchronizer, which
the simulation cannot show, can shorten a new master's first pulse by one `adc_clk` cycle. The bench
stopped no clock for longer than 120 µs and moved no `FRAME_CONFIG` or `acquire` during a fault.
