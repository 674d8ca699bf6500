module adc_capture #(
  // both sides are built alike, SIDE only names the instance
  /* verilator lint_off UNUSEDPARAM */
  parameter int SIDE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  // pads
  input  logic        adc_dco_p,
  input  logic        adc_fco_p,
  input  logic [3:0]  adc_data_p,

  // capture domain
  output logic        adc_clk,
  output logic        adc_reset,
  input  logic [7:0]  frame_config,
  input  logic [9:0]  first_sample,
  input  logic [9:0]  frame_period,
  input  logic        sequencer_valid,
  input  logic [29:0] capture_delay,
  input  logic        delay_valid,
  output logic        chirp_trigger,
  output logic        frame_pulse,

  // proc domain
  input  logic        clk_proc,
  input  logic        proc_reset,
  input  logic        retrain,
  input  logic        master,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [15:0] load_count,
  input  logic [9:0]  load_position,
  input  logic [9:0]  load_chirp,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [15:0] word_count,
  output logic [63:0] word_samples,
  output logic [9:0]  word_position,
  output logic [9:0]  word_chirp,
  output logic        word_window,
  output logic        word_active,
  output logic        word_last_chirp,
  output logic        word_timebase,
  output logic        word_bit_shift,
  output logic        clock_alive,
  output logic        pattern_locked
);

  localparam int LANES = 5;
  localparam int FRAME_LANE = 4;
  localparam int TRIGGER_SAMPLES = 20;
  localparam int QUIET_LIMIT = 32;
  localparam int SETTINGS_WAIT = 63;
  localparam int WORD_BITS = 105;

  // proc-side start-up of the edge clock
  // The edge clock is stopped while the divider leaves reset, so both start in phase.
  // stop_edge and divider_reset drive clock primitives from proc flops on purpose.
  typedef enum logic [1:0] {START_HOLD, START_DIVIDER, START_EDGE, START_RUN} start_state_t;

  start_state_t start_state;
  logic [3:0] start_timer;
  logic stop_edge;
  logic divider_reset;
  logic domain_reset_request;

  always_ff @(posedge clk_proc or posedge proc_reset)
    if (proc_reset) begin
      start_state <= START_HOLD;
      start_timer <= '0;
      stop_edge <= 1'b1;
      divider_reset <= 1'b1;
      domain_reset_request <= 1'b1;
    end else if (retrain) begin
      start_state <= START_HOLD;
      start_timer <= '0;
      stop_edge <= 1'b1;
      divider_reset <= 1'b1;
      domain_reset_request <= 1'b1;
    end else begin
      start_timer <= start_timer + 4'd1;
      case (start_state)
        START_HOLD:
          if (start_timer == 4'hf) begin
            divider_reset <= 1'b0;
            start_state <= START_DIVIDER;
          end
        START_DIVIDER:
          if (start_timer == 4'hf) begin
            stop_edge <= 1'b0;
            start_state <= START_EDGE;
          end
        START_EDGE:
          if (start_timer == 4'hf) begin
            domain_reset_request <= 1'b0;
            start_state <= START_RUN;
          end
        default: ;
      endcase
    end

  // clocks
  logic edge_clk;
  logic align_word;

  ECLKSYNCB edge_sync (
    .ECLKI(adc_dco_p),
    .STOP (stop_edge),
    .ECLKO(edge_clk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI   (edge_clk),
    .RST    (divider_reset),
    .ALIGNWD(align_word),
    .CDIVX  (adc_clk)
  );

  reset_sync domain_reset_sync (
    .clk        (adc_clk),
    .async_reset(domain_reset_request),
    .reset      (adc_reset)
  );

  // lanes
  logic [LANES-1:0] lane_pad;
  logic [LANES-1:0] lane_delayed;
  logic delay_load_n;
  logic [LANES-1:0] delay_move;
  logic [LANES-1:0] delay_direction;
  logic [3:0] lane_nibble [LANES];

  assign lane_pad = {adc_fco_p, adc_data_p};

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    /* verilator lint_off PINCONNECTEMPTY */
    // the delay is steered by counting steps, so the limit flag is not needed
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A        (lane_pad[lane]),
      .LOADN    (delay_load_n),
      .MOVE     (delay_move[lane]),
      .DIRECTION(delay_direction[lane]),
      .Z        (lane_delayed[lane]),
      .CFLAG    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F gearbox (
      .D      (lane_delayed[lane]),
      .SCLK   (adc_clk),
      .ECLK   (edge_clk),
      .RST    (divider_reset),
      .ALIGNWD(1'b0),
      .Q0     (lane_nibble[lane][3]),
      .Q1     (lane_nibble[lane][2]),
      .Q2     (lane_nibble[lane][1]),
      .Q3     (lane_nibble[lane][0])
    );
  end

  // one-bit delay for an odd word boundary
  logic bit_shift;
  logic [3:0] previous_nibble [LANES];
  logic [3:0] nibble [LANES];

  always_ff @(posedge adc_clk)
    for (int lane = 0; lane < LANES; lane++) previous_nibble[lane] <= lane_nibble[lane];

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      nibble[lane] = bit_shift ? {previous_nibble[lane][0], lane_nibble[lane][3:1]} : lane_nibble[lane];

  // settings seen by the capture domain
  logic [5:0] delay_target [LANES];

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      delay_target[lane] = delay_valid ? capture_delay[6*lane +: 6] : 6'd0;

  // delay set-up and word alignment
  typedef enum logic [2:0] {
    STAGE_LOAD, STAGE_SETTINGS, STAGE_DELAY, STAGE_SETTLE, STAGE_SEARCH, STAGE_LOCKED
  } stage_t;

  stage_t stage;
  logic [5:0] stage_timer;
  logic [1:0] step_phase;
  logic [5:0] delay_taps [LANES];
  logic [7:0] frame_history;
  logic [3:0] frame_seen;
  logic [1:0] frame_phase;
  logic locked;
  logic delay_done;
  logic frame_high;
  logic frame_low;
  logic frame_even_slip;
  logic frame_odd_slip;

  always_comb begin
    delay_done = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (delay_taps[lane] != delay_target[lane]) delay_done = 1'b0;
  end

  assign frame_high = nibble[FRAME_LANE] == 4'b1111;
  assign frame_low = nibble[FRAME_LANE] == 4'b0000;
  assign frame_even_slip = nibble[FRAME_LANE] == 4'b0011 || nibble[FRAME_LANE] == 4'b1100;
  assign frame_odd_slip = nibble[FRAME_LANE] == 4'b0111 || nibble[FRAME_LANE] == 4'b0001 ||
                          nibble[FRAME_LANE] == 4'b1000 || nibble[FRAME_LANE] == 4'b1110;

  always_ff @(posedge adc_clk or posedge adc_reset)
    if (adc_reset) begin
      stage <= STAGE_LOAD;
      stage_timer <= '0;
      step_phase <= '0;
      delay_load_n <= 1'b0;
      delay_move <= '0;
      delay_direction <= '0;
      for (int lane = 0; lane < LANES; lane++) delay_taps[lane] <= '0;
      bit_shift <= 1'b0;
      align_word <= 1'b0;
      frame_history <= '0;
      frame_seen <= '0;
      frame_phase <= '0;
      locked <= 1'b0;
    end else begin
      stage_timer <= stage_timer + 6'd1;
      align_word <= 1'b0;
      frame_phase <= frame_phase + 2'd1;

      case (stage)
        STAGE_LOAD:
          if (stage_timer == 6'd3) begin
            delay_load_n <= 1'b1;
            stage <= STAGE_SETTINGS;
            stage_timer <= '0;
          end

        // the delay copy arrives a few cycles after reset, zero taps if it never does
        STAGE_SETTINGS:
          if (delay_valid || stage_timer == 6'(SETTINGS_WAIT)) begin
            stage <= STAGE_DELAY;
            step_phase <= '0;
          end

        // one tap per lane every four cycles, direction set ahead of the move pulse
        STAGE_DELAY: begin
          step_phase <= step_phase + 2'd1;
          case (step_phase)
            2'd0:
              for (int lane = 0; lane < LANES; lane++)
                delay_direction[lane] <= delay_target[lane] < delay_taps[lane];
            2'd1:
              for (int lane = 0; lane < LANES; lane++)
                delay_move[lane] <= delay_taps[lane] != delay_target[lane];
            2'd2: begin
              delay_move <= '0;
              for (int lane = 0; lane < LANES; lane++)
                if (delay_move[lane])
                  delay_taps[lane] <= delay_direction[lane] ? delay_taps[lane] - 6'd1 : delay_taps[lane] + 6'd1;
            end
            default:
              if (delay_done) begin
                stage <= STAGE_SETTLE;
                stage_timer <= '0;
              end
          endcase
        end

        STAGE_SETTLE:
          if (stage_timer == 6'd15) begin
            stage <= STAGE_SEARCH;
            frame_seen <= '0;
          end

        // A nibble that is half high shows a two-bit offset, fixed by a divider slip. A
        // nibble with one or three high bits shows an odd offset, fixed by the one-bit delay.
        // Eight clean nibbles in the order high, high, low, low give the lock, and the
        // next nibble starts a sample.
        STAGE_SEARCH:
          if (frame_even_slip) begin
            align_word <= 1'b1;
            stage <= STAGE_SETTLE;
            stage_timer <= '0;
          end else if (frame_odd_slip) begin
            bit_shift <= !bit_shift;
            stage <= STAGE_SETTLE;
            stage_timer <= '0;
          end else if (frame_high || frame_low) begin
            frame_history <= {frame_history[6:0], frame_high};
            if (frame_seen != 4'd8) frame_seen <= frame_seen + 4'd1;
            if (frame_seen == 4'd8 && frame_history == 8'b1100_1100 && frame_high) begin
              stage <= STAGE_LOCKED;
              locked <= 1'b1;
              frame_phase <= 2'd1;
            end else if (frame_seen == 4'd8 && frame_history != 8'b1001_1001 &&
                         frame_history != 8'b0011_0011 && frame_history != 8'b0110_0110) begin
              stage <= STAGE_SETTLE;
              stage_timer <= '0;
            end
          end else begin
            stage <= STAGE_SETTLE;
            stage_timer <= '0;
          end

        // any nibble off the pattern drops the lock at once
        STAGE_LOCKED:
          if (nibble[FRAME_LANE] != ((frame_phase < 2'd2) ? 4'b1111 : 4'b0000)) begin
            locked <= 1'b0;
            stage <= STAGE_SETTLE;
            stage_timer <= '0;
          end

        default: stage <= STAGE_LOAD;
      endcase
    end

  // sample assembly
  logic [11:0] assembly [4];
  logic [15:0] sample [4];
  logic sample_strobe;

  always_ff @(posedge adc_clk)
    for (int lane = 0; lane < 4; lane++) begin
      assembly[lane] <= {assembly[lane][7:0], nibble[lane]};
      if (frame_phase == 2'd3) sample[lane] <= {assembly[lane], nibble[lane]};
    end

  always_ff @(posedge adc_clk or posedge adc_reset)
    if (adc_reset) sample_strobe <= 1'b0;
    else sample_strobe <= locked && stage == STAGE_LOCKED && frame_phase == 2'd3;

  // timebase load from proc
  logic load_arrived;
  logic [35:0] load_data;
  logic load_pending;
  logic [4:0] trigger_left;
  logic [4:0] frame_left;
  logic [15:0] pending_count;
  logic [9:0] pending_position;
  logic [9:0] pending_chirp;

  /* verilator lint_off PINCONNECTEMPTY */
  // neither end needs to see the other's reset
  cdc_handshake #(.WIDTH(36)) load_transfer (
    .source_clk            (clk_proc),
    .source_reset          (proc_reset),
    .source_valid          (load_valid),
    .source_ready          (load_ready),
    .source_data           ({load_count, load_position, load_chirp}),
    .source_peer_reset     (),
    .destination_clk       (adc_clk),
    .destination_reset     (adc_reset),
    .destination_valid     (load_arrived),
    .destination_data      (load_data),
    .destination_peer_reset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // master select
  logic master_adc;

  cdc_bit_sync master_sync (
    .clk     (adc_clk),
    .reset   (adc_reset),
    .data_in (master),
    .data_out(master_adc)
  );

  // sample counter and chirp timebase
  // A sample completes every fourth cycle and the timebase changes only then, so the stamp
  // of the next sample is prepared in three registered steps between two samples. A load
  // that arrives less than three cycles before its sample is taken as missed.
  logic [15:0] count;
  logic [9:0] position;
  logic [9:0] chirp;
  logic timebase_valid;
  logic [9:0] working_period;
  logic [7:0] working_config;
  logic [9:0] working_first;
  logic [15:0] load_ahead;

  // step one
  logic load_hit;
  logic load_past;
  logic frame_start_running;
  logic frame_start_loaded;

  // step two
  logic [9:0] stamp_position;
  logic [9:0] stamp_chirp;
  logic stamp_valid;
  logic [9:0] effective_period;
  logic [7:0] effective_config;
  logic [9:0] effective_first;
  logic settings_taken;

  // step three
  logic stamp_window;
  logic stamp_active;
  logic stamp_last_chirp;
  logic stamp_start;
  logic stamp_frame_start;
  logic [9:0] next_position;
  logic [9:0] next_chirp;
  logic last_chirp_now;

  assign load_ahead = pending_count - count;
  assign settings_taken = sequencer_valid && (load_hit || (load_hit ? frame_start_loaded : frame_start_running));
  assign last_chirp_now = stamp_chirp >= effective_period - 10'd1;

  always_ff @(posedge adc_clk) begin
    load_hit <= load_pending && load_ahead == 16'd0;
    load_past <= load_pending && load_ahead[15];
    frame_start_running <= position == 10'd0 && chirp == 10'd0;
    frame_start_loaded <= pending_position == 10'd0 && pending_chirp == 10'd0;

    stamp_position <= load_hit ? pending_position : position;
    stamp_chirp <= load_hit ? pending_chirp : chirp;
    stamp_valid <= load_hit || timebase_valid;
    if (settings_taken) begin
      effective_period <= (frame_period == 10'd0) ? 10'd1 : frame_period;
      effective_config <= frame_config;
      effective_first <= first_sample;
    end else begin
      effective_period <= working_period;
      effective_config <= working_config;
      effective_first <= working_first;
    end

    stamp_window <= stamp_valid && stamp_position == effective_first;
    stamp_active <= stamp_chirp < {2'b00, effective_config};
    stamp_last_chirp <= last_chirp_now;
    stamp_start <= stamp_valid && stamp_position == 10'd0;
    stamp_frame_start <= stamp_chirp == 10'd0;
    if (stamp_position == 10'd999) begin
      next_position <= '0;
      next_chirp <= last_chirp_now ? 10'd0 : stamp_chirp + 10'd1;
    end else begin
      next_position <= stamp_position + 10'd1;
      next_chirp <= stamp_chirp;
    end
  end

  always_ff @(posedge adc_clk or posedge adc_reset)
    if (adc_reset) begin
      count <= '0;
      position <= '0;
      chirp <= '0;
      timebase_valid <= 1'b0;
      working_period <= 10'd800;
      working_config <= 8'd128;
      working_first <= 10'd64;
      load_pending <= 1'b0;
      pending_count <= '0;
      pending_position <= '0;
      pending_chirp <= '0;
      trigger_left <= '0;
      frame_left <= '0;
      chirp_trigger <= 1'b0;
      frame_pulse <= 1'b0;
    end else begin
      if (load_arrived) begin
        load_pending <= 1'b1;
        {pending_count, pending_position, pending_chirp} <= load_data;
      end else if (sample_strobe && (load_hit || load_past)) begin
        load_pending <= 1'b0;
      end

      if (sample_strobe) begin
        count <= count + 16'd1;
        position <= next_position;
        chirp <= next_chirp;
        timebase_valid <= stamp_valid;
        working_period <= effective_period;
        working_config <= effective_config;
        working_first <= effective_first;

        if (trigger_left != 5'd0) trigger_left <= trigger_left - 5'd1;
        if (frame_left != 5'd0) frame_left <= frame_left - 5'd1;
        if (master_adc && stamp_start) begin
          if (stamp_active) trigger_left <= 5'(TRIGGER_SAMPLES);
          if (stamp_frame_start) frame_left <= 5'(TRIGGER_SAMPLES);
        end
      end

      chirp_trigger <= trigger_left != 5'd0;
      frame_pulse <= frame_left != 5'd0;
    end

  // crossing to proc
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] read_word;

  assign write_word = {count, sample[3], sample[2], sample[1], sample[0], stamp_position, stamp_chirp,
                       stamp_window, stamp_active, stamp_last_chirp, stamp_valid, bit_shift};

  /* verilator lint_off PINCONNECTEMPTY */
  // A word that finds the fifo full or held in reset is dropped, and the gap in the
  // counter shows it. The aligner reads every word at once, so fill counts are not needed.
  cdc_async_fifo #(.WIDTH(WORD_BITS), .ADDRESS_BITS(4)) words (
    .write_clk  (adc_clk),
    .write_reset(adc_reset),
    .write_valid(sample_strobe),
    .write_ready(),
    .write_stopped(),
    .write_full (),
    .write_data (write_word),
    .write_count(),
    .read_clk   (clk_proc),
    .read_reset (proc_reset),
    .read_valid (word_valid),
    .read_ready (word_ready),
    .read_empty (),
    .read_data  (read_word),
    .read_count ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {word_count, word_samples, word_position, word_chirp, word_window, word_active,
          word_last_chirp, word_timebase, word_bit_shift} = read_word;

  // clock watchdog and lock status
  // The toggle changes once per sample, slow enough for proc to see every change.
  logic alive_toggle;
  logic alive_sync;
  logic alive_seen;
  logic [5:0] quiet;

  always_ff @(posedge adc_clk or posedge adc_reset)
    if (adc_reset) alive_toggle <= 1'b0;
    else if (frame_phase == 2'd0) alive_toggle <= !alive_toggle;

  cdc_bit_sync #(.WIDTH(2)) status_sync (
    .clk     (clk_proc),
    .reset   (proc_reset),
    .data_in ({alive_toggle, locked}),
    .data_out({alive_sync, pattern_locked})
  );

  always_ff @(posedge clk_proc or posedge proc_reset)
    if (proc_reset) begin
      alive_seen <= 1'b0;
      quiet <= 6'(QUIET_LIMIT);
    end else begin
      alive_seen <= alive_sync;
      if (alive_sync != alive_seen) quiet <= '0;
      else if (quiet != 6'(QUIET_LIMIT)) quiet <= quiet + 6'd1;
    end

  assign clock_alive = quiet != 6'(QUIET_LIMIT);

endmodule
