// ----------------------------------------------------------------------------
// cbca_census.sv
// Sparse census window and comparators
// ----------------------------------------------------------------------------

module cbca_census
  import cbca_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        slot_start,
  input  logic [9:0]  slot_column,
  input  logic [8:0]  slot_row,
  input  logic [8:0]  cfg_frame_rows,
  input  logic [7:0]  slot_luma,
  input  logic [31:0] column_luma,
  output logic [15:0] census,
  output logic [7:0]  centre_luma
);

  // Sample rows r - 6, r - 4, r - 2, r hold columns c - 1 to c - 6,
  // the centre row r - 3 holds columns c - 1 to c - 3.
  logic [3:0][5:0][7:0] sample;
  logic [2:0][7:0]      centre_q;
  logic [3:0][7:0]      new_sample;
  logic [3:0][3:0][7:0] point;
  logic [3:0]           column_inside;
  logic [3:0]           row_inside;
  logic [9:0]           row_limit;
  logic [15:0]          census_next;
  logic [15:0]          census_q;
  logic [7:0]           centre_luma_q;
  logic                 window_clk;

  // Window clock
  cbca_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (slot_start),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // Newest column
  assign new_sample[0] = column_luma[7:0];
  assign new_sample[1] = column_luma[15:8];
  assign new_sample[2] = column_luma[31:24];
  assign new_sample[3] = slot_luma;

  // Points of the 4 x 4 pattern
  // Column offsets -3, -1, 1, 3 of the centre c - 3 are c - 6, c - 4, c - 2, c.
  for (genvar j = 0; j < 4; j++) begin : g_row
    assign point[j][0] = sample[j][5];
    assign point[j][1] = sample[j][3];
    assign point[j][2] = sample[j][1];
    assign point[j][3] = new_sample[j];
  end

  // Image bounds
  assign row_limit = {1'b0, cfg_frame_rows} + 10'd6;

  for (genvar k = 0; k < 4; k++) begin : g_bound
    assign column_inside[k] = (slot_column + 10'(2 * k) >= 10'd6) && (slot_column + 10'(2 * k) <= 10'd645);
    assign row_inside[k]    = ({1'b0, slot_row} + 10'(2 * k) >= 10'd6) && ({1'b0, slot_row} + 10'(2 * k) < row_limit);
  end

  // Comparators
  // A point outside the image reads as the centre, so its bit is cleared.
  for (genvar j = 0; j < 4; j++) begin : g_compare_row
    for (genvar k = 0; k < 4; k++) begin : g_compare
      assign census_next[4 * j + k] = row_inside[j] && column_inside[k] && (point[j][k] < centre_q[2]);
    end
  end

  // Window shift and result
  for (genvar j = 0; j < 4; j++) begin : g_shift
    logic [5:0][7:0] shift_q;

    always_ff @(posedge window_clk)
      shift_q <= {shift_q[4:0], new_sample[j]};

    assign sample[j] = shift_q;
  end

  always_ff @(posedge window_clk) begin
    centre_q      <= {centre_q[1:0], column_luma[23:16]};
    census_q      <= census_next;
    centre_luma_q <= centre_q[2];
  end

  assign census      = census_q;
  assign centre_luma = centre_luma_q;

endmodule
