// ----------------------------------------------------------------------------
// cbca_sequencer.sv
// Slot timing, drain, flush and output credits
// ----------------------------------------------------------------------------

module cbca_sequencer
  import cbca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic [8:0]  cfg_frame_rows,
  input  logic        cfg_loaded,
  input  logic        cfg_request,
  input  logic        enable,
  output logic        cfg_load,

  // Back end and disparity port
  input  logic        backend_idle,
  input  logic        disp_transfer,

  // Input unit
  input  logic        left_supply,
  input  logic        right_supply,
  input  logic        left_frame_ready,
  input  logic        right_frame_ready,
  input  logic [23:0] left_pixel,
  input  logic [23:0] right_pixel,
  input  logic [7:0]  left_luma,
  input  logic [7:0]  right_luma,
  output logic        accept_enable,
  output logic        seek_enable,
  output logic        take_next,
  output logic        consume,
  output logic        last_column,
  output logic        last_row,

  // Front datapath
  output logic        slot_start,
  output logic [9:0]  slot_column,
  output logic [8:0]  slot_row,
  output logic        slot_pixel,
  output logic [23:0] slot_left_rgb,
  output logic [23:0] slot_right_rgb,
  output logic [7:0]  slot_left_luma,
  output logic [7:0]  slot_right_luma,
  output logic        front_active,

  // Status
  output logic        busy
);

  localparam int SLOT_CYCLES  = GROUPS;
  localparam int CREDIT_BITS  = $clog2(FIFO_DEPTH + 1);
  localparam int FRONT_CYCLES = 48;
  localparam int FRONT_BITS   = $clog2(FRONT_CYCLES + 1);

  localparam logic [GROUP_BITS-1:0]  SLOT_LAST   = GROUP_BITS'(SLOT_CYCLES - 1);
  localparam logic [GROUP_BITS-1:0]  TAKE_CYCLE  = GROUP_BITS'(SLOT_CYCLES - 3);
  localparam logic [9:0]             COLUMN_LAST = 10'(LINE_SLOTS - 1);
  localparam logic [CREDIT_BITS-1:0] CREDITS     = CREDIT_BITS'(FIFO_DEPTH);
  localparam logic [FRONT_BITS-1:0]  FRONT_LAST  = FRONT_BITS'(FRONT_CYCLES);

  // --------------------------------------------------------------------------
  // Position of the next slot
  // --------------------------------------------------------------------------

  logic [9:0] column_q;
  logic [8:0] row_q;
  logic       running_q;
  logic       finishing_q;

  // Slot flags
  // The flags follow the counters one cycle late. No decision reads them in
  // the cycle after a slot start, because the slot spacing forbids a start.
  logic       pixel_flag_q;
  logic       retire_flag_q;
  logic       last_column_q;
  logic       last_row_q;
  logic       line_end_q;
  logic       frame_end_q;
  logic [8:0] row_last_q;
  logic [8:0] flush_last_q;

  always_ff @(posedge clk) begin
    row_last_q    <= cfg_frame_rows - 9'd1;
    flush_last_q  <= cfg_frame_rows + 9'(FLUSH_ROWS - 1);
    pixel_flag_q  <= column_q < 10'(WIDTH) && row_q < cfg_frame_rows;
    retire_flag_q <= column_q >= 10'(DRAIN) && row_q >= 9'(FLUSH_ROWS);
    last_column_q <= column_q == 10'(WIDTH - 1);
    last_row_q    <= row_q == row_last_q;
    line_end_q    <= column_q == COLUMN_LAST;
    frame_end_q   <= column_q == COLUMN_LAST && row_q == flush_last_q;
  end

  // --------------------------------------------------------------------------
  // Slot start
  // --------------------------------------------------------------------------

  logic [GROUP_BITS-1:0]  since_q;
  logic [CREDIT_BITS-1:0] credit_q;
  logic                   cfg_load_q;
  logic                   idle;
  logic                   gap_ok;
  logic                   credit_ok;
  logic                   can_start;
  logic                   first;
  logic                   due;
  logic                   start_now;

  assign idle      = !running_q && !finishing_q;
  assign gap_ok    = since_q == SLOT_LAST;
  assign credit_ok = !retire_flag_q || credit_q != '0;

  // A frame starts on a sof pair, with no configuration copy outstanding
  assign can_start = idle && enable && cfg_loaded && !cfg_request && !cfg_load_q;
  assign first     = can_start && left_frame_ready && right_frame_ready;

  // Pixel slots wait for the pair, drain and flush slots are due at once
  assign due = running_q && credit_ok
            && (!pixel_flag_q || (left_supply && right_supply));

  assign start_now = gap_ok && (first || due);

  // A pixel taken now is used by a slot that starts one cycle after capture
  assign take_next = running_q && pixel_flag_q && credit_ok && !start_now
                  && since_q >= TAKE_CYCLE;

  assign consume       = start_now && pixel_flag_q;
  assign last_column   = last_column_q;
  assign last_row      = last_row_q;
  assign accept_enable = cfg_loaded;

  // A stream in seek takes pixels only while a frame could start, so the next
  // frame's sof waits for the flush, the back end and a pending copy.
  assign seek_enable   = can_start;

  // Slot spacing
  always_ff @(posedge clk) begin
    if (!rst_n)
      since_q <= SLOT_LAST;
    else if (start_now)
      since_q <= '0;
    else if (since_q != SLOT_LAST)
      since_q <= since_q + 1'b1;
  end

  // Counters and frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_q    <= '0;
      row_q       <= '0;
      running_q   <= 1'b0;
      finishing_q <= 1'b0;
    end else begin
      if (start_now) begin
        if (first)
          running_q <= 1'b1;
        if (line_end_q) begin
          column_q <= '0;
          row_q    <= row_q + 9'd1;
        end else begin
          column_q <= column_q + 10'd1;
        end
        if (frame_end_q) begin
          row_q       <= '0;
          running_q   <= 1'b0;
          finishing_q <= 1'b1;
        end
      end

      // Between frames once the front end is quiet and the back end empty
      if (finishing_q && !front_active && backend_idle)
        finishing_q <= 1'b0;
    end
  end

  // Output credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= CREDITS;
    else
      credit_q <= credit_q - CREDIT_BITS'(start_now && retire_flag_q)
                           + CREDIT_BITS'(disp_transfer);
  end

  // Configuration copy between frames
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_load_q <= 1'b0;
    else
      cfg_load_q <= idle && cfg_request && !cfg_load_q;
  end

  assign cfg_load = cfg_load_q;
  assign busy     = !idle;

  // --------------------------------------------------------------------------
  // Slot outputs
  // --------------------------------------------------------------------------

  logic                  slot_start_q;
  logic                  front_active_q;
  logic [FRONT_BITS-1:0] front_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start_q   <= 1'b0;
      front_active_q <= 1'b0;
      front_count_q  <= FRONT_LAST;
    end else begin
      slot_start_q   <= start_now;
      front_active_q <= start_now || front_count_q < FRONT_LAST;
      if (start_now)
        front_count_q <= '0;
      else if (front_count_q < FRONT_LAST)
        front_count_q <= front_count_q + 1'b1;
    end
  end

  // Slot payload
  logic        slot_clk;
  logic [9:0]  slot_column_q;
  logic [8:0]  slot_row_q;
  logic        slot_pixel_q;
  logic [23:0] slot_left_rgb_q;
  logic [23:0] slot_right_rgb_q;
  logic [7:0]  slot_left_luma_q;
  logic [7:0]  slot_right_luma_q;

  cbca_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (start_now),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_column_q     <= column_q;
    slot_row_q        <= row_q;
    slot_pixel_q      <= pixel_flag_q;
    slot_left_rgb_q   <= left_pixel;
    slot_right_rgb_q  <= right_pixel;
    slot_left_luma_q  <= left_luma;
    slot_right_luma_q <= right_luma;
  end

  assign slot_start      = slot_start_q;
  assign slot_column     = slot_column_q;
  assign slot_row        = slot_row_q;
  assign slot_pixel      = slot_pixel_q;
  assign slot_left_rgb   = slot_left_rgb_q;
  assign slot_right_rgb  = slot_right_rgb_q;
  assign slot_left_luma  = slot_left_luma_q;
  assign slot_right_luma = slot_right_luma_q;
  assign front_active    = front_active_q;

endmodule
