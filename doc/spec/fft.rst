Range FFT unit
~~~~~~~~~~~~~~

Two ``range_fft_unit`` instances serve four channels each (``UNIT`` 0 for channels 0 to 3, ``UNIT`` 1 for
4 to 7). At the release of a chirp the unit reads the four FFT read buffers of its engines, windows each
real channel, packs channels 0 and 1 (4 and 5) into one complex sequence and channels 2 and 3 (6 and 7)
into a second, and runs both sequences back to back through one radix-2² single-path delay feedback
pipeline at one complex sample per cycle. The transform leaves the pipeline in bit-reversed order and is
stored in a double-buffered output memory. One row per active channel then leaves through the crossing
FIFO to mem, and each bin is separated, notched and, when the two-pulse canceller is enabled, cancelled
against the previous chirp as it is read from that memory. The arithmetic is the one of the section on
window, FFT and separation and of the canceller below, and ``model/fft.py`` and ``model/metadata.py``
define every output word.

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
     - proc settings, ``notch_bins``, ``canceller_enable``, ``order``, ``context_length`` and
       ``detect_mode`` are sampled at the tick.
       A register write reaches this port only with the set of a new frame (see "Settings boundaries" in the
       interface)
   * - ``tick``
     - in
     - pipeline tick, one cycle
   * - ``read_address[8:0]``
     - out
     - address to the FFT read buffers of the four engines
   * - ``read_data[4]``
     - in
     - 16-bit samples of the four engines, two cycles after ``read_address``
   * - ``chirp_status[4]``
     - in
     - status of the chirp in each engine's FFT read buffer, stable from one tick to the next
   * - ``row_word[35:0]``, ``row_write``
     - out
     - write port of the crossing FIFO to mem, a word is written in every cycle with ``row_write`` high
   * - ``row_full``
     - in
     - FIFO full, ``row_write`` is never high while it is high
   * - ``overrun``
     - out
     - one-cycle pulse when an active chirp finds no free output bank and is dropped

Chirp sequence
^^^^^^^^^^^^^^

A tick starts a chirp when the unit is idle. A chirp with at least one active channel keeps the unit busy,
and a tick in the 1,572 cycles after its own is ignored, which never happens at the chirp period of the
specification. The unit passes an idle chirp in one cycle. It judges the chirp on ``chirp_status`` in the
cycle after the tick, takes no bank, stores no metadata and writes no reference record for it, and a tick
from *T* + 2 on starts the next chirp. All cycles below count from the tick *T* of an active chirp, and the
row cycles hold while ``row_full`` stays low.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *T*
     - settings sampled
   * - *T* + 8 to *T* + 519
     - ``read_address`` 0 to 511 for the first pair (release, ``RELEASE_OFFSET`` = 8)
   * - *T* + 13
     - first windowed sample enters stage 1
   * - *T* + 520 to *T* + 1,031
     - ``read_address`` 0 to 511 for the second pair
   * - *T* + 547
     - the chirp takes an output bank if any of its four channels is active
   * - *T* + 549 to *T* + 580
     - ``chirp_status`` read and the 32 metadata words stored
   * - *T* + 549 to *T* + 1,572
     - transform leaves the pipeline, the first pair is stored by *T* + 1,061 and the second by
       *T* + 1,573
   * - *T* + 1,069
     - first word of the first row on ``row_word`` (*T* + 1,068 in release 1.0, see "Latency" under the
       canceller)
   * - *T* + 1,069 + 266 *r*
     - first word of row *r* (0 to 3), the last word of row 3 at *T* + 2,131

The pipeline latency from stage 1 to the bank memory is 536 cycles: 511 of delay lines, one register in
each of the nine butterflies and four in each of the four twiddle multipliers.

Window
^^^^^^

The window table holds the 256 values :math:`w[0]` to :math:`w[255]` (17 bits unsigned, largest 131,069).
Sample *n* uses entry *n* for *n* < 256 and entry 511 − *n* above. Two multipliers window the real and
imaginary input of the pair, and the product is rounded to 16 bits.

