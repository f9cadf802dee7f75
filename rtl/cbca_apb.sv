// ----------------------------------------------------------------------------
// cbca_apb.sv
// APB slave and register map
// ----------------------------------------------------------------------------

module cbca_apb
  import cbca_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        port_presetn,

  // APB
  // Address bits 1:0 and the unused data bits are ignored by the map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Configuration handshake
  output logic        commit_request,
  input  logic        commit_pending,
  output logic        ctrl_enable,
  output logic [8:0]  shadow_frame_rows,
  output logic [3:0]  shadow_wh,
  output logic [3:0]  shadow_wl,
  output logic [4:0]  shadow_th,
  output logic [6:0]  shadow_tl,
  output logic [7:0]  shadow_tau,
  output logic [9:0]  shadow_p1,
  output logic [9:0]  shadow_p2,
  output logic [3:0]  shadow_u,

  // Status handshake
  input  logic        status_update,
  input  logic        status_busy,
  input  logic [15:0] status_frames,
  input  logic [15:0] status_drops,
  input  logic        status_sync_error,

  // Monitor interface
  output logic        pvt_write,
  output logic        pvt_start,
  output logic [3:0]  pvt_sel_data,
  input  logic [3:0]  pvt_sel,
  input  logic [15:0] pvt_count,
  input  logic        pvt_done,
  input  logic        pvt_alarm
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_FRAME_ROWS  = 10'h003;
  localparam logic [9:0] ADDR_COST        = 10'h004;
  localparam logic [9:0] ADDR_ARM         = 10'h005;
  localparam logic [9:0] ADDR_PENALTY     = 10'h006;
  localparam logic [9:0] ADDR_UNIQUE      = 10'h007;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h008;
  localparam logic [9:0] ADDR_DROP_COUNT  = 10'h009;
  localparam logic [9:0] ADDR_PVT_CTRL    = 10'h00A;
  localparam logic [9:0] ADDR_PVT_STATUS  = 10'h00B;

  localparam logic [31:0] ID_VALUE = 32'hCBCA0001 + 32'(16 * LANES);

  // Register state
  logic        enable_q;
  logic [8:0]  frame_rows_q;
  logic [3:0]  wh_q;
  logic [3:0]  wl_q;
  logic [4:0]  th_q;
  logic [6:0]  tl_q;
  logic [7:0]  tau_q;
  logic [9:0]  p1_q;
  logic [9:0]  p2_q;
  logic [3:0]  u_q;
  logic [15:0] frame_count_q;
  logic [15:0] drop_count_q;
  logic        sync_error_q;
  logic        overflow_q;

  // Access state
  logic        acted_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  // Every access is decoded and a write takes effect in the access's first
  // cycle with the slave out of reset, normally the setup phase, so that
  // prdata and pslverr leave from flops in the access phase.
  logic        act;
  logic [9:0]  index;
  logic        write;
  logic        shadow_select;
  logic        mapped;
  logic        refused;
  logic        error;
  logic        rows_legal;
  logic [31:0] read_data;

  assign act   = psel && !acted_q && presetn;
  assign index = paddr[11:2];
  assign write = act && pwrite;

  assign shadow_select = index == ADDR_FRAME_ROWS || index == ADDR_COST
                      || index == ADDR_ARM || index == ADDR_PENALTY
                      || index == ADDR_UNIQUE;
  assign mapped        = index <= ADDR_PVT_STATUS;
  assign rows_legal    = pwdata[8:0] >= 9'(MIN_ROWS) && pwdata[8:0] <= 9'(MAX_ROWS);
  assign refused       = pwrite
                      && ((shadow_select && commit_pending)
                       || (index == ADDR_CTRL && pwdata[1] && commit_pending)
                       || (index == ADDR_FRAME_ROWS && !rows_legal));
  assign error         = !mapped || refused;

  always_comb begin
    read_data = 32'd0;
    case (index)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CTRL:        read_data = {31'd0, enable_q};
      ADDR_STATUS:      read_data = {28'd0, overflow_q, sync_error_q, commit_pending, status_busy};
      ADDR_FRAME_ROWS:  read_data = {23'd0, frame_rows_q};
      ADDR_COST:        read_data = {9'd0, tl_q, 3'd0, th_q, wl_q, wh_q};
      ADDR_ARM:         read_data = {24'd0, tau_q};
      ADDR_PENALTY:     read_data = {6'd0, p2_q, 6'd0, p1_q};
      ADDR_UNIQUE:      read_data = {28'd0, u_q};
      ADDR_FRAME_COUNT: read_data = {16'd0, frame_count_q};
      ADDR_DROP_COUNT:  read_data = {16'd0, drop_count_q};
      ADDR_PVT_CTRL:    read_data = {24'd0, pvt_sel, 4'd0};
      ADDR_PVT_STATUS:  read_data = {14'd0, pvt_alarm, pvt_done, pvt_count};
      default:          read_data = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Access phase outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      acted_q   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q <= port_presetn;
      if (act) begin
        acted_q   <= 1'b1;
        pslverr_q <= error;
        prdata_q  <= pwrite || error ? 32'd0 : read_data;
      end else if (!psel || (penable && pready_q)) begin
        acted_q   <= 1'b0;
        pslverr_q <= 1'b0;
        prdata_q  <= '0;
      end
    end
  end

  assign prdata  = prdata_q;
  assign pready  = pready_q;
  assign pslverr = pslverr_q;

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic accept;

  assign accept = write && !error;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      enable_q     <= 1'b0;
      frame_rows_q <= 9'd480;
      wh_q         <= 4'd4;
      wl_q         <= 4'd2;
      th_q         <= 5'd16;
      tl_q         <= 7'd24;
      tau_q        <= 8'd20;
      p1_q         <= 10'd16;
      p2_q         <= 10'd64;
      u_q          <= 4'd2;
    end else if (accept) begin
      case (index)
        ADDR_CTRL:       enable_q     <= pwdata[0];
        ADDR_FRAME_ROWS: frame_rows_q <= pwdata[8:0];
        ADDR_COST: begin
          wh_q <= pwdata[3:0];
          wl_q <= pwdata[7:4];
          th_q <= pwdata[12:8];
          tl_q <= pwdata[22:16];
        end
        ADDR_ARM:        tau_q        <= pwdata[7:0];
        ADDR_PENALTY: begin
          p1_q <= pwdata[9:0];
          p2_q <= pwdata[25:16];
        end
        ADDR_UNIQUE:     u_q          <= pwdata[3:0];
        default: ;
      endcase
    end
  end

  assign commit_request = accept && index == ADDR_CTRL && pwdata[1];
  assign pvt_write      = accept && index == ADDR_PVT_CTRL;
  assign pvt_start      = pwdata[0];
  assign pvt_sel_data   = pwdata[7:4];

  assign ctrl_enable       = enable_q;
  assign shadow_frame_rows = frame_rows_q;
  assign shadow_wh         = wh_q;
  assign shadow_wl         = wl_q;
  assign shadow_th         = th_q;
  assign shadow_tl         = tl_q;
  assign shadow_tau        = tau_q;
  assign shadow_p1         = p1_q;
  assign shadow_p2         = p2_q;
  assign shadow_u          = u_q;

  // --------------------------------------------------------------------------
  // Status counters and sticky bits
  // --------------------------------------------------------------------------

  // A new event wins over a clear in the same cycle
  logic [16:0] drop_sum;
  logic        clear_sync_error;
  logic        clear_overflow;

  assign drop_sum         = {1'b0, drop_count_q} + {1'b0, status_drops};
  assign clear_sync_error = accept && index == ADDR_STATUS && pwdata[2];
  assign clear_overflow   = accept && index == ADDR_STATUS && pwdata[3];

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      frame_count_q <= '0;
      drop_count_q  <= '0;
      sync_error_q  <= 1'b0;
      overflow_q    <= 1'b0;
    end else begin
      if (status_update) begin
        frame_count_q <= frame_count_q + status_frames;
        drop_count_q  <= drop_sum >= 17'h0FFFF ? 16'hFFFF : drop_sum[15:0];
      end

      if (status_update && status_sync_error)
        sync_error_q <= 1'b1;
      else if (clear_sync_error)
        sync_error_q <= 1'b0;

      if (status_update && status_drops != '0 && drop_sum >= 17'h0FFFF)
        overflow_q <= 1'b1;
      else if (clear_overflow)
        overflow_q <= 1'b0;
    end
  end

endmodule
