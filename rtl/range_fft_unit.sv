module range_fft_unit import rim_pkg::*; #(
  parameter int UNIT = 0
) (
  input logic clk,
  input logic reset,
  // the unit takes five fields of the shared settings
  /* verilator lint_off UNUSEDSIGNAL */
  input proc_settings_t settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic tick,
  output logic [8:0] read_address,
  input logic signed [15:0] read_data [4],
  input chirp_status_t chirp_status [4],
  output logic [35:0] row_word,
  output logic row_write,
  input logic row_full,
  output logic overrun
);

  // cycles after the tick
  localparam int READ_START = RELEASE_OFFSET;
  localparam int FFT_INPUT = READ_START + 5;
  localparam int FFT_LATENCY = 536;
  localparam int FFT_OUTPUT = FFT_INPUT + FFT_LATENCY;
  localparam int ACCEPT = FFT_OUTPUT - 2;
  localparam int LAST_OUTPUT = FFT_OUTPUT + 2 * CHIRP_SAMPLES - 1;

  // chirp timing, a tick during a running chirp is ignored. The count runs on between chirps and is zero
  // at the first engine read, so its low bits are the read address and the pipeline's sample count.
  // A chirp with no active channel frees the unit again a cycle after its tick, so a window restarted
  // close behind an idle chirp still finds the unit idle. Its status is judged in that next cycle
  // because the engines load it at the tick edge. No bank, store or metadata step runs for it, since
  // each of them waits for busy.
  logic busy;
  logic start;
  logic starting;
  logic [3:0] chirp_active;
  logic [10:0] count;

  assign start = tick && !busy;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      busy <= 1'b0;
      starting <= 1'b0;
      count <= '0;
    end else begin
      starting <= start;
      count <= start ? 11'(1 - READ_START) : count + 1'b1;
      if (start)
        busy <= 1'b1;
      else if (starting && chirp_active == '0)
        busy <= 1'b0;
      else if (count == 11'(LAST_OUTPUT - READ_START))
        busy <= 1'b0;
    end

  // settings of this chirp
  logic [3:0] notch_bins;
  logic canceller_enable;
  logic [4:0] order;
  logic [6:0] context_length;
  logic [1:0] detect_mode;

  always_ff @(posedge clk)
    if (start) begin
      notch_bins <= settings.notch_bins;
      canceller_enable <= settings.canceller_enable;
      order <= settings.order;
      context_length <= settings.context_length;
      detect_mode <= settings.detect_mode;
    end

  // engine reads, pair 0+j1 then 2+j3
  logic [9:0] index1;
  logic second_pair;

  assign read_address = count[8:0];

  always_ff @(posedge clk) begin
    index1 <= count[9:0];
    second_pair <= index1[9];
  end

  // window, symmetric table of 256 entries read one cycle ahead
  logic [16:0] window_rom_data;
  logic [16:0] window;

  fft_window_rom window_rom (
    .clk,
    .address(index1[8] ? ~index1[7:0] : index1[7:0]),
    .data(window_rom_data)
  );

  always_ff @(posedge clk)
    window <= window_rom_data;

  // pair select
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;

  always_ff @(posedge clk)
    if (second_pair) begin
      sample_real <= read_data[2];
      sample_imag <= read_data[3];
    end else begin
      sample_real <= read_data[0];
      sample_imag <= read_data[1];
    end

  // windowed samples, bits 33 to 17 rounded to nearest with a tie to odd
  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;
  logic signed [17:0] windowed_real;
  logic signed [17:0] windowed_imag;

  always_ff @(posedge clk) begin
    product_real <= sample_real * $signed({1'b0, window});
    product_imag <= sample_imag * $signed({1'b0, window});
    windowed_real <= 18'($signed(product_real[33:17]))
                     + 18'(product_real[16] && (product_real[15:0] != '0 || !product_real[17]));
    windowed_imag <= 18'($signed(product_imag[33:17]))
                     + 18'(product_imag[16] && (product_imag[15:0] != '0 || !product_imag[17]));
  end

  // transform
  logic signed [17:0] transform_real;
  logic signed [17:0] transform_imag;

  fft_pipeline #(.FIRST(FFT_INPUT - READ_START), .LATENCY(FFT_LATENCY)) pipeline (
    .clk,
    .count(count[9:0]),
    .in_real(windowed_real),
    .in_imag(windowed_imag),
    .out_real(transform_real),
    .out_imag(transform_imag)
  );

  // output buffer hand-over
  logic chirp_begin;
  logic chirp_accepted;
  logic store;
  logic [9:0] store_index;

  assign chirp_begin = busy && count == 11'(ACCEPT - READ_START);

  // icarus 13 aborts on a member select of an array element, so each element is copied first
  for (genvar c = 0; c < 4; c++) begin : active_bits
    /* verilator lint_off UNUSEDSIGNAL */
    chirp_status_t engine_status;
    /* verilator lint_on UNUSEDSIGNAL */

    assign engine_status = chirp_status[c];
    assign chirp_active[c] = engine_status.tick.active;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      store <= 1'b0;
      store_index <= '0;
    end else begin
      store_index <= 10'(count - 11'(FFT_OUTPUT - READ_START - 1));
      if (busy && count == 11'(FFT_OUTPUT - READ_START - 1))
        store <= 1'b1;
      else if (store_index == 10'd1023)
        store <= 1'b0;
    end

  // metadata words, written after the chirp is accepted
  logic meta_write;
  logic [4:0] meta_address;
  logic [31:0] meta_data;
  // the span counts go to the repair counters only
  /* verilator lint_off UNUSEDSIGNAL */
  chirp_status_t status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] flags;
  logic [2:0] channel;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      meta_write <= 1'b0;
      meta_address <= '0;
    end else if (chirp_begin) begin
      meta_write <= 1'b0;
      meta_address <= '0;
    end else if (busy && count == 11'(ACCEPT + 1 - READ_START)) begin
      meta_write <= chirp_accepted;
    end else if (meta_write) begin
      meta_address <= meta_address + 1'b1;
      if (meta_address == 5'd31)
        meta_write <= 1'b0;
    end

  assign status = chirp_status[meta_address[4:3]];
  assign channel = 3'(UNIT * 4) + {1'b0, meta_address[4:3]};

  // capture flags of the tick, then the engine's own. Flag 12 is the enable the canceller acts on, and the
  // canceller adds flag 13 as the row passes it.
  always_comb begin
    flags = status.tick.flags & 16'h083f;
    flags[FLAG_SPAN_ZERO_FILLED] = status.zero_filled;
    flags[FLAG_DEADLINE_HIT] = status.deadline_hit;
    flags[FLAG_SPAN_OVERFLOW] = status.span_overflow;
    flags[FLAG_CANCELLER_ENABLE] = canceller_enable;
  end

  always_comb
    case (meta_address[2:0])
      3'd0: meta_data = {status.tick.frame, status.tick.chirp[7:0], 5'd0, channel};
      3'd1: meta_data = status.tick.sample_index;
      3'd2: meta_data = {flags, status.burst_count, status.tick.side_status};
      3'd3: meta_data = {status.repaired_samples, status.zero_filled_samples};
      3'd4: meta_data = {16'd0, 3'd0, order, 1'b0, context_length};
      3'd5: meta_data = {status.repair_cycles, 6'd0, detect_mode, 4'd0, notch_bins};
      default: meta_data = '0;
    endcase

  fft_output_buffer #(.UNIT(UNIT)) output_buffer (
    .clk,
    .reset,
    .chirp_begin,
    .chirp_active,
    .chirp_notch(notch_bins),
    .chirp_accepted,
    .overrun,
    .store,
    .store_index,
    .store_real(transform_real),
    .store_imag(transform_imag),
    .meta_write,
    .meta_address,
    .meta_data,
    .row_word,
    .row_write,
    .row_full
  );

endmodule
