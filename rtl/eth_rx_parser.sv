module eth_rx_parser (
  input  logic clk,
  input  logic reset,
  input  logic copy_valid,
  input  logic [47:0] source_mac,
  input  logic [31:0] source_ip,
  input  logic rx_valid,
  input  logic rx_error,
  input  logic [7:0] rx_data,
  output logic request_valid,
  input  logic request_ready,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic link_up,
  output logic frame_dropped,
  output logic frame_error
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int MINIMUM_FRAME = 64;

  typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, BODY, SKIP} state_t;

  typedef enum logic [2:0] {
    CHECK_NONE, CHECK_DESTINATION, CHECK_CONSTANT, CHECK_TARGET, CAPTURE_MAC, CAPTURE_IP
  } check_t;

  state_t state;
  logic [6:0] index;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic error_seen;

  eth_crc32 frame_check (
    .crc(crc),
    .data(rx_data),
    .next(crc_next)
  );

  // what each byte of an ARP request is checked against
  check_t check;
  logic [7:0] expected;

  always_comb begin
    check = CHECK_NONE;
    expected = 8'h00;
    case (index)
      7'd0: begin check = CHECK_DESTINATION; expected = source_mac[47:40]; end
      7'd1: begin check = CHECK_DESTINATION; expected = source_mac[39:32]; end
      7'd2: begin check = CHECK_DESTINATION; expected = source_mac[31:24]; end
      7'd3: begin check = CHECK_DESTINATION; expected = source_mac[23:16]; end
      7'd4: begin check = CHECK_DESTINATION; expected = source_mac[15:8]; end
      7'd5: begin check = CHECK_DESTINATION; expected = source_mac[7:0]; end
      7'd12: begin check = CHECK_CONSTANT; expected = 8'h08; end
      7'd13: begin check = CHECK_CONSTANT; expected = 8'h06; end
      7'd14: begin check = CHECK_CONSTANT; expected = 8'h00; end
      7'd15: begin check = CHECK_CONSTANT; expected = 8'h01; end
      7'd16: begin check = CHECK_CONSTANT; expected = 8'h08; end
      7'd17: begin check = CHECK_CONSTANT; expected = 8'h00; end
      7'd18: begin check = CHECK_CONSTANT; expected = 8'h06; end
      7'd19: begin check = CHECK_CONSTANT; expected = 8'h04; end
      7'd20: begin check = CHECK_CONSTANT; expected = 8'h00; end
      7'd21: begin check = CHECK_CONSTANT; expected = 8'h01; end
      7'd22, 7'd23, 7'd24, 7'd25, 7'd26, 7'd27: check = CAPTURE_MAC;
      7'd28, 7'd29, 7'd30, 7'd31: check = CAPTURE_IP;
      7'd38: begin check = CHECK_TARGET; expected = source_ip[31:24]; end
      7'd39: begin check = CHECK_TARGET; expected = source_ip[23:16]; end
      7'd40: begin check = CHECK_TARGET; expected = source_ip[15:8]; end
      7'd41: begin check = CHECK_TARGET; expected = source_ip[7:0]; end
      default: ;
    endcase
  end

  // framing
  logic frame_end;
  logic body_byte;

  assign body_byte = state == BODY && rx_valid;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= WAIT_IDLE;
      index <= '0;
      crc <= '1;
      error_seen <= 1'b0;
      frame_end <= 1'b0;
      link_up <= 1'b0;
    end else begin
      frame_end <= 1'b0;

      case (state)
        WAIT_IDLE:
          if (!rx_valid) state <= IDLE;

        IDLE: begin
          index <= '0;
          crc <= '1;
          error_seen <= rx_valid && rx_error;
          if (rx_valid) begin
            if (rx_data == 8'h55) state <= PREAMBLE;
            else if (rx_data == 8'hD5) state <= BODY;
            else state <= SKIP;
          end else if (!rx_error) begin
            link_up <= rx_data[0];
          end
        end

        PREAMBLE:
          if (!rx_valid) begin
            state <= IDLE;
            frame_end <= 1'b1;
          end else begin
            if (rx_error) error_seen <= 1'b1;
            if (rx_data == 8'hD5) state <= BODY;
            else if (rx_data != 8'h55) state <= SKIP;
          end

        BODY:
          if (rx_valid) begin
            crc <= crc_next;
            if (index != 7'h7F) index <= index + 7'd1;
            if (rx_error) error_seen <= 1'b1;
          end else begin
            state <= IDLE;
            frame_end <= 1'b1;
          end

        SKIP:
          if (!rx_valid) begin
            state <= IDLE;
            frame_end <= 1'b1;
          end

        default: state <= WAIT_IDLE;
      endcase
    end

  // field checks, one stage behind the bytes
  check_t byte_check;
  logic [7:0] byte_value;
  logic [7:0] byte_expected;
  logic byte_valid;
  logic frame_start;
  logic broadcast;
  logic unicast;
  logic arp_match;
  logic body_seen;
  logic long_enough;
  logic crc_good;
  logic error_at_end;
  logic evaluate;

  assign frame_start = (state == IDLE || state == PREAMBLE) && rx_valid && rx_data == 8'hD5;

  always_ff @(posedge clk) begin
    byte_valid <= body_byte;
    byte_check <= check;
    byte_value <= rx_data;
    byte_expected <= expected;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      broadcast <= 1'b0;
      unicast <= 1'b0;
      arp_match <= 1'b0;
      body_seen <= 1'b0;
      long_enough <= 1'b0;
      crc_good <= 1'b0;
      error_at_end <= 1'b0;
      evaluate <= 1'b0;
      request_mac <= '0;
      request_ip <= '0;
    end else begin
      evaluate <= frame_end;

      if (frame_start) begin
        broadcast <= 1'b1;
        unicast <= 1'b1;
        arp_match <= 1'b1;
        body_seen <= 1'b1;
      end else if (byte_valid) begin
        case (byte_check)
          CHECK_DESTINATION: begin
            if (byte_value != 8'hFF) broadcast <= 1'b0;
            if (byte_value != byte_expected) unicast <= 1'b0;
          end
          CHECK_CONSTANT, CHECK_TARGET:
            if (byte_value != byte_expected) arp_match <= 1'b0;
          CAPTURE_MAC: request_mac <= {request_mac[39:0], byte_value};
          CAPTURE_IP: request_ip <= {request_ip[23:0], byte_value};
          default: ;
        endcase
      end else if (evaluate) begin
        body_seen <= 1'b0;
      end

      if (frame_end) begin
        long_enough <= index >= 7'(MINIMUM_FRAME);
        crc_good <= crc == CRC_RESIDUE;
        error_at_end <= error_seen;
      end
    end

  // outcome of each frame
  logic answer;

  assign answer = body_seen && crc_good && !error_at_end && long_enough && arp_match
               && (broadcast || unicast) && copy_valid;
  assign request_valid = evaluate && answer;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      frame_dropped <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_dropped <= evaluate && (body_seen ? crc_good && !error_at_end && !(answer && request_ready)
                                              : 1'b1);
      frame_error <= evaluate && body_seen && (!crc_good || error_at_end);
    end

endmodule
