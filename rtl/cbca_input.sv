// ----------------------------------------------------------------------------
// cbca_input.sv
// Pixel holding registers and stream alignment
// ----------------------------------------------------------------------------

module cbca_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Left pixels
  input  logic        left_valid,
  output logic        left_ready,
  input  logic [23:0] left_data,
  input  logic        left_sof,
  input  logic        left_eol,

  // Right pixels
  input  logic        right_valid,
  output logic        right_ready,
  input  logic [23:0] right_data,
  input  logic        right_sof,
  input  logic        right_eol,

  // Configuration
  input  logic [8:0]  cfg_frame_rows,

  // Sequencer
  input  logic        accept_enable,
  input  logic        seek_enable,
  input  logic        take_next,
  input  logic        consume,
  input  logic        last_column,
  input  logic        last_row,
  output logic        left_supply,
  output logic        right_supply,
  output logic        left_frame_ready,
  output logic        right_frame_ready,
  output logic [23:0] left_pixel,
  output logic [23:0] right_pixel,
  output logic [7:0]  left_luma,
  output logic [7:0]  right_luma,

  // Status events
  output logic        left_sync_error,
  output logic        right_sync_error,
  output logic        left_drop,
  output logic        right_drop
);

  // --------------------------------------------------------------------------
  // Stream states
  // --------------------------------------------------------------------------

  localparam logic [2:0] SEEK      = 3'd0;
  localparam logic [2:0] RUN       = 3'd1;
  localparam logic [2:0] DISCARD   = 3'd2;
  localparam logic [2:0] PAD_LINE  = 3'd3;
  localparam logic [2:0] PAD_FRAME = 3'd4;

  // Luma
  // The weighted sum is split at the capture edge. Three carry-save levels
  // work on the port data ahead of the holding register and the rest in the
  // next cycle, because the whole sum does not fit the cycle before the slot.
  function automatic logic [31:0] carry_save(input logic [15:0] a,
                                             input logic [15:0] b,
                                             input logic [15:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [63:0] luma_terms(input logic [23:0] rgb);
    logic [15:0] r;
    logic [15:0] g;
    logic [15:0] b;
    logic [31:0] level1_a;
    logic [31:0] level1_b;
    logic [31:0] level1_c;
    logic [31:0] level1_d;
    logic [31:0] level2_a;
    logic [31:0] level2_b;
    logic [31:0] level2_c;
    logic [31:0] level3_a;
    logic [31:0] level3_b;
    r        = {8'd0, rgb[23:16]};
    g        = {8'd0, rgb[15:8]};
    b        = {8'd0, rgb[7:0]};
    level1_a = carry_save(r << 6, r << 3, r << 2);
    level1_b = carry_save(r, g << 7, g << 4);
    level1_c = carry_save(g << 2, g << 1, b << 4);
    level1_d = carry_save(b << 3, b << 2, b);
    level2_a = carry_save(level1_a[15:0], level1_a[31:16], level1_b[15:0]);
    level2_b = carry_save(level1_b[31:16], level1_c[15:0], level1_c[31:16]);
    level2_c = carry_save(level1_d[15:0], level1_d[31:16], 16'd128);
    level3_a = carry_save(level2_a[15:0], level2_a[31:16], level2_b[15:0]);
    level3_b = carry_save(level2_b[31:16], level2_c[15:0], level2_c[31:16]);
    return {level3_b, level3_a};
  endfunction

  function automatic logic [7:0] luma_sum(input logic [63:0] terms);
    logic [31:0] level4;
    logic [31:0] level5;
    logic [15:0] sum;
    level4 = carry_save(terms[15:0], terms[31:16], terms[47:32]);
    level5 = carry_save(level4[15:0], level4[31:16], terms[63:48]);
    sum    = level5[15:0] + level5[31:16];
    return 8'(sum >> 8);
  endfunction

  // --------------------------------------------------------------------------
  // Port bundles, index 0 left and 1 right
  // --------------------------------------------------------------------------

  logic [1:0]       port_valid;
  logic [1:0][23:0] port_data;
  logic [1:0]       port_sof;
  logic [1:0]       port_eol;

  assign port_valid = {right_valid, left_valid};
  assign port_data  = {right_data, left_data};
  assign port_sof   = {right_sof, left_sof};
  assign port_eol   = {right_eol, left_eol};

  logic [1:0]       ready;
  logic [1:0]       supply;
  logic [1:0]       frame_ready;
  logic [1:0][23:0] pixel;
  logic [1:0][7:0]  pixel_luma;
  logic [1:0]       sync_error;
  logic [1:0]       drop;
  logic [1:0]       seek_drop;
  logic [1:0]       half_drop;

  // Half-frame threshold, 320 x FRAME_ROWS
  logic [17:0] half_frame_q;

  always_ff @(posedge clk)
    half_frame_q <= {1'b0, cfg_frame_rows, 8'd0} + {3'd0, cfg_frame_rows, 6'd0};

  // --------------------------------------------------------------------------
  // Per-stream alignment
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 2; s++) begin : g_stream
    localparam int OTHER = 1 - s;

    logic [2:0]  state_q;
    logic        hold_valid_q;
    logic        fresh_q;
    logic        ready_q;
    logic [23:0] hold_rgb_q;
    logic [63:0] hold_terms_q;
    logic        hold_sof_q;
    logic        hold_eol_q;
    logic [17:0] seek_count_q;
    logic        dropped_q;
    logic        sync_error_q;
    logic        drop_q;
    logic        hold_clk;
    logic        capture;
    logic        use_pixel;
    logic        run_ready;
    logic        discard_ready;
    logic        seek_ready;
    logic        discard_drop;

    assign capture = port_valid[s] && ready_q;

    // Holding register
    cbca_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_rgb_q   <= port_data[s];
      hold_terms_q <= luma_terms(port_data[s]);
      hold_sof_q   <= port_sof[s];
      hold_eol_q   <= port_eol[s];
    end

    // Supply to the next pixel slot
    // An early sof waits in the register as the next frame's (0, 0), so the
    // slot gets a zero pixel while the stream pads.
    assign supply[s]      = (state_q == RUN && hold_valid_q)
                         || state_q == PAD_LINE
                         || state_q == PAD_FRAME;
    assign frame_ready[s] = state_q == SEEK && hold_valid_q;
    assign use_pixel      = hold_valid_q
                         && (state_q == SEEK || (state_q == RUN && !hold_sof_q));
    assign pixel[s]       = use_pixel ? hold_rgb_q : 24'd0;
    assign pixel_luma[s]  = use_pixel ? luma_sum(hold_terms_q) : 8'd0;

    // Discards, classified in the cycle after capture
    assign seek_drop[s]  = fresh_q && state_q == SEEK && !hold_sof_q;
    assign discard_drop  = fresh_q && state_q == DISCARD && !hold_sof_q;

    // Ready
    // A captured sof or eol lowers ready for one cycle, so the pixel after
    // it is never taken before the state has moved on.
    assign run_ready     = state_q == RUN && !hold_valid_q && !capture && take_next;
    assign discard_ready = state_q == DISCARD && !hold_valid_q
                        && !(capture && (port_sof[s] || port_eol[s]))
                        && !(fresh_q && (hold_sof_q || hold_eol_q));
    assign seek_ready    = state_q == SEEK && !hold_valid_q && seek_enable
                        && !(capture && port_sof[s])
                        && !(fresh_q && hold_sof_q);

    always_ff @(posedge clk) begin
      if (!rst_n || !port_rst_n)
        ready_q <= 1'b0;
      else
        ready_q <= accept_enable && (run_ready || discard_ready || seek_ready);
    end

    // State
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q      <= SEEK;
        hold_valid_q <= 1'b0;
        fresh_q      <= 1'b0;
        sync_error_q <= 1'b0;
        drop_q       <= 1'b0;
      end else begin
        fresh_q      <= capture && state_q != RUN;
        sync_error_q <= 1'b0;
        drop_q       <= seek_drop[s] || discard_drop || half_drop[s];

        if (capture && state_q == RUN)
          hold_valid_q <= 1'b1;

        // Pixel slot
        if (consume) begin
          case (state_q)
            SEEK: begin
              hold_valid_q <= 1'b0;
              if (hold_eol_q) begin
                sync_error_q <= 1'b1;
                state_q      <= PAD_LINE;
              end else begin
                state_q      <= RUN;
              end
            end
            RUN: begin
              if (hold_sof_q) begin
                sync_error_q <= 1'b1;
                state_q      <= last_column && last_row ? SEEK : PAD_FRAME;
              end else begin
                hold_valid_q <= 1'b0;
                if (last_column) begin
                  sync_error_q <= !hold_eol_q;
                  if (last_row)
                    state_q <= SEEK;
                  else
                    state_q <= hold_eol_q ? RUN : DISCARD;
                end else if (hold_eol_q) begin
                  sync_error_q <= 1'b1;
                  state_q      <= PAD_LINE;
                end
              end
            end
            PAD_LINE: begin
              if (last_column)
                state_q <= last_row ? SEEK : RUN;
            end
            PAD_FRAME: begin
              if (last_column && last_row)
                state_q <= SEEK;
            end
            default: ;
          endcase
        end

        // Classification of a discarded pixel
        if (fresh_q && state_q == SEEK && hold_sof_q)
          hold_valid_q <= 1'b1;
        if (fresh_q && state_q == DISCARD) begin
          if (hold_sof_q) begin
            hold_valid_q <= 1'b1;
            sync_error_q <= 1'b1;
            state_q      <= PAD_FRAME;
          end else if (hold_eol_q) begin
            state_q      <= RUN;
          end
        end

        // Half-frame rule
        if (half_drop[s])
          hold_valid_q <= 1'b0;
      end
    end

    // Seek discards while the other stream holds its (0, 0)
    // A stream that has lost its own held pixel to this rule does not count
    // until it holds again, or two streams a frame apart would drop in turn.
    assign half_drop[OTHER] = seek_drop[s] && !dropped_q && frame_ready[OTHER]
                           && seek_count_q == half_frame_q;

    always_ff @(posedge clk) begin
      if (!rst_n || !frame_ready[OTHER] || half_drop[OTHER])
        seek_count_q <= '0;
      else if (seek_drop[s] && !dropped_q)
        seek_count_q <= seek_count_q + 18'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        dropped_q <= 1'b0;
      else if (half_drop[s])
        dropped_q <= 1'b1;
      else if (hold_valid_q)
        dropped_q <= 1'b0;
    end

    assign ready[s]      = ready_q;
    assign sync_error[s] = sync_error_q;
    assign drop[s]       = drop_q;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign left_ready        = ready[0];
  assign right_ready       = ready[1];
  assign left_supply       = supply[0];
  assign right_supply      = supply[1];
  assign left_frame_ready  = frame_ready[0];
  assign right_frame_ready = frame_ready[1];
  assign left_pixel        = pixel[0];
  assign right_pixel       = pixel[1];
  assign left_luma         = pixel_luma[0];
  assign right_luma        = pixel_luma[1];
  assign left_sync_error   = sync_error[0];
  assign right_sync_error  = sync_error[1];
  assign left_drop         = drop[0];
  assign right_drop        = drop[1];

endmodule
