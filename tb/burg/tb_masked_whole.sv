module tb_masked_whole;
  import rim_pkg::*;

  localparam longint PERIOD = 4500;

  logic clk = 1'b0;
  logic reset = 1'b1;
  proc_settings_t settings;
  logic tick = 1'b0;
  logic clean_valid = 1'b0;
  logic clean_first = 1'b0;
  logic signed [15:0] clean_data = '0;
  logic span_valid = 1'b0;
  span_list_t span_list = '0;
  tick_info_t span_tick = '0;
  logic [8:0] read_address = '0;
  logic signed [15:0] read_data;
  chirp_status_t chirp_status;

  always #5 clk = !clk;

  burg_repair_engine dut (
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

  longint cycle = 0;

  always @(posedge clk) cycle++;

  task automatic wait_cycle(longint target);
    while (cycle < target) @(posedge clk);
    #1;
  endtask

  // Chirps 0 and 2 list two spans without a qualifying side, then five with one or two. The repair of
  // chirp 0 is cut 300 cycles after its start, before the span map is complete and after both tapered
  // spans have ended, and that of chirp 2 after 700 cycles, with the map complete.
  localparam longint CUT_WHOLE = 300;
  localparam longint CUT_PART = 700;

  longint tick_cycle [5];

  task automatic capture(int chirp);
    for (int index = 0; index < CHIRP_SAMPLES; index++) begin
      wait_cycle(tick_cycle[chirp] + 10 + 3 * index);
      clean_valid = 1'b1;
      clean_first = index == 0;
      clean_data = 16'($rtoi(3000.0 * $sin(0.21 * index + chirp)));
      @(posedge clk);
      #1;
      clean_valid = 1'b0;
    end
  endtask

  task automatic list_spans(logic [9:0] chirp);
    span_list = '0;
    span_list.count = 4'd7;
    span_list.spans[0] = '{start: 9'd0, length: 10'd5};
    span_list.spans[1] = '{start: 9'd10, length: 10'd5};
    span_list.spans[2] = '{start: 9'd20, length: 10'd5};
    for (int s = 3; s < 7; s++)
      span_list.spans[s] = '{start: 9'(100 + 80 * (s - 3)), length: 10'd20};
    span_tick = '0;
    span_tick.active = 1'b1;
    span_tick.chirp = chirp;
    span_valid = 1'b1;
    @(posedge clk);
    #1;
    span_valid = 1'b0;
  endtask

  initial begin
    settings = PROC_SETTINGS_RESET;
    settings.order = 5'd16;
    settings.context_length = 7'd16;
    settings.min_context = 7'd16;
    settings.repair_budget = 13'd8191;
    tick_cycle[0] = 100;
    tick_cycle[1] = tick_cycle[0] + PERIOD;
    tick_cycle[2] = tick_cycle[1] + CUT_WHOLE;
    tick_cycle[3] = tick_cycle[2] + PERIOD;
    tick_cycle[4] = tick_cycle[3] + CUT_PART;

    wait_cycle(10);
    reset = 1'b0;
  end

  // ticks, the samples and lists of chirps 0 and 2
  initial begin
    for (int j = 0; j < 5; j++) begin
      wait_cycle(tick_cycle[j]);
      tick = 1'b1;
      @(posedge clk);
      #1;
      tick = 1'b0;
      if (j == 0 || j == 2) begin
        capture(j);
        list_spans(10'(j));
      end
    end
  end

  // status of chirp 0 at tick 2, of the empty chirp 1 at tick 3 and of chirp 2 at tick 4
  initial begin
    chirp_status_t seen [3];
    int nonzero;

    wait_cycle(tick_cycle[2] + 1);
    seen[0] = chirp_status;
    nonzero = 0;
    for (int address = 0; address < CHIRP_SAMPLES + 2; address++) begin
      if (address < CHIRP_SAMPLES) read_address = 9'(address);
      if (address >= 2 && read_data != 16'sd0) nonzero++;
      @(posedge clk);
      #1;
    end
    wait_cycle(tick_cycle[3] + 1);
    seen[1] = chirp_status;
    wait_cycle(tick_cycle[4] + 1);
    seen[2] = chirp_status;

    for (int c = 0; c < 3; c++)
      $display("chirp %0d: deadline %0d, listed %0d, predicted %0d, tapered %0d, masked %0d", c,
               seen[c].deadline_hit, seen[c].burst_count, seen[c].predicted_spans, seen[c].tapered_spans,
               seen[c].masked_spans);

    check(seen[0].deadline_hit && nonzero == 0 && seen[0].burst_count == 8'd7 && seen[0].predicted_spans == 0
          && seen[0].tapered_spans == 0 && seen[0].masked_spans == 4'd7,
          $sformatf("cut after %0d cycles: masked whole, the two tapered spans counted as masked", CUT_WHOLE));
    check(!seen[1].deadline_hit && seen[1].predicted_spans == 0 && seen[1].tapered_spans == 0
          && seen[1].masked_spans == 0, "chirp without a list: nothing counted");
    check(seen[2].deadline_hit && seen[2].predicted_spans == 4'd1 && seen[2].tapered_spans == 4'd2
          && seen[2].masked_spans == 4'd4,
          $sformatf("cut after %0d cycles: spans after the last finished one masked", CUT_PART));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "masked chirp failures");
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "masked chirp bench timed out");
  end

endmodule
