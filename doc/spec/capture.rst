ADC capture and chirp aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ADC side has one ``adc_capture``. It takes the bit clock, the frame clock and four data lanes of its
quad ADC, deserializes them 4:1 in the I/O cells, aligns the words on the frame clock and stamps every
sample with a 16-bit counter and the chirp timebase. The words cross to proc through a 16-deep
asynchronous FIFO. One ``chirp_aligner`` in proc reads both FIFOs, pairs the two sides by counter so that
all eight channels carry one sample index, and produces the aligner stream with its pipeline tick. The
master side launches the chirp trigger and the frame pulse from its own 80 MHz clock.

Ports of ``adc_capture``
^^^^^^^^^^^^^^^^^^^^^^^^

The capture domain is clocked by ``adc_clk``, which the module makes from the bit clock. Settings come
from register copies whose destination ports are wired to the inputs below. The proc-side ports belong
to the aligner.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``adc_dco_p``, ``adc_fco_p``, ``adc_data_p``
     - in
     - 1, 1, 4
     - pads
     - bit clock, frame clock and data lanes (LVDS by the LPF)
   * - ``adc_clk``, ``adc_reset``
     - out
     - 1, 1
     - own
     - 80 MHz capture clock and its synchronized reset, for the register copies
   * - ``frame_config``, ``first_sample``, ``frame_period``
     - in
     - 8, 10, 10
     - adc
     - copies of ``FRAME_CONFIG``, ``FIRST_SAMPLE`` and ``FRAME_PERIOD``
   * - ``sequencer_valid``
     - in
     - 1
     - adc
     - ``copy_valid`` of the sequencer copy
   * - ``capture_delay``, ``delay_valid``
     - in
     - 30, 1
     - adc
     - lane delays in taps, 6 bits per lane (lanes 0 to 3, frame clock in bits 29 to 24), and their
       ``copy_valid``
   * - ``chirp_trigger``, ``frame_pulse``
     - out
     - 1, 1
     - adc
     - registered pulses, high only on the master side, to the pin guard of the top level
   * - ``clk_proc``, ``proc_reset``
     - in
     - 1, 1
     - proc
     - proc clock and reset
   * - ``retrain``
     - in
     - 1
     - proc
     - holds the capture domain in reset, a new start-up follows its release
   * - ``master``
     - in
     - 1
     - proc
     - this side launches trigger and frame pulse
   * - ``load_valid``, ``load_ready``, ``load_count``, ``load_position``, ``load_chirp``
     - in, out, in, in, in
     - 1, 1, 16, 10, 10
     - proc
     - timebase load: the sample with counter ``load_count`` gets this position and chirp
   * - ``word_valid``, ``word_ready``
     - out, in
     - 1, 1
     - proc
     - FIFO read side, first word fall-through
   * - ``word_count``, ``word_samples``
     - out
     - 16, 64
     - proc
     - sample counter, lanes 0 to 3 with lane 0 in bits 15 to 0
   * - ``word_position``, ``word_chirp``
     - out
     - 10, 10
     - proc
     - timebase of the sample
   * - ``word_window``, ``word_active``, ``word_last_chirp``, ``word_timebase``, ``word_bit_shift``
     - out
     - 1 each
     - proc
     - sample 0 of the window, active chirp, last chirp of the frame, timebase loaded, one-bit delay in use
   * - ``clock_alive``, ``pattern_locked``
     - out
     - 1, 1
     - proc
     - bit clock watchdog and frame-pattern lock

Ports of ``chirp_aligner``
^^^^^^^^^^^^^^^^^^^^^^^^^^

