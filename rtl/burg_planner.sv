module burg_planner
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
  input logic [3:0] count,
  input span_t [MAX_SPANS-1:0] spans,
  output logic done,
  output logic [3:0] listed,
  input logic [2:0] entry,
  output plan_t plan,
  output logic [MAX_SPANS-1:0] repair,
  output logic signed [17:0] multiplier_a,
  output logic signed [17:0] multiplier_b,
  input logic [12:1] product,
  output logic map_write,
  output logic [8:0] map_address,
  output logic map_data,
  output logic [15:0] repaired_samples,
  output logic [15:0] zero_filled_samples,
  output logic zero_filled,
  output logic [COST_BITS-1:0] cost_total
);

  // cycles 0 to 8 sweep the list, 10 to 17 issue one decision each and start the map walk, 32 settles
  // the totals
  localparam int SWEEP_LAST = 8;
  localparam int DECIDE_FIRST = 10;
  localparam int LAST_CYCLE = 32;

  logic running;
  logic [5:0] cycle;

  assign listed = count > 4'd8 ? 4'd8 : count;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      running <= 1'b0;
      done <= 1'b0;
      cycle <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= enable;
        cycle <= '0;
      end else if (running) begin
        cycle <= cycle + 6'd1;
        if (cycle == 6'(LAST_CYCLE)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
      if (abort)
        running <= 1'b0;
    end
  end

  // span reader, shared by the sweep and the map walk
  logic sweeping;
  logic [3:0] walk_index;
  logic [3:0] read_index;
  logic read_valid;
  logic [9:0] read_start;
  logic [9:0] read_length;
  logic [9:0] read_end;

  assign sweeping = running && cycle <= 6'(SWEEP_LAST);
  assign read_index = sweeping ? 4'(cycle) : walk_index;

  always_ff @(posedge clk) begin
    read_valid <= read_index < listed;
    read_start <= read_index < listed ? 10'(spans[read_index[2:0]].start) : 10'(CHIRP_SAMPLES);
    read_length <= spans[read_index[2:0]].length;
    read_end <= 10'(spans[read_index[2:0]].start) + spans[read_index[2:0]].length;
  end

  // sweep, the clean run in front of span i is the left context of i and the right one of i - 1
  logic [4:1] sweep;
  logic [9:0] previous_end;
  logic [9:0] gap;
  logic [6:0] context_now;
  logic qualifies;
  logic [6:0] left_q;
  logic left_used;

  always_ff @(posedge clk) begin
    sweep <= {sweep[3:1], sweeping};
    if (start)
      previous_end <= '0;

    // stage 2, run in front of the span just read
    if (sweep[1]) begin
      gap <= read_start - previous_end;
      previous_end <= read_end;
    end

    // stage 3, context length and qualification
    context_now <= gap > 10'(context_length) ? context_length : 7'(gap);
    qualifies <= (gap > 10'(context_length) ? context_length : 7'(gap)) >= qualify;

    // stage 4, the left side waits for the next run
    left_q <= context_now;
    left_used <= qualifies;
  end

  // plan table, written by the sweep, read by the decisions and then by the controller. The span
  // fields are written as they are read, the sides three cycles later.
  typedef struct packed {
    logic [8:0] start;
    logic [9:0] length;
  } place_t;

  typedef struct packed {
    logic [6:0] left;
    logic [6:0] right;
    logic use_left;
    logic use_right;
  } sides_t;

  place_t place_table [MAX_SPANS];
  sides_t sides_table [MAX_SPANS];
  logic [3:0] sweep_index [1:4];
  logic decide_issue;
  logic [2:0] decide_index;
  logic [2:0] table_address;

  // entry 8 of the sweep is the run behind the last span
  always_ff @(posedge clk) begin
    sweep_index[1] <= read_index;
    for (int stage = 2; stage <= 4; stage++)
      sweep_index[stage] <= sweep_index[stage-1];
    if (sweep[1] && !sweep_index[1][3])
      place_table[sweep_index[1][2:0]] <= {read_start[8:0], read_length};
    if (sweep[4] && !sweep_index[4][3])
      sides_table[sweep_index[4][2:0]] <= {left_q, context_now, left_used, qualifies};
  end

  // the table address is chosen by a register, it leads into the controller's span set-up
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      decide_issue <= 1'b0;
      decide_index <= '0;
    end else begin
      if (running && cycle == 6'(DECIDE_FIRST - 1))
        decide_issue <= 1'b1;
      else if (decide_index == 3'(MAX_SPANS - 1))
        decide_issue <= 1'b0;
      if (decide_issue)
        decide_index <= decide_index + 3'd1;
      if (abort) begin
        decide_issue <= 1'b0;
        decide_index <= '0;
      end
    end

  assign table_address = decide_issue ? decide_index : entry;
  assign plan = {place_table[table_address], sides_table[table_address]};

  // repair cost less tapered-zero cost,
  // P K_order + K_span - K_zero + c_used + floor((P - 1) (c_used + sides) / 2) - sides floor(P (P - 1) / 4)
  // + (slot - 1) L. Since c_used + floor((P - 1) (c_used + sides) / 2) equals
  // floor((P + 1) (c_used + sides) / 2) - sides, the multiplier takes P + 1 and the order terms,
  // tabulated, carry the - sides.
  function automatic logic [9:0] order_margin(input logic [4:0] factor, input int sides);
    logic [9:0] table_value [17];
    for (int p = 0; p <= 16; p++)
      table_value[p] = 10'(COST_ORDER * p + COST_SPAN - COST_ZERO - sides * (p * (p - 1) / 4 + 1));
    return table_value[factor];
  endfunction

  function automatic logic [7:0] fixed_reserve(input logic [3:0] spans_listed);
    logic [7:0] table_value [9];
    for (int n = 0; n <= MAX_SPANS; n++)
      table_value[n] = 8'(COST_CHIRP + COST_ZERO * n);
    return table_value[spans_listed];
  endfunction

  logic [9:0] one_side;
  logic [9:0] two_sides;
  logic [7:0] reserve_fixed;

  always_ff @(posedge clk) begin
    one_side <= order_margin(order, 1);
    two_sides <= order_margin(order, 2);
    reserve_fixed <= fixed_reserve(listed);
  end

  // decisions, the stage number counts cycles after the table read
  logic [4:1] decide;
  logic [2:0] index_q [1:4];
  logic [4:1] valid_q;
  logic [4:1] repairable;
  logic [9:0] length_q [1:4];
  logic [7:0] used_extended;
  logic [4:0] order_more;
  logic [9:0] margin_base;
  logic [12:0] margin_partial [2:3];
  logic [12:0] margin;
  logic signed [14:0] free;
  logic [12:0] taken;
  logic signed [14:0] remaining;
  logic fits;
  logic [9:0] zero_length;
  logic [9:0] repaired_length;

  always_ff @(posedge clk) begin
    decide <= {decide[3:1], decide_issue};
    index_q[1] <= decide_index;
    valid_q[1] <= 4'(decide_index) < listed;
    repairable[1] <= plan.use_left || plan.use_right;
    length_q[1] <= plan.length;
    used_extended <= (plan.use_left ? 8'(plan.left) + 8'd1 : 8'd0) + (plan.use_right ? 8'(plan.right) + 8'd1 : 8'd0);
    order_more <= order + 5'd1;
    margin_base <= plan.use_left && plan.use_right ? two_sides : one_side;
    for (int stage = 2; stage <= 4; stage++) begin
      index_q[stage] <= index_q[stage-1];
      length_q[stage] <= length_q[stage-1];
    end
    valid_q[4:2] <= valid_q[3:1];
    repairable[4:2] <= repairable[3:1];

    // stages 2 and 3, the length part while the multiplier forms (P + 1) (c_used + sides)
    margin_partial[2] <= 13'(margin_base) + ({3'd0, length_q[1]} << $clog2(PREDICT_SLOT)) - 13'(length_q[1]);
    margin_partial[3] <= margin_partial[2];
    margin <= 13'(product) + margin_partial[3];
  end

  assign multiplier_a = 18'(used_extended);
  assign multiplier_b = 18'(order_more);

  // The budget left starts at the budget and loses the span lengths during the sweep, the fixed
  // reserve in cycle 10 and the margin of every repaired span from cycle 14, all on one subtractor.
  // Stage 4, a span is repaired if its cost beyond the tapered zero still fits.
  always_comb
    if (decide[4])
      taken = margin;
    else if (sweep[1])
      taken = 13'(read_length);
    else
      taken = 13'(reserve_fixed);

  assign remaining = free - $signed({2'b00, taken});
  assign fits = repairable[4] && remaining >= 0;

  always_ff @(posedge clk) begin
    if (start)
      free <= $signed({2'b00, budget});
    else if ((sweep[1] && read_valid) || (running && cycle == 6'(DECIDE_FIRST)) || (decide[4] && valid_q[4] && fits))
      free <= remaining;

    if (start) begin
      zero_length <= '0;
      repaired_length <= '0;
      zero_filled <= 1'b0;
      repair <= '0;
    end else if (decide[4] && valid_q[4]) begin
      if (fits) begin
        repair[index_q[4]] <= 1'b1;
        repaired_length <= repaired_length + length_q[4];
      end else begin
        zero_length <= zero_length + length_q[4];
        zero_filled <= 1'b1;
      end
    end
  end

  // with the later zero costs reserved, the total is the budget less what is left
  always_ff @(posedge clk)
    if (start) begin
      cost_total <= enable ? COST_BITS'(COST_CHIRP) : '0;
      repaired_samples <= '0;
      zero_filled_samples <= '0;
    end else if (running && cycle == 6'(LAST_CYCLE)) begin
      cost_total <= {2'b00, 14'($signed({2'b00, budget}) - free)};
      repaired_samples <= {6'd0, repaired_length};
      zero_filled_samples <= {6'd0, zero_length};
    end

  // span map, entry n is 1 while n lies in a span. The reader answers a cycle after its index moves,
  // so the walk holds for a cycle at each span end.
  logic walking;
  logic hold;
  logic in_span;
  logic [8:0] walk_address;
  logic [9:0] walk_next;
  logic hit;

  assign hit = read_valid && (in_span || 10'(walk_address) == read_start);
  assign walk_next = 10'(walk_address) + 10'd1;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      walking <= 1'b0;
      map_write <= 1'b0;
    end else begin
      map_write <= walking && !hold && !abort;
      if (running && cycle == 6'(DECIDE_FIRST - 1))
        walking <= 1'b1;
      else if (walking && !hold && walk_address == 9'd511)
        walking <= 1'b0;
      if (abort)
        walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_index <= '0;
      walk_address <= '0;
      in_span <= 1'b0;
      hold <= 1'b0;
    end else if (walking) begin
      hold <= 1'b0;
      if (!hold) begin
        walk_address <= walk_next[8:0];
        in_span <= hit;
        if (hit && walk_next == read_end) begin
          walk_index <= walk_index + 4'd1;
          in_span <= 1'b0;
          hold <= 1'b1;
        end
      end
    end
    map_address <= walk_address;
    map_data <= hit;
  end

endmodule
