module fft_output_buffer import rim_pkg::*; #(
  parameter int UNIT = 0
) (
  input logic clk,
  input logic reset,

  input logic chirp_begin,
  input logic [3:0] chirp_active,
  input logic [3:0] chirp_notch,
  output logic chirp_accepted,
  output logic overrun,

  input logic store,
  input logic [9:0] store_index,
  input logic signed [17:0] store_real,
  input logic signed [17:0] store_imag,

  input logic meta_write,
  input logic [4:0] meta_address,
  input logic [31:0] meta_data,

  output logic [35:0] row_word,
  output logic row_write,
  input logic row_full
);

  localparam int QUEUE_DEPTH = 8;
  localparam int CAPACITY = QUEUE_DEPTH + 1;

  logic write_bank;
  logic fill_bank;
  logic drain_bank;
  logic [1:0] bank_busy;
  logic [1:0] pair_ready [2];
  logic [3:0] bank_active [2];
  logic [3:0] bank_notch [2];
  logic release_bank;

  // store register
  logic store_q;
  logic [9:0] store_index_q;
  logic [35:0] store_data_q;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      store_q <= 1'b0;
    else
      store_q <= store & chirp_accepted;

  always_ff @(posedge clk) begin
    store_index_q <= store_index;
    store_data_q <= {store_real, store_imag};
  end

  // bin of the stored sample is the bit-reversed index, its top bit picks the half
  logic [8:0] store_bin;

  always_comb
    for (int i = 0; i < 9; i++)
      store_bin[i] = store_index_q[8-i];

  // bank ownership
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      chirp_accepted <= 1'b0;
      overrun <= 1'b0;
      write_bank <= 1'b0;
      fill_bank <= 1'b0;
      bank_busy <= '0;
      for (int b = 0; b < 2; b++) begin
        pair_ready[b] <= '0;
        bank_active[b] <= '0;
        bank_notch[b] <= '0;
      end
    end else begin
      overrun <= 1'b0;
      if (release_bank)
        bank_busy[drain_bank] <= 1'b0;
      if (chirp_begin) begin
        chirp_accepted <= 1'b0;
        if (|chirp_active) begin
          if (!bank_busy[write_bank]) begin
            chirp_accepted <= 1'b1;
            fill_bank <= write_bank;
            write_bank <= ~write_bank;
            bank_busy[write_bank] <= 1'b1;
            pair_ready[write_bank] <= '0;
            bank_active[write_bank] <= chirp_active;
            bank_notch[write_bank] <= chirp_notch;
          end else begin
            overrun <= 1'b1;
          end
        end
      end
      if (store_q && store_index_q[8:0] == 9'd511)
        pair_ready[fill_bank][store_index_q[9]] <= 1'b1;
    end

  // transform memories for bins 0 to 255 and 256 to 511, addressed by bank, pair and bin. Bin 0 is its
  // own mirror, so it is also written to the upper memory in place of bin 256, which is never read.
  logic [35:0] lower_data;
  logic [35:0] upper_data;
  logic [9:0] lower_address;
  logic [9:0] upper_address;
  logic lower_write;
  logic upper_write;

  assign lower_write = store_q && !store_bin[8];
  assign upper_write = store_q && (store_bin[8] != (store_bin[7:0] == 8'd0));

  fft_ram #(.WIDTH(36), .DEPTH(1024)) lower (
    .clk,
    .write(lower_write),
    .write_address({fill_bank, store_index_q[9], store_bin[7:0]}),
    .write_data(store_data_q),
    .read_address(lower_address),
    .read_data(lower_data)
  );

  fft_ram #(.WIDTH(36), .DEPTH(1024)) upper (
    .clk,
    .write(upper_write),
    .write_address({fill_bank, store_index_q[9], store_bin[7:0]}),
    .write_data(store_data_q),
    .read_address(upper_address),
    .read_data(upper_data)
  );

  logic [5:0] meta_read_address;
  logic [31:0] meta_read_data;

  fft_ram #(.WIDTH(32), .DEPTH(64)) metadata (
    .clk,
    .write(meta_write),
    .write_address({fill_bank, meta_address}),
    .write_data(meta_data),
    .read_address(meta_read_address),
    .read_data(meta_read_data)
  );

  // drain sequence
  typedef enum logic [1:0] {
    WAIT,
    HEADER,
    BODY
  } drain_state_t;

  drain_state_t state;
  logic [1:0] channel;
  logic [3:0] header_word;
  logic [7:0] bin;
  logic [3:0] credits;
  logic issue;
  logic pop;

  logic ready;
  logic skip;
  logic row_end;

  assign issue = (state == HEADER || state == BODY) && credits < 4'(CAPACITY);
  assign ready = state == WAIT && bank_busy[drain_bank] && pair_ready[drain_bank][channel[1]];
  assign skip = ready && !bank_active[drain_bank][channel];
  assign row_end = state == BODY && issue && bin == 8'd255;
  assign release_bank = channel == 2'd3 && (skip || row_end);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= WAIT;
      channel <= '0;
      header_word <= '0;
      bin <= '0;
      drain_bank <= 1'b0;
    end else begin
      if (skip || row_end) begin
        channel <= channel + 1'b1;
        if (channel == 2'd3)
          drain_bank <= ~drain_bank;
      end
      case (state)
        WAIT:
          if (ready && !skip) begin
            state <= HEADER;
            header_word <= '0;
          end
        HEADER:
          if (issue) begin
            header_word <= header_word + 1'b1;
            if (header_word == 4'd8) begin
              state <= BODY;
              bin <= '0;
            end
          end
        BODY:
          if (issue) begin
            bin <= bin + 1'b1;
            if (row_end)
              state <= WAIT;
          end
        default:
          state <= WAIT;
      endcase
    end

  assign lower_address = {drain_bank, channel[1], bin};
  assign upper_address = {drain_bank, channel[1], 8'd0 - bin};
  assign meta_read_address = {drain_bank, channel, header_word == 4'd0 ? 3'd0 : 3'(header_word - 4'd1)};

  // word pipeline, one stage per cycle after the reads
  logic [3:0] valid;
  logic [3:0] tag1, tag2, tag3;
  logic body1, body2, body3;
  logic notched1, notched2, notched3;
  logic second1;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      valid <= '0;
    else
      valid <= {valid[2:0], issue};

  always_ff @(posedge clk) begin
    tag1 <= state == BODY ? (bin == 8'd255 ? TAG_LAST : TAG_BIN) : header_word == 4'd0 ? TAG_START : TAG_META;
    body1 <= state == BODY;
    notched1 <= {4'd0, bin} < {8'd0, bank_notch[drain_bank]};
    second1 <= channel[0];
    {tag2, body2, notched2} <= {tag1, body1, notched1};
    {tag3, body3, notched3} <= {tag2, body2, notched2};
  end

  // separation operands of the channel, near is bin k and far its mirror
  logic signed [17:0] near_real;
  logic signed [17:0] near_imag;
  logic signed [17:0] far_real;
  logic signed [17:0] far_imag;
  logic signed [17:0] in_phase_near;
  logic signed [17:0] in_phase_far;
  logic signed [17:0] quadrature_plus;
  logic signed [17:0] quadrature_minus;
  logic [31:0] meta2;

  assign {near_real, near_imag} = lower_data;
  assign {far_real, far_imag} = upper_data;

  always_ff @(posedge clk) begin
    in_phase_near <= second1 ? near_imag : near_real;
    in_phase_far <= second1 ? far_imag : far_real;
    quadrature_plus <= second1 ? far_real : near_imag;
    quadrature_minus <= second1 ? near_real : far_imag;
    meta2 <= meta_read_data;
  end

  // sums
  logic signed [18:0] in_phase_sum;
  logic signed [18:0] quadrature_difference;
  logic [31:0] meta3;

  always_ff @(posedge clk) begin
    in_phase_sum <= 19'(in_phase_near) + 19'(in_phase_far);
    quadrature_difference <= 19'(quadrature_plus) - 19'(quadrature_minus);
    meta3 <= meta2;
  end

  // halved, saturated and notched, or the metadata word
  logic [35:0] word4;

  always_ff @(posedge clk)
    word4[35:32] <= tag3;

  fft_limit #(.IN(19), .SHIFT(1), .OUT(16), .WIDTH(16)) in_phase_limit (
    .clk, .select(body3), .clear(body3 && notched3), .value(in_phase_sum), .other(meta3[31:16]),
    .result(word4[31:16]));
  fft_limit #(.IN(19), .SHIFT(1), .OUT(16), .WIDTH(16)) quadrature_limit (
    .clk, .select(body3), .clear(body3 && notched3), .value(quadrature_difference), .other(meta3[15:0]),
    .result(word4[15:0]));

  // two-pulse canceller
  logic [35:0] word5;
  logic valid5;

  fft_canceller #(.UNIT(UNIT)) canceller (
    .clk,
    .reset,
    .read_address({channel, bin}),
    .in_valid(valid[3]),
    .in_word(word4),
    .out_valid(valid5),
    .out_word(word5)
  );

  // output queue and head register
  logic [35:0] queue [QUEUE_DEPTH];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic head_valid;
  logic head_free;
  logic push;
  logic bypass;
  logic refill;

  assign pop = head_valid && !row_full;
  assign head_free = !head_valid || pop;
  assign push = valid5;
  assign refill = head_free && queue_count != 4'd0;
  assign bypass = push && head_free && queue_count == 4'd0;

  always_ff @(posedge clk)
    if (push && !bypass)
      queue[queue_write] <= word5;

  always_ff @(posedge clk)
    if (bypass)
      row_word <= word5;
    else if (refill)
      row_word <= queue[queue_read];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
      credits <= '0;
    end else begin
      if (push && !bypass)
        queue_write <= queue_write + 1'b1;
      if (refill)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + 4'(push && !bypass) - 4'(refill);
      if (head_free)
        head_valid <= bypass || refill;
      credits <= credits + 4'(issue) - 4'(pop);
    end

  assign row_write = pop;

endmodule
