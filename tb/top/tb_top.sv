`timescale 1ps / 1ps

module tb_top;

  import adc_model_pkg::*;

  localparam int CHANNELS = 8;
  localparam int CHIRP_SAMPLES = 512;
  localparam int TABLE_CHIRPS = 160;
  localparam int TABLE_WORDS = TABLE_CHIRPS * CHANNELS * CHIRP_SAMPLES;
  localparam int MIRROR = 2 * CHIRP_SAMPLES;
  localparam realtime REFERENCE_PERIOD_PS = 40000.0;

  // run settings
  string directory;
  real reference_ppm = 0.0;
  longint limit_us = 5000;
  int lead = 54;
  int table_chirps = 1;

  // testbench checks
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("%0t pass %s", $realtime, name);
    end else begin
      failed++;
      $display("%0t FAIL %s", $realtime, name);
    end
  endfunction

  // log files
  int samples_log;
  int ticks_log;
  int pins_log;
  int packets_log;
  int events_log;

  // scene samples
  // Row n holds sample n of all eight channels. A row is made when either ADC first asks
  // for it, then kept, so both sides see the same values at their own times. The chirp
  // table entry for trigger j starts `lead` samples after the trigger and is mirrored at
  // its edges so the stream stays continuous outside the windows.
  logic [15:0] scene [TABLE_WORDS];

  class scene_source extends adc_source;
    longint bases[$];
    logic [127:0] rows[longint];
    longint newest = -1000;

    function void add_trigger(longint encode_index);
      bases.push_back(encode_index + longint'(lead));
    endfunction

    function void make_row(longint index);
      int owner;
      int chirp;
      longint base;
      longint position;
      int offset;
      logic [127:0] row;

      owner = bases.size() - 1;
      base = (owner >= 0) ? bases[owner] : 0;
      chirp = (owner >= 0) ? owner % table_chirps : 0;
      position = (index - base) % longint'(MIRROR);
      if (position < 0) position += longint'(MIRROR);
      offset = (position < longint'(CHIRP_SAMPLES)) ? int'(position) : MIRROR - 1 - int'(position);
      for (int channel = 0; channel < CHANNELS; channel++)
        row[16*channel +: 16] = scene[(chirp * CHANNELS + channel) * CHIRP_SAMPLES + offset];
      rows[index] = row;
      $fwrite(samples_log, "%0d %0d %0d", index, owner, offset);
      for (int channel = 0; channel < CHANNELS; channel++)
        $fwrite(samples_log, " %04h", row[16*channel +: 16]);
      $fwrite(samples_log, "\n");
      if (index > newest) newest = index;
      if (rows.size() > 16384) begin
        longint oldest;
        void'(rows.first(oldest));
        while (oldest < newest - 8192) begin
          rows.delete(oldest);
          void'(rows.first(oldest));
        end
      end
    endfunction

    virtual function logic [15:0] value(int channel, longint index);
      if (!rows.exists(index)) make_row(index);
      return rows[index][16*channel +: 16];
    endfunction
  endclass

  scene_source source;

  // board
  logic clk_ref_25 = 1'b0;
  logic board_reset_n = 1'b0;

  // edges are placed on an accumulated real time, so the offset survives the 1 ps resolution
  initial begin
    realtime edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += REFERENCE_PERIOD_PS / 2.0 / (1.0 + reference_ppm * 1.0e-6);
      #(edge_time - $realtime);
      clk_ref_25 = !clk_ref_25;
    end
  end

  // adcs
  logic adc_left_dco_p;
  logic adc_left_fco_p;
  logic [3:0] adc_left_data_p;
  logic adc_right_dco_p;
  logic adc_right_fco_p;
  logic [3:0] adc_right_data_p;

  adc_model #(.FIRST_CHANNEL(0)) adc_left (
    .dco_p (adc_left_dco_p),
    .fco_p (adc_left_fco_p),
    .data_p(adc_left_data_p)
  );

  adc_model #(.FIRST_CHANNEL(4)) adc_right (
    .dco_p (adc_right_dco_p),
    .fco_p (adc_right_fco_p),
    .data_p(adc_right_data_p)
  );

  // sdram
  wire sdram_clk;
  wire sdram_cke;
  wire sdram_cs_n;
  wire sdram_ras_n;
  wire sdram_cas_n;
  wire sdram_we_n;
  wire [1:0] sdram_ba;
  wire [11:0] sdram_addr;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq;

  // Clock and commands reach the SDRAM after 1.5 ns of board flight and read data returns
  // after the model's own 1.5 ns, a 3 ns round trip at the short end of the assumed range.
  localparam int BOARD_FLIGHT_PS = 1500;

  wire board_clk;
  wire board_cke;
  wire board_cs_n;
  wire board_ras_n;
  wire board_cas_n;
  wire board_we_n;
  wire [1:0] board_ba;
  wire [11:0] board_addr;
  wire [3:0] board_dqm;

  assign #(BOARD_FLIGHT_PS) board_clk = sdram_clk;
  assign #(BOARD_FLIGHT_PS) {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_addr,
                             board_dqm} = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                                           sdram_addr, sdram_dqm};

  sdram_model memory (
    .clk  (board_clk),
    .cke  (board_cke),
    .cs_n (board_cs_n),
    .ras_n(board_ras_n),
    .cas_n(board_cas_n),
    .we_n (board_we_n),
    .ba   (board_ba),
    .addr (board_addr),
    .dqm  (board_dqm),
    .dq   (sdram_dq)
  );

  // phy, with the receive clock and the link status under testbench control
  wire rgmii_txc;
  wire rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  logic phy_rxc;
  logic phy_rx_ctl;
  logic [3:0] phy_rxd;
  logic rgmii_rxc;
  logic rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;
  wire phy_mdc;
  wire phy_mdio;
  logic phy_mdio_out;
  logic phy_mdio_oe;
  wire phy_reset_n;
  bit rxc_enable = 1'b1;
  bit link_down = 1'b0;

  rgmii_phy_model #(.RX_PERIOD_PS(8001)) phy (
    .rgmii_txc   (rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd   (rgmii_txd),
    .rgmii_rxc   (phy_rxc),
    .rgmii_rx_ctl(phy_rx_ctl),
    .rgmii_rxd   (phy_rxd),
    .mdc         (phy_mdc),
    .mdio        (phy_mdio),
    .mdio_out    (phy_mdio_out),
    .mdio_oe     (phy_mdio_oe)
  );

  assign rgmii_rxc = phy_rxc && rxc_enable;
  assign rgmii_rx_ctl = phy_rx_ctl;
  assign rgmii_rxd = (link_down && !phy_rx_ctl) ? 4'b1100 : phy_rxd;
  assign phy_mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;
  pullup (phy_mdio);

  // mcu
  wire spi_sck;
  wire spi_mosi;
  wire spi_cs_n;
  wire spi_miso;
  wire mcu_irq;

  spi_master spi (
    .spi_sck (spi_sck),
    .spi_mosi(spi_mosi),
    .spi_cs_n(spi_cs_n),
    .spi_miso(spi_miso)
  );

  // board outputs
  wire chirp_trigger;
  wire frame_pulse;
  wire reboot_n;
  wire flash_cs_n;
  wire flash_mosi;
  logic flash_miso = 1'b1;
  wire [3:0] led;

  shelter_rim_top dut (
    .clk_ref_25      (clk_ref_25),
    .board_reset_n   (board_reset_n),
    .adc_left_dco_p  (adc_left_dco_p),
    .adc_left_fco_p  (adc_left_fco_p),
    .adc_left_data_p (adc_left_data_p),
    .adc_right_dco_p (adc_right_dco_p),
    .adc_right_fco_p (adc_right_fco_p),
    .adc_right_data_p(adc_right_data_p),
    .sdram_clk       (sdram_clk),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_addr      (sdram_addr),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .phy_mdc         (phy_mdc),
    .phy_mdio        (phy_mdio),
    .phy_reset_n     (phy_reset_n),
    .phy_int_n       (1'b1),
    .spi_sck         (spi_sck),
    .spi_mosi        (spi_mosi),
    .spi_cs_n        (spi_cs_n),
    .spi_miso        (spi_miso),
    .mcu_irq         (mcu_irq),
    .chirp_trigger   (chirp_trigger),
    .frame_pulse     (frame_pulse),
    .reboot_n        (reboot_n),
    .flash_cs_n      (flash_cs_n),
    .flash_mosi      (flash_mosi),
    .flash_miso      (flash_miso),
    .led             (led)
  );

  `include "probes.svh"

  // configuration flash
  // The clock leaves through USRMCLK 3 to 10 ns after its register, MOSI and CS_N 5 to 9 ns, and MISO
  // reaches the input register 2 to 4 ns after the flash drives it. The released clock pin is taken
  // as low at the flash.
  localparam logic [23:0] FLASH_ID = 24'hEF_4018;

  wire flash_clock_pin;
  logic flash_clock;
  logic board_flash_clock = 1'b0;
  logic board_flash_mosi = 1'b0;
  logic board_flash_cs_n = 1'b1;
  logic model_flash_miso;

  assign flash_clock_pin = `PROBE_FLASH_CLOCK;
  assign flash_clock = flash_clock_pin === 1'b1;

  always @(flash_clock) board_flash_clock <= #(3000 + $urandom_range(7000)) flash_clock;
  always @(flash_mosi) board_flash_mosi <= #(5000 + $urandom_range(4000)) flash_mosi;
  always @(flash_cs_n) board_flash_cs_n <= #(5000 + $urandom_range(4000)) flash_cs_n;
  always @(model_flash_miso) flash_miso <= #(2000 + $urandom_range(2000)) model_flash_miso;

  spi_flash_model #(.JEDEC_ID(FLASH_ID)) config_flash (
    .spi_sck (board_flash_clock),
    .spi_cs_n(board_flash_cs_n),
    .spi_mosi(board_flash_mosi),
    .spi_miso(model_flash_miso)
  );

  int flash_clock_edges = 0;
  int flash_transfers = 0;
  int transfer_first_edge = 0;

  always @(posedge flash_clock) flash_clock_edges++;

  always @(posedge `PROBE_FLASH_BUSY) begin
    flash_transfers++;
    transfer_first_edge = flash_clock_edges;
  end

  // engine reads
  // A read presented in an engine's tick cycle returns, two cycles later, a sample at the repair
  // side's address, because the chirp buffers change roles at the tick edge. The FFT unit reads lanes
  // 0 and 1 at counts 0 to 511 of a chirp and lanes 2 and 3 at counts 512 to 1023.
  int engine_ticks = 0;
  int ticks_in_reads = 0;
  longint fft_reads = 0;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_read_cycle
    always @(posedge `PROBE_PROC_CLOCK) begin
      if (`PROBE_FFT_BUSY(channel / 4) && `PROBE_FFT_COUNT(channel / 4) < 11'd1024
          && `PROBE_FFT_COUNT(channel / 4) / 512 == 11'(channel % 4 / 2)) begin
        fft_reads++;
        if (`PROBE_ENGINE_TICK(channel)) begin
          ticks_in_reads++;
          if (ticks_in_reads <= 10)
            $display("%0t FAIL channel %0d: FFT unit %0d reads at count %0d in an engine tick cycle", $realtime,
                     channel, channel / 4, `PROBE_FFT_COUNT(channel / 4));
        end
      end
      if (`PROBE_ENGINE_TICK(channel))
        engine_ticks++;
    end
  end

  function automatic longint encode_now();
    return adc_left.encode_index;
  endfunction

  function automatic string tag_time();
    return $sformatf("%0d %0d", longint'($realtime), encode_now());
  endfunction

  // pins and resets
  int trigger_count;
  int frame_count;
  bit reboot_seen;
  bit irq_seen;

  initial begin
    trigger_count = 0;
    forever begin
      @(posedge chirp_trigger);
      source.add_trigger(encode_now());
      trigger_count++;
      $fwrite(pins_log, "trigger %s\n", tag_time());
    end
  end

  initial begin
    frame_count = 0;
    forever begin
      @(posedge frame_pulse);
      frame_count++;
      $fwrite(pins_log, "frame %s\n", tag_time());
    end
  end

  // falling edges, for the pulse widths
  always @(negedge chirp_trigger) $fwrite(pins_log, "trigger_fall %s\n", tag_time());
  always @(negedge frame_pulse) $fwrite(pins_log, "frame_fall %s\n", tag_time());

  // board outputs that must stay quiet: no reboot, no interrupt while none is enabled
  initial begin
    reboot_seen = 1'b0;
    irq_seen = 1'b0;
    @(posedge board_reset_n);
    #20_000_000;
    fork
      forever @(negedge reboot_n) reboot_seen = 1'b1;
      forever @(posedge mcu_irq) irq_seen = 1'b1;
    join_none
  end

  function automatic bit domain_reset(string domain);
    case (domain)
      "proc": return `PROBE_RESET_PROC;
      "mem": return `PROBE_RESET_MEM;
      "tx": return `PROBE_RESET_TX;
      "rx": return `PROBE_RESET_RX;
      "adc_left": return `PROBE_RESET_ADC_LEFT;
      "adc_right": return `PROBE_RESET_ADC_RIGHT;
      default: begin
        $display("unknown domain %s", domain);
        return 1'b0;
      end
    endcase
  endfunction

  always @(`PROBE_RESET_PROC) $fwrite(events_log, "reset %s proc %0d\n", tag_time(), `PROBE_RESET_PROC);
  always @(`PROBE_RESET_MEM) $fwrite(events_log, "reset %s mem %0d\n", tag_time(), `PROBE_RESET_MEM);
  always @(`PROBE_RESET_TX) $fwrite(events_log, "reset %s tx %0d\n", tag_time(), `PROBE_RESET_TX);
  always @(`PROBE_RESET_RX) $fwrite(events_log, "reset %s rx %0d\n", tag_time(), `PROBE_RESET_RX);
  always @(`PROBE_RESET_ADC_LEFT)
    $fwrite(events_log, "reset %s adc_left %0d\n", tag_time(), `PROBE_RESET_ADC_LEFT);
  always @(`PROBE_RESET_ADC_RIGHT)
    $fwrite(events_log, "reset %s adc_right %0d\n", tag_time(), `PROBE_RESET_ADC_RIGHT);

  // ticks, with the encode state of the left adc for the latency figure
  always @(posedge `PROBE_PROC_CLOCK)
    if (`PROBE_TICK)
      $fwrite(ticks_log, "tick %s %0d %0d %0d %0d %0d %0d %0d %0.4f\n", tag_time(),
              `PROBE_TICK_INFO.active, `PROBE_TICK_INFO.frame, `PROBE_TICK_INFO.chirp,
              `PROBE_TICK_INFO.sample_index, `PROBE_TICK_INFO.side_status, `PROBE_TICK_INFO.flags,
              longint'(adc_left.encode_time), adc_left.ppm_now);

  // chirps that an FFT unit dropped for want of an output bank, which the canceller's reference rule needs
  int tick_count;
  initial tick_count = 0;
  always @(posedge `PROBE_PROC_CLOCK) if (`PROBE_TICK) tick_count <= tick_count + 1;
  for (genvar unit = 0; unit < 2; unit++) begin : g_overrun_log
    always @(posedge `PROBE_PROC_CLOCK)
      if (`PROBE_FFT_OVERRUN(unit)) $fwrite(events_log, "overrun %s %0d\n", tag_time(), unit);
  end

  // register writes in the cycle the register file takes them, which orders them against the ticks
  always @(posedge `PROBE_PROC_CLOCK)
    if (`PROBE_REGISTER_WRITE)
      $fwrite(events_log, "register %s %0d %0d\n", tag_time(), `PROBE_REGISTER_ADDRESS, `PROBE_REGISTER_DATA);

  // received packets, the layouts are those of the phy model's queues
  typedef struct packed {
    logic [47:0] dest_mac;
    logic [47:0] source_mac;
    logic [15:0] identification;
    logic [31:0] source_ip;
    logic [31:0] dest_ip;
    logic [15:0] source_port;
    logic [15:0] dest_port;
  } udp_header_t;

  typedef struct packed {
    logic [47:0] dest_mac;
    logic [47:0] source_mac;
    logic [47:0] sender_mac;
    logic [31:0] sender_ip;
    logic [47:0] target_mac;
    logic [31:0] target_ip;
  } arp_reply_t;

  int udp_count = 0;

  task automatic drain_phy();
    while (phy.frame_start_ps.size() != 0) begin
      longint start = phy.frame_start_ps.pop_front();
      bit is_arp = phy.frame_is_arp.pop_front();
      if (is_arp) begin
        arp_reply_t reply = phy.arp_replies.pop_front();
        $fwrite(packets_log, "arp %0d %012h %012h %012h %08h %012h %08h\n", start, reply.dest_mac,
                reply.source_mac, reply.sender_mac, reply.sender_ip, reply.target_mac, reply.target_ip);
      end else begin
        udp_header_t header = phy.udp_headers.pop_front();
        logic [1056*8-1:0] payload = phy.udp_payloads.pop_front();
        $fwrite(packets_log, "udp %0d %012h %012h %08h %08h %04h %04h %04h ", start, header.dest_mac,
                header.source_mac, header.source_ip, header.dest_ip, header.source_port, header.dest_port,
                header.identification);
        for (int chunk = 0; chunk < 33; chunk++) $fwrite(packets_log, "%064h", payload[8447 - 256 * chunk -: 256]);
        $fwrite(packets_log, "\n");
        udp_count++;
      end
    end
  endtask

  initial forever begin
    #1_000_000;
    drain_phy();
  end

  // sdram bus use every microsecond, for the demand figures
  initial forever begin
    #1_000_000;
    $fwrite(events_log, "sdram %s %0d %0d %0d\n", tag_time(), memory.cycles, memory.data_cycles, memory.read_cycles);
  end

  // scenario commands
  logic [31:0] written [128];
  logic [47:0] host_mac = 48'h02_00_00_00_00_AA;
  logic [31:0] host_ip = 32'hC0A8_0101;

  function automatic logic [47:0] own_mac();
    return {written[7'h12][15:0], written[7'h13]};
  endfunction

  task automatic spi_write(logic [6:0] address, logic [31:0] data);
    spi.write(address, data);
    written[address] = data;
  endtask

  task automatic spi_read(logic [6:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic force_unlock(string pll, longint duration_us);
    $fwrite(events_log, "event %s pll_unlock %s %0d\n", tag_time(), pll, duration_us);
    if (pll == "A") `PROBE_FORCE_PLL_A;
    else `PROBE_FORCE_PLL_B;
    #(duration_us * 1_000_000);
    if (pll == "A") `PROBE_RELEASE_PLL_A;
    else `PROBE_RELEASE_PLL_B;
    $fwrite(events_log, "event %s pll_relock %s\n", tag_time(), pll);
  endtask

  task automatic stop_rxc(longint duration_us);
    $fwrite(events_log, "event %s rxc_stop %0d\n", tag_time(), duration_us);
    rxc_enable = 1'b0;
    #(duration_us * 1_000_000);
    rxc_enable = 1'b1;
    $fwrite(events_log, "event %s rxc_start\n", tag_time());
  endtask

  // A reset of mem alone cannot be raised at the pins, because mem and tx share PLL B, so the
  // input of its reset synchronizer is forced. With in_packet set the reset waits until a packet
  // is half-way across to tx, which then holds a partial packet. A reset longer than the refresh
  // interval leaves out refreshes, which the SDRAM model counts as violations once per interval.
  // Those are counted apart, up to one per interval of the reset and two more, because the
  // controller initializes the SDRAM again after the reset.
  int unsigned skipped_refreshes = 0;

  task automatic reset_mem(longint duration_us, bit in_packet);
    int unsigned earlier;
    int unsigned seen;
    int unsigned allowed;
    if (in_packet) begin
      @(posedge `PROBE_MEM_CLOCK iff `PROBE_PACKET_MOVE);
      repeat (64) @(posedge `PROBE_MEM_CLOCK);
    end
    earlier = memory.violations;
    $fwrite(events_log, "event %s mem_reset_start %0d\n", tag_time(), duration_us);
    `PROBE_FORCE_MEM_RESET;
    #(duration_us * 1_000_000);
    `PROBE_RELEASE_MEM_RESET;
    wait_level("mem", 1'b0, longint'($realtime) + 1_000_000);
    #2_000_000;
    seen = memory.violations - earlier;
    allowed = int'(real'(duration_us) * 1000.0 / memory.T_REFI) + 2;
    check(seen <= allowed, $sformatf("mem reset of %0d us left out %0d refreshes, at most %0d", duration_us, seen,
                                     allowed));
    skipped_refreshes += seen;
    $fwrite(events_log, "event %s mem_reset_end %0d\n", tag_time(), seen);
  endtask

  // polled every nanosecond, a tenth of a proc cycle, so an access follows the release at once
  task automatic wait_level(string domain, bit level, longint deadline);
    while (domain_reset(domain) != level && longint'($realtime) < deadline) #1000;
  endtask

  task automatic wait_release(string domain, longint timeout_us);
    longint deadline = longint'($realtime) + timeout_us * 1_000_000;
    wait_level(domain, 1'b1, deadline);
    check(domain_reset(domain), $sformatf("%s reset asserted", domain));
    wait_level(domain, 1'b0, deadline);
    check(!domain_reset(domain), $sformatf("%s reset released", domain));
    $fwrite(events_log, "event %s released %s\n", tag_time(), domain);
  endtask

  // A FLASH_DATA write starts a transfer, and PLL A loses lock once the flash clock has risen
  // `edges` times, so the proc reset falls inside the transfer. The flash unit's own reset is a
  // registered copy, which asserts only once clk_proc runs again.
  task automatic flash_cut(logic [31:0] data, int edges, longint duration_us);
    int transfers;
    int start;
    int cut;
    longint proc_time;
    longint unit_time;
    logic [31:0] control;
    logic [31:0] received;
    transfers = flash_transfers;
    spi_write(7'h25, data);
    wait (flash_transfers > transfers);
    start = transfer_first_edge;
    wait (flash_clock_edges - start >= edges || `PROBE_RESET_PROC);
    fork force_unlock("A", duration_us); join_none
    wait (`PROBE_RESET_PROC);
    cut = flash_clock_edges - start;
    proc_time = longint'($realtime);
    wait (`PROBE_FLASH_RESET);
    unit_time = longint'($realtime);
    #1000;
    control = `PROBE_FLASH_CONTROL;
    received = `PROBE_FLASH_DATA;
    $fwrite(events_log, "event %s flash_cut %0d %0d %0d\n", tag_time(), cut, proc_time, unit_time);
    check(cut > 0 && cut < 32 && cut % 8 != 0, $sformatf("proc reset inside a flash byte, after %0d clock edges", cut));
    check(flash_cs_n === 1'b1 && flash_clock_pin !== 1'b1,
          $sformatf("flash_cs_n %b and flash clock %b 1 ns into the flash unit's reset, %0d ns after the proc reset",
                    flash_cs_n, flash_clock_pin, (unit_time - proc_time) / 1000));
    check(control == '0 && received == '0,
          $sformatf("FLASH_CONTROL %08h and FLASH_DATA %08h in the flash unit's reset", control, received));
    wait (!`PROBE_FLASH_RESET);
    check(flash_clock_edges - start == cut && flash_cs_n === 1'b1,
          $sformatf("%0d flash clock edges from the proc reset to its release, flash_cs_n %b at its end",
                    flash_clock_edges - start - cut, flash_cs_n));
  endtask

  task automatic load_flash(string path);
    int handle;
    int address;
    int data;
    int bytes;
    handle = $fopen(path, "r");
    if (handle == 0) return;
    bytes = 0;
    while ($fscanf(handle, "%h %h", address, data) == 2) begin
      config_flash.poke(address, 8'(data));
      bytes++;
    end
    $fclose(handle);
    check(bytes > 0, $sformatf("%0d flash bytes loaded from %s", bytes, path));
  endtask

  task automatic run_commands(string path);
    int handle;
    string line;
    string opcode;
    string word;
    longint a;
    longint b;
    longint c;
    longint d;
    logic [31:0] data;
    bit finished = 1'b0;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      check(1'b0, $sformatf("command file %s opens", path));
      return;
    end
    while (!finished && $fgets(line, handle) > 0) begin
      a = 0;
      b = 0;
      c = 0;
      d = 0;
      word = "";
      opcode = "";
      // a line with fewer fields than the format makes $sscanf report end of input, so
      // the opcode is tested instead of the count
      void'($sscanf(line, "%s %d %d %d %d", opcode, a, b, c, d));
      if (opcode == "") continue;
      if (opcode == "mark" || opcode == "wait_release") void'($sscanf(line, "%s %s %d", opcode, word, a));
      $fwrite(events_log, "event %s %s", tag_time(), line);
      case (opcode)
        "mark": $display("%0t mark %s", $realtime, word);
        "wait_us": #(a * 1_000_000);
        "write": spi_write(7'(a), 32'(b));
        "read": begin
          spi_read(7'(a), data);
          check((data & 32'(c)) == (32'(b) & 32'(c)),
                $sformatf("register 0x%02h reads %08h, expected %08h", a, data, 32'(b)));
        end
        "observe": begin
          spi_read(7'(a), data);
          $fwrite(events_log, "readback %s %0d %0d\n", tag_time(), a, data);
        end
        "poll": begin
          longint deadline = longint'($realtime) + d * 1_000_000;
          do spi_read(7'(a), data);
          while ((data & 32'(b)) != 32'(c) && longint'($realtime) < deadline);
          check((data & 32'(b)) == 32'(c), $sformatf("register 0x%02h reaches %08h under mask %08h", a, c, b));
        end
        "mdio_write", "mdio_read": begin
          longint deadline;
          bit reading = (opcode == "mdio_read");
          spi_write(7'h18, {1'b1, reading, 4'd0, 5'(a), 5'(b), reading ? 16'd0 : 16'(c)});
          deadline = longint'($realtime) + 200_000_000;
          do spi_read(7'h19, data);
          while (data[31] && longint'($realtime) < deadline);
          check(!data[31], $sformatf("mdio %s of register 0x%02h completes", opcode, b));
          if (reading) check(data[15:0] == 16'(c), $sformatf("mdio register 0x%02h reads %04h, expected %04h",
                                                           b, data[15:0], 16'(c)));
        end
        "pll_unlock": fork force_unlock(a == 0 ? "A" : "B", b); join_none
        "rxc_stop": fork stop_rxc(a); join_none
        "mem_reset": reset_mem(a, b[0]);
        "wait_release": wait_release(word, a == 0 ? 400 : a);
        "dco": if (a == 0) adc_left.dco_enable = b[0]; else adc_right.dco_enable = b[0];
        "dco_drop": if (a == 0) adc_left.dropout_edges = 2 * int'(b); else adc_right.dropout_edges = 2 * int'(b);
        "slip": if (a == 0) adc_left.slip_frame(int'(b)); else adc_right.slip_frame(int'(b));
        "skew": if (a == 0) adc_left.skew_ps = real'(b); else adc_right.skew_ps = real'(b);
        "link": link_down = (a == 0);
        "arp": phy.send_arp_request(48'hFFFF_FFFF_FFFF, host_mac, host_ip, written[7'h15], a[0], 0);
        "rx_udp": phy.send_udp(own_mac(), host_mac, host_ip, written[7'h15], int'(a), b[0], 0);
        "wait_trigger", "wait_frame": begin
          longint deadline = longint'($realtime) + b * 1_000_000;
          int target = (opcode == "wait_trigger" ? trigger_count : frame_count) + int'(a);
          while ((opcode == "wait_trigger" ? trigger_count : frame_count) < target
                 && longint'($realtime) < deadline) #100_000;
          check((opcode == "wait_trigger" ? trigger_count : frame_count) >= target,
                $sformatf("%0d more %s pulses", a, opcode == "wait_trigger" ? "chirp trigger" : "frame"));
        end
        "pin_rise": begin
          bit seen = 1'b0;
          // the outer fork keeps disable fork away from faults still running in the background
          fork
            begin
              fork
                begin
                  if (a == 0) @(posedge chirp_trigger);
                  else @(posedge frame_pulse);
                  seen = 1'b1;
                end
                #(c * 1_000_000);
              join_any
              disable fork;
            end
          join
          check(seen, $sformatf("%s rises within %0d us", a == 0 ? "chirp_trigger" : "frame_pulse", c));
          if (seen) #(b * 1000);
        end
        "wait_tick": begin
          longint deadline = longint'($realtime) + b * 1_000_000;
          int target = tick_count + int'(a);
          while (tick_count < target && longint'($realtime) < deadline) @(posedge `PROBE_PROC_CLOCK);
          check(tick_count >= target, $sformatf("%0d more pipeline ticks", a));
        end
        "wait_chirp": begin
          longint deadline = longint'($realtime) + b * 1_000_000;
          bit seen = 1'b0;
          while (!seen && longint'($realtime) < deadline) begin
            @(posedge `PROBE_PROC_CLOCK);
            seen = `PROBE_TICK && `PROBE_TICK_INFO.active && `PROBE_TICK_INFO.chirp == 10'(a);
          end
          check(seen, $sformatf("tick of active chirp %0d", a));
        end
        "wait_more": begin
          longint deadline = longint'($realtime) + b * 1_000_000;
          int target = udp_count + phy.udp_payloads.size() + int'(a);
          while (udp_count + phy.udp_payloads.size() < target && longint'($realtime) < deadline) #1_000_000;
          check(udp_count + phy.udp_payloads.size() >= target, $sformatf("%0d more packets received", a));
        end
        "wait_packets": begin
          longint deadline = longint'($realtime) + b * 1_000_000;
          while (udp_count + phy.udp_payloads.size() < int'(a) && longint'($realtime) < deadline) #1_000_000;
          check(udp_count + phy.udp_payloads.size() >= int'(a), $sformatf("%0d packets received", a));
        end
        "flash_cut": flash_cut(32'(a), int'(b), c);
        "flash_counts": check(config_flash.programs == int'(a) && config_flash.aborted == int'(b),
                              $sformatf("flash model counts %0d programs and %0d aborted commands, expected %0d and %0d",
                                        config_flash.programs, config_flash.aborted, a, b));
        "end": finished = 1'b1;
        default: check(1'b0, $sformatf("known command %s", opcode));
      endcase
    end
    $fclose(handle);
  endtask

  task automatic finish_run(bit timed_out);
    drain_phy();
    check(!timed_out, "scenario finished within its time limit");
    check(phy.errors == 0, $sformatf("phy model reports %0d errors", phy.errors));
    check(spi.errors == 0, $sformatf("spi master reports %0d errors", spi.errors));
    check(!reboot_seen && reboot_n === 1'b1, "reboot_n stays high");
    check(!irq_seen && mcu_irq === 1'b0, "mcu_irq stays low with no source enabled");
    check(phy_reset_n === 1'b1 && flash_cs_n === 1'b1, "PHY out of reset and flash deselected");
    check(config_flash.errors == 0, $sformatf("flash model reports %0d errors", config_flash.errors));
    check(engine_ticks > 0 && fft_reads > 0 && ticks_in_reads == 0,
          $sformatf("no FFT read in an engine tick cycle: %0d of %0d engine ticks fall in %0d reads", ticks_in_reads,
                    engine_ticks, fft_reads));
    check(memory.initialized, "SDRAM initialized");
    check(memory.violations == skipped_refreshes,
          $sformatf("sdram model reports %0d violations besides %0d refreshes left out in a forced mem reset",
                    memory.violations - skipped_refreshes, skipped_refreshes));
    $fwrite(events_log, "summary %s fcs_errors %0d frames %0d mdio_writes %0d mdio_reads %0d rx_frames %0d %s\n",
            tag_time(), phy.fcs_errors, phy.frames, phy.mdio_writes, phy.mdio_reads, phy.rx_frames_sent,
            $sformatf("sdram_cycles %0d sdram_data_cycles %0d sdram_refreshes %0d", memory.cycles,
                      memory.data_cycles, memory.refreshes));
    $fwrite(events_log, "testbench %0d passed %0d failed\n", passed, failed);
    $fclose(samples_log);
    $fclose(ticks_log);
    $fclose(pins_log);
    $fclose(packets_log);
    $fclose(events_log);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    real value;
    int scene_handle;

    if (!$value$plusargs("directory=%s", directory)) directory = ".";
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("chirps=%d", table_chirps));
    if ($value$plusargs("reference_ppm=%f", value)) reference_ppm = value;
    if ($value$plusargs("adc_ppm=%f", value)) begin
      adc_left.ppm = value;
      adc_right.ppm = value;
    end
    if ($value$plusargs("adc_drift=%f", value)) begin
      adc_left.drift_ppm_per_ms = value;
      adc_right.drift_ppm_per_ms = value;
    end
    if ($value$plusargs("adc_phase=%f", value)) begin
      adc_left.encode_phase_ps = value;
      adc_right.encode_phase_ps = value;
    end
    if ($value$plusargs("skew_left=%f", value)) adc_left.skew_ps = value;
    if ($value$plusargs("skew_right=%f", value)) adc_right.skew_ps = value;
    if ($value$plusargs("dco_inverted=%d", scene_handle)) begin
      adc_left.dco_inverted = scene_handle[0];
      adc_right.dco_inverted = scene_handle[1];
    end

    samples_log = $fopen({directory, "/samples.txt"}, "w");
    ticks_log = $fopen({directory, "/ticks.txt"}, "w");
    pins_log = $fopen({directory, "/pins.txt"}, "w");
    packets_log = $fopen({directory, "/packets.txt"}, "w");
    events_log = $fopen({directory, "/events.txt"}, "w");
    scene_handle = $fopen({directory, "/scene.hex"}, "r");
    if (scene_handle == 0 || table_chirps < 1 || table_chirps > TABLE_CHIRPS) begin
      check(1'b0, "scene table present and within size");
      finish_run(1'b0);
    end
    $fclose(scene_handle);
    $readmemh({directory, "/scene.hex"}, scene, 0, table_chirps * CHANNELS * CHIRP_SAMPLES - 1);
    load_flash({directory, "/flash.hex"});

    source = new();
    adc_left.source = source;
    adc_right.source = source;
    for (int i = 0; i < 128; i++) written[i] = '0;
    written[7'h12] = 32'h0000_0200;
    written[7'h13] = 32'h0000_0001;
    written[7'h15] = 32'hC0A8_0164;

    #1_000_000;
    board_reset_n = 1'b1;
    $fwrite(events_log, "event %s board_reset_released\n", tag_time());

    fork
      begin
        run_commands({directory, "/commands.txt"});
        finish_run(1'b0);
      end
      begin
        #(limit_us * 1_000_000);
        finish_run(1'b1);
      end
    join_any
  end

endmodule
