`timescale 1ps / 1ps

module fifo_check #(
  parameter int ADDRESS_BITS = 4,
  parameter int unsigned SEED = 1,
  parameter string LABEL = "fifo"
) (
  input  logic write_clk,
  input  logic read_clk,
  input  logic write_reset,
  input  logic read_reset,
  input  logic draining,
  input  int write_percent,
  input  int read_percent
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int CHECKS = 14;
  localparam int ORDER = 0;
  localparam int STALE = 1;
  localparam int WRITE_IN_RESET = 2;
  localparam int READ_IN_RESET = 3;
  localparam int READY_AFTER_RESET = 4;
  localparam int DRAIN = 5;
  localparam int WRITE_GRAY_UPDATE = 6;
  localparam int WRITE_GRAY_SAMPLE = 7;
  localparam int READ_GRAY_UPDATE = 8;
  localparam int READ_GRAY_SAMPLE = 9;
  localparam int COUNTS = 10;
  localparam int FULL_REACHED = 11;
  localparam int LATENCY = 12;
  localparam int EDGES = 13;

  // edges of a peer reset before the far side has stopped, one more than its synchronizer needs
  localparam int WRITE_EDGES_TO_STOP = 4;
  localparam int READ_EDGES_TO_STOP = 5;

  string names [CHECKS] = '{"order", "stale word after reset", "write accepted in reset",
    "read valid in reset", "write ready after reset", "drain", "write pointer gray per update",
    "write pointer gray per sample", "read pointer gray per update", "read pointer gray per sample",
    "counts", "full reached", "write to read valid in 3 read edges",
    "ready and valid move on their own edge or reset"};
  int checked [CHECKS];
  int failed [CHECKS];

  task automatic check(int index, bit good, string detail);
    checked[index]++;
    if (!good) begin
      failed[index]++;
      if (failed[index] <= 5) $display("%t %s: %s failed: %s", $time, LABEL, names[index], detail);
    end
  endtask

  typedef logic [ADDRESS_BITS:0] pointer_t;

  function automatic pointer_t to_binary(pointer_t value);
    pointer_t result;
    result[ADDRESS_BITS] = value[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic write_valid = 1'b0;
  logic write_ready;
  logic write_stopped;
  logic write_full;
  logic [31:0] write_data;
  logic [ADDRESS_BITS:0] write_count;
  logic read_valid;
  logic read_ready = 1'b0;
  logic read_empty;
  logic [31:0] read_data;
  logic [ADDRESS_BITS:0] read_count;

  cdc_async_fifo #(.WIDTH(32), .ADDRESS_BITS(ADDRESS_BITS)) dut (
    .write_clk(write_clk),
    .write_reset(write_reset),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_stopped(write_stopped),
    .write_full(write_full),
    .write_data(write_data),
    .write_count(write_count),
    .read_clk(read_clk),
    .read_reset(read_reset),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_empty(read_empty),
    .read_data(read_data),
    .read_count(read_count)
  );

  // epochs
  // every clear of the write pointer starts an epoch, and words carry {epoch, sequence}. Words
  // written after a reset began and before the clear are dropped, and words written before it
  // may still be read until the read side stops.
  int epoch = 0;
  bit clear_run = 1'b0;

  always @(posedge write_clk) begin
    if (dut.write_clear && !clear_run) epoch++;
    clear_run <= dut.write_clear;
  end

  // edges of each side's clock since the other side's reset rose
  int write_edges_in_read_reset = 0;
  int read_edges_in_write_reset = 0;

  always @(posedge write_clk)
    write_edges_in_read_reset <= read_reset ? write_edges_in_read_reset + 1 : 0;

  always @(posedge read_clk)
    read_edges_in_write_reset <= write_reset ? read_edges_in_write_reset + 1 : 0;

  // writer
  int unsigned write_state = SEED;
  int written_epoch = -1;
  int written = 0;
  int write_quiet = 0;
  bit write_since_quiet = 1'b0;
  int accepted_total = 0;

  function automatic int unsigned advance(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  assign write_data = {epoch[11:0], (written_epoch == epoch) ? written[19:0] : 20'd0};

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      check(WRITE_IN_RESET, !write_reset && write_edges_in_read_reset < WRITE_EDGES_TO_STOP,
        $sformatf("accepted %0d write edges into a read reset, write reset %0d", write_edges_in_read_reset,
          write_reset));
      if (written_epoch != epoch) begin
        written_epoch <= epoch;
        written <= 1;
      end else begin
        written <= written + 1;
      end
      accepted_total <= accepted_total + 1;
    end

    if (write_full && !(write_reset || read_reset || write_stopped)) check(FULL_REACHED, 1'b1, "");
    check(COUNTS, int'(write_count) <= DEPTH && (!write_ready || int'(write_count) < DEPTH),
      $sformatf("write_count %0d with write_ready %0d", write_count, write_ready));

    // the first cycle after both resets end always offers a word
    if (write_reset || read_reset) begin
      write_quiet <= 0;
      write_since_quiet <= 1'b0;
    end else begin
      if (write_quiet < 1000) write_quiet <= write_quiet + 1;
      if (write_valid && write_ready) write_since_quiet <= 1'b1;
      if (write_quiet == 24) check(READY_AFTER_RESET, write_since_quiet || (write_valid && write_ready),
        "no word accepted 24 cycles after reset");
    end

    write_state = advance(write_state);
    if (draining) write_valid <= 1'b0;
    else if (write_reset || read_reset || write_quiet < 32) write_valid <= 1'b1;
    else if (write_valid && !write_ready) write_valid <= 1'b1;
    else write_valid <= int'(write_state % 100) < write_percent;
  end

  // reader
  int unsigned read_state = SEED * 7 + 3;
  int read_epoch = -1;
  int received = 0;
  int read_quiet = 0;
  bit read_released = 1'b0;
  int released_epoch = 0;

  always @(posedge read_clk) begin
    if (read_reset || write_reset)
      check(READ_IN_RESET, !read_valid || (!read_reset && read_edges_in_write_reset <= READ_EDGES_TO_STOP),
        $sformatf("read_valid %0d read edges into a write reset, read reset %0d", read_edges_in_write_reset,
          read_reset));

    if (read_reset || dut.read_stop) read_released <= 1'b0;
    else if (!read_released) begin
      read_released <= 1'b1;
      released_epoch <= epoch;
    end

    if (read_valid && read_ready) begin
      int word_epoch;
      int expected;
      word_epoch = int'(read_data[31:20]);
      check(STALE, word_epoch >= read_epoch && word_epoch >= released_epoch,
        $sformatf("word %h after epoch %0d, read side released in epoch %0d", read_data, read_epoch,
          released_epoch));
      expected = (read_epoch == word_epoch) ? received : 0;
      check(ORDER, int'(read_data[19:0]) == expected,
        $sformatf("got %0d expected %0d in epoch %0d", read_data[19:0], expected, word_epoch));
      read_epoch <= word_epoch;
      received <= int'(read_data[19:0]) + 1;
    end

    check(COUNTS, int'(read_count) <= DEPTH + 1 && (!read_valid || read_count != 0),
      $sformatf("read_count %0d with read_valid %0d", read_count, read_valid));
    check(COUNTS, read_empty == !read_valid && write_full == !write_ready, "full or empty flag");

    if (read_reset || write_reset) read_quiet <= 0;
    else if (read_quiet < 1000) read_quiet <= read_quiet + 1;

    read_state = advance(read_state);
    if (draining || read_reset || write_reset || read_quiet < 32) read_ready <= 1'b1;
    else read_ready <= int'(read_state % 100) < read_percent;
  end

  // latency of a word written into an empty fifo, away from resets and the clears behind them
  bit probe_armed = 1'b0;
  time probe_time;
  int probe_edges;

  always @(posedge write_clk)
    if (write_valid && write_ready && !probe_armed && write_count == 0 && read_count == 0 && !read_valid
        && !write_stopped && !dut.read_stop && !read_reset) begin
      probe_armed <= 1'b1;
      probe_time <= $time;
      probe_edges <= 0;
    end

  always @(posedge read_clk)
    if (write_reset || read_reset || write_stopped || dut.read_stop) probe_armed <= 1'b0;
    else if (probe_armed && $time > probe_time) begin
      if (read_valid) begin
        check(LATENCY, probe_edges == 3, $sformatf("read_valid after %0d read edges", probe_edges));
        probe_armed <= 1'b0;
      end
      probe_edges <= probe_edges + 1;
    end

  task automatic finish_drain;
    check(DRAIN, read_epoch == written_epoch && received == written,
      $sformatf("epoch %0d/%0d, %0d of %0d words read", read_epoch, written_epoch, received, written));
  endtask

  // gray pointers
  // each pointer must change by at most one bit per update. A sample in the other domain
  // that follows exactly one update must differ by at most one bit, and a sample never
  // moves further than the updates made since the previous one.
  int write_changes = 0;
  int read_changes = 0;

  always @(dut.write_gray) write_changes++;
  always @(dut.read_gray) read_changes++;

  pointer_t write_gray_last;
  bit write_gray_known = 1'b0;

  // the pointers take no reset, so they are checked through resets as well, and each may return to
  // zero only in a clear while the other side is stopped
  bit write_gray_cleared = 1'b0;

  always @(posedge write_clk) begin
    if (write_gray_known && !write_gray_cleared)
      check(WRITE_GRAY_UPDATE, $countones(dut.write_gray ^ write_gray_last) <= 1,
        $sformatf("%b to %b", write_gray_last, dut.write_gray));
    if (dut.write_clear)
      check(WRITE_GRAY_UPDATE, read_reset || dut.read_stop, "write pointer cleared while the read side runs");
    write_gray_last <= dut.write_gray;
    write_gray_known <= 1'b1;
    write_gray_cleared <= dut.write_clear;
  end

  pointer_t read_gray_last;
  bit read_gray_known = 1'b0;

  bit read_gray_cleared = 1'b0;

  always @(posedge read_clk) begin
    if (read_gray_known && !read_gray_cleared)
      check(READ_GRAY_UPDATE, $countones(dut.read_gray ^ read_gray_last) <= 1,
        $sformatf("%b to %b", read_gray_last, dut.read_gray));
    if (dut.request_seen)
      check(READ_GRAY_UPDATE, write_reset || dut.write_stop, "read pointer cleared while the write side runs");
    read_gray_last <= dut.read_gray;
    read_gray_known <= 1'b1;
    read_gray_cleared <= dut.request_seen;
  end

  pointer_t write_sample_last;
  int write_sample_changes;
  bit write_sample_known = 1'b0;

  always @(posedge read_clk)
    if (read_reset || dut.read_stop || write_reset || dut.write_stop) write_sample_known <= 1'b0;
    else begin
      if (write_sample_known) begin
        int moved;
        moved = int'(pointer_t'(to_binary(dut.write_gray) - to_binary(write_sample_last)));
        check(WRITE_GRAY_SAMPLE, moved <= write_changes - write_sample_changes
          && (write_changes - write_sample_changes != 1 || $countones(dut.write_gray ^ write_sample_last) == 1),
          $sformatf("%b to %b after %0d updates", write_sample_last, dut.write_gray,
            write_changes - write_sample_changes));
      end
      write_sample_last <= dut.write_gray;
      write_sample_changes <= write_changes;
      write_sample_known <= 1'b1;
    end

  pointer_t read_sample_last;
  int read_sample_changes;
  bit read_sample_known = 1'b0;

  always @(posedge write_clk)
    if (read_reset || dut.read_stop || write_reset || dut.write_stop) read_sample_known <= 1'b0;
    else begin
      if (read_sample_known) begin
        int moved;
        moved = int'(pointer_t'(to_binary(dut.read_gray) - to_binary(read_sample_last)));
        check(READ_GRAY_SAMPLE, moved <= read_changes - read_sample_changes
          && (read_changes - read_sample_changes != 1 || $countones(dut.read_gray ^ read_sample_last) == 1),
          $sformatf("%b to %b after %0d updates", read_sample_last, dut.read_gray,
            read_changes - read_sample_changes));
      end
      read_sample_last <= dut.read_gray;
      read_sample_changes <= read_changes;
      read_sample_known <= 1'b1;
    end

  // a side sees the other's reset only on its own clock
  time write_edge_time = 0;
  time read_edge_time = 0;

  always @(posedge write_clk) write_edge_time = $time;
  always @(posedge read_clk) read_edge_time = $time;

  always @(write_ready)
    if ($time > 0 && !write_reset)
      check(EDGES, $time == write_edge_time, $sformatf("write_ready moved to %0d off a write edge", write_ready));

  always @(read_valid)
    if ($time > 0 && !read_reset)
      check(EDGES, $time == read_edge_time, $sformatf("read_valid moved to %0d off a read edge", read_valid));

endmodule
