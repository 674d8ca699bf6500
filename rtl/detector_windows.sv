module detector_windows (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [7:0]  guard,
  input  logic [5:0]  training,
  input  logic        statistic_valid,
  input  logic [8:0]  statistic_index,
  input  logic [15:0] statistic,
  output logic        cell_valid,
  output logic [8:0]  cell_index,
  output logic [15:0] cell_statistic,
  output logic [20:0] lead_sum,
  output logic [20:0] lag_sum
);

  // Both memories have one read port. Even cycles give the statistic port to the window
  // builder and odd cycles to the cell reader. The window memory is read on both phases by
  // the cell reader alone (lag on odd, lead on even).
  logic phase;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // per-chirp geometry
  logic [9:0] guard_plus_one;
  logic [9:0] reach;
  logic [9:0] last_window;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      guard_plus_one <= '0;
      reach <= '0;
      last_window <= '0;
    end else begin
      guard_plus_one <= {2'b00, guard} + 10'd1;
      reach <= {2'b00, guard} + {4'b0000, training};
      last_window <= 10'd512 - {4'b0000, training};
    end
  end

  // statistic memory
  (* no_rw_check *)
  logic [15:0] statistic_memory [512];
  logic [8:0] statistic_read_address;
  logic [15:0] statistic_read_data;
  logic statistic_any;
  logic [8:0] statistic_last;

  always_ff @(posedge clk) begin
    if (statistic_valid)
      statistic_memory[statistic_index] <= statistic;
    statistic_read_data <= statistic_memory[statistic_read_address];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      statistic_any <= 1'b0;
    else if (start)
      statistic_any <= 1'b0;
    else if (statistic_valid)
      statistic_any <= 1'b1;
  end

  always_ff @(posedge clk)
    if (statistic_valid)
      statistic_last <= statistic_index;

  // window memory
  (* no_rw_check *)
  logic [20:0] window_memory [512];
  logic write_pending;
  logic [8:0] write_address;
  logic [8:0] window_read_address;
  logic [20:0] window_read_data;
  logic written_any;
  logic [8:0] written_last;
  logic [20:0] accumulator;

  always_ff @(posedge clk) begin
    if (write_pending)
      window_memory[write_address] <= accumulator;
    window_read_data <= window_memory[window_read_address];
  end

  // window builder
  // Window j + 1 - T is written in step j once j + 1 reaches T, and the window of the step before
  // is already full when j reaches T. The write address then counts on from 0, and it is also the
  // address of the statistic that leaves the window in the next step.
  logic [9:0] build_index;
  logic build_old_step;
  logic build_new_read;
  logic build_old_read;
  logic build_old_ready;
  logic build_full;
  logic build_writes;
  logic [15:0] build_new;
  logic [15:0] build_old;
  logic [8:0] build_address;
  logic build_issue_new;

  assign build_issue_new = !phase && !build_old_step && statistic_any && build_index <= {1'b0, statistic_last};
  assign build_address = build_old_step ? write_address : build_index[8:0];
  assign build_writes = build_full || build_index == {4'b0000, training};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      build_index <= '0;
      build_old_step <= 1'b0;
      build_new_read <= 1'b0;
      build_old_read <= 1'b0;
      build_old_ready <= 1'b0;
      build_full <= 1'b0;
      write_pending <= 1'b0;
      written_any <= 1'b0;
    end else if (start) begin
      build_index <= '0;
      build_old_step <= 1'b0;
      build_new_read <= 1'b0;
      build_old_read <= 1'b0;
      build_old_ready <= 1'b0;
      build_full <= 1'b0;
      write_pending <= 1'b0;
      written_any <= 1'b0;
    end else begin
      build_new_read <= build_issue_new;
      build_old_read <= !phase && build_old_step;
      if (build_issue_new)
        build_old_step <= 1'b1;
      if (!phase && build_old_step) begin
        build_old_step <= 1'b0;
        build_index <= build_index + 10'd1;
      end

      build_old_ready <= build_old_read;

      // build_index is already one past the step here
      write_pending <= 1'b0;
      if (build_old_ready) begin
        build_full <= build_writes;
        write_pending <= build_writes;
      end

      if (write_pending)
        written_any <= 1'b1;
    end
  end

  // datapath registers, never read before the tick that clears or loads them
  always_ff @(posedge clk) begin
    if (build_new_read)
      build_new <= statistic_read_data;
    if (build_old_read)
      build_old <= statistic_read_data;

    if (start)
      accumulator <= '0;
    else if (build_old_ready)
      accumulator <= accumulator + {5'b00000, build_new} - (build_full ? {5'b00000, build_old} : 21'd0);

    if (!start && build_old_ready && build_writes)
      write_address <= build_full ? write_address + 9'd1 : 9'd0;

    if (write_pending)
      written_last <= write_address;
  end

  // cell reader
  logic [9:0] cell_next;
  logic [9:0] lag_address;
  logic [9:0] lag_window;
  logic [8:0] lead_pending;
  logic cell_ready;
  logic cell_issue;

  // A window that would leave the chirp is read at the first or last window address. The lag
  // address is registered a cycle ahead, which holds because cell_next moves only on odd cycles.
  assign lag_address = cell_next + guard_plus_one;
  assign cell_ready = written_any && lag_window <= {1'b0, written_last};
  assign cell_issue = phase && cell_next < 10'd512 && cell_ready;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      lag_window <= '0;
    else
      lag_window <= (lag_address > last_window) ? last_window : lag_address;
  end

  // statistic 0 is a copy of statistic 1 and is never written
  always_comb begin
    statistic_read_address = phase ? cell_next[8:0] : build_address;
    if (statistic_read_address == 9'd0)
      statistic_read_address = 9'd1;
    window_read_address = phase ? lag_window[8:0] : lead_pending;
  end

  logic [1:0] stage_valid;
  logic [8:0] stage_index [2];

`ifndef SYNTHESIS
  // both memories are read with no_rw_check, so a read whose data is used must never meet a write
  always_ff @(posedge clk) begin
    if (statistic_valid && statistic_index == statistic_read_address
        && (phase ? cell_issue : build_issue_new || (build_old_step && build_index >= {4'b0000, training})))
      $error("statistic read of %0d collides with its write", statistic_index);
    if (write_pending && write_address == window_read_address && (phase ? cell_issue : stage_valid[0]))
      $error("window read of %0d collides with its write", write_address);
  end
`endif
  logic [15:0] read_statistic;
  logic [20:0] read_lag;

  // without a reset the clamp to 0 becomes the register's synchronous reset
  always_ff @(posedge clk)
    if (!start && cell_issue)
      lead_pending <= (cell_next >= reach) ? 9'(cell_next - reach) : 9'd0;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      cell_next <= '0;
      stage_valid <= '0;
      for (int i = 0; i < 2; i++)
        stage_index[i] <= '0;
      read_statistic <= '0;
      read_lag <= '0;
      cell_valid <= 1'b0;
      cell_index <= '0;
      cell_statistic <= '0;
      lead_sum <= '0;
      lag_sum <= '0;
    end else if (start) begin
      cell_next <= '0;
      stage_valid <= '0;
      cell_valid <= 1'b0;
    end else begin
      if (cell_issue)
        cell_next <= cell_next + 10'd1;

      stage_valid <= {stage_valid[0], cell_issue};
      stage_index[0] <= cell_next[8:0];
      stage_index[1] <= stage_index[0];

      if (stage_valid[0]) begin
        read_statistic <= statistic_read_data;
        read_lag <= window_read_data;
      end

      // the lead window arrives straight from the memory
      cell_valid <= stage_valid[1];
      if (stage_valid[1]) begin
        cell_index <= stage_index[1];
        cell_statistic <= read_statistic;
        lead_sum <= window_read_data;
        lag_sum <= read_lag;
      end
    end
  end

endmodule
