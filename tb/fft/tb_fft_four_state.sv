module tb_fft_four_state import rim_pkg::*;;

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

  range_fft_unit #(.UNIT(0)) dut (
    .clk,
    .reset,
    .settings,
    .tick,
    .read_address,
    .read_data,
    .chirp_status,
    .row_word,
    .row_write,
    .row_full,
    .overrun
  );

  always #5 clk = ~clk;

  // engines return a ramp, steeper in the second chirp, so every address gives a known sample
  int chirp_index = 0;

  always @(posedge clk)
    for (int c = 0; c < 4; c++)
      read_data[c] <= 16'(read_address) * 16'(c + 1 + 4 * chirp_index);

  int cycles = 0;
  int errors = 0;
  int words = 0;
  int cancelled = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!reset) begin
      if ($isunknown(row_write) || $isunknown(overrun) || $isunknown(read_address))
        errors <= errors + 1;
      if (row_write === 1'b1) begin
        words <= words + 1;
        if ($isunknown(row_word))
          errors <= errors + 1;
        if (row_word[33] && row_word[31:0] != '0)
          cancelled <= cancelled + 1;
      end
    end
  end

  initial begin
    chirp_status_t status;
    status = '0;
    status.tick.active = 1'b1;
    for (int c = 0; c < 4; c++)
      chirp_status[c] = status;
    settings = '0;
    settings.notch_bins = 4'd2;
    // the second chirp is cancelled against the first, which reads the reference memory
    settings.canceller_enable = 1'b1;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (20) @(posedge clk);
    for (int j = 0; j < 2; j++) begin
      status.tick.chirp = 10'(j);
      chirp_index = j;
      for (int c = 0; c < 4; c++)
        chirp_status[c] = status;
      tick <= 1'b1;
      @(posedge clk);
      tick <= 1'b0;
      repeat (4499) @(posedge clk);
    end
    repeat (2000) @(posedge clk);
    $display("%0d cycles, %0d row words, %0d cancelled bins, %0d unknown control or data values", cycles, words,
             cancelled, errors);
    if (errors != 0 || words != 8 * ROW_WORDS || cancelled == 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
