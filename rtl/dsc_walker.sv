module dsc_walker #(
  parameter int LANES = 16,
  parameter int CREDITS = 22
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic [6:0]   pair_count,
  input  logic [5:0]   outputs_m1,
  input  logic [127:0] live_bitmap,

  input  logic         row_valid,
  output logic         row_accept,
  input  logic [1:0]   row_top_slot,
  input  logic [1:0]   row_middle_slot,
  input  logic [1:0]   row_bottom_slot,
  input  logic         row_top_present,
  input  logic         row_bottom_present,
  input  logic [63:0]  row_columns,
  output logic         row_end,
  output logic         pixel_end,

  input  logic         credit_return,
  output logic         credits_full,

  output logic [3:0]   row_read_enable,
  output logic [7:0]   row_read_address,
  output logic         weight_read_enable,
  output logic [5:0]   weight_read_address,
  output logic [7:0]   pointwise_read_address,
  output logic         issue_valid,
  output logic         issue_pair,
  output logic         issue_second_valid,
  output logic         issue_group_first,
  output logic         issue_group_last,
  output logic         issue_two_beats,
  output logic [1:0]   issue_group,
  output logic         issue_column_odd,
  output logic [1:0]   issue_top_slot,
  output logic [1:0]   issue_middle_slot,
  output logic [1:0]   issue_bottom_slot,
  output logic         issue_top_present,
  output logic         issue_bottom_present
);

  // running counts of live channels in a segment, saturating at two, built
  // as a kogge-stone prefix so that the search loop stays logarithmic in depth
  function automatic logic [127:0] segment_prefix(input logic [63:0] bits);
    logic [63:0] one;
    logic [63:0] two;
    logic [63:0] one_next;
    logic [63:0] two_next;
    one = bits;
    two = '0;
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      one_next = one;
      two_next = two;
      for (int i = distance; i < 64; i++) begin
        one_next[i] = one[i] | one[i - distance];
        two_next[i] = two[i] | two[i - distance] | (one[i] & one[i - distance]);
      end
      one = one_next;
      two = two_next;
    end
    return {two, one};
  endfunction

  // live channels in a segment, saturating at three
  function automatic logic [2:0] segment_count(input logic [63:0] bits);
    logic [63:0] one;
    logic [63:0] two;
    logic [63:0] three;
    one = bits;
    two = '0;
    three = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        three[i] = three[2 * i] | three[2 * i + 1] | (two[2 * i] & one[2 * i + 1]) | (one[2 * i] & two[2 * i + 1]);
        two[i] = two[2 * i] | two[2 * i + 1] | (one[2 * i] & one[2 * i + 1]);
        one[i] = one[2 * i] | one[2 * i + 1];
      end
    end
    return {three[0], two[0], one[0]};
  endfunction

  // lowest set column, found by a tree of halves
  function automatic logic [5:0] first_column(input logic [63:0] columns);
    logic [63:0] found;
    logic [5:0]  index [64];
    for (int i = 0; i < 64; i++) begin
      found[i] = columns[i];
      index[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        index[i] = found[2 * i] ? index[2 * i] : (index[2 * i + 1] | 6'(1 << level));
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    return index[0];
  endfunction

  // a column set without its lowest column, through a prefix or
  function automatic logic [63:0] clear_lowest(input logic [63:0] columns);
    logic [63:0] below;
    below = columns << 1;
    for (int distance = 1; distance < 64; distance = distance * 2)
      below = below | (below << distance);
    return columns & below;
  endfunction

  // pass configuration
  logic [1:0] last_group;
  logic       last_group_two_beats;

  assign last_group = 2'(outputs_m1 / 6'(LANES));
  assign last_group_two_beats = (outputs_m1 % 6'(LANES)) >= 6'd8;

  // row and pixel state
  logic        running;
  logic [63:0] columns_left;
  logic        column_odd;
  logic [4:0]  column_pair;
  logic [1:0]  top_slot;
  logic [1:0]  middle_slot;
  logic [1:0]  bottom_slot;
  logic        top_present;
  logic        bottom_present;

  // group sweep state
  logic [1:0]   group;
  logic         group_first;
  logic [6:0]   pair_index;
  logic         last_pair;
  logic [127:0] live_left;
  logic         pairs_left;
  logic [5:0]   credits;

  // live channel search
  //
  // the two find-first steps clear the two lowest live channels left. a
  // channel survives when at least two live channels lie below it, counted in
  // its own segment and, for the upper segment, in the lower one as well. the
  // segment totals come from segment_count, so the top bits of each prefix
  // stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] low_prefix;
  logic [127:0] high_prefix;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   low_count;
  logic [2:0]   high_count;
  logic [63:0]  low_below_two;
  logic [63:0]  high_below_one;
  logic [63:0]  high_below_two;
  logic [127:0] after_second;
  logic         second_left;
  logic         third_left;

  assign low_prefix = segment_prefix(live_left[63:0]);
  assign high_prefix = segment_prefix(live_left[127:64]);
  assign low_count = segment_count(live_left[63:0]);
  assign high_count = segment_count(live_left[127:64]);

  assign low_below_two = {low_prefix[126:64], 1'b0};
  assign high_below_one = {high_prefix[62:0], 1'b0};
  assign high_below_two = {high_prefix[126:64], 1'b0} | {64{low_count[1]}} | ({64{low_count[0]}} & high_below_one);
  assign after_second = {live_left[127:64] & high_below_two, live_left[63:0] & low_below_two};

  assign second_left = low_count[1] || high_count[1] || (low_count[0] && high_count[0]);
  assign third_left = low_count[2] || high_count[2] || (low_count[1] && high_count[0]) || (low_count[0] && high_count[1]);

  // group timing
  logic two_beats;
  logic credit_ok;
  logic advance;
  logic group_last;

  assign two_beats = (group != last_group) || last_group_two_beats;
  assign credit_ok = two_beats ? (credits >= 6'd2) : (credits != '0);
  assign advance = running && (!group_first || credit_ok);
  assign group_last = last_pair && (!two_beats || !group_first);
  assign pixel_end = advance && group_last && (group == last_group);
  assign row_end = pixel_end && (columns_left == '0);

  // next row and next pixel
  logic [5:0]  row_first;
  logic [5:0]  next_first;

  assign row_accept = row_valid && (!running || row_end);

  assign row_first = first_column(row_columns);
  assign next_first = first_column(columns_left);

  // control state
  always_ff @(posedge clk) begin
    if (reset)
      running <= 1'b0;
    else if (row_accept)
      running <= 1'b1;
    else if (row_end)
      running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      group <= '0;
      group_first <= 1'b1;
      pair_index <= '0;
      last_pair <= pair_count <= 7'd1;
      pairs_left <= pair_count != '0;
    end else if (advance) begin
      if (group_last) begin
        group <= pixel_end ? 2'd0 : group + 2'd1;
        group_first <= 1'b1;
        pair_index <= '0;
        last_pair <= pair_count <= 7'd1;
        pairs_left <= pair_count != '0;
      end else begin
        group_first <= 1'b0;
        pair_index <= pair_index + 7'(pairs_left);
        last_pair <= pair_index + 7'd2 >= pair_count;
        pairs_left <= third_left;
      end
    end
  end

  // the mask is reloaded whenever no pixel runs, so it always matches the
  // bitmap of the pass at a group start
  always_ff @(posedge clk) begin
    if (!running || (advance && group_last))
      live_left <= live_bitmap;
    else if (advance)
      live_left <= after_second;
  end

  // output credits
  always_ff @(posedge clk) begin
    if (reset)
      credits <= 6'(CREDITS);
    else
      credits <= credits - ((advance && group_first) ? (two_beats ? 6'd2 : 6'd1) : 6'd0) + 6'(credit_return);
  end

  assign credits_full = credits == 6'(CREDITS);

  // pixel data, clocked only on a new row or a new pixel. a running walker
  // accepts a row only at a pixel end, so the enable equals row_accept ||
  // pixel_end without the zero tests of the columns, which would make it late.
  logic pixel_clk;

  dsc_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_end || (row_valid && !running)),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (row_accept) begin
      columns_left <= clear_lowest(row_columns);
      column_odd <= row_first[0];
      column_pair <= row_first[5:1];
      top_slot <= row_top_slot;
      middle_slot <= row_middle_slot;
      bottom_slot <= row_bottom_slot;
      top_present <= row_top_present;
      bottom_present <= row_bottom_present;
    end else begin
      columns_left <= clear_lowest(columns_left);
      column_odd <= next_first[0];
      column_pair <= next_first[5:1];
    end
  end

  // issue registers
  logic pair;

  assign pair = advance && pairs_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_pair <= 1'b0;
      issue_group_first <= 1'b0;
      issue_group_last <= 1'b0;
      row_read_enable <= '0;
      weight_read_enable <= 1'b0;
    end else begin
      issue_valid <= advance;
      issue_pair <= pair;
      issue_group_first <= advance && group_first;
      issue_group_last <= advance && group_last;
      for (int slot = 0; slot < 4; slot++)
        row_read_enable[slot] <= pair && ((top_present && top_slot == 2'(slot))
                                          || middle_slot == 2'(slot)
                                          || (bottom_present && bottom_slot == 2'(slot)));
      weight_read_enable <= pair;
    end
  end

  always_ff @(posedge clk) begin
    issue_second_valid <= second_left;
    issue_two_beats <= two_beats;
    issue_group <= group;
    issue_column_odd <= column_odd;
    issue_top_slot <= top_slot;
    issue_middle_slot <= middle_slot;
    issue_bottom_slot <= bottom_slot;
    issue_top_present <= top_present;
    issue_bottom_present <= bottom_present;
    // the descriptor check keeps every address of a strip row below 256
    row_read_address <= 8'(column_pair * pair_count) + 8'(pair_index);
    weight_read_address <= pair_index[5:0];
    pointwise_read_address <= {group, pair_index[5:0]};
  end

  // the mask and the count must agree on the pairs left
  always_ff @(posedge clk) begin
    if (!reset && running) begin
      assert (pairs_left == (pair_index < pair_count));
      assert (last_pair == (pair_index + 7'd1 >= pair_count));
    end
  end

endmodule
