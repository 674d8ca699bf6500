`timescale 1ns / 1ps

module tb_frame_buffer;
  import rim_pkg::*;

  localparam int PERIOD_CYCLES = 4500;
  localparam int RELEASE_CYCLES = 1700;
  localparam int ACTIVE_CHIRPS = 4;
  localparam int ROW_LENGTH = ROW_WORDS;

  // Clocks, clk_sdram 216 degrees after clk_mem. +reference_ppm=N runs every clock N ppm
  // fast against the SDRAM model, as a fast 25 MHz reference would.
  logic clk_proc = 0;
  logic clk_mem = 0;
  logic clk_sdram = 0;
  logic clk_tx = 0;
  real reference_ppm = 0.0;
  real scale = 1.0;

  initial begin
    if (!$value$plusargs("reference_ppm=%f", reference_ppm)) reference_ppm = 0.0;
    scale = 1.0 / (1.0 + reference_ppm * 1.0e-6);
    $display("clocks at %.0f ppm, mem period %.3f ns", reference_ppm, 10.0 * scale);
    fork
      forever #(5.556 * scale) clk_proc = !clk_proc;
      forever #(5.0 * scale) clk_mem = !clk_mem;
      begin
        #(6.0 * scale);
        forever #(5.0 * scale) clk_sdram = !clk_sdram;
      end
      forever #(4.0 * scale) clk_tx = !clk_tx;
    join
  end

  // resets, requested by the test and released in each domain as at the top level
  logic proc_reset_request = 1;
  logic mem_reset_request = 1;
  logic tx_reset_request = 1;
  logic proc_reset;
  logic mem_reset;
  logic tx_reset;
  logic packet_peer_reset;

  reset_sync proc_reset_sync (.clk(clk_proc), .async_reset(proc_reset_request), .reset(proc_reset));
  reset_sync mem_reset_sync (.clk(clk_mem), .async_reset(mem_reset_request), .reset(mem_reset));
  reset_sync tx_reset_sync (.clk(clk_tx), .async_reset(tx_reset_request), .reset(tx_reset));

  // the proc reset of the row FIFOs as seen in mem, as at the top level
  logic [1:0] proc_reset_in_mem;
  logic row_source_reset [2];

  cdc_bit_sync #(.WIDTH(2)) proc_reset_sync_mem (
    .clk     (clk_mem),
    .reset   (mem_reset),
    .data_in ({2{proc_reset}}),
    .data_out(proc_reset_in_mem)
  );

  assign row_source_reset[0] = proc_reset_in_mem[0];
  assign row_source_reset[1] = proc_reset_in_mem[1];

  // proc to mem crossings
  logic [35:0] fifo_data [2];
  logic fifo_valid [2];
  logic fifo_ready [2];
  logic [35:0] row_word [2];
  logic row_valid [2];
  logic row_read [2];

  for (genvar u = 0; u < 2; u++) begin : g_crossing
    /* verilator lint_off PINCONNECTEMPTY */
    cdc_async_fifo #(.WIDTH(36), .ADDRESS_BITS(9)) row_fifo (
      .write_clk  (clk_proc),
      .write_reset(proc_reset),
      .write_valid(fifo_valid[u]),
      .write_ready(fifo_ready[u]),
      .write_stopped(),
      .write_full (),
      .write_data (fifo_data[u]),
      .write_count(),
      .read_clk   (clk_mem),
      .read_reset (mem_reset),
      .read_valid (row_valid[u]),
      .read_ready (row_read[u]),
      .read_empty (),
      .read_data  (row_word[u]),
      .read_count ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // device under test
  logic stream_enable = 1;
  logic ended_valid [2] = '{1'b0, 1'b0};
  logic [15:0] ended_frame [2] = '{16'd0, 16'd0};
  logic [7:0] ended_chirp [2] = '{8'd0, 8'd0};
  logic [35:0] packet_word;
  logic packet_write;
  logic packet_ready;
  logic [15:0] frames_dropped;
  logic [3:0] buffer_state;
  logic sdram_clk;
  logic sdram_cke;
  logic sdram_cs_n;
  logic sdram_ras_n;
  logic sdram_cas_n;
  logic sdram_we_n;
  logic [1:0] sdram_ba;
  logic [11:0] sdram_addr;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;

  frame_buffer dut (
    .clk              (clk_mem),
    .reset            (mem_reset),
    .clk_sdram,
    .stream_enable,
    .ended_valid,
    .ended_frame,
    .ended_chirp,
    .row_word,
    .row_valid,
    .row_read,
    .row_source_reset,
    .packet_word,
    .packet_write,
    .packet_ready,
    .packet_peer_reset,
    .frames_dropped,
    .buffer_state,
    .sdram_clk,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_addr,
    .sdram_dqm,
    .sdram_dq
  );

  // board: 1.5 ns of flight each way
  logic board_clk;
  logic board_cke;
  logic board_cs_n;
  logic board_ras_n;
  logic board_cas_n;
  logic board_we_n;
  logic [1:0] board_ba;
  logic [11:0] board_addr;
  logic [3:0] board_dqm;

  assign #1.5 board_clk = sdram_clk;
  assign #1.5 {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_addr, board_dqm} =
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr, sdram_dqm};

  sdram_model sdram (
    .clk  (board_clk),
    .cke  (board_cke),
    .cs_n (board_cs_n),
    .ras_n(board_ras_n),
    .cas_n(board_cas_n),
    .we_n (board_we_n),
    .ba   (board_ba),
    .addr (board_addr),
    .dqm  (board_dqm),
    .dq   (sdram_dq)
  );

  // power-up record: end of the mem reset, first SDRAM command, end of the metadata clear,
  // and when the first row of each frame is complete in staging
  realtime mem_released_at = -1.0;
  realtime first_command_at = -1.0;
  realtime ready_at = -1.0;
  realtime first_word_at = -1.0;
  int row_frame [2];
  realtime first_row_at [int];

  always @(negedge mem_reset)
    if (mem_released_at < 0) mem_released_at = $realtime;

  always @(posedge board_clk)
    if (first_command_at < 0 && board_cke && !board_cs_n && {board_ras_n, board_cas_n, board_we_n} != 3'b111)
      first_command_at = $realtime;

  always @(posedge clk_mem) begin
    if (ready_at < 0 && dut.clear_done) ready_at = $realtime;
    for (int u = 0; u < 2; u++)
      if (!mem_reset && row_valid[u] && row_read[u]) begin
        if (first_word_at < 0) first_word_at = $realtime;
        if (row_word[u][35:32] == TAG_START) row_frame[u] = int'(row_word[u][31:16]);
        else if (row_word[u][35:32] == TAG_LAST && !first_row_at.exists(row_frame[u]))
          first_row_at[row_frame[u]] = $realtime;
      end
  end

  // mem to tx crossing, as in the streamer
  logic [35:0] tx_word;
  logic tx_valid;
  logic tx_ready = 0;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_async_fifo #(.WIDTH(36), .ADDRESS_BITS(4)) packet_fifo (
    .write_clk  (clk_mem),
    .write_reset(mem_reset),
    .write_valid(packet_write),
    .write_ready(packet_ready),
    .write_stopped(packet_peer_reset),
    .write_full (),
    .write_data (packet_word),
    .write_count(),
    .read_clk   (clk_tx),
    .read_reset (tx_reset),
    .read_valid (tx_valid),
    .read_ready (tx_ready),
    .read_empty (),
    .read_data  (tx_word),
    .read_count ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // row contents
  function automatic logic [31:0] mix(int frame, int chirp, int channel, int index);
    logic [31:0] value;
    value = 32'(frame) * 32'h9E37_79B1 ^ 32'(chirp) * 32'h85EB_CA6B ^ 32'(channel) * 32'hC2B2_AE35
            ^ 32'(index) * 32'h27D4_EB2F;
    return value ^ (value >> 15);
  endfunction

  function automatic logic [31:0] meta_of(int frame, int chirp, int channel, int index);
    logic [31:0] value;
    value = mix(frame, chirp, channel, 1000 + index);
    case (index)
      0: return {16'(frame), 8'(chirp), 8'(channel)};
      2, 4: return {16'd0, value[15:0]};
      6, 7: return '0;
      default: return value;
    endcase
  endfunction

  function automatic logic [35:0] row_word_of(int frame, int chirp, int channel, int index);
    if (index == 0) return {TAG_START, 16'(frame), 8'(chirp), 5'd0, 3'(channel)};
    if (index <= META_WORDS) return {TAG_META, meta_of(frame, chirp, channel, index - 1)};
    return {index == ROW_LENGTH - 1 ? TAG_LAST : TAG_BIN, mix(frame, chirp, channel, index - 1 - META_WORDS)};
  endfunction

  function automatic int key_of(int frame, int chirp, int channel);
    return (frame << 11) | (chirp << 3) | channel;
  endfunction

  // producers in proc: the chirp timebase never resets, the row emitters do
  typedef struct {
    int frame;
    int chirp;
    int channel;
    int length;
    longint release_cycle;
  } row_t;

  row_t pending [2][$];
  row_t current [2];
  bit emitting [2];
  int word_index [2];
  longint proc_cycle = 0;
  bit acquire = 0;
  int frame_period = 12;
  int period_cycle = 0;
  int tick_frame = 0;
  int tick_chirp = -1;
  int overruns = 0;
  bit complete_rows [int];
  bit cut_chirps [int];
  event chirp_tick;

  // The bench knows its count, so it reports the end of a frame with the last active tick,
  // ahead of the rows, as the top level does one tick later.
  function automatic void frame_ended(logic [15:0] frame);
    ended_valid[1] = ended_valid[0];
    ended_frame[1] = ended_frame[0];
    ended_chirp[1] = ended_chirp[0];
    ended_valid[0] = 1'b1;
    ended_frame[0] = frame;
    ended_chirp[0] = 8'(ACTIVE_CHIRPS - 1);
  endfunction

  function automatic void queue_row(bit unit, int frame, int chirp, int channel, int length, longint release_cycle);
    row_t row;
    row.frame = frame;
    row.chirp = chirp;
    row.channel = channel;
    row.length = length;
    row.release_cycle = release_cycle;
    pending[unit].push_back(row);
  endfunction

  always @(posedge clk_proc) begin
    proc_cycle++;
    if (acquire) begin
      if (period_cycle == PERIOD_CYCLES - 1) begin
        period_cycle = 0;
        tick_chirp++;
        if (tick_chirp == frame_period) begin
          tick_chirp = 0;
          tick_frame++;
        end
        -> chirp_tick;
        if (tick_chirp == ACTIVE_CHIRPS - 1) frame_ended(16'(tick_frame));
        if (tick_chirp < ACTIVE_CHIRPS)
          for (int u = 0; u < 2; u++)
            if (pending[u].size() >= 4) overruns++;
            else for (int c = 0; c < 4; c++) queue_row(1'(u), tick_frame, tick_chirp, 4 * u + c, ROW_LENGTH, proc_cycle + longint'(RELEASE_CYCLES));
      end else period_cycle++;
    end

    for (int u = 0; u < 2; u++) begin
      if (proc_reset) begin
        if (emitting[u]) cut_chirps[key_of(current[u].frame, current[u].chirp, 0)] = 1;
        emitting[u] = 0;
        pending[u].delete();
        fifo_valid[u] <= 0;
      end else begin
        if (emitting[u] && fifo_valid[u] && fifo_ready[u]) begin
          word_index[u]++;
          if (word_index[u] == current[u].length) begin
            emitting[u] = 0;
            if (current[u].length == ROW_LENGTH)
              complete_rows[key_of(current[u].frame, current[u].chirp, current[u].channel)] = 1;
            else cut_chirps[key_of(current[u].frame, current[u].chirp, 0)] = 1;
          end
        end
        if (!emitting[u] && pending[u].size() != 0 && pending[u][0].release_cycle <= proc_cycle) begin
          current[u] = pending[u].pop_front();
          emitting[u] = 1;
          word_index[u] = 0;
        end
        fifo_valid[u] <= emitting[u];
        if (emitting[u]) fifo_data[u] <= row_word_of(current[u].frame, current[u].chirp, current[u].channel, word_index[u]);
      end
    end
  end

  // tx: packet assembly with back-pressure, pacing and link state
  typedef enum {
    TX_DISCARD,
    TX_IDLE,
    TX_PACKET
  } tx_state_t;

  tx_state_t tx_state = TX_DISCARD;
  logic [35:0] packet [ROW_LENGTH];
  int packet_count = 0;
  bit link_up = 1;
  int ready_percent = 70;
  int pace_cycles = 1500;
  int pace = 0;
  int tx_ready_first = 0;
  bit tx_reset_seen = 0;

  int received_packets = 0;
  int malformed = 0;
  int data_errors = 0;
  int order_errors = 0;
  int last_key = -1;
  int restart_frame = -1;
  int restart_packets [2] = '{0, 0};
  bit restart_seen = 0;
  logic [15:0] received_flags [int];
  logic [15:0] received_dropped [int];

  function automatic void check_packet();
    int frame;
    int chirp;
    int channel;
    int key;
    logic [31:0] word;
    logic [31:0] want;
    frame = int'(packet[0][31:16]);
    chirp = int'(packet[0][15:8]);
    channel = int'(packet[0][2:0]);
    key = key_of(frame, chirp, channel);

    // frame numbers restart once, at the proc reset of the test that names the frame
    if (frame == restart_frame) begin
      if (key <= last_key && !restart_seen) begin
        restart_seen = 1;
        last_key = -1;
      end
      restart_packets[restart_seen]++;
    end
    if (key <= last_key) begin
      order_errors++;
      $display("%0.3f us order: packet %0d/%0d/%0d after key %0h", $realtime / 1000.0, frame, chirp, channel, last_key);
    end
    last_key = key;
    for (int w = 0; w < META_WORDS; w++) begin
      word = packet[1 + w][31:0];
      want = meta_of(frame, chirp, channel, w);
      if (w == 2) word = word & ~(32'd1 << (16 + FLAG_FRAME_DROPPED)) & ~(32'd1 << (16 + FLAG_ROW_LOST));
      if (w == 4) word[31:16] = '0;
      if (word != want) begin
        data_errors++;
        $display("%0.3f us data: packet %0d/%0d/%0d metadata word %0d is %h, not %h", $realtime / 1000.0, frame, chirp,
                 channel, w, word, want);
      end
    end
    for (int i = 0; i < BINS; i++)
      if (packet[1 + META_WORDS + i][31:0] != mix(frame, chirp, channel, i)) begin
        data_errors++;
        $display("%0.3f us data: packet %0d/%0d/%0d bin %0d is %h, not %h", $realtime / 1000.0, frame, chirp, channel, i,
                 packet[1 + META_WORDS + i][31:0], mix(frame, chirp, channel, i));
        break;
      end
    received_flags[key] = packet[3][31:16];
    received_dropped[key] = packet[5][31:16];
    received_packets++;
  endfunction

  always @(posedge clk_tx) begin
    if (tx_reset) begin
      tx_state = TX_DISCARD;
      packet_count = 0;
      tx_ready <= 0;
      tx_reset_seen = 1;
    end else begin
      if (tx_valid && tx_ready) begin
        case (tx_state)
          TX_DISCARD, TX_IDLE:
            if (tx_word[35:32] == TAG_START) begin
              packet[0] = tx_word;
              packet_count = 1;
              tx_state = TX_PACKET;
            end else if (tx_state == TX_IDLE) begin
              malformed++;
              $display("%0.3f us tx: word outside a packet", $realtime);
              tx_state = TX_DISCARD;
            end
          default:
            if (tx_word[35:32] == TAG_START) begin
              malformed++;
              $display("%0.3f us tx: packet cut after %0d words", $realtime / 1000.0, packet_count);
              packet[0] = tx_word;
              packet_count = 1;
            end else if (tx_word[35:32] != (packet_count <= META_WORDS ? TAG_META
                                             : packet_count == ROW_LENGTH - 1 ? TAG_LAST : TAG_BIN)) begin
              malformed++;
              $display("%0.3f us tx: tag %b at word %0d", $realtime / 1000.0, tx_word[35:32], packet_count);
              tx_state = TX_DISCARD;
            end else begin
              packet[packet_count] = tx_word;
              packet_count++;
              if (packet_count == ROW_LENGTH) begin
                check_packet();
                tx_state = TX_IDLE;
                pace = pace_cycles;
              end
            end
        endcase
      end
      if (pace != 0) pace--;
      if (tx_reset_seen) begin
        // the first cycle after a tx reset takes a word if one is offered
        tx_reset_seen = 0;
        tx_ready_first++;
        tx_ready <= link_up;
      end else
        tx_ready <= link_up && (tx_state == TX_PACKET || pace == 0) && ($urandom_range(99) < ready_percent);
    end
  end

  // occupancy during chirps, from the SDRAM model
  int unsigned window_cycles = 0;
  int unsigned window_data = 0;
  int unsigned window_busy = 0;
  int unsigned window_read = 0;
  bit measure = 0;

  always @(chirp_tick)
    if (measure && tick_chirp >= 1 && tick_chirp <= ACTIVE_CHIRPS) begin
      if (tick_chirp == 1) begin
        window_cycles -= sdram.cycles;
        window_data -= sdram.data_cycles;
        window_busy -= sdram.busy_cycles;
        window_read -= sdram.read_cycles;
      end else if (tick_chirp == ACTIVE_CHIRPS) begin
        window_cycles += sdram.cycles;
        window_data += sdram.data_cycles;
        window_busy += sdram.busy_cycles;
        window_read += sdram.read_cycles;
      end
    end

  // test bookkeeping
  int passed = 0;
  int failed = 0;

  function automatic void report(string name, bit ok, string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  task automatic wait_frames(int frames);
    int target;
    target = tick_frame + frames;
    while (tick_frame < target) @(chirp_tick);
  endtask

  // until both buffers are free and no row waits in staging, for at most a bound
  task automatic wait_drained(int bound_us);
    int quiet = 0;
    for (int t = 0; t < bound_us && quiet < 20; t++) begin
      #1us;
      if (buffer_state == 4'b0000 && !dut.header_valid[0] && !dut.header_valid[1] && pending[0].size() == 0
          && pending[1].size() == 0 && !emitting[0] && !emitting[1])
        quiet++;
      else quiet = 0;
    end
  endtask

  task automatic wait_chirp(int frame, int chirp);
    while (!(tick_frame == frame && tick_chirp == chirp)) @(chirp_tick);
  endtask

  function automatic int received_in(int frame);
    int count = 0;
    for (int c = 0; c < ACTIVE_CHIRPS; c++)
      for (int k = 0; k < CHANNELS; k++)
        if (received_flags.exists(key_of(frame, c, k))) count++;
    return count;
  endfunction

  function automatic int flagged_in(int frame, logic [3:0] bit_number);
    int count = 0;
    for (int c = 0; c < ACTIVE_CHIRPS; c++)
      for (int k = 0; k < CHANNELS; k++)
        if (received_flags.exists(key_of(frame, c, k)) && received_flags[key_of(frame, c, k)][bit_number]) count++;
    return count;
  endfunction

  int errors_before;

  function automatic int error_total();
    return data_errors + order_errors + int'(sdram.violations);
  endfunction

  // packets per frame, and how many frames are whole, absent or partial
  function automatic string frame_summary(int first, int last, output int whole, output int absent, output int partial);
    string text = "";
    whole = 0;
    absent = 0;
    partial = 0;
    for (int f = first; f <= last; f++) begin
      int count = received_in(f);
      if (count == ACTIVE_CHIRPS * CHANNELS) whole++;
      else if (count == 0) absent++;
      else partial++;
      text = {text, $sformatf(" %0d:%0d", f, count)};
    end
    return text;
  endfunction

  initial begin
    int whole;
    int absent;
    int partial;
    int dropped_before;
    int frame;
    string detail;
    int malformed_before;
    int flag_ok;
    int first_access;
    int overruns_before;

    // Power-up. Rows are offered from the first proc cycle after reset, and a frame starts
    // about 20 us before the SDRAM is ready, so both frames must be dropped whole.
    #200;
    proc_reset_request = 0;
    mem_reset_request = 0;
    tx_reset_request = 0;
    @(negedge proc_reset);
    for (int u = 0; u < 2; u++)
      for (int k = 0; k < 4; k++) queue_row(1'(u), 0, 0, 4 * u + k, ROW_LENGTH, 0);
    tick_frame = 0;
    tick_chirp = 0;
    period_cycle = RELEASE_CYCLES;
    frame_period = 24;
    pace_cycles = 1200;
    acquire = 1;
    wait (first_word_at >= 0);
    first_access = int'((first_word_at - mem_released_at) / (10.0 * scale));
    $display("power-up: first row word taken %0d cycles after the mem reset", first_access);

    wait (dut.clear_index == 7'd48 || dut.clear_done);
    @(negedge clk_proc);
    frame_period = 12;
    tick_chirp = frame_period - 1;
    period_cycle = PERIOD_CYCLES - 1;
    frame = tick_frame + 1;
    wait_chirp(frame + 3, 2);
    $display("power-up: SDRAM ready %.1f us after the mem reset, first rows complete at %.1f and %.1f us",
             (ready_at - mem_released_at) / 1000.0, (first_row_at[0] - mem_released_at) / 1000.0,
             (first_row_at[frame] - mem_released_at) / 1000.0);
    detail = frame_summary(0, frame + 2, whole, absent, partial);
    report("power_up_rows", overruns == 0 && received_in(0) == 0 && first_row_at[0] < ready_at
           && first_access < 20 && error_total() == 0 && malformed == 0,
           $sformatf("frames%s, %0d overruns", detail, overruns));
    report("power_up_frame_before_ready", first_row_at[frame] < ready_at && ready_at - first_row_at[frame] < 50_000.0
           && received_in(frame) == 0 && frames_dropped == 16'd2
           && received_in(frame + 1) == ACTIVE_CHIRPS * CHANNELS
           && flagged_in(frame + 1, 4'(FLAG_FRAME_DROPPED)) == ACTIVE_CHIRPS * CHANNELS
           && received_dropped[key_of(frame + 1, 0, 0)] == 16'd2
           && received_in(frame + 2) == ACTIVE_CHIRPS * CHANNELS && flagged_in(frame + 2, 4'(FLAG_FRAME_DROPPED)) == 0,
           $sformatf("frames%s, dropped %0d, %0d packets of frame %0d flagged frame dropped", detail, frames_dropped,
                     flagged_in(frame + 1, 4'(FLAG_FRAME_DROPPED)), frame + 1));
    report("sdram_power_up_wait", first_command_at - mem_released_at >= 200_000.0,
           $sformatf("first command %.3f us after the mem reset", (first_command_at - mem_released_at) / 1000.0));

    // Steady state at the readout pace of the real system, 39 us per packet. A frame
    // period of 24 chirps is a little shorter than the readout, so reads overlap every
    // chirp, as they do with 128 chirps in 800.
    errors_before = error_total();
    dropped_before = int'(frames_dropped);
    overruns_before = overruns;
    frame = tick_frame + 1;
    wait_chirp(frame, 0);
    frame_period = 24;
    pace_cycles = 4875 - ROW_LENGTH;
    ready_percent = 80;
    wait_frames(1);
    measure = 1;
    wait_frames(2);
    measure = 0;
    frame_period = 12;
    pace_cycles = 1200;
    wait_frames(1);
    detail = frame_summary(frame, frame + 2, whole, absent, partial);
    report("steady_state", whole == 3 && int'(frames_dropped) == dropped_before
           && flagged_in(frame, 4'(FLAG_ROW_LOST)) == 0 && flagged_in(frame, 4'(FLAG_FRAME_DROPPED)) == 0
           && flagged_in(frame + 1, 4'(FLAG_FRAME_DROPPED)) == 0 && error_total() == errors_before
           && malformed == 0 && overruns == overruns_before,
           $sformatf("frames%s, dropped %0d", detail, int'(frames_dropped) - dropped_before));
    $display("occupancy: SDRAM data bus %.1f%% (%.0f MB/s of 400, %.0f MB/s of it read), banks busy %.1f%%, over %0d cycles of chirps",
             100.0 * window_data / window_cycles, 400.0 * window_data / window_cycles,
             400.0 * window_read / window_cycles, 100.0 * window_busy / window_cycles, window_cycles);

    // link down long enough to drop frames
    errors_before = error_total();
    dropped_before = int'(frames_dropped);
    frame = tick_frame + 1;
    wait_chirp(frame, 0);
    link_up = 0;
    wait_frames(5);
    link_up = 1;
    wait_frames(4);
    detail = frame_summary(frame, frame + 7, whole, absent, partial);
    begin
      flag_ok = 1;
      for (int f = frame + 1; f <= frame + 7; f++)
        if (received_in(f) != 0 && received_in(f - 1) == 0 && flagged_in(f, 4'(FLAG_FRAME_DROPPED)) != received_in(f))
          flag_ok = 0;
      report("link_down_drops", partial == 0 && absent > 0 && absent == int'(frames_dropped) - dropped_before
             && flag_ok == 1 && error_total() == errors_before,
             $sformatf("frames%s, %0d whole, %0d dropped, counter %0d", detail, whole, absent,
                       int'(frames_dropped) - dropped_before));
    end

    // Proc reset in the middle of a row, and a row offered in its first cycle after. The bench
    // keeps its frame numbers over the reset, so the rows after it open a second buffer with the
    // same number.
    errors_before = error_total();
    malformed_before = malformed;
    frame = tick_frame + 1;
    restart_frame = frame;
    wait_chirp(frame, 1);
    repeat (RELEASE_CYCLES + 300) @(posedge clk_proc);
    proc_reset_request = 1;
    repeat (20) @(posedge clk_proc);
    proc_reset_request = 0;
    @(negedge proc_reset);
    queue_row(0, frame, 1, 3, ROW_LENGTH, 0);
    first_access = 0;
    while (!(fifo_valid[0] && fifo_ready[0])) begin
      @(posedge clk_proc);
      first_access++;
    end
    $display("proc: a row offered in the first cycle after reset is taken %0d cycles later", first_access);
    wait_frames(3);
    detail = frame_summary(frame, frame + 2, whole, absent, partial);
    report("proc_reset_mid_row", cut_chirps.exists(key_of(frame, 1, 0)) && received_in(frame) > 0
           && flagged_in(frame, 4'(FLAG_ROW_LOST)) > 0 && received_flags.exists(key_of(frame, 1, 3))
           && received_in(frame + 1) == ACTIVE_CHIRPS * CHANNELS && error_total() == errors_before
           && malformed == malformed_before,
           $sformatf("frames%s, %0d packets flagged row lost", detail, flagged_in(frame, 4'(FLAG_ROW_LOST))));

    // mem reset while rows are written and packets read
    errors_before = error_total();
    frame = tick_frame + 1;
    wait_chirp(frame, 2);
    repeat (RELEASE_CYCLES + 500) @(posedge clk_proc);
    mem_reset_request = 1;
    repeat (20) @(posedge clk_mem);
    mem_reset_request = 0;
    @(negedge mem_reset);
    first_access = 0;
    while (!(row_valid[0] && row_read[0]) && !(row_valid[1] && row_read[1])) begin
      @(posedge clk_mem);
      first_access++;
    end
    $display("mem: first row word taken %0d cycles after reset", first_access);
    wait_frames(3);
    detail = frame_summary(frame, frame + 2, whole, absent, partial);
    report("mem_reset_mid_traffic", received_in(frame + 1) == ACTIVE_CHIRPS * CHANNELS
           && received_in(frame + 2) == ACTIVE_CHIRPS * CHANNELS && error_total() == errors_before,
           $sformatf("frames%s", detail));

    // tx reset in the middle of a packet, a word taken in its first cycle after
    errors_before = error_total();
    frame = tick_frame + 1;
    wait_chirp(frame, ACTIVE_CHIRPS);
    wait (tx_state == TX_PACKET && packet_count > 100);
    tx_reset_request = 1;
    repeat (10) @(posedge clk_tx);
    tx_reset_request = 0;
    wait_frames(3);
    detail = frame_summary(frame, frame + 2, whole, absent, partial);
    report("tx_reset_mid_packet", received_in(frame) > 0 && received_in(frame + 1) == ACTIVE_CHIRPS * CHANNELS
           && error_total() == errors_before && tx_ready_first > 0,
           $sformatf("frames%s, %0d words taken in the first cycle", detail, tx_ready_first));

    // a frame that may not be streamed is not stored and not counted as dropped
    errors_before = error_total();
    dropped_before = int'(frames_dropped);
    frame = tick_frame + 1;
    wait_chirp(frame, 0);
    stream_enable = 0;
    wait_chirp(frame, ACTIVE_CHIRPS + 2);
    stream_enable = 1;
    wait_frames(2);
    detail = frame_summary(frame, frame + 1, whole, absent, partial);
    report("stream_disabled", received_in(frame) == 0 && received_in(frame + 1) == ACTIVE_CHIRPS * CHANNELS
           && int'(frames_dropped) == dropped_before && error_total() == errors_before,
           $sformatf("frames%s, dropped %0d", detail, int'(frames_dropped) - dropped_before));

    // model counterexamples, on rows placed by hand
    acquire = 0;
    pace_cycles = 300;
    wait_drained(2000);
    frame = tick_frame + 2;

    // a start word inside a row drops the cut row and flags its chirp, without mixing words
    errors_before = error_total();
    frame_ended(16'(frame));
    for (int c = 0; c < ACTIVE_CHIRPS; c++)
      for (int u = 0; u < 2; u++)
        for (int k = 0; k < 4; k++)
          queue_row(1'(u), frame, c, 4 * u + k, c == 0 && u == 0 && k == 0 ? 100 : ROW_LENGTH, 0);
    wait_drained(2000);
    report("ce_start_inside_row", received_in(frame) == ACTIVE_CHIRPS * CHANNELS - 1
           && flagged_in(frame, 4'(FLAG_ROW_LOST)) == CHANNELS - 1 && error_total() == errors_before,
           $sformatf("%0d packets, %0d flagged row lost", received_in(frame), flagged_in(frame, 4'(FLAG_ROW_LOST))));

    // a late row of an earlier frame, met while no frame is open, is dropped and not waited on
    errors_before = error_total();
    frame_ended(16'(frame + 1));
    frame_ended(16'(frame + 2));
    queue_row(1, frame + 2, 0, 4, ROW_LENGTH, 0);
    repeat (1200) @(posedge clk_proc);
    queue_row(0, frame + 1, ACTIVE_CHIRPS - 1, 0, ROW_LENGTH, 0);
    for (int c = 0; c < ACTIVE_CHIRPS; c++)
      for (int u = 0; u < 2; u++)
        for (int k = 0; k < 4; k++)
          if (!(c == 0 && u == 1 && k == 0)) queue_row(1'(u), frame + 2, c, 4 * u + k, ROW_LENGTH, 0);
    wait_drained(2000);
    report("ce_late_row_of_earlier_frame", received_in(frame + 1) == 0
           && received_in(frame + 2) == ACTIVE_CHIRPS * CHANNELS && error_total() == errors_before,
           $sformatf("earlier frame %0d packets, open frame %0d packets", received_in(frame + 1),
                     received_in(frame + 2)));

    // A frame whose last chirp lost rows closes once the writer has been idle for its time-out,
    // and is read out without waiting for the next frame. First a cut row, then a unit that
    // sends nothing of the last chirp.
    errors_before = error_total();
    frame_ended(16'(frame + 3));
    for (int c = 0; c < ACTIVE_CHIRPS; c++)
      for (int u = 0; u < 2; u++)
        for (int k = 0; k < 4; k++)
          queue_row(1'(u), frame + 3, c, 4 * u + k, c == ACTIVE_CHIRPS - 1 && u == 1 && k == 1 ? 50 : ROW_LENGTH, 0);
    #500us;
    whole = received_in(frame + 3);
    absent = int'(buffer_state);
    report("last_chirp_row_cut", whole == ACTIVE_CHIRPS * CHANNELS - 1 && absent == 0
           && flagged_in(frame + 3, 4'(FLAG_ROW_LOST)) == CHANNELS - 1 && error_total() == errors_before,
           $sformatf("%0d packets and buffer state %b 500 us after the rows, %0d flagged row lost", whole,
                     buffer_state, flagged_in(frame + 3, 4'(FLAG_ROW_LOST))));

    errors_before = error_total();
    frame_ended(16'(frame + 4));
    for (int c = 0; c < ACTIVE_CHIRPS; c++)
      for (int u = 0; u < 2; u++)
        for (int k = 0; k < 4; k++)
          if (c != ACTIVE_CHIRPS - 1 || u == 0) queue_row(1'(u), frame + 4, c, 4 * u + k, ROW_LENGTH, 0);
    #500us;
    whole = received_in(frame + 4);
    absent = int'(buffer_state);
    frame_ended(16'(frame + 5));
    for (int c = 0; c < ACTIVE_CHIRPS; c++)
      for (int u = 0; u < 2; u++)
        for (int k = 0; k < 4; k++)
          queue_row(1'(u), frame + 5, c, 4 * u + k, ROW_LENGTH, 0);
    wait_drained(2000);
    report("last_chirp_unit_silent", whole == (ACTIVE_CHIRPS - 1) * CHANNELS + 4 && absent == 0
           && flagged_in(frame + 4, 4'(FLAG_ROW_LOST)) == 4 && received_in(frame + 5) == ACTIVE_CHIRPS * CHANNELS
           && error_total() == errors_before,
           $sformatf("%0d packets 500 us after the rows, %0d flagged row lost, next frame %0d", whole,
                     flagged_in(frame + 4, 4'(FLAG_ROW_LOST)), received_in(frame + 5)));

    // A proc reset while a frame is open restarts the frame numbers. The rows of the next frame,
    // with the same number, reach mem long before the idle time-out, and the open frame must
    // leave with only the two chirps stored before the reset.
    errors_before = error_total();
    malformed_before = malformed;
    restart_frame = frame + 6;
    restart_seen = 0;
    restart_packets = '{0, 0};
    frame_ended(16'(restart_frame));
    for (int c = 0; c < 2; c++)
      for (int u = 0; u < 2; u++)
        for (int k = 0; k < 4; k++) queue_row(1'(u), restart_frame, c, 4 * u + k, ROW_LENGTH, 0);
    wait (dut.writer.open && dut.writer.idle_cycles > 13'd100);
    first_access = int'(dut.writer.idle_cycles);
    proc_reset_request = 1;
    repeat (20) @(posedge clk_proc);
    proc_reset_request = 0;
    @(negedge proc_reset);
    for (int c = 0; c < ACTIVE_CHIRPS; c++)
      for (int u = 0; u < 2; u++)
        for (int k = 0; k < 4; k++) queue_row(1'(u), restart_frame, c, 4 * u + k, ROW_LENGTH, 0);
    wait_drained(2000);
    report("proc_reset_open_frame", restart_seen && restart_packets[0] == 2 * CHANNELS
           && restart_packets[1] == ACTIVE_CHIRPS * CHANNELS && error_total() == errors_before
           && malformed == malformed_before,
           $sformatf("frame %0d: %0d packets before the restart, %0d after, writer idle %0d cycles at the reset",
                     restart_frame, restart_packets[0], restart_packets[1], first_access));

    report("buffers_released", buffer_state == 4'b0000, $sformatf("buffer state %b after the last frame", buffer_state));
    report("sdram_protocol", sdram.violations == 0, $sformatf("%0d violations, %0d refreshes",
           sdram.violations, sdram.refreshes));
    report("whole_packets_in_order", data_errors == 0 && order_errors == 0,
           $sformatf("%0d packets, %0d data errors, %0d order errors, %0d cut packets seen by tx",
                     received_packets, data_errors, order_errors, malformed));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "frame buffer testbench failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "frame buffer testbench timed out");
  end

endmodule
