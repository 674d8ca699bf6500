module repair_counters
  import rim_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic tick,
  input  chirp_status_t chirp_status [CHANNELS],
  output logic [31:0] chirps_processed,
  output logic [31:0] spans_repaired,
  output logic [31:0] spans_zero_filled,
  output logic [31:0] deadline_hits
);

  // status of the chirp in the FFT read buffers, summed one cycle after the tick that sets it. Each
  // row has at most 8 spans, so a chirp adds at most 64 to a counter.
  logic tick_delayed;
  logic [6:0] predicted;
  logic [6:0] tapered;
  logic [6:0] masked;
  // copies of array elements, because Icarus cannot select a member of one
  /* verilator lint_off UNUSEDSIGNAL */
  chirp_status_t status;
  chirp_status_t first_status;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first_status = chirp_status[0];

  always_comb begin
    predicted = '0;
    tapered = '0;
    masked = '0;
    status = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      status = chirp_status[channel];
      predicted += 7'(status.predicted_spans);
      tapered += 7'(status.tapered_spans);
      masked += 7'(status.masked_spans);
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      tick_delayed <= 1'b0;
      chirps_processed <= '0;
      spans_repaired <= '0;
      spans_zero_filled <= '0;
      deadline_hits <= '0;
    end else begin
      tick_delayed <= tick;
      if (tick_delayed && first_status.tick.active) begin
        chirps_processed <= chirps_processed + 1'b1;
        spans_repaired <= spans_repaired + 32'(predicted);
        spans_zero_filled <= spans_zero_filled + 32'(tapered);
        deadline_hits <= deadline_hits + 32'(masked);
      end
    end
  end

endmodule
