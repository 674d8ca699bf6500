module eth_streamer_core (
  input  logic mem_clk,
  input  logic mem_reset,
  input  logic mem_valid,
  output logic mem_ready,
  input  logic [35:0] mem_data,
  output logic mem_peer_reset,

  input  logic tx_clk,
  input  logic tx_reset,
  input  logic tx_copy_valid,
  input  logic stream_enable,
  input  logic [47:0] dest_mac,
  input  logic [47:0] source_mac,
  input  logic [31:0] dest_ip,
  input  logic [31:0] source_ip,
  input  logic [15:0] source_port,
  input  logic [15:0] dest_port,
  input  logic [15:0] packet_interval,
  output logic [31:0] packets_sent,
  output logic [31:0] arp_replies,
  output logic [31:0] packets_discarded,
  output logic tx_enable,
  output logic [7:0] tx_data,

  input  logic rx_clk,
  input  logic rx_reset,
  input  logic rx_copy_valid,
  input  logic [47:0] rx_source_mac,
  input  logic [31:0] rx_source_ip,
  output logic [31:0] rx_dropped,
  output logic [31:0] rx_fcs_errors,
  output logic link_up,
  input  logic rx_valid,
  input  logic rx_error,
  input  logic [7:0] rx_data
);

  /* verilator lint_off PINCONNECTEMPTY */

  // packet words from mem, whose producer drops its current packet while the crossing is stopped
  // for a tx reset and takes up the next one when it runs again
  logic word_valid;
  logic word_ready;
  logic [35:0] word_data;

  cdc_async_fifo #(.WIDTH(36), .ADDRESS_BITS(4)) packet_crossing (
    .write_clk(mem_clk),
    .write_reset(mem_reset),
    .write_valid(mem_valid),
    .write_ready(mem_ready),
    .write_stopped(mem_peer_reset),
    .write_full(),
    .write_data(mem_data),
    .write_count(),
    .read_clk(tx_clk),
    .read_reset(tx_reset),
    .read_valid(word_valid),
    .read_ready(word_ready),
    .read_empty(),
    .read_data(word_data),
    .read_count()
  );

  // packet buffers
  logic packet_ready;
  logic [8:0] read_address;
  logic [31:0] read_data;
  logic packet_release;
  logic packet_discarded;

  eth_packet_buffer buffers (
    .clk(tx_clk),
    .reset(tx_reset),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .packet_ready(packet_ready),
    .read_address(read_address),
    .read_data(read_data),
    .packet_release(packet_release),
    .packet_discarded(packet_discarded)
  );

  // ARP requests from rx
  logic request_valid;
  logic request_ready;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic arp_valid;
  logic arp_ready;
  logic [79:0] arp_request;

  cdc_async_fifo #(.WIDTH(80), .ADDRESS_BITS(2)) request_crossing (
    .write_clk(rx_clk),
    .write_reset(rx_reset),
    .write_valid(request_valid),
    .write_ready(request_ready),
    .write_stopped(),
    .write_full(),
    .write_data({request_mac, request_ip}),
    .write_count(),
    .read_clk(tx_clk),
    .read_reset(tx_reset),
    .read_valid(arp_valid),
    .read_ready(arp_ready),
    .read_empty(),
    .read_data(arp_request),
    .read_count()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // transmit
  logic packet_sent;
  logic arp_sent;

  eth_tx_frame framer (
    .clk(tx_clk),
    .reset(tx_reset),
    .copy_valid(tx_copy_valid),
    .stream_enable(stream_enable),
    .dest_mac(dest_mac),
    .source_mac(source_mac),
    .dest_ip(dest_ip),
    .source_ip(source_ip),
    .source_port(source_port),
    .dest_port(dest_port),
    .packet_interval(packet_interval),
    .packet_ready(packet_ready),
    .read_address(read_address),
    .read_data(read_data),
    .packet_release(packet_release),
    .arp_valid(arp_valid),
    .arp_ready(arp_ready),
    .arp_mac(arp_request[79:32]),
    .arp_ip(arp_request[31:0]),
    .tx_enable(tx_enable),
    .tx_data(tx_data),
    .packet_sent(packet_sent),
    .arp_sent(arp_sent)
  );

  always_ff @(posedge tx_clk or posedge tx_reset)
    if (tx_reset) begin
      packets_sent <= '0;
      arp_replies <= '0;
      packets_discarded <= '0;
    end else begin
      if (packet_sent) packets_sent <= packets_sent + 32'd1;
      if (arp_sent) arp_replies <= arp_replies + 32'd1;
      if (packet_discarded) packets_discarded <= packets_discarded + 32'd1;
    end

  // receive
  logic frame_dropped;
  logic frame_error;

  eth_rx_parser parser (
    .clk(rx_clk),
    .reset(rx_reset),
    .copy_valid(rx_copy_valid),
    .source_mac(rx_source_mac),
    .source_ip(rx_source_ip),
    .rx_valid(rx_valid),
    .rx_error(rx_error),
    .rx_data(rx_data),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_mac(request_mac),
    .request_ip(request_ip),
    .link_up(link_up),
    .frame_dropped(frame_dropped),
    .frame_error(frame_error)
  );

  always_ff @(posedge rx_clk or posedge rx_reset)
    if (rx_reset) begin
      rx_dropped <= '0;
      rx_fcs_errors <= '0;
    end else begin
      if (frame_dropped) rx_dropped <= rx_dropped + 32'd1;
      if (frame_error) rx_fcs_errors <= rx_fcs_errors + 32'd1;
    end

endmodule
