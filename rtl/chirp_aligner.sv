module chirp_aligner
  import rim_pkg::*;
#(
  parameter int PROC_PERIOD_PS = 11111,
  parameter int MEASURE_LOG2 = 12
) (
  input  logic              clk,
  input  logic              reset,

  // proc copies of the sequencer registers, used by the synthetic timebase
  input  logic [7:0]        frame_config,
  input  logic [9:0]        first_sample,
  input  logic [9:0]        frame_period,

  // capture sides, index 0 left, 1 right
  input  logic [1:0]        word_valid,
  output logic [1:0]        word_ready,
  input  logic [1:0][15:0]  word_count,
  input  logic [1:0][63:0]  word_samples,
  input  logic [1:0][9:0]   word_position,
  input  logic [1:0][9:0]   word_chirp,
  input  logic [1:0]        word_window,
  input  logic [1:0]        word_active,
  input  logic [1:0]        word_last_chirp,
  input  logic [1:0]        word_timebase,
  input  logic [1:0]        word_bit_shift,
  input  logic [1:0]        clock_alive,
  input  logic [1:0]        pattern_locked,
  output logic [1:0]        side_reset,
  output logic [1:0]        master_select,
  output logic [1:0]        load_valid,
  input  logic [1:0]        load_ready,
  output logic [15:0]       load_count,
  output logic [9:0]        load_position,
  output logic [9:0]        load_chirp,

  // stream to the detectors
  output logic              sample_valid,
  output logic              sample_first,
  output logic [15:0]       sample_data [CHANNELS],
  output logic              tick,
  output tick_info_t        tick_info,
  output logic              window_flags_valid,
  output logic [15:0]       window_flags,

  // status
  output logic [1:0]        side_flagged,
  output logic [1:0]        capture_reset_seen,
  output logic [1:0][15:0]  lost_count,
  output logic [1:0][15:0]  misaligned_count,
  output logic [15:0]       handover_count,
  output logic [31:0]       capture_status
);

  localparam int SIDES = 2;
  localparam int ENTRIES = 3;
  localparam int MEASURE_SAMPLES = 1 << MEASURE_LOG2;
  localparam int SUM_BITS = MEASURE_LOG2 + 8;

  // Arrival differences are kept in units of 2^-MEASURE_LOG2 proc cycles, so the sum of
  // MEASURE_SAMPLES differences in cycles is already their mean in these units.
  localparam int SAMPLE_UNITS = int'((64'd50000 << MEASURE_LOG2) / 64'(PROC_PERIOD_PS));
  localparam int HALF_UNITS = SAMPLE_UNITS / 2;
  localparam int BIT_UNITS = SAMPLE_UNITS / 16;
  localparam int ACCEPT_UNITS = int'((64'd20000 << MEASURE_LOG2) / 64'(PROC_PERIOD_PS));

  // cycle counts, 6, 6 and 7 at 90 MHz
  localparam int PAIR_DELAY = (60000 + PROC_PERIOD_PS - 1) / PROC_PERIOD_PS;
  localparam int SLOT_DEADLINE = (60000 + PROC_PERIOD_PS - 1) / PROC_PERIOD_PS;
  localparam int GAP_LIMIT = (75000 + PROC_PERIOD_PS - 1) / PROC_PERIOD_PS;
  localparam int MIN_SPACING = 4;
  localparam int GAP_MEMORY = 127;
  localparam int SETTLE_CYCLES = 3;

  localparam int LEAD = 64;
  localparam int LEAD_ALONE = 16;
  localparam int LOAD_WINDOW = LEAD + 128;
  localparam int RESET_CYCLES = 63;
  localparam int STABLE_CYCLES = 63;
  localparam int AGE_MAX = 31;
  localparam int WINDOW_TAIL = 64;
  localparam logic [15:0] SIDE_LOST_FLAGS = (16'd1 << FLAG_LEFT_LOST) | (16'd1 << FLAG_RIGHT_LOST);

  typedef enum logic [2:0] {
    SIDE_OFF, SIDE_RESET, SIDE_LOCK, SIDE_ALONE, SIDE_MEASURE, SIDE_LOAD, SIDE_READY, SIDE_PRESENT
  } side_state_t;

  typedef enum logic [1:0] {MODE_SYNTH, MODE_SIDE, MODE_STEP} mode_t;

  typedef struct packed {
    logic [15:0] count;
    logic [63:0] samples;
    logic [9:0]  position;
    logic [9:0]  chirp;
    logic        window;
    logic        active;
    logic        last_chirp;
    logic        timebase;
    logic        frame_start;
    logic        bit_shift;
  } entry_t;

  assign word_ready = '1;

  side_state_t state [SIDES];
  mode_t mode;
  logic master;
  logic other;
  logic [15:0] expect_count;
  logic [15:0] other_offset;
  logic [15:0] side_expect [SIDES];
  logic [1:0] settle [SIDES];
  logic [3:0] since_slot;
  logic synth_long;
  logic [SIDES-1:0] flag_now;
  logic [SIDES-1:0] present;

  assign other = !master;

  // arrival buffers
  // Every word is taken the cycle it shows, so an entry's age counts proc cycles since its
  // arrival and the arrival difference of two entries is the difference of their ages. The
  // hit vectors are registered against the next entries, so they always describe the
  // entries in place. After the expected counts change they settle for SETTLE_CYCLES.
  entry_t entry [SIDES][ENTRIES];
  entry_t incoming [SIDES];
  logic [ENTRIES-1:0] entry_valid [SIDES];
  logic [4:0] entry_age [SIDES][ENTRIES];
  logic [ENTRIES-1:0] next_valid [SIDES];
  logic [4:0] next_age [SIDES][ENTRIES];
  logic [15:0] next_count [SIDES][ENTRIES];
  logic [ENTRIES-1:0] hit [SIDES];
  logic [ENTRIES-1:0] ripe [SIDES];
  logic [6:0] gap_timer [SIDES];
  logic [SIDES-1:0] gap_now;
  logic [SIDES-1:0] gap_seen;
  logic [SIDES-1:0] clear_side;

  function automatic logic [4:0] older(logic [4:0] age);
    return (age == 5'(AGE_MAX)) ? age : age + 5'd1;
  endfunction

  // Fields of array elements are read through these, because Icarus cannot select a member
  // of an unpacked array element.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] count_of(entry_t item);
    return item.count;
  endfunction

  function automatic logic [63:0] samples_of(entry_t item);
    return item.samples;
  endfunction

  function automatic logic shift_of(entry_t item);
    return item.bit_shift;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb
    for (int s = 0; s < SIDES; s++) begin
      incoming[s] = {word_count[s], word_samples[s], word_position[s], word_chirp[s], word_window[s],
                     word_active[s], word_last_chirp[s], word_timebase[s],
                     word_timebase[s] && word_position[s] == 10'd0 && word_chirp[s] == 10'd0,
                     word_bit_shift[s]};
      for (int e = 0; e < ENTRIES; e++) begin
        next_valid[s][e] = entry_valid[s][e];
        next_age[s][e] = older(entry_age[s][e]);
        next_count[s][e] = count_of(entry[s][e]);
      end
      if (word_valid[s]) begin
        for (int e = 1; e < ENTRIES; e++) begin
          next_valid[s][e] = entry_valid[s][e-1];
          next_age[s][e] = older(entry_age[s][e-1]);
          next_count[s][e] = count_of(entry[s][e-1]);
        end
        next_valid[s][0] = 1'b1;
        next_age[s][0] = 5'd0;
        next_count[s][0] = word_count[s];
      end
      if (clear_side[s]) next_valid[s] = '0;
      gap_now[s] = word_valid[s] && entry_valid[s][0] && entry_age[s][0] >= 5'(GAP_LIMIT);
    end

  // the entry data takes no reset, an entry counts only while its valid bit is set
  always_ff @(posedge clk)
    for (int s = 0; s < SIDES; s++)
      if (word_valid[s]) begin
        for (int e = 1; e < ENTRIES; e++) entry[s][e] <= entry[s][e-1];
        entry[s][0] <= incoming[s];
      end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      for (int s = 0; s < SIDES; s++) begin
        entry_valid[s] <= '0;
        for (int e = 0; e < ENTRIES; e++) entry_age[s][e] <= '0;
        hit[s] <= '0;
        ripe[s] <= '0;
        gap_timer[s] <= '0;
      end
      gap_seen <= '0;
    end else begin
      for (int s = 0; s < SIDES; s++) begin
        entry_valid[s] <= next_valid[s];
        for (int e = 0; e < ENTRIES; e++) begin
          entry_age[s][e] <= next_age[s][e];
          hit[s][e] <= next_valid[s][e] && next_count[s][e] == side_expect[s];
          ripe[s][e] <= next_age[s][e] >= 5'(PAIR_DELAY);
        end
        gap_seen[s] <= gap_now[s];
        if (gap_now[s])
          gap_timer[s] <= 7'(GAP_MEMORY);
        else if (gap_timer[s] != 7'd0)
          gap_timer[s] <= gap_timer[s] - 7'd1;
      end
    end

  // picks
  entry_t pick [SIDES];
  logic [4:0] pick_age [SIDES];
  logic [SIDES-1:0] found;
  logic [SIDES-1:0] found_ripe;
  /* verilator lint_off UNUSEDSIGNAL */
  // the samples leave through pick, each of these feeds the slot fields only
  entry_t master_entry;
  entry_t other_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] master_age;
  logic [4:0] other_age;
  logic master_found;
  logic other_found;

  always_comb begin
    for (int s = 0; s < SIDES; s++) begin
      pick[s] = '0;
      pick_age[s] = '0;
      for (int e = 0; e < ENTRIES; e++)
        if (hit[s][e]) begin
          pick[s] = pick[s] | entry[s][e];
          pick_age[s] = pick_age[s] | entry_age[s][e];
        end
      found[s] = |hit[s];
      found_ripe[s] = |(hit[s] & ripe[s]);
    end
    master_entry = pick[master];
    other_entry = pick[other];
    master_age = pick_age[master];
    other_age = pick_age[other];
    master_found = found[master] && settle[master] == 2'd0;
    other_found = found[other];
  end

  // synthetic timebase, continuing from the last slot
  // The next synthetic slot is registered. Slots are at least four cycles apart, so it is
  // always up to date when the next one fires.
  logic [9:0] slot_position;
  logic [9:0] slot_chirp;
  logic slot_last_chirp;
  logic slot_active;
  logic slot_started;
  logic [9:0] synth_position;
  logic [9:0] synth_chirp;
  logic synth_last_chirp;
  logic synth_frame_start;
  logic synth_window;
  logic synth_active;
  logic [9:0] next_position;
  logic [9:0] next_chirp;
  logic [9:0] period_used;
  logic frame_opened;

  always_comb begin
    period_used = (frame_period == 10'd0) ? 10'd1 : frame_period;
    if (!slot_started) begin
      next_position = '0;
      next_chirp = '0;
    end else if (slot_position >= 10'd999) begin
      next_position = '0;
      next_chirp = slot_last_chirp ? 10'd0 : slot_chirp + 10'd1;
    end else begin
      next_position = slot_position + 10'd1;
      next_chirp = slot_chirp;
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      synth_position <= '0;
      synth_chirp <= '0;
      synth_last_chirp <= 1'b0;
      synth_frame_start <= 1'b1;
      synth_window <= 1'b0;
      synth_active <= 1'b1;
    end else begin
      synth_position <= next_position;
      synth_chirp <= next_chirp;
      synth_last_chirp <= next_chirp >= period_used - 10'd1;
      synth_frame_start <= next_position == 10'd0 && next_chirp == 10'd0;
      synth_window <= next_position == first_sample;
      // An active part once ended stays ended until the next frame, whatever FRAME_CONFIG does.
      // A frame whose chirp 0 got no window also stays idle, because its later chirps would carry
      // the number of the frame before.
      synth_active <= next_chirp < {2'b00, frame_config} && (next_chirp == '0 || slot_active && frame_opened);
    end

  // slot scheduling
  logic synth_due;
  logic [SIDES-1:0] alone_ready;
  logic alone_join;
  logic alone_side;
  logic fire_side;
  logic fire_synth;
  logic fire;
  logic deadline;
  logic other_usable;
  logic join_now;
  logic [1:0] used;
  logic step_ready;
  logic step_bad;

  always_comb begin
    synth_due = since_slot >= (synth_long ? 4'd5 : 4'd4);
    for (int s = 0; s < SIDES; s++)
      alone_ready[s] = state[s] == SIDE_ALONE && entry_valid[s][0] && entry_age[s][0] < 5'd8;
    alone_side = !alone_ready[0];
    alone_join = mode == MODE_SYNTH && synth_due && synth_frame_start && (|alone_ready);

    fire_side = mode == MODE_SIDE && found_ripe[master] && settle[master] == 2'd0 &&
                since_slot >= 4'(MIN_SPACING) && !flag_now[master];
    fire_synth = mode == MODE_SYNTH && synth_due && !alone_join;
    fire = fire_side || fire_synth;
    deadline = mode == MODE_SIDE && settle[master] == 2'd0 && !found[master] &&
               since_slot >= 4'(SLOT_DEADLINE);

    other_usable = settle[other] == 2'd0 && !flag_now[other];
    join_now = state[other] == SIDE_READY && master_entry.frame_start;
    used = '0;
    used[master] = fire_side;
    used[other] = fire_side && other_usable && other_found && (state[other] == SIDE_PRESENT || join_now);

    step_ready = mode == MODE_STEP && master_found && master_entry.frame_start;
    step_bad = mode == MODE_STEP && master_found && !master_entry.frame_start;
  end

  // slot record for the checks a cycle later
  logic fired;
  logic fired_found;
  logic signed [5:0] fired_difference;
  logic [15:0] fired_count;
  logic [9:0] fired_other_position;
  logic [9:0] fired_other_chirp;
  logic fired_other_timebase;
  logic fired_master_shift;
  logic fired_other_shift;
  logic fired_consistent;

  assign fired_consistent = fired_other_timebase && fired_other_position == slot_position &&
                            fired_other_chirp == slot_chirp;

  // continuous pairing check
  logic signed [4:0] box [8];
  logic signed [7:0] box_sum;
  logic [3:0] box_fill;
  logic signed [16:0] joined_raw;
  logic box_armed;
  logic signed [19:0] box_deviation;
  logic box_trip;
  logic signed [4:0] difference_clamped;

  always_comb begin
    if (fired_difference > 6'sd15) difference_clamped = 5'sd15;
    else if (fired_difference < -6'sd15) difference_clamped = -5'sd15;
    else difference_clamped = 5'(fired_difference);
  end

  // offset measurement
  logic measure_armed;
  logic measure_finished;
  logic [MEASURE_LOG2:0] measure_count;
  logic signed [SUM_BITS-1:0] measure_sum;
  logic [3:0] measure_restarts;
  logic measure_done;
  logic measure_adjust;
  logic measure_judge;
  logic signed [SUM_BITS-1:0] corrected;
  logic signed [SUM_BITS-1:0] raw_kept;
  logic [15:0] candidate;
  logic signed [15:0] status_difference;
  logic measure_accept;
  logic measure_reject;
  logic measure_restart;
  logic measure_give_up;
  logic [15:0] other_latest;
  logic signed [SUM_BITS-1:0] latency_correction;

  assign other_latest = word_valid[other] ? word_count[other] : count_of(entry[other][0]);
  assign measure_accept = corrected <= SUM_BITS'(ACCEPT_UNITS) && corrected >= -SUM_BITS'(ACCEPT_UNITS);
  assign measure_reject = measure_judge && !measure_accept && state[other] == SIDE_MEASURE;
  assign measure_restart = measure_armed && !measure_finished &&
                           ((fired && settle[other] == 2'd0 && !fired_found) || gap_seen[other]);
  assign measure_give_up = state[other] == SIDE_MEASURE && measure_restart && measure_restarts == 4'hf;

  always_comb
    case ({fired_other_shift, fired_master_shift})
      2'b10: latency_correction = SUM_BITS'(BIT_UNITS);
      2'b01: latency_correction = -SUM_BITS'(BIT_UNITS);
      default: latency_correction = '0;
    endcase

  // timebase loads
  logic [1:0] load_phase;
  logic [1:0] load_retries;
  logic [7:0] load_slots;
  logic [4:0] load_good;
  logic load_request;
  logic load_give_up;
  logic [9:0] lead_position;
  logic [9:0] lead_chirp;

  assign load_give_up = state[other] == SIDE_LOAD && load_phase == 2'd2 && load_retries == 2'd3 &&
                        load_slots == 8'(LOAD_WINDOW);

  always_comb begin
    if (slot_position + 10'(LEAD) >= 10'd1000) begin
      lead_position = slot_position + 10'(LEAD) - 10'd1000;
      lead_chirp = slot_last_chirp ? 10'd0 : slot_chirp + 10'd1;
    end else begin
      lead_position = slot_position + 10'(LEAD);
      lead_chirp = slot_chirp;
    end
  end

  // step timer
  logic [10:0] step_timer;

  // side events
  // Events are registered and take effect a cycle later. A side being flagged raises no
  // new event, so each loss is counted once.
  logic [SIDES-1:0] event_lost;
  logic [SIDES-1:0] event_misaligned;
  logic [SIDES-1:0] lost;
  logic [SIDES-1:0] misaligned;
  logic [SIDES-1:0] watched;
  logic trip_master;

  assign trip_master = gap_timer[master] != 7'd0 && gap_timer[other] == 7'd0;

  always_comb begin
    event_lost = '0;
    event_misaligned = '0;
    for (int s = 0; s < SIDES; s++) begin
      watched[s] = state[s] == SIDE_ALONE || state[s] == SIDE_MEASURE || state[s] == SIDE_LOAD ||
                  state[s] == SIDE_READY || state[s] == SIDE_PRESENT;
      if (watched[s] && !clock_alive[s]) event_lost[s] = 1'b1;
      else if (watched[s] && !pattern_locked[s]) event_misaligned[s] = 1'b1;
    end

    if (deadline) event_lost[master] = 1'b1;

    // A dropped word leaves the master's count intact and only delays the next word, so
    // without a present side to pair against its own arrival spacing is the only witness.
    if (mode == MODE_SIDE && !present[other] && gap_seen[master]) event_lost[master] = 1'b1;

    if (fire_side && other_usable && !other_found &&
        (state[other] == SIDE_LOAD || state[other] == SIDE_READY || state[other] == SIDE_PRESENT))
      event_lost[other] = 1'b1;

    if (box_trip && present[other] && present[master]) begin
      if (trip_master) event_misaligned[master] = 1'b1;
      else event_misaligned[other] = 1'b1;
    end

    if (measure_reject || measure_give_up || load_give_up) event_misaligned[other] = 1'b1;

    // a word dropped after the sum is complete moves an offset that is already taken
    if (gap_seen[other] && (state[other] == SIDE_LOAD || state[other] == SIDE_READY ||
                            (state[other] == SIDE_MEASURE && measure_finished)))
      event_misaligned[other] = 1'b1;

    if (step_bad || (mode == MODE_STEP && step_timer == '1)) event_misaligned[master] = 1'b1;

    event_lost = event_lost & ~flag_now;
    event_misaligned = event_misaligned & ~flag_now & ~event_lost;
  end

  assign flag_now = lost | misaligned;

  // output stage and control
  logic [9:0] window_left;
  logic [31:0] slot_count;
  logic [15:0] frame_number;
  logic frame_started;
  logic chirp_idle;
  logic [15:0] flag_events;
  logic [15:0] pending_flags;
  logic [15:0] window_events;
  logic window_collect;
  logic [6:0] window_tail;
  logic handover_now;
  logic [5:0] side_timer [SIDES];
  logic [5:0] stable_timer [SIDES];
  logic [15:0] lock_timer [SIDES];
  logic tick_now;
  logic slot_fire;
  logic slot_window;
  logic slot_synthetic;
  logic [1:0] slot_used;
  logic slot_master_right;
  logic [63:0] slot_samples [SIDES];
  logic [9:0] fire_position;
  logic [9:0] fire_chirp;
  logic fire_window;
  logic fire_active;
  logic fire_last_chirp;

  // window starts
  // A mark less than TICK_SPACING cycles after a window start that handed an active chirp to the FFT
  // units (the chirp two window starts back) is not taken. Only a raised FIRST_SAMPLE brings one, and
  // the busy units would ignore its tick and lose the chirp before it. A chirp cut by a restart still
  // counts as active here, although the detectors release it idle.
  // The count starts two cycles after that slot and the permission is registered, so both lag by
  // two cycles, which the four cycles between slots cover.
  localparam int TICK_SPACING = 1573;
  logic [10:0] since_window;
  logic window_allowed;
  logic [1:0] window_active;
  logic window_taken;
  logic window_restart;

  assign window_taken = fire_window && window_allowed;

  always_comb
    for (int s = 0; s < SIDES; s++) begin
      present[s] = state[s] == SIDE_PRESENT;
      side_flagged[s] = !present[s];
      side_reset[s] = state[s] == SIDE_RESET;
      clear_side[s] = state[s] == SIDE_RESET;
    end

  always_comb
    if (fire_side) begin
      fire_position = master_entry.position;
      fire_chirp = master_entry.chirp;
      fire_window = master_entry.window;
      fire_active = master_entry.active;
      fire_last_chirp = master_entry.last_chirp;
    end else begin
      fire_position = synth_position;
      fire_chirp = synth_chirp;
      fire_window = synth_window;
      fire_active = synth_active;
      fire_last_chirp = synth_last_chirp;
    end

  assign handover_now = mode == MODE_SIDE && flag_now[master] && present[other] && !flag_now[other];
  assign tick_now = slot_fire && slot_window;

  // a window that cuts the running one of its own chirp keeps the frame number
  assign window_restart = window_left != 10'd0 && slot_chirp == tick_info.chirp;

  // flag events of this cycle
  always_comb begin
    flag_events = '0;
    for (int s = 0; s < SIDES; s++) begin
      flag_events[FLAG_LEFT_LOST + s] = (slot_fire && !slot_used[s]) || flag_now[s];
      flag_events[FLAG_LEFT_MISALIGNED + s] = misaligned[s];
    end
    flag_events[FLAG_MASTER_HANDOVER] = handover_now;
    flag_events[FLAG_TIMEBASE_STEP] = mode == MODE_STEP && step_ready && !flag_now[master];
    flag_events[FLAG_NO_SIDE] = slot_fire && slot_synthetic;
  end

  // master select registered, because each capture synchronizes it into its own clock
  always_ff @(posedge clk or posedge reset)
    if (reset) master_select <= '0;
    else
      for (int s = 0; s < SIDES; s++)
        master_select[s] <= (mode == MODE_SIDE || mode == MODE_STEP) && master == 1'(s);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      mode <= MODE_SYNTH;
      master <= 1'b0;
      expect_count <= '0;
      other_offset <= '0;
      for (int s = 0; s < SIDES; s++) begin
        side_expect[s] <= '0;
        settle[s] <= '0;
        state[s] <= SIDE_LOCK;
        side_timer[s] <= '0;
        stable_timer[s] <= '0;
        lock_timer[s] <= '0;
      end
      since_slot <= '1;
      synth_long <= 1'b0;
      lost <= '0;
      misaligned <= '0;
      slot_position <= '0;
      slot_chirp <= '0;
      slot_last_chirp <= 1'b0;
      slot_started <= 1'b0;
      since_window <= '1;
      window_allowed <= 1'b1;
      window_active <= '0;
      frame_opened <= 1'b0;
      slot_fire <= 1'b0;
      slot_window <= 1'b0;
      slot_active <= 1'b0;
      slot_synthetic <= 1'b0;
      slot_used <= '0;
      slot_master_right <= 1'b0;
      fired <= 1'b0;
      fired_found <= 1'b0;
      fired_difference <= '0;
      fired_count <= '0;
      fired_other_position <= '0;
      fired_other_chirp <= '0;
      fired_other_timebase <= 1'b0;
      fired_master_shift <= 1'b0;
      fired_other_shift <= 1'b0;
      for (int i = 0; i < 8; i++) box[i] <= '0;
      box_sum <= '0;
      box_fill <= '0;
      box_armed <= 1'b0;
      box_deviation <= '0;
      box_trip <= 1'b0;
      joined_raw <= '0;
      measure_armed <= 1'b0;
      measure_finished <= 1'b0;
      measure_count <= '0;
      measure_sum <= '0;
      measure_restarts <= '0;
      measure_done <= 1'b0;
      measure_adjust <= 1'b0;
      measure_judge <= 1'b0;
      corrected <= '0;
      raw_kept <= '0;
      candidate <= '0;
      status_difference <= '0;
      load_phase <= '0;
      load_retries <= '0;
      load_slots <= '0;
      load_good <= '0;
      load_request <= 1'b0;
      load_valid <= '0;
      load_count <= '0;
      load_position <= '0;
      load_chirp <= '0;
      step_timer <= '0;
      capture_reset_seen <= '0;
      lost_count <= '0;
      misaligned_count <= '0;
      handover_count <= '0;
    end else begin
      lost <= event_lost;
      misaligned <= event_misaligned;
      for (int s = 0; s < SIDES; s++) begin
        side_expect[s] <= (1'(s) == master) ? expect_count : expect_count + other_offset;
        if (settle[s] != 2'd0) settle[s] <= settle[s] - 2'd1;
      end
      if (since_slot != 4'hf) since_slot <= since_slot + 4'd1;
      capture_reset_seen <= '0;
      measure_done <= 1'b0;
      measure_adjust <= 1'b0;
      measure_judge <= 1'b0;

      // side start-up
      for (int s = 0; s < SIDES; s++) begin
        side_timer[s] <= side_timer[s] + 6'd1;
        case (state[s])
          // retraining waits for the idle part of the frame
          SIDE_OFF:
            if (chirp_idle) begin
              state[s] <= SIDE_RESET;
              side_timer[s] <= '0;
              capture_reset_seen[s] <= 1'b1;
            end
          SIDE_RESET:
            if (side_timer[s] == 6'(RESET_CYCLES)) begin
              state[s] <= SIDE_LOCK;
              stable_timer[s] <= '0;
              lock_timer[s] <= '0;
            end
          SIDE_LOCK: begin
            lock_timer[s] <= lock_timer[s] + 16'd1;
            if (clock_alive[s] && pattern_locked[s] && entry_valid[s][0] && entry_age[s][0] < 5'd8)
              stable_timer[s] <= stable_timer[s] + 6'd1;
            else
              stable_timer[s] <= '0;
            if (stable_timer[s] == 6'(STABLE_CYCLES) && mode == MODE_SIDE)
              state[s] <= SIDE_MEASURE;
            else if (stable_timer[s] == 6'(STABLE_CYCLES))
              state[s] <= SIDE_ALONE;
            else if (lock_timer[s] == '1)
              state[s] <= SIDE_OFF;
          end
          SIDE_ALONE:
            if (mode == MODE_SIDE && master != 1'(s)) state[s] <= SIDE_MEASURE;
          SIDE_MEASURE, SIDE_LOAD, SIDE_READY:
            if (mode != MODE_SIDE || master == 1'(s)) state[s] <= SIDE_ALONE;
          default: ;
        endcase
      end

      // slot record
      fired <= fire_side;
      if (fire_side) begin
        fired_found <= other_usable && other_found;
        fired_difference <= 6'(master_age) - 6'(other_age);
        fired_count <= expect_count;
        fired_other_position <= other_entry.position;
        fired_other_chirp <= other_entry.chirp;
        fired_other_timebase <= other_entry.timebase;
        fired_master_shift <= master_entry.bit_shift;
        fired_other_shift <= other_entry.bit_shift;
      end

      // offset measurement
      // The first pairing takes the other side's latest word at a master arrival. The mean
      // then lies within a sample of the truth, and the nearer neighbour is chosen at the end.
      // A finished measurement holds its sum until the side leaves the state. A word dropped by
      // the joining side leaves its next word a sample late but still among the kept words, so
      // the later slots pair a sample apart from the earlier ones. Its arrival gap restarts the sum.
      if (state[other] != SIDE_MEASURE || mode != MODE_SIDE) begin
        measure_armed <= 1'b0;
        measure_finished <= 1'b0;
        measure_count <= '0;
        measure_restarts <= '0;
      end else if (!measure_armed && !measure_finished) begin
        if (word_valid[master] && (entry_valid[other][0] || word_valid[other])) begin
          candidate <= other_latest - word_count[master];
          other_offset <= other_latest - word_count[master];
          settle[other] <= 2'(SETTLE_CYCLES);
          measure_armed <= 1'b1;
          measure_count <= '0;
          measure_sum <= '0;
        end
      end else if (measure_restart) begin
        measure_armed <= 1'b0;
        measure_count <= '0;
        measure_restarts <= measure_restarts + 4'd1;
      end else if (!measure_finished && fired && settle[other] == 2'd0) begin
        measure_sum <= measure_sum + SUM_BITS'(fired_difference);
        if (measure_count == (MEASURE_LOG2+1)'(MEASURE_SAMPLES - 1)) begin
          measure_finished <= 1'b1;
          measure_done <= 1'b1;
        end else begin
          measure_count <= measure_count + (MEASURE_LOG2+1)'(1);
        end
      end

      // known latency, then the neighbour nearer in time, then the window
      if (measure_done) begin
        corrected <= measure_sum - latency_correction;
        raw_kept <= measure_sum;
        measure_adjust <= 1'b1;
      end
      if (measure_adjust) begin
        measure_judge <= 1'b1;
        if (corrected > SUM_BITS'(HALF_UNITS)) begin
          corrected <= corrected - SUM_BITS'(SAMPLE_UNITS);
          raw_kept <= raw_kept - SUM_BITS'(SAMPLE_UNITS);
          other_offset <= candidate - 16'd1;
          settle[other] <= 2'(SETTLE_CYCLES);
        end else if (corrected < -SUM_BITS'(HALF_UNITS)) begin
          corrected <= corrected + SUM_BITS'(SAMPLE_UNITS);
          raw_kept <= raw_kept + SUM_BITS'(SAMPLE_UNITS);
          other_offset <= candidate + 16'd1;
          settle[other] <= 2'(SETTLE_CYCLES);
        end
      end
      if (measure_judge) begin
        status_difference <= 16'(corrected);
        if (measure_accept && state[other] == SIDE_MEASURE && mode == MODE_SIDE) begin
          joined_raw <= 17'(raw_kept);
          state[other] <= SIDE_LOAD;
        end
      end

      // continuous pairing check
      if (fired && fired_found && state[other] == SIDE_PRESENT) begin
        for (int i = 1; i < 8; i++) box[i] <= box[i-1];
        box[0] <= difference_clamped;
        box_sum <= box_sum + 8'(difference_clamped) - 8'(box[7]);
        if (box_fill != 4'd8) box_fill <= box_fill + 4'd1;
      end
      if (state[other] != SIDE_PRESENT) begin
        for (int i = 0; i < 8; i++) box[i] <= '0;
        box_sum <= '0;
        box_fill <= '0;
      end
      // the sum is a cycle old when judged, so the check arms a cycle after the box fills
      box_deviation <= (20'(box_sum) <<< (MEASURE_LOG2 - 3)) - 20'(joined_raw);
      box_armed <= box_fill == 4'd8;
      box_trip <= box_armed && (box_deviation > 20'(HALF_UNITS) || box_deviation < -20'(HALF_UNITS));

      // timebase loads of the other side while a master runs
      if (mode != MODE_SIDE || !(state[other] == SIDE_LOAD || state[other] == SIDE_PRESENT)) begin
        load_phase <= '0;
        load_retries <= '0;
        load_request <= 1'b0;
        if (mode == MODE_SIDE) load_valid <= '0;
      end else begin
        if (state[other] == SIDE_PRESENT && fired && fired_found && !fired_consistent && load_phase == 2'd0)
          load_request <= 1'b1;
        case (load_phase)
          2'd0:
            if (fired && (state[other] == SIDE_LOAD || load_request)) begin
              load_count <= fired_count + other_offset + 16'(LEAD);
              load_position <= lead_position;
              load_chirp <= lead_chirp;
              load_valid[other] <= 1'b1;
              load_phase <= 2'd1;
              load_slots <= '0;
              load_good <= '0;
              load_request <= 1'b0;
            end
          2'd1:
            if (load_ready[other]) begin
              load_valid[other] <= 1'b0;
              load_phase <= 2'd2;
            end
          default:
            if (fired) begin
              if (load_slots != '1) load_slots <= load_slots + 8'd1;
              if (fired_found && load_slots > 8'(LEAD)) begin
                if (fired_consistent) begin
                  if (load_good != '1) load_good <= load_good + 5'd1;
                end else begin
                  load_good <= '0;
                end
              end
              if (state[other] == SIDE_PRESENT && load_slots > 8'(LEAD)) begin
                load_phase <= 2'd0;
              end else if (state[other] == SIDE_LOAD && load_good == 5'd16) begin
                state[other] <= SIDE_READY;
                load_phase <= 2'd0;
              end else if (load_slots == 8'(LOAD_WINDOW)) begin
                load_phase <= 2'd0;
                load_retries <= load_retries + 2'd1;
              end
            end
        endcase
      end

      // a measured side joins at the master's frame start
      if (fire_side && join_now && other_usable && other_found)
        state[other] <= SIDE_PRESENT;

      // master changes
      // At a handover the new master expects the count it was already matched against, so
      // its hits stay valid and the next slot follows without a gap.
      case (mode)
        MODE_SIDE:
          if (handover_now) begin
            master <= other;
            expect_count <= expect_count + other_offset;
            settle[master] <= 2'(SETTLE_CYCLES);
            if (handover_count != '1) handover_count <= handover_count + 16'd1;
          end else if (flag_now[master]) begin
            mode <= MODE_SYNTH;
            synth_long <= 1'b0;
          end
        MODE_SYNTH:
          if (alone_join) begin
            mode <= MODE_STEP;
            master <= alone_side;
            expect_count <= count_of(entry[alone_side][0]) + 16'(LEAD_ALONE);
            settle[alone_side] <= 2'(SETTLE_CYCLES);
            step_timer <= '0;
            load_count <= count_of(entry[alone_side][0]) + 16'(LEAD_ALONE);
            load_position <= '0;
            load_chirp <= '0;
            load_valid[alone_side] <= 1'b1;
          end
        default: begin
          step_timer <= step_timer + 11'd1;
          if (load_ready[master]) load_valid[master] <= 1'b0;
          if (flag_now[master]) begin
            mode <= MODE_SYNTH;
            load_valid <= '0;
          end else if (step_ready) begin
            mode <= MODE_SIDE;
            state[master] <= SIDE_PRESENT;
            load_valid <= '0;
          end
        end
      endcase

      // slot
      slot_fire <= fire;
      if (since_window != '1) since_window <= since_window + 11'd1;
      if (slot_fire && slot_window && window_active[1]) since_window <= 11'd1;
      if (slot_fire && slot_window) window_active <= {window_active[0], slot_active};
      window_allowed <= since_window >= 11'(TICK_SPACING - 2);
      if (slot_fire && slot_chirp == '0) frame_opened <= slot_window || (frame_opened && slot_position != '0);
      if (fire) begin
        since_slot <= 4'd1;
        slot_position <= fire_position;
        slot_chirp <= fire_chirp;
        slot_last_chirp <= fire_last_chirp;
        slot_window <= window_taken;
        slot_active <= fire_active;
        slot_synthetic <= fire_synth;
        slot_used <= used;
        slot_master_right <= fire_side && master;
        slot_started <= 1'b1;
        if (fire_side) expect_count <= expect_count + 16'd1;
        if (fire_synth) synth_long <= !synth_long;
      end

      // flagged sides leave last, so no other transition overrides them
      for (int s = 0; s < SIDES; s++)
        if (flag_now[s]) begin
          state[s] <= SIDE_OFF;
          if (lost[s] && lost_count[s] != '1) lost_count[s] <= lost_count[s] + 16'd1;
          if (misaligned[s] && misaligned_count[s] != '1) misaligned_count[s] <= misaligned_count[s] + 16'd1;
        end
    end

  // output stage, a cycle after the slot
  always_ff @(posedge clk) begin
    for (int side = 0; side < SIDES; side++) slot_samples[side] <= samples_of(pick[side]);
    if (slot_fire)
      for (int side = 0; side < SIDES; side++)
        for (int lane = 0; lane < 4; lane++)
          sample_data[4*side + lane] <= slot_used[side] ? slot_samples[side][16*lane +: 16] : 16'd0;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      window_left <= '0;
      slot_count <= '0;
      frame_number <= '0;
      frame_started <= 1'b0;
      chirp_idle <= 1'b1;
      pending_flags <= '0;
      window_events <= '0;
      window_collect <= 1'b0;
      window_tail <= '0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      tick <= 1'b0;
      tick_info <= '0;
      window_flags_valid <= 1'b0;
      window_flags <= '0;
    end else begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      tick <= 1'b0;
      window_flags_valid <= 1'b0;
      if (slot_fire) begin
        slot_count <= slot_count + 32'd1;

        if (slot_window) begin
          sample_valid <= 1'b1;
          sample_first <= 1'b1;
          tick <= 1'b1;
          window_left <= 10'd511;
          chirp_idle <= !slot_active;
          if (slot_chirp == 10'd0) begin
            frame_started <= 1'b1;
            if (frame_started && !window_restart) frame_number <= frame_number + 16'd1;
          end
          tick_info.active <= slot_active;
          tick_info.frame <= (slot_chirp == 10'd0 && frame_started && !window_restart) ? frame_number + 16'd1
                                                                                       : frame_number;
          tick_info.chirp <= slot_chirp;
          tick_info.sample_index <= slot_count;
          tick_info.side_status <= {5'd0, slot_master_right, slot_used};
          tick_info.flags <= pending_flags | flag_events;
        end else if (window_left != 10'd0) begin
          sample_valid <= 1'b1;
          window_left <= window_left - 10'd1;
        end
      end

      // pending flags, reported with the next tick
      // Lost bits are not kept, because they describe the chirp's own samples. A side lost
      // between windows is still out at the tick, and one that joined before the window
      // delivers every sample of it.
      pending_flags <= tick_now ? '0 : pending_flags | (flag_events & ~SIDE_LOST_FLAGS);

      // window flags, reported WINDOW_TAIL cycles after the last sample
      // The tail catches events that the pairing check finds up to 8 slots after the
      // samples they damaged.
      if (tick_now) begin
        window_events <= '0;
        window_collect <= 1'b1;
        window_tail <= '0;
      end else if (window_collect) begin
        window_events <= window_events | flag_events;
        if (slot_fire && window_left == 10'd1) begin
          window_tail <= 7'(WINDOW_TAIL);
        end else if (window_tail == 7'd1) begin
          window_flags_valid <= 1'b1;
          window_flags <= window_events | flag_events;
          window_collect <= 1'b0;
          window_tail <= '0;
        end else if (window_tail != 7'd0) begin
          window_tail <= window_tail - 7'd1;
        end
      end
    end

  // status word
  always_comb begin
    capture_status = '0;
    capture_status[2:0] = state[0];
    capture_status[3] = clock_alive[0];
    capture_status[4] = pattern_locked[0];
    capture_status[5] = entry_valid[0][0] && shift_of(entry[0][0]);
    capture_status[6] = master;
    capture_status[10:8] = state[1];
    capture_status[11] = clock_alive[1];
    capture_status[12] = pattern_locked[1];
    capture_status[13] = entry_valid[1][0] && shift_of(entry[1][0]);
    capture_status[15:14] = mode;
    capture_status[31:16] = status_difference;
  end

endmodule
