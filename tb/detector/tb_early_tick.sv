module tb_early_tick;
  import rim_pkg::*;

  localparam int PERIOD = 4500;
  localparam int CHIRPS = 10;
  localparam int MISSING_FLAGS = 1;
  localparam int CUT = 4;
  localparam int SHORT_INTERVAL = 300;
  localparam int READ_START = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;
  proc_settings_t settings;
  logic tick = 1'b0;
  tick_info_t tick_info = '0;
  logic sample_valid = 1'b0;
  logic sample_first = 1'b0;
  logic signed [15:0] sample_data = '0;
  logic window_flags_valid = 1'b0;
  logic [15:0] window_flags = '0;

  always #5 clk = !clk;

  // detector into one repair engine, as at the top level
  logic clean_valid;
  logic clean_first;
  logic signed [15:0] clean_data;
  logic span_valid;
  span_list_t span_list;
  tick_info_t span_tick;
  logic [8:0] read_address = '0;
  logic signed [15:0] read_data;
  chirp_status_t chirp_status;

  burst_detector detector (
    .clk,
    .reset,
    .settings,
    .side_flagged      (1'b0),
    .capture_reset_seen(1'b0),
    .tick,
    .tick_info,
    .sample_valid,
    .sample_first,
    .sample_data,
    .window_flags_valid,
    .window_flags,
    .clean_valid,
    .clean_first,
    .clean_data,
    .span_valid,
    .span_list,
    .span_tick
  );

  burg_repair_engine engine (
    .clk,
    .reset,
    .settings,
    .tick,
    .clean_valid,
    .clean_first,
    .clean_data,
    .span_valid,
    .span_list,
    .span_tick,
    .read_address,
    .read_data,
    .chirp_status
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name);
    if (condition) passed++;
    else failed++;
    $display("%s %s", condition ? "pass" : "FAIL", name);
  endfunction

  // tick of every chirp, one of them early
  longint tick_cycle [CHIRPS + 3];
  longint cycle = 0;

  always @(posedge clk) cycle++;

  task automatic wait_cycle(longint target);
    while (cycle < target) @(posedge clk);
    #1;
  endtask

  // a tone, a little noise and two bursts that move from chirp to chirp, from a fixed generator
  int unsigned state = 32'h1234_5678;

  function automatic int noise(int amplitude);
    state = state * 32'd1664525 + 32'd1013904223;
    return int'(state >> 16) % (2 * amplitude + 1) - amplitude;
  endfunction

  function automatic logic signed [15:0] sample_of(int chirp, int index);
    real value;
    value = 3000.0 * $sin(2.0 * 3.14159265 * (0.031 * index + 0.1 * chirp)) + 200.0;
    if ((index >= 100 + (53 * chirp) % 200 && index < 140 + (53 * chirp) % 200)
        || (index >= 350 + (29 * chirp) % 100 && index < 375 + (29 * chirp) % 100))
      value += real'(noise(9000));
    return 16'(int'(value) + noise(40));
  endfunction

  // stimulus: samples every 4 or 5 cycles from the tick, the window flags 64 cycles after the
  // last one, none for a chirp that misses them or is cut short by the next tick
  initial begin
    settings = '0;
    settings.detect_mode = 2'd0;
    settings.guard = 8'd8;
    settings.training = 6'd16;
    settings.scale = 16'h0300;
    settings.margin = 6'd4;
    settings.gap = 6'd8;
    settings.dc_alpha = 4'd3;
    settings.order = 5'd8;
    settings.context_length = 7'd32;
    settings.min_context = 7'd8;
    settings.repair_budget = 13'd4300;
    settings.repair_enable = 1'b1;

    tick_cycle[0] = 100;
    for (int c = 1; c < CHIRPS + 3; c++)
      tick_cycle[c] = tick_cycle[c - 1] + longint'(c == CUT + 1 ? SHORT_INTERVAL : PERIOD);

    wait_cycle(10);
    reset = 1'b0;

    for (int c = 0; c < CHIRPS + 2; c++) begin
      longint at;
      int last;
      at = tick_cycle[c];
      last = 0;
      wait_cycle(at);
      tick = 1'b1;
      tick_info = '0;
      tick_info.active = 1'b1;
      tick_info.frame = 16'd7;
      tick_info.chirp = 10'(c);
      tick_info.sample_index = 32'(1000 * c);
      tick_info.side_status = 8'd3;
      sample_valid = 1'b1;
      sample_first = 1'b1;
      sample_data = sample_of(c, 0);
      @(posedge clk);
      #1;
      tick = 1'b0;
      sample_valid = 1'b0;
      sample_first = 1'b0;
      for (int index = 1; index < CHIRP_SAMPLES; index++) begin
        at += (index % 2 == 1) ? 4 : 5;
        if (at >= tick_cycle[c + 1]) break;
        wait_cycle(at);
        sample_valid = 1'b1;
        sample_data = sample_of(c, index);
        last = index;
        @(posedge clk);
        #1;
        sample_valid = 1'b0;
      end
      if (last == CHIRP_SAMPLES - 1 && c != MISSING_FLAGS) begin
        wait_cycle(at + 64);
        window_flags_valid = 1'b1;
        window_flags = 16'h0000;
        @(posedge clk);
        #1;
        window_flags_valid = 1'b0;
      end
    end
  end

  // at every tick the engine shows the status of the chirp two ticks back and reads it out
  chirp_status_t seen [CHIRPS];
  int nonzero [CHIRPS];

  initial begin
    for (int j = 2; j < CHIRPS + 2; j++) begin
      wait_cycle(tick_cycle[j] + 1);
      seen[j - 2] = chirp_status;
      nonzero[j - 2] = 0;
      wait_cycle(tick_cycle[j] + READ_START);
      for (int address = 0; address < CHIRP_SAMPLES + 2; address++) begin
        if (address < CHIRP_SAMPLES) read_address = 9'(address);
        if (address >= 2 && read_data != 16'sd0) nonzero[j - 2]++;
        @(posedge clk);
        #1;
      end
    end

    for (int c = 0; c < CHIRPS; c++)
      $display("chirp %0d: status of chirp %0d, flags %04h, bursts %0d, deadline %0d, spans predicted %0d tapered %0d masked %0d, %0d samples not zero",
               c, seen[c].tick.chirp, seen[c].tick.flags, seen[c].burst_count, seen[c].deadline_hit,
               seen[c].predicted_spans, seen[c].tapered_spans, seen[c].masked_spans, nonzero[c]);

    check(seen[MISSING_FLAGS].tick.chirp == 10'(MISSING_FLAGS) && seen[MISSING_FLAGS].tick.flags[1:0] == 2'b11
          && seen[MISSING_FLAGS].burst_count != 0 && !seen[MISSING_FLAGS].deadline_hit,
          "window flags that never come: the list is released at the next tick with both lost bits and repaired");
    check(seen[CUT - 1].tick.chirp == 10'(CUT - 1) && seen[CUT - 1].deadline_hit && nonzero[CUT - 1] == 0,
          $sformatf("repair cut by a tick %0d cycles after its start: deadline hit, every sample reads zero",
                    SHORT_INTERVAL));
    check(seen[CUT - 1].masked_spans == seen[CUT - 1].burst_count[3:0] && seen[CUT - 1].masked_spans != 0
          && seen[CUT - 1].predicted_spans == 0 && seen[CUT - 1].tapered_spans == 0,
          "the cut repair counts every listed span as masked and none as filled");
    check(seen[CUT].tick.chirp == 10'(CUT) && seen[CUT].tick.flags[1:0] == 2'b11 && seen[CUT].burst_count == 0
          && !seen[CUT].deadline_hit,
          "window cut short by an early tick: released at that tick with no span and both lost bits");
    // the early tick also ends the readout of chirp CUT - 2 after 300 cycles, so its samples are not counted
    begin
      bit later_good = 1'b1;
      for (int c = 0; c < CHIRPS; c++) begin
        if (seen[c].tick.chirp != 10'(c) || !seen[c].tick.active) later_good = 1'b0;
        if (c != MISSING_FLAGS && c != CUT && c != CUT - 1
            && (seen[c].tick.flags[1:0] != 2'b00 || seen[c].deadline_hit || seen[c].burst_count == 0))
          later_good = 1'b0;
        if (c != CUT - 1 && (seen[c].masked_spans != 0
                             || 8'(seen[c].predicted_spans + seen[c].tapered_spans) != seen[c].burst_count))
          later_good = 1'b0;
        if (c != CUT && c != CUT - 1 && c != CUT - 2 && nonzero[c] < 400) later_good = 1'b0;
      end
      check(later_good, "every chirp reaches the read buffer in turn, the others repaired in time, every span filled");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "early tick failures");
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "early tick bench timed out");
  end

endmodule
