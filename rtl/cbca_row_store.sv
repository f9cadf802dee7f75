// ----------------------------------------------------------------------------
// cbca_row_store.sv
// Row rings, addresses, write assembly and macros
// ----------------------------------------------------------------------------

module cbca_row_store
  import cbca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 front_active,

  // Slot
  input  logic                 slot_start,
  input  logic [9:0]           slot_column,
  input  logic [8:0]           slot_row,
  input  logic                 slot_pixel,
  input  logic [23:0]          slot_left_rgb,
  input  logic [7:0]           slot_right_luma,

  // Configuration
  input  logic [8:0]           cfg_frame_rows,
  input  logic [3:0]           cfg_wh,
  input  logic [3:0]           cfg_wl,
  input  logic [4:0]           cfg_th,
  input  logic [6:0]           cfg_tl,

  // Census units
  input  logic [15:0]          left_census,
  input  logic [7:0]           left_centre_luma,
  output logic [31:0]          left_column_luma,
  output logic [31:0]          right_column_luma,

  // Arm builder and vertical sum
  output logic [215:0]         colour_column,
  output logic [3:0]           anchor_slot,

  // Cost slices
  input  logic [2399:0]        slice_write_data,
  output logic [2399:0]        slice_read_data,
  output logic [9:0]           slice_newest,
  output logic [9:0]           slice_item,
  output logic [159:0]         slice_census,
  output logic [79:0]          slice_luma,
  output logic                 slice_land,
  output logic                 slice_first,
  output logic                 slice_fill,
  output logic                 slice_load,
  output logic [9:0]           slice_select,
  output logic [LANES-1:0]     slice_negative,
  output logic [118:0]         cost_table,
  output logic [6:0]           cost_limit
);

  localparam int SLICES     = 10;
  localparam int DELAYS     = 13;
  localparam int LAST_SLOT  = LINE_SLOTS - 1;

  // ==========================================================================
  // Slot timing
  // ==========================================================================

  // Bit k is high in cycle k of a slot.
  logic [DELAYS:1] slot_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_delay_q <= '0;
    else
      slot_delay_q <= {slot_delay_q[DELAYS-1:1], slot_start};
  end

  // Datapath clocks
  // Registers that load in the same cycle of every slot share one gate. The
  // luma stages and the cost constants run on the front's active gate.
  logic         active_clk;
  logic [9:5]   column_clk;
  logic [13:11] window_clk;

  cbca_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (front_active),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  for (genvar c = 5; c <= 9; c++) begin : g_column_gate
    cbca_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_delay_q[c]),
      .scan_en   (scan_en),
      .gated_clk (column_clk[c])
    );
  end

  for (genvar c = 11; c <= 13; c++) begin : g_window_gate
    cbca_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_delay_q[c]),
      .scan_en   (scan_en),
      .gated_clk (window_clk[c])
    );
  end

  // ==========================================================================
  // Slot context
  // ==========================================================================

  // The context of the coming slot is kept ready before its start, so that
  // the first macro addresses leave registers in the slot's first cycle.
  // Words are two's complement where the frontier column c - 3 is negative.
  logic [9:0] ahead_column_q;
  logic [8:0] ahead_row_q;
  logic [7:0] ahead_c5_word_q;
  logic [2:0] ahead_c5_item_q;
  logic [8:0] ahead_x5_word_q;
  logic [2:0] ahead_x5_item_q;
  logic [7:0] ahead_x10_word_q;
  logic [3:0] ahead_x10_item_q;
  logic [3:0] ahead_ring10_q;
  logic [3:0] ahead_ring12_q;
  logic [3:0] ahead_ring9_q;
  logic [2:0] ahead_ring6_q;

  logic [9:0] column_q;
  logic [6:0] c5_word_q;
  logic [2:0] c5_item_q;
  logic [5:0] x10_word_q;
  logic [3:0] x10_item_q;
  logic [3:0] ring12_q;
  logic [3:0] ring9_q;
  logic [2:0] ring6_q;
  logic       pixel_q;

  logic       frame_start;
  logic [9:0] base_column;
  logic [8:0] base_row;
  logic [7:0] base_c5_word;
  logic [2:0] base_c5_item;
  logic [8:0] base_x5_word;
  logic [2:0] base_x5_item;
  logic [7:0] base_x10_word;
  logic [3:0] base_x10_item;
  logic [3:0] base_ring10;
  logic [3:0] base_ring12;
  logic [3:0] base_ring9;
  logic [2:0] base_ring6;
  logic       line_wrap;
  logic       frame_wrap;
  logic [8:0] last_row;

  assign frame_start = (slot_column == '0) && (slot_row == '0);
  assign last_row    = cfg_frame_rows + 9'(FLUSH_ROWS - 1);

  // A frame always opens with slot (0, 0), so its context is restored there.
  always_comb begin
    if (frame_start) begin
      base_column   = '0;
      base_row      = '0;
      base_c5_word  = '0;
      base_c5_item  = '0;
      base_x5_word  = '1;
      base_x5_item  = 3'd2;
      base_x10_word = '1;
      base_x10_item = 4'd7;
      base_ring10   = '0;
      base_ring12   = '0;
      base_ring9    = '0;
      base_ring6    = '0;
    end else begin
      base_column   = ahead_column_q;
      base_row      = ahead_row_q;
      base_c5_word  = ahead_c5_word_q;
      base_c5_item  = ahead_c5_item_q;
      base_x5_word  = ahead_x5_word_q;
      base_x5_item  = ahead_x5_item_q;
      base_x10_word = ahead_x10_word_q;
      base_x10_item = ahead_x10_item_q;
      base_ring10   = ahead_ring10_q;
      base_ring12   = ahead_ring12_q;
      base_ring9    = ahead_ring9_q;
      base_ring6    = ahead_ring6_q;
    end
  end

  assign line_wrap  = base_column == 10'(LAST_SLOT);
  assign frame_wrap = line_wrap && (base_row == last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_column_q   <= '0;
      ahead_row_q      <= '0;
      ahead_c5_word_q  <= '0;
      ahead_c5_item_q  <= '0;
      ahead_x5_word_q  <= '1;
      ahead_x5_item_q  <= 3'd2;
      ahead_x10_word_q <= '1;
      ahead_x10_item_q <= 4'd7;
      ahead_ring10_q   <= '0;
      ahead_ring12_q   <= '0;
      ahead_ring9_q    <= '0;
      ahead_ring6_q    <= '0;
    end else if (slot_start) begin
      if (line_wrap) begin
        ahead_column_q   <= '0;
        ahead_c5_word_q  <= '0;
        ahead_c5_item_q  <= '0;
        ahead_x5_word_q  <= '1;
        ahead_x5_item_q  <= 3'd2;
        ahead_x10_word_q <= '1;
        ahead_x10_item_q <= 4'd7;
      end else begin
        ahead_column_q   <= base_column + 10'd1;
        ahead_c5_word_q  <= base_c5_word + 8'(base_c5_item == 3'd4);
        ahead_c5_item_q  <= (base_c5_item == 3'd4) ? 3'd0 : base_c5_item + 3'd1;
        ahead_x5_word_q  <= base_x5_word + 9'(base_x5_item == 3'd4);
        ahead_x5_item_q  <= (base_x5_item == 3'd4) ? 3'd0 : base_x5_item + 3'd1;
        ahead_x10_word_q <= base_x10_word + 8'(base_x10_item == 4'd9);
        ahead_x10_item_q <= (base_x10_item == 4'd9) ? 4'd0 : base_x10_item + 4'd1;
      end
      if (frame_wrap) begin
        ahead_row_q    <= '0;
        ahead_ring10_q <= '0;
        ahead_ring12_q <= '0;
        ahead_ring9_q  <= '0;
        ahead_ring6_q  <= '0;
      end else if (line_wrap) begin
        ahead_row_q    <= base_row + 9'd1;
        ahead_ring10_q <= (base_ring10 == 4'd9)  ? 4'd0 : base_ring10 + 4'd1;
        ahead_ring12_q <= (base_ring12 == 4'd11) ? 4'd0 : base_ring12 + 4'd1;
        ahead_ring9_q  <= (base_ring9 == 4'd8)   ? 4'd0 : base_ring9 + 4'd1;
        ahead_ring6_q  <= (base_ring6 == 3'd5)   ? 3'd0 : base_ring6 + 3'd1;
      end else begin
        ahead_row_q    <= base_row;
        ahead_ring10_q <= base_ring10;
        ahead_ring12_q <= base_ring12;
        ahead_ring9_q  <= base_ring9;
        ahead_ring6_q  <= base_ring6;
      end
    end
  end

  // Context of the running slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_q   <= '0;
      c5_word_q  <= '0;
      c5_item_q  <= '0;
      x10_word_q <= '0;
      x10_item_q <= 4'd7;
      ring12_q   <= '0;
      ring9_q    <= '0;
      ring6_q    <= '0;
      pixel_q    <= 1'b0;
    end else if (slot_start) begin
      column_q   <= base_column;
      c5_word_q  <= base_c5_word[6:0];
      c5_item_q  <= base_c5_item;
      x10_word_q <= base_x10_word[5:0];
      x10_item_q <= base_x10_item;
      ring12_q   <= base_ring12;
      ring9_q    <= base_ring9;
      ring6_q    <= base_ring6;
      pixel_q    <= slot_pixel;
    end
  end

  // Assertion arming
  // The synchronized reset is unknown until it has been asserted once, so the
  // assertions of this module judge only after that first reset. Nothing but
  // the assertions reads the flag, and synthesis removes it.
  bit reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Slot order
  always @(posedge clk)
    if (reset_seen && rst_n && slot_start && !frame_start)
      slot_in_order: assert (slot_column == ahead_column_q && slot_row == ahead_row_q)
        else $error("slot (%0d, %0d) out of order", slot_column, slot_row);

  // ==========================================================================
  // Context helpers
  // ==========================================================================

  function automatic logic row_inside(input logic [8:0] row, input logic [3:0] offset, input logic [8:0] rows);
    // Row r - offset lies in 0 .. rows - 1.
    return ({1'b0, row} >= 10'(offset)) && ({1'b0, row} < {1'b0, rows} + 10'(offset));
  endfunction

  function automatic int window_offset(input int index);
    // Census window rows r - 6, r - 4, r - 3, r - 2
    case (index)
      0:       return 6;
      1:       return 4;
      2:       return 3;
      default: return 2;
    endcase
  endfunction

  function automatic logic [3:0] ring_add(input logic [3:0] value, input int step, input int size);
    logic [4:0] sum;
    sum = 5'(value) + 5'(step % size);
    return (sum >= 5'(size)) ? 4'(sum - 5'(size)) : sum[3:0];
  endfunction

  // ==========================================================================
  // Ring roles
  // ==========================================================================

  // Right row macro m holds row y = r - 11 + role, role = (m + 1 - r) mod 10.
  // Role 8 is the newest census row r - 3, role 9 the row that left the
  // window. The flags used in a slot's first cycle are registered ahead.
  function automatic logic [3:0] slice_role(input int m, input logic [3:0] ring10);
    return ring_add(4'(m + 1), 10 - int'(ring10), 10);
  endfunction

  logic [SLICES-1:0]      ahead_row_ok_q;
  logic [SLICES-1:0]      ahead_newest_q;
  logic [SLICES-1:0][3:0] ahead_role_q;
  logic [SLICES-1:0][1:0] ahead_census_macro_q;
  logic [SLICES-1:0][1:0] ahead_census_phase_q;
  logic                   ahead_newest_ok_q;
  logic                   ahead_frontier_q;
  logic                   ahead_fill_q;
  logic [11:0]            ahead_rows_q;
  logic                   ahead_frontier_in_q;
  logic                   ahead_window_in_q;
  logic                   ahead_frontier;
  logic                   ahead_window;
  logic [9:0]             ahead_x;
  logic [SLICES-1:0][3:0] role;
  logic [SLICES-1:0][1:0] role_census_macro;
  logic [SLICES-1:0][1:0] role_census_phase;
  logic [SLICES-1:0]      role_ok;
  logic [SLICES-1:0]      role_newest;

  // Rows r - 11 .. r of the coming slot that lie in the image, and the
  // column ranges of its frontier and census window
  always_ff @(posedge clk) begin
    for (int o = 0; o < 12; o++)
      ahead_rows_q[o] <= row_inside(ahead_row_q, 4'(o), cfg_frame_rows);
    ahead_frontier_in_q <= ahead_frontier;
    ahead_window_in_q   <= ahead_window;
  end

  assign ahead_x        = ahead_column_q - 10'd3;
  assign ahead_frontier = (ahead_column_q >= 10'd3) && (ahead_column_q <= 10'(WIDTH + 2));
  assign ahead_window   = ahead_column_q < 10'(WIDTH);

  // Row r - 11 + role lies in census ring slot (r + 7 + role) mod 9. The
  // roles settle one cycle after the context, the flags one cycle later.
  always_comb begin
    logic [3:0] slot;
    for (int m = 0; m < SLICES; m++) begin
      role[m]              = slice_role(m, ahead_ring10_q);
      role_newest[m]       = ahead_role_q[m] == 4'd8;
      role_ok[m]           = (ahead_role_q[m] <= 4'd8) &&
                             ahead_rows_q[11 - int'(ahead_role_q[m])];
      slot                 = ring_add(ahead_ring9_q, 7 + int'(ahead_role_q[m]), 9);
      role_census_macro[m] = (slot >= 4'd6) ? 2'd2 : (slot >= 4'd3) ? 2'd1 : 2'd0;
      role_census_phase[m] = 2'(slot - 4'(3 * int'(role_census_macro[m])));
    end
  end

  always_ff @(posedge clk) begin
    ahead_row_ok_q       <= role_ok;
    ahead_newest_q       <= role_newest;
    ahead_role_q         <= role;
    ahead_census_macro_q <= role_census_macro;
    ahead_census_phase_q <= role_census_phase;
    ahead_newest_ok_q    <= |(role_ok & role_newest);
    ahead_frontier_q     <= ahead_frontier;
    ahead_fill_q         <= (ahead_x10_item_q == 4'd9) && (ahead_column_q >= 10'd2) &&
                            (ahead_column_q <= 10'(WIDTH + 1));
  end

  // Roles of the running slot
  logic [SLICES-1:0] row_ok_q;
  logic [SLICES-1:0] newest_q;
  logic [3:0]        anchor_slot_q;
  logic              right_write_q;
  logic              census_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ok_q       <= '0;
      newest_q       <= '0;
      anchor_slot_q  <= '0;
      right_write_q  <= 1'b0;
      census_write_q <= 1'b0;
    end else if (slot_start) begin
      row_ok_q       <= ahead_row_ok_q;
      newest_q       <= ahead_newest_q;
      anchor_slot_q  <= ring_add(base_ring10, 3, 10);
      right_write_q  <= (ahead_x10_item_q == 4'd9) && ahead_frontier_q && ahead_newest_ok_q && !frame_start;
      census_write_q <= (ahead_x[2:0] == 3'd7) && ahead_frontier_q && ahead_newest_ok_q && !frame_start;
    end
  end

  assign slice_newest = newest_q;
  assign anchor_slot  = anchor_slot_q;

  // ==========================================================================
  // Right row reads
  // ==========================================================================

  // Word j back from the frontier word lands in the slice just before the
  // first group that needs it. Group g needs words down to that of pixel
  // x - LANES g - LANES + 1, so the landing point follows a running
  // remainder modulo 10. The frontier word itself comes from the slice's own
  // copy, refilled one slot before a new word starts.
  localparam int FIRST_SUM = LANES + 8;

  logic [4:0]            first_sum;
  logic                  first_new;
  logic [3:0]            first_rem;
  logic [4:0]            step_sum;
  logic                  step_new;
  logic [6:0]            step_word;
  logic [GROUP_BITS:0]   track_count_q;
  logic [3:0]            track_rem_q;
  logic [6:0]            track_word_q;
  logic                  track_frontier_q;
  logic [5:0]            right_addr_q;
  logic [SLICES-1:0]     right_ce_q;
  logic                  right_we_q;
  logic                  read_land_q;
  logic                  read_first_q;
  logic                  read_fill_q;
  logic [6:0]            first_word;

  assign first_sum  = 5'(FIRST_SUM) - 5'(ahead_x10_item_q);
  assign first_new  = first_sum >= 5'd10;
  assign first_rem  = first_new ? 4'(first_sum - 5'd10) : first_sum[3:0];
  assign first_word = 7'(ahead_x10_word_q - 8'd1);
  assign step_sum   = 5'(track_rem_q) + 5'(LANES);
  assign step_new   = step_sum >= 5'd10;
  assign step_word  = track_word_q - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_count_q    <= '0;
      track_rem_q      <= '0;
      track_word_q     <= '0;
      track_frontier_q <= 1'b0;
      right_addr_q     <= '0;
      right_ce_q       <= '0;
      right_we_q       <= 1'b0;
      read_land_q      <= 1'b0;
      read_first_q     <= 1'b0;
      read_fill_q      <= 1'b0;
    end else if (slot_start) begin
      track_count_q    <= (GROUP_BITS+1)'(GROUPS - 1);
      track_rem_q      <= first_rem;
      track_word_q     <= 7'(ahead_x10_word_q - 8'(first_new));
      track_frontier_q <= ahead_frontier_q;
      right_addr_q     <= first_new ? first_word[5:0] : 6'(ahead_x10_word_q + 8'd1);
      for (int m = 0; m < SLICES; m++)
        right_ce_q[m] <= first_new ? ahead_frontier_q && !first_word[6] && ahead_row_ok_q[m]
                                   : ahead_fill_q && ahead_row_ok_q[m] && !ahead_newest_q[m];
      right_we_q       <= 1'b0;
      read_land_q      <= first_new;
      read_first_q     <= 1'b1;
      read_fill_q      <= ahead_fill_q;
    end else if (slot_delay_q[1] && right_write_q) begin
      // Cycle 2 carries no read when the frontier item is 9.
      track_count_q <= track_count_q - 1'b1;
      track_rem_q   <= 4'(step_sum);
      right_addr_q  <= x10_word_q;
      right_ce_q    <= newest_q;
      right_we_q    <= 1'b1;
      read_land_q   <= 1'b0;
      read_first_q  <= 1'b0;
      read_fill_q   <= 1'b0;
    end else if (track_count_q != '0) begin
      track_count_q <= track_count_q - 1'b1;
      track_rem_q   <= step_new ? 4'(step_sum - 5'd10) : 4'(step_sum);
      track_word_q  <= track_word_q - 7'(step_new);
      if (step_new)
        right_addr_q <= step_word[5:0];
      for (int m = 0; m < SLICES; m++)
        right_ce_q[m] <= step_new && track_frontier_q && !step_word[6] && row_ok_q[m];
      right_we_q    <= 1'b0;
      read_land_q   <= step_new;
      read_first_q  <= 1'b0;
      read_fill_q   <= 1'b0;
    end else begin
      right_ce_q   <= '0;
      right_we_q   <= 1'b0;
      read_land_q  <= 1'b0;
      read_first_q <= 1'b0;
      read_fill_q  <= 1'b0;
    end
  end

  always @(posedge clk)
    if (reset_seen && rst_n && slot_delay_q[1] && right_write_q)
      right_port_free: assert (!step_new)
        else $error("right row write meets a read");

  assign slice_land  = read_land_q;
  assign slice_first = read_first_q;
  assign slice_fill  = read_fill_q;
  assign slice_load  = slot_delay_q[1];

  // ==========================================================================
  // Lane selection and masks
  // ==========================================================================

  // The group's first pixel sits at window position LANES + 8 - rem.
  logic [9:0]       select_q;
  logic [9:0]       first_select;
  logic [4:0]       running_sum;
  logic [10:0]      position_q;
  logic [LANES-1:0] negative_q;

  assign running_sum = 5'(FIRST_SUM) - 5'(x10_item_q);

  always_comb begin
    first_select = '0;
    first_select[(running_sum >= 5'd10) ? 4'(running_sum - 5'd10) : running_sum[3:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q   <= '0;
      position_q <= '0;
      negative_q <= '0;
    end else begin
      if (slot_delay_q[1])
        select_q <= first_select;
      else
        select_q <= {select_q[9-LANES:0], select_q[9:10-LANES]};
      if (slot_delay_q[2])
        position_q <= {1'b0, column_q} - 11'd3;
      else
        position_q <= position_q - 11'(LANES);
      for (int k = 0; k < LANES; k++)
        negative_q[k] <= $signed(position_q) < $signed(11'(k));
    end
  end

  assign slice_select   = select_q;
  assign slice_negative = negative_q;

  // ==========================================================================
  // Write assembly
  // ==========================================================================

  // The newest right row is assembled in its slice, which takes the one-hot
  // item below in cycle 1 only.
  logic [9:0] right_item_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      right_item_q <= '0;
    end else begin
      for (int i = 0; i < 10; i++)
        right_item_q[i] <= slot_start && (base_x10_item == 4'(i));
    end
  end

  assign slice_item = right_item_q;

  // Every slot loads one item of each row in assembly, and a word is written
  // only in the slot of its last item. The items therefore shift in from the
  // top and stand in place when the word is written.
  logic [7:0][15:0] census_assembly_q;
  logic [4:0][23:0] colour_assembly_q;
  logic [15:0][7:0] luma_assembly_q;
  logic             assembly_clk;
  logic             census_assembly_clk;

  cbca_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (slot_start),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  cbca_clock_gate u_census_assembly_gate (
    .clk       (clk),
    .enable    (slot_delay_q[1]),
    .scan_en   (scan_en),
    .gated_clk (census_assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    colour_assembly_q <= {slot_left_rgb, colour_assembly_q[4:1]};
    luma_assembly_q   <= {slot_right_luma, luma_assembly_q[15:1]};
  end

  always_ff @(posedge census_assembly_clk)
    census_assembly_q <= {left_census, census_assembly_q[7:1]};

  // ==========================================================================
  // Right row macros
  // ==========================================================================

  for (genvar i = 0; i < SLICES; i++) begin : g_right
    // Bits 255:240 of a right row word carry no pixel.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    cbca_sram_64x256 #(
      .WORDS_USED (64)
    ) u_right_row (
      .clk   (clk),
      .ce    (right_ce_q[i]),
      .we    (right_we_q),
      .addr  (right_addr_q),
      .wdata ({16'd0, slice_write_data[240*i +: 240]}),
      .rdata (read_data)
    );

    assign slice_read_data[240*i +: 240] = read_data[239:0];
  end

  // ==========================================================================
  // Left colour macros
  // ==========================================================================

  // Two reads per cycle, on lanes P and Q, fetch the coming slot's frontier
  // column (rows r - 11 .. r - 3) in cycles 3 to 7 and its census window
  // column (rows r - 6, r - 4, r - 3, r - 2) in cycles 7 to 9. The rows of
  // a cycle lie 2 or 3 apart, so they never share a macro. Cycle 10 writes
  // the incoming row.
  //
  //   Cycle    3     4     5     6     7     8     9
  //   Lane P   r-11  r-10  r-7   r-6   r-3   w r-4 w r-3
  //   Lane Q   r-9   r-8   r-5   r-4   w r-6 w r-2
  localparam int COLOUR_WRITE = 10;

  function automatic logic [3:0] lane_offset(input int step, input int lane);
    case (step)
      0:       return (lane == 0) ? 4'd11 : 4'd9;
      1:       return (lane == 0) ? 4'd10 : 4'd8;
      2:       return (lane == 0) ? 4'd7  : 4'd5;
      3:       return (lane == 0) ? 4'd6  : 4'd4;
      4:       return (lane == 0) ? 4'd3  : 4'd6;
      5:       return (lane == 0) ? 4'd4  : 4'd2;
      default: return 4'd3;
    endcase
  endfunction

  // Window column reads on lane Q from step 4 and on lane P from step 5
  function automatic logic lane_window(input int step, input int lane);
    return (lane == 0) ? (step >= 5) : (step >= 4);
  endfunction

  function automatic logic lane_used(input int step, input int lane);
    return (lane == 0) || (step <= 5);
  endfunction

  logic [5:0][7:0]   colour_addr_q;
  logic [5:0]        colour_ce_q;
  logic              colour_we_q;
  logic [5:0]        colour_read_q;
  logic [5:0][7:0]   colour_addr_next;
  logic [5:0]        colour_ce_next;
  logic [1:0][2:0]   lane_macro_next;
  logic [1:0]        lane_window_next;
  logic [1:0][2:0]   lane_macro_q;
  logic [1:0]        lane_window_q;
  logic [1:0][2:0]   data_macro_q;
  logic [1:0]        data_window_q;
  logic [1:0]        capture_window_q;
  logic              colour_write;
  logic [127:0]      colour_write_data;
  logic [5:0][119:0] colour_capture;
  logic [1:0][23:0]  lane_pixel;
  logic              lane_clash;

  assign colour_write      = pixel_q && (c5_item_q == 3'd4);
  assign colour_write_data = {8'd0, colour_assembly_q};

  always_comb begin
    logic [3:0] offset;
    logic [3:0] slot;
    logic       valid;
    logic [6:0] word;
    offset           = '0;
    slot             = '0;
    valid            = 1'b0;
    word             = '0;
    colour_addr_next = colour_addr_q;
    colour_ce_next   = '0;
    lane_macro_next  = '0;
    lane_window_next = '0;
    lane_clash       = 1'b0;
    for (int step = 0; step < 7; step++) begin
      if (slot_delay_q[2 + step]) begin
        for (int lane = 0; lane < 2; lane++) begin
          offset = lane_offset(step, lane);
          slot   = ring_add(ahead_ring12_q, 12 - int'(offset), 12);
          word   = lane_window(step, lane) ? ahead_c5_word_q[6:0] : ahead_x5_word_q[6:0];
          valid  = lane_used(step, lane) && ahead_rows_q[offset] &&
                   (lane_window(step, lane) ? ahead_window_in_q : ahead_frontier_in_q);
          lane_macro_next[lane]  = slot[3:1];
          lane_window_next[lane] = lane_window(step, lane);
          if (valid) begin
            lane_clash                  = lane_clash || colour_ce_next[slot[3:1]];
            colour_ce_next[slot[3:1]]   = 1'b1;
            colour_addr_next[slot[3:1]] = {slot[0], word};
          end
        end
      end
    end
    if (slot_delay_q[COLOUR_WRITE - 1]) begin
      colour_ce_next[ring12_q[3:1]]   = colour_write;
      colour_addr_next[ring12_q[3:1]] = {ring12_q[0], c5_word_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      colour_addr_q    <= '0;
      colour_ce_q      <= '0;
      colour_we_q      <= 1'b0;
      colour_read_q    <= '0;
      lane_macro_q     <= '0;
      lane_window_q    <= '0;
      data_macro_q     <= '0;
      data_window_q    <= '0;
      capture_window_q <= '0;
    end else begin
      colour_addr_q    <= colour_addr_next;
      colour_ce_q      <= colour_ce_next;
      colour_we_q      <= slot_delay_q[COLOUR_WRITE - 1];
      colour_read_q    <= colour_we_q ? '0 : colour_ce_q;
      lane_macro_q     <= lane_macro_next;
      lane_window_q    <= lane_window_next;
      data_macro_q     <= lane_macro_q;
      data_window_q    <= lane_window_q;
      capture_window_q <= data_window_q;
    end
  end

  // Single port
  always @(posedge clk)
    if (reset_seen && rst_n)
      colour_port_free: assert (!lane_clash)
        else $error("two colour reads meet on one macro");

  for (genvar i = 0; i < 6; i++) begin : g_colour
    // Bits 127:120 of a colour word carry no pixel.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         capture_clk;
    logic [119:0] capture_q;

    cbca_sram_256x128 #(
      .WORDS_USED (256)
    ) u_left_colour (
      .clk   (clk),
      .ce    (colour_ce_q[i]),
      .we    (colour_we_q),
      .addr  (colour_addr_q[i]),
      .wdata (colour_write_data),
      .rdata (read_data)
    );

    cbca_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (colour_read_q[i]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk)
      capture_q <= read_data[119:0];

    assign colour_capture[i] = capture_q;
  end

  // Lane pixels, two cycles after their reads
  // Each pixel item of a lane has its own copy of the macro select, which
  // drives only that item's 24 bits of the 6:1 select. The copies all load
  // the same value, so keep stops synthesis from merging them back into one.
  localparam int ITEMS = 5;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_pixel
    logic [119:0] word;
    logic [2:0]   item;

    for (genvar i = 0; i < ITEMS; i++) begin : g_item
      logic [2:0]   capture_macro_q;
      logic [119:0] selected;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n)
          capture_macro_q <= '0;
        else
          capture_macro_q <= data_macro_q[lane];
      end

      assign selected         = colour_capture[capture_macro_q];
      assign word[24*i +: 24] = selected[24*i +: 24];
    end

    assign item             = capture_window_q[lane] ? ahead_c5_item_q : ahead_x5_item_q;
    assign lane_pixel[lane] = word[24*item +: 24];
  end

  // ==========================================================================
  // Left luma
  // ==========================================================================

  // Y = (77 R + 150 G + 29 B + 128) >> 8 takes three stages. The lane pixel
  // is registered, its partial products are summed in carry-save form, and
  // the two sums are added.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [31:0] luma_partial(input logic [23:0] rgb);
    logic [15:0] red;
    logic [15:0] green;
    logic [15:0] blue;
    logic [31:0] level_a [4];
    logic [31:0] level_b [2];
    logic [31:0] level_c [2];
    logic [31:0] level_d;
    red   = 16'(rgb[23:16]);
    green = 16'(rgb[15:8]);
    blue  = 16'(rgb[7:0]);
    // 77 = 64 + 8 + 4 + 1, 150 = 128 + 16 + 4 + 2, 29 = 16 + 8 + 4 + 1
    level_a[0] = compress(red << 6, red << 3, red << 2);
    level_a[1] = compress(red, green << 7, green << 4);
    level_a[2] = compress(green << 2, green << 1, blue << 4);
    level_a[3] = compress(blue << 3, blue << 2, blue + 16'd128);
    level_b[0] = compress(level_a[0][15:0], level_a[0][31:16], level_a[1][15:0]);
    level_b[1] = compress(level_a[1][31:16], level_a[2][15:0], level_a[2][31:16]);
    level_c[0] = compress(level_b[0][15:0], level_b[0][31:16], level_b[1][15:0]);
    level_c[1] = compress(level_b[1][31:16], level_a[3][15:0], level_a[3][31:16]);
    level_d    = compress(level_c[0][15:0], level_c[0][31:16], level_c[1][15:0]);
    return compress(level_d[15:0], level_d[31:16], level_c[1][31:16]);
  endfunction

  logic [1:0][23:0] luma_pixel_q;
  logic [1:0][15:0] luma_sum_q;
  logic [1:0][15:0] luma_carry_q;
  logic [1:0][7:0]  lane_luma;

  always_ff @(posedge active_clk) begin
    luma_pixel_q <= lane_pixel;
    for (int lane = 0; lane < 2; lane++)
      {luma_carry_q[lane], luma_sum_q[lane]} <= luma_partial(luma_pixel_q[lane]);
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      lane_luma[lane] = 8'((luma_sum_q[lane] + luma_carry_q[lane]) >> 8);
  end

  // ==========================================================================
  // Colour and luma columns
  // ==========================================================================

  // Lane and capture cycle of the frontier colour of row r - 11 + k
  function automatic int colour_cycle(input int k);
    case (k)
      0, 2:    return 5;
      1, 3:    return 6;
      4, 6:    return 7;
      5, 7:    return 8;
      default: return 9;
    endcase
  endfunction

  function automatic int colour_lane(input int k);
    return ((k == 2) || (k == 3) || (k == 6) || (k == 7)) ? 1 : 0;
  endfunction

  // Lane and luma cycle of census window rows r - 6, r - 4, r - 3, r - 2
  function automatic int window_cycle(input int b);
    case (b)
      0:       return 11;
      2:       return 13;
      default: return 12;
    endcase
  endfunction

  function automatic int window_lane(input int b);
    return ((b == 0) || (b == 3)) ? 1 : 0;
  endfunction

  logic [8:0][23:0]       colour_column_out;
  logic [SLICES-1:0][7:0] slice_luma_out;
  logic [3:0][7:0]        left_column_out;
  logic [SLICES-1:0]      luma_load_q;

  for (genvar k = 0; k < 9; k++) begin : g_colour_column
    localparam int CYCLE = colour_cycle(k);
    localparam int LANE  = colour_lane(k);

    logic [23:0] colour_q;

    always_ff @(posedge column_clk[CYCLE])
      colour_q <= lane_pixel[LANE];

    assign colour_column_out[k] = colour_q;
  end

  // The slices' luma of the coming slot follows two cycles after the colour.
  // The newest row's luma comes from the left census unit instead.
  logic [SLICES-1:0] luma_load;

  always_comb begin
    for (int m = 0; m < SLICES; m++) begin
      luma_load[m] = 1'b0;
      for (int k = 0; k < 8; k++)
        if (ahead_role_q[m] == 4'(k))
          luma_load[m] = slot_delay_q[colour_cycle(k) + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      luma_load_q <= '0;
    else
      luma_load_q <= luma_load;
  end

  for (genvar m = 0; m < SLICES; m++) begin : g_slice_luma
    logic       load_clk;
    logic [7:0] luma_q;
    logic       lane;

    cbca_clock_gate u_gate (
      .clk       (clk),
      .enable    (luma_load_q[m]),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    assign lane = (ahead_role_q[m] == 4'd2) || (ahead_role_q[m] == 4'd3) ||
                  (ahead_role_q[m] == 4'd6) || (ahead_role_q[m] == 4'd7);

    always_ff @(posedge load_clk)
      luma_q <= lane_luma[lane];

    assign slice_luma_out[m] = newest_q[m] ? left_centre_luma : luma_q;
  end

  for (genvar b = 0; b < 4; b++) begin : g_left_column
    localparam int CYCLE = window_cycle(b);
    localparam int LANE  = window_lane(b);

    logic [7:0] luma_q;

    always_ff @(posedge window_clk[CYCLE])
      luma_q <= lane_luma[LANE];

    assign left_column_out[b] = luma_q;
  end

  assign colour_column    = colour_column_out;
  assign slice_luma       = slice_luma_out;
  assign left_column_luma = left_column_out;

  // ==========================================================================
  // Left census macros
  // ==========================================================================

  // Cycles 3 to 5 read the coming slot's frontier column, one ring slot of
  // each macro per cycle. Cycle 6 writes the newest census row.
  localparam int CENSUS_READ  = 3;
  localparam int CENSUS_WRITE = 6;

  function automatic logic [6:0] census_word(input logic [9:0] column);
    return 7'((column - 10'd3) >> 3);
  endfunction

  logic [7:0]         census_addr_q;
  logic [2:0]         census_ce_q;
  logic               census_we_q;
  logic [2:0]         census_read_q;
  logic [3:0]         write_slot;
  logic [2:0][15:0]   census_item;

  assign write_slot = ring_add(ring9_q, 6, 9);

  always_ff @(posedge clk) begin
    logic [3:0] offset;
    if (!rst_n) begin
      census_addr_q <= '0;
      census_ce_q   <= '0;
      census_we_q   <= 1'b0;
      census_read_q <= '0;
    end else begin
      census_we_q <= 1'b0;
      census_ce_q <= '0;
      for (int u = 0; u < 3; u++) begin
        if (slot_delay_q[CENSUS_READ - 1 + u]) begin
          census_addr_q <= 8'(80 * u) + 8'(ahead_x[9:3]);
          for (int i = 0; i < 3; i++) begin
            offset         = 4'(ring_add(ahead_ring9_q, 15 - 3 * i - u, 9) + 4'd3);
            census_ce_q[i] <= ahead_frontier_in_q && (offset >= 4'd4) && ahead_rows_q[offset];
          end
        end
      end
      if (slot_delay_q[CENSUS_WRITE - 1]) begin
        census_addr_q <= 8'(80 * (int'(write_slot) % 3)) + 8'(census_word(column_q));
        for (int i = 0; i < 3; i++)
          census_ce_q[i] <= census_write_q && (write_slot >= 4'(3 * i)) && (write_slot < 4'(3 * i + 3));
        census_we_q <= 1'b1;
      end
      census_read_q <= census_we_q ? '0 : census_ce_q;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_census
    logic [127:0] read_data;
    logic         capture_clk;
    logic [127:0] capture_q;

    cbca_sram_256x128 #(
      .WORDS_USED (240)
    ) u_left_census (
      .clk   (clk),
      .ce    (census_ce_q[i]),
      .we    (census_we_q),
      .addr  (census_addr_q),
      .wdata (census_assembly_q),
      .rdata (read_data)
    );

    cbca_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (census_read_q[i]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk)
      capture_q <= read_data;

    assign census_item[i] = capture_q[16*ahead_x[2:0] +: 16];
  end

  // Slices' census of the coming slot, captured in cycle 5 + ring slot mod 3
  logic [SLICES-1:0]       census_load;
  logic [SLICES-1:0]       census_load_q;
  logic [SLICES-1:0][15:0] census_out;

  always_comb begin
    for (int m = 0; m < SLICES; m++)
      census_load[m] = slot_delay_q[CENSUS_READ + 1 + int'(ahead_census_phase_q[m])];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      census_load_q <= '0;
    else
      census_load_q <= census_load;
  end

  for (genvar m = 0; m < SLICES; m++) begin : g_slice_census
    logic        load_clk;
    logic [15:0] census_q;

    cbca_clock_gate u_gate (
      .clk       (clk),
      .enable    (census_load_q[m]),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk)
      census_q <= census_item[ahead_census_macro_q[m]];

    // The newest row's census comes straight from the census unit.
    assign census_out[m] = newest_q[m] ? left_census : census_q;
  end

  assign slice_census = census_out;

  // ==========================================================================
  // Right luma macro
  // ==========================================================================

  logic [7:0]        luma_addr_q;
  logic              luma_ce_q;
  logic              luma_we_q;
  logic              luma_read_q;
  logic              luma_capture_clk;
  logic [127:0]      luma_capture_q;
  logic [7:0]        luma_byte;
  logic [3:0][7:0]   right_column_out;
  logic [127:0]      luma_read_data;

  always_ff @(posedge clk) begin
    logic [3:0] slot;
    if (!rst_n) begin
      luma_addr_q  <= '0;
      luma_ce_q    <= 1'b0;
      luma_we_q    <= 1'b0;
      luma_read_q  <= 1'b0;
    end else begin
      luma_we_q <= 1'b0;
      luma_ce_q <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (slot_delay_q[2+b]) begin
          slot        = ring_add(4'(ahead_ring6_q), 6 - window_offset(b) % 6, 6);
          luma_addr_q <= 8'(40 * int'(slot)) + 8'(ahead_column_q[9:4]);
          luma_ce_q   <= ahead_window_in_q && ahead_rows_q[window_offset(b)];
        end
      end
      if (slot_delay_q[6]) begin
        luma_addr_q <= 8'(40 * int'(ring6_q)) + 8'(column_q[9:4]);
        luma_ce_q   <= pixel_q && (column_q[3:0] == 4'd15);
        luma_we_q   <= 1'b1;
      end
      luma_read_q  <= luma_ce_q && !luma_we_q;
    end
  end

  cbca_sram_256x128 #(
    .WORDS_USED (240)
  ) u_right_luma (
    .clk   (clk),
    .ce    (luma_ce_q),
    .we    (luma_we_q),
    .addr  (luma_addr_q),
    .wdata (luma_assembly_q),
    .rdata (luma_read_data)
  );

  cbca_clock_gate u_luma_capture_gate (
    .clk       (clk),
    .enable    (luma_read_q),
    .scan_en   (scan_en),
    .gated_clk (luma_capture_clk)
  );

  always_ff @(posedge luma_capture_clk)
    luma_capture_q <= luma_read_data;

  assign luma_byte = luma_capture_q[8*ahead_column_q[3:0] +: 8];

  // Window row b is captured in cycle 4 + b and loads in cycle 5 + b.
  for (genvar b = 0; b < 4; b++) begin : g_right_column
    logic [7:0] luma_q;

    always_ff @(posedge column_clk[5 + b])
      luma_q <= luma_byte;

    assign right_column_out[b] = luma_q;
  end

  assign right_column_luma = right_column_out;

  // ==========================================================================
  // Cost constants
  // ==========================================================================

  // Table entry h is min(127, WH min(h, TH)) for a Hamming distance h.
  logic [6:0]       hamming_limit_q;
  logic [16:0][6:0] cost_table_q;
  logic [6:0]       cost_limit_q;

  function automatic logic [6:0] clip127(input logic [10:0] value);
    return (value > 11'd127) ? 7'd127 : value[6:0];
  endfunction

  always_ff @(posedge active_clk) begin
    hamming_limit_q <= clip127(11'(cfg_wh) * 11'(cfg_th));
    cost_limit_q    <= clip127(11'(cfg_wl) * 11'(cfg_tl));
    for (int h = 0; h <= 16; h++)
      cost_table_q[h] <= (11'(cfg_wh) * 11'(h) > 11'(hamming_limit_q)) ? hamming_limit_q
                                                                          : 7'(11'(cfg_wh) * 11'(h));
  end

  assign cost_table = cost_table_q;
  assign cost_limit = cost_limit_q;

endmodule
