module trigger_guard #(
  parameter int PROC_PERIOD_PS = 11111
) (
  // capture domain
  input  logic adc_clk,
  input  logic trigger_in,
  input  logic frame_in,
  input  logic acquire,
  output logic chirp_trigger,
  output logic frame_pulse,

  // proc domain
  input  logic clk_proc,
  input  logic proc_reset,
  input  logic master
);

  // A 20-sample pulse is seen high through the synchronizer for at most PULSE_CYCLES + 1 proc
  // cycles, so the limit leaves one cycle more before it ends a pulse.
  localparam int PULSE_CYCLES = 20 * 50000 / PROC_PERIOD_PS;
  localparam int LIMIT = PULSE_CYCLES + 2;
  localparam int COUNT_BITS = $clog2(LIMIT);

  // capture pulses seen in proc
  logic [1:0] pulse_seen;

  cdc_bit_sync #(.WIDTH(2)) pulse_sync (
    .clk     (clk_proc),
    .reset   (proc_reset),
    .data_in ({frame_in, trigger_in}),
    .data_out(pulse_seen)
  );

  // pulse limit and pin clear
  // A pulse that has run past the limit keeps the clear asserted until the capture's own pulse
  // is seen low, so a count that resumes with a returning clock stays off the pin.
  logic [COUNT_BITS-1:0] high_cycles [2];
  logic [1:0] too_long;
  logic clear;

  always_comb
    for (int pin = 0; pin < 2; pin++)
      too_long[pin] = pulse_seen[pin] && high_cycles[pin] == COUNT_BITS'(LIMIT - 1);

  always_ff @(posedge clk_proc or posedge proc_reset)
    if (proc_reset) begin
      for (int pin = 0; pin < 2; pin++) high_cycles[pin] <= '0;
      clear <= 1'b1;
    end else begin
      for (int pin = 0; pin < 2; pin++)
        if (!pulse_seen[pin]) high_cycles[pin] <= '0;
        else if (!too_long[pin]) high_cycles[pin] <= high_cycles[pin] + COUNT_BITS'(1);
      clear <= !master || too_long != 2'b00;
    end

  // the clear takes the pins at once, also with adc_clk stopped, and is released in adc_clk
  logic pin_reset;

  reset_sync clear_sync (
    .clk        (adc_clk),
    .async_reset(clear),
    .reset      (pin_reset)
  );

  // pins
  always_ff @(posedge adc_clk or posedge pin_reset)
    if (pin_reset) begin
      chirp_trigger <= 1'b0;
      frame_pulse <= 1'b0;
    end else begin
      chirp_trigger <= trigger_in && acquire;
      frame_pulse <= frame_in && acquire;
    end

endmodule
