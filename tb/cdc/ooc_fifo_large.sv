module ooc_fifo_large (
  input  logic write_clk,
  input  logic write_reset,
  input  logic write_valid,
  output logic write_ready,
  input  logic [35:0] write_data,
  output logic [9:0] write_count,
  input  logic read_clk,
  input  logic read_reset,
  output logic read_valid,
  input  logic read_ready,
  output logic [35:0] read_data,
  output logic [9:0] read_count
);

  /* verilator lint_off PINCONNECTEMPTY */
  // the flags are the complements of ready and valid
  cdc_async_fifo #(.WIDTH(36), .ADDRESS_BITS(9)) fifo (
    .write_clk(write_clk),
    .write_reset(write_reset),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_stopped(),
    .write_full(),
    .write_data(write_data),
    .write_count(write_count),
    .read_clk(read_clk),
    .read_reset(read_reset),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_empty(),
    .read_data(read_data),
    .read_count(read_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