All ports are in proc. Index 0 of the side vectors is the left side (channels 0 to 3), index 1 the right
side (channels 4 to 7).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - proc clock, active-high reset
   * - ``frame_config``, ``first_sample``, ``frame_period``
     - in
     - 8, 10, 10
     - proc copies of the sequencer registers, used by the synthetic timebase
   * - ``word_*``, ``clock_alive``, ``pattern_locked``
     - in
     - 2 × capture port
     - the proc-side outputs of both captures
   * - ``word_ready``
     - out
     - 2
     - always high, every word is taken in the cycle it shows
   * - ``side_reset``, ``master_select``
     - out
     - 2, 2
     - to ``retrain`` and ``master`` of each capture
   * - ``load_valid``, ``load_ready``, ``load_count``, ``load_position``, ``load_chirp``
     - out, in, out, out, out
     - 2, 2, 16, 10, 10
     - timebase loads, one at a time
   * - ``sample_valid``, ``sample_first``, ``sample_data``, ``tick``, ``tick_info``
     - out
     - 1, 1, 8 × 16, 1, ``tick_info_t``
     - the aligner stream of the "Internal streams" section
   * - ``window_flags_valid``, ``window_flags``
     - out
     - 1, 16
     - flag events of the last window, a one-cycle strobe after the window, see "Window flags"
   * - ``side_flagged``
     - out
     - 2
     - the side's samples are zero, the detectors hold their DC offsets
   * - ``capture_reset_seen``
     - out
     - 2
     - one-cycle pulse when the side's capture domain is reset, unseeds the DC offsets
   * - ``lost_count``, ``misaligned_count``, ``handover_count``
     - out
     - 2 × 16, 2 × 16, 16
     - saturating event counters since reset
   * - ``capture_status``
     - out
     - 32
     - state of both sides, see "Status"

Capture
^^^^^^^

The bit clock drives an ECLKSYNCB to the bank's edge clock (160 MHz). A CLKDIVF divides it by two to
``adc_clk``. Every lane, the frame clock included, passes a DELAYF and an IDDRX2F, which delivers four
bits per ``adc_clk`` cycle with Q0 the earliest. The bit clock is centered in the data eye, so the delays
only trim lane skew. A proc-side sequencer starts the clocks, because the edge clock must be stopped
while the divider leaves reset for the two to start in phase.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Duration
     - Action
   * - hold
     - proc
     - 16 cycles after ``proc_reset`` or ``retrain`` ends
     - edge clock stopped, divider, gearboxes and capture domain in reset
   * - divider
     - proc
     - 16 cycles
     - divider released while the edge clock is stopped
   * - edge
     - proc
     - 16 cycles
     - edge clock released
   * - capture reset
     - adc
     - 3 cycles
     - capture domain leaves reset through its synchronizer
   * - delays
     - adc
     - 4 cycles, up to 63 cycles for the copy, 4 cycles per tap
     - every lane loaded to 0 taps, then stepped to its ``capture_delay`` field (0 taps without a copy)
   * - word alignment
     - adc
     - 16 cycles per attempt
     - until the frame pattern is locked

Delay settings therefore take effect at the next retrain of the side, never under a running capture.

Word alignment
^^^^^^^^^^^^^^

The frame clock is high for the first 8 bits of each 16-bit sample, so an aligned frame lane shows the
nibbles 1111, 1111, 0000, 0000. The search looks at one frame nibble per cycle.

.. list-table::
   :header-rows: 1

   * - Frame nibble
     - Offset
     - Action
   * - 0011 or 1100
     - 2 bits
     - one ALIGNWD pulse to CLKDIVF, which stretches ``adc_clk`` by one edge-clock period
   * - 0111, 0001, 1000 or 1110
     - odd
     - toggles the one-bit delay of all lanes (the previous nibble's last bit is prepended)
   * - 0000 or 1111
     - none
     - recorded, the lock is taken after 8 clean nibbles in the order 1111, 1111, 0000, 0000
   * - anything else
     - unknown
     - the attempt starts again

After an action the search waits 16 cycles. The nibble after the lock is the first of a sample, and a
sample is complete every fourth cycle. While locked every frame nibble is compared with the pattern and
the first difference drops the lock. Because the lock fixes the divider phase against the data, the time
from the last bit of a sample at the balls to its word depends only on the one-bit delay, which adds one
bit period (3.125 ns). The aligner corrects for it. ALIGNWD of the IDDRX2F cells is tied low.

Timebase
^^^^^^^^

Each side keeps a 16-bit sample counter (0 at the first locked sample) and a chirp timebase in samples.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - samples per chirp period
     - 1,000, positions 0 to 999
   * - chirp periods per frame
     - ``FRAME_PERIOD`` (0 is taken as 1)
   * - active chirps
     - chirp number below ``FRAME_CONFIG``
   * - window mark
     - position equal to ``FIRST_SAMPLE``
   * - chirp trigger
     - at position 0 of every active chirp, high for 20 samples (1 µs), master side only
   * - frame pulse
     - at position 0 of chirp 0, high for 20 samples, master side only
   * - new register values
     - taken at position 0 of chirp 0 and at a load

The timebase runs only after a load. A load names a future counter value, and the sample with that
value takes the loaded position and chirp. A load whose counter value has already passed is dropped,
and so is one that arrives less than three ``adc_clk`` cycles before its sample, because the stamp of
each sample is prepared in three registered steps between two samples. Trigger and frame pulse are
registered in ``adc_clk`` and counted down on the side's own samples, so a pulse stops where it is when
the side stops making samples.

Trigger and frame pulse pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each side's pulses reach the pins through its own ``trigger_guard`` in the top level (``u_trigger_left``,
``u_trigger_right``). The guard registers them once more in ``adc_clk``, gated by the side's copy of the
acquire bit of ``CONTROL``, and each pin is the OR of both sides. In normal running a pin rises one
``adc_clk`` cycle after the capture's pulse, so at position 0, and stays high for 20 samples.