Pipeline
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Step
     - Delay line
     - Arithmetic
     - Storage
   * - stage 1
     - 256
     - exact
     - EBR
   * - stage 2, with :math:`-j`
     - 128
     - exact
     - EBR
   * - twiddle 1, :math:`W_{512}`
     -
     - product
     - table 512 × 36 in EBR
   * - stage 3, stage 4 with :math:`-j`
     - 64, 32
     - halved
     - EBR
   * - twiddle 2, :math:`W_{128}`
     -
     - product
     - table 128 × 36 in EBR
   * - stage 5, stage 6 with :math:`-j`
     - 16, 8
     - halved
     - LUT RAM, registers
   * - twiddle 3, :math:`W_{32}`
     -
     - product
     - table 32 × 36 in LUTs
   * - stage 7, stage 8 with :math:`-j`
     - 4, 2
     - halved
     - registers
   * - twiddle 4, :math:`W_8`
     -
     - product
     - table 8 × 36 in LUTs
   * - stage 9
     - 1
     - halved
     - registers

A butterfly with delay *D* fills its delay line during the first *D* samples of each block of 2 *D* and
combines the held sample with the incoming one during the second *D*, sending the sum on and storing the
difference, which leaves during the next fill. A second stage of a pair multiplies the incoming sample by
:math:`-j` in the last quarter of its block of 4 *D*. Each twiddle table is indexed by the sample position
within the block of its size *M*, with block *b* = 0 to 3 holding :math:`W_M^{n m}` for
*m* = 0, 2, 1, 3.

A butterfly forms the exact sum :math:`a + b` in one adder and the difference as that sum less :math:`2b`.
In the imaginary part of a second stage the carry into the adder completes the :math:`-j` rotation (the real
part enters inverted), so there the difference takes the carry below its lowest bit instead. A halving
stage registers the sum or difference shifted right by one with the dropped bit ORed into the new lowest
bit, which rounds a tie to odd without an adder. No halved result can leave 18 bits, so the butterflies
have no saturation. Every delay line is 18 bits per part. The delay lines of stages 1 to 5 are memories
read at the sample count and written three counts behind it, and those of stages 6 to 9 are registers.

A twiddle product is summed from bit 16 up in one adder, and a flag registered beside the sum is set when
any bit below 16 is. The rounding adds bit 16 to the sum shifted right by one, except for a tie (flag
clear) whose shifted sum is already odd. The window product rounds the same way. A saturated twiddle or
separation result is forced through the synchronous reset of its register, which keeps every result bit
to one LUT.

All steps take their phase from one 10-bit sample count, which is zero at the first engine read and runs on
between chirps. A step needs only the bits from its block size up, which equal the count bits of a few
cycles earlier with the top one or two bits less a constant, so no step has a counter of its own.

Every product is 18 × 18 bits, so a complex product takes four multipliers. The three-multiplier form would
need 19-bit operand sums at the multiplier inputs.

Because the input is windowed, no twiddle multiplier can reach its saturation limit. The largest real or
imaginary part that any butterfly or twiddle output can reach from 16-bit samples is 66,500 of 131,071.
Saturation is reached only in the separation, for a full-scale tone below bin 1 or a full-scale constant.

Rounding noise
^^^^^^^^^^^^^^

Every rounding has zero mean error. A halving of an integer sum errs by ±1/2 per part when the sum is odd
and not at all when it is even, so a rounded complex result carries 1/2 LSB². A product rounding drops 17
bits and carries 1/6 LSB² per complex value. A twiddle whose exponent is a multiple of 128
(:math:`W = \pm(2^{17}-1)` or :math:`\pm j(2^{17}-1)`) returns its operand unchanged for parts below
:math:`2^{16}`, so it neither rounds nor changes the parity of a part. Every other twiddle rounds.

After the first halving stage fewer than half of the sums are odd. A rounded result is always odd, and two
odd operands give an even sum that needs no rounding. For operands that are odd with the chances
:math:`p_a` and :math:`p_b`, the sum is odd with the chance :math:`q = p_a(1-p_b) + p_b(1-p_a)`, and the
halved result is odd with the chance :math:`(1+q)/2`. The window, the exact stages and a rounding twiddle
leave :math:`p = 1/2`. Tracing *p* through the positions of the pipeline gives the shares *q* below.

An error at the output of halving stage *s* passes the 9 − *s* later halvings. Each of them adds two
independent errors and halves the amplitude, which halves the power, and a twiddle keeps the power. The
separation forms :math:`(Z[k] + Z^*[k'])/2`, which halves the power of the transform's errors, and then
rounds once more. The gain from a step to an output bin is therefore :math:`2^{s-10}` for stage *s*,
:math:`2^{s-11}` for the twiddle ahead of stage *s*, and :math:`2^{-6}` for the window.

