`timescale 1ps / 1ps

module tb_streamer;
  import rim_pkg::*;
  import rgmii_phy_model_pkg::*;

  localparam int TX_PERIOD = 8000;
  localparam int MEM_PERIOD = 10000;
  localparam int PROC_PERIOD = 11111;
  localparam int PACKET_WORDS = 1 + META_WORDS + BINS;

  localparam logic [47:0] OWN_MAC = 48'h0200_0000_0001;
  localparam logic [31:0] OWN_IP = 32'hC0A8_0164;
  localparam logic [47:0] HOST_MAC = 48'h0A1B_2C3D_4E5F;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0101;
  localparam logic [47:0] OTHER_MAC = 48'h0A1B_2C3D_4E60;
  localparam logic [31:0] OTHER_IP = 32'hC0A8_014D;
  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
  localparam logic [15:0] SOURCE_PORT = 16'h1F90;
  localparam logic [15:0] DEST_PORT = 16'h1F91;
  localparam logic [4:0] PHY_ADDRESS = 5'd0;
  localparam logic [4:0] DELAY_REGISTER = 5'h14;

  // clocks
  logic tx_clk = 1'b0;
  logic tx_clk90 = 1'b0;
  logic mem_clk = 1'b0;
  logic proc_clk = 1'b0;

  initial forever #(TX_PERIOD / 2) tx_clk = !tx_clk;
  initial begin
    #(TX_PERIOD / 4);
    forever #(TX_PERIOD / 2) tx_clk90 = !tx_clk90;
  end
  initial forever #(MEM_PERIOD / 2) mem_clk = !mem_clk;
  initial forever #(PROC_PERIOD / 2) proc_clk = !proc_clk;

  // design
  logic mem_reset = 1'b1;
  logic tx_reset = 1'b1;
  logic rx_reset = 1'b1;
  logic proc_reset = 1'b1;
  logic mem_valid = 1'b0;
  logic mem_ready;
  logic [35:0] mem_data = '0;
  logic mem_peer_reset;
  logic tx_copy_valid = 1'b0;
  logic stream_enable = 1'b0;
  logic [15:0] packet_interval = 16'd0;
  logic rx_copy_valid = 1'b1;
  logic [31:0] packets_sent;
  logic [31:0] arp_replies;
  logic [31:0] packets_discarded;
  logic [31:0] rx_dropped;
  logic [31:0] rx_fcs_errors;
  logic link_up;
  logic rgmii_txc;
  logic rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic rgmii_rxc;
  logic rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;

  // the bench takes the receive lines over for frames the PHY model cannot make
  bit bench_rx_drive = 1'b0;
  logic bench_rx_ctl = 1'b0;
  logic [3:0] bench_rxd = 4'b1101;
  logic dut_rx_ctl;
  logic [3:0] dut_rxd;

  assign dut_rx_ctl = bench_rx_drive ? bench_rx_ctl : rgmii_rx_ctl;
  assign dut_rxd = bench_rx_drive ? bench_rxd : rgmii_rxd;

  udp_streamer dut (
    .mem_clk(mem_clk),
    .mem_reset(mem_reset),
    .mem_valid(mem_valid),
    .mem_ready(mem_ready),
    .mem_data(mem_data),
    .mem_peer_reset(mem_peer_reset),
    .tx_clk(tx_clk),
    .tx_clk90(tx_clk90),
    .tx_reset(tx_reset),
    .tx_copy_valid(tx_copy_valid),
    .stream_enable(stream_enable),
    .dest_mac(HOST_MAC),
    .source_mac(OWN_MAC),
    .dest_ip(HOST_IP),
    .source_ip(OWN_IP),
    .source_port(SOURCE_PORT),
    .dest_port(DEST_PORT),
    .packet_interval(packet_interval),
    .packets_sent(packets_sent),
    .arp_replies(arp_replies),
    .packets_discarded(packets_discarded),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .rx_clk(rgmii_rxc),
    .rx_reset(rx_reset),
    .rx_copy_valid(rx_copy_valid),
    .rx_source_mac(OWN_MAC),
    .rx_source_ip(OWN_IP),
    .rx_dropped(rx_dropped),
    .rx_fcs_errors(rx_fcs_errors),
    .link_up(link_up),
    .rgmii_rx_ctl(dut_rx_ctl),
    .rgmii_rxd(dut_rxd)
  );

  logic mdio_start = 1'b0;
  logic mdio_read = 1'b0;
  logic [4:0] mdio_register = '0;
  logic [15:0] mdio_write_data = '0;
  logic mdio_busy;
  logic [15:0] mdio_read_data;
  logic mdc;
  logic master_out;
  logic master_oe;
  logic phy_out;
  logic phy_oe;
  logic mdio_line;

  mdio_master management (
    .clk(proc_clk),
    .reset(proc_reset),
    .start(mdio_start),
    .read(mdio_read),
    .phy_address(PHY_ADDRESS),
    .register_address(mdio_register),
    .write_data(mdio_write_data),
    .busy(mdio_busy),
    .read_data(mdio_read_data),
    .mdc(mdc),
    .mdio_out(master_out),
    .mdio_oe(master_oe),
    .mdio_in(mdio_line)
  );

  // open drain with a pull-up
  assign mdio_line = master_oe ? master_out : phy_oe ? phy_out : 1'b1;

  rgmii_phy_model #(.RX_PERIOD_PS(8001), .PHY_ADDRESS(PHY_ADDRESS),
                    .DELAY_REGISTER(DELAY_REGISTER)) phy (
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .mdc(mdc),
    .mdio(mdio_line),
    .mdio_out(phy_out),
    .mdio_oe(phy_oe)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s (at %0t)", name, $realtime);
    end
  endfunction

  int unsigned seed = 32'h5EED_0001;

  function automatic int unsigned random_next();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // mem side producer
  payload_t expected[$];
  bit expected_at_risk[$];
  int reset_epoch = 0;
  bit producer_enable = 1'b0;
  bit producer_mischief = 1'b0;
  int producer_gap = 3;
  int producer_word = -1;
  int packets_produced = 0;
  logic [15:0] frame_number = 16'd0;
  logic [7:0] chirp_number = 8'd0;
  logic [2:0] channel_number = 3'd0;

  task automatic produce_packet();
    logic [35:0] words[PACKET_WORDS];
    payload_t payload;
    int index = 0;
    int epoch = reset_epoch;
    bit aborted = 1'b0;
    bit transfer = 1'b0;
    bit held_through_reset = 1'b0;

    words[0] = {TAG_START, frame_number, chirp_number, 5'b0, channel_number};
    for (int w = 1; w < PACKET_WORDS; w++) begin
      logic [31:0] value = random_next();
      if (w == 1) value = {frame_number, chirp_number, 5'b0, channel_number};
      words[w] = {w <= META_WORDS ? TAG_META : w == PACKET_WORDS - 1 ? TAG_LAST : TAG_BIN, value};
      for (int b = 0; b < 4; b++) payload[4*(w-1) + b] = value[31 - 8*b -: 8];
    end
    {frame_number, chirp_number, channel_number} = {frame_number, chirp_number, channel_number} + 1;

    // inputs change just after a clock edge, so the handshake seen here is the one the
    // design samples at the next edge
    while (index < PACKET_WORDS) begin
      @(posedge mem_clk);
      #1;
      if (transfer) index++;
      producer_word = index;
      // a packet with words already taken is dropped on a tx reset, a new one is offered at
      // once and waits for the first cycle the crossing takes words again
      if (mem_reset || (mem_peer_reset && index != 0 && !producer_mischief)) begin
        aborted = 1'b1;
        break;
      end
      if (mem_peer_reset && index == 0) held_through_reset = 1'b1;
      mem_valid = index < PACKET_WORDS
                  && (held_through_reset && index == 0 || random_next() % 8 < 8 - producer_gap);
      mem_data = words[index % PACKET_WORDS];
      transfer = mem_valid && mem_ready;
    end
    mem_valid = 1'b0;
    transfer = 1'b0;
    producer_word = -1;

    if (!aborted) begin
      expected.push_back(payload);
      expected_at_risk.push_back(epoch != reset_epoch);
      packets_produced++;
    end
  endtask

  initial begin
    forever begin
      @(posedge mem_clk);
      if (producer_enable && !mem_reset) produce_packet();
    end
  end

  function automatic void report_difference(payload_t received, payload_t wanted);
    for (int i = 0; i < $bits(payload_t) / 8; i++)
      if (received[i] != wanted[i]) begin
        $display("  first difference at payload byte %0d: %h, next packet fed in has %h", i,
                 received[i], wanted[i]);
        break;
      end
  endfunction

  // payload and header checker
  int payloads_checked = 0;
  int payloads_lost = 0;
  int unexpected_payloads = 0;
  int header_errors = 0;
  int identification_errors = 0;
  logic [15:0] next_identification = 16'd0;
  int data_frames_since_reset = 0;

  initial begin
    payload_t payload;
    udp_header_t header;
    forever begin
      @(posedge tx_clk);
      while (phy.udp_payloads.size() != 0) begin
        payload = phy.udp_payloads.pop_front();
        header = phy.udp_headers.pop_front();
        data_frames_since_reset++;
        if (header.dest_mac != HOST_MAC || header.source_mac != OWN_MAC
            || header.source_ip != OWN_IP || header.dest_ip != HOST_IP
            || header.source_port != SOURCE_PORT || header.dest_port != DEST_PORT) begin
          header_errors++;
          $display("%0t header fields differ from the settings", $realtime);
        end
        if (header.identification != next_identification) begin
          identification_errors++;
          $display("%0t identification %0d, expected %0d", $realtime, header.identification,
                   next_identification);
        end
        next_identification = header.identification + 16'd1;

        while (expected.size() != 0 && expected[0] != payload && expected_at_risk[0]) begin
          void'(expected.pop_front());
          void'(expected_at_risk.pop_front());
          payloads_lost++;
        end
        if (expected.size() != 0 && expected[0] == payload) begin
          void'(expected.pop_front());
          void'(expected_at_risk.pop_front());
          payloads_checked++;
        end else begin
          unexpected_payloads++;
          $display("%0t payload matches no packet fed in", $realtime);
          if (expected.size() != 0) report_difference(payload, expected[0]);
        end
      end
    end
  end

  // no transfer may be accepted from mem while the tx side is held in reset
  int tx_reset_cycles = 0;
  int accepted_in_reset = 0;

  // and after a tx reset the word offered throughout is taken as soon as the crossing runs
  int cycles_after_reset = -1;
  int first_word_after_reset = -1;

  always @(posedge mem_clk) begin
    tx_reset_cycles = tx_reset ? tx_reset_cycles + 1 : 0;
    if ((tx_reset_cycles > 4 || mem_reset) && mem_ready) accepted_in_reset++;
    if (mem_peer_reset) cycles_after_reset = 0;
    else if (cycles_after_reset >= 0) begin
      if (mem_valid && mem_ready) begin
        first_word_after_reset = cycles_after_reset;
        cycles_after_reset = -1;
      end else begin
        cycles_after_reset++;
      end
    end
  end

  // pacing record, pairs of data frames with a tx reset between them are left out
  longint tx_reset_ps[$];
  longint interval_change_ps[$];
  int interval_value[$];
  int pacing_violations = 0;
  int pacing_pairs = 0;

  task automatic set_interval(int value);
    packet_interval = 16'(value);
    interval_change_ps.push_back(longint'($realtime));
    interval_value.push_back(value);
  endtask

  function automatic int interval_at(longint time_ps);
    int value = 0;
    foreach (interval_change_ps[c]) if (interval_change_ps[c] <= time_ps) value = interval_value[c];
    return value;
  endfunction

  task automatic check_pacing();
    longint previous = -1;
    bit reset_between;
    int interval;
    for (int i = 0; i < phy.frame_start_ps.size(); i++) begin
      if (phy.frame_is_arp[i]) continue;
      reset_between = 1'b0;
      foreach (tx_reset_ps[r])
        if (tx_reset_ps[r] > previous && tx_reset_ps[r] < phy.frame_start_ps[i]) reset_between = 1'b1;
      interval = interval_at(previous);
      if (interval_at(phy.frame_start_ps[i]) < interval) interval = interval_at(phy.frame_start_ps[i]);
      if (previous >= 0 && !reset_between) begin
        pacing_pairs++;
        if (phy.frame_start_ps[i] - previous < longint'(interval) * TX_PERIOD) begin
          pacing_violations++;
          $display("data frames %0d ps apart at %0d", phy.frame_start_ps[i] - previous,
                   phy.frame_start_ps[i]);
        end
      end
      previous = phy.frame_start_ps[i];
    end
  endtask

  // helpers
  task automatic mdio_access(bit read, logic [4:0] address, logic [15:0] value,
                             output logic [15:0] result);
    @(posedge proc_clk);
    mdio_start <= 1'b1;
    mdio_read <= read;
    mdio_register <= address;
    mdio_write_data <= value;
    @(posedge proc_clk);
    mdio_start <= 1'b0;
    do @(posedge proc_clk); while (mdio_busy);
    result = mdio_read_data;
  endtask

  // ARP request for SOURCE_IP with a chosen preamble length and RX_ER with RX_DV on one byte;
  // error_byte counts from the first preamble byte, so preamble_bytes is the SFD and -1 is none
  task automatic send_request_with_error(int preamble_bytes, int error_byte);
    byte unsigned frame[$];
    byte unsigned body[$];
    logic [31:0] fcs;

    for (int i = 0; i < preamble_bytes; i++) frame.push_back(8'h55);
    frame.push_back(8'hD5);
    phy.push_field(body, BROADCAST, 6);
    phy.push_field(body, HOST_MAC, 6);
    phy.push_field(body, 48'h0806, 2);
    phy.push_field(body, 48'h0001, 2);
    phy.push_field(body, 48'h0800, 2);
    phy.push_field(body, 48'h0604, 2);
    phy.push_field(body, 48'h0001, 2);
    phy.push_field(body, HOST_MAC, 6);
    phy.push_field(body, 48'(HOST_IP), 4);
    phy.push_field(body, 48'h0, 6);
    phy.push_field(body, 48'(OWN_IP), 4);
    while (body.size() < 60) body.push_back(8'h00);
    foreach (body[i]) frame.push_back(body[i]);
    fcs = phy.crc32(frame, preamble_bytes + 1, frame.size() - 1);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);

    while (phy.rx_queue.size() != 0 || rgmii_rx_ctl) @(posedge phy.rx_clock);
    repeat (12) @(posedge phy.rx_clock);

    // RX_CTL carries RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge
    bench_rx_drive = 1'b1;
    foreach (frame[i]) begin
      if (i != 0) @(posedge phy.rx_clock);
      bench_rx_ctl = 1'b1;
      bench_rxd = frame[i][3:0];
      @(negedge phy.rx_clock);
      bench_rx_ctl = !(i == error_byte);
      bench_rxd = frame[i][7:4];
    end
    @(posedge phy.rx_clock);
    bench_rx_ctl = 1'b0;
    bench_rxd = 4'b1101;
    repeat (12) @(posedge phy.rx_clock);
    bench_rx_drive = 1'b0;
  endtask

  task automatic wait_tx_cycles(int cycles);
    repeat (cycles) @(posedge tx_clk);
  endtask

  task automatic wait_replies(int count, int timeout_cycles);
    for (int i = 0; i < timeout_cycles && phy.arp_replies.size() < count; i++) @(posedge tx_clk);
  endtask

  task automatic wait_frame_start();
    int timeout = 0;
    while (phy.in_frame && timeout < 100000) begin
      @(posedge tx_clk);
      timeout++;
    end
    while (!phy.in_frame && timeout < 100000) begin
      @(posedge tx_clk);
      timeout++;
    end
  endtask

  task automatic wait_delivered(int count, int timeout_cycles);
    for (int i = 0; i < timeout_cycles && payloads_checked < count; i++) @(posedge tx_clk);
  endtask

  int aborted_expected = 0;

  task automatic pulse_tx_reset(int cycles);
    phy.timing_check = 1'b0;
    #(1234);
    if (rgmii_tx_ctl || phy.in_frame) aborted_expected++;
    tx_reset = 1'b1;
    first_word_after_reset = -1;
    tx_reset_ps.push_back(longint'($realtime));
    reset_epoch++;
    foreach (expected_at_risk[i]) expected_at_risk[i] = 1'b1;
    next_identification = 16'd0;
    data_frames_since_reset = 0;
    wait_tx_cycles(cycles);
    @(posedge tx_clk);
    tx_reset <= 1'b0;
    wait_tx_cycles(4);
    phy.timing_check = 1'b1;
  endtask

  // scenario
  initial begin
    logic [15:0] value;
    int replies;
    int dropped;
    int errors;
    int discarded;
    int frames;
    int index;
    arp_reply_t reply;

    set_interval(1500);
    #(50000) proc_reset = 1'b0;
    #(20000) mem_reset = 1'b0;
    #(30000) tx_reset = 1'b0;
    #(10000) rx_reset = 1'b0;

    // PHY delays over MDIO
    mdio_access(1'b1, DELAY_REGISTER, 16'h0000, value);
    check(value == 16'h0003, "mdio read of the delay register after PHY reset");
    mdio_access(1'b0, DELAY_REGISTER, 16'h0002, value);
    mdio_access(1'b1, DELAY_REGISTER, 16'h0000, value);
    check(value == 16'h0002, "mdio write and read back of the delay register");
    check(!phy.tx_delay_on && phy.rx_delay_on, "PHY transmit delay off, receive delay on");
    check(phy.mdio_writes == 1 && phy.mdio_reads == 2, "mdio frames decoded by the PHY");

    // nothing leaves while the tx register copy is invalid
    producer_enable = 1'b1;
    phy.send_arp_request(BROADCAST, HOST_MAC, HOST_IP, OWN_IP, 1'b0, 0);
    wait_tx_cycles(4000);
    check(phy.frames == 0, "no frame while the tx register copy is invalid");

    // ARP is answered with streaming disabled
    tx_copy_valid = 1'b1;
    wait_replies(1, 2000);
    check(phy.arp_replies.size() == 1, "ARP request for SOURCE_IP answered");
    if (phy.arp_replies.size() != 0) begin
      reply = phy.arp_replies.pop_front();
      check(reply.dest_mac == HOST_MAC && reply.source_mac == OWN_MAC
            && reply.sender_mac == OWN_MAC && reply.sender_ip == OWN_IP
            && reply.target_mac == HOST_MAC && reply.target_ip == HOST_IP,
            "ARP reply fields");
    end
    wait_tx_cycles(2000);
    check(phy.udp_payloads.size() == 0 && payloads_checked == 0,
          "no data packet while the stream is disabled");
    check(arp_replies == 1, "ARP reply counter");

    // streaming with a fast producer, then a slow one
    stream_enable = 1'b1;
    wait_delivered(8, 40000);
    check(payloads_checked == 8, "first packets delivered");
    producer_gap = 7;
    wait_delivered(11, 200000);
    producer_gap = 2;
    wait_delivered(14, 40000);
    check(payloads_checked == 14 && unexpected_payloads == 0,
          "payloads equal the packets fed in, fast and slow producer");
    check(link_up, "in-band link status");

    // traffic that is not answered
    replies = phy.arp_replies.size();
    dropped = rx_dropped;
    errors = rx_fcs_errors;
    phy.send_arp_request(BROADCAST, HOST_MAC, HOST_IP, OTHER_IP, 1'b0, 0);
    phy.send_udp(OWN_MAC, HOST_MAC, HOST_IP, OWN_IP, 100, 1'b0, 0);
    phy.send_arp_request(BROADCAST, HOST_MAC, HOST_IP, OWN_IP, 1'b1, 0);
    phy.send_udp(OWN_MAC, HOST_MAC, HOST_IP, OWN_IP, 40, 1'b1, 0);
    phy.send_arp_request(OTHER_MAC, HOST_MAC, HOST_IP, OWN_IP, 1'b0, 0);
    wait_tx_cycles(3000);
    check(phy.arp_replies.size() == replies, "ARP for another IP or MAC, or with bad FCS, ignored");
    check(rx_dropped == dropped + 3, "rx dropped counts other traffic");
    check(rx_fcs_errors == errors + 2, "rx FCS errors count bad FCS and RX_ER");

    // unicast request while rx copy is invalid, then valid
    rx_copy_valid = 1'b0;
    phy.send_arp_request(OWN_MAC, HOST_MAC, HOST_IP, OWN_IP, 1'b0, 0);
    wait_tx_cycles(2000);
    check(phy.arp_replies.size() == replies && rx_dropped == dropped + 4,
          "ARP dropped while the rx register copy is invalid");
    rx_copy_valid = 1'b1;
    phy.send_arp_request(OWN_MAC, HOST_MAC, HOST_IP, OWN_IP, 1'b0, 0);
    wait_replies(replies + 1, 3000);
    check(phy.arp_replies.size() == replies + 1, "unicast ARP request answered");

    // RX_ER with RX_DV on a preamble byte or the SFD spoils the frame
    begin
      int control_missed;
      int preamble_answered;
      int preamble_uncounted;
      int sfd_answered;
      int sfd_uncounted;
      int dropped_moved;

      control_missed = 0;
      preamble_answered = 0;
      preamble_uncounted = 0;
      sfd_answered = 0;
      sfd_uncounted = 0;
      dropped_moved = 0;
      for (int length = 1; length <= 7; length++) begin
        replies = phy.arp_replies.size();
        errors = rx_fcs_errors;
        send_request_with_error(length, -1);
        wait_replies(replies + 1, 3000);
        if (phy.arp_replies.size() != replies + 1 || rx_fcs_errors != errors) begin
          control_missed++;
          $display("%0t request with %0d preamble bytes and no RX_ER: %0d replies, RX_FCS_ERRORS +%0d",
                   $realtime, length, phy.arp_replies.size() - replies, rx_fcs_errors - errors);
        end

        for (int position = 0; position <= length; position++) begin
          replies = phy.arp_replies.size();
          errors = rx_fcs_errors;
          dropped = rx_dropped;
          send_request_with_error(length, position);
          wait_tx_cycles(3000);
          if (phy.arp_replies.size() != replies || rx_fcs_errors != errors + 1)
            $display("%0t RX_ER on %s of %0d preamble bytes: %0d replies, RX_FCS_ERRORS +%0d",
                     $realtime, position == length ? "the SFD" : $sformatf("preamble byte %0d", position),
                     length, phy.arp_replies.size() - replies, rx_fcs_errors - errors);
          if (position == length) begin
            if (phy.arp_replies.size() != replies) sfd_answered++;
            if (rx_fcs_errors != errors + 1) sfd_uncounted++;
          end else begin
            if (phy.arp_replies.size() != replies) preamble_answered++;
            if (rx_fcs_errors != errors + 1) preamble_uncounted++;
          end
          if (rx_dropped != dropped) dropped_moved++;
        end
      end

      check(control_missed == 0,
            "ARP requests with 1 to 7 preamble bytes and no RX_ER answered, RX_FCS_ERRORS unchanged");
      check(preamble_answered == 0, "RX_ER on a preamble byte: request not answered (28 frames)");
      check(preamble_uncounted == 0, "RX_ER on a preamble byte: RX_FCS_ERRORS one higher per frame");
      check(sfd_answered == 0, "RX_ER on the SFD: request not answered (7 frames)");
      check(sfd_uncounted == 0, "RX_ER on the SFD: RX_FCS_ERRORS one higher per frame");
      check(dropped_moved == 0, "RX_ER frames not counted in rx_dropped");
    end

    // ARP request arriving while a data packet is on the wire
    wait_delivered(payloads_checked + 2, 20000);
    wait_frame_start();
    phy.send_arp_request(BROADCAST, HOST_MAC, HOST_IP, OWN_IP, 1'b0, 0);
    index = phy.frame_start_ps.size();
    while (phy.frame_start_ps.size() < index + 3) @(posedge tx_clk);
    check(!phy.frame_is_arp[index] && phy.frame_is_arp[index+1] && !phy.frame_is_arp[index+2],
          "ARP reply sent between two data packets");
    check(phy.frame_start_ps[index+2] - phy.frame_start_ps[index]
            == longint'(packet_interval) * TX_PERIOD,
          "ARP reply does not move the pacing interval");

    // a burst of ARP requests against a saturated link gets one reply between data packets
    set_interval(0);
    wait_delivered(payloads_checked + 2, 20000);
    wait_frame_start();
    index = phy.frame_start_ps.size();
    for (int i = 0; i < 3; i++)
      phy.send_arp_request(BROADCAST, HOST_MAC, HOST_IP, OWN_IP, 1'b0, 0);
    while (phy.frame_start_ps.size() < index + 6) @(posedge tx_clk);
    check(phy.frame_is_arp[index+1] && phy.frame_is_arp[index+3] && phy.frame_is_arp[index+5]
          && !phy.frame_is_arp[index+2] && !phy.frame_is_arp[index+4],
          "ARP replies alternate with waiting data packets");
    set_interval(1500);

    // the default interval holds exactly under backlog
    set_interval(4500);
    wait_delivered(payloads_checked + 1, 20000);
    index = phy.frame_start_ps.size();
    while (phy.frame_start_ps.size() < index + 3) @(posedge tx_clk);
    check(phy.frame_start_ps[index+1] - phy.frame_start_ps[index] == 4500 * TX_PERIOD
          && phy.frame_start_ps[index+2] - phy.frame_start_ps[index+1] == 4500 * TX_PERIOD,
          "packets start exactly 4,500 cycles apart under backlog");
    set_interval(1500);

    // tx reset alone while a frame is on the wire
    wait_frame_start();
    wait_tx_cycles(400);
    frames = phy.fcs_errors;
    replies = phy.arp_replies.size();
    dropped = rx_dropped;
    fork
      pulse_tx_reset(2500);
      begin
        wait_tx_cycles(200);
        phy.send_arp_request(BROADCAST, HOST_MAC, HOST_IP, OWN_IP, 1'b0, 0);
      end
    join
    check(phy.fcs_errors == frames + 1, "frame cut by the tx reset fails its FCS");
    for (int i = 0; i < 100 && first_word_after_reset < 0; i++) @(posedge mem_clk);
    $display("first word taken %0d mem cycles after mem_peer_reset fell", first_word_after_reset);
    check(first_word_after_reset == 1, "word offered through the tx reset taken once the crossing runs");
    check(packets_sent == 0 && arp_replies == 0, "tx counters cleared by the tx reset");
    check(phy.arp_replies.size() == replies && rx_dropped == dropped + 1,
          "ARP request during the tx reset is dropped");
    index = payloads_checked;
    wait_delivered(index + 3, 20000);
    check(payloads_checked == index + 3 && unexpected_payloads == 0,
          "whole packets after the tx reset");

    // tx reset alone while a packet is being filled, producer carrying on regardless
    producer_mischief = 1'b1;
    while (producer_word != 120) @(posedge mem_clk);
    pulse_tx_reset(40);
    producer_mischief = 1'b0;
    index = payloads_checked;
    wait_delivered(index + 3, 20000);
    check(payloads_checked == index + 3 && unexpected_payloads == 0,
          "rest of a packet after a tx reset discarded, next packet whole");

    // mem reset alone in mid-packet
    producer_enable = 1'b0;
    wait_delivered(packets_produced - payloads_lost, 40000);
    wait_tx_cycles(2000);
    discarded = packets_discarded;
    producer_enable = 1'b1;
    while (producer_word != 60) @(posedge mem_clk);
    #(777);
    mem_reset = 1'b1;
    reset_epoch++;
    foreach (expected_at_risk[i]) expected_at_risk[i] = 1'b1;
    repeat (10) @(posedge mem_clk);
    mem_reset <= 1'b0;
    index = payloads_checked;
    wait_delivered(index + 2, 20000);
    check(packets_discarded == discarded + 1, "packet cut by a mem reset discarded and counted");
    check(payloads_checked == index + 2 && unexpected_payloads == 0,
          "whole packets after the mem reset");

    // rx reset alone in mid-frame, released while the frame still runs
    replies = phy.arp_replies.size();
    phy.send_arp_request(BROADCAST, HOST_MAC, HOST_IP, OWN_IP, 1'b0, 0);
    while (!rgmii_rx_ctl) @(posedge rgmii_rxc);
    repeat (20) @(posedge rgmii_rxc);
    #(333);
    rx_reset = 1'b1;
    repeat (10) @(posedge rgmii_rxc);
    rx_reset <= 1'b0;
    check(rgmii_rx_ctl, "rx reset released in mid-frame");
    wait_tx_cycles(1000);
    check(phy.arp_replies.size() == replies && rx_dropped == 0 && rx_fcs_errors == 0,
          "frame cut by the rx reset ignored and not counted");

    // frame starting in the first rx cycle after the rx reset
    #(333);
    rx_reset = 1'b1;
    repeat (10) @(posedge rgmii_rxc);
    @(posedge phy.rx_clock);
    phy.send_arp_request(BROADCAST, HOST_MAC, HOST_IP, OWN_IP, 1'b0, longint'($realtime) + 1);
    @(posedge rgmii_rxc);
    rx_reset <= 1'b0;
    @(posedge rgmii_rxc);
    @(negedge rgmii_rxc);
    check(rgmii_rx_ctl, "frame starts in the first cycle after the rx reset");
    wait_replies(replies + 1, 3000);
    check(phy.arp_replies.size() == replies + 1,
          "ARP request in the first cycle after the rx reset answered");
    check(rx_dropped == 0 && rx_fcs_errors == 0, "rx counters after the rx reset");

    // drain
    producer_enable = 1'b0;
    wait_delivered(packets_produced - payloads_lost, 60000);
    while (expected.size() != 0 && expected_at_risk[0]) begin
      void'(expected.pop_front());
      void'(expected_at_risk.pop_front());
      payloads_lost++;
    end
    wait_tx_cycles(3000);
    check(expected.size() == 0, "every packet fed in outside a reset was delivered");
    check(unexpected_payloads == 0, "no partial or unknown payload");
    check(accepted_in_reset == 0, "mem port refuses words while tx or mem is in reset");
    check(header_errors == 0, "UDP and IPv4 header fields");
    check(identification_errors == 0, "IPv4 identification increments");
    check(packets_sent == data_frames_since_reset, "packets sent counter");
    check_pacing();
    check(pacing_pairs > 10 && pacing_violations == 0, "packet starts at least PACKET_INTERVAL apart");
    check(phy.minimum_gap >= 12, "interframe gap at least 12 bytes");
    check(phy.fcs_errors == aborted_expected, "only frames cut by a reset fail their FCS");
    check(phy.errors == 0, "PHY model checks (preamble, checksums, lengths, timing, MDIO)");

    $display("packets delivered %0d, lost to resets %0d, minimum gap %0d bytes",
             payloads_checked, payloads_lost, phy.minimum_gap);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "streamer testbench failed");
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "streamer testbench timed out");
  end

endmodule
