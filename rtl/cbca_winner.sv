// ----------------------------------------------------------------------------
// cbca_winner.sv
// Winner, second best, uniqueness and output word
// ----------------------------------------------------------------------------

module cbca_winner
  import cbca_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Configuration
  input  logic [3:0]                   cfg_u,

  // Smoothed cost
  input  logic                         path_valid,
  input  logic [GROUP_BITS-2:0]        path_pair,
  input  logic [PATH_BITS*2*LANES-1:0] path_data,
  input  logic [9:0]                   path_anchor_x,
  input  logic                         path_last,
  input  logic                         path_sof,
  input  logic                         path_end,

  // Output word
  output logic                         word_valid,
  output logic [15:0]                  word_data,
  output logic                         word_sof,
  output logic                         word_eol,
  output logic                         word_end,

  output logic                         winner_busy
);

  localparam int WIDE        = 2 * LANES;
  localparam int PAIRS       = GROUPS / 2;
  localparam int PAIR_BITS   = GROUP_BITS - 1;
  localparam int TREE_LEVELS = $clog2(WIDE);
  localparam int INDEX_BITS  = $clog2(DISPARITIES);
  localparam int LANE_BITS   = $clog2(WIDE);
  localparam int SHARE_BITS  = PATH_BITS + 4;

  localparam logic [PATH_BITS-1:0] PATH_MAX = '1;

  // Summary of a run of disparities: least cost, its lowest disparity, the
  // least cost at least 2 away from it, the least cost without the first and
  // without the last disparity of the run, and whether the winner is the
  // first or the last of the run.
  localparam int LEAST        = 0;
  localparam int SECOND       = LEAST + PATH_BITS;
  localparam int BUT_FIRST    = SECOND + PATH_BITS;
  localparam int BUT_LAST     = BUT_FIRST + PATH_BITS;
  localparam int INDEX        = BUT_LAST + PATH_BITS;
  localparam int AT_FIRST     = INDEX + INDEX_BITS;
  localparam int AT_LAST      = AT_FIRST + 1;
  localparam int SUMMARY_BITS = AT_LAST + 1;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;

  cbca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (winner_busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // Local copy, for the same reason as in the scanline unit
  logic [3:0] u_q;

  always_ff @(posedge clk) begin
    u_q <= cfg_u;
  end

  // --------------------------------------------------------------------------
  // Summary merge
  // --------------------------------------------------------------------------

  function automatic logic [PATH_BITS-1:0] minimum(
    input logic [PATH_BITS-1:0] first,
    input logic [PATH_BITS-1:0] second
  );
    return (second < first) ? second : first;
  endfunction

  function automatic logic [SUMMARY_BITS-1:0] leaf(
    input logic [PATH_BITS-1:0]  cost,
    input logic [INDEX_BITS-1:0] index
  );
    logic [SUMMARY_BITS-1:0] result;
    result[LEAST +: PATH_BITS]      = cost;
    result[SECOND +: PATH_BITS]     = PATH_MAX;
    result[BUT_FIRST +: PATH_BITS]  = PATH_MAX;
    result[BUT_LAST +: PATH_BITS]   = PATH_MAX;
    result[INDEX +: INDEX_BITS]     = index;
    result[AT_FIRST]                = 1'b1;
    result[AT_LAST]                 = 1'b1;
    return result;
  endfunction

  // The left run holds the lower disparities. Ties go to the left run.
  // Both second-best candidates are formed before the winner is known.
  function automatic logic [SUMMARY_BITS-1:0] merge(
    input logic [SUMMARY_BITS-1:0] left,
    input logic [SUMMARY_BITS-1:0] right
  );
    logic [SUMMARY_BITS-1:0] result;
    logic                    left_wins;
    logic [PATH_BITS-1:0]    left_second;
    logic [PATH_BITS-1:0]    right_second;

    left_wins    = !(right[LEAST +: PATH_BITS] < left[LEAST +: PATH_BITS]);
    left_second  = minimum(left[SECOND +: PATH_BITS],
                           left[AT_LAST] ? right[BUT_FIRST +: PATH_BITS] : right[LEAST +: PATH_BITS]);
    right_second = minimum(right[SECOND +: PATH_BITS],
                           right[AT_FIRST] ? left[BUT_LAST +: PATH_BITS] : left[LEAST +: PATH_BITS]);

    result[LEAST +: PATH_BITS]     = left_wins ? left[LEAST +: PATH_BITS] : right[LEAST +: PATH_BITS];
    result[SECOND +: PATH_BITS]    = left_wins ? left_second : right_second;
    result[BUT_FIRST +: PATH_BITS] = minimum(left[BUT_FIRST +: PATH_BITS], right[LEAST +: PATH_BITS]);
    result[BUT_LAST +: PATH_BITS]  = minimum(left[LEAST +: PATH_BITS], right[BUT_LAST +: PATH_BITS]);
    result[INDEX +: INDEX_BITS]    = left_wins ? left[INDEX +: INDEX_BITS] : right[INDEX +: INDEX_BITS];
    result[AT_FIRST]               = left_wins && left[AT_FIRST];
    result[AT_LAST]                = !left_wins && right[AT_LAST];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Pair tree
  // --------------------------------------------------------------------------

  // Heap of summaries, node n at bits of index n - 1. Nodes WIDE to
  // 2 WIDE - 1 are the lanes of the incoming pair, one level per cycle.
  logic [(2*WIDE-1)*SUMMARY_BITS-1:0] tree_node;
  logic [(WIDE-1)*SUMMARY_BITS-1:0]   tree_node_q;
  logic [WIDE*SUMMARY_BITS-1:0]       leaves;
  logic [TREE_LEVELS-1:0]             tree_valid_q;
  logic [TREE_LEVELS*PAIR_BITS-1:0]   tree_pair_q;
  logic [PAIR_BITS-1:0]               root_pair;

  always_comb begin
    for (int lane = 0; lane < WIDE; lane++)
      leaves[lane*SUMMARY_BITS +: SUMMARY_BITS] = leaf(
        path_data[lane*PATH_BITS +: PATH_BITS],
        {path_pair, LANE_BITS'(lane)});
  end

  assign tree_node = {leaves, tree_node_q};
  assign root_pair = tree_pair_q[(TREE_LEVELS-1)*PAIR_BITS +: PAIR_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      tree_valid_q <= '0;
    else
      tree_valid_q <= {tree_valid_q[TREE_LEVELS-2:0], path_valid};
  end

  always_ff @(posedge gated_clk) begin
    tree_pair_q <= {tree_pair_q[(TREE_LEVELS-1)*PAIR_BITS-1:0], path_pair};
    for (int node = 1; node < WIDE; node++)
      tree_node_q[(node-1)*SUMMARY_BITS +: SUMMARY_BITS] <= merge(
        tree_node[(2*node-1)*SUMMARY_BITS +: SUMMARY_BITS],
        tree_node[(2*node)*SUMMARY_BITS +: SUMMARY_BITS]);
  end

  // --------------------------------------------------------------------------
  // Column summary
  // --------------------------------------------------------------------------

  logic [SUMMARY_BITS-1:0]  running_q;
  logic                     running_done_q;
  logic                     root_valid;

  assign root_valid = tree_valid_q[TREE_LEVELS-1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      running_done_q <= 1'b0;
    else
      running_done_q <= root_valid && (root_pair == PAIR_BITS'(PAIRS-1));
  end

  always_ff @(posedge gated_clk) begin
    if (root_valid) begin
      if (root_pair == '0)
        running_q <= tree_node_q[0 +: SUMMARY_BITS];
      else
        running_q <= merge(running_q, tree_node_q[0 +: SUMMARY_BITS]);
    end
  end

  // --------------------------------------------------------------------------
  // Column fields
  // --------------------------------------------------------------------------

  logic column_border_q;
  logic column_last_q;
  logic column_sof_q;
  logic column_end_q;

  always_ff @(posedge gated_clk) begin
    if (path_valid && (path_pair == '0)) begin
      column_border_q <= (path_anchor_x < 10'd63);
      column_last_q   <= path_last;
      column_sof_q    <= path_sof;
      column_end_q    <= path_end;
    end
  end

  // --------------------------------------------------------------------------
  // Margin and uniqueness
  // --------------------------------------------------------------------------

  logic                    result_valid_q;
  logic [PATH_BITS-1:0]    result_margin_q;
  logic [SHARE_BITS-1:0]   result_share_q;
  logic [INDEX_BITS-1:0]   result_index_q;
  logic                    word_valid_q;
  logic [15:0]             word_q;
  logic                    word_sof_q;
  logic                    word_eol_q;
  logic                    word_end_q;
  logic [PATH_BITS-1:0]    least;
  logic [PATH_BITS-1:0]    second;
  logic [7:0]              margin;
  logic                    is_unique;

  assign least  = running_q[LEAST +: PATH_BITS];
  assign second = running_q[SECOND +: PATH_BITS];
  assign margin = (|result_margin_q[PATH_BITS-1:8]) ? 8'hff : result_margin_q[7:0];

  // 16 c1 < (16 - U) c2 is tested as U c2 < 16 (c2 - c1), which needs no
  // subtraction ahead of the multiply.
  assign is_unique = (result_share_q < {result_margin_q, 4'b0000});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      word_valid_q   <= 1'b0;
    end else begin
      result_valid_q <= running_done_q;
      word_valid_q   <= result_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    result_margin_q <= second - least;
    result_share_q  <= SHARE_BITS'(u_q) * SHARE_BITS'(second);
    result_index_q  <= running_q[INDEX +: INDEX_BITS];

    word_q     <= {margin, column_border_q, is_unique, result_index_q};
    word_sof_q <= column_sof_q;
    word_eol_q <= column_last_q;
    word_end_q <= column_end_q;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign word_valid = word_valid_q;
  assign word_data  = word_q;
  assign word_sof   = word_sof_q;
  assign word_eol   = word_eol_q;
  assign word_end   = word_end_q;

  assign winner_busy = path_valid || (|tree_valid_q) || running_done_q || result_valid_q
                    || word_valid_q;

endmodule
