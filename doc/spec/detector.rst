DC removal and burst detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has one ``burst_detector`` in proc. It subtracts the channel's DC offset from every sample
and passes the result on at once as the clean stream. In parallel it forms the detection statistic, keeps
it for the whole chirp in block RAM, and tests every cell against the CA, GO or SO threshold of the
"Burst detector" section. The flagged cells are dilated, merged and listed as at most 8 spans, and the
list is handed to the repair engine together with the chirp's tick record. The arithmetic of the offset,
the statistic, the estimate and the span rules is defined in the "DC removal" and "Burst detector"
sections and by ``model/detector.py``. This section adds the register handling, the timing and the
structure.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - proc clock
   * - ``reset``
     - in
     - 1
     - active high, asserted asynchronously, released synchronously
   * - ``settings``
     - in
     - ``proc_settings_t``
     - register copy, sampled in the cycle of ``tick``
   * - ``side_flagged``
     - in
     - 1
     - the channel's ADC side is lost or misaligned, holds the offset
   * - ``capture_reset_seen``
     - in
     - 1
     - one-cycle pulse after a capture reset of the channel's side, unseeds the offset
   * - ``tick``, ``tick_info``
     - in
     - 1, ``tick_info_t``
     - pipeline tick and its record, in the cycle of sample 0
   * - ``sample_valid``, ``sample_first``, ``sample_data``
     - in
     - 1, 1, 16
     - raw samples, one every 4 or 5 cycles, 512 per tick
   * - ``window_flags_valid``, ``window_flags``
     - in
     - 1, 16
     - capture flags of the chirp's window, a strobe after its last sample
   * - ``clean_valid``, ``clean_first``, ``clean_data``
     - out
     - 1, 1, 16
     - DC-removed samples, one cycle after the raw sample
   * - ``span_valid``
     - out
     - 1
     - one-cycle strobe when the span list of the chirp is complete, or in the cycle of the next tick for
       a chirp still held then
   * - ``span_list``
     - out
     - ``span_list_t``
     - span count, overflow flag and up to 8 spans, valid from the strobe until the next tick, or only in
       the strobe cycle for a chirp released at the next tick
   * - ``span_tick``
     - out
     - ``tick_info_t``
     - tick record of the chirp with the window flags merged, complete from the strobe until the next
       tick, or only in the strobe cycle for a chirp released at the next tick

Registers
^^^^^^^^^

The detector uses the following fields of the register copy. Values outside the range are clamped in the
detector, and the model applies the same clamping.

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Reset
     - Range
     - Out of range
   * - ``DETECT_CONFIG`` (0x08)
     - [1:0] mode, 0 CA, 1 GO, 2 SO
     - 2
     - 0 to 2
     - 3 acts as SO
   * -
     - [15:8] guard cells *G*
     - 100
     - 0 to 128
     - above 128 acts as 128
   * -
     - [21:16] training cells *T*
     - 32
     - 1 to 32
     - 0 acts as 1, above 32 as 32
   * - ``DETECT_SCALE`` (0x09)
     - [15:0] scale :math:`\sigma`, unsigned Q8.8
     - 0x0440
     - 0 to 0xFFFF
     -
   * - ``SPAN_CONFIG`` (0x0A)
     - [5:0] margin *M*
     - 20
     - 0 to 63
     -
   * -
     - [13:8] merge gap
     - 63
     - 0 to 63
     -
   * - ``REPAIR_CONFIG`` (0x0B)
     - [4:0] model order *P*, used for merging
     - 16
     - 1 to 16
     - above 16 acts as 16
   * - ``DC_CONFIG`` (0x0E)
     - [3:0] averaging shift :math:`\alpha`
     - 3
     - 0 to 8
     - above 8 acts as 8

The reset values of the three detector registers are therefore 0x0020_6402, 0x0000_0440 and
0x0000_3F14. They are the defaults chosen on the main case of the "Quality bars" section.

Every field is sampled from ``settings`` in the cycle of ``tick`` and applies to that chirp's detection and
to the offset update at its end, so a change on the port during a chirp takes effect from the next tick. A
register write reaches the port only at the tick of chirp 0 of a frame (see "Settings boundaries" in the
interface).

