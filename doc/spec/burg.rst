Burg repair engine
~~~~~~~~~~~~~~~~~~

Each channel has one ``burg_repair_engine`` in proc. It stores the clean samples of chirp *k* while they
arrive, repairs the chirp's spans during the next chirp period and holds the result for the FFT unit during
the period after that. Every span is either filled by Burg linear prediction trained on its clean context
or filled with a tapered zero. The arithmetic is the one of the "Burg repair" section, and
``model/burg.py`` defines every output sample and status field. This section adds the buffers, the
schedule, the cost formula that decides which spans are repaired, and the deadline guard.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``reset``
     - in
     - proc clock, reset active high, asserted asynchronously and released synchronously
   * - ``settings``
     - in
     - proc settings, ``repair_enable``, ``order``, ``context_length``, ``min_context`` and
       ``repair_budget`` are sampled at the tick
   * - ``tick``
     - in
     - pipeline tick, one cycle
   * - ``clean_valid``, ``clean_first``, ``clean_data``
     - in
     - 512 clean samples of chirp *k* after tick *k*, ``clean_first`` with sample 0
   * - ``span_valid``, ``span_list``, ``span_tick``
     - in
     - span list and tick record of chirp *k*, one strobe between tick *k* and tick *k* + 1
   * - ``read_address``, ``read_data``
     - in, out
     - FFT read port, data 2 cycles after the address
   * - ``chirp_status``
     - out
     - status of the chirp in the FFT read buffer, updated at the tick

Buffers and rotation
^^^^^^^^^^^^^^^^^^^^

Three 512 × 16 block RAMs hold three chirps. At every tick the capture buffer becomes the repair buffer,
the repair buffer becomes the FFT read buffer and the read buffer is reused for capture. A clean sample is
written at the address counted from the last ``clean_first``. Samples of chirp *k* must arrive after the
cycle of tick *k* and before tick *k* + 1, and samples beyond 512 are dropped.

The span list and tick record of the last ``span_valid`` strobe are taken over at the next tick, together
with the repair settings. A chirp without a strobe is repaired with an empty span list and carries a zero
tick record. A change on ``settings`` therefore takes effect for the chirp whose repair starts at the next
tick. A register write reaches ``settings`` only with the set of a new frame (see "Settings boundaries" in
the interface).

Repair works in place in the repair buffer. The predictions of both directions are written into the span
and read back for the cross-fade, so no extra sample memory is needed. A fourth and a fifth block RAM
(64 × 36 each) hold the forward and backward errors of the training passes, even positions in one and odd
positions in the other. A sixth (1024 × 1) holds the span maps of the repair chirp and the read chirp, one
bit per sample, for the deadline guard. The plan of each span and the predictor coefficients sit in LUT
RAM, the 16 prediction taps in registers, and each predictor keeps its history in four copies of a
16 × 18 LUT RAM, one per multiplier. After a reset, and until a captured
chirp reaches the FFT read buffer, ``read_data`` is zero.

Register handling
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Setting
     - Used value
   * - ``order``
     - *P* = 1 for 0, 16 for 17 to 31
   * - ``context_length``
     - *C* = 64 for 65 to 127
   * - ``min_context``
     - as written, a side qualifies with at least max(``min_context``, *P*) clean samples
   * - ``repair_budget``
     - as written, 0 to 8191 cycles
   * - ``repair_enable``
     - 0 leaves every sample as captured, with zero counts and zero cycles in the status

The model applies the same rules.

Schedule
^^^^^^^^

Spans are processed one after another in list order. The planner first derives the contexts, costs and
decisions of all spans, then each span is trained and predicted or tapered. Every phase has a fixed length,
and ``model/repair_cycles.py`` reproduces the schedule cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - start
     - 1
     - settings and span list taken at the tick
   * - planning
     - 34
     - one sweep over the 8 entries for the contexts, then one decision per cycle
   * - span set-up
     - 4
     - span geometry loaded, pass 0 started, which has no early start
   * - pass *m* (0 to *P* − 1)
     - ℓ\ :sub:`m` + 23
     - positions of the pass, 11 cycles to the sums, 14 cycles of division, next pass issued 2 cycles
       before its coefficient
   * - tail
     - max(21, 2⌊*P*/2⌋ + 20)
     - last Levinson update, block exponent and tap copy, cross-fade step
   * - prediction
     - 4\ *L* + 9
     - both directions, 16 taps each on four multipliers per direction
   * - prediction drain
     - 11 (10 with one side or *L* = 1)
     - last cross-fade written
   * - tapered zero
     - *L* + 11
     - set-up, one sample per cycle, write-back
   * - finish
     - 1
     -

