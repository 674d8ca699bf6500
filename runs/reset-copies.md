# Reset copies merged in synthesis

Every proc unit was meant to take its own registered copy of the proc reset, so that each release
reaches its unit on a short local net (doc/clocks_resets.rst). The synthesized netlist of 8843503,
routed in run b, had one. The copies are flip-flops with the same input and clock, the `(* keep *)` on
their nets kept the names but not the flip-flops, and yosys merged all 22 into one, which drove the
reset pins of 13,106 flip-flops across the die. Run b's router2 heat map listed it as the net with the
most overuse (`aligner_reset`, one of its names).

`scripts/synth.ys` now selects the flip-flops that drive the copies and keeps them. Synthesis of
bb4d76e gives, by reset pins per net:

| net | reset pins, 8843503 | reset pins, bb4d76e |
|---|---|---|
| one merged copy | 13,106 | |
| `control_reset` (register file, MDIO, counters) | | 2,172 |
| each `detector_reset` | | 986 |
| `aligner_reset` | | 817 |
| each `engine_reset` | | 250 |
| each FFT `unit_reset` | | 97 |

LUT4 rose from 43,518 to 43,892 and flip-flops from 57,855 to 58,096.

`scripts/check_copies.py` reads the synthesized netlist and checks that every copy in its list is
driven by a flip-flop of its own: the 22 reset copies and the per-channel copies of tick, sample and
window flags, whose names survive synthesis. CI runs it after synthesis. On the netlist of 8843503 it
fails:

```
proc reset copies: FAIL
  control_reset shares its flip-flop g_unit[1].unit_reset_TRELLIS_FF_Q with aligner_reset
  capture_left_proc_reset shares its flip-flop g_unit[1].unit_reset_TRELLIS_FF_Q with aligner_reset
  capture_right_proc_reset shares its flip-flop g_unit[1].unit_reset_TRELLIS_FF_Q with aligner_reset
  g_channel[0].detector_reset shares its flip-flop g_unit[1].unit_reset_TRELLIS_FF_Q with aligner_reset
  g_channel[0].engine_reset shares its flip-flop g_unit[1].unit_reset_TRELLIS_FF_Q with aligner_reset
```

and on that of bb4d76e it passes, 4 groups of 4. The per-channel strobes (`local_valid`,
`local_first`, `local_window_valid`) and the FFT unit ticks lose their net names in synthesis and are
not in the check's list. A look at the flip-flops whose source is the copy's line found two per
channel with the aligner's tick as input (the tick and first-sample copies) and one per FFT unit; the
sample and window strobe copies were not looked at.
