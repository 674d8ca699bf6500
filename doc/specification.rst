Specification
=============

shelter-rim is the FPGA image of an eight-channel 77 GHz intersection radar. It runs on an LFE5U-85F,
speed grade 8, in the CABGA554 package. Two quad 16-bit ADCs deliver eight channels of beat samples at
20 MS/s. For every chirp and channel the image removes DC, detects interference bursts, fills each burst
by Burg linear prediction (or a tapered zero when the clean context is too short), windows the chirp,
runs a packed 512-point range FFT and zeroes the lowest bins. A two-pulse canceller, off at reset, can
then replace each bin by half its difference from the previous chirp to suppress fixed clutter. The bins of
two frames are buffered in SDR SDRAM and streamed as UDP over RGMII. An MCU configures the image over SPI.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Function
   * - ``adc_capture``
     - 2
     - ``adc_left``, ``adc_right`` (80 MHz)
     - IDDRX2F 4:1 deserialization, lane delay, word alignment, sample counter, chirp timebase
   * - ``chirp_aligner``
     - 1
     - proc (90 MHz)
     - CDC FIFO read side of both captures, side pairing, pipeline tick
   * - ``burst_detector``
     - 8
     - proc
     - DC removal, detection statistic, CA/GO/SO threshold, span list
   * - ``burg_repair_engine``
     - 8
     - proc
     - chirp buffers, Burg training, bidirectional prediction, tapered zero, deadline guard
   * - ``range_fft_unit``
     - 2
     - proc
     - window, packed 512-point FFT, separation, notch, two-pulse canceller, output buffer
   * - ``frame_buffer``
     - 1
     - mem (100 MHz)
     - SDRAM controller, two-frame ownership, readout
   * - ``udp_streamer``
     - 1
     - tx and rx (125 MHz)
     - RGMII MAC, UDP packets, pacing, ARP responder, MDIO master
   * - ``spi_registers``
     - 1
     - proc
     - SPI slave, register file, register copies, reboot

Every channel carries 20 MS/s. At 90 MHz that is 4.5 proc cycles per sample, so one chirp period of
1,000 samples (50 µs) is nominally 4,500 proc cycles. The ADC clocks are not locked to the reference and
may drift by up to ±200 ppm, so the period seen in proc is 4,500 ± 1 cycles, plus one cycle of
synchronizer jitter. Every stage must work with any period from 4,498 to 4,502 cycles.

Chirp and frame timing
----------------------

All chirp timing is counted in samples of the master ADC side.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - samples per chirp period
     - 1,000 (50 µs)
   * - samples per chirp (processed window)
     - 512, starting at the first-sample offset after the chirp trigger
   * - chirp periods per frame
     - 800 (40 ms, 25 frames/s), frame period register
   * - active chirps per frame
     - 128 (register ``FRAME_CONFIG``), the rest of the frame is idle
   * - active part of the frame
     - 6.4 ms

Pipeline tick
~~~~~~~~~~~~~

The arrival in proc of the first sample of each chirp period's window is the pipeline tick. Ticks
continue through the idle part of the frame. Every tick carries a tick record (``tick_info_t`` in
``rim_pkg``):

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``active``
     - 1
     - chirp number below the active chirp count
   * - ``frame``
     - 16
     - frame number, counts from 0 after the timebase starts
   * - ``chirp``
     - 10
     - chirp period within the frame, 0 to 799
   * - ``sample_index``
     - 32
     - master sample counter at sample 0 of the window
   * - ``side_status``
     - 8
     - bit 0 left present, bit 1 right present, bit 2 right is master
   * - ``flags``
     - 16
     - capture flags of the metadata flag word (bits 0 to 5 and 11)

Fixed latency
~~~~~~~~~~~~~

Let :math:`T_k` be the proc cycle of tick *k*. Every stage is tied to the ticks, so the latency from the
first sample at the ADC pins to the release of the repaired chirp is fixed and identical after every reset.