Pass 0 reads the clean samples from the repair buffer, one position per cycle, so ℓ\ :sub:`0` = Σ *c* over
the used sides, *c* being the side's context length. Every later pass reads the error memory and streams
two positions per cycle on two lanes, so ℓ\ :sub:`m` = Σ ⌈(*c* − *m*)/2⌉ for *m* ≥ 1. Lane A takes
position *n* and lane B position *n* + 1 of the same side, which always lie in different banks of the error
memory. Lane B's new backward error is lane A's partner in the next cycle, and lane A's is lane B's partner
in the same cycle. The sums of both lanes are added before they are accumulated, which is the eleventh
cycle of the drain. *L* is the span length.

The Levinson update of order *m* runs on two multipliers during pass *m*, two cycles per coefficient pair.
It ends at least two cycles before the next reflection coefficient even for the shortest pass (one
position), so a pass never waits for it. After the last update the 16 scaled taps
:math:`\hat a_i` are copied into registers, two per cycle. The tail is bounded by the Levinson update and
this copy for *P* ≥ 2, and by the history loads for *P* = 1. Each predictor's history holds the 16 samples
either side of the span, zero beyond *P*, and is loaded from the repair buffer during the passes after
pass 0, when the trainer no longer reads it.

Each predictor has four multipliers and produces one sample every four cycles. Lanes 1 to 3 multiply taps
5 to 16 of sample *n* in cycles 4\ *n* to 4\ *n* + 3 of the run, and their products are subtracted from
:math:`2^{16-e} - 1`. Lane 0 multiplies taps 4, 3, 2 and 1 in cycles 4\ *n* + 6 to 4\ *n* + 9 and
subtracts them from that partial value, so sample *n* is ready at the end of cycle 4\ *n* + 12. Tap 1 is
the previous prediction, taken from the prediction register, which closes a loop of four registers: the
prediction, the multiplier operand, the product and the accumulator. Subtracting from
:math:`2^{s-1} - 1` with *s* = 17 − *e* gives :math:`-\mathrm{rnd}(x, s)` by one arithmetic shift. The
shift is a one-hot select set with the exponent, and saturation is decided by comparing the top bits with
the sign under masks set with it. The history keeps 18 bits, and only the value passed to the cross-fade is
saturated to 16 bits.

Both directions run in step. In the cross-fade a partner written less than nine cycles earlier is still in
flight, so next to the meeting point it is taken from a register: for the forward lane at balances 0, 1 and
2 (the same, the previous and the second previous backward prediction), for the backward lane at balance 1.

The engine has twelve MULT18X18D, each with its operand and product registers inside the block. Every
product is at most 18 × 18 bits.

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Training
     - Prediction
     - Other use
   * - 0 to 3
     - lane A, *k* · *b*, *k* · *f* (error update), *f* · *b*, *f*\ ² (sums)
     - forward taps, lanes 0 to 3
     -
   * - 4
     - lane A, *b*\ ² (sums)
     - cross-fade
     - (*P* − 1)(Σ *c* + *n*) in planning, *L* · δ for the backward weight, tapered zero
   * - 5 to 8
     - lane B, as 0 to 3
     - backward taps, lanes 0 to 3
     -
   * - 9
     - lane B, *b*\ ² (sums)
     -
     -
   * - 10, 11
     - Levinson *k* · *a* for one 24-bit coefficient per cycle, its low 12 bits on 10 and its high 12 on 11
     -
     -

The divider takes 14 cycles from the sums to the reflection coefficient. In the first cycle it finds the
shift *s*, in the second it shifts :math:`|2N|` and *D* right by whole bytes and clears the low *s* mod 8 bits
of both, which leaves the quotient unchanged. The third cycle forms 3\ *D* and the fourth waits. Nine
cycles of restoring radix-4 division, with the three trial subtractions side by side, start from the
remainder :math:`N'` of the division rule and give 18 digit bits, which equal
:math:`\lfloor N' \cdot 2^{18} / D' \rfloor` while :math:`N' < D'`. The last cycle drops the lowest of them
and signs the result. Because :math:`2|N| \le D` holds for every pass, :math:`N'` never exceeds
:math:`D'`. For equal operands every step takes the digit 3 and leaves the remainder equal to the divisor,
so the digits come out as all ones and the quotient as :math:`2^{17}-1`, which is the saturated value. No
other quotient saturates. The sums are kept in 42 bits, since 126 positions of 18-bit errors stay below
2\ :sup:`42`.

