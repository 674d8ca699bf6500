module frame_buffer
  import rim_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 20_000,
  parameter bit IO_CELLS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic clk_sdram,
  input  logic stream_enable,
  input  logic ended_valid [2],
  input  logic [15:0] ended_frame [2],
  input  logic [7:0] ended_chirp [2],

  input  logic [35:0] row_word [2],
  input  logic row_valid [2],
  output logic row_read [2],
  input  logic row_source_reset [2],

  output logic [35:0] packet_word,
  output logic packet_write,
  input  logic packet_ready,
  input  logic packet_peer_reset,

  output logic [15:0] frames_dropped,
  output logic [3:0] buffer_state,

  output logic sdram_clk,
  output logic sdram_cke,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic [1:0] sdram_ba,
  output logic [11:0] sdram_addr,
  output logic [3:0] sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  localparam int TAG_BITS = 14;

  // transfer kinds carried in the tag
  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] STAGING = 2'd1;
  localparam logic [1:0] META_READ = 2'd2;
  localparam logic [1:0] PACKET_READ = 2'd3;

  typedef enum logic [1:0] {
    FREE,
    WRITING,
    FULL,
    READING
  } buffer_state_t;

  typedef struct packed {
    logic [1:0] kind;
    logic meta;
    logic stream;
    logic [9:0] address;
  } tag_t;

  // row movers and staging
  logic header_valid [2];
  logic [15:0] header_frame [2];
  logic [7:0] header_chirp [2];
  logic [2:0] header_channel [2];
  logic [9:0] header_base [2];
  logic header_stale [2];
  logic header_release [2];
  logic [9:0] staging_address;
  logic [31:0] staging_data [2];
  logic restart;

  // both units take their reset from the one proc reset, so either notice stands for it
  assign restart = row_source_reset[0] || row_source_reset[1];

  for (genvar s = 0; s < 2; s++) begin : g_stream
    fb_row_mover mover (
      .clk,
      .reset,
      .source_reset  (restart),
      .word          (row_word[s]),
      .word_valid    (row_valid[s]),
      .word_read     (row_read[s]),
      .header_valid  (header_valid[s]),
      .header_frame  (header_frame[s]),
      .header_chirp  (header_chirp[s]),
      .header_channel(header_channel[s]),
      .header_base   (header_base[s]),
      .header_stale  (header_stale[s]),
      .header_release(header_release[s]),
      .read_address  (staging_address),
      .read_data     (staging_data[s])
    );
  end

  // buffer ownership
  buffer_state_t state [2];
  logic [15:0] buffer_frame [2];
  logic [15:0] buffer_allocation [2];
  logic [7:0] buffer_last_chirp [2];
  logic buffer_dropped_before [2];
  logic write_next;
  logic read_next;

  logic allocate;
  logic close;
  logic [15:0] open_frame;
  logic [15:0] open_allocation;
  logic [7:0] open_last_chirp;
  logic open_dropped_before;
  logic take;
  logic release_buffer;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state[0] <= FREE;
      state[1] <= FREE;
      write_next <= 1'b0;
      read_next <= 1'b0;
    end else begin
      if (allocate) state[write_next] <= WRITING;
      if (close) begin
        state[write_next] <= FULL;
        write_next <= !write_next;
      end
      if (take) state[read_next] <= READING;
      if (release_buffer) begin
        state[read_next] <= FREE;
        read_next <= !read_next;
      end
    end

  // the last chirp is known for certain only once the frame closes
  always_ff @(posedge clk) begin
    if (allocate) begin
      buffer_frame[write_next] <= open_frame;
      buffer_allocation[write_next] <= open_allocation;
      buffer_dropped_before[write_next] <= open_dropped_before;
    end
    if (close) buffer_last_chirp[write_next] <= open_last_chirp;
  end

  assign buffer_state = {state[1], state[0]};

  // The metadata area is cleared once after power-up, so that no row of unknown content
  // looks valid. Later resets of mem keep it, because allocation numbers do not repeat.
  logic running;
  logic clear_valid;
  logic clear_ready;
  logic [6:0] clear_index;
  logic clear_done;
  /* verilator lint_off PROCASSINIT */
  logic cleared = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign clear_done = cleared || clear_index[6];
  assign clear_valid = running && !clear_done;

  always_ff @(posedge clk or posedge reset)
    if (reset) clear_index <= '0;
    else if (clear_valid && clear_ready) clear_index <= clear_index + 1'b1;

  always_ff @(posedge clk)
    if (clear_index[6]) cleared <= 1'b1;

  // rows are stored only once the controller runs and the clear is done
  logic store_ready;

  assign store_ready = running && clear_done;

  // writer
  logic writer_valid;
  logic writer_ready;
  logic [1:0] writer_bank;
  logic [11:0] writer_row;
  logic [7:0] writer_column;
  logic [5:0] writer_bursts;
  logic writer_meta;
  logic writer_stream;
  logic [9:0] writer_address;
  logic row_written;
  logic [31:0] marker;

  fb_writer writer (
    .clk,
    .reset,
    .store_ready,
    .stream_enable,
    .restart,
    .ended_valid,
    .ended_frame,
    .ended_chirp,
    .header_valid,
    .header_frame,
    .header_chirp,
    .header_channel,
    .header_base,
    .header_stale,
    .header_release,
    .next               (write_next),
    .next_free          (state[write_next] == FREE),
    .allocate,
    .close,
    .open_frame,
    .open_allocation,
    .open_last_chirp,
    .open_dropped_before,
    .frames_dropped,
    .request_valid      (writer_valid),
    .request_ready      (writer_ready),
    .request_bank       (writer_bank),
    .request_row        (writer_row),
    .request_column     (writer_column),
    .request_bursts     (writer_bursts),
    .request_meta       (writer_meta),
    .request_stream     (writer_stream),
    .request_address    (writer_address),
    .row_written,
    .marker
  );

  // reader
  logic reader_valid;
  logic reader_ready;
  logic reader_meta;
  logic [1:0] reader_bank;
  logic [11:0] reader_row;
  logic [7:0] reader_column;
  logic [5:0] reader_bursts;
  logic meta_valid;
  logic packet_done;
  logic [9:0] queue_space;
  logic header_push;
  logic [35:0] header_word;
  logic packet_lost;
  logic [15:0] lost_frame;
  logic [7:0] lost_chirp;
  logic read_valid;
  logic [1:0] read_kind;
  logic [7:0] read_index;
  logic [31:0] read_word;

  fb_reader reader (
    .clk,
    .reset,
    .stream_enable,
    .next                 (read_next),
    .next_full            (state[read_next] == FULL),
    .buffer_frame         (buffer_frame[read_next]),
    .buffer_allocation    (buffer_allocation[read_next]),
    .buffer_last_chirp    (buffer_last_chirp[read_next]),
    .buffer_dropped_before(buffer_dropped_before[read_next]),
    .frames_dropped,
    .take,
    .release_buffer,
    .request_valid        (reader_valid),
    .request_ready        (reader_ready),
    .request_meta         (reader_meta),
    .request_bank         (reader_bank),
    .request_row          (reader_row),
    .request_column       (reader_column),
    .request_bursts       (reader_bursts),
    .meta_valid,
    .meta_index           (read_index[5:0]),
    .meta_word            (read_word),
    .packet_done,
    .space                (queue_space),
    .push                 (header_push),
    .push_word            (header_word),
    .packet_lost,
    .lost_frame,
    .lost_chirp
  );

  // transfer arbitration: clearing, then writes, then reads
  logic request_valid;
  logic request_ready;
  logic request_write;
  logic [1:0] request_bank;
  logic [11:0] request_row;
  logic [7:0] request_column;
  logic [5:0] request_bursts;
  tag_t request_tag;

  always_comb begin
    request_valid = clear_valid || writer_valid || reader_valid;
    clear_ready = 1'b0;
    writer_ready = 1'b0;
    reader_ready = 1'b0;
    if (clear_valid) begin
      clear_ready = request_ready;
      request_write = 1'b1;
      request_bank = clear_index[1:0];
      request_row = {3'b001, 5'd0, clear_index[5:2]};
      request_column = '0;
      request_bursts = 6'd32;
      request_tag = {CLEAR, 1'b0, 1'b0, 10'd0};
    end else if (writer_valid) begin
      writer_ready = request_ready;
      request_write = 1'b1;
      request_bank = writer_bank;
      request_row = writer_row;
      request_column = writer_column;
      request_bursts = writer_bursts;
      request_tag = {STAGING, writer_meta, writer_stream, writer_address};
    end else begin
      reader_ready = request_ready;
      request_write = 1'b0;
      request_bank = reader_bank;
      request_row = reader_row;
      request_column = reader_column;
      request_bursts = reader_bursts;
      request_tag = {reader_meta ? META_READ : PACKET_READ, 1'b0, 1'b0, 10'd0};
    end
  end

  // controller
  logic write_beat;
  tag_t beat_tag;
  logic [7:0] beat_index;
  logic command_cke;
  logic [3:0] command;
  logic [1:0] command_bank;
  logic [11:0] command_address;
  logic command_mask;

  // only the kind of a returning read is used, the rest of its tag is left to synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_BITS-1:0] read_tag_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  sdram_controller #(
    .TAG_BITS       (TAG_BITS),
    .POWER_UP_CYCLES(POWER_UP_CYCLES)
  ) controller (
    .clk,
    .reset,
    .request_valid,
    .request_ready,
    .request_write,
    .request_bank,
    .request_row,
    .request_column,
    .request_bursts,
    .request_tag,
    .write_beat,
    .beat_tag,
    .beat_index,
    .read_valid,
    .read_tag       (read_tag_bits),
    .read_index,
    .command_cke,
    .command,
    .command_bank,
    .command_address,
    .command_mask,
    .running
  );

  assign read_kind = read_tag_bits[TAG_BITS-1 -: 2];

  // write data: staging read on the beat, chosen and registered the cycle after
  logic beat_write_q;
  logic beat_clear_q;
  logic beat_stream_q;
  logic marker_slot;
  logic [31:0] write_word;

  assign staging_address = beat_tag.address + 10'(beat_index);
  assign row_written = write_beat && beat_tag.kind == STAGING && !beat_tag.meta && beat_index == 8'd255;

  always_ff @(posedge clk) begin
    beat_write_q <= write_beat;
    beat_clear_q <= beat_tag.kind == CLEAR;
    beat_stream_q <= beat_tag.stream;
    marker_slot <= beat_tag.meta && beat_index == 8'(META_WORDS - 1);
  end

  always_ff @(posedge clk)
    if (!beat_write_q || beat_clear_q) write_word <= '0;
    else if (marker_slot) write_word <= marker;
    else write_word <= staging_data[beat_stream_q];

  sdram_phy #(
    .IO_CELLS(IO_CELLS)
  ) phy (
    .clk,
    .clk_sdram,
    .reset,
    .command_cke,
    .command,
    .command_bank,
    .command_address,
    .command_mask,
    .write_beat,
    .write_word,
    .read_word,
    .sdram_clk,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_addr,
    .sdram_dqm,
    .sdram_dq
  );

  // read data to the metadata store or the packet queue
  logic data_push;
  logic [35:0] data_word;

  assign meta_valid = read_valid && read_kind == META_READ;
  assign data_push = read_valid && read_kind == PACKET_READ;
  assign packet_done = data_push && read_index == 8'd255;
  assign data_word = {read_index == 8'd255 ? TAG_LAST : TAG_BIN, read_word};

  fb_packet_queue queue (
    .clk,
    .reset,
    .push             (header_push || data_push),
    .push_word        (header_push ? header_word : data_word),
    .space            (queue_space),
    .packet_word,
    .packet_write,
    .packet_ready,
    .packet_peer_reset,
    .packet_lost,
    .lost_frame,
    .lost_chirp
  );

endmodule
