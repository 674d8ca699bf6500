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
`ifdef SYNTHESIS
    // yosys would leave the registers in the fabric, so the block is named with its own
    logic [35:0] result;

    /* verilator lint_off PINCONNECTEMPTY */
    MULT18X18D #(
      .REG_INPUTA_CLK("CLK0"),
      .REG_INPUTB_CLK("CLK0"),
      .REG_OUTPUT_CLK("CLK0"),
      .GSR("DISABLED"),
      .RESETMODE("SYNC")
    ) block (
      .A17(operand_a[i][17]), .A16(operand_a[i][16]), .A15(operand_a[i][15]), .A14(operand_a[i][14]),
      .A13(operand_a[i][13]), .A12(operand_a[i][12]), .A11(operand_a[i][11]), .A10(operand_a[i][10]),
      .A9(operand_a[i][9]), .A8(operand_a[i][8]), .A7(operand_a[i][7]), .A6(operand_a[i][6]),
      .A5(operand_a[i][5]), .A4(operand_a[i][4]), .A3(operand_a[i][3]), .A2(operand_a[i][2]),
      .A1(operand_a[i][1]), .A0(operand_a[i][0]),
      .B17(operand_b[i][17]), .B16(operand_b[i][16]), .B15(operand_b[i][15]), .B14(operand_b[i][14]),
      .B13(operand_b[i][13]), .B12(operand_b[i][12]), .B11(operand_b[i][11]), .B10(operand_b[i][10]),
      .B9(operand_b[i][9]), .B8(operand_b[i][8]), .B7(operand_b[i][7]), .B6(operand_b[i][6]),
      .B5(operand_b[i][5]), .B4(operand_b[i][4]), .B3(operand_b[i][3]), .B2(operand_b[i][2]),
      .B1(operand_b[i][1]), .B0(operand_b[i][0]),
      .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
      .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
      .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
      .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
      .CLK1(), .CLK2(), .CLK3(), .CE1(), .CE2(), .CE3(), .RST1(), .RST2(), .RST3(),
      .SRIA17(), .SRIA16(), .SRIA15(), .SRIA14(), .SRIA13(), .SRIA12(), .SRIA11(), .SRIA10(), .SRIA9(),
      .SRIA8(), .SRIA7(), .SRIA6(), .SRIA5(), .SRIA4(), .SRIA3(), .SRIA2(), .SRIA1(), .SRIA0(),
      .SRIB17(), .SRIB16(), .SRIB15(), .SRIB14(), .SRIB13(), .SRIB12(), .SRIB11(), .SRIB10(), .SRIB9(),
      .SRIB8(), .SRIB7(), .SRIB6(), .SRIB5(), .SRIB4(), .SRIB3(), .SRIB2(), .SRIB1(), .SRIB0(),
      .SROA17(), .SROA16(), .SROA15(), .SROA14(), .SROA13(), .SROA12(), .SROA11(), .SROA10(), .SROA9(),
      .SROA8(), .SROA7(), .SROA6(), .SROA5(), .SROA4(), .SROA3(), .SROA2(), .SROA1(), .SROA0(),
      .SROB17(), .SROB16(), .SROB15(), .SROB14(), .SROB13(), .SROB12(), .SROB11(), .SROB10(), .SROB9(),
      .SROB8(), .SROB7(), .SROB6(), .SROB5(), .SROB4(), .SROB3(), .SROB2(), .SROB1(), .SROB0(),
      .ROA17(), .ROA16(), .ROA15(), .ROA14(), .ROA13(), .ROA12(), .ROA11(), .ROA10(), .ROA9(),
      .ROA8(), .ROA7(), .ROA6(), .ROA5(), .ROA4(), .ROA3(), .ROA2(), .ROA1(), .ROA0(),
      .ROB17(), .ROB16(), .ROB15(), .ROB14(), .ROB13(), .ROB12(), .ROB11(), .ROB10(), .ROB9(),
      .ROB8(), .ROB7(), .ROB6(), .ROB5(), .ROB4(), .ROB3(), .ROB2(), .ROB1(), .ROB0(),
      .ROC17(), .ROC16(), .ROC15(), .ROC14(), .ROC13(), .ROC12(), .ROC11(), .ROC10(), .ROC9(),
      .ROC8(), .ROC7(), .ROC6(), .ROC5(), .ROC4(), .ROC3(), .ROC2(), .ROC1(), .ROC0(),
      .P35(result[35]), .P34(result[34]), .P33(result[33]), .P32(result[32]), .P31(result[31]),
      .P30(result[30]), .P29(result[29]), .P28(result[28]), .P27(result[27]), .P26(result[26]),
      .P25(result[25]), .P24(result[24]), .P23(result[23]), .P22(result[22]), .P21(result[21]),
      .P20(result[20]), .P19(result[19]), .P18(result[18]), .P17(result[17]), .P16(result[16]),
      .P15(result[15]), .P14(result[14]), .P13(result[13]), .P12(result[12]), .P11(result[11]),
      .P10(result[10]), .P9(result[9]), .P8(result[8]), .P7(result[7]), .P6(result[6]),
      .P5(result[5]), .P4(result[4]), .P3(result[3]), .P2(result[2]), .P1(result[1]), .P0(result[0]),
      .SIGNEDP()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign product[i] = result;
`else
    logic [17:0] a_q;
    logic [17:0] b_q;

    always_ff @(posedge clk) begin
      a_q <= operand_a[i];
      b_q <= operand_b[i];
      product[i] <= a_q * b_q;
    end
`endif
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
