module tb_multiplier #(
  parameter bit SIGNED = 1'b1
);

  localparam int CYCLES = 20000;

  logic clk;
  logic [17:0] a;
  logic [17:0] b;
  logic [35:0] expected;
  logic [35:0] product;
  int failures;

  initial clk = 1'b0;
  always #5 clk = !clk;

  dsp_multiplier #(
    .SIGNED(SIGNED)
  ) reference (
    .clk(clk),
    .a(a),
    .b(b),
    .product(expected)
  );

  dsp_multiplier_netlist netlist (
    .clk(clk),
    .a(a),
    .b(b),
    .product(product)
  );

  // operands change every cycle, the extremes come often
  function automatic logic [17:0] operand();
    case ($urandom_range(0, 7))
      0: return 18'h1FFFF;
      1: return 18'h20000;
      2: return 18'd0;
      3: return 18'h3FFFF;
      default: return 18'($urandom);
    endcase
  endfunction

  initial begin
    failures = 0;
    a = '0;
    b = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 3 && product !== expected) begin
        if (failures < 10)
          $display("cycle %0d: netlist %0d, behavioural %0d", cycle, product, expected);
        failures++;
      end
      a = operand();
      b = operand();
    end
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0)
      $fatal(1, "%0d products differ", failures);
    $finish;
  end

endmodule
