module detector_threshold (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [5:0]  training,
  input  logic [15:0] scale,
  input  logic        cell_valid,
  input  logic [8:0]  cell_index,
  input  logic [15:0] cell_statistic,
  input  logic [20:0] lead_sum,
  input  logic [20:0] lag_sum,
  output logic        flag_valid,
  output logic        flag,
  output logic [8:0]  flag_index
);

  // mode select, the three low bits of the estimate are dropped by its scaling
  // GO and SO take the same window whichever way a tie goes, so one compare serves both
  logic lead_below;
  logic take_lead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] total;
  logic [20:0] chosen;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] selected;

  always_comb begin
    lead_below = lead_sum < lag_sum;
    take_lead = (mode == 2'd2) ? lead_below : !lead_below;
    total = {1'b0, lead_sum} + {1'b0, lag_sum};
    chosen = take_lead ? lead_sum : lag_sum;
    selected = (mode == 2'd0 || mode == 2'd3) ? total[21:3] : chosen[20:2];
  end

  // The chain from the window sums to the compare is registered at the sums (in the window
  // reader), at the clamped estimate, at both multiplier inputs and at both products. The
  // multiplier registers are those of the MULT18X18D blocks. Left unregistered the chain closes
  // only near 80 MHz.
  logic [17:0] estimate;

  // the clamp is a synchronous set, so the register carries no reset
  always_ff @(posedge clk)
    if (selected[18])
      estimate <= '1;
    else
      estimate <= selected[17:0];

  // Both products come from MULT18X18D blocks with their A, B and output registers in use.
  // cell_statistic holds for two cycles, because cells are at least two cycles apart, so the level
  // operand can be taken a cycle after the cell and still meet the threshold product.
  logic [17:0] operand_a [2];
  logic [17:0] operand_b [2];
  logic [35:0] product [2];

  assign operand_a[0] = estimate;
  assign operand_b[0] = {2'b00, scale};
  assign operand_a[1] = {2'b00, cell_statistic};
  assign operand_b[1] = {11'd0, training, 1'b0};

  for (genvar i = 0; i < 2; i++) begin : multiplier
    dsp_multiplier #(
      .SIGNED(1'b0)
    ) block (
      .clk(clk),
      .a(operand_a[i]),
      .b(operand_b[i]),
      .product(product[i])
    );
  end

  // level * 32 > product is level > product / 32, because the level is a whole number
  logic [2:0] stage_valid;
  logic [8:0] stage_index [3];
  logic above;

  assign above = product[0][33:28] == 6'd0 && product[1][22:0] > product[0][27:5];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stage_valid <= '0;
      flag_valid <= 1'b0;
    end else if (start) begin
      stage_valid <= '0;
      flag_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], cell_valid};
      flag_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= cell_index;
    for (int i = 1; i < 3; i++)
      stage_index[i] <= stage_index[i-1];
    flag_index <= stage_index[2];
    flag <= above;
  end

endmodule