A side whose bit clock stops or whose frame pattern is lost cannot end its own pulse, so proc ends it. The
guard clears the side's two pin registers when either of the following holds:

- The side is not master (``master_select`` low). This follows a flagged master within three proc cycles
  and also holds in the synthetic timebase, so both pins stay low while no side is master.
- A pulse of the side has been seen high in proc for 92 cycles (20 × 50,000 / ``PROC_PERIOD_PS`` + 2).

The clear is a proc register and is asserted asynchronously, so the pins fall also while the side's clock
is stopped. It is released through a ``reset_sync`` on the third ``adc_clk`` edge after proc drops it.
After the limit the clear stays asserted until proc sees the capture's pulse low, because a count that
resumes when a stopped clock returns must not reach the pin.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - pin pulse in normal running
     - 20 samples (1,000 ns) from position 0
   * - capture pulse seen through the synchronizer
     - at most 91 proc cycles, one more than the 90.0 of 1,000 ns at 90 MHz
   * - pin pulse ended by the limit
     - 93 to 94 proc cycles after the capture's pulse rises, less the ``adc_clk`` cycle by which the
       pin follows it (1,021 to 1,032 ns), plus the routed path of the clear
   * - longest pin pulse, any fault of one side
     - 1.05 µs
   * - pin after its side stops being master
     - low one proc cycle after ``master_select`` falls, plus the routed path of the clear
   * - first pin pulse of a new master
     - at position 0 of its next active chirp

In the top-level runs of ``runs/trigger-pins.md`` the pulses ended by the limit lasted 1,022.2 to
1,029.9 ns, and those ended by a handover 110 to 993 ns.

A new master's first pulse is never cut by its own clear. The capture needs five ``adc_clk`` edges from
``master_select`` to a high pin (two in ``master_sync``, the count, its output register and the pin
register), while the clear lets the pin register take the fourth or fifth edge. A synchronizer that
resolves late in the device can shift this by one edge and shorten that pulse by one ``adc_clk`` cycle.

Sample words
^^^^^^^^^^^^

Each sample is written as one 105-bit word into the 16-deep FIFO. It holds the counter (16 bits), the four
samples (64), position (10), chirp (10) and one bit each for window, active, last chirp, timebase loaded
and one-bit delay. A word
that finds the FIFO full or its read side in reset is dropped, and the gap in the counter shows it. The
capture domain toggles a bit once per sample. Proc synchronizes it and declares the clock lost when it has
not changed for 32 proc cycles (356 ns, about 7 samples). The lock state crosses through a two-stage
synchronizer.

Pairing
^^^^^^^

The aligner takes every word in the cycle it appears and keeps the last three words of each side with
their age in proc cycles. The difference of two ages is the difference of their arrivals. A side's words
are written 50 ns (4.5 proc cycles) apart, so they arrive 4 or 5 cycles apart at any clock error within
the specification. A word dropped by a short bit-clock dropout doubles the interval to 100 ns, which
arrives as 8 to 10 cycles. A spacing of 8 or more cycles is called an arrival gap. The master side's words
set the pace. A slot is made when the master word with the expected counter is 6 cycles old, and slots are
at least 4 cycles apart. The slave side is paired by counter. Its word must carry the master's counter
plus the pairing offset, and the slot takes it from the three kept words.