After the last pass the sums are loaded with *N* = 1 and *D* = 2(*L* + 1) for the cross-fade step. The
division rule of the "Burg repair" section would return −δ for a positive *N*, so the controller asserts
the divider's ``positive`` input for this division, which skips the negation and gives
δ = ⌊2\ :sup:`17` / (*L* + 1)⌋. The model computes δ directly.

Cost formula
^^^^^^^^^^^^

Before the first span is touched, the planner adds up a cost in cycles for the chirp. The model computes
the same sum, so the choice of repaired spans is bit-exact.

.. math::

   \mathrm{cost}_\mathrm{repair} = K_\mathrm{span} + P K_\mathrm{order} + \sum c
     + \left\lfloor \tfrac{(P-1)(\sum c + n)}{2} \right\rfloor
     - n \left\lfloor \tfrac{P(P-1)}{4} \right\rfloor + 4 L, \qquad
   \mathrm{cost}_\mathrm{zero} = L + K_\mathrm{zero}

Here the sums run over the *n* used sides. The three middle terms bound the training positions
Σ ℓ\ :sub:`m`: pass 0 is counted exactly, and each later pass is rounded up by at most half a cycle per
side, so the bound exceeds the positions by at most *nP*/2 cycles. The planner forms (*P* − 1)(Σ *c* + *n*)
on multiplier 4 and drops its low bit, and takes the order terms from a table.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Schedule it bounds
   * - *K*\ :sub:`chirp`
     - 38
     - start, planning and finish, 36 cycles
   * - *K*\ :sub:`span`
     - 60
     - set-up, tail, prediction latency and drain, 60 cycles at *P* = 16 and 52 at *P* ≤ 9
   * - *K*\ :sub:`order`
     - 23
     - drain and division of one pass less the early start, exact
   * - *K*\ :sub:`zero`
     - 12
     - tapered zero beyond *L*, 11 cycles

The running total starts at *K*\ :sub:`chirp`. Spans are taken in list order. A span with no qualifying
side costs cost\ :sub:`zero` and is tapered. Any other span is repaired if the running total plus its
repair cost plus the tapered-zero cost of every later span stays within ``REPAIR_BUDGET``, and is tapered
and flagged otherwise. Either way its cost is added to the total, which is reported as
``repair_cycles``. Reserving the later spans' zero costs keeps the total within the budget whenever the
zero costs alone fit, which they always do for a budget of at least 646 cycles (*K*\ :sub:`chirp` plus
512 samples and 8 spans).

The formula bounds the schedule. Both the testbench and an assertion in the RTL check that the measured
cycles from the tick to the end of the last write never exceed the total.

Budget and throughput
^^^^^^^^^^^^^^^^^^^^^

The repair of chirp *k* starts at tick *k* + 1 and must end before tick *k* + 2, at least 4,498 cycles
later. The engine finishes at most the cost total after the tick, so any budget up to 4,497 cycles meets
that bound. The default ``REPAIR_BUDGET`` is 4,300, 198 cycles below the shortest period.

The throughput case is order 16 with two spans totalling 128 samples, each with *C* = 32 clean samples on
both sides.

.. list-table::
   :header-rows: 1

   * - Step
     - Schedule
     - Formula
   * - start, planning, finish
     - 36
     - 38
   * - training positions, 2 × (64 + 2 Σ\ :sub:`m=1..15` ⌈(32 − *m*)/2⌉)
     - 864
     - 878
   * - pass drain and division, 2 × 16 × 23
     - 736
     - 736
   * - span set-up, tail, prediction latency and drain, 2 × 60
     - 120
     - 120
   * - prediction, 128 × 4
     - 512
     - 512
   * - total
     - 2,268
     - 2,284

Nothing is zero-filled. The schedule needs 2,268 of the 4,497 cycles that the shortest period leaves, a
margin of 2,229 cycles (49.6 %), and the formula stays 2,016 cycles below the default budget. The case is
repaired in full for the register values below. Beyond them the cost formula decides, and spans that do
not fit are tapered.