The separation share and the total in the table are means over bins 1 to 255. Bin 0 is its own mirror, so
its separation sums are even and never round, and over bins 0 to 255 the share is 0.392 and the total
0.436 LSB².

.. list-table::
   :header-rows: 1

   * - Rounding
     - Share of results rounded
     - Power of a rounded result (LSB²)
     - Gain to the bin
     - Power in the bin (LSB²)
   * - window
     - 1 (at most)
     - 1/6
     - :math:`2^{-6}`
     - 0.0026
   * - twiddle :math:`W_{512}`
     - 0.742
     - 1/6
     - :math:`2^{-8}`
     - 0.0005
   * - stage 3
     - 0.500
     - 1/2
     - :math:`2^{-7}`
     - 0.0020
   * - stage 4
     - 0.375
     - 1/2
     - :math:`2^{-6}`
     - 0.0029
   * - twiddle :math:`W_{128}`
     - 0.719
     - 1/6
     - :math:`2^{-6}`
     - 0.0019
   * - stage 5
     - 0.481
     - 1/2
     - :math:`2^{-5}`
     - 0.0075
   * - stage 6
     - 0.384
     - 1/2
     - :math:`2^{-4}`
     - 0.0120
   * - twiddle :math:`W_{32}`
     - 0.625
     - 1/6
     - :math:`2^{-4}`
     - 0.0065
   * - stage 7
     - 0.477
     - 1/2
     - :math:`2^{-3}`
     - 0.0298
   * - stage 8
     - 0.386
     - 1/2
     - :math:`2^{-2}`
     - 0.0482
   * - twiddle :math:`W_8`
     - 0.250
     - 1/6
     - :math:`2^{-2}`
     - 0.0104
   * - stage 9
     - 0.463
     - 1/2
     - :math:`2^{-1}`
     - 0.1157
   * - separation
     - 0.394
     - 1/2
     - 1
     - 0.1968
   * - total
     -
     -
     -
     - 0.437

The window rounds fewer results than its share suggests, because near the ends of the window a product of
a small sample stays below one half. White input noise of :math:`\sigma` LSB rms gives a floor of
:math:`\sigma^2 \sum_n (w[n]/2^{17})^2 \cdot 2^{-14}` per bin, 2.064 LSB² at :math:`\sigma` = 16. The
rounding noise lies 6.74 dB below that floor and lifts it by 0.83 dB over a transform without rounding.
A tie at ±1/2 rounds away from zero to ±1, which raises bins of one or two LSB by about 0.5% in
amplitude, so the measured floor on such noise lies about 0.04 dB above the 0.83 dB. With ties rounded up
the same noise gave 0.912 LSB², of which 0.647 LSB² was the spread offset, the same in every chirp, and a
floor 1.58 dB over the exact transform, measured over bins 0 to 255 of 48 chirps of four channels with
notch 0 (``runs/fft-rounding.md``).

Output buffer
^^^^^^^^^^^^^

The transform is kept in two 1,024 × 36 memories of two EBR each, the lower one for bins 0 to 255 and the
upper one for bins 256 to 511, addressed by bank, pair and the low eight bits of the bin. Output sample *t*
of a pair is bin :math:`k = \mathrm{bitrev}_9(t)`. Reading bin *k* from the lower memory and bin
:math:`(512-k) \bmod 512` from the upper one gives both operands of the separation in one cycle. Bin 0 is its
own mirror, so it is also written to the upper memory in the place of bin 256, which no row uses. The
metadata words sit in a 64 × 32 memory with the same bank bit.

A chirp with at least one active channel takes the next bank at *T* + 547 if that bank is free and holds it
until its last row has been read. If the bank is still busy, the chirp is dropped whole, ``overrun`` pulses,
and the same bank is offered to the next chirp. Banks are drained in the order they were taken, and the
rows of a bank in channel order, skipping inactive channels. A channel's row starts once its pair is stored.
The rows of chirp *k* must therefore be drained before *T* + 547 of chirp *k* + 2, which is at least
9,543 cycles after its own tick, and 1,060 words per chirp leave at most one per cycle.

The drain is a six-stage pipeline (read, operand select, sum, halving with saturation and notch,
canceller, queue). A word is issued only while fewer than nine words are in flight, queued or waiting on
``row_word``, so back-pressure never loses a word. ``row_word`` comes straight from a register, and ``row_write`` is that
register's valid bit gated by ``row_full``.

