# Reset-domain check and RX_ER on the preamble, on the current RTL

Both checks were written from the specification and run on the RTL of b33fece, before any mend.
Both fail there, as they must.

## Peer resets in a running domain

Every crossing learns of the other side's reset through a `reset_sync` of its own, which asserts at
once. Its output then clears the crossing's output flops (the row FIFO's `write_ready`, a FIFO's
`read_valid`, a handshake's `destination_valid`) through their asynchronous resets, at a point of the
consumer's clock period unrelated to that clock, while the consumer's own domain keeps running. The
unreset flops that sample such an output can disagree on the edge where it falls. In the row FIFO
case that leaves `credits` one low in the FFT unit's output buffer and stops its drain for good.
nextpnr does not time reset assertion and a zero-delay simulation cannot place the edge, so nothing
in the flow saw it.

`scripts/check_reset_domains.py` lists each flop whose asynchronous clear or preset is reached from
a flop of another domain and whose output reaches, through logic, a flop of its own domain without
an asynchronous reset from that peer (doc/clocks_resets.rst, Reset assertion). It was run on
`build/synth/shelter_rim_top.json` from `make synth` (Yosys 0.69+post, 53,181 flops, 58 s):

```
53181 flops in 8 clock domains: adc_left_clk, adc_right_clk, clk_mem, clk_proc, clk_sdram, clk_tx, clk_tx90, rgmii_rxc
clk_proc: g_unit[0].u_row_fifo.write_enable_LUT4_Z_D[1] (cdc_async_fifo.sv:73) cleared from clk_mem (g_unit[0].u_row_fifo.read_hold_LUT4_Z_C[0] (reset_sync.sv:9), mem_reset (reset_sync.sv:9)), reaches 51 unreset: g_unit[0].u_fft.output_buffer.canceller.in_valid_TRELLIS_FF_DI_Q[1] (fft_output_buffer.sv:317), ...
clk_proc: word_valid[0] (cdc_async_fifo.sv:106) cleared from adc_left_clk (adc_left_reset (reset_sync.sv:9)), reaches 419 unreset: u_aligner.entry[0][0], u_aligner.entry[0][100], u_aligner.entry[0][101], u_aligner.entry[0][102], ...
clk_tx: tx_settings_valid_TRELLIS_FF_DI_Q[3] (cdc_async_fifo.sv:106) cleared from rgmii_rxc (rx_reset (reset_sync.sv:9)), reaches 100 unreset: tx_settings_valid_TRELLIS_FF_DI_Q[1] (eth_tx_frame.sv:77), ...
clk_mem: g_unit[0].u_row_fifo.fetch_LUT4_D_Z_TRELLIS_FF_CE_Q[0] (cdc_async_fifo.sv:106) cleared from clk_proc (unit_resets[0] (shelter_rim_top.sv:571)), reaches 73 unreset: u_frame_buffer.g_stream[0].mover.commit_LUT4_Z_C_LUT4_C_Z[0], ...
clk_mem: u_streamer.core.tx_reset_in_mem.stages_TRELLIS_FF_DI_Q[1] (reset_sync.sv:9) cleared from clk_tx (tx_reset (reset_sync.sv:9)), reaches 112 unreset: packet_word[0] (fb_packet_queue.sv:58), ...
domain adc_left_clk: 6 flops listed: FAIL
domain adc_right_clk: 6 flops listed: FAIL
domain clk_mem: 12 flops listed: FAIL
domain clk_proc: 79 flops listed: FAIL
domain clk_sdram: 0 flops listed: pass
domain clk_tx: 34 flops listed: FAIL
domain clk_tx90: 0 flops listed: pass
domain rgmii_rxc: 9 flops listed: FAIL
2 passed, 6 failed
```

