// ----------------------------------------------------------------------------
// cbca_cost_slice.sv
// Right row window, lane extraction, cost units
// ----------------------------------------------------------------------------

module cbca_cost_slice
  import cbca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 front_active,

  // Row store and right census unit
  input  logic [239:0]         read_data,
  input  logic [23:0]          newest_pixel,
  input  logic [9:0]           newest_item,
  input  logic                 newest,
  input  logic [15:0]          census,
  input  logic [7:0]           luma,
  input  logic                 land,
  input  logic                 first,
  input  logic                 fill,
  input  logic                 load,
  input  logic [9:0]           select,
  input  logic [LANES-1:0]     negative,
  input  logic [118:0]         cost_table,
  input  logic [6:0]           cost_limit,

  // Configuration
  input  logic [3:0]           cfg_wl,

  output logic [239:0]         write_data,
  output logic [7*LANES-1:0]   cost
);

  // ==========================================================================
  // Control copies
  // ==========================================================================

  logic             land_q;
  logic             first_q;
  logic             fill_q;
  logic             load_q;
  logic             window_load_q;
  logic [9:0]       select_q;
  logic [LANES-1:0] negative_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_q        <= 1'b0;
      first_q       <= 1'b0;
      fill_q        <= 1'b0;
      load_q        <= 1'b0;
      window_load_q <= 1'b0;
      select_q      <= '0;
      negative_q    <= '0;
    end else begin
      land_q        <= land;
      first_q       <= first;
      fill_q        <= fill;
      load_q        <= load;
      window_load_q <= land || first;
      select_q      <= select;
      negative_q    <= negative;
    end
  end

  // ==========================================================================
  // Frontier word
  // ==========================================================================

  // The frontier word is refilled from the macro one slot before the frontier
  // enters it. For the newest row the slice assembles the word itself, one
  // census pixel per slot, and the macro writes it from here.
  logic [9:0][23:0] frontier;
  logic             refill;

  assign refill = fill_q && !newest;

  for (genvar i = 0; i < 10; i++) begin : g_item
    logic        item_clk;
    logic [23:0] item_q;

    cbca_clock_gate u_gate (
      .clk       (clk),
      .enable    (refill || (newest && newest_item[i])),
      .scan_en   (scan_en),
      .gated_clk (item_clk)
    );

    always_ff @(posedge item_clk)
      item_q <= newest ? newest_pixel : read_data[24*i +: 24];

    assign frontier[i] = item_q;
  end

  assign write_data = frontier;

  // ==========================================================================
  // Window of two words
  // ==========================================================================

  // The lower word is the latest read or the frontier word, the upper word
  // the one before it. A group always ends in the lower word, so only the
  // upper word's first LANES - 1 items are kept.
  localparam int UPPER = LANES - 1;

  logic [UPPER-1:0][23:0] upper_q;
  logic [9:0][23:0]       lower_q;
  logic [15:0]            census_q;
  logic [7:0]             luma_q;
  logic                   upper_clk;
  logic                   lower_clk;
  logic                   load_clk;

  cbca_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (land_q),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  cbca_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (window_load_q),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  cbca_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_q),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge upper_clk)
    upper_q <= first_q ? frontier[UPPER-1:0] : lower_q[UPPER-1:0];

  always_ff @(posedge lower_clk)
    lower_q <= land_q ? read_data : frontier;

  always_ff @(posedge load_clk) begin
    census_q <= census;
    luma_q   <= luma;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Position p of the window is item p of the lower word for p < 10 and
  // item p - 10 of the upper word otherwise. Lane k of a group takes
  // position LANES + 8 - rem - k, rem being the one-hot select.
  logic [UPPER+9:0][23:0] window;
  logic                   active_clk;

  cbca_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (front_active),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  assign window = {upper_q, lower_q};

  function automatic logic [2:0] count4(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [23:0] pixel;
    logic [15:0] differ;
    logic [11:0] partial_q;
    logic [7:0]  distance_q;
    logic [4:0]  hamming;
    logic [10:0] product;
    logic [6:0]  hamming_term_q;
    logic [6:0]  luma_product_q;
    logic        luma_high_q;
    logic [6:0]  luma_term;
    logic [7:0]  total;
    logic [6:0]  cost_q;

    // Extraction, census difference and luma distance
    always_comb begin
      pixel = '0;
      for (int i = 0; i < 10; i++)
        pixel = pixel | ({24{select_q[i]}} & window[LANES + 8 - i - k]);
    end

    assign differ = census_q ^ pixel[15:0];

    always_ff @(posedge active_clk) begin
      partial_q  <= {count4(differ[15:12]), count4(differ[11:8]), count4(differ[7:4]), count4(differ[3:0])};
      distance_q <= (luma_q >= pixel[23:16]) ? luma_q - pixel[23:16] : pixel[23:16] - luma_q;
    end

    // Weighted terms
    // The Hamming term is a table lookup. The luma term WL D is formed on
    // the low seven bits of D, with a flag for any product of 128 or more.
    assign hamming = 5'(partial_q[2:0]) + 5'(partial_q[5:3]) + 5'(partial_q[8:6]) + 5'(partial_q[11:9]);
    assign product = (cfg_wl[0] ? 11'(distance_q[6:0])      : 11'd0) +
                     (cfg_wl[1] ? 11'(distance_q[6:0]) << 1 : 11'd0) +
                     (cfg_wl[2] ? 11'(distance_q[6:0]) << 2 : 11'd0) +
                     (cfg_wl[3] ? 11'(distance_q[6:0]) << 3 : 11'd0);

    always_ff @(posedge active_clk) begin
      hamming_term_q <= cost_table[7*hamming +: 7];
      luma_product_q <= product[6:0];
      luma_high_q    <= distance_q[7] || (product[10:7] != '0);
    end

    // Clipped sum
    assign luma_term = (luma_high_q || (luma_product_q > cost_limit)) ? cost_limit : luma_product_q;
    assign total     = 8'(hamming_term_q) + 8'(luma_term);

    always_ff @(posedge active_clk)
      cost_q <= (negative_q[k] || total[7]) ? 7'd127 : total[6:0];

    assign cost[7*k +: 7] = cost_q;
  end

endmodule
