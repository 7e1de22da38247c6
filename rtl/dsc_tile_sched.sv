module dsc_tile_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        test_enable,

  output logic        desc_valid,
  output logic [31:0] desc_data,
  input  logic        desc_ready,

  input  logic [9:0]  width_m1,
  input  logic [9:0]  height_m1,
  input  logic [6:0]  strip_width,
  input  logic        pass_start,
  input  logic        refuse_request,
  input  logic        pass_done,

  output logic        tile_expected,
  output logic [1:0]  tile_slot,
  output logic [6:0]  tile_strip_width,
  input  logic        tile_received,
  input  logic        tile_rejected,
  input  logic [63:0] tile_skip,

  output logic        row_valid,
  input  logic        row_accept,
  output logic [1:0]  row_top_slot,
  output logic [1:0]  row_middle_slot,
  output logic [1:0]  row_bottom_slot,
  output logic        row_top_present,
  output logic        row_bottom_present,
  output logic [63:0] row_columns,
  output logic        row_last,
  input  logic        row_end,
  input  logic        pixel_end,
  output logic        issue_done
);

  logic active;

  always_ff @(posedge clk) begin
    if (reset)
      active <= 1'b0;
    else if (pass_start)
      active <= 1'b1;
    else if (pass_done)
      active <= 1'b0;
  end

  // request position

  logic [9:0]  request_row;
  logic [9:0]  request_column;
  logic [10:0] request_remaining;
  logic        request_last_strip;
  logic [6:0]  request_width;
  logic        request_last;
  logic        requests_done;

  assign request_last_strip = request_remaining <= {4'd0, strip_width};
  assign request_width = request_last_strip ? request_remaining[6:0] : strip_width;
  assign request_last = request_last_strip && request_row == height_m1;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      request_row <= 10'd0;
      request_column <= 10'd0;
      request_remaining <= {1'b0, width_m1} + 11'd1;
    end else if (tile_received && request_row == height_m1) begin
      request_row <= 10'd0;
      request_column <= request_column + {3'd0, strip_width};
      request_remaining <= request_remaining - {4'd0, strip_width};
    end else if (tile_received) begin
      request_row <= request_row + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_start)
      requests_done <= 1'b0;
    else if (tile_received && request_last)
      requests_done <= 1'b1;
  end

  // buffer ring

  logic [2:0]  held;
  logic [1:0]  fill_slot;
  logic [63:0] skip_store [4];
  logic [2:0]  released;

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      held <= 3'd0;
      fill_slot <= 2'd0;
    end else begin
      held <= held + {2'd0, tile_received} - released;
      if (tile_received)
        fill_slot <= fill_slot + 2'd1;
    end
  end

  // skip bitmaps, one gate per slot
  for (genvar slot = 0; slot < 4; slot++) begin : skips
    logic        skip_clk;
    logic [63:0] skip;

    dsc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (tile_received && fill_slot == 2'(slot)),
      .test_enable (test_enable),
      .gated_clk   (skip_clk)
    );

    always_ff @(posedge skip_clk)
      skip <= tile_skip;

    assign skip_store[slot] = skip;
  end

  assign tile_slot = fill_slot;

  // descriptor port

  logic refuse_pending;
  logic desc_refused;
  logic request_wanted;

  assign request_wanted = active && !requests_done && !tile_expected && held != 3'd4 && !refuse_pending;

  always_ff @(posedge clk) begin
    if (desc_valid)
      desc_valid <= rst_n && !reset && !desc_ready;
    else
      desc_valid <= rst_n && !reset && (refuse_pending || request_wanted);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_data <= 32'd0;
      desc_refused <= 1'b0;
    end else if (rst_n && !desc_valid && refuse_pending) begin
      desc_data <= 32'hC000_0000;
      desc_refused <= 1'b1;
    end else if (rst_n && !desc_valid && request_wanted) begin
      desc_data <= {request_last, 1'b0, 3'b000, request_width, request_column, request_row};
      desc_refused <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      refuse_pending <= 1'b0;
    else if (refuse_request)
      refuse_pending <= 1'b1;
    else if (rst_n && !desc_valid)
      refuse_pending <= 1'b0;
  end

  // a request is outstanding from its transfer until its tile is taken or rejected
  always_ff @(posedge clk) begin
    if (reset)
      tile_expected <= 1'b0;
    else if (desc_valid && desc_ready && !desc_refused)
      tile_expected <= 1'b1;
    else if (tile_received || tile_rejected)
      tile_expected <= 1'b0;
  end

  assign tile_strip_width = desc_data[26:20];

  // row jobs
  //
  // the job pointer runs ahead of the walker, so the next row job waits in the
  // row registers while the current row runs and is taken at its last pixel.
  // a job whose columns are all skipped never reaches the walker. a job's
  // slots are released only when the walker ends the last live row that
  // precedes or includes it, so no slot is refilled while a row still reads it.

  logic [9:0]  compute_row;
  logic [10:0] compute_remaining;
  logic        compute_first;
  logic        compute_final;
  logic        compute_last_strip;
  logic [1:0]  job_slot;
  logic [2:0]  job_tiles;
  logic        jobs_done;
  logic [2:0]  needed;
  logic [1:0]  advance_slots;
  logic [1:0]  middle_slot;
  logic [6:0]  row_width;
  logic [63:0] job_columns;
  logic        job_ready;
  logic        job_live;
  logic        job_step;
  logic        row_free;
  logic        row_load;
  logic        row_busy;
  logic [2:0]  busy_release;
  logic [2:0]  offer_release;
  logic        retire_now;

  assign compute_first = compute_row == 10'd0;
  assign compute_final = compute_row == height_m1;
  assign compute_last_strip = compute_remaining <= {4'd0, strip_width};
  assign needed = (compute_first ? 3'd1 : 3'd2) + (compute_final ? 3'd0 : 3'd1);
  assign advance_slots = (compute_first ? 2'd0 : 2'd1) + (compute_final ? 2'd1 : 2'd0);
  assign middle_slot = compute_first ? job_slot : job_slot + 2'd1;
  assign row_width = compute_last_strip ? compute_remaining[6:0] : strip_width;
  assign job_columns = ~skip_store[middle_slot] & ~({64{1'b1}} << row_width);

  assign job_ready = active && !jobs_done && job_tiles >= needed;
  assign job_live = job_columns != '0;
  assign row_free = !row_valid || row_accept;
  assign row_load = job_ready && job_live && row_free;
  assign job_step = job_ready && (!job_live || row_free);

  // an empty job released at once when no live row is left ahead of it
  assign retire_now = job_step && !job_live && !row_valid && (!row_busy || row_end);
  assign released = (row_end ? busy_release : 3'd0) + (retire_now ? {1'b0, advance_slots} : 3'd0);

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      row_valid <= 1'b0;
      row_busy <= 1'b0;
    end else begin
      if (row_accept)
        row_busy <= 1'b1;
      else if (row_end)
        row_busy <= 1'b0;
      if (row_load)
        row_valid <= 1'b1;
      else if (row_accept)
        row_valid <= 1'b0;
    end
  end

  // slots to release at the end of the running row and of the waiting one
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      busy_release <= 3'd0;
      offer_release <= 3'd0;
    end else begin
      if (row_accept)
        busy_release <= offer_release + ((job_step && !job_live) ? {1'b0, advance_slots} : 3'd0);
      else if (job_step && !job_live && !row_valid && row_busy && !row_end)
        busy_release <= busy_release + {1'b0, advance_slots};
      if (row_load)
        offer_release <= {1'b0, advance_slots};
      else if (job_step && !job_live && row_valid && !row_accept)
        offer_release <= offer_release + {1'b0, advance_slots};
    end
  end

  // the walker takes the waiting job only at a pixel end or when idle, so the
  // gate opens on that wider condition and the hold below keeps the job
  logic row_clk;

  dsc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (job_ready && (!row_valid || !row_busy || pixel_end)),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  // absent rows name the middle slot, so no read ever reaches the slot being filled
  always_ff @(posedge row_clk) begin
    if (row_load) begin
      row_middle_slot <= middle_slot;
      row_top_slot <= compute_first ? middle_slot : job_slot;
      row_bottom_slot <= compute_final ? middle_slot : middle_slot + 2'd1;
      row_top_present <= !compute_first;
      row_bottom_present <= !compute_final;
      row_columns <= job_columns;
      row_last <= compute_final && compute_last_strip;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      compute_row <= 10'd0;
      compute_remaining <= {1'b0, width_m1} + 11'd1;
    end else if (job_step && compute_final) begin
      compute_row <= 10'd0;
      compute_remaining <= compute_remaining - {4'd0, strip_width};
    end else if (job_step) begin
      compute_row <= compute_row + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      job_slot <= 2'd0;
      job_tiles <= 3'd0;
      jobs_done <= 1'b0;
    end else begin
      job_tiles <= job_tiles + {2'd0, tile_received} - (job_step ? {1'b0, advance_slots} : 3'd0);
      if (job_step)
        job_slot <= job_slot + advance_slots;
      if (job_step && compute_final && compute_last_strip)
        jobs_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_start || pass_done)
      issue_done <= 1'b0;
    else if (active && jobs_done && !row_valid && !row_busy)
      issue_done <= 1'b1;
  end

endmodule
