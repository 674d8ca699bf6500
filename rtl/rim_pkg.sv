package rim_pkg;

  // sizes
  localparam int CHANNELS = 8;
  localparam int CHIRP_SAMPLES = 512;
  localparam int PERIOD_SAMPLES = 1000;
  localparam int BINS = 256;
  localparam int MAX_SPANS = 8;
  localparam int MAX_ORDER = 16;
  localparam int MAX_CONTEXT = 64;
  localparam int MAX_GUARD = 128;
  localparam int MAX_TRAINING = 32;
  localparam int RELEASE_OFFSET = 8;
  localparam int ROW_WORDS = 265;
  localparam int META_WORDS = 8;

  // crossing word tags
  localparam logic [3:0] TAG_START = 4'b1000;
  localparam logic [3:0] TAG_META = 4'b0100;
  localparam logic [3:0] TAG_BIN = 4'b0010;
  localparam logic [3:0] TAG_LAST = 4'b0001;

  // metadata flag bits
  localparam int FLAG_LEFT_LOST = 0;
  localparam int FLAG_RIGHT_LOST = 1;
  localparam int FLAG_LEFT_MISALIGNED = 2;
  localparam int FLAG_RIGHT_MISALIGNED = 3;
  localparam int FLAG_MASTER_HANDOVER = 4;
  localparam int FLAG_TIMEBASE_STEP = 5;
  localparam int FLAG_SPAN_ZERO_FILLED = 6;
  localparam int FLAG_DEADLINE_HIT = 7;
  localparam int FLAG_FRAME_DROPPED = 8;
  localparam int FLAG_SPAN_OVERFLOW = 9;
  localparam int FLAG_ROW_LOST = 10;
  localparam int FLAG_NO_SIDE = 11;
  localparam int FLAG_CANCELLER_ENABLE = 12;
  localparam int FLAG_NO_REFERENCE = 13;

  typedef struct packed {
    logic active;
    logic [15:0] frame;
    logic [9:0] chirp;
    logic [31:0] sample_index;
    logic [7:0] side_status;
    logic [15:0] flags;
  } tick_info_t;

  typedef struct packed {
    logic [8:0] start;
    logic [9:0] length;
  } span_t;

  typedef struct packed {
    logic [3:0] count;
    logic overflow;
    span_t [MAX_SPANS-1:0] spans;
  } span_list_t;

  // The span counts lead the struct so that the fields of release 1.0 keep their bit positions.
  typedef struct packed {
    logic [3:0] predicted_spans;
    logic [3:0] tapered_spans;
    logic [3:0] masked_spans;
    tick_info_t tick;
    logic [7:0] burst_count;
    logic [15:0] repaired_samples;
    logic [15:0] zero_filled_samples;
    logic [15:0] repair_cycles;
    logic zero_filled;
    logic deadline_hit;
    logic span_overflow;
  } chirp_status_t;

  // proc settings of one chirp, taken from the register file at a frame start. The canceller bit leads
  // the struct so that the fields of release 1.0 keep their bit positions.
  typedef struct packed {
    logic canceller_enable;
    logic [1:0] detect_mode;
    logic [7:0] guard;
    logic [5:0] training;
    logic [15:0] scale;
    logic [5:0] margin;
    logic [5:0] gap;
    logic [3:0] dc_alpha;
    logic [4:0] order;
    logic [6:0] context_length;
    logic [6:0] min_context;
    logic [12:0] repair_budget;
    logic [3:0] notch_bins;
    logic repair_enable;
  } proc_settings_t;

  // register reset values, equal to the model defaults
  localparam proc_settings_t PROC_SETTINGS_RESET = {
    1'b0, 2'd2, 8'd100, 6'd32, 16'h0440, 6'd20, 6'd63, 4'd3, 5'd16, 7'd20, 7'd16, 13'd4300, 4'd5, 1'b1
  };

endpackage