The four lines above the last two are the crossings of the defect: the row FIFO's write side on a
mem reset (its 51 unreset flops are 15 flops of the output buffer's pointer, count, `head_valid` and
`credits` block and the 36 bits of `row_word`), the capture FIFO's read side on an ADC side reset
(into the aligner's entries), the ARP request FIFO's read side on an rx reset (into the framer) and
the row FIFO's read side on a proc reset (into the row mover). The right side and unit 1 show the
same lines. The check also lists `mem_peer_reset` (the tx reset seen in mem, sampled by the packet
loader) and both ends of every request and acknowledge pair. The 146 listed flops, by the instance
that names their output:

| instance | module | domain | peer | flops listed | unreset flops reached |
|---|---|---|---|---|---|
| `g_unit[0].u_row_fifo` | cdc_async_fifo | clk_mem | clk_proc | 1 | 73 |
| `g_unit[0].u_row_fifo` | cdc_async_fifo | clk_proc | clk_mem | 1 | 51 |
| `g_unit[1].u_row_fifo` | cdc_async_fifo | clk_mem | clk_proc | 1 | 73 |
| `g_unit[1].u_row_fifo` | cdc_async_fifo | clk_proc | clk_mem | 1 | 51 |
| `top` | cdc_async_fifo | clk_tx | rgmii_rxc | 1 | 100 |
| `u_arp_replies_sync.u_handshake` | cdc_handshake | clk_proc | clk_tx | 3 | 64 |
| `u_arp_replies_sync.u_handshake` | cdc_handshake | clk_tx | clk_proc | 3 | 96 |
| `u_buffer_state_sync.u_handshake` | cdc_handshake | clk_mem | clk_proc | 3 | 20 |
| `u_buffer_state_sync.u_handshake` | cdc_handshake | clk_proc | clk_mem | 3 | 8 |
| `u_capture_left.load_transfer` | cdc_handshake | adc_left_clk | clk_proc | 3 | 73 |
| `u_capture_left.load_transfer` | cdc_handshake | clk_proc | adc_left_clk | 3 | 39 |
| `u_capture_left.words` | cdc_async_fifo | clk_proc | adc_left_clk | 15 | 524 |
| `u_capture_right.load_transfer` | cdc_handshake | adc_right_clk | clk_proc | 3 | 73 |
| `u_capture_right.load_transfer` | cdc_handshake | clk_proc | adc_right_clk | 3 | 39 |
| `u_capture_right.words` | cdc_async_fifo | clk_proc | adc_right_clk | 15 | 524 |
| `u_frames_dropped_sync.u_handshake` | cdc_handshake | clk_mem | clk_proc | 2 | 16 |
| `u_frames_dropped_sync.u_handshake` | cdc_handshake | clk_proc | clk_mem | 3 | 32 |
| `u_mem_frame_ends` | cdc_handshake | clk_proc | clk_mem | 1 | 52 |
| `u_mem_frame_ends.transfer` | cdc_handshake | clk_mem | clk_proc | 3 | 105 |
| `u_mem_frame_ends.transfer` | cdc_handshake | clk_proc | clk_mem | 2 | 52 |
| `u_mem_frame_ends.transfer.source_sees_destination` | reset_sync | clk_proc | clk_mem | 1 | 1 |
| `u_packets_discarded_sync.u_handshake` | cdc_handshake | clk_proc | clk_tx | 3 | 64 |
| `u_packets_discarded_sync.u_handshake` | cdc_handshake | clk_tx | clk_proc | 2 | 32 |
| `u_packets_sent_sync.u_handshake` | cdc_handshake | clk_proc | clk_tx | 3 | 64 |
| `u_packets_sent_sync.u_handshake` | cdc_handshake | clk_tx | clk_proc | 2 | 32 |
| `u_registers.adc_left_copy.transfer` | cdc_handshake | adc_left_clk | clk_proc | 3 | 110 |
| `u_registers.adc_left_copy.transfer` | cdc_handshake | clk_proc | adc_left_clk | 3 | 63 |
| `u_registers.adc_left_copy.transfer.source_sees_destination` | reset_sync | clk_proc | adc_left_clk | 1 | 2 |
| `u_registers.adc_right_copy.transfer` | cdc_handshake | adc_right_clk | clk_proc | 3 | 110 |
| `u_registers.adc_right_copy.transfer` | cdc_handshake | clk_proc | adc_right_clk | 3 | 63 |
| `u_registers.adc_right_copy.transfer.source_sees_destination` | reset_sync | clk_proc | adc_right_clk | 1 | 2 |
| `u_registers.rx_copy.transfer` | cdc_async_fifo | rgmii_rxc | clk_tx | 1 | 1 |
| `u_registers.rx_copy.transfer` | cdc_handshake | clk_proc | rgmii_rxc | 3 | 83 |
| `u_registers.rx_copy.transfer` | cdc_handshake | rgmii_rxc | clk_proc | 3 | 88 |
| `u_registers.rx_copy.transfer.source_sees_destination` | reset_sync | clk_proc | rgmii_rxc | 1 | 2 |
| `u_registers.tx_copy.transfer` | cdc_handshake | clk_proc | clk_tx | 3 | 212 |
| `u_registers.tx_copy.transfer` | cdc_handshake | clk_tx | clk_proc | 3 | 212 |
| `u_registers.tx_copy.transfer.source_sees_destination` | reset_sync | clk_proc | clk_tx | 1 | 2 |
| `u_rx_dropped_sync.u_handshake` | cdc_handshake | clk_proc | rgmii_rxc | 3 | 64 |
| `u_rx_dropped_sync.u_handshake` | cdc_handshake | rgmii_rxc | clk_proc | 3 | 64 |
| `u_rx_fcs_errors_sync.u_handshake` | cdc_handshake | clk_proc | rgmii_rxc | 3 | 64 |
| `u_rx_fcs_errors_sync.u_handshake` | cdc_handshake | rgmii_rxc | clk_proc | 2 | 32 |
| `u_streamer.core.buffers` | cdc_async_fifo | clk_tx | clk_mem | 1 | 53 |
| `u_streamer.core.framer` | cdc_async_fifo | clk_tx | rgmii_rxc | 3 | 80 |
| `u_streamer.core.packet_crossing` | cdc_async_fifo | clk_tx | clk_mem | 14 | 36 |
| `u_streamer.core.request_crossing` | cdc_async_fifo | clk_tx | rgmii_rxc | 5 | 80 |
| `u_streamer.core.tx_reset_in_mem` | cdc_async_fifo | clk_mem | clk_tx | 1 | 110 |
| `u_streamer.core.tx_reset_in_mem` | reset_sync | clk_mem | clk_tx | 1 | 112 |

The instance column is the deepest net name of the flop's output, and the module that of its source
line. Synthesis names many flops after a neighbour, so a row can carry the consumer's or a parent's
name: the rx-to-tx request FIFO's read side appears under `top`, `u_streamer.core.framer` and
`u_streamer.core.request_crossing`, its write side under `u_registers.rx_copy.transfer`, and the
mem-to-tx packet FIFO's write side under `u_streamer.core.tx_reset_in_mem`. The source line in each
flop's own line is the reliable part.

`tests/test_reset_domains.py` synthesizes `tests/cases/reset_domains/peer_clear.sv`, which must be
listed (`1 passed, 1 failed`, the `ready` flop with 8 unreset counter bits), and `peer_gated.sv`,
which must pass (`2 passed, 0 failed`), and fails the check on an unreadable netlist, a netlist
without flops, a clock from logic, an unknown cell and a domain reset that is missing or comes from a
pad. 9 passed.

| check | b33fece | after the mend |
|---|---|---|
| `check_reset_domains.py` on the synthesized netlist | 146 flops listed, 2 passed, 6 failed | not run |
| `tests/test_reset_domains.py` | 9 passed | |

## RX_ER on a preamble byte or the SFD

`eth_rx_parser` records RX_ER only in its body state, so a request with RX_ER on a preamble byte or
on the SFD is answered and `rx_fcs_errors` does not move. The streamer testbench now drives the
receive lines itself for 35 such requests (1 to 7 preamble bytes, RX_ER with RX_DV on each preamble
byte and on the SFD) and for one clean request per preamble length.

```
RX_ER on preamble byte 0 of 1 preamble bytes: 1 replies, RX_FCS_ERRORS +0
RX_ER on the SFD of 7 preamble bytes: 1 replies, RX_FCS_ERRORS +0
FAIL  RX_ER on a preamble byte: request not answered (28 frames)
FAIL  RX_ER on a preamble byte: RX_FCS_ERRORS one higher per frame
FAIL  RX_ER on the SFD: request not answered (7 frames)
FAIL  RX_ER on the SFD: RX_FCS_ERRORS one higher per frame
46 passed, 4 failed
```

The 7 clean requests were answered. With a trial change in a copy of the RTL outside the tree,
which also records RX_ER in the idle and preamble states, the testbench passed 50 of 50.

## Not run or not checked

The check was not run on a mended RTL, on the routed design or on `RUN_FOLDER/design.json`. `.ci/run`
was not run in full, and with the check failing CI now skips `make pack` in the same chain. The
planted-fault table was not extended. RAM write and read ports and registered multipliers are not
counted among the sampling flops, so a corrupted RAM write or a block RAM read address taken from a
flop cleared by a peer is not listed. A domain's own reset is excluded by the names of its nets
(`proc_reset`, `mem_reset`, `tx_reset`, `rx_reset`, `adc_left_reset`, `adc_right_reset`), so a
renamed reset fails the check rather than passing silently. Whether the listed flops can actually
disagree depends on routed delays, which the check does not read.
