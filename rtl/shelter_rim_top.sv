module shelter_rim_top
  import rim_pkg::*;
  import spi_register_pkg::*;
(
  input  logic        clk_ref_25,
  input  logic        board_reset_n,

  input  logic        adc_left_dco_p,
  input  logic        adc_left_fco_p,
  input  logic [3:0]  adc_left_data_p,
  input  logic        adc_right_dco_p,
  input  logic        adc_right_fco_p,
  input  logic [3:0]  adc_right_data_p,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  input  logic        spi_sck,
  input  logic        spi_mosi,
  input  logic        spi_cs_n,
  output logic        spi_miso,
  output logic        mcu_irq,

  output logic        chirp_trigger,
  output logic        frame_pulse,
  output logic        reboot_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic [3:0]  led
);

  // clocks
  logic clk_proc;
  logic clk_mem;
  logic clk_tx;
  logic clk_tx90;
  logic clk_sdram;
  logic pll_a_lock;
  logic pll_b_lock;

  clock_plan u_clock_plan (
    .clk_ref_25   (clk_ref_25),
    .board_reset_n(board_reset_n),
    .clk_proc     (clk_proc),
    .clk_mem      (clk_mem),
    .clk_tx       (clk_tx),
    .clk_tx90     (clk_tx90),
    .clk_sdram    (clk_sdram),
    .pll_a_lock   (pll_a_lock),
    .pll_b_lock   (pll_b_lock)
  );

  // domain resets
  logic proc_reset;
  logic mem_reset;
  logic tx_reset;
  logic rx_reset;
  logic rx_clock_lost;

  reset_sync u_proc_reset (.clk(clk_proc), .async_reset(!board_reset_n || !pll_a_lock), .reset(proc_reset));
  reset_sync u_mem_reset (.clk(clk_mem), .async_reset(!board_reset_n || !pll_b_lock), .reset(mem_reset));
  reset_sync u_tx_reset (.clk(clk_tx), .async_reset(!board_reset_n || !pll_b_lock), .reset(tx_reset));
  reset_sync u_rx_reset (.clk(rgmii_rxc), .async_reset(!board_reset_n || rx_clock_lost), .reset(rx_reset));

  // proc reset copies
  // Every proc unit takes its own registered copy of the reset. The copy is a timed path, and its
  // release reaches the unit's flip-flops on a short local net, so every unit leaves reset in the
  // same cycle.
  (* keep *) logic aligner_reset;
  (* keep *) logic control_reset;
  (* keep *) logic capture_left_proc_reset;
  (* keep *) logic capture_right_proc_reset;

  always_ff @(posedge clk_proc) begin
    aligner_reset <= proc_reset;
    control_reset <= proc_reset;
    capture_left_proc_reset <= proc_reset;
    capture_right_proc_reset <= proc_reset;
  end

  // receive clock watchdog in tx
  clock_watchdog u_rx_watchdog (
    .watched_clk(rgmii_rxc),
    .clk        (clk_tx),
    .reset      (tx_reset),
    .clock_lost (rx_clock_lost)
  );

  // registers
  adc_settings_t  proc_sequencer;
  adc_settings_t  adc_left_settings;
  adc_settings_t  adc_right_settings;
  tx_settings_t   tx_settings;
  rx_settings_t   rx_settings;
  logic adc_left_settings_valid;
  logic adc_right_settings_valid;
  logic tx_settings_valid;
  logic rx_settings_valid;

  logic adc_left_clk;
  logic adc_left_reset;
  logic adc_right_clk;
  logic adc_right_reset;

  logic tick;
  tick_info_t tick_info;

  // settings of the chirps in detection, repair and transform
  // A set is taken from the registers with the first chirp of a frame and travels with its chirp,
  // so that every stage of a chirp and its metadata use one set. The units latch their set one
  // cycle after the tick, when the new set is already in place.
  logic frame_start;
  proc_settings_t detect_settings;
  proc_settings_t next_settings;
  proc_settings_t repair_settings;
  proc_settings_t transform_settings;

  assign frame_start = tick && tick_info.chirp == '0;

  always_ff @(posedge clk_proc or posedge control_reset)
    if (control_reset) begin
      repair_settings <= PROC_SETTINGS_RESET;
      transform_settings <= PROC_SETTINGS_RESET;
    end else if (tick) begin
      repair_settings <= detect_settings;
      transform_settings <= repair_settings;
    end

  logic window_flags_valid;
  logic [15:0] window_flags;

  logic mdio_start;
  logic mdio_read;
  logic [4:0] mdio_phy_address;
  logic [4:0] mdio_register_address;
  logic [15:0] mdio_write_data;
  logic mdio_busy;
  logic [15:0] mdio_read_data;
  logic mdio_out;
  logic mdio_oe;

  logic link_up_rx;
  logic link_up;
  logic [1:0] side_flagged;
  logic [1:0] capture_reset_seen;
  logic [1:0][15:0] lost_count;
  logic [1:0][15:0] misaligned_count;
  logic [15:0] handover_count;
  logic [31:0] capture_status;

  logic [31:0] frames_dropped_proc;
  logic [31:0] packets_sent_proc;
  logic [31:0] arp_replies_proc;
  logic [31:0] rx_dropped_proc;
  logic [31:0] packets_discarded_proc;
  logic [31:0] rx_fcs_errors_proc;
  logic [3:0] buffer_state_proc;
  logic [1:0] fft_overrun;
  logic [31:0] chirps_processed;
  logic [31:0] spans_repaired;
  logic [31:0] spans_zero_filled;
  logic [31:0] deadline_hits;

  spi_registers u_registers (
    .clk                     (clk_proc),
    .reset                   (control_reset),
    .spi_sck                 (spi_sck),
    .spi_mosi                (spi_mosi),
    .spi_cs_n                (spi_cs_n),
    .spi_miso                (spi_miso),
    .frame_start             (frame_start),
    .proc_settings           (detect_settings),
    .next_settings           (next_settings),
    .proc_sequencer          (proc_sequencer),
    .adc_left_clk            (adc_left_clk),
    .adc_left_reset          (adc_left_reset),
    .adc_left_settings       (adc_left_settings),
    .adc_left_settings_valid (adc_left_settings_valid),
    .adc_right_clk           (adc_right_clk),
    .adc_right_reset         (adc_right_reset),
    .adc_right_settings      (adc_right_settings),
    .adc_right_settings_valid(adc_right_settings_valid),
    .tx_clk                  (clk_tx),
    .tx_reset                (tx_reset),
    .tx_settings             (tx_settings),
    .tx_settings_valid       (tx_settings_valid),
    .rx_clk                  (rgmii_rxc),
    .rx_reset                (rx_reset),
    .rx_settings             (rx_settings),
    .rx_settings_valid       (rx_settings_valid),
    .pll_locked              ({pll_b_lock, pll_a_lock}),
    .link_up                 (link_up),
    .side_status             (tick_info.side_status[2:0]),
    .capture_status          (capture_status),
    .buffer_state            (buffer_state_proc),
    .frames_dropped          (frames_dropped_proc),
    .packets_sent            (packets_sent_proc),
    .arp_replies             (arp_replies_proc),
    .rx_dropped              (rx_dropped_proc),
    .chirps_processed        (chirps_processed),
    .spans_repaired          (spans_repaired),
    .spans_zero_filled       (spans_zero_filled),
    .deadline_hits           (deadline_hits),
    .left_loss_events        ({16'd0, lost_count[0]}),
    .right_loss_events       ({16'd0, lost_count[1]}),
    .left_misaligned_events  (misaligned_count[0]),
    .right_misaligned_events (misaligned_count[1]),
    .handovers               (handover_count),
    .fft_overrun             (fft_overrun),
    .packets_discarded       (packets_discarded_proc),
    .rx_fcs_errors           (rx_fcs_errors_proc),
    .mdio_start              (mdio_start),
    .mdio_read               (mdio_read),
    .mdio_phy_address        (mdio_phy_address),
    .mdio_register_address   (mdio_register_address),
    .mdio_write_data         (mdio_write_data),
    .mdio_busy               (mdio_busy),
    .mdio_read_data          (mdio_read_data),
    .phy_int_n               (phy_int_n),
    .phy_reset_n             (phy_reset_n),
    .mcu_irq                 (mcu_irq),
    .led                     (led),
    .reboot_n                (reboot_n),
    .flash_cs_n              (flash_cs_n),
    .flash_mosi              (flash_mosi),
    .flash_miso              (flash_miso)
  );

  mdio_master u_mdio (
    .clk             (clk_proc),
    .reset           (control_reset),
    .start           (mdio_start),
    .read            (mdio_read),
    .phy_address     (mdio_phy_address),
    .register_address(mdio_register_address),
    .write_data      (mdio_write_data),
    .busy            (mdio_busy),
    .read_data       (mdio_read_data),
    .mdc             (phy_mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (phy_mdio)
  );

  assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

  // capture sides
  logic [1:0]        word_valid;
  logic [1:0]        word_ready;
  logic [1:0][15:0]  word_count;
  logic [1:0][63:0]  word_samples;
  logic [1:0][9:0]   word_position;
  logic [1:0][9:0]   word_chirp;
  logic [1:0]        word_window;
  logic [1:0]        word_active;
  logic [1:0]        word_last_chirp;
  logic [1:0]        word_timebase;
  logic [1:0]        word_bit_shift;
  logic [1:0]        clock_alive;
  logic [1:0]        pattern_locked;
  logic [1:0]        side_reset;
  logic [1:0]        master_select;
  logic [1:0]        load_valid;
  logic [1:0]        load_ready;
  logic [15:0]       load_count;
  logic [9:0]        load_position;
  logic [9:0]        load_chirp;
  logic [1:0]        side_trigger;
  logic [1:0]        side_frame_pulse;

  adc_capture #(.SIDE(0)) u_capture_left (
    .adc_dco_p      (adc_left_dco_p),
    .adc_fco_p      (adc_left_fco_p),
    .adc_data_p     (adc_left_data_p),
    .adc_clk        (adc_left_clk),
    .adc_reset      (adc_left_reset),
    .frame_config   (adc_left_settings.active_chirps),
    .first_sample   (adc_left_settings.first_sample),
    .frame_period   (adc_left_settings.frame_period),
    .sequencer_valid(adc_left_settings_valid),
    .capture_delay  (adc_left_settings.delay_taps),
    .delay_valid    (adc_left_settings_valid && adc_left_settings.manual_delay),
    .chirp_trigger  (side_trigger[0]),
    .frame_pulse    (side_frame_pulse[0]),
    .clk_proc       (clk_proc),
    .proc_reset     (capture_left_proc_reset),
    .retrain        (side_reset[0]),
    .master         (master_select[0]),
    .load_valid     (load_valid[0]),
    .load_ready     (load_ready[0]),
    .load_count     (load_count),
    .load_position  (load_position),
    .load_chirp     (load_chirp),
    .word_valid     (word_valid[0]),
    .word_ready     (word_ready[0]),
    .word_count     (word_count[0]),
    .word_samples   (word_samples[0]),
    .word_position  (word_position[0]),
    .word_chirp     (word_chirp[0]),
    .word_window    (word_window[0]),
    .word_active    (word_active[0]),
    .word_last_chirp(word_last_chirp[0]),
    .word_timebase  (word_timebase[0]),
    .word_bit_shift (word_bit_shift[0]),
    .clock_alive    (clock_alive[0]),
    .pattern_locked (pattern_locked[0])
  );

  adc_capture #(.SIDE(1)) u_capture_right (
    .adc_dco_p      (adc_right_dco_p),
    .adc_fco_p      (adc_right_fco_p),
    .adc_data_p     (adc_right_data_p),
    .adc_clk        (adc_right_clk),
    .adc_reset      (adc_right_reset),
    .frame_config   (adc_right_settings.active_chirps),
    .first_sample   (adc_right_settings.first_sample),
    .frame_period   (adc_right_settings.frame_period),
    .sequencer_valid(adc_right_settings_valid),
    .capture_delay  (adc_right_settings.delay_taps),
    .delay_valid    (adc_right_settings_valid && adc_right_settings.manual_delay),
    .chirp_trigger  (side_trigger[1]),
    .frame_pulse    (side_frame_pulse[1]),
    .clk_proc       (clk_proc),
    .proc_reset     (capture_right_proc_reset),
    .retrain        (side_reset[1]),
    .master         (master_select[1]),
    .load_valid     (load_valid[1]),
    .load_ready     (load_ready[1]),
    .load_count     (load_count),
    .load_position  (load_position),
    .load_chirp     (load_chirp),
    .word_valid     (word_valid[1]),
    .word_ready     (word_ready[1]),
    .word_count     (word_count[1]),
    .word_samples   (word_samples[1]),
    .word_position  (word_position[1]),
    .word_chirp     (word_chirp[1]),
    .word_window    (word_window[1]),
    .word_active    (word_active[1]),
    .word_last_chirp(word_last_chirp[1]),
    .word_timebase  (word_timebase[1]),
    .word_bit_shift (word_bit_shift[1]),
    .clock_alive    (clock_alive[1]),
    .pattern_locked (pattern_locked[1])
  );

  // trigger and frame pulse pins
  // Each side drives its own pin flops, gated by its sequencer copy. proc clears them when the
  // side is no longer master or a pulse outlasts 20 samples, because a side whose clock or
  // pattern is lost makes no samples to end its pulse.
  logic [1:0] trigger_pin;
  logic [1:0] frame_pin;

  trigger_guard u_trigger_left (
    .adc_clk      (adc_left_clk),
    .trigger_in   (side_trigger[0]),
    .frame_in     (side_frame_pulse[0]),
    .acquire      (adc_left_settings.acquire),
    .chirp_trigger(trigger_pin[0]),
    .frame_pulse  (frame_pin[0]),
    .clk_proc     (clk_proc),
    .proc_reset   (capture_left_proc_reset),
    .master       (master_select[0])
  );

  trigger_guard u_trigger_right (
    .adc_clk      (adc_right_clk),
    .trigger_in   (side_trigger[1]),
    .frame_in     (side_frame_pulse[1]),
    .acquire      (adc_right_settings.acquire),
    .chirp_trigger(trigger_pin[1]),
    .frame_pulse  (frame_pin[1]),
    .clk_proc     (clk_proc),
    .proc_reset   (capture_right_proc_reset),
    .master       (master_select[1])
  );

  assign chirp_trigger = trigger_pin != 2'b00;
  assign frame_pulse = frame_pin != 2'b00;

  // aligner
  logic sample_valid;
  logic sample_first;
  logic [15:0] sample_data [CHANNELS];

  chirp_aligner u_aligner (
    .clk               (clk_proc),
    .reset             (aligner_reset),
    .frame_config      (proc_sequencer.active_chirps),
    .first_sample      (proc_sequencer.first_sample),
    .frame_period      (proc_sequencer.frame_period),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_count        (word_count),
    .word_samples      (word_samples),
    .word_position     (word_position),
    .word_chirp        (word_chirp),
    .word_window       (word_window),
    .word_active       (word_active),
    .word_last_chirp   (word_last_chirp),
    .word_timebase     (word_timebase),
    .word_bit_shift    (word_bit_shift),
    .clock_alive       (clock_alive),
    .pattern_locked    (pattern_locked),
    .side_reset        (side_reset),
    .master_select     (master_select),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_count        (load_count),
    .load_position     (load_position),
    .load_chirp        (load_chirp),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .sample_data       (sample_data),
    .tick              (tick),
    .tick_info         (tick_info),
    .window_flags_valid(window_flags_valid),
    .window_flags      (window_flags),
    .side_flagged      (side_flagged),
    .capture_reset_seen(capture_reset_seen),
    .lost_count        (lost_count),
    .misaligned_count  (misaligned_count),
    .handover_count    (handover_count),
    .capture_status    (capture_status)
  );

  // detectors and repair engines
  logic [8:0] read_address [2];
  logic signed [15:0] read_data [CHANNELS];
  chirp_status_t chirp_status [CHANNELS];

  logic channel_tick [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    // Each channel registers its own copy of the aligner stream, kept so that synthesis does not
    // merge the eight copies back into one net across the die. Every unit sees it one cycle later.
    logic local_tick;
    logic local_valid;
    logic local_first;
    logic local_window_valid;
    tick_info_t local_tick_info;
    logic [15:0] local_data;
    logic [15:0] local_window_flags;

    (* keep *) logic detector_reset;
    (* keep *) logic engine_reset;

    always_ff @(posedge clk_proc) begin
      detector_reset <= proc_reset;
      engine_reset <= proc_reset;
    end

    // Each detector and engine takes its own copy of its settings, loaded exactly like
    // detect_settings and repair_settings, so that the clamps of the settings are built from local
    // registers. With one shared register, synthesis merged the clamp logic of all eight units and
    // the result crossed the die.
    proc_settings_t channel_detect_settings;
    proc_settings_t channel_repair_settings;

    (* keep *)
    always_ff @(posedge clk_proc or posedge detector_reset)
      if (detector_reset)
        channel_detect_settings <= PROC_SETTINGS_RESET;
      else if (frame_start)
        channel_detect_settings <= next_settings;

    (* keep *)
    always_ff @(posedge clk_proc or posedge engine_reset)
      if (engine_reset)
        channel_repair_settings <= PROC_SETTINGS_RESET;
      else if (tick)
        channel_repair_settings <= detect_settings;

    (* keep *)
    always_ff @(posedge clk_proc or posedge detector_reset) begin
      if (detector_reset) begin
        local_tick <= 1'b0;
        local_valid <= 1'b0;
        local_first <= 1'b0;
        local_window_valid <= 1'b0;
      end else begin
        local_tick <= tick;
        local_valid <= sample_valid;
        local_first <= sample_first;
        local_window_valid <= window_flags_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk_proc) begin
      local_tick_info <= tick_info;
      local_data <= sample_data[channel];
      local_window_flags <= window_flags;
    end

    assign channel_tick[channel] = local_tick;

    logic clean_valid;
    logic clean_first;
    logic signed [15:0] clean_data;
    logic span_valid;
    span_list_t span_list;
    tick_info_t span_tick;

    burst_detector u_detector (
      .clk               (clk_proc),
      .reset             (detector_reset),
      .settings          (channel_detect_settings),
      .side_flagged      (side_flagged[channel / 4]),
      .capture_reset_seen(capture_reset_seen[channel / 4]),
      .tick              (local_tick),
      .tick_info         (local_tick_info),
      .sample_valid      (local_valid),
      .sample_first      (local_first),
      .sample_data       (local_data),
      .window_flags_valid(local_window_valid),
      .window_flags      (local_window_flags),
      .clean_valid       (clean_valid),
      .clean_first       (clean_first),
      .clean_data        (clean_data),
      .span_valid        (span_valid),
      .span_list         (span_list),
      .span_tick         (span_tick)
    );

    burg_repair_engine u_engine (
      .clk         (clk_proc),
      .reset       (engine_reset),
      .settings    (channel_repair_settings),
      .tick        (local_tick),
      .clean_valid (clean_valid),
      .clean_first (clean_first),
      .clean_data  (clean_data),
      .span_valid  (span_valid),
      .span_list   (span_list),
      .span_tick   (span_tick),
      .read_address(read_address[channel / 4]),
      .read_data   (read_data[channel]),
      .chirp_status(chirp_status[channel])
    );
  end

  // transforms and the crossing to mem
  logic [35:0] row_word [2];
  logic row_write [2];
  logic row_full [2];
  logic [35:0] mem_row_word [2];
  logic mem_row_valid [2];
  logic mem_row_read [2];
  logic [1:0] unit_resets;

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic signed [15:0] unit_data [4];
    chirp_status_t unit_status [4];
    logic write_ready;

    for (genvar index = 0; index < 4; index++) begin : g_lane
      assign unit_data[index] = read_data[4 * unit + index];
      assign unit_status[index] = chirp_status[4 * unit + index];
    end

    logic unit_tick;

    (* keep *) logic unit_reset;

    always_ff @(posedge clk_proc) unit_reset <= proc_reset;

    assign unit_resets[unit] = unit_reset;

    (* keep *)
    always_ff @(posedge clk_proc or posedge unit_reset) begin
      if (unit_reset) unit_tick <= 1'b0;
      else unit_tick <= tick;
    end

    range_fft_unit #(.UNIT(unit)) u_fft (
      .clk         (clk_proc),
      .reset       (unit_reset),
      .settings    (transform_settings),
      .tick        (unit_tick),
      .read_address(read_address[unit]),
      .read_data   (unit_data),
      .chirp_status(unit_status),
      .row_word    (row_word[unit]),
      .row_write   (row_write[unit]),
      .row_full    (row_full[unit]),
      .overrun     (fft_overrun[unit])
    );

    cdc_async_fifo #(.WIDTH(36), .ADDRESS_BITS(9)) u_row_fifo (
      .write_clk  (clk_proc),
      .write_reset(unit_reset),
      .write_valid(row_write[unit]),
      .write_ready(write_ready),
      .write_stopped(),
      .write_full (),
      .write_data (row_word[unit]),
      .write_count(),
      .read_clk   (clk_mem),
      .read_reset (mem_reset),
      .read_valid (mem_row_valid[unit]),
      .read_ready (mem_row_read[unit]),
      .read_empty (),
      .read_data  (mem_row_word[unit]),
      .read_count ()
    );

    assign row_full[unit] = !write_ready;
  end

  // proc resets of the row crossings as seen in mem
  logic [1:0] mem_unit_resets;
  logic row_source_reset [2];

  cdc_bit_sync #(.WIDTH(2)) u_unit_reset_sync (
    .clk     (clk_mem),
    .reset   (mem_reset),
    .data_in (unit_resets),
    .data_out(mem_unit_resets)
  );

  assign row_source_reset[0] = mem_unit_resets[0];
  assign row_source_reset[1] = mem_unit_resets[1];

  // frame buffer
  logic [35:0] packet_word;
  logic packet_write;
  logic packet_ready;
  logic packet_peer_reset;
  logic [15:0] frames_dropped;

  // frame ends
  // The writer closes a frame on the rows of its last active chirp. The capture decides which
  // chirps are active at its own frame start, so the last one is taken from the ticks: the
  // first idle tick of a frame, or an active tick of a newer frame, ends the frame before.
  logic [1:0][24:0] frame_ends;
  logic [15:0] active_frame;
  logic [7:0] active_chirp;
  logic active_open;

  always_ff @(posedge clk_proc or posedge control_reset)
    if (control_reset) begin
      frame_ends <= '0;
      active_frame <= '0;
      active_chirp <= '0;
      active_open <= 1'b0;
    end else if (tick) begin
      if (active_open && (!tick_info.active || tick_info.frame != active_frame))
        frame_ends <= {frame_ends[0], 1'b1, active_frame, active_chirp};
      active_open <= tick_info.active;
      if (tick_info.active) begin
        active_frame <= tick_info.frame;
        active_chirp <= tick_info.chirp[7:0];
      end
    end

  logic [1:0][24:0] mem_frame_ends;
  logic ended_valid [2];
  logic [15:0] ended_frame [2];
  logic [7:0] ended_chirp [2];
  logic mem_copy_valid;
  logic [3:0] buffer_state;
  logic mem_stream;

  // stream enable registered in tx
  // The synchronizer must sample a single flop. The AND of the copy's value and valid bits could
  // glitch when both change in one tx cycle, as they do at the first copy after a reset.
  logic tx_stream;

  always_ff @(posedge clk_tx or posedge tx_reset)
    if (tx_reset) tx_stream <= 1'b0;
    else tx_stream <= tx_settings.stream && tx_settings_valid;

  cdc_bit_sync u_stream_sync (
    .clk     (clk_mem),
    .reset   (mem_reset),
    .data_in (tx_stream),
    .data_out(mem_stream)
  );

  cdc_register_copy #(.WIDTH(50)) u_mem_frame_ends (
    .source_clk       (clk_proc),
    .source_reset     (control_reset),
    .source_value     (frame_ends),
    .source_pending   (),
    .destination_clk  (clk_mem),
    .destination_reset(mem_reset),
    .copy_valid       (mem_copy_valid),
    .copy_update      (),
    .copy_value       (mem_frame_ends)
  );

  for (genvar e = 0; e < 2; e++) begin : g_ended
    assign {ended_valid[e], ended_frame[e], ended_chirp[e]} = mem_frame_ends[e];
  end

  frame_buffer u_frame_buffer (
    .clk           (clk_mem),
    .reset         (mem_reset),
    .clk_sdram     (clk_sdram),
    .stream_enable (mem_copy_valid && mem_stream),
    .ended_valid   (ended_valid),
    .ended_frame   (ended_frame),
    .ended_chirp   (ended_chirp),
    .row_word      (mem_row_word),
    .row_valid     (mem_row_valid),
    .row_read      (mem_row_read),
    .row_source_reset(row_source_reset),
    .packet_word   (packet_word),
    .packet_write  (packet_write),
    .packet_ready  (packet_ready),
    .packet_peer_reset(packet_peer_reset),
    .frames_dropped(frames_dropped),
    .buffer_state  (buffer_state),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_addr    (sdram_addr),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

  // streamer
  logic [31:0] packets_sent;
  logic [31:0] arp_replies;
  logic [31:0] packets_discarded;
  logic [31:0] rx_dropped;
  logic [31:0] rx_fcs_errors;

  udp_streamer u_streamer (
    .mem_clk          (clk_mem),
    .mem_reset        (mem_reset),
    .mem_valid        (packet_write),
    .mem_ready        (packet_ready),
    .mem_data         (packet_word),
    .mem_peer_reset   (packet_peer_reset),
    .tx_clk           (clk_tx),
    .tx_clk90         (clk_tx90),
    .tx_reset         (tx_reset),
    .tx_copy_valid    (tx_settings_valid),
    .stream_enable    (tx_settings.stream),
    .dest_mac         (tx_settings.destination_mac),
    .source_mac       (tx_settings.source_mac),
    .dest_ip          (tx_settings.destination_ip),
    .source_ip        (tx_settings.source_ip),
    .source_port      (tx_settings.source_port),
    .dest_port        (tx_settings.destination_port),
    .packet_interval  (tx_settings.packet_interval),
    .packets_sent     (packets_sent),
    .arp_replies      (arp_replies),
    .packets_discarded(packets_discarded),
    .rgmii_txc        (rgmii_txc),
    .rgmii_tx_ctl     (rgmii_tx_ctl),
    .rgmii_txd        (rgmii_txd),
    .rx_clk           (rgmii_rxc),
    .rx_reset         (rx_reset),
    .rx_copy_valid    (rx_settings_valid),
    .rx_source_mac    (rx_settings.source_mac),
    .rx_source_ip     (rx_settings.source_ip),
    .rx_dropped       (rx_dropped),
    .rx_fcs_errors    (rx_fcs_errors),
    .link_up          (link_up_rx),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .rgmii_rxd        (rgmii_rxd)
  );

  // status and counters into proc
  cdc_bit_sync u_link_sync (.clk(clk_proc), .reset(control_reset), .data_in(link_up_rx), .data_out(link_up));

  cdc_counter u_frames_dropped_sync (
    .source_clk(clk_mem), .source_reset(mem_reset), .source_value({16'd0, frames_dropped}),
    .destination_clk(clk_proc), .destination_reset(control_reset), .destination_value(frames_dropped_proc));
  cdc_counter u_packets_sent_sync (
    .source_clk(clk_tx), .source_reset(tx_reset), .source_value(packets_sent),
    .destination_clk(clk_proc), .destination_reset(control_reset), .destination_value(packets_sent_proc));
  cdc_counter u_arp_replies_sync (
    .source_clk(clk_tx), .source_reset(tx_reset), .source_value(arp_replies),
    .destination_clk(clk_proc), .destination_reset(control_reset), .destination_value(arp_replies_proc));
  cdc_counter u_rx_dropped_sync (
    .source_clk(rgmii_rxc), .source_reset(rx_reset), .source_value(rx_dropped),
    .destination_clk(clk_proc), .destination_reset(control_reset), .destination_value(rx_dropped_proc));
  cdc_counter u_packets_discarded_sync (
    .source_clk(clk_tx), .source_reset(tx_reset), .source_value(packets_discarded),
    .destination_clk(clk_proc), .destination_reset(control_reset), .destination_value(packets_discarded_proc));
  cdc_counter u_rx_fcs_errors_sync (
    .source_clk(rgmii_rxc), .source_reset(rx_reset), .source_value(rx_fcs_errors),
    .destination_clk(clk_proc), .destination_reset(control_reset), .destination_value(rx_fcs_errors_proc));

  // both buffer states cross as one snapshot, so the pair read is one the frame buffer held
  cdc_counter #(.WIDTH(4)) u_buffer_state_sync (
    .source_clk(clk_mem), .source_reset(mem_reset), .source_value(buffer_state),
    .destination_clk(clk_proc), .destination_reset(control_reset), .destination_value(buffer_state_proc));

  repair_counters u_repair_counters (
    .clk              (clk_proc),
    .reset            (control_reset),
    .tick             (channel_tick[0]),
    .chirp_status     (chirp_status),
    .chirps_processed (chirps_processed),
    .spans_repaired   (spans_repaired),
    .spans_zero_filled(spans_zero_filled),
    .deadline_hits    (deadline_hits)
  );

endmodule
