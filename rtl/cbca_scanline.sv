// ----------------------------------------------------------------------------
// cbca_scanline.sv
// Scanline smoothing of the normalised cost
// ----------------------------------------------------------------------------

module cbca_scanline
  import cbca_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Configuration
  input  logic [9:0]                       cfg_p1,
  input  logic [9:0]                       cfg_p2,

  // Normalised cost
  input  logic                             cn_valid,
  input  logic [GROUP_BITS-1:0]            cn_group,
  input  logic [NORM_BITS*LANES-1:0]       cn_data,
  input  logic [9:0]                       cn_anchor_x,
  input  logic                             cn_first,
  input  logic                             cn_last,
  input  logic                             cn_sof,
  input  logic                             cn_end,

  // Smoothed cost
  output logic                             path_valid,
  output logic [GROUP_BITS-2:0]            path_pair,
  output logic [PATH_BITS*2*LANES-1:0]     path_data,
  output logic [9:0]                       path_anchor_x,
  output logic                             path_last,
  output logic                             path_sof,
  output logic                             path_end,

  output logic                             scanline_busy
);

  localparam int WIDE        = 2 * LANES;
  localparam int PAIRS       = GROUPS / 2;
  localparam int PAIR_BITS   = GROUP_BITS - 1;
  localparam int TREE_LEVELS = $clog2(WIDE);
  localparam int COLUMN_BITS = 10;

  localparam logic [PATH_BITS-1:0] PATH_MAX = '1;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;

  cbca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (scanline_busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // Local copies cut the long paths from the configuration registers. The
  // values change only between frames, while the back end is empty.
  logic [PATH_BITS-1:0] p1_q;
  logic [PATH_BITS-1:0] p2_q;

  always_ff @(posedge clk) begin
    p1_q <= PATH_BITS'(cfg_p1);
    p2_q <= PATH_BITS'(cfg_p2);
  end

  // --------------------------------------------------------------------------
  // Column buffer
  // --------------------------------------------------------------------------

  // Groups arrive LANES per cycle and are smoothed 2 LANES per cycle. A
  // column starts once half of its groups are in, so its last pair is read
  // just after its last group is written. The next column's group g is
  // written after this column's group g has been read, so one buffer serves.
  logic [GROUPS-1:0][LANES*NORM_BITS-1:0] cost_buffer_q;
  logic [COLUMN_BITS-1:0]                 column_x_q;
  logic                                   column_first_q;
  logic                                   column_last_q;
  logic                                   column_sof_q;
  logic                                   column_end_q;
  logic                                   column_start;

  assign column_start = cn_valid && (cn_group == GROUP_BITS'(PAIRS));

  always_ff @(posedge gated_clk) begin
    for (int group = 0; group < GROUPS; group++)
      if (cn_valid && (cn_group == GROUP_BITS'(group)))
        cost_buffer_q[group] <= cn_data;

    if (cn_valid && (cn_group == '0)) begin
      column_x_q     <= cn_anchor_x;
      column_first_q <= cn_first;
      column_last_q  <= cn_last;
      column_sof_q   <= cn_sof;
      column_end_q   <= cn_end;
    end
  end

  // --------------------------------------------------------------------------
  // Pair sequence
  // --------------------------------------------------------------------------

  logic                   process_valid_q;
  logic [PAIR_BITS-1:0]   process_pair_q;
  logic [PAIRS-1:0]       process_select_q;
  logic [COLUMN_BITS-1:0] process_x_q;
  logic                   process_first_q;
  logic                   process_last_q;
  logic                   process_sof_q;
  logic                   process_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      process_valid_q  <= 1'b0;
      process_pair_q   <= '0;
      process_select_q <= '0;
    end else if (column_start) begin
      process_valid_q  <= 1'b1;
      process_pair_q   <= '0;
      process_select_q <= PAIRS'(1);
    end else if (process_valid_q) begin
      process_valid_q  <= !(&process_pair_q);
      process_pair_q   <= process_pair_q + 1'b1;
      process_select_q <= process_select_q << 1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (column_start) begin
      process_x_q     <= column_x_q;
      process_first_q <= column_first_q;
      process_last_q  <= column_last_q;
      process_sof_q   <= column_sof_q;
      process_end_q   <= column_end_q;
    end
  end

  // --------------------------------------------------------------------------
  // Smoothing lanes
  // --------------------------------------------------------------------------

  logic [DISPARITIES*PATH_BITS-1:0]           path_state_q;
  logic [(DISPARITIES+2)*PATH_BITS-1:0]       path_extended;
  logic [(WIDE+2)*PATH_BITS-1:0]              previous_window;
  logic [WIDE*NORM_BITS-1:0]                  cost_window;
  logic [PATH_BITS-1:0]                       minimum_q;
  logic [PATH_BITS-1:0]                       minimum_p2_q;

  logic                                       stage1_valid_q;
  logic [PAIR_BITS-1:0]                       stage1_pair_q;
  logic [WIDE*NORM_BITS-1:0]                  stage1_cost_q;
  logic [WIDE*PATH_BITS-1:0]                  stage1_same_q;
  logic [WIDE*PATH_BITS-1:0]                  stage1_lower_q;
  logic [WIDE*PATH_BITS-1:0]                  stage1_upper_q;

  logic                                       stage2_valid_q;
  logic [PAIR_BITS-1:0]                       stage2_pair_q;
  logic [WIDE*NORM_BITS-1:0]                  stage2_cost_q;
  logic [WIDE*PATH_BITS-1:0]                  stage2_near_q;
  logic [WIDE*PATH_BITS-1:0]                  stage2_far_q;

  logic                                       stage3_valid_q;
  logic [PAIR_BITS-1:0]                       stage3_pair_q;
  logic [WIDE*PATH_BITS-1:0]                  stage3_offset_q;
  logic [WIDE*PATH_BITS-1:0]                  stage3_best_q;

  logic                                       path_valid_q;
  logic [PAIR_BITS-1:0]                       path_pair_q;
  logic [WIDE*PATH_BITS-1:0]                  path_q;

  assign path_extended = {PATH_MAX, path_state_q, PATH_MAX};

  // Pair select, one-hot
  always_comb begin
    previous_window = '0;
    cost_window     = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      previous_window |= {((WIDE+2)*PATH_BITS){process_select_q[pair]}}
                       & path_extended[pair*WIDE*PATH_BITS +: (WIDE+2)*PATH_BITS];
      cost_window     |= {(WIDE*NORM_BITS){process_select_q[pair]}}
                       & {cost_buffer_q[2*pair + 1], cost_buffer_q[2*pair]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      path_valid_q   <= 1'b0;
    end else begin
      stage1_valid_q <= process_valid_q;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      path_valid_q   <= stage3_valid_q;
    end
  end

  // The stage registers load in every enabled cycle and are qualified by
  // their valid bits.
  always_ff @(posedge gated_clk) begin
    // Stage 1: neighbours plus P1. The terms beyond d = 0 and d = 63 are
    // left out by forcing them to the largest value.
    stage1_pair_q <= process_pair_q;
    stage1_cost_q <= cost_window;
    for (int lane = 0; lane < WIDE; lane++) begin
      stage1_same_q[lane*PATH_BITS +: PATH_BITS] <= previous_window[(lane+1)*PATH_BITS +: PATH_BITS];
      if ((lane == 0) && process_select_q[0])
        stage1_lower_q[lane*PATH_BITS +: PATH_BITS] <= PATH_MAX;
      else
        stage1_lower_q[lane*PATH_BITS +: PATH_BITS] <=
          previous_window[lane*PATH_BITS +: PATH_BITS] + p1_q;
      if ((lane == WIDE-1) && process_select_q[PAIRS-1])
        stage1_upper_q[lane*PATH_BITS +: PATH_BITS] <= PATH_MAX;
      else
        stage1_upper_q[lane*PATH_BITS +: PATH_BITS] <=
          previous_window[(lane+2)*PATH_BITS +: PATH_BITS] + p1_q;
    end

    // Stage 2: two minima
    stage2_pair_q <= stage1_pair_q;
    stage2_cost_q <= stage1_cost_q;
    for (int lane = 0; lane < WIDE; lane++) begin
      stage2_near_q[lane*PATH_BITS +: PATH_BITS] <= minimum(
        stage1_same_q[lane*PATH_BITS +: PATH_BITS],
        stage1_lower_q[lane*PATH_BITS +: PATH_BITS]);
      stage2_far_q[lane*PATH_BITS +: PATH_BITS] <= minimum(
        stage1_upper_q[lane*PATH_BITS +: PATH_BITS],
        minimum_p2_q);
    end

    // Stage 3: best predecessor and Cn - M. At x = 0 they become 0 and Cn.
    stage3_pair_q <= stage2_pair_q;
    for (int lane = 0; lane < WIDE; lane++) begin
      stage3_best_q[lane*PATH_BITS +: PATH_BITS] <= process_first_q ? '0 : minimum(
        stage2_near_q[lane*PATH_BITS +: PATH_BITS],
        stage2_far_q[lane*PATH_BITS +: PATH_BITS]);
      stage3_offset_q[lane*PATH_BITS +: PATH_BITS] <=
        PATH_BITS'(stage2_cost_q[lane*NORM_BITS +: NORM_BITS]) - (process_first_q ? '0 : minimum_q);
    end

    // Stage 4: L = Cn - M + best, modulo 2^12, since L itself fits
    path_pair_q <= stage3_pair_q;
    for (int lane = 0; lane < WIDE; lane++)
      path_q[lane*PATH_BITS +: PATH_BITS] <= stage3_offset_q[lane*PATH_BITS +: PATH_BITS]
                                           + stage3_best_q[lane*PATH_BITS +: PATH_BITS];

    // The column state takes L one cycle later, still before the next
    // column reads it.
    if (path_valid_q) begin
      for (int pair = 0; pair < PAIRS; pair++)
        if (path_pair_q == PAIR_BITS'(pair))
          path_state_q[pair*WIDE*PATH_BITS +: WIDE*PATH_BITS] <= path_q;
    end
  end

  // --------------------------------------------------------------------------
  // Column minimum
  // --------------------------------------------------------------------------

  // One level of the minimum tree per cycle, then a running minimum over
  // the pairs. M and M + P2 are ready before the next column needs them.
  logic [TREE_LEVELS-1:0]              tree_valid_q;
  logic [TREE_LEVELS*PAIR_BITS-1:0]    tree_pair_q;
  logic [(2*WIDE-1)*PATH_BITS-1:0]     tree_node;
  logic [(WIDE-1)*PATH_BITS-1:0]       tree_node_q;
  logic [PATH_BITS-1:0]                running_q;
  logic [PATH_BITS-1:0]                column_minimum;
  logic                                minimum_done_q;
  logic                                tree_last;

  // Node n of the heap at bits of index n - 1; nodes WIDE to 2 WIDE - 1 are
  // the lanes of the smoothed pair.
  assign tree_node = {path_q, tree_node_q};
  assign tree_last = tree_valid_q[TREE_LEVELS-1]
                  && (tree_pair_q[(TREE_LEVELS-1)*PAIR_BITS +: PAIR_BITS] == PAIR_BITS'(PAIRS-1));
  assign column_minimum = (tree_pair_q[(TREE_LEVELS-1)*PAIR_BITS +: PAIR_BITS] == '0)
                        ? tree_node_q[0 +: PATH_BITS]
                        : minimum(running_q, tree_node_q[0 +: PATH_BITS]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid_q   <= '0;
      minimum_done_q <= 1'b0;
    end else begin
      tree_valid_q   <= {tree_valid_q[TREE_LEVELS-2:0], path_valid_q};
      minimum_done_q <= tree_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    tree_pair_q <= {tree_pair_q[(TREE_LEVELS-1)*PAIR_BITS-1:0], path_pair_q};
    for (int node = 1; node < WIDE; node++)
      tree_node_q[(node-1)*PATH_BITS +: PATH_BITS] <= minimum(
        tree_node[(2*node-1)*PATH_BITS +: PATH_BITS],
        tree_node[(2*node)*PATH_BITS +: PATH_BITS]);

    if (tree_valid_q[TREE_LEVELS-1])
      running_q <= column_minimum;
    if (tree_last)
      minimum_q <= column_minimum;
    if (minimum_done_q)
      minimum_p2_q <= minimum_q + p2_q;
  end

  function automatic logic [PATH_BITS-1:0] minimum(
    input logic [PATH_BITS-1:0] first,
    input logic [PATH_BITS-1:0] second
  );
    return (second < first) ? second : first;
  endfunction

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign path_valid    = path_valid_q;
  assign path_pair     = path_pair_q;
  assign path_data     = path_q;
  assign path_anchor_x = process_x_q;
  assign path_last     = process_last_q;
  assign path_sof      = process_sof_q;
  assign path_end      = process_end_q;

  assign scanline_busy = cn_valid || process_valid_q || stage1_valid_q || stage2_valid_q
                      || stage3_valid_q || path_valid_q || (|tree_valid_q) || minimum_done_q;

endmodule
