module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_valid,
  output logic source_ready,
  input  logic [WIDTH-1:0] source_data,
  output logic source_peer_reset,
  input  logic destination_clk,
  input  logic destination_reset,
  output logic destination_valid,
  output logic [WIDTH-1:0] destination_data,
  output logic destination_peer_reset
);

  // peer resets
  // Each side registers its own reset, and the other side samples that flag on its own clock, so
  // a reset reaches the far side only on an edge of the far side's clock.
  logic source_reset_flag;
  logic destination_reset_flag;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) source_reset_flag <= 1'b1;
    else source_reset_flag <= 1'b0;

  always_ff @(posedge destination_clk or posedge destination_reset)
    if (destination_reset) destination_reset_flag <= 1'b1;
    else destination_reset_flag <= 1'b0;

  cdc_bit_sync #(.STAGES(3), .RESET_VALUE(1'b1)) source_sees_destination (
    .clk     (source_clk),
    .reset   (source_reset),
    .data_in (destination_reset_flag),
    .data_out(source_peer_reset)
  );

  cdc_bit_sync #(.STAGES(3), .RESET_VALUE(1'b1)) destination_sees_source (
    .clk     (destination_clk),
    .reset   (destination_reset),
    .data_in (source_reset_flag),
    .data_out(destination_peer_reset)
  );

  // The toggles and their synchronizers take no reset, because a reset that cleared a toggle
  // would look like a transfer at the far side. A transfer in flight at a source reset is
  // delivered, and one that arrives during a destination reset is acknowledged and dropped.
  /* verilator lint_off PROCASSINIT */
  logic request = 1'b0;
  logic [1:0] acknowledge_sync = 2'b00;
  logic [1:0] request_sync = 2'b00;
  logic acknowledge = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // source side
  logic source_running;
  logic [WIDTH-1:0] held_data;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) source_running <= 1'b0;
    else source_running <= 1'b1;

  assign source_ready = source_running && !source_peer_reset && (request == acknowledge_sync[1]);

  always_ff @(posedge source_clk) begin
    acknowledge_sync <= {acknowledge_sync[0], acknowledge};
    if (source_valid && source_ready) request <= !request;
  end

  always_ff @(posedge source_clk)
    if (source_valid && source_ready) held_data <= source_data;

  // destination side
  logic arrived;

  always_ff @(posedge destination_clk) begin
    request_sync <= {request_sync[0], request};
    acknowledge <= request_sync[1];
  end

  assign arrived = request_sync[1] != acknowledge;

  always_ff @(posedge destination_clk or posedge destination_reset)
    if (destination_reset) destination_valid <= 1'b0;
    else destination_valid <= arrived;

  // data is kept through a source reset
  always_ff @(posedge destination_clk or posedge destination_reset)
    if (destination_reset) destination_data <= '0;
    else if (arrived) destination_data <= held_data;

endmodule
