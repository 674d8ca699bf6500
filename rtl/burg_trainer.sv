module burg_trainer (
  input logic clk,
  input logic reset,
  input logic abort,
  input logic start_pass,
  input logic start_first,
  input logic [4:0] pass,
  input logic load_reflection,
  input logic signed [17:0] reflection,
  input logic load_tail,
  input logic [9:0] span_length,
  input logic use_left,
  input logic use_right,
  input logic [6:0] left_length,
  input logic [6:0] right_length,
  input logic [8:0] right_base,
  input logic [8:0] first_base,
  output logic [8:0] buffer_address,
  input logic signed [15:0] buffer_data,
  output logic signed [17:0] operand_a [10],
  output logic signed [17:0] operand_b [10],
  input logic signed [35:0] product [10],
  output logic sums_valid,
  output logic signed [41:0] numerator,
  output logic [41:0] denominator
);

  // stage numbers count cycles after a position pair is issued
  localparam int STAGES = 10;

  // Pass 0 reads the chirp buffer, one position per cycle on lane A. Every later pass reads the error
  // memory, positions n and n + 1 per cycle on lanes A and B, which is why the memory is split into
  // two banks.
  logic streaming;
  logic side;
  logic next_side;
  logic [5:0] position;
  logic [5:0] next_position;
  logic [5:0] remaining;
  logic [5:0] next_remaining;
  logic at_end;
  logic next_at_end;
  logic opening;
  logic [6:0] left_last;
  logic [6:0] right_last;
  logic left_short;
  logic right_short;
  logic [5:0] right_remaining;
  logic right_at_end;
  logic [8:0] address_q;
  logic [8:0] address_plus;
  logic [5:0] first_position;
  logic first_pass;
  logic signed [17:0] reflection_q;

  logic [STAGES:1] valid;
  logic [6:1] second_valid;
  logic [8:1] summed;
  logic [8:1] second_summed;
  logic [6:0] address [6];

  logic signed [35:0] word [2];
  logic signed [35:0] error_a;
  logic signed [35:0] error_b;
  logic signed [17:0] forward_read [2];
  logic signed [17:0] backward_read [2];
  logic signed [17:0] forward_old [2][3:5];
  logic signed [17:0] backward_old [2][3:5];
  // |k| < 2^17 and every error is at least -2^17, so the product over 2^17 fits 18 bits
  logic signed [17:0] forward_step [2];
  logic signed [17:0] backward_step [2];
  logic forward_round [2];
  logic backward_round [2];
  logic signed [17:0] forward_new [2];
  logic signed [17:0] backward_new [2];
  logic signed [17:0] backward_previous;
  logic signed [35:0] cross_product [2];
  // a square is at most 2^34, so two of them fit 36 bits and four 37 bits
  logic [35:0] power [2];
  logic signed [36:0] cross_sum;
  logic [36:0] power_sum;

  // Positions run over the left segment, then the right one, each from the pass number up. The chirp
  // buffer answers a cycle later than the error memory, so it is given the next position's address.
  // The address holds between passes, because the read buffer takes it over for one cycle when a tick
  // swaps the buffers. Only pass 0 reads the chirp buffer, so pass 0 is started from a plain state
  // decode. The remaining positions of a side are counted down.
  // A side ends in its first cycle when L - 1 - P is 0, or 1 with two lanes, and the end flag of the
  // right side is registered at the pass start.
  assign left_last = left_length + ~7'(pass);
  assign right_last = right_length + ~7'(pass);
  assign left_short = left_last[6:1] == '0 && (!left_last[0] || !start_first);
  assign right_short = right_last[6:1] == '0 && (!right_last[0] || !start_first);

  always_comb begin
    next_side = side;
    next_position = position;
    next_remaining = remaining;
    next_at_end = at_end;
    if (start_pass) begin
      next_side = !use_left;
      next_position = 6'(pass);
      next_remaining = 6'(use_left ? left_last : right_last);
      next_at_end = use_left ? left_short : right_short;
    end else if (streaming) begin
      if (at_end) begin
        next_side = 1'b1;
        next_position = first_position;
        next_remaining = right_remaining;
        next_at_end = right_at_end;
      end else begin
        next_position = position + (first_pass ? 6'd1 : 6'd2);
        next_remaining = remaining - (first_pass ? 6'd1 : 6'd2);
        next_at_end = remaining <= (first_pass ? 6'd1 : 6'd3);
      end
    end
    if (start_first)
      buffer_address = first_base;
    else if (!streaming)
      buffer_address = address_q;
    else if (at_end)
      buffer_address = right_base;
    else
      buffer_address = address_plus;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      streaming <= 1'b0;
      valid <= '0;
      second_valid <= '0;
      sums_valid <= 1'b0;
    end else begin
      valid <= {valid[STAGES-1:1], streaming};
      second_valid <= {second_valid[5:1], streaming && !first_pass && remaining != '0};
      sums_valid <= valid[STAGES] && !valid[STAGES-1] && !streaming;
      if (start_pass) begin
        streaming <= 1'b1;
      end else if (streaming && at_end) begin
        if (side || !use_right)
          streaming <= 1'b0;
      end
      if (abort) begin
        streaming <= 1'b0;
        valid <= '0;
        second_valid <= '0;
        sums_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    side <= next_side;
    position <= next_position;
    remaining <= next_remaining;
    at_end <= next_at_end;
    opening <= start_pass || at_end;
    address_q <= buffer_address;
    address_plus <= buffer_address + 9'd1;
    if (start_pass) begin
      first_position <= 6'(pass);
      first_pass <= pass == 5'd0;
      right_remaining <= 6'(right_last);
      right_at_end <= right_short;
    end
    // a pass starts two cycles before its coefficient is known, pass 0 runs with k = 0
    if (start_pass && pass == 5'd0)
      reflection_q <= 18'sd0;
    else if (load_reflection)
      reflection_q <= reflection;

    summed <= {summed[7:1], streaming && !opening};
    second_summed <= {second_summed[7:1], streaming && !first_pass && remaining != '0};
    address[0] <= {side, position};
    for (int stage = 1; stage < 6; stage++)
      address[stage] <= address[stage-1];

    // Stages 1 and 2, old errors. Pass 0 starts from 4x and runs with k = 0, and lane A takes the
    // previous sample as its backward error, so that both lanes' words are the same and either bank
    // can be written from lane B's word.
    error_a <= first_pass ? {buffer_data, 2'b00, error_a[35:18]} : word[0];
    error_b <= word[1];
    for (int lane = 0; lane < 2; lane++) begin
      forward_old[lane][3] <= forward_read[lane];
      backward_old[lane][3] <= backward_read[lane];
      forward_old[lane][4] <= forward_old[lane][3];
      backward_old[lane][4] <= backward_old[lane][3];
      forward_old[lane][5] <= forward_old[lane][4];
      backward_old[lane][5] <= backward_old[lane][4];

      // stage 4, update terms, the rounding bit enters the next sum as a carry
      forward_step[lane] <= 18'(product[5 * lane] >>> 17);
      forward_round[lane] <= product[5 * lane][16];
      backward_step[lane] <= 18'(product[5 * lane + 1] >>> 17);
      backward_round[lane] <= product[5 * lane + 1][16];
    end

    // stage 5, new errors. Lane A pairs with the backward error lane B left a cycle earlier, or in
    // pass 0 with its own, lane B with the one lane A forms now.
    if (valid[5]) begin
      for (int lane = 0; lane < 2; lane++) begin
        forward_new[lane] <= update(forward_old[lane][5], forward_step[lane], forward_round[lane]);
        backward_new[lane] <= update(backward_old[lane][5], backward_step[lane], backward_round[lane]);
      end
      backward_previous <= first_pass ? update(backward_old[0][5], backward_step[0], backward_round[0])
                                      : backward_new[1];
    end

    // Stages 8 to 10, sums, which stay below 2^42 for 126 positions of 18-bit errors. Products of
    // positions outside the sums are cleared by the register's reset, which costs no logic.
    for (int lane = 0; lane < 2; lane++) begin
      if (lane == 0 ? summed[8] : second_summed[8]) begin
        cross_product[lane] <= product[5 * lane + 2];
        power[lane] <= 36'(product[5 * lane + 3][34:0]) + 36'(product[5 * lane + 4][34:0]);
      end else begin
        cross_product[lane] <= '0;
        power[lane] <= '0;
      end
    end
    cross_sum <= 37'(cross_product[0]) + 37'(cross_product[1]);
    power_sum <= 37'(power[0]) + 37'(power[1]);
    // the tail values only set low bits, so the rest of both sums is cleared by the register's reset
    if (start_pass || load_tail) begin
      numerator <= {41'd0, load_tail && !start_pass};
      denominator <= {30'd0, load_tail && !start_pass ? {11'(span_length) + 11'd1, 1'b0} : 12'd0};
    end else if (valid[STAGES]) begin
      numerator <= numerator + 42'(cross_sum);
      denominator <= denominator + 42'(power_sum);
    end
  end

  // old + step + round, saturated to 18 bits
  function automatic logic signed [17:0] update(input logic signed [17:0] old, input logic signed [17:0] step,
                                                input logic round);
    logic [18:0] total;
    total = 19'(({19'(old), 1'b1} + {19'(step), round}) >> 1);
    if (total[18] == total[17])
      return $signed(total[17:0]);
    return total[18] ? -18'sd131072 : 18'sd131071;
  endfunction

  // Word n holds f[n] and b[n-1], read before it is rewritten. Bank 0 holds the positions lane A reads
  // in the next pass, at word n / 2, and bank 1 those of lane B, at word (n - 1) / 2, so both lanes read
  // the same word address and each lane writes the other lane's bank. Pass 0 writes every position to
  // both banks, and the later position of a word pair stays.
  logic write_enable [2];
  logic [5:0] write_address [2];
  logic signed [35:0] write_data [2];
  logic [5:0] read_address;

  always_comb begin
    write_enable[0] = first_pass ? valid[6] : second_valid[6];
    write_address[0] = {address[5][6], 5'(6'(address[5][5:0] + 6'(!first_pass)) >> 1)};
    write_data[0] = {first_pass ? forward_new[0] : forward_new[1], backward_new[0]};
    write_enable[1] = valid[6];
    write_address[1] = {address[5][6], 5'(6'(address[5][5:0] - 6'd1) >> 1)};
    write_data[1] = {forward_new[0], backward_previous};
    read_address = {side, position[5:1]};
  end

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    burg_ram #(
      .WIDTH(36),
      .DEPTH(64)
    ) errors (
      .clk(clk),
      .write_enable(write_enable[bank]),
      .write_address(write_address[bank]),
      .write_data(write_data[bank]),
      .read_address(read_address),
      .read_data(word[bank])
    );
  end

`ifndef SYNTHESIS
  // the error memory is read with no_rw_check
  always_ff @(posedge clk)
    for (int bank = 0; bank < 2; bank++)
      if (streaming && !first_pass && write_enable[bank] && write_address[bank] == read_address)
        $error("error memory read of bank %0d word %0d collides with its write", bank, read_address);
`endif

  always_comb begin
    forward_read[0] = error_a[35:18];
    backward_read[0] = error_a[17:0];
    forward_read[1] = error_b[35:18];
    backward_read[1] = error_b[17:0];
    for (int lane = 0; lane < 2; lane++) begin
      operand_a[5 * lane] = reflection_q;
      operand_b[5 * lane] = backward_read[lane];
      operand_a[5 * lane + 1] = reflection_q;
      operand_b[5 * lane + 1] = forward_read[lane];
    end
    operand_a[2] = forward_new[0];
    operand_b[2] = backward_previous;
    operand_a[3] = forward_new[0];
    operand_b[3] = forward_new[0];
    operand_a[4] = backward_previous;
    operand_b[4] = backward_previous;
    operand_a[7] = forward_new[1];
    operand_b[7] = backward_new[0];
    operand_a[8] = forward_new[1];
    operand_b[8] = forward_new[1];
    operand_a[9] = backward_new[0];
    operand_b[9] = backward_new[0];
  end

endmodule
