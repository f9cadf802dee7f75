// ----------------------------------------------------------------------------
// cbca.sv
// Cost aggregation engine top level
// ----------------------------------------------------------------------------

module cbca
  import cbca_pkg::*;
(
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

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

  // Disparity
  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [15:0] disp_data,
  output logic        disp_sof,
  output logic        disp_eol,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Alarm
  output logic        pvt_alarm,

  // Scan
  // The chains are stitched after placement, so scan_in has no load here.
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic core_port_rst_n;
  logic apb_rst_n;
  logic apb_port_rst_n;

  cbca_reset_sync u_reset_sync_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (core_rst_n),
    .port_reset_n (core_port_rst_n)
  );

  cbca_reset_sync u_reset_sync_apb (
    .clk          (pclk),
    .rst_n        (presetn),
    .test_mode    (test_mode),
    .reset_n_out  (apb_rst_n),
    .port_reset_n (apb_port_rst_n)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Working configuration
  logic [8:0]  cfg_frame_rows;
  logic [3:0]  cfg_wh;
  logic [3:0]  cfg_wl;
  logic [4:0]  cfg_th;
  logic [6:0]  cfg_tl;
  logic [7:0]  cfg_tau;
  logic [9:0]  cfg_p1;
  logic [9:0]  cfg_p2;
  logic [3:0]  cfg_u;
  logic        cfg_loaded;
  logic        cfg_request;
  logic        cfg_load;
  logic        enable;

  // Input unit and sequencer
  logic        accept_enable;
  logic        seek_enable;
  logic        take_next;
  logic        consume;
  logic        last_column;
  logic        last_row;
  logic        left_supply;
  logic        right_supply;
  logic        left_frame_ready;
  logic        right_frame_ready;
  logic [23:0] left_pixel;
  logic [23:0] right_pixel;
  logic [7:0]  left_luma;
  logic [7:0]  right_luma;
  logic        left_sync_error;
  logic        right_sync_error;
  logic        left_drop;
  logic        right_drop;
  logic        busy;

  // Slots
  logic        slot_start;
  logic [9:0]  slot_column;
  logic [8:0]  slot_row;
  logic        slot_pixel;
  logic [23:0] slot_left_rgb;
  logic [7:0]  slot_left_luma;
  logic [7:0]  slot_right_luma;
  logic        front_active;

  // Census and row store
  logic [15:0]          left_census;
  logic [7:0]           left_centre_luma;
  logic [15:0]          right_census;
  logic [7:0]           right_centre_luma;
  logic [31:0]          left_column_luma;
  logic [31:0]          right_column_luma;
  logic [215:0]         colour_column;
  logic [3:0]           anchor_slot;
  logic [2399:0]        slice_read_data;
  logic [2399:0]        slice_write_data;
  logic [9:0]           slice_newest;
  logic [9:0]           slice_item;
  logic [159:0]         slice_census;
  logic [79:0]          slice_luma;
  logic                 slice_land;
  logic                 slice_first;
  logic                 slice_fill;
  logic                 slice_load;
  logic [9:0]           slice_select;
  logic [LANES-1:0]     slice_negative;
  logic [118:0]         cost_table;
  logic [6:0]           cost_limit;
  logic [70*LANES-1:0]  slice_cost;

  // Arms and vertical sums
  logic [2:0]                 vertical_minus;
  logic [2:0]                 vertical_plus;
  logic                       vsum_valid;
  logic [GROUP_BITS-1:0]      vsum_group;
  logic [VSUM_BITS*LANES-1:0] vsum_data;
  logic                       anchor_word;
  logic [9:0]                 anchor_x;
  logic                       anchor_first;
  logic                       anchor_last;
  logic                       anchor_sof;
  logic                       anchor_end;
  logic [3:0]                 arm_minus;
  logic [3:0]                 arm_plus;
  logic [RECIP_BITS-1:0]      region_recip;

  // Back end
  logic                             cn_valid;
  logic [GROUP_BITS-1:0]            cn_group;
  logic [NORM_BITS*LANES-1:0]       cn_data;
  logic [9:0]                       cn_anchor_x;
  logic                             cn_first;
  logic                             cn_last;
  logic                             cn_sof;
  logic                             cn_end;
  logic                             path_valid;
  logic [GROUP_BITS-2:0]            path_pair;
  logic [PATH_BITS*2*LANES-1:0]     path_data;
  logic [9:0]                       path_anchor_x;
  logic                             path_last;
  logic                             path_sof;
  logic                             path_end;
  logic                             word_valid;
  logic [15:0]                      word_data;
  logic                             word_sof;
  logic                             word_eol;
  logic                             word_end;
  logic                             region_busy;
  logic                             scanline_busy;
  logic                             winner_busy;
  logic                             frame_done;
  logic                             backend_idle;

  // APB side
  logic        commit_request;
  logic        commit_pending;
  logic        ctrl_enable;
  logic [8:0]  shadow_frame_rows;
  logic [3:0]  shadow_wh;
  logic [3:0]  shadow_wl;
  logic [4:0]  shadow_th;
  logic [6:0]  shadow_tl;
  logic [7:0]  shadow_tau;
  logic [9:0]  shadow_p1;
  logic [9:0]  shadow_p2;
  logic [3:0]  shadow_u;
  logic        status_update;
  logic        status_busy;
  logic [15:0] status_frames;
  logic [15:0] status_drops;
  logic        status_sync_error;
  logic        pvt_write;
  logic        pvt_start;
  logic [3:0]  pvt_sel_data;
  logic [3:0]  pvt_sel;
  logic [15:0] pvt_count;
  logic        pvt_done;
  logic        monitor_start;
  logic [3:0]  monitor_sel;
  logic [15:0] monitor_count;
  logic        monitor_done;
  logic        monitor_alarm;

  // ==========================================================================
  // Input and sequencer
  // ==========================================================================

  // The right image is used only through its luma.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] slot_right_rgb;
  /* verilator lint_on UNUSEDSIGNAL */

  cbca_input u_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (core_port_rst_n),
    .scan_en           (scan_en),
    .left_valid        (left_valid),
    .left_ready        (left_ready),
    .left_data         (left_data),
    .left_sof          (left_sof),
    .left_eol          (left_eol),
    .right_valid       (right_valid),
    .right_ready       (right_ready),
    .right_data        (right_data),
    .right_sof         (right_sof),
    .right_eol         (right_eol),
    .cfg_frame_rows    (cfg_frame_rows),
    .accept_enable     (accept_enable),
    .seek_enable       (seek_enable),
    .take_next         (take_next),
    .consume           (consume),
    .last_column       (last_column),
    .last_row          (last_row),
    .left_supply       (left_supply),
    .right_supply      (right_supply),
    .left_frame_ready  (left_frame_ready),
    .right_frame_ready (right_frame_ready),
    .left_pixel        (left_pixel),
    .right_pixel       (right_pixel),
    .left_luma         (left_luma),
    .right_luma        (right_luma),
    .left_sync_error   (left_sync_error),
    .right_sync_error  (right_sync_error),
    .left_drop         (left_drop),
    .right_drop        (right_drop)
  );

  cbca_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_frame_rows    (cfg_frame_rows),
    .cfg_loaded        (cfg_loaded),
    .cfg_request       (cfg_request),
    .enable            (enable),
    .cfg_load          (cfg_load),
    .backend_idle      (backend_idle),
    .disp_transfer     (disp_valid && disp_ready),
    .left_supply       (left_supply),
    .right_supply      (right_supply),
    .left_frame_ready  (left_frame_ready),
    .right_frame_ready (right_frame_ready),
    .left_pixel        (left_pixel),
    .right_pixel       (right_pixel),
    .left_luma         (left_luma),
    .right_luma        (right_luma),
    .accept_enable     (accept_enable),
    .seek_enable       (seek_enable),
    .take_next         (take_next),
    .consume           (consume),
    .last_column       (last_column),
    .last_row          (last_row),
    .slot_start        (slot_start),
    .slot_column       (slot_column),
    .slot_row          (slot_row),
    .slot_pixel        (slot_pixel),
    .slot_left_rgb     (slot_left_rgb),
    .slot_right_rgb    (slot_right_rgb),
    .slot_left_luma    (slot_left_luma),
    .slot_right_luma   (slot_right_luma),
    .front_active      (front_active),
    .busy              (busy)
  );

  // ==========================================================================
  // Front datapath
  // ==========================================================================

  cbca_census u_census_left (
    .clk            (clk),
    .scan_en        (scan_en),
    .slot_start     (slot_start),
    .slot_column    (slot_column),
    .slot_row       (slot_row),
    .cfg_frame_rows (cfg_frame_rows),
    .slot_luma      (slot_left_luma),
    .column_luma    (left_column_luma),
    .census         (left_census),
    .centre_luma    (left_centre_luma)
  );

  cbca_census u_census_right (
    .clk            (clk),
    .scan_en        (scan_en),
    .slot_start     (slot_start),
    .slot_column    (slot_column),
    .slot_row       (slot_row),
    .cfg_frame_rows (cfg_frame_rows),
    .slot_luma      (slot_right_luma),
    .column_luma    (right_column_luma),
    .census         (right_census),
    .centre_luma    (right_centre_luma)
  );

  cbca_row_store u_row_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .front_active      (front_active),
    .slot_start        (slot_start),
    .slot_column       (slot_column),
    .slot_row          (slot_row),
    .slot_pixel        (slot_pixel),
    .slot_left_rgb     (slot_left_rgb),
    .slot_right_luma   (slot_right_luma),
    .cfg_frame_rows    (cfg_frame_rows),
    .cfg_wh            (cfg_wh),
    .cfg_wl            (cfg_wl),
    .cfg_th            (cfg_th),
    .cfg_tl            (cfg_tl),
    .left_census       (left_census),
    .left_centre_luma  (left_centre_luma),
    .left_column_luma  (left_column_luma),
    .right_column_luma (right_column_luma),
    .colour_column     (colour_column),
    .anchor_slot       (anchor_slot),
    .slice_write_data  (slice_write_data),
    .slice_read_data   (slice_read_data),
    .slice_newest      (slice_newest),
    .slice_item        (slice_item),
    .slice_census      (slice_census),
    .slice_luma        (slice_luma),
    .slice_land        (slice_land),
    .slice_first       (slice_first),
    .slice_fill        (slice_fill),
    .slice_load        (slice_load),
    .slice_select      (slice_select),
    .slice_negative    (slice_negative),
    .cost_table        (cost_table),
    .cost_limit        (cost_limit)
  );

  // Cost slices, one beside each right-row macro
  // The newest right pixel comes from the census unit in the row format,
  // luma in bits 23:16 and census in bits 15:0.
  for (genvar i = 0; i < 10; i++) begin : g_slice
    cbca_cost_slice u_cost_slice (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .front_active (front_active),
      .read_data    (slice_read_data[240*i +: 240]),
      .newest_pixel ({right_centre_luma, right_census}),
      .newest_item  (slice_item),
      .newest       (slice_newest[i]),
      .census       (slice_census[16*i +: 16]),
      .luma         (slice_luma[8*i +: 8]),
      .land         (slice_land),
      .first        (slice_first),
      .fill         (slice_fill),
      .load         (slice_load),
      .select       (slice_select),
      .negative     (slice_negative),
      .cost_table   (cost_table),
      .cost_limit   (cost_limit),
      .cfg_wl       (cfg_wl),
      .write_data   (slice_write_data[240*i +: 240]),
      .cost         (slice_cost[7*LANES*i +: 7*LANES])
    );
  end

  cbca_vertical_sum u_vertical_sum (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .front_active   (front_active),
    .slot_start     (slot_start),
    .slot_column    (slot_column),
    .slot_row       (slot_row),
    .cfg_frame_rows (cfg_frame_rows),
    .anchor_slot    (anchor_slot),
    .vertical_minus (vertical_minus),
    .vertical_plus  (vertical_plus),
    .slice_cost     (slice_cost),
    .vsum_valid     (vsum_valid),
    .vsum_group     (vsum_group),
    .vsum_data      (vsum_data)
  );

  cbca_arm_builder u_arm_builder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .front_active   (front_active),
    .slot_start     (slot_start),
    .slot_column    (slot_column),
    .slot_row       (slot_row),
    .cfg_frame_rows (cfg_frame_rows),
    .cfg_tau        (cfg_tau),
    .colour_column  (colour_column),
    .vertical_minus (vertical_minus),
    .vertical_plus  (vertical_plus),
    .anchor_word    (anchor_word),
    .anchor_x       (anchor_x),
    .anchor_first   (anchor_first),
    .anchor_last    (anchor_last),
    .anchor_sof     (anchor_sof),
    .anchor_end     (anchor_end),
    .arm_minus      (arm_minus),
    .arm_plus       (arm_plus),
    .region_recip   (region_recip)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  cbca_region_sum u_region_sum (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .vsum_valid   (vsum_valid),
    .vsum_group   (vsum_group),
    .vsum_data    (vsum_data),
    .anchor_word  (anchor_word),
    .anchor_x     (anchor_x),
    .anchor_first (anchor_first),
    .anchor_last  (anchor_last),
    .anchor_sof   (anchor_sof),
    .anchor_end   (anchor_end),
    .arm_minus    (arm_minus),
    .arm_plus     (arm_plus),
    .region_recip (region_recip),
    .cn_valid     (cn_valid),
    .cn_group     (cn_group),
    .cn_data      (cn_data),
    .cn_anchor_x  (cn_anchor_x),
    .cn_first     (cn_first),
    .cn_last      (cn_last),
    .cn_sof       (cn_sof),
    .cn_end       (cn_end),
    .region_busy  (region_busy)
  );

  cbca_scanline u_scanline (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_p1        (cfg_p1),
    .cfg_p2        (cfg_p2),
    .cn_valid      (cn_valid),
    .cn_group      (cn_group),
    .cn_data       (cn_data),
    .cn_anchor_x   (cn_anchor_x),
    .cn_first      (cn_first),
    .cn_last       (cn_last),
    .cn_sof        (cn_sof),
    .cn_end        (cn_end),
    .path_valid    (path_valid),
    .path_pair     (path_pair),
    .path_data     (path_data),
    .path_anchor_x (path_anchor_x),
    .path_last     (path_last),
    .path_sof      (path_sof),
    .path_end      (path_end),
    .scanline_busy (scanline_busy)
  );

  cbca_winner u_winner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_u         (cfg_u),
    .path_valid    (path_valid),
    .path_pair     (path_pair),
    .path_data     (path_data),
    .path_anchor_x (path_anchor_x),
    .path_last     (path_last),
    .path_sof      (path_sof),
    .path_end      (path_end),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_sof      (word_sof),
    .word_eol      (word_eol),
    .word_end      (word_end),
    .winner_busy   (winner_busy)
  );

  cbca_output u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_sof      (word_sof),
    .word_eol      (word_eol),
    .word_end      (word_end),
    .region_busy   (region_busy),
    .scanline_busy (scanline_busy),
    .winner_busy   (winner_busy),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .disp_sof      (disp_sof),
    .disp_eol      (disp_eol),
    .frame_done    (frame_done),
    .backend_idle  (backend_idle)
  );

  // ==========================================================================
  // APB, crossings and monitor
  // ==========================================================================

  cbca_apb u_apb (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .port_presetn      (apb_port_rst_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .commit_request    (commit_request),
    .commit_pending    (commit_pending),
    .ctrl_enable       (ctrl_enable),
    .shadow_frame_rows (shadow_frame_rows),
    .shadow_wh         (shadow_wh),
    .shadow_wl         (shadow_wl),
    .shadow_th         (shadow_th),
    .shadow_tl         (shadow_tl),
    .shadow_tau        (shadow_tau),
    .shadow_p1         (shadow_p1),
    .shadow_p2         (shadow_p2),
    .shadow_u          (shadow_u),
    .status_update     (status_update),
    .status_busy       (status_busy),
    .status_frames     (status_frames),
    .status_drops      (status_drops),
    .status_sync_error (status_sync_error),
    .pvt_write         (pvt_write),
    .pvt_start         (pvt_start),
    .pvt_sel_data      (pvt_sel_data),
    .pvt_sel           (pvt_sel),
    .pvt_count         (pvt_count),
    .pvt_done          (pvt_done),
    .pvt_alarm         (pvt_alarm)
  );

  cbca_cdc u_cdc (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .commit_request    (commit_request),
    .ctrl_enable       (ctrl_enable),
    .shadow_frame_rows (shadow_frame_rows),
    .shadow_wh         (shadow_wh),
    .shadow_wl         (shadow_wl),
    .shadow_th         (shadow_th),
    .shadow_tl         (shadow_tl),
    .shadow_tau        (shadow_tau),
    .shadow_p1         (shadow_p1),
    .shadow_p2         (shadow_p2),
    .shadow_u          (shadow_u),
    .commit_pending    (commit_pending),
    .status_update     (status_update),
    .status_busy       (status_busy),
    .status_frames     (status_frames),
    .status_drops      (status_drops),
    .status_sync_error (status_sync_error),
    .cfg_load          (cfg_load),
    .cfg_request       (cfg_request),
    .cfg_loaded        (cfg_loaded),
    .enable            (enable),
    .cfg_frame_rows    (cfg_frame_rows),
    .cfg_wh            (cfg_wh),
    .cfg_wl            (cfg_wl),
    .cfg_th            (cfg_th),
    .cfg_tl            (cfg_tl),
    .cfg_tau           (cfg_tau),
    .cfg_p1            (cfg_p1),
    .cfg_p2            (cfg_p2),
    .cfg_u             (cfg_u),
    .busy              (busy),
    .frame_done        (frame_done),
    .left_drop         (left_drop),
    .right_drop        (right_drop),
    .left_sync_error   (left_sync_error),
    .right_sync_error  (right_sync_error)
  );

  cbca_pvt_if u_pvt_if (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .write         (pvt_write),
    .write_start   (pvt_start),
    .write_sel     (pvt_sel_data),
    .sel           (pvt_sel),
    .count         (pvt_count),
    .done          (pvt_done),
    .alarm         (pvt_alarm),
    .monitor_start (monitor_start),
    .monitor_sel   (monitor_sel),
    .monitor_count (monitor_count),
    .monitor_done  (monitor_done),
    .monitor_alarm (monitor_alarm)
  );

  pvt_monitor u_pvt_monitor (
    .clk   (pclk),
    .start (monitor_start),
    .sel   (monitor_sel),
    .count (monitor_count),
    .done  (monitor_done),
    .alarm (monitor_alarm)
  );

endmodule
