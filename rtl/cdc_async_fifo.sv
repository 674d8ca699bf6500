module cdc_async_fifo #(
  parameter int WIDTH = 36,
  parameter int ADDRESS_BITS = 4
) (
  input  logic write_clk,
  input  logic write_reset,
  input  logic write_valid,
  output logic write_ready,
  output logic write_stopped,
  output logic write_full,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDRESS_BITS:0] write_count,
  input  logic read_clk,
  input  logic read_reset,
  output logic read_valid,
  input  logic read_ready,
  output logic read_empty,
  output logic [WIDTH-1:0] read_data,
  output logic [ADDRESS_BITS:0] read_count
);

  typedef logic [ADDRESS_BITS:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t to_binary(pointer_t value);
    pointer_t result;
    result[ADDRESS_BITS] = value[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // reset handshake
  // Each side sees the other's reset only through a synchronizer on its own clock, and a reset of
  // either side ends in one clear of both pointers. The write side requests it, the read side stops,
  // clears its pointer and acknowledges, and the write side then clears its own pointer and
  // withdraws the request. The write side starts again last, once the acknowledge has gone.
  logic clear_request;
  logic write_cleared;
  logic pending_seen;
  logic acknowledge_seen;
  logic write_clear;
  logic write_stop;
  logic request_seen;
  logic read_pending;
  logic read_acknowledge;
  logic read_stop;

  cdc_bit_sync #(.WIDTH(2)) write_sees_read (
    .clk     (write_clk),
    .reset   (write_reset),
    .data_in ({read_pending, read_acknowledge}),
    .data_out({pending_seen, acknowledge_seen})
  );

  // one stage more than the pointer, so the cleared write pointer is in place before the read
  // side sees the request withdrawn
  cdc_bit_sync #(.STAGES(3)) read_sees_write (
    .clk     (read_clk),
    .reset   (read_reset),
    .data_in (clear_request),
    .data_out(request_seen)
  );

  assign write_clear = clear_request && acknowledge_seen;
  assign write_stop = clear_request || pending_seen || acknowledge_seen;
  assign read_stop = read_pending || request_seen;

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      clear_request <= 1'b1;
      write_cleared <= 1'b0;
    end else begin
      clear_request <= pending_seen || (clear_request && !write_cleared);
      write_cleared <= clear_request && (write_cleared || acknowledge_seen);
    end

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      read_pending <= 1'b1;
      read_acknowledge <= 1'b0;
    end else begin
      read_pending <= read_pending && !request_seen;
      read_acknowledge <= request_seen;
    end

  logic [WIDTH-1:0] memory [1 << ADDRESS_BITS];

  // The pointers take no reset. A reset that cleared one would move many bits of its Gray code while
  // the other side runs, so each steps by one from a binary count that a reset leaves alone, or
  // returns to zero in the clear while the other side is stopped. The next value does not depend on
  // the enable, so an update cut by a reset moves one Gray bit or none, and the side then stays
  // stopped until the clear.
  /* verilator lint_off PROCASSINIT */
  pointer_t write_binary = '0;
  pointer_t write_gray = '0;
  pointer_t read_binary = '0;
  pointer_t read_gray = '0;
  /* verilator lint_on PROCASSINIT */

  // write side
  pointer_t read_gray_meta;
  pointer_t read_gray_sync;
  pointer_t write_binary_next;
  pointer_t full_gray;
  logic write_enable;

  assign write_enable = write_valid && write_ready;
  assign write_binary_next = write_binary + pointer_t'(write_enable);
  assign full_gray = read_gray_sync ^ {2'b11, {(ADDRESS_BITS - 1){1'b0}}};

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      read_gray_meta <= '0;
      read_gray_sync <= '0;
      write_ready <= 1'b0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      write_ready <= !write_stop && to_gray(write_binary_next) != full_gray;
    end

  always_ff @(posedge write_clk)
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end

  always_ff @(posedge write_clk)
    if (write_enable) memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;

  assign write_full = !write_ready;
  assign write_stopped = write_stop;
  assign write_count = write_stop ? '0 : write_binary - to_binary(read_gray_sync);

  // read side
  pointer_t write_gray_meta;
  pointer_t write_gray_sync;
  logic stored;
  logic fetch;

  assign stored = read_gray != write_gray_sync;
  assign fetch = !read_stop && stored && (!read_valid || read_ready);

  always_ff @(posedge read_clk)
    if (request_seen) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= to_gray(read_binary + 1'b1);
    end

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      read_valid <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
      if (read_stop) read_valid <= 1'b0;
      else if (fetch) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end

  always_ff @(posedge read_clk)
    if (fetch) read_data <= memory[read_binary[ADDRESS_BITS-1:0]];

  assign read_empty = !read_valid;
  assign read_count = (read_stop ? '0 : to_binary(write_gray_sync) - read_binary) + pointer_t'(read_valid);

endmodule