.. list-table::
   :header-rows: 1

   * - Interval
     - Activity for chirp *k*
   * - :math:`T_k` to :math:`T_k + 2{,}310`
     - 512 DC-removed samples written into the engine's capture buffer
   * - before :math:`T_k + 3{,}200`
     - detector hands the span list of chirp *k* to the engine
   * - :math:`T_{k+1}` to :math:`T_{k+2}`
     - engine repairs chirp *k* (repair buffer), bounded by the repair budget
   * - :math:`T_{k+2}`
     - repair buffer becomes the FFT read buffer, deadline guard masks unfinished spans
   * - :math:`T_{k+2} + 8` (release)
     - FFT units read chirp *k* from their four engines, 1,024 cycles
   * - from about :math:`T_{k+2} + 1{,}700`
     - rows of chirp *k* leave the FFT output buffer towards mem, drained within one period

The release offset of 8 cycles is ``RELEASE_OFFSET`` in ``rim_pkg``.

Number formats
--------------

Notation used below: :math:`\mathrm{rnd}(v, s) = \lfloor (v + 2^{s-1}) / 2^s \rfloor` for
:math:`s \ge 1` (round half up, arithmetic shift), :math:`\mathrm{sat}_n(v)` clamps to the n-bit signed
range, ``>>>`` is an arithmetic (floor) shift. All arithmetic is integer. The Python model in ``model/``
is the executable definition of everything in this section, and the RTL must match it bit for bit.

Samples
~~~~~~~

ADC samples are 16-bit two's complement, MSB first on each lane. DC-removed samples, repaired samples and
windowed samples are 16-bit two's complement.

DC removal
~~~~~~~~~~

Each channel keeps an offset :math:`O` with 8 fractional bits (24-bit signed). The output sample is
:math:`y[n] = \mathrm{sat}_{16}(x[n] - \mathrm{rnd}(O, 8))`. After every active chirp the sum
:math:`S = \sum_{n=0}^{511} x[n]` gives the chirp mean :math:`M = S \ggg 1` (8 fractional bits). The first
active chirp after power-up or a capture reset seeds :math:`O = M` (that chirp itself uses the previous
offset, zero after power-up). Later chirps update :math:`O \leftarrow O + ((M - O) \ggg \alpha)`, with
:math:`\alpha` from ``DC_CONFIG``. The offset is held while the channel's side is flagged and on idle ticks.

Burst detector
~~~~~~~~~~~~~~

The statistic is :math:`d[n] = |y[n] - y[n-1]|` for :math:`n \ge 1` and :math:`d[0] = d[1]` (16-bit
unsigned). With guard *G* and training *T* cells, the leading window of cell *n* is the *T* cells from
:math:`\max(0, n-G-T)` and the lagging window the *T* cells from :math:`\min(n+G+1, 512-T)`.
:math:`S_L` and :math:`S_R` are their sums. Away from the chirp edges the windows are
:math:`n-G-T \ldots n-G-1` and :math:`n+G+1 \ldots n+G+T`. A window that would reach outside the chirp
is moved inside it, to cells 0 to *T*-1 at the start or :math:`512-T` to 511 at the end, so every cell
has two windows. The estimate is :math:`E = S_L + S_R` (CA), :math:`2\max(S_L, S_R)` (GO) or
:math:`2\min(S_L, S_R)` (SO), a sum over :math:`2T` cells. With :math:`E_n = \min(E \ggg 3, 2^{18}-1)`
and the Q8.8 scale :math:`\sigma`, cell *n* is flagged when

.. math:: d[n] \cdot 2T \cdot 32 > E_n \cdot \sigma

