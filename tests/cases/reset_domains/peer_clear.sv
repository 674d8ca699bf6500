module case_sync (
  input  logic clk,
  input  logic async_reset,
  output logic reset
);

  logic [1:0] stages;

  always_ff @(posedge clk or posedge async_reset)
    if (async_reset) stages <= '1;
    else stages <= {stages[0], 1'b0};

  assign reset = stages[1];

endmodule

module peer_clear (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       pin_reset_a,
  input  logic       pin_reset_b,
  input  logic       start,
  output logic [7:0] count
);

  (* keep *) logic reset_a;
  (* keep *) logic reset_b;
  logic peer_reset;
  logic hold;
  logic ready;

  case_sync sync_a (.clk(clk_a), .async_reset(pin_reset_a), .reset(reset_a));
  case_sync sync_b (.clk(clk_b), .async_reset(pin_reset_b), .reset(reset_b));

  // b learns of a's reset at once
  case_sync a_in_b (.clk(clk_b), .async_reset(reset_a), .reset(peer_reset));
  assign hold = reset_b || peer_reset;

  always_ff @(posedge clk_b or posedge hold)
    if (hold) ready <= 1'b0;
    else if (start) ready <= 1'b1;

  // unreset consumer
  always_ff @(posedge clk_b)
    if (ready) count <= count + 8'd1;

endmodule
