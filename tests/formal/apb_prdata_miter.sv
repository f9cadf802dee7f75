// ------------------------------------------------------------------------------
// apb_prdata_miter.sv
// APB unit against its prdata clear mutant
// ------------------------------------------------------------------------------

module miter (
  input  logic        pclk,
  input  logic        port_presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic        commit_pending,
  input  logic        status_update,
  input  logic        status_busy,
  input  logic [15:0] status_frames,
  input  logic [15:0] status_drops,
  input  logic        status_sync_error,
  input  logic [3:0]  pvt_sel,
  input  logic [15:0] pvt_count,
  input  logic        pvt_done,
  input  logic        pvt_alarm
);
  // Distributed reset, one pclk edge behind the port handshake reset
  logic presetn = 1'b0;

  always @(posedge pclk)
    presetn <= port_presetn;

  localparam int OUT = 32 + 1 + 1 + 1 + 1 + 9 + 4 + 4 + 5 + 7 + 8 + 10 + 10 + 4 + 1 + 1 + 4;
  logic [OUT-1:0] a, b;

  cbca_apb u_orig (
    .pclk, .presetn, .port_presetn, .paddr, .psel, .penable, .pwrite, .pwdata,
    .prdata (a[31:0]), .pready (a[32]), .pslverr (a[33]),
    .commit_request (a[34]), .commit_pending, .ctrl_enable (a[35]),
    .shadow_frame_rows (a[44:36]), .shadow_wh (a[48:45]), .shadow_wl (a[52:49]), .shadow_th (a[57:53]),
    .shadow_tl (a[64:58]), .shadow_tau (a[72:65]), .shadow_p1 (a[82:73]), .shadow_p2 (a[92:83]), .shadow_u (a[96:93]),
    .status_update, .status_busy, .status_frames, .status_drops, .status_sync_error,
    .pvt_write (a[97]), .pvt_start (a[98]), .pvt_sel_data (a[102:99]), .pvt_sel, .pvt_count, .pvt_done, .pvt_alarm
  );

  cbca_apb_mutant u_mutant (
    .pclk, .presetn, .port_presetn, .paddr, .psel, .penable, .pwrite, .pwdata,
    .prdata (b[31:0]), .pready (b[32]), .pslverr (b[33]),
    .commit_request (b[34]), .commit_pending, .ctrl_enable (b[35]),
    .shadow_frame_rows (b[44:36]), .shadow_wh (b[48:45]), .shadow_wl (b[52:49]), .shadow_th (b[57:53]),
    .shadow_tl (b[64:58]), .shadow_tau (b[72:65]), .shadow_p1 (b[82:73]), .shadow_p2 (b[92:83]), .shadow_u (b[96:93]),
    .status_update, .status_busy, .status_frames, .status_drops, .status_sync_error,
    .pvt_write (b[97]), .pvt_start (b[98]), .pvt_sel_data (b[102:99]), .pvt_sel, .pvt_count, .pvt_done, .pvt_alarm
  );

  // Both copies start from one reset cycle
  logic started = 1'b0;
  logic past_psel, past_penable, past_pready, past_presetn;
  logic completed    = 1'b0;
  logic back_to_back = 1'b0;

  always @(posedge pclk) begin
    started      <= 1'b1;
    past_psel    <= psel;
    past_penable <= penable;
    past_pready  <= a[32];
    past_presetn <= presetn;
    completed    <= started && presetn && psel && penable && a[32];
    back_to_back <= completed && presetn && psel && !penable && !pwrite;
  end

  always @(*) begin
    if (!started)
      assume (!port_presetn);
    if (started) begin
`ifndef NO_SETUP_RULE
      // A setup phase lasts one cycle and is followed by the access phase
      if (past_psel && !past_penable)
        assume (psel && penable);
`endif
      // An access phase that waited goes on, or the bus goes idle
      if (past_psel && past_penable && !past_pready)
        assume (!psel || penable);
      // An access phase follows its setup phase, or an access phase that waited
      if (psel && penable)
        assume (past_psel && (!past_penable || !past_pready));
      assert (a == b);
`ifndef EQUALITY_ONLY
      // prdata reads 0 in every setup phase
      if (past_presetn && presetn && psel && !penable)
        assert (a[31:0] == '0);
`endif
      // Back-to-back reads: a read completes with data in the cycle after a setup
      // phase that followed a completed access
      cover (back_to_back && psel && penable && !pwrite && a[32] && a[31:0] != '0);
    end
  end
endmodule
