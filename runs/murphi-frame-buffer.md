# Frame buffer ownership, Murphi model check

`make model` runs `scripts/run_murphi.sh`, which translates `model/murphi/frame_buffer.m` with
`rumur --deadlock-detection stuck`, compiles the verifier with `cc -std=c11 -O2 -mcx16 -lpthread`, runs it
for at most 300 s and fails on any error, a timeout or a missing tool. rumur v2025.02.02 (Debian package),
15 threads.

```
scripts/run_murphi.sh
frame_buffer: passed in 137 s, 86341970 states, 347413750 rules fired in 136s.
```

This is the model with SDRAM readiness (run 10 below), run while other jobs loaded the machine (load
average about 9). The model before that change explored 70,487,227 states in 65 s.

## What the model covers

Messages between proc (two FFT units, one channel each), mem (a row mover per unit with the start mark
discipline, the writer with frame ownership and the drop rule, the reader) and tx (packet assembly with the
start mark discipline, one packet buffer, a link that can go down). Two buffers, frames of two chirps, rows
and packets of a start word and a last word, every word carrying its row's identity as a ghost field. A
reset of proc, mem or tx alone at any point and one link loss, both before the closing frame. The SDRAM
becomes ready at any point after power-up and after a mem reset. Four frames, the fourth standing for the
rest of an endless acquisition (it closes the third and may stay open itself).

Checks: the writer writes and closes only the buffer it owns, the reader reads only the buffer it owns, no
row is stored before the SDRAM is ready, a frame is dropped only when the SDRAM is not ready or no buffer is
free, no packet of a dropped frame is sent, no frame is split over two allocations, no stored row is
discarded as a late row, a row or packet is never mixed with another one's words, a start word inside a
row or packet appears only where a reset or a drop cut it, a word outside a row or packet is an error,
packets leave in strictly increasing frame, chirp and channel order, and every final state is one in
which all frames are sent, dropped or lost to a reset. Production and faults are bounded, so the state
graph has no cycle apart from that final state, and the deadlock check stands for liveness.

## What it leaves out

SDRAM timing and addresses, allocation numbers (a slot is marked empty at allocation), `stream_enable`,
configuration changes, the status outputs, more than one fault in a run, and
deeper buffers: one word per proc to mem FIFO, one complete row per mover, two words in the mem to tx FIFO
and one tx packet buffer. The testbench covers the RTL with the real depths.

## Runs

Runs 7 to 9 were made with 5 or 7 threads while other runs shared the machine.

| run | model | states | time | result |
|---|---|---|---|---|
| 1 | four frames, two resets, three-word rows, deeper FIFOs | 1,696 | 0 s | start of row inside a row, an error of the model's record of expected restarts |
| 2 | record kept per row | 92,224 | 0 s | deadlock: after a mem reset the lagging unit offers a row of frame 0 while frame 1 is open |
| 3 | rows of the frame just before the open one discarded | 1,807,302 | 2 s | deadlock after two mem resets, the lagging unit two frames behind |
| 4 | rows of any earlier frame discarded, from a unit that has not delivered the open one | over 624 million | 19 min | stopped, out of memory |
| 5 | fewer ghosts, one reset | 17,636 | 0 s | start of row inside a row, the model's record again |
| 6 | record fixed | over 130 million | 300 s | stopped at the limit |
| 7 | three frames, three-word rows, deeper FIFOs | 42,207,031 | 119 s | deadlock at the end of a run: the last frame can only close by a next frame |
| 8 | closing frame, faults only before it, three size variants | over 86 million each | 600 s | stopped |
| 9 | two-word rows, FIFO depths 1 and 2, one packet buffer | 70,487,227 | 212 s | no error |
| final | the same on 15 threads | 70,487,227 | 65 s | no error |
| 10 | SDRAM readiness after power-up and mem reset, dropped frames recorded | 86,341,970 | 137 s | no error |

Run 2 is the finding that changed the design. The writer opens a frame from the first complete row it
looks at. A unit whose complete row of frame *F* still waits in staging when a reset moves both units on
presents that row after the other unit has opened *F* + 1, and the writer took it as the start of yet
another frame and waited for ever. Run 3 showed that the lag can be more than one frame, so late rows of
any earlier frame (up to 15 frames in the RTL) from a unit that has not yet delivered a row of the open
frame are now discarded. With that rule taken out, the final model fails at 6,978 states, this time after
a proc reset alone (`unit went back to an earlier frame`). Run 7 showed that a frame whose last chirp lost
rows closes only when both units move on to the next frame, which the design keeps.

