module burg_fill
  import burg_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic abort,
  input logic [8:0] span_start,
  input logic [9:0] span_length,
  input logic use_left,
  input logic use_right,
  input logic prepare,
  input logic [16:0] step_weight,
  input logic forward_valid,
  input logic signed [15:0] forward_value,
  input logic backward_valid,
  input logic signed [15:0] backward_value,
  input logic taper_start,
  output logic [8:0] read_address,
  input logic signed [15:0] read_data,
  output logic write_enable,
  output logic [8:0] write_address,
  output logic signed [15:0] write_data,
  output logic signed [17:0] multiplier_a,
  output logic signed [17:0] multiplier_b,
  input logic signed [35:0] product,
  output logic busy
);

  // One job per cycle, written back 8 cycles after its read as own + rnd((other - own) w, 17). The
  // cross-fade b + rnd((f - b) w, 17) equals f + rnd((b - f) (2^17 - w), 17), so a forward job blends
  // with the complement weight and every job keeps its own value as the base. A job without partner,
  // and the zero of the taper, take the weight 0 and write their own value.
  typedef struct packed {
    logic lane;
    logic backward;
    logic memory;
    logic silent;
    logic [2:0] ramp;
    logic signed [15:0] own;
    logic signed [15:0] other;
    logic [8:0] address;
  } job_t;

  job_t job;
  job_t stage1;
  job_t stage_wait;
  // the partner source is spent once stage 2 holds the partner
  /* verilator lint_off UNUSEDSIGNAL */
  job_t stage2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic job_valid;
  logic [7:1] valid;
  logic [8:0] address [4:7];
  logic signed [15:0] base [4:7];
  logic [17:0] weight_q;

  logic [8:0] forward_address;
  logic [8:0] backward_address;
  logic [17:0] complement_weight;
  logic [9:0] remainder;
  logic [16:0] step_weight_q;
  logic [1:0] prepare_delay;
  logic signed [15:0] forward_previous;
  logic signed [15:0] backward_previous;
  logic signed [15:0] backward_earlier;
  logic backward_pending;
  logic advance;
  logic [3:1] weight_advance;

  logic tapering;
  logic [3:0] taper_index;
  logic [9:0] taper_remaining;
  logic [3:0] ramp;

  logic signed [16:0] difference;
  logic [15:0] rounded;
  logic rounding;

  // Step t pairs forward sample t with backward sample L-1-t. Until the lanes meet each writes its raw
  // prediction into the span, after that each blends with the one the other lane left there. Next to
  // the meeting point that write is still in flight, so the partner comes from a register. With both
  // lanes the backward job follows a cycle after the forward one, and the lanes step after it. Steps
  // are 4 cycles apart, so the backward write of two steps back is in flight as well.
  // gap_half and gap_odd hold L - 2t, which is 1 - (2t - (L-1)), halved and its parity. A span is at
  // most 511 long, so L - 2t lies in -509 to 511.
  logic signed [8:0] gap_half;
  logic gap_odd;
  logic gap_zero;
  logic before_meeting;
  logic [1:0] balance;

  assign gap_zero = gap_half == 9'sd0;
  assign before_meeting = !gap_half[8] && !gap_zero;

  // balance 2t - (L-1) as far as it matters, 3 for anything above 2
  always_comb begin
    if (gap_zero)
      balance = gap_odd ? 2'd0 : 2'd1;
    else if (gap_half == -9'sd1 && gap_odd)
      balance = 2'd2;
    else
      balance = 2'd3;
  end

  always_comb begin
    job = '0;
    job_valid = 1'b0;
    if (tapering) begin
      job_valid = 1'b1;
      job.memory = 1'b1;
      job.silent = 1'b1;
      job.address = forward_address;
      if (!taper_index[3] && {1'b0, taper_index[2:0]} < ramp) begin
        job.silent = 1'b0;
        job.ramp = taper_index[2:0];
      end else if (taper_remaining[9:4] == '0 && taper_remaining[3:0] <= ramp) begin
        job.silent = 1'b0;
        job.ramp = taper_remaining[2:0] - 3'd1;
      end
    end else if (forward_valid && use_left) begin
      job_valid = 1'b1;
      job.lane = 1'b1;
      job.own = forward_value;
      job.address = forward_address;
      job.silent = !use_right || before_meeting;
      job.memory = balance == 2'd3;
      case (balance)
        2'd0: job.other = backward_value;
        2'd1: job.other = backward_previous;
        default: job.other = backward_earlier;
      endcase
    end else if ((backward_valid && !use_left) || backward_pending) begin
      // the middle sample of an odd span is written by the forward lane alone
      job_valid = !backward_pending || !(gap_zero && gap_odd);
      job.lane = 1'b1;
      job.backward = 1'b1;
      job.own = backward_value;
      job.address = backward_address;
      job.silent = !use_left || before_meeting;
      job.memory = balance != 2'd1;
      job.other = forward_previous;
    end
  end

  assign read_address = job.address;
  assign advance = backward_pending || (forward_valid && use_left && !use_right)
                   || (backward_valid && !use_left);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      valid <= '0;
      write_enable <= 1'b0;
      backward_pending <= 1'b0;
      weight_advance <= '0;
      tapering <= 1'b0;
      prepare_delay <= '0;
    end else begin
      valid <= {valid[6:1], job_valid};
      write_enable <= valid[7];
      backward_pending <= forward_valid && use_left && backward_valid;
      weight_advance <= {weight_advance[2:1], advance};
      prepare_delay <= {prepare_delay[0], prepare};
      if (taper_start)
        tapering <= 1'b1;
      else if (taper_remaining == 10'd1)
        tapering <= 1'b0;
      if (abort) begin
        valid <= '0;
        write_enable <= 1'b0;
        backward_pending <= 1'b0;
        weight_advance <= '0;
        tapering <= 1'b0;
        prepare_delay <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    // taper counters, the head ramp index stops at 8
    if (taper_start) begin
      ramp <= span_length >= 10'd16 ? 4'd8 : 4'(span_length >> 1);
      taper_index <= '0;
      taper_remaining <= span_length;
    end else if (tapering) begin
      if (!taper_index[3])
        taper_index <= taper_index + 4'd1;
      taper_remaining <= taper_remaining - 10'd1;
    end

    // the taper walks the span with the forward lane's address
    if (prepare_delay[1] || taper_start)
      forward_address <= span_start;
    else if (advance || tapering)
      forward_address <= forward_address + 9'd1;
    if (prepare_delay[1]) begin
      backward_address <= 9'(10'(span_start) + span_length - 10'd1);
      gap_half <= 9'(span_length >> 1);
      gap_odd <= span_length[0];
    end else if (advance) begin
      backward_address <= backward_address - 9'd1;
      gap_half <= gap_half - 9'sd1;
    end

    // Lane weights. The forward job takes 2^17 - w_t = (t + 1) delta, the backward one w_(L-1-t) =
    // 2^17 - (L - t) delta, which is the same plus r = 2^17 - (L + 1) delta. The multiplier forms
    // -(L + 1) delta while preparing, and r is its low 10 bits, because r is at most L.
    if (prepare)
      step_weight_q <= step_weight;
    if (prepare)
      complement_weight <= '0;
    else if (prepare_delay[1] || weight_advance[3])
      complement_weight <= complement_weight + 18'(step_weight_q);
    if (prepare_delay[1])
      remainder <= product[9:0];
    if (advance && use_left)
      forward_previous <= forward_value;
    if (backward_valid) begin
      backward_previous <= backward_value;
      backward_earlier <= backward_previous;
    end

    // stages 1 to 3, partner from the buffer (two cycles after the address) or from a register
    stage1 <= job;
    stage_wait <= stage1;
    stage2 <= stage_wait;
    if (stage_wait.memory)
      stage2.other <= read_data;

    // stage 3, difference and weight for the multiplier
    difference <= 17'($signed(stage2.other)) - 17'($signed(stage2.own));
    if (stage2.silent)
      weight_q <= '0;
    else if (!stage2.lane)
      weight_q <= taper(stage2.ramp);
    else
      weight_q <= complement_weight + 18'(stage2.backward ? remainder : 10'd0);
    base[4] <= stage2.own;
    address[4] <= stage2.address;
    for (int index = 5; index <= 7; index++) begin
      base[index] <= base[index-1];
      address[index] <= address[index-1];
    end

    // Stages 6 and 7. The rounding bit enters the sum as a carry. The result lies between f and b,
    // or between 0 and the sample for the taper, so it always fits 16 bits and the low 16 bits of
    // the rounded product are enough.
    rounded <= 16'(product >>> 17);
    rounding <= product[16];
    write_data <= base[7] + $signed(rounded) + 16'(rounding);
    write_address <= address[7];
  end

  always_comb begin
    if (prepare) begin
      multiplier_a = ~18'(span_length);
      multiplier_b = 18'(step_weight);
    end else begin
      multiplier_a = 18'(difference);
      multiplier_b = weight_q;
    end
  end

  assign busy = tapering || backward_pending || valid != '0 || write_enable;

`ifndef SYNTHESIS
  // the buffer is read with no_rw_check, so a partner read must never meet a write
  always_ff @(posedge clk)
    if (job_valid && job.memory && !(job.lane && job.silent) && write_enable && write_address == job.address)
      $error("partner read of %0d collides with its write", job.address);
`endif

endmodule