A reset of proc empties both banks and the queue and clears the canceller's reference records, and rows
then resume with the first chirp ticked after the reset. A row cut by the reset is left incomplete, and the consumer discards it up to the next start
word.

Rows
^^^^

Each active channel gives one row of 265 words: a start word (tag ``TAG_START``), 8 metadata words
(``TAG_META``) and 256 bin words ``{I[15:0], Q[15:0]}`` for bins 0 to 255 (``TAG_BIN``, the last one
``TAG_LAST``). The start word carries the same 32 bits as metadata word 0. The metadata words hold the
packet header of the interface, byte 4 *w* in bits 31 to 24 of word *w*.

.. list-table::
   :header-rows: 1

   * - Word
     - Fields from bit 31 down
   * - 0
     - ``tick.frame`` (16), ``tick.chirp[7:0]`` (8), channel ``4 UNIT + c`` (8)
   * - 1
     - ``tick.sample_index`` (32)
   * - 2
     - flags (16), ``burst_count`` (8), ``tick.side_status`` (8), the canceller flags 12 and 13 in bits 28
       and 29
   * - 3
     - ``repaired_samples`` (16), ``zero_filled_samples`` (16)
   * - 4
     - frames dropped (16, written as zero), ``order`` (8), ``context_length`` (8)
   * - 5
     - ``repair_cycles`` (16), ``detect_mode`` (8), ``notch_bins`` (8)
   * - 6
     - reference chirp (8), reference flags (8: bit 16 its ``zero_filled``, bit 17 its ``deadline_hit``),
       zero (16)
   * - 7
     - zero

The flags are ``tick.flags`` bits 0 to 5 and 11, with ``zero_filled`` in bit 6, ``deadline_hit`` in bit 7
and ``span_overflow`` in bit 9. Flag 12 is the chirp's ``canceller_enable``, and flag 13 is set when the
enable is set and the row has no reference. Word 6 carries the reference chirp's number and flags 6 and 7
from the channel's reference record only when flag 12 is set and flag 13 clear, and is zero otherwise. Every
other flag bit is zero. With the enable clear every metadata word equals release 1.0. The frame buffer
fills in what only it knows: frames dropped in word 4 bits 31 to 16, frame dropped (flag bit 8, word 2 bit 24) and row lost
(flag bit 10, word 2 bit 26). ``order``, ``context_length``, ``detect_mode``, ``notch_bins`` and
``canceller_enable`` are the values on ``settings`` at the tick that releases the chirp. At the top level
that port carries the set
that has travelled with the chirp through detection and repair, so each header reports the set that every
stage of its chirp used (see "Settings boundaries" in the interface).

Two-pulse canceller
^^^^^^^^^^^^^^^^^^^

With ``canceller_enable`` set in the settings of a chirp, the unit replaces every bin of that chirp by half
its difference from the same bin of the same channel in the previous chirp. Clutter whose phase does not
change from chirp to chirp cancels, and a target moving with Doppler frequency :math:`f_d` keeps a gain of
:math:`|\sin(\pi f_d T)|`, *T* being the chirp period of 50 µs. The canceller is one stage of the drain
pipeline between the halving and notch stage and the queue, so every word of every row passes it. With the
enable clear it passes every word unchanged.

Datapath
""""""""

Let *x* be the real or imaginary part of a bin as it leaves the halving and notch stage (16 bits, notched,
not cancelled) and *r* the same part of the reference word of that channel and bin. The canceller sends, per
part:

.. list-table::
   :header-rows: 1

   * - Row
     - Bin part sent
   * - enable clear
     - :math:`x`
   * - enable set, the row has a reference
     - :math:`\mathrm{rnd_o}(x - r, 1)`
   * - enable set, no reference
     - 0

The difference is formed at 17 bits and halved as the separation halves, shifted right by one with the
dropped bit ORed into the new lowest bit, which is nearest with a tie to odd (``round_odd`` in
``model/fft.py``). The result lies between −32,767 and 32,767, so it needs no saturation and −32,768 is never
sent. A bin notched in both chirps gives zero. Within a frame the notch count cannot change, so notched bins
of a cancelled chirp stay zero. At the unit, where the settings may change at every tick, a bin notched in
only one of the two chirps gives :math:`\mathrm{rnd_o}(x, 1)` or :math:`\mathrm{rnd_o}(-r, 1)`, and no
exception is made for it. Start and metadata words pass the stage unchanged except for word 2 bits 28 and
29 and word 6 (see "Rows").

