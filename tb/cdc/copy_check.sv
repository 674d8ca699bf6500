`timescale 1ps / 1ps

module copy_check #(
  parameter int WIDTH = 40,
  parameter logic [WIDTH-1:0] DEFAULT = '0,
  parameter int unsigned SEED = 1,
  parameter int ROUNDS = 140,
  parameter string LABEL = "copy"
) (
  input  logic source_clk,
  input  logic destination_clk,
  output logic done
);

  localparam int CHECKS = 10;
  localparam int AFTER_DESTINATION_RESET = 0;
  localparam int AFTER_SOURCE_RESET = 1;
  localparam int AFTER_CHANGE = 2;
  localparam int VALID_IN_RESET = 3;
  localparam int VALID_WITH_UPDATE = 4;
  localparam int KEPT_OVER_SOURCE_RESET = 5;
  localparam int LEGAL_VALUE = 6;
  localparam int IN_FLIGHT_COVERED = 7;
  localparam int PENDING_CLEARS = 8;
  localparam int INVALID_UNTIL_COPY = 9;

  string names [CHECKS] = '{"copy after destination reset", "copy after source reset",
    "copy after change", "copy valid in destination reset", "copy valid rises with an update",
    "copy kept over source reset", "copy carries a written value", "write in flight at destination reset",
    "pending clears", "copy valid low until first copy"};
  int checked [CHECKS];
  int failed [CHECKS];

  task automatic check(int index, bit good, string detail);
    checked[index]++;
    if (!good) begin
      failed[index]++;
      if (failed[index] <= 5) $display("%t %s: %s failed: %s", $time, LABEL, names[index], detail);
    end
  endtask

  function automatic int unsigned advance(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // domain resets
  logic source_async_reset = 1'b1;
  logic destination_async_reset = 1'b1;
  logic source_reset;
  logic destination_reset;

  reset_sync source_sync (.clk(source_clk), .async_reset(source_async_reset), .reset(source_reset));
  reset_sync destination_sync (.clk(destination_clk), .async_reset(destination_async_reset),
    .reset(destination_reset));

  // register in the source domain
  logic [WIDTH-1:0] value;
  logic [WIDTH-1:0] write_value = '0;
  logic write_strobe = 1'b0;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) value <= DEFAULT;
    else if (write_strobe) value <= write_value;

  logic source_pending;
  logic copy_valid;
  logic copy_update;
  logic [WIDTH-1:0] copy_value;

  cdc_register_copy #(.WIDTH(WIDTH)) dut (
    .source_clk(source_clk),
    .source_reset(source_reset),
    .source_value(value),
    .source_pending(source_pending),
    .destination_clk(destination_clk),
    .destination_reset(destination_reset),
    .copy_valid(copy_valid),
    .copy_update(copy_update),
    .copy_value(copy_value)
  );

  // values held since the last settled check
  logic [WIDTH-1:0] history [$];

  always @(value) history.push_back(value);

  // destination monitors
  logic last_valid = 1'b0;
  logic [WIDTH-1:0] last_copy = '0;
  logic last_source_reset = 1'b0;
  bit updated_since_reset = 1'b0;
  int edges_in_source_reset = 0;

  always @(posedge destination_clk) begin
    if (destination_reset) check(VALID_IN_RESET, !copy_valid, "copy_valid high in reset");
    if (copy_valid && !last_valid) check(VALID_WITH_UPDATE, copy_update, "copy_valid rose without an update");
    if (copy_update) begin
      bit found;
      found = 1'b0;
      foreach (history[i]) if (history[i] == copy_value) found = 1'b1;
      check(LEGAL_VALUE, found, $sformatf("copy %h never written", copy_value));
    end
    // a transfer in flight when the source reset rose may still land in the first edges
    if (source_reset && last_source_reset && !destination_reset && edges_in_source_reset > 5)
      check(KEPT_OVER_SOURCE_RESET, copy_value == last_copy && copy_valid == last_valid,
        $sformatf("copy changed from %h to %h in source reset", last_copy, copy_value));
    if (destination_reset) updated_since_reset <= 1'b0;
    else if (copy_update) updated_since_reset <= 1'b1;
    if (!destination_reset && !updated_since_reset && !copy_update)
      check(INVALID_UNTIL_COPY, !copy_valid, "copy_valid before the first copy");
    last_valid <= copy_valid;
    last_copy <= copy_value;
    last_source_reset <= source_reset;
    edges_in_source_reset <= source_reset ? edges_in_source_reset + 1 : 0;
  end

  // scenario
  int unsigned state = SEED;
  int in_flight_hits = 0;

  task automatic write_random;
    state = advance(state);
    @(posedge source_clk);
    write_strobe <= 1'b1;
    write_value <= WIDTH'({advance(state), state});
    @(posedge source_clk);
    write_strobe <= 1'b0;
  endtask

  task automatic pulse_destination(int width);
    if (dut.in_flight || dut.transfer_valid || dut.changed) in_flight_hits++;
    destination_async_reset = 1'b1;
    #(width) destination_async_reset = 1'b0;
  endtask

  task automatic pulse_source(int width);
    source_async_reset = 1'b1;
    #(width) source_async_reset = 1'b0;
  endtask

  function automatic int pick_width(int unsigned seed);
    case (seed % 3)
      0: return 3000;
      1: return 40000;
      default: return 400000;
    endcase
  endfunction

  task automatic settle(int kind, string what);
    #3000000;
    check(kind, copy_valid && copy_value == value,
      $sformatf("%s: copy %h valid %0d, register %h", what, copy_value, copy_valid, value));
    check(PENDING_CLEARS, !source_pending, what);
    history = {};
    history.push_back(value);
  endtask

  initial begin
    done = 1'b0;
    #300000;
    source_async_reset = 1'b0;
    destination_async_reset = 1'b0;
    settle(AFTER_SOURCE_RESET, "power-up");
    for (int round = 0; round < ROUNDS; round++) begin
      write_random();
      state = advance(state);
      repeat (int'(state % 6)) @(posedge source_clk);
      state = advance(state);
      case (round % 7)
        0: begin
          pulse_destination(pick_width(state));
          settle(AFTER_DESTINATION_RESET, "destination reset");
        end
        1: begin
          pulse_source(pick_width(state));
          settle(AFTER_SOURCE_RESET, "source reset");
        end
        2: begin
          fork
            pulse_source(pick_width(state));
            begin
              #(int'(state % 20000));
              pulse_destination(pick_width(state >> 3));
            end
          join
          settle(AFTER_SOURCE_RESET, "both resets");
        end
        3: begin
          fork
            pulse_destination(400000);
            begin
              #(int'(state % 300000));
              write_random();
            end
          join
          settle(AFTER_DESTINATION_RESET, "write during destination reset");
        end
        4: settle(AFTER_CHANGE, "change");
        5: begin
          pulse_destination(pick_width(state));
          #(int'(state % 150000));
          pulse_destination(pick_width(state >> 5));
          settle(AFTER_DESTINATION_RESET, "destination reset twice");
        end
        default: begin
          write_random();
          pulse_destination(pick_width(state));
          settle(AFTER_DESTINATION_RESET, "destination reset after two writes");
        end
      endcase
    end
    checked[IN_FLIGHT_COVERED] = in_flight_hits;
    done = 1'b1;
  end

endmodule