The pairing offset is measured when a side joins while the other is master. At a master arrival the
joining side's latest word gives a first offset. Over the next 4,096 slots the aligner adds the arrival
differences of the paired words. The sum, in units of 1/4,096 proc cycle, is the mean difference. A slot
that finds no paired word restarts the measurement, and so does an arrival gap of the joining side. The
16th restart flags the side. The word after a dropped one is still found among the three kept words, one
sample late, so without the restart the sum would mix two pairings one sample apart.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule, at 90 MHz
   * - known latency
     - subtract 1,152 units (one bit period) if only the joining side uses the one-bit delay, add it if only
       the master does
   * - neighbour
     - above 9,216 units (half a sample, 25 ns) the offset is decreased by one and 18,432 units (one
       sample) are subtracted, below -9,216 units it is increased by one and 18,432 are added
   * - window
     - accepted if the result lies within ±7,372 units (±20 ns, 5 ns inside the ±25 ns window), otherwise
       the side is flagged misaligned and stays out

The units follow from ``PROC_PERIOD_PS``. A board skew beyond the window is seen modulo one sample
period. Skews between 20 and 30 ns are rejected, while a skew of 30 to 45 ns would pair the neighbour
sample, which the board's ±10 ns budget excludes.

After acceptance the aligner loads the joining side's timebase 64 samples ahead with the master's
position and chirp, and waits for 16 consecutive slots in which both sides carry the same position and
chirp. The side then joins at the master's next frame start, position 0 of chirp 0, and its samples are
used from that slot on. A load that does not show within 192 slots is repeated, and the fourth failure
flags the side. A present slave whose timebase disagrees with the master's is reloaded without a flag.

Continuous pairing check
^^^^^^^^^^^^^^^^^^^^^^^^

While both sides are present the aligner keeps the sum of the last 8 arrival differences. When its mean
moves more than half a sample (9,216 units) from the mean measured at joining, the pairing has moved. This
is what happens when a short bit-clock dropout removes exactly one 16-bit word from one side. Its frame
pattern stays in phase, but its counter falls one behind. The side that showed an arrival gap within the
last 127 cycles is flagged misaligned, and the slave is flagged when neither or both did. A flagged master
hands over to the slave, whose timebase has not moved. Detection takes 4 to 8 slots after the event, and
the samples in between are paired wrongly under a flag.

While the other side is not present, also while it measures its offset or loads its timebase, there is no
pairing to check. A word dropped by the master then shows only as an arrival gap of the master, because
its next word still carries the expected counter and merely arrives a sample late. The gap flags the
master lost (see "Loss and recovery"), and a join in progress ends with it as with any other loss of the
master.

Loss and recovery
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Event
     - Detection
     - Counter, flag bits
   * - bit clock lost
     - watchdog, 32 proc cycles
     - lost, 0 or 1
   * - frame pattern lost
     - lock dropped in the capture domain
     - misaligned, 0 or 1 and 2 or 3
   * - master word missing
     - no word with the expected counter 6 cycles after the last slot
     - lost, 0 or 1
   * - master word dropped while the other side is not present
     - arrival gap of the master
     - lost, 0 or 1
   * - slave word missing
     - no paired word at a slot
     - lost, 0 or 1
   * - pairing moved
     - continuous check
     - misaligned, 0 or 1 and 2 or 3
   * - offset rejected, measurement or load failed, alone join failed
     - aligner
     - misaligned, 0 or 1 and 2 or 3
   * - word dropped by a joining side after its measurement is complete
     - arrival gap of that side while it loads or waits to join
     - misaligned, 0 or 1 and 2 or 3

A flagged side's samples are zero from the next slot. At the first tick of an idle chirp, or at once if
the chirp is already idle, the aligner holds the side in reset for 64 proc cycles (``side_reset``) and
pulses ``capture_reset_seen``. The start-up and the word alignment then run again. The side must show a
locked pattern, a live clock and words for 64 cycles. It then measures its offset against the master, or
waits to rejoin alone if no side is present, and rejoins at the next frame start. A side that does not
lock within 65,536 cycles is reset again at the next idle chirp.

Master handover and synthetic timebase
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When the master is flagged and the other side is present, the other side becomes master at once. Its
expected counter is the master's plus the pairing offset and its timebase already runs in step, so the
next slot follows without a gap, the trigger continues from the new side and flag bit 4 is set. The old
master's pins are cleared as it stops being master, so a pulse that it raised ends there, and the new
master's pulses start at position 0 of its next active chirp (see "Trigger and frame pulse pins").

With no side present proc makes zero samples with its own timebase, one slot alternately every 4 and 5
cycles (20 MS/s at 90 MHz), continuing from the last slot's position and chirp with the proc copies of the
sequencer registers. Ticks and flags continue, with flag bit 11. A chirp is active when its number is below
``FRAME_CONFIG`` and it is chirp 0 or follows an active chirp, so an active part that has ended stays ended
until the next frame, and a frame is never split into two active runs.

