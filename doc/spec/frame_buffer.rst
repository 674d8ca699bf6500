Frame buffer
~~~~~~~~~~~~

``frame_buffer`` runs in mem (100 MHz). It takes the rows of both FFT units from their crossing FIFOs,
keeps two frames in a 4M × 32 SDR SDRAM, and reads every stored row out again as one packet towards the
streamer. Each unit's rows pass through a staging memory in block RAM, where a row becomes visible to the
writer only once its last word has arrived in order. The writer decides, from the first row of each frame,
whether the frame is stored or dropped, and stores the metadata and the bins of every row in two SDRAM
transfers. The reader takes whole buffers in turn, checks which rows of a chirp are present, and builds
each packet in a packet queue in front of the mem to tx crossing. One SDRAM controller serves all
transfers in burst length 8 with auto precharge, and the SDRAM pins leave and enter through the I/O cell
registers.

.. list-table:: Structure
   :header-rows: 1

   * - Block
     - Function
   * - ``fb_row_mover`` (two)
     - start mark discipline, row check, staging memory of 1,024 words, queue of complete rows
   * - ``fb_writer``
     - frame decisions, drop counter, metadata and bin transfers of each row
   * - ``fb_reader``
     - buffer readout chirp by chirp, row validity, packet headers and the fields only mem knows
   * - ``fb_packet_queue``
     - 512 words towards the crossing, drops the rest of a packet cut by a tx reset
   * - ``sdram_controller``
     - initialization, refresh, bank timing, one transfer running and one waiting
   * - ``sdram_phy``
     - command and data pipeline, ODDRX1F and IDDRX1F on every SDRAM pin

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``reset``
     - in
     - mem clock and reset, asserted asynchronously and released synchronously
   * - ``clk_sdram``
     - in
     - copy of the mem clock 216° (6.0 ns) later, drives only the ODDRX1F of ``sdram_clk``
   * - ``stream_enable``
     - in
     - ``CONTROL`` bit 1 as a mem copy, sampled when a frame opens and at every packet boundary
   * - ``ended_valid[2]``, ``ended_frame[2][15:0]``, ``ended_chirp[2][7:0]``
     - in
     - frame number and last active chirp of the two frames whose active part ended last in proc, entry
       0 the newer, as a mem copy. An entry is valid once its frame has ended after the proc reset.
   * - ``row_word[2]``, ``row_valid[2]``, ``row_read[2]``
     - in, in, out
     - read side of the two proc to mem FIFOs, a word moves when ``row_valid`` and ``row_read`` are high
       at a clock edge. ``row_read`` is low during reset.
   * - ``row_source_reset[2]``
     - in
     - the write-side reset of each proc to mem FIFO, sampled by two mem flops. It is high from the
       proc reset until its release has reached mem (see Proc reset and frame numbers).
   * - ``packet_word[35:0]``, ``packet_write``, ``packet_ready``
     - out, out, in
     - write side of the mem to tx crossing, a word moves when ``packet_write`` and ``packet_ready`` are
       high at a clock edge
   * - ``packet_peer_reset``
     - in
     - the tx reset as seen in mem (``mem_peer_reset`` of the streamer)
   * - ``frames_dropped[15:0]``
     - out
     - frames dropped since the mem reset, saturating
   * - ``buffer_state[3:0]``
     - out
     - buffer B in bits 3 and 2, buffer A in bits 1 and 0: 0 free, 1 writing, 2 full, 3 reading
   * - ``sdram_*``
     - out, inout
     - SDRAM pins of the interface section

Parameters are ``POWER_UP_CYCLES`` (20,000) and ``IO_CELLS`` (1). ``POWER_UP_CYCLES`` is the power-up wait
in cycles of a nominal 100 MHz clock, which the controller lengthens as described under Controller.
``IO_CELLS`` = 0 replaces the I/O cell registers by fabric registers of the same latency and removes the
tristate, for timing the unit out of context only.

SDRAM layout
^^^^^^^^^^^^

One SDRAM row of 256 columns holds exactly the bins of one channel of one chirp. Channels rotate over the
four banks, so consecutive rows of a unit fall into different banks. The metadata of the eight rows of a
chirp is kept together, 64 words in one row, so that the reader fetches it in one transfer.

