// ----------------------------------------------------------------------------
// cbca_cdc.sv
// Configuration and status handshakes between clocks
// ----------------------------------------------------------------------------

module cbca_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // APB side, on pclk
  input  logic        commit_request,
  input  logic        ctrl_enable,
  input  logic [8:0]  shadow_frame_rows,
  input  logic [3:0]  shadow_wh,
  input  logic [3:0]  shadow_wl,
  input  logic [4:0]  shadow_th,
  input  logic [6:0]  shadow_tl,
  input  logic [7:0]  shadow_tau,
  input  logic [9:0]  shadow_p1,
  input  logic [9:0]  shadow_p2,
  input  logic [3:0]  shadow_u,
  output logic        commit_pending,
  output logic        status_update,
  output logic        status_busy,
  output logic [15:0] status_frames,
  output logic [15:0] status_drops,
  output logic        status_sync_error,

  // Core side, on clk
  input  logic        cfg_load,
  output logic        cfg_request,
  output logic        cfg_loaded,
  output logic        enable,
  output logic [8:0]  cfg_frame_rows,
  output logic [3:0]  cfg_wh,
  output logic [3:0]  cfg_wl,
  output logic [4:0]  cfg_th,
  output logic [6:0]  cfg_tl,
  output logic [7:0]  cfg_tau,
  output logic [9:0]  cfg_p1,
  output logic [9:0]  cfg_p2,
  output logic [3:0]  cfg_u,
  input  logic        busy,
  input  logic        frame_done,
  input  logic        left_drop,
  input  logic        right_drop,
  input  logic        left_sync_error,
  input  logic        right_sync_error
);

  // Reset values of the configuration
  localparam logic [8:0] RESET_FRAME_ROWS = 9'd480;
  localparam logic [3:0] RESET_WH         = 4'd4;
  localparam logic [3:0] RESET_WL         = 4'd2;
  localparam logic [4:0] RESET_TH         = 5'd16;
  localparam logic [6:0] RESET_TL         = 7'd24;
  localparam logic [7:0] RESET_TAU        = 8'd20;
  localparam logic [9:0] RESET_P1         = 10'd16;
  localparam logic [9:0] RESET_P2         = 10'd64;
  localparam logic [3:0] RESET_U          = 4'd2;

  // ==========================================================================
  // Configuration handshake, pclk side
  // ==========================================================================

  logic       cfg_request_q;
  logic       cfg_arm_q;
  logic       bank_reset_q;
  logic [1:0] settle_q;
  logic       cfg_ack_sync;
  logic       cfg_mirror_sync;
  logic       reload_sync;
  logic       handshake_idle;
  logic       commit_accept;
  logic       bank_clear;

  logic [8:0] committed_frame_rows_q;
  logic [3:0] committed_wh_q;
  logic [3:0] committed_wl_q;
  logic [4:0] committed_th_q;
  logic [6:0] committed_tl_q;
  logic [7:0] committed_tau_q;
  logic [9:0] committed_p1_q;
  logic [9:0] committed_p2_q;
  logic [3:0] committed_u_q;

  logic       cfg_ack_q;
  logic       reload_q;
  logic       cfg_request_sync;

  // Acknowledge and mirror from the core
  // These two keep their state through presetn, because the committed bank
  // may only return to reset once both have fallen.
  cbca_sync u_sync_cfg_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cfg_ack_q),
    .q     (cfg_ack_sync)
  );

  cbca_sync u_sync_cfg_mirror (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cfg_request_sync),
    .q     (cfg_mirror_sync)
  );

  cbca_sync u_sync_reload (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (reload_q),
    .q     (reload_sync)
  );

  assign handshake_idle = !cfg_arm_q && !cfg_request_q && !cfg_ack_sync && !cfg_mirror_sync;
  assign commit_pending = !handshake_idle || bank_reset_q;
  assign commit_accept  = commit_request && !commit_pending;

  // Bank reset after presetn
  // The reset also waits three pclk cycles with the request low, so that a
  // request too short to show in the mirror has passed the core's copy.
  assign bank_clear = bank_reset_q && settle_q == 2'd3 && !cfg_ack_sync && !cfg_mirror_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cfg_arm_q     <= 1'b0;
      cfg_request_q <= 1'b0;
      bank_reset_q  <= 1'b1;
    end else begin
      if (commit_accept || (handshake_idle && reload_sync && !bank_reset_q))
        cfg_arm_q <= 1'b1;
      if (cfg_arm_q) begin
        cfg_arm_q     <= 1'b0;
        cfg_request_q <= 1'b1;
      end
      if (cfg_request_q && cfg_ack_sync)
        cfg_request_q <= 1'b0;
      if (bank_clear)
        bank_reset_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn || cfg_request_q)
      settle_q <= 2'd0;
    else if (settle_q != 2'd3)
      settle_q <= settle_q + 2'd1;
  end

  // Committed bank
  always_ff @(posedge pclk) begin
    if (bank_clear) begin
      committed_frame_rows_q <= RESET_FRAME_ROWS;
      committed_wh_q         <= RESET_WH;
      committed_wl_q         <= RESET_WL;
      committed_th_q         <= RESET_TH;
      committed_tl_q         <= RESET_TL;
      committed_tau_q        <= RESET_TAU;
      committed_p1_q         <= RESET_P1;
      committed_p2_q         <= RESET_P2;
      committed_u_q          <= RESET_U;
    end else if (commit_accept) begin
      committed_frame_rows_q <= shadow_frame_rows;
      committed_wh_q         <= shadow_wh;
      committed_wl_q         <= shadow_wl;
      committed_th_q         <= shadow_th;
      committed_tl_q         <= shadow_tl;
      committed_tau_q        <= shadow_tau;
      committed_p1_q         <= shadow_p1;
      committed_p2_q         <= shadow_p2;
      committed_u_q          <= shadow_u;
    end
  end

  // ==========================================================================
  // Configuration handshake, core side
  // ==========================================================================

  logic       cfg_loaded_q;

  logic [8:0] working_frame_rows_q;
  logic [3:0] working_wh_q;
  logic [3:0] working_wl_q;
  logic [4:0] working_th_q;
  logic [6:0] working_tl_q;
  logic [7:0] working_tau_q;
  logic [9:0] working_p1_q;
  logic [9:0] working_p2_q;
  logic [3:0] working_u_q;

  cbca_sync u_sync_cfg_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_request_q),
    .q     (cfg_request_sync)
  );

  cbca_sync u_sync_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_enable),
    .q     (enable)
  );

  // Acknowledge, reload request and loaded flag
  // The reload request rises in the first cycle after the core's reset, so
  // that the APB side keeps taking shadow writes and commits while the core
  // is held in reset.
  logic core_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q    <= 1'b0;
      reload_q     <= 1'b0;
      cfg_loaded_q <= 1'b0;
      core_reset_q <= 1'b1;
    end else begin
      core_reset_q <= 1'b0;
      if (cfg_load) begin
        cfg_ack_q    <= 1'b1;
        reload_q     <= 1'b0;
        cfg_loaded_q <= 1'b1;
      end else begin
        if (core_reset_q)
          reload_q <= 1'b1;
        if (!cfg_request_sync)
          cfg_ack_q <= 1'b0;
      end
    end
  end

  assign cfg_request = cfg_request_sync && !cfg_ack_q;
  assign cfg_loaded  = cfg_loaded_q;

  // Working configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_frame_rows_q <= RESET_FRAME_ROWS;
      working_wh_q         <= RESET_WH;
      working_wl_q         <= RESET_WL;
      working_th_q         <= RESET_TH;
      working_tl_q         <= RESET_TL;
      working_tau_q        <= RESET_TAU;
      working_p1_q         <= RESET_P1;
      working_p2_q         <= RESET_P2;
      working_u_q          <= RESET_U;
    end else if (cfg_load) begin
      working_frame_rows_q <= committed_frame_rows_q;
      working_wh_q         <= committed_wh_q;
      working_wl_q         <= committed_wl_q;
      working_th_q         <= committed_th_q;
      working_tl_q         <= committed_tl_q;
      working_tau_q        <= committed_tau_q;
      working_p1_q         <= committed_p1_q;
      working_p2_q         <= committed_p2_q;
      working_u_q          <= committed_u_q;
    end
  end

  assign cfg_frame_rows = working_frame_rows_q;
  assign cfg_wh         = working_wh_q;
  assign cfg_wl         = working_wl_q;
  assign cfg_th         = working_th_q;
  assign cfg_tl         = working_tl_q;
  assign cfg_tau        = working_tau_q;
  assign cfg_p1         = working_p1_q;
  assign cfg_p2         = working_p2_q;
  assign cfg_u          = working_u_q;

  // ==========================================================================
  // Status handshake, core side
  // ==========================================================================

  // Events since the last snapshot
  // The counts travel as increments and add up on the APB side. This side
  // clears only while both resets are asserted, so that events and a
  // snapshot in flight outlive a reset of rst_n alone.
  logic        apb_running;
  logic        status_rst_n;
  logic [15:0] frame_events_q;
  logic [15:0] drop_events_q;
  logic        sync_events_q;
  logic [1:0]  drops_now;
  logic [16:0] drop_sum;

  logic        snapshot_strobe_q;
  logic        snapshot_request_q;
  logic        snapshot_ack_q;
  logic        snapshot_ack_sync;
  logic        snapshot_now;

  logic        status_hold_busy_q;
  logic [15:0] status_hold_frames_q;
  logic [15:0] status_hold_drops_q;
  logic        status_hold_sync_error_q;

  cbca_sync u_sync_apb_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_running)
  );

  assign status_rst_n = rst_n || apb_running;

  cbca_sync u_sync_status_ack (
    .clk   (clk),
    .rst_n (status_rst_n),
    .d     (snapshot_ack_q),
    .q     (snapshot_ack_sync)
  );

  assign snapshot_now = !snapshot_strobe_q && !snapshot_request_q && !snapshot_ack_sync;
  assign drops_now    = 2'(left_drop) + 2'(right_drop);
  assign drop_sum     = (snapshot_now ? 17'd0 : {1'b0, drop_events_q}) + 17'(drops_now);

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      snapshot_strobe_q  <= 1'b0;
      snapshot_request_q <= 1'b0;
      frame_events_q     <= '0;
      drop_events_q      <= '0;
      sync_events_q      <= 1'b0;
    end else begin
      snapshot_strobe_q <= snapshot_now;
      if (snapshot_strobe_q)
        snapshot_request_q <= 1'b1;
      else if (snapshot_ack_sync)
        snapshot_request_q <= 1'b0;

      // Events of the snapshot cycle go to the next snapshot
      frame_events_q <= (snapshot_now ? 16'd0 : frame_events_q) + 16'(frame_done);
      drop_events_q  <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      sync_events_q  <= (sync_events_q && !snapshot_now) || left_sync_error || right_sync_error;
    end
  end

  // Hold registers, loaded one cycle before the request rises
  always_ff @(posedge clk) begin
    if (snapshot_now) begin
      status_hold_busy_q       <= busy;
      status_hold_frames_q     <= frame_events_q;
      status_hold_drops_q      <= drop_events_q;
      status_hold_sync_error_q <= sync_events_q;
    end
  end

  // ==========================================================================
  // Status handshake, pclk side
  // ==========================================================================

  logic        snapshot_request_sync;
  logic        snapshot_update_q;
  logic        status_busy_q;
  logic [15:0] status_frames_q;
  logic [15:0] status_drops_q;
  logic        status_sync_error_q;

  cbca_sync u_sync_status_request (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (snapshot_request_q),
    .q     (snapshot_request_sync)
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      snapshot_ack_q    <= 1'b0;
      snapshot_update_q <= 1'b0;
    end else begin
      snapshot_update_q <= snapshot_request_sync && !snapshot_ack_q;
      snapshot_ack_q    <= snapshot_request_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      status_busy_q       <= 1'b0;
      status_frames_q     <= '0;
      status_drops_q      <= '0;
      status_sync_error_q <= 1'b0;
    end else if (snapshot_request_sync && !snapshot_ack_q) begin
      status_busy_q       <= status_hold_busy_q;
      status_frames_q     <= status_hold_frames_q;
      status_drops_q      <= status_hold_drops_q;
      status_sync_error_q <= status_hold_sync_error_q;
    end
  end

  assign status_update     = snapshot_update_q;
  assign status_busy       = status_busy_q;
  assign status_frames     = status_frames_q;
  assign status_drops      = status_drops_q;
  assign status_sync_error = status_sync_error_q;

endmodule