The guard must keep the training windows out of the burst under test. For a burst of *L* samples, SO needs
a guard of about *L*/2 so that one window of every burst cell lies outside it, and CA and GO need about *L*
so that both do. On a 100-sample burst with *T* = 32 (ten test signals in the model), SO leaves a run of
35 to 60 cells in the middle uncovered at *G* = 16 and none at *G* = 40, 64 or 128, while CA and GO still
miss cells at *G* = 64 and cover the whole burst at *G* = 100 and 128. The guard range up to 128 exists
for such bursts. Near the chirp edges one window of a cell is fixed at cells 0 to *T*-1 or
:math:`512-T` to 511, so every cell keeps two windows for any *G* and *T* in range. For the cells below
*T* and above :math:`511-T` the fixed window contains the cell itself.

Offset
^^^^^^

Every sample of a chirp is corrected with the offset in place at its tick. At the last sample (511) of a
chirp begun by a tick, the offset is seeded, updated or held by the rules below, always with the mean of
that chirp's own 512 samples. The new offset is in place 4 cycles after sample 511 for every
:math:`\alpha`, which is the earliest the next tick can come, so it applies to the whole next chirp even
when a change of ``FIRST_SAMPLE`` starts the next window directly after this one. The chirp sum starts at
256 and the offset is held with 128 added, so half the sum is the mean in the same form and the top 16 bits
of the offset are the rounded offset. The shift by :math:`\alpha` is made in one cycle.

.. list-table::
   :header-rows: 1

   * - Condition
     - Offset step
   * - inactive tick record (``tick_info.active`` low)
     - hold
   * - ``side_flagged`` high in any cycle from the tick to the last sample
     - hold
   * - window cut short by the next tick, so no last sample
     - hold
   * - not seeded
     - seed with the chirp mean, then seeded
   * - otherwise
     - update with :math:`\alpha`

After ``reset`` the offset is zero and not seeded. A ``capture_reset_seen`` pulse clears the seeded state
but keeps the offset, so the chirps up to the seed still use the held value. A pulse in or before the cycle
of a chirp's last sample counts for that chirp. A held chirp does not seed, so the first unflagged active
chirp after a capture reset does.

The lost bits of a chirp whose window flags are still missing at the next tick are set at its release,
after the offset step, so they never hold the offset. Such a chirp seeds or updates the offset like any
other complete chirp.

Span list
^^^^^^^^^

``span_list.count`` gives the number of spans (0 to 8), and entries 0 to count-1 hold them in ascending
order of start. Every other entry reads zero. The start is 0 to 511 and the length 1 to 512. The overflow
bit is set when a ninth span was merged into the eighth.

Run formation and merging are done in one pass. A flagged cell *n* gives the interval
:math:`\max(0, n-M) \ldots \min(511, n+M)`, and it joins the open span when it starts no more than
:math:`\max(\text{gap}, P, 1)` cells after the span's last cell. This is equivalent to forming the runs
of dilated flags and then merging runs separated by fewer than :math:`\max(\text{gap}, P)` clean samples.
The first interval of the chirp opens its span at cell 0 when its first cell is below
:math:`\max(\text{gap}, P, 1)`. The span still open after cell 511 is closed at cell 511 when fewer
than :math:`\max(\text{gap}, P, 1)` cells follow its last cell. This close is the last commit of the
chirp, so an eighth span that has taken in later ones also ends at cell 511 in that case. A limit of 1
in place of 0 changes neither test, because a span starting at cell 0 or ending at cell 511 is already at
the edge.

Timing
^^^^^^

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``clean_valid`` of sample *i*
     - one cycle after its ``sample_valid``
   * - cell *n* tested
     - after sample :math:`\min(n + G + T, 511)` has arrived, at most one cell every 2 cycles
   * - window flags merged into ``span_tick.flags``
     - the cycle after ``window_flags_valid``
   * - ``span_valid``
     - :math:`2(G+T) + 21` to :math:`2(G+T) + 26` cycles after the last sample, and never before the
       cycle after ``window_flags_valid``
   * - latest ``span_valid`` with the last sample by :math:`T_k + 2{,}310`
     - :math:`T_k + 2{,}660` (limit :math:`T_k + 3{,}200`)

