module tb_row_mover;
  import rim_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic source_reset = 1'b0;
  logic [35:0] word = '0;
  logic word_valid = 1'b0;
  logic word_read;
  logic header_valid;
  logic [15:0] header_frame;
  logic [7:0] header_chirp;
  logic [2:0] header_channel;
  logic [9:0] header_base;
  logic header_stale;
  logic header_release = 1'b0;
  logic [9:0] read_address = '0;
  logic [31:0] read_data;

  longint cycle = 0;
  int seed = 1;
  int cycles = 2000000;
  int rows_sent = 0;
  int notices = 0;
  int stale_seen = 0;

  fb_row_mover dut (
    .clk,
    .reset,
    .source_reset,
    .word,
    .word_valid,
    .word_read,
    .header_valid,
    .header_frame,
    .header_chirp,
    .header_channel,
    .header_base,
    .header_stale,
    .header_release,
    .read_address,
    .read_data
  );

  always #5 clk = !clk;

  // row stream with gaps, rows cut short and stray words
  int index = 0;
  int cut_at = -1;
  int notice_left = 0;
  int release_wait = 0;

  function automatic logic [3:0] tag_of(int position);
    if (position == 0) return TAG_START;
    if (position <= META_WORDS) return TAG_META;
    if (position == ROW_WORDS - 1) return TAG_LAST;
    return TAG_BIN;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (!word_valid || word_read) begin
        word_valid <= 1'b0;
        if (($urandom % 8) == 0) begin
        end else if (($urandom % 20000) == 0) begin
          word_valid <= 1'b1;
          word <= {4'($urandom), 32'($urandom)};
        end else begin
          word_valid <= 1'b1;
          word <= {tag_of(index), 32'($urandom)};
          if (index == cut_at || index == ROW_WORDS - 1) begin
            index <= 0;
            if (index == ROW_WORDS - 1) rows_sent <= rows_sent + 1;
            cut_at <= ($urandom % 10) == 0 ? int'($urandom % ROW_WORDS) : -1;
          end else index <= index + 1;
        end
      end

      // notices of one to sixty cycles, some close to a row's end
      if (notice_left > 0) notice_left <= notice_left - 1;
      else if (($urandom % 3000) == 0 || (index == ROW_WORDS - 2 && ($urandom % 40) == 0)) begin
        notice_left <= 1 + int'($urandom % 60);
        notices <= notices + 1;
      end
      source_reset <= notice_left > 0;

      // the writer releases the row at the head now and then, never twice in a row
      if (header_release) header_release <= 1'b0;
      else if (release_wait > 0) release_wait <= release_wait - 1;
      else if (header_valid && ($urandom % 4) == 0) begin
        header_release <= 1'b1;
        release_wait <= int'($urandom % 400);
      end
      if (header_stale) stale_seen <= stale_seen + 1;
      read_address <= 10'($urandom);
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (cycles) @(posedge clk);
    $display("%0d cycles, %0d rows, %0d notices, %0d cycles with a stale row", cycle, rows_sent, notices,
             stale_seen);
    if (rows_sent == 0 || notices == 0 || stale_seen == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "stimulus did not reach a stale row");
    end
    $display("1 passed, 0 failed");
    $finish;
  end
endmodule