.. list-table::
   :header-rows: 1

   * - Area
     - Bank
     - Row
     - Column
   * - bins of buffer *b*, chirp *c*, channel *k*
     - *k* [1:0]
     - 256 *b* + 2 *c* + *k* [2] (0 to 511)
     - bin 0 to 255
   * - metadata word *w* of the same row
     - *c* [1:0]
     - 512 + 8 *b* + *c* [6:4] (512 to 527)
     - {*c* [3:2], *k*, *w*}

Metadata word 7 is zero on the crossing and is stored as a marker ``{allocation[15:0], chirp[7:0],
5'b0, channel[2:0]}``. The allocation number counts the buffers handed to the writer. It starts at 1,
skips 0, and has no reset, so it does not repeat within 65,535 frames, even across resets of mem. The
metadata area is written with zeros once after power-up, before the first frame is stored (64 transfers of
256 words, about 17,000 cycles). A row of a buffer is present when its marker matches the buffer's
allocation number, chirp and channel. The reader writes zero in place of the marker.

Rows 528 to 4,095 of every bank are unused.

Controller
^^^^^^^^^^

The controller works on transfers. A transfer is one SDRAM row, a first column and 1 to 32 bursts of 8
words. It is opened by ACTIVE, its bursts follow every 8 cycles without a gap, and its last READ or WRITE
carries auto precharge. While one transfer runs, the next one is accepted and its bank is opened as soon
as that bank is precharged, unless it is the bank in use or a refresh is due, so transfers in different
banks follow each other without idle data cycles.

.. list-table:: SDRAM timing used (figures are board assumptions for the part)
   :header-rows: 1

   * - Figure
     - Part (assumed)
     - Needed at 9.998 ns
     - Controller
   * - tRCD, ACTIVE to READ or WRITE
     - 18 ns
     - 2
     - 2
   * - tRP, PRECHARGE to ACTIVE
     - 18 ns
     - 2
     - 2
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns
     - 5
     - met by every transfer, the shortest precharges 11 cycles after ACTIVE
   * - tRC, ACTIVE to ACTIVE in one bank
     - 60 ns
     - 7
     - met, at least 13 cycles
   * - tRRD, ACTIVE to ACTIVE in two banks
     - 12 ns
     - 2
     - 2
   * - tWR, last write word to precharge
     - 2 cycles
     - 2
     - 2, then tRP, so a bank opens again 11 cycles after its last WRITE
   * - tMRD, LOAD MODE to the next command
     - 2 cycles
     - 2
     - 2
   * - tRFC, REFRESH to the next command
     - 60 ns
     - 7
     - 7
   * - refresh
     - 4,096 per 64 ms (15.625 µs)
     - at most 1,562 apart at 10.002 ns
     - one every 960 cycles, at most 1,494 apart
   * - CAS latency
     - 3
     - 3
     - 3, burst length 8, sequential, mode word 0x033
   * - power-up wait
     - 200 µs
     - 20,004
     - 20,005 cycles of NOP with CKE high

The mem clock comes from the 25 MHz reference and can be up to 200 ppm fast, so every minimum that the
part gives in ns is converted into cycles at the shortest period, 10 ns / 1.0002 = 9.998 ns, and rounded
up. A figure of exactly six periods at 100 MHz, such as a tRFC of 60 ns, therefore takes seven cycles.
Figures given in cycles need no margin. The refresh interval is a maximum and is checked at the longest
period, 10.002 ns. ``sdram_controller`` derives its counts from the ns figures in this way, and its
elaboration fails if the transfer shape no longer covers tRAS and tRC or the refresh bound exceeds
15.625 µs. ``POWER_UP_CYCLES`` is lengthened by 1/4096, rounded up, to 20,005 cycles.

A read and a write are at least one idle cycle apart on DQ: a WRITE follows a READ by 12 cycles or more
(CAS latency plus the burst plus one). DQM is high until the mode register is loaded and low afterwards,
and a reset of mem forces it high, so the rest of a write burst cut by the reset is masked.

After power-up the controller waits 20,005 cycles, precharges all banks, issues 8 refreshes and loads the
mode register. A register without reset remembers that the power-up wait has been done. A later reset of
mem waits only 16 cycles, enough for a burst still running in the SDRAM, and then repeats the precharge,
the refreshes and the mode load, so that it runs again 78 cycles after the reset.

A refresh becomes due every 960 cycles. From then on no new transfer is accepted and no bank is opened,
and the refresh is issued once all banks are precharged. It waits at most for the running transfer and for
a waiting transfer whose bank was already open, 2 × (256 + 11) cycles, so refreshes are never more than
1,494 cycles (14.94 µs with the reference 200 ppm slow) apart.

Arbitration
^^^^^^^^^^^

The metadata clear after power-up comes first, then the writer, then the reader. A new transfer is taken
only when no transfer is waiting, so a write waits at most for one read transfer, and read transfers are
never longer than one SDRAM row.

.. list-table:: Transfers
   :header-rows: 1

   * - Transfer
     - Bursts
     - Source or destination
   * - metadata of one row, write
     - 1
     - staging words 1 to 8 of the row, word 7 replaced by the marker
   * - bins of one row, write
     - 32
     - staging words 9 to 264
   * - metadata of one chirp, read
     - 8
     - reader's 64-word metadata store
   * - bins of one packet, read
     - 32
     - packet queue, ``TAG_BIN`` and ``TAG_LAST`` on the last
   * - clear after power-up, write
     - 32
     - zeros

The writer sends the two transfers of a row and takes the next row once the last bin word has left
staging, about 280 cycles per row.

Ownership protocol
^^^^^^^^^^^^^^^^^^

Each buffer is free, writing, full or reading. The writer owns the buffer it writes, the reader the buffer
it reads, and both hand buffers on in a fixed alternation (A, B, A, …). The writer may take its next buffer
only when it is free, and it marks a buffer full when the frame closes. The reader takes its next buffer
only when it is full, and frees it after the last packet of the last chirp has entered the packet queue.
No acknowledgement from tx is needed, because the words of a packet have left the SDRAM once they are in
the queue.

The writer looks at one complete row at a time, taking the two units in turn.

.. list-table:: Writer decisions
   :header-rows: 1

   * - Row
     - Condition
     - Action
   * - any row, no frame open
     - ``stream_enable`` low
     - the frame opens as skipped, its rows are discarded and not counted
   * -
     - SDRAM ready, next buffer free
     - the frame opens as stored, the buffer turns writing with the next allocation number
   * -
     - SDRAM not ready, or next buffer not free
     - the frame opens as dropped, ``frames_dropped`` counts one, its rows are discarded
   * - row of the open frame
     - frame stored, chirp not above the last chirp
     - metadata and bins are written
   * -
     - otherwise
     - discarded
   * - row of another frame
     - the unit has delivered no row of the open frame, and the open frame is 1 to 15 frames later
     - discarded, a late row of a unit that lags
   * -
     - otherwise
     - the unit waits with the row, the open frame is over for it

The last chirp of the open frame is 127 until an entry of ``ended_frame`` names the frame, and then the
chirp of that entry. Each capture side takes ``FRAME_CONFIG`` at its own frame start, but the first row of
a frame reaches mem about 140 µs after the frame's first tick, so a count sampled when the frame opens can
already belong to the next frame. The ticks carry the capture's decision. The top level therefore ends a
frame at its first idle tick, or at an active tick of a newer frame, and the entry reaches mem a chirp
period before the rows of that chirp. Two entries are kept, because with one active chirp in a period of
two the next frame ends about 10 µs after a frame's first row reaches mem.

The open frame closes when the eight rows of its last chirp have been handled, when both units wait, when
the writer has been idle for 8,192 cycles (82 µs) with a frame open, or once a proc reset has cut it and no
row from before the reset is left to join it (see below). A stored frame then turns full
and keeps the last chirp for the reader.
The idle time-out ends a frame whose last chirp lost rows, to a reset or to a side fault, so that it is
read out at once and not when the next frame begins. It must not end a frame early, so it exceeds the
longest gap between two rows of one frame, a chirp period (5,001 cycles at the slowest reference) plus one
row write (280 cycles), and no row of a frame reaches the writer after the time-out has closed it. A frame
is stored or dropped whole at its first row, and a buffer that becomes free in the middle of a dropped
frame is kept for the next one.

The SDRAM is ready once the controller runs and the metadata clear is done, 361 µs after the end of the
mem reset at power-up and shortly after a later reset of mem (see Controller). The row movers take words
from the first cycle after the reset all the same, and the writer decides and discards rows at its usual
pace, so the row FIFOs keep draining and no FFT unit overruns. Every frame whose first row reaches the
writer before the SDRAM is ready is dropped whole and counted, and storing starts with the first frame that
opens afterwards, which carries flag 8. The FFT units deliver rows from about 260 µs after power-up, so the
first frame is dropped if streaming is already enabled by then. After a later reset of mem the first
complete row needs at least 265 cycles, longer than the restart, so no frame is dropped there.

The reader handles a full buffer chirp by chirp. It reads the chirp's 64 metadata words, finds the rows
present, and for each present row waits until the packet queue has 265 free words, writes the start word
and the 8 metadata words, and reads the 256 bins into the queue. A chirp without any present row costs
only the metadata read. ``stream_enable`` low frees a full buffer unread and ends a readout at the next
packet boundary.

.. list-table:: Fields filled in at readout
   :header-rows: 1

   * - Field
     - Value
   * - metadata word 2 bit 24, flag 8
     - one or more frames were dropped between the allocation of this buffer and the one before
   * - metadata word 2 bit 26, flag 10
     - fewer than eight rows of the chirp are present, or an earlier packet of the chirp was cut by a tx
       reset
   * - metadata word 4 bits 31 to 16
     - ``frames_dropped`` when the packet is built
   * - metadata word 7
     - zero

Model check
^^^^^^^^^^^

``model/murphi/frame_buffer.m`` checks the protocol at the smallest size where requests collide: two
buffers, two units with one channel each, frames of two chirps, rows and packets of two words, a proc to
mem FIFO of one word per unit, a mem to tx FIFO of two words and one tx packet buffer. Four frames are
produced, the last one standing for the rest of an endless acquisition. A reset of proc, of mem or of tx
(one in a run) and one link loss can happen at any point before that last frame, and the SDRAM becomes
ready at any point after power-up and after a reset of mem. After a proc reset production resumes at the
next frame start with frame number 0, and every word carries both the number the hardware sees and the
frame's identity, on which the checks are made. The notice of the reset reaches mem in a step of its own,
after the FIFOs are cleared and before any new word. A word that a consumer state does not expect
is an error. The checks are ownership (no write to a buffer the writer does not own, no read of one the
reader does not own, no row stored before the SDRAM is ready, no drop while the SDRAM is ready and a
buffer is free, no frame split over two allocations, no row joining a frame it does not belong to, no
row of a later frame discarded as late), data (no row or packet mixed with another row's
words, no row or packet cut without a reset behind it, no packet of a dropped frame), order (packets
leave strictly in frame, chirp and channel order) and deadlock freedom. Production, faults and link losses
are bounded, so every run ends, and a final state must be one where every frame is sent, dropped or lost
to a reset. ``make model`` runs ``scripts/run_murphi.sh``, which fails on any error, on a run that does not
end within its limit (1,200 s) and on a missing tool. With restarting frame numbers the model explores
103,433,921 states, in 632 s on 3 threads of a loaded machine (``runs/murphi-frame-buffer.md``).
``make model`` on every thread of the machine has not been run with this model. The model before it,
with 101,357,960 states, took 126 s there.

.. list-table:: What the model check found and decided
   :header-rows: 1

   * - Finding
     - Decision
     - Directed test
   * - A unit's complete row of frame *F* waits in staging while a proc reset (or a mem reset) moves both
       units on. The other unit's first row of *F* + 1 opens *F* + 1, and the late row of *F* was then taken
       as the start of a new frame and waited for ever.
     - A row of a frame 1 to 15 frames before the open one, from a unit that has not yet delivered a row
       of the open frame, is discarded.
     - ``ce_late_row_of_earlier_frame``
   * - A frame whose last chirp lost a row cannot close by count. It closes only when both units deliver
       rows of the next frame, so it is read out one frame period late.
     - The writer's idle time-out also closes it. The model lets the time-out fire once no row of the open
       frame is left to come, which the time-out's length guarantees. A time-out allowed at any moment
       splits a frame over two allocations (found in 8,038 states).
     - ``last_chirp_row_cut``, ``last_chirp_unit_silent``
   * - A proc reset restarts the frame numbers, so a row of the new frame 0 joins a frame 0 that is still
       open (found in 21,204 states). With a first fix, which let only rows staged before the reset join
       the open frame, a stale row met a frame that a row after the reset had just opened with the same
       number, and joined it (10,818 states).
     - The notice of a proc reset marks the staged rows stale. Stale rows are taken first, a frame open
       at the reset takes only stale rows and closes once none is left, and no other frame takes one.
     - ``proc_reset_open_frame``
   * - After a mem reset a unit keeps sending the rest of its row, and a row whose start word reached mem
       can be cut by the next start word.
     - A start word inside a row abandons that row, and a consumer leaving reset discards words up to the
       next start word.
     - ``ce_start_inside_row``
   * - The buffers can be handed on in a fixed alternation without an unnecessary drop, and ownership can
       end when the packet words leave the SDRAM.
     - Alternation, and no acknowledgement from tx.
     - ``link_down_drops``

The model leaves out the SDRAM timing and addressing, the allocation numbers (a row slot is simply marked
empty when its buffer is allocated), ``stream_enable``, configuration changes, the status outputs,
more than one fault in a run, and FIFOs, staging and tx buffering deeper than stated. The two units'
notices of a proc reset are one event in the model, and the RTL takes either of them.

Proc reset and frame numbers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A proc reset restarts the frame numbers at 0, so a new frame can carry the number of the frame that is
open in mem. The writer therefore keeps the rows from before and after every proc reset apart, with
these rules.

* Each row mover marks as stale the complete rows in its staging queue while ``row_source_reset`` is
  high. The notice lasts until the reset's release has reached mem, and no row sent after the reset can
  be complete before then, so exactly the rows from before the reset are stale.
* The writer takes stale rows before any other row, from either unit.
* A frame open at the reset, or opened by a stale row, is cut. Only stale rows may join a cut frame, by
  the rules of the decision table, and a row that is not stale counts as a row of another frame for
  which the unit waits. Only rows that are not stale may join a frame that is not cut.
* A cut frame closes as soon as the notice has ended and neither unit holds a stale row that could
  still join it. Its last chirp is no longer taken from ``ended_frame``.

The frame open at a proc reset therefore closes within a few row writes of the reset, and not at the
idle time-out. A proc reset also stops the stream (``CONTROL`` returns to its reset value), so a stored
cut frame is normally freed unread. Rows of the frames after the reset reach mem 140 µs or more after it.

Start marks and resets
^^^^^^^^^^^^^^^^^^^^^^

A row mover discards words up to the next start word after its own reset and after a row it had to
abandon. A start word always opens a new row, and the staging write pointer returns to the start of a row
cut short, so a cut row is never stored. A row that arrives complete but out of tag order or length is
discarded the same way. The packet queue keeps whole packets only and starts each with a start word.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect on the frame buffer
   * - proc
     - The row FIFOs are cleared. A row cut in staging is abandoned at the next start word. The missing
       rows make their chirp's other packets carry flag 10. The open frame is cut and closes as described
       under Proc reset and frame numbers.
   * - mem
     - Buffers turn free, the open frame, the stored frames and the drop counter are lost, and the SDRAM
       is initialized again. Units keep sending the rest of their row, which is discarded. The next row
       opens a new frame with a new allocation number, so rows stored before the reset never look
       present. tx abandons a packet cut by the reset at the next start word.
   * - tx
     - While ``packet_peer_reset`` is high no word is offered. If a packet was partly taken, the rest of
       it is dropped from the packet queue up to the next start word, and later packets of the same chirp
       carry flag 10. Whole packets in the queue are kept. Packets already in tx are lost without a flag.

No port takes a word while mem is in reset. A word offered in the first cycle after a reset is taken when
the crossing leaves its hold, 7 proc cycles after a proc reset and 9 mem cycles after a mem reset in the
testbench.

Bandwidth
^^^^^^^^^

.. list-table:: Demand during the chirps of a frame
   :header-rows: 1

   * - Demand
     - MB/s
   * - bins written, 8 rows of 1 KiB per 50 µs
     - 163.8
   * - metadata written, 8 × 32 B per 50 µs
     - 5.1
   * - readout, 1,024 packets of 1,060 B and their metadata reads per 40 ms
     - 27.0
   * - total
     - 196.0
   * - usable, 32 bits at 100 MHz at 70 %
     - 280

In controller time, a chirp period of 5,000 cycles holds 8 row writes of about 280 cycles, 1.3 packet reads
of about 290 cycles with their share of the metadata read, and 5.2 refreshes of about 17 cycles, 2,700
cycles or 54 %. The testbench measures 49.3 % of the data bus cycles (197 MB/s) and 50.7 % of the cycles
with a bank open or precharging over the chirps of a steady state in which the readout of the previous
frame runs at 39 µs per packet.

Buffer depths
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Buffer
     - Depth
     - Reason
   * - staging, per unit
     - 1,024 × 32 (2 EBR)
     - A complete row of 265 words may wait while the SDRAM writes the other unit's row (280 cycles),
       finishes one read transfer (at most 270) and one refresh (at most 20). A unit sends at most 0.9
       words per mem cycle, so 265 + 0.9 × 570 = 778 words must fit.
   * - complete rows per unit
     - 4
     - at most three complete rows fit in 1,024 words
   * - packet queue
     - 512 × 36 (1 EBR)
     - the packet going out and the next whole packet of 265 words
   * - metadata store
     - 64 × 32
     - the eight rows of one chirp
   * - proc to mem FIFO, mem to tx crossing
     - 512 and 16 words
     - set at the top level and in the streamer

SDRAM interface timing
^^^^^^^^^^^^^^^^^^^^^^

Commands, address, DQM and write data leave from ODDRX1F registers with both data inputs equal, clocked
by ``clk``, and ``sdram_clk`` leaves from an ODDRX1F with D0 = 1 and D1 = 0 on ``clk_sdram``, so all
outputs share one output path. Read data enters through IDDRX1F (rising-edge output Q0) on ``clk``. The
output enable of DQ comes from a fabric register, because the I/O cell has no SDR tristate register, and
it changes only in the idle cycle between a read and a write. nextpnr-ecp5 packs the registers of all
56 SDRAM pins into their I/O cells (each DQ pin in mode ``IDDRX1_ODDRX1``) and packs no plain fabric
flip-flop there, so the primitives are written out.

The figures below are the design-time budget. The budget of the routed image, with nextpnr's pad
delays and the speed grade figures in place of some of the assumptions here, is in the external
interface timing document (``doc/io_timing.rst``), filled by ``scripts/io_timing.py`` on the
committed seed of a release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - T, period of ``clk``
     - 10.0 ns
     -
   * - d, delay of ``clk_sdram`` after ``clk``
     - 6.0 ns
     - clock plan
   * - s, skew between SDRAM outputs at the SDRAM
     - 0.5 ns
     - assumed
   * - tIS, tIH of the SDRAM
     - 1.5, 0.8 ns
     - assumed
   * - tAC at CAS latency 3, tOH of the SDRAM
     - 5.4, 2.5 ns
     - assumed
   * - tSU, tH of the I/O input register
     - 1.0, 1.0 ns
     - assumed
   * - u, clock-to-pad plus both board flights less the clock insertion at the input register
     - 3 to 6 ns
     - assumed

A command launched at edge *L* reaches the SDRAM with a setup of d − s = 5.5 ns (4.0 ns over tIS) and a
hold of T − d − s = 3.5 ns (2.7 ns over tIH). The SDRAM samples a READ at *L* + d and drives word *i*
from *L* + d + (2 + *i*) T + tAC + u until *L* + d + (3 + *i*) T + tOH + u. The input register takes word
*i* at edge *L* + (4 + *i*) T, with a setup margin of 7.6 − u and a hold margin of u − 2.5 ns, so every
u from 2.5 to 7.6 ns is accepted. With the primitive models of the testbench, a read beat reaches
``read_word`` 9 cycles after the controller's READ decision (``READ_DELAY``), and the testbench board has
u = 3.0 ns and drives a wrong word outside the valid window, so a capture on another edge fails the data
checks. ``READ_DELAY`` must be set again if the silicon latency of ODDRX1F or IDDRX1F differs from the
models.

Verification
^^^^^^^^^^^^

``make -C tb/frame_buffer`` lints the unit and the testbench and runs ``tb_frame_buffer`` three times, with
every clock at its nominal rate, 200 ppm fast and 200 ppm slow (``+reference_ppm``). Both proc FIFOs are
fed at the full rate (four rows per unit 1,700 cycles after every tick, frames of 4 active chirps, each
frame's end reported with its last active tick), tx
takes words with random back-pressure and paces packets, and ``tb/models/sdram_model.sv`` stores the data
and fails on any violation of the command protocol, the figures above in ns, the refresh interval, the
initialization sequence and bank state. Every complete packet is checked word by word, in order.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``power_up_rows``
     - rows offered from the first proc cycle after reset, the first frame absent, no overrun
   * - ``power_up_frame_before_ready``
     - a frame whose first row arrives about 20 µs before the SDRAM is ready is absent, both frames counted,
       the next frame whole with flag 8 on every packet, the one after it whole without
   * - ``sdram_power_up_wait``
     - at least 200 µs from the end of the mem reset to the first SDRAM command
   * - ``steady_state``
     - three frames whole, no flags, no drop, no overrun, occupancy printed
   * - ``link_down_drops``
     - tx stops for five frames, every frame whole or absent, the absent ones counted, flag 8 on the next
       stored frame
   * - ``proc_reset_mid_row``
     - a row cut by a proc reset is missing, its chirp flagged, a row offered in the first cycle after the
       reset arrives, the next frame whole. The bench keeps its frame numbers over the reset, so the rows
       after it leave from a second buffer with the same number, which the order check accepts once.
   * - ``proc_reset_open_frame``
     - two chirps of a frame stored, a proc reset while the frame is open and the writer idle, and the
       same frame number again from the first cycle after the reset, well before the idle time-out.
       The 16 packets from before the reset leave as one frame and the 32 after it as another.
   * - ``mem_reset_mid_traffic``
     - a mem reset while rows are written and packets read, the two next frames whole
   * - ``tx_reset_mid_packet``
     - a tx reset in the middle of a packet, a word taken in the first cycle after it, the next frame whole
   * - ``stream_disabled``
     - a frame that opens with ``stream_enable`` low is neither sent nor counted, the next frame whole
   * - ``ce_start_inside_row``, ``ce_late_row_of_earlier_frame``
     - the model's findings above
   * - ``last_chirp_row_cut``, ``last_chirp_unit_silent``
     - a frame whose last chirp lost one row, or all four rows of one unit, is read out within 500 µs with
       no row of the next frame, its incomplete chirp with flag 10, and the next frame whole
   * - ``buffers_released``, ``sdram_protocol``, ``whole_packets_in_order``
     - both buffers free at the end, no SDRAM violation, no data or order error in any packet

Resources
^^^^^^^^^

The unit alone (``synth_ecp5 -nowidelut``, nextpnr ``--out-of-context`` with ``IO_CELLS`` = 0) reaches
149 to 156 MHz on four seeds against a target of 135 MHz.

.. list-table::
   :header-rows: 1

   * - Resource
     - Count
   * - LUT4
     - 1,162
   * - CCU2C
     - 177
   * - TRELLIS_COMB after packing
     - 1,834
   * - TRELLIS_DPR16X4
     - 30
   * - FF
     - 1,349
   * - DP16KD
     - 6
   * - I/O cell registers (``IO_CELLS`` = 1)
     - 56 SIOLOGIC
