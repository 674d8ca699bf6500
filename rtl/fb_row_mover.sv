module fb_row_mover
  import rim_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic source_reset,

  input  logic [35:0] word,
  input  logic word_valid,
  output logic word_read,

  output logic header_valid,
  output logic [15:0] header_frame,
  output logic [7:0] header_chirp,
  output logic [2:0] header_channel,
  output logic [9:0] header_base,
  output logic header_stale,
  input  logic header_release,

  input  logic [9:0] read_address,
  output logic [31:0] read_data
);

  localparam int DEPTH = 1024;
  localparam logic [8:0] LAST_INDEX = 9'(ROW_WORDS - 1);

  typedef enum logic [1:0] {
    DISCARD,
    IDLE,
    IN_ROW
  } state_t;

  typedef struct packed {
    logic [15:0] frame;
    logic [7:0] chirp;
    logic [2:0] channel;
    logic [9:0] base;
  } header_t;

  state_t state;
  logic [10:0] write_pointer;
  logic [10:0] row_start;
  logic [10:0] release_pointer;
  logic [8:0] index;
  header_t row;

  logic [3:0] tag;
  logic take;
  logic [3:0] expected;
  logic store;

  assign tag = word[35:32];
  assign take = word_valid && word_read;

  always_comb begin
    if (index <= 9'(META_WORDS)) expected = TAG_META;
    else if (index == LAST_INDEX) expected = TAG_LAST;
    else expected = TAG_BIN;
  end

  // room for one more word behind the rows still held for the writer
  assign word_read = !reset && (write_pointer - release_pointer) != 11'(DEPTH);

  // header queue of complete rows, at most three fit in the staging memory
  header_t headers [4];
  logic [2:0] header_write;
  logic [2:0] header_read;
  logic commit;

  assign header_valid = header_write != header_read;
  assign {header_frame, header_chirp, header_channel, header_base} = headers[header_read[1:0]];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= DISCARD;
      write_pointer <= '0;
      row_start <= '0;
      release_pointer <= '0;
      index <= '0;
      row <= '0;
      header_write <= '0;
      header_read <= '0;
    end else begin

      // A start word opens a row wherever it is met, and a row cut short by a reset of
      // proc is overwritten, because the write pointer returns to its start.
      if (take) begin
        if (tag == TAG_START) begin
          state <= IN_ROW;
          index <= 9'd1;
          write_pointer <= row_start + 1'b1;
          row.frame <= word[31:16];
          row.chirp <= word[15:8];
          row.channel <= word[2:0];
          row.base <= row_start[9:0];
        end else if (state == IN_ROW) begin
          if (tag == expected) begin
            index <= index + 1'b1;
            write_pointer <= write_pointer + 1'b1;
            if (index == LAST_INDEX) begin
              state <= IDLE;
              row_start <= write_pointer + 1'b1;
            end
          end else begin
            state <= DISCARD;
            write_pointer <= row_start;
          end
        end else begin
          state <= DISCARD;
        end
      end

      if (commit) header_write <= header_write + 1'b1;

      if (header_release) begin
        header_read <= header_read + 1'b1;
        release_pointer <= release_pointer + 11'(ROW_WORDS);
      end
    end

  assign commit = take && tag == TAG_LAST && state == IN_ROW && index == LAST_INDEX;

  always_ff @(posedge clk)
    if (commit) headers[header_write[1:0]] <= row;

  // rows staged before a proc reset
  // Every row staged while the notice is high came before the reset, because the notice lasts until
  // the reset's release has reached mem and no later row can be complete by then. In the cycle after
  // a notice cycle the stale rows are the whole queue. The count is held from the queue rather than
  // from commit, which comes from the row FIFO's read data and has no time left for the adder.
  logic notice;
  logic [2:0] queued;
  logic [2:0] stale_rows;

  assign queued = header_write - header_read;

  always_ff @(posedge clk or posedge reset)
    if (reset) notice <= 1'b0;
    else notice <= source_reset;

  always_ff @(posedge clk or posedge reset)
    if (reset) stale_rows <= '0;
    else if (notice) stale_rows <= queued - 3'(header_release && queued != '0);
    else if (header_release && stale_rows != '0) stale_rows <= stale_rows - 1'b1;

  assign header_stale = notice ? queued != '0 : stale_rows != '0;

  // staging memory
  logic [31:0] memory [DEPTH];
  logic [9:0] store_address;

  assign store = take && (tag == TAG_START || (state == IN_ROW && tag == expected));
  assign store_address = tag == TAG_START ? row_start[9:0] : write_pointer[9:0];

  always_ff @(posedge clk)
    if (store) memory[store_address] <= word[31:0];

  always_ff @(posedge clk) read_data <= memory[read_address];

endmodule