Flags are dilated by the margin *M* (flag *n* also flags :math:`n-M \ldots n+M` inside the chirp). Runs
of dilated flags are spans. Two spans separated by fewer than :math:`\max(\text{gap}, P)` clean samples
are merged, where *P* is the model order. The chirp edges then merge in the same way. If fewer than
:math:`\max(\text{gap}, P)` clean samples precede the first span, it is extended to start at sample 0,
and if fewer than :math:`\max(\text{gap}, P)` clean samples follow the last span, it is extended to end
at sample 511. At most 8 spans are listed per chirp. Every span after the eighth is merged into it (the
eighth is extended to the end of the last one, including that span's extension to the edge), and the
overflow is flagged.

Burg repair
~~~~~~~~~~~

Context. For span *i* at start *s* and length *L*, the left context length is
:math:`c_L = \min(C, s - e_{i-1})` where :math:`e_{i-1}` is the end (exclusive) of the previous span or 0,
and the right context length is :math:`c_R = \min(C, s_{i+1} - (s+L))` with the next span's start or 512.
A side qualifies when its length is at least :math:`\max(C_{\min}, P)`. A side that does not qualify is
used neither for training nor for prediction. If neither side qualifies the span is filled with a
tapered zero.

Training. Both qualifying segments train one AR model of order *P* by Burg's method, with every sum
taken per segment and never across the span.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - forward and backward errors :math:`f, b`
     - 18-bit signed, 2 fractional bits
     - :math:`f_0 = b_0 = 4x`
   * - reflection coefficient :math:`k`
     - 18-bit signed Q1.17
     - saturated to :math:`\pm(2^{17}-1)`
   * - numerator and denominator sums
     - 42-bit, never saturated (see "Burg repair engine")
     - :math:`\sum f_m[n]\, b_m[n-1]` and :math:`\sum f_m[n]^2 + b_m[n-1]^2`
   * - predictor coefficients :math:`a_i`
     - 24-bit signed Q6.17
     - saturated to 24 bits
   * - prediction coefficients :math:`\hat a_i`
     - 18-bit signed, block exponent *e*
     - :math:`\hat a_i = a_i \ggg e`

Pass *m* (0 to *P* - 1) accumulates, over each segment and over positions *n* from *m* + 1 to the segment's
last sample (segment-relative), the numerator :math:`N = \sum f_m[n] b_m[n-1]` and the denominator
:math:`D = \sum f_m[n]^2 + b_m[n-1]^2`. Then :math:`k_{m+1}` follows from the division below, and the
errors are updated:

.. math::

   f_{m+1}[n] = \mathrm{sat}_{18}(f_m[n] + \mathrm{rnd}(k_{m+1} b_m[n-1], 17)), \quad
   b_{m+1}[n] = \mathrm{sat}_{18}(b_m[n-1] + \mathrm{rnd}(k_{m+1} f_m[n], 17))

Division. If :math:`D = 0` the recursion ends and every remaining *k* is zero. Otherwise, with
:math:`s = \max(0, \mathrm{bitlen}(D) - 24)`, :math:`N' = (2|N|) \gg s`, :math:`D' = D \gg s`,
:math:`q = \min(\lfloor N' \cdot 2^{17} / D' \rfloor, 2^{17}-1)` and :math:`k = -\mathrm{sign}(N)\, q`.

Levinson update, for order *m* = 1 to *P*:
:math:`a^{(m)}_i = \mathrm{sat}_{24}(a^{(m-1)}_i + \mathrm{rnd}(k_m a^{(m-1)}_{m-i}, 17))` for
*i* = 1 to *m*-1, and :math:`a^{(m)}_m = k_m`.

Prediction. The block exponent *e* (0 to 6) is the smallest shift for which every
:math:`a_i \ggg e` fits 18-bit signed. Forward prediction runs from the left context into the span,
using its own earlier predictions:
:math:`v[p] = \mathrm{sat}_{18}(-\mathrm{rnd}(\sum_{i=1}^{P} \hat a_i v[p-i], 17-e))`. Backward
prediction runs from the right context towards the span start with :math:`v[p+i]` in place of
:math:`v[p-i]`. The recursion keeps the 18 bits of a multiplier operand, and the prediction of sample
*j* is :math:`\mathrm{sat}_{16}(v)`. A prediction clipped to 16 bits inside the recursion would turn the
fill of a full-scale tone over. With both sides, sample *j* of the span (0 to *L*-1) is the cross-fade

.. math::

   \delta = \lfloor 2^{17}/(L+1) \rfloor, \quad w_j = 2^{17} - (j+1)\delta, \quad
   \mathrm{out}_j = \mathrm{sat}_{16}(b_j + \mathrm{rnd}((f_j - b_j) w_j, 17))

where :math:`f_j, b_j` are the forward and backward predictions. A span with one qualifying side uses that
side's prediction alone.

Tapered zero. With :math:`R = \min(8, \lfloor L/2 \rfloor)` and the ramp
:math:`\tau_j = \mathrm{round}(2^{17} \cdot \tfrac12(1+\cos(\pi(j+1)/9)))` for *j* = 0 to 7, the first and
last *R* samples of the span become :math:`\mathrm{rnd}(x \cdot \tau_j, 17)`, where *x* is the DC-removed
sample at that position (*j* counted from each end
inwards) and the samples between them are zero.

Window, FFT and separation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window is the four-term Blackman-Harris window
:math:`\mathrm{bh}(t) = 0.35875 - 0.48829\cos 2\pi t + 0.14128\cos 4\pi t - 0.01168\cos 6\pi t`, sampled
symmetrically as :math:`w[n] = \mathrm{round}(2^{17}\, \mathrm{bh}((n+\tfrac12)/512))`, clamped to
:math:`2^{17}-1`. Here and for the twiddles, round() rounds half away from zero. No window or twiddle value
lies within :math:`5 \cdot 10^{-4}` of a tie, so any double-precision evaluation gives the same tables.

Every rounding of the window, the FFT and the separation is :math:`\mathrm{rnd_o}(v, s)`, the integer
nearest to :math:`v / 2^s` with a tie going to the odd one of its two neighbours. It equals
:math:`\mathrm{rnd}(v, s)` except when :math:`v \bmod 2^s = 2^{s-1}`, where it is
:math:`\lfloor v / 2^s \rfloor` with its lowest bit set. Its mean error is zero, whereas a tie rounded up
leaves 1/4 LSB in every halving, and the twiddles that follow spread that offset over every bin.

The windowed sample is :math:`\mathrm{rnd_o}(y[n] w[n], 17)`, 16 bits. Each FFT unit packs two channels as
:math:`z[n] = x_a[n] + j x_b[n]` (channels 0 and 1, 2 and 3, 4 and 5, 6 and 7).

The FFT is a radix-2² decimation-in-frequency transform of 512 points. For a size
:math:`M = 4Q` with inputs :math:`x_i = x[n + iQ]`, :math:`n < Q`:

.. math::

   H_{00} = (x_0+x_2)+(x_1+x_3), \; H_{01} = (x_0+x_2)-(x_1+x_3), \;
   H_{10} = (x_0-x_2)-j(x_1-x_3), \; H_{11} = (x_0-x_2)+j(x_1-x_3)

The first index of :math:`H` is :math:`k_1` and the second :math:`k_2`. :math:`H_{k_1k_2}[n]` is
multiplied by :math:`W_M^{n(k_1+2k_2)}` and transformed by a size-*Q* FFT into
:math:`X[k_1 + 2k_2 + 4k_3]`. The recursion runs 512, 128, 32, 8, and the last size 2 is one radix-2
butterfly. That is nine butterfly stages (the first operation of each pair is stage 1, 3, 5, 7, the
second is stage 2, 4, 6, 8, and the last butterfly is stage 9) and four twiddle multiplications.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - data
     - 18-bit signed real and imaginary parts
   * - stages 1 and 2
     - exact sum and difference
   * - stages 3 to 9
     - :math:`\mathrm{rnd_o}(a \pm b, 1)` on every sum and difference, which always fits 18 bits, because
       the extremes :math:`-2^{18}` and :math:`2^{18}-1` give :math:`-2^{17}` and :math:`2^{17}-1`
   * - multiplication by :math:`\pm j`
     - exact, and the sum or difference it enters is formed at full width before rounding
       (:math:`-(-2^{17})` does not fit 18 bits)
   * - twiddles
     - :math:`W = \mathrm{round}(2^{17} e^{-j 2\pi e/512})`, each part clamped to :math:`\pm(2^{17}-1)`
   * - twiddle product
     - real :math:`\mathrm{sat}_{18}(\mathrm{rnd_o}(a_r w_r - a_i w_i, 17))`, imaginary
       :math:`\mathrm{sat}_{18}(\mathrm{rnd_o}(a_r w_i + a_i w_r, 17))`, on every sample, also where the
       exponent is zero and :math:`W = 2^{17}-1`

A twiddle :math:`W_M^{e}` is :math:`W_{512}^{e \cdot 512/M}`. The result is
:math:`Z[k] = \mathrm{DFT}(z)[k] / 2^7` up to rounding. Separation and notch give, for bins
*k* = 0 to 255 with :math:`k' = (512-k) \bmod 512`:

.. list-table::
   :header-rows: 1

   * - Output
     - Real part
     - Imaginary part
   * - :math:`X_a[k]`
     - :math:`\mathrm{sat}_{16}(\mathrm{rnd_o}(Z_r[k] + Z_r[k'], 1))`
     - :math:`\mathrm{sat}_{16}(\mathrm{rnd_o}(Z_i[k] - Z_i[k'], 1))`
   * - :math:`X_b[k]`
     - :math:`\mathrm{sat}_{16}(\mathrm{rnd_o}(Z_i[k] + Z_i[k'], 1))`
     - :math:`\mathrm{sat}_{16}(\mathrm{rnd_o}(Z_r[k'] - Z_r[k], 1))`

Bins below the notch count (``FFT_CONFIG``) are zero in both parts.

With ``FFT_CONFIG`` bit 4 set in the chirp's settings set, each part of a notched bin *x* of chirp *n* is
then sent as :math:`\mathrm{rnd_o}(x_n - x_{n-1}, 1)`, where :math:`x_{n-1}` is the same part of the same bin
and channel in chirp *n* − 1 of the same frame, or as zero when chirp *n* has no reference. The reference rule,
the metadata fields and the derived clutter suppression are in the section on the two-pulse canceller of
the range FFT unit. With the bit clear the output is that of the table above.

Internal streams
----------------

All internal streams in proc are defined in ``rtl/rim_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Rule
   * - aligner to detectors
     - ``sample_valid``, ``sample_first``, ``sample_data[8]`` (16-bit), ``tick``, ``tick_info``
     - 512 samples per tick, one every 4 or 5 cycles, ``sample_first`` and ``tick`` with sample 0
   * - aligner to detectors
     - ``window_flags_valid``, ``window_flags`` (16-bit)
     - one strobe per tick, 64 cycles after sample 511, with the capture events of the window
   * - detector to engine
     - ``clean_valid``, ``clean_data`` (16-bit), ``span_valid``, ``span_list``
     - 512 clean samples per tick in order, then one ``span_valid`` strobe with the span list and the
       chirp's tick record, before :math:`T_k + 3{,}200`
   * - engine to FFT unit
     - ``read_address`` (9-bit), ``read_data`` (16-bit, 2 cycles later), ``chirp_status``
     - the FFT read buffer holds the chirp repaired in the previous period, and ``chirp_status`` is
       stable from the tick until the next tick
   * - FFT unit to frame buffer
     - asynchronous FIFO, 36-bit words ``{tag[3:0], data[31:0]}``
     - one row per channel and chirp: one header word, 8 metadata words, 256 bin words
   * - frame buffer to streamer
     - asynchronous FIFO, 36-bit words ``{tag[3:0], data[31:0]}``
     - one packet per row: one header word, 8 metadata words, 256 bin words

Tags on the 36-bit crossing words: ``4'b1000`` start of row (data ``{frame[15:0], chirp[7:0],
5'b0, channel[2:0]}``), ``4'b0100`` metadata word, ``4'b0010`` bin word, ``4'b0001`` last bin word of the
row. A consumer leaving reset discards words up to the next start of row.

Unit details
------------

.. include:: spec/capture.rst
.. include:: spec/detector.rst
.. include:: spec/burg.rst
.. include:: spec/fft.rst
.. include:: spec/frame_buffer.rst
.. include:: spec/streamer.rst
.. include:: spec/registers.rst
.. include:: spec/quality.rst
