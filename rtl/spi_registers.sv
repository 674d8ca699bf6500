module spi_registers
  import rim_pkg::*;
  import spi_register_pkg::*;
#(
  parameter int REBOOT_CYCLES = 65536,
  parameter int HEARTBEAT_BIT = 26
) (
  input  logic clk,
  input  logic reset,

  input  logic spi_sck,
  input  logic spi_mosi,
  input  logic spi_cs_n,
  output logic spi_miso,

  input  logic frame_start,
  output proc_settings_t proc_settings,
  output proc_settings_t next_settings,
  output adc_settings_t proc_sequencer,

  input  logic adc_left_clk,
  input  logic adc_left_reset,
  output adc_settings_t adc_left_settings,
  output logic adc_left_settings_valid,
  input  logic adc_right_clk,
  input  logic adc_right_reset,
  output adc_settings_t adc_right_settings,
  output logic adc_right_settings_valid,
  input  logic tx_clk,
  input  logic tx_reset,
  output tx_settings_t tx_settings,
  output logic tx_settings_valid,
  input  logic rx_clk,
  input  logic rx_reset,
  output rx_settings_t rx_settings,
  output logic rx_settings_valid,

  input  logic [1:0] pll_locked,
  input  logic link_up,
  input  logic [2:0] side_status,
  input  logic [31:0] capture_status,
  input  logic [3:0] buffer_state,

  input  logic [31:0] frames_dropped,
  input  logic [31:0] packets_sent,
  input  logic [31:0] arp_replies,
  input  logic [31:0] rx_dropped,
  input  logic [31:0] chirps_processed,
  input  logic [31:0] spans_repaired,
  input  logic [31:0] spans_zero_filled,
  input  logic [31:0] deadline_hits,
  input  logic [31:0] left_loss_events,
  input  logic [31:0] right_loss_events,
  input  logic [15:0] left_misaligned_events,
  input  logic [15:0] right_misaligned_events,
  input  logic [15:0] handovers,
  input  logic [1:0] fft_overrun,
  input  logic [31:0] packets_discarded,
  input  logic [31:0] rx_fcs_errors,

  output logic mdio_start,
  output logic mdio_read,
  output logic [4:0] mdio_phy_address,
  output logic [4:0] mdio_register_address,
  output logic [15:0] mdio_write_data,
  input  logic mdio_busy,
  input  logic [15:0] mdio_read_data,

  input  logic phy_int_n,
  output logic phy_reset_n,
  output logic mcu_irq,
  output logic [3:0] led,
  output logic reboot_n,

  output logic flash_cs_n,
  output logic flash_mosi,
  input  logic flash_miso
);

  // spi slave
  logic [6:0] read_address;
  logic [31:0] read_data;
  logic write_strobe;
  logic [6:0] write_address;
  logic [31:0] write_data;

  spi_slave slave (
    .clk(clk),
    .reset(reset),
    .spi_sck(spi_sck),
    .spi_mosi(spi_mosi),
    .spi_cs_n(spi_cs_n),
    .spi_miso(spi_miso),
    .read_address(read_address),
    .read_data(read_data),
    .write_strobe(write_strobe),
    .write_address(write_address),
    .write_data(write_data)
  );

  // asynchronous status inputs
  logic [1:0] pll_locked_sync;
  logic link_up_sync;
  logic phy_int_sync;

  cdc_bit_sync #(.WIDTH(4)) status_sync (
    .clk(clk),
    .reset(reset),
    .data_in({pll_locked, link_up, !phy_int_n}),
    .data_out({pll_locked_sync, link_up_sync, phy_int_sync})
  );

  // range limits applied on write
  function automatic logic [31:0] limit(logic [31:0] value, int low, int high);
    if (value < 32'(low)) return 32'(low);
    if (value > 32'(high)) return 32'(high);
    return value;
  endfunction

  // register file
  logic acquire;
  logic stream;
  logic repair_enable;
  logic [31:0] scratch;
  logic [7:0] active_chirps;
  logic [9:0] first_sample;
  logic [9:0] frame_period;
  logic [1:0] detect_mode;
  logic [7:0] guard;
  logic [5:0] training;
  logic [15:0] scale;
  logic [5:0] margin;
  logic [5:0] gap;
  logic [4:0] order;
  logic [6:0] context_length;
  logic [6:0] min_context;
  logic [12:0] repair_budget;
  logic [3:0] notch_bins;
  logic canceller_enable;
  logic [3:0] dc_alpha;
  network_t network_staged;
  network_t network_active;
  logic [15:0] packet_interval;
  logic phy_reset;
  logic [IRQ_SOURCES-1:0] irq_enable;
  logic [30:0] delay_left;
  logic [30:0] delay_right;
  logic mdio_busy_seen;
  logic reboot_trigger;

  assign mdio_busy_seen = mdio_busy || mdio_start;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      acquire <= 1'b0;
      stream <= 1'b0;
      repair_enable <= 1'b1;
      scratch <= '0;
      active_chirps <= 8'd128;
      first_sample <= 10'd64;
      frame_period <= 10'd800;
      detect_mode <= 2'd2;
      guard <= 8'd100;
      training <= 6'd32;
      scale <= 16'h0440;
      margin <= 6'd20;
      gap <= 6'd63;
      order <= 5'd16;
      context_length <= 7'd20;
      min_context <= 7'd16;
      repair_budget <= 13'd4300;
      notch_bins <= 4'd5;
      canceller_enable <= 1'b0;
      dc_alpha <= 4'd3;
      network_staged <= NETWORK_RESET;
      network_active <= NETWORK_RESET;
      packet_interval <= 16'd4500;
      phy_reset <= 1'b0;
      irq_enable <= '0;
      delay_left <= '0;
      delay_right <= '0;
      mdio_start <= 1'b0;
      mdio_read <= 1'b0;
      mdio_phy_address <= '0;
      mdio_register_address <= '0;
      mdio_write_data <= '0;
      reboot_trigger <= 1'b0;
    end else begin
      mdio_start <= 1'b0;
      reboot_trigger <= 1'b0;
      if (write_strobe)
        case (write_address)
          ADDRESS_CONTROL: {repair_enable, stream, acquire} <= write_data[2:0];
          ADDRESS_FRAME_CONFIG: active_chirps <= 8'(limit(32'(write_data[7:0]), 1, 128));
          ADDRESS_FIRST_SAMPLE: first_sample <= 10'(limit(32'(write_data[9:0]), 0, 488));
          ADDRESS_FRAME_PERIOD: frame_period <= 10'(limit(32'(write_data[9:0]), 2, 800));
          ADDRESS_SCRATCH: scratch <= write_data;
          ADDRESS_DETECT_CONFIG: begin
            detect_mode <= 2'(limit(32'(write_data[1:0]), 0, 2));
            guard <= 8'(limit(32'(write_data[15:8]), 0, 128));
            training <= 6'(limit(32'(write_data[21:16]), 1, 32));
          end
          ADDRESS_DETECT_SCALE: scale <= write_data[15:0];
          ADDRESS_SPAN_CONFIG: begin
            margin <= write_data[5:0];
            gap <= write_data[13:8];
          end
          ADDRESS_REPAIR_CONFIG: begin
            order <= 5'(limit(32'(write_data[4:0]), 1, 16));
            context_length <= 7'(limit(32'(write_data[14:8]), 16, 64));
            min_context <= 7'(limit(32'(write_data[22:16]), 0, 64));
          end
          ADDRESS_REPAIR_BUDGET: repair_budget <= write_data[12:0];
          ADDRESS_FFT_CONFIG: {canceller_enable, notch_bins} <= write_data[4:0];
          ADDRESS_DC_CONFIG: dc_alpha <= 4'(limit(32'(write_data[3:0]), 0, 8));
          ADDRESS_DEST_MAC_HIGH: network_staged.destination_mac[47:32] <= write_data[15:0];
          ADDRESS_DEST_MAC_LOW: network_staged.destination_mac[31:0] <= write_data;
          ADDRESS_SOURCE_MAC_HIGH: network_staged.source_mac[47:32] <= write_data[15:0];
          ADDRESS_SOURCE_MAC_LOW: network_staged.source_mac[31:0] <= write_data;
          ADDRESS_DEST_IP: network_staged.destination_ip <= write_data;
          ADDRESS_SOURCE_IP: network_staged.source_ip <= write_data;
          ADDRESS_UDP_PORTS: {network_staged.source_port, network_staged.destination_port} <= write_data;
          ADDRESS_NETWORK_UPDATE: if (write_data[0]) network_active <= network_staged;
          ADDRESS_PACKET_INTERVAL: packet_interval <= write_data[15:0];
          ADDRESS_MDIO_COMMAND:
            if (!mdio_busy_seen) begin
              mdio_start <= write_data[31];
              mdio_read <= write_data[30];
              mdio_phy_address <= write_data[25:21];
              mdio_register_address <= write_data[20:16];
              mdio_write_data <= write_data[15:0];
            end
          ADDRESS_PHY_CONTROL: phy_reset <= write_data[0];
          ADDRESS_IRQ_ENABLE: irq_enable <= write_data[IRQ_SOURCES-1:0];
          ADDRESS_CAPTURE_DELAY_LEFT: delay_left <= {write_data[31], write_data[29:0]};
          ADDRESS_CAPTURE_DELAY_RIGHT: delay_right <= {write_data[31], write_data[29:0]};
          ADDRESS_REBOOT: reboot_trigger <= write_data == REBOOT_KEY;
          default: ;
        endcase
    end

  // interrupt sources
  // counters are compared on their low byte, which always changes when a producer adds
  // fewer than 256 in one proc cycle.
  logic [7:0] frames_dropped_last;
  logic [7:0] deadline_hits_last;
  logic [7:0] left_loss_last;
  logic [7:0] right_loss_last;
  logic mdio_busy_last;
  logic pll_b_locked_last;
  logic events_primed;
  logic [IRQ_SOURCES-1:0] irq_events;
  logic [IRQ_SOURCES-1:0] irq_status;
  logic [IRQ_SOURCES-1:0] irq_clear;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      frames_dropped_last <= '0;
      deadline_hits_last <= '0;
      left_loss_last <= '0;
      right_loss_last <= '0;
      mdio_busy_last <= 1'b0;
      pll_b_locked_last <= 1'b0;
      events_primed <= 1'b0;
    end else begin
      frames_dropped_last <= frames_dropped[7:0];
      deadline_hits_last <= deadline_hits[7:0];
      left_loss_last <= left_loss_events[7:0];
      right_loss_last <= right_loss_events[7:0];
      mdio_busy_last <= mdio_busy;
      pll_b_locked_last <= pll_locked_sync[1];
      events_primed <= 1'b1;
    end

  always_comb begin
    irq_events = '0;
    irq_events[IRQ_SIDE_LOST] = events_primed
      && (left_loss_events[7:0] != left_loss_last || right_loss_events[7:0] != right_loss_last);
    irq_events[IRQ_FRAME_DROPPED] = events_primed && frames_dropped[7:0] != frames_dropped_last;
    irq_events[IRQ_DEADLINE_HIT] = events_primed && deadline_hits[7:0] != deadline_hits_last;
    irq_events[IRQ_MDIO_DONE] = mdio_busy_last && !mdio_busy;
    irq_events[IRQ_PHY] = phy_int_sync;
    irq_events[IRQ_PLL_B_UNLOCKED] = pll_b_locked_last && !pll_locked_sync[1];
  end

  // a write of one clears, and an event in the same cycle wins
  assign irq_clear = (write_strobe && write_address == ADDRESS_IRQ_STATUS) ? write_data[IRQ_SOURCES-1:0] : '0;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      irq_status <= '0;
      mcu_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      mcu_irq <= |(irq_status & irq_enable);
    end

  // register copies
  logic [3:0] copy_pending;

  adc_settings_t adc_left_value;
  adc_settings_t adc_right_value;
  tx_settings_t tx_value;
  rx_settings_t rx_value;
  logic [9:0] effective_period;

  assign effective_period = (frame_period > 10'(active_chirps)) ? frame_period : 10'(active_chirps) + 10'd1;

  always_comb begin
    adc_left_value.acquire = acquire;
    adc_left_value.active_chirps = active_chirps;
    adc_left_value.first_sample = first_sample;
    adc_left_value.frame_period = effective_period;
    adc_left_value.manual_delay = delay_left[30];
    adc_left_value.delay_taps = delay_left[29:0];

    adc_right_value = adc_left_value;
    adc_right_value.manual_delay = delay_right[30];
    adc_right_value.delay_taps = delay_right[29:0];

    tx_value.stream = stream;
    tx_value.destination_mac = network_active.destination_mac;
    tx_value.source_mac = network_active.source_mac;
    tx_value.destination_ip = network_active.destination_ip;
    tx_value.source_ip = network_active.source_ip;
    tx_value.source_port = network_active.source_port;
    tx_value.destination_port = network_active.destination_port;
    tx_value.packet_interval = packet_interval;

    rx_value.source_mac = network_active.source_mac;
    rx_value.source_ip = network_active.source_ip;
  end

  // sequencer settings for the fallback timebase in proc
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      proc_sequencer <= '0;
      proc_sequencer.active_chirps <= 8'd128;
      proc_sequencer.first_sample <= 10'd64;
      proc_sequencer.frame_period <= 10'd800;
    end else begin
      proc_sequencer <= adc_left_value;
      proc_sequencer.manual_delay <= 1'b0;
      proc_sequencer.delay_taps <= '0;
    end

  /* verilator lint_off PINCONNECTEMPTY */
  // the units pick up a copy at their own boundaries and need no update strobe
  cdc_register_copy #(.WIDTH($bits(adc_settings_t))) adc_left_copy (
    .source_clk(clk),
    .source_reset(reset),
    .source_value(adc_left_value),
    .source_pending(copy_pending[0]),
    .destination_clk(adc_left_clk),
    .destination_reset(adc_left_reset),
    .copy_valid(adc_left_settings_valid),
    .copy_update(),
    .copy_value(adc_left_settings)
  );

  cdc_register_copy #(.WIDTH($bits(adc_settings_t))) adc_right_copy (
    .source_clk(clk),
    .source_reset(reset),
    .source_value(adc_right_value),
    .source_pending(copy_pending[1]),
    .destination_clk(adc_right_clk),
    .destination_reset(adc_right_reset),
    .copy_valid(adc_right_settings_valid),
    .copy_update(),
    .copy_value(adc_right_settings)
  );

  cdc_register_copy #(.WIDTH($bits(tx_settings_t))) tx_copy (
    .source_clk(clk),
    .source_reset(reset),
    .source_value(tx_value),
    .source_pending(copy_pending[2]),
    .destination_clk(tx_clk),
    .destination_reset(tx_reset),
    .copy_valid(tx_settings_valid),
    .copy_update(),
    .copy_value(tx_settings)
  );

  cdc_register_copy #(.WIDTH($bits(rx_settings_t))) rx_copy (
    .source_clk(clk),
    .source_reset(reset),
    .source_value(rx_value),
    .source_pending(copy_pending[3]),
    .destination_clk(rx_clk),
    .destination_reset(rx_reset),
    .copy_valid(rx_settings_valid),
    .copy_update(),
    .copy_value(rx_settings)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // proc settings, taken over with the first chirp of a frame
  proc_settings_t live_settings;

  always_comb begin
    live_settings.detect_mode = detect_mode;
    live_settings.guard = guard;
    live_settings.training = training;
    live_settings.scale = scale;
    live_settings.margin = margin;
    live_settings.gap = gap;
    live_settings.dc_alpha = dc_alpha;
    live_settings.order = order;
    live_settings.context_length = context_length;
    live_settings.min_context = min_context;
    live_settings.repair_budget = repair_budget;
    live_settings.notch_bins = notch_bins;
    live_settings.canceller_enable = canceller_enable;
    live_settings.repair_enable = repair_enable;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) proc_settings <= PROC_SETTINGS_RESET;
    else if (frame_start) proc_settings <= live_settings;

  assign next_settings = live_settings;

  // fft overruns, both units
  logic [31:0] fft_overruns;

  always_ff @(posedge clk or posedge reset)
    if (reset) fft_overruns <= '0;
    else fft_overruns <= fft_overruns + 32'(fft_overrun[0]) + 32'(fft_overrun[1]);

  // configuration flash
  logic [31:0] flash_control;
  logic [31:0] flash_data;

  flash_access flash (
    .clk(clk),
    .reset(reset),
    .control_write(write_strobe && write_address == ADDRESS_FLASH_CONTROL),
    .data_write(write_strobe && write_address == ADDRESS_FLASH_DATA),
    .write_data(write_data),
    .control_value(flash_control),
    .data_value(flash_data),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // read multiplexer
  always_comb
    case (read_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_VERSION: read_data = VERSION_VALUE;
      ADDRESS_CONTROL: read_data = {29'd0, repair_enable, stream, acquire};
      ADDRESS_STATUS: read_data = {25'd0, |copy_pending, link_up_sync, side_status, pll_locked_sync};
      ADDRESS_FRAME_CONFIG: read_data = {24'd0, active_chirps};
      ADDRESS_FIRST_SAMPLE: read_data = {22'd0, first_sample};
      ADDRESS_FRAME_PERIOD: read_data = {22'd0, frame_period};
      ADDRESS_SCRATCH: read_data = scratch;
      ADDRESS_DETECT_CONFIG: read_data = {10'd0, training, guard, 6'd0, detect_mode};
      ADDRESS_DETECT_SCALE: read_data = {16'd0, scale};
      ADDRESS_SPAN_CONFIG: read_data = {18'd0, gap, 2'd0, margin};
      ADDRESS_REPAIR_CONFIG: read_data = {9'd0, min_context, 1'b0, context_length, 3'd0, order};
      ADDRESS_REPAIR_BUDGET: read_data = {19'd0, repair_budget};
      ADDRESS_FFT_CONFIG: read_data = {27'd0, canceller_enable, notch_bins};
      ADDRESS_DC_CONFIG: read_data = {28'd0, dc_alpha};
      ADDRESS_DEST_MAC_HIGH: read_data = {16'd0, network_staged.destination_mac[47:32]};
      ADDRESS_DEST_MAC_LOW: read_data = network_staged.destination_mac[31:0];
      ADDRESS_SOURCE_MAC_HIGH: read_data = {16'd0, network_staged.source_mac[47:32]};
      ADDRESS_SOURCE_MAC_LOW: read_data = network_staged.source_mac[31:0];
      ADDRESS_DEST_IP: read_data = network_staged.destination_ip;
      ADDRESS_SOURCE_IP: read_data = network_staged.source_ip;
      ADDRESS_UDP_PORTS: read_data = {network_staged.source_port, network_staged.destination_port};
      ADDRESS_PACKET_INTERVAL: read_data = {16'd0, packet_interval};
      ADDRESS_MDIO_COMMAND: read_data = {1'b0, mdio_read, 4'd0, mdio_phy_address, mdio_register_address,
        mdio_write_data};
      ADDRESS_MDIO_STATUS: read_data = {mdio_busy_seen, 15'd0, mdio_read_data};
      ADDRESS_PHY_CONTROL: read_data = {31'd0, phy_reset};
      ADDRESS_IRQ_STATUS: read_data = {{(32 - IRQ_SOURCES){1'b0}}, irq_status};
      ADDRESS_IRQ_ENABLE: read_data = {{(32 - IRQ_SOURCES){1'b0}}, irq_enable};
      ADDRESS_CAPTURE_DELAY_LEFT: read_data = {delay_left[30], 1'b0, delay_left[29:0]};
      ADDRESS_CAPTURE_DELAY_RIGHT: read_data = {delay_right[30], 1'b0, delay_right[29:0]};
      ADDRESS_CAPTURE_STATUS: read_data = {16'd0, capture_status[15:0]};
      ADDRESS_SIDE_OFFSET: read_data = {{16{capture_status[31]}}, capture_status[31:16]};
      ADDRESS_FLASH_CONTROL: read_data = flash_control;
      ADDRESS_FLASH_DATA: read_data = flash_data;
      ADDRESS_BUFFER_STATUS: read_data = {28'd0, buffer_state};
      ADDRESS_FRAMES_DROPPED: read_data = frames_dropped;
      ADDRESS_PACKETS_SENT: read_data = packets_sent;
      ADDRESS_ARP_REPLIES: read_data = arp_replies;
      ADDRESS_RX_DROPPED: read_data = rx_dropped;
      ADDRESS_CHIRPS_PROCESSED: read_data = chirps_processed;
      ADDRESS_SPANS_REPAIRED: read_data = spans_repaired;
      ADDRESS_SPANS_ZERO_FILLED: read_data = spans_zero_filled;
      ADDRESS_DEADLINE_HITS: read_data = deadline_hits;
      ADDRESS_LEFT_LOSS_EVENTS: read_data = left_loss_events;
      ADDRESS_RIGHT_LOSS_EVENTS: read_data = right_loss_events;
      ADDRESS_LEFT_MISALIGNED_EVENTS: read_data = {16'd0, left_misaligned_events};
      ADDRESS_RIGHT_MISALIGNED_EVENTS: read_data = {16'd0, right_misaligned_events};
      ADDRESS_HANDOVERS: read_data = {16'd0, handovers};
      ADDRESS_FFT_OVERRUNS: read_data = fft_overruns;
      ADDRESS_PACKETS_DISCARDED: read_data = packets_discarded;
      ADDRESS_RX_FCS_ERRORS: read_data = rx_fcs_errors;
      default: read_data = '0;
    endcase

  // reboot
  reboot_control #(.PULSE_CYCLES(REBOOT_CYCLES)) reboot (
    .clk(clk),
    .reset(reset),
    .trigger(reboot_trigger),
    .reboot_n(reboot_n)
  );

  // board outputs
  logic [HEARTBEAT_BIT:0] heartbeat;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      heartbeat <= '0;
      led <= '0;
    end else begin
      heartbeat <= heartbeat + 1'b1;
      led <= {mcu_irq, stream && link_up_sync, acquire && (side_status[1:0] != 2'b00), heartbeat[HEARTBEAT_BIT]};
    end

  assign phy_reset_n = !phy_reset;

endmodule
