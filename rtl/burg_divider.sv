module burg_divider (
  input logic clk,
  input logic reset,
  input logic abort,
  input logic start,
  input logic positive,
  input logic signed [41:0] numerator,
  input logic [41:0] denominator,
  output logic busy,
  output logic early,
  output logic done,
  output logic signed [17:0] quotient
);

  // The sums are read in place, the trainer holds them until the next pass starts. One byte shifter
  // serves both, D in the first cycle and |2N| in the second, when the first trial forms 3 D as 4 D - D
  // from D in both registers. The third cycle only waits, which keeps the latency of the schedule.
  // Since 2|N| <= D, the quotient of equal operands comes out as all ones, which is the saturated
  // value, and no other case saturates.
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    TRIPLE,
    WAIT,
    ITERATE,
    FINISH
  } state_t;

  localparam int DIGITS = 9;

  state_t state;
  logic loading;
  logic [3:0] iteration;
  logic [4:0] shift;
  logic zero;
  logic negative;
  logic sign;
  logic low_zero_8;
  logic low_zero_16;
  logic [42:0] operand;
  logic [30:0] coarse;
  logic [6:0] keep;
  logic [30:0] remainder;
  logic [30:0] divisor;
  logic [32:0] divisor_triple;
  // a trial that is taken lies below the divisor, so its bits 32 and 31 are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] less_one;
  logic signed [33:0] less_two;
  logic signed [33:0] less_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] digits;

  function automatic logic [4:0] excess(input logic [17:0] high);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 18; i++)
      if (high[i])
        length = 5'(i + 1);
    return length;
  endfunction

  // Restoring radix 4, the three trial remainders are formed side by side. The digits of a negative
  // quotient are stored inverted, so that the negation is one increment at the end.
  assign busy = state != IDLE;
  assign less_one = $signed({1'b0, remainder, 2'b00}) - $signed({3'b000, divisor});
  assign less_two = $signed({1'b0, remainder, 2'b00}) - $signed({2'b00, divisor, 1'b0});
  assign less_three = $signed({1'b0, remainder, 2'b00}) - $signed({1'b0, divisor_triple});

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      loading <= 1'b0;
      done <= 1'b0;
      early <= 1'b0;
      quotient <= '0;
    end else begin
      // the LOAD state as a register of its own, it selects the shifter operand
      loading <= state == IDLE && start && !abort;
      done <= 1'b0;
      // two cycles ahead of done, so the next pass can be issued before its coefficient exists
      early <= state == ITERATE && iteration == 4'(DIGITS - 2);
      case (state)
        IDLE:
          if (start && !abort)
            state <= LOAD;
        LOAD:
          state <= TRIPLE;
        TRIPLE:
          state <= WAIT;
        WAIT:
          state <= ITERATE;
        ITERATE:
          if (iteration == 4'(DIGITS - 1))
            state <= FINISH;
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
          if (zero)
            quotient <= '0;
          else
            quotient <= {negative, digits[17:1]} + 18'(negative);
        end
        default:
          state <= IDLE;
      endcase
      if (abort) begin
        state <= IDLE;
        early <= 1'b0;
      end
    end
  end

  // The sums stay below 2^42, so the shift that leaves 24 significant bits in D is at most 18. Both
  // are shifted by whole bytes, and |2N| is taken as the inverted value plus one when the dropped bits
  // are zero.
  assign operand = loading ? {1'b0, denominator} : {numerator, 1'b0} ^ {43{sign}};
  assign coarse = 31'(operand >> {shift[4:3], 3'b000})
                  + 31'(!loading && sign && (shift[4] ? low_zero_16 : shift[3] ? low_zero_8 : 1'b1));
  assign keep = 7'h7F << shift[2:0];

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      shift <= excess(denominator[41:24]);
      zero <= denominator == '0;
      // N = 0 needs no test here, its quotient is 0 with either sign
      negative <= !positive && !numerator[41];
      sign <= numerator[41];
      low_zero_8 <= numerator[6:0] == '0;
      low_zero_16 <= numerator[14:0] == '0;
    end

    // the remaining shift is applied by clearing the low bits of both
    if (state == LOAD)
      divisor <= {coarse[30:7], coarse[6:0] & keep};
    if (state == LOAD || state == TRIPLE) begin
      remainder <= {coarse[30:7], coarse[6:0] & keep};
      iteration <= '0;
    end else if (state == ITERATE) begin
      iteration <= iteration + 4'd1;
      // the trial signs are monotonic, 4R - 3D >= 0 implies 4R - 2D >= 0 and so on
      if (less_two[33]) begin
        digits <= {digits[15:0], negative, !less_one[33] ^ negative};
        remainder <= less_one[33] ? {remainder[28:0], 2'b00} : less_one[30:0];
      end else begin
        digits <= {digits[15:0], !negative, !less_three[33] ^ negative};
        remainder <= less_three[33] ? less_two[30:0] : less_three[30:0];
      end
    end
    if (state == TRIPLE)
      divisor_triple <= 33'(less_one);
  end

endmodule