Reference memory
""""""""""""""""

The reference memory holds the last drained row of each of the unit's four channels: 1,024 words of 32 bits
``{I[15:0], Q[15:0]}`` in two DP16KD, addressed by ``{channel[1:0], bin[7:0]}``. A bin's reference is read in
the cycle its bin word is issued, and the word *x* of the current row is written to the same address when it
leaves the halving and notch stage, four cycles later. Every row that the unit drains writes all 256
addresses of its channel, whatever the enable and whether the row has a reference. An address is read again
only by the next row of its channel, at least 265 issues later, so a read never meets the write of its own
address, and reads and writes of different addresses use the two ports of the memory. The memory is not
cleared by a reset. A word that no whole row has written is never used, because the record below turns
valid only with the last bin of a row.

Each channel also has a reference record in registers:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value written
   * - ``valid``
     - 1
     - set if the row carries no flag of the unit's own side (0 and 2 for ``UNIT`` 0, the left side, 1 and 3
       for ``UNIT`` 1, the right side) and no flag 11, cleared otherwise
   * - ``frame``
     - 16
     - frame of the row (word 0 bits 31 to 16)
   * - ``chirp``
     - 8
     - chirp of the row (word 0 bits 15 to 8)
   * - ``zero_filled``
     - 1
     - flag 6 of the row
   * - ``deadline_hit``
     - 1
     - flag 7 of the row

The record is written in the cycle the row's last bin (``TAG_LAST``) leaves the halving and notch stage, so
it always describes a whole row in the memory. A proc reset clears ``valid`` in all four records. A row cut
by the reset never writes its record. The unit never abandons a row for any other reason: back-pressure on
``row_full`` only holds the drain, and a row that mem drops (a mem reset, a dropped frame, a row lost at the
crossing) is still drained in full and discarded by the row mover. The reference therefore always holds one
whole chirp.

Reference rule
""""""""""""""

A row of frame *f*, chirp *n* and flags *F* with the enable set has a reference when all three hold:

1. the channel's record is valid,
2. the record holds frame *f* and chirp *n* − 1 (so *n* ≥ 1),
3. *F* has no flag of the unit's own side (lost or misaligned), no flag 11, no master handover (flag 4) and
   no timebase step (flag 5).

The frame, chirp and flags are those of the row's own start word and metadata word 2, as the unit writes
them. Rows are drained in chirp order, so the record written by a channel's previous row is in place before
the next row of that channel issues its first word. The rule gives these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Chirp *n*
   * - chirp 0 of a frame
     - no reference
   * - chirp *n* − 1 dropped on an FFT overrun
     - no reference, the record still holds chirp *n* − 2 or older
   * - channel inactive in chirp *n* − 1, or the whole chirp idle
     - no reference, chirp *n* − 1 left no row and no record
   * - own side lost, misaligned or no side present in chirp *n*
     - no reference
   * - the same in chirp *n* − 1
     - no reference, its record was written with ``valid`` clear
   * - the other side lost or misaligned in either chirp
     - cancelled
   * - master handover or timebase step flagged on chirp *n*
     - no reference
   * - master handover or timebase step flagged on chirp *n* − 1 only
     - cancelled, both triggers came from the new master or the new timebase
   * - tick of chirp *n* − 1 ignored, within 1,572 cycles of the tick before it
     - no reference, chirp *n* − 1 left no row and no record
   * - first chirp of a channel after a proc reset
     - no reference
   * - row of chirp *n* − 1 dropped at mem
     - cancelled against the whole chirp *n* − 1
   * - zero-filled span or deadline hit in chirp *n* − 1
     - cancelled, the reference's flags are carried in byte 25
   * - enable clear in chirp *n* − 1 and set in chirp *n* (unit only)
     - cancelled, chirp *n* − 1 wrote its reference all the same

A handover inside the window of chirp *n* − 1 is reported on that chirp and again by the tick record of chirp
*n*, and a handover after that window is reported on chirp *n*. Flag 4 on chirp *n* therefore marks every
handover between the two triggers, and a flag 4 on chirp *n* − 1 alone means that both triggers came from
the new master. At the top level the enable is taken with chirp 0 of a frame, which never has a reference,
so no chirp is cancelled against a chirp processed with another set. A proc reset also returns the settings
to their reset values, so the canceller stays off until the next chirp 0.

A row without a reference sends its 256 bins as zero, sets flags 12 and 13, and leaves bytes 24 and 25 zero.
Its uncancelled bins still become the reference of the next chirp. The packet count and the readout rate do
not change.

Latency
"""""""

The canceller stage adds one cycle to every word, the same for every channel and whatever the enable. The
cycles of the engine reads, the bank decision (*T* + 547), the metadata store and ``overrun`` do not change.
While ``row_full`` stays low, every word on ``row_word`` leaves one cycle later than in release 1.0: the
first word of row *r* at *T* + 1,069 + 266 *r* and the last word of row 3 at *T* + 2,131. The issue limit of
nine words stays. It bounds the words between issue and ``row_word`` to what the queue and head register
can hold, and the added stage does not change that storage. A word issued in cycle *c* reaches ``row_word``
in cycle *c* + 6 when nothing stalls, so at most seven words are in flight and the drain still issues one word
per cycle. With the enable clear, every word is identical to release 1.0. Under back-pressure the order and
content of the words are the same and their cycles follow ``row_full``.

Clutter suppression and mover gain
""""""""""""""""""""""""""""""""""

