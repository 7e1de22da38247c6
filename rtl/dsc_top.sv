module dsc_top #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         desc_valid,
  output logic [31:0]  desc_data,
  input  logic         desc_ready,

  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic         out_ready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // a beat enters the output buffer 18 cycles after the walker's last cycle of
  // its group and frees its credit 2 cycles later. with two-beat groups every
  // two cycles, 22 credits keep the walker from waiting while out_ready stays
  // high, and 21 would not.
  localparam int OUTPUT_DEPTH = 22;

  function automatic logic [31:0] channel_pixels(input logic [63:0] word, input int channel);
    logic [31:0] pixels;
    for (int column = 0; column < 4; column++)
      pixels[8 * column +: 8] = word[16 * column + 8 * channel +: 8];
    return pixels;
  endfunction

  // reset stage
  logic reset;

  always_ff @(posedge clk)
    reset <= !rst_n;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // packet decoder
  logic [9:0]   width_m1;
  logic [9:0]   height_m1;
  logic [6:0]   strip_width;
  logic [5:0]   outputs_m1;
  logic [6:0]   pair_count;
  logic [127:0] live_bitmap;
  logic [7:0]   dw_low;
  logic [7:0]   dw_high;
  logic [7:0]   pw_low;
  logic [7:0]   pw_high;
  logic         pass_start;
  logic         pass_running;
  logic         pass_done;
  logic         refuse_request;
  logic         tile_expected;
  logic [1:0]   tile_slot;
  logic [6:0]   tile_strip_width;
  logic         tile_received;
  logic         tile_rejected;
  logic [63:0]  tile_skip;
  logic         row_write_enable;
  logic [1:0]   row_write_slot;
  logic [7:0]   row_write_address;
  logic [63:0]  row_write_data;
  logic         dw_write_enable;
  logic [5:0]   dw_write_address;
  logic [255:0] dw_write_data;
  logic [1:0]   pw_write_enable;
  logic [7:0]   pw_write_address;
  logic [127:0] pw_write_data;
  logic         table_write_enable;
  logic [5:0]   table_write_index;
  logic [23:0]  table_write_bias;
  logic [15:0]  table_write_scale;
  logic [4:0]   table_write_shift;
  logic         configuring;

  dsc_decoder u_decoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset              (reset),
    .test_enable        (scan_en),
    .in_valid           (in_valid),
    .in_last            (in_last),
    .in_data            (in_data),
    .in_ready           (in_ready),
    .width_m1           (width_m1),
    .height_m1          (height_m1),
    .strip_width        (strip_width),
    .outputs_m1         (outputs_m1),
    .pair_count         (pair_count),
    .live_bitmap        (live_bitmap),
    .dw_low             (dw_low),
    .dw_high            (dw_high),
    .pw_low             (pw_low),
    .pw_high            (pw_high),
    .pass_start         (pass_start),
    .pass_running       (pass_running),
    .pass_done          (pass_done),
    .refuse_request     (refuse_request),
    .tile_expected      (tile_expected),
    .tile_slot          (tile_slot),
    .tile_strip_width   (tile_strip_width),
    .tile_received      (tile_received),
    .tile_rejected      (tile_rejected),
    .tile_skip          (tile_skip),
    .row_write_enable   (row_write_enable),
    .row_write_slot     (row_write_slot),
    .row_write_address  (row_write_address),
    .row_write_data     (row_write_data),
    .dw_write_enable    (dw_write_enable),
    .dw_write_address   (dw_write_address),
    .dw_write_data      (dw_write_data),
    .pw_write_enable    (pw_write_enable),
    .pw_write_address   (pw_write_address),
    .pw_write_data      (pw_write_data),
    .table_write_enable (table_write_enable),
    .table_write_index  (table_write_index),
    .table_write_bias   (table_write_bias),
    .table_write_scale  (table_write_scale),
    .table_write_shift  (table_write_shift),
    .configuring        (configuring)
  );

  // tile scheduler
  logic         row_valid;
  logic         row_accept;
  logic [1:0]   row_top_slot;
  logic [1:0]   row_middle_slot;
  logic [1:0]   row_bottom_slot;
  logic         row_top_present;
  logic         row_bottom_present;
  logic [63:0]  row_columns;
  logic         row_end;
  logic         pixel_end;
  logic         issue_done;

  // the walker needs no end-of-pass mark, so row_last stays open
  /* verilator lint_off PINCONNECTEMPTY */
  dsc_tile_sched u_tile_sched (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset              (reset),
    .test_enable        (scan_en),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .width_m1           (width_m1),
    .height_m1          (height_m1),
    .strip_width        (strip_width),
    .pass_start         (pass_start),
    .refuse_request     (refuse_request),
    .pass_done          (pass_done),
    .tile_expected      (tile_expected),
    .tile_slot          (tile_slot),
    .tile_strip_width   (tile_strip_width),
    .tile_received      (tile_received),
    .tile_rejected      (tile_rejected),
    .tile_skip          (tile_skip),
    .row_valid          (row_valid),
    .row_accept         (row_accept),
    .row_top_slot       (row_top_slot),
    .row_middle_slot    (row_middle_slot),
    .row_bottom_slot    (row_bottom_slot),
    .row_top_present    (row_top_present),
    .row_bottom_present (row_bottom_present),
    .row_columns        (row_columns),
    .row_last           (),
    .row_end            (row_end),
    .pixel_end          (pixel_end),
    .issue_done         (issue_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // walker
  logic         credit_return;
  logic         credits_full;
  logic [3:0]   row_read_enable;
  logic [7:0]   row_read_address;
  logic         weight_read_enable;
  logic [5:0]   weight_read_address;
  logic [7:0]   pointwise_read_address;
  logic         issue_valid;
  logic         issue_pair;
  logic         issue_second_valid;
  logic         issue_group_first;
  logic         issue_group_last;
  logic         issue_two_beats;
  logic [1:0]   issue_group;
  logic         issue_column_odd;
  logic [1:0]   issue_top_slot;
  logic [1:0]   issue_middle_slot;
  logic [1:0]   issue_bottom_slot;
  logic         issue_top_present;
  logic         issue_bottom_present;

  dsc_walker #(
    .LANES   (LANES),
    .CREDITS (OUTPUT_DEPTH)
  ) u_walker (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (scan_en),
    .pair_count             (pair_count),
    .outputs_m1             (outputs_m1),
    .live_bitmap            (live_bitmap),
    .row_valid              (row_valid),
    .row_accept             (row_accept),
    .row_top_slot           (row_top_slot),
    .row_middle_slot        (row_middle_slot),
    .row_bottom_slot        (row_bottom_slot),
    .row_top_present        (row_top_present),
    .row_bottom_present     (row_bottom_present),
    .row_columns            (row_columns),
    .row_end                (row_end),
    .pixel_end              (pixel_end),
    .credit_return          (credit_return),
    .credits_full           (credits_full),
    .row_read_enable        (row_read_enable),
    .row_read_address       (row_read_address),
    .weight_read_enable     (weight_read_enable),
    .weight_read_address    (weight_read_address),
    .pointwise_read_address (pointwise_read_address),
    .issue_valid            (issue_valid),
    .issue_pair             (issue_pair),
    .issue_second_valid     (issue_second_valid),
    .issue_group_first      (issue_group_first),
    .issue_group_last       (issue_group_last),
    .issue_two_beats        (issue_two_beats),
    .issue_group            (issue_group),
    .issue_column_odd       (issue_column_odd),
    .issue_top_slot         (issue_top_slot),
    .issue_middle_slot      (issue_middle_slot),
    .issue_bottom_slot      (issue_bottom_slot),
    .issue_top_present      (issue_top_present),
    .issue_bottom_present   (issue_bottom_present)
  );

  // issue pipeline
  //
  // stage 1 is the walker's issue register. row-buffer words arrive in stage
  // 3, the selected window and the depthwise weights in stage 4, the
  // depthwise results in stage 10 and, past each lane's input register, in
  // the lanes in stage 11. lane results are ready for the requantizer in stage
  // 13.
  localparam int READ_STAGE = 3;
  localparam int DEPTHWISE_STAGE = 10;
  localparam int LANE_STAGE = DEPTHWISE_STAGE + 1;
  localparam int DONE_STAGE = LANE_STAGE + 2;
  localparam int POINTWISE_STAGE = LANE_STAGE - 2;

  logic [LANE_STAGE+1:2]      valid_stage;
  logic [LANE_STAGE:2]        pair_stage;
  logic [LANE_STAGE:2]        first_stage;
  logic [DONE_STAGE:2]        last_stage;
  logic [DONE_STAGE:2]        two_beats_stage;
  logic [1:0]                 group_stage [2:DONE_STAGE];
  logic [READ_STAGE:2]        second_valid_stage;
  logic [READ_STAGE:2]        column_odd_stage;
  logic [7:0]                 pointwise_address_stage [2:POINTWISE_STAGE];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      pair_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LANE_STAGE:2], issue_valid};
      pair_stage <= {pair_stage[LANE_STAGE-1:2], issue_pair};
      first_stage <= {first_stage[LANE_STAGE-1:2], issue_group_first};
      last_stage <= {last_stage[DONE_STAGE-1:2], issue_group_last};
    end
  end

  always_ff @(posedge clk) begin
    two_beats_stage <= {two_beats_stage[DONE_STAGE-1:2], issue_two_beats};
    group_stage[2] <= issue_group;
    for (int stage = 3; stage <= DONE_STAGE; stage++)
      group_stage[stage] <= group_stage[stage - 1];
    second_valid_stage <= {second_valid_stage[READ_STAGE-1:2], issue_second_valid};
    column_odd_stage <= {column_odd_stage[READ_STAGE-1:2], issue_column_odd};
    pointwise_address_stage[2] <= pointwise_read_address;
    for (int stage = 3; stage <= POINTWISE_STAGE; stage++)
      pointwise_address_stage[stage] <= pointwise_address_stage[stage - 1];
  end

  // row buffers
  logic [63:0] row_data [4];

  dsc_row_buffer u_row_buffer_0 (
    .clk           (clk),
    .write_enable  (row_write_enable && row_write_slot == 2'd0),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .read_enable   (row_read_enable[0]),
    .read_address  (row_read_address),
    .read_data     (row_data[0])
  );

  dsc_row_buffer u_row_buffer_1 (
    .clk           (clk),
    .write_enable  (row_write_enable && row_write_slot == 2'd1),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .read_enable   (row_read_enable[1]),
    .read_address  (row_read_address),
    .read_data     (row_data[1])
  );

  dsc_row_buffer u_row_buffer_2 (
    .clk           (clk),
    .write_enable  (row_write_enable && row_write_slot == 2'd2),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .read_enable   (row_read_enable[2]),
    .read_address  (row_read_address),
    .read_data     (row_data[2])
  );

  dsc_row_buffer u_row_buffer_3 (
    .clk           (clk),
    .write_enable  (row_write_enable && row_write_slot == 2'd3),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .read_enable   (row_read_enable[3]),
    .read_address  (row_read_address),
    .read_data     (row_data[3])
  );

  // depthwise weights, read one cycle after the row words so that the word
  // meets the engines' window register. bits 255 to 234 are reserved.
  logic         weight_enable_late;
  logic [5:0]   weight_address_late;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] weight_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset)
      weight_enable_late <= 1'b0;
    else
      weight_enable_late <= weight_read_enable;
  end

  always_ff @(posedge clk)
    weight_address_late <= weight_read_address;

  dsc_dw_weight_ram u_dw_weight_ram (
    .clk           (clk),
    .write_enable  (dw_write_enable),
    .write_address (dw_write_address),
    .write_data    (dw_write_data),
    .read_enable   (weight_enable_late),
    .read_address  (weight_address_late),
    .read_data     (weight_word)
  );

  // window row selects, one-hot in stage 3 and empty for a row outside the image
  logic [1:0] top_slot;
  logic [1:0] middle_slot;
  logic [1:0] bottom_slot;
  logic       top_present;
  logic       bottom_present;
  logic [3:0] top_select;
  logic [3:0] middle_select;
  logic [3:0] bottom_select;

  always_ff @(posedge clk) begin
    top_slot <= issue_top_slot;
    middle_slot <= issue_middle_slot;
    bottom_slot <= issue_bottom_slot;
    top_present <= issue_top_present;
    bottom_present <= issue_bottom_present;
    top_select <= top_present ? 4'b0001 << top_slot : '0;
    middle_select <= 4'b0001 << middle_slot;
    bottom_select <= bottom_present ? 4'b0001 << bottom_slot : '0;
  end

  // window rows
  logic [63:0] top_word;
  logic [63:0] middle_word;
  logic [63:0] bottom_word;

  always_comb begin
    top_word = '0;
    middle_word = '0;
    bottom_word = '0;
    for (int slot = 0; slot < 4; slot++) begin
      top_word = top_word | ({64{top_select[slot]}} & row_data[slot]);
      middle_word = middle_word | ({64{middle_select[slot]}} & row_data[slot]);
      bottom_word = bottom_word | ({64{bottom_select[slot]}} & row_data[slot]);
    end
  end

  // depthwise engines
  logic depthwise_enable;
  logic depthwise_clk_0;
  logic depthwise_clk_1;
  logic [7:0] depthwise_result_0;
  logic [7:0] depthwise_result_1;

  assign depthwise_enable = reset || configuring || pair_stage[DEPTHWISE_STAGE-1:READ_STAGE] != '0;

  dsc_clock_gate u_clock_gate_dw_0 (
    .clk         (clk),
    .enable      (depthwise_enable),
    .test_enable (scan_en),
    .gated_clk   (depthwise_clk_0)
  );

  dsc_clock_gate u_clock_gate_dw_1 (
    .clk         (clk),
    .enable      (depthwise_enable),
    .test_enable (scan_en),
    .gated_clk   (depthwise_clk_1)
  );

  dsc_dw_engine u_dw_engine_0 (
    .clk           (depthwise_clk_0),
    .top_pixels    (channel_pixels(top_word, 0)),
    .middle_pixels (channel_pixels(middle_word, 0)),
    .bottom_pixels (channel_pixels(bottom_word, 0)),
    .column_odd    (column_odd_stage[READ_STAGE]),
    .channel_valid (1'b1),
    .taps          (weight_word[71:0]),
    .bias          (weight_word[167:144]),
    .scale         (weight_word[207:192]),
    .shift         (weight_word[228:224]),
    .clamp_low     (dw_low),
    .clamp_high    (dw_high),
    .result        (depthwise_result_0)
  );

  dsc_dw_engine u_dw_engine_1 (
    .clk           (depthwise_clk_1),
    .top_pixels    (channel_pixels(top_word, 1)),
    .middle_pixels (channel_pixels(middle_word, 1)),
    .bottom_pixels (channel_pixels(bottom_word, 1)),
    .column_odd    (column_odd_stage[READ_STAGE]),
    .channel_valid (second_valid_stage[READ_STAGE]),
    .taps          (weight_word[143:72]),
    .bias          (weight_word[191:168]),
    .scale         (weight_word[223:208]),
    .shift         (weight_word[233:229]),
    .clamp_low     (dw_low),
    .clamp_high    (dw_high),
    .result        (depthwise_result_1)
  );

  // pointwise weight banks, read late so that the words meet the depthwise
  // results at the lanes
  logic [127:0] pointwise_word [2];

  dsc_pw_bank u_pw_bank_0 (
    .clk           (clk),
    .write_enable  (pw_write_enable[0]),
    .write_address (pw_write_address),
    .write_data    (pw_write_data),
    .read_enable   (pair_stage[POINTWISE_STAGE]),
    .read_address  (pointwise_address_stage[POINTWISE_STAGE]),
    .read_data     (pointwise_word[0])
  );

  dsc_pw_bank u_pw_bank_1 (
    .clk           (clk),
    .write_enable  (pw_write_enable[1]),
    .write_address (pw_write_address),
    .write_data    (pw_write_data),
    .read_enable   (pair_stage[POINTWISE_STAGE]),
    .read_address  (pointwise_address_stage[POINTWISE_STAGE]),
    .read_data     (pointwise_word[1])
  );

  // pointwise lanes
  logic                lane_enable;
  logic [LANES*24-1:0] lane_results;

  assign lane_enable = reset || configuring || table_write_enable || valid_stage[LANE_STAGE+1:DEPTHWISE_STAGE] != '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int BANK = lane / (LANES / 2);
    localparam int POSITION = lane % (LANES / 2);

    logic lane_clk;
    logic result_load;

    // lanes 8 to 15 keep their result through a group of eight outputs or
    // fewer, which the requantizer may still be reading
    if (lane < LANES / 2) begin : lower
      assign result_load = last_stage[LANE_STAGE];
    end else begin : upper
      assign result_load = last_stage[LANE_STAGE] && two_beats_stage[LANE_STAGE];
    end

    dsc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    dsc_pw_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_pw_lane (
      .clk                (lane_clk),
      .ungated_clk        (clk),
      .test_enable        (scan_en),
      .reset              (reset),
      .pair               (pair_stage[LANE_STAGE]),
      .group_first        (first_stage[LANE_STAGE]),
      .result_load        (result_load),
      .group              (group_stage[LANE_STAGE]),
      .depthwise_0        (depthwise_result_0),
      .depthwise_1        (depthwise_result_1),
      .weight_0           (pointwise_word[BANK][16 * POSITION +: 8]),
      .weight_1           (pointwise_word[BANK][16 * POSITION + 8 +: 8]),
      .table_write_enable (table_write_enable),
      .table_write_index  (table_write_index),
      .table_write_bias   (table_write_bias),
      .result             (lane_results[24 * lane +: 24])
    );
  end

  // requantizer
  logic requant_enable;
  logic requant_clk;
  logic requant_busy;
  logic beat_valid;
  logic [63:0] beat_data;

  assign requant_enable = reset || configuring || table_write_enable || last_stage[DONE_STAGE] || requant_busy;

  dsc_clock_gate u_clock_gate_requant (
    .clk         (clk),
    .enable      (requant_enable),
    .test_enable (scan_en),
    .gated_clk   (requant_clk)
  );

  dsc_requant #(
    .LANES (LANES)
  ) u_requant (
    .clk                (requant_clk),
    .ungated_clk        (clk),
    .test_enable        (scan_en),
    .reset              (reset),
    .group_done         (last_stage[DONE_STAGE]),
    .group              (group_stage[DONE_STAGE]),
    .two_beats          (two_beats_stage[DONE_STAGE]),
    .lane_results       (lane_results),
    .outputs_m1         (outputs_m1),
    .clamp_low          (pw_low),
    .clamp_high         (pw_high),
    .table_write_enable (table_write_enable),
    .table_write_index  (table_write_index),
    .table_write_scale  (table_write_scale),
    .table_write_shift  (table_write_shift),
    .busy               (requant_busy),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data)
  );

  // output stream
  logic output_empty;

  dsc_out #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .test_enable   (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .credit_return (credit_return),
    .empty         (output_empty)
  );

  // pass end
  always_ff @(posedge clk) begin
    if (reset)
      pass_done <= 1'b0;
    else
      pass_done <= pass_running && issue_done && credits_full && output_empty && !pass_done;
  end

endmodule