Run 10 followed a fault found by the top-level testbench. The writer used to wait until the SDRAM was
initialized and the metadata area cleared, 361 µs after the mem reset, while the FFT units deliver rows
from about 260 µs. The row FIFOs filled, both units overran, and the first frame went out without two of
its chirps. The writer now decides on rows from the first cycle, and every frame that opens before the
SDRAM is ready is dropped whole and counted. The model gained a readiness flag that is cleared at power-up
and by a mem reset and set by a rule of its own, so readiness can fall anywhere between two words. It
passes with that rule. A variant that turns a dropped frame into a stored one when the SDRAM becomes ready
fails at once, because packets of a frame already counted as dropped are then sent. The model cannot show
the overrun itself, because its units only write into a FIFO with room, so the frame buffer testbench
covers it (`power_up_rows`, `power_up_frame_before_ready`).

The failures of runs 1 and 5 were errors in the model's own record of where a restart is expected, not in
the protocol. Runs 4, 6 and 8 led to the cuts listed above. A liveness property in rumur's own form was
also tried on a smaller variant: the search ended after 32.7 million states in 221 s, but the liveness
proof that follows it did not finish, so the model relies on the deadlock check instead.

## The script failing

| input | result |
|---|---|
| model with the writer's free-buffer test removed | `FAILED in 0 s, 48571 states`, `read from a buffer the reader does not own`, exit 1 |
| model storing rows before the SDRAM is ready | `FAILED in 0 s, 87 states`, `row written before the SDRAM is ready`, exit 1 |
| model storing a dropped frame from the moment the SDRAM is ready | `FAILED in 0 s, 24843 states`, `packet of a dropped frame sent`, exit 1 |
| `MURPHI_TIME_LIMIT=5` | `undecided, stopped after 5 s`, exit 1 |
| `PATH` without rumur | `missing tool: rumur`, exit 1 |

## With the idle time-out of the writer

After the writer learned to close an open frame after 8,192 idle cycles (8843503, modelled as allowed
only when no row of the open frame is left to come), `make model` on commit 2f0a406, with the whole
machine's threads:

```
frame_buffer: passed in 126 s, 101357960 states, 410034155 rules fired in 125s.
```

The search took 401 s on three threads, past the old limit of 300 s, so the script's limit is now
1,200 s. The model still takes the last chirp of a frame as known from its start; the writer now learns
it from the frame-end entries that the top level sends to mem (6842363), and that each entry arrives a
chirp period before the rows it describes rests on pipeline latency, not on this model.

## With frame numbers that restart at a proc reset

A proc reset restarts the frame numbers at 0, which the model left out until now. A frame 0 still open in
mem could then take the rows of the next frame 0. The model now resumes production at the next frame start
after a proc reset, gives every word the number the hardware sees besides the frame's identity, and lets
the writer decide on the number alone. A rule of its own delivers the notice of the reset to mem, after the
FIFOs are cleared and before any new word. Two checks were added: a row joins only the frame it belongs
to, and no row of a later frame is discarded as a late row.

| run | model | states | time | result |
|---|---|---|---|---|
| 11 | restarting numbers, writer as on 8d3203c | 21,204 | 0 s | `row joins another frame`: a row of the new frame 0 joins the open frame 0 |
| 12 | first fix: rows staged before the notice are stale, a frame open at the notice takes only stale rows and closes once none is left | 10,818 | 0 s | `row joins another frame`: with no frame open at the reset, a row after it opens the new frame 0, and a stale row of the old frame 0 from the other unit then joins it |
| 13 | stale rows taken before any other row | 103,433,921 | 632 s | no error |
| 14 | run 13's model on eight threads | 103,433,921 | 173 s | no error |

Run 13 is `scripts/run_murphi.sh` with `MURPHI_THREADS=3` on the model committed with this section, while
other jobs loaded the machine (load average about 19):

```
frame_buffer: passed in 632 s, 103433921 states, 418067585 rules fired in 630s.
```

The state count grew by 2.0% over the model with the idle time-out (101,357,960 states, 401 s on three
threads and 126 s on the whole machine). Run 14 is the same model, merged on main at 68cf17a, with
`MURPHI_THREADS=8` while other jobs loaded the machine (load average about 11), under the five-minute bar:

```
frame_buffer: passed in 173 s, 103433921 states, 418067585 rules fired in 172s.
```

Run 11 is the same model with the
writer's `current` test forced true and the close of a cut frame disabled, and run 12 is run 13 without
the guard that takes stale rows first. Run 12 changed the RTL: `fb_writer` offers a unit's row only when it
is stale or no unit holds a stale row.

`scripts/run_murphi.sh` now passes `MURPHI_THREADS` (default 0, every thread) to `rumur --threads`.