A stationary reflector gives the same bin :math:`S` in every chirp, apart from the thermal noise and the
rounding noise of the transform, which are independent from chirp to chirp. Their powers per bin are
:math:`N = \sigma^2 \sum_n (w[n]/2^{17})^2 \cdot 2^{-14}` (2.064 LSB² at :math:`\sigma` = 16) and
:math:`R` = 0.437 LSB² (see "Rounding noise"). Each part of the cancelled bin is
:math:`\mathrm{rnd_o}(d, 1)`, where *d* is the difference of two independent parts and has a variance of
:math:`N + R` per part. Half of that difference carries :math:`(N + R)/2` per complex bin. The canceller's
own halving errs by ±1/2 when *d* is odd, but the error is not independent of *d*: a tie to odd rounds
:math:`d = \pm 1` away from zero and :math:`d = \pm 3` towards it, and such small differences carry most of
the probability. Per part the output power is

.. math::

   E[\mathrm{rnd_o}(d, 1)^2] = \frac{E[d^2]}{4} + \sum_{d\ \mathrm{odd}} P(d) \left(\frac14 + s(d)
   \frac{|d|}{2}\right), \qquad s(d) = +1 \text{ for } |d| \equiv 1 \pmod 4, \; -1 \text{ for }
   |d| \equiv 3 \pmod 4.

A separation output is odd with the chance :math:`p = (1+q)/2` = 0.697, *q* being the separation's share in
"Rounding noise", so *d* is odd with the chance :math:`2p(1-p)` = 0.423. With *d* taken as a Gaussian of
variance :math:`N + R` over the integers of each parity, weighted by these chances, the residue of a
stationary reflector is

.. math::

   P_\mathrm{res} = 1.613\ \mathrm{LSB}^2 \text{ at } \sigma = 16,

in every bin, with or without clutter (``model.canceller.residue``). An error independent of *d* would give
1.46 LSB². Clutter suppression is the power of a bin before the canceller against its power after it,
averaged over chirps and channels. For a bin of clutter power :math:`C` it is
:math:`10 \log_{10}((C + N + R)/P_\mathrm{res})`. A tone of amplitude *A* on a bin centre gives
:math:`|S| = A \sum_n w[n] / 2^{25} = 0.7175 A`, so a reflector of 24,000 LSB is suppressed by 82.6 dB in
its peak bin, one of 2,000 LSB by 61.1 dB and one of 100 LSB by 35.0 dB. A bin of noise alone falls by
1.90 dB. Anything that differs between the two chirps beyond noise adds to the residue: a span repaired in
either chirp (detector false alarms included), ADC clipping, and the chirp-to-chirp change of the DC
estimate, which falls into the notched bins.

A mover whose bin advances in phase by :math:`\theta = 2\pi f_d T` from one chirp to the next, the sign of
:math:`f_d` being that of the advance, gives :math:`X_n = X_{n-1} e^{j\theta}` and

.. math::

   Y_n = \frac{X_n - X_{n-1}}{2} = X_n \, \frac{1 - e^{-j\theta}}{2}
       = X_n \, \sin(\pi f_d T) \, e^{j(\pi/2 - \pi f_d T)}.

