# Span counters

`SPANS_REPAIRED`, `SPANS_ZERO_FILLED` and `DEADLINE_HITS` are specified as counts of spans filled by
prediction, filled with a tapered zero and masked by the deadline guard. `repair_counters` added each row's
`burst_count` into `SPANS_REPAIRED`, so every listed span counted as repaired, also with repair disabled,
and it added each row's one-bit `zero_filled` and `deadline_hit` flags into the other two, so they counted
rows. The sum of the listed spans was 6 bits wide, and eight rows of eight spans added 0.

## Fix

`chirp_status_t` leads with three 4-bit counts per row. The controller counts a span as predicted or
tapered when its fill ends, and the engine takes the listed spans still open at the tick as masked. A chirp
masked whole counts every listed span as masked. `repair_counters` sums each count over the eight rows in
7 bits. The IRQ of `DEADLINE_HITS` still compares the low byte, which changes on every step of at most 64.
The packet header and the older status fields are unchanged.

## Runs

An ad hoc testbench (not kept) drove eight engines and `repair_counters` with four chirps. The growth of
each counter for the chirp was read one cycle after its release, and the masked spans were read back from
the engines' read ports.

| chirp | listed spans | counter | before | after |
|---|---|---|---|---|
| order 2, context 16, 8 spans in every row, all predicted | 64 | `SPANS_REPAIRED` | 0 | 64 |
| context 16, minimum context 64, all tapered | 57 | `SPANS_REPAIRED` | 57 | 0 |
| | | `SPANS_ZERO_FILLED` | 8 | 57 |
| repair disabled | 60 | `SPANS_REPAIRED` | 60 | 0 |
| order 16, context 64, tick 2,000 cycles after the repair start | 52 | `SPANS_REPAIRED` | 52 | 8 |
| | | `SPANS_ZERO_FILLED` | 2 | 0 |
| | | `DEADLINE_HITS` | 8 | 44 |

In the last chirp 44 spans read back as zero, which matches the masked count.

The engine was timed alone with `scripts/ooc.sh burg_repair_engine 120 ... "1 2 3"` on the commit before
the fix and on the fix.

| engine | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 / 2 / 3 (MHz) |
|---|---|---|---|
| before | 4,580 | 3,595 | 131.96 / 129.27 / 134.37 |
| after | 4,640 | 3,615 | 136.17 / 134.35 / 140.33 |

`repair_counters` alone on seed 1 reached 185.12 MHz after the fix (242.95 before), with 173 LUT4 against 70.

`make -C tb/burg` compares the three counts of every chirp with the span decisions of the model and cuts
them at the first unfinished span of a deadline chirp: 338 of 338 pass. It failed when a span was counted
as predicted at its set-up instead of at its end (38 failed) and when tapered spans were counted as
predicted (143 failed). `tb_early_tick` fails when a chirp masked whole counts no masked span.

`make -C tb/burg masked` cuts two repairs of seven spans, the first two of which are tapered. Cut after 300
cycles, both tapered spans have ended but the map is incomplete, so the chirp is masked whole. Cut after 700
cycles, the map is complete.

```
chirp 0: deadline 1, listed 7, predicted 0, tapered 0, masked 7
chirp 2: deadline 1, listed 7, predicted 1, tapered 2, masked 4
3 passed, 0 failed
```

With the counts taken as in a partly masked chirp (no rule for a chirp masked whole) the first check fails
with predicted 0, tapered 2, masked 5. On the commit before the fix the testbench does not build, because
the status has no span counts.

## Not checked

The expected counts of `tb_masked_whole` are fixed numbers that rest on the schedule, so a change of the
schedule moves them. The model has no repair schedule and no counter model, so the counters are compared
with nothing at the top level by this change. The top-level CI set (23 scenarios) passed on the fix but
none of its scenarios reads the three counters.