.. list-table::
   :header-rows: 1

   * - Register
     - Range for which the throughput case is repaired in full
   * - ``order``
     - 1 to 16
   * - ``context_length``
     - every value, the case costs 1,196 + 34\ *C* cycles at *P* = 16
   * - ``min_context``
     - up to ``context_length``
   * - ``repair_budget``
     - 1,196 + 34\ *C* to 4,497, that is 2,284 to 4,497 at *C* = 32

At *C* = 64 the same load costs 3,372 cycles and is repaired in full in 3,356. Three spans of 64 samples
with 64 clean samples on both sides would cost 5,039 cycles, so the third is tapered and flagged, identically
in model and RTL.

The detector lists longer spans than the bursts themselves, because each flagged run is widened by the
margin on both sides and runs closer than the merge gap are joined, and false alarms add spans of their
own. The engine is sized so that these spans are repaired in full as well. Over the worst-case scene of
the full-frame top-level run (two bursts totalling 128 samples in every chirp, order 16, *C* = 32,
margin 20, merge gap 63) the largest chirp total of the formula is 3,711 cycles, 589 below the default
budget, and no span is tapered for the budget (``runs/burg-worst-case-load.md``).

Deadline guard and status
^^^^^^^^^^^^^^^^^^^^^^^^^

At tick *k* + 2 the repair buffer becomes the FFT read buffer whatever the state of the repair, so the
release cycle never moves. If the engine has not finished, every span from the one in progress onwards
reads as zero (the span is masked on the read port, the buffer is not rewritten), ``deadline_hit`` is set
and the engine starts on chirp *k* + 1. With a budget up to 4,497 this happens only when ticks arrive
early. The guard is not part of the model.

The masking uses the span map of the chirp, in which the entry of a sample is 1 inside a span and 0
elsewhere. The planner writes it one sample per cycle once its sweep is done, and it is complete at most
532 cycles after tick *k* + 1. Since spans are repaired in list order, a read is masked when its entry is 1
and its address is at or beyond the end of the last finished span, which is taken at the tick. While the
read buffer holds no chirp, every read is masked.

A tick earlier than 532 cycles after the previous one can leave the map incomplete, with the rest of it
as an earlier chirp wrote it. The engine therefore notes whether entry 511 has been written. A chirp that
is unfinished at its tick and whose map is incomplete is masked whole, every read of it is zero and
``deadline_hit`` is set. A chirp that finished is read as repaired, whatever its map. Such a tick comes
only when a change of ``FIRST_SAMPLE`` cuts a window (see the detector section, which releases the cut
chirp with an empty list).

.. list-table::
   :header-rows: 1

   * - ``chirp_status`` field
     - Value
   * - ``tick``
     - tick record strobed with the span list
   * - ``burst_count``
     - ``span_list.count``
   * - ``repaired_samples``, ``zero_filled_samples``
     - samples of repaired and tapered spans, as planned
   * - ``repair_cycles``
     - cost formula total, zero with repair disabled
   * - ``zero_filled``
     - a span was tapered for lack of context or budget
   * - ``deadline_hit``
     - the guard masked at least one span, or the whole chirp
   * - ``span_overflow``
     - ``span_list.overflow``
   * - ``predicted_spans``
     - spans filled by prediction before the tick
   * - ``tapered_spans``
     - spans filled with a tapered zero before the tick
   * - ``masked_spans``
     - spans masked by the guard

The sample counts and ``zero_filled`` are those of the plan, so the samples of a span masked by the guard
still count as repaired. The span counts describe the chirp as the FFT unit reads it. A span counts as
predicted or tapered when its last sample was written before the tick and as masked otherwise. In a chirp
masked whole every listed span counts as masked, the filled ones included. The three counts therefore add
up to the listed spans (at most 8), and they are all zero with repair disabled. The controller counts the
filled spans as each one ends, and the engine takes the masked ones as the listed spans less the filled
ones at the tick. ``repair_counters`` adds them up over the eight rows into ``SPANS_REPAIRED``,
``SPANS_ZERO_FILLED`` and ``DEADLINE_HITS``.

Limits
^^^^^^

* Spans are repaired one at a time. The division of one span is not overlapped with a pass of another
  span, so every pass carries its own turnaround of *K*\ :sub:`order` = 23 cycles.
* The span list must be sorted and non-overlapping with every length at least 1, as the detector produces
  it. Entries beyond ``count`` are ignored and a count above 8 is taken as 8.
* The tapered zero multiplies the span's own end samples by the ramp, as defined in the "Burg repair"
  section.
