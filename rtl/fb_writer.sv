module fb_writer
  import rim_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic store_ready,
  input  logic stream_enable,
  input  logic restart,
  input  logic ended_valid [2],
  input  logic [15:0] ended_frame [2],
  input  logic [7:0] ended_chirp [2],

  input  logic header_valid [2],
  input  logic [15:0] header_frame [2],
  input  logic [7:0] header_chirp [2],
  input  logic [2:0] header_channel [2],
  input  logic [9:0] header_base [2],
  input  logic header_stale [2],
  output logic header_release [2],

  input  logic next,
  input  logic next_free,
  output logic allocate,
  output logic close,
  output logic [15:0] open_frame,
  output logic [15:0] open_allocation,
  output logic [7:0] open_last_chirp,
  output logic open_dropped_before,
  output logic [15:0] frames_dropped,

  output logic request_valid,
  input  logic request_ready,
  output logic [1:0] request_bank,
  output logic [11:0] request_row,
  output logic [7:0] request_column,
  output logic [5:0] request_bursts,
  output logic request_meta,
  output logic request_stream,
  output logic [9:0] request_address,
  input  logic row_written,

  output logic [31:0] marker
);

  // rows of a frame up to this many frames older than the open one are late rows of a
  // unit that lags, not the start of a new frame
  localparam logic [15:0] LAG_FRAMES = 16'd15;

  // An open frame also closes after 8,192 idle cycles with no row to handle. Rows of one frame
  // are at most a chirp period (5,001 cycles) and one row write apart, so the time-out ends
  // only a frame whose last chirp lost rows.
  localparam int IDLE_BITS = 13;

  typedef enum logic [2:0] {
    PICK,
    DECIDE,
    META,
    DATA,
    FLUSH,
    RELEASE
  } state_t;

  typedef enum logic [1:0] {
    STORE,
    DROP,
    SKIP
  } mode_t;

  state_t state;
  mode_t mode;
  logic open;
  logic [1:0] waiting;
  logic [1:0] seen;
  logic [3:0] last_rows;
  logic stream;
  logic turn;
  logic drop_pending;

  logic [15:0] frame;
  logic [7:0] chirp;
  logic [2:0] channel;
  logic [9:0] base;
  logic [15:0] age;
  logic counted;
  logic [IDLE_BITS-1:0] idle_cycles;

  // A proc reset restarts the frame numbers. A frame opened before it is marked cut, and only
  // rows staged before the reset may still join it, so a new frame with the same number never
  // does. The cut frame closes as soon as no such row is left.
  logic cut;
  logic current;
  logic cut_done;

  assign current = !cut || header_stale[stream];
  assign cut_done = open && cut && !restart && (!header_stale[0] || waiting[0]) && (!header_stale[1] || waiting[1]);

  assign age = open_frame - frame;
  assign counted = chirp == open_last_chirp;
  assign marker = {open_allocation, chirp, 5'd0, channel};

  // the row leaves staging as the writer leaves RELEASE, so PICK sees the next one
  assign header_release[0] = state == RELEASE && !stream;
  assign header_release[1] = state == RELEASE && stream;

  // a row in staging that the writer may look at, rows from before a proc reset first
  logic [1:0] ready;
  logic any_stale;

  assign any_stale = header_stale[0] || header_stale[1];

  for (genvar s = 0; s < 2; s++) begin : g_ready
    assign ready[s] = header_valid[s] && !waiting[s] && (header_stale[s] || !any_stale);
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= PICK;
      mode <= SKIP;
      open <= 1'b0;
      waiting <= '0;
      seen <= '0;
      last_rows <= '0;
      stream <= 1'b0;
      turn <= 1'b0;
      drop_pending <= 1'b0;
      frame <= '0;
      chirp <= '0;
      channel <= '0;
      base <= '0;
      open_frame <= '0;
      open_last_chirp <= '0;
      open_dropped_before <= 1'b0;
      frames_dropped <= '0;
      cut <= 1'b0;
      allocate <= 1'b0;
      close <= 1'b0;
      idle_cycles <= '0;
    end else begin
      allocate <= 1'b0;
      close <= 1'b0;

      if (state == PICK && open && ready == '0) idle_cycles <= idle_cycles + 1'b1;
      else idle_cycles <= '0;

      // last chirp of the open frame
      // The capture takes FRAME_CONFIG at its own frame start, so a write early in a frame
      // reaches mem before the frame's rows do. The last chirp therefore comes from the ticks,
      // in the list of the two frames whose active part ended last. An entry arrives a chirp
      // period before the rows of its chirp, and until then the frame is taken to run to 127.
      if (open && !cut) begin
        if (ended_valid[0] && ended_frame[0] == open_frame) open_last_chirp <= ended_chirp[0];
        else if (ended_valid[1] && ended_frame[1] == open_frame) open_last_chirp <= ended_chirp[1];
      end

      case (state)
        PICK:
          if (cut_done) begin
            close <= mode == STORE;
            open <= 1'b0;
            waiting <= '0;
          end else if (ready != '0) begin
            stream <= ready[turn] ? turn : !turn;
            turn <= !turn;
            frame <= header_frame[ready[turn] ? turn : !turn];
            chirp <= header_chirp[ready[turn] ? turn : !turn];
            channel <= header_channel[ready[turn] ? turn : !turn];
            base <= header_base[ready[turn] ? turn : !turn];
            state <= DECIDE;
          end else if (open && idle_cycles == '1) begin
            close <= mode == STORE;
            open <= 1'b0;
            waiting <= '0;
          end

        DECIDE:
          if (!open) begin
            // The first row of a frame decides where the whole frame goes. Until the SDRAM
            // can take rows, frames are dropped and their rows discarded, so that the row
            // FIFOs keep draining and no unit overruns.
            open <= 1'b1;
            open_frame <= frame;
            open_last_chirp <= 8'd127;
            cut <= header_stale[stream];
            last_rows <= '0;
            seen <= '0;
            waiting <= '0;
            if (!stream_enable) mode <= SKIP;
            else if (store_ready && next_free) begin
              mode <= STORE;
              allocate <= 1'b1;
              open_dropped_before <= drop_pending;
              drop_pending <= 1'b0;
            end else begin
              mode <= DROP;
              drop_pending <= 1'b1;
              if (frames_dropped != 16'hFFFF) frames_dropped <= frames_dropped + 1'b1;
            end
          end else if (current && frame == open_frame) begin
            seen[stream] <= 1'b1;
            if (mode == STORE && chirp <= open_last_chirp) state <= META;
            else state <= RELEASE;
          end else if (current && !seen[stream] && age != '0 && age <= LAG_FRAMES) begin
            state <= RELEASE;
          end else begin
            // this unit has moved on, the frame closes once both have
            waiting[stream] <= 1'b1;
            state <= PICK;
            if (waiting[!stream]) begin
              close <= mode == STORE;
              open <= 1'b0;
              waiting <= '0;
            end
          end

        META:
          if (request_ready) state <= DATA;

        DATA:
          if (request_ready) state <= FLUSH;

        FLUSH:
          if (row_written) state <= RELEASE;

        RELEASE: begin
          state <= PICK;
          if (frame == open_frame && counted) begin
            last_rows <= last_rows + 1'b1;
            if (last_rows == 4'(CHANNELS - 1)) begin
              close <= mode == STORE;
              open <= 1'b0;
              waiting <= '0;
            end
          end
        end

        default: state <= PICK;
      endcase

      if (restart) cut <= 1'b1;
    end

  // The allocation number marks the rows of a buffer. It has no reset and never repeats
  // within 65,535 allocations, so rows stored before a reset of mem never look valid.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] allocation = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (state == DECIDE && !open && stream_enable && store_ready && next_free)
      allocation <= allocation == 16'hFFFF ? 16'd1 : allocation + 1'b1;

  assign open_allocation = allocation;

  // SDRAM placement of the row: data in bank channel[1:0], metadata with its chirp
  always_comb begin
    request_valid = state == META || state == DATA;
    request_meta = state == META;
    request_stream = stream;
    if (state == META) begin
      request_bank = chirp[1:0];
      request_row = {4'b0010, 4'd0, next, chirp[6:4]};
      request_column = {chirp[3:2], channel, 3'd0};
      request_bursts = 6'd1;
      request_address = base + 10'd1;
    end else begin
      request_bank = channel[1:0];
      request_row = {3'b000, next, chirp[6:0], channel[2]};
      request_column = '0;
      request_bursts = 6'd32;
      request_address = base + 10'(1 + META_WORDS);
    end
  end

endmodule