The last :math:`G + T` cells can only be tested once the chirp is complete, which sets the strobe time.
Even with every sample spacing at 5 cycles (last sample at :math:`T_k + 2{,}555`) the measured strobe is at
:math:`T_k + 2{,}896`.

The first ``window_flags_valid`` after a tick is ORed into the flags of the record, so that a side fault
inside the window is reported with this chirp (see "Window flags" in the capture section). A span list
that is ready before the window flags is held until the cycle after their strobe. With the aligner's
strobe 64 cycles after the last sample this delays the list only when :math:`G + T` is below 22, and
never past :math:`T_k + 2{,}620`. A strobe without a tick before it, or a second one, is ignored.

A tick always starts a new chirp. Samples are accepted only from a tick onwards and only up to the 512th,
so after ``reset`` the detector is idle until the next tick.

The detector waits for the window flags until the next tick and no longer. A chirp whose strobe has not
come by then, or whose window that tick cuts short, is released in the tick cycle, which the repair engine
still takes for that chirp. Its record carries both lost bits (0 and 1), because the events of its window
are unknown. A complete list is released as it stands. The list of a cut window is released empty
(count and overflow zero), because the samples after the cut in the engine's capture buffer belong to an
earlier chirp, and the cut chirp skips its offset update. A list that is still incomplete at the next tick
is released empty in the same way when the window was whole, and that chirp's offset step follows the
offset table, because its sample 511 has been seen. A next tick with the same frame and chirp number
restarts the window of the held chirp (see "Aligner stream and tick record" in the capture section). The
held chirp is then released with ``active`` clear, so the engine and the FFT unit pass it by and only the
later window of the chirp is sent. The aligner drops a strobe only when a change of ``FIRST_SAMPLE`` brings
the next tick before it, by restarting a window or by starting the next window within 14 samples of its
end, so in normal operation no chirp is released this way.

.. list-table:: Release of a chirp at the next tick
   :header-rows: 1

   * - Chirp at the next tick
     - ``span_list``
     - ``span_tick.flags``
     - Offset step
   * - list complete, window flags merged
     - already released
     - already released
     - by the offset table
   * - list complete, window flags missing
     - the list
     - tick flags with bits 0 and 1 set
     - by the offset table, not held for the lost bits
   * - window whole, list incomplete
     - count 0, overflow 0
     - tick flags with bits 0 and 1 set
     - by the offset table
   * - window cut short, list incomplete
     - count 0, overflow 0
     - tick flags with bits 0 and 1 set
     - hold
   * - window cut short by a tick of the same frame and chirp
     - count 0, overflow 0
     - tick flags with bits 0 and 1 set, ``active`` clear
     - hold

Structure
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Block
     - Function
   * - offset and statistic
     - offset subtraction and saturation, chirp sum, offset update (shift by :math:`\alpha` in one cycle), :math:`d[n]`
   * - statistic memory
     - 512 × 16 EBR, :math:`d[1] \ldots d[511]`, address 0 reads address 1 so :math:`d[0] = d[1]`
   * - window builder
     - running sum :math:`W(j) = \sum_{i=j}^{j+T-1} d[i]` for :math:`j = 0 \ldots 512-T`, one index
       every 4 cycles
   * - window memory
     - 512 × 21 EBR holding :math:`W(j)`, so :math:`S_L(n) = W(\max(0, n-G-T))` and
       :math:`S_R(n) = W(\min(n+G+1, 512-T))`
   * - cell reader
     - reads :math:`d[n]`, :math:`S_R` and :math:`S_L` at the clamped window addresses, registers both
       sums
   * - threshold
     - mode select, clamp to 18 bits, the two products and the compare, one register after each
   * - span list
     - dilation, merging, extension to the chirp edges, the 8-entry list in registers
   * - tick record
     - record latched at the tick, merge of the window flags, hold of the span-list strobe