The gain is :math:`|\sin(\pi f_d T)|`, largest at 10 kHz and zero at multiples of 20 kHz. For
:math:`0 < f_d T < 1` the cancelled bin leads the uncancelled bin of the same chirp by
:math:`90° - 180° \cdot f_d T`, and for :math:`-1 < f_d T < 0` by :math:`-90° - 180° \cdot f_d T`. The
halving keeps a full-scale mover inside 16 bits, so neither gain nor phase depends on its amplitude beyond
the residue above.

The model tests hold the canceller to these figures: on clean chirps transformed without repair, the
residue on the reflector bins within 0.3 dB of :math:`P_\mathrm{res}`, and for movers of at least 1,000 LSB
in the bin the mean gain within 0.05 dB of :math:`|\sin(\pi f_d T)|` and the mean phase within 0.2° of the
figure above. The residue with repair, on clean chirps and on the main burst case, is measured and
recorded without a bar (``runs/canceller-quality.md``). On the main burst case almost every pair of chirps
carries a repaired span on a channel, and a reflector of 200 LSB is then suppressed by 9.0 dB instead of the
derived 35.6 dB, the residue being that of the repair.

Resources
^^^^^^^^^

One unit synthesized and placed alone (``synth_ecp5 -nowidelut``, nextpnr ``--out-of-context``), with the
canceller and in release 1.0 (figures from ``runs/fft-canceller-ooc.md``):

.. list-table::
   :header-rows: 1

   * - Resource
     - Count
     - Release 1.0
   * - LUT4
     - 2,060
     - 1,911
   * - CCU2C
     - 663
     - 637
   * - TRELLIS_COMB after packing
     - 3,784
     - 3,543
   * - TRELLIS_DPR16X4
     - 22
     - 18
   * - FF
     - 3,377
     - 3,154
   * - DP16KD
     - 14
     - 12
   * - MULT18X18D
     - 18
     - 18

The block RAMs hold the delay lines of stages 1 to 4 (4), the twiddle tables 1 and 2 (2), the window table
(1), the transform memories (4), the metadata (1) and the canceller's reference memory (2). The LUT RAM
holds the delay line of stage 5, the output queue and the frame and chirp fields of the reference records.
The multipliers are the two of the window and four in each twiddle multiplier. The metadata formatting (a
4-to-1 channel select of the ``chirp_status`` fields ahead of the word select) takes about 445 of the LUT4s.

The canceller alone takes 121 LUT4, 26 CCU2C, 8 DPR16X4, 190 flops and 2 DP16KD (synthesized without
flattening) and no multiplier. Of its flops, 96 hold the reference word for the three cycles between its
read at issue and the canceller stage. The image needs 102 of 208 DP16KD (98 in run g) with its
multipliers unchanged. Alone, the unit passes 120 MHz on three seeds at 166.53, 161.11 and 151.93 MHz
(release 1.0 167.03, 167.20 and 160.03 MHz).

Verification
^^^^^^^^^^^^

``make -C tb/fft`` lints the unit, lets ``tb/fft/make_vectors.py`` write stimulus and expected rows from
the model into ``build/fft/vectors``, and runs the Verilator testbench once per case in
``tests/cases/fft``. The testbench models the engines' read buffers, changes the settings after every
tick, compares every word on ``row_word`` with the model, and checks that ``row_write`` never meets
``row_full``. Where a case has no back-pressure it also checks the first row word at *T* + 1,069. After a
reset it expects the rows of the chirps ticked later, and it leaves out chirps that ``overrun`` reports or
whose tick came while the unit was busy.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``random_notch0``
     - full-range random samples, notch 0
   * - ``tones_notch15``
     - tones from 40 LSB to full scale, two channels of a pair on one bin, noise, notch 15
   * - ``impulses``
     - single full-scale samples of either sign
   * - ``saturation``
     - full-scale constants, tones below bin 1 and alternating samples, which saturate the separation
   * - ``stalls``
     - 40% random back-pressure, periods of 4,498 to 4,502 cycles, inactive chirps and channels
   * - ``heavy_backpressure``
     - 70% random back-pressure
   * - ``overrun_hold``
     - ``row_full`` held for 12,000 cycles, so chirps are dropped
   * - ``reset_mid_row``, ``reset_mid_read``
     - reset while a row is drained and while the engines are read
   * - ``idle_start``
     - two inactive ticks ahead of the first active chirp
   * - ``short_period``
     - ticks 1,500 to 1,700 cycles apart, some of which are ignored
   * - ``window_ties``
     - samples that put the windowed product on a tie wherever the window value is a multiple of 4

