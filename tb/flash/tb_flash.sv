`timescale 1ps / 1ps

module tb_flash;

  import rim_pkg::*;
  import spi_register_pkg::*;

  localparam time PROC_PERIOD_PS = 11112;
  localparam logic [23:0] FLASH_ID = 24'hEF_4018;

  // clocks
  logic clk_proc = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_tx = 1'b0;

  always #(PROC_PERIOD_PS / 2) clk_proc = !clk_proc;
  always #6250 clk_adc = !clk_adc;
  always #4000 clk_tx = !clk_tx;

  // resets
  logic proc_async = 1'b1;
  logic other_async = 1'b1;
  logic unit_async = 1'b1;
  logic proc_reset;
  logic adc_reset;
  logic tx_reset;
  logic unit_reset;

  reset_sync proc_sync (.clk(clk_proc), .async_reset(proc_async), .reset(proc_reset));
  reset_sync adc_sync (.clk(clk_adc), .async_reset(other_async), .reset(adc_reset));
  reset_sync tx_sync (.clk(clk_tx), .async_reset(other_async), .reset(tx_reset));
  reset_sync unit_sync (.clk(clk_proc), .async_reset(unit_async), .reset(unit_reset));

  // checks
  localparam int CHECKS = 19;
  localparam int RESET_VALUES = 0;
  localparam int DESELECTED_WRITE = 1;
  localparam int ID_BYTES = 2;
  localparam int ID_WORD = 3;
  localparam int WRITE_ENABLE = 4;
  localparam int SECTOR_ERASE = 5;
  localparam int BLANK_READ = 6;
  localparam int PAGE_PROGRAM = 7;
  localparam int READ_BACK = 8;
  localparam int NEXT_FRAME = 9;
  localparam int BLOCK_ERASE = 10;
  localparam int CLOCK_SHAPE = 11;
  localparam int PIN_TIMING = 12;
  localparam int TRANSFER_CYCLES = 13;
  localparam int DATA_WHILE_BUSY = 14;
  localparam int CONTROL_WHILE_BUSY = 15;
  localparam int SELECT_FOLLOWS = 16;
  localparam int RESET_MID_TRANSFER = 17;
  localparam int AFTER_RESET = 18;

  string names [CHECKS] = '{"reset values", "data write with select clear ignored", "read id a byte at a time",
    "read id in one word", "write enable and status", "sector erase with busy status", "erased page reads blank",
    "page program", "page read back", "one-byte result ready for the next frame", "block erase",
    "flash clock period and duty", "pin timing at the flash", "transfer length in cycles",
    "data write while busy ignored", "control write while busy ignored", "chip select follows select",
    "proc reset mid-transfer", "access in the first cycle after reset"};
  int checked [CHECKS];
  int failed [CHECKS];

  task automatic check(int index, bit good, string detail);
    checked[index]++;
    if (!good) begin
      failed[index]++;
      if (failed[index] <= 5) $display("%t %s failed: %s", $time, names[index], detail);
    end
  endtask

  // register block with the MCU on its SPI pins
  logic spi_sck;
  logic spi_mosi;
  logic spi_cs_n;
  logic spi_miso;

  // select timing near the slave's limits, so that reads follow writes as closely as allowed
  spi_master #(.SELECT_SETUP_PS(20000), .SELECT_HOLD_PS(0), .SELECT_GAP_PS(50000)) mcu (
    .spi_sck(spi_sck),
    .spi_mosi(spi_mosi),
    .spi_cs_n(spi_cs_n),
    .spi_miso(spi_miso)
  );

  proc_settings_t proc_settings;
  adc_settings_t proc_sequencer;
  adc_settings_t adc_left_settings;
  adc_settings_t adc_right_settings;
  tx_settings_t tx_settings;
  rx_settings_t rx_settings;
  logic adc_left_settings_valid;
  logic adc_right_settings_valid;
  logic tx_settings_valid;
  logic rx_settings_valid;
  logic mdio_start;
  logic mdio_read;
  logic [4:0] mdio_phy_address;
  logic [4:0] mdio_register_address;
  logic [15:0] mdio_write_data;
  logic phy_reset_n;
  logic mcu_irq;
  logic [3:0] led;
  logic reboot_n;
  logic flash_cs_n;
  logic flash_mosi;
  logic flash_miso = 1'b1;
  proc_settings_t next_settings;

  spi_registers #(.HEARTBEAT_BIT(10)) dut (
    .clk(clk_proc),
    .reset(proc_reset),
    .spi_sck(spi_sck),
    .spi_mosi(spi_mosi),
    .spi_cs_n(spi_cs_n),
    .spi_miso(spi_miso),
    .frame_start(1'b0),
    .proc_settings(proc_settings),
    .next_settings(next_settings),
    .proc_sequencer(proc_sequencer),
    .adc_left_clk(clk_adc),
    .adc_left_reset(adc_reset),
    .adc_left_settings(adc_left_settings),
    .adc_left_settings_valid(adc_left_settings_valid),
    .adc_right_clk(clk_adc),
    .adc_right_reset(adc_reset),
    .adc_right_settings(adc_right_settings),
    .adc_right_settings_valid(adc_right_settings_valid),
    .tx_clk(clk_tx),
    .tx_reset(tx_reset),
    .tx_settings(tx_settings),
    .tx_settings_valid(tx_settings_valid),
    .rx_clk(clk_tx),
    .rx_reset(tx_reset),
    .rx_settings(rx_settings),
    .rx_settings_valid(rx_settings_valid),
    .pll_locked(2'b11),
    .link_up(1'b1),
    .side_status(3'b011),
    .capture_status(32'd0),
    .buffer_state(4'd0),
    .frames_dropped(32'd0),
    .packets_sent(32'd0),
    .arp_replies(32'd0),
    .rx_dropped(32'd0),
    .chirps_processed(32'd0),
    .spans_repaired(32'd0),
    .spans_zero_filled(32'd0),
    .deadline_hits(32'd0),
    .left_loss_events(32'd0),
    .right_loss_events(32'd0),
    .left_misaligned_events(16'd0),
    .right_misaligned_events(16'd0),
    .handovers(16'd0),
    .fft_overrun(2'b00),
    .packets_discarded(32'd0),
    .rx_fcs_errors(32'd0),
    .mdio_start(mdio_start),
    .mdio_read(mdio_read),
    .mdio_phy_address(mdio_phy_address),
    .mdio_register_address(mdio_register_address),
    .mdio_write_data(mdio_write_data),
    .mdio_busy(1'b0),
    .mdio_read_data(16'd0),
    .phy_int_n(1'b1),
    .phy_reset_n(phy_reset_n),
    .mcu_irq(mcu_irq),
    .led(led),
    .reboot_n(reboot_n),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // board paths of the timing budget
  // The clock pin leaves through USRMCLK 3 to 10 ns after its register, MOSI and CS_N 5 to 9 ns,
  // and MISO reaches the input register 2 to 4 ns after the flash drives it.
  wire clock_pin;
  logic dut_sck;
  logic board_sck = 1'b0;
  logic board_mosi = 1'b0;
  logic board_cs_n = 1'b1;
  logic model_miso;

  assign clock_pin = dut.flash.clock_pin.MCLK;
  assign dut_sck = clock_pin === 1'b1;

  always @(dut_sck) board_sck <= #(3000 + $urandom_range(7000)) dut_sck;
  always @(flash_mosi) board_mosi <= #(5000 + $urandom_range(4000)) flash_mosi;
  always @(flash_cs_n) board_cs_n <= #(5000 + $urandom_range(4000)) flash_cs_n;
  always @(model_miso) flash_miso <= #(2000 + $urandom_range(2000)) model_miso;

  spi_flash_model #(.JEDEC_ID(FLASH_ID)) flash (
    .spi_sck(board_sck),
    .spi_cs_n(board_cs_n),
    .spi_mosi(board_mosi),
    .spi_miso(model_miso)
  );

  // flash_access alone, driven on its ports
  logic unit_control_write = 1'b0;
  logic unit_data_write = 1'b0;
  logic [31:0] unit_write_data = '0;
  logic [31:0] unit_control;
  logic [31:0] unit_data;
  logic unit_cs_n;
  logic unit_mosi;
  logic unit_miso;
  wire unit_clock;

  flash_access unit (
    .clk(clk_proc),
    .reset(unit_reset),
    .control_write(unit_control_write),
    .data_write(unit_data_write),
    .write_data(unit_write_data),
    .control_value(unit_control),
    .data_value(unit_data),
    .flash_cs_n(unit_cs_n),
    .flash_mosi(unit_mosi),
    .flash_miso(unit_miso)
  );

  logic unit_sck;

  assign unit_clock = unit.clock_pin.MCLK;
  assign unit_sck = unit_clock === 1'b1;

  spi_flash_model #(.JEDEC_ID(FLASH_ID)) unit_flash (
    .spi_sck(unit_sck),
    .spi_cs_n(unit_cs_n),
    .spi_mosi(unit_mosi),
    .spi_miso(unit_miso)
  );

  // flash clock shape at the pins, measured between edges of one transfer
  time rise_time = 0;
  int clock_edges = 0;

  task automatic clock_rise(bit first);
    if (!first)
      check(CLOCK_SHAPE, $time - rise_time == 8 * PROC_PERIOD_PS, $sformatf("flash clock period %0d ps",
        $time - rise_time));
    rise_time = $time;
  endtask

  task automatic clock_fall();
    check(CLOCK_SHAPE, $time - rise_time == 4 * PROC_PERIOD_PS, $sformatf("flash clock high for %0d ps",
      $time - rise_time));
  endtask

  // the first rise of a transfer comes while the bit index still holds its start value
  always @(posedge dut_sck) begin
    clock_edges++;
    clock_rise(dut.flash.bit_index == {dut.flash.length, 3'b111});
  end
  always @(negedge dut_sck) clock_fall();
  always @(posedge unit_sck) clock_rise(unit.bit_index == {unit.length, 3'b111});
  always @(negedge unit_sck) clock_fall();

  // register access from the MCU
  int busy_seen = 0;

  task automatic flash_select(int bytes);
    mcu.write(ADDRESS_FLASH_CONTROL, 32'(bytes - 1) << 8 | 32'h1);
  endtask

  task automatic flash_deselect();
    mcu.write(ADDRESS_FLASH_CONTROL, 32'h0);
  endtask

  // A one-byte result is read in the next frame. A longer one is read once FLASH_CONTROL
  // shows the unit idle.
  task automatic flash_transfer(logic [31:0] outgoing, output logic [31:0] incoming, input int bytes);
    logic [31:0] control;
    mcu.write(ADDRESS_FLASH_DATA, outgoing);
    if (bytes > 1) begin
      mcu.read(ADDRESS_FLASH_CONTROL, control);
      while (control[31]) begin
        busy_seen++;
        mcu.read(ADDRESS_FLASH_CONTROL, control);
      end
    end
    mcu.read(ADDRESS_FLASH_DATA, incoming);
  endtask

  task automatic flash_command(logic [31:0] outgoing, output logic [31:0] incoming, input int bytes);
    flash_select(bytes);
    flash_transfer(outgoing, incoming, bytes);
    flash_deselect();
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [31:0] word;
    flash_command({16'd0, 8'h05, 8'h00}, word, 2);
    status = word[7:0];
  endtask

  task automatic write_enable();
    logic [31:0] unused;
    flash_command({24'd0, 8'h06}, unused, 1);
  endtask

  task automatic wait_ready(output int polls_busy, output logic [7:0] status);
    polls_busy = 0;
    read_status(status);
    while (status[0]) begin
      polls_busy++;
      read_status(status);
    end
  endtask

  // unit port access, applied between clock edges
  task automatic unit_write(bit control, logic [31:0] value);
    @(negedge clk_proc);
    unit_control_write = control;
    unit_data_write = !control;
    unit_write_data = value;
    @(negedge clk_proc);
    unit_control_write = 1'b0;
    unit_data_write = 1'b0;
  endtask

  // counts the clock cycles with busy set, from its rise
  task automatic unit_busy_cycles(output int cycles);
    cycles = 0;
    wait (unit_control[31]);
    @(negedge clk_proc);
    while (unit_control[31]) begin
      cycles++;
      @(negedge clk_proc);
    end
  endtask

  task automatic unit_deselect();
    unit_write(1'b1, 32'h0);
    repeat (8) @(posedge clk_proc);
  endtask

  // scenario
  logic [31:0] value;
  logic [31:0] word;
  logic [7:0] status;
  logic [7:0] page [256];
  int polls;
  int cycles;
  int commands_before;

  initial begin
    #(200ns);
    proc_async = 1'b0;
    other_async = 1'b0;
    unit_async = 1'b0;
    #(2us);

    // reset values
    $display("%t reset values", $time);
    mcu.read(ADDRESS_FLASH_CONTROL, value);
    check(RESET_VALUES, value == 32'h0, $sformatf("FLASH_CONTROL %08h", value));
    mcu.read(ADDRESS_FLASH_DATA, value);
    check(RESET_VALUES, value == 32'h0, $sformatf("FLASH_DATA %08h", value));
    check(RESET_VALUES, flash_cs_n && clock_edges == 0, $sformatf("cs_n %b, %0d clock edges", flash_cs_n,
      clock_edges));

    // data write with select clear
    $display("%t data write with select clear", $time);
    mcu.write(ADDRESS_FLASH_CONTROL, 32'h0000_0300);
    mcu.write(ADDRESS_FLASH_DATA, 32'h9F00_0000);
    mcu.read(ADDRESS_FLASH_DATA, value);
    check(DESELECTED_WRITE, value == 32'h0 && clock_edges == 0 && flash.commands == 0,
      $sformatf("FLASH_DATA %08h, %0d clock edges, %0d commands", value, clock_edges, flash.commands));
    mcu.read(ADDRESS_FLASH_CONTROL, value);
    check(DESELECTED_WRITE, value == 32'h0000_0300, $sformatf("FLASH_CONTROL %08h", value));

    // identification
    $display("%t read id", $time);
    flash_select(1);
    flash_transfer(32'h9F, word, 1);
    check(ID_BYTES, word == 32'hFF, $sformatf("byte during the command %08h", word));
    for (int i = 0; i < 3; i++) begin
      flash_transfer(32'h0, word, 1);
      check(ID_BYTES, word == {24'd0, FLASH_ID[8*(2-i) +: 8]}, $sformatf("id byte %0d read %08h", i, word));
    end
    flash_deselect();
    flash_command(32'h9F00_0000, word, 4);
    check(ID_WORD, word == {8'hFF, FLASH_ID}, $sformatf("id word %08h", word));
    check(ID_WORD, busy_seen > 0, "busy never seen after a four-byte write");

    // write enable
    $display("%t write enable and status", $time);
    read_status(status);
    check(WRITE_ENABLE, status == 8'h00, $sformatf("status %02h before write enable", status));
    for (int i = 0; i < 16; i++) flash.poke(32'h0001_2100 + i, 8'h0F);
    flash_select(4);
    flash_transfer(32'h0201_2100, word, 4);
    flash_transfer(32'h0000_0000, word, 4);
    flash_deselect();
    check(WRITE_ENABLE, flash.ignored_no_write_enable == 1 && flash.peek(32'h0001_2100) == 8'h0F,
      "page program without write enable was not ignored");
    write_enable();
    read_status(status);
    check(WRITE_ENABLE, status == 8'h02, $sformatf("status %02h after write enable", status));

    // sector erase
    $display("%t sector erase", $time);
    flash.poke(32'h0001_3000, 8'h55);
    flash.poke(32'h0001_1FFF, 8'hAA);
    flash_command(32'h2001_2345, word, 4);
    wait_ready(polls, status);
    check(SECTOR_ERASE, polls > 0, "busy never seen during the erase");
    check(SECTOR_ERASE, status == 8'h00, $sformatf("status %02h after the erase", status));
    check(SECTOR_ERASE, flash.erases == 1 && flash.peek(32'h0001_2100) == 8'hFF && flash.peek(32'h0001_3000) == 8'h55
      && flash.peek(32'h0001_1FFF) == 8'hAA, "erase missed its sector or touched a neighbour");

    // blank check through the registers
    $display("%t blank page", $time);
    flash_select(4);
    flash_transfer(32'h0301_2100, word, 4);
    for (int i = 0; i < 64; i++) begin
      flash_transfer(32'h0, word, 4);
      check(BLANK_READ, word == 32'hFFFF_FFFF, $sformatf("word %0d read %08h", i, word));
    end
    flash_deselect();

    // page program
    $display("%t page program", $time);
    foreach (page[i]) page[i] = 8'($urandom);
    write_enable();
    flash_select(4);
    flash_transfer(32'h0201_2100, word, 4);
    for (int i = 0; i < 64; i++)
      flash_transfer({page[4*i], page[4*i+1], page[4*i+2], page[4*i+3]}, word, 4);
    flash_deselect();
    wait_ready(polls, status);
    check(PAGE_PROGRAM, polls > 0 && flash.programs == 1, $sformatf("%0d busy polls, %0d programs", polls,
      flash.programs));
    check(PAGE_PROGRAM, status == 8'h00, $sformatf("status %02h after the program", status));
    foreach (page[i])
      check(PAGE_PROGRAM, flash.peek(32'h0001_2100 + i) == page[i], $sformatf("flash byte %0d holds %02h, sent %02h",
        i, flash.peek(32'h0001_2100 + i), page[i]));

    // read back
    $display("%t read back", $time);
    flash_select(4);
    flash_transfer(32'h0301_2100, word, 4);
    for (int i = 0; i < 64; i++) begin
      flash_transfer(32'h0, word, 4);
      check(READ_BACK, word == {page[4*i], page[4*i+1], page[4*i+2], page[4*i+3]},
        $sformatf("word %0d read %08h", i, word));
    end
    flash_deselect();
    flash_select(1);
    flash_transfer(32'h03, word, 1);
    flash_transfer(32'h01, word, 1);
    flash_transfer(32'h21, word, 1);
    flash_transfer(32'hF0, word, 1);
    for (int i = 0; i < 16; i++) begin
      flash_transfer(32'h0, word, 1);
      check(NEXT_FRAME, word == {24'd0, page[240+i]}, $sformatf("byte %0d read %08h", 240 + i, word));
    end
    flash_deselect();

    // block erase
    $display("%t block erase", $time);
    flash.poke(32'h0003_ABCD, 8'h12);
    flash.poke(32'h0004_0000, 8'h34);
    write_enable();
    flash_command(32'hD803_0000, word, 4);
    wait_ready(polls, status);
    check(BLOCK_ERASE, polls > 0 && flash.erases == 2 && flash.peek(32'h0003_ABCD) == 8'hFF
      && flash.peek(32'h0004_0000) == 8'h34, $sformatf("%0d busy polls", polls));

    check(PIN_TIMING, flash.errors == 0, $sformatf("%0d timing errors at the flash", flash.errors));
    check(PIN_TIMING, mcu.errors == 0, $sformatf("%0d errors at the MCU", mcu.errors));
    $display("%t MCU saw busy in %0d FLASH_CONTROL reads", $time, busy_seen);

    // flash_access alone
    $display("%t transfer lengths", $time);
    unit_write(1'b1, 32'h0000_0301);
    repeat (2) @(posedge clk_proc);
    check(SELECT_FOLLOWS, !unit_cs_n, "flash_cs_n high two cycles after select");
    for (int bytes = 1; bytes <= 4; bytes++) begin
      unit_write(1'b1, 32'(bytes - 1) << 8 | 32'h1);
      fork
        unit_write(1'b0, 32'h9F00_0000 >> (8 * (4 - bytes)));
        unit_busy_cycles(cycles);
      join
      check(TRANSFER_CYCLES, cycles == 64 * bytes, $sformatf("%0d bytes busy for %0d cycles", bytes, cycles));
      check(TRANSFER_CYCLES, unit_data == ({8'hFF, FLASH_ID} >> (8 * (4 - bytes))),
        $sformatf("%0d bytes read %08h", bytes, unit_data));
      unit_write(1'b1, 32'h0);
      repeat (2) @(posedge clk_proc);
      check(SELECT_FOLLOWS, unit_cs_n, "flash_cs_n low two cycles after deselect");
      repeat (6) @(posedge clk_proc);
    end

    // writes while busy
    $display("%t writes while busy", $time);
    unit_write(1'b1, 32'h0000_0301);
    commands_before = unit_flash.commands;
    fork
      begin
        unit_write(1'b0, 32'h9F00_0000);
        repeat (100) @(posedge clk_proc);
        unit_write(1'b0, 32'h0500_0000);
        repeat (50) @(posedge clk_proc);
        unit_write(1'b1, 32'h0000_0000);
      end
      unit_busy_cycles(cycles);
    join
    check(DATA_WHILE_BUSY, cycles == 256 && unit_data == {8'hFF, FLASH_ID},
      $sformatf("busy for %0d cycles, read %08h", cycles, unit_data));
    repeat (20) @(posedge clk_proc);
    check(DATA_WHILE_BUSY, !unit_control[31] && unit_flash.commands == commands_before + 1,
      $sformatf("%0d commands reached the flash", unit_flash.commands - commands_before));
    check(CONTROL_WHILE_BUSY, unit_control == 32'h0000_0301 && !unit_cs_n,
      $sformatf("FLASH_CONTROL %08h, cs_n %b after a deselect during the transfer", unit_control, unit_cs_n));
    unit_deselect();

    // proc reset in the middle of a page program
    $display("%t reset mid-transfer", $time);
    unit_write(1'b1, 32'h0000_0001);
    unit_write(1'b0, 32'h06);
    repeat (70) @(posedge clk_proc);
    unit_deselect();
    unit_write(1'b1, 32'h0000_0301);
    unit_write(1'b0, 32'h0200_0200);
    repeat (260) @(posedge clk_proc);
    unit_write(1'b0, 32'hA5A5_A5A5);
    repeat (90) @(posedge clk_proc);
    @(negedge unit_sck);
    repeat (2) @(posedge clk_proc);
    #(PROC_PERIOD_PS / 2);
    unit_async = 1'b1;
    #1;
    check(RESET_MID_TRANSFER, unit_cs_n && !unit_sck, $sformatf("cs_n %b, clock %b at the reset", unit_cs_n, unit_sck));
    #(100ns);
    check(RESET_MID_TRANSFER, unit_control == 32'h0 && unit_data == 32'h0,
      $sformatf("FLASH_CONTROL %08h, FLASH_DATA %08h in reset", unit_control, unit_data));
    check(RESET_MID_TRANSFER, unit_flash.aborted == 1 && unit_flash.programs == 0
      && unit_flash.peek(32'h0000_0200) == 8'hFF, "page program ran after the cut");

    // access in the first cycle after the reset
    $display("%t access after reset", $time);
    unit_async = 1'b0;
    @(negedge unit_reset);
    unit_control_write = 1'b1;
    unit_write_data = 32'h0000_0101;
    @(posedge clk_proc);
    #1;
    unit_control_write = 1'b0;
    check(AFTER_RESET, unit_control == 32'h0000_0101, $sformatf("FLASH_CONTROL %08h", unit_control));
    fork
      unit_write(1'b0, 32'h0500);
      unit_busy_cycles(cycles);
    join
    check(AFTER_RESET, cycles == 128 && unit_data == 32'h0000_FF02,
      $sformatf("status read after reset: %0d cycles, %08h", cycles, unit_data));
    unit_deselect();
    check(PIN_TIMING, unit_flash.errors == 0, $sformatf("%0d timing errors at the unit's flash", unit_flash.errors));

    // report
    begin
      int passed;
      int failures;
      passed = 0;
      failures = 0;
      foreach (names[i]) begin
        if (checked[i] == 0 || failed[i] != 0) begin
          failures++;
          $display("FAIL %s (%0d of %0d)", names[i], failed[i], checked[i]);
        end else begin
          passed++;
          $display("pass %s (%0d)", names[i], checked[i]);
        end
      end
      $display("%0d passed, %0d failed", passed, failures);
      if (failures != 0) $fatal(1, "flash testbench failed");
    end
    $finish;
  end

  initial begin
    #(50ms);
    $display("0 passed, 1 failed");
    $fatal(1, "flash testbench timed out");
  end

endmodule
