module burg_repair_engine
  import rim_pkg::*;
  import burg_pkg::*;
(
  input logic clk,
  input logic reset,
  // the detector and FFT fields of the shared record are not used here
  // verilator lint_off UNUSEDSIGNAL
  input proc_settings_t settings,
  // verilator lint_on UNUSEDSIGNAL
  input logic tick,
  input logic clean_valid,
  input logic clean_first,
  input logic signed [15:0] clean_data,
  input logic span_valid,
  input span_list_t span_list,
  input tick_info_t span_tick,
  input logic [8:0] read_address,
  output logic signed [15:0] read_data,
  output chirp_status_t chirp_status
);

  // buffer roles rotate capture -> repair -> read at every tick. Each role has its own one-hot
  // register, so synthesis cannot prove the capture and repair writes of a buffer exclusive and keeps
  // them on separate ports instead of merging them through a data select.
  logic [2:0] capture_role;
  logic [2:0] repair_role;
  logic [2:0] read_role;
  logic capture_written;
  logic repair_written;
  logic read_written;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      capture_role <= 3'b001;
      repair_role <= 3'b100;
      read_role <= 3'b010;
      capture_written <= 1'b0;
      repair_written <= 1'b0;
      read_written <= 1'b0;
    end else begin
      if (clean_valid && clean_first)
        capture_written <= 1'b1;
      if (tick) begin
        capture_role <= read_role;
        repair_role <= capture_role;
        read_role <= repair_role;
        capture_written <= 1'b0;
        repair_written <= capture_written;
        read_written <= repair_written;
      end
    end
  end

  // capture
  logic [9:0] capture_address;
  logic capture_enable;

  assign capture_enable = clean_valid && (clean_first || !capture_address[9]);

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      capture_address <= 10'd512;
    else if (clean_valid)
      capture_address <= clean_first ? 10'd1 : capture_address[9] ? capture_address : capture_address + 10'd1;
  end

  // span list and settings of the chirp under repair. The list is copied a cycle after the tick, so a
  // strobe in the tick cycle still belongs to the chirp and the copy needs no multiplexer.
  span_list_t pending_spans;
  tick_info_t pending_tick;
  logic pending_valid;
  span_t [MAX_SPANS-1:0] work_spans;
  logic [3:0] work_count;
  logic work_overflow;
  tick_info_t work_tick;
  logic enable;
  logic [4:0] order;
  logic [6:0] context_length;
  logic [6:0] qualify;
  logic [12:0] budget;
  logic start;
  logic repairing;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pending_valid <= 1'b0;
      start <= 1'b0;
      repairing <= 1'b0;
      enable <= 1'b0;
    end else begin
      start <= tick;
      if (span_valid)
        pending_valid <= 1'b1;
      else if (start)
        pending_valid <= 1'b0;
      if (tick) begin
        repairing <= 1'b1;
        enable <= settings.repair_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid) begin
      pending_spans <= span_list;
      pending_tick <= span_tick;
    end
    if (start) begin
      work_spans <= pending_spans.spans;
      work_count <= pending_valid ? pending_spans.count : '0;
      work_overflow <= pending_valid && pending_spans.overflow;
      work_tick <= pending_valid ? pending_tick : '0;
    end
  end

  logic [4:0] order_clamped;
  assign order_clamped = settings.order == 5'd0 ? 5'd1 : settings.order > 5'd16 ? 5'd16 : settings.order;

  always_ff @(posedge clk) begin
    if (tick) begin
      order <= order_clamped;
      context_length <= settings.context_length > 7'd64 ? 7'd64 : settings.context_length;
      qualify <= settings.min_context > 7'(order_clamped) ? settings.min_context : 7'(order_clamped);
      budget <= settings.repair_budget;
    end
  end

  // repair
  logic [8:0] repair_read_address;
  logic signed [15:0] repair_read_data;
  logic repair_write_enable;
  logic [8:0] repair_write_address;
  logic signed [15:0] repair_write_data;
  logic finished;
  logic [9:0] finished_end;
  logic [15:0] repaired_samples;
  logic [15:0] zero_filled_samples;
  logic zero_filled;
  logic [3:0] predicted_spans;
  logic [3:0] tapered_spans;
  logic [3:0] open_spans;
  logic [COST_BITS-1:0] cost_total;
  logic map_write;
  logic [8:0] map_address;
  logic map_data;

  burg_controller controller (
    .clk(clk),
    .reset(reset),
    .abort(tick),
    .start(start),
    .enable(enable),
    .order(order),
    .context_length(context_length),
    .qualify(qualify),
    .budget(budget),
    .span_count(work_count),
    .spans(work_spans),
    .buffer_read_address(repair_read_address),
    .buffer_read_data(repair_read_data),
    .buffer_write_enable(repair_write_enable),
    .buffer_write_address(repair_write_address),
    .buffer_write_data(repair_write_data),
    .finished(finished),
    .finished_end(finished_end),
    .repaired_samples(repaired_samples),
    .zero_filled_samples(zero_filled_samples),
    .zero_filled(zero_filled),
    .predicted_spans(predicted_spans),
    .tapered_spans(tapered_spans),
    .open_spans(open_spans),
    .cost_total(cost_total),
    .map_write(map_write),
    .map_address(map_address),
    .map_data(map_data)
  );

  // chirp buffers. Port A reads for the repair and the FFT side and takes the capture writes, port B
  // takes the repair writes, so neither write port needs a data select. A capture write steers port A
  // away from the read address, which is safe because no sample arrives in the tick cycle, the only
  // cycle whose read of the capture buffer is used (by the repair side after the rotation).
  logic signed [15:0] buffer_data [3];

  for (genvar index = 0; index < 3; index++) begin : buffers
    logic capture_write;
    logic repair_write;
    logic [8:0] port_address;
    logic [15:0] word;
    (* no_rw_check *)
    logic [15:0] memory [512];

    initial
      for (int entry = 0; entry < 512; entry++)
        memory[entry] = '0;

    always_comb begin
      capture_write = capture_enable && capture_role[index];
      repair_write = repair_write_enable && repair_role[index];
      if (capture_write)
        port_address = clean_first ? 9'd0 : capture_address[8:0];
      else if (repair_role[index])
        port_address = repair_read_address;
      else
        port_address = read_address;
    end

    always_ff @(posedge clk) begin
      if (capture_write)
        memory[port_address] <= clean_data;
      word <= memory[port_address];
    end

    assign buffer_data[index] = word;

    always_ff @(posedge clk)
      if (repair_write)
        memory[repair_write_address] <= repair_write_data;
  end

  // the block RAM clock-to-out is long, so the repair side takes its data from a register
  always_ff @(posedge clk)
    repair_read_data <= (repair_role[0] ? buffer_data[0] : '0) | (repair_role[1] ? buffer_data[1] : '0)
                        | (repair_role[2] ? buffer_data[2] : '0);

  // span maps of the repair and read chirps, an entry is 1 inside a span
  logic map_slot;
  logic map_read;
  logic [9:0] open_from;
  logic cover_all;
  logic beyond;

  burg_ram #(
    .WIDTH(1),
    .DEPTH(1024)
  ) span_map (
    .clk(clk),
    .write_enable(map_write),
    .write_address({map_slot, map_address}),
    .write_data(map_data),
    .read_address({!map_slot, read_address}),
    .read_data(map_read)
  );

  // The map of the repair chirp is complete once its last entry is written. An unfinished chirp
  // whose map is still incomplete at the tick is masked whole, because the rest of its map is
  // an earlier chirp's.
  logic map_complete;
  logic map_last;
  logic masked_whole;
  logic read_masked;

  assign map_last = map_write && map_address == 9'd511;
  assign masked_whole = !finished && !map_complete && !map_last;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      map_complete <= 1'b0;
    else if (start)
      map_complete <= 1'b0;
    else if (map_last)
      map_complete <= 1'b1;

  // A read is masked inside a span at or after the end of the last finished span, and everywhere
  // while the read buffer holds no chirp. Both flags are taken with the address, so the block RAM
  // clock-to-out is followed by one LUT into the synchronous reset of read_data, which also clears
  // it at the first clock edge of a reset.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      cover_all <= 1'b1;
      beyond <= 1'b0;
    end else begin
      cover_all <= !read_written || read_masked;
      beyond <= 10'(read_address) >= open_from;
    end

  always_ff @(posedge clk)
    if (cover_all || (beyond && map_read))
      read_data <= '0;
    else
      read_data <= (read_role[0] ? buffer_data[0] : '0) | (read_role[1] ? buffer_data[1] : '0)
                   | (read_role[2] ? buffer_data[2] : '0);

  // status of the chirp in the read buffer, kept at zero until a chirp has been repaired
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      chirp_status <= '0;
      map_slot <= 1'b0;
      open_from <= 10'(CHIRP_SAMPLES);
      read_masked <= 1'b0;
    end else if (tick) begin
      map_slot <= !map_slot;
      read_masked <= repairing && masked_whole;
      if (repairing) begin
        open_from <= finished ? 10'(CHIRP_SAMPLES) : finished_end;
        chirp_status.tick <= work_tick;
        chirp_status.burst_count <= 8'(work_count);
        chirp_status.span_overflow <= work_overflow;
        chirp_status.deadline_hit <= !finished;
        chirp_status.repaired_samples <= repaired_samples;
        chirp_status.zero_filled_samples <= zero_filled_samples;
        chirp_status.zero_filled <= zero_filled;
        chirp_status.repair_cycles <= cost_total;

        // span counts as the FFT unit reads them, a chirp masked whole has every listed span masked
        chirp_status.predicted_spans <= masked_whole ? '0 : predicted_spans;
        chirp_status.tapered_spans <= masked_whole ? '0 : tapered_spans;
        if (finished)
          chirp_status.masked_spans <= '0;
        else if (masked_whole)
          chirp_status.masked_spans <= predicted_spans + tapered_spans + open_spans;
        else
          chirp_status.masked_spans <= open_spans;
      end
    end
  end

endmodule
