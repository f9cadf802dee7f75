// ----------------------------------------------------------------------------
// cbca_vertical_sum.sv
// Masked nine-row cost sums per lane
// ----------------------------------------------------------------------------

module cbca_vertical_sum
  import cbca_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    front_active,

  // Slot
  input  logic                    slot_start,
  input  logic [9:0]              slot_column,
  input  logic [8:0]              slot_row,
  input  logic [8:0]              cfg_frame_rows,

  // Row store, arm builder and cost slices
  input  logic [3:0]              anchor_slot,
  input  logic [2:0]              vertical_minus,
  input  logic [2:0]              vertical_plus,
  input  logic [70*LANES-1:0]     slice_cost,

  // Back end
  output logic                    vsum_valid,
  output logic [GROUP_BITS-1:0]   vsum_group,
  output logic [11*LANES-1:0]     vsum_data
);

  localparam int SLICES     = 10;
  localparam int MASK_CYCLE = 5;
  localparam int LAST_CYCLE = 7;

  // ==========================================================================
  // Row mask
  // ==========================================================================

  // Slice m holds row r - 7 + k with k = (m - anchor_slot) mod 10, read as
  // k - 10 from 6 up. The slice at k = 5 holds the row outside the window.
  logic [LAST_CYCLE:1]  slot_delay_q;
  logic                 frontier_q;
  logic [SLICES-1:0]    row_mask;
  logic [SLICES-1:0]    row_mask_q;
  logic                 mask_clk;
  logic [9:0]           row_limit;

  assign row_limit = {1'b0, cfg_frame_rows} + 10'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_delay_q <= '0;
      frontier_q   <= 1'b0;
    end else begin
      slot_delay_q <= {slot_delay_q[LAST_CYCLE-1:1], slot_start};
      if (slot_start)
        frontier_q <= (slot_column >= 10'd3) && (slot_column <= 10'(WIDTH + 2)) &&
                      (slot_row >= 9'd7) && ({1'b0, slot_row} < row_limit);
    end
  end

  always_comb begin
    logic [4:0] offset;
    for (int m = 0; m < SLICES; m++) begin
      offset = 5'(m) + 5'd10 - 5'(anchor_slot);
      if (offset >= 5'd10)
        offset = offset - 5'd10;
      row_mask[m] = frontier_q &&
                    (((offset <= 5'd4) && (offset <= 5'(vertical_plus))) ||
                     ((offset >= 5'd6) && (5'd10 - offset <= 5'(vertical_minus))));
    end
  end

  cbca_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (slot_delay_q[MASK_CYCLE]),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk)
    row_mask_q <= row_mask;

  // ==========================================================================
  // Carry-save reduction
  // ==========================================================================

  function automatic logic [21:0] compress(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
    return {11'((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [LANES-1:0][10:0] partial_sum_q;
  logic [LANES-1:0][10:0] partial_carry_q;
  logic [LANES-1:0][10:0] total_q;
  logic                   active_clk;

  cbca_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (front_active),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [10:0] term [SLICES];
      logic [21:0] level_a [3];
      logic [21:0] level_b [2];
      logic [21:0] level_c;
      logic [21:0] level_d;
      logic [21:0] level_e;
      for (int m = 0; m < SLICES; m++)
        term[m] = row_mask_q[m] ? 11'(slice_cost[7 * (LANES * m + k) +: 7]) : 11'd0;
      level_a[0] = compress(term[0], term[1], term[2]);
      level_a[1] = compress(term[3], term[4], term[5]);
      level_a[2] = compress(term[6], term[7], term[8]);
      level_b[0] = compress(level_a[0][10:0], level_a[0][21:11], level_a[1][10:0]);
      level_b[1] = compress(level_a[1][21:11], level_a[2][10:0], level_a[2][21:11]);
      level_c    = compress(level_b[0][10:0], level_b[0][21:11], level_b[1][10:0]);
      level_d    = compress(level_c[10:0], level_c[21:11], level_b[1][21:11]);
      level_e    = compress(level_d[10:0], level_d[21:11], term[9]);
      partial_sum_q[k]   <= level_e[10:0];
      partial_carry_q[k] <= level_e[21:11];
    end
  end

  always_ff @(posedge active_clk) begin
    for (int k = 0; k < LANES; k++)
      total_q[k] <= partial_sum_q[k] + partial_carry_q[k];
  end

  assign vsum_data = total_q;

  // ==========================================================================
  // Group sequence
  // ==========================================================================

  logic                  valid_q;
  logic [GROUP_BITS-1:0] group_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      group_q <= '0;
    end else if (slot_delay_q[LAST_CYCLE]) begin
      valid_q <= 1'b1;
      group_q <= '0;
    end else if (valid_q) begin
      valid_q <= group_q != GROUP_BITS'(GROUPS - 1);
      group_q <= group_q + 1'b1;
    end
  end

  assign vsum_valid = valid_q;
  assign vsum_group = group_q;

endmodule