The extreme sums of the butterflies and the saturation of the twiddle multipliers cannot be reached from
16-bit windowed samples, so ``tb/fft/tb_fft_stages.sv`` (``make -C tb/fft stages``, also part of the default
target) drives the nine butterfly configurations and the four twiddle multipliers alone. Half of the
operands are the most negative or the most positive value, one in eight is plus or minus a quarter of full
scale, which makes twiddle products tie, and the rest are random, 18 bits wide except for the exact stages,
which get 16 and 17 bits as in the transform. Every result of 40,000 cycles is compared with the arithmetic
of the section on window, FFT and separation, computed in the testbench. The run fails unless every halving
stage has met sums of :math:`2^{18}-2` or more in magnitude and every twiddle multiplier has saturated and
rounded a tie.

``tests/model/test_fft.py`` recomputes the table of the rounding noise from ``model.fft.rounding_noise()``
and measures 48 chirps of four channels of white noise at 16 LSB rms against a floating-point transform of
the same samples. The error power must lie within 0.1 dB of 0.437 LSB², its mean within 0.01 LSB per
part, and the floor rise within 0.1 dB of the derived one. ``tests/model/test_reference.py`` compares the
clean scene through the bit-exact chain and the floating-point chain against the same figure
(``runs/fft-rounding.md``).

The cases above keep ``canceller_enable`` clear, so they hold the unit to the words of release 1.0, one
cycle later. In the canceller cases below the testbench changes the enable with the other settings, and
the expected rows come from the model's canceller with its state carried from chirp to chirp. Which chirps
a case drops on an overrun is part of the case, and the testbench fails unless exactly those drop.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``canceller_clutter``
     - stationary tones from 100 LSB to near full scale with noise, notch 5, enable set throughout
   * - ``canceller_movers``
     - full-scale tones advancing in phase by 1 to 19 kHz from chirp to chirp, and bins whose parts step
       between −32,768 and 32,767, so the difference reaches ±65,535
   * - ``canceller_enable_toggle``
     - enable and notch changed at random ticks, so rows are cancelled against rows sent uncancelled and
       notched differently
   * - ``canceller_overrun``
     - ``row_full`` held long enough to drop a chirp, the next chirp without a reference
   * - ``canceller_inactive``
     - inactive channels and idle chirps between active ones
   * - ``canceller_side_flags``
     - lost, misaligned, no-side, handover and timebase-step flags of either side on single chirps, and
       zero-filled and deadline-hit chirps as references
   * - ``canceller_side_flags_right``
     - the same flags on unit 1, whose own side is the right one
   * - ``canceller_reset``
     - proc resets in mid-row and between rows, the first chirps after them without a reference
   * - ``canceller_short_period``
     - ticks closer than 1,572 cycles, which the unit ignores, so the next chirp has no reference

At the top level the scenarios with the canceller on are a frame-boundary enable and disable, a mid-frame
write that waits for the next frame, an FFT overrun drop, a side loss in mid-frame on one side, a master
handover, a mem reset in mid-row, a proc reset in mid-frame and a zero-filled span in a reference chirp,
each bit-exact. They are ``canceller_toggle``, ``canceller_overrun``, ``canceller_side_loss``,
``canceller_mem_reset``, ``canceller_proc_reset`` and ``canceller_zero_filled`` in the CI set of
``make -C tb/top``, where the checker applies the rule of this section to the model's uncancelled rows,
judged on the flags the unit writes into each chirp's packets. The FFT unit transforms a chirp at the
second tick after the chirp's own tick record, which the checker relies on to place overrun drops.
``make -C tb/fft lockstep`` compares the unit with the canceller disabled against release 1.0 (cd725f5),
the reference one cycle behind.

``tests/model/test_canceller.py`` holds the model's canceller to this section: the datapath at the
extremes of both parts, every case of the reference rule, the metadata words 2 and 6, full-scale movers
(gain, phase, no clipping), a zero-filled span in the reference chirp, and whole frames with the enable
clear against the path without a canceller. ``runs/canceller-quality.md`` records the clutter suppression
and mover gain measured against the derived figures.

``make -C tb/fft four-state`` runs the unit in Icarus Verilog for two chirps and checks that no control
output is unknown after reset and that no row word carries an unknown bit.
