`timescale 1ps / 1ps

module tb_capture;

  import rim_pkg::*;

  localparam int PROC_PERIOD_PS = 11111;
  localparam longint TIMEOUT_PS = 64'd400_000_000_000;

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    #(TIMEOUT_PS);
    $display("FAIL testbench timeout");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "timeout");
  end

  // proc clock, 90 MHz from the reference, with a slow wander of up to 30 ppm
  logic clk_proc = 1'b0;
  real proc_ppm = 0.0;

  initial forever begin
    #(PROC_PERIOD_PS / 2.0 * (1.0 - proc_ppm * 1.0e-6));
    clk_proc = !clk_proc;
  end

  initial forever begin
    #1_000_000_000;
    proc_ppm = (proc_ppm >= 30.0) ? -30.0 : proc_ppm + 7.5;
  end

  longint cycle = 0;
  always @(posedge clk_proc) cycle <= cycle + 1;

  // resets
  logic board_reset = 1'b1;
  logic proc_reset;
  logic [1:0] force_retrain = 2'b00;

  reset_sync proc_reset_sync (
    .clk        (clk_proc),
    .async_reset(board_reset),
    .reset      (proc_reset)
  );

  // adc models
  logic [1:0] dco;
  logic [1:0] fco;
  logic [3:0] data [2];

  adc_model #(.FIRST_CHANNEL(0)) left_adc (.dco_p(dco[0]), .fco_p(fco[0]), .data_p(data[0]));
  adc_model #(.FIRST_CHANNEL(4)) right_adc (.dco_p(dco[1]), .fco_p(fco[1]), .data_p(data[1]));

  // register file values
  logic [7:0] frame_config = 8'd2;
  logic [9:0] first_sample = 10'd64;
  logic [9:0] frame_period = 10'd8;
  logic [29:0] capture_delay [2] = '{30'd0, 30'd0};

  // captures
  logic [1:0] adc_clk;
  logic [1:0] adc_reset;
  logic [1:0] chirp_trigger_side;
  logic [1:0] frame_pulse_side;
  logic [1:0] retrain;
  logic [1:0] side_reset;
  logic [1:0] master_select;
  logic [1:0] load_valid;
  logic [1:0] load_ready;
  logic [15:0] load_count;
  logic [9:0] load_position;
  logic [9:0] load_chirp;
  logic [1:0] word_valid;
  logic [1:0] word_ready;
  logic [1:0][15:0] word_count;
  logic [1:0][63:0] word_samples;
  logic [1:0][9:0] word_position;
  logic [1:0][9:0] word_chirp;
  logic [1:0] word_window;
  logic [1:0] word_active;
  logic [1:0] word_last_chirp;
  logic [1:0] word_timebase;
  logic [1:0] word_bit_shift;
  logic [1:0] clock_alive;
  logic [1:0] pattern_locked;

  assign retrain = side_reset | force_retrain;

  for (genvar side = 0; side < 2; side++) begin : sides
    logic [27:0] sequencer_copy;
    logic sequencer_valid;
    logic [29:0] delay_copy;
    logic delay_valid;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_register_copy #(.WIDTH(28)) sequencer (
      .source_clk       (clk_proc),
      .source_reset     (proc_reset),
      .source_value     ({frame_config, first_sample, frame_period}),
      .source_pending   (),
      .destination_clk  (adc_clk[side]),
      .destination_reset(adc_reset[side]),
      .copy_valid       (sequencer_valid),
      .copy_update      (),
      .copy_value       (sequencer_copy)
    );

    cdc_register_copy #(.WIDTH(30)) delays (
      .source_clk       (clk_proc),
      .source_reset     (proc_reset),
      .source_value     (capture_delay[side]),
      .source_pending   (),
      .destination_clk  (adc_clk[side]),
      .destination_reset(adc_reset[side]),
      .copy_valid       (delay_valid),
      .copy_update      (),
      .copy_value       (delay_copy)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    adc_capture #(.SIDE(side)) capture (
      .adc_dco_p      (dco[side]),
      .adc_fco_p      (fco[side]),
      .adc_data_p     (data[side]),
      .adc_clk        (adc_clk[side]),
      .adc_reset      (adc_reset[side]),
      .frame_config   (sequencer_copy[27:20]),
      .first_sample   (sequencer_copy[19:10]),
      .frame_period   (sequencer_copy[9:0]),
      .sequencer_valid(sequencer_valid),
      .capture_delay  (delay_copy),
      .delay_valid    (delay_valid),
      .chirp_trigger  (chirp_trigger_side[side]),
      .frame_pulse    (frame_pulse_side[side]),
      .clk_proc       (clk_proc),
      .proc_reset     (proc_reset),
      .retrain        (retrain[side]),
      .master         (master_select[side]),
      .load_valid     (load_valid[side]),
      .load_ready     (load_ready[side]),
      .load_count     (load_count),
      .load_position  (load_position),
      .load_chirp     (load_chirp),
      .word_valid     (word_valid[side]),
      .word_ready     (word_ready[side]),
      .word_count     (word_count[side]),
      .word_samples   (word_samples[side]),
      .word_position  (word_position[side]),
      .word_chirp     (word_chirp[side]),
      .word_window    (word_window[side]),
      .word_active    (word_active[side]),
      .word_last_chirp(word_last_chirp[side]),
      .word_timebase  (word_timebase[side]),
      .word_bit_shift (word_bit_shift[side]),
      .clock_alive    (clock_alive[side]),
      .pattern_locked (pattern_locked[side])
    );
  end

  // board pins
  logic chirp_trigger;
  logic frame_pulse;

  assign chirp_trigger = |chirp_trigger_side;
  assign frame_pulse = |frame_pulse_side;

  // aligner
  logic sample_valid;
  logic sample_first;
  logic [15:0] sample_data [CHANNELS];
  logic tick;
  tick_info_t tick_info;
  logic window_flags_valid;
  logic [15:0] window_flags;
  logic [1:0] side_flagged;
  logic [1:0] capture_reset_seen;
  logic [1:0][15:0] lost_count;
  logic [1:0][15:0] misaligned_count;
  logic [15:0] handover_count;
  logic [31:0] capture_status;

  chirp_aligner #(.PROC_PERIOD_PS(PROC_PERIOD_PS)) aligner (
    .clk               (clk_proc),
    .reset             (proc_reset),
    .frame_config      (frame_config),
    .first_sample      (first_sample),
    .frame_period      (frame_period),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_count        (word_count),
    .word_samples      (word_samples),
    .word_position     (word_position),
    .word_chirp        (word_chirp),
    .word_window       (word_window),
    .word_active       (word_active),
    .word_last_chirp   (word_last_chirp),
    .word_timebase     (word_timebase),
    .word_bit_shift    (word_bit_shift),
    .clock_alive       (clock_alive),
    .pattern_locked    (pattern_locked),
    .side_reset        (side_reset),
    .master_select     (master_select),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_count        (load_count),
    .load_position     (load_position),
    .load_chirp        (load_chirp),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .sample_data       (sample_data),
    .tick              (tick),
    .tick_info         (tick_info),
    .window_flags_valid(window_flags_valid),
    .window_flags      (window_flags),
    .side_flagged      (side_flagged),
    .capture_reset_seen(capture_reset_seen),
    .lost_count        (lost_count),
    .misaligned_count  (misaligned_count),
    .handover_count    (handover_count),
    .capture_status    (capture_status)
  );

  // stream monitor
  // A window is checked when neither its own tick record nor the next one reports a
  // misalignment, a handover or a timebase step, and the sides in use are the same at both
  // ticks. Flags of a tick cover the events since the previous tick, so a side that moved
  // inside a window is reported by the next tick.
  localparam logic [15:0] EVENT_FLAGS = 16'h003c;

  int windows_checked = 0;
  int windows_bad = 0;
  int windows_short = 0;
  int spacing_bad = 0;
  int interval_bad = 0;
  int sequence_bad = 0;
  int ticks_seen = 0;
  int ticks_both = 0;
  int ticks_synthetic = 0;
  int flag_seen [16];
  int joins_seen = 0;
  int joins_flagged = 0;
  bit verbose = 1'b0;

  always @(capture_status[15:0])
    if (verbose)
      $display("%t status mode %0d left %0d right %0d master %0d difference %0.2f ns lost %0d %0d misaligned %0d %0d",
               $realtime, capture_status[15:14], capture_status[2:0], capture_status[10:8], capture_status[6],
               difference_ns(), int'(lost_count[0]), int'(lost_count[1]), int'(misaligned_count[0]), int'(misaligned_count[1]));

  bit window_open = 1'b0;
  int window_samples = 0;
  bit window_mismatch = 1'b0;
  tick_info_t window_tick;
  longint last_sample_cycle = 0;
  longint last_tick_cycle = 0;
  tick_info_t last_tick;
  bit last_tick_valid = 1'b0;
  int expected_index = 0;
  bit index_started = 1'b0;

  function automatic bit sample_mismatch(logic [1:0] used);
    int index = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!used[c/4]) begin
        if (sample_data[c] != 16'd0) return 1'b1;
      end else begin
        if (sample_data[c][2:0] != 3'(c)) return 1'b1;
        if (index < 0) index = int'(sample_data[c][15:3]);
        else if (int'(sample_data[c][15:3]) != index) return 1'b1;
      end
    end
    if (index >= 0) begin
      if (index_started && index != expected_index) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int first_index(logic [1:0] used);
    for (int c = 0; c < CHANNELS; c++)
      if (used[c/4]) return int'(sample_data[c][15:3]);
    return -1;
  endfunction

  task automatic close_window(tick_info_t next);
    bit exempt;
    exempt = ((window_tick.flags | next.flags) & EVENT_FLAGS) != 16'd0 ||
             window_tick.side_status[1:0] != next.side_status[1:0];
    if (window_samples != 512) windows_short++;
    if (!exempt) begin
      windows_checked++;
      if (window_mismatch) windows_bad++;
    end
  endtask

  always @(posedge clk_proc) begin
    if (sample_valid) begin
      if (sample_first && !tick) spacing_bad++;
      if (!sample_first && window_open && cycle - last_sample_cycle < 4) spacing_bad++;
      last_sample_cycle = cycle;
      if (sample_first) begin
        if (window_open) close_window(tick_info);
        window_open = 1'b1;
        window_samples = 0;
        window_mismatch = 1'b0;
        window_tick = tick_info;
        index_started = 1'b0;
      end
      window_samples++;
      if (window_open) begin
        if (sample_mismatch(window_tick.side_status[1:0])) window_mismatch = 1'b1;
        if (first_index(window_tick.side_status[1:0]) >= 0) begin
          expected_index = (first_index(window_tick.side_status[1:0]) + 1) % 8192;
          index_started = 1'b1;
        end
      end
    end

    if (tick) begin
      ticks_seen++;
      if (tick_info.side_status[1:0] == 2'b11) ticks_both++;
      if (tick_info.flags[FLAG_NO_SIDE]) ticks_synthetic++;
      for (int b = 0; b < 16; b++) if (tick_info.flags[b]) flag_seen[b]++;
      // a side that joined before this window delivers every sample of it, so it is not lost
      if (last_tick_valid)
        for (int s = 0; s < 2; s++)
          if (tick_info.side_status[s] && !last_tick.side_status[s]) begin
            joins_seen++;
            if (tick_info.flags[FLAG_LEFT_LOST + s]) begin
              joins_flagged++;
              $display("%t side %0d joins at frame %0d chirp %0d with its lost flag, flags %h", $realtime, s,
                       tick_info.frame, tick_info.chirp, tick_info.flags);
            end
          end
      if (last_tick_valid) begin
        if (((tick_info.flags | last_tick.flags) & 16'h0030) == 16'd0 &&
            tick_info.flags[FLAG_NO_SIDE] == last_tick.flags[FLAG_NO_SIDE] &&
            (cycle - last_tick_cycle < 4497 || cycle - last_tick_cycle > 4503)) begin
          interval_bad++;
          $display("%t tick interval %0d", $realtime, cycle - last_tick_cycle);
        end
        if (!tick_info.flags[FLAG_TIMEBASE_STEP]) begin
          if (tick_info.chirp != ((last_tick.chirp + 10'd1 == frame_period) ? 10'd0 : last_tick.chirp + 10'd1))
            sequence_bad++;
          if (tick_info.frame != ((tick_info.chirp == 10'd0) ? last_tick.frame + 16'd1 : last_tick.frame))
            sequence_bad++;
        end
      end
      last_tick = tick_info;
      last_tick_valid = 1'b1;
      last_tick_cycle = cycle;
      if (verbose)
        $display("%t tick frame %0d chirp %0d active %b sides %b flags %h", $realtime, tick_info.frame,
                 tick_info.chirp, tick_info.active, tick_info.side_status[2:0], tick_info.flags);
    end
  end

  // window flags
  // A side flagged in any cycle from a tick to the last sample of its window must be reported
  // lost or misaligned in the chirp's own record, which is the tick flags ORed with the window
  // flags. A master that changes inside the window must be reported as a handover.
  localparam int WINDOW_TAIL = 64;
  localparam longint TAIL_FAULT_PS = 64'd25_250_000;

  bit watch_open = 1'b0;
  int watch_samples = 0;
  tick_info_t watch_tick;
  logic [1:0] watch_flagged_at_tick;
  logic [1:0] watch_flagged;
  logic [1:0] watch_masters;
  longint watch_last_cycle = 0;
  int watch_first_split = -1;
  int reported_first_split = -1;
  logic [15:0] chirp_flags;
  int flags_missing = 0;
  int flags_misplaced = 0;
  int flags_unreported = 0;
  int faults_inside = 0;
  int faults_inside_reported = 0;
  logic [15:0] reported_flags = '0;
  int reported_chirp = -1;
  longint reported_last_cycle = 0;
  longint flag_rise_cycle [2] = '{0, 0};
  logic [1:0] side_flagged_before = 2'b00;

  always @(posedge clk_proc) begin
    for (int s = 0; s < 2; s++)
      if (side_flagged[s] && !side_flagged_before[s]) flag_rise_cycle[s] = cycle;
    side_flagged_before = side_flagged;

    if (tick) begin
      if (watch_open) flags_missing++;
      watch_open = 1'b1;
      watch_samples = 0;
      watch_tick = tick_info;
      watch_flagged_at_tick = side_flagged;
      watch_flagged = side_flagged;
      watch_masters = master_select;
      watch_first_split = -1;
    end
    if (watch_open && watch_samples < 512) begin
      watch_flagged |= side_flagged;
      watch_masters |= master_select;
      if (sample_valid) begin
        if (watch_first_split < 0 && watch_tick.side_status[1:0] == 2'b11 && sample_data[0][15:3] != sample_data[4][15:3])
          watch_first_split = watch_samples;
        watch_samples++;
        if (watch_samples == 512) watch_last_cycle = cycle;
      end
    end

    if (window_flags_valid) begin
      if (!watch_open || watch_samples != 512 || cycle - watch_last_cycle != longint'(WINDOW_TAIL)) begin
        flags_misplaced++;
      end else begin
        chirp_flags = watch_tick.flags | window_flags;
        for (int s = 0; s < 2; s++) begin
          if (watch_flagged[s] && !chirp_flags[FLAG_LEFT_LOST + s] && !chirp_flags[FLAG_LEFT_MISALIGNED + s])
            flags_unreported++;
          if (watch_flagged[s] && !watch_flagged_at_tick[s]) begin
            faults_inside++;
            if (chirp_flags[FLAG_LEFT_LOST + s] || chirp_flags[FLAG_LEFT_MISALIGNED + s]) faults_inside_reported++;
          end
        end
        if (watch_masters == 2'b11 && !chirp_flags[FLAG_MASTER_HANDOVER]) flags_unreported++;
        reported_flags = chirp_flags;
        reported_chirp = int'(watch_tick.chirp);
        reported_last_cycle = watch_last_cycle;
        reported_first_split = watch_first_split;
        if (verbose)
          $display("%t window flags of chirp %0d: %h, record %h", $realtime, watch_tick.chirp, window_flags,
                   chirp_flags);
      end
      watch_open = 1'b0;
    end
  end

  task automatic check_window_flags(input string phase, input int minimum_faults);
    check(flags_missing == 0 && flags_misplaced == 0,
          $sformatf("%s: window flags once per window, %0d cycles after the last sample (%0d missing, %0d misplaced)",
                    phase, WINDOW_TAIL, flags_missing, flags_misplaced));
    check(flags_unreported == 0 && faults_inside >= minimum_faults && faults_inside_reported == faults_inside,
          $sformatf("%s: every side fault inside a window flagged on that chirp (%0d of %0d, %0d records short)",
                    phase, faults_inside_reported, faults_inside, flags_unreported));
  endtask

  task automatic clear_stats();
    flags_missing = 0;
    flags_misplaced = 0;
    flags_unreported = 0;
    faults_inside = 0;
    faults_inside_reported = 0;
    windows_checked = 0;
    windows_bad = 0;
    windows_short = 0;
    spacing_bad = 0;
    interval_bad = 0;
    sequence_bad = 0;
    ticks_seen = 0;
    ticks_both = 0;
    ticks_synthetic = 0;
    for (int b = 0; b < 16; b++) flag_seen[b] = 0;
  endtask

  task automatic check_stream(input string phase, input int minimum_windows);
    $display("%s: %0d ticks, %0d with both sides, %0d synthetic, %0d windows checked", phase, ticks_seen,
             ticks_both, ticks_synthetic, windows_checked);
    check(windows_checked >= minimum_windows && windows_bad == 0,
          $sformatf("%s: every checked window carries one sample index on all channels (%0d bad of %0d)",
                    phase, windows_bad, windows_checked));
    check(windows_short == 0 && spacing_bad == 0,
          $sformatf("%s: 512 samples per tick, at least 4 cycles apart (%0d short, %0d close)", phase,
                    windows_short, spacing_bad));
    check(interval_bad == 0 && sequence_bad == 0,
          $sformatf("%s: every tick emitted, 4497 to 4503 cycles apart, chirps in order (%0d, %0d)", phase,
                    interval_bad, sequence_bad));
  endtask

  // first sample against the trigger
  longint trigger_index = -1;
  realtime trigger_time = 0.0;
  int first_offsets [$];
  real release_ps [$];

  always @(posedge chirp_trigger) begin
    trigger_index = left_adc.encode_index;
    trigger_time = $realtime;
  end

  always @(posedge clk_proc)
    if (tick && tick_info.active && tick_info.side_status[1:0] != 2'b00 && trigger_index >= 0) begin
      first_offsets.push_back((first_index(tick_info.side_status[1:0]) - int'(trigger_index % 8192) + 8192) % 8192);
      release_ps.push_back($realtime - trigger_time);
    end

  // latency from the last bit of sample 0 at the balls to the tick
  real latency_min = 1.0e12;
  real latency_max = 0.0;

  always @(posedge clk_proc)
    if (tick && tick_info.side_status[0]) begin
      automatic real latency = $realtime - left_adc.sample_end[first_index(tick_info.side_status[1:0]) % 1024];
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end

  // gearbox slips per run
  int slips [2] = '{0, 0};

  always @(posedge adc_clk[0]) if (sides[0].capture.align_word) slips[0]++;
  always @(posedge adc_clk[1]) if (sides[1].capture.align_word) slips[1]++;

  // frame pulses at the board pin
  int frame_pulses = 0;

  always @(posedge frame_pulse) frame_pulses++;

  // trips of the continuous pairing check
  int pairing_trips = 0;
  logic trip_seen = 1'b0;

  always @(posedge clk_proc) begin
    if (aligner.box_trip && !trip_seen) pairing_trips++;
    trip_seen <= aligner.box_trip;
  end

  // capture resets reported to the detectors
  int reset_seen [2] = '{0, 0};

  always @(posedge clk_proc)
    for (int s = 0; s < 2; s++) if (capture_reset_seen[s]) reset_seen[s]++;

  // helpers
  task automatic reset_all();
    board_reset = 1'b1;
    #2_000_000;
    window_open = 1'b0;
    watch_open = 1'b0;
    last_tick_valid = 1'b0;
    board_reset = 1'b0;
    slips = '{0, 0};
  endtask

  // the monitors run on the same clock edge, so their counts are read a step later
  task automatic wait_ticks(input int count);
    for (int i = 0; i < count; i++) @(posedge clk_proc iff tick);
    #1;
  endtask

  function automatic real difference_ns();
    shortint units = capture_status[31:16];
    return real'(units) * PROC_PERIOD_PS / 4096.0 / 1000.0;
  endfunction

  task automatic wait_sides(input logic [1:0] sides_wanted, input int max_ticks, output bit reached);
    reached = 1'b0;
    for (int i = 0; i < max_ticks && !reached; i++) begin
      @(posedge clk_proc iff tick);
      if (tick_info.side_status[1:0] == sides_wanted) reached = 1'b1;
    end
    #1;
  endtask

  task automatic wait_frame_start();
    @(posedge clk_proc iff (tick && tick_info.chirp == 10'd0));
  endtask

  task automatic set_adcs(input real ppm, input real drift, input real skew_ps, input bit inverted);
    left_adc.ppm = ppm;
    right_adc.ppm = ppm;
    left_adc.drift_ppm_per_ms = drift;
    right_adc.drift_ppm_per_ms = drift;
    left_adc.skew_ps = 0.0;
    right_adc.skew_ps = skew_ps;
    left_adc.dco_inverted = inverted;
    right_adc.dco_inverted = inverted;
    left_adc.slip_bits = 0;
    right_adc.slip_bits = 0;
    left_adc.dco_enable = 1'b1;
    right_adc.dco_enable = 1'b1;
  endtask

  // clock plan on the PLL model
  logic clk_ref_25 = 1'b0;
  logic pll_reset_n = 1'b0;
  logic pll_proc;
  logic pll_mem;
  logic pll_tx;
  logic pll_tx90;
  logic pll_sdram;
  logic pll_a_lock;
  logic pll_b_lock;

  always #20000 clk_ref_25 = !clk_ref_25;

  clock_plan plan (
    .clk_ref_25   (clk_ref_25),
    .board_reset_n(pll_reset_n),
    .clk_proc     (pll_proc),
    .clk_mem      (pll_mem),
    .clk_tx       (pll_tx),
    .clk_tx90     (pll_tx90),
    .clk_sdram    (pll_sdram),
    .pll_a_lock   (pll_a_lock),
    .pll_b_lock   (pll_b_lock)
  );

  function automatic real phase_of(real delay, real period);
    real phase = delay - period * $floor(delay / period);
    return (period - phase < 2.0) ? phase - period : phase;
  endfunction

  task automatic rising_after(ref logic clock, input realtime after, output realtime edge_time);
    @(posedge clock iff $realtime > after);
    edge_time = $realtime;
  endtask

  task automatic phase_pll();
    realtime reference;
    realtime first [5];
    realtime second [5];
    realtime period [5];
    realtime lock_time;
    bit running;

    #100_000;
    pll_reset_n = 1'b1;
    lock_time = $realtime;
    wait (pll_a_lock && pll_b_lock);
    lock_time = $realtime - lock_time;
    #1_000_000;
    @(posedge clk_ref_25);
    reference = $realtime;
    fork
      begin rising_after(pll_proc, reference - 1.0, first[0]); rising_after(pll_proc, first[0], second[0]); end
      begin rising_after(pll_mem, reference - 1.0, first[1]); rising_after(pll_mem, first[1], second[1]); end
      begin rising_after(pll_tx, reference - 1.0, first[2]); rising_after(pll_tx, first[2], second[2]); end
      begin rising_after(pll_tx90, reference - 1.0, first[3]); rising_after(pll_tx90, first[3], second[3]); end
      begin rising_after(pll_sdram, reference - 1.0, first[4]); rising_after(pll_sdram, first[4], second[4]); end
    join
    $display("pll: lock after %0.2f us, periods %0.0f %0.0f %0.0f %0.0f %0.0f ps, first edges after reference %0.0f %0.0f %0.0f %0.0f %0.0f ps",
             lock_time / 1.0e6, second[0] - first[0], second[1] - first[1], second[2] - first[2], second[3] - first[3],
             second[4] - first[4], first[0] - reference, first[1] - reference, first[2] - reference,
             first[3] - reference, first[4] - reference);
    check(lock_time < 5.0e6, "clock plan: both PLL models lock within 5 us of reset release");
    for (int k = 0; k < 5; k++) period[k] = second[k] - first[k];
    check(period[0] > 11110.0 && period[0] < 11112.0 && period[1] == 10000.0 && period[2] == 8000.0 &&
          period[3] == 8000.0 && period[4] == 10000.0 &&
          phase_of(first[0] - reference, period[0]) < 2.0 && phase_of(first[0] - reference, period[0]) > -2.0 && phase_of(first[1] - reference, period[1]) == 0.0 &&
          phase_of(first[2] - reference, period[2]) == 0.0,
          "clock plan: proc 90 MHz, mem 100 MHz, tx 125 MHz, each in phase with the reference");
    check(phase_of(first[3] - first[2], period[3]) == 2000.0 && phase_of(first[4] - first[1], period[4]) == 6000.0,
          "clock plan: tx90 a quarter period after tx, sdram three VCO periods after mem");

    pll_reset_n = 1'b0;
    #200_000;
    running = 1'b0;
    fork
      begin @(posedge pll_proc or posedge pll_mem); running = 1'b1; end
      #100_000;
    join_any
    disable fork;
    check(!pll_a_lock && !pll_b_lock && !running, "clock plan: reset drops lock and stops every output");
    pll_reset_n = 1'b1;
    lock_time = $realtime;
    wait (pll_a_lock && pll_b_lock);
    check($realtime - lock_time < 5.0e6, "clock plan: lock returns after reset");

    // the capture runs on its own clocks, so the PLLs are held to save simulation time
    pll_reset_n = 1'b0;
  endtask

  // phases
  localparam int FRAME_TICKS = 8;
  localparam int JOIN_TICKS = 4 * FRAME_TICKS;

  task automatic phase_alignment();
    bit reached;
    set_adcs(60.0, 0.0, 3000.0, 1'b0);
    reset_all();
    wait_sides(2'b11, JOIN_TICKS, reached);
    check(reached, "alignment: both sides present after reset");
    clear_stats();
    frame_pulses = 0;
    wait_ticks(2 * FRAME_TICKS);
    check_stream("alignment", 2 * FRAME_TICKS - 1);
    check_window_flags("alignment", 0);
    check(frame_pulses == 2 && side_flagged == 2'b00,
          $sformatf("alignment: one frame pulse per frame (%0d in 2 frames), no side flagged", frame_pulses));
    check(capture_status[2:0] == 3'd7 && capture_status[10:8] == 3'd7,
          "alignment: status reports both sides present");
    $display("alignment: last bit of sample 0 at the left balls to tick %0.1f to %0.1f ns", latency_min / 1000.0,
             latency_max / 1000.0);
  endtask

  task automatic phase_repeated_resets();
    int offsets_all [$];
    real release_min = 1.0e12;
    real release_max = -1.0e12;
    int runs_joined = 0;
    int slip_runs [2] = '{0, 0};
    bit reached;

    // the encode clock drifts from +150 ppm downwards across the runs
    set_adcs(150.0, -40.0, -4000.0, 1'b0);
    clear_stats();
    for (int run = 0; run < 6; run++) begin
      reset_all();
      wait_sides(2'b11, JOIN_TICKS, reached);
      if (reached) runs_joined++;
      first_offsets.delete();
      release_ps.delete();
      wait_ticks(2 * FRAME_TICKS);
      foreach (first_offsets[i]) offsets_all.push_back(first_offsets[i]);
      foreach (release_ps[i]) begin
        if (release_ps[i] < release_min) release_min = release_ps[i];
        if (release_ps[i] > release_max) release_max = release_ps[i];
      end
      for (int s = 0; s < 2; s++) if (slips[s] % 2 == 1) slip_runs[s]++;
      $display("run %0d: ppm %0.1f, first-sample offsets %p, slips %0d %0d", run, left_adc.ppm_now,
               first_offsets, slips[0], slips[1]);
    end
    check(runs_joined == 6, "repeated resets: both sides present after every reset");
    check(offsets_all.size() >= 12 && offsets_all.min() == offsets_all.max(),
          $sformatf("repeated resets: first-sample index after the trigger identical in %0d chirps (%p to %p)",
                    offsets_all.size(), offsets_all.min(), offsets_all.max()));
    check(release_max - release_min <= 25000.0,
          $sformatf("repeated resets: release of sample 0 after the trigger within %0.1f ns (limit 25 ns)",
                    (release_max - release_min) / 1000.0));
    $display("gearbox: runs with an odd slip count %0d (left), %0d (right)", slip_runs[0], slip_runs[1]);
    check_stream("repeated resets", 6 * 2 * FRAME_TICKS - 12);
    check_window_flags("repeated resets", 0);
  endtask

  task automatic phase_skew_sweep();
    real skews [6] = '{-10000.0, -6000.0, -2000.0, 2000.0, 6000.0, 10000.0};
    int joined = 0;
    int bad = 0;
    int checked = 0;
    int flag_problems = 0;
    bit reached;

    foreach (skews[k])
      for (int inverted = 0; inverted < 2; inverted++) begin
        set_adcs(-80.0, 0.0, skews[k], 1'(inverted));
        reset_all();
        wait_sides(2'b11, JOIN_TICKS, reached);
        clear_stats();
        wait_ticks(FRAME_TICKS);
        if (reached) joined++;
        bad += windows_bad + windows_short + spacing_bad;
        checked += windows_checked;
        flag_problems += flags_missing + flags_misplaced + flags_unreported;
        $display("skew %0.1f ns, phase %0d: joined %b, difference %0.2f ns, one-bit delay %b %b", skews[k] / 1000.0,
                 inverted, reached, difference_ns(),
                 capture_status[5], capture_status[13]);
      end
    check(joined == 12, $sformatf("skew sweep: right side joins at every skew and phase (%0d of 12)", joined));
    check(bad == 0 && checked >= 12 * (FRAME_TICKS - 1),
          $sformatf("skew sweep: all %0d checked windows paired by one index", checked));
    check(flag_problems == 0, $sformatf("skew sweep: window flags in place and complete (%0d problems)", flag_problems));

    // beyond the window the joining side must stay out
    set_adcs(-80.0, 0.0, 27000.0, 1'b0);
    reset_all();
    clear_stats();
    wait_ticks(4 * FRAME_TICKS);
    $display("skew 27 ns: misaligned %0d, right present in %0d ticks, difference %0.2f ns", int'(misaligned_count[1]),
             ticks_both, difference_ns());
    check(int'(misaligned_count[1]) >= 1 && ticks_both == 0 && flag_seen[FLAG_RIGHT_MISALIGNED] >= 1,
          "skew beyond the window: right side rejected and flagged, never paired");
    check(tick_info.side_status[1:0] == 2'b01 && flag_seen[FLAG_RIGHT_LOST] >= 3 * FRAME_TICKS,
          "skew beyond the window: left side runs alone with right flagged lost");
    check_window_flags("skew beyond the window", 0);
  endtask

  task automatic phase_side_loss();
    bit reached;
    int lost_before;
    int handovers_before;

    set_adcs(-30.0, 20.0, 5000.0, 1'b0);
    reset_all();
    wait_sides(2'b11, JOIN_TICKS, reached);
    check(reached, "side loss: both sides present before the faults");
    clear_stats();

    // right lost in the active part
    wait_frame_start();
    #20_000_000;
    lost_before = int'(lost_count[1]);
    right_adc.dco_enable = 1'b0;
    wait_ticks(2);
    check(int'(lost_count[1]) == lost_before + 1 && tick_info.side_status[1:0] == 2'b01 &&
          tick_info.flags[FLAG_RIGHT_LOST],
          "side loss: right side flagged lost at once, left keeps running");
    wait_ticks(FRAME_TICKS);
    right_adc.dco_enable = 1'b1;
    wait_sides(2'b11, 2 * FRAME_TICKS + 1, reached);
    check(reached && tick_info.chirp == 10'd0, "side loss: right side rejoins at a frame start");

    // left, the master, lost
    wait_frame_start();
    #20_000_000;
    handovers_before = int'(handover_count);
    left_adc.dco_enable = 1'b0;
    wait_ticks(2);
    check(int'(handover_count) == handovers_before + 1 && tick_info.side_status == 8'b110 &&
          flag_seen[FLAG_MASTER_HANDOVER] >= 1,
          "side loss: master handed over to the right side");
    wait_ticks(FRAME_TICKS);
    left_adc.dco_enable = 1'b1;
    wait_sides(2'b11, 2 * FRAME_TICKS + 1, reached);
    check(reached && tick_info.chirp == 10'd0 && tick_info.side_status[2],
          "side loss: left side rejoins at a frame start, right stays master");

    // both lost, synthetic samples
    wait_frame_start();
    #20_000_000;
    left_adc.dco_enable = 1'b0;
    right_adc.dco_enable = 1'b0;
    wait_ticks(2 * FRAME_TICKS);
    check(tick_info.side_status[1:0] == 2'b00 && tick_info.flags[FLAG_NO_SIDE] && ticks_synthetic >= 2 * FRAME_TICKS - 2,
          "side loss: with no side present ticks continue with synthetic zeros");

    // left returns alone, then right
    left_adc.dco_enable = 1'b1;
    wait_sides(2'b01, 2 * FRAME_TICKS + 1, reached);
    check(reached && tick_info.chirp == 10'd0 && tick_info.flags[FLAG_TIMEBASE_STEP],
          "side loss: left side returning alone rejoins at a frame start as master, step flagged");
    right_adc.dco_enable = 1'b1;
    wait_sides(2'b11, 2 * FRAME_TICKS + 1, reached);
    check(reached && tick_info.chirp == 10'd0, "side loss: right side joins the returned master");
    wait_ticks(FRAME_TICKS);
    check_stream("side loss", 4 * FRAME_TICKS);
    check_window_flags("side loss", 3);
  endtask

  task automatic phase_dropout();
    bit reached;
    int events_before [2];
    int frame_of_event;
    int trips_before;
    int tail_chirp;
    int slave;

    set_adcs(40.0, 0.0, 0.0, 1'b0);
    reset_all();
    wait_sides(2'b11, JOIN_TICKS, reached);
    clear_stats();

    // one word of right bit clock missing in an active chirp
    for (int s = 0; s < 2; s++) events_before[s] = int'(lost_count[s]) + int'(misaligned_count[s]);
    wait_frame_start();
    frame_of_event = int'(tick_info.frame);
    trips_before = pairing_trips;
    #10_000_000;
    right_adc.drop_bit_clock(8);
    wait_ticks(1);
    $display("dropout right: lost %0d misaligned %0d, pairing check trips %0d", int'(lost_count[1]), int'(misaligned_count[1]),
             pairing_trips - trips_before);
    check(int'(misaligned_count[1]) + int'(lost_count[1]) == events_before[1] + 1 && flag_seen[FLAG_RIGHT_MISALIGNED] >= 1 &&
          pairing_trips == trips_before + 1,
          "one-word dropout on the slave: flagged by the continuous pairing check");
    wait_sides(2'b11, FRAME_TICKS + 1, reached);
    check(reached && int'(tick_info.frame) == frame_of_event + 1 && tick_info.chirp == 10'd0,
          "one-word dropout on the slave: recovered at the next frame start");

    // the same on the master
    wait_frame_start();
    frame_of_event = int'(tick_info.frame);
    trips_before = pairing_trips;
    #10_000_000;
    left_adc.drop_bit_clock(8);
    wait_ticks(1);
    $display("dropout left: lost %0d misaligned %0d handovers %0d, pairing check trips %0d", int'(lost_count[0]),
             int'(misaligned_count[0]), int'(handover_count), pairing_trips - trips_before);
    check(int'(misaligned_count[0]) + int'(lost_count[0]) == events_before[0] + 1 && tick_info.side_status == 8'b110 &&
          pairing_trips == trips_before + 1,
          "one-word dropout on the master: master flagged by the continuous pairing check and handed over");
    wait_sides(2'b11, FRAME_TICKS + 1, reached);
    check(reached && int'(tick_info.frame) == frame_of_event + 1 && tick_info.chirp == 10'd0,
          "one-word dropout on the master: recovered at the next frame start");

    // the same on the slave in the last samples of the last active chirp, which the
    // continuous check finds only after the last sample
    wait_frame_start();
    @(posedge clk_proc iff (tick && tick_info.chirp == 10'(frame_config) - 10'd1));
    tail_chirp = int'(tick_info.chirp);
    slave = master_select[0] ? 1 : 0;
    #(TAIL_FAULT_PS);
    if (slave == 1) right_adc.drop_bit_clock(8);
    else left_adc.drop_bit_clock(8);
    @(posedge clk_proc iff window_flags_valid);
    #1;
    $display("dropout at the end of the window: sides split from sample %0d, slave flagged %0d cycles after the last sample, record %h",
             reported_first_split, flag_rise_cycle[slave] - reported_last_cycle, reported_flags);
    check(reported_chirp == tail_chirp && reported_first_split >= 0 && flag_rise_cycle[slave] > reported_last_cycle &&
          (reported_flags[FLAG_LEFT_LOST + slave] || reported_flags[FLAG_LEFT_MISALIGNED + slave]),
          "one-word dropout at the end of the last active window: found after the last sample, flagged on that chirp");
    wait_sides(2'b11, FRAME_TICKS + 1, reached);
    check(reached, "one-word dropout at the end of the last active window: recovered at the next frame start");

    wait_ticks(FRAME_TICKS);
    check_stream("dropout", 2 * FRAME_TICKS);
    check_window_flags("dropout", 2);
  endtask

  task automatic phase_slip_and_resets();
    bit reached;
    int events_before;

    set_adcs(-120.0, 10.0, -3000.0, 1'b0);
    reset_all();
    wait_sides(2'b11, JOIN_TICKS, reached);
    clear_stats();

    // frame slip of one bit on the right side
    events_before = int'(misaligned_count[1]);
    wait_frame_start();
    #5_000_000;
    right_adc.slip_frame(1);
    wait_ticks(1);
    check(int'(misaligned_count[1]) == events_before + 1 && flag_seen[FLAG_RIGHT_MISALIGNED] >= 1,
          "frame slip: right side flagged misaligned");
    wait_sides(2'b11, 2 * FRAME_TICKS + 1, reached);
    check(reached && capture_status[13] && !capture_status[5],
          "frame slip: right side retrained with the one-bit delay and rejoined");

    // each capture domain reset alone in mid-traffic
    for (int s = 0; s < 2; s++) begin
      wait_frame_start();
      #30_000_000;
      force_retrain[s] = 1'b1;
      #500_000;
      force_retrain[s] = 1'b0;
      wait_ticks(1);
      check(tick_info.side_status[1 - s] && !tick_info.side_status[s] && !tick_info.flags[FLAG_NO_SIDE],
            $sformatf("capture reset of the %s side alone: that side flagged, the other keeps running",
                      s == 0 ? "left" : "right"));
      wait_sides(2'b11, 2 * FRAME_TICKS + 1, reached);
      check(reached, $sformatf("capture reset of the %s side alone: side rejoins", s == 0 ? "left" : "right"));
    end
    wait_ticks(FRAME_TICKS);
    check_stream("slip and resets", 3 * FRAME_TICKS);
    check_window_flags("slip and resets", 1);
  endtask

  // offset measurement under a dropped word
  // SIDE_OFFSET of a 6.7 ns board skew is 6,700 / 11,111 x 4,096 = 2,470 units. The pairing window stops
  // 5 ns (1,843 units) short of half a sample, which bounds the error a measurement may have.
  localparam int MEASURE_SKEW_PS = 6700;
  localparam int MEASURE_EXPECTED = 2470;
  localparam int MEASURE_TOLERANCE = 1843;

  task automatic wait_right_state(input logic [2:0] state, input int max_cycles, output bit reached);
    reached = 1'b0;
    for (int i = 0; i < max_cycles && !reached; i++) begin
      @(posedge clk_proc);
      reached = capture_status[10:8] == state;
    end
  endtask

  task automatic measure_with_dropout(input int dropped_side, input int delay_us, input string label);
    bit reached;
    bit retrained;
    bit joined;
    bit measuring = 1'b1;
    int offset;
    int events_before [2];
    int events_after [2];
    int ticks_apart;
    int flagged_ticks;

    wait_sides(2'b11, 4 * FRAME_TICKS, reached);
    check(reached && !master_select[1], $sformatf("%s: both sides present, left master, before the fault", label));

    // short frame-clock slip on the slave, undone as soon as it is flagged
    wait_frame_start();
    #5_000_000;
    right_adc.slip_frame(1);
    @(posedge clk_proc iff side_flagged[1]);
    right_adc.slip_frame(15);
    wait_right_state(3'd4, 200_000, retrained);

    if (dropped_side >= 0) begin
      #(longint'(delay_us) * 1_000_000);
      measuring = capture_status[10:8] == 3'd4;
      if (dropped_side == 1) right_adc.drop_bit_clock(8);
      else left_adc.drop_bit_clock(8);
    end

    wait_sides(2'b11, 4 * FRAME_TICKS, joined);
    offset = int'($signed(capture_status[31:16]));
    for (int s = 0; s < 2; s++) events_before[s] = int'(lost_count[s]) + int'(misaligned_count[s]);
    $display("%s: measured from status 4, joined %b at frame %0d chirp %0d, SIDE_OFFSET %0d, one-bit delay %b %b",
             label, joined, tick_info.frame, tick_info.chirp, offset, capture_status[5], capture_status[13]);
    check(retrained && measuring && joined && !capture_status[5] && !capture_status[13],
          $sformatf("%s: right side measures, still measuring at the fault, joins, no one-bit delay on either side",
                    label));
    check(offset >= MEASURE_EXPECTED - MEASURE_TOLERANCE && offset <= MEASURE_EXPECTED + MEASURE_TOLERANCE,
          $sformatf("%s: SIDE_OFFSET %0d within %0d of %0d", label, offset, MEASURE_TOLERANCE, MEASURE_EXPECTED));

    // two whole frames with no fault at the pins
    ticks_apart = 0;
    flagged_ticks = 0;
    for (int i = 0; i < 2 * FRAME_TICKS; i++) begin
      wait_ticks(1);
      if (tick_info.side_status[1:0] != 2'b11 || (tick_info.flags & 16'h000f) != 16'd0) flagged_ticks++;
      if (side_flagged != 2'b00) ticks_apart++;
    end
    for (int s = 0; s < 2; s++) events_after[s] = int'(lost_count[s]) + int'(misaligned_count[s]);
    $display("%s: after joining, %0d ticks flagged, left events %0d, right events %0d, right misaligned %0d",
             label, flagged_ticks, events_after[0] - events_before[0], events_after[1] - events_before[1],
             int'(misaligned_count[1]));
    check(flagged_ticks == 0 && ticks_apart == 0 && events_after[0] == events_before[0] &&
          events_after[1] == events_before[1],
          $sformatf("%s: never flagged after joining without a fault (%0d ticks flagged, %0d and %0d new events)",
                    label, flagged_ticks, events_after[0] - events_before[0], events_after[1] - events_before[1]));
  endtask

  task automatic phase_measurement_dropout();
    int slave_delays [6] = '{44, 73, 84, 88, 92, 97};

    set_adcs(180.0, 0.0, real'(MEASURE_SKEW_PS), 1'b0);
    reset_all();
    measure_with_dropout(-1, 0, "measurement without a fault");
    foreach (slave_delays[k])
      measure_with_dropout(1, slave_delays[k], $sformatf("slave word dropped %0d us into the measurement", slave_delays[k]));
    measure_with_dropout(0, 73, "master word dropped 73 us into the measurement");
  endtask

  // a dropped word on a master that runs alone
  task automatic lone_master_dropout(input int position, output logic [15:0] record, output int events,
                                    output bit alone, output int gap);
    int events_before;
    int previous;
    bit strobe;
    logic [15:0] tick_flags;

    wait_frame_start();
    alone = tick_info.side_status[2:0] == 3'b001 && tick_info.active;
    tick_flags = tick_info.flags;
    events_before = int'(lost_count[0]) + int'(misaligned_count[0]);
    #(longint'(position) * 50_000 - 160_000);
    left_adc.drop_bit_clock(8);

    // left sample sequence up to the strobe
    previous = -1;
    gap = -1;
    do begin
      @(posedge clk_proc);
      if (sample_valid && watch_samples <= 512) begin
        if (previous >= 0 && gap < 0 && int'(sample_data[0][15:3]) != (previous + 1) % 8192) gap = watch_samples - 1;
        previous = int'(sample_data[0][15:3]);
      end
    end while (!window_flags_valid && !tick);
    strobe = window_flags_valid;

    // a chirp whose strobe the next tick overtakes is released with both lost bits
    record = strobe ? tick_flags | window_flags : tick_flags | 16'h0003;
    #1;
    wait_ticks(1);
    events = int'(lost_count[0]) + int'(misaligned_count[0]) - events_before;
  endtask

  task automatic phase_lone_master_dropout();
    int positions [3] = '{40, 250, 460};
    bit reached;
    logic [15:0] record;
    int events;
    bit left_flagged;
    bit alone;
    int gap;

    set_adcs(70.0, 0.0, 2000.0, 1'b0);
    reset_all();
    wait_sides(2'b11, JOIN_TICKS, reached);
    check(reached && !master_select[1], "lone master dropout: both sides present, left master");

    // right bit clock stops for good in the idle part
    @(posedge clk_proc iff (tick && tick_info.chirp == 10'(frame_config)));
    right_adc.dco_enable = 1'b0;
    wait_sides(2'b01, FRAME_TICKS, reached);
    check(reached, "lone master dropout: left present alone after the right bit clock stops");

    foreach (positions[k]) begin
      wait_sides(2'b01, 4 * FRAME_TICKS, reached);
      lone_master_dropout(positions[k], record, events, alone, gap);
      left_flagged = record[FLAG_LEFT_LOST] || record[FLAG_LEFT_MISALIGNED];
      $display("lone master dropout %0d samples into chirp 0: left samples skip one at sample %0d, record %h, left events %0d",
               positions[k], gap, record, events);
      check(reached && alone && gap > 0 && gap < 512,
            $sformatf("lone master dropout %0d samples into the window: left alone as master, one left sample missing at sample %0d",
                      positions[k], gap));
      check(left_flagged && events >= 1,
            $sformatf("lone master dropout %0d samples into the window: left lost or misaligned on that chirp (record %h), event counted (%0d)",
                      positions[k], record, events));
    end
    right_adc.dco_enable = 1'b1;
  endtask

  string only = "";

  initial begin
    if ($test$plusargs("verbose")) verbose = 1'b1;
    void'($value$plusargs("only=%s", only));
    if (only == "" || only == "pll") phase_pll();
    #100_000;
    if (only == "" || only == "alignment") phase_alignment();
    if (only == "" || only == "resets") phase_repeated_resets();
    if (only == "" || only == "skew") phase_skew_sweep();
    if (only == "" || only == "loss") phase_side_loss();
    if (only == "" || only == "dropout") phase_dropout();
    if (only == "" || only == "slip") phase_slip_and_resets();
    if (only == "" || only == "measure") phase_measurement_dropout();
    if (only == "" || only == "lone") phase_lone_master_dropout();
    check(joins_seen >= 2 && joins_flagged == 0,
          $sformatf("first chirp after a side joins: no lost flag for that side (%0d of %0d joins flagged)",
                    joins_flagged, joins_seen));
    if (only == "")
      check(reset_seen[0] >= 3 && reset_seen[1] >= 3,
            $sformatf("capture resets reported to the detectors (%0d left, %0d right)", reset_seen[0], reset_seen[1]));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "failures");
    $finish;
  end

endmodule
