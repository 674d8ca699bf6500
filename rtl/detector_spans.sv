module detector_spans
  import rim_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic [5:0] margin,
  input  logic [6:0] merge_limit,
  input  logic       flag_valid,
  input  logic       flag,
  input  logic [8:0] flag_index,
  output logic       span_valid,
  output span_list_t span_list
);

  // dilation
  logic interval_valid;
  logic interval_last;
  logic [8:0] interval_first;
  logic [8:0] interval_final;
  logic [9:0] reach_high;

  assign reach_high = {1'b0, flag_index} + {4'b0000, margin};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      interval_valid <= 1'b0;
      interval_last <= 1'b0;
    end else if (start) begin
      interval_valid <= 1'b0;
      interval_last <= 1'b0;
    end else begin
      interval_valid <= flag_valid && flag;
      interval_last <= flag_valid && flag_index == 9'd511;
    end
  end

  // the clamps become the synchronous reset and set of these registers, which carry no reset
  always_ff @(posedge clk) begin
    interval_first <= (flag_index > {3'b000, margin}) ? flag_index - {3'b000, margin} : 9'd0;
    interval_final <= reach_high[9] ? 9'd511 : reach_high[8:0];
  end

  // merging and listing
  logic open;
  logic closing;
  logic [8:0] open_first;
  logic [8:0] open_final;
  logic [9:0] open_reach;
  logic extend;
  logic commit;
  logic finish;
  logic [3:0] count;
  logic overflow;
  logic [2:0] slot;
  logic [8:0] slot_start;
  logic [9:0] slot_length;
  span_t [MAX_SPANS-1:0] entries;

  // The chirp edges merge like spans, so the first and last spans may grow to them. The open span
  // is moved to end at cell 511 in the cycle of cell 511's interval, when its end is near enough.
  // A flagged cell 511 already gives an interval that ends there.
  assign open_reach = {1'b0, open_final} + {3'b000, merge_limit};
  assign extend = {1'b0, interval_first} <= open_reach;
  assign commit = (interval_valid && open && !extend) || (closing && open);

  // once the list is full, every commit lengthens the last entry
  assign slot = count[3] ? 3'(MAX_SPANS - 1) : count[2:0];
  assign slot_start = count[3] ? entries[MAX_SPANS-1].start : open_first;
  assign slot_length = 10'd1 + {1'b0, open_final} - {1'b0, slot_start};

  always_ff @(posedge clk) begin
    if (interval_valid && !open && {1'b0, interval_first} < {3'b000, merge_limit})
      open_first <= 9'd0;
    else if (interval_valid && (!open || !extend))
      open_first <= interval_first;

    if (interval_last && open_reach[9])
      open_final <= 9'd511;
    else if (interval_valid)
      open_final <= interval_final;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      open <= 1'b0;
      closing <= 1'b0;
      count <= '0;
      overflow <= 1'b0;
      entries <= '0;
      finish <= 1'b0;
      span_valid <= 1'b0;
    end else if (start) begin
      open <= 1'b0;
      closing <= 1'b0;
      count <= '0;
      overflow <= 1'b0;
      entries <= '0;
      finish <= 1'b0;
      span_valid <= 1'b0;
    end else begin
      if (interval_valid)
        open <= 1'b1;
      closing <= interval_last;
      if (closing)
        open <= 1'b0;

      for (int i = 0; i < MAX_SPANS; i++)
        if (commit && slot == 3'(i))
          entries[i] <= {slot_start, slot_length};
      if (commit) begin
        if (count[3])
          overflow <= 1'b1;
        else
          count <= count + 4'd1;
      end

      finish <= closing;
      span_valid <= finish;
    end
  end

  assign span_list.count = count;
  assign span_list.overflow = overflow;
  assign span_list.spans = entries;

endmodule
