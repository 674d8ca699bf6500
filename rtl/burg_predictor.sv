module burg_predictor (
  input logic clk,
  input logic reset,
  input logic abort,
  input logic load,
  input logic [3:0] load_position,
  input logic signed [15:0] load_value,
  input logic start,
  input logic [9:0] count,
  input logic [2:0] exponent,
  input logic signed [17:0] coefficient [4],
  output logic signed [17:0] operand_a [4],
  output logic signed [17:0] operand_b [4],
  input logic signed [35:0] product [4],
  output logic busy,
  output logic value_valid,
  output logic signed [15:0] value
);

  // Sample n is ready at the end of run cycle 4n + 12. Lanes 1 to 3 take taps 5 to 16 of sample n in
  // cycles 4n to 4n + 3, lane 0 takes taps 4, 3, 2 and 1 in cycles 4n + 6 to 4n + 9. Only tap 1 closes
  // the loop: value, operand, product, accumulator and value again are four cycles.
  logic running;
  logic warm;
  logic [11:0] cycle;
  logic [1:0] phase;
  logic [9:0] period;
  logic new_value;

  // cycle is the run cycle less 8, so period reaches count in the cycle of the last sample and turns
  // from its negative values to 1 in the cycle of the first. A span is at most 511 long.
  assign phase = cycle[1:0];
  assign period = cycle[11:2];
  assign new_value = running && phase == 2'd0 && (warm || (period[0] && !period[9]));

  always_ff @(posedge clk) begin
    if (start) begin
      cycle <= -12'sd8;
      warm <= 1'b0;
    end else begin
      cycle <= cycle + 12'd1;
      if (period[0] && !period[9])
        warm <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      running <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      value_valid <= new_value;
      if (start)
        running <= 1'b1;
      else if (running && phase == 2'd0 && period == count)
        running <= 1'b0;
      if (abort) begin
        running <= 1'b0;
        value_valid <= 1'b0;
      end
    end
  end

  // History ring, sample n at address n mod 16 and the P samples before the span at 16 - i. A new
  // sample is written in the cycle it is formed, so lane 0 reads tap 1 from the ring a cycle later.
  // Lane j of 1 to 3 reads sample N - 4j - 1 - p in phase p of period N, lane 0 reads N - 4, N - 3,
  // N - 5 and N - 4.
  logic signed [17:0] ring [16];
  logic [3:0] far_address;
  logic [3:0] near_address;
  logic [3:0] write_address;
  logic signed [17:0] write_data;
  logic signed [17:0] next_value;

  always_ff @(posedge clk) begin
    if (start) begin
      far_address <= 4'd15;
      near_address <= 4'd12;
    end else begin
      far_address <= phase == 2'd3 ? far_address + 4'd4 : far_address - 4'd1;
      near_address <= phase == 2'd1 ? near_address - 4'd2 : near_address + 4'd1;
    end
  end

  // period N + 3 writes sample N
  assign write_address = load ? load_position : far_address - 4'd2;
  assign write_data = load ? 18'(load_value) : next_value;

  always_ff @(posedge clk)
    if (load || new_value)
      ring[write_address] <= write_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      operand_a[lane] = coefficient[lane];
    operand_b[0] = ring[near_address];
    operand_b[1] = ring[far_address - 4'd4];
    operand_b[2] = ring[far_address ^ 4'd8];
    operand_b[3] = ring[far_address + 4'd4];
  end

  // sums, far lanes into partial, lane 0 onto it
  logic signed [36:0] pair;
  logic signed [35:0] third;
  logic signed [37:0] triple;
  logic signed [39:0] partial;
  logic signed [39:0] partial_next;
  logic signed [39:0] accumulator;
  logic signed [39:0] accumulator_next;
  logic [15:9] round_high;

  // -rnd(x, s) = (-x + 2^(s-1) - 1) >>> s with s = 17 - e, so the products are subtracted from the
  // rounding constant, which has bits 0 to 8 set for every e up to 7 and bits 16 up clear
  always_ff @(posedge clk) begin
    pair <= 37'(product[1]) + 37'(product[2]);
    third <= product[3];
    triple <= 38'(pair) + 38'(third);
    partial <= partial_next;
    accumulator <= accumulator_next;
  end

  // The far sum starts again in phase 0 from the rounding constant. A second copy of partial takes the
  // constant at the end of phase 3 through the flip-flops' own set and reset, which saves the select
  // in front of the adder, while partial itself still hands the finished sum to the accumulator.
  logic signed [39:0] restart;

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      restart[39:16] <= '0;
      restart[8:0] <= '1;
    end else begin
      restart[39:16] <= partial_next[39:16];
      restart[8:0] <= partial_next[8:0];
    end
    restart[15:9] <= phase == 2'd3 ? round_high : partial_next[15:9];
  end

  assign partial_next = restart - 40'(triple);
  assign accumulator_next = (phase == 2'd0 ? partial : accumulator) - 40'(product[0]);

  // The result is accumulator >>> (17 - e), saturated to 18 bits for the history and to 16 for the
  // output. The levinson unit never gives e above 6, so the shift is 11 + (6 - e) and the range
  // checks look at bits 34 and 32 upwards and at the e bits below them.
  logic [2:0] fine_shift;
  logic [5:0] below;
  logic [28:0] top;
  logic [17:0] scaled;
  logic fits_history;
  logic fits_output;
  logic sign;

  always_ff @(posedge clk)
    if (start) begin
      fine_shift <= 3'd6 - exponent;
      below <= 6'h3F >> exponent;
      round_high <= 7'h7F >> exponent;
    end

  assign top = accumulator[39:11];
  assign sign = accumulator[39];
  assign scaled = 18'(top >> fine_shift);
  assign fits_history = &(~(top[28:17] ^ {12{sign}}) | {6'd0, below});
  assign fits_output = &(~(top[28:15] ^ {14{sign}}) | {8'd0, below});
  assign next_value = fits_history ? $signed(scaled) : {sign, {17{!sign}}};

  always_ff @(posedge clk)
    if (new_value)
      value <= fits_output ? $signed(scaled[15:0]) : {sign, {15{!sign}}};

  assign busy = running || value_valid;

endmodule
