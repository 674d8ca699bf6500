`timescale 1ps / 1ps

module tb_registers;

  import rim_pkg::*;
  import spi_register_pkg::*;

  localparam int REBOOT_CYCLES = 65536;
  localparam int TICK_CYCLES = 600;
  localparam time SETUP_PS = 50000;
  localparam time HOLD_PS = 25000;

  // clocks
  logic clk_proc;
  logic clk_adc_left;
  logic clk_adc_right;
  logic clk_tx;
  logic clk_rx;

  drift_clock #(.PERIOD_PS(11111), .SEED(3)) proc_clock (.clk(clk_proc));
  drift_clock #(.PERIOD_PS(12500), .SEED(5)) adc_left_clock (.clk(clk_adc_left));
  drift_clock #(.PERIOD_PS(12497), .SEED(7)) adc_right_clock (.clk(clk_adc_right));
  drift_clock #(.PERIOD_PS(8000), .SEED(9)) tx_clock (.clk(clk_tx));
  drift_clock #(.PERIOD_PS(8003), .SEED(15)) rx_clock (.clk(clk_rx));

  // resets
  logic proc_async = 1'b1;
  logic adc_left_async = 1'b1;
  logic adc_right_async = 1'b1;
  logic tx_async = 1'b1;
  logic rx_async = 1'b1;
  logic proc_reset;
  logic adc_left_reset;
  logic adc_right_reset;
  logic tx_reset;
  logic rx_reset;

  reset_sync proc_sync (.clk(clk_proc), .async_reset(proc_async), .reset(proc_reset));
  reset_sync adc_left_sync (.clk(clk_adc_left), .async_reset(adc_left_async), .reset(adc_left_reset));
  reset_sync adc_right_sync (.clk(clk_adc_right), .async_reset(adc_right_async), .reset(adc_right_reset));
  reset_sync tx_sync (.clk(clk_tx), .async_reset(tx_async), .reset(tx_reset));
  reset_sync rx_sync (.clk(clk_rx), .async_reset(rx_async), .reset(rx_reset));

  // checks
  localparam int CHECKS = 33;
  localparam int RESET_VALUE = 0;
  localparam int READ_BACK = 1;
  localparam int READ_ONLY = 2;
  localparam int UNLISTED = 3;
  localparam int SHORT_FRAME = 4;
  localparam int LONG_FRAME = 5;
  localparam int RESET_AT_START = 6;
  localparam int RESET_MID_FRAME = 7;
  localparam int FRAME_AFTER_RESET = 8;
  localparam int SETTINGS_AT_TICK = 9;
  localparam int SETTINGS_VALUE = 10;
  localparam int COPY_ADC_LEFT = 11;
  localparam int COPY_ADC_RIGHT = 12;
  localparam int COPY_TX = 13;
  localparam int COPY_RX = 14;
  localparam int COPY_AFTER_RESET = 15;
  localparam int COPY_PENDING = 16;
  localparam int COPY_VALID_IN_RESET = 17;
  localparam int MDIO_START = 18;
  localparam int MDIO_BUSY_WRITE = 19;
  localparam int MDIO_STATUS = 20;
  localparam int IRQ_SET_CLEAR = 21;
  localparam int IRQ_EVENT_WINS = 22;
  localparam int REBOOT_KEY_PULSE = 23;
  localparam int REBOOT_OTHER = 24;
  localparam int MISO_SETUP = 25;
  localparam int MISO_HOLD = 26;
  localparam int SLOW_READ_BACK = 27;
  localparam int LEDS = 28;
  localparam int PROC_RESET_DEFAULTS = 29;
  localparam int NETWORK_STAGED = 30;
  localparam int NETWORK_UPDATE = 31;
  localparam int FFT_OVERRUN_COUNT = 32;

  string names [CHECKS] = '{"reset value", "write and read back", "read-only ignores writes",
    "unlisted address", "short frame ignored", "long frame writes once", "proc reset at frame start",
    "proc reset mid-frame", "frame in first cycle after reset", "proc settings change only at a frame start",
    "proc settings value", "adc left copy", "adc right copy", "tx copy", "rx copy",
    "copy after destination reset", "copy pending status", "copy valid low in destination reset",
    "mdio start and fields", "mdio write while busy ignored", "mdio status", "irq set and clear",
    "irq event wins over clear", "reboot pulse", "reboot other value ignored", "miso setup",
    "miso hold", "slow master read back", "leds and phy reset", "registers after proc reset",
    "address writes stay staged", "network update takes the staged set whole", "fft overruns counted"};
  int checked [CHECKS];
  int failed [CHECKS];

  task automatic check(int index, bit good, string detail);
    checked[index]++;
    if (!good) begin
      failed[index]++;
      if (failed[index] <= 5) $display("%t %s failed: %s", $time, names[index], detail);
    end
  endtask

  // board delays
  // MCU pins to the first flop take 2 to 4 ns, the MISO flop to the MCU pin 5 to 9 ns.
  logic mcu_sck = 1'b0;
  logic mcu_mosi = 1'b0;
  logic mcu_cs_n = 1'b1;
  logic mcu_miso = 1'b0;
  logic fpga_sck = 1'b0;
  logic fpga_mosi = 1'b0;
  logic fpga_cs_n = 1'b1;
  logic fpga_miso;
  int sck_delay;
  int mosi_delay;
  int cs_delay;
  int miso_delay;

  always @(mcu_sck) begin
    sck_delay = 2000 + $urandom_range(2000);
    fpga_sck <= #(sck_delay) mcu_sck;
  end
  always @(mcu_mosi) begin
    mosi_delay = 2000 + $urandom_range(2000);
    fpga_mosi <= #(mosi_delay) mcu_mosi;
  end
  always @(mcu_cs_n) begin
    cs_delay = 2000 + $urandom_range(2000);
    fpga_cs_n <= #(cs_delay) mcu_cs_n;
  end
  always @(fpga_miso) begin
    miso_delay = 5000 + $urandom_range(4000);
    mcu_miso <= #(miso_delay) fpga_miso;
  end

  // device inputs
  logic tick = 1'b0;
  logic [1:0] pll_locked = 2'b11;
  logic link_up = 1'b1;
  logic [2:0] side_status = 3'b011;
  logic [31:0] capture_status = 32'hF123_A55A;
  logic [3:0] buffer_state = 4'b1101;
  logic [31:0] counters [10];
  logic [15:0] aligner_counts [3] = '{16'h1357, 16'h2468, 16'hFFFF};
  logic [31:0] link_counts [2] = '{32'h8765_4321, 32'h0000_0042};
  logic [1:0] fft_overrun = 2'b00;
  int fft_overruns_sent = 0;
  logic mdio_busy = 1'b0;
  logic [15:0] mdio_read_data = 16'h1234;
  logic phy_int_n = 1'b1;

  proc_settings_t proc_settings;
  proc_settings_t next_settings;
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

  spi_registers #(.REBOOT_CYCLES(REBOOT_CYCLES), .HEARTBEAT_BIT(10)) dut (
    .clk(clk_proc),
    .reset(proc_reset),
    .spi_sck(fpga_sck),
    .spi_mosi(fpga_mosi),
    .spi_cs_n(fpga_cs_n),
    .spi_miso(fpga_miso),
    .frame_start(tick),
    .proc_settings(proc_settings),
    .next_settings(next_settings),
    .proc_sequencer(proc_sequencer),
    .adc_left_clk(clk_adc_left),
    .adc_left_reset(adc_left_reset),
    .adc_left_settings(adc_left_settings),
    .adc_left_settings_valid(adc_left_settings_valid),
    .adc_right_clk(clk_adc_right),
    .adc_right_reset(adc_right_reset),
    .adc_right_settings(adc_right_settings),
    .adc_right_settings_valid(adc_right_settings_valid),
    .tx_clk(clk_tx),
    .tx_reset(tx_reset),
    .tx_settings(tx_settings),
    .tx_settings_valid(tx_settings_valid),
    .rx_clk(clk_rx),
    .rx_reset(rx_reset),
    .rx_settings(rx_settings),
    .rx_settings_valid(rx_settings_valid),
    .pll_locked(pll_locked),
    .link_up(link_up),
    .side_status(side_status),
    .capture_status(capture_status),
    .buffer_state(buffer_state),
    .frames_dropped(counters[0]),
    .packets_sent(counters[1]),
    .arp_replies(counters[2]),
    .rx_dropped(counters[3]),
    .chirps_processed(counters[4]),
    .spans_repaired(counters[5]),
    .spans_zero_filled(counters[6]),
    .deadline_hits(counters[7] + collisions),
    .left_loss_events(counters[8]),
    .right_loss_events(counters[9]),
    .left_misaligned_events(aligner_counts[0]),
    .right_misaligned_events(aligner_counts[1]),
    .handovers(aligner_counts[2]),
    .fft_overrun(fft_overrun),
    .packets_discarded(link_counts[0]),
    .rx_fcs_errors(link_counts[1]),
    .mdio_start(mdio_start),
    .mdio_read(mdio_read),
    .mdio_phy_address(mdio_phy_address),
    .mdio_register_address(mdio_register_address),
    .mdio_write_data(mdio_write_data),
    .mdio_busy(mdio_busy),
    .mdio_read_data(mdio_read_data),
    .phy_int_n(phy_int_n),
    .phy_reset_n(phy_reset_n),
    .mcu_irq(mcu_irq),
    .led(led),
    .reboot_n(reboot_n),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(1'b1)
  );

  initial for (int i = 0; i < 10; i++) counters[i] = 32'h3000_0000 + 32'(i) * 32'h0101_0101;

  // tick
  int tick_count = 0;

  always @(posedge clk_proc) begin
    tick_count <= (tick_count + 1) % TICK_CYCLES;
    tick <= tick_count == 0;
  end

  proc_settings_t settings_last;
  proc_settings_t next_last;
  logic tick_last = 1'b0;

  // the per-channel copies at the top level load next_settings at the tick, so it must be the set
  // that proc_settings takes
  always @(posedge clk_proc) begin
    if (!proc_reset && proc_settings != settings_last)
      check(SETTINGS_AT_TICK, tick_last, "proc settings changed without a tick");
    if (!proc_reset && tick_last)
      check(SETTINGS_AT_TICK, proc_settings == next_last,
        $sformatf("proc settings %h after a tick, next_settings %h", proc_settings, next_last));
    settings_last <= proc_settings;
    next_last <= next_settings;
    tick_last <= tick;
  end

  // mdio master model
  int mdio_timer = 0;
  int mdio_starts = 0;
  logic [26:0] mdio_fields;

  always @(posedge clk_proc or posedge proc_reset)
    if (proc_reset) begin
      mdio_busy <= 1'b0;
      mdio_timer <= 0;
    end else if (mdio_start) begin
      mdio_busy <= 1'b1;
      mdio_timer <= 1500;
      mdio_starts <= mdio_starts + 1;
      mdio_fields <= {mdio_read, mdio_phy_address, mdio_register_address, mdio_write_data};
    end else if (mdio_timer > 0) begin
      mdio_timer <= mdio_timer - 1;
      if (mdio_timer == 1) begin
        mdio_busy <= 1'b0;
        mdio_read_data <= mdio_read_data + 16'h1111;
      end
    end

  // copy valid in reset
  always @(posedge clk_adc_left) if (adc_left_reset)
    check(COPY_VALID_IN_RESET, !adc_left_settings_valid, "adc left valid in reset");
  always @(posedge clk_adc_right) if (adc_right_reset)
    check(COPY_VALID_IN_RESET, !adc_right_settings_valid, "adc right valid in reset");
  always @(posedge clk_tx) if (tx_reset) check(COPY_VALID_IN_RESET, !tx_settings_valid, "tx valid in reset");
  always @(posedge clk_rx) if (rx_reset) check(COPY_VALID_IN_RESET, !rx_settings_valid, "rx valid in reset");

  int heartbeat_changes = 0;

  always @(led[0]) heartbeat_changes++;

  // reboot pulse length
  int reboot_low = 0;
  int reboot_pulses = 0;
  int reboot_last_length = 0;

  always @(posedge clk_proc)
    if (proc_reset) reboot_low <= 0;
    else if (!reboot_n) reboot_low <= reboot_low + 1;
    else if (reboot_low != 0) begin
      reboot_pulses <= reboot_pulses + 1;
      reboot_last_length <= reboot_low;
      reboot_low <= 0;
    end

  // an event in the cycle of a clearing write
  // the counter moves on the edge that raises the write strobe.
  bit collide = 1'b0;
  bit collided = 1'b0;
  logic [31:0] collisions = '0;

  always @(posedge clk_proc)
    if (collide && dut.slave.sampling && dut.slave.bit_count == 6'd39) collisions <= collisions + 1;

  always @(negedge clk_proc)
    if (collide && dut.write_strobe)
      collided <= dut.irq_clear[IRQ_DEADLINE_HIT] && dut.irq_events[IRQ_DEADLINE_HIT];

  // spi timing at the mcu pins
  time miso_changed = 0;
  time sampled_at = 0;
  bit hold_open = 1'b0;
  time setup_min = 1000000000;
  time hold_min = 1000000000;

  always @(mcu_miso) begin
    if (hold_open) begin
      check(MISO_HOLD, $time - sampled_at >= HOLD_PS, $sformatf("miso changed %0d ps after sck", $time - sampled_at));
      if ($time - sampled_at < hold_min) hold_min = $time - sampled_at;
      hold_open = 1'b0;
    end
    miso_changed = $time;
  end

  // spi master
  int half_ps = 50000;
  int high_ps = 50000;

  task automatic spi_frame(int bits, logic [47:0] out_bits, output logic [47:0] in_bits, input bit timed);
    in_bits = '0;
    mcu_cs_n = 1'b0;
    #(half_ps);
    for (int i = 0; i < bits; i++) begin
      mcu_mosi = out_bits[bits-1-i];
      #(2 * half_ps - high_ps);
      mcu_sck = 1'b1;
      in_bits = {in_bits[46:0], mcu_miso};
      if (timed && i >= 8) begin
        check(MISO_SETUP, $time - miso_changed >= SETUP_PS,
          $sformatf("miso changed %0d ps before sck", $time - miso_changed));
        if ($time - miso_changed < setup_min) setup_min = $time - miso_changed;
        sampled_at = $time;
        hold_open = 1'b1;
      end
      #(high_ps);
      mcu_sck = 1'b0;
    end
    #(half_ps);
    mcu_cs_n = 1'b1;
    #(half_ps);
    #(half_ps);
  endtask

  task automatic spi_write(logic [6:0] address, logic [31:0] value);
    logic [47:0] unused;
    spi_frame(40, {8'd0, 1'b0, address, value}, unused, 1'b0);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [31:0] value);
    logic [47:0] bits;
    spi_frame(40, {8'd0, 1'b1, address, 32'd0}, bits, 1'b1);
    value = bits[31:0];
  endtask

  // register model
  logic [31:0] model [128];
  bit writable [128];
  bit listed [128];
  logic [31:0] reset_values [128];

  initial begin
    foreach (model[i]) begin
      writable[i] = 1'b0;
      listed[i] = 1'b0;
      reset_values[i] = '0;
    end
    reset_values[ADDRESS_ID] = 32'h5249_4D31;
    reset_values[ADDRESS_VERSION] = 32'h0001_0000;
    reset_values[ADDRESS_CONTROL] = 32'h0000_0004;
    reset_values[ADDRESS_FRAME_CONFIG] = 128;
    reset_values[ADDRESS_FIRST_SAMPLE] = 64;
    reset_values[ADDRESS_FRAME_PERIOD] = 800;
    reset_values[ADDRESS_DETECT_CONFIG] = 32'h0020_6402;
    reset_values[ADDRESS_DETECT_SCALE] = 32'h0000_0440;
    reset_values[ADDRESS_SPAN_CONFIG] = 32'h0000_3F14;
    reset_values[ADDRESS_REPAIR_CONFIG] = 32'h0010_1410;
    reset_values[ADDRESS_REPAIR_BUDGET] = 4300;
    reset_values[ADDRESS_FFT_CONFIG] = 5;
    reset_values[ADDRESS_DC_CONFIG] = 3;
    reset_values[ADDRESS_DEST_MAC_HIGH] = 32'h0000_FFFF;
    reset_values[ADDRESS_DEST_MAC_LOW] = 32'hFFFF_FFFF;
    reset_values[ADDRESS_SOURCE_MAC_HIGH] = 32'h0000_0200;
    reset_values[ADDRESS_SOURCE_MAC_LOW] = 32'h0000_0001;
    reset_values[ADDRESS_DEST_IP] = 32'hC0A8_0101;
    reset_values[ADDRESS_SOURCE_IP] = 32'hC0A8_0164;
    reset_values[ADDRESS_UDP_PORTS] = 32'h1F90_1F90;
    reset_values[ADDRESS_PACKET_INTERVAL] = 4500;
    foreach (model[i])
      if (7'(i) inside {7'h02, [7'h04:7'h0E], [7'h10:7'h18], 7'h1A, 7'h1D, 7'h20, 7'h21, 7'h24}) writable[i] = 1'b1;
    foreach (model[i])
      if (writable[i] || 7'(i) inside {7'h00, 7'h01, 7'h03, 7'h19, 7'h1B, 7'h1C, 7'h22, 7'h23, 7'h25, 7'h26,
                                       [7'h30:7'h3F], 7'h40})
        listed[i] = 1'b1;
  end

  // address registers in use by tx and rx, taken from the staged ones by NETWORK_UPDATE
  logic [31:0] network [7];

  task automatic model_reset;
    foreach (model[i]) model[i] = reset_values[i];
    foreach (network[i]) network[i] = reset_values[ADDRESS_DEST_MAC_HIGH + 7'(i)];
    fft_overruns_sent = 0;
  endtask

  task automatic model_write(logic [6:0] address, logic [31:0] value);
    if (writable[address]) model[address] = stored(address, value);
    if (address == ADDRESS_NETWORK_UPDATE && value[0])
      foreach (network[i]) network[i] = model[ADDRESS_DEST_MAC_HIGH + 7'(i)];
  endtask

  function automatic logic [31:0] limit(logic [31:0] value, int low, int high);
    if (value < 32'(low)) return 32'(low);
    if (value > 32'(high)) return 32'(high);
    return value;
  endfunction

  function automatic logic [31:0] stored(logic [6:0] address, logic [31:0] value);
    case (address)
      ADDRESS_CONTROL: return value & 32'h7;
      ADDRESS_FRAME_CONFIG: return limit(value & 32'hFF, 1, 128);
      ADDRESS_FIRST_SAMPLE: return limit(value & 32'h3FF, 0, 488);
      ADDRESS_FRAME_PERIOD: return limit(value & 32'h3FF, 2, 800);
      ADDRESS_DETECT_CONFIG: return (limit((value >> 16) & 32'h3F, 1, 32) << 16)
        | (limit((value >> 8) & 32'hFF, 0, 128) << 8) | limit(value & 32'h3, 0, 2);
      ADDRESS_DETECT_SCALE: return value & 32'hFFFF;
      ADDRESS_SPAN_CONFIG: return value & 32'h3F3F;
      ADDRESS_REPAIR_CONFIG: return (limit((value >> 16) & 32'h7F, 0, 64) << 16)
        | (limit((value >> 8) & 32'h7F, 16, 64) << 8) | limit(value & 32'h1F, 1, 16);
      ADDRESS_REPAIR_BUDGET: return value & 32'h1FFF;
      ADDRESS_FFT_CONFIG: return value & 32'h1F;
      ADDRESS_DC_CONFIG: return limit(value & 32'hF, 0, 8);
      ADDRESS_DEST_MAC_HIGH, ADDRESS_SOURCE_MAC_HIGH, ADDRESS_PACKET_INTERVAL: return value & 32'hFFFF;
      ADDRESS_MDIO_COMMAND: return value & 32'h43FF_FFFF;
      ADDRESS_PHY_CONTROL: return value & 32'h1;
      ADDRESS_IRQ_ENABLE: return value & 32'h3F;
      ADDRESS_CAPTURE_DELAY_LEFT, ADDRESS_CAPTURE_DELAY_RIGHT: return value & 32'hBFFF_FFFF;
      ADDRESS_FLASH_CONTROL: return value & 32'h0000_0301;
      default: return value;
    endcase
  endfunction

  function automatic logic [31:0] expected(logic [6:0] address);
    case (address)
      ADDRESS_STATUS: return {25'd0, 1'b0, link_up, side_status, pll_locked};
      ADDRESS_MDIO_STATUS: return {mdio_busy || mdio_start, 15'd0, mdio_read_data};
      ADDRESS_CAPTURE_STATUS: return {16'd0, capture_status[15:0]};
      ADDRESS_SIDE_OFFSET: return {{16{capture_status[31]}}, capture_status[31:16]};
      ADDRESS_BUFFER_STATUS: return {28'd0, buffer_state};
      ADDRESS_IRQ_STATUS: return {26'd0, dut.irq_status};
      ADDRESS_REBOOT: return '0;
      ADDRESS_LEFT_MISALIGNED_EVENTS: return {16'd0, aligner_counts[0]};
      ADDRESS_RIGHT_MISALIGNED_EVENTS: return {16'd0, aligner_counts[1]};
      ADDRESS_HANDOVERS: return {16'd0, aligner_counts[2]};
      ADDRESS_FFT_OVERRUNS: return 32'(fft_overruns_sent);
      ADDRESS_PACKETS_DISCARDED: return link_counts[0];
      ADDRESS_RX_FCS_ERRORS: return link_counts[1];
      default:
        if (address >= ADDRESS_FRAMES_DROPPED && address <= ADDRESS_RIGHT_LOSS_EVENTS)
          return counters[4'(address - ADDRESS_FRAMES_DROPPED)] + (address == ADDRESS_DEADLINE_HITS ? collisions : 0);
        else return model[address];
    endcase
  endfunction

  task automatic read_all(int kind, string what);
    logic [31:0] value;
    for (int a = 0; a < 128; a++) begin
      if (7'(a) == ADDRESS_MDIO_STATUS || 7'(a) == ADDRESS_IRQ_STATUS) continue;
      spi_read(7'(a), value);
      if (7'(a) == ADDRESS_STATUS) value[6] = 1'b0;
      check(listed[a] ? kind : UNLISTED, value == expected(7'(a)),
        $sformatf("%s: address %02h read %08h expected %08h", what, a, value, expected(7'(a))));
    end
  endtask

  // expected copies
  function automatic adc_settings_t adc_expected(logic [31:0] delay);
    adc_settings_t value;
    value.acquire = model[ADDRESS_CONTROL][0];
    value.active_chirps = model[ADDRESS_FRAME_CONFIG][7:0];
    value.first_sample = model[ADDRESS_FIRST_SAMPLE][9:0];
    value.frame_period = (model[ADDRESS_FRAME_PERIOD] > model[ADDRESS_FRAME_CONFIG])
      ? model[ADDRESS_FRAME_PERIOD][9:0] : model[ADDRESS_FRAME_CONFIG][9:0] + 10'd1;
    value.manual_delay = delay[31];
    value.delay_taps = delay[29:0];
    return value;
  endfunction

  function automatic tx_settings_t tx_expected();
    tx_settings_t value;
    value.stream = model[ADDRESS_CONTROL][1];
    value.destination_mac = {network[0][15:0], network[1]};
    value.source_mac = {network[2][15:0], network[3]};
    value.destination_ip = network[4];
    value.source_ip = network[5];
    value.source_port = network[6][31:16];
    value.destination_port = network[6][15:0];
    value.packet_interval = model[ADDRESS_PACKET_INTERVAL][15:0];
    return value;
  endfunction

  function automatic proc_settings_t settings_expected();
    proc_settings_t value;
    value.detect_mode = model[ADDRESS_DETECT_CONFIG][1:0];
    value.guard = model[ADDRESS_DETECT_CONFIG][15:8];
    value.training = model[ADDRESS_DETECT_CONFIG][21:16];
    value.scale = model[ADDRESS_DETECT_SCALE][15:0];
    value.margin = model[ADDRESS_SPAN_CONFIG][5:0];
    value.gap = model[ADDRESS_SPAN_CONFIG][13:8];
    value.dc_alpha = model[ADDRESS_DC_CONFIG][3:0];
    value.order = model[ADDRESS_REPAIR_CONFIG][4:0];
    value.context_length = model[ADDRESS_REPAIR_CONFIG][14:8];
    value.min_context = model[ADDRESS_REPAIR_CONFIG][22:16];
    value.repair_budget = model[ADDRESS_REPAIR_BUDGET][12:0];
    value.notch_bins = model[ADDRESS_FFT_CONFIG][3:0];
    value.canceller_enable = model[ADDRESS_FFT_CONFIG][4];
    value.repair_enable = model[ADDRESS_CONTROL][2];
    return value;
  endfunction

  task automatic check_copies(int kind, string what);
    #(3 * TICK_CYCLES * 11111);
    check(kind == COPY_AFTER_RESET ? kind : COPY_ADC_LEFT, adc_left_settings_valid
      && adc_left_settings == adc_expected(model[ADDRESS_CAPTURE_DELAY_LEFT]),
      $sformatf("%s: adc left %h expected %h", what, adc_left_settings, adc_expected(model[ADDRESS_CAPTURE_DELAY_LEFT])));
    check(kind == COPY_AFTER_RESET ? kind : COPY_ADC_RIGHT, adc_right_settings_valid
      && adc_right_settings == adc_expected(model[ADDRESS_CAPTURE_DELAY_RIGHT]),
      $sformatf("%s: adc right %h", what, adc_right_settings));
    check(kind == COPY_AFTER_RESET ? kind : COPY_TX, tx_settings_valid && tx_settings == tx_expected(),
      $sformatf("%s: tx %h expected %h", what, tx_settings, tx_expected()));
    check(kind == COPY_AFTER_RESET ? kind : COPY_RX, rx_settings_valid
      && rx_settings == {tx_expected().source_mac, tx_expected().source_ip},
      $sformatf("%s: rx %h", what, rx_settings));
    check(SETTINGS_VALUE, proc_sequencer == adc_expected(32'h0),
      $sformatf("%s: proc sequencer %h expected %h", what, proc_sequencer, adc_expected(32'h0)));
    check(SETTINGS_VALUE, proc_settings == settings_expected(),
      $sformatf("%s: proc settings %h expected %h", what, proc_settings, settings_expected()));
    check(COPY_PENDING, dut.copy_pending == 0, what);
  endtask

  task automatic proc_reset_pulse(int width);
    proc_async = 1'b1;
    #(width) proc_async = 1'b0;
  endtask

  // scenario
  logic [31:0] value;
  logic [31:0] random_value;
  logic [47:0] unused_bits;

  task automatic random_writes(int count);
    for (int n = 0; n < count; n++) begin
      int a;
      a = $urandom_range(127);
      if (7'(a) inside {ADDRESS_REBOOT, ADDRESS_MDIO_COMMAND, ADDRESS_FLASH_DATA}) continue;
      random_value = $urandom;
      if ($urandom_range(3) == 0) random_value &= 32'h0000_00FF;
      spi_write(7'(a), random_value);
      model_write(7'(a), random_value);
    end
  endtask

  initial begin
    model_reset();
    #200000;
    proc_async = 1'b0;
    adc_left_async = 1'b0;
    adc_right_async = 1'b0;
    tx_async = 1'b0;
    rx_async = 1'b0;
    #5_000_000;

    // reset values at 10 MHz
    $display("%t %s", $time, "reset values at 10 MHz");

    read_all(RESET_VALUE, "reset");
    check_copies(COPY_ADC_LEFT, "after power-up");

    // write and read back
    $display("%t %s", $time, "write and read back");

    for (int a = 0; a < 128; a++) begin
      if (!writable[a] || 7'(a) == ADDRESS_MDIO_COMMAND) continue;
      repeat (4) begin
        random_value = $urandom;
        if ($urandom_range(1) == 0) random_value &= 32'h00FF_00FF;
        spi_write(7'(a), random_value);
        model[a] = stored(7'(a), random_value);
        spi_read(7'(a), value);
        check(READ_BACK, value == model[a], $sformatf("address %02h wrote %08h read %08h expected %08h",
          a, random_value, value, model[a]));
      end
    end
    check_copies(COPY_ADC_LEFT, "after writes");

    // read-only and unlisted addresses ignore writes
    // A FLASH_DATA write starts a flash transfer, which the flash testbench covers.
    $display("%t %s", $time, "read-only and unlisted addresses ignore writes");

    for (int a = 0; a < 128; a++) begin
      if (writable[a] || 7'(a) inside {ADDRESS_IRQ_STATUS, ADDRESS_REBOOT, ADDRESS_FLASH_DATA}) continue;
      random_value = $urandom;
      spi_write(7'(a), random_value);
      model_write(7'(a), random_value);
    end
    read_all(READ_ONLY, "after writes to read-only addresses");

    // network set
    // Address writes stay staged until NETWORK_UPDATE, which tx receives as one copy, so every
    // value that tx holds meanwhile is the whole old set or the whole new one.
    $display("%t %s", $time, "network set");

    spi_write(ADDRESS_NETWORK_UPDATE, 32'h1);
    model_write(ADDRESS_NETWORK_UPDATE, 32'h1);
    #(3 * TICK_CYCLES * 11111);
    check(NETWORK_UPDATE, tx_settings == tx_expected(), $sformatf("tx %h expected %h", tx_settings, tx_expected()));
    for (int round = 0; round < 4; round++) begin
      tx_settings_t old_set;
      tx_settings_t new_set;
      bit watching;
      old_set = tx_settings;
      for (int a = int'(ADDRESS_DEST_MAC_HIGH); a <= int'(ADDRESS_UDP_PORTS); a++) begin
        random_value = $urandom;
        spi_write(7'(a), random_value);
        model_write(7'(a), random_value);
      end
      spi_write(ADDRESS_NETWORK_UPDATE, $urandom & 32'hFFFF_FFFE);
      #(3 * TICK_CYCLES * 11111);
      check(NETWORK_STAGED, tx_settings == old_set, $sformatf("tx %h changed to %h without an update", old_set,
        tx_settings));
      check(NETWORK_STAGED, rx_settings == {old_set.source_mac, old_set.source_ip}, "rx changed without an update");
      spi_read(ADDRESS_DEST_MAC_LOW, value);
      check(NETWORK_STAGED, value == model[ADDRESS_DEST_MAC_LOW], $sformatf("staged DEST_MAC_LOW reads %08h", value));
      model_write(ADDRESS_NETWORK_UPDATE, 32'h1);
      new_set = tx_expected();
      watching = 1'b1;
      fork
        begin
          spi_write(ADDRESS_NETWORK_UPDATE, 32'h1);
          #(3 * TICK_CYCLES * 11111);
          watching = 1'b0;
        end
        while (watching) begin
          @(posedge clk_tx);
          check(NETWORK_UPDATE, tx_settings == old_set || tx_settings == new_set,
            $sformatf("tx holds %h, neither the old nor the new set", tx_settings));
        end
      join
      check(NETWORK_UPDATE, tx_settings == new_set && rx_settings == {new_set.source_mac, new_set.source_ip},
        $sformatf("tx %h expected %h after the update", tx_settings, new_set));
    end

    // fft overruns, both units in one cycle count two
    $display("%t %s", $time, "fft overruns");

    repeat (3) begin
      @(negedge clk_proc) fft_overrun = 2'b01;
      @(negedge clk_proc) fft_overrun = 2'b11;
      @(negedge clk_proc) fft_overrun = 2'b10;
      @(negedge clk_proc) fft_overrun = 2'b00;
    end
    fft_overruns_sent += 12;
    spi_read(ADDRESS_FFT_OVERRUNS, value);
    check(FFT_OVERRUN_COUNT, value == 32'(fft_overruns_sent), $sformatf("FFT_OVERRUNS reads %0d", value));

    // short frames
    $display("%t %s", $time, "short frames");

    spi_write(ADDRESS_SCRATCH, 32'h1111_2222);
    model[ADDRESS_SCRATCH] = 32'h1111_2222;
    for (int bits = 0; bits < 40; bits += (bits < 8 ? 1 : 7)) begin
      logic [47:0] frame;
      frame = {8'd0, 1'b0, ADDRESS_SCRATCH, 32'hDEAD_BEEF};
      spi_frame(bits, frame >> (40 - bits), unused_bits, 1'b0);
      spi_read(ADDRESS_SCRATCH, value);
      check(SHORT_FRAME, value == 32'h1111_2222, $sformatf("%0d-bit frame wrote %08h", bits, value));
    end
    spi_frame(39, {8'd0, 1'b0, ADDRESS_SCRATCH, 32'hDEAD_BEEF} >> 1, unused_bits, 1'b0);
    spi_read(ADDRESS_SCRATCH, value);
    check(SHORT_FRAME, value == 32'h1111_2222, $sformatf("39-bit frame wrote %08h", value));

    // long frame
    $display("%t %s", $time, "long frame");

    spi_frame(48, {1'b0, ADDRESS_SCRATCH, 32'h0BAD_F00D, 8'hFF}, unused_bits, 1'b0);
    spi_read(ADDRESS_SCRATCH, value);
    check(LONG_FRAME, value == 32'h0BAD_F00D, $sformatf("48-bit frame wrote %08h", value));
    model[ADDRESS_SCRATCH] = value;

    // mdio
    $display("%t %s", $time, "mdio");
    spi_write(ADDRESS_MDIO_COMMAND, 32'h8000_0000 | (5 << 21) | (27 << 16) | 32'h0180);
    model[ADDRESS_MDIO_COMMAND] = stored(ADDRESS_MDIO_COMMAND, (5 << 21) | (27 << 16) | 32'h0180);
    check(MDIO_START, mdio_starts == 1 && mdio_fields == {1'b0, 5'd5, 5'd27, 16'h0180},
      $sformatf("%0d starts, fields %h", mdio_starts, mdio_fields));
    spi_read(ADDRESS_MDIO_STATUS, value);
    check(MDIO_STATUS, value[31], $sformatf("status %08h while busy", value));
    spi_write(ADDRESS_MDIO_COMMAND, 32'hC000_0000 | (3 << 21) | (1 << 16));
    check(MDIO_BUSY_WRITE, mdio_starts == 1, "a start was issued while busy");
    spi_read(ADDRESS_MDIO_COMMAND, value);
    check(MDIO_BUSY_WRITE, value == model[ADDRESS_MDIO_COMMAND], $sformatf("fields changed to %08h", value));
    wait (!mdio_busy);
    #1_000_000;
    spi_read(ADDRESS_MDIO_STATUS, value);
    check(MDIO_STATUS, value == {16'd0, mdio_read_data}, $sformatf("status %08h after done", value));
    spi_read(ADDRESS_IRQ_STATUS, value);
    check(IRQ_SET_CLEAR, value[IRQ_MDIO_DONE], $sformatf("irq status %08h after mdio", value));
    spi_write(ADDRESS_MDIO_COMMAND, 32'hC000_0000 | (1 << 21) | (2 << 16));
    model[ADDRESS_MDIO_COMMAND] = stored(ADDRESS_MDIO_COMMAND, 32'h4000_0000 | (1 << 21) | (2 << 16));
    check(MDIO_START, mdio_starts == 2 && mdio_fields == {1'b1, 5'd1, 5'd2, 16'h0000}, "read command");
    wait (!mdio_busy);

    // interrupts
    $display("%t %s", $time, "interrupts");

    spi_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF);
    spi_write(ADDRESS_IRQ_ENABLE, 32'h0000_003F);
    model[ADDRESS_IRQ_ENABLE] = 32'h3F;
    spi_read(ADDRESS_IRQ_STATUS, value);
    check(IRQ_SET_CLEAR, value == 0 && !mcu_irq, $sformatf("irq status %08h after clear", value));
    @(negedge clk_proc) counters[0] = counters[0] + 1;
    repeat (4) @(posedge clk_proc);
    check(IRQ_SET_CLEAR, dut.irq_status[IRQ_FRAME_DROPPED] && mcu_irq && led[3],
      $sformatf("frame dropped event: counter %h status %b irq %b led %b", dut.frames_dropped, dut.irq_status, mcu_irq, led));
    @(negedge clk_proc) counters[9] = counters[9] + 1;
    repeat (4) @(posedge clk_proc);
    check(IRQ_SET_CLEAR, dut.irq_status[IRQ_SIDE_LOST], "side loss event");
    spi_write(ADDRESS_IRQ_STATUS, 32'h0000_0002);
    check(IRQ_SET_CLEAR, !dut.irq_status[IRQ_FRAME_DROPPED] && dut.irq_status[IRQ_SIDE_LOST],
      "write one clears only its bit");
    spi_write(ADDRESS_IRQ_STATUS, 32'h0000_003F);
    repeat (4) @(posedge clk_proc);
    check(IRQ_SET_CLEAR, !mcu_irq && !led[3], "irq low after clear");
    collide = 1'b1;
    spi_write(ADDRESS_IRQ_STATUS, 32'h0000_0004);
    collide = 1'b0;
    check(IRQ_EVENT_WINS, collided, "event and clear not in one cycle");
    repeat (4) @(posedge clk_proc);
    check(IRQ_EVENT_WINS, dut.irq_status[IRQ_DEADLINE_HIT], "clear won over a deadline event");
    spi_write(ADDRESS_IRQ_STATUS, 32'h0000_003F);
    phy_int_n = 1'b0;
    #1_000_000;
    phy_int_n = 1'b1;
    check(IRQ_SET_CLEAR, dut.irq_status[IRQ_PHY], "phy interrupt");
    pll_locked[1] = 1'b0;
    #1_000_000;
    pll_locked[1] = 1'b1;
    check(IRQ_SET_CLEAR, dut.irq_status[IRQ_PLL_B_UNLOCKED], "pll b unlock");
    spi_write(ADDRESS_IRQ_STATUS, 32'h0000_003F);
    spi_write(ADDRESS_IRQ_ENABLE, 32'h0);
    model[ADDRESS_IRQ_ENABLE] = 32'h0;

    // leds
    $display("%t %s", $time, "leds");

    spi_write(ADDRESS_CONTROL, 32'h7);
    model[ADDRESS_CONTROL] = 32'h7;
    repeat (4) @(posedge clk_proc);
    check(LEDS, led[1] && led[2], "acquire and stream leds");
    side_status = 3'b000;
    link_up = 1'b0;
    repeat (6) @(posedge clk_proc);
    check(LEDS, !led[1] && !led[2], "leds with no side and no link");
    side_status = 3'b011;
    link_up = 1'b1;
    check(LEDS, phy_reset_n == !model[ADDRESS_PHY_CONTROL][0], "phy_reset_n against PHY_CONTROL");
    spi_write(ADDRESS_PHY_CONTROL, 32'h1);
    repeat (2) @(posedge clk_proc);
    check(LEDS, !phy_reset_n, "phy_reset_n high with PHY_CONTROL set");
    spi_write(ADDRESS_PHY_CONTROL, 32'h0);
    repeat (2) @(posedge clk_proc);
    check(LEDS, phy_reset_n, "phy_reset_n low with PHY_CONTROL clear");
    model[ADDRESS_PHY_CONTROL] = 32'h0;
    heartbeat_changes = 0;
    repeat (3000) @(posedge clk_proc);
    check(LEDS, heartbeat_changes == 2 || heartbeat_changes == 3,
      $sformatf("heartbeat changed %0d times in 3000 cycles", heartbeat_changes));

    // copies after destination resets
    $display("%t %s", $time, "copies after destination resets");

    random_writes(30);
    check_copies(COPY_ADC_LEFT, "after random writes");
    adc_left_async = 1'b1;
    #40000 adc_left_async = 1'b0;
    tx_async = 1'b1;
    spi_write(ADDRESS_DEST_IP, 32'h0A00_0001);
    model[ADDRESS_DEST_IP] = 32'h0A00_0001;
    #2_000_000;
    spi_read(ADDRESS_STATUS, value);
    check(COPY_PENDING, value[6], "no copy pending while tx is in reset");
    tx_async = 1'b0;
    rx_async = 1'b1;
    #3000 rx_async = 1'b0;
    adc_right_async = 1'b1;
    random_writes(3);
    adc_right_async = 1'b0;
    check_copies(COPY_AFTER_RESET, "destination resets");
    spi_write(ADDRESS_SOURCE_MAC_LOW, 32'h1234_5678);
    model_write(ADDRESS_SOURCE_MAC_LOW, 32'h1234_5678);
    fork
      begin
        spi_write(ADDRESS_NETWORK_UPDATE, 32'h1);
      end
      begin
        @(posedge clk_proc iff dut.write_strobe);
        repeat (3) @(posedge clk_proc);
        tx_async = 1'b1;
        rx_async = 1'b1;
        #20000;
        tx_async = 1'b0;
        rx_async = 1'b0;
      end
    join
    model_write(ADDRESS_NETWORK_UPDATE, 32'h1);
    check_copies(COPY_AFTER_RESET, "destination reset with a write in flight");
    spi_read(ADDRESS_STATUS, value);
    check(COPY_PENDING, !value[6], $sformatf("status %08h after copies settled", value));

    // reboot
    $display("%t %s", $time, "reboot");
    spi_write(ADDRESS_REBOOT, 32'hB007_B006);
    #2_000_000;
    check(REBOOT_OTHER, reboot_pulses == 0 && reboot_n, "reboot pulse from a wrong key");
    spi_write(ADDRESS_REBOOT, 32'hB007_B007);
    wait (reboot_n);
    @(posedge clk_proc);
    @(posedge clk_proc);
    check(REBOOT_KEY_PULSE, reboot_pulses == 1 && reboot_last_length == REBOOT_CYCLES,
      $sformatf("%0d pulses, %0d cycles low", reboot_pulses, reboot_last_length));

    // proc reset at the start of a frame
    // A reset that ends before the first edge leaves the frame whole, so it counts. one
    // that covers the first edge cuts the frame.
    $display("%t %s", $time, "proc reset at the start of a frame");
    random_writes(10);
    fork
      spi_write(ADDRESS_SCRATCH, 32'h7777_8888);
      begin
        #1;
        proc_reset_pulse(20000);
      end
    join
    model_reset();
    spi_read(ADDRESS_SCRATCH, value);
    check(RESET_AT_START, value == 32'h7777_8888, $sformatf("scratch %08h after a reset before the first edge", value));
    spi_write(ADDRESS_SCRATCH, 32'h5555_AAAA);
    fork
      spi_write(ADDRESS_SCRATCH, 32'h7777_9999);
      begin
        #1;
        proc_reset_pulse(120000);
      end
    join
    spi_read(ADDRESS_SCRATCH, value);
    check(RESET_AT_START, value == 32'h0, $sformatf("scratch %08h after a reset over the first edge", value));
    read_all(PROC_RESET_DEFAULTS, "after proc reset");
    check_copies(PROC_RESET_DEFAULTS, "copies after proc reset");

    // proc reset mid-frame, then a frame in the first cycle after reset ends
    $display("%t %s", $time, "proc reset mid-frame");
    for (int cut = 1; cut < 40; cut += 3) begin
      fork
        spi_write(ADDRESS_SCRATCH, 32'h7777_0000 | cut);
        begin
          repeat (cut) @(posedge mcu_sck);
          #(half_ps / 2);
          proc_reset_pulse(30000);
        end
      join
      spi_read(ADDRESS_SCRATCH, value);
      check(RESET_MID_FRAME, value == 32'h0, $sformatf("scratch %08h after reset at bit %0d", value, cut));
    end
    for (int n = 0; n < 8; n++) begin
      proc_async = 1'b1;
      #(30000 + n * 1387);
      proc_async = 1'b0;
      @(negedge proc_reset);
      spi_write(ADDRESS_SCRATCH, 32'h6666_0000 | n);
      spi_read(ADDRESS_SCRATCH, value);
      check(FRAME_AFTER_RESET, value == (32'h6666_0000 | n), $sformatf("scratch %08h", value));
    end
    model[ADDRESS_SCRATCH] = value;
    check_copies(PROC_RESET_DEFAULTS, "copies after repeated proc resets");

    // slow masters
    $display("%t %s", $time, "slow masters");

    random_writes(20);
    half_ps = 500000;
    high_ps = 500000;
    read_all(SLOW_READ_BACK, "1 MHz");
    half_ps = 150000;
    high_ps = 90000;
    random_writes(20);
    read_all(SLOW_READ_BACK, "3.3 MHz, 30 % high");
    check_copies(COPY_ADC_LEFT, "after slow writes");
    half_ps = 50000;
    high_ps = 50000;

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
      $display("miso setup at least %0d ps, hold at least %0d ps at the MCU pins", setup_min, hold_min);
      $display("%0d passed, %0d failed", passed, failures);
      if (failures != 0) $fatal(1, "registers testbench failed");
    end
    $finish;
  end

endmodule