The window mark follows ``FIRST_SAMPLE`` at once. A raised value can place a second mark inside the running
window, which then restarts as described under "Aligner stream and tick record", so the chirp is sent once,
with the later window. A lowered value can pass over the mark of the running chirp, which then gets no
window. When that chirp is chirp 0, the whole frame stays idle, because its later chirps would otherwise
carry the number of the frame before.

A side that becomes ready while no side is present rejoins alone. At the synthetic frame start the
synthetic slots stop, the side's timebase is loaded to position 0 of chirp 0 at its latest counter plus
16, and it becomes master when that word arrives. The chirp period across the step is longer by the wait,
about 16 samples, and flag bit 5 is set. The step is abandoned and the side flagged if the word does not
come within 2,048 cycles. If both sides are ready the left one is taken. The same path starts the
timebase after reset, so the first frame with samples carries flag bit 5.

Aligner stream and tick record
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every slot with the window mark starts a window. That slot carries ``tick``, ``sample_first`` and
``sample_valid``, and the next 511 slots carry ``sample_valid``. Idle chirps are windowed the same way with
``active`` = 0. Consecutive samples are at least 4 cycles apart.

A mark inside the running window of the same chirp restarts the window. The new tick keeps the chirp and
frame number of the cut window, and the detectors release the cut chirp inactive, so only the later window
is sent. A restart is deferred only while an FFT read runs, that is when the chirp two window starts
before the running one was active. The FFT units transform that chirp from the tick of the running
window and ignore every tick for the next 1,572 cycles, so the chirp would be lost. A mark less than 1,573
cycles (about 350 slots) after such a tick is not taken, the running window stands and a new
``FIRST_SAMPLE`` takes effect with the next chirp. A chirp cut by a restart counts as active for this
rule, although the detectors release it idle. When that chirp was idle, the FFT units are free again a
cycle after the tick and the restart is taken at once. Marks of different chirps are at least 512 slots
apart, so only a restart can come that close. The tick record is formed as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Source
   * - ``active``, ``chirp``
     - timebase of the slot
   * - ``frame``
     - counts from 0 at the first chirp-0 tick after reset, one up at every later chirp-0 tick that does not
       restart a window
   * - ``sample_index``
     - number of slots since reset, continuous across handovers and synthetic slots
   * - ``side_status``
     - bit 0 left present, bit 1 right present, bit 2 right is master
   * - ``flags``
     - bits 0 to 5 and 11 as in the interface. Bits 2 to 5 and 11 are set by the state at the tick and by
       every event since the previous tick. The lost bits 0 and 1 are set by the state at the tick only,
       so a side that joins before the window carries no lost bit on that chirp.

``side_flagged`` shows a loss in the cycle it is detected.

Window flags
^^^^^^^^^^^^

A fault inside a window damages that chirp's samples, but the tick record was sent before it happened.
The aligner therefore also collects the flag events of each window and sends them after the window on
``window_flags``, and the detectors OR them into the chirp's record. The flags of a chirp in the metadata
are its tick flags ORed with its window flags, so every fault inside a window is reported on that chirp,
also when the next tick is idle and never sent.

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Event, in any cycle from the cycle after the tick to the strobe
   * - 0, 1 (lost)
     - a slot without the side's word, or the side flagged
   * - 2, 3 (misaligned)
     - the side flagged misaligned
   * - 4 (handover)
     - the master handed over
   * - 5 (timebase step)
     - the side rejoining alone becomes master
   * - 11 (no side)
     - a synthetic slot

The next tick record reports the same events again, except the lost bits, which belong to the chirp
whose samples are missing. ``window_flags_valid`` is a one-cycle strobe exactly
64 proc cycles after the ``sample_valid`` of sample 511, with ``window_flags`` valid in the same cycle.
The 64 cycles after the last sample let a fault in
the last samples reach the chirp, because the continuous pairing check finds a moved pairing 4 to 8 slots
after it happened and every other detection takes at most two slots. A fault within about 14 samples
after a window is reported on that window's chirp as well. Idle chirps get their window flags the same
way. A tick that came before the strobe would drop it, which the spacing of at least 488 slots between
the end of one window and the next tick rules out while ``FIRST_SAMPLE`` is constant. A window restarted
by a change of ``FIRST_SAMPLE`` loses its strobe, and so does a window followed within 14 samples by the
next one.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - one capture domain (``retrain``, or any reset of that domain)
     - counter, timebase, lock and delays of that side restart. The FIFO clears both pointers and accepts
       no word until both ends are out of reset. The side's register copies resend. The aligner sees the
       lock or the words stop, flags the side and recovers it as above, and the other side runs on.
   * - proc
     - the aligner restarts in synthetic mode at frame 0, both capture sequencers hold their sides, and
       both sides retrain and rejoin as after power-up
   * - board
     - as proc, after both PLLs lock

