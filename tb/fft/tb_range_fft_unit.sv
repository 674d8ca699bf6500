module tb_range_fft_unit import rim_pkg::*; #(
  parameter int UNIT = 0
);

  localparam int MAX_CHIRPS = 32;
  localparam int MAX_ROWS = MAX_CHIRPS * 4;
  localparam int SHOWN_ERRORS = 10;

  logic clk = 1'b0;
  logic reset = 1'b1;
  proc_settings_t settings;
  logic tick = 1'b0;
  logic [8:0] read_address;
  logic signed [15:0] read_data [4];
  chirp_status_t chirp_status [4];
  logic [35:0] row_word;
  logic row_write;
  logic row_full = 1'b0;
  logic overrun;

  range_fft_unit #(.UNIT(UNIT)) dut (.*);

  always #5 clk = ~clk;

  // case parameters
  string vectors;
  int chirps, rows, stall, seed, period_min, period_max, latency;
  int reset_chirp, reset_offset, reset2_chirp, reset2_offset, hold_chirp, hold_offset, hold_cycles, min_overruns;
  int drop_check;
  logic [31:0] drop_mask;

  logic [15:0] samples [MAX_CHIRPS * 4 * 512];
  logic [35:0] expected [MAX_ROWS * ROW_WORDS];
  logic [31:0] row_chirp [MAX_ROWS];
  chirp_status_t status_table [MAX_CHIRPS][4];
  logic [3:0] notch_table [MAX_CHIRPS];
  logic [4:0] order_table [MAX_CHIRPS];
  logic [6:0] context_table [MAX_CHIRPS];
  logic [1:0] mode_table [MAX_CHIRPS];
  logic enable_table [MAX_CHIRPS];
  int period_table [MAX_CHIRPS];
  int period_list;

  function automatic int plus_int(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value))
      $fatal(1, "missing +%s", name);
    return value;
  endfunction

  task automatic load_tables();
    int file, count;
    int active, frame, chirp, side, flags, burst, repaired, zeros, cycles, zero_filled, deadline, overflow;
    logic [31:0] sample_index;
    int notch, order, context_length, mode, enable;

    $readmemh({vectors, "/samples.hex"}, samples, 0, chirps * 4 * 512 - 1);
    if (rows > 0) begin
      $readmemh({vectors, "/expected.hex"}, expected, 0, rows * ROW_WORDS - 1);
      $readmemh({vectors, "/rows.hex"}, row_chirp, 0, rows - 1);
    end

    file = $fopen({vectors, "/status.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/status.txt", vectors);
    for (int j = 0; j < chirps; j++)
      for (int c = 0; c < 4; c++) begin
        count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", active, frame, chirp, sample_index, side,
                        flags, burst, repaired, zeros, cycles, zero_filled, deadline, overflow);
        if (count != 13)
          $fatal(1, "status.txt line %0d unreadable", j * 4 + c);
        status_table[j][c] = '0;
        status_table[j][c].tick.active = active[0];
        status_table[j][c].tick.frame = 16'(frame);
        status_table[j][c].tick.chirp = 10'(chirp);
        status_table[j][c].tick.sample_index = sample_index;
        status_table[j][c].tick.side_status = 8'(side);
        status_table[j][c].tick.flags = 16'(flags);
        status_table[j][c].burst_count = 8'(burst);
        status_table[j][c].repaired_samples = 16'(repaired);
        status_table[j][c].zero_filled_samples = 16'(zeros);
        status_table[j][c].repair_cycles = 16'(cycles);
        status_table[j][c].zero_filled = zero_filled[0];
        status_table[j][c].deadline_hit = deadline[0];
        status_table[j][c].span_overflow = overflow[0];
      end
    $fclose(file);

    file = $fopen({vectors, "/settings.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/settings.txt", vectors);
    for (int j = 0; j < chirps; j++) begin
      count = $fscanf(file, "%h %h %h %h %h\n", notch, order, context_length, mode, enable);
      if (count != 5)
        $fatal(1, "settings.txt line %0d unreadable", j);
      notch_table[j] = 4'(notch);
      order_table[j] = 5'(order);
      context_table[j] = 7'(context_length);
      mode_table[j] = 2'(mode);
      enable_table[j] = enable[0];
    end
    $fclose(file);

    // a case may give the period before each tick instead of a random one
    if (period_list != 0)
      $readmemh({vectors, "/periods.hex"}, period_table, 0, chirps - 1);
  endtask

  // deterministic generator for periods and stalls
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // engines, read data two cycles after the address
  int current;
  logic [8:0] address_q;

  always_ff @(posedge clk) begin
    address_q <= read_address;
    for (int c = 0; c < 4; c++)
      read_data[c] <= samples[(current * 4 + c) * 512 + int'(address_q)];
  end

  // stimulus
  longint cycle_count = 0;
  longint chirp_tick [MAX_CHIRPS];
  longint hold_until = -1;
  int ticks = 0;
  bit ticks_done = 1'b0;

  always_ff @(posedge clk)
    cycle_count <= cycle_count + 1;

  // fields the unit must not use, and fresh values after each tick
  task automatic random_settings();
    logic [95:0] bits;
    bits = {next_random(), next_random(), next_random()};
    settings = proc_settings_t'(bits[$bits(proc_settings_t)-1:0]);
  endtask

  initial begin
    int period;
    vectors = "";
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "missing +vectors");
    chirps = plus_int("chirps");
    rows = plus_int("rows");
    stall = plus_int("stall");
    seed = plus_int("seed");
    period_min = plus_int("period_min");
    period_max = plus_int("period_max");
    period_list = plus_int("period_list");
    latency = plus_int("latency");
    reset_chirp = plus_int("reset_chirp");
    reset_offset = plus_int("reset_offset");
    reset2_chirp = plus_int("reset2_chirp");
    reset2_offset = plus_int("reset2_offset");
    drop_check = plus_int("drop_check");
    drop_mask = 32'(plus_int("drop_mask"));
    hold_chirp = plus_int("hold_chirp");
    hold_offset = plus_int("hold_offset");
    hold_cycles = plus_int("hold_cycles");
    min_overruns = plus_int("min_overruns");
    if (chirps > MAX_CHIRPS || rows > MAX_ROWS)
      $fatal(1, "case larger than the testbench tables");
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    load_tables();

    current = 0;
    random_settings();
    for (int c = 0; c < 4; c++)
      chirp_status[c] = '0;
    repeat (10) @(posedge clk);
    reset <= 1'b0;

    for (int j = 0; j < chirps; j++) begin
      period = period_min + int'(next_random() % 32'(period_max - period_min + 1));
      if (period_list != 0)
        period = period_table[j];
      repeat (j == 0 ? 100 : period - 1) @(posedge clk);
      tick <= 1'b1;
      settings.notch_bins <= notch_table[j];
      settings.order <= order_table[j];
      settings.context_length <= context_table[j];
      settings.detect_mode <= mode_table[j];
      settings.canceller_enable <= enable_table[j];
      ticks = j + 1;
      if (j == hold_chirp)
        hold_until = cycle_count + 1 + longint'(hold_offset) + longint'(hold_cycles);
      @(posedge clk);
      tick <= 1'b0;
      // the engines rotate their buffers and load chirp_status at the tick edge
      current <= j;
      chirp_status <= status_table[j];
      random_settings();
      if (j == reset_chirp || j == reset2_chirp)
        fork
          automatic int offset = j == reset_chirp ? reset_offset : reset2_offset;
          begin
            repeat (offset) @(posedge clk);
            reset <= 1'b1;
            repeat (5) @(posedge clk);
            reset <= 1'b0;
          end
        join_none
    end
    ticks_done = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (hold_until >= 0 && cycle_count >= hold_until - longint'(hold_cycles) && cycle_count < hold_until)
      row_full <= 1'b1;
    else
      row_full <= int'(next_random() % 100) < stall;
  end

  // checker
  int row_index = 0;
  int word_in_row = 0;
  int errors = 0;
  int words_seen = 0;
  int overruns = 0;
  int ignored = 0;
  int first_chirp = 0;
  bit dropped [MAX_CHIRPS];
  longint start_tick = -1;

  function automatic logic [31:0] dropped_mask();
    logic [31:0] mask = '0;
    for (int j = 0; j < MAX_CHIRPS; j++)
      mask[j] = dropped[j];
    return mask;
  endfunction

  function automatic bit skipped(int row);
    return row_chirp[row] < 32'(first_chirp) || dropped[row_chirp[row]];
  endfunction

  task automatic report_error(string message);
    if (errors < SHOWN_ERRORS)
      $display("error at cycle %0d, row %0d word %0d: %s", cycle_count, row_index, word_in_row, message);
    errors++;
  endtask

  // busy model: an active chirp holds the unit for BUSY_CYCLES after its tick, an idle one for one cycle,
  // and a tick that finds the unit busy is ignored with its chirp
  localparam longint BUSY_CYCLES = 1572;
  longint busy_until = -1;

  function automatic bit chirp_active(int chirp);
    for (int c = 0; c < 4; c++)
      if (status_table[chirp][c].tick.active)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (tick && !reset) begin
      if (cycle_count <= busy_until) begin
        dropped[ticks - 1] = 1'b1;
        ignored++;
      end else begin
        busy_until = cycle_count + (chirp_active(ticks - 1) ? BUSY_CYCLES : 1);
        chirp_tick[ticks - 1] = cycle_count;
      end
    end
    if (reset) begin
      busy_until = -1;
      if (row_write)
        report_error("row_write during reset");
      // a consumer drops the partial row and every chirp that started before the reset
      if (word_in_row != 0) begin
        row_index++;
        word_in_row = 0;
      end
      first_chirp = ticks;
    end else begin
      if (overrun) begin
        overruns++;
        dropped[ticks - 1] = 1'b1;
      end
      if (row_write && row_full)
        report_error("row_write while row_full");
      if (row_write) begin
        words_seen++;
        if (word_in_row == 0)
          while (row_index < rows && skipped(row_index))
            row_index++;
        if (row_index >= rows) begin
          report_error($sformatf("unexpected word %09h", row_word));
        end else begin
          if ($test$plusargs("trace") && (word_in_row == 0 || word_in_row == ROW_WORDS - 1))
            $display("chirp %0d row %0d word %0d at tick + %0d", row_chirp[row_index], row_index, word_in_row,
                     cycle_count - chirp_tick[row_chirp[row_index]]);
          if (row_word !== expected[row_index * ROW_WORDS + word_in_row])
            report_error($sformatf("got %09h expected %09h", row_word, expected[row_index * ROW_WORDS + word_in_row]));
          // the first row of each chirp, timed from that chirp's own tick
          if (word_in_row == 0 && latency > 0 && start_tick != chirp_tick[row_chirp[row_index]]) begin
            start_tick = chirp_tick[row_chirp[row_index]];
            if (cycle_count - start_tick != longint'(latency))
              report_error($sformatf("first word of chirp %0d %0d cycles after its tick, expected %0d",
                                     row_chirp[row_index], cycle_count - start_tick, latency));
          end
          word_in_row++;
          if (word_in_row == ROW_WORDS) begin
            word_in_row = 0;
            row_index++;
          end
        end
      end
    end
  end

  // end of case
  initial begin
    longint limit;
    wait (ticks_done);
    limit = cycle_count + 3 * 4502 + longint'(hold_cycles);
    while (cycle_count < limit && (row_index < rows || word_in_row != 0)) begin
      @(posedge clk);
      while (row_index < rows && word_in_row == 0 && skipped(row_index))
        row_index++;
    end
    repeat (600) @(posedge clk);
    if (row_index != rows || word_in_row != 0)
      report_error($sformatf("stopped at row %0d of %0d", row_index, rows));
    if (overruns < min_overruns)
      report_error($sformatf("%0d overruns, expected at least %0d", overruns, min_overruns));
    if (min_overruns == 0 && overruns != 0 && drop_check == 0)
      report_error($sformatf("%0d unexpected overruns", overruns));
    // the expected rows of a canceller case assume exactly these chirps lost
    if (drop_check != 0 && dropped_mask() != drop_mask)
      report_error($sformatf("chirps dropped %h, the case expects %h", dropped_mask(), drop_mask));
    $display("%s: %0d words, %0d rows, %0d overruns, %0d ignored ticks, %0d errors", vectors, words_seen, rows,
             overruns, ignored, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
