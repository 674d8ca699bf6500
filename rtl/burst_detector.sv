module burst_detector
  import rim_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  // the repair and transform fields of the settings bus are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  proc_settings_t      settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                side_flagged,
  input  logic                capture_reset_seen,
  input  logic                tick,
  input  tick_info_t          tick_info,
  input  logic                sample_valid,
  input  logic                sample_first,
  input  logic signed [15:0]  sample_data,
  input  logic                window_flags_valid,
  input  logic [15:0]         window_flags,
  output logic                clean_valid,
  output logic                clean_first,
  output logic signed [15:0]  clean_data,
  output logic                span_valid,
  output span_list_t          span_list,
  output tick_info_t          span_tick
);

  // chirp settings, latched at the tick
  logic [1:0] mode;
  logic [7:0] guard;
  logic [5:0] training;
  logic [15:0] scale;
  logic [5:0] margin;
  logic [6:0] merge_limit;
  logic [3:0] dc_alpha;

  logic [4:0] order_clamped;
  logic [6:0] limit_wide;

  always_comb begin
    order_clamped = (settings.order > 5'd16) ? 5'd16 : settings.order;
    limit_wide = (settings.gap > {1'b0, order_clamped}) ? {1'b0, settings.gap} : {2'b00, order_clamped};
    if (limit_wide == 7'd0)
      limit_wide = 7'd1;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      mode <= '0;
      guard <= '0;
      training <= 6'd1;
      scale <= '0;
      margin <= '0;
      merge_limit <= 7'd1;
      dc_alpha <= '0;
    end else if (tick) begin
      mode <= settings.detect_mode[1] ? 2'd2 : {1'b0, settings.detect_mode[0]};
      guard <= (settings.guard > 8'(MAX_GUARD)) ? 8'(MAX_GUARD) : settings.guard;
      if (settings.training == 6'd0)
        training <= 6'd1;
      else if (settings.training > 6'(MAX_TRAINING))
        training <= 6'(MAX_TRAINING);
      else
        training <= settings.training;
      scale <= settings.scale;
      margin <= settings.margin;
      merge_limit <= limit_wide;
      dc_alpha <= (settings.dc_alpha > 4'd8) ? 4'd8 : settings.dc_alpha;
    end
  end

  // tick record and window flags
  // The span list is held until the window flags are merged into the record, so that a side
  // fault inside the window is reported with this chirp even when the list is ready first.
  // A chirp still held at the next tick is released in that tick cycle, which the repair
  // engine still takes for it. Its record then carries both lost bits, because the window's
  // events are unknown, and its list is empty unless complete, because a window cut short
  // by the tick leaves stale samples in the engine's buffer.
  localparam logic [15:0] SIDE_LOST_FLAGS = (16'd1 << FLAG_LEFT_LOST) | (16'd1 << FLAG_RIGHT_LOST);

  logic list_done;
  logic flags_due;
  logic list_waiting;
  logic list_ready;
  logic held;
  logic released;
  logic overdue;
  tick_info_t record;
  span_list_t listed;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      record <= '0;
      flags_due <= 1'b0;
      list_waiting <= 1'b0;
      held <= 1'b0;
    end else if (tick) begin
      record <= tick_info;
      flags_due <= 1'b1;
      list_waiting <= 1'b0;
      held <= 1'b1;
    end else begin
      if (window_flags_valid && flags_due) begin
        record.flags <= record.flags | window_flags;
        flags_due <= 1'b0;
      end
      list_waiting <= (list_waiting || list_done) && flags_due;
      if (released)
        held <= 1'b0;
    end
  end

  assign list_ready = list_done || list_waiting;
  assign released = list_ready && !flags_due;
  assign overdue = tick && held && !released;
  assign span_valid = released || overdue;

  always_comb begin
    span_tick = record;
    span_list = listed;
    if (overdue) begin
      span_tick.flags = record.flags | SIDE_LOST_FLAGS;
      if (!list_ready) begin
        span_list.count = '0;
        span_list.overflow = 1'b0;
      end
      // a window restarted under the same frame and chirp is sent in place of this one
      if (tick_info.frame == record.frame && tick_info.chirp == record.chirp)
        span_tick.active = 1'b0;
    end
  end

  // sample counting
  logic in_chirp;
  logic [8:0] sample_count;
  logic [8:0] sample_index;
  logic accept;
  logic last_sample;

  assign sample_index = tick ? 9'd0 : sample_count;
  assign accept = sample_valid && (tick || in_chirp);
  assign last_sample = accept && sample_index == 9'd511;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      in_chirp <= 1'b0;
      sample_count <= '0;
    end else begin
      if (tick)
        in_chirp <= 1'b1;
      if (accept) begin
        sample_count <= sample_index + 9'd1;
        if (last_sample)
          in_chirp <= 1'b0;
      end else if (tick) begin
        sample_count <= '0;
      end
    end
  end

  // offset subtraction
  // The offset is held with 128 added, so that its top bits are already the rounded offset.
  logic signed [23:0] offset;
  logic signed [15:0] offset_round;
  logic signed [17:0] difference;
  logic signed [15:0] corrected;

  assign offset_round = offset[23:8];

  always_comb begin
    difference = 18'(sample_data) - 18'(offset_round);
    if (difference > 18'sd32767)
      corrected = 16'sh7fff;
    else if (difference < -18'sd32768)
      corrected = 16'sh8000;
    else
      corrected = difference[15:0];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      clean_valid <= 1'b0;
      clean_first <= 1'b0;
      clean_data <= '0;
    end else begin
      clean_valid <= accept;
      clean_first <= accept && sample_first;
      if (accept)
        clean_data <= corrected;
    end
  end

  // chirp mean and offset update
  // The next tick may come 4 cycles after sample 511, so the step is shifted in one cycle and the
  // new offset is in place for its sample 0. The sum starts at 256, so that half of it is the mean
  // with the 128 of the held offset already added.
  logic signed [24:0] chirp_sum;
  logic active;
  logic flagged;
  logic seeded;
  logic update_start;
  logic update_seed;
  logic update_shift;
  logic update_add;
  logic signed [24:0] mean_step;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      active <= 1'b0;
      flagged <= 1'b0;
      seeded <= 1'b0;
      update_start <= 1'b0;
      update_seed <= 1'b0;
      update_shift <= 1'b0;
      update_add <= 1'b0;
      offset <= 24'sd128;
    end else begin
      if (tick) begin
        active <= tick_info.active;
        flagged <= side_flagged;
      end else begin
        flagged <= flagged || side_flagged;
      end

      // a capture reset in the last-sample cycle still counts for this chirp
      update_start <= 1'b0;
      if (last_sample && active && !flagged && !side_flagged) begin
        update_start <= 1'b1;
        update_seed <= !seeded || capture_reset_seen;
        seeded <= 1'b1;
      end else if (capture_reset_seen) begin
        seeded <= 1'b0;
      end

      update_shift <= update_start;
      update_add <= update_shift;
      if (update_add)
        offset <= 24'(25'(offset) + mean_step);
    end
  end

  // datapath registers, never read before they are written
  // a seed takes the whole difference, so the sum replaces the offset
  always_ff @(posedge clk) begin
    if (accept)
      chirp_sum <= ((sample_index == 9'd0) ? 25'sd256 : chirp_sum) + 25'(sample_data);

    if (update_start)
      mean_step <= 25'(chirp_sum >>> 1) - 25'(offset);
    else if (update_shift && !update_seed)
      mean_step <= mean_step >>> dc_alpha;
  end

  // detection statistic
  logic signed [15:0] previous;
  logic [8:0] clean_index;
  logic signed [16:0] step;
  logic statistic_valid;
  logic [8:0] statistic_index;
  logic [15:0] statistic;

  assign step = 17'(clean_data) - 17'(previous);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      previous <= '0;
      clean_index <= '0;
      statistic_valid <= 1'b0;
      statistic_index <= '0;
      statistic <= '0;
    end else begin
      if (accept)
        clean_index <= sample_index;
      statistic_valid <= clean_valid && clean_index != 9'd0;
      if (clean_valid) begin
        previous <= clean_data;
        statistic_index <= clean_index;
        statistic <= step[16] ? 16'(-step) : step[15:0];
      end
    end
  end

  // windows, threshold, spans
  logic cell_valid;
  logic [8:0] cell_index;
  logic [15:0] cell_statistic;
  logic [20:0] lead_sum;
  logic [20:0] lag_sum;
  logic flag_valid;
  logic flag;
  logic [8:0] flag_index;

  detector_windows windows (
    .clk,
    .reset,
    .start(tick),
    .guard,
    .training,
    .statistic_valid,
    .statistic_index,
    .statistic,
    .cell_valid,
    .cell_index,
    .cell_statistic,
    .lead_sum,
    .lag_sum
  );

  detector_threshold threshold (
    .clk,
    .reset,
    .start(tick),
    .mode,
    .training,
    .scale,
    .cell_valid,
    .cell_index,
    .cell_statistic,
    .lead_sum,
    .lag_sum,
    .flag_valid,
    .flag,
    .flag_index
  );

  detector_spans spans (
    .clk,
    .reset,
    .start(tick),
    .margin,
    .merge_limit,
    .flag_valid,
    .flag,
    .flag_index,
    .span_valid(list_done),
    .span_list (listed)
  );

endmodule
