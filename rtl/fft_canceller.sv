module fft_canceller import rim_pkg::*; #(
  parameter int UNIT = 0
) (
  input logic clk,
  input logic reset,
  input logic [9:0] read_address,
  input logic in_valid,
  input logic [35:0] in_word,
  output logic out_valid,
  output logic [35:0] out_word
);

  // flags of the unit's own side, which end the chain of references
  localparam logic [15:0] OWN_SIDE_FLAGS = UNIT == 0
    ? (16'd1 << FLAG_LEFT_LOST) | (16'd1 << FLAG_LEFT_MISALIGNED) | (16'd1 << FLAG_NO_SIDE)
    : (16'd1 << FLAG_RIGHT_LOST) | (16'd1 << FLAG_RIGHT_MISALIGNED) | (16'd1 << FLAG_NO_SIDE);
  localparam logic [15:0] TRIGGER_FLAGS = (16'd1 << FLAG_MASTER_HANDOVER) | (16'd1 << FLAG_TIMEBASE_STEP);

  logic [3:0] tag;
  logic is_start;
  logic is_meta;
  logic is_bin;
  logic is_last;

  assign tag = in_word[35:32];
  assign is_start = in_valid && tag == TAG_START;
  assign is_meta = in_valid && tag == TAG_META;
  assign is_bin = in_valid && (tag == TAG_BIN || tag == TAG_LAST);
  assign is_last = in_valid && tag == TAG_LAST;

  // reference records
  logic [3:0] record_valid;
  logic [15:0] record_frame [4];
  logic [7:0] record_chirp [4];
  logic [3:0] record_zero_filled;
  logic [3:0] record_deadline_hit;

  // position in the row
  logic [1:0] row_channel;
  logic [2:0] meta_index;
  logic [7:0] bin;
  logic [15:0] row_frame;
  logic [7:0] row_chirp;

  always_ff @(posedge clk) begin
    if (is_start) begin
      row_channel <= in_word[1:0];
      row_frame <= in_word[31:16];
      row_chirp <= in_word[15:8];
      meta_index <= '0;
      bin <= '0;
    end
    if (is_meta)
      meta_index <= meta_index + 1'b1;
    if (is_bin)
      bin <= bin + 1'b1;
  end

  // reference rule, frame and chirp judged on the start word and the flags on metadata word 2
  logic [1:0] start_channel;
  logic follows_record;
  logic [15:0] flags;
  logic word2;
  logic word6;
  logic enable;
  logic reference;
  logic row_enable;
  logic row_reference;
  logic row_record_valid;
  logic row_zero_filled;
  logic row_deadline_hit;

  assign start_channel = in_word[1:0];
  assign flags = in_word[31:16];
  assign word2 = is_meta && meta_index == 3'd2;
  assign word6 = is_meta && meta_index == 3'd6;
  assign enable = flags[FLAG_CANCELLER_ENABLE];
  assign reference = enable && follows_record && (flags & (OWN_SIDE_FLAGS | TRIGGER_FLAGS)) == '0;

  always_ff @(posedge clk) begin
    if (is_start)
      follows_record <= record_valid[start_channel] && record_frame[start_channel] == in_word[31:16]
                        && in_word[15:8] != 8'd0 && record_chirp[start_channel] == in_word[15:8] - 8'd1;
    if (word2) begin
      row_enable <= enable;
      row_reference <= reference;
      row_record_valid <= (flags & OWN_SIDE_FLAGS) == '0;
      row_zero_filled <= flags[FLAG_SPAN_ZERO_FILLED];
      row_deadline_hit <= flags[FLAG_DEADLINE_HIT];
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset)
      record_valid <= '0;
    else if (is_last)
      record_valid[row_channel] <= row_record_valid;

  always_ff @(posedge clk)
    if (is_last) begin
      record_frame[row_channel] <= row_frame;
      record_chirp[row_channel] <= row_chirp;
      record_zero_filled[row_channel] <= row_zero_filled;
      record_deadline_hit[row_channel] <= row_deadline_hit;
    end

  // reference memory, read as the bin is issued and written with the uncancelled bin four cycles later
  logic [31:0] reference_read;
  logic [31:0] reference_delay [2];
  logic [31:0] reference_word;

  fft_ram #(.WIDTH(32), .DEPTH(1024)) reference_memory (
    .clk,
    .write(is_bin),
    .write_address({row_channel, bin}),
    .write_data(in_word[31:0]),
    .read_address,
    .read_data(reference_read)
  );

`ifndef SYNTHESIS
  // the memory is read with no_rw_check, so no read may meet the write of its own address
  always_ff @(posedge clk)
    if (is_bin && read_address == {row_channel, bin})
      $error("reference read of channel %0d bin %0d collides with its write", row_channel, bin);
`endif

  always_ff @(posedge clk) begin
    reference_delay[0] <= reference_read;
    reference_delay[1] <= reference_delay[0];
    reference_word <= reference_delay[1];
  end

  // half differences, the dropped bit ored into the lsb as in the separation
  logic signed [16:0] in_phase_difference;
  logic signed [16:0] quadrature_difference;
  logic [31:0] cancelled;

  assign in_phase_difference = 17'($signed(in_word[31:16])) - 17'($signed(reference_word[31:16]));
  assign quadrature_difference = 17'($signed(in_word[15:0])) - 17'($signed(reference_word[15:0]));
  assign cancelled = {in_phase_difference[16:2], |in_phase_difference[1:0],
                      quadrature_difference[16:2], |quadrature_difference[1:0]};

  // stage register
  always_ff @(posedge clk or posedge reset)
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;

  always_ff @(posedge clk) begin
    out_word <= in_word;
    if (is_bin && row_enable)
      out_word[31:0] <= row_reference ? cancelled : '0;
    if (word2)
      out_word[16 + FLAG_NO_REFERENCE] <= enable && !reference;
    if (word6 && row_reference)
      out_word[31:0] <= {record_chirp[row_channel], 6'd0, record_deadline_hit[row_channel],
                         record_zero_filled[row_channel], 16'd0};
  end

endmodule