Each memory has one read port. The statistic memory is read by the window builder on even cycles and by
the cell reader on odd cycles. The window memory is read only by the cell reader, for :math:`S_R` on odd and
:math:`S_L` on even cycles. A cell is read only after the window it needs has been written, so no read meets
a write to the same address. Both memories are therefore built without read-before-write logic
(``no_rw_check``), and a simulation check stops the testbench if a read whose data is used meets a write.

The clamped addresses need no other read order. :math:`W(0)` is written before any window that a cell
needs, and :math:`W(512-T)` is the last window written, after sample 511, which is the window the last
:math:`G + T` cells wait for anyway. The lag address is clamped and registered in the even cycle before
its read, which holds because the cell index changes only on odd cycles. The end test of the open span
is registered with the span, which keeps the adder out of the span length path.

The threshold compares :math:`d[n] \cdot 2T \cdot 32` (28 bits) with :math:`E_n \cdot \sigma` (34 bits).
The path from the window sums to the scale multiply is registered at the sums, at the clamped estimate,
at both multiplier inputs and at both products. The multiplier registers are those of the ``MULT18X18D``
blocks. Without these registers the unit reaches only about 80 MHz out of context. The level operand is
taken one cycle after the cell, which holds because cells are at least two cycles apart.

.. list-table::
   :header-rows: 1

   * - Resource, one detector
     - Count
   * - LUT4 (logic and carry, ``TRELLIS_COMB`` after placement)
     - 1,084
   * - flip-flops
     - 832
   * - EBR (``DP16KD``)
     - 2
   * - ``MULT18X18D``
     - 2 (:math:`16 \times 7` and :math:`18 \times 16` bits)
   * - out-of-context Fmax, three seeds, target 120 MHz
     - 141.0 to 146.3 MHz (``runs/detector-offset-step.md``)

Verification
^^^^^^^^^^^^

``tests/model/test_detector.py`` checks the model on directed chirps: the guard case above, every mode,
the strict compare, the window clamp (also with a burst at either edge beside a louder second burst),
the extension to the edges (at the limit, after dilation and with overflow), dilation, merging by gap
and by order, overflow, seeding, hold, update, capture reset and saturation. ``make -C tb/detector``
lints the RTL, builds the Verilator testbench, has the model write vectors for every case in
``tests/cases/detector`` and compares every clean sample (value and cycle), every span list and every
tick record, and checks each strobe against the :math:`T_k + 3{,}200` limit. Every chirp gets window
flags 64 cycles after its last sample from a separate random stream (none, one capture bit or several),
with the same bits cleared in its tick record, so the expected record has them set only if they are
merged. Every span list must come after its window flags, and random flags offered in the tick cycle
without their strobe must be ignored. The run prints the number of passed and failed cases and exits
non-zero on any mismatch or missing result. The case ``edge_clamp``
places a burst near either edge with a louder burst inside its inner training window, and
``edge_extension`` places spans near both edges under several merge limits and with overflow.
``make -C tb/detector selftest`` corrupts one clean sample and one span length in every case and passes
only if every case then fails.

The cases ``window_flags_missing`` (no strobe for chirps 2 and 5) and ``early_tick`` (ticks after sample 110
of chirp 3 and after sample 300 of chirp 5) expect the release at the next tick of the table above, with the
offset of a cut chirp held. The case ``quick_tick`` puts the next tick 4, 5, 9, 10, 12 and 4 cycles after
sample 511 of six whole chirps, at :math:`\alpha` = 8 and then 3, with seeds after power-up and after two
capture resets and updates between them. It expects each such chirp released empty with both lost bits at
that tick, its offset step made, and the next chirp corrected with the new offset from its sample 0.
``tb_early_tick`` runs a detector into a repair engine on a tone with two bursts
per chirp. Chirp 1 gets no strobe, and chirp 4 is cut by a tick 300 cycles after its own, which also cuts
the repair of chirp 3. It checks that chirp 1 is repaired with its list and both lost bits, that chirp 3
reads as zero with ``deadline_hit``, that chirp 4 arrives with no span and both lost bits, and that every
other chirp is repaired in time and reaches the read buffer in turn.