Latency
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Interval
     - Value
   * - pin to word, capture domain
     - fixed by the word alignment, one bit period more with the one-bit delay
   * - word in proc to slot
     - 7 cycles, one more when the slot spacing holds it
   * - slot to ``tick`` and ``sample_valid``
     - 2 cycles
   * - last bit of sample 0 at the balls to ``tick``, simulation with zero-delay primitives
     - 160 to 171 ns
   * - spread of the tick after the trigger across resets with drifting clocks, simulation
     - 9.3 ns
   * - sample 0 of the window after the trigger edge, simulation
     - 54 samples with ``FIRST_SAMPLE`` = 64, ADC pipeline 8 samples

The trigger is launched when the position-0 sample reaches the capture domain, so sample 0 of the window
is taken ``FIRST_SAMPLE`` samples after the position-0 sample, which the ADC took its pipeline delay plus
about two sample periods before the trigger edge. After a handover the trigger and frame pulse leave from
the new master's clock, so their edges move against the window by the board skew between the sides, plus
one bit period where only one side uses the one-bit delay. The window keeps its sample.

Status
^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits of ``capture_status``
     - Meaning
   * - 2:0, 10:8
     - left and right state: 0 off, 1 reset, 2 locking, 3 ready alone, 4 measuring, 5 loading, 6 ready,
       7 present
   * - 3, 11
     - left and right clock alive
   * - 4, 12
     - left and right frame pattern locked
   * - 5, 13
     - left and right one-bit delay in use
   * - 6
     - right is master
   * - 15:14
     - 0 synthetic, 1 a side is master, 2 a side rejoining alone
   * - 31:16
     - last measured difference after correction, signed, positive when the joining side's words arrive
       later than the master's, in units of 1/4,096 proc cycle

Verification
^^^^^^^^^^^^

``make -C tb/capture`` runs both captures and the aligner against two ADC models on one shared encode
clock, with the PLL models of the clock plan, and ends with a count line. ``make -C tb/capture timing``
places and routes both captures and the aligner on the real pins.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - clock plan
     - both PLL models lock, proc, mem and tx frequencies and phases, reset drops lock
   * - alignment after reset
     - both sides present, every window paired on one index, 512 samples per tick, ticks 4,497 to
       4,503 cycles apart, one frame pulse per frame
   * - six resets, encode clock drifting at -40 ppm/ms down to the -200 ppm limit
     - same first-sample index after the trigger in every chirp, tick after the trigger within 25 ns
   * - skew -10 to +10 ns in 6 steps, both bit-clock phases
     - right side joins in all 12 runs, every window paired
   * - skew 27 ns
     - right side rejected, flagged misaligned, never paired
   * - right lost, left lost, both lost, left back alone, right back
     - flags 1, 4, 11 and 5, handover, synthetic ticks, rejoin at frame starts
   * - one-word dropout on the slave, then on the master
     - flagged by the continuous check, handover for the master, recovered at the next frame start
   * - one-word dropout on the slave in the last samples of the last active chirp
     - pairing split from sample 509, found after the last sample, flagged on that chirp
   * - window flags, in every case from alignment on
     - one strobe per window, 64 cycles after its last sample. A side flagged in any cycle from the tick
       to the last sample is reported lost or misaligned in the chirp's tick and window flags, and a
       master change inside the window as a handover
   * - one-bit frame slip, reset of each capture domain alone in mid-traffic
     - flagged, retrained with the one-bit delay, the other side unaffected

The skew cases use 8-period frames with 2 active chirps, so that a side recovers within the idle part.
Not covered: I/O timing at the balls, the DELAYF tap size (the model assumes 25 ps), metastability (the
synchronizers resolve at once in simulation), settings changed during a join, ``FRAME_PERIOD`` values
other than 8, and the pin guard, which is in the top level.
