# Top-level tests of the trigger pins and the span counters

Four top-level scenarios and three checks were written from the timebase table and the master handover
of the capture section, the counter table and the `IRQ_STATUS` sources of the interface, and the
schedule and deadline guard of the repair engine section. They were run on the RTL of b33fece, on which
they are expected to fail.

## Trigger pins

The capture section makes the chirp trigger and the frame pulse 20 samples long, and requirement 2 keeps
the other side running when one side fails. The bench now logs both edges of both pins, and the checker
fails any pulse longer than 1.05 µs in every scenario. A pin still high at the end of the run is measured
to the end. The `pin_rise` command places a fault a number of nanoseconds after the next rise of either
pin, and the `pins_every_chirp` expectation wants one trigger rise for every active chirp with samples
and one frame pulse rise for every chirp 0, from whichever side is master.

On b33fece a pin raised by a side that then stops making samples stays high until that side's words
return, or to the end of the run:

```
FAIL trigger_stop
  chirp_trigger high from 2003086662 ps for 12.300 us
  chirp_trigger high from 3053101251 ps for 29.001 us
  chirp_trigger high from 4053128814 ps for 3.600 us
  chirp_trigger high from 5503212884 ps for 20.601 us
  chirp_trigger high from 7003336992 ps for 1300.950 us, still high at the end of the run
  frame_pulse high from 7003336992 ps for 1300.950 us, still high at the end of the run
  frame 14 chirp 1 (tick at 7056656947 ps, right master): 0 chirp_trigger rises before its window
FAIL trigger_slip
  chirp_trigger high from 2003169294 ps for 1.350 us
  chirp_trigger high from 4053126566 ps for 2.600 us
  frame_pulse high from 5503017729 ps for 1.644 us
```

## Span counters and deadline guard

Between two reads of `SPANS_REPAIRED`, `SPANS_ZERO_FILLED` or `DEADLINE_HITS` the checker wants the
counter to grow by the spans that the model predicted, tapered or left to the deadline guard, over the
rows of every active chirp released between the reads. The deadline guard is not in the model, so the
checker takes its outcome from the phase lengths of `model/repair_cycles.py` and the cycles between the
two ticks after the chirp's own. Masked spans read as zero in the expected bins and set the deadline-hit
flag. `IRQ_STATUS` bit 2 must read set exactly when `DEADLINE_HITS` changed since it was last cleared.

On b33fece every bin, header and flag of both counter scenarios matches the model, the two cut chirps of
`span_deadline` included (29 and 27 spans masked in 8 rows each, the nearest span end 78 cycles from the
tick), and the interrupt check passes. The counters count list entries and rows:

| scenario | frame | counter | grew by | model |
|---|---|---|---|---|
| `span_counters` | every span tapered | `SPANS_REPAIRED` | 84 | 0 |
| | | `SPANS_ZERO_FILLED` | 16 | 84 |
| | budget 1,000 | `SPANS_REPAIRED` | 62 | 16 |
| | | `SPANS_ZERO_FILLED` | 16 | 110 |
| | repair disabled | `SPANS_REPAIRED` | 101 | 0 |
| | eight spans in every row, twice | `SPANS_REPAIRED` | 0 | 128 |
| `span_deadline` | first cut | `DEADLINE_HITS` | 8 | 29 |
| | second cut | `DEADLINE_HITS` | 8 | 27 |
| | each of six frames | `SPANS_REPAIRED` | 77 to 91 | 48 to 54 |
| | each of six frames | `SPANS_ZERO_FILLED` | 16 | 29 to 39 |

Moving the guard's cut 300 cycles later in a copy of the checker made four packets of the second cut
differ from the RTL, so the bins confirm the masked count of each row, to within the 78 cycles between
the tick and the nearest span end.

## What ran and what did not

| run | simulation | result on b33fece |
|---|---|---|
| `trigger_stop` | 210 s | 23 passed, 3 failed |
| `trigger_slip` | 148 s | 25 passed, 1 failed |
| `span_counters` | 79 s | 21 passed, 2 failed |
| `span_deadline` | 50 s | 24 passed, 3 failed |
| the 23 earlier scenarios of the CI set with the new checks | 40 to 123 s each | 23 passed, 0 failed |
| `make -C tb/top selftest`, `canceller-selftest` | | 1 passed each |

Simulations ran three at a time on a shared machine. `trigger_stop`, `span_counters` and `span_deadline`
join the CI set, which therefore fails until the RTL is mended. `trigger_slip` runs in the `triggers`
group outside CI. Nothing was run on a mended RTL, and the fieldrate and full-frame runs were not run.

The checks leave these open:

* The slip of the bench's ADC model moves the frame clock and the data together against the bit clock,
  not the frame clock alone against the data.
* The pin rule only bounds the pulse width and counts rises. A pulse cut short, or one that a mended pin
  ends from proc, is not timed against the samples.
* `mcu_irq` is not watched, because the bench fails any rise of it while no source is enabled, so the
  interrupt is judged from `IRQ_STATUS` reads only.
* A span that the guard masks counts only in `DEADLINE_HITS`, so each listed span counts in exactly one of
  the three counters. The counter table said only "filled by prediction"; the first version of the check
  counted a masked predicted span in both, and was changed to the reading that the interface now states.
* Idle chirps are not counted, as `CHIRPS_PROCESSED` counts active chirps only. The counter table does not
  say so for the span counters.
* The guard's outcome rests on the schedule's phase lengths. A cut that falls within 78 cycles of a span
  end, a chirp masked whole for an incomplete span map, and a chirp with a side fault in its window were
  not exercised.
