module burg_levinson (
  input logic clk,
  input logic reset,
  input logic abort,
  input logic update,
  input logic [4:0] order_index,
  input logic signed [17:0] reflection,
  input logic [4:0] order,
  output logic busy,
  output logic settled,
  output logic [2:0] exponent,
  output logic signed [17:0] shared_a,
  output logic signed [17:0] shared_b,
  // the product of 18 by 12 bits leaves the top six bits as sign copies
  // verilator lint_off UNUSEDSIGNAL
  input logic signed [35:0] shared_product,
  // verilator lint_on UNUSEDSIGNAL
  input logic copy,
  output logic copied,
  input logic [1:0] tap_phase,
  output logic signed [17:0] tap_coefficient [4]
);

  // a_i sits at address i - 1, taps above the order read as zero
  logic signed [23:0] coefficient [16];

  logic signed [17:0] reflection_q;
  logic running;
  logic [4:0] slot;
  logic [4:0] last_slot;
  logic [3:0] low_index;
  logic [3:0] high_index;
  logic [3:0] low_current;
  logic [3:0] high_current;
  logic signed [23:0] coefficient_read;
  logic signed [23:0] coefficient_second;
  logic [3:0] read_address;

  // pair p reads a_j at slot 2p and a_i at 2p+1. Both multipliers take the value read two slots
  // earlier, the own one its unsigned low 12 bits and the shared one its signed high 12 bits, a_j at
  // slot 2p+2 for the new a_i and a_i at 2p+3 for the new a_j. The new a_i is written at 2p+6 and the
  // new a_j at 2p+7, each onto its old value, which the second read port fetches the cycle before. A
  // middle pair writes its one value twice, and its second fetch still sees the old value.
  logic signed [23:0] read_delayed;
  logic signed [23:0] operand;
  logic signed [35:0] own_product;

  assign shared_a = reflection_q;
  assign shared_b = 18'($signed(operand[23:12]));

  dsp_multiplier multiplier (
    .clk(clk),
    .a(reflection_q),
    .b($signed({6'b000000, operand[11:0]})),
    .product(own_product)
  );

  logic [4:1] write_valid;
  logic [3:0] target [1:4];
  logic [3:0] second_target;
  logic signed [23:0] base;
  logic signed [29:0] full;
  logic signed [24:0] rounded;
  logic rounding;
  logic signed [25:0] sum;
  logic signed [23:0] result;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      running <= 1'b0;
      write_valid <= '0;
    end else begin
      // one write for each product
      write_valid <= {write_valid[3:1], running && slot > 5'd1};
      if (running && slot == last_slot)
        running <= 1'b0;
      if (update && order_index > 5'd1)
        running <= 1'b1;
      if (abort) begin
        running <= 1'b0;
        write_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      reflection_q <= reflection;
      slot <= '0;
      // pairs (1, m-1), (2, m-2) and so on, a middle pair writes its one value twice
      last_slot <= {order_index[4:1], 1'b1};
      low_index <= 4'd0;
      high_index <= 4'(order_index - 5'd2);
    end else if (running) begin
      slot <= slot + 5'd1;
      if (slot[0]) begin
        low_index <= low_index + 4'd1;
        high_index <= high_index - 4'd1;
      end
    end

    read_delayed <= coefficient_read;
    operand <= read_delayed;
    if (running && !slot[0])
      high_current <= high_index;
    if (running && slot[0])
      low_current <= low_index;

    // at slot 2p+2 both values of pair p are at hand
    if (!slot[0]) begin
      target[1] <= low_current;
      second_target <= high_current;
    end else begin
      target[1] <= second_target;
    end
    for (int stage = 2; stage <= 4; stage++)
      target[stage] <= target[stage-1];
    base <= coefficient_second;

    // bits 41 to 12 of shared 2^12 + own, the low bits add nothing to them. The own product is
    // below 2^29 in magnitude. The rounding bit enters the last sum as a carry.
    full <= 30'(shared_product) + 30'(own_product >>> 12);
    rounded <= 25'(full >>> 5);
    rounding <= full[4];

    if (update)
      coefficient[order_index[3:0] - 4'd1] <= 24'(reflection);
    else if (write_valid[4])
      coefficient[target[4]] <= result;
  end

  assign sum = $signed(26'(({26'(base), 1'b1} + {26'(rounded), rounding}) >> 1));
  assign result = sum[25:23] == 3'b000 || sum[25:23] == 3'b111 ? sum[23:0]
                  : sum[25] ? -24'sd8388608 : 24'sd8388607;

  assign busy = running || write_valid != '0;

  // block exponent over the values written for the current order
  function automatic logic [6:0] too_wide(input logic signed [23:0] value);
    logic [6:0] flags;
    for (int e = 0; e <= 6; e++) begin
      logic signed [23:0] top;
      top = value >>> (17 + e);
      flags[e] = top != 24'sd0 && top != -24'sd1;
    end
    return flags;
  endfunction

  logic written;
  logic [6:0] wide;
  logic [2:0] settle;

  // a reflection coefficient always fits 18 bits, so an update only clears the flags
  always_ff @(posedge clk) begin
    written <= update || write_valid[4];
    if (update)
      wide <= '0;
    else if (write_valid[4])
      wide <= wide | too_wide(result);
    exponent <= 3'd6;
    for (int e = 6; e >= 0; e--)
      if (!wide[e])
        exponent <= 3'(e);
    settle <= busy || update || written ? 3'd1 : settle == 3'd0 ? 3'd0 : settle - 3'd1;
  end

  assign settled = !busy && settle == 3'd0;

  // prediction taps, copied after the last update, a_i >>> e for tap i and zero above the order. The
  // copy shares the read ports of the update, which has settled by then. Lane j holds taps 4j + 1 to
  // 4j + 4 at the phase that uses them, so every lane reads at the tap phase and the two taps of a
  // copy cycle always go to different lanes: a_2, a_1, a_4, a_3 with a_5 to a_8 first, then a_9 to
  // a_12 with a_13 to a_16.
  logic copying;
  logic [3:0] copy_pair;
  logic [2:1] copy_valid;
  logic [2:0] pair_q;
  logic [3:0] even_address;
  logic [3:0] odd_address;
  logic signed [17:0] even_q;
  logic signed [17:0] odd_q;
  logic [35:0] taps_low [4];
  logic [35:0] taps_high [4];

  assign even_address = {copy_pair[2], 1'b0, copy_pair[1], copy_pair[0] ^ !copy_pair[2]};
  assign odd_address = {copy_pair[2], 1'b1, copy_pair[1:0]};
  assign read_address = !running ? even_address : slot[0] ? low_index : high_index;
  assign coefficient_read = coefficient[read_address];
  assign coefficient_second = coefficient[busy ? target[3] : odd_address];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      copying <= 1'b0;
      copy_valid <= '0;
      copied <= 1'b0;
    end else begin
      copy_valid <= {copy_valid[1], copying};
      if (copy) begin
        copying <= 1'b1;
        copied <= 1'b0;
      end else if (copying && copy_pair == 4'd7) begin
        copying <= 1'b0;
      end
      if (copy_valid[2] && !copy_valid[1])
        copied <= 1'b1;
      if (update || abort) begin
        copying <= 1'b0;
        copy_valid <= '0;
        copied <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy)
      copy_pair <= '0;
    else if (copying)
      copy_pair <= copy_pair + 4'd1;
    pair_q <= copy_pair[2:0];
    // a_i >>> e fits 18 bits, so its sign is bit 23 and only 17 bits need the shift
    even_q <= 5'(even_address) + 5'd1 > order ? 18'sd0 : {coefficient_read[23], 17'(coefficient_read >>> exponent)};
    odd_q <= 5'(odd_address) + 5'd1 > order ? 18'sd0 : {coefficient_second[23], 17'(coefficient_second >>> exponent)};
    if (copy_valid[1] && !pair_q[2])
      taps_low[pair_q[1:0]] <= {odd_q, even_q};
    if (copy_valid[1] && pair_q[2])
      taps_high[pair_q[1:0]] <= {odd_q, even_q};
  end

  // operands of the next cycle, lane 0 takes a_2, a_1, a_4, a_3 in phases 0 to 3 and lane j the taps
  // 4j + 1 + phase
  always_ff @(posedge clk) begin
    {tap_coefficient[1], tap_coefficient[0]} <= taps_low[tap_phase];
    {tap_coefficient[3], tap_coefficient[2]} <= taps_high[tap_phase];
  end

endmodule
