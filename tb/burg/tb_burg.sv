module tb_burg;
  import rim_pkg::*;
  import burg_pkg::*;

  localparam int MAX_CHIRPS = 2048;
  localparam int FIRST_SAMPLE = 16;
  localparam int SPAN_STROBE = 3000;
  localparam int SETTINGS_TIME = 3050;

  logic clk = 1'b0;
  logic reset = 1'b1;
  proc_settings_t settings;
  logic tick;
  logic clean_valid;
  logic clean_first;
  logic signed [15:0] clean_data;
  logic span_valid;
  span_list_t span_list;
  tick_info_t span_tick;
  logic [8:0] read_address;
  logic signed [15:0] read_data;
  chirp_status_t chirp_status;

  always #5 clk = !clk;

  burg_repair_engine dut (
    .clk(clk),
    .reset(reset),
    .settings(settings),
    .tick(tick),
    .clean_valid(clean_valid),
    .clean_first(clean_first),
    .clean_data(clean_data),
    .span_valid(span_valid),
    .span_list(span_list),
    .span_tick(span_tick),
    .read_address(read_address),
    .read_data(read_data),
    .chirp_status(chirp_status)
  );

  // vectors
  int chirps;
  int window [MAX_CHIRPS];
  int deadline [MAX_CHIRPS];
  int enable [MAX_CHIRPS];
  int order [MAX_CHIRPS];
  int context_length [MAX_CHIRPS];
  int min_context [MAX_CHIRPS];
  int budget [MAX_CHIRPS];
  int tick_field [MAX_CHIRPS][6];
  int span_count [MAX_CHIRPS];
  int overflow [MAX_CHIRPS];
  int span_start [MAX_CHIRPS][8];
  int span_length [MAX_CHIRPS][8];
  int samples [MAX_CHIRPS][512];
  int expected [MAX_CHIRPS][512];
  int status_field [MAX_CHIRPS][7];

  int tick_time [MAX_CHIRPS + 3];
  int failures [MAX_CHIRPS];
  int measured [MAX_CHIRPS];
  int unfinished [MAX_CHIRPS];
  int masked_spans [MAX_CHIRPS];

  task automatic load(input string path);
    int file;
    int code;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    code = $fscanf(file, "%d", chirps);
    if (code != 1 || chirps > MAX_CHIRPS)
      $fatal(1, "bad vector header");
    for (int k = 0; k < chirps; k++) begin
      code = $fscanf(file, "%d %d %d %d %d %d %d", window[k], deadline[k], enable[k], order[k],
                     context_length[k], min_context[k], budget[k]);
      for (int f = 0; f < 6; f++)
        code = $fscanf(file, "%d", tick_field[k][f]);
      code = $fscanf(file, "%d %d", span_count[k], overflow[k]);
      for (int s = 0; s < 8; s++)
        code = $fscanf(file, "%d %d", span_start[k][s], span_length[k][s]);
      for (int n = 0; n < 512; n++)
        code = $fscanf(file, "%d", samples[k][n]);
      for (int n = 0; n < 512; n++)
        code = $fscanf(file, "%d", expected[k][n]);
      for (int f = 0; f < 7; f++)
        code = $fscanf(file, "%d", status_field[k][f]);
      if (code != 1)
        $fatal(1, "vector file ends early at chirp %0d", k);
    end
    $fclose(file);
  endtask

  function automatic int span_of(int k, int n);
    for (int s = 0; s < span_count[k]; s++)
      if (n >= span_start[k][s] && n < span_start[k][s] + span_length[k][s])
        return s;
    return -1;
  endfunction

  // chirp k is captured after tick k, repaired after tick k+1 and read after tick k+2
  int cycle;
  int next_tick;
  int checked;
  int sample_errors;
  int read_cycle_errors;
  int capture_index;
  int release_offset;

  task automatic check_status(int k, string when);
    int bad;
    int done;
    int predicted;
    int tapered;
    int masked;
    bad = 0;

    // spans before the first unfinished one count as filled, the rest as masked
    done = deadline[k] != 0 ? unfinished[k] : 8;
    predicted = 0;
    tapered = 0;
    masked = 0;
    for (int s = 0; s < 8; s++) begin
      if (((status_field[k][5] >> s) & 1) != 0) begin
        if (s < done)
          predicted++;
        else
          masked++;
      end
      if (((status_field[k][6] >> s) & 1) != 0) begin
        if (s < done)
          tapered++;
        else
          masked++;
      end
    end

    if (chirp_status.tick.active != 1'(tick_field[k][0]) || chirp_status.tick.frame != 16'(tick_field[k][1])
        || chirp_status.tick.chirp != 10'(tick_field[k][2]) || chirp_status.tick.sample_index != 32'(tick_field[k][3])
        || chirp_status.tick.side_status != 8'(tick_field[k][4]) || chirp_status.tick.flags != 16'(tick_field[k][5]))
      bad++;
    if (chirp_status.burst_count != 8'(span_count[k]) || chirp_status.span_overflow != 1'(overflow[k]))
      bad++;
    if (chirp_status.repaired_samples != 16'(status_field[k][0])
        || chirp_status.zero_filled_samples != 16'(status_field[k][1])
        || chirp_status.zero_filled != 1'(status_field[k][2])
        || chirp_status.repair_cycles != 16'(status_field[k][3]))
      bad++;
    if (chirp_status.deadline_hit != 1'(deadline[k]))
      bad++;
    if (chirp_status.predicted_spans != 4'(predicted) || chirp_status.tapered_spans != 4'(tapered)
        || chirp_status.masked_spans != 4'(masked))
      bad++;
    if (bad != 0) begin
      $display("chirp %0d status mismatch %s: repaired %0d/%0d zero %0d/%0d flag %0d/%0d cycles %0d/%0d deadline %0d/%0d bursts %0d/%0d spans predicted %0d/%0d tapered %0d/%0d masked %0d/%0d",
               k, when, chirp_status.repaired_samples, status_field[k][0], chirp_status.zero_filled_samples,
               status_field[k][1], chirp_status.zero_filled, status_field[k][2], chirp_status.repair_cycles,
               status_field[k][3], chirp_status.deadline_hit, deadline[k], chirp_status.burst_count, span_count[k],
               chirp_status.predicted_spans, predicted, chirp_status.tapered_spans, tapered,
               chirp_status.masked_spans, masked);
      failures[k]++;
    end
  endtask

  initial begin
    string path;
    int limit;
    int read_chirp;
    int read_index;
    int pipeline_address [3];
    int pipeline_chirp [3];
    bit pipeline_tick [3];

    if (!$value$plusargs("vectors=%s", path))
      path = "build/burg/vectors.txt";
    load(path);

    // a moved release offset shows that the read-cycle check below can fail
    release_offset = RELEASE_OFFSET;
    void'($value$plusargs("release_offset=%d", release_offset));

    tick_time[0] = 100;
    tick_time[1] = tick_time[0] + 4500;
    for (int k = 0; k < chirps + 1; k++)
      tick_time[k + 2] = tick_time[k + 1] + (k < chirps ? window[k] : 4500);
    limit = tick_time[chirps + 2] + 8 + 520;

    settings = '0;
    tick = 1'b0;
    clean_valid = 1'b0;
    clean_first = 1'b0;
    clean_data = '0;
    span_valid = 1'b0;
    span_list = '0;
    span_tick = '0;
    read_address = '0;
    next_tick = 0;
    for (int i = 0; i < 3; i++) begin
      pipeline_chirp[i] = -1;
      pipeline_address[i] = 0;
      pipeline_tick[i] = 1'b0;
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk);

      // read data of the address presented two cycles ago
      if (pipeline_chirp[1] >= 0) begin
        int k;
        int n;
        int want;
        k = pipeline_chirp[1];
        n = pipeline_address[1];
        want = expected[k][n];
        if (deadline[k] != 0 && span_of(k, n) >= unfinished[k])
          want = 0;
        if (int'(read_data) != want) begin
          if (sample_errors < 20)
            $display("chirp %0d sample %0d: read %0d, expected %0d", k, n, read_data, want);
          sample_errors++;
          failures[k]++;
        end
        // The buffers swap roles at the tick edge, after the block RAM took its address, so data
        // two cycles after a tick is a sample at the repair side's address.
        if (pipeline_tick[1]) begin
          if (read_cycle_errors < 20)
            $display("chirp %0d sample %0d: read_data used two cycles after a tick", k, n);
          read_cycle_errors++;
          failures[k]++;
        end
      end
      pipeline_chirp[1] = pipeline_chirp[0];
      pipeline_address[1] = pipeline_address[0];
      pipeline_tick[1] = pipeline_tick[0];
      pipeline_chirp[0] = -1;

      tick = 1'b0;
      clean_valid = 1'b0;
      clean_first = 1'b0;
      span_valid = 1'b0;

      if (next_tick < chirps + 3 && cycle == tick_time[next_tick]) begin
        tick = 1'b1;
        // the chirp whose repair ends at this tick
        if (next_tick >= 2) begin
          int k;
          k = next_tick - 2;
          if (k < chirps) begin
            measured[k] = dut.controller.finished ? int'(dut.controller.elapsed) : -1;
            unfinished[k] = dut.controller.finished ? 8 : int'(dut.controller.span_index);
            if (measured[k] > status_field[k][3]) begin
              $display("chirp %0d: %0d cycles measured over the cost formula's %0d", k, measured[k],
                       status_field[k][3]);
              failures[k]++;
            end
            if (deadline[k] == 0 && measured[k] != status_field[k][4]) begin
              $display("chirp %0d: %0d cycles measured, the cycle model has %0d", k, measured[k],
                       status_field[k][4]);
              failures[k]++;
            end
            if (deadline[k] != 0 && unfinished[k] >= span_count[k]) begin
              $display("chirp %0d: deadline case finished in time", k);
              failures[k]++;
            end
          end
        end
        next_tick++;
        capture_index = 0;
      end

      // chirp c was captured since the last tick
      if (next_tick >= 1) begin
        int c;
        int offset;
        int period;
        c = next_tick - 1;
        offset = cycle - tick_time[c];
        if (c < chirps && offset >= FIRST_SAMPLE && capture_index < 512
            && offset == FIRST_SAMPLE + (9 * capture_index) / 2) begin
          clean_valid = 1'b1;
          clean_first = capture_index == 0;
          clean_data = 16'(samples[c][capture_index]);
          capture_index++;
        end
        period = tick_time[c + 1] - tick_time[c];
        if (c < chirps && offset == (period < 3200 ? period - 100 : SPAN_STROBE)) begin
          span_valid = 1'b1;
          span_list = '0;
          span_list.count = 4'(span_count[c]);
          span_list.overflow = 1'(overflow[c]);
          for (int s = 0; s < 8; s++) begin
            span_list.spans[s].start = 9'(span_start[c][s]);
            span_list.spans[s].length = 10'(span_length[c][s]);
          end
          span_tick.active = 1'(tick_field[c][0]);
          span_tick.frame = 16'(tick_field[c][1]);
          span_tick.chirp = 10'(tick_field[c][2]);
          span_tick.sample_index = 32'(tick_field[c][3]);
          span_tick.side_status = 8'(tick_field[c][4]);
          span_tick.flags = 16'(tick_field[c][5]);
        end
        if (c < chirps && offset == (period < 3200 ? period - 90 : SETTINGS_TIME)) begin
          settings.repair_enable = 1'(enable[c]);
          settings.order = 5'(order[c]);
          settings.context_length = 7'(context_length[c]);
          settings.min_context = 7'(min_context[c]);
          settings.repair_budget = 13'(budget[c]);
        end
        // chirp c-2 is read from the release cycle
        if (c >= 2 && c - 2 < chirps) begin
          offset = cycle - tick_time[c] - release_offset;
          if (offset >= 0 && offset < 512) begin
            read_address = 9'(offset);
            pipeline_chirp[0] = c - 2;
            pipeline_address[0] = offset;
            pipeline_tick[0] = tick;
          end
          if (offset == 0)
            check_status(c - 2, "after the tick");
          if (cycle == tick_time[c + 1] - 1)
            check_status(c - 2, "before the next tick");
        end
      end
    end

    checked = 0;
    for (int k = 0; k < chirps; k++) begin
      $display("chirp %0d: %s, cycles %0d of %0d%s", k, failures[k] == 0 ? "pass" : "FAIL", measured[k],
               status_field[k][3], deadline[k] != 0 ? $sformatf(", masked from span %0d", unfinished[k]) : "");
      if (failures[k] == 0)
        checked++;
    end
    $display("sample mismatches %0d, reads two cycles after a tick %0d", sample_errors, read_cycle_errors);
    $display("%0d passed, %0d failed", checked, chirps - checked);
    if (checked != chirps)
      $fatal(1, "mismatches");
    $finish;
  end

endmodule
