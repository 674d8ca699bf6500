`timescale 1ps / 1ps

module handshake_check #(
  parameter int unsigned SEED = 1,
  parameter string LABEL = "handshake"
) (
  input  logic source_clk,
  input  logic destination_clk,
  input  logic source_reset,
  input  logic destination_reset,
  input  logic draining,
  input  int send_percent
);

  localparam int CHECKS = 8;
  localparam int ORDER = 0;
  localparam int STALE = 1;
  localparam int SEND_IN_RESET = 2;
  localparam int VALID_IN_RESET = 3;
  localparam int READY_AFTER_RESET = 4;
  localparam int DRAIN = 5;
  localparam int LATENCY = 6;
  localparam int EDGES = 7;

  // Each side sees the other's reset through three flops of its own clock. A transfer in flight at
  // a source reset is still delivered, and one accepted before the source has seen a destination
  // reset may arrive after that reset or be lost.
  localparam int SOURCE_EDGES_TO_STOP = 4;
  localparam int DESTINATION_EDGES_IN_FLIGHT = 5;
  localparam int DESTINATION_EDGES_LATE = 12;

  string names [CHECKS] = '{"order", "stale word after reset", "word accepted in reset",
    "destination valid in reset", "ready after reset", "drain", "request to valid in 3 destination edges",
    "ready and valid move on their own edge or reset"};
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

  logic source_valid = 1'b0;
  logic source_ready;
  logic [31:0] source_data;
  logic source_peer_reset;
  logic destination_valid;
  logic [31:0] destination_data;
  logic destination_peer_reset;

  cdc_handshake #(.WIDTH(32)) dut (
    .source_clk(source_clk),
    .source_reset(source_reset),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_data(source_data),
    .source_peer_reset(source_peer_reset),
    .destination_clk(destination_clk),
    .destination_reset(destination_reset),
    .destination_valid(destination_valid),
    .destination_data(destination_data),
    .destination_peer_reset(destination_peer_reset)
  );

  // words are numbered through resets, and a word may be lost only to a destination reset
  int sent = 0;
  time accepted_at [int];
  bit at_risk [int];
  int delivered = -1;

  time source_reset_rose = 0;
  time destination_reset_rose = 0;
  int source_edges_in_destination_reset = 0;
  int destination_edges_after_source_reset = 0;
  int destination_edges_after_destination_reset = 0;

  always @(posedge source_reset) begin
    source_reset_rose = $time;
    destination_edges_after_source_reset = 0;
  end

  always @(posedge destination_reset) begin
    destination_reset_rose = $time;
    destination_edges_after_destination_reset = 0;
    for (int word = delivered + 1; word < sent; word++) at_risk[word] = 1'b1;
  end

  always @(posedge source_clk)
    source_edges_in_destination_reset <= destination_reset ? source_edges_in_destination_reset + 1 : 0;

  // source
  int unsigned state = SEED;
  int quiet = 0;
  bit sent_since_quiet = 1'b0;

  assign source_data = sent;

  always @(posedge source_clk) begin
    if (source_valid && source_ready) begin
      check(SEND_IN_RESET, !source_reset && source_edges_in_destination_reset < SOURCE_EDGES_TO_STOP,
        $sformatf("accepted %0d source edges into a destination reset, source reset %0d",
          source_edges_in_destination_reset, source_reset));
      accepted_at[sent] = $time;
      at_risk[sent] = destination_reset;
      sent <= sent + 1;
    end

    if (source_reset || destination_reset) begin
      quiet <= 0;
      sent_since_quiet <= 1'b0;
    end else begin
      if (quiet < 1000) quiet <= quiet + 1;
      if (source_valid && source_ready) sent_since_quiet <= 1'b1;
      if (quiet == 24) check(READY_AFTER_RESET, sent_since_quiet || (source_valid && source_ready),
        "no word accepted 24 cycles after reset");
    end

    state = advance(state);
    if (draining) source_valid <= 1'b0;
    else if (source_reset || destination_reset || quiet < 32) source_valid <= 1'b1;
    else if (source_valid && !source_ready) source_valid <= 1'b1;
    else source_valid <= int'(state % 100) < send_percent;
  end

  // destination
  always @(posedge destination_clk) begin
    destination_edges_after_source_reset = destination_edges_after_source_reset + 1;
    destination_edges_after_destination_reset = destination_edges_after_destination_reset + 1;

    if (destination_reset) check(VALID_IN_RESET, !destination_valid, "valid in destination reset");
    else if (source_reset)
      check(VALID_IN_RESET, !destination_valid || destination_edges_after_source_reset <= DESTINATION_EDGES_IN_FLIGHT,
        $sformatf("valid %0d destination edges into a source reset", destination_edges_after_source_reset));

    if (destination_valid) begin
      int word;
      bit lost_to_reset;
      word = int'(destination_data);
      lost_to_reset = 1'b1;
      for (int skipped = delivered + 1; skipped < word; skipped++)
        if (!at_risk.exists(skipped) || !at_risk[skipped]) lost_to_reset = 1'b0;
      check(ORDER, word > delivered && word < sent && lost_to_reset,
        $sformatf("got %0d after %0d, %0d sent", word, delivered, sent));
      if (accepted_at.exists(word)) begin
        check(STALE, (source_reset_rose <= accepted_at[word]
                      || destination_edges_after_source_reset <= DESTINATION_EDGES_IN_FLIGHT)
                  && (destination_reset_rose <= accepted_at[word]
                      || destination_edges_after_destination_reset <= DESTINATION_EDGES_LATE),
          $sformatf("word %0d accepted at %0t delivered %0d and %0d edges after a source and a destination reset",
            word, accepted_at[word], destination_edges_after_source_reset,
            destination_edges_after_destination_reset));
      end
      delivered = word;
    end
  end

  // latency from the accepting edge to destination_valid
  bit probe_armed = 1'b0;
  time probe_time;
  int probe_edges;

  always @(posedge source_clk)
    if (source_valid && source_ready && !probe_armed) begin
      probe_armed <= 1'b1;
      probe_time <= $time;
      probe_edges <= 0;
    end

  always @(posedge destination_clk)
    if (source_reset || destination_reset) probe_armed <= 1'b0;
    else if (probe_armed && $time > probe_time) begin
      if (destination_valid) begin
        check(LATENCY, probe_edges == 3, $sformatf("destination_valid after %0d edges", probe_edges));
        probe_armed <= 1'b0;
      end
      probe_edges <= probe_edges + 1;
    end

  task automatic finish_drain;
    check(DRAIN, delivered == sent - 1, $sformatf("word %0d last delivered, %0d sent", delivered, sent));
  endtask

  // a side sees the other's reset only on its own clock
  time source_edge_time = 0;
  time destination_edge_time = 0;

  always @(posedge source_clk) source_edge_time = $time;
  always @(posedge destination_clk) destination_edge_time = $time;

  always @(source_ready)
    if ($time > 0 && !source_reset)
      check(EDGES, $time == source_edge_time, $sformatf("source_ready moved to %0d off a source edge", source_ready));

  always @(destination_valid)
    if ($time > 0 && !destination_reset)
      check(EDGES, $time == destination_edge_time,
        $sformatf("destination_valid moved to %0d off a destination edge", destination_valid));

endmodule
