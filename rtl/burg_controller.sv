module burg_controller
  import rim_pkg::*;
  import burg_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic abort,
  input logic start,
  input logic enable,
  input logic [4:0] order,
  input logic [6:0] context_length,
  input logic [6:0] qualify,
  input logic [12:0] budget,
  input logic [3:0] span_count,
  input span_t [MAX_SPANS-1:0] spans,
  output logic [8:0] buffer_read_address,
  input logic signed [15:0] buffer_read_data,
  output logic buffer_write_enable,
  output logic [8:0] buffer_write_address,
  output logic signed [15:0] buffer_write_data,
  output logic finished,
  output logic [9:0] finished_end,
  output logic [15:0] repaired_samples,
  output logic [15:0] zero_filled_samples,
  output logic zero_filled,
  output logic [3:0] predicted_spans,
  output logic [3:0] tapered_spans,
  output logic [3:0] open_spans,
  output logic [COST_BITS-1:0] cost_total,
  output logic map_write,
  output logic [8:0] map_address,
  output logic map_data
);

  typedef enum logic [3:0] {
    IDLE,
    PLAN,
    NEXT,
    SETUP,
    PASS,
    DIVIDE,
    TAIL,
    PREDICT,
    TAPER,
    TAPER_WAIT,
    DONE
  } state_t;

  state_t state;
  logic [3:0] span_index;
  logic [4:0] pass;
  logic [4:0] next_order;
  logic more_passes;
  logic [COST_BITS-1:0] elapsed;

  logic [8:0] span_start;
  logic [9:0] span_length;
  logic use_left;
  logic use_right;
  logic [6:0] left_length;
  logic [6:0] right_length;
  logic [9:0] span_end;
  logic [8:0] first_base;

  logic [2:0] delta_delay;
  logic delta_ready;
  logic copy_issued;

  // planner, it borrows multiplier 4 while the passes are idle
  logic plan_done;
  logic [3:0] listed;
  plan_t plan;
  logic [MAX_SPANS-1:0] plan_repair;
  logic signed [17:0] plan_a;
  logic signed [17:0] plan_b;
  logic signed [35:0] product [10];

  burg_planner planner (
    .clk(clk),
    .reset(reset),
    .abort(abort),
    .start(start),
    .enable(enable),
    .order(order),
    .context_length(context_length),
    .qualify(qualify),
    .budget(budget),
    .count(span_count),
    .spans(spans),
    .done(plan_done),
    .listed(listed),
    .entry(span_index[2:0]),
    .plan(plan),
    .repair(plan_repair),
    .multiplier_a(plan_a),
    .multiplier_b(plan_b),
    .product(product[4][12:1]),
    .map_write(map_write),
    .map_address(map_address),
    .map_data(map_data),
    .repaired_samples(repaired_samples),
    .zero_filled_samples(zero_filled_samples),
    .zero_filled(zero_filled),
    .cost_total(cost_total)
  );

  // pass multipliers, shared by training, prediction and the fill. Training lane A uses 0 to 4 and
  // lane B 5 to 9, the fill 4. Tap j of both predictors goes to a pair of multipliers whose training
  // operands A are the same (0 and 1, 5 and 6, 2 and 3, 7 and 8), so a pair needs one A select.
  localparam logic [15:0] FORWARD_LANE = {4'd7, 4'd2, 4'd5, 4'd0};
  localparam logic [15:0] BACKWARD_LANE = {4'd8, 4'd3, 4'd6, 4'd1};

  logic predicting;
  logic filling;
  logic signed [17:0] train_a [10];
  logic signed [17:0] train_b [10];
  logic signed [17:0] forward_a [4];
  logic signed [17:0] forward_b [4];
  logic signed [17:0] backward_a [4];
  logic signed [17:0] backward_b [4];
  logic signed [17:0] fill_a;
  logic signed [17:0] fill_b;

  assign predicting = state == PREDICT;
  assign filling = state == TAIL || predicting || state == TAPER || state == TAPER_WAIT;

  logic signed [17:0] predict_a [10];
  logic signed [17:0] predict_b [10];

  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      predict_a[lane] = '0;
      predict_b[lane] = '0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      predict_a[FORWARD_LANE[4 * lane +: 4]] = forward_a[lane];
      predict_b[FORWARD_LANE[4 * lane +: 4]] = forward_b[lane];
      predict_a[BACKWARD_LANE[4 * lane +: 4]] = backward_a[lane];
      predict_b[BACKWARD_LANE[4 * lane +: 4]] = backward_b[lane];
    end
  end

  for (genvar lane = 0; lane < 10; lane++) begin : pass_multipliers
    logic signed [17:0] a;
    logic signed [17:0] b;
    always_comb begin
      a = train_a[lane];
      b = train_b[lane];
      if (predicting && lane != 4 && lane != 9) begin
        a = predict_a[lane];
        b = predict_b[lane];
      end else if (filling && lane == 4) begin
        a = fill_a;
        b = fill_b;
      end else if (state == PLAN && lane == 4) begin
        a = plan_a;
        b = plan_b;
      end
    end
    dsp_multiplier multiplier (
      .clk(clk),
      .a(a),
      .b(b),
      .product(product[lane])
    );
  end

  // training
  logic start_pass;
  logic sums_valid;
  logic signed [41:0] numerator;
  logic [41:0] denominator;
  logic [8:0] train_address;
  logic divider_start;
  logic divider_early;
  logic divider_done;
  logic divider_busy;
  logic signed [17:0] quotient;
  logic tail_divide;

  // the next pass is issued two cycles before its reflection coefficient leaves the divider
  assign start_pass = state == SETUP || (state == DIVIDE && divider_early && more_passes);
  assign tail_divide = state == DIVIDE && divider_done && !more_passes;
  assign divider_start = (state == PASS && sums_valid) || tail_divide;

  burg_trainer trainer (
    .clk(clk),
    .reset(reset),
    .abort(abort),
    .start_pass(start_pass),
    .start_first(state == SETUP),
    .pass(state == SETUP ? 5'd0 : next_order),
    .load_reflection(state == DIVIDE && divider_done),
    .reflection(quotient),
    .load_tail(state == DIVIDE && divider_early && !more_passes),
    .span_length(span_length),
    .use_left(use_left),
    .use_right(use_right),
    .left_length(left_length),
    .right_length(right_length),
    .right_base(span_end[8:0]),
    .first_base(first_base),
    .buffer_address(train_address),
    .buffer_data(buffer_read_data),
    .operand_a(train_a),
    .operand_b(train_b),
    .product(product),
    .sums_valid(sums_valid),
    .numerator(numerator),
    .denominator(denominator)
  );

  // the cross-fade step 2^17 / (L + 1) reuses the divider after the last pass, on sums loaded with
  // N = 1 and D = 2 (L + 1) and with the sign of the result kept positive
  burg_divider divider (
    .clk(clk),
    .reset(reset),
    .abort(abort),
    .start(divider_start),
    .positive(tail_divide),
    .numerator(numerator),
    .denominator(denominator),
    .busy(divider_busy),
    .early(divider_early),
    .done(divider_done),
    .quotient(quotient)
  );

  // only the simulation check reads the busy flag
  /* verilator lint_off UNUSEDSIGNAL */
  logic levinson_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic levinson_settled;
  logic [2:0] exponent;
  logic copy_start;
  logic taps_copied;
  logic [1:0] tap_phase;
  logic signed [17:0] tap_coefficient [4];
  logic signed [17:0] shared_a;
  logic signed [17:0] shared_b;
  logic signed [35:0] shared_product;

  burg_levinson levinson (
    .clk(clk),
    .reset(reset),
    .abort(abort),
    .update(state == DIVIDE && divider_done),
    .order_index(next_order),
    .reflection(quotient),
    .order(order),
    .busy(levinson_busy),
    .settled(levinson_settled),
    .exponent(exponent),
    .shared_a(shared_a),
    .shared_b(shared_b),
    .shared_product(shared_product),
    .copy(copy_start),
    .copied(taps_copied),
    .tap_phase(tap_phase),
    .tap_coefficient(tap_coefficient)
  );

  // second Levinson multiplier, idle outside training
  dsp_multiplier levinson_multiplier (
    .clk(clk),
    .a(shared_a),
    .b(shared_b),
    .product(shared_product)
  );

  // prediction, both directions in step, four cycles a sample
  logic forward_valid;
  logic signed [15:0] forward_value;
  logic backward_valid;
  logic signed [15:0] backward_value;
  logic forward_busy;
  logic backward_busy;
  logic predict_start;
  logic signed [35:0] forward_product [4];
  logic signed [35:0] backward_product [4];
  logic [1:0] tap_next;

  for (genvar lane = 0; lane < 4; lane++) begin : prediction_products
    assign forward_product[lane] = product[FORWARD_LANE[4 * lane +: 4]];
    assign backward_product[lane] = product[BACKWARD_LANE[4 * lane +: 4]];
  end

  // the tap operands are registered a cycle ahead of the phase that uses them
  assign tap_phase = predict_start ? 2'd0 : tap_next;

  always_ff @(posedge clk)
    tap_next <= predict_start ? 2'd1 : tap_next + 2'd1;

  // history loads, 16 samples left of the span and 16 right of it, zero beyond P, run during the
  // passes after pass 0. One address steps down from the span start and then up from the span end.
  logic loading;
  logic [5:0] load_count;
  logic load_left;
  logic [3:0] load_index;
  logic [8:0] load_address;
  logic load_issued;
  logic load_valid;
  logic load_forward;
  logic load_forward_issued;
  logic load_zero_issued;
  logic load_zero;
  logic [3:0] load_position;
  logic [3:0] load_position_issued;
  logic loads_done;
  logic signed [15:0] load_value;

  assign load_index = load_count[3:0];
  assign load_value = load_zero ? 16'sd0 : buffer_read_data;

  assign predict_start = state == TAIL && loads_done && delta_ready && taps_copied && !divider_busy;
  assign copy_start = state == TAIL && levinson_settled && !copy_issued;

  burg_predictor forward_predictor (
    .clk(clk),
    .reset(reset),
    .abort(abort),
    .load(load_valid && load_forward),
    .load_position(load_position),
    .load_value(load_value),
    .start(predict_start && use_left),
    .count(span_length),
    .exponent(exponent),
    .coefficient(tap_coefficient),
    .operand_a(forward_a),
    .operand_b(forward_b),
    .product(forward_product),
    .busy(forward_busy),
    .value_valid(forward_valid),
    .value(forward_value)
  );

  burg_predictor backward_predictor (
    .clk(clk),
    .reset(reset),
    .abort(abort),
    .load(load_valid && !load_forward),
    .load_position(load_position),
    .load_value(load_value),
    .start(predict_start && use_right),
    .count(span_length),
    .exponent(exponent),
    .coefficient(tap_coefficient),
    .operand_a(backward_a),
    .operand_b(backward_b),
    .product(backward_product),
    .busy(backward_busy),
    .value_valid(backward_valid),
    .value(backward_value)
  );

  // cross-fade, one-sided write-back and tapered zero
  logic fill_busy;
  logic [8:0] fill_address;

  burg_fill fill (
    .clk(clk),
    .reset(reset),
    .abort(abort),
    .span_start(span_start),
    .span_length(span_length),
    .use_left(use_left),
    .use_right(use_right),
    .prepare(state == TAIL && divider_done),
    .step_weight(quotient[16:0]),
    .forward_valid(forward_valid),
    .forward_value(forward_value),
    .backward_valid(backward_valid),
    .backward_value(backward_value),
    .taper_start(state == TAPER),
    .read_address(fill_address),
    .read_data(buffer_read_data),
    .write_enable(buffer_write_enable),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .multiplier_a(fill_a),
    .multiplier_b(fill_b),
    .product(product[4]),
    .busy(fill_busy)
  );

  always_comb begin
    if (loading)
      buffer_read_address = load_address;
    else if (state == SETUP || state == PASS || state == DIVIDE)
      buffer_read_address = train_address;
    else
      buffer_read_address = fill_address;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      loading <= 1'b0;
      load_issued <= 1'b0;
      load_valid <= 1'b0;
      delta_delay <= '0;
      delta_ready <= 1'b0;
      copy_issued <= 1'b0;
    end else begin
      load_issued <= loading;
      load_valid <= load_issued;
      delta_delay <= {delta_delay[1:0], state == TAIL && divider_done};
      if (delta_delay[2])
        delta_ready <= 1'b1;
      if (state == PASS && sums_valid && pass == 5'd0)
        loading <= 1'b1;
      else if (loading && load_count == 6'd31)
        loading <= 1'b0;
      case (state)
        IDLE, DONE: ;
        PLAN:
          if (plan_done)
            state <= NEXT;
        NEXT:
          if (span_index == listed)
            state <= DONE;
          else if (plan_repair[span_index[2:0]])
            state <= SETUP;
          else
            state <= TAPER;
        SETUP: begin
          state <= PASS;
          delta_ready <= 1'b0;
          copy_issued <= 1'b0;
        end
        PASS:
          if (sums_valid)
            state <= DIVIDE;
        DIVIDE:
          if (divider_done)
            state <= state_t'(more_passes ? PASS : TAIL);
        TAIL: begin
          if (copy_start)
            copy_issued <= 1'b1;
          if (predict_start)
            state <= PREDICT;
        end
        PREDICT:
          if (!forward_busy && !backward_busy && !fill_busy)
            state <= NEXT;
        TAPER:
          state <= TAPER_WAIT;
        TAPER_WAIT:
          if (!fill_busy)
            state <= NEXT;
        default:
          state <= IDLE;
      endcase
      if (abort) begin
        state <= IDLE;
        loading <= 1'b0;
        load_issued <= 1'b0;
        load_valid <= 1'b0;
      end
      if (start)
        state <= state_t'(enable ? PLAN : DONE);
    end
  end

  always_ff @(posedge clk) begin
    // the end of the last finished span, every span at or after it is still open
    if (start) begin
      span_index <= '0;
      finished_end <= '0;
      predicted_spans <= '0;
      tapered_spans <= '0;
    end else if (state == PREDICT && !forward_busy && !backward_busy && !fill_busy) begin
      span_index <= span_index + 4'd1;
      finished_end <= span_end;
      predicted_spans <= predicted_spans + 4'd1;
    end else if (state == TAPER_WAIT && !fill_busy) begin
      span_index <= span_index + 4'd1;
      finished_end <= span_end;
      tapered_spans <= tapered_spans + 4'd1;
    end

    if (state == NEXT) begin
      span_start <= plan.start;
      span_length <= plan.length;
      use_left <= plan.use_left;
      use_right <= plan.use_right;
      left_length <= plan.left;
      right_length <= plan.right;
      span_end <= 10'(plan.start) + plan.length;
      first_base <= plan.use_left ? plan.start - 9'(plan.left) : 9'(10'(plan.start) + plan.length);
    end

    if (state == SETUP) begin
      pass <= '0;
      next_order <= 5'd1;
      more_passes <= order > 5'd1;
    end else if (state == DIVIDE && divider_done) begin
      pass <= next_order;
      next_order <= next_order + 5'd1;
      more_passes <= next_order + 5'd1 < order;
    end

    // left loads first, one per cycle
    if (state == SETUP) begin
      load_count <= '0;
      load_left <= 1'b1;
      loads_done <= 1'b0;
      load_address <= span_start - 9'd1;
    end else if (loading) begin
      load_count <= load_count + 6'd1;
      load_left <= load_count < 6'd15;
      if (load_left && load_count[3:0] == 4'd15)
        load_address <= span_end[8:0];
      else
        load_address <= load_address + {{8{load_left}}, 1'b1};
    end
    if (load_valid && !load_issued && !loading)
      loads_done <= 1'b1;
    load_forward_issued <= load_left;
    load_position_issued <= 4'd15 - load_index;
    load_zero_issued <= 5'(load_index) >= order;
    load_forward <= load_forward_issued;
    load_position <= load_position_issued;
    load_zero <= load_zero_issued;

    if (start)
      elapsed <= enable ? COST_BITS'(1) : '0;
    else if (state != DONE && state != IDLE)
      elapsed <= elapsed + COST_BITS'(1);
  end

  assign finished = state == DONE;
  assign open_spans = listed - span_index;

`ifndef SYNTHESIS
  // the cost formula must bound the schedule, and Levinson must keep pace with the passes
  always_ff @(posedge clk) begin
    if (state != DONE && state != IDLE && state != PLAN && elapsed > cost_total)
      $error("repair ran %0d cycles, cost formula %0d", elapsed, cost_total);
    if (state == DIVIDE && divider_done && levinson_busy)
      $error("levinson update %0d still busy when the next reflection arrived", pass);
  end
`endif

endmodule
