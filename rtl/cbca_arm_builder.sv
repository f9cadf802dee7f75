// ----------------------------------------------------------------------------
// cbca_arm_builder.sv
// Cross arms, region count and reciprocal
// ----------------------------------------------------------------------------

module cbca_arm_builder
  import cbca_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          front_active,

  // Slot
  input  logic          slot_start,
  input  logic [9:0]    slot_column,
  input  logic [8:0]    slot_row,
  input  logic [8:0]    cfg_frame_rows,
  input  logic [7:0]    cfg_tau,

  // Row store, frontier column rows r - 11 .. r - 3
  input  logic [215:0]  colour_column,

  // Vertical sum
  output logic [2:0]    vertical_minus,
  output logic [2:0]    vertical_plus,

  // Back end, valid with group 0
  output logic          anchor_word,
  output logic [9:0]    anchor_x,
  output logic          anchor_first,
  output logic          anchor_last,
  output logic          anchor_sof,
  output logic          anchor_end,
  output logic [3:0]    arm_minus,
  output logic [3:0]    arm_plus,
  output logic [16:0]   region_recip
);

  localparam int SPAN       = 2 * HARM_MAX + 1;
  localparam int PREFIXES   = SPAN + 1;
  localparam int LAST_CYCLE = 7;
  localparam int MAX_COUNT  = SPAN * (2 * VARM_MAX + 1);
  localparam int ENTRIES    = MAX_COUNT + 1;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Channel ranges [v - TAU, v + TAU], clipped to 0 .. 255
  function automatic logic [47:0] colour_range(input logic [23:0] colour, input logic [7:0] tau);
    logic [47:0] bounds;
    for (int n = 0; n < 3; n++) begin
      bounds[8*n +: 8]      = (colour[8*n +: 8] >= tau) ? colour[8*n +: 8] - tau : 8'd0;
      bounds[24 + 8*n +: 8] = (colour[8*n +: 8] <= ~tau) ? colour[8*n +: 8] + tau : 8'd255;
    end
    return bounds;
  endfunction

  function automatic logic in_range(input logic [23:0] colour, input logic [47:0] bounds);
    logic result;
    result = 1'b1;
    for (int n = 0; n < 3; n++)
      result = result && (colour[8*n +: 8] >= bounds[8*n +: 8]) && (colour[8*n +: 8] <= bounds[24 + 8*n +: 8]);
    return result;
  endfunction

  // Length of a run of ones from bit 1 up, bit 0 unused
  function automatic logic [3:0] run_length(input logic [15:0] run);
    logic [3:0] length;
    for (int b = 0; b < 4; b++) begin
      length[b] = 1'b0;
      for (int k = 1 << b; k < 16; k += 2 << b)
        length[b] = length[b] | (run[k] && ((k + (1 << b) > 15) || !run[k + (1 << b)]));
    end
    return length;
  endfunction

  // R(N) = floor((65536 + floor(N / 2)) / N)
  function automatic logic [17*ENTRIES-1:0] recip_table();
    logic [17*ENTRIES-1:0] table_bits;
    table_bits = '0;
    for (int n = 1; n <= MAX_COUNT; n++)
      table_bits[17*n +: 17] = 17'((65536 + n / 2) / n);
    return table_bits;
  endfunction

  localparam logic [17*ENTRIES-1:0] RECIP = recip_table();

  // ==========================================================================
  // Cycle 0: ranges, window shift, limits
  // ==========================================================================

  logic [LAST_CYCLE:1]    slot_delay_q;
  logic [23:0]            centre_colour;
  logic [47:0]            centre_range_q;
  logic [4:1]             minus_limit_q;
  logic [4:1]             plus_limit_q;
  logic [HARM_MAX:1]      left_limit_q;
  logic [HARM_MAX:1]      right_limit_q;
  logic                   frontier_q;
  logic [HARM_MAX:0][23:0] window_q;
  logic [9:0]             row_limit;
  logic                   slot_clk;

  assign centre_colour = colour_column[24*4 +: 24];
  assign row_limit     = {1'b0, cfg_frame_rows} + 10'd7;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_delay_q <= '0;
    else
      slot_delay_q <= {slot_delay_q[LAST_CYCLE-1:1], slot_start};
  end

  cbca_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_start),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  // Window position i holds column c - 3 - i of row r - 7.
  always_ff @(posedge slot_clk) begin
    centre_range_q <= colour_range(centre_colour, cfg_tau);
    for (int i = 1; i <= 4; i++) begin
      minus_limit_q[i] <= slot_row >= 9'(7 + i);
      plus_limit_q[i]  <= {1'b0, slot_row} + 10'(i) < row_limit;
    end
    for (int i = 1; i <= HARM_MAX; i++) begin
      left_limit_q[i]  <= slot_column >= 10'(LINE_SLOTS - WIDTH + i);
      right_limit_q[i] <= slot_column + 10'(i) <= 10'(LINE_SLOTS - 1);
    end
    frontier_q <= (slot_column >= 10'd3) && (slot_column <= 10'(WIDTH + 2)) &&
                  (slot_row >= 9'd7) && ({1'b0, slot_row} < row_limit);
    window_q   <= {window_q[HARM_MAX-1:0], centre_colour};
  end

  // ==========================================================================
  // Cycle 1: comparisons
  // ==========================================================================

  // The relation is symmetric, so the frontier pixel is compared with the 15
  // pixels to its left once. Result i of a slot serves as element i of the
  // left arm of its own column and of the right arm of column c - 3 - i.
  // Stage s of the result history is s slots old. The anchor c - 18 takes
  // its left arm from stage 15 and element i of its right arm from stage
  // 15 - i.
  logic [3:0][23:0]          upper_colour;
  logic [3:0][23:0]          lower_colour;
  logic [4:1]                minus_close_q;
  logic [4:1]                plus_close_q;
  logic [HARM_MAX:1]         window_close;
  logic [HARM_MAX:0][HARM_MAX:1] history_q;
  logic                      compare_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      upper_colour[i] = colour_column[24*(3 - i) +: 24];
      lower_colour[i] = colour_column[24*(5 + i) +: 24];
    end
    for (int i = 1; i <= HARM_MAX; i++)
      window_close[i] = in_range(window_q[i], centre_range_q);
  end

  cbca_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (slot_delay_q[1]),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int i = 1; i <= 4; i++) begin
      minus_close_q[i] <= in_range(upper_colour[i-1], centre_range_q);
      plus_close_q[i]  <= in_range(lower_colour[i-1], centre_range_q);
    end
    history_q <= {history_q[HARM_MAX-1:0], window_close};
  end

  // ==========================================================================
  // Cycle 2: arms
  // ==========================================================================

  logic [2:0]        vertical_minus_q;
  logic [2:0]        vertical_plus_q;
  logic [3:0]        arm_minus_q;
  logic [3:0]        arm_plus_q;
  logic [HARM_MAX:1] left_element;
  logic [HARM_MAX:1] right_element;
  logic              active_clk;

  for (genvar i = 1; i <= HARM_MAX; i++) begin : g_element
    assign left_element[i]  = history_q[HARM_MAX][i];
    assign right_element[i] = history_q[HARM_MAX - i][i];
  end

  cbca_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (front_active),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    logic [15:0] minus_run;
    logic [15:0] plus_run;
    logic [15:0] left_run;
    logic [15:0] right_run;
    minus_run = '0;
    plus_run  = '0;
    left_run  = '0;
    right_run = '0;
    for (int i = 1; i <= 4; i++) begin
      minus_run[i] = ((i == 1) || minus_run[i-1]) && minus_close_q[i] && minus_limit_q[i];
      plus_run[i]  = ((i == 1) || plus_run[i-1]) && plus_close_q[i] && plus_limit_q[i];
    end
    for (int i = 1; i <= HARM_MAX; i++) begin
      left_run[i]  = ((i == 1) || left_run[i-1]) && left_element[i] && left_limit_q[i];
      right_run[i] = ((i == 1) || right_run[i-1]) && right_element[i] && right_limit_q[i];
    end
    vertical_minus_q <= 3'(run_length(minus_run));
    vertical_plus_q  <= 3'(run_length(plus_run));
    arm_minus_q      <= run_length(left_run);
    arm_plus_q       <= run_length(right_run);
  end

  assign vertical_minus = vertical_minus_q;
  assign vertical_plus  = vertical_plus_q;

  // ==========================================================================
  // Cycle 3: count prefix
  // ==========================================================================

  // Q(x) is a running count over the frontier columns, modulo 512. A region
  // count is the difference of two of its values. Columns outside the image
  // add 0.
  logic [PREFIXES-1:0][8:0]  prefix_q;
  logic [3:0]                column_count;
  logic                      prefix_clk;

  assign column_count = frontier_q ? 4'(vertical_minus_q) + 4'(vertical_plus_q) + 4'd1 : 4'd0;

  // The prefix is cleared by reset, so its gate opens for reset too.
  cbca_clock_gate u_prefix_gate (
    .clk       (clk),
    .enable    (slot_delay_q[3] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (prefix_clk)
  );

  // Position i holds Q(c - 3 - i) from cycle 4 on.
  always_ff @(posedge prefix_clk) begin
    if (!rst_n)
      prefix_q <= '0;
    else
      prefix_q <= {prefix_q[PREFIXES-2:0], prefix_q[0] + 9'(column_count)};
  end

  // ==========================================================================
  // Cycles 4 and 5: region count and reciprocal
  // ==========================================================================

  logic [8:0]   count_q;
  logic [16:0]  recip_q;

  always_ff @(posedge active_clk) begin
    count_q <= prefix_q[HARM_MAX - int'(arm_plus_q)] - prefix_q[HARM_MAX + 1 + int'(arm_minus_q)];
    recip_q <= (count_q <= 9'(MAX_COUNT)) ? RECIP[17*count_q +: 17] : '0;
  end

  // ==========================================================================
  // Anchor outputs
  // ==========================================================================

  // The anchor (c - 18, r - 7) is held from cycle 0 and released with group 0.
  // Arms and reciprocal read 0 for a slot without a word, since they stem
  // from pixels outside the image.
  logic        word_q;
  logic [9:0]  anchor_x_q;
  logic        first_q;
  logic        last_q;
  logic        top_q;
  logic        bottom_q;
  logic        out_word_q;
  logic [9:0]  out_x_q;
  logic        out_first_q;
  logic        out_last_q;
  logic        out_sof_q;
  logic        out_end_q;
  logic [3:0]  out_minus_q;
  logic [3:0]  out_plus_q;
  logic [16:0] out_recip_q;
  logic        out_clk;

  always_ff @(posedge slot_clk) begin
    word_q     <= (slot_column >= 10'(LINE_SLOTS - WIDTH)) && (slot_row >= 9'd7) && ({1'b0, slot_row} < row_limit);
    anchor_x_q <= slot_column - 10'(LINE_SLOTS - WIDTH);
    first_q    <= slot_column == 10'(LINE_SLOTS - WIDTH);
    last_q     <= slot_column == 10'(LINE_SLOTS - 1);
    top_q      <= slot_row == 9'd7;
    bottom_q   <= {1'b0, slot_row} == row_limit - 10'd1;
  end

  cbca_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (slot_delay_q[LAST_CYCLE]),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word_q  <= word_q;
    out_x_q     <= anchor_x_q;
    out_first_q <= word_q && first_q;
    out_last_q  <= word_q && last_q;
    out_sof_q   <= word_q && first_q && top_q;
    out_end_q   <= word_q && last_q && bottom_q;
    out_minus_q <= word_q ? arm_minus_q : '0;
    out_plus_q  <= word_q ? arm_plus_q : '0;
    out_recip_q <= word_q ? recip_q : '0;
  end

  assign anchor_word  = out_word_q;
  assign anchor_x     = out_x_q;
  assign anchor_first = out_first_q;
  assign anchor_last  = out_last_q;
  assign anchor_sof   = out_sof_q;
  assign anchor_end   = out_end_q;
  assign arm_minus    = out_minus_q;
  assign arm_plus     = out_plus_q;
  assign region_recip = out_recip_q;

endmodule
